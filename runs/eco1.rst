ECO 1: bridge reset in test mode (release 1.1)
==============================================

Release 1.0 drives ``bridge_rst_n`` from the core's reset synchronizer alone. While ``test_mode`` is high
that synchronizer's output is forced released for scan, so ``bridge_rst_n`` stays high whatever ``rst_n``
does, and a tester can neither hold the bridge's AXI ports in reset nor pulse their reset
(:doc:`../doc/design_review`, row C1). ECO 1 makes ``bridge_rst_n = rst_n & core_rst_n``. With ``test_mode``
low this is 1.0's output, asserted one gate earlier; with ``test_mode`` high it follows the pin. It is done
on the routed 1.0 top, so that nothing else of the released layout moves.

What changed
------------

The frozen ``rtl/``, ``models/`` and ``tb/`` stay as released. ``make eco1-sources`` copies them to
``build/eco1/src`` and applies the patches of ``eco/eco1`` without fuzz:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``rtl.patch``
     - ``assign bridge_rst_n = rst_n & core_rst_n;`` in the top
   * - ``part_assertions.patch``
     - the partition's two overflow assertions leave the first 64 cycles unjudged (below)
   * - ``tb.patch``
     - a test-mode phase at the end of the engine bench's ``pll`` run, and a watch that fails the run if
       ``bridge_rst_n`` rises while ``rst_n`` is low

The patched RTL is synthesized as the 1.0 top was (``eco1-synth``), which gives the reference of the
equivalence check. The three layout stages then run on ``build/top/final/sgm_engine.odb``:

#. ``flow/eco1/1_edit.tcl`` finds the driver of ``bridge_rst_n`` (the port buffer ``bridge_rst_nport_buffer``)
   and the buffer behind the ``rst_n`` pin (``load_slew2709``, driving ``net2710``) by query, and adds an
   AND2x2 and a BUFx2 port buffer. Each new cell takes the run of fill cells nearest its target, so no placed
   cell moves. The old port buffer now drives the gate's A, ``net2710`` its B, and the new buffer drives the
   pin. The wires of the four changed nets are removed.
#. ``flow/eco1/2_route.tcl`` reads the edit's DEF in a session of its own, turns every other net into a
   special net whose wiring is copied shape by shape into special wires, and routes the four nets alone
   (36,741 nets, 666,886 shapes held). ``scripts/eco_splice.py`` puts the four routed entries into the
   edit's DEF, after checking that their connections match and that no other net was routed.
#. ``flow/eco1/3_finish.tcl`` reads the spliced DEF back, checks placement, supplies and wiring, and writes
   the final database, DEF and netlist. The GDS and SPEF follow as for the 1.0 top.

The router moves neighbouring wires and clock trunks when it routes in place, and ``bridge_rst_n`` sits
0.1 um from ``core_clk_out`` at the south edge, so holding every other net as special wiring is what lets
the frozen check count only the ECO's nets. ``make check-eco1-wiring`` confirms it on the DEFs.

.. code-block:: text

   ECO edit: eco1_bridge_reset_and AND2x2_ASAP7_75t_R at (212.544, 3.780) R0, 0.3 um from its target,
             in place of FILLER_12_3936, FILLER_12_3938, FILLER_12_3940
   ECO edit: eco1_bridge_reset_buffer BUFx2_ASAP7_75t_R at (208.818, 1.350) MX, 1.7 um from its target,
             in place of FILLER_3_3866, FILLER_3_3868, FILLER_3_3870
   ECO route: bridge_rst_n 1.959 um, net2710 36.659 um, eco1_bridge_reset_core 5.650 um,
              eco1_bridge_reset_gate 6.420 um
   ECO wiring: rerouted: 2 (bridge_rst_n, net2710), 2 new; clock nets: 352 at the start, 352 with their
               wiring unchanged; held nets: core_clk_out unchanged; special nets: 3, all unchanged

