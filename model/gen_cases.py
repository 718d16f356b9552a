#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py    Zeolite-SPOL testbench case generator
# ---------------------------------------------------------------------------

import argparse
import math
import re
import shutil
import sys
import time
from pathlib import Path

import numpy as np

# Bytecode caches would land in the source tree beside the model.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import spol_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FRAME = model.FRAME
BINS = model.BINS
ONE = 1 << model.COEFF_FRACTION
FLUSH_FRAMES = 3
REJECTION_DB = 40.0
R7_BIN = 77
UPPER_BIN = 60
LOWER_BIN = 180
STEP_DB = 10.0


class CheckError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CheckError(message)


# ---------------------------------------------------------------------------
# Configuration memories
# ---------------------------------------------------------------------------

def data_width():
    text = (ROOT / "rtl" / "spol_pkg.sv").read_text()
    return int(re.search(r"DATA_WIDTH\s*=\s*(\d+)", text).group(1))


def window_words():
    # Windowed-sinc prototype of 2048 points, one bin wide, block-sum order.
    n = np.arange(4 * FRAME)
    prototype = np.sinc((n - (4 * FRAME - 1) / 2) / FRAME) * np.hamming(4 * FRAME)
    prototype = np.round(prototype * 32767 / np.abs(prototype).max()).astype(np.int64)
    taps = [[int(prototype[FRAME * (3 - t) + p]) for t in range(4)] for p in range(FRAME)]
    return model.pack_window(taps)


def quantize_coefficient(value):
    return (int(round(value.real * ONE)), int(round(value.imag * ONE)))


def calibration_words(c1=1j, c2=1j):
    # Ideal hybrid by default, upper = A + jB and lower = jA + B.
    first = [[quantize_coefficient(c1)] * BINS for _ in range(2)]
    second = [[quantize_coefficient(c2)] * BINS for _ in range(2)]
    for pol in range(2):
        for k in range(BINS):
            for value in (first[pol][k] + second[pol][k]):
                check(-(1 << 15) <= value < (1 << 15), f"coefficient {value} outside Q2.14")
    return model.pack_calibration(first, second)


# ---------------------------------------------------------------------------
# Sky signals at the mixers
# ---------------------------------------------------------------------------

class Sky:
    """Analytic IF signals of each polarization and sideband."""

    def __init__(self, length):
        self.length = length
        self.time = np.arange(length)
        self.parts = {(pol, side): np.zeros(length, dtype=complex)
                      for pol in "xy" for side in ("upper", "lower")}

    def tone(self, k, amplitude, phasor_x, phasor_y, side, phase=0.0, start=0, stop=None):
        # The lower sideband reaches the IF conjugated.
        carrier = amplitude * np.exp(1j * (2 * np.pi * k * self.time / FRAME + phase))
        gate = np.zeros(self.length)
        gate[start:stop] = 1.0
        for pol, phasor in (("x", phasor_x), ("y", phasor_y)):
            phasor = np.conj(phasor) if side == "lower" else phasor
            self.parts[(pol, side)] += gate * phasor * carrier

    def noise(self, rng, k_low, k_high, rms, correlation, angle, side):
        common = band_noise(rng, self.length, k_low, k_high)
        own = band_noise(rng, self.length, k_low, k_high)
        rotation = np.exp(1j * angle)
        rotation = np.conj(rotation) if side == "lower" else rotation
        self.parts[("x", side)] += rms * common
        self.parts[("y", side)] += rms * (correlation * rotation * common
                                          + math.sqrt(1 - correlation ** 2) * own)

    def streams(self, gain_b=1.0):
        # Mixer A takes the real part of both sidebands, mixer B the quadrature with opposite signs.
        result = []
        for pol in "xy":
            upper = self.parts[(pol, "upper")]
            lower = self.parts[(pol, "lower")]
            result.append(upper.real + lower.real)
            result.append(gain_b * (upper.imag - lower.imag))
        return result


def band_noise(rng, length, k_low, k_high):
    spectrum = np.fft.fft(rng.standard_normal(length) + 1j * rng.standard_normal(length))
    frequency = np.fft.fftfreq(length) * FRAME
    spectrum[(frequency < k_low) | (frequency > k_high)] = 0
    signal = np.fft.ifft(spectrum)
    return signal / np.sqrt(np.mean(np.abs(signal) ** 2))


def quantize_streams(streams):
    return [np.clip(np.round(stream), -128, 127).astype(np.int64) for stream in streams]


def sample_words(streams, garbage=None, extra_syncs=()):
    # Every frame start carries a sync, and the lead-in carries none.
    length = len(streams[0])
    data = np.zeros(length, dtype=np.int64)
    for index, stream in enumerate(streams):
        data |= (stream & 0xFF) << (8 * index)
    sync = (np.arange(length) % FRAME == 0).astype(np.int64)
    for position in extra_syncs:
        sync[position] = 1
    words = data | (sync << 32)
    if garbage is not None:
        words = np.concatenate((garbage, words))
    return words


def garbage_words(rng, count):
    return rng.integers(0, 1 << 32, count, dtype=np.int64)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

class Case:
    def __init__(self, name, samples, shift, length, integrations, calibration=None,
                 overflow=0, saturation_allowed=False, exact_integrations=False, check=None,
                 blanking=None, threshold=model.RFI_THRESHOLD_RESET, mask=0):
        self.name = name
        self.samples = samples
        self.shift = shift
        self.length = length
        self.integrations = integrations
        self.exact_integrations = exact_integrations
        self.window = window_words()
        self.calibration = calibration if calibration is not None else calibration_words()
        self.overflow = overflow
        self.saturation_allowed = saturation_allowed
        self.check = check
        self.blanking = blanking
        self.threshold = threshold
        self.mask = mask
        self.flagged = set()
        self.status_flags = None
        self.references = {}
        self.result = None
        self.notes = []

    @property
    def final_revision(self):
        # Cases of the final revision set RFI_CONTROL and RFI_THRESHOLD
        return self.blanking is not None

    @property
    def rfi_control(self):
        # Blanking enable in bit 0, the stream mask in bits 4:1
        return int(self.blanking) | self.mask << 1

    def run(self, width, samples=None, calibration=None, length=None, blanking=None, mask=None):
        settings = {}
        if self.final_revision:
            settings = {"rfi_threshold": self.threshold,
                        "blanking": self.blanking if blanking is None else blanking,
                        "mask": self.mask if mask is None else mask}
        return model.run(self.samples if samples is None else samples, self.window,
                         self.calibration if calibration is None else calibration,
                         self.shift, self.length if length is None else length, width, **settings)


