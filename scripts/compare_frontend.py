"""Front-end layers of two GDS files, flattened below one top cell, compared by XOR."""

import argparse
import sys
import time

import klayout.db as db

from frontend_fill import FRONT_END

XOR_TILE = 500.0
NAMES = {number: name for name, number in FRONT_END.items()}


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"compare_frontend: cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"compare_frontend: no cell {top_name} in {path}")
    return layout, top


def front_end_layers(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in NAMES:
            layers[(info.layer, info.datatype)] = index
    return layers


def placements(layout, top):
    """How often each cell is placed below top, arrays counted in full."""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] = count.get(instance.cell_index, 0) + count[index] * instance.size()
    return count


def shape_count(layout, index, count):
    return sum(layout.cell(cell).shapes(index).size() * times for cell, times in count.items())


def front_end_only(layout, top, layers):
    """Copy of the tree below top that keeps the front-end layers and drops cells left empty."""
    copy = db.Layout()
    copy.dbu = layout.dbu
    mapping = db.LayerMapping()
    for key, index in sorted(layers.items()):
        mapping.map(index, copy.layer(*key))
    target = copy.create_cell(top.name)
    cells = db.CellMapping()
    cells.for_single_cell_full(copy, target.cell_index(), layout, top.cell_index())
    copy.copy_tree_shapes(layout, cells, mapping)
    for index in list(copy.each_cell_bottom_up()):
        cell = copy.cell(index)
        if index != target.cell_index() and cell.is_empty():
            copy.delete_cell(index)
    return copy, target


def same_hierarchy(first, second, first_layers, second_layers):
    left, left_top = front_end_only(*first, first_layers)
    right, right_top = front_end_only(*second, second_layers)
    flags = db.LayoutDiff.NoProperties | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.BoxesAsPolygons
    return db.LayoutDiff().compare(left_top, right_top, flags, 0)


def xor(first, second, key, threads):
    processor = db.TilingProcessor()
    for name, (layout, top) in (("a", first), ("b", second)):
        index = layout.find_layer(*key)
        if index is None:
            index = layout.layer(*key)
        processor.input(name, layout, top.cell_index(), index)
    difference = db.Region()
    processor.output("difference", difference)
    processor.tile_size(XOR_TILE, XOR_TILE)
    processor.threads = threads
    processor.queue("_output(difference, a ^ b)")
    processor.execute(f"xor {key[0]}/{key[1]}")
    return difference.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    first = load(args.first, args.top)
    second = load(args.second, args.top)
    dbu = first[0].dbu
    if abs(second[0].dbu - dbu) > 1e-12:
        print(f"compare_frontend: database units differ, {dbu} and {second[0].dbu}")
        return 1

    first_layers = front_end_layers(first[0])
    second_layers = front_end_layers(second[0])
    keys = sorted(set(first_layers) | set(second_layers))
    if not keys:
        print("compare_frontend: no front-end layer in either file")
        return 1
    first_count = placements(*first)
    second_count = placements(*second)
    counts = {}
    for key in keys:
        counts[key] = (shape_count(first[0], first_layers[key], first_count) if key in first_layers else 0,
                       shape_count(second[0], second_layers[key], second_count) if key in second_layers else 0)

    # identical cells with identical placements need no XOR
    hierarchical = set(first_layers) == set(second_layers) and \
        same_hierarchy(first, second, first_layers, second_layers)

    differences = {}
    if not hierarchical:
        for key in keys:
            differences[key] = xor(first, second, key, args.threads)

    print(f"compare_frontend {args.top}: {args.first} against {args.second}")
    print(f"{'layer':16} {'shapes first':>14} {'shapes second':>14} {'differences':>12}")
    total = 0
    for key in keys:
        found = differences[key].count() if key in differences else 0
        total += found
        label = f"{NAMES[key[0]]} {key[0]}/{key[1]}"
        print(f"{label:16} {counts[key][0]:14d} {counts[key][1]:14d} {found:12d}")
    for key in keys:
        if key not in differences:
            continue
        for polygon in differences[key].each():
            box = polygon.bbox().to_dtype(dbu)
            print(f"difference {NAMES[key[0]]} {key[0]}/{key[1]} ({box.left:.3f},{box.bottom:.3f};"
                  f"{box.right:.3f},{box.top:.3f})")
    method = "identical cells and placements" if hierarchical else "flat XOR"
    print(f"compare_frontend {args.top}: {len(keys)} layers, {total} differences ({method}, {time.time() - start:.0f} s)")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
