Benches, mutants and CI
=======================

The sign-off command's source checks, run by ``make -k -j 3 THREADS=4 ci`` from ``.ci/run`` in a fresh clone
of commit ed8644a (27 min 20 s, with other runs sharing the machine). Every check of the run passed.

.. code-block:: text

   sgm_part    PASS  bench        12 of 12 items passed, 83 s
               PASS  mutants      2 of 2 items passed, 720 s
   sgm_engine  PASS  bench        15 of 15 items passed, 801 s
               figures: bench_engine_mpx_per_s=300 bench_cycles=16057
               PASS  mutants      2 of 2 items passed, 1634 s
   41 passed in 2.58s                       (the model's tests)
   floorplan check: PASS
   sgm_part early:   lock, placement, exceptions, constrained, sdc passed
   sgm_engine early: lock, exceptions, constrained, sdc passed (on the synthesized netlist)

The engine bench's time is mostly the simulator's build of the four partitions, which the runs then share. The
partition's workload run measured ``FIGURE tile_mpx_per_s 100.0``.

The mutant draws caught 27 of 30 and 19 of 20 in the partition, and 26 of 30 and 18 of 20 in the engine,
against bars of 26 and 14. The survivors, and our reading of each, which is reasoning and not a proof:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivor
     - Reading
   * - ``sgm_part.sv``: ``u_lane_gate.en`` stuck at 1
     - the lanes' clock gate saves power only, as far as we can see
   * - ``sgm_part_ctrl.sv``: ``next_x[2]`` inverted
     - pixels start an even number of cycles apart, so the bit's effect cancels at the ports
   * - ``sgm_write_master.sv``: the skid's write enable stuck at 1
     - changes only a skid entry that is written while the skid is full, which no run reaches
   * - ``sgm_winner.sv``: bits of the quarter keys (``no_first_quarter``, ``group_key``, ``no_last_quarter``)
     - the lane rotation never brings another quarter close enough for the changed bit to decide; not yet shown
       to be unreachable
   * - ``sgm_row_buffer.sv``: a bit into ``quarter_min``
     - not yet analysed
   * - ``sgm_part_input.sv``: ``occupancy_bound[2]`` inverted, in ``u_part_ne``
     - the engine bench rarely backs up a partition's input far enough for the bound to matter
   * - ``sgm_job_ctrl.sv``: ``request_low_seen`` inverted
     - the register side now always drops a request on a core reset of any width, so this second guard does not
       show at the ports
   * - ``sgm_regs.sv``: ``ack_seen`` with the core-reset term stuck
     - needs a core reset to land while the acknowledge is high, which no run times

These survivors are open for better tests.

After that run, the engine's ``pll`` run gained ``hresetn`` alone in the middle of a job at FBDIV 8, for the
second review's case of a fabric reset moving the PLL setup (the design review record, S3). The bench then
passed on the RTL (``signoff --only design,bench``, 15 of 15, 313 s). On a copy whose PLL_CTRL was also reset by
``hresetn``, the same run failed in the simulator with ``BENCH FAIL 2368.0 ns: core clock period 1.000 ns after
hresetn at FBDIV 8, expected 1.250``.

Coverage was also run once on each level (``signoff --only coverage``): the partition (RTL of a24021c, bench
of 4b8e13b) reached 100% of lines and 99.2% of branches, and the engine at 959122d 100% and 99.6%, against the
90% that RTL freeze asks for.
