#!/usr/bin/env python3
# =============================================================================
# fdc_model.py : bit-exact reference model of Whitchurch-FDC
# =============================================================================

import argparse
import math
import random
import sys
from dataclasses import dataclass

# =============================================================================
# Formats and limits
# =============================================================================

FRAC_BITS         = 6
LANES             = 4

DELAY_POINT       = 53
DELAY_MIN         = 16 << DELAY_POINT
DELAY_MAX         = 2032 << DELAY_POINT
RATE_MAX          = (1 << 58) - 1
RATE_SHIFT        = 11
BUFFER_DEPTH      = 2048

PHASE_SHIFT       = 22
TABLE_SIZE        = 256
SINE_PEAK         = 2047
GAIN_MASK         = 0xFFF
COEFFICIENT_SHIFT = 11
TERM_SHIFT        = 7

OUTPUT_SHIFT      = 4
OUTPUT_MIN        = -2048
OUTPUT_MAX        = 2047

MASK_32           = (1 << 32) - 1
MASK_48           = (1 << 48) - 1
MASK_64           = (1 << 64) - 1

# FLAGS bit positions
FLAG_GAP        = 0
FLAG_DELAY      = 4
FLAG_RATE       = 8
FLAG_SATURATION = 12


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


# =============================================================================
# Sine table and rotation coefficient
# =============================================================================

def build_sine_table():
    return [math.floor(SINE_PEAK * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5)
            for i in range(TABLE_SIZE)]


SINE_TABLE = build_sine_table()


def sine(index):
    quadrant = index >> 8
    entry = index & 0xFF
    if quadrant == 0:
        return SINE_TABLE[entry]
    if quadrant == 1:
        return SINE_TABLE[255 - entry]
    if quadrant == 2:
        return -SINE_TABLE[entry]
    return -SINE_TABLE[255 - entry]


def cosine(index):
    return sine((index + 256) % 1024)


def rotation(phase, gain):
    index = phase >> PHASE_SHIFT
    half = 1 << (COEFFICIENT_SHIFT - 1)
    real = (gain * cosine(index) + half) >> COEFFICIENT_SHIFT
    imaginary = (gain * sine(index) + half) >> COEFFICIENT_SHIFT
    return real, imaginary


# =============================================================================
# Taps, Farrow interpolator and lane term
# =============================================================================

def split_delay(delay, frac_bits=FRAC_BITS):
    rounded = delay + (1 << (DELAY_POINT - frac_bits - 1))
    whole = rounded >> DELAY_POINT
    mu = (rounded >> (DELAY_POINT - frac_bits)) & ((1 << frac_bits) - 1)
    return whole, mu


def farrow_coefficients(p, q, u, v):
    a3 = -p + 3 * q - 3 * u + v
    a2 = 3 * p - 6 * q + 3 * u
    a1 = -2 * p - 3 * q + 6 * u - v
    a0 = 6 * q
    return a3, a2, a1, a0


def farrow(p, q, u, v, mu, frac_bits=FRAC_BITS):
    a3, a2, a1, a0 = farrow_coefficients(p, q, u, v)
    half = 1 << (frac_bits - 1)
    h2 = a2 + ((a3 * mu + half) >> frac_bits)
    h1 = a1 + ((h2 * mu + half) >> frac_bits)
    return a0 + ((h1 * mu + half) >> frac_bits)


def lane_term(h_i, h_q, real, imaginary):
    term_i = (h_i * real - h_q * imaginary) >> TERM_SHIFT
    term_q = (h_i * imaginary + h_q * real) >> TERM_SHIFT
    return term_i, term_q


def output_value(total):
    value = (total + (1 << (OUTPUT_SHIFT - 1))) >> OUTPUT_SHIFT
    return clamp(value, OUTPUT_MIN, OUTPUT_MAX)


def output_word(value_i, value_q):
    return ((value_q & 0xFFF) << 12) | (value_i & 0xFFF)


# =============================================================================
# Lane settings and state
# =============================================================================