The three stages, the GDS and the SPEF took 4 min 19 s (``make eco1-finish``, the route on 8 threads and
the rest on 4).

Goals
-----

The ``[frozen]`` table of ``signoff/sgm_engine_eco1.toml`` starts from the 1.0 top's final DEF and keeps
ports, pins, pin order, outline, clock tree and placement. Its goals come from the change: the gate and
the port buffer that keeps a buffer between the gate and the pin (two cells added), no cell removed, resized
or moved, and four nets rerouted (the pin's net, ``net2710``, which the gate now also reads, and the two new
nets either side of the gate). The frozen check does not count fill cells, and the six that the new cells
replaced are not listed.

The first goals, set for the first layout, were one cell and three nets. They were raised to two and four
before any release run, when that layout failed the electrical check (below).

Trial runs
----------

``eco1_trial`` (bc8620f): every check but DRC and the mutants, on the first layout, which put the AND on
the port nets themselves, with no port buffer:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: bridge_rst_n, rst_n
   FAIL  frozen       6 of 7 items passed
         fail listed: 3 frozen.except names that match no change: FILLER_3_3866, FILLER_3_3868, FILLER_3_3870
   SIGNOFF FAIL sgm_engine_eco1 (not signed off): 26 passed; failed: frozen, electrical

Equivalence (with ``test_mode`` free and ``scan_en`` at 0), the RTL check, LVS, slack, the drop and the
gate-level runs passed on it. The edit now reads the buffered ``rst_n`` and adds the port buffer (fcdfec2).

``eco1_record`` (fcdfec2): the checks that give the recorded figures, with the frozen, electrical,
equivalence, RTL, LVS and gate-level checks, under ``--record``. Frozen (2 added, 0 removed, resized or
moved, 4 nets) and electrical passed, and the 16 figures went to ``runs/signoff.csv`` (129b240). The
gate-level runs on the final netlist failed from the first random start, 31 ns into every run:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed
         fail final/test=workload: fails from seed1: %Error: sgm_part_input.sv:130: Assertion failed in
         sgm_engine_tb.dut.u_u_part_ne.u_input: sgm_part_input: vector beat overflows the skid buffer

The partitions run as RTL inside the top's netlist, and their overflow assertions are judged whenever the
partition's ``rst_n`` register is high, which a random start can make it before the top's reset reaches
it. Two more cells changed the random draw, so this start now trips it; the 1.0 netlist and the first ECO
layout did not. It is the fault that 29093bf mended in the SRAM wrappers, and it gets the same mend in
``part_assertions.patch``: the first 64 cycles are not judged. The patched RTL synthesizes to the same
netlist byte for byte, and the ``levels`` check still takes the partition's own run (a probe,
``levels_probe2``, passed with the patched copy).

Project checks on the ECO's layout
----------------------------------

``make checks`` and ``make gate-sims`` on the layout of fcdfec2 gave the figures of ``release_1_0``: flat
timing func-ss setup +61.3 ps, hold +26.8 ps, func-ff +289.7 and +12.9 ps; latest leaf 516.8 ps with a
spread of 54.1 ps; exported clock 78.4 ps; the AXI port registers at the same arrivals against the bridge's
edge; utilization 55.17%; SLVT 1.43%. The top's scan shift simulation passed with ``bridge_rst_n`` equal to
``rst_n`` in all 6,651 checks, and failed on the 1.0 netlist (32 of 6,651 differ), as it must. The drop split
waits for the ECO's own sign-off run, since the trial's was on the first layout.

The flow's own timing after the finish reads setup +21.7 ps at SS where the 1.0 finish read +53.9 ps, on the
same paths, with every cell on them a little slower. Its database is read from DEF, and why that session
reads lower was not looked into. The SPEF written from the ECO's database equals 1.0's within 0.004% of total
capacitance, and flat timing and the sign-off (+70.4 ps) read the same slack as for 1.0.
