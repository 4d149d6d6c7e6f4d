=================================
Skipper-DCP integration notes
=================================

1 Macro
=======

Skipper-DCP is delivered as a hard macro for ASAP7. Eight copies are placed
in a row, each abutting the next, so that the chain outputs on the east edge
of one copy land on the chain inputs on the west edge of the next. Each copy
serves four of the cell's 32 users, and the eighth copy's chain outputs carry
the predictions of all 32.

The views come from ECO 1, a metal-only reroute of the clock nets that feed
the clock gates on the release 1.0 database (release 1.1). ``make handoff``
gathers them for one commit, after the whole sign-off of that commit has
passed, and writes a manifest with the SHA-256 of every file, the commit,
the sign-off run that the package rests on and the verdict of each of the
project's own checks. The manifest says signed off only when all of them
passed.

========================  ====================================================
View                      Contents
========================  ====================================================
``skipper_dcp.gds``       layout with the standard cells merged; the kit's
                          SRAMs have no layout
``skipper_dcp.lef``       abstract: outline, pins and obstructions
``skipper_dcp_ss.lib``    functional timing view at SS, 0.63 V, 100 C
``skipper_dcp_tt.lib``    functional timing view at TT
``skipper_dcp_ff.lib``    functional timing view at FF
``skipper_dcp_shift_*``   scan shift timing views (section 6)
``*_arrival.tcl``         early and late clock arrival at the registers that
                          the port budgets count from, one file a view
``skipper_dcp.v``         routed netlist; ``_physical.v`` adds fill and taps
``skipper_dcp_*.spef``    extracted parasitics, slow and fast (ASAP7 has one
                          rule set)
``func.sdc``              constraints of the functional mode, written from a
                          timing session with the reference pins resolved
``shift.sdc``             the same for the scan shift mode
``*_ff.sdc``              the same at FF, where the register nearest the mean
                          clock arrival differs
sign-off record           summary of the sign-off report and its figures
========================  ====================================================

Each timing view was written in a session with its own corner alone, from
its mode's constraints without driving cells, because a driving cell on the
clock port would be counted into every arc. Port timing in every view lies
within 5 ps of flat STA of the routed macro (largest difference 0.56 ps in
either mode, ``make port_timing`` at commit 664a70e on ECO 1). The package's
SDC files read in a plain STA session without any file of the sign-off
tools, and time the macro exactly as the project's constraints do
(``make handoff_sdc_check``, 0.00 ps at SS and FF in both modes).

2 Placement
===========

The die is 312.336 µm wide and 195.210 µm high (60,971 µm²), which is 5,784
placement sites of 0.054 µm by 723 rows of 0.270 µm, with the core 2.16 µm
inside it on every side. The placement rules are listed below.

=========================  ==================================================
Item                       Rule
=========================  ==================================================
Orientation                R0 for every copy, never rotated or mirrored
Pitch                      312.336 µm, copy n at x = x0 + n × 312.336 µm
Origin                     on the top level's site and row grid, all copies
                           on the same y
Spacing                    none: the west edge of copy n+1 is the east edge
                           of copy n
Halo                       none along the row; top-level cells may abut the
                           north and south edges
=========================  ==================================================

The chain pins sit on M4 at identical offsets on both edges, so the abutted
pins touch and need no top-level wiring. Clock, reset, APB and test pins are
on the south edge on M5. The abstract obstructs M1 to M9 over the whole
outline apart from the pins, so top-level signals route around the row.
Routing inside the macro uses M2 to M7, and M8 and M9 carry only the supply
mesh. The abstract is checked by ``make check_lef`` for the supply pins and
their use, the chain pins' offsets and order on both edges, the south-edge
pins, the size and the obstructions.

3 Chains
========

