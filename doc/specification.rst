==========================================
Skipper-DCP Doppler channel predictor
==========================================

1 Design
========

Skipper-DCP is a hardened ASAP7 macro that predicts the radio channels of four
MU-MIMO users for a massive-MIMO baseband SoC. It copies its users' soundings
off a sounding chain into a history of the last sixteen soundings, applies a
16-tap window and a zero-padded 64-point DFT to every angle-delay bin, finds
the two strongest Doppler peaks of each bin, advances their phase to four
horizons and merges the predictions onto a prediction chain.

Eight copies abut in a row in the SoC. Each copy serves four of the cell's 32
users, so both chains pass straight through every copy from the west edge to
the east edge, with a latency of exactly three core cycles.

The core clock ``clk`` runs at 1.35 GHz (740.7 ps). A second grade of the
macro runs it at 1.5 GHz (666.6 ps) on the same RTL, outline and pins, and
section 12 gives what differs. A low-power revision of the 1.35 GHz macro
gates each SRAM's clock and is described in section 13. The APB clock
``pclk`` runs at 100 MHz and is
asynchronous to ``clk``. The design is one level,
``skipper_dcp``, implemented flat, with sixteen ``fakeram_256x128`` SRAMs.

The parameter ``LANES`` sets the number of complex MAC lanes. It is 10 in the
delivered macro, the count that the trial synthesis chose (section 5.3). The
value 8 is allowed as well.

2 Ports
=======

The ports and their pin sides are listed in the table below. Chain pins on
the west and east edges sit at identical offsets and in the same order, so
that the ``_out_`` pins of one copy land on the ``_in_`` pins of the next.

=========================  ==========================================================  ======
Interface                  Ports                                                       Side
=========================  ==========================================================  ======
Sounding chain in          ``sounding_in_valid``, ``sounding_in_tag[15:0]``,            west
                           ``sounding_in_data[63:0]``
Prediction chain in        ``prediction_in_valid``, ``prediction_in_tag[15:0]``,        west
                           ``prediction_in_data[63:0]``
Sounding chain out         ``sounding_out_valid``, ``sounding_out_tag[15:0]``,          east
                           ``sounding_out_data[63:0]``
Prediction chain out       ``prediction_out_valid``, ``prediction_out_tag[15:0]``,      east
                           ``prediction_out_data[63:0]``
Core clock and reset       ``clk``, ``rst_n``                                           south
APB                        ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,        south
                           ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
                           ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
Test                       ``test_mode``, ``scan_en``, ``scan_in[7:0]``,                south
                           ``scan_out[7:0]``
=========================  ==========================================================  ======

The port timing is given in the next table. Budgets count from the mean clock
arrival at the registers, so the block's insertion delay does not enter them.

==========================  ======  ===========  ============  ==============================
Ports                       Mode    Input delay  Output delay  Driver or load
==========================  ======  ===========  ============  ==============================
``sounding_*``,             func    0 to 260 ps  0 to 260 ps   BUFx2_ASAP7_75t_L, 4 fF
``prediction_*``
``apb_*``                   func    0 to 5 ns    0 to 5 ns     BUFx2_ASAP7_75t_L, 10 fF
``scan_*``                  func    0 to 50%     0 to 50%      BUFx2_ASAP7_75t_L, 10 fF
every port                  shift   0 to 5 ns    0 to 5 ns     as in func
``clk``, ``pclk``           both                               BUFx4_ASAP7_75t_L
==========================  ======  ===========  ============  ==============================

In ``func`` the constraints hold ``scan_en`` and ``test_mode`` at 0, so the
scan ports lie on no timed path there and their budget in that mode
constrains nothing. The shift mode times them.

Every crossing between the clocks, and every asynchronous input, is bounded
by one core period of the grade (740.7 ps, or 666.6 ps at 1.5 GHz).

3 Chains
========

3.1 Beat formats
----------------

A sounding beat carries bins 2p and 2p+1 of one user. Its fields are given
below. Each sample holds I in its upper and Q in its lower 16 bits, both
Q1.15.

===================  ==============================================
Field                Meaning
===================  ==============================================
``tag[15:11]``       user, 0 to 31
``tag[10:4]``        bin pair p, 0 to 127
``tag[3:0]``         forwarded and otherwise ignored
``data[31:0]``       sample of bin 2p
``data[63:32]``      sample of bin 2p+1
===================  ==============================================

A user's sounding is 128 beats, pairs 0 to 127 in order. Beats of different
users may interleave beat by beat. Each user's own beats must still be in
pair order.

A prediction beat carries two horizons of one bin, with the fields below.

===================  ==============================================
Field                Meaning
===================  ==============================================
``tag[15:11]``       user
``tag[10:3]``        bin, 0 to 255
``tag[2]``           beat: 0 carries horizons 0 and 1, 1 carries 2 and 3
``tag[1:0]``         0
``data[31:0]``       prediction at horizon 2·beat
``data[63:32]``      prediction at horizon 2·beat+1
===================  ==============================================

Each prediction holds I in its upper and Q in its lower 16 bits, both Q1.15,
as a sounding sample does.

3.2 Pass-through and merging
----------------------------

Each chain has three register stages: one at the west pins, one in the center
band and one at the east pins. A beat sampled at the ``_in_`` pins on rising
edge n is driven on the ``_out_`` pins after edge n+2, so that the next copy
samples it on edge n+3. This holds for every beat, in every configuration and
with or without merging.

Every sounding beat is forwarded unchanged, this instance's own users'
beats included. The ingest unit sees each sounding beat as it enters the
center stage.

