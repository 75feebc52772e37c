Partition routing and first whole sign-off
==========================================

Run ``part_route`` at commit 78d6f61 for the flow and 74cf9e4 for the sign-off configuration, ``make
finish views`` on the clock tree database of :doc:`part_m1`, then ``signoff run signoff/sgm_part.toml -j 8 --record``.
The new stages are ``repair`` (timing repair behind the tree), ``global-route``, ``detail-route`` (the router
on 8 threads) and ``finish`` (fill, the final database, DEF, netlist and GDS). Each saves its database. The
stages from the repair to the GDS took about 5 minutes, of which the detailed route took 31 s and the repair
on extracted wires after it 51 s. A whole sign-off took 23 to 34 minutes.

Every stage behind the tree times SS and FF in one session. The SDC is read again after the tree, so the port
budgets count from the mean leaf arrival. Two things are added for the session only. ``scan_en`` is freed, so
that hold repair sees the chains' flop-to-flop paths as the shift mode will. The SRAMs' clock pins get 50 ps
of hold uncertainty on top of the SDC's 10 ps, since their typical view stands for every corner. The kit's
delay cells (``HB*xp67``) are freed for hold repair, because one of them replaces two or three buffers. Without
them the hold buffers crowded the vector store's pin edge and the global route overflowed there.

.. list-table:: Timing by stage (ps, 5% derates, propagated clocks)
   :header-rows: 1

   * - Stage
     - Wires
     - Setup WNS SS
     - Hold WNS SS
     - Setup WNS FF
     - Hold WNS FF
   * - Trial tree
     - estimated
     - +76.9
     - -61.4
     - +417.4
     - -69.4
   * - Repair
     - estimated
     - +85.5
     - +32.6
     - +428.9
     - +10.0
   * - Global route, repaired
     - global routes
     - +50.6
     - +38.2
     - +424.8
     - +10.3
   * - Detailed route
     - extracted
     - +106.1
     - +34.7
     - +427.7
     - +5.0
   * - Routed repair, final
     - extracted
     - +106.3
     - +37.3
     - +427.7
     - +13.7

TNS is 0 at every row from the repair on, and the hold figures include the SRAM margin. The final layout has
52,400 cells (42,383 from synthesis) at 55% utilization, 7,774 of them delay cells from hold repair. The
repair's main hold pass found 2,821 endpoints, about as many as there are chained flops, since the shift
paths run from one flop's output straight into the next one's scan input.

The global route ends with 2 gcell edges on M3 over the 25% reserve by one track each, and no edge short of
real tracks. Both lie beside the vector store, where the trial route had its hot spot (x 123 to 130 um). The
gate lets such a route go on to detailed routing, which cleared all its own markers in five passes. Before
the delay cells were freed, the first global route was 1 to 4 tracks over the reserve there, and the cells
west of the store now get one site of padding on each side.

Sign-off
--------

The first whole run, on the layout of commit ed8644a (without port buffers), failed four checks. The second,
with ``--record`` on the layout of 78d6f61, failed one:

.. list-table:: Whole sign-off runs
   :header-rows: 1

   * - Check
     - ed8644a (33 min 44 s)
     - 78d6f61 (22 min 35 s)
   * - ``structure``
     - FAIL, ``test_mode`` an unread input
     - pass
   * - ``electrical``
     - FAIL, ``cfg_valid`` and ``disp_ready`` meet logic with no buffer
     - pass
   * - ``routing``
     - FAIL, 3 markers of ``rules/Metal_Spacing/M4``
     - FAIL, the same 3 markers
   * - ``record``
     - ERROR, ``runs/signoff.csv`` has no row for ``sgm_part``
     - not applicable, the 14 figures were written
   * - the other 25 checks
     - pass
     - pass

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 930 s
           fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt: _011301_ and
           inst:u_row_buffer.g_bank[0].g_wide[1].u_wide.u_macro at 17.788 98.136 um, _011429_ and
           inst:u_row_buffer.g_bank[1].u_narrow.u_macro at 58.892 98.136 um, _011589_ and ...
   PASS  drc          3 of 3 items passed, 1316 s
           note: 31274 markers lie in 12 rules that stock blocks break too, and are not judged
   figures: ... cell_area_um2=7870.9 wire_length_um=3.3117e+05 power_mw=82.042 period_ns=1
            setup_slack_ns=0.11127 hold_slack_ns=0.012618 timed_endpoints=47576
   SIGNOFF FAIL sgm_part (not signed off): 27 passed; failed: routing

