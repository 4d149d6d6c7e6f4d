=========================
Skipper-DCP release notes
=========================

1 Releases 1.1.1 to 2.3.1
=========================

1.1 Contents
------------

Releases 1.1.1, 2.0.1, 2.1.1, 2.2.1 and 2.3.1 are releases 1.1, 2.0, 2.1,
2.2 and 2.3 built again on the RTL of commit a448a9a, which mends six
rules at the ports. Each grade keeps its period, outline, pins, pin order,
M9 straps, feed points, limits and package, and is laid out by a full run of
the flow: release 1.1.1 with ECO 1's reroute on top, as release 1.1, and
release 2.3.1 with release 2.1's settings instead of ECO 2 on release 2.1's
database. The changes seen at the ports are listed below.

* ``sounding_out_valid`` and ``prediction_out_valid`` fall as ``rst_n``
  asserts, and are 0 from power-up with ``rst_n`` low, instead of at the
  next ``clk`` edge.
* ``apb_pready`` falls as ``presetn`` asserts. A transfer whose access phase
  the reset cuts waits and completes after the release.
* A STATUS read that shows CORE_UP 0 shows BUSY, OVERRUN and SATURATED 0.
* The status handshake goes on through ``presetn``, so the first read after
  it shows the latest sample.
* From the cycle after the core sees a commit request it starts no
  transform, and it stages the copy when nothing is running, in flight or
  queued. A pending transform runs after the apply under the new copy, or is
  cleared with its changed entry, and COMMIT_PENDING falls within one
  transform (interface document, section 3.2) whatever soundings arrive.
  A commit in mid-burst can therefore clear a pending transform that the
  previous releases ran under the old copy.
* A map entry that a commit shadows or uncovers by a lower enabled entry
  with the same user counts as changed and loses its history.

The three registers that now clear asynchronously are set-reset flops off
the scan chains, so every grade has 18,457 scan flops (18,470 in release
2.3.1) and test patterns must be generated again from each release's
netlist. The low-power revision and release 2.3.1 give the west and east
``scan_en`` regions roots of their own at the pin. Release 2.3.1 has no
spare cells. The specification, interface document, integration notes,
reference model, vector generator and testbench follow the changed RTL
(three new runs, two cases regenerated).

1.2 What was run
----------------

Every layout was built by ``make`` at 8 threads in a clean clone of commit
6683f51, and its final netlist and DEF equal the release hashes
(``runs/release_*.sha256``, checked in CI by ``make release_hashes``). The
sign-off record of each level was written by ``make GRADE=... signoff_record``
in a clean clone of 2f8a544 with the same layouts and committed before the
release runs. The release runs (``make GRADE=... signoff_run``) and the
project checks (``make GRADE=... signoff_checks``) then ran in the clone of
6683f51, fast-forwarded to cac99dd, whose only changes are the records and
the clock wire check's pin count, and ``make GRADE=... handoff`` wrote each
package from them. Releases 2.1.1 and 2.2.1 were signed off by ``make
GRADE=lp signoff`` and ``make GRADE=1500lp signoff`` in the same clone,
fast-forwarded to 7f352cf, whose further changes are documents and reports
only. The results are listed below.

The release runs and project checks gave the following.

=======  ======================================  ==============================
Release  Sign-off (release bars)                 Project checks and package
=======  ======================================  ==============================
1.1.1    SIGNOFF PASS, 30 checks                 15 of 15, signed off
2.0.1    SIGNOFF PASS, 30 checks                 16 of 16, signed off
2.1.1    SIGNOFF PASS, 30 checks                 17 of 17, signed off
2.2.1    SIGNOFF PASS, 30 checks                 18 of 18, signed off
2.3.1    SIGNOFF PASS, 31 checks (16 faults)     18 of 18, signed off
=======  ======================================  ==============================

The summaries are runs/reports/signoff_summary_eco1.txt,
signoff_summary_1500.txt, signoff_summary_lp.txt, signoff_summary_1500_lp.txt
and signoff_summary_lp_eco2.txt, with the packages' manifests beside them.

1.3 What was not checked
------------------------

