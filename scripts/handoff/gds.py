import os
import re
import shutil
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import gds_cells  # noqa: E402

top_path, slice_path, output, vars_path, top_def, slice_def = sys.argv[1:7]
failures = []

# the kit's cell GDS, as ORFS resolved it for the top
with open(vars_path) as vars_file:
    match = re.search(r"^GDS_FILES: (.+)$", vars_file.read(), re.M)
if match is None:
    sys.exit(f"FAIL: {vars_path} names no GDS_FILES")
library = gds_cells.read(*match.group(1).split())

top = db.Layout()
top.read(top_path)
slice_layout = db.Layout()
slice_layout.read(slice_path)
if top.cell("rps_slice") is None:
    sys.exit(f"FAIL: {top_path} places no rps_slice cell")

# the top's final stage streams each slice's layout into its GDS, so the file is copied as it was signed
# off. A slice cell that stands empty is filled from the slice's own GDS, read without the cells that the
# top already defines, because reading a GDS adds its shapes to every cell of the same name
slice_in_top = top.cell("rps_slice")
if slice_in_top.is_ghost_cell() or slice_in_top.is_empty():
    slice_cells = output + ".slice.gds"
    differences = gds_cells.strip(slice_path, slice_cells, top)
    if differences:
        sys.exit(f"FAIL: cells of {slice_path} differ from those of {top_path}: {'; '.join(differences[:3])}")
    top.read(slice_cells)
    os.remove(slice_cells)
    top.write(output)
    print(f"gds: merged {slice_path} into the empty rps_slice cell of {top_path}")
else:
    shutil.copyfile(top_path, output)
    print(f"gds: {top_path} holds the slices' layout, copied")
merged = gds_cells.read(output)

# each standard cell of both files is the library's down to every shape, and no cell holds a shape or an
# instance more often than its source does. The sources are the kit's cell GDS and each level's DEF, since
# both hold a few duplicates of their own
sources = {**gds_cells.baseline(gds_cells.read(slice_def)), **gds_cells.baseline(gds_cells.read(top_def)),
           **gds_cells.baseline(library)}
for path, layout in ((output, merged), (slice_path, slice_layout)):
    failures += gds_cells.check(path, layout, library, sources)

# the slice's layout in the top, down to every shape, must be the slice's own
extracted = db.Layout()
extracted.dbu = merged.dbu
extracted.create_cell("rps_slice").copy_tree(merged.cell("rps_slice"))
for layout in (extracted, slice_layout):
    for index in list(layout.layer_indexes()):
        if layout.top_cell().bbox(index).empty():
            layout.delete_layer(index)
if not db.LayoutDiff().compare(extracted, slice_layout, db.LayoutDiff.SmartCellMapping):
    failures.append(f"the rps_slice cell in {output} differs from {slice_path}")
    print(f"FAIL: {failures[-1]}")
else:
    print(f"gds: the rps_slice cell in {output} matches {slice_path}")

if failures:
    sys.exit(1)
