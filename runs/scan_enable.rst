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

4 Integrated layout
===================

The tree was then built together with the clock trunk's rule
(runs/clock_trunk.rst) from the floorplan to the final views at commit
``f370fc1``, 8 threads, and the checks above were run on that layout. The
figures are compared below with the layout of ``04ec047``, whose repair had
built the enable tree and whose shift mode held ``scan_en``.

==========================================  ==========================  ==========================
Figure                                      04ec047                     f370fc1
==========================================  ==========================  ==========================
Enable tree, levels / largest fanout        23 / 64                     4 / 32
Tree delay at SS                            not timed                   483.4 ps
Setup from ``scan_en`` at SS                not timed                   +4,250.8 ps
Hold from ``scan_en`` at SS                 not timed                   +260.0 ps
Sign-off hold, SS / TT / FF                 +24.6 / +15.3 / +7.8 ps     +15.9 / +11.9 / +9.0 ps
==========================================  ==========================  ==========================

``make scan_enable`` passed, and with ``SCAN_ENABLE_MAX_FANOUT=16`` it
failed on the 32-pin leaves, as intended. ``make scan_shift`` on the final
netlist passed at both ``pclk`` offsets, and ``make check_routed`` passed
with hold at +15.8 ps at SS and +9.2 ps at FF.

The final netlist's equivalence job found no register relation in 980 s
with the two enable latches in the netlist, because the checker starts from
any state. With ``scan_en`` held at 0 each latch passes the enable on every
low phase, so the job's copy of the netlist now takes them as buffers, and
the job was EQUIVALENT in 34 s.

With ``scan_en`` free, sign-off searches the shift mode for crossings, and
its first release run failed on ``rst_n``'s asynchronous clear of the
CORE_UP synchronizer in that mode. The clear is the same as in the
functional mode, so it was listed for the shift mode with its own reason.
The shift-mode Liberty views of release 1.0 held ``scan_en`` at 1, because
the port check's flat setup requirement at SS (−49.0 ps) and the view
writer's arc (457.2 ps) were 506 ps apart.
The check was at fault, and release 1.1 times ``scan_en`` in those views
(runs/scan_enable_views.rst).
