Release 1.4: six repairs, and the top laid out again with the PLL 48 um wide
============================================================================

Release 1.3 had six faults that releases 1.0 to 1.2 share: three at the engine's ports (a write that
``hresetn`` cuts short still took effect, a START followed by ``hresetn`` could run a job from the default
registers, and IRQ_STATUS.ERR was set only by a job's first error), one after a short ``rst_n`` pulse (the spine
ran two edges before the partitions and took their stale outputs), one in what ``rst_n`` did to the PLL (it
returned PLL_CTRL to its default and moved the setup pins of a running PLL), and two in the constraints and
views (``bridge_rst_n`` had only a delay bound, and the PLL was drawn 36 um wide and 48 um tall against the
requirements' 48 x 36 um). The PLL's outline moves the spine's corridors, so release 1.4 is a new layout of the
top rather than an ECO: the repaired RTL is synthesized and laid out by the top's flow, the top's spare stage runs
on that layout, and the partition of release 1.2 is kept.

The RTL and bench changes are patches, ``eco/release14/rtl.patch`` and ``tb.patch``, applied after ECO 1's and ECO
2's (``make release14-sources``). The partition's RTL does not change.

Repairs
-------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Repair
   * - A write whose data phase ``hresetn`` cuts short took effect
     - ``sgm_regs`` committed a write at the end of its wait state, one edge before the transfer completed
     - The wait state still decides the ERROR response. The write is committed at the edge that ends the data
       phase, only with ``hresetn`` high, and a read in that cycle sees the written value through next-state
       values
   * - START then ``hresetn`` ran a job from the default registers
     - ``hresetn`` reset the job registers and the handshake while the core could still take the request and
       copy them
     - A request copy of the ten job registers, loaded only by an accepted START, is what the core copies.
       ``hresetn`` touches neither the copy nor the handshake, whose halves the core reset alone clears. The
       core no longer watches ``fabric_up``
   * - IRQ_STATUS.ERR only for a job's first error
     - the event was the rising edge of the synchronized sticky error flag
     - A four-phase pulse handshake per error, with a waiting flag for errors that meet a busy handshake. The
       sticky flag still gives STATUS.AXI_ERR
   * - Stale outputs after a short ``rst_n`` pulse
     - the spine used the core reset directly and the partitions through two registers, so after a pulse with
       no edge inside the spine ran from E3 and the partitions were reset at E3 and E4
     - The spine's units and the register side's view of the core take ``spine_rst_n``, the core reset ANDed
       with its two delayed copies, which rises with the partitions' reset
   * - ``rst_n`` moved the PLL's setup pins
     - PLL_CTRL was reset through its own synchronizer on every ``rst_n``
     - ``rst_n`` alone and lost lock keep PLL_CTRL. A chip reset (both resets low) holds the PLL powered down
       from its start and restores PLL_CTRL in steps: PWRDN, then FBDIV, then PWRDN cleared after the reset.
       Test mode holds the PLL powered down with FBDIV at 10
   * - ``bridge_rst_n`` untimed against the bridge, and the PLL's outline
     - a bare ``set_max_delay 1000 -to bridge_rst_n``, and ``views/sgm_pll_views.py`` drew the PLL tall
     - ``bridge_rst_n`` is an AXI output in the functional SDC, against ``core_clk``'s mean arrival and
       ``bridge_clk``. The PLL is 48 um wide and 36 um tall, the spine stays 76 um wide, and each corridor has
       6 um of rows beside the halo

The first version of the PLL repair kept the pins combinational on PLL_CTRL alone. The ``pll`` run, with the
probe of the PLL's pins, then failed on the repaired RTL: at the exit from test mode, with both resets low, the
pins went from the bypass values (PWRDN 0, FBDIV 10) to what the scan chains had left in PLL_CTRL in the same
instant ("PLL fbdiv moved from 10 to 7 with pwrdn 1"). The chip reset now holds ``pwrdn`` high from its start,
and test mode holds the PLL powered down, so FBDIV changes only while it is down. The ``pll_pins`` run's order
check was made to accept ``pwrdn`` rising at the instant both resets fall, as the interface now states.

Bench
-----

Six runs, chained by ``+then=`` after existing runs so that the configuration keeps twelve, each reproduce one
input of the faults. ``make release14-bench-old`` runs them on 1.3's RTL (``build/eco2/src``, made by ``make
eco2-sources`` at 4e54079) and ``make release14-bench-new`` on 1.4's, with the probes of
``tb/sgm_engine_probes.sv`` (the PLL's pins, partition 0's row credit), which sign-off's bench may not have.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives and checks
     - 1.3's RTL
     - 1.4's RTL
   * - ``write_edge``
     - START and a PWRDN write cut short by ``hresetn`` at FBDIV 10 and 2, reads in a write's last cycle
     - BENCH FAIL, 58 errors ("read burst 00040000 with no job started")
     - BENCH PASS
   * - ``start_hreset``
     - START then ``hresetn`` at the first to third edge after it, eleven FBDIV and edge cases
     - BENCH FAIL, 42 errors ("read burst 00000000 outside the images")
     - BENCH PASS
   * - ``error_again``
     - SLVERR on write responses 1 and 10 with ERR cleared between, and the same on the read side
     - BENCH FAIL, 6 errors ("no ERR interrupt after SLVERR on the tenth write response")
     - BENCH PASS
   * - ``short_pulse``
     - ``rst_n`` pulses of 20 to 900 ps with no core edge inside, with 16 write bursts waiting, 20 cases
     - BENCH FAIL, 99 errors (an AW and four W beats after the pulse in 10 of 20)
     - BENCH PASS
   * - ``credit_pulse``
     - a 300 ps pulse placed so that a row credit is registered at the second edge after it, then a job
     - BENCH FAIL, 12 errors ("map row 2, column 49")
     - BENCH PASS
   * - ``pll_pins``
     - ``rst_n`` and lost lock at FBDIV 8, with and without PWRDN, and both resets, with a monitor of the pins
     - BENCH FAIL, 14 errors ("PLL fbdiv moved from 8 to 10 with pwrdn 0")
     - BENCH PASS

