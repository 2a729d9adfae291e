# ============================================================================
# check_gds.py  Read-back of a hand-off stream against its abstract
# ============================================================================

import re
import sys

import klayout.db as db

level, gds, lef = sys.argv[1:4]
tile = sys.argv[4] if len(sys.argv) > 4 else None
failures = 0


def report(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {level}/gds/{name}: {detail}")
    failures += 0 if ok else 1


def stop(name, detail):
    print(f"FAIL {level}/gds/{name}: {detail}")
    print(f"CHECK FAIL: {gds} was not read")
    sys.exit(1)


# Outline from the abstract
try:
    with open(lef) as handle:
        text = handle.read()
except OSError as error:
    stop("inputs", str(error))
size = re.search(rf"MACRO {re.escape(level)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
if not size:
    stop("inputs", f"{lef} gives no size for {level}")
width, height = float(size.group(1)), float(size.group(2))

# Stream
layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    stop("read", f"{gds}: {error}")

tops = [cell.name for cell in layout.top_cells()]
report(tops == [level], "top", f"top cells {tops}")
if tops != [level]:
    print(f"CHECK FAIL: {failures} items")
    sys.exit(1)

box = layout.top_cells()[0].dbbox()
outline = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 \
    and abs(box.right - width) < 1e-3 and abs(box.top - height) < 1e-3
report(outline, "outline", f"{box} against {width} x {height} um in the abstract")

# The top carries the tile's own stream in each of its 16 copies
if tile:
    cell = layout.cell(tile)
    copies = 0
    shapes = 0
    if cell is not None:
        top = layout.top_cells()[0]
        copies = sum(1 for instance in top.each_inst() if instance.cell.name == tile)
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    report(copies == 16 and shapes > 0, "tile", f"{copies} copies of {tile} with {shapes} shapes of its own")

if failures:
    print(f"CHECK FAIL: {failures} items")
    sys.exit(1)
print("CHECK PASS")