The center stage of the prediction chain loads the head of the output queue
whenever the west stage holds no valid prediction beat. Upstream beats are
therefore never delayed, dropped or reordered, and this instance's beats use
only idle cycles. Its own beats leave in queue order: for each user in bin
order, beat 0 before beat 1.

4 Function
==========

4.1 User map and ingest
-----------------------

The active user map has four entries, e = 0 to 3. A sounding beat belongs to
entry e if that entry is enabled and its user field equals the beat's user.
If two enabled entries hold the same user, the lower entry takes the beats.

Each entry keeps the following state: an open flag, the expected pair, a
gather register of one beat, a dropping flag, a slot pointer (the slot that
its next sounding uses), a 16-bit valid mask, an overrun flag, and a pending
flag with a snapshot of the newest slot and the valid mask. An entry is busy
while its transform is pending or running.

A beat of entry e with pair p is handled as follows.

1. Pair 0 while the entry is busy: the sounding is dropped whole. The overrun
   flag is set, the slot at the pointer is marked not valid and the pointer
   advances, so the lost sounding uses up its slot as a zero tap at its own
   time. The entry ignores its beats until the next pair 0. An open sounding
   first breaks off as in item 4.
2. Pair 0 otherwise: an open sounding first breaks off. A new sounding then
   opens in the slot at the pointer, whose valid bit is cleared, and the beat
   goes to the gather register.
3. The expected pair of an open sounding: an even pair goes to the gather
   register. An odd pair completes a word, which is written to the bank of
   the slot at word address e·64 + p/2 (rounded down). After pair 127 the slot
   is marked valid, the pointer advances, the entry's transform becomes
   pending and the snapshot is taken.
4. Any other pair while a sounding is open: the sounding breaks off. Its slot
   stays not valid and is used up, the pointer advances and the beat is
   ignored.
5. Any beat with p not 0 and no open sounding, or while dropping, is ignored.

A transform always reads its snapshot, so a drop, a break or a later sounding
never changes what a pending or running transform reads. A dropped sounding
writes nothing.

4.2 History
-----------

Bank k (k = 0 to 15) holds slot k of every entry. A word holds four bins of
one sounding, so bin b of entry e lies at word address e·64 + b/4 (rounded
down), in bits 32·(b mod 4) + 31 to 32·(b mod 4). Storage is exactly full:
4 entries × 256 bins × 16 slots × 32 bits equal 16 × 256 × 128 bits.

Each bank is single-ported and takes one access a cycle. Writes have
priority. A read waits for as many cycles as its bank has a write. A read
never meets a write to its own address, because a user's sounding is dropped
while its transform is busy. After reset every valid bit is clear, so SRAM
contents are never used before they are written.

4.3 Taps and window
-------------------

A transform of entry e runs bins 0 to 255. For each bin, tap t (t = 0 to 15)
is read from slot (newest + 1 + t) mod 16, so tap 0 is the oldest sounding and
tap 15 the newest. A slot whose snapshot valid bit is clear gives a zero
sample.

The windowed tap is, for each of I and Q,

   y_t = sat16((x_t · w_t + 2^14) >> 15)

where w_t is ``WINDOW[t]`` (Q1.15), ``>>`` is an arithmetic shift and sat16
clamps to the range −32768 to 32767. Only a sample of −1 with a weight of −1
saturates.

4.4 DFT
-------

Each bin gives 64 outputs X_k, k = 0 to 63, of the 16 windowed taps zero-padded
to 64 samples:

   A_k = Σ_t y_t · W^((t·k) mod 64)

The twiddle W^n = e^(−j2πn/64) is held in Q1.11 as C − jS, with
C = floor(2048·cos(2πn/64) + 0.5) and S = floor(2048·sin(2πn/64) + 0.5).
Indices 0, 16, 32 and 48 (1, −j, −1 and +j) are applied exactly, as the tap
times 2048 passed, swapped or negated, since Q1.11 cannot hold 1.0. The
quarter wave of the table is given below.

===  =====  =====     ===  =====  =====
n    C      S         n    C      S
===  =====  =====     ===  =====  =====
1    2038   201       9    1299   1583
2    2009   400       10   1138   1703
3    1960   595       11   965    1806
4    1892   784       12   784    1892
5    1806   965       13   595    1960
6    1703   1138      14   400    2009
7    1583   1299      15   201    2038
8    1448   1448
===  =====  =====     ===  =====  =====

Accumulation is exact (scale 2^−26). The output is rounded half up to Q6.14:
X_k = (A_k + 2^11) >> 12 for each of I and Q, a 20-bit signed value. Because
``|A_k|`` ≤ 16 · 32768 · 2896 < 2^31, X_k always fits.

Lane l computes the outputs k = r·LANES + l in rounds r = 0, 1 and so on.
Each cycle one windowed tap is broadcast to every lane.

4.5 Peak search
---------------

The magnitude squared is M_k = XI_k² + XQ_k². Bin k is a local maximum if
M_k > M_(k−1) and M_k ≥ M_(k+1), with indices taken modulo 64. A plateau
therefore counts once, at its lowest bin, and a bin in which every M_k is
equal has no peak.

Note that a run of equal values therefore also counts at its lowest bin when
the value before the run is lower, even if a higher value follows the run.

Local maxima are ranked by M, the larger first, and at equal M the lower k
first. The first is peak 1. The second is peak 2 only if it is dominant, that
is if 8·M2 ≥ M1. A window's sidelobes stay below that level (the rectangular
window's highest sidelobe reaches about 0.05 of the main peak in M), so a
single tone gives one peak. A bin with one local maximum, or whose second is
not dominant, has no peak 2, and a bin with none has neither.

