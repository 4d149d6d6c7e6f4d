# ==============================================================================
# test_saturation.py
# Sticky SATURATED flags of the reference model
# ==============================================================================

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.dcp_model import (  # noqa: E402
    Config, DcpCore, apply_gain, predict_clamped, sounding_beats)

LOUD = 0xFFFF
QUIET = 0x0100


def sounding(user, s):
    samples = []
    for b in range(256):
        angle = math.pi / 2 * s + 2 * math.pi * b / 256
        samples.append((round(12000 * math.cos(angle)), round(12000 * math.sin(angle))))
    return sounding_beats(user, samples)


def config(user_map, gain):
    entries = list(user_map) + [(False, 0)] * (4 - len(user_map))
    return Config(user_map=entries, gain=gain)


def transform(core, user, s, bins=(0, 1, 2)):
    for tag, data in sounding(user, s):
        core.beat(tag, data)
    entry = core.start_transform()
    outputs = [core.transform_bin(entry, b) for b in bins]
    core.finish_transform(entry)
    return outputs


# ------------------------------------------------------------------------------
# Clamp detection
# ------------------------------------------------------------------------------

def test_clamp_sets_and_exact_rail_does_not():
    # G = 0.5: V = 65534 rounds to 32767 and V = 65535 rounds half up to 32768
    assert apply_gain(65534, 1024) == (32767, False)
    assert apply_gain(65535, 1024) == (32767, True)
    assert apply_gain(-65537, 1024) == (-32768, False)
    assert apply_gain(-65538, 1024) == (-32768, True)

    # G = 1
    assert apply_gain(32767, 2048) == (32767, False)
    assert apply_gain(32768, 2048) == (32767, True)
    assert apply_gain(-32768, 2048) == (-32768, False)
    assert apply_gain(-32769, 2048) == (-32768, True)


def test_clamp_of_i_or_q_at_any_horizon():
    assert predict_clamped([(0, 0, (32767, -32768))], [0] * 4, 2048)[1] is False
    assert predict_clamped([(0, 0, (32768, 0))], [0] * 4, 2048)[1] is True
    assert predict_clamped([(0, 0, (0, -32769))], [0] * 4, 2048)[1] is True

    # k = 8: horizon 1 keeps the phase, horizon 2 turns it by 45 degrees
    peaks = [(8, 0, (30000, 30000))]
    assert predict_clamped(peaks, [1, 1, 1, 1], 2048) == ([(30000, 30000)] * 4, False)
    outputs, clamped = predict_clamped(peaks, [1, 1, 1, 2], 2048)
    assert outputs[3] == (0, 32767) and clamped


# ------------------------------------------------------------------------------
# Core flags
# ------------------------------------------------------------------------------

def test_flag_holds_until_cleared():
    core = DcpCore()
    core.commit(config([(True, 10), (True, 11)], QUIET))
    transform(core, 10, 0)
    transform(core, 11, 0)
    assert core.saturated == [False] * 4

    core.commit(config([(True, 10), (True, 11)], LOUD))
    outputs = transform(core, 10, 1)
    assert any(32767 in pair or -32768 in pair for bin in outputs for pair in bin)
    assert core.saturated == [True, False, False, False]

    # a commit that keeps the entry, and unclamped transforms, leave it set
    core.commit(config([(True, 10), (True, 11)], QUIET))
    transform(core, 10, 2)
    transform(core, 11, 1)
    assert core.saturated == [True, False, False, False]


def loud_core():
    core = DcpCore()
    core.commit(config([(True, 10), (True, 11), (True, 12)], LOUD))
    for user in (10, 11, 12):
        transform(core, user, 0)
    assert core.saturated == [True, True, True, False]
    return core


def test_clear_overrun_clears_every_flag():
    core = loud_core()
    core.commit(config([(True, 10), (True, 11), (True, 12)], LOUD), clear_overrun=True)
    assert core.saturated == [False] * 4


def test_remap_clears_only_that_entry():
    core = loud_core()
    core.commit(config([(True, 10), (True, 20), (False, 12)], QUIET))
    assert core.saturated == [True, False, False, False]


def test_core_reset_clears_every_flag():
    core = loud_core()
    core.reset()
    assert core.saturated == [False] * 4


def test_shadowing_clears_only_that_entry():
    core = loud_core()
    core.commit(config([(True, 12), (True, 11), (True, 12)], QUIET))
    assert core.saturated == [False, True, False, False]
