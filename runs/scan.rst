=====================================
Scan chains, 10 lanes
=====================================

The synthesized netlist at 10 lanes was taken through the floorplan, the scan
swap and placement with the stitching of commit ff12bf3, and then through
the clock tree stage (``make place cts clock_tree``, 4 threads). Timing was
read at SS from the placed and the clock-tree DEF, with wires estimated from
placement, in both modes. The shift test (``make scan_shift``) and its
planted faults (``make scan_shift_faults``) ran on the netlist written from
the placed database. Sign-off's ``structure`` and ``crossings`` checks ran
alone on the placed DEF, through a scratch copy of the configuration that
names that DEF, since no final layout exists yet.

1 Chains
========

The stitching runs after the flow's global placement. The floorplan places
every pin, so the flow skips its placement without pins, and the hook after
that step would see no cell locations. The 18,456 scan flops (2,208 on the
falling edge of ``clk``, 15,890 on its rising edge and 358 on ``pclk``) are
cut into eight columns by count, west to east. In each column the
falling-edge flops are ordered on a serpentine from the scan pins, and the
rising-edge flops follow. All ``pclk`` flops close chain 7, behind the only
lockup latch. The two halves of each data synchronizer stand next to each
other, so no chain ends on a first stage. The resulting chains are listed
below, with the path between their cells at the time of stitching.

=====  =====  ==========  =========  ==========  =======  ========  =========
Chain  Flops  Falling     Rising     ``pclk``    Latches  Crossing  Path (um)
=====  =====  ==========  =========  ==========  =======  ========  =========
0      2,307  345         1,962      0           1        0         4,686
1      2,307  490         1,817      0           1        0         6,763
2      2,307  269         2,038      0           1        0         4,411
3      2,307  0           2,307      0           0        0         3,720
4      2,307  0           2,307      0           0        0         3,849
5      2,307  538         1,769      0           1        0         6,073
6      2,307  566         1,741      0           1        0         5,357
7      2,307  0           1,949      358         1        1         3,806
=====  =====  ==========  =========  ==========  =======  ========  =========

After detailed placement the median hop between neighbours in a chain is
1.35 um and 90% are under 3.0 um. 271 of 18,462 hops exceed 20 um, the
longest 146.9 um, where a chain changes from falling to rising edge or
jumps between SRAM channels.

2 Cause and fix
===============

A falling-edge flop at the head of a chain captures half a period after the
rising edge, while ``scan_in`` is given half a period from the rising edge
(370 ps in ``func``, 5 ns in ``shift``). Its setup would fail in both modes,
because the SI checks of the kit's scan flops carry no condition on SE. A
``DLLx1`` on the head flop's clock net now takes ``scan_in`` and holds it
through the falling edge. The latch borrows time (171 ps after the tree in
``func``), which the timer reports as 0.0 ps of slack, so the worst setup
slack of every report now reads 0.0. The flops' own worst setup slack after
the tree is +12.6 ps.

The first timing after the tree, with the APB registers on chain 3, showed
three groups of hold failures in ``shift``. The lines below are from that
report.

