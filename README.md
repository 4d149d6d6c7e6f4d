# Skipper-DCP

Skipper-DCP is a Doppler channel predictor macro for a massive-MIMO baseband
SoC, in ASAP7, in two grades: 1.35 GHz (release 1.1.1) and 1.5 GHz (release
2.0.1), on one RTL, outline and set of pins, and a low-power version of each
grade that gates each SRAM's clock (release 2.1.1 at 1.35 GHz, release 2.2.1
at 1.5 GHz), on the same outline and pins. Release 2.3.1 adds a saturation
status to release 2.1.1. Each copy keeps the last sixteen soundings of four
users in sixteen `fakeram_256x128` SRAMs, applies a 16-tap window and a
zero-padded 64-point DFT to each of their 256 angle-delay bins, finds the
two dominant Doppler peaks, advances them to four horizons and merges the
predictions onto a chain that passes through eight abutted copies.

<img src="doc/images/routed_1500_lp.png" alt="Routed layout of the low-power 1.5 GHz grade" width="420">

The routed macro of release 2.2.1, the low-power 1.5 GHz grade, at 10 lanes:
banks 0 to 7 in the west block, 8 to 15 in the east block, all upright, in
face-to-face pairs around vertical channels, with the logic in the center
band. The layouts of releases 1.1.1, 2.0.1, 2.1.1 and 2.3.1 are
doc/images/routed.png, routed_1500.png, routed_lp.png and routed_lp_eco2.png.

**Status:**

Releases 1.1.1, 2.0.1, 2.1.1, 2.2.1 and 2.3.1 are releases 1.1 to 2.3 on
the RTL of commit `a448a9a`, which mends six rules at the ports: the chain
output valids and `apb_pready` fall as their resets assert, STATUS shows no
flag with CORE_UP 0, the status handshake runs through `presetn`, a commit
lands within one transform whatever soundings arrive, and an entry that a
commit shadows or uncovers restarts its history (specification, sections 7
and 8.2; interface document, sections 3 and 4). Each was laid out again by a
full run, release 1.1.1 with ECO 1 on top as before and release 2.3.1 with
release 2.1's settings instead of ECO 2 on release 2.1's database.

* Release 1.1.1, the 1.35 GHz grade: the steps of `make signoff` (`GRADE=1350`, ECO 1 layout, `signoff/skipper_dcp_eco1.toml`), run one by one (sign-off, project checks, hand-off) in a clean clone of `6683f51`, fast-forwarded to `cac99dd` before the release run, gave SIGNOFF PASS at the release bars (30 checks; runs/reports/signoff_summary_eco1.txt), all 15 project checks passed on the same layout, and the package of 28 files in `build/skipper_dcp-lanes10-eco1/handoff` was marked signed off (runs/reports/handoff_manifest_eco1.txt).
* Release 2.0.1, the 1.5 GHz grade: the steps of `make GRADE=1500 signoff` (`signoff/skipper_dcp_1500.toml`), run one by one (sign-off, project checks, hand-off) in a clean clone of `6683f51`, fast-forwarded to `cac99dd` before the release run, gave SIGNOFF PASS at the release bars (30 checks; runs/reports/signoff_summary_1500.txt), all 16 project checks passed on the same layout, and the package of 28 files in `build/skipper_dcp_1500-lanes10/handoff` was marked signed off (runs/reports/handoff_manifest_1500.txt).
* Release 2.1.1, the low-power revision: `make GRADE=lp signoff` (`signoff/skipper_dcp_lp.toml`) in the same clone, fast-forwarded to `7f352cf` before the run, gave SIGNOFF PASS at the release bars (30 checks; runs/reports/signoff_summary_lp.txt), all 17 project checks passed on the same layout, and the package of 28 files in `build/skipper_dcp_lp-lanes10/handoff` was marked signed off (runs/reports/handoff_manifest_lp.txt).
* Release 2.2.1, the low-power 1.5 GHz grade: `make GRADE=1500lp signoff` (`signoff/skipper_dcp_1500_lp.toml`) in the same clone, fast-forwarded to `7f352cf` before the run, gave SIGNOFF PASS at the release bars (30 checks; runs/reports/signoff_summary_1500_lp.txt), all 18 project checks passed on the same layout, and the package of 28 files in `build/skipper_dcp_1500_lp-lanes10/handoff` was marked signed off (runs/reports/handoff_manifest_1500_lp.txt).
* Release 2.3.1, the saturation status level: the steps of `make GRADE=lpeco2 signoff` (`signoff/skipper_dcp_lp_eco2.toml`), run one by one (sign-off, project checks, hand-off) in a clean clone of `6683f51`, fast-forwarded to `cac99dd` before the release run, gave SIGNOFF PASS at the release bars (31 checks; runs/reports/signoff_summary_lp_eco2.txt), all 18 project checks passed on the same layout, and the package of 28 files in `build/skipper_dcp_lp_eco2-lanes10/handoff` was marked signed off (runs/reports/handoff_manifest_lp_eco2.txt).

