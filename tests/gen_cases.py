#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py
# Testbench scripts with expected predictions from the model
# ==============================================================================

import argparse
import copy
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.dcp_model import (BINS, PAIRS, SLOTS, TAPS, WINDOW_RESET, Config, DcpCore, dft,  # noqa: E402
                             find_peaks, sounding_beats, windowed_tap)

CASES = ROOT / "tests" / "cases"
output_folder = CASES

# ------------------------------------------------------------------------------
# Script operations (one 128-bit word a line)
# ------------------------------------------------------------------------------

OP_END          = 0x00
OP_SOUND        = 0x01
OP_IDLE         = 0x02
OP_EXPECT       = 0x03
OP_ORDER        = 0x04
OP_WAIT_USER    = 0x05
OP_WAIT_DRAIN   = 0x06
OP_WRITE        = 0x07
OP_READ         = 0x08
OP_POLL         = 0x09
OP_RESET        = 0x0A
OP_COMMIT_RESET = 0x0D
OP_COMMIT_BEAT  = 0x0E
OP_WAIT_ANY     = 0x0F
OP_GROUP        = 0x10
OP_MARK         = 0x11
OP_UPSTREAM     = 0x12
OP_QUEUE_FULL   = 0x13
OP_LATENCY      = 0x14
OP_FLUSH        = 0x15
OP_WATCHDOG     = 0x16
OP_NOTE         = 0x17
OP_WAIT_BEAT    = 0x18
OP_COMMIT_END   = 0x19
OP_CHAIN_CUT    = 0x1A
OP_APB_CUT      = 0x1B
OP_STATUS_CUT   = 0x1C
OP_OVERRUN_CUT  = 0x1D
OP_COMMIT_WATCH = 0x1E
OP_COMMIT_JOIN  = 0x1F
OP_STATUS_RISE  = 0x20
OP_COMMIT_LONGEST = 0x21

RESET_CORE      = 0x01
RESET_APB       = 0x02
RESET_POWER_ON  = 0x04
RESET_RANDOM    = 0x08
RESET_WRITE     = 0x10
RESET_PROBES    = 0x20
RESET_READ      = 0x40
RESET_POWER_CHECK = 0x80

OVERRUN_LATE_READ = 0x100

ADDR_ID       = 0x000
ADDR_CONTROL  = 0x004
ADDR_STATUS   = 0x008
ADDR_GAIN     = 0x00C
ADDR_HORIZONS = 0x010
ADDR_USER_MAP = 0x014
ADDR_WINDOW   = 0x040
CONFIG_ADDRESSES = [ADDR_GAIN, ADDR_HORIZONS, ADDR_USER_MAP] + [ADDR_WINDOW + 4 * t for t in range(TAPS)]

ID_VALUE       = 0x44435001
COMMIT_PENDING = 0x01
CORE_UP        = 0x02
BUSY           = 0x04
SATURATED      = 0xF00

RESET_NS    = 40
PROBE_USER  = 31
PROBE_TAG   = PROBE_USER << 11

# Timing bounds in clk cycles (740.7 ps) used to keep the stimulus unambiguous;
# a transform takes 256 bins of 112 (10 lanes) to 128 (8 lanes) cycles
TRANSFORM_MIN  = 256 * 112
TRANSFORM_MAX  = 256 * 128
LATENCY_SLACK  = 2000

# COMMIT_PENDING stays high for at most 29,091 cycles and 80 ns at 10 lanes
# (interface document, section 3.2). The watch reads STATUS back to back and
# sees the fall up to 45 ns late, so its bound adds 125 ns in cycles.
COMMIT_BOUND   = 29091 + 169
APB_MIN        = 27
APB_MAX        = 60
GUARD          = 500

# Commit against a transform that starts right behind another: the trigger
# beat of entry 0's bin and the pclk edges from it to the COMMIT write. The
# longest watch of the sweep must exceed the bound without the two bins
# (28,867 cycles and 80 ns), or the sweep missed the case.
BEHIND_BIN        = 251
BEHIND_PCLK_EDGES = list(range(8, 15))
BEHIND_LONGEST    = 28867 + 108 + 1

# APB reset in clk cycles from the predicted edge of the last own beat of a
# busy stretch, so that the next pclk edge falls before, inside or after the
# staging window of a waiting COMMIT
DISCARD_OFFSET = -10
DISCARD_LAGS   = 16
NEIGHBOR_USERS = (12, 13)

# Flags set against the status handshake at steps of 11 clk cycles, so that
# the trials cover more than one round of it (about 81 cycles)
OVERRUN_TRIALS = 8
OVERRUN_STEP   = 11

# Doppler paths of the steady run's users, in bins of the 64-point transform
STEADY_DOPPLER = [(3.25,), (-5.5, 11.0), (17.625,), (-2.0, -23.375)]

# Saturation run. With one valid slot, the reset window and these horizons,
# GAIN 0x1000 doubles the newest sample at horizon 0. Entry 0 then clamps in
# every way, entry 2 only in Q below -32768 on beat 0, entry 3 only in I above
# 32767 on beat 1, and entry 1 never. The run checks this against the model.
SATURATION_GAIN     = 0x1000
SATURATION_HORIZONS = [0, 3, 7, 12]
STRONG_STATICS      = [(-32000, 32000), (20000, 0), (20000, -18000), (0, 20000), (-20000, 18000), (0, 0)]
Q_LOW_STATIC        = (-14000, -16000)
I_HIGH_STATIC       = (-14000, -14000)


class Ambiguous(Exception):
    pass


# ------------------------------------------------------------------------------
# Sample sets
# ------------------------------------------------------------------------------

def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def tone(amplitude, frequency, phase0, time):
    angle = 2 * math.pi * frequency * time / 64 + phase0
    return (clamp16(amplitude * math.cos(angle)), clamp16(amplitude * math.sin(angle)))


class Signal:
    """One user's 256 bins, each a function of the sounding's time index."""

    def __init__(self, bins):
        self.bins = bins

    def sounding(self, time):
        return [bin_(time) for bin_ in self.bins]


def tone_bin(amplitude, frequency, phase0):
    return lambda time: tone(amplitude, frequency, phase0, time)


def sum_bin(*parts):
    def sample(time):
        values = [part(time) for part in parts]
        return (clamp16(sum(v[0] for v in values)), clamp16(sum(v[1] for v in values)))
    return sample


def static_bin(i, q):
    return lambda time: (i, q)


def noise_bin(seed, scale):
    def sample(time):
        local = random.Random(seed * 1000 + time)
        return (clamp16(local.gauss(0, scale)), clamp16(local.gauss(0, scale)))
    return sample


def uniform_bin(seed):
    def sample(time):
        local = random.Random(seed * 7919 + time)
        return (local.randint(-32768, 32767), local.randint(-32768, 32767))
    return sample


def realistic_signal(seed):
    """Two-path Doppler channels with noise, as a sounding sees them."""
    rng = random.Random(seed)
    bins = []
    for b in range(BINS):
        amplitude = rng.uniform(1500, 9000)
        first = tone_bin(amplitude, rng.uniform(-6, 6), rng.uniform(0, 2 * math.pi))
        second = tone_bin(amplitude * rng.uniform(0.1, 0.6), rng.uniform(-20, 20), rng.uniform(0, 2 * math.pi))
        bins.append(sum_bin(first, second, noise_bin(seed * 256 + b, 300)))
    return Signal(bins)


def doppler_signal(seed, frequencies):
    """A user at one speed: every bin carries the same Doppler paths, each with
    its own amplitude and phase, plus noise."""
    rng = random.Random(seed)
    bins = []
    for b in range(BINS):
        amplitude = rng.uniform(2000, 9000)
        parts = []
        for index, frequency in enumerate(frequencies):
            scale = 1.0 if index == 0 else rng.uniform(0.5, 0.8)
            parts.append(tone_bin(amplitude * scale, frequency, rng.uniform(0, 2 * math.pi)))
        parts.append(noise_bin(seed * 256 + b, 200))
        bins.append(sum_bin(*parts))
    return Signal(bins)


OFF_GRID = [(0, -1), (0, -2), (0, -3), (0, -4), (0, 1), (0, 2), (0, 3), (0, 4),
            (63, -1), (63, -2), (63, 3), (63, 4), (2, 0), (5, 4), (5, -4), (1, -3),
            (31, 4), (32, -4), (32, 3), (16, 2), (47, -2), (62, 1), (1, -1), (8, 3)]

C2_SAMPLE = (8192, 4096)


