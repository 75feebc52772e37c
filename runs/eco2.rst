ECO 2: rlast check of the read master, on spares (release 1.3)
==============================================================

Releases 1.0 to 1.2 count the four beats of each read burst in the read master and never read
``rd_axi_rlast``, so an interconnect that ends a burst early or late goes unnoticed and software sees a clean
DONE. ECO 2 makes a read data beat whose ``rd_axi_rlast`` disagrees with the master's own count a read error,
with the flags of SLVERR and DECERR. It is the first change made on the spare groups of release 1.2, in the metal
and via layers alone, on the routed 1.2 top. The partition does not change.

What changed
------------

``make eco2-sources`` copies the locked ``rtl/``, ``models/`` and ``tb/`` to ``build/eco2/src`` and applies ECO
1's patches and then those of ``eco/eco2``, without fuzz.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``rtl.patch``
     - a pin register ``data_last`` for ``rd_axi_rlast`` beside ``data_error`` (no reset, loaded every cycle),
       and ``read_error = data_beat & (data_error | (data_last != (head_beat == 2'd3)))``
   * - ``tb.patch``
     - the engine bench's read slave sends bursts of three, four or five beats with ``rd_axi_rlast`` on any
       beat or none; runs ``rlast_flag``, ``rlast_short`` and ``rlast_long``; every run checks AXI_ERR and
       ERR at DONE against the errors that the slaves sent

The bench may hold twelve runs, and it had twelve, so the new runs follow three old ones in the same
simulation (``+test=errors +then=rlast_flag``, ``+test=reset +seed=3 +then=rlast_short``,
``+test=burst +then=rlast_long``). Each new run also runs alone with ``+test=``.

.. code-block:: text

   make eco2-bench-old        1.2's RTL:   rlast_flag BENCH FAIL (6 errors), rlast_short (2), rlast_long (2),
                              each first "no ERR interrupt within 40 us"
   make eco2-bench-gate-old   1.2's final netlists: the same three fail the same way; +test=errors passes
   make eco2-bench-new        1.3's RTL:   all three BENCH PASS; all twelve runs of the configuration pass

Each target's verdict was seen to fail on the wrong sources: the old targets pointed at 1.3's RTL and the new
one at 1.2's stopped with "passed, expected to fail" and "failed, expected to pass". On the final netlist the
runs are the sign-off's ``gatesim`` item. Sign-off's mutants on the patched RTL caught 29 of 30 and 18 of 20,
with the three survivors of release 1.1 (10, 96 and 112) and none drawn in the new logic. Fifteen hand-made
mutants of the new logic in scratch copies (``data_last`` stuck or inverted, the constant 3 changed, the
compare, the disagreement and the OR stuck or inverted, ``data_error`` stuck at 0, ``data_beat`` stuck at 1,
``read_error`` inverted) were each caught by the twelve runs.

The layout stage
----------------

``make eco2-finish`` runs three layout sessions on ``build/top_spares/final/sgm_engine.odb``.

#. ``flow/eco2/1_edit.tcl`` finds ``u_read_master.data_error`` and the two ``head_beat`` registers by their
   RTL names, the gate that forms ``read_error`` as the one load of ``data_error``'s output that is not a scan
   input (``_49921_``, an OA33x2, at B1), and the pin. It takes the groups nearest the pin (g01), the gate
   (g05) and the beat count (g19), and the padding and repeaters from the groups named in
   ``flow/eco2/settings.tcl``. The pin register joins ``data_error``'s clock leaf and ``scan_en`` net, and the
   chain between the two neighbouring flops nearest to it on that leaf and net
   (``u_write_master.response_ready_seen`` to ``response_error``). The edit writes the used spares, which
   must equal ``eco/eco2/used_spares.txt``.
#. ``flow/eco/route_changed.tcl`` holds every other net as special wiring and routes the 21 changed nets and
   four stubs on M2 and M3 alone. Each stub joins a new pin to the nearest old pin of its net on a net of its
   own, and ``scripts/eco_splice.py`` appends its wiring to the net's. ``scripts/eco_route_faults.py`` fails
   the stage on any violation of a changed net, other than one between a net and its own stub.
#. ``flow/eco2/3_finish.tcl`` reads the spliced DEF, sets dont_touch on every spare, checks that the 40 unused
   spare flops' clock pins are the unclocked ones and the used one is clocked, checks placement, supplies and
   wiring, writes the final views and times them on extracted wires. No violation of its check touches a net
   of the change.

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Role
     - Connection
   * - ``spare_g01_buf``
     - port buffer
     - ``rd_axi_rlast`` to ``eco2_rlast_port``
   * - ``spare_g02_inv1``, ``g01_inv1``, ``g02_inv2``, ``g01_inv2``, ``g02_buf``
     - hold padding, five stages
     - ``eco2_rlast_port`` to ``eco2_rlast_pad4``
   * - ``spare_g01_sdfh``
     - pin register ``data_last``
     - D ``eco2_rlast_pad4``, CLK ``clknet_leaf_46_core_clk``, SE ``scan_en_leaf_2162169``, SI ``_07607_``,
       QN ``eco2_rlast_n``
   * - ``spare_g19_nor2``
     - ``head_beat == 3``
     - the two ``head_beat`` outputs to ``eco2_last_beat``
   * - ``spare_g13_buf``, ``g08_buf``
     - repeaters
     - ``eco2_last_beat`` to ``eco2_last_beat_rep1``, 145 um south
   * - ``spare_g05_xor2``
     - compare
     - ``eco2_rlast_n`` and ``eco2_last_beat_rep1`` to ``eco2_rlast_match``
   * - ``spare_g05_and2``
     - the gate's new input
     - ``_07675_`` (``data_error``'s output) and ``eco2_rlast_match`` to ``eco2_read_ok``, which ``_49921_`` B1
       now reads

The gate keeps ``data_beat`` and now takes ``~data_error & (~data_last ^ (head_beat == 3))`` where it took
``~data_error``. The register's QN feeds the compare and the next flop's SI, so the chain inverts from there.

.. code-block:: text

   ECO route: spare_g01_low 6.211 um, spare_g02_low 5.003 um, spare_g19_low 8.667 um, spare_g13_low 5.077 um,
              spare_g08_low 7.345 um, spare_g05_low 4.877 um, rd_axi_rlast 21.222 um, eco2_rlast_port 27.612 um,
              eco2_rlast_pad0 to pad4 28.998, 27.576, 24.840, 24.894, 27.126 um, _07607_ 20.358 um,
              eco2_rlast_n 59.580 um, eco2_last_beat 62.496 um, eco2_last_beat_rep0 61.380 um,
              eco2_last_beat_rep1 31.564 um, eco2_rlast_match 1.332 um, _07675_ 55.206 um, eco2_read_ok 15.264 um
   ECO route: clknet_leaf_46_core_clk_stub 16.425 um, scan_en_leaf_2162169_stub 16.812 um,
              _06647__stub 8.334 um, _06648__stub 7.398 um
   ECO wiring: rerouted: 9 (_07607_, _07675_, rd_axi_rlast, spare_g01_low, spare_g02_low, spare_g05_low,
               spare_g08_low, spare_g13_low, spare_g19_low), 12 new; clock nets: 352 at the start, 351 with
               their wiring unchanged; stubs: _06647_ (17 segments kept, 19 added), _06648_ (9 kept, 15 added),
               clknet_leaf_46_core_clk (187 kept, 11 added), scan_en_leaf_2162169 (91 kept, 24 added);
               held nets: core_clk_out unchanged; special nets: 3, all unchanged

Layers
------

The router kept to M2 and M3. M2 reaches every cell pin through V1, whose landing pads are drawn on M1, and M3
holds the ``rd_axi_rlast`` pin, so M1, V1, M2, V2 and M3 gain shapes. Release 1.2 had routed ``data_error``'s
output and the tie nets of the used groups partly on M4 and M5, and those nets are routed again, so V3, M4, V4
and M5 lose the shapes of their old wiring and gain none. V5 to V9 and M6 to M9 are unchanged, and the
``[frozen]`` table holds them. The ECO's masks are therefore M1 to M5 and V1 to V4, the upper four of them for
removed shapes alone.

Hold on the new input
---------------------

The AXI inputs needed hold padding in the first full pass. Before the first trial, 1.2's finish gave the
``rd_axi_rresp[1]`` path into ``data_error``, with the same budget and clock, 176.1 ps at SS and 92.3 ps at FF
from the pin to D (hold slack +114.3 and +40.8 ps). The finish of 1.3 reads:

.. list-table:: From the pin to D, the flow's extraction (``eco2_trial2``)
   :header-rows: 1

   * - Path
     - SS, early
     - FF, early
     - Hold slack SS / FF
     - Setup slack SS
   * - ``rd_axi_rlast`` to ``spare_g01_sdfh``
     - 309.8 ps
     - 146.1 ps
     - +228.5 / +97.7 ps
     - +75.1 ps
   * - ``rd_axi_rresp[1]`` to ``data_error``
     - 176.1 ps
     - 92.3 ps
     - +109.3 / +39.2 ps
     - +218.0 ps

``rd_axi_rresp[1]``'s hold slack moved by 5.0 and 1.6 ps with no change to its path: its budget counts from the
register nearest the clock's mean arrival, and that mean moved with the new sink and the leaf's load.

The clock leaf
--------------

``make eco2-leaf`` times every sink of ``clknet_leaf_46_core_clk`` on 1.2's and on 1.3's layout. The stub adds
the pin register's load to the leaf, and the sink whose pin the stub starts from moves most:

.. code-block:: text

   new sinks: spare_g01_sdfh/CLK
   SS max: 32 sinks, largest move +3.39 ps at u_write_master.u_data_skid.main_data[0]$_DFFE_PP_/CLK, mean +2.24 ps
   SS min: 32 sinks, largest move +2.96 ps at u_write_master.u_data_skid.main_data[0]$_DFFE_PP_/CLK, mean +1.95 ps
   FF max: 32 sinks, largest move +2.22 ps at u_write_master.u_data_skid.main_data[0]$_DFFE_PP_/CLK, mean +1.19 ps
   FF min: 32 sinks, largest move +1.98 ps at u_write_master.u_data_skid.main_data[0]$_DFFE_PP_/CLK, mean +1.06 ps
   spare_g01_sdfh/CLK: SS 511.69 ps, FF 289.23 ps; data_error's CLK 509.15 and 286.93 ps (from 506.51, 285.36)

Spares after the change
-----------------------

Twelve spares of six groups are used, and 439 of the spine's 451 are left against the 285 needed. The check
reads reach from the spares left, with ``eco/eco2/spare_reach.txt``, written by ``make spare-allowance`` from
the final layout: 4,881 cells that only a used spare reached, by kind.

.. list-table:: Reach after ECO 2 (``sgm_engine``)
   :header-rows: 1

   * - Kind
     - Used
     - Farthest cell from a spare left
   * - inverter
     - g01, g02 (both of each)
     - 46.39 um
   * - buffer
     - g01, g02, g08, g13
     - 45.80 um
   * - nor2
     - g19
     - 29.75 um
   * - and2, xor2
     - g05
     - 30.58 and 30.32 um
   * - scan flop
     - g01
     - 28.01 um
   * - nand2, or2, aoi, oai
     - none
     - as in 1.2, within 25 um

The cells by the AXI pins between x = 200 and 240 um now reach a spare buffer or inverter only in g00, g04 or
g05, up to 46 um away. A later change there must take them from those groups.

What failed on the way
----------------------

* The first route (``eco2_route0``) gave each stub net the old wiring as special wires of its own, so that no
  shape of the net would count as another's. The old wiring also touches every other sink of the net, whose
  pins stayed on the net, and the router reported 153 violations, 93 of them between a net and its stub. The
  stub net now holds the nearest old pin and the new ones alone, and the old wiring stays the net's.
* The first layout (``eco2_trial1``) padded the input with eight stages through three groups: 445 ps at SS,
  which missed setup by 17.1 ps against the 400 ps budget. The beat count's gate drove 147 um of M2 and M3
  to the compare with a slew of 414.9 ps against the 320 ps limit. Five stages through the two groups nearest
  the pin, and two spare buffers on the way as repeaters, gave the layout above.
* ``frozen`` first failed on M1 to M3, since the table named the layers that change where it names those that
  are held (``eco2_record``), and then on V3, M4, V4 and M5 for the old wiring removed (``eco2_frozen``). It
  passed with V5 to V9 and M6 to M9 held (17 of 17 items).
* With no ``except`` in a scratch copy of the configuration (``eco2_noexcept``), ``clock_tree`` failed on the
  pin register alone, by the name that the table lists:

  .. code-block:: text

     fail clock_tree: 1 changes: spare_g01_sdfh (was on spare_g01_tie.L, is on clkbuf_leaf_46_core_clk.Y)

Release run (``release_1_3``)
-----------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of 9d455ba that stood beside the
working checkout, so that the lock resolved, with an empty ``build/`` (a link to a new folder under
``/var/cache``), and with one CI run beside it. It started at 06:39:07 UTC on 2026-12-22, ended at 09:22:56 UTC,
and every step passed in 163 min 48 s (exit status 0):

.. code-block:: text

   passed  sgm_part to GDS, views and SPEF
   passed  sgm_part_spares to GDS, views and SPEF
   passed  sgm_engine to GDS and SPEF
   passed  sgm_engine_eco2 to GDS and SPEF
   passed  sgm_part_spares sign-off   SIGNOFF PASS sgm_part_spares: 30 passed
   passed  sgm_engine_eco2 sign-off   SIGNOFF PASS sgm_engine_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   passed  checks
   passed  gate-level simulations
   passed  hand-off views

The 1.0 partition's, its spare stage's, the 1.0 top's, ECO 1's and the top spare stage's final DEFs equal
``release_1_2``'s byte for byte, and ECO 2's final DEF equals the trial layout that ``eco2_record`` signed off.
Both sign-off runs passed ``lock`` (LOCK PASS). In ECO 2's run: ``frozen`` 17 of 17 items, ``goals`` 8 of 8,
``record`` 18 of 18, ``drc`` 3 of 3 (337 of 1,681 windows, 5,902 s), ``gatesim`` 24 of 24, ``slack`` 42 of 42,
``mutants`` with survivors 10, 96 and 112. Sign-off's figures: setup +70.4 ps, hold +12.5 ps, power 339.7 mW,
28,427 cells from synthesis, 272,747 um of wire.

The checks, simulations and hand-off on 1.3:

.. code-block:: text

   func-ss: setup WNS 61.3 ps; hold WNS 26.0 ps        func-ff: setup WNS 289.7 ps; hold WNS 12.9 ps
   shift-ss: setup WNS 599.8 ps; hold WNS 32.7 ps      shift-ff: setup WNS 789.1 ps; hold WNS 12.9 ps
   insertion latest 516.8 ps, spread 54.2 ps; exported clock 78.4 ps late
   AXI port registers: 389, late arrival 500.1 to 511.7 ps (SS), 279.8 to 289.2 ps (FF);
     worst AXI input hold +114.9 ps (SS), +25.9 ps (FF)
   SLVT 1.42 % (3,469 of 244,380 cells); both VDD 2.312 % (limit 3.000)
   spare check, partition: PASS; spine: PASS, 12 used, 439 left (285 needed), reach with the allowance:
     inverter 46.38, buffer 45.80, nor2 29.74, and2 30.57, xor2 30.32, scan flop 28.01 um
   ECO wiring (ECO 2): PASS
   leaf arrivals, other sinks of the leaf: SS largest move +3.39 ps (mean +2.24), FF +2.22 ps (mean +1.19);
     pin register CLK 511.69 ps (SS), 289.23 ps (FF)
   new input rd_axi_rlast, pin to D: 309.8 ps (SS), 146.1 ps (FF), against rd_axi_rresp[1] 176.1 and 92.3 ps;
     finish: setup +75.1 ps (SS), hold +228.5 ps (SS), +97.7 ps (FF)
   Scan shift of sgm_engine: 52,879 flops on chains, 196 spare flops apart; bridge_rst_n differs in 0 of 6,652

The hand-off's top spare list marks the twelve used spares. CI (``.ci/run`` with an empty ``HOME``, in a
fresh clone of 9d455ba) passed beside this run in 30 min 3 s: 177 tests passed, and the 4 tests of the gate-level
simulation script that need a built netlist were skipped with that reason, since CI builds no layout (``make
signoff`` runs those simulations). The run's build folder and logs stood on the machine that ran it and are not
kept; the figures above were read from them at the time.

Second release run (``release_1_3_rerun``)
------------------------------------------

The machine of ``release_1_3`` was replaced, and the same command ran again in a fresh clone of 9d455ba with an
empty ``build/``, beside CI's run of 831ed38. It started at 14:14:08 UTC on 2026-12-22 and every step passed
in 83 min 13 s (exit status 0), with SIGNOFF PASS ``sgm_part_spares`` (30 passed) and ``sgm_engine_eco2`` (31
passed; ``lock`` 2 of 2, ``frozen`` 17 of 17, ``goals`` 8 of 8, ``record`` 18 of 18, ``slack`` 42 of 42,
``drc`` 3 of 3 in 2,907 s, ``mutants`` 2 of 2). On its build, with ``scripts/spef_connected.py`` of f5c0cdb
(``make check-eco2-spef``):

.. code-block:: text

   == build/eco2/final/sgm_engine.spef
   SPEF connectivity: 25 nets, 0 split or missing; RESULT: PASS
   == build/signoff/sgm_engine_eco2/parasitics/FF.spef
   SPEF connectivity: 25 nets, 0 split or missing; RESULT: PASS
   == build/signoff/sgm_engine_eco2/parasitics/SS.spef
   SPEF connectivity: 25 nets, 0 split or missing; RESULT: PASS
   == build/signoff/sgm_engine_eco2/parasitics/TT.spef
   SPEF connectivity: 25 nets, 0 split or missing; RESULT: PASS

The clock leaf reads 34 pins in one network of 107 resistors. A copy of the flow's SPEF with the resistor to
the pin register's ``CLK`` taken out failed the check (the leaf in two networks). This run's other figures were
not compared one by one with ``release_1_3``'s.
