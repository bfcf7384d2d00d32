"""Cells of a merged GDS against the sources that give them: one content for each name, and no shape twice."""

import argparse
import collections
import os
import sys
import time

import numpy

import klayout.db as db

from compare_layers import MASK, digest, kit_layers, label, placement_key, shape_key, spread

# cells that the stock merge keeps from the DEF; it clears the other cells that the DEF's LEF gives
OWN_PREFIX = "VIA_"
OWN_SUFFIX = "_DEF_FILL"


class Source:
    def __init__(self, name, layout, cells=None):
        self.name = name
        self.layout = layout
        self.cells = {}
        for cell in layout.each_cell():
            if cells is None or cell.name in cells:
                self.cells[cell.name] = cell
        self.hashes = cell_hashes(layout)


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"check_gds_cells: cannot read {path}: {error}")
    return layout


def own_stream(def_path, tech_path, top_name):
    """The cells that the top's DEF gives to the stock merge, read as the merge reads them."""
    technology = db.Technology()
    try:
        technology.load(tech_path)
    except RuntimeError as error:
        raise SystemExit(f"check_gds_cells: cannot read {tech_path}: {error}")
    layout = db.Layout()
    try:
        layout.read(def_path, technology.load_layout_options)
    except RuntimeError as error:
        raise SystemExit(f"check_gds_cells: cannot read {def_path}: {error}")
    if layout.cell(top_name) is None:
        raise SystemExit(f"check_gds_cells: no cell {top_name} in {def_path}")
    kept = {cell.name for cell in layout.each_cell()
            if cell.name == top_name or cell.name.startswith(OWN_PREFIX) or cell.name.endswith(OWN_SUFFIX)}
    return layout, kept


def layer_key(layout, index):
    info = layout.get_info(index)
    return f"{info.layer}/{info.datatype}"


Hashes = collections.namedtuple("Hashes", "geometry literal count shapes shape_count")


def cell_hashes(layout):
    """Hashes and element counts of every cell.

    The geometry hash takes each child by its own geometry hash, so copies that place differently named but
    equal cells agree; the literal hash takes each child by name. The shape hash covers the cell's own
    shapes alone. All are sums over elements, so a shape held twice counts twice.
    """
    layers = [(index, layer_key(layout, index)) for index in layout.layer_indexes()]
    hashes = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        shapes = 0
        shape_count = 0
        for layer, key in layers:
            for shape in cell.shapes(layer).each():
                shapes += digest(shape_element(key, shape))
                shape_count += 1
        geometry = shapes
        literal = shapes
        groups = {}
        for instance in cell.each_inst():
            placement = placement_key(instance)
            groups.setdefault(instance.cell_index, []).append(digest(placement))
            literal += digest(f"i {instance.cell.name} {placement}")
        for child, placed in groups.items():
            spread_sum = spread(numpy.array(placed, dtype=numpy.uint64) ^ numpy.uint64(hashes[child].geometry))
            geometry += int(spread_sum.sum(dtype=numpy.uint64))
        count = shape_count + sum(len(placed) for placed in groups.values())
        hashes[index] = Hashes(geometry & MASK, literal & MASK, count, shapes & MASK, shape_count)
    return hashes


def shape_element(key, shape):
    return f"{key} {shape_key(shape)}"


def instance_element(instance):
    return f"i {instance.cell.name} {placement_key(instance)}"


def shape_elements(layout, cell):
    found = collections.Counter()
    for index in layout.layer_indexes():
        key = layer_key(layout, index)
        for shape in cell.shapes(index).each():
            found[shape_element(key, shape)] += 1
    return found


def instance_elements(cell):
    return collections.Counter(instance_element(instance) for instance in cell.each_inst())


def elements(layout, cell):
    """Shapes and placements of one cell, each with its count, children taken by name."""
    return shape_elements(layout, cell) + instance_elements(cell)


