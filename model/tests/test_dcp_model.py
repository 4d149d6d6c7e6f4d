# ==============================================================================
# test_dcp_model.py
# Unit and scenario tests of the reference model
# ==============================================================================

import cmath
import functools
import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.dcp_model import (  # noqa: E402
    EXACT_PHASES, EXACT_TWIDDLES, GAIN_RESET, HORIZONS_RESET, PHASE_TABLE,
    TWIDDLE_TABLE, USER_MAP_RESET, WINDOW_RESET, Config, DcpCore, DcpError,
    dft, find_peaks, interpolate, magnitudes, pack_sample, phase, phase_index,
    predict, predict_bin, prediction_beats, sounding_beats, twiddle,
    unpack_sample, windowed_tap)

RECT = [0x7FFF] * 16
HANN = [round(32767 * math.sin(math.pi * (t + 0.5) / 16) ** 2) for t in range(16)]


def unity_gain(window):
    return round(4096 * 32768 / sum(window))


def real_spectrum(amplitudes):
    return [(a, 0) for a in amplitudes]


# ------------------------------------------------------------------------------
# Configuration and beat formats
# ------------------------------------------------------------------------------

def test_reset_config():
    cfg = Config.reset()
    assert cfg.window == [0x7FFF] * 16 == WINDOW_RESET
    assert cfg.gain == 0x0100 == GAIN_RESET
    assert cfg.horizons == [1, 2, 3, 4] == HORIZONS_RESET
    assert cfg.user_map == [(False, 0)] * 4 == USER_MAP_RESET
    words = cfg.registers()
    assert words[0x00C] == 0x100
    assert words[0x010] == 0x4321
    assert words[0x014] == 0
    assert all(words[0x040 + 4 * t] == 0x7FFF for t in range(16))


def test_config_rejects_bad_fields():
    with pytest.raises(ValueError):
        Config(window=[0x8000] * 16)
    with pytest.raises(ValueError):
        Config(gain=0x10000)
    with pytest.raises(ValueError):
        Config(horizons=[0, 1, 2, 16])
    with pytest.raises(ValueError):
        Config(user_map=[(True, 32)] + [(False, 0)] * 3)


def test_user_map_register():
    cfg = Config(user_map=[(True, 5), (False, 0), (True, 31), (False, 17)])
    assert cfg.registers()[0x014] == 0x11_9F_00_85


def test_pack_sample():
    assert pack_sample(-1, 2) == 0xFFFF_0002
    assert pack_sample(-32768, 32767) == 0x8000_7FFF
    assert unpack_sample(0x8000_7FFF) == (-32768, 32767)
    assert unpack_sample(0xFFFF_FFFF_0001_FFFF) == (1, -1)


def test_sounding_beat_format():
    samples = [(b, -b) for b in range(256)]
    beats = sounding_beats(21, samples, tag_low=0xA)
    assert len(beats) == 128
    tag, data = beats[5]
    assert tag == (21 << 11) | (5 << 4) | 0xA
    assert data == pack_sample(10, -10) | pack_sample(11, -11) << 32


def test_prediction_beat_format():
    outputs = [(1, -1), (2, -2), (3, -3), (4, -4)]
    (tag0, data0), (tag1, data1) = prediction_beats(30, 200, outputs)
    assert tag0 == (30 << 11) | (200 << 3)
    assert tag1 == (30 << 11) | (200 << 3) | 0x4
    assert data0 == pack_sample(1, -1) | pack_sample(2, -2) << 32
    assert data1 == pack_sample(3, -3) | pack_sample(4, -4) << 32


# ------------------------------------------------------------------------------
# Window multiplier
# ------------------------------------------------------------------------------

def test_windowed_tap_rounds_half_up():
    assert windowed_tap((1, -1), 16384) == (1, 0)
    assert windowed_tap((3, -3), 16384) == (2, -1)
    assert windowed_tap((32767, -32768), 32767) == (32766, -32767)
    assert windowed_tap((5, 0), 0) == (0, 0)


def test_windowed_tap_saturates_only_minus_one_squared():
    assert windowed_tap((-32768, -32768), -32768) == (32767, 32767)
    assert windowed_tap((32767, -32768), -32768) == (-32767, 32767)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def test_exact_twiddles():
    assert twiddle(0) == (2048, 0)
    assert twiddle(16) == (0, 2048)
    assert twiddle(32) == (-2048, 0)
    assert twiddle(48) == (0, -2048)


def test_twiddle_entries():
    assert twiddle(1) == (2038, 201)
    assert twiddle(4) == (1892, 784)
    assert twiddle(8) == (1448, 1448)
    assert twiddle(63) == (2038, -201)
    for n, (cosine, sine) in enumerate(TWIDDLE_TABLE):
        if n not in EXACT_TWIDDLES:
            assert -2047 <= cosine <= 2047 and -2047 <= sine <= 2047


def test_exact_phases():
    assert phase(0) == (32768, 0)
    assert phase(128) == (0, 32768)
    assert phase(256) == (-32768, 0)
    assert phase(384) == (0, -32768)


def test_phase_entries():
    assert phase(1) == (32766, 402)
    assert phase(32) == (30274, 12540)
    assert phase(64) == (23170, 23170)
    assert phase(511) == (32766, -402)
    for p, (cosine, sine) in enumerate(PHASE_TABLE):
        if p not in EXACT_PHASES:
            assert -32767 <= cosine <= 32767 and -32767 <= sine <= 32767


@pytest.mark.parametrize("steps, scale, exact", [
    (64, 2048, EXACT_TWIDDLES),
    (512, 32768, EXACT_PHASES),
])
def test_tables_clear_of_rounding_ties(steps, scale, exact):
    # A table entry within 1e-6 of a .5 boundary could round either way in
    # another tool's floating point, so none may sit there.
    for n in range(steps):
        if n in exact:
            continue
        for value in (scale * math.cos(2 * math.pi * n / steps),
                      scale * math.sin(2 * math.pi * n / steps)):
            assert abs(value - math.floor(value) - 0.5) > 1e-6


# ------------------------------------------------------------------------------
# DFT
# ------------------------------------------------------------------------------

def single_tap(t, y):
    taps = [(0, 0)] * 16
    taps[t] = y
    return taps


