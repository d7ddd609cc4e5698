#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : testbench case files from the reference model
# =============================================================================

import argparse
import cmath
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fdc_model as model
from fdc_model import LaneSetting

# =============================================================================
# Script entries and timing rules
# =============================================================================

ENTRY_END        = 0x00
ENTRY_WAIT_COUNT = 0x01
ENTRY_SEND       = 0x02
ENTRY_EXPECT     = 0x03
ENTRY_SYNC       = 0x04
ENTRY_CFG_RESET  = 0x05

# Counts between script steps
WRITE_TIME   = 400
ARM_LEAD     = 640
ARM_LEAD_MIN = 600
WRITE_SETTLE = 100
SCRIPT_TAIL  = 500

# FLAGS must be steady over this window around the read's wait count
FLAGS_BEFORE = 50
FLAGS_AFTER  = 400

END_MARKER = (1 << 80) - 1


# =============================================================================
# Units
# =============================================================================

def samples(value):
    return int(Fraction(value) * (1 << model.DELAY_POINT))


def rate(value):
    return round(Fraction(value) * (1 << 64))


def turns(value):
    return round(Fraction(value) * (1 << 32)) & model.MASK_32


def lane(delay, rate=0, rate_change=0, phase=0, frequency=0, gain=341, enable=True):
    return LaneSetting(delay=delay, rate=rate, rate_change=rate_change, phase=phase,
                       frequency=frequency, gain=gain, enable=enable)


# =============================================================================
# Input signals
# =============================================================================

def carrier(rng, length, amplitude, noise, tones=3, bandwidth=0.22):
    frequencies = [rng.uniform(-bandwidth, bandwidth) for _ in range(tones)]
    offsets = [rng.uniform(0, 2 * math.pi) for _ in range(tones)]
    weights = [rng.uniform(0.5, 1.0) for _ in range(tones)]
    scale = amplitude / sum(weights)

    values = []
    for n in range(length):
        value = sum(weight * cmath.exp(1j * (2 * math.pi * frequency * n + offset))
                    for weight, frequency, offset in zip(weights, frequencies, offsets))
        value = value * scale + complex(rng.gauss(0, noise), rng.gauss(0, noise))
        values.append((max(-128, min(127, round(value.real))), max(-128, min(127, round(value.imag)))))
    return values


def pack(value_i, value_q):
    return ((value_q & 0xFF) << 8) | (value_i & 0xFF)


# =============================================================================
# Case builder
# =============================================================================

