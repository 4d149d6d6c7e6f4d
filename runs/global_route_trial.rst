=====================================
Global-route trial, 10 lanes
=====================================

The clock-tree database of the run ``cts_lanes10`` (commit ae0e4df, 79,883
cells, 36,175 µm² of cells at 64% of the core) was routed globally by the
``route`` stage of commit c6a7390 with ``make route THREADS=6``. Signals use M2
to M7, and M8 and M9 are left to the supply mesh. Clock nets were given M5 to
M7, where the tree was sized, but the router applies that range only to clock
nets that reach no register or macro clock pin (section 5). Every layer keeps
the platform's 25% capacity adjustment. The stage skips the flow's own repair
at global route, so the timing below is the tree's repair read on global-route
parasitics. Because global routing converged and setup was
met, detailed routing was started on the same global route as a scratch run of
the flow, and the routed database was extracted and timed one corner at a time.

The database was not rebuilt. Its folder was copied from the clock-tree run and
its stamps were written again for the current inputs, which differ from those
of that run only in a make include for the equivalence check. A full rebuild
through ``make route`` was therefore not run.

1 Overflow
==========

The router met the adjusted capacity everywhere except on 12 gcell edges, each
one track over, and every one of them still has free tracks. Against the real
track count the overflow is zero. The layer figures of the final congestion
report are given below.

=====  =========  =========  =====  ================
Layer  Resource   Demand     Usage  Edges over (H/V)
=====  =========  =========  =====  ================
M2     838,659    107,061    12.8%  4 (H)
M3     1,276,338  244,353    19.1%  0
M4     944,910    215,508    22.8%  5 (H)
M5     1,489,796  137,915    9.3%   0
M6     1,001,887  245,160    24.5%  3 (H)
M7     1,016,427  118,403    11.7%  0
Total  6,568,017  1,068,400  16.3%  12
=====  =========  =========  =====  ================

The stage sorts the congested gcells of the router's report by region of the
floorplan. All twelve are horizontal and lie on the line of the row channel
between the SRAM rows: nine in the channel itself, most at the mouths of the
inner SRAM channels, and three where it enters the center band.

================  ======  ===================================================
Region            Gcells  Location (µm)
================  ======  ===================================================
SRAM channels     0
Row channel       9       x 87.2 to 87.8 (mouth of the west inner SRAM
                          channel, y 91.8 to 96.3), x 103.2 (between banks 3
                          and 7), x 223.4 (mouth of the east inner SRAM
                          channel, y 97.5 and 99.2)
Center band       3       x 120.3, y 96.3 to 99.2, 8 µm east of the west banks
Edge strips       0
Over the SRAMs    0
================  ======  ===================================================

2 Congestion map
================

The map below was drawn by the open tool, which routes the same DEF again
with the same layers and adjustment, since its heat map is only filled by a
route of its own. Its router reported no overflow on any layer, but it places
almost nothing on M7 (0.4% against 11.7%) and more on M2 and M3. The banks
show red because their obstructions leave few tracks below M5.

.. image:: ../doc/images/congestion.png
   :width: 640

The heat map's gcells (0.57 µm) were averaged by region. The row channel is the
busiest routing region and the only one that reaches capacity over a band
rather than at single points, most of all between x 60 and 100 µm on the west
side and between x 200 and 240 µm on the east side.

================  =======  =========  ===========  ============
Region            Gcells   Mean use   Gcells ≥90%  Gcells ≥100%
================  =======  =========  ===========  ============
SRAM channels     31,150   55.5%      312          5
Row channel       11,690   74.7%      682          9
Center band       48,720   52.9%      91           2
Edge strips       19,824   39.4%      1            0
Over the SRAMs    69,384   86.5%      13,556       462
================  =======  =========  ===========  ============

3 Timing
========

Setup and hold at both corners are compared below. The global-route figures
come from the flow's session, which holds both corners. The routed figures come
from the extracted database in a session of one corner each. Slack is in ps.

=======================  ===========  ============  ===========
Figure                   Clock tree   Global route  Routed
=======================  ===========  ============  ===========
Setup WNS at SS          12.0         2.7           11.9
Setup TNS at SS          0            0             0
Hold WNS at SS           31.5         30.5          29.9
Setup WNS at FF                       195.4         199.9
Hold WNS at FF           10.1         -1.6          6.5
Hold TNS at FF                        -2.2          0
=======================  ===========  ============  ===========

