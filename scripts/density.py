"""Layer density of a GDS against the kit's density rules, globally and in every 800 um window."""

import argparse
import math
import sys

import klayout.db as db

# layer, drawn datatype, fill datatype, rule name, global minimum and maximum, window minimum and maximum
RULES = [
    ("Activ", 1, (0, 20, 22), "AFil", 0.35, 0.55, 0.25, 0.65),
    ("GatPoly", 5, (0, 22), "GFil", 0.15, None, None, None),
    ("Metal1", 8, (0, 22), "M1", 0.35, 0.60, 0.25, 0.75),
    ("Metal2", 10, (0, 22), "M2", 0.35, 0.60, 0.25, 0.75),
    ("Metal3", 30, (0, 22), "M3", 0.35, 0.60, 0.25, 0.75),
    ("Metal4", 50, (0, 22), "M4", 0.35, 0.60, 0.25, 0.75),
    ("Metal5", 67, (0, 22), "M5", 0.35, 0.60, 0.25, 0.75),
    ("TopMetal1", 126, (0, 22), "TM1", 0.25, 0.70, None, None),
    ("TopMetal2", 134, (0, 22), "TM2", 0.25, 0.70, None, None),
]
SLIT = 24
WINDOW = 800.0
STEP = 400.0


def window_origins(low, high):
    """Window starts along one axis: a 400 um step from the low edge, and one window ending on the high edge."""
    span = high - low
    if span <= WINDOW:
        return [low]
    count = int(math.floor((span - WINDOW) / STEP)) + 1
    starts = [low + i * STEP for i in range(count)]
    if starts[-1] + WINDOW < high:
        starts.append(high - WINDOW)
    return starts


def layer_region(layout, top, number, datatypes):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    index = layout.find_layer(number, SLIT)
    if index is not None:
        region -= db.Region(top.begin_shapes_rec(index))
    return region.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--csv", help="write one row a layer")
    parser.add_argument("--label", default="", help="first column of the csv rows")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"density: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    extent = top.dbbox()
    chip = extent.width() * extent.height()
    xs = window_origins(extent.left, extent.right)
    ys = window_origins(extent.bottom, extent.top)

    rows = []
    failures = 0
    print(f"{args.gds}: {args.top}, extent {extent.width():.2f} x {extent.height():.2f} um, "
          f"{len(xs) * len(ys)} windows of {WINDOW:.0f} um")
    print(f"{'layer':10} {'global':>8} {'limits':>13} {'window min':>11} {'at':>18} {'window max':>11} {'limits':>13}  verdict")
    for name, number, datatypes, rule, low, high, window_low, window_high in RULES:
        region = layer_region(layout, top, number, datatypes)
        ratio = region.area() * dbu * dbu / chip
        worst_low = (2.0, None)
        worst_high = (-1.0, None)
        for x in xs:
            for y in ys:
                box = db.DBox(x, y, min(x + WINDOW, extent.right), min(y + WINDOW, extent.top))
                window = box.width() * box.height()
                inside = (region & db.Region(box.to_itype(dbu))).area() * dbu * dbu / window
                if inside < worst_low[0]:
                    worst_low = (inside, box)
                if inside > worst_high[0]:
                    worst_high = (inside, box)
        broken = []
        if ratio < low:
            broken.append({"AFil": "AFil.g", "GFil": "GFil.g", "TM1": "TM1.c", "TM2": "TM2.c"}.get(rule, f"{rule}.j"))
        if high is not None and ratio > high:
            broken.append(f"{rule}.k")
        if window_low is not None and worst_low[0] < window_low:
            broken.append("window min")
        if window_high is not None and worst_high[0] > window_high:
            broken.append("window max")
        failures += bool(broken)
        where = f"({worst_low[1].left:.0f},{worst_low[1].bottom:.0f})"
        limits = f"{low:.0%}-{high:.0%}" if high is not None else f">={low:.0%}"
        window_limits = f"{window_low:.0%}-{window_high:.0%}" if window_low is not None else "-"
        print(f"{name:10} {ratio:8.2%} {limits:>13} {worst_low[0]:11.2%} {where:>18} {worst_high[0]:11.2%} {window_limits:>13}  "
              + ("below/above: " + ", ".join(broken) if broken else "meets"))
        rows.append([args.label, args.top, name, f"{ratio * 100:.2f}", f"{worst_low[0] * 100:.2f}", where,
                     f"{worst_high[0] * 100:.2f}", "meets" if not broken else " ".join(broken)])
    if args.csv:
        with open(args.csv, "a") as out:
            for row in rows:
                out.write(",".join(row) + "\n")
    print(f"density {args.top}: {failures} layers outside the kit's density rules")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