Releases 1.1 (`2b3e933`), 2.0 (`52f5c9b`), 2.1 (`780e013`), 2.2 (`cab701b`)
and 2.3 (`1d2f856`) do not carry the mend. Each was signed off at its own
commit (runs/signoff.rst, runs/eco2.rst) and rebuilds from that commit, not
from this checkout, whose RTL differs; their hash files stay in runs/.
signoff/pending is empty.

## Targets and results

Figures come from the release runs named under Status, on layouts that
`make` rebuilds at 8 threads from commit `6683f51` byte for byte
(runs/release_*.sha256), unless a row names another run. Setup is held to
the grade's period, 740.7 ps at 1.35 GHz and 666.6 ps at 1.5 GHz, with 5%
OCV and 22 ps of uncertainty, hold to 8 ps. Releases 2.0.1 to 2.3.1 keep the
outline, signal pins, pin order and M9 straps of release 1.1.1 (sign-off
frozen, 0 changes, and `make GRADE=... abstract_compare`). The RTL of every
release is `rtl/` at commit `a448a9a`, with the patches of `revision/` and
`eco/` applied to copies for the low-power versions and the saturation level
(runs/port_faults.rst).

| Target | Limit | 1.1.1 (1.35 GHz) | 2.0.1 (1.5 GHz) | 2.1.1 (low power) | 2.2.1 (low power, 1.5 GHz) | 2.3.1 (saturation) | Run |
|---|---|---|---|---|---|---|---|
| Standard cells | about 80,000, ceiling 160,000 | 86,829 synthesized, 97,286 in the final netlist | 89,546 synthesized, 100,113 in the final netlist | 86,654 synthesized, 97,920 in the final netlist | 89,718 synthesized, 100,326 in the final netlist | 87,616 synthesized, 98,349 in the final netlist | sign-off size; `vt_share_final` |
| Four-user burst | at most 135,000 cycles | 114,916 cycles | 114,916 cycles | 114,916 cycles | 114,916 cycles | 114,916 cycles | bench, sign-off goal |
| Chain pass-through | exactly 3 cycles | 3 cycles | 3 cycles | 3 cycles | 3 cycles | 3 cycles | bench, every run |
| Setup inside a copy at SS | no negative slack | +9.9 ps | +12.5 ps | +13.0 ps | +1.3 ps | +10.5 ps | `pair_timing` (flat); sign-off slack reads 0.0 ps at the borrowing scan head latches |
| Hold at SS / TT / FF, 8 ps | no negative slack | +19.8 / +12.7 / +7.3 ps | +25.5 / +15.1 / +6.1 ps | +20.3 / +15.7 / +10.1 ps | +25.3 / +15.1 / +9.0 ps | +21.3 / +13.9 / +8.9 ps | sign-off slack, both modes |
| Insertion delay and skew at SS | 380 ps, 60 ps, SRAM pins included | 292.7 ps, 32.4 ps routed (338.7 and 35.5 ps as built) | 289.8 ps, 33.2 ps routed (333.6 and 36.0 ps as built) | 291.0 ps, 31.1 ps routed (332.1 and 34.5 ps as built) | 286.3 ps, 29.6 ps routed (330.9 and 31.3 ps as built) | 301.3 ps, 38.5 ps routed (341.7 and 39.9 ps as built) | `clock_tree_routed`, `clock_tree` |
| Clock trunk on M5 to M7 | but for pin access, 1.5 um a pin | 82.6 um below M5 on 144 nets | 43.2 um below M5 on 158 nets | 35.6 um below M5 on 171 nets | 42.3 um below M5 on 148 nets | 37.4 um below M5 on 184 nets | `clock_wire` |
| Steady-burst power at TT | 135 mW (2.1.1, 2.3.1), 140 mW (2.2.1) | 180.6 mW | 195.6 mW | 122.8 mW | 130.5 mW | 122.9 mW | sign-off power (SRAMs 4 mW each, estimate) |
| Static IR drop | 3% per rail | 2.70% on VDD, 2.56% on VSS | 2.64% on VDD, 2.45% on VSS | 1.95% on VDD, 1.96% on VSS | 1.77% on VDD, 1.69% on VSS | 1.92% on VDD, 1.95% on VSS | sign-off ir |
| Idle power at TT | standard cells at most 15% of the burst; whole macro at most 10 mW (low power) | 8.71% | 9.10% | 8.07%, whole macro 6.694 mW | 8.33%, whole macro 7.494 mW | 8.28%, whole macro 6.820 mW | `idle_power` |
| SLVT share | at most 32% | 7.10% | 12.89% | 8.01% | 11.10% | 7.15% | `vt_share_final` |
| Routing | signals on M2 to M7, clean | 0 router violations, 699,882 um, 944,824 vias | 0 router violations, 701,857 um, 962,654 vias | 0 router violations, 665,781 um, 944,368 vias | 0 router violations, 707,447 um, 973,123 vias | 0 router violations, 679,750 um, 947,842 vias | sign-off routing; `check_routed` |
| DRC and LVS | no class beyond a stock block | DRC and LVS passed | DRC and LVS passed | DRC and LVS passed | DRC and LVS passed | DRC and LVS passed | sign-off drc, lvs |
| Scan | eight chains | 18,457 flops, 2,307 or 2,308 a chain | 18,457 flops, 2,307 or 2,308 a chain | 18,457 flops, 2,307 or 2,308 a chain | 18,457 flops, 2,307 or 2,308 a chain | 18,470 flops, 2,308 or 2,309 a chain | `scan_shift`, `scan_enable` |
| scan_en tree at SS | half a period to the falling-edge flops | 509.1 ps deep, 2 latches | 522.9 ps deep, 2 latches | 457.4 ps deep, 3 latches | 528.5 ps deep, 3 latches | 477.2 ps deep, 3 latches | `scan_enable` |
| Final netlist against the RTL | equivalent | equivalent | equivalent | equivalent | equivalent | equivalent | `equiv_final`; sign-off equiv, rtl |
| Gate-level bench, coverage, mutants | every run; 90%; 85% and 70% | every run on both netlists; 99.68% of lines, 99.50% of branches; 29 of 30 and 18 of 20 (control) mutants | every run on both netlists; 99.68% of lines, 99.50% of branches; 29 of 30 and 18 of 20 (control) mutants | every run on both netlists; 99.68% of lines, 99.50% of branches; 29 of 30 and 18 of 20 (control) mutants | every run on both netlists; 99.68% of lines, 99.50% of branches; 29 of 30 and 17 of 20 (control) mutants | every run on both netlists; 99.68% of lines, 99.50% of branches; 29 of 30 and 18 of 20 (control) mutants | sign-off gatesim, coverage, mutants |
| Liberty port timing | within 5 ps of flat STA | 0.61 ps | 0.78 ps | 0.63 ps | 0.74 ps | 0.68 ps | `port_timing` |
| Two abutted copies, across the abutment | setup at SS and hold at FF met | setup 255.8 / 258.8 ps, hold 86.8 / 85.4 ps (views / flat) | setup 251.6 / 256.5 ps, hold 67.0 / 67.1 ps (views / flat) | setup 250.0 / 251.9 ps, hold 89.0 / 87.3 ps (views / flat) | setup 235.0 / 244.0 ps, hold 74.9 / 73.9 ps (views / flat) | setup 233.0 / 235.2 ps, hold 92.7 / 91.2 ps (views / flat) | `pair_timing` |

