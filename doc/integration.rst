Seosan-SGM integration notes
============================

Seosan-SGM is delivered as one hardened block, ``sgm_engine``, with the four partitions and the PLL placed inside
it. This note lists what the SoC must provide or respect around it. The ports and registers are specified in
:doc:`interface`, and the sizes and budgets in :doc:`plan`.

Placement and ports
-------------------

Every port is on the south edge, grouped by interface, and faces the NoC bridge. Signals use metal up to M7, and
``VDD`` and ``VSS`` come in on M8 and M9 straps. The PLL rail ``VDDPLL`` is fed from two dedicated bumps north
of the PLL and must not be joined to ``VDD``. No routing may cross the PLL's body.

Clocks
------

``core_clk`` is made by the PLL from the 100 MHz ``ref_clk`` and forwarded on ``core_clk_out``, which reaches its
port within 120 ps of the PLL output. The bridge must clock its AXI flops from ``core_clk_out``. Our AXI port
registers are timed against the bridge's flops taken 460 ps down the bridge's tree from that port at the slow
corner, and 330 ps and 260 ps at the typical and fast corners, which is how our own tree scales (0.72 and 0.56 of
its slow-corner delay). A bridge whose tree differs from these by more than a few tens of picoseconds at any
corner needs the AXI budgets redone. In particular a tree that kept 460 ps at the fast corner would fail hold on
our AXI outputs there by up to about 200 ps, and the delay that would mend it does not fit the outputs' setup
budget at the slow corner. ``hclk`` is the fabric's
250 MHz clock and is asynchronous to ``core_clk``.

Resets
------

``rst_n`` resets the core, and ``hresetn`` the register block. ``bridge_rst_n`` is the core reset after its
synchronizer. The bridge's AXI ports must be reset with it, so that a burst cut short by a core reset is dropped
on both sides. ``hresetn`` must be released synchronously to ``hclk``.

Memory
------

The capture path must keep two stack buffers for each image and point a job at one pair while it fills the other
(:doc:`interface`, section Memory formats). Read latency up to 256 cycles is covered at full rate by the 32
outstanding bursts. Every burst is aligned to its size, so the bridge never splits one.

Test
----

``test_mode`` may change only while ``rst_n`` and ``hresetn`` are both low. In test mode the PLL is in bypass, so
``core_clk`` is ``ref_clk``, and scan shift runs at 100 MHz on both clocks.