The items of releases 1.1 to 2.3 (sections 2.3 to 7.3) stand, but for the
spare cells of release 2.3, which release 2.3.1 does not have. The reset
checks sample the outputs at a few instants and keep their assertions away
from the sampling edges, the commit bound is tested at 10 lanes without
upstream traffic, and the pending transform that runs under a new copy is
tested with a changed map only (README, known weaknesses).

2 Release 2.3
=============

2.1 Contents
------------

Release 2.3 is functional ECO 2 (level ``skipper_dcp_lp_eco2``,
specification, section 15): release 2.1 with a sticky SATURATED flag per map
entry in STATUS bits 11:8, set when a prediction of the entry is clamped to
16 bits and cleared as OVERRUN is. It was made as an ECO on release 2.1's
routed database, so its period, outline, pins, pin order, M9 straps, feed
points, placement and clock tree are release 2.1's, and a copy takes the
same place in the row. It is built with ``make GRADE=lpeco2`` in a build
folder of its own and signed off by ``signoff/skipper_dcp_lp_eco2.toml`` on
release 2.1's limits. Releases 1.1 to 2.2 are unchanged and rebuild byte for
byte. The package holds the items of release 1.1 (section 6.1), from the
ECO's layout. The changes are listed below.

* The RTL is release 2.1's with one more patch (``eco/saturation.patch``),
  which make applies to a copy. Software reads the flags as the interface
  document, section 3.3, says. A clear reaches STATUS up to eight ``pclk``
  cycles after COMMIT_PENDING reads 0.
* ``eco/eco2.tcl`` adds 62 cells and 13 scan flops to release 2.1's final
  database on fill, with no start cell moved or resized, restitches and
  rebalances the scan chains (2,309 or 2,310 flops, 25 flops moved between
  chains), places 40 groups of spare cells for a fix in metal only, and
  repairs hold with release 2.1's margins by two buffers
  (runs/eco2.rst).
* Test patterns must be generated again from the level's netlist, since the
  chains changed.
* The reference model, the vector generator (a new case beside the nine
  locked ones), sign-off faults for 16 mutants of the new logic, an
  equivalence check of the ECO's netlist against release 2.1's, the final
  netlist's equivalence with the RTL in two steps through the level's
  synthesized netlist, and the
  spare-cell rules of the scan and routed-layout checks are new.

2.2 What was run
----------------

The release rests on ``make GRADE=lpeco2 signoff`` in a clean clone of
commit 1d2f856 with an empty build folder and an empty ``HOME``, with a copy
of the locked limits beside the clone. It built release 2.1's layout, the
level's synthesis and the ECO, and ran the whole sign-off at the release
bars beside every project check. Sign-off gave SIGNOFF PASS with 31 checks,
frozen against release 2.1's final DEF and the 16 faults among them. All 18
project checks passed on the same layout (routed layout, abstract, port
timing within 0.80 ps, two-copy timing, hand-off SDC, clock tree as built
and routed, clock wire, ``scan_en`` tree, Vt share, final equivalence,
floorplan, four-state, scan shift, idle power, abstract comparison, bank
clock activity and the per-bank edge check on all nine runs of both
netlists), and the package of 28 files was written marked signed off
(runs/reports/handoff_manifest_lp_eco2.txt,
runs/reports/signoff_summary_lp_eco2.txt). The whole make took 1 hour 25
minutes, and its final DEF and netlist equal the main build folder's byte
for byte.

The final netlist's equivalence with the patched RTL is taken in two steps
through the level's synthesized netlist, since the one-job check found no
relation between the registers of a netlist that no synthesis run built:
the synthesized netlist against the RTL, then the final netlist against the
synthesized netlist, each proved by the equivalence checker (runs/eco2.rst,
section 6). An earlier release run at commit 6439000, with the one-job
check, gave the same sign-off and layout and a package marked not signed
off.

Releases 1.1 and 2.1 were signed off again in clean clones after this job's
script changes, and release 2.0 in a clean clone of 4672127 (SIGNOFF PASS,
all project checks, packages signed off). Release 2.2 was signed off again in a clean clone of 1d2f856 too. All four still
rebuild byte for byte (``make release_hashes``, which now checks release
2.2 too; its comparison failed on both files with ``ECO_HOLD_MARGIN=7`` and
passed again).

2.3 What was not checked
------------------------

