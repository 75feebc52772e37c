Seosan-SGM integration notes
============================

Seosan-SGM reaches the SoC as one hard block, ``sgm_engine``, of 408.1 x 408.9 um. It holds the four partitions
``sgm_part``, the spine and the PLL, so the SoC places one macro, feeds it three supplies and two clocks, and
connects a 256-bit AXI4 read master, a 64-bit AXI4 write master and an AHB-Lite slave to the NoC bridge and the
fabric. All signal ports are on the south edge. The ports and registers are specified in :doc:`interface`, and the
sizes and budgets are derived in :doc:`plan`. The notes describe release 1.4, whose top was laid out again with the
PLL 48 um wide and 36 um tall and whose resets differ from earlier releases (sections Supplies, Resets and Test).
Releases 1.1 to 1.4 differ from release 1.0 in ``bridge_rst_n`` while ``test_mode`` is high.

Every measured figure below names the run and the commit that produced it. The runs are recorded in ``runs/``. Most
figures are those of release 1.0, run ``release_1_0`` at 534589b: a ``make signoff`` with the sign-off's release
bars (``--release``) from a clean checkout with an empty build folder, in which both levels gave SIGNOFF PASS and
the project's checks (``make checks``), the gate-level simulations (``make gate-sims``) and the hand-off all
passed. Where a figure comes from another run, that run is named; the sections on the PLL, the bumps and the resets
give release 1.4's, run ``release_1_4``. The pin table and the budget tables are generated from the hand-off
folders of ``release_1_1``.

Outline and pins
----------------

The abstract is ``sgm_engine.lef`` in the hand-off folder ``build/handoff/sgm_engine``. It is a ``CLASS BLOCK``
macro of ``SIZE 408.1 BY 408.9`` with its origin at the south-west corner of the die. Layers M1 to M9 are
obstructed over the whole die except a 2 um band along the edge, where the wires are kept as drawn so that a
router can reach each pin. The SoC therefore routes nothing over the block below the bump layer.

.. list-table:: Instances inside the block (final DEF of ``release_1_0``, 534589b)
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Size (um)
   * - ``u_part_sw``
     - 2.16, 2.16
     - R0
     - 163.89 x 196.29
   * - ``u_part_nw``
     - 2.16, 210.432
     - R0
     - 163.89 x 196.29
   * - ``u_part_se``
     - 242.05, 2.16
     - MY
     - 163.89 x 196.29
   * - ``u_part_ne``
     - 242.05, 210.432
     - MY
     - 163.89 x 196.29
   * - ``u_clock_reset.u_pll``
     - 180.048, 107.808 (release 1.4)
     - R0
     - 48 x 36

The spine runs from x = 166.05 to 242.05 um between the two columns of partitions, and every signal pin sits
on its south edge, grouped by interface. Each pin is a short stub at the edge on M3, M5 or M7, taken in turn
(M3, M5, M7, M3 and so on). The table below is read from the hand-off's abstract, like the budget tables of
section Budgets.

.. include:: budgets.inc
   :start-after: .. pin groups
   :end-before: .. budget tables

The clock and reset group lies between the two masters, so ``core_clk_out`` leaves the block next to both AXI
groups that the bridge clocks with it.

Supplies
--------

The core rail ``VDD`` and the PLL rail ``VDDPLL`` are both 0.7 V and share ``VSS``. Inside the block, signals
use M1 to M7, and ``VDD`` and ``VSS`` run on M8 and M9 straps, 2.0 um wide, with each rail repeating every
6 um and the two rails 3 um apart. M9 runs north to south and M8 east to west. The abstract gives ``VDD`` and
``VSS`` as their full M9 straps (67 of ``VDD`` and 68 of ``VSS``, from y = 0.531 to 408.249 um), which is where
the bumps connect. It also lists the ends of the M8 and M6 straps at the west edge, 40 and 32 nm wide, which
are too narrow to carry supply current and are not connection points. Over the PLL (release 1.4), nine ``VDD`` and
eight ``VSS`` M9 straps between x = 180 and 228 um are cut from y = 106.77 um to 144.85 or 168.81 um.

Bumps
~~~~~

