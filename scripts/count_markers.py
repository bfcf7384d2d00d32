"""Markers of each rule in the KLayout report databases of a rule run."""

import argparse
import sys

import klayout.rdb as rdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    total = 0
    for path in args.reports:
        database = rdb.ReportDatabase("")
        try:
            database.load(path)
        except RuntimeError as error:
            print(f"FAIL markers: {path} unreadable: {error}")
            return 1
        for category in database.each_category():
            count = category.num_items()
            if count:
                print(f"{path.rsplit('/', 1)[-1]:40} {category.name():28} {count}")
                total += count
    print(f"markers: {total} in {len(args.reports)} reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
