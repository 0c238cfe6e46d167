# =============================================================================
# builder.py  Host scripts, finger placement and case files
# =============================================================================

import dataclasses
import os
from concurrent.futures import ProcessPoolExecutor

import rake
from rake import (ADDR_CMD, ADDR_CTRL, ADDR_FINGERS, ADDR_PTR, ADDR_REFERENCE, ADDR_STEPS, ADDR_SYMBOLS,
                  ADDR_WRITE_CHIP, HALF_SAMPLE, ONE_SAMPLE, OP_PING, OP_READ, OP_WRITE, PROFILES, CaseInput,
                  RakeModel)

THREADS = 4
OPEN_MARGIN = 30.0                              # core cycles
RUN, TRACK, STEP, EARLIEST = 1, 2, 4, 8

# Register fields that change with every round or decision while fingers run
LIVE_FIELDS = {
    ADDR_WRITE_CHIP: 0,
    ADDR_SYMBOLS: 0,
    ADDR_REFERENCE: 0,
    ADDR_STEPS: 0,
}
FINGER_LIVE_MASKS = (0xFFFFF000, 0, 0, 0)        # F_STATE pointer, F_CHIPS, F_STRENGTH, F_SYMBOL


# Upper bits of the fresh count in WRITE_CHIP, held to 0 by reads that bound the count below 32
FRESH_UPPER = 0x03E00000

# Where the sample clock switches, the case also runs with a cycle for every sample read by the NCO
READ_PROFILES = [dataclasses.replace(profile, name=profile.name + "_read", read=1.0) for profile in PROFILES]


def field_masks(address, bounded=False):
    """Bit fields of a register, used to mask whole fields that depend on timing."""
    if address < 0:
        return [0xF0000000, 0x0F000000, 0x00FF0000, 0x0000FFFF]
    if address == ADDR_WRITE_CHIP and bounded:
        return [0x000001FF, FRESH_UPPER, 0x001F0000]
    if address == ADDR_WRITE_CHIP:
        return [0x000001FF, 0x03FF0000]
    if address >= ADDR_FINGERS and address & 3 == 0:
        return [0x00000FFF, 0x1000, 0x2000, 0x4000, 0x8000]
    return [0xFFFFFFFF]


REPORT_FIELDS = [0xF0000000, 0x0F000000, 0x00FF0000, 0x0000FFFF]


