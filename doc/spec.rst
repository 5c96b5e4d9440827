=========================
Nakuru-TAS specification
=========================

The design
==========

Nakuru-TAS is the transmit scheduler and DMA block of the TSN switch-endpoint
chip. It sends the frames of the chip's four 1 Gb/s ports, eight traffic
classes each. For every port it walks an IEEE 802.1Qbv gate control list
against the chip's 64-bit nanosecond time, keeps a cache of each queue's
descriptor ring filled through an AXI4 read manager, fetches frames into
on-chip buffers, and picks the next frame under gate state, credit-based
shaping and a guard band. A MAC merge transmitter frames express and
preemptable traffic as IEEE 802.3br describes and sends one octet per cycle on
a GMII-style interface. Software loads lists and settings through a
request/acknowledge register port on its own clock.

The process is IHP SG13G2 and the functional clock is 125 MHz, which is the
ports' octet rate. Every port sustains back-to-back 64-byte frames, one every
84 cycles (8 octets of preamble and SFD, 64 octets of frame and 12 cycles of
inter-packet gap).

Data flows from north to south. Descriptors and frame data arrive on the AXI
read data channel at the north edge, are written into each port's SRAMs, and
leave as octets at the port adapters on the south edge. The time input and the
register port enter at the west edge and run along the north strip to all four
ports.

What you see at the ports and in the registers, and the rules that they
follow, is given in the interface specification.

Levels and units
================

The design has two levels. ``tx_port`` is a hardened partition, one port slice,
placed four times as ``u_port0`` to ``u_port3``. ``tsn_tx`` is the top and holds
the logic that the ports share.

The number of traffic classes per port is the package constant
``tsn_pkg::NUM_TC``. It was planned at 8, and this release is built with 4,
which takes about a third off the cell count and leaves the line rate
unchanged. NUM_TC must be 4 or less, because the queue counters and ring bases
are kept in descriptor cache words 128 and up, above the 32 descriptors of
each queue (see Queue counters and ring bases). An assertion in
``desc_prefetch`` fails for a larger value. Every ``tx_port`` instance is
built without a parameter override, so one hardened slice serves all four
places.

.. list-table:: Units and their size as planned at eight classes
   :header-rows: 1
   :widths: 10 22 52 12

   * - Level
     - Unit (module)
     - Function
     - Cells
   * - tx_port
     - ``gate_engine``
     - Gate list walk, a lookahead position per queue with its next close
       times, list swap and list copy, cycle start computation
     - 5,500
   * - tx_port
     - ``desc_prefetch``
     - Ring state per queue, descriptor cache fill, descriptor reads
     - 3,800
   * - tx_port
     - ``frame_fetch``
     - Frame reads into per-queue buffer regions, region pointers, write
       staging
     - 3,700
   * - tx_port
     - ``rd_port``
     - Read requests of the slice under credit, read data routed by ID
     - 800
   * - tx_port
     - ``tx_select``, ``cbs_shaper``
     - Eligibility per queue (gate, credit, guard band, data ready) and the
       registered transmit decision
     - 4,200
   * - tx_port
     - ``mac_merge``
     - Express and preemptable framing, FCS and mCRC, fragmentation, IPG,
       GMII output
     - 3,000
   * - tx_port
     - ``port_csr``
     - Port settings, status, counters, gate list window
     - 3,000
   * - tsn_tx
     - ``axi_rd_mgr``
     - Read request arbitration among the four slices, read data broadcast
     - 2,500
   * - tsn_tx
     - ``cfg_bridge``
     - Register port on reg_clk and its crossing to core_clk
     - 800
   * - tsn_tx
     - ``csr_fabric``, ``top_csr``
     - Core-clock register bus to the slices through one request and one
       answer stage, global registers
     - 1,700
   * - tsn_tx
     - ``time_dist``
     - Time input register and the trunk register shared by the slices
     - 1,500
   * - tsn_tx
     - Clocking, resets, repeaters
     - Synchronizers, clock gates, long-wire buffers
     - 1,500

The table gives the sizes of the plan at eight classes. The release is built
with four, the most that the layout of the descriptor cache allows. SRAMs,
clock gates, synchronizers and reset synchronizers sit behind the wrappers
``sram_256x48``, ``sram_256x64``, ``sram_512x64``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``.

The plan estimated 24,000 placed cells a slice and 8,000 at the top, 104,000
in all, at an average of 18.3 um2 a cell. The full function at four classes
needs about 41,900 placed cells a slice and 8,500 at the top, about 176,000
in all (run record *Release 1.4*).

.. list-table:: Placed cells at four classes
   :header-rows: 1

   * - Cells
     - Slice
     - Top
   * - Scan flops, clock gates, logic and ties of the scan netlist
     - 30,950
     - 4,152
   * - Spare clusters
     - 1,449
     - 315
   * - Added by the flow (repair, clock tree, hold and port buffers), less the gates that repair removes
     - 9,485
     - 3,992
   * - Placed cells after routing, without fill
     - 41,884
     - 8,459

Three things set the count above the estimate. The register map and the
per-queue state hold about 5,000 flops a slice, each a 63.5 um2 scan flop,
so the flops alone take 57% of the slice's starting area. The wide datapaths
(64-bit time, 36-bit offsets, 32-bit counters and credits) map onto the
kit's small two-input and AOI cells, which averages about 9 um2 a logic cell.
The flow then adds about 9,500 cells a slice, most of them buffers of 4 to
8 um2 for repair and the clock tree. A cell of the slice therefore averages
16.5 um2, close to the estimate, but the function needs about 691,000 um2 of
routed cells a slice against 440,000.

Memories
========

Each slice holds five single-port SRAMs of the kit's ``RM_IHPSG13_1P`` family.

.. list-table:: SRAMs of one slice
   :header-rows: 1
   :widths: 16 30 18 14 22

   * - Instance
     - Macro
     - Size (um)
     - Area (um2)
     - Use
   * - ``u_gl_a``, ``u_gl_b``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 70,850 each
     - The two gate lists, administrative and operational
   * - ``u_desc``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 93,181
     - Descriptor cache, 32 descriptors per queue, the queue counters and the
       ring bases
   * - ``u_fb_e``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 150,102
     - Express frame buffer
   * - ``u_fb_p``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 150,102
     - Preemptable frame buffer

One slice's macros take 2 x 70,850 + 93,181 + 2 x 150,102 = 535,085 um2. The
four slices hold twenty macros and 2.14 mm2.

Gate lists
----------

The register port writes the administrative list and the gate engine reads
the operational list. At the programmed change time the two SRAMs swap roles.
The engine then copies the new operational list into the other SRAM in the
read cycles that it does not need, so that the administrative list still reads
back as software wrote it and a later change of the base time alone installs
the same list again. Window accesses wait until the copy ends.

Descriptor cache
----------------

The cache holds a ring of 32 descriptors per queue, in words 32 x q to
32 x q + 31 for queue q. Read data is written into it from the slice's read
data register, in the cycle in which each beat arrives. Descriptor writes take
priority over the reads by the frame fetch and the head frame's length lookup,
and the write address of a burst is loaded from its tracking entry before its
first beat can arrive, so no descriptor beat ever waits and the cache needs no
staging FIFO. An assertion fails on a descriptor beat that finds no write
address. The prefetcher reserves at most 32 descriptors of a queue ahead of
CONS_INDEX. For 64-byte frames that covers 32 frame times of 84 cycles, or
2,688 cycles, which is about 19 read latencies of 138 cycles, while one
12-beat burst brings 12 descriptors.

Queue counters and ring bases
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The cache also holds FRAMES_TX, OCTETS_TX and the ring base of every queue.
Words 128 + 2 x NUM_TC to 255 are not used. The layout needs NUM_TC of 4 or less,
and an assertion in ``desc_prefetch`` fails otherwise.

.. list-table:: Register words of the descriptor cache
   :header-rows: 1
   :widths: 18 40 42

   * - Word
     - Bits
     - Written by
   * - 128 + q
     - [63:32] FRAMES_TX, [31:0] OCTETS_TX
     - The counter update
   * - 128 + NUM_TC + q
     - [36:29] RING_BASE_HI[7:0], [28:0] RING_BASE_LO[31:3], the rest unused
     - A register write of either half, through the write mask

In flops these took 404 scan flops and 12 clock gates a slice. In the cache
they need 12 written flags, a run counter, an update register and the sharing
of the cache's port, about 60 flops. The SRAM is not cleared by reset, so each
counter word and each ring base half has a written flag. Until its flag is set,
a register read returns 0, the update adds to 0 and the prefetcher takes 0.

``port_csr`` counts the data octets of a run in an 11-bit run counter. A run is
the data octets of one queue in consecutive cycles, which is one frame or one
fragment, because an FCS, mCRC or error octet, the IPG and the next preamble
separate any two runs. The run also notes whether it ended with the
last octet of a frame. In the first cycle without a data octet of its queue,
the ended run moves into the update register, if that is empty. The update
reads the queue's word, adds the run two cycles later to the word in the
wrapper's read data register, 1 or 0 to bits [63:32] and the octets to bits
[31:0], and writes the sum back. Each 32-bit half wraps on its own, so a wrap
of OCTETS_TX does not carry into FRAMES_TX.

The prefetcher reads the ring base word of its queue for every burst. After
the scan has chosen the queue, the read waits for the descriptor accesses,
and the burst calculation takes the word from the wrapper's read data register
two cycles after the read. A descriptor burst is therefore requested at least
two cycles later than with the ring base in flops, and later still while
descriptor beats hold the port. The prefetcher also requests no burst while
the update register is full or an ended run waits in the run counter, so a
burst can be delayed by one update wait after the end of a frame or fragment.
These delays are small against the read latency. They change the order of
requests at the AXI port but not the frame data reads.

Each word is read into the wrapper's register in exactly one cycle, two cycles
after its read, and a later read overwrites it no earlier than a cycle after
that. The counters and the register side use only cycles in which no
descriptor access takes the port, so the frame fetch and the head loads keep
their timing.

.. list-table:: Order at the cache port
   :header-rows: 1
   :widths: 10 40 50

   * - Rank
     - Access
     - Rule
   * - 1
     - Descriptor write
     - Never waits. No burst is granted while the update register is full or
       an ended run waits.
   * - 2
     - Frame fetch read
     - Waits for a descriptor write
   * - 3
     - Head or next read
     - Waits for the above
   * - 4
     - Ring base read for a burst
     - Waits for the above
   * - 5
     - Counter update
     - Reads, then writes two cycles later. If a higher rank takes the cycle
       of the write, the update starts again with a new read.
   * - 6
     - Register read of FRAMES_TX, OCTETS_TX, RING_BASE_LO or RING_BASE_HI,
       or register write of RING_BASE_LO or RING_BASE_HI
     - Waits while the update register is full or an ended run waits

An ended run waits in the run counter while the update register is full, and
the update must finish before a third run starts. Runs can follow closely.
After the last data octet of an underrun frame in cycle c come the error
octet, 12 cycles of IPG and 8 of preamble and SFD, so the next data octet can
be sent in cycle c + 22, after 21 cycles without data, and a run can be a
single octet long. Take a run that ends in cycle c. It moves into the update
register in cycle c + 1, the next run can end in cycle c + 22 and the run
after that can start in cycle c + 44. The update reads from cycle c + 3 on and
must write by cycle c + 43, which gives it 41 cycles.

The update's wait is bounded because no descriptor burst is granted while the
update register is full or an ended run waits. Only the bursts granted before
then write into the cache, at most 24 beats in two tracked bursts. The update
therefore waits for at most 24 descriptor writes, plus the reads that rank
above it, plus 3 cycles for its own read and write. This fits the 41 cycles
when the frame fetch, head, next and ring base reads, and the restarts of the
update whose write cycle they take, need no more than 14 cycles. With no burst
granted the prefetcher makes at most one ring base read, and the frame fetch
reads one descriptor for each frame whose fetch it starts.

