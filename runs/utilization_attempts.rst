Starting utilization attempts
=============================

Release 1.0 (commit 4d34786) meets the 5,280 x 1,320 um outline but starts at
66.8% flat, and its slice at 75.6% by its own figure, against the specified
62% and 70%. A slice starts with 605,262 um2 of cells against its share of
about 521,000 um2. This record breaks the four units that overrun their budget
down by register group, and then records the design changes made to close the
gap, each laid out in the specified outline.

Where the area is
-----------------

``scripts/register_groups.py`` reads the scan netlist of a level (the scan DEF
that placement starts from) and gives each register group its flops and the
logic of its input cone, back to the registers and ports that feed it. A gate
shared by several cones is split evenly among them. Flop area is that of the
scan flop, 63.5 um2 with a reset. The figures below are of the slice of commit
70f654d, whose netlist is that of release 1.0, and are grouped from the
script's output by name.

.. list-table:: Gate engine, walkers and divider (``u_gate``)
   :header-rows: 1
   :widths: 52 12 18 18

   * - Register group
     - Flops
     - Flops, um2
     - Logic, um2
   * - Walker positions, five walkers (four queues and the tracker), 36 bits
     - 180
     - 11,431
     - 2,988
   * - Time left in each walker's entry, 32 bits
     - 160
     - 10,161
     - 2,209
   * - Walker entry index and list
     - 45
     - 2,858
     - 2,003
   * - Close times, two per queue
     - 144
     - 9,145
     - 3,896
   * - Walker flags (busy, parked, found, wrapped and others)
     - 49
     - 3,113
     - 6,850
   * - Datapath stages a to d (read, entry, duration)
     - 67
     - 4,267
     - 4,560
   * - Datapath stage w (start, end, next remaining)
     - 124
     - 7,877
     - 6,655
   * - Next gate event register
     - 90
     - 5,716
     - 2,322
   * - Time, previous time and step detection
     - 163
     - 10,355
     - 12,764
   * - Operational list settings and change time
     - 204
     - 12,964
     - 3,104
   * - Current entry (start, time left, gates, hold, work, gap)
     - 159
     - 10,107
     - 14,174
   * - Cycle start scan
     - 71
     - 4,511
     - 3,073
   * - List window holding, write data and copy
     - 169
     - 10,738
     - 3,747
   * - Divider (cycle position)
     - 41
     - 2,605
     - 6,249
   * - Other control
     - 6
     - 385
     - 1,476
   * - Total
     - 1,672
     - 106,204
     - 76,073

.. list-table:: Port registers (``u_csr``), register map widths
   :header-rows: 1
   :widths: 52 12 18 18

   * - Register group
     - Flops
     - Flops, um2
     - Logic, um2
   * - FRAMES_TX and OCTETS_TX, four queues, 32 bits each
     - 256
     - 16,258
     - 3,919
   * - HI_CREDIT and LO_CREDIT, four queues
     - 256
     - 16,258
     - 587
   * - RING_BASE_LO (29 bits), RING_BASE_HI (8), RING_SIZE and PROD_INDEX (16)
     - 276
     - 17,526
     - 1,328
   * - EXP_REGION and PRE_REGION (9 + 10 bits each)
     - 152
     - 9,652
     - 457
   * - IDLE_SLOPE (17 bits) and QUEUE_CTRL (3 bits)
     - 80
     - 5,082
     - 533
   * - FRAGMENTS_TX, HOLDS and UNDERRUNS
     - 96
     - 6,096
     - 2,234
   * - Administrative list settings and CT_THRESHOLD
     - 155
     - 9,884
     - 953
   * - Holding registers of the 64-bit reads
     - 64
     - 4,064
     - 113
   * - Read data multiplexer and answer
     - 34
     - 2,160
     - 17,900
   * - Request registers
     - 45
     - 2,859
     - 30
   * - Status, sticky flags and event queues
     - 21
     - 1,341
     - 362
   * - Total
     - 1,435
     - 91,174
     - 28,414

Every field is held at the register map's own width, so the port registers
hold no spare bits. Two thirds of the unit is per-queue state, and the read
multiplexer is most of its logic.

.. list-table:: Frame fetch (``u_frame_fetch``) with its staging
   :header-rows: 1
   :widths: 52 12 18 18

   * - Register group
     - Flops
     - Flops, um2
     - Logic, um2
   * - Staging FIFO words, two buffers of 4 x 64 bits
     - 512
     - 32,514
     - 347
   * - Staging pointers and counts
     - 14
     - 889
     - 607
   * - Burst tracking entries
     - 68
     - 4,318
     - 695
   * - Frame address, four queues
     - 148
     - 9,399
     - 5,095
   * - Region head and allocation pointers, four queues
     - 72
     - 4,572
     - 7,420
   * - Region word counts (free, reserved, done, written), four queues
     - 176
     - 11,176
     - 7,367
   * - Frame length left, four queues
     - 40
     - 2,540
     - 1,826
   * - Burst issue
     - 39
     - 2,483
     - 6,326
   * - Write port
     - 32
     - 2,032
     - 4,651
   * - Done and discard
     - 67
     - 4,259
     - 6,043
   * - Data ready
     - 10
     - 635
     - 3,703
   * - Descriptor request and retry
     - 9
     - 573
     - 896
   * - Total
     - 1,187
     - 75,385
     - 44,976