class Case:

    def __init__(self, name, length, seed):
        self.name = name
        self.length = length
        self.rng = random.Random(seed)
        self.data = [[0] * length for _ in range(model.LANES)]
        self.valid = [[True] * length for _ in range(model.LANES)]
        self.shadows = model.ShadowRegisters()
        self.updates = []
        self.optional = None
        self.script = []
        self.flag_reads = []
        self.count = 0
        self.apply = None

    # Stimulus
    def signal(self, lane_index, values):
        assert len(values) >= self.length
        self.data[lane_index] = [pack(*value) for value in values[:self.length]]

    # TDATA keeps random bits during a gap, which the core must ignore
    def gap(self, lane_index, start, stop, step=1):
        for n in range(start, stop, step):
            self.valid[lane_index][n] = False
            self.data[lane_index][n] = self.rng.getrandbits(16)

    def stimulus(self):
        return [tuple((self.valid[k][n], self.data[k][n]) for k in range(model.LANES))
                for n in range(self.length)]

    # Script entries
    def entry(self, opcode, argument):
        self.script.append((opcode << 56) | argument)

    def wait(self, count):
        assert count >= self.count, f"{self.name}: wait for {count} after {self.count}"
        self.count = count
        self.entry(ENTRY_WAIT_COUNT, count)

    def sync(self):
        self.entry(ENTRY_SYNC, 0)

    def packet(self, words, responses):
        for index, word in enumerate(words):
            self.entry(ENTRY_SEND, word | (int(index == len(words) - 1) << 32))
        for index, word in enumerate(responses):
            self.entry(ENTRY_EXPECT, word | (int(index == len(responses) - 1) << 32))

    def write(self, address, values):
        assert self.apply is None or self.count >= self.apply + WRITE_SETTLE, \
            f"{self.name}: shadow write at {self.count} while the update for {self.apply} is in flight"
        header = model.command_header(model.OPCODE_WRITE, address, len(values))
        self.packet([header] + values, [model.response_header(model.OPCODE_WRITE, model.STATUS_OK)])
        for offset, value in enumerate(values):
            self.shadows.write(address + offset, value)

    def read(self, address, values):
        header = model.command_header(model.OPCODE_READ, address, len(values))
        self.packet([header], [model.response_header(model.OPCODE_READ, model.STATUS_OK, len(values))] + values)

    # Only changed shadow registers are written, in runs of at most four
    def set_lane(self, lane_index, setting):
        base = model.lane_register(lane_index, 0)
        registers = setting.registers()
        offset = 0
        while offset < model.LANE_REGISTERS:
            if registers[offset] == self.shadows.read(base + offset):
                offset += 1
                continue
            stop = offset
            while stop < model.LANE_REGISTERS and stop - offset < 4 and \
                    registers[stop] != self.shadows.read(base + stop):
                stop += 1
            self.write(base + offset, registers[offset:stop])
            offset = stop

    def arm(self, count, apply, mask, check_status=False):
        self.sync()
        self.wait(count)
        assert apply - count >= ARM_LEAD_MIN, f"{self.name}: ARM for {apply} sent at {count}"
        header = model.command_header(model.OPCODE_ARM, 0, 2)
        self.packet([header] + model.arm_words(apply, mask),
                    [model.response_header(model.OPCODE_ARM, model.STATUS_OK)])
        self.updates.append(self.shadows.arm(apply, mask))
        self.apply = apply
        if check_status:
            self.read(model.REGISTER_ARM_STATUS, [model.ARM_PENDING] + model.arm_words(apply, mask))

    def update(self, start, settings, mask=None, check_status=False):
        self.wait(start)
        for lane_index, setting in sorted(settings.items()):
            self.set_lane(lane_index, setting)
        if mask is None:
            mask = sum(1 << lane_index for lane_index in settings)
        arm_count = start + WRITE_TIME
        self.arm(arm_count, arm_count + ARM_LEAD, mask, check_status)
        return self.apply

    def read_outcome(self, count):
        assert count >= self.apply + WRITE_SETTLE
        self.sync()
        self.wait(count)
        applied = sum(1 for update in self.updates if update.count < count)
        self.read(model.REGISTER_UPDATE_OUTCOME, [(applied % 256) << 8 | model.OUTCOME_APPLIED])
        self.read(model.REGISTER_ARM_STATUS, [model.ARM_IDLE])

    # The data word is filled in once the model has run
    def read_flags(self, count):
        self.sync()
        self.wait(count)
        self.packet([model.command_header(model.OPCODE_READ, model.REGISTER_FLAGS, 1)], [])
        self.entry(ENTRY_EXPECT, model.response_header(model.OPCODE_READ, model.STATUS_OK, 1))
        self.flag_reads.append((len(self.script), count))
        self.entry(ENTRY_EXPECT, 1 << 32)
        self.sync()

    def config_reset(self):
        self.sync()
        self.optional = self.apply
        self.entry(ENTRY_CFG_RESET, self.apply)

    def finish(self):
        self.sync()
        assert self.count + SCRIPT_TAIL <= self.length, f"{self.name}: script runs past the stimulus"
        self.entry(ENTRY_END, 0)

    # =========================================================================
    # Expected values and files
    # =========================================================================

    # A read returns every event from the previous read's window to the end of
    # its own. Each window must be steady, so the snapshot cycle cannot matter.
    def resolve_flags(self, events):
        start = 0
        previous_stop = -1
        for index, count in self.flag_reads:
            window = (count - FLAGS_BEFORE, count + FLAGS_AFTER)
            assert window[0] > previous_stop and window[1] < self.length, \
                f"{self.name}: FLAGS window at {count}"
            steady = set(events[window[0]:window[1] + 1])
            assert len(steady) == 1, \
                f"{self.name}: flags not steady around {count}: {sorted(hex(value) for value in steady)}"

            value = 0
            for flags in events[start:window[1] + 1]:
                value |= flags
            self.script[index] |= value
            start = window[0]
            previous_stop = window[1]

    def build(self, frac_bits):
        core = model.Core(frac_bits)
        stimulus = self.stimulus()
        result = core.run(stimulus, self.updates)
        self.resolve_flags(result.events)
        files = {"stim": [f"{self.stim_word(sample):020x}" for sample in stimulus] + [f"{END_MARKER:020x}"],
                 "exp": [f"{word:06x}" for word in result.outputs],
                 "cmd": [f"{entry:016x}" for entry in self.script]}

        # Outputs with the optional update dropped
        if self.optional is not None:
            assert not self.flag_reads, f"{self.name}: FLAGS would depend on the branch"
            remaining = [update for update in self.updates if update.count != self.optional]
            alternative = core.run(stimulus, remaining).outputs
            assert alternative[:self.optional] == result.outputs[:self.optional]
            assert alternative[self.optional] != result.outputs[self.optional], \
                f"{self.name}: the update at {self.optional} changes nothing"
            files["alt"] = [f"{word:06x}" for word in alternative]
        return files, result

    @staticmethod
    def stim_word(sample):
        word = 0
        for k, (valid, data) in enumerate(sample):
            word |= (int(valid) << 16 | data) << (20 * k)
        return word