def test_dft_exact_twiddles():
    y = (4096, -8192)

    # n = 0, 16, 32, 48 from tap 1 at k = 0, 16, 32, 48
    spectrum = dft(single_tap(1, y))
    assert spectrum[0] == (2048, -4096)
    assert spectrum[16] == (-4096, -2048)
    assert spectrum[32] == (-2048, 4096)
    assert spectrum[48] == (4096, 2048)


def test_dft_rounds_half_up():
    # tap 1 at k = 1: y (2038 - j201) with y = (2, 0) is (4076, -402) >> 12
    assert dft(single_tap(1, (2, 0)))[1] == (1, 0)
    assert dft(single_tap(0, (1, -1)))[0] == (1, 0)
    assert dft(single_tap(0, (3, -3)))[0] == (2, -1)


def test_dft_full_scale_range():
    # Every k with samples of -1-j1 or +1+j1 whose signs follow the twiddles,
    # against both full-scale windows.
    for w in (0x7FFF, -32768):
        plus = windowed_tap((32767, 32767), w)
        minus = windowed_tap((-32768, -32768), w)
        for k in range(64):
            for part in (0, 1):
                taps = []
                for t in range(16):
                    cosine, sine = twiddle((t * k) % 64)
                    weight = cosine + sine if part == 0 else cosine - sine
                    positive = (weight >= 0) == (plus[0] > 0)
                    taps.append(plus if positive else minus)
                xi, xq = dft(taps)[k]
                assert -(1 << 19) <= xi < (1 << 19)
                assert -(1 << 19) <= xq < (1 << 19)


def test_dft_full_scale_k8():
    # Twiddle angles at k = 8 are multiples of 45 degrees, twice round, so
    # C + S takes 2048, 2896, 2048, 0, -2048, -2896, -2048, 0. Samples +1+j1
    # (windowed to 32766) go where C + S > 0 and -1-j1 (-32767) elsewhere.
    plus = windowed_tap((32767, 32767), 0x7FFF)
    minus = windowed_tap((-32768, -32768), 0x7FFF)
    assert plus == (32766, 32766) and minus == (-32767, -32767)
    taps = []
    for t in range(16):
        cosine, sine = twiddle((8 * t) % 64)
        taps.append(plus if cosine + sine > 0 else minus)
    real = 2 * (2048 + 2896 + 2048) * (32766 + 32767)
    assert dft(taps)[8][0] == (real + 2048) >> 12 == 223734


# ------------------------------------------------------------------------------
# Peak search
# ------------------------------------------------------------------------------

def test_interpolation_matches_threshold_form():
    generator = random.Random(7)
    for _ in range(5000):
        peak = generator.randrange(1, 1 << 40)
        below = generator.randrange(0, peak)
        above = generator.randrange(0, peak + 1)
        d = interpolate(below, peak, above)
        numerator = above - below
        denominator = 2 * peak - below - above
        count = sum(8 * numerator >= (2 * j - 1) * denominator for j in range(-3, 5))
        assert d == -4 + count
        assert -4 <= d <= 4


def test_interpolation_hand_values():
    assert interpolate(50, 100, 50) == 0
    assert interpolate(0, 100, 100) == 4
    assert interpolate(99, 100, 0) == -4
    assert interpolate(20, 100, 60) == 1


def test_peak_ranking_tie_takes_lower_bin():
    a = [1] * 64
    a[40] = 30
    a[10] = 30
    a[25] = 20
    peaks = find_peaks(real_spectrum(a))
    assert [k for k, _, _ in peaks] == [10, 40]


def test_peak_ranking_by_magnitude():
    a = [1] * 64
    a[40] = 31
    a[10] = 30
    a[25] = 40
    assert [k for k, _, _ in find_peaks(real_spectrum(a))] == [25, 40]


def test_plateau_counts_at_lowest_bin():
    # k = 5: N = 400 - 100, D = 800 - 100 - 400, d = floor(2700 / 600). Bin
    # 30 (M = 225) is dominant, so a plateau counted at 6 as well would take
    # its place as peak 2.
    a = [0] * 64
    a[4] = 10
    a[5] = a[6] = a[7] = 20
    a[8] = 10
    a[30] = 15
    peaks = find_peaks(real_spectrum(a))
    assert [(k, d) for k, d, _ in peaks] == [(5, 4), (30, 0)]


def test_plateau_as_second_peak():
    # k = 41: N = 144 - 36, D = 288 - 36 - 144, d = floor(972 / 216)
    a = [0] * 64
    a[12] = 30
    a[40] = 6
    a[41] = a[42] = a[43] = 12
    a[44] = 6
    peaks = find_peaks(real_spectrum(a))
    assert [(k, d) for k, d, _ in peaks] == [(12, 0), (41, 4)]


def test_rising_shoulder_counts_as_maximum():
    # The rule takes M(k) > M(k-1) and M(k) >= M(k+1), so the first bin of a
    # flat step below a higher bin is a local maximum too.
    a = [0] * 64
    a[1] = 5
    a[2] = a[3] = 10
    a[4] = 20
    peaks = find_peaks(real_spectrum(a))
    assert [(k, d) for k, d, _ in peaks] == [(4, -1), (2, 4)]


def test_all_zero_bin_has_no_peak():
    spectrum = dft([(0, 0)] * 16)
    assert spectrum == [(0, 0)] * 64
    assert find_peaks(spectrum) == []
    assert predict([], [0, 5, 10, 15], 0xFFFF) == [(0, 0)] * 4
    assert predict_bin([(0, 0)] * 16, [True] * 16, Config.reset()) == [(0, 0)] * 4
    assert predict_bin([(9000, -9000)] * 16, [False] * 16, Config.reset()) == [(0, 0)] * 4


def test_flat_bin_has_no_peak():
    assert find_peaks([(3, 4)] * 64) == []


def test_one_local_maximum_leaves_second_peak_missing():
    spectrum = real_spectrum([32 - min(k, 64 - k) for k in range(64)])
    peaks = find_peaks(spectrum)
    assert peaks == [(0, 0, (32, 0))]
    assert predict(peaks, [0, 1, 2, 3], 4096) == predict(peaks[:1], [0, 1, 2, 3], 4096)