A history with one valid slot gives a flat spectrum, in which the peaks are set
by the rounding of the twiddles. Its predictions carry no Doppler information,
and they are still exactly as this section defines them.

Each peak is refined to 1/8 bin by three-point interpolation on M:

   N = M_(k+1) − M_(k−1),   D = 2·M_k − M_(k−1) − M_(k+1),
   d = floor((8·N + D) / (2·D))

D is positive at every local maximum, and d lies in −4 to 4. The peak's
frequency is k + d/8 bins. If D were zero, d would be 0.

4.6 Prediction
--------------

For horizon value H (0 to 15, counted in soundings after the newest, so H = 1
is the next sounding) and a peak (k, d, X), the phase index is

   P = floor((16·k·(H + 15) + d·(2H + 15) + 1) / 2) mod 512

The half steps of an odd d are rounded up, towards plus infinity. The index
refers the DFT value, which carries the phase of the oldest tap shifted by
the window's centre (t = 7.5) for an off-grid peak, to the newest sounding and
on to the horizon. It is exact for a symmetric window. Note that d is signed
and k is not wrapped with it: a peak at k = 0 with d = −2 and H = 1 gives
P = 495.

The rotation is R = e^(+j2πP/512). Entries 0, 128, 256 and 384 (1, +j, −1 and
−j) are applied exactly. The others are Cp = floor(32768·cos(2πP/512) + 0.5)
and Sp = floor(32768·sin(2πP/512) + 0.5), all within ±32767:

   ZI = XI·Cp − XQ·Sp,   ZQ = XI·Sp + XQ·Cp     (scale 2^−29)

The two peaks' rotated values are summed, S = Z1 + Z2, where a missing peak
contributes zero. The sum is rounded to V = (S + 2^14) >> 15 (scale 2^−14) and
scaled by the gain G (``GAIN``, unsigned Q4.12):

   O = sat16((V · G + 2^10) >> 11)

O is the Q1.15 prediction. Software sets G to round(4096 / Σ w_t) for unity
gain on an on-grid tone. With the reset window (every weight 0x7FFF) and the
reset gain 0x0100, a static user with a full history is reproduced within
1 LSB.

4.7 Control and output queue
----------------------------

The control starts transforms one at a time. The next one may start while the
last bins of the previous one are still in the pipeline. It picks pending
entries round robin: after entry e has started, the order is e+1, e+2, e+3, e (modulo 4).
After reset the order starts at entry 0. The windowed taps of the next bin,
including the first bin of the next transform, load into a second tap buffer
while the lanes work, so transforms run back to back.

The output queue holds 16 beats. A bin starts only if
2·(bins in flight + 1) + queue occupancy ≤ 16, so the queue never overflows.
While the prediction chain is busy the transform stalls at a bin boundary and
no prediction is lost.

A transform is running from its start until the last beat of its last bin
has entered the queue.

5 Throughput and latency
========================

5.1 Rates
---------

A bin takes 16 · ceil(64/LANES) cycles: 128 cycles at 8 lanes and 112 at 10.
At 10 lanes the rate differs from 1,024/LANES (102.4) because a round of 10
outputs does not divide 64. At 8 lanes a user's sounding takes 32,768 cycles
(24.3 µs at 1.35 GHz), and at 10 lanes 28,672 cycles (21.2 µs).

5.2 Burst
---------

``burst_cycles`` counts from the cycle in which the burst's first sounding
beat for this instance is at the ``sounding_in`` pins to the cycle in which
the burst's last prediction beat is at the ``prediction_out`` pins. At 8 lanes
it is 4 · 32,768 = 131,072 cycles, plus the first sounding's 128 beats and the
pipeline's latency from the last sounding beat to the first prediction beat
(interface document, section 2.3), against a limit of 135,000 cycles (100 µs
at 1.35 GHz, 90 µs at 1.5 GHz).

5.3 Lane count
--------------

Below 8 lanes the four-user burst misses its limit (163,840 cycles at 7
lanes), and 9 lanes take as long as 8. The plan sizes the macro at about
80,000 cells, and 10 lanes come nearer to it than 8 (70,180 against 62,910
cells in the trial synthesis), so the macro has 10 lanes, at the 112-cycle bin
rate. The trial synthesis counts for 8 and 10 lanes are kept in the run
records.

6 Registers
===========

The APB interface uses byte addresses ``apb_paddr[11:0]``, word aligned
(bits 1:0 are ignored), and 32-bit data. The registers are listed below.
Unused bits read 0.

=============  ===============  ======  ============  ===================================================
Address        Name             Access  Reset         Fields
=============  ===============  ======  ============  ===================================================
0x000          ID               RO      0x44435001    identification
0x004          CONTROL          RW      0             bit 0 COMMIT: write 1 to request a commit, reads 1
                                                      while one is pending. Bit 1 CLEAR_OVERRUN: written
                                                      with COMMIT, the commit also clears every overrun
                                                      bit. Reads 0.
0x008          STATUS           RO      see text      bit 0 COMMIT_PENDING, bit 1 CORE_UP, bit 2 BUSY,
                                                      bits 7:4 OVERRUN[3:0], bits 11:8 SATURATED[3:0]
                                                      (release 2.3 only, section 15)
0x00C          GAIN             RW      0x00000100    bits 15:0 G, unsigned Q4.12
0x010          HORIZONS         RW      0x00004321    bits 4i+3:4i horizon i (0 to 15), i = 0 to 3
0x014          USER_MAP         RW      0             byte e: bit 7 enable, bits 4:0 user, e = 0 to 3
0x040 + 4t     WINDOW[t]        RW      0x00007FFF    bits 15:0 weight of tap t (int16, Q1.15), t = 0 to 15
=============  ===============  ======  ============  ===================================================

