# =============================================================================
# codes.py  Downlink scrambling and OVSF code generators
# =============================================================================

FRAME_CHIPS = 38400
MASK18 = (1 << 18) - 1
Y_FRAME = MASK18
X_Q_TAPS = (1 << 4) | (1 << 6) | (1 << 15)
Y_Q_TAPS = sum(1 << bit for bit in (5, 6, 8, 9, 10, 11, 12, 13, 14, 15))


def parity(value):
    return value.bit_count() & 1


def step_x(x):
    return (x >> 1) | (((x ^ (x >> 7)) & 1) << 17)


def step_y(y):
    return (y >> 1) | (((y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1) << 17)


def code_bits(x, y):
    zi = (x ^ y) & 1
    zq = parity(x & X_Q_TAPS) ^ parity(y & Y_Q_TAPS)
    return zi, zq


def x_frame_for_code(code_number):
    x = 1
    for _ in range(code_number):
        x = step_x(x)
    return x


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def ovsf_value(chip_in_frame, sf_log2, code):
    sf_mask = (1 << sf_log2) - 1
    return 1 - 2 * parity((chip_in_frame & sf_mask) & bit_reverse(code, sf_log2))


class FrameCode:
    """Register states and code values for every chip of one frame."""

    def __init__(self, code_number):
        self.code_number = code_number
        self.x_frame = x_frame_for_code(code_number)
        self.x = [0] * FRAME_CHIPS
        self.y = [0] * FRAME_CHIPS
        self.ci = [0] * FRAME_CHIPS
        self.cq = [0] * FRAME_CHIPS
        x, y = self.x_frame, Y_FRAME
        for chip in range(FRAME_CHIPS):
            self.x[chip] = x
            self.y[chip] = y
            zi, zq = code_bits(x, y)
            self.ci[chip] = 1 - 2 * zi
            self.cq[chip] = 1 - 2 * zq
            x, y = step_x(x), step_y(y)
