================================================
Idle power on the synthesized netlist, 10 lanes
================================================

The new ``idle_power`` target was run on the synthesized netlist at
``LANES = 10`` (72,093 cells, 16 of them SRAMs, area 33,107 µm²) at commit
b4817f0, as ``make idle_power`` with synthesis taken as up to date. The
limit is the specification's (section 11): standard-cell power in the idle
window at most 15% of the power in the sustained four-user burst, at TT with
the testbench's activity. The check fails at 20.8%.

1 Method
========

The testbench runs ``+test=workload`` on the netlist with the kit's cell
models, which exist for RVT alone and are copied under the LVT and SLVT
names. This full run must pass, and its ``FIGURE`` lines give the two
windows below.

==========  =============================  ========  ========  ==========
Window      Figures                        From ns   To ns     Length ns
==========  =============================  ========  ========  ==========
Idle        idle_start_ns, idle_end_ns     1012      3010      1998
Burst       burst_start_ns, burst_end_ns   3012      88049     85037
==========  =============================  ========  ========  ==========

A two-state build of the same files writes SAIF toggle counts and high
times, counted from time zero. It runs once to each window end (four runs),
and each window is the difference of the two runs that stop at its ends, so
the counts at time zero cancel and no value before the window leaks into it.
The runs that stop later must print the same window figures as the full run.
The four-state simulator was not used for the counts because a dump of the
burst would run to about 5 GB of VCD (128 MB were written for 2 µs of it).

Power is reported at TT from the Liberty of all three flavours (AO, INVBUF,
OA, SEQ and SIMPLE, each in LVT, RVT and SLVT), the functional constraints and
each window's activity file. The sixteen SRAMs are left out of both powers,
numerator and denominator, as the limit is on standard cells. Their power
(60.2 mW in either window) rests on the SRAM's single typical model and is
an estimate. Every cell instance of the report must be in the netlist, the
SRAM instances must add up to the macro group, and the standard cells to the
totals less the SRAMs. The check fails when a window figure is missing, a
run or report cannot be read, fewer than 95% of the standard-cell pins take
their activity from the run, or the ratio exceeds the limit.

2 Results
=========

The two windows are compared below, in mW.

==========  ========  =========  =======  ======  ======  ============
Window      Internal  Switching  Leakage  Total   SRAMs   Pins from
                                                          the run
==========  ========  =========  =======  ======  ======  ============
Idle        6.153     0.134      0.156    6.443   60.170  100.00%
Burst       22.752    8.158      0.111    31.021  60.175  100.00%
==========  ========  =========  =======  ======  ======  ============

Of the 268,434 standard-cell pins, 264,400 take the run's activity and the
4,034 pins on the ungated ``clk`` net take the clock's own, which the run
gives them too. The report ends as follows.

::

   idle_power: idle / burst 20.77% (limit 15%)
   idle_power: idle power is 20.77% of the burst's, above 15%
   idle_power: FAIL

The runs took 23 s for the full four-state run, 17 s for the two-state
build, 0.5 to 1.5 minutes for each of the three early stops and 64 minutes
for the stop at the burst end. Each window's report took about 16 s.

3 Cause
=======

The unit clock gates work as intended: the 15 unit gates give no clock edge
in the idle window, and the lanes, peak search, predictor, loader, control
and ingest registers take 0.03 mW together. The idle power is spent in
registers that no gate stops, as listed below (mW, totals of the cells'
internal, switching and leakage power).

====================================================  =====  =====  ======  ======
Cells                                                 Count  Idle   Burst   Share
                                                                            of idle
====================================================  =====  =====  ======  ======
History bank launch registers (``launch_*``)          2208   3.618  3.596   56%
Chain stages (``u_chain``)                            486    1.067  1.059   17%
Other history registers (channel, select, group)      3791   0.648  0.641   10%
Active configuration copies (``u_apb.active_*``)      312    0.516  0.516   8%
Other cells (combinational, buffers, ties)            52970  0.350  9.758   5%
Clock gates, unit and inferred                        645    0.127  2.880   2%
APB registers on ``pclk``                             696    0.082  0.082   1%
Registers behind unit gates, reset synchronizers      10969  0.035  12.489  1%
====================================================  =====  =====  ======  ======

The falling-edge launch registers in front of each SRAM (128 data, 8
address, write and enable bits per bank) have no enable, so synthesis gives
them no gate and each of the 2,208 is clocked in every cycle, at 1.6 µW
apiece. The history unit has no coarse gate of its own. The configuration
copies in the core domain are loaded only on a commit, yet are clocked in
every cycle as well. The chain stages must stay ungated, since they forward
the neighbours' beats. Leakage is 2.4% of the idle power (0.156 mW). SLVT
cells are 13% of the cells and carry 0.126 mW of it, so leakage and the SLVT
share do not decide the figure.

An estimate from the same per-instance figures, not a run: if the launch
registers were clocked only in the cycles that launch an access (each bank
is enabled in about 1% of the burst's cycles in this workload), the idle
power would fall to about 2.8 mW and the burst to about 27.4 mW, a ratio of
about 10%. Gating the configuration copies would take about 0.5 mW more off
the idle power. Both are RTL changes, and neither was made here.

4 Failing inputs
================

The check was run on bad inputs with the same simulation runs. Each run and
its verdict are listed below.

======================================================  ========================================
Input                                                   Result
======================================================  ========================================
Windows swapped (``POWER_IDLE_WINDOW`` and              FAIL, idle / burst 481.49%
``POWER_BURST_WINDOW`` exchanged)
Idle window from a figure that the bench never prints   FAIL, figure not printed by the workload
(``idle_begin_ns``)                                     run
Idle activity with the top-level ports only             FAIL, activity covers 1.50% of the pins
Idle activity read under a scope that it does not hold  FAIL, no report (STA-0169)
Limit of 1% (``IDLE_POWER_MAX_PERCENT=1``)              FAIL, 20.77% against 1%
Limit of 25% (``IDLE_POWER_MAX_PERCENT=25``)            PASS, 20.77% against 25%
======================================================  ========================================

The two runs with a changed activity file were made by hand with the
target's own report command and a file written for the purpose, and are not
part of the target.

5 Not covered
=============

* The synthesized netlist has no clock tree, no scan flops, no hold or
  repair buffers and no wires: loads are pin capacitances alone. The tree's
  trunk and its ungated branches (chain stages, SRAM clock pins, the history
  registers above) keep switching in idle, so the idle figure will rise on a
  layout netlist, while wire capacitance raises the burst's switching power.
  The target takes ``POWER_NETLIST`` and ``POWER_SPEF`` for a layout netlist,
  which has not been run. The kit's empty models of tap and fill cells are not
  in the model file yet.
* The workload's burst runs on a history with one valid slot, so its activity
  understates a steady-state burst and the ratio here is on the high side.
* The activity comes from a zero-delay run, so glitch power is left out.
* The check takes about 70 minutes, nearly all of it the run to the burst
  end, and is not part of ``make test``.
* The netlist is the one that synthesis gave the RTL of commit 04fd07b, with
  clock gates still inferred below the unit gates. The netlist of the frozen
  RTL, which has the unit gates alone (85,240 cells), was not measured, and
  neither was the final netlist.

6 Later runs
============

The RTL change that section 3 estimates was made at commit bd9b251, with a
gate for the configuration copies as well. The check then passed at 4.75% on
the synthesized netlist and at 11.18% on the final netlist with its
parasitics (History and configuration gates, section 3).