# =============================================================================
# Cases
# =============================================================================

def stream_case():
    case = Case("stream", 4200, 101)
    for k in range(model.LANES):
        case.signal(k, carrier(case.rng, case.length, 118, 12))

    # Gaps end well before the FLAGS read, and the last one falls after it
    case.gap(0, 300, 302)
    case.gap(1, 1500, 1504)
    case.gap(3, 2201, 2202)
    case.gap(3, 2950, 2970)
    case.gap(1, 4100, 4110)

    case.update(0, {
        0: lane(samples("20.4"), rate("0.0040"), 1_200_000_000, turns("0.1"), turns("0.0021"), 341),
        1: lane(samples("612.83"), rate("-0.0027"), -700_000_000, turns("0.55"), turns("-0.0013"), 330),
        2: lane(samples("1311.07"), rate("0.0011"), (1 << 31) - 1, turns("0.8"), turns("0.0047"), 352),
        3: lane(samples("1893.5"), rate("-0.0062"), -(1 << 31), turns("0.35"), turns("-0.0009"), 345),
    })
    case.read_flags(3600)
    case.finish()
    return case


def workload_case():
    case = Case("workload", 20000, 102)

    # One carrier reaches the lanes over four paths, realigned by the delays
    offsets = [1400, 940, 520, 30]
    base = carrier(case.rng, case.length + max(offsets), 70, 6, tones=4)
    for k, offset in enumerate(offsets):
        case.signal(k, base[max(offsets) - offset:])

    case.update(0, {
        0: lane(samples("150.3"), rate("0.00004"), 2_000_000, turns("0.02"), turns("0.0003"), 338),
        1: lane(samples("612.7"), rate("-0.00007"), -3_500_000, turns("0.27"), turns("-0.0002"), 343),
        2: lane(samples("1033.1"), rate("0.00011"), 1_100_000, turns("0.61"), turns("0.0004"), 341),
        3: lane(samples("1520.9"), rate("-0.00003"), -800_000, turns("0.88"), turns("-0.0005"), 344),
    })
    case.read_outcome(1200)
    case.read_flags(19000)
    case.finish()
    return case


def update_case():
    case = Case("update", 5200, 103)
    for k in range(model.LANES):
        case.signal(k, carrier(case.rng, case.length, 100, 10))

    # Lane 2 stays at its reset state until the second update
    apply = case.update(0, {
        0: lane(samples("40.25"), rate("0.0009"), 0, turns("0.125"), turns("0.003"), 341),
        1: lane(samples("300.6"), rate("-0.0004"), 900_000_000, turns("0.6"), turns("-0.002"), 300),
        3: lane(samples("1850.3"), rate("0.0012"), 0, turns("0.9"), turns("0.0011"), 341),
    }, check_status=True)

    # Every lane: new phase, new gain, lane 2 enabled at 1,200.5, lane 3 disabled
    case.read_outcome(apply + WRITE_SETTLE)
    apply = case.update(apply + WRITE_SETTLE, {
        0: lane(samples("40.25"), rate("0.0009"), 0, turns("0.375"), turns("0.003"), 341),
        1: lane(samples("300.6"), rate("-0.0004"), 900_000_000, turns("0.6"), turns("-0.002"), 200),
        2: lane(samples("1200.5"), rate("-0.0005"), 0, turns("0.25"), turns("0.004"), 341),
        3: lane(samples("1850.3"), rate("0.0012"), 0, turns("0.9"), turns("0.0011"), 341, enable=False),
    }, check_status=True)

    # Lane 0's new shadows wait while the mask leaves it out
    case.read_outcome(apply + WRITE_SETTLE)
    apply = case.update(apply + WRITE_SETTLE, {
        0: lane(samples("77.5"), rate("0.0009"), 0, turns("0.375"), turns("0.003"), 341),
        1: lane(samples("512.125"), rate("-0.0004"), 900_000_000, turns("0.6"), turns("-0.002"), 200),
        3: lane(samples("900.75"), rate("-0.0015"), 0, turns("0.05"), turns("0.0011"), 360),
    }, mask=0b1010, check_status=True)

    # Lane 0 takes its waiting shadows and lane 2 is disabled at 1,200
    case.read_outcome(apply + WRITE_SETTLE)
    apply = case.update(apply + WRITE_SETTLE, {
        2: lane(samples("1200.5"), rate("-0.0005"), 0, turns("0.25"), turns("0.004"), 341, enable=False),
    }, mask=0b0101, check_status=True)
    case.read_outcome(apply + WRITE_SETTLE)
    case.finish()
    return case


