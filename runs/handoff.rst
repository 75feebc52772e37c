Hand-off views
==============

Run ``handoff`` at commit a41ff43, ``make handoff-part handoff-pll`` and ``make -k handoff-top``, on the final
partition in ``build/part/final`` with its views in ``build/part/views``, and on the final top in
``build/top/final`` as built from commit 4f5e0dd. The work tree had uncommitted changes in files that the
hand-off does not read, so the MANIFESTs say ``-dirty``. The partition's and the PLL's folders are complete.
The top's folder lacks its Liberty views, because its SDC still sets driving cells (see below).

Each level gets a folder under ``build/handoff/`` with its GDS, abstract, Liberty at the slow, typical and
fast corners, netlist, parasitics and one SDC for each mode and corner, and a MANIFEST that lists every file
with its size, its origin and the commit it was built at. The final GDS, netlist and SPEF are copied, and so
are the partition's abstract and Liberty views, which ``flow/part/8_views.tcl`` writes one corner a session.
The top's abstract is written by ``flow/handoff/abstract.tcl`` like the partition's, with the wires within
2 um of the edge kept as drawn, so a router above can reach each pin.

.. list-table:: Sizes
   :header-rows: 1

   * - File
     - ``sgm_part``
     - ``sgm_engine``
   * - GDS
     - 83.8 MB
     - 180.2 MB
   * - LEF
     - 315 KB
     - 523 KB (543 signal pins, VDD, VSS, VDDPLL)
   * - Liberty, slow, typical and fast
     - 392, 383 and 385 KB
     - not written (378, 377 and 370 KB in the trial below)
   * - Netlist
     - 21.2 MB
     - 33.1 MB
   * - SPEF
     - 55.1 MB
     - 40.1 MB
   * - SDC, functional mode
     - 67 to 69 KB
     - 343 to 351 KB
   * - SDC, shift mode
     - 67 to 69 KB
     - 271 to 280 KB

The PLL's folder holds its LEF and Liberty from ``views/`` and its simulation model as the netlist, with a
README.txt that says why it has no GDS, SPEF or SDC.

Constraints
-----------

Both modes of both levels source ``/opt/signoff/sdc.tcl``, which lies outside the repository and refers each
port budget to the register nearest the mean clock arrival. The top's functional mode also gives the bridge's
tree 460, 330 or 260 ps by the corner that the session names. We therefore read each mode once for each
corner, as sign-off does, in a session with that corner's libraries, the final database and its SPEF,
``clock_tree_built`` set and ``SIGNOFF_ROLE`` naming the corner (``flow/handoff/sdc.tcl``), and write it with
``write_sdc``. Each session took 3 to 6 s.

.. list-table:: Reference pins of the port budgets in the functional mode
   :header-rows: 1

   * - Corner
     - ``sgm_part``, 290 budgets
     - ``sgm_engine``, 900 on ``core_clk`` and 172 on ``hclk``
   * - slow
     - ``u_ctrl.uniq[1]``
     - ``u_write_master.burst_row[33]``, ``u_regs.start_request``
   * - typical
     - ``u_row_buffer.entry[158]``
     - ``u_read_master.beat_data[100]``, ``u_regs.height[10]``
   * - fast
     - ``u_ctrl.uniq[3]``
     - ``u_normalizer.g_pixel[1].reached_5[36]``, ``u_regs.left_base[0]``

The partition's two modes differ only in the clock period and ``scan_en``.

Corner order of the Liberty views
---------------------------------

Each corner's view is written in a session that has only that corner's libraries loaded, since with several
loaded the fast view takes the slow corner's clock-to-output. A test of the hand-off's own files compared
every clock-to-output table (``rising_edge`` and ``falling_edge`` arcs, early and late, rise and fall) across
the three views of each folder, and ``make handoff-*`` ran it. It was removed at the release, since the
requirements leave tests of the build scripts out of scope, and ``make handoff`` no longer checks the order.

When it last ran, in the hand-off step of ``clean_signoff2`` (375b260, ``runs/signoff_m2.rst``), it passed on
all three folders: the least and the largest value of every table fell from slow to typical to fast, and no
arc was missing at any corner. The table below is from the runs at bd618c1 and before.

