# Caprera-MLS GDS stream
#
# Run as: klayout -zz -r flow/stream_gds.py -rd def_file=... -rd out_file=... -rd top=...
#   -rd lyt=... -rd lefs="a.lef b.lef" -rd gds_files="a.gds b.gds" -rd black_boxes="name ..."

import sys

import pya

errors = 0

# Read the DEF with the platform's layer map and the flow's LEF files
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
print(f"stream: read {def_file}")

# Empty the cell abstracts, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cell layouts in their place
for gds in gds_files.split():
    layout.read(gds)
    print(f"stream: merged {gds}")

# Copy the top cell's tree alone
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(layout.cell(top))

# Stop on a cell without layout, except the black-box macros
allowed_empty = set(black_boxes.split())
for cell in final.each_cell():
    if cell.is_empty() and cell.name not in allowed_empty:
        print(f"stream: error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: orphan cell {cell.name}")
        errors += 1

cell_count = sum(1 for _ in final.each_cell())
print(f"stream: {cell_count} cells, {len(allowed_empty)} black-box macros")
if errors:
    print(f"stream: {errors} errors")
    sys.exit(1)

final.write(out_file)
print(f"stream: wrote {out_file}")
