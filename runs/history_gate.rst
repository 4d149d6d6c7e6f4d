==========================================
History and configuration gates, 10 lanes
==========================================

The idle-power check of commit b4817f0 failed at 20.8% against 15%, and its
report (Idle power on the synthesized netlist, section 3) placed 56% of the
idle power in the 2,208 falling-edge SRAM launch registers and 8% in the
configuration copies, all of which were clocked in every cycle. Commit
bd9b251 gates both, as the last RTL change before the freeze. The level was
then built again from synthesis to the final views at 8 threads, and the
checks below were run on it.

1 Change
========

The history unit takes a unit gate of its own, ``u_cg_history``. Its SRAMs
and each bank's falling-edge enable and write strobes stay on the free clock,
so the macro's clock pin keeps an ungated leaf beside it and sees the same
edge as its strobes. Every other register of the unit takes the gated clock,
the address and data launch registers among them. The gate is enabled while a
write or a read request is presented and for ``ACTIVE_CYCLES`` cycles after
the last one. A read's last valid flag clears on the seventh edge after the
edge that takes the request, so seven cycles are needed and the RTL sets
eight.

The staging and active configuration copies take a second gate,
``u_cg_config``, enabled in the cycle that stages a commit and in the cycle
that applies it, and in reset. Both gates keep the registers' own enables, so
a gate that is open for another reason changes nothing.

The count was checked against the bench by copies of the RTL with other
values, and the configuration gate by a copy that leaves out the apply
cycle. The runs are listed below.

=================================  =====================  =====================
RTL copy                           ``+test=history``      ``+test=workload``
=================================  =====================  =====================
``ACTIVE_CYCLES = 8`` (committed)  PASS                   PASS, 114,916 cycles
``ACTIVE_CYCLES = 7``              PASS                   PASS
``ACTIVE_CYCLES = 6``              FAIL, 3,870 errors     FAIL, 1,728 errors
``ACTIVE_CYCLES = 1``              FAIL, 3,313 errors     FAIL, 4,822 errors
``cfg_active`` without apply       (not run)              FAIL, 6 errors
=================================  =====================  =====================

The copy without the apply cycle also failed ``+test=remap`` (16 errors) and
``+test=commit_reset`` (143 errors). The eight bench runs pass on the
committed RTL with unchanged figures (burst 114,916 cycles, chain latency 3).

2 Layout
========

The first build (commit 982432f) routed with 0 violations and met timing,
but the scan shift check refused it, as shown below.

::

   scan_shift: ERROR scan_en net net1643 drives 66 pins, over 64

The layout's repair builds the ``scan_en`` tree under the functional
constraints, which set no fanout limit, so the shift mode's limit of 64 had
held only by chance (largest fanout 51 before). The functional constraints
now set the same limit (commit 629fbfb). The next build stopped at global
route, since the router writes no congestion report when no overflow is left
and the stage read the report unconditionally. The stage now removes any
older report first and reads a missing one as no overflow. The shift check
then found a chain hop through ``CKINVDCx16_ASAP7_75t_L``, a data inverter
that repair had sized up to the kit's clock inverter, and now takes that cell
as an inverter.

The rebuilt layout is compared below with the final layout of commit
e9f63ea. Slack is from the project's routed-layout check on the extracted
SPEF, and the tree from its clock-tree script at SS.

=====================================  ==================  ==================
Figure                                 e9f63ea             629fbfb
=====================================  ==================  ==================
Synthesized cells                      85,224              86,011
Cells in the final netlist             94,412              94,380
Unit clock gates                       15                  17
Sinks behind a gate                    10,966              17,564
Global-route overflow                  7 gcells            0
Router violations                      0                   0
Setup WNS, registers, SS (sign-off)    +19.0 ps            +18.0 ps
Hold WNS, SS / FF                      +20.5 / +3.6 ps     +24.7 / +8.6 ps
Tree as built, latest / skew           311.4 / 26.0 ps     332.9 / 29.9 ps
Routed tree, latest / skew             261.0 / 20.6 ps     284.6 / 31.5 ps
Largest ``scan_en`` fanout             51                  64
SLVT share of the final netlist        7.82%               7.44%
=====================================  ==================  ==================

