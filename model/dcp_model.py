# ==============================================================================
# dcp_model.py
# Bit-exact reference model of the Doppler channel predictor
# ==============================================================================

import math
from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Sizes and reset values
# ------------------------------------------------------------------------------

ENTRIES     = 4
USERS       = 32
BINS        = 256
SLOTS       = 16
TAPS        = 16
POINTS      = 64
PAIRS       = 128
PHASE_STEPS = 512
HORIZONS    = 4

WINDOW_RESET   = [0x7FFF] * TAPS
GAIN_RESET     = 0x0100
HORIZONS_RESET = [1, 2, 3, 4]
USER_MAP_RESET = [(False, 0)] * ENTRIES


def sat16(value):
    return max(-32768, min(32767, value))


def to_int16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def _check_int16(value, what):
    if not isinstance(value, int) or not -32768 <= value <= 32767:
        raise ValueError(f"{what} {value!r} is not an int16")


def _check_sample(sample, what):
    if not isinstance(sample, tuple) or len(sample) != 2:
        raise ValueError(f"{what} {sample!r} is not an (I, Q) pair")
    _check_int16(sample[0], what)
    _check_int16(sample[1], what)


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

@dataclass
class Config:
    window:   list = field(default_factory=lambda: list(WINDOW_RESET))
    gain:     int  = GAIN_RESET
    horizons: list = field(default_factory=lambda: list(HORIZONS_RESET))
    user_map: list = field(default_factory=lambda: list(USER_MAP_RESET))

    def __post_init__(self):
        self.window = list(self.window)
        self.horizons = list(self.horizons)
        self.user_map = [tuple(entry) for entry in self.user_map]
        if len(self.window) != TAPS:
            raise ValueError("window needs 16 taps")
        for tap in self.window:
            _check_int16(tap, "window tap")
        if not isinstance(self.gain, int) or not 0 <= self.gain <= 0xFFFF:
            raise ValueError(f"gain {self.gain!r} is not 16-bit unsigned")
        if len(self.horizons) != HORIZONS:
            raise ValueError("four horizons needed")
        for horizon in self.horizons:
            if not isinstance(horizon, int) or not 0 <= horizon <= 15:
                raise ValueError(f"horizon {horizon!r} outside 0..15")
        if len(self.user_map) != ENTRIES:
            raise ValueError("four user map entries needed")
        for enable, user in self.user_map:
            if not isinstance(enable, bool):
                raise ValueError(f"enable {enable!r} is not a bool")
            if not isinstance(user, int) or not 0 <= user < USERS:
                raise ValueError(f"user {user!r} outside 0..31")

    @classmethod
    def reset(cls):
        return cls()

    def copy(self):
        return Config(self.window, self.gain, self.horizons, self.user_map)

    def registers(self):
        """Register words at their APB byte addresses."""
        words = {
            0x00C: self.gain,
            0x010: sum(horizon << (4 * i) for i, horizon in enumerate(self.horizons)),
            0x014: sum(((0x80 if enable else 0) | user) << (8 * e)
                       for e, (enable, user) in enumerate(self.user_map)),
        }
        for t, tap in enumerate(self.window):
            words[0x040 + 4 * t] = tap & 0xFFFF
        return words


# ------------------------------------------------------------------------------
# Twiddle and phase tables
# ------------------------------------------------------------------------------

# Exact entries hold the full-scale value (2048 or 32768), which the ROMs
# cannot store. The datapath applies them by passing, swapping or negating.
EXACT_TWIDDLES = (0, 16, 32, 48)
EXACT_PHASES   = (0, 128, 256, 384)

_UNIT = {0: (1, 0), 1: (0, 1), 2: (-1, 0), 3: (0, -1)}