Each copy forwards the sounding chain and merges its predictions onto the
prediction chain (specification, section 3). A beat that enters on the west
edge leaves on the east edge exactly three ``clk`` cycles later, in every
copy, so a beat crosses the row of eight in 24 cycles. Registers sit at the
pins on both edges, and each chain port has a budget of 260 ps for the
neighbour. The west copy's chain inputs are driven by the top level with
``valid`` low when there is no traffic, and the east copy's outputs are read
by the consumer of the predictions.

Two abutted copies were timed at SS and FF with the views alone and flat from
two routed netlists, with the clock at both pins at the same time
(``make pair_timing`` on ECO 1). The results are below, in ps. Inside a
copy the flat run read +10.5 ps of setup at SS and +9.2 ps of hold at FF.

=====================  ==============  ==============
Path                   Views           Flat
=====================  ==============  ==============
Abutment, setup at SS  279.2           284.6
Abutment, hold at FF   81.5            81.2
=====================  ==============  ==============

4 Clocks
========

``clk`` (1.35 GHz) and ``pclk`` (100 MHz) each drive their own tree from the
pin. The chain ports of two abutted copies are timed against the clock of
each copy at its own pin, so the top level's ``clk`` spine must deliver the
edge to every copy's ``clk`` pin at the same time, within the skew that the
top level allows for the 260 ps budgets. The macro's own tree is listed below
at SS, from the routed layout with extracted wires.

=======================  ============  ========
Figure                   Measured      Limit
=======================  ============  ========
Insertion delay, latest  277.8 ps       380 ps
Skew                     31.3 ps        60 ps
Sinks                    18,128        
=======================  ============  ========

The arrival files give the mean arrival at the port registers for each
corner, so that a top level can balance its spine against it. The tree
above the leaf level runs on M5 to M7 with a double-spacing rule, but for
pin access (``make clock_wire``).

5 APB and resets
================

The APB slave runs on ``pclk`` at 100 MHz with 5 ns budgets on its ports.
The two resets are independent, and each is asserted asynchronously and
released through a two-stage synchronizer of its own domain. Their minimum
lengths and what each one alone does at the ports are listed below.

============  ==============  =================================================
Reset         Minimum length  Effect at the ports
============  ==============  =================================================
``rst_n``     40 ns           chain outputs drive ``valid`` low from the
                              assertion, and from power-up before the first
                              ``clk`` edge, and the chain inputs are ignored;
                              the first beat taken is the one sampled on the
                              third rising ``clk`` edge after the release, or
                              on the fourth when the synchronizer's first
                              stage takes the release one edge late; a source
                              starts sending on the fourth edge.
                              The APB side refuses commits and configuration
                              writes (``apb_pslverr``) until CORE_UP is 1
``presetn``   40 ns           programmed registers at their reset values, a
                              staged commit discarded, the core keeps running;
                              ``apb_pready`` is low from the assertion, and a
                              transfer, one that the reset cuts included,
                              waits until the APB side has left reset
============  ==============  =================================================

In the timing views the resets are held to the functional mode's bound of one
core period from the pin to the first synchronizer stage, which ignores clock
latency, so the views leave them untimed. The top level times its own reset
tree to these pins. In the shift views ``test_mode`` bypasses the synchronizers, so both resets are timed there with setup and hold arcs to their clocks.

6 Test
======

Scan is eight chains from ``scan_in[i]`` to ``scan_out[i]``, 2,307 or 2,308
scan flops each, shifted with ``test_mode`` and ``scan_en`` high and both
clocks running in phase at up to 100 MHz. The chains invert from cell to
cell. The ``pclk`` registers sit at the end of chain 7. ``scan_out`` is low
while ``test_mode`` is low. The scan pins are on the south edge, so the top
level chains the copies over its own wiring, ``scan_out[i]`` of copy n to
``scan_in[i]`` of copy n+1, or gives each copy its own tester channels.

``scan_en`` drives a planned buffer tree, 483.4 ps deep at SS, and is timed
from its pin in the shift mode against the tester's 10 ns period. The
shift-mode views time ``scan_in``, ``scan_out`` and ``scan_en`` at SS, TT and
FF, and hold ``test_mode`` at 1. The functional views hold both enables at 0
and leave them untimed. The views of both modes also leave untimed the APB
address bits 1:0 and data bits 21, 22, 29 and 30, which reach no register.

