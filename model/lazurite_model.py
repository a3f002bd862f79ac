# =============================================================================
# lazurite_model.py  Bit-exact reference model of Lazurite-CPS
# =============================================================================

LINES = 4
BEATS = 256
SEGMENT_BEATS = 16
SEGMENTS = BEATS // SEGMENT_BEATS

CORDIC_ITERATIONS = 14
CORDIC_GAIN_INVERSE = 39797
RECIPROCAL_SEED_A = 11842741
RECIPROCAL_SEED_B = 7895160
RECIPROCAL_ITERATIONS = 3

WEIGHT_RESET = (1024, 0, 1024, 0)

ID_VALUE_BASE = 0x4C430100

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_TAGERR = 0x00C
ADDR_CODE = 0x010
ADDR_WEIGHTS = 0x040


# -----------------------------------------------------------------------------
# Number helpers
# -----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def bit_length(value):
    return abs(value).bit_length()


def unpack_beat(word):
    samples = []
    for index in range(2):
        sample = (word >> (32 * index)) & 0xFFFFFFFF
        samples.append((signed(sample, 16), signed(sample >> 16, 16)))
    return samples


def pack_beat(samples):
    word = 0
    for index, (real, imag) in enumerate(samples):
        word |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * index)
    return word


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# -----------------------------------------------------------------------------
# Combiner lane
# -----------------------------------------------------------------------------

def combine_sample(r1, r2, r3, coefficient):
    c1r, c1i, c3r, c3i = coefficient
    i1, q1 = r1
    i2, q2 = r2
    i3, q3 = r3
    real = c1r * i1 - c1i * q1 + c3r * i3 - c3i * q3 + (i2 << 13)
    imag = c1r * q1 + c1i * i1 + c3r * q3 + c3i * i3 + (q2 << 13)
    return (saturate(round_half_even(real, 13), 16),
            saturate(round_half_even(imag, 13), 16))


def unpack_coefficient(word):
    return tuple(signed(word >> (16 * index), 16) for index in range(4))


def pack_coefficient(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * index)
    return word


# -----------------------------------------------------------------------------
# Motion estimator
# -----------------------------------------------------------------------------

def correlation_product(r1, r2):
    i1, q1 = r1
    i2, q2 = r2
    return i2 * i1 + q2 * q1, q2 * i1 - i2 * q1


def remove_code(x, y, shift):
    shift &= 3
    if shift == 0:
        return x, y
    if shift == 1:
        return y, -x
    if shift == 2:
        return -x, -y
    return -y, x


# -----------------------------------------------------------------------------
# CORDIC
# -----------------------------------------------------------------------------

def rotate_plus_90(pair):
    real, imag = pair
    return -imag, real


def rotate_minus_90(pair):
    real, imag = pair
    return imag, -real


def cordic_segment(x, y, weight):
    """Rotate c1 forward and c3 back by the angle of (x, y); returns Q3.13 words."""
    c1 = (weight[0], weight[1])
    c3 = (weight[2], weight[3])

    if x == 0 and y == 0:
        return (c1[0] << 3, c1[1] << 3, c3[0] << 3, c3[1] << 3)

    c1 = (c1[0] << 4, c1[1] << 4)
    c3 = (c3[0] << 4, c3[1] << 4)

    # Quadrant step
    if x < 0 and y >= 0:
        x, y = y, -x
        c1 = rotate_plus_90(c1)
        c3 = rotate_minus_90(c3)
    elif x < 0:
        x, y = -y, x
        c1 = rotate_minus_90(c1)
        c3 = rotate_plus_90(c3)

    # Normalize the vector to 16 magnitude bits
    length = max(bit_length(x), bit_length(y))
    if length > 16:
        x >>= length - 16
        y >>= length - 16
    else:
        x <<= 16 - length
        y <<= 16 - length

    for index in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y = x + (y >> index), y - (x >> index)
            c1 = (c1[0] - (c1[1] >> index), c1[1] + (c1[0] >> index))
            c3 = (c3[0] + (c3[1] >> index), c3[1] - (c3[0] >> index))
        else:
            x, y = x - (y >> index), y + (x >> index)
            c1 = (c1[0] + (c1[1] >> index), c1[1] - (c1[0] >> index))
            c3 = (c3[0] - (c3[1] >> index), c3[1] + (c3[0] >> index))
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
        for value in c1 + c3:
            assert -(1 << 19) <= value < (1 << 19)

    return tuple(saturate((value * CORDIC_GAIN_INVERSE + (1 << 16)) >> 17, 16)
                 for value in c1 + c3)