## Closed and open

Closed: the specification, interface document, integration notes, release
notes and design review (rows R1 to K5); the bit-exact reference model and
its tests; the RTL and its patches for the low-power versions and the
saturation status; the self-checking testbench (eleven runs, twelve with
the saturation case, and the steady run for power), with one check for each
of the port rules that commit `a448a9a` mends; constraints for both modes;
synthesis, the floorplan on the fixed outline, power grid, scan swap,
stitching of eight balanced chains and the planned `scan_en` tree,
placement, clock tree, global and detailed routing, the routed repair, fill,
the GDS merge and the final views of every grade; ECO 1's metal-only reroute
of the clock nets that feed the gates on the 1.35 GHz grade; the project's
checks; the hand-off views of both modes, the abstract check, plain SDC for
each mode and the hand-off package; the release hashes of releases 1.1.1 to
2.3.1 in CI. Every release, 1.1.1 to 2.3.1, is signed off: SIGNOFF PASS at
the release bars on its layout, every project check passed and its package
is marked signed off.

Open: CI of this line-up (five grade lines and five release hashes) passed
in 64.4 minutes at `7f352cf`, over the 30 minutes that it aims at, because
each of the five levels is built at full size through detailed routing. The
weaknesses below are known and not worked off.

## Known weaknesses