A change of ``scan_en`` must reach every rising-edge enable pin, the clock
gates included, before the clk rise that follows it. The falling-edge flops
take it through two latches that are open while ``clk`` is low, and capture
it at the fall after that rise. The latches close at the rise, so the
enable must also stay stable for its hold time after each rise, or the
falling-edge flops would see the change half a period before the
rising-edge flops. The pin's requirements against the clk rise at the pin
are listed below in ps, each the worse of the two data edges. They are the
arcs of the shift views of ECO 1, equal to flat timing of the routed macro
within 0.01 ps (``make port_timing`` at commit 664a70e). ``pclk`` runs in
phase with ``clk``, so ``clk`` sets the window.

======  ==========  =========  ===========  ==========
Corner  Setup, clk  Hold, clk  Setup, pclk  Hold, pclk
======  ==========  =========  ===========  ==========
SS      455.2       120.6      434.1        −254.6
TT      332.5       76.9       331.9        −198.2
FF      271.3       56.8       267.9        −159.5
======  ==========  =========  ===========  ==========

A top level that drives ``scan_en`` to the eight copies therefore times its
own tree against these arcs, as for any other input.

The shift constraints time the capture paths between ``pclk`` and ``clk`` as
synchronous, with 8 ps of hold uncertainty. The ``pclk`` tree reaches its
registers about 200 ps before the ``clk`` tree, and the routed repair closes
hold on those paths against that uncertainty with little more to spare. The
tester must therefore give
both clocks of a capture cycle within 8 ps of each other at the pins, or
pulse one clock at a time. ``test_mode`` may change only while both clocks
are stopped and both resets are low, and both resets must then be held for
their minimum length with the clocks running, because every register keeps
the last scan pattern (interface, section 5).

7 Supply
========

The macro's supply pins are the M9 straps of its mesh, 2 µm wide and running
north to south. Their centers are listed below.

=====  =================================  ==========
Net    First strap center (µm from west)  Pitch (µm)
=====  =================================  ==========
VDD    9.36                               10.8
VSS    6.16                               10.8
=====  =================================  ==========

Static drop was judged with the macro fed at bump positions, one bump a rail
every 50 µm: four rows 50 µm apart (y of 22.6, 72.6, 122.6 and 172.6 µm),
with the rails alternating every 25 µm along a row from x = 31.2 µm, each
point on the nearest strap of its rail. The sign-off configuration lists the
44 points. A top level that feeds the straps less densely must repeat the
analysis, and the specification's 3% is for the macro alone, so a top level
shares its own drop out of the chip's budget.

The power of one copy at TT is listed below, in mW, from the release run
and the idle-power check on the final netlist with its SPEF, both on ECO 1
in the release run of ``make signoff``. The burst is the sustained four-user burst with every
user's history full, and idle is the same copy with no soundings. The SRAMs
are taken as 4 mW each in the burst, and their idle figure comes from their
typical-only Liberty view.

=================================  ============  ============  =============
Power at TT                        One copy      Eight copies  Run
=================================  ============  ============  =============
Burst, all cells and SRAMs         181.1         1,449.0       sign-off power
Burst, standard cells              58.1          465.0         idle-power check
Idle, standard cells               4.9           39.6          idle-power check
Idle, SRAMs (estimate)             60.2          481.4         idle-power check
=================================  ============  ============  =============

8 What was not checked
======================

The items below were not checked, or rest on estimates.

* The SRAM has a typical view only. Its timing at SS and FF is the typical
  view with a 10% derate, and its power is the 4 mW a macro that the
  specification assigns while accessed. Figures that rest on it are
  estimates.
* DRC ran on the sign-off deck's windows, and classes of marker that stock
  blocks of the kit also raise are not judged.