The layout built again from commit 04ec047 in a clean folder gave the same
synthesized netlist, placed DEF, final DEF, final netlist and SPEF, byte for
byte, so the checks run on the build of commit 629fbfb stand for it.

3 Idle power
============

The check (``make idle_power``) ran on the synthesized netlist of commit
04ec047 and on the final netlist with its extracted SPEF (``POWER_NETLIST``
and ``POWER_SPEF``), the latter on the build of commit 629fbfb, whose final
netlist and SPEF are the same files. Both pass. The figures are compared
below with the failing run, in mW at TT, SRAMs left out.

==========================  ===========  ===========  ===============
Figure                      b4817f0      04ec047      629fbfb, final
                            synthesized  synthesized  with SPEF
==========================  ===========  ===========  ===============
Standard cells              72,093       85,995       94,380
Idle window                 6.443        1.601        4.910
Burst window                31.021       33.717       43.895
Idle / burst                20.77%       4.75%        11.18%
Verdict (limit 15%)         FAIL         PASS         PASS
==========================  ===========  ===========  ===============

Every standard-cell pin took its activity from the run in all three. The
report ends as follows on the final netlist.

::

   idle_power: idle annotated 100.00% of 385724 pins on 94380 standard cells
   idle_power: idle / burst 11.18% (limit 15%)
   idle_power: PASS

On the synthesized netlist the launch registers, the other history registers
and the configuration copies no longer clock in the idle window, and the
history unit's registers take 0.054 mW there. The chain stages, which must
stay ungated, are now the largest share (1.081 mW). The final netlist adds
the clock tree, whose trunk and ungated branches keep switching in the idle
window, and wire capacitance, which raises both windows. Its cell names no
longer carry the units, so the report gives no split by unit there. The
runs took 54 minutes on the synthesized netlist and 89 minutes on the final
one, nearly all of it the run to the end of the burst.

4 Sign-off
==========

The whole sign-off of the layout of commit 04ec047 passed (SIGNOFF PASS,
28 checks, runs/signoff.rst). Register setup is +18.0 ps at SS, and hold is
+24.6 ps at SS and +7.8 ps at FF, against +19.0, +19.1 and +3.0 ps on the
layout of e9f63ea. The drop is 2.49% on VDD and 2.36% on VSS, at 167.1 mW.
Mutants were 29 of 30 caught overall and 18 of 20 in control logic.

The project's other checks ran on the build of commit 629fbfb, whose layout
is the same, as listed below. All of them except idle power were run again on
the build of commit 04ec047, with the same figures.

=================================  ==============================================
Check                              Result
=================================  ==============================================
``make check_routed``              PASS, 0 router violations, hold +8.6 ps at FF
``make scan_shift``                PASS at both ``pclk`` offsets, chains of 2,307
                                   and 2,308 flops, largest ``scan_en`` fanout 64
``make equiv``, ``equiv_final``    EQUIVALENT, both netlists
``make port_timing``               PASS, largest difference 0.57 ps (SS)
``make pair_timing``               PASS, abutment setup 276.4 ps (views) and
                                   281.4 ps (flat) at SS, hold 82.0 and 81.8 ps
                                   at FF
``make vt_share_final``            PASS, SLVT 7.44%
``make clock_tree_routed``         PASS, 284.6 ps latest, 31.5 ps skew
``make xcheck``                    PASS on three seeds (build of 982432f, same
                                   RTL and four-state bench)
=================================  ==============================================

5 Not covered
=============

* The count of eight cycles rests on the bench, which fails at six and
  passes at seven, and on the reasoning in the RTL. No formal proof was run.
* The activity comes from a zero-delay run, so glitch power is left out, and
  the workload's burst uses a history with one valid slot.
