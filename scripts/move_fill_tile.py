"""Copy of a filled GDS with the lowest shape of one layer in one cell moved sideways."""

import argparse
import sys

import klayout.db as db

from frontend_fill import ACTIV_FILLER, write_gds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", help="cell that holds the shape, the top cell unless given")
    parser.add_argument("--layer", default=f"{ACTIV_FILLER[0]}/{ACTIV_FILLER[1]}", help="layer/datatype")
    parser.add_argument("--offset", type=float, default=1.0, help="um to the right")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"move_fill_tile: no cell {args.top} in {args.gds}")
    cell = layout.cell(args.cell) if args.cell else top
    if cell is None:
        sys.exit(f"move_fill_tile: no cell {args.cell} in {args.gds}")
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in top.called_cells():
        sys.exit(f"move_fill_tile: {args.cell} is not placed below {args.top}")
    try:
        number, datatype = (int(part) for part in args.layer.split("/"))
    except ValueError:
        sys.exit(f"move_fill_tile: layer {args.layer} is not layer/datatype")
    index = layout.find_layer(number, datatype)
    shapes = list(cell.shapes(index).each()) if index is not None else []
    if not shapes:
        sys.exit(f"move_fill_tile: no shape on {args.layer} in {cell.name} of {args.gds}")

    tile = min(shapes, key=lambda shape: (shape.bbox().bottom, shape.bbox().left, shape.bbox().right))
    before = tile.dbbox()
    tile.transform(db.DTrans(args.offset, 0.0))
    write_gds(layout, args.output)
    print(f"move_fill_tile {args.top}: {args.layer} shape {before} of {cell.name} moved to {tile.dbbox()} "
          f"in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
