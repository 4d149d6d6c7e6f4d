=========================================
ECO 1: clock trunk rerouted on M5 to M7
=========================================

Release 1.0 left one clock net above the leaves, ``clknet_leaf_4_clk``, with
6.92 um of wire below M5 against the 4.5 um that ``make clock_wire`` allows
its three pins. ECO 1 routes again, on the routed and filled final database
of release 1.0, the clock nets that the router took for leaf nets. It changes
wires and vias only. Every figure below comes from the layout of release 1.0
as rebuilt by ``make final`` at commit ``a13d535`` (8 threads, byte for byte
the DEF and netlist of the release run), and from ``make eco1`` on it at
commit ``2625f69``.

1 Cause
=======

``make clock_wire`` on the release 1.0 layout reported the net as shown
below::

   clock_wire: non-leaf clknet_leaf_4_clk, 3 pins, 6.92 um below M5
   clock_wire: clknet_leaf_4_clk, 3 pins, 6.92 um below M5, over the allowance  FAIL

The net runs from the buffer ``clkbuf_leaf_4_clk`` (x 123.7 um) to the next
tree buffer ``clkbuf_4_3_0_clk`` 32 um to the west and to the lanes' clock
gate ``gen_lane[1].u_cg_lane.u_icg`` 7 um to the east. The western branch
runs on M6. The eastern one leaves the driver's pin on M4 and runs 6.77 um
east on M4 at y 133.3 um before it climbs to the gate's pin. That piece is
the whole miss. The global route's guides for the net, saved by the route
stage, put it there::

   clknet_leaf_4_clk
   124260 132810 124830 133380 M4
   112860 132810 124830 133380 M4
   91200 132810 95190 133380 M4
   124830 133380 131670 133950 M4
   ...

Nothing took the M5 tracks. The global router holds only those clock nets
to the clock layer range (M5 to M7) that reach no register clock pin, and
the Liberty view of the clock gate makes its ``CLK`` pin a register clock
pin. The tree step, on the other hand, counts a net that feeds only buffers
and clock gates as a trunk net and gives it the ``clock_trunk`` rule. The
router therefore routed the 14 trunk nets that feed the 17 clock gates as
leaf nets, on M2 to M7. Their guides held up to 52.4 um of runs below M5
each, by the guide file. The detailed router still lifted most of that wire
to M5 and up, so 13 of them stayed within the allowance. Neither the
``clock_trunk`` rule's double spacing nor the M5 straps (0.12 um every
3.24 um) was in the way, since the same net routed on M5 and M6 at the same
place once it was given that range (section 3).

The three nets that came closest to the allowance after the failing one are
listed below.

=============================  ====  ==========  ==========  ========
Net                            Pins  Below M5    Allowance   Share
=============================  ====  ==========  ==========  ========
``clknet_4_5_0_clk``           2     2.86 um     3.0 um      95%
``clknet_leaf_12_clk``         2     2.33 um     3.0 um      78%
``clknet_4_9__f__020529_``     7     8.10 um     10.5 um     77%
=============================  ====  ==========  ==========  ========

``clknet_leaf_12_clk`` is another net that feeds a gate. The other two get
the clock range, and their wire below M5 is local: ``clknet_4_5_0_clk`` joins
two buffers 2 um apart at the die's south edge, all on M2 and M3, and
``clknet_4_9__f__020529_`` reaches six leaf buffers with runs of up to 3.6 um
on M4.

2 Fix
=====

The release 1.0 scripts stay as they are, so ``make`` still rebuilds that
database exactly. ``eco/eco1.tcl`` reads the release's ``6_final.odb`` in a
build folder of its own (``build/skipper_dcp-lanes10-eco1``), finds the
trunk nets that feed a clock gate by walking the tree from ``clk`` and
``pclk`` as the tree step does, gives them M5 to M7 as a range of their own,
removes their wires and routes them again with the incremental global route
and the detailed router. It stops if any cell was added, removed, resized,
moved or rewired, and reports the nets whose wires changed. The flow's final
report and GDS merge then write the DEF, netlists, SPEF and GDS. The open
tool has no layer range for one net, so that line is a hook in the tools
folder. The run printed::

   eco1: before clknet_leaf_4_clk         3 pins,   6.92 um below M5
   eco1: after  clknet_leaf_4_clk         3 pins,   0.11 um below M5
   eco1: 36 nets rerouted, 13 of the 14 clock nets that feed a gate and 23 neighbours
   eco1: cells unchanged

