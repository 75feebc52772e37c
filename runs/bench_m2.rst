Benches against the surviving mutants
=====================================

We ran the sign-off's ``lock``, ``design``, ``bench`` and ``mutants`` checks on both levels with ``-j 4``,
first on the benches as they stood at 8462851 and then on the new ones (partition bench 52fa00a, engine bench
354494c). Both runs used the RTL of 8462851 and the same mutant draw. Every run of both benches
passes on the RTL.

.. code-block:: text

   sgm_part    PASS  bench        13 of 13 items passed, 106 s
               PASS  mutants      2 of 2 items passed, 381 s
   sgm_engine  PASS  bench        16 of 16 items passed, 472 s
               PASS  mutants      2 of 2 items passed, 1166 s

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level, draw
     - Bar
     - Before
     - After
   * - ``sgm_part``, all modules
     - 26 of 30
     - 27
     - 28
   * - ``sgm_part``, control logic
     - 14 of 20
     - 19
     - 19
   * - ``sgm_engine``, all modules
     - 26 of 30
     - 26
     - 29
   * - ``sgm_engine``, control logic
     - 14 of 20
     - 18
     - 18

The survivors differ from those of the previous record (``bench_m1``), since the draw follows the RTL's text
and the register block changed in 8462851. Before the new tests the partition's survivors were a bit of lane 3 in the winner's minimum without
a group's first disparity, a compare in the row buffer's ``quarter_min``, a compare in the winner's
``group_key`` and the lanes' clock gate. The engine's were the acknowledge's term in PENDING, a bit of the
winner's minimum without a group's last disparity in ``u_part_se``, a bit of the input bound in ``u_part_ne``,
the first stage of the core-reset synchronizer in ``sgm_regs``, the ``next_x`` register in ``u_part_nw`` and
the write master's skid enable. The new tests catch the first of the partition's and the first, second and
fourth of the engine's.

What changed
------------

The case generator has a new kind of surface whose disparity alternates column by column between two
values two apart, such as 63 and 65 or 64 and 62. The best disparity then sits at one end of its group of 16
and the second-best sum lies in the neighbouring group, a few counts above the best, so the winner's minima
of a group without its first or last disparity decide the unique flag. The partition runs it as a new run
``pairs`` (two jobs of three strips, P1, P2 and UNIQ of 2, 20, 24 and 1, 32, 32), and the engine's ``edges``
run has a third job on a 208 x 8 image of such surfaces.

The engine bench also gained these checks:

* ``irq``, a new run. Six short jobs each clear IRQ_STATUS.DONE zero to five ``hclk`` cycles after the last
  write response. The level of ``irq`` just before and just after the write's commit edge shows whether DONE
  came before, with or after the clear, and the bit must survive unless it came before. The run fails if no
  clear meets the setting of DONE. It meets it at a delay of one cycle.
* ``reset``. Before each START-and-pulse case the PLL is moved to FBDIV 8. After the pulse, a STATUS read at
  the second ``hclk`` edge must show CORE_RESET, no RST_N, no PENDING and no BUSY, PLL_CTRL must read
  0x00000A00 and the core clock must be back at 1.000 ns. Six more 0.5 ns pulses follow START by zero to five
  ``hclk`` cycles, so that some land while the core's acknowledge is high, with the same STATUS check.
* ``registers``. The two STATUS reads after a START, at the second and fourth ``hclk`` edge after its commit,
  must show PENDING, since the handshake takes two synchronizer round trips.
* ``first``. A read at the second ``hclk`` edge after ``bridge_rst_n`` rises must still show CORE_RESET.

Bench times
-----------

All runs of a bench together, by the simulator's own wall-clock figures, while other runs used the machine:

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs before
     - Time before
     - Runs after
     - Time after
   * - ``sgm_part``
     - 9
     - 3.1 s
     - 10
     - 3.2 s
   * - ``sgm_engine``
     - 11
     - 11.0 s
     - 12
     - 11.4 s

The engine's longest runs are ``edges`` (1.9 s) and ``workload`` and ``reset`` (1.6 s each).

Survivors
---------

