#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Generates the testbench case folders
# =============================================================================

import argparse
import bisect
import itertools
import math
import os
import random
import sys

import rake
from builder import EARLIEST, RUN, STEP, TRACK, CaseBuilder, pool, run_profile, signal_chip
from codes import ovsf_value
from downlink import Downlink, Path, Segment
from rake import (ADDR_DPCH, ADDR_FINGERS, ADDR_ID, ADDR_NCO_FREQ, ADDR_PTR, ADDR_REPORT_EN, ADDR_TRACK_CFG,
                  ADDR_WEIGHT_CFG, ADDR_WRITE_CHIP, HALF_SAMPLE, ONE_SAMPLE, Profile, RakeModel)

RUNS = ["workload", "capacity", "idle", "tracking", "reset_core", "reset_sample", "host", "backpressure",
        "limits", "seed", "window", "steps", "queue", "strength", "reset_rounds", "rereference"]
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
PLAN = Profile("plan", 3, 7, 2, 10, 5, 3, 2, 2, 1, 5, 8, 2, 21)
OVERLOAD_PERIOD_PS = 31000
OVERLOAD_CHIPS = 480
OVERLOAD_READS = 5
CODE_NUMBERS = {"workload": 16 * 37, "capacity": 16 * 101, "idle": 16 * 5, "tracking": 16 * 222,
                "reset_core": 16 * 64, "reset_sample": 16 * 300, "host": 16 * 12, "backpressure": 16 * 411,
                "limits": 16 * 77}


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def aligned_offset(paths, fresh_chip, before, modulus, base, nco_freq=HALF_SAMPLE):
    """Frame offset that puts a symbol boundary just after the first fresh chip of every path."""
    latest = max(math.ceil(signal_chip(path, fresh_chip + 1, 0, nco_freq)) for path in paths)
    return base + (-(latest + before)) % modulus


def aligned_run_chip(builder, paths, earliest, before, modulus):
    """First chip at or after earliest whose RUN start puts a boundary just after every first fresh chip."""
    offset = builder.downlink.frame_offset
    for chip in range(earliest, earliest + 2 * modulus):
        latest = max(math.ceil(builder.signal_chip(path, chip + 3)) for path in paths)
        if (latest + before + offset) % modulus == 0:
            return chip
    raise RuntimeError("no aligned start chip")


def plan(builder):
    return run_profile((builder.case_input(), PLAN))


def timing(builder):
    return RakeModel(builder.case_input(), PLAN)


def index_after(builder, time):
    model = timing(builder)
    index = 1
    while model.gate_time(index) < time:
        index += 1
    return index


def first_event(result, kind, finger, after=-1e9):
    for time, event, index, _ in result.events:
        if event == kind and index == finger and time > after:
            return time
    raise RuntimeError(f"finger {finger} has no {kind} event")


def first_store(result, finger, after=-1e9):
    return first_event(result, "store", finger, after)


def all_open(builder, result, fingers, after=-1e9):
    """rx index just after every listed finger has stored its first symbol."""
    return index_after(builder, max(first_store(result, finger, after) for finger in fingers)) + 4


def quiet_index(builder, result, index, kinds=("end", "store", "form"), fingers=None, margin=80.0, span=0.0):
    """First rx index at or after index whose host action lies clear of the listed events."""
    model = timing(builder)
    times = sorted(time for time, kind, finger, _ in result.events
                   if kind in kinds and (fingers is None or finger in fingers))
    for _ in range(4000):
        start = model.gate_time(index)
        position = bisect.bisect_left(times, start - margin)
        if position == len(times) or times[position] > start + span + margin:
            return index
        index += 1
    raise RuntimeError(f"{builder.name}: no quiet sample index")


def stored_between_forms(result, time):
    """Symbols stored since the last combined symbol before time."""
    count = 0
    for event_time, kind, _, _ in result.events:
        if event_time >= time:
            break
        if kind == "form":
            count = 0
        elif kind == "store":
            count += 1
    return count


def weight_config(shift, filter_kf=1):
    return (shift << 8) | filter_kf


def final_reads(builder, index, fingers, exact_fingers=()):
    builder.read(index, rake.ADDR_WRITE_CHIP, 10)
    for finger in fingers:
        builder.read(index, ADDR_FINGERS + 4 * finger, 4, live=finger not in exact_fingers)


def step_shift(result, before):
    """Net positions that common steps decided before a time have moved every path in the banks."""
    return sum(1 if "+1" in text else -1 for time, text in result.trace if text.startswith("step") and time < before)


def quiet_stop(builder, chip):
    """Last chip at or before chip with no deciding symbol end of a live finger in rounds chip - 1 to chip + 2."""
    result = plan(builder)
    starts = [(time, number) for time, kind, _, number in result.events if kind == "round"]
    times = [time for time, _ in starts]
    last_store = {}
    gating = {}
    for time, kind, finger, number in result.events:
        if kind == "store":
            last_store[number] = finger
        elif kind == "form":
            gating[number] = last_store.get(number)
    busy = set()
    for time, kind, finger, number in result.events:
        if kind == "end" and finger in builder.uncertain and gating.get(number, finger) == finger:
            busy.add(starts[bisect.bisect_right(times, time) - 1][1])
    for candidate in range(chip, chip - 600, -1):
        if not busy & set(range(candidate - 1, candidate + 3)):
            return candidate
    raise RuntimeError(f"{builder.name}: no quiet stop chip")


def stop_and_read(builder, chip, fingers, exact_fingers=None):
    chip = quiet_stop(builder, chip)
    if exact_fingers is None:
        exact_fingers = () if builder.flags & 2 else builder.exact
    adjust = 0
    if builder.flags & 2:
        # Each common step moves the chip grid by half a sample
        result = plan(builder)
        adjust = -int(round(step_shift(result, timing(builder).gate_time(builder.stop_at(chip))) / 2))
    index = builder.stop_run(chip, adjust)
    final_reads(builder, index + 40, fingers, exact_fingers)
    return index


def live_assign(builder, index, finger, path, lag, phase=0, shift=0):
    """Assign a finger in mid-stream so that its lag (path delay plus on-time delay) is about lag."""
    delay = int(round(lag - path.delay))
    read_chip = builder.round_estimate(index) - delay
    builder.assign(index, finger, path, read_chip, phase, shift=shift)
    builder.uncertain.add(finger)
    builder.exact.discard(finger)
    return delay


def assign_before_pilot(builder, index, finger, path, lag, boundary, lead=8):
    """First rx index at or after index for a live assignment whose first chip lies lead chips before boundary."""
    delay = int(round(lag - path.delay))
    offset = builder.downlink.frame_offset
    for candidate in range(index, index + 8 * 600):
        read_chip = builder.round_estimate(candidate) - delay
        chip = builder.signal_chip(path, read_chip) + offset
        if chip >= boundary - lead:
            live_assign(builder, candidate, finger, path, lag)
            return candidate
    raise RuntimeError(f"{builder.name}: no assignment index before chip {boundary}")


def pilot_start_index(builder, index, path, lag, boundary):
    """First rx index at or after index for a live assignment whose first chip is boundary or a later pilot start."""
    delay = int(round(lag - path.delay))
    for candidate in range(index, index + 8 * 600):
        _, chip = builder.placement(path, builder.round_estimate(candidate) - delay)
        if chip % 256 == 0 and chip >= boundary:
            return candidate
    raise RuntimeError(f"{builder.name}: no assignment index at a pilot start after chip {boundary}")


# -----------------------------------------------------------------------------
# Common stream: every finger assigned while RUN is 0, so that each on-time delay is exact
# -----------------------------------------------------------------------------

def setup_chip(count, fingers):
    """First chip in whose middle RUN can rise after count assignments written at the start."""
    # The slow profile takes about 45 + NUM_FINGERS cycles per assignment, from 200 cycles before sample 0
    return math.ceil((count * (45 + fingers) - 73) / 27.6)


def legal_start(delays, run_chip):
    return all(8 <= (delay - run_chip - 1) % 512 <= 496 for delay in delays)


def stream_case(name, fingers, seed, sf_log2, paths, chips, specs, *, run_chip=24, ovsf=3, shift=5, period=65104,
                before=6, symbol_base=1000, control=TRACK, nco_freq=HALF_SAMPLE, track_cfg=0x30):
    """specs: (finger, path index, on-time delay, phase), all assigned at the start with RUN at 0.

    TRACK is set by default, so that every decided move is made or refused for range."""
    delays = [spec[2] for spec in specs]
    run_chip = max(run_chip, setup_chip(len(specs), fingers))
    while not legal_start(delays, run_chip):
        run_chip += 1
    used = [paths[spec[1]] for spec in specs]
    modulus = max(256, 1 << sf_log2)
    base = 38400 * (3 + seed % 5) + 256 * (seed % 40)
    offset = aligned_offset(used, run_chip + 2, before, modulus, base, nco_freq)
    downlink = Downlink(seed=seed, code_number=CODE_NUMBERS.get(name, 16 * (seed % 512)), frame_offset=offset,
                        symbol_base=symbol_base, segments=[Segment(0, sf_log2, ovsf)], paths=paths)
    samples = int(chips * 8 * nco_freq / rake.ONE_SAMPLE)
    builder = CaseBuilder(name, fingers, downlink, samples, period, nco_freq)
    if nco_freq != HALF_SAMPLE:
        builder.write(0, ADDR_NCO_FREQ, [nco_freq])
    builder.write(0, ADDR_DPCH, [sf_log2])
    builder.write(0, ADDR_WEIGHT_CFG, [weight_config(shift)])
    builder.write(0, ADDR_TRACK_CFG, [track_cfg])
    for finger, path_index, delay, phase in specs:
        builder.assign(0, finger, paths[path_index], run_chip + 1 - delay, phase)
        builder.exact.add(finger)
    builder.start_run(run_chip, RUN | control)
    builder.run_chip = run_chip
    return builder


