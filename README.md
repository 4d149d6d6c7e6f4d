# Skipper-DCP

Skipper-DCP is a Doppler channel predictor macro for a massive-MIMO baseband
SoC, in ASAP7, in two grades: 1.35 GHz (release 1.1) and 1.5 GHz (release
2.0), on one RTL, outline and set of pins, and a low-power version of each
grade that gates each SRAM's clock (release 2.1 at 1.35 GHz, release 2.2 at
1.5 GHz), on the same outline and pins. Release 2.3 adds a saturation status
to release 2.1 as an ECO on its routed database. Each copy keeps the last sixteen
soundings of four users in sixteen `fakeram_256x128` SRAMs, applies a 16-tap
window and a zero-padded 64-point DFT to each of their 256 angle-delay bins,
finds the two dominant Doppler peaks, advances them to four horizons and
merges the predictions onto a chain that passes through eight abutted copies.

<img src="doc/images/routed_1500_lp.png" alt="Routed layout of the low-power 1.5 GHz grade" width="420">

The routed macro of the low-power 1.5 GHz grade at 10 lanes: banks 0 to 7
in the west block, 8 to 15 in the east block, all upright, in face-to-face
pairs around vertical channels, with the logic in the center band. The
layouts of releases 1.1, 2.0 and 2.1 are doc/images/routed.png,
doc/images/routed_1500.png and doc/images/routed_lp.png.

**Status:**

* Release 2.3, functional ECO 2 (`GRADE=lpeco2`, level `skipper_dcp_lp_eco2`):
  `make GRADE=lpeco2 signoff` in a clean clone of `1d2f856` gave SIGNOFF
  PASS on `skipper_dcp_lp_eco2` at the release bars (31 checks, lock,
  frozen against release 2.1 and 16 faults among them; runs/signoff.rst),
  every project check passed on its layout (18, with the final netlist's
  equivalence with the RTL taken in two steps through the level's
  synthesized netlist, runs/eco2.rst section 6), and its package was marked
  signed off (1 hour 25 minutes). Its RTL is release 2.1's with one more
  patch (`eco/saturation.patch`), and its layout is an ECO on release 2.1's
  routed database (runs/eco2.rst).

* Release 2.2, the low-power 1.5 GHz grade (`GRADE=1500lp`), from commit
  `cab701b`: `make GRADE=1500lp signoff` in a clean clone gave SIGNOFF PASS on
  `skipper_dcp_1500_lp` at the release bars (30 checks, lock among them;
  runs/signoff.rst), every project check passed on its layout (18, with the
  abstract comparison against release 1.1, the exact bank clock activity
  check and the per-bank edge check), and its package was marked signed off
  (1 hour 57 minutes). Its RTL is release 1.1's with release 2.1's patch and
  a second patch for the gate enable (`revision/`), which make applies to a
  copy. Signed off again after release 2.3's script changes, in a clean clone of
  `1d2f856`: SIGNOFF PASS (30 checks, record unchanged), 18 of 18 project
  checks, package signed off (1 hour 23 minutes).
* Release 2.1, the low-power revision (`GRADE=lp`), from commit `780e013`:
  `make GRADE=lp signoff` in a clean clone gave SIGNOFF PASS on
  `skipper_dcp_lp` at the release bars (29 checks, with lock passing on its
  own in the same clone; runs/signoff.rst), every project check passed on
  its layout (17, with the abstract comparison against release 1.1 and the
  bank clock activity check), and its package was marked signed off (1 hour
  48 minutes). Its RTL is release 1.1's with one patch (`revision/`), which
  make applies to a copy.
* Release 2.0, the 1.5 GHz grade (`GRADE=1500`), from commit `52f5c9b`:
  `make GRADE=1500 signoff` in a clean clone gave SIGNOFF PASS on
  `skipper_dcp_1500` at the release bars (30 checks, runs/signoff.rst),
  every project check passed on the grade's layout (16, with the abstract
  comparison against release 1.1), and the grade's package was marked signed
  off (1 hour 47 minutes). The RTL is release 1.1's. Its final netlist and
  DEF rebuild byte for byte from this checkout (`make release_hashes`, in
  CI). Signed off again after release 2.3's script changes, in a clean clone
  of `4672127`: SIGNOFF PASS (30 checks, record unchanged), 16 of 16 project
  checks, package signed off (1 hour 32 minutes).
* Release 1.1, the 1.35 GHz grade, from commit `2b3e933`: ECO 1, a metal-only
  reroute of the clock nets that feed the clock gates, on the release 1.0
  database of commit `f370fc1`. It still rebuilds byte for byte from this
  checkout (`make release_hashes`, in CI), and `make signoff` in a clean
  clone of `a6cf9e1` again gave SIGNOFF PASS on it at the release bars (30
  checks), every project check passed and the package was marked signed off
  (96 minutes).

signoff/pending is empty. The RTL is frozen at commit `bd9b251` and serves
both grades, and the low-power versions patch a copy of it. This job changed
scripts that the released levels' sign-off runs too (the scan checks, the
routed-layout check, the equivalence netlist preparation, the Makefile, the
model and the cases folder), so `make signoff` was run again in clean
clones of every released level: release 1.1 at `9c957bf` (SIGNOFF PASS, 30
checks, record unchanged, 15 of 15 project checks, package signed off, 94
minutes), release 2.1 at `18fb9ec` (30 checks, 17 of 17, 128 minutes),
release 2.0 at `4672127` (30 checks, 16 of 16, 92 minutes) and release 2.2
at `1d2f856` (30 checks, 18 of 18, 83 minutes). The runs of 1.1 and 2.1 came before the last
Makefile changes of this job (lines for the ECO level, its picture and CI)
and the routed-layout check's rule for spare flops, which does nothing on a
layout without them; the runs of 2.0 and 2.2 had every input of their own as
it stands now, but for one comment of the Makefile above the test command,
changed after them. The final netlists and DEFs of all four releases still
rebuild byte for byte (`make release_hashes`, in CI). Figures in this file
come from the runs named in each table, at the commits named there; the
commits after `1d2f856` change documents, run records and that comment, and
no build input.