::

   scan_out[3] (output)                  352.2  258.0  -94.2 (VIOLATED)
   u_apb.stage_window_reg[15][12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  350.7  192.9 -157.9 (VIOLATED)
   u_rst_apb_sync.stage1_reg$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  157.7  121.5  -36.2 (VIOLATED)

The ``pclk`` tree reaches its registers about 90 ps after the pin and the
``clk`` tree about 310 ps after it, and ``scan_out`` was timed against the mean
``clk`` arrival. The APB registers now always close chain 7, and the shift
constraints time ``scan_out[7]`` against ``pclk``. The functional crossings
into D pins carry nothing while every flop takes SI, and the reset edges
have no clock, so their hold is left out in ``shift`` as it is in ``func``.
The one scan crossing ends on an SI pin and keeps its check. Only the first
of these failures comes from the scan logic. The other two were in the shift
constraints before the chains were stitched.

The shift paths needed hold repair. The clock tree stage inserted 1,796 hold
buffers, against 378 on the unstitched layout of the clock-tree trial.

3 Scan enable
=============

The flow's repair built the ``scan_en`` tree although the functional
constraints hold ``scan_en`` constant, and the functional timing already
covers every SI hop, so the flow keeps ``constraints/func.sdc`` and no flow
constraints of its own were added. The shift constraints set a fanout limit
of 64 on every net. The tree after placement has 780 nets in 14 levels and
reaches all 19,101 enable pins (18,456 scan flops and 645 clock gates), each
with an even number of inversions. Its largest fanout is 51, on ``net1408``.
Neither mode times the tree, since both hold ``scan_en`` by case analysis.

4 Results
=========

The placed and clock-tree layouts are compared below with the unstitched
layouts of the same netlist (placement of commit 707d6ff, clock-tree trial
of commit ae0e4df). Setup and hold are at SS in ``func``. The stitched setup
figure after the tree is the flops' worst, since the reported one is 0.0.

=====================================  ============  ============  ============  ============
Figure                                 Placed        Placed        Tree          Tree
\                                      unstitched    stitched      unstitched    stitched
=====================================  ============  ============  ============  ============
Setup WNS (ps)                         -16.2         -24.5         12.0          12.6
Setup TNS (ps)                         -75.4         -327.3        0             0
Hold WNS (ps)                          37.7          5.9           31.5          25.3
Hold buffers                                                       378           1,796
Cells (no taps)                        78,267        78,301        79,883        81,305
Design area (um2)                      35,691        35,695        36,175        36,228
Insertion mean, max (ps)                                           307.3, 329.6  306.1, 331.4
Skew (ps)                                                          39.2          43.1
=====================================  ============  ============  ============  ============

In ``shift`` after the tree no hold check fails. The worst SI hold is
+25.3 ps, ``scan_out`` hold is at least +148.2 ps (``scan_out[7]``, against
``pclk``), and the setup paths keep more than 4.4 ns.

The shift test traces each chain back from ``scan_out`` to ``scan_in``, holds
it to the stitching record and to the order, lockup, synchronizer and
balance rules, and checks the ``scan_en`` tree. The generated testbench
holds ``test_mode`` and ``scan_en`` high, drives both clocks at 10 ns, and
shifts 4,616 cycles of random bits, twice the shift depth of 2,307. It
compares ``scan_out`` in every cycle once the chains are full, and every scan
cell at four points. The kit's cell models are read at run time, with 50 ps
from clock to output on the sequential cells. Both runs passed, in about
10 minutes each, side by side.

=====================  ==========  ==============  ===================
``pclk`` against clk   Result      scan_out bits   Cell states checked
=====================  ==========  ==============  ===================
300 ps later           pass        18,472          73,848
300 ps earlier         pass        18,472          73,848
=====================  ==========  ==============  ===================

Each planted fault failed the run, with the first lines of its report as
given below. The exchanged pair leaves the output stream unchanged, and the
cells matched by chance at the first check point, so only the later cell
checks caught it.

::

   open: cycle 2307 scan_out[1] is 1, expected 0
   swap: cycle 2308 chain 1 cell 1154 (u_ingest.gather[2][53]$_DFFE_PP_) holds 0, expected 1
   lockup: cycle 2307 chain 7 cell 1951 (u_apb.u_commit_ack_sync.stage1_reg$_DFF_P_) holds 0, expected 1

Given the broken netlists as input, the trace failed each of them too (the
open scan input, a chain that differs from the record at element 1154, and
a change from ``clk`` to ``pclk`` with no lockup latch). The floorplan check
with ``--chains stitched`` passed on the placed DEF (eight complete chains of
2,307 flops) and failed on a copy with one SI pin taken off (7 of 8 chains).

Sign-off's checks on the placed DEF are compared below with the same checks
on the unstitched placed DEF.

=======================  ====================================  ====================================
Item                     Unstitched                            Stitched
=======================  ====================================  ====================================
structure, latch         pass                                  pass, 6 listed
structure, undriven      fail, 18,456 open SI pins             pass
structure, constant      fail, ``scan_out[0]`` to ``[7]``      pass
structure, unread input  fail, 14 (8 of them ``scan_in``)      fail, 6 (``apb_paddr[1:0]``, 3 bits
                                                               of ``apb_pwdata``, 1 not printed)
crossings, reset         fail, ``rst_n`` reaches 1,122 pins    fail, the same
                         that are no flip-flop (clock gate
                         enables among them)
crossings, others        pass                                  pass
=======================  ====================================  ====================================

5 Final netlist
===============

The shift test ran again on the final netlist of the flow at commit cdd70a2
(``make scan_shift SCAN_NETLIST=build/skipper_dcp-lanes10/final.v``), after
routing, the ECO's hold buffers and fill. The chains traced as recorded, and
both runs passed, as listed below.

=============  =========  ==============  ===========  ======
pclk offset    Cycles     scan_out bits   Cell states  Result
=============  =========  ==============  ===========  ======
+300 ps        4,616      18,472          73,848       pass
−300 ps        4,616      18,472          73,848       pass
=============  =========  ==============  ===========  ======

The shift mode's timing on the routed layout is judged by sign-off's slack
and electrical checks in the full run of the same layout.

6 Not checked
=============

The shift test uses ideal delays apart from the 50 ps on sequential cells and
the ``pclk`` offsets, so it shows order and connection, not timing. Capture
cycles, switching of ``scan_en`` and test patterns are not covered, because
the specification has no capture mode. The faults were planted in the placed
netlist only.