# -----------------------------------------------------------------------------
# Solver
# -----------------------------------------------------------------------------

def reciprocal(mantissa):
    estimate = RECIPROCAL_SEED_A - ((RECIPROCAL_SEED_B * mantissa) >> 24)
    for _ in range(RECIPROCAL_ITERATIONS):
        product = (mantissa * estimate) >> 24
        estimate = (estimate * ((1 << 23) - product)) >> 22
    return estimate


def solve(sums):
    """Least-squares weights from the eight sums; None when singular."""
    largest = max(bit_length(value) for value in sums)
    shift = max(0, largest - 23)
    p, q, xr, xi, ur, ui, vr, vi = (value >> shift for value in sums)

    determinant = p * q - xr * xr - xi * xi
    numerators = (
        xr * vr - xi * vi - q * ur,
        xr * vi + xi * vr - q * ui,
        xr * ur + xi * ui - p * vr,
        xr * ui - xi * ur - p * vi,
    )
    if determinant <= 0:
        return None

    exponent = determinant.bit_length()
    if exponent <= 24:
        mantissa = determinant << (24 - exponent)
    else:
        mantissa = determinant >> (exponent - 24)
    inverse = reciprocal(mantissa)

    return tuple(saturate((value * inverse + (1 << (11 + exponent))) >> (12 + exponent), 12)
                 for value in numerators)


