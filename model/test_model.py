"""Worked examples for the reference model, and a check that the committed cases are current."""

import filecmp
import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gumweed_model as model  # noqa: E402
import gen_cases  # noqa: E402

# The committed cases, or those of the folder named on the command line (for a patched copy of
# the model outside the repository)
CASES = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, os.pardir, "tests", "cases")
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

# IRQ_STATUS of a completed pair
check("IRQ_STATUS of random3", model.irq_status(gen_cases.case_random3().result), 0x11)
check("IRQ_STATUS of framing", model.irq_status(gen_cases.case_framing().result), 0x1F)
check("IRQ_STATUS of framing2", model.irq_status(case.result), 0x1F)
check("IRQ_STATUS of framing3", model.irq_status(gen_cases.case_framing3().result), 0x17)

# PASS_DONE settings: pass ends that wait behind a busy handshake are sent as one
check("pass ends in consecutive cycles", model.pass_done_settings([100, 101, 102], 19), [[1], [2, 3]])
check("pass ends 20 cycles apart", model.pass_done_settings([0, 20, 40], 19), [[1], [2], [3]])
check("pass end as the handshake turns idle", model.pass_done_settings([0, 18, 19], 19), [[1], [2], [3]])
check("pass ends of two pairs", model.pass_done_settings([0, 1, 2, 40, 41, 42], 19),
      [[1], [2, 3], [4], [5, 6]])
check("a waiting group keeps the handshake busy", model.pass_done_settings([0, 1, 30, 31], 19),
      [[1], [2], [3, 4]])
check("waiting pass ends sent when idle", model.pass_done_settings([0, 5, 10, 15, 20, 25], 8),
      [[1], [2], [3, 4], [5], [6]])

# one-block picture: the passes differ, so each pass must read the field of the pass before
one_block = gen_cases.case_one_block()
check("one-block vectors", one_block.result.fields, [[(0, 1)], [(1, 0)], [(3, 0)]])
words = gen_cases.irq_words(one_block)
check("one-block IRQ_STATUS", words[0], 0x11)
check("one-block words", len(words), 1 + gen_cases.LARGEST_GAP ** 2)
check("settings for consecutive pass ends", gen_cases.settings_range(1, 1), (2, 2))
check("settings for gaps of 7 and 1 cycles", gen_cases.settings_range(7, 1), (2, 3))
check("settings for gaps of 20 cycles", gen_cases.settings_range(20, 20), (3, 3))
check("settings table at gaps of 7 and 1", words[1 + 6 * gen_cases.LARGEST_GAP + 0], 0x0302)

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

    # PASS_DONE cases, in a folder of their own
    for name, make in gen_cases.PASS_DONE_CASES:
        try:
            gen_cases.write_pass_done_case(make(), scratch)
        except Exception as error:
            check("generating " + name, repr(error), None)
    scratch_folder = os.path.join(scratch, gen_cases.PASS_DONE_FOLDER)
    committed_folder = os.path.join(CASES, gen_cases.PASS_DONE_FOLDER)
    generated = sorted(os.listdir(scratch_folder))
    check("PASS_DONE case folders", sorted(entry for entry in os.listdir(committed_folder)
                                           if os.path.isdir(os.path.join(committed_folder, entry)))
          if os.path.isdir(committed_folder) else None, generated)
    for name in generated:
        files = sorted(os.listdir(os.path.join(scratch_folder, name)))
        check("files of " + name, sorted(os.listdir(os.path.join(committed_folder, name)))
              if os.path.isdir(os.path.join(committed_folder, name)) else None, files)
        for file in files:
            same = os.path.isfile(os.path.join(committed_folder, name, file)) and filecmp.cmp(
                os.path.join(scratch_folder, name, file), os.path.join(committed_folder, name, file),
                shallow=False)
            check("%s/%s unchanged" % (name, file), same, True)

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
