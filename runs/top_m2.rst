Top to GDS (top_m2)
===================

The top went from the placed netlist of ``top_m1`` through scan stitching, its clock trees, repair, routing,
fill and GDS in the stages ``flow/top/5_scan_stitch.tcl`` to ``11_finish.tcl``, with the partitions as their
routed abstracts and per-corner Liberty views. The flow figures below are from the stage logs of the build at
978b412 with the partition abstract of e929128 and the wider M8 and M9 straps. Each stage repairs and reports at SS and FF, in the functional
and the shift mode.

Scan chains
-----------

Stitching by location gave chains 0 to 7 two partition chains of 2,825 flops each and a spine band of 929 or
930 flops, and chain 8 the 239 ``hclk`` flops. The first stitching put the spine band ahead of the partitions,
so the partitions' ``scan_in`` pins were driven by spine flops. The equivalence check compares the partitions'
inputs with scan off, and failed on 12 of them (``u_part_sw/scan_in[0]`` and others). The band now follows the
partitions, and each partition pin keeps the driver that the RTL gives it.

Clock tree
----------

The first tree put the partitions' pins on chains from the end of the delay line, and their leaves came
120 to 170 ps after the spine's. The chains now tap the line. The first taps were chosen from the partitions'
views alone, and flat timing of that tree (``runs/checks.rst``) put each partition's mean leaf 34 to 38 ps
later than the view's mean clock tree path, which the stage now adds.

The exported clock first ran straight down from the PLL's north pin to its port, across the PLL, and its
buffers were legalized far away (98 to 121 ps). It now runs down the west corridor on two BUFx24 buffers.

.. code-block:: text

   Clock tree: core_clk_out at 73.8 ps, target 533.8 ps, spine tree 170.1 ps
   Clock tree: delay line of 9 buffers, 40.0 ps a step, spine mean 520.1 ps after 2 rounds
   Clock tree: spine 7441 flops, 511.9 to 527.9 ps, mean 520.1 ps; target 533.8 ps
   Clock tree: u_part_nw pin 327.2 ps, leaf mean 522.0 ps
   Clock tree: u_part_sw pin 338.0 ps, leaf mean 532.6 ps
   Clock tree: u_part_ne pin 326.3 ps, leaf mean 520.8 ps
   Clock tree: u_part_se pin 336.5 ps, leaf mean 530.9 ps

The bridge and the fast corner
------------------------------

With the bridge's tree held at 460 ps at every corner, the AXI outputs failed hold at FF by up to 217 ps
behind the tree. Hold repair added 1,374 buffers, took setup at SS down to +1.3 ps, and still left -107 ps,
since the delay that FF needs costs about 1.8 times as much at SS. The bridge sits on the same die and corner,
so the constraints now take its tree at 460, 330 and 260 ps at SS, TT and FF, as our own tree scales, and the
integration notes state the condition. The flow times each corner in a mode of its own, so that each scene
gets its corner's bridge.

Repair read the constraints right after loading the database, before any parasitics, and the port budgets'
reference pins (the register pin nearest the mean arrival when the SDC is read) then came 130 ps early. The
finish reported 55 ps of false hold misses on AXI inputs. The constraints are now read on wire estimates.

Routing
-------

The first detailed route stopped at once: 122 partition pins had no access point, since the north partitions
stood 0.375 of an M4 pitch off the top's tracks. The north row now stands on a whole number of pitches, which
makes the channel 11.982 um.

The first partial sign-off's routing check then found 416 end-of-line markers on M4, each where a top wire
ends on a partition pin. The abstract gave each pin's own metal in its edge band as blockage as well, so the
checker saw another net at the end of every wire into a pin. ``scripts/abstract_pins.py`` gives that metal
back to the pins (147 shapes on 148 pins).

.. list-table:: Flow figures at 978b412 (ps)
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Other
   * - detailed placement
     - +38.0
     - --
     - --
     - --
     - 30,508 cells of the spine
   * - repair behind the tree
     - --
     - --
     - --
     - --
     - 206 port buffers, 771 hold buffers
   * - global route, repaired
     - +61.8
     - +28.1
     - +292.0
     - +10.0
     - overflow 0, 342,680 um of wire
   * - detailed route, repaired
     - +66.1
     - +32.8
     - +290.0
     - +12.9
     - 0 markers, 79 s
   * - finish (extracted)
     - +61.7
     - +32.2
     - +283.6
     - +12.1
     - shift mode +517.5 / +32.2 (SS), +751.3 / +12.1 (FF)