The drop analysis assumes the bump map below, and the SoC's map must give the block at least this much. A bump
is modelled as nine feed points along each M9 strap of its rail that passes under its pad, since the pad's vias
cover the whole overlap. That gives 1,458 feed points on ``VDD`` and 1,558 on ``VSS``
(``scripts/bump_sources.py`` writes them into ``signoff/sgm_engine.toml`` from the top's DEF).

.. list-table:: Assumed bumps
   :header-rows: 1

   * - Rail
     - Bumps
     - Centres (um)
     - Pad
   * - ``VDD``
     - 62
     - x and y each at 25, 75, ... 375, except (175, 175) and (225, 175)
     - 16 um square
   * - ``VSS``
     - 62
     - x and y each at 50, 100, ... 400, except (200, 150) and (250, 150) (release 1.4)
     - 16 um square
   * - ``VDDPLL``
     - 2
     - over the two ``VDDPLL`` pin shapes
     - 16 um square

Each rail has a 50 um pitch, and the two rails are offset by half a pitch in both directions.

``VDDPLL`` must not be joined to ``VDD``. The PLL's own abstract (``views/sgm_pll.lef``, 48 um wide and 36 um tall
from release 1.4) has two ``VDDPLL`` and two ``VSS`` pins on M9 at its north edge. The top carries ``VDDPLL`` north
from them on two M9 straps, and the abstract gives their parts at x = 182.048 to 184.048 um and 224.048 to 226.048
um, from y = 151.808 to 166.808 um, as the ``VDDPLL`` pin. The two ``VDDPLL`` pads must overlap these shapes.
Centred on them, the pads would come within 9 um, the gap between the map's own pads, of four sites of the core
grid, ``VDD`` at (175, 175) and (225, 175) um and ``VSS`` at (200, 150) and (250, 150) um, so the assumed map
leaves those four bumps out, and the SoC's map must do the same or move them. The drop figures below count 62
``VDD`` and 62 ``VSS`` bumps.

Power and drop
~~~~~~~~~~~~~~

Power is the sign-off's figure for the engine bench's workload run at the typical corner, and the drop is its
static analysis with ideal supplies at the feed points above. Currents are the powers divided by 0.7 V.

.. list-table:: Supply figures (``release_1_0``, 534589b)
   :header-rows: 1

   * - Rail
     - Power
     - Current
     - Static drop
     - Limit
     - Worst point (um)
   * - ``VDD`` at the top
     - 336.7 mW
     - 481 mA, about 7.5 mA a bump
     - 1.36% (9.50 mV)
     - 2%
     - in ``u_part_sw`` at (84.105, 98.664)
   * - ``VSS`` at the top
     - --
     - 485 mA
     - 1.82% (12.7 mV)
     - 2%
     - in ``u_part_se`` at (323.995, 98.28)
   * - ``VDDPLL``
     - 3.0 mW
     - 4.3 mA
     - 0.54% (3.79 mV)
     - 2%
     - at the PLL's pins, (204.048, 153.34)
   * - ``VDD`` inside a partition
     - 81.7 mW
     - 117 mA
     - 0.96% (6.69 mV)
     - 1%
     - partition coordinates (46.764, 142.29)
   * - ``VSS`` inside a partition
     - --
     - 117 mA
     - 0.46% (3.24 mV)
     - 1%
     - partition coordinates (46.899, 17.28)

The 339.7 mW of the whole block are the four partitions at 81.7 mW each (55.5 mW of it in their SRAMs), 9.9 mW
in the spine and the PLL's 3.0 mW, which is the specification's figure for the black box and not a measurement.

The drops of the two levels add on the core rail, so its 3% is shared out as 1% inside a partition and 2% at the
top (:doc:`plan`, section Power). The ``VDDPLL`` rail's 2% lies wholly at the top. Across both levels ``VDD``
drops 0.955% + 1.357% = 2.312% (``release_1_0``, 534589b, the drop split of ``make checks``) and ``VSS``
0.46% + 1.82% = 2.28%, both within 3%.

Clocks
------

The PLL multiplies the 100 MHz ``ref_clk`` by FBDIV (10 at reset) to make ``core_clk``, which clocks the whole
core and both AXI masters. ``hclk`` is the fabric's 250 MHz clock and serves only the AHB-Lite slave and its
side of the crossings. It is asynchronous to ``core_clk``, and ``ref_clk`` is asynchronous to both, so the SoC
needs no phase relation between them. Every crossing inside the block goes through a synchronizer or the
four-phase job handshake.

.. list-table:: Clocks by mode
   :header-rows: 1

   * - Clock
     - Defined at
     - ``func``
     - ``shift``
   * - ``ref_clk``
     - port
     - 10 ns
     - 10 ns
   * - ``core_clk``
     - ``u_clock_reset.u_pll/clk_out``
     - 1.0 ns
     - 10 ns, ``ref_clk`` through the PLL's bypass
   * - ``core_clk_out``
     - port, generated from ``core_clk``
     - 1.0 ns
     - 10 ns
   * - ``bridge_clk``
     - port ``core_clk_out``, shifted by the bridge's tree
     - 1.0 ns
     - not defined
   * - ``hclk``
     - port
     - 4.0 ns
     - 10 ns

The PLL locks at most 20 us after PWRDN is cleared, and the core is held in reset while lock is low. FBDIV is
changed only with the PLL powered down (:doc:`interface`, section PLL control).

