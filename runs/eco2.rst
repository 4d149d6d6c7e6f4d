=====================================================
Functional ECO 2: saturation status on release 2.1
=====================================================

Functional ECO 2 (``GRADE=lpeco2``, level ``skipper_dcp_lp_eco2``,
specification, section 15) adds the SATURATED flags to release 2.1's final
routed database with ``eco/eco2.tcl``. Every run below was made at 8
threads on the database that ``make GRADE=lp final`` rebuilds from committed
files, whose netlist and DEF equal release 2.1's hashes.

1 The change in place
=====================

The patched RTL was synthesized on its own (86,816 cells, 18,479 registers,
13 more than release 2.1's synthesis), and the new registers took the names
that synthesis gives them, so that sign-off's equivalence checks pair them
by name. The change itself was written by hand as 62 cells on named nets of
release 2.1's final netlist: 13 scan flops, the clamp select (an inverter
and a NAND2 on the two range selects that already drive ``out_value``), the
entry decode, the sticky flags with their clear terms, the hold and STATUS
copies, a fresh STATUS read strobe from the buffered APB inputs, and one
AO21 in front of each of the read-data registers of bits 11:8. The script
checks the driver of each of the 24 start nets that it reads before it
edits anything.

The first build failed in sign-off's netlist reader because each added cell
had the name of its output net. The cells now end in ``_cell``, and the
spare groups' tie nets in ``_low``.

2 ECO figures
=============

The figures of the ECO on the final build are listed below, from
``build/skipper_dcp_lp_eco2-lanes10/eco2.log``.

==================================  ==============================================
Figure                              ECO 2
==================================  ==============================================
Cells added                         1,192: 62 of the change, 2 hold buffers, 400
                                    spares (40 groups of 10), 727 fill
Start cells removed                 472, all fill under added cells
                                    (``runs/eco2_removed_fill.txt``)
Start cells moved or resized        0 (the script fails otherwise)
Threshold swaps                     0
Nets routed again                   240 of 103,405 signal nets (0.23%)
Scan flops moved between chains     25
Chain lengths                       2,309 on seven chains, 2,310 on chain 2
Largest ``scan_en`` leaf            32 pins
==================================  ==============================================

Each added cell stands on fill near its drivers and loads. The new flops
hang on the nearest leaf of their branch: ``out_saturated`` on the
predictor's gated branch (``clknet_leaf_21__020515_``), the sticky flags and
hold bits on the free ``clk`` leaf 52 beside ``status_hold_reg``, and the
STATUS copies on ``pclk`` leaf 0.

3 Scan chains
=============

The first chain step gave the new ``clk`` flops to chains with room in the
order of their cost, and moved one flop from chain 7 to chain 6 across half
the core. That flop's new scan link read 322.9 ps of slew against the limit
of 320 ps, and three more pins on the same net were over it. The chains are
stitched over strips of the core from west to east, so the step now
balances them along the strips: each long chain gives rising-edge flops at
its border to its neighbour, 25 moves in all, and no slew, capacitance or
fanout miss remains.

The fresh review (row N2 of the design review) found that a moved flop left
behind the hold buffers that fed its old successor, three buffers with no
load. A flop that leaves its chain now passes its scan input on to those
buffers, and the script fails on a changed net without a load.

4 Timing and repair
===================

After the change and its routing, hold at FF in both modes read 5.0 ps at
three scan inputs of the new links, below the 8 ps margin. The repair keeps
every cell, so it can only add buffers: with release 2.1's default it put in
251 hold buffers for two endpoints, and with ``-hold_missed_only`` it put in
2, which the script placed on fill like every other new cell. A first
release-order repair also resized a port buffer to another footprint, which
the script refused. Lines of ``eco2.log``:

.. code-block:: text

   eco2: changed func fast setup WNS -0.0 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
   eco2: 0 setup and 3 hold endpoints below margin, 0 slew, load or fanout misses
   eco2: repaired func fast setup WNS -0.0 ps, TNS 0.0 ps, hold WNS 9.1 ps, TNS 0.0 ps
   eco2: repaired shift fast setup WNS -0.0 ps, TNS 0.0 ps, hold WNS 9.1 ps, TNS 0.0 ps

