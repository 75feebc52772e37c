Hand-off views
==============

Run ``handoff`` at commit 84628518, ``make handoff-part handoff-pll`` on the final partition in
``build/part/final`` and its views in ``build/part/views``. The work tree had uncommitted changes in files
that the hand-off does not read, so both MANIFESTs say ``-dirty``. The top had no final database yet, so its
folder was not built (see below).

Each level gets a folder under ``build/handoff/`` with its GDS, abstract, Liberty at the slow, typical and
fast corners, netlist, parasitics and one SDC for each mode, and a MANIFEST that lists every file with its
size, its origin and the commit it was built at. Copies are taken of the final GDS, netlist and SPEF, and of
the partition's abstract and Liberty views, which ``flow/part/8_views.tcl`` writes one corner a session.

.. list-table:: The partition's folder
   :header-rows: 1

   * - File
     - Size
     - Origin
   * - ``sgm_part.gds``
     - 83.8 MB
     - final layout
   * - ``sgm_part.lef``
     - 315 KB
     - abstract of the partition's views
   * - ``sgm_part_slow.lib``, ``_typical``, ``_fast``
     - 392, 383 and 385 KB
     - partition's views, one corner a session
   * - ``sgm_part.v``
     - 21.2 MB
     - final netlist
   * - ``sgm_part.spef``
     - 55.1 MB
     - final parasitics
   * - ``sgm_part_func.sdc``, ``sgm_part_shift.sdc``
     - 77 KB each
     - ``write_sdc`` of each mode

Both modes of both levels source ``/opt/signoff/sdc.tcl``, which lies outside the repository and places each
port budget against the register nearest the mean clock arrival. We therefore read each mode in a session of
its own (``flow/handoff/sdc.tcl``) on the final database with its SPEF, all three corners loaded and
``clock_tree_built`` set, as sign-off reads it, and write the result with ``write_sdc``. In the partition's
files every port budget then names one reference pin, ``u_ctrl.lane_b[1]$_DFFE_PP_/CLK`` (290 budgets in each
mode), and the two modes differ only in the clock period and ``scan_en``. A mode took 10 s.

The PLL's folder holds its LEF and Liberty from ``views/`` and its simulation model as the netlist, with a
README.txt that says why it has no GDS, SPEF or SDC.

Corner order of the Liberty views
---------------------------------

``tests/test_handoff.py`` reads the three Liberty files of a level and compares every clock-to-output table
(``rising_edge`` and ``falling_edge`` arcs, early and late groups, rise and fall) across the corners. The
least and the largest value of each table must fall from slow to typical to fast, and an arc missing at one
corner fails too. ``make handoff-*`` runs it on each folder it builds.

.. list-table:: Least clock-to-output of the late arcs (ps)
   :header-rows: 1

   * - Level
     - Arcs
     - Slow
     - Typical
     - Fast
   * - ``sgm_part``
     - 24 outputs
     - 353.8 to 474.1
     - 253.8 to 332.1
     - 197.2 to 253.1
   * - ``sgm_pll``
     - ``lock``
     - 120
     - 90
     - 70

On a copy of the partition's folder whose fast view is the slow one, the test fails as it should:

.. code-block:: text

   E  AssertionError: sgm_part: cfg_credit from clk (rising_edge, early, cell_fall), least value fast 397.67,
      typical 279.78, slow 397.67
   FAILED tests/test_handoff.py::test_handoff_views[sgm_part] - AssertionError: ...
   1 failed, 3 deselected in 0.63s

The same case on the PLL's committed views runs in CI with the test's other cases.

The top
-------

The top's folder waits for ``build/top/final/sgm_engine.{odb,gds,v,spef}``. Its scripts were tried on the
placed top (``5_place_detail.odb``) with estimated wires in place of the SPEF. Two things came out of that.

The top's SDCs set a driving cell on every input unconditionally, and a timing view counts such a driver into
every arc. ``flow/handoff/timing_model.tcl`` sets ``timing_views`` before it reads the SDC, and stops with an
error while the SDC still sets a driving cell (it found 329). With the driver behind ``if {![info exists
timing_views]}`` in a copy of ``func.sdc``, each corner's view was written in 8 s (363 KB).

The view times only the ports of ``hclk``: the AHB ports, ``irq``, ``hresetn`` and ``rst_n``. The AXI ports
(434 pins) and the scan ports get no arc and no check, since ``core_clk`` starts inside the block at the
PLL's output and a Liberty cell can relate a pin only to a clock port. The SoC has to time the AXI interface
from the SDC, against ``core_clk_out`` and ``bridge_clk``. The view is also written without the SDC's
exceptions that use ``-to`` (``set_max_delay`` to ``bridge_rst_n``, ``set_false_path`` to ``scan_out*``), as
the writer warns, so it is tighter than the SDC there.

The top's abstract is written like the partition's, with the wires within 2 um of the edge kept as drawn.

Not done
--------

* The top's folder and its test, for want of the final top.
* The top's SDCs still set their driving cells for the view session, so its Liberty cannot be written until
  they test ``timing_views``.
* ``make signoff`` was tried only with stand-ins for make and the sign-off command, which checked that every
  step runs after a failure, that a level that does not build is neither signed off nor handed off, and that
  the target fails at the end. A whole run has not been made.
