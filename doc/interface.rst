===============================
Skipper-DCP interface behaviour
===============================

1 Scope
=======

This document gives what is seen at the ports and registers of
``skipper_dcp``, cycle by cycle where it matters, for integration and for the
testbench. Formats and arithmetic are those of the Skipper-DCP specification
(sections 3 and 4). Times on the chains are counted in rising ``clk`` edges,
and on the APB in rising ``pclk`` edges.

Everything below holds unchanged for both grades, for the low-power
revision (specification, section 13) and for the low-power 1.5 GHz grade
(specification, section 14). Their bank gates stop an SRAM's clock only in
cycles in which the SRAM is not accessed, so no port, register, cycle count
or order of results differs in operation. Section 5 gives the one capture
cycle in test in which the low-power 1.5 GHz grade differs.

Section 3.3 applies to release 2.3 (level ``skipper_dcp_lp_eco2``,
specification, section 15) only. In every earlier release, up to 2.2, STATUS
bits 11:8 read 0, and everything else below holds for release 2.3 as well.

2 Chains
========

2.1 Timing
----------

The chain timing is given below. Every figure holds in every configuration.

==========================================  ========================================
Event                                       Outcome
==========================================  ========================================
beat at ``*_in`` pins on edge n             same beat at ``*_out`` after edge n+2
                                            (the next copy samples it on n+3)
sounding beat of this instance's user       forwarded as any other beat
upstream prediction beat                    forwarded, never delayed
own prediction beat                         loaded into the center stage on an
                                            edge m with the west stage idle; at
                                            ``prediction_out`` after edge m+1
==========================================  ========================================

The chains have no back pressure. Every input beat is taken.

2.2 Requests on one resource
----------------------------

The cases where requests meet are listed below with their outcome.

==========================================  =============================================
Case                                        Outcome
==========================================  =============================================
upstream prediction beat and a queued own   upstream beat passes; the own beat waits in
beat reach the center stage together        the queue for the next idle cycle
queue full                                  no new bin starts until two entries are free;
                                            no beat is lost
two users' soundings interleaved            both are taken; each user's pairs must be in
                                            order
pair 0 of a user whose transform is         sounding dropped whole, OVERRUN set, slot
pending or running                          used up as a zero tap
sounding write and transform read on one    write first; the read waits while its bank
bank in the same cycle                      has a write
sounding write and read on one address      cannot happen (drop rule above)
two enabled map entries with one user       the lower entry takes the beats; a commit
                                            that shadows or uncovers the higher entry
                                            changes it (section 3.2)
==========================================  =============================================

2.3 Order of predictions
------------------------

Each user's predictions leave in bin order, beat 0 then beat 1 of each bin.
Transforms run one at a time. Between users the order is round robin over the
map entries with pending transforms, starting after the entry that started
last (entry 0 first after reset). A transform starts as soon as the previous
transform has handed its last bin to the tap loader and a sounding is
complete, unless the core has seen a commit request (section 3.2). With the
core idle and the prediction chain free, the next copy samples the first
prediction beat of a transform 215 edges (8 lanes) or 195 edges (10 lanes)
after this copy sampled the last beat of its sounding. Users whose soundings
complete while another transform runs follow in round-robin order, not in
arrival order.

3 APB
=====

3.1 Transfers
-------------

The APB slave follows the usual setup and access phases. The outcomes are
listed below.

==========================================  =============================================
Transfer                                    Outcome
==========================================  =============================================
read of any address                         ``pready`` 1 in the access phase, no error;
                                            undefined addresses read 0
write to a read-only or undefined address   ignored, no error
configuration write, core up, no commit     register written, no error
pending
configuration write while COMMIT_PENDING    refused: ``pslverr`` 1, register unchanged
or while CORE_UP is 0
COMMIT write while COMMIT_PENDING or        refused: ``pslverr`` 1, no commit
CORE_UP is 0
CONTROL write with COMMIT clear             no effect, no error
transfer before the APB side leaves reset   ``pready`` held low until it has left reset
transfer whose access phase ``presetn``     waits with ``pready`` low from the
cuts                                        assertion, then completes as a transfer
                                            whose setup phase came at the release
==========================================  =============================================

3.2 Commit
----------

A commit is seen at the registers as follows. COMMIT_PENDING rises in the
access phase of the COMMIT write. The active copy changes only when no
transform is running, no bin is in flight and the output queue is empty.
With the core idle, COMMIT_PENDING falls on the fifth ``pclk`` edge after
the edge that completes the COMMIT write.

From the cycle after the core has seen the request it starts no transform,
and it applies the copy when the bins of the running transform have left the
queue. A transform that is pending then runs under the new copy, or is
cleared if the commit changes its entry. An entry changes when its enable or
user changes, or when a lower enabled entry with the same user starts or
stops shadowing it, and it then starts again with an empty history
(specification, section 7). COMMIT_PENDING therefore stays high for at most
one transform, two bins more when that transform started right behind
another, the pipeline latency of section 2.3 and eight ``pclk`` periods,
whatever soundings arrive. That is 29,091 cycles and 80 ns at 10 lanes
(21.6 µs at 1.35 GHz, 19.5 µs at 1.5 GHz) and 33,239 cycles and 80 ns at 8
lanes (24.7 µs and 22.2 µs). The bound holds with the prediction chain free,
and each upstream prediction beat can lengthen it by one cycle.

The outcome of each reset against a commit transfer is given below.