The head latches at the scan inputs borrow time and read 0.0 ps by
construction, so they are not setup misses for the repair.

The predictor's worst setup endpoints at SS (``make path_classes`` and the
ECO's own list) are listed below in ps.

=========================================================  ===========  =====
Endpoint                                                   Release 2.1  ECO 2
=========================================================  ===========  =====
``u_predictor.scale_high[24]``                             8.4          8.0
``u_predictor.scale_high[17]``                             8.7          8.3
``u_predictor.scale_high[26]``                             10.0         9.5
``u_apb.stage_window_reg[3][15]`` (from ``q_count[2]``)    8.4          8.5
=========================================================  ===========  =====

The failing endpoints by class were the same before and after: none at SS
in ``func`` below 0 ps, and in ``shift`` at FF only the borrowing head
latches at 0.0 ps.

5 Findings of the first sign-off runs
=====================================

The first sign-off runs on the ECO, without the release bars, found the
following.

* [frozen] with the 472 removed fill cells listed as exceptions failed with
  "472 frozen.except names that match no change", while placement, pins,
  pin order and outline passed: the check leaves fill out. The table now
  keeps those four with no exception, and the removed fill is recorded in
  ``runs/eco2_removed_fill.txt`` (``make GRADE=lpeco2 eco2_removed``,
  compared in CI by ``eco2_removed_check``).
* Structure, constrained, equiv and rtl passed with the 40 spare flops,
  whose clock, scan input and scan enable are tied, so the groups keep
  their flop.
* The project's ``check_routed`` failed on "40 unclocked register/latch
  pins" in all four sessions. It now counts the clock pins of cells named
  ``spare_*`` and excuses the warning only when the counts agree.
* Coverage failed once on the saturation run and DRC once on a missing GDS,
  both because the run's inputs were rewritten while it ran (a seen-failing
  test of the case generator, and an ECO rebuild). Neither recurred.

6 Equivalence
=============

Sign-off's equiv check (the final netlist against the synthesized patched
RTL) and rtl check (against the patched RTL) passed. ``make GRADE=lpeco2
equiv`` proved the synthesized netlist equal to the patched RTL, and ``make
GRADE=lpeco2 equiv_release`` proved the ECO's final netlist, with the four
read-data cells of SATURATED tied low, equal to release 2.1's final netlist
in every output and register with ``scan_en`` at 0 (without the ties it
failed on ``apb_prdata[10]``, the four read-data registers of bits 11:8
differing).

The project's ``equiv_final``, the final netlist against the patched RTL
in the equivalence checker, ended without an answer (exit 2), which fails.
Five jobs were run, each to its budget of 1,200 s:

=========================================================  =====================================
Job                                                        Outcome
=========================================================  =====================================
hints of the level's own synthesis (the project's job)     no relation between the registers found;
                                                           26 differing points in the APB read
                                                           path and 32 reference registers
                                                           without a partner
no hints                                                   no relation found
hints of release 2.1's synthesis                           no relation found
level's hints, ``rst_n`` and ``presetn`` held 8 cycles     budget used up at 1,005 s
as above, registers without a reset chosen after it        budget used up at 966 s
=========================================================  =====================================

The hints describe how a synthesis run built its netlist, and the ECO's
netlist was built by neither run: it is release 2.1's netlist with the
change added by script, and the APB read path in particular is structured
differently from either synthesis. Two more one-job variants were then run,
each with 4 threads: the level's hints with its synthesized
netlist added as a last middle step of the hints' ladder, and with the
synthesized netlist in place of the ladder's mapped netlist. The first
ended with exit status 2 after 650 s (the ladder ran out of its budget with
76,542 compare points undecided); the second was stopped by hand after
about 4 minutes, once the two-step proof below had passed, and gave no
answer.