def test_peaks_at_bins_0_and_63_use_circular_neighbours():
    # peak at 63 with upper neighbour 0: N = 49 - 4, D = 200 - 4 - 49
    a = [0] * 64
    a[62] = 2
    a[63] = 10
    a[0] = 7
    a[30] = 4
    peaks = find_peaks(real_spectrum(a))
    assert [(k, d) for k, d, _ in peaks] == [(63, 1), (30, 0)]

    # peak 2 at 0 with lower neighbour 63: N = 4 - 49, D = 200 - 49 - 4
    a = [0] * 64
    a[63] = 7
    a[0] = 10
    a[1] = 2
    a[33] = 20
    peaks = find_peaks(real_spectrum(a))
    assert [(k, d) for k, d, _ in peaks] == [(33, 0), (0, -1)]

    # a plateau across the wrap counts at 63, where M rises into it
    a = [0] * 64
    a[62] = 2
    a[63] = a[0] = 10
    a[1] = 2
    a[30] = 4
    peaks = find_peaks(real_spectrum(a))
    assert [(k, d) for k, d, _ in peaks] == [(63, 4), (30, 0)]


def local_maxima(m):
    maxima = [k for k in range(64) if m[k] > m[k - 1] and m[k] >= m[(k + 1) % 64]]
    return sorted(maxima, key=lambda k: (-m[k], k))


def dominance_spectrum(first, second):
    spectrum = [(0, 0)] * 64
    spectrum[10] = first
    spectrum[30] = second
    spectrum[50] = (1, 0)
    return spectrum


def test_second_peak_at_dominance_threshold_is_kept():
    # M1 = 400, M2 = 50: 8 M2 == M1
    peaks = find_peaks(dominance_spectrum((20, 0), (5, 5)))
    assert peaks == [(10, 0, (20, 0)), (30, 0, (5, 5))]


def test_second_peak_below_dominance_threshold_is_dropped():
    # M1 = 401 against 8 M2 = 400, and M2 = 49 against M1 = 400. The third
    # maximum at k = 50 does not move up either.
    for first, second in (((20, 1), (5, 5)), ((20, 0), (7, 0))):
        spectrum = dominance_spectrum(first, second)
        assert local_maxima(magnitudes(spectrum)) == [10, 30, 50]
        peaks = find_peaks(spectrum)
        assert peaks == [(10, 0, first)]
        assert predict(peaks, [0, 1, 7, 15], 4096) == predict(
            [(10, 0, first)], [0, 1, 7, 15], 4096)


def two_tones(first, second, ratio, start=(0.3, 1.1), amplitude=16000):
    return [(round(amplitude * (math.cos(2 * math.pi * first * t / 64 + start[0])
                                + ratio * math.cos(2 * math.pi * second * t / 64 + start[1]))),
             round(amplitude * (math.sin(2 * math.pi * first * t / 64 + start[0])
                                + ratio * math.sin(2 * math.pi * second * t / 64 + start[1]))))
            for t in range(16)]


@pytest.mark.parametrize("start", [(0.3, 1.1), (2.0, -2.5)])
def test_second_tone_at_half_amplitude_is_kept(start):
    # Tones on bins 8 and 40 with amplitudes 1 and 0.5 give M2 / M1 = 0.25.
    # With the Hann window neither leaks into the other's bin or neighbours
    # unevenly, so both are exact and the sum predicts every horizon within
    # 3 LSB. Peak 1 alone misses by the second tone's amplitude.
    samples = two_tones(8, 40, 0.5, start)
    taps = [windowed_tap(x, w) for x, w in zip(samples, HANN)]
    spectrum = dft(taps)
    m = magnitudes(spectrum)
    peaks = find_peaks(spectrum)
    assert [(k, d) for k, d, _ in peaks] == [(8, 0), (40, 0)]
    assert m[40] / m[8] == pytest.approx(0.25, abs=0.005)

    gain = unity_gain(HANN)
    for first in range(0, 16, 4):
        horizons = list(range(first, first + 4))
        both = predict(peaks, horizons, gain)
        alone = predict(peaks[:1], horizons, gain)
        for h, output, output_alone in zip(horizons, both, alone):
            t = 15 + h
            true = 16000 * (cmath.exp(1j * (2 * math.pi * 8 * t / 64 + start[0]))
                            + 0.5 * cmath.exp(1j * (2 * math.pi * 40 * t / 64 + start[1])))
            assert abs(complex(*output) - true) <= 3
            assert abs(complex(*output_alone) - true) > 7900

    # the rectangular window keeps the second tone too
    taps = [windowed_tap(x, 0x7FFF) for x in samples]
    assert [k for k, _, _ in find_peaks(dft(taps))] == [8, 40]


def test_second_tone_at_0_3_amplitude_is_dropped():
    # M2 / M1 = 0.09 is below 1/8, so a real second path this weak is
    # predicted as absent
    samples = two_tones(8, 40, 0.3)
    taps = [windowed_tap(x, w) for x, w in zip(samples, HANN)]
    spectrum = dft(taps)
    m = magnitudes(spectrum)
    assert local_maxima(m)[0:2] == [8, 40]
    assert m[40] / m[8] == pytest.approx(0.09, abs=0.005)
    assert [(k, d) for k, d, _ in find_peaks(spectrum)] == [(8, 0)]


def test_rectangular_sidelobe_is_dropped():
    # Tone at 5.5 bins: the first sidelobe, at k = 0, is the second local
    # maximum with 0.049 of the main peak in M
    taps = [windowed_tap(x, 0x7FFF) for x in tone(5.5, 0.3)]
    spectrum = dft(taps)
    m = magnitudes(spectrum)
    assert local_maxima(m)[0:2] == [6, 0]
    assert 0.045 < m[0] / m[6] < 0.125
    assert [(k, d) for k, d, _ in find_peaks(spectrum)] == [(6, -4)]


def test_rectangular_sidelobes_never_dominant():
    # Tones on a 1/16 bin grid over the whole circle: the highest sidelobe
    # reaches 0.0496 of the main peak in M and is always dropped
    worst = 0.0
    for step in range(64 * 16):
        taps = [windowed_tap(x, 0x7FFF) for x in tone(step / 16, 0.3)]
        spectrum = dft(taps)
        m = magnitudes(spectrum)
        first, second = local_maxima(m)[0:2]
        worst = max(worst, m[second] / m[first])
        assert len(find_peaks(spectrum)) == 1, step
    assert 0.045 < worst < 0.051


