====================================
Scan enable arcs in the shift views
====================================

Release 1.1 gives ``scan_en`` setup and hold arcs in the shift-mode views at
SS, TT and FF. At release 1.0 the shift views held ``scan_en`` at 1, because
the port check read a setup requirement of −49.01 ps at SS from flat timing
against 457.20 ps in the view. The view was right and the flat measurement
was not.

Every figure below comes from the release 1.0 layout of commit f370fc1 (its
final DEF, netlist and SPEF), copied as built. The make targets were given
that copy by ``VIEW_DEF``, ``ROUTED_NETLIST`` and ``ROUTED_SPEF_ss``,
``_tt`` and ``_ff``, so no layout stage ran. ``make views port_timing`` ran at
commit d65d34d with four threads, one session at a time. The paths were read
in scratch sessions of the router (not in the repository) with the shift
views' constraints without the case analysis and with zero clock
uncertainty, as the port check times them: ``report_checks`` from
``scan_en`` to the two enable latches, through their Q pins, and through the
three rising-edge region buffers, and ``write_timing_model`` on the same
session.

1 Cause
=======

``scan_en`` reaches three kinds of end. The rising-edge SE pins, the clock
gates included, are captured at the clk rise. The two enable latches are
open while clk is low and close at the rise. The falling-edge flops behind
them capture at the fall that follows. The worst setup end of each kind at
SS is listed below. Requirements are setup times at the pin against the clk
rise, with an input delay of 5 ns from the budget reference register.

==================================  =========  ==========  =================
End                                 Slack      Borrow      Requirement
==================================  =========  ==========  =================
``scan_enable_fall_east_latch/D``   0.00       132.90      −49.01
``scan_enable_fall_west_latch/D``   0.00       140.11      −37.46
``u_cg_predictor.u_icg/SE``         4,292.02   none        457.20
falling-edge SE behind the latches  9,395.92   none        none, from latch
==================================  =========  ==========  =================

The port check took the worst path by slack and, if it ended at a latch,
moved its required time to the closing edge (required time less the borrow,
plus the largest borrow). Every borrowing latch reads exactly zero slack, so
the worst path always ends at a latch. It named the east latch::

    5000.00 5250.78 ^ input external delay
      23.81 5274.60 ^ scan_enable_root/Y (BUFx12f_ASAP7_75t_R)
      69.42 5344.02 ^ scan_enable_fall_east_latch/D (DLLx3_ASAP7_75t_R)
     132.90 5344.02   time borrowed from endpoint
    max time borrow                      4931.12

That puts the required time at 5,344.02 − 132.90 + 4,931.12 = 10,142.24 ps,
against 93.24 ps from the pin to D, which gives −49.01 ps. The rule is right for a latch
taken alone, but the check then stopped at that end. The west latch needs
−37.46 ps, and the clock gates on the rising-edge tree need 506 ps more than
the east latch::

    5000.00 5250.78 ^ input external delay
     155.29 5429.89 ^ scan_enable_rise_center/Y (BUFx12f_ASAP7_75t_R)
     161.90 5591.79 ^ scan_enable_rise_center_branch0/Y (BUFx8_ASAP7_75t_R)
     107.00 5698.79 ^ scan_enable_rise_center_leaf15/Y (BUFx4_ASAP7_75t_R)
      13.45 5712.24 ^ u_cg_predictor.u_icg/SE (ICGx2_ASAP7_75t_L)
       5.59 10068.10 ^ u_cg_predictor.u_icg/CLK (ICGx2_ASAP7_75t_L)
     -63.84 10004.26   library setup time
            4292.02   slack (MET)

The tree takes 461.46 ps from the pin to this gate, whose clock arrives
68.10 ps after the pin, so the requirement is 461.46 − 68.10 + 63.84 =
457.20 ps. The view writer keeps, for each clock edge, the largest data delay
less capture latency plus check over all ends, and writes 457.20 ps as
``setup_rising``. With the three rising-edge region buffers disabled, so
that only the latches were left, it wrote −37.46 ps (rise) and −43.51 ps
(fall), the west latch at its closing edge. Both timers therefore see the
whole tree and put every check on the clk rise. Neither the tree's delay nor
the edge separated them.