None of the survivors can be seen at the ports, by the reasoning below. The sign-off's proof did not finish
on them in its minute.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason
   * - ``sgm_part`` 23: ``sgm_row_buffer.sv``, ``quarter_min``, bit 0 of lane 13's top-left cost stuck at 1
       where it is the right operand of ``x[i] < x[k]``
     - The compare turns into ``x[i] <= x[1]``, which differs only when the two are equal. Both then win, and
       the OR of two equal values is the same minimum.
   * - ``sgm_part`` 28: ``sgm_winner.sv``, ``group_key``, bit 1 of ``best_quarter[1]`` stuck at 1 where it
       is the left operand of ``x[i] <= x[k]``
     - This changes the compare only if quarter 2 or 3 holds the key one above quarter 1's, that is the same
       sum at the next position. Lane j holds position ``(b - j) mod 16``, so the next position belongs to lane
       j - 1, which is in quarter 0 or 1.
   * - ``sgm_part`` 100: ``sgm_part.sv``, ``u_lane_gate.en`` stuck at 1
     - Every lane register loads in each cycle of the gate's window (``tok_valid[9:5]``), and nothing reads a
       lane output outside it. The extra loads cost power only.
   * - ``sgm_engine`` 10: ``sgm_part_input.sv``, ``occupancy_bound[2]`` inverted, in ``u_part_ne``
     - The bound is only compared with 7, and a five-bit value is at most 7 exactly when its two top bits are
       zero, whatever bit 2 holds.
   * - ``sgm_engine`` 96: ``sgm_part_ctrl.sv``, output of the ``next_x[2]`` flop inverted, in ``u_part_nw``
     - The flop holds by feeding its output back, so with the inversion bit 2 flips in every cycle without a
       load. It is loaded and read only in slot 9 of the ten-cycle pixel slot, so between a load and the next
       read it flips an odd number of times, which the inversion at the read cancels.
   * - ``sgm_engine`` 112: ``sgm_write_master.sv``, the skid's write enable of partition 2 stuck at 1
     - The extra write goes to the free entry, which the next word overwrites before it is read. It would hit
       a held word only with four words in the skid while the burst buffer is full. A partition holds at most
       four results, and they back up only while its buffer is full. After a release the buffer starts empty
       and needs 16 more words at one per ten cycles, by when the backlog has gone, so the skid holds at most
       two words when the buffer fills again.

Checks on altered copies
------------------------

To see the new checks fail, we built the engine bench once more on a copy of ``sgm_regs.sv`` outside the
repository with five alterations, each switched on by its own plusarg, and ran the run that should catch it:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Alteration
     - First failure
   * - The clear of IRQ_STATUS wins over the core's event
     - ``irq``: ``BENCH FAIL 5047.3 ns: DONE lost to a clear 1 cycles after the last response (irq 0 then 0)``
   * - PLL_CTRL's reset and STATUS.RST_N through a plain two-flop synchronizer, CORE_RESET without the
       register side's flag (the design before 8462851)
     - ``reset``: ``rst_n pulse 0: STATUS 00000060 just after the pulse``, then ``register 30 reads 00000800,
       expected 00000a00``
   * - The acknowledge not masked in core reset
     - ``reset``: ``rst_n pulse 0 hclk cycles after START: STATUS 00000052 just after the pulse``
   * - No acknowledge in PENDING (mutant 8)
     - ``registers``: ``STATUS 00000061 in read 1 after START``
   * - CORE_RESET from the register side's flag alone (mutant 25)
     - ``first``: ``STATUS 00000060 at the second hclk edge after the core left reset``

On the unaltered copy the same four runs passed.

Coverage
--------

``signoff --only coverage`` on the new benches (354494c, RTL of 8462851), against 90% of lines and branches:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``sgm_part``
     - 100% (668 of 668)
     - 99.2% (246 of 248)
   * - ``sgm_engine``
     - 100% (1214 of 1214)
     - 99.6% (477 of 479)

The two branches left at both levels are the ``strip_active`` false arms of ``next_row`` and
``next_row_last`` in ``sgm_part_ctrl.sv`` (lines 184 and 185). They sit under ``use_last_col``, which is never
set while no strip is active.

Findings
--------

The benches found no fault in the RTL. The short rst_n pulse and the IRQ_STATUS collision, listed as known
weaknesses before, now pass their checks.

The first engine run on the new bench stopped after its bench check, with no verdict and no error message, and
its repeat is the one reported here. The mutant runs were not repeated in CI, and ``make ci`` was not run for
this record.