@dataclass(frozen=True)
class LaneSetting:
    delay: int = 0
    rate: int = 0
    rate_change: int = 0
    phase: int = 0
    frequency: int = 0
    gain: int = 0
    enable: bool = False

    def registers(self):
        rate = self.rate & MASK_64
        return [self.delay & MASK_32,
                (self.delay >> 32) & MASK_32,
                rate & MASK_32,
                rate >> 32,
                self.rate_change & MASK_32,
                self.phase & MASK_32,
                self.frequency & MASK_32,
                (self.gain & GAIN_MASK) | (int(self.enable) << 16)]

    @classmethod
    def from_registers(cls, registers):
        return cls(delay=(registers[1] << 32) | registers[0],
                   rate=to_signed((registers[3] << 32) | registers[2], 64),
                   rate_change=to_signed(registers[4], 32),
                   phase=registers[5],
                   frequency=registers[6],
                   gain=registers[7] & GAIN_MASK,
                   enable=bool(registers[7] >> 16 & 1))


@dataclass(frozen=True)
class Update:
    count: int
    mask: int
    settings: tuple


class Lane:

    def __init__(self):
        self.delay = DELAY_MIN
        self.rate = 0
        self.rate_change = 0
        self.phase = 0
        self.frequency = 0
        self.gain = 0
        self.enable = False
        self.delay_hit = False
        self.rate_hit = False

    def load(self, setting):
        self.delay, self.delay_hit = clamp(setting.delay, DELAY_MIN, DELAY_MAX)
        self.rate, self.rate_hit = clamp(setting.rate, -RATE_MAX, RATE_MAX)
        self.rate_change = to_signed(setting.rate_change, 32)
        self.phase = setting.phase & MASK_32
        self.frequency = setting.frequency & MASK_32
        self.gain = setting.gain & GAIN_MASK
        self.enable = setting.enable

    # A disabled lane holds its accumulators
    def advance(self):
        if not self.enable:
            self.delay_hit = False
            self.rate_hit = False
            return
        next_delay = self.delay + (self.rate >> RATE_SHIFT)
        self.delay, self.delay_hit = clamp(next_delay, DELAY_MIN, DELAY_MAX)
        self.rate, self.rate_hit = clamp(self.rate + self.rate_change, -RATE_MAX, RATE_MAX)
        self.phase = (self.phase + self.frequency) & MASK_32

    def flags(self, index):
        return (int(self.delay_hit) << (FLAG_DELAY + index)) | (int(self.rate_hit) << (FLAG_RATE + index))


# =============================================================================
# Core
# =============================================================================

@dataclass
class Result:
    outputs: list
    events: list
    trace: list


def input_sample(valid, data):
    if not valid:
        return 0, 0
    return to_signed(data, 8), to_signed(data >> 8, 8)


class Core:

    def __init__(self, frac_bits=FRAC_BITS):
        self.frac_bits = frac_bits

    def tap(self, history, index, count):
        if index < 0:
            return 0, 0
        assert count - index < BUFFER_DEPTH, "tap outside the skew buffer"
        return history[index]

    def term(self, lane, history, count):
        whole, mu = split_delay(lane.delay, self.frac_bits)
        taps = [self.tap(history, count - whole + 1 - offset, count) for offset in range(4)]
        h_i = farrow(*(tap[0] for tap in taps), mu, self.frac_bits)
        h_q = farrow(*(tap[1] for tap in taps), mu, self.frac_bits)
        real, imaginary = rotation(lane.phase, lane.gain)
        return lane_term(h_i, h_q, real, imaginary)

    # samples: one entry per count, a tuple of (valid, data) per lane
    def run(self, samples, updates=(), trace=False):
        schedule = {}
        for update in updates:
            assert update.count not in schedule, "two updates for one count"
            schedule[update.count] = update

        lanes = [Lane() for _ in range(LANES)]
        history = [[] for _ in range(LANES)]
        outputs = []
        events = []
        states = []

        for count, sample in enumerate(samples):
            flags = 0

            # Capture and apply
            update = schedule.get(count)
            for k, lane in enumerate(lanes):
                valid, data = sample[k]
                history[k].append(input_sample(valid, data))
                if update is not None and update.mask >> k & 1:
                    lane.load(update.settings[k])
                if not valid and lane.enable:
                    flags |= 1 << (FLAG_GAP + k)

            # Lane terms and accumulators
            total_i = 0
            total_q = 0
            for k, lane in enumerate(lanes):
                if lane.enable:
                    flags |= lane.flags(k)
                    term_i, term_q = self.term(lane, history[k], count)
                    total_i += term_i
                    total_q += term_q
                if trace:
                    states.append((count, k, lane.delay, lane.rate, lane.phase, lane.gain, lane.enable))
                lane.advance()

            # Combiner
            value_i, clipped_i = output_value(total_i)
            value_q, clipped_q = output_value(total_q)
            if clipped_i or clipped_q:
                flags |= 1 << FLAG_SATURATION
            outputs.append(output_word(value_i, value_q))
            events.append(flags)

        return Result(outputs, events, states)