The worst setup path at global route stays inside the tap loader::

    u_loader.sample_q[1]$_DFFE_PP_ -> u_loader.part_q_high[18]$_DFFE_PP_
    clock network delay (propagated)                300.9
    data arrival time                               958.9
    clock network delay (propagated)                992.6
    clock reconvergence pessimism                    27.8
    slack (MET)                                       2.7

The clock tree was measured again on the routed database, with the SS
parasitics of the extraction in place of the wire estimate, by a scratch copy
of the clock-tree check of ``make clock_tree``. Insertion delay is shorter than
estimated and skew is unchanged.

================================  ===========  ===========
Figure (ps)                       Clock tree   Routed
================================  ===========  ===========
Insertion mean                    307.3        267.3
Insertion max                     329.6        287.8
Insertion min                     290.4        248.1
Skew                              39.2         39.7
SRAM clock pins                   302.4-317.9  257.8-272.5
Clock gates' clock pins           108.0-265.8  84.9-226.4
================================  ===========  ===========

After routing the worst setup path lies in lane 6
(``twid_cos[8]`` to ``part_ic_high[20]``, +11.9 ps). The FF hold miss at global
route is the chain input ``prediction_in_data[54]`` to
``u_chain.west_prediction_data[54]``, whose input delay counts from a clock
latency of 154.7 ps against 190.1 ps at the capture register. It is met by
6.5 ps on the routed database at FF alone, so it is probably an effect of the
two-corner session rather than a real miss, but the margin is below the 10 ps
that repair keeps.

4 Detailed routing
==================

The router started from 4,992 violations, mostly M2 spacing, and reached zero
in the fifth iteration, in 25 s on 5 threads. Antenna checks found no
violation.

===========================  ==========
Figure                       Value
===========================  ==========
Violations after routing     0
Wire length (µm)             603,103
Vias                         739,516
Wire length M2 / M3 / M4     76,977 / 132,713 / 118,465
Wire length M5 / M6 / M7     95,363 / 127,970 / 51,614
Wire length M8, M9           0
Antenna violations           0
===========================  ==========

The router tapered 10 µm of clock wire with a non-default rule at one place,
where the rule's spacing could not be kept.

5 Diagnosis and next fix
========================

The row channel, 19.6 µm high, carries the read data of all sixteen banks to
the center band as well as the horizontal traffic between the SRAM channels.
The mouths of the two inner SRAM channels, those next to the center band, and
the entry to the center band are where the router first runs out of adjusted
capacity. Nothing overflows against real tracks and detailed routing was
clean, so the floorplan can stay. Setup margin at SS is small (2.7 ps at global
route, 11.9 ps routed).

The clock layer range did not keep the clock on M5. Measured on the guides
(segments longer than one gcell), 50% of the trunk nets' length and 68% of the
leaf nets' length lie on M2 to M4, against the M5 wire estimate the tree was
sized for. On the routed database the tree still meets both limits, with
92 ps to spare on insertion and 20 ps on skew, so this needs no change now.

The next fixes, in order:

* Add the clock-tree check on the extracted routed database to the stage, so
  that the tree is judged on its real wires.
* Make the detailed route part of the ``route`` stage, with extraction and
  timing at each corner in a session of its own, as in this trial.
* Keep repair at global route off only while setup holds. With less margin,
  turn the flow's incremental repair on and compare.
* If later netlists add wires in the row channel, widen it by one row pitch
  or soften the placement density there, before touching the SRAM channels.

6 Not checked
=============

The stage failed with make's error status both times its hook stopped during
the trial (an option the timer does not take, and a variable unset in the
flow's procedure), so a missing report does not pass. The overflow limit
itself is not checked by the stage: it reports, and the figures are judged
here.

The DRC deck, LVS, the GDS merge and sign-off were not run on the routed
database, and the router's count of zero violations is its own. The layout was
not rebuilt from the netlist for this trial. The routed clock tree was
measured with a scratch copy of the check, at nominal SS delays, not by a
target of the project. Detailed routing is not yet part of ``make route``,
which cleans the flow's route results before it runs, so the routed database
lasts only until the next run of the stage. A second detailed route of the
same global route gave an identical database and the same SS slack. The regions of
section 1 come from the router of the flow, and those of section 2 from the
open tool's own global route, which found no clock nets in a session without
constraints and so routed the clock nets on all layers.
