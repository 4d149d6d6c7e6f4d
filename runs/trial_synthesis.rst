===============================
Trial synthesis, 8 and 10 lanes
===============================

The full RTL at commit bdaca76 was synthesized at LANES = 8 and LANES = 10
with the project's synthesis script (SS libraries of all three flavours,
registers kept by name and polarity, clock gates on sets of 16 bits or more)
against the functional constraints.

1 Results
=========

The counts below are those of the synthesized netlist, before the scan swap
and before any repair. Area includes the sixteen SRAMs (22,471.7 um2). Slack
is the synthesis report's, with ideal clocks and wires estimated by fan-out.

=========================  ============  ============
Figure                     LANES = 8     LANES = 10
=========================  ============  ============
Cells                      62,910        70,180
Registers                  16,474        17,610
Inferred clock gates       568           581
Unit clock gates           13            15
Area (um2)                 31,729.2      32,787.2
Standard-cell area (um2)   9,257.5       10,315.5
Worst slack (ps)           -159.4        -177.9
=========================  ============  ============

The synthesis estimate of the layout, which counts wires and the clock tree,
met the 740.7 ps clock at both sizes::

    [FLOW-040] 62910 cells, 16474 of them registers, area 31729.2; the clock
    of 741 ps is met with 1 ps to spare
    [FLOW-040] 70180 cells, 17610 of them registers, area 32787.2; the clock
    of 741 ps is met with 3 ps to spare

2 Choice of LANES
=================

The planned size is about 80,000 cells. LANES = 10 comes nearer (70,180,
and 75,779 after placement) than LANES = 8 (62,910, and 68,490 after
placement), so by the plan's rule the design would take 10 lanes, at the
112-cycle bin rate. The Makefile still defaults to LANES = 8 until that choice
is made. Both builds and their layouts are kept side by side under
``build/skipper_dcp-lanes8`` and ``build/skipper_dcp-lanes10``.

3 Notes
=======

Only the reset synchronizers (six flops) use the set-reset flop, which has no
scan twin. Every other flop is a ``DFFHQN`` or ``DFFLQN``. Most cells came out
RVT (about 70% after placement), with under 9% SLVT and about 22% LVT, so the SLVT share is far
below its 32% limit. The gate count fell from 1,416 to 588 when the least set
behind an inferred gate went from 4 to 16 bits, for 1,000 fewer cells
(measured on an earlier state of the RTL).