* A bank gate that stayed open would change only power, so the bench and the
  mutants cannot see it. The bank clock activity check counts the clock
  edges of the steady run alone, on the final netlist, and is not in CI.
  The bank edge check of releases 2.2.1 and 2.3.1 covers the testbench's runs, but
  it is a project check of the release run and is not in CI either.
* The testbench passed on a netlist copy in which bank 3 lost all 1,024 of
  its accesses in the workload run (its gate's clock behind two latches),
  so a lost SRAM access is seen only by the bank edge check, not by the
  bench.
* In the netlist simulator a chain of buffers ahead of a bank gate's clock
  never loses the race with the channel register (up to 30 were tried), so
  the edge check was seen failing on a late clock only with latches ahead of
  the gate. It guards held-open, stuck and unknown gates and a sequential
  element on the gate's clock, and cannot see a race that only delays
  would show.
* In release 2.2.1 the first capture cycle after a scan shift can give an
  SRAM an edge with its chip enable low or withhold one with it set
  (interface document, section 5). No scan result changes, and no bench run
  raises `scan_en`, so the edge check does not cover it.
* Release 2.1.1's bank gates keep 55.1 ps of enable setup at SS at worst
  (release 2.1: 34.7 ps), because the tree clocks the gate about a gate's
  delay before the register that launches its enable. Release 2.2.1 takes
  the enable from the channel register (350.2 ps); release 2.2's trial with
  release 2.1's enable met by 34.8 ps routed, not the planned −2 ps
  (runs/grade_1500_lp.rst).
* Release 2.2.1's margins are small: 1.3 ps of setup inside a copy at SS
  in the flat two-copy timing (release 2.2: 3.7 ps). Its routed repair works
  to 15 ps of hold on the kept `scan_en` latch, a figure that rests on one
  comparison on release 2.2's layout (8.1 ps in the repair against 3.9 ps
  by sign-off). The center `scan_en` region buffer is split in the routed
  repair and not in the tree's own step, since a split during placement
  moved the placement and left the predictor 4.2 ps short.