def calibration_terms(r1, r2, r3):
    i1, q1 = r1
    i2, q2 = r2
    i3, q3 = r3
    set_a = (i1 * i1 + q1 * q1, i3 * i3 + q3 * q3, i1 * i3 + q1 * q3, i1 * q3 - q1 * i3)
    set_b = (i1 * i2 + q1 * q2, i1 * q2 - q1 * i2, i3 * i2 + q3 * q2, i3 * q2 - q3 * i2)
    return set_a + set_b


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class Lazurite:
    """Timing-free model: beats and register writes in, output beats out."""

    def __init__(self, lanes=1):
        self.lanes = lanes
        self.seq_pulse = 1
        self.lines_done = 0
        self.line_in_progress = None
        self.beat = 0
        self.seq_cal = False
        self.cal_pending = False
        self.seq_active = False
        self.code_register = 0
        self.code_shift = 0
        self.weights = [WEIGHT_RESET] * LINES
        self.singular = 0
        self.updated = 0
        self.tag_errors = 0
        self.memory = {1: {}, 2: {}}
        self.coefficients = {}
        self.segment_sum = (0, 0)
        self.sums = [0] * 8
        self.outputs = []

    # Register interface
    def write(self, address, value):
        if address == ADDR_CTRL:
            if value & 1:
                self.cal_pending = True
                self.updated = 0
            if value & 2:
                self.seq_pulse = 1
                self.lines_done = 0
                self.line_in_progress = None
                self.seq_active = False
                self.seq_cal = False
        elif address == ADDR_TAGERR:
            self.tag_errors = 0
        elif address == ADDR_CODE:
            self.code_register = value & 0xF

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE_BASE | self.lanes
        if address == ADDR_CTRL:
            return int(self.cal_pending)
        if address == ADDR_STATUS:
            return (self.seq_pulse
                    | self.lines_done << 2
                    | int(self.seq_active) << 6
                    | int(self.seq_cal) << 7
                    | int(self.cal_pending) << 8
                    | self.updated << 9
                    | self.singular << 13)
        if address == ADDR_TAGERR:
            return self.tag_errors
        if address == ADDR_CODE:
            return self.code_register
        if ADDR_WEIGHTS <= address < ADDR_WEIGHTS + 8 * LINES:
            line = (address - ADDR_WEIGHTS) >> 3
            offset = 2 if address & 4 else 0
            real = self.weights[line][offset] & 0xFFFF
            imag = self.weights[line][offset + 1] & 0xFFFF
            return real | imag << 16
        return 0

    # Stream interface
    def beat_in(self, pulse, line, word):
        expected_line = self.line_in_progress
        if expected_line is None:
            good_line = not (self.lines_done >> line) & 1
        else:
            good_line = line == expected_line
        if pulse != self.seq_pulse or not good_line:
            self.tag_errors = min(self.tag_errors + 1, 0xFFFF)
            return

        if expected_line is None:
            if self.seq_pulse == 1 and self.lines_done == 0:
                self.seq_cal = self.cal_pending
                self.cal_pending = False
                self.seq_active = True
                code_p1 = self.code_register & 3
                code_p2 = (self.code_register >> 2) & 3
                self.code_shift = (code_p2 - code_p1) & 3
            self.line_in_progress = line
            self.beat = 0

        self.process(pulse, line, self.beat, word)

        if self.beat == BEATS - 1:
            self.line_in_progress = None
            self.lines_done |= 1 << line
            if self.lines_done == 0xF:
                self.lines_done = 0
                self.seq_pulse = self.seq_pulse % 3 + 1
                if self.seq_pulse == 1:
                    self.seq_active = False
        else:
            self.beat += 1

    def process(self, pulse, line, beat, word):
        if pulse in (1, 2):
            self.memory[pulse][(line, beat)] = word
        if pulse == 2 and not self.seq_cal:
            self.motion(line, beat, word)
        if pulse == 3 and not self.seq_cal:
            self.combine(line, beat, word)
        if pulse == 3 and self.seq_cal:
            self.calibrate(line, beat, word)

    def motion(self, line, beat, word):
        if beat % SEGMENT_BEATS == 0:
            self.segment_sum = (0, 0)
        pulse_one = unpack_beat(self.memory[1][(line, beat)])
        pulse_two = unpack_beat(word)
        x, y = self.segment_sum
        for r1, r2 in zip(pulse_one, pulse_two):
            real, imag = correlation_product(r1, r2)
            x += real
            y += imag
        self.segment_sum = (x, y)
        if beat % SEGMENT_BEATS == SEGMENT_BEATS - 1:
            x, y = remove_code(x, y, self.code_shift)
            segment = beat // SEGMENT_BEATS
            coefficient = cordic_segment(x, y, self.weights[line])
            self.coefficients[(line, segment)] = coefficient

    def combine(self, line, beat, word):
        pulse_one = unpack_beat(self.memory[1][(line, beat)])
        pulse_two = unpack_beat(self.memory[2][(line, beat)])
        pulse_three = unpack_beat(word)
        coefficient = self.coefficients[(line, beat // SEGMENT_BEATS)]
        results = [combine_sample(r1, r2, r3, coefficient)
                   for r1, r2, r3 in zip(pulse_one, pulse_two, pulse_three)]
        self.outputs.append((line, int(beat == BEATS - 1), pack_beat(results)))

    def calibrate(self, line, beat, word):
        r1 = unpack_beat(self.memory[1][(line, beat)])[0]
        r2 = unpack_beat(self.memory[2][(line, beat)])[0]
        r3 = unpack_beat(word)[0]
        terms = calibration_terms(r1, r2, r3)
        if beat == 0:
            self.sums = list(terms)
        else:
            self.sums = [total + term for total, term in zip(self.sums, terms)]
        for total in self.sums:
            assert -(1 << 40) <= total < (1 << 40)
        if beat == BEATS - 1:
            result = solve(self.sums)
            if result is None:
                self.singular |= 1 << line
            else:
                self.singular &= ~(1 << line)
                c1r, c1i, c3r, c3i = result
                self.weights[line] = (c1r, c1i, c3r, c3i)
            self.updated |= 1 << line
