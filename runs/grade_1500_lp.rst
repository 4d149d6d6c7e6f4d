==========================================================
Low-power 1.5 GHz grade: enable trial, build and closure
==========================================================

The low-power 1.5 GHz grade (``GRADE=1500lp``, specification, section 14)
is the 1.5 GHz grade with the bank gates of the low-power revision. Every
run below was made from an empty build folder at 8 threads, with release
2.0's flow settings (lane fence, trunk range, center straps), the bank-gate
step and the routed repair order of release 2.1 (wires read first, 5 ps of
setup and 8 ps of hold margin).

1 Trial with the falling-edge enable
====================================

``make GRADE=1500lp BANK_ENABLE=strobe`` builds release 2.1's patch alone,
in ``build/skipper_dcp_1500_lp_strobe-lanes10``, so that each bank gate
takes its enable from the falling-edge chip-enable strobe ``launch_ce``, as
in release 2.1. Synthesis gave 90,826 cells (18,466 registers) against the
ceiling of 160,000. The plan expected about −2 ps of enable setup at SS,
from release 2.1's worst bank (34.7 ps at 740.7 ps) less the 37 ps by
which the half period shrinks.

The enable of each bank, from ``scripts/bank_gate_enable.tcl`` at SS, is
listed below in ps. The gate and launch columns are the nominal clock
arrivals at the gate's CLK and at the ``launch_ce`` register, and the offset
is their difference. The first columns are from the built tree with wires
estimated from placement (``make clock_tree``), the last from the routed
trial (``make clock_tree_routed``).

====  ======  ======  ======  =====  ======  ======  ======  =====
Bank  Gate    Launch  Offset  Setup  Gate    Launch  Offset  Setup
      built   built   built   built  routed  routed  routed  routed
====  ======  ======  ======  =====  ======  ======  ======  =====
0     276.8   333.4   56.6    21.2   234.3   277.8   43.5    46.1
1     276.5   330.4   54.0    68.0   234.1   276.8   42.7    83.6
2     280.0   328.9   48.8    52.8   236.1   275.0   38.9    71.0
3     280.3   326.1   45.8    11.1   241.2   274.1   33.0    34.8
4     278.3   327.5   49.3    47.3   242.2   288.8   46.5    58.1
5     277.8   321.5   43.6    45.4   241.8   284.2   42.4    47.8
6     284.6   323.2   38.6    44.6   246.4   284.0   37.6    48.1
7     274.3   326.6   52.2    51.5   241.3   287.0   45.7    64.3
8     271.7   329.9   58.2    39.0   232.8   282.4   49.6    50.6
9     269.6   316.1   46.5    39.5   231.6   272.8   41.2    47.8
10    275.1   320.6   45.5    59.4   234.4   274.6   40.2    68.5
11    275.4   309.8   34.5    26.4   234.6   268.4   33.8    45.8
12    268.0   313.3   45.4    30.2   227.4   268.1   40.7    41.8
13    263.1   316.2   53.1    34.3   225.0   270.3   45.2    45.7
14    268.8   310.6   41.8    44.3   228.5   268.0   39.5    50.3
15    269.1   309.9   40.8    25.9   228.7   266.3   37.6    39.0
====  ======  ======  ======  =====  ======  ======  ======  =====

The worst path, bank 3 routed, is the launch register's clock-to-output
and one inverter that drives both ``ce_in`` and the gate::

    333.3  333.3   clock clk (fall edge)
    298.5  631.8   clock network delay (propagated)
     98.7  730.5 v u_history.gen_bank[3].u_bank.launch_ce$_DFF_N_/QN (SDFLx1_ASAP7_75t_R)
     53.5  784.0 ^ rebuffer7749/Y (INVx1_ASAP7_75t_SL)
      3.0  787.0 ^ u_history.gen_bank[3].u_bank.u_ram_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)
    219.8  886.4   clock network delay (propagated)
    -57.5  821.8   library setup time
                    34.8   slack (MET)

The estimate did not hold on this layout. The enable met at every bank, by
11.1 ps as built and 34.8 ps routed at the worst, because the tree put the
gates only 33 to 58 ps ahead of their launch registers, where release
2.1's routed tree had 23 to 52 ps and its worst bank lost more on the
enable's own cells. The slack still rests on the half period less the
offset, which the tree builder sets and no setting bounds, and on a path
of two weak cells whose repair competes with the SRAM input it also
drives. A slower tree or another placement moves it by tens of ps, and
release 2.1 already had a bank at 34.7 ps with 74 ps more period. The
grade therefore takes the enable from the channel register (section 2),
which leaves a whole period less the offset. The routed trial also ended
with 0.7 ps of negative setup on another path after repair, which was not
pursued, since the trial layout is not used further.