# ------------------------------------------------------------------------------
# Predictor
# ------------------------------------------------------------------------------

def test_phase_index_c1_example():
    assert phase_index(0, -2, 1) == 495


def test_phase_index_hand_values():
    assert phase_index(0, 0, 7) == 0
    assert phase_index(0, -1, 0) == 505
    assert phase_index(0, 1, 0) == 8
    assert phase_index(2, 0, 1) == 256
    assert phase_index(63, 4, 15) == (8 * 63 * 30 + 4 * 22.5) % 512 == 362
    assert phase_index(0, -4, 15) == 422


def test_phase_index_half_steps_round_up():
    for k in range(64):
        for d in range(-4, 5):
            for h in range(16):
                exact = 8 * k * (h + 15) + d * (h + 7.5)
                assert phase_index(k, d, h) == math.floor(exact + 0.5) % 512


@pytest.mark.parametrize("k, p, expected", [
    (0, 0, (2000, -3000)),
    (1, 128, (3000, 2000)),
    (2, 256, (-2000, 3000)),
    (3, 384, (-3000, -2000)),
])
def test_exact_phase_entries_in_predictor(k, p, expected):
    # H = 1, d = 0: P = 128 k. Gain 2048 makes O equal to V.
    assert phase_index(k, 0, 1) == p
    assert predict([(k, 0, (2000, -3000))], [1, 1, 1, 1], 2048) == [expected] * 4


def test_predictor_rounding_and_saturation():
    peaks = [(0, 0, (100000, 0))]
    assert predict(peaks, [0, 0, 0, 0], 0xFFFF) == [(32767, 0)] * 4
    assert predict([(0, 0, (-100000, 1))], [0] * 4, 4096) == [(-32768, 2)] * 4
    assert predict([(0, 0, (3, -3))], [0] * 4, 1024) == [(2, -1)] * 4


def test_sum_of_two_peaks():
    peaks = [(0, 0, (1000, 0)), (1, 0, (500, 0))]
    # H = 1: peak 2 rotates by P = 128 (+j)
    assert predict(peaks, [1, 1, 1, 1], 2048) == [(1000, 500)] * 4


# ------------------------------------------------------------------------------
# Static users
# ------------------------------------------------------------------------------

def test_c2_static_user_reproduced():
    samples = [(8192, 4096)] * 16
    for horizons in ([1, 2, 3, 4], [0, 7, 14, 15]):
        cfg = Config(horizons=horizons)
        outputs = predict_bin(samples, [True] * 16, cfg)
        for oi, oq in outputs:
            assert abs(oi - 8192) <= 1 and abs(oq - 4096) <= 1


def test_c2_static_user_single_peak():
    # The sidelobe at k = 6 is a local maximum with 0.046 of the main peak in
    # M, so it is not dominant
    spectrum = dft([windowed_tap((8192, 4096), w) for w in WINDOW_RESET])
    m = magnitudes(spectrum)
    assert local_maxima(m)[0:2] == [0, 6]
    assert 0.04 < m[6] / m[0] < 0.125
    peaks = find_peaks(spectrum)
    assert peaks == [(0, 0, (65536, 32768))]
    assert predict(peaks, HORIZONS_RESET, GAIN_RESET) == [(8192, 4096)] * 4


STATIC_CASES = [
    ((32767, 32767), 0x7FFF, 32766),
    ((-32768, -32768), -32768, 32767),
]


def static_peaks(sample, w, slots):
    valid = [t >= 16 - slots for t in range(16)]
    taps = [windowed_tap(sample if v else (0, 0), w) for v in valid]
    return find_peaks(dft(taps))


@pytest.mark.parametrize("sample, w, y", STATIC_CASES)
@pytest.mark.parametrize("slots", [2, 3, 4, 16])
def test_r5_static_user_peaks_at_bin_0(sample, w, y, slots):
    peaks = static_peaks(sample, w, slots)
    assert peaks == [(0, 0, ((slots * y * 2048 + 2048) >> 12,) * 2)]


@pytest.mark.parametrize("sample, w, y, x2, x14", [
    ((32767, 32767), 0x7FFF, 32766, (-12871, -19271), (12871, -19271)),
    ((-32768, -32768), -32768, 32767, (-12872, -19271), (12872, -19271)),
])
def test_r5_one_slot_peaks_set_by_twiddle_rounding(sample, w, y, x2, x14):
    # One valid slot gives |X(k)| = |y| |twiddle(15k mod 64)|, so the
    # spectrum is flat but for the twiddle rounding. The largest rounded
    # magnitude, |(2009, 400)| = 2048.4 at n = 2, 14, 18, 30 and their
    # mirrors, sets eight equal maxima, and the tie goes to the lowest bins.
    # This is the specified result and carries no Doppler estimate.
    peaks = static_peaks(sample, w, 1)
    m = magnitudes(dft([windowed_tap(sample if t == 15 else (0, 0), w) for t in range(16)]))
    assert local_maxima(m)[0:8] == [2, 14, 18, 30, 34, 46, 50, 62]
    assert max(m) < 1.001 * min(m)
    assert peaks == [(2, 3, x2), (14, -3, x14)]
    valid = [False] * 15 + [True]
    cfg = Config(window=[w] * 16, horizons=[0, 1, 7, 15])
    assert predict_bin([sample] * 16, valid, cfg) == predict(peaks, [0, 1, 7, 15], GAIN_RESET)


@pytest.mark.parametrize("sample, w, y", STATIC_CASES)
def test_r5_two_slots_single_peak(sample, w, y):
    peaks = static_peaks(sample, w, 2)
    assert len(peaks) == 1
    cfg = Config(window=[w] * 16, horizons=[0, 1, 7, 15])
    valid = [False] * 14 + [True] * 2
    expected = (((y * 2048 * 2 + 2048) >> 12) * 256 + 1024) >> 11
    assert predict_bin([sample] * 16, valid, cfg) == [(expected, expected)] * 4