* LVS compared the layout's connectivity against the netlist without device
  extraction, since the kit's SRAMs have no layout.
* Capture cycles and test patterns: the specification has no capture mode,
  and no fault coverage was measured.
* A top level's own drop, crosstalk between copies and the top level's
  clock spine were not analysed.

9 The 1.5 GHz grade
===================

The 1.5 GHz grade runs ``clk`` at 666.6 ps and is delivered as a package of
its own, with the same file names, written by ``make GRADE=1500 signoff`` in
``build/skipper_dcp_1500-lanes10/handoff``. Its outline, signal pins, pin
order and M9 supply straps equal those of release 1.1, so sections 2, 3 and 7
hold for it as written, and a top level built for release 1.1 takes it at the
same place and feed points. A row holds copies of one grade (specification,
section 12.3). The figures below are from the grade's own layout, from the
project checks of its release run (``make GRADE=1500 signoff`` in a clean
clone of commit 52f5c9b), and differ from release 1.1's.

The figures that a top level reads from the grade are listed below.

============================================  ==============================
Figure                                        1.5 GHz grade
============================================  ==============================
Port timing of the views against flat STA     within 0.76 ps at SS, TT, FF
Two copies, across the abutment, setup at SS  223.6 ps (views), 229.1 ps
                                              (flat)
Two copies, across the abutment, hold at FF   74.8 ps (views), 74.2 ps
                                              (flat)
Two copies, inside a copy (flat)              setup 0.9 ps at SS, hold
                                              9.4 ps at FF
Routed clock tree at SS                       288.5 ps latest, 33.5 ps skew
``scan_en`` tree at SS                        502.4 ps deep, three enable
                                              latches
============================================  ==============================

The power of one copy of the grade at TT is listed below, in mW, from
sign-off's power check and the idle-power check on the final netlist with
its SPEF, on the same steady run as in section 7 at 666.6 ps. The SRAM
figures are estimates, as there.

=================================  ============  ============
Power at TT, 1.5 GHz grade         One copy      Eight copies
=================================  ============  ============
Burst, all cells and SRAMs         195.4         1,562.9
Burst, standard cells              66.0          528.2
Idle, standard cells               5.6           44.8
Idle, SRAMs (estimate)             66.6          533.0
=================================  ============  ============

The static drop at the feed points of section 7 is 2.52% on VDD and 2.55% on
VSS at that power.

The ``scan_en`` requirements of the grade's shift views against the clk
rise at the pin are listed below in ps, each the worse of the two data
edges. The grade has a third enable latch, in the center of the band,
because the lane fence moved 82 falling-edge launch registers of the banks
next to the band into its x range, and the requirement to ``clk`` is longer
than release 1.1's.

======  ==========  =========  ===========  ==========
Corner  Setup, clk  Hold, clk  Setup, pclk  Hold, pclk
======  ==========  =========  ===========  ==========
SS      482.3       194.5      462.3        −252.3
TT      354.1       155.6      354.1        −191.4
FF      288.6       132.9      286.3        −150.8
======  ==========  =========  ===========  ==========

10 The low-power revision
=========================

The low-power revision (release 2.1, specification, section 13) gates each
SRAM's clock. It is delivered as a package of its own, with the same file
names and the cell name ``skipper_dcp``, written by ``make GRADE=lp signoff``
in ``build/skipper_dcp_lp-lanes10/handoff``. Its period, outline, signal
pins, pin order, M9 supply straps and feed points equal those of release
1.1, so sections 2 to 5 and 7 hold for it as written, and a top level built
for release 1.1 takes it at the same place. A row holds copies of one kind,
as for the grades (specification, section 12.3). The figures below are from
the project checks and sign-off of its release run (``make GRADE=lp
signoff`` in a clean clone of commit 780e013).

The figures that a top level reads from the revision are listed below.