def plane(result, integration, sideband, k, stokes):
    index = integration * 2 * BINS + 2 * int(np.flatnonzero(model.BR8 == k)[0]) + sideband
    tag, totals = result[index]
    assert tag == (sideband << 8) | k
    return totals["IQUV".index(stokes)]


def noisy_sky(rng, frames, tones=True):
    sky = Sky(frames * FRAME)
    sky.noise(rng, 12, 120, 20.0, 0.6, 0.7, "upper")
    sky.noise(rng, 136, 244, 16.0, 0.4, -1.9, "lower")
    if tones:
        sky.tone(40, 12.0, 1.0, 1.0, "upper", 0.3)
        sky.tone(90, 10.0, 1.0, -1j, "upper", 1.1)
        sky.tone(170, 11.0, 1.0, 0.5 + 0.5j, "lower", 2.0)
        sky.tone(211, 9.0, 0.0, 1.0, "lower", -0.4)
    return sky


def case_workload():
    rng = np.random.default_rng(101)
    streams = quantize_streams(noisy_sky(rng, 48).streams())
    return Case("workload", sample_words(streams), 0x00F, 4, 10)


def case_length1():
    rng = np.random.default_rng(102)
    streams = quantize_streams(noisy_sky(rng, 12).streams())
    return Case("length1", sample_words(streams), 0x00F, 1, 8)


def case_long():
    rng = np.random.default_rng(103)
    streams = quantize_streams(noisy_sky(rng, 204).streams())
    return Case("long", sample_words(streams), 0x00F, 100, 2, exact_integrations=True)


def case_r1_equal():
    rng = np.random.default_rng(104)
    streams = quantize_streams(noisy_sky(rng, 16).streams())
    streams[2], streams[3] = streams[0].copy(), streams[1].copy()
    return Case("r1_equal", sample_words(streams), 0x00F, 2, 6, check=check_equal_polarizations)


def case_r1_yzero():
    rng = np.random.default_rng(105)
    streams = quantize_streams(noisy_sky(rng, 16).streams())
    streams[2], streams[3] = np.zeros_like(streams[2]), np.zeros_like(streams[3])
    return Case("r1_yzero", sample_words(streams), 0x00F, 2, 6, check=check_zero_polarization)


def case_r7_circular():
    # Upper-sideband tone in frames 0..10, lower from frame 11, same sky polarization.
    frames = 24
    switch = 11 * FRAME
    sky = Sky(frames * FRAME)
    sky.tone(R7_BIN, 80.0, 1.0, -1j, "upper", 0.5, 0, switch)
    sky.tone(R7_BIN, 80.0, 1.0, -1j, "lower", 0.5, switch, None)
    streams = quantize_streams(sky.streams())
    return Case("r7_circular", sample_words(streams), 0x03F, 2, 10, check=check_circular)


def case_rejection(gain):
    sky = Sky(24 * FRAME)
    sky.tone(UPPER_BIN, 55.0, 1.0, 1.0, "upper", 0.2)
    sky.tone(LOWER_BIN, 55.0, 1.0, 1.0, "lower", 1.3)
    streams = quantize_streams(sky.streams(gain_b=gain))
    calibration = calibration_words(c1=1j / gain, c2=1j * gain)
    name = f"rejection_g{int(round(gain * 100)):03d}"
    return Case(name, sample_words(streams), 0x03F, 4, 5, calibration=calibration, check=check_rejection)


def case_sync_late():
    rng = np.random.default_rng(108)
    streams = quantize_streams(noisy_sky(rng, 16).streams())
    misplaced = 5 * FRAME + 200
    garbage = garbage_words(rng, 333)
    case = Case("sync_late", sample_words(streams, garbage, (misplaced,)), 0x00F, 2, 6, check=check_sync)
    case.references["clean"] = sample_words(streams)
    case.references["lead-in only"] = sample_words(streams, garbage)
    return case


