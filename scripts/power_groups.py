#!/usr/bin/env python3
"""Register and clock power per register group, with the share of cycles in which the group changes.

The clock network's power is shared equally over the level's registers. A gate on a group's present
load condition saves at most its power times the cycles in which it does not change; a register that
loads data nobody reads changes often and can save more behind a valid-based enable.
"""

import argparse
import collections
import re
import sys

REGISTER_CELL = re.compile(r"sg13g2_(s?dfrbp|dllrq)")


def group_name(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]", "", name)


def read_power(path):
    groups = collections.OrderedDict()
    header = None
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if fields[:2] != ["instance", "cell"] or "total_w" not in fields:
                    sys.exit(f"error: {path} is not a per-instance power report")
                total = fields.index("total_w")
                continue
            if not REGISTER_CELL.match(fields[1]):
                continue
            entry = groups.setdefault(group_name(fields[0]), [0, 0.0])
            entry[0] += 1
            entry[1] += float(fields[total]) * 1e3
    if not groups:
        sys.exit(f"error: no registers in {path}")
    return groups


def read_changes(path, scope, groups, start_ns, end_ns):
    """Counts, for each group, the distinct times in the window at which one of its bits changes."""
    wanted = {}
    for name in groups:
        parts = name.split(".")
        wanted[(".".join([scope] + parts[:-1]), parts[-1])] = name
    codes = collections.defaultdict(set)
    stack = []
    timescale_ns = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(re.sub(r"\(\d+\)|\[\d+\]", "", words[2]))
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(vcd).strip()
                match = re.match(r"(\d+)\s*(ps|ns|fs)", text)
                if not match:
                    sys.exit(f"error: unread timescale '{text}' in {path}")
                timescale_ns = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]
            elif words[0] == "$var":
                base = re.sub(r"\(\d+\)|\[\d+\]", "", words[4])
                key = (".".join(stack), base)
                if key in wanted:
                    codes[words[3]].add(wanted[key])
            elif words[0] == "$enddefinitions":
                break
        if timescale_ns is None:
            sys.exit(f"error: no timescale in {path}")
        seen = {name: set() for name in groups}
        matched = {name for names in codes.values() for name in names}
        time = 0.0
        for line in vcd:
            if line[0] == "#":
                time = int(line[1:]) * timescale_ns
                if time > end_ns:
                    break
                continue
            if time < start_ns:
                continue
            if line[0] in "bBrR":
                code = line.split()[1]
            elif line[0] in "01xzXZ":
                code = line[1:].strip()
            else:
                continue
            for name in codes.get(code, ()):
                seen[name].add(time)
    return {name: len(times) for name, times in seen.items()}, matched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--clock-mw", type=float, required=True, help="sign-off's clock network power")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the level's instance in the VCD, dot-separated")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--period-ns", type=float, default=7.142)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    groups = read_power(args.instances)
    registers = sum(count for count, _ in groups.values())
    share = args.clock_mw / registers
    changes, matched = read_changes(args.vcd, args.scope, groups, args.start_ns, args.end_ns)
    cycles = (args.end_ns - args.start_ns) / args.period_ns

    rows = []
    for name, (count, power) in groups.items():
        with_clock = power + count * share
        if name in matched:
            duty = min(1.0, changes[name] / cycles)
            saving = with_clock * (1.0 - duty)
            rows.append((name, count, power, with_clock, f"{duty:.4f}", saving))
        else:
            rows.append((name, count, power, with_clock, "unmatched", 0.0))
    rows.sort(key=lambda row: -row[3])

    with open(args.out, "w") as out:
        out.write("# generated by scripts/power_groups.py from sign-off's per-instance power and an RTL VCD\n")
        out.write(f"# registers {registers}, clock share {share * 1e3:.3f} uW a register, "
                  f"window {args.start_ns:.0f} to {args.end_ns:.0f} ns ({cycles:.0f} cycles)\n")
        out.write("group\tregisters\tregister_mw\twith_clock_mw\tchange_share\tsaving_bound_mw\n")
        for name, count, power, with_clock, duty, saving in rows:
            out.write(f"{name}\t{count}\t{power:.4f}\t{with_clock:.4f}\t{duty}\t{saving:.4f}\n")
    unmatched = sum(1 for row in rows if row[4] == "unmatched")
    print(f"{len(rows)} groups, {registers} registers, {unmatched} groups without a VCD signal")


if __name__ == "__main__":
    main()