``apb_pready`` is high, with no wait states, except while the APB side is in
reset, when it is low. It falls at the assertion of ``presetn`` and rises on
the first ``pclk`` edge after the synchronized release. The response of a
transfer (``apb_pslverr`` and ``apb_prdata``) is decided from the setup phase
and registered, so that no path runs from an APB input to an APB output. A
COMMIT write whose setup phase is accepted while the core is still up, with
``rst_n`` falling before its access phase, is dropped without an error,
because the core reset ends every commit. Reads never give an error. Undefined
addresses read 0. Writes to them and to read-only registers are ignored
without an error.

BUSY is set while a transform is pending or running, a bin is in flight or the
output queue is not empty. BUSY and OVERRUN, and SATURATED where it exists, are
sampled from the core continuously through a handshake, so they follow the core
a few ``pclk`` cycles late. They are gated with CORE_UP in the read data, so
a read that shows CORE_UP 0 shows them 0. The handshake goes on through a
``presetn`` alone, so the first read after it shows the latest sample.
OVERRUN[e] is set by a dropped sounding of entry e and stays set until a
commit with CLEAR_OVERRUN, a commit that changes entry e (section 7), or a
core reset.

7 Configuration commit
======================

The core uses only its active copy of GAIN, HORIZONS, USER_MAP and WINDOW.
Software writes the programmed registers and then writes COMMIT. The
programmed registers are copied into the active copy as a whole, through a
four-phase request and acknowledge handshake with two-stage synchronizers.

1. Writing COMMIT raises the request. COMMIT_PENDING is then 1.
2. The core sees the request. From the next cycle on no transform starts.
   The core takes the copy into a staging register when no transform is running, no
   bin is in flight and the output queue is empty. It does not wait for a
   pending transform or an open sounding. If the request falls before the
   copy is staged (section 8.2), transforms start again.
3. Three core cycles later (a full synchronizer delay) the core samples the
   request again. If it is still high, the staged copy is applied. Otherwise
   it is discarded. Transforms may start again after this step.
4. The core raises the acknowledge. The APB side drops the request when it
   sees it, the core drops the acknowledge when it sees the request low, and
   COMMIT_PENDING clears when the APB side sees the acknowledge low.

When the copy is applied, an entry changes if its enable or user changes, or
if a lower enabled entry with the same user starts or stops shadowing it
(section 4.1), that is if whether it takes its user's beats differs between
the old and the new copy. Every entry that changes loses its open sounding,
dropping state, valid mask (all clear), slot pointer (0), pending transform
and overrun bit. A new user therefore never inherits an old user's history,
and an entry that a lower entry uncovers never resumes a history with the
soundings that it missed. A transform that is pending at the apply, or whose
sounding completes while the request waits or the copy is staged, runs after
the apply under the new copy, or is cleared if its entry changes.

Because the copy is taken only when no transform is running and no bin is in
flight, and no transform starts from the cycle after the core sees the
request until the copy is applied or discarded, no transform or bin ever sees a mix of two
configurations.

While a commit is pending, or while the core is not up (CORE_UP = 0), a write
to GAIN, HORIZONS, USER_MAP or WINDOW, and a write of CONTROL with COMMIT set,
is refused: ``apb_pslverr`` is 1 and nothing changes. A write of CONTROL with
COMMIT clear has no effect and no error.

8 Clocks and resets
===================

8.1 Clock domains
-----------------

The clock domains are listed below.

=========  =======================  ==================================================
Clock      Period                   Contents
=========  =======================  ==================================================
``clk``    740.7 ps (1.35 GHz)      everything but the APB slave and programmed registers
           or 666.6 ps (1.5 GHz)
``pclk``   10 ns                    APB slave, programmed registers, handshake ends
=========  =======================  ==================================================

``pclk`` runs through the minimum length of either reset and while an APB
transfer or a commit is under way. At other times it may stop, and the core
runs on without it.

8.2 Resets
----------

Each reset is asserted asynchronously and released through its own two-stage
synchronizer. In ``test_mode`` the synchronizers are bypassed.

``rst_n`` alone returns the core to its reset state: active configuration at
the reset values of section 6, every valid mask clear, pointers at 0, overrun
clear, queue empty and acknowledge low. CORE_UP falls with ``rst_n``, the APB
side then ends a pending commit with no transfer, and commits and
configuration writes are refused until CORE_UP is 1 again. CORE_UP falls at
once, and COMMIT_PENDING by the third ``pclk`` edge after the assertion.
CORE_UP rises by the third ``pclk`` edge after ``rst_n`` rises. A read shows a
change made on a ``pclk`` edge when its setup phase ends on a later edge. The
programmed registers keep their values, so software commits again after a core
reset. While the core is in reset both chain outputs drive ``valid`` low, from
the assertion of ``rst_n`` and from power-up before the first ``clk`` edge,
and the chain inputs are ignored. The first beat taken after ``rst_n`` rises
is the one sampled on the third rising ``clk`` edge after the release, or on
the fourth when the synchronizer's first stage takes the release one edge
late. A source starts sending on the fourth edge. Beats sampled before the
first beat taken are dropped and not forwarded.

``presetn`` alone returns the programmed registers to their reset values and
drops the request on the first ``pclk`` edge of the reset. A staged copy whose
request is then seen low is discarded, so the core keeps its previous active
configuration whole. The core keeps running. An APB transfer that starts
before the APB side has left reset, or whose access phase the reset cuts,
waits with ``apb_pready`` low and then completes as a transfer whose setup
phase came at the release.