def flat_difference(first, second, names):
    """Layers on which two cells, flattened, differ; texts count by string and position, as a set."""
    (first_layout, first_cell), (second_layout, second_cell) = first, second
    keys = set()
    for layout in (first_layout, second_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    differing = []
    for key in sorted(keys):
        regions = []
        labels = []
        for layout, cell in ((first_layout, first_cell), (second_layout, second_cell)):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
                labels.append([])
                continue
            regions.append(db.Region(cell.begin_shapes_rec(index)))
            iterator = cell.begin_shapes_rec(index)
            iterator.shape_flags = db.Shapes.STexts
            found = []
            while not iterator.at_end():
                text = iterator.shape().text.transformed(iterator.trans())
                found.append((text.string, text.x, text.y))
                iterator.next()
            labels.append(sorted(set(found)))
        polygons = (regions[0] ^ regions[1]).merged().count()
        texts = "differ" if labels[0] != labels[1] else "equal"
        if polygons or labels[0] != labels[1]:
            differing.append(f"{label(key, names)} ({polygons} polygons, texts {texts})")
    return differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("merged")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF, its own stream")
    parser.add_argument("--tech", required=True, help="the stock merge's KLayout technology file")
    parser.add_argument("--sources", nargs="+", required=True, help="GDS files that the merge read")
    parser.add_argument("--layer-table", required=True, help="the kit's layer properties file (.lyp)")
    args = parser.parse_args()
    start = time.time()
    names = kit_layers(args.layer_table)

    layout, kept = own_stream(args.def_path, args.tech, args.top)
    sources = [Source(f"own stream {os.path.basename(args.def_path)}", layout, kept)]
    for path in args.sources:
        sources.append(Source(os.path.basename(path), read_gds(path)))
    merged = read_gds(args.merged)
    top = merged.cell(args.top)
    if top is None:
        print(f"check_gds_cells: no cell {args.top} in {args.merged}")
        return 1
    merged_hashes = cell_hashes(merged)
    errors = []
    notes = []

    # one content for each name that two sources give
    givers = collections.defaultdict(list)
    for source in sources:
        for name in source.cells:
            givers[name].append(source)
    shared = {name: given for name, given in givers.items() if len(given) > 1}
    for name, given in sorted(shared.items()):
        first = given[0]
        first_cell = first.cells[name]
        for other in given[1:]:
            other_cell = other.cells[name]
            if first.hashes[first_cell.cell_index()].geometry == other.hashes[other_cell.cell_index()].geometry:
                continue
            differing = flat_difference((first.layout, first_cell), (other.layout, other_cell), names)
            if differing:
                errors.append(f"FAIL cell {name}: {first.name} and {other.name} give different contents, "
                              f"on {'; '.join(differing)}")
            else:
                notes.append(f"note cell {name}: {first.name} and {other.name} differ in structure or repeated "
                             f"shapes alone, not in geometry")

    for cell in merged.top_cells():
        if cell.cell_index() != top.cell_index():
            errors.append(f"FAIL cell {cell.name}: not placed below {args.top}")

    # every cell of the merged GDS below the top is exactly one source's copy
    below = [merged.cell(index) for index in top.called_cells()]
    repeated_cells = 0
    for cell in sorted(below, key=lambda cell: cell.name):
        given = givers.get(cell.name)
        if not given:
            errors.append(f"FAIL cell {cell.name}: given by no source")
            continue
        hashes = merged_hashes[cell.cell_index()]
        copies = [source.hashes[source.cells[cell.name].cell_index()] for source in given]
        if any((copy.literal, copy.count) == (hashes.literal, hashes.count) for copy in copies):
            continue
        content = elements(merged, cell)
        most = collections.Counter()
        for source in given:
            most |= elements(source.layout, source.cells[cell.name])
        extra = content - most
        repeated = sum(times for key, times in extra.items() if key in most)
        if repeated:
            repeated_cells += 1
            sample = next(key for key in extra if key in most)
            errors.append(f"FAIL cell {cell.name}: the merged GDS repeats {repeated} of its shapes and placements "
                          f"beyond the copies of {', '.join(source.name for source in given)} (such as {sample[:80]})")
        else:
            errors.append(f"FAIL cell {cell.name}: the merged GDS holds {hashes.count} shapes and placements, equal "
                          f"to no copy of {', '.join(source.name for source in given)}")

    for line in notes + errors:
        print(line)
    print(f"check_gds_cells {args.top}: {len(below)} cells below the top, {len(shared)} names given by two or more "
          f"of {len(sources)} sources, {len(notes)} of them differing in structure alone, {repeated_cells} cells "
          f"with repeated shapes, {len(errors)} errors ({time.time() - start:.0f} s)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
