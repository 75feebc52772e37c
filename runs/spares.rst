Spare groups at both levels (release 1.2)
=========================================

Neither level of releases 1.0 and 1.1 had spare cells, so ECO 1 had to add its two cells in place of fill,
which changed the base layers. Release 1.2 adds groups of spare cells to the routed 1.0 partition and to
ECO 1's top by scripted stages that move nothing, so that a later functional change can be made in the metal
and via layers alone. The groups are described for integration in :doc:`../doc/integration`, section Spare
cells.

What was added
--------------

Each group is a ``TIELOx1`` and eleven RVT spares: ``INVx1``, ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``XOR2x2``, ``AOI21x1``, ``OAI21x1`` and ``SDFHx1``. These are the kinds and sizes that
both netlists use most (the partition has 12,425 ``INVx1`` and 866 ``INVx2``, and every functional flop is an
``SDFHx1``). Every input, the flop's ``CLK``, ``D``, ``SI`` and ``SE`` too, is on the tie cell's net
``spare_gNN_low``, and every output is unconnected. The same three stages run at each level, on
``build/part/final/sgm_part.odb`` and on ``build/eco1/final/sgm_engine.odb``:

#. ``flow/spares/1_edit.tcl`` writes the level's rows, blockages (placement blockages, macros with their halos
   and a band along each die edge, 4 um in the partition and 2.16 um at the top), standard cells and RVT fill,
   and ``scripts/spare_plan.py`` plans the groups from them (below). Each cell of a group then takes the run of
   RVT fill nearest its group's point, within 10 um and a few rows, where none of its M1 or M2 shapes comes
   within 36 nm of another net's M1 or M2 wire or via. The fill that it covers leaves, the gaps are filled again,
   the new cells' supply pins are joined to ``VDD`` and ``VSS``, and no placed cell moves.
#. ``flow/eco/route_changed.tcl`` reads the edit's DEF, holds every other net as special wiring, and routes
   the tie nets alone; ``scripts/eco_splice.py`` puts them into the edit's DEF. If the router finds no access to
   a spare's pin, or a violation touches a spare or a tie net, ``scripts/spare_avoid.py`` adds that spare's place
   to a list that the edit avoids, and the edit and the route run again (at most four rounds).
#. ``flow/spares/3_finish.tcl`` reads the spliced DEF, runs the flow's check of unclocked and unconstrained
   pins, sets dont_touch on every spare and tie cell by query (a DEF carries none), checks placement, supplies
   and wiring, writes the final database, DEF and netlist, and reports timing on extracted wires.

The partition's GDS, SPEF and timing views follow as for 1.0, and its abstract is compared with 1.0's by
``scripts/lef_compare.py``, which stops the stage on any difference of pins, blockages or cuts. The order of
the pins is free in that comparison, since a database read from DEF lists its supply pins first. The top's
stage takes the partition's new views and GDS.

Grid and counts
---------------

The plan takes the bounding box of the free rows (the row pieces that blockages leave, at least 5 um long),
divides it into the fewest columns and rows whose cells have their corners within a planning radius of their
centre, and puts a point at each centre. A point under a blockage moves to the nearest free row, at least 2 um
inside its ends, and a point that lands within half a pitch of another is dropped. Then, while a standard cell
is farther than the radius from every point, a group is added on the free row nearest the worst such cell. The
radius starts at 21 um, 4 um inside the 25 um reach to allow for a group's own spread, and shrinks by 5% until
the groups hold 1% of the level's synthesized cells.

.. list-table:: Plans (``release_1_2``)
   :header-rows: 1

   * - Level
     - Synthesized cells, spares needed
     - Radius
     - Grid, pitch, phase
     - Groups
     - Spares
   * - ``sgm_part``
     - 42,383, 424
     - 18.95 um (the count binds)
     - 6 x 8, 25.98 x 23.49 um, (16.99, 15.93) um
     - 39: 26 on the grid, 12 moved, 1 added for reach
     - 429
   * - ``sgm_engine`` (spine)
     - 28,401, 285
     - 21.00 um (the reach binds)
     - 3 x 14, 23.89 x 28.87 um, (180.15, 16.73) um
     - 41: 33 on the grid, 8 moved
     - 451

