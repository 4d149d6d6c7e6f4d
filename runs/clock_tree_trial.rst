=====================================
Clock-tree trial, 10 lanes
=====================================

The layout placed at 10 lanes from the RTL of commit 2091a38 (the same
placed timing as commit 707d6ff) was taken through the new ``cts`` stage of
commit ae0e4df: the tree, the constraints read again on the propagated
clocks, timing repair at both corners and detailed placement. The tree was
measured with ``make clock_tree`` on the saved ``cts.def`` at SS, with wires
estimated from placement. The stock tree and the tree with moved SRAM clock
pins are scratch runs of the same stage, with the settings changed on the
command line. This record covers review item R9.

1 Cause
=======

The review estimated the root buffer, trunk, unit gate, branch levels and
fine gate at 386 to 426 ps of insertion delay at SS, against 380 ps. With the
flow's stock settings the tree builder took cells of the BUFx10 RVT family,
sized the tree for the platform's clock wire estimate of 51 ohm/um and had no
bound on skew. Measured on the same clock wire estimate as the other runs,
its latest sink was at 411.0 ps and the mean at 373.4 ps, so the limit was
missed by 31 ps.

2 Fix
=====

The stage uses the settings below.

==========================  ====================================================
Setting                     Value
==========================  ====================================================
Clock wire estimate         M5 (19 ohm/um), set before the tree is built
Root and tree cells         BUFx12f, LVT
Skew bound of the builder   40 ps, which keeps a reserve for routing inside 60
Timing repair               after the tree, once the constraints are read again
                            with propagated clocks, so the port budgets count
                            from the mean clock arrival
SRAM clock pins             left to the builder (see below)
==========================  ====================================================

The hooks can take the SRAMs' clock pins off the clock before the tree and
hang each on the ungated leaf net that clocks its own bank's registers, as
needed where a builder gives macros a tree of their own. This builder kept
them on the register tree: they arrived at 302.4 to 317.9 ps, inside the
registers' spread. Moved to the leaves, they became the latest sinks
(315.5 to 330.9 ps), skew rose from 39.2 to 48.7 ps and hold repair took 544
buffers instead of 378. The move is therefore off
(``CTS_SRAM_ON_REGISTER_TREE = 0``).

3 Results
=========

The placed layout and the three trees are compared below. Insertion delay
counts from the ``clk`` pin over all 18,116 sinks of ``clk`` (16 SRAM clock
pins included), with nominal SS delays. Setup and hold are at SS with the
functional constraints and their 5% derates. The FF hold row is the flow's
own figure from its session with both corners, against a 10 ps repair
margin.

=====================================  ===========  ===========  ===========  ===========
Figure                                 Placed       Stock tree   SRAMs moved  Kept
=====================================  ===========  ===========  ===========  ===========
Insertion mean (ps)                                 373.4        299.3        307.3
Insertion max (ps)                                  411.0        330.9        329.6
Insertion min (ps)                                  352.9        282.2        290.4
Skew (ps)                                           58.0         48.7         39.2
SRAM clock pins (ps)                                357.2-382.4  315.5-330.9  302.4-317.9
Clock gates' clock pins (ps)                        141.7-340.7  84.9-268.7   108.0-265.8
Clock buffers of ``clk``                            1,593        1,363        1,366
Setup WNS at SS (ps)                   -16.2        11.5         11.0         12.0
Setup TNS at SS (ps)                   -75.4        0            0            0
Hold WNS at SS (ps)                    37.7         24.3         29.4         31.5
Hold WNS at FF, flow session (ps)                   9.9          9.9          10.1
Buffers added by repair                             690          1,071        138
Hold buffers                                        672          544          378
Cells (no taps)                        78,267       80,375                    79,883
=====================================  ===========  ===========  ===========  ===========

The kept tree meets both limits, with 50.4 ps to spare on insertion and
20.8 ps on skew, and setup and hold are met at SS. The placed layout's seven
failing endpoints were repaired once the tree was built. The design area
after repair is 36,175 µm² (64% of the core).

4 Clock gates
=============

Synthesis gave each register enable its own gate, so the netlist holds 645
clock gates rather than a few unit gates. The kept tree reaches them through
2 to 7 buffer levels (5 or 6 for 622 of them), at 108 to 266 ps, not one level
below the root as section 10.4 of the specification has it. Of the 18,116
sinks, 14,678 are behind a gate. No chain register and no SRAM clock pin is.
The tree still meets 380 ps because the builder balances the gated branches
against the free ones, so the gate structure of section 10.4 and review item
R9 is not reached and stays open.

5 Report lines
==============

The clock-tree check on the kept tree::

    clock_tree: sinks 18116 (16 SRAM clock pins), clk port arrival 0.0 ps
    clock_tree: insertion mean 307.3 ps, max 329.6 ps at u_history.gen_bank[4].u_bank.channel_wd[50]$_DFFE_PP_/CLK, limit 380 ps  pass
    clock_tree: skew 39.2 ps, limit 60 ps  pass
    clock_tree: SRAM clock pins 302.4 to 317.9 ps
    clock_tree: PASS

The worst setup path lies inside lane 1. It launches from a late leaf and is
captured on an early one::

    clock network delay (propagated)                       322.6
    gen_lane[1].u_lane.twid_cos[3]$_DFF_P_/CLK             322.6
    gen_lane[1].u_lane.part_qc_low[16]$_DFF_P_/D           982.0
    clock network delay (propagated)                      1014.9
    clock reconvergence pessimism                           35.8
    slack (MET)                                             12.0

6 Check on bad inputs
=====================

The clock-tree check failed as it should on the following inputs.

==========================================  ======  ===============================================
Input                                       Make    Line that failed
==========================================  ======  ===============================================
Kept tree, limits set to 1 ps               2       ``insertion mean 307.3 ps, max 329.6 ps ... FAIL``
Placed DEF, clocks propagated, no tree      2       ``skew 6624.9 ps, limit 60 ps  FAIL``
DEF that does not exist                     2       ``cannot measure: ORD-0003``
==========================================  ======  ===============================================

7 Not checked
=============

The tree was judged on wires estimated from placement, with every clock wire
taken as M5. Nothing yet keeps the router's clock wires on M5, and routing and
extraction were not run. The figures are nominal rise-edge arrivals. The tree
builder's own timer, with derates and both edges, put the registers of
``clk`` 74.9 ps apart, which is over 60 ps if the limit is read that way. FF
hold was read only in the flow's two-corner session, not in a session of its
own. The ``pclk`` tree (95 to 98 ps) has no limit and was not judged. The
shift mode, the clock slew and port skew checks of sign-off and the Vt share
after repair were not run on this layout.
