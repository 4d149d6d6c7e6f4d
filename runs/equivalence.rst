=================================================
Equivalence of the synthesized netlist, 10 lanes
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

3 Open items
============

* The faulty copy took 644 s of the 1,200 s search budget. A fault deeper in
  the logic could run out of budget and end with exit status 2. That still
  fails the target, but gives no trace.
* Glitches on clocks and resets and the clock-domain crossings are not
  covered by this check.
* Only the synthesized netlist is checked, before the scan swap, where the
  scan outputs are tied low in both designs. The scanned, placed and routed
  netlists are not checked. Those need ``scan_en`` held low and the scan
  outputs taken off both designs.
* ``LANES = 8`` was not run.
* The target is not yet part of the CI test target.
