"""Two GDS files, flattened below one top cell, compared layer by layer against a declared set of layers."""

import argparse
import hashlib
import sys
import time
import xml.etree.ElementTree as ElementTree

import numpy

import klayout.db as db

XOR_TILE = 500.0
LOCAL_SHARE = 0.1
BOX_LIMIT = 20000
MASK = (1 << 64) - 1
METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
               "TopMetal1", "TopVia2", "TopMetal2"]


def kit_layers(path):
    """Layer and purpose of each GDS layer and datatype, from the kit's layer properties file."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"compare_layers: cannot read the layer table {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        number, datatype = source.split("@")[0].split("/")
        layer, _, purpose = name.partition(".")
        names[(int(number), int(datatype))] = (layer, purpose)
    if not names:
        raise SystemExit(f"compare_layers: no layers in {path}")
    return names


def label(key, names):
    layer, purpose = names.get(key, (f"{key[0]}/{key[1]}", ""))
    return f"{layer}.{purpose} {key[0]}/{key[1]}" if purpose else f"{layer} {key[0]}/{key[1]}"


def allowed_keys(declared, vias, names):
    """Layers and datatypes that may differ.

    A layer name allows every datatype that the kit lists under it (drawing, pin, label, text, filler and
    the rest), so that a routing layer's pins and fill go with it; a dotted name allows that datatype alone.
    """
    wanted = set(declared)
    if vias:
        for index in range(1, len(METAL_STACK) - 1, 2):
            if METAL_STACK[index - 1] in wanted and METAL_STACK[index + 1] in wanted:
                wanted.add(METAL_STACK[index])
    known = {layer for layer, _ in names.values()} | {f"{layer}.{purpose}" for layer, purpose in names.values()}
    unknown = sorted(name for name in wanted if name not in known)
    if unknown:
        raise SystemExit(f"compare_layers: not in the kit's layer table: {' '.join(unknown)}")
    keys = set()
    for key, (layer, purpose) in names.items():
        if layer in wanted or f"{layer}.{purpose}" in wanted:
            keys.add(key)
    return keys, sorted(wanted)


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"compare_layers: cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"compare_layers: no cell {top_name} in {path}")
    return layout, top


def digest(text):
    return int.from_bytes(hashlib.blake2b(text.encode(), digest_size=8).digest(), "little")


def spread(values):
    """splitmix64 finalizer on an array of 64-bit words."""
    with numpy.errstate(over="ignore"):
        values = values + numpy.uint64(0x9E3779B97F4A7C15)
        values = (values ^ (values >> numpy.uint64(30))) * numpy.uint64(0xBF58476D1CE4E5B9)
        values = (values ^ (values >> numpy.uint64(27))) * numpy.uint64(0x94D049BB133111EB)
        return values ^ (values >> numpy.uint64(31))


def shape_key(shape):
    if shape.is_text():
        return f"t {shape.text.string} {shape.text.trans}"
    polygon = shape.polygon
    return f"p {polygon}" if polygon is not None else f"? {shape}"


def placement_key(instance):
    array = instance.cell_inst
    trans = array.cplx_trans if array.is_complex() else array.trans
    if array.is_regular_array():
        return f"{trans} {array.a} {array.b} {array.na} {array.nb}"
    return str(trans)


def layer_signatures(layout, top):
    """Sum of the hashed shapes of each layer below each cell, placed, so that equal sums mean equal content.

    Cells are hashed bottom up. A placement adds its cell's sum of each layer, spread with the hash of the
    placement, so a shape placed twice counts twice and the sums depend on geometry, not on cell names.
    """
    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    below = set(top.called_cells()) | {top.cell_index()}
    signatures = {}
    for index in layout.each_cell_bottom_up():
        if index not in below:
            continue
        cell = layout.cell(index)
        sums = {}
        for layer, key in keys.items():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            sums[key] = sum(digest(shape_key(shape)) for shape in shapes.each()) & MASK
        placements = {}
        for instance in cell.each_inst():
            placements.setdefault(instance.cell_index, []).append(digest(placement_key(instance)))
        for child, hashes in placements.items():
            placed = numpy.array(hashes, dtype=numpy.uint64)
            for key, value in signatures[child].items():
                added = int(spread(placed ^ numpy.uint64(value)).sum(dtype=numpy.uint64))
                sums[key] = (sums.get(key, 0) + added) & MASK
        signatures[index] = sums
    return signatures


def changed_areas(first, second, signatures, suspects):
    """Boxes of the top cell outside which the two files are equal on each suspect layer.

    The two trees are walked together. Shapes and placements found in both cells cancel, a cell placed
    alike in both but with other content is entered, and what is left adds its box to its layers. A cell
    that would give more than BOX_LIMIT boxes gives its outline instead, which keeps the walk small when
    much has changed; the caller then compares that layer tile by tile.
    """
    (first_layout, first_top), (second_layout, second_top) = first, second
    wanted = set(suspects)
    memo = {}

    def shape_boxes(layout, cell, key):
        index = layout.find_layer(*key)
        found = {}
        if index is not None:
            for shape in cell.shapes(index).each():
                entry = found.setdefault(shape_key(shape), [0, shape.bbox()])
                entry[0] += 1
        return found

    def placed(cell):
        groups = {}
        for instance in cell.each_inst():
            groups.setdefault((instance.cell.name, placement_key(instance)), []).append(instance)
        return groups

    def walk(first_index, second_index):
        if (first_index, second_index) in memo:
            return memo[(first_index, second_index)]
        areas = {}
        first_cell, second_cell = first_layout.cell(first_index), second_layout.cell(second_index)
        for key in wanted:
            before = shape_boxes(first_layout, first_cell, key)
            after = shape_boxes(second_layout, second_cell, key)
            for shape in set(before) | set(after):
                count_before, box = before.get(shape, (0, None))
                count_after, other = after.get(shape, (0, None))
                if count_before != count_after:
                    areas.setdefault(key, []).append(box or other)
        before, after = placed(first_cell), placed(second_cell)
        entered = {}
        for group in set(before) | set(after):
            left, right = before.get(group, []), after.get(group, [])
            left_sums = signatures[0][left[0].cell_index] if left else None
            right_sums = signatures[1][right[0].cell_index] if right else None
            if len(left) == len(right) and left_sums == right_sums:
                continue
            if len(left) == len(right) == 1 and not left[0].is_regular_array() and not right[0].is_regular_array():
                entered.setdefault((left[0].cell_index, right[0].cell_index), []).append(left[0])
                continue
            layers = (set(left_sums or {}) | set(right_sums or {})) & wanted
            for instance in left + right:
                for key in layers:
                    areas.setdefault(key, []).append(instance.bbox())
        for (left, right), instances in entered.items():
            for key, boxes in walk(left, right).items():
                if len(boxes) * len(instances) > BOX_LIMIT:
                    areas.setdefault(key, []).extend(instance.bbox() for instance in instances)
                else:
                    areas.setdefault(key, []).extend(box.transformed(instance.cplx_trans)
                                                     for instance in instances for box in boxes)
        for key, boxes in areas.items():
            if len(boxes) > BOX_LIMIT:
                areas[key] = [first_cell.bbox() + second_cell.bbox()]
        memo[(first_index, second_index)] = areas
        return areas

    areas = walk(first_top.cell_index(), second_top.cell_index())
    result = {}
    for key in suspects:
        region = db.Region()
        for box in areas.get(key, []):
            region.insert(box.enlarged(1, 1))
        result[key] = region.merged()
    return result


def local_xor(first, second, key, area):
    """XOR of one layer inside an area, everything outside it being equal in both files."""
    regions = []
    for layout, top in (first, second):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            continue
        regions.append(db.Region(db.RecursiveShapeIterator(layout, top, index, area, True)))
    return (regions[0] ^ regions[1]).merged()


def placements(layout, top):
    """How often each cell is placed below top, arrays counted in full."""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] = count.get(instance.cell_index, 0) + count[index] * instance.size()
    return count


def shape_counts(layout, top):
    count = placements(layout, top)
    totals = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(layout.cell(cell).shapes(index).size() * times for cell, times in count.items())
        if total:
            totals[(info.layer, info.datatype)] = total
    return totals


def xor(first, second, keys, threads):
    """Flat XOR of every layer in keys, all in one tiled pass."""
    processor = db.TilingProcessor()
    differences = {}
    script = []
    for number, key in enumerate(keys):
        for name, (layout, top) in (("a", first), ("b", second)):
            index = layout.find_layer(*key)
            if index is None:
                index = layout.layer(*key)
            processor.input(f"{name}{number}", layout, top.cell_index(), index)
        differences[key] = db.Region()
        processor.output(f"d{number}", differences[key])
        script.append(f"_output(d{number}, a{number} ^ b{number})")
    processor.tile_size(XOR_TILE, XOR_TILE)
    processor.threads = threads
    processor.queue("; ".join(script))
    processor.execute("xor")
    return {key: region.merged() for key, region in differences.items()}


def texts(layout, top, key, area=None):
    """Texts of one layer as a set of string and position, inside an area if one is given."""
    index = layout.find_layer(*key)
    if index is None:
        return set()
    found = set()
    if area is None:
        iterator = db.RecursiveShapeIterator(layout, top, index)
    else:
        iterator = db.RecursiveShapeIterator(layout, top, index, area, True)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-table", required=True, help="the kit's layer properties file (.lyp)")
    parser.add_argument("--allowed", nargs="*", default=[], help="layer names, or name.purpose, that may differ")
    parser.add_argument("--vias", action="store_true", help="also allow each via layer between two allowed metals")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flat", action="store_true", help="XOR every layer, equal sums or not")
    args = parser.parse_args()
    start = time.time()

    names = kit_layers(args.layer_table)
    allowed, declared = allowed_keys(args.allowed, args.vias, names)
    first = load(args.first, args.top)
    second = load(args.second, args.top)
    dbu = first[0].dbu
    if abs(second[0].dbu - dbu) > 1e-12:
        print(f"compare_layers: database units differ, {dbu} and {second[0].dbu}")
        return 1

    counts = (shape_counts(*first), shape_counts(*second))
    keys = sorted(set(counts[0]) | set(counts[1]))
    if not keys:
        print("compare_layers: no shapes below the top cell in either file")
        return 1

    # layers whose sums agree hold the same shapes and need no XOR
    signatures = (layer_signatures(*first), layer_signatures(*second))
    sums = (signatures[0][first[1].cell_index()], signatures[1][second[1].cell_index()])
    suspects = [key for key in keys if args.flat or sums[0].get(key) != sums[1].get(key)]

    # a layer that changed in small areas is compared there alone, the rest tile by tile over the outline
    differences = {}
    areas = {}
    tiled = list(suspects)
    if suspects and not args.flat:
        areas = changed_areas(first, second, signatures, suspects)
        outline = first[1].bbox().area()
        tiled = [key for key in suspects if areas[key].is_empty() or areas[key].area() > LOCAL_SHARE * outline]
        for key in suspects:
            if key not in tiled:
                differences[key] = local_xor(first, second, key, areas[key])
    if tiled:
        differences.update(xor(first, second, tiled, args.threads))
    moved_texts = {}
    for key in suspects:
        area = areas.get(key) if key not in tiled else None
        moved_texts[key] = len(texts(*first, key, area) ^ texts(*second, key, area))

    print(f"compare_layers {args.top}: {args.first} against {args.second}")
    print(f"compare_layers {args.top}: declared {' '.join(declared) if declared else 'none'}")
    print(f"{'layer':28} {'shapes first':>13} {'shapes second':>14} {'compared':>9} {'differences':>12} {'texts':>6}")
    changed = []
    for key in keys:
        found = differences[key].count() if key in differences else 0
        text_found = moved_texts.get(key, 0)
        method = "sum" if key not in suspects else "tiles" if key in tiled else "areas"
        print(f"{label(key, names):28} {counts[0].get(key, 0):13d} {counts[1].get(key, 0):14d} {method:>9} "
              f"{found:12d} {text_found:6d}")
        if found or text_found:
            changed.append(key)
    for key in changed:
        for polygon in differences[key].each() if key in differences else []:
            box = polygon.bbox().to_dtype(dbu)
            print(f"difference {label(key, names)} ({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})")

    outside = [key for key in changed if key not in allowed]
    for key in changed:
        verdict = "declared" if key in allowed else "OUTSIDE"
        print(f"changed {label(key, names)} {verdict}")
    summary = (f"compare_layers {args.top}: {len(keys)} layers, {len(changed)} changed, {len(outside)} outside "
               f"the declared set ({len(suspects) - len(tiled)} compared by XOR in their changed areas, "
               f"{len(tiled)} tile by tile, {time.time() - start:.0f} s)")
    print(summary)
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
