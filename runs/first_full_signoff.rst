=====================================
First full sign-off, 10 lanes
=====================================

The whole sign-off ran once on a scratch layout, to find every miss before
scan stitching and the grid were final. The netlist came from commit e13f132
(synthesis with no inferred clock gates, 86,522 cells) and was taken through
the flow's stages to the final DEF and GDS in a scratch build with 3 and 4
threads, as the global-route trial had been. Chains were not stitched. The
configuration was the project's, with its files pointed at that build and
ten VDD and eight VSS feed points on M9. The run took 104 minutes with
``-j 4``.

1 Result
========

Twenty-two checks passed, among them placement, macros, grid, LVS, DRC,
routing, equivalence, the RTL comparison, the gate-level bench, power, bench,
coverage, mutants and every functional-mode slack item. The failures are
listed below.

===========  ==========================================================  ===================================
Check        Report lines                                                Cause
===========  ==========================================================  ===================================
structure    8 constant outputs (``scan_out``), 14 unread inputs,        chains not stitched; six APB bits
             18,456 undriven ``SI`` pins                                 that no register reads
crossings    ``rst_n reaches gen_lane[0].u_cg_lane.u_icg.ENA, which is   synthesis built the reset bypass
             no flip-flop`` and 1,121 more                               as an OA222 with a consensus term
electrical   ``slew/func/SS: 27 pins over; worst rebuffer1295/A 0.3833   ``scan_en`` held constant in the
             ns (at most 0.32)``                                         flow, so it had no buffer tree
slack        ``hold/shift/SS: -0.096241 ns``, 315 of 20,683 endpoints;   APB staging registers and
             ``removal/shift/SS: -0.035201 ns``, presetn to the          synchronizer first stages timed
             synchronizer                                                from ``pclk`` into ``D`` in shift
ir           ``drop/VDD: 13.722 %``, ``drop/VSS: 15.62 %`` (at most 3)   feed points 65 to 98 um apart and
                                                                         a sparse grid below M8
constrained  18,456 unconstrained ``SI`` endpoints in each mode          chains not stitched
record       no row in runs/signoff.csv                                  run without ``--record``
===========  ==========================================================  ===================================

2 Fixes
=======

The reset synchronizer now forms its bypass as the OR of the synchronized
reset and ``test_mode`` AND the pin (commit 9483a27). A low pin clears the
second stage at once, so the function is the multiplexer's, and synthesis
maps it as an OA21 that case analysis on ``test_mode`` cuts.

The unread inputs are the two byte-offset bits of ``apb_paddr`` and bits 6:5
of the two upper USER_MAP bytes. They are listed under ``[[allow]]`` with
that reason. The other eight were ``scan_in``, which stitching connects.

Stitching after global placement gives ``scan_en`` a buffer tree, connects
every ``SI`` pin and drives ``scan_out`` through an AND with ``test_mode``.
The shift constraints leave out hold into ``D`` pins across the clocks and
the synchronizers' reset removal, as the functional mode does, since every
flop takes its scan input while ``scan_en`` is high.

The drop was cut in two steps, each judged by the power and ir checks alone
on a scratch layout. The figures are listed below.

======================================================  =========  =========
Grid and feed points                                    VDD drop   VSS drop
======================================================  =========  =========
M8/M9 1.6 um every 21.6 um, 10 and 8 points             13.72%     15.62%
M8/M9 2 um every 10.8 um, one bump a rail every 50 um   4.21%      4.08%
and M5, M6, M7 at half pitch                            2.63%      2.58%
======================================================  =========  =========

With bumps 50 um apart the drop barely changed with the distance from a bump
(13.9 mV beside one, 15.6 mV 20 um away), so most of it lay in the straps
below M8, which the halved pitches addressed. The layers' width limit of
2 um stopped wider M8 and M9 straps (PDN-0107).

3 Not checked
=============

The full run was made on a layout without scan chains and with the first
grid, so its slack, electrical and drc results do not carry over to the
final layout. The scratch layouts of the grid trials were not checked for
DRC or timing by sign-off.
