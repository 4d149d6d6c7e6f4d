=============================
Self-contained hand-off SDC
=============================

Both mode constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``)
source the sign-off command's SDC helper and count every port budget from
``at_mean_arrival``, which picks the register clock pin nearest the mean
clock arrival once the tree is built. A top level without that installation
cannot read them. ``make handoff_sdc`` now writes each mode as plain SDC
with those reference pins resolved, and ``make handoff_sdc_check`` shows
that the written files time the macro exactly as the project's constraints
do. Every figure below comes from these two targets at commit ec85caf, on
the release 1.0 layout of commit f370fc1 as rebuilt in the main build
folder (read by absolute path, no layout stage run here), with two threads.

1 Layout
========

The runs read the following files of the rebuilt layout.

=====================  ====================
File                   SHA-256 (first 16)
=====================  ====================
``final.def``          7f3898ef37eca92b
``final.v``            7bb0c8b7e23f6080
``final_slow.spef``    820087630ae0e874
``final_fast.spef``    820087630ae0e874
=====================  ====================

The two SPEF files are the same, since the kit has one set of extraction
rules. The layout was rewritten in the main build folder while a first check was
running, so that run was dropped, and everything above and below comes
from runs after it, on the digests given here.

2 Written files
===============

Each file is written by ``scripts/write_handoff_sdc.tcl`` in a router
session that reads the final DEF, the SPEF and one corner's libraries, sets
``::clock_tree_built``, reads the mode's SDC as the project does and runs
``write_sdc -no_timestamp -digits 6``. The writer's own comment lines are
replaced by a header that says the file is generated and names the script,
the commit, the source constraints, the layout files with their digests and
the reference pins. The session fails if a kind of constraint of the source
is missing from the written file, if no port delay has a reference pin, if
the two SRAM derates are not both written, or if the file contains a
``source`` line or the helper's path.

The register nearest the mean arrival is not the same at both corners, so
each mode is written at SS and at FF. The SS file is the one of the
sign-off corner.

==================  ======  ================================================  ==============================================
File                Corner  clk reference pin                                 pclk reference pin
==================  ======  ================================================  ==============================================
``func.sdc``        SS      ``gen_lane[3].u_lane.prod_qc[11]$_DFF_P_/CLK``    ``u_apb.prog_gain_reg[14]$_SDFFE_PP0P_/CLK``
``func_ff.sdc``     FF      ``u_history.group_wr_data[2][83]$_DFFE_PP_/CLK``  ``u_apb.apb_rdata_reg[11]$_SDFFE_PP0P_/CLK``
``shift.sdc``       SS      as ``func.sdc``                                   as ``func.sdc``
``shift_ff.sdc``    FF      as ``func_ff.sdc``                                as ``func_ff.sdc``
==================  ======  ================================================  ==============================================

The constraints of the source and of the written functional file are
counted below. The writer expands a command on many ports into one line a
port, and gives the derates on cells and nets as one line of each kind, so
the counts differ while the constraints are the same.

========================  ======  =======
Command                   Source  Written
========================  ======  =======
``create_clock``          2       2
``set_propagated_clock``  1       2
``set_clock_uncertainty`` 2       4
``set_case_analysis``     2       2
``set_timing_derate``     6       4
``set_driving_cell``      2       223
``set_load``              2       204
``set_max_fanout``        1       1
``set_input_delay``       8       440
``set_output_delay``      6       408
``set_max_delay``         3       3
``set_false_path``        3       3
========================  ======  =======

In the functional file, 846 port delays carry a reference pin. ``rst_n``
and ``presetn`` have none, as in the source. In the shift file all 850 do.
The SRAM derate is written as ``set_timing_derate -cell_delay -early 0.9``
and ``-late 1.1`` on ``fakeram_256x128/fakeram_256x128``. Nothing of the
source was found missing, so no line was added by hand.

3 Check
=======

