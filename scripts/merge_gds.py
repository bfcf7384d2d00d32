"""Merged GDS with each cell held once: the stock merge's result with the extra copies of shared cells taken out.

The stock merge reads the level's DEF and then each GDS file into one layout. A cell whose name is already
there receives the new file's shapes on top of its own, and those of its placements that it does not hold
yet. Each such cell must have one content in every source that gives it, and keeps the first source's copy.
"""

import argparse
import collections
import os
import sys
import time

from check_gds_cells import (cell_hashes, elements, flat_difference, instance_element, instance_elements, layer_key,
                             read_gds, shape_element, shape_elements)
from compare_layers import MASK, kit_layers
from frontend_fill import write_gds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("merged", help="the stock merge's GDS")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="GDS files in the order the merge read them")
    parser.add_argument("--layer-table", required=True, help="the kit's layer properties file (.lyp)")
    args = parser.parse_args()
    start = time.time()
    names = kit_layers(args.layer_table)

    merged = read_gds(args.merged)
    top = merged.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.merged}")
    sources = []
    for path in args.sources:
        layout = read_gds(path)
        sources.append((os.path.basename(path), layout, cell_hashes(layout)))
    merged_hashes = cell_hashes(merged)

    # one content for each shared name, and the stock merge holds the sources' copies, with the top's
    # own copy as what is left over
    failed = []
    kept = {}
    for index in sorted(top.called_cells(), key=lambda index: merged.cell(index).name):
        cell = merged.cell(index)
        givers = [(label, layout, hashes[layout.cell(cell.name).cell_index()], layout.cell(cell.name))
                  for label, layout, hashes in sources if layout.cell(cell.name) is not None]
        if not givers:
            continue
        first_label, first_layout, first_hashes, first_cell = givers[0]
        for label, layout, hashes, other in givers[1:]:
            if hashes.geometry != first_hashes.geometry:
                differing = flat_difference((first_layout, first_cell), (layout, other), names)
                if differing:
                    failed.append(f"FAIL cell {cell.name}: {first_label} and {label} give different contents, "
                                  f"on {'; '.join(differing)}")

        own = collections.Counter()
        shapes = sum(hashes.shapes for _, _, hashes, _ in givers) & MASK
        shape_count = sum(hashes.shape_count for _, _, hashes, _ in givers)
        if (merged_hashes[index].shapes, merged_hashes[index].shape_count) != (shapes, shape_count):
            copies = collections.Counter()
            for _, layout, _, given in givers:
                copies.update(shape_elements(layout, given))
            content = shape_elements(merged, cell)
            own.update(content - copies)
            missing = copies - content
        else:
            missing = collections.Counter()
        placed = collections.Counter()
        for _, _, _, given in givers:
            placed |= instance_elements(given)
        content = instance_elements(cell)
        own.update(content - placed)
        missing.update(placed - content)
        if missing:
            failed.append(f"FAIL cell {cell.name}: the stock merge lacks {sum(missing.values())} shapes and "
                          f"placements of the sources' copies, so the sources are not the ones it read")
            continue
        wanted = elements(first_layout, first_cell)
        if own and own != wanted:
            failed.append(f"FAIL cell {cell.name}: the top's own stream and {first_label} give different contents "
                          f"({sum(own.values())} and {sum(wanted.values())} shapes and placements)")
        kept[index] = (first_label, wanted)

    if failed:
        for line in failed:
            print(line)
        print(f"merge_gds {args.top}: {len(failed)} cells fail, nothing written")
        return 1

    # the first source's copy stays, shape by shape and placement by placement
    removed = {}
    for index, (label, wanted) in kept.items():
        if merged_hashes[index].count == sum(wanted.values()):
            continue
        cell = merged.cell(index)
        left = collections.Counter(wanted)
        count = 0
        for layer in merged.layer_indexes():
            key = layer_key(merged, layer)
            extra = []
            for shape in cell.shapes(layer).each():
                element = shape_element(key, shape)
                if left[element] > 0:
                    left[element] -= 1
                else:
                    extra.append(shape)
            for shape in extra:
                cell.shapes(layer).erase(shape)
            count += len(extra)
        extra = []
        for instance in cell.each_inst():
            element = instance_element(instance)
            if left[element] > 0:
                left[element] -= 1
            else:
                extra.append(instance)
        for instance in extra:
            cell.erase(instance)
        count += len(extra)
        if +left:
            sys.exit(f"merge_gds: cell {cell.name} lost part of the copy of {label} with its extra copies")
        removed[cell.name] = (label, count)

    # cells that only an extra copy placed
    placed = set(top.called_cells()) | {top.cell_index()}
    orphans = [index for index in merged.each_cell_bottom_up() if index not in placed]
    orphan_names = sorted(merged.cell(index).name for index in orphans)
    if orphans:
        merged.delete_cells(orphans)

    write_gds(merged, args.output)
    for name, (label, count) in sorted(removed.items()):
        print(f"removed {name:44} {count:8d} shapes and placements, kept the copy of {label}")
    for name in orphan_names:
        print(f"orphan  {name}")
    print(f"merge_gds {args.top}: {len(kept)} cells given by the sources, {len(removed)} held extra copies, "
          f"{sum(count for _, count in removed.values())} shapes and placements and {len(orphans)} cells removed; "
          f"wrote {args.output} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
