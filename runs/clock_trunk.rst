=====================================
Clock trunk on M5 to M7, 10 lanes
=====================================

The core tree was sized for clock wire on M5, but nothing kept the routed
trunk there. The floorplan step stored the platform's clock layer range
(M4 to M7) in the database, and the ``MIN_CLK_ROUTING_LAYER=M5`` that the
route stage passes is read only at the floorplan, so it had no effect. The
tree step now finds every clock net above the leaves and holds it to M5 to
M7 with a double-spacing rule. The layout was built again from the clock
tree through the ECO and the final views (``make final``, 8 threads) on the
placed database of the signed-off layout of commit ``04ec047``.

1 Change
========

A clock net is above the leaves when every load is the input of a buffer,
an inverter or a clock gate. These nets (root, trunk, gate inputs and
outputs, buffer to buffer) are found by walking the tree from ``clk`` and
``pclk`` after repair, at the end of the tree step. The settings are listed
below.

=============================  ==================================================
Setting                        Value
=============================  ==================================================
Nets above the leaves          163 of 668 clock nets, 505 leaf nets
Non-default rule               ``clock_trunk``, default width, twice the spacing,
                               on all 163 (it replaces the builder's
                               ``CTS_NDR_0``, which covered 25 of them)
Clock layer range              M5 to M7, set with ``set_routing_layers -clock``
Signal layer range             M2 to M7, as stored by the floorplan
=============================  ==================================================

The router applies the clock range only to clock nets that reach no register
or macro clock pin, which is the same set, so the leaf nets keep M2 to M7.
The detailed router followed the global route's guides with no setting of
its own.

2 Clock wire by layer
=====================

``make clock_wire`` measures the clock wire of the final DEF by layer, for
leaf and non-leaf nets and by rule. It fails when a non-leaf net has more
than 1.5 um of wire below M5 for each of its pins. That allowance covers the
stubs from a pin on M1 up to a free M5 track. The longest single stub seen on
the new layout was 1.85 um, beside pins that block the vias straight above
them, and 2,048 of the 2,153 such pieces are under 0.2 um. A trunk segment
runs for tens of microns. The figures are compared below in um.

==========  ============  ============  ============  ============
Layer       Leaf before   Leaf after    Trunk before  Trunk after
==========  ============  ============  ============  ============
M2          3,515.8       3,464.5       32.6          33.8
M3          7,022.0       6,967.3       33.2          34.5
M4          5,624.3       5,752.3       226.7         34.6
M5          2,862.7       2,893.1       663.5         480.2
M6          1,837.5       1,793.8       4,388.9       4,591.0
M7          566.2         582.8         3,777.9       3,994.1
Total       21,428.7      21,453.7      9,122.9       9,168.2
==========  ============  ============  ============  ============

Before, 2,133.1 um of the trunk carried the builder's rule and 6,989.8 um
the default one. After, 9,140.9 um carries ``clock_trunk`` and 27.3 um the
default rule, all of it pin access on M2 to M5. Trunk wire below M5 fell from
292.5 um to 102.7 um. The check's last lines on the new layout were::

   clock_wire: non-leaf clknet_leaf_0_clk, 5 pins, 3.63 um below M5
   clock_wire: non-leaf wire below M5 102.7 um on 163 nets, allowance 1.50 um a pin
   clock_wire: PASS

The check failed on the final DEF of the main build folder, rebuilt at
commit ``5e94f30``, as shown below::

   clock_wire: clknet_leaf_4_clk, 3 pins, 6.92 um below M5, over the allowance  FAIL
   clock_wire: FAIL

On the layout of ``04ec047`` (the "before" columns, read at a first
allowance of 0.5 um a pin) the worst trunk net had 10.65 um below M5 on 2
pins, over the final allowance too.

3 Tree and timing
=================

The tree, its repair and the step's slack came out as before, since the
rule and range are set after them. The routed figures are compared below.

=====================================  ==============  ==============
Figure                                 04ec047         this run
=====================================  ==============  ==============
Tree as built, latest / skew (ps)      332.9 / 29.9    332.9 / 29.9
Routed tree, latest / mean (ps)        284.6 / 273.9   284.2 / 273.2
Routed tree, skew (ps)                 31.5            31.4
Global-route overflow                  0               0
Router violations                      0               0
Hold before the ECO, func SS / FF      -2.3 / -6.6     -0.6 / -5.1
Hold after the ECO, SS / FF (check)    +24.7 / +8.6    +24.2 / +8.4
=====================================  ==============  ==============

The limits are 380 ps and 60 ps. Sign-off was run on the final DEF with
``--only slack,clocks,electrical,routing`` (``-j 4``, 25 minutes beside other
work). Slack (45 items), electrical (19) and routing (6) passed, with hold at
+24.2 ps at SS and +8.4 ps at FF in both modes and setup at 0.0 ps on the
latches. Its routing check notes that nets with a non-default rule were held
to the LEF's spacing, not to the rule's. The clocks check had not finished
when this record was written, so it is not judged here. ``make check_routed`` passed with 0 router
violations, 0 unrouted nets and 660,380 um of signal wire, and read a setup
WNS of 0.0 ps at SS, which is the borrowing scan head latches. Insertion delay
barely moved because the trunk was on M5 to M7 for 97% of its length before.
The gain is that the 227 um on M4 and the builder's single-spacing trunk are
gone, so the trunk no longer couples to the dense signal layers.

4 Not checked
=============

* The register setup slack of sign-off was not read out. Its report gives
  only the worst paths of each group, and those end at the borrowing latches
  (0.0 ps).
* The DRC deck, LVS, antennas, power and the project's other checks were not
  run on this layout.
* The global-route trial found half of the trunk on M2 to M4 on the tree of
  that time, by its guides. The guides of this run were not measured, only the
  routed wire.
* Copying a finished build folder into another checkout made the flow's own
  make redo the floorplan, placement and tree, because the checkout's scripts
  were newer than the copied results. That run gave another tree (729 clock
  nets), so the build folder was copied again with its times moved forward
  before this run.

5 Integrated layout
===================

The change was then built together with the planned ``scan_en`` tree
(runs/scan_enable.rst) from the floorplan to the final views, at commit
``f370fc1`` and 8 threads, and the layout is the one signed off. The tree
builder gave another tree on that placement (760 clock nets, 597 of them
leaves), and the check now fails on one net, as shown below::

   clock_wire: non-leaf wire below M5 112.3 um on 163 nets, allowance 1.50 um a pin
   clock_wire: clknet_leaf_4_clk, 3 pins, 6.92 um below M5, over the allowance  FAIL
   clock_wire: FAIL

That net's route drops to M4 for about 5 um beside its driver. The other 162
nets stay within the allowance, and 9,488.8 um of the 9,601.2 um of trunk
wire run on M5 to M7. The miss is listed in signoff/pending as ``clock_wire``
and was open at release 1.0. ECO 1 closed it (runs/clock_trunk_eco.rst). The
routed tree read 275.8 ps latest, 261.9 ps mean and 32.0 ps skew at SS
(``make clock_tree_routed``), and 324.8 ps and 36.8 ps as built, against 380
and 60 ps.