## Targets and results: saturation status (release 2.3)

Figures come from the ECO's layout, which `make GRADE=lpeco2 final` builds
on release 2.1's final database (8 threads, clean build folder), and from
the release run of `make GRADE=lpeco2 signoff` on it in a clean clone of
`1d2f856`, unless a row names another run. The limits are release 2.1's.
Release 2.1's figure is given where it differs; runs/eco2.rst lists them
all.

<img src="doc/images/routed_lp_eco2_added.png" alt="Release 2.3 with the cells that the ECO added marked" width="420">

The ECO's layout with the cells that it added marked: the change in red,
the 40 spare groups in blue, new fill in yellow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | about 80,000, ceiling 160,000 | 86,816 synthesized by the synthesizer's count (86,800 by sign-off's) for the level's own synthesis; 97,081 in the final netlist (release 2.1 96,616), of which 62 for the change, 2 hold buffers and 400 spares | level's synthesis; `make GRADE=lpeco2 vt_share_final` |
| ECO | no start cell moved or resized, fill removed only under added cells | 1,192 cells added (62 of the change, 2 hold buffers, 400 spares, 727 fill), 472 fill cells removed, 0 moved, 0 resized, 240 nets routed again (sign-off's count 268, 0.26% of signal nets); placement, pins, pin order and outline kept | `eco2.log`; sign-off frozen; `runs/eco2_removed_fill.txt` |
| Four-user burst | at most 135,000 cycles | 114,916 cycles | bench, nine runs with the saturation case, sign-off goal |
| Chain pass-through | exactly 3 cycles | 3 cycles | bench, every run |
| Saturation status | set, hold and every clear as specified | the saturation case passes on the patched RTL and on both netlists; 16 of 16 mutants of the new logic caught as sign-off faults | sign-off bench, gatesim, faults |
| Steady-burst power | at most 135 mW by sign-off | 122.90 mW at TT (release 2.1 122.88 mW): 56.3 mW standard cells, 64 mW added for the SRAMs, 2.6 mW SRAM Liberty | sign-off power, goal `power_mw` |
| Whole-macro idle power at TT | at most 10 mW | 6.68 mW (standard cells 4.62, SRAM leakage 2.06, SRAM clock pins 0; release 2.1 6.66 mW) | `make GRADE=lpeco2 idle_power` |
| Idle standard-cell power at TT | at most 15% of the burst | 8.03% (4.62 mW against 57.55 mW; release 2.1 7.99%) | `make GRADE=lpeco2 idle_power` |
| SRAM clock edges | none in idle, at most the enabled edges in the burst; one edge in each enabled cycle in the bench runs | 0 in idle on every bank; 16,640 in the burst, equal to the enabled edges; the edge check passes on all nine runs of the synthesized and final netlists (45,760 edges = enabled cycles in the saturation run) | `make GRADE=lpeco2 bank_clock_activity`, `bank_edges` |
| Setup at SS, 5% OCV, 22 ps | no negative slack | +8.0 ps on the registers in `func` (predictor `scale_high[24]`, release 2.1 8.4 ps); the scan head latches borrow and read 0.0 ps | `make GRADE=lpeco2 path_classes`; sign-off slack |
| Hold at SS and FF, 8 ps, 5 ps margin | no negative slack, 5 ps by sign-off | +22.0 ps at SS, +15.5 ps at TT, +7.4 ps at FF, both modes (release 2.1: 22.8, 15.5, 7.5) | sign-off slack |
| Bank gate enable | no negative slack, listed per bank | setup 34.7 ps at SS (bank 14), hold 435.9 ps at FF, routed, as release 2.1 | `make GRADE=lpeco2 clock_tree_routed` |
| Outline, pins, placement | those of release 2.1 | kept; die, signal pins and order equal release 1.1's | sign-off frozen; `make GRADE=lpeco2 abstract_compare` |
| Insertion delay and skew at SS | 380 ps, 60 ps, SRAM pins and new flops included | 285.2 ps latest, 35.4 ps skew routed over 18,137 sinks (release 2.1 18,128), unchanged | `make GRADE=lpeco2 clock_tree_routed` |
| Clock slew at TT | sign-off's limit, 60 ps | 34.9 ps | sign-off clocks |
| Clock trunk on M5 to M7 | trunk nets on M5 to M7 but for pin access | 37.8 um below M5 on 169 trunk nets, within the allowance | `make GRADE=lpeco2 clock_wire` |
| Static IR drop | 3% per rail | 1.99% on VDD (14.0 mV) and on VSS, at 122.9 mW, at the 44 feed points of release 1.1, as release 2.1 | sign-off ir |
| SLVT share | at most 32% | 7.94% of the final netlist | `make GRADE=lpeco2 vt_share_final` |
| Routing and layout | signals on M2 to M7, clean | 0 router violations, 0 unrouted nets, 681,097 um of signal wire, 937,375 vias; DRC deck 0 violations on 128 of 640 windows (113,402 markers in rules that stock blocks break too, not judged); LVS passed | `make GRADE=lpeco2 check_routed`; sign-off routing, drc, lvs |
| Scan | eight chains differing by at most one flop | 2,309 flops on seven chains, 2,310 on chain 2, 25 flops moved; shift test passes at both `pclk` offsets; largest `scan_en` leaf 32 pins, depth 4; 40 spare flops skipped by prefix | `make GRADE=lpeco2 scan_shift`, `scan_enable` |
| Final netlist against the RTL | equivalent | equivalent in two steps: the synthesized netlist against the patched RTL (17.7 s), the final netlist against the synthesized netlist with `scan_en` at 0 (11.9 s); the one-job check has no answer (runs/eco2.rst section 6); sign-off's equiv and rtl pass; against release 2.1's netlist with SATURATED's read tied low: equivalent | sign-off equiv, rtl; `make GRADE=lpeco2 equiv_final`, `equiv_release` |
| Gate-level bench, coverage, mutants | every run; 90%; 85% and 70% | all nine runs on the synthesized and the final netlist from three random starts and from all ones; 99.679% of lines, 99.497% of branches; 29 of 30 mutants, 18 of 20 in control | sign-off gatesim, coverage, mutants |
| Unknown control outputs after reset | none | none over three seeds | `make GRADE=lpeco2 xcheck` |
| Liberty port timing | within 5 ps of flat STA | largest difference 0.80 ps | `make GRADE=lpeco2 port_timing` |
| Two abutted copies | setup and hold met at SS and FF | across the abutment: setup 251.3 ps (views) and 257.0 ps (flat) at SS, hold 87.1 and 87.4 ps at FF; inside: setup 8.0 ps at SS, hold 9.6 ps at FF | `make GRADE=lpeco2 pair_timing` |

## Targets and results: low-power 1.5 GHz grade (release 2.2)

Figures come from the grade's layout, which `make GRADE=1500lp final` builds
(8 threads, clean build folder), and from the release run of `make
GRADE=1500lp signoff` on it in a clean clone of `cab701b`, unless a row names
another run. The period, outline, pins, M9 straps, macro placement, grid and
feed points are release 2.0's. The limits are release 2.0's with a goal of at
most 140 mW on sign-off's power, and the idle limit of the whole macro is
the project's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | about 80,000, ceiling 160,000 | 89,571 synthesized by the synthesizer's count (89,555 by sign-off's), 33 clock gates, 16 of them bank gates; 100,431 in the final netlist | first synthesis of the grade; `make GRADE=1500lp vt_share_final` |
| Four-user burst | at most 135,000 cycles (90 µs) | 114,916 cycles (76.6 µs) | bench runs at 0.6666 ns, sign-off goal |
| Chain pass-through | exactly 3 cycles | 3 cycles | bench, every run |
| Steady-burst power | at most 140 mW by sign-off | 131.4 mW at TT (64.7 mW standard cells, 64 mW added for the SRAMs, 2.65 mW SRAM Liberty of which 0.59 mW clock pins) | sign-off power, goal `power_mw` |
| Whole-macro idle power at TT | at most 10 mW | 7.47 mW (standard cells 5.40, SRAM leakage 2.06, SRAM clock pins 0) | `make GRADE=1500lp idle_power` |
| Idle standard-cell power at TT | at most 15% of the burst | 8.18% (5.40 mW against 66.06 mW) | `make GRADE=1500lp idle_power` |
| SRAM clock edges, steady run | none in idle, the enabled edges in the burst | 0 in idle on every bank; 16,640 in the burst, equal to the enabled edges (1,024 a bank, 1,280 on bank 15) | `make GRADE=1500lp bank_clock_activity` |
| SRAM clock edges, bench runs | one in each cycle with chip enable set, none in any other | 16 of 16 runs (eight tests on the synthesized and the final netlist), 16,640 edges = 16,640 enabled cycles in the workload run, none extra or missing | `make GRADE=1500lp bank_edges` |
| Setup at SS, 5% OCV, 22 ps | no negative slack | +3.7 ps on the registers in `func` (lane multiplier), 3 registers below +5 ps; the scan head latches borrow and read 0.0 ps | `make GRADE=1500lp path_classes`; sign-off slack |
| Hold at SS and FF, 8 ps, 5 ps margin | no negative slack, 5 ps by sign-off | +26.3 ps at SS, +15.3 ps at TT, +7.5 ps at FF, both modes (FF: `scan_in[7]` to its head latch) | sign-off slack |
| Bank gate enable | no negative slack, listed per bank | setup 312.1 ps at SS (bank 7) and hold 53.7 ps at FF (bank 5) routed; 323.2 and 53.1 ps as built | `make GRADE=1500lp clock_tree_routed`, `clock_tree` |
| Outline and pins | those of release 1.1 | die, signal pins, pin order and M9 supply straps equal release 1.1's (0 changes) | sign-off frozen; `make GRADE=1500lp abstract_compare` |
| Insertion delay and skew at SS | 380 ps, 60 ps, SRAM pins included | 300.6 ps latest, 30.8 ps skew routed (SRAM pins 276.9 to 298.7 ps, latest bank 5); 338.2 ps and 31.2 ps as built | `make GRADE=1500lp clock_tree_routed`, `clock_tree` |
| Clock slew at TT | sign-off's limit, 60 ps | 27.8 ps | sign-off clocks |
| Clock trunk on M5 to M7 | trunk nets on M5 to M7 but for pin access | set in the build, no ECO: 47.8 um below M5 on 172 trunk nets, all within the allowance | `make GRADE=1500lp clock_wire` |
| Static IR drop | 3% per rail | 1.72% on VDD (12.1 mV), 1.69% on VSS (11.8 mV), at 131.4 mW, at the 44 feed points of release 1.1 | sign-off ir |
| SLVT share | at most 32% | 10.26% of the final netlist | `make GRADE=1500lp vt_share_final` |
| Routing and layout | signals on M2 to M7, clean | 0 router violations, 0 unrouted nets, 695,071 um of signal wire, 965,459 vias; DRC deck 0 violations on 128 of 640 windows (169,135 markers in 13 rules that stock blocks break too, not judged); LVS passed | `make GRADE=1500lp check_routed`; sign-off routing, drc, lvs |
| Scan | eight balanced chains | shift test of the final netlist passes at both `pclk` offsets; `scan_en` tree 525.1 ps deep at SS, three enable latches, the center region's buffer split in two | `make GRADE=1500lp scan_shift`, `scan_enable` |
| Final netlist against the RTL | equivalent | equivalent to the grade's RTL, SRAMs compared at their pins | `make GRADE=1500lp equiv_final`; sign-off equiv, rtl |
| Gate-level bench, coverage, mutants | every run; 90%; 85% and 70% | all eight runs on the synthesized and the final netlist from three random starts and from all ones; 99.675% of lines, 99.490% of branches; 29 of 30 mutants, 18 of 20 in control | sign-off gatesim, coverage, mutants |
| Unknown control outputs after reset | none | none over three seeds | `make GRADE=1500lp xcheck` |
| Liberty port timing | within 5 ps of flat STA | largest difference 0.63 ps over both modes at SS, TT and FF | `make GRADE=1500lp port_timing` |
| Hand-off SDC | reads without the sign-off tools | each mode at SS and FF | `make GRADE=1500lp handoff_sdc_check` |
| Two abutted copies | setup and hold met at SS and FF | across the abutment: setup 210.2 ps (views) and 214.0 ps (flat) at SS, hold 76.2 and 74.4 ps at FF; inside: setup 3.7 ps at SS, hold 9.9 ps at FF | `make GRADE=1500lp pair_timing` |

## Targets and results: low-power revision (release 2.1)

Figures come from the revision's layout, which `make GRADE=lp final` builds
(8 threads, clean build folder), and from the release run of `make GRADE=lp
signoff` on it in a clean clone of `780e013`, unless a row names another
run. The period, outline, pins, M9 straps, macro placement, grid and feed
points are release 1.1's. The limits are release 1.1's with a goal of at
most 135 mW on sign-off's power, and the idle limit of the whole macro is
the revision's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | about 80,000, ceiling 160,000 | 85,677 synthesized by the synthesizer's count (85,661 by sign-off's), 33 clock gates, 16 of them bank gates; 96,616 in the final netlist | first synthesis of the revision; `make GRADE=lp vt_share_final` |
| Four-user burst | at most 135,000 cycles | 114,916 cycles | bench runs on the revision's RTL and netlists, sign-off goal |
| Chain pass-through | exactly 3 cycles | 3 cycles | bench, every run |
| Steady-burst power | at most 135 mW by sign-off | 122.9 mW at TT (57.5 mW standard cells, 64 mW added for the SRAMs, 2.6 mW SRAM Liberty of which 0.5 mW clock pins) | sign-off power, goal `power_mw` |
| Whole-macro idle power at TT | at most 10 mW | 6.66 mW (standard cells 4.60, SRAM leakage 2.06, SRAM clock pins 0) | `make GRADE=lp idle_power` |
| Idle standard-cell power at TT | at most 15% of the burst | 7.99% (4.60 mW against 57.53 mW) | `make GRADE=lp idle_power` |
| SRAM clock edges | none in idle, at most the enabled edges in the burst | 0 in idle on every bank; 16,640 in the burst, equal to the enabled edges (1,024 a bank, 1,280 on bank 15) | `make GRADE=lp bank_clock_activity` |
| Setup at SS, 5% OCV, 22 ps | no negative slack | +8.4 ps on the registers in `func`; the scan head latches borrow and read 0.0 ps | `make GRADE=lp path_classes`; sign-off slack |
| Hold at SS and FF, 8 ps, 5 ps margin | no negative slack, 5 ps by sign-off | +22.8 ps at SS, +15.5 ps at TT, +7.5 ps at FF, both modes | sign-off slack |
| Outline and pins | those of release 1.1 | die, signal pins, pin order and M9 supply straps equal release 1.1's | sign-off frozen; `make GRADE=lp abstract_compare` |
| Insertion delay and skew at SS | 380 ps, 60 ps, SRAM pins included | 285.2 ps latest, 35.4 ps skew routed (latest SRAM pin 279.3 ps, bank 8); 326.5 ps and 35.1 ps as built; bank gates ICGx4, 2.9 to 4.7 um from their pins, enable setup 34.7 ps at worst | `make GRADE=lp clock_tree_routed`, `clock_tree` |
| Clock slew at TT | sign-off's limit, 60 ps | 34.9 ps | sign-off clocks |
| Clock trunk on M5 to M7 | trunk nets on M5 to M7 but for pin access | set in the build, no ECO: 37.8 um below M5 on 169 trunk nets, all within the allowance | `make GRADE=lp clock_wire` |
| Static IR drop | 3% per rail | 1.99% on VDD (14.0 mV) and on VSS, at 122.9 mW, at the 44 feed points of release 1.1 | sign-off ir |
| SLVT share | at most 32% | 7.98% of the final netlist | `make GRADE=lp vt_share_final` |
| Routing and layout | signals on M2 to M7, clean | 0 router violations, 0 unrouted nets, 680,042 um of signal wire; DRC deck 0 violations on 128 of 640 windows (113,242 markers in 14 rules that stock blocks break too, not judged); LVS passed | `make GRADE=lp check_routed`; sign-off routing, drc, lvs |
| Scan | eight balanced chains | shift test of the final netlist passes at both `pclk` offsets; `scan_en` tree 534.9 ps deep at SS, two enable latches | `make GRADE=lp scan_shift`, `scan_enable` |
| Final netlist against the RTL | equivalent | equivalent to the revision's RTL, SRAMs compared at their pins | `make GRADE=lp equiv_final`; sign-off equiv, rtl |
| Gate-level bench, coverage, mutants | every run; 90%; 85% and 70% | all runs on the synthesized and the final netlist; 99.675% of lines, 99.490% of branches; 29 of 30 mutants, 18 of 20 in control | sign-off gatesim, coverage, mutants |
| Unknown control outputs after reset | none | none over three seeds | `make GRADE=lp xcheck` |
| Liberty port timing | within 5 ps of flat STA | largest difference 0.80 ps over both modes at SS, TT and FF | `make GRADE=lp port_timing` |
| Hand-off SDC | reads without the sign-off tools | each mode at SS and FF | `make GRADE=lp handoff_sdc_check` |
| Two abutted copies | setup and hold met at SS and FF | across the abutment: setup 251.2 ps (views) and 256.9 ps (flat) at SS, hold 87.1 and 87.4 ps at FF; inside: setup 8.4 ps at SS, hold 9.5 ps at FF | `make GRADE=lp pair_timing` |

## Targets and results: 1.5 GHz grade

Figures come from the grade's layout, which `make GRADE=1500 final` builds
(8 threads, clean build folder), and from the release run of `make GRADE=1500
signoff` on it in a clean clone of `52f5c9b`, unless a row names another
run. The outline, pins and M9 straps are those of release 1.1. The period is
666.6 ps, and the crossing and asynchronous-input bound follows it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | about 80,000, ceiling 160,000 | 89,987 synthesized at 666.6 ps by the synthesizer's count (89,971 by sign-off's; 85,995 at 740.7 ps); 100,565 in the final netlist (scan, both trees, repair and hold buffers; fill and taps aside) | first synthesis of the grade; `make GRADE=1500 vt_share_final` |
| Four-user burst | at most 135,000 cycles (90 µs) | 114,916 cycles (76.6 µs) | bench runs at 0.6666 ns, sign-off goal |
| Chain pass-through | exactly 3 cycles | 3 cycles | bench, every run |
| Setup at SS, 5% OCV, 22 ps | no negative slack | +5.1 ps on the registers in `func` (lane multiplier), 273 registers below +15 ps; the scan head latches borrow and read 0.0 ps | `make GRADE=1500 path_classes`; sign-off slack |
| Hold at SS and FF, 8 ps | no negative slack | +20.4 ps at SS, +9.8 ps at TT and +2.1 ps at FF, in the shift mode from `scan_en` to the center enable latch; in `func` +20.4, +12.0 and +5.8 ps | sign-off slack |
| Outline and pins | those of release 1.1 | die, signal pins, pin order and M9 supply straps equal release 1.1's | sign-off frozen (pins, pin_order, outline); `make GRADE=1500 abstract_compare` |
| Insertion delay and skew at SS | 380 ps, 60 ps | 288.5 ps latest, 33.5 ps skew on the routed tree; 333.5 ps and 32.0 ps on the tree as built; 18,130 sinks | `make GRADE=1500 clock_tree_routed`, `clock_tree` |
| Clock trunk on M5 to M7 | trunk nets on M5 to M7 but for pin access | set in the build, no ECO: 41.7 um below M5 on 132 trunk nets, all within the allowance | `make GRADE=1500 clock_wire` |
| Static IR drop | 3% per rail | 2.52% on VDD (17.6 mV), 2.55% on VSS (17.9 mV), at 195.4 mW in the steady burst at 666.6 ps (130.7 mW of it the SRAMs), at the 44 feed points of release 1.1 | sign-off ir |
| Idle standard-cell power at TT | at most 15% of the burst | 8.49% on the final netlist with its SPEF (5.61 mW against 66.03 mW), in the steady run's idle window and burst at 666.6 ps | `make GRADE=1500 idle_power` |
| SLVT share | at most 32% | 9.68% of the final netlist (17.01% in synthesis) | `make GRADE=1500 vt_share_final` |
| Routing and layout | signals on M2 to M7, clean | 0 router violations, 0 unrouted nets, 693,832 um of signal wire; DRC deck 0 violations on 128 of 640 windows (168,438 markers in 13 rules that stock blocks break too, not judged); LVS passed | `make GRADE=1500 check_routed`; sign-off routing, drc, lvs |
| Scan | eight balanced chains | shift test of the final netlist passes at both `pclk` offsets; `scan_en` tree 502.4 ps deep at SS, three enable latches on the clock tree | `make GRADE=1500 scan_shift`, `scan_enable` |
| Final netlist against the RTL | equivalent | equivalent, with the settings of release 1.1 | `make GRADE=1500 equiv_final`; sign-off equiv, rtl |
| Gate-level bench, coverage, mutants | every run; 90%; 85% and 70% | all eight runs on the synthesized and the final netlist from three random starts and from all ones; 99.675% of lines, 99.490% of branches; 29 of 30 mutants, 18 of 20 in control | sign-off gatesim, coverage, mutants |
| Unknown control outputs after reset | none | none over three seeds | `make GRADE=1500 xcheck` |
| Liberty port timing | within 5 ps of flat STA | largest difference 0.76 ps over both modes at SS, TT and FF | `make GRADE=1500 port_timing` |
| Hand-off SDC | reads without the sign-off tools | each mode at SS and FF, same slacks as the project's constraints | `make GRADE=1500 handoff_sdc_check` |
| Two abutted copies | setup and hold met at SS and FF | across the abutment: setup 223.6 ps (views) and 229.1 ps (flat) at SS, hold 74.8 and 74.2 ps at FF; inside: setup 0.9 ps at SS, hold 9.4 ps at FF | `make GRADE=1500 pair_timing` |

## Targets and results: 1.35 GHz grade

Figures come from the ECO 1 layout, which `make eco1` builds from the release
1.0 database (`make final` at 8 threads in a clean build folder), and from
the release run of `make signoff` on it in a clean clone of `664a70e`
(fast-forwarded to the record commit `5886270` and the hand-off fix `2b3e933`
during the run, neither an input of it), unless a row names another run.
Cells and their places are those of release 1.0, and the ECO changed the
wires of 36 nets. The RTL is frozen at commit `bd9b251`
(assertions added at `9500e6e`, netlist unchanged), and the core at
308.016 x 190.890 um.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | about 80,000 | 85,995 synthesized; 95,953 placed in the final netlist (scan, both trees, repair and hold buffers; fill and taps aside) | sign-off size; `make vt_share_final` |
| Four-user burst | at most 135,000 cycles | 114,916 cycles, on one valid slot and on a full history alike | bench runs `workload` and `steady`, sign-off goal |
| Chain pass-through | exactly 3 cycles | 3 cycles | bench, every run |
| Setup at SS, 5% OCV, 22 ps | no negative slack | +10.8 ps on the registers in `func`; the scan head latches borrow and read 0.0 ps; in `shift` +4,046.5 ps at the APB registers and +4,251.4 ps from `scan_en` | STA sessions of `func.sdc` and `shift.sdc` on the ECO 1 layout (runs/clock_trunk_eco.rst); `make scan_enable`; sign-off slack |
| Hold at SS and FF, 8 ps | no negative slack | +15.9 ps at SS, +11.9 ps at TT, +9.0 ps at FF, both modes | sign-off slack |
| Utilization and outline | 62%, 1.6:1, die fixed at freeze | 62.00% at floorplan; die 312.336 x 195.210 um (60,971 um2), ratio 1.600 | floorplan check in CI; sign-off goal `die_area_um2` |
| Insertion delay and skew at SS | 380 ps, 60 ps | 277.8 ps latest (263.8 mean), 31.3 ps skew on the routed tree; 324.8 ps and 36.8 ps on the tree as built; 18,128 sinks, SRAM clock pins included | `make clock_tree_routed`, `make clock_tree` |
| Clock trunk on M5 to M7 | trunk nets on M5 to M7 but for pin access (1.5 um a pin) | all 163 trunk nets within the allowance, 97.4 of 9,605.7 um of trunk wire below M5; the closest net at 95% of its allowance | `make clock_wire`; runs/clock_trunk_eco.rst |
| Static IR drop | 3% per rail | 2.72% on VDD (19.0 mV), 2.66% on VSS (18.6 mV), at 181.1 mW in the steady burst (124.2 mW of it the SRAMs at 4 mW each), fed at 22 bump points a rail | sign-off ir |
| Idle standard-cell power at TT | at most 15% of the burst | 8.51% on the final netlist of ECO 1 with its SPEF (4.95 mW against 58.13 mW), in the steady run's idle window and burst; 3.61% on the synthesized netlist | `make idle_power`; runs/steady_power.rst |
| SLVT share | at most 32% | 7.60% of the final netlist | `make vt_share_final` |
| Routing and layout | signals on M2 to M7, clean | 0 router violations, 0 unrouted nets, 662,263 um of signal wire; DRC deck 0 violations on 128 of 640 windows (113,719 markers in 14 rules that stock blocks break too, not judged); LVS passed | `make check_routed`; sign-off routing, drc, lvs |
| Metal-only ECO | no cell added, removed, resized or moved | 0, 0, 0 and 0; 36 nets rerouted (goal at most 40); netlist, clock tree, placement, base layers, pins, outline and M8, M9 as released | sign-off frozen and goals |
| Scan | eight balanced chains | 4 x 2,308 and 4 x 2,307 scan flops; shift test of the final netlist passes at both `pclk` offsets; `scan_en` tree of 4 levels, largest fanout 32, 483.4 ps from pin to the latest enable pin at SS, both enable latches on the clock tree | `make scan_shift`, `make scan_enable`; runs/scan_enable.rst |
| Final netlist against the RTL | equivalent | equivalent with `scan_en` at 0, the two enable latches taken as transparent, the SRAMs compared at their pins; the synthesized netlist too | `make equiv_final`, `make equiv`; sign-off equiv, rtl |
| Gate-level bench | every run passes | all eight runs on the synthesized and the final netlist, from three random starts and from all ones | sign-off gatesim |
| Line and branch coverage | 90% | 99.675% of lines, 99.490% of branches, no exclusions | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 in control | sign-off mutants |
| Unknown control outputs after reset | none | none over three seeds | `make xcheck` |
| Liberty port timing | within 5 ps of flat STA | largest difference 0.56 ps over the functional and the shift views at SS, TT and FF; `scan_en` timed in the shift views, 0.00 ps from flat timing | `make port_timing`; runs/scan_enable_views.rst |
| Hand-off SDC | reads without the sign-off tools | each mode at SS and FF, same port and internal slacks as the project's constraints (0.00 ps), read in plain STA without a message | `make handoff_sdc_check`; runs/handoff_sdc.rst |
| Two abutted copies | setup and hold met at SS and FF | across the abutment: setup 279.2 ps (views) and 284.6 ps (flat) at SS, hold 81.5 ps and 81.2 ps at FF; inside: setup 10.5 ps at SS, hold 9.2 ps at FF | `make pair_timing` |

## Closed and open

Closed: the specification, interface document, integration notes, release
notes and design review, with a review of the `scan_en` tree and the shift
capture timing; the bit-exact reference model and its tests; the RTL, frozen
at commit `bd9b251`; the self-checking testbench (eight runs, and the steady
run for power); constraints for both modes, with `scan_en` timed from its
pin in the shift mode; synthesis with the seventeen unit clock gates alone;
the floorplan on the fixed outline, power grid, scan swap, stitching of eight
balanced chains and a planned `scan_en` tree, placement, clock tree, global
and detailed routing, the routed ECO, fill, the GDS merge and the final views
of release 1.0; ECO 1, which keeps the whole clock trunk on M5 to M7; the
whole sign-off of the ECO layout in both modes at the release bars; the
project's checks; the hand-off views of both modes with `scan_en` timed, the
abstract check, plain SDC for each mode and the hand-off package. For the
1.5 GHz grade: its constraints, with every bound that follows the core
period derived from it; its build beside release 1.1 behind grade settings,
with the release's hashes checked in CI; the lane fence, the trunk range set
in the build and the center straps; closure at 666.6 ps with no RTL change;
a review of its plan and of its constraints; the whole sign-off of the grade at the release bars, its project checks and its hand-off package.
For the low-power revision: the split of release 1.1's power that led to it
(runs/bank_gate_power.rst); the bank gates as a patch on a copy of the RTL,
with a review of the patch and the constraints (design review, P1 to P3 and
L1 to L4); the gates set to ICGx4 beside their SRAMs before the tree; the
routed repair reading the wires before the constraints, which found the
cause of the 5 ps between the flow's and sign-off's hold at the ports; the
bank clock activity check and the whole-macro idle limit; the whole
sign-off at the release bars, its project checks and its hand-off package;
release 2.0's hashes in CI beside release 1.1's. For the low-power 1.5 GHz
grade: a trial of release 2.1's enable at 666.6 ps (runs/grade_1500_lp.rst);
the enable from the channel register as a second patch, with a review of
the patch, the constraints and the bank-gate step (design review, F1 to F3,
M1 and M2); the routed repair's delay buffers ahead of a kept `scan_en`
latch and split of the center `scan_en` region buffer; the per-bank edge
check in the testbench's netlist runs and the exact bank clock activity
check; the whole sign-off at the release bars, its project checks and its
hand-off package; release 2.1's hashes in CI beside those of releases 1.1
and 2.0. For the saturation status (release 2.3): the specification
(section 15), interface document and integration notes; the RTL patch, the
model, the generator's new case beside the nine locked ones (checked byte
for byte in CI) and 16 sign-off faults for the new logic; a review of the
plan (design review, E1 to E5) and of the patch, the ECO script and the new
sections (N1 to N5); the ECO on release 2.1's routed database with no start
cell moved, the chains rebalanced and 40 spare groups; the comparison with
release 2.1's netlist; the final netlist's equivalence with the RTL in two
steps through the level's synthesized netlist; the whole sign-off at the
release bars, all 18 project checks and the signed-off package; release
2.2's hashes in CI beside the others; every released level signed off again
after this job's changes to shared scripts.

Open: nothing that a target names. The one-job equivalence of release
2.3's final netlist with the RTL still has no answer, and the level's check
rests on two jobs instead (known weaknesses). The weaknesses below are known
and not worked off.

## Known weaknesses

* A bank gate that stayed open would change only power, so the bench and the
  mutants cannot see it. The bank clock activity check counts the clock
  edges of the steady run alone, on the final netlist, and is not in CI.
  The bank edge check of release 2.2 covers the testbench's eight runs, but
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
* In release 2.2 the first capture cycle after a scan shift can give an
  SRAM an edge with its chip enable low or withhold one with it set
  (interface document, section 5). No scan result changes, and no bench run
  raises `scan_en`, so the edge check does not cover it.
* Release 2.1's bank gates keep 34.7 ps of enable setup at SS at worst,
  because the tree clocks the gate about a gate's delay before the register
  that launches its enable. Release 2.2 takes the enable from the channel
  register (312.1 ps); its trial with release 2.1's enable met by 34.8 ps
  routed, not the planned −2 ps (runs/grade_1500_lp.rst).
* Release 2.2's margins are small: +3.7 ps of register setup at SS (lane
  multiplier) and 3.7 ps of setup inside a copy in the flat two-copy timing.
  Its routed repair works to 15 ps of hold on the kept `scan_en` latch, a
  figure that rests on one comparison (8.1 ps in the repair against 3.9 ps
  by sign-off). The center `scan_en` region buffer is split in the routed
  repair and not in the tree's own step, since a split during placement
  moved the placement and left the predictor 4.2 ps short.
