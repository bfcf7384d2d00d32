"""Copy of a GDS with the instances of the named cells flattened one level into the top cell."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="cells whose instances are flattened")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"flatten: no cell {args.top} in {args.gds}")
    names = args.cells.split()
    count = 0
    for instance in list(top.each_inst()):
        if instance.cell.name in names:
            instance.flatten(1)
            count += 1
    if count == 0:
        sys.exit(f"flatten: no instance of {args.cells} in {args.top}")
    layout.write(args.out)
    print(f"flatten: {count} instances of {args.cells} flattened into {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
