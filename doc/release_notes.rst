=============================
Skipper-DCP release 1.0 notes
=============================

1 Contents
==========

Release 1.0 is the hard macro of the Doppler channel predictor at 10 lanes,
for eight abutted copies in a row, built from commit f7acec3, whose layout is that of commit f370fc1. The
RTL is the frozen RTL of commit bd9b251 with the history unit's gate
assertions of commit 9500e6e, which leave the netlist unchanged. The package
that ``make handoff`` writes holds the items below.

=======================  ======================================================
Item                     Contents
=======================  ======================================================
Layout                   GDS with the standard cells merged, LEF abstract
Timing views             Liberty at SS, TT and FF for the functional and the
                         scan shift modes, with their clock arrival files
Netlists                 routed netlist, and the same with fill and taps
Parasitics               SPEF at each corner
Constraints              SDC of the functional and the scan shift modes
Sign-off record          summary of the release run and its figures
Manifest                 SHA-256 of every file, the commit and the sign-off run
=======================  ======================================================

Changes against the layout of commit 04ec047 are listed below.

* The sustained burst for power, drop and idle ratio now runs on a history
  in which every user has sixteen valid soundings with Doppler, filled
  through the ports by the testbench's steady run.
* ``scan_en`` drives a planned tree of four levels and is timed from its pin
  in the shift mode, where only ``test_mode`` is held. Capture paths are
  timed at the tester's period, hold between ``clk`` and ``pclk`` included.
* Clock nets above the leaves route on M5 to M7 with a double-spacing rule.
* Shift-mode timing views, a check of the LEF abstract, and a hand-off
  package that is refused unless the sign-off of the same files passed.
* The testbench counts the commits that it stages and discards, writes word
  63 of every bank from the other entries, and the history unit asserts that
  its gate closes only with no access in flight.

2 What was run
==============

The release rests on ``make signoff`` in a clean clone of commit
c72cdbe with an empty build folder and an empty ``HOME``, which
built the level from its sources to GDS, ran the whole sign-off at the
release bars (``signoff run signoff/skipper_dcp.toml --release``, SIGNOFF
PASS with 29 checks) and the project's own checks, and wrote the hand-off
package of 27 files, in 1 hour 55 minutes. The record of figures that the
release compares with was written beforehand on the same layout and
committed as f7acec3, which the clone took by a fast-forward before the
record check. Every project check passed but ``make clock_wire``, whose miss
is listed.
The figures of that run are in the README and in runs/signoff.rst.

3 What was not checked
======================

The items below were not checked, or rest on estimates.

* The SRAM model is typical only. Its timing at SS and FF is derated by 10%,
  and its power is the 4 mW a macro of the specification, so the figures
  that rest on it are estimates.
* DRC ran on the sign-off deck's windows, and marker classes that stock
  blocks of the kit also raise are not judged. LVS compared connectivity
  without device extraction.
* One clock net above the leaves runs 6.92 µm below M5, over the allowance
  for pin access (signoff/pending).
* No capture mode or test patterns, and no fault coverage.
* A top level's own drop, crosstalk between copies and the clock spine were
  not analysed.
