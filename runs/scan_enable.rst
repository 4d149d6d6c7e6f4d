=====================================
Scan enable tree and shift timing
=====================================

The layout was rebuilt from placement at 8 threads (``make final``) at
commit a875fb1, and checked with sign-off's slack, electrical, sdc,
exceptions and constrained checks (``signoff run signoff/skipper_dcp.toml
--only slack,electrical,sdc,exceptions,constrained --out build/signoff/scan
-j 4``) and with ``make scan_enable``.

1 Cause
=======

Both modes held ``scan_en`` by case analysis, so no mode timed the path from
the port to its 18,477 enable pins, and capture paths were never timed at
the tester's period. The tree was a by-product of repair, 23 levels deep.
With ``scan_en`` free in ``shift`` on the old layout, the falling-edge flops
missed setup by up to 1,194 ps, and capture from ``pclk`` into ``clk``
registers missed hold by up to 128 ps. The setup miss is structural, since
the port may change 5 ns after the rising edge, which is the falling edge
itself.

2 Fix
=====

The old tree is removed after stitching and a tree of four levels is built
by region: a root at the pin, one buffer per region, branches of at most 16
leaves, leaves of at most 32 pins. The falling-edge pins of each side are
fed through a latch open while ``clk`` is low, which stands in for the
region buffer. The cells and nets are dont_touch. The shift constraints
now time the crossings between the clocks for hold, and the ECO repaired
them.

The figures are listed below.

==========================================  ==========================
Figure                                      Value
==========================================  ==========================
Enable pins                                 18,477
Tree cells                                  1,084
Depth, cells from port to pin (limit 5)     4
Largest fanout (limit 32)                   32
Tree delay at SS                            481.9 ps
Worst setup, hold from ``scan_en`` at SS    +4,246.0 ps, +261.0 ps
Shift hold before the ECO, SS / FF          −102.6 / −76.4 ps, 320 endpoints
Hold after the ECO, both modes, SS / FF     +16.1 / +1.8 ps
Sign-off hold slack                         +3.8 ps
==========================================  ==========================

3 Not run
=========

``make check_routed``, ``make scan_shift`` on the final netlist, the
equivalence of the final netlist and sign-off's structure check were not
run. Structure will list the two new latches, which the sign-off
configuration does not yet allow. The report was not yet seen to fail on
a bad input.
