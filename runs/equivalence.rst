=================================================
Equivalence of the netlists, 10 lanes
=================================================

The synthesized netlist at ``LANES = 10`` was proved equivalent to the RTL
by the new ``equiv`` target, run as ``make equiv THREADS=3`` with ``BUILD``
set to a build folder of its own. The first run was at commit 858e5c1 with
the target's files as later committed, and the run was repeated at commit
3eae5b4 with the same result. The target redid synthesis there (72,093
cells, 18,462 registers, 21 s), wrote the reference
from the RTL at the same ``LANES``, and ran the equivalence checker on the
netlist with the inner stages and hints of the same synthesis run. The tool
settings are described in the tools README, and the checker's lines are
kept with the other tool log excerpts under tools/.

1 Claim
=======

The check compares the two designs at the top-level outputs and at the pins
of the sixteen SRAMs, which are treated as black boxes. Registers are not
paired one to one, because clock gating moves their enables into the gates.
Every start state of the netlist has to behave as some start state of the
RTL. The RTL's unknown values (the defaults of ten case multiplexers, the
only unknowns that the reference writer reported) are held to every value
they can take, so they do not loosen the claim. No input is held constant.

Both clocks (``clk``, ``pclk``) are listed, and the guard against pulses on
clocks, clears and crossings is off. Glitches and clock-domain crossings are
left to timing and the crossing checks. Two stronger jobs were tried on the
same inputs and gave no answer (exit status 2), so neither is used.

=================================  ==========================================
Job                                Outcome
=================================  ==========================================
Pulse guard on, registers free     inconclusive after 60 s, because the RTL
                                   has several clocks
Pulse guard on, registers paired   inconclusive after 300 s, with 3,435
                                   registers (mostly those of the inferred
                                   clock gates) without a partner
=================================  ==========================================

2 Results
=========

The run on the netlist and the run on a faulty copy are compared below. The
faulty copy is the same netlist with one AND2 cell (instance ``_079076_``)
changed to an OR2 cell of the same flavour, run through the same target from
a scratch copy of the build folder.

============================  ==================  ==================
Figure                        Netlist             One gate changed
============================  ==================  ==================
Checker exit status           0                   1
Verdict                       equivalent          not equivalent
``make equiv`` status         0                   2 (target failed)
Compare points                2,473               2,473
Top-level outputs             204                 204
SRAM pins                     2,224               2,224
Checker wall time (s)         53.2 and 55.3       644.5
Checker CPU time (s)          111.3 and 112.9     1,379.4
Peak memory (GB)              1.7                 1.9
============================  ==================  ==================

The whole target took 80 s of wall time for the good netlist with
synthesis, and 58 s without. The pass carries a proof certificate that the checker's own proof
checker accepted. For the faulty copy the checker named the chip-enable pin
of bank 9's SRAM as the differing point, which lies behind the changed gate.

3 Layout netlist
================

The new ``equiv_final`` target runs the same claim on the last netlist of the
layout flow, by default ``final.v`` in the build folder. The flow does not
write that file yet, so the target was developed on a netlist written from
the placed database at 10 lanes, whose inputs are those of commit 04fd07b
(78,267 cells without taps, 18,456 scan flops). It was run as
``make equiv_final THREADS=4 EQUIV_FINAL_NETLIST=...``.

The target differs from ``equiv`` in three ways. ``scan_en`` is held at 0,
so every scan flop takes its data input and the chains, their lockup latches
and the clock gates' test pins drop out of the function. The scan outputs,
which carry the chains' last registers, are taken off the reference and off
a copy of the netlist. Cells that no Liberty file defines (taps, fill and
decaps) are dropped from the copy, and a connected one fails the target.

The placed netlist as written still has the flops' scan inputs open, because
the chains are stitched later. The checker refused it with exit status 3
(an open pin that reaches the function), and the target failed. Eight
chains were then stitched into a scratch copy, in name order, with two lockup
latches in each chain and each scan output gated by ``test_mode``, which is
the structure that the specification gives. This copy stands in for the
stitched netlist until the flow writes one. A faulty copy of it has the same
AND2 cell (instance ``_079076_``) changed to an OR2 cell as in section 2.

The three runs are compared below.

============================  ==================  ==================  ==================
Figure                        Placed, unstitched  Chains stitched     One gate changed
============================  ==================  ==================  ==================
Checker exit status           3                   0                   1
Verdict                       refused             equivalent          not equivalent
``make equiv_final`` status   2                   0                   2
Compare points                                    2,465               2,465
Top-level outputs                                 196                 196
SRAM pins                                         2,224               2,224
Taps dropped from the copy    10,314              10,314              10,314
Checker wall time (s)                             47.3                324.7
Checker CPU time (s)                              109.2               638.8
Peak memory (GB)                                  1.7                 1.9
============================  ==================  ==================  ==================

The eight scan outputs account for the 2,465 compare points against 2,473
for the synthesized netlist. The pass names the constant (``scan_en=0``)
among its assumptions. For the faulty copy the checker again named the
chip-enable pin of bank 9's SRAM. The whole target took 56 s for the
stitched copy and 334 s for the faulty one.

The netlist preparation was also given two small bad inputs. A decap cell
with a connected pin and a port name that the top does not have each ended
it with exit status 1 and an error line.

4 Open items
============

* The faulty copy took 644 s of the 1,200 s search budget for the
  synthesized netlist and 325 s for the stitched one. A fault deeper in the
  logic could run out of budget and end with exit status 2. That still
  fails the target, but gives no trace.
* Glitches on clocks and resets and the clock-domain crossings are not
  covered by this check.
* The chains of the layout runs were stitched by a scratch script, not by
  the flow. The flow's own stitched, routed netlist has not been checked,
  and the target fails until the flow writes ``final.v``.
* The scan function (shift through the chains with ``scan_en`` high) is not
  covered by this check, since ``scan_en`` is held at 0.
* ``LANES = 8`` was not run.