The descriptor prefetcher (``u_desc_fetch``) holds 465 flops and 50,443 um2,
most of it per-queue ring state: the head descriptors (120 flops), the
consumer indexes (64), the burst address (40) and four 7-bit counts per
queue.

Three attempts
--------------

Each attempt is a change of the design, written into the specification first
and reviewed from the requirements and the changed sections alone (design
review, DR-35 onward). Each was laid out in the specified outline of 5,280 x
1,320 um with slices of 1,290 x 1,170 um by ``make ci-flow THREADS=4`` in a
build of its own, then ``make area-report`` and ``make check``. The attempts
build on each other, so attempt 3 holds all three changes.

1. **A shorter shared datapath in the gate engine** (commit 48c0143,
   specification sections Walker datapath and Gate lists). The walkers' six
   pipeline stages become five, each stage reads its walker's own registers
   instead of carrying its fields, the divider's remainder and the change
   computation's partial results live in registers that are free at the
   time, and the list window and list copy take their data from registers
   that already hold it. The gate units lose 277 flops.
2. **A different encoding of the frame buffer regions** (commit f47ec3b with
   the spare placement of a959f22, section Region state). Each region is
   held as three counts and a head pointer in ``frame_fetch``, with the
   completed count kept once in ``mac_merge``. The reservation address and
   the fetch's copy of the completed count are derived instead of stored.
3. **A different storage of per-queue state** (commit 0edff6b, sections
   Descriptor cache and Port registers). FRAMES_TX, OCTETS_TX and the ring
   bases move into free words of the descriptor cache, which holds 32
   descriptors per queue as the requirements ask. Each word has a flop that
   says it was written since reset. The counters take one read-modify-write
   per frame or fragment in cycles that no descriptor access uses.

.. list-table:: Slice starting cells by unit, um2 (``make area-report``)
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - ``u_gate``
     - 182,244
     - 164,764
     - 163,953
     - 163,793
   * - ``u_frame_fetch``
     - 126,834
     - 126,504
     - 118,273
     - 118,188
   * - ``u_csr``
     - 120,021
     - 120,142
     - 119,856
     - 94,626
   * - ``u_desc_fetch``
     - 50,507
     - 50,322
     - 50,341
     - 47,350
   * - ``u_mac``
     - 38,786
     - 39,060
     - 37,059
     - 37,202
   * - Slice, starting cells
     - 605,262
     - 587,936
     - 576,451
     - 546,606

.. list-table:: Layout figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - Slice flops
     - 5,689
     - 5,412
     - 5,322
     - 4,957
   * - Slice utilization, start, placed, routed
     - 75.6, 78.2, 81.8%
     - 74.4, 77.1, 80.9%
     - 73.6, 76.4, 80.7%
     - 71.7, 74.2, 77.8%
   * - Flat utilization, start
     - 66.8%
     - 65.8%
     - 65.1%
     - 63.4%
   * - Slice at global route: WNS, TNS (ns)
     - +0.35, 0
     - -0.36, -1.25
     - -0.69, -28.06
     - +0.41, 0
   * - Slice global route overflow, tracks on edges
     - 165 on 165
     - 2,500 on 2,075
     - 332 on 300
     - 248 on 237
   * - Slice routed: setup, hold (ns), router violations
     - +0.35, +0.05, 0
     - -0.40, +0.04, 0
     - +0.31, +0.04, 0
     - +0.30, +0.02, 0
   * - Top routed: setup, hold (ns)
     - +1.23, +0.12
     - not laid out
     - +1.23, +0.11
     - +1.49, +0.11

The release 1.0 column is this session's flow of commit a125224, whose
netlist is that of release 1.0. All overflow figures are of edges that still
have free tracks, after the global router's last pass. Attempt 1's slice
missed setup by 0.40 ns after routing, on the frame fetch's burst issue path,
whose logic that attempt did not touch: the changed gate netlist moved the
placement, and a 0.34 pF wire from a repair buffer to an XOR gate carried 1.6
ns. The flow stops on an unlisted slack, so that attempt's top was not laid
out. Attempt 2 rewrote that path, and its slice met setup after routing from
-0.69 ns at global route, which repair recovered. Attempt 3 met timing at
every stage with less congestion than release 1.0.

Attempt 3 starts at 63.4% flat, 1.4 points above the specified 62%, and its
slice at 71.7% against 70%. It stays as the design. What limits the area now
is the gate engine, at 163,800 um2 against a budget of 135,000 um2: its
64-bit time and step detection, the operational settings that the registers
read back, and per-queue lookahead state that the guard band and the 9-cycle
gate-open latency need (two close times for each queue, so that a window
that reopens is known when it opens). The frame fetch with its staging keeps
the 4-word FIFOs that the in-flight limit needs (section Staging depth).

The RTL freeze of release 1.1, commit 306c9a4, is attempt 3 with the hold of
descriptor bursts during a counter update (design review DR-46). Its flow at
six threads gave the same starting utilization, 71.7% in the slice and 63.4%
flat, with the slice routed at +0.35 ns setup and +0.03 ns hold, the top at
+0.51 ns and +0.07 ns, and no router violations at either level. Placed, a
slice holds 39,755 cells and the top 8,633, 167,653 in all.
