"""Read-back of a level's GDS by KLayout, as a layout merge reads it.

Fails when the file does not load, when its only top cell is not the level,
or when a cell other than those named with --empty-ok holds no shape (a block
that the merge left out). Prints how far the layout reaches past the outline
in the level's LEF.
"""

import argparse
import re
import sys

import klayout.db as db


def lef_size(lef_path, cell):
    """SIZE of the macro in the LEF, in um."""
    text = open(lef_path).read()
    macro = re.search(r"MACRO\s+" + re.escape(cell) + r"\b(.*?)END\s+" + re.escape(cell), text, re.S)
    if not macro:
        sys.exit(f"FAIL read-back: {lef_path} holds no macro {cell}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        sys.exit(f"FAIL read-back: macro {cell} in {lef_path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--empty-ok", nargs="*", default=[])
args = parser.parse_args()

# Load
layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as error:
    sys.exit(f"FAIL read-back: {args.gds} does not load: {error}")

# One top cell, the level
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"FAIL read-back: top cells of {args.gds} are {tops}, not [{args.top}]")
top = layout.cell(args.top)

# No empty cell but the named ones
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in args.empty_ok]
if empty:
    sys.exit(f"FAIL read-back: empty cells in {args.gds}: {empty[:10]}")
left_empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]

# Extent against the LEF outline
width, height = lef_size(args.lef, args.top)
box = top.dbbox()
overhang_nm = max(0.0, -box.left, -box.bottom, box.right - width, box.top - height) * 1000

print(f"read-back: {args.top}, {layout.cells()} cells, empty by allowance: {left_empty or 'none'}")
print(f"read-back: extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
      f"LEF outline {width:.3f} x {height:.3f} um, reaches {overhang_nm:.0f} nm past it")
print("PASS", args.gds)
