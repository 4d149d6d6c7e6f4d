=====================================================
Shift-mode views, abstract check and hand-off package
=====================================================

The Liberty views of the final layout now cover the scan shift mode as well
as the functional one, the LEF abstract is checked as a top level reads it,
and ``make handoff`` gathers the package for one commit. Every figure below
comes from ``make views port_timing check_lef handoff`` at commit 401a3ec
(four threads at most), on a copy of the signed-off build of the final layout
of 04ec047. The copy was taken as built, so no layout stage ran again (section
7 gives one change that was needed for that).

1 Views
=======

Each view was written in a session of its own, with the libraries of its
corner alone, from its mode's constraints without the ``set_driving_cell``
lines. The functional views keep their names and library names. The views,
and the worst slack inside the macro in each session, are listed below in ps.

==============================  ====================  ======  =====  =====
File                            Library               Mode    Setup  Hold
==============================  ====================  ======  =====  =====
``skipper_dcp_ss.lib``          skipper_dcp_ss        func    12.2   24.7
``skipper_dcp_tt.lib``          skipper_dcp_tt        func    134.9  15.9
``skipper_dcp_ff.lib``          skipper_dcp_ff        func    175.7  8.6
``skipper_dcp_shift_ss.lib``    skipper_dcp_shift_ss  shift   0.0    18.8
``skipper_dcp_shift_tt.lib``    skipper_dcp_shift_tt  shift   0.0    10.7
``skipper_dcp_shift_ff.lib``    skipper_dcp_shift_ff  shift   0.0    6.2
==============================  ====================  ======  =====  =====

Setup in the shift mode reads 0.0 ps because the five head latches of the
scan chains borrow. Each view has its budget arrivals beside it
(``<view>_arrival.tcl``), as before.

The shift views are built at TT as well as at SS and FF. Sign-off times the
shift mode at TT, and a tester shifts at nominal supply and room
temperature, so a SoC that closes its test mode at the tester's conditions
needs the TT view. SS and FF alone bound setup and hold.

2 Constraints of the shift views
================================

The shift views are written from ``constraints/shift.sdc`` with its
``set_driving_cell`` lines removed at run time, and with no lines of their
own. They follow every change of the shift mode, on these assumptions:

* driving cells are set only by ``set_driving_cell`` lines at the start of a
  line (any other form stops the rule, which greps for a leftover);
* the clocks are named ``clk`` and ``pclk``, and the budgets count from
  ``at_mean_arrival``, so that the arrival files can be written;
* whatever the mode holds by case analysis is left untimed by the views,
  which are valid only at those values.

A mode in which ``scan_en`` is timed from its port and ``test_mode`` alone is
held was tried at SS from a copy of ``shift.sdc`` without the ``scan_en``
case analysis (not committed). The view then held ``scan_en`` arcs to both
clocks and matched flat timing within 0.11 ps. In that copy the macro itself
read −1,166.7 ps of setup and −59.2 ps of hold, since the ``scan_en`` tree
needs about 5.9 ns from the pin at SS against the port budget of 5 ns.

The first port check of the shift view at SS failed on ``scan_in[0]``,
``[1]``, ``[2]``, ``[5]`` and ``[6]``, the chains that start with a head
latch, by 4,851 to 4,875 ps. The view holds a setup arc to the latch's
closing edge, whereas flat timing lets the latch borrow and reads zero
slack, so the port figure followed the input delay. Setting the latches'
``max_time_borrow`` to 0 changed the flat figure only, because the view
writer ignores it. The port check now takes a borrowing latch at its closing
edge in flat timing: the required time less the borrow, plus the largest
borrow that the report gives. The five ports then agree to 0.00 ps.

3 Port timing
=============

Every view was timed against flat timing of the routed macro with its
extraction, with the views' constraints and zero clock uncertainty. The
largest differences per view are listed below in ps.

