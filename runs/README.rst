Runs
====

Each run that decided something has a short record beside this table. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, from the stage's own timing report.
Before the clock tree the clocks are ideal, so hold figures there only show where repair will be needed.
Overflow is the global router's, and a dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - :doc:`bench_m1`
     - ed8644a
     - both
     - benches, mutants, CI
     - --
     - --
     - --
     - --
     - --
     - --
   * - :doc:`top_m1_first`
     - c082008
     - ``sgm_engine``
     - detailed placement
     - -1222.9
     - -1252.6
     - -21.7
     - 0 (trial)
     - --
     - die 408.1 x 408.9 um
   * - :doc:`part_m1`
     - 8d1664b
     - ``sgm_part``
     - trial clock tree
     - +96.8 placed, +76.9 after the tree
     - 0
     - -65.9 after the tree, not repaired
     - --
     - --
     - die 163.89 x 196.29 um, 53.5% utilization
   * - :doc:`part_route_trial`
     - 80334f9
     - ``sgm_part``
     - trial global route
     - --
     - --
     - --
     - 0 (17.5% of tracks used)
     - --
     - as above
   * - :doc:`top_m1`
     - 75607a5
     - ``sgm_engine``
     - detailed placement, no scan swap
     - +43.3
     - 0
     - -22.1
     - --
     - --
     - die 408.1 x 408.9 um
   * - :doc:`top_m1`
     - 7d079d0
     - ``sgm_engine``
     - detailed placement with scan flops
     - -39.4
     - -39.4
     - -7.5
     - --
     - --
     - die 408.1 x 408.9 um
   * - :doc:`top_m1`
     - 4b8e13b
     - ``sgm_engine``
     - detailed placement with scan flops, spine fixes
     - +33.0
     - 0
     - -6.3
     - --
     - --
     - die 408.1 x 408.9 um
   * - :doc:`part_route`
     - 78d6f61
     - ``sgm_part``
     - routed, filled, GDS and views; whole sign-off
     - +106.3 routed (+427.7 at FF)
     - 0
     - +37.3 (+13.7 at FF)
     - 2 over the reserve, none short of tracks
     - 3 router markers (M4 spacing at stacked macros), deck clean
     - die 163.89 x 196.29 um, 55% utilization
   * - :doc:`part_route`
     - 737245e
     - ``sgm_part``
     - gap in the stacked macro pairs; whole sign-off
     - +113.4 sign-off
     - 0
     - +12.3 sign-off (FF)
     - 1 over the reserve, none short of tracks
     - no router markers; fails only on the stale pending row
     - die 163.89 x 196.29 um, 55% utilization
   * - :doc:`part_route` (``part_signoff``)
     - 66ec421
     - ``sgm_part``
     - whole sign-off, SIGNOFF PASS
     - +113.4
     - 0
     - +12.3 (FF)
     - --
     - 0
     - die 163.89 x 196.29 um, 55.2% utilization
   * - :doc:`bench_m2`
     - 19ed92a
     - both
     - benches, mutants, coverage
     - --
     - --
     - --
     - --
     - --
     - --
   * - :doc:`top_m2`
     - 415ddee
     - ``sgm_engine``
     - finished, first full pass; bridge at 460 ps at every corner
     - +1.3 after hold repair
     - 0
     - -107.3 (FF, AXI outputs)
     - --
     - --
     - die 408.1 x 408.9 um
   * - :doc:`top_m2`
     - 978b412
     - ``sgm_engine``
     - finished: scan, tree, repair, route, fill, GDS
     - +61.7 (+283.6 at FF)
     - 0
     - +32.2 (+12.1 at FF)
     - 0
     - 0 router markers
     - die 408.1 x 408.9 um, 35,201 cells in the spine
   * - :doc:`checks`
     - 978b412
     - both, flat
     - flat timing, insertion, floorplan, SLVT, drop split
     - see record
     - 0
     - see record
     - --
     - --
     - --
   * - :doc:`gate_sims`
     - 978b412
     - both
     - scan shift and reset simulations of the final netlists
     - --
     - --
     - --
     - --
     - --
     - --
   * - :doc:`handoff`
     - 978b412
     - both, PLL
     - hand-off views
     - --
     - --
     - --
     - --
     - --
     - --
   * - :doc:`signoff_m2` (``part_signoff2``)
     - 19ed92a
     - ``sgm_part``
     - whole sign-off, SIGNOFF PASS
     - +113.4
     - 0
     - +12.3 (FF)
     - --
     - 0
     - die 163.89 x 196.29 um
   * - :doc:`signoff_m2` (``top_signoff``)
     - 978b412
     - ``sgm_engine``
     - whole sign-off, SIGNOFF FAIL on ``gatesim``, ``ir`` and ``drc``
     - +69.0
     - 0
     - +12.6 (FF)
     - --
     - 1147 V6 and 1 V4 spacing markers
     - die 408.1 x 408.9 um, VSS drop 2.24%
   * - :doc:`top_m2` (grid and abstract mended)
     - ce53449
     - ``sgm_engine``
     - finish and GDS; drop-only run ``top_ir3``
     - +53.9
     - 0
     - +12.1 (FF)
     - 0
     - 0 router markers
     - VSS drop 1.82%, VDD 1.36%
   * - :doc:`signoff_m2` (``clean_signoff``, partition)
     - 10af056
     - ``sgm_part``
     - ``make signoff`` from a clean checkout: whole sign-off, SIGNOFF PASS
     - +113.4
     - 0
     - +12.3 (FF)
     - --
     - 0
     - die 163.89 x 196.29 um
   * - :doc:`signoff_m2` (``clean_signoff``, top)
     - 10af056
     - ``sgm_engine``
     - ``make signoff`` from a clean checkout: whole sign-off, SIGNOFF PASS
     - +70.4
     - 0
     - +12.5 (FF)
     - --
     - 0 judged markers (337 of 1,681 windows)
     - die 408.1 x 408.9 um, VSS drop 1.82%
   * - :doc:`signoff_m2` (``clean_signoff2``)
     - 375b260
     - both
     - ``make signoff`` from a clean checkout, every step passed; SIGNOFF PASS at both levels
     - +70.4
     - 0
     - +12.5 (FF)
     - --
     - 0 judged markers (337 of 1,681 windows), no M8.S.8
     - VSS drop 1.82%, VDD 1.36%
   * - :doc:`release` (``rel_part``)
     - 0d80e11
     - ``sgm_part``
     - whole sign-off with ``--release`` on the working build, SIGNOFF PASS
     - +113.4
     - 0
     - +12.3 (FF)
     - --
     - 0 judged markers (68 of 340 windows)
     - die 163.89 x 196.29 um
   * - :doc:`release` (``rel_top``)
     - 0d80e11
     - ``sgm_engine``
     - whole sign-off with ``--release`` on the working build, SIGNOFF FAIL on ``levels`` and ``record``
       (a partition run into the folder that they read)
     - +70.4
     - 0
     - +12.5 (FF)
     - --
     - 0 judged markers (337 of 1,681 windows)
     - die 408.1 x 408.9 um
   * - :doc:`release` (``ir_bumps``)
     - ed6e3cb
     - ``sgm_engine``
     - drop only, 62 ``VDD`` bumps (1,458 feed points)
     - --
     - --
     - --
     - --
     - --
     - VDD drop 1.3566%, VSS 1.8167%
   * - :doc:`release` (``release_1_0``)
     - 534589b
     - both
     - release 1.0: ``make signoff`` with ``--release`` from a clean checkout, every step passed; SIGNOFF PASS
       at both levels (29 and 30 checks)
     - +70.4
     - 0
     - +12.5 (FF)
     - --
     - 0 judged markers (337 of 1,681 windows)
     - VSS drop 1.82%, VDD 1.36%
   * - :doc:`eco1` (``eco1_trial``)
     - bc8620f
     - ``sgm_engine_eco1``
     - ECO 1, first layout (the AND on the port nets): every check but DRC and the mutants; SIGNOFF FAIL on
       ``electrical`` (no port buffer at ``bridge_rst_n`` and ``rst_n``) and ``frozen`` (an except list of
       fill cells that the check does not count)
     - +70.4
     - 0
     - +12.5 (FF)
     - --
     - --
     - 1 cell added, 3 nets rerouted
   * - :doc:`eco1` (``eco1_record``)
     - fcdfec2
     - ``sgm_engine_eco1``
     - ECO 1 with a port buffer behind the gate: the recorded figures with ``--record``, frozen, electrical,
       equivalence, RTL, LVS and gate-level checks; all passed but ``gatesim`` (a partition assertion from a
       random start)
     - +70.4
     - 0
     - +12.5 (FF)
     - --
     - --
     - 2 cells added, 4 nets rerouted, no cell moved
   * - :doc:`eco1` (``eco1_gatesim``)
     - 6d7da03
     - ``sgm_engine_eco1``
     - design, bench and gate-level runs with the partition's assertions patched: 24 of 24 gate-level runs
       passed
     - --
     - --
     - --
     - --
     - --
     - --
   * - :doc:`eco1` (``release_1_1``)
     - 07b07a0
     - both
     - release 1.1: ``make signoff`` with ``--release`` from a clean checkout, building the partition, the 1.0
       top and ECO 1; every step passed; SIGNOFF PASS for ``sgm_part`` (28 checks) and ``sgm_engine_eco1``
       (30), the lock not applicable outside the project's folder
     - +70.4
     - 0
     - +12.5 (FF)
     - --
     - 0 judged markers (337 of 1,681 windows)
     - 2 cells added, 4 nets rerouted; VSS drop 1.82%, VDD 1.36%
   * - :doc:`spares` (``spares_part_frozen``)
     - 4b57c8d
     - ``sgm_part_spares``
     - the first partition layout with spare groups, ``--only frozen,goals``: the 39 spare flops fail
       ``clock_tree`` with no ``except``; the goals of the change pass
     - --
     - --
     - --
     - --
     - --
     - 468 cells added, 39 nets rerouted, no cell moved
   * - :doc:`spares` (``spares_part_record``)
     - 4b57c8d
     - ``sgm_part_spares``
     - the partition with spare groups, whole run with ``--record``: SIGNOFF PASS, 29 checks with ``frozen``
     - +113.4
     - 0
     - +12.3 (FF)
     - --
     - 0 judged markers (68 of 340 windows)
     - 468 cells added, 39 nets rerouted; VDD drop 0.96%
   * - :doc:`spares` (``spares_top_trial``)
     - 4b57c8d
     - ``sgm_engine_spares``
     - the first top layout with spare groups, ``--only`` frozen, goals, structure, crossings, constrained and
       exceptions: all passed, goals but for the figures left out
     - --
     - --
     - --
     - --
     - --
     - 492 cells added, 41 nets rerouted, no cell moved
   * - :doc:`spares` (``spares_top_record``)
     - 4b57c8d
     - ``sgm_engine_spares``
     - the top with spare groups, whole run with ``--record``, on the partition's run above: SIGNOFF PASS, 30
       checks with ``frozen``
     - +70.4
     - 0
     - +12.5 (FF)
     - --
     - 0 judged markers (337 of 1,681 windows)
     - 492 cells added, 41 nets rerouted; VSS drop 1.82%
   * - :doc:`spares` (``release_1_2``)
     - ead5fc9
     - both
     - release 1.2: ``make signoff`` with ``--release`` from a clean checkout beside the working one, building the
       partition, its spare stage, the 1.0 top, ECO 1 and the top's spare stage; every step passed; SIGNOFF PASS
       for ``sgm_part_spares`` (30 checks) and ``sgm_engine_spares`` (31), LOCK PASS at both levels
     - +70.4
     - 0
     - +12.5 (FF)
     - --
     - 0 judged markers (337 of 1,681 windows)
     - 468 and 492 cells added, 39 and 41 nets rerouted, no cell moved; VSS drop 1.82%
   * - :doc:`eco2` (``eco2_route0``)
     - before d62d719
     - ``sgm_engine_eco2``
     - ECO 2's first route, with each stub net owning its net's old wiring: 153 violations, 93 between a net and
       its stub (stub nets changed to the nearest old pin alone)
     - --
     - --
     - --
     - --
     - 153 router markers
     - --
   * - :doc:`eco2` (``eco2_trial1``)
     - before d62d719
     - ``sgm_engine_eco2``
     - ECO 2's first layout, eight hold stages and no repeater: the new input missed setup and the beat count's
       wire broke the slew limit (five stages and two repeaters after it)
     - -17.1
     - -17.1
     - +12.9 (FF)
     - --
     - 0 on the change's nets
     - 0 cells added, 25 nets rerouted
   * - :doc:`eco2` (``eco2_trial2``)
     - d62d719
     - ``sgm_engine_eco2``
     - ECO 2's layout as released: the finish on the flow's extraction; the new input +75.1 ps setup (SS),
       +97.7 ps hold (FF)
     - +61.3
     - 0
     - +12.9 (FF)
     - --
     - 0 on the change's nets
     - 0 cells added, 25 nets rerouted
   * - :doc:`eco2` (``eco2_record``)
     - 2ae10db
     - ``sgm_engine_eco2``
     - ``--record`` without drc and mutants on ``eco2_trial2``: 26 checks passed; ``frozen`` failed on a table
       that held M1 to M3, ``levels`` on a partition GDS streamed again since its run; power counted the
       partitions by Liberty alone (12.9 mW)
     - +70.4
     - 0
     - +12.5 (FF)
     - --
     - not run
     - 0 cells added, 25 nets rerouted
   * - :doc:`eco2` (``eco2_frozen``)
     - 2ae10db
     - ``sgm_engine_eco2``
     - ``--only frozen``: failed on V3, M4, V4 and M5 with those held, then passed 17 of 17 with V5 to V9 and M6
       to M9 held
     - --
     - --
     - --
     - --
     - --
     - --
   * - :doc:`eco2` (``eco2_noexcept``)
     - 9d455ba
     - ``sgm_engine_eco2``
     - ``--only frozen`` on a scratch copy of the configuration with no ``except``: ``clock_tree`` failed on
       ``spare_g01_sdfh`` alone, the name that the table lists
     - --
     - --
     - --
     - --
     - --
     - --
   * - :doc:`eco2` (``release_1_3``)
     - 9d455ba
     - both
     - release 1.3: ``make signoff`` with ``--release`` from a clean checkout beside the working one, building the
       partition, its spare stage, the 1.0 top, ECO 1, the top's spare stage and ECO 2; every step passed in
       163 min 48 s; SIGNOFF PASS for ``sgm_part_spares`` (30 checks) and ``sgm_engine_eco2`` (31), LOCK PASS at
       both levels
     - +70.4
     - 0
     - +12.5 (FF)
     - --
     - 0 judged markers (337 of 1,681 windows)
     - 0 cells added, removed, resized or moved, 25 nets rerouted; 12 spares used
   * - :doc:`eco2` (``release_1_3_rerun``)
     - 9d455ba
     - both
     - release 1.3 again on a new machine: every step passed in 83 min 13 s; SIGNOFF PASS for
       ``sgm_part_spares`` (30) and ``sgm_engine_eco2`` (31), LOCK PASS at both levels; ECO 2's 25 nets each one
       network in the flow's and sign-off's SPEF (``make check-eco2-spef``)
     - --
     - 0
     - --
     - --
     - 3 of 3 DRC items
     - 0 cells added, removed, resized or moved; 25 nets rerouted
   * - :doc:`release14` (``trial_1_4``)
     - 943c15d
     - ``sgm_engine``
     - the top of 1.4 laid out by make in the working build, with the partition of the same build: the flow's
       finish at +55.4 ps (SS) and +12.9 ps hold (FF); a whole sign-off of ``sgm_engine_r14`` with ``--record``
       passed every check but ``levels`` (the partition then had no whole run of its own), and a run of
       ``power`` and ``levels`` after the partition's whole run renewed the recorded power
     - +64.4
     - 0
     - +12.5 (FF)
     - 0
     - 3 of 3 DRC items
     - 166,872 um2
   * - :doc:`release14` (``release_1_4``)
     - 1d946be
     - both
     - release 1.4: ``make signoff`` with ``--release`` from a clean checkout beside the working one, building the
       partition, its spare stage, the top from 1.4's RTL and its spare stage; every step passed in 71 min 56 s;
       SIGNOFF PASS for ``sgm_part_spares`` (30 checks) and ``sgm_engine_r14`` (31), LOCK PASS at both levels
     - +64.4
     - 0
     - +12.5 (FF)
     - 0
     - 0 judged markers (337 of 1,681 windows)
     - 166,872 um2
