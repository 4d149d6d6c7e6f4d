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

**Status:** SIGNOFF PASS on the final layout of commit `e9f63ea`, in both
modes (28 checks, runs/signoff.rst). One project check fails: idle
standard-cell power reads 20.8% of the burst against 15%, on a netlist
synthesized before the RTL freeze, so the macro is not ready for hand-off
(see "Closed and open").

## Targets and results

Figures come from commit `e9f63ea`: the flow at 8 threads (`make final`)
and the whole sign-off of that layout (`signoff run signoff/skipper_dcp.toml`,
recorded in runs/signoff.csv), unless a row names another run. The layouts
of `cdd70a2` and `808a7f4` differ from it only by the delay buffers that the
routed ECO of `e9f63ea` put on the two reset nets. The RTL is frozen at
commit `9483a27`, and the core at 308.016 x 190.890 um.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | about 80,000 | 85,224 synthesized; 94,412 in the final netlist (scan, tree, repair and hold buffers; fill and taps aside) | sign-off size; `make vt_share_final` |
| Four-user burst | at most 135,000 cycles | 114,916 cycles | bench run `workload`, sign-off goal |
| Chain pass-through | exactly 3 cycles | 3 cycles | bench, every run |
| Setup at SS, 5% OCV, 22 ps | no negative slack | +19.0 ps on the registers in `func` (+152.5 ps at TT, +189.4 ps at FF); the scan head latches borrow and read 0.0 ps; +4.09 ns in `shift` | sign-off slack, runs/signoff.rst |
| Hold at SS and FF, 8 ps | no negative slack | +19.1 ps at SS, +3.0 ps at FF, both modes | sign-off slack |
| Utilization and outline | 62%, 1.6:1 | 61.36% at floorplan (cells with scan and SRAMs over the core); die 312.336 x 195.210 um, ratio 1.600 | floorplan check in CI |
| Insertion delay and skew at SS | 380 ps, 60 ps | 261.0 ps latest (251.2 mean), 20.6 ps skew on the routed tree; 311.4 ps and 26.0 ps on the tree as built; 18,122 sinks, SRAM clock pins included | `make clock_tree_routed` on the layout of `cdd70a2`, `make clock_tree` |
| Static IR drop | 3% per rail | 2.67% on VDD (18.7 mV), 2.52% on VSS, at 179.2 mW, fed at 22 bump points a rail | sign-off ir |
| Idle standard-cell power at TT | at most 15% of the burst | **20.8% (fails)**, 6.44 mW against 31.02 mW, on the synthesized netlist of 04fd07b | `make idle_power`; runs/idle_power.rst |
| SLVT share | at most 32% | 7.82% of the final netlist (LVT 17.6%, RVT 74.5%) | `make vt_share_final` |
| Routing and layout | signals on M2 to M7, clean | 0 router violations, 0 unrouted nets, 663,585 um of signal wire; DRC deck 0 violations (128 of 640 windows); LVS passed | `make check_routed`; sign-off routing, drc, lvs |
| Scan | eight balanced chains | 8 x 2,307 scan flops, 6 latches; shift test of the final netlist passes at both `pclk` offsets | `make scan_shift` on the final netlist of `cdd70a2`; runs/scan.rst |
| Final netlist against the RTL | equivalent | equivalent with `scan_en` at 0, the SRAMs compared at their pins; the synthesized netlist too | `make equiv_final`, `make equiv`; sign-off equiv, rtl |
| Gate-level bench | every run passes | all eight runs on the synthesized and the final netlist, from three random starts and from all ones | sign-off gatesim |
| Line and branch coverage | 90% | 99.67% of lines, 99.49% of branches, no exclusions | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 in control | sign-off mutants |
| Unknown control outputs after reset | none | none over three seeds | `make xcheck` |
| Liberty port timing | within 5 ps of flat STA | largest difference 0.79 ps at SS, 0.56 ps at TT, 0.44 ps at FF (resets and `scan_in` untimed in the views) | `make port_timing` on the layout of `808a7f4`; runs/views.rst |
| Two abutted copies | setup and hold met at SS and FF | across the abutment: setup 303.4 ps (views) and 307.5 ps (flat) at SS, hold 75.0 ps and 74.8 ps at FF; inside: setup 11.8 ps at SS, hold 8.0 ps at FF | `make pair_timing` on the layout of `808a7f4`; runs/views.rst |

## Closed and open

Closed: the specification, interface document, integration notes and design
review; the bit-exact reference model and its tests; the RTL, frozen at
commit `9483a27`; the self-checking testbench (eight runs); constraints for
both modes; synthesis with the fifteen unit clock gates alone; the floorplan
on the fixed core, power grid, scan swap, stitching of eight balanced chains
after global placement, placement, clock tree, global and detailed routing,
the routed ECO, fill, the GDS merge and the final views; the whole sign-off
of the final layout in both modes (SIGNOFF PASS); the project's checks:
floorplan, layout, routed layout, four-state, clock tree on the estimated and
the routed tree, Vt share, final equivalence, scan shift, Liberty port timing
and the two-copy check; the hand-off views.

Open: idle standard-cell power, which fails its 15% limit at
20.8% (listed in signoff/pending). The 2,208 falling-edge launch registers in
front of the SRAMs clock in every cycle with no enable, and the history unit
has no unit gate. Clocking those registers only when a bank access launches
is estimated to bring the ratio to about 10%. That RTL change, and a
measurement on the netlist of the frozen RTL and on the final netlist with
its parasitics, are still to come. The idle check takes about 70 minutes and
is not in CI.

## Known weaknesses

* Sign-off's mutant check passes its bars, with survivors that change no
  output, so that no test can catch them: the predictor's clock-gate enable
  with its `scale_valid` term inverted (another term keeps the gate open), the
  reset value of a history group's read-valid bit, and bank 9's address
  register loading while the bank is idle.
* The entry bits of a bank's word address are tested only where entries meet
  in bank 7. Stored data for every entry in every bank would take about 64
  transforms, far over the bench's time budget.
* No bench run raises `test_mode`, so the reset bypass is simulated only in
  the scan shift test of the netlist. Discarding a staged copy when `presetn`
  falls within about two core cycles of the core turning idle is never
  reached (a branch that coverage misses).
* The workload's burst runs on a history with one valid slot, so the activity
  that it gives for power understates a steady-state burst.
* A second Doppler path weaker than about 0.35 of the main one in amplitude is
  dropped by the dominance rule for peak 2, and a history with one valid slot
  gives predictions with no Doppler information (specification, section 4.5).
* The five latches at the heads of the scan chains borrow, so timing reports
  read a worst setup slack of 0.0 ps there. The registers' own worst setup is
  given in the table.
* Hold at FF has 3 ps of margin after the ECO, which repairs to a margin of
  0 ps. The flat two-copy check read 8.0 ps inside a copy.
* Placement moves lanes into the SRAM channels when the netlist changes, and
  the placed WNS has swung by about 50 ps between runs. A fence for the lanes
  in the center band is not in the flow.
* Clock nets are estimated on M5 during the tree, but the router uses M2 to
  M4 for much of them (half of the trunk length in the global-route trial).
  The routed tree meets its limits with 119 ps and 39 ps to spare.
* Synthesis picks mostly RVT cells (74.5% of the final netlist) with LVT flops
  and clock buffers, not an LVT base.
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

On a clean clone it takes about 30 minutes at 8 threads: the first run at
commit `e47d5b8` reached early sign-off in 17.6 minutes, and the rest ran in
22.3 minutes at `e9f63ea`, bench and mutants included again.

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