==========================================  =============================================
Reset during a commit                       Outcome
==========================================  =============================================
``presetn`` before the core stages the      no transfer; programmed registers at reset
copy                                        values; active copy unchanged
``presetn`` while the copy is staged        staged copy discarded; active copy unchanged
``presetn`` after the copy is applied       the new active copy stays; the handshake
                                            ends idle
``rst_n`` at any point                      core back to reset values; COMMIT_PENDING
                                            falls with no transfer; writes refused until
                                            CORE_UP is 1
==========================================  =============================================

In every case the active copy is either the old or the new configuration
whole, and both handshakes end idle.

3.3 Saturation status
---------------------

STATUS bit 8 + e is SATURATED[e]. It is set when any prediction of map entry
e was clamped to 0x7FFF or 0x8000 by the saturation of the specification,
section 4.6, and it stays set until it is cleared. Software can read it after
a burst and lower GAIN for the next commit. The cases are listed below.

==========================================  =============================================
Case                                        Outcome
==========================================  =============================================
prediction of entry e clamped, I or Q,      SATURATED[e] set; the bit is in STATUS from
any horizon                                 the third to the twelfth ``pclk`` edge after
                                            the flag is set, with or without a
                                            ``presetn`` (specification, section 15.3)
prediction equal to 0x7FFF or 0x8000        SATURATED unchanged
without a clamp
commit with CLEAR_OVERRUN                   every SATURATED bit and every OVERRUN bit
                                            cleared
commit that changes entry e (section 3.2)   SATURATED[e] and OVERRUN[e] cleared; other
                                            entries unchanged
commit without CLEAR_OVERRUN that changes   SATURATED unchanged
no entry
clamp and clearing commit in one cycle      cannot happen (the copy is staged only with
                                            no transform running and no bin in
                                            flight); the clear would take precedence
``rst_n``                                   every bit cleared; bits 11:8 read 0 in any
                                            read that shows CORE_UP 0, and after the
                                            reset until a new clamp
``presetn`` alone                           flags not cleared; the handshake goes on,
                                            so the first read after the reset shows the
                                            latest sample, which may already be newer
                                            than the last read
==========================================  =============================================

A commit's clear reaches STATUS up to eight ``pclk`` cycles after
COMMIT_PENDING has fallen, as for OVERRUN, when the status synchronizers
each take a level one edge late. Software that checks the clear reads STATUS
again at least eight ``pclk`` cycles after it has seen COMMIT_PENDING at 0.

4 Resets
========

The figures that a testbench checks around each reset are listed below.
They hold for an assertion outside the setup and hold window of the edge
that samples the output. As for any asynchronous event, an assertion inside
that window can be taken on that edge or on the next.

==========================================  =============================================
Check                                       Value
==========================================  =============================================
``rst_n`` minimum length                    40 ns
``presetn`` minimum length                  40 ns
chain outputs while the core is in reset    ``valid`` 0 from the assertion of
                                            ``rst_n``, and from power-up before the
                                            first ``clk`` edge
first chain beat taken after ``rst_n``      the beat sampled on the third rising ``clk``
rises                                       edge after the release, or on the fourth
                                            when the synchronizer's first stage takes
                                            the release one edge late; a source starts
                                            sending on the fourth edge
``apb_pready`` while the APB side is in     0 from the assertion of ``presetn``
reset
first APB transfer after ``presetn`` rises  completes once the APB side leaves reset
                                            (``pready`` low until then)
STATUS read that shows CORE_UP 0            BUSY, OVERRUN and SATURATED 0
first STATUS read after ``presetn``         the latest sample of BUSY, OVERRUN and
                                            SATURATED, taken through the reset
==========================================  =============================================

5 Test ports
============

In ``func`` the inputs ``test_mode`` and ``scan_en`` must be low and
``scan_out`` is 0. In test ``test_mode`` is high and both clocks come from the
tester at 100 MHz in phase. With ``scan_en`` high each ``scan_in[i]`` shifts
through chain i to ``scan_out[i]``, and a cycle with ``scan_en`` low captures.
The rules below apply to the tester and to a top level that drives these
pins.

==========================================  =============================================
Rule                                        Value
==========================================  =============================================
``scan_en`` change                          within the pin's setup and hold window around
                                            the ``clk`` rise (integration notes, section 6)
capture cycle                               rising-edge flops capture at the ``clk`` rise
                                            with ``scan_en`` low, falling-edge flops at
                                            the following fall
``clk`` and ``pclk`` edges in a capture     within 8 ps of each other, or one clock
cycle                                       pulsed at a time
``test_mode`` change                        only with both clocks stopped and ``rst_n``
                                            and ``presetn`` low
after ``test_mode`` falls                   both resets held for their minimum length
                                            with the clocks running, before the first
                                            transfer
==========================================  =============================================

Every register keeps the last scan pattern when ``test_mode`` falls, so the
chain outputs and the commit handshake are valid only after both resets.

In the low-power 1.5 GHz grade the bank gate takes its enable from the
rising-edge channel register, and the SRAM's chip enable comes from a
falling-edge scan flop that still shifts at the fall after the last shift
rise. In the first capture cycle after a shift the two can therefore hold
different scan bits, and the SRAM's clock edge at that capture follows the
channel register's bit, not the chip enable's. An SRAM access in that cycle
is then lost, or the SRAM sees an edge with its chip enable low, which it
ignores. The SRAM is not part of a chain and its contents are not defined
after test, so no scan result changes. From the second capture cycle on,
and in operation, the gate passes exactly the edges with the chip enable
set.
