# GDS of one level from its final DEF and the cells' own layouts
# klayout -zz -r flow/stream_gds.py -rd def_file=... -rd top=... -rd lyt=... -rd map_file=...
#   -rd lefs="..." -rd gds_files="..." -rd out=... [-rd allow_empty=REGEX]
import re
import sys

import pya

top_name = top
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
# LEF paths are absolute: relative ones count from the DEF's folder, and
# without the technology LEF the signal vias are lost with only a warning
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    print(f"stream_gds: no cell {top_name} in {def_file}")
    sys.exit(1)

# The DEF reader draws each cell from its LEF abstract. Those shapes go, and
# the cells' own layouts fill the same cells by name.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A cell that two files hold (a partition's GDS carries the kit's cells as
# well) is taken once, not drawn twice.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, cell_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top_cell)

errors = 0
allowed = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(out)
print(f"stream_gds: wrote {out} with {result.cells()} cells")