# =============================================================================
# Command and response packets
# =============================================================================

COMMAND_MARKER  = 0xA5
RESPONSE_MARKER = 0x5A

OPCODE_WRITE    = 1
OPCODE_READ     = 2
OPCODE_ARM      = 3

STATUS_OK            = 0
STATUS_ERROR         = 1
STATUS_BUSY          = 2
STATUS_CORE_IN_RESET = 3

REGISTER_ID             = 0x000
REGISTER_ARM_STATUS     = 0x001
REGISTER_APPLY_COUNT_LO = 0x002
REGISTER_APPLY_COUNT_HI = 0x003
REGISTER_UPDATE_OUTCOME = 0x010
REGISTER_COUNT_LO       = 0x011
REGISTER_COUNT_HI       = 0x012
REGISTER_FLAGS          = 0x013
REGISTER_LANE_BASE      = 0x100
LANE_REGISTERS          = 8

ID_VALUE = 0x46444301

ARM_IDLE    = 0
ARM_PENDING = 1

OUTCOME_APPLIED = 1


def odd_parity(word):
    word &= ~1 & MASK_32
    if bin(word).count("1") % 2 == 0:
        word |= 1
    return word


def command_header(opcode, address, count):
    return odd_parity((COMMAND_MARKER << 24) | (opcode << 20) | (address << 8) | (count << 4))


def response_header(opcode, status, count=0):
    return odd_parity((RESPONSE_MARKER << 24) | (opcode << 20) | (status << 16) | (count << 12))


def arm_words(count, mask):
    count &= MASK_48
    return [count & MASK_32, (count >> 32) | (mask << 16)]


def lane_register(lane, offset):
    return REGISTER_LANE_BASE + 0x10 * lane + offset


class ShadowRegisters:

    def __init__(self):
        self.values = [[0] * LANE_REGISTERS for _ in range(LANES)]

    @staticmethod
    def locate(address):
        lane, offset = divmod(address - REGISTER_LANE_BASE, 0x10)
        assert 0 <= lane < LANES and 0 <= offset < LANE_REGISTERS, "not a shadow register"
        return lane, offset

    # Unused GAIN bits are ignored on write
    def write(self, address, value):
        lane, offset = self.locate(address)
        if offset == 7:
            value &= GAIN_MASK | (1 << 16)
        self.values[lane][offset] = value & MASK_32

    def read(self, address):
        lane, offset = self.locate(address)
        return self.values[lane][offset]

    def setting(self, lane):
        return LaneSetting.from_registers(self.values[lane])

    def arm(self, count, mask):
        return Update(count & MASK_48, mask, tuple(self.setting(k) for k in range(LANES)))


# =============================================================================
# Self-test
# =============================================================================

