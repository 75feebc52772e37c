Seosan-SGM interface
====================

Seosan-SGM is seen from outside through four ports: a 256-bit AXI4 read master that fetches the two images,
a 64-bit AXI4 write master that stores the disparity map, a 32-bit AHB-Lite slave for the registers, and the
clock and reset pins. This document gives what is seen at those ports and registers, and at the ports of the
hardened partition ``sgm_part``, fully enough to verify the design from. The arithmetic that turns images into
disparities is given in the plan (:doc:`plan`, section Arithmetic).

The document describes release 1.4. Release 1.4 is release 1.3 with six faults repaired: a write takes effect only
when its transfer completes, the core takes a job with the values written before START whatever ``hresetn`` does,
every read or write error sets IRQ_STATUS.ERR, the spine stays in reset until the partitions leave it, a core reset
leaves the PLL as software set it, and ``bridge_rst_n`` is released in a known cycle of the bridge's clock. Release
1.3 reads ``rd_axi_rlast`` and takes a read beat whose flag disagrees with the master's own count of the burst for
a read error, where releases 1.0 to 1.2 never read the flag. Releases 1.1 to 1.4 differ from release 1.0 in
``bridge_rst_n`` while ``test_mode`` is high. Release 1.2 added spare cells only and behaves as release 1.1. What
releases 1.0 to 1.3 do where 1.4 repaired them is given in their documents at commit 4e54079.

Memory formats
--------------

Each image is kept in memory as pixel stacks of eight bytes, one per projector pattern. Byte k of a stack holds
the newest pattern whose index is k modulo 8. A new pattern overwrites one byte of every stack, so a zero-mean
dot product over the stack needs no reordering. Pixel x of row y lies at ``base + y * IN_STRIDE + 8 * x``.

Capture must never write a buffer that a job is reading. The SoC keeps two stack buffers for each image, points a
job at one pair, and brings the other pair up to date with every pattern that it missed before the next job uses
it. A job that reads stacks while capture overwrites them compares different patterns in one position, and its
disparities are undefined.

The result map holds one 16-bit word per pixel, ``{unique, cost[7:0], disparity[6:0]}``, at
``OUT_BASE + y * OUT_STRIDE + 2 * x``. Only columns 0 to ``WIDTH - 1`` and rows 0 to ``HEIGHT - 1`` are written.
Within a 64-bit write beat, pixel x + i is in bits ``16i + 15`` to ``16i``.

Image geometry
--------------

``WIDTH`` is a multiple of 16 from 64 to 4080 and ``HEIGHT`` is 1 to 4095. The image is processed in vertical
strips of 64 tile columns. Strip s starts at image column ``X0 = 48 s`` and owns columns ``X0 + 16`` to
``X0 + 63``, except strip 0, which owns columns 0 to 63. The last strip is the first whose tile reaches column
``WIDTH - 1``, so there are ``ceil((WIDTH - 64) / 48) + 1`` strips, 51 for a width of 2448. The owned columns of
the last strip end at ``WIDTH - 1``. Strip s runs on partition ``s mod 4``.

Ports of ``sgm_engine``
-----------------------

All ports are on the south edge of the block. AXI outputs are registered and AXI inputs go straight into
registers, except the ready inputs, which select between a register and its skid copy.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ref_clk``
     - in
     - 1
     - 100 MHz PLL reference. In test mode the PLL bypasses it to ``core_clk``.
   * - ``core_clk_out``
     - out
     - 1
     - ``core_clk`` forwarded to the bridge on its own buffer chain.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous. Released to the core through a synchronizer.
   * - ``bridge_rst_n``
     - out
     - 1
     - The synchronized core reset, and from release 1.1 also low while ``rst_n`` is low. The SoC resets the
       bridge's AXI ports with it. It falls at once and rises on a ``core_clk`` edge, timed as an AXI output, so the
       bridge leaves reset at its next edge (section Resets). In test mode it follows ``rst_n`` (release 1.1) or
       stays high (release 1.0).
   * - ``hclk``
     - in
     - 1
     - 250 MHz fabric clock of the AHB-Lite slave, asynchronous to ``core_clk``.
   * - ``hresetn``
     - in
     - 1
     - Fabric reset, active low, released synchronously to ``hclk`` by the fabric.
   * - ``irq``
     - out
     - 1
     - Interrupt, active high, on ``hclk``.
   * - ``test_mode``
     - in
     - 1
     - Holds the PLL in bypass, powered down with FBDIV at 10, and releases the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Opens every clock gate.
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9
     - Scan chains 0 to 7 on ``core_clk``, chain 8 on ``hclk``.