Sign-off's own extraction gives setup slack of 111 ps at SS, 339 ps at TT and 430 ps at FF, and hold slack of
36.8, 22.0 and 12.6 ps, the same in the functional and the shift mode. That is within 5 ps of the flow's
final figures. LVS, the KLayout deck, IR drop, the grid, power (82 mW) and every source check passed.

The fixes between the runs were these:

* ``test_mode`` has no load in the partition. It is listed under ``[[allow]]`` with its reason (74cf9e4).
* ``cfg_valid`` and ``disp_ready`` reached logic gates straight from their pins. The repair stage now puts a
  buffer beside each input pin that meets logic rather than one register or buffer (8 ports).
* The figures were recorded into ``runs/signoff.csv``.

The three routing markers remain. Each lies at ``rd_out[0]`` of the upper macro in a stacked pair of the row
buffer (x 17.8, 42.5 and 58.9 um, y 98.14 um). That pin lies 48 nm above the macro's lower edge, and the
floorplan stacks the pairs with no gap, so the lower macro's obstruction stands within the wide-metal spacing
of the pin. The router warned of these pins (DRT-9934) and could not clear them, and no routing can. They need
a gap between the two macros of each pair in the floorplan, which is a stage that CI runs.

Gap in the stacked pairs
------------------------

Commit 737245e leaves 0.384 um (8 M4 tracks) between the two macros of each stacked pair, the two
256x128 pairs and the 256x32 pair alike, since the marker at x 58.9 um lay at the 256x32 pair. The kit's
M4 table asks 72 nm from wide metal, so a gap must be at least that plus a 48 nm track. The core is sized
from the utilization as before, so the die stays 163.89 x 196.29 um, at 53.5% in the floorplan check and
55% after routing. The floorplan check, equivalence and the early sign-off passed, and the stages were run
again from the floorplan.

.. list-table:: Stacked pairs (lower edge of the upper macro and upper edge of the lower one, um)
   :header-rows: 1

   * - Pair
     - 78d6f61
     - 737245e
   * - 256x128, both banks
     - 98.088, 98.088
     - 98.304, 97.920
   * - 256x32
     - 98.112, 98.112
     - 98.112, 97.728

The three M4 markers are gone. The whole sign-off still failed on ``routing``, only because the row that
lists those markers as pending has nothing left under it and must be removed:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1148 s
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row
           sgm_part:routing:rules/Metal_Spacing/M4: remove the row
   figures: ... cell_area_um2=7815.2 wire_length_um=3.2673e+05 power_mw=81.702 period_ns=1
            setup_slack_ns=0.11338 hold_slack_ns=0.012319 timed_endpoints=47576
   SIGNOFF FAIL sgm_part (not signed off): 27 passed; failed: routing; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The run took 28 min 27 s, and every other check passed. The partition is not signed off until the
pending row is removed and the whole sign-off is run again.

Not checked here: the top with the routed partition's views, and hold across the partition's pins in flat
timing.

Whole sign-off after the pending row went
-----------------------------------------

Run ``part_signoff`` at commit 66ec421, ``signoff run signoff/sgm_part.toml -j 12 --record`` on the layout of
737245e, 17 min 40 s, after the stale row was removed from the pending list.

.. code-block:: text

   figures: bench_tile_mpx_per_s=100 bench_cycles=15566 synth_cells=42383 die_area_um2=32170 core_area_um2=31397
            cell_area_um2=7815.2 wire_length_um=3.2673e+05 power_mw=81.702 period_ns=1 setup_slack_ns=0.11338
            hold_slack_ns=0.012319 timed_endpoints=47576 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS sgm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop on the partition's rail is 0.96% against its 1% share, the clock latency 165.2 ps and the skew 20.2 ps
at SS. The recorded figures in ``runs/signoff.csv`` did not change.
