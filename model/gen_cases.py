#!/usr/bin/env python3
"""Stimulus and expected outputs of the top-level testbench runs."""

import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from xtc_model import Canceller, PAIR_MAP_RESET, STEP_MIN, STEP_RESET  # noqa: E402

CASES = ROOT / "tests" / "cases"

# file layout, shared with tb/xtc_tb.sv
MAGIC = 0x58544331
HEADER_WORDS = 8
SEGMENT_WORDS = 4
BLOCK = 32

# register values the bench writes over the ring
STEP_LATE = STEP_MIN + 1 if STEP_MIN + 1 != STEP_RESET else STEP_MIN + 3
PAIRMAP1_SETTINGS = 0x1E
RING_RUN_PAIRMAP = (0x18, 0x09, 0x02)
MAX_STEP_PAIRMAP = (0x2C, 0x3E, 0x2C)
BOTH_RESETS_SWEEP = 12

# blocks at which the bench stops the inputs, resets or changes settings
CORE_RESET_AFTER = (12 * BLOCK + 10, 10 * BLOCK + 5)
RING_RESET_PAUSES = (4, 24, 32)
FREEZE_AT = 14
FREEZE_CHECKED = 8
SETTINGS_PAUSES = (4, 20, 32, 38)
ALIGN_BLOCKS = 14
DRAIN_BLOCKS = 3


def pair_map_bits(pair_map):
    value = 0
    for pair, (aggressor, victim) in enumerate(pair_map):
        value |= ((victim << 2) | aggressor) << (3 * pair)
    return value


def pair_map_from_registers(registers):
    value = registers[0] | (registers[1] << 6) | (registers[2] << 12)
    return [((value >> (3 * pair)) & 3, (value >> (3 * pair + 2)) & 1) for pair in range(6)]


def with_pairmap1(pair_map, register):
    bits = pair_map_bits(pair_map)
    registers = [bits & 0x3F, register, (bits >> 12) & 0x3F]
    return pair_map_from_registers(registers)


DEFAULTS = dict(step=STEP_RESET, freeze=False, pair_map=list(PAIR_MAP_RESET))

# Most runs first write STEP = 0, which the register clamps to STEP_MIN. At the
# reset step the replica stays below one LSB for tens of blocks, and a short
# run would not show the weights.
FAST = dict(DEFAULTS, step=0)

# The gradient clips at 13 bits, so the replica moves by at most 2^(16 - step)
# LSB per pair and block. The crosstalk must therefore be correlated with the
# writers and well above the noise, or the weights only random-walk.
LEVEL = (24, 24)


# stimulus sources

class Crosstalk:
    """Writer bits and read samples that carry a 32-tap crosstalk of the writers."""

    TAPS = 32
    DECAY = 0.85

    def __init__(self, rng, pattern="period4", level=LEVEL, noise=2):
        self.rng = rng
        self.pattern = pattern
        self.noise = noise
        self.time = 0
        self.signs = [[-1] * self.TAPS for _ in range(4)]
        self.paths = [[[rng.gauss(0.0, 1.0) * self.DECAY ** j for j in range(self.TAPS)]
                       for _ in range(2)] for _ in range(4)]

        # scale each victim to its level: rms for random bits, peak for a pattern
        for victim in range(2):
            if pattern == "random":
                size = math.sqrt(sum(h * h for paths in self.paths for h in paths[victim]))
            else:
                size = max(abs(self.response(victim, t)) for t in range(self.TAPS, self.TAPS + 64))
            for aggressor in range(4):
                path = self.paths[aggressor][victim]
                self.paths[aggressor][victim] = [h * level[victim] / size for h in path]

    def writer_word(self, t):
        if self.pattern == "random":
            return self.rng.getrandbits(4)
        if self.pattern == "constant":
            return 0xF
        if self.pattern == "period4":
            return 0xF if t % 4 < 2 else 0x0
        # writers constant, period 4, period 2 and period 8
        if self.pattern == "mixed":
            return 0x1 | (t % 4 < 2) << 1 | (t % 2) << 2 | (t % 8 < 4) << 3
        raise ValueError(self.pattern)

    def response(self, victim, t):
        total = 0.0
        for aggressor in range(4):
            for j, h in enumerate(self.paths[aggressor][victim]):
                total += h if (self.writer_word(t - j) >> aggressor) & 1 else -h
        return total

    def sample(self):
        word = self.writer_word(self.time)
        for writer in range(4):
            self.signs[writer] = [1 if (word >> writer) & 1 else -1] + self.signs[writer][:-1]
        reads = []
        for victim in range(2):
            total = 0.0
            for aggressor in range(4):
                total += sum(h * s for h, s in zip(self.paths[aggressor][victim], self.signs[aggressor]))
            total += self.rng.randint(-self.noise, self.noise)
            reads.append(max(-128, min(127, int(round(total)))))
        self.time += 1
        return word, reads[0], reads[1]