* The revision's routed repair works to 8 ps of hold, since the flow's
  extraction reads hold up to 3 ps better than sign-off's on release 2.0's
  endpoints. That bound rests on one layout (runs/bank_gate_closure.rst).
  Releases 1.1.1 and 2.0.1 keep the old order in their repair, so their
  port budgets count from a register chosen before the wires are read.
* The flat pair check adds the router's delay for gate inputs that switch
  together, which follows the instance name, so figures inside a copy can
  read worse than the copy alone (7.7 ps on one path of release 2.0), and
  the copies' port wires are lumped (runs/views.rst, sections 6 and 7).

* Sign-off's mutant check passes its bars, with survivors that change no
  output, so that no test can catch them: the predictor's clock-gate enable
  with its `scale_valid` term inverted (another term keeps the gate open), a
  history group's read-valid bit set instead of cleared in reset (the stale
  pulse reaches the tap loader only while its gate is closed), and bank 9's
  address register loading while the bank is idle.
  In release 2.2.1's run a fourth control mutant survived, lane 4's
  `twid_valid` stuck at 1, which the same draw in release 2.1.1's run
  proved equivalent: it keeps the lane's valid chain and clock gate on, and
  the first tap of each round reloads the sum, so only power changes.
* The history gate's count of eight cycles rests on the bench and on
  assertions in the history unit that fail in every bench run of a copy with
  a count of six; no formal proof was run.
* The arithmetic run's count of staged and discarded commits rests on two
  exact timings of the commit handshake, and only the run that uses the
  counting step is counted. Word 63 of each bank is written by one of the two
  other entries in each step, alternately.
* No bench run raises or lowers `test_mode`, so the reset bypass is simulated
  only in the scan shift test of the netlist, and the rules for leaving test
  (interface document, section 5) rest on the document alone.
* The idle-power check runs the steady run, whose fill takes about 1.3 ms of
  simulated time, so it takes one to two hours on a netlist (about one in
  the release 1.1 and 2.2 runs) and is not in CI, for any build.
* The equivalence checks hold `scan_en` at 0, so the chains rest on the
  shift simulation and the static chain rules alone.
* The chain output valids and `apb_pready` clear asynchronously as their
  resets assert, so they are set-reset flops off the chains, like the reset
  synchronizers: 18,457 scan flops on every grade (18,470 with the
  saturation flags) against 18,460 before. A reset asserted inside the setup and hold window of the edge
  that samples one of them, or CORE_UP, can be taken at that edge or the
  next (design review, K5).
* The reset checks of the port_resets run sample the outputs at a few
  instants: the chain valids 10 ps after the fall of `rst_n` and 20 ps
  before the next edge, for one assertion 300 ps after an edge, and
  `apb_pready` for one assertion 2 ns into the access phase. The power-up
  check can fail only from the all-ones start of that run. Its OVERRUN
  checks take the flag time from the RTL's ingest pipeline, not from a
  port.
* The commit bound's trial steps the COMMIT write in whole `pclk` periods,
  so its worst trial reaches 29,068 cycles against the 29,260 that the
  watch allows (29,091 cycles and 80 ns), and a regression of up to about
  190 cycles would pass. The bound's one cycle per upstream prediction beat
  is reasoned, not run, and the worst-case trial's commit changes no entry.
  A pending transform that runs under a new copy is tested with a changed
  map only, not with a changed GAIN or window.
* Only one of the saturation run's two read trials after a core reset
  catches the mutant that leaves SATURATED uncleared, depending on the
  phase of `clk` to `pclk` at the release.