* The revision's routed repair works to 8 ps of hold, since the flow's
  extraction reads hold up to 3 ps better than sign-off's on release 2.0's
  endpoints. That bound rests on one layout (runs/bank_gate_closure.rst).
  Releases 1.1 and 2.0 keep the old order in their repair, so their port
  budgets count from a register chosen before the wires are read.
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
* Release 2.3's final netlist is proved equal to its RTL in two jobs
  joined by transitivity (the synthesized netlist against the RTL, the
  final netlist against the synthesized netlist, both mode replace), not in
  one: the one-job check found no relation between the registers of the
  ECO's netlist and the reference in six variants (a seventh was stopped). The second step was
  seen failing on a copy with one SATURATED read pin tied low, but as "no
  answer" (exit 2), not as a difference with a trace.
* The equivalence checks hold `scan_en` at 0, so release 2.3's restitched
  chains (25 flops moved, 13 new) rest on the shift simulation and the
  static chain rules alone. The spare cells are checked for placement,
  routing and ties, and no metal-only fix was tried on them.
* CI with the fifth line took 69.6 minutes (4,178 s) on the submission of
  `4672127`, 20 of them in the one-job equivalence check of release 2.3,
  which then failed. `.ci/run` in a clean clone of `da83332` with an empty
  `HOME`, on an otherwise idle machine, passed in 51.8 minutes (3,108 s):
  about 11 minutes for each of the four builds, the hash check with nothing
  to build, and about 7.5 minutes for ECO 2's line.
