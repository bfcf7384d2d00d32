"""Activ and GatPoly fill in the free area of a GDS top cell, outside every device cell."""

import argparse
import os
import sys
import time

import klayout.db as db

# Activ:filler
AFIL_A = 5.0
AFIL_A1 = 1.0
AFIL_B = 0.42
AFIL_C = 1.1
AFIL_C1 = 0.42
AFIL_D = 1.0
AFIL_E = 1.0
AFIL_I = 1.5
AFIL_G = 0.35
AFIL_G1 = 0.55

# GatPoly:filler
GFIL_A = 5.0
GFIL_B = 0.7
GFIL_C = 0.8
GFIL_D = 1.1
GFIL_E = 1.1
GFIL_F = 1.1
GFIL_G = 0.15

GRID = 0.005
OUTLINE_KEEP_BACK = 1.1
DENSITY_TILE = 400.0

# kit layers below Metal1, with every datatype; the front-end comparison reads the same table
FRONT_END = {
    "Activ": 1, "BiWind": 3, "GatPoly": 5, "Cont": 6, "nSD": 7, "PEmWind": 11, "BasPoly": 13, "pSD": 14,
    "NLDB": 15, "DigiBnd": 16, "RES": 24, "SRAM": 25, "TRANS": 26, "SalBlock": 28, "NWell": 31, "nBuLay": 32,
    "EmWind": 33, "DeepCo": 35, "Substrate": 40, "ThickGateOx": 44, "PLDB": 45, "PWell": 46, "HeatTrans": 51,
    "HeatRes": 52, "EmPoly": 55, "Varicap": 70, "EmWind3": 90, "EmWiHV3": 91, "RedBuLay": 92, "SMOS": 93,
    "Recog": 99, "EXTBlock": 111, "NLDD": 112, "PLDD": 113, "NExt": 114, "PExt": 115, "NExtHV": 116,
    "PExtHV": 117, "INLDPWL": 127, "PolyRes": 128, "nBuLayCut": 131, "FGEtch": 153, "CtrGat": 154,
    "FGImp": 155, "EmWiHV": 156, "isoNWell": 257,
}
DRAWING, PIN, MASK, BLOCK, FILLER, NOFILL = 0, 2, 20, 21, 22, 23
ACTIV_FILLER = (FRONT_END["Activ"], FILLER)
GATPOLY_FILLER = (FRONT_END["GatPoly"], FILLER)

# spacing of each fill layer to what is already in the layout: (layer, datatypes), distance
ACTIV_KEEP_OUT = [
    (("Cont", "GatPoly"), (DRAWING, PIN), AFIL_C),
    (("Activ",), (DRAWING, PIN), AFIL_C1),
    (("NWell", "nBuLay"), (DRAWING, PIN), AFIL_D),
    (("TRANS",), (DRAWING,), AFIL_E),
    (("PWell",), (BLOCK,), AFIL_I),
    (("Activ",), (NOFILL,), 0.0),
    (("Activ",), (FILLER,), AFIL_B),
    (("GatPoly",), (FILLER,), AFIL_C),
]
GATPOLY_KEEP_OUT = [
    (("Activ", "GatPoly", "Cont", "pSD", "SalBlock"), (DRAWING, PIN), GFIL_D),
    (("nSD",), (BLOCK,), GFIL_D),
    (("NWell", "nBuLay"), (DRAWING, PIN), GFIL_E),
    (("TRANS",), (DRAWING,), GFIL_F),
    (("GatPoly",), (NOFILL,), 0.0),
    (("GatPoly",), (FILLER,), GFIL_C),
    (("Activ",), (FILLER,), GFIL_D),
]

# Activ tiles, largest first; each later size fills what the one before left
ACTIV_TILES = [AFIL_A, 2.0, AFIL_A1]
GATPOLY_TILES = [GFIL_A, 2.0, GFIL_B]


def units(value, dbu):
    return int(round(value / dbu))


def device_cells(layout):
    """Cells that hold a front-end shape themselves or below them."""
    front_end = [index for index in layout.layer_indexes() if layout.get_info(index).layer in FRONT_END.values()]
    holding = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in front_end):
            holding.add(index)
        elif any(child in holding for child in cell.each_child_cell()):
            holding.add(index)
    return holding


def keep_out(layout, top, rules, search, dbu):
    blocked = db.Region()
    for names, datatypes, distance in rules:
        shapes = db.Region()
        for name in names:
            for datatype in datatypes:
                index = layout.find_layer(FRONT_END[name], datatype)
                if index is None:
                    continue
                shapes += db.Region(db.RecursiveShapeIterator(layout, top, index, search, False))
        if distance > 0:
            shapes = shapes.sized(units(distance, dbu))
        blocked += shapes
    return blocked.merged()