Exported clock and the bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` leaves the block on ``core_clk_out`` through its own buffer chain, outside the balanced tree. It must
reach the port within 120 ps of the PLL's output at the slow corner. Its latest arrival there is 78.4 ps and its
earliest 69.8 ps (``release_1_0``, 534589b, ``make checks``). The bridge must clock its AXI flops from ``core_clk_out``.

Our tree is balanced to the bridge's edge, which we take as the exported clock's arrival at the port plus the
bridge's own tree. The functional SDC models it as ``bridge_clk`` and times both AXI ports against it, with the
tree set by the corner that the session names.

.. list-table:: The bridge's tree and the AXI margins
   :header-rows: 1

   * - Corner
     - Bridge's tree
     - Bridge's edge
     - AXI port registers
     - Worst AXI hold, outputs and inputs
     - Run, commit
   * - SS
     - 460 ps
     - 538.4 ps
     - 500.1 to 509.5 ps
     - +114.9 and +135.0 ps
     - ``release_1_0``, 534589b
   * - TT
     - 330 ps
     - not timed flat
     - not timed flat
     - at least +21.3 ps, the top's worst hold at TT
     - ``release_1_0``, 534589b
   * - FF
     - 260 ps
     - 321.0 ps
     - 279.8 to 287.4 ps
     - +25.8 and +90.2 ps
     - ``release_1_0``, 534589b

Times are from the PLL's output. Every AXI path has at least the worst setup slack of its flat session, +61.3 ps
at SS and +289.7 ps at FF. The 460 ps are the slow-corner figure, and the other two assume that the bridge's
tree, on the same die and corner, shrinks as our own does (0.72 and 0.56 of its slow-corner delay).

A longer tree than assumed costs hold on our AXI outputs and setup on our inputs, and a shorter one costs setup
on the outputs and hold on the inputs. With the margins above, the bridge's tree may differ from 460 ps by about
60 ps at SS, and at FF it may be up to about 25 ps longer or 90 ps shorter than 260 ps. A bridge outside these
needs the corner's delay changed in the functional SDC and the AXI paths timed again, and the outputs may then
need hold buffers. A tree that kept 460 ps at FF cannot be met. The layout run of 415ddee, which still took
460 ps at every corner, missed hold on the AXI outputs at FF by up to 217 ps. Hold repair added 1,374 buffers,
which took setup at SS down to +1.3 ps and still left the outputs 107 ps short.

Resets
------

.. list-table:: Reset ports
   :header-rows: 1

   * - Port
     - Asserted
     - Released
     - Resets
   * - ``rst_n``
     - at once, asynchronously
     - through reset synchronizers, two ``core_clk`` edges for ``bridge_rst_n``, four for the spine and the
       partitions, and two ``hclk`` edges for the register side
     - the core and the register side's view of the core, with PLL_CTRL kept
   * - PLL lock low
     - at once, asynchronously
     - like ``rst_n``
     - like ``rst_n``
   * - ``rst_n`` and ``hresetn`` both low
     - at once, asynchronously
     - as each of them
     - both of them, and PLL_CTRL in steps, with the PLL powered down meanwhile
   * - ``hresetn``
     - synchronously, at an ``hclk`` edge
     - synchronously to ``hclk``, by the fabric
     - every register but PLL_CTRL
   * - ``bridge_rst_n`` (out)
     - at once with ``rst_n`` or lock low
     - two ``core_clk`` edges after both are high
     - the bridge's AXI ports

From release 1.1 ``bridge_rst_n`` is the output of the core's reset synchronizer ANDed with ``rst_n`` at the port,
and in release 1.0 it is the synchronizer's output alone. With ``test_mode`` low the two differ only in that 1.1
asserts one gate earlier, so the table holds for both. The bridge's AXI ports must be reset with it, so that a
burst cut short by a core reset is dropped on both sides. Its fall is asynchronous. From release 1.4 its rise is
timed like an AXI output: launched at the core's edge E2 after ``rst_n`` and lock are high, and taken by the
bridge's AXI flops at their copy of the next edge E3, with the bridge's recovery and removal inside the AXI output
budget of 400 ps and 0 ps against ``bridge_clk`` at every corner (section Exported clock and the bridge). The
bridge is therefore out of reset from E3 on. The spine and the partitions leave reset at E4 and run from E5, and
every AXI valid output stays low until a new START, which the register side accepts only two to three ``hclk``
cycles after E4.

``hresetn`` and PLL_CTRL's restore act at ``hclk`` edges, so ``hclk`` must run while they are asserted. From the
RTL, power-up goes as follows:

#. ``ref_clk`` and ``hclk`` run, ``rst_n`` and ``hresetn`` are low, and ``test_mode`` and ``scan_en`` are low.
#. ``rst_n`` and ``hresetn`` are low together over at least one rising edge of ``hclk``. From the moment both
   are low the PLL is held powered down, PWRDN is set at the first edge and FBDIV returns to 10 by the next
   (:doc:`interface`, section Resets).
   The gate-level reset run held ``rst_n`` low for 200 ns and ``hresetn`` for 50 ``hclk`` cycles.
#. ``hresetn`` is released at an ``hclk`` edge, and ``rst_n`` at any time. PWRDN is cleared one or two ``hclk``
   edges after ``hresetn`` rises, or three after ``rst_n`` rises, whichever comes first, and the PLL starts to
   lock. The job handshake is reset by the core reset alone, so neither has to come first. An AHB transfer in
   the first cycle after ``hresetn`` rises is taken.
#. The PLL locks, and ``bridge_rst_n`` rises two or three ``core_clk`` cycles after lock and ``rst_n`` are both
   high. In the gate-level run, with the PLL model locking 50 reference cycles after PWRDN is cleared, that was
   at 697.25 ns (``release_1_4``, ``make gate-sims``).
#. The spine and the partitions leave reset two ``core_clk`` edges later, the register side sees
   STATUS.CORE_RESET fall two to three ``hclk`` cycles after that, and a START is accepted from then on.

A pulse on ``rst_n`` of any width resets the core and drops a pending start, and leaves PLL_CTRL and the clock as
they are, unless ``hresetn`` is low as well. What each reset does to the registers and to a running job is given in
:doc:`interface`, section Resets.

Test
----

.. list-table:: Test ports
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - Static. Puts the PLL in bypass, so ``core_clk`` is ``ref_clk``, holds the PLL powered down with FBDIV at
       10 and releases the outputs of the three reset synchronizers. In release 1.1 ``bridge_rst_n`` then
       follows ``rst_n``.
   * - ``scan_en``
     - Shift enable. Selects every scan input and opens every clock gate. Low in functional mode.
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - Nine chains, 0 to 7 on ``core_clk`` and 8 on ``hclk``.

``test_mode`` may change only while ``rst_n`` and ``hresetn`` are both low. While it is high, ``rst_n`` no longer
resets the core. In release 1.1 ``bridge_rst_n`` follows ``rst_n`` there and stays low through both edges of
``test_mode``, so the tester can hold the bridge in reset or pulse its reset through ``rst_n``. The SoC needs no
reset of its own for the bridge during test, as long as the tester controls ``rst_n``. With release 1.0's views
``bridge_rst_n`` stays high in test mode whatever ``rst_n`` does, and the SoC has to hold the bridge in reset by
its own means during test if it needs it there. Shift runs at 100 MHz, with the tester driving both ``ref_clk``
and ``hclk``. No chain changes clock, so the two need no phase relation (the gate-level run drove them in
phase).

.. list-table:: Top chains (``release_1_0``, 534589b, ``make gate-sims``)
   :header-rows: 1

   * - Chain
     - Clock
     - Path from ``scan_in``
     - Flops
   * - 0 to 7
     - ``core_clk``
     - two chains of 2,825 flops of one partition, then a band of 929 or 930 spine flops. Chains 0 and 1 pass
       through ``u_part_nw``, 2 and 3 through ``u_part_sw``, 4 and 5 through ``u_part_ne`` and 6 and 7 through
       ``u_part_se``.
     - 6,579 or 6,580
   * - 8
     - ``hclk``
     - the register side's flops
     - 239

A load therefore takes 6,580 shift cycles, 65.8 us at 100 MHz. All 52,878 scan flops are on a chain
(``release_1_0``, 534589b). The six flops outside scan are the two stages of each reset synchronizer
(``u_clock_reset.u_core_reset``, ``u_regs.u_core_reset_flag`` and ``u_regs.u_rst_n_sync``), because the kit's
set/reset flop has no scan version.
Every scan flop has only an inverted output, so a chain's polarity at ``scan_out`` depends on its path, and the
pattern generator has to trace it from the final netlist, as the gate-level run does.

The shift mode is timed by ``constraints/sgm_engine/shift.sdc``, with both clocks at 10 ns, ``scan_en`` and
``test_mode`` at 1, the scan ports against their budgets and the bus ports cut. Release 1.1 reads
``constraints/sgm_engine_eco1/shift.sdc`` after it, which bounds the path from ``rst_n`` to ``bridge_rst_n`` to
1,000 ps like the block's other asynchronous reset paths. The top's sign-off in this mode gave +606.7 ps of
setup at SS and +12.5 ps of hold at FF, and flat timing of both levels +599.8 and +32.7 ps at SS and +789.1
and +12.9 ps at FF (``release_1_0``, 534589b).

Spare cells
-----------

Release 1.2 carries groups of spare cells in both levels, so that a late functional change can be made in the
metal and via layers alone. Each group is a tie cell and eleven spares, all RVT: two inverters, a buffer, a
two-input NAND, NOR, AND, OR and XOR, an AOI21, an OAI21 and a scan flop.

.. list-table:: Contents of a spare group
   :header-rows: 1

   * - Instance
     - Cell
   * - ``spare_gNN_tie``
     - ``TIELOx1_ASAP7_75t_R``, drives every input of the group on the net ``spare_gNN_low``
   * - ``spare_gNN_inv1``, ``_inv2``
     - ``INVx1_ASAP7_75t_R``, ``INVx2_ASAP7_75t_R``
   * - ``spare_gNN_buf``
     - ``BUFx2_ASAP7_75t_R``
   * - ``spare_gNN_nand2``, ``_nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
   * - ``spare_gNN_and2``, ``_or2``, ``_xor2``
     - ``AND2x2_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``, ``XOR2x2_ASAP7_75t_R``
   * - ``spare_gNN_aoi21``, ``_oai21``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
   * - ``spare_gNN_sdfh``
     - ``SDFHx1_ASAP7_75t_R``, with ``CLK``, ``D``, ``SI`` and ``SE`` on the tie net

Every output is unconnected, and every spare and tie cell is dont_touch in the final database. The groups
stand on a grid over each level's free rows, with its pitch and phase taken from the rows that macros, halos and
the PLL's keep-out leave free, and with more groups where a cell would otherwise be out of reach. Every standard
cell of a level is within 25 um, centre to centre, of a cell of each kind. The spares keep 4 um from the
partition's edges, so its abstract is release 1.0's exactly.

.. list-table:: Spare groups (``release_1_2``)
   :header-rows: 1

   * - Level
     - Groups
     - Spares
     - At least (1% of the synthesized cells)
     - Grid pitch
     - Farthest cell from a kind
   * - ``sgm_part``
     - 39
     - 429
     - 424
     - 25.98 x 23.49 um
     - 19.1 um
   * - ``sgm_engine`` (spine)
     - 41
     - 451
     - 285
     - 23.89 x 28.87 um
     - 20.5 um

Each level's hand-off folder lists its spares in ``LEVEL_spares.csv`` (instance, cell, group, location and
orientation), written from the final database. Each picture shows a level with its groups and their 25 um reach.

.. image:: images/sgm_part_spares.png
   :width: 45%

.. image:: images/sgm_engine_spares.png
   :width: 45%

A metal-only change connects spares in M1 to M9 and the vias V1 to V8 between them, and leaves every layer
below M1 as it is. Inside the partition it keeps to the layers of the partition's routing (M2 to M6, with M1
in the cells) and out of the 2 um band along its edges, so that the abstract and the top's routing stay valid. It takes a spare's inputs off the tie net and joins its output to the logic, and leaves unused inputs on the
tie net. A spare flop takes its clock from a leaf net of the balanced ``core_clk`` tree, with the clock gating of
the logic it joins, never from ``hclk``'s tree or the chain of the exported clock. To keep full scan it joins a
chain of the same clock through ``SI`` and ``SE``, and the chain's length in the pattern set grows by one. The
hand-off constraints leave the spare flops' clock pins unclocked, which a check of the constraints lists, and
such a flop drops out of that list once it is clocked.

Spares used by a change
~~~~~~~~~~~~~~~~~~~~~~~

A change that uses spares lists them, one a line, with the role that the change gives each spare and the net of
every signal pin, inputs and outputs alike. Lines that begin with ``#`` are comments, and any other line that
does not read as below fails the spare check.

.. code-block:: text

   # instance master role pin=net ...
   spare_g01_buf BUFx2_ASAP7_75t_R rlast_port_buffer A=rd_axi_rlast Y=eco2_rlast_port

The hand-off's spare list of that level gains a column ``used``, which holds the role of each used spare and is
empty for the others. A used spare is logic from then on. The spare check requires each of its pins to be on the
net that its line gives, and no longer requires it to be tied, to leave its output free or to be dont_touch. Its
place, cell and group name are checked as before, and a group keeps counting as a group while some of its cells
are used. A used spare is also one of the cells that the spares left must reach.

Used spares are no longer spare, so only the spares left count towards the 1% of the level's synthesized cells
(from the synthesis of the release that uses them), and the check fails if fewer are left. The check's report
gives the spares used, those left and those needed on one line.

The check judges reach from the spares left. A cell whose nearest spares of a kind within 25 um were all used is
then out of reach, and the check still fails on it unless the level's reach allowance names it. The allowance
is written by ``scripts/spare_allowance.py`` (``make spare-allowance SPARES_REACH_REASON="..."``) from the
check's own measurement on the layout and the used list, and is committed beside the used list. Its lines are
the following, with ``#`` again for comments.

.. list-table:: Lines of a reach allowance
   :header-rows: 1

   * - Line
     - Meaning
   * - ``kind KIND FARTHEST_UM REASON``
     - a kind with a used spare (``inverter``, ``buffer``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``,
       ``aoi``, ``oai`` or ``scan_flop``), the distance from its farthest cell out of reach to the nearest spare
       left of the kind, in um with two decimals, and the reason in words to the end of the line
   * - ``cell KIND INSTANCE``
     - a cell out of reach of the kind's spares left but in reach of a used one, after its kind's line

The check fails on a cell out of reach that the allowance does not name, on a named cell farther than its
kind's distance, and on a named cell that no spare of the kind reaches even with the used ones counted. It also
fails when a kind line has no used spare of its kind, or a kind with a used spare has no line, so the
allowance must be generated again whenever the layout or the used list changes.

A metal-only change, step by step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 made the first change on the spares, the ``rd_axi_rlast`` check of the read master (ECO 2,
``runs/eco2.rst``), and its stages are the procedure for the next one. They run on the routed top of the release
before, and add, remove, move, resize and rename no cell, fill included.

#. The RTL change is a patch in ``eco/``, applied after the earlier ones to a copy of the released sources, and
   the copy is synthesized as the release was. That netlist is the reference of the equivalence check.
#. The edit (``flow/eco2/1_edit.tcl``) finds every object by query: registers by their RTL names, the gate to
   rewire as the one load of ``data_error``'s output that is not a scan input, the pin by name, and groups as the
   nearest to the pin, to the gate and to the registers it reads. Only the hold padding and the repeaters name
   their groups, in ``flow/eco2/settings.tcl``. The edit takes each used spare off its tie net, clears its
   dont_touch, rewires the existing gate at its input, and writes the used spares with every pin's net. That
   list is committed, and the stage stops if the edit writes another.
#. Nets whose pins change are rerouted whole: new nets, the used groups' tie nets, a net that loses a pin. A net
   that only gains a pin (a clock leaf, a ``scan_en`` net, a register's output) keeps its wiring, and a stub from
   its nearest old pin to the new one is routed on a net of its own and spliced into it.
#. The route (``flow/eco/route_changed.tcl``) holds every other net as special wiring and keeps to the layers
   that reach the pins, here M2 and M3 with V1 and V2 (the ``rd_axi_rlast`` pin is on M3). Its violations may
   touch only a net and its own stub, which are one net once spliced.
#. A spare flop takes the leaf net of the ``core_clk`` tree that clocks its neighbours (here the leaf of
   ``data_error``), by a stub. It joins a chain between two neighbouring flops on that leaf and on the
   ``scan_en`` net they use, and its ``QN`` inverts the chain from there on. The scan simulation traces the new
   order from the netlist.
#. A new input needs the hold padding of its neighbours. The ``rd_axi_rresp[1]`` path into ``data_error`` took
   176.1 ps at SS and 92.3 ps at FF from the pin, and five stages of spare buffers and inverter pairs of the two
   groups nearest the pin gave the new path more at both corners, each stage driving a wire of one group pitch.
   Eight stages broke the 400 ps input budget. A wire of 150 um from a spare gate broke the slew limit, and
   two spare buffers on the way repeat it.
#. The finish reads the spliced DEF, sets dont_touch on every spare again, checks placement, supplies and
   wiring, and no violation of its check may touch a net of the change. ``make check-eco2-wiring`` holds every
   other net, every old segment of the stubbed nets, the clocks and the supplies to the start, and
   ``make eco2-leaf`` compares the clock arrival at every sink of the leaf before and after.
#. The sign-off configuration keeps ``base_layers``, ports, pins, pin order, outline, placement and the clock
   tree, with the new sink under ``except``, names the layers that may change, and sets goals of no cell added,
   removed, resized or moved and the planned count of rerouted nets. The spare check reads the used list and a
   reach allowance written from the new layout.

.. list-table:: Spares used by release 1.3 (spine)
   :header-rows: 1

   * - Group
     - Spares used
     - Role
   * - g01, by the pin
     - buf, sdfh, inv1, inv2
     - port buffer of ``rd_axi_rlast``, its pin register, two hold stages
   * - g02
     - buf, inv1, inv2
     - three hold stages
   * - g19, by the beat count
     - nor2
     - ``head_beat == 3`` from the registers' outputs
   * - g13, g08
     - buf
     - repeaters of the beat count's 150 um wire
   * - g05, by the error gate
     - xor2, and2
     - compare with the pin register's output, and the error gate's new input

Twelve of the spine's 451 spares are used, and 439 are left against the 285 that 1% of its cells asks. Reach
is judged from the spares left, and the kinds used no longer reach every cell within 25 um. The reach
allowance of release 1.3 (``eco/eco2/spare_reach.txt``) names the 4,881 cells that only a used spare reached.

.. list-table:: Reach of the spine's spares left in release 1.3
   :header-rows: 1

   * - Kind
     - Farthest cell from a spare left
   * - inverter, buffer
     - 46.4 um and 45.8 um, by the AXI pins between x = 200 and 240 um
   * - nor2, and2, xor2
     - 29.8, 30.6 and 30.3 um
   * - scan flop
     - 28.0 um
   * - nand2, or2, aoi, oai
     - within 25 um, as in release 1.2

Memory
------

Capture must never write a stack buffer that a job is reading. The SoC keeps two stack buffers for each image,
points a job at one pair through LEFT_BASE and RIGHT_BASE, and brings the other pair up to date with every pattern
that it missed before the next job uses it (:doc:`interface`, section Memory formats). A job that reads stacks
while capture overwrites them gives undefined disparities, and no bench run covers this rule, since it binds the
SoC's capture path.

LEFT_BASE, RIGHT_BASE and IN_STRIDE are multiples of 128 bytes, and OUT_BASE and OUT_STRIDE multiples of
32 bytes, since their low bits read as 0. For a 2448 x 2048 image a row of stacks is 19,584 bytes and a result
row 4,896 bytes, both already aligned, so each image buffer takes 40.1 MB and the map 10.0 MB.

.. list-table:: Traffic at the ports
   :header-rows: 1

   * - Port
     - Bursts
     - Outstanding
     - At 250.7 Mpx/s
     - At the steady 300 Mpx/s
   * - Read
     - four beats of 32 bytes, aligned to 128 bytes
     - 32
     - 10.7 GB/s
     - 12.8 GB/s
   * - Write
     - four beats of 8 bytes, every strobe set, aligned to 32 bytes
     - 16
     - 0.50 GB/s
     - 0.60 GB/s

Every burst is aligned to its own size, so none crosses a 4 KB boundary and the bridge never splits one. Every
burst uses ID 0, so read data must return in order. The read master issues an address at most every second cycle.

The engine needs a read burst every 10 cycles at its steady rate, and a burst holds its place for the read latency
plus about ten cycles. The 32 outstanding reads keep the steady rate up to a round trip of 320 cycles, and at the
read latency of 256 cycles that the interface allows they still deliver a burst every 8.3 cycles
(:doc:`plan`, section Memory traffic). The engine bench measured 300 Mpx/s at a read latency of 200 cycles
(``bench_m2``, 19ed92a). A read or write response of SLVERR or DECERR sets STATUS.AXI_ERR and the job runs to its
end.

Timing views and hand-off files
-------------------------------

``make handoff`` writes one folder for each level and one for the PLL under ``build/handoff``, each with a
MANIFEST that lists every file with its size, its origin and the commit it was built at. The hand-off step of
``release_1_0`` (534589b) wrote all three folders in full.

.. list-table:: Hand-off folder of ``sgm_engine``
   :header-rows: 1

   * - File
     - Contents
   * - ``sgm_engine.gds``
     - The finished layout with the four partitions. The cells of ``sgm_pll`` and of the three SRAM macros are
       empty and are replaced by their own layouts when the chip is merged.
   * - ``sgm_engine.lef``
     - The abstract described in section Outline and pins.
   * - ``sgm_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views, one a corner.
   * - ``sgm_engine.v``
     - The final netlist. It instantiates ``sgm_part``, ``sgm_pll`` and the SRAM macros.
   * - ``sgm_engine.spef``
     - Parasitics of the top's nets.
   * - ``sgm_engine_func_slow.sdc`` and five more
     - Constraints, one file for each mode (``func``, ``shift``) and corner.
   * - ``sgm_engine_budgets.txt``
     - The top's port budgets (AXI against the bridge's clock at each corner, AHB-Lite, scan in shift), the
       insertion delay shares against the 595 ps cap and the 100 ps skew, the exported clock's 120 ps, the drop
       split and the macro powers assumed. Section Budgets below holds the same tables.
   * - ``ir/sgm_engine_ir.txt``, ``ir/sgm_engine_drop.png``
     - The sign-off's static drop of each rail with its worst place, the split across the two levels, the feed
       points assumed (the bump pitch and the two ``VDDPLL`` bumps), and a drop map of each rail.
   * - ``timing/flat-MODE-CORNER/summary.txt``, ``setup.rpt``, ``hold.rpt``
     - Flat timing of both levels for each mode (``func``, ``shift``) at SS and at FF: the netlists and
       parasitics read, the partitions' four placements, the worst and total slack and the endpoints timed and
       failing, and the worst setup and hold paths as plain timing reports.
   * - ``MANIFEST``
     - Every file with its size, what it is for, its corner and mode, its origin and the commit it was built at.

The folder of ``sgm_part`` holds the same views of the partition, whose netlist and SPEF a flat analysis of the
block needs, with its own budgets (every port group's input and output delays, the clock they refer to, how
they were derived, and the slack across the partition's edge in all four placements) and its drop report and
map. It has no ``timing/`` folder, since flat timing is run on the whole block. The folder of ``sgm_pll`` holds its LEF, its three Liberty views and its behavioural model in place
of a netlist. It has no GDS, SPEF or SDC, since the PLL is a black box here and the top's constraints time its
pins. The SRAM macros' views come from the kit.

Liberty
~~~~~~~

Each corner's view is written in a session that has only that corner's libraries loaded, since with several
loaded the fast view takes the slow corner's clock-to-output. The views are written from the functional SDC
without its input drivers, so the SoC's own drivers count into every arc once.

A view can relate a pin only to a clock port, and ``core_clk`` starts inside the block at the PLL's output. The
views of the hand-off at bd618c1 therefore time only the ``hclk`` side: 81 of the 82 AHB pins
(``ahb_htrans[0]`` is not read), ``irq``, ``hresetn``, ``rst_n`` and ``scan_out[8]``. The AXI ports (434 pins)
and the other scan ports have no arc and no check in the views, and the SoC times the AXI interface from the SDC
against ``core_clk_out`` and ``bridge_clk``. The views also leave out the SDC's exceptions that use ``-to`` (the
false path to ``scan_out*``, and up to release 1.3 the maximum delay to ``bridge_rst_n``), so they are tighter
than the SDC there, which is why ``scan_out[8]`` has an arc.

SDC
~~~

The block's constraints are ``constraints/sgm_engine/func.sdc`` and ``shift.sdc``. They refer each port budget
to a register near the mean clock arrival and the functional mode sets the bridge's tree by corner, so each mode
is read once for each corner in a session with that corner's libraries, the final database and its SPEF, and
written out in full. The six files in the hand-off stand alone. They keep the block's own assumptions of a
``BUFx2_ASAP7_75t_R`` driver on every input and 5 fF on every output, which the SoC replaces with its own. The
uncertainties and derates are those of :doc:`plan`, section Clocks.

SPEF
~~~~

``sgm_engine.spef`` holds the top's nets, and ``sgm_part.spef`` is read once for each partition instance (as
``read_spef -path`` does in the project's flat checks). One set of RC rules serves the slow and the fast corner,
so one file serves every corner. Flat timing with both files passed at SS and FF in both modes
(``release_1_0``, 534589b). The typical corner was timed only by each level's own sign-off, where the top gave +225.0 ps of
setup and +21.3 ps of hold (``release_1_0``, 534589b).

Budgets
-------

.. include:: budgets.inc
   :start-after: .. budget tables

Known limits
------------

* The SRAM macros have typical Liberty views only. Their timing at SS and FF is an estimate, taken as the
  typical view with a cell derate of 0.90 early and 1.10 late, twice the 5% of the other cells, in the
  constraints of both levels.
* The DRC deck ran on 337 of the block's 1,681 windows of 10 um and on 68 of the partition's 340, as the
  sign-off samples them (``release_1_0``, 534589b). The rest of the die has not been checked by it. The same run found
  511,028 markers at the top and 29,277 in the partition, in 15 and 11 rules that stock blocks break too and
  that the sign-off does not judge, and the chip's own DRC will see them.
* The drop analysis feeds each partition's current into its supply pins at the pins' middle, and the top's M7
  straps over each partition stand 0.47 um either side of that point. The top's 1.36% and 1.82% rest on this
  model of the partitions' current. The drop is static, the power comes from a simulation without cell delays
  (so glitch power is left out), and the PLL's 3.0 mW is a stated figure.
* The gate-level scan runs simulate shift only, never a capture cycle, and carry no delays. No mode's SDC times
  a capture cycle (``test_mode`` high, ``scan_en`` low) either.
* The AXI timing holds only for a bridge whose tree is close to 460, 330 and 260 ps at SS, TT and FF (section
  Exported clock and the bridge).
* The GDS holds no layout for the PLL and the SRAM macros, and the DRC deck took them as their LEF pins.
* Flat timing of both levels (and so the hand-off's ``timing/`` folder) covers SS and FF only. TT was timed by
  each level's own sign-off, the top's with the partitions as their Liberty views.
* The partition's drop of 0.96% is close to its 1% share, and its global route is let through with up to four
  gcell edges over the router's reserve, beside the vector store.
* The partition's flow reads its constraints before any parasitics, so its port budgets' reference pins are
  chosen on unloaded wires.
* Six mutants survive in the benches and are argued equivalent in the bench record (``bench_m2``, 19ed92a).