The finished top holds 35,201 cells outside the partitions (3,505 of them hold buffers, 1,110 SLVT), 4,772 taps
and the fill.

Grid and abstract mended (ce53449)
----------------------------------

The whole sign-off run of 978b412 (``runs/signoff_m2.rst``) failed the top's drop on ``VSS`` and two DRC rules.
The causes, read from that run's markers and drop report and from the finished database:

* V6 spacing. The core grid's M6 straps run into each partition's 2 um edge band, where the abstract has only
  the drawn metal, so the core grid's M7 straps and the partitions' macro grid both dropped M6 to M7 via arrays
  onto the same crossings: a full array of the core grid and two one-row arrays of the macro grid at the strap's
  edges, 8 nm apart. A scan of every cut in the grid found 7,618 V6 pairs under the 45 nm spacing, all of this
  kind, at all four partitions' edges (the run's 1,147 markers came from 337 of 1,681 windows).
* V4 spacing. The abstract has no cut layers, so the top's router put a V4 at a pin's end just outside the
  partition's edge, 24 nm from the partition's own V4 at the same pin (33 nm needed).
* ``VSS`` drop. The drop analysis feeds a block's current into each of its supply pins at the pin's middle, and
  the nearest ``VSS`` M7 straps stood 2.1 and 3.3 um from the partitions' middle along the 0.288 um M6 pins
  (``VDD``: 0.6 um), so the worst points were those feed points.

The grid now gives the M7 straps over the partitions to the partitions' own grid: the same width and pitch, with a
``VDD`` and a ``VSS`` strap 0.47 um either side of each partition's middle, and the macro grid connects M7 to the
core's M8 too. The core grid's M7 stops at the partitions, so each crossing has one grid's array, and the scan
finds no V6 pair under the spacing (nor V7 or V8 pairs). The partition abstract now carries the partition's via
cuts in its edge band as cut-layer blockages (``scripts/abstract_cuts.py``: 1,020 V2, 579 V3, 636 V4 and 18 V5
cuts). A scratch probe, not part of the project, measured the cut spacing in a 0.5 um band around the partitions'
edges in the streamed GDS: on 978b412 it found V4 and V6 pairs under the spacing, including the V4 at
(166.02, 90.16); on ce53449 none.

The top flow then ran from the floorplan to the GDS in 7 min 16 s (8 threads):

.. code-block:: text

   Repaired SS: setup WNS 52.0 ps, hold WNS 26.4 ps      (behind the tree)
   Global route: overflow 0 over the reserve
   Repaired SS: setup WNS 61.3 ps, hold WNS 32.7 ps      (detailed route, 0 markers)
   Routed SS: setup WNS 53.9 ps TNS 0.0 ps, hold WNS 28.3 ps TNS 0.0 ps    (finish, extracted)
   Routed FF: setup WNS 283.5 ps TNS 0.0 ps, hold WNS 12.1 ps TNS 0.0 ps
   Routed SS_SHIFT: setup WNS 589.1 ps, hold WNS 32.2 ps
   Routed FF_SHIFT: setup WNS 785.2 ps, hold WNS 12.1 ps

The bump feed points (``scripts/bump_sources.py``) are unchanged, since the M9 straps are. A drop-only sign-off
run on this layout (``top_ir3``, with the partition's power from ``part_signoff2``, whose layout is the same) read
``VDD`` 1.36%, ``VSS`` 1.82% (worst at ``u_part_se``, 12.7 mV) and ``VDDPLL`` 0.54%, all within the top's 2%.
A clean checkout of 10af056 rebuilt both levels to the same DEFs, netlists and abstract byte for byte.

Stubs under the partitions removed (375b260)
--------------------------------------------

With the core's M7 stopping at the partitions, the grid stage left M7 stubs under 1 um long over the core's M6
pair in the strips between the partitions and the die's edge, and drew M8 slivers of 62 to 250 nm to join them,
which broke M8.S.8 twice along the south edge in ``clean_signoff``. The grid stage now removes M7 and M8 grid
shapes under 1 um across (63 a net), the 307 vias on them and the one ``VDD`` pin shape drawn on a sliver; the
supply check of the stage passes, since the M6 pair reaches the spine's grid on its own. The top flow's timing
figures and router markers are unchanged (SS +53.9/+28.3 ps, FF +283.5/+12.1 ps, 0 markers), as are the bump
feed points, and the edge probe again finds no cut pair under the spacing.