The minimum lengths are given below. They cover the two synchronizer stages
of each side and the handshakes that a reset must clear.

============  ==============  ==================================================
Reset         Minimum length  Clears
============  ==============  ==================================================
``rst_n``     40 ns           core, core ends of both handshakes, CORE_UP
``presetn``   40 ns           APB slave, programmed registers, request
============  ==============  ==================================================

9 Test
======

The block has two modes. In ``func`` the clocks run at speed with
``scan_en`` and ``test_mode`` low. In ``shift`` both clocks run at 100 MHz
from the tester, in phase, with ``scan_en`` and ``test_mode`` high.

Scan uses eight balanced chains from ``scan_in[i]`` to ``scan_out[i]``,
stitched by location after placement, each of 2,307 or 2,308 scan flops
(2,308 or 2,309 in release 2.3, section 15.6). Negative-edge
registers go at the head of a chain. A chain that starts on a negative-edge
register takes ``scan_in`` through a latch that is open while ``clk`` is low,
so the port is captured at the rising edge, as on the other chains. The ``pclk`` registers close
chain 7, behind the one lockup latch where a chain passes from one clock to
the other, so ``scan_out[7]`` is timed against ``pclk``. A synchronizer's two
stages stand next to each other in a chain. ``scan_out`` is held low unless
``test_mode`` is set. The chains invert from cell to cell, since the scan
flops have only an inverting output.

``scan_en`` drives a planned buffer tree of four levels: a root beside the
pin, a buffer for each region (west, center and east), branches of at most
16 leaves, and leaves of at most 32 pins. The pins of the falling-edge flops
take ``scan_en`` through a latch on each side that is open while ``clk`` is
low, so they see a change of the enable half a period after the rising-edge
flops do, and the port keeps half a period to them as it does to the
others. In the shift mode only ``test_mode`` is held, so ``scan_en`` is timed
from its pin and the functional paths are timed as capture at the tester's
period, with hold between ``clk`` and ``pclk`` included.

Clock gates are ASAP7 ICG cells behind a wrapper, with the test enable tied
to ``scan_en``. Each unit has a coarse gate one level below the root of the
tree, enabled while the unit has work and while the core is in reset.
Synthesis infers no further gates, so register enables keep their
multiplexers. There are seventeen gates:

* one each for ingest, transform control, the tap loader, the peak search,
  the predictor and each of the ten lanes;
* one for the history unit. Its sixteen SRAMs and each bank's falling-edge
  enable and write strobes stay on the free clock. All its other registers,
  the falling-edge address and data launch registers among them, take the
  gated clock. The gate is enabled while a write or read request is
  presented and for eight cycles after the last one. A read's last valid
  flag clears on the seventh edge after the request is taken, so one cycle
  is spare;
* one for the staging and active configuration copies, enabled in the cycle
  that stages a commit and in the cycle that applies it.

10 Floorplan and clocking
=========================

10.1 Outline
------------

The outline is 1.6 times as wide as it is tall and is sized for 62%
utilization (cells, taps and macros over the core). The sixteen SRAMs take
16 × 16.72 µm × 84 µm = 22,472 µm². With the plan's estimate of 12,000 µm² of
cells after scan and repair, the core is 298 µm × 186 µm. The RTL was frozen
at commit 9483a27, whose netlist fixed the die at 312.336 µm × 195.210 µm
(60,971 µm²) and the core at 308.016 µm × 190.890 µm. The idle-power check
then failed, and its report led to the history and configuration gates of
commit bd9b251, within the same outline. The RTL is frozen at that commit,
and a later change needs a reason from a report, a review or a failing test.
Commit 9500e6e added assertions to the history unit that the unit gate
closes only with every stage flag clear. Assertions are not synthesized, and
the synthesized netlist is unchanged byte for byte.

10.2 Regions
------------

The regions follow the data flow from west to east, as listed below.

=================  ============  ====================================================
Region             Width         Contents
=================  ============  ====================================================
West strip         15 µm         chain input registers at the pins
West SRAM block    about 95 µm   banks 0 to 7
Center band        about 80 µm   chain center stage, ingest, crossbar, loader, lanes,
                                 peak search, predictor, control; APB, synchronizers
                                 and clock root at its south end
East SRAM block    about 95 µm   banks 8 to 15
East strip         15 µm         chain output registers at the pins
=================  ============  ====================================================

The SRAMs stand upright (R0, MX, MY or R180). ASAP7 has a single gate
direction, so a macro turned by 90 degrees could not be manufactured, even
though its abstract would pass DRC and LVS. Each SRAM block holds two rows of
four macros, one row on the core's north edge and one on its south edge.
In each row the macros form two face-to-face pairs around a vertical channel
of at least 14 µm that holds both banks' input registers and read selection.
Back-to-back macros abut. Two rows take 168 µm of the 186 µm height, and the
horizontal channel between them carries the chain wires, their repeaters and
the crossbar wires.

10.3 SRAM timing
----------------

Read data appears 218 ps after the clock, and every input needs 50 ps of setup
and hold. The view is typical only, so it carries a 10% derate, and figures
that depend on it are estimates. Every SRAM input is launched from a
negative-edge register beside the macro's pins, fed by a rising-edge register
in the same channel. Requests go from the center band to one register for each
group of four banks (west south, west north, east south and east north), and
from there to the channel registers, so that no register drives all sixteen
banks. The macro's hold is then met by half a cycle without delay buffers,
only the short hop inside the channel has half a cycle (370 ps, or 333 ps at
1.5 GHz), and each long
wire has a full cycle. Read data is selected 4:1 by bin and captured on the
rising edge in the channel, then selected 4:1 and registered in its group, and
then selected 4:1 into the center band. A read returns its sample seven cycles
after its request is granted.

