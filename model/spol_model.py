#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spol_model.py    Zeolite-SPOL bit-accurate reference model
# ---------------------------------------------------------------------------

import math
import sys

import numpy as np

FRAME = 512
BINS = 256
TAPS = 4
STOKES_BITS = 18
PLANE_BITS = 32
COEFF_FRACTION = 14
FIRST_SPECTRUM = 3


# ---------------------------------------------------------------------------
# Arithmetic primitives
# ---------------------------------------------------------------------------

def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(int(x), low), high)


def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def _sat_flag(x, bits, flags=None):
    # Saturate an array of shape (frames, ...) and mark the frames that clipped.
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if flags is not None:
        clipped = (x > high) | (x < low)
        flags |= clipped.reshape(clipped.shape[0], -1).any(axis=1)
    return np.clip(x, low, high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def br8(value):
    return bit_reverse(value, 8)


def br9(value):
    return bit_reverse(value, 9)


BR8 = np.array([br8(m) for m in range(BINS)], dtype=np.int64)
BR9 = np.array([br9(n) for n in range(FRAME)], dtype=np.int64)


def _round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def twiddle(e, size):
    angle = 2.0 * math.pi * e / size
    return (_round_half_away(16384.0 * math.cos(angle)),
            _round_half_away(-16384.0 * math.sin(angle)))


# ---------------------------------------------------------------------------
# Memory words
# ---------------------------------------------------------------------------

def pack_window(taps):
    words = []
    for p in range(FRAME):
        word = 0
        for t in range(TAPS):
            word |= (int(taps[p][t]) & 0xFFFF) << (16 * t)
        words.append(word)
    return words


def unpack_window(window):
    array = np.asarray(window, dtype=object)
    if array.ndim == 2:
        return np.array(window, dtype=np.int64).reshape(FRAME, TAPS)
    return np.array([[signed(int(word) >> (16 * t), 16) for t in range(TAPS)]
                     for word in window], dtype=np.int64)


def pack_calibration(c1, c2):
    # Coefficients are indexed [pol][k] as (re, im) pairs in Q2.14.
    words = []
    for pol in range(2):
        for k in range(BINS):
            parts = (c1[pol][k][0], c1[pol][k][1], c2[pol][k][0], c2[pol][k][1])
            word = 0
            for index, part in enumerate(parts):
                word |= (int(part) & 0xFFFF) << (16 * index)
            words.append(word)
    return words


def unpack_calibration(calibration):
    # Returns an array [pol, k, part] with parts C1 re, C1 im, C2 re, C2 im.
    array = np.array([[signed(int(word) >> (16 * index), 16) for index in range(4)]
                      for word in calibration], dtype=np.int64)
    return array.reshape(2, BINS, 4)


# ---------------------------------------------------------------------------
# Filter bank
# ---------------------------------------------------------------------------

def _pfb_batch(samples, taps, width, flags=None):
    # Rows are frames from frame 0, and frames before it count as zero.
    frames = samples.shape[0]
    history = np.zeros((frames + TAPS - 1, FRAME), dtype=np.int64)
    history[TAPS - 1:] = samples
    total = np.zeros((frames, FRAME), dtype=np.int64)
    for t in range(TAPS):
        total += taps[:, t][None, :] * history[TAPS - 1 - t:TAPS - 1 - t + frames]
    return _sat_flag(rnd(total, 26 - width), width, flags)


def pfb(frames_of_one_stream, window, width):
    samples = np.array(frames_of_one_stream, dtype=np.int64).reshape(-1, FRAME)
    output = _pfb_batch(samples, unpack_window(window), width)
    return [[int(value) for value in frame] for frame in output]


# ---------------------------------------------------------------------------
# FFT, radix-2^2 decimation in frequency
# ---------------------------------------------------------------------------

_TWIDDLE_CACHE = {}


def _twiddle_block(size):
    if size not in _TWIDDLE_CACHE:
        quarter = size // 4
        rotation = (0, 2, 1, 3)
        real = np.zeros(size, dtype=np.int64)
        imag = np.zeros(size, dtype=np.int64)
        for q in range(size):
            e = (q % quarter) * rotation[q // quarter]
            real[q], imag[q] = twiddle(e, size)
        _TWIDDLE_CACHE[size] = (real, imag)
    return _TWIDDLE_CACHE[size]


def _butterfly(a, c, stage, shift, width, flags):
    total = a + c
    difference = a - c
    if (shift >> (stage - 1)) & 1:
        total = rnd(total, 1)
        difference = rnd(difference, 1)
    return _sat_flag(total, width, flags), _sat_flag(difference, width, flags)


def _fft_batch(real, imag, shift, width):
    # Rows are frames, taken in natural item order and returned in output order n.
    frames = real.shape[0]
    flags = np.zeros(frames, dtype=bool)
    real = real.astype(np.int64).copy()
    imag = imag.astype(np.int64).copy()

    for pair in range(4):
        size = FRAME >> (2 * pair)
        half = size // 2
        quarter = size // 4
        stage = 2 * pair + 1

        # BF2I
        vr = real.reshape(frames, -1, 2, half)
        vi = imag.reshape(frames, -1, 2, half)
        sum_r, dif_r = _butterfly(vr[:, :, 0], vr[:, :, 1], stage, shift, width, flags)
        sum_i, dif_i = _butterfly(vi[:, :, 0], vi[:, :, 1], stage, shift, width, flags)
        vr = np.stack((sum_r, dif_r), axis=2)
        vi = np.stack((sum_i, dif_i), axis=2)

        # Trivial rotation by -j
        vr = vr.reshape(frames, -1, 4, quarter)
        vi = vi.reshape(frames, -1, 4, quarter)
        rotated_r = _sat_flag(vi[:, :, 3].copy(), width, flags)
        rotated_i = _sat_flag(-vr[:, :, 3], width, flags)
        vr[:, :, 3] = rotated_r
        vi[:, :, 3] = rotated_i

        # BF2II
        stage += 1
        sum_r, dif_r = _butterfly(vr[:, :, 0::2], vr[:, :, 1::2], stage, shift, width, flags)
        sum_i, dif_i = _butterfly(vi[:, :, 0::2], vi[:, :, 1::2], stage, shift, width, flags)
        vr = np.stack((sum_r, dif_r), axis=3).reshape(frames, -1, size)
        vi = np.stack((sum_i, dif_i), axis=3).reshape(frames, -1, size)

        # Twiddle
        wr, wi = _twiddle_block(size)
        twiddled_r = rnd(vr * wr - vi * wi, COEFF_FRACTION)
        twiddled_i = rnd(vr * wi + vi * wr, COEFF_FRACTION)
        real = _sat_flag(twiddled_r, width, flags).reshape(frames, FRAME)
        imag = _sat_flag(twiddled_i, width, flags).reshape(frames, FRAME)

    # Stage 9
    vr = real.reshape(frames, -1, 2)
    vi = imag.reshape(frames, -1, 2)
    sum_r, dif_r = _butterfly(vr[:, :, 0], vr[:, :, 1], 9, shift, width, flags)
    sum_i, dif_i = _butterfly(vi[:, :, 0], vi[:, :, 1], 9, shift, width, flags)
    real = np.stack((sum_r, dif_r), axis=2).reshape(frames, FRAME)
    imag = np.stack((sum_i, dif_i), axis=2).reshape(frames, FRAME)
    return real, imag, flags


def fft_frame(items, shift, width):
    real = np.array([[item[0] for item in items]], dtype=np.int64)
    imag = np.array([[item[1] for item in items]], dtype=np.int64)
    real, imag, flags = _fft_batch(real, imag, shift, width)
    output = [(int(r), int(i)) for r, i in zip(real[0], imag[0])]
    return output, bool(flags[0])


# ---------------------------------------------------------------------------
# Stream separation
# ---------------------------------------------------------------------------

_BIN_K = BR8
_PARTNER = (FRAME - BR8) % FRAME


def _separate_batch(real, imag, width):
    # Output arrays (frames, 256) in bin order k = br8(m).
    by_bin_r = real[:, BR9]
    by_bin_i = imag[:, BR9]
    zr = by_bin_r[:, _BIN_K]
    zi = by_bin_i[:, _BIN_K]
    pr = by_bin_r[:, _PARTNER]
    pi = by_bin_i[:, _PARTNER]
    a_r = sat(rnd(zr + pr, 1), width)
    a_i = sat(rnd(zi - pi, 1), width)
    b_r = sat(rnd(zi + pi, 1), width)
    b_i = sat(rnd(pr - zr, 1), width)
    return a_r, a_i, b_r, b_i


def separate(fft_items, width):
    real = np.array([[item[0] for item in fft_items]], dtype=np.int64)
    imag = np.array([[item[1] for item in fft_items]], dtype=np.int64)
    a_r, a_i, b_r, b_i = _separate_batch(real, imag, width)
    return [(int(_BIN_K[m]), (int(a_r[0, m]), int(a_i[0, m])), (int(b_r[0, m]), int(b_i[0, m])))
            for m in range(BINS)]


# ---------------------------------------------------------------------------
# Sideband combiner
# ---------------------------------------------------------------------------

def _combine_batch(a_r, a_i, b_r, b_i, c1r, c1i, c2r, c2i, width, flags=None):
    upper_r = _sat_flag(a_r + rnd(c1r * b_r - c1i * b_i, COEFF_FRACTION), width, flags)
    upper_i = _sat_flag(a_i + rnd(c1r * b_i + c1i * b_r, COEFF_FRACTION), width, flags)
    lower_r = _sat_flag(b_r + rnd(c2r * a_r - c2i * a_i, COEFF_FRACTION), width, flags)
    lower_i = _sat_flag(b_i + rnd(c2r * a_i + c2i * a_r, COEFF_FRACTION), width, flags)
    return upper_r, upper_i, lower_r, lower_i


def combine(a, b, c1, c2, width):
    parts = [np.array([[int(value)]], dtype=np.int64)
             for value in (a[0], a[1], b[0], b[1], c1[0], c1[1], c2[0], c2[1])]
    upper_r, upper_i, lower_r, lower_i = _combine_batch(*parts, width)
    return ((int(upper_r[0, 0]), int(upper_i[0, 0])), (int(lower_r[0, 0]), int(lower_i[0, 0])))


# ---------------------------------------------------------------------------
# Cross-multiplier
# ---------------------------------------------------------------------------

def _stokes_batch(xr, xi, yr, yi, lower, width, flags=None):
    power_x = xr * xr + xi * xi
    power_y = yr * yr + yi * yi
    stokes_i = power_x + power_y
    stokes_q = power_x - power_y
    stokes_u = 2 * (xr * yr + xi * yi)
    if lower:
        stokes_v = 2 * (xr * yi - xi * yr)
    else:
        stokes_v = 2 * (xi * yr - xr * yi)
    shift = 2 * width - 16
    return tuple(_sat_flag(rnd(value, shift), STOKES_BITS, flags)
                 for value in (stokes_i, stokes_q, stokes_u, stokes_v))


def crossmult(x_upper, y_upper, x_lower, y_lower, width):
    def words(x, y, lower):
        parts = [np.array([[int(value)]], dtype=np.int64) for value in (x[0], x[1], y[0], y[1])]
        return tuple(int(value[0, 0]) for value in _stokes_batch(*parts, lower, width))
    return words(x_upper, y_upper, False), words(x_lower, y_lower, True)


# ---------------------------------------------------------------------------
# RFI detector and acceptance
# ---------------------------------------------------------------------------

RFI_WINDOW = 64
RFI_WINDOWS = FRAME // RFI_WINDOW
RFI_FLOOR = 1024
RFI_AVERAGE_SHIFT = 6
RFI_THRESHOLD_RESET = 0x30
RFI_THRESHOLD_MIN = 24
RFI_THRESHOLD_MAX = 255
RFI_STREAMS = 4


class RfiTrace:
    """Window powers, flags and running averages, each indexed [frame, window, stream]."""

    def __init__(self, power, flags, average, threshold):
        self.power = power
        self.flags = flags
        self.average = average
        self.threshold = threshold

    @property
    def flagged_frames(self):
        return self.flags.any(axis=(1, 2))

    def counted_frames(self, mask):
        """Frames with a flagged window on a stream whose mask bit is clear."""
        return masked_flags(self.flags, mask).any(axis=(1, 2))

    def windows(self, stream=None):
        # Flattened in window order from acquisition
        flags = self.flags if stream is None else self.flags[:, :, stream]
        return flags.reshape(flags.shape[0] * RFI_WINDOWS, -1)


def rfi_power(streams):
    """Window powers [frame, window, stream] of streams (4, frames, 512) of signed samples."""
    streams = np.asarray(streams, dtype=np.int64)
    frames = streams.shape[1]
    return (streams.reshape(4, frames, RFI_WINDOWS, RFI_WINDOW) ** 2).sum(axis=3).transpose(1, 2, 0)


def rfi_average(power, threshold):
    """Flags and running averages from window powers [frame, window, stream]."""
    check_threshold(threshold)
    power = np.asarray(power, dtype=np.int64)
    flags = np.zeros(power.shape, dtype=bool)
    average = np.zeros(power.shape, dtype=np.int64)
    for s in range(power.shape[2]):
        a = 0
        for index in range(power.shape[0] * RFI_WINDOWS):
            f, u = divmod(index, RFI_WINDOWS)
            p = int(power[f, u, s])
            if index == 0:
                flag = False
                a = max(16 * p, RFI_FLOOR)
            else:
                flag = 256 * p > threshold * a
                contribution = (threshold * a) >> 4 if flag else 16 * p
                a = max(a + ((contribution - a) >> RFI_AVERAGE_SHIFT), RFI_FLOOR)
            flags[f, u, s] = flag
            average[f, u, s] = a
    return flags, average


def rfi_detect(streams, threshold):
    power = rfi_power(streams)
    flags, average = rfi_average(power, threshold)
    return RfiTrace(power, flags, average, threshold)


def rfi_accept(flagged_frames):
    """Spectrum f is accepted when no frame f-3 to f holds a flagged window."""
    flagged = np.asarray(flagged_frames, dtype=bool)
    accept = np.ones(flagged.size, dtype=bool)
    for f in np.flatnonzero(flagged):
        accept[f:f + TAPS] = False
    return accept


def masked_flags(flags, mask):
    """Flags [frame, window, stream] of the streams that mask leaves in the acceptance rule."""
    check_mask(mask)
    counted = np.array([not (mask >> s) & 1 for s in range(RFI_STREAMS)], dtype=bool)
    return np.asarray(flags, dtype=bool) & counted


def check_mask(mask):
    if not 0 <= mask < 1 << RFI_STREAMS:
        raise ValueError(f"RFI mask {mask} outside 0 to {(1 << RFI_STREAMS) - 1}")


def check_threshold(threshold):
    if not RFI_THRESHOLD_MIN <= threshold <= RFI_THRESHOLD_MAX:
        raise ValueError(f"RFI threshold {threshold} outside {RFI_THRESHOLD_MIN} to {RFI_THRESHOLD_MAX}")


def step_bound(power, average_power, threshold):
    """Most windows that a lasting step to power P from an average A0 can flag."""
    multiple = threshold / 16.0
    return math.ceil(math.log(power / (multiple * average_power)) / math.log(1 + (multiple - 1) / 128))


# ---------------------------------------------------------------------------
# Continuous run
# ---------------------------------------------------------------------------

class RunResult(list):
    """Result words (tag, (I, Q, U, V)) with the run's status as attributes."""

    def __init__(self, words=()):
        super().__init__(words)
        self.acquired = False
        self.acquisition_index = None
        self.frames = 0
        self.sync_error = False
        self.overflow_x = False
        self.overflow_y = False
        self.integrations = 0
        self.accepted = []
        self.saturations = {}
        self.words = None
        self.rfi = None
        self.accept = None

    @property
    def overflow_bits(self):
        return (int(self.overflow_y) << 1) | int(self.overflow_x)


def _split_samples(samples_with_sync):
    array = np.asarray(samples_with_sync)
    if array.ndim == 2:
        sync = array[:, 0].astype(bool)
        data = array[:, 1].astype(np.int64) & 0xFFFFFFFF
    else:
        values = array.astype(np.int64)
        sync = ((values >> 32) & 1).astype(bool)
        data = values & 0xFFFFFFFF
    return sync, data


def spectra_words(streams, window, calibration, shift, width, status=None):
    """Stokes words of every spectrum: (frames, 256 m, 2 sideband, 4 Stokes)."""
    taps = unpack_window(window)
    coefficients = unpack_calibration(calibration)
    frames = streams.shape[1]
    counters = {name: np.zeros(frames, dtype=bool)
                for name in ("pfb", "fft_x", "fft_y", "combiner", "crossmult")}

    filtered = [_pfb_batch(streams[s], taps, width, counters["pfb"]) for s in range(4)]

    combined = []
    for pol in range(2):
        real, imag, flags = _fft_batch(filtered[2 * pol], filtered[2 * pol + 1], shift, width)
        counters["fft_x" if pol == 0 else "fft_y"] |= flags
        a_r, a_i, b_r, b_i = _separate_batch(real, imag, width)
        c1r, c1i, c2r, c2i = (coefficients[pol, BR8, part][None, :] for part in range(4))
        combined.append(_combine_batch(a_r, a_i, b_r, b_i, c1r, c1i, c2r, c2i, width,
                                       counters["combiner"]))

    (xur, xui, xlr, xli), (yur, yui, ylr, yli) = combined
    upper = _stokes_batch(xur, xui, yur, yui, False, width, counters["crossmult"])
    lower = _stokes_batch(xlr, xli, ylr, yli, True, width, counters["crossmult"])
    words = np.stack((np.stack(upper, axis=-1), np.stack(lower, axis=-1)), axis=2)
    if status is not None:
        status.update(counters)
    return words


def _acquire(samples_with_sync):
    """First sync, misplaced sync and the signed streams (4, frames, 512) from it, or None without a sync."""
    sync, data = _split_samples(samples_with_sync)
    sync_positions = np.flatnonzero(sync)
    if sync_positions.size == 0:
        return None
    start = int(sync_positions[0])
    later = sync_positions[1:] - start
    frames = (data.size - start) // FRAME
    block = data[start:start + frames * FRAME].reshape(frames, FRAME)
    streams = np.stack([((block >> (8 * s)) & 0xFF) for s in range(4)]).astype(np.int64)
    streams = np.where(streams >= 128, streams - 256, streams)
    return start, bool(np.any(later % FRAME != 0)), streams


def detect(samples_with_sync, threshold):
    """Detector trace from the first sync. The detectors run whatever the blanking enable and mask."""
    acquisition = _acquire(samples_with_sync)
    if acquisition is None:
        return None
    return rfi_detect(acquisition[2], threshold)


def flagged_status(trace):
    """STATUS[11:8] once each frame from acquisition is decided: bit s for a stream flagged so far."""
    seen = np.logical_or.accumulate(trace.flags.any(axis=1), axis=0)
    return [sum(int(flag) << s for s, flag in enumerate(row)) for row in seen]


def run(samples_with_sync, window, calibration, shift, length, width, accept=None, rfi_threshold=None,
        blanking=False, mask=0):
    """Continuous run from the first sync; accept[f] gates spectrum f (default all).

    With rfi_threshold the detectors run and result.rfi holds their trace, and with blanking as well
    their flags decide acceptance in place of accept. Bit s of mask takes stream s out of that rule.
    """
    if blanking and (rfi_threshold is None or accept is not None):
        raise ValueError("blanking needs rfi_threshold and no accept list")
    if mask and rfi_threshold is None:
        raise ValueError("a stream mask needs rfi_threshold")
    check_mask(mask)
    result = RunResult()
    acquisition = _acquire(samples_with_sync)
    if acquisition is None:
        return result
    start, sync_error, streams = acquisition
    frames = streams.shape[1]
    result.acquired = True
    result.acquisition_index = start
    result.sync_error = sync_error
    result.frames = frames
    if frames == 0:
        return result

    # Data path
    status = {}
    words = spectra_words(streams, window, calibration, shift, width, status)
    result.words = words
    result.overflow_x = bool(status["fft_x"].any())
    result.overflow_y = bool(status["fft_y"].any())
    result.saturations = {name: int(flags.sum()) for name, flags in status.items()}

    # RFI detectors, from acquisition
    if rfi_threshold is not None:
        result.rfi = rfi_detect(streams, rfi_threshold)
        if blanking:
            accept = rfi_accept(result.rfi.counted_frames(mask))

    # Integration and drain
    if accept is None:
        accepted_mask = np.ones(frames, dtype=bool)
    else:
        accepted_mask = np.array([bool(accept[f]) if f < len(accept) else True
                                  for f in range(frames)])
    result.accept = accepted_mask
    tags_upper = BR8
    tags_lower = (1 << 8) | BR8
    integration = 0
    while True:
        first = FIRST_SPECTRUM + integration * length
        drain = first + length
        if drain >= frames:
            break
        members = np.arange(first, drain)
        members = members[accepted_mask[first:drain]]
        totals = words[members].sum(axis=0)
        limit = 1 << (PLANE_BITS - 1)
        assert np.all((totals >= -limit) & (totals < limit)), "plane total out of range"
        result.accepted.append(int(members.size))
        for m in range(BINS):
            result.append((int(tags_upper[m]), tuple(int(v) for v in totals[m, 0])))
            result.append((int(tags_lower[m]), tuple(int(v) for v in totals[m, 1])))
        integration += 1
    result.integrations = integration
    return result


# ---------------------------------------------------------------------------
# Scalar reference, one item at a time
# ---------------------------------------------------------------------------

def _scalar_fft(items, shift, width):
    v = [list(item) for item in items]
    overflow = False

    def clip(value):
        nonlocal overflow
        clipped = sat(value, width)
        overflow |= clipped != value
        return clipped

    def butterfly(stage, first, second):
        a = v[first]
        c = v[second]
        scale = (shift >> (stage - 1)) & 1
        total = [a[0] + c[0], a[1] + c[1]]
        difference = [a[0] - c[0], a[1] - c[1]]
        if scale:
            total = [rnd(x, 1) for x in total]
            difference = [rnd(x, 1) for x in difference]
        v[first] = [clip(x) for x in total]
        v[second] = [clip(x) for x in difference]

    for pair in range(4):
        size = FRAME >> (2 * pair)
        half = size // 2
        quarter = size // 4
        for base in range(0, FRAME, size):
            for i in range(half):
                butterfly(2 * pair + 1, base + i, base + i + half)
            for i in range(3 * quarter, size):
                re, im = v[base + i]
                v[base + i] = [clip(im), clip(-re)]
            for h in (0, half):
                for i in range(quarter):
                    butterfly(2 * pair + 2, base + h + i, base + h + i + quarter)
            for q in range(size):
                e = (q % quarter) * (0, 2, 1, 3)[q // quarter]
                wr, wi = twiddle(e, size)
                vr, vi = v[base + q]
                v[base + q] = [clip(rnd(vr * wr - vi * wi, 14)), clip(rnd(vr * wi + vi * wr, 14))]
    for i in range(FRAME // 2):
        butterfly(9, 2 * i, 2 * i + 1)
    return [tuple(item) for item in v], overflow


def _scalar_run(streams, taps, coefficients, shift, length, width):
    # Streams are indexed [s][f][p], coefficients [pol][k] as (c1r, c1i, c2r, c2i).
    frames = len(streams[0])
    spectra = []
    for f in range(frames):
        separated = []
        for pol in range(2):
            items = []
            for p in range(FRAME):
                parts = []
                for s in (2 * pol, 2 * pol + 1):
                    total = sum(taps[p][t] * (streams[s][f - t][p] if f - t >= 0 else 0)
                                for t in range(TAPS))
                    parts.append(sat(rnd(total, 26 - width), width))
                items.append(tuple(parts))
            output, _ = _scalar_fft(items, shift, width)
            z = {br9(n): output[n] for n in range(FRAME)}
            bins = {}
            for k in range(BINS):
                zr, zi = z[k]
                pr, pi = z[(FRAME - k) % FRAME]
                a = (sat(rnd(zr + pr, 1), width), sat(rnd(zi - pi, 1), width))
                b = (sat(rnd(zi + pi, 1), width), sat(rnd(pr - zr, 1), width))
                c1r, c1i, c2r, c2i = coefficients[pol][k]
                upper = (sat(a[0] + rnd(c1r * b[0] - c1i * b[1], 14), width),
                         sat(a[1] + rnd(c1r * b[1] + c1i * b[0], 14), width))
                lower = (sat(b[0] + rnd(c2r * a[0] - c2i * a[1], 14), width),
                         sat(b[1] + rnd(c2r * a[1] + c2i * a[0], 14), width))
                bins[k] = (upper, lower)
            separated.append(bins)
        words = {}
        for k in range(BINS):
            for sideband in range(2):
                xr, xi = separated[0][k][sideband]
                yr, yi = separated[1][k][sideband]
                v_part = xr * yi - xi * yr if sideband else xi * yr - xr * yi
                values = (xr * xr + xi * xi + yr * yr + yi * yi, xr * xr + xi * xi - yr * yr - yi * yi,
                          2 * (xr * yr + xi * yi), 2 * v_part)
                words[(sideband << 8) | k] = [sat(rnd(x, 2 * width - 16), 18) for x in values]
        spectra.append(words)
    result = []
    first = FIRST_SPECTRUM
    while first + length < frames:
        for m in range(BINS):
            for sideband in range(2):
                tag = (sideband << 8) | br8(m)
                totals = [sum(spectra[f][tag][j] for f in range(first, first + length)) for j in range(4)]
                result.append((tag, tuple(totals)))
        first += length
    return result


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def _one_stream_flags(power, threshold):
    flags, _ = rfi_average(np.asarray(power)[:, :, None], threshold)
    return flags[:, :, 0]


def _self_test():
    rng = np.random.default_rng(1)
    width = 16
    failures = []

    def report(name, passed, figure):
        print(f"{name:<44s} {figure:<34s} {'PASS' if passed else 'FAIL'}")
        if not passed:
            failures.append(name)

    # FFT against numpy.fft, every stage scaled
    for trial in range(4):
        z = rng.integers(-12000, 12000, FRAME) + 1j * rng.integers(-12000, 12000, FRAME)
        items = [(int(v.real), int(v.imag)) for v in z]
        output, overflow = fft_frame(items, 0x1FF, width)
        measured = np.zeros(FRAME, dtype=complex)
        for n, (r, i) in enumerate(output):
            measured[br9(n)] = r + 1j * i
        error = np.abs(measured - np.fft.fft(z) / FRAME)
        report(f"fft 0x1FF random {trial}", error.max() < 6.0 and not overflow,
               f"max error {error.max():.2f} LSB")

    # FFT with a partial schedule
    # Rounding half up leaves a bias that five unscaled stages gather near bin 0.
    z = rng.integers(-2000, 2000, FRAME) + 1j * rng.integers(-2000, 2000, FRAME)
    output, overflow = fft_frame([(int(v.real), int(v.imag)) for v in z], 0x00F, width)
    measured = np.array([complex(*output[br9(k)]) for k in range(FRAME)])
    error = np.abs(measured - np.fft.fft(z) / 16)
    rms = np.sqrt(np.mean(error ** 2))
    report("fft 0x00F against numpy.fft", rms < 8.0 and error.max() < 80.0 and not overflow,
           f"rms error {rms:.2f}, max {error.max():.1f} LSB")

    # FFT overflow flag
    full = [((1 << (width - 1)) - 1, (1 << (width - 1)) - 1)] * FRAME
    _, overflow = fft_frame(full, 0, width)
    report("fft overflow flag at shift 0", overflow, "flag set")

    # Separation of two real streams
    a = rng.integers(-12000, 12000, FRAME)
    b = rng.integers(-12000, 12000, FRAME)
    output, _ = fft_frame([(int(x), int(y)) for x, y in zip(a, b)], 0x1FF, width)
    separated = separate(output, width)
    order = [k for k, _, _ in separated] == [br8(m) for m in range(BINS)]
    spectrum_a = np.fft.fft(a) / FRAME
    spectrum_b = np.fft.fft(b) / FRAME
    error_a = max(abs(complex(*va) - spectrum_a[k]) for k, va, _ in separated)
    error_b = max(abs(complex(*vb) - spectrum_b[k]) for k, _, vb in separated)
    report("separation A = FFT(stream a)", error_a < 6.0 and order, f"max error {error_a:.2f} LSB")
    report("separation B = FFT(stream b)", error_b < 6.0 and order, f"max error {error_b:.2f} LSB")

    # Filter bank against a float sum
    taps = rng.integers(-32768, 32768, (FRAME, TAPS))
    frames = rng.integers(-128, 128, (6, FRAME))
    output = np.array(pfb(frames.tolist(), pack_window(taps.tolist()), width))
    padded = np.vstack((np.zeros((3, FRAME)), frames))
    exact = sum(taps[:, t] * padded[3 - t:9 - t] for t in range(TAPS)) / 1024.0
    error = np.abs(output - np.clip(exact, -32768, 32767)).max()
    report("filter bank against float", error <= 0.5, f"max error {error:.2f} LSB")

    # Combiner and cross-multiplier identities
    upper, lower = combine((1000, -2000), (300, 400), (0, 16384), (0, 16384), width)
    report("combiner C = j", upper == (600, -1700) and lower == (2300, 1400), f"{upper} {lower}")
    x = (20000, -7000)
    stokes_upper, stokes_lower = crossmult(x, x, x, (0, 0), width)
    report("cross-multiplier U = I for X = Y", stokes_upper[2] == stokes_upper[0],
           f"I {stokes_upper[0]} U {stokes_upper[2]}")
    report("cross-multiplier Q = I for Y = 0", stokes_lower[1] == stokes_lower[0],
           f"I {stokes_lower[0]} Q {stokes_lower[1]}")

    # Vector model against the scalar reference, bit for bit
    for shift, amplitude, width in ((0x1FF, 127, 16), (0x000, 127, 16), (0x0A5, 60, 16), (0x1FF, 127, 12)):
        same = True
        overflow_same = True
        for trial in range(3):
            parts = rng.integers(-(1 << (width - 1)), 1 << (width - 1), (FRAME, 2)) * amplitude // 128
            items = [(int(re), int(im)) for re, im in parts]
            if trial == 2:
                items = [((1 << (width - 1)) - 1 - (n % 3), -(1 << (width - 1)) + (n % 5)) for n in range(FRAME)]
            vector, vector_flag = fft_frame(items, shift, width)
            scalar, scalar_flag = _scalar_fft(items, shift, width)
            same &= vector == scalar
            overflow_same &= vector_flag == scalar_flag
        report(f"fft bit-exact, shift {shift:03X}, width {width}", same and overflow_same,
               "items and overflow flag equal")

    for width, shift, length in ((16, 0x03F, 2), (12, 0x000, 1)):
        frames = 7
        streams = rng.integers(-128, 128, (4, frames, FRAME))
        taps = rng.integers(-32768, 32768, (FRAME, TAPS))
        coefficients = rng.integers(-32768, 32768, (2, BINS, 4))
        samples = []
        for f in range(frames):
            for p in range(FRAME):
                word = sum((int(streams[s, f, p]) & 0xFF) << (8 * s) for s in range(4))
                samples.append(((1 if p == 0 else 0) << 32) | word)
        calibration = pack_calibration(
            [[(coefficients[pol, k, 0], coefficients[pol, k, 1]) for k in range(BINS)] for pol in range(2)],
            [[(coefficients[pol, k, 2], coefficients[pol, k, 3]) for k in range(BINS)] for pol in range(2)])
        vector = run(samples, pack_window(taps.tolist()), calibration, shift, length, width)
        scalar = _scalar_run(streams.tolist(), taps.tolist(), coefficients.tolist(), shift, length, width)
        report(f"run bit-exact, width {width}, shift {shift:03X}, length {length}",
               list(vector) == scalar and len(scalar) > 0, f"{len(scalar)} words equal")

    # RFI: a lasting step on one stream flags no more windows than the stated bound
    worst = 0.0
    bound_held = True
    for threshold in (RFI_THRESHOLD_MIN, RFI_THRESHOLD_RESET, 100, RFI_THRESHOLD_MAX):
        for base in (16, 1000, 40000):
            for decibels in (3.0, 10.0, 20.0, 30.0):
                step = int(base * 10 ** (decibels / 10))
                if 16 * step <= threshold * base or 64 * 127 * 127 < step:
                    continue
                bound = step_bound(step, base, threshold)
                frames = bound // RFI_WINDOWS + 4
                power = np.full((frames, RFI_WINDOWS), base, dtype=np.int64)
                power[2:] = step
                flagged = _one_stream_flags(power, threshold)
                count = int(flagged.sum())
                bound_held &= count <= bound and not flagged[-1].any()
                worst = max(worst, count / bound)
    report("rfi lasting step within the bound", bound_held, f"largest count/bound {worst:.2f}")

    # RFI: floor, clipping and the strict comparison
    power = np.array([[0, 64] + [0] * 6, [64] * 8], dtype=np.int64)
    flagged = _one_stream_flags(power, RFI_THRESHOLD_MIN)
    report("rfi floor keeps 1 LSB2 unflagged", not flagged.any(), f"{int(flagged.sum())} windows flagged")
    power = np.array([[1024] * 7 + [1536], [1024] * 8], dtype=np.int64)
    flagged = _one_stream_flags(power, RFI_THRESHOLD_MIN)
    power[0, 7] = 1537
    flagged_above = _one_stream_flags(power, RFI_THRESHOLD_MIN)
    report("rfi comparison is strict", not flagged.any() and flagged_above[0, 7] and flagged_above.sum() == 1,
           "1536 unflagged, 1537 flagged")

    # RFI: a flagged window in frame f rejects spectra f to f+3
    flagged_frames = np.zeros(12, dtype=bool)
    flagged_frames[[0, 6]] = True
    accept = rfi_accept(flagged_frames)
    rejected = [int(f) for f in np.flatnonzero(~accept)]
    report("rfi rejects four spectra", rejected == [0, 1, 2, 3, 6, 7, 8, 9], f"rejected {rejected}")

    # RFI: blanking equals the same accept list given directly
    frames = 12
    streams = rng.integers(-20, 21, (4, frames, FRAME))
    streams[1, 4, 128:192] = 120
    samples = []
    for f in range(frames):
        for p in range(FRAME):
            word = sum((int(streams[s, f, p]) & 0xFF) << (8 * s) for s in range(4))
            samples.append(((1 if p == 0 else 0) << 32) | word)
    taps = pack_window(rng.integers(-32768, 32768, (FRAME, TAPS)).tolist())
    calibration = pack_calibration([[(0, 16384)] * BINS] * 2, [[(0, 16384)] * BINS] * 2)
    blanked = run(samples, taps, calibration, 0x03F, 2, 16, rfi_threshold=RFI_THRESHOLD_RESET, blanking=True)
    given = run(samples, taps, calibration, 0x03F, 2, 16, accept=blanked.accept)
    rejected = [int(f) for f in np.flatnonzero(~blanked.accept)]
    report("rfi blanking through run", list(blanked) == list(given) and rejected == [4, 5, 6, 7]
           and blanked.accepted == [1, 0, 1, 2], f"rejected {rejected}, accepted {blanked.accepted}")

    # RFI mask: the masked stream's flags reject nothing, the other streams' flags still do
    masked = run(samples, taps, calibration, 0x03F, 2, 16, rfi_threshold=RFI_THRESHOLD_RESET, blanking=True,
                 mask=0b0010)
    unblanked = run(samples, taps, calibration, 0x03F, 2, 16, rfi_threshold=RFI_THRESHOLD_RESET)
    others = run(samples, taps, calibration, 0x03F, 2, 16, rfi_threshold=RFI_THRESHOLD_RESET, blanking=True,
                 mask=0b1101)
    same_flags = np.array_equal(masked.rfi.flags, blanked.rfi.flags)
    report("rfi mask of the flagged stream", list(masked) == list(unblanked) and masked.accepted == [2, 2, 2, 2]
           and same_flags, f"accepted {masked.accepted}, flags unchanged {same_flags}")
    report("rfi mask of the other streams", list(others) == list(blanked) and others.accepted == blanked.accepted,
           f"accepted {others.accepted}")

    # RFI mask with blanking off changes nothing
    plain = run(samples, taps, calibration, 0x03F, 2, 16)
    off = run(samples, taps, calibration, 0x03F, 2, 16, rfi_threshold=RFI_THRESHOLD_RESET, mask=0b1111)
    report("rfi mask with blanking off", list(off) == list(plain) and off.accepted == [2, 2, 2, 2],
           f"accepted {off.accepted}")

    # RFI status bits: the raw flags of each stream, whatever the blanking enable and mask
    status = flagged_status(blanked.rfi)
    same_status = (status == flagged_status(masked.rfi) == flagged_status(unblanked.rfi)
                   == flagged_status(detect(samples, RFI_THRESHOLD_RESET)))
    report("rfi status bits per stream", status == [0] * 4 + [2] * 8 and same_status, f"status {status[3:6]}")

    # RFI mask outside its four bits is refused
    try:
        run(samples, taps, calibration, 0x03F, 2, 16, rfi_threshold=RFI_THRESHOLD_RESET, blanking=True, mask=16)
        refused = False
    except ValueError:
        refused = True
    report("rfi mask of five bits refused", refused, "ValueError" if refused else "accepted")

    print("self-test", "FAILED: " + ", ".join(failures) if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(_self_test())
    print("usage: spol_model.py --self-test", file=sys.stderr)
    sys.exit(2)
