Top placement, first run
========================

Run ``top_m1_first`` at commit c082008, the top's flow through detailed placement with the partitions as
abstracts from the trial tree of :doc:`part_m1`'s flow, and without the scan swap.

.. code-block:: text

   worst slack max -1222.94
   worst slack min -21.71
   tns max -1252.60

The core clock itself was at -16.8 ps, on adder chains in the read master, write master and normalizer. The
-1,223 ps was the bound on the ``hresetn`` crossing. The core's synchronizer sampled the ``hresetn`` port
directly, and with the port timed like an AHB input (2.2 ns on ``hclk``) the 1 ns bound on crossings
includes that external delay and cannot be met by any layout.

The RTL was changed so that the core's copy of ``hresetn`` comes from an ``hclk`` register (commit a673f72),
which leaves the crossing between two registers. A trial global route of this placement had no overflow.
