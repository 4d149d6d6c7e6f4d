# Skipper-DCP

Skipper-DCP is a Doppler channel predictor macro for a massive-MIMO baseband
SoC, in ASAP7 at 1.35 GHz. Each copy keeps the last sixteen soundings of four
users in sixteen `fakeram_256x128` SRAMs, applies a 16-tap window and a
zero-padded 64-point DFT to each of their 256 angle-delay bins, finds the two
dominant Doppler peaks, advances them to four horizons and merges the
predictions onto a chain that passes through eight abutted copies.

<img src="doc/images/routed.png" alt="Routed layout" width="420">

The routed macro at 10 lanes: banks 0 to 7 in the west block, 8 to 15 in the
east block, all upright, in face-to-face pairs around vertical channels, with
the logic in the center band.

**Status:** SIGNOFF PASS on the final layout of commit `04ec047`, in both
modes (28 checks, runs/signoff.rst), and every project check passes, idle
standard-cell power included (11.18% of the burst on the final netlist,
against 15%). The RTL is frozen at commit `bd9b251`. Nothing is listed in
signoff/pending.

## Targets and results

Figures come from commit `04ec047`: the flow at 8 threads (`make final`) in
a clean build folder, and the whole sign-off of that layout (`signoff run
signoff/skipper_dcp.toml`, recorded in runs/signoff.csv), unless a row names
another run. The build of `629fbfb` gave the same synthesized netlist, final
DEF, final netlist and SPEF byte for byte, so its idle-power run on the final
netlist stands for this layout.
The RTL is frozen at commit `bd9b251`, and the core at 308.016 x 190.890 um.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | about 80,000 | 85,995 synthesized; 94,380 in the final netlist (scan, tree, repair and hold buffers; fill and taps aside) | sign-off size; `make vt_share_final` |
| Four-user burst | at most 135,000 cycles | 114,916 cycles | bench run `workload`, sign-off goal |
| Chain pass-through | exactly 3 cycles | 3 cycles | bench, every run |
| Setup at SS, 5% OCV, 22 ps | no negative slack | +18.0 ps on the registers in `func` (+135.4 ps at TT, +175.2 ps at FF); the scan head latches borrow and read 0.0 ps; +4.07 ns in `shift` | sign-off slack, runs/signoff.rst |
| Hold at SS and FF, 8 ps | no negative slack | +24.6 ps at SS, +7.8 ps at FF, both modes | sign-off slack |
| Utilization and outline | 62%, 1.6:1 | 62.00% at floorplan (cells with scan and SRAMs over the core); die 312.336 x 195.210 um, ratio 1.600 | floorplan check in CI |
| Insertion delay and skew at SS | 380 ps, 60 ps | 284.6 ps latest (273.9 mean), 31.5 ps skew on the routed tree; 332.9 ps and 29.9 ps on the tree as built; 18,126 sinks, SRAM clock pins included | `make clock_tree_routed`, `make clock_tree` |
| Static IR drop | 3% per rail | 2.49% on VDD (17.5 mV), 2.36% on VSS, at 167.1 mW, fed at 22 bump points a rail | sign-off ir |
| Idle standard-cell power at TT | at most 15% of the burst | 11.18% on the final netlist with its SPEF (4.91 mW against 43.90 mW); 4.75% on the synthesized netlist | `make idle_power` on the build of `629fbfb` and of `04ec047`; runs/history_gate.rst |
| SLVT share | at most 32% | 7.44% of the final netlist | `make vt_share_final` |
| Routing and layout | signals on M2 to M7, clean | 0 router violations, 0 unrouted nets, 660,101 um of signal wire; DRC deck 0 violations on 128 of 640 windows (112,827 markers in 13 rules that stock blocks break too, not judged); LVS passed | `make check_routed`; sign-off routing, drc, lvs |
| Scan | eight balanced chains | 4 x 2,308 and 4 x 2,307 scan flops, 6 latches; shift test of the final netlist passes at both `pclk` offsets; largest `scan_en` fanout 64 | `make scan_shift` on the final netlist; runs/history_gate.rst, runs/scan.rst |
| Final netlist against the RTL | equivalent | equivalent with `scan_en` at 0, the SRAMs compared at their pins; the synthesized netlist too | `make equiv_final`, `make equiv`; sign-off equiv, rtl |
| Gate-level bench | every run passes | all eight runs on the synthesized and the final netlist, from three random starts and from all ones | sign-off gatesim |
| Line and branch coverage | 90% | 99.675% of lines, 99.490% of branches, no exclusions | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 in control | sign-off mutants |
| Unknown control outputs after reset | none | none over three seeds | `make xcheck` |
| Liberty port timing | within 5 ps of flat STA | largest difference 0.57 ps at SS, 0.55 ps at TT, 0.41 ps at FF (resets and `scan_in` untimed in the views) | `make port_timing`; runs/history_gate.rst |
| Two abutted copies | setup and hold met at SS and FF | across the abutment: setup 276.4 ps (views) and 281.4 ps (flat) at SS, hold 82.0 ps and 81.8 ps at FF; inside: setup 12.2 ps at SS, hold 8.6 ps at FF | `make pair_timing`; runs/history_gate.rst |

## Closed and open

Closed: the specification, interface document, integration notes and design
review; the bit-exact reference model and its tests; the RTL, frozen at
commit `bd9b251` after the history and configuration gates that the first
idle-power run called for; the self-checking testbench (eight runs);
constraints for both modes; synthesis with the seventeen unit clock gates
alone; the floorplan on the fixed core, power grid, scan swap, stitching of
eight balanced chains after global placement, placement, clock tree, global
and detailed routing, the routed ECO, fill, the GDS merge and the final
views; the whole sign-off of the final layout in both modes (SIGNOFF PASS);
the project's checks: floorplan, layout, routed layout, four-state, clock
tree on the estimated and the routed tree, Vt share, final equivalence, scan
shift, Liberty port timing, the two-copy check and idle power; the hand-off
views.

