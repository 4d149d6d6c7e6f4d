=======================================
First floorplan and placement, full RTL
=======================================

The netlists of the trial synthesis (commit bdaca76, 8 and 10 lanes) were
taken through the floorplan, the scan swap, the power grid and global and
detailed placement, three times with different placement fences. Timing was read from the placed DEF at
SS with the functional constraints (5% derates, 22 ps setup uncertainty,
ideal clocks, wires estimated from placement). Timing repair runs only after
the clock tree, so these figures are before any repair of setup.

1 Floorplan
===========

The outline is sized from the synthesized area, with each flop counted at the
size of its scan twin, for 62% utilization of cells, taps and SRAMs, and a die
1.6 times as wide as it is tall. The figures of both sizes are given below.

=====================================  ==================  ==================
Figure                                 LANES = 8           LANES = 10
=====================================  ==================  ==================
Core (um)                              296.352 x 183.600   301.104 x 186.570
Die (um)                               300.672 x 187.920   305.424 x 190.890
Side block, each (um)                  94.96               94.96
Center band (um)                       76.19               80.94
Channel between the SRAM rows (um)     15.60               18.57
Utilization at the floorplan (%)       61.97               62.00
Utilization after placement (%)        62.68               62.75
Flops swapped to scan twins            16,468              17,604
Flops left without scan                6                   6
Taps and endcaps                       9,853               10,282
Placed cells (no taps)                 68,490              75,779
=====================================  ==================  ==================

The project's floorplan check passed on both floorplans and both placed
layouts: ratio 1.6000, sixteen banks in R0, MX, MY and R180 only, inside the
core and fixed, no cell in a bank's keep-out, 162 chain pin pairs at identical
offsets and order, supply pins on M9 alone, signal pins on M4 and M5.

2 Timing after placement
========================

Setup and hold at SS were read after each of three placements: with only the
chain's edge registers fenced to the strips (commit a3514b7), with the chain's
center stage fenced as well to the center band at the pins' height (5690bc5),
and with that center fence cut down to the size of its registers (c948e33).

=================  ==========  ==========  ==========  ==========  ==========  ==========
Figure             8 lanes                             10 lanes
-----------------  ----------------------------------  ----------------------------------
\                  strips      band        small       strips      band        small
=================  ==========  ==========  ==========  ==========  ==========  ==========
WNS (ps)           -215.1      -96.1       -105.2      -42.1       -102.2      -80.4
TNS (ps)           -2,173.2    -1,886.8    -571.5      -174.8      -2,324.3    -431.8
Failing endpoints  43          77          15          9           85          13
Hold WNS (ps)      39.1        40.0        38.5        38.9        39.5        38.7
Placed cells       68,783      69,533      68,490      75,970      77,345      75,779
=================  ==========  ==========  ==========  ==========  ==========  ==========

With the strips alone, the center stage of the 8-lane layout was placed at
the east edge (``u_chain.center_sounding_data[21]`` at x = 292.7 um), so the
hop from the west strip crossed 279 um in one cycle, through eight weak
repeaters that placement's electrical repair had put in::

    u_chain.west_sounding_data[21]$_SDFF_PP0_/QN   149.9
    load_slew8205/Y (BUFx3_ASAP7_75t_R)            432.6
    load_slew8371/Y (BUFx3_ASAP7_75t_R)            805.5
    u_chain.center_sounding_data[21]$_SDFF_PP0_/D  892.4   slack -215.1

The placement hook therefore fences the 162 center-stage registers too, found
as those driven by a west register and driving an east one. The first such
fence spanned the whole center band (76 um) at the height of the chain pins.
The placer kept every other cell out of it, although the fence is of the
inclusive kind, and the lanes crowded around it: 41 to 49 endpoints in the
lanes' multiplier stages failed. Cut down to 19.8 um by 9.9 um (the
registers at 30% density) in the middle of the band, the fence left the lanes
clean, and TNS fell to -571.5 ps at 8 lanes and -431.8 ps at 10.

The remaining failing endpoints are wires of one cycle from the center band:

* the banks' channel write data (``channel_wd``; 6 at 8 lanes, 10 at 10),
  where one write word fans out to sixteen banks, the worst at -105.2 ps into
  banks 4 to 7 of the west block;
* the history read select into ``u_history.rd_data`` (7 at 8 lanes, 2 at
  10), which gathers all sixteen banks in one cycle;
* single endpoints in the predictor and the chain's prediction merge.

All of these are before the clock tree and before any repair of setup, which
ORFS runs only after the tree. Hold stays positive by 38 ps or more with ideal
clocks.

3 Fences at the strips
======================

An earlier placement, on the RTL then in progress with a stand-in for the tap
loader, left the chain's output registers where their fan-in was: the
register of ``sounding_out_data[9]`` stood at x = 43 um, 254 um from its east
pin, and that output missed its 260 ps budget by 114 ps. The placement hook
fences the registers next to the chain pins (162 on each side, found from
the ports through at most three cells) into the strips. A fence of the
strip's full height let the placer put them 100 um from their pins, so the
fence spans only the pin group and 10 um each way. No port path is among the
failing endpoints of either layout.

4 Floorplan check on bad inputs
===============================

The floorplan check failed as it should on the following inputs.

======================================================  ======  ==========================================
Input                                                   Status  Line that failed
======================================================  ======  ==========================================
Placed DEF with the top row 12 nm above the core         1       ``SRAMs inside the core  8 of 16  FAIL``
Placed DEF with one bank turned to R90 (``E``)           1       ``SRAM orientation  1 rotated  FAIL``
Placed DEF cut off after 300 kB                          2       ``cannot check: DEF has no COMPONENTS section``
Placed DEF checked as stitched                           1       ``scan chains  0 complete  FAIL``
======================================================  ======  ==========================================

The first was a real fault. ``place_macro`` had moved the top row up onto the
M4 track grid and out of the core by 12 nm. The floorplan now sets the top
row down onto that grid itself.

5 Not checked
=============

The clock tree, timing repair, routing, the scan chains (unstitched, so the
8 chains are not judged), IR drop and the sign-off command's early run were
not run on these layouts.
