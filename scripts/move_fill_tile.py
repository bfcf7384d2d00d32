"""Copy of a filled GDS with the lowest Activ fill tile of the top cell moved sideways."""

import argparse
import sys

import klayout.db as db

from frontend_fill import ACTIV_FILLER, write_gds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--offset", type=float, default=1.0, help="um to the right")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"move_fill_tile: no cell {args.top} in {args.gds}")
    index = layout.find_layer(*ACTIV_FILLER)
    shapes = list(top.shapes(index).each()) if index is not None else []
    if not shapes:
        sys.exit(f"move_fill_tile: no Activ fill in the top cell of {args.gds}")

    tile = min(shapes, key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
    before = tile.dbbox()
    tile.transform(db.DTrans(args.offset, 0.0))
    write_gds(layout, args.output)
    print(f"move_fill_tile {args.top}: Activ fill tile {before} moved to {tile.dbbox()} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
