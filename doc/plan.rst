Seosan-SGM plan
===============

Seosan-SGM is the depth engine of the structured-light camera. It takes a stereo pair in which every pixel is a
stack of the last eight projector patterns, matches the left image's stacks against the right image's over 128
disparities, and aggregates the matching costs along four paths by semi-global matching. The result is one
disparity map of 2448 x 2048 pixels 50 times a second, which is 250.7 Mpx/s. The engine is built in ASAP7 and
runs at 1.0 GHz.

The block is one hardened top, ``sgm_engine``, which holds four placed copies of one hardened partition,
``sgm_part``. The spine, between the two pairs of partitions, fetches both images through a 256-bit AXI4 read
master, makes each stack zero-mean and scales it to eight 4-bit samples, and streams these vectors to the
partitions. The partitions run the matching and return a 16-bit result per pixel, which the spine writes back
through a 64-bit AXI4 write master. The registers sit on a 32-bit AHB-Lite slave, and the core clock comes from
the analog team's PLL, which is placed in the spine. What is seen at the ports and registers is specified in
:doc:`interface`, and that document wins where the two differ.

The image is processed in vertical strips of 64 columns, and neighbouring strips overlap by 16 columns. A
partition runs one strip at a time from its first row to its last, one pixel every ten cycles, and the four
partitions take the strips in turn. Each strip owns its right 48 columns (strip 0 owns all 64), and the left 16
columns only warm up the paths that enter from the left.

.. The sections Arithmetic and Strip paths are the bit-exact definition that the reference model and the RTL
   both follow.

Arithmetic
----------

Every stage below is integer arithmetic, and the reference model (``model/sgm_model.py``) computes exactly these
values. Divisions are floors, and ``>>`` is an arithmetic shift.

Normalizer
~~~~~~~~~~

A pixel stack has eight unsigned samples ``s[0]`` to ``s[7]``. The normalizer makes them zero-mean, scales them
by the reciprocal of their L1 norm and rounds them to 4-bit signed values:

.. code-block:: text

   sum  = s[0] + ... + s[7]                      0 to 2040
   e[k] = 8 * s[k] - sum                         12-bit signed, -1785 to 1785
   L    = |e[0]| + ... + |e[7]|                  13 bits, 0 to 8160
   if L == 0: v[k] = 0
   p    = position of the leading one of L       0 to 12
   i    = the five bits of L below its leading one, zeros filled in below bit 0:
          i = ((L << (12 - p)) >> 7) & 31
   T[i] = 8192 // (32 + i)                       256 down to 130, 9 bits
   q[k] = e[k] * T[i] * 14
   v[k] = (q[k] + 2**(p + 7)) >> (p + 8), then clamped to -7 .. 7

``L`` lies in ``[(32 + i) * 2**(p - 5), (33 + i) * 2**(p - 5))``, so ``T[i] / 2**(p + 8)`` is ``14 / L`` taken at
the low edge of its bin, at most 3.2% high. A zero-mean sample is at most half of the L1 norm, so the ideal value
lies within -7 to 7. The table's error alone reaches 7.23, and the clamp is kept for safety. Two pixels from the
design review are bench cases: ``(255, 0, 0, 0, 0, 0, 0, 0)`` has ``e[0] = 1785`` and ``L = 3570``, and gives
``v = (7, -1, -1, -1, -1, -1, -1, -1)``. ``(200, 20, 20, 20, 20, 20, 20, 20)`` has ``e[0] = 1260``, ``L = 2520``,
``p = 11``, ``i = 7`` and ``T = 210``, and gives ``v[0] = 7``.

The normalized vector is 32 bits, sample k in bits ``4k + 3`` to ``4k``.

Matching cost
~~~~~~~~~~~~~

For the left pixel at image column x and the candidate at disparity d (right-image column ``x - d``), the cost is
taken from the dot product of the two vectors:

.. code-block:: text

   dot     = vL[0] * vR[0] + ... + vL[7] * vR[7]     -392 to 392
   C(x, d) = min(31, max(0, (128 - dot) >> 3))       5 bits
   C(x, d) = 31 when x - d < 0

A perfect match of typical vectors gives a dot product of 30 to 100 and a cost of 3 to 12, and an unrelated
candidate gives about 16.

Path costs
~~~~~~~~~~

Four paths run through each pixel p: left (from ``p - (1, 0)``), top-left (from ``p - (1, 1)``), top (from
``p - (0, 1)``) and top-right (from ``p - (-1, 1)``). For each path r and each disparity d from 0 to 127:

.. code-block:: text

   m      = min over all d' of L_r(p - r, d')
   L_r(p, d) = C(p, d) + min(L_r(p - r, d),
                             L_r(p - r, d - 1) + P1,
                             L_r(p - r, d + 1) + P1,
                             m + P2) - m

The terms for ``d - 1 < 0`` and ``d + 1 > 127`` are left out. ``P1`` is 0 to 31 and ``P2`` is 0 to 32. The
minimum exceeds ``m`` by at most ``P2``, so a path cost is at most ``31 + 32 = 63`` and fits in 6 bits. When a
path has no history at p (section Strip paths), ``L_r(p, d) = C(p, d)``.

The aggregated cost is the 8-bit sum of the four path costs, ``S(p, d) = L_left + L_topleft + L_top +
L_topright``, at most 252.

Winner and uniqueness
~~~~~~~~~~~~~~~~~~~~~

The winning disparity ``d1`` has the lowest ``S``, and among equal sums the lowest disparity, so the comparison is
on the pair ``(S, d)``. Its cost is ``s1 = S(p, d1)``. The second cost ``s2`` is the lowest ``S`` over the
disparities outside ``d1 - 1`` to ``d1 + 1``. The pixel is unique when ``s2 - s1 >= UNIQ``, the margin of the
PARAM register. With a margin of 0 every pixel is unique. The result word is ``{unique, s1[7:0], d1[6:0]}``.

Strip paths
-----------

Each partition computes its strip on its own, so paths start inside the strip. At image row y and tile column t
(image column ``x = X0 + t``) a path has no history when:

* the row is the strip's first (``y = 0``): top-left, top and top-right;
* ``t = 0``: left and top-left;
* ``t = 63``, or x is the image's last column (``x = WIDTH - 1``): top-right.

Tile columns beyond ``WIDTH - 1`` are computed from zero vectors, since their reads are never issued, and their
results are dropped. The no-history flag on top-right at ``WIDTH - 1`` keeps them out of the owned columns, which
they would otherwise reach one column a row through the top-right path. Candidates with ``x - d < 0`` cost 31 as
above, and right-image columns beyond ``WIDTH - 1`` are zero vectors.

Strip approximation
-------------------

Because paths start inside the strip, a strip's results differ from a run over the full image width wherever a
path is cut short. The top path is never cut, since it runs down a column. At tile column t and image row y, the
left path has ``t`` steps of history, the top-left path ``min(t, y)`` and the top-right path ``min(63 - t, y)``.
In a full-width run the same paths have ``x``, ``min(x, y)`` and ``min(WIDTH - 1 - x, y)`` steps, so the two runs
agree exactly in strip 0 for the left and top-left paths, and at the image's last column for the top-right path.

