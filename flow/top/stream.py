import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gds_cells  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--child", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--output", required=True)
parser.add_argument("library", nargs="+")
args = parser.parse_args()

# DEF, with the technology file beside it, and the library's cells
layout = db.Layout()
design = gds_cells.read_def(layout, args.def_path)
sources = gds_cells.baseline(layout)
for path in args.library:
    layout.read(path)

# the child's GDS, in which its copies of the library's cells and of the vias that both DEF files define
# are left empty under their names. Reading a GDS adds its shapes to each cell of the same name, so these
# cells would otherwise hold every shape twice
child = gds_cells.read(args.child)
child_cells = args.output + ".child.gds"
differences = gds_cells.strip(args.child, child_cells, layout)
if differences:
    for difference in differences:
        print(f"FAIL: cell {difference} of {args.child} differs from the one defined here, shapes there/here")
    sys.exit(1)
layout.read(child_cells)
os.remove(child_cells)

# the design's tree alone, in which only the allowed cells may be empty
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(layout.cell(design))
allowed = re.compile(args.allow_empty) if args.allow_empty else None
failed = False
for cell in streamed.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"FAIL: cell {cell.name} has no layout")
        failed = True
    if cell.name != design and cell.parent_cells() == 0:
        print(f"FAIL: cell {cell.name} is placed nowhere")
        failed = True
if failed:
    sys.exit(1)
streamed.write(args.output)
print(f"stream: {args.output} with {streamed.cells()} cells")

# the written file's library cells against the library, and its duplicates against those of the DEF,
# the library and the child's GDS
library = gds_cells.read(*args.library)
sources = {**gds_cells.baseline(child), **sources, **gds_cells.baseline(library)}
if gds_cells.check(args.output, gds_cells.read(args.output), library, sources):
    sys.exit(1)