def arithmetic_signal(seed):
    """Per-bin edge cases: every on-grid bin, off-grid and k = 0 tones, two tones,
    statics, zeros, full scale and noise."""
    rng = random.Random(seed)
    bins = []
    for k in range(64):
        bins.append(tone_bin(12000, k, rng.uniform(0, 2 * math.pi)))
    for index in range(32):
        k, d = OFF_GRID[index % len(OFF_GRID)]
        amplitude = 12000 if index < len(OFF_GRID) else 20000
        bins.append(tone_bin(amplitude, k + d / 8, rng.uniform(0, 2 * math.pi)))
    for _ in range(32):
        bins.append(sum_bin(tone_bin(9000, rng.uniform(0, 64), rng.uniform(0, 6.3)),
                            tone_bin(5000, rng.uniform(0, 64), rng.uniform(0, 6.3))))
    statics = [C2_SAMPLE, C2_SAMPLE, (-8192, -4096), (32767, 32767), (-32768, -32768), (-32768, 32767),
               (32767, -32768), (1, 0), (0, -1), (-1, -1), (100, -100), (C2_SAMPLE[1], C2_SAMPLE[0]),
               (16384, 0), (0, 16384), (-16384, 0), (12345, -23456)]
    for i, q in statics:
        bins.append(static_bin(i, q))
    for _ in range(8):
        bins.append(static_bin(0, 0))
    for index in range(16):
        if index < 8:
            bins.append(tone_bin(46341, index * 8 + 0.5, 0.3 * index))
        else:
            bins.append(lambda time, index=index: ((-32768, -32768) if (time + index) % 2 else (32767, 32767)))
    for index in range(24):
        bins.append(sum_bin(tone_bin(6000, rng.uniform(-32, 32), rng.uniform(0, 6.3)),
                            noise_bin(seed * 100 + index, 2000)))
    for index in range(64):
        bins.append(uniform_bin(seed * 1000 + index))
    assert len(bins) == BINS
    return Signal(bins)


