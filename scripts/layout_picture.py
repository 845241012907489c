#!/usr/bin/env python3
# Layout picture

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

build = os.environ.get("BUILD", "build/flow")
odb = sys.argv[1] if len(sys.argv) > 1 else f"{build}/3_place.odb"
png = sys.argv[2] if len(sys.argv) > 2 else f"{build}/layout.png"
width = 800
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")

# write a DEF from the database
def_path = os.path.splitext(png)[0] + ".def"
print(f"layout_picture: writing {def_path} from {odb}")
with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
    script.write(f"read_db {odb}\nwrite_def {def_path}\n")
subprocess.run(["openroad", "-no_init", "-exit", script.name], check=True, stdout=subprocess.DEVNULL)
os.unlink(script.name)

# read it with the kit's LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{sram_lef}/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    f"{sram_lef}/RM_IHPSG13_1P_256x16_c2_bm_bist.lef",
]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (1001/0)"
config.produce_labels = False
config.macro_resolution_mode = 1
options.lefdef_config = config

source = db.Layout()
source.read(def_path, options)
top = source.top_cell()

# Copy the die outline, the blockages over the middle gaps, the signal wires of a routed design and
# each cell and macro as its bounding box into a flat layout. The LEF abstracts carry pins and
# obstructions but no outline, and vias from the power grid are instances too, so they are left out.
# Fill cells would cover the rows, so they are left out as well.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number, 0, name) for number, name in
          [(1, "OUTLINE"), (2, "CELLS"), (3, "MACROS"), (4, "PLACEMENT_BLK"), (5, "WIRES")]}
wire_layers = ("Metal2", "Metal3", "Metal4")
for index in source.layer_indexes():
    name = source.get_info(index).name
    if name in ("OUTLINE", "PLACEMENT_BLK"):
        canvas.shapes(layers[name]).insert(top.shapes(index))
    elif name in wire_layers:
        canvas.shapes(layers["WIRES"]).insert(top.shapes(index))
counts = {"CELLS": 0, "MACROS": 0}
for inst in top.each_inst():
    if inst.cell.name.startswith("sg13g2_fill"):
        continue
    if inst.cell.name.startswith("RM_IHPSG13"):
        kind = "MACROS"
    elif inst.cell.name.startswith("sg13g2_"):
        kind = "CELLS"
    else:
        continue
    canvas.shapes(layers[kind]).insert(inst.bbox())
    counts[kind] += 1
print(f"layout_picture: {counts['CELLS']} cells and {counts['MACROS']} macros in {top.name}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)

# colour the die, cells, macros, blockages and wires
styles = {"OUTLINE": ("#000000", 1), "CELLS": ("#4a78c8", 0), "MACROS": ("#505050", 0),
          "PLACEMENT_BLK": ("#e0a000", 5), "WIRES": ("#d04020", 1)}
view.clear_layers()
for name, (colour, dither) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

# draw and save
view.max_hier()
view.zoom_fit()
box = canvas.dbbox()
height = round(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"layout_picture: wrote {png}, {width} x {height} px")
