"""Worked examples for the reference model, and a check that the committed cases are current."""

import filecmp
import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gumweed_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = os.path.join(HERE, os.pardir, "tests", "cases")
passed = 0
failed = 0


def check(name, got, expected):
    global passed, failed
    if got == expected:
        passed += 1
    else:
        failed += 1
        print("FAIL %s: got %r, expected %r" % (name, got, expected))


def picture(wb, hl, pixels, background=0):
    """A luma picture with the given {(x, y): value} pixels."""
    words = []
    for y in range(hl):
        for w in range(2 * wb):
            word = 0
            for k in range(4):
                word |= pixels.get((4 * w + k, y), background) << (8 * k)
            words.append(word)
    return model.LumaPicture(wb, words)


# interpolation, A = 10, B = 13, C = 17, D = 200, p by fx then fy
corner = picture(1, 8, {(0, 0): 10, (1, 0): 13, (0, 1): 17, (1, 1): 200})
worked = {
    0: (10, 12, 14, 15),
    1: (11, 24, 37, 50),
    2: (12, 36, 60, 84),
    3: (12, 48, 83, 119),
}
for fx in range(4):
    for fy in range(4):
        p = model.predict_block(corner, 0, 0, (fx, fy))[0][0]
        check("interpolation fx %d fy %d" % (fx, fy), p, worked[fx][fy])

# negative vector (-3, -3) at block (1, 1): ix = iy = -1, fx = fy = 1
negative = picture(2, 16, {(7, 7): 100})
check("interpolation of (-3, -3)", model.predict_block(negative, 1, 1, (-3, -3))[0][0], 56)

# ninth column and line repeat the last one
right = picture(1, 8, {(6, 0): 5, (7, 0): 80})
check("ninth column", model.predict_block(right, 0, 0, (3, 0))[0][7], 80)
bottom = picture(1, 5, {(0, 3): 20, (0, 4): 60})
check("line HL - 1 repeated", model.predict_block(bottom, 0, 0, (0, 3))[7][0], 60)
check("ninth line", model.predict_block(bottom, 0, 0, (0, 3))[3][0], 50)

# LFSR from the default seed, and from a zero seed
lfsr = model.lfsr_seed(0xACE1)
sequence = [lfsr]
for _ in range(7):
    lfsr = model.lfsr_step(lfsr)
    sequence.append(lfsr)
check("LFSR from 0xACE1", sequence, [0xACE1, 0xE270, 0x7138, 0x389C, 0x1C4E, 0x0E27, 0xB313, 0xED89])
check("LFSR from seed 0", model.lfsr_step(model.lfsr_seed(0)), 0xB400)
lfsr = model.lfsr_step(1)
period = 1
while lfsr != 1:
    lfsr = model.lfsr_step(lfsr)
    period += 1
check("LFSR period", period, 65535)

# clamping in a 16 x 8 block grid
for block, vector, expected in (
        ((0, 0), (-1000, -1000), (0, 0)),
        ((1, 1), (-1000, -1000), (-32, -32)),
        ((12, 4), (-1000, -1000), (-256, -48)),
        ((2, 1), (1000, 1000), (255, 47)),
        ((14, 6), (1000, 1000), (35, 35)),
        ((15, 7), (1000, 1000), (3, 3)),
        ((5, 3), (-7, 9), (-7, 9))):
    check("clamp %r at %r" % (vector, block), model.clamp(vector, *block, 16, 8), expected)

# meander order
check("meander", [(bx, by) for bx, by, _ in model.meander(3, 2)],
      [(0, 0), (1, 0), (2, 0), (2, 1), (1, 1), (0, 1)])

# framing
words = [0x04030201, 0x08070605, 0x14131211, 0x18171615, 0x24232221]
frame, position, error = model.take_frame([(w, i == 4) for i, w in enumerate(words)], 0, 8)
early = model.LumaPicture(1, frame)
check("early last, lines begun", (early.lines, error), (3, True))
check("early last, rest of line", [early.R(x, 2) for x in range(8)], [0x21, 0x22, 0x23, 0x24] * 2)
check("early last, later lines", early.R(5, 3), 0x22)
stream = [(i, i == 9) for i in range(10)] + [(77, True)]
check("late last", model.take_frame(stream, 0, 8), (list(range(8)), 10, True))
check("next word after late last", model.take_frame(stream, 10, 1), ([77], 11, False))
frame, _, _ = model.take_frame([(0x00010002, False), (0xFFFF0003, True)], 0, 4)
check("early pvec_last", model.vector_field(frame, 2, 2), [[(2, 1), (3, -1)], [(3, -1), (3, -1)]])

# ties keep the candidate tried first
flat = [(0x80808080, i == 63) for i in range(64)]
field = [(model.pack_vector(v), i == 3) for i, v in enumerate([(4, 4), (-4, 0), (8, 0), (0, 0)])]
equal = model.Config(2, 16, dict.fromkeys(("zero", "previous", "temporal", "spatial", "update"), 5), 1)
result = model.estimate_pair(equal, flat * 3, flat * 3, field)
check("equal costs keep Z", result.fields[0], [(0, 0)] * 4)
pen = {"zero": 9, "previous": 3, "temporal": 3, "spatial": 7, "update": 7}
result = model.estimate_pair(model.Config(2, 16, pen, 1), flat * 3, flat * 3, field)
check("P kept over T1 and T2", result.fields[0], [(4, 4), (-4, 0), (0, 0), (8, 0)])

# updates follow the LFSR through all three passes
case = gen_cases.case_framing2()
lfsr = model.lfsr_seed(case.config.seed)
updates = []
expected = []
for c in case.trace:
    if c.index == 4:
        s2 = c.source
    if c.index == 5:
        updates.append((c.source[0] - s2[0], c.source[1] - s2[1]))
        expected.append(model.UPD[lfsr & 0xF])
    if c.index == 6:
        s1 = c.source
    if c.index == 7:
        updates.append((c.source[0] - s1[0], c.source[1] - s1[1]))
        expected.append(model.UPD[(lfsr >> 4) & 0xF])
        lfsr = model.lfsr_step(lfsr)
check("updates across passes", updates, expected)

# committed cases
with tempfile.TemporaryDirectory() as scratch:
    for name, make in gen_cases.CASES:
        try:
            gen_cases.write_case(make(), scratch)
        except Exception as error:
            check("generating " + name, repr(error), None)
    generated = sorted(os.listdir(scratch))
    # Picture-pair cases hold cfg.hex; other folders hold other checks' inputs
    committed = sorted(entry for entry in os.listdir(CASES)
                       if os.path.isfile(os.path.join(CASES, entry, "cfg.hex")))
    check("case folders", committed, generated)
    for name in generated:
        files = sorted(os.listdir(os.path.join(scratch, name)))
        check("files of " + name, sorted(os.listdir(os.path.join(CASES, name)))
              if os.path.isdir(os.path.join(CASES, name)) else None, files)
        for file in files:
            same = os.path.isfile(os.path.join(CASES, name, file)) and filecmp.cmp(
                os.path.join(scratch, name, file), os.path.join(CASES, name, file), shallow=False)
            check("%s/%s unchanged" % (name, file), same, True)

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