@pytest.mark.parametrize("sample, w, y", STATIC_CASES)
def test_r5_three_slots_no_alternating_peak(sample, w, y):
    # Taps 13, 14, 15 at k = 32 take twiddles -1, +1, -1, which leaves a
    # local maximum of -y. Its M is 1/9 of the main peak's, below 1/8, so the
    # prediction holds the static value instead of alternating each horizon.
    valid = [False] * 13 + [True] * 3
    spectrum = dft([windowed_tap(sample if v else (0, 0), w) for v in valid])
    main = (3 * y * 2048 + 2048) >> 12
    side = (-y * 2048 + 2048) >> 12
    assert spectrum[0] == (main, main) and spectrum[32] == (side, side)
    assert local_maxima(magnitudes(spectrum))[0:2] == [0, 32]
    assert 8 * (2 * side * side) < 2 * main * main
    assert find_peaks(spectrum) == [(0, 0, (main, main))]

    cfg = Config(window=[w] * 16, horizons=[0, 1, 2, 15])
    expected = ((main * 256) + 1024) >> 11
    outputs = predict_bin([sample] * 16, valid, cfg)
    assert outputs == [(expected, expected)] * 4


# ------------------------------------------------------------------------------
# Tones
# ------------------------------------------------------------------------------

@functools.cache
def phase_bound_terms(window):
    """Interpolation bias in bins and worst sidelobe ratio of a window."""
    def transform(nu):
        return abs(sum(w * cmath.exp(-2j * math.pi * nu * t / 64)
                       for t, w in enumerate(window)))

    centre = transform(0.0)
    bias = 0.0
    scallop = 1.0
    for step in range(-500, 501):
        offset = step / 1000
        below, peak, above = (transform(j - offset) ** 2 for j in (-1, 0, 1))
        estimate = (above - below) / (2 * (2 * peak - below - above))
        bias = max(bias, abs(estimate - offset))
        scallop = min(scallop, transform(offset) / centre)

    null = next(step for step in range(1, 3200) if transform(step / 100) < transform((step - 1) / 100)
                and transform(step / 100) <= transform((step + 1) / 100))
    sidelobe = max(transform(step / 100) for step in range(null, 3201)) / centre
    return bias, sidelobe / scallop


def phase_bound(window, h):
    # The main peak of a symmetric window is exact up to its frequency error,
    # which is half the 1/8-bin step plus the bias of three-point interpolation
    # on the sampled transform. It grows with the distance from the window
    # centre (t = 7.5) to the horizon (t = 15 + H). Any other local maximum of
    # a single tone is a sidelobe, at most ratio of the scalloped main peak in
    # amplitude. Below 1/8 in M it is not dominant, so no peak 2 adds to the
    # prediction and the bound has no leakage term. 0.1 degree covers the
    # rounding of samples, taps and outputs.
    bias, ratio = phase_bound_terms(tuple(window))
    assert 8 * ratio ** 2 < 1
    frequency_error = 1 / 16 + bias
    return 360 * (h + 7.5) * frequency_error / 64 + 0.1


def tone(frequency, start, amplitude=16384):
    return [(round(amplitude * math.cos(2 * math.pi * frequency * t / 64 + start)),
             round(amplitude * math.sin(2 * math.pi * frequency * t / 64 + start)))
            for t in range(16)]


def predicted_phase_errors(frequency, window, start):
    samples = tone(frequency, start)
    errors = []
    for first in range(0, 16, 4):
        cfg = Config(window=window, gain=unity_gain(window),
                     horizons=list(range(first, first + 4)))
        outputs = predict_bin(samples, [True] * 16, cfg)
        for h, (oi, oq) in zip(cfg.horizons, outputs):
            assert max(abs(oi), abs(oq)) < 32767
            true = 2 * math.pi * frequency * (15 + h) / 64 + start
            error = (cmath.phase(complex(oi, oq)) - true + math.pi) % (2 * math.pi) - math.pi
            errors.append((h, abs(math.degrees(error))))
    return errors


def test_phase_bound_values():
    assert phase_bound(RECT, 15) == pytest.approx(10.05, abs=0.01)
    assert phase_bound(HANN, 15) == pytest.approx(8.90, abs=0.01)


def test_window_sidelobes_below_dominance():
    # highest sidelobe over the scalloped main peak, in M
    assert phase_bound_terms(tuple(RECT))[1] ** 2 == pytest.approx(0.051, abs=0.001)
    assert phase_bound_terms(tuple(HANN))[1] ** 2 < 0.001


TONES = [2, 5.5, -0.25, -0.125, -0.375, -0.5, 5.75, 0.0625, 0.3, 13.125,
         17.4375, -7.7, 31.9, -31.6, 40.3, 63.9]


@pytest.mark.parametrize("window", [RECT, HANN], ids=["rect", "hann"])
@pytest.mark.parametrize("frequency", TONES)
def test_r1_tone_phase_at_every_horizon(frequency, window):
    for start in (0.3, 2.0, -2.5):
        taps = [windowed_tap(x, w) for x, w in zip(tone(frequency, start), window)]
        assert len(find_peaks(dft(taps))) == 1
        for h, error in predicted_phase_errors(frequency, window, start):
            assert error <= phase_bound(window, h), (h, error)


@pytest.mark.parametrize("window", [RECT, HANN], ids=["rect", "hann"])
def test_r1_on_grid_tone_is_tight(window):
    # f = 2 bins: no frequency error and no peak 2, so only rounding remains
    for _, error in predicted_phase_errors(2, window, 0.7):
        assert error <= 0.1


def test_c1_negative_offset_peak():
    samples = tone(-0.25, 0.0)
    taps = [windowed_tap(x, w) for x, w in zip(samples, RECT)]
    k, d, _ = find_peaks(dft(taps))[0]
    assert (k, d) == (0, -2)
    assert [phase_index(k, d, h) for h in (0, 1, 15)] == [497, 495, 467]


# ------------------------------------------------------------------------------
# Core events
# ------------------------------------------------------------------------------

def rotating_sample(s, b, amplitude=12000, step=math.pi / 2):
    angle = step * s + 2 * math.pi * b / 256
    return (round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle)))


