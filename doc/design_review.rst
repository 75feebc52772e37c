Seosan-SGM design review
========================

The plan was reviewed twice before design work, each time by working concrete cases through it and recomputing
its budgets. Findings R1 to R20 come from the first review and S1 to S6 from the second. Every fix is now in
:doc:`plan` and :doc:`interface`, and the runs named below are described in the plan's section Verification.

Release 1.1 fixes C1, a case that release 1.0 fails, and E1 to E5 come from the review of that change. Their
fixes are in the change, its constraints and its sign-off configuration, and ``release_1_1`` is the release run
of 1.1.

Release 1.2 adds spare groups to both levels. SP1 to SP4 and the minor cases SP5 to SP8 come from the review of
that change, numbered apart from the plan's second review. Their fixes are in the spare stages, their
constraints and their sign-off configurations, and ``release_1_2`` is the release run of 1.2.

Release 1.3 is the first change made on the spares: ECO 2, the ``rd_axi_rlast`` check of the read master, in
the metal and via layers alone. M1 to M5 and the minor cases M6 to M9 come from the review of that change. Their
fixes are in the change, its bench, its layout stage and its sign-off configuration, and ``release_1_3`` is the
release run of 1.3.

Release 1.4 repairs F1 to F6, six cases that releases 1.0 to 1.3 fail, and lays the top out again with the PLL 48
um wide and 36 um tall. V1 to V4 and the minor cases V5 to V10 come from the review of that change. Their fixes are
in the RTL patch and bench patch of 1.4, its constraints, its floorplan and its documents, and ``release_1_4`` is
the release run of 1.4.