Figures of the trial: routed tree 305.1 ps latest and 38.8 ps skew at SS,
SRAM clock pins 279.7 to 304.6 ps, enable hold at FF 396.8 ps at the worst.

2 Enable from the channel register
==================================

``revision/bank_enable.patch`` connects each bank gate's enable to
``channel_ce``, the rising-edge register that ``launch_ce`` copies at the
falling edge. Synthesis of the grade gave 89,571 cells (18,466 registers).
The gate now times a whole period less the offset, and its hold rests on the
offset, since the gate is clocked ahead of the register. ``make
GRADE=1500lp clock_tree_routed`` lists each bank (bank 7 worst in setup,
bank 5 in hold)::

    bank_gate_enable: 16 gates, worst setup 312.1 ps at u_history.gen_bank[7].u_bank.u_ram_gate.u_icg, worst hold 124.1 ps at u_history.gen_bank[5].u_bank.u_ram_gate.u_icg
    bank_gate_enable: PASS (slow)
    bank_gate_enable: 16 gates, worst setup 475.6 ps at u_history.gen_bank[7].u_bank.u_ram_gate.u_icg, worst hold 53.7 ps at u_history.gen_bank[5].u_bank.u_ram_gate.u_icg
    bank_gate_enable: PASS (fast)

The enable's figures of the two builds are listed below, in ps.

===================================  ==============  ==============
Figure                               Strobe (trial)  Channel register
===================================  ==============  ==============
Worst enable setup at SS, built      11.1            323.2
Worst enable setup at SS, routed     34.8            312.1
Worst enable hold at FF, built       405.8           53.1
Worst enable hold at FF, routed      396.8           53.7
===================================  ==============  ==============

3 Closure
=========

The first routed repair of the grade stopped with an error. At FF in the
shift mode the center ``scan_en`` latch had 2.7 ps of hold against the
repair's 8 ps margin, and the delay buffer that the repair put in front of
its D pin was refused, since the ``scan_en`` tree is kept from repair::

    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'scan_enable_fall_center_latch/D': scan_enable_fall_center_latch is under dont_touch

The latch is clocked 20.3 ps after the port budgets' reference register
at FF (177.8 against 157.5 ps), and ``scan_en`` reaches it through the root
buffer alone in 24.6 ps, so its hold is the latch's late clock against a
short path. Release 2.0 had the same path at 2.1 ps by sign-off.
``ECO_HOLD_KEPT_MARGIN`` lets the routed repair release a kept cell and its
input net for delay buffers and keep both again after them. The margin is
15 ps, not 8, because the kept net is routed again after the repair: with
the margin at 8 the repair read 8.1 ps and sign-off 3.9 ps on that path.
One BUFx2 gave 21.4 ps in the repair.

Sign-off's electrical check then failed on slew at the far branches of the
center region's ``scan_en`` buffer, which drives 32 branches across the
center band: 365.4 ps at SS against 320 ps at
``scan_enable_rise_center_branch5/A``, with 7 pins over at SS and 4 at TT
and FF. The same tree passed in release 2.0, whose placement left the
branches closer. A first fix split the region buffer in the tree's own step
during placement. It cured the slew, but the new cell moved the placement:
the tree's repair ended 40.7 ps short (lanes), and the routed repair left
the predictor 4.2 ps short (``u_predictor.gain_second`` to
``scale_high[19]``, 24 SLVT stages, 608.5 ps of cell delay, capture clocked
19 ps ahead of launch). That change was taken back, and
``ECO_SCAN_ENABLE_FANOUT=16`` splits the buffer in the routed repair
instead, on the placement of the first build: the branches are halved along
their longer spread, and each half gets its own BUFx12f at its centroid, fed
from the trunk. The split is done before the repair, so that the repair
and the router see it.

The failing and near endpoints by class are listed below (``make
GRADE=1500lp path_classes``, count and worst slack in ps; the scan input
latches that borrow read 0.0 and are not listed).

==================  =================  =================  ==================
Class at SS, func   Trial (strobe)     Split in placement Final
                    final, ≤ 5 ps      final, ≤ 5 ps      final, ≤ 5 ps
==================  =================  =================  ==================
Predictor           0                  13, −4.2           0
Lane multiplier     0                  14, +1.5           2, +3.7
Tap loader          0                  2, +3.4            1, +4.8
Peak search         0                  3, +2.9            0
Control             3, −0.7            4, +0.2            0
==================  =================  =================  ==================

In the final layout no hold endpoint lies within 5 ps at FF in either mode
in the flow's extraction.
