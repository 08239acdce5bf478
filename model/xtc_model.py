"""Bit-exact reference model of the XTC crosstalk canceller."""

import math

import numpy as np

STEP_MIN = 22
STEP_RESET = 24
PAIR_MAP_RESET = [(0, 0), (1, 0), (2, 0), (1, 1), (2, 1), (3, 1)]

WRITER_LEVEL = 1 << 14
REPLICA_SHIFT = 11
GRADIENT_SHIFT = 2
OUTPUT_SHIFT = 2
POINTS = 64
BINS = 33
BLOCK = 32
PAIRS = 6
WRITERS = 4
CHANNELS = 2

# Complex values are int64 arrays whose last axis is (re, im). Every function
# below accepts any number of leading axes, so lanes of independent cancellers
# can run side by side.


# integer helpers

def rnd(value, shift):
    """Round to nearest, ties to even, then drop `shift` bits."""
    seeded = np.asarray(value, dtype=np.int64) + (1 << (shift - 1))
    result = seeded >> shift
    tie = (seeded & ((1 << shift) - 1)) == 0
    return np.where(tie, result & ~1, result)


def clip_bits(value, bits):
    return np.clip(value, -(1 << bits), (1 << bits) - 1)


def sat16(value):
    return np.clip(value, -32768, 32767)


def sat32(value):
    return np.clip(value, -(1 << 31), (1 << 31) - 1)


def sat10(value):
    return np.clip(value, -512, 511)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV6 = np.array([bitrev(t, 6) for t in range(POINTS)])
BITREV5 = np.array([bitrev(m, 5) for m in range(BLOCK)])


def complex_multiply(a, b):
    real = a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1]
    imag = a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]
    return np.stack([real, imag], axis=-1)


def conjugate(a):
    return np.stack([a[..., 0], -a[..., 1]], axis=-1)


# twiddles

def twiddle_table():
    """Return (c, s) for k = 0..31 as lists of ints (ROM contents)."""
    cosines = []
    sines = []
    for k in range(32):
        angle = 2.0 * math.pi * k / POINTS
        cosines.append(min(32767, math.floor(32768.0 * math.cos(angle) + 0.5)))
        sines.append(min(32767, math.floor(32768.0 * math.sin(angle) + 0.5)))
    return cosines, sines


_COS, _SIN = twiddle_table()
TWIDDLE_FORWARD = np.array([[c, -s] for c, s in zip(_COS, _SIN)], dtype=np.int64)
TWIDDLE_INVERSE = np.array([[c, s] for c, s in zip(_COS, _SIN)], dtype=np.int64)


# butterfly

def butterfly(a, b, w):
    """One radix-2 butterfly, (a + wb)/2 and (a - wb)/2, one rounding each."""
    a = np.asarray(a, dtype=np.int64)
    product = complex_multiply(np.asarray(b, dtype=np.int64), np.asarray(w, dtype=np.int64))
    upper = sat16(rnd(32768 * a + product, 16))
    lower = sat16(rnd(32768 * a - product, 16))
    return upper, lower


# stage plans: (top positions, bottom positions, twiddle exponents) per stage

