# Test case generator

import argparse
import math
import os
import sys

from japura_model import (ADDR_FLUSH, ADDR_ID, ADDR_STATUS, BLOCK_BITS, BLOCK_SAMPLES, DEFAULT_SETTINGS,
                          FIRST_BLOCK_DISTANCE, PATH_LEAD, SEARCH_STORED, SETTING_NAMES, STATUS_BUSY, STATUS_REJECTED,
                          NUM_TAPS, SLOT_TAPS, TRACK_WINDOW, Channel, RegisterFile, Settings, decode_bound,
                          first_block_start, settings_at)
from channel import TestSignal, measure_block

CYCLES_40MBPS = 13.25
MAX_GAP = 16383
WRITE_CUT_DISTANCE = 3000
WRITE_SPACING = 80000
RESET_PAUSE = 400
SEARCH_PAUSE = 6000
UNCHECKED = 0xFFFFFFFF
PHASE_BITS = 68
ADDR_CMA = 0x04

# A bound write in traffic must reach the core this far from every block's last sample and equalization
BOUND_WRITE_MARGIN = 1000

# Timing estimate of the RTL, used only for checks and cycle counts (the solve
# time is the bench's measured 1,199 to 1,295 cycles)
CORRELATION_CYCLES = 96
SOLVE_CYCLES = 1250
FILTER_BLOCK_CYCLES = 4 * BLOCK_BITS + 60
WRITE_BACK_CYCLES = 4 * BLOCK_BITS + 30
PAGE_SAMPLES = 256
POOL_PAGES = 40

# Settings written before traffic in every case but r7_core_reset
CASE_SETTINGS = Settings(frac=0x10, thresh=0x40, mu=0x14, kp=0x09, ki=0x10)

MILD_PATHS = [
    ((0, 1.0), (1, 0.30 + 0.20j), (3, -0.15j)),
    ((0, 1.0), (2, -0.25 + 0.10j), (5, 0.10 + 0.10j)),
    ((0, 0.9 + 0.2j), (1, 0.20 - 0.25j), (4, 0.12)),
    ((0, 1.0), (3, 0.30j), (6, -0.10)),
]
CARRIER_OFFSETS_HZ = [0.0, 2000.0, -3000.0, 5000.0]
NOISE = 1.0


# Stream timing

def paced(start, segments):
    """Return arrival times from (count, cycles_per_sample) segments; a count of 0 pauses."""
    times = []
    time = start
    for count, interval in segments:
        if count == 0:
            time += interval
            continue
        for _ in range(count):
            times.append(time)
            time += interval
    return times


class Stream:
    """Merged sample stream of up to four channels, one sample per cycle at most."""

    def __init__(self, signals, times, first_cycle=8):
        self.signals = signals
        entries = []
        for channel, channel_times in times.items():
            for index, time in enumerate(channel_times):
                entries.append((time, channel, index))
        entries.sort()
        self.order = []
        self.cycle_of = {channel: [] for channel in times}
        cycle = first_cycle - 1
        for time, channel, index in entries:
            cycle = max(cycle + 1, first_cycle + math.ceil(time))
            self.order.append((cycle, channel, index))
            self.cycle_of[channel].append(cycle)
        self.count = {channel: len(channel_times) for channel, channel_times in times.items()}

        # Count each channel's samples before every global index
        self.prefix = {channel: [0] for channel in times}
        for _, channel, _ in self.order:
            for other in self.prefix:
                self.prefix[other].append(self.prefix[other][-1] + (1 if other == channel else 0))

    def samples(self, channel):
        return self.signals[channel].samples[:self.count[channel]]

    def counts_before(self, global_index):
        """Samples of each channel among the first global_index samples."""
        return {channel: counts[global_index] for channel, counts in self.prefix.items()}

    def cycle_at(self, global_index):
        return self.order[global_index - 1][0] if global_index > 0 else 0

    def last_cycle(self):
        return self.order[-1][0]


# Model runs

def run_channel(samples, schedule, num_taps, search_restart=None, bounds=None, flushes=None):
    outputs, log, summary = Channel(samples, schedule, num_taps, search_restart, flushes, bounds).run()
    return outputs, log, summary


def binding(cuts, index):
    """Return the position of the first cut at or after a channel sample index."""
    for position, (_, start) in enumerate(cuts):
        if start >= index:
            return position
    return len(cuts)


# Timing estimate