class CaseBuilder:
    def __init__(self, name, fingers, downlink, samples, sample_period_ps=65104, nco_freq=HALF_SAMPLE):
        self.name = name
        self.nco_freq = nco_freq
        self.fingers = fingers
        self.downlink = downlink
        self.rx = downlink.samples(samples)
        self.host = []
        self.live = []
        self.bounded = []
        self.sample_period_ps = sample_period_ps
        self.origin = 0
        self.tag = 0
        self.notes = []
        self.flags = 1
        self.window = (0, 0)
        self.fields = {}
        self.exact_symbols = True
        self.sign_from = None
        self.statuses = []
        self.uncertain = set()
        self.exact = set()
        self.starts = []                        # ("start" or "stop", chip) in script order

    # -------------------------------------------------------------------------
    # Host packets
    # -------------------------------------------------------------------------

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xF
        return self.tag

    def bad_request(self, index, word, expect):
        self.raw(index, [word])
        self.statuses.append(expect)

    def raw(self, index, words, live=False, bounded=False):
        for word in words:
            self.host.append((index, word & 0xFFFFFFFF))
            self.live.append(live)
            self.bounded.append(bounded)

    def write(self, index, address, values, count=None, expect=0):
        count = len(values) if count is None else count
        header = (OP_WRITE << 28) | (self.next_tag() << 24) | ((count & 0xFF) << 16) | address
        self.raw(index, [header] + list(values))
        self.statuses.append(expect)

    def read(self, index, address, count=1, live=False, expect=0, bounded=False):
        """bounded: the fresh count of a WRITE_CHIP word must read below 32 in every profile."""
        header = (OP_READ << 28) | (self.next_tag() << 24) | ((count & 0xFF) << 16) | address
        self.raw(index, [header], live, bounded)
        self.statuses.append(expect)

    def ping(self, index, count=0):
        self.raw(index, [(OP_PING << 28) | (self.next_tag() << 24) | (count << 16) | 0x1234])
        self.statuses.append(0)

    def control(self, index, value):
        self.write(index, ADDR_CTRL, [value])

    def start_run(self, chip, value=RUN):
        """RUN rises in the middle of chip, so that chip + 1 is the first chip written."""
        index = self.run_at(chip)
        self.control(index, value)
        self.starts.append(("start", chip))
        return index

    def stop_run(self, chip, adjust=0):
        """RUN falls in the middle of chip + 1, so that chip is the last chip written; TRACK stays set."""
        index = self.stop_at(chip) + adjust
        self.control(index, TRACK)
        self.starts.append(("stop", chip))
        return index

    def command(self, index, operation, finger, expect=0):
        self.write(index, ADDR_CMD, [(finger << 8) | operation], expect=expect)

    def release(self, index, finger):
        self.command(index, 2, finger)
        self.exact.discard(finger)

    # -------------------------------------------------------------------------
    # Timeline arithmetic
    # -------------------------------------------------------------------------

    @property
    def chip_samples(self):
        """rx samples per chip of the NCO grid."""
        return 8 * self.nco_freq / ONE_SAMPLE

    def boundary_sample(self, chip):
        """rx index whose arrival lets the NCO emit phase 0 of chip (window x[n-1] to x[n+2])."""
        return self.origin + 3 + (8 * chip * self.nco_freq) // ONE_SAMPLE

    def run_at(self, chip):
        """rx index for a RUN = 1 write so that chip + 1 is the first chip written."""
        return self.boundary_sample(chip) - 1

    def stop_at(self, chip):
        """rx index for a RUN = 0 write so that chip is the last chip written."""
        return self.boundary_sample(chip + 1) - 1

    def chip_at(self, index):
        """Chip of the NCO grid in progress when rx sample index arrives."""
        return int((index - self.origin - 3) // self.chip_samples)

    def round_estimate(self, index):
        """First round expected to start after a request at rx index."""
        return self.chip_at(index - 5) + 1

    def bank_position(self, path, chip):
        """Bank position, before any common step, of the relative signal chip on path."""
        samples = 4 * (chip + path.delay) / (1 - path.drift)
        return (samples - self.origin - 1) * ONE_SAMPLE / self.nco_freq

    def signal_chip(self, path, read_chip):
        """Relative signal chip of path at the start of read_chip, before any common step."""
        return signal_chip(path, read_chip, self.origin, self.nco_freq)

    def placement(self, path, read_chip, phase=0, shift=0):
        """Pointer and absolute chip for a finger on path whose first on-time sample lies in chip read_chip.

        shift is the number of positions that common steps have moved the path since the start."""
        guess = int(round(self.signal_chip(path, read_chip)))
        best = None
        for chip in (guess - 1, guess, guess + 1):
            position = int(round(self.bank_position(path, chip))) + shift + phase
            if position >> 3 == read_chip:
                best = (position, chip + self.downlink.frame_offset)
                break
        if best is None:
            best = (int(round(self.bank_position(path, guess))) + shift + phase, guess + self.downlink.frame_offset)
        return best

    def assign(self, index, finger, path, read_chip, phase=0, symbol=None, ovsf=None, frame_chip=None, pointer=None,
               shift=0):
        position, chip = self.placement(path, read_chip, phase, shift)
        values = self.downlink.assignment(chip)
        if symbol is not None:
            values["symbol"] = symbol & 0xFFFF
        if ovsf is not None:
            values["ovsf"] = ovsf
        if frame_chip is not None:
            values["frame_chip"] = frame_chip
        if pointer is not None:
            position = pointer
        staging = [position & 0xFFF, values["x_state"], values["y_state"], values["x_frame"],
                   values["frame_chip"], values["symbol"], values["ovsf"]]
        self.write(index, ADDR_PTR, staging)
        self.command(index, 1, finger)
        return position, chip

    def note(self, text):
        self.notes.append(text)

    # -------------------------------------------------------------------------
    # Model runs and masks
    # -------------------------------------------------------------------------

    def case_input(self):
        fields = self.fields
        return CaseInput(rx=self.rx, host=self.host, fingers=self.fingers, sample_period_ps=self.sample_period_ps,
                         core_reset=fields.get("core_reset", (0, 0)), sample_reset=fields.get("sample_reset", (0, 0)),
                         sym_window=fields.get("sym_window", (0, 0)), sym_stall=fields.get("sym_stall", 0),
                         host_stall=fields.get("host_stall", 0), rx_gap=fields.get("rx_gap", (0, 0)),
                         clock_switch=fields.get("clock_switch", (0, 0)))

    def profiles(self):
        if "clock_switch" in self.fields:
            return PROFILES + READ_PROFILES
        return PROFILES

    def simulate(self, pool=None):
        case = self.case_input()
        jobs = [(case, profile) for profile in self.profiles()] + [(case, PROFILES[0], True)]
        if pool is None:
            results = [run_profile(job) for job in jobs]
        else:
            results = list(pool.map(run_profile, jobs))
        self.results = results[:-1]
        self.alternate = results[-1]
        return self.results

    def expected(self):
        results = self.results
        reference = results[0]
        problems = []

        # symbols
        lengths = {len(result.symbols) for result in results}
        symbols = []
        if len(lengths) != 1:
            problems.append(f"symbol counts differ between profiles: {sorted(lengths)}")
        else:
            for position, value in enumerate(reference.symbols):
                values = [result.symbols[position] for result in results]
                same = all(item == value for item in values)
                if self.exact_symbols and (self.sign_from is None or position < self.sign_from):
                    if not same:
                        problems.append(f"symbol {position} differs between profiles")
                    symbols.append((0xFFFFFFFF, value))
                else:
                    mask = 0
                    for bit in (15, 31):
                        if all((item >> bit) & 1 == (value >> bit) & 1 for item in values):
                            mask |= 1 << bit
                    if self.sign_from is not None and position < self.sign_from and same:
                        mask = 0xFFFFFFFF
                    symbols.append((mask, value))

        # run control and range openings
        planned = [f"resampler {kind} before chip {chip + (kind == 'stop')}" for kind, chip in self.starts]
        for result in results:
            seen = [text for _, text in result.trace if text.startswith("resampler")]
            if seen != planned:
                problems.append(f"RUN takes effect at other chips than planned: {seen[:4]} for {planned[:4]}")
                break
        for result in results:
            problems.extend(opening_margins(result))

        # request statuses
        headers = [word for word in reference.replies if word.address < 0]
        if len(headers) != len(self.statuses):
            problems.append(f"{len(headers)} reply headers for {len(self.statuses)} requests")
        for position, (word, expect) in enumerate(zip(headers, self.statuses)):
            status = (word.value >> 16) & 0xFF
            if word.value >> 28 == 11:
                status = 0
            if expect is not None and status != expect:
                problems.append(f"request {position} (reply 0x{word.value:08x}) has status {status}, "
                                f"the script expects {expect}")

        # the other reading of the order of estimate and decision
        alternate = self.alternate
        self.open_masks = 0
        if len(alternate.symbols) != len(reference.symbols) or len(alternate.reports) != len(reference.reports):
            problems.append("symbol or report count depends on whether a first decision sees its own estimate")
        elif any((value ^ other) & mask for (mask, value), other in zip(symbols, alternate.symbols)):
            problems.append("symbols depend on whether a first decision sees its own estimate")
        if len(alternate.replies) != len(reference.replies):
            problems.append("reply count depends on whether a first decision sees its own estimate")

        # replies
        replies = []
        lengths = {len(result.replies) for result in results}
        if len(lengths) != 1:
            problems.append(f"reply counts differ between profiles: {sorted(lengths)}")
        else:
            live, bounded = self.reply_flags(reference)
            for position, word in enumerate(reference.replies):
                values = [result.replies[position].value for result in results]
                mask = 0xFFFFFFFF
                for part in field_masks(word.address, bounded[position]):
                    if any((value ^ word.value) & part for value in values):
                        mask &= ~part
                        if word.address < 0:
                            problems.append(f"reply header {position} differs between profiles")
                if live[position]:
                    mask &= live_mask(word.address)
                if position < len(alternate.replies) and (alternate.replies[position].value ^ word.value) & mask:
                    if word.address == ADDR_REFERENCE:
                        mask = 0
                        self.open_masks += 1
                    else:
                        problems.append(f"reply {position} (address 0x{word.address:04x}) depends on whether a "
                                        f"first decision sees its own estimate")
                if bounded[position] and word.address == ADDR_WRITE_CHIP:
                    if ~mask & FRESH_UPPER or word.value & FRESH_UPPER:
                        fresh = sorted({value >> 16 & 0x3FF for value in values})
                        problems.append(f"reply {position} (WRITE_CHIP) does not hold the fresh count below 32 in "
                                        f"every profile: {fresh}")
                replies.append((mask & 0xFFFFFFFF, word.value))

        # reports
        reports = []
        lengths = {len(result.reports) for result in results}
        if len(lengths) != 1:
            problems.append(f"report counts differ between profiles: {sorted(lengths)}")
        else:
            for position, word in enumerate(reference.reports):
                values = [result.reports[position] for result in results]
                mask = 0xFFFFFFFF
                for part in REPORT_FIELDS:
                    if any((value ^ word) & part for value in values):
                        mask &= ~part
                        if part != 0x0000FFFF:
                            problems.append(f"report {position} type or finger differs between profiles")
                if (word >> 24) & 0xF == rake.REPORT_RANGE:
                    mask &= ~0x00000FF8
                reports.append((mask & 0xFFFFFFFF, word))
            if len(alternate.reports) == len(reports):
                if any((value ^ other) & mask for (mask, value), other in zip(reports, alternate.reports)):
                    problems.append("reports depend on whether a first decision sees its own estimate")
        return symbols, replies, reports, problems

    def reply_flags(self, result):
        """Flag reply data words that answer reads marked live, and those marked bounded, in the script."""
        live = []
        bounded = []
        reads = iter(self.read_flags())
        current = (False, False)
        for word in result.replies:
            if word.address < 0:
                current = next(reads) if word.value >> 28 == OP_READ + 8 else (False, False)
            live.append(current[0] and word.address >= 0)
            bounded.append(current[1] and word.address >= 0)
        return live, bounded

    def read_flags(self):
        """Live and bounded flags of every read request, in script order."""
        flags = []
        position = 0
        while position < len(self.host):
            word = self.host[position][1]
            opcode = word >> 28
            count = (word >> 16) & 0xFF
            if opcode == OP_READ:
                flags.append((self.live[position], self.bounded[position]))
            position += 1 + (count if opcode == OP_WRITE else 0)
        return flags

    # -------------------------------------------------------------------------
    # Files
    # -------------------------------------------------------------------------

    def write_files(self, root, symbols, replies, reports):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        fields = self.fields
        words = [0] * 16
        words[0] = len(self.rx)
        words[1] = len(self.host)
        words[2] = len(symbols)
        words[3] = len(replies)
        words[4] = len(reports)
        words[5] = self.fingers
        words[6] = self.flags
        words[7] = self.sample_period_ps
        words[8], words[9] = self.window
        at, length = fields.get("core_reset", (0, 0))
        words[10] = (length << 16) | at if at else 0
        at, length = fields.get("sample_reset", (0, 0))
        words[11] = (length << 16) | at if at else 0
        at, length = fields.get("sym_window", (0, 0))
        words[12] = (length << 16) | at if length else 0
        words[13] = ((fields.get("stall_seed", 0) << 16) | (fields.get("host_stall", 0) << 8)
                     | fields.get("sym_stall", 0))
        at, length = fields.get("rx_gap", (0, 0))
        words[14] = (length << 16) | at if at else 0
        at, period = fields.get("clock_switch", (0, 0))
        words[15] = (period << 16) | at if at else 0
        write_hex(os.path.join(folder, "case.hex"), words, 8)
        write_hex(os.path.join(folder, "rx.hex"), self.rx, 8)
        write_hex(os.path.join(folder, "host.hex"), [(index << 32) | word for index, word in self.host], 16)
        write_hex(os.path.join(folder, "replies.hex"), [(mask << 32) | value for mask, value in replies], 16)
        write_hex(os.path.join(folder, "reports.hex"), [(mask << 32) | value for mask, value in reports], 16)
        write_hex(os.path.join(folder, "symbols.hex"), [(mask << 32) | value for mask, value in symbols], 16)
        return folder


def signal_chip(path, bank_chip, origin=0, nco_freq=HALF_SAMPLE):
    """Relative signal chip of path at the start of bank_chip."""
    samples = 8 * bank_chip * nco_freq / ONE_SAMPLE + origin + 1
    return samples / 4 * (1 - path.drift) - path.delay


def opening_margins(result):
    """Range openings that lie so close to a combiner step that another design timing could change them."""
    problems = []
    passes = [(time, number) for time, kind, _, number in result.events if kind in ("form", "zero")]
    stops = [time for time, kind, _, _ in result.events if kind == "stop"]
    for time, kind, finger, detail in result.events:
        if kind != "open":
            continue
        index, running = detail
        if running is None:
            near = [other for other in stops if abs(other - time) < OPEN_MARGIN]
        else:
            near = [other for other, number in passes if number == index and abs(other - time) < OPEN_MARGIN]
        if near:
            problems.append(f"finger {finger} opens its range at symbol {index} within {OPEN_MARGIN:.0f} cycles "
                            f"of the combiner passing it")
    return problems


def live_mask(address):
    if address in LIVE_FIELDS:
        return LIVE_FIELDS[address]
    if address >= ADDR_FINGERS:
        return FINGER_LIVE_MASKS[address & 3]
    return 0xFFFFFFFF


def run_profile(job):
    case, profile, *reading = job
    return RakeModel(case, profile, *reading).run()


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")
        if not values:
            handle.write("0" * digits + "\n")


def pool():
    return ProcessPoolExecutor(max_workers=THREADS)