Four existing runs changed with the interface: ``reset`` and ``pll`` expect ``rst_n`` to keep FBDIV 8 and both
resets to restore it, ``irq`` samples ``irq`` one edge later since a clear takes effect at the end of its data
phase, and the PLL setup helper powers down at the present FBDIV. These three runs therefore fail on 1.3 as
well. Every run also checks that the core clock keeps its period while ``bridge_rst_n`` and ``test_mode`` stand
still. The ``pll`` run with the probes passes on 1.4's RTL.

``make release14-bench-gate-new`` ran the six runs with the probes on the final netlists of ``trial_1_4`` (top
and partition) and all passed. On 1.3's side the gate-level runs took 1.3's synthesized netlist, since 1.3's final
netlist is not built from this tree. In sign-off the twelve runs, with the six new ones behind ``+then=``, pass on
the RTL, on the synthesized netlist and on the final netlist (``bench`` and ``gatesim``), and coverage holds.

Sign-off's mutants on 1.4's sources leave four survivors. 10, 96 and 111 are those of earlier releases (111 is the
112 of earlier draws, the skid's write enable of partition 2 stuck at 1), argued equivalent in
``runs/bench_m2.rst``. 97 is new: ``take`` inverted as the load condition of the shadow copy of RIGHT_BASE, which
then loads in every cycle but the take. The request copy changes only at an accepted START, which needs no request
and no acknowledge pending and so no job, and the core takes the request two or more cycles after that START's
edge, so the mutant has loaded the same value before the take and keeps loading it through the job. Nothing reads
the shadow copy outside a job, so the mutant is equivalent.

Layout
------

The PLL's views are written by ``views/sgm_pll_views.py`` 48 um wide and 36 um tall, with the signal pins on
M5 tracks along the north edge (``clk_out`` on the track nearest the middle) and the supply pins on M9 at the
north edge, moved out to the ends of the wider body. The Liberty files did not change. ``flow/top/settings.tcl``
sets ``corridor_width`` to 6 um, so the floorplan's spine, the keep-out plus two corridors, stays 76 um and the die
408.1 x 408.9 um. No other top script needed a change for the outline, since each reads the PLL and the corridors
from the database.

Three things failed on the way:

* The top's first spare edit on the new outline stopped: "the cell at (236.412, 123.795) stays 26.2 um from any
  group". The partitions' tap halo takes 2.16 um of each 6 um corridor, so the corridor rows are 3.8 um wide, and
  the planner took no row piece under 5 um. It now takes pieces from 3 um at the top (``spare_narrowest``), and a
  group stands in each corridor. The partition's plan came out the same byte for byte.
* The first sign-off of the repaired top failed ``electrical:port_buffers`` on ``ahb_haddr[0]``, ``[1]``,
  ``ahb_hsize[0]``, ``[2]`` and ``rst_n``: the repair had removed their port buffers, whose only load was then
  one gate, and left the ports on logic. The layout on 1.3's netlist had kept them by chance. Every port's buffer
  is now dont_touch before the repair.
* The bump map's rule left out only core bumps whose pads overlap a ``VDDPLL`` pad. Over the wider PLL's pins
  none overlapped, but pads came within 0.95 um of each other. A core bump is now left out when its pad comes
  closer to a ``VDDPLL`` pad than the map's own pads come to each other (9 um), which drops ``VDD`` at (175, 175)
  and (225, 175) and ``VSS`` at (200, 150) and (250, 150).

The new outline costs no timing by itself. On 1.3's netlist and 1.4's constraints, the layout with the new
outline signed off at +58.9 ps setup (SS) and +12.6 ps hold (FF), and 1.3's scripts with the old outline at
+58.4 and +12.6 ps (scratch runs of the working build, not records of their own). The drop from 1.3's +70.4 ps
comes from the netlist and the constraints: ``bridge_rst_n``'s new output budget, and the spine's reset, now the
core reset ANDed with two delayed copies, which the AXI valid gating and every spine unit see.

.. list-table:: Top of 1.3 and of 1.4 (``trial_1_4``, the build inputs of 943c15d)
   :header-rows: 1

   * - Figure
     - 1.3 (``release_1_3``)
     - 1.4 (``trial_1_4``)
   * - PLL, keep-out
     - 36 x 48 um at (186.048, 105.84), 52 x 64 um
     - 48 x 36 um at (180.048, 107.808), 64 x 52 um
   * - Corridor rows beside the keep-out
     - 12 um
     - 6 um (3.8 um of rows beside the partitions' tap halo)
   * - Cells at synthesis (spine)
     - 28,427
     - 28,979
   * - Flow's finish, setup SS / hold FF
     - +61.3 / +12.9 ps
     - +55.4 / +12.9 ps
   * - Sign-off, setup SS / hold FF
     - +70.4 / +12.5 ps
     - +64.4 / +12.5 ps
   * - Flat timing func-ss setup / hold
     - +61.3 / +26.0 ps
     - +55.4 / +20.9 ps
   * - Latest leaf, spread, exported clock
     - 516.8, 54.2, 78.4 ps
     - 526.5, 58.8, 78.7 ps
   * - AXI port registers against the bridge's edge (SS)
     - 500.1 to 511.7 against 538.4 ps
     - 509.3 to 524.5 against 538.6 ps
   * - ``bridge_rst_n``'s release against ``bridge_clk`` (flat timing)
     - not timed (delay bound only)
     - setup +306.0 ps and hold +140.6 ps at SS, +447.2 and +48.3 ps at FF
   * - Spares in the spine, worst reach
     - 451 in 41 groups, 20.53 um (1.2)
     - 451 in 41 groups, 20.78 um over 35,258 cells


Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a clean clone of 1d946be beside the working checkout,
with an empty build folder, from 04:25:32 to 05:37:28 UTC, and every step passed in 71 min 56 s (exit 0).

.. code-block:: text

   PASS  lock         2 of 2 items passed          (both levels)
   SIGNOFF PASS sgm_part_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2820 s   (the top)
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sgm_engine_r14: 31 passed; not applicable: antenna, rebuilt, faults

The layouts equal the trial's byte for byte (partition, its spare stage, the top and its spare stage), so every
figure of ``trial_1_4`` above holds for the release. From its checks and simulations: flat timing func-ss +55.4 /
+20.9 ps, func-ff +318.2 / +12.9 ps, shift-ss +620.8 / +34.2 ps, shift-ff +804.5 / +12.9 ps; latest leaf 526.5 ps,
spread 58.8 ps, exported clock 78.7 ps; 389 AXI port registers at 509.3 to 524.5 ps against the bridge's edge at
538.6 ps (SS); drop split partition 0.96%, top 1.36% (VDD) and 1.82% (VSS), both levels 2.31%, PLL rail 0.54%;
SLVT 1.33%; spare reach 19.13 um (partition) and 20.78 um (spine); scan shift 9 chains and 53,054 scan flops at
the top, 197 spare flops apart, ``bridge_rst_n`` following ``rst_n`` in test mode in 6,652 of 6,652 checks; no
control output unknown after reset, ``bridge_rst_n`` rising at 697.25 ns after a chip reset of 200 ns.

Before the release run, the top's whole sign-off of the working build (``--record``) passed every check but
``levels``, since the partition then had no whole run of its own, and read 13.07 mW of power, the spine's alone.
After the partition's whole run, a run of ``power`` and ``levels`` with ``--record`` renewed it to 339.88 mW,
which the release's ``record`` then matched.

Not checked
-----------

* The probes run only in ``make release14-bench-*``. The ``pll_pins`` run's check that a PLL_CTRL write during a
  one-edge chip reset gets ERROR is judged there and not in sign-off's bench.
* No simulation carries delays, so ``pwrdn``'s logic of both resets and ``test_mode`` is shown free of glitches
  by its logic alone.
* No FBDIV value is refused (design review V8).
* 1.3's final netlist was not rebuilt, so the six runs' failures on 1.3 were seen on its RTL and its synthesized
  netlist.
