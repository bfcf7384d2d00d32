"""Windows of a GDS for a rule run in parts, and the markers of those parts counted once.

split GDS OUT_DIR --top CELL --columns C --rows R --margin M
    Cuts the top cell into C x R windows, each grown by M um on every side that faces another window,
    and writes each as OUT_DIR/window_<c>_<r>.gds with the top cell's name. windows.txt lists each
    window's core (the part that it answers for) and its grown box, in um.

count OUT_DIR [--exempt-cells PATTERN ...]
    Reads the report of every window in windows.txt, OUT_DIR/window_<c>_<r>.lyrdb or the merged report
    that the kit's script writes into OUT_DIR/window_<c>_<r>/, and counts, per rule, the markers whose
    box centre lies in the window's core. A marker within M of a cut stands beside shapes that the cut
    made, and the window beside it answers for that place. A marker found inside a cell whose name
    matches an exempt pattern, on every path from the top, is listed apart and not counted. Fails on a
    counted marker, a window without a report, an unreadable report or a marker without a box.
"""

import argparse
import fnmatch
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb


def split(args):
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    probe = db.Layout()
    probe.read(args.gds)
    top = probe.cell(args.top)
    if top is None:
        sys.exit(f"clip_drc: no cell {args.top} in {args.gds}")
    dbu = probe.dbu
    whole = top.bbox()
    width = whole.width() / args.columns
    height = whole.height() / args.rows
    margin = round(args.margin / dbu)
    lines = []
    probe.rename_cell(top.cell_index(), args.top + "_whole")
    for column in range(args.columns):
        for row in range(args.rows):
            left = whole.left + round(column * width)
            right = whole.left + round((column + 1) * width) if column < args.columns - 1 else whole.right
            bottom = whole.bottom + round(row * height)
            top_edge = whole.bottom + round((row + 1) * height) if row < args.rows - 1 else whole.top
            # the outer sides of the outer windows reach past the cell, so a marker on the cell's edge counts
            core = db.Box(left - (margin if column == 0 else 0), bottom - (margin if row == 0 else 0),
                          right + (margin if column == args.columns - 1 else 0),
                          top_edge + (margin if row == args.rows - 1 else 0))
            grown = db.Box(left - (margin if column > 0 else 0), bottom - (margin if row > 0 else 0),
                           right + (margin if column < args.columns - 1 else 0),
                           top_edge + (margin if row < args.rows - 1 else 0))
            clipped = probe.clip(top.cell_index(), grown)
            probe.rename_cell(clipped, args.top)
            options = db.SaveLayoutOptions()
            options.add_cell(clipped)
            name = f"window_{column}_{row}"
            probe.write(str(out / f"{name}.gds"), options)
            # drop the window and the clipped variants of the cells that it cut, keep the shared ones
            probe.prune_cell(clipped, -1)
            lines.append(f"{name} core {core.left * dbu:.3f} {core.bottom * dbu:.3f} {core.right * dbu:.3f} "
                         f"{core.top * dbu:.3f} grown {grown.left * dbu:.3f} {grown.bottom * dbu:.3f} "
                         f"{grown.right * dbu:.3f} {grown.top * dbu:.3f}")
            print(f"clip_drc: {name} written")
    (out / "windows.txt").write_text("\n".join(lines) + "\n")
    return 0


def item_box(item):
    """Box round a marker's shapes, in the coordinates of the marker's cell (um)."""
    box = None
    for value in item.each_value():
        shape = None
        if value.is_box():
            shape = value.box()
        elif value.is_polygon():
            shape = value.polygon().bbox()
        elif value.is_edge():
            shape = value.edge().bbox()
        elif value.is_edge_pair():
            shape = value.edge_pair().bbox()
        elif value.is_path():
            shape = value.path().bbox()
        if shape is not None:
            box = shape if box is None else box + shape
    return box


def placements(database, cell, top_name, depth=0):
    """Transformations of a report cell into the top cell, one per placement."""
    if cell.name() == top_name or depth > 32:
        return [db.DCplxTrans()] if cell.name() == top_name else []
    found = []
    for reference in cell.each_reference():
        parent = database.cell_by_id(reference.parent_cell_id)
        if parent is None:
            continue
        for outer in placements(database, parent, top_name, depth + 1):
            found.append(outer * reference.trans)
    return found


def window_report(out, name):
    """The window's report: its own file, or the one merged report of the kit's script."""
    single = out / f"{name}.lyrdb"
    if single.is_file():
        return single
    merged = sorted((out / name).glob("*_full.lyrdb"))
    return merged[0] if len(merged) == 1 else None


def exempt(database, cell, patterns, depth=0):
    """True when every path from the top cell down to this report cell passes an exempt cell."""
    if any(fnmatch.fnmatch(cell.name(), pattern) for pattern in patterns):
        return True
    parents = [database.cell_by_id(reference.parent_cell_id) for reference in cell.each_reference()]
    parents = [parent for parent in parents if parent is not None]
    if not parents or depth > 32:
        return False
    return all(exempt(database, parent, patterns, depth + 1) for parent in parents)


def count(args):
    out = Path(args.out_dir)
    listing = out / "windows.txt"
    if not listing.is_file():
        sys.exit(f"clip_drc: no {listing}")
    totals = {}
    apart = {}
    failed = False
    windows = 0
    for line in listing.read_text().splitlines():
        words = line.split()
        name = words[0]
        left, bottom, right, top = (float(w) for w in words[2:6])
        report = window_report(out, name)
        if report is None:
            print(f"FAIL clip_drc: {name} has no report")
            failed = True
            continue
        database = rdb.ReportDatabase("")
        try:
            database.load(str(report))
        except RuntimeError as error:
            print(f"FAIL clip_drc: {name} report unreadable: {error}")
            failed = True
            continue
        windows += 1
        top_name = database.top_cell_name or "bdm_top"
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            box = item_box(item)
            cell = database.cell_by_id(item.cell_id())
            where = placements(database, cell, top_name) if cell is not None else []
            if box is None or not where:
                print(f"FAIL clip_drc: {name}: a marker of {rule} has no box in the top cell")
                failed = True
                continue
            tally = apart if args.exempt_cells and exempt(database, cell, args.exempt_cells) else totals
            for trans in where:
                centre = (trans * box).center()
                if left <= centre.x < right and bottom <= centre.y < top:
                    tally[rule] = tally.get(rule, 0) + 1
                    if tally is totals and totals[rule] <= 5:
                        print(f"marker {rule} at ({centre.x:.3f}, {centre.y:.3f}) um in {name}")
    for rule in sorted(apart):
        print(f"{rule:40} {apart[rule]} inside the exempt cells, not counted")
    for rule in sorted(totals):
        print(f"{rule:40} {totals[rule]}")
    found = sum(totals.values())
    print(f"markers: {found} in {windows} windows")
    if found:
        print(f"FAIL clip_drc: {found} markers")
    return 1 if failed or found else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("split")
    one.add_argument("gds")
    one.add_argument("out_dir")
    one.add_argument("--top", required=True)
    one.add_argument("--columns", type=int, required=True)
    one.add_argument("--rows", type=int, required=True)
    one.add_argument("--margin", type=float, required=True)
    two = sub.add_parser("count")
    two.add_argument("out_dir")
    two.add_argument("--exempt-cells", nargs="*", default=[], help="cell name patterns whose own markers are not counted")
    args = parser.parse_args()
    return split(args) if args.command == "split" else count(args)


if __name__ == "__main__":
    sys.exit(main())