* The saturation level is laid out by a full run and has no spare cells.
  Release 2.3's ECO layout (commit `1d2f856`) had 40 spare groups for a
  metal-only fix.
* A second Doppler path weaker than about 0.35 of the main one in amplitude is
  dropped by the dominance rule for peak 2 (specification, section 4.5).
* The five latches at the heads of the scan chains borrow, so timing reports
  and sign-off read a worst setup slack of 0.0 ps there. The registers' own
  worst setup comes from `make path_classes`, which is a report and not a
  check.
* Release 1.1.1's hold at FF has 7.3 ps of margin (release 1.1: 9.0 ps),
  since the routed repair of the 1.35 GHz grade works to a margin of 0 ps.
  The 1.5 GHz grade's repair works to 5 ps.
* The 1.35 GHz grade's flow still gives the nets that feed the clock gates
  no layer range, and ECO 1 mends its routed layout. The 1.5 GHz grade sets
  the range before global route (`CLOCK_TRUNK_RANGE`), and the 1.35 GHz grade
  keeps release 1.1's flow.
* The lane fence holds the lanes during global placement only. It is lifted
  before the placement repair, because the legalizer kept the clock tree's
  buffers out of it and doubled the skew. The 1.35 GHz grade has no fence.
* The 1.5 GHz grade's hold at FF is 6.1 ps by sign-off in release 2.0.1
  (2.1 ps in release 2.0, 5 ps below what its routed repair read, because
  the repair chose the port budgets' reference register before reading the
  wires). Setup inside a copy in the flat two-copy timing includes the
  router's joint-switching adder (runs/views.rst, section 6). Its lane
  fence moved 82 falling-edge launch registers of the banks next to the band
  into the band's x range, which gave the `scan_en` tree a third latch.
* The 1.5 GHz grade's center straps alone moved the worst drop by less than
  the difference between two builds, since the worst points lay outside the
  band. Straps across the whole core took 0.4 points off in a build without
  the lane fence, but were not signed off (runs/grade_grid.rst).
* A row that mixes the two grades is not supported and was not timed: both
  carry the cell name `skipper_dcp`, and the two-copy check covers two copies
  of one grade (design review, H2 and H3).
* The SRAM's 10% derate applies to its delays and not to its setup and hold
  checks. The SRAM input hops keep 42.4 ps of setup at SS in the 1.5 GHz
  grade, of which the derate would take 5 ps (design review, H8).
* The 1.5 GHz grade's levers were taken in the plan's order, but the flow's
  repair sizes cells and swaps Vt in one pass, so the effect of SLVT is not
  measured apart from sizing (runs/grade_levers.rst, section 6).
* The functional views leave the resets and `scan_in` untimed, and no view
  carries a derate. The abstract obstructs M1 to M9 over the whole outline,
  so the south pins are reached only across the edge.
* The hand-off SDC names a reference register for each clock, which differs
  between SS and FF, so each mode comes as one file per corner.
* The static drop of both grades was judged at assumed bump positions, one a
  rail every 50 um (integration notes, section 7), with each SRAM taken as
  4 mW. A top level that feeds the straps
  less densely must repeat the analysis.
* Capture cycles and test patterns are not simulated, since the
  specification has no capture mode. The shift mode's constraints time the
  capture paths at the tester's period with the tester's clocks aligned
  within 8 ps, and sign-off searches that mode for crossings.
* The functional constraints still carry the shift mode's fanout limit with a
  comment that repair builds the `scan_en` tree, which the planned tree now
  replaces. They are an input of the released layout and stay as they are.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface behaviour, integration notes, design review, pictures |
