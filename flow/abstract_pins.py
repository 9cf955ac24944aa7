"""Open a hardened block's pins in its abstract LEF: python3 flow/abstract_pins.py IN.lef OUT.lef PITCH

OpenROAD's write_abstract_lef -bloat_occupied_layers writes one obstruction
the size of the block on every layer that the block uses, reaching past its
edge, so the top's router finds no access to the pins (DRT-0073). Each
obstruction is clipped to the block's outline here, and every pin shape,
grown by one track pitch, is cut out of the obstruction on its layer.
"""

import re
import sys


def subtract(rect, hole):
    """Parts of rect outside hole, as rectangles (x0, y0, x1, y1)."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    parts = []
    if hy0 > y0:
        parts.append((x0, y0, x1, hy0))
    if hy1 < y1:
        parts.append((x0, hy1, x1, y1))
    middle_y0, middle_y1 = max(y0, hy0), min(y1, hy1)
    if hx0 > x0:
        parts.append((x0, middle_y0, hx0, middle_y1))
    if hx1 < x1:
        parts.append((hx1, middle_y0, x1, middle_y1))
    return parts


def main(source, target, pitch):
    text = open(source).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"abstract_pins: no SIZE in {source}")
    width, height = float(size.group(1)), float(size.group(2))

    # Pin shapes by layer
    holes = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                holes.setdefault(layer, []).append((x0 - pitch, y0 - pitch, x1 + pitch, y1 + pitch))

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction:
        sys.exit(f"abstract_pins: no OBS in {source}")
    lines = ["  OBS"]
    layer = None
    cut = 0
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lines.append(line)
            continue
        if words[:1] != ["RECT"]:
            sys.exit(f"abstract_pins: unread OBS line: {line.strip()}")
        x0, y0, x1, y1 = map(float, words[1:5])
        parts = [(max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))]
        for hole in holes.get(layer, []):
            parts = [piece for part in parts for piece in subtract(part, hole)]
        cut += len(parts) - 1
        for part in parts:
            if part[2] > part[0] and part[3] > part[1]:
                lines.append("      RECT  %.3f %.3f %.3f %.3f ;" % part)
    lines.append("  END")
    result = text[: obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    open(target, "w").write(result)
    pins = sum(len(shapes) for shapes in holes.values())
    print(f"abstract_pins: {pins} pin shapes cut out of the obstructions, {cut} rectangles added")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]))
