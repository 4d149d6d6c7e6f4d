=========================
Skipper-DCP design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it. Each row below gives a failing case, its severity, the fix now in
the specification or the reason for none, and the test or run that covers it.
Rows R1 to R10 come from the first review of the plan and C1 to C6 from a
second review of the plan and requirements. Rows S1 to S5 come from a review
of the planned ``scan_en`` tree with its two enable latches and of the shift
mode's capture timing, added after the first two, given only the
specification, the interface document, the shift constraints and the tree's
script. Its figures were estimated from the Liberty tables, and the rows give
the figures that the routed layout of ECO 1 then read. Rows G1 to G5 come
from a review of the plan for the 1.5 GHz grade, and rows H1 to H9 from a
review of the grade's constraints, given only the specification, the
interface document, the constraints and the grade's design file. The grade
has no RTL change of its own, so that review read no RTL. Rows P1 to P3 come
from a review of the plan for the low-power revision, and rows L1 to L4 from
a review of its RTL patch and the constraints, given only the specification,
the interface document and those files. That review also ran each patched
bank against the released one for 200,000 random cycles with idle stretches,
resets in mid-access, ``scan_en`` pulses and unknown start values, and read,
valid, SRAM output and memory contents matched in every cycle. Rows F1 to
F3 come from a review of the plan for the low-power 1.5 GHz grade, and rows
M1 and M2 from a review of its enable patch, the constraints and the
bank-gate flow step, given only the specification, the interface document
and those files. That review also ran a patched bank for 20,000 random
cycles with back-to-back accesses, idle stretches, the history unit's gate
stopping and starting and resets in mid-access, and the SRAM saw exactly one
edge in each cycle with its chip enable set and none in any other, with the
same access counts as release 2.1's bank.
Rows E1 to E5 come from a review of the plan for functional ECO 2 (the
saturation status), and rows N1 to N5 from a review of its RTL patch, the ECO
script and the specification's new sections, given only the specification,
the interface document, those files and release 2.1's and the ECO's final
netlists. That review derived the function of each added cell from the
start netlist's cells, proved with a SAT solver that the two start nets that
the clamp select reads are the over-range and not-under-range selects for
every value of the scaling registers, and compared each new flop's next
state with the patched RTL exhaustively over its inputs, with no mismatch.
Rows K1 to K5 come from a review of the RTL change that clears the chain
valids and ``apb_pready`` as their resets assert, gates the STATUS flags with
CORE_UP, runs the status handshake through ``presetn``, stages a commit
without waiting for pending transforms and treats a shadowed or uncovered
map entry as changed, given only the specification, the interface document
and the changed RTL. That review ran the RTL at 8 and 10 lanes with commits
timed against transform starts, resets near clock edges and shadowing with
three and four entries on one user.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Taps go oldest first, so a peak's DFT value carries the phase of the
       oldest sounding. A tone on bin 2 at horizon 1 was advanced by 16 table
       steps instead of 256, an error of 168.75 degrees.
     - high
     - Phase index refers the value to the window's centre and on to the
       horizon (specification, section 4.6). Exact for a symmetric window.
     - Model tone tests at every horizon; bench run ``arith`` (on-grid and
       off-grid tones).
   * - R2
     - A commit at cycle 50,000 of a burst was copied at once, so one user's
       bins 0 to 133 used the old window and the rest the new.
     - high
     - The copy is taken only when no transform is running or pending and the
       queue is empty (section 7).
     - Bench run ``remap`` (commit in mid-burst).
   * - R3
     - A user leaving in mid-sounding blocked a commit that waited for open
       soundings. A remapped entry kept the old user's valid mask, so the new
       user's first transform windowed 15 soundings of another user.
     - high
     - A commit does not wait for open soundings, and a changed entry loses
       its sounding, mask, pointer, pending transform and overrun bit.
     - Bench runs ``remap`` (mid-sounding) and ``arith`` (after a full
       history).
   * - R4
     - An APB write during a pending commit could fall in the copy's capture
       window. ``presetn`` alone tore the copy. A commit written during
       ``rst_n`` completed on APB and was lost.
     - high
     - Writes and commits are refused with ``apb_pslverr`` while a commit is
       pending or the core is down. The core stages the copy and applies it
       only if the request is still high a synchronizer delay later.
     - Bench runs ``remap`` (writes refused while pending), ``resets`` (commit
       during core reset) and ``commit_reset`` (each reset at 140 offsets of a
       commit transfer).
   * - R5
     - Q1.11 cannot hold +1.0, so a generated table wrapped twiddle 0 to −1.
       Bins with one or no local maximum and a zero interpolation denominator
       were undefined.
     - medium
     - Quarter-turn twiddles and phase entries are exact. A missing peak
       contributes zero, plateaus and ties are stated, and d is 0 for a zero
       denominator (section 4).
     - Model tests; bench run ``arith`` (static user, zero bin, full-scale
       samples and window, peaks at bins 0 and 63).
   * - R6
     - From 4 to 7 lanes the burst takes 163,840 cycles or more, over the
       135,000-cycle limit. Nine lanes are no faster than eight.
     - medium
     - LANES is 8 or 10, and the 112-cycle bin at 10 lanes is stated.
     - Trial synthesis at 8 and 10 lanes (10 taken); the burst goal on bench
       run ``workload`` (114,916 cycles).
   * - R7
     - A rising-edge register in the center band feeding a falling-edge
       register about 200 µm away has about 190 ps at SS and needs 200 to 220.
     - medium
     - A rising-edge register in each channel ahead of the falling-edge launch
       register, so only the short hop has half a cycle.
     - Placed timing at SS: half-cycle hops +80.8 ps and +101.4 ps (run
       record on the history's group registers).
   * - R8
     - Rotated SRAMs' M4 supply stripes run parallel to M5, and one strap set
       missed half the banks.
     - medium
     - Superseded by C3: the SRAMs stand upright and M5 straps cross their
       horizontal M4 stripes.
     - One-bank trial (run record): pins routed and M4 stripes joined in R0,
       MY and MX; the layout check's supply test.
   * - R9
     - Root buffer, trunk, unit gate, branch levels and a fine gate add up to
       386 to 426 ps at SS against 380 ps.
     - medium
     - The limit holds at SS. Chain stages and SRAM clock pins hang on ungated
       branches and unit gates sit one level below the root.
     - Clock-tree trial (run record), then the final layout's tree
       (``make clock_tree_routed``): 284.6 ps latest and 31.5 ps skew at SS
       with extracted wires over every sink, SRAM clock pins included.
       Synthesis infers no gates, so the seventeen unit gates are the only
       ones, each one level below the root.
   * - R10
     - Counting the 260 ps output delay from the clock pin's edge, an east
       register's data arrived 25 ps late at 380 ps of insertion.
     - accepted in part
     - Budgets count from the mean clock arrival, so only the 5% derate on the
       launch path remains. The hold between two abutted copies, each derated
       the other way, is real and the west input registers carry that margin.
     - Two-copy check of the final layout at SS and FF (run record of the
       views), with the Liberty views alone and flat from two routed copies:
       abutment hold 180.6 ps at SS and 75.0 ps at FF with the views.
   * - C1
     - A peak at k = 0 with offset −2/8 bin has a 9-bit frequency of 510. The
       index 510 · 8.5 mod 512 = 239 differs by 256 from the correct 495, so
       the prediction had the wrong sign.
     - high
     - The offset d is kept signed and the index is computed from k and d
       without wrapping, with odd half steps rounded up (section 4.6).
     - Model test of the example; bench run ``arith`` (k = 0 with negative
       offsets, every horizon).
   * - C2
     - The DFT value had no binary point and the prediction no output scale.
       A static 0.25 + j0.125 with a full window gave a peak of about 4 + j2,
       which saturated to 1 + j1.
     - high
     - X is Q6.14 (20 bits, proved to fit), and the GAIN register (Q4.12)
       scales the rounded sum before saturation (section 4.6).
     - Model test; bench run ``arith`` (static user within 1 LSB).
   * - C3
     - SRAMs placed R90 or R270 in a FinFET process with one gate direction
       cannot be manufactured, though the abstract passes DRC and LVS.
     - high
     - Upright macros only: two rows of four on each side in face-to-face
       pairs around vertical channels (section 10.2).
     - Floorplan check, seen to fail on a bank turned to R90.
   * - C4
     - A sounding completing between the copy's staging and its application
       started a transform that the application then orphaned, sending 512
       beats for a user that had sent nothing.
     - high
     - No transform starts while a copy is staged, and the pending transform
       of a changed entry is cleared when the copy is applied (section 7).
     - Bench run ``remap`` (sounding completing at 41 offsets around the
       staging window of a remapping commit).
   * - C5
     - A broken-off or dropped sounding left the slot pointer in place, so the
       next sounding took its slot and the history lost a time step; a tone
       turning 90 degrees a sounding was then predicted about 90 degrees off.
     - high
     - A broken-off or dropped sounding uses up its slot as a zero tap at its
       own time (section 4.1).
     - Model test; bench run ``history`` (rotating tone with a lost
       sounding).
   * - C6
     - Interleaved soundings of two users either mixed their bins in one
       gather register or were taken as broken off. A read waiting one cycle
       could meet the second user's write.
     - medium
     - Interleaving is allowed. Gather state is kept per entry, and a read
       waits for as long as its bank has writes (sections 3.1 and 4.2).
     - Bench run ``history`` (two users interleaved while a third user's
       transform reads).
   * - S1
     - The script marks both enable latches dont_touch while their clock pins
       are still on the ``clk`` port net, before the tree is built. A tree
       builder that refuses to move a dont_touch sink would stop, and a
       latch left on the port net opens ahead of the falling-edge flops that
       it feeds, which would then take a change of ``scan_en`` half a period
       early. Estimated hold miss behind the latch at FF: 5 to 98 ps.
     - high
     - No change needed in the built layout. The tree builder hung both
       latches on leaves of the ``clk`` tree (``clknet_leaf_20_clk``,
       ``clknet_leaf_37_clk``). The check now fails on a latch that is not
       clocked from a tree buffer. A copy of the layout with one latch moved
       onto the port net failed it, with -9.8 ps of hold behind the latch at
       SS. A flow on a tree builder that stops at dont_touch sinks must lift
       the setting around the tree step.
     - ``make scan_enable`` (latches on the tree; hold behind them 210.8 ps
       at SS); shift-mode hold at FF in sign-off; STA at FF: 83.8 ps behind
       the east latch.
   * - S2
     - The latch's D pin is the only enable pin with just the port driver
       and the root ahead of it, and the tree is dont_touch, so repair
       cannot pad it. With ``scan_en`` changing at the mean clock arrival,
       hold at the latch's closing edge was estimated at +1.6 to -4.4 ps at
       FF before skew.
     - medium
     - No change needed. The routed trunk and the latch's clock arrival give
       73.5 ps (east) and 74.4 ps (west) of hold at FF in the shift mode, and
       92.6 ps at SS.
     - ``make scan_enable`` (hold at the latches, fails below 0); STA at FF
       on ECO 1.
   * - S3
     - The port table gives the scan ports a functional budget of half a
       period, which the ``scan_en`` tree (about 480 ps at SS) cannot meet,
       while ``scan_en`` and ``test_mode`` must be low in that mode.
     - low
     - The functional constraints hold both at 0, so the budget constrains
       nothing. The specification says so below the port table (section 2).
       The functional views carry no arc on either pin.
     - Sign-off port budgets in ``func``; ``make port_timing`` (no
       ``scan_en`` arc in the functional views).
   * - S4
     - Nothing says when ``test_mode`` may change or what follows test. A
       tester that leaves test with ``rst_n`` high starts the core on the
       last scan pattern, which can send a random beat onto the chain or
       start a commit.
     - low
     - The interface document (section 5) now says that ``test_mode``
       changes only with the clocks stopped and both resets low, and that
       both resets are held for their minimum length afterwards. The logic
       is unchanged, since every register holds scan data by design.
     - None by simulation: no testbench run raises ``test_mode``. Listed as
       open.
   * - S5
     - Capture paths between ``pclk`` and ``clk`` are timed as synchronous
       with 8 ps of hold uncertainty, so tester skew between the two clock
       pins beyond what repair left goes untimed.
     - low
     - The interface document and the integration notes now require both
       clocks of a capture cycle within 8 ps at the pins, or one clock
       pulsed at a time. The shift constraints are inputs of the released
       layout and were left as they are.
     - Shift-mode hold in sign-off (8 ps uncertainty included).
   * - G1
     - A trunk range in the tree step, a lane fence or a new lane stage in
       the shared scripts or RTL would change the rebuilt release 1.0
       database, so ECO 1 would run on another start and release 1.1 would
       no longer rebuild.
     - high
     - Every grade change sits behind a setting whose default is the
       release's (``GRADE``, ``CORE_PERIOD_PS``, ``LANE_FENCE``,
       ``CLOCK_TRUNK_RANGE``, ``PDN_CENTER_STRAPS``). The grade has no RTL
       change.
     - ``make release_hashes`` in CI compares the final netlist and DEF of
       release 1.0 and ECO 1 with the released hashes; seen failing on a
       changed setting.
   * - G2
     - Strengthening the grid by changing the M9 pitch would move the supply
       pins and the straps that the 44 feed points land on, so a top-level
       via placed for one grade could land on the other rail in the other.
     - high
     - M8, M9 and the feed points stay as released. The grade adds M5 and M7
       straps in the center band.
     - ``make GRADE=1500 abstract_compare`` (outline, signal pins, pin order
       and M9 straps equal ECO 1's); sign-off ir at the released feed
       points.
   * - G3
     - A fence over the whole center band keeps the other units out of it,
       so about 33,800 cells go into the channels and the broadcast and
       lane-to-peak paths cross the SRAM field.
     - medium
     - The fence is sized to the lanes' cells at the placement density, in
       two boxes at the north and south ends of the band, clear of the
       chain's center fence, and is lifted before the placement repair.
       Boxes beside the row channel split the rest of the band and were
       dropped.
     - Placed and routed timing by class for three fences (runs, grade
       levers record).
   * - G4
     - SLVT taken before the fence and any RTL stage is spent on cones that
       fail from drifting lanes, and each swap shortens hold at FF, where
       release 1.1 had 9.0 ps.
     - medium
     - Levers in order: fence and trunk range, synthesis at 666.6 ps, then
       the flow's repair (sizing and Vt), with hold at FF read after each
       round. No RTL stage was needed, and the SLVT share is 9.68%.
     - Grade levers record, section 6 (failing endpoints by class and hold
       at FF after each step).
   * - G5
     - The crossing and asynchronous-input bound left at 740.7 ps would pass
       a 700 ps crossing in the grade, 33.4 ps longer than its period.
     - medium
     - The constraints derive the bound from the core period, which the
       grade sets to 666.6 ps.
     - Sign-off sdc and constrained on ``skipper_dcp_1500``
       (``max_delays_ns`` 0.6666).
   * - H1
     - The constraints fall back to 740.7 ps when ``CORE_PERIOD_PS`` is
       unset, and a period given in ns (0.6666) made a 0.67 ps clock.
     - medium
     - A period outside 500 to 1,000 ps stops the run. The grade's make
       targets export the period and its sign-off configuration sets it in
       each mode. Synthesis now fails on an SDC line that it could not run.
     - Sign-off sdc compares the period with the grade's limits (0.6666 ns);
       a run with the period in ns stopped in synthesis and in the layout.
   * - H2
     - A 1.35 GHz copy beside a 1.5 GHz copy in a row at 666.6 ps passes the
       two-copy check on the views while its own paths fail inside it.
     - high
     - A row holds copies of one grade (specification, section 12.3). Both
       grades carry the same cell name, so a mixed row needs a rename and
       runs at 740.7 ps.
     - Not checked: no mixed pair was timed. Listed in the README.
   * - H3
     - In a mixed row at 740.7 ps the pair constraints keep one mean clock
       arrival for both copies, so one copy's inputs are checked against the
       other's arrival.
     - medium
     - As H2: mixed rows are not supported.
     - Not checked. Listed in the README.
   * - H4
     - The specification gave 740.7 ps as the period and the crossing bound.
     - medium
     - Sections 1, 2 and 8.1 give both grades, and section 12 lists the
       figures that follow the period.
     - Document review.
   * - H5
     - The half-cycle hop was given as 370 ps. At 666.6 ps it is 333.3 ps,
       with 163 ps left for setup at the SRAM pin by the specification's
       figures.
     - low
     - Sections 10.3 and 12.2 give both values.
     - ``make GRADE=1500 path_classes``: the worst SRAM input hop has
       42.4 ps of setup at SS.
   * - H6
     - Times in µs followed from 740.7 ps (burst 100 µs, commit pending
       about 100 µs).
     - low
     - Cycle counts are given first, with their time at each grade.
     - Document review.
   * - H7
     - If ``presetn`` cleared the programmed registers at once but dropped
       the request one ``pclk`` edge later, the core could stage and apply
       the reset values within its three-cycle recheck.
     - medium
     - Not present. Both the programmed registers and the request are reset
       by the synchronized ``presetn`` on the same ``pclk`` edge.
     - Bench run ``commit_reset`` (``presetn`` in each cycle of a commit
       transfer), run at 0.6666 ns by the grade's sign-off bench.
   * - H8
     - The SRAM's 10% derate applies to its delays and not to its setup and
       hold checks, which takes 5 ps from the half-cycle hop.
     - low
     - Left as it is, because the constraints are inputs of the released
       layout. The hops keep 42.4 ps of setup at SS, of which the derate
       would take 5 ps.
     - ``make GRADE=1500 path_classes``.
   * - H9
     - The 260 ps chain budgets alone do not make two copies fit: paths of
       300 ps and 330 ps on the two sides pass each copy and fail the pair
       at 666.6 ps.
     - low
     - The two-copy check runs at the grade's period, on the views and flat.
     - ``make GRADE=1500 pair_timing``.
   * - P1
     - The wrapper's ICGx2 into the SRAM's 25 fF clock pin takes 82 to 86 ps
       at SS and gives about 100 ps of slew at TT, over sign-off's clock slew
       limit. The SRAM pins would reach about 365 ps and 77 ps of skew.
     - high
     - The layout sets the sixteen bank gates to ICGx4 and puts each beside
       its SRAM's clock pin before the tree is built (specification,
       section 13.3). The tree builder balances through the gate.
     - ``make GRADE=lp clock_tree`` and ``clock_tree_routed`` (each bank gate
       listed with its cell, depth and distance), sign-off clocks and
       electrical checks.
   * - P2
     - A parameter that defaults to the release would leave the gates out of
       the RTL that the locked testbench, coverage, mutants and equivalence
       see, while the netlist has them.
     - medium
     - The released RTL is untouched. The revision is a patch that make
       applies to a copy, in which the gates are always present, and the
       revision's design file names that copy.
     - Sign-off bench, coverage, mutants, gatesim and equivalence of
       ``skipper_dcp_lp``; ``make release_hashes`` in CI.
   * - P3
     - The loader reads each bank once a bin, every 112 cycles at 10 lanes,
       not once every four bins, so the plan's access duty was low.
     - low
     - Duty corrected to about 0.9% from reads and up to 1.1% on the bank
       that takes the burst's writes.
     - The bank clock activity check counts each bank's clock edges against
       its enabled edges.
   * - L1
     - Section 9 counts seventeen gates and keeps the SRAMs on the free
       clock, and says that every gate is open while the core is in reset.
       The revision has 33 gates, and a bank gate is closed in reset.
     - medium
     - Section 13.2 gives the revision's gates and their enables. A bank
       gate follows its chip-enable strobe alone, since the SRAM holds no
       state that a reset must clear.
     - Document review.
   * - L2
     - A tree that is balanced through the bank gate clocks the gate earlier
       than the register that launches its enable, which takes that much from
       the enable's half cycle.
     - medium
     - The gate's enable setup is reported for each bank after the tree and
       after routing, and sign-off times it.
     - ``make GRADE=lp clock_tree_routed``: enable setup 34.7 ps at worst
       (bank 14) at SS; sign-off slack.
   * - L3
     - Section 10.1 names the commit at which the RTL was frozen and asks for
       a reason for any later change. The patch gave none.
     - low
     - Section 13.1 gives the revision's reason, the SRAM clock pin's power
       on every edge.
     - Document review.
   * - L4
     - Two comments were stale: the top level still said the history unit's
       SRAMs stay on ``clk``, and the wrapper's banner still said unit gate.
     - low
     - Both comments corrected in the patch.
     - Document review.
   * - F1
     - Gates fed at the depth of their enable registers put the SRAM pins a
       gate stage (about 55 ps) later, at about 310 to 343 ps, and the skew
       over every ``clk`` sink would reach about 77 to 88 ps against 60 ps.
     - medium
     - The gate stays one stage above its SRAM pin, and the tree balances
       through it (specification, section 14.3).
     - ``make GRADE=1500lp clock_tree`` and ``clock_tree_routed`` over every
       ``clk`` sink, SRAM clock pins included.
   * - F2
     - A copy of the falling-edge strobe beside each gate keeps the cause.
       The enable's slack follows the tree offset between gate and launch
       register, not the 2.9 to 4.7 µm of wire, and at 666.6 ps the half
       period leaves about −2 ps.
     - medium
     - The enable comes from the rising-edge channel register, with a whole
       period less the offset (``revision/bank_enable.patch``).
     - Per-bank enable setup at SS and hold at FF in the grade's clock tree
       reports, as built and routed, and sign-off slack.
   * - F3
     - With the enable from the channel register, a netlist simulation that
       reaches the gate's clock pin later than the register's output changes
       passes an extra SRAM edge with chip enable low, which changes no
       output, and the kit's model could drop a real edge. An assertion that
       the enable equals the strobe holds by construction.
     - medium
     - A per-bank edge check bound into the gate-level runs of the locked
       testbench: exactly one SRAM clock rise in each cycle with chip enable
       set at the edge and none in any other while ``scan_en`` is low. The
       bank clock activity check requires, on this grade, the burst's edges
       to equal the enabled edges.
     - ``make GRADE=1500lp bank_edges`` on the synthesized and final
       netlists, ``bank_clock_activity`` on the final netlist, each seen
       failing on a netlist copy.
   * - M1
     - At the first capture edge after a scan shift, ``launch_ce`` (a
       falling-edge scan flop whose scan enable passes a latch) has shifted
       once more at the fall after the last shift edge, so it can differ
       from ``channel_ce``. The gate then passes an edge with chip enable low
       or stops one with it set, and the specification's claim that the two
       are equal after scan shift was wrong.
     - medium
     - No change to the design. The SRAM is outside the chains and its
       contents are undefined after test, so no scan result changes. The
       specification (section 14.2) and the interface document (section 5)
       state the exception. Making the 32 strobe flops non-scan was the
       other fix, and was not taken, since it changes the chains.
     - Document review. The edge check covers operation only, since no
       testbench run raises ``scan_en``.
   * - M2
     - The interface document's scope named the low-power revision but not
       the new grade, and its claim that the bank gates change nothing at
       the ports did not hold in that capture cycle.
     - low
     - Scope names section 14, and section 5 gives the capture cycle.
     - Document review.
   * - E1
     - About thirteen new flops on the one or two chains nearest the APB
       registers leave those chains up to thirteen flops longer, while the
       shift check requires lengths within one. The four ``pclk`` copies must
       stand behind chain 7's lockup latch, the ``scan_en`` leaves near them
       are full, and the chain record would no longer match.
     - high
     - The ECO stitches each new ``clk`` flop where it adds the least wire,
       puts the ``pclk`` flops among chain 7's ``pclk`` flops, and then
       balances the chains along their strips, each long chain giving
       rising-edge flops at its border to its neighbour (25 moved). Each new
       ``scan_en`` pin takes the nearest leaf with fewer than 32 pins. The
       ECO writes the chain record again, and the specification gives the
       new lengths (sections 9 and 15.6).
     - ``make GRADE=lpeco2 scan_shift`` and ``scan_enable`` on the ECO's
       final netlist: chains of 2,309 and 2,310 flops trace as recorded, and
       the largest leaf has 32 pins.
   * - E2
     - Forty spare scan flops with tied clock, scan input and enable stand on
       no chain and out of reach of ``scan_en``, so both project scan checks
       fail, and sign-off may take a flop with a tied clock as unclocked.
     - high
     - The spares carry the prefix ``spare_``, which both scan checks skip,
       printing how many they skipped and why. Sign-off's structure,
       constrained, equiv and rtl checks passed on the first ECO netlist
       with the spare flops in it, so the groups keep their flop.
     - Both scan checks on the ECO's netlist; a copy of the shift check
       without the skip fails on the 40 spares. Sign-off's structure,
       constrained, equiv and rtl checks.
   * - E3
     - The locked testbench reads only ``tests/cases/``, and a testbench
       elsewhere counts at no release, so nothing at sign-off would
       simulate SATURATED, and a mutant of the new logic would survive.
     - medium
     - The generator writes ``saturation.hex`` beside the nine locked cases,
       which stay byte for byte (``make cases_check``), and the level's
       design file runs it with the locked testbench. Each of 16 mutants of
       the new logic is a sign-off fault planted in the patch.
     - Sign-off bench, gatesim and faults on the level; the lock check.
   * - E4
     - Opening the predictor's gate at an apply would change its enable and
       the next state of its registers, so the ECO's netlist would differ
       from release 2.1's beyond the flag.
     - medium
     - The sticky flags are on the free clock beside the status sample, and
       every unit gate stays as released.
     - ``make GRADE=lpeco2 equiv_release``: release 2.1's final netlist
       against the ECO's with the SATURATED read tied low, equivalent;
       sign-off's equiv and rtl checks.
   * - E5
     - The released routed repair resizes cells, legalizes the rest and
       removes and refills all fill, so start cells move and the frozen
       placement check reports cells that no list can name beforehand.
     - low
     - The ECO places its cells on fill and removes only the fill under
       them, and its repair keeps every cell, so it can only add buffers,
       also placed on fill. The script fails if a start cell moved or
       changed size. Sign-off's frozen placement check leaves fill out (it
       rejected the 472 removed fill cells as exceptions that match no
       change), so the removed fill is listed in
       ``runs/eco2_removed_fill.txt``, written by ``make GRADE=lpeco2
       eco2_removed`` and compared in CI.
     - Sign-off's frozen check (placement, pins, pin order, outline against
       release 2.1's final DEF).
   * - N1
     - Software was told to read STATUS again five ``pclk`` cycles after
       COMMIT_PENDING reads 0 to see a clear. Each late first stage of the
       status synchronizers adds a period, and the request passes its
       synchronizer three times in a round, so the clear can reach STATUS
       eight cycles after COMMIT_PENDING falls, and a set can take twelve
       ``pclk`` edges. OVERRUN has the same bound.
     - medium
     - The specification (section 15.3) and the interface document (section
       3.3) give eight cycles and twelve edges.
     - Document review. The saturation case polls STATUS, so it does not
       depend on the bound.
   * - N2
     - When a flop left its chain, the hold buffers that fed the next
       element's scan input from it were left hanging on its output, three
       buffers with no load, one of them on a functional net.
     - low
     - A flop that leaves a chain now passes its scan input on to those
       buffers, so they stay in the path, and the ECO fails if a changed net
       is left without a load.
     - The ECO's own check; the three buffers have a load in the final
       netlist.
   * - N3
     - The specification still gave chains of 2,307 or 2,308 flops, counted
       13 added flops while the netlist has 53 new scan flops, and did not
       mention the spare cells.
     - low
     - Sections 9 and 15.6 give the new chain lengths and describe the 40
       spare groups, whose flops are on no chain. The integration notes
       list the groups.
     - Document review.
   * - N4
     - "``presetn`` alone: bits 11:8 keep their last value" cannot be
       tested, since the handshake goes on through the APB reset and the
       first read after it can show a newer sample.
     - low
     - Reworded in both documents: ``presetn`` does not clear the flags, and
       the first read after it shows the latest sample.
     - The saturation case reads STATUS right after an APB reset alone.
   * - N5
     - The clear's precedence over a clamp in the same cycle cannot happen at
       the ports, and the latency was counted from an internal flag.
     - low
     - Section 15.2 says that only a forced signal could show the precedence
       and names ``u_apb.saturated_reg`` for a testbench that follows the
       flag ahead of the handshake.
     - Document review. The review checked the precedence in the RTL and in
       the ECO's gates.
   * - K1
     - A transform picked while the previous one's last bins are still in
       the pipeline waits behind them, so with the commit request seen in
       the cycle of that pick COMMIT_PENDING stayed high for 29,027 cycles
       at 10 lanes (33,162 at 8), above the interface document's bound of
       one transform, the pipeline latency and eight ``pclk`` periods.
     - medium
     - The bound counts two bins more for a transform that starts right
       behind another: 29,091 cycles and 80 ns at 10 lanes, 33,239 cycles
       and 80 ns at 8 (interface document, section 3.2; specification,
       section 12.2).
     - The commit_load run checks the bound, with a trial of a request
       seen as the second of two back-to-back transforms starts.
   * - K2
     - The interface document said that a transform starts as soon as the
       core is idle, while a transform may start once the previous one has
       handed its last bin to the tap loader.
     - low
     - Section 2.3 says so.
     - Document review.
   * - K3
     - A transform can start in the cycle in which the core first sees the
       commit request, since the block on starts is a register.
     - low
     - Both documents say that no transform starts from the next cycle
       on. The copy is still staged only once that transform has finished,
       so no transform sees two configurations.
     - Document review; the review's runs staged the copy after the
       transform that started in that cycle.
   * - K4
     - The specification described the saturation level as an ECO on
       release 2.1's database with spare cells, which the changed RTL no
       longer matches.
     - medium
     - The level is laid out by a full run with release 2.1's settings
       (specification, section 15.6). It has no spare cells.
     - The level's own sign-off and project checks.
   * - K5
     - The chain valids, CORE_UP and ``apb_pready`` now change as a reset
       asserts, asynchronously to the edge that samples them, so an
       assertion inside that edge's setup and hold window can be taken at
       that edge or the next, and a STATUS read at that edge can mix CORE_UP
       0 with a flag of 1.
     - low
     - The interface document (section 4) states that the reset figures
       hold for an assertion outside that window. No fix, since any
       asynchronous assertion has the window.
     - Document review. The port_resets run keeps its assertions at least
       60 ps from the sampling edges.
