#!/usr/bin/env python3
# =============================================================================
# selftest.py  Checks the reference model against its own signal
# =============================================================================

import random
import sys

import rake
from builder import RUN, TRACK, CaseBuilder
from codes import X_Q_TAPS, Y_Q_TAPS, Y_FRAME, FRAME_CHIPS, parity, step_x, step_y, x_frame_for_code
from downlink import Downlink, Path, Segment
from rake import (ADDR_DPCH, ADDR_FINGERS, ADDR_TRACK_CFG, ADDR_WEIGHT_CFG, HALF_SAMPLE, ONE_SAMPLE, PROFILES,
                  CaseInput, RakeModel)

CODE = 16 * 45
SF_LOG2 = 5
RUN_CHIP = 20
TRACK_DELAY = 40
STEP_SAMPLES = 2000


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def data_case(noise=1.0):
    paths = [Path(9.40, (0.9 + 0.3j, -0.4 + 0.8j)), Path(12.15, (0.35 - 0.2j, 0.3 + 0.25j))]
    downlink = Downlink(seed=31, code_number=CODE, frame_offset=38400 + 7000, symbol_base=300,
                        segments=[Segment(0, SF_LOG2, 6)], paths=paths, noise_rms=noise)
    builder = CaseBuilder("selftest_data", 8, downlink, 4 * 1100)
    builder.write(0, ADDR_DPCH, [SF_LOG2])
    builder.write(0, ADDR_WEIGHT_CFG, [0x501])
    builder.assign(0, 0, paths[0], RUN_CHIP + 1 - 40)
    builder.control(builder.run_at(RUN_CHIP), RUN)
    return builder


def tracking_case():
    drift = 1.0 / (8 * 700)
    paths = [Path(9.00, (0.9 + 0.3j, -0.4 + 0.8j), drift)]
    downlink = Downlink(seed=32, code_number=CODE, frame_offset=38400 + 7000, symbol_base=300,
                        segments=[Segment(0, SF_LOG2, 6)], paths=paths, noise_rms=1.0)
    chips = 3000
    builder = CaseBuilder("selftest_tracking", 8, downlink, 4 * chips)
    builder.write(0, ADDR_DPCH, [SF_LOG2])
    builder.write(0, ADDR_TRACK_CFG, [0x30])
    _, first_chip = builder.assign(0, 0, paths[0], RUN_CHIP + 1 - TRACK_DELAY)
    builder.control(builder.run_at(RUN_CHIP), RUN | TRACK)
    end_chip = chips - 20
    builder.control(builder.stop_at(end_chip), 0)
    builder.read(builder.stop_at(end_chip) + 20, ADDR_FINGERS, 2)
    return builder, paths[0], first_chip


def reference_case():
    """Two fingers on one path, the first one position off it, then a finger on a path twice as strong."""
    paths = [Path(9.50, (0.70 + 0.30j, -0.40 + 0.65j)), Path(17.50, (1.10 + 0.40j, -0.60 + 1.00j))]
    downlink = Downlink(seed=33, code_number=CODE, frame_offset=38400 + 7000, symbol_base=300,
                        segments=[Segment(0, SF_LOG2, 6)], paths=paths, noise_rms=2.0, pilot_amplitude=16.0)
    chips = 4000
    builder = CaseBuilder("selftest_reference", 8, downlink, 4 * chips)
    builder.write(0, ADDR_DPCH, [SF_LOG2])
    builder.write(0, ADDR_TRACK_CFG, [0x30])
    builder.assign(0, 0, paths[0], RUN_CHIP + 1 - 40, phase=1)
    builder.assign(0, 1, paths[0], RUN_CHIP + 1 - 44)
    builder.control(builder.run_at(RUN_CHIP), RUN)
    late = builder.run_at(2600)
    builder.assign(late, 2, paths[1], builder.round_estimate(late) - 30)
    builder.control(builder.stop_at(chips - 20), 0)
    return builder


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_codes():
    """The Q masks of the specification give the x and y sequences shifted by 131072 chips."""
    x = x_frame_for_code(CODE)
    y = Y_FRAME
    shifted_x, shifted_y = x, y
    for _ in range(131072):
        shifted_x, shifted_y = step_x(shifted_x), step_y(shifted_y)
    for _ in range(300):
        if parity(x & X_Q_TAPS) != shifted_x & 1 or parity(y & Y_Q_TAPS) != shifted_y & 1:
            return False
        x, y, shifted_x, shifted_y = step_x(x), step_y(y), step_x(shifted_x), step_y(shifted_y)
    return True


def check_data():
    """Every combined symbol carries the transmitted QPSK bits."""
    builder = data_case()
    result = RakeModel(builder.case_input(), PROFILES[0]).run()
    opened = [text for _, text in result.trace if "opens at symbol" in text]
    if not opened or len(result.symbols) < 20:
        return False
    first = int(opened[0].split()[-1])
    errors = 0
    for offset, word in enumerate(result.symbols):
        index = first + offset
        chip = (index - builder.downlink.symbol_base) << SF_LOG2
        bit_i, bit_q = builder.downlink.data_bits(chip)
        errors += (signed16(word) > 0) != (bit_i > 0)
        errors += (signed16(word >> 16) > 0) != (bit_q > 0)
    return errors == 0


