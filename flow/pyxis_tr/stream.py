# ============================================================================
# stream.py  GDS of the top with cell and tile layouts
# ============================================================================

import glob
import os
import sys

import klayout.db as db

# ============================================================================
# Inputs
# ============================================================================

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.path.join("build", os.environ["LEVEL"])
design = "pyxis_tr"

# The technology lists its LEF relative to the DEF's folder, so every LEF
# is named here by its full path. Without them the DEF's vias are lost.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
lef_files += [os.path.abspath(os.path.join(build, "tile", "pyxis_tile.lef"))]

gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "R", "SL")]
gds_files += [os.path.abspath(os.path.join("build", "pyxis_tile", "final.gds"))]

for path in lef_files + gds_files:
    if not os.path.exists(path):
        sys.exit(f"stream: {path} is missing")

# ============================================================================
# DEF
# ============================================================================

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(design)

# Cells from the LEF hold only pins and obstructions. They are emptied and
# take their layout from the GDS files below.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files:
    layout.read(path)

# ============================================================================
# Top cell alone
# ============================================================================

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1

# ============================================================================
# Vias
# ============================================================================

# A lost via gives only a warning on reading, so the top's own vias are
# counted by cut layer. The tile's layout would hide a loss if counted too.
cut_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
via_cells = {}
for number in cut_layers.values():
    layer = merged.find_layer(number, 0)
    for cell in merged.each_cell():
        if layer is not None and cell.name.startswith("VIA_") and not cell.shapes(layer).is_empty():
            via_cells[cell.cell_index()] = number

cuts = dict.fromkeys(via_cells.values(), 0)
for instance in merged_top.each_inst():
    number = via_cells.get(instance.cell_index)
    if number is not None:
        cuts[number] += instance.size()

for name, number in cut_layers.items():
    print(f"stream: {name} {cuts.get(number, 0)} vias")
    if cuts.get(number, 0) == 0:
        errors += 1

if errors:
    sys.exit(f"stream: {errors} errors")

merged.write(os.path.join(build, "final.gds"))
print(f"stream: wrote {os.path.join(build, 'final.gds')}")