An assertion in ``port_csr`` fails on a data octet of another queue, or on a
second frame end, while the run counter holds an ended run.

A register access to one of these words is held like a window access. The
slice reads the word when the update register is empty, no ended run waits
and the port is free, and answers with the selected field three cycles later,
masked by its written flag. A ring base write is written in the first free
cycle and answered in the next. A read also waits while an ended run waits in
the run counter. Because it waits for both, it returns every run that ended
before the slice decoded it, and may include runs that end while it waits. A
ring base write is refused while PORT_EN or DRAINING is 1, and the prefetcher
reads ring bases only while the port is enabled, so the two never meet on a
word, and a prefetch after the port is enabled reads the value of the last
write.

A core_clk reset clears the written flags, the run counter and the update
register. An update or a ring base write that the reset cuts is dropped, and
the word reads 0 afterwards, whether or not its write reached the SRAM. A
flush of the prefetcher when the port is disabled leaves the words and their
flags alone.

Frame buffers
-------------

Each frame buffer is divided into per-queue regions. A region is a circular
FIFO of 64-bit words whose base and size are set by registers while the port is
disabled. By default each buffer is divided evenly among the classes (64 words
each at eight classes). A queue uses the preemptable buffer and its PRE_REGION
while its PREEMPTABLE bit and the port's PREEMPT_EN are both 1, and the express
buffer and its EXP_REGION otherwise. A frame longer than one burst may start
before it is wholly buffered once a threshold of its words, and at least its
first word, is in the buffer (cut-through). A frame of at most one burst starts
once it is wholly buffered. A frame whose data does not arrive in time is cut
short and reported as an underrun.

The MAC merge reads a buffer at the rate at which it sends, one 64-bit word per
eight octets. Its reads have priority at the buffer, so it never waits on a
write. Read data reaches each buffer through a 4-word staging FIFO. A beat that
arrives while the FIFO is empty and the MAC merge does not read is written in
its arrival cycle and does not enter the FIFO. The room for every beat of a
burst is reserved in the queue's region before the burst is requested.

.. list-table:: Read limits of one slice
   :header-rows: 1

   * - Limit
     - Value
   * - Beats of one burst, any kind
     - 1 to 12
   * - Beats in flight for each kind (descriptors, express data, preemptable data)
     - 24
   * - Bursts waiting for each kind, besides the one whose write address is loaded
     - 2
   * - Staging FIFO of each frame buffer
     - 4 words
   * - Staging of the descriptor cache
     - none

Staging depth
^^^^^^^^^^^^^

A frame data burst is requested only in a cycle in which the staging FIFO of
its buffer is empty. The fill bound follows from that rule. Take a cycle c1 in
which the FIFO holds words, and the last earlier cycle c0 in which it was
empty. No burst of this kind was requested after c0, so every beat that arrives
from c0 to c1 - 1 was in flight at c0. That is at most 24 beats, and at most
one arrives per cycle. In each of these n = c1 - c0 cycles a word is waiting,
either in the FIFO or on arrival, and the buffer writes it unless the MAC merge
reads.

The MAC merge reads a word only once it is in the buffer, and holds at most
two words that are read and not yet sent. When it takes a start or resume
command in cycle L, it reads the first word at the SRAM in cycle L + 2 if that
word is in the buffer, and the second no earlier than L + 3. A start is decided
only when the frame's first word is in the buffer, and a resume begins with the
word that was being sent, so the first read is never later than L + 2. The
first data octet is sent in cycle L + 8 at any byte offset. Each further word
is read no earlier than two cycles after the last octet of the word two places
before it, and no later than 4 cycles before its own first octet, or else the
frame underruns and the reads stop. The third read therefore comes at least 8
cycles after the first, and from the second read on any five reads span more
than 24 cycles. In n cycles the MAC merge reads at most ceil(n / 8) + 1 times,
and the fill at c1 is at most

   min(n, 24) - n + ceil(n / 8) + 1

which is largest at n = 24, where it is 0 + 3 + 1 = 4 words. The bound holds at
every memory latency. The shortest latency reaches it, when two 12-beat bursts
requested together return back to back while a frame starts on the same buffer.
The FIFO then holds 4 words for the last beats of the second burst, and in
each of those cycles it takes a beat while the buffer writes its oldest word.
The write address of a burst is loaded from its tracking entry at least three
cycles before its first beat can arrive, so a waiting word never stalls for
want of an address.

The direct write, the limit of 24 and the first word rule all matter. A FIFO
that wrote a beat only in the cycle after its arrival would need 5 words at 24
beats in flight, and 32 beats in flight would need 5 words even with the direct
write. A frame started before its first word is in the buffer can have its
first read as late as L + 4. At byte offset 6 or 7 it then makes 5 reads in 24
cycles, and the FIFO can need 5 words. A CT_THRESHOLD of 0 therefore acts as 1.

An assertion in every staging FIFO fails on a push into a full FIFO without a
pop in the same cycle, and on a pop from an empty one.

Line rate and read latency
^^^^^^^^^^^^^^^^^^^^^^^^^^

Read latency here is counted in core_clk cycles from the address handshake to
the first data beat at the AXI pins. A request passes three registers on its
way to the handshake and a beat two on its way into the slice, so the first
beat of a burst is back about the latency + 6 cycles after its grant.

A frame of up to 12 words, which covers every 64-byte frame, is fetched in one
burst. A burst of such a frame waits for room in flight rather than being cut
to it, since the rest of a cut burst would wait for room again, a whole latency
later. Where a 4 KB line splits the frame, the burst after the line is
requested next, before any other queue's. The frame starts only once it is
wholly buffered, so a split can delay its start but never underrun it, at any
latency and any mix of latencies. A 64-byte frame takes 8 or 9 beats (see Read
channel load), so two 9-beat frames of one kind are in flight at once, and
three bursts still carry two frames when one of them is split at a 4 KB line.
The third frame is requested once 3 beats of the first have arrived, at the
latency + 9 cycles after the first request. A MAC merge read during the return
can leave a word in the FIFO until the beats stop arriving, which holds the
third request back to the end of both bursts, 6 + 18 + 1 cycles after the
latency. A request that waits more than 16 cycles is also withdrawn and issued
again, which costs about 5 cycles more. In the worst case two frames then leave
every latency + 30 cycles, so one frame per 84 cycles holds for a steady
latency of up to 168 - 30 = 138 cycles. Waiting for the last word instead of
CT_THRESHOLD words delays each start by at most 11 cycles and leaves the rate
as it is. With at most 16 beats in flight, only one 9-beat frame would be in
flight. It would leave every latency + 6 + 9 + 1 + 5 = latency + 21 cycles,
and the line rate would fail above 84 - 21 = 63 cycles.

A request is withdrawn so that the other buffer's queues are not blocked while
its own kind is at the in-flight limit. Until the withdrawn queue is tried
again, the other queues of its buffer are passed over. Otherwise their smaller
bursts can take the in-flight room each time it frees, and starve a frame that
is being sent.

