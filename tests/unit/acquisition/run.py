#!/usr/bin/env python3
"""Compare bdm_acquisition with bdm_model.acquisition, estimate by estimate.

Run from the repository root: PYTHONPATH=model python3 tests/unit/acquisition/run.py
"""

import argparse
import os
import re
import subprocess
import sys

import numpy as np

from bdm_model import acquisition, stimulus

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
LATENCY = 22
LATENCY_LIMIT = 40
SOURCES = ["rtl/lane/bdm_acquisition.sv", "rtl/lane/bdm_correlator.sv", "rtl/lane/bdm_estimator.sv",
           "rtl/lane/bdm_cordic.sv", "rtl/lane/bdm_magnitude.sv", "rtl/common/bdm_clock_gate.sv"]


def build_stream(rng, corr_symbols, bursts, valid_rate=1.0, snr_db=20.0, amplitude=40.0,
                 window_lead=40, window_tail=60, gap=120):
    """Noise, then bursts separated by noise; search is open around each preamble."""
    samples = stimulus.noise_floor(rng, gap, 10.0 ** (-snr_db / 20.0), amplitude)
    windows = []
    preamble_ends = []
    for burst in bursts:
        first = len(samples)
        shaped, _ = stimulus.burst(rng, corr_symbols, burst.get("symbols", 60),
                                   freq=burst["freq"], phase=burst["phase"], timing=burst["timing"],
                                   snr_db=snr_db, amplitude=amplitude)
        samples += shaped
        samples += stimulus.noise_floor(rng, gap, 10.0 ** (-snr_db / 20.0), amplitude)
        if burst.get("window", True):
            windows.append((first - window_lead, first + 2 * corr_symbols + window_tail))
        preamble_ends.append(first + 2 * corr_symbols - 1)

    # spread the valid samples over cycles with random gaps
    cycles = []
    sample_cycle = []
    for index, (i, q) in enumerate(samples):
        while valid_rate < 1.0 and rng.random() > valid_rate:
            cycles.append([0, 0, 0, 0])
        search = any(lo <= index < hi for lo, hi in windows)
        sample_cycle.append(len(cycles))
        cycles.append([1, i, q, int(search)])
    mask = [cycles[c][3] == 1 for c in sample_cycle]

    # search also follows the window in the idle cycles between samples
    following = 0
    for entry in reversed(cycles):
        if entry[0]:
            following = entry[3]
        else:
            entry[3] = following
    return samples, cycles, mask, sample_cycle, preamble_ends


def write_case(directory, name, corr_symbols, threshold, samples, cycles, mask, sample_cycle,
               preamble_ends, corrupt=False):
    results = acquisition.find_bursts(samples, mask, threshold, corr_symbols)
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    count = 0
    with open(os.path.join(path, "stimulus.hex"), "w") as handle:
        for number, (valid, i, q, search) in enumerate(cycles):
            # a window start comes in the cycle before its first search cycle, as in the lane
            start = int(not search and number + 1 < len(cycles) and cycles[number + 1][3] == 1)
            word = start << 27 | search << 26 | valid << 25 | (count % 512) << 16 | (i & 0xFF) << 8 | (q & 0xFF)
            handle.write(f"{word:07x}\n")
            count += valid
    latencies = []
    with open(os.path.join(path, "expected.hex"), "w") as handle:
        for number, result in enumerate(results):
            cycle = sample_cycle[result["peak_index"] + 1] + LATENCY
            word = (cycle << 63 | (result["sample_index"] % 512) << 54 | result["mu"] << 48
                    | (result["freq"] & 0xFFFF) << 32 | (result["phase"] & 0xFFFF) << 16 | result["metric"])
            if corrupt and number == 0:
                word ^= 1 << 32
            handle.write(f"{word:022x}\n")
            # a peak that belongs to no preamble is a false detection and has no latency
            ends = [end for end in preamble_ends if abs(result["peak_index"] + 1 - end) <= 2]
            latencies.append(cycle - sample_cycle[ends[0]] if ends else None)
    return path, len(cycles), len(results), latencies


