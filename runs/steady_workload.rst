=====================================================
Steady-state workload and the commit discard count
=====================================================

1 Steady run
============

The bench run ``+test=steady`` repeats the workload run's idle window and
four-user burst on a full history. Users 3, 12, 20 and 27 sit in entries 0
to 3 with the Hann window, unity gain and horizons 1 to 4, as in the
workload run. Every own prediction of the run (64 transforms, 32,768 beats)
is checked against the reference model.

The history is filled through the sounding chain. The bench never reaches
inside the design, so the SRAMs, valid masks and slot pointers cannot be
preloaded. A preload would also have left out the ingest and history writes
of the fill, and it would not work on the netlists that power is measured on.
Fifteen rounds of soundings are sent. Each user's next sounding is sent once
its last prediction has left the east pins, so none is dropped and the
transforms run back to back. The idle window and the burst, the round that
makes the sixteenth valid slot, then follow exactly as in the workload run.

Each user has its own Doppler paths, given in the table below, with an
amplitude and phase drawn for each bin and noise of 200 LSB rms.

=====  ======  ==============================  ==========================
Entry  User    Doppler (bins of 64)            Peaks found at the burst
=====  ======  ==============================  ==========================
0      3       +3.25                           one in every bin
1      12      -5.5 and +11.0 (0.5 to 0.8)     two in every bin
2      20      +17.625                         one in every bin
3      27      -2.0 and -23.375 (0.5 to 0.8)   two in every bin
=====  ======  ==============================  ==========================

The figures below come from the bench of commit 8d2eaeb, built as sign-off
builds it and run from the project root with ``+test=steady +period_ns=0.7407``.

========================  ==================================================
Figure                    Value
========================  ==================================================
Fill                      1,720,551 cycles (1,273.2 us), 60 transforms
``idle_start_ns``         1274178
``idle_end_ns``           1276176
``burst_cycles``          114916, as in the workload run
``burst_start_ns``        1276178
``burst_end_ns``          1361215
``cycles``                1839521 (1.361 ms simulated)
``chain_latency_cycles``  3
Wall time                 16.0 s, one thread
========================  ==================================================

The burst takes the same 114,916 cycles as on a history with one valid slot,
so the reads of sixteen valid slots, and the writes of the three later
soundings into bank 15 while the first transform reads, leave the bin rate
of 112 cycles unchanged. The simulated clock period is 740.0 ps, since the
simulator rounds the half period to 1 ps.

The script has 41,122 lines (``SCRIPT_DEPTH`` is 131,072) and its watchdog
stops the run at 3,555,328 cycles. The run is not in the design's run list,
because it is too long for the gate-level and mutant checks. Power, idle
ratio and IR drop were not measured on its activity.

2 Discard count of the arithmetic run
=====================================

The arithmetic run sweeps an APB reset across the staging of a commit. The
reset is now placed against the end of the busy stretch, which the bench
extrapolates from the last two bins that it sees at the east pins. From the
edge of the last own beat and the ``pclk`` edge that clears the request, the
bench counts the copies staged, discarded and applied, and it fails when
none is staged or none is discarded. One neighbor entry a step now completes
its sounding, so word 63 of every bank is written between the user's write
and read.

A scratch copy of the bench that printed the design's own staging events
agreed with the count in all 16 steps at 10 lanes and, with ``LANES`` set to
8 in a scratch copy of the RTL, at 8 lanes. That copy is not committed.

=========================================  ======  =========  =========  =======
Case                                       Staged  Discarded  Applied    Outcome
=========================================  ======  =========  =========  =======
10 lanes                                   9       3          6          pass
8 lanes (scratch RTL)                      10      4          6          pass
reset 40 cycles before the end (script)    0       0          0          fail
reset 10 cycles after the end (script)     16      0          16         fail
=========================================  ======  =========  =========  =======

The two failing cases were scripts generated with another offset and then
removed. The first ended with::

    ERROR cycle 1467823 (1086189.390 ns): none of the 16 commit steps staged a copy
    ERROR cycle 1467823 (1086189.390 ns): none of the 16 commit steps discarded a staged copy
    BENCH FAIL 2 errors

The previous sweep discarded no copy at 8 lanes (0 of 16 steps), while it
still passed. The arithmetic run grew from 1,009,567 to 1,468,310 cycles.

Sign-off of commit 012e080 (``--only design,bench,mutants,coverage -j 2``)
passed, with the figures below.

==================  ======================  ======================
Figure              Before                  012e080
==================  ======================  ======================
Lines               99.675 %                99.675 %
Branches            99.490 %                99.490 %
Mutants, all        29 of 30                29 of 30
Mutants, control    18 of 20                18 of 20
Bench, eight runs   about 19 s              22.8 s
==================  ======================  ======================
