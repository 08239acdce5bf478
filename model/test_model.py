#!/usr/bin/env python3
"""Checks of the XTC reference model (default run about half a minute)."""

import argparse
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xtc_model as xm  # noqa: E402

# Worst error of the integer transforms against numpy, per part, in LSB.
# Six roundings of half an LSB each bound it; we measure about 2.
TRANSFORM_BOUND = 3.0

CONCENTRATED_MAPS = {
    "default": xm.PAIR_MAP_RESET,
    "all_victim0": [(a % 4, 0) for a in range(6)],
    "all_victim1": [(a % 4, 1) for a in range(6)],
}

PATTERNS = {
    "constant": [15] * 32,
    "period4": [15, 15, 0, 0] * 8,
}


def as_complex(points):
    return points[..., 0] + 1j * points[..., 1]


def random_points(rng, count, limit=32767):
    # magnitude below 32767, the engine's input rule
    magnitude = rng.uniform(0, limit, (count, 64))
    phase = rng.uniform(0, 2 * math.pi, (count, 64))
    value = magnitude * np.exp(1j * phase)
    return np.stack([np.floor(value.real), np.floor(value.imag)], axis=-1).astype(np.int64)


def worst_part_error(result, reference):
    return max(np.abs(result.real - reference.real).max(), np.abs(result.imag - reference.imag).max())


# twiddles and butterfly

def test_twiddles():
    cosines, sines = xm.twiddle_table()
    assert cosines[0] == 32767 and sines[0] == 0
    assert cosines[8] == 23170 and sines[8] == 23170
    assert cosines[16] == 0 and sines[16] == 32767
    for k in range(32):
        exact = 32768.0 * math.cos(2 * math.pi * k / 64)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6, "rounding tie in the table"


def test_butterfly():
    w = xm.TWIDDLE_FORWARD[8]
    upper, lower = xm.butterfly([1000, -2000], [300, 400], w)
    product = (300 * 23170 + 400 * 23170, 400 * 23170 - 300 * 23170)
    expected_upper = [(32768 * 1000 + product[0] + 32768) >> 16, (32768 * -2000 + product[1] + 32768) >> 16]
    expected_lower = [(32768 * 1000 - product[0] + 32768) >> 16, (32768 * -2000 - product[1] + 32768) >> 16]
    assert list(upper) == expected_upper and list(lower) == expected_lower

    # saturation, not wrap
    upper, lower = xm.butterfly([32767, 32767], [32767, 32767], xm.TWIDDLE_FORWARD[8])
    assert upper[0] == 32767 and lower[0] == -6786

    # ties go to the even neighbour, 1.5 to 2 and 2.5 to 2
    upper, lower = xm.butterfly([3, 5], [0, 0], xm.TWIDDLE_FORWARD[0])
    assert list(upper) == [2, 2] and list(lower) == [2, 2]


def test_rounding():
    assert list(xm.rnd(np.array([2, 6, -2, -6, 7, -7]), 2)) == [0, 2, 0, -2, 2, -2]
    assert list(xm.rnd(np.array([3, 5, -3, -5, 1, -1]), 1)) == [2, 2, -2, -2, 0, 0]

    # no bias over a full period of the dropped bits
    for shift in (1, 2, 11, 16):
        span = np.arange(-(1 << (shift + 2)), 1 << (shift + 2))
        assert np.sum(xm.rnd(span, shift) * (1 << shift) - span) == 0


# transforms against a plain DFT

def test_transforms_against_dft():
    rng = np.random.default_rng(11)
    points = random_points(rng, 300)
    values = as_complex(points)
    forward = np.fft.fft(values, axis=-1) / 64
    inverse = np.fft.ifft(values, axis=-1)
    tail_zeroed = values.copy()
    tail_zeroed[:, 32:] = 0
    forward_head = np.fft.fft(tail_zeroed, axis=-1) / 64
    reversed_input = points[:, xm.BITREV6, :]

    errors = {
        "nb_fft": worst_part_error(as_complex(xm.to_natural(xm.nb_fft(points))), forward),
        "nb_ifft": worst_part_error(as_complex(xm.to_natural(xm.nb_ifft(points))), inverse),
        "bn_fft": worst_part_error(as_complex(xm.bn_fft(reversed_input, zero_tail=False)), forward),
        "bn_fft_zero_tail": worst_part_error(as_complex(xm.bn_fft(reversed_input, zero_tail=True)), forward_head),
    }
    for name, error in errors.items():
        assert error <= TRANSFORM_BOUND, (name, error)
    return {name: round(float(error), 2) for name, error in errors.items()}


