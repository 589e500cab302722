# Caprera-MLS layout picture

import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

odb_path = os.environ.get("PICTURE_ODB", os.path.join(os.environ.get("FLOW_DIR", "build/flow"), "place.odb"))
png_path = os.environ.get("PICTURE_PNG", "runs/layout.png")
work_dir = os.environ.get("PICTURE_DIR", "build/picture")
long_side = int(os.environ.get("PICTURE_SIZE", "600"))

platform_dir = "/opt/orfs/flow/platforms/asap7"
lef_files = [
    f"{platform_dir}/lef/asap7_tech_1x_201209.lef",
    f"{platform_dir}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform_dir}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform_dir}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform_dir}/lef/fakeram7_64x256.lef",
]
sram_master = "fakeram7_64x256"

# Cells that carry no logic, left out so that the logic's density shows
empty_cells = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Write a DEF of the database
if not os.path.isfile(odb_path):
    sys.exit(f"layout_picture: {odb_path} does not exist")
os.makedirs(work_dir, exist_ok=True)
def_path = os.path.join(work_dir, "layout.def")
if os.path.exists(def_path):
    os.remove(def_path)
print(f"layout_picture: writing {def_path} from {odb_path}", flush=True)
script_path = os.path.join(work_dir, "write_def.tcl")
with open(script_path, "w") as script:
    script.write(f"read_db {{{odb_path}}}\nwrite_def {{{def_path}}}\n")
result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script_path], text=True, capture_output=True)
if result.returncode != 0 or not os.path.isfile(def_path):
    print(result.stdout + result.stderr)
    sys.exit("layout_picture: openroad could not write the DEF")

# Read the DEF with cell outlines, pins and blockages only
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_pins = True
config.produce_blockages = True
config.produce_special_routing = False
config.produce_routing = False
config.produce_obstructions = False
config.produce_lef_pins = False

# Read vias and labels as well, because the reader warns about each one whose layer it skips.
config.produce_via_geometry = True
config.produce_labels = True

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"layout_picture: read {top.name}, {top.child_instances()} instances", flush=True)

# Collect the picture on flat layers
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
targets = {}
for number, name in enumerate(["die", "cells", "srams", "keepout", "pins"], start=1):
    targets[name] = picture.layer(number, 0, name)

die = db.Region(top.shapes(layout.find_layer("OUTLINE"))).bbox()
canvas.shapes(targets["die"]).insert(die)

# Take the size of each cell from its LEF
#
# The LEF reader leaves a cell empty when its pins and obstructions are not read, so the boxes come
# from the SIZE statements instead.
sizes = {}
for lef in lef_files:
    with open(lef) as lines:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lines.read(),
                                              re.MULTILINE | re.DOTALL):
            sizes[name] = db.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))

# Draw each placed cell as its bounding box
sram_count = 0
cell_count = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or empty_cells.match(name):
        continue
    box = instance.trans * sizes[name]
    if name == sram_master:
        canvas.shapes(targets["srams"]).insert(box)
        sram_count += 1
    else:
        canvas.shapes(targets["cells"]).insert(box)
        cell_count += 1
print(f"layout_picture: {sram_count} SRAMs, {cell_count} standard cells", flush=True)
if sram_count == 0 or cell_count == 0:
    sys.exit("layout_picture: no placed cells found in the DEF")

# Copy the placement blockage
blockage = layout.find_layer("PLACEMENT_BLK")
if blockage is not None:
    canvas.shapes(targets["keepout"]).insert(top.shapes(blockage))

# Mark each signal pin on the die edge with a short bar pointing inwards
#
# The pins are under 0.1 um wide, far below one pixel, so each is drawn 3 um deep and at least
# 1.2 um wide to stay visible.
marker_depth = round(3.0 / layout.dbu)
marker_width = round(1.2 / layout.dbu)
pin_count = 0
for index in layout.layer_indexes():
    if not layout.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if box.left <= die.left:
            box = db.Box(die.left, box.bottom, die.left + marker_depth, box.top)
        elif box.right >= die.right:
            box = db.Box(die.right - marker_depth, box.bottom, die.right, box.top)
        elif box.bottom <= die.bottom:
            box = db.Box(box.left, die.bottom, box.right, die.bottom + marker_depth)
        elif box.top >= die.top:
            box = db.Box(box.left, die.top - marker_depth, box.right, die.top)
        else:
            continue
        if box.width() < marker_width:
            box = box.enlarged(round((marker_width - box.width()) / 2), 0)
        if box.height() < marker_width:
            box = box.enlarged(0, round((marker_width - box.height()) / 2))
        canvas.shapes(targets["pins"]).insert(box)
        pin_count += 1
print(f"layout_picture: {pin_count} edge pins", flush=True)

# Style the layers
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
cellview = view.show_layout(picture, False)
styles = [
    ("cells", "#4f6f94", "#4f6f94", 0, 0),
    ("srams", "#e59a2f", "#7a4a08", 0, 2),
    ("keepout", "#c62828", "#c62828", 5, 2),
    ("pins", "#6a1b9a", "#6a1b9a", 0, 0),
    ("die", "#000000", "#000000", 1, 2),
]
view.clear_layers()
for name, fill, frame, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(targets[name]).layer}/0@{cellview + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

# Render the die at the requested size
margin = 4
scale = (long_side - 2 * margin) / max(die.width(), die.height())
width = round(die.width() * scale) + 2 * margin
height = round(die.height() * scale) + 2 * margin
image_box = die.enlarged(round(margin / scale)).to_dtype(picture.dbu)
view.max_hier()
os.makedirs(os.path.dirname(png_path) or ".", exist_ok=True)
if os.path.exists(png_path):
    os.remove(png_path)
view.save_image_with_options(png_path, width, height, 0, 3, 0, image_box, False)

if not os.path.isfile(png_path) or os.path.getsize(png_path) == 0:
    sys.exit(f"layout_picture: {png_path} was not written")
print(f"layout_picture: wrote {png_path} ({width} x {height} pixels)")
