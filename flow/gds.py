# ============================================================================
# gds.py  GDS of a level merged with the kit's cells
# ============================================================================

import os
import re
import sys

import klayout.db as db

# Each hardened block follows as a pair of its abstract LEF and its GDS.
design, def_file, gds_file = sys.argv[1:4]
blocks = sys.argv[4:]
if len(blocks) % 2:
    sys.exit("gds: a block needs its LEF and its GDS")
block_lefs = [os.path.abspath(path) for path in blocks[0::2]]
block_gds_files = [os.path.abspath(path) for path in blocks[1::2]]
for path in block_lefs + block_gds_files:
    if not os.path.exists(path):
        sys.exit(f"gds: {path} is missing")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

tags = ["L", "R", "SL"]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
lef_files += block_lefs
cell_gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in tags]

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The technology file names its LEF relative to the folder of the DEF, and a
# LEF that is not found loses every via with only a warning. Absolute paths
# are given here instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for file in cell_gds_files:
    layout.read(file)

# A block's stream holds its own copies of the kit's cells and vias, which
# replace the equal ones read above instead of doubling their shapes.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for file in block_gds_files:
    layout.read(file, block_options)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

errors = []
for cell in merged.each_cell():
    if cell.name != design and cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != design and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")

# A via that the reader cannot resolve is dropped with only a warning. The
# reader makes a cell VIA_NAME for each via of the technology LEF, so the top
# must place each such cell exactly as often as the DEF's signal nets do.
placed_vias = {}
with open(def_file) as handle:
    in_nets = False
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets:
            # A via follows a point or, in a stack, another via: a session
            # that extracts the layout rewrites each wire with its stacked
            # vias in a row ("( x y ) VIA12 VIA23"), which the count must
            # take in full (the threshold-voltage ECO of top-r14).
            for name in re.findall(r"(?<!\S)(VIA\d\d)(?!\S)", line):
                placed_vias[name] = placed_vias.get(name, 0) + 1

streamed_vias = {}
for instance in top.each_inst():
    name = instance.cell.name
    streamed_vias[name] = streamed_vias.get(name, 0) + instance.size()

for via in sorted(set(["VIA12", "VIA23", "VIA34", "VIA45"]) | set(placed_vias)):
    expected = placed_vias.get(via, 0)
    streamed = streamed_vias.get(f"VIA_{via}", 0)
    print(f"gds: {via} {streamed} in the stream, {expected} in the DEF nets")
    if expected == 0 or streamed != expected:
        errors.append(f"{via} is placed {streamed} times for {expected} in the DEF")

if errors:
    for error in errors:
        print(f"gds: ERROR {error}")
    sys.exit(1)

# Without dates in the header, a rebuilt stream equals the one signed off.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(gds_file + ".partial", save_options)
os.replace(gds_file + ".partial", gds_file)
print(f"gds: wrote {gds_file}, {sum(1 for _ in merged.each_cell())} cells")
