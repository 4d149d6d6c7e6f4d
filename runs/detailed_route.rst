=============================================
Detailed route, ECO and final views, 10 lanes
=============================================

The flow of commit 9320475 and its successors up to a8b9b5f was run from
the synthesized netlist at 10 lanes (79,883 cells after the clock tree) to the
final views, first with ``THREADS=4`` and then once more from the floorplan
with ``THREADS=8``. Both runs gave the same figures to the last digit. The
stages after the clock tree are the global route, the detailed route with
filler cells (``make route``), the ECO on the routed database (``make eco``),
the final views (``make final``) and the routed-layout check
(``make check_routed``). Signals use M2 to M7, and M8 and M9 carry only the
supply mesh.

1 Detailed routing
==================

The router started from 4,992 violations, mostly M2 spacing, and reached zero
in its fifth iteration. Antenna checks found nothing, as expected, because the
ASAP7 technology LEF has no antenna rules. The filler step placed 112,456
filler and decap cells. The routed wires of the final layout, after the ECO,
are given below as the check reads them from the final DEF.

===========================  ============  ============
Figure                       Routed        Final
===========================  ============  ============
Violations left              0             0
Wire length M2 (µm)          76,977        77,873
Wire length M3 (µm)          132,713       133,312
Wire length M4 (µm)          118,465       118,526
Wire length M5 (µm)          95,363        95,456
Wire length M6 (µm)          127,970       128,012
Wire length M7 (µm)          51,614        51,644
Wire length M8, M9 (µm)      0             0
Wire length total (µm)       603,103       604,824
Vias                         739,516       746,904
===========================  ============  ============

2 ECO
=====

The ECO extracts the routed database, reads the SPEF back for every scene and
times both modes at both corners. The routed database met setup everywhere,
but the shift mode missed hold by up to 130 ps, and 12 nets broke a slew
limit. The figures of the stage's report are compared below (slack in ps,
the layout tool's extraction).

==================  =================  =================  =================  =================
Scene               Setup WNS routed   Hold WNS routed    Setup WNS after    Hold WNS after
==================  =================  =================  =================  =================
func, SS            11.9               29.9               11.9               31.6
func, FF            199.9              6.5                199.9              10.4
shift, SS           4,179.1            -130.1             4,181.9            31.6
shift, FF           4,583.4            -89.3              4,584.9            10.4
==================  =================  =================  =================  =================

The 319 hold misses were all in the shift mode, at two kinds of endpoint:

* the ``clk``-domain staging registers that take the APB configuration
  (``u_apb.stage_window_reg``, ``stage_horizons_reg``, ``stage_clear_reg``),
  whose data launch on ``pclk``, and
* the ``RESETN`` pins of both reset synchronizers, driven from ``rst_n`` and
  ``presetn``.

In the functional mode the two clocks are asynchronous and these paths carry
no hold check, so the flow, which times that mode alone, never repaired them.
In the shift mode the tester drives both clocks in phase, and each path is
timed for hold against the later ``clk`` tree::

    eco: routed shift slow setup WNS 4179.1 ps, TNS 0.0 ps, hold WNS -130.1 ps, TNS -36476.6 ps
    eco: 0 setup and 319 hold endpoints below margin, 12 slew, load or fanout misses
    eco: 3121 nets touched, 833 wires removed
    eco: repaired shift slow setup WNS 4181.9 ps, TNS 0.0 ps, hold WNS 31.6 ps, TNS 0.0 ps

Repair resized 133 cells and added 1,810 hold buffers, which raised the cell
area from 36,175 to 36,319 µm² (0.4%). Cells left unchanged were locked
during legalization, and no cell moved. The wires of the 833 touched nets
were removed, and the incremental global and detailed route brought the
router from 149 violations back to zero in six iterations.

Three more runs of the stage were made on scratch copies, to see each branch
of the script work.

==================================  ================================================
Run                                 Result
==================================  ================================================
Input already repaired              "nothing to repair", database written unchanged
Hold margin 40 ps                   7,854 buffers, routed clean, setup 11.9 to 10.4
Hold repair left out, margin 11 ps  3 endpoints, one delay buffer each, 21.8 ps
==================================  ================================================

The first try of the unchanged-input branch stopped the session with an error
(``return`` outside a procedure) and the margin was first handed to the
timer in seconds, so a 40 ps margin found no endpoint. Both were fixed before
the runs above.

3 Final views
=============

The flow's final report step writes the DEF and the netlist and extracts the
layout, and its GDS merge streams the layout with the cells' GDS. Its drop
analysis is left out, because the platform gives M8 and M9 no resistance.
The files written are listed below.

=========================  =====================================================
File                       Contents
=========================  =====================================================
final.def                  placed and routed layout, fillers included
final.gds                  merged GDS (the SRAM is an empty cell in the kit)
final.v                    netlist without physical cells
final_physical.v           netlist with taps, fillers and supply connections
final.sdc                  the flow's functional constraints, clocks propagated
final_slow.spef            extraction, for the slow corner
final_fast.spef            the same extraction, for the fast corner
=========================  =====================================================

ASAP7 has a single extraction rule set, so both SPEF files hold the same
extraction.

The run table takes setup WNS from the functional mode at SS and hold WNS as
the worst over both modes and corners, so the routed row shows the shift
mode's -130.1 ps.

4 Routed-layout check
=====================

