Top to GDS (top_m2)
===================

The top went from the placed netlist of milestone 1 through scan stitching, its clock trees, repair, routing,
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
