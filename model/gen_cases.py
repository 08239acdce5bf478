#!/usr/bin/env python3
"""Stimulus and expected outputs of the top-level testbench runs."""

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
STEP_LATE = STEP_MIN + 3 if STEP_MIN + 3 != STEP_RESET else STEP_MIN + 4
PAIRMAP1_SETTINGS = 0x1E
RING_RUN_PAIRMAP = (0x18, 0x09, 0x02)
BOTH_RESETS_SWEEP = 12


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


# stimulus sources

class Crosstalk:
    """Writer bits and read samples that carry a crosstalk of the writers."""

    TAPS = 12

    def __init__(self, rng, pattern="random", gain=20.0, noise=3):
        self.rng = rng
        self.pattern = pattern
        self.noise = noise
        self.time = 0
        self.signs = [[-1] * self.TAPS for _ in range(4)]
        self.taps = []
        for aggressor in range(4):
            per_victim = []
            for victim in range(2):
                scale = gain * (0.4 if (aggressor, victim) in ((3, 0), (0, 1)) else 1.0)
                per_victim.append([rng.gauss(0.0, scale) * 0.8 ** j for j in range(self.TAPS)])
            self.taps.append(per_victim)

    def writer_word(self):
        t = self.time
        if self.pattern == "random":
            return self.rng.getrandbits(4)
        if self.pattern == "constant":
            return 0xF
        if self.pattern == "period4":
            return 0xF if t % 4 < 2 else 0x0
        if self.pattern == "square64":
            return 0xF if t % 64 < 32 else 0x0
        raise ValueError(self.pattern)

    def sample(self):
        word = self.writer_word()
        for writer in range(4):
            self.signs[writer] = [1 if (word >> writer) & 1 else -1] + self.signs[writer][:-1]
        reads = []
        for victim in range(2):
            total = 0.0
            for aggressor in range(4):
                total += sum(h * s for h, s in zip(self.taps[aggressor][victim], self.signs[aggressor]))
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


# runs, in the order of the bench

def run_workload(rng):
    segment = Segment(DEFAULTS)
    segment.blocks(Crosstalk(rng), 32)
    return [segment]


def run_full_scale(rng):
    segment = Segment(FAST)
    segment.blocks(FullScale("square64"), 6)
    segment.blocks(FullScale("square64", polarity=-1), 3)
    segment.blocks(FullScale("constant"), 3)
    segment.blocks(FullScale("constant", polarity=-1), 2)
    segment.blocks(FullScale("square64"), 2)
    return [segment]


def run_stalls(rng):
    segment = Segment(FAST)
    segment.blocks(Crosstalk(rng), 14)
    return [segment]


def run_core_reset(rng):
    segments = []
    for count in (10, 8, 5):
        segment = Segment(FAST)
        segment.blocks(Crosstalk(rng), count)
        segments.append(segment)
    return segments


def run_ring_reset(rng):
    source = Crosstalk(rng)
    segment = Segment(DEFAULTS)
    segment.blocks(source, 4)
    segment.settings(step=0, pair_map=with_pairmap1(PAIR_MAP_RESET, PAIRMAP1_SETTINGS))
    segment.blocks(source, 4)
    segment.settings(**DEFAULTS)
    segment.blocks(source, 4)

    # Freeze is applied first, so the reset-value set that follows the
    # second ring reset is a change whether or not the write of STEP in
    # flight reached the core.
    segment.settings(freeze=True)
    segment.settings(**DEFAULTS)
    segment.blocks(source, 4)
    return [segment]


def run_both_resets(rng):
    segments = []
    for _ in range(1 + BOTH_RESETS_SWEEP):
        segment = Segment(FAST)
        segment.blocks(Crosstalk(rng), 4)
        segments.append(segment)
    return segments


def run_mbist(rng):
    segments = []
    for count in (4, 5, 4):
        segment = Segment(FAST)
        segment.blocks(Crosstalk(rng), count)
        segments.append(segment)
    return segments


def run_freeze_resets(rng):
    source = Crosstalk(rng)
    first = Segment(FAST)
    first.blocks(source, 4)
    first.settings(freeze=True)
    first.blocks(source, 8)

    second = Segment(dict(FAST, freeze=True))
    source = Crosstalk(rng)
    second.blocks(source, 4)
    second.settings(**FAST)
    second.blocks(source, 6)
    return [first, second]


def run_max_step(rng):
    segment = Segment(FAST)
    segment.blocks(Crosstalk(rng, pattern="constant", gain=4.0), 8)
    segment.blocks(Crosstalk(rng, pattern="period4", gain=4.0), 8)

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
    source = Crosstalk(rng)
    changed_map = with_pairmap1(PAIR_MAP_RESET, PAIRMAP1_SETTINGS)
    segment = Segment(DEFAULTS)
    segment.blocks(source, 4)
    segment.settings(step=0)
    segment.blocks(source, 4)
    segment.settings(pair_map=changed_map)
    segment.blocks(source, 4)
    segment.settings(freeze=True)
    segment.blocks(source, 3)
    segment.settings(freeze=False)
    segment.settings(step=STEP_LATE)
    segment.blocks(source, 4)
    return [segment]


def run_mbist_align(rng):
    source = Crosstalk(rng)
    first = Segment(FAST)
    first.blocks(source, 5)
    first.extra(source, BLOCK)
    second = Segment(FAST)
    second.blocks(Crosstalk(rng), 5)
    return [first, second]


def run_ring(rng):
    segment = Segment(dict(FAST, pair_map=pair_map_from_registers(RING_RUN_PAIRMAP)))
    segment.blocks(Crosstalk(rng), 6)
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
    changed = sum(1 for s in segments for (_, d0, d1), (c0, c1) in zip(s.inputs, s.outputs)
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
