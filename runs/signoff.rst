=====================================
Full sign-off of the final layout
=====================================

The whole sign-off ran on the final layout of commit 04ec047, built by
``make final`` at 8 threads in a clean build folder, with the history and
configuration gates of the frozen RTL (bd9b251), the scan enable tree held to
a fanout of 64 and the bench that sweeps a reset across a staged commit. The
command was ``signoff run signoff/skipper_dcp.toml -j 7 --out
build/signoff/full --record``, and it took 66 minutes. The verdict was
SIGNOFF PASS with 28 checks passed, and the verdict lines are kept in
reports/signoff_summary.txt beside this record. The run before it, on the
layout of commit e9f63ea, also passed and is kept in the table below for
comparison.

1 Figures
=========

The main figures of the two runs are listed below. Slack is the worst over
every endpoint of the mode and corner. The worst setup of each mode reads
0.0 ps at the five head latches of the scan chains, which borrow, so the
table gives the registers' own worst setup, read from the run's path tables.

=====================================  ========================  ========================
Figure                                 e9f63ea                   04ec047
=====================================  ========================  ========================
Setup, registers, func SS / TT / FF    +19.0 / +152.5 / +189.4   +18.0 / +135.4 / +175.2 ps
Hold, func SS / TT / FF                +19.1 / +9.1 / +3.0 ps    +24.6 / +15.3 / +7.8 ps
Setup, registers, shift SS             +4,091.9 ps               +4,065.4 ps
Hold, shift SS / TT / FF               +19.1 / +9.1 / +3.0 ps    +24.6 / +15.3 / +7.8 ps
Static drop, VDD / VSS                 2.67% / 2.52%             2.49% (17.5 mV) / 2.36% (16.5 mV)
Power of the workload at TT            179.2 mW                  167.1 mW, of it 124.2 mW in the SRAMs
Burst                                  114,916 cycles            114,916 cycles (limit 135,000)
Chain latency                          3 cycles                  3 cycles
Synthesized cells                      85,224                    85,995 (85,846 without buffers and ties)
Die and core                           60,971 and 58,797 um2     60,971 and 58,797 um2
Signal wire                            663,585 um                660,101 um
DRC                                    0 violations              0 violations
Coverage, lines / branches             99.673% / 99.486%         99.675% / 99.490%
Mutants, all / control                 29 of 30 / 18 of 20       29 of 30 / 18 of 20 caught
=====================================  ========================  ========================

The worst TT and FF setup now lies on the half-cycle hop from a bank's data
launch register, which takes the gated clock, to its SRAM. The DRC deck's
zero counts only the rules that stock blocks keep. It also left 112,827
markers in 13 rules that stock blocks break too (the auxiliary via rules,
M1.S.2, LIG.S.4-5, M4.S.3, M4.S.5 and M5.S.5), which sign-off counts apart
and does not judge. The run of e9f63ea left 113,590 such markers.

Three mutants survive, each changing no output: the predictor's activity
term with ``scale_valid`` inverted, which only holds its gate open longer,
a history group's read-valid bit set instead of cleared in reset, and bank
9's read enable stuck at 1 in its address load. Coverage misses the unused
state of the commit sequence (``dcp_apb_regs.sv`` lines 394 to 396), the
default of the predictor's quarter-sine table (line 181), both unreachable,
and the history count's hold branch (``dcp_history.sv`` line 234), which is
reached only while the gate is open with no request and a zero count, that
is in scan shift alone.

2 Not checked
=============

The DRC deck ran on 128 of the die's 640 windows, which the check draws, and
the SRAMs were taken as their LEF pins, since the kit has no layout for them.
LVS traced the GDS's metal and vias to the cells' pins, with no device
extracted, because ASAP7 has no LVS deck. Power and drop rest on the SRAM's
single typical model and on 4 mW a macro. The idle power of the project's
own check is not part of sign-off (runs/history_gate.rst).