def frac_case():
    case = Case("frac", 5300, 104)
    for k in range(model.LANES):
        case.signal(k, carrier(case.rng, case.length, 110, 8, tones=3, bandwidth=0.35))

    # Lane 3 sweeps from 599.8 across 600 and 601
    apply = case.update(0, {
        0: lane(samples("100.998")),
        1: lane(samples("250.25"), phase=turns("0.3")),
        2: lane(samples("400"), frequency=turns("0.002")),
        3: lane(samples("599.8"), rate("0.0004"), gain=300),
    })
    apply = case.update(apply + WRITE_SETTLE, {
        0: lane(samples("731.25")),
        1: lane(samples("16"), phase=turns("0.3")),
        2: lane(samples("1517.998"), frequency=turns("0.002")),
    })
    apply = case.update(apply + WRITE_SETTLE, {
        0: lane(samples("2031.998")),
        1: lane(samples("16.25"), phase=turns("0.3")),
        2: lane(samples("903"), frequency=turns("0.002")),
    })

    # Delays on either side of a rounding tie of mu
    tie = Fraction(33, 128)
    least = Fraction(1, 1 << model.DELAY_POINT)
    case.update(apply + WRITE_SETTLE, {
        0: lane(samples(77 + tie)),
        1: lane(samples(78 + tie - least), phase=turns("0.3")),
        2: lane(samples(1000 + Fraction(127, 128) - least), frequency=turns("0.002")),
    })
    case.finish()
    return case


def limits_case():
    case = Case("limits", 6600, 105)
    for k in range(model.LANES):
        case.signal(k, carrier(case.rng, case.length, 120, 10))

    # Delays run into both limits, rates into both limits
    rate_change = (1 << 31) - 1
    apply = case.update(0, {
        0: lane(samples("2025"), rate("0.0152"), gain=300),
        1: lane(samples("24"), rate("-0.0152"), gain=290, phase=turns("0.4")),
        2: lane(samples("300"), model.RATE_MAX - 300 * rate_change, rate_change, gain=310),
        3: lane(samples("1500"), -(model.RATE_MAX - 400 * (1 << 31)), -(1 << 31), gain=280),
    })
    case.read_flags(apply + 760)

    # Loaded values beyond the limits, and gains that saturate the output
    apply = case.update(case.count, {
        0: lane(samples("2040"), rate("0.01"), gain=4095, frequency=turns("0.001")),
        1: lane(samples("8"), rate("-0.01"), gain=4095, phase=turns("0.4")),
        2: lane(samples("700"), (1 << 63) - 1, 1000, gain=4095),
        3: lane(samples("1900"), -(1 << 63), -1000, gain=4095, frequency=turns("-0.002")),
    })

    # Back to moderate gains with the limits still held
    apply = case.update(apply + WRITE_SETTLE, {
        0: lane(samples("2040"), rate("0.01"), gain=300, frequency=turns("0.001")),
        1: lane(samples("8"), rate("-0.01"), gain=290, phase=turns("0.4")),
        2: lane(samples("700"), (1 << 63) - 1, 1000, gain=310),
        3: lane(samples("1900"), -(1 << 63), -1000, gain=280, frequency=turns("-0.002")),
    })
    case.read_flags(apply + 300)

    # Rates at the lower limit: lane 0 lands on it with a zero low half and
    # lane 1 sits just above it with a nonzero low half. Lane 3 falls through
    # zero, its high half stepping down from 3 without a carry from the low half.
    rate_floor = -(1 << 58)
    apply = case.update(case.count, {
        0: lane(samples("1500"), -model.RATE_MAX + 1, -1, gain=300, frequency=turns("0.001")),
        1: lane(samples("1200.25"), rate_floor + 0x9E37_79B9, 4096, gain=290, phase=turns("0.4")),
        3: lane(samples("900.75"), 3 << 32, -(1 << 31), gain=280, frequency=turns("-0.002")),
    })

    # The second read holds only events of the new setting
    case.read_flags(apply + 300)
    case.read_flags(apply + 780)
    case.finish()
    return case