=========  =====  =====  =====  ========  =========
View       Rows   Setup  Hold   Out late  Out early
=========  =====  =====  =====  ========  =========
func SS    1,596  0.11   0.00   0.57      −0.40
func TT    1,596  0.06   0.01   0.55      −0.28
func FF    1,596  0.04   0.00   0.41      −0.22
shift SS   1,670  0.11   0.00   0.57      −0.40
shift TT   1,670  0.06   0.01   0.55      −0.28
shift FF   1,670  0.04   0.00   0.45      −0.23
=========  =====  =====  =====  ========  =========

The check passed in both modes. A shift view at SS with the setup arc of
``scan_in[3]`` (rise) raised by 10 ps failed it with exactly that row::

    port_timing: miss shift_ss setup      scan_in[3]                 rise clk      -56.49    -46.49   10.00
    port_timing: FAIL, 1 figures differ by more than 5 ps or stand on one side only

4 Untimed pins and resets
=========================

The ports that each view leaves without an arc, other than the clocks, are
listed below.

=================================  ========  ========
Port                               func      shift
=================================  ========  ========
``rst_n``, ``presetn``             untimed   timed
``scan_in[7:0]``                   untimed   timed
``scan_out[7:0]``                  untimed   timed
``scan_en``                        untimed   untimed
``test_mode``                      untimed   untimed
``apb_paddr[1:0]``                 untimed   untimed
``apb_pwdata`` 21, 22, 29, 30      untimed   untimed
=================================  ========  ========

The functional views hold ``scan_en`` and ``test_mode`` at 0, so
``scan_out`` is constant and ``scan_in`` reaches no flop that samples it. The
resets are left out there because their bound ignores clock latency, which
no Liberty check can hold. The top times its reset tree to the pins by its
own rules. The shift views hold both enables at 1. ``test_mode`` then routes
each reset around its synchronizer, and the views carry setup and hold arcs
from ``rst_n`` and ``presetn`` to the clocks (``rst_n`` reaches ``pclk``
registers too). The arcs are written as ``setup_rising`` and ``hold_rising``,
not as recovery and removal. ``scan_out[0]`` to ``[6]`` leave on ``clk`` and
``scan_out[7]`` on ``pclk``. The two address bits and four data bits reach
no register in either mode.

5 Abstract check
================

``make check_lef`` reads the abstract with the final DEF and netlist, and
fails unless: SIZE equals the die and ORIGIN is 0 0; every port bit has one
pin and every pin is a port, VDD or VSS; VDD and VSS are USE POWER and USE
GROUND on M9 alone; every signal pin is one shape on M1 to M7 inside the
outline; each chain input lies on the west edge alone on M4 and faces its
output on the east edge at the same offsets, in the same order; every APB,
clock, reset and scan pin lies on the south edge alone; and obstructions
with pins cover M1 to M9 over the whole outline. It reported::

    check_lef: SIZE 312.336 BY 195.210 um, die 312.336 x 195.210 um
    check_lef: VDD: USE POWER, 28 shapes on M9
    check_lef: VSS: USE GROUND, 29 shapes on M9
    check_lef: chains: 162 inputs on the west edge, 162 outputs on the east edge
    check_lef: south: 103 pins on M5
    check_lef: access: 427 of 427 signal pins lie under an obstruction of their own layer, ...
    check_lef: PASS, 429 pins

Each of M1 to M9 and the six threshold-implant layers is obstructed by one
rectangle over the whole outline. For M1 to M7 this is what the top needs,
because the macro's cells and signal wiring fill them. On M8 and M9 it keeps
the top's own mesh off the macro, so the top must feed the macro through its
M9 straps, as the drop analysis assumed. A top that wants its mesh across the
row needs an abstract with the straps drawn in place of the obstruction.
Every signal pin lies under the obstruction of its layer and on the outline,
so it can be reached only across the edge. The chain pins of abutted copies
touch and need no wire. The south pins need a wire that ends on the edge,
and whether the top's router accepts that was not tried.