| `model/` | Python reference model and its tests |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the SRAM simulation model |
| `tests/` | generator of the testbench's vectors, the vectors, the four-state bench, the idle-power bench |
| `constraints/` | SDC for the `func` and `shift` modes, the views of both modes and the two-copy pair |
| `flow/` | floorplan, pin, grid, scan, placement, clock-tree, route, routed repair, final and view scripts and settings |
| `eco/` | ECOs on released databases, each a script with its make rules: ECO 1 (metal only, in the build of release 1.1.1) and ECO 2 (release 2.3's saturation status on release 2.1's database, run at commit `1d2f856`, outside the build); the saturation status RTL patch |
| `signoff/` | sign-off configurations of the 1.35 GHz grade without and with ECO 1, the 1.5 GHz grade, both low-power versions and the saturation level, their shared settings, the locked limits of each and the open items |
| `revision/` | the patches of the low-power versions to the RTL (bank gates, and the 1.5 GHz grade's enable), which make applies to a copy |
| `scripts/` | the project's own checks: floorplan targets, layout, clock tree and bank gate enables, Vt share, routed layout, scan shift, port and two-copy timing, hand-off SDC, idle power, SRAM clock edges, hand-off package |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |

## Building and testing

The build needs OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 platform that
it ships, the tools listed in `tools/README.rst`, OpenSTA (`sta`), Verilator, KLayout, Python 3
with pytest, and the `signoff` command, which is the project's sign-off and a
required tool. `build/` may be a link to a cache folder.

The test command, which CI runs, is

    make test

It builds both grades, both low-power versions and the saturation level,
one after the other (`make GRADE=1350`, `GRADE=1500`, `GRADE=lp`,
`GRADE=1500lp`, `GRADE=lpeco2`), then checks the released hashes of
releases 1.1.1 to 2.3.1. The case generator's output is compared with every
committed case first (`make cases_check`). CI timings of this line-up are
given under Closed and open.

For each grade it runs sign-off's lock, design, bench, mutant and coverage
checks, the four-state check, the flow at full size from synthesis through
detailed routing, the routed repair and the final views (of release 1.0, and
ECO 1 on them, at 1.35 GHz), the floorplan, layout and routed-layout checks, placed timing,
early sign-off on the placed layout, the clock-tree and clock-wire checks,
the Vt share of the final netlist, and the equivalence of the synthesized
and the final netlists against the RTL, with the model tests once. After
the five builds, `make release_hashes` compares the rebuilt netlists and
DEFs of every release with its hash file: release 1.0's layout and ECO 1 on
it for release 1.1.1 (runs/release_1.1.1.sha256), and the final layouts of
the 1.5 GHz grade, the low-power revision, the low-power 1.5 GHz grade and
the saturation level for releases 2.0.1, 2.1.1, 2.2.1 and 2.3.1. The hash
files of releases 1.1 to 2.2 stay in runs/ for their own release commits.
`make release_hashes_2.0.1` checks one release, and `make
release_hashes_write RELEASE=2.0.1 GRADE=1500` writes its hash file from the
build at 8 threads. The routed-layout check fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro,
an unconnected supply, an unrouted net, a router violation or negative slack
that signoff/pending does not list.

`make signoff` builds release 1.0 and ECO 1 to GDS, runs the whole sign-off
of the ECO layout at the release bars
(`signoff run signoff/skipper_dcp_eco1.toml --release`) and, beside it,
every project check on that layout (routed layout, abstract, port and
two-copy timing, hand-off SDC, clock tree as built and routed, clock wire,
`scan_en` tree, Vt share, final equivalence, floorplan, four-state, scan
shift of the final netlist and idle power). It then writes the hand-off
package (`make handoff`) in `build/skipper_dcp-lanes10-eco1/handoff`. The
package holds GDS, LEF, the Liberty views of both modes at SS, TT and FF,
the netlists, SPEF, the SDC of each mode at SS and FF and the sign-off
record, with a manifest of SHA-256 sums and the verdict of each project
check. It is refused unless the sign-off of the same files passed, and it is
marked signed off only when every project check passed too. `make
signoff_base` does the same for the release 1.0 layout, and `LAYOUT=base`
points any routed check at it.

`make GRADE=lpeco2 signoff` does the same for the saturation level in
`build/skipper_dcp_lp_eco2-lanes10`, with `signoff/skipper_dcp_lp_eco2.toml`.
Make applies `revision/bank_gates.patch` to a copy of `rtl/` in `rtl_lp`
beside the level's build folder and `eco/saturation.patch` to that, and the
level is laid out by a full run with the low-power revision's settings. Its
project checks are those of the low-power 1.5 GHz grade, and its sign-off
adds 16 faults of the saturation logic. Release 2.3's ECO on release 2.1's
database (`eco/eco2.mk`, `eco/eco2.tcl` and `tools/equiv_eco.mk`) stays in
the tree outside the build and CI, and runs at commit `1d2f856`.

`make GRADE=1500 signoff` does the same for the 1.5 GHz grade in
`build/skipper_dcp_1500-lanes10`, with `signoff/skipper_dcp_1500.toml`. It
first builds ECO 1 and its abstract, since the grade's outline and pins are
frozen against them, and adds the abstract comparison to the project
checks. Every make target takes `GRADE=1500`. The grade's settings (core
period, lane fence, trunk range, center straps and the margins of its
routed repair) are listed at the top of the Makefile, and each defaults to
release 1.1's value. `make path_classes` lists the endpoints below a slack
bound by path class on either grade's layout, and with
`CORE_PERIOD_PS=666.6` times release 1.1 at the grade's period. A release run compares its figures with
runs/signoff.csv and cannot write it, so after a change of the layout
`make signoff_record` writes the record in a run of its own, to be committed
before the release run. `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make eco`, `make final` and `make eco1` run
single stages. A stage is redone only when the content of its inputs
changes, and THREADS (8 by default) is one of them, since results repeat
only at a fixed thread count.