def cases(rng):
    def burst(**values):
        values.setdefault("freq", float(rng.uniform(-0.004, 0.004)))
        values.setdefault("phase", float(rng.uniform(0.0, 1.0)))
        values.setdefault("timing", float(rng.uniform(0.0, 0.999)))
        return values

    threshold = acquisition.THRESHOLD_RESET
    timings = [dict(timing=t) for t in (0.0, 0.2, 0.45, 0.55, 0.8, 0.97)]
    yield "timing_32", 32, threshold, dict(bursts=[burst(**t) for t in timings])
    yield "frequency_32", 32, threshold, dict(bursts=[burst(freq=f) for f in (-0.012, -0.004, 0.0, 0.004, 0.012)])
    yield "gaps_32", 32, threshold, dict(bursts=[burst() for _ in range(5)], valid_rate=0.7)
    yield "noise_32", 32, threshold, dict(bursts=[burst() for _ in range(5)], snr_db=6.0, amplitude=90.0)
    yield "no_window_32", 32, threshold, dict(bursts=[burst(), burst(window=False), burst()])
    yield "threshold_32", 32, 0x6008, dict(bursts=[burst() for _ in range(4)], snr_db=10.0)
    yield "short_24", 24, threshold, dict(bursts=[burst(**t) for t in timings[:4]], valid_rate=0.85)
    yield "long_48", 48, threshold, dict(bursts=[burst(**t) for t in timings[2:]], snr_db=10.0, amplitude=60.0)


def build(corr_symbols, directory, cell_models):
    binary = os.path.join(directory, f"obj_{corr_symbols}", "acquisition_tb")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-GCORR_SYMBOLS={corr_symbols}", "--top-module", "acquisition_tb",
               "-Mdir", os.path.dirname(binary), "-o", "acquisition_tb", "-j", "4"]
    command += cell_models + [os.path.join(ROOT, source) for source in SOURCES]
    command.append(os.path.join(HERE, "acquisition_tb.sv"))
    log = os.path.join(directory, f"build_{corr_symbols}.log")
    with open(log, "w") as handle:
        if subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT) != 0:
            sys.exit(f"build failed, see {log}")
    return binary


def constants_agree():
    """The pattern and the angle table are typed into the RTL; they must match the model."""
    with open(os.path.join(ROOT, "rtl/lane/bdm_correlator.sv")) as handle:
        pattern = re.search(r"PATTERN = 96'h([0-9a-fA-F_]+);", handle.read())
    with open(os.path.join(ROOT, "rtl/lane/bdm_estimator.sv")) as handle:
        angles = [int(value) for value in re.findall(r"5'd\d+:\s+next_angle = 18'd(\d+);", handle.read())]
    ok = pattern is not None and int(pattern.group(1).replace("_", ""), 16) == acquisition.pattern_word()
    ok = ok and angles == acquisition.step_angles()
    print(f"pattern and angle table {'agree' if ok else 'DIFFER'} with the model")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "acq", "unit"))
    parser.add_argument("--corrupt", help="flip one expected bit of this case")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    cell_directory = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                                  "sg13g2_stdcell", "verilog")
    cell_models = [os.path.join(cell_directory, "sg13g2_udp.v"), os.path.join(cell_directory, "sg13g2_stdcell.v")]
    for model in cell_models:
        if not os.path.exists(model):
            sys.exit(f"missing cell model {model}")

    rng = np.random.default_rng(arguments.seed)
    binaries = {}
    failures = 0 if constants_agree() else 1
    worst = 0
    for name, corr_symbols, threshold, settings in cases(rng):
        streams = build_stream(rng, corr_symbols, **settings)
        path, cycles, results, latencies = write_case(arguments.build, name, corr_symbols, threshold, *streams,
                                                      corrupt=(name == arguments.corrupt))
        if corr_symbols not in binaries:
            binaries[corr_symbols] = build(corr_symbols, arguments.build, cell_models)
        run = subprocess.run([binaries[corr_symbols], f"+stimulus={path}/stimulus.hex",
                              f"+expected={path}/expected.hex", f"+cycles={cycles}", f"+results={results}",
                              f"+threshold={threshold:x}"], capture_output=True, text=True)
        passed = run.returncode == 0 and "PASS" in run.stdout
        false_detections = latencies.count(None)
        latencies = [value for value in latencies if value is not None]
        late = max(latencies) if latencies else 0
        worst = max(worst, late)
        if late > LATENCY_LIMIT:
            passed = False
        failures += not passed
        print(f"{name:14s} N={corr_symbols} estimates {results:2d} (false {false_detections}) cycles {cycles:5d} "
              f"latency after preamble {late:2d}  {'pass' if passed else 'FAIL'}")
        if not passed:
            print(run.stdout + run.stderr)
    print(f"worst latency from the last preamble sample: {worst} cycles (limit {LATENCY_LIMIT})")
    print("UNIT PASS" if failures == 0 else f"UNIT FAIL ({failures} cases)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
