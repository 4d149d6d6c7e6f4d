=====================================
Full sign-off of the final layout
=====================================

Release 2.3
===========

Release 2.3, functional ECO 2, rests on ``make GRADE=lpeco2 signoff`` in a
clean clone of commit ``1d2f856``, with an empty build folder and an empty
``HOME``, and a copy of the locked limits beside the clone. It built ECO 1
and its abstract, release 2.1's layout from its first synthesis, the level's
own synthesis, the ECO on release 2.1's final database and the final views,
and ran the whole sign-off at the release bars (``signoff run
signoff/skipper_dcp_lp_eco2.toml --release -j 8``) beside every project
check. The verdict was SIGNOFF PASS with 31 checks passed, lock, frozen
(placement, pins, pin order and outline against release 2.1's final DEF:
465 cells added, 0 removed, moved or resized, 268 nets routed again) and
the 16 faults of the new logic among them; antenna, rebuilt and levels were
not applicable. All 18 project checks passed on the same layout (routed
layout, abstract, port timing, two-copy timing, hand-off SDC, clock tree as
built and routed, clock wire, ``scan_en`` tree, Vt share, final
equivalence, floorplan, four-state, scan shift, idle power, abstract
comparison, bank clock activity and the per-bank edge check on all nine
runs of both netlists), and the package of 28 files was written marked
signed off (reports/handoff_manifest_lp_eco2.txt,
reports/signoff_summary_lp_eco2.txt). The final equivalence is taken in two
steps through the level's synthesized netlist (runs/eco2.rst, section 6):
17.7 s and 11.9 s in this run, both EQUIVALENT. The whole make took 1 hour
25 minutes, and its final DEF and netlist equal the main build folder's
byte for byte. The record had been written by ``make GRADE=lpeco2
signoff_record`` on the same layout and committed before the run.

An earlier release run, in a clean clone of ``6439000``, gave the same
SIGNOFF PASS and 17 of 18 project checks: ``equiv_final``, then one job of
the final netlist against the patched RTL, ended without an answer, so that
package was marked not signed off. A run before it, in a clean clone of
``b07ed91``, failed the size and equiv checks because make had not built the
level's synthesized netlist, and its sign-off was stopped when the machine
ran out of memory with three sign-off runs side by side. A first attempt of
the run at ``1d2f856`` was stopped by hand when two sign-off runs at 8 jobs
overlapped and left 4 GB of memory free; it was started again after the
other had finished.

Releases 1.1 (clean clone of ``9c957bf``) and 2.1 (clean clone of
``18fb9ec``) were signed off again, since this job changed scripts that
their sign-off runs: SIGNOFF PASS with 30 checks each, their record checks
passing, all project checks (15 and 17) and packages marked signed off, in
94 and 128 minutes. Release 2.0 was signed off again in a clean clone of
``4672127``: SIGNOFF PASS with 30 checks (record check passing, figures
unchanged), 16 of 16 project checks, package of 28 files marked signed
off, final DEF and netlist equal to its released hashes, 1 hour 32 minutes.
Release 2.2 was signed off again in a clean clone of ``1d2f856``, whose
inputs for that level equal ``4672127``'s: SIGNOFF PASS (30 checks, record unchanged), 18 of 18 project checks, package of 28 files signed off, final DEF and netlist equal to its released hashes, 1 hour 23 minutes.

The main figures are listed below against release 2.1.

=====================================  ==============================  ==============================
Figure                                 Release 2.1                     Release 2.3
=====================================  ==============================  ==============================
Setup, registers, func SS              +8.4 ps                         +8.0 ps (``make path_classes``)
Hold, both modes SS / TT / FF          +22.8 / +15.5 / +7.5 ps         +22.0 / +15.5 / +7.4 ps
Power of the steady burst at TT        122.9 mW                        122.9 mW (56.3 standard cells)
Static drop, VDD / VSS                 1.99% / 1.99%                   1.99% / 1.99%
Signal wire, vias                      680,042 um                      681,097 um, 937,375
Clock slew at TT                       34.9 ps                         34.9 ps
DRC                                    0 violations, 113,242 stock     0 violations, 113,402 stock
Synthesized cells, placed cells        85,661, 96,616                  86,800, 97,081
Coverage, lines / branches             99.675% / 99.490%               99.679% / 99.497%
Mutants, all / control                 29 of 30 / 18 of 20             29 of 30 / 18 of 20
Faults of the change                   none                            16 of 16
=====================================  ==============================  ==============================


