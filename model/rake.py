# =============================================================================
# rake.py  Transaction-level reference model of LUGO-RAKE
# =============================================================================

import heapq
import random
from collections import deque
from dataclasses import dataclass, field

from codes import FRAME_CHIPS, MASK18, Y_FRAME, X_Q_TAPS, Y_Q_TAPS, step_x, step_y, bit_reverse

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

CLK_PS = 9433
ONE_SAMPLE = 1 << 28
HALF_SAMPLE = 1 << 27
FIFO_DEPTH = 16
QUEUE_DEPTH = 4
REPORT_DEPTH = 8
RESTART_CYCLES = 32
ID_READ_CYCLES = 12
ID_UPPER = 0x4C52
NCO_FREQ_MIN, NCO_FREQ_MAX = 0x7800000, 0x87FFFFF
ID_VERSION = 1

OP_WRITE, OP_READ, OP_PING, OP_REPORT = 1, 2, 3, 14
OK, BAD_OPCODE, BAD_COUNT, BAD_ADDRESS, RANGE, BUSY, SPREAD, BAD_VALUE = range(8)
REPORT_LOST, REPORT_RANGE, REPORT_DROP, REPORT_FLUSH = 1, 2, 3, 4

ADDR_ID, ADDR_CTRL, ADDR_NCO_FREQ, ADDR_DPCH = 0x0000, 0x0001, 0x0002, 0x0003
ADDR_TRACK_CFG, ADDR_WEIGHT_CFG, ADDR_REPORT_EN = 0x0004, 0x0005, 0x0006
ADDR_CMD, ADDR_PTR, ADDR_X_STATE, ADDR_Y_STATE = 0x0010, 0x0011, 0x0012, 0x0013
ADDR_X_FRAME, ADDR_FRAME_CHIP, ADDR_SYMBOL, ADDR_OVSF = 0x0014, 0x0015, 0x0016, 0x0017
ADDR_WRITE_CHIP, ADDR_ASSIGNED, ADDR_LOST_COUNT, ADDR_SAMPLE_DROPS = 0x0020, 0x0021, 0x0022, 0x0023
ADDR_DESKEW_DROPS, ADDR_FLUSHED, ADDR_SYMBOLS, ADDR_REPORT_DROPS = 0x0024, 0x0025, 0x0026, 0x0027
ADDR_REFERENCE, ADDR_STEPS = 0x0028, 0x0029
ADDR_FINGERS = 0x0100

