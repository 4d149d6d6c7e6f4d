=====================================
Full sign-off of the final layout
=====================================

The whole sign-off ran on the final layout of commit e9f63ea, built by
``make final`` at 8 threads on the fixed core, with the chains stitched, the
half-pitch grid and the shift constraints that keep the resets' removal
checks. The command was ``signoff run signoff/skipper_dcp.toml -j 7 --out
build/signoff/full --record``, and it took 71 minutes. The verdict was
SIGNOFF PASS with 28 checks passed, and the verdict lines are kept in
reports/signoff_summary.txt beside this record.

1 Figures
=========

The main figures of the run are listed below. Slack is the worst over every
endpoint of the mode and corner. The worst setup of each mode reads 0.0 ps at
the five head latches of the scan chains, which borrow, so the table gives
the registers' own worst setup, read from the run's path tables.

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
Setup, registers, func SS / TT / FF    +19.0 / +152.5 / +189.4 ps
Hold, func SS / TT / FF                +19.1 / +9.1 / +3.0 ps
Setup, registers, shift SS             +4,091.9 ps
Hold, shift SS / TT / FF               +19.1 / +9.1 / +3.0 ps
Static drop, VDD / VSS                 2.67% (18.7 mV) / 2.52% (17.7 mV)
Power of the workload at TT            179.2 mW, of it 124.2 mW in the SRAMs
Burst                                  114,916 cycles (limit 135,000)
Chain latency                          3 cycles
Synthesized cells                      85,224
Die and core                           60,971 um2 and 58,797 um2
Signal wire                            663,585 um
DRC                                    0 violations of 258 rules
Coverage, lines / branches             99.673% / 99.486%
Mutants, all / control                 29 of 30 / 18 of 20 caught
=====================================  ===========================================

Three mutants survive, each changing no output: the predictor's activity
term with ``scale_valid`` inverted, the reset value of a history group's
read-valid bit, and bank 9's read enable stuck at 1 in its address load.

2 Not checked
=============

The DRC deck ran on 128 of the die's 640 windows, which the check draws, and
the SRAMs were taken as their LEF pins, since the kit has no layout for them.
LVS traced the GDS's metal and vias to the cells' pins, with no device
extracted, because ASAP7 has no LVS deck. Power and drop rest on the SRAM's
single typical model and on 4 mW a macro. The idle power of the project's own
check is not part of sign-off and fails (runs/idle_power.rst).