def clamp_signal(seed, statics, scale):
    """Statics on every eighth bin and low noise on the others. The last bin
    carries a static too, since its outputs leave while the next transform's
    first bin is already in the peak search."""
    bins = []
    for b in range(BINS):
        if b % 8 == 7:
            bins.append(static_bin(*statics[(b // 8) % len(statics)]))
        else:
            bins.append(noise_bin(seed * 256 + b, scale))
    return Signal(bins)


def hann_window():
    return [clamp16(32767 * math.sin(math.pi * (t + 0.5) / TAPS) ** 2) for t in range(TAPS)]


def unity_gain(window):
    return min(0xFFFF, max(0, round(4096 / (sum(window) / 32768))))


def user_map(*entries):
    table = [(False, 0)] * 4
    for e, user in entries:
        table[e] = (True, user)
    return table


# ------------------------------------------------------------------------------
# Script builder
# ------------------------------------------------------------------------------

class Transform:
    def __init__(self, entry, user, start_low, start_high, beats):
        self.entry = entry
        self.user = user
        self.start_low = start_low
        self.start_high = start_high
        self.beats = beats

    @property
    def finish_low(self):
        return self.start_low + TRANSFORM_MIN

    @property
    def finish_high(self):
        return self.start_high + TRANSFORM_MAX + LATENCY_SLACK


class Script:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.lines = []
        self.core = DcpCore()
        self.programmed = Config.reset()
        self.core_up = False
        self.segment = 0
        self.group = 0
        self.low = 0
        self.high = 0
        self.running = None
        self.deferred = None
        self.apb_pending = False
        self.stall = 0
        self.density = 0
        self.emitted_user = {}
        self.emitted_segment = 0
        self.transforms = 0
        self.last_beats = {}
        self.tag_emitted = {}

    # --------------------------------------------------------------------------
    # Lines
    # --------------------------------------------------------------------------

    def emit(self, op, a=0, b=0, c=0, d=0):
        assert 0 <= a < 1 << 24 and 0 <= b < 1 << 16 and 0 <= c < 1 << 16 and 0 <= d < 1 << 64
        self.lines.append(f"{op:02x}{a:06x}{b:04x}{c:04x}{d:016x}")

    def note(self, text):
        data = int.from_bytes(text[:8].encode().ljust(8, b"\0"), "big")
        self.emit(OP_NOTE, d=data)

    def advance(self, low, high=None):
        self.low += low
        self.high += low if high is None else high
        if self.running is None:
            self.low = self.high

    # --------------------------------------------------------------------------
    # Transform timeline
    # --------------------------------------------------------------------------

    def settle(self, what):
        """Finish transforms that have surely ended; refuse an event that may
        fall on either side of a transform's end."""
        while self.running is not None:
            if self.running.finish_high + self.stall < self.low:
                self.finish_running()
            elif self.high < self.running.finish_low:
                return
            else:
                raise Ambiguous(f"{self.name}: {what} may fall on either side of the end of the transform "
                                f"of user {self.running.user} (clock {self.low}..{self.high}, end "
                                f"{self.running.finish_low}..{self.running.finish_high + self.stall})")

    def start_pending(self, low, high):
        if self.running is not None:
            return
        entry = self.core.start_transform()
        if entry is None:
            return
        user = self.core.config.user_map[entry][1]
        beats = self.core.transform_beats(entry)
        self.expect(user, beats)
        self.emit(OP_ORDER, a=self.segment, b=user)
        self.running = Transform(entry, user, low, high, beats)
        self.last_beats[user] = beats
        self.transforms += 1

    def expect(self, user, beats, group=0):
        for tag, data in beats:
            self.emit(OP_EXPECT, a=self.segment, b=tag, c=group, d=data)
        if group == 0:
            self.emitted_user[user] = self.emitted_user.get(user, 0) + len(beats)
            self.emitted_segment += len(beats)
            for tag, _ in beats:
                key = (self.segment, tag)
                self.tag_emitted[key] = self.tag_emitted.get(key, 0) + 1

    def finish_running(self):
        """A waiting commit is applied once the running transform has drained,
        ahead of any pending transform, which then runs under the new copy."""
        done = self.running
        self.core.finish_transform(done.entry)
        self.running = None
        self.apply_deferred(start=False)
        self.start_pending(done.finish_low, done.finish_high + self.stall)
        return done

    def synchronize(self, last):
        """A wait ends a few cycles after the transform's end, so later events are
        timed from there; a transform that started at that end is rebased too."""
        self.high = max(self.high, last.finish_high + self.stall) + 100
        self.low = self.high
        if self.running is not None:
            self.running.start_low = self.high - 300
            self.running.start_high = self.high

    def wait_user(self, user):
        """Wait for every transform of the user that has started or is pending."""
        last = None
        while self.running is not None:
            pending_users = [self.core.config.user_map[e][1] for e in self.core.pending()]
            if self.running.user != user and user not in pending_users:
                break
            last = self.finish_running()
            if last.user == user and user not in pending_users:
                break
        if last is None:
            raise ValueError(f"{self.name}: no transform of user {user} to wait for")
        timeout = max(self.high, last.finish_high + self.stall) + 100 - self.low + 4 * TRANSFORM_MAX
        self.synchronize(last)
        self.emit(OP_WAIT_USER, a=min(timeout, (1 << 24) - 1), b=user, d=self.emitted_user[user])

    def wait_drain(self):
        last = None
        while self.running is not None:
            last = self.finish_running()
        timeout = 4 * TRANSFORM_MAX
        if last is not None:
            timeout += max(self.high, last.finish_high + self.stall) + 100 - self.low
            self.synchronize(last)
        self.emit(OP_WAIT_DRAIN, a=min(timeout, (1 << 24) - 1), d=self.emitted_segment)

    def wait_beat(self, user, bin_, beat):
        """Wait until a beat of the running transform leaves the east pins. With
        no upstream traffic the beat left the queue as soon as it was written,
        so the transform still has its remaining bins to run."""
        if self.running is None or self.running.user != user:
            raise ValueError(f"{self.name}: user {user} does not run a transform")
        if self.density:
            raise Ambiguous(f"{self.name}: upstream traffic may hold beat {bin_}.{beat} of user {user} in the queue")
        tag = (user << 11) | (bin_ << 3) | (beat << 2)
        count = self.tag_emitted[(self.segment, tag)]
        self.emit(OP_WAIT_BEAT, a=TRANSFORM_MAX + LATENCY_SLACK + self.stall, b=tag, d=count)

        # the queue and both chain stages take a few cycles either way
        remaining = BINS - 1 - bin_
        self.high += 1
        self.low = self.high
        self.running.start_low = self.high + remaining * (TRANSFORM_MIN // BINS) - 40 - TRANSFORM_MIN
        self.running.start_high = self.high + remaining * (TRANSFORM_MAX // BINS) + 40 - TRANSFORM_MAX - LATENCY_SLACK

    # --------------------------------------------------------------------------
    # Chains
    # --------------------------------------------------------------------------

    def beat(self, tag, data, mark=False):
        user = tag >> 11
        entry = self.core.match(user)
        ignored = entry is not None and self.core.entries[entry].dropping and (tag >> 4) & 0x7F != 0
        if entry is not None and not ignored:
            self.settle(f"beat {tag:#06x}")
            if self.deferred is not None and (tag >> 4) & 0x7F == PAIRS - 1:
                raise Ambiguous(f"{self.name}: sounding completes while a commit waits")
        self.emit(OP_SOUND, b=tag, c=1 if mark else 0, d=data)
        self.advance(1)
        self.core.beat(tag, data)
        self.start_pending(self.low, self.high)

    def sound(self, user, samples, tag_low=0, pairs=None, mark=False):
        beats = sounding_beats(user, samples, tag_low)
        for index, pair in enumerate(range(PAIRS) if pairs is None else pairs):
            self.beat(*beats[pair], mark=mark and index == 0)

    def interleave(self, soundings):
        """Soundings of several users, beat by beat."""
        streams = [sounding_beats(user, samples, tag_low) for user, samples, tag_low in soundings]
        for pair in range(PAIRS):
            for stream in streams:
                self.beat(*stream[pair])

    def foreign(self, count, user=None):
        for _ in range(count):
            chosen = self.rng.choice([u for u in range(31) if self.core.match(u) is None]) if user is None else user
            tag = (chosen << 11) | (self.rng.randrange(PAIRS) << 4) | self.rng.randrange(16)
            self.beat(tag, self.rng.getrandbits(64))

    def idle(self, cycles):
        self.emit(OP_IDLE, a=cycles)
        self.advance(cycles)

    def upstream(self, density):
        self.density = density
        self.emit(OP_UPSTREAM, a=density)
        self.advance(1)

    def latency(self):
        self.emit(OP_LATENCY, b=PROBE_TAG | 0x5)
        self.advance(13)

    # --------------------------------------------------------------------------
    # APB
    # --------------------------------------------------------------------------

    def refused(self, address, value):
        word = address & 0xFFC
        if word == ADDR_CONTROL:
            return bool(value & 1) and (self.apb_pending or not self.core_up)
        if word in CONFIG_ADDRESSES:
            return self.apb_pending or not self.core_up
        return False

    def write(self, address, value, expect=None):
        word = address & 0xFFC
        refused = self.refused(address, value) if expect is None else expect
        self.emit(OP_WRITE, b=address, c=1 if refused else 0, d=value)
        self.advance(APB_MIN, APB_MAX)
        if refused:
            return
        if word in CONFIG_ADDRESSES:
            words = self.programmed.registers()
            words[word] = value
            self.programmed = config_from(words)
        if word == ADDR_CONTROL and value & 1:
            self.apb_pending = True
            self.deferred = (self.programmed.copy(), bool(value & 2))
            if self.running is None:
                self.apply_deferred()

    def read(self, address, value, mask=0xFFFFFFFF):
        self.emit(OP_READ, b=address, d=(mask << 32) | (value & mask))
        self.advance(APB_MIN, APB_MAX)

    def poll(self, address, value, mask, high_cycles):
        reads = high_cycles // APB_MIN + 20
        self.emit(OP_POLL, a=min(reads, (1 << 24) - 1), b=address, d=(mask << 32) | (value & mask))
        self.advance(APB_MIN, high_cycles + APB_MAX)

    def program(self, cfg):
        words = cfg.registers()
        current = self.programmed.registers()
        for address in CONFIG_ADDRESSES:
            if words[address] != current[address]:
                self.write(address, words[address])

    def check_programmed(self):
        for address, value in self.programmed.registers().items():
            self.read(address, value)

    def status(self, busy=None, pending=False, saturation=False):
        value = CORE_UP | (COMMIT_PENDING if pending else 0)
        mask = CORE_UP | COMMIT_PENDING | 0xF0
        value |= sum(1 << (4 + e) for e, flag in enumerate(self.core.overrun) if flag)
        if busy is not None:
            mask |= BUSY
            value |= BUSY if busy else 0
        if saturation:
            mask |= SATURATED
            value |= sum(1 << (8 + e) for e, flag in enumerate(self.core.saturated) if flag)
        return value, mask

    def poll_status(self, busy=None, high_cycles=400, saturation=False):
        value, mask = self.status(busy, saturation=saturation)
        self.poll(ADDR_STATUS, value, mask, high_cycles)

    def read_status(self, busy=None, saturation=False):
        value, mask = self.status(busy, saturation=saturation)
        self.read(ADDR_STATUS, value, mask)

    def wait_core_up(self):
        self.poll(ADDR_STATUS, CORE_UP, CORE_UP, 400)
        self.core_up = True

    def apply_deferred(self, start=True):
        if self.deferred is None:
            return
        cfg, clear = self.deferred
        self.deferred = None
        self.core.commit(cfg, clear)
        if start:
            self.start_pending(self.low, self.high)

    def finish_commit(self):
        """The core applies a waiting commit after the running transform; wait
        until COMMIT_PENDING falls."""
        transforms = 1 if self.running is not None else 0
        if self.deferred is not None and self.running is not None:
            self.synchronize(self.finish_running())
        self.apply_deferred()
        self.poll(ADDR_STATUS, 0, COMMIT_PENDING, transforms * (TRANSFORM_MAX + LATENCY_SLACK) + 400)
        self.apb_pending = False

    def commit(self, clear=False):
        self.write(ADDR_CONTROL, 0x3 if clear else 0x1)
        self.finish_commit()

    def configure(self, cfg, clear=False):
        self.program(cfg)
        self.commit(clear)

    # --------------------------------------------------------------------------
    # Resets
    # --------------------------------------------------------------------------

    def reset(self, core=True, apb=True, power_on=False, randomize=False, write=None, probes=True,
              length=RESET_NS, read_status=False, power_check=False):
        flags = (RESET_CORE if core else 0) | (RESET_APB if apb else 0) | (RESET_POWER_ON if power_on else 0)
        flags |= RESET_POWER_CHECK if power_check else 0
        flags |= (RESET_RANDOM if randomize else 0) | (RESET_PROBES if probes else 0)
        address, data = (0, 0) if write is None else write
        if write is not None:
            flags |= RESET_WRITE
        if read_status:
            flags |= RESET_READ
        gain_probe = self.rng.randrange(1, 0x10000)
        gain_now = self.programmed.gain
        self.emit(OP_RESET, a=length, b=address, c=flags, d=(gain_now << 48) | (gain_probe << 32) | data)
        self.advance(length * 1000 // 740 + 2)
        self.apb_pending = False
        if core:
            self.core.reset()
            self.running = None
            self.deferred = None
            self.emit(OP_FLUSH)
            self.segment += 1
            self.emitted_user = {}
            self.emitted_segment = 0
            self.core_up = False
        if apb:
            self.programmed = Config.reset()
            self.deferred = None
        if probes:
            self.advance(6 * APB_MIN, 6 * APB_MAX + 200)
            if core:
                self.wait_core_up()
                restore = self.programmed.gain
                self.emit(OP_WRITE, b=ADDR_GAIN, c=0, d=restore)
                self.advance(APB_MIN, APB_MAX)
            else:
                words = self.programmed.registers()
                words[ADDR_GAIN] = gain_probe
                self.programmed = config_from(words)
        elif core:
            self.wait_core_up()

    # --------------------------------------------------------------------------
    # Special operations
    # --------------------------------------------------------------------------

    def mark(self, which):
        self.emit(OP_MARK, a=which)

    def wait_any(self, count, timeout):
        self.emit(OP_WAIT_ANY, a=timeout, b=count)
        self.advance(0, timeout)

    def check_group(self, group, exactly_one, minimum):
        self.emit(OP_GROUP, a=1 if exactly_one else 2, b=minimum, c=group)

    def new_group(self):
        self.group += 1
        return self.group

    def queue_full(self, minimum=15):
        self.emit(OP_QUEUE_FULL, a=minimum)
        self.advance(minimum + 10)

    def commit_reset(self, core, offset):
        """COMMIT write with a reset of one side at an offset of clk cycles
        from the setup edge; the caller sorts out the outcome."""
        flags = (RESET_CORE if core else 0) | (RESET_APB if not core else 0)
        self.emit(OP_COMMIT_RESET, a=offset, c=flags, d=0x1)
        self.advance(offset + 60, offset + 120)

    def commit_end(self, offset):
        """COMMIT write with an APB reset at an offset of clk cycles from the end
        of the running transform, which the bench predicts from its last bins;
        the caller sorts out the outcome."""
        if self.running is None:
            raise ValueError(f"{self.name}: no transform to time the reset from")
        last = self.finish_running()
        tag = (last.user << 11) | ((BINS - 2) << 3) | (1 << 2)
        count = self.tag_emitted[(self.segment, tag)]
        self.emit(OP_COMMIT_END, a=offset & 0xFFFFFF, b=tag, c=RESET_APB, d=(count << 32) | 0x1)
        self.synchronize(last)
        self.advance(60, 200)

    def commit_beat(self, offset, tag, data):
        self.emit(OP_COMMIT_BEAT, a=offset, b=tag, c=0x1, d=data)
        self.advance(offset + 2, offset + 60)

    # --------------------------------------------------------------------------
    # Reset edges against traffic, transfers and status
    # --------------------------------------------------------------------------

    def core_reset_done(self):
        """The core state after a core reset that an operation placed itself."""
        self.apb_pending = False
        self.core.reset()
        self.running = None
        self.deferred = None
        self.emit(OP_FLUSH)
        self.segment += 1
        self.emitted_user = {}
        self.emitted_segment = 0
        self.core_up = False
        self.wait_core_up()

    def apb_reset_done(self):
        self.apb_pending = False
        self.programmed = Config.reset()
        self.deferred = None

    def chain_cut(self, delay_ps, length=RESET_NS):
        """rst_n falls delay_ps after a clk edge, with both chains full."""
        assert self.core.match(PROBE_USER) is None
        self.emit(OP_CHAIN_CUT, a=delay_ps, b=length)
        self.advance(14 + length * 1000 // 740 + 2)
        self.core_reset_done()

    def apb_cut(self, address, value, delay_ps=2000, length=RESET_NS):
        """presetn falls in the access phase of a configuration write, which
        completes after the release."""
        assert self.core_up and not self.apb_pending and (address & 0xFFC) in CONFIG_ADDRESSES
        self.emit(OP_APB_CUT, a=delay_ps, b=address, c=length, d=value)
        self.advance(10 * APB_MIN, 10 * APB_MAX)
        self.apb_reset_done()
        words = self.programmed.registers()
        words[address & 0xFFC] = value
        self.programmed = config_from(words)

    def status_cut(self, offset_ps, before=3, after=3):
        """STATUS read back to back while a transform runs; rst_n falls
        offset_ps ahead of the edge that ends the setup phase of a read."""
        assert self.running is not None
        self.emit(OP_STATUS_CUT, a=offset_ps, b=before, c=after)
        self.advance((before + after) * APB_MIN, (before + after + 1) * APB_MAX + 100)
        self.core_reset_done()

    def status_rise(self, shift, reads=10, length=80):
        """rst_n with the core idle, then STATUS read back to back from the
        release, the first read set up for pclk edge 1 + shift."""
        assert self.running is None and length % 10 == 0
        self.emit(OP_STATUS_RISE, a=length, b=shift, c=reads)
        self.advance(length * 1000 // 740 + (reads + shift + 2) * 14, length * 1000 // 740 + (reads + shift + 2) * 14 + 40)
        self.core_reset_done()

    def overrun_cut(self, user, samples, length, late_read):
        """Pair 0 of a sounding for a busy entry, then presetn right after its
        OVERRUN flag is set."""
        entry = self.core.match(user)
        assert entry is not None and self.core.busy(entry) and not self.core.overrun[entry]
        tag, data = sounding_beats(user, samples)[0]
        self.settle(f"pair 0 of user {user}")
        self.core.beat(tag, data)
        assert self.core.overrun[entry]
        flags = entry | (OVERRUN_LATE_READ if late_read else 0)
        self.emit(OP_OVERRUN_CUT, a=length, b=tag, c=flags, d=data)
        self.advance(length * 1000 // 740 + 15 * APB_MIN, length * 1000 // 740 + 20 * APB_MAX)
        self.apb_reset_done()

    def commit_watch(self, clear=False, pclk_edges=0):
        """COMMIT write after the given number of pclk edges, with STATUS read
        beside the script until COMMIT_PENDING falls; no other transfer until
        commit_join."""
        value = 0x3 if clear else 0x1
        assert not self.refused(ADDR_CONTROL, value)
        self.emit(OP_COMMIT_WATCH, a=COMMIT_BOUND, b=pclk_edges, d=value)
        self.advance(APB_MIN + pclk_edges * 13, APB_MAX + pclk_edges * 14)
        self.apb_pending = True
        self.deferred = (self.programmed.copy(), clear)
        if self.running is None:
            self.apply_deferred()

    def commit_longest(self, minimum):
        self.emit(OP_COMMIT_LONGEST, a=minimum)

    def commit_join(self):
        if self.deferred is not None:
            raise ValueError(f"{self.name}: the commit still waits at the join")
        self.emit(OP_COMMIT_JOIN, a=5 * COMMIT_BOUND)
        self.advance(0, 200)
        self.apb_pending = False

    # --------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------

    def write_file(self):
        self.emit(OP_END)
        watchdog = (self.high * 3 // 2 + 200000) // 1024 + 1
        header = f"{OP_WATCHDOG:02x}{watchdog:06x}{0:04x}{0:04x}{0:016x}"
        path = output_folder / f"{self.name}.hex"
        with open(path, "w") as stream:
            stream.write("// Generated by tests/gen_cases.py from the reference model; do not edit.\n")
            stream.write(header + "\n")
            stream.write("\n".join(self.lines) + "\n")
        shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
        print(f"{shown}: {len(self.lines) + 1} lines, {self.transforms} transforms, "
              f"about {self.low} to {self.high} cycles")


def config_from(words):
    window = [((words[ADDR_WINDOW + 4 * t] & 0xFFFF) ^ 0x8000) - 0x8000 for t in range(TAPS)]
    horizons = [(words[ADDR_HORIZONS] >> (4 * i)) & 0xF for i in range(4)]
    table = []
    for e in range(4):
        byte = (words[ADDR_USER_MAP] >> (8 * e)) & 0xFF
        table.append((bool(byte & 0x80), byte & 0x1F))
    return Config(window, words[ADDR_GAIN] & 0xFFFF, horizons, table)


# ------------------------------------------------------------------------------
# Checks of the stimulus itself
# ------------------------------------------------------------------------------

def bin_outputs(beats, bin_):
    """Four (I, Q) outputs of one bin from a transform's beats."""
    values = []
    for tag, data in beats[2 * bin_:2 * bin_ + 2]:
        for half in range(2):
            word = data >> (32 * half)
            values.append((((word >> 16) & 0xFFFF ^ 0x8000) - 0x8000, ((word & 0xFFFF) ^ 0x8000) - 0x8000))
    return values


def rail_hits(beats):
    """(horizon, component, value) of every output of a transform at a rail."""
    hits = set()
    for bin_ in range(BINS):
        for horizon, (i, q) in enumerate(bin_outputs(beats, bin_)):
            for component, value in (("I", i), ("Q", q)):
                if value in (-32768, 32767):
                    hits.add((horizon, component, value))
    return hits


def peaks_of(signal, bin_, times, valid, window):
    taps = [windowed_tap(signal.bins[bin_](time) if present else (0, 0), w)
            for time, present, w in zip(times, valid, window)]
    return find_peaks(dft(taps))


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def register_checks(script):
    script.read(ADDR_ID, ID_VALUE)
    script.check_programmed()
    script.read(ADDR_CONTROL, 0)
    for address in (0x018, 0x03C, 0x080, 0x100, 0xFFC):
        script.read(address, 0)
    script.write(ADDR_ID, 0x12345678)
    script.write(ADDR_STATUS, 0xFFFFFFFF)
    script.write(0x020, 0xFFFFFFFF)
    script.read(ADDR_ID, ID_VALUE)
    script.read(0x020, 0)
    script.write(ADDR_CONTROL, 0x2)
    script.write(ADDR_CONTROL, 0x0)
    script.read(ADDR_CONTROL, 0)
    script.read(ADDR_STATUS, CORE_UP)
    for address in CONFIG_ADDRESSES[:4]:
        script.write(address, 0xFFFFFFFF)
    script.write(ADDR_GAIN | 0x2, 0x00001234)
    script.read(ADDR_GAIN | 0x1, 0x1234)
    script.check_programmed()
    script.program(Config.reset())
    script.check_programmed()


def run_workload(bursts):
    script = Script("workload", 11)
    script.reset(power_on=True, probes=False)
    users = [3, 12, 20, 27]
    signals = [realistic_signal(100 + e) for e in range(4)]
    window = hann_window()
    script.configure(Config(window, unity_gain(window), [1, 2, 3, 4], user_map(*enumerate(users))))
    script.latency()

    # broken-off soundings move every entry to slot 7, so the burst's words of
    # all four entries share one bank
    for _ in range(7):
        for e, user in enumerate(users):
            script.sound(user, signals[e].sounding(0), pairs=[0, 2])
    script.upstream(24)
    for burst in range(bursts):
        last = burst == bursts - 1
        if last:
            script.upstream(0)
            script.idle(300)
            script.mark(1)
            script.idle(2700)
            script.mark(2)
            script.upstream(24)
        for e, user in enumerate(users):
            script.sound(user, signals[e].sounding(burst), mark=last and e == 0)
        if last:
            script.latency()
        script.wait_drain()
        if last:
            script.mark(4)
    script.upstream(0)
    script.idle(20)
    script.latency()
    script.write_file()


def run_steady():
    script = Script("steady", 13)
    script.reset(power_on=True, probes=False)
    users = [3, 12, 20, 27]
    signals = [doppler_signal(500 + e, frequencies) for e, frequencies in enumerate(STEADY_DOPPLER)]
    window = hann_window()
    script.configure(Config(window, unity_gain(window), [1, 2, 3, 4], user_map(*enumerate(users))))
    script.latency()

    # Fill rounds: each user's next sounding goes in once its last prediction
    # has left the east pins, so none is dropped and the transforms run back
    # to back.
    script.upstream(24)
    script.note("fill")
    for e, user in enumerate(users):
        script.sound(user, signals[e].sounding(0))
    for time in range(1, SLOTS - 1):
        for e, user in enumerate(users):
            script.wait_user(user)
            script.sound(user, signals[e].sounding(time))
    script.wait_drain()
    script.note("filled")
    for e in range(len(users)):
        assert script.core.entries[e].valid == (1 << (SLOTS - 1)) - 1, script.core.entries[e].valid
        assert script.core.slot_pointer(e) == SLOTS - 1

    # idle window and the burst of the workload run, on a full history
    script.upstream(0)
    script.idle(300)
    script.mark(1)
    script.idle(2700)
    script.mark(2)
    script.upstream(24)
    for e, user in enumerate(users):
        script.sound(user, signals[e].sounding(SLOTS - 1), mark=e == 0)
    script.latency()
    script.wait_drain()
    script.mark(4)
    for e in range(len(users)):
        assert script.core.entries[e].valid == (1 << SLOTS) - 1

    script.upstream(0)
    script.idle(20)
    script.latency()
    script.write_file()


def discard_sweep(script, user, signal, window):
    """APB resets near the end of a busy stretch while a commit of the active
    copy itself waits, so that some steps stage the copy and discard it. The
    bench counts both and fails if either never happens. Entries 0 and 3 write
    each bank between the user's write and read."""
    neighbors = {NEIGHBOR_USERS[0]: realistic_signal(300), NEIGHBOR_USERS[1]: realistic_signal(301)}
    kept = Config(window, unity_gain(window), [3, 6, 9, 12],
                  user_map((0, NEIGHBOR_USERS[0]), (2, user), (3, NEIGHBOR_USERS[1])))
    assert all(weight != 0x7FFF for weight in window)
    script.configure(kept)

    # neighbors to the user's slot
    while script.core.slot_pointer(0) != script.core.slot_pointer(2):
        for other in neighbors:
            script.sound(other, neighbors[other].sounding(0), pairs=[0, 2])

    # each step moves the end of the busy stretch against pclk, so the reset
    # falls before, inside and after the staging window in turn
    for lag in range(DISCARD_LAGS):
        if lag:
            script.program(kept)
        script.idle(lag)
        slots = {(script.core.slot_pointer(e) + script.core.entries[e].open) % SLOTS for e in (0, 2, 3)}
        assert len(slots) == 1, slots

        # One neighbor a step completes its sounding, so that word 63 of the
        # bank is written too, and runs its transform after the user's. The
        # other stops at pair 126 and breaks off at its next pair 0.
        writer = NEIGHBOR_USERS[lag % 2]
        streams = [(user, sounding_beats(user, signal.sounding(32 + lag)))]
        streams += [(other, sounding_beats(other, neighbors[other].sounding(lag))) for other in neighbors]
        for pair in range(PAIRS):
            for owner, stream in streams:
                if owner in (user, writer) or pair < PAIRS - 1:
                    script.beat(*stream[pair])

        script.commit_end(offset=DISCARD_OFFSET)
        script.apb_pending = False
        script.programmed = Config.reset()
        script.poll(ADDR_STATUS, CORE_UP, CORE_UP | COMMIT_PENDING, 800)
        script.wait_drain()


def run_arithmetic():
    script = Script("arith", 21)
    script.reset(power_on=True, probes=False)
    register_checks(script)

    user = 5
    signal = arithmetic_signal(7)
    hann = hann_window()
    rng = random.Random(5)
    random_window = [rng.randint(-32768, 32767) for _ in range(TAPS)]
    table = user_map((2, user))
    phases = [
        (range(0, 4), Config([0x7FFF] * TAPS, 0x0100, [1, 2, 3, 4], table)),
        (range(4, 8), Config(hann, unity_gain(hann), [0, 15, 7, 8], table)),
        (range(8, 10), Config(random_window, 0xFFFF, [5, 6, 9, 10], table)),
        (range(10, 12), Config([-32768] * TAPS, 0x0100, [0, 1, 8, 15], table)),
        (range(12, 16), Config([0x7FFF] * TAPS, 0x0100, [11, 12, 13, 14], table)),
    ]
    for times, cfg in phases:
        script.configure(cfg)
        for time in times:
            script.sound(user, signal.sounding(time), tag_low=time % 16)
            if time == 15:
                script.idle(300)
                script.sound(user, signal.sounding(16))
            script.wait_user(user)

    # full history with the reset window: statics within 1 LSB, tones at their peaks
    outputs = script.last_beats[user]
    for bin_ in (128, 129):
        for value in bin_outputs(outputs, bin_):
            assert abs(value[0] - C2_SAMPLE[0]) <= 1 and abs(value[1] - C2_SAMPLE[1]) <= 1, value
    for bin_, (k, d) in zip(range(64, 64 + len(OFF_GRID)), OFF_GRID):
        peaks = peaks_of(signal, bin_, list(range(16)), [True] * TAPS, [0x7FFF] * TAPS)
        found = (8 * peaks[0][0] + peaks[0][1]) % 512
        assert found == (8 * k + d) % 512, (bin_, k, d, peaks[0][:2])

    # a drop and a break-off on slots of the previous lap leave them not valid
    script.sound(user, signal.sounding(17), pairs=list(range(0, 41)) + [42])
    script.sound(user, signal.sounding(18))
    script.wait_user(user)

    discard_sweep(script, user, signal, hann)

    # remap after a full history: the new user's first transform has one slot
    script.configure(Config(hann, unity_gain(hann), [1, 2, 3, 4], user_map((2, 9))))
    script.sound(user, signal.sounding(19))
    script.idle(400)
    script.read(ADDR_STATUS, CORE_UP, CORE_UP | BUSY)
    script.sound(9, signal.sounding(20))
    script.wait_user(9)
    script.write_file()


def run_history():
    script = Script("history", 31)
    script.reset(power_on=True, probes=False)
    hann = hann_window()
    gain = unity_gain(hann)
    table = user_map((0, 7), (1, 8), (2, 9), (3, 10))
    script.configure(Config(hann, gain, [1, 2, 3, 4], table))
    rotating = Signal([tone_bin(10000 + 40 * b, 16, 0.01 * b) if b % 4 else tone_bin(9000, 16.5, 0.3)
                       for b in range(BINS)])
    others = {user: realistic_signal(user) for user in (8, 9, 10, 11)}

    # slot 0 kept, slot 1 lost to a drop while the transform runs (a sounding
    # right behind another meets a pending transform instead)
    script.sound(7, rotating.sounding(0))
    script.foreign(5)
    script.idle(300)
    script.sound(7, rotating.sounding(1), tag_low=3)
    script.poll_status(busy=True)
    script.wait_user(7)
    script.poll_status(busy=False)

    # slot 2 broken off, slot 3 restarted, slot 4 kept
    script.sound(7, rotating.sounding(2), pairs=list(range(0, 71)) + list(range(72, 128)))
    script.idle(300)
    script.read(ADDR_STATUS, CORE_UP, CORE_UP | BUSY)
    script.sound(7, rotating.sounding(3), pairs=range(0, 31))
    script.idle(17)
    script.sound(7, rotating.sounding(4), pairs=range(0, 64))
    script.idle(40)
    script.foreign(3)
    script.sound(7, rotating.sounding(4), pairs=range(64, 128))
    script.wait_user(7)

    # interleaved users while a third user's transform reads the banks; a
    # sounding of a pending entry is dropped too
    script.sound(10, others[10].sounding(0))
    script.sound(10, others[10].sounding(3), tag_low=4)
    script.idle(300)
    script.sound(10, others[10].sounding(1), tag_low=2)
    script.idle(200)
    streams = [(9, others[9].sounding(0), 5), (7, rotating.sounding(5), 0)]
    script.interleave(streams)
    script.foreign(4)
    script.sound(7, rotating.sounding(6), tag_low=9)

    # a transform runs until its last bin has entered the queue, so a sounding
    # that starts during the last bin is dropped; entry 2 then drops one while
    # its transform runs
    script.wait_beat(10, BINS - 2, 1)
    script.sound(10, others[10].sounding(2))
    script.wait_user(7)
    script.sound(9, others[9].sounding(4), tag_low=1)
    script.wait_drain()
    script.poll_status(busy=False)

    # overrun of a second entry, pending and then running; an unchanged commit
    # keeps the bits
    script.sound(8, others[8].sounding(0))
    script.sound(8, others[8].sounding(1))
    script.idle(300)
    script.sound(8, others[8].sounding(2), tag_low=6)
    script.poll_status(busy=True)
    script.wait_drain()
    script.commit()
    script.poll_status(busy=False)
    script.commit(clear=True)
    script.poll_status(busy=False)

    # a dropped sounding again, then a remap clears the changed entries only
    script.sound(9, others[9].sounding(1))
    script.sound(9, others[9].sounding(2))
    script.idle(100)
    script.foreign(2)
    script.sound(7, rotating.sounding(7), pairs=range(0, 50))
    script.poll_status(busy=True)
    script.wait_drain()
    script.configure(Config(hann, gain, [2, 4, 6, 8], user_map((0, 11), (1, 8), (2, 9), (3, 9))))
    script.poll_status(busy=False)
    script.sound(9, others[9].sounding(3))
    script.wait_drain()
    script.write_file()


def run_chain():
    script = Script("chain", 41)
    script.reset(power_on=True, probes=False)
    hann = hann_window()
    script.configure(Config(hann, unity_gain(hann), [1, 2, 3, 4], user_map((1, 4), (3, 30))))
    signal = realistic_signal(4)
    script.latency()

    script.upstream(128)
    script.sound(4, signal.sounding(0))
    script.foreign(40)
    script.idle(1500)
    script.latency()

    # busy prediction chain fills the output queue and stalls the transform
    script.stall += 8000
    script.upstream(256)
    script.idle(6000)
    script.queue_full(15)
    script.upstream(192)
    script.idle(3000)
    script.upstream(256)
    script.idle(1500)
    script.queue_full(15)
    script.upstream(32)
    script.sound(30, realistic_signal(30).sounding(0))
    script.wait_drain()

    script.stall += 20000
    script.upstream(250)
    script.sound(4, signal.sounding(1))
    script.idle(2000)
    script.latency()
    script.wait_drain()
    script.upstream(0)
    script.idle(10)
    script.latency()
    script.write_file()


def run_resets():
    script = Script("resets", 51)
    script.reset(power_on=True, probes=True)
    register_checks(script)
    hann = hann_window()
    cfg = Config(hann, unity_gain(hann), [3, 1, 4, 1], user_map((0, 2), (1, 6), (2, 13)))
    signals = {user: realistic_signal(user) for user in (2, 6, 13)}
    script.configure(cfg)

    # core reset alone in mid-traffic, a commit refused while it lasts
    script.upstream(80)
    script.sound(2, signals[2].sounding(0))
    script.sound(6, signals[6].sounding(0))
    script.idle(3000)
    script.sound(2, signals[2].sounding(1))
    script.poll_status(busy=True)
    script.sound(13, signals[13].sounding(0), pairs=range(0, 61))
    script.reset(core=True, apb=False, write=(ADDR_CONTROL, 0x1), read_status=True, length=80)
    script.poll_status(busy=False)
    script.check_programmed()
    script.sound(2, signals[2].sounding(7))
    script.idle(300)
    script.read(ADDR_STATUS, CORE_UP, CORE_UP | BUSY | COMMIT_PENDING)

    # a configuration write refused in core reset
    script.reset(core=True, apb=False, write=(ADDR_GAIN, 0x0777))
    script.check_programmed()
    script.commit()
    script.sound(2, signals[2].sounding(2))
    script.sound(6, signals[6].sounding(2))
    script.idle(5000)

    # APB reset alone in mid-traffic: the core keeps its active copy
    script.sound(13, signals[13].sounding(2), pairs=range(0, 40))
    script.reset(core=False, apb=True)
    script.check_programmed()
    script.sound(13, signals[13].sounding(2), pairs=range(40, 128))
    script.poll_status(busy=True)
    script.wait_drain()

    # APB reset while a commit waits for a busy core: no transfer
    script.program(Config(hann, 0x0200, [1, 2, 3, 4], user_map((0, 2))))
    script.sound(2, signals[2].sounding(3))
    script.write(ADDR_CONTROL, 0x1)
    script.read(ADDR_CONTROL, 0x1)
    script.idle(2000)
    script.deferred = None
    script.reset(core=False, apb=True)
    script.poll_status(busy=True)
    script.check_programmed()
    script.wait_drain()
    script.sound(6, signals[6].sounding(3))
    script.wait_user(6)

    # core reset while a commit waits: the commit ends without a transfer
    script.program(Config(hann, 0x0300, [1, 2, 3, 4], user_map((0, 2))))
    script.sound(2, signals[2].sounding(4))
    script.idle(500)
    script.write(ADDR_CONTROL, 0x1)
    script.idle(1000)
    script.reset(core=True, apb=False)
    script.poll(ADDR_STATUS, CORE_UP, CORE_UP | COMMIT_PENDING | BUSY, 400)
    script.sound(2, signals[2].sounding(5))
    script.idle(300)
    script.read(ADDR_STATUS, CORE_UP, CORE_UP | BUSY)
    script.commit()
    script.sound(2, signals[2].sounding(6))
    script.wait_user(2)
    script.upstream(0)
    script.write_file()


def run_resets_random():
    script = Script("resets_random", 61)
    script.reset(power_on=True, probes=True)
    hann = hann_window()
    cfg = Config(hann, unity_gain(hann), [1, 5, 9, 13], user_map((0, 17), (3, 22)))
    signals = {user: realistic_signal(user) for user in (17, 22)}
    script.configure(cfg)
    script.upstream(60)
    script.sound(17, signals[17].sounding(0))
    script.sound(22, signals[22].sounding(0), pairs=range(0, 90))
    script.idle(2000)
    script.reset(core=True, apb=True, randomize=True)
    script.check_programmed()
    script.poll_status(busy=False)
    script.sound(17, signals[17].sounding(1))
    script.idle(300)
    script.read(ADDR_STATUS, CORE_UP, CORE_UP | BUSY)
    script.configure(cfg)
    script.sound(22, signals[22].sounding(1))
    script.idle(700)
    script.reset(core=True, apb=True, randomize=True)
    script.configure(cfg)
    script.sound(17, signals[17].sounding(2))
    script.sound(22, signals[22].sounding(2))
    script.wait_drain()
    script.upstream(0)
    script.write_file()


def run_commit_reset(offsets):
    script = Script("commit_reset", 71)
    script.reset(power_on=True, probes=False)
    first, second = 14, 19
    old = Config([0x7FFF] * 15 + [0x4000], 0x0180, [1, 2, 3, 4], user_map((0, first)))
    new = Config([0x7FFF] * 15 + [0x2000], 0x0300, [6, 7, 8, 9], user_map((0, second), (2, 25)))
    samples = {first: realistic_signal(first).sounding(0), second: realistic_signal(second).sounding(0)}

    # APB reset: the active copy is the old or the new one whole
    for offset in offsets:
        script.configure(old)
        script.program(new)
        script.commit_reset(core=False, offset=offset)
        script.apb_pending = False
        script.programmed = Config.reset()
        script.poll(ADDR_STATUS, CORE_UP, CORE_UP | COMMIT_PENDING, 800)
        script.read(ADDR_GAIN, script.programmed.gain)
        script.read(ADDR_USER_MAP, 0)
        group = script.new_group()
        outcomes = []
        for cfg in (old, new):
            branch = copy.deepcopy(script.core)
            branch.commit(cfg)
            for user in (first, second):
                for tag, data in sounding_beats(user, samples[user]):
                    branch.beat(tag, data)
            entry = branch.start_transform()
            outcomes.append((branch.config.user_map[entry][1], branch.transform_beats(entry)[:8]))
        for user, beats in outcomes:
            script.expect(user, beats, group)
        for user in (first, second):
            for tag, data in sounding_beats(user, samples[user]):
                script.emit(OP_SOUND, b=tag, d=data)
            script.advance(PAIRS)
        script.wait_any(4, 4000)
        script.check_group(group, exactly_one=True, minimum=4)
        script.reset(core=True, apb=False, probes=False)

    # core reset: the core returns to its reset copy and no transfer follows
    script.program(new)
    for offset in offsets:
        script.commit_reset(core=True, offset=offset)
        script.emit(OP_FLUSH)
        script.segment += 1
        script.apb_pending = False
        script.core.reset()
        script.poll(ADDR_STATUS, CORE_UP, CORE_UP | COMMIT_PENDING, 800)
        script.core_up = True
        for user in (first, second):
            script.sound(user, samples[user])
        script.idle(250)
        script.read(ADDR_STATUS, CORE_UP, CORE_UP | BUSY | COMMIT_PENDING)
    script.check_programmed()
    script.commit()
    script.sound(second, samples[second])
    script.wait_user(second)
    script.write_file()


def run_remap(offsets):
    script = Script("remap", 81)
    script.reset(power_on=True, probes=False)
    hann = hann_window()
    rng = random.Random(3)
    other_window = [rng.randint(1000, 32767) for _ in range(TAPS)]
    signals = {user: realistic_signal(200 + user) for user in (1, 2, 3, 4, 23, 24)}
    first = Config(hann, unity_gain(hann), [1, 2, 3, 4], user_map((0, 1), (1, 2)))
    second = Config(other_window, 0x0090, [9, 3, 0, 12], user_map((0, 1), (1, 3)))

    # commit in mid-burst waits for the running transform; writes refused meanwhile
    script.configure(first)
    script.sound(1, signals[1].sounding(0))
    script.sound(2, signals[2].sounding(0))
    script.idle(5000)
    script.program(second)
    script.write(ADDR_CONTROL, 0x1)
    script.read(ADDR_CONTROL, 0x1)
    script.poll(ADDR_STATUS, COMMIT_PENDING | CORE_UP | BUSY, 0x7, 200)
    for address, value in ((ADDR_GAIN, 0x1111), (ADDR_HORIZONS, 0x2222), (ADDR_USER_MAP, 0x8181),
                           (ADDR_WINDOW + 8, 0x3333), (ADDR_CONTROL, 0x1), (ADDR_CONTROL, 0x3)):
        script.write(address, value)
    script.write(ADDR_CONTROL, 0x0)
    script.check_programmed()
    script.finish_commit()
    script.read(ADDR_CONTROL, 0)
    script.sound(2, signals[2].sounding(1))
    script.idle(300)
    script.read(ADDR_STATUS, CORE_UP, CORE_UP | BUSY)
    script.sound(3, signals[3].sounding(1))
    script.wait_drain()

    # remap in mid-sounding; an unchanged entry keeps its open sounding
    script.sound(1, signals[1].sounding(2), pairs=range(0, 64))
    script.sound(3, signals[3].sounding(2), pairs=range(0, 41))
    script.configure(Config(other_window, 0x0120, [9, 3, 0, 12], user_map((0, 4), (1, 3))))
    script.sound(1, signals[1].sounding(2), pairs=range(64, 128))
    script.sound(3, signals[3].sounding(2), pairs=range(41, 128))
    script.sound(4, signals[4].sounding(2))
    script.wait_drain()

    # a sounding completing around the staging window of a commit that remaps it
    old = Config(hann, unity_gain(hann), [1, 2, 3, 4], user_map((0, 23)))
    new = Config(hann, 0x0200, [2, 3, 4, 5], user_map((0, 24)))
    beats = {user: sounding_beats(user, signals[user].sounding(0)) for user in (23, 24)}
    for offset in offsets:
        script.reset(core=True, apb=False, probes=False)
        script.configure(old)
        script.program(new)
        group = script.new_group()
        for cfg, feed in ((old, beats[23]), (new, beats[24])):
            branch = copy.deepcopy(script.core)
            branch.commit(cfg)
            for tag, data in feed:
                branch.beat(tag, data)
            entry = branch.start_transform()
            script.expect(branch.config.user_map[entry][1], branch.transform_beats(entry)[:32], group)
        for tag, data in beats[23][:-1]:
            script.emit(OP_SOUND, b=tag, d=data)
        script.commit_beat(offset, *beats[23][-1])
        script.idle(300)
        for tag, data in beats[24]:
            script.emit(OP_SOUND, b=tag, d=data)
        script.advance(3 * PAIRS)
        script.wait_any(16, 4000)
        script.check_group(group, exactly_one=True, minimum=16)
        script.apb_pending = False
        script.deferred = None
    script.reset(core=True, apb=False, probes=False)
    script.write_file()


def run_saturation():
    script = Script("saturation", 91)
    script.reset(power_on=True, probes=False)
    users = [4, 9, 17, 26]
    signals = {
        4:  clamp_signal(4, STRONG_STATICS, 300),
        5:  clamp_signal(5, STRONG_STATICS[::-1], 300),
        9:  clamp_signal(9, [(3000, -2000)], 1500),
        17: clamp_signal(17, [Q_LOW_STATIC], 300),
        26: clamp_signal(26, [I_HIGH_STATIC], 300),
    }
    table = user_map(*enumerate(users))
    high = Config(WINDOW_RESET, SATURATION_GAIN, SATURATION_HORIZONS, table)
    unity = Config(WINDOW_RESET, 0x0100, SATURATION_HORIZONS, table)
    remapped = Config(WINDOW_RESET, SATURATION_GAIN, SATURATION_HORIZONS, user_map((0, 5), (1, 9), (2, 17), (3, 26)))
    script.read_status(saturation=True)
    script.configure(high)
    script.read_status(saturation=True)

    # set
    script.note("set")
    for user in users:
        script.sound(user, signals[user].sounding(0))
    script.wait_drain()
    assert script.core.saturated == [True, False, True, True], script.core.saturated

    # beat, component and rail of the clamps
    assert {(h // 2, c, v) for h, c, v in rail_hits(script.last_beats[17])} == {(0, "Q", -32768)}
    assert {(h // 2, c, v) for h, c, v in rail_hits(script.last_beats[26])} == {(1, "I", 32767)}
    assert not rail_hits(script.last_beats[9])
    script.poll_status(busy=False, saturation=True)
    script.read_status(saturation=True)

    # hold across soundings that clamp nothing, the first at the same gain,
    # and across a commit that changes no entry
    script.note("hold")
    script.sound(9, signals[9].sounding(1))
    script.wait_drain()
    assert not rail_hits(script.last_beats[9])
    script.poll_status(busy=False, saturation=True)
    script.configure(unity)
    for user in (4, 26):
        script.sound(user, signals[user].sounding(1))
    script.wait_drain()
    assert not rail_hits(script.last_beats[4]) and not rail_hits(script.last_beats[26])
    script.poll_status(busy=False, saturation=True)

    # The first read after an APB reset alone samples STATUS before the
    # status handshake has delivered a new sample, so it sees the register
    # as the reset left it.
    script.note("presetn")
    script.reset(core=False, apb=True, probes=False)
    script.read_status(saturation=True)

    # a commit that changes entry 0 clears that entry only
    script.note("remap")
    script.configure(remapped)
    assert script.core.saturated == [False, False, True, True], script.core.saturated
    script.poll_status(saturation=True)
    script.idle(300)
    script.read_status(saturation=True)
    script.sound(5, signals[5].sounding(0))
    script.wait_drain()
    assert script.core.saturated == [True, False, True, True], script.core.saturated
    script.poll_status(busy=False, saturation=True)

    # a commit with CLEAR_OVERRUN clears every entry
    script.note("clear")
    script.commit(clear=True)
    assert script.core.saturated == [False] * 4
    script.poll_status(saturation=True)
    script.idle(300)
    script.read_status(saturation=True)

    # a core reset clears them too, and STATUS reads 0 while it lasts
    script.note("rst_n")
    script.sound(5, signals[5].sounding(1))
    script.sound(26, signals[26].sounding(2))
    script.wait_drain()
    assert script.core.saturated == [True, False, False, True], script.core.saturated
    script.poll_status(busy=False, saturation=True)
    script.reset(core=True, apb=False, write=(ADDR_CONTROL, 0x1), read_status=True, length=80, probes=False)
    script.idle(300)
    script.read_status(saturation=True)

    # set again after the core reset
    script.note("again")
    script.commit()
    script.sound(17, signals[17].sounding(3))
    script.wait_drain()
    assert script.core.saturated == [False, False, True, False], script.core.saturated
    script.poll_status(busy=False, saturation=True)

    # SATURATED reads 0 from the first read with CORE_UP high after a core
    # reset, in two trials one pclk period apart
    script.note("rise")
    for shift, time in ((0, 4), (1, 5)):
        script.status_rise(shift)
        script.read_status(saturation=True)
        script.commit()
        script.sound(17, signals[17].sounding(time))
        script.wait_drain()
        assert script.core.saturated == [False, False, True, False], script.core.saturated
        script.poll_status(busy=False, saturation=True)
    script.write_file()


def run_port_resets():
    script = Script("port_resets", 121)
    script.reset(power_on=True, probes=False, power_check=True)
    hann = hann_window()
    first, second = 7, 22
    signals = {user: realistic_signal(600 + user) for user in (first, second)}
    cfg = Config(hann, unity_gain(hann), [1, 2, 3, 4], user_map((1, first), (2, second)))
    script.configure(cfg)

    # presetn in the access phase of a GAIN write
    script.note("pready")
    script.apb_cut(ADDR_GAIN, 0x1234)
    script.check_programmed()

    # rst_n with both chains full
    script.note("chains")
    script.chain_cut(delay_ps=300)

    # OVERRUN through presetn: entry 1 runs and entry 2 is pending. The flags
    # move against the status handshake from trial to trial, and a core reset
    # clears them for the next.
    script.note("overrun")
    for trial in range(OVERRUN_TRIALS):
        script.configure(cfg)
        script.sound(first, signals[first].sounding(2 * trial))
        script.sound(second, signals[second].sounding(2 * trial))
        script.idle(200 + trial * OVERRUN_STEP)
        script.overrun_cut(first, signals[first].sounding(2 * trial + 1), length=500, late_read=False)
        script.idle(trial * OVERRUN_STEP // 2)
        script.overrun_cut(second, signals[second].sounding(2 * trial + 1), length=RESET_NS, late_read=True)
        script.read_status(busy=True)
        script.reset(core=True, apb=False, probes=False)

    # STATUS around rst_n in mid-transform, with SATURATED[0] set where it exists
    script.note("status")
    clamping = Config(WINDOW_RESET, SATURATION_GAIN, SATURATION_HORIZONS, user_map((0, 4)))
    strong = clamp_signal(4, STRONG_STATICS, 300)
    offsets = [150 + round(step * 9700 / 7) for step in range(8)]
    offsets += [script.rng.randrange(150, 10000) for _ in range(2)]
    for time, offset in enumerate(offsets):
        script.configure(clamping)
        script.sound(4, strong.sounding(time))
        script.idle(2500)
        script.status_cut(offset)
    script.write_file()


def run_commit_load():
    script = Script("commit_load", 131)
    script.reset(power_on=True, probes=False)
    users = [6, 11, 19, 28]
    signals = {user: realistic_signal(700 + user) for user in users}
    hann = hann_window()
    loaded = Config(hann, unity_gain(hann), [1, 2, 3, 4], user_map(*enumerate(users)))
    relieved = Config(hann, unity_gain(hann), [1, 2, 3, 4], user_map(*enumerate(users[:3])))
    script.configure(loaded)

    def sounding_round(time):
        script.interleave([(user, signals[user].sounding(time), time % 16) for user in users])

    # entry 0 runs, the others are pending, and the next round is dropped whole
    sounding_round(0)
    sounding_round(1)
    assert script.core.overrun == [True] * 4

    # COMMIT while the rounds go on, unmapping entry 3 and clearing OVERRUN.
    # It lands after the running transform, and the pending ones run under
    # the new copy, all but entry 3's, which the commit clears.
    script.program(relieved)
    script.commit_watch(clear=True)
    script.wait_beat(users[0], BINS // 2, 0)
    sounding_round(2)
    script.wait_user(users[0])
    assert script.deferred is None and script.core.entries[3].pending is None
    script.wait_beat(users[1], BINS // 2, 0)
    sounding_round(3)
    script.commit_join()
    assert script.core.overrun == [False, True, True, False], script.core.overrun
    script.read_status()
    script.wait_drain()
    script.poll_status(busy=False)

    # The longest wait: entry 1 is picked while the last bins of entry 0 are
    # still in flight, and the request arrives as it starts. The commit
    # changes no entry, so either order of transform and apply gives the
    # same predictions.
    script.note("behind")
    behind_users = [1, 2, 3, 4]
    behind_signals = {user: realistic_signal(710 + user) for user in behind_users[:2]}
    behind = Config(hann, unity_gain(hann), [1, 2, 3, 4], user_map(*enumerate(behind_users)))
    script.configure(behind, clear=True)
    for time, edges in enumerate(BEHIND_PCLK_EDGES):
        for user in behind_users[:2]:
            script.sound(user, behind_signals[user].sounding(time))
        script.wait_beat(behind_users[0], BEHIND_BIN, 0)
        script.commit_watch(pclk_edges=edges)
        script.wait_user(behind_users[1])
        script.commit_join()
        script.poll_status(busy=False)
    script.commit_longest(BEHIND_LONGEST)
    script.write_file()


def run_shadow():
    script = Script("shadow", 141)
    script.reset(power_on=True, probes=False)
    user, other = 21, 9
    signal = doppler_signal(800, (4.75, -9.5))
    hann = hann_window()
    apart = Config(hann, unity_gain(hann), [1, 2, 3, 4], user_map((0, other), (2, user)))
    shadowed = Config(hann, unity_gain(hann), [1, 2, 3, 4], user_map((0, user), (2, user)))

    # S0 to S3 in entry 2, S4 to S7 in entry 0 while it shadows entry 2
    script.configure(apart)
    for time in range(4):
        script.sound(user, signal.sounding(time))
        script.wait_user(user)
    script.configure(shadowed)
    assert script.core.valid_mask(2) == 0
    for time in range(4, 8):
        script.sound(user, signal.sounding(time))
        script.wait_user(user)

    # uncovered again, entry 2 starts from S8 alone
    script.configure(apart)
    assert script.core.valid_mask(2) == 0
    script.note("S8")
    script.sound(user, signal.sounding(8))
    script.wait_user(user)
    assert script.core.valid_mask(2) == 1 << (script.core.slot_pointer(2) - 1)
    script.write_file()


RUNS = {
    "workload":      lambda: run_workload(bursts=1),
    "steady":        run_steady,
    "arith":         run_arithmetic,
    "history":       run_history,
    "chain":         run_chain,
    "resets":        run_resets,
    "resets_random": run_resets_random,
    "commit_reset":  lambda: run_commit_reset(offsets=range(0, 140)),
    "remap":         lambda: run_remap(offsets=range(0, 41)),
    "saturation":    run_saturation,
    "port_resets":   run_port_resets,
    "commit_load":   run_commit_load,
    "shadow":        run_shadow,
}


def main():
    global output_folder
    parser = argparse.ArgumentParser(description="Write the testbench scripts.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="output folder (default tests/cases)")
    parser.add_argument("names", nargs="*", metavar="NAME", help=f"cases to write (default all): {', '.join(RUNS)}")
    args = parser.parse_args()
    unknown = [name for name in args.names if name not in RUNS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    output_folder = args.out.resolve()
    output_folder.mkdir(parents=True, exist_ok=True)
    for name in args.names or RUNS:
        RUNS[name]()


if __name__ == "__main__":
    main()
