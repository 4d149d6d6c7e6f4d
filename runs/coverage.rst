=================================================
Bench coverage and gate-level bench, 10 lanes
=================================================

The eight bench runs were measured for line and branch coverage at
``LANES = 10`` on the RTL of commit 04fd07b, and the same runs were taken
through sign-off's gate-level check on the synthesized netlist. Both were
run with four jobs. Coverage now joins the ``bench`` target, so CI runs it
on every landing.

1 Coverage
==========

The command was
``signoff run signoff/skipper_dcp.toml --only coverage -j 4 --out build/signoff/coverage``,
which passed in 89 s (94 s of wall time in all)::

    PASS  coverage     3 of 3 items passed, 89 s
    lines     99.673 % (at least 90), 1219 of 1223 covered
    branches  99.317 % (at least 90), 582 of 586 covered
    pragmas   0 places switch coverage off

The figures at 10 lanes are compared below with the first measurement at
8 lanes (commit 368c3a6). The counts grew with the RTL changes between the
two commits (history group registers, queue head register), not with the
lane count, because a module's instances count once.

==================  ======================  ======================  =========
Figure              8 lanes, 368c3a6        10 lanes, 04fd07b       Limit
==================  ======================  ======================  =========
Lines               99.663 % (1184/1188)    99.673 % (1219/1223)    90 %
Branches            99.302 % (569/573)      99.317 % (582/586)      90 %
Exclusions          none                    none
==================  ======================  ======================  =========

Sign-off gives the totals and the points that were not reached, not a
figure for each module. The four points that no run reaches are listed
below, with the reason for each.

==============================  ============  ==============================================
Place                           Kind          Reason
==============================  ============  ==============================================
``dcp_apb_regs.sv:380``         else arm      Discard of a staged copy. The request must
                                              fall within three core cycles after staging.
                                              It moves only on ``pclk`` edges (13.5 core
                                              cycles apart), so this needs the core to turn
                                              idle just before the first ``pclk`` edge of a
                                              ``presetn``. No run arranges that.
``dcp_apb_regs.sv:390`` to 392  case default  Unused state code of the commit sequence.
``dcp_predictor.sv:181``        case default  Index above 128 of the quarter-sine table.
                                              The phase fold gives 0 to 128 only.
``dcp_reset_sync.sv:27``        then arm      ``test_mode`` high. The bench runs only the
                                              ``func`` mode.
==============================  ============  ==============================================

No exclusion was added, since both figures pass with a wide margin. The
first row is a specified outcome (a staged copy discarded by ``presetn``)
that the bench does not check, and it is listed as a weakness.

2 Gate-level bench
==================

The command was
``signoff run signoff/skipper_dcp.toml --only gatesim -j 4 --out build/signoff/gatesim``.
Every run passed on the synthesized netlist of commit 04fd07b (72,093 cells)
from three random starts and from all ones. The item for the final netlist
failed, because the flow does not write ``final.def`` yet, so the check ended
as an error::

    ERROR gatesim      8 of 9 items passed, 807 s
            error final/build: files.def: there is no file build/skipper_dcp-lanes10/final.def

The runs and their simulator times are given below. Each time is the CPU
time of one start (seed 1, 2, 3 and all ones).

==================  =========  ==================================
Run                 Outcome    CPU time of the four starts (s)
==================  =========  ==================================
``workload``        pass       30.7, 31.7, 35.9, 47.9
``chain``           pass       27.6, 27.7, 28.4, 29.7
``arith``           pass       123.1, 147.8, 136.0, 126.6
``history``         pass       72.7, 91.3, 80.0, 101.3
``remap``           pass       64.3, 55.2, 67.8, 84.2
``commit_reset``    pass       62.4, 68.9, 73.3, 72.8
``resets``          pass       70.1, 60.2, 46.7, 53.5
``resets_random``   pass       18.7, 27.3, 27.2, 31.0
==================  =========  ==================================

The check took 13 min 32 s of wall time (43 min of CPU time). The netlist
took 104 s to convert for the simulator, and the 32 runs took 2,022 s of CPU
time. On the final netlist the scan inputs will be held as the
configuration's test logic entry says (``scan_en`` at 0).

3 Open items
============

* The gate-level bench on the final netlist waits for the flow to write
  ``final.def``.
* The discard of a staged copy by ``presetn`` is not reached by any run.
* ``test_mode`` is never raised in the bench, so the bypass of the reset
  synchronizers is not simulated by it.