RW_MASKS = {
    ADDR_CTRL: 0xF,
    ADDR_NCO_FREQ: 0xFFFFFFF,
    ADDR_DPCH: 0xF,
    ADDR_TRACK_CFG: 0x77,
    ADDR_WEIGHT_CFG: 0xF03,
    ADDR_REPORT_EN: 0xF,
    ADDR_PTR: 0xFFF,
    ADDR_X_STATE: MASK18,
    ADDR_Y_STATE: MASK18,
    ADDR_X_FRAME: MASK18,
    ADDR_FRAME_CHIP: 0xFFFF,
    ADDR_SYMBOL: 0xFFFF,
    ADDR_OVSF: 0x1FF,
}
RESET_VALUES = {
    ADDR_CTRL: 0x0,
    ADDR_NCO_FREQ: 0x8000000,
    ADDR_DPCH: 0x8,
    ADDR_TRACK_CFG: 0x32,
    ADDR_WEIGHT_CFG: 0x801,
    ADDR_REPORT_EN: 0xF,
}
STATUS_ADDRESSES = range(ADDR_WRITE_CHIP, ADDR_STEPS + 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def unpack_sample(word):
    return tuple(signed(word >> shift, 8) for shift in (0, 8, 16, 24))


def farrow(xm1, x0, x1, x2, m):
    c3 = -xm1 + 3 * x0 - 3 * x1 + x2
    c2 = 3 * xm1 - 6 * x0 + 3 * x1
    c1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
    c0 = 6 * x0
    v2 = c2 + ((c3 * m) >> 10)
    v1 = c1 + ((v2 * m) >> 10)
    v0 = c0 + ((v1 * m) >> 10)
    return saturate((v0 * 171 + 512) >> 10, 8)


# -----------------------------------------------------------------------------
# Timing profile
# -----------------------------------------------------------------------------

@dataclass
class Profile:
    """Latencies in core cycles that the specification leaves to the design."""
    name: str = "nominal"
    fifo: float = 3.0          # capture edge to the NCO
    resample: float = 6.0      # phase 7 emitted to chip ready for its write slot
    round_gap: float = 1.0     # chip ready to round start
    symbol: float = 8.0        # read slot to pilot and data results handled
    track: float = 4.0         # pilot result to tracker decision
    combine: float = 2.0       # cycles per combined symbol
    host_take: float = 1.0     # presented to taken
    host_apply: float = 1.0    # last request word to reply formed
    host_present: float = 1.0  # samples-driven count to word on offer
    break_detect: float = 4.0  # sample side stop to core timeline break
    handshake: float = 7.0     # sample cycles from an overflow until writing resumes
    report_gap: float = 2.0    # cycles per report word on host_out
    seed: int = 1
    read: float = 0.0          # cycles the NCO spends reading a sample before its outputs


PROFILES = [
    Profile("fast", 2, 5, 1, 3, 2, 1, 1, 1, 1, 3, 6, 1, 11),
    Profile("slow", 5, 9, 3, 20, 10, 6, 3, 3, 2, 8, 10, 3, 12),
    Profile("mixed_a", 4, 5, 2, 12, 3, 4, 1, 3, 1, 5, 8, 2, 13),
    Profile("mixed_b", 2, 8, 1, 16, 8, 1, 3, 1, 2, 4, 9, 2, 14),
]


# -----------------------------------------------------------------------------
# Event kernel
# -----------------------------------------------------------------------------

class Kernel:
    def __init__(self, start):
        self.now = start
        self.queue = []
        self.count = 0

    def schedule(self, time, action):
        heapq.heappush(self.queue, (time, self.count, action))
        self.count += 1

    def spawn(self, process, delay=0.0):
        self.schedule(self.now + delay, lambda: self.resume(process))

    def resume(self, process):
        try:
            request = next(process)
        except StopIteration:
            return
        if isinstance(request, Signal):
            request.waiters.append(process)
        else:
            self.schedule(self.now + request, lambda: self.resume(process))

    def run(self, end):
        while self.queue and self.queue[0][0] <= end:
            time, _, action = heapq.heappop(self.queue)
            self.now = time
            action()


class Signal:
    def __init__(self, kernel):
        self.kernel = kernel
        self.waiters = []

    def fire(self):
        waiters, self.waiters = self.waiters, []
        for process in waiters:
            self.kernel.schedule(self.kernel.now, lambda process=process: self.kernel.resume(process))


# -----------------------------------------------------------------------------
# Case input
# -----------------------------------------------------------------------------

@dataclass
class CaseInput:
    rx: list
    host: list                                  # (sample index, word)
    fingers: int = 12
    sample_period_ps: int = 65104
    core_reset: tuple = (0, 0)                  # (sample index, length in sample cycles)
    sample_reset: tuple = (0, 0)
    sym_window: tuple = (0, 0)                  # (first sample index, length in samples)
    sym_stall: int = 0                          # percent
    host_stall: int = 0
    rx_gap: tuple = (0, 0)                      # (sample index, cycles)
    clock_switch: tuple = (0, 0)                # (sample index, new sample clock period in ps)


@dataclass
class ReplyWord:
    value: int
    address: int = -1                           # register address of a data word, -1 for a header
    time: float = 0.0


@dataclass
class Result:
    symbols: list = field(default_factory=list)
    symbol_times: list = field(default_factory=list)
    replies: list = field(default_factory=list)
    reports: list = field(default_factory=list)
    report_times: list = field(default_factory=list)
    trace: list = field(default_factory=list)
    events: list = field(default_factory=list)  # (time, kind, finger, symbol index)
    fifo_peak: int = 0


# -----------------------------------------------------------------------------
# Finger and deskew region state
# -----------------------------------------------------------------------------

IDLE, OPEN, CLOSED = 0, 1, 2


class Finger:
    def __init__(self, index):
        self.index = index
        self.generation = 0
        self.assigned = False
        self.active = False
        self.out_of_lock = False
        self.pointer = 0
        self.x = self.y = self.x_frame = 0
        self.chip_in_frame = 0
        self.symbol_index = 0
        self.ovsf = 0
        self.chips = 0
        self.estimate_valid = False
        self.estimate = [(0, 0), (0, 0)]
        self.strength = 0
        self.delay_next = 0
        self.clear_symbols()
        self.clear_tracking()
        self.rebase = None                      # [direction, position or None, rounds]
        self.moves = []                         # [chip after which it applies, move]

    def clear_symbols(self):
        self.pilot_open = False
        self.pilot_good = False
        self.pilot_sums = [0] * 12              # tap E, O, L x antenna 0, 1 x I, Q
        self.data_open = False
        self.data_good = False
        self.data_sums = [0] * 4                # antenna 0, 1 x I, Q

    def clear_tracking(self):
        self.skip_pilot = False
        self.track_count = 0
        self.acc_d = 0
        self.acc_o = 0


class Region:
    def __init__(self):
        self.state = IDLE
        self.start = 0
        self.end = 0
        self.expected = 0
        self.entries = deque()

    def holds(self, index):
        if self.state == IDLE:
            return False
        if signed(index - self.start, 16) < 0:
            return False
        return self.state == OPEN or signed(self.end - index, 16) >= 0


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class RakeModel:
    def __init__(self, case, profile=None, decide_first=False):
        self.case = case
        self.profile = profile or Profile()
        self.decide_first = decide_first
        self.n = case.fingers
        self.region_size = 512 // ((self.n + 3) // 4)
        self.sample_cycles = case.sample_period_ps / CLK_PS
        self.switch_cycles = case.clock_switch[1] / CLK_PS
        self.random = random.Random(self.profile.seed)
        self.result = Result()

        # The script starts after the bench's ID read, which follows the rst_n release
        self.kernel = Kernel(-RESTART_CYCLES * self.sample_cycles + ID_READ_CYCLES)
        self.epoch = 0
        self.fifo_signal = Signal(self.kernel)
        self.round_signal = Signal(self.kernel)
        self.combine_signal = Signal(self.kernel)
        self.output_signal = Signal(self.kernel)
        self.host_signal = Signal(self.kernel)
        self.plan_samples()
        self.sample_writing = True
        self.fifo = deque()
        self.fifo_count = 0
        self.fifo_generation = 0
        self.in_core_reset = False
        self.in_sample_reset = False
        self.sample_drops = 0
        self.host_next = 0
        self.report_free = self.kernel.now
        self.reset_core_state()

    # -------------------------------------------------------------------------
    # Testbench timing
    # -------------------------------------------------------------------------

    def plan_samples(self):
        case = self.case
        cycles = []
        shift = 0
        reset_at, reset_length = 0, 0
        for at, length in (case.core_reset, case.sample_reset):
            if at:
                reset_at, reset_length = at, length or 4
        for entry in range(len(case.rx)):
            if case.rx_gap[0] and entry == case.rx_gap[0]:
                shift += case.rx_gap[1]
            if reset_at and entry == reset_at + reset_length:
                shift += RESTART_CYCLES
            cycles.append(entry + shift)
        self.entry_cycle = cycles
        self.reset_at, self.reset_length = reset_at, reset_length

        # The new period holds from the cycle after the one that carries the sample before the switch
        switch_at = case.clock_switch[0]
        self.switch_cycle = cycles[switch_at - 1] + 1 if 0 < switch_at <= len(cycles) else None

    def edge_time(self, cycle):
        """Core-cycle time of a rising edge of the sample clock."""
        if self.switch_cycle is None or cycle <= self.switch_cycle:
            return cycle * self.sample_cycles
        return self.switch_cycle * self.sample_cycles + (cycle - self.switch_cycle) * self.switch_cycles

    def period_at(self, time):
        """Sample clock period in core cycles at a time."""
        if self.switch_cycle is None or time < self.edge_time(self.switch_cycle):
            return self.sample_cycles
        return self.switch_cycles

    def capture_time(self, entry):
        return self.edge_time(self.entry_cycle[entry] + 1)

    def gate_time(self, sample_index):
        if sample_index <= 0:
            return self.kernel.now
        return self.capture_time(min(sample_index, len(self.case.rx)) - 1) + self.profile.host_present

    def sym_ready(self, time):
        start, length = self.case.sym_window
        if length and self.gate_time(start) <= time < self.gate_time(start + length):
            return False
        return True

    # -------------------------------------------------------------------------
    # Core reset state
    # -------------------------------------------------------------------------

    def reset_core_state(self):
        self.epoch += 1
        self.registers = dict(RESET_VALUES)
        for address in (ADDR_PTR, ADDR_X_STATE, ADDR_Y_STATE, ADDR_X_FRAME, ADDR_FRAME_CHIP, ADDR_SYMBOL, ADDR_OVSF):
            self.registers[address] = 0
        self.counters = {name: 0 for name in ("lost", "deskew_drops", "flushed", "symbols", "report_drops", "steps")}
        self.sample_drops = 0
        self.reference = None
        self.fingers = [Finger(index) for index in range(self.n)]
        self.regions = [Region() for _ in range(self.n)]
        self.combiner_active = False
        self.next_index = 0
        self.queue = deque()
        self.reset_timeline()
        self.write_chip = 0
        self.report_queue = deque()

    def reset_timeline(self):
        self.timeline = getattr(self, "timeline", 0) + 1
        self.boundary_k = -1
        self.phi = 0
        self.k = 0
        self.received = 0
        self.window = [(0, 0, 0, 0)] * 4
        self.step_position_due = None
        self.nco_waiting = False
        self.reopen = False
        self.interval_outputs = 0
        self.resampler_running = False
        self.start_received = 0
        self.fresh = 0
        self.buffers_used = 0
        self.gathering = None
        self.gathering_first = False
        self.chip_dropped = False
        self.ready_chips = deque()
        self.banks = [(0, 0, 0, 0)] * 4096

    # -------------------------------------------------------------------------
    # Run
    # -------------------------------------------------------------------------

    def run(self):
        kernel = self.kernel
        for entry in range(len(self.case.rx)):
            kernel.schedule(self.capture_time(entry), lambda entry=entry: self.on_capture(entry))
        if self.reset_at:
            start = self.edge_time(self.entry_cycle[self.reset_at])
            end = self.edge_time(self.entry_cycle[self.reset_at] + self.reset_length)
            if self.case.core_reset[0]:
                kernel.schedule(start, self.core_reset_assert)
                kernel.schedule(end, self.core_reset_release)
            else:
                kernel.schedule(start, self.sample_reset_assert)
                kernel.schedule(end, self.sample_reset_release)
        start, length = self.case.sym_window
        if length:
            kernel.schedule(self.gate_time(start + length), self.output_signal.fire)
        self.start_processes()
        end = self.capture_time(len(self.case.rx) - 1) + 200000
        kernel.run(end)
        return self.result

    def start_processes(self, host_delay=0.0):
        epoch = self.epoch
        self.kernel.spawn(self.nco_process(epoch))
        self.kernel.spawn(self.round_process(epoch))
        self.kernel.spawn(self.combiner_process(epoch))
        self.kernel.spawn(self.output_process(epoch))
        self.kernel.spawn(self.host_process(epoch), host_delay)

    def trace(self, text):
        self.result.trace.append((round(self.kernel.now, 1), text))

    # -------------------------------------------------------------------------
    # Sample side and FIFO
    # -------------------------------------------------------------------------

    def on_capture(self, entry):
        if self.in_core_reset or self.in_sample_reset or not self.sample_writing:
            return
        if self.fifo_count >= FIFO_DEPTH:
            self.sample_drops = (self.sample_drops + 1) & 0xFFFF
            self.sample_writing = False
            self.trace(f"fifo overflow at sample {entry}")
            epoch = self.epoch
            self.kernel.schedule(self.kernel.now + self.profile.break_detect,
                                 lambda: self.epoch == epoch and self.timeline_break())
            resume = self.kernel.now + self.profile.handshake * self.period_at(self.kernel.now)
            self.kernel.schedule(resume, self.resume_writing)
            return
        self.fifo_count += 1
        self.result.fifo_peak = max(self.result.fifo_peak, self.fifo_count)
        word = self.case.rx[entry]
        generation = self.fifo_generation
        self.kernel.schedule(self.kernel.now + self.profile.fifo, lambda: self.fifo_arrive(generation, entry, word))

    def fifo_arrive(self, generation, entry, word):
        if generation != self.fifo_generation:
            return
        self.fifo.append((entry, word))
        self.fifo_signal.fire()

    def resume_writing(self):
        if not self.in_core_reset and not self.in_sample_reset:
            self.sample_writing = True

    def flush_fifo(self):
        self.fifo_generation += 1
        self.fifo.clear()
        self.fifo_count = 0

    # -------------------------------------------------------------------------
    # Resets and timeline breaks
    # -------------------------------------------------------------------------

    def core_reset_assert(self):
        self.trace("core reset")
        self.in_core_reset = True
        self.flush_fifo()
        self.reset_core_state()

    def core_reset_release(self):
        self.in_core_reset = False
        self.sample_writing = False
        self.kernel.schedule(self.kernel.now + 8 * self.period_at(self.kernel.now), self.resume_writing)
        self.reset_core_state()
        self.start_processes(host_delay=ID_READ_CYCLES)

    def sample_reset_assert(self):
        self.trace("sample reset")
        self.in_sample_reset = True
        self.sample_writing = False
        epoch = self.epoch
        self.kernel.schedule(self.kernel.now + self.profile.break_detect,
                             lambda: self.epoch == epoch and self.timeline_break())

    def sample_reset_release(self):
        self.in_sample_reset = False
        self.kernel.schedule(self.kernel.now + 8 * self.period_at(self.kernel.now), self.resume_writing)

    def timeline_break(self):
        self.trace("timeline break")
        self.flush_fifo()
        self.reset_timeline()
        self.resampler_running = bool(self.registers[ADDR_CTRL] & 1)
        self.start_received = 0
        for finger in self.fingers:
            if finger.assigned:
                finger.out_of_lock = True
                self.release_finger(finger)
        self.counters["lost"] = (self.counters["lost"] + 1) & 0xFFFF
        self.report(REPORT_LOST, 255, self.counters["lost"])
        removed = sum(len(region.entries) for region in self.regions) + max(0, len(self.queue) - 1)
        self.flush_symbol_path()
        self.counters["flushed"] = (self.counters["flushed"] + removed) & 0xFFFF
        self.report(REPORT_FLUSH, 255, removed)
        self.trace(f"flushed {removed}")

    def flush_symbol_path(self):
        for region in self.regions:
            region.entries.clear()
            region.state = IDLE
        while len(self.queue) > 1:
            self.queue.pop()
        self.combiner_active = False

    # -------------------------------------------------------------------------
    # NCO, resampler and phase writer
    # -------------------------------------------------------------------------

    def nco_process(self, epoch):
        while True:
            while not self.fifo and not self.reopen:
                self.nco_waiting = True
                yield self.fifo_signal
                if epoch != self.epoch:
                    return
            self.nco_waiting = False
            if self.reopen:
                self.reopen = False
            else:
                entry, word = self.fifo.popleft()
                self.fifo_count -= 1
                self.window = self.window[1:] + [unpack_sample(word)]
                self.received += 1
                self.interval_outputs = 0
                if self.profile.read:
                    timeline = self.timeline
                    yield self.profile.read
                    if epoch != self.epoch:
                        return
                    if timeline != self.timeline:
                        continue
                if self.received < 4:
                    continue
            timeline = self.timeline
            frequency = self.registers[ADDR_NCO_FREQ]
            while self.phi < ONE_SAMPLE:
                if self.k & 7 == 0 and self.boundary_k != self.k:
                    self.boundary_k = self.k
                    self.chip_boundary()
                    if self.gathering is not None and self.buffers_used >= 2:
                        # A round that writes the older chip in this same cycle frees its buffer first
                        yield 0
                        if epoch != self.epoch:
                            return
                        if timeline != self.timeline:
                            break
                    if self.gathering is not None:
                        if self.buffers_used >= 2:
                            self.drop_chip()
                        else:
                            self.buffers_used += 1
                            self.gathering_first = self.chip_dropped
                            self.chip_dropped = False
                if timeline != self.timeline or self.phi >= ONE_SAMPLE:
                    break
                self.emit()

                # Advance before the output cycle, so that a step in it moves the next output
                self.k = (self.k + 1) & 0xFFFFFFF
                self.phi += frequency
                self.interval_outputs += 1
                if self.interval_outputs == 4:
                    self.result.events.append((self.kernel.now, "four", -1, self.k - 1))
                yield 1
                if epoch != self.epoch:
                    return
                if timeline != self.timeline:
                    break
            if timeline == self.timeline:
                self.phi -= ONE_SAMPLE

    def chip_boundary(self):
        run = bool(self.registers[ADDR_CTRL] & 1)
        if self.resampler_running and not run:
            self.resampler_running = False
            # A last chip still waiting for its round is counted there, and that round clears the count
            if not self.ready_chips:
                self.fresh = 0
            self.trace(f"resampler stop before chip {self.k >> 3}")
        elif run and not self.resampler_running:
            self.resampler_running = True
            self.start_received = self.received
            self.trace(f"resampler start before chip {self.k >> 3}")
        if self.resampler_running and self.received - self.start_received >= 4:
            self.gathering = [None] * 8
        else:
            self.gathering = None

    def drop_chip(self):
        chip = self.k >> 3
        self.gathering = None
        self.chip_dropped = True
        self.result.events.append((self.kernel.now, "drop", -1, chip))
        self.trace(f"chip {chip} dropped, both buffers hold complete chips")

    def emit(self):
        if self.step_position_due is not None:
            self.set_rebase_position(self.k & 0xFFF)
            self.step_position_due = None
        if self.gathering is None:
            return
        mu = (self.phi >> 18) & 0x3FF
        xm1, x0, x1, x2 = self.window
        word = tuple(farrow(xm1[c], x0[c], x1[c], x2[c], mu) for c in range(4))
        phase = self.k & 7
        self.gathering[phase] = word
        if phase == 7:
            chip = self.k >> 3
            ready = self.kernel.now + self.profile.resample
            self.ready_chips.append((ready, chip, self.gathering, self.gathering_first))
            self.gathering = None
            self.kernel.schedule(ready, self.round_signal.fire)

    def apply_step(self, direction):
        change = -HALF_SAMPLE if direction > 0 else HALF_SAMPLE
        if self.nco_waiting and self.received >= 4:
            # Position counted from the interval just processed, whose window is still held
            position = self.phi + ONE_SAMPLE + change
            if position < ONE_SAMPLE:
                self.phi = position
                self.reopen = True
                self.trace("NCO reopens the held interval for a step")
                self.fifo_signal.fire()
            else:
                self.phi = position - ONE_SAMPLE
        else:
            self.phi = max(0, self.phi + change)
        self.step_position_due = True

    # -------------------------------------------------------------------------
    # Read rounds
    # -------------------------------------------------------------------------

    def round_process(self, epoch):
        while True:
            while not self.ready_chips or self.ready_chips[0][0] > self.kernel.now:
                yield self.round_signal
                if epoch != self.epoch:
                    return

            # A chip that waited through the previous round starts the next one at once
            start = self.ready_chips[0][0] + self.profile.round_gap
            if start > self.kernel.now:
                yield start - self.kernel.now
                if epoch != self.epoch:
                    return
            if not self.ready_chips:
                continue
            _, chip, outputs, first = self.ready_chips.popleft()
            start = self.kernel.now
            address = chip & 511
            for phase in range(8):
                self.banks[address * 8 + phase] = outputs[phase]
            self.write_chip = address
            self.result.events.append((start, "round", -1, chip))
            # The first chip stored after a dropped one restarts the count
            self.fresh = 1 if first else min(self.fresh + 1, 512)
            self.buffers_used -= 1
            fresh = self.fresh
            if not self.resampler_running and not self.ready_chips:
                self.fresh = 0
            for finger in self.fingers:
                if finger.assigned and not finger.active:
                    finger.active = True
                    distance = (address - (finger.pointer >> 3)) & 511
                    self.trace(f"finger {finger.index} starts, chip {chip}, delay {distance}")
            for finger in self.fingers:
                if not finger.active:
                    continue
                slot = start + 1 + finger.index
                if slot > self.kernel.now:
                    yield slot - self.kernel.now
                    if epoch != self.epoch:
                        return
                if finger.active:
                    self.despread(finger, address, fresh)
            end = start + self.n + 1
            if end > self.kernel.now:
                yield end - self.kernel.now
                if epoch != self.epoch:
                    return

    # -------------------------------------------------------------------------
    # Finger datapath
    # -------------------------------------------------------------------------

    def despread(self, finger, write_chip, fresh):
        pointer = finger.pointer
        positions = [(pointer - 3) & 0xFFF, pointer, (pointer + 3) & 0xFFF]
        rebase = finger.rebase
        commit = False
        early_offset = None
        if rebase is not None and rebase[1] is not None:
            direction, position = rebase[0], rebase[1]
            for tap in range(3):
                moved = (positions[tap] + direction) & 0xFFF
                if ((moved - position) & 0xFFF) < 64:
                    positions[tap] = moved
                    if tap == 0:
                        commit = True
                        early_offset = (moved - position) & 0xFFF
        if rebase is not None:
            rebase[2] += 1
            if rebase[2] >= 512:
                commit = True
        delay = (write_chip - (pointer >> 3)) & 511
        is_fresh = delay + 1 < fresh

        x, y = finger.x, finger.y
        ci = 1 - 2 * ((x ^ y) & 1)
        cq = 1 - 2 * (((x & X_Q_TAPS).bit_count() + (y & Y_Q_TAPS).bit_count()) & 1)
        t = finger.chip_in_frame
        samples = [self.banks[position] for position in positions]

        # Pilot
        if t % 256 == 0:
            finger.pilot_open = True
            finger.pilot_good = True
            finger.pilot_sums = [0] * 12
        if finger.pilot_open:
            sums = finger.pilot_sums
            for tap in range(3):
                sample = samples[tap]
                for antenna in range(2):
                    i, q = sample[2 * antenna], sample[2 * antenna + 1]
                    base = tap * 4 + antenna * 2
                    sums[base] += ci * i + cq * q
                    sums[base + 1] += ci * q - cq * i
            finger.pilot_good = finger.pilot_good and is_fresh

        # Data
        sf_log2 = self.registers[ADDR_DPCH] & 0xF
        sf = 1 << sf_log2
        if t % sf == 0:
            finger.data_open = True
            finger.data_good = True
            finger.data_sums = [0] * 4
        if finger.data_open:
            sign = 1 - 2 * (((t & (sf - 1)) & bit_reverse(finger.ovsf, sf_log2)).bit_count() & 1)
            sample = samples[1]
            sums = finger.data_sums
            for antenna in range(2):
                i, q = sample[2 * antenna], sample[2 * antenna + 1]
                sums[2 * antenna] += sign * (ci * i + cq * q)
                sums[2 * antenna + 1] += sign * (ci * q - cq * i)
            finger.data_good = finger.data_good and is_fresh

        pilot = None
        data = None
        if t % 256 == 255 and finger.pilot_open:
            if finger.pilot_good:
                pilot = (t, list(finger.pilot_sums))
            finger.pilot_open = False
        if t % sf == sf - 1:
            if finger.data_open and finger.data_good:
                data = (finger.symbol_index, list(finger.data_sums))
                self.result.events.append((self.kernel.now, "end", finger.index, finger.symbol_index))
            finger.data_open = False
            finger.symbol_index = (finger.symbol_index + 1) & 0xFFFF

        # Pointer and code advance
        step = 8
        if commit:
            step += rebase[0]
            finger.rebase = None
            where = "after 512 rounds" if early_offset is None else f"with the early sample {early_offset} after P"
            self.trace(f"finger {finger.index} commits re-base {rebase[0]:+d} {where}")
        for move in list(finger.moves):
            if move[0] == t:
                step += move[1]
                finger.moves.remove(move)
                self.trace(f"finger {finger.index} applies move {move[1]:+d}")
        finger.pointer = (pointer + step) & 0xFFF
        if t == FRAME_CHIPS - 1:
            finger.x, finger.y = finger.x_frame, Y_FRAME
        else:
            finger.x, finger.y = step_x(x), step_y(y)
        finger.chip_in_frame = (t + 1) % FRAME_CHIPS
        finger.chips = (finger.chips + 1) & 0xFFFF

        finger.delay_next = (write_chip + 1 - (finger.pointer >> 3)) & 511
        if pilot or data:
            generation = finger.generation
            epoch = self.epoch
            self.kernel.schedule(self.kernel.now + self.profile.symbol,
                                 lambda: epoch == self.epoch and self.finger_results(finger, generation, pilot, data))

    def set_rebase_position(self, position):
        for finger in self.fingers:
            if finger.rebase is not None and finger.rebase[1] is None:
                finger.rebase[1] = position
        self.trace(f"re-base position {position}")

    # -------------------------------------------------------------------------
    # Tracker, channel estimates and weighting
    # -------------------------------------------------------------------------

    def finger_results(self, finger, generation, pilot, data):
        if finger.generation != generation or not finger.assigned:
            return
        if pilot and self.decide_first:
            self.track(finger, pilot)
            self.estimate(finger, pilot[1])
        elif pilot:
            self.estimate(finger, pilot[1])
            self.track(finger, pilot)
        if data and finger.estimate_valid:
            self.deskew_store(finger, data[0], self.weight(finger, data[1]))

    def estimate(self, finger, sums):
        kf = self.registers[ADDR_WEIGHT_CFG] & 0x3
        for antenna in range(2):
            oi, oq = sums[4 + 2 * antenna], sums[5 + 2 * antenna]
            ri, rq = oi + oq, oq - oi
            if finger.estimate_valid:
                hi, hq = finger.estimate[antenna]
                finger.estimate[antenna] = (hi + ((ri - hi) >> kf), hq + ((rq - hq) >> kf))
            else:
                finger.estimate[antenna] = (ri, rq)
        finger.estimate_valid = True

    def weight(self, finger, sums):
        shift = (self.registers[ADDR_WEIGHT_CFG] >> 8) & 0xF
        yi = yq = 0
        for antenna in range(2):
            gi, gq = finger.estimate[antenna][0] >> 9, finger.estimate[antenna][1] >> 9
            di, dq = sums[2 * antenna], sums[2 * antenna + 1]
            yi += gi * di + gq * dq
            yq += gi * dq - gq * di
        return saturate(yi >> shift, 16), saturate(yq >> shift, 16)

    def track(self, finger, pilot):
        t, sums = pilot
        if finger.skip_pilot:
            # Despread before the decided move took effect
            finger.skip_pilot = False
            self.result.events.append((self.kernel.now, "skip", finger.index, t))
            return
        energy = []
        for tap in range(3):
            total = 0
            for part in range(4):
                value = sums[tap * 4 + part] >> 6
                total += value * value
            energy.append(total)
        finger.acc_d += energy[0] - energy[2]
        finger.acc_o += energy[1]
        finger.track_count += 1
        self.result.events.append((self.kernel.now, "accumulate", finger.index, t))
        window = self.registers[ADDR_TRACK_CFG] & 0x7
        if finger.track_count < (1 << window):
            return
        threshold = (self.registers[ADDR_TRACK_CFG] >> 4) & 0x7
        limit = finger.acc_o >> threshold
        move = 0
        if finger.acc_d > limit:
            move = -1
        elif -finger.acc_d > limit:
            move = 1
        finger.strength = finger.acc_o
        finger.clear_tracking()
        control = self.registers[ADDR_CTRL]
        pointer = finger.pointer
        for _, pending in finger.moves:
            pointer += pending
        made = 0
        if move and control & 0x2:
            moved = (pointer + move) & 0xFFF
            delay = (finger.delay_next + (finger.pointer >> 3) - (moved >> 3)) & 511
            if 8 <= delay <= 500:
                finger.moves.append([(t + 256) % FRAME_CHIPS, move])
                finger.skip_pilot = True
                made = move
                self.trace(f"finger {finger.index} move {move:+d} after chip {(t + 256) % FRAME_CHIPS}")
            else:
                self.report(REPORT_RANGE, finger.index, moved)
                self.trace(f"finger {finger.index} move {move:+d} refused, delay {delay}")
        self.result.events.append((self.kernel.now, "decide", finger.index, (t, made)))
        self.choose_reference(finger)
        if self.reference is finger and control & 0x4:
            if any(other.assigned and other.rebase is not None for other in self.fingers):
                return
            phase = (pointer + made) & 7
            if phase:
                direction = -1 if phase <= 3 else 1
                self.counters["steps"] = (self.counters["steps"] + 1) & 0xFFFF
                self.trace(f"step {direction:+d} decided on finger {finger.index}")
                epoch, timeline = self.epoch, self.timeline
                self.kernel.schedule(self.kernel.now + self.profile.track + 4,
                                     lambda: self.epoch == epoch and self.timeline == timeline
                                     and self.common_step(direction))

    def choose_reference(self, finger):
        reference = self.reference
        if reference is not None and not (reference.assigned and reference.estimate_valid):
            reference = None
        if not finger.estimate_valid:
            self.reference = reference
            return
        if self.registers[ADDR_CTRL] & 0x8:
            chosen = reference or finger
            for other in self.fingers:
                if other.assigned and other.estimate_valid:
                    if signed(self.path_offset(other) - self.path_offset(chosen), 12) < 0:
                        chosen = other
        elif reference is None:
            chosen = finger
        else:
            margin = reference.strength + (reference.strength >> 3)
            chosen = finger if finger.strength > margin else reference
        if chosen is not self.reference:
            self.trace(f"reference {chosen.index}")
        self.reference = chosen

    def path_offset(self, finger):
        return (finger.pointer - 8 * (finger.chip_in_frame % 512)) & 0xFFF

    def common_step(self, direction):
        self.apply_step(direction)
        for finger in self.fingers:
            if finger.assigned:
                finger.rebase = [direction, None, 0]

    # -------------------------------------------------------------------------
    # Deskew buffer and combiner
    # -------------------------------------------------------------------------

    def deskew_store(self, finger, index, value):
        region = self.regions[finger.index]
        if not finger.assigned:
            return
        if region.state == IDLE:
            if region.entries:
                return
            region.state = OPEN
            self.result.events.append((self.kernel.now, "open", finger.index,
                                       (index, self.next_index if self.combiner_active else None)))
            if not self.combiner_active:
                self.combiner_active = True
                self.next_index = index
                region.start = index
            elif signed(index - self.next_index, 16) >= 0:
                region.start = index
            else:
                region.start = self.next_index
                region.expected = self.next_index
                self.trace(f"finger {finger.index} joins at symbol {region.start}, discards {index}")
                self.combine_signal.fire()
                return
            region.expected = region.start
            self.trace(f"finger {finger.index} opens at symbol {index}")
        elif region.state == OPEN:
            if signed(index - region.expected, 16) < 0:
                return
            if index != region.expected:
                self.close_range(region)
                self.trace(f"finger {finger.index} leaves a hole at {index}, range ends at {region.end}")
                return
            if len(region.entries) >= self.region_size:
                self.counters["deskew_drops"] = (self.counters["deskew_drops"] + 1) & 0xFFFF
                self.report(REPORT_DROP, finger.index, self.counters["deskew_drops"])
                self.close_range(region)
                self.trace(f"finger {finger.index} drops symbol {index}, range ends at {region.end}")
                return
        else:
            return
        region.entries.append((index, value))
        region.expected = (index + 1) & 0xFFFF
        self.result.events.append((self.kernel.now, "store", finger.index, index))
        self.combine_signal.fire()

    def close_range(self, region):
        region.end = (region.expected - 1) & 0xFFFF
        region.state = CLOSED
        self.combine_signal.fire()

    def combiner_action(self):
        if not self.combiner_active or len(self.queue) >= QUEUE_DEPTH:
            return None
        self.update_closed()
        index = self.next_index
        holders = [region for region in self.regions if region.holds(index)]
        if holders:
            if all(region.entries and region.entries[0][0] == index for region in holders):
                return "form"
            return None
        if any(region.state != IDLE and signed(region.start - index, 16) > 0 for region in self.regions):
            return "zero"
        if all(region.state == IDLE and not region.entries for region in self.regions):
            return "stop"
        return None

    def update_closed(self):
        for region in self.regions:
            if region.state == CLOSED and not region.entries and signed(self.next_index - region.end, 16) > 0:
                region.state = IDLE

    def combiner_process(self, epoch):
        while True:
            if self.combiner_action() is None:
                yield self.combine_signal
                if epoch != self.epoch:
                    return
                continue
            yield self.profile.combine
            if epoch != self.epoch:
                return
            action = self.combiner_action()
            if action == "form":
                total_i = total_q = 0
                for region in self.regions:
                    if region.holds(self.next_index):
                        _, (value_i, value_q) = region.entries.popleft()
                        total_i += value_i
                        total_q += value_q
                word = ((saturate(total_q, 16) & 0xFFFF) << 16) | (saturate(total_i, 16) & 0xFFFF)
                self.queue.append(word)
                self.result.events.append((self.kernel.now, "form", -1, self.next_index))
                self.next_index = (self.next_index + 1) & 0xFFFF
            elif action == "zero":
                self.queue.append(0)
                self.result.events.append((self.kernel.now, "zero", -1, self.next_index))
                self.next_index = (self.next_index + 1) & 0xFFFF
            elif action == "stop":
                self.combiner_active = False
                self.result.events.append((self.kernel.now, "stop", -1, self.next_index))
            if action in ("form", "zero", "stop"):
                self.update_closed()
                self.output_signal.fire()

    def output_process(self, epoch):
        while True:
            while not self.queue or not self.sym_ready(self.kernel.now):
                yield self.output_signal
                if epoch != self.epoch:
                    return
            if self.case.sym_stall:
                while self.random.randrange(100) < self.case.sym_stall:
                    yield 1
                    if epoch != self.epoch:
                        return
            if not self.queue or not self.sym_ready(self.kernel.now):
                continue
            word = self.queue.popleft()
            self.result.symbols.append(word)
            self.result.symbol_times.append(self.kernel.now)
            self.counters["symbols"] = (self.counters["symbols"] + 1) & 0xFFFF
            self.combine_signal.fire()
            yield 1
            if epoch != self.epoch:
                return

    # -------------------------------------------------------------------------
    # Assignment and release
    # -------------------------------------------------------------------------

    def progress(self, symbol, chip_in_frame):
        sf = 1 << (self.registers[ADDR_DPCH] & 0xF)
        return (symbol * sf + chip_in_frame % sf) % (sf << 16)

    def assign(self, index):
        registers = self.registers
        if index >= self.n:
            return BAD_VALUE
        finger = self.fingers[index]
        if finger.assigned:
            return BUSY
        delay = (self.write_chip - (registers[ADDR_PTR] >> 3)) & 511
        if not 8 <= delay <= 500:
            return RANGE
        sf = 1 << (registers[ADDR_DPCH] & 0xF)
        if registers[ADDR_FRAME_CHIP] >= FRAME_CHIPS or registers[ADDR_OVSF] >= sf:
            return BAD_VALUE
        progress = self.progress(registers[ADDR_SYMBOL], registers[ADDR_FRAME_CHIP])
        limit = (self.region_size - 6) * sf
        for other in self.fingers:
            if other.assigned:
                other_progress = self.progress(other.symbol_index, other.chip_in_frame)
                if abs(signed(progress - other_progress, 16 + (registers[ADDR_DPCH] & 0xF))) > limit:
                    return SPREAD
        finger.generation += 1
        finger.assigned = True
        finger.active = False
        finger.out_of_lock = False
        finger.pointer = registers[ADDR_PTR]
        finger.x = registers[ADDR_X_STATE]
        finger.y = registers[ADDR_Y_STATE]
        finger.x_frame = registers[ADDR_X_FRAME]
        finger.chip_in_frame = registers[ADDR_FRAME_CHIP]
        finger.symbol_index = registers[ADDR_SYMBOL]
        finger.ovsf = registers[ADDR_OVSF]
        finger.chips = 0
        finger.estimate_valid = False
        finger.strength = 0
        finger.clear_symbols()
        finger.clear_tracking()
        finger.rebase = None
        finger.moves = []
        self.trace(f"finger {index} assigned, pointer 0x{finger.pointer:03x}, W {self.write_chip}, "
                   f"delay {delay}")
        return OK

    def release_finger(self, finger):
        if not finger.assigned:
            return
        finger.assigned = False
        finger.active = False
        finger.generation += 1
        finger.rebase = None
        finger.moves = []
        finger.estimate_valid = False
        if self.reference is finger:
            self.reference = None
        region = self.regions[finger.index]
        if region.state == OPEN:
            self.close_range(region)
        self.trace(f"finger {finger.index} released")
        self.combine_signal.fire()

    # -------------------------------------------------------------------------
    # Reports
    # -------------------------------------------------------------------------

    def report(self, kind, finger, info):
        if not (self.registers[ADDR_REPORT_EN] >> (kind - 1)) & 1:
            return
        now = self.kernel.now
        while self.report_queue and self.report_queue[0] <= now:
            self.report_queue.popleft()
        if len(self.report_queue) >= REPORT_DEPTH:
            self.counters["report_drops"] = (self.counters["report_drops"] + 1) & 0xFFFF
            return
        gap = self.profile.report_gap * 100.0 / max(1, 100 - self.case.host_stall)
        leave = max(now, self.report_free) + gap
        self.report_free = leave
        self.report_queue.append(leave)
        word = (OP_REPORT << 28) | (kind << 24) | ((finger & 0xFF) << 16) | (info & 0xFFFF)
        self.result.reports.append(word)
        self.result.report_times.append(now)

    # -------------------------------------------------------------------------
    # Host link
    # -------------------------------------------------------------------------

    def take_word(self, epoch):
        index, word = self.case.host[self.host_next]
        present = self.gate_time(index)
        if present > self.kernel.now:
            yield present - self.kernel.now
        yield self.profile.host_take
        if epoch == self.epoch:
            self.host_next += 1
        return word

    def host_process(self, epoch):
        host = self.case.host
        while self.host_next < len(host):
            header = yield from self.take_word(epoch)
            if epoch != self.epoch:
                return
            opcode = header >> 28
            tag = (header >> 24) & 0xF
            count = (header >> 16) & 0xFF
            address = header & 0xFFFF
            if opcode == OP_WRITE:
                status = OK if 1 <= count <= 16 else BAD_COUNT
                for offset in range(count):
                    word = yield from self.take_word(epoch)
                    if epoch != self.epoch:
                        return
                    if status != BAD_COUNT:
                        code = self.write_register(address + offset, word)
                        if code and not status:
                            status = code
                        if address + offset == ADDR_CMD:
                            yield self.n + 9
                yield self.profile.host_apply
                self.reply(((OP_WRITE + 8) << 28) | (tag << 24) | (status << 16) | address)
            elif opcode == OP_READ:
                yield self.profile.host_apply
                if epoch != self.epoch:
                    return
                status = OK if 1 <= count <= 16 else BAD_COUNT
                addresses = [address + offset for offset in range(count)] if status == OK else []
                if any(not self.readable(item) for item in addresses):
                    status = BAD_ADDRESS
                self.reply(((OP_READ + 8) << 28) | (tag << 24) | (status << 16) | address)
                if status == OK:
                    for item in addresses:
                        self.reply(self.read_register(item), item)
            elif opcode == OP_PING:
                yield self.profile.host_apply
                self.reply(((OP_PING + 8) << 28) | (tag << 24) | ID_UPPER)
            else:
                yield self.profile.host_apply
                self.reply((15 << 28) | (tag << 24) | (BAD_OPCODE << 16) | address)
            if epoch != self.epoch:
                return

    def reply(self, value, address=-1):
        self.result.replies.append(ReplyWord(value, address, self.kernel.now))

    def readable(self, address):
        if address > 0xFFFF:
            return False
        if address in RESET_VALUES or address in RW_MASKS or address == ADDR_ID or address == ADDR_CMD:
            return True
        if address in STATUS_ADDRESSES:
            return True
        return ADDR_FINGERS <= address < ADDR_FINGERS + 4 * self.n

    def read_register(self, address):
        registers = self.registers
        counters = self.counters
        if address == ADDR_ID:
            return (ID_UPPER << 16) | (ID_VERSION << 8) | self.n
        if address == ADDR_CMD:
            return 0
        if address in registers:
            return registers[address]
        if address == ADDR_WRITE_CHIP:
            return (self.fresh << 16) | self.write_chip
        if address == ADDR_ASSIGNED:
            return sum(1 << finger.index for finger in self.fingers if finger.assigned)
        if address == ADDR_LOST_COUNT:
            return counters["lost"]
        if address == ADDR_SAMPLE_DROPS:
            return self.sample_drops
        if address == ADDR_DESKEW_DROPS:
            return counters["deskew_drops"]
        if address == ADDR_FLUSHED:
            return counters["flushed"]
        if address == ADDR_SYMBOLS:
            return counters["symbols"]
        if address == ADDR_REPORT_DROPS:
            return counters["report_drops"]
        if address == ADDR_REFERENCE:
            if self.reference is None:
                return 0
            return 0x100 | self.reference.index
        if address == ADDR_STEPS:
            return counters["steps"]
        finger = self.fingers[(address - ADDR_FINGERS) >> 2]
        part = address & 3
        if part == 0:
            return (finger.pointer | (finger.assigned << 12) | (finger.estimate_valid << 13)
                    | ((finger.rebase is not None) << 14) | (finger.out_of_lock << 15))
        if part == 1:
            return finger.chips
        if part == 2:
            return (finger.strength >> 12) & 0xFFFF
        return finger.symbol_index

    def write_register(self, address, word):
        registers = self.registers
        if address == ADDR_CMD:
            operation = word & 0x3
            index = (word >> 8) & 0x1F
            if operation == 1:
                return self.assign(index)
            if operation == 2:
                if index >= self.n:
                    return BAD_VALUE
                self.release_finger(self.fingers[index])
                return OK
            return BAD_VALUE
        if address not in RW_MASKS:
            return BAD_ADDRESS
        value = word & RW_MASKS[address]
        if address == ADDR_NCO_FREQ and not NCO_FREQ_MIN <= value <= NCO_FREQ_MAX:
            return BAD_VALUE
        if address == ADDR_DPCH:
            if any(finger.assigned for finger in self.fingers):
                return BUSY
            if not 2 <= value <= 9:
                return BAD_VALUE
        if address == ADDR_TRACK_CFG and (value & 0x7) > 4:
            return BAD_VALUE
        registers[address] = value
        if address == ADDR_CTRL:
            self.trace(f"CTRL 0x{value:x}")
        return OK