10.4 Clock tree and power
-------------------------

The core tree has its root at the ``clk`` pin, a trunk up the center band and
branches through the channels and strips. Unit gates sit one level below the
root. The chain stages and SRAM clock pins hang from ungated branches.
Insertion delay is at most 380 ps and skew at most 60 ps over every ``clk``
sink, SRAM clock pins included, at the slow corner. The tree is balanced on
wire estimated on M5, so every clock net above the leaves is routed on M5 to
M7 with twice the default spacing, and only the leaf nets use M2 to M4. LVT is the base, RVT is used
where slack allows and SLVT is at most 32% of cells.

Signals use M1 to M7. The grid uses M1 and M2 rails, M5, M6 and M7 straps and an
M8 and M9 mesh whose M9 straps are the block's supply pins. The upright SRAMs'
M4 supply stripes run horizontally, so M5 straps cross them. Static drop is
within 3% on each rail, with each SRAM taken as 4 mW.

11 Limits
=========

The limits that sign-off and the project's own checks hold the block to are
listed below.

=================================================  ==============================
Limit                                              Value
=================================================  ==============================
Setup at SS (0.63 V, 100 C), 5% OCV, 22 ps         no negative slack
Hold at SS and FF, 8 ps                            no negative slack
Chain port budgets                                 260 ps in and out
APB port budgets                                   5 ns
Four-user burst                                    at most 135,000 cycles
Static IR drop                                     3% per rail
Insertion delay and skew at SS                     380 ps and 60 ps
SLVT share                                         at most 32% of cells
Chain pass-through                                 exactly 3 cycles
Idle standard-cell power at TT                     at most 15% of the burst's
Liberty port timing against flat STA               within 5 ps at SS, TT and FF
Two abutted copies, Liberty models only            setup and hold met at SS and FF
=================================================  ==============================

12 The 1.5 GHz grade
====================

12.1 Scope
----------

The 1.5 GHz grade runs ``clk`` at 666.6 ps. Its RTL, ports, registers,
function, cycle counts, outline, pin shapes, pin order and M9 supply straps
are those of the 1.35 GHz grade, so either grade fits the same place in the
row and abuts a copy of itself. Every limit of section 11 holds for it, with
the period and the bounds that follow from it taken from the table below.
The grade is built and signed off on its own, and the constraints of both
grades take the core period from one setting (``CORE_PERIOD_PS``).

12.2 Figures that follow the period
-----------------------------------

The figures that change with the core period are listed below.

=============================================  ==============  ==============
Figure                                         1.35 GHz        1.5 GHz
=============================================  ==============  ==============
``clk`` period                                 740.7 ps        666.6 ps
Bound on crossings and asynchronous inputs     740.7 ps        666.6 ps
Scan port budget in ``func``, half a period    370.4 ps        333.3 ps
Half-cycle hop to the SRAM inputs              370.4 ps        333.3 ps
Four-user burst limit, 135,000 cycles          100 µs          90 µs
User sounding at 10 lanes, 28,672 cycles       21.2 µs         19.1 µs
Longest COMMIT_PENDING at 10 lanes             21.6 µs         19.5 µs
Reset minimum lengths                          40 ns           40 ns
=============================================  ==============  ==============

The reset lengths are given in ns, and at the shorter period they span more
core cycles than before, so they still cover every synchronizer and
handshake that a reset must clear. The chain budgets (260 ps), the APB budgets (5 ns),
the clock uncertainty (22 ps and 8 ps), the 5% derate and the shift mode at
100 MHz do not change either.

12.3 Rows
---------

A row is built from copies of one grade, and the two-copy check of section 11
covers two copies of the same grade. Both grades carry the cell name
``skipper_dcp``, so a row that held copies of both would need one of them
renamed, and would run at 740.7 ps. Such a row has not been checked.

13 The low-power revision
=========================

13.1 Scope
----------

The low-power revision (level ``skipper_dcp_lp``) stops each SRAM's clock
in every cycle in which its bank is not accessed. The SRAM's Liberty view
charges 1.345 pJ on each clock edge whether or not the macro is enabled,
58.1 mW for the sixteen at 1.35 GHz, which release 1.1 spends in the burst
and with no soundings alike. Ports, registers, function, cycle counts, the
1.35 GHz period, the outline, pin shapes and order, the M9 supply straps, the
macro placement and the grid are those of release 1.1, so the revision takes
the same place in the row. Every limit of section 11 holds for it. Its own
limits add a steady-burst power of at most 135 mW by sign-off (each SRAM
taken as 4 mW while accessed) and a whole-macro idle power of at most 10 mW
at TT, SRAMs included.

The released RTL is not changed. The revision is one patch
(``revision/bank_gates.patch``), which make applies to a copy of ``rtl/``,
and the revision's design file names that copy.

13.2 Bank gates
---------------

Each bank has a clock gate between ``clk`` and its SRAM's clock pin,
through the same wrapper as the unit gates. The gates are listed below.

=====================================  ==================================
Item                                   Value
=====================================  ==================================
Instance                               ``u_history.gen_bank[k].u_bank.u_ram_gate``,
                                       k = 0 to 15
Clock                                  ``clk``, ungated
Enable                                 the bank's falling-edge chip-enable
                                       strobe (``launch_ce``), which is the
                                       SRAM's ``ce_in``
Test enable                            ``scan_en``
Output                                 the SRAM's ``clk`` pin
=====================================  ==================================