.. list-table:: Least clock-to-output of the late arcs (ps)
   :header-rows: 1

   * - Level
     - Outputs with arcs
     - Slow
     - Typical
     - Fast
   * - ``sgm_part``
     - 24
     - 353.8 to 474.1
     - 253.8 to 332.1
     - 197.2 to 253.1
   * - ``sgm_engine`` (trial)
     - 36
     - 174.5 to 559.2
     - 126.2 to 347.9
     - 98.8 to 236.9
   * - ``sgm_pll``
     - 1 (``lock``)
     - 120
     - 90
     - 70

On a copy of the partition's folder whose fast view was the slow one, the test failed as it should
(``cfg_credit``: least value fast 397.67 ps, typical 279.78 ps, slow 397.67 ps).

The top's Liberty
-----------------

The top's SDCs set a driving cell on every input whatever the session, and a timing view counts that driver
into every arc. ``flow/handoff/timing_model.tcl`` sets ``timing_views`` before it reads the functional SDC and
stops while the SDC still sets a driving cell, which it does now (329 of them). For a trial we put the driver
behind ``if {![info exists timing_views]}`` in a copy of ``func.sdc`` outside the repository. Each corner's
view was then written in 8 to 10 s and the test passed on the three (the row above). The SDC's derates need
no such guard, since a second trial with them left out gave the same tables.

The view times only the ports of ``hclk``: the AHB ports, ``irq``, ``hresetn``, ``rst_n`` and ``scan_out[8]``.
The AXI ports (434 pins) and the other scan ports get no arc and no check, since ``core_clk`` starts inside the
block at the PLL's output and a Liberty cell can relate a pin only to a clock port. The SoC has to time the
AXI interface from the SDC, against ``core_clk_out`` and ``bridge_clk``. The view also leaves out the SDC's
exceptions that use ``-to`` (``set_max_delay`` to ``bridge_rst_n``, ``set_false_path`` to ``scan_out*``), as
the writer warns, so it is tighter than the SDC there. That is why ``scan_out[8]`` has an arc.

A rebuild by the hand-off
-------------------------

The first ``make -k handoff-top`` found the top's final files older than the committed top flow, and so
rebuilt the top from the clock tree to the final database, GDS and SPEF (about 5 minutes) before it copied
them. The hand-off now asks make first (``make -q``) whether the level's final files are up to date, and
refuses the folder if not, so it never rebuilds a layout. ``make signoff`` builds the layout itself before it
calls the hand-off.

Not done
--------

* The top's Liberty views, and with them its MANIFEST, waited for the functional SDC to test
  ``timing_views``.
* The top's folder was built from a layout that is older than the top flow in the work tree at the end of the
  run, and ``make handoff-top`` refuses it until the top is built again.
* ``make signoff`` was tried only with stand-ins for make and the sign-off command, which checked that every
  step runs after a failure, that a level that does not build is neither signed off nor handed off, and that
  the target fails at the end. A whole run has not been made.

Run at bd618c1
--------------

``make -k handoff`` at bd618c1 (with the README being edited, so the manifests say ``-dirty``), on the finished
top of 978b412 and the partition of 737245e, wrote all three folders in full. The top's folder now holds its
three Liberty views, each from a session with only its corner loaded and without the inputs' drivers, its
abstract (546 pins), netlist, SPEF and the six SDCs, and each folder passed the corner-order test.

Run at ce53449 (clean checkout)
-------------------------------

In the clean clone of ``clean_signoff`` (``runs/signoff_m2.rst``), the hand-off step of ``make signoff`` first
failed, since the target did not build the SPEF files that the folders take; c4077e4 makes it build them. With
the two SPEF files built, ``make handoff-pll handoff-part handoff-top`` wrote all three folders in full and their
tests passed. The partition's abstract in its folder now carries the partition's via cuts near its edge.

Reports beside the views (f3133c7)
----------------------------------

Each level's folder now holds its budgets, the drop of each rail with a map, and at the top the flat timing of
every session of ``make checks``. The budgets come from ``scripts/handoff_budgets.py``, which reads the port
budgets from the folder's own SDC files, the partition's derivation from the comments of
``constraints/sgm_part/interface.sdc``, the insertion shares from the plan and the measured figures from
``build/checks``. ``scripts/handoff_ir.py`` reads the sign-off run's voltage files and writes a short report and
a PNG with one panel a rail. The timing files are the check's ``setup.rpt`` and ``hold.rpt`` behind the session's
new ``inputs.rpt`` (constraints, netlists, each SPEF with its ``-path``, and the partitions' places from the top's
DEF), and ``summary.rpt`` adds the endpoint counts. Every MANIFEST now opens with what each file holds, with its
mode and corner. ``make budgets-doc`` writes the same tables to ``doc/budgets.inc``. The folders were written
from the work tree before these scripts were committed, so their MANIFESTs name fdf6c2b and fd6e1b2 with
``-dirty``.