def test_orders():
    # one impulse in, one known position out
    impulse = np.zeros((64, 2), dtype=np.int64)
    impulse[0] = (16384, 0)
    assert np.all(xm.nb_fft(impulse)[:, 0] == 256)

    tone = np.zeros((64, 2), dtype=np.int64)
    for t in range(64):
        tone[t] = (round(16000 * math.cos(2 * math.pi * 5 * t / 64)), round(16000 * math.sin(2 * math.pi * 5 * t / 64)))
    output = xm.nb_fft(tone)
    assert np.argmax(np.abs(output[:, 0])) == xm.bitrev(5, 6)
    natural = xm.bn_fft(tone[xm.BITREV6], zero_tail=False)
    assert np.argmax(np.abs(natural[:, 0])) == 5


# separation and packing

def test_separation_and_packing():
    rng = np.random.default_rng(12)
    u = rng.integers(-8192, 8192, (50, 33, 2))
    v = rng.integers(-8192, 8192, (50, 33, 2))
    u[:, [0, 32], 1] = 0
    v[:, [0, 32], 1] = 0
    u_back, v_back = xm.separate(xm.pack(u, v))
    assert np.array_equal(u_back, u) and np.array_equal(v_back, v)

    # two real frames through one FFT
    frames = rng.choice([-16384, 16384], (20, 2, 64))
    packed = np.stack([frames[:, 0], frames[:, 1]], axis=-1)
    u, v = xm.separate(xm.to_natural(xm.nb_fft(packed)))
    for index, half in ((0, u), (1, v)):
        reference = np.fft.fft(frames[:, index], axis=-1)[:, :33] / 64
        assert worst_part_error(as_complex(half), reference) <= TRANSFORM_BOUND + 1


# canceller sequencing

def random_block(rng, amplitude=128):
    return (rng.integers(0, 16, 32), rng.integers(-amplitude, amplitude, 32), rng.integers(-amplitude, amplitude, 32))


def test_one_block_late_update():
    rng = np.random.default_rng(13)
    canceller = xm.Canceller()
    canceller.trace = []
    for _ in range(6):
        canceller.block(*random_block(rng))
    blocks = {r["block"]: r for r in canceller.trace if "block" in r}
    updates = {r["update_of_block"]: r for r in canceller.trace if "update_of_block" in r}
    assert not np.any(blocks[0]["weights_used"]) and not np.any(blocks[1]["weights_used"])
    for n in range(2, 6):
        assert np.array_equal(blocks[n]["weights_used"], updates[n - 2]["weights_after"])

    # order inside the trace: replica of block n before the update of block n-1
    order = [("b", r["block"]) if "block" in r else ("u", r["update_of_block"]) for r in canceller.trace]
    assert order.index(("b", 3)) < order.index(("u", 2)) < order.index(("b", 4))