The gate passes exactly the rising edges at which ``ce_in`` is 1. The SRAM
does nothing at an edge with ``ce_in`` low, so it sees the same accesses as
on the free clock, and every output and cycle count is unchanged. The
enable changes only at a falling edge, while the gate's latch is open, so it
is settled half a cycle before the edge that it passes. The chip-enable,
write, address and data strobes stay on the clocks of section 9. A reset
does not open a bank gate: the chip-enable strobe is cleared with the
history unit, and the SRAM holds no state that a reset must clear. In
``shift`` the gates are open, as the unit gates are.

With the bank gates the revision has 33 clock gates: the seventeen of
section 9 and one for each bank.

13.3 Clock tree
---------------

The RTL's wrapper gives each bank gate an ICGx2, which is too weak for the
SRAM's 25 fF clock pin (about 100 ps of slew at TT). The layout sets the
sixteen bank gates to ICGx4 and places each in its bank's channel beside
the SRAM's clock pin before the tree is built. The tree is balanced through
the gate: the gates' clock pins are reached earlier than the registers'
clock pins by about a gate's delay, and one buffer drives each SRAM pin. The limits of
section 10.4 (380 ps and 60 ps over every ``clk`` sink, SRAM clock pins
included) hold unchanged. Because the gate is clocked earlier than the
falling-edge register that launches its enable, the enable's half cycle
loses the difference, and its setup at SS is reported for each bank.

13.4 Power
----------

With the gates, an SRAM's clock pin toggles only in the cycles in which its
bank is accessed, about 0.9% of the burst's cycles from reads and up to
1.1% on the bank that takes the burst's writes, and never with no soundings.
The standard-cell idle share of section 11 is unchanged in kind, and the
whole macro's idle power then rests on the standard cells and the SRAMs'
leakage.

14 The low-power 1.5 GHz grade
==============================

14.1 Scope
----------

The low-power 1.5 GHz grade (level ``skipper_dcp_1500_lp``) is the 1.5 GHz
grade of section 12 with the bank gates of section 13. Ports, registers,
function, cycle counts, the 666.6 ps period and the bounds that follow from
it, the outline, pin shapes and order, the M9 supply straps, the macro
placement and the grid are those of section 12, so the grade takes the same
place in the row. Every limit of section 11 holds for it, with the figures
of section 12.2. Its own limits add a steady-burst power of at most 140 mW
by sign-off (each SRAM taken as 4 mW while accessed) and a whole-macro idle
power of at most 10 mW at TT, SRAMs included.

The released RTL is not changed. The grade applies the patch of section 13
and then one more (``revision/bank_enable.patch``), which changes only the
bank gate's enable, to a copy of ``rtl/``, and the grade's design file names
that copy.

14.2 Bank gate enable
---------------------

The bank gates, their clock, test enable and output are those of section
13.2, and so are the 33 clock gates. Only the enable differs, as listed
below.

=====================================  ==================================
Item                                   Value
=====================================  ==================================
Enable                                 the bank's rising-edge channel
                                       register ``channel_ce``, on the
                                       history unit's gated clock
Copy at the SRAM                       ``launch_ce`` (the SRAM's
                                       ``ce_in``) takes ``channel_ce`` at
                                       each falling edge of ``clk``
Enable setup at the gate               one period less the tree offset
                                       between gate and register
Enable hold at the gate                the tree offset, since the gate is
                                       clocked ahead of the register
=====================================  ==================================

