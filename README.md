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

**Status:** Release 1.0, from commit `f7acec3` and the layout of `f370fc1`. `make signoff` in a clean clone gave SIGNOFF PASS at the release bars, in both modes (29 checks, runs/signoff.rst), and every project check passed except the clock trunk's wire below M5 on one net, which signoff/pending lists as open. The RTL is frozen at commit `bd9b251`.

## Targets and results

Figures come from the layout of commit `f370fc1`, which later commits up to
the release leave unchanged as far as the layout's inputs go: the flow at 8
threads (`make final`) in a clean build folder, and the release run of
sign-off on it (`make signoff` in a clean clone of `c72cdbe`, fast-forwarded to the record of `f7acec3` before its record check), unless a
row names another run. The RTL is frozen at commit `bd9b251` (assertions
added at `9500e6e`, netlist unchanged), and the core at 308.016 x 190.890 um.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | about 80,000 | 85,995 synthesized; 95,953 placed in the final netlist (scan, both trees, repair and hold buffers; fill and taps aside) | sign-off size; `make vt_share_final` |
| Four-user burst | at most 135,000 cycles | 114,916 cycles, on one valid slot and on a full history alike | bench runs `workload` and `steady`, sign-off goal |
| Chain pass-through | exactly 3 cycles | 3 cycles | bench, every run |
| Setup at SS, 5% OCV, 22 ps | no negative slack | +11.5 ps on the registers in `func`; the scan head latches borrow and read 0.0 ps; in `shift` +4,065.1 ps at the APB input registers and +4,250.8 ps from `scan_en` | own STA session of `func.sdc` on the final layout; `make scan_enable`; sign-off slack |
| Hold at SS and FF, 8 ps | no negative slack | +15.9 ps at SS, +11.9 ps at TT, +9.0 ps at FF, both modes | sign-off slack |
| Utilization and outline | 62%, 1.6:1, die fixed at freeze | 62.00% at floorplan; die 312.336 x 195.210 um (60,971 um2), ratio 1.600 | floorplan check in CI; sign-off goal `die_area_um2` |
| Insertion delay and skew at SS | 380 ps, 60 ps | 275.8 ps latest (261.9 mean), 32.0 ps skew on the routed tree; 324.8 ps and 36.8 ps on the tree as built; 18,128 sinks, SRAM clock pins included | `make clock_tree_routed`, `make clock_tree` |
| Clock trunk on M5 to M7 | trunk nets above M4 but for pin access | 9,488.8 of 9,601.2 um of trunk wire on M5 to M7, all 163 trunk nets on the double-spacing rule; one net 6.92 um below M5 against 4.5 um (open) | `make clock_wire`; runs/clock_trunk.rst |
| Static IR drop | 3% per rail | 2.72% on VDD (19.0 mV), 2.66% on VSS (18.6 mV), at 181.1 mW in the steady burst (124.2 mW of it the SRAMs at 4 mW each), fed at 22 bump points a rail | sign-off ir |
| Idle standard-cell power at TT | at most 15% of the burst | 8.51% on the final netlist with its SPEF (4.95 mW against 58.13 mW), in the steady run's idle window and burst; 3.61% on the synthesized netlist | `make idle_power`; runs/steady_power.rst |
| SLVT share | at most 32% | 7.60% of the final netlist | `make vt_share_final` |
| Routing and layout | signals on M2 to M7, clean | 0 router violations, 0 unrouted nets, 662,257 um of signal wire; DRC deck 0 violations on 128 of 640 windows (113,712 markers in 14 rules that stock blocks break too, not judged); LVS passed | `make check_routed`; sign-off routing, drc, lvs |
| Scan | eight balanced chains | 4 x 2,308 and 4 x 2,307 scan flops; shift test of the final netlist passes at both `pclk` offsets; `scan_en` tree of 4 levels, largest fanout 32, 483.4 ps from pin to the latest enable pin at SS | `make scan_shift`, `make scan_enable`; runs/scan_enable.rst |
| Final netlist against the RTL | equivalent | equivalent with `scan_en` at 0, the two enable latches taken as transparent, the SRAMs compared at their pins; the synthesized netlist too | `make equiv_final`, `make equiv`; sign-off equiv, rtl |
| Gate-level bench | every run passes | all eight runs on the synthesized and the final netlist, from three random starts and from all ones | sign-off gatesim |
| Line and branch coverage | 90% | 99.675% of lines, 99.490% of branches, no exclusions | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 in control | sign-off mutants |
| Unknown control outputs after reset | none | none over three seeds | `make xcheck` |
| Liberty port timing | within 5 ps of flat STA | largest difference 0.57 ps over the functional and the shift views at SS, TT and FF (the shift views hold `scan_en`, see below) | `make port_timing`; runs/handoff_views.rst |
| Two abutted copies | setup and hold met at SS and FF | across the abutment: setup 278.5 ps (views) and 283.8 ps (flat) at SS, hold 83.2 ps and 82.9 ps at FF; inside: setup 11.6 ps at SS, hold 9.2 ps at FF | `make pair_timing` |

## Closed and open