We give all 16 overlap columns to the left side. Two of the four paths enter from the left, so every owned
column gets at least 16 steps on both of them, while only the top-right path is short, with 0 to 15 steps in the
last 16 owned columns of a strip. The split also keeps every owned range a multiple of 16 columns on a 16-column
boundary, so the write master writes whole bursts and never needs partial strobes. An even split of 8 columns a
side would give every path at least 8 steps but break that alignment.

The reference model computes the strip-local paths exactly as the RTL does, and the difference is measured by
comparing its maps with a full-width run (``model/strip_study.py``, a generated scene of 2448 x 64 pixels, seed 1,
P1 = 4, P2 = 32, UNIQ = 8).

.. list-table:: Owned pixels whose disparity differs from a full-width run
   :header-rows: 1

   * - Tile columns
     - Pixels differing
     - Mean absolute difference
     - Textured pixels differing
   * - 16 to 31
     - 1.39%
     - 0.67
     - 0.02%
   * - 32 to 47
     - 1.07%
     - 0.49
     - 0.00%
   * - 48 to 63
     - 2.40%
     - 0.96
     - 1.49%
   * - all owned
     - 1.61%
     - 0.70
     - 0.50%

Most of the differences lie in the scene's shadowed patch, which has no pattern and no right answer. On textured
pixels they sit almost wholly in tile columns 56 to 63, where the top-right path is short. An even split (owned
columns ``X0 + 8`` to ``X0 + 55``) would lower the textured figure to 0.16% on the same scene, at the cost of
partial bursts at every strip edge, so we keep the split above. Seeds 2 and 3 give 1.56% and 1.50% of owned
pixels, and a noisier scene (noise 40) 2.35%, of which 1.29% textured.

Throughput
----------

The lane count sets the size of the design, so we derive it first. A lane handles one disparity a cycle, and 16
lanes handle one group of 16 disparities, so the 128 disparities of a pixel take eight cycles. Two more cycles
close the left-path loop (section Left path), which makes ten cycles a pixel.

.. list-table:: Throughput at 1.0 GHz for a 2448 x 2048 pair
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Value
     - Derivation
   * - Required rate
     - 250.7 Mpx/s
     - 2448 x 2048 x 50
   * - Disparity lanes
     - 16
     - one group of 16 disparities a cycle
   * - Cycles per pixel
     - 10
     - 8 groups, then 2 cycles for the left-path minimum
   * - Partition rate
     - 100 Mpx/s
     - 1 GHz / 10, over all 64 tile columns
   * - Owned columns
     - 48 of 64
     - the left 16 columns warm up the left and top-left paths
   * - Steady engine rate
     - 300 Mpx/s
     - 4 x 100 x 48 / 64
   * - Strips per frame
     - 51
     - ceil((2448 - 64) / 48) + 1
   * - Strips on the busiest partition
     - 13
     - strip s runs on partition s mod 4, which gives 13, 13, 13 and 12 strips
   * - Frame time
     - 17.04 ms
     - 13 strips x 2048 rows x 640 cycles = 17,039,360 cycles
   * - Map rate
     - 58.7 per second
     - 1 / 17.04 ms
   * - Frame-average rate
     - 294 Mpx/s
     - 2448 x 2048 / 17.04 ms, since one partition idles in the last round
   * - Margin
     - 14.8%
     - (20 - 17.04) / 20 ms
   * - Row budget
     - 751 cycles
     - 20 ms / (13 x 2048), which leaves 111 cycles a row for gaps at row and strip changes

The widths of the macros tie the lane count to 16. The row-buffer word holds three paths of 16 lanes at 6 bits,
288 bits, which is exactly two 256x128 macros and one 256x32 macro side by side. The window word holds 16 vectors
of 32 bits, 512 bits, which is exactly two 64x256 macros. Twenty lanes would need 360-bit and 640-bit words that
these macros do not give.

The ten cycles are also needed by the vector store, which is single-ported. Per row it serves 64 pixels of nine
window reads, one left-word read every 16 pixels and 16 word writes, which is 576 + 4 + 16 = 596 accesses. Ten
cycles a pixel give 640 slots a row, while nine would give only 576. A longer period is no way out either, since
11 cycles is odd and breaks the row buffer's bank schedule (section Row buffer), and 12 cycles give 48.9 maps a
second.

Strips
~~~~~~

Strip s covers tile columns ``X0 = 48 s`` to ``X0 + 63`` and owns ``X0 + 16`` to ``X0 + 63``, and strip 0 owns
columns 0 to 63. For a width of 2448, strip 49 covers 2352 to 2415, and strip 50 covers 2400 to 2463 and owns
2416 to 2447, the last 32 columns. Its tile columns 48 to 63 lie beyond the image and are computed from zero
vectors and dropped (section Strip paths). The general rule for any width is given in :doc:`interface`, section
Image geometry.

Memory traffic
~~~~~~~~~~~~~~

Every row of a strip reads 256 stacks of 8 bytes, the right image's columns ``X0 - 128`` to ``X0 + 63`` and the
left image's columns ``X0`` to ``X0 + 63``. That is 2048 bytes, 16 bursts of four 32-byte beats, for 48 owned
pixels. Every result is 2 bytes.

.. list-table:: AXI traffic
   :header-rows: 1

   * - Port
     - At 250.7 Mpx/s
     - At the steady 300 Mpx/s
     - Capacity
   * - Read, 256 bits
     - 10.7 GB/s
     - 12.8 GB/s (0.4 beats a cycle)
     - 32 GB/s
   * - Write, 64 bits
     - 0.50 GB/s
     - 0.60 GB/s
     - 8 GB/s

The read latency is what needs care. At the steady rate each partition uses one row of 16 bursts every 640
cycles, so the four partitions together need one burst every 10 cycles. A burst holds its place from the read
address handshake until its last beat is taken, which is the 200-cycle read latency of the workload, four beats
and a few cycles of registers at both ends, about 210 cycles in all. By Little's law the steady rate needs
210 / 10 = 21 bursts in flight. We allow 32, which deliver a burst every 6.6 cycles, 1.5 times the steady need,
and the surplus refills the prefetch after row and strip changes. The steady rate holds until the round trip
reaches 320 cycles, and at the 256-cycle latency that :doc:`interface` allows for, 32 bursts still deliver one
every 8.3 cycles. One burst in flight per partition would not do. At a round trip of 112 cycles a row would take
16 x 112 = 1792 cycles, and the map rate would fall to 21 a second.

The four row slots of a partition let the read master run up to three rows ahead of the row in use, 48 bursts
and 1920 cycles, so the slots never limit the bursts in flight.

