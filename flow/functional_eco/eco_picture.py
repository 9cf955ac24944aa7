"""Render the ECO's changes to the top's placement, around the cells it added:
klayout -zz -r flow/functional_eco/eco_picture.py -rd base_def=F -rd eco_def=F -rd lefs="..." -rd png=F -rd width=N -rd height=N

Cells that the ECO added are magenta, cells it removed are black outlines at
their old place, the other standard cells orange, macros and the me_core
outline grey; fill is left out. The view spans the added and removed cells
with a margin of 25 um. Stops if the two DEFs differ in no cell."""

import re

import pya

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
    """Name to (master, x, y, orientation) in microns, and the die box."""
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            placed[name] = (master, int(x) / units, int(y) / units, orient)
    return placed, die


def is_fill(master):
    return master.startswith(("sg13g2_fill", "sg13g2_decap"))


def box(master, x, y, orient):
    cell_width, cell_height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    return pya.DBox(x, y, x + cell_width, y + cell_height)


base, die = components(base_def)
eco, _ = components(eco_def)
added = [name for name in eco if name not in base and not is_fill(eco[name][0])]
removed = [name for name in base if name not in eco and not is_fill(base[name][0])]
if not added and not removed:
    raise SystemExit("eco_picture: the two DEFs differ in no cell")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = [("die", 0x303030, 1), ("macros", 0x9a9a9a, 0), ("kept", 0xe08000, 0),
          ("removed", 0x000000, 1), ("added", 0xd000d0, 0)]
layers = {}
for name, colour, hollow in styles:
    layers[name] = (layout.layer(pya.LayerInfo(len(layers) + 1, 0, name)), colour, hollow)

top.shapes(layers["die"][0]).insert(pya.DBox(*die))
for name, (master, x, y, orient) in eco.items():
    if master == "me_core" or master.startswith("RM_IHPSG13"):
        top.shapes(layers["die" if master == "me_core" else "macros"][0]).insert(box(master, x, y, orient))
    elif is_fill(master):
        continue
    else:
        top.shapes(layers["added" if name in added else "kept"][0]).insert(box(master, x, y, orient))
for name in removed:
    top.shapes(layers["removed"][0]).insert(box(*base[name]))

changed = pya.DBox()
for name in added:
    changed += box(*eco[name])
for name in removed:
    changed += box(*base[name])
changed = changed.enlarged(25.0, 25.0)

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
    _, colour, hollow = layers[info.name]
    node.fill_color = node.frame_color = colour
    node.dither_pattern = 1 if hollow else 0
    node.width = 1
    iterator.next()
view.zoom_box(changed)
view.save_image(png, int(width), int(height))
print("eco_picture: {} cells added, {} removed, view {:.1f} x {:.1f} um at ({:.1f}, {:.1f})".format(
    len(added), len(removed), changed.width(), changed.height(), changed.left, changed.bottom))