The items of release 2.1 (section 4.3) stand. The equivalence checks hold
``scan_en`` at 0, so the restitched chains rest on the shift simulation
alone. The final netlist's equivalence with the RTL rests on two proofs
joined by transitivity, not on one job. No metal-only fix was tried on the spare cells. The SRAM figures are
typical-only estimates, as before.


3 Release 2.2
=============

3.1 Contents
------------

Release 2.2 is the low-power 1.5 GHz grade (level ``skipper_dcp_1500_lp``,
specification, section 14): the 1.5 GHz grade of release 2.0 with the bank
gates of release 2.1, so that an SRAM's clock pin toggles only when its bank
is accessed. Ports, registers, function, cycle counts, the 666.6 ps period,
the outline, signal pins, pin order, M9 supply straps, macro placement, grid
and feed points are those of release 2.0, and a copy takes the same place in
the row. It is built from commit cab701b with ``make GRADE=1500lp`` in a
build folder of its own and signed off by
``signoff/skipper_dcp_1500_lp.toml`` on its locked limits, which add a goal
of at most 140 mW on sign-off's power. Releases 1.1, 2.0 and 2.1 are
unchanged and rebuild byte for byte from the same commit. The package holds
the items of release 1.1 (section 6.1), from the grade's layout. The changes
are listed below.

* The RTL is release 1.1's with release 2.1's patch and one more
  (``revision/bank_enable.patch``), which make applies to a copy. Each bank
  gate takes its enable from the rising-edge channel register instead of
  the falling-edge chip-enable strobe, which gives it a whole period less
  the tree offset (312.1 ps of setup at SS routed, against 34.8 ps for the
  strobe in a trial build).
* The flow takes release 2.0's settings and release 2.1's bank-gate step
  and repair order. The routed repair also puts delay buffers ahead of the
  center ``scan_en`` latch up to 15 ps of hold and splits the center
  region's ``scan_en`` buffer into two of 16 branches, since the ``scan_en``
  tree is otherwise kept from repair (runs/grade_1500_lp.rst).
* In the first capture cycle after a scan shift, an SRAM's clock can differ
  from its chip enable (interface document, section 5). No scan result
  changes.
* A project check (``make bank_edges``) binds a per-bank edge checker into
  the testbench's runs on the synthesized and final netlists, and the bank
  clock activity check requires, on this grade, the burst's SRAM edges to
  equal the enabled edges.
* Release 2.1's final netlist and DEF hashes join the release check in CI.

3.2 What was run
----------------

The release rests on ``make GRADE=1500lp signoff`` in a clean clone of
commit cab701b with an empty build folder and an empty ``HOME``, with a copy
of the locked limits beside the clone. It built ECO 1 and its abstract,
built the grade from its first synthesis to the final views, whose DEF and
netlist matched the main build folder's byte for byte, and ran the whole
sign-off of the grade at the release bars (``signoff run
signoff/skipper_dcp_1500_lp.toml --release``) beside every project check on
the same layout. It gave SIGNOFF PASS with 30 checks, lock among them.
All 18 project checks passed, the per-bank
edge check, the exact bank clock activity check and the abstract comparison
with release 1.1 among them, and the package of 28 files was written marked
signed off (runs/reports/handoff_manifest_1500_lp.txt). The whole make took
1 hour 57 minutes. Release 2.1's make signoff was run again in a clean clone of
1d7b43b, because the shared settings file, the routed repair script, the
bank clock activity script and the netlist simulation command gained
settings of this grade: it gave SIGNOFF PASS on ``skipper_dcp_lp`` with 30 checks, the record check among them, so its figures were unchanged (122.9 mW, hold 7.5 ps at FF, drop 1.99%), all 17 project checks passed with the same idle and bank clock figures (6.66 mW, 16,640 edges), its final netlist and DEF matched the released hashes, and its package was marked signed off, in 1 hour 37 minutes. ``make test``, which now builds all four,
passed in 67 minutes 32 seconds in a clean clone of 770fc87, with this
release's sign-off sharing the machine, and ``make release_hashes`` found
every release's netlist and DEF unchanged.

3.3 What was not checked
------------------------