============================================  ==============================
Figure                                        Low-power revision
============================================  ==============================
Port timing of the views against flat STA     within 0.80 ps at SS, TT, FF
Two copies, across the abutment, setup at SS  251.2 ps (views), 256.9 ps
                                              (flat)
Two copies, across the abutment, hold at FF   87.1 ps (views), 87.4 ps
                                              (flat)
Two copies, inside a copy (flat)              setup 8.4 ps at SS, hold
                                              9.5 ps at FF
Routed clock tree at SS                       285.2 ps latest, 35.4 ps skew
``scan_en`` tree at SS                        534.9 ps deep, two enable
                                              latches
============================================  ==============================

The power of one copy at TT is listed below, in mW, from sign-off's power
check and the idle-power check on the final netlist with its SPEF, on the
steady run of section 7. The SRAMs are taken as 4 mW each in the burst, and
their idle figure is their Liberty leakage, since their clocks are stopped.
Both SRAM figures are estimates.

=================================  ============  ============
Power at TT, low-power revision    One copy      Eight copies
=================================  ============  ============
Burst, all cells and SRAMs         122.9         983.0
Burst, standard cells              57.5          460.2
Idle, standard cells               4.6           36.8
Idle, SRAMs (estimate)             2.1           16.5
Idle, whole copy                   6.7           53.3
=================================  ============  ============

The static drop at the feed points of section 7 is 1.99% on VDD and on VSS
at that power, against 2.72% and 2.66% for release 1.1.

The ``scan_en`` requirements of the revision's shift views against the clock
rise at the pin are listed below in ps, each the worse of the two data
edges. Its tree is deeper than release 1.1's, so the setup requirement is
longer.

======  ==========  =========  ===========  ==========
Corner  Setup, clk  Hold, clk  Setup, pclk  Hold, pclk
======  ==========  =========  ===========  ==========
SS      480.3       142.4      476.3        −213.2
TT      352.3       92.0       367.2        −166.6
FF      286.0       68.0       293.4        −135.6
======  ==========  =========  ===========  ==========

A bank gate that stayed open would change only power. The project's bank
clock activity check counts each SRAM's clock edges in the steady run: none
in idle, and in the burst exactly its enabled edges (1,024 on each bank and
1,280 on bank 15, 16,640 in all).

11 The low-power 1.5 GHz grade
==============================

The low-power 1.5 GHz grade (release 2.2, specification, section 14) is the
1.5 GHz grade with a clock gate ahead of each SRAM's clock pin. It is
delivered as a package of its own, with the same file names and the cell
name ``skipper_dcp``, written by ``make GRADE=1500lp signoff`` in
``build/skipper_dcp_1500_lp-lanes10/handoff``. Its period, outline, signal
pins, pin order, M9 supply straps and feed points equal those of release
2.0, so section 9 holds for it but for the figures below, and a top level
built for release 2.0 takes it at the same place. A row holds copies of one
kind (specification, section 12.3). The figures below are from the project
checks and sign-off of its release run (``make GRADE=1500lp signoff`` in a
clean clone of commit cab701b).

The figures that a top level reads from the grade are listed below.

============================================  ==============================
Figure                                        Low-power 1.5 GHz grade
============================================  ==============================
Port timing of the views against flat STA     within 0.63 ps at SS, TT, FF
Two copies, across the abutment, setup at SS  210.2 ps (views), 214.0 ps
                                              (flat)
Two copies, across the abutment, hold at FF   76.2 ps (views), 74.4 ps
                                              (flat)
Two copies, inside a copy (flat)              setup 3.7 ps at SS, hold
                                              9.9 ps at FF
Routed clock tree at SS                       300.6 ps latest, 30.8 ps skew
``scan_en`` tree at SS                        525.1 ps deep, three enable
                                              latches
============================================  ==============================

The power of one copy at TT is listed below, in mW, from sign-off's power
check and the idle-power check on the final netlist with its SPEF, on the
steady run of section 7 at 666.6 ps. The SRAMs are taken as 4 mW each in
the burst, and their idle figure is their Liberty leakage, since their
clocks are stopped. Both SRAM figures are estimates.

