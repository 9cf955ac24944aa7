"""Render the top's placement with the partition's inside it, cells coloured by group:
klayout -zz -r flow/placement_picture.py -rd top_def=F -rd core_def=F -rd lefs="..." -rd png=F"""

import re

import pya

# Cell sizes from the LEFs, in microns
sizes = {}
for path in lefs.split():
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))


def components(def_file):
    """Name, master, x, y (DEF units), orientation and units of every placed component."""
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            placed.append((name, master, int(x), int(y), orient))
    return placed, units, die


# Groups, in drawing order; the first pattern that matches a name wins
core_groups = [
    ("fill", re.compile(r"^(FILLER|sg13g2_fill|sg13g2_decap)"), 0xe8e8e8),
    ("clock", re.compile(r"^(clk|clkbuf|clkload)"), 0xd02020),
    ("window", re.compile(r"^u_window_path\."), 0x209040),
    ("control", re.compile(r"."), 0x2050a0),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for name, colour in [("die", 0x303030), ("macros", 0x9a9a9a), ("aon", 0xe08000)] + [(g[0], g[2]) for g in core_groups]:
    layers[name] = (layout.layer(pya.LayerInfo(len(layers) + 1, 0, name)), colour)


def insert(layer, master, x, y, orient, offset):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = x + offset[0]
    y0 = y + offset[1]
    top.shapes(layers[layer][0]).insert(pya.DBox(x0, y0, x0 + width, y0 + height))


top_placed, top_units, top_die = components(top_def)
core_placed, core_units, core_die = components(core_def)
top.shapes(layers["die"][0]).insert(pya.DBox(*[value / top_units for value in top_die]))

core_offset = None
for name, master, x, y, orient in top_placed:
    if master == "me_core":
        core_offset = (x / top_units, y / top_units)
    elif master.startswith("RM_IHPSG13"):
        insert("macros", master, x / top_units, y / top_units, orient, (0, 0))
    elif master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        insert("aon", master, x / top_units, y / top_units, orient, (0, 0))
if core_offset is None:
    raise SystemExit("the top DEF places no me_core")
top.shapes(layers["die"][0]).insert(pya.DBox(core_offset[0], core_offset[1],
                                             core_offset[0] + core_die[2] / core_units,
                                             core_offset[1] + core_die[3] / core_units))

for name, master, x, y, orient in core_placed:
    if master.startswith("RM_IHPSG13"):
        insert("macros", master, x / core_units, y / core_units, orient, core_offset)
        continue
    if not master.startswith("sg13g2_"):
        continue
    for group, pattern, colour in core_groups:
        if pattern.search(master if group == "fill" else name):
            if group != "fill":
                insert(group, master, x / core_units, y / core_units, orient, core_offset)
            break

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, True)
view.active_cellview_index = index
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index())
    layer_index, colour = layers[info.name]
    node.fill_color = node.frame_color = colour
    node.dither_pattern = 1 if info.name == "die" else 0
    node.width = 1
    iterator.next()
view.zoom_fit()
view.save_image(png, int(width), int(height))