def lag_specs(paths, lags, phases=(0,)):
    """Specs for fingers on the paths in turn, at the given lags (path delay plus on-time delay)."""
    specs = []
    for position, lag in enumerate(lags):
        path_index = position % len(paths)
        phase = phases[(position // len(paths)) % len(phases)]
        delay = int(round(lag - paths[path_index].delay))
        specs.append((position, path_index, delay, phase))
    return specs


def standard_paths():
    return [Path(10.30, (0.80 + 0.30j, -0.40 + 0.70j)),
            Path(12.85, (0.45 - 0.35j, 0.50 + 0.20j)),
            Path(17.60, (-0.30 + 0.35j, 0.25 - 0.45j)),
            Path(21.15, (0.20 + 0.15j, -0.25 - 0.10j))]


STREAM_NOTE = ("Every finger is assigned while RUN is 0, so its on-time delay is exact. The finger with the "
               "smallest lag opens the combiner alone; the others find their first symbol behind the combiner's "
               "next index and join at that index.")


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_workload(n, name="workload", period=65104, chips=700):
    paths = standard_paths()
    base = 44 + max(0, setup_chip(n, n) - 24)
    lags = [base + 4 * position + paths[position % 4].delay % 1 for position in range(n)]
    specs = lag_specs(paths, lags, phases=(0, 1, -1, 2))
    builder = stream_case(name, n, 101 if name == "workload" else 202, 4, paths, chips, specs, shift=5,
                          period=period)
    builder.note(f"{n} fingers on four paths at SF 16, lags {lags[0]:.1f} to {lags[-1]:.1f} chips in steps of 4, "
                 f"RUN and TRACK from chip {builder.run_chip}; fingers placed off their paths move toward them. "
                 + STREAM_NOTE)
    result = plan(builder)
    opened = all_open(builder, result, [spec[0] for spec in specs])
    if name == "capacity":
        start = builder.run_at(builder.run_chip) + 4 * 100
        length = int(4 * 620)
        builder.window = (start, length)
        for finger in range(n):
            builder.read(start, ADDR_FINGERS + 4 * finger + 1, live=True)
        builder.read(start, rake.ADDR_LOST_COUNT, 2)
        for finger in range(n):
            builder.read(start + length, ADDR_FINGERS + 4 * finger + 1, live=True)
        builder.read(start + length, rake.ADDR_LOST_COUNT, 2)
        builder.note(f"Measurement window: samples {start} to {start + length} (620 chips); every finger's "
                     f"F_CHIPS is read at both ends, LOST_COUNT and SAMPLE_DROPS at both ends. All fingers "
                     f"despread from the start of the window and combine from sample {opened}.")
        stop_chip = builder.chip_at(start + length) + 30
    else:
        for step in range(1, 3):
            builder.read(opened + step * 4 * 100, rake.ADDR_WRITE_CHIP, 10, live=True)
        stop_chip = chips - 30
    stop_and_read(builder, stop_chip, range(n))
    return builder


def run_window(n, seed=1306):
    paths = standard_paths()
    base = 44 + max(0, setup_chip(n, n) - 24)
    specs = []
    late_finger = n - 1
    for finger in range(late_finger):
        path_index = 0 if finger == 0 else 1 + (finger - 1) % 3
        phase = 0 if finger == 8 else (0, 1, -1, 2)[((finger + 2) // 3) % 4]
        lag = base + 4 * finger + paths[path_index].delay % 1
        specs.append((finger, path_index, int(round(lag - paths[path_index].delay)), phase))
    builder = stream_case("window", n, seed, 4, paths, 1500, specs, shift=5, track_cfg=0x71)
    builder.note(f"Finger 0 runs alone on the strongest path, fingers 1 to {n - 2} on the three weaker paths, at "
                 f"SF 16 with lags in steps of 4 chips, RUN and TRACK from chip {builder.run_chip}. TRACK_CFG has "
                 f"WINDOW 1 and THRESHOLD 7, so every decision sums two pilot symbols, F_STRENGTH shows both, and "
                 f"a small early-late difference decides a move. The fingers start up to two positions off their "
                 f"paths, finger 8 on its own. Finger 0 is more than one eighth stronger than any other, so it ends as the "
                 f"reference. " + STREAM_NOTE)
    result = plan(builder)
    opened = all_open(builder, result, [spec[0] for spec in specs])

    # Late finger whose first chip is the first chip of a pilot symbol
    late_path = paths[2]
    late_lag = late_path.delay + base + 40
    offset = builder.downlink.frame_offset
    boundary = 256 * math.ceil((builder.chip_at(opened + 4 * 40) - late_lag + offset) / 256)
    assign = pilot_start_index(builder, opened + 4 * 40, late_path, late_lag, boundary)
    live_assign(builder, assign, late_finger, late_path, late_lag)
    builder.read(assign + 4 * 300, ADDR_FINGERS + 4 * late_finger, live=True)
    builder.note(f"Finger {late_finger} is assigned at sample {assign} with its first chip on a pilot boundary, so "
                 f"its first pilot symbol is complete and gives its estimate.")
    for step in range(1, 4):
        builder.read(opened + step * 4 * 256, rake.ADDR_WRITE_CHIP, 10, live=True)
    stop_and_read(builder, 1470, range(n))
    return builder


def commit_offsets(result):
    """(time, finger, offset of the early sample after P) of every re-base commit, in time order."""
    commits = []
    for time, text in result.trace:
        words = text.split()
        if words[2:4] == ["commits", "re-base"] and "early" in words:
            commits.append((time, int(words[1]), int(words[words.index("sample") + 1])))
    return commits


def run_steps(n, phase=3):
    paths = standard_paths()
    reference = 0
    passengers = list(range(1, n))

    def build(displacement, offsets):
        specs = [(reference, 0, 46, displacement)]
        for position, finger in enumerate(passengers):
            path_index = 1 + position % 3
            delay = int(round(60 + 6 * position + finger % 2 + paths[0].delay - paths[path_index].delay))
            specs.append((finger, path_index, delay, offsets.get(finger, 0)))
        return stream_case("steps", n, 1313, 4, paths, 2000, specs, shift=5, control=EARLIEST), specs

    def enable_steps(builder):
        result = plan(builder)
        first = first_event(result, "decide", reference)
        second = first_event(result, "decide", reference, first + 100)
        enable = quiet_index(builder, result, index_after(builder, (first + second) / 2), kinds=("decide",))
        builder.control(enable, RUN | STEP | EARLIEST)
        return enable

    # The reference's pointer sits at the given phase, so the steps that bring it to 0 are known
    builder, _ = build(0, {})
    position, _ = builder.placement(paths[0], builder.run_chip + 1 - 46)
    displacement = (phase - position) % 8
    displacement = displacement - 8 if displacement > 4 else displacement

    # Each passenger is placed off its path so that, at the first step, its early sample lies 6 positions
    # after P in the chip that commits the re-base and 2 positions before P in the chip before
    builder, _ = build(displacement, {})
    enable_steps(builder)
    first_commits = {}
    for _, finger, offset in commit_offsets(plan(builder)):
        first_commits.setdefault(finger, offset)
    offsets = {finger: (6 - first_commits[finger] + 4) % 8 - 4 for finger in passengers}
    builder, specs = build(displacement, offsets)
    builder.exact_symbols = False
    builder.flags = 2 | 4
    enable = enable_steps(builder)
    delays = [spec[2] for spec in specs[1:]]
    builder.note(f"TRACK is 0, so no finger moves and every pointer changes only by the common steps. REF_MODE is "
                 f"earliest. Finger {reference} runs on the earliest path with its on-time pointer at phase {phase} "
                 f"and is the reference; STEP is set at sample {enable}, after its first decision, and {phase} "
                 f"common steps bring its phase to 0. Fingers 1 to {n - 1} run on the other paths at on-time delays "
                 f"of {min(delays)} to {max(delays)} chips, so each holds the re-base of a step for about that many "
                 f"rounds. Odd-numbered fingers sit one chip further back, so that the chips despread before each "
                 f"pilot boundary differ in parity between neighbours. Each finger is placed up to half a chip off "
                 f"its path, so that at the first step its early sample reaches P in the chip after the one in "
                 f"which it lies 2 positions before P.")
    result = plan(builder)
    steps = [time for time, text in result.trace if text.startswith("step")]
    if len(steps) != phase:
        raise RuntimeError(f"steps: {len(steps)} common steps for phase {phase}")

    # F_STATE of each passenger every second sample around its first commit, so that the bench sees the round
    # in which each re-base commits and can check that all of them agree on one position P
    first_commits = {}
    for time, finger, _ in commit_offsets(result):
        first_commits.setdefault(finger, time)
    reads = []
    for time in steps:
        index = index_after(builder, time) + 4 * 15
        reads.extend((index, finger) for finger in passengers)
    for finger in passengers:
        first = index_after(builder, first_commits[finger] - 70)
        last = index_after(builder, first_commits[finger] + 40)
        reads.extend((index, finger) for index in range(first, last + 1, 2))
    for index, finger in sorted(reads):
        builder.read(index, ADDR_FINGERS + 4 * finger, live=True)
    builder.note(f"F_STATE of fingers 1 to {n - 1} is read 15 chips after each common step, while they hold its "
                 f"re-base. Around the first commit of each, it is also read every second sample, from 70 core "
                 f"cycles before to 40 after, so that the testbench sees the last pointer with the re-base pending "
                 f"and the first without it, and checks that every re-base of the first step committed in the "
                 f"chip in which the early sample reached one common position P. The final reads are exact for "
                 f"fingers 1 to {n - 1}, because without moves their pointers depend only on the chips despread "
                 f"and the steps.")
    last_read = max(index for index, _ in reads)
    stop_chip = max(builder.chip_at(index_after(builder, steps[-1])) + 110, builder.chip_at(last_read) + 20)
    stop_and_read(builder, stop_chip, [reference] + passengers, exact_fingers=passengers)
    return builder


def run_capacity(n):
    return run_workload(n, name="capacity", period=62004, chips=870)


def run_idle(n):
    paths = standard_paths()[:3]
    lags = [46 + 5 * position + paths[position].delay % 1 for position in range(3)]
    specs = lag_specs(paths, lags, phases=(0,))
    builder = stream_case("idle", n, 303, 4, paths, 2000, specs, shift=5)
    fingers = [spec[0] for spec in specs]
    builder.note(f"Fingers {fingers[0]} to {fingers[-1]} run at SF 16 from chip {builder.run_chip}. " + STREAM_NOTE)
    result = plan(builder)
    opened = all_open(builder, result, fingers)

    # DRX entry with symbols stored and one on offer, placed so that the exit needs no wait for a pilot boundary.
    # DRX idle is held one pilot period longer than entry and exit need, so that it stays quiet for several
    # thousand core cycles after the last symbol, as the idle power measurement needs.
    exit_specs = [(fingers[0], 0, 30, 0), (fingers[2], 2, 34, 0)]
    exit_paths = [paths[spec[1]] for spec in exit_specs]
    held = 256
    exit_chip = aligned_run_chip(builder, exit_paths, builder.chip_at(opened) + 4 + 165 + held, 6, 256)
    entry = quiet_index(builder, result, builder.run_at(exit_chip - 165 - held), kinds=("form",), margin=60.0)
    window = 4 * 100
    builder.fields["sym_window"] = (entry, window)
    release = quiet_index(builder, result, entry + 4 * 60, kinds=("end", "store"), margin=60.0)
    for finger in fingers:
        builder.release(release, finger)
    stop_chip = builder.chip_at(release) + 4
    stop = builder.stop_run(stop_chip)
    builder.read(stop + 20, rake.ADDR_WRITE_CHIP, 10)
    setup = entry + 4 * (150 + held)
    model = timing(builder)
    last_symbol = plan(builder).symbol_times[-1]
    quiet = model.gate_time(setup) - last_symbol
    if quiet < 4000:
        raise RuntimeError(f"idle: DRX idle is quiet for only {quiet:.0f} core cycles")
    builder.note(f"sym_ready is low from sample {entry} for {window} samples. Every finger is released at sample "
                 f"{release} and RUN cleared at {stop}, while the queue holds four symbols and the regions hold "
                 f"more; the released fingers' symbols are combined and delivered after sym_ready returns. DRX "
                 f"idle then lasts until the exit's first write at sample {setup}, with samples flowing and no "
                 f"symbol stored or on offer for about {quiet:.0f} core cycles.")

    # DRX exit: two fingers whose first chips were written before DRX
    for finger, path_index, delay, phase in exit_specs:
        read_chip = exit_chip + 1 - delay
        check = (stop_chip - builder.placement(paths[path_index], read_chip, phase)[0] // 8) % 512
        if not 8 <= check <= 500:
            raise RuntimeError(f"idle: exit delay {check} is refused")
        builder.assign(setup, finger, paths[path_index], read_chip, phase)
        builder.exact.add(finger)
    builder.start_run(exit_chip, RUN | TRACK)
    builder.note(f"DRX exit: fingers {exit_specs[0][0]} and {exit_specs[1][0]} are assigned while RUN is 0 with "
                 f"on-time delays of exactly 30 and 34 chips, so their first chips hold samples from before DRX "
                 f"and must be discarded; RUN is set at sample {builder.run_at(exit_chip)}.")
    result = plan(builder)
    reopened = all_open(builder, result, [spec[0] for spec in exit_specs], after=timing(builder).gate_time(setup))
    stop_and_read(builder, builder.chip_at(reopened) + 80, fingers)
    return builder


def run_reset(n, which):
    paths = standard_paths()[:3]
    name = "reset_core" if which == "core" else "reset_sample"
    if which == "core":
        lags = [44 + 5 * position + paths[position].delay % 1 for position in range(3)]
    else:
        lags = [44 + 7 * position + paths[position % 3].delay % 1 for position in range(4)]
    specs = lag_specs(paths, lags, phases=(0, 1))
    fingers = [spec[0] for spec in specs]
    builder = stream_case(name, n, 404 if which == "core" else 505, 4, paths, 2000, specs, shift=5)
    builder.note(f"Fingers {fingers[0]} to {fingers[-1]} run at SF 16 from chip {builder.run_chip}, lags "
                 f"{lags[0]:.1f} to {lags[-1]:.1f} chips. " + STREAM_NOTE)
    result = plan(builder)
    opened = all_open(builder, result, fingers)
    builder.read(opened, rake.ADDR_ASSIGNED)
    result = plan(builder)

    # Reset in mid-traffic, clear of symbol traffic
    kinds = ("form",) if which == "core" else ("end", "store", "form")
    at = quiet_index(builder, result, opened + 4 * 24, kinds=kinds, margin=60.0)
    model = timing(builder)
    while which == "sample" and stored_between_forms(result, model.gate_time(at)) < 2:
        at = quiet_index(builder, result, at + 1, kinds=kinds, margin=60.0)
    length = 6 if which == "core" else 10
    builder.fields["core_reset" if which == "core" else "sample_reset"] = (at, length)
    builder.origin = at + length
    builder.note(f"{'rst_n' if which == 'core' else 'sample_rst_n'} is asserted at sample {at} for {length} "
                 f"sample cycles; sample {at + length} starts the new timeline.")

    # First access after the reset
    after = at + length
    if which == "sample":
        stored = stored_between_forms(result, model.gate_time(at))
        builder.read(after, rake.ADDR_WRITE_CHIP + 1, 7)
        for finger in fingers:
            builder.read(after, ADDR_FINGERS + 4 * finger, live=True)
        builder.note(f"The reset falls where the fingers with smaller lags have stored {stored} symbols that the "
                     f"combiner has not reached, so the FLUSH report and FLUSHED count them. The first request "
                     f"after the reset reads ASSIGNED to REPORT_DROPS and every finger's state (out of lock). RUN "
                     f"stays 1, so the resampler restarts with the new timeline; it is cleared after chip 12.")
        written = 12
        builder.stop_run(written)
        configure = builder.stop_at(written) + 8
    else:
        builder.read(after, ADDR_ID, 7)
        builder.read(after, rake.ADDR_WRITE_CHIP, 10)
        builder.write(after, ADDR_DPCH, [4])
        builder.write(after, ADDR_WEIGHT_CFG, [weight_config(5)])
        builder.write(after, ADDR_TRACK_CFG, [0x30])
        builder.note("After the core reset the script reads the reset values, then configures again.")
        written = 0
        configure = after + 8

    # Restart: two fingers assigned while RUN is 0
    restart_specs = [(fingers[1], 1, 24, 0), (fingers[0], 0, 34, 0)]
    restart_paths = [paths[spec[1]] for spec in restart_specs]
    earliest = builder.chip_at(configure) + 20
    while not legal_start([delay - written for _, _, delay, _ in restart_specs], earliest):
        earliest += 1
    run_chip = aligned_run_chip(builder, restart_paths, earliest, 6, 256)
    while not legal_start([delay - written for _, _, delay, _ in restart_specs], run_chip):
        run_chip = aligned_run_chip(builder, restart_paths, run_chip + 1, 6, 256)
    for finger, path_index, delay, phase in restart_specs:
        builder.assign(configure, finger, paths[path_index], run_chip + 1 - delay, phase)
        builder.exact.add(finger)
    builder.start_run(run_chip, RUN | TRACK)
    builder.note(f"Restart: fingers {restart_specs[0][0]} and {restart_specs[1][0]} are assigned while RUN is 0 "
                 f"with on-time delays of exactly 24 and 34 chips; RUN is set at sample {builder.run_at(run_chip)}.")
    result = plan(builder)
    reopened = all_open(builder, result, [spec[0] for spec in restart_specs],
                        after=timing(builder).gate_time(configure))
    stop_and_read(builder, builder.chip_at(reopened) + 80, fingers)
    return builder


def run_host(n):
    paths = standard_paths()[:2]
    run_chip = 70
    anchor_delay = 50
    anchor_finger = 7
    offset = aligned_offset([paths[1]], run_chip + 2, 6, 256, 38400 * 2 + 5120)
    downlink = Downlink(seed=606, code_number=CODE_NUMBERS["host"], frame_offset=offset, symbol_base=4000,
                        segments=[Segment(0, 2, 1)], paths=paths)
    builder = CaseBuilder("host", n, downlink, 4 * 1200)
    builder.fields["host_stall"] = 30
    builder.fields["stall_seed"] = 77
    region = 512 // ((n + 3) // 4)
    at = 0

    # Reset values and packet forms
    builder.read(at, ADDR_ID, 7)
    builder.read(at, ADDR_PTR, 7)
    builder.read(at, rake.ADDR_WRITE_CHIP, 10)
    for first in range(0, n, 4):
        builder.read(at, ADDR_FINGERS + 4 * first, 4 * min(4, n - first))
    builder.ping(at, 0)
    builder.ping(at, 9)
    builder.ping(at, 200)
    for opcode in (0, 4, 9, 15):
        builder.bad_request(at, (opcode << 28) | (builder.next_tag() << 24) | (1 << 16) | 0x0002, rake.BAD_OPCODE)
    builder.read(at, ADDR_ID, 0, expect=rake.BAD_COUNT)
    builder.read(at, ADDR_ID, 17, expect=rake.BAD_COUNT)
    builder.write(at, rake.ADDR_CTRL, [], count=0, expect=rake.BAD_COUNT)
    builder.write(at, ADDR_REPORT_EN, [0x0] * 17, expect=rake.BAD_COUNT)
    builder.read(at, ADDR_REPORT_EN)
    for address in (0x0007, 0x0018, 0x0030, ADDR_FINGERS + 4 * n):
        builder.read(at, address, expect=rake.BAD_ADDRESS)
    builder.read(at, 0x0005, 4, expect=rake.BAD_ADDRESS)
    builder.read(at, 0xFFFE, 4, expect=rake.BAD_ADDRESS)
    builder.write(at, 0xFFFF, [0, 0], expect=rake.BAD_ADDRESS)
    for address, value in ((0x0008, 1), (ADDR_ID, 0x12345678), (ADDR_WRITE_CHIP, 5), (ADDR_FINGERS, 5)):
        builder.write(at, address, [value], expect=rake.BAD_ADDRESS)

    # Values and their legal ranges
    for value in (0x3FFFFFF, 0xC000000, rake.NCO_FREQ_MIN - 1, rake.NCO_FREQ_MAX + 1):
        builder.write(at, ADDR_NCO_FREQ, [value], expect=rake.BAD_VALUE)
    builder.write(at, ADDR_NCO_FREQ, [0xF8000001])
    builder.read(at, ADDR_NCO_FREQ)
    builder.write(at, ADDR_NCO_FREQ, [0x8000000])
    builder.write(at, ADDR_DPCH, [1], expect=rake.BAD_VALUE)
    builder.write(at, ADDR_DPCH, [10], expect=rake.BAD_VALUE)
    builder.write(at, ADDR_TRACK_CFG, [0x35], expect=rake.BAD_VALUE)
    builder.write(at, ADDR_NCO_FREQ, [0xC000000, 0x9, 0xFF74], expect=rake.BAD_VALUE)
    builder.read(at, ADDR_NCO_FREQ, 3)
    builder.write(at, ADDR_DPCH, [2, 0x30, 0xFFFFF2FE, 0xFFFFFFFA])
    builder.read(at, ADDR_DPCH, 4)
    builder.write(at, rake.ADDR_CTRL, [0xFFFFFFFE])
    builder.read(at, rake.ADDR_CTRL)
    builder.write(at, rake.ADDR_CTRL, [0x0])
    builder.write(at, ADDR_PTR, [0xFFFFFFFF] * 7)
    builder.read(at, rake.ADDR_CMD, 8)
    builder.command(at, 0, 0, expect=rake.BAD_VALUE)
    builder.command(at, 3, 0, expect=rake.BAD_VALUE)
    builder.command(at, 1, n, expect=rake.BAD_VALUE)
    builder.command(at, 1, 31, expect=rake.BAD_VALUE)
    builder.command(at, 2, n, expect=rake.BAD_VALUE)
    builder.write(at, ADDR_REPORT_EN, [0xF])
    builder.note("Malformed packets: opcodes 0, 4, 9 and 15, read and write counts of 0 and 17, unmapped "
                 "addresses (0x0007, 0x0018, 0x0030, first finger register above NUM_FINGERS), a read across "
                 "an unmapped address, a read and a write that run past 0xFFFF, writes to read-only registers, "
                 "and out-of-range values (NCO_FREQ one below and one above its legal range).")

    # Assignment checks while RUN is 0 (W = 0)
    sf = 4
    base_chip = 80000

    def stage(pointer, chip, symbol=None, frame_chip=None, ovsf=None):
        values = downlink.assignment(chip)
        staging = [pointer & 0xFFF, values["x_state"], values["y_state"], values["x_frame"],
                   values["frame_chip"] if frame_chip is None else frame_chip,
                   values["symbol"] if symbol is None else symbol, values["ovsf"] if ovsf is None else ovsf]
        builder.write(at, ADDR_PTR, staging)

    stage(412 * 8, base_chip)
    builder.command(at, 1, 0)
    builder.command(at, 1, 0, expect=rake.BUSY)
    for delay, finger, expect in ((7, 1, rake.RANGE), (8, 1, 0), (500, 2, 0), (501, 3, rake.RANGE)):
        stage(((512 - delay) % 512) * 8 + 3, base_chip)
        builder.command(at, 1, finger, expect=expect)
    stage(412 * 8, base_chip, frame_chip=38400)
    builder.command(at, 1, 3, expect=rake.BAD_VALUE)
    stage(412 * 8, base_chip, ovsf=sf)
    builder.command(at, 1, 3, expect=rake.BAD_VALUE)
    limit = (region - 6) * sf
    symbol = downlink.symbol_index(base_chip)
    frame_chip = base_chip % 38400
    stage(412 * 8, base_chip, symbol=(symbol + limit // sf) & 0xFFFF)
    builder.command(at, 1, 3)
    stage(412 * 8, base_chip, symbol=(symbol - limit // sf) & 0xFFFF, frame_chip=(frame_chip - 1) % 38400)
    builder.command(at, 1, 4, expect=rake.SPREAD)
    above = (symbol * sf + frame_chip % sf + limit + 1) & 0xFFFFFF
    stage(412 * 8, base_chip, symbol=(above // sf) & 0xFFFF, frame_chip=frame_chip - frame_chip % sf + above % sf)
    builder.command(at, 1, 4, expect=rake.SPREAD)
    builder.read(at, rake.ADDR_ASSIGNED)
    builder.write(at, ADDR_DPCH, [3], expect=rake.BUSY)
    builder.read(at, ADDR_FINGERS, 16)
    for finger in range(4):
        builder.release(at, finger)
    builder.release(at, 5)
    builder.read(at, rake.ADDR_ASSIGNED)
    builder.note(f"With RUN at 0, WRITE_CHIP is 0, so the on-time delays of the RANGE checks are exact: 7 and 501 "
                 f"are refused, 8 and 500 accepted. The SPREAD limit is (R - 6) x SF = {limit} chips: a progress "
                 f"difference of exactly {limit} is accepted and one of {limit + 1} is refused, above and below. "
                 f"FRAME_CHIP 38400 and "
                 f"OVSF = SF give BAD_VALUE, a second assignment of finger 0 BUSY, a DPCH write while fingers are "
                 f"assigned BUSY.")

    # Staging writes in the same packet as CMD: the assignment uses the old staging values
    stage(412 * 8, base_chip)
    builder.write(at, rake.ADDR_CMD, [(6 << 8) | 1, 0x123, 1, 2, 3, 4, 5, 6])
    builder.read(at, ADDR_FINGERS + 24, 4)
    builder.read(at, ADDR_PTR, 7)
    builder.release(at, 6)
    builder.note("A write of eight words at CMD assigns finger 6 from the staging values written before it and "
                 "then writes new staging values.")

    # Live part at SF 4: anchor with RUN, then a finger 30 chips ahead that is later released
    builder.write(at, ADDR_DPCH, [2])
    builder.write(at, ADDR_WEIGHT_CFG, [weight_config(2)])
    builder.assign(at, anchor_finger, paths[1], run_chip + 1 - anchor_delay)
    builder.exact.add(anchor_finger)
    builder.start_run(run_chip, RUN | TRACK)
    lag = paths[1].delay + anchor_delay - 30
    fresh = math.ceil(builder.signal_chip(paths[1], run_chip + 3)) + 6 + offset
    boundary = fresh + 256
    index = assign_before_pilot(builder, builder.run_at(run_chip) + 8, 3, paths[0], lag, boundary)
    builder.read(index + 4, rake.ADDR_WRITE_CHIP, 10, live=True)
    result = plan(builder)
    ahead = [detail[0] - detail[1] for _, kind, finger, detail in result.events if kind == "open" and finger == 3][0]
    builder.note(f"Finger {anchor_finger} runs at SF 4 with an on-time delay of exactly {anchor_delay} chips from "
                 f"chip {run_chip}. Finger 3 is assigned at sample {index}, just before a pilot boundary, with a "
                 f"lag 30 chips below: its first symbol is {ahead} indices ahead of the combiner, and its range "
                 f"opens there.")
    opened = all_open(builder, result, [3])

    # Release with symbols still stored, reassignment at once just ahead of the anchor
    new_lag = paths[1].delay + anchor_delay - 10
    new_delay = int(round(new_lag - paths[0].delay))
    release = opened + 4 * 8
    while True:
        read_chip = builder.round_estimate(release) - new_delay
        lead = -(builder.signal_chip(paths[0], read_chip) + offset) % 256
        if 2 <= lead <= 7 and quiet_index(builder, result, release, kinds=("end", "store"), fingers=(3,),
                                          margin=45.0) == release:
            break
        release += 1
    start = quiet_index(builder, result, release, kinds=("form",), margin=40.0)
    builder.fields["sym_window"] = (start, 4 * 600)
    builder.release(release, 3)
    live_assign(builder, release, 3, paths[0], new_lag)
    result = plan(builder)
    first_chip = builder.chip_at(release) + 8 + 256 + 16
    resume = quiet_index(builder, result, builder.boundary_sample(first_chip), kinds=("end",), fingers=(3,),
                         margin=30.0, span=45.0)
    builder.fields["sym_window"] = (start, resume - start)
    result = plan(builder)
    after = timing(builder).gate_time(release)
    combined = {number for time, kind, _, number in result.events if kind == "form" and time < after}
    stored = [number for time, kind, finger, number in result.events
              if kind == "store" and finger == 3 and time < after and number not in combined]
    held = [number for time, kind, _, number in result.events
            if kind == "form" and time > timing(builder).gate_time(resume) and number <= stored[-1]]
    if len(held) < 3:
        raise RuntimeError(f"host: finger 3 holds {len(held)} symbols when sym_ready returns")
    reopen = [detail[0] for time, kind, finger, detail in result.events
              if kind == "open" and finger == 3 and time > after][0]
    builder.note(f"Finger 3 is released at sample {release}, clear of its symbol ends, while its region holds "
                 f"symbols {stored[0]} to {stored[-1]}, none of them combined yet. It is assigned again at once to "
                 f"its path with a lag 10 chips below finger {anchor_finger}, just before a pilot boundary. sym_ready "
                 f"is low from sample {start} for {resume - start} samples, so the combiner stops with symbols "
                 f"{held[0]} to {held[-1]} of the old range still stored, and the regions fill without reaching "
                 f"their {region} entries. The first weighted symbols of the new assignment arrive while the "
                 f"region is CLOSED and are discarded. After sym_ready returns the old range is combined to its "
                 f"end and the region drains, and the new range opens at symbol {reopen}.")
    stop = stop_and_read(builder, builder.chip_at(resume) + 60, [3, anchor_finger])
    end = stop + 200
    for value in (rake.NCO_FREQ_MIN, rake.NCO_FREQ_MAX, 0x8000000):
        builder.write(end, ADDR_NCO_FREQ, [value])
        builder.read(end, ADDR_NCO_FREQ)
    builder.rx = builder.rx[:end + 8]
    builder.note("NCO_FREQ is set to both ends of its legal range only after the last symbol, because a "
                 "frequency change moves the timeline by an amount that depends on cycle timing.")
    overload_segment(builder, end + 8, [3, anchor_finger])
    return builder


def overload_segment(builder, index, fingers):
    """Chips faster than rounds after every other expectation of the run: released fingers, RUN set, NCO_FREQ
    at its lower limit and the sample clock at about twice its rate, with WRITE_CHIP read while chips drop."""
    for finger in fingers:
        builder.release(index, finger)
    run_chip = builder.chip_at(index) + 6
    start = builder.start_run(run_chip, RUN)

    # NCO_FREQ changes after RUN has taken effect, so that the chip grid of the RUN write still holds
    builder.write(start + 12, ADDR_NCO_FREQ, [rake.NCO_FREQ_MIN])
    switch = start + 24
    if OVERLOAD_PERIOD_PS >= 1 << 16 or switch >= 1 << 16:
        raise RuntimeError(f"{builder.name}: clock switch at sample {switch} to {OVERLOAD_PERIOD_PS} ps does not "
                           f"fit case.hex")
    builder.fields["clock_switch"] = (switch, OVERLOAD_PERIOD_PS)
    samples = round(OVERLOAD_CHIPS * 8 * rake.NCO_FREQ_MIN / ONE_SAMPLE)
    spacing = samples // OVERLOAD_READS
    reads = [switch + spacing * number for number in range(1, OVERLOAD_READS + 1)]
    for read in reads:
        builder.read(read, ADDR_WRITE_CHIP, 10, bounded=True)
    total = reads[-1] + 8
    if len(builder.rx) < total:
        builder.rx = builder.rx + builder.downlink.samples(total)[len(builder.rx):]

    # The NCO must keep up, one cycle for each read and one for each output, or the FIFO overflows
    chip_cycles = 8 * rake.NCO_FREQ_MIN / ONE_SAMPLE * OVERLOAD_PERIOD_PS / rake.CLK_PS
    nco_cycles = 1 + ONE_SAMPLE / rake.NCO_FREQ_MIN
    sample_cycles = OVERLOAD_PERIOD_PS / rake.CLK_PS
    if chip_cycles >= builder.fingers + 1 or nco_cycles >= sample_cycles:
        raise RuntimeError(f"{builder.name}: overload gives {chip_cycles:.2f} cycles per chip and needs "
                           f"{nco_cycles:.2f} NCO cycles per sample of {sample_cycles:.2f}")
    builder.overload = (index, switch, reads)
    names = " and ".join(str(finger) for finger in fingers)
    builder.note(f"Overload: fingers {names} are released at sample {index} "
                 f"and RUN is set again at sample {start} with no finger assigned. NCO_FREQ is set to its lower "
                 f"limit, and from sample {switch} the sample clock runs at {OVERLOAD_PERIOD_PS} ps, so a chip "
                 f"takes {chip_cycles:.2f} core cycles against a round of {builder.fingers + 1}, while the NCO, at "
                 f"one cycle per read and one per output, needs {nco_cycles:.2f} of the {sample_cycles:.2f} cycles "
                 f"of a sample and the FIFO does not overflow. A chip whose first output finds both chip buffers "
                 f"holding complete chips is dropped, and the next chip stored restarts the fresh count at 1. "
                 f"WRITE_CHIP to STEPS is read at samples {', '.join(str(read) for read in reads)}, "
                 f"{OVERLOAD_CHIPS // OVERLOAD_READS} chips apart, with the fresh count held below 32 (bits 25:21 "
                 f"unmasked and 0) while its low bits and the chip address are masked. LOST_COUNT and "
                 f"SAMPLE_DROPS must stay 0 and no LOST report may come. A design that never drops a chip shows "
                 f"a fresh count that climbs towards 512.")


def run_backpressure(n):
    paths = standard_paths()[:3]
    lags = [34 + 6 * position + paths[position].delay % 1 for position in range(3)]
    specs = lag_specs(paths, lags)
    fingers = [spec[0] for spec in specs]
    region = 512 // ((n + 3) // 4)
    builder = stream_case("backpressure", n, 707, 2, paths, 2000, specs, run_chip=12, shift=2)
    builder.note(f"Fingers {fingers[0]} to {fingers[-1]} run at SF 4 from chip {builder.run_chip}, lags "
                 f"{lags[0]:.1f} to {lags[-1]:.1f} chips. " + STREAM_NOTE)
    result = plan(builder)
    opened = all_open(builder, result, fingers)
    start = quiet_index(builder, result, opened + 4 * 8, kinds=("form",), margin=40.0)
    builder.fields["sym_window"] = (start, 4 * 2000)
    result = plan(builder)
    drops = [time for time, word in zip(result.report_times, result.reports) if (word >> 24) & 0xF == 3]
    if len(drops) != len(fingers):
        raise RuntimeError(f"backpressure: {len(drops)} drops for {len(fingers)} fingers")
    dropped = index_after(builder, max(drops))

    # Late finger: first complete pilot ends after every region has dropped
    late_finger = len(fingers)
    late_path = paths[0]
    late_lag = late_path.delay + 24
    offset = builder.downlink.frame_offset
    boundary = 256 * math.ceil((builder.chip_at(dropped) + 24 - 255 - late_lag + offset) / 256)
    assign = assign_before_pilot(builder, start + 4 * 20, late_finger, late_path, late_lag, boundary)
    result = plan(builder)
    late_open = all_open(builder, result, [late_finger])
    length = late_open + 4 * 16 - start
    builder.fields["sym_window"] = (start, length)
    builder.note(f"sym_ready is low from sample {start} for {length} samples. The queue fills, the combiner stops "
                 f"and every region fills its {region} entries and drops one symbol (DROP reports), after which "
                 f"its range is closed.")
    builder.note(f"Finger {late_finger} is assigned at sample {assign} while the combiner is stopped, so that its "
                 f"first complete pilot ends after the drops; its range opens beyond the closed ranges, so zero "
                 f"symbols fill the gap.")
    release = dropped + 8
    for finger in fingers:
        builder.release(release, finger)
    builder.note(f"The closed fingers are released at sample {release}, after their drops; the late finger keeps "
                 f"the stream going after sym_ready returns.")
    result = plan(builder)
    last = quiet_index(builder, result, late_open + 4 * 50, kinds=("end", "store"), fingers=(late_finger,),
                       margin=40.0)
    builder.release(last, late_finger)
    builder.note(f"The late finger is released at sample {last}, clear of its symbol ends, and its stored symbols "
                 f"drain.")
    stop_and_read(builder, builder.chip_at(last) + 10, fingers + [late_finger])
    return builder


def run_limits(n):
    region = 512 // ((n + 3) // 4)
    spread = (region - 6) * 4
    paths = [Path(14.125, (0.85 + 0.25j, -0.35 + 0.75j)), Path(18.65, (0.50 - 0.30j, 0.45 + 0.35j))]
    far_finger, near_finger = 0, 6
    specs = [(far_finger, 0, 500, 1), (near_finger, 1, 8, 0)]
    run_chip = 40
    while not legal_start([spec[2] for spec in specs], run_chip):
        run_chip += 1
    offset = aligned_offset(paths, run_chip + 2, 6, 512, 38400 * 4 + 2560)
    downlink = Downlink(seed=808, code_number=CODE_NUMBERS["limits"], frame_offset=offset, symbol_base=20000,
                        segments=[Segment(0, 9, 300)], paths=paths, pilot_amplitude=12.0, other_amplitude=6.0)
    builder = CaseBuilder("limits", n, downlink, 4 * 1200)
    builder.write(0, ADDR_DPCH, [2])
    builder.write(0, ADDR_WEIGHT_CFG, [weight_config(2)])
    builder.write(0, ADDR_TRACK_CFG, [0x30])
    at = 0

    # Exact boundary checks with W = 0
    base_chip = offset + 500
    values = downlink.assignment(base_chip)
    symbol = (base_chip // 4 + downlink.symbol_base) & 0xFFFF

    def stage(pointer, symbol_shift=0, frame_shift=0):
        builder.write(at, ADDR_PTR, [pointer & 0xFFF, values["x_state"], values["y_state"], values["x_frame"],
                                     (values["frame_chip"] + frame_shift) % 38400,
                                     (symbol + symbol_shift) & 0xFFFF, 2])

    for delay, finger, expect in ((7, 2, rake.RANGE), (8, 2, 0), (500, 3, 0), (501, 4, rake.RANGE)):
        stage(((512 - delay) % 512) * 8)
        builder.command(at, 1, finger, expect=expect)
    stage(200 * 8, symbol_shift=spread // 4)
    builder.command(at, 1, 4)
    stage(200 * 8, symbol_shift=-(spread // 4), frame_shift=-1)
    builder.command(at, 1, 5, expect=rake.SPREAD)
    builder.read(at, rake.ADDR_ASSIGNED)
    for finger in (2, 3, 4):
        builder.release(at, finger)
    builder.note(f"With RUN at 0 and W = 0 at SF 4: delays 7 and 501 give RANGE, 8 and 500 are accepted; progress "
                 f"differences of {spread} (accepted) and {spread + 1} (SPREAD) chips against finger 2. The 512-chip "
                 f"window allows fingers at most 492 chips apart, below this deskew limit.")

    # SF 512 stream with fingers at both ends of the legal delay range
    builder.write(at, ADDR_DPCH, [9])
    builder.write(at, ADDR_WEIGHT_CFG, [weight_config(9)])
    for finger, path_index, delay, phase in specs:
        builder.assign(at, finger, paths[path_index], run_chip + 1 - delay, phase)
        builder.exact.add(finger)
    builder.start_run(run_chip, RUN | TRACK)
    builder.note(f"SF 512 from chip {run_chip} with TRACK set: finger {far_finger} runs at an on-time delay of "
                 f"exactly 500 chips, one eighth of a chip later than its path, so that its first decision asks for "
                 f"a move to delay 501, which is refused (RANGE report, chip bits of the pointer masked). Finger "
                 f"{near_finger} runs at exactly 8 chips and delivers the SF 512 symbols; its first decision moves it "
                 f"one position earlier (delay 9), so its next pilot symbol is not accumulated and its F_STRENGTH "
                 f"holds the first window. A symbol boundary of SF 512 lies just after the first fresh chips.")
    result = plan(builder)
    decided = first_event(result, "decide", far_finger)
    release = quiet_index(builder, result, index_after(builder, decided) + 8, kinds=("end", "store"),
                          fingers=(far_finger,), margin=40.0)
    builder.release(release, far_finger)
    builder.note(f"Finger {far_finger} is released at sample {release}, after its first decision, so that it makes "
                 f"exactly one; it never reaches its first data symbol.")
    stop_and_read(builder, builder.chip_at(release) + 10, [far_finger, near_finger])
    builder.note("No FIFO overflow case: at the rated sample clock, 5% fast at most, the legal NCO_FREQ range keeps "
                 "every chip at least 3.75 samples long, so the read rounds always keep up and the core drains the "
                 "FIFO faster than samples arrive. Only a sample clock far above its rating can overflow the FIFO; "
                 "reset_sample covers the timeline break, and the host run ends with chips faster than rounds "
                 "that still leave the FIFO clear.")
    return builder


def run_seed(n, seed):
    generator = random.Random(seed)
    path_count = generator.randint(2, 4)
    paths = []
    delay = generator.uniform(6.0, 12.0)
    for _ in range(path_count):
        gains = tuple(complex(generator.uniform(-0.8, 0.8), generator.uniform(-0.8, 0.8)) for _ in range(2))
        paths.append(Path(round(delay, 3), gains))
        delay += generator.uniform(1.2, 5.0)
    sf_log2 = generator.randint(3, 6)
    count = generator.randint(4, min(n, 12))
    fingers = generator.sample(range(n), count)
    widest = min(9, (1 << sf_log2) - 3)
    specs = []
    lag = paths[-1].delay + generator.randint(36, 44)
    used = [0] * path_count
    for position in range(count):
        path_index = generator.randrange(path_count)
        phase = (0, 1, -1, 2, -2, 3, -3, 4)[used[path_index] % 8]
        used[path_index] += 1
        specs.append((fingers[position], path_index, int(round(lag - paths[path_index].delay)), phase))
        lag += generator.randint(3, widest)
    shift = max(0, sf_log2 - 2)
    ovsf = generator.randrange(1 << sf_log2)
    builder = stream_case("seed", n, 900 + seed, sf_log2, paths, 2000, specs, shift=shift, ovsf=ovsf,
                          control=TRACK | (EARLIEST if generator.random() < 0.5 else 0),
                          symbol_base=generator.randrange(65536))
    builder.write(0, ADDR_WEIGHT_CFG, [weight_config(shift, generator.randrange(4))])
    builder.fields["sym_stall"] = 25
    builder.fields["host_stall"] = 20
    builder.fields["stall_seed"] = seed
    builder.note(f"Seed {seed}: {path_count} paths, SF {1 << sf_log2}, OVSF {ovsf}, fingers {sorted(fingers)}, "
                 f"RUN from chip {builder.run_chip}; sym_ready and host_out_ready are low in 25% and 20% of cycles. "
                 + STREAM_NOTE)
    result = plan(builder)
    opened = all_open(builder, result, fingers)
    stop_and_read(builder, builder.chip_at(opened) + 200, fingers)
    return builder


def bank_phase(path, read_chip, nco_freq):
    """Phase (0 to 8) of the path in the banks near read_chip, before any common step."""
    chip = math.floor(signal_chip(path, read_chip + 0.5, 0, nco_freq))
    samples = 4 * (chip + path.delay) / (1 - path.drift)
    return ((samples - 1) * rake.ONE_SAMPLE / nco_freq) % 8


def tuned_path(delay, phase, gains, drift, read_chip, nco_freq):
    """Path near delay whose bank phase at read_chip is phase."""
    path = Path(delay, gains, drift)
    for _ in range(4):
        error = (phase - bank_phase(path, read_chip, nco_freq) + 4) % 8 - 4
        path = Path(path.delay + error / 8 * (1 - drift) * nco_freq / HALF_SAMPLE, gains, drift)
    return path


def run_tracking(n, variant=4):
    # variant picks the reference's slot and delay; 4 puts the planning profile's advancing steps into
    # three-output intervals
    nco_freq = rake.NCO_FREQ_MIN
    steady = 1 - HALF_SAMPLE / nco_freq
    drifting = 1 - (HALF_SAMPLE / nco_freq) / (1 + 1.0 / (8 * 600))
    read_chip = 300
    strong_gains = (-0.95 + 0.55j, 0.70 + 0.85j)
    paths = [tuned_path(14.3, 4.0, (0.62 + 0.25j, -0.30 + 0.58j), steady, read_chip, nco_freq),
             tuned_path(18.8, 6.0, tuple(0.3 * gain for gain in strong_gains), steady, read_chip, nco_freq),
             tuned_path(23.5, 0.0, (0.30 + 0.15j, 0.20 - 0.28j), drifting, read_chip, nco_freq)]
    reference = (0, 5, 8, 11)[variant % 4]
    mover_early, mover_late, holder, strong = [finger for finger in (1, 2, 3, 4, 0) if finger != reference][:4]
    specs = [(reference, 0, 34 + (variant // 4) % 4, 0), (mover_early, 2, 36, 1), (mover_late, 2, 48, -1),
             (strong, 1, 38, 0), (holder, 2, 280, 0)]
    builder = stream_case("tracking", n, 1111, 6, paths, 2600, specs, run_chip=24, shift=6,
                          control=TRACK, nco_freq=nco_freq, track_cfg=0x10)
    builder.exact_symbols = False
    builder.flags = 2

    # STEP is set between the first and second decisions, which every reading of the first decision agrees on
    result = plan(builder)
    first = first_event(result, "decide", reference)
    second = first_event(result, "decide", reference, first + 100)
    enable = quiet_index(builder, result, index_after(builder, (first + second) / 2), kinds=("decide",))
    builder.control(enable, RUN | TRACK | STEP)
    builder.note(f"NCO_FREQ is 0x{nco_freq:07X} (15/16 of half a sample) and the paths run 16/15 faster than "
                 f"the sample clock, so a chip of the grid lasts 3.75 samples and two intervals in fifteen hold "
                 f"three outputs. The weakest path drifts one eighth of a chip later every 600 chips. TRACK_CFG "
                 f"has WINDOW 0 and THRESHOLD 1, so a decision is made on every pilot symbol that is accumulated.")
    builder.note(f"Finger {reference} sits on the path that is strongest at first, which lies at phase 4 of the "
                 f"grid, and becomes the reference; STEP is set after its first decision, and the common steps that align the grid "
                 f"to it are advancing. Fingers {mover_early} and {mover_late} sit one position late and one "
                 f"position early on the weakest path and follow it. Finger {holder} runs at an on-time delay of "
                 f"exactly 280 chips: it joins the running stream at the combiner's next index, so the combiner "
                 f"waits for it once, and it holds each re-base for about 280 rounds, longer than a decision "
                 f"period, which holds back the next step.")
    result = plan(builder)
    steps = [time for time, text in result.trace if text.startswith("step")]
    if len(steps) < 2:
        raise RuntimeError("tracking case makes fewer than two steps")

    # Release the holder while it holds the re-base of the second step
    release = index_after(builder, steps[1] + 2000)
    builder.read(release, ADDR_FINGERS + 4 * holder, live=True)
    builder.release(release + 1, holder)
    builder.note(f"Finger {holder} is released at sample {release + 1}, while it holds the re-base of the second "
                 f"step, so the interlock must not wait for it.")

    # The path of finger 4 grows stronger at a pilot boundary after the grid is aligned
    result = plan(builder)
    steps = [time for time, text in result.trace if text.startswith("step")]
    if len(steps) != 4:
        raise RuntimeError(f"tracking case makes {len(steps)} steps before the fade")
    offset = builder.downlink.frame_offset
    lag = paths[0].delay + specs[0][2]
    last = builder.chip_at(index_after(builder, steps[3]))
    boundary = 256 * round((last - lag + offset) / 256) - offset + 2
    faded = paths[1]
    time = (boundary + faded.delay) / (1 - faded.drift)
    paths[1] = Path(faded.delay, faded.gains, faded.drift, change=(time, strong_gains))
    builder.rx = builder.downlink.samples(len(builder.rx))
    result = plan(builder)
    taken = [time for time, text in result.trace if text == f"reference {strong}"]
    if not taken:
        raise RuntimeError("tracking: the strong finger never becomes the reference")
    builder.note(f"Finger {strong} runs on a path that is weak until sample {round(4 * time)} and then stronger "
                 f"than the reference's by more than one eighth; at its first decision on the strong path it "
                 f"becomes the reference, and two retarding steps align the grid to it.")
    stop_chip = builder.chip_at(index_after(builder, taken[0])) + 256 + 40
    stop_and_read(builder, stop_chip, [reference, mover_early, mover_late, holder, strong])
    return builder


# -----------------------------------------------------------------------------
# Further cases, each run after the case of an existing run
# -----------------------------------------------------------------------------

def run_queue(n, stall=92):
    paths = standard_paths()[:3]
    lags = [34 + 6 * position + paths[position].delay % 1 for position in range(3)]
    specs = lag_specs(paths, lags)
    fingers = [spec[0] for spec in specs]
    builder = stream_case("queue", n, 727, 2, paths, 900, specs, run_chip=12, shift=2)
    builder.fields["sym_stall"] = stall
    builder.fields["stall_seed"] = 27
    builder.note(f"Fingers {fingers[0]} to {fingers[-1]} run at SF 4 from chip {builder.run_chip}, lags "
                 f"{lags[0]:.1f} to {lags[-1]:.1f} chips, with sym_ready low in {stall}% of cycles. " + STREAM_NOTE)
    result = plan(builder)
    opened = all_open(builder, result, fingers)

    # A backlog that drains slower than the combiner forms symbols keeps the queue full
    start = quiet_index(builder, result, opened + 4 * 8, kinds=("form",), margin=40.0)
    length = 4 * 240
    builder.fields["sym_window"] = (start, length)
    result = plan(builder)
    if result.reports:
        raise RuntimeError(f"queue: {len(result.reports)} reports, the regions must not drop")
    region = 512 // ((n + 3) // 4)
    backlog = stored_between_forms(result, timing(builder).gate_time(start + length))
    builder.note(f"sym_ready is low from sample {start} for {length} samples, so the queue fills and the regions "
                 f"store about {length // 16} symbols each, below their {region} entries. Afterwards sym_ready "
                 f"stays low in {stall}% of cycles, slower than the combiner forms symbols from the stored "
                 f"entries, so the queue stays full for most of the drain and the symbols pass through every one "
                 f"of its entries.")
    if backlog < 100:
        raise RuntimeError(f"queue: a backlog of only {backlog} stored symbols when sym_ready returns")
    stop_and_read(builder, builder.chip_at(start + length) + 80, fingers)
    return builder


def window_energies(nominal, spread=2):
    """On-time energies (u0, v0, u1, v1) of two pilot symbols whose sum ends in twelve ones, the first even."""
    choices = [tuple(value + offset for value, offset in zip(nominal, offsets))
               for offsets in itertools.product(range(-spread, spread + 1), repeat=4)]
    for first in choices:
        energy = sum(value * value for value in first)
        if energy % 2:
            continue
        for second in choices:
            total = energy + sum(value * value for value in second)
            if total % 4096 == 4095 and second != first:
                return first, second
    raise RuntimeError("no pair of pilot energies ends in twelve ones")


def run_strength(n, finger=7, delay=40, sf_log2=4, ovsf=5, data=4):
    # The signal is built chip by chip from the finger's own code, so that every pilot sum of its on-time tap is
    # set exactly. Four equal samples per chip put the on-time sample of phase 0 (mu = 0) on the chip value.
    code_number = 16 * 150
    downlink = Downlink(seed=1717, code_number=code_number, frame_offset=0, symbol_base=3000,
                        segments=[Segment(0, sf_log2, ovsf)], paths=[Path(10.0, (0.5, 0.5))])
    builder = CaseBuilder("strength", n, downlink, 8)
    run_chip = max(24, setup_chip(1, n))
    while not legal_start([delay], run_chip):
        run_chip += 1
    first_read = run_chip + 1 - delay
    pilot_chip = run_chip + 2 + 6
    base = 38400 * 2 + 2560
    first_absolute = base - (pilot_chip - first_read)
    chips = pilot_chip + 2 * 256 + 120

    nominal = (37, 37, 26, 26)
    energies = window_energies(nominal)
    totals = [sum(value * value for value in pilot) for pilot in energies]

    def pilot_parts(pilot, position):
        """Half the despread pilot value of one chip, per antenna and part, summing to 32 u + 16 over 256 chips."""
        parts = []
        for value in energies[pilot]:
            total = 32 * value + 16
            parts.append(total // 256 + (1 if position < total % 256 else 0))
        return parts

    words = []
    for chip in range(chips):
        absolute = first_absolute + chip - first_read
        frame_chip = absolute % 38400
        ci, cq = downlink.code.ci[frame_chip], downlink.code.cq[frame_chip]
        position = (chip - pilot_chip) % 256
        pilot = ((chip - pilot_chip) // 256) % 2
        halves = pilot_parts(pilot, position)
        spread = ovsf_value(frame_chip, sf_log2, ovsf)
        bit_i, bit_q = downlink.data_bits(absolute)
        word = 0
        for antenna in range(2):
            real = halves[2 * antenna] + data * spread * bit_i
            imag = halves[2 * antenna + 1] + data * spread * bit_q
            sample_i = ci * real - cq * imag
            sample_q = cq * real + ci * imag
            word |= ((sample_i & 0xFF) | ((sample_q & 0xFF) << 8)) << (16 * antenna)
        words.extend([word] * 4)
    builder.rx = [0] + words

    builder.write(0, ADDR_DPCH, [sf_log2])
    builder.write(0, ADDR_WEIGHT_CFG, [weight_config(4)])
    builder.write(0, ADDR_TRACK_CFG, [0x31])
    values = downlink.assignment(first_absolute)
    builder.write(0, ADDR_PTR, [(first_read % 512) * 8, values["x_state"], values["y_state"], values["x_frame"],
                                values["frame_chip"], values["symbol"], values["ovsf"]])
    builder.command(0, 1, finger)
    builder.exact.add(finger)
    builder.start_run(run_chip, RUN)
    builder.note(f"Finger {finger} runs alone at SF {1 << sf_log2} from chip {run_chip} with an on-time delay of "
                 f"exactly {delay} chips, phase 0 and TRACK at 0. The signal is made chip by chip from the "
                 f"finger's scrambling code: every sample of a chip holds the chip's value, so the on-time sample "
                 f"(phase 0, mu = 0) is the chip itself, and the pilot part of each chip is chosen so that the "
                 f"on-time pilot sums of every symbol are set exactly, while the DPCH part (OVSF {ovsf}) sums to "
                 f"zero over a pilot symbol. A pilot boundary lies six chips after the first fresh chip.")
    builder.note(f"TRACK_CFG has WINDOW 1, so a decision sums two pilot symbols. Their on-time terms "
                 f"(TI >>> 6 and TQ >>> 6 of both antennas) are {energies[0]} and {energies[1]}, energies of "
                 f"{totals[0]} and {totals[1]}, whose sum {sum(totals)} (0x{sum(totals):X}) ends in twelve ones. "
                 f"F_STRENGTH must read {sum(totals) >> 12}, and it reads one more wherever the lowest bit of the "
                 f"first energy is lost or set.")

    result = plan(builder)
    accumulated = [detail for _, kind, index, detail in result.events if kind == "accumulate" and index == finger]
    if len(accumulated) < 2 or accumulated[0] != (base + 255) % 38400:
        raise RuntimeError(f"strength: finger {finger} accumulates pilot symbols ending at {accumulated[:2]}")
    stop_and_read(builder, pilot_chip + 2 * 256 + 40, [finger])
    strengths = [word.value for word in plan(builder).replies if word.address == ADDR_FINGERS + 4 * finger + 2]
    if strengths[-1:] != [sum(totals) >> 12]:
        raise RuntimeError(f"strength: F_STRENGTH reads {strengths[-1:]}, the pilot sums give {sum(totals) >> 12}")
    return builder


def run_reset_rounds(n, reset_at=None, fast_period=OVERLOAD_PERIOD_PS):
    paths = standard_paths()[:2]
    last = n - 1
    early = [(last, 0, 60), (3, 1, 74)]
    offset = 38400 * 3 + 1024
    downlink = Downlink(seed=1818, code_number=16 * 93, frame_offset=offset, symbol_base=500,
                        segments=[Segment(0, 4, 2)], paths=paths)
    builder = CaseBuilder("reset_rounds", n, downlink, 4 * 900, fast_period, rake.NCO_FREQ_MIN)

    # Chips faster than rounds, so that every round starts as the one before ends
    run_chip = 24
    builder.write(0, ADDR_NCO_FREQ, [rake.NCO_FREQ_MIN])
    for finger, path_index, delay in early:
        builder.assign(0, finger, paths[path_index], run_chip + 1 - delay)
    builder.start_run(run_chip, RUN)
    at = reset_at or builder.run_at(run_chip) + 4 * 60
    length = 6
    builder.fields["core_reset"] = (at, length)
    builder.fields["clock_switch"] = (at + length, 65104)
    builder.switch_freqs = (rake.NCO_FREQ_MIN, HALF_SAMPLE)
    names = " and ".join(str(spec[0]) for spec in early)
    builder.note(f"Fingers {names} are assigned while RUN is 0, and RUN rises at chip {run_chip} with NCO_FREQ at "
                 f"its lower limit and the sample clock at {fast_period} ps, so a chip takes "
                 f"{8 * rake.NCO_FREQ_MIN / ONE_SAMPLE * fast_period / rake.CLK_PS:.2f} core cycles against a "
                 f"round of {n + 1}: chips are dropped and every round starts as the one before ends. The samples "
                 f"of the last finger's slot then arrive after the next round has positioned its chip, so it holds "
                 f"two chips in flight for part of every round. rst_n is asserted at sample {at} for {length} "
                 f"sample cycles, inside that part of a round. The sample clock returns to 65104 ps with the first "
                 f"sample of the new timeline.")

    # Restart at the rated clock: the pilot boundary of the last finger falls on its first fresh chip
    after = at + length
    builder.origin = after
    builder.nco_freq = HALF_SAMPLE
    builder.read(after, ADDR_ID, 7)
    builder.read(after, rake.ADDR_WRITE_CHIP, 10)
    builder.write(after, ADDR_DPCH, [4])
    builder.write(after, ADDR_WEIGHT_CFG, [weight_config(5)])
    builder.write(after, ADDR_TRACK_CFG, [0x30])
    restart = [(last, 0, 30), (3, 1, 34)]
    configure = after + 8
    chip = builder.chip_at(configure) + 20
    while True:
        if legal_start([delay for _, _, delay in restart], chip):
            _, absolute = builder.placement(paths[0], chip + 1 - restart[0][2])
            if (absolute + restart[0][2] + 1) % 256 == 0:
                break
        chip += 1
    for finger, path_index, delay in restart:
        builder.assign(configure, finger, paths[path_index], chip + 1 - delay)
        builder.exact.add(finger)
    builder.start_run(chip, RUN | TRACK)
    builder.note(f"After the reset the script reads the reset values and configures again. Fingers "
                 f"{restart[0][0]} and {restart[1][0]} are assigned while RUN is 0 with on-time delays of exactly "
                 f"{restart[0][2]} and {restart[1][2]} chips, and RUN is set at sample {builder.run_at(chip)}. "
                 f"Finger {last}'s first fresh chip is the first chip of a pilot symbol, so its first pilot symbol "
                 f"is complete and gives its estimate, and its symbols join the stream from that pilot symbol on.")
    result = plan(builder)
    accumulated = [detail for _, kind, index, detail in result.events if kind == "accumulate" and index == last]
    if not accumulated or accumulated[0] != (absolute + restart[0][2] + 1 + 255) % 38400:
        raise RuntimeError(f"reset_rounds: finger {last} accumulates pilot symbols ending at {accumulated[:2]}")
    reopened = all_open(builder, result, [spec[0] for spec in restart], after=timing(builder).gate_time(configure))
    stop_and_read(builder, builder.chip_at(reopened) + 160, [spec[0] for spec in restart])
    return builder


def run_rereference(n, finger=3, window=2):
    path = Path(12.40, (0.75 + 0.35j, -0.45 + 0.60j))
    run_chip = 12
    frame_chip = 2560

    def build(offset):
        downlink = Downlink(seed=1919, code_number=16 * 191, frame_offset=offset, symbol_base=6000,
                            segments=[Segment(0, 5, 7)], paths=[path])
        builder = CaseBuilder("rereference", n, downlink, 4 * 6000)
        builder.write(0, ADDR_DPCH, [5])
        builder.write(0, ADDR_TRACK_CFG, [0x30])
        builder.start_run(run_chip, RUN | TRACK)
        return builder

    # Frame offset that puts the first chip of the first assignment at frame_chip
    builder = build(0)
    assign = builder.run_at(run_chip) + 4 * 300
    first_read = builder.round_estimate(assign) - 40
    _, chip = builder.placement(path, first_read)
    builder = build(38400 * 2 + (frame_chip - chip) % 38400)
    live_assign(builder, assign, finger, path, path.delay + 40)
    builder.note(f"Finger {finger} runs alone at SF 32 with TRACK set and TRACK_CFG 0x30 (WINDOW 0, THRESHOLD 3), "
                 f"so it decides on every pilot symbol. It is assigned at sample {assign}, 300 chips after RUN "
                 f"rises at chip {run_chip}, at an on-time delay of about 40 chips with its first chip at "
                 f"chip-in-frame {frame_chip}, so its first pilot symbol is complete.")

    # Release after several decisions, clear of the finger's symbol ends and decisions
    result = plan(builder)
    settled = assign + 4 * 700
    builder.read(settled, rake.ADDR_REFERENCE)
    release = quiet_index(builder, result, settled + 8, kinds=("end", "store", "decide"), fingers=(finger,),
                          margin=60.0)
    builder.release(release, finger)
    builder.read(release, rake.ADDR_REFERENCE)

    # Second assignment with the staging values of the first apart from PTR
    reassign = release + 8
    pointer, _ = builder.placement(path, builder.round_estimate(reassign) - 60)
    builder.write(reassign, ADDR_TRACK_CFG, [0x30 | window])
    builder.assign(reassign, finger, path, first_read, pointer=pointer)
    builder.uncertain.add(finger)
    builder.note(f"REFERENCE is read at sample {settled}, after several decisions, and again after finger {finger} "
                 f"is released at sample {release}. TRACK_CFG is then set to 0x{0x30 | window:02X} (WINDOW "
                 f"{window}, {1 << window} pilot symbols per decision), and finger {finger} is assigned again at "
                 f"sample {reassign} at an on-time delay of about 60 chips, with the staging values of the first "
                 f"assignment apart from PTR. Its first chip is again at chip-in-frame {frame_chip}, so its first "
                 f"pilot symbol is complete and its estimate is valid from there on. Its code no longer matches "
                 f"the path, which the reference does not depend on.")

    # After the third pilot symbol of the new assignment, well before its first decision
    result = plan(builder)
    model = timing(builder)
    after = model.gate_time(reassign)
    pilots = [time for time, kind, index, _ in result.events
              if kind == "accumulate" and index == finger and time > after]
    decided = first_event(result, "decide", finger, after)
    check = index_after(builder, pilots[2]) + 4 * 30
    if builder.chip_at(check) + 100 > builder.chip_at(index_after(builder, decided)):
        raise RuntimeError(f"rereference: the read at sample {check} lies within 100 chips of the first decision")
    builder.read(check, rake.ADDR_REFERENCE)
    builder.read(check, ADDR_FINGERS + 4 * finger)
    chosen = index_after(builder, decided) + 4 * 20
    builder.read(chosen, rake.ADDR_REFERENCE)
    builder.note(f"At sample {check}, {builder.chip_at(check) - builder.chip_at(reassign)} chips after the "
                 f"second assignment, finger {finger} has accumulated three pilot symbols and holds a valid "
                 f"estimate, but no finger has decided since the release, so REFERENCE must read 0. F_STATE is "
                 f"read beside it and must show the finger assigned with a valid estimate. Finger {finger} makes "
                 f"its first decision on pilot symbol {1 << window} of the new assignment and becomes the "
                 f"reference, which REFERENCE shows at sample {chosen}.")
    builder.note("No read of this case is treated as a read of a running finger, so only the fields that differ "
                 "between the timing profiles are masked (the F_STATE pointer and the final F_CHIPS).")
    stop_and_read(builder, builder.chip_at(chosen) + 20, [finger], exact_fingers=(finger,))

    # The reference ends with the release and returns only with a decision
    result = plan(builder)
    reference = [word.value for word in result.replies if word.address == rake.ADDR_REFERENCE]
    state = [word.value for word in result.replies if word.address == ADDR_FINGERS + 4 * finger]
    between = [time for time, kind, _, _ in result.events
               if kind == "decide" and model.gate_time(release) < time < model.gate_time(check)]
    if reference[:4] != [0x100 | finger, 0, 0, 0x100 | finger] or state[0] & 0x3000 != 0x3000 or between:
        raise RuntimeError(f"rereference: REFERENCE reads {[hex(value) for value in reference[:4]]}, F_STATE "
                           f"0x{state[0]:04X}, {len(between)} decisions before the check")
    return builder


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

BUILDERS = {
    "workload": run_workload,
    "capacity": run_capacity,
    "idle": run_idle,
    "tracking": run_tracking,
    "reset_core": lambda n: run_reset(n, "core"),
    "reset_sample": lambda n: run_reset(n, "sample"),
    "host": run_host,
    "backpressure": run_backpressure,
    "limits": run_limits,
    "window": run_window,
    "steps": run_steps,
    "queue": run_queue,
    "strength": run_strength,
    "reset_rounds": run_reset_rounds,
    "rereference": run_rereference,
}

TIMING_NOTE = ("Timing choices: RUN writes fall in the middle of a chip, so the first and last chips written are "
               "known. Fingers assigned while RUN is 0 have exact on-time delays; fingers assigned in mid-stream "
               "have delays known to one chip and open their ranges clear of the combiner. Every range opens at "
               "least 30 core cycles away from the combiner passing its first symbol. Releases, resets, the "
               "sym_ready window and the end of the run keep 40 to 100 core cycles clear of the symbol ends, "
               "stores and combined symbols that would change the result. The model's timing profiles span 2 to 5 "
               "cycles from capture to the NCO, 5 to 9 from a chip's last output to its write, 3 to 20 from a "
               "read slot to the weighted symbol, 2 to 10 from a pilot result to the tracker's decision, 1 to 6 "
               "per combined symbol and 1 to 3 per host word.")

MASK_NOTE = ("Masks: reply fields that change with every round (WRITE_CHIP, F_CHIPS, F_SYMBOL, F_STATE pointer, "
             "SYMBOLS, STEPS, REFERENCE) are masked in reads made while fingers run, and any field that differs "
             "between the model's timing profiles is masked. RANGE reports mask the chip bits (11:3) of the "
             "pointer, since the specification does not fix the round in which the range is checked.")


def overload_figures(builder):
    """Notes the chips dropped, fresh counts and FIFO fill of every profile, and returns what breaks the rule."""
    problems = []
    release, switch, reads = builder.overload
    drops, fresh, peaks = [], [], []
    switched = timing(builder).gate_time(switch)
    for profile, result in zip(builder.profiles(), builder.results):
        drops.append(sum(1 for time, kind, _, _ in result.events if kind == "drop" and time >= switched))
        counts = [word.value >> 16 & 0x3FF for word in result.replies if word.address == ADDR_WRITE_CHIP]
        fresh.extend(counts[-len(reads):])
        peaks.append(result.fifo_peak)
        if any("overflow" in text for _, text in result.trace):
            problems.append(f"the FIFO overflows in profile {profile.name}")
        if not drops[-1]:
            problems.append(f"no chip is dropped in profile {profile.name}")
    released = timing(builder).gate_time(release)
    drained = sum(1 for time in builder.results[0].symbol_times if time >= released)
    if drained:
        builder.note(f"The release closes the ranges that still wait for symbols after RUN fell, so the "
                     f"{drained} symbols that the regions still hold are combined and delivered then.")
    names = ", ".join(profile.name for profile in builder.profiles())
    builder.note(f"In the model's profiles ({names}) the overload drops {', '.join(map(str, drops))} chips, "
                 f"the reads show fresh counts of {min(fresh)} to {max(fresh)}, and the FIFO holds at most "
                 f"{max(peaks)} samples, counted from capture to the NCO's read. The profiles named _read spend a "
                 f"cycle on every sample that the NCO reads, as the design does.")
    return problems


def chip_count(builder):
    """Chips of the NCO grid in the run, at NCO_FREQ's lower limit after a clock switch."""
    switch = builder.fields.get("clock_switch", (0, 0))[0]
    if not switch:
        return len(builder.rx) / builder.chip_samples
    before, after = getattr(builder, "switch_freqs", (builder.nco_freq, rake.NCO_FREQ_MIN))
    return (switch * ONE_SAMPLE / (8 * before) + (len(builder.rx) - switch) * ONE_SAMPLE / (8 * after))


def about_text(builder, symbols, replies, reports, cycles):
    lines = [f"{builder.name}: generated by model/gen_cases.py, do not edit.", ""]
    clock = f"sample clock {builder.sample_period_ps} ps"
    if "clock_switch" in builder.fields:
        switch, period = builder.fields["clock_switch"]
        clock += f" and {period} ps from sample {switch}"
    lines.append(f"NUM_FINGERS {builder.fingers}, {len(builder.rx)} samples ({chip_count(builder):.0f} chips), "
                 f"{clock}, {len(builder.host)} host words, about {cycles} core cycles.")
    lines.append(f"Expected: {len(symbols)} symbols, {len(replies)} reply words, {len(reports)} reports.")
    masked_symbols = sum(1 for mask, _ in symbols if mask != 0xFFFFFFFF)
    masked_replies = sum(1 for mask, _ in replies if mask != 0xFFFFFFFF)
    masked_reports = sum(1 for mask, _ in reports if mask != 0xFFFFFFFF)
    lines.append(f"Masked: {masked_symbols} symbols, {masked_replies} reply words, {masked_reports} reports.")
    lines.append("")
    lines.extend(builder.notes)
    lines.append("")
    lines.append(TIMING_NOTE)
    lines.append("")
    lines.append(MASK_NOTE)
    if builder.open_masks:
        reads = "one read" if builder.open_masks == 1 else f"{builder.open_masks} reads"
        lines.append(f"REFERENCE is masked in {reads}: its value there depends on whether a "
                     f"finger's decision on its first valid pilot symbol sees the estimate made from that symbol, "
                     f"which the specification leaves open.")
    if builder.flags & 2:
        lines.append("Symbols combined after the first common step are masked to their sign bits (31 and 15), "
                     "and a sign that differs between timing profiles is masked too, because the output index "
                     "of a step depends on cycle timing.")
    return "\n".join(lines) + "\n"


def core_cycles(builder, result):
    """Core cycles the bench runs: reset, samples, the last expected word and 20 us of quiet."""
    model = timing(builder)
    ends = [model.capture_time(len(builder.rx) - 1)] + result.symbol_times[-1:] + result.report_times[-1:]
    ends += [word.time for word in result.replies[-1:]]
    return int(max(ends) + 20e6 / rake.CLK_PS + (12 + rake.RESTART_CYCLES) * model.sample_cycles)


def generate(name, n, seed, executor, root):
    builder = run_seed(n, seed) if name == "seed" else BUILDERS[name](n)
    builder.rx = builder.rx[:max(index for index, _ in builder.host) + 8]
    builder.simulate(executor)
    symbols, replies, reports, problems = builder.expected()
    if builder.flags & 2:
        steps = [time for time, text in builder.results[0].trace if text.startswith("step")]
        first = steps[0] if steps else float("inf")
        builder.sign_from = sum(1 for time in builder.results[0].symbol_times if time < first)
        symbols, replies, reports, problems = builder.expected()
    if builder.flags & 2:
        counts = []
        for result in builder.results + [plan(builder)]:
            steps = sum(1 for _, text in result.trace if text.startswith("step +1"))
            fours = sum(1 for event in result.events if event[1] == "four")
            counts.append(f"{fours} of {steps}")
        builder.note(f"Advancing steps that land in a three-output interval give an interval of four outputs. In "
                     f"the model's fast, slow, two mixed and planning profiles this happens for "
                     f"{', '.join(counts)} advancing steps; it depends on the design's latency from a chip's write "
                     f"to the step.")
    if hasattr(builder, "overload"):
        problems.extend(overload_figures(builder))
    cycles = core_cycles(builder, plan(builder))
    folder = builder.write_files(root, symbols, replies, reports)
    with open(os.path.join(folder, "about.txt"), "w") as handle:
        handle.write(about_text(builder, symbols, replies, reports, cycles))
    chips = chip_count(builder)
    return name, len(symbols), len(replies), len(reports), problems, builder, chips, cycles


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases of LUGO-RAKE.")
    parser.add_argument("--fingers", type=int, default=12, help="NUM_FINGERS, 8 to 20")
    parser.add_argument("--seed", type=int, default=1, help="seed of the seed run")
    parser.add_argument("--out", default=ROOT, help="folder that receives one folder per run")
    parser.add_argument("runs", nargs="*", default=RUNS)
    arguments = parser.parse_args()
    if not 8 <= arguments.fingers <= 20:
        parser.error("NUM_FINGERS must lie in 8 to 20")
    unknown = [name for name in arguments.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown runs: {' '.join(unknown)}")
    failed = False
    total = 0
    with pool() as executor:
        for name in arguments.runs:
            name, symbol_count, reply_count, report_count, problems, _, chips, cycles = generate(
                name, arguments.fingers, arguments.seed, executor, arguments.out)
            total += cycles
            print(f"{name:13s} {symbol_count:5d} symbols {reply_count:4d} replies {report_count:3d} reports "
                  f"{chips:6.0f} chips {cycles:7d} cycles")
            for problem in problems[:10]:
                print(f"  {problem}")
            failed = failed or bool(problems)
    print(f"{'total':13s} {total:57d} cycles")
    if failed:
        print("gen_cases: timing-dependent results in exact fields", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