`make GRADE=lp signoff` does the same for the low-power revision in
`build/skipper_dcp_lp-lanes10`, with `signoff/skipper_dcp_lp.toml`. Make
first writes the revision's RTL, `rtl/` with `revision/bank_gates.patch`
applied, into `build/skipper_dcp_lp-lanes10/rtl`, which `design_lp.json`
names, and rewrites a file only when its text changes. The revision's
settings (`GRADE_LP_SETTINGS` at the top of the Makefile: the bank gate
cell, the trunk range, the routed repair reading the wires first, and its
margins) default to release 1.1's values in the other builds. Its project
checks add the abstract comparison and `make GRADE=lp bank_clock_activity`,
which reads the idle check's window runs.

`make GRADE=1500lp signoff` does the same for the low-power 1.5 GHz grade in
`build/skipper_dcp_1500_lp-lanes10`, with `signoff/skipper_dcp_1500_lp.toml`.
Make applies `revision/bank_gates.patch` to a copy of `rtl/` in
`rtl_lp` beside the grade's build folder and then `revision/bank_enable.patch`
to that, in `build/skipper_dcp_1500_lp-lanes10/rtl`, which
`design_1500_lp.json` names. The grade's settings (`GRADE_1500_LP_SETTINGS`:
release 2.0's, the bank gate cell, the routed repair reading the wires
first, its margins, the kept-cell hold margin and the `scan_en` region
split) default to the releases' values in the other builds. Its clock tree
reports add each bank gate's enable setup and hold with its launch register
and tree offset, at SS and FF, one corner a session
(`scripts/bank_gate_enable.tcl`). Its project checks add the abstract
comparison, `bank_clock_activity` with exact burst counts and `make
GRADE=1500lp bank_edges`, which runs the testbench's eight runs on the
synthesized and final netlists with an edge checker bound into each SRAM
(about 5 minutes at 4 jobs). `BANK_ENABLE=strobe` builds the trial with
release 2.1's enable in a folder of its own.