class FullScale:
    """Square or constant writers, read samples at full scale that follow them."""

    def __init__(self, pattern, polarity=1):
        self.pattern = pattern
        self.polarity = polarity
        self.time = 0

    def sample(self):
        t = self.time
        high = t % 64 < 32 if self.pattern == "square64" else True
        word = 0xF if high else 0x0
        level = 1 if high else -1
        level *= self.polarity
        self.time += 1
        return word, 127 if level > 0 else -128, -128 if level > 0 else 127


# one stretch of traffic between two start-ups of the core

class Segment:

    def __init__(self, settings):
        self.model = Canceller()
        self.model.restart()
        self.model.set_settings(**settings)
        self.inputs = []
        self.outputs = []
        self.checked = None

    def settings(self, **changes):
        self.model.set_settings(**changes)

    def blocks(self, source, count):
        for _ in range(count):
            samples = [source.sample() for _ in range(BLOCK)]
            self.inputs.extend(samples)
            cs0, cs1 = self.model.block([s[0] for s in samples],
                                        [s[1] for s in samples],
                                        [s[2] for s in samples])
            self.outputs.extend(zip(cs0, cs1))

    def extra(self, source, count):
        self.inputs.extend(source.sample() for _ in range(count))

    # a reset in mid-traffic cuts the comparison short
    def cut(self, count):
        self.checked = count


# runs, in the order of the bench

def run_workload(rng):
    segment = Segment(FAST)
    segment.blocks(Crosstalk(rng, "random", level=(60, 60)), 80)
    return [segment]


def run_full_scale(rng):
    segment = Segment(FAST)
    segment.blocks(FullScale("square64"), 36)
    segment.blocks(FullScale("square64", polarity=-1), 6)
    segment.blocks(FullScale("constant"), 6)
    segment.blocks(FullScale("constant", polarity=-1), 6)
    segment.blocks(FullScale("square64"), 6)
    return [segment]


def run_stalls(rng):
    segment = Segment(FAST)
    segment.blocks(Crosstalk(rng), 40)
    return [segment]


def run_core_reset(rng):
    segments = []
    for count in (16, 14, 20):
        segment = Segment(FAST)
        segment.blocks(Crosstalk(rng), count)
        segments.append(segment)
    for segment, count in zip(segments, CORE_RESET_AFTER):
        segment.cut(count)
    return segments


def run_ring_reset(rng):
    first, second, third = RING_RESET_PAUSES
    source = Crosstalk(rng)
    segment = Segment(DEFAULTS)
    segment.blocks(source, first)
    segment.settings(step=0, pair_map=with_pairmap1(PAIR_MAP_RESET, PAIRMAP1_SETTINGS))
    segment.blocks(source, second - first)
    segment.settings(**DEFAULTS)
    segment.blocks(source, third - second)

    # Freeze is applied first, so the reset-value set that follows the
    # second ring reset is a change whether or not the write of STEP in
    # flight reached the core.
    segment.settings(freeze=True)
    segment.settings(**DEFAULTS)
    segment.blocks(source, 8)
    return [segment]


def run_both_resets(rng):
    counts = [16] + [4] * (BOTH_RESETS_SWEEP - 1) + [12]
    segments = []
    for count in counts:
        segment = Segment(FAST)
        segment.blocks(Crosstalk(rng), count)
        segments.append(segment)
    return segments


def run_mbist(rng):
    segments = []
    for count in (16, 14, 8):
        segment = Segment(FAST)
        segment.blocks(Crosstalk(rng), count)
        segments.append(segment)
    return segments


def run_freeze_resets(rng):
    source = Crosstalk(rng)
    first = Segment(FAST)
    first.blocks(source, FREEZE_AT)
    first.settings(freeze=True)
    first.blocks(source, FREEZE_CHECKED + 4)
    first.cut((FREEZE_AT + FREEZE_CHECKED) * BLOCK)

    second = Segment(dict(FAST, freeze=True))
    source = Crosstalk(rng)
    second.blocks(source, 4)
    second.settings(**FAST)
    second.blocks(source, 16)
    return [first, second]


def run_max_step(rng):
    # six pairs on victim 1, the worst case of the step bound
    settings = dict(FAST, pair_map=pair_map_from_registers(MAX_STEP_PAIRMAP))
    segment = Segment(settings)
    segment.blocks(Crosstalk(rng, "constant", level=(8, 30)), 50)
    segment.blocks(Crosstalk(rng, "period4", level=(8, 30)), 50)

    # the loop must stay bounded at the largest step
    weights = segment.model.weights
    if abs(int(weights.max())) >= (1 << 31) - 1 or abs(int(weights.min())) >= (1 << 31):
        raise SystemExit("max_step: weights saturate at STEP_MIN")
    head = sum(a * a + b * b for a, b in segment.outputs[:2 * BLOCK])
    tail = sum(a * a + b * b for a, b in segment.outputs[-2 * BLOCK:])
    if tail > head:
        raise SystemExit(f"max_step: error energy grows from {head} to {tail}")
    return [segment]