The benches measure the rate over a steady window. The engine's limit is 251 Mpx/s of owned pixels
(``FIGURE engine_mpx_per_s``). A partition must return 250.7 / 4 x 64 / 48 = 83.6 Mpx/s of tile pixels on
average. The busiest partition, with 13 of the 51 strips, needs 13 x 2048 x 64 pixels in 20 ms, which is
85.2 Mpx/s, and that is the partition's limit (``FIGURE tile_mpx_per_s``). The steady 100 Mpx/s clears it.

Partition
---------

A partition runs one strip of 64 tile columns (``X0`` to ``X0 + 63``) from the strip's first row to its last.
Pixels start in fixed slots ten cycles apart, and a pixel that cannot start leaves its slot empty, so every
pixel starts a multiple of ten cycles after the one before. Within a pixel, group g of 16 disparities enters the
lanes in cycle g.

.. list-table:: Partition units
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - Stream input
     - ``sgm_part_input``
     - takes ``vec_`` beats, assembles 16-vector words, returns row-slot credits
   * - Vector store
     - ``sgm_vector_store``
     - two 64x256 macros used as 64 words of 512 bits
   * - Cost
     - ``sgm_cost``
     - 16 dot products of eight 4-bit signed samples, each mapped to a 5-bit cost
   * - Lanes
     - ``sgm_lane`` (16 instances)
     - four 6-bit path costs with P1 and P2, and their 8-bit sum
   * - Left path
     - ``sgm_left_path``
     - the previous pixel's 128 left-path costs and their minimum
   * - Row buffer
     - ``sgm_row_buffer``
     - banks A and B of 256 x 288 bits, skew registers, per-column minima
   * - Winner
     - ``sgm_winner``
     - lowest sum with its disparity, second cost, uniqueness flag
   * - Output
     - ``sgm_part_output``
     - result FIFO of 16-bit words on the ``disp_`` port
   * - Control
     - ``sgm_part_ctrl``
     - strip descriptors, and row, pixel and group sequencing

Vector store
~~~~~~~~~~~~

The two 64x256 macros sit side by side as one memory of 64 words of 512 bits, and a word holds 16 vectors. The
memory has four row slots of 16 words, and row y of a strip uses slot ``y mod 4`` (word w of slot r is at address
``16 r + w``). In a slot, words 0 to 11 hold the right image's columns ``X0 - 128`` to ``X0 + 63`` and words 12 to
15 hold the left image's columns ``X0`` to ``X0 + 63``. ``X0`` is a multiple of 16, so image column c is always at
vector position ``c mod 16``. The macros thus hold the right-image candidate window and the left vectors of the
same rows, and the three slots beyond the row in use hold the prefetch.

The 128 candidates of pixel x are the right image's columns ``x - 127`` to ``x``, which span nine aligned words
(eight when ``x mod 16 = 15``). The store reads them once each, newest first, one word a cycle, and keeps the
previous word in a register. Counting the reads from 0, group g needs reads g and g + 1, so the newer of its two
words is in the register when the older one arrives. Lane j takes vector position j from the newer of the two words
when ``j <= x mod 16`` and from the older one otherwise, so every lane has a fixed 2:1 select and no rotator is
needed. The left word is read once every 16 pixels into a register, from which the pixel's own vector is selected.

A pixel's ten slots hold its nine window reads and one spare slot. Per row, four spare slots read left words and
the other 60 are free for writes, of which 16 are needed to fill the next slot. The stream input writes its
staging register into the first free slot, so a partition can take up to 60 words a row while it runs, and a
word every eight cycles (the rate of its port) while it waits for a row.

Lanes
~~~~~

Lane j handles disparity ``16 g + ((x - j) mod 16)`` in group g of pixel x. With this assignment the candidate of
lane j always sits at vector position j, and the assignment rotates by one lane from one pixel to the next. A
cost that a path carries from pixel x to pixel x + 1 (left and top-left) therefore moves up one lane, and one that
the top-right path carries from column x + 1 to pixel x moves down one lane. The top path stays in its lane. Lane
j + 1 holds ``d - 1`` and lane j - 1 holds ``d + 1``, modulo 16, except at the ends of a group.

Each lane takes its 5-bit cost from ``sgm_cost``, updates the four path costs by the rule of section Path costs,
and adds them into the 8-bit sum for the winner. P2 is at most 32 so that ``31 + P2`` still fits in 6 bits.

Row buffer
~~~~~~~~~~

The row buffer holds the three upper paths of the row above as 512 entries ``E(c, g)`` of 288 bits, one per tile
column c and group g. Entry ``E(c, g)`` is in bank ``g mod 2`` at address ``4 c + g / 2`` (integer division), and
column arithmetic is modulo 64. Bank A (even groups) and bank B (odd groups) are each two 256x128 macros and one
256x32 macro side by side. At pixel x, group g reads ``E(x + 1, g)`` and writes back ``E(x, g)`` exactly five
cycles later with the new row's three path costs. The entry read at ``x + 1`` serves the top-right path of pixel
x at once, the top path of pixel ``x + 1`` and the top-left path of pixel ``x + 2``.