The final netlist was then compared with the level's synthesized
netlist directly, both prepared as for ``equiv_final``, with no hints: the
checker proved them equivalent (mode replace, registers free, ``scan_en``
at 0) in 11 s. The level's ``equiv_final`` is now taken in two steps
(``tools/equiv_eco.mk``):

=====  ===========================================  ===================  ==========
Step   Golden, candidate                            Job                  Outcome
=====  ===========================================  ===================  ==========
1      patched RTL, level's synthesized netlist     ``make equiv``, the  EQUIVALENT,
                                                    level's hints        19 s
2      level's synthesized netlist, final netlist   no hints,            EQUIVALENT,
                                                    ``scan_en`` at 0     11 s
=====  ===========================================  ===================  ==========

Both are mode replace, in which every power-up of the candidate acts as a
power-up of the golden. The relation is transitive, so the two passes give
it for the final netlist against the patched RTL, under step 2's
assumptions (``scan_en`` at 0, scan output left out, the two ``scan_en``
latches taken as buffers, clock gates as enables, no control rule), which
are those of every level's ``equiv_final``. The checker accepted both
certificates. Step 2's pass asks for step 1's, so ``make GRADE=lpeco2
equiv_final`` fails if either fails.

Seen failing: with ``EQUIV_ECO_TIES=eco2_read0_cell/A1`` (entry 0's
SATURATED read held low in step 2's copy of the final netlist) step 2 ended
with exit status 2 and the target failed; without the tie it passed again.
The failing run named no trace: the checker found no register relation
rather than a difference, which fails all the same.

7 Against release 2.1
=====================

The release run (``make GRADE=lpeco2 signoff`` in a clean clone of
``1d2f856``) gave SIGNOFF PASS with 31 checks, and all 18 project checks
passed on the same layout (routed layout, abstract, port timing within
0.80 ps, two-copy timing, hand-off SDC, clock tree as built and routed,
clock wire, ``scan_en`` tree, Vt share, the two-step final equivalence,
floorplan, four-state, scan shift, idle power, abstract comparison, bank
clock activity and the per-bank edge check on all nine runs of both
netlists), so the package of 28 files was written marked signed off
(reports/handoff_manifest_lp_eco2.txt, reports/signoff_summary_lp_eco2.txt).
The whole make took 1 hour 25 minutes, and its final DEF and netlist equal
the main build folder's byte for byte, and those of the earlier release
run at ``6439000``, whose package was marked not signed off because the
one-job ``equiv_final`` had no answer. Its main
figures are listed below against release 2.1's release run.

=====================================  ===================  ===================
Figure                                 Release 2.1          Release 2.3
=====================================  ===================  ===================
Cells added by the ECO (sign-off)                           465 (fill left out)
Cells removed, moved, resized                               0, 0, 0
Nets routed again (sign-off)                                268
Steady-burst power, sign-off           122.88 mW            122.90 mW
Whole-macro idle power at TT            6.66 mW              6.68 mW
Idle standard-cell share               7.99%                8.03%
Register setup at SS                   +8.4 ps              +8.0 ps
Hold at FF by sign-off                 7.5 ps               7.4 ps
Insertion delay, skew at SS, routed    285.2 ps, 35.4 ps    285.2 ps, 35.4 ps
Clock sinks of ``clk``, routed         18,128               18,137
Bank gate enable setup at SS, routed   34.7 ps              34.7 ps
Clock slew at TT                       34.9 ps              34.9 ps
Static drop, VDD                       1.99%                1.99%
SLVT share of the final netlist        7.98%                7.94%
Signal wire                            680,042 um           681,097 um
Scan chains                            2,307 or 2,308       2,309 or 2,310
=====================================  ===================  ===================

8 Not checked
=============

The shift mode of the ECO's netlist is compared with nothing but the shift
simulation, since the equivalence checks hold ``scan_en`` at 0. The spare
cells are checked for placement, routing and their ties, and not for their
function. No metal-only fix was tried on them.
