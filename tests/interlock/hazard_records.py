#!/usr/bin/env python3
"""Lists the records that differ from the model in the testbench's interlock phases.

usage: hazard_records.py NAME=DIR [NAME=DIR ...] PERIOD [PERIOD ...]

Each DIR holds apb_map.PERIOD.log of a design without the interlock. The run passes when every design
shows, at every period, a THRESHOLD record with status 1 (no preamble) where the model has status 0,
and a LOOP record that differs from the model. It exits 2 when a log is missing or unfinished.
"""

import os
import re
import sys

PHASES = {"searching": "THRESHOLD", "tracking": "LOOP"}

DIFFER = re.compile(r"^ERROR interlock (searching|tracking) delay (\d+) lane (\d) record (\d+) is ([0-9a-f]{32}) "
                    r"\(status \d\), model gives ([0-9a-f]{32}) \(status \d\)$")
SUMMARY = re.compile(r"^interlock (searching|tracking): ")
GAP = re.compile(r"^interlock gap: (.*)$")
FINISHED = re.compile(r"^run apb_map: \d+ errors")


def fields(record):
    value = int(record, 16)
    return dict(status=(value >> 114) & 3, points=(value >> 64) & 0xFFFF, error_sum=(value >> 32) & 0xFFFFFFFF,
                frequency=(value >> 16) & 0xFFFF, phase=value & 0xFFFF)


def describe(record):
    f = fields(record)
    return "status {status} points {points} error sum {error_sum} frequency {frequency:#06x} phase {phase:#06x}".format(**f)


def read_log(path):
    differing = {name: [] for name in PHASES.values()}
    summaries = []
    gap = None
    finished = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            found = DIFFER.match(line)
            if found:
                phase, delay, lane, index, got, expected = found.groups()
                differing[PHASES[phase]].append((int(delay), int(lane), int(index), got, expected))
            elif SUMMARY.match(line):
                summaries.append(line)
            elif GAP.match(line):
                gap = GAP.match(line).group(1)
            elif FINISHED.match(line):
                finished = True
    return differing, summaries, gap, finished


def main():
    designs = [argument.split("=", 1) for argument in sys.argv[1:] if "=" in argument]
    periods = [argument for argument in sys.argv[1:] if "=" not in argument]
    if not designs or not periods:
        sys.exit(__doc__)

    shown = True
    unreadable = False
    for name, folder in designs:
        for period in periods:
            path = os.path.join(folder, f"apb_map.{period}.log")
            if not os.path.exists(path):
                print(f"{name}, clk {period} ns: no log {path}")
                unreadable = True
                continue
            differing, summaries, gap, finished = read_log(path)
            if not finished or len(summaries) != len(PHASES) or gap is None:
                print(f"{name}, clk {period} ns: {path} has no end of run, phase summary or gap line")
                unreadable = True
                continue
            print(f"{name}, clk {period} ns")
            for line in summaries:
                print(f"  {line}")
            print(f"  gap: {gap}")
            for register, records in differing.items():
                missed = [r for r in records if fields(r[3])["status"] == 1 and fields(r[4])["status"] == 0]
                print(f"  {register}: {len(records)} records differ from the model, {len(missed)} of them with no preamble")
                for delay, lane, index, got, expected in records:
                    print(f"    delay {delay} lane {lane} record {index}: {describe(got)}; model {describe(expected)}")
                if register == "THRESHOLD" and not missed:
                    print(f"  {name}, clk {period} ns: no THRESHOLD write made a window miss its preamble")
                    shown = False
                if register == "LOOP" and not records:
                    print(f"  {name}, clk {period} ns: no LOOP write changed a record")
                    shown = False

    if unreadable:
        print("HAZARD RUN FAIL: a log could not be read")
        sys.exit(2)
    if not shown:
        print("HAZARD RUN FAIL: the hazard did not show for both registers")
        sys.exit(1)
    print("HAZARD RUN PASS: a record differs from the model for THRESHOLD and for LOOP on every design and clock")


if __name__ == "__main__":
    main()
