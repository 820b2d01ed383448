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

else:
    sys.exit(f"bad_gds: no fault {fault}")
layout.write(output)
print(f"bad_gds: {output} from {source} with the fault {fault}")
