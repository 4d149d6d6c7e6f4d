=====================================================
History group registers and queue head, 10 lanes
=====================================================

The placement at 10 lanes (commit c948e33, netlist of commit bdaca76) missed
the 740.7 ps clock by 80.4 ps at SS. This record covers the RTL changes that
took the history and the prediction merge out of the failing paths, and the
placement of the result at commit 707d6ff. Timing was read as in the first
placement: SS, functional constraints, ideal clocks, wires estimated from
placement, before the clock tree and any repair of setup.

1 Cause
=======

Three kinds of one-cycle paths out of the center band failed.

* History writes and requests went from one center-band register to all
  sixteen banks' channel registers. Each bit fanned out across the die, and
  the placer had left the register at the west edge of the band, so the
  write data into banks 4 to 7 missed by up to 80.4 ps.
* The read crossbar gathered the captured samples of all sixteen banks into
  one register in one cycle (-9.1 ps).
* The chain's prediction merge read the output queue through its 16:1 select
  in the same cycle (-17.2 ps). The queue's 1,024 registers were placed in
  the west strip and the west block's channels, 100 µm from the merge stage.
  With the history fixed, the placement moved and this path grew to
  -134.6 ps.

2 Fix
=====

Requests to the history now pass one register per group of four banks (one
SRAM row of one side: west south, west north, east south, east north). Each
copy drives only its own group's channel registers, and the placer puts it
between the center band and the group's two channels. Bank selects are
decoded one-hot in the center band. Reads and writes share every stage, so
they still reach a bank in request order, and ``rd_grant`` is unchanged.

Read data is selected 4:1 into a register per group, beside the group, and
4:1 again into the center-band register. Each bank returns a read-valid flag
with its data, so both selects are AND-OR selects of one-hot valids. The read
latency goes from 5 to 7 cycles. The loader follows ``rd_valid`` and is
unchanged.

The output queue's head is now a register, loaded from the array when it is
empty or taken. The merge stage sees only that register. A beat reaches the
head one cycle after its write, and the queue count still covers every beat
not yet taken, so the credit rule and the idle and busy flags are unchanged.

3 Timing after placement
========================

The placement before and after the change is compared below. The path rows
give the worst setup slack between the named registers.

=========================================  ==================  ==================
Figure                                     Before (c948e33)    After (707d6ff)
=========================================  ==================  ==================
WNS (ps)                                   -80.4               -16.2
TNS (ps)                                   -431.8              -75.4
Failing endpoints                          13                  7
Hold WNS (ps)                              38.7                37.7
Requests into the center register (ps)     184.3               64.5
Center to channel registers (ps)           -80.4
Center to group registers (ps)                                 132.7
Group to channel registers (ps)                                201.6
Bank capture to crossbar register (ps)     -9.1
Bank capture to group read register (ps)                       230.1
Group read to center register (ps)                             120.9
Queue to chain merge stage (ps)            -17.2               101.4
Synthesized cells                          70,180              72,093
Placed cells (no taps)                     75,779              78,251
Area with SRAM and taps (µm²)              35,251.7            35,690.7
Core (µm)                                  301.104 x 186.570   302.832 x 187.650
Final placement overflow                   0.097               0.095
=========================================  ==================  ==================

The request path into the center register now carries the one-hot decode
behind ``rd_grant`` and keeps 64.5 ps. The history has no failing endpoint.

Four placements were made on the way, listed below. The commit ce86fbe, which
loads a queue beat into the merge stage only when one is queued, came in
between the first and the second.

=============================================  ========  =========  =========
RTL                                            WNS (ps)  TNS (ps)   Endpoints
=============================================  ========  =========  =========
History groups only (05c688a)                  -226.6    -4,294.1   102
With ce86fbe, queue head not registered        -111.3    -810.2     30
With the queue head register (707d6ff)         -16.2     -75.4      7
Twiddle registers copied per sample, not kept  -62.2     -395.7     20
=============================================  ========  =========  =========

The worst figure of the first two runs is a path from the ``rst_n`` pin,
which is bounded by one period. Synthesis built the test bypass of the core
reset synchronizer as an OA222 with a consensus term (``rst_n`` or
``stage2_reg``), so the case analysis on ``test_mode`` does not cut the pin
off, and the whole core reset net is timed from the pin. In the final run the
same structure remains with 121.3 ps of slack. In the clock group the first
two runs reached -134.6 and -81.8 ps, both at the merge stage.

The last row copied the twiddle coefficient registers of each lane, so that
each coefficient bit drives the multiplier rows of one sample only. The
synthesis estimate rose from 1 to 5 ps of slack, but lane 3 was then placed
in the east block's channels, 100 µm tall, and its 28-bit combine missed by
62.2 ps. The change was not kept.

4 Half-cycle SRAM inputs
========================

Every macro input is launched by a negative-edge register beside the macro,
fed by a rising-edge register in the same channel (review item R7). The
worst slack of both half-cycle hops at SS is given below, with ideal clocks,
so the macros' clock latency and skew are not yet included.

=============================================  ==============  ==============
Path (worst of 2,208 macro inputs)             Before (ps)     After (ps)
=============================================  ==============  ==============
Channel register to launch register, setup     114.1           101.4
Channel register to launch register, hold      421.4           420.2
Launch register to macro pin, setup            104.2           80.8
Launch register to macro pin, hold             404.9           398.6
=============================================  ==============  ==============

5 Report lines
==============

Before, the write data into bank 5 (center register at x = 70 µm mean, the
bank's channel at x = 42 µm and y = 165 µm)::

    u_history.center_wr_data[16]$_DFFE_PP_/QN             79.3
    rebuffer3500/Y (BUFx3_ASAP7_75t_SL)                  382.0
    load_slew7824/Y (BUFx3_ASAP7_75t_R)                  712.8
    u_history.gen_bank[5].u_bank.channel_wd[16]/D        733.8   slack -80.4

After, the worst path lies inside lane 2, which was placed at the east edge
(x = 188 to 304 µm)::

    gen_lane[2].u_lane.twid_cos[9]$_DFF_P_/QN             58.3
    rebuffer3881/Y (INVx4_ASAP7_75t_SL), fanout 16       139.4
    rebuffer3880/Y (BUFx3_ASAP7_75t_SL), fanout 16       186.6
    _096625_/Y (AO222x2_ASAP7_75t_L)                     289.5
    gen_lane[2].u_lane.part_ic_high[19]/D                694.0   slack -16.2

The worst half-cycle path into a macro::

    u_history.gen_bank[2].u_bank.launch_wd[47]/CLK (fall) 370.4
    u_history.gen_bank[2].u_bank.launch_wd[47]/QN         453.8
    u_history.gen_bank[2].u_bank.u_ram/wd_in[47]          587.9   slack 80.8

6 Not checked
=============

The seven failing endpoints are all in the partial products of lane 2. The
partial-product stage is the tightest stage of every lane (synthesis estimates
1 ps of slack), and a lane that the placer spreads into the SRAM blocks'
channels or strips misses by 15 to 60 ps, whichever lane that is. No RTL
change holds this, so the lanes must be kept in the center band by placement.
The clock tree, timing repair, routing and the scan chains were not run. The
testbench passed after each RTL change (burst 114,916 cycles), and the
four-state check after reset showed no unknown output. Equivalence of the
netlist was not checked.