def cfgreset_case():
    case = Case("cfgreset", 3100, 106)
    for k in range(model.LANES):
        case.signal(k, carrier(case.rng, case.length, 100, 10))

    apply = case.update(0, {
        0: lane(samples("64.5"), rate("0.0008"), 0, turns("0.1"), turns("0.002"), 341),
        1: lane(samples("420.3"), rate("-0.0011"), 0, turns("0.7"), turns("-0.001"), 330),
        2: lane(samples("777.75"), rate("0.0003"), 0, turns("0.2"), turns("0.003"), 350),
        3: lane(samples("1234.125"), rate("-0.0006"), 0, turns("0.45"), turns("-0.004"), 341),
    })

    # The second update is applied whole or dropped whole
    apply = case.update(apply + WRITE_SETTLE, {
        0: lane(samples("301.25"), rate("-0.0008"), 0, turns("0.6"), turns("0.002"), 200),
        1: lane(samples("90.5"), rate("0.0011"), 0, turns("0.1"), turns("-0.001"), 341),
        2: lane(samples("1500.875"), rate("0.0003"), 0, turns("0.9"), turns("0.003"), 300),
        3: lane(samples("640"), rate("0.0006"), 0, turns("0.05"), turns("0.001"), 341, enable=False),
    })
    case.config_reset()

    case.wait(apply + 300)
    case.read(model.REGISTER_ID, [model.ID_VALUE])
    case.finish()
    return case


def gaps_case():
    case = Case("gaps", 4000, 107)
    for k in range(model.LANES):
        case.signal(k, carrier(case.rng, case.length, 100, 10))

    # Long runs, alternate samples, one gap at each word position, gaps on a disabled lane
    # (lane 3, which raises no flag)
    case.gap(2, 0, 64)
    case.gap(0, 1300, 1700)
    case.gap(1, 1800, 1900, step=2)
    for n in (2001, 2006, 2011, 2016):
        case.gap(1, n, n + 1)
    case.gap(2, 1200, 2100)
    case.gap(3, 1500, 1530)

    case.update(0, {
        0: lane(samples("200.5"), rate("0.0002"), 0, turns("0.15"), turns("0.001"), 341),
        1: lane(samples("37.25"), rate("-0.0001"), 0, turns("0.5"), turns("-0.002"), 341),
        2: lane(samples("650.75"), rate("0.0003"), 0, turns("0.85"), turns("0.0015"), 341),
    })

    # The second read finds every flag cleared by the first
    case.read_flags(2400)
    case.read_flags(3300)
    case.finish()
    return case


CASES = [stream_case, workload_case, update_case, frac_case, limits_case, cfgreset_case, gaps_case]


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="write the Whitchurch-FDC testbench cases")
    parser.add_argument("--frac-bits", type=int, default=model.FRAC_BITS, help="fractional-delay resolution")
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases",
                        help="case directory")
    parser.add_argument("cases", nargs="*", help="case names, all when none")
    arguments = parser.parse_args()

    builders = {builder.__name__[:-len("_case")]: builder for builder in CASES}
    names = arguments.cases or list(builders)
    for name in names:
        if name not in builders:
            parser.error(f"unknown case {name}; known cases: {', '.join(builders)}")

    arguments.output.mkdir(parents=True, exist_ok=True)
    for name in names:
        case = builders[name]()
        files, result = case.build(arguments.frac_bits)
        for kind, lines in files.items():
            (arguments.output / f"{name}.{kind}.hex").write_text("\n".join(lines) + "\n")
        saturated = sum(1 for flags in result.events if flags >> model.FLAG_SATURATION & 1)
        print(f"{name:9s} T {case.length:6d}  updates {len(case.updates)}  script {len(case.script):4d}"
              f"  FLAGS reads {len(case.flag_reads)}  saturated {saturated}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
