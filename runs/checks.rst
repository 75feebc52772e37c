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

The top's final database did not exist yet when these runs were made. The checks ran at commit 5cd8fe5 on the
partition's final layout of commit 737245e and on the top's clock tree stage (``build/top/7_cts.odb``), which
has the top's tree but no wires. ``make placed-top-views PLACED_TOP_DB=build/top/7_cts.odb`` wrote that
database's netlist and its placement estimate as SPEF, and ``make -k checks
CHECK_TOP_NETLIST=build/checks/placed/sgm_engine.v CHECK_TOP_SPEF=build/checks/placed/sgm_engine.spef
CHECK_TOP_DEF=build/top/7_cts.def`` ran the rest. The top's wires are estimated, so the flat figures will move
on the routed top, but the clock arrivals already show where the two trees meet.

.. list-table:: Results on the top's clock tree stage
   :header-rows: 1
   :widths: 28 12 60

   * - Check
     - Verdict
     - Figures
   * - ``check-partition-floorplan``
     - pass
     - 55.17% (cells, taps and macros over a core of 161.73 x 194.13 um), aspect 1.198, both channels
       between north and south 12.000 um, the spine 76 um with cells in it
   * - ``check-slvt``
     - pass
     - 3,311 SLVT of 237,595 cells (1.39%), the partition 1.16% and the spine 2.97%
   * - ``check-ir-split``
     - fail
     - partition ``VDD`` 0.955%, the top's run has no ``ir`` check yet
   * - ``check-flat-timing``
     - fail
     - hold at SS -76.1 ps (AXI inputs) and at FF -181.9 ps (AXI outputs against ``bridge_clk``), shift
       mode at FF -6.0 ps, and 67 tie cells of the spine without parasitics
   * - ``check-insertion``
     - fail
     - latest leaf 737.0 ps, spread 142.4 ps, ``core_clk_out`` 102.8 ps, AXI hold as above

.. list-table:: Flat slack by session (ps)
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Worst hold path
   * - ``func`` SS
     - +31.3
     - -76.1
     - ``wr_axi_bvalid`` to ``u_write_master.response_valid``
   * - ``func`` FF
     - +137.7
     - -181.9
     - ``u_write_master.address[12]`` to ``wr_axi_awaddr[17]``
   * - ``shift`` SS
     - +608.8
     - +8.0
     - ``scan_in[7]`` to a write-master flop
   * - ``shift`` FF
     - +792.3
     - -6.0
     - ``u_read_master.beat_data[66]`` to a normalizer flop

Every path across a partition's edge meets setup and hold in all four sessions. The closest is hold into
``u_part_nw`` at FF, 1.9 ps from ``u_read_master.cfg_p2[1]`` to ``u_part_nw/u_ctrl.p2[1]``.

.. list-table:: Late arrival of ``core_clk`` at SS (ps from the PLL's ``clk_out``)
   :header-rows: 1

   * - Group
     - Sinks
     - Min
     - Max
     - Mean
     - Partition ``clk`` pin
   * - Spine
     - 7,441
     - 594.6
     - 614.0
     - 606.8
     - --
   * - ``u_part_nw``
     - 11,308
     - 713.1
     - 737.0
     - 727.7
     - 537.1
   * - ``u_part_sw``
     - 11,308
     - 671.7
     - 695.6
     - 686.3
     - 494.0
   * - ``u_part_ne``
     - 11,308
     - 686.3
     - 710.2
     - 700.9
     - 512.9
   * - ``u_part_se``
     - 11,308
     - 639.3
     - 663.2
     - 653.9
     - 468.0
   * - All
     - 52,673
     - 594.6
     - 737.0
     - 680.1
     - --

The top's tree brings the partitions' ``clk`` pins to 468 to 537 ps, where the plan budgets 310 ps, and each
partition's leaves follow 171 to 202 ps later, inside their 230 ps. So all but 10 of the 52,673 leaves are over
the 595 ps limit, and the partitions' mean arrivals lie 47 to 121 ps behind the spine's, which makes the
142 ps of skew. Each
partition's own leaves lie within 24 ps of each other, as in its own run.

The AXI port registers (388 of them, those that ``bridge_clk`` paths start or end at) see the clock at 600 to
613 ps at SS and 335 to 349 ps at FF. The bridge's edge is the exported clock's arrival plus a fixed 460 ps,
so it falls 37 to 51 ps before those registers at SS and 186 to 200 ps after them at FF. That is why every AXI
output fails hold at FF. The constraints hold the bridge's own tree at 460 ps at every corner, while ours
shrinks by 44% from SS to FF.

.. code-block:: text

   func-ff: AXI port registers against the bridge's edge (core_clk_out + 460 ps), in ps
     out hold  worst slack   -181.9  u_write_master.address[12]$_DFFE_PP_ -> wr_axi_awaddr[17]
     388 registers, late arrival 335.1 to 349.1 (mean 340.9), early 295.8 to 304.0
     bridge edge 534.8 late, 526.2 early; late edge after the registers by 185.6 to 199.7

The functional SDC gained a setup multicycle of 2 from ``core_clk`` to ``bridge_clk`` while these runs were
made. Before it, the timer paired each AXI output's launch with the bridge's copy of the same edge, 460 ps
later in ideal time, and all 122 outputs failed setup at SS by up to 943.3 ps. With it they pass by 56.7 ps
at SS and 503.9 ps at FF.

The placement estimate leaves out the nets of 67 tie cells of the spine, which the sessions count as loaded
nets without parasitics. An earlier run on the detailed placement (``build/top/6_place_detail.odb``), before
the top had a tree, gave the same floorplan figures and an SLVT share of 1.26%.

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
