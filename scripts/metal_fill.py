"""Metal fill of a routed level, computed on its streamed GDS, written as boxes for the database."""

import argparse
import json
import sys
import time

import klayout.db as db

DRAWN_DATATYPES = (0, 2, 22)


def read_keepouts(path):
    keepouts = {"macro": [], "block": [], "clock": {}}
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "dbu" and len(fields) == 2:
                keepouts["dbu"] = int(fields[1])
            elif kind == "die" and len(fields) == 5:
                keepouts["die"] = db.Box(*map(int, fields[1:]))
            elif kind == "macro" and len(fields) == 6:
                keepouts[kind].append(db.Box(*map(int, fields[2:])))
            elif kind == "block" and len(fields) == 7:
                keepouts[kind].append((db.Box(*map(int, fields[2:6])), fields[6]))
            elif kind == "clock" and len(fields) == 6:
                keepouts["clock"].setdefault(fields[1], []).append(db.Box(*map(int, fields[2:])))
            else:
                sys.exit(f"metal fill: unparsed keep-out line '{line.strip()}'")
    if "die" not in keepouts or "dbu" not in keepouts:
        sys.exit(f"metal fill: no die or database unit in {path}")
    return keepouts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--keepouts", required=True)
    parser.add_argument("--layers", required=True, help="layers filled everywhere outside the keep-outs")
    parser.add_argument("--outside-blocks", default="", help="layers filled only outside the hardened blocks")
    parser.add_argument("--windows", help="fill only inside these boxes (um: x1 y1 x2 y2 [layer] a line)")
    parser.add_argument("--block-keepouts", help="a hardened block's own keep-out file, whose memories stand in it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.rules) as channel:
        rules = json.load(channel)
    kit = rules["kit_rules_um"]
    keepouts = read_keepouts(args.keepouts)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"metal fill: no cell {args.top} in {args.gds}")
    scale = layout.dbu * keepouts["dbu"]
    if abs(scale - 1.0) > 1e-9:
        sys.exit(f"metal fill: GDS unit {layout.dbu} um against the database's {keepouts['dbu']} a um")

    def um(value):
        return int(round(value / layout.dbu))

    die = db.Region(keepouts["die"])
    macros = db.Region()
    for box in keepouts["macro"]:
        macros.insert(box)
    # the memories inside each hardened block, placed as the block is
    blocks = db.Region()
    inner = read_keepouts(args.block_keepouts)["macro"] if args.block_keepouts else []
    for box, orient in keepouts["block"]:
        blocks.insert(box)
        if orient != "R0":
            sys.exit(f"metal fill: a block placed {orient}; only R0 is handled")
        for macro in inner:
            macros.insert(macro.moved(box.left, box.bottom))
    macros = macros.sized(um(rules["macro_halo"]))
    # a window with a fifth field holds for that layer alone
    windows = None
    if args.windows:
        windows = []
        with open(args.windows) as channel:
            for line in channel:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) not in (4, 5):
                    sys.exit(f"metal fill: {args.windows}: cannot read line {line.strip()!r}")
                x1, y1, x2, y2 = map(float, fields[:4])
                windows.append((db.Box(um(x1), um(y1), um(x2), um(y2)), fields[4] if len(fields) == 5 else None))

    scratch = layout.layer(1000, 0)
    plan = [(name, False) for name in args.layers.split()] + [(name, True) for name in args.outside_blocks.split()]
    out = open(args.out, "w")
    total = 0
    for name, outside_blocks in plan:
        started = time.time()
        layer = rules["layers"][name]
        drawn_space = kit[layer["drawn_space"]]
        fill_space = kit[layer["fill_space"]]
        min_width = kit[layer["min_width"]]
        max_width = kit[layer["max_width"]]
        tiles = layer["tiles"]
        gap = layer["gap"]
        signal_space = layer["signal_space"]
        clock_space = layer["clock_space"]
        if not (all(min_width <= tile <= max_width for tile in tiles) and gap >= fill_space
                and signal_space >= drawn_space and clock_space > signal_space):
            sys.exit(f"metal fill: {name} settings break the kit's fill rules or the clock spacing")

        # area open to fill
        # each level's abstract leaves the other level a band of outline_band inside its outline, so the
        # fill keeps back from the outline by that band and the kit's fill-to-drawn spacing
        outline_space = layer["outline_space"]
        if outline_space < rules["outline_band"] + drawn_space:
            sys.exit(f"metal fill: {name} keeps back less than the abstract's edge band and the kit's "
                     "fill-to-drawn spacing")
        area = die.sized(-um(outline_space)) - macros
        if outside_blocks:
            area -= blocks.sized(um(outline_space))
        if windows is not None:
            area &= db.Region([box for box, only in windows if only in (None, name)])
        # drawn shapes near the open area only, which leaves out the memories' insides
        reach = area.sized(um(signal_space))
        drawn = db.Region()
        for datatype in DRAWN_DATATYPES:
            index = layout.find_layer(layer["gds"], datatype)
            if index is not None:
                drawn += db.Region(db.RecursiveShapeIterator(layout, top, index, reach, True))
        area -= drawn.sized(um(signal_space))
        clock = db.Region()
        for box in keepouts["clock"].get(name, []):
            clock.insert(box)
        area -= clock.sized(um(clock_space))

        # clock wiring on the layers below and above, which fill would face across the dielectric
        order = list(rules["layers"])
        position = order.index(name)
        for neighbour in order[max(0, position - 1):position] + order[position + 1:position + 2]:
            clock = db.Region()
            for box in keepouts["clock"].get(neighbour, []):
                clock.insert(box)
            area -= clock.sized(um(layer["clock_overlap_space"]))

        # square tiles, largest first, each size in what the larger ones left
        # each size is laid on its grid from the die's corner and then on the grid shifted by half a pitch
        # in x, in y and in both. Corner, steps and shifts are on the kit's 5 nm grid.
        corner = keepouts["die"].p1
        grid = um(0.005)
        counts = []
        for tile in tiles:
            size = um(tile)
            pitch = um(tile + gap)
            half = pitch // 2 // grid * grid
            count = 0
            for shift_x, shift_y in ((0, 0), (half, 0), (0, half), (half, half)):
                bounds = area.bbox()
                if bounds.empty():
                    break
                first_x = corner.x + shift_x + max(0, (bounds.left - corner.x) // pitch) * pitch
                first_y = corner.y + shift_y + max(0, (bounds.bottom - corner.y) // pitch) * pitch
                columns = max(0, (bounds.right - size - first_x) // pitch + 1)
                rows = max(0, (bounds.top - size - first_y) // pitch + 1)
                cell = layout.create_cell(f"tile_{name}_{tile}")
                cell.shapes(scratch).insert(db.Box(0, 0, size, size))
                holder = layout.create_cell(f"tiles_{name}_{tile}")
                holder.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(first_x, first_y)),
                                               db.Vector(pitch, 0), db.Vector(0, pitch), columns, rows))
                placed = db.Region(holder.begin_shapes_rec(scratch)).inside(area)
                for box in sorted(polygon.bbox() for polygon in placed.each()):
                    out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    count += 1
                area -= placed.sized(um(gap))
            counts.append((tile, count))
            total += count
        filled = sum(tile * tile * count for tile, count in counts)
        print(f"metal fill {name}: " + ", ".join(f"{count} tiles of {tile} um" for tile, count in counts)
              + f", {filled:.0f} um2, {time.time() - started:.0f} s")
    out.close()
    print(f"metal fill {args.top}: {total} tiles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
