#!/usr/bin/env bash
# Spoiled copies of a gumweed_me LEF for checks/lef_footprint.py, each judged against the LEF:
#   tests/cases/footprint/bad_inputs.sh same|reordered|moved_pin|layer|size|tap|missing|garbage [LEF [WORK]]
set -eu -o pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
case=$1
reference=$(realpath -m "${2:-$root/tests/cases/footprint/small.lef}")
work=$(realpath -m "${3:-$root/build/checks}")
cd "$root"

if [ ! -s "$reference" ]; then
  echo "bad_inputs.sh: $case: no LEF at $reference" >&2
  exit 2
fi
target=$work/footprint_$case
rm -rf "$target"
mkdir -p "$target"
copy=$target/gumweed_me.lef

# Expected exit status of the check: 0 pass, 1 a difference, 2 unreadable
case $case in
  same|reordered) expect=0 ;;
  moved_pin|layer|size|tap) expect=1 ;;
  missing|garbage) expect=2 ;;
  *)
    echo "bad_inputs.sh: no case $case" >&2
    exit 2
    ;;
esac

if [ $case = same ]; then
  cp "$reference" "$copy"
elif [ $case != missing ]; then
  python3 - "$case" "$reference" "$copy" <<'EOF'
import decimal
import re
import sys

case, source, target = sys.argv[1:]
text = open(source).read()
lines = text.splitlines(keepends=True)

# Track pitch across each routing layer's pins, from the platform's tracks
pitch = {"Metal1": "0.48", "Metal2": "0.42", "Metal3": "0.48", "Metal4": "0.42", "Metal5": "0.48"}


def rects(supply):
    """RECT lines of signal pins, or of supply pins, with their LAYER line."""
    pin = use = None
    layer = (None, None)
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use, layer = words[1], None, (None, None)
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words[:1] == ["LAYER"]:
            layer = (index, words[1])
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["RECT"] and (use in ("POWER", "GROUND")) == supply:
            yield index, layer, words


def rewrite(index, words):
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + "  ".join([words[0], " ".join(words[1:-1])]) + " ;\n"


def decimals(line):
    words = line.split()
    if words[:1] not in (["RECT"], ["POLYGON"]):
        return line
    words[1:] = [f"{decimal.Decimal(word):.3f}" if re.fullmatch(r"-?[\d.]+", word) else word for word in words[1:]]
    return line[:len(line) - len(line.lstrip())] + " ".join(words) + "\n"


def fail(message):
    sys.exit(f"bad_inputs.sh: {case}: {message} in {source}")


if case == "moved_pin":
    # Along the pin's edge, which is the narrow side of its rectangle
    index, (_, layer), words = next(rects(False), (None, (None, None), None))
    if index is None or layer not in pitch:
        fail("no signal pin on Metal1 to Metal5")
    x0, y0, x1, y1 = map(decimal.Decimal, words[1:5])
    step = decimal.Decimal(pitch[layer])
    if x1 - x0 <= y1 - y0:
        x0, x1 = x0 + step, x1 + step
    else:
        y0, y1 = y0 + step, y1 + step
    rewrite(index, ["RECT", str(x0), str(y0), str(x1), str(y1), ";"])
elif case == "layer":
    index, (layer_index, layer), words = next(rects(False), (None, (None, None), None))
    match = re.fullmatch(r"Metal(\d)", layer or "")
    if index is None or not match:
        fail("no signal pin on a MetalN layer")
    level = int(match.group(1))
    lines[layer_index] = lines[layer_index].replace(layer, f"Metal{level - 1 if level > 1 else 2}")
elif case == "size":
    # One row of the kit's core site higher
    for index, line in enumerate(lines):
        match = re.fullmatch(r"(\s*SIZE\s+)(\S+)(\s+BY\s+)(\S+)(\s*;\s*)", line)
        if match:
            height = decimal.Decimal(match.group(4)) + decimal.Decimal("3.78")
            lines[index] = match.group(1) + match.group(2) + match.group(3) + str(height) + match.group(5)
            break
    else:
        fail("no SIZE")
elif case == "tap":
    # One manufacturing grid step
    for index, (_, layer), words in rects(True):
        if layer == "TopMetal1":
            x0, y0, x1, y1 = map(decimal.Decimal, words[1:5])
            step = decimal.Decimal("0.005")
            rewrite(index, ["RECT", str(x0 + step), str(y0), str(x1 + step), str(y1), ";"])
            break
    else:
        fail("no TopMetal1 supply shape")
elif case == "garbage":
    # A cut-short rectangle among the obstructions, which are read though not compared
    starts = [index for index, line in enumerate(lines) if line.split() == ["OBS"]]
    if not starts:
        fail("no OBS")
    lines.insert(starts[0] + 2, "      RECT  0.000 0.000 10.480 ;\n")
elif case == "reordered":
    # Pins and each pin's ports in reverse order, pin coordinates with three decimals
    pins = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S))
    if len(pins) < 2 or any(a.end() != b.start() for a, b in zip(pins, pins[1:])):
        fail("no run of two or more pins")
    blocks = []
    for pin in reversed(pins):
        block = pin.group()
        ports = list(re.finditer(r"^    PORT\n.*?^    END\n", block, re.M | re.S))
        if ports and all(a.end() == b.start() for a, b in zip(ports, ports[1:])):
            block = (block[:ports[0].start()] + "".join(port.group() for port in reversed(ports))
                     + block[ports[-1].end():])
        block = "".join(decimals(line) for line in block.splitlines(keepends=True))
        blocks.append(block)
    text = text[:pins[0].start()] + "".join(blocks) + text[pins[-1].end():]
    lines = text.splitlines(keepends=True)

open(target, "w").write("".join(lines))
if open(target).read() == open(source).read():
    fail("nothing changed")
EOF
fi

status=0
python3 checks/lef_footprint.py "$reference" "$copy" || status=$?
if [ $status -eq $expect ]; then
  echo "bad_inputs.sh: $case: the check exited $status, as expected"
  exit 0
fi
echo "bad_inputs.sh: $case: the check exited $status, not $expect" >&2
exit 1