def run_settings(rng):
    first, second, third, fourth = SETTINGS_PAUSES
    source = Crosstalk(rng, "mixed")
    changed_map = with_pairmap1(PAIR_MAP_RESET, PAIRMAP1_SETTINGS)
    segment = Segment(DEFAULTS)
    segment.blocks(source, first)
    segment.settings(step=0)
    segment.blocks(source, second - first)
    segment.settings(pair_map=changed_map)
    segment.blocks(source, third - second)
    segment.settings(freeze=True)
    segment.blocks(source, fourth - third)
    segment.settings(freeze=False)
    segment.settings(step=STEP_LATE)
    segment.blocks(source, 16)
    return [segment]


def run_mbist_align(rng):
    source = Crosstalk(rng)
    first = Segment(FAST)
    first.blocks(source, ALIGN_BLOCKS)
    first.extra(source, BLOCK)
    second = Segment(FAST)
    second.blocks(Crosstalk(rng), ALIGN_BLOCKS)
    return [first, second] + mbist_entry_segments(rng)


# The bench stops each of the three segments that end in MBIST where MBIST
# stops the ports, which the model cannot place, and checks the complete
# blocks taken by then. The delay line holds eight blocks, so a full-rate
# segment holds at least eight more than the blocks out when TEST is written
# (3 and 10 in the bench).
def mbist_entry_segments(rng):
    drain = Segment(DEFAULTS)
    drain.blocks(Crosstalk(rng), DRAIN_BLOCKS)
    segments = [drain]
    for count in (12, 20, 4):
        segment = Segment(FAST)
        segment.blocks(Crosstalk(rng), count)
        segments.append(segment)
    return segments


def run_ring(rng):
    segment = Segment(dict(FAST, pair_map=pair_map_from_registers(RING_RUN_PAIRMAP)))
    segment.blocks(Crosstalk(rng, level=(30, 8)), 20)
    return [segment]


def run_mbist_status(rng):
    segment = Segment(DEFAULTS)
    segment.blocks(Crosstalk(rng), 4)
    return [segment]


RUNS = [
    ("workload", run_workload),
    ("full_scale", run_full_scale),
    ("stalls", run_stalls),
    ("core_reset", run_core_reset),
    ("ring_reset", run_ring_reset),
    ("both_resets", run_both_resets),
    ("mbist", run_mbist),
    ("freeze_resets", run_freeze_resets),
    ("max_step", run_max_step),
    ("settings", run_settings),
    ("mbist_align", run_mbist_align),
    ("ring", run_ring),
    ("mbist_status", run_mbist_status),
]


# file output

def input_word(sample):
    word, rd0, rd1 = sample
    return (word << 16) | ((rd1 & 0xFF) << 8) | (rd0 & 0xFF)


def output_word(sample):
    cs0, cs1 = sample
    return ((cs1 & 0x3FF) << 10) | (cs0 & 0x3FF)


def case_words(segments):
    table = []
    data = []
    base = HEADER_WORDS + SEGMENT_WORDS * len(segments)
    for segment in segments:
        in_offset = base + len(data)
        data.extend(input_word(s) for s in segment.inputs)
        out_offset = base + len(data)
        data.extend(output_word(s) for s in segment.outputs)
        table.extend([in_offset, len(segment.inputs), out_offset, len(segment.outputs)])
    header = [MAGIC, STEP_MIN, STEP_RESET, pair_map_bits(PAIR_MAP_RESET), len(segments), 0, 0, 0]
    return header + table + data


def summary(name, segments):
    largest = max((max(abs(a), abs(b)) for s in segments for a, b in s.outputs), default=0)
    blocks = sum(len(s.outputs) for s in segments) // BLOCK
    energy = []
    for segment in segments:
        outputs = segment.outputs
        if len(outputs) >= 4 * BLOCK:
            head = sum(a * a + b * b for a, b in outputs[:2 * BLOCK])
            tail = sum(a * a + b * b for a, b in outputs[-2 * BLOCK:])
            energy.append(f"{head}->{tail}")
    changed = sum(1 for s in segments
                  for (_, d0, d1), (c0, c1) in zip(s.inputs, s.outputs[:s.checked])
                  if (c0, c1) != (d0, d1))
    return (f"{name}: {len(segments)} segments, {blocks} blocks, largest |cs| {largest}, "
            f"{changed} samples changed by the replica, energy {' '.join(energy)}")


def main():
    only = set(sys.argv[1:])
    CASES.mkdir(parents=True, exist_ok=True)
    for index, (name, build) in enumerate(RUNS):
        if only and name not in only:
            continue
        rng = random.Random(1000 + index)
        segments = build(rng)
        words = case_words(segments)
        path = CASES / f"{name}.hex"
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py\n")
            for word in words:
                handle.write(f"{word:08x}\n")
        print(summary(name, segments))


if __name__ == "__main__":
    main()