The layout is that of ``clean_signoff2`` (375b260). Its sign-off reports name no run or commit, and every input
that they hash matches the build, except the top's GDS, which was streamed again with a new header date. The
checkout was newer than the build, so make took every layout for stale. No layout source changed between 375b260
and fdf6c2b, so the layout files were marked current with ``make -t`` (the partition's and the top's stages, and
``views/sgm_pll.lef``), and ``make checks`` was run again so that its sessions are newer than the touched SPEF
files.

.. list-table:: Commands (4 threads, beside a sign-off of the top)
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make checks THREADS=4``
     - 3 min 0 s, and 2 min 52 s after ``make -t``
     - every check passed, with the figures of ``clean_signoff``
   * - ``make handoff THREADS=4``
     - 2 min 23 s
     - all three folders, 17, 29 and 7 files with the MANIFESTs
   * - ``make budgets-doc``
     - 8 s after the folders
     - ``doc/budgets.inc``

.. list-table:: Flat timing summaries (ps; endpoints timed for setup and for hold, none failing)
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Endpoints
     - Timed
   * - func-ss
     - 61.3
     - 26.8
     - 110,791
     - 110,760 and 110,745
   * - func-ff
     - 289.7
     - 12.9
     - 110,791
     - 110,760 and 110,745
   * - shift-ss
     - 599.8
     - 32.7
     - 110,789
     - 110,354 and 110,341
   * - shift-ff
     - 789.1
     - 12.9
     - 110,789
     - 110,354 and 110,341

Every TNS is 0. The partition budgets hold in all four placements, with the least slack across an edge at
244.9 ps for setup into ``u_part_sw`` (func-ss) and 62.3 ps for hold into ``u_part_se`` (shift-ff). The drop
reports give the judged figures again from the voltage files: 6.69 mV on ``VDD`` and 3.24 mV on ``VSS`` in the
partition, and 9.49 mV at ``u_part_sw``, 12.72 mV at ``u_part_se`` and 3.79 mV at the PLL at the top.

Each step was seen to stop on a missing input: ``make -n handoff CHECKS_BUILD=/tmp/nochecks`` and the same with
the top's sign-off report pointed at a missing file stopped on make's missing target, the drop script stopped on a sign-off folder
without ``ir/``, and a timing file stopped on a session older than the top's netlist.

Not done
--------

* ``make -n signoff`` is no dry run. Its recipe is one shell line that calls make, so make runs it, and it
  started the partition's whole sign-off into ``build/signoff/sgm_part``. That run was stopped after 30 minutes,
  and the folder no longer holds the run of ``clean_signoff2``, so the hand-off stops on the missing report until
  the partition is signed off again. The folders written before were not touched.
* The flat timing check runs the slow and fast corners only, so the timing folder has no typical corner.

The two items that stood here before the release run are closed by it: the hand-off refused both levels after
92cef03 and ed6e3cb until they were built and signed off again, and the target's own ``SIGNOFF_RUN`` had not
been tried in a whole ``make signoff``.

Release run (``release_1_0``)
-----------------------------

The hand-off step of release 1.0 (``runs/release.rst``), ``make handoff-pll handoff-part handoff-top
"SIGNOFF_RUN=make signoff at 534589b"`` in a clean clone of 534589b after both sign-off runs, the checks and the
gate-level simulations, passed in 1.5 minutes and wrote all three folders in full, each MANIFEST naming commit
534589b without ``-dirty``: ``sgm_engine`` with its views, six SDC files, budgets, ``ir/`` and ``timing/`` for
func-ss, func-ff, shift-ss and shift-ff, ``sgm_part`` with its views, six SDC files, budgets and ``ir/``, and
``sgm_pll``. ``make budgets-doc
SIGNOFF_RUN="release_1_0 (534589b)"`` then wrote ``doc/budgets.inc`` in 4 s.
