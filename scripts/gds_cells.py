#!/usr/bin/env python3
import os
import sys

import klayout.db as db


# a GDS as it is, or a DEF with the technology file that the stage which streamed it wrote beside it. Of
# a DEF, only the design's own cell and its vias have content, and the cells from LEF stand empty until a
# GDS fills them
def read(*paths):
    layout = db.Layout()
    for path in paths:
        if path.endswith(".def"):
            read_def(layout, path)
        else:
            layout.read(path)
    return layout


def read_def(layout, path):
    design = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("DESIGN "):
                design = line.split()[1]
                break
    if design is None:
        sys.exit(f"FAIL: {path} names no design")
    technology_path = os.path.splitext(path)[0] + ".lyt"
    if not os.path.exists(technology_path):
        sys.exit(f"FAIL: {path} has no {technology_path} beside it")
    technology = db.Technology()
    technology.load(technology_path)
    layout.read(path, technology.load_layout_options)
    for cell in layout.each_cell():
        if cell.name != design and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    return design


def layer_name(info):
    return f"{info.layer}/{info.datatype}" if info.layer >= 0 else info.name


def describe(counts):
    return ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))


# a cell's tree in a layout of its own, with the layers that it uses, known by number only, since a
# layout read from DEF also names them and a GDS does not
def alone(layout, name):
    copy = db.Layout()
    copy.dbu = layout.dbu
    cell = copy.create_cell(name)
    cell.copy_tree(layout.cell(name))
    for index in list(copy.layer_indexes()):
        info = copy.get_info(index)
        if cell.begin_shapes_rec(index).at_end():
            copy.delete_layer(index)
        elif info.layer >= 0:
            copy.set_info(index, db.LayerInfo(info.layer, info.datatype))
    return copy


def layer_counts(layout, name):
    counts = {}
    for index in layout.layer_indexes():
        count = sum(1 for _ in db.RecursiveShapeIterator(layout, layout.cell(name), index).each())
        if count:
            counts[layer_name(layout.get_info(index))] = count
    return counts


# each cell of the layout that the reference holds with content, against the reference's cell, with every
# shape counted, so that a duplicate is a difference. A box read from DEF equals the rectangle of a GDS
def compare(layout, reference):
    matching = []
    differences = []
    for cell in layout.each_cell():
        known = reference.cell(cell.name)
        if known is None or known.is_empty():
            continue
        if db.LayoutDiff().compare(alone(layout, cell.name), alone(reference, cell.name),
                                   db.LayoutDiff.BoxesAsPolygons):
            matching.append(cell.name)
        else:
            ours = layer_counts(layout, cell.name)
            theirs = layer_counts(reference, cell.name)
            shapes = ", ".join(f"{layer} {ours.get(layer, 0)}/{theirs.get(layer, 0)}"
                               for layer in sorted(set(ours) | set(theirs)) if ours.get(layer, 0) != theirs.get(layer, 0))
            differences.append(f"{cell.name} ({shapes or 'same shape counts'})")
    return matching, differences


# shapes and instances that a cell holds more than once, by layer ("instances" for instances)
def cell_duplicates(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        keys = set()
        total = 0
        for shape in shapes.each():
            outline = shape.polygon if shape.is_box() or shape.is_polygon() else shape
            keys.add((outline.to_s(), shape.prop_id))
            total += 1
        if total > len(keys):
            counts[layer_name(layout.get_info(index))] = total - len(keys)
    keys = set()
    total = 0
    for instance in cell.each_inst():
        keys.add((instance.cell_inst.to_s(), instance.prop_id))
        total += 1
    if total > len(keys):
        counts["instances"] = total - len(keys)
    return counts


# duplicates that the sources of a layout hold themselves, by cell, from the first source that defines
# the cell. The kit's cell GDS has some shapes twice in a number of its cells, and the router writes some
# patches twice into the DEF, so a faithful copy keeps exactly these
def baseline(*sources):
    counts = {}
    for source in sources:
        for cell in source.each_cell():
            if cell.name not in counts and not cell.is_empty():
                counts[cell.name] = cell_duplicates(source, cell)
    return counts


# duplicates in every cell of the layout beyond those of its sources, and those of the sources
def duplicates(layout, sources):
    extra = {}
    own = {}
    cells = []
    for cell in layout.each_cell():
        counts = cell_duplicates(layout, cell)
        base = sources.get(cell.name, {})
        for layer, count in counts.items():
            own[layer] = own.get(layer, 0) + min(count, base.get(layer, 0))
            if count > base.get(layer, 0):
                extra[layer] = extra.get(layer, 0) + count - base.get(layer, 0)
                if cell.name not in cells:
                    cells.append(cell.name)
    return extra, sorted(cells), own


# every library cell of a written layout against the library, and no duplicate beyond the sources' own
def check(path, layout, library, sources):
    failures = []
    matching, differences = compare(layout, library)
    if differences:
        failures.append(f"{len(differences)} of the {len(matching) + len(differences)} library cells in {path} differ"
                        f" from the library's")
    for difference in differences[:5]:
        failures.append(f"cell {difference} in {path} differs from the library's, shapes here/library")
    if not matching:
        failures.append(f"{path} holds no cell of the library")
    extra, cells, own = duplicates(layout, sources)
    if extra:
        failures.append(f"{path} holds duplicates beyond its sources' in {len(cells)} cells "
                        f"({' '.join(cells[:5])}): {describe(extra)}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if not failures:
        print(f"gds: the {len(matching)} library cells in {path} match the library's GDS, and no cell holds a"
              f" duplicate beyond its sources' ({describe(own) or 'none'})")
    return failures


# a copy of a GDS in which each cell that the reference already holds with the same content stands empty
# under its own name, so that reading the copy into a layout with the reference's cells adds none of their
# shapes a second time
def strip(path, output, reference):
    layout = read(path)
    matching, differences = compare(layout, reference)
    if differences:
        return differences
    for name in matching:
        layout.cell(name).clear()
    layout.write(output)
    print(f"gds: {output} from {path} without its copies of {len(matching)} cells")
    return []


# the check of a written GDS on its own, for a case that must fail
def main():
    usage = "usage: gds_cells.py GDS LIBRARY_GDS... [--sources DEF_OR_GDS...]"
    arguments = sys.argv[1:]
    sources = []
    if "--sources" in arguments:
        sources = arguments[arguments.index("--sources") + 1:]
        arguments = arguments[:arguments.index("--sources")]
    if len(arguments) < 2:
        sys.exit(usage)
    path, library_paths = arguments[0], arguments[1:]
    library = read(*library_paths)
    failures = check(path, read(path), library, baseline(library, *(read(source) for source in sources)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
