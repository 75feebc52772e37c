Whole sign-off runs of both levels
==================================

Final run: ``make signoff`` end to end (``clean_signoff2``)
------------------------------------------------------------

After the M8 slivers below were found, the grid stage removes the core's M7 stubs and the slivers (375b260).
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then ran in a clean clone whose build inputs are those of
375b260 (the grid change on top of 1ed002c; the records since differ), with an empty ``build/``, and every step
passed in 156 min 39 s:

.. code-block:: text

   passed  sgm_part to GDS, views and SPEF
   passed  sgm_engine to GDS and SPEF
   passed  sgm_part sign-off        SIGNOFF PASS sgm_part: 28 passed
   passed  sgm_engine sign-off      SIGNOFF PASS sgm_engine: 29 passed
   passed  checks
   passed  gate-level simulations
   passed  hand-off views

   PASS  ir    drop/VDD 1.3564 %, drop/VDDPLL 0.54086 %, drop/VSS 1.8167 % (at most 2), 12.7 mV at u_part_se
   PASS  drc   3 of 3 items passed, 6251 s; 508880 markers in 15 rules that stock blocks break too, none of
               them M8.S.8

Timing, power, the checks' figures and the gate-level runs equal those of ``clean_signoff`` below (setup
+70.4 ps, hold +12.5 ps; 339.7 mW; flat timing SS +61.3/+26.8 ps, FF +289.7/+12.9 ps; latest leaf 516.8 ps,
spread 54.1 ps; drop split 0.955% + 1.356% = 2.312% on ``VDD``), since the stubs carried no signal route. The
recorded figures equal those already in ``runs/signoff.csv``. It ran beside the second run of c4077e4 below
until that one was stopped.

Runs: ``make signoff`` from a clean checkout (``clean_signoff``)
----------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of 10af056 (``signoff/pending`` of db030fc
pulled in before the top's run; no build input differs), with an empty ``build/``. It rebuilt both levels from
the RTL to GDS in 13 minutes, to the same DEFs, netlists and abstract, byte for byte, as the working build of
ce53449, and took 146 min 42 s in all. Both whole sign-off runs passed:

.. code-block:: text

   SIGNOFF PASS sgm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           3 of 3 items passed, 2577 s
         drop/VDD 1.3559 % (at most 2), 9.49 mV at u_part_sw (84.105, 98.664)
         drop/VDDPLL 0.54086 % (at most 2), 3.79 mV at u_clock_reset.u_pll (204.048, 153.34)
         drop/VSS 1.8153 % (at most 2), 12.7 mV at u_part_se (323.995, 98.28)
   PASS  drc          3 of 3 items passed, 6215 s
   PASS  gatesim      24 of 24 items passed, 1978 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's figures are those of its earlier runs (setup +113.4 ps at SS, hold +12.3 ps at FF, drop 0.96% and
0.46%, 81.7 mW), since its layout is the same. The top's: setup +70.4 ps (SS), hold +12.5 ps (FF), shift mode
+606.7 and +12.5 ps, 339.7 mW, port skew of the 388 AXI port registers 5.3 ps (SS). Both runs' figures went to
``runs/signoff.csv`` (``--record``).

The DRC deck ran on 337 of the die's 1,681 windows, as in every run of the command; another ``--seed`` draws
others. No judged rule has a marker. Of the rules that the command leaves unjudged because stock blocks break
them too, M8.S.8 (M8 spacing beside an edge of 1 um or longer) now has two markers, where it had none at
978b412: along the die's south edge, under the south partitions, the new grid leaves M8 slivers of 62 to 250 nm
(``VSS`` at y 0.791 to 1.041 um and ``VDD`` at 1.174 to 1.298 um under ``u_part_sw``, 133 nm apart, and a pair
at 1.205 to 1.427 um under ``u_part_se``, 98 nm apart). The power grid stage draws them, first with the new grid of
ce53449: the core's M7 straps, which now stop at the partitions, leave stubs of about 0.4 um over the core's M6
pair in the 2.16 um strip under the south partitions, and the slivers join those stubs. A trial that gave the
partitions' grid the partitions' halo, so that the core's M7 would stop at the die's edge there, stopped the
grid stage (PDN-0179, channels it could not repair). 375b260 removes them (``clean_signoff2`` above). The other unjudged rules' counts moved with
the new layout (V7.M8.AUX.2 from 356,266 to 366,865, M4.S.3 from 77 to 89, M4.S.5 from 1,969 to 2,011).

Two steps of that ``make signoff`` failed: ``checks`` and the hand-off views stopped on the missing SPEF files,
which the target did not build. c4077e4 adds them to the build steps. In the same clone, building the two SPEF
files and then ``make -k checks handoff-pll handoff-part handoff-top`` passed (3 min):

