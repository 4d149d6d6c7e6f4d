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

The synthesis tool's own estimate of the layout, which counts wires and the
clock tree, met the 740.7 ps clock at both sizes, with 1 ps to spare at 8
lanes and 3 ps at 10. Its log lines are kept with the tool's other log
excerpts under tools/.

2 Choice of LANES
=================

The planned size is about 80,000 cells. LANES = 10 comes nearer (70,180,
and 75,779 after placement) than LANES = 8 (62,910, and 68,490 after
placement), so by the plan's rule the design takes 10 lanes, at the 112-cycle bin rate.
The RTL and the Makefile default to LANES = 10 from commit 836a15d on. Both builds and their layouts are kept side by side under
``build/skipper_dcp-lanes8`` and ``build/skipper_dcp-lanes10``.

3 Notes
=======

Only the reset synchronizers (six flops) use the set-reset flop, which has no
scan twin. Every other flop is a ``DFFHQN`` or ``DFFLQN``. Most cells came out
RVT (about 70% after placement), with under 9% SLVT and about 22% LVT, so the SLVT share is far
below its 32% limit. The gate count fell from 1,416 to 588 when the least set
behind an inferred gate went from 4 to 16 bits, for 1,000 fewer cells
(measured on an earlier state of the RTL).