.. list-table:: AXI4 read master (``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rd_axi_arvalid``, ``rd_axi_arready``
     - out, in
     - 1
     - Read address handshake.
   * - ``rd_axi_araddr``
     - out
     - 32
     - Burst address, always 128-byte aligned.
   * - ``rd_axi_arlen``, ``rd_axi_arsize``, ``rd_axi_arburst``
     - out
     - 8, 3, 2
     - Always 3 (four beats), 5 (32 bytes) and INCR.
   * - ``rd_axi_rvalid``, ``rd_axi_rready``
     - in, out
     - 1
     - Read data handshake.
   * - ``rd_axi_rdata``
     - in
     - 256
     - Four pixel stacks, pixel x + i in bytes ``8i + 7`` to ``8i``.
   * - ``rd_axi_rresp``, ``rd_axi_rlast``
     - in
     - 2, 1
     - Response and last beat. Only bit 1 of the response is read (SLVERR or DECERR). The master counts its
       own four beats, and from release 1.3 checks ``rd_axi_rlast`` against that count (section AXI read
       master). Releases 1.0 to 1.2 do not read ``rd_axi_rlast``.

.. list-table:: AXI4 write master (``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``wr_axi_awvalid``, ``wr_axi_awready``
     - out, in
     - 1
     - Write address handshake.
   * - ``wr_axi_awaddr``
     - out
     - 32
     - Burst address, always 32-byte aligned.
   * - ``wr_axi_awlen``, ``wr_axi_awsize``, ``wr_axi_awburst``
     - out
     - 8, 3, 2
     - Always 3 (four beats), 3 (8 bytes) and INCR.
   * - ``wr_axi_wvalid``, ``wr_axi_wready``
     - out, in
     - 1
     - Write data handshake.
   * - ``wr_axi_wdata``, ``wr_axi_wstrb``, ``wr_axi_wlast``
     - out
     - 64, 8, 1
     - Four result words. Every strobe is set, since owned column ranges are aligned multiples of 16 pixels.
   * - ``wr_axi_bvalid``, ``wr_axi_bready``, ``wr_axi_bresp``
     - in, out, in
     - 1, 1, 2
     - Write response. Only bit 1 of the response is read (SLVERR or DECERR).

.. list-table:: AHB-Lite slave (``hclk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``, ``ahb_hready``
     - in
     - 1
     - Slave select and the bus's ready.
   * - ``ahb_haddr``
     - in
     - 8
     - Byte address within the register block.
   * - ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``
     - in
     - 2, 1, 3
     - Transfer type, direction and size. Only word transfers are accepted. Bit 0 of ``ahb_htrans`` is
       not read, so SEQ is taken as NONSEQ.
   * - ``ahb_hwdata``, ``ahb_hrdata``
     - in, out
     - 32
     - Write and read data.
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - Slave ready and ERROR response.

AXI read master
---------------

For each row of a strip the read master fetches 16 bursts of 16 pixels: the right image's columns ``X0 - 128`` to
``X0 + 63`` (words 0 to 11), then the left image's columns ``X0`` to ``X0 + 63`` (words 12 to 15). A burst
whose columns lie wholly outside 0 to ``WIDTH - 1`` is never issued. Its eight stream beats are sent as zeros in
its place, so every row slot in a partition receives exactly 16 words. Bursts go to the four partitions in round
robin, and a partition's bursts are issued only for a row slot that it has freed (a row-slot credit). Up to 32
bursts may be outstanding at once, to cover a read latency of up to 256 cycles. The rate is met at a latency of 200
cycles (:doc:`plan`, section Throughput). An address is issued at most every second cycle, against the one every 6.6 cycles that the rate
needs. Data returns in order, since every burst uses ID 0. When the stream FIFO
of the partition that owns the next beat is full, ``rd_axi_rready`` is held low.

A read response of SLVERR or DECERR sets ``STATUS.AXI_ERR`` and ``IRQ_STATUS.ERR``. The data beat is used as it
came and the job runs to its end, so the map is complete but undefined where the bad data reached.

The master counts the four beats of each burst itself and never resynchronizes on ``rd_axi_rlast``. From
release 1.3 a read data beat whose ``rd_axi_rlast`` disagrees with that count, high on beats 0 to 2 of its burst
or low on beat 3, is a read error as well, with the same flags as SLVERR or DECERR. The zero beats of a burst that
is not issued are not judged. What follows depends on the fault:

.. list-table:: Bursts whose ``rd_axi_rlast`` disagrees with the count (release 1.3)
   :header-rows: 1

   * - Burst
     - Error raised on
     - Then
   * - Four beats, the flag on the wrong beat or missing
     - each beat whose flag is wrong
     - The beats are used as they came and the job runs to its end with DONE. The map is undefined where the
       burst reached.
   * - Three beats, ``rd_axi_rlast`` on the third
     - the third beat
     - The count stays one beat behind from there, so the job waits for a beat that never comes. BUSY stays
       high, DONE never comes, and writes to PLL_CTRL get ERROR.
   * - Five beats, ``rd_axi_rlast`` on the fifth
     - the fourth beat (beat 3, flag low)
     - The fifth beat is left on the bus, and is taken as the first beat of the next burst or the next job.

In the last two cases the error interrupt is the signal, and pulsing ``rst_n`` is the recovery. It resets the core
and, through ``bridge_rst_n``, the bridge's AXI ports, which drops the beat left on the bus. The next job then
runs as usual. Releases 1.0 to 1.2 do not read ``rd_axi_rlast``: a burst of the wrong length goes unflagged there,
with the same hang or carried beat, and a flag alone on the wrong beat has no effect.

AXI write master
----------------

The write master takes each partition's results in strip and row order, drops the columns that the strip does not
own, packs four results to a beat and writes bursts of four beats (16 pixels). An address is issued before its
data, and at most 16 bursts, counted from the address handshake, may wait for their responses. Address and data
channels are independent, so the first data beat can meet its address in the same cycle. A job is done when every
write response has arrived and the partitions have finished the last strip's tile columns beyond the image, whose
results are dropped, so ``STATUS.DONE`` and ``IRQ_STATUS.DONE`` are set up to 320 core cycles after the last write
response (164 cycles in a 240 x 3 job whose last strip owns 32 columns). A write response of SLVERR or DECERR sets
``STATUS.AXI_ERR`` and ``IRQ_STATUS.ERR`` and the job goes on.

Registers
---------

The registers are 32-bit, on ``hclk``, and take only word transfers (``ahb_hsize`` = 2) at word addresses. Any
other transfer, a read of CTRL, a write to STATUS or ID, or an address not in the table gets an ERROR response and
changes nothing. Reads take no wait state. Writes take one wait state, in which the data is checked. A refused
write gets the two-cycle ERROR response after its wait state. An accepted write takes effect at the ``hclk`` edge
that ends its data phase, the one at which ``ahb_hreadyout`` is high after the wait state, and only if ``hresetn``
is high at that edge, so a write whose transfer ``hresetn`` cuts short changes nothing. A read whose address phase
is in that last cycle of a write returns the value after the write. Reserved bits read as zero.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - W
     - 0
     - bit 0 START: writing 1 starts a job with the job registers as they are now
   * - 0x04
     - STATUS
     - R
     - --
     - bit 0 BUSY, bit 1 PENDING (start handshake under way), bit 2 DONE (last job ended), bit 3 AXI_ERR (last job
       saw an error response), bit 4 CORE_RESET (core in reset), bit 5 RST_N (``rst_n`` pin), bit 6 LOCK (PLL
       lock)
   * - 0x08
     - IRQ_EN
     - RW
     - 0
     - bit 0 DONE, bit 1 ERR
   * - 0x0C
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 DONE, bit 1 ERR: set by the core (ERR by every read or write error), cleared by writing 1
   * - 0x10
     - LEFT_BASE
     - RW
     - 0
     - left image base, bits 6 to 0 read as 0
   * - 0x14
     - RIGHT_BASE
     - RW
     - 0
     - right image base, bits 6 to 0 read as 0
   * - 0x18
     - IN_STRIDE
     - RW
     - 0
     - bytes per image row, bits 6 to 0 read as 0
   * - 0x1C
     - OUT_BASE
     - RW
     - 0
     - result base, bits 4 to 0 read as 0
   * - 0x20
     - OUT_STRIDE
     - RW
     - 0
     - bytes per result row, bits 4 to 0 read as 0
   * - 0x24
     - SIZE
     - RW
     - 0x00010040
     - bits 11 to 0 WIDTH (bits 3 to 0 read as 0), bits 27 to 16 HEIGHT
   * - 0x28
     - PARAM
     - RW
     - 0x00082004
     - bits 4 to 0 P1, bits 13 to 8 P2, bits 23 to 16 UNIQ (uniqueness margin)
   * - 0x30
     - PLL_CTRL
     - RW
     - 0x00000A00
     - bit 0 PWRDN, bits 14 to 8 FBDIV (feedback divider, 10 for 1.0 GHz)
   * - 0x3C
     - ID
     - R
     - 0x53474D31
     - constant

A write to CTRL with START set, or to any of LEFT_BASE to PARAM, gets ERROR while the core is in reset, a job runs,
or a start handshake is pending (``STATUS.CORE_RESET``, ``BUSY`` or ``PENDING``). A write to SIZE whose WIDTH is
under 64 or whose HEIGHT is 0 gets ERROR, and so does a write to PARAM whose P2 is above 32, since a path cost of
31 + P2 must fit in 6 bits. A write to PLL_CTRL gets ERROR while a job runs, a handshake is pending or PLL_CTRL is
being restored after a chip reset (section Resets), and also when it would change FBDIV while the PLL is powered up
or is being powered up by the same write. It is accepted while the core is in reset, because powering the PLL down
drops lock, which resets the core, and the write that powers it up again must get through. Setup is therefore
changed in three writes: power down, new FBDIV with PWRDN still set, power up.

Reads of STATUS see the core's state through synchronizers, two to three ``hclk`` cycles late. DONE and AXI_ERR
clear when a job starts and when the core is reset. Each read or write error of a job sets IRQ_STATUS.ERR, also
after software has cleared the bit earlier in the same job. The errors reach ``hclk`` as events through a
four-phase handshake of their own, and an error that comes while the handshake is busy is kept and sent when it is
free, so IRQ_STATUS.ERR is set at most ten ``hclk`` and eight ``core_clk`` cycles after the error. An error up to
that long before a clear of ERR can therefore set it again after the clear. ``hresetn`` clears IRQ_STATUS but not
the handshake, so an event still on its way sets ERR after ``hresetn`` rises. ``irq`` is high while ``IRQ_STATUS &
IRQ_EN`` is non-zero.

Starting a job
--------------

START copies the job registers into a request copy and raises a request in the ``hclk`` domain, at the edge that
ends its write. The core sees the request through a synchronizer, copies the request copy into a shadow set, starts
the job, and raises an acknowledge, which the register side sees and answers by dropping the request. The core then
drops the acknowledge, and the handshake is over when the register side sees it low. Both halves are idle after a
core reset, which drops the handshake on both sides. ``hresetn`` does not touch the handshake or the request copy,
so a START that completed before ``hresetn`` runs its job with the values written before it. The request copy is
stable throughout, since a new START is refused while PENDING is set. A START while a job runs is refused, so jobs
never queue.

Resets
------

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` low
     - Resets the core at once (asynchronously): the job is aborted, the partitions and the spine's data path are
       cleared, every AXI valid output is low, ``bridge_rst_n`` is low. A pulse of any width does this, also one
       that holds no ``core_clk`` edge, and no state of the aborted job is left. The registers keep their values,
       PLL_CTRL among them, so the PLL's pins and the clock's frequency do not change. A pending start handshake is
       dropped by the register side, which sees the reset through a flag of its own. The flag falls at once and
       rises two ``hclk`` edges after ``rst_n`` and lock are high. STATUS.CORE_RESET is high while that flag is low
       or while the register side's synchronizer still shows the spine in reset, so it shows a pulse of any width
       for at least two ``hclk`` cycles and falls two to three ``hclk`` cycles after the spine leaves reset.
       STATUS.RST_N follows ``rst_n`` through a reset synchronizer of its own. The core takes a request only after
       it has seen it low since its own reset, so no job starts when the core leaves reset.
   * - PLL lock low
     - The same as ``rst_n`` low.
   * - ``hresetn`` low
     - Returns every register but PLL_CTRL to its default and clears IRQ_STATUS. A pending start request is kept,
       and the core takes it with the values written before START. A job that runs goes on from its shadow copy
       and ends normally. Its DONE is the core's own flag, so STATUS shows it, and IRQ_STATUS.DONE is set when it
       rises if the register side is out of reset by then.
   * - ``rst_n`` and ``hresetn`` both low (chip reset)
     - Both of the above, and PLL_CTRL is restored to its default in steps that keep the PLL's setup pins still
       while it runs. The PLL's ``pwrdn`` pin is held high from the moment both are low, before any ``hclk`` edge,
       so that the pins that test mode releases change only while the PLL is down. The register side sees ``rst_n``
       through its reset synchronizer, which falls at once and rises two ``hclk`` edges after ``rst_n``, so a pulse
       on ``rst_n`` of any width while ``hresetn`` is low is a chip reset. PWRDN is set at the first ``hclk`` edge
       T1 at which both are seen low. FBDIV returns to 10 at T1 if PWRDN was set, and at the next edge T2
       otherwise. PWRDN is cleared at the first edge after T1 that comes after the chip reset has ended, that is
       after ``hresetn`` or the synchronizer has risen, and at which FBDIV is 10. The PLL then locks again and the
       core stays in reset until it has. PLL_CTRL refuses writes (ERROR) until PWRDN is cleared, so a PLL_CTRL
       write in the first cycle after a chip reset over one ``hclk`` edge gets ERROR, unless FBDIV was 10 or PWRDN
       was set before the reset. At power-up the SoC must hold both resets low together over at least one
       ``hclk`` edge.
   * - ``test_mode`` change
     - Only with ``rst_n`` and ``hresetn`` both low. In release 1.1 ``bridge_rst_n`` is therefore low at both
       edges of ``test_mode``.
   * - ``rst_n`` in test mode
     - The reset synchronizers are held released, so the core is not reset and PLL_CTRL is not restored. In release
       1.1 ``bridge_rst_n`` follows ``rst_n``, and a tester can hold the bridge in reset or pulse its reset with
       it. In release 1.0 ``bridge_rst_n`` stays high whatever ``rst_n`` does, and the SoC must hold the bridge in
       reset by its own means.

No port accepts a transfer while the logic behind it is in reset. While the core is in reset the read and write
masters hold ``rd_axi_arvalid``, ``rd_axi_rready``, ``wr_axi_awvalid``, ``wr_axi_wvalid`` and ``wr_axi_bready``
low. While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, and no transfer is taken.

The first cycle after a reset:

* ``hresetn`` rises at an ``hclk`` edge. An AHB transfer whose address phase is in the first cycle after that edge
  is taken, since the register side uses ``hresetn`` as the fabric gives it.
* ``rst_n`` rises (or lock, whichever is later). Call the following ``core_clk`` edges E1, E2 and so on.
  ``bridge_rst_n`` rises just after E2. It is timed as an AXI output against the bridge's clock, so the bridge's
  AXI flops first sample it high at their copy of E3 and are out of reset from that edge on. The resets of the
  spine and of the partitions rise just after E4, so their flops run from E5. The register side sees CORE_RESET
  fall two to three ``hclk`` cycles after E4, and only from then on is a START accepted, so the first AXI valid
  comes several cycles after E5, and only after a new START. No AXI valid or ready output is high from the
  moment the reset falls until then.

PLL control
-----------

The PLL (cell ``sgm_pll``, instance ``u_pll`` in ``sgm_clock_reset``) has the pins ``ref_clk``, ``pwrdn``,
``bypass`` and ``fbdiv[6:0]`` (inputs), and ``clk_out`` and ``lock`` (outputs), with its supplies ``VDDPLL`` and
``VSS``. Locked, ``clk_out`` runs at ``ref_clk`` times ``fbdiv``. In bypass ``clk_out`` is ``ref_clk`` and
``lock`` is high. Powered down and not in bypass, ``clk_out`` is low and ``lock`` is low.

FBDIV and PWRDN drive the PLL's setup pins, which are asynchronous and are changed only while the PLL is powered
down. A core reset, by ``rst_n`` or lost lock, and ``hresetn`` alone leave PLL_CTRL, the pins and the clock as they
are. Only the chip reset, both resets low together, restores PLL_CTRL (section Resets). When PWRDN is cleared the PLL locks after at most 20 us. While lock is low the core is held in reset. The
PLL model used in simulation locks 50 reference cycles after PWRDN falls.

Concurrent requests
-------------------

.. list-table:: Requests that can meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB write to IRQ_STATUS and the core setting the same bit in one cycle
     - The bit is set: the core's event wins over the clear.
   * - START and ``rst_n`` asserted together
     - The write gets ERROR if CORE_RESET is already seen. Otherwise the write is accepted, the register side
       drops the request as soon as the reset reaches it, and no job starts.
   * - START and ``hresetn``
     - A START whose transfer ``hresetn`` cuts short (``hresetn`` low at the edge that would end its data phase)
       raises no request. A START that completed before ``hresetn`` goes low runs its job with the values written
       before it.
   * - DONE of a job and a read of STATUS
     - The read returns either the old or the new value.
   * - Read bursts of two partitions
     - Issued in round robin, one burst each in turn, over the partitions that have a free row slot.
   * - Read data for a partition with a full stream FIFO
     - ``rd_axi_rready`` is low until the FIFO has room. Data for other partitions waits behind it, since reads
       return in order.
   * - Results of two partitions ready for the write master
     - Bursts go out in round robin over the partitions that have 16 owned results waiting.
   * - Two bursts to one address
     - Not possible within a job, since every pixel is read once per row slot and written once.

Ports of ``sgm_part``
---------------------

Every port of the partition is registered next to its pin, and so is its partner in the spine. The partition
runs on ``clk``, which is ``core_clk``, and ``rst_n`` is the spine's synchronized core reset, registered, used as
a synchronous reset.

.. list-table:: Partition ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and synchronous active-low reset.
   * - ``vec_valid``, ``vec_ready``
     - in, out
     - 1
     - Vector beat handshake.
   * - ``vec_data``
     - in
     - 64
     - Two normalized vectors: column 2b in bits 31 to 0, column 2b + 1 in bits 63 to 32.
   * - ``vec_credit``
     - out
     - 1
     - One-cycle pulse: a row slot of the vector store has been freed.
   * - ``cfg_valid``
     - in
     - 1
     - One-cycle pulse: a strip descriptor is on the ``cfg_`` fields.
   * - ``cfg_x0``, ``cfg_last``
     - in
     - 12, 6
     - Image column of tile column 0, and the tile column of the image's last column (63 if beyond the tile).
   * - ``cfg_rows``
     - in
     - 12
     - Rows in the strip (HEIGHT).
   * - ``cfg_p1``, ``cfg_p2``, ``cfg_uniq``
     - in
     - 5, 6, 8
     - Penalties P1 and P2 (P2 at most 32), and the uniqueness margin.
   * - ``cfg_credit``
     - out
     - 1
     - One-cycle pulse: a descriptor has been taken into use, and the partition can queue another.
   * - ``disp_valid``, ``disp_ready``
     - out, in
     - 1
     - Result handshake.
   * - ``disp_data``
     - out
     - 16
     - ``{unique, cost[7:0], disparity[6:0]}`` of one tile column.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4
     - Four scan chains.

Vector stream
~~~~~~~~~~~~~

A beat is taken at a rising edge of ``clk`` when ``vec_valid`` and ``vec_ready`` are both high. A row is 16 words
of eight beats each, word w beat b carrying columns ``16w + 2b`` and ``16w + 2b + 1`` of the word's range: words
0 to 11 hold right-image columns ``X0 - 128`` to ``X0 + 63`` and words 12 to 15 hold left-image columns ``X0`` to
``X0 + 63``. A vector is eight 4-bit two's complement samples, sample k in bits ``4k + 3`` to ``4k``.

The partition has four row slots and starts with all four free, so the spine starts each partition with four
row-slot credits and sends a row only against a credit. ``vec_credit`` returns a credit once a row's last window
read is done. ``vec_ready`` is low when the staging register and its skid buffer are full. Because both ends are
registered, a beat sent up to three cycles after ``vec_ready`` falls still arrives, and the partition's skid
buffer holds four beats to take them. The stream carries no row or strip markers: the partition counts beats.

Strip descriptors
~~~~~~~~~~~~~~~~~

The spine holds one descriptor credit per partition, one at reset. It sends a descriptor as a ``cfg_valid`` pulse
before the first row of a strip and only against a credit. The partition queues one descriptor, takes it into use
when it starts the strip's first row, and then returns the credit with ``cfg_credit``. The fields hold their
values for the job, so ``cfg_p1``, ``cfg_p2``, ``cfg_uniq`` and ``cfg_rows`` are the same in every descriptor of
a job.

Result stream
~~~~~~~~~~~~~

The partition returns a result for every tile column of every row, in column order and then row order, 64 a row.
A word is taken when ``disp_valid`` and ``disp_ready`` are both high. The partition may send up to three words
after ``disp_ready`` falls, and the spine's skid buffer holds four words to take them. When results back up, the
partition stops between whole pixels, so a stall never splits the row buffer's read and write-back.