* A second Doppler path weaker than about 0.35 of the main one in amplitude is
  dropped by the dominance rule for peak 2 (specification, section 4.5).
* The five latches at the heads of the scan chains borrow, so timing reports
  and sign-off read a worst setup slack of 0.0 ps there. The registers' own
  worst setup comes from `make path_classes`, which is a report and not a
  check.
* Release 1.1's hold at FF has 9.0 ps of margin, since the routed repair of
  release 1.0 works to a margin of 0 ps. The 1.5 GHz grade's repair works to
  5 ps.
* Release 1.1's flow still gives the nets that feed the clock gates no layer
  range, and ECO 1 mends its routed layout. The 1.5 GHz grade sets the range
  before global route (`CLOCK_TRUNK_RANGE`), and release 1.1 keeps its frozen
  flow.
* The lane fence holds the lanes during global placement only. It is lifted
  before the placement repair, because the legalizer kept the clock tree's
  buffers out of it and doubled the skew. Release 1.1 has no fence.
* The 1.5 GHz grade's margins are small: sign-off hold at FF is 2.1 ps in
  the shift mode (`scan_en` to the center enable latch) and 5.8 ps in `func`,
  and 0.9 ps of setup inside a copy in the flat two-copy timing at SS. The
  2.1 ps is 5 ps below what its routed repair read, because the repair chose
  the port budgets' reference register before reading the wires; the
  0.9 ps comes from the router's joint-switching adder (runs/views.rst,
  section 6). Its lane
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
| `eco/` | ECOs on released databases, each a script with its make rules: ECO 1 (metal only) and ECO 2 (the saturation status, with its RTL patch) |
| `signoff/` | sign-off configurations of release 1.0, ECO 1, the 1.5 GHz grade, both low-power versions and ECO 2, their shared settings, the locked limits of each and the open items |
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