def test_settings_drain():
    rng = np.random.default_rng(14)
    canceller = xm.Canceller()
    canceller.trace = []
    for _ in range(4):
        canceller.block(*random_block(rng))
    canceller.set_settings(step=2)
    assert canceller.step == xm.STEP_MIN
    canceller.set_settings(step=40)
    assert canceller.step == 31
    drained = [r for r in canceller.trace if "update_of_block" in r][-1]
    assert drained["update_of_block"] == 3
    canceller.block(*random_block(rng))
    first_after = [r for r in canceller.trace if "block" in r][-1]
    assert np.array_equal(first_after["weights_used"], drained["weights_after"])

    # a changed pair loses its weights, the others keep them
    before = canceller.weights.copy()
    canceller.trace = None
    new_map = list(canceller.pair_map)
    new_map[4] = (0, 1)
    canceller.set_settings(pair_map=new_map)
    assert not np.any(canceller.weights[4])
    assert np.any(canceller.weights[0]) and np.any(before[0])

    # freeze holds the weights
    canceller.set_settings(freeze=1)
    held = canceller.weights.copy()
    for _ in range(3):
        canceller.block(*random_block(rng))
    canceller.set_settings(freeze=0)
    assert np.array_equal(canceller.weights, held)

    # a set equal to the applied one changes nothing and does not drain
    canceller.trace = []
    canceller.block(*random_block(rng))
    canceller.set_settings(step=canceller.step, freeze=canceller.freeze, pair_map=list(canceller.pair_map))
    assert not [r for r in canceller.trace if "update_of_block" in r]
    canceller.set_settings(step=canceller.step - 1)
    assert [r for r in canceller.trace if "update_of_block" in r]
    canceller.trace = None

    # restart clears state but keeps settings
    canceller.restart()
    assert not np.any(canceller.weights) and canceller.step == 30 and canceller.block_number == 0


def test_lanes_match_single():
    rng = np.random.default_rng(15)
    single = [xm.Canceller(), xm.Canceller()]
    paired = xm.Canceller(lanes=2)
    for _ in range(5):
        blocks = [random_block(rng), random_block(rng)]
        outputs = [single[i].block(*blocks[i]) for i in range(2)]
        lane0, lane1 = paired.block(*[np.array([blocks[0][j], blocks[1][j]]) for j in range(3)])
        assert list(lane0[0]) == outputs[0][0] and list(lane1[1]) == outputs[1][1]
    assert np.array_equal(paired.weights[1], single[1].weights)


def test_outputs_in_range():
    rng = np.random.default_rng(16)
    canceller = xm.Canceller()
    canceller.set_settings(step=xm.STEP_MIN)
    for _ in range(30):
        cs0, cs1 = canceller.block(rng.integers(0, 16, 32), [127] * 32, [-128] * 32)
        assert all(-512 <= value <= 511 for value in cs0 + cs1)


# adaptation on a synthetic crosstalk path

def crosstalk_source(rng, scale=12.0, noise=2.0):
    taps = rng.normal(0, 1, (6, 32)) * np.exp(-np.arange(32) / 6.0)
    taps *= scale / np.abs(taps).sum(axis=1, keepdims=True)
    history = np.zeros((4, 31))

    def next_block():
        nonlocal history
        word = rng.integers(0, 16, 32)
        bits = np.stack([(word >> i) & 1 for i in range(4)]) * 2 - 1
        extended = np.concatenate([history, bits], axis=1)
        history = extended[:, -31:]
        read = np.zeros((2, 32))
        for pair, (aggressor, victim) in enumerate(xm.PAIR_MAP_RESET):
            read[victim] += np.convolve(extended[aggressor], taps[pair])[31:63]
        read += rng.normal(0, noise, (2, 32))
        read = np.clip(np.round(read), -128, 127).astype(np.int64)
        return word, read[0], read[1]

    return next_block


def adaptation_run(blocks, step):
    rng = np.random.default_rng(17)
    source = crosstalk_source(rng)
    canceller = xm.Canceller()
    canceller.set_settings(step=step)
    power = []
    for _ in range(blocks):
        cs0, cs1 = canceller.block(*source())
        power.append(np.mean(np.square(cs0 + cs1)))
    return np.array(power)


def test_adaptation():
    power = adaptation_run(400, xm.STEP_MIN)
    start = power[:20].mean()
    settled = power[300:400].mean()
    assert settled < 0.5 * start, (start, settled)
    return round(float(start), 1), round(float(settled), 1)


# step bound

def unclamped_settings(canceller, **settings):
    # steps below STEP_MIN are only reachable with the clamp lifted
    saved_min = xm.STEP_MIN
    xm.STEP_MIN = 0
    try:
        canceller.set_settings(**settings)
    finally:
        xm.STEP_MIN = saved_min