def _nb_plan():
    plan = []
    for stage in range(6):
        distance = 32 >> stage
        tops = [i for i in range(POINTS) if (i // distance) % 2 == 0]
        exponents = [bitrev(i // (2 * distance), stage) * distance for i in tops]
        plan.append((np.array(tops), np.array(tops) + distance, np.array(exponents)))
    return plan


def _bn_plan():
    plan = []
    for stage in range(6):
        distance = 1 << stage
        tops = [i for i in range(POINTS) if (i // distance) % 2 == 0]
        exponents = [(i % (2 * distance)) * (32 // distance) for i in tops]
        plan.append((np.array(tops), np.array(tops) + distance, np.array(exponents)))
    return plan


NB_PLAN = _nb_plan()
BN_PLAN = _bn_plan()


def _transform(points, plan, table, zero_tail=False):
    work = np.array(points, dtype=np.int64)
    if work.shape[-2:] != (POINTS, 2):
        raise ValueError("expected 64 complex points, shape (..., 64, 2)")

    # The F transforms read odd positions as zero in their first stage. In
    # bit-reversed input order those positions hold time points 32..63.
    if zero_tail:
        work[..., 1::2, :] = 0

    for tops, bottoms, exponents in plan:
        upper, lower = butterfly(work[..., tops, :], work[..., bottoms, :], table[exponents])
        work[..., tops, :] = upper
        work[..., bottoms, :] = lower
    return work


def nb_fft(points):
    """Forward, natural in, bit-reversed out, scaled by 1/64."""
    return _transform(points, NB_PLAN, TWIDDLE_FORWARD)


def nb_ifft(points):
    """Inverse, natural in, bit-reversed out, scaled by 1/64."""
    return _transform(points, NB_PLAN, TWIDDLE_INVERSE)


def bn_fft(points, zero_tail=True):
    """Forward, bit-reversed in, natural out, scaled by 1/64."""
    return _transform(points, BN_PLAN, TWIDDLE_FORWARD, zero_tail)


def to_natural(points):
    """Reorder bit-reversed positions to natural order."""
    return np.asarray(points)[..., BITREV6, :]


# separation and packing

def separate(spectrum):
    """Split a packed spectrum (natural bins) into U, V for bins 0..32."""
    spectrum = np.asarray(spectrum, dtype=np.int64)
    bins = np.arange(BINS)
    direct = spectrum[..., bins, :]
    mirror = spectrum[..., (POINTS - bins) % POINTS, :]
    u = np.stack([rnd(direct[..., 0] + mirror[..., 0], 1),
                  rnd(direct[..., 1] - mirror[..., 1], 1)], axis=-1)
    v = np.stack([rnd(direct[..., 1] + mirror[..., 1], 1),
                  rnd(mirror[..., 0] - direct[..., 0], 1)], axis=-1)
    return u, v


def _hermitian(half):
    upper = conjugate(half[..., 31:0:-1, :])
    return np.concatenate([half, upper], axis=-2)


def pack(u, v):
    """Pack two Hermitian spectra given for bins 0..32 into 64 points."""
    full_u = _hermitian(np.asarray(u, dtype=np.int64))
    full_v = _hermitian(np.asarray(v, dtype=np.int64))
    return np.stack([full_u[..., 0] - full_v[..., 1],
                     full_u[..., 1] + full_v[..., 0]], axis=-1)


# canceller

def _writer_array(wr_bits, lanes):
    bits = np.asarray(wr_bits, dtype=np.int64).reshape(lanes, BLOCK)
    if np.any((bits < 0) | (bits > 15)):
        raise ValueError("writer word out of range")
    return np.stack([(bits >> i) & 1 for i in range(WRITERS)], axis=1)


def _sample_array(samples, lanes):
    values = np.asarray(samples, dtype=np.int64).reshape(lanes, BLOCK)
    if np.any((values < -128) | (values > 127)):
        raise ValueError("read sample out of range")
    return values


class Canceller:
    """One canceller, or `lanes` independent ones when lanes is given.

    With lanes=None, block() takes and returns plain lists. With lanes=L it
    takes arrays of shape (L, 32) and returns arrays of shape (L, 32), and
    weights has shape (L, 6, 33, 2). Settings are common to all lanes.
    """

    def __init__(self, lanes=None):
        self.lanes = lanes
        self.step = STEP_RESET
        self.freeze = False
        self.pair_map = list(PAIR_MAP_RESET)
        self.trace = None
        self.restart()

    @property
    def _count(self):
        return 1 if self.lanes is None else self.lanes

    def restart(self):
        count = self._count
        self._weights = np.zeros((count, PAIRS, BINS, 2), dtype=np.int64)
        self._history = np.zeros((count, WRITERS, POINTS), dtype=np.int64)
        self.block_number = 0
        self._pending = None

    @property
    def weights(self):
        return self._weights[0] if self.lanes is None else self._weights

    def set_settings(self, step=None, freeze=None, pair_map=None):
        new_step = self.step if step is None else min(31, max(STEP_MIN, int(step)))
        new_freeze = self.freeze if freeze is None else bool(freeze)
        new_map = self.pair_map if pair_map is None else [(int(a), int(v)) for a, v in pair_map]
        if len(new_map) != PAIRS or any(not (0 <= a < 4 and 0 <= v < 2) for a, v in new_map):
            raise ValueError("pair map needs six (aggressor 0..3, victim 0..1) entries")

        # a set equal to the applied one is not a change, so nothing drains
        if (new_step, new_freeze, new_map) == (self.step, self.freeze, self.pair_map):
            return

        self._complete_pending()
        self.step = new_step
        self.freeze = new_freeze
        if pair_map is not None:
            for pair in range(PAIRS):
                if new_map[pair] != self.pair_map[pair]:
                    self._weights[:, pair] = 0
            self.pair_map = new_map

    def block(self, wr_bits, rd0, rd1):
        count = self._count
        new_bits = _writer_array(wr_bits, count)
        read = np.stack([_sample_array(rd0, count), _sample_array(rd1, count)], axis=1)

        # frames
        self._history = np.concatenate([self._history[:, :, BLOCK:], new_bits], axis=2)
        frames = np.where(self._history == 1, WRITER_LEVEL, -WRITER_LEVEL)
        aggressor_input = np.stack([frames[:, 0::2], frames[:, 1::2]], axis=-1)

        # A1, A2
        aggressor_output = nb_fft(aggressor_input)
        u, v = separate(to_natural(aggressor_output))
        spectra = np.stack([u[:, 0], v[:, 0], u[:, 1], v[:, 1]], axis=1)

        # replica
        high_weights = self._weights >> 16
        accumulator = np.zeros((count, CHANNELS, BINS, 2), dtype=np.int64)
        for pair, (aggressor, victim) in enumerate(self.pair_map):
            accumulator[:, victim] += complex_multiply(high_weights[:, pair], spectra[:, aggressor])
        replica_bins = clip_bits(rnd(accumulator, REPLICA_SHIFT), 13)
        replica_input = pack(replica_bins[:, 0], replica_bins[:, 1])
        replica_output = nb_ifft(replica_input)

        # subtraction
        valid_half = replica_output[:, BITREV6[BLOCK:], :]
        replica = rnd(valid_half, OUTPUT_SHIFT)
        corrected = sat10(read - np.moveaxis(replica, -1, 1))

        # E
        error_input = np.zeros((count, POINTS, 2), dtype=np.int64)
        error_input[:, BLOCK:, :] = 32 * np.moveaxis(corrected, 1, -1)
        error_output = nb_fft(error_input)
        error_u, error_v = separate(to_natural(error_output))
        errors = np.stack([error_u, error_v], axis=1)

        if self.trace is not None:
            self.trace.append({
                "block": self.block_number,
                "a_input": aggressor_input, "a_output": aggressor_output,
                "spectra": spectra, "weights_used": self._weights.copy(),
                "r_input": replica_input, "r_output": replica_output,
                "e_input": error_input, "e_output": error_output, "errors": errors,
            })

        # the update of the previous block lands after this replica
        self._complete_pending()
        self._pending = (spectra, errors, self.block_number)
        self.block_number += 1

        if self.lanes is None:
            return [int(x) for x in corrected[0, 0]], [int(x) for x in corrected[0, 1]]
        return corrected[:, 0], corrected[:, 1]

    def gradients(self, spectra, errors):
        """Constrained gradients G' (lanes, 6, 33, 2) and the transform data."""
        count = spectra.shape[0]
        raw = np.zeros((count, PAIRS, BINS, 2), dtype=np.int64)
        for pair, (aggressor, victim) in enumerate(self.pair_map):
            product = complex_multiply(conjugate(spectra[:, aggressor]), errors[:, victim])
            raw[:, pair] = clip_bits(rnd(product, GRADIENT_SHIFT), 13)
        constraint_input = pack(raw[:, 0::2], raw[:, 1::2])
        constraint_output = nb_ifft(constraint_input)
        final_output = bn_fft(constraint_output, zero_tail=True)
        u, v = separate(final_output)
        constrained = np.stack([u, v], axis=2).reshape(count, PAIRS, BINS, 2)
        return constrained, raw, constraint_input, constraint_output, final_output

    def _complete_pending(self):
        if self._pending is None:
            return
        spectra, errors, number = self._pending
        self._pending = None
        if self.freeze:
            return
        constrained, raw, c_input, c_output, f_output = self.gradients(spectra, errors)
        self._weights = sat32(self._weights + (constrained << (31 - self.step)))

        if self.trace is not None:
            self.trace.append({
                "update_of_block": number, "gradients": raw, "c_input": c_input,
                "c_output": c_output, "f_output": f_output, "constrained": constrained,
                "weights_after": self._weights.copy(),
            })