.. code-block:: text

   func-ss: setup WNS 61.3 ps, TNS 0.0 ps; hold WNS 26.8 ps, TNS 0.0 ps
   func-ff: setup WNS 289.7 ps, TNS 0.0 ps; hold WNS 12.9 ps, TNS 0.0 ps
   shift-ss: setup WNS 599.8 ps, TNS 0.0 ps; hold WNS 32.7 ps, TNS 0.0 ps
   shift-ff: setup WNS 789.1 ps, TNS 0.0 ps; hold WNS 12.9 ps, TNS 0.0 ps
   all  52641 registers, 32 SRAMs: latest 516.8 ps, spread 54.1 ps; exported clock 78.4 ps late
   388 AXI port registers at 500.1 to 509.5 ps (SS), the bridge's edge 28.9 to 38.3 ps after them
   both VDD 2.311 % (limit 3.000); drop split: PASS
   utilization 55.17%, aspect 1.198, channels 11.982 um; partition floorplan: PASS
   engine 242014 cells, SLVT 1.43 %; SLVT share: PASS

A second ``make signoff``, of c4077e4 in another clean clone and without ``--record``, rebuilt both levels and
passed the partition's whole run (29 checks, its figures equal to the recorded ones). Its top run was killed by
the kernel's out-of-memory killer after 2,012 s (15.8 GB resident), while a second top sign-off run was using the
same 47 GB machine; the checks then failed for want of its figures, and the rest of that target was stopped.
One whole top sign-off run at a time fits the machine.

First whole runs (978b412)
--------------------------

The partition's whole run (``part_signoff2``) ran on the inputs of 19ed92a, with the benches of the second bench
round and the layout of 737245e. The top's whole run (``top_signoff``) ran on the finished top of 978b412 with
``--record``, after two partial runs that found the faults mended on the way (``runs/top_m2.rst``).

Partition
---------

.. code-block:: text

   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sgm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +113.4 ps at SS, hold +12.3 ps at FF, drop 0.96% on ``VDD`` and 0.46% on ``VSS`` against the partition's 1%,
power 81.7 mW. The figures are those of ``part_signoff`` at 66ec421, since the layout has not changed.

Top
---

The whole run took 1 h 43 min (the DRC deck alone 6,160 s on 337 of the die's 1,681 windows) and failed three of
its 29 judged checks:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 1797 s
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: sgm_sram_256x128.sv:22:
         Assertion failed in sgm_engine_tb.dut.u_u_part_ne.u_row_buffer.g_bank[1].g_wide[0].u_wide
   FAIL  ir           2 of 3 items passed, 2404 s
         fail drop/VSS: 2.2446 % (at most 2), 15.7 mV at u_part_sw (84.105, 98.28)
   FAIL  drc          3 of 5 items passed, 6160 s
         fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (166.02, 90.16)
         fail rule/V6.S.1-2-3: 1147 of 'Min. spacing between V6 : 45nm' at (243.84, 173.75) and 1146 more
   SIGNOFF FAIL sgm_engine (not signed off): 26 passed; failed: gatesim, ir, drc

Every other check passed: equivalence and the RTL check, structure, crossings, placement, routing, LVS, slack at
every corner and mode (setup +69.0 ps, hold +12.6 ps), clocks, electrical limits, constraints and exceptions,
the bench (300 Mpx/s), coverage, mutants and levels. The figures went to ``runs/signoff.csv`` (``--record``).

Gate-level runs. The gate-level runs start from random state and from all ones. In the first cycles the
partitions' RTL, which the top's runs simulate, drives SRAM reads and writes together from pipelines that no reset
has flushed yet, and the wrappers' one-access assertion stopped every run. 29093bf leaves the first 64 cycles
unjudged, which changes neither netlist. On that commit the gate-level check alone: 24 of 24 items passed, on both the synthesized and the final netlist, from three random starts and from all ones (``signoff run --only gatesim``, 578 s).

Drop. ``VDD`` read 1.69% and ``VDDPLL`` 0.54%; ``VSS`` 2.24% is over the top's 2%. Its worst point lies under the
middle of ``u_part_sw``, where the current enters the partition's M6 supply pins from the top's M7 straps
(diagnosed and mended at ce53449, ``runs/top_m2.rst``).

DRC. The V6 markers lie in the M6 to M7 via arrays over the east partitions' west edge, where the core grid and
the partitions' macro grid both connect M7 to M6 at a cut pitch of 0.08 um. The V4 marker lies at the edge of
``u_part_sw`` beside its pin band. Both are diagnosed and mended at ce53449 (``runs/top_m2.rst``).

Partial runs on the way
-----------------------

The first partial run, on the first finished top, failed structure (a loop and two drivers on ``core_clk_out``,
46 constant outputs and 4 unread inputs not yet listed), equivalence (the partitions' scan inputs driven by spine
flops, and the clock loop), crossings (none listed yet), routing (416 end-of-line markers at the partitions' pins),
the drop check (feed points off the cut straps), hold in shift mode on three scan inputs (-67.7 ps), port buffers
on two scan ports and the reasons of six exceptions. The second partial run, on the top of d9fa7b7 with the new
abstract, passed all of these but the crossing of the scan inputs into the partitions, which is now listed, and
the drop, at 3.00% and 3.77% with one feed point a strap and 2.03% and 3.13% with nine.

A drop-only run on 978b412 read 0.41%, 0.45% and 0.54%. It ran while the partition's own run was rewriting its
folder, so it counted the partitions with no power (9.9 mW in all, against 337 mW in the whole run), and its
figures stand for nothing.
