=====================================
Full sign-off of the final layout
=====================================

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

1 Figures
=========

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

2 Not checked
=============

The DRC deck ran on 128 of the die's 640 windows, which the check draws, and
the SRAMs were taken as their LEF pins, since the kit has no layout for them.
LVS traced the GDS's metal and vias to the cells' pins, with no device
extracted, because ASAP7 has no LVS deck. Power and drop rest on the SRAM's
single typical model and on 4 mW a macro. The idle power of the project's
own check is not part of sign-off (runs/steady_power.rst).