In the partition the grid's first and last rows fall under the row-buffer SRAMs' blockages, so their western
points moved into the strips below and above them (g00 and g01 at y = 11.47 um, g28 and g34 at y = 184.81 um),
and the points over the vector store's blockages moved beside it (g09, g33). One group (g38) was added for cells
at the east edge 19.5 um from every point. In the spine the middle column's points over the PLL's keep-out
were dropped or moved below it (g10), and the two outer columns' points moved 4.1 and 4.2 um into the corridors
either side of it, each of which has two groups (g09 and g12 at x = 176.04 um, g11 and g13 at x = 232.09 um).
The plan also writes the share of RVT fill in a 10 um window around each point. The most crowded windows held 25%
fill in the partition (g29, beside the narrow SRAM) and 32% in the spine (g19); the grid points in the spine's
empty northern half held 95 to 100%, and those in the partition's strips 91 to 100%.

Trial runs
----------

The first edit placed spares with no regard for the wiring above the fill. The partition's route then reported
16 violations, shorts and spacing on M2 between flops' own M2 shapes and other nets' wires
(``net429`` against ``spare_g19_sdfh``, for example), and shorts where the tie nets had to reach such pins.
The edit now keeps each cell's M1 and M2 shapes 36 nm from other nets' M1 and M2 wires and vias, and the route
came out clean. In both levels the router still found no access point for one or two pins in the first round
(``spare_g18_aoi21/A2`` and ``spare_g32_oai21/A2`` in the partition, ``spare_g18_aoi21`` at the top), and the
second round, with those places avoided, routed clean.

At the top, the first finish stopped with 1,388 supply pins on no net: ECO 1's database was read from DEF and
keeps no rules for ``global_connect``, so the fill that the edit put back had no supplies. The edit now joins
every new cell's supply pins itself. The first partition abstract failed a byte comparison with 1.0's only
because the supply pins came first, which led to the order-free comparison above.

The spare flops were judged on the trial layouts as the change asked:

.. list-table:: Tied spare flops in each check
   :header-rows: 1

   * - Check
     - Finding
     - Mend
   * - sign-off ``frozen``
     - ``fail clock_tree: 39 changes: spare_g00_sdfh (added), spare_g01_sdfh (added), ...`` (``spares_part_frozen``)
     - the flops under ``frozen.except`` by those names, with the reason; then ``note: clock_tree:
       frozen.except allows 39 changes`` (41 at the top)
   * - sign-off ``structure``, ``crossings``, ``constrained``, ``clocks``, ``sdc``, ``exceptions``, ``slack``
     - passed at both levels with no constraint for the spares (``spares_part_record``, ``spares_top_trial``)
     - none needed
   * - the flow's check of unclocked and unconstrained pins (``check_setup``)
     - 39 unclocked register pins, the spare flops' ``CLK``, and no unconstrained endpoint of a spare
     - the spare finish expects exactly those pins, found by name and by their tie net, and stops on any
       other finding in the partition (at the top, whose functional mode cuts the scan ports, it writes the
       report, as its placement stage does)
   * - the scan chain trace and shift simulation
     - would list 39 scan flops on no chain and fail
     - a flop named as a spare whose four inputs sit on a tie cell is counted apart; every functional flop
       must still be on a chain (11,300 of 11,300 in the partition)
   * - four-state reset simulation and sign-off ``gatesim``
     - passed: a spare flop's output stays unknown, but drives nothing
     - none needed

A case analysis that holds the spare flops' ``CLK`` at 0 cleared the flow's finding in a session read from the
database with one corner, but not in the finish's session read from DEF with two, so it was dropped in favour
of the expected list. The finish's check was seen to fail on a copy of the partition's routed DEF with one spare
flop's ``CLK`` taken off its tie net (``Spare finish: spare_g05_sdfh/CLK is not on a tie net``).