The items of release 1.1 (section 6.3) and those of releases 2.0 and 2.1
(sections 5.3 and 4.3) stand. Releases 1.1 and 2.0 were not signed off
again, although the simulation command of their idle-power check now builds
on one thread and the flow's settings file and routed repair script gained
settings of this grade that are off by default; their final netlists and
DEFs are unchanged. The edge check sees no cycle with
``scan_en`` high, since no testbench run raises it, so the capture cycle
after a shift is covered by the documents alone. In the netlist simulator
used here a chain of buffers ahead of a gate's clock never loses the race
with the enable's register, so the check was seen failing on a copy with
two latches ahead of the gate's clock and not on a buffered one. The
testbench passed on that copy, although 1,024 accesses of bank 3 were
lost, so a lost SRAM access is not seen by the bench.

4 Release 2.1
=============

4.1 Contents
------------

Release 2.1 is the low-power revision of the 1.35 GHz macro (level
``skipper_dcp_lp``, specification, section 13). A clock gate ahead of each
SRAM's clock pin passes only the edges at which the bank is accessed, so the
SRAMs' clock pins no longer take 58 mW in every cycle. Ports, registers,
function, cycle counts, the period, the outline, signal pins, pin order, M9
supply straps, macro placement, grid and feed points are those of release
1.1, and a copy of either takes the same place in the row. It is built from
commit 780e013 with ``make GRADE=lp`` in a build folder of its own and signed
off by ``signoff/skipper_dcp_lp.toml`` on its locked limits. Releases 1.1 and
2.0 are unchanged and rebuild byte for byte from the same commit. The package
holds the items of release 1.1 (section 6.1), from the revision's layout. The
changes are listed below.

* The RTL is release 1.1's with one patch (``revision/bank_gates.patch``),
  which make applies to a copy. The patch adds a bank gate through the
  existing wrapper, enabled by the bank's falling-edge chip-enable strobe
  and opened by ``scan_en``.
* The layout sets the sixteen bank gates to ICGx4 and places each beside its
  SRAM's clock pin before the tree is built.
* The trunk's M5 to M7 range is set in the build, as in release 2.0.
* The routed repair reads the routed wires before the constraints, so that
  its port budgets count from the same register as sign-off's, and keeps
  5 ps of setup and 8 ps of hold margin, which gave 7.5 ps of hold at FF by
  sign-off (runs/bank_gate_closure.rst).
* A project check counts each SRAM's clock edges in the steady run's idle
  window and burst, and the idle check also judges the whole macro's idle
  power, SRAMs included.

4.2 What was run
----------------

The release rests on ``make GRADE=lp signoff`` in a clean clone of commit
780e013 with an empty build folder and an empty ``HOME``. It built ECO 1 and
its abstract, built the revision from its first synthesis to the final
views, whose DEF and netlist matched the main build folder's byte for byte,
and ran the whole sign-off of the revision at the release bars (``signoff run
signoff/skipper_dcp_lp.toml --release``) beside every project check on the
same layout. It gave SIGNOFF PASS with 29 checks. The clone had no locked
copy of the limits beside it, so the lock check was not applicable there,
and it passed when run on its own in the same clone. All 17 project checks
passed, the bank clock activity check and the abstract comparison with
release 1.1 among them, and the package of 28 files was written marked
signed off (runs/reports/handoff_manifest_lp.txt). The whole make took
1 hour 48 minutes. The signed-off inputs of releases 1.1 and
2.0 (their configurations, constraints, view and hand-off scripts) did not
change, so their sign-off was not run again; ``make release_hashes`` in CI
compares their final netlists and DEFs with the released hashes, and
``make test``, which now builds all three, passed in 33 minutes 35 seconds
in a clean clone of e42d177.

4.3 What was not checked
------------------------

The items of release 1.1 (section 6.3) stand. The SRAMs' clock pin power
rests on their typical-only Liberty view, and the 4 mW a macro that sign-off
adds is the specification's figure, so the power and the drop are
estimates. A bank gate that stayed open would change only power, so the
bench and the mutants cannot see it; the bank clock activity check covers
the steady run alone. The flat pair check's figures inside a copy carry the
router's joint-switching adder (runs/views.rst, section 6).

5 Release 2.0
=============

5.1 Contents
------------