Two edited copies of the abstract failed the check (``make check_lef
CHECK_LEF=...``)::

    # sounding_out_data[5] moved up by 0.048 um
    check_lef: miss sounding_in_data[5] at y 86.352 to 86.376 on M4 faces sounding_out_data[5] at y 86.400 to 86.424 on M4
    # the first VDD shape on M8
    check_lef: miss VDD has shapes on M8, not on M9 alone

6 Hand-off package
==================

``make handoff`` builds the views and runs the abstract and port checks
first, then copies 27 files into ``build/skipper_dcp-lanes10/handoff``: the
GDS, the abstract, the six views and their arrivals, both netlists, SPEF at
SS, TT and FF (one file three times, since the kit has one set of rules),
both modes' SDC with the flow's functional SDC and both views' SDC, the two
check reports and the sign-off record. ``MANIFEST.txt`` gives the SHA-256 of
each file, the commit and whether the tree was clean, and the sign-off run.
It read::

    design     skipper_dcp
    status     signed off
    commit     401a3ecf41f1a325320c8ee7372d83689153613b
    tree       clean
    signoff    PASS, signoff 1.6d, build/signoff/full/report.json
    written    2026-12-23 08:42 UTC (file time; the report holds no date)

The package is refused when a file is missing, when the report is missing or
not PASS, or when any input that the report hashed (GDS, final DEF,
synthesized netlist, constraints, RTL and testbench) has changed since.
``HANDOFF_UNSIGNED=1`` writes a package marked ``NOT SIGNED OFF, dry run``
in ``handoff_unsigned``. Each refusal was seen once: a report whose verdict
was edited to FAIL, a missing report, and a missing SPEF::

    handoff: not signed off: the sign-off verdict is FAIL, not PASS
    handoff: not signed off: no sign-off report at build/signoff/none/report.json
    handoff: 1 files are missing or empty: build/skipper_dcp-lanes10/final_typical.spef

7 Open and not checked
======================

* The layout stages' stamps hold the checkout's own path
  (``POST_GLOBAL_ROUTE_TCL``, ``ECO_MODES``, ``POST_FINAL_REPORT_TCL``), so
  a build copied from another checkout redoes the layout from the global
  route. The three stamps of the copy were rewritten to this checkout's path
  with their times kept, and the files that they hash were unchanged.
* The abstract had been written from the routed DEF before the ECO, since
  the layout's ``ROUTED_DEF`` replaced the views' own setting. It is now
  written from the final DEF, and came out the same byte for byte.
* The sign-off report hashes neither the final netlist nor the SPEF, so
  these are tied to the signed-off layout only by the build's stamps.
* ``func.sdc`` and ``shift.sdc`` source the sign-off command's SDC helper,
  so a top cannot read them without it.
* The views carry no derate of their own and ignore exceptions given with
  ``-to`` or ``-through`` and ``set_max_time_borrow``.
* The pair check was not run on the shift views, and no top-level route
  reached the pins through the obstructions.
* The sign-off report was copied with the build. No ``signoff`` check was
  run on the views.

Release layout
==============

On the layout of commit f370fc1, where ``scan_en`` is timed in the shift
mode, the port check failed on the shift views' ``scan_en`` setup arcs, with
flat timing and the view 506 ps apart at SS::

   port_timing: miss shift_ss setup      scan_en                    rise clk      -49.01    457.20  506.21
   port_timing: FAIL, 6 figures differ by more than 5 ps or stand on one side only

For release 1.0 the shift views therefore held ``scan_en`` at 1, and the
check then passed in both modes with a largest difference of 0.57 ps. The
release run of ``make signoff`` wrote the package from commit f7acec3 on a
clean tree: 27 files, marked signed off.

The view's figure was the right one. The flat measurement had stopped at a
borrowing enable latch, which reads zero slack, and missed the rising-edge
enable pins behind it. From release 1.1 the port check takes every such
latch at its closing edge together with the worst flop, and the shift views
time ``scan_en`` again (run record "Scan enable arcs in the shift views").