def estimate_timing(stream, segments):
    """Estimate correlator, solver, filter and pool timing of the RTL.

    segments: list of (channel, base, log, end_cycle) giving each model run,
    the channel sample index at which its samples begin and the core reset
    that ends it (None if none), which frees its pages.
    Returns a dict with the search margins, the last output cycle, the fewest
    free pages and the solve end and write-back cycles of every block.
    """
    searches = []
    blocks = []
    for channel, base, log, end_cycle in segments:
        cycles = stream.cycle_of[channel]

        def arrival(index, cycles=cycles, base=base):
            index += base
            return cycles[index] if index < len(cycles) else None

        for entry in log:
            if entry["kind"] == "search":
                start = entry["start"]
                search = {"channel": channel, "start": start, "passes": [], "arrival": arrival,
                          "failed": entry["failed"], "end": None, "reset": end_cycle, "entry": entry}
                for m in range(64):
                    needed = min(start + 32 * m + TRACK_WINDOW, start + SEARCH_STORED - 1)
                    ready = arrival(needed)
                    if ready is None:
                        break
                    search["passes"].append(ready)
                searches.append(search)
            elif entry["kind"] in ("block", "partial"):
                start = entry["start"]
                ready = arrival(start + TRACK_WINDOW)
                last = arrival(start + BLOCK_SAMPLES - 1)
                blocks.append({"channel": channel, "start": start, "seen": entry["seen"], "corr_ready": ready,
                               "last": last, "arrival": arrival, "reset": end_cycle, "entry": entry})

    # Serve correlation jobs, tracking first
    pending_track = sorted((b["corr_ready"], i) for i, b in enumerate(blocks) if b["corr_ready"] is not None)
    pending_search = []
    for s_index, search in enumerate(searches):
        for m, ready in enumerate(search["passes"]):
            pending_search.append((ready, s_index, m))
    pending_search.sort()
    time = 0
    done_passes = {i: 0 for i in range(len(searches))}
    while pending_track or pending_search:
        candidates = [job for job in pending_track if job[0] <= time]
        if candidates:
            job = candidates[0]
            pending_track.remove(job)
            blocks[job[1]]["corr_done"] = time + CORRELATION_CYCLES
            time += CORRELATION_CYCLES
            continue
        candidates = [job for job in pending_search if job[0] <= time]
        if candidates:
            job = candidates[0]
            pending_search.remove(job)
            time += CORRELATION_CYCLES
            s_index = job[1]
            done_passes[s_index] += 1
            if done_passes[s_index] == 64:
                search = searches[s_index]
                if not search["failed"]:
                    time += CORRELATION_CYCLES
                search["end"] = time
            continue
        next_times = [job[0] for job in pending_track[:1]] + [job[0] for job in pending_search[:1]]
        time = max(time, min(next_times))

    # Solve, then equalize in ready order
    solver_free = 0
    previous_load = {}
    for block in sorted(blocks, key=lambda b: (b["corr_ready"] is None, b.get("corr_done", 0))):
        if "corr_done" not in block:
            block["taps_ready"] = None
            continue
        if block["seen"]:
            begin = max(block["corr_done"], solver_free)
            block["solve_end"] = begin + SOLVE_CYCLES
            solver_free = block["solve_end"]
            block["taps_ready"] = block["solve_end"]
        else:
            block["taps_ready"] = block["corr_done"]
    filter_free = 0
    ready_blocks = [b for b in blocks if b["last"] is not None and b["taps_ready"] is not None]
    for block in ready_blocks:
        block["ready"] = max(block["last"] + 4, block["taps_ready"])
    for block in sorted(ready_blocks, key=lambda b: b["ready"]):
        block["filter_start"] = max(block["ready"], filter_free)
        block["write_back"] = block["filter_start"] + WRITE_BACK_CYCLES
        filter_free = block["filter_start"] + FILTER_BLOCK_CYCLES
        block["filter_end"] = filter_free

    # Count pages over time
    events = []
    for block in blocks:
        for page in range(BLOCK_SAMPLES // PAGE_SAMPLES):
            taken = block["arrival"](block["start"] + page * PAGE_SAMPLES)
            if taken is None:
                break
            events.append((taken, -1))
            release = block["filter_start"] + 512 * (page + 1) if "filter_start" in block else None
            if block["reset"] is not None:
                release = min(release or block["reset"], block["reset"])
            if release is not None:
                events.append((release, 1))
    for search in searches:
        for page in range(9):
            taken = search["arrival"](search["start"] + page * PAGE_SAMPLES)
            if taken is None:
                break
            events.append((taken, -1))
            release = max(search["end"], taken) if search["end"] is not None else None
            if search["reset"] is not None:
                release = min(release or search["reset"], search["reset"])
            if release is not None:
                events.append((release, 1))
    events.sort()
    free = POOL_PAGES
    fewest = POOL_PAGES
    for _, change in events:
        free += change
        fewest = min(fewest, free)

    # Margins of the searches against sample S + 3072
    margins = []
    for search in searches:
        deadline = search["arrival"](search["start"] + 3072)
        if search["end"] is not None and deadline is not None:
            margins.append(deadline - search["end"])
    last_output = max([b["filter_end"] for b in ready_blocks] + [0])
    return {"search_margins": margins, "last_output": last_output, "fewest_free_pages": fewest, "blocks": blocks,
            "searches": searches}


# Case description

class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.stream = None
        self.writes = []
        self.reads = []
        self.events = []
        self.compare = True
        self.lost_expected = False
        self.notes = []
        self.phase_bound = False
        self.expected_first = None
        self.windows = None
        self.search_restart_check = {}
        self.binding = None
        self.revision = "base"
        self.bound_checks = []
        self.port_registers = False
        self.sequence = {}
        self.outcomes = {}
        self.read_values = {}

    def write(self, index, address, value):
        """Add a write issued once index samples are driven; accesses at one index keep the order of these calls."""
        self.sequence[("write", len(self.writes))] = len(self.sequence)
        self.writes.append((index, address, value))

    def read(self, index, address, value=None):
        """Add a read, with the value that it must return, or None to take it from the register model."""
        self.sequence[("read", len(self.reads))] = len(self.sequence)
        self.reads.append((index, address, value))

    def accesses(self):
        """Return (index, kind, position, address, value) of every access in the order of issue."""
        entries = [(index, "write", position, address, value) for position, (index, address, value)
                   in enumerate(self.writes)]
        entries += [(index, "read", position, address, value) for position, (index, address, value)
                    in enumerate(self.reads)]
        return sorted(entries, key=lambda e: (e[0], self.sequence.get((e[1], e[2]), len(self.sequence))))

    def performed_writes(self):
        """Return the writes that take effect, in the order of issue."""
        return [(index, address, value) for index, kind, position, address, value in self.accesses()
                if kind == "write" and self.outcomes.get(position, "performed") != "rejected"]

    def configure(self, settings, bound=0):
        """Write every setting register before traffic, with the bound in CMA."""
        for address, value in sorted(settings.registers().items()):
            if address == ADDR_CMA:
                value |= bound << 8
            self.write(0, address, value)


def schedule_for(case, channel, start_global=0, end_global=None, initial=None):
    """Per-channel settings schedule from the case's register writes in a global sample range."""
    settings = initial or DEFAULT_SETTINGS
    entries = []
    base_counts = case.stream.counts_before(start_global)
    for global_index, address, value in case.performed_writes():
        if global_index < start_global or (end_global is not None and global_index >= end_global):
            continue
        settings = settings.with_register(address, value)
        counts = case.stream.counts_before(global_index)
        index = counts[channel] - base_counts[channel]
        if entries and entries[-1][0] == index:
            entries[-1] = (index, settings)
        else:
            entries.append((index, settings))
    if not entries or entries[0][0] != 0:
        entries.insert(0, (0, initial or DEFAULT_SETTINGS))
    return entries


def bounds_for(case, channel, start_global=0, end_global=None):
    """Per-channel bound schedule from the case's CMA writes in a global sample range."""
    entries = [(0, 0)]
    base_counts = case.stream.counts_before(start_global)
    for global_index, address, value in case.performed_writes():
        outside = global_index < start_global or (end_global is not None and global_index >= end_global)
        if address != ADDR_CMA or outside:
            continue
        index = case.stream.counts_before(global_index)[channel] - base_counts[channel]
        entries = [entry for entry in entries if entry[0] != index] + [(index, decode_bound(value, case.revision))]
    return entries


def flushes_for(case, channel, start_global=0, end_global=None):
    """Channel sample indices of the channel's flushes in a global sample range, from FLUSH writes."""
    indices = []
    base_counts = case.stream.counts_before(start_global)
    for global_index, address, value in case.performed_writes():
        outside = global_index < start_global or (end_global is not None and global_index >= end_global)
        if address != ADDR_FLUSH or outside or not (value >> channel) & 1:
            continue
        indices.append(case.stream.counts_before(global_index)[channel] - base_counts[channel])
    return indices


def check_bound_writes(case, timing):
    """Hold bound writes in traffic clear of every block from its last sample to the end of its equalization."""
    problems = []
    for global_index, address, value in case.writes:
        if case.revision == "base" or address != ADDR_CMA or global_index == 0:
            continue
        cycle = case.stream.cycle_at(global_index)
        for block in timing["blocks"]:
            if block["last"] is None or "filter_end" not in block:
                continue
            if block["last"] - BOUND_WRITE_MARGIN <= cycle <= block["filter_end"] + BOUND_WRITE_MARGIN:
                problems.append(f"bound write at cycle {cycle} meets block {block['start']} of ch{block['channel']},"
                                f" last sample at {block['last']}, equalized until {block['filter_end']}")
    return problems


def check_bound_effects(case, results, options):
    """Run channels again with other bounds, and hold each listed change to its expected effect."""
    rows = []
    problems = []
    for label, alternative, channels, same_expected in case.bound_checks:
        for channel in channels:
            part = results[channel][-1]
            samples = case.stream.samples(channel)[part["begin"]:part["end"]]
            other = run_channel(samples, part["schedule"], options.num_taps, bounds=alternative(part["bounds"]))[0]
            outputs = part["outputs"]
            first = next((i for i, (a, b) in enumerate(zip(outputs, other)) if a != b), None)
            if first is None and len(outputs) != len(other):
                first = min(len(outputs), len(other))
            same = first is None
            rows.append(f"bound_check ch{channel} {label.replace(' ', '_')} "
                        + ("same" if same else f"differs_from_output {first}"))
            if same != same_expected:
                problems.append(f"ch{channel} with {label}: outputs {'do not change' if same else 'change'}")
    return rows, problems


def check_writes(case, cut_cycles):
    """Hold performed settings writes in traffic 3,000 cycles from every cut, and in the released revisions
    80,000 cycles from each other."""
    problems = []
    previous = None
    resets = [index for kind, index in case.events if kind == 1]
    for global_index, address, value in case.performed_writes():
        if global_index == 0 or global_index in resets or address not in SETTING_NAMES:
            continue
        cycle = case.stream.cycle_at(global_index)
        nearest = min(abs(cycle - cut) for cut in cut_cycles)
        if nearest < WRITE_CUT_DISTANCE:
            problems.append(f"write to 0x{address:02x} at cycle {cycle} is {nearest} cycles from a cut")
        if previous is not None and cycle - previous < WRITE_SPACING and case.revision != "port":
            problems.append(f"write to 0x{address:02x} at cycle {cycle} is {cycle - previous} cycles after the last")
        previous = cycle
    return problems


def place_write(stream, desired_cycle, cut_cycles, per_channel_cuts=None, required=None, step=16):
    """Return the global sample index nearest desired_cycle that keeps the write rules.

    With required, every channel's binding (first cut at or after its count)
    must equal required[channel].
    """
    best = None
    for global_index in range(1, len(stream.order), step):
        cycle = stream.cycle_at(global_index)
        if min(abs(cycle - cut) for cut in cut_cycles) < WRITE_CUT_DISTANCE + 200:
            continue
        if required is not None:
            counts = stream.counts_before(global_index)
            bound = {c: binding(per_channel_cuts[c], counts[c]) for c in required}
            if bound != required:
                continue
        if best is None or abs(cycle - desired_cycle) < abs(stream.cycle_at(best) - desired_cycle):
            best = global_index
    if best is None:
        raise RuntimeError("no place for a register write")
    return best


# Case builders

def aligned_times(channels, samples, start=0.0, interval=CYCLES_40MBPS):
    """Round-robin arrival times of equally paced channels."""
    spacing = interval / len(channels)
    return {c: paced(start + position * spacing, [(samples, interval)]) for position, c in enumerate(channels)}


def build_workload(options):
    case = Case("workload", "Four channels at 40 Mb/s with aligned blocks and mild multipath, the pool's worst case")
    blocks = options.blocks.get("workload", 3)
    length = 3072 + blocks * BLOCK_SAMPLES + 300
    signals = {c: TestSignal(length, 100 + c, first_pilot=1032, paths=MILD_PATHS[c],
                             offset_hz=CARRIER_OFFSETS_HZ[c], noise=NOISE) for c in range(4)}
    case.stream = Stream(signals, aligned_times(range(4), length))
    case.configure(CASE_SETTINGS)
    case.notes.append("Every channel's blocks start at channel sample 3072 + 2048 k, so all four blocks end within"
                      " four samples of each other, and 300 samples of a further block follow the last one.")
    return case


def build_r1_carrier(options):
    case = Case("r1_carrier", "One channel with a 5 kHz carrier offset, every pilot seen")
    blocks = options.blocks.get("r1_carrier", 10)
    length = 3072 + blocks * BLOCK_SAMPLES
    signals = {0: TestSignal(length, 200, first_pilot=1032, paths=MILD_PATHS[0], offset_hz=5000.0, noise=NOISE)}
    case.stream = Stream(signals, {0: paced(0, [(length, 3.0)])})
    case.configure(CASE_SETTINGS)
    case.phase_bound = True
    return case


R2_FIRST_PILOTS = [1032, 1544, 2040, 520]


def r2_signals(length):
    return {c: TestSignal(length, 300 + c, first_pilot=R2_FIRST_PILOTS[c], paths=MILD_PATHS[c],
                          offset_hz=CARRIER_OFFSETS_HZ[c], noise=NOISE) for c in range(4)}


def r2_times(variant, length):
    if variant == "a":
        return aligned_times(range(4), length)

    # Deliver bursts of four samples per channel in reverse order, each channel offset
    delays = {0: 5000.0, 1: 0.0, 2: 2500.0, 3: 7500.0}
    times = {}
    for c in range(4):
        channel_times = []
        time = delays[c] + (3 - c) * 4.0
        for index in range(length):
            channel_times.append(time)
            time += 4.0 if index % 4 != 3 else 4 * CYCLES_40MBPS - 12.0
        times[c] = channel_times
    return times


def r2_writes(case, options, reference=None):
    """Place the step-size write and the loop-gain write, binding the same blocks in both orders."""
    cuts = {}
    cut_cycles = []
    for c in range(4):
        _, _, summary = run_channel(case.stream.samples(c), schedule_for(case, c), options.num_taps)
        cuts[c] = summary["cuts"]
        cut_cycles.extend(case.stream.cycle_of[c][start] for _, start in summary["cuts"])
    writes = [(0x04, 0x15, 52000), (0x06, 0x0A | (0x11 << 8), 52000 + WRITE_SPACING + 8000)]
    placed = []
    for number, (address, value, desired) in enumerate(writes):
        required = reference[number] if reference else None
        index = place_write(case.stream, desired, cut_cycles, cuts, required)
        counts = case.stream.counts_before(index)
        placed.append({c: binding(cuts[c], counts[c]) for c in range(4)})
        case.write(index, address, value)
    return placed


def build_r2(options, variant, reference=None):
    case = Case(f"r2_order_{variant}", "Four channels in two interleavings with mid-traffic settings writes"
                f" (interleaving {variant})")
    blocks = options.blocks.get("r2_order", 5)
    length = 4608 + blocks * BLOCK_SAMPLES
    case.stream = Stream(r2_signals(length), r2_times(variant, length))
    case.configure(CASE_SETTINGS)
    case.binding = r2_writes(case, options, reference)
    case.notes.append("The step-size write (CMA = 0x15) and then the loop-gain write (CARRIER = 0x110A) bind the"
                      " same block of every channel in both interleavings.")
    return case


def build_r3(options, variant):
    inside = variant == "a"
    case = Case(f"r3_search_{variant}", "Channel 3 searching with its first path at offset 1050, with "
                + ("three tracking correlations inside its search" if inside else "no tracking correlation inside"
                   " its search"))
    blocks = options.blocks.get("r3_search", 2)
    others = 3072 + 2 * BLOCK_SAMPLES + 300
    length3 = 3090 + blocks * BLOCK_SAMPLES
    signals = {c: TestSignal(others, 400 + c, first_pilot=1032, paths=MILD_PATHS[c],
                             offset_hz=CARRIER_OFFSETS_HZ[c], noise=NOISE) for c in range(3)}
    signals[3] = TestSignal(length3, 403, first_pilot=1050, paths=MILD_PATHS[3], offset_hz=1000.0, noise=NOISE)
    times = aligned_times(range(3), others, interval=CYCLES_40MBPS)

    # Place channel 3's search around or away from the others' block 1 correlation
    correlation = times[0][3072 + BLOCK_SAMPLES + TRACK_WINDOW]
    start = correlation - 3500.0 if inside else correlation + 4000.0
    times[3] = paced(start, [(SEARCH_STORED + 1, 3.0), (length3 - SEARCH_STORED - 1, 4.0)])
    case.stream = Stream(signals, times)
    case.configure(CASE_SETTINGS)
    return case


R4_LATENCY = WRITE_BACK_CYCLES - CORRELATION_CYCLES - 2


def r4_windows(options):
    """Cycles over which the first 159 samples of each swept block arrive."""
    if options.r4_windows:
        return [int(value) for value in options.r4_windows.split(",")]
    centre = R4_LATENCY - options.r4_solve_cycles
    return [centre + delta for delta in range(-40, 41, 10)]


def build_r4_slot(options):
    case = Case("r4_slot", "One channel whose solve end sweeps around the previous block's write-back")
    windows = r4_windows(options)
    first_block = 3072
    segments = [(first_block + BLOCK_SAMPLES, 3.0)]
    for window in windows:
        interval = window / (TRACK_WINDOW - 1)
        segments.append((TRACK_WINDOW - 1, interval))
        segments.append((BLOCK_SAMPLES - TRACK_WINDOW + 1, 3.0))
    length = sum(count for count, _ in segments)
    signals = {0: TestSignal(length, 500, first_pilot=1032, paths=MILD_PATHS[0], noise=NOISE)}
    case.stream = Stream(signals, {0: paced(0, segments)})
    case.configure(CASE_SETTINGS)
    case.windows = windows
    case.notes.append("Samples 0 to 158 of blocks 1 to %d arrive spread over %s cycles, from a solve time of %d"
                      " cycles assumed by the generator (--r4-solve-cycles)." % (len(windows), ", ".join(
                          str(w) for w in windows), options.r4_solve_cycles))
    return case


def build_r7_core_reset(options):
    case = Case("r7_core_reset", "Four channels tracking, a core reset mid-traffic, then a cold start")
    before = 5700
    first_after = first_block_start(0, (1032 - before) % BLOCK_SAMPLES)
    after = first_after + options.blocks.get("r7_core_reset", 2) * BLOCK_SAMPLES + 40
    length = before + after
    signals = {c: TestSignal(length, 700 + c, first_pilot=1032, paths=MILD_PATHS[c],
                             offset_hz=CARRIER_OFFSETS_HZ[c], noise=NOISE) for c in range(4)}
    first = aligned_times(range(4), before)
    resume = first[3][-1] + RESET_PAUSE
    second = aligned_times(range(4), after, start=resume)
    times = {c: first[c] + second[c] for c in range(4)}
    case.stream = Stream(signals, times)
    case.configure(CASE_SETTINGS)
    case.events.append((1, 4 * before))
    case.events.append((2, 4 * before + 6000))
    case.notes.append("The core reset comes after %d samples of every channel, while the filter is still"
                      " equalizing block 0 of the later channels. After it every setting is at its default. A register-port"
                      " reset follows 6,000 samples later, in traffic, and must leave the outputs unchanged." % before)
    return case


def build_r8_first_path(options):
    case = Case("r8_first_path", "Two-ray channels whose earlier ray leads the stronger one by 12 and 23 samples")
    blocks = options.blocks.get("r8_first_path", 2)
    length = 3072 + blocks * BLOCK_SAMPLES + 40
    weak = math.sqrt(0.7)
    paths = {0: ((0, weak), (12, 1.0)), 1: ((0, weak * (0.6 + 0.8j)), (23, 1.0))}
    signals = {c: TestSignal(length, 800 + c, first_pilot=1032, paths=paths[c], noise=NOISE) for c in range(2)}
    case.stream = Stream(signals, aligned_times(range(2), length, interval=2 * 3.3125))
    case.configure(CASE_SETTINGS)
    case.expected_first = {0: 1024 + 2048, 1: 1024 + 2048}
    return case


def build_r11_lock(options):
    case = Case("r11_lock", "Missed pilots on every channel, then loss of lock, a failed search and"
                " re-acquisition on channel 2")
    shared = 3072 + 3 * BLOCK_SAMPLES + 200
    lost_block = 3072 + 6 * BLOCK_SAMPLES
    research = lost_block + SEARCH_STORED
    pilot_after = 1032 + BLOCK_SAMPLES * ((research - 1032) // BLOCK_SAMPLES + 1)
    length2 = first_block_start(research, pilot_after - research) + options.blocks.get("r11_lock", 2) * BLOCK_SAMPLES
    signals = {}
    for c in range(4):
        blank = (2,) if c != 2 else (2, 4, 5, 6, 7)
        length = shared if c != 2 else length2
        signals[c] = TestSignal(length, 1100 + c, first_pilot=1032, paths=MILD_PATHS[c],
                                offset_hz=CARRIER_OFFSETS_HZ[c], noise=NOISE, blank_pilots=blank)
    times = aligned_times(range(4), shared)

    # Run channel 2 alone after the others, with a pause after its failed search block
    alone = times[2][-1] + CYCLES_40MBPS
    stored = research + 1 - shared
    times[2] = times[2] + paced(alone, [(stored, 3.0), (0, SEARCH_PAUSE), (length2 - research - 1, 3.0)])
    case.stream = Stream(signals, times)
    case.configure(CASE_SETTINGS)
    case.search_restart_check = {2: [SEARCH_STORED + 1, SEARCH_STORED + 40]}
    case.notes.append("Pilot 2 of every channel is sent as zeros, so block 1 misses it and block 2 is compared"
                      " from bit 0. Channel 2 also misses pilots 4 to 6, loses lock, and its search over pilot 7"
                      " fails. The channel then sends nothing for %d cycles after sample %d of its failed search"
                      " block, and the outputs do not change when the next search starts up to 40 samples later."
                      % (SEARCH_PAUSE, SEARCH_STORED))
    return case


def build_r11_lock_ch3(options):
    case = Case("r11_lock_ch3", "Channel 3 alone: a first block from the unit tap, a burst of four blocks, then loss"
                " of lock, a failed search and re-acquisition")
    burst_blocks = 4
    lost_block = 3072 + 8 * BLOCK_SAMPLES
    research = lost_block + SEARCH_STORED
    pilot_after = 1032 + BLOCK_SAMPLES * ((research - 1032) // BLOCK_SAMPLES + 1)
    length = first_block_start(research, pilot_after - research) + options.blocks.get("r11_lock_ch3", 2) * BLOCK_SAMPLES
    signals = {3: TestSignal(length, 1303, first_pilot=1032, paths=MILD_PATHS[3], offset_hz=CARRIER_OFFSETS_HZ[3],
                             noise=NOISE, blank_pilots=(1, 6, 7, 8, 9))}

    # Search at 3 cycles a sample, send the burst at one sample a cycle, then pause after the failed search block
    burst_end = 3072 + burst_blocks * BLOCK_SAMPLES
    segments = [(3072, 3.0), (burst_blocks * BLOCK_SAMPLES, 1.0), (research + 1 - burst_end, 3.0), (0, SEARCH_PAUSE),
                (length - research - 1, 3.0)]
    case.stream = Stream(signals, {3: paced(0, segments)})
    case.configure(Settings(frac=0xA0, thresh=0x40, mu=0x14, kp=0x09, ki=0x10))
    case.search_restart_check = {3: [SEARCH_STORED + 1, SEARCH_STORED + 40]}

    # Read STATUS while the channel tracks and while it searches again
    case.read(3072 + BLOCK_SAMPLES + 64, 0x10, 0x00000078)
    case.read(research + 1, 0x10, 0x000000F0)
    case.notes.append("Pilot 1 is sent as zeros, so block 0 misses it and starts from the unit tap. The fraction is"
                      " 160 of 256, so its top bit is used.")
    case.notes.append("Blocks 0 to 3 arrive at one sample a cycle, so the pilots of blocks 2 to 4 are seen before the"
                      " previous block has loaded its taps, and their solves wait for those loads. Pilots 6 to 9 are"
                      " sent as zeros, so blocks 5 to 7 miss them and the channel loses lock, and its search over"
                      " pilot 9 fails. The channel then sends nothing for %d cycles after sample %d of its failed"
                      " search block. STATUS is read in block 1 and in that pause." % (SEARCH_PAUSE, SEARCH_STORED))
    return case


def build_overload(options):
    case = Case("overload", "Four channels above 40 Mb/s after acquisition, so the pool runs out")
    acquisition = 3072 + 400
    fast = options.blocks.get("overload", 5) * BLOCK_SAMPLES
    length = acquisition + fast
    signals = {c: TestSignal(length, 1200 + c, first_pilot=1032, paths=MILD_PATHS[c], noise=NOISE)
               for c in range(4)}
    first = aligned_times(range(4), acquisition)
    resume = first[3][-1] + 3.0
    second = aligned_times(range(4), fast, start=resume, interval=5.0)
    case.stream = Stream(signals, {c: first[c] + second[c] for c in range(4)})
    case.configure(CASE_SETTINGS)
    case.compare = False
    case.lost_expected = True
    case.notes.append("After sample %d every channel sends one sample every 5 cycles, 0.8 samples per cycle"
                      " in all, against the filter's 0.5. Outputs are not compared and the expected output"
                      " files are empty." % acquisition)
    return case



def index_with_samples(stream, count, channels=None):
    """Return the first global sample index at which each of the channels has received count samples."""
    return max(stream.prefix[channel].index(count) for channel in (channels or stream.prefix))


def build_search_together(options):
    case = Case("search_together", "Four channels at 40 Mb/s whose search blocks end in four consecutive cycles,"
                " after the core reset and again after a common fade")

    # Put the first path where the first tracked block starts as early as the search rule allows
    first_pilot = (FIRST_BLOCK_DISTANCE + PATH_LEAD) % BLOCK_SAMPLES
    first_block = first_block_start(0, first_pilot)
    first_pilot_index = (first_block + PATH_LEAD - first_pilot) // BLOCK_SAMPLES

    # Blank the pilots of the blocks after the first, so that every channel returns to the search together.
    # Channel 3 also misses the pilot of that search block, so its search fails and restarts at S + 3072.
    misses = max(CASE_SETTINGS.miss_limit, 1)
    faded = tuple(first_pilot_index + k for k in range(1, misses + 1))
    research = first_block + (misses + 1) * BLOCK_SAMPLES
    restart = research + FIRST_BLOCK_DISTANCE
    pilot_at = {c: first_pilot + (first_pilot_index + misses + 1) * BLOCK_SAMPLES for c in range(3)}
    pilot_at[3] = first_pilot + BLOCK_SAMPLES * -(-(restart - first_pilot) // BLOCK_SAMPLES)
    blank = {c: faded for c in range(3)}
    blank[3] = faded + (first_pilot_index + misses + 1,)
    second_start = {c: research for c in range(3)}
    second_start[3] = restart
    blocks = options.blocks.get("search_together", 2)
    second_block = {c: first_block_start(second_start[c], pilot_at[c] - second_start[c]) for c in range(4)}
    lengths = {c: second_block[c] + blocks * BLOCK_SAMPLES + 40 for c in range(4)}
    signals = {c: TestSignal(lengths[c], 1400 + c, first_pilot=first_pilot, paths=MILD_PATHS[c],
                             offset_hz=CARRIER_OFFSETS_HZ[c], noise=NOISE, blank_pilots=blank[c]) for c in range(4)}

    # Send one sample of each channel in four consecutive cycles, every 13.25 cycles on average
    case.stream = Stream(signals, {c: paced(float(c), [(lengths[c], CYCLES_40MBPS)]) for c in range(4)})
    case.configure(CASE_SETTINGS)
    case.expected_first = {c: first_block for c in range(4)}

    # Read STATUS while the channels search, and 8 samples before each search's deadline at S + 3072
    stream = case.stream
    case.read(index_with_samples(stream, 1000), 0x10, 0x000000F0)
    case.read(index_with_samples(stream, FIRST_BLOCK_DISTANCE - 8), 0x10, 0x0000000F)
    case.read(index_with_samples(stream, research + 1000), 0x10, 0x000000F0)
    case.read(index_with_samples(stream, restart - 8), 0x10, 0x00000087)
    case.read(index_with_samples(stream, restart + FIRST_BLOCK_DISTANCE - 8, [3]), 0x10, 0x0000000F)
    case.notes.append("The first path of every channel is at sample %d, so the first tracked block starts at sample"
                      " %d, the earliest that the search rule allows. Pilots %s are sent as zeros, so every channel"
                      " misses %d pilots and searches again from sample %d. Channels 0 to 2 start their next block at"
                      " sample %d. Pilot %d of channel 3 is also sent as zeros, so its search fails, and it searches"
                      " again from sample %d, with its next block at sample %d."
                      % (first_pilot, first_block, ", ".join(str(k) for k in faded), misses, research,
                         second_block[0], blank[3][-1], restart, second_block[3]))
    case.notes.append("STATUS is read 1,000 samples into the first two searches and 8 samples before sample S + %d"
                      " of each search." % FIRST_BLOCK_DISTANCE)
    return case


# Cases of the ECO revision

# Handover steps per channel: channel sample, gain and phase in degrees
HANDOVER_STEPS = {0: (3072 + BLOCK_SAMPLES + 700, 2.0, 30.0), 1: (3072 + BLOCK_SAMPLES + 600, 2.0, -90.0)}
HANDOVER_BOUND = 4
LIMITS_CHANNEL = 2
LIMITS_STEP = (3072 + BLOCK_SAMPLES + 700, 2.0, 60.0)
LIMITS_MU = 18


class HandoverSignal:
    """A test signal whose gain and phase step at one channel sample, as when the range hands the link from one
    antenna to another. Both parts carry the same symbols and noise."""

    def __init__(self, num_samples, seed, step, **options):
        step_at, gain, phase_deg = step
        self.before = TestSignal(num_samples, seed, **options)
        after = TestSignal(num_samples, seed, amplitude=self.before.amplitude * gain, phase=math.radians(phase_deg),
                           **options)
        self.samples = self.before.samples[:step_at] + after.samples[step_at:]

    def ideal(self, block_start, bit):
        return self.before.ideal(block_start, bit)


def zero_bounds(bounds):
    return [(index, 0) for index, _ in bounds]


def build_eco_handover(options, bound):
    name = "eco_handover" if bound else "eco_handover_off"
    case = Case(name, f"Antenna handover inside block 1 of two channels, with the bound at {bound}")
    blocks = options.blocks.get("eco_handover", 3)
    length = 3072 + blocks * BLOCK_SAMPLES + 40
    signals = {c: HandoverSignal(length, 1500 + c, HANDOVER_STEPS[c], first_pilot=1032, paths=MILD_PATHS[c],
                                 offset_hz=CARRIER_OFFSETS_HZ[c], noise=NOISE) for c in HANDOVER_STEPS}
    case.stream = Stream(signals, aligned_times(sorted(HANDOVER_STEPS), length, interval=6.0))
    case.revision = "eco"
    case.configure(CASE_SETTINGS, bound)
    if bound:
        case.bound_checks.append(("bound 0", zero_bounds, sorted(HANDOVER_STEPS), False))
    else:
        case.bound_checks.append(("base revision", lambda bounds: None, sorted(HANDOVER_STEPS), True))
    steps = "; ".join(f"channel {c} at sample {at}, gain {gain}, phase {phase:.0f} degrees"
                      for c, (at, gain, phase) in sorted(HANDOVER_STEPS.items()))
    case.notes.append(f"The received gain and phase step inside block 1 ({steps}). CMA carries the bound {bound}"
                      " from the configuration on, and eco_handover and eco_handover_off share the stimulus.")
    return case


def build_eco_bound_limits(options):
    case = Case("eco_bound_limits", "One channel with the bound at 63, then at 1 from a write in traffic")
    blocks = options.blocks.get("eco_bound_limits", 4)
    length = 3072 + blocks * BLOCK_SAMPLES + 40
    signals = {LIMITS_CHANNEL: HandoverSignal(length, 1600, LIMITS_STEP, first_pilot=1032,
                                              paths=MILD_PATHS[LIMITS_CHANNEL],
                                              offset_hz=CARRIER_OFFSETS_HZ[LIMITS_CHANNEL], noise=NOISE)}
    case.stream = Stream(signals, {LIMITS_CHANNEL: paced(0, [(length, 6.0)])})
    case.revision = "eco"
    settings = Settings(frac=0x10, thresh=0x40, mu=LIMITS_MU, kp=0x09, ki=0x10)
    case.configure(settings, 63)

    # Place the write between the end of block 1's equalization and the last sample of block 2
    _, segments, cut_cycles = run_case(case, options)
    timing = estimate_timing(case.stream, segments)
    tracked = sorted((b for b in timing["blocks"] if "filter_end" in b), key=lambda b: b["start"])
    later_cuts = sorted(cut for cut in cut_cycles if cut > tracked[1]["filter_end"])
    earlier_cuts = sorted(cut for cut in cut_cycles if cut <= tracked[1]["filter_end"])
    low = max(tracked[1]["filter_end"] + BOUND_WRITE_MARGIN, earlier_cuts[-1] + WRITE_CUT_DISTANCE)
    high = min(tracked[2]["last"] - BOUND_WRITE_MARGIN, later_cuts[0] - WRITE_CUT_DISTANCE)
    if high - low < 1000:
        raise RuntimeError(f"eco_bound_limits: no room for the bound write between cycles {low} and {high}")
    desired = (low + high) // 2
    index = next(i for i in range(1, len(case.stream.order)) if case.stream.cycle_at(i) >= desired)
    case.write(index, ADDR_CMA, (1 << 8) | LIMITS_MU)

    # Read the bound back before traffic and after the write
    case.read(0, ADDR_CMA, (63 << 8) | LIMITS_MU)
    case.read(index + 64, ADDR_CMA, (1 << 8) | LIMITS_MU)
    case.bound_checks.append(("bound 63 as 0", lambda b: [(i, 0 if v == 63 else v) for i, v in b], [LIMITS_CHANNEL],
                              False))
    case.bound_checks.append(("bound 1 as 0", lambda b: [(i, 0 if v == 1 else v) for i, v in b], [LIMITS_CHANNEL],
                              False))
    at, gain, phase = LIMITS_STEP
    case.notes.append(f"The step size is {LIMITS_MU}, so that the error reaches its 16-bit limits and the bound of 63"
                      f" (32,256) clips it. The gain steps by {gain} and the phase by {phase:.0f} degrees at channel"
                      f" sample {at}, inside block 1. CMA is written to 0x{(1 << 8) | LIMITS_MU:04x} (bound 1) in"
                      f" traffic, after block 1 is equalized and before the last sample of block 2, and read back"
                      " before traffic and after the write.")
    return case


# Cases of the port revision

ADDR_CARRIER = 0x06
ADDR_MODULUS = 0x05
ADDR_TRACK = 0x07
CLEAR_REJECTED = 1 << STATUS_REJECTED
PORT_MU = 0x15
PORT_GAINS = (0x11 << 8) | 0x0A


def port_signals(lengths, seed):
    return {c: TestSignal(length, seed + c, first_pilot=1032, paths=MILD_PATHS[c], offset_hz=CARRIER_OFFSETS_HZ[c],
                          noise=NOISE) for c, length in lengths.items()}


def index_at_cycle(stream, cycle):
    """Return the first global sample index whose sample arrives at or after cycle."""
    return next(i for i in range(1, len(stream.order) + 1) if stream.cycle_at(i) >= cycle)


def build_port_r14(options):
    case = Case("port_r14", "Four channels on bank 0 and channel 2 stopped in mid-block: settings writes that need"
                " its bank are rejected at once, and after its flush the repeated write is performed and the channel"
                " locks again")
    case.revision = "port"
    stop = 3072 + BLOCK_SAMPLES + BLOCK_SAMPLES // 2
    length = 3072 + 4 * BLOCK_SAMPLES + 40
    times = aligned_times(range(4), length)

    # Channel 2 stops halfway through block 1 and resumes once flushed, faster when the others have ended
    flush_cycle = times[0][3072 + 3 * BLOCK_SAMPLES - 520]
    resume = flush_cycle + WRITE_CUT_DISTANCE + FLUSH_QUIET
    with_others = int((times[0][-1] - resume) / CYCLES_40MBPS)
    times[2] = times[2][:stop] + paced(resume, [(with_others, CYCLES_40MBPS), (length - stop - with_others, 3.0)])
    case.stream = Stream(port_signals({c: length for c in range(4)}, 1700), times)
    stream = case.stream

    # Read ID and STATUS before traffic, with every setting at its default and bank 0 current
    case.read(0, ADDR_ID)
    case.read(0, ADDR_STATUS)

    # Write the step size, which goes to bank 1, then settings that need bank 0 of the stopped block
    first = index_at_cycle(stream, times[0][stop + 350])
    case.write(first, ADDR_CMA, PORT_MU)
    blocked = index_at_cycle(stream, times[0][3072 + 2 * BLOCK_SAMPLES + 400])
    case.write(blocked, ADDR_CARRIER, PORT_GAINS)
    case.read(blocked, ADDR_STATUS)
    case.write(blocked, ADDR_TRACK, 0x2)
    case.write(blocked, ADDR_CARRIER, PORT_GAINS)
    case.read(blocked, ADDR_STATUS)
    case.read(blocked, ADDR_CARRIER)
    case.read(blocked, ADDR_TRACK)
    case.read(blocked, ADDR_CMA)

    # Flush channel 2 once the other blocks on bank 0 have ended, clear rejected and repeat the write
    flush = index_at_cycle(stream, flush_cycle)
    case.read(flush, ADDR_STATUS)
    case.write(flush, ADDR_FLUSH, 1 << 2)
    case.read(flush, ADDR_STATUS)
    case.write(flush, ADDR_STATUS, CLEAR_REJECTED)
    case.read(flush, ADDR_STATUS)
    case.write(flush, ADDR_CARRIER, PORT_GAINS)
    case.read(flush, ADDR_CARRIER)
    case.read(flush, ADDR_STATUS)

    # Read STATUS once channel 2 has locked again
    case.read(index_at_cycle(stream, times[2][3072 + 4 * BLOCK_SAMPLES - 800]), ADDR_STATUS)
    case.expected_first = {0: 3072, 1: 3072, 2: 3072, 3: 3072}
    case.notes.append(f"Every setting is at its default, so bank 0 is current. Channel 2 stops after {stop} samples,"
                      " halfway through block 1, and its block holds bank 0. The step-size write goes to bank 1,"
                      " which the other channels' block 2 binds. The loop-gain write, a miss-limit write and the"
                      " loop-gain write again need bank 0, so each is rejected at once, and STATUS shows rejected"
                      " and busy.")
    case.notes.append("Channel 2 is flushed once the other channels' blocks on bank 0 have been equalized, so busy"
                      " falls. The loop-gain write is then repeated and performed, and binds block 3 of the other"
                      " channels. Channel 2 resumes where it stopped, searches again and gives block 4.")
    return case


def build_port_flush_held(options):
    case = Case("port_flush_held", "Channel 1 stopped in its search block and channel 2 in a tracked block hold the"
                " bank of a rejected write, so busy falls only after both are flushed, and the write is never"
                " applied")
    case.revision = "port"
    search_stop = 1000
    stop = 3072 + BLOCK_SAMPLES // 2
    lengths = {0: 3072 + 3 * BLOCK_SAMPLES + 40, 1: 3072 + 2 * BLOCK_SAMPLES + 40, 2: 3072 + 3 * BLOCK_SAMPLES + 40}
    times = aligned_times(range(3), lengths[0])
    times[0] = times[0][:lengths[0]]
    blocked_cycle = times[0][stop + 600]
    second_flush_cycle = times[0][3072 + BLOCK_SAMPLES + 1400]
    resume = second_flush_cycle + 2 * FLUSH_QUIET
    times[1] = times[1][:search_stop] + paced(resume, [(lengths[1] - search_stop, 8.0)])
    times[2] = times[2][:stop] + paced(resume + 4.0, [(lengths[2] - stop, 8.0)])
    case.stream = Stream(port_signals(lengths, 1800), times)
    stream = case.stream
    case.configure(CASE_SETTINGS)
    case.read(0, ADDR_ID)

    # Write the step size into bank 0, then the loop gains, which need bank 1 of both stopped blocks
    case.write(index_at_cycle(stream, times[0][stop + 250]), ADDR_CMA, PORT_MU)
    blocked = index_at_cycle(stream, blocked_cycle)
    case.write(blocked, ADDR_CARRIER, PORT_GAINS)
    case.read(blocked, ADDR_STATUS)

    # Flush channel 2 alone: channel 1's search block still holds the bank, so a second write is rejected too
    first_flush = index_at_cycle(stream, times[0][3072 + BLOCK_SAMPLES + 700])
    case.write(first_flush, ADDR_FLUSH, 1 << 2)
    case.read(first_flush, ADDR_STATUS)
    case.write(first_flush, ADDR_CARRIER, 0x0000120B)
    case.read(first_flush, ADDR_STATUS)

    # Flush channel 1, after which busy falls and neither write has taken effect
    second_flush = index_at_cycle(stream, second_flush_cycle)
    case.write(second_flush, ADDR_FLUSH, 1 << 1)
    case.read(second_flush, ADDR_STATUS)
    case.read(second_flush, ADDR_CARRIER)
    case.read(second_flush, ADDR_CMA)
    case.write(second_flush, ADDR_STATUS, CLEAR_REJECTED)
    case.read(second_flush, ADDR_STATUS)

    # Read STATUS once both channels track again
    case.read(index_at_cycle(stream, times[1][3072 + 2 * BLOCK_SAMPLES - 600]), ADDR_STATUS)
    case.expected_first = {0: 3072, 1: 5120, 2: 7168}
    case.notes.append(f"Channel 1 stops after {search_stop} samples of its search block and channel 2 after {stop}"
                      " samples, halfway through block 0, both on bank 1. The step-size write goes to bank 0, and"
                      " the loop-gain write, which needs bank 1, is rejected.")
    case.notes.append("The flush of channel 2 leaves bank 1 held by channel 1's search block, so busy stays 1 and a"
                      " second loop-gain write is rejected as well. Once channel 1 is flushed busy falls, the loop"
                      " gains keep their defaults, and no later block of any channel takes either write. Channels 1"
                      " and 2 resume where they stopped, at one sample every 8 cycles, and lock again.")
    return case


def build_port_core_reset(options):
    case = Case("port_core_reset", "A core reset in mid-traffic while channel 2 stopped in mid-block holds the bank of"
                " a rejected write, with a write under way when the reset comes")
    case.revision = "port"
    stop = 3072 + BLOCK_SAMPLES // 2
    before = 3 * BLOCK_SAMPLES
    after_length = 3072 + BLOCK_SAMPLES + 40
    first = aligned_times(range(4), before)
    first[2] = first[2][:stop]
    resume = first[3][-1] + RESET_PAUSE
    second = aligned_times((0, 2), after_length, start=resume, interval=2 * 3.3125)
    times = {c: first[c] + second.get(c, []) for c in range(4)}
    lengths = {c: len(times[c]) for c in range(4)}
    case.stream = Stream(port_signals(lengths, 1900), times)
    stream = case.stream
    case.configure(CASE_SETTINGS)

    # Write the step size into bank 0, and a modulus that needs bank 1 of the stopped block
    case.write(index_at_cycle(stream, first[0][stop + 250]), ADDR_CMA, PORT_MU)
    blocked = index_at_cycle(stream, first[0][stop + 550])
    case.write(blocked, ADDR_MODULUS, 0x0A0000)
    case.read(blocked, ADDR_STATUS)

    # Reset the core in block 1 of the other channels, with a write of STATUS under way
    reset_at = sum(len(first[c]) for c in range(4))
    case.write(reset_at - 3, ADDR_STATUS, CLEAR_REJECTED)
    case.events.append((1, reset_at))

    # After the reset: rejected and busy clear, every setting at its default, and a settings write performed
    case.read(reset_at, ADDR_STATUS)
    case.read(reset_at, ADDR_CMA)
    case.read(reset_at, ADDR_MODULUS)
    case.write(reset_at, ADDR_CARRIER, PORT_GAINS)
    case.read(reset_at, ADDR_CARRIER)
    case.read(reset_at, ADDR_STATUS)
    case.expected_first = {0: 3072, 2: 3072}
    case.notes.append(f"Channel 2 stops after {stop} samples, in block 0, on bank 1. The step-size write goes to bank"
                      " 0, and the modulus write, which needs bank 1, is rejected. The core reset comes after"
                      f" {before} samples of channels 0, 1 and 3, while a write that clears rejected is under way,"
                      " so that write may be performed before or after the reset, which gives the same result.")
    case.notes.append("After the reset rejected and busy are clear and every setting is at its default. The loop-gain"
                      " write before the first sample is performed at once, and channels 0 and 2 start cold at one"
                      " sample every 6.625 cycles each.")
    return case


def build_port_reg_reset(options):
    case = Case("port_reg_reset", "A register-port reset in mid-traffic while channel 2 stopped in mid-block holds the"
                " bank of a rejected write, with a rejected write under way when the reset comes")
    case.revision = "port"
    stop = 3072 + BLOCK_SAMPLES // 2
    channels = (0, 2, 3)
    length = 3072 + 2 * BLOCK_SAMPLES + 40
    times = aligned_times(channels, length)
    times[2] = times[2][:stop]
    case.stream = Stream(port_signals({c: len(times[c]) for c in channels}, 2000), times)
    stream = case.stream

    # Write the step size into bank 1, then the loop gains, which need bank 0 of the stopped block
    case.write(index_at_cycle(stream, times[0][stop + 250]), ADDR_CMA, PORT_MU)
    blocked = index_at_cycle(stream, times[0][stop + 550])
    case.write(blocked, ADDR_CARRIER, PORT_GAINS)

    # Reset the register port in traffic while a miss-limit write, rejected as well, is under way
    reset_at = index_at_cycle(stream, times[0][stop + 850])
    case.write(reset_at - 2, ADDR_TRACK, 0x2)
    case.events.append((2, reset_at))

    # The core keeps rejected, busy, both banks and its outputs
    case.read(reset_at, ADDR_STATUS)
    case.read(reset_at, ADDR_CARRIER)
    case.read(reset_at, ADDR_TRACK)
    case.read(reset_at, ADDR_CMA)

    # Flush channel 2 and repeat the loop-gain write, which binds block 2 of the others
    flush = index_at_cycle(stream, times[0][3072 + BLOCK_SAMPLES + 1200])
    case.write(flush, ADDR_FLUSH, 1 << 2)
    case.read(flush, ADDR_STATUS)
    case.write(flush, ADDR_CARRIER, PORT_GAINS)
    case.read(flush, ADDR_CARRIER)
    case.expected_first = {0: 3072, 3: 3072}
    case.notes.append(f"Channel 2 stops after {stop} samples, in block 0, on bank 0. The step-size write goes to bank"
                      " 1, and the loop-gain write is rejected. The register port is reset while a miss-limit write,"
                      " which is rejected whether it is performed once or twice, is under way.")
    case.notes.append("After the reset STATUS still shows rejected and busy, and the settings read as before. The"
                      " flush of channel 2 frees bank 0, and the repeated loop-gain write is performed and binds"
                      " block 2 of channels 0 and 3.")
    return case


def build_port_first_access(options):
    case = Case("port_first_access", "Settings writes in the first reg_clk cycle after a register-port reset and after"
                " a core reset, the first rejected and the second performed")
    case.revision = "port"
    stop = BLOCK_SAMPLES
    before = 2 * BLOCK_SAMPLES
    after_length = 3072 + BLOCK_SAMPLES + 40
    first = aligned_times((0, 2), before, interval=2 * 3.3125)
    first[2] = first[2][:stop]
    resume = first[0][-1] + RESET_PAUSE
    second = aligned_times((0, 2), after_length, start=resume, interval=2 * 3.3125)
    times = {c: first[c] + second[c] for c in (0, 2)}
    lengths = {c: len(times[c]) for c in (0, 2)}
    case.stream = Stream(port_signals(lengths, 2100), times)
    stream = case.stream

    # Write the step size into bank 1, then the loop gains, which need bank 0 of channel 2's search block
    case.write(index_at_cycle(stream, first[0][stop + 250]), ADDR_CMA, PORT_MU)
    case.write(index_at_cycle(stream, first[0][stop + 550]), ADDR_CARRIER, PORT_GAINS)

    # Reset the register port with the port idle, and write the modulus in the first reg_clk cycle after it
    port_reset = index_at_cycle(stream, first[0][stop + 1450])
    case.events.append((2, port_reset))
    case.write(port_reset, ADDR_MODULUS, 0x0A0000)
    case.read(port_reset, ADDR_STATUS)
    case.read(port_reset, ADDR_MODULUS)

    # Reset the core, and write the loop gains in the first reg_clk cycle after it
    reset_at = sum(len(first[c]) for c in (0, 2))
    case.events.append((1, reset_at))
    case.write(reset_at, ADDR_CARRIER, PORT_GAINS)
    case.read(reset_at, ADDR_STATUS)
    case.read(reset_at, ADDR_CARRIER)
    case.read(reset_at, ADDR_CMA)
    case.expected_first = {0: 3072, 2: 3072}
    case.notes.append(f"Channel 2 stops after {stop} samples of its search block, on bank 0. The step-size write goes"
                      " to bank 1 and the loop-gain write is rejected. The register port is reset with no access"
                      " under way, and the modulus write raised in the first reg_clk cycle after the reset is"
                      " rejected at once.")
    case.notes.append(f"The core is reset after {before} samples of channel 0, and the loop-gain write raised in the"
                      " first reg_clk cycle after it is performed, so that it binds every block after the reset.")
    return case


# Case runs

def quality_rows(signal, log, outputs, schedule):
    rows = []
    for entry in log:
        if entry["kind"] != "block":
            continue
        settings = settings_at(schedule, entry["start"])
        block_out = outputs[entry["output_index"]:entry["output_index"] + BLOCK_BITS]
        figures = measure_block(signal, entry["start"] + entry["stream_base"], block_out,
                                math.sqrt(settings.modulus / 2), PHASE_BITS)
        detector = 0
        for _, z_i, z_q in block_out[:PHASE_BITS]:
            sign_i = 1 if z_i >= 0 else -1
            sign_q = 1 if z_q >= 0 else -1
            detector += abs(sign_i * z_q - sign_q * z_i)
        figures["detector_sum"] = detector
        rows.append((entry, figures))
    return rows


def run_case(case, options):
    """Run the model for every channel and write the case's files."""
    stream = case.stream
    resets = [index for kind, index in case.events if kind == 1]
    reset_at = resets[0] if resets else None
    results = {}
    segments = []
    cut_cycles = []
    for channel in sorted(stream.count):
        samples = stream.samples(channel)
        parts = []
        if reset_at is None:
            parts.append(("", 0, len(samples), schedule_for(case, channel, initial=DEFAULT_SETTINGS),
                          bounds_for(case, channel), flushes_for(case, channel)))
        else:
            split = stream.counts_before(reset_at)[channel]
            parts.append(("", 0, split, schedule_for(case, channel, 0, reset_at),
                          bounds_for(case, channel, 0, reset_at), flushes_for(case, channel, 0, reset_at)))
            parts.append(("_after", split, len(samples), schedule_for(case, channel, reset_at),
                          bounds_for(case, channel, reset_at), flushes_for(case, channel, reset_at)))
        results[channel] = []
        for suffix, begin, end, schedule, bounds, flushes in parts:
            outputs, log, summary = run_channel(samples[begin:end], schedule, options.num_taps, bounds=bounds,
                                                flushes=flushes)
            for entry in log:
                entry["stream_base"] = begin
            end_cycle = stream.cycle_at(reset_at) + 10 if suffix == "" and reset_at is not None else None
            reset_cycle = stream.cycle_at(reset_at) if reset_at is not None else None
            results[channel].append({"suffix": suffix, "begin": begin, "end": end, "outputs": outputs, "log": log,
                                     "summary": summary, "schedule": schedule, "bounds": bounds,
                                     "flushes": flushes, "start_cycle": reset_cycle if suffix else 0,
                                     "reset_cycle": None if suffix else reset_cycle})
            segments.append((channel, begin, log, end_cycle))
            cut_cycles.extend(stream.cycle_of[channel][begin + start] for _, start in summary["cuts"])

            # Hold the outputs against later search starts
            for extra in case.search_restart_check.get(channel, []):
                other = run_channel(samples[begin:end], schedule, options.num_taps, lambda s, e=extra: s + e,
                                    bounds, flushes)[0]
                if other != outputs:
                    raise RuntimeError(f"{case.name} ch{channel}: outputs depend on the search restart")
    return results, segments, cut_cycles


# Register accesses

# The bench issues an access once its sample index has been driven, and the core performs it some 50 cycles
# later, after the accesses issued before it. A cut or flush of the channel within this many cycles after
# the issue could fall on either side of the access.
ACCESS_WINDOW = 400

# Keep estimated ends of equalization and search this far from an access whose outcome depends on them
ESTIMATE_MARGIN = 3000

# A flushed channel sends nothing this close to the flush, so that the flush falls after a known sample
FLUSH_QUIET = 1000

RESOLVE_PASSES = 4
REGISTER_NAMES = {**SETTING_NAMES, ADDR_ID: "ID", ADDR_FLUSH: "FLUSH", ADDR_STATUS: "STATUS"}
STATUS_CHECKED = {"base": 0x1FF, "eco": 0x1FF, "port": 0x3FF}


def flush_points(case):
    """Map (channel, channel sample index) of every flush to (cycle, access number)."""
    points = {}
    for number, (index, kind, position, address, value) in enumerate(case.accesses()):
        if kind != "write" or address != ADDR_FLUSH:
            continue
        counts = case.stream.counts_before(index)
        for channel in range(4):
            if (value >> channel) & 1:
                points[(channel, counts.get(channel, 0))] = (case.stream.cycle_at(index), number)
    return points


def channel_activity(case, results, timing):
    """Return the cuts with the spans in which they hold a bank, and each channel's STATUS changes.

    A cut holds its bank from its first sample until its equalization or search ends, a flush discards it
    or a core reset clears it. end is None for a cut that holds its bank to the end of the case, estimated
    marks an end that comes from the timing estimate, and end_access names the flush that ends it. A STATUS
    change is (cycle, access number or -1, tracking, estimated, uncertain_from), where uncertain_from is the
    cut from which a return to the search after missed pilots may already show.
    """
    stream = case.stream
    records = {id(record["entry"]): record for record in timing["searches"] + timing["blocks"]}
    points = flush_points(case)
    cuts = []
    changes = {channel: [] for channel in range(4)}
    for channel, parts in results.items():
        cycles = stream.cycle_of[channel]
        for part in parts:
            base = part["begin"]
            limit = part["reset_cycle"]
            part_changes = [(part["start_cycle"], -1, False, False, None)]
            last_block_cut = None
            for entry in part["log"]:
                if base + entry["start"] >= len(cycles):
                    continue
                cut = cycles[base + entry["start"]]
                kind = entry["kind"]
                flush = entry.get("flushed", entry.get("flush"))
                flush_cycle, flush_access = points[(channel, base + flush)] if flush is not None else (None, None)
                record = records.get(id(entry))
                end_access = None
                if kind == "search":
                    search_end = record["end"] if record else None
                    end, estimated = search_end, search_end is not None
                    if flush_cycle is not None and (search_end is None or flush_cycle < search_end):
                        end, estimated, end_access = flush_cycle, False, flush_access
                    if last_block_cut is not None:
                        part_changes.append((cut, -1, False, False, last_block_cut))
                    if not entry["failed"] and search_end is not None and end_access is None:
                        part_changes.append((search_end, -1, True, True, None))
                    if flush_cycle is not None:
                        part_changes.append((flush_cycle, flush_access, False, False, None))
                    last_block_cut = None
                elif kind == "flushed":
                    end, estimated, end_access = flush_cycle, False, flush_access
                    part_changes.append((flush_cycle, flush_access, False, False, None))
                    last_block_cut = None
                elif kind == "block":
                    end = record.get("filter_end") if record else None
                    estimated = end is not None
                    last_block_cut = cut
                else:
                    end, estimated = None, False
                if limit is not None and (end is None or end > limit):
                    end, estimated, end_access = limit, False, None
                cuts.append({"channel": channel, "cycle": cut, "end": end, "estimated": estimated,
                             "end_access": end_access, "kind": kind, "start": base + entry["start"]})

            # A search block that the part ends inside has no log entry, and holds its bank to the end
            logged = {entry["start"] for entry in part["log"] if entry["kind"] == "search"}
            open_cuts = [start for kind, start in part["summary"]["cuts"] if kind == "search" and start not in logged]
            for start in open_cuts:
                cuts.append({"channel": channel, "cycle": cycles[base + start], "end": limit, "estimated": False,
                             "end_access": None, "kind": "search", "start": base + start})
                if last_block_cut is not None:
                    part_changes.append((cycles[base + start], -1, False, False, last_block_cut))
            changes[channel] += [change for change in part_changes if limit is None or change[0] < limit]
    for channel in changes:
        changes[channel].sort(key=lambda change: (change[0], change[1]))
    return cuts, changes


def holds(cut, cycle, number):
    """Whether a cut holds its bank when access number is performed at cycle."""
    if cut["cycle"] > cycle:
        return False
    if cut["end"] is None:
        return True
    if cut["end_access"] is not None:
        return (cut["end"], cut["end_access"]) > (cycle, number)
    return cut["end"] > cycle


def channel_states(changes, cycle, number):
    """Return (tracking bits, searching bits, reasons why a bit could read either way) at an access."""
    tracking = 0
    reasons = []
    for channel in range(4):
        state = False
        for at, access, is_tracking, estimated, uncertain_from in changes[channel]:
            if (at, access) < (cycle, number):
                state = is_tracking
            if estimated and abs(at - cycle) < ESTIMATE_MARGIN:
                reasons.append(f"ch{channel} changes state at an estimated cycle {at}")
            if access < 0 and not estimated and cycle < at < cycle + ACCESS_WINDOW:
                reasons.append(f"ch{channel} changes state at cycle {at}, just after the access")
            if uncertain_from is not None and uncertain_from <= cycle < at + ACCESS_WINDOW:
                reasons.append(f"ch{channel} returns to the search between cycles {uncertain_from} and {at}")
        if state:
            tracking |= 1 << channel
    return tracking, 0xF & ~tracking, reasons


def resolve_accesses(case, results, timing):
    """Decide every write's outcome and every read's value from the register model, in the order of issue.

    Returns ({write position: outcome}, {read position: value}, problems, report lines).
    """
    stream = case.stream
    cuts, changes = channel_activity(case, results, timing)
    port = case.port_registers or case.revision == "port"
    registers = RegisterFile(case.revision, port)
    accesses = case.accesses()
    events = [(cut["cycle"], 1, number) for number, cut in enumerate(cuts)]
    events += [(stream.cycle_at(index), 0, -1) for kind, index in case.events if kind == 1]
    events += [(stream.cycle_at(access[0]), 2, number) for number, access in enumerate(accesses)]
    events.sort()
    banks = {}
    outcomes = {}
    values = {}
    problems = []
    lines = []
    case.reads_compared = 0
    for cycle, rank, number in events:
        if rank == 0:
            registers.core_reset()
            banks = {}
            continue
        if rank == 1:
            banks[number] = registers.current
            continue
        index, kind, position, address, value = accesses[number]
        held = {banks[cut] for cut in banks if holds(cuts[cut], cycle, number)}
        needed = registers.needed_bank()
        name = REGISTER_NAMES.get(address, f"0x{address:02x}")
        where = f"{kind} {number} of {name} at sample {index} (cycle {cycle})"

        # The outcome of a settings write and the busy bit depend on the holders of the needed bank. They
        # are in doubt only when every holder of that bank ends close to the access.
        reasons = []
        if address in SETTING_NAMES and kind == "write" or address == ADDR_STATUS and kind == "read":
            near = [cut for cut in banks if banks[cut] == needed and cuts[cut]["estimated"]
                    and cuts[cut]["cycle"] <= cycle and abs(cuts[cut]["end"] - cycle) < ESTIMATE_MARGIN]
            sure = [cut for cut in banks if banks[cut] == needed and cut not in near and holds(cuts[cut], cycle, number)]
            if not sure:
                reasons += [f"a {cuts[cut]['kind']} of ch{cuts[cut]['channel']} that holds bank {needed} ends at"
                            f" an estimated cycle {cuts[cut]['end']}" for cut in near]
        if kind == "write":
            outcome = registers.write(address, value, held)
            outcomes[position] = outcome
            if outcome == "held":
                problems.append(f"{where} needs bank {needed}, which blocks in flight hold")
            lines.append(f"{where}: {outcome}, bank {needed} needed, banks held {sorted(held)}")
        else:
            tracking, searching, state_reasons = channel_states(changes, cycle, number)
            if address == ADDR_STATUS:
                reasons += state_reasons
            computed = registers.read(address, tracking, searching, held)
            if value is None:
                if computed is None:
                    problems.append(f"{where}: the model keeps no value for this register")
                values[position] = computed
            elif computed is not None and not reasons:
                mask = STATUS_CHECKED[case.revision] if address == ADDR_STATUS else 0xFFFFFFFF
                if port:
                    mask |= 1 << STATUS_BUSY
                if (computed ^ value) & mask:
                    problems.append(f"{where} is expected to return 0x{value:08x}, the model gives 0x{computed:08x}")
                case.reads_compared += 1
            lines.append(f"{where}: 0x{(value if value is not None else computed or 0):08x}, banks held"
                         f" {sorted(held)}")
        if reasons and (value is None or kind == "write"):
            problems += [f"{where} could go either way: {reason}" for reason in reasons]

        # A flush must fall between two known samples of the channel
        if kind == "write" and address == ADDR_FLUSH:
            for channel in range(4):
                if not (value >> channel) & 1 or channel not in stream.cycle_of:
                    continue
                near = [c for c in stream.cycle_of[channel] if abs(c - cycle) < FLUSH_QUIET]
                if near:
                    problems.append(f"{where}: ch{channel} has a sample at cycle {near[0]}, near the flush")
    return outcomes, values, problems, lines


def resolve_case(case, options):
    """Run the model and the register model until the writes' outcomes agree with the outputs they give."""
    case.outcomes = {}
    for _ in range(RESOLVE_PASSES):
        results, segments, cut_cycles = run_case(case, options)
        timing = estimate_timing(case.stream, segments)
        outcomes, values, problems, lines = resolve_accesses(case, results, timing)
        if all(outcomes.get(p, "performed") == case.outcomes.get(p, "performed") for p in range(len(case.writes))):
            case.outcomes = outcomes
            case.read_values = values
            return results, segments, cut_cycles, timing, problems, lines
        case.outcomes = outcomes
    raise RuntimeError(f"{case.name}: the outcomes of the writes do not settle")


def hex_word(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), f"0{digits}x")


def write_memh(path, title, words, digits):
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/gen_cases.py: {title}\n")
        handle.write(hex_word(len(words), digits) + "\n")
        for word in words:
            handle.write(hex_word(word, digits) + "\n")


def generate(case, options):
    print(f"case {case.name}: running the model", flush=True)
    results, segments, cut_cycles, timing, problems, access_lines = resolve_case(case, options)
    stream = case.stream
    problems += check_writes(case, cut_cycles)
    if case.port_registers and case.revision != "port":
        rejected = sum(1 for outcome in case.outcomes.values() if outcome == "rejected")
        print(f"case {case.name}: with the port revision's registers, {len(case.writes) - rejected} writes performed,"
              f" {rejected} rejected", flush=True)

    # Check the stimulus timing
    previous = 0
    gaps = []
    for cycle, channel, index in stream.order:
        gaps.append(cycle - previous - 1 if previous else cycle)
        previous = cycle
    if max(gaps) > MAX_GAP:
        problems.append(f"gap of {max(gaps)} cycles is longer than {MAX_GAP}")
    for kind, index in case.events:
        if kind == 1 and gaps[index] < RESET_PAUSE // 2:
            problems.append(f"only {gaps[index]} cycles between the reset and the next sample")
    problems += check_bound_writes(case, timing)
    bound_rows, bound_problems = check_bound_effects(case, results, options)
    problems += bound_problems
    margins = timing["search_margins"]
    if margins and min(margins) < 500:
        problems.append(f"a search ends only {min(margins)} cycles before sample S + 3072")
    if not case.lost_expected and timing["fewest_free_pages"] < 2:
        problems.append(f"the pool may run out ({timing['fewest_free_pages']} pages free at the fewest)")
    if case.lost_expected and timing["fewest_free_pages"] > 0:
        problems.append("the pool does not run out")

    # Measure the solve end against the previous write-back, and correlations inside searches
    sweep = []
    for channel in sorted(stream.count):
        own = sorted((b for b in timing["blocks"] if b["channel"] == channel), key=lambda b: b["start"])
        for previous, block in zip(own, own[1:]):
            if "solve_end" in block and "write_back" in previous:
                sweep.append((channel, block["start"], block["solve_end"] - previous["write_back"]))
    overlaps = []
    for search in timing["searches"]:
        begin = search["arrival"](search["start"])
        if search["end"] is None or begin is None:
            continue
        inside = sum(1 for b in timing["blocks"] if b["channel"] != search["channel"] and "corr_done" in b
                     and begin <= b["corr_done"] - CORRELATION_CYCLES <= search["end"])
        overlaps.append((search["channel"], search["start"], begin, search["end"], inside))

    # Write the stimulus
    folder = os.path.join(options.out, case.name)
    os.makedirs(folder, exist_ok=True)
    words = []
    for (cycle, channel, index), gap in zip(stream.order, gaps):
        sample_i, sample_q = stream.signals[channel].samples[index]
        words.append((gap << 18) | (channel << 16) | ((sample_i & 0xFF) << 8) | (sample_q & 0xFF))
    write_memh(os.path.join(folder, "stim.memh"), f"{case.name} stimulus, [31:18] gap, [17:16] channel,"
               " [15:8] I, [7:0] Q", words, 8)
    accesses = [(index, 1 if kind == "write" else 0, address,
                 value if value is not None else case.read_values[position])
                for index, kind, position, address, value in case.accesses()]
    title = f"{case.name} register writes, [79:56] sample index, [48] write, [47:40] address, [31:0] data"
    if case.reads:
        title = (f"{case.name} register accesses, [79:56] sample index, [48] write (0 for a read), [47:40] address,"
                 " [31:0] data written or expected")
    write_memh(os.path.join(folder, "regs.memh"), title,
               [(index << 56) | (write << 48) | (address << 40) | value for index, write, address, value in accesses],
               20)
    if case.events:
        write_memh(os.path.join(folder, "events.memh"), f"{case.name} events, [31:28] kind (1 rst_n,"
                   " 2 reg_rst_n), [23:0] sample index", [(kind << 28) | index for kind, index in case.events], 8)

    # Write the expected outputs
    for channel in range(4):
        parts = results.get(channel, [{"suffix": "", "outputs": []}])
        if case.events and len(parts) == 1:
            parts = parts + [{"suffix": "_after", "outputs": []}]
        for part in parts:
            outputs = part["outputs"] if case.compare else []
            words = [(start << 24) | ((z_i & 0xFFF) << 12) | (z_q & 0xFFF) for start, z_i, z_q in outputs]
            write_memh(os.path.join(folder, f"exp{channel}{part['suffix']}.memh"),
                       f"{case.name} channel {channel}{part['suffix'].replace('_', ' ')} outputs, [24] block"
                       " start, [23:12] I, [11:0] Q", words, 7)

    # Collect the expected figures after the last core reset
    blocks = 0
    missed = 0
    first_starts = {}
    info_rows = []
    detector_bound = 0
    worst_detector = 0
    for channel, parts in results.items():
        last = parts[-1]
        blocks += last["summary"]["blocks"]
        missed += last["summary"]["missed"]
        starts = [entry["start"] for entry in last["log"] if entry["kind"] == "block"]
        if starts:
            first_starts[channel] = starts[0]
        for part in parts:
            rows = quality_rows(stream.signals[channel], part["log"], part["outputs"], part["schedule"])
            for number, (entry, figures) in enumerate(rows):
                info_rows.append((channel, part["suffix"], entry, figures))
                if number > 0 and part is last:
                    worst_detector = max(worst_detector, figures["detector_sum"])
            for entry in part["log"]:
                if entry["kind"] == "search":
                    info_rows.append((channel, part["suffix"], entry, None))
    if case.phase_bound:
        detector_bound = int(math.ceil(1.5 * worst_detector))
    if case.expected_first:
        for channel, start in case.expected_first.items():
            if first_starts.get(channel) != start:
                problems.append(f"ch{channel} first block at {first_starts.get(channel)}, expected {start}")
    cycles = max(stream.last_cycle(), timing["last_output"]) + 100
    expect = [blocks if case.compare else UNCHECKED, missed if case.compare else UNCHECKED,
              1 if case.lost_expected else 0, detector_bound]
    expect += [first_starts.get(c, UNCHECKED) if case.compare else UNCHECKED for c in range(4)]
    expect.append(cycles)
    write_memh(os.path.join(folder, "expect.memh"), f"{case.name} expected figures, [0] BLOCKS, [1] MISSED,"
               " [2] LOST > 0, [3] phase detector bound, [4..7] first block start per channel, [8] cycles",
               expect, 8)

    # Write the case summary
    lines = ["# Generated by model/gen_cases.py", f"case {case.name}", f"description {case.description}"]
    lines += [f"note {note}" for note in case.notes]
    lines.append(f"num_taps {options.num_taps}")
    if case.revision != "base":
        lines.append(f"revision {case.revision}")
    lines.append(f"samples {len(stream.order)}")
    lines.append(f"stimulus_cycles {stream.last_cycle()}")
    lines.append(f"estimated_cycles {cycles}")
    lines.append(f"compare {1 if case.compare else 0}")
    lines.append(f"register_writes {len(case.writes)}")
    if case.revision == "port":
        for index, kind, position, address, value in case.accesses():
            if kind == "write":
                lines.append(f"write {index} {REGISTER_NAMES.get(address, hex(address))} 0x{value:08x}"
                             f" {case.outcomes[position]}")
            else:
                lines.append(f"read {index} 0x{address:02x} expect 0x{case.read_values.get(position, value):08x}")
    else:
        for index, address, value in case.writes:
            lines.append(f"write {index} {SETTING_NAMES.get(address, hex(address))} 0x{value:08x}")
        for index, address, value in case.reads:
            lines.append(f"read {index} 0x{address:02x} expect 0x{value:08x}")
    for kind, index in case.events:
        lines.append(f"event {index} {'rst_n' if kind == 1 else 'reg_rst_n'}")
    for channel, parts in sorted(results.items()):
        last = parts[-1]
        lines.append(f"channel{channel}_samples {stream.count[channel]}")
        lines.append(f"channel{channel}_blocks {last['summary']['blocks']}")
        lines.append(f"channel{channel}_missed {last['summary']['missed']}")
        if channel in first_starts:
            lines.append(f"channel{channel}_first_block {first_starts[channel]}")
    lines.append(f"expected_blocks {expect[0] if case.compare else 'unchecked'}")
    lines.append(f"expected_missed {expect[1] if case.compare else 'unchecked'}")
    lines.append(f"expected_lost {'positive' if case.lost_expected else 'zero'}")
    if detector_bound:
        lines.append(f"phase_detector_bound {detector_bound}")
    lines.append(f"estimated_fewest_free_pages {timing['fewest_free_pages']}")
    if case.revision != "base":
        for channel, parts in sorted(results.items()):
            for part in parts:
                schedule_text = " ".join(f"{index}:{bound}" for index, bound in part["bounds"])
                lines.append(f"bounds ch{channel} {part['suffix'].strip('_') or 'main'} {schedule_text}")
                for entry in part["log"]:
                    if entry["kind"] == "block":
                        lines.append(f"bound_used ch{channel} {entry['start']} {entry['bound']}")
        lines += bound_rows
    if margins:
        lines.append(f"estimated_search_margin {min(margins)}")
    if case.windows:
        for channel, start, delta in sweep:
            lines.append(f"estimated_solve_end_after_write_back {channel} {start} {delta}")
    for channel, start, begin, end, inside in overlaps:
        lines.append(f"estimated_search {channel} {start} cycles {begin} to {end} tracking_correlations_inside"
                     f" {inside}")
    lines.append("# search: channel, part, start, strongest offset, power, failed, first path, first block")
    lines.append("# block: channel, part, start, seen, Pmax, taps, carrier, error, mean, mean absolute and largest"
                 " phase error in degrees over bits 0..67, mean absolute phase error over bits 68..1023, symbol"
                 " errors, phase detector sum over bits 0..67")
    for channel, suffix, entry, figures in info_rows:
        part = suffix.strip("_") or "main"
        if figures is None:
            lines.append(f"search {channel} {part} {entry['start']} {entry['omax']} {entry['pmax']}"
                         f" {int(entry['failed'])} {entry.get('first', '-')} {entry.get('block_start', '-')}")
        else:
            lines.append(f"block {channel} {part} {entry['start']} {int(entry['seen'])} {entry['pmax']}"
                         f" {entry['taps']} {entry['carrier']} {figures['error']:.3f} {figures['phase_mean']:.1f}"
                         f" {figures['phase_abs']:.1f} {figures['phase_max']:.1f} {figures['tracking_abs']:.1f}"
                         f" {figures['symbol_errors']} {figures['detector_sum']}")
    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report progress
    print(f"case {case.name}: {len(stream.order)} samples, {cycles} cycles, {blocks} blocks, {missed} missed,"
          f" fewest free pages {timing['fewest_free_pages']}, search margin {min(margins) if margins else '-'}",
          flush=True)
    for problem in problems:
        print(f"case {case.name}: PROBLEM {problem}", flush=True)
    return cycles, problems, results, timing


# Read-back check

def read_memh(path, digits):
    """Return the data words of a generated memh file, checking the count line."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            if len(text) != digits:
                raise ValueError(f"{path}: line '{text}' is not {digits} hex digits")
            words.append(int(text, 16))
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: count line does not match {len(words) - 1} data lines")
    return words[1:]


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


class ReplayStream(Stream):
    """The merged stream of a case's stimulus file, with the cycles that its gaps give."""

    def __init__(self, stimulus):
        self.signals = {}
        self.order = []
        self.cycle_of = {}
        self.channel_samples = {}
        cycle = 0
        for number, word in enumerate(stimulus):
            cycle = (word >> 18) if number == 0 else cycle + (word >> 18) + 1
            channel = (word >> 16) & 3
            self.cycle_of.setdefault(channel, []).append(cycle)
            self.channel_samples.setdefault(channel, []).append((signed((word >> 8) & 0xFF, 8), signed(word & 0xFF, 8)))
            self.order.append((cycle, channel, len(self.cycle_of[channel]) - 1))
        self.count = {channel: len(cycles) for channel, cycles in self.cycle_of.items()}
        self.prefix = {channel: [0] for channel in self.cycle_of}
        for _, channel, _ in self.order:
            for other in self.prefix:
                self.prefix[other].append(self.prefix[other][-1] + (1 if other == channel else 0))

    def samples(self, channel):
        return self.channel_samples[channel]


def check_registered_case(folder, num_taps, port_registers):
    """Replay a case from its files through the register model, and compare its outputs, the writes' outcomes
    that info.txt lists and the values that its reads expect."""
    name = os.path.basename(folder)
    case = Case(name, "replay")
    case.stream = ReplayStream(read_memh(os.path.join(folder, "stim.memh"), 8))
    listed = []
    with open(os.path.join(folder, "info.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "revision":
                case.revision = fields[1]
            if fields and fields[0] == "write" and len(fields) == 5:
                listed.append(fields[4])
    case.port_registers = port_registers or case.revision == "port"
    for word in read_memh(os.path.join(folder, "regs.memh"), 20):
        index, address, value = (word >> 56) & 0xFFFFFF, (word >> 40) & 0xFF, word & 0xFFFFFFFF
        if (word >> 48) & 1:
            case.write(index, address, value)
        else:
            case.read(index, address, value)
    events_path = os.path.join(folder, "events.memh")
    if os.path.exists(events_path):
        case.events = [(word >> 28, word & 0xFFFFFF) for word in read_memh(events_path, 8)]
    options = argparse.Namespace(num_taps=num_taps)
    results, _, _, _, problems, _ = resolve_case(case, options)

    # Compare the outcomes and the reads
    failures = 0
    outcomes = [case.outcomes[position] for index, kind, position, address, value in case.accesses()
                if kind == "write"]
    if case.revision == "port" and outcomes != listed:
        failures += 1
        print(f"check {name}: FAIL the writes give {' '.join(outcomes)}, info.txt lists {' '.join(listed)}")
    if case.revision != "port" and any(outcome != "performed" for outcome in outcomes):
        failures += 1
        print(f"check {name}: FAIL writes not performed: {' '.join(outcomes)}")
    for problem in problems:
        failures += 1
        print(f"check {name}: FAIL {problem}")
    rejected = outcomes.count("rejected")
    print(f"check {name}: {len(outcomes) - rejected} writes performed, {rejected} rejected, {case.reads_compared} of"
          f" {len(case.reads)} reads held to the register model"
          + (" (port revision's registers)" if case.revision != "port" else ""))

    # Compare the outputs
    expect = read_memh(os.path.join(folder, "expect.memh"), 8)
    for channel in range(4):
        parts = results.get(channel, [])
        suffixes = [""] + (["_after"] if any(kind == 1 for kind, _ in case.events) else [])
        for number, suffix in enumerate(suffixes):
            outputs = parts[number]["outputs"] if number < len(parts) else []
            expected = read_memh(os.path.join(folder, f"exp{channel}{suffix}.memh"), 7)
            if expect[0] == UNCHECKED:
                outputs = []
            got = [(start << 24) | ((z_i & 0xFFF) << 12) | (z_q & 0xFFF) for start, z_i, z_q in outputs]
            if got != expected:
                first = next((i for i, (a, b) in enumerate(zip(got, expected)) if a != b), min(len(got),
                                                                                             len(expected)))
                failures += 1
                print(f"check {name} ch{channel}{suffix}: FAIL at output {first} ({len(got)} replayed,"
                      f" {len(expected)} expected)")
            else:
                print(f"check {name} ch{channel}{suffix}: {len(expected)} outputs match ({case.revision} revision"
                      + (", port revision's registers)" if case.revision != "port" else ")"))
    return failures


def check_case(folder, num_taps, port_registers=False):
    """Replay a case from its files alone and compare with its expected outputs."""
    name = os.path.basename(folder)
    stimulus = read_memh(os.path.join(folder, "stim.memh"), 8)
    writes = [((w >> 56) & 0xFFFFFF, (w >> 40) & 0xFF, w & 0xFFFFFFFF)
              for w in read_memh(os.path.join(folder, "regs.memh"), 20) if (w >> 48) & 1]
    events_path = os.path.join(folder, "events.memh")
    events = [w & 0xFFFFFF for w in read_memh(events_path, 8) if w >> 28 == 1] if os.path.exists(events_path) else []
    expect = read_memh(os.path.join(folder, "expect.memh"), 8)
    reset_at = events[0] if events else None
    revision = "base"
    with open(os.path.join(folder, "info.txt")) as handle:
        for line in handle:
            if line.startswith("revision "):
                revision = line.split()[1]
    if revision == "port" or port_registers:
        return check_registered_case(folder, num_taps, port_registers)

    # Split the stream per channel and around the reset
    parts = {}
    counts = {}
    for global_index, word in enumerate(stimulus):
        channel = (word >> 16) & 3
        suffix = "_after" if reset_at is not None and global_index >= reset_at else ""
        parts.setdefault((channel, suffix), []).append((signed((word >> 8) & 0xFF, 8), signed(word & 0xFF, 8)))
    prefix = {c: [0] for c in range(4)}
    for word in stimulus:
        for c in range(4):
            prefix[c].append(prefix[c][-1] + (1 if (word >> 16) & 3 == c else 0))

    failures = 0
    for channel in range(4):
        for suffix in ([""] if reset_at is None else ["", "_after"]):
            samples = parts.get((channel, suffix), [])
            base = prefix[channel][reset_at] if suffix else 0
            settings = DEFAULT_SETTINGS
            schedule = [(0, DEFAULT_SETTINGS)]
            bounds = [(0, 0)]
            for global_index, address, value in sorted(writes):
                if (suffix and global_index < reset_at) or (not suffix and reset_at is not None
                                                             and global_index >= reset_at):
                    continue
                settings = settings.with_register(address, value)
                index = prefix[channel][global_index] - base
                schedule = [entry for entry in schedule if entry[0] != index] + [(index, settings)]
                if address == ADDR_CMA:
                    bounds = [entry for entry in bounds if entry[0] != index] + [(index, decode_bound(value, revision))]
            outputs = run_channel(samples, sorted(schedule, key=lambda e: e[0]), num_taps, bounds=bounds)[0]
            expected = read_memh(os.path.join(folder, f"exp{channel}{suffix}.memh"), 7)
            if expect[0] == UNCHECKED:
                if expected:
                    failures += 1
                    print(f"check {name} ch{channel}{suffix}: FAIL expected outputs of an unchecked case")
                continue
            got = [(start << 24) | ((z_i & 0xFFF) << 12) | (z_q & 0xFFF) for start, z_i, z_q in outputs]
            if got != expected:
                first = next((i for i, (a, b) in enumerate(zip(got, expected)) if a != b), min(len(got),
                                                                                             len(expected)))
                failures += 1
                print(f"check {name} ch{channel}{suffix}: FAIL at output {first} ({len(got)} replayed,"
                      f" {len(expected)} expected)")
            else:
                print(f"check {name} ch{channel}{suffix}: {len(expected)} outputs match"
                      + (f" ({revision} revision)" if revision != "base" else ""))
    return failures


def parse_blocks(text):
    sizes = {}
    for item in filter(None, (text or "").split(",")):
        name, value = item.split("=")
        sizes[name] = int(value)
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Write the Japura-EQ test cases into tests/cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--cases", default="", help="comma-separated case names (default: all)")
    parser.add_argument("--blocks", default="", help="tracked blocks per case, e.g. workload=3,r1_carrier=10")
    parser.add_argument("--num-taps", type=int, default=NUM_TAPS)
    parser.add_argument("--r4-solve-cycles", type=int, default=SOLVE_CYCLES,
                        help="solve time that centres the r4_slot sweep")
    parser.add_argument("--r4-windows", default="", help="cycles for samples 0..158 of each swept block")
    parser.add_argument("--check", action="store_true", help="replay the written cases from their files")
    parser.add_argument("--port-registers", action="store_true",
                        help="model every case's register accesses as the port revision performs them")
    options = parser.parse_args()
    options.blocks = parse_blocks(options.blocks)
    options.out = os.path.normpath(options.out)

    builders = [
        ("workload", build_workload),
        ("r1_carrier", build_r1_carrier),
        ("r2_order_a", lambda o: build_r2(o, "a")),
        ("r2_order_b", None),
        ("r3_search_a", lambda o: build_r3(o, "a")),
        ("r3_search_b", lambda o: build_r3(o, "b")),
        ("r4_slot", build_r4_slot),
        ("r7_core_reset", build_r7_core_reset),
        ("r8_first_path", build_r8_first_path),
        ("r11_lock", build_r11_lock),
        ("r11_lock_ch3", build_r11_lock_ch3),
        ("overload", build_overload),
        ("search_together", build_search_together),
        ("eco_handover", lambda o: build_eco_handover(o, HANDOVER_BOUND)),
        ("eco_handover_off", lambda o: build_eco_handover(o, 0)),
        ("eco_bound_limits", build_eco_bound_limits),
        ("port_r14", build_port_r14),
        ("port_flush_held", build_port_flush_held),
        ("port_core_reset", build_port_core_reset),
        ("port_reg_reset", build_port_reg_reset),
        ("port_first_access", build_port_first_access),
    ]

    # Replay the cases that this generator writes
    # Other folders in tests/cases, such as the sign-off command's own cases,
    # are not bench cases and are left alone.
    if options.check:
        names = [name for name, _ in builders if not options.cases or name in options.cases.split(",")]
        missing = [name for name in names if not os.path.isdir(os.path.join(options.out, name))]
        for name in missing:
            print(f"check FAIL: case {name} has no folder in {options.out}")
        names = [name for name in names if name not in missing]
        if not names:
            print("check FAIL: no cases found")
            sys.exit(1)
        failures = len(missing) + sum(check_case(os.path.join(options.out, n), options.num_taps, options.port_registers)
                                      for n in names)
        print(f"check {'PASS' if failures == 0 else 'FAIL'} ({len(names) + len(missing)} cases, {failures} failures)")
        sys.exit(1 if failures else 0)

    wanted = set(filter(None, options.cases.split(",")))
    total = 0
    failures = 0
    outputs_by_case = {}
    r2_binding = None
    for name, builder in builders:
        if wanted and name not in wanted and not (name == "r2_order_a" and "r2_order_b" in wanted):
            continue
        if name == "r2_order_b":
            case = build_r2(options, "b", r2_binding)
        else:
            case = builder(options)
            if name == "r2_order_a":
                r2_binding = case.binding
        case.port_registers = case.port_registers or options.port_registers
        cycles, problems, results, timing = generate(case, options)
        outputs_by_case[name] = {c: [p["outputs"] for p in parts] for c, parts in results.items()}
        total += cycles
        failures += len(problems)

    # Hold the paired cases to identical outputs
    for first, second, channels in (("r2_order_a", "r2_order_b", range(4)), ("r3_search_a", "r3_search_b", [3])):
        if first in outputs_by_case and second in outputs_by_case:
            for channel in channels:
                same = outputs_by_case[first][channel] == outputs_by_case[second][channel]
                print(f"pair {first}/{second} ch{channel}: outputs {'identical' if same else 'DIFFER'}")
                if not same:
                    failures += 1

    # Hold the handover case to other outputs than its copy without the bound
    if "eco_handover" in outputs_by_case and "eco_handover_off" in outputs_by_case:
        for channel in sorted(HANDOVER_STEPS):
            same = outputs_by_case["eco_handover"][channel] == outputs_by_case["eco_handover_off"][channel]
            print(f"pair eco_handover/eco_handover_off ch{channel}: outputs {'SAME' if same else 'differ'}")
            if same:
                failures += 1

    print(f"total {total} cycles over {len(outputs_by_case)} cases")
    if failures:
        print(f"gen_cases FAIL ({failures} problems)")
        sys.exit(1)
    print("gen_cases PASS")


if __name__ == "__main__":
    main()