def loop_gain(step, updates=64):
    """Linear loop gain g of the constant pattern with six pairs on victim 0.

    One LSB of error at this pattern already drives the gradient eight times
    past its clip, so the closed integer loop has no linear range. We measure
    g through the model's own stages instead: the smallest error bin,
    E0(0) = 1 (1/16 LSB of error), goes through gradient, constraint and
    update, and the R transform shows what the weights add to the replica.
    """
    canceller = xm.Canceller()
    unclamped_settings(canceller, step=step, freeze=1, pair_map=CONCENTRATED_MAPS["all_victim0"])
    words = PATTERNS["constant"]
    silence = [0] * 32
    canceller.block(words, silence, silence)
    canceller.block(words, silence, silence)

    canceller.trace = []
    canceller.block(words, silence, silence)
    spectra = canceller.trace[0]["spectra"]
    assert np.all(spectra[0, :, 0] == (16384, 0)) and not np.any(spectra[0, :, 1:])

    errors = np.zeros((1, 2, 33, 2), dtype=np.int64)
    errors[0, 0, 0, 0] = 1
    constrained = canceller.gradients(spectra, errors)[0]
    canceller._weights = updates * (constrained << (31 - step))

    canceller.trace = []
    canceller.block(words, silence, silence)
    replica = canceller.trace[0]["r_output"][0, xm.BITREV6[32:], 0] / 4
    assert np.all(replica == replica[0])
    return replica[0] / updates * 16


def error_factor(gain, blocks=400):
    """Per-block growth of e(n+1) = e(n) - g e(n-1), from a run of the recurrence."""
    error = [1.0, 1.0]
    for _ in range(blocks):
        error.append(error[-1] - gain * error[-2])
    early = np.abs(error[:40]).max()
    late = np.abs(error[-40:]).max()
    return (late / early) ** (1.0 / (blocks - 40))


def test_loop_gain():
    figures = {}
    for step in (xm.STEP_MIN, xm.STEP_MIN - 1, xm.STEP_MIN - 2):
        gain = loop_gain(step)
        expected = 6 * 2.0 ** (19 - step)
        assert abs(gain - expected) <= 0.01 * expected, (step, gain, expected)
        figures[step] = (round(float(gain), 3), round(float(error_factor(gain)), 3))
    assert figures[xm.STEP_MIN][1] < 1.0 < figures[xm.STEP_MIN - 1][1]
    return figures


def stability_run(step, map_name, blocks, amplitude=4, seed=21):
    """Excited-bin gain and weight sizes with every writer on one pattern."""
    rng = np.random.default_rng(seed)
    names = list(PATTERNS)
    canceller = xm.Canceller(lanes=len(names))
    unclamped_settings(canceller, step=step, pair_map=CONCENTRATED_MAPS[map_name])
    words = np.array([PATTERNS[name] for name in names])
    bins = {"constant": 0, "period4": 16}
    phasors = np.array([np.exp(-2j * np.pi * np.arange(32) * bins[name] / 64) for name in names])
    into = np.zeros(len(names))
    out = np.zeros(len(names))
    largest_excited = np.zeros(len(names))
    largest = np.zeros(len(names))
    for _ in range(blocks):
        read = rng.integers(-amplitude, amplitude + 1, (2, len(names), 32))
        cs0, cs1 = canceller.block(words, read[0], read[1])
        for before, after in ((read[0], cs0), (read[1], cs1)):
            into += np.abs(np.sum(before * phasors, axis=1) / 32) ** 2
            out += np.abs(np.sum(after * phasors, axis=1) / 32) ** 2
        high = canceller.weights >> 16
        largest = np.maximum(largest, np.abs(high).reshape(len(names), -1).max(axis=1))
        for lane, name in enumerate(names):
            excited = np.abs(high[lane, :, bins[name]].sum(axis=0)).max()
            largest_excited[lane] = max(largest_excited[lane], excited)
    gain = np.sqrt(out / into)
    return {name: (gain[i], largest_excited[i], largest[i]) for i, name in enumerate(names)}