def tile(room, sizes, space, dbu):
    """Square tiles of each size in turn, on the 5 nm grid, at least space apart, inside room."""
    scale = int(round(GRID / dbu))
    scratch = db.Layout()
    scratch.dbu = GRID
    target = scratch.create_cell("room")
    layer = scratch.layer(0, 0)
    gap = int(round(space / GRID))

    # the room is shrunk by one grid step before it is scaled, so that rounding never moves an edge outward
    remaining = room.sized(-scale).transformed(db.ICplxTrans(1.0 / scale)).merged()
    placed = db.Region()
    for size in sizes:
        side = int(round(size / GRID))
        stamp = scratch.create_cell(f"tile_{side}")
        stamp.shapes(layer).insert(db.Box(0, 0, side, side))
        target.fill_region_multi(remaining, stamp.cell_index(), db.Box(0, 0, side, side),
                                 db.Vector(side + gap, 0), db.Vector(0, side + gap), db.Vector(gap, gap), None,
                                 db.Box())
        placed = db.Region(target.begin_shapes_rec(layer))
        remaining -= placed.sized(gap)
    return placed.transformed(db.ICplxTrans(float(scale)))


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def density(layout, top, number, datatypes, threads):
    """Merged area of a layer over the outline, tile by tile."""
    processor = db.TilingProcessor()
    names = []
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            names.append(f"layer{datatype}")
            processor.input(names[-1], layout, top.cell_index(), index)
    if not names:
        return 0.0
    total = Total()
    processor.output("total", total)
    processor.tile_size(DENSITY_TILE, DENSITY_TILE)
    processor.threads = threads
    processor.queue(f"_output(total, ({' + '.join(names)}).area(_tile.bbox))")
    processor.execute("density")
    outline = top.bbox()
    return total.value / (outline.width() * outline.height())


def write_gds(layout, path):
    """Zero time stamps, so that the same input gives the same bytes; written aside, then renamed."""
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    partial = f"{path}.part"
    layout.write(partial, options)
    os.replace(partial, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"frontend_fill: cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"frontend_fill: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    activ_fill = layout.layer(*ACTIV_FILLER)
    gatpoly_fill = layout.layer(*GATPOLY_FILLER)

    # a second run replaces the fill of the first
    cleared = top.shapes(activ_fill).size() + top.shapes(gatpoly_fill).size()
    top.shapes(activ_fill).clear()
    top.shapes(gatpoly_fill).clear()

    activ_layers = (FRONT_END["Activ"], (DRAWING, MASK, FILLER))
    gatpoly_layers = (FRONT_END["GatPoly"], (DRAWING, FILLER))
    activ_before = density(layout, top, *activ_layers, args.threads)
    gatpoly_before = density(layout, top, *gatpoly_layers, args.threads)

    # free area: inside the outline, outside every device cell
    # the router's via cells hold metal alone and stay open: a metal-only ECO moves them, and a keep-out
    # around them would change the front-end layers of the revision.
    devices = device_cells(layout)
    cells = db.Region()
    skipped = 0
    for instance in top.each_inst():
        if instance.cell_index in devices:
            cells.insert(instance.bbox())
        else:
            skipped += 1
    outline = top.bbox()
    free = db.Region(outline).sized(-units(OUTLINE_KEEP_BACK, dbu)) - cells.merged()
    reach = units(max(AFIL_C, AFIL_D, AFIL_I, GFIL_D, GFIL_E, GFIL_F) + GRID, dbu)
    search = free.sized(reach)

    # Activ first, since it is the layer short of its minimum. GatPoly fill keeps GFil.d's distance from
    # Activ fill as well, so that no tile needs the end cap of GatPoly over Activ fill.
    activ_room = free - keep_out(layout, top, ACTIV_KEEP_OUT, search, dbu)
    activ_tiles = tile(activ_room, ACTIV_TILES, AFIL_B, dbu)
    gatpoly_room = free - keep_out(layout, top, GATPOLY_KEEP_OUT, search, dbu) - activ_tiles.sized(units(GFIL_D, dbu))
    gatpoly_tiles = tile(gatpoly_room, GATPOLY_TILES, GFIL_C, dbu)

    for tiles, index in ((activ_tiles, activ_fill), (gatpoly_tiles, gatpoly_fill)):
        boxes = sorted((box.left, box.bottom, box.right, box.top) for box in (p.bbox() for p in tiles.each()))
        for left, bottom, right, top_edge in boxes:
            top.shapes(index).insert(db.Box(left, bottom, right, top_edge))

    activ_after = density(layout, top, *activ_layers, args.threads)
    gatpoly_after = density(layout, top, *gatpoly_layers, args.threads)

    write_gds(layout, args.output)

    um2 = dbu * dbu
    print(f"frontend_fill {args.top}: outline {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um, "
          f"free area {free.area() * um2:.0f} um2 outside {cells.count()} device cells "
          f"({skipped} instances without front-end layers left open)")
    if cleared:
        print(f"frontend_fill {args.top}: replaced {cleared} fill shapes already in the top cell")
    print(f"{'layer':8} {'tiles':>8} {'added um2':>11} {'before':>8} {'after':>8} {'limit':>9}")
    print(f"{'Activ':8} {activ_tiles.count():8d} {activ_tiles.area() * um2:11.0f} {activ_before:8.2%} "
          f"{activ_after:8.2%} {f'{AFIL_G:.0%}-{AFIL_G1:.0%}':>9}")
    print(f"{'GatPoly':8} {gatpoly_tiles.count():8d} {gatpoly_tiles.area() * um2:11.0f} {gatpoly_before:8.2%} "
          f"{gatpoly_after:8.2%} {f'>={GFIL_G:.0%}':>9}")
    print(f"frontend_fill {args.top}: wrote {args.output} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