def sounding(user, s, **options):
    return sounding_beats(user, [rotating_sample(s, b, **options) for b in range(256)])


def feed(core, beats):
    for tag, data in beats:
        core.beat(tag, data)


def mapped_core(*user_map, **fields):
    core = DcpCore()
    entries = list(user_map) + [(False, 0)] * (4 - len(user_map))
    core.commit(Config(user_map=entries, **fields))
    return core


def run_transform(core):
    entry = core.start_transform()
    assert entry is not None
    core.finish_transform(entry)
    return entry


def expected_bin(history, newest, mask, b, cfg):
    samples = []
    valid = []
    for t in range(16):
        slot = (newest + 1 + t) % 16
        present = bool(mask >> slot & 1)
        samples.append(history[slot](b) if present else (0, 0))
        valid.append(present)
    return predict_bin(samples, valid, cfg)


def test_core_after_reset():
    core = DcpCore()
    assert core.config == Config.reset()
    assert core.overrun == [False] * 4
    assert [core.valid_mask(e) for e in range(4)] == [0] * 4
    assert [core.slot_pointer(e) for e in range(4)] == [0] * 4
    assert core.pending() == []
    assert core.start_transform() is None

    # no entry enabled after reset
    feed(core, sounding(0, 0))
    assert core.pending() == [] and core.valid_mask(0) == 0


def test_core_first_sounding_and_beats():
    core = mapped_core((True, 5), horizons=[0, 3, 7, 15])
    feed(core, sounding(5, 0))
    assert core.valid_mask(0) == 0x0001
    assert core.slot_pointer(0) == 1
    assert core.pending() == [0]

    assert core.start_transform() == 0
    assert core.pending() == []
    beats = core.transform_beats(0)
    assert len(beats) == 512
    for b in (0, 1, 2, 3, 4, 129, 255):
        outputs = expected_bin({0: lambda b: rotating_sample(0, b)}, 0, 1, b, core.config)
        assert beats[2 * b: 2 * b + 2] == prediction_beats(5, b, outputs)
    core.finish_transform(0)
    with pytest.raises(DcpError):
        core.transform_beats(0)


def test_core_is_strict():
    core = mapped_core((True, 5))
    with pytest.raises(DcpError):
        core.transform_beats(0)
    with pytest.raises(DcpError):
        core.finish_transform(1)
    with pytest.raises(DcpError):
        core.beat(0x10000, 0)
    with pytest.raises(DcpError):
        core.commit(Config.reset().user_map)

    feed(core, sounding(5, 0))
    core.start_transform()
    with pytest.raises(DcpError):
        core.commit(Config.reset())
    core.finish_transform(0)
    with pytest.raises(DcpError):
        core.finish_transform(0)


def test_duplicate_user_goes_to_lower_entry():
    core = mapped_core((False, 9), (True, 9), (True, 9))
    feed(core, sounding(9, 0))
    assert [core.valid_mask(e) for e in range(4)] == [0, 1, 0, 0]


def test_c5_lost_soundings_use_their_slots():
    # 90 degrees a sounding. Sounding 6 breaks off, sounding 8 arrives while
    # the transform of sounding 7 is pending and is dropped.
    core = mapped_core((True, 7), horizons=[0, 1, 2, 15])

    for s in range(6):
        feed(core, sounding(7, s))
        run_transform(core)
    assert core.valid_mask(0) == 0x003F

    beats = sounding(7, 6)
    feed(core, beats[:41] + beats[42:])
    assert core.slot_pointer(0) == 7 and core.valid_mask(0) == 0x003F
    assert core.pending() == []

    feed(core, sounding(7, 7))
    assert core.pending() == [0] and core.valid_mask(0) == 0x00BF

    beats = sounding(7, 8)
    feed(core, beats[:50])
    assert core.overrun == [True, False, False, False]
    assert core.slot_pointer(0) == 9
    run_transform(core)
    feed(core, beats[50:])
    assert core.valid_mask(0) == 0x00BF and core.pending() == []

    for s in range(9, 17):
        feed(core, sounding(7, s))
        run_transform(core)
    feed(core, sounding(7, 17))
    assert core.slot_pointer(0) == 2
    assert core.valid_mask(0) == 0xFEBF

    history = {}
    for s in range(2, 18):
        history[s % 16] = functools.partial(rotating_sample, s)
    assert core.start_transform() == 0
    for b in (0, 77, 255):
        outputs = core.transform_bin(0, b)
        assert outputs == expected_bin(history, 1, 0xFEBF, b, core.config)

        # Peak on the exact bin 16 with the two lost taps zero. Their leakage
        # stays below 1/8 of it in M, so there is no peak 2 and the phase is
        # exact up to rounding. The reset window and gain are unity over
        # sixteen taps, so the amplitude is 14/16 of the tone's.
        taps = [windowed_tap(history[(2 + t) % 16](b) if t not in (4, 6) else (0, 0), 0x7FFF)
                for t in range(16)]
        spectrum = dft(taps)
        m = magnitudes(spectrum)
        second = local_maxima(m)[1]
        assert 0 < 8 * m[second] < m[16]
        assert [(k, d) for k, d, _ in find_peaks(spectrum)] == [(16, 0)]
        for h, (oi, oq) in zip(core.config.horizons, outputs):
            true = math.pi / 2 * (17 + h) + 2 * math.pi * b / 256
            error = (cmath.phase(complex(oi, oq)) - true + math.pi) % (2 * math.pi) - math.pi
            assert abs(math.degrees(error)) <= 0.1
            assert abs(abs(complex(oi, oq)) - 12000 * 14 / 16) <= 2
    core.finish_transform(0)


def test_restart_at_pair_0_uses_a_slot():
    core = mapped_core((True, 3))
    feed(core, sounding(3, 0)[:31])
    feed(core, sounding(3, 1))
    assert core.slot_pointer(0) == 2
    assert core.valid_mask(0) == 0x0002
    core.start_transform()
    b = 10
    expected = expected_bin({1: functools.partial(rotating_sample, 1)}, 1, 0x0002, b, core.config)
    assert core.transform_bin(0, b) == expected