def case_overflow():
    rng = np.random.default_rng(109)
    frames = 8
    position = np.arange(frames * FRAME)
    square = np.where((position // 8) % 2 == 0, 127, -128)
    streams = [square, np.roll(square, 4), rng.choice([-128, 127], frames * FRAME), -square]
    return Case("overflow", sample_words(streams), 0x000, 1, 4, overflow=3, saturation_allowed=True)


def case_unscaled():
    # No stage halves, so the noise is kept small enough that nothing saturates.
    rng = np.random.default_rng(110)
    sky = Sky(8 * FRAME)
    sky.noise(rng, 12, 120, 4.0, 0.6, 0.7, "upper")
    sky.noise(rng, 136, 244, 3.2, 0.4, -1.9, "lower")
    streams = quantize_streams(sky.streams())
    return Case("unscaled", sample_words(streams), 0x000, 1, 4)


# ---------------------------------------------------------------------------
# Final revision cases
# ---------------------------------------------------------------------------

def window_slice(frame, window):
    start = frame * FRAME + window * model.RFI_WINDOW
    return slice(start, start + model.RFI_WINDOW)


def add_burst(rng, streams, stream, frame, window, low, high):
    # The burst replaces the window's samples with random signs and magnitudes
    magnitudes = rng.integers(low, high + 1, model.RFI_WINDOW)
    streams[stream][window_slice(frame, window)] = magnitudes * rng.choice([-1, 1], model.RFI_WINDOW)


def power_pattern(rng, magnitudes):
    # 64 samples in random order and signs, whose squares sum to the same power in every window
    magnitudes = np.array(magnitudes, dtype=np.int64)
    check(magnitudes.size == model.RFI_WINDOW, f"pattern of {magnitudes.size} samples")
    return rng.permutation(magnitudes) * rng.choice([-1, 1], model.RFI_WINDOW)


def tiled(pattern, frames):
    return np.tile(pattern, frames * model.RFI_WINDOWS)


def burst_case(name, seed, frames, length, bursts, threshold=model.RFI_THRESHOLD_RESET, low=70, high=90,
               shift=0x00F, unflagged=()):
    # Bursts are (stream, frame, window) on the noisy sky; each one is meant to be the only flagged window.
    # Those in unflagged are meant to flag nothing.
    rng = np.random.default_rng(seed)
    streams = quantize_streams(noisy_sky(rng, frames).streams())
    for stream, frame, window in list(bursts) + list(unflagged):
        add_burst(rng, streams, stream, frame, window, low, high)
    integrations = (frames - model.FIRST_SPECTRUM - 1) // length
    case = Case(name, sample_words(streams), shift, length, integrations, exact_integrations=True,
                check=check_blanking, blanking=True, threshold=threshold)
    case.flagged = {(frame, window, stream) for stream, frame, window in bursts}
    return case


def case_rfi_frame0():
    return burst_case("rfi_frame0", 121, 16, 1, [(0, 0, 3), (0, 9, 6)])


def case_rfi_frame1():
    return burst_case("rfi_frame1", 122, 16, 1, [(1, 1, 0), (1, 8, 7)])


def case_rfi_frame2():
    # The second burst rejects spectra 10 to 13, the middle four of integration 1 (spectra 9 to 14)
    return burst_case("rfi_frame2", 123, 28, 6, [(2, 2, 5), (2, 10, 2)])


def case_rfi_frame3():
    # At the largest threshold multiple, only near full-scale bursts are flagged
    return burst_case("rfi_frame3", 124, 20, 2, [(3, 3, 1), (3, 12, 4)], threshold=model.RFI_THRESHOLD_MAX,
                      low=118, high=127)


LENGTH4_BURSTS = [(2, 1, 6), (0, 8, 0), (1, 8, 0), (3, 19, 2), (1, 29, 7)]


def case_rfi_length4():
    # Integrations of spectra 3 to 6, 7 to 10 and so on: spectra 3 and 4 rejected, then 8 to 11, a whole
    # integration (19 to 22), and the last two of one integration with the first two of the next (29 to 32)
    return burst_case("rfi_length4", 125, 37, 4, LENGTH4_BURSTS, threshold=40)


def case_rfi_disabled():
    # The samples of rfi_length4 with blanking off, at a threshold that would flag many windows
    case = burst_case("rfi_disabled", 125, 37, 4, LENGTH4_BURSTS, threshold=model.RFI_THRESHOLD_MIN)
    case.blanking = False
    case.check = check_disabled
    case.flagged = None
    return case


STEP_STREAM = 2
STEP_FRAME = 10


def case_rfi_step():
    # Stream 2 holds a constant window power P0 = 4096, then 10 dB more to the end, at M = 3
    rng = np.random.default_rng(126)
    frames = 30
    streams = quantize_streams(noisy_sky(rng, frames).streams())
    before = power_pattern(rng, [8] * 64)
    after = power_pattern(rng, [24] * 36 + [26] * 16 + [28] * 12)
    step = STEP_FRAME * FRAME
    streams[STEP_STREAM] = np.concatenate((tiled(before, frames)[:step], tiled(after, frames)[step:]))
    case = Case("rfi_step", sample_words(streams), 0x00F, 1, frames - 4, exact_integrations=True,
                check=check_step, blanking=True)
    case.flagged = None
    return case


def case_rfi_detector():
    # Constant-power patterns at M = 1.5 (m = 24). Stream 0: silent, 1 LSB in window 1, silent until frame 6,
    # then 1 LSB with one 2 LSB window in frame 10. Stream 1: one window exactly at the threshold in frame 26.
    # Stream 2: a large burst in frame 16 and a moderate window in frame 20. Stream 3: one window just above
    # the threshold in frame 30.
    rng = np.random.default_rng(127)
    frames = 36
    steady = [tiled(power_pattern(rng, [4] * 64), frames) for _ in range(3)]
    small = tiled(power_pattern(rng, [1] * 64), frames)
    streams = [np.zeros(frames * FRAME, dtype=np.int64)] + steady
    streams[0][window_slice(0, 1)] = small[window_slice(0, 1)]
    streams[0][6 * FRAME:] = small[6 * FRAME:]
    streams[0][window_slice(10, 3)] = power_pattern(rng, [2] * 64)
    streams[1][window_slice(26, 6)] = power_pattern(rng, [8] * 24 + [0] * 40)
    add_burst(rng, streams, 2, 16, 4, 90, 110)
    streams[2][window_slice(20, 1)] = power_pattern(rng, [8] * 64)
    streams[3][window_slice(30, 5)] = power_pattern(rng, [8] * 24 + [1] + [0] * 39)
    case = Case("rfi_detector", sample_words(streams), 0x00F, 1, frames - 4, exact_integrations=True,
                check=check_detector, blanking=True, threshold=model.RFI_THRESHOLD_MIN)
    case.flagged = {(10, 3, 0), (16, 4, 2), (20, 1, 2), (30, 5, 3)}
    return case


FULL_SCALE_STREAM = 1
RISING_STREAM = 3
RISING_FRAME = 6


def case_rfi_fullscale():
    # Stream 1 holds -128 throughout, the largest window power and average, unflagged at m = 255. Stream 3 is
    # silent until frame 6 and then holds -128, so its average climbs from the floor through flagged windows.
    rng = np.random.default_rng(128)
    frames = 24
    streams = quantize_streams(noisy_sky(rng, frames).streams())
    streams[FULL_SCALE_STREAM] = np.full(frames * FRAME, -128, dtype=np.int64)
    streams[RISING_STREAM] = np.zeros(frames * FRAME, dtype=np.int64)
    streams[RISING_STREAM][RISING_FRAME * FRAME:] = -128
    case = Case("rfi_fullscale", sample_words(streams), 0x1FF, 2, (frames - 4) // 2, exact_integrations=True,
                check=check_fullscale, blanking=True, threshold=model.RFI_THRESHOLD_MAX)
    case.flagged = None
    return case


# ---------------------------------------------------------------------------
# Stream mask cases
# ---------------------------------------------------------------------------

def mask_case(name, seed, frames, length, bursts, mask, blanking=True):
    case = burst_case(name, seed, frames, length, bursts)
    case.mask = mask
    case.blanking = blanking
    case.check = check_mask
    return case


def case_mask_stream(stream):
    # One stream flags in a middle window and in window 7, and only that stream is masked
    bursts = [(stream, 4, 2), (stream, 8, 7)]
    return mask_case(f"mask_stream{stream}", 131 + stream, 12, 2, bursts, 1 << stream)


def case_mask_pair():
    # Streams 1 and 3 masked. Frame 4 flags only masked streams, frame 8 only stream 2, and frame 14 streams 1
    # and 2 in the same window, so spectra 8 to 11 and 14 to 17 are rejected.
    bursts = [(1, 4, 3), (3, 4, 7), (2, 8, 5), (1, 14, 1), (2, 14, 1)]
    return mask_case("mask_pair", 135, 20, 2, bursts, 0b1010)


MASK_FRAME_END = 5


def case_mask_frame_end():
    # Stream 3 masked, and window 7 of stream 3 is the only flagged window of frame 5. That flag is the last
    # decision of the frame, so spectra 5 to 8 must all be accepted. Stream 2 still rejects 12 to 15.
    bursts = [(3, MASK_FRAME_END, 7), (2, 12, 7)]
    return mask_case("mask_frame_end", 136, 20, 4, bursts, 0b1000)


def case_mask_all():
    # Every stream masked, with flags on each of them
    bursts = [(0, 4, 1), (1, 6, 7), (2, 9, 4), (3, 11, 7), (0, 13, 0), (3, 13, 2)]
    return mask_case("mask_all", 137, 16, 3, bursts, 0b1111)


def case_mask_disabled():
    # Streams 0 and 2 masked with blanking off. Blanking on would still reject the flags of streams 1 and 3.
    bursts = [(0, 4, 6), (1, 6, 2), (2, 9, 7), (3, 11, 7)]
    return mask_case("mask_disabled", 138, 16, 3, bursts, 0b0101, blanking=False)


# ---------------------------------------------------------------------------
# Flagged-stream status cases
# ---------------------------------------------------------------------------

def flag_case(name, seed, frames, length, bursts, mask=0, blanking=True, check=None, unflagged=()):
    case = burst_case(name, seed, frames, length, bursts, unflagged=unflagged)
    case.mask = mask
    case.blanking = blanking
    if check is not None:
        case.check = check
    return case


FLAG_WINDOWS = (0, 3, 5, 7)


def case_flag_stream(stream):
    # One stream flags in frame 7, in a different window for each stream. The drains of L = 2 fall at
    # spectra 5, 7, 9 and 11, so STATUS reads 0 in the first drain and the stream's bit from the second on.
    # In flag_stream2 a burst on stream 1 in the first window after acquisition only seeds its average.
    unflagged = [(1, 0, 0)] if stream == 2 else []
    return flag_case(f"flag_stream{stream}", 141 + stream, 12, 2, [(stream, 7, FLAG_WINDOWS[stream])],
                     unflagged=unflagged)


def case_flag_masked():
    # Stream 1 masked and the only stream that flags, so every spectrum is accepted
    bursts = [(1, 5, 4), (1, 9, 7)]
    return flag_case("flag_masked", 146, 12, 2, bursts, mask=0b0010, check=check_mask)


def case_flag_disabled():
    # Blanking off with no mask, streams 1 and 3 flag
    bursts = [(1, 5, 6), (3, 8, 1)]
    return flag_case("flag_disabled", 147, 12, 2, bursts, blanking=False, check=check_disabled)


FLAG_HOLD_STOP = 15


def case_flag_hold():
    # Streams 0 and 3 flag in integrations 0 and 2. A stop in integration 5 drains at spectrum 15: stream 2
    # flags in the last window of frame 16, decided while the block drains, and stream 1 in frame 19, after
    # the block has stopped.
    bursts = [(0, 4, 2), (3, 9, 7), (2, FLAG_HOLD_STOP + 1, model.RFI_WINDOWS - 1), (1, 19, 3)]
    return flag_case("flag_hold", 148, 22, 2, bursts, check=check_flag_hold)


def case_flag_reset():
    # Stream 2 flags in frame 4, seen in the drains from spectrum 5 on, ahead of a reset in mid-run
    return flag_case("flag_reset", 149, 10, 1, [(2, 4, 5)])


FLAG_ABORT_FRAME = 1


def case_flag_abort():
    # Stream 3 flags in the last window of frame 1, the last decision of its window. The testbench aborts
    # around its last sample and starts again at once.
    return flag_case("flag_abort", 150, 8, 1, [(3, FLAG_ABORT_FRAME, model.RFI_WINDOWS - 1)])


CASES = {
    "workload": case_workload,
    "length1": case_length1,
    "long": case_long,
    "r1_equal": case_r1_equal,
    "r1_yzero": case_r1_yzero,
    "r7_circular": case_r7_circular,
    "rejection_g090": lambda: case_rejection(0.9),
    "rejection_g110": lambda: case_rejection(1.1),
    "sync_late": case_sync_late,
    "overflow": case_overflow,
    "unscaled": case_unscaled,
    "rfi_frame0": case_rfi_frame0,
    "rfi_frame1": case_rfi_frame1,
    "rfi_frame2": case_rfi_frame2,
    "rfi_frame3": case_rfi_frame3,
    "rfi_length4": case_rfi_length4,
    "rfi_disabled": case_rfi_disabled,
    "rfi_step": case_rfi_step,
    "rfi_detector": case_rfi_detector,
    "rfi_fullscale": case_rfi_fullscale,
    "mask_stream0": lambda: case_mask_stream(0),
    "mask_stream1": lambda: case_mask_stream(1),
    "mask_stream2": lambda: case_mask_stream(2),
    "mask_stream3": lambda: case_mask_stream(3),
    "mask_pair": case_mask_pair,
    "mask_frame_end": case_mask_frame_end,
    "mask_all": case_mask_all,
    "mask_disabled": case_mask_disabled,
    "flag_stream0": lambda: case_flag_stream(0),
    "flag_stream1": lambda: case_flag_stream(1),
    "flag_stream2": lambda: case_flag_stream(2),
    "flag_stream3": lambda: case_flag_stream(3),
    "flag_masked": case_flag_masked,
    "flag_disabled": case_flag_disabled,
    "flag_hold": case_flag_hold,
    "flag_reset": case_flag_reset,
    "flag_abort": case_flag_abort,
}


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_common(case, width):
    result = case.result
    count = result.integrations
    if case.exact_integrations:
        check(count == case.integrations, f"{case.name}: {count} integrations, {case.integrations} wanted")
    else:
        check(count >= case.integrations, f"{case.name}: {count} integrations, at least {case.integrations} wanted")

    check(result.overflow_bits == case.overflow,
          f"{case.name}: overflow bits {result.overflow_bits}, {case.overflow} intended")

    if not case.saturation_allowed:
        clipped = {unit: frames for unit, frames in result.saturations.items() if frames}
        check(not clipped, f"{case.name}: saturation in {clipped}")

    # The testbench pushes the last drain out with zero samples after the file.
    flush = np.zeros(FLUSH_FRAMES * FRAME, dtype=np.int64)
    flushed = case.run(width, np.concatenate((case.samples, flush)))
    check(flushed.overflow_bits == result.overflow_bits,
          f"{case.name}: overflow bits {flushed.overflow_bits} after zero flush, {result.overflow_bits} before")

    rng = np.random.default_rng(7)
    flush = rng.integers(0, 1 << 32, FLUSH_FRAMES * FRAME, dtype=np.int64)
    flushed = case.run(width, np.concatenate((case.samples, flush)))
    check(list(flushed[:len(result)]) == list(result),
          f"{case.name}: delivered results depend on samples after the last drain spectrum")
    check(flushed.accepted[:len(result.accepted)] == result.accepted,
          f"{case.name}: accepted counts depend on samples after the last drain spectrum")


def check_equal_polarizations(case, width):
    words = list(case.result)
    check(all(totals[2] == totals[0] for _, totals in words), "r1_equal: U differs from I")
    check(all(totals[1] == 0 and totals[3] == 0 for _, totals in words), "r1_equal: Q or V not zero")
    largest = max(totals[0] for _, totals in words)
    check(largest > 1000, f"r1_equal: largest I {largest} too small to show the scale")
    case.notes.append(f"U = I in all {len(words)} words, largest I {largest}")


def check_zero_polarization(case, width):
    words = list(case.result)
    check(all(totals[1] == totals[0] for _, totals in words), "r1_yzero: Q differs from I")
    check(all(totals[2] == 0 and totals[3] == 0 for _, totals in words), "r1_yzero: U or V not zero")
    largest = max(totals[0] for _, totals in words)
    check(largest > 1000, f"r1_yzero: largest I {largest} too small to show the scale")
    case.notes.append(f"Q = I in all {len(words)} words, largest I {largest}")


def check_circular(case, width):
    # Integrations 0..3 see only the upper tone, 6..9 only the lower one.
    result = case.result
    upper = [(plane(result, i, 0, R7_BIN, "V"), plane(result, i, 0, R7_BIN, "I")) for i in range(4)]
    lower = [(plane(result, i, 1, R7_BIN, "V"), plane(result, i, 1, R7_BIN, "I")) for i in range(6, 10)]
    for v, i in upper + lower:
        check(abs(v) > 0.9 * i > 0, f"r7_circular: V {v} against I {i} is not circular")
    signs = {int(np.sign(v)) for v, _ in upper + lower}
    check(len(signs) == 1, f"r7_circular: V upper {[v for v, _ in upper]}, V lower {[v for v, _ in lower]}")
    case.notes.append(f"V upper {upper[0][0]}, V lower {lower[0][0]} (I {upper[0][1]}, {lower[0][1]})")


def rejection_figures(result):
    signal_upper = sum(plane(result, i, 0, UPPER_BIN, "I") for i in range(result.integrations))
    image_upper = sum(plane(result, i, 1, UPPER_BIN, "I") for i in range(result.integrations))
    signal_lower = sum(plane(result, i, 1, LOWER_BIN, "I") for i in range(result.integrations))
    image_lower = sum(plane(result, i, 0, LOWER_BIN, "I") for i in range(result.integrations))
    # An image total of zero is taken as one unit, so the figure is a lower bound then.
    return [(10 * math.log10(signal / max(image, 1)), signal, image)
            for signal, image in ((signal_upper, image_upper), (signal_lower, image_lower))]


def check_rejection(case, width):
    figures = rejection_figures(case.result)
    ideal = rejection_figures(case.run(width, calibration=calibration_words()))
    for (decibels, signal, image), side in zip(figures, ("upper", "lower")):
        check(decibels > REJECTION_DB,
              f"{case.name}: {side} image rejection {decibels:.1f} dB (signal {signal}, image {image})")
    text = []
    for (decibels, signal, image), side in zip(figures, ("upper", "lower")):
        bound = "at least " if image == 0 else ""
        text.append(f"{side} {bound}{decibels:.1f} dB (signal {signal}, image {image})")
    case.notes.append("rejection " + ", ".join(text))
    case.notes.append(f"ideal hybrid coefficients give {ideal[0][0]:.1f} and {ideal[1][0]:.1f} dB")


def check_sync(case, width):
    result = case.result
    clean = case.run(width, case.references["clean"])
    garbage_only = case.run(width, case.references["lead-in only"])
    check(list(garbage_only) == list(clean), "sync_late: samples before the first sync changed the results")
    check(list(result) == list(garbage_only), "sync_late: the misplaced sync changed the results")
    check(result.sync_error, "sync_late: the misplaced sync did not set the sync error")
    check(not garbage_only.sync_error, "sync_late: sync error without a misplaced sync")
    case.notes.append(f"acquired at sample {result.acquisition_index}, sync error set, "
                      "results equal the run without lead-in and misplaced sync")


# ---------------------------------------------------------------------------
# Final revision checks
# ---------------------------------------------------------------------------

def complete_spectra(case):
    last = model.FIRST_SPECTRUM + case.result.integrations * case.length
    return range(model.FIRST_SPECTRUM, last)


def rejected_spectra(trace, mask=0):
    counted = [s for s in range(4) if not (mask >> s) & 1]
    rejected = set()
    for frame in np.flatnonzero(trace.flags[:, :, counted].any(axis=(1, 2))):
        rejected.update(range(int(frame), int(frame) + 4))
    return rejected


def check_rfi_common(case, width):
    result = case.result
    trace = result.rfi
    check(trace is not None, f"{case.name}: no detector trace")
    flagged = {tuple(int(i) for i in index) for index in np.argwhere(trace.flags)}
    if case.flagged is not None:
        check(flagged == case.flagged,
              f"{case.name}: flagged windows (frame, window, stream) {sorted(flagged)}, intended {sorted(case.flagged)}")

    # Acceptance, from the flagged frames
    rejected = rejected_spectra(trace, case.mask) if case.blanking else set()
    spectra = complete_spectra(case)
    for f in spectra:
        check(bool(result.accept[f]) == (f not in rejected),
              f"{case.name}: spectrum {f} {'accepted' if result.accept[f] else 'rejected'} against the flags")
    counts = [sum(1 for f in range(model.FIRST_SPECTRUM + i * case.length,
                                   model.FIRST_SPECTRUM + (i + 1) * case.length) if f not in rejected)
              for i in range(result.integrations)]
    check(result.accepted == counts, f"{case.name}: accepted counts {result.accepted}, {counts} from the flags")

    # Every complete spectrum adds to the totals, so that its rejection shows in them
    silent = [f for f in spectra if not np.any(result.words[f])]
    check(not silent, f"{case.name}: spectra {silent} have only zero words")

    # Each total is the sum of the accepted spectra of its integration, whatever their place in it
    single = case.run(width, length=1, blanking=False)
    for i in range(result.integrations):
        members = [f for f in range(model.FIRST_SPECTRUM + i * case.length,
                                    model.FIRST_SPECTRUM + (i + 1) * case.length) if f not in rejected]
        for n in range(2 * BINS):
            tag, totals = result[i * 2 * BINS + n]
            expected = [sum(single[(f - model.FIRST_SPECTRUM) * 2 * BINS + n][1][j] for f in members)
                        for j in range(4)]
            check(single[n][0] == tag and list(totals) == expected,
                  f"{case.name}: integration {i} word {n} is not the sum of its accepted spectra {members}")

    rejected_complete = sorted(f for f in rejected if f in spectra)
    case.notes.append(f"blanking {'on' if case.blanking else 'off'}, m {case.threshold}, "
                      + (f"mask {case.mask:04b}, " if case.mask else "")
                      + 
                      f"{len(flagged)} windows flagged, rejected spectra {spans(rejected_complete)}")
    case.notes.append(f"accepted per integration {result.accepted}")


def spans(values):
    # [3, 4, 8, 9, 10] reads "3-4, 8-10"
    text = []
    for value in values:
        if text and value == text[-1][1] + 1:
            text[-1][1] = value
        else:
            text.append([value, value])
    return ", ".join(f"{low}-{high}" if high > low else f"{low}" for low, high in text) or "none"


def check_blanking(case, width):
    result = case.result
    spectra = complete_spectra(case)
    check(not all(result.accept[f] for f in spectra), f"{case.name}: no spectrum rejected")
    check(any(result.accept[f] for f in spectra), f"{case.name}: no spectrum accepted")
    unblanked = case.run(width, blanking=False)
    check(unblanked.integrations == result.integrations,
          f"{case.name}: {result.integrations} integrations with blanking, {unblanked.integrations} without")
    flagged = np.argwhere(result.rfi.flags)
    frames = sorted({int(frame) for frame in flagged[:, 0]})
    streams = sorted({int(stream) for stream in flagged[:, 2]})
    case.notes.append(f"flagged frames {frames} on streams {streams}"
                      + (", spectrum 3 rejected" if not result.accept[model.FIRST_SPECTRUM] else ""))


def check_disabled(case, width):
    result = case.result
    plain = model.run(case.samples, case.window, case.calibration, case.shift, case.length, width)
    check(list(result) == list(plain), f"{case.name}: results differ from a run without detectors")
    check(result.accepted == [case.length] * result.integrations,
          f"{case.name}: accepted counts {result.accepted} with blanking off")
    enabled = case.run(width, blanking=True)
    lost = sum(case.length - count for count in enabled.accepted)
    check(lost > 0, f"{case.name}: blanking at m {case.threshold} would reject nothing")
    case.notes.append(f"blanking on would reject {lost} spectra of {case.length * result.integrations}")


def check_mask(case, width):
    result = case.result
    spectra = complete_spectra(case)
    full = [case.length] * result.integrations
    flagged_streams = sorted({int(s) for s in np.argwhere(result.rfi.flags)[:, 2]})
    masked_streams = [s for s in range(4) if (case.mask >> s) & 1]
    check(any(s in flagged_streams for s in masked_streams), f"{case.name}: no masked stream flags a window")

    # The mask leaves the detectors as they are
    unmasked = case.run(width, mask=0)
    check(np.array_equal(unmasked.rfi.flags, result.rfi.flags)
          and np.array_equal(unmasked.rfi.average, result.rfi.average),
          f"{case.name}: the mask changed the flags or averages")

    # With blanking on, the mask keeps spectra that its streams' flags would reject. Without blanking the
    # mask must not be what keeps every spectrum.
    def rejected_count(run):
        return sum(case.length - count for count in run.accepted)

    lost = rejected_count(case.run(width, mask=0, blanking=True))
    kept = rejected_count(case.run(width, blanking=True))
    check(lost > kept, f"{case.name}: the mask keeps no spectrum ({lost} rejected without it, {kept} with it)")
    if not case.blanking:
        check(kept > 0, f"{case.name}: with blanking on the mask alone would keep every spectrum")

    # A run whose flags all fall on masked streams, or without blanking, equals one without detectors
    plain = model.run(case.samples, case.window, case.calibration, case.shift, case.length, width)
    if not case.blanking or set(flagged_streams) <= set(masked_streams):
        check(list(result) == list(plain) and result.accepted == full,
              f"{case.name}: results or accepted counts {result.accepted} differ from a run without detectors")
    else:
        check(list(result) != list(plain) and result.accepted != full,
              f"{case.name}: the unmasked streams reject nothing")

    # The masked frame-end window rejects nothing in its frame or the three after
    if case.name == "mask_frame_end":
        frame = MASK_FRAME_END
        flagged = {(int(u), int(s)) for u, s in np.argwhere(result.rfi.flags[frame])}
        check(flagged == {(model.RFI_WINDOWS - 1, 3)}, f"{case.name}: frame {frame} flags {sorted(flagged)}")
        check(all(result.accept[f] for f in range(frame, frame + 4)) and frame >= spectra[0],
              f"{case.name}: spectra {frame} to {frame + 3} not all accepted")
    case.notes.append(f"mask {case.mask:04b} (RFI_CONTROL {case.rfi_control:02x}), flagged streams "
                      f"{flagged_streams}, with blanking on {lost} spectra rejected without the mask, {kept} with it")


def check_step(case, width):
    trace = case.result.rfi
    power = trace.power[:, :, STEP_STREAM].reshape(-1)
    average = trace.average[:, :, STEP_STREAM].reshape(-1)
    start = STEP_FRAME * model.RFI_WINDOWS
    before, after = power[start - 1], power[start]
    check(np.all(power[:start] == before) and np.all(power[start:] == after),
          f"{case.name}: window power of stream {STEP_STREAM} not constant on either side of the step")
    decibels = 10 * math.log10(after / before)
    check(abs(decibels - STEP_DB) < 0.05, f"{case.name}: step of {decibels:.2f} dB")
    check(average[start - 1] == 16 * before, f"{case.name}: average {average[start - 1]} before the step")

    # Flagging starts at the step, runs without a break and ends within the bound
    windows = trace.windows()
    check(not windows[:, [s for s in range(4) if s != STEP_STREAM]].any(),
          f"{case.name}: windows flagged on a stream without the step")
    flagged = np.flatnonzero(windows[:, STEP_STREAM])
    count = flagged.size
    bound = model.step_bound(int(after), int(before), case.threshold)
    check(count > 0 and flagged[0] == start and flagged[-1] == start + count - 1,
          f"{case.name}: flagged windows {list(flagged)} are not one run from the step")
    check(count <= bound, f"{case.name}: {count} windows flagged, the bound is {bound}")
    last_frame = (start + count - 1) // model.RFI_WINDOWS
    accepted_after = case.result.integrations + model.FIRST_SPECTRUM - (last_frame + 4)
    check(accepted_after >= 8, f"{case.name}: only {accepted_after} spectra accepted after the flagging ends")
    case.notes.append(f"step {decibels:.2f} dB at M = {case.threshold / 16:.2f}: {count} windows flagged, "
                      f"bound {bound}, accepted again from spectrum {last_frame + 4}")


def check_detector(case, width):
    trace = case.result.rfi
    threshold = case.threshold
    power = trace.power.reshape(-1, 4)
    average = trace.average.reshape(-1, 4)
    flags = trace.flags.reshape(-1, 4)

    def index(frame, window):
        return frame * model.RFI_WINDOWS + window

    # Floor at the first window: 1 LSB in window 1 would be flagged against an average of zero
    check(power[0, 0] == 0 and average[0, 0] == model.RFI_FLOOR and power[1, 0] > 0 and not flags[1, 0],
          f"{case.name}: window 1 of stream 0 does not show the floor of the first window")

    # Floor in the update: the silence decays an average without the floor below the 1 LSB threshold
    unfloored = model.RFI_FLOOR
    for k in range(2, index(6, 0)):
        check(power[k, 0] == 0, f"{case.name}: stream 0 not silent in window {k}")
        unfloored += (0 - unfloored) >> model.RFI_AVERAGE_SHIFT
    first_small = index(6, 0)
    check(average[first_small - 1, 0] == model.RFI_FLOOR and not flags[first_small, 0]
          and 256 * power[first_small, 0] > threshold * unfloored,
          f"{case.name}: the 1 LSB window of frame 6 does not depend on the floor (unfloored average {unfloored})")

    # Clipping: the moderate window is flagged only because the burst added the threshold, not its power
    burst, moderate = index(16, 4), index(20, 1)
    unclipped = average[burst - 1, 2]
    for k in range(burst, moderate):
        unclipped = max(unclipped + ((16 * int(power[k, 2]) - unclipped) >> model.RFI_AVERAGE_SHIFT),
                        model.RFI_FLOOR)
    check(flags[burst, 2] and flags[moderate, 2] and 256 * power[moderate, 2] <= threshold * unclipped,
          f"{case.name}: the moderate window would be flagged without the clipping (unclipped average {unclipped})")

    # The comparison is strict: equal is not flagged, one more is
    equal, above = index(26, 6), index(30, 5)
    check(256 * power[equal, 1] == threshold * average[equal - 1, 1] and not flags[equal, 1],
          f"{case.name}: the window of frame 26 is not exactly at the threshold")
    check(256 * power[above, 3] == threshold * average[above - 1, 3] + 256 and flags[above, 3],
          f"{case.name}: the window of frame 30 is not one above the threshold")
    case.notes.append(f"floor, clipping (unclipped average {unclipped} against {average[moderate - 1, 2]}) "
                      "and the strict comparison shown")
    check_blanking(case, width)


def check_fullscale(case, width):
    trace = case.result.rfi
    threshold = case.threshold
    largest_power = 64 * 128 * 128
    power = trace.power.reshape(-1, 4)
    average = trace.average.reshape(-1, 4)
    flags = trace.flags.reshape(-1, 4)

    # The largest power, average and product of the threshold and the average, all unflagged
    steady = FULL_SCALE_STREAM
    check(np.all(power[:, steady] == largest_power) and np.all(average[:, steady] == 16 * largest_power)
          and not flags[:, steady].any(),
          f"{case.name}: stream {steady} does not hold the largest power and average unflagged")

    # The rising stream is flagged from the floor until its average passes P/M, and then climbs past 2^23
    rising = RISING_STREAM
    start = RISING_FRAME * model.RFI_WINDOWS
    flagged = np.flatnonzero(flags[:, rising])
    check(average[start - 1, rising] == model.RFI_FLOOR and flagged.size > 0 and flagged[0] == start
          and flagged[-1] == start + flagged.size - 1,
          f"{case.name}: stream {rising} is not flagged in one run from frame {RISING_FRAME}")
    check(average[-1, rising] > 1 << 23, f"{case.name}: stream {rising} ends at average {average[-1, rising]}")
    others = [s for s in range(4) if s not in (steady, rising)]
    check(not flags[:, others].any(), f"{case.name}: windows flagged on streams {others}")
    case.notes.append(f"power {largest_power} and average {16 * largest_power} unflagged at m {threshold}, "
                      f"{flagged.size} windows flagged from the floor")
    check_blanking(case, width)


def check_flag_hold(case, width):
    # Two streams flagged in different integrations before the stop, one more only in the last window of the
    # frame after the stop's drain spectrum, and a later flag that the stopped block must not take
    status = case.status_flags
    stop = FLAG_HOLD_STOP
    before, drained = status[stop], status[stop + 1]
    first = [s for s in range(4) if (before >> s) & 1]
    check(len(first) == 2 and status[stop - 2] == before and drained != before and status[stop + 2] == drained
          and status[-1] != drained,
          f"{case.name}: STATUS[11:8] {status[stop - 2]:x}, {before:x}, {drained:x}, {status[stop + 2]:x} from frame "
          f"{stop - 2} to {stop + 2}, {status[-1]:x} at the end")
    late = {int(u) for u, s in np.argwhere(case.result.rfi.flags[stop + 1])}
    check(late == {model.RFI_WINDOWS - 1}, f"{case.name}: frame {stop + 1} flags windows {sorted(late)}")
    onsets = [next(f for f, value in enumerate(status) if (value >> s) & 1) for s in first]
    integrations = {(f - model.FIRST_SPECTRUM) // case.length for f in onsets}
    check(len(integrations) == 2, f"{case.name}: both streams first flag in integration {integrations}")
    check_blanking(case, width)


def check_status(case, width):
    # STATUS[11:8] from the detectors' raw flags, with the threshold that the testbench writes
    result = case.result
    trace = result.rfi if result.rfi is not None else model.detect(case.samples, case.threshold)
    check(trace is not None, f"{case.name}: no acquisition, so no detector trace")
    check((len(case.samples) - result.acquisition_index) % FRAME == 0,
          f"{case.name}: the samples end inside a frame, whose last windows would take the flush zeros")
    check(not trace.flags[0, 0].any(), f"{case.name}: the first window after acquisition is flagged")
    status = model.flagged_status(trace)

    # The flush zeros flag nothing, so the last value holds to the end of the testbench's stream
    flushed = model.detect(np.concatenate((case.samples, np.zeros(FLUSH_FRAMES * FRAME, dtype=np.int64))),
                           case.threshold)
    check(model.flagged_status(flushed) == status + [status[-1]] * FLUSH_FRAMES,
          f"{case.name}: the flush zeros change STATUS[11:8]")
    if case.flagged:
        streams = sum(1 << s for s in {stream for _, _, stream in case.flagged})
        check(status[-1] == streams, f"{case.name}: STATUS[11:8] {status[-1]:x} for flags on streams {streams:04b}")
    case.status_flags = status
    if status[-1]:
        onsets = [f"stream {s} from frame {next(f for f, value in enumerate(status) if (value >> s) & 1)}"
                  for s in range(4) if (status[-1] >> s) & 1]
        case.notes.append(f"STATUS[11:8] {status[-1]:x} at the end, " + ", ".join(onsets))


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def banner(name, description):
    rule = "// " + "-" * 75
    return [rule, f"// {name:<15s}{description}", rule]


def result_line(tag, totals):
    word = tag << 128
    for index, value in enumerate(totals):
        word |= (value & 0xFFFFFFFF) << (32 * index)
    return f"{word:035x}"


def write_case(case, directory):
    result = case.result
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    source = "written by model/gen_cases.py"
    config = [f"{case.shift:03x}", f"{case.length:04x}", f"{len(case.samples):08x}",
              f"{len(result):08x}", f"{result.integrations:08x}", f"{result.overflow_bits:01x}"]
    if case.final_revision:
        config += [f"{case.rfi_control:01x}", f"{case.threshold:02x}"]
    files = {
        "config.hex": config,
        "window.hex": [f"{word:016x}" for word in case.window],
        "calibration.hex": [f"{word:016x}" for word in case.calibration],
        "samples.hex": [f"{int(word):09x}" for word in case.samples],
        "results.hex": [result_line(tag, totals) for tag, totals in result],
    }
    if case.final_revision:
        files["accepted.hex"] = [f"{count:04x}" for count in result.accepted]
    files["flagged.hex"] = [f"{value:01x}" for value in case.status_flags]
    descriptions = {
        "config.hex": "case settings,",
        "window.hex": "window words,",
        "calibration.hex": "calibration words,",
        "samples.hex": "valid samples,",
        "results.hex": "expected result words,",
        "accepted.hex": "expected ACCEPTED per integration,",
        "flagged.hex": "expected STATUS[11:8] after each frame,",
    }
    for name, lines in files.items():
        text = banner(name, f"{case.name} {descriptions[name]} {source}") + lines
        (directory / name).write_text("\n".join(text) + "\n")


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


def check_files(case, directory):
    config = read_hex(directory / "config.hex")
    results = read_hex(directory / "results.hex")
    samples = read_hex(directory / "samples.hex")
    expected_config = [case.shift, case.length, len(case.samples), len(case.result),
                       case.result.integrations, case.result.overflow_bits]
    if case.final_revision:
        expected_config += [case.rfi_control, case.threshold]
        accepted = read_hex(directory / "accepted.hex")
        check(accepted == case.result.accepted, f"{case.name}: accepted.hex reads back as {accepted}")
    check(config == expected_config, f"{case.name}: config.hex reads back as {config}")
    flagged = read_hex(directory / "flagged.hex")
    check(flagged == case.status_flags, f"{case.name}: flagged.hex does not read back")
    check(samples == [int(word) for word in case.samples], f"{case.name}: samples.hex does not read back")
    decoded = []
    for word in results:
        tag = word >> 128
        totals = tuple(model.signed(word >> (32 * index), 32) for index in range(4))
        decoded.append((tag, totals))
    check(decoded == list(case.result), f"{case.name}: results.hex does not read back")
    for name, digits in (("window.hex", 16), ("calibration.hex", 16), ("samples.hex", 9),
                         ("results.hex", 35), ("flagged.hex", 1)):
        lines = [line for line in (directory / name).read_text().splitlines() if not line.startswith("//")]
        check(all(len(line) == digits for line in lines), f"{case.name}: {name} lines are not {digits} digits")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def build(name, width):
    case = CASES[name]()
    case.result = case.run(width)
    check_status(case, width)
    check_common(case, width)
    if case.final_revision:
        check_rfi_common(case, width)
    if case.check is not None:
        case.check(case, width)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--width", type=int, default=None)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}, known: {', '.join(CASES)}")
    width = arguments.width or data_width()

    started = time.monotonic()
    total_samples = 0
    try:
        for name in arguments.cases:
            case_start = time.monotonic()
            case = build(name, width)
            directory = arguments.output / name
            write_case(case, directory)
            check_files(case, directory)
            total_samples += len(case.samples)
            print(f"{name:<16s} samples {len(case.samples):>7d}  results {len(case.result):>6d}  "
                  f"integrations {case.result.integrations:>3d}  overflow {case.result.overflow_bits}  "
                  f"{time.monotonic() - case_start:5.1f} s")
            for note in case.notes:
                print(f"{'':<16s} {note}")
    except CheckError as error:
        print(f"CHECK FAILED: {error}", file=sys.stderr)
        return 1
    print(f"width {width}, {total_samples} samples in all, {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
