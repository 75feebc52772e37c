Partition routing and first whole sign-off
==========================================

Run ``part_route`` at commit 78d6f61 for the flow and 74cf9e4 for the sign-off configuration, ``make
finish views`` on the clock tree database of :doc:`part_m1`, then ``signoff run signoff/sgm_part.toml -j 8``.
The new stages are ``repair`` (timing repair behind the tree), ``global-route``, ``detail-route`` (the router
on 8 threads) and ``finish`` (fill, the final database, DEF, netlist and GDS). Each saves its database. The
stages from the repair to the GDS took about 5 minutes, of which the detailed route took 31 s and the repair
on extracted wires after it 51 s. The whole sign-off took 34 minutes.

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

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_valid, disp_ready
   PASS  slack        36 of 36 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 3 in routing/violations.txt
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for sgm_part: run once with --record, and commit it
   figures: ... setup_slack_ns=0.11945 hold_slack_ns=0.012849 power_mw=82.04 wire_length_um=3.3086e+05
   SIGNOFF FAIL sgm_part (not signed off): 25 passed; failed: structure, routing, electrical, record

The first whole run was on the layout of commit ed8644a, which had no port buffers. Slack passed in both modes
at every corner, with 119 ps of setup and 12.8 ps of hold left. LVS, DRC, IR drop, the grid, power and every
source check passed too. Four checks failed:

* ``structure``: ``test_mode`` has no load in the partition. It is now listed under ``[[allow]]`` with its
  reason (74cf9e4).
* ``electrical``: ``cfg_valid`` and ``disp_ready`` reached logic gates straight from their pins. The repair
  stage now puts a buffer beside each input pin that meets logic rather than one register or buffer (8 ports).
* ``routing``: three M4 spacing markers, one at ``rd_out[0]`` of the upper macro in each stacked pair of the
  row buffer (x 17.8, 42.5 and 58.9 um, y 98.14 um). The pin lies 48 nm above the macro's lower edge, and the
  floorplan stacks the pairs with no gap, so the lower macro's obstruction stands within the wide-metal spacing
  of the pin. The router could not clear them, and no routing can. They need a gap between the macros of a
  pair in the floorplan.
* ``record``: this is the partition's first whole run, so ``runs/signoff.csv`` has no row for it yet.

A second whole run with ``--record`` on the layout of 78d6f61 follows below.

Not checked here: the top with the routed partition's views, and hold at the top across the partition's pins.