``make handoff_sdc_check`` times each mode flat at SS and FF twice in the
router, once with the project's SDC and once with the written file of that
corner, and compares every row within 0.01 ps with ``scripts/port_timing.py
compare``. Two tables are compared for each mode and corner:

* the port table of ``scripts/port_timing.tcl`` (``PORT_SOURCE=flat``), which
  holds the setup and hold constraint of every input and the arrival at
  every output, without uncertainty;
* a slack table of ``scripts/write_handoff_sdc.tcl`` with the uncertainty
  kept: the worst slack at every port by edge and clock, which follows the
  port delays and their reference pins, the worst slack between each pair
  of clocks and from and to the SRAMs, the TNS, the worst fanout slack and
  limit, and the count of unconstrained endpoints.

The port table alone would not see an edited port delay, because it takes
each figure from the port's own launch time. The slack table does.

Each written file is then read in the plain ``sta`` binary with the final
netlist, the SPEF and the corner's Liberty files, and nothing else. Any
message between the start and the end of the read fails the check, as does
a ``source`` line or the helper's path in the file. The four files read
without a message. The plain session's own delay calculation gives other
slacks than the router's (worst setup 0.0 ps and hold 15.86 ps for
``func.sdc`` at SS, against 15.85 ps in the router), so its figures are only
logged.

The rows compared for each mode and corner are listed below. Every table
of the written files was identical byte for byte to the project's, so the
largest difference is 0.00 ps everywhere, and the check printed
``port_timing: PASS, every figure within 0.01 ps`` after 13 min 28 s.

========  ===========  ===========  ==================
Mode      Port rows    Slack rows   Largest difference
========  ===========  ===========  ==================
func SS   1,631        1,648        0.00 ps
func FF   1,631        1,648        0.00 ps
shift SS  1,678        1,697        0.00 ps
shift FF  1,678        1,697        0.00 ps
========  ===========  ===========  ==================

Both sides give a worst fanout of 64 against the limit of 64, a TNS of 0 at
both corners, and 6 unconstrained endpoints in the functional mode (the
address and data bits that reach no register) and none in the shift mode.

4 Failing once
==============

A copy of ``func.sdc`` with the maximum input delay of
``sounding_in_data[5]`` raised from 260 to 270 ps was checked at SS alone
(``HANDOFF_SDC_MODES=func HANDOFF_SDC_CORNERS=ss``, with
``HANDOFF_SDC_CHECK_func_ss`` naming the copy and a check folder of its
own). It read in plain ``sta`` without a message and its port table matched,
but the slack table failed on exactly that port::

    port_timing: miss func_ss_slack slack_max  sounding_in_data[5]        fall clk      248.31    238.31  -10.00
    port_timing: miss func_ss_slack slack_max  sounding_in_data[5]        rise clk      243.53    233.53  -10.00
    port_timing: FAIL, 2 figures differ by more than 0.01 ps or stand on one side only

A copy with ``source /opt/signoff/sdc.tcl`` as its first line failed before
any session started::

    1:source /opt/signoff/sdc.tcl
    handoff_sdc: FAIL: build/skipper_dcp-lanes10/handoff_sdc/bad_source/func.sdc sources a file

A read that gives a message was not provoked on purpose.

5 Not checked
=============

* A top level that reads ``func.sdc`` at FF counts the budgets from the SS
  registers, not from those that the project picks at FF. Checked once
  against the project at FF (``HANDOFF_SDC_CHECK_func_ff`` naming
  ``func.sdc``), the port tables matched but 1,620 slack rows did not: clk
  ports moved by up to 3.78 ps in setup and from −2.67 to +7.89 ps in hold,
  pclk ports by −1.12 to +0.47 ps. The shift mode was not run this way. A
  top that keeps one file for both corners should take ``func.sdc`` and
  allow for these figures, or read ``func_ff.sdc`` at FF.
* The plain ``sta`` session was not compared with the router's figures
  row by row, since its delay calculation differs.
* The written files were not read by the top's own tools, and no session
  with both corners in one was tried, where the helper would pick one pin
  for both.
* The sign-off command was not run on the written files.
