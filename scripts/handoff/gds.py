import shutil
import sys

import klayout.db as db

top_path, slice_path, output = sys.argv[1:4]

top = db.Layout()
top.read(top_path)
slice_layout = db.Layout()
slice_layout.read(slice_path)
if top.cell("rps_slice") is None:
    sys.exit(f"FAIL: {top_path} places no rps_slice cell")

# the top's final stage streams each slice's layout into its GDS, so the file is copied as it was signed
# off. A slice cell that stands empty is filled from the slice's own GDS
slice_in_top = top.cell("rps_slice")
if slice_in_top.is_ghost_cell() or slice_in_top.is_empty():
    top.read(slice_path)
    top.write(output)
    print(f"gds: merged {slice_path} into the empty rps_slice cell of {top_path}")
else:
    shutil.copyfile(top_path, output)
    print(f"gds: {top_path} holds the slices' layout, copied")

# the slice's layout in the top, down to every shape, must be the slice's own
# the stream reads the cell library's GDS and then the slice's, which brings the same cells again, so the
# top's copies of the standard cells hold each shape twice. Duplicates are ignored here for that reason
merged = db.Layout()
merged.read(output)
extracted = db.Layout()
extracted.dbu = merged.dbu
extracted.create_cell("rps_slice").copy_tree(merged.cell("rps_slice"))
for layout in (extracted, slice_layout):
    for index in list(layout.layer_indexes()):
        if layout.top_cell().bbox(index).empty():
            layout.delete_layer(index)
flags = db.LayoutDiff.SmartCellMapping | db.LayoutDiff.IgnoreDuplicates
if not db.LayoutDiff().compare(extracted, slice_layout, flags):
    sys.exit(f"FAIL: the rps_slice cell in {output} differs from {slice_path}")
print(f"gds: the rps_slice cell in {output} matches {slice_path}")
