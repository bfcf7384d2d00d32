"""Whole lane: acquisition windows, tracking, histogram and burst records."""

from bdm_model import acquisition
from bdm_model.tracking import count_points, track_burst

# cycles from the sample that completes a burst to its record, and from the end of a
# window to its empty record; used only to put records in posting order
RECORD_DELAY = 16
MISS_DELAY = 2


def valid_samples(cycles):
    samples = []
    sample_cycles = []
    for cycle, (valid, i, q) in enumerate(cycles):
        if valid:
            samples.append((int(i), int(q)))
            sample_cycles.append(cycle)
    return samples, sample_cycles


def search_intervals(windows, window_length, cycle_count):
    """Cycles in which each window searches: from the cycle after its win_start to the
    end of its length, or to the next win_start, whichever comes first."""
    ordered = sorted(windows, key=lambda window: window[0])
    intervals = []
    for number, (cycle, slot, symbols) in enumerate(ordered):
        last = cycle + window_length
        if number + 1 < len(ordered):
            last = min(last, ordered[number + 1][0])
        last = min(last, cycle_count - 1)
        intervals.append(dict(cycle=cycle, slot=slot, symbols=symbols, first=cycle + 1, last=last))
    return intervals


def find_detection(samples, sample_cycles, interval, cfg):
    """First burst whose correlation peak lies in the window, with absolute sample index."""
    corr_symbols = cfg["corr_symbols"]
    inside = [k for k, cycle in enumerate(sample_cycles)
              if interval["first"] <= cycle <= interval["last"]]
    if not inside:
        return None
    begin = max(0, inside[0] - 2 * corr_symbols - 8)
    end = min(len(samples), inside[-1] + 3)
    mask = [inside[0] <= k <= inside[-1] for k in range(begin, end)]
    found = acquisition.find_bursts(samples[begin:end], mask, cfg["threshold"], corr_symbols)
    if not found:
        return None
    detection = dict(found[0])
    detection["sample_index"] += begin
    return detection


def lane_bursts(cycles, windows, cfg):
    """Per window: its search interval and its detection (None when no preamble was found)."""
    samples, sample_cycles = valid_samples(cycles)
    bursts = []
    for interval in search_intervals(windows, cfg["window"], len(cycles)):
        entry = dict(interval)
        entry["detection"] = None
        if interval["last"] >= interval["first"]:
            entry["detection"] = find_detection(samples, sample_cycles, interval, cfg)
        bursts.append(entry)
    return bursts


def run_lane(cycles, windows, cfg):
    samples, sample_cycles = valid_samples(cycles)
    histogram = [[0] * 256 for _ in range(4)]
    posted = []
    for entry in lane_bursts(cycles, windows, cfg):
        detection = entry["detection"]
        if detection is None:
            record = dict(slot=entry["slot"], status=1, points=0, evm=0, freq=0, phase=0)
            posted.append((entry["last"] + MISS_DELAY, record))
            continue
        start = detection["sample_index"]
        final = start + 2 * entry["symbols"] - 1
        if final >= len(samples):
            continue
        result = track_burst(samples, start, detection["mu"], detection["freq"], detection["phase"],
                             entry["symbols"], cfg["kp"], cfg["ki"])
        count_points(histogram, entry["slot"], result["bins"])
        record = dict(slot=entry["slot"], status=0, points=result["points"], evm=result["evm"],
                      freq=result["freq"], phase=result["phase"])
        posted.append((sample_cycles[final] + RECORD_DELAY, record))
    posted.sort(key=lambda item: item[0])
    return [record for _, record in posted], histogram
