"""Top of the block: plan walk, statistics banks, stream words and dump packets."""

from bdm_model import lane as lane_model

# cycles from a top sample port to the lane's input register, the same for every lane
SAMPLE_PIPELINE = 4
# the earliest start cycle that a plan entry can open at
EARLIEST_START = 2
PLAN_WORDS = 256
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF


def plan_entries(plan_words):
    """Entries walked from address 0 up to the first one with zero payload symbols."""
    entries = []
    for address in range(min(len(plan_words), PLAN_WORDS)):
        word = plan_words[address]
        symbols = (word >> 16) & 0xFFF
        if symbols == 0:
            break
        entries.append(dict(start=word & MASK16, symbols=symbols, slot=(word >> 28) & 3, lane=(word >> 30) & 3))
    return entries


def lane_windows(frame_sync_cycles, plan_words, cycle_count):
    """win_start pulses per lane, as (cycle, slot, symbols) in the cycles of the lane's
    input register. Cycle k of the top sample ports is cycle k + SAMPLE_PIPELINE there.
    An entry opens at the later of its start and EARLIEST_START, one cycle after the
    entry before it at the earliest. A frame_sync that arrives before the plan of the
    previous frame has ended drops that frame's remaining entries."""
    entries = plan_entries(plan_words)
    windows = [[] for _ in range(4)]
    pulses = sorted(frame_sync_cycles)
    for number, frame in enumerate(pulses):
        following = pulses[number + 1] if number + 1 < len(pulses) else None
        previous = None
        for entry in entries:
            opening = max(entry["start"], EARLIEST_START)
            if previous is not None:
                opening = max(opening, previous + 1)
            previous = opening
            port_cycle = frame + opening
            if following is not None and port_cycle > following:
                break
            lane_cycle = port_cycle + SAMPLE_PIPELINE
            if lane_cycle < cycle_count + SAMPLE_PIPELINE:
                windows[entry["lane"]].append((lane_cycle, entry["slot"], entry["symbols"]))
    return windows


def new_statistics():
    """Two banks of 256 words of 64 bits, cleared as after reset."""
    return [[0] * 256 for _ in range(2)]


def statistics_address(lane, slot, word):
    return ((lane >> 1) << 4) | (slot << 2) | word


def accumulate(banks, lane, record):
    """Read-modify-write of the four words of (lane, slot) for one record."""
    bank = banks[lane & 1]
    slot = record["slot"]
    base = [statistics_address(lane, slot, word) for word in range(4)]

    word0 = bank[base[0]]
    count = ((word0 >> 32) + 1) & MASK32
    points = ((word0 & MASK32) + record["points"]) & MASK32
    bank[base[0]] = (count << 32) | points

    bank[base[1]] = (bank[base[1]] + (record["evm"] & MASK32)) & ((1 << 64) - 1)

    word2 = bank[base[2]]
    freq = record["freq"] & MASK16
    if freq & 0x8000:
        freq -= 0x10000
    freq_sum = ((word2 >> 32) + freq) & MASK32
    phase_sum = ((word2 & MASK32) + (record["phase"] & MASK16)) & MASK32
    bank[base[2]] = (freq_sum << 32) | phase_sum

    bank[base[3]] = ((record["freq"] & MASK16) << 48) | ((record["phase"] & MASK16) << 32) | (record["evm"] & MASK32)


def record_words(lane, record, frame=0):
    """The two stream words of a burst record (tuser 0)."""
    first = (0xB0 << 56) | (lane << 54) | (record["slot"] << 52) | (record["status"] << 50)
    first |= (frame & MASK16) << 32
    first |= record["points"] & MASK16
    second = ((record["evm"] & MASK32) << 32) | ((record["freq"] & MASK16) << 16) | (record["phase"] & MASK16)
    return [first, second]


def dump_packets(histogram, lane, slot):
    """The 16 packets of five words (tuser 1) of one slot dump, and the slot cleared."""
    packets = []
    bins = histogram[slot]
    for first_bin in range(0, 256, 16):
        header = (0xD0 << 56) | (lane << 54) | (slot << 52) | (first_bin << 32)
        words = [header]
        for word in range(4):
            value = 0
            for j in range(4):
                value |= (bins[first_bin + 4 * word + j] & MASK16) << (16 * j)
            words.append(value)
        packets.append(words)
    histogram[slot] = [0] * 256
    return packets


def run_top(lane_cycles, frame_sync_cycles, plan_words, cfg):
    """lane_cycles[n] lists (valid, i, q) of lane n per clk cycle at the top sample ports,
    frame_sync_cycles the cycles of the frame_sync pulses at its port. The scheduler must
    have been enabled before the first pulse. Records of one lane keep their order; the
    order between lanes in the stream is left to the bench. Frame numbers are left at 0."""
    cycle_count = max(len(cycles) for cycles in lane_cycles)
    windows = lane_windows(frame_sync_cycles, plan_words, cycle_count)
    banks = new_statistics()
    records = []
    words = []
    histograms = []
    lost_records = 0
    for lane in range(4):
        cycles = [(0, 0, 0)] * SAMPLE_PIPELINE + list(lane_cycles[lane])
        lane_records, histogram = lane_model.run_lane(cycles, windows[lane], cfg)
        records.append(lane_records)
        histograms.append(histogram)
        lane_words = []
        for record in lane_records:
            accumulate(banks, lane, record)
            lane_words.extend(record_words(lane, record))
            if record["status"] == 2:
                lost_records = min(lost_records + 1, MASK16)
        words.append(lane_words)
    return dict(windows=windows, records=records, stream_words=words, statistics=banks,
                histograms=histograms, lost_records=lost_records)