Release 2.2
===========

Release 2.2, the low-power 1.5 GHz grade, rests on ``make GRADE=1500lp
signoff`` in a clean clone of commit ``cab701b``, with an empty build folder
and an empty ``HOME``, and with a copy of the locked limits beside the clone
so that the lock check ran inside the release run. It built ECO 1 and its
abstract, against which the grade's outline and pins are frozen, built the
grade from its first synthesis to the final views at 8 threads (final DEF
and netlist equal to the main build folder's byte for byte), and ran the
whole sign-off at the release bars (``signoff run
signoff/skipper_dcp_1500_lp.toml --release -j 8``) beside every project
check. The verdict was SIGNOFF PASS with 30 checks passed, antenna, rebuilt,
levels and faults not applicable (reports/signoff_summary_1500_lp.txt).
All 18 project checks passed, the bank edge check, the exact bank clock
activity check and the abstract comparison with release 1.1 among them, and
the package of 28 files was written marked signed off
(reports/handoff_manifest_1500_lp.txt). The whole make took 1 hour 57
minutes, beside a CI run and another release run. The record had been written by ``make GRADE=1500lp signoff_record`` on
the same layout and committed before the run.

Release 2.1's ``make GRADE=lp signoff`` was run again at the same time in a
clean clone of ``1d7b43b``, since scripts that its sign-off runs had gained
settings of release 2.2. It gave SIGNOFF PASS with 30 checks, its record
check among them, passed all 17 project checks with the same figures and
wrote its package marked signed off, in 1 hour 37 minutes.

The main figures are listed below against release 2.0.

=====================================  ==============================  ==============================
Figure                                 Release 2.0 (1.5 GHz)           Release 2.2 (low-power 1.5 GHz)
=====================================  ==============================  ==============================
Setup, registers, func SS              +5.1 ps (path classes)          +3.7 ps (path classes)
Setup, worst, both modes               0.0 ps (borrowing latches)      0.0 ps (borrowing latches)
Hold, both modes SS / TT / FF          +20.4 / +9.8 / +2.1 ps          +26.3 / +15.3 / +7.5 ps
Static drop, VDD / VSS                 2.52% / 2.55%                   1.72% (12.1 mV) / 1.69%
Power of the steady burst at TT        195.4 mW, 130.7 mW SRAMs        131.4 mW, 66.7 mW SRAMs
Signal wire, vias                      693,832 um                      695,071 um, 965,459
Clock latency and skew (sign-off)      not listed here                 281.5 ps mean, 25.4 ps
Clock slew at TT                       not listed here                 27.8 ps (limit 60 ps)
DRC                                    0 violations, 168,438 stock     0 violations, 169,135 stock
Frozen against release 1.1             pins, pin order, outline        pins, pin order, outline
Synthesized cells, placed cells        89,971, 100,565                 89,555, 100,431
Coverage, lines / branches             99.675% / 99.490%               99.675% / 99.490%
Mutants, all / control                 29 of 30 / 18 of 20             29 of 30 / 18 of 20
=====================================  ==============================  ==============================

The SRAM part of the burst power is the 64 mW that sign-off adds for the
sixteen macros and 2.65 mW from their Liberty, of which 0.59 mW is the clock
pins at 16,640 enabled edges and 2.06 mW leakage. Sign-off's RTL check
proved all but 1,736 of 57,839 compare points and ran the rest for 20,000
random cycles. The project's ``equiv_final`` proved the final netlist equal
to the grade's RTL with ``scan_en`` and ``test_mode`` held low. The three
surviving mutants are those of release 1.1 and change no output.

Release 2.1
===========

Release 2.1, the low-power revision of the 1.35 GHz macro, rests on ``make
GRADE=lp signoff`` in a clean clone of commit ``780e013``, with an empty
build folder and an empty ``HOME``. It built ECO 1 and its abstract, against
which the revision's outline and pins are frozen, built the revision from
its first synthesis to the final views at 8 threads (final DEF and netlist
equal to the main build folder's byte for byte), and ran the whole sign-off
at the release bars (``signoff run signoff/skipper_dcp_lp.toml --release -j
8``) beside every project check. The verdict was SIGNOFF PASS with 29 checks
passed (reports/signoff_summary_lp.txt). The clone had no locked copy of the
limits beside it, so lock was not applicable in that run, and ``signoff run
--only lock`` in the same clone with the locked copy beside it passed. All 17
project checks passed, and the package of 28 files was written marked signed
off (reports/handoff_manifest_lp.txt). The whole make took 1 hour 48 minutes.
The record had been written by ``make GRADE=lp signoff_record`` on the same
layout and committed before the run.

The main figures are listed below against release 1.1.

=====================================  ==============================  ==============================
Figure                                 Release 1.1 (ECO 1)             Release 2.1 (low-power)
=====================================  ==============================  ==============================
Setup, registers, func SS              +10.8 ps (own STA session)      +8.4 ps (``make path_classes``)
Setup, worst, both modes               0.0 ps (borrowing latches)      0.0 ps (borrowing latches)
Hold, both modes SS / TT / FF          +15.9 / +11.9 / +9.0 ps         +22.8 / +15.5 / +7.5 ps
Static drop, VDD / VSS                 2.72% / 2.66%                   1.99% (14.0 mV) / 1.99%
Power of the steady burst at TT        181.1 mW, 124.2 mW SRAMs        122.9 mW, 66.6 mW SRAMs
Signal wire, vias                      662,263 um, 921,433             680,042 um, 935,050
Clock latency and skew (sign-off)      259.0 ps mean, 29.2 ps          266.0 ps mean, 25.2 ps
Clock slew at TT                       not listed here                 34.9 ps (limit 60 ps)
DRC                                    0 violations, 113,719 stock     0 violations, 113,242 stock
Frozen against release 1.1             not applicable                  pins, pin order, outline
Synthesized cells, placed cells        85,995, 95,953                  85,661, 96,616
Coverage, lines / branches             99.675% / 99.490%               99.675% / 99.490%
Mutants, all / control                 29 of 30 / 18 of 20             29 of 30 / 18 of 20
=====================================  ==============================  ==============================

The SRAM part of the burst power is the 64 mW that sign-off adds for the
sixteen macros and 2.6 mW from their Liberty, of which 0.5 mW is the clock
pins at 16,640 enabled edges and 2.1 mW leakage. The three surviving mutants
are those of release 1.1 and change no output.

Release 2.0
===========

Release 2.0, the 1.5 GHz grade, rests on ``make GRADE=1500 signoff`` in a
clean clone of commit ``52f5c9b``, with an empty build folder and an empty
``HOME``. It built ECO 1 and its abstract, against which the grade's outline
and pins are frozen, built the grade from synthesis to the final views at 8
threads (final DEF and netlist equal to the main build folder's byte for
byte), and ran the whole sign-off at the release bars (``signoff run
signoff/skipper_dcp_1500.toml --release -j 8``) beside every project check on
the grade's layout. The verdict was SIGNOFF PASS with 30 checks passed, and the verdict lines
are kept in reports/signoff_summary_1500.txt. All 16 project checks passed on
the grade's layout, and the package of 28 files was written marked signed
off (reports/handoff_manifest_1500.txt). The whole make took 1 hour 47 minutes.

A first clean-clone run, of commit ``1327fb2``, passed 29 checks and failed
the record check, because the grade's record was committed while that run
was going and reached it after the check had read runs/signoff.csv::

   run error runs/signoff.csv has no row for skipper_dcp_1500: run once with --record, and commit it

The record had been written by ``make GRADE=1500 signoff_record`` on the same
layout and was committed as ``52f5c9b``, so the run was repeated on a new
clone of that commit.

The main figures of the grade are listed below against release 1.1.

=====================================  ==============================  ==============================
Figure                                 Release 1.1 (ECO 1)             Release 2.0 (1.5 GHz)
=====================================  ==============================  ==============================
Period                                 740.7 ps                        666.6 ps
Setup, registers, func SS              +10.8 ps (own STA session)      +5.1 ps (``make path_classes``)
Setup, worst, both modes               0.0 ps (borrowing latches)      0.0 ps (borrowing latches)
Hold, func SS / TT / FF                +15.9 / +11.9 / +9.0 ps         +20.4 / +12.0 / +5.8 ps
Hold, shift SS / TT / FF               +15.9 / +11.9 / +9.0 ps         +20.4 / +9.8 / +2.1 ps
Static drop, VDD / VSS                 2.72% / 2.66%                   2.52% (17.6 mV) / 2.55% (17.9 mV)
Power of the steady burst at TT        181.1 mW, 124.2 mW SRAMs        195.4 mW, 130.7 mW SRAMs
Signal wire, vias                      662,263 um, 921,433             693,832 um, 966,245
Clock latency and skew (sign-off)      259.0 ps mean, 29.2 ps          271.6 ps mean, 25.3 ps
DRC                                    0 violations, 113,719 stock     0 violations, 168,438 stock
Frozen against release 1.1             not applicable                  pins, pin order, outline
                                                                       unchanged
Synthesized cells, placed cells        85,995, 95,953                  89,971, 100,565
Coverage, lines / branches             99.675% / 99.490%               99.675% / 99.490%
Mutants, all / control                 29 of 30 / 18 of 20             29 of 30 / 18 of 20
=====================================  ==============================  ==============================

The worst hold of the shift mode at FF lies on the D pin of the enable latch
that the grade's ``scan_en`` tree adds in the center of the band. The stock
markers of the DRC deck are not judged, and grew with the added straps and
the denser repair.

Release 1.1
===========

With the grade's settings in place, ``make signoff`` of release 1.1 was run
again in a clean clone of commit ``a6cf9e1`` with an empty ``HOME``. It
rebuilt release 1.0 and ECO 1 to the released hashes, gave SIGNOFF PASS at
the release bars with 30 checks and every figure of the record within its
bound, passed all 15 project checks (idle power included) and wrote the
package marked signed off, in 96 minutes 45 seconds beside other runs.

Release 1.1 rests on ``make signoff`` in a clean clone of commit 664a70e,
with an empty build folder and an empty ``HOME``. It rebuilt the release 1.0
database at 8 threads, with the same final DEF and netlist as the main build
folder byte for byte, applied ECO 1 (``make eco1``, 36 nets rerouted), and
ran the whole sign-off of the ECO layout at the release bars (``signoff run
signoff/skipper_dcp_eco1.toml --release -j 8``) in 55 minutes, beside every
project check on that layout. The verdict was SIGNOFF PASS with 30 checks
passed, and the verdict lines are kept in reports/signoff_summary_eco1.txt.
The record of the ECO layout was written before by ``make signoff_record``
and committed as 5886270, which the clone took by a fast-forward while the
run was in its first checks. A second fast-forward brought commit 2b3e933,
which mends the hand-off script, before the package was written. Neither
changes an input of the run. All 15 project checks passed on the ECO layout, and the
hand-off package of 28 files was written marked signed off, naming commit
2b3e933 on a clean tree (runs/reports/handoff_manifest_eco1.txt). The whole
make took 1 hour 28 minutes.

The main figures of the ECO layout are listed below against release 1.0.

=====================================  ==============================  ==============================
Figure                                 Release 1.0 (f370fc1)           Release 1.1 (ECO 1)
=====================================  ==============================  ==============================
Setup, registers, func SS              +11.5 ps (own STA session)      +10.8 ps (own STA session)
Setup, worst, both modes               0.0 ps (borrowing latches)      0.0 ps (borrowing latches)
Hold, func and shift SS / TT / FF      +15.9 / +11.9 / +9.0 ps         +15.9 / +11.9 / +9.0 ps
Static drop, VDD / VSS                 2.72% / 2.66%                   2.72% (19.0 mV) / 2.66% (18.6 mV)
Power of the steady burst at TT        181.1 mW                        181.1 mW, 124.2 mW in the SRAMs
Signal wire, vias                      662,257 um, 921,330             662,263 um, 921,433
Clock latency and skew (sign-off)      not recorded                    259.0 ps mean, 29.2 ps
DRC                                    0 violations, 113,712 stock     0 violations, 113,719 stock
Frozen against release 1.0             not applicable                  0 cells added, removed,
                                                                       resized or moved; 36 nets
Idle ratio, final netlist with SPEF    8.51% (4.946 / 58.130 mW)       8.51% (4.947 / 58.131 mW)
Coverage, lines / branches             99.675% / 99.490%               99.675% / 99.490%
Mutants, all / control                 29 of 30 / 18 of 20             29 of 30 / 18 of 20
=====================================  ==============================  ==============================

Sign-off's worst hold sits on a path that the ECO left alone, so it reads the
same. The router's own check (``make check_routed``) reads 8.3 ps at FF on
the ECO layout against 9.2 ps before. The markers that stock blocks also
raise grew by seven on the windows that the deck drew.

Release 1.0
===========

Release 1.0 rests on ``make signoff`` in a clean clone of commit c72cdbe,
with an empty build folder and an empty ``HOME``. It built the level from
its sources to the final views at 8 threads, giving the layout of commit
f370fc1 byte for byte as the main build folder had it, and ran the whole
sign-off at the release bars (``signoff run signoff/skipper_dcp.toml
--release -j 7``) in 93 minutes. The verdict was SIGNOFF PASS with 29 checks
passed, and the verdict lines are kept in reports/signoff_summary.txt. A
release compares its figures with runs/signoff.csv and cannot write it, so
the record was written before by ``make signoff_record`` on the same layout,
with power and ``constrained`` in runs of their own, and committed as
f7acec3. The clone took that commit by a fast-forward before the run's
record check, and no other file changed. Two earlier release tries were
stopped: one at a crossing in the shift mode that the freed ``scan_en``
exposed, and one whose power run would have reached the default time-out.
The run of 04ec047 is kept in the table below for comparison.

Figures
-------

The main figures of the two runs are listed below. Slack is the worst over
every endpoint of the mode and corner. The worst setup of each mode reads
0.0 ps at the five head latches of the scan chains, which borrow, so the
table gives the registers' own worst setup, read from the run's path tables.

=====================================  ============================  ==================================================
Figure                                 04ec047                       f370fc1 (release)
=====================================  ============================  ==================================================
Setup, registers, func SS / TT / FF    +18.0 / +135.4 / +175.2 ps    +11.5 ps at SS (own STA session)
Hold, func SS / TT / FF                +24.6 / +15.3 / +7.8 ps       +15.9 / +11.9 / +9.0 ps
Setup, registers, shift SS             +4,065.4 ps (scan_en held)    +4,065.1 ps (APB inputs), +4,250.8 ps from scan_en
Hold, shift SS / TT / FF               +24.6 / +15.3 / +7.8 ps       +15.9 / +11.9 / +9.0 ps
Static drop, VDD / VSS                 2.49% (17.5 mV) / 2.36%       2.72% (19.0 mV) / 2.66% (18.6 mV)
Power of the burst at TT               167.1 mW (one valid slot)     181.1 mW (steady run), 124.2 mW in the SRAMs
Burst                                  114,916 cycles                114,916 cycles (limit 135,000)
Chain latency                          3 cycles                      3 cycles
Synthesized cells                      85,995                        85,995
Die and core                           60,971 and 58,797 um2         60,971 and 58,797 um2
Signal wire                            660,101 um                    662,257 um
Timed endpoints, exceptions            78,724, 12                    99,411, 9
DRC                                    0 violations                  0 violations
Coverage, lines / branches             99.675% / 99.490%             99.675% / 99.490%
Mutants, all / control                 29 of 30 / 18 of 20           29 of 30 / 18 of 20 caught
=====================================  ============================  ==================================================

The release run's worst setup reads 0.0 ps at the borrowing head latches,
so the registers' own worst setup at SS was read in a separate timing session
of the functional constraints on the same layout. The DRC deck's zero counts
only the rules that stock blocks keep. It also left 113,712 markers in 14
rules that stock blocks break too, which sign-off counts apart and does not
judge (112,827 in 13 rules on 04ec047).

Three mutants survive, each changing no output: the predictor's activity
term with ``scale_valid`` inverted, which only holds its gate open longer,
a history group's read-valid bit set instead of cleared in reset, and bank
9's read enable stuck at 1 in its address load. Coverage misses the unused
state of the commit sequence (``dcp_apb_regs.sv`` lines 394 to 396), the
default of the predictor's quarter-sine table (line 181), both unreachable,
and the history count's hold branch (``dcp_history.sv`` line 234), which is
reached only while the gate is open with no request and a zero count, that
is in scan shift alone.

Not checked
-----------

The DRC deck ran on 128 of the die's 640 windows, which the check draws, and
the SRAMs were taken as their LEF pins, since the kit has no layout for them.
LVS traced the GDS's metal and vias to the cells' pins, with no device
extracted, because ASAP7 has no LVS deck. Power and drop rest on the SRAM's
single typical model and on 4 mW a macro. The idle power of the project's
own check is not part of sign-off (runs/steady_power.rst).