The finish's check now stands in a file of its own (``flow/spares/check_setup.tcl``), and two targets run it
on release 1.2's final partition DEF, read as the finish reads the routed one (``flow/check/spare_setup.tcl``).
``make check-spares-unclocked`` passed on the intact DEF. ``make check-spares-unclocked-bad`` moves
``spare_g05_sdfh/CLK`` onto the first leaf net of the clock tree in a copy (``scripts/spare_unclock.py``), and
then names that flop as used on the intact DEF, where its clock pin is still tied. It passes only if the check
stops on both, with the error expected of each:

.. code-block:: text

   intact DEF                      Spare finish: 39 unclocked pins, all spare flops' clock pins on their tie nets
   CLK moved onto a clock leaf     Spare finish: spare_g05_sdfh/CLK is not on a tie net
   intact, spare_g05_sdfh used     Spare finish: the unclocked pins are not the 38 spare flops' clock pins: ...

In a session of its own, the moved copy with ``spare_g05_sdfh`` named as used passed with 38 unclocked pins.

Trial sign-off runs
-------------------

``spares_part_frozen`` (``--only frozen,goals`` on the first partition layout) found the spare flops under
``clock_tree``, as above; the goals of the change, set before it (468 cells added, none removed, resized or
moved, 39 nets), passed. ``spares_part_record`` was the partition's whole run with ``--record`` on the layout
of 4b57c8d, which the release rebuilt byte for byte. It wrote the 14 figures of ``sgm_part_spares`` to
``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 326 s       compared only with scan_en = 0, test_mode = 0
   PASS  frozen       7 of 7 items passed, 353 s       clock_tree: frozen.except allows 39 changes
   PASS  exceptions   3 of 3 items passed, 656 s
   PASS  constrained  19 of 19 items passed, 657 s
   PASS  gatesim      20 of 20 items passed, 917 s
   PASS  drc          3 of 3 items passed, 1283 s      68 of 340 windows
   PASS  mutants      2 of 2 items passed, 1348 s      survivor 23, as in release 1.0
   PASS  goals        9 of 9 items passed, 0 s         cells_added 468, cells_removed 0, cells_resized 0,
                                                        cells_moved 0, nets_rerouted 39
   SIGNOFF PASS sgm_part_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``spares_top_trial`` (``--only frozen,goals,structure,crossings,constrained,exceptions`` on the first top layout)
passed every check it ran; its goals item failed only for the figures that the checks left out.
``spares_top_record`` was the top's whole run with ``--record`` on the layout of 4b57c8d, naming the
partition's run above by its report. It wrote the 16 figures of ``sgm_engine_spares``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 279 s       compared only with scan_en = 0
   PASS  frozen       7 of 7 items passed, 347 s       clock_tree: frozen.except allows 41 changes
   PASS  slack        42 of 42 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 1703 s
   PASS  ir           3 of 3 items passed, 2350 s      VSS 1.8167%
   PASS  mutants      2 of 2 items passed, 3734 s      survivors 10, 96, 112, as in release 1.1
   PASS  drc          3 of 3 items passed, 5044 s      337 of 1681 windows
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s         cells_added 492, cells_removed 0, cells_resized 0,
                                                        cells_moved 0, nets_rerouted 41
   SIGNOFF PASS sgm_engine_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

Spare check
-----------

``make check-spares-part`` and ``check-spares-top`` (part of ``make checks``) dump the final database
(``flow/check/spare_dump.tcl``) and judge it with ``scripts/check_spares.py``. On the trial layouts, which the
release rebuilt byte for byte:

.. code-block:: text

   sgm_part    429 spares (424 needed) in 39 groups, 39 spare flops outside scan by design;
               51,702 cells reached, worst 19.13 um (nand2); PASS
   sgm_engine  451 spares (285 needed) in 41 groups, 41 spare flops outside scan by design;
               35,208 cells reached, worst 20.53 um (xor2); PASS