Bursts carry at most 12 beats, so that two of them fit in the 24 beats in
flight. A frame longer than 12 words is fetched in bursts of up to 12 beats,
and a burst of it that is checked while less than 12 beats of room are left
takes what is left, unless nothing is. While such a frame is being sent and
not yet wholly requested, the other queues of its buffer are passed over, so
that its bursts never wait behind theirs. The fetch notes this in its scan of
the queues from the first word that the MAC merge releases. After a burst of s
beats that is split at a 4 KB page end, the bursts fall into groups of three:
12 beats, about 12 - s beats and a short burst of the room that has come back
(1, 12 and 11 beats when the frame's first word is the last before the line).
The three fill the burst slots and carry 24 words between them, so 24 words
are still in flight. By the same count as for 64-byte frames, 24 words, or 192
octets, arrive at least every latency + 6 + 24 + 1 + 5 = latency + 36 cycles,
while the frame is sent at one octet per cycle. A cut-through start therefore
does not underrun for a steady latency of up to 192 - 36 = 156 cycles.

That count needs the frame's buffer to carry no other queue's bursts from the
frame's first burst on, since bursts of other queues in flight at its start
would hold part of the 24 beats of room and put the frame's later words a
latency or more behind its first. A long frame at the head of its queue whose
region is empty therefore claims its buffer. The fetch notes the claim in its
scan of the queues, passes over the other queues of the buffer, and holds the
frame's first burst until nothing of its kind is in flight, at most the
latency + 30 cycles. The frame's bursts then follow each other as the room
comes back, and it may start at CT_THRESHOLD words. A start on that rule also
needs the claim noted at the previous scan of the queue and no other queue's
request in the issue engine, so that no other queue's burst is granted once
the frame may start. The claim ends when the frame starts (the frame being
sent then holds the others back as above), when it is wholly requested, when
48 of its words are buffered or when its region is as full as bursts can make
it, so the other queues wait for at most about three latencies and 70 cycles.

A long frame that did not have its buffer alone, because it was fetched
behind another frame of its queue or another queue's burst was granted
meanwhile, starts only with 48 words buffered, or CT_THRESHOLD if that is
more. At its start the other queues may hold all 24 beats of room. They come
back by the latency + 30 cycles, and the frame's next bursts, requested then,
by twice the latency + 31 cycles. 48 words, or 384 octets, cover that for
latencies up to 176 cycles, so the 156 cycles above bind. With three other
express queues of a port kept 12 frames deep with 64-byte frames, long frames
at the reset CT_THRESHOLD stayed whole at steady latencies of 64 to 138
cycles (testbench run loaded_start), and at CT_THRESHOLD 24 and 128 cycles and
48 and 156 cycles (run loaded_cut).

The read latency that the design tolerates is thus 138 cycles. The testbench
runs at 16 to 128 cycles.

Region state
^^^^^^^^^^^^

A queue's region is described by four word counts, each modulo 2,048, and
one buffer address. ``frame_fetch`` counts the words reserved for bursts, the
words written and the words freed, and holds the head pointer, which is the
address of the first word not yet freed. The words of completed frames are
counted once, in ``mac_merge``, which also needs them to find how much of its
own frame is written, and ``frame_fetch`` reads that count. Every other figure
of a region follows from these.

.. list-table:: Figures derived from the region state
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Derived as
   * - Words in use
     - reserved - freed
   * - Free words
     - region size - (reserved - freed)
   * - Address of the next reservation
     - head pointer + (reserved - freed), wrapped into the region
   * - Words written from the head frame on
     - written - completed
   * - Words of a completed frame still to free
     - completed - freed

The head pointer moves by exactly the words that the freed count adds, so the
head pointer plus the words in use is the address at which the next burst's
first word goes. The issue engine takes the words in use and the head pointer
of its queue in the same cycle and forms the address in the next, on one path
for all queues: the sum of the head pointer and the words in use, its compare
with the region's end and the subtraction of the region's size. A release
between those cycles moves the head pointer and the freed count together and
leaves the address as it was. The reserved count takes a burst's words at the
end of its grant cycle, and the engine scans and calculates again before it
samples any queue, so two bursts never get one address. A release moves the
head pointer on its own path, the sum of the head pointer and the words freed,
wrapped at the region's end.

The completed count takes a frame's words at the end of the cycle in which
``frame_done`` is asserted. Two cycles later the fetch frees the rest of the
frame, the completed count less the freed count, both of which hold from the
cycle after ``frame_done`` until then. The data ready of that queue is held low
from ``frame_done`` until the release, and no discard of the queue is pending
then, so no decision of the fetch reads the counts while they move.

When the MAC merge frees a word, it passes the address of the word after it,
wrapped into the region, and ``frame_fetch`` loads that into the queue's head
pointer. The frame being sent starts at the head pointer, and no other release
reaches its queue until the frame has completed, so the two addresses are the
same. A burst's words wrap at the region that its own buffer's registers give,
EXP_REGION for the express buffer and PRE_REGION for the preemptable one,
because neither a queue's PREEMPTABLE bit nor PREEMPT_EN can change while a
burst of the queue is in flight.

The words of a frame that underran are freed as they arrive. While the MAC
merge has a discard pending for a queue, each pass of the fetch's scan over
that queue frees the frame's words written so far, up to the frame's end, so
a frame longer than its region can't hold its queue.

While the port is disabled and the MAC merge is idle, and in the first cycle
after PORT_EN rises, the flush holds every count of both units at 0 and each
head pointer at the base of the region that the queue's PREEMPTABLE bit and
PREEMPT_EN select. The flush lasts into that cycle because one write can set
PORT_EN and change PREEMPT_EN. The two units' counts therefore agree
whenever the port is enabled, and the first burst after PORT_EN rises goes to
the first word of the region as the registers give it then. Core reset clears
the counts and head pointers, and the flush, which follows at once because
PORT_EN resets to 0, loads the bases.

The region state takes 42 flops a queue (9 for the head pointer and 11 for
each count) where it took 62, with the reservation address and the completed
count that ``frame_fetch`` held. The fetch's behaviour at the block's pins is
unchanged cycle for cycle.

SRAM read timing
----------------

The SRAM read is the longest path in the slice. The macro's slow-corner timing
model gives 6.42 to 6.56 ns from clock to data over its slew and load range, so
the design works with 6.5 ns. Every data output is captured by a register
placed at its pin with no logic between, inside the SRAM wrapper.

Each SRAM's clock pin has its own branch of the tree, scheduled up to 0.5 ns
ahead of the slice's registers. The read then has 8.0 + 0.5 - 6.5 = 2.0 ns of
margin before the setup uncertainty (0.24 ns), 5% OCV on the read (0.33 ns)
and the capture register's setup (about 0.2 ns), which leaves about 1.2 ns for
the wire and the skew of the tree. The same early branch takes 0.5 ns off the
hold requirement of the address and data inputs, which hold for up to 1.08 ns
at the slow corner, so fewer hold buffers are needed. The paths into the SRAM
inputs lose the same 0.5 ns and keep 7.26 ns after uncertainty, which their
short logic easily meets.

The unused BIST inputs are tied inactive and A_DLY is tied high. Write masks are
all ones, except for a ring base write into the descriptor cache, which writes
one half of its word.

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Period in func
     - Period in shift
     - Uncertainty, setup / hold
   * - ``core_clk``
     - North edge, centre
     - 8 ns
     - 40 ns
     - 240 / 50 ps
   * - ``reg_clk``
     - West edge
     - 20 ns
     - 40 ns
     - 600 / 50 ps

The two clocks are asynchronous. ``reg_clk`` clocks only the register port
side of ``cfg_bridge``, and a four-phase handshake through ``sync_2ff`` carries
each access across. There are no generated clocks.

The design has two modes. In ``func`` both clocks run at their functional
rates with ``scan_en`` and ``test_mode`` at 0. In ``shift`` both clock pins run
at 25 MHz with ``scan_en`` and ``test_mode`` at 1.

``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
through a ``reset_sync`` of two flops in each level that uses them. The raw
``core_rst_n`` runs to each slice, which has its own synchronizer, so that no
released reset has to cross the long axis. ``core_rst_n`` is also the ARESETn of
the AXI interface and of the interconnect behind it. What each reset does
alone, its minimum length and the behaviour of the ports around it are
specified in the interface specification, section Resets.

A release at least 1 ns clear of every edge of its clock meets the recovery
and removal times of the synchronizer's flops, so its timing is fixed. Count
the first edge after such a release as edge 1. Every synchronizer of
``core_rst_n``, in the top and in each slice, releases its logic at core_clk
edge 2, so the slices and the top leave reset in the same cycle, and
``axi_rready`` rises at edge 3, the first edge at which a read beat can be
taken. After such a release of ``reg_rst_n`` the register side takes a
``cfg_req`` that is high at reg_clk edge 6 or later, once the core side has
dropped its acknowledge, and ignores it before edge 6.

Each synchronizer's test-mode mux drives its flops through a buffer tree that
placement builds in place of the synthesized buffers. The loads are cut by
location into groups of at most eight, the kit's fanout limit, and each
group's buffer stands at the centre of its loads, so every flop sits at the
same depth. The tree is kept from timing repair. In a slice it is four
buffers deep below an inverter at the mux, and carries the released reset in
``func`` and the raw ``core_rst_n`` in ``shift``. The raw reset must reach
every flop within 8 ns in every mode, of which the top's wire to the farthest
slice takes up to 2.4 ns and a slice 5.6 ns from its pin.

Port budgets count from the mean clock arrival at the registers, and flat
that mean is set by the slices' registers. The top's tree therefore clocks its
own registers at the slices' mean register latency. A slice's timing view
gives that mean as its clock tree path, and after the tree is built a buffer
ahead of each slice's clock pin takes up what is left when it brings the two
closer. The top's and the slices' registers then lie within about 50 ps of
each other at every corner, so the top's port paths hold whether you time the
top alone or flat.

Timing is closed at slow_1p08V_125C with 5% OCV, and hold also at
fast_1p32V_m40C. The kit's extraction rules give one nominal model, so the
slow corner takes the extracted capacitance times 1.12 and the fast corner
times 0.88, with resistance as extracted and the technology LEF's resistance
for every via. Estimates before routing scale their capacitance the same way,
and no setup margin is kept beyond zero.

Interfaces
==========

.. list-table:: Interface groups of tsn_tx
   :header-rows: 1
   :widths: 20 18 14 30

   * - Group
     - Edge
     - Clock
     - Budget
   * - AXI4 read manager
     - North, centre
     - core_clk
     - 3.6 ns in and out
   * - Port transmit (GMII), four ports
     - South, under slice N
     - core_clk
     - 3.2 ns out
   * - Time input
     - West
     - core_clk
     - 4.4 ns in
   * - Register port
     - West
     - reg_clk
     - 9 ns in and out
   * - Scan
     - South (slice chains), west (top chains)
     - shift clocks
     - 10 ns in and out in shift

The AXI manager only reads, so it has no write channels. A slice requests a
read only when room for all of its beats is reserved, so read data is never
refused and ``axi_rready`` is low only in reset. Between a slice and
``axi_rd_mgr`` the request path uses a registered valid and a credit return,
so no ready signal runs the long axis.

``tx_port`` has ``core_clk``, ``core_rst_n``, a read request and response
interface (``rd_*``), the core-clock register bus (``csr_*``),
``time_ns[63:0]``, its GMII outputs (``gmii_*``) and its scan ports
(``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``).

Pipeline and budgets
====================

Transmit decision
-----------------

The transmit decision of each port is one cycle, because it picks the next
octet. Each queue's eligibility is registered first. From the registered
eligibility, the gate states and the fragment counters, the decision register
picks continue, preempt or start queue q for the next octet.

A preempt for an express frame also needs a second flag per queue, registered
beside the open time check from the same remaining open time, which asks for
120 ns more. The express frame's start is decided 16 cycles after the preempt
(one data octet, 4 mCRC octets and 12 IPG cycles, less the cycle by which the
MAC merge reports free early), and the flag samples the time one cycle after
eligibility does, so it looks 15 cycles ahead.

Guard band
----------

The guard band works in nanoseconds. core_clk and the synchronized time can
differ by up to 100 ppm and the time can step, so a count of cycles would not
follow the gates, which follow ``time_ns``.

The gate engine has a tracker, which applies the gate events of the
operational list, and a lookahead walker for each queue. A queue's walker
reads ahead through the operational list, wraps at the list's end, is cut at
the cycle time and continues into the pending administrative list at the
change time. It keeps the queue's next close time and the one after, as
offsets from a time reference (see Time offsets). A shared walker would
stop at the queue with the most frequent closes and starve every other queue,
which is why each queue has its own position.

The tracker and the walkers share one pipelined datapath of five stages and
one list read per cycle, the tracker first and the walkers in turn (see Walker
datapath). With all nine busy, each walker steps about once every 9 cycles
(72 ns), so it walks a list of 1 us entries about 14 times faster than the
schedule runs. A walker that needs 12.24 us of known open time for a
1,518-octet frame finds it after 13 entries, in under 1 us.

Until a walker reaches its queue's close, its own position serves as the close
time. That is a lower bound, so a frame can be held back but never admitted
late. A walker that covers a full cycle with its queue open and no change
pending marks the queue open forever.

Whenever a change becomes pending, the walkers restart, so that no close time
taken from the old list survives past the change time. While a change is
pending, writes to the administrative list and its cycle settings are refused,
so the lookahead never rests on a list that changes after it was read.

When the time steps by more than 1,000 ns, the engine recomputes the cycle
start from the base time, discards the stored close times and restarts the
walks. Until that completes, no frame starts and the gate states keep their
last values.

Eligibility compares the remaining open time, close time minus ``time_ns``,
with 8 ns times the head frame's wire octets plus ``GUARD_PIPE`` cycles.
``GUARD_PIPE`` counts the registers from the time sample in the slice entry
register to the first preamble octet, which are the remaining open time, the
eligibility, the decision and the GMII output register, so it is 4. The gate
state register follows the slice entry register by one cycle. A frame of W wire
octets therefore sends its last octet while the gate state reflects the sample
plus 8 x (W + 2) ns, at least 16 ns before the close. That covers 100 ppm of
drift over the longest frame (1.2 ns) and the rounding of the time to whole
nanoseconds.

A preemptable frame that an express frame interrupts can finish after its own
gate has closed, because express traffic is never held back for it. Schedules
avoid this with SetAndHoldMAC ahead of express windows, and stepping B flags
it.

Walker datapath
---------------

A walker's step is issued, reads its list entry and writes the walker back in
five cycles. A queue walker has one step in the datapath at a time, and its
registers do not change while the step is there, apart from a move of the
reference, so each stage reads the position, remaining cycle time, index and
list of its walker from them and carries only what it computed itself. The
tracker can have an entry in every stage. Each entry carries its index through
stages a and b, and stage c takes the start and remaining time from stage w
when stage w holds the tracker's previous entry.

.. list-table:: Walker datapath stages
   :header-rows: 1
   :widths: 12 50 38

   * - Stage
     - Work
     - Registers at its end
   * - Issue
     - Picks the walker and loads the list address register of its SRAM
       (``gla_addr`` or ``glb_addr``, 8 flops each, with the enable)
     - ``a_valid``, ``a_id``, ``a_shift``, ``a_index`` (13 flops)
   * - a
     - The SRAM reads the entry
     - ``b_valid``, ``b_id``, ``b_shift``, ``b_index`` (13 flops)
   * - b
     - Compares the index plus 1 with the list length
     - ``c_valid``, ``c_id``, ``c_shift``, ``c_last``, ``c_follow`` (7 flops)
   * - c
     - Takes the entry from the read capture register, cuts it at the cycle
       end, forms the entry end and the remaining cycle time after it
     - ``w_end`` (37), ``w_next_remaining`` (32), ``w_at_end``,
       ``w_effect``, ``w_gates`` (8), ``w_hold``, ``w_release``, ``w_last``
       and the valid, id and shift flags (87 flops)
   * - w
     - Cuts or extends at the change, writes the walker, its close time or
       the tracker's event
     - Walker, close and event registers

Stage c selects the walker's start by ``c_id`` (one of five at four classes),
adds the interval and the remaining cycle time to it in parallel and compares
the interval with the remaining time, so the compare selects one of two
finished sums. Its logic depth is that of the walker select, the 37-bit sum
and the final select. For a tracker entry right behind the previous one, a
flop set at the end of stage b selects the end and remaining time held in
stage w instead. The address register loads at the end of the
issue cycle, the macro takes the address at the end of stage a, its capture
register loads the entry at the end of stage b, and stage c finds it there. Stage w takes the entry's start
from the walker's position register. The operation travels as two flags,
SetAndHoldMAC and SetAndReleaseMAC, which is all that the tracker uses. The
tracker's event also carries an effect flag. At the end of a cycle whose
entries all have interval 0 the tracker hands over the last entry without
effect, which swaps in such a list and keeps the current entry following the
time, and changes neither the gates nor the hold.

A queue walker steps once every 5 cycles when the read slots allow it. The
tracker keeps up to six events waiting in order and issues a read whenever its
waiting events and its entries in the datapath number fewer than six, so it
reads one entry per cycle when it lags and runs up to six entries ahead of the
time otherwise. An event's place is filled again 6 cycles after the event is
applied, which is why six keep up with entries of 8 ns. The tracker reads on
from the index after its last read. When its entry in stage w is held,
crosses the change time or is cut by the cycle time before the last entry,
its younger entries are dropped and it reads again from the state that stage
w writes. Gate events are still applied
only when the time reaches them. A lagging tracker applies its events up to
one cycle sooner than a six-stage datapath would, and close times reach the
guard band one cycle sooner, which can only admit a frame that a lower bound
held back.

When a queue's gate falls and its walker is already parked at the close of
the queue's next window, that close goes into the queue's close time in the
next cycle, no later than the gate state register can take an opening.
Otherwise the walker's shift through the datapath moves it about 6 cycles
later. A gate fall that finds the one before still waiting for its shift
would leave the walker a window behind, so that shift restarts the walker at
the current entry.

The following cases are kept.

* Rate. With four classes, the tracker and four walkers share one read per
  cycle (the flop counts in the stage table are for four classes, with a
  3-bit walker id), and each
  walker's step rate is set by the 5-cycle datapath. A walker that needs
  12.24 us of open time for a 1,518-octet frame at 128 ns entries, the
  shortest average that a change accepts, reads 96 entries in about 4.1 us with the tracker's reads first,
  while the schedule runs those 12.24 us. While the tracker lags it takes
  every read, and the walkers wait until it is six events ahead.
* List change and time step. Every restart, of all walkers or of one that
  fell a whole window behind, drops every step in the datapath at each stage
  in its cycle and issues none in that cycle, and a dropped gate-fall step is
  raised again, as before, now from four stages.
* Offsets at the range limits. Stage c adds to the position as moved in its
  own cycle when the reference moves then. A move in stage w lowers the
  position register at the same edge as every other offset, so the start that
  stage w reads and the end that it carries stay on one reference. The range
  check, the hold of a step at the edge of the range, the drop of a list step
  in the cycle of a move and the tracker's event at the range edge are as
  described in Time offsets.

Several of the engine's registers serve twice, each at a time at which it
holds nothing else.

.. list-table:: Registers that serve twice
   :header-rows: 1
   :widths: 28 72

   * - Register
     - Second use
   * - ``gap`` (32)
     - The phase divider's partial remainder, from the start of a division to
       its end. In a change computation it then holds the cycle time less the
       remainder, which is added to the time.
   * - ``current_remaining`` (32)
     - During a restart after a time step, the time left in the cycle after
       the time, from the phase computation until the entry found is written.
   * - ``current_start_low`` (low 32 bits)
     - During the same restart, the gap before the last entry with an effect
       that the entry search has passed.
   * - ``window_held`` and the port's entry register
     - The SRAM write data. A window write finds the held interval and the
       access fields unchanged in its write cycle, because the port's entry
       register holds the fields (write, index, half and data) from the
       request until the answer.

No event is applied and no walker starts during a restart until the entry
found is written, so nothing reads the current entry's registers while the
restart uses them. The list copy issues each write a cycle ahead of the
entry's arrival and takes the entry from the read capture register of the
operational list in the cycle in which it arrives, 2 cycles after its read
instead of 3. LIST_COPY keeps its timing.

These changes remove 277 flops from the gate engine. The datapath loses 89
flops and the event register 2, the divider's remainder 32, the change and
restart computation's own registers 64, the window's copy of the access
fields 42 and the SRAM write data register 48. The timing at the pins is
unchanged apart from the tracker and lookahead figures above.

Time offsets
------------

The walkers, the tracker and the shared datapath hold times as signed 36-bit
offsets from one 64-bit reference R, not as 64-bit times. This covers the
walker positions, the close times, the end of the entry in the datapath, the
waiting events and the start of the current entry. R is a multiple of 2^34 ns
(17.18 s), so only its upper 30 bits are stored, and an offset o stands for the
time R + o.

.. list-table:: Offset ranges
   :header-rows: 1
   :widths: 30 30 40

   * - Offset
     - Time
     - Meaning
   * - -2^35 to -2^34 - 1
     - R - 34.4 s to R - 17.2 s
     - Exact when written, long past after the next move of R
   * - -2^34 to 2^35 - 2
     - R - 17.2 s to R + 34.4 s
     - Exact
   * - 2^35 - 1
     - R + 34.4 s or later
     - Saturated, taken from a change time that is out of range

R follows the registered time upward. It moves up by 2^34 when the time
passes R + 2^34, which shows as upper 30 bits that differ from R while the
time's bit 33 is 0, after a cycle in which the time lay at or above R. Every
offset then drops by 2^34 at the same edge, so a time held as an offset keeps
its value. Only the two top bits of an offset change, and each offset register
has a clock gate for them that also opens at a move.

Steps under the 1,000 ns limit can take the time below R, and several of them
can add up. The engine therefore keeps a flag that is set while the time lies
below R, that is, while its upper bits differ from R and no move has taken
place. With the flag set, the time offset is taken as negative, so it stays
exact down to R - 2^34, and R does not move. If the time falls below R - 2^33,
which shows as bit 33 turning 0 with the flag set, the engine treats that
cycle as a time step. Outside the cycles of a step, R therefore changes only
at a move, by exactly 2^34, and the time lies between R - 2^33 and R + 2^34 at
every edge. In the cycle in which a step is detected, and in the first cycle
after the reset, R is set to the time rounded down to a multiple of 2^34. A
step of more than 2^33 ns can also look like a move in the cycle in which it
arrives. The offsets are wrong after either, but the restart that the step
starts derives them again.

Two assertions in the RTL check this in every cycle in which no step arrives.
A move must find the time's upper bits at R + 1, and whenever the tracker
compares the time offset, it must equal the 64-bit time less R.

An offset in the long-past range does not drop further when R moves. It then
only says that the time lies at least 2^34 ns before R. Only close times that
have passed and the positions of parked walkers get there, and neither is read
as a time again.

Offsets that come from a 64-bit time are derived again from it, never carried
across a move by subtraction alone.

* The change offset is CHANGE_TIME minus R. It is formed in every cycle from
  the 64-bit CHANGE_TIME register and the upper bits of R, so the compare with
  a walker's position gives the 64-bit result. It saturates at 2^35 - 1
  above and at -2^35 below. The register holds the previous change time (0
  after the reset) until a pending change has been computed, so nothing reads
  the change offset before then. Crossings into the administrative list, the
  cycle extension's limit, the check of a waiting cycle start and every walker
  start at the change time wait for the computation to end, which writes
  CHANGE_TIME first.
* The time offset is the registered time minus R. Its top two bits come from
  the equality of the upper bits, the time's bit 33 and the flag, so no carry
  chain lies in its path. The tracker applies an event when the time offset
  reaches the event's offset. In the cycle in which a step of more than 2^33 ns
  arrives, the time offset is wrong, but the tracker applies no event in the
  arrival cycle of any step. The restart that follows sets the gates and the
  hold as after any step.
* A restart after a time step computes the start of the current entry as a
  64-bit time and takes its offset from R in the last step.
* With no list operational, every walker starts at the change time, whose
  offset can be saturated. If it is, the walkers are started again from the
  change time in the cycle after each move of R, so that they begin to walk
  once the change time is in range.

A walker never moves to a position of 2^35 - 1 or beyond. A step that would do
so, or that would cross into the administrative list at a saturated change
offset, is dropped, and the walker waits for the next move of R. Its close
time stays at its position, which is a lower bound. The tracker hands over the
event of the entry that it read, since the entry's start is in range, and
reads that entry again without an event after the move. A list step that
reaches the end of the datapath in the cycle of a move is dropped too, and the
walker reads its entry again at its next turn.

The walkers see at least 2^35 - 1 - 2^34 ns, about 17.2 s, ahead of the time.
A close 2.9 s ahead in a 3 s cycle is found exactly, and so is a change 10 s
ahead, at which the tracker swaps the lists at the change time. For a change
further ahead, the walkers of the running list wait at the edge of the range
and go on at each move of R.

The width follows from the longest entry. An entry lasts up to
OPER_CYCLE_TIME, and the last entry before a change up to OPER_CYCLE_TIME +
OPER_CYCLE_EXT, which is less than 2^33 ns. Take L as that length plus the
tracker's lag, the 1,000 ns step limit and the 1,000 ns change lead, a few
microseconds over 2^33 ns.

* Behind the time, the start of the current entry must stay exact while the
  entry runs, because every walker restarts there. It lies at most L before
  the highest time since R was last set, which is at or above R, so its
  offset is at least -2^33 minus a few microseconds, well inside the exact
  range. The time offset stays above -2^33 - 1,000 ns.
* Ahead of the time, a walker must be able to step an entry of length L from a
  position up to one frame's guard band (12.3 us) ahead of the time, or its
  close time would hold frames back until the next move. With the time below
  R + 2^34, that step ends before R + 2^34 + L + 12.3 us, a few microseconds
  over R + 1.5 x 2^34, which is well within the largest position, 2^35 - 2.

The largest position sets the width at 36 bits with the sign. At 35 bits, with
R a multiple of 2^33, the same step would end up to R + 2^33 + L + 12.3 us,
past the largest position of 2^34 - 2, so in the last microseconds before each
move a walker before a long entry would park and hold its queue's frames back.
A 33-bit offset (4.29 s each way) covers one cycle time of a list without an
extension, which is the least that a list needs.

The guard band takes its time and its close times as offsets from R too, on
its 64-bit ports, so that the remaining open time is the same difference as
before. Because it subtracts them as unsigned numbers, both carry the offset
with its sign bit inverted, which adds 2^35 to each. A close time in the
long-past range then lies more than 2^33 - 1,000 ns before the time, so no
frame starts on it. The step detection keeps the previous 64-bit time, and
CHANGE_TIME, OPER_BASE and the change computation stay 64 bits wide.

Gate-open latency
-----------------

The latency is counted with the port idle and an express frame buffered, from
the first cycle in which ``time_ns`` at the pins reaches the open time.

.. list-table:: Registers from the time pins to the first octet
   :header-rows: 1

   * - Register
     - Edge
   * - Time input register (top, west pins)
     - 1
   * - Trunk register (top, die centre)
     - 2
   * - Slice entry register
     - 3
   * - Gate state, and the remaining open time per queue
     - 4
   * - Eligibility
     - 5
   * - Transmit decision
     - 6
   * - First preamble octet at the GMII output register
     - 7

The gate state and the remaining open time are both registered from the slice
entry register. When a queue's gate opens, its walker normally holds the close
of the window that opens already, so the first remaining time that admits a
frame is registered with the gate state. The latency is 7 cycles against the
limit of 9, on every port and queue (testbench run gate_latency). The time
compare uses no lookahead offset.

The latency holds after short closed times too. The tracker keeps six gate
events ready and reads one entry per cycle when it lags, and a queue's close
time moves on at the gate fall (see Walker datapath), so the opening and the
close of its window are both in place when the time reaches the opening. The
latency is 7 cycles after any number of closed entries of 8 ns or more right
before the opening, except 8 cycles after a single closed entry of 8 ns
(testbench runs short_close, one closed entry of 8 to 112 ns and two to four
closed entries of 8 ns, and short_run, 5, 6, 8, 24 and 60 closed entries of
8 ns and 12 with another queue's gate opening in every second one).

Two cases still miss the limit. The tracker reads one entry per cycle, so
entries shorter than a cycle, of 0 to 7 ns, put it behind by what they fall
short of 8 ns, and it catches up only during longer entries: 14 to 16 cycles
after 20 closed entries of 0, 4 and 8 ns (testbench run short_mixed, which is
not among the sign-off's runs), and 9, 11 and 13 cycles after 4, 8 and 12
entries of 4 ns. And a queue whose own gate opens and closes in entries of 8
ns right before its window waits 19 to 24 cycles, because its walker steps
once every 5 cycles and is restarted at a gate fall that it could not follow.
The figures without a run name come from scratch runs of the project's
testbench.

Without the trunk register the latency would be 6, but the time input register
would then drive 4.2 mm of wire to slice 3, which does not fit the slice's
input budget (see Long-axis paths). One trunk register serves all four slices.

Read channel load
-----------------

A 64-byte frame carries 60 octets of data, since the MAC merge appends the
FCS. Its data occupies ((A mod 8) + 60 + 7) / 8 aligned words for a start
address A, which is 8 words for offsets 0 to 4 and 9 words for offsets 5 to 7.
Each frame also takes one descriptor beat, fetched in bursts of up to 12.

.. list-table:: Read data channel load at one 64-byte frame per 84 cycles on
   all four ports
   :header-rows: 1

   * - Frame start offset
     - Beats per frame
     - Beats per 84 cycles, four ports
     - Load
   * - 0 to 4
     - 8 + 1
     - 36
     - 43%
   * - 5 to 7
     - 9 + 1
     - 40
     - 48%

A frame's data takes one request, or two when it crosses a 4 KB line, besides
its share of a descriptor request of up to 12 descriptors. That is a small
fraction of the address channel's capacity.

Long-axis paths
---------------

Long-axis paths are registered at both ends. Because ``u_port2`` and
``u_port3`` are mirrored, every slice's logic column faces the die centre, so a
register at the centre reaches all four slices. Each bundle that the slices
share therefore has one such stage rather than one per slice. The flow holds
the time trunk register and the request and answer stages of ``csr_fabric``
during placement in a box 300 um wide and 55 um tall, centred on the die at the
south edge of the north strip, beside the slice pins. ``axi_rd_mgr`` keeps the
rest of the strip's centre under the AXI pins. Placement by wire length alone
pulls the shared stages west toward their sources, beside slice 0, which
leaves up to 3.5 mm to the pins of slice 3.

The slice pins of the shared bundles (``time_ns``, ``csr_*``, ``rd_rvalid``,
``rd_rkind``, ``rd_rdata``, ``rd_rresp`` and ``rd_rlast``, 213 pins) must lie
on the logic column's north edge within the 250 um nearest the slice's inner
edge, at slice x of 1,040 um or more. That edge takes them on every second
Metal2 track. The read request outputs and the clock and reset pins take the
rest of the edge. Distances below are for the specified outline of
5,280 x 1,320 um with the centre at x = 2,640.

.. list-table:: Wire distances on the long axis
   :header-rows: 1
   :widths: 50 25 25

   * - Between
     - Distance (mm)
     - Limit
   * - Centre and the farthest shared slice pin (slice 0 or 3)
     - 1.6
     -
   * - Edge of the centre box and the farthest shared slice pin
     - 1.8
     - 2.8
   * - West end and the far edge of the centre box
     - 2.9
     - 4.2
   * - West end and the farthest pin of slice 3
     - 4.2
     - 2.8

Every distance includes up to 0.1 mm down from the north strip to the slice
edge. The grown outline of 5,968 x 1,492 um, which the flow can still build
for comparison, adds about 0.2 mm to the first two rows.

The limits follow from the wire delay. In routed tops at the slow corner,
with extracted parasitics, long wires that repair had buffered only as far as
their timing needed took 1.10 to 1.53 ns/mm, over runs of 1.7 to 3.4 mm in the
north strip. A loaded register output took 0.76 to 1.06 ns from the clock.
The budgets below plan with 1.5 ns/mm and 1.0 ns.

.. list-table:: Budgets on the long axis
   :header-rows: 1
   :widths: 40 15 45

   * - Path
     - Budget (ns)
     - Reach at 1.5 ns/mm
   * - Top register to slice pin, the slice's input budget
     - 5.2
     - (5.2 - 1.0) / 1.5 = 2.8 mm
   * - Slice pin to top register
     - 4.7
     - 4.7 / 1.5 = 3.1 mm
   * - Top register to top register
     - 7.3
     - (7.3 - 1.0) / 1.5 = 4.2 mm

A slice output arrives 2.8 ns after the clock, so a path into the top has
8 - 2.8 - 0.24 - 0.3 = 4.7 ns for wire, with the uncertainty and about 0.3 ns
of setup. A path between two top registers has 8 - 0.24 - 0.5 = 7.3 ns,
where 0.5 ns is the scan flop's setup time at the slow corner.

.. list-table:: Registers on the long-axis paths
   :header-rows: 1
   :widths: 22 40 38

   * - Path
     - Registers in order
     - Longest wire between two of them
   * - Read data
     - ``axi_rd_mgr`` at the centre, slice entry
     - About 1.8 mm, to slice 0 or 3
   * - Read requests
     - Slice output, ``axi_rd_mgr``
     - 1.8 mm
   * - Time
     - Input register at the west pins, trunk register at the centre, slice
       entry
     - 2.9 mm, west end to centre
   * - Register requests
     - ``cfg_bridge`` core side at the west end, ``csr_fabric`` request stage
       at the centre, slice entry
     - 2.9 mm, west end to centre
   * - Register answers
     - Slice output, ``csr_fabric`` answer stage at the centre, ``cfg_bridge``
       answer hold at the west end
     - 2.9 mm, centre to west end

Each wire is within its reach, with at least 1.5 ns to spare. Without the
centre stages the time input register and the bridge would drive 4.2 mm to
slice 3, beyond the 2.8 mm that the slice's input budget reaches. In the grown
outline, with the slice pins still spread over the whole column edge, the
routed top met the trunk path to slice 3 (2.05 mm) with 2.15 ns of slack.

Tracks in the north strip
-------------------------

The north strip carries every long-axis bundle east and west over its
130 um height, since the slices block Metal1 to Metal5. Its horizontal layers
are Metal3 and Metal5 at a 0.42 um pitch, 309 tracks each. The flow keeps back
20% of Metal3 and 10% of Metal5, which leaves 247 + 278 = 525 tracks, and
Metal1 serves the cells first. Between the shared pins of slice 0 and those of
slice 1 the bundles to and from the centre stages pass twice.

.. list-table:: Wires across the north strip between slice 0 and slice 1
   :header-rows: 1

   * - Bundle
     - Wires
   * - Time, input register to trunk register
     - 64
   * - Time, trunk register to slice 0
     - 64
   * - Register requests, bridge to request stage
     - 48
   * - Register requests, request stage to slice 0
     - 45
   * - Register answers, slice 0 to answer stage
     - 34
   * - Register answers, answer stage to bridge
     - 34
   * - Read data to slice 0
     - 70
   * - Read requests from slice 0
     - 48
   * - Total
     - 407

The bundles take 78% of the 525 tracks there, and 143 of them, the time,
request and answer bundles of slice 0 and the runs from the west end, exist
because the stages are shared at the centre. The load is highest just west of
the centre box, over the pins of slice 1, where that slice's bundles join.

The placed top in the grown outline gives these counts of nets with pins on
both sides of a cut through the strip, clock nets left out. They include the
resets, scan and spare ties.

.. list-table:: Nets across the north strip, placed top in the grown outline
   :header-rows: 1

   * - Cut
     - One stage per slice
     - Shared centre stages
   * - Between the shared pins of slice 0 and slice 1
     - 317 to 348
     - 412 to 442
   * - Highest anywhere
     - 475, at the AXI manager
     - 537, just west of the centre box

The peak is at the capacity of Metal3 and Metal5, so the global route spills
onto Metal1 and leaves overflow there (512 congested cells in the global
route, against 38 with one stage per slice). The detailed router closed it
with no violations. The peak has no margin left, so a wider bundle on this
strip must come with a taller strip or a share of Metal1 counted in.

Register bus
------------

``cfg_bridge`` hands each access to the core_clk register bus with its fields
in registers. Address bit 13 selects the global registers and bits 12:11 the
slice. The bridge's core side takes a new request only while it is idle, and
leaves its busy state only on the acknowledge of the bus. The fields therefore
stay unchanged from the request until the bridge takes its next access, to a
slice or to the global registers, which is at the earliest two cycles after
the acknowledge.

The global registers in ``top_csr`` sit beside the bridge at the west end.
They take a request straight from the bus and answer in the next cycle. The
read data is selected in that cycle from the held address, so it has no
register of its own. A TIME_LO read latches TIME_HI in the same cycle from
the same sample of the time input register.

A slice access passes the request stage and the answer stage of
``csr_fabric``. The request stage has a request flop for each slice and one
set of write enable, address and write data for all four. It copies the
bridge's fields in every cycle, so ``csr_we``, ``csr_addr`` and ``csr_wdata``
at the slice stay unchanged from ``csr_req`` until at least three cycles after
``csr_ack``. The answer stage registers the OR of the four slices' answers,
each gated by its own acknowledge. Only one access runs at a time, so at most
one slice answers in any cycle. A slice access takes four core_clk cycles from
the bridge's request to its acknowledge, with the slice's own two, and longer
when the slice holds it.

A register-port reset can cut an access that a slice is holding, such as a
gate list window write that waits for a list copy of about 300 cycles. The
core side marks the access as cut, but it stays busy until the slice's
acknowledge arrives and then drops the answer. The slice finishes the access
with its own address and data. A request that the register side takes after
the reset waits on the core side until then, so its ``cfg_ack`` can come a list
copy later. An assertion in ``cfg_bridge`` checks that the busy state ends only
on an acknowledge, with the fields and the request unchanged.

Registers and transmit
======================

Port registers
--------------

``port_csr`` holds every read-write field of the port and queue registers, the
sticky status bits and the port counters, each once. The queue counters
FRAMES_TX and OCTETS_TX and the ring bases RING_BASE_LO and RING_BASE_HI are
kept in the descriptor cache (see Queue counters and ring bases), and
``port_csr`` writes and reads them there. The other units take their
settings from its outputs and keep no copy. A value that a unit keeps for its
own work is read from that unit and not held again in ``port_csr``.

.. list-table:: Read-only values held in other units
   :header-rows: 1

   * - Register
     - Held in
   * - CONS_INDEX
     - ``desc_prefetch``
   * - CREDIT
     - ``cbs_shaper``
   * - OPER_GATE_STATES to OPER_BASE_LO, and CHANGE_TIME_LO
     - ``gate_engine``

Some registers look alike but must stay apart. The administrative list
settings (ADMIN_LIST_LEN, ADMIN_CYCLE_TIME, ADMIN_CYCLE_EXT, ADMIN_BASE) and
the operational ones are separate registers, because an administrative write
for a pending change must not reach the running list. TIME_HI is a register of
its own, loaded by each TIME_LO read, so that both halves come from one sample
and a time read across a carry is never 2^32 too large.

OPER_BASE and CHANGE_TIME are read the same way. Either can change between
the two reads of a 64-bit value, CHANGE_TIME when a new change time is
computed after CONFIG_CHANGE and OPER_BASE at the swap. ``port_csr`` therefore
has a 32-bit holding register for each. A read of OPER_BASE_LO or
CHANGE_TIME_LO loads bits [63:32] of the same sample into it, in the cycle
that selects the low half, and the HI read returns the holding register.

Register bus into a slice
-------------------------

The request stage of ``csr_fabric`` (see Register bus) holds ``csr_we``,
``csr_addr`` and ``csr_wdata`` from ``csr_req`` until the next access, which
starts only after the slice's ``csr_ack``, also across a register-port reset.
The fields therefore stay unchanged until the slice has answered, including a
gate list window access that waits for a list copy, and the slice uses them
only in that time.

.. list-table:: Register bus of tx_port
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Timing
   * - ``csr_req``
     - in
     - 1
     - High for one cycle per access
   * - ``csr_we``, ``csr_addr``
     - in
     - 1, 11
     - Valid with ``csr_req``
   * - ``csr_wdata``
     - in
     - 32
     - Valid with ``csr_req``
   * - ``csr_ack``
     - out
     - 1
     - High for one cycle, from a register, ending the access
   * - ``csr_rdata``, ``csr_err``
     - out
     - 32, 1
     - Valid with ``csr_ack``, from registers

The slice registers ``csr_req``, ``csr_we``, ``csr_addr`` and ``csr_wdata`` at
its entry, through a clock gate enabled by ``csr_req``. The decode, the
read-back selection and the refusals need the whole cycle. The write data
needs its register because the gate list window and the data pins of
``u_gl_a`` and ``u_gl_b`` are in band S, and the wire from the slice pins down
the logic column is 1.2 to 1.8 mm long. That does not fit the 2.8 ns that the
slice keeps after its pins, less the SRAM's early clock.

From the entry register to its ``csr_ack`` the slice uses only the entry
registers, also while a window access waits for a list copy or an access to a
register word of the descriptor cache waits for its port. It therefore
needs the fields only in the cycle of ``csr_req``, and it tolerates fields
that change before its ``csr_ack``. It must not get a new ``csr_req`` before
that ``csr_ack``, because the new request would load the entry register of the
open access. An assertion in ``port_csr`` checks this.

Selection and shaping
---------------------

The credit of each queue is a signed 32-bit register in ``cbs_shaper``,
updated in every cycle by the rules of the interface specification, section
Credit-based shaper, because eligibility follows its sign cycle by cycle. It
keeps its full width. A waiting queue climbs to HI_CREDIT, which can be as
high as 2^31 - 1, and LO_CREDIT can be as low as -2^31.

The remaining open time of each queue is computed in every cycle against the
registered time, since a shared compare would add cycles to the gate-open
latency.

MAC merge
---------

The MAC merge sends one frame at a time and keeps at most one preempted frame.
It sends each data octet straight from the read capture register in the frame
buffer's SRAM wrapper and holds no copy of the word. That register loads
through a clock gate that is enabled only in the cycle after a read, which
keeps logic off the path from the macro pins. Only the MAC merge reads a frame
buffer, so the register keeps a word until the next read of the same buffer,
whatever the macro drives on its outputs in write cycles. An assertion in
``sram_512x64`` checks that the register changes only in the cycle after a
read. A read reaches the capture register 3 cycles after the MAC merge
requests it.

The capture enable does not rely on the macro's behaviour in write cycles. In
the PDK's Verilog model of the macro, ``A_DOUT`` changes only on a read or a
write-through (``A_REN`` high), and the wrapper writes with ``A_REN`` low. The
Liberty model gives the clock-to-``A_DOUT`` arc without a condition, so timing
analysis takes the outputs as changing after every clock edge.

.. list-table:: Frame buffer reads of the MAC merge
   :header-rows: 1
   :widths: 30 70

   * - Word
     - Read
   * - The word being sent
     - As soon as it is in the buffer, from the first header cycle
   * - The word after it
     - When 3 cycles are left until its first octet is due, counting the
       header octets still to send, or later if it is not yet in the buffer

The next word thus lands in the cycle in which its first octet is due, after
the last octet of the word before it has left. A word written into the buffer
at least 5 cycles before the cycle in which its first octet is due is always in
time. An octet whose word has not landed is sent as an underrun. A preempted
frame reads its words again from its current one when it resumes.

The frame in progress reads its queue's region and its head descriptor where
they are held, in ``port_csr`` and ``desc_prefetch``. A region can't change
during a frame, because EXP_REGION and PRE_REGION writes are refused while
PORT_EN or DRAINING is 1. A queue's head descriptor changes only after its
frame has completed or been discarded.

The fragment octet counter is a 6-bit binary counter with a flag that is set
when the counter wraps. The permit's test of at least 60 octets reads the flag
and the counter. The low bits count every data octet of the fragment, so
stepping B can test them for a multiple of 8.

Floorplan
=========

Outline and utilization
-----------------------

The outline is a rectangle of 5,280 x 1,320 um between the interconnect at the
north and the port adapters at the south. Its aspect is 4.0 and its area
6.97 mm2, under the 7 mm2 limit. The height is the slices' 1,170 um with
130 um for the north strip and 20 um for the south strip. The width is four
slices of 1,290 um, 10 um apart, with 45 um at each end.

The starting utilization is the area of the macros and of the cells of the
netlist that placement starts from, over the die area. Those cells are the
scan flops, clock gates, logic and tie cells of the scan netlist and the spare
clusters. Port buffers, placement and timing repair, the clock tree and hold
buffers are left out, and count only toward the routed density. The block's
figure is counted flat, with each slice's macros and cells in place of its
outline, and must be 62%.

.. list-table:: Area at 62% starting utilization
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - Outline, 5,280 x 1,320 um
     - 6.970
   * - Macros and starting cells, 62%
     - 4.321
   * - Macros, twenty SRAMs
     - 2.140
   * - Starting cells of the top
     - 0.100
   * - Starting cells of each slice
     - 0.520

A slice then measures (0.535 + 0.520) / (1.290 x 1.170) = 70% by its own
figure at the start. The routed slice of commit b17da9c grew 11.9% over its
starting cells and the top 25.1%, by the run record *Area by unit and cell
class*. At that growth a slice reaches 74% after repair, and 76% if it grows
by 17%. The top's cells
fill its north strip to about 15% at the start and 16% once placed.

The flow takes the outline from one setting, ``BLOCK_OUTLINE``, from which the
slices, bands, strips, pins, straps and density regions follow. It builds the
specified outline, named ``specified``, by default. The grown outline of
5,968 x 1,492 um with slices of 1,462 x 1,342 um, named ``grown``, was the
default while the netlist filled the specified slice to 85% (run record *The
specified outline with the present netlist*), and can still be built for
comparison.

With the netlist of release 1.4 the starting utilization comes out above
these figures: 75.8% in the slice against its 70%, and 67.0% flat against the
block's 62%. The floorplan check compares each with its figure within one
point and reports the difference (run record *Closing the specified
outline*).

Area budget
-----------

The budget below shares each slice's 0.520 mm2 of starting cells among its
units, with 10,000 um2 kept in hand. Each unit's figure is the area of the
scan netlist that placement starts from, its flops as ``sg13g2_sdfrbpq_1``
(63.5 um2) and the logic of their input cones, a gate shared by several
cones split among them (``scripts/register_groups.py``). Spare clusters come
from the placed slice. Release 1.0 is the RTL of the first area cut, release
1.1 that of the three changes described under Walker datapath, Region state
and Queue counters and ring bases, both at four traffic classes.

.. list-table:: Starting cells of a slice by unit
   :header-rows: 1
   :widths: 34 13 11 13 11 13

   * - Unit
     - Budget, um2
     - Flops, release 1.0
     - um2, release 1.0
     - Flops, release 1.1
     - um2, release 1.1
   * - ``gate_engine``, ``gate_walkers``, ``gate_divider``
     - 135,000
     - 1,672
     - 182,300
     - 1,395
     - 162,900
   * - Write staging FIFOs and burst tracking
     - 55,000
     - 594
     - 39,200
     - 594
     - 39,100
   * - ``port_csr``
     - 95,000
     - 1,435
     - 119,600
     - 1,076
     - 91,200
   * - ``frame_fetch`` without staging
     - 58,000
     - 593
     - 81,100
     - 502
     - 70,600
   * - ``desc_prefetch``
     - 42,000
     - 465
     - 50,400
     - 447
     - 47,000
   * - ``mac_merge``
     - 45,000
     - 300
     - 38,900
     - 301
     - 38,400
   * - ``cbs_shaper`` and ``tx_select``
     - 32,000
     - 148
     - 33,700
     - 148
     - 34,200
   * - ``rd_port``
     - 12,000
     - 135
     - 11,700
     - 135
     - 11,800
   * - SRAM wrappers (read capture)
     - 19,000
     - 281
     - 18,100
     - 293
     - 18,800
   * - ``tx_port`` own logic, reset synchronizer and the cache's data path
     - 6,000
     - 66
     - 11,500
     - 66
     - 16,000
   * - Spare clusters
     - 11,000
     - 
     - 18,800
     - 
     - 16,800
   * - Total
     - 510,000
     - 5,689
     - 605,300
     - 4,957
     - 546,900

Release 1.1 saves 732 flops and 58,400 um2 a slice, 9.6% of its starting
cells. The walker datapath is one stage shorter and reads each walker's own
registers, and several registers of the gate engine serve twice. Each frame
buffer region is held as three counts and a head pointer, with the completed
count kept once. The queue counters and the ring bases live in free words of
the descriptor cache, which the port's own logic updates and reads (the
slice's own row grows by that data path). The run record *Starting
utilization attempts* gives each step and its layout.

The repairs of release 1.2 add 6,100 um2 a slice, to 553,000 um2: 4,200 um2
in ``tx_select`` for the cut's own open time check, 1,100 um2 in
``frame_fetch`` for sizing bursts to the room in flight, and 700 um2 of
spares, which follow the cell area (run record *Release 1.2*). The repairs of
release 1.3 add 29,400 um2 more, to 582,300 um2: 26,700 um2 in the gate engine,
nearly all of it the tracker's three further waiting events (264 flops) and the
close time's move at the gate fall, and 2,300 um2 in ``frame_fetch`` for the
start and issue rules of short frames and of a frame being sent, with the
spares that follow the cell area (run record *Release 1.3*). The repairs of
release 1.4 add 26,400 um2 more, to 608,700 um2: 19,800 um2 in the gate
engine, for the tracker's two further waiting events and its entries in
every stage of the walker datapath, and 2,300 um2 in ``frame_fetch`` for the
claim of a buffer by a long frame, with the spares that follow the cell area
(run record *Release 1.4*).

The budget is still not met, by about 88,700 um2 a slice. The gate engine
holds the most above its budget, because the guard band and the 9-cycle
gate-open latency need each queue's two next close times, the walker state
behind them and six gate events waiting ahead of the time, and the 64-bit
time, its step detection and the
operational settings that the registers read back keep their widths. The
port registers now fit their budget. The top's own logic comes to 93,700
um2 of starting cells with its spares, inside its 0.100 mm2.

With four slices of 608,700 um2, the top's 93,700 um2 and 2.14 mm2 of
macros, the block starts at 67.0% in the 5,280 x 1,320 um outline, against
the specified 62%, and a slice at 75.8% by its own figure. The outline is
kept, and the miss is listed with its figure.

The flow's own cells come on top and count only toward the routed density.
The routed slice of commit b17da9c added 14.7% to its starting cells
(repair buffers and remapped gates 70,600 um2, clock tree 30,900 um2, hold
buffers 5,400 um2, port buffers 2,800 um2), and the top 25.1%. Each level's
repair, tree and hold area is budgeted at those shares.

Top-level placement
-------------------

.. list-table:: Regions of the top
   :header-rows: 1
   :widths: 16 26 58

   * - Region
     - Place (um)
     - Contents
   * - North strip
     - Full width, y = 1,190 to 1,320
     - ``axi_rd_mgr`` at the centre under the AXI pins, ``cfg_bridge``,
       ``top_csr`` and the time input register at the west end, the stages of
       ``csr_fabric`` and the trunk register at the centre
   * - Slices
     - Four of 1,290 x 1,170, at x = 45 + 1,300 k and y = 20
     - ``u_port0`` to ``u_port3`` from west to east, with ``u_port2`` and
       ``u_port3`` mirrored (MY) so that each slice's logic column faces the
       die's centre
   * - South strip
     - Full width, y = 0 to 20
     - GMII and scan output buffers

The slices end at x = 45 + 4 x 1,290 + 3 x 10 = 5,235, which leaves 45 um at
both ends of the die. The AXI pins take 800 um at the centre of the north
edge, the time input and register port the west edge, and each port's GMII
and scan pins the south edge under its slice.

Inside a slice
--------------

Coordinates are for an unmirrored slice with its origin at the south-west
corner. Every SRAM's pins face the logic that uses them. Signals can't cross an
SRAM from north to south, because the SRAMs block Metal1 to Metal4 and Metal5
runs east to west.

.. list-table:: Placement inside a slice
   :header-rows: 1
   :widths: 18 26 12 44

   * - Object
     - Place (x, y in um)
     - Orientation
     - Pins and contents
   * - ``u_fb_e``
     - 0, 978.66
     - R0
     - Pins face south into band M
   * - Band M
     - 0 to 784.48, 742.12 to 978.66
     -
     - Frame buffer write staging and read capture
   * - ``u_fb_p``
     - 0, 550.78
     - MX
     - Pins face north into band M
   * - ``u_desc``
     - 0, 430
     - R0
     - Pins face south into band S
   * - Band S
     - 0 to 1,290, 128.78 to 430
     -
     - Gate engine, selection and shaper, MAC merge, gate list window
   * - ``u_gl_a``, ``u_gl_b``
     - 0, 10 and 606, 10
     - MX
     - Pins face north into band S
   * - Logic column
     - 794 to 1,290, 430 to 1,170
     -
     - Slice pins on the north edge, read data entry, prefetch and fetch,
       port registers
   * - GMII gap
     - 1,203 to 1,290 at the south edge
     -
     - GMII pins of the slice

The macro column is 632.24 um tall: the gate lists 10 um above the south edge,
two SRAMs of 118.78 um, two of 191.34 um and a 2 um gap between ``u_desc`` and
``u_fb_p``, which keeps the p-well that the kit asks for between their
n-wells. That leaves 537.76 um for the bands. Band M keeps the planned
236.54 um and band S takes the rest, 301.22 um, since band S holds the
transmit pipeline and the pins of three SRAMs. ``u_fb_e`` ends on the
slice's north edge, and ``u_gl_b`` ends at 606 + 596.48 = 1,202.48, short of
the GMII gap. Rows stop 2.5 um short of every SRAM, and a gap under 15 um
between two SRAMs, or between an SRAM and the edge, holds no cells and no
rows.

Band fill
---------

Band S is the busiest region, since it holds the transmit pipeline and takes
the pins of three SRAMs. The port registers other than the gate list window
sit in the logic column, so that band S does not fill up while the column
stays half empty. The window, about 300 cells, stays in band S beside the gate
list SRAMs.

The present netlist was placed in the specified slice to see the fill of
each region, as the run record *The specified outline with the present
netlist* describes. Free area is the region less its macros and full
blockages. The last column takes 30% off the placed cells, the share of the
starting cells that must go, and is an estimate.

.. list-table:: Region fill in the specified slice
   :header-rows: 1

   * - Region
     - Free area (mm2)
     - Present netlist, legalized
     - Cut to the share (estimate)
   * - Band S
     - 0.389
     - 81%
     - 57%
   * - Logic column
     - 0.367
     - 87%
     - 61%
   * - Band M
     - 0.186
     - 79%
     - 55%
   * - GMII gap
     - 0.011
     - 40%
     - 28%

Power grid
----------

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1 only, since
TopMetal2 belongs to the chip. In each slice the Metal1 rails join vertical
TopMetal1 straps through via stacks of four cuts in the logic regions, and
Metal5 straps cross each SRAM's Metal4 supply pins (VDD!, VDDARRAY! and VSS!)
and join TopMetal1. The slice's supply pins are its TopMetal1 straps. The top's
TopMetal1 straps run the full die height exactly over the slices' straps, so
every slice joins the top's grid in metal, and the chip's TopMetal2 straps,
which run east to west 150 um apart, land on them.

The straps are 10 um wide, and power and ground alternate half a pitch apart.
The pitch divides the 1,300 um slice pitch, so that every copy, mirrored or
not, has its straps on one grid. It is 1,300 / 20 = 65 um. The straps lie
symmetric about each slice's centre line, the first power strap 27.5 um from
the slice's west edge, so the top's straps stand at x = 72.5 + 65 k. A power
and a ground strap both cross the GMII gap.

The static IR drop limit of 3% per rail is shared between the levels, because
a cell in a slice sees the top's drop at the strap plus the slice's own drop
below it. The slice takes 2%, since its current passes down through Metal5 and
the via stacks to the rails, and the top takes 1% along the TopMetal1 runs
between the chip's TopMetal2 straps. At the nominal 1.2 V these are 24 mV and
12 mV.

Test and spare cells
====================

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by location
after the first global placement. Each slice has four chains of about equal
length, wired to the top's scan pins under that slice. The top has two
core_clk chains and one reg_clk chain, which gives 19 chains. Every chain stays
within one clock, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. ``scan_en`` opens every ``clock_gate`` through the
test enable of sg13g2_slgcp_1. ``test_mode`` bypasses each reset synchronizer,
so that the reset pins control the resets directly.

Spare cells
-----------

Spare cells take at least 2% of each level's cell area, in clusters placed so
that every flop lies within 150 um of one. A cluster holds two resettable scan
flops (sg13g2_sdfrbp_1) on the slice's released reset, clocked from the nearest
ungated leaf net of the tree and stitched into the local chain, and about a
dozen gates (nand2, nor2, nand3, nor3, a21oi, o21ai, mux2, mux4, xor2, inv,
buf) with tied inputs. A cluster takes about 280 um2, half of it in the two
flops.

The distance rule sets the count. Clusters on a square grid of 150 um pitch in
the logic regions keep every flop within 150 um measured along the routing
axes. Band S takes 9 x 2 clusters, band M 6 x 2 and the logic column 4 x 5,
which is 50 clusters, about 14,000 um2 or 3.2% of a slice's estimated
0.44 mm2. The 2% floor (8,800 um2) is then met with room. The top's flops lie
in the north strip, where one row of clusters at most 170 um apart meets the
rule. A script writes the spare-cell map with each spare flop's clock net and
reset, and fails on a gated clock net.

Stepping B
==========

Stepping B is a metal-only change of ``tx_port`` that uses only the base spare
cells. Layers through Cont and all placement stay as in stepping A. It adds two
rules.

* A preemptable fragment may be preempted only when the number of data octets
  it has sent is also a multiple of 8, for the port adapters' next revision,
  which packs 64-bit words.
* A sticky gate-close overrun flag per port is set when an octet leaves after
  its queue's gate closed and cleared by writing 1. It sits in a reserved bit
  of the port status register.

Stepping A is built so that both fit. The fragment octet counter is a plain
binary register whose low bits are available, the preemption permit is a single
AND term, the port status register already has write-1-to-clear sticky bits
beside its reserved ones, and band S holds spares near the decision, the gate
state register and the status register. The change is proved equivalent to the
patched RTL and signed off again, and the front-end layers of both GDS files
are compared by XOR, which must be empty.

Verification
============

The specification and a Python reference model of one port come before the
RTL. Two small Murphi models check the MAC merge fragment protocol and the
transmit decision pipeline before ``mac_merge`` and ``tx_select`` are written.
They run outside CI through ``make model``.

Protocol models
---------------

``mac_merge.m`` checks the fragment protocol at message level, with a receiver
that reassembles frames as IEEE 802.3br describes. Any message that the
receiver's state does not expect is an error, among them an SMD-S while a
preempted frame waits for its continuation, an SMD-C with no preempted frame,
and data or a check sequence outside an mPacket. ``tx_decision.m`` follows the
transmit decision cycle by cycle, with the eligibility and decision registers,
the fragment and remaining-octet counters and the MAC merge state, and with no
stall or bypass beyond those that this specification states.

Both models check ownership, data, order and deadlock. Only one packet is on
the wire at a time, and no packet starts within another's IPG. Each data unit
arrives in its frame at its offset, the mCRC and FCS cover exactly the data
received, and every fragment holds at least the permit. Frames, frame counts
and fragment counts arrive in sequence, no frame starts without a fresh head,
and an eligible express frame waits no longer than the longest fragment that
can't be cut. From every state, a state can be reached in which every queued
frame has been sent. Gates and hold may change in every cycle, so this
liveness property is checked without fairness.

The models have the smallest size at which an express frame can meet a
preemptable fragment: one express queue and one preemptable queue, each with up
to two frames waiting. One data unit stands for 30 octets, so the permit's
60-octet limits are 2 units. ``mac_merge.m`` sends preemptable frames of 2, 4,
5 and 12 units, which covers a frame too short to cut, a cut exactly at both
limits, a cut at either of two points and five cuts, after which the fragment
count wraps to 0. ``tx_decision.m`` scales the preamble, check sequence, IPG
and head refresh to 2, 1, 2 and 2 cycles.

.. list-table:: Protocol model results
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Result
   * - ``mac_merge.m``
     - 1,375,584
     - 4,913,488
     - No error found
   * - ``tx_decision.m``
     - 204,392
     - 5,334,592
     - No error found

Each model runs as a single-threaded verifier in under a minute.

The fragment protocol showed no error at this size. The models found these
points in the transmit decision.

* The permit must be computed from the counters as they stand after the
  current octet. The decision register acts a cycle later, so a permit from the
  registered counters lets the fragment end one octet late, and the final
  fragment then holds 59 data octets. ``mac_merge`` computes the permit as one
  AND term on the counters after the current octet.
* MAC hold reaches new starts two cycles late, because eligibility is
  registered from the hold register. The interface specification, section MAC
  hold, gives the latest start under hold and the lead that an express window
  needs after a SetAndHoldMAC entry.
* An eligible express frame waits at most 8 + 119 + 4 + 12 = 143 cycles, from
  the cycle in which its eligibility register is set to the cycle in which the
  decision register starts it. That is the preamble, the longest fragment that
  can't be cut, the check sequence and the IPG. The bound is tight in both
  models, where one cycle less fails.

The models rest on the following decisions, and the RTL follows each.

* The preempted frame keeps its own remaining-octet counter, apart from the
  express frame's, because express frames pass while it waits. A shared counter
  would be overwritten by the express frame.
* Under hold, a preempted frame's continuation waits for the release, and
  express frames still pass. Hold also cuts a preemptable fragment at its next
  permitted point when no express frame waits.
* With a preempted frame waiting, an eligible express frame goes first, then
  the continuation, then any new preemptable frame. With no frame waiting, the
  highest eligible express queue starts, and a preemptable queue only while no
  express queue is eligible. ``tx_decision.m`` checks this with its express
  queue above its preemptable one, and ``mac_merge.m`` leaves the choice open
  by letting either go.
* A preemption is decided from the registered express eligibility and hold,
  never from the current cycle's inputs.

The models leave out the stepping B rule of a multiple of 8 octets, which
30-octet units can't express. The reference model checks it (case
``preempted_frame_stepping_b``), and so does the testbench run preempt at
stepping B. Gate times, the guard band, the credit-based shaper, underrun with
``tx_er``, port disable and draining are left to the reference model and the
testbench. With only one preemptable queue, the priority of a
continuation over another preemptable queue's frame is not checked. The IPG
and head refresh are scaled, so the models do not check the 84-cycle frame
interval. The reference model's pipeline has the remaining open time one
register after the gate state, so its express frames leave one cycle later
after a gate opens than the design's.

Each finding became a test.

.. list-table:: Tests from the protocol models
   :header-rows: 1
   :widths: 35 65

   * - Finding
     - Test
   * - Permit one octet late
     - Reference model cases ``permit_boundary_120`` and
       ``permit_boundary_121``. In every run of the testbench the monitors
       check that every cut fragment and every final fragment holds at least
       60 data octets.
   * - MAC hold two cycles late
     - Reference model case ``hold_latency``. The testbench run preempt
       checks that no preemptable packet starts under a hold that has lasted
       longer than the pipeline's lag.
   * - Express wait of 143 cycles
     - Reference model case ``express_behind_119``
   * - Separate remaining-octet counters
     - Testbench run preempt, which reassembles every preempted frame
       around the express frames sent between its fragments

Testbench
---------

The top-level testbench ``tsn_tx_tb`` is written from this specification by
an author other than the RTL's. It contains an AXI memory model with random
latency and interleaving across IDs, a register port driver, a time source that
can drift and step, and four GMII monitors. The monitors decode frames and
mPackets and check FCS, mCRC, SMD order, fragment counts, reassembly and gate
timing. The ``tx_port`` level is tested where it stands, inside this bench.

.. list-table:: Runs of the testbench
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it shows
   * - workload
     - Sustained 64-byte frames on all four ports with AXI latency from 16 to
       128 cycles and interleaved read data. Prints
       ``FIGURE cycles_per_frame``, the largest over the ports of the mean
       interval between frame starts in the sustained window, and gives the
       activity for power.
   * - gate_latency
     - Gate-open latency with the port idle and an express frame buffered.
       Prints ``FIGURE gate_open_latency_cycles``.
   * - preemption
     - Fragment framing, permits, hold windows, and the remainder after a close
       with and without a hold window ahead of the express window. In stepping
       B, every fragment that ends with an mCRC holds a multiple of 8 data
       octets. GATE_OVERRUN is set by the remainder past the close, stays set
       through the held one, stays 0 on the other ports, and reads 0 after a
       reset of both domains. After that reset, the flag is set by a preempted
       remainder that runs past its close, by a frame of queue 1 that runs
       past a change that closes its gate, and by a 900 ns forward step during
       a frame of queue 2 admitted 376 ns before its close. Writing 0, or 1 to
       every other bit, leaves the flag set, writing 1 clears it, and a
       CFG_ERROR beside it survives that clear. The flag stays 0 on the idle
       ports and after preempted and guarded frames that end inside their
       windows. These checks come with the testbench patch in ``eco/``, which
       applies the stepping B rules when ``STEPPING_B`` is defined and expects
       GATE_OVERRUN to read 0 otherwise.
   * - list_swap
     - Change time, cycle extension, list swap and copy, read-back after a
       swap, a change of the base time alone, refused writes while a change is
       pending and the lookahead restart. Then the first change after a core
       reset with the time near 1.7e18 ns and the base 63 us, 123 us and 1 s
       in the past and 5 us ahead, with the gates and the OPER registers held
       until the change time.
   * - guard_band
     - One all-open entry with a 1 us cycle, a list that makes a long frame
       wait, a cycle time shorter than the list, and queue 0 switching every
       1 us while queue 7 stays open. A 20-entry list whose window outlasts
       sixteen entries. GATE_OVERRUN reads 0 on every port at the end.
   * - time_step
     - Time drifting by 100 ppm, steps forward and back beyond 1,000 ns, with
       the assertion that no octet of a queue leaves while its gate is closed,
       apart from a preempted remainder. A step while a change is pending, and
       the time passing a multiple of 2^34 ns with lists running, followed by
       two steps of -995 ns in consecutive cycles and two 100 cycles apart.
       A gate that opens 200 ns after the time passes 2^35 ns, a 40 s step,
       and a change to a 200 ms cycle whose base lies 150 ms back.
   * - staging
     - Bursts returned back to back with 4-cycle latency while a cut-through
       frame leaves the same buffer, with assertions on staging overflow and
       on underrun.
   * - shaping
     - Credit-based shaping, credit limits and selection order.
   * - resets
     - Each reset alone and both together at their minimum length, from a
       random state, in mid-traffic, in each cycle of a register transfer
       between the clocks, and an access in the first cycle after each reset.
       The core reset is released at each nanosecond of a cycle, and
       ``axi_rready`` must rise at the third edge after every release clear
       of an edge. A register-port reset cuts a window write that waits for a
       list copy, and the next access, to the same slice or a global
       register, must wait for it.
   * - underrun_regs
     - Underrun, port disable and flush, the register map, access rules,
       sticky bits and counters, and a 64-bit TIME read across a carry.
       A 1,518-octet underrun frame at byte offset 3 with two cut-through
       frames behind it on slow memory, and CONS_INDEX once its words are in.
       Descriptor reads held and returned together, so that every queue loads
       its head and next descriptors in the same few cycles.
   * - latency
     - 64-octet frames at byte offsets 5 to 7 at line rate with 128 cycles of
       read latency, and cut-through 1,518-octet frames at that latency. Two
       12-beat bursts back to back into one buffer at 16 cycles while a
       cut-through frame is read from it. Then two 12-beat bursts at 4 cycles
       released 20 cycles before to 20 cycles after the gate opening that
       starts a 64-octet frame on the same buffer, at every byte offset.
   * - long_time
     - A 3 s cycle with a 2.9 s window and a change 10 s ahead, pending through
       3 s, with the time running at 1,008 ns a cycle. It runs as a bench of
       its own, because it takes over a minute, and so counts for coverage
       and mutants but not for the gate-level simulation.
   * - tear
     - CHANGE_TIME and OPER_BASE read in halves, low half first, across an
       update of both halves. Each pair must read the old or the new value.

Every run checks the read manager's rules at the AXI port: INCR bursts of 1 to
12 beats that do not cross 4 KB, and at most 24 beats in three bursts in
flight for each ID.

Sign-off checks the testbench on RTL and netlists, with coverage and mutants.
A short four-state simulation shows that no control output is unknown after
reset, and a scan shift simulation runs through every chain.

The unit bench ``cache_words_tb`` drives ``port_csr`` and the descriptor cache
wrapper, with descriptor traffic in bursts of up to 24 cycles that take the
port first. It checks the counter and ring base words against a reference,
a read that meets a waiting run and a waiting update, and a reset in the middle
of updates. In one part the bench grants 12-beat bursts as soon as in-flight
room frees, except while ``port_csr`` holds them back, and sends runs of 1 to
3 octets 22 cycles apart on three queues. It is not one of the sign-off
benches, and ``make cache-words-bench`` runs it.

Mutations without an effect at the pins
---------------------------------------

A few single-bit changes to the RTL alter internal state but no output in any
cycle, so no run of the testbench can catch them. Each is listed here with the
reason and the number that the top's draw gives it. Sign-off replaces such a
mutant when its own proof shows that the change reaches no output, but that
proof runs on the whole top under a fixed time limit and did not decide these.
The project's mutation proofs (``make mutant-proofs``, cases in
``proofs/cases.txt``) prove four of them at the units that each touches, from a
reset and with every input of the unit free, and show with each unit a change
that matters (a mutant that the testbench catches, or an own change at the
limit that the proof relies on) failing the same proof. The others rest on the
reasons given.

* The read data capture of a frame buffer enabled in every cycle instead of
  after each read (draw 17, not proved). The macro output changes only on a
  read, and ``mac_merge`` uses a word only after a read issued since the last
  reset, so the capture register holds the same word whenever it is used. The
  unit alone differs: a read that a reset cuts is captured only by the
  changed copy.
* A slice's reset synchronizer whose first flop is never reset, so that the
  slice leaves a core reset one cycle before the top (draw 18, not proved).
  After a reset a slice starts nothing by itself and its GMII outputs idle at
  0 as in reset, and every register access and read reaches it through the
  top, which has left reset by then.
* The descriptor prefetcher's ``ff_queue`` register without a reset (draw 32,
  proved in two parts). It is loaded in the cycle in which ``ff_pending`` is
  set, and read only while ``ff_pending`` is 1 or with a returned descriptor.
  The proof shows that ``desc_prefetch`` changes no output, ``ff_desc_q``
  compared only while ``ff_desc_valid`` is 1, and that ``frame_fetch``, the
  only reader of ``ff_desc_q`` in ``tx_port``, gives the same outputs whatever
  ``ff_desc_q`` holds while ``ff_desc_valid`` is 0.
