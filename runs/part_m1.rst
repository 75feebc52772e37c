Partition placement and trial clock tree
========================================

Run ``part_m1`` at commit 8d1664b (RTL of a24021c), ``make THREADS=4 part views check-floorplan
equivalence-part early-part`` from an empty ``build/part``, 4 min 42 s.

Synthesis gave 42,383 cells against the plan's 24,000, with 11,300 registers, 16 clock gates and 98.5% RVT
cells (SLVT 0.3%). About 23,000 of the cells are flops and the inverter that follows each one, since the kit's
flops have only an inverted output. The planned size in the specification was corrected from this count, and
neither function was cut nor anything added.

The floorplan came to a core of 161.73 x 194.13 um (aspect 1.20) at 53.5% utilization, with all 148 pins on
the east edge between 81.6 and 114.9 um, and four scan chains of 2,825 flops. The floorplan check passed.
Equivalence of the stitched netlist with the RTL passed, with ``scan_en`` held at 0. The floorplan check
(``scripts/check_floorplan.py``) was seen to fail once, on a copy of the placed DEF with one 256x128 macro
turned to R0, where it reported the macro's pins facing west and exited with 1.

.. code-block:: text

   worst slack max 96.77
   tns max 0.00
   Loop stage A: slack 241.2 ps
   Loop stage B1: slack 170.2 ps
   Loop stage B2: slack 204.8 ps
   Loop stage step: slack 111.9 ps
   Clock tree: 11308 leaves, insertion 190.5 to 202.8 ps, mean 195.8 ps, spread 12.2 ps (budget 230 ps, window 50 ps)
   worst slack max 76.86
   worst slack min -65.91

The worst placed paths are the dot product's last carry-save levels (``u_cost.dot`` to ``u_cost.current_cost``,
+96.8 ps) and the lane sum (+99.2 ps). The left-path loop has room in every stage. The trial tree meets the
230 ps derated share with 27 ps to spare and a 12 ps spread. An earlier run of the same flow built the tree
from LVT buffers and reached 216 to 239 ps, over the budget at its late end, so the tree now uses SLVT
buffers. Hold at the slow corner after the tree is -65.9 ps, before any hold repair, which comes with routing.

Not run here: hold repair, routing, the fast corner, and the shift mode's timing.
