# Skipper-DCP

Skipper-DCP is a Doppler channel predictor macro for a massive-MIMO baseband
SoC, in ASAP7 at 1.35 GHz. Each copy keeps the last sixteen soundings of four
users in sixteen `fakeram_256x128` SRAMs, applies a 16-tap window and a
zero-padded 64-point DFT to each of their 256 angle-delay bins, finds the two
dominant Doppler peaks, advances them to four horizons and merges the
predictions onto a chain that passes through eight abutted copies.

<img src="doc/images/placed.png" alt="Placed layout" width="420">

The placed layout at 10 lanes: banks 0 to 7 in the west block, 8 to 15 in
the east block, all upright, in face-to-face pairs around vertical channels.

**Status: not signed off.** The RTL, testbench and model are complete, and the
design is placed on its floorplan with its clock tree built and globally
routed. A scratch detailed route was clean. Scan stitching, detailed routing
in the flow, GDS and the full sign-off run are still open (see "Open" below).

## Targets and results

Figures come from a run of `make test` on a clean clone of commit `1c1901d`
(18 minutes) unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | about 80,000 | 72,077 synthesized, 78,251 placed (LANES = 10) | `make test`; trial synthesis in runs/trial_synthesis.rst |
| Four-user burst | at most 135,000 cycles | 114,916 cycles | bench run `workload` |
| Chain pass-through | exactly 3 cycles | 3 cycles | bench, every run |
| Setup at SS, placed, 5% OCV, 22 ps | -37 ps at placement, 0 at sign-off | WNS -16.2 ps, TNS -75.4 ps (7 endpoints in one lane) | `make timing`; runs/history_groups.rst |
| Hold at SS, placed, ideal clocks | no negative slack | +37.7 ps | same run |
| Utilization and outline | 62%, 1.6:1 | 61.96% at floorplan (62.81% placed), 1.600; core 302.832 x 187.650 um | floorplan check |
| SLVT share | at most 32% | 13.4% of synthesized cells | scripts/vt_share.py |
| Unknown control outputs after reset | none | none over three seeds | four-state check |
| Synthesized netlist against the RTL | equivalent | equivalent, 2,473 points in 53 s | `make equiv`; runs/equivalence.rst |
| Line and branch coverage | 90% | 99.7% lines, 99.3% branches | runs/first_signoff_checks.rst (8 lanes, commit 368c3a6) |
| Mutants | sign-off's bars | 28 of 30 (bar 85%), 17 of 20 in control (bar 70%) | sign-off mutant check, commit 858e5c1 |
| Global route | no overflow | 0 overflow against real tracks; setup +2.7 ps, hold +30.5 ps at SS; hold -1.6 ps at FF with both corners in one session (+6.5 ps with FF alone) | `make route`; runs/global_route_trial.rst |
| Detailed route (scratch run of the flow) | no violation, timing met | 0 router violations; SS setup +11.9 ps, SS hold +29.9 ps, FF hold +6.5 ps extracted | runs/global_route_trial.rst |
| Insertion delay and skew at SS | 380 ps, 60 ps | 329.6 ps latest (307.3 mean), 39.2 ps skew, SRAM clock pins included | `make clock_tree`; runs/clock_tree_trial.rst |
| Setup and hold at SS after the clock tree | no negative slack | WNS +12.0 ps, hold +31.5 ps (+10.1 ps at FF) | same run |
| Static IR drop | 3% per rail | not measured | |
| Idle standard-cell power at TT | 15% of the burst | not measured | |
| Liberty port timing, two-copy check | 5 ps; met at SS and FF | not measured | |

## Closed and open

Closed: the specification and interface document, the bit-exact reference
model and its tests, the full RTL, the self-checking testbench (eight runs,
passing in sign-off's bench, coverage and mutant checks), constraints for both
modes, synthesis, the floorplan, power grid, scan flop swap and placement,
early sign-off on the placed layout, the clock tree with its insertion and
skew check, and the floorplan, layout, four-state and Vt checks.

Open: scan stitching and the scan shift simulation, unit clock gates one level
below the root (synthesis makes fine gates 2 to 7 levels down), clock wires
held to M5 and above (half the tree runs on M2 to M4), detailed routing as a
flow stage, GDS, the full sign-off in both modes, IR drop, idle power, the hand-off views
(LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) with their model checks, and
the equivalence check of the scanned and placed netlists (the synthesized
netlist is proved equal to the RTL). The RTL is not frozen yet.

## Known weaknesses

* Sign-off's mutant check passes its bars (28 of 30, and 17 of 20 in
  control logic), with these survivors left. They change no output, so no
  test can catch them: the predictor's clock-gate enable with its `scale_valid`
  term inverted (another term keeps the gate open), the reset value of a
  history group's read-valid bit (one stray pulse after reset, while the
  loader's clock is stopped), and bank 9's address register loading while the
  bank is idle. Two lane mutants that the proof settles as equivalent on a
  quiet machine survive when its time runs out under load.
* The entry bits of a bank's word address are tested only where entries meet
  in bank 7. Stored data for every entry in every bank would take about 64
  transforms, far over the bench's time budget.
* Placement moves lanes into the SRAM channels when the RTL changes, and the
  placed WNS has swung by about 50 ps between runs. A fence for the lanes in
  the center band is not in the flow yet.
* Synthesis builds the test-mode bypass of the core reset synchronizer with a
  redundant term, so case analysis on `test_mode` does not cut the path from
  `rst_n`, and the core reset net is timed under its one-period bound.
* The workload's burst runs on a history with one valid slot, so the activity
  that it gives for power understates a steady-state burst.
* A second Doppler path weaker than about 0.35 of the main one in amplitude is
  dropped by the dominance rule for peak 2, and a history with one valid slot
  gives predictions with no Doppler information (specification, section 4.5).
* With a negative-edge register at the head of a scan chain, `scan_in` has no
  setup margin against its 5 ns budget in `shift`; the chains are not stitched
  yet.
* The `shift` mode's crossings have not been judged on a scan-inserted layout.
* Synthesis picks mostly RVT cells (about 68%) with LVT flops and clock
  buffers, not an LVT base.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface behaviour, design review |
| `model/` | Python reference model and its tests |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the SRAM simulation model |
| `tests/` | generator of the testbench's vectors, the vectors, the four-state bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pin, grid, scan, placement and check scripts and settings |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks (floorplan targets, Vt share) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The build needs OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 platform that
it ships, the tools listed in `tools/README.rst`, Verilator, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off and a
required tool. `build/` may be a link to a cache folder.

The test command, which CI runs, is

    make test

It runs the model tests, sign-off's lock, design, bench and mutant checks, the
four-state check, synthesis, floorplan and placement at full size, the
floorplan and layout checks, placed timing, early sign-off on the placed
layout, the clock tree with its insertion and skew check, global routing,
the Vt share check
and the equivalence check of the synthesized netlist against the RTL.
`make synth`, `make floorplan`, `make place`, `make cts` and `make route` run
single stages.
A stage is redone only when the content of its inputs changes.