``make check-spares-bad`` copies each database four times with one fault and passes only if the check fails
each copy for that fault, in a line that the intact database's report lacks. Three faults go into the group
that alone reaches the most cells (g02 in the partition, g20 at the top). The fourth removes the group that
stands where a grid from the outline alone would have none: the one in the corridor west of the PLL's keep-out
nearest its middle (g12), and the one in the strip above the row-buffer SRAMs nearest the partition's
north-west corner (g28), each found in the dump by ``scripts/spare_pick.py``:

.. code-block:: text

   output connected     spare_g02_inv1: output Y is connected to spare_mutant_output
   group removed        every kind out of reach: 3 to 33 cells, worst 26.37 um (partition);
                        452 to 548 cells, worst 31.12 um (top)
   dont_touch cleared   spare_g02_nand2: no dont_touch
   strip group removed  every kind out of reach: 10 to 22 cells, worst 26.89 um at load_slew8136 (16.90, 184.81)
   corridor group       every kind out of reach: 22 to 26 cells, worst 30.47 um at load_slew4370 (169.26, 132.16)
   removed

Each stage's wiring is checked against its start by ``scripts/check_eco_wiring.py`` with its tie nets as the
changed nets (``make check-part-spares-wiring``, ``check-top-spares-wiring``). ECO 1's wiring check stays on
1.1's layouts.

Findings from release 1.1
-------------------------

