Top placement with scan flops
=============================

Runs ``top_m1`` at commits 75607a5 (no scan swap), 7d079d0 (scan swap after the floorplan) and 4b8e13b (spine
RTL with the fixes below), each
``make THREADS=4 synth-top top top-image top-ir-estimate early-top-placed`` from an empty ``build/top``,
about 4 min each, with the partition's views from :doc:`part_m1`.

The spine synthesized to 28,206 cells against the plan's 16,000, with 7,527 registers, 25 clock gates and
1.9% SLVT. The die is 408.1 x 408.9 um, since the partitions came out at 163.89 x 196.29 um. The early
sign-off passed lock, placement (taps), sdc, constrained and exceptions in both modes.

.. code-block:: text

   75607a5   worst slack max 43.33    worst slack min -22.14   tns max 0.00
   7d079d0   worst slack max -39.39   worst slack min -7.47    tns max -39.39
   4b8e13b   worst slack max 32.98    worst slack min -6.29    tns max 0.00

The scan flops cost the spine's longest path about 80 ps. The one failing endpoint is
``u_read_master.queue_count[5]``, a 24-level path from ``queue_head`` through the burst queue's occupancy
count and its adder. It missed by less than 50 ps, and the RTL took it anyway. The first two burst-queue entries
became registers and the count a select between count + 1 and count - 1 (commit c76983a). The same round gave
the read-address skid a single-load ready (5d19b62) and split the normalizer's leading-one register four ways
(35a510e). The placed worst path is then +33.0 ps, on the normalizer's first sum (``u_normalizer.g_pixel[1].sum_1``),
and the spine has 28,386 cells. Hold before the tree is -6.3 ps on AXI inputs.

The drop estimate from the assumed bumps (50 um pitch, 16 um pads, the plan's 57 mW per partition) read
0.39% on ``VDD``, 0.88% on ``VSS`` and 0.08% on ``VDDPLL`` (at 4b8e13b; the PLL's Liberty no longer carried
its 3 mW, see commit 75607a5), against the top's 2% share. These are estimates before the tree,
routing and a simulated workload.
