"""Write the sign-off excerpts in runs/signoff from a release build.

Modes:
  clean BUILD COMMIT DATE         one file per configuration from BUILD/signoff/NAME/report.json
  release PATTERN COMMIT DATE     runs/signoff/release.txt from PATTERN/report.json, PATTERN naming each
                                  run's --out folder with {name} for the configuration
  own LOG COMMIT DATE             runs/signoff/own_checks.txt from make signoff's log: the verdict lines of
                                  the own checks, shift tests, four-state, netlist and hand-off runs

Each excerpt keeps every check's verdict, the items that did not pass, the notes and the main figures.
The script stops with an error on a missing report, a report without a verdict, or a line that names a
folder outside the project.
"""

import argparse
import json
import re
import sys
from pathlib import Path

NAMES = ["bdm_lane", "bdm_lane_150", "bdm_top", "bdm_top_150"]
FIGURES = ("power_mw", "own_power_mw", "setup_slack_ns", "hold_slack_ns", "cell_area_um2", "wire_length_um",
           "clock_power_mw", "bench_msym_per_s", "die_area_um2")
GENERATED = "Written by scripts/signoff_excerpts.py."
# verdict lines of the own checks and netlist runs; the sign-off command's own check lines carry an
# item count and are left out, since its report is excerpted per configuration
OWN_VERDICT = re.compile(r"^(PASS|FAIL)\s+\S|^own checks: |^(SCAN SHIFT|FOUR STATE|GATE [A-Z]+|HANDOFF|INTERLOCK [A-Z]+|"
                         r"MBIST INFLIGHT|HAZARD RUN)\b|^the lane pin watch fails")
SIGNOFF_LINE = re.compile(r"^(PASS|FAIL|N/A|OPEN|ERROR)\s+\S+\s+\d+ of \d+ items passed")


def lines_of(report, keep_lock):
    if "verdict" not in report or "checks" not in report:
        sys.exit(f"signoff_excerpts: report of {report.get('name', '?')} has no verdict or checks")
    out = []
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for i in items if i["status"] == "pass")
        status = check["status"].upper()
        if status in ("NA", "N/A"):
            status = "N/A"
        if name == "lock" and status == "N/A" and not keep_lock:
            continue
        if items:
            text = f"{passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s"
        else:
            text = check.get("text") or ""
        out.append(f"{status:5} {name:12} {text}")
        if name == "lock":
            continue
        for item in items:
            if item["status"] != "pass":
                out.append(f"        {item['status']} {item['name']}: {item.get('text', '')}")
        for note in check.get("notes", []):
            out.append(f"        note: {note}")
    figures = report.get("figures", {})
    out.append("figures: " + " ".join(f"{k}={v:.5g}" if isinstance(v, float) else f"{k}={v}"
                                      for k, v in sorted(figures.items()) if k in FIGURES))
    out.append(f"SIGNOFF {report['verdict']} {report['name']}")
    return out


def read_report(path):
    if not path.is_file():
        sys.exit(f"signoff_excerpts: no report {path}")
    return json.loads(path.read_text())


def write(path, lines):
    for line in lines:
        if "../shared" in line or "/shared/" in line:
            sys.exit(f"signoff_excerpts: {path.name}: a line names a folder that the excerpts must not name: {line[:80]}")
    path.write_text("\n".join(lines) + "\n")
    print(f"{path}: {len(lines)} lines")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["clean", "release", "own"])
    parser.add_argument("source")
    parser.add_argument("commit")
    parser.add_argument("date")
    parser.add_argument("--out", default="runs/signoff")
    args = parser.parse_args()
    out_dir = Path(args.out)
    source = Path(args.source)

    if args.mode == "clean":
        for name in NAMES:
            report = read_report(source / "signoff" / name / "report.json")
            head = (f"Excerpt of the sign-off report of {name} in the clean make signoff of commit {args.commit} "
                    f"(fresh clone, empty build folder, {args.date}): each check's verdict, the items that did not "
                    "pass, the notes and the main figures, from the run's report.json. The lock item was not "
                    "applicable in the clone, which stood outside the project's own folder; CI and the release "
                    f"runs in the checkout compare it. {GENERATED}")
            write(out_dir / f"{name}.txt", [head] + lines_of(report, keep_lock=False))
    elif args.mode == "release":
        out = [f"Verdicts and figures of signoff run --release at all four configurations, run in the project's "
               f"checkout on the build of the clean make signoff of commit {args.commit} ({args.date}), each with "
               f"--out of its own. {GENERATED}"]
        for name in NAMES:
            if "{name}" not in args.source:
                sys.exit("signoff_excerpts: the release runs' folder pattern has no {name}")
            folder = Path(args.source.replace("{name}", name))
            out += ["", f"{name}:"] + lines_of(read_report(folder / "report.json"), keep_lock=True)
        write(out_dir / "release.txt", out)
    else:
        if not source.is_file():
            sys.exit(f"signoff_excerpts: no log {source}")
        kept = [line.rstrip() for line in source.read_text(errors="replace").splitlines()
                if OWN_VERDICT.match(line) and not SIGNOFF_LINE.match(line)]
        if not any(line.startswith("own checks: ") for line in kept):
            sys.exit("signoff_excerpts: the log has no own checks summary")
        head = (f"Verdict lines of make own-checks (both grades), the shift tests, the four-state runs, the "
                f"random-start netlist runs and make handoff in the clean make signoff of commit {args.commit} "
                f"({args.date}), in the log's order. The FAIL lines come from the checks that must fail "
                f"(the -fail checks). {GENERATED}")
        write(out_dir / "own_checks.txt", [head] + kept)
    return 0


if __name__ == "__main__":
    sys.exit(main())
