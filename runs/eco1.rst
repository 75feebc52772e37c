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
#. ``flow/eco1/2_route.tcl`` (``flow/eco/route_changed.tcl`` since release 1.2) reads the edit's DEF in a session of its own, turns every other net into a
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

A DRC run of the ECO's layout alone (``eco1_drc``, ``--only drc`` on 4 threads beside the other runs) had
judged 58 of its 337 windows after 50 minutes and was stopped, to leave the cores to the release run. In its
place a scratch probe (not part of the project) cut the same 22 x 14 um around the two cells and their nets
out of the 1.0 and the ECO GDS and ran the deck on each: 3,319 and 3,315 markers, the same in every rule but
M4.S.5 (38 and 34). A clip's cut edges make markers of their own, so only the difference tells: no rule
gained a marker where the ECO changed the layout.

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
reads lower was found for release 1.2 (``runs/spares.rst``, finding a): neither finish timed its extracted
wires. The SPEF written from the ECO's database equals 1.0's within 0.004% of total
capacitance, and flat timing and the sign-off (+70.4 ps) read the same slack as for 1.0.

Release run (``release_1_1``)
-----------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of 07b07a0 with an empty ``build/`` (a
link to a new folder under ``/var/cache``), with one CI run beside it for its first 23 minutes. It started at
19:55:31 UTC on 2026-12-21 and every step passed in 7,541 s (125 min 41 s):

.. code-block:: text

   passed  sgm_part to GDS, views and SPEF
   passed  sgm_engine to GDS and SPEF
   passed  sgm_engine_eco1 to GDS and SPEF
   passed  sgm_part sign-off        SIGNOFF PASS sgm_part: 28 passed
   passed  sgm_engine_eco1 sign-off SIGNOFF PASS sgm_engine_eco1: 30 passed
   passed  checks
   passed  gate-level simulations
   passed  hand-off views

The three layouts were built in 16 min 7 s. The 1.0 top's final DEF equals that of ``release_1_0`` byte for
byte, and the ECO's DEF and netlist equal those of the working build. The ECO's sign-off took 4,678 s, most of
it in DRC and the mutants:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 287 s       compared only with scan_en = 0
   PASS  slack        42 of 42 items passed, 332 s
   PASS  frozen       6 of 6 items passed, 366 s       cells_added 2, cells_removed 0, cells_moved 0, nets_rerouted 4
   PASS  rtl          6 of 6 items passed, 1038 s      compared only with scan_en = 0
   PASS  exceptions   3 of 3 items passed, 1055 s
   PASS  gatesim      24 of 24 items passed, 1790 s
   PASS  ir           3 of 3 items passed, 2069 s      drop/VDD 1.3566 %, drop/VDDPLL 0.54086 %, drop/VSS 1.8167 %
   PASS  mutants      2 of 2 items passed, 3610 s      survivors 10, 96, 112
   PASS  drc          3 of 3 items passed, 4678 s      337 of 1681 windows; 511028 unjudged markers in 15 rules
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sgm_engine_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

Both levels printed the lock check as not applicable (``N/A lock``), since the clone stood
outside the folder that holds the lock. ``signoff lock`` and ``--only lock`` of all three configurations passed
in the working checkout at the same commit (LOCK PASS, 35 locked files). The partition's 28 checks are
``release_1_0``'s 29 without the lock, with the same figures.

The checks, simulations and hand-off:

.. code-block:: text

   func-ss: setup WNS 61.3 ps, TNS 0.0 ps; hold WNS 24.9 ps, TNS 0.0 ps
   func-ff: setup WNS 289.7 ps, TNS 0.0 ps; hold WNS 12.9 ps, TNS 0.0 ps
   shift-ss: setup WNS 599.8 ps, TNS 0.0 ps; hold WNS 32.7 ps, TNS 0.0 ps
   shift-ff: setup WNS 789.1 ps, TNS 0.0 ps; hold WNS 12.9 ps, TNS 0.0 ps
   latest ... at 516.8 ps, earliest ... at 462.6 ps; exported clock at core_clk_out: 78.4 ps late, 69.9 ps early
   func-ss: 388 registers, late arrival 500.1 to 509.5, bridge edge 538.4 late
   utilization 55.17%; engine 242016 cells, SLVT 1.43 %; both VDD 2.312 % (limit 3.000)
   ECO wiring: rerouted: 2 (bridge_rst_n, net2710), 2 new; clock nets: 352 at the start, 352 with their
               wiring unchanged; held nets: core_clk_out unchanged; special nets: 3, all unchanged
   Scan shift of sgm_engine: bridge_rst_n differs in 0 of 6651 checks; RESULT: PASS
   Control outputs of sgm_engine after reset: bridge_rst_n rose at 497.250 ns; RESULT: PASS

The hand-off wrote all three folders, the top's from the ECO's layout and configuration. ``make budgets-doc
SIGNOFF_RUN="release_1_1 (07b07a0)"`` then wrote ``doc/budgets.inc`` with the pin table and budgets of this run,
and ``make top-image`` drew the README's picture from the ECO's GDS (8 pixels of the full-size picture differ
from 1.0's, at the two cells).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``release_1_0`` (534589b)
     - ``release_1_1`` (07b07a0)
   * - Top's sign-off
     - ``sgm_engine``, 30 passed
     - ``sgm_engine_eco1``, 30 passed (frozen in, lock not applicable)
   * - Setup at SS, hold at FF (sign-off)
     - +70.4 ps, +12.5 ps
     - +70.4 ps, +12.5 ps
   * - Cells at synthesis, timed endpoints, exceptions
     - 28,388, 31,624, 24
     - 28,401, 31,625, 25 (the shift-mode bound of the ECO)
   * - Power, drop on ``VDD`` and ``VSS`` at the top
     - 339.69 mW, 1.3566%, 1.8167%
     - 339.69 mW, 1.3566%, 1.8167%
   * - Flat timing, func-ss setup and hold
     - +61.3 ps, +26.8 ps
     - +61.3 ps, +24.9 ps
   * - Latest leaf, spread, exported clock late and early
     - 516.8 ps, 54.1 ps, 78.4 and 69.8 ps
     - 516.8 ps, 54.1 ps, 78.4 and 69.9 ps
   * - Cells of the engine (SLVT share)
     - 242,014 (1.43%)
     - 242,016 (1.43%)
   * - ``bridge_rst_n`` in the scan shift simulation
     - stays high (32 of 6,651 checks differ)
     - follows ``rst_n`` (0 of 6,651 differ)

The flat hold at func-ss moved from +26.8 to +24.9 ps on an AXI read-data input into the read master
(``rd_axi_rdata[204]`` to ``u_read_master.beat_data[204]``), which the ECO does not touch; the path's
budget counts from a register that the constraints choose by the clock's mean arrival, and the ECO's wires moved
that mean enough to swap two near-tied registers (``runs/spares.rst``, finding b). The early exported clock moved by 0.1 ps.

Not run or not judged: the lock in the clean clone (above); DRC outside the 337 sampled windows, as in every
run; no delays in any gate-level simulation, so a runt at ``bridge_rst_n`` (design review E2) is excluded by the
AND's logic alone and not by any run.