def long_stability(blocks):
    print("linear loop gain, constant pattern, six pairs on victim 0")
    for step in (xm.STEP_MIN, xm.STEP_MIN - 1, xm.STEP_MIN - 2):
        gain = loop_gain(step)
        print("  step %2d  g %.3f  weight error per block x%.3f" % (step, gain, error_factor(gain)))

    print("bounded run, %d blocks, read noise +-4, excited component gain out/in" % blocks)
    results = {}
    for map_name in CONCENTRATED_MAPS:
        for step in (xm.STEP_MIN, xm.STEP_MIN - 1):
            result = stability_run(step, map_name, blocks)
            results[(map_name, step)] = result
            for name, (gain, excited, largest) in result.items():
                print("  map %-12s step %2d %-9s gain %.2f  excited-bin weight %4d  largest W16 %4d"
                      % (map_name, step, name, gain, excited, largest), flush=True)

    # The clipped gradient turns the loop into a small limit cycle, so we
    # check that it stays small and that no weight runs off at STEP_MIN.
    for (map_name, step), result in results.items():
        if step != xm.STEP_MIN:
            continue
        for name, (gain, excited, largest) in result.items():
            assert gain < 1.2 and largest < 256, (map_name, name, gain, largest)


def weight_taps(weights):
    """Time-domain taps of W in read-sample LSB per writer bit."""
    full = weights[..., 0] + 1j * weights[..., 1]
    full = np.concatenate([full, np.conj(full[..., 31:0:-1])], axis=-1)
    return np.fft.ifft(full, axis=-1).real / (1 << 21)


def tail_run(blocks, lanes=4, step=xm.STEP_RESET):
    rng = np.random.default_rng(31)
    canceller = xm.Canceller(lanes=lanes)
    canceller.set_settings(step=step)
    checkpoints = sorted({int(round(10 ** e)) for e in np.arange(2, math.log10(blocks) + 0.01, 0.5)} | {blocks})
    print("tail of W at step %d, random writers and reads, %d lanes" % (step, lanes))
    print("  blocks     tail energy per pair (LSB^2)   head energy per pair")
    figures = []
    started = time.time()
    for n in range(1, blocks + 1):
        canceller.block(rng.integers(0, 16, (lanes, 32)), rng.integers(-128, 128, (lanes, 32)),
                        rng.integers(-128, 128, (lanes, 32)))
        if n in checkpoints:
            taps = weight_taps(canceller.weights)
            tail = np.mean(np.sum(taps[..., 32:] ** 2, axis=-1))
            head = np.mean(np.sum(taps[..., :32] ** 2, axis=-1))
            figures.append((n, tail))
            print("  %8d   %.4g   %.4g   (%.0f s)" % (n, tail, head, time.time() - started), flush=True)
    n_values = np.log([f[0] for f in figures if f[0] >= 1000])
    tails = np.log([f[1] for f in figures if f[0] >= 1000])
    if len(n_values) >= 2:
        exponent, offset = np.polyfit(n_values, tails, 1)
        hour = math.exp(offset) * 3.7e8 ** exponent
        print("  fit: tail energy ~ n^%.2f, one hour (3.7e8 blocks) %.3g LSB^2" % (exponent, hour))


def adaptation_long(blocks):
    power = adaptation_run(blocks, xm.STEP_MIN)
    print("adaptation at step %d, mean output power per sample (LSB^2)" % xm.STEP_MIN)
    for start in range(0, blocks, blocks // 10):
        print("  blocks %5d..%5d  %.1f" % (start, start + blocks // 10 - 1, power[start:start + blocks // 10].mean()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--long", action="store_true", help="stability runs at the step bound")
    parser.add_argument("--blocks", type=int, default=5000)
    parser.add_argument("--tail", type=int, default=0, help="blocks of the weight-tail run")
    parser.add_argument("--adapt", type=int, default=0, help="blocks of the long adaptation run")
    options = parser.parse_args()

    started = time.time()
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            result = test()
            print("%-32s ok %s" % (name, "" if result is None else result))
    print("default checks passed in %.0f s" % (time.time() - started))

    if options.long:
        long_stability(options.blocks)
    if options.adapt:
        adaptation_long(options.adapt)
    if options.tail:
        tail_run(options.tail)


if __name__ == "__main__":
    main()