Release 2.0 is the 1.5 GHz grade: ``clk`` at 666.6 ps, on the RTL, outline,
signal pins, pin order and M9 supply straps of release 1.1, so that either
grade takes the same place in the row. It is built from commit 52f5c9b
with ``make GRADE=1500`` in a build folder of its own, and signed off by
``signoff/skipper_dcp_1500.toml`` on the grade's locked limits. Release 1.1
is unchanged and still rebuilds byte for byte from the same commit. The
package holds the items of release 1.1 (section 6.1), from the grade's
layout. The changes are listed below.

* The constraints take the core period from one setting and derive the
  bound on crossings and asynchronous inputs, and the scan ports' functional
  budget, from it.
* The lanes are fenced at the north and south ends of the center band for
  global placement, so that the other units keep its middle.
* Every clock net above the leaves gets the M5 to M7 range before global
  route, so the clock trunk needs no ECO (``make GRADE=1500 clock_wire``
  passes).
* M5 and M7 straps are added in the center band, midway between the
  released ones. M8, M9 and the feed points are as released.
* The routed repair keeps 5 ps of setup at SS and of hold at FF.
* No RTL change was needed. Synthesis at 666.6 ps and the flow's repair
  closed the 1,426 endpoints that release 1.1's layout failed at that period.
* The grade's ``scan_en`` tree has a third enable latch, and its ``scan_en``
  hold requirement at the pin is longer (integration notes, section 9).

5.2 What was run
----------------

The release rests on ``make GRADE=1500 signoff`` in a clean clone of commit
52f5c9b with an empty build folder and an empty ``HOME``. It built ECO 1 and
its abstract, built the grade from synthesis to the final views, whose DEF
and netlist matched the main build folder's byte for byte, and ran the whole
sign-off of the grade at the release bars (``signoff run
signoff/skipper_dcp_1500.toml --release``, SIGNOFF PASS with 30 checks)
beside every project check on the same layout. All 16 project checks
passed, the abstract comparison with release 1.1 among them, and the package
of 28 files was written marked signed off (runs/reports/handoff_manifest_1500.txt).
The whole make took 1 hour 47 minutes. A first run of commit 1327fb2 failed only the
record check, because the record was committed while it was going
(runs/signoff.rst). ``make signoff`` of release 1.1 passed again in a clean
clone of a6cf9e1, and ``make test``, which now builds both grades, passed in
23 minutes 44 seconds at f258473.

5.3 What was not checked
------------------------

The items of release 1.1 (section 6.3) stand. In addition, a row that mixes
the grades was not timed, the whole-core straps that gave 0.5 points more
margin on the drop were not signed off, and the SRAM's derate is not applied
to its setup and hold checks. The SRAM figures, power and drop are estimates
on the typical-only SRAM view.

6 Release 1.1
=============

6.1 Contents
------------

Release 1.1 is ECO 1 on the release 1.0 database: the clock nets that feed
the seventeen clock gates are routed again on M5 to M7, with no cell added,
removed, resized or moved. It is built from commit 2b3e933. The RTL,
constraints and flow scripts of release 1.0 are unchanged, so ``make``
rebuilds that database byte for byte, and ``make eco1`` applies the ECO to
it in a build folder of its own. The package holds the items of release 1.0
(section 7.1), from the ECO layout, with the changes below.

* Every clock net above the leaves lies on M5 to M7 but for pin access.
  ``make clock_wire`` passes with nothing listed (97.4 um of 9,605.7 um of
  trunk wire below M5, against 112.3 um and one net over its allowance in
  release 1.0).
* The shift-mode views time ``scan_en``, at 0.00 ps from flat timing at SS,
  TT and FF. The port check had measured the pin at an arbitrary borrowing
  latch, and the view writer's arc was the right one.
* Each mode's SDC is written from a timing session with its reference
  registers resolved, at SS and at FF, so it reads in any STA tool, and it
  times the macro exactly as the project's constraints do. The views' own
  SDC, which need the sign-off tools, left the package.
* The manifest lists the verdict of each project check and says signed off
  only when sign-off and every project check passed.
* The interface document gives the rules for ``test_mode``, capture cycles
  and the tester's clock alignment, from a review of the ``scan_en`` tree.

6.2 What was run
----------------