.. list-table:: Schedule of group g of pixel x (cycle 0 is the pixel's slot)
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - g - 2
     - row buffer reads ``E(x + 1, g)`` from bank ``g mod 2``
   * - g
     - left path stage A, and the three upper paths update from the read data (the next group's data has
       arrived, which gives the top-right path its ``d + 1`` term)
   * - g + 1
     - left path stage B1, lane sums to the winner
   * - g + 2
     - left path stage B2
   * - g + 3
     - row buffer writes ``E(x, g)`` back to bank ``g mod 2``

Only three things in this schedule are fixed: the five cycles from a read to its write-back, the even spacing of
pixels and the left-path loop. Everything else can move by whole cycles where timing needs it.

The banks are single-ported, and the schedule never gives a bank two accesses in one cycle. In every cycle the
read is for one group and the write-back for the group five earlier, so the two are in different banks, because
five is odd. The same holds across pixels when the next pixel starts ten cycles later, since ten is even. If it
started 11 cycles later, group 0 of the next pixel would read bank A in the cycle in which group 6 of this pixel
writes back to it. The pipeline therefore never waits by single cycles. It waits only in whole pixel slots, or it
freezes as a whole, write-backs included. Each macro wrapper asserts that it never sees two accesses in one
cycle.

At pixel 63 the read is ``E(0, g)``, which already holds the current row's column 0. The top-right path ignores
it (tile column 63 has no top-right history), and the skew registers carry it into the next row's pixels 0 and
1, where the top and top-left paths need it.

Skew registers and column minima
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top and top-left thirds of each entry wait in skew registers for one and two pixels. That is 768 + 2 x 768 =
2,304 bits, and with the taps for the ``d - 1`` and ``d + 1`` terms and the boundary registers it comes to about
2,900 flops.

Each upper path also needs the minimum over 128 disparities of the row above at its own column. These minima are
reduced from the new costs as each pixel completes, outside the left-path loop, and kept in flops, about 64 x 3 x
6 = 1,152 bits, as shift registers that advance one column per pixel. A column's minimum is used 63, 64 and 65
pixels after it is written, by the top-right, top and top-left paths of the next row, and each path's register
has that length.

Missing history and group boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Paths with no history are flagged rather than cleared, so no cycle is spent on clearing. The control raises a
flag for each case of section Strip paths (the upper paths in the strip's first row, the left and top-left paths
at tile column 0, and the top-right path at tile column 63 and at the image's last column). A flagged path takes
``L = C``. A candidate with ``x - d < 0`` is flagged per lane and costs 31.

At the ends of a group, ``d - 1`` belongs to the group before. Its value has already been replaced, by the
in-place update in the left path and by the group-by-group advance of the read data and the skew registers in the
upper paths, so one boundary
register per path keeps the previous group's value at disparity ``16 g - 1``. ``d + 1`` at the other end belongs
to the next group, which is still unchanged when group g runs. The terms for ``d = 0`` and ``d = 127`` are left
out, as the arithmetic says.

Left path
~~~~~~~~~

The left path closes the only loop that pipelining cannot remove. Group 0 of pixel x needs the minimum of all 128
left-path costs of pixel ``x - 1``, and a single cycle is too short to update a group and reduce it. Five levels
of compare-select on 6-bit costs alone take about 950 ps at the slow corner. The loop is therefore split into
three stages:

* Stage A adds P1 to the neighbours and P2 to the minimum, selects the lowest of the four terms, adds the cost
  and subtracts the minimum, for 16 lanes.
* Stage B1 reduces the 16 new costs to 4.
* Stage B2 reduces 4 to 1 and folds the result into the pixel's running minimum.

Group 7 is in stage A in cycle 7, in B1 in cycle 8 and in B2 in cycle 9, and group 0 of the next pixel enters
stage A in cycle 10 with the finished minimum. The new costs replace the old ones in place, rotated by one lane
for the next pixel.

Winner and output
~~~~~~~~~~~~~~~~~

The winner reduces each group's 16 sums in the cycle after stage A and keeps the running lowest pair ``(S, d)``
and the second cost by the rule of section Winner and uniqueness. Comparing on the pair sends ties to the lower
disparity whatever the lane rotation, so a flat region gives a flat map and no 0 to 15 sawtooth. After group 7
the result word ``{unique, s1[7:0], d1[6:0]}`` goes to the result FIFO. The partition returns all 64 columns of
every row, and the write master keeps the owned ones.

A pixel starts only when its row slot is full and the result FIFO has room for its result and every result
still in the pipeline. This is how the partition stops between whole pixels when results back up.

Stream input and control
~~~~~~~~~~~~~~~~~~~~~~~~

The stream input takes ``vec_`` beats of two vectors, fills a 16-vector staging register in eight beats, and
writes it to the vector store in a free slot. Its skid buffer holds the four beats that can still arrive after
``vec_ready`` falls. Once the last window read of a row is done, the slot is free and the partition pulses
``vec_credit``. The control queues one strip descriptor, counts rows, pixels and groups, and raises the
no-history flags from the row, the tile column and ``cfg_last``. The port behaviour is specified in
:doc:`interface`, section Ports of ``sgm_part``.

Spine
-----

The spine fetches both images, normalizes the stacks and streams them to the partitions, then writes their
results back. It also holds the registers, the PLL and the resets.

.. list-table:: Spine units
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - Read master
     - ``sgm_read_master``
     - strip and row sequencing, 256-bit AXI4 reads in aligned 128-byte bursts, strip descriptors
   * - Normalizer
     - ``sgm_normalizer``
     - four stacks a cycle to zero-mean 4-bit vectors
   * - Stream FIFOs
     - ``sgm_stream_fifo`` (4 instances)
     - eight 64-bit beats per partition, one burst's worth
   * - Write master
     - ``sgm_write_master``
     - four result streams to 64-bit AXI4 writes of the owned columns
   * - Registers
     - ``sgm_regs``
     - 32-bit AHB-Lite slave on ``hclk``, job and PLL registers, status, interrupt
   * - Clock and reset
     - ``sgm_clock_reset``
     - PLL instance, reset and lock synchronizers, exported clock buffer

Read master
~~~~~~~~~~~

The read master walks the strips in order and hands strip s to partition ``s mod 4``. For each partition it
sends the strip descriptor against a descriptor credit, and then the strip's rows against row-slot credits. A
row is 16 bursts of four beats, the right image's 12 words and then the left image's 4, at
``base + y * IN_STRIDE + 8 * x``. Bursts are issued in round robin over the partitions that hold a row-slot
credit, so every burst in flight has a reserved place in a vector store. Up to 32 bursts may be in flight (the
derivation is in section Memory traffic).

Every burst uses ID 0, so data returns in order. The read master keeps the owner of every burst in flight in a
32-entry queue and steers each returning beat to that partition. ``WIDTH`` is a multiple of 16, so a burst lies
either wholly inside the image or wholly outside it. A burst outside it (in the first and last strips) is never
issued. It takes its place in the queue like any other, and when its turn comes the read master feeds four zero
stacks instead of data, which the normalizer turns into zero vectors.

``rd_axi_rready`` is low when the FIFO of the partition that owns the next beat has no room for it, counting the
beats already in the normalizer. Data for the other partitions then waits behind it. This cannot deadlock, because
every beat in flight has a reserved row slot, and a partition drains its FIFO whether it runs (one free
vector-store slot a pixel) or waits for its row (every slot free).

Normalizer and stream FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The normalizer takes a whole read beat of four stacks a cycle and computes section Normalizer for each of them,
with the 32-entry reciprocal table as constants. It is pipelined over a few cycles and never stalls, since the
read master holds ``rd_axi_rready`` instead. Its output of four vectors, 128 bits, enters the owning partition's
FIFO as two 64-bit beats. A burst thus arrives at 8 beats in four cycles and leaves at one beat a cycle.

.. list-table:: Stream rates per partition at the steady rate
   :header-rows: 1

   * - Stream
     - Need
     - Capacity
   * - ``vec_`` beats (two vectors)
     - 128 a row, 0.2 a cycle
     - 1 a cycle
   * - ``disp_`` words
     - 64 a row, 0.1 a cycle
     - 1 a cycle
   * - Vector-store writes
     - 16 words a row
     - 60 words a row while running

Each ``vec_`` and ``disp_`` signal is registered next to its pin on both sides, which puts two registers in each
direction of the handshake. Up to three beats can follow a fall of the ready signal, and the skid buffer at the
receiving end holds four.

Write master
~~~~~~~~~~~~

The write master takes each partition's results in strip and row order, drops the columns that the strip does not
own, and packs four results to a 64-bit beat. It buffers two bursts a partition, so one fills while the other is
written. Bursts of four beats (16 pixels) go out in round robin over the partitions that have 16 owned results
waiting, at ``OUT_BASE + y * OUT_STRIDE + 2 * x``. An owned range is a multiple of 16 columns on a 16-column
boundary, so every burst is whole and every strobe is set. A row of a middle strip gives three bursts, strip 0
gives four and the last strip of a 2448-pixel image gives two. Up to 16 bursts may wait for their responses, and
the job ends when the last response has arrived.

Registers, resets and the PLL setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register map and what each reset does are specified in :doc:`interface`, sections Registers and Resets. Here
we note how the units are built.

``sgm_regs`` runs on ``hclk`` and uses ``hresetn`` as the fabric releases it, so an access in the first cycle after
the reset is taken. A write is checked in its wait state and takes effect at the edge that ends its data phase,
only if ``hresetn`` is high there. A START copies the job registers into a request copy on ``hclk``, which changes
only at the next accepted START, and raises a request that the core sees through ``sgm_sync``. The core copies the
request copy into its shadow set and answers with an acknowledge, a four-phase handshake whose halves are reset by
the core reset alone. ``hresetn`` returns the job registers to their defaults but drops no pending request, so the
core never copies values that ``hresetn`` has changed. Status, the core reset, ``rst_n`` and the PLL lock return
through synchronizers on ``hclk``. Each read or write error of the core reaches ``hclk`` as an event through a
four-phase pulse handshake of its own, so IRQ_STATUS.ERR is set again by an error after software has cleared it.

PLL_CTRL drives the PLL's ``pwrdn`` and ``fbdiv`` pins directly, since they are asynchronous. Neither ``rst_n`` nor
``hresetn`` alone changes it, so a core reset never retunes the clock. When both are low at an ``hclk`` edge, as at
power-up, PLL_CTRL is restored in steps that keep the PLL's rule: PWRDN is set, FBDIV returns to 10 at an edge
where PWRDN is already set, and PWRDN is cleared once either reset is released and FBDIV is 10. Writes to it are
accepted while the core is in reset, because powering the PLL down drops lock, which resets the core, and the write
that powers it up again must get through. They are refused while a job runs, a handshake is pending or the restore
runs, and FBDIV changes only while the PLL is powered down.

In ``sgm_clock_reset`` the core reset is asserted asynchronously by ``rst_n`` low or by lock low and released
through ``sgm_reset_sync`` on ``core_clk``, so a stopped or unlocked clock never leaves the core running. The
released reset leaves the block on ``bridge_rst_n`` and is registered twice on its way into each partition, where
it is a synchronous reset. The spine's units take it ANDed with its copy delayed by two registers, so they are in
reset from the moment it falls until the edge at which the partitions leave reset, and never take an output that a
partition registered before its own reset. While the core is in reset every AXI valid output is low. ``test_mode``
forces the PLL into bypass, powered down with FBDIV at 10, and releases the reset synchronizers'
outputs.

Clocks
------

The PLL multiplies the 100 MHz ``ref_clk`` by FBDIV (10) to make ``core_clk``. ``hclk`` is the fabric's
asynchronous 250 MHz clock and serves only the AHB-Lite slave and its half of the crossings. In shift mode the
PLL bypasses ``ref_clk`` to ``core_clk``, and the tester drives ``hclk``, both at 100 MHz.

.. list-table:: Clocks by mode
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``u_pll`` output pin
     - 1.0 ns
     - 10 ns, ``ref_clk`` through the bypass
   * - ``hclk``
     - port
     - 4.0 ns
     - 10 ns
   * - ``ref_clk``
     - port
     - 10 ns
     - 10 ns

Every clock has 30 ps of setup and 10 ps of hold uncertainty, and timing uses a 5% derate. ``core_clk`` and
``hclk`` are asynchronous, and every crossing goes through ``sgm_sync`` or the four-phase handshake. The core
clock is ``core_clk`` at both levels, and the partition's clock port is ``clk``.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay from the PLL's output pin to every flop and SRAM clock pin may be at most 595 ps, with skew
within 100 ps, at the slow corner with the late derate. We share it out as derated budgets:

.. list-table:: Insertion delay budget (slow corner, derated)
   :header-rows: 1

   * - Segment
     - Budget
   * - PLL output to each partition's ``clk`` pin (top)
     - 310 ps
   * - Partition ``clk`` pin to every leaf
     - 230 ps
   * - Margin
     - 55 ps
   * - Total
     - 595 ps

Every sink of the block is balanced to one target, the bridge's edge, which is the exported clock's arrival at
``core_clk_out`` plus the 460 ps of the bridge's tree. With the exported clock at about 75 ps the target is about
535 ps. The spine's flops, its AXI port registers and the spine side of every partition port are all balanced to
it, so a port register and its partner across the boundary, or across the bridge, see nearly the same edge.
Leaves of one partition lie within a window of 50 ps around that partition's mean, and the four means and the
spine's flops within a window of 50 ps around the target. Two leaves in different partitions then differ by at
most 25 + 25 + 25 + 25 = 100 ps, and a spine flop and a partition leaf by at most 75 ps.

The tree is built in the clock stage of the top's flow in four parts:

* The tree builder gives the spine's flops and clock gates a tree of their own, about 180 ps deep at the slow
  corner. The partitions' clock pins and ``core_clk_out`` are taken off the PLL's net before it runs.
* A delay line of BUFx4 buffers, about 40 ps each, stands between the PLL and that tree's root, as long as it
  takes to bring the spine's mean arrival within half a step of the target.
* Each partition pin gets a chain of BUFx12f buffers about 50 um apart, down the corridor between the PLL's
  keep-out and the partitions on its side. The chain taps the delay line at the node that brings the partition's
  mean leaf within half a step of the spine's mean. The partition's leaves are taken as its pin's arrival plus the
  mean clock tree path of its view, plus 36 ps, which is how much later flat timing of an earlier tree put them.
  The shared part of the line then counts once in both clock paths of a path across the boundary.
* The exported clock has a chain of its own (below).

At the clock stage of run top_m2 the spine's 7,441 flops see the clock 530.8 to 550.3 ps after the PLL's output
(mean 543.0 ps), the partitions' pins 336 to 356 ps, and the estimated mean leaves of the partitions 530.5 to
550.1 ps, against a target of 535.1 ps. The routed figures, from flat timing of both levels, are in the run
records.

The partition's abstract carries its clock latency as clock tree path arcs, which the clock stage reads. A trial
tree on the placed partition confirms the partition's share before the top's tree is built. The farthest sinks of
a partition are the SRAM clock pins at the far ends of the west macro column, about 215 um from ``clk`` along the
routes. One view serves both orientations, so the tree and the port budgets are checked in all four placements.

Exported clock and the bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exported clock leaves the PLL on its own chain of two BUFx24 buffers, outside the balanced tree, down the west
corridor around the PLL's keep-out to ``core_clk_out``, and arrives about 75 ps after the PLL's output at the slow
corner, inside the 120 ps limit. The bridge's AXI flops sit 460 ps down the bridge's own tree, which starts at
``core_clk_out``, so the bridge's edge is the exported clock's port arrival plus 460 ps. The constraints model the
bridge clock exactly so, and the AXI input and output delays of 400 ps refer to it.

The 460 ps apply at the slow corner, like our own insertion limit. The bridge sits on the same die and corner as
our logic, so its tree is taken to shrink at the other corners as ours does: our spine's mean arrival at the
typical and fast corners is 0.72 and 0.56 of that at the slow corner, which gives the bridge 330 and 260 ps there.
The constraints read the corner that each sign-off session names. A bridge that kept 460 ps at the fast corner
would put its edge about 200 ps after our AXI output registers there, and the hold delay that would mend that
costs more than the outputs' setup budget at the slow corner. The integration notes state this condition.

The bridge clock's ideal edges lie 460 ps after ``core_clk``'s, so the timer pairs an AXI output's launch with the
bridge's copy of the same edge, which in fact comes before the launch, since both trees end near the same time.
A setup multicycle of 2 from ``core_clk`` to the bridge clock restores the real pairing with the next edge, and
hold then stays on the same edge, where it belongs.

Clock gating
~~~~~~~~~~~~

Clock gates are the kit's ICG cells behind ``sgm_clock_gate``, with the test enable driven by ``scan_en``, so
shift opens every gate. A gate counts as a point of the tree, and the leaves behind it are balanced like any
other.

Power
-----

The core rail ``VDD`` and the PLL rail ``VDDPLL`` are both 0.7 V and share ``VSS``. A partition routes signals on
M1 to M6 and has its supply pins on M6 straps. The top routes signals up to M7, carries power on M8 and M9, and
drops to the partitions' M6 pins through M7. Over each partition the M7 straps belong to the partitions' own
grid, with a ``VDD`` and a ``VSS`` strap either side of the partition's middle, and the core grid's M7 stops at the
partitions, so that no crossing gets two grids' via arrays. There is no core grid over the PLL, whose rail comes
from two dedicated bumps just north of it.

.. list-table:: Power estimates
   :header-rows: 1

   * - Item
     - Estimate
     - Basis
   * - Partition SRAMs
     - 32 mW
     - 4 x 5 + 2 x 2 + 2 x 4 mW for the 256x128, 256x32 and 64x256 macros
   * - Partition logic
     - about 25 mW
     - 24,000 cells
   * - Spine
     - about 17 mW
     - 16,000 cells
   * - Core rail
     - about 245 mW, 350 mA
     - 4 x 57 + 17 mW
   * - PLL rail
     - 3 mW, 4.3 mA
     - the analog team's figure

The static drops of the two levels add on the core rail, so its 3% is shared out as 1% inside a partition and 2%
at the top. The PLL rail's 2% lies wholly at the top, and since the top has one limit for all its rails, the top's
share of the core rail cannot be raised above 2%. For the PLL rail the limit is 14 mV at 4.3 mA, so the path from
the two bumps to the PLL's pins may have up to 3.3 ohm, which two short M9 and M8 straps meet easily.

We assume that the SoC's bump map puts ``VDD`` and ``VSS`` bumps each on a 50 um pitch, staggered, which gives
about 60 ``VDD`` bumps over the die and about 6 mA a bump. Each bump is modelled as nine points along each M9
strap that passes under its 16 um pad, since the pad's vias cover the whole overlap. With M8 and M9 straps of
1.6 um on an 8 um pitch, the sign-off of the finished top read 3.00% on ``VDD`` and 3.77% on ``VSS`` with one
point on each strap at a pad's centre, and 2.03% and 3.13% with the points along the overlap, all over the top's
2%, with the worst points under the middle of the partitions. The straps are now 2.0 um wide, the
widest that the kit allows, on a 6 um pitch, the closest that the 1 um spacing of wide M8 and M9 allows,
which puts a third of each layer on each rail instead of a fifth. The whole sign-off run of 978b412 then read
1.69% on ``VDD``, 2.24% on ``VSS`` and 0.54% on ``VDDPLL``, so ``VSS`` is still over the top's share, again
under the middle of ``u_part_sw``. The north part of the spine is mostly empty and takes decap.

Scan
----

Every flop is a scan flop except the two stages of each reset synchronizer, which are the kit's set/reset flops and
have no scan version. ``test_mode`` releases those synchronizers' outputs, so the tester controls the resets. The
flops are swapped to scan flops after the floorplan and stitched by location after the first global placement.
Shift runs at 100 MHz, ``core_clk`` through the PLL bypass and ``hclk`` from the tester.

A partition has four chains, ``scan_in[3:0]`` to ``scan_out[3:0]``. The top has nine. Chains 0 to 7 run on
``core_clk``. Chain c passes through chains 2(c mod 2) and 2(c mod 2) + 1 of partition c/2, in the order
``u_part_nw``, ``u_part_sw``, ``u_part_ne``, ``u_part_se``, as the RTL connects them, and then through a share
of the spine's core flops to its ``scan_out`` port. The partitions' scan inputs so keep the drivers that the RTL
gives them. The spine's 7,439 core flops are cut into eight bands from north to south, and the four north bands
go to the chains of the north partitions, so each chain runs from its partition to the band beside it. Chain 8 holds the 239 ``hclk`` flops, which shift on their own clock. No chain changes
clock, so none needs a lock-up latch, and no chain ends on a synchronizer's first stage.

.. list-table:: Top chains (run top_m2)
   :header-rows: 1

   * - Chains
     - Spine flops
     - Partition flops
     - Length
   * - 0 to 7
     - 929 or 930 each
     - two partition chains of 2,825 each
     - 6,579 or 6,580
   * - 8
     - 239 (``hclk``)
     - none
     - 239

Floorplan
---------

Partition
~~~~~~~~~

The partition is sized from its macros and the cell estimate. The eight macros take 9,432 um² (four 256x128 of
16.72 x 84 um, two 256x32 of 8.36 x 42 um and two 64x256 of 33.25 x 46.8 um). We take the 24,000 cells at about
0.2 um² each after the scan swap, since about a third of them are scan flops of 0.36 um², which with the taps
comes to about 4,900 um². At 53% utilization, counting cells, taps and macros over the core area at global
placement, the core is (9,432 + 4,900) / 0.53 = 27,100 um². An aspect of 1.2 with the long edge facing the spine
gives 150 x 180.3 um, which we round to 150 x 181 um. The trial synthesis counted 42,383 cells (section Trial
synthesis), and the same rule with the synthesized 6,298 um² of cells and the taps then gives a core of
161.73 x 194.13 um, which the floorplan script derives by itself from the netlist.

The coordinates below are for the partition in orientation R0, with its pins on the east edge and its origin at
the south-west corner. They are nominal, since the floorplan script derives them from the synthesized core size
and snaps them to the track and row grid. Every macro keeps about 2 um from the partition edge.

.. list-table:: Partition macros (R0)
   :header-rows: 1
   :widths: 28 18 24 30

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - Bank A, two 256x128 stacked
     - MY
     - 2.00 to 18.72
     - 6.5 to 90.5 and 90.5 to 174.5
   * - Bank B, two 256x128 stacked
     - MY
     - 26.72 to 43.44
     - 6.5 to 90.5 and 90.5 to 174.5
   * - Banks A and B, 256x32
     - MY
     - 51.44 to 59.80
     - 90.5 to 132.5 (A) and 48.5 to 90.5 (B)
   * - Vector store, 64x256 (positions 0 to 7)
     - R0
     - 114.75 to 148.00
     - 132.2 to 179.0
   * - Vector store, 64x256 (positions 8 to 15)
     - R0
     - 114.75 to 148.00
     - 2.0 to 48.8

The macros have their pins on one long edge, on M4, and block M1 to M4, so the partition's M5 and M6 pass over
them. The row-buffer macros stand near the west edge in three columns, mirrored so that their pins face east. Six
macros along one edge would need 4 x 84 + 2 x 42 = 420 um against 181 um, so bank A's pair is stacked in one
column of 168 um and bank B's pair in a second. Between the columns an 8 um channel takes bank A's pins, about
160 M5 tracks, enough to stagger the via stacks of 269 pins along each 84 um edge, and bank A's nets then cross
bank B on M6. The two 256x32 macros form a short third column at mid-height behind another 8 um channel. The
vector-store macros sit at the east corners with their pins facing west, toward the lanes.

The lanes fill the area between the third column and the vector store, about 55 um wide, in order from lane 0 in
the north to lane 15 in the south. The north vector-store macro holds vector positions 0 to 7 for lanes 0 to 7,
and the south one positions 8 to 15. The row-buffer bit map follows the same order. Lane j keeps 16 of its 18
bits in the 256x128 macro of its half in each bank (lanes 0 to 7 in the north macro, 8 to 15 in the south one)
and its other 2 bits in the 256x32 macro, so most of a lane's bits are beside it.

All 148 pins are on the east edge, in a band at mid-height between the two vector-store macros, with ``clk`` in
the middle at y = 90.5 um. They are grouped by interface (``vec_`` 67 pins, ``cfg_`` 51, ``disp_`` 18, and
``clk``, ``rst_n``, scan and test 12) and sit on M4 every 0.192 um (four tracks), with 1 um between groups, so
the band is about 32 um, from y = 74.5 to 106.5 um. Every port is registered next to its pin.

Top
~~~

The die was planned at about 380 x 378 um and is 408.1 x 408.9 um with the partitions of the trial synthesis,
since the floorplan script derives it from the partition's size. The partitions sit at the four corners, ``u_part_nw`` and ``u_part_sw`` in
orientation R0 and ``u_part_ne`` and ``u_part_se`` mirrored (MY), so every partition's pins face the spine.

.. list-table:: Main sizes of the top
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Size
     - Derivation
   * - PLL body
     - 48 x 36 um
     - the analog team's 48 x 36 um, 48 wide and 36 tall in R0, with all pins on its north edge
   * - PLL keep-out
     - 64 x 52 um
     - the body and its 8 um halo, free of cells, with no routing over the body
   * - Stream corridors
     - 6 um of cells each
     - one on each side of the keep-out, whose halo beside it takes wires, so 14 um for wires
   * - Spine width
     - 76 um
     - 64 + 2 x 6
   * - Channel between north and south partitions
     - 12 um
     - the requirements' limit
   * - Die width
     - 380 um
     - 2 + 150 + 76 + 150 + 2, with a 2 um margin at each edge
   * - Die height
     - 378 um
     - 2 + 181 + 12 + 181 + 2

The west partitions span x = 2 to 152 um, the spine 152 to 228 um and the east partitions 228 to 378 um. The
south partitions span y = 2 to 183 um and the north ones 195 to 376 um. Their pin bands lie at y = 76.5 to 108.5
um and 269.5 to 301.5 um.

Every external port is on the spine's south edge, in an interface strip that holds the AXI and AHB port
registers, both masters, the normalizer and the stream FIFOs. At the spine's estimate of 16,000 cells of about
0.2 um² and a density near 60%, the strip is about 60 um tall, and the trial synthesis sets its height. The 543
ports (308 read, 126 write, 82 AHB and 27 clock, reset, scan and test) fit on the strip's 76 um edge at about
0.42 um apart on each of M3, M5 and M7, 181 a layer.

The PLL is centered in the spine just north of the strip, in R0, since a FinFET macro cannot be turned by 90
degrees. At the die of 408.1 x 408.9 um and the strip height that the synthesized cells give, the PLL stands at
(180.05, 107.81) um, so its keep-out spans x = 172.05 to 236.05 um and y = 99.81 to 151.81 um, in the spine from x
= 166.05 to 242.05 um. We read the requirements' "no routing over it" as no routing over the PLL's body, as the
plan has from its first version, so the halo takes wires but no cells. Its two ``VDDPLL`` bumps are north of it,
and ``sgm_clock_reset`` sits beside its pins. The four input streams and the result streams run north through the
corridors on both sides of the keep-out. A corridor carries the ports of two partitions, about 300 nets. Wires may
use its 6 um and the 8 um halo beside it, which give 388 M3, 291 M5 and 218 M7 tracks, so it stays under 40% full.
The partitions' tap halo takes 2.16 um of it, so each corridor's rows are about 3.8 um wide. They hold the spine
side of the nearer south partition's ports, about 140 registers, the clock chains that pass the PLL and a spare
group each. The south pin bands sit beside the strip and the keep-out and are reached straight from the corridors,
and the north ones lie about 200 um further on, where the spine is free across its width. The spine side of every
partition port is registered next to the partition's pin.

The channel between the north and south partitions carries no signal, since every partition pin faces the spine,
and holds only the top's grid and fill. The north part of the spine is mostly empty and takes decap.

The partition port budgets must hold in all four placements, for setup where the wires are longest (the north
partitions, whose streams come from the strip) and for hold where the clock arrives earliest.

Trial synthesis
---------------

The trial synthesis counts the cells of the partition and the spine at 16 lanes, full size, and checks the
estimates from which the floorplan and the power figures are derived. A count off the estimate resizes the
partition by the rule of section Floorplan, and the figures here are then replaced by the counts.

.. list-table:: Trial synthesis against the estimates (runs ``part_m1`` at 8d1664b and ``top_m1`` at 4b8e13b)
   :header-rows: 1

   * - Figure
     - Estimate
     - Count
   * - Partition cells
     - 24,000
     - 42,383 (11,300 registers, 16 clock gates)
   * - Spine cells
     - 16,000
     - 28,386 (7,684 registers, 25 clock gates)
   * - Engine cells (four partitions and the spine)
     - 112,000
     - 197,918
   * - Skew-register flops in a partition
     - about 2,900
     - 2,598 (top 864, top-left 1,632, top-right hold 96, boundary 6)
   * - Column-minimum flops in a partition
     - 1,152
     - 1,134
   * - SLVT share of cells
     - at most 28%
     - 0.3% (partition), 1.9% (spine)
   * - Partition size at 53%
     - 150 x 181 um
     - 163.89 x 196.29 um (core 161.73 x 194.13 um, 53.5%)
   * - Die
     - 380 x 378 um
     - 408.1 x 408.9 um

The partition came out at 1.77 times the estimate. About 23,000 of its cells are flops and the inverter that
synthesis puts after each one, because every flop of the kit has only an inverted output and the netlist keeps
each register's polarity. The rest is the lane arithmetic, which the estimate had about right. The partition
therefore has 6,298 um2 of cells beside its 9,227 um2 of macros, and the rule of section Floorplan gives a core
of 161.73 x 194.13 um at 53.5%. The top grows with it, and the planned size of the engine is now about
198,000 cells on a die of 408.1 x 408.9 um. The lane count stays 16, since the macro widths tie it there
(section Throughput), and no function was cut or added to move the count.

Verification
------------

The reference model computes the sections Arithmetic and Strip paths bit for bit, and both benches check the RTL
against it through case files that ``tests/cases/gen_cases.py`` writes from the model. The engine bench
(``sgm_engine_tb``) drives the AXI and AHB ports with slave and master models, and the partition bench
(``sgm_part_tb``) drives one partition's ports. Both are self-checking, are written from this specification and
:doc:`interface`, and choose a run with ``+test=``. Every engine run checks each AXI address against the image
and the map, the count of reads and writes of every 16-pixel group, the write order of each strip, the limits of
32 reads and 16 writes outstanding, and that no AXI valid or ready is high in core reset or in the two cycles
after it. Every partition run checks each result word, the credits and the beat counts, with the macro wrappers'
one-access assertions on.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - engine ``workload``
     - a 400 x 12 image in eight strips on all four partitions at a read latency of 200 cycles, measuring
       ``FIGURE engine_mpx_per_s`` over the second round's steady rows (fails under 255.7) and giving the
       activity for power
   * - engine ``edges``
     - a width of 176 (not a whole number of strips), the normalizer pixels ``(255, 0, 0, 0, 0, 0, 0, 0)`` and
       ``(200, 20, 20, 20, 20, 20, 20, 20)`` at the edges and strip joins, random stalls, and a second image at
       high addresses
   * - engine ``flat``
     - a flat region and a block with no texture, with slow write responses that reach the 16-burst limit
   * - engine ``hreset``, then ``start_hreset``
     - ``hresetn`` alone in mid-job (the job finishes, defaults return, nothing starts unasked), START together
       with ``hresetn``, and ``hresetn`` while a START is pending; then START followed by ``hresetn`` at the first
       to third ``hclk`` edge, at FBDIV 1 to 10, where only the programmed job may run
   * - engine ``reset``
     - ``rst_n`` alone in mid-job, START together with ``rst_n``, and pulses of 0.5 and 20 ns right after START,
       after which no job may start
   * - engine ``burst``
     - ``rst_n`` after two of four write beats with reads in flight, the slave models reset by ``bridge_rst_n``,
       and a correct next job
   * - engine ``lock``, then ``short_pulse``
     - lock lost in mid-job, PLL_CTRL kept, relock and a rerun; then ``rst_n`` pulses of 20 to 900 ps with no
       core edge inside, with 16 write bursts waiting, after which no AXI valid may rise until a new START
   * - engine ``first``, then ``credit_pulse``
     - an AHB write and read in the first cycle after ``hresetn`` rises, and a START from the first cycle after
       ``bridge_rst_n`` rises; then a 300 ps ``rst_n`` pulse placed so that a partition registers a row credit at
       the second edge after it, and a next job with an exact map
   * - engine ``registers``, then ``write_edge``
     - reset values, reserved bits, P2 of 33 and 63, SIZE limits, sizes other than a word, unaligned and unmapped
       addresses, refusals during a job, IRQ_STATUS and ``irq``; then START and PLL_CTRL writes that ``hresetn``
       cuts short, and reads in a write's last cycle
   * - engine ``pll``, then ``pll_pins``
     - power-down, a new FBDIV and power-up while the core is in reset, a job at FBDIV 8 with ``hresetn`` alone
       in its middle (PLL_CTRL and the 1.25 ns clock kept), ``rst_n`` keeping PLL_CTRL, both resets restoring
       it, and test-mode bypass; then ``rst_n``, lost lock and both resets at FBDIV 8, with and without PWRDN,
       with a monitor of the PLL's pins
   * - engine ``errors``
     - SLVERR and DECERR on reads and writes, with AXI_ERR, the ERR interrupt and a complete map
   * - engine ``irq``, then ``error_again``
     - the DONE and ERR interrupts against clears in the same and nearby cycles; then SLVERR on the first and
       tenth write response of a job, and on an early and a late read burst, with ERR cleared between them
   * - partition ``workload``
     - three strips back to back at full rate, measuring ``FIGURE tile_mpx_per_s`` (fails under 85.2, the rate
       that the busiest partition needs)
   * - partition ``stalls``, three seeds
     - random input gaps, late descriptors, noise on unused fields, and short and long ``disp_ready`` stalls
   * - partition ``edges``, ``last``
     - strip 0 with candidates at ``x - d < 0``, ``cfg_last`` of 47 and 31, and random vectors past the last
       column, which only the top-right flag keeps out
   * - partition ``extremes``
     - P1, P2 and UNIQ at 31, 32 and 255, at 0, and mixed, with path costs reaching 63
   * - partition ``flat``
     - one disparity everywhere, and a strip with no texture, where every sum ties and disparity 0 must win
   * - partition ``reset``
     - ``rst_n`` in mid-strip and a descriptor in the first cycle after it

The design review's case of a capture overwriting the stacks during a job (:doc:`design_review`, S6) binds the
SoC and has no bench run. The normalizer's clamp cannot act with the table of section Normalizer, so the second
review pixel gives exactly 7 and the clamp itself is not exercised.

Beside sign-off, the project's own checks cover what it does not measure at one level: a scan shift simulation
through every chain of both final netlists and a four-state simulation in which no control output is unknown
after reset (``runs/gate_sims.rst``), flat timing of both levels with extracted parasitics in both modes at SS
and FF, the insertion delay and skew from the PLL to every flop and SRAM in all four placements, the exported
clock, the AXI port registers against the bridge's edge, the partitions' utilization, aspect and channels, the
SLVT share and the split of the static drop (``runs/checks.rst``). Each was seen to fail on a bad input.

RTL freeze
~~~~~~~~~~

The RTL is frozen at 29093bf. Its logic last changed at 8462851, which gave PLL_CTRL's reset and STATUS a reset
synchronizer, since a short ``rst_n`` pulse could slip between the samples of the plain synchronizers. The top's
whole sign-off run then failed its gate-level runs on the SRAM wrappers' one-access assertions, which judged the
partitions in the first cycles of a random start, before their reset had flushed the pipelines that drive the
enables. 29093bf leaves those cycles unjudged; both levels synthesize to the same netlists. Later changes need a
reason from a report, a review or a failing test.
