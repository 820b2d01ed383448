import re
import sys

import klayout.db as db

fault, source, output = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
slice_cell = layout.cell("rps_slice")

# a top whose slice cell was streamed empty
if fault == "empty_slice":
    slice_cell.prune_subcells()
    slice_cell.clear_shapes()

# a slice that lost one metal shape of its own
elif fault == "missing_shape":
    metal = layout.find_layer(20, 0)
    shape = next(iter(slice_cell.shapes(metal).each()))
    slice_cell.shapes(metal).erase(shape)

# a standard cell with one of its M1 shapes twice, as a cell read from two GDS files would have them all
elif fault == "duplicate_cell_shape":
    metal = layout.find_layer(19, 0)
    cell = next(cell for cell in layout.each_cell()
                if re.fullmatch(r".*_ASAP7_75t_\w+", cell.name) and not cell.shapes(metal).is_empty())
    cell.shapes(metal).insert(next(iter(cell.shapes(metal).each())))

# a wire of the top cell's own drawn twice
elif fault == "duplicate_wire":
    metal = layout.find_layer(20, 0)
    shapes = layout.top_cell().shapes(metal)
    shapes.insert(next(iter(shapes.each())))

else:
    sys.exit(f"bad_gds: no fault {fault}")
layout.write(output)
print(f"bad_gds: {output} from {source} with the fault {fault}")