Open: nothing is failing. The weaknesses below are known and not worked
off. The idle-power check takes about 90 minutes on the final netlist and is
not in CI.

## Known weaknesses

* Sign-off's mutant check passes its bars, with survivors that change no
  output, so that no test can catch them: the predictor's clock-gate enable
  with its `scale_valid` term inverted (another term keeps the gate open), a
  history group's read-valid bit set instead of cleared in reset (the stale
  pulse reaches the tap loader only while its gate is closed), and bank 9's
  address register loading while the bank is idle. A lane's gate enable
  stuck at 1 is proved equivalent only within the proof's time limit, and
  survived once on a loaded machine.
* The history gate's count of eight cycles rests on the bench, which fails
  at six and passes at seven, and on the reasoning in the RTL; no formal
  proof was run. Coverage misses its hold branch, reached only in scan
  shift.
* The arithmetic run sweeps a reset across the staging of a commit, and only
  branch coverage shows that the discard happens (3 of the 16 steps). Its
  timing is tied to a 10-lane transform, so at 8 lanes it would stage no copy
  and stop testing the discard without failing. Word 63 of each bank (bins
  252 to 255) is not written by the other entries.
* No bench run raises `test_mode`, so the reset bypass is simulated only in
  the scan shift test of the netlist.
* The workload's burst runs on a history with one valid slot, so the activity
  that it gives for power understates a steady-state burst. The final
  netlist's power report gives no split by unit, since its cell names no
  longer carry the units.
* A second Doppler path weaker than about 0.35 of the main one in amplitude is
  dropped by the dominance rule for peak 2, and a history with one valid slot
  gives predictions with no Doppler information (specification, section 4.5).
* The five latches at the heads of the scan chains borrow, so timing reports
  read a worst setup slack of 0.0 ps there. The registers' own worst setup is
  given in the table.
* Hold at FF has 7.8 ps of margin after the ECO, which repairs to a margin of
  0 ps. The flat two-copy check read 8.6 ps inside a copy.
* Placement moves lanes into the SRAM channels when the netlist changes, and
  the placed WNS has swung by about 50 ps between runs. A fence for the lanes
  in the center band is not in the flow.
* Clock nets are estimated on M5 during the tree, but the router uses M2 to
  M4 for much of them (half of the trunk length in the global-route trial).
  The routed tree meets its limits with 95 ps and 28 ps to spare.
* The `scan_en` tree that repair builds is 23 levels deep, with its largest
  fanout at the limit of 64. Neither mode times it, since both hold
  `scan_en` by case analysis.
* Synthesis picks mostly RVT cells with LVT flops and clock buffers, not an
  LVT base.
* The Liberty views leave the resets and `scan_in` untimed, and carry no
  derate. The abstract obstructs M1 to M9 over the whole outline.
* The static drop was judged at assumed bump positions, one a rail every
  50 um (integration notes, section 3). A top level that feeds the straps
  less densely must repeat the analysis.
* Sign-off does not search the shift mode for crossings, and the shift
  constraints leave out hold into `D` pins between the clocks, since every
  flop takes its scan input. Capture cycles and test patterns are not
  covered, since the specification has no capture mode.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface behaviour, integration notes, design review, pictures |
| `model/` | Python reference model and its tests |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the SRAM simulation model |
| `tests/` | generator of the testbench's vectors, the vectors, the four-state bench, the idle-power bench |
| `constraints/` | SDC for the `func` and `shift` modes, the views and the two-copy pair |
| `flow/` | floorplan, pin, grid, scan, placement, clock-tree, route, ECO, final and view scripts and settings |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks: floorplan targets, layout, clock tree, Vt share, routed layout, scan shift, port and two-copy timing, idle power |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |

## Building and testing

The build needs OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 platform that
it ships, the tools listed in `tools/README.rst`, Verilator, KLayout, Python 3
with pytest, and the `signoff` command, which is the project's sign-off and a
required tool. `build/` may be a link to a cache folder.

The test command, which CI runs, is

    make test

On a clean clone with an empty `HOME` it took 19.1 minutes at 8 threads at
commit `e3a46e7`, of it 8 minutes in sign-off's mutant check.

It runs the model tests, sign-off's lock, design, bench, mutant and coverage
checks, the four-state check, the flow at full size from synthesis through
detailed routing, the ECO and the final views, the floorplan, layout and
routed-layout checks, placed timing, early sign-off on the placed layout, the
clock-tree check, the Vt share of the final netlist, and the equivalence of
the synthesized and the final netlists against the RTL. The routed-layout
check fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro, an unconnected supply, an unrouted net, a router violation
or negative slack that signoff/pending does not list.

`make signoff` builds the level to GDS, runs the whole sign-off and then the
project's own checks (four-state, floorplan, clock tree on the estimated and
the routed tree, Vt share, final equivalence, port and two-copy timing, idle
power and the scan shift of the final netlist). `make handoff` gathers the
GDS, LEF, the Liberty views at SS, TT and FF, the netlists, SPEF and SDC in
`build/skipper_dcp-lanes10/handoff`. `make synth`, `make floorplan`, `make
place`, `make cts`, `make route`, `make eco` and `make final` run single
stages. A stage is redone only when the content of its inputs changes, and
THREADS (8 by default) is one of them, since results repeat only at a fixed
thread count.
