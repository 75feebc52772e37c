Checks across both levels
=========================

Sign-off judges the engine one level at a time. The partition's run times it alone, and the top's run times
the spine against the partition's Liberty view, so neither sees a path from a spine flop through the
partition's input buffers, an insertion delay that adds the top's tree to the partition's, or the split of the
static drop between the levels. The checks here cover what falls between the two runs, and they read the
same final files that sign-off reads. ``make -k checks`` runs them all. Each target writes its report under
``build/checks`` and exits non-zero on a failure, a missing file or a report that it cannot read.

.. list-table:: Checks
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - Reads
     - Fails when
   * - ``check-flat-timing``
     - both final netlists, the top's SPEF and the partition's SPEF once for each instance, the SS or FF
       Liberty of the cells with the SRAMs' and the PLL's, and each mode's SDC
     - any setup or hold slack is negative, a loaded net has no parasitics, or a report is missing or cut short
   * - ``check-insertion``
     - the clock arrivals of the same sessions
     - a register or SRAM clock pin sees ``core_clk`` later than 595 ps after the PLL's ``clk_out`` at SS,
       two of them differ by more than 100 ps, ``core_clk_out`` is reached later than 120 ps, or an AXI path
       against ``bridge_clk`` fails at SS or FF
   * - ``check-partition-floorplan``
     - the partition's final DEF, the top's DEF and the LEFs
     - the partition's utilization is outside 50 to 56%, its height over width outside 1.1 to 1.3, or a
       plain channel between partitions is wider than 12 um
   * - ``check-slvt``
     - the same DEFs and LEFs
     - SLVT cells are more than 28% of the cells of the spine and the four partitions
   * - ``check-ir-split``
     - ``report.json`` of each level's sign-off run
     - the partition's ``VDD`` drop exceeds 1%, the top's ``VDD`` or ``VDDPLL`` drop exceeds 2%, the two
       ``VDD`` drops add up to more than 3%, a figure is missing, or the DEF that a run judged has changed

Every input is a make variable (``CHECK_TOP_NETLIST``, ``CHECK_PART_SPEF`` and so on in ``mk/checks.mk``), and
the limits stand there once. The sessions run one after the other on 4 threads.

Flat sessions
-------------

There is one session for each mode (``func``, ``shift``) and corner (SS, FF), with one corner's Liberty loaded.
The partition's netlist defines the module ``sgm_part``, so all four instances are timed cell by cell, and
``read_spef -path`` puts the partition's parasitics on each of them. The SDC is read with
``::clock_tree_built`` set and every clock propagated, as in the flow behind the tree. A session writes
the worst paths of each group, the paths into and out of each partition instance, the AXI paths launched
or captured by ``bridge_clk`` (functional mode only, since shift mode cuts the bus ports), and the arrival of
``core_clk`` at every register and SRAM clock pin, at ``core_clk_out`` and at each partition's ``clk`` pin.

Drivers that have no parasitics are counted with their loads. Adder outputs that drive nothing and unread
input ports have no net to extract, so only the loaded ones fail the check. The AXI port registers are the
endpoints of the paths that ``bridge_clk`` launches and the startpoints of those it captures. Their clock
arrival is set against the bridge's edge, which is the arrival at ``core_clk_out`` plus the 460 ps of the
bridge's tree.

As a test of the method, the partition alone with its final netlist, its SPEF and its functional SDC gave
115.0 ps of setup and 45.8 ps of hold slack at SS in such a session, against 113.4 and 44.8 ps in its
sign-off run, which extracts afresh.

Runs
----

The top's final database did not exist yet when these runs were made. The checks ran at commit 4e89cc8 on
the partition's final layout of commit 737245e and on the top's detailed placement
(``build/top/6_place_detail.odb``), which has its scan chains but no clock tree and no wires. For the flat
sessions ``make placed-top-views`` wrote that database's netlist and its placement estimate as SPEF, and
``make -k checks CHECK_TOP_NETLIST=build/checks/placed/sgm_engine.v
CHECK_TOP_SPEF=build/checks/placed/sgm_engine.spef CHECK_TOP_DEF=build/top/6_place_detail.def`` ran the rest.

.. list-table:: Results on the placed top
   :header-rows: 1
   :widths: 28 16 56

   * - Check
     - Verdict
     - Figures
   * - ``check-partition-floorplan``
     - pass
     - 55.17% (cells, taps and macros over a core of 161.73 x 194.13 um), aspect 1.198, both channels
       12.000 um, the spine 76 um
   * - ``check-slvt``
     - pass
     - 2,989 SLVT of 237,285 cells (1.26%), the partition 1.16% and the spine 1.95%
   * - ``check-ir-split``
     - fail
     - partition ``VDD`` 0.955%, the top's run has no ``ir`` check yet
   * - ``check-flat-timing``
     - fail
     - setup WNS -4,328 ps and hold WNS -4,819 ps at SS, since the top has no clock tree
   * - ``check-insertion``
     - fail
     - latest leaf 5,139 ps, ``core_clk_out`` at 3,133 ps, both on the placed top's unbuffered clock net

The last three fail as they must. The flat figures only show that the sessions read both levels and report
every group: the top's clock is one estimated net of 52,673 pins, so the spine's leaves spread over 4.6 ns.
Each partition's leaves lie within 25 ps of each other, as in its own run. The placement estimate also leaves
out the nets of 66 tie cells of the spine, which the session counts as loaded nets without parasitics.

.. code-block:: text

   func-ss: setup WNS -4327.6 ps, TNS -11017610.5 ps; hold WNS -4819.1 ps, TNS -9820514.1 ps
   func-ss: 244 drivers without parasitics, 66 of them loaded; 0 partly annotated
     u_part_nw in hold            -6.8 ps  u_read_master.cfg_p2[1]$_DFF_P_ -> u_part_nw/u_ctrl.p2[1]$_DFF_P_
     u_part_sw out setup         190.6 ps  u_part_sw/u_output.disp_valid$_SDFF_PP0_ -> u_write_master.word_seen[1]$_DFF_P_

Not yet run
-----------

The flat timing and insertion checks have not run on the routed top, since its final netlist, DEF and SPEF
did not exist yet, and the drop split waits for the top's whole sign-off run. These checks still fail until
those files exist.

Each check has been seen to fail on bad input in ``tests/test_checks.py``: negative slack in a session or on
a partition's edge, a missing or cut report, a loaded net without parasitics, a missing partition instance,
a late leaf, too much skew, a late exported clock, a failing AXI hold path, a channel of 14 um, low
utilization, a square partition, an unknown cell, an SLVT share of 46%, a drop over its share, a missing
``VDDPLL`` figure, a run without the ``ir`` check and a DEF changed since the run.