One of the 14 nets (``clknet_leaf_9_clk``) came out as it was. The 23
neighbours are signal nets and one leaf clock net that the detailed router
moved out of the way. The reroute took 5 s of routing and 35 s with the final
report and the GDS.

3 Results
=========

The clock wire above the leaves is compared below in um (``make clock_wire``
with ``LAYOUT=base`` and with the default ECO 1 layout).

=====  =================  =================  ===============  ===============
Layer  Trunk rule before  Trunk rule after   Default before   Default after
=====  =================  =================  ===============  ===============
M2     15.2               13.2               15.3             15.0
M3     18.4               14.0               11.3             11.2
M4     51.6               43.6               0.5              0.4
M5     646.4              663.2              0.1              0.1
M6     4,851.7            4,862.9            0.0              0.0
M7     3,990.7            3,982.0            0.0              0.0
=====  =================  =================  ===============  ===============

Trunk wire below M5 fell from 112.3 um to 97.4 um, and the check passed with
nothing listed::

   clock_wire: non-leaf clknet_4_9__f__020529_, 7 pins, 8.10 um below M5
   clock_wire: non-leaf clknet_5_10__f_clk, 6 pins, 2.97 um below M5
   clock_wire: non-leaf clknet_4_5_0_clk, 2 pins, 2.86 um below M5
   clock_wire: non-leaf wire below M5 97.4 um on 163 nets, allowance 1.50 um a pin
   clock_wire: PASS

The closest nets are now ``clknet_4_5_0_clk`` (95% of its allowance),
``clknet_4_9__f__020529_`` (77%) and ``_020515_`` (1.84 of 3.0 um, 61%). The
other figures are compared below. Setup at SS reads 0.0 ps in
``check_routed`` because the scan head latches borrow, so the register
figure comes from an STA session of ``func.sdc`` at SS that skips latch
endpoints.

===========================================  ==============  ==============
Figure                                       Release 1.0     ECO 1
===========================================  ==============  ==============
Routed tree, latest / skew at SS (ps)        275.8 / 32.0    277.8 / 31.3
Routed tree, mean (ps)                       261.9           263.8
Clock gates' arrival (ps)                    56.7 to 195.2   58.1 to 197.5
Setup, registers, func SS (ps)               +11.5           +10.8
Setup WNS, func and shift, SS (ps)           0.0             0.0
Hold, func and shift, SS (ps)                +15.8           +15.8
Hold, func and shift, FF (ps)                +9.2            +8.3
Router violations                            0               0
Signal wire (um)                             662,257         662,263
Vias                                         921,330         921,433
===========================================  ==============  ==============

Timing, wire and violations come from ``make check_routed`` and
``make clock_tree_routed`` (limits 380 and 60 ps) on each layout. The
clock gates' inputs climb to M5 and come down again at each gate, which adds
about 2 ps to the tree below them. The ECO's sign-off configuration held
netlist, clock tree, placement, base layers, pins, pin order, outline and
the M8, M9, V7 and V8 shapes against the release 1.0 DEF, and counted 0
cells added, removed, resized or moved and 36 nets rerouted, against goals
of 0 and 40 (``signoff run --only frozen``). ASAP7 has no antenna rules, and
the DRC deck and the other sign-off checks of the ECO layout are in the
release record (runs/signoff.rst).

4 Not checked
=============

* The net's route was not tried with the tool's own layer range in the
  release flow's route stage, since the release scripts stay frozen. A new
  layout should set the range on these nets in the tree step.
* The register setup figure comes from an STA session that is not one of
  the project's make targets.