def random_samples(rng, length, valid_fraction=1.0):
    samples = []
    for _ in range(length):
        samples.append(tuple((rng.random() < valid_fraction, rng.getrandbits(16)) for _ in range(LANES)))
    return samples


def check_sine_table():
    assert SINE_TABLE[0] == 6 and SINE_TABLE[255] == 2047, "sine table ends"
    assert all(a <= b for a, b in zip(SINE_TABLE, SINE_TABLE[1:])), "sine table falls"

    # Entries must not sit near a rounding tie, where float error could move them
    for i in range(TABLE_SIZE):
        scaled = SINE_PEAK * math.sin(2 * math.pi * (i + 0.5) / 1024)
        assert abs(scaled - math.floor(scaled) - 0.5) > 1e-6, f"sine entry {i} near a tie"


def check_rotation():
    known = {(128, 4095): (2885, 2903), (700, 341): (-137, -312), (1000, 2000): (1979, -287)}
    for (index, gain), coefficients in known.items():
        assert rotation(index << PHASE_SHIFT, gain) == coefficients, f"rotation at {index}"
    for index in range(1024):
        assert cosine(index) == sine((index + 256) % 1024) and sine((index + 512) % 1024) == -sine(index), \
            f"quadrants at {index}"


def check_delay_split(frac_bits):
    scale = 1 << frac_bits
    step = 1 << (DELAY_POINT - frac_bits)
    for whole in (16, 17, 100, 1023, 2031):
        base = whole << DELAY_POINT
        assert split_delay(base, frac_bits) == (whole, 0), "integer delay"
        assert split_delay(base + (1 << DELAY_POINT) - step // 4, frac_bits) == (whole + 1, 0), "fraction near 1"
        assert split_delay(base + (1 << DELAY_POINT) // 4, frac_bits) == (whole, scale // 4), "quarter"
        assert split_delay(base + step // 2, frac_bits) == (whole, 1), "tie rounds up"
        assert split_delay(base + step // 2 - 1, frac_bits) == (whole, 0), "below a tie"


def check_integer_delay(frac_bits):
    rng = random.Random(11)
    samples = random_samples(rng, 600)
    gain = 150
    real = (gain * SINE_PEAK + 1024) >> 11
    whole = 37
    setting = LaneSetting(delay=whole << DELAY_POINT, gain=gain, enable=True)
    update = Update(0, 0b0100, (None, None, setting, None))
    result = Core(frac_bits).run(samples, [update])

    # Phase 0 gives cosine 2047 and sine 6, so below a gain of 171 the term is real
    assert rotation(0, gain) == (real, 0), "rotation at phase 0"
    for count, word in enumerate(result.outputs):
        value_i, value_q = input_sample(*samples[count - whole][2]) if count >= whole else (0, 0)
        expected_i = (((6 * value_i * real) >> TERM_SHIFT) + 8) >> 4
        expected_q = (((6 * value_q * real) >> TERM_SHIFT) + 8) >> 4
        assert word == output_word(expected_i, expected_q), f"integer delay, count {count}"


def check_cubic(frac_bits):
    rng = random.Random(12)
    scale = 1 << frac_bits

    checked = 0
    while checked < 100:
        c3 = rng.randint(-3, 3)
        c2 = rng.randint(-8, 8)
        c1 = rng.randint(-20, 20)
        c0 = rng.randint(-60, 60)

        def cubic(t):
            return ((c3 * t + c2) * t + c1) * t + c0

        # Taps at -1, 0, 1 and 2 within the sample range
        p, q, u, v = (cubic(t) for t in (-1, 0, 1, 2))
        if max(abs(p), abs(q), abs(u), abs(v)) > 127:
            continue
        checked += 1

        # Exact without rounding, and within 1.5 of it with the Horner rounding
        a3, a2, a1, a0 = farrow_coefficients(p, q, u, v)
        for mu in range(scale):
            exact = ((a3 * mu + a2 * scale) * mu + a1 * scale ** 2) * mu + a0 * scale ** 3
            assert exact == 6 * (((c3 * mu + c2 * scale) * mu + c1 * scale ** 2) * mu + c0 * scale ** 3), \
                "Lagrange coefficients"
            error = abs(farrow(p, q, u, v, mu, frac_bits) * scale ** 3 - exact)
            assert 2 * error < 3 * scale ** 3, f"Farrow rounding at mu {mu}"

    # Farrow register ranges over corner inputs
    half = 1 << (frac_bits - 1)
    largest_step = 0
    largest_result = 0
    for corner in range(16):
        taps = [127 if corner >> bit & 1 else -128 for bit in range(4)]
        a3, a2, a1, a0 = farrow_coefficients(*taps)
        for mu in range(scale):
            h2 = a2 + ((a3 * mu + half) >> frac_bits)
            h1 = a1 + ((h2 * mu + half) >> frac_bits)
            h = a0 + ((h1 * mu + half) >> frac_bits)
            largest_step = max(largest_step, abs(a3), abs(a2), abs(a1), abs(h2), abs(h1))
            largest_result = max(largest_result, abs(h))
    assert largest_step <= 1722 and largest_result <= 959, "Farrow ranges"


def lagrange(taps, fraction):
    p, q, u, v = taps
    t = fraction
    return (-p * t * (t - 1) * (t - 2) / 6 + q * (t + 1) * (t - 1) * (t - 2) / 2
            - u * (t + 1) * t * (t - 2) / 2 + v * (t + 1) * t * (t - 1) / 6)


def check_formula(frac_bits):
    rng = random.Random(13)
    length = 1500
    samples = random_samples(rng, length, valid_fraction=0.97)
    settings = tuple(LaneSetting(delay=rng.randrange(DELAY_MIN, 600 << DELAY_POINT),
                                 rate=rng.randrange(-RATE_MAX, RATE_MAX),
                                 rate_change=rng.randrange(-1 << 31, 1 << 31),
                                 phase=rng.getrandbits(32),
                                 frequency=rng.getrandbits(32),
                                 gain=rng.randrange(400),
                                 enable=True)
                     for _ in range(LANES))
    result = Core(frac_bits).run(samples, [Update(100, 0b1111, settings)], trace=True)

    # Gaps read as zero and raise their lane's flag once it is enabled
    assert input_sample(False, 0x7F7F) == (0, 0), "gap sample"
    for count, sample in enumerate(samples):
        enabled = count >= 100
        gaps = sum(int(not valid and enabled) << (FLAG_GAP + k) for k, (valid, _) in enumerate(sample))
        assert result.events[count] & 0xF == gaps, f"gap flags, count {count}"

    # Floating-point function of the specification, delay rounded to the nearest step
    expected = [0j] * length
    for count, k, delay, _, _, gain, enable in result.trace:
        if not enable:
            continue
        phase = (settings[k].phase + (count - 100) * settings[k].frequency) & MASK_32
        steps = (delay * (2 << frac_bits) + (1 << DELAY_POINT)) >> (DELAY_POINT + 1)
        whole, mu = divmod(steps, 1 << frac_bits)
        taps = [input_sample(*samples[count - whole + 1 - offset][k]) if count - whole + 1 - offset >= 0 else (0, 0)
                for offset in range(4)]
        value = complex(lagrange([tap[0] for tap in taps], mu / (1 << frac_bits)),
                        lagrange([tap[1] for tap in taps], mu / (1 << frac_bits)))
        angle = 2 * math.pi * ((phase >> PHASE_SHIFT) + 0.5) / 1024
        expected[count] += value * 6 * gain * SINE_PEAK / 2048 / 128 / 16 * complex(math.cos(angle), math.sin(angle))

    # Horner, coefficient and output rounding stay within 4.5 LSB for gains below 400
    for count, word in enumerate(result.outputs):
        value_i = to_signed(word, 12)
        value_q = to_signed(word >> 12, 12)
        assert abs(value_i - expected[count].real) < 4.5 and abs(value_q - expected[count].imag) < 4.5, \
            f"function formula, count {count}"


def check_output_rounding():
    cases = [(0, 0, False), (7, 0, False), (8, 1, False), (-8, 0, False), (-9, -1, False),
             (2047 * 16 + 7, 2047, False), (2047 * 16 + 8, 2047, True),
             (-2048 * 16 - 8, -2048, False), (-2048 * 16 - 9, -2048, True),
             (1 << 20, 2047, True), (-(1 << 20), -2048, True)]
    for total, value, clipped in cases:
        assert output_value(total) == (value, clipped), f"output of {total}"

    # Combiner path through the core
    samples = [((True, 0x7F7F),) * LANES] * 300
    setting = LaneSetting(delay=20 << DELAY_POINT, gain=GAIN_MASK, enable=True)
    result = Core().run(samples, [Update(0, 0b1111, (setting,) * LANES)])
    assert result.outputs[-1] == output_word(2047, 2047), "saturated output"
    assert result.events[-1] == 1 << FLAG_SATURATION, "saturation flag"


def check_accumulators():
    rate = -(1 << 52)
    setting = LaneSetting(delay=(16 << DELAY_POINT) + (3 << 40), rate=rate, enable=True)
    samples = [((True, 0),) * LANES] * 8
    result = Core().run(samples, [Update(2, 0b0001, (setting, None, None, None))], trace=True)
    delays = [state[2] for state in result.trace if state[1] == 0]
    assert delays[:3] == [DELAY_MIN, DELAY_MIN, setting.delay], "delay load"
    assert delays[3] == setting.delay + (rate >> RATE_SHIFT) and delays[4] == DELAY_MIN, "delay step"
    assert result.events[:4] == [0] * 4 and result.events[4] == 1 << FLAG_DELAY, "delay flag"

    # A disabled lane holds and never flags
    held = LaneSetting(delay=MASK_64, rate=-(1 << 63), frequency=5, enable=False)
    result = Core().run(samples, [Update(1, 0b0010, (None, held, None, None))], trace=True)
    states = [state for state in result.trace if state[1] == 1]
    assert all(state[2:5] == (DELAY_MAX, -RATE_MAX, 0) for state in states[1:]), "disabled lane"
    assert not any(result.events), "flags on a disabled lane"


def check_packets():
    for word in (command_header(OPCODE_WRITE, 0x123, 4), command_header(OPCODE_READ, REGISTER_FLAGS, 1),
                 command_header(OPCODE_ARM, 0, 2), response_header(OPCODE_READ, STATUS_OK, 3),
                 response_header(0, STATUS_ERROR)):
        assert bin(word).count("1") % 2 == 1, f"parity of {word:08x}"
    assert command_header(OPCODE_ARM, 0, 2) >> 24 == COMMAND_MARKER, "command marker"
    assert response_header(OPCODE_ARM, STATUS_BUSY) >> 16 == 0x5A32, "response fields"

    registers = ShadowRegisters()
    setting = LaneSetting(delay=1234 << 50, rate=-5, rate_change=-7, phase=9, frequency=MASK_32, gain=341, enable=True)
    for offset, value in enumerate(setting.registers()):
        registers.write(lane_register(3, offset), value)
    registers.write(lane_register(3, 7), registers.read(lane_register(3, 7)) | 0xFFFE0000)
    assert registers.setting(3) == setting, "shadow register round trip"


def self_test():
    check_sine_table()
    check_rotation()
    check_packets()
    check_output_rounding()
    check_accumulators()
    for frac_bits in range(6, 11):
        check_delay_split(frac_bits)
        check_integer_delay(frac_bits)
        check_cubic(frac_bits)
        check_formula(frac_bits)
    print("fdc_model self-test passed")


def main():
    parser = argparse.ArgumentParser(description="Whitchurch-FDC reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model's own properties")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.error("nothing to do; the cases are written by gen_cases.py")
    try:
        self_test()
    except AssertionError as error:
        print(f"fdc_model self-test FAILED: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