def check_steps():
    """Every common step moves the output grid by exactly half a sample, also while the NCO waits."""
    generator = random.Random(5)
    rx = [generator.getrandbits(32) for _ in range(STEP_SAMPLES)]
    model = RakeModel(CaseInput(rx=rx, host=[]), PROFILES[0])
    model.registers[rake.ADDR_NCO_FREQ] = rake.NCO_FREQ_MIN
    moved = [0]

    def step(direction):
        model.apply_step(direction)
        moved[0] += direction

    for sample in range(20, STEP_SAMPLES - 20, 23):
        direction = 1 if generator.random() < 0.7 else -1
        offset = generator.uniform(0.2, 0.95)
        model.kernel.schedule(model.capture_time(sample) + offset * model.sample_cycles,
                              lambda direction=direction: step(direction))
    model.run()
    intervals = model.received - 3
    emitted = model.k * rake.NCO_FREQ_MIN - intervals * ONE_SAMPLE
    fours = sum(1 for event in model.result.events if event[1] == "four")
    reopened = sum(1 for _, text in model.result.trace if "reopens" in text)
    return model.phi + moved[0] * HALF_SAMPLE == emitted and fours > 0 and reopened > 0


def check_tracking():
    """The finger follows a drifting path to within two positions."""
    builder, path, first_chip = tracking_case()
    result = RakeModel(builder.case_input(), PROFILES[0]).run()
    moves = [text for _, text in result.trace if "move +1" in text]
    pointer = result.replies[-2].value & 0xFFF
    chip = first_chip + result.replies[-1].value - builder.downlink.frame_offset
    delay = path.delay + path.drift * chip
    expected = int(round(8 * chip + 8 * (delay - 0.25))) & 0xFFF
    error = ((pointer - expected + 2048) & 0xFFF) - 2048
    return len(moves) >= 3 and abs(error) <= 2


def check_settling():
    """After a move, the next pilot symbol is not accumulated and the next window starts where the move acts."""
    builder, _, _ = tracking_case()
    result = RakeModel(builder.case_input(), PROFILES[0]).run()
    accumulated = [end for _, kind, _, end in result.events if kind == "accumulate"]
    moves = [detail[0] for _, kind, _, detail in result.events if kind == "decide" and detail[1]]
    checked = 0
    for end in moves:
        following = [(other - end) % FRAME_CHIPS for other in accumulated if 0 < (other - end) % FRAME_CHIPS < 1024]
        if following:
            if min(following) != 512:
                return False
            checked += 1
    return checked >= 3


def check_reference():
    """The reference changes only for a finger stronger by more than one eighth."""
    builder = reference_case()
    result = RakeModel(builder.case_input(), PROFILES[0]).run()
    changes = [int(text.split()[1]) for _, text in result.trace if text.startswith("reference")]
    decisions = sum(1 for event in result.events if event[1] == "decide" and event[2] in (0, 1))
    return changes == [0, 2] and decisions >= 12


CHECKS = [("code masks", check_codes), ("data bits", check_data), ("tracking", check_tracking),
          ("common steps", check_steps), ("move settling", check_settling), ("reference margin", check_reference)]


# -----------------------------------------------------------------------------
# Deliberate faults, each of which one check must catch
# -----------------------------------------------------------------------------

def wrong_x_tap(x):
    return (x >> 1) | (((x ^ (x >> 5)) & 1) << 17)


def swapped_taps(self, finger, pilot):
    t, sums = pilot
    sums = sums[8:12] + sums[4:8] + sums[0:4]
    return ORIGINAL_TRACK(self, finger, (t, sums))


def clamped_step(self, direction):
    self.phi = max(0, self.phi + (-HALF_SAMPLE if direction > 0 else HALF_SAMPLE))
    self.step_position_due = True


def unsettled_track(self, finger, pilot):
    finger.skip_pilot = False
    ORIGINAL_TRACK(self, finger, pilot)
    finger.skip_pilot = False


def strongest_without_margin(self, finger):
    candidates = [other for other in self.fingers if other.assigned and other.estimate_valid]
    best = max(candidates, key=lambda other: (other.strength, -other.index))
    if best is not self.reference:
        self.trace(f"reference {best.index}")
    self.reference = best


ORIGINAL_TRACK = RakeModel.track
ORIGINAL_STEP = RakeModel.apply_step
ORIGINAL_REFERENCE = RakeModel.choose_reference
FAULTS = [
    ("wrong x feedback tap in the finger", "data bits", lambda: setattr(rake, "step_x", wrong_x_tap),
     lambda: setattr(rake, "step_x", step_x)),
    ("wrong Q mask in the finger", "data bits", lambda: setattr(rake, "X_Q_TAPS", X_Q_TAPS ^ 0x10),
     lambda: setattr(rake, "X_Q_TAPS", X_Q_TAPS)),
    ("early and late taps swapped", "tracking", lambda: setattr(RakeModel, "track", swapped_taps),
     lambda: setattr(RakeModel, "track", ORIGINAL_TRACK)),
    ("advancing step limited to phase 0", "common steps", lambda: setattr(RakeModel, "apply_step", clamped_step),
     lambda: setattr(RakeModel, "apply_step", ORIGINAL_STEP)),
    ("pilot symbol after a move accumulated", "move settling",
     lambda: setattr(RakeModel, "track", unsettled_track), lambda: setattr(RakeModel, "track", ORIGINAL_TRACK)),
    ("strongest finger without margin", "reference margin",
     lambda: setattr(RakeModel, "choose_reference", strongest_without_margin),
     lambda: setattr(RakeModel, "choose_reference", ORIGINAL_REFERENCE)),
]


def main():
    checks = dict(CHECKS)
    failed = False
    for name, check in CHECKS:
        passed = check()
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
        failed = failed or not passed
    for name, target, apply, undo in FAULTS:
        apply()
        try:
            caught = not checks[target]()
        finally:
            undo()
        print(f"{'PASS' if caught else 'FAIL'}  fault caught by {target}: {name}")
        failed = failed or not caught
    print("selftest FAIL" if failed else "selftest PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