The release rests on ``make signoff`` in a clean clone of commit 664a70e
with an empty build folder and an empty ``HOME``. It rebuilt the release 1.0
database, whose final DEF and netlist matched the main build folder's byte
for byte, applied ECO 1, and ran the whole sign-off of the ECO layout at the
release bars (``signoff run signoff/skipper_dcp_eco1.toml --release``,
SIGNOFF PASS with 30 checks, 55 minutes) beside every project check on the
same layout. All 15 project checks passed on the ECO layout, and the
hand-off package of 28 files was written marked signed off, naming commit
2b3e933 on a clean tree (runs/reports/handoff_manifest_eco1.txt). The whole
make took 1 hour 28 minutes. The record that the release compares with was
written on the ECO layout beforehand and committed as 5886270. The clone
took it, and then the hand-off script's fix of commit 2b3e933, by
fast-forwards while the run was going; neither changed an input of the run.
The figures are in the README and in runs/signoff.rst, the ECO's own in
runs/clock_trunk_eco.rst.

6.3 What was not checked
------------------------

The items of release 1.0 (section 7.3) stand, except the clock net below M5.
In addition, the tree step of the release flow still gives the gate-feeding
nets no layer range, so a new layout would repeat the miss until that step
sets it, and no bench run moves ``test_mode``.

7 Release 1.0
=============

7.1 Contents
------------

Release 1.0 is the hard macro of the Doppler channel predictor at 10 lanes,
for eight abutted copies in a row, built from commit f7acec3, whose layout is that of commit f370fc1. The
RTL is the frozen RTL of commit bd9b251 with the history unit's gate
assertions of commit 9500e6e, which leave the netlist unchanged. The package
that ``make handoff`` writes holds the items below.

=======================  ======================================================
Item                     Contents
=======================  ======================================================
Layout                   GDS with the standard cells merged, LEF abstract
Timing views             Liberty at SS, TT and FF for the functional and the
                         scan shift modes, with their clock arrival files
Netlists                 routed netlist, and the same with fill and taps
Parasitics               SPEF at each corner
Constraints              SDC of the functional and the scan shift modes
Sign-off record          summary of the release run and its figures
Manifest                 SHA-256 of every file, the commit and the sign-off run
=======================  ======================================================

Changes against the layout of commit 04ec047 are listed below.

* The sustained burst for power, drop and idle ratio now runs on a history
  in which every user has sixteen valid soundings with Doppler, filled
  through the ports by the testbench's steady run.
* ``scan_en`` drives a planned tree of four levels and is timed from its pin
  in the shift mode, where only ``test_mode`` is held. Capture paths are
  timed at the tester's period, hold between ``clk`` and ``pclk`` included.
* Clock nets above the leaves route on M5 to M7 with a double-spacing rule.
* Shift-mode timing views, a check of the LEF abstract, and a hand-off
  package that is refused unless the sign-off of the same files passed.
* The testbench counts the commits that it stages and discards, writes word
  63 of every bank from the other entries, and the history unit asserts that
  its gate closes only with no access in flight.

7.2 What was run
----------------

The release rests on ``make signoff`` in a clean clone of commit
c72cdbe with an empty build folder and an empty ``HOME``, which
built the level from its sources to GDS, ran the whole sign-off at the
release bars (``signoff run signoff/skipper_dcp.toml --release``, SIGNOFF
PASS with 29 checks) and the project's own checks, and wrote the hand-off
package of 27 files, in 1 hour 55 minutes. The record of figures that the
release compares with was written beforehand on the same layout and
committed as f7acec3, which the clone took by a fast-forward before the
record check. Every project check passed but ``make clock_wire``, whose miss
is listed.
The figures of that run are in the README and in runs/signoff.rst.

7.3 What was not checked
------------------------

The items below were not checked, or rest on estimates.

* The SRAM model is typical only. Its timing at SS and FF is derated by 10%,
  and its power is the 4 mW a macro of the specification, so the figures
  that rest on it are estimates.
* DRC ran on the sign-off deck's windows, and marker classes that stock
  blocks of the kit also raise are not judged. LVS compared connectivity
  without device extraction.
* One clock net above the leaves runs 6.92 µm below M5, over the allowance
  for pin access (signoff/pending).
* No capture mode or test patterns, and no fault coverage.
* A top level's own drop, crosstalk between copies and the clock spine were
  not analysed.