The gate's latch is open while ``clk`` is low, and in that phase
``channel_ce`` and ``launch_ce`` hold the same value, in operation, in reset
(``channel_ce`` is cleared while the history unit's gate is open) and at the
first access after idle. The gate therefore passes exactly the rising edges
at which ``ce_in`` is 1, as in section 13.2, and every output and cycle count
is unchanged. The one exception is the first capture edge after a scan
shift. ``launch_ce`` is a falling-edge scan flop, which still shifts at the
fall after the last shift edge, since its scan enable passes through a latch
(section 9), so it can hold another bit than ``channel_ce`` at that capture
edge. The interface document gives what the tester sees (section 5).

At 666.6 ps the falling-edge strobe would leave the enable half a period
less the tree offset, since the gate is clocked earlier than the strobe
register. The register's whole period removes that limit. Its enable
changes at the edge at which the gate's latch closes, so the gate's clock
must arrive before the register's output changes. In the layout this is the
enable's hold check at the gate. In a netlist simulation without delays the
same order must hold in simulation steps, and the project's edge check
requires, for each bank, exactly one SRAM clock edge in each cycle with
``ce_in`` set at the edge and none in any other cycle while ``scan_en`` is
low.

14.3 Clock tree
---------------

As in section 13.3, the layout sets the sixteen bank gates to ICGx4 and
places each beside its SRAM's clock pin before the tree is built, and the
tree is balanced through the gate. The limits of section 10.4 (380 ps and
60 ps over every ``clk`` sink, SRAM clock pins included) hold unchanged.
The enable's setup at SS and hold at FF are reported for each bank.

15 Saturation status
====================

15.1 Scope
----------

This section applies to the level ``skipper_dcp_lp_eco2`` (release 2.3)
only. In every earlier release, up to 2.2, STATUS bits 11:8 read 0.

Each prediction is clamped to 16 bits (section 4.6), and a clamped
prediction leaves on the chain with no mark. Release 2.3 is the low-power
revision of section 13 with one sticky flag per map entry, SATURATED[e] in
STATUS bit 8 + e, so that software can see that an entry's predictions were
clamped and lower G. Ports, the sounding and prediction chains, cycle
counts, every other register field and every clock gate with its enable are
those of release 2.1. Every limit of section 13.1 holds for it.

The RTL is release 2.1's with one more patch (``eco/saturation.patch``),
which make applies to the copy of section 13.1, and the level's design file
names that copy.

15.2 Set and clear
------------------

SATURATED[e] is set when sat16 of section 4.6 clamps a prediction of entry
e, that is when (V·G + 2^10) >> 11 is above 32767 or below −32768, for I or
Q at any horizon. A prediction that rounds to exactly 32767 or −32768 is
not clamped and does not set it. The flag stays set until one of the
following clears it, exactly as OVERRUN[e] is cleared:

* a commit with CLEAR_OVERRUN, which clears all four flags;
* a commit that changes entry e (section 7);
* a core reset (``rst_n``).

A commit clears the flag one ``clk`` edge after the edge that loads the active
copy, on the same edge as OVERRUN[e]. A clamp cannot meet that clear in one
cycle, because the copy is staged only while no transform is running and no
bin is in flight, and no transform starts before it is applied (section 7).
The RTL gives the clear precedence all the same, which only a forced signal
could show at the ports. A clamp under the new configuration sets the flag
again. A testbench that follows the flag ahead of the handshake may watch
``u_apb.saturated_reg``.

15.3 Latency
------------

The flag reaches STATUS through the status handshake with BUSY and OVERRUN.
The steps are listed below, with edge n the ``clk`` edge at which the
clamped prediction is registered.

=====================================================  ==========================================
Step                                                   Edge
=====================================================  ==========================================
clamped prediction registered in the predictor         ``clk`` edge n
sticky flag set                                        ``clk`` edge n + 1
flag taken into the handshake's sample register        first later ``clk`` edge at which the core
                                                       end of the handshake is idle
STATUS bit set                                         third ``pclk`` edge after that sample
STATUS read returns the bit                            read whose setup phase ends on a later
                                                       ``pclk`` edge
=====================================================  ==========================================

The core end takes one sample per round of the handshake. The APB side
captures the sample on the third ``pclk`` edge after the request rises, the
core drops the request on the third ``clk`` edge after that, the APB side
drops the acknowledge on the third ``pclk`` edge after that, and the core
takes the next sample on the third ``clk`` edge after that. A round
therefore takes at most six ``pclk`` and six ``clk`` periods (64.4 ns at
1.35 GHz and 100 MHz). With these clocks the STATUS bit changes between the
third and the ninth ``pclk`` edge after the sticky flag, when every
synchronizer's first stage takes the new level on the first edge. A first
stage that takes it one edge later adds one period of its clock. The
request passes its synchronizer three times in a round, so the bit changes
by the twelfth ``pclk`` edge at the latest.

A clear reaches STATUS by the same rule, counted from the ``clk`` edge that
clears the flag, so by the tenth ``pclk`` edge after the edge that loads the
active copy with every first stage on time, and by the thirteenth with the
late edges above. COMMIT_PENDING can fall on the fifth, so a flag that the
commit cleared can still read 1 for up to eight ``pclk`` cycles after
COMMIT_PENDING reads 0. OVERRUN behaves the same way.

15.4 Resets
-----------

``rst_n`` alone clears every flag. Bits 11:8 are gated with CORE_UP in the
read data, and the APB side holds its copy at 0 while CORE_UP is 0, so they
read 0 in any read that shows CORE_UP 0 and stay 0 after the reset until a new
clamp. ``presetn`` alone does not clear the flags. The handshake goes on
through the APB reset, so the first read after it shows the latest sample,
which can be newer than the last read before it. A flag is in STATUS from the
third to the twelfth ``pclk`` edge after it is set (section 15.3), with or
without the reset. The minimum reset lengths of section 8.2 are unchanged.

15.5 Registers and clocks
-------------------------

The change adds 13 flip-flops, listed below.

================================  ==================  ============================  ==========================================
Register                          Clock               Reset                         Function
================================  ==================  ============================  ==========================================
``u_predictor.out_saturated``     predictor's gated   none                          clamp of the prediction in ``out_value``,
                                  clock                                             loaded with it
``u_apb.saturated_reg[3:0]``      ``clk``, free       ``rst_n``, synchronous        sticky flags
``u_apb.status_hold_reg[8:5]``    ``clk``, free       none                          handshake sample (bits 4:0 hold OVERRUN
                                                                                    and BUSY as before)
``u_apb.status_saturated_reg``    ``pclk``            held at 0 while CORE_UP is    STATUS bits 11:8
                                                      0, kept through ``presetn``
================================  ==================  ============================  ==========================================

The predictor gives the flag qualified by ``out_valid`` and the entry of the
bin in prediction (``bin_entry``). That entry is loaded when the bin enters
the predictor and holds until the bin's last prediction, since bins arrive
at least 112 cycles apart and a bin's predictions end 41 cycles after it
enters.

The sticky flags are on the free clock beside the handshake's sample
register. A flag on the predictor's gated clock would miss a clear given
while the predictor is idle, and opening that gate at an apply would change
the released gate enable. The predictor's gate cannot stop while
``out_valid`` is 1, because ``out_valid`` is one of the terms of the
predictor's clock request. Each clamped prediction therefore sets the flag
in exactly one ``clk`` cycle and cannot set it again after a clear.

15.6 Layout
-----------

The level is laid out by a full run of the flow in a build folder of its
own (``make GRADE=lpeco2``), with the settings and repair margins of release
2.1 (5 ps setup, 8 ps hold), on the outline, pins, pin order and M9 supply
straps of release 1.1. The new flops are scan flops and are stitched with
the others by location, so the chains hold 18,470 scan flops, 2,308 or 2,309
a chain.
