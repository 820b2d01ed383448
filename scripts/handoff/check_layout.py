import re
import sys

import klayout.db as db

level, gds_path, lef_path, vars_path = sys.argv[1:5]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: layout {level}: {message}")


# settings that ORFS resolved for the level
flow = {}
with open(vars_path) as vars_file:
    for line in vars_file:
        match = re.match(r"^(\w+): (.*)$", line)
        if match:
            flow[match.group(1)] = match.group(2).strip()

# GDS numbers of the routing layers, from the platform's stream map
with open(flow["KLAYOUT_TECH_FILE"]) as tech_file:
    stream_map = dict(re.findall(r"'(M\d) : (\d+)/0'", tech_file.read()))
if not stream_map:
    sys.exit(f"FAIL: layout {level}: no routing layer in the map of {flow['KLAYOUT_TECH_FILE']}")

# GDS
gds = db.Layout()
try:
    gds.read(gds_path)
except RuntimeError as error:
    sys.exit(f"FAIL: layout {level}: {gds_path} does not read: {error}")
tops = [cell.name for cell in gds.top_cells()]
if tops != [level]:
    sys.exit(f"FAIL: layout {level}: {gds_path} has the top cells {tops}")
top = gds.top_cell()

# the SRAM macros have no layout in the platform, so they stand as empty cells
empty = [cell.name for cell in gds.each_cell() if cell.is_ghost_cell() or cell.is_empty()]
for name in empty:
    if not re.fullmatch(r"fakeregfile_.*", name):
        fail(f"cell {name} has no layout")

# abstract
options = db.LoadLayoutOptions()
options.lefdef_config.read_all_layers = True
options.lefdef_config.produce_obstructions = True
options.lefdef_config.pin_property_name = "pin"
options.lefdef_config.lef_files = [flow["TECH_LEF"]]
options.lefdef_config.dbu = gds.dbu
lef = db.Layout()
try:
    lef.read(lef_path, options)
except RuntimeError as error:
    sys.exit(f"FAIL: layout {level}: {lef_path} does not read: {error}")
macro = lef.cell(level)
if macro is None:
    sys.exit(f"FAIL: layout {level}: {lef_path} has no macro {level}")


def lef_layer(name):
    index = lef.find_layer(db.LayerInfo(name))
    return None if index is None else db.Region(macro.shapes(index))


def gds_layer(number, datatype, within=None):
    index = gds.find_layer(int(number), datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if within is not None:
        shapes.region = within
    return db.Region(shapes)


def gds_extent(number):
    extent = db.Box()
    for datatype in (0, 251):
        index = gds.find_layer(int(number), datatype)
        if index is not None:
            extent += top.bbox(index)
    return extent


# outline
outline = lef_layer("OUTLINE")
if outline is None or outline.bbox() != top.bbox():
    fail(f"the abstract's outline {outline.bbox() if outline else None} is not the layout's {top.bbox()}")

pin_names = set()
label_names = set()
for metal, number in sorted(stream_map.items()):
    pins = lef_layer(f"{metal}.PIN")
    blockage = lef_layer(f"{metal}.OBS")

    labels = {}
    label_index = gds.find_layer(int(number), 2)
    if label_index is not None:
        for shape in top.shapes(label_index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append(db.Point(shape.text.x, shape.text.y))
    label_names.update(labels)

    # every pin on metal of its layer, with its name on it in the layout
    if pins is not None:
        metal_at_pins = gds_layer(number, 0, pins) + gds_layer(number, 251, pins)
        uncovered = pins - metal_at_pins
        if not uncovered.is_empty():
            fail(f"{uncovered.count()} pin shapes on {metal} lie off the layout's metal, near {uncovered.bbox()}")
        shapes_of = {}
        for shape in macro.shapes(lef.find_layer(db.LayerInfo(f"{metal}.PIN"))).each():
            name = shape.property("pin")
            if name is not None:
                shapes_of.setdefault(name, db.Region()).insert(shape.polygon)
        unlabelled = []
        for name, region in sorted(shapes_of.items()):
            pin_names.add(name)
            if not any(region.interacting(db.Region(db.Box(point, point).enlarged(1))).count()
                       for point in labels.get(name, [])):
                unlabelled.append(name)
        if unlabelled:
            fail(f"pins on {metal} with no label of their name on them in the layout: {' '.join(unlabelled[:5])}")

    # every shape of the layout covered by the abstract's blockage or pins
    covered = db.Region()
    if blockage is not None:
        covered += blockage
    if pins is not None:
        covered += pins
    # the blockage is mostly one rectangle a layer, so the layer's extent is tried before its shapes
    extent = gds_extent(number)
    if extent.empty() or (db.Region(extent) - covered).is_empty():
        continue
    exposed = gds_layer(number, 0) + gds_layer(number, 251) - covered
    if not exposed.is_empty():
        fail(f"{exposed.count()} shapes on {metal} are not blocked in the abstract, near {exposed.bbox()}")

# every label of the layout a pin of the abstract
unknown = sorted(label_names - pin_names)
if unknown:
    fail(f"labels of the layout that are no pin of the abstract: {' '.join(unknown[:5])}")
for net in ("VDD", "VSS"):
    if net not in pin_names:
        fail(f"the abstract has no {net} pin")

if failures:
    sys.exit(1)
print(f"layout: {level} GDS and LEF agree, {len(pin_names)} pins, "
      f"outline {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")
