# ==========================================================================
# gds.py  stream out a routed level with its cells
# ==========================================================================

import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
level_dir = os.environ["LEVEL_DIR"]
build_root = os.environ["BUILD_ROOT"]
blocks = os.environ.get("BLOCKS", "").split()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ==========================================================================
# Technology
# ==========================================================================

# LEF paths are absolute, because KLayout reads them relative to the DEF's
# folder and drops vias with only a warning when one is missing.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for vt in ("R", "L", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
lef_files.append(os.path.join(platform, "lef", "fakeram_256x128.lef"))
lef_files.append(os.path.join(platform, "lef", "fakeram7_256x32.lef"))
for block in blocks:
    lef_files.append(os.path.abspath(os.path.join(build_root, block, "views", f"{block}.lef")))
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# ==========================================================================
# Layout of the level
# ==========================================================================

layout = db.Layout()
layout.read(os.path.join(level_dir, "9_final.def"), options)
top_index = layout.cell(level).cell_index()

# Cells from the LEFs are emptied and filled from their GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Wire segments of the database, on the routing layers' drawing datatype
top_cell = layout.cell(level)
with open(os.path.join(level_dir, "9_final.segments")) as segments:
    for line in segments:
        name, x0, y0, x1, y1 = line.split()
        layer = layout.layer(int(name[1:]) * 10 + (9 if name == "M1" else 0), 0)
        top_cell.shapes(layer).insert(db.DBox(int(x0) / 1000, int(y0) / 1000, int(x1) / 1000, int(y1) / 1000))

gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
for block in blocks:
    gds_files.append(os.path.join(build_root, block, "views", f"{block}.gds"))
for path in gds_files:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(level)
top.copy_tree(layout.cell(level))

# ==========================================================================
# Checks
# ==========================================================================

# The kit's SRAMs have no layout. Every other cell must have one.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

result.write(os.path.join(level_dir, "views", f"{level}.gds"))
print(f"{level}: {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
