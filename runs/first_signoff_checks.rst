======================================================
First sign-off checks: bench, coverage, mutants, early
======================================================

The first complete RTL with its testbench was run through sign-off's
function checks, and the first placed layout at 10 lanes through its early
checks. None of these runs is a sign-off. Each gave SIGNOFF PARTIAL.

1 Bench, coverage and mutants
=============================

At commit 368c3a6 (8 lanes, eight bench runs), ``--only lock,design,bench``
passed in 62 s and ``--only mutants,coverage`` in 12 min 44 s on six cores::

    PASS  bench        12 of 12 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 73 s
    PASS  mutants      2 of 2 items passed, 760 s
    coverage lines pass 99.663 % (at least 90), 1184 of 1188 covered
    coverage branches pass 99.302 % (at least 90), 569 of 573 covered
    mutants all pass 86.667 % (at least 85), 26 of 30 caught
    mutants control pass 90 % (at least 70), 18 of 20 caught

Six mutants survived. They were answered with better tests: the drop of a
sounding on entry 3, reused slots in bank 7 for all four entries, and drops
that wait for a running transform. The survivors that are left after those
tests are listed in the README.

With the default raised to 10 lanes (commit 836a15d) the bench passed again,
and the burst fell from 131,303 to 114,910 cycles.

2 Four-state check
==================

The project's four-state run from unknown state (three seeds) found
``prediction_out_tag`` and ``_data`` unknown between beats, 991 of 1,362 clk
samples at 10 lanes. The chain's center stage loaded the output queue's
unreset storage on every idle cycle. After the fix in commit ce86fbe (load
only a queued beat) all three seeds gave 0 unknown samples.

3 Early checks on the placed layout
===================================

The placed DEF at 10 lanes (commit c948e33) passed lock, placement (taps),
exceptions, constrained and sdc in 5 min 39 s on four cores::

    PASS  placement    2 of 2 items passed, 28 s
    PASS  exceptions   3 of 3 items passed, 336 s
    PASS  constrained  19 of 19 items passed, 336 s
    PASS  sdc          23 of 23 items passed, 338 s
    figures: timed_endpoints=41215 exceptions=10 excepted_endpoints=668

The 17,604 scan inputs are not stitched yet, which only an early run allows.

4 Layout check
==============

The new layout check (flow/check_layout.tcl: legal placement, then VDD and
VSS connected) passed on the same DEF. On a copy with one cell moved by 7
database units it failed with exit status 1 (DPL-0033, site alignment).