def test_broken_off_sounding_waits_for_pair_0():
    core = mapped_core((True, 3))
    beats = sounding(3, 0)
    feed(core, beats[:60])
    feed(core, beats[61:])
    assert core.slot_pointer(0) == 1 and core.valid_mask(0) == 0
    feed(core, beats[1:])
    assert core.slot_pointer(0) == 1 and core.pending() == []
    feed(core, sounding(3, 1))
    assert core.slot_pointer(0) == 2 and core.valid_mask(0) == 0x0002


def test_broken_off_sounding_clears_the_valid_slot_it_overwrites():
    core = mapped_core((True, 3))
    for s in range(16):
        feed(core, sounding(3, s))
        run_transform(core)
    assert core.valid_mask(0) == 0xFFFF and core.slot_pointer(0) == 0
    feed(core, sounding(3, 16)[:100])
    assert core.valid_mask(0) == 0xFFFE
    feed(core, sounding(3, 17)[5:6])
    assert core.valid_mask(0) == 0xFFFE and core.slot_pointer(0) == 1


def test_drop_while_running():
    core = mapped_core((True, 3))
    feed(core, sounding(3, 0))
    core.start_transform()
    feed(core, sounding(3, 1))
    assert core.overrun[0] and core.slot_pointer(0) == 2 and core.valid_mask(0) == 1
    core.finish_transform(0)
    feed(core, sounding(3, 2))
    assert core.valid_mask(0) == 0x0005 and core.pending() == [0]


def test_c6_interleaved_users_during_a_transform():
    core = mapped_core((True, 3), (True, 9), (True, 20))
    feed(core, sounding(20, 0, amplitude=5000))
    assert core.start_transform() == 2
    before = [core.transform_bin(2, b) for b in (0, 100)]

    for s in range(2):
        for first, second in zip(sounding(3, s, step=0.4), sounding(9, s, step=-1.1)):
            core.beat(*first)
            core.beat(*second)
        assert core.pending() == [0, 1]
        run_transform(core)
        run_transform(core)
    feed(core, sounding(3, 2, step=0.4))
    feed(core, sounding(9, 2, step=-1.1))

    assert [core.transform_bin(2, b) for b in (0, 100)] == before
    core.finish_transform(2)
    assert core.overrun == [False] * 4
    assert core.pending() == [0, 1]
    for e, step in ((0, 0.4), (1, -1.1)):
        history = {s: functools.partial(rotating_sample, s, step=step) for s in range(3)}
        assert core.start_transform() == e
        for b in (5, 250):
            assert core.transform_bin(e, b) == expected_bin(history, 2, 0x0007, b, core.config)
        core.finish_transform(e)


def test_round_robin_order():
    core = mapped_core((True, 0), (True, 1), (True, 2), (True, 3))
    for user in (3, 1, 0, 2):
        feed(core, sounding(user, 0))
    assert core.pending() == [0, 1, 2, 3]
    assert run_transform(core) == 0
    feed(core, sounding(0, 1))
    assert core.pending() == [1, 2, 3, 0]
    assert core.start_transform() == 1
    assert core.pending() == [2, 3, 0]
    core.finish_transform(1)
    feed(core, sounding(1, 1))
    assert core.pending() == [2, 3, 0, 1]


def test_r3_remap_clears_entry_state():
    core = mapped_core((True, 10), (True, 11), (True, 12))
    for s in range(16):
        for user in (10, 11):
            feed(core, sounding(user, s))
        run_transform(core)
        run_transform(core)
    feed(core, sounding(12, 0))
    assert core.valid_mask(0) == core.valid_mask(1) == 0xFFFF

    # entry 0 open mid-sounding, entry 1 with a drop, entry 2 pending
    feed(core, sounding(10, 16)[:60])
    feed(core, sounding(11, 16))
    feed(core, sounding(11, 17)[:1])
    assert core.overrun == [False, True, False, False]
    assert core.pending() == [2, 1]
    pending_before = core.entries[2].pending

    # entries 0 and 1 remapped, entry 2 only sees a new window
    cfg = Config(user_map=[(True, 17), (True, 18), (True, 12), (False, 0)],
                 window=[0x4000] * 16)
    core.commit(cfg)
    assert core.config == cfg
    assert [core.valid_mask(e) for e in range(3)] == [0, 0, 1]
    assert [core.slot_pointer(e) for e in range(3)] == [0, 0, 1]
    assert core.overrun == [False] * 4
    assert core.pending() == [2]
    assert core.entries[2].pending == pending_before

    # old users are gone, and the new user's first transform has one slot
    feed(core, sounding(10, 16)[60:])
    feed(core, sounding(17, 0)[5:])
    assert core.valid_mask(0) == 0
    feed(core, sounding(17, 0))
    assert core.valid_mask(0) == 0x0001
    assert core.pending() == [2, 0]
    assert run_transform(core) == 2
    assert core.start_transform() == 0
    history = {0: functools.partial(rotating_sample, 0)}
    assert core.transform_bin(0, 42) == expected_bin(history, 0, 1, 42, cfg)
    core.finish_transform(0)


def test_c4_sounding_completing_in_staging_window():
    core = mapped_core((True, 4), (True, 6))
    feed(core, sounding(4, 0))
    feed(core, sounding(6, 0))
    assert core.pending() == [0, 1]
    core.commit(Config(user_map=[(True, 5), (True, 6), (False, 0), (False, 0)]))
    assert core.pending() == [1]
    assert core.start_transform() == 1
    assert core.start_transform() is None


def test_clear_overrun():
    core = mapped_core((True, 1), (True, 2))
    for user in (1, 2):
        feed(core, sounding(user, 0))
        feed(core, sounding(user, 1))
    assert core.overrun == [True, True, False, False]

    cfg = core.config.copy()
    core.commit(cfg)
    assert core.overrun == [True, True, False, False]
    core.commit(cfg, clear_overrun=True)
    assert core.overrun == [False] * 4
    assert core.valid_mask(0) == 0x0001 and core.slot_pointer(0) == 2
    assert core.pending() == [0, 1]