* A queue walker's ``second_forever`` flag cleared at a cycle start that does
  not complete a wrap (draw 29 of stepping B's top, proved on
  ``gate_walkers``, case ``b29``). That step is taken only while the walker
  is not parked, and the flag is only ever 1 while the walker is parked.
* The slice's descriptor prefetcher loading ``ff_queue`` during a flush as
  well (slice draw 31, proved on ``desc_prefetch``). The flush clears
  ``ff_pending``, and the queue is read only with a returned descriptor, so the
  proof compares ``ff_desc_q`` only while ``ff_desc_valid`` is 1.
* The release strobe of the MAC merge transmitter (``mm_free``) without a
  reset (slice draw 29, proved on ``mac_merge``, case ``slice29``). It loads
  the pop of a word at every clock edge, and the pop is 0 while the reset is
  asserted, so the two copies differ only from the assertion of the reset to
  the first clock edge in it. Its only reader, the frame fetch, is held in the
  same reset. The proof therefore compares ``mm_free`` only in cycles in which
  the unit's reset input is deasserted, and every other output in every cycle.

One survivor does change the outputs, but only in an order that the AXI rules
leave free (draw 107). It alters the slice's record of the kind that it
granted last, so that the slice offers its descriptor, express and
preemptable requests in another order. The AXI rules fix only that the slices
are served round-robin and that each ID keeps its own order and in-flight
limit, and both still hold.

Slice draw 4, the upper two bits of a gate walker's close offset
(``close_top_q``, queue 3) without a reset, does change the pins, but only in
a cycle that the interface leaves free. The register keeps its value through
a core reset until the walkers' next initialization writes the whole offset.
While GATE_EN is 1 and no list runs, a queue's open-for-ever flag equals its
gate state, but the transmit decision registers the flag and not the gate
state. In the first cycle in which a write of ADMIN_GATE_STATES shows a queue
open, the registered flag is still 0, and the guard band's check against the
close offset decides. The reset sets that offset to 0, the time R, which has
passed unless the time lies below R. If the reset followed a disable while a
change was pending between R + 2^34 and R + 2^35, the changed copy keeps the
top bits 01 with its low bits reset, the time R + 2^34. That lies ahead, so
the frame fits and its first octet leaves one cycle earlier than in the RTL.
Both admit the frame, as an open-for-ever queue must be, and the interface
fixes no cycle in which a written gate state reaches the transmitter
(interface specification, section Protocol: the latency of an access is not
fixed). A test that told the two apart would have to fix that cycle, so this
survivor rests on the reason given.