def _rounded_table(steps, scale, exact):
    table = []
    for n in range(steps):
        if n in exact:
            cosine, sine = _UNIT[n * 4 // steps]
            table.append((cosine * scale, sine * scale))
        else:
            angle = 2 * math.pi * n / steps
            table.append((math.floor(scale * math.cos(angle) + 0.5),
                          math.floor(scale * math.sin(angle) + 0.5)))
    return table


TWIDDLE_TABLE = _rounded_table(POINTS, 2048, EXACT_TWIDDLES)
PHASE_TABLE   = _rounded_table(PHASE_STEPS, 32768, EXACT_PHASES)


def twiddle(n):
    if not isinstance(n, int) or not 0 <= n < POINTS:
        raise ValueError(f"twiddle index {n!r} outside 0..63")
    return TWIDDLE_TABLE[n]


def phase(p):
    if not isinstance(p, int) or not 0 <= p < PHASE_STEPS:
        raise ValueError(f"phase index {p!r} outside 0..511")
    return PHASE_TABLE[p]


# ------------------------------------------------------------------------------
# Window and DFT
# ------------------------------------------------------------------------------

def windowed_tap(x, w):
    _check_sample(x, "sample")
    _check_int16(w, "window tap")
    return (sat16((x[0] * w + (1 << 14)) >> 15),
            sat16((x[1] * w + (1 << 14)) >> 15))


# Twiddles of every (k, t) product, so the DFT loop does no index arithmetic
_DFT_TWIDDLES = [[TWIDDLE_TABLE[(t * k) % POINTS] for t in range(TAPS)]
                 for k in range(POINTS)]


def dft(taps):
    if len(taps) != TAPS:
        raise ValueError("DFT needs 16 taps")
    for tap in taps:
        _check_sample(tap, "windowed tap")

    outputs = []
    for k in range(POINTS):
        real = 0
        imag = 0
        for (yi, yq), (cosine, sine) in zip(taps, _DFT_TWIDDLES[k]):
            real += yi * cosine + yq * sine
            imag += yq * cosine - yi * sine
        xi = (real + (1 << 11)) >> 12
        xq = (imag + (1 << 11)) >> 12
        assert -(1 << 19) <= xi < (1 << 19) and -(1 << 19) <= xq < (1 << 19)
        outputs.append((xi, xq))
    return outputs


# ------------------------------------------------------------------------------
# Peak search
# ------------------------------------------------------------------------------

def magnitudes(spectrum):
    return [xi * xi + xq * xq for xi, xq in spectrum]


def interpolate(m_below, m_peak, m_above):
    numerator = m_above - m_below
    denominator = 2 * m_peak - m_below - m_above
    assert denominator > 0
    return (8 * numerator + denominator) // (2 * denominator)


def find_peaks(spectrum):
    if len(spectrum) != POINTS:
        raise ValueError("peak search needs 64 DFT outputs")
    m = magnitudes(spectrum)

    maxima = []
    for k in range(POINTS):
        below = m[(k - 1) % POINTS]
        above = m[(k + 1) % POINTS]
        if m[k] > below and m[k] >= above:
            maxima.append(k)
    maxima.sort(key=lambda k: (-m[k], k))

    # second peak only when dominant: window sidelobes stay below 1/8 in M
    if len(maxima) > 1 and 8 * m[maxima[1]] < m[maxima[0]]:
        maxima = maxima[:1]

    peaks = []
    for k in maxima[:2]:
        d = interpolate(m[(k - 1) % POINTS], m[k], m[(k + 1) % POINTS])
        peaks.append((k, d, spectrum[k]))
    return peaks


# ------------------------------------------------------------------------------
# Predictor
# ------------------------------------------------------------------------------

def phase_index(k, d, h):
    if not 0 <= k < POINTS or not -4 <= d <= 4 or not 0 <= h <= 15:
        raise ValueError(f"peak ({k}, {d}) or horizon {h} out of range")
    return ((16 * k * (h + 15) + d * (2 * h + 15) + 1) // 2) % PHASE_STEPS


def rotate(x, p):
    cosine, sine = phase(p)
    return (x[0] * cosine - x[1] * sine,
            x[0] * sine + x[1] * cosine)


def apply_gain(v, gain):
    """O = sat16((V G + 2^10) >> 11), and whether sat16 clamped it."""
    scaled = (v * gain + (1 << 10)) >> 11
    value = sat16(scaled)
    return value, value != scaled


def predict_clamped(peaks, horizons, gain):
    if len(peaks) > 2:
        raise ValueError("at most two peaks")
    outputs = []
    clamped = False
    for h in horizons:
        total_i = 0
        total_q = 0
        for k, d, x in peaks:
            zi, zq = rotate(x, phase_index(k, d, h))
            total_i += zi
            total_q += zq
        oi, clamped_i = apply_gain((total_i + (1 << 14)) >> 15, gain)
        oq, clamped_q = apply_gain((total_q + (1 << 14)) >> 15, gain)
        outputs.append((oi, oq))
        clamped = clamped or clamped_i or clamped_q
    return outputs, clamped


def predict(peaks, horizons, gain):
    return predict_clamped(peaks, horizons, gain)[0]


def predict_bin_clamped(samples, valid, cfg):
    if len(samples) != TAPS or len(valid) != TAPS:
        raise ValueError("a bin has 16 samples and 16 valid flags")
    taps = []
    for sample, present, w in zip(samples, valid, cfg.window):
        _check_sample(sample, "sample")
        taps.append(windowed_tap(sample if present else (0, 0), w))
    return predict_clamped(find_peaks(dft(taps)), cfg.horizons, cfg.gain)


def predict_bin(samples, valid, cfg):
    return predict_bin_clamped(samples, valid, cfg)[0]


# ------------------------------------------------------------------------------
# Chain beats
# ------------------------------------------------------------------------------

def pack_sample(i, q):
    _check_int16(i, "I")
    _check_int16(q, "Q")
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_sample(word):
    return (to_int16(word >> 16), to_int16(word))


def _check_user(user):
    if not isinstance(user, int) or not 0 <= user < USERS:
        raise ValueError(f"user {user!r} outside 0..31")


def sounding_beats(user, samples256, tag_low=0):
    _check_user(user)
    if len(samples256) != BINS:
        raise ValueError("a sounding has 256 samples")
    if not 0 <= tag_low <= 0xF:
        raise ValueError("tag bits 3:0 take 0..15")
    beats = []
    for pair in range(PAIRS):
        tag = (user << 11) | (pair << 4) | tag_low
        data = (pack_sample(*samples256[2 * pair])
                | pack_sample(*samples256[2 * pair + 1]) << 32)
        beats.append((tag, data))
    return beats


def prediction_beats(user, bin, outputs4):
    _check_user(user)
    if not 0 <= bin < BINS:
        raise ValueError(f"bin {bin!r} outside 0..255")
    if len(outputs4) != HORIZONS:
        raise ValueError("a bin has four outputs")
    beats = []
    for beat in range(2):
        tag = (user << 11) | (bin << 3) | (beat << 2)
        data = (pack_sample(*outputs4[2 * beat])
                | pack_sample(*outputs4[2 * beat + 1]) << 32)
        beats.append((tag, data))
    return beats


# ------------------------------------------------------------------------------
# Core behaviour at beat and transform events
# ------------------------------------------------------------------------------

class DcpError(Exception):
    pass


def owners(user_map):
    """Entries that take their user's beats: enabled and not shadowed by a lower entry."""
    taken = set()
    result = []
    for enable, user in user_map:
        result.append(enable and user not in taken)
        if enable:
            taken.add(user)
    return result


class _Entry:
    def __init__(self):
        self.clear()

    def clear(self):
        self.open = False
        self.expected = 0
        self.gather = None
        self.dropping = False
        self.pointer = 0
        self.valid = 0
        self.overrun = False
        self.saturated = False
        self.pending = None
        self.running = None


class DcpCore:
    def __init__(self):
        # SRAM contents survive a reset but are never read before written
        self.history = [[[None] * BINS for _ in range(SLOTS)]
                        for _ in range(ENTRIES)]
        self.reset()

    def reset(self):
        self.config = Config.reset()
        self.entries = [_Entry() for _ in range(ENTRIES)]
        self.last_started = ENTRIES - 1
        self.request = None

    # --------------------------------------------------------------------------
    # Configuration
    # --------------------------------------------------------------------------

    def request_commit(self, cfg, clear_overrun=False):
        if not isinstance(cfg, Config):
            raise DcpError("commit needs a Config")
        if self.request is not None:
            raise DcpError("a commit is already requested")
        self.request = (cfg.copy(), clear_overrun)

    def _check_no_transform_runs(self):
        running = self.running()
        if running:
            raise DcpError(f"commit while entries {running} run a transform")

    def apply_commit(self):
        if self.request is None:
            raise DcpError("no commit requested")
        self._check_no_transform_runs()

        # Pending transforms stay and run under the new copy, unless their
        # entry changes. An entry also changes when a lower entry starts or
        # stops shadowing it.
        cfg, clear_overrun = self.request
        old_owners = owners(self.config.user_map)
        new_owners = owners(cfg.user_map)
        for e, entry in enumerate(self.entries):
            if cfg.user_map[e] != self.config.user_map[e] or new_owners[e] != old_owners[e]:
                entry.clear()
            if clear_overrun:
                entry.overrun = False
                entry.saturated = False
        self.config = cfg
        self.request = None

    def commit(self, cfg, clear_overrun=False):
        self._check_no_transform_runs()
        self.request_commit(cfg, clear_overrun)
        self.apply_commit()

    # --------------------------------------------------------------------------
    # Ingest
    # --------------------------------------------------------------------------

    def match(self, user):
        for e, (enable, mapped) in enumerate(self.config.user_map):
            if enable and mapped == user:
                return e
        return None

    def busy(self, e):
        entry = self.entries[e]
        return entry.pending is not None or entry.running is not None

    def _break_off(self, entry):
        entry.open = False
        entry.gather = None
        entry.pointer = (entry.pointer + 1) % SLOTS

    def beat(self, tag, data):
        if not 0 <= tag <= 0xFFFF or not 0 <= data < (1 << 64):
            raise DcpError(f"beat ({tag:#x}, {data:#x}) out of range")
        e = self.match(tag >> 11)
        if e is None:
            return
        entry = self.entries[e]
        pair = (tag >> 4) & 0x7F

        # pair 0: drop or open
        if pair == 0:
            if entry.open:
                self._break_off(entry)
            entry.valid &= ~(1 << entry.pointer)
            if self.busy(e):
                entry.overrun = True
                entry.dropping = True
                entry.pointer = (entry.pointer + 1) % SLOTS
                return
            entry.dropping = False
            entry.open = True
            entry.expected = 1
            entry.gather = data
            return

        if not entry.open or entry.dropping:
            return
        if pair != entry.expected:
            self._break_off(entry)
            return

        # accepted pair
        if pair % 2 == 0:
            entry.gather = data
        else:
            base = 2 * (pair - 1)
            word = (data << 64) | entry.gather
            bins = self.history[e][entry.pointer]
            for offset in range(4):
                bins[base + offset] = unpack_sample(word >> (32 * offset))
        entry.expected += 1

        if pair == PAIRS - 1:
            entry.valid |= 1 << entry.pointer
            entry.pending = (entry.pointer, entry.valid)
            entry.pointer = (entry.pointer + 1) % SLOTS
            entry.open = False
            entry.gather = None

    # --------------------------------------------------------------------------
    # Transforms
    # --------------------------------------------------------------------------

    def pending(self):
        order = [(self.last_started + 1 + i) % ENTRIES for i in range(ENTRIES)]
        return [e for e in order if self.entries[e].pending is not None]

    def running(self):
        return [e for e, entry in enumerate(self.entries) if entry.running is not None]

    def start_transform(self):
        """No transform starts while a commit request waits to be applied."""
        candidates = self.pending()
        if not candidates or self.request is not None:
            return None
        e = candidates[0]
        entry = self.entries[e]
        entry.running = entry.pending
        entry.pending = None
        self.last_started = e
        return e

    def _running_entry(self, e):
        if not isinstance(e, int) or not 0 <= e < ENTRIES:
            raise DcpError(f"entry {e!r} outside 0..3")
        entry = self.entries[e]
        if entry.running is None:
            raise DcpError(f"entry {e} has no running transform")
        return entry

    def transform_bin(self, e, bin):
        entry = self._running_entry(e)
        newest, mask = entry.running
        samples = []
        valid = []
        for t in range(TAPS):
            slot = (newest + 1 + t) % SLOTS
            present = bool(mask >> slot & 1)
            sample = self.history[e][slot][bin] if present else (0, 0)
            if sample is None:
                raise DcpError(f"entry {e} slot {slot} bin {bin} read before written")
            samples.append(sample)
            valid.append(present)
        outputs, clamped = predict_bin_clamped(samples, valid, self.config)
        entry.saturated = entry.saturated or clamped
        return outputs

    def transform_beats(self, e):
        self._running_entry(e)
        user = self.config.user_map[e][1]
        beats = []
        for bin in range(BINS):
            beats += prediction_beats(user, bin, self.transform_bin(e, bin))
        return beats

    def finish_transform(self, e):
        self._running_entry(e).running = None

    # --------------------------------------------------------------------------
    # Status
    # --------------------------------------------------------------------------

    @property
    def overrun(self):
        return [entry.overrun for entry in self.entries]

    @property
    def saturated(self):
        return [entry.saturated for entry in self.entries]

    def valid_mask(self, e):
        return self.entries[e].valid

    def slot_pointer(self, e):
        return self.entries[e].pointer