a. **The flow's timing after ECO 1.** Neither the 1.0 top's finish nor ECO 1's handed its extraction to the
   timer, so both reported estimates. Once a session has extracted, the estimates forecast extraction, and
   that forecast is tuned by state that only the layout tool's own database carries. ECO 1's finish reads a DEF,
   which lacks it, and priced the same wires about 40% higher (``net3827`` 2.18 against 1.59 fF), which is all
   of +21.7 against +53.9 ps. The same 1.0 database read plainly gave +21.4 ps. Partition views, layer RC, via
   resistances, clock latencies, guides, the core area and dont_touch were each ruled out in scratch sessions.
   ``flow/eco/finish_timing.tcl`` now hands the extraction to the timer, and the 1.0 top's, ECO 1's and both
   spare stages' finishes call it. On the same layout the 1.0 finish and ECO 1's finish then read +61.3 ps at
   SS and +12.9 ps of hold at FF, and the top's spare finish reads the same, with the DEF and netlist unchanged.
   The partition's finish already extracted for the timer, and its spare finish reads +115.0 and +12.3 ps,
   as the 1.0 finish does.

   The 16.5 ps between the 1.0 finish (+53.9 ps) and the sign-off (+70.4 ps) is on the same path
   (``u_job_ctrl.job_out_base[4]`` to ``u_write_master.g_part[2].row_address[26]``), with the same uncertainty,
   reconvergence pessimism (59.1 ps), derates and clock arrivals within 0.8 ps. 7.4 ps of it is the forecast
   against the flow's extraction (+61.3 ps), and 9.1 ps the flow's extraction against sign-off's own, which
   gives 8.4% less capacitance in all (37.71 against 41.17 pF; 1.62 against 1.91 fF on the path's ``_04587_``).

b. **Flat hold at func-ss, +26.8 to +24.9 ps.** The path is ``rd_axi_rdata[204]`` to
   ``u_read_master.beat_data[204]$_DFF_P_``, and its cells and wires did not change. The AXI input budget counts
   from the register pin nearest the mean clock arrival of all 52,673 sinks, and the hold check takes that
   pin's early arrival. In 1.0 that was ``u_part_se/u_row_buffer.entry[133]`` (421.71 ps), in 1.1
   ``u_part_se/u_input.skid[19]`` (419.78 ps): their midpoints lie 0.84 fs apart, and ECO 1's wires couple to
   two clock leaves (``clknet_leaf_6__07792_`` gains 0.371 fF to ``net2710``, ``clknet_leaf_1__07794_`` 0.156 fF
   to ``eco1_bridge_reset_core``), which moved 4,391 sinks by up to 0.18 ps and the mean by 0.125 fs, enough to
   swap the two. No path got slower; any small change of the clock wiring can move the AXI budgets by the
   spread between near-tied reference registers.

c. **The lock in the release run.** The release run of 1.2 runs in a clone beside the working checkout, where
   the lock resolves.

Release run (``release_1_2``)
-----------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of ead5fc9 that stood
beside the working checkout, so that the lock resolved, with an empty ``build/`` (a link to a new folder under
``/var/cache``), and with one CI run beside it for its first 19 minutes. It started at 01:43:58 UTC on
2026-12-22 and every step passed in 141 min 3 s:

.. code-block:: text

   passed  sgm_part to GDS, views and SPEF
   passed  sgm_part_spares to GDS, views and SPEF
   passed  sgm_engine to GDS and SPEF
   passed  sgm_engine_spares to GDS and SPEF
   passed  sgm_part_spares sign-off   SIGNOFF PASS sgm_part_spares: 30 passed
   passed  sgm_engine_spares sign-off SIGNOFF PASS sgm_engine_spares: 31 passed
   passed  checks
   passed  gate-level simulations
   passed  hand-off views

The five layouts were built in 23 min 23 s, each spare route clean in its second round, as in the trials. The
1.0 partition's, the 1.0 top's and ECO 1's final DEFs equal ``release_1_1``'s byte for byte, and both spare
layouts (DEF and netlist) equal the trial layouts that ``spares_part_record`` and ``spares_top_record`` signed
off. The finishes' own timing at SS:

.. code-block:: text

   part/12_finish.log         Routed SS: setup WNS 115.0 ps TNS 0.0 ps, hold WNS 45.7 ps TNS 0.0 ps
   part_spares/3_finish.log   Spare finish SS: setup WNS 115.0 ps TNS 0.0 ps, hold WNS 45.7 ps TNS 0.0 ps
   top/11_finish.log          Routed SS: setup WNS 61.3 ps TNS 0.0 ps, hold WNS 32.7 ps TNS 0.0 ps
   eco1/3_finish.log          ECO finish SS: setup WNS 61.3 ps TNS 0.0 ps, hold WNS 32.7 ps TNS 0.0 ps
   top_spares/3_finish.log    Spare finish SS: setup WNS 61.3 ps TNS 0.0 ps, hold WNS 32.7 ps TNS 0.0 ps

Both sign-off runs passed ``lock`` (2 of 2 items, LOCK PASS) in the release run itself. The partition's run
took 1,273 s; the top's 5,469 s, most of it in DRC and the mutants:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 242 s       compared only with scan_en = 0
   PASS  slack        42 of 42 items passed, 285 s
   PASS  frozen       7 of 7 items passed, 333 s       clock_tree: frozen.except allows 41 changes
   PASS  rtl          6 of 6 items passed, 1034 s
   PASS  gatesim      24 of 24 items passed, 1612 s
   PASS  ir           3 of 3 items passed, 2343 s      VSS 1.8167%
   PASS  mutants      2 of 2 items passed, 3914 s      survivors 10, 96, 112
   PASS  drc          3 of 3 items passed, 5469 s      337 of 1681 windows
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sgm_engine_spares: 31 passed; not applicable: antenna, rebuilt, faults

The checks, simulations and hand-off:

.. code-block:: text

   func-ss: setup WNS 61.3 ps, TNS 0.0 ps; hold WNS 26.2 ps, TNS 0.0 ps
   func-ff: setup WNS 289.7 ps, TNS 0.0 ps; hold WNS 12.9 ps, TNS 0.0 ps
   shift-ss: setup WNS 599.8 ps, TNS 0.0 ps; hold WNS 32.7 ps, TNS 0.0 ps
   shift-ff: setup WNS 789.1 ps, TNS 0.0 ps; hold WNS 12.9 ps, TNS 0.0 ps
   latest ... at 516.8 ps, earliest ... at 462.7 ps; exported clock at core_clk_out: 78.4 ps late, 69.9 ps early
   func-ss: 388 registers, late arrival 500.1 to 509.6, bridge edge 538.4 late
   utilization 55.34%; engine 244380 cells, SLVT 1.42 %; both VDD 2.312 % (limit 3.000)
   sgm_part: 429 spares (424 needed) in 39 groups, worst reach 19.13 um (nand2); PASS
   sgm_engine: 451 spares (285 needed) in 41 groups, worst reach 20.53 um (xor2); PASS
   ECO wiring (partition spares): rerouted: 0, 39 new; clock nets 330 of 330 unchanged; special nets 2, all unchanged
   ECO wiring (top spares): rerouted: 0, 41 new; clock nets 352 of 352 unchanged; core_clk_out unchanged
   ECO wiring (ECO 1): rerouted: 2 (bridge_rst_n, net2710), 2 new; clock nets 352 of 352 unchanged
   Scan shift of sgm_part: scan flops 11300, all on chains, spare flops outside scan 39; RESULT: PASS
   Scan shift of sgm_engine: scan flops 52878, all on chains, spare flops outside scan 197;
                             bridge_rst_n differs in 0 of 6651 checks; RESULT: PASS
   Control outputs after reset, both levels: RESULT: PASS

The hand-off wrote all three folders from the spare layouts and configurations, each level's with its spare
list (``sgm_part_spares.csv``, 468 rows; ``sgm_engine_spares.csv``, 492 rows) named in its MANIFEST. ``make
budgets-doc SIGNOFF_RUN="release_1_2 (ead5fc9)"``, ``make top-image`` and ``make spare-images`` then wrote
``doc/budgets.inc`` and the pictures from this run's build. The partition's budget reference registers changed
with the clock's mean arrival, as finding b describes.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``release_1_1`` (07b07a0)
     - ``release_1_2`` (ead5fc9)
   * - Sign-off of the partition and the top
     - ``sgm_part`` 28, ``sgm_engine_eco1`` 30 passed (lock not applicable)
     - ``sgm_part_spares`` 30, ``sgm_engine_spares`` 31 passed (with lock and frozen)
   * - Spares (tie cells apart), partition and spine
     - none
     - 429 in 39 groups, 451 in 41 groups
   * - Partition: setup at SS, hold at FF, cell area, power
     - +113.4 ps, +12.3 ps, 7,815.2 um2, 81.702 mW
     - +113.4 ps, +12.3 ps, 7,866.9 um2, 81.702 mW
   * - Partition: wire length, utilization, drop on ``VDD``
     - 326,728 um, 55.17%, 0.955%
     - 326,978 um, 55.34%, 0.955%
   * - Top: setup at SS, hold at FF, power, drop on ``VDD`` and ``VSS``
     - +70.4 ps, +12.5 ps, 339.69 mW, 1.3566%, 1.8167%
     - +70.4 ps, +12.5 ps, 339.69 mW, 1.3566%, 1.8167%
   * - Top: cell area, wire length
     - 5,465.5 um2, 272,036 um
     - 5,519.9 um2, 272,252 um
   * - Finishes' own setup at SS: 1.0 top, ECO 1, top's spare stage
     - +53.9, +21.7 ps, none
     - +61.3, +61.3, +61.3 ps
   * - Flat timing, func-ss setup and hold
     - +61.3 ps, +24.9 ps
     - +61.3 ps, +26.2 ps
   * - Latest leaf, spread, exported clock late and early
     - 516.8 ps, 54.1 ps, 78.4 and 69.9 ps
     - 516.8 ps, 54.2 ps, 78.4 and 69.9 ps
   * - Cells of the engine (SLVT share)
     - 242,016 (1.43%)
     - 244,380 (1.42%)
   * - Scan flops on chains, spare flops apart
     - 52,878, none
     - 52,878, 197

The spread grew by 0.1 ps as the earliest leaf moved from 462.6 to 462.7 ps, and the flat hold at func-ss
moved back by 1.3 ps with the reference register of the AXI input budget (finding b); no path changed.

Not run or not judged: DRC outside the sampled windows (68 of 340 in the partition, 337 of 1,681 at the top),
as in every run; no metal-only change that uses a spare; no delays in any gate-level simulation; the reach is
measured between cell centres.