It builds both grades and both low-power versions, one after the other
(`make GRADE=1350`, `GRADE=1500`, `GRADE=lp`, `GRADE=1500lp`), checks the
released hashes of releases 1.1 to 2.2, then builds ECO 2 on release 2.1's
database (`make -k GRADE=lpeco2 ci_eco2`: sign-off's bench checks, the
four-state check, the level's synthesis, the ECO and its final views, the
removed-fill record, the routed-layout and clock-wire checks, the Vt share,
the equivalence of both netlists with the RTL and the comparison with
release 2.1). ECO 2's line runs with `-k`, so that every check of the
line runs even when one fails; the test command still fails then.
The case generator's output is compared with every committed case first
(`make cases_check`). With the fifth line, `.ci/run` in a clean clone of `da83332` with an empty
`HOME` passed in 51 minutes 48 seconds on an otherwise idle machine (about
11 minutes a build and 7.5 for ECO 2's line). The timings below are from
before the fifth line. On a clean clone of commit `770fc87` with an empty
`HOME` it took 67 minutes 32 seconds at 8 threads, over the aim of 60, with
the release sign-off run of the low-power 1.5 GHz grade (8 jobs) and an
idle-power simulation sharing the 15 cores throughout. The builds took 15,
16, 18 and 18 minutes: about 7 for sign-off's bench, mutant and coverage
checks, 7 to 10 for the flow from synthesis to the final views, and 1 for
the routed checks and equivalence. The hash check then rebuilt nothing. On
an idle machine the same steps took about 11 minutes a build (33 minutes 35
seconds for three builds at `e42d177`), so about 45 minutes are expected for
four.

For each grade it runs sign-off's lock, design, bench, mutant and coverage
checks, the four-state check, the flow at full size from synthesis through
detailed routing, the routed repair and the final views (of release 1.0, and
ECO 1 on them, at 1.35 GHz), the floorplan, layout and routed-layout checks, placed timing,
early sign-off on the placed layout, the clock-tree and clock-wire checks,
the Vt share of the final netlist, and the equivalence of the synthesized
and the final netlists against the RTL, with the model tests once. After
the four builds, `make release_hashes` compares the rebuilt netlists and DEFs of
every release with its hash file: release 1.0 and ECO 1 for release 1.1
(runs/release_1.1.sha256), the 1.5 GHz grade for release 2.0
(runs/release_2.0.sha256) and the low-power revision for release 2.1
(runs/release_2.1.sha256). `make release_hashes_2.0` checks one release, and
`make release_hashes_write RELEASE=2.0 GRADE=1500` writes its hash file from
the build at 8 threads. The routed-layout check fails on an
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

`make GRADE=lpeco2 signoff` does the same for release 2.3 in
`build/skipper_dcp_lp_eco2-lanes10`, with `signoff/skipper_dcp_lp_eco2.toml`.
It builds release 2.1's layout first (`make GRADE=lp final`), the level's
own synthesis, and the ECO (`eco/eco2.tcl`), and adds the bank edge check and
the abstract comparison. `make GRADE=lpeco2 marked_picture` draws the layout
with its added cells marked, and `make GRADE=lpeco2 eco2_removed` writes the
record of the removed fill.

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