Closed: the specification, interface document, integration notes, release
notes and design review; the bit-exact reference model and its tests; the
RTL, frozen at commit `bd9b251`; the self-checking testbench (eight runs,
and the steady run for power); constraints for both modes, with `scan_en`
timed from its pin in the shift mode; synthesis with the seventeen unit clock
gates alone; the floorplan on the fixed outline, power grid, scan swap,
stitching of eight balanced chains and a planned `scan_en` tree after global
placement, placement, clock tree with its trunk on M5 to M7, global and
detailed routing, the routed ECO, fill, the GDS merge and the final views;
the whole sign-off of the final layout in both modes at the release bars;
the project's checks; the hand-off views of both modes, the abstract check
and the hand-off package.

Open: one project check. `make clock_wire` fails on one clock net above the
leaves, which runs 6.92 um below M5 against an allowance of 4.5 um, and
signoff/pending lists it. The weaknesses below are known and not worked off.

## Known weaknesses

* Sign-off's mutant check passes its bars, with survivors that change no
  output, so that no test can catch them: the predictor's clock-gate enable
  with its `scale_valid` term inverted (another term keeps the gate open), a
  history group's read-valid bit set instead of cleared in reset (the stale
  pulse reaches the tap loader only while its gate is closed), and bank 9's
  address register loading while the bank is idle.
* The history gate's count of eight cycles rests on the bench and on
  assertions in the history unit that fail in every bench run of a copy with
  a count of six; no formal proof was run.
* The arithmetic run's count of staged and discarded commits rests on two
  exact timings of the commit handshake, and only the run that uses the
  counting step is counted. Word 63 of each bank is written by one of the two
  other entries in each step, alternately.
* No bench run raises `test_mode`, so the reset bypass is simulated only in
  the scan shift test of the netlist.
* The idle-power check runs the steady run, whose fill takes about 1.3 ms of
  simulated time, so it takes about two hours on a netlist and is not in CI.
* A second Doppler path weaker than about 0.35 of the main one in amplitude is
  dropped by the dominance rule for peak 2 (specification, section 4.5).
* The five latches at the heads of the scan chains borrow, so timing reports
  read a worst setup slack of 0.0 ps there. The registers' own worst setup is
  given in the table.
* Hold at FF has 9.0 ps of margin after the ECO, which repairs to a margin of
  0 ps.
* Placement moves lanes into the SRAM channels when the netlist changes. A
  fence for the lanes in the center band is not in the flow.
* One clock net above the leaves runs below M5 beyond its pin access
  (signoff/pending). A reroute in the ECO stage was not tried.
* The shift-mode views hold `scan_en` at 1, because the view writer gave its
  setup arc 484 ps looser than flat timing. The top takes the enable's timing
  from the macro's own shift-mode sign-off.
* The functional views leave the resets and `scan_in` untimed, and no view
  carries a derate. The abstract obstructs M1 to M9 over the whole outline,
  so the south pins are reached only across the edge.
* The static drop was judged at assumed bump positions, one a rail every
  50 um (integration notes, section 7). A top level that feeds the straps
  less densely must repeat the analysis.
* Capture cycles and test patterns are not simulated, since the
  specification has no capture mode. The shift mode's constraints time the
  capture paths at the tester's period, and sign-off now searches that mode
  for crossings.
* The planned `scan_en` tree with its two latches and the timed capture
  paths of the shift mode were added after the design review, and were not
  reviewed again.
* The functional constraints still carry the shift mode's fanout limit with a
  comment that repair builds the `scan_en` tree, which the planned tree now
  replaces.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface behaviour, integration notes, design review, pictures |
| `model/` | Python reference model and its tests |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the SRAM simulation model |
| `tests/` | generator of the testbench's vectors, the vectors, the four-state bench, the idle-power bench |
| `constraints/` | SDC for the `func` and `shift` modes, the views of both modes and the two-copy pair |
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
commit `e3a46e7`, of it 8 minutes in sign-off's mutant check. It was not
timed again for the release, whose longer arithmetic run makes the mutant
check slower.

It runs the model tests, sign-off's lock, design, bench, mutant and coverage
checks, the four-state check, the flow at full size from synthesis through
detailed routing, the ECO and the final views, the floorplan, layout and
routed-layout checks, placed timing, early sign-off on the placed layout, the
clock-tree check, the Vt share of the final netlist, and the equivalence of
the synthesized and the final netlists against the RTL. The routed-layout
check fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro, an unconnected supply, an unrouted net, a router violation
or negative slack that signoff/pending does not list.

`make signoff` builds the level to GDS, runs the whole sign-off at the
release bars (`signoff run signoff/skipper_dcp.toml --release`) and, beside
it, the project's own checks (idle power on the final netlist, four-state,
floorplan, clock tree on the estimated and the routed tree, clock wire,
`scan_en` tree, Vt share, final equivalence, port and two-copy timing and the
scan shift of the final netlist), and then writes the hand-off package
(`make handoff`) in `build/skipper_dcp-lanes10/handoff`. The package holds
GDS, LEF, the Liberty views of both modes at SS, TT and FF, the netlists,
SPEF, the SDC of each mode and the sign-off record, with a manifest of
SHA-256 sums, and is refused unless the sign-off of the same files passed.
A release run compares its figures with runs/signoff.csv and cannot write
it, so after a change of the layout `make signoff_record` writes the record
in a run of its own, to be committed before the release run.
`make synth`, `make floorplan`, `make
place`, `make cts`, `make route`, `make eco` and `make final` run single
stages. A stage is redone only when the content of its inputs changes, and
THREADS (8 by default) is one of them, since results repeat only at a fixed
thread count.