At SS the tester must change ``scan_en`` at least 457.2 ps before a clk rise
at the pin, so that every rising-edge pin takes it at that rise. The
falling-edge flops take it through the latches, which need it only by
37.5 ps after the same rise, and capture it at the following fall. Hold is
set by the east latch, which closes at the rise: ``scan_en`` must not change
until 119.3 ps after the rise, or the change passes the closing latch and
reaches the falling-edge flops at the fall before the rise at which the
rising-edge flops take it. The hold figure of ``make scan_enable`` (+260.0 ps
at SS) counts the enable pins alone and leaves out this latch check.

2 Fix
=====

The port check now walks the ends of such an input in slack order, takes
each latch at its closing edge up to the first flop, and keeps the largest
requirement, as the writer does. It fails if 64 ends are all latches. Ports
without a borrowing latch are measured as before, and of all the tables only
the ``scan_en`` setup rows to clk changed.

The shift views need no lines of their own again, so
``constraints/views_shift.sdc`` and its case analysis were removed, and the
views time ``scan_en`` from the shift constraints. No constraint of the
views was changed to match the flat figure, because the writer's arcs were
right. The functional views still hold ``scan_en`` at 0.

3 Results
=========

The ``scan_en`` setup figures to clk are listed below in ps, flat under the
old rule, flat now, and in the view.

======  =========  ==========  =========  ======
Corner  Data edge  Flat, old   Flat, new  View
======  =========  ==========  =========  ======
SS      rise       −49.01      457.20     457.20
SS      fall       −54.50      429.86     429.86
TT      rise       −25.95      334.60     334.60
TT      fall       −22.11      333.77     333.77
FF      rise       −15.77      264.27     264.27
FF      fall       −9.93       273.50     273.50
======  =========  ==========  =========  ======

The other ``scan_en`` rows were the same under both rules, and flat and view
agreed to 0.01 ps. They are listed below in ps, each the worse of the two
data edges.

======  ==========  ============  ===========
Corner  Hold, clk   Setup, pclk   Hold, pclk
======  ==========  ============  ===========
SS      119.26      434.10        −254.61
TT      75.30       331.90        −198.20
FF      55.14       267.91        −159.48
======  ==========  ============  ===========

``make port_timing`` passed in both modes. Each shift view now holds 1,678
figures, eight more than with ``scan_en`` held, and ``test_mode`` and the
six bits that reach no register are its only untimed inputs. The largest
differences are listed below in ps.

=========  =====  =====  =====  ========  =========
View       Rows   Setup  Hold   Out late  Out early
=========  =====  =====  =====  ========  =========
func SS    1,596  0.11   −0.01  0.56      −0.40
func TT    1,596  0.06   0.00   0.57      −0.27
func FF    1,596  0.04   0.00   0.44      −0.22
shift SS   1,678  0.12   −0.01  0.56      −0.40
shift TT   1,678  0.06   0.00   0.57      −0.28
shift FF   1,678  0.04   0.00   0.47      −0.22
=========  =====  =====  =====  ========  =========

A copy of the shift view at SS with the ``scan_en`` setup arc to clk (rise)
raised by 10 ps failed the check with exactly that row::

    port_timing: miss shift_ss setup      scan_en                    rise clk      457.20    467.20   10.00
    port_timing: FAIL, 1 figures differ by more than 5 ps or stand on one side only

4 What failed or went unchecked
===============================

* A first attempt to leave only the latches, with a false path through the
  rising-edge region buffers, changed nothing in the view, since the writer
  leaves out exceptions given with ``-through`` or ``-to``. Disabling timing
  through the three buffers did what was meant.
* The limit of 64 latch ends was never reached, so that failure was not
  seen.
* The views and the check ran on a copy of the release 1.0 layout. No layout
  stage, ``signoff`` check or pair check ran, and no top level with eight
  copies was timed.
* TT reads the slow corner's SPEF, as for every view.
