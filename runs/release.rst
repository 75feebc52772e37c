Release runs
============

The release bars (``signoff run --release``) allow no open item: ``signoff/pending`` must be empty, extra
benches do not count, and CI's figures must match ``runs/signoff.csv``. The lock was synced first (0d80e11),
which raised the partition's tile rate goal to 85.2 Mpx/s, added an outline goal at both levels and emptied
``signoff/pending``.

Release run (``release_1_0``)
-----------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of 534589b with an empty ``build/``
(a link to a new folder under ``/var/cache``), on a machine that had been set up anew, with nothing else
running on it but one CI run (``.ci/run`` on a clone of the same commit, which passed in 22 min 14 s) from its
fifth to its 27th minute. It started at 12:09:41 UTC on 2026-12-21 and every step passed in 8,867 s (147 min
47 s):

.. code-block:: text

   passed  sgm_part to GDS, views and SPEF
   passed  sgm_engine to GDS and SPEF
   passed  sgm_part sign-off
   passed  sgm_engine sign-off
   passed  checks
   passed  gate-level simulations
   passed  hand-off views

Both levels were built from the RTL to GDS in 15 min 21 s (the partition's GDS 3 min 46 s after the start,
the top's SPEF at 15 min 21 s). The partition's sign-off took 1,688 s (28 min). Its lines below, and the top's,
are from the run's log, with the items' own text shortened to the right of some:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 408 s
   PASS  ir           2 of 2 items passed, 1409 s      drop/VDD 0.95514 %, drop/VSS 0.46343 % (at most 1)
   PASS  drc          3 of 3 items passed, 1652 s      68 of 340 windows; 29277 unjudged markers in 11 rules
   PASS  mutants      2 of 2 items passed, 1688 s      survivors 23, 28, 100
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sgm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``clean_signoff2`` and ``rel_part``: setup +113.4 ps at SS, hold +12.3 ps at FF,
81.7 mW, 42,383 cells at synthesis, 32,170 um2, coverage 100% of lines and 99.2% of branches, 100 Mpx/s.

The top's sign-off took 6,006 s (100 min), most of it in DRC and the mutants:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 973 s
   PASS  bench        16 of 16 items passed, 1103 s
   PASS  gatesim      24 of 24 items passed, 1275 s
   PASS  power        4 of 4 items passed, 1495 s     each sgm_part counts with the 81.7 mW of its own run
   PASS  ir           3 of 3 items passed, 2224 s     drop/VDD 1.3566 %, drop/VDDPLL 0.54086 %,
                                                      drop/VSS 1.8167 % (at most 2), 12.7 mV at u_part_se
   PASS  mutants      2 of 2 items passed, 3856 s     survivors 10, 96, 112
   PASS  drc          3 of 3 items passed, 5995 s     337 of 1681 windows; 511028 unjudged markers in 15 rules
   PASS  levels       1 of 1 items passed, 0 s        build/signoff/sgm_part/report.json says PASS
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sgm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its 30 checks are the 29 of ``clean_signoff2`` and the goals (bench 300 Mpx/s, outline 166,872 of 166,900
um2). Every recorded figure equals the record: setup +70.4 ps at SS, hold +12.5 ps at FF, 339.69 mW, 28,388
cells at synthesis, 31,624 timed endpoints. The drop on ``VDD`` is that of ``ir_bumps`` (1.3566%, 9.5 mV at
``u_part_sw``, from 1,458 feed points), and ``VSS`` and ``VDDPLL`` equal ``clean_signoff2``. The DRC deck ran on
337 of 1,681 windows, as in every run, with no judged marker; it counted 511,028 markers in the 15 rules that it
does not judge, 2,148 more than ``clean_signoff2``'s 508,880. Why that count moved was not looked into; the GDS
differs from that run's at least in the halos on layer 31/0, which it no longer holds.

The checks, the gate-level simulations and the hand-off then passed. Their verdicts, condensed from the log:

.. code-block:: text

   func-ss: setup WNS 61.3 ps, TNS 0.0 ps; hold WNS 26.8 ps, TNS 0.0 ps
   func-ff: setup WNS 289.7 ps, TNS 0.0 ps; hold WNS 12.9 ps, TNS 0.0 ps
   shift-ss: setup WNS 599.8 ps, TNS 0.0 ps; hold WNS 32.7 ps, TNS 0.0 ps
   shift-ff: setup WNS 789.1 ps, TNS 0.0 ps; hold WNS 12.9 ps, TNS 0.0 ps
   flat timing: PASS
   all  52641 registers, 32 SRAMs: latest 516.8 ps, spread 54.1 ps; exported clock 78.4 ps late, 69.8 early
   func-ss: 388 AXI port registers at 500.1 to 509.5 ps, bridge edge 538.4 ps
   func-ff: 388 AXI port registers at 279.8 to 287.4 ps, bridge edge 321.0 ps
   insertion: PASS
   utilization 55.17%, aspect 1.198, channels 11.982 um; partition floorplan: PASS
   engine 242014 cells, SLVT 1.43 %; SLVT share: PASS
   both VDD 2.312 % (limit 3.000); drop split: PASS
   Scan shift of sgm_part: 4 chains, 11300 scan flops; RESULT: PASS
   Scan shift of sgm_engine: 9 chains, 52878 scan flops; RESULT: PASS
   Control outputs of sgm_part after reset: none unknown; RESULT: PASS
   Control outputs of sgm_engine after reset: none unknown, bridge_rst_n rose at 497.250 ns; RESULT: PASS

The checks took under 2 minutes, the simulations 1 and the hand-off 1.5. The hand-off wrote all three folders
in full: ``sgm_engine`` (the views, the six SDC files, budgets, ``ir/`` and ``timing/`` for the four flat
sessions; 68 lines of MANIFEST), ``sgm_part`` (the views, budgets and ``ir/``) and ``sgm_pll``, each MANIFEST
naming commit 534589b.

After the run, in the same clone, ``make budgets-doc SIGNOFF_RUN="release_1_0 (534589b)"`` wrote
``doc/budgets.inc`` from the run's hand-off folders, checks and sign-off reports (4 s). It differs from the
version of ``clean_signoff2`` in the run's name and in the top's ``VDD`` drop (1.357% for 1.356%). ``make
top-image`` redrew the README's picture from the run's merged GDS; the pictures equal the committed ones pixel
for pixel (ImageMagick's ``compare -metric AE`` gave 0 for both), and differ only in their PNG time stamps.
Both were committed.

The run wrote no figure to ``runs/signoff.csv``, since the release bars compare with it and refuse
``--record``, and every figure matched it.

Release bars on the working build (``rel_part``, ``rel_top``)
-------------------------------------------------------------

Both levels were first run under ``--release`` on the working build, whose layout is that of ``clean_signoff2``
(375b260), at 0d80e11, side by side: ``signoff run signoff/sgm_part.toml --release -j 6 --out
build/signoff/rel_sgm_part`` and ``signoff run signoff/sgm_engine.toml --release -j 8 --out
build/signoff/rel_sgm_engine``.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s          bench_tile_mpx_per_s 100 (at least 85.2),
                                                         die_area_um2 32170 (at most 32200)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sgm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition passed in 45 min 50 s with the figures of ``clean_signoff2`` (setup +113.4 ps at SS, hold
+12.3 ps at FF, drop 0.955% and 0.463%, 81.7 mW). Its 29 checks are the 28 of before and the goals.

The top's run failed two checks that read the partition's own sign-off folder:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
         fail sgm_part: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
         fail power_mw: 12.879, recorded as 339.69 (within 6.79)
   SIGNOFF FAIL sgm_engine (not signed off): 28 passed; failed: levels, record

Twenty minutes into the top's run, a ``make -n signoff`` started a real partition sign-off into
``build/signoff/sgm_part``, the folder that the top's levels and power checks read (the target's recipe calls
make, so ``-n`` runs it; ``runs/handoff.rst``). It emptied the folder and was stopped half an hour later. The
top's power check ran in that half hour and found no partition power to add, so its 12.9 mW are the spine and
the PLL alone. The folder was then filled with a copy of ``rel_sgm_part``, whose input hashes, the GDS's
included, match the build, an hour before the levels check ran, and the check still found no run of the
partition that had judged this GDS. Why it did not take the copy was not looked into further. Every other check
passed, DRC included (no judged marker on 337 of 1,681 windows, 7,357 s). This run is no sign-off, and the clean run above stands in its
place.

Changes between the two
-----------------------

* The GDS stream left out the DEF's placement blockages (92cef03). The reader had written the SRAMs' and the
  PLL's halos to layer 31/0, which is outside the kit's map and reached 0.76 um past the die's edge. No other
  layer changed (an XOR of the partition's GDS before and after differs on 31/0 alone).
* The assumed bump map leaves out the two ``VDD`` bumps whose pads would overlap the PLL's ``VDDPLL`` pads, at
  (175, 175) and (225, 175) um (ed6e3cb). A drop-only run of the top (``ir_bumps``, ``signoff run
  signoff/sgm_engine.toml --only ir``) on the working build then gave ``VDD`` 1.3566% (9.5 mV at ``u_part_sw``)
  for 1.3564%, with 1,458 feed points for 1,497. ``VSS`` and ``VDDPLL`` are unchanged. The drop is no recorded
  figure, so its ``--record`` wrote nothing.

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - ``clean_signoff2`` (375b260)
     - ``release_1_0`` (534589b)
   * - ``signoff/pending``
     - one project row (the 84 Mpx/s goal)
     - empty
   * - Partition tile rate goal
     - at least 84 Mpx/s: 100
     - at least 85.2 Mpx/s: 100
   * - Outline goals
     - none
     - 32,170 of 32,200 um2; 166,872 of 166,900 um2
   * - ``VDD`` feed points at the top
     - 1,497 (64 bumps)
     - 1,458 (62 bumps)
   * - Layers in the GDS
     - the kit's and 31/0 (halos)
     - the kit's
   * - Checks passed
     - 28 (partition), 29 (top); ``--record``
     - 29 and 30 under ``--release``
   * - Drop on ``VDD`` at the top
     - 1.3564%
     - 1.3566%
   * - Unjudged DRC markers at the top (337 windows)
     - 508,880 in 15 rules
     - 511,028 in 15 rules

A first clean run at 6760a49 was given ``SIGNOFF_FLAGS="--release --record"``, and both sign-offs stopped at
once: ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``. Its
layout steps had passed. The release run drops ``--record``. A second clean run of 6760a49 with ``--release``
alone had built both levels and passed the partition's sign-off (29 checks) when the machine it ran on was shut
down during the top's sign-off; its build and log went with the machine, so ``release_1_0`` was run from the
start on the new one.