The check reads the final DEF in one session for the layout and one session
for each mode and corner, with the corner's libraries and SPEF. Its figures
for this layout are listed below.

=================================  ===========================================
Item                               Result
=================================  ===========================================
Macros                             16, none unplaced, outside, off grid, turned
                                   or overlapping
Placement                          legal
Supply pins                        408,198, none off its supply net
Supply nets                        VDD and VSS each in one piece
Signal nets                        88,435, none without wire, none open
Wire above M7                      none
Router violations                  0
Names that match nothing           0 in both constraint files
Unconstrained endpoints            18,456 in each mode and corner (FAIL)
Setup, func, SS / FF (ps)          +11.8 / +199.9
Hold, func, SS / FF (ps)           +31.6 / +10.5
Setup, shift, SS / FF (ps)         +4,181.6 / +4,585.0
Hold, shift, SS / FF (ps)          +31.6 / +10.5
=================================  ===========================================

The check fails. Every one of the 18,456 unconstrained endpoints is the scan
input ``SI`` of a scan flop, because the scan chains are not yet stitched and
nothing drives those pins::

    check_routed: FAIL constrained:endpoints/func/SS: 18456 unconstrained endpoints (18456 SI)

The layout tool's timer also lists 14 input ports that drive nothing
(``apb_paddr[1:0]``, four ``apb_pwdata`` bits and ``scan_in[7:0]``) as
unconstrained endpoints. OpenROAD's timer on the same DEF and SPEF lists only
the 18,456 ``SI`` pins, so the check names those ports apart and does not
judge them.

The check was shown to fail on bad inputs, each a copy of the good one with
a single fault. The faults and the items that failed are listed below.

==========================================================  ==================================
Bad input                                                   Items failed
==========================================================  ==================================
DEF with the wires of net ``_000919_`` removed              ``routing:unrouted`` (1 of 88,435)
                                                            and ``routing:connected``
SDC with a false path to ``u_chain.no_such_register/D``     ``sdc:read/func/SS`` and ``/FF``
Router report with one spacing violation                    ``routing:router_violations``
Report of a route stopped after one iteration (2,814)       ``routing:router_violations``
Core period cut to 700 ps                                   ``slack:setup/func/SS`` (-28.9 ps)
==========================================================  ==================================

A report that holds text but no entry that the check can read is taken as
unread, which fails the check. That case was tried on the parsing function
alone.

With a pending row for the item (``skipper_dcp:routing:router_violations``
and ``skipper_dcp:slack:setup/func/ss``), the one-violation report and the
700 ps period were reported as excused, and every other failing item still
failed the check.

5 Comparison with sign-off
==========================

Sign-off was run on the final DEF and GDS with
``--only placement,macros,grid,routing,antenna,slack,constrained``. It took
29 minutes at ``-j 4`` beside other work. Placement, macros, grid, routing and
slack passed, antenna was not applicable, and ``constrained`` failed on the
same 18,456 ``SI`` pins in both modes. Its own extraction and the project's
check compare as follows (slack in ps).

==================  ===========  ===========  ===========  ===========
Mode and corner     Setup check  Setup sign   Hold check   Hold sign
==================  ===========  ===========  ===========  ===========
func, SS            11.8         17.0         31.6         31.6
func, FF            199.9        201.4        10.5         9.7
shift, SS           4,181.6      4,195.7      31.6         31.6
shift, FF           4,585.0      4,591.4      10.5         9.7
==================  ===========  ===========  ===========  ===========

Sign-off also timed the typical corner (setup +168.9 ps, hold +19.2 ps at
worst). Its routing check found 0 violations, no open and no short on 88,711
signal nets, and no wire above M7.

6 Run time
==========

The wall time of each make target is listed below, from the floorplan on.
Other jobs kept the machine's load between 7 and 13 during both runs, so the
figures vary by a third from run to run. The ``THREADS=4`` time of ``cts``
includes synthesis (about 75 s), and that of ``eco`` is the ECO and final run
(133 s) less a later run of ``final`` alone.

======================================  ==============  ===========
Target                                  THREADS=4       THREADS=8
======================================  ==============  ===========
``cts`` (floorplan, placement, tree)    204 s           185 s
``route`` (global, detailed, fillers)   62 s            45 s
``eco``                                 about 77 s      73 s
``final`` (views and GDS merge)         56 s            47 s
``check_routed``                        28 to 44 s      23 s
======================================  ==============  ===========

At ``THREADS=8`` the layout from the floorplan to the routed-layout check
took 373 s, about 6.2 minutes.

7 Open and not checked
======================

* The routed-layout check, and with it CI, fails until the scan chains are
  stitched. Stitching will also add shift-mode hold paths along the chains,
  which the ECO will then have to repair.
* The shift-mode hold repair at the APB staging registers and the reset
  synchronizers costs 1,810 buffers. A written exception for those paths in
  the shift constraints would need a proof that they are never captured
  while scan shifts.
* The hold margin at FF is 9.7 ps by sign-off and 10.5 ps by the check. The
  ECO repairs to 0 ps and the layout tool keeps the rest on its own.
* The DRC deck, LVS, power, static drop and the equivalence of the final
  netlist were not run. The router's count of violations is its own, and
  sign-off's routing check agreed with it on this layout.
* The ECO's repair branch ran on this layout, but its delay-buffer branch ran
  only on a scratch copy with hold repair left out.