.. list-table::
   :header-rows: 1
   :widths: 36 9 30 25

   * - Case
     - Severity
     - Fix
     - Covered by
   * - R1. The spine's flops were balanced to the partition pins, near 300 ps, while the partition port
       registers clock near 525 ps. The 275 ps of skew makes every registered partition input miss hold by
       about 100 ps at the fast corner, and neither level's own sign-off sees it.
     - serious
     - Every sink, spine flops and AXI port registers included, is balanced to the partitions' mean leaf
       arrival, with derated budgets of 310, 230 and 55 ps and a trial partition tree before the top's tree.
     - flat timing run across both levels, with insertion, skew and hold at the partition ports in all four
       placements
   * - R2. Pixel 63's last two write-backs fall in the first cycles of the next row. If that row starts one
       cycle late, its groups 0 and 1 read banks A and B in the same cycles as those write-backs.
     - serious
     - The pipeline waits only in whole pixel slots or freezes with its write-backs, and each macro wrapper
       asserts one access a cycle.
     - partition bench, stall runs, with the assertions on
   * - R3. Edge strips reach outside the image. Strip 0 fetches columns -128 to -1, the last strip writes 16
       columns past the row end, candidates with x - d < 0 meet unrelated pixels, and tile column 0 takes
       history from the previous row's pixel 63.
     - serious
     - Strip 0 owns columns 0 to 63, reads and writes are clipped to the image, x - d < 0 costs 31, tile
       columns 0 and 63 have no-history flags, and pixel 63 reads E(0, g).
     - engine bench, image runs (every AXI address, first and last strips against the model), and partition
       bench, edge runs
   * - R4. The normalizer's 8s - sum needs 12 bits. For (255, 0, 0, 0, 0, 0, 0, 0) it is 1785, which wraps in
       11 bits, and for (200, 20, 20, 20, 20, 20, 20, 20) the table's rounding gives 8, which reads as -8.
     - serious
     - 12-bit differences, a 13-bit L1 norm, and a clamp to -7 to 7.
     - engine bench, image runs with both pixels, and the model
   * - R5. A toggled START request misfires after one reset alone. ``hresetn`` alone drops the toggle and the
       busy core starts a job with reset-value addresses, and ``rst_n`` alone clears the core's edge detector,
       which reruns the aborted job.
     - serious
     - A four-phase request and acknowledge whose reset state is idle on both sides.
     - engine bench, reset runs (``hresetn`` alone and ``rst_n`` alone in mid-job)
   * - R6. A core reset after AW and two of four W beats leaves the bridge waiting. The next job's first W beats
       complete the old burst at the old address, and stale R and B responses are taken as the new job's.
     - serious
     - AXI valid outputs are low in reset, and the synchronized core reset leaves on ``bridge_rst_n`` to reset
       the bridge's AXI ports with ours.
     - engine bench, reset runs (``rst_n`` in mid-burst, slave models reset by ``bridge_rst_n``)
   * - R7. With the lock synchronizer on ``core_clk``, a PLL power-down stops the clock before lock is seen to
       fall, and the frozen job resumes on an unlocked clock. In shift the PLL setup flops toggle at 100 MHz and
       the lock synchronizer can leave a chain holding 1.
     - serious
     - Lock low asserts the core reset asynchronously, lock and ``rst_n`` are reported on ``hclk``,
       ``test_mode`` holds the PLL in bypass with its setup pins at reset values, and both resets are asserted
       while ``test_mode`` changes.
     - engine bench, reset runs (lock dropped in mid-job), and the scan shift simulation
   * - R8. With ``hresetn`` released through a synchronizer, a write in the first cycle after the reset gets
       OKAY while our logic is still in reset, and is lost.
     - serious
     - ``hresetn`` is used directly in the ``hclk`` domain, as the fabric releases it, and synchronized only
       into the core.
     - engine bench, reset runs (AHB write and read in the first cycle after ``hresetn`` rises)
   * - R9. The left-path minimum in one cycle takes five compare-select levels, about 1.2 ns at the slow corner
       with the flop, setup and wires. Eleven cycles a pixel break the bank schedule and twelve give 48.9 maps
       a second.
     - serious
     - Stages A, B1 and B2 within the ten-cycle pixel.
     - placed timing of the partition at the slow corner, with the loop's paths reported
   * - R10. Six row-buffer macros with their pins along the west edge need 420 um of edge against 181 um.
     - serious
     - Two stacked columns for banks A and B with an 8 um pin channel, the 256x32 macros in a short third
       column, and the lane order and bit map derived from that.
     - partition floorplan and placement runs, with the congestion map
   * - R11. When the staging register fills, the FIFO sees ``vec_ready`` fall two cycles later through the pin
       registers, and the beats in flight arrive with no room.
     - serious
     - A skid buffer sized for the round trip on every registered valid/ready port, and burst-level credits.
     - partition bench, stall runs, checking every beat's order and count
   * - R12. Tile column 63 has no top-right history, so the last owned columns get fewer than 16 top-right
       steps and a full-width model would not match.
     - serious
     - The model computes the same strip-local paths, and the plan states the difference and gives all 16
       overlap columns to the left.
     - model against a full-width run, recorded in the plan's section Strip approximation
   * - R13. The skew registers need about 2,900 flops, not 2,304, with the boundary registers for d - 1 and
       d + 1.
     - minor
     - The plan is corrected.
     - partition bench, edge runs (group boundaries), and the trial synthesis count
   * - R14. A path cost of 31 + P2 wraps in 6 bits for P2 above 32.
     - minor
     - P2 is limited to 32, and larger writes get ERROR.
     - engine bench, register runs (P2 of 33)
   * - R15. With rotating lanes, preferring the lower lane turns a flat region into a 0 to 15 sawtooth.
     - minor
     - The winner compares (sum, disparity).
     - engine bench, image runs (flat region)
   * - R16. The read data channel can be held when only one or two partitions fetch, against the plan's claim.
     - minor
     - The claim is dropped and burst-level credits are added.
     - engine bench, sustained workload
   * - R17. A row needs 256 stacks, the frame-average rate is 294 Mpx/s with one partition idle in the last
       round, the margin is 14.8%, and the vector store sets the pixel period as well as the loop.
     - minor
     - The figures are corrected and recomputed in the plan's section Throughput.
     - engine bench, sustained workload
   * - R18. The IR split leaves the top about 0.2% of margin.
     - minor
     - The limits stay at 1% and 2%, since the top's 2% also holds the PLL rail, and the top's straps are
       widened if a run exceeds 1.8%.
     - first IR run
   * - R19. Most of the 45 ps clock margin went to the 5% derate.
     - minor
     - The budgets are restated as derated figures of 310, 230 and 55 ps.
     - flat timing run across both levels
   * - R20. No scan port pair was left for an ``hclk`` chain.
     - minor
     - Nine chains on ``scan_in[8:0]`` and ``scan_out[8:0]``, with chain 8 for the ``hclk`` flops.
     - scan shift simulation
   * - S1. PLL writes were refused while the core is in reset. A powered-down PLL holds the core in reset, so
       it could never be set up or restarted.
     - serious
     - PLL_CTRL writes are accepted in core reset and refused only while a job runs or a handshake is pending,
       and FBDIV changes only while the PLL is powered down.
     - engine bench, ``pll`` run
   * - S2. With one read burst in flight per partition, a 112-cycle burst round trip gives about 21 maps a
       second.
     - serious
     - Bursts are issued against reserved row slots with up to 32 in flight, and ``rd_axi_rready`` is held when
       the owning FIFO is full. The workload runs at a read latency of 200 cycles.
     - engine bench, ``workload`` run (300 Mpx/s at a read latency of 200 cycles)
   * - S3. ``hresetn`` alone returned PLL_CTRL to its default and so changed the PLL setup pins under a running
       job.
     - serious
     - PLL_CTRL is reset only by ``rst_n``, synchronized to ``hclk``.
     - engine bench, ``pll`` run (``hresetn`` alone in mid-job at FBDIV 8, PLL_CTRL and the 1.25 ns clock
       kept) and ``hreset`` run
   * - S4. The AXI clock alignment left out the exported clock's delay, so the bridge's edge is up to 120 ps
       later than modelled and hold failures at the bridge stay hidden.
     - serious
     - The constraints model the bridge clock as the exported clock's port arrival plus 460 ps.
     - flat timing run across both levels (``checks``), which the placed top of ``top_m1`` did not have yet
   * - S5. In the last strip, tile columns beyond the image's last column fed costs into owned pixels through
       the top-right path.
     - serious
     - The top-right path has no history at the image's last column, in the RTL and in the model.
     - partition bench, ``last`` and ``edges`` runs (``cfg_last`` of 31 and 47, random vectors past the last
       column), and engine bench, ``edges`` run (width 176)
   * - S6. Capture overwrote the pixel stacks while the engine read them, so a job could compare different
       patterns in one position.
     - serious
     - Two stack buffers per image, swapped only between jobs (:doc:`interface`, section Memory formats).
     - no bench run, since the rule binds the SoC's capture path, which chip integration confirms
   * - C1. In scan test, with ``test_mode`` high, release 1.0 keeps ``bridge_rst_n`` high whatever ``rst_n``
       does, since the core's reset synchronizer is held released. The tester can neither hold the bridge in
       reset nor pulse its reset.
     - serious
     - ``bridge_rst_n`` is ``rst_n & core_rst_n``, one AND gate at the port, so it follows ``rst_n`` in test mode
       and acts as before in functional mode (:doc:`interface`, section Resets).
     - engine bench, ``pll`` run (test-mode phase), and the gate-level scan shift simulation of the ECO's
       netlist, in ``release_1_1``
   * - E1. A bench phase with ``scan_en`` high would fail the gate-level runs on the final netlist, whose scan
       flops then take their scan inputs, while the RTL has no scan and keeps its state.
     - minor
     - The bench's test-mode phase keeps ``scan_en`` low and enters test mode only after the core reset has
       acted. Shift is left to the project's scan shift simulation.
     - engine bench, ``pll`` run, at RTL and in the gate-level runs of the ECO's netlist, and the scan shift
       simulation, in ``release_1_1``
   * - E2. A mux selected by ``test_mode`` would release a runt. ``test_mode`` reaches both the mux's select
       and the synchronizer's OR gate, so when test mode ends with ``rst_n`` low the output is briefly high,
       while ``core_clk_out`` switches at the same edge. No simulation without delays and no equivalence check
       sees it.
     - serious
     - The AND of C1, whose output stays low through both edges of ``test_mode`` while ``rst_n`` is low.
     - equivalence of the ECO's netlist with ``test_mode`` free (E5), which compares the gate with the RTL, in
       ``release_1_1``. No run can show the runt itself, since none carries delays.
   * - E3. A shift-mode bound from ``rst_n`` to ``bridge_rst_n`` in the shared shift constraints matches nothing
       in release 1.0, where ``bridge_rst_n`` is constant in test mode. It would fail 1.0's exceptions check and
       make 1.0's flow run again.
     - minor
     - The bound is in the ECO's own constraints, ``constraints/sgm_engine_eco1/shift.sdc``, which only the
       ECO's sign-off configuration lists.
     - exceptions check of the ECO's sign-off run in shift mode, in ``release_1_1``, with release 1.0's
       constraints unchanged
   * - E4. A goal on the frozen check's ``nets_rerouted`` cannot be met by a plain incremental route. The router
       moves neighbouring wires and clock trunks, and ``bridge_rst_n`` sits beside ``core_clk_out``.
     - serious
     - The changed nets are routed with every other net held as special wiring, and spliced into the released
       routing. The project checks that the wiring of the exported clock and of every clock net is unchanged.
     - the ECO's wiring check of ``make checks`` and the frozen check of the ECO's sign-off run, in
       ``release_1_1``
   * - E5. Equivalence with ``test_mode`` held at 0 cannot see the change, since the new gate differs from
       release 1.0 only in test mode.
     - serious
     - The ECO's ``[[inserted]]`` entry holds only ``scan_en``, and ``test_mode`` stays free.
     - equivalence and RTL checks of the ECO's sign-off run, in ``release_1_1``
   * - SP1. Every spare flop fails the frozen check. The check counts an added flop against ``clock_tree``
       (its cells, places and sinks) even with its clock on a tie net, so a keep list with ``clock_tree`` and
       no exceptions fails at both levels.
     - serious
     - Both ``[frozen]`` tables list the spare flops under ``except`` by the names that the check printed on
       the first trial layout, with the reason. Flops are kept in every group.
     - frozen check of both spare sign-off runs, in ``release_1_2``
   * - SP2. dont_touch is lost on the way to the final database. The route reads the edit's DEF and the
       finish reads the spliced DEF, and a DEF carries no dont_touch, so every spare would end unprotected,
       and a check of the DEF cannot see the mark.
     - serious
     - The finish sets dont_touch again by query after reading the DEF, and the spare check reads the final
       database.
     - spare check of ``make checks`` at both levels, and its run on a copy of each database with one
       spare's mark cleared (``make check-spares-bad``), in ``release_1_2``
   * - SP3. A grid set by the reach and the outline alone leaves cells out of reach beside the large
       blockages. A grid centred on the spine puts its columns over the PLL's keep-out, so a corridor cell
       is 32 um from the nearest group, and a grid anchored on the partition's core puts no row in the
       10.7 um strips above and below the row-buffer SRAMs.
     - serious
     - The plan takes the grid's pitch and phase from the free rows, moves each point under a blockage to
       the nearest free row, and adds a group wherever a cell is still out of reach. Each corridor and
       each strip has groups of its own.
     - reach items of the spare check at both levels, and its runs with the corridor's group beside the
       PLL's keep-out and the strip's group above the SRAMs removed, each of which fails it
       (``make check-spares-bad``), in ``release_1_2``
   * - SP4. A spare flop that cannot join a chain. Avoiding every cell that synthesis is told not to use
       bars SDF*, so a later register could never be stitched into scan, and the chain check would list it
       only as a flop outside scan.
     - serious
     - Every group holds an SDFHx1 whose clock, data, scan input and scan enable are on the group's tie net.
       The synthesis bar on scan flops exists only because the layout flow swaps them in.
     - kinds item of the spare check, which requires an SDFH in every group, and the scan shift
       simulations, which count spare flops apart from the functional flops, in ``release_1_2``
   * - SP5. The partition's abstract takes metal and cuts from a band along every edge, so a spare or a
       tie wire there would change the LEF under the top's routing.
     - minor
     - Spares keep 4 um from every edge of the partition, and the stage compares the new abstract with
       1.0's and stops on any difference of pins, blockages or cuts.
     - the partition's spare views in ``release_1_2`` (``scripts/lef_compare.py``)
   * - SP6. The flow's own timing after ECO 1 read 32 ps below its start, so a spare stage's report could
       not be judged against the finish it starts from.
     - minor
     - Every finish that reports timing hands the extraction to the timer (``flow/eco/finish_timing.tcl``),
       and the 16.5 ps between the 1.0 finish and sign-off is recorded with its cause (``runs/spares.rst``).
     - the finish logs of the 1.0 top, ECO 1 and both spare stages in ``release_1_2``
   * - SP7. A metal-only change that clocks a spare flop from the wrong tree would break the balance or the
       exported clock.
     - minor
     - The integration notes say that a spare flop takes its clock from a leaf net of the balanced
       ``core_clk`` tree with the gating of the logic it joins, never from ``hclk``'s tree or the exported
       clock's chain.
     - no run in 1.2, since no spare is used there; in 1.3 the used flop hangs on the leaf that clocks
       ``data_error`` (``make eco2-leaf``, ``release_1_3``)
   * - SP8. ECO 1's wiring check would fail against a start that already holds spares.
     - minor
     - ECO 1's wiring check stays on 1.1's layouts, and each spare stage has a wiring check of its own
       between its start and final DEF, with its tie nets as the changed nets.
     - wiring checks of ``make checks`` in ``release_1_2``
   * - M1. A burst of the wrong length hangs the job or carries a beat into the next. The master keeps its
       own count, so a three-beat burst is flagged on its third beat and shifts every later burst by one
       beat: the last burst never gets its fourth beat, the job never ends, and BUSY refuses every START. A
       five-beat burst leaves its extra beat on the bus for the next job. A bench that only moves the flag
       cannot see either.
     - serious
     - The interface gives all three cases, with the error interrupt as the signal and ``rst_n``, which also
       resets the bridge, as the recovery. The bench's read slave sends real three- and five-beat bursts.
     - the engine bench's ``rlast_short`` and ``rlast_long`` runs, which fail on 1.2's RTL and netlist and pass
       on 1.3's, in ``release_1_3``
   * - M2. The new input path fails hold. A port buffer and a short wire give a fraction of the delay of the
       other read data inputs, whose hold is judged against a reference register clocked about 90 ps
       earlier than the read pin registers.
     - serious
     - Five stages of spare buffers and inverter pairs of the two groups nearest the pin pad the path to
       309.8 ps at SS and 146.1 ps at FF, against 176.1 and 92.3 ps for ``rd_axi_rresp[1]`` into
       ``data_error``, and within the 400 ps input budget. Hold is judged at SS, TT and FF.
     - slack item of the ECO's sign-off at every corner and the flat hold check, with both paths' delays in
       ``runs/eco2.rst``, in ``release_1_3``
   * - M3. Using a spare takes reach away, and a reach rule relaxed to a report would stop the bad copy
       without a group from failing, while the rule kept as it is fails 1.3.
     - serious
     - Reach stays a failure. A committed allowance names each kind that was used, the cells that lose
       reach and the farthest distance, and anything beyond it fails.
     - spare check of ``make checks`` on 1.3 with its allowance, and ``make check-spares-bad``, whose copies
       still fail, in ``release_1_3``
   * - M4. A renamed spare fails ``frozen``: the check names cells by instance, so a rename counts as one
       cell removed and one added, against goals of zero.
     - serious
     - Every used spare keeps its name. Equivalence pairs the spare flop with ``data_last`` by itself.
     - frozen item and goals of the ECO's sign-off (0 cells added, removed, resized or moved), and its
       equivalence and RTL checks, in ``release_1_3``
   * - M5. Adding a sink reroutes the whole clock leaf, which clocks the read pin registers on the design's
       tightest hold paths, and ``frozen`` checks the tree's cells, places and sinks but not its wiring.
     - serious
     - Nets that only gain a pin keep their wiring, and a stub from their nearest old pin is routed and
       spliced in (the clock leaf, ``scan_en`` and the beat count's two registers).
     - the ECO's wiring check, which holds every old segment of each stubbed net, and the arrival moves at
       the leaf's other sinks at SS and FF (``make eco2-leaf``), in ``release_1_3``
   * - M6. The make variables that name the top's spare database and hand-off list pointed at 1.2's layout.
     - minor
     - They follow ``RELEASE``, so 1.3's checks and hand-off read 1.3's layout.
     - spare check and hand-off of ``release_1_3``
   * - M7. A used spare's dont_touch and the spare rules.
     - minor
     - The edit clears dont_touch on the spares it uses and the finish sets it again on every spare, used or
       not. The check takes the used spares from the committed list, holds them to the connections it
       gives, and exempts them from the tie, free-output and dont_touch rules.
     - spare check on 1.3, in ``release_1_3``
   * - M8. The router could change more layers than the pins need.
     - minor
     - The route keeps to M2 and M3, the ``rd_axi_rlast`` pin's layer, and ``frozen`` names M1, V1, M2, V2
       and M3 as the layers that may change.
     - frozen item of the ECO's sign-off (base layers kept), in ``release_1_3``
   * - M9. The nets goal must count every net whose pins change.
     - minor
     - The goal of 25 counts the new nets, the used groups' tie nets, data_error's output, the chain net whose
       scan load moved and the four stubbed nets.
     - goals of the ECO's sign-off, in ``release_1_3``
   * - F1. A START or PLL_CTRL write whose data phase ``hresetn`` cuts short took effect, since a write was
       committed at the end of its wait state, one edge before the transfer completed.
     - serious
     - A write is committed at the edge that ends its data phase, only with ``hresetn`` high there. Reads in
       that cycle see the written value through next-state values.
     - bench run ``write_edge`` on the RTL and the final netlist, in ``release_1_4``
   * - F2. A START followed by ``hresetn`` ran a job from the default registers, since ``hresetn`` reset the job
       registers while the core could still copy them, and the crossing was listed as qualified on a hold that
       the RTL did not meet.
     - serious
     - The core copies a request copy that only an accepted START loads, and ``hresetn`` touches neither the copy
       nor the handshake. The crossing lists the copy, with the reason that now holds.
     - bench run ``start_hreset``, and sign-off's ``crossings``, in ``release_1_4``
   * - F3. IRQ_STATUS.ERR was set only by a job's first error, as the event was the rising edge of the sticky
       error flag.
     - serious
     - Each error is sent to ``hclk`` through a four-phase pulse handshake, with a waiting flag for errors that
       come while it is busy.
     - bench run ``error_again``, in ``release_1_4``
   * - F4. After an ``rst_n`` pulse with no core edge inside, the spine ran two edges before the partitions left
       reset and took their stale outputs: a burst of the aborted job went out, or a stale row credit corrupted
       later jobs.
     - serious
     - The spine's reset is the core reset ANDed with its copy delayed by two registers, released at the edge
       that releases the partitions.
     - bench runs ``short_pulse`` and ``credit_pulse``, in ``release_1_4``
   * - F5. ``rst_n`` returned PLL_CTRL to its default, which moved the PLL's setup pins while it ran.
     - serious
     - ``rst_n`` alone and lost lock keep PLL_CTRL. Only a chip reset, both resets low, restores it, in steps that
       change FBDIV only while the PLL is powered down.
     - bench run ``pll_pins`` with its pin monitor, and the gate-level reset run, in ``release_1_4``
   * - F6. ``bridge_rst_n`` had only a delay bound, so no run showed recovery and removal met at the bridge, and
       the PLL was drawn 36 um wide and 48 um tall against the requirements' 48 x 36 um.
     - serious
     - ``bridge_rst_n`` is timed as an AXI output against ``bridge_clk`` at every corner. The PLL's views are
       48 um wide and 36 um tall, and the spine keeps its 76 um with corridors of 6 um of rows beside the halo.
     - sign-off's ``slack`` and ``sdc`` items and the layout of ``release_1_4``
   * - V1. The spine's reset is built from two scan flops, so shifted data could reset the spine during shift.
     - minor
     - No fix. The spine's flops take the reset synchronously through their D path, which scan_en deselects,
       as the partitions' registered reset already is. The scan shift simulation passes every chain.
     - ``make gate-sims`` (scan shift of the top) in ``release_1_4``
   * - V2. The interface gave two times for CORE_RESET to fall, and by one of them a START could be accepted
       while the spine was still in reset.
     - serious
     - CORE_RESET is the register side's flag or its synchronized view of the spine's reset, which falls two
       to three ``hclk`` cycles after the spine leaves reset, and START is refused until then. The interface says
       so once.
     - bench runs ``first``, ``short_pulse`` and ``credit_pulse``, in ``release_1_4``
   * - V3. An error while the error handshake is busy could be lost, and the time to IRQ_STATUS.ERR was not
       given.
     - serious
     - The core keeps such an error in a waiting flag and sends it when the handshake is free. The interface
       gives the bound and what a clear or ``hresetn`` in between does.
     - bench run ``error_again``, in ``release_1_4``
   * - V4. Whether a short ``rst_n`` pulse while ``hresetn`` is low is a chip reset was left open.
     - serious
     - The register side sees ``rst_n`` through its reset synchronizer, so any such pulse is a chip reset. The
       interface says so.
     - bench run ``pll_pins``, in ``release_1_4``
   * - V5. The edges of the chip reset's restore and the outcome of a PLL_CTRL access just after it were not
       pinned down.
     - minor
     - The interface gives T1, T2 and the edge that clears PWRDN, and that PLL_CTRL refuses writes until then.
     - bench run ``pll_pins``, in ``release_1_4``
   * - V6. The 6 um corridors hold the plan's 40% only if wires may cross the PLL's halo.
     - minor
     - No fix. The plan reads "no routing over it" as over the PLL's body, as it has from its first version,
       and says so. The routed top puts 299 nets through the west corridor and its halo.
     - layout of ``release_1_4``
   * - V7. The plan's coordinates of the keep-out were the planned ones, not those of the die as built.
     - minor
     - The plan gives the PLL's place and keep-out in the die of 408.1 x 408.9 um.
     - layout of ``release_1_4``
   * - V8. No FBDIV is refused: 0 gives no clock while the model raises lock, and 11 and above run the core
       faster than it is timed.
     - minor
     - No fix in 1.4, which adds no feature. Listed as open in the README: software must write FBDIV 1 to 10.
     - none
   * - V9. The first cycle after ``rst_n`` named reset edges in two ways, and the earliest AXI valid could not
       happen as stated.
     - minor
     - The interface numbers the edges E1, E2 and so on, gives the edge at which each reset rises and the first
       at which its flops run, and says that the first valid needs a new START.
     - bench run ``first``, in ``release_1_4``
   * - V10. The bench plan still checked ``rst_n`` restoring PLL_CTRL and had no run for the chip reset's steps
       or for ERR set again within a job.
     - minor
     - The ``pll`` run now checks that ``rst_n`` alone keeps PLL_CTRL and that a chip reset restores it in
       steps, and runs ``error_again`` and ``pll_pins`` cover the rest.
     - engine bench in ``release_1_4``