=====================================  ============  ============
Power at TT, low-power 1.5 GHz grade   One copy      Eight copies
=====================================  ============  ============
Burst, all cells and SRAMs             131.4         1,050.8
Burst, standard cells                  64.7          517.6
Idle, standard cells                   5.4           43.2
Idle, SRAMs (estimate)                 2.1           16.5
Idle, whole copy                       7.5           59.7
=====================================  ============  ============

The static drop at the feed points of section 7 is 1.72% on VDD and 1.69% on
VSS at that power, against 2.52% and 2.55% for release 2.0.

The ``scan_en`` requirements of the grade's shift views against the clock
rise at the pin are listed below in ps, each the worse of the two data
edges. The routed repair split the center region's ``scan_en`` buffer in
two and put a delay buffer ahead of the center enable latch's data pin, so
the tree differs from release 2.0's, and the figures are those of this
layout.

======  ==========  =========  ===========  ==========
Corner  Setup, clk  Hold, clk  Setup, pclk  Hold, pclk
======  ==========  =========  ===========  ==========
SS      484.6       192.4      452.8        −187.2
TT      354.3       155.5      347.2        −138.0
FF      290.8       132.3      279.1        −106.0
======  ==========  =========  ===========  ==========

Each bank gate's enable comes from a rising-edge register. In the first
capture cycle after a scan shift an SRAM can take an edge with its chip
enable low or miss one with it set (interface document, section 5), which
changes no scan result. The project's edge check requires, in the
testbench's runs on the synthesized and final netlists, exactly one SRAM
clock edge in each cycle with the chip enable set and none in any other, and
the bank clock activity check counts, in the steady run, none in idle and
in the burst exactly the enabled edges.

12 The saturation status
========================

Release 2.3 (level ``skipper_dcp_lp_eco2``, specification, section 15) is
the low-power revision of release 2.1 with a sticky SATURATED flag per map
entry in STATUS bits 11:8. It is delivered as a package of its own, with the
same file names and the cell name ``skipper_dcp``, written by ``make
GRADE=lpeco2 signoff`` in ``build/skipper_dcp_lp_eco2-lanes10/handoff``. It
is laid out by a full run with release 2.1's settings, so its outline,
signal pins, pin order, M9 supply straps and feed points are release 1.1's,
and it takes release 2.1's place in the row. Section 10 holds for it but for
the points below.

* Software reads STATUS bits 11:8 as described in the interface document,
  section 3.3. A clear reaches STATUS up to eight ``pclk`` cycles after
  COMMIT_PENDING reads 0.
* The scan chains hold 18,470 scan flops, 2,308 or 2,309 a chain. Test
  patterns must be generated from the level's own netlist. The chain ports
  and the shift mode are unchanged.
* The views, the timing figures and the power below are this level's own.

The figures that a top level reads from release 2.3 are listed below, from
the project checks and sign-off of its release run (``make GRADE=lpeco2
signoff`` in a clean clone of commit 1d2f856).

============================================  ==============================
Figure                                        Release 2.3
============================================  ==============================
Port timing of the views against flat STA     within 0.80 ps at SS, TT, FF
Two copies, across the abutment, setup at SS  251.3 ps (views), 257.0 ps
                                              (flat)
Two copies, across the abutment, hold at FF   87.1 ps (views), 87.4 ps
                                              (flat)
Two copies, inside a copy (flat)              setup 8.0 ps at SS, hold
                                              9.6 ps at FF
Routed clock tree at SS                       285.2 ps latest, 35.4 ps skew
Steady-burst power at TT                      122.9 mW (SRAMs 4 mW each,
                                              estimate)
Idle power at TT, whole copy                  6.68 mW (standard cells 4.62,
                                              SRAM leakage 2.06, estimate)
Static drop, VDD and VSS                      1.99%
============================================  ==============================
