# =============================================================================
# downlink.py  WCDMA-like two-antenna downlink at four samples per chip
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

from codes import FRAME_CHIPS, FrameCode, ovsf_value

ROLLOFF = 0.22
PULSE_SPAN = 6


@dataclass
class Path:
    delay: float                    # chips, at sample 0
    gains: tuple                    # complex gain per antenna
    drift: float = 0.0              # delay change in chips per chip
    change: tuple = None            # (chip, gains): the gains from that chip of sample time on


@dataclass
class Segment:
    first_chip: int                 # absolute chip from which the segment holds
    sf_log2: int
    ovsf: int


@dataclass
class Downlink:
    seed: int
    code_number: int
    frame_offset: int               # absolute chip at signal time 0
    symbol_base: int                # DPCH symbol index of absolute chip 0
    segments: list
    paths: list
    pilot_amplitude: float = 8.0
    data_amplitude: float = 10.0
    other_amplitude: float = 10.0
    noise_rms: float = 3.0
    code: FrameCode = field(init=False, repr=False)

    def __post_init__(self):
        self.code = FrameCode(self.code_number)
        self.ci = np.array(self.code.ci, dtype=np.int64)
        self.cq = np.array(self.code.cq, dtype=np.int64)

    # -------------------------------------------------------------------------
    # Symbol plan
    # -------------------------------------------------------------------------

    def segment(self, chip):
        current = self.segments[0]
        for segment in self.segments:
            if chip >= segment.first_chip:
                current = segment
        return current

    def symbol_index(self, chip):
        segment = self.segment(chip)
        return (chip // (1 << segment.sf_log2) + self.symbol_base) & 0xFFFF

    def data_bits(self, chip):
        """QPSK data of the DPCH symbol holding an absolute chip, as (I sign, Q sign)."""
        segment = self.segment(chip)
        number = chip >> segment.sf_log2
        generator = np.random.default_rng([self.seed, segment.sf_log2, number & 0xFFFFFFF])
        bits = generator.integers(0, 2, 2)
        return 1 - 2 * int(bits[0]), 1 - 2 * int(bits[1])

    def assignment(self, chip):
        """Staging values for a finger whose first chip is the absolute chip given."""
        frame_chip = chip % FRAME_CHIPS
        segment = self.segment(chip)
        return {
            "x_state": self.code.x[frame_chip],
            "y_state": self.code.y[frame_chip],
            "x_frame": self.code.x_frame,
            "frame_chip": frame_chip,
            "symbol": self.symbol_index(chip),
            "ovsf": segment.ovsf,
        }

    # -------------------------------------------------------------------------
    # Chips and samples
    # -------------------------------------------------------------------------

    def chips(self, first, count):
        absolute = np.arange(first, first + count, dtype=np.int64)
        frame_chip = absolute % FRAME_CHIPS
        scrambling = self.ci[frame_chip] + 1j * self.cq[frame_chip]
        data = np.zeros(count, dtype=complex)
        spreading = np.zeros(count)
        for index, chip in enumerate(absolute):
            segment = self.segment(int(chip))
            sf = 1 << segment.sf_log2
            spreading[index] = ovsf_value(int(frame_chip[index]), segment.sf_log2, segment.ovsf)
            if index == 0 or int(chip) % sf == 0 or segment is not previous:
                bits = self.data_bits(int(chip))
            data[index] = bits[0] + 1j * bits[1]
            previous = segment
        generator = np.random.default_rng([self.seed, 7, first & 0xFFFFFFF])
        other = (1 - 2 * generator.integers(0, 2, count)) + 1j * (1 - 2 * generator.integers(0, 2, count))
        payload = (self.pilot_amplitude * (1 + 1j) + self.data_amplitude * spreading * data
                   + self.other_amplitude * other / np.sqrt(2))
        return scrambling * payload

    def samples(self, count):
        times = np.arange(count) / 4.0
        ends = [times[[0, -1]] - (path.delay + path.drift * times[[0, -1]]) for path in self.paths]
        first = int(np.floor(min(end.min() for end in ends))) - PULSE_SPAN - 2
        last = int(np.ceil(max(end.max() for end in ends))) + PULSE_SPAN + 2
        chip_values = self.chips(first + self.frame_offset, last - first)
        received = np.zeros((2, count), dtype=complex)
        for path in self.paths:
            offset = times - (path.delay + path.drift * times)
            centre = np.floor(offset).astype(np.int64)
            for tap in range(-PULSE_SPAN, PULSE_SPAN + 1):
                chip = centre + tap
                pulse = raised_cosine(offset - chip)
                values = chip_values[chip - first] * pulse
                for antenna in range(2):
                    gain = np.full(count, path.gains[antenna], dtype=complex)
                    if path.change:
                        gain[times >= path.change[0]] = path.change[1][antenna]
                    received[antenna] += gain * values
        generator = np.random.default_rng([self.seed, 11])
        noise = generator.normal(0.0, self.noise_rms, (2, 2, count))
        words = np.zeros(count, dtype=np.int64)
        for antenna in range(2):
            for part, values in enumerate((received[antenna].real, received[antenna].imag)):
                quantized = np.clip(np.round(values + noise[antenna, part]), -128, 127).astype(np.int64)
                words |= (quantized & 0xFF) << (16 * antenna + 8 * part)
        return [int(word) for word in words]


def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * ROLLOFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(t) * np.cos(np.pi * ROLLOFF * t) / safe
    limit = (np.pi / 4.0) * np.sinc(1.0 / (2.0 * ROLLOFF))
    return np.where(singular, limit, value)