def test_core_reset():
    core = mapped_core((True, 1), (True, 2))
    feed(core, sounding(1, 0))
    feed(core, sounding(1, 1))
    feed(core, sounding(2, 0)[:10])
    core.start_transform()
    core.reset()

    assert core.config == Config.reset()
    assert core.overrun == [False] * 4
    assert [core.valid_mask(e) for e in range(4)] == [0] * 4
    assert [core.slot_pointer(e) for e in range(4)] == [0] * 4
    assert core.pending() == [] and core.running() == []
    feed(core, sounding(2, 0)[10:])
    feed(core, sounding(1, 2))
    assert core.valid_mask(0) == 0 and core.valid_mask(1) == 0

    # round robin starts again at entry 0
    core.commit(Config(user_map=[(True, 1), (True, 2), (False, 0), (False, 0)]))
    feed(core, sounding(2, 3))
    feed(core, sounding(1, 3))
    assert core.pending() == [0, 1]
    assert core.valid_mask(0) == 0x0001 and core.slot_pointer(0) == 1


# ------------------------------------------------------------------------------
# Commit under load
# ------------------------------------------------------------------------------

def test_requested_commit_starts_no_transform():
    core = mapped_core((True, 0), (True, 1), (True, 2), (True, 3))
    for user in range(4):
        feed(core, sounding(user, 0))
    assert core.start_transform() == 0

    # the request is seen while entry 0 runs and the others are pending
    cfg = Config(user_map=[(True, 0), (True, 1), (True, 9), (True, 3)],
                 gain=0x0080, window=HANN)
    core.request_commit(cfg)
    with pytest.raises(DcpError):
        core.apply_commit()
    for user in range(4):
        feed(core, sounding(user, 1)[:1])
    core.finish_transform(0)
    assert core.start_transform() is None

    # soundings go on and keep every entry pending
    feed(core, sounding(0, 2))
    for user in range(1, 4):
        feed(core, sounding(user, 2)[:1])
    assert core.pending() == [1, 2, 3, 0]
    assert core.start_transform() is None

    # the apply clears only the changed entry, and the others run under the new copy
    core.apply_commit()
    assert core.config == cfg
    assert core.pending() == [1, 3, 0]
    assert core.overrun == [True, True, False, True]
    assert core.start_transform() == 1
    history = {0: functools.partial(rotating_sample, 0)}
    assert core.transform_bin(1, 30) == expected_bin(history, 0, 0x0001, 30, cfg)
    core.finish_transform(1)


def test_one_commit_request_at_a_time():
    core = mapped_core((True, 0))
    core.request_commit(core.config.copy())
    with pytest.raises(DcpError):
        core.request_commit(core.config.copy())
    with pytest.raises(DcpError):
        core.commit(core.config.copy())
    core.apply_commit()
    with pytest.raises(DcpError):
        core.apply_commit()


def test_core_reset_drops_a_commit_request():
    core = mapped_core((True, 0))
    core.request_commit(Config(user_map=[(True, 5), (False, 0), (False, 0), (False, 0)]))
    core.reset()
    core.commit(Config(user_map=[(True, 0), (False, 0), (False, 0), (False, 0)]))
    feed(core, sounding(0, 0))
    assert core.start_transform() == 0


# ------------------------------------------------------------------------------
# Shadowed entries
# ------------------------------------------------------------------------------

def test_shadowed_and_uncovered_entry_loses_its_history():
    a = 13
    core = mapped_core((True, 1), (False, 0), (True, a))
    for s in range(4):
        feed(core, sounding(a, s))
        assert run_transform(core) == 2
    assert core.valid_mask(2) == 0x000F and core.slot_pointer(2) == 4

    # entry 0 takes user a over, and entry 2 is cleared
    core.commit(Config(user_map=[(True, a), (False, 0), (True, a), (False, 0)]))
    assert core.valid_mask(2) == 0 and core.slot_pointer(2) == 0
    for s in range(4, 8):
        feed(core, sounding(a, s))
        assert run_transform(core) == 0
    assert core.valid_mask(0) == 0x000F and core.valid_mask(2) == 0

    # entry 0 leaves user a, and entry 2 starts again with an empty history
    core.commit(Config(user_map=[(True, 1), (False, 0), (True, a), (False, 0)]))
    assert core.valid_mask(2) == 0 and core.slot_pointer(2) == 0
    feed(core, sounding(a, 8))
    assert core.valid_mask(2) == 0x0001 and core.slot_pointer(2) == 1
    assert core.start_transform() == 2
    history = {0: functools.partial(rotating_sample, 8)}
    for b in (0, 201):
        assert core.transform_bin(2, b) == expected_bin(history, 0, 0x0001, b, core.config)
    core.finish_transform(2)


def test_shadowing_clears_pending_transform_and_overrun():
    core = mapped_core((True, 1), (True, 2), (True, 3))
    for user in (1, 2, 3):
        feed(core, sounding(user, 0))
        feed(core, sounding(user, 1)[:1])
    feed(core, sounding(2, 1)[1:])
    assert core.pending() == [0, 1, 2]
    assert core.overrun == [True, True, True, False]
    opened = core.entries[2].pending

    # entry 1 is shadowed by entry 0 and entry 3 is enabled on user 2 as well
    core.commit(Config(user_map=[(True, 2), (True, 2), (True, 3), (True, 2)]))
    assert core.pending() == [2]
    assert core.entries[2].pending == opened
    assert core.overrun == [False, False, True, False]
    assert [core.valid_mask(e) for e in range(4)] == [0, 0, 0x0001, 0]
    assert [core.slot_pointer(e) for e in range(4)] == [0, 0, 2, 0]


def test_entries_that_keep_their_beats_are_unchanged():
    a = 21
    core = mapped_core((True, 5), (False, 0), (True, a), (True, 4))
    for user in (a, 4):
        feed(core, sounding(user, 0))
        run_transform(core)

    # disabled lower entries with the same user shadow nothing
    core.commit(Config(user_map=[(False, a), (False, a), (True, a), (True, 4)]))
    assert [core.valid_mask(e) for e in range(4)] == [0, 0, 0x0001, 0x0001]

    # a higher entry with the same user changes only itself
    core.commit(Config(user_map=[(False, a), (False, a), (True, a), (True, a)]))
    assert [core.valid_mask(e) for e in range(4)] == [0, 0, 0x0001, 0]
    feed(core, sounding(a, 1))
    assert core.valid_mask(2) == 0x0003 and core.slot_pointer(2) == 2
