===================================
Nakuru-TAS interface specification
===================================

Nakuru-TAS sends the frames of four 1 Gb/s ports. It reads descriptors and
frame data from memory through an AXI4 read manager, schedules eight traffic
classes per port under gate control, credit-based shaping and a guard band, and
sends express and preemptable frames one octet per cycle on each port's GMII
outputs. You control it through a register port on its own clock.

This document specifies what you see at the pins and in the registers. Times
are in nanoseconds, lengths in octets and cycles in core_clk cycles of 8 ns,
unless stated otherwise. Memory words are 64 bits and registers 32 bits. Port
p is one of 0 to 3 and queue q one of 0 to NUM_TC - 1, where NUM_TC is 4 in
this release and a higher q has a higher priority.

Ports
=====

.. list-table:: Ports of tsn_tx
   :header-rows: 1
   :widths: 22 7 7 11 53

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Functional clock, 125 MHz, the octet rate
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 50 MHz, asynchronous to core_clk
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, also the AXI ARESETn
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``axi_arvalid``
     - out
     - 1
     - core_clk
     - Read address valid
   * - ``axi_arready``
     - in
     - 1
     - core_clk
     - Read address ready
   * - ``axi_araddr``
     - out
     - 40
     - core_clk
     - Byte address, 8-byte aligned
   * - ``axi_arid``
     - out
     - 4
     - core_clk
     - {slice[1:0], kind[1:0]}
   * - ``axi_arlen``
     - out
     - 8
     - core_clk
     - Beats minus 1, at most 11
   * - ``axi_arsize``
     - out
     - 3
     - core_clk
     - Always 3'b011 (8 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - core_clk
     - Always 2'b01 (INCR)
   * - ``axi_arcache``
     - out
     - 4
     - core_clk
     - From AXI_CTRL
   * - ``axi_arprot``
     - out
     - 3
     - core_clk
     - From AXI_CTRL
   * - ``axi_rvalid``
     - in
     - 1
     - core_clk
     - Read data valid
   * - ``axi_rready``
     - out
     - 1
     - core_clk
     - Read data ready, 1 except in core reset
   * - ``axi_rdata``
     - in
     - 64
     - core_clk
     - Read data
   * - ``axi_rid``
     - in
     - 4
     - core_clk
     - Read ID
   * - ``axi_rresp``
     - in
     - 2
     - core_clk
     - Read response
   * - ``axi_rlast``
     - in
     - 1
     - core_clk
     - Last beat of a burst
   * - ``gmii<p>_txd``
     - out
     - 8
     - core_clk
     - Transmit octet of port p, from a register
   * - ``gmii<p>_tx_en``
     - out
     - 1
     - core_clk
     - Transmit enable of port p, from a register
   * - ``gmii<p>_tx_er``
     - out
     - 1
     - core_clk
     - Transmit error of port p, from a register
   * - ``time_ns``
     - in
     - 64
     - core_clk
     - Chip time in nanoseconds
   * - ``cfg_req``
     - in
     - 1
     - reg_clk
     - Register request, held with its fields until cfg_ack
   * - ``cfg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 14
     - reg_clk
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - reg_clk
     - One-cycle pulse that ends the access
   * - ``cfg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid with cfg_ack, 0 for a write
   * - ``cfg_err``
     - out
     - 1
     - reg_clk
     - Error, valid with cfg_ack
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, hands the reset pins straight to the flops
   * - ``scan_in``
     - in
     - 19
     - shift clocks
     - [15:0] slice chains (slice s on [4s+3:4s]), [17:16] top core_clk
       chains, [18] top reg_clk chain
   * - ``scan_out``
     - out
     - 19
     - shift clocks
     - Same order as scan_in

The GMII outputs of all four ports use core_clk. Functional inputs are
sampled, and functional outputs launched, on the rising edge of their clock.

AXI4 read manager
=================

The block only reads memory, so it has no write address, write data or write
response channels. It issues requests by these rules.

* ``axi_arid`` is {slice[1:0], kind[1:0]}. Kind 0 reads descriptors, kind 1
  express frame data and kind 2 preemptable frame data. Kind 3 is never
  issued, so twelve IDs are in use.
* Every burst is INCR with 8-byte beats, of 1 to 12 beats, starts at an 8-byte
  aligned address and never crosses a 4 KB boundary.
* ``axi_arcache`` and ``axi_arprot`` take the AXI_CTRL value at the time the
  request enters the address register, and stay stable with it. A change of
  AXI_CTRL applies to later requests.
* ``axi_arvalid`` stays high with all address fields unchanged until
  ``axi_arready`` is sampled high. The slices are served round-robin, one
  request per cycle at most. The order in which a slice offers the requests
  of its three kinds is not specified, and no kind is held back for good.
* At most 24 beats are in flight for each ID, so at most 72 for a slice and 288
  for the block. They belong to at most three bursts of each ID. The block
  waits for as long as ``axi_arready`` is low.
* A request is issued only when room for all of its beats is reserved, so
  ``axi_rready`` is 1 at all times outside core reset.

The interconnect must follow these rules.

* Beats of one ID return in the order of their requests. Beats of different
  IDs may interleave in any order, beat by beat.
* Each burst returns exactly arlen + 1 beats with ``axi_rlast`` on the last.
  The block does not check ``axi_rlast``.
* Only beats of issued requests are returned. A beat with kind 3 is dropped,
  and the effect of any other unrequested beat is undefined.

A beat with ``axi_rresp`` other than OKAY sets AXI_STATUS.RD_ERROR and the
RD_ERROR bit in the PORT_STATUS of its slice. Its data is used as it arrived,
so you should treat RD_ERROR as fatal for the port, disable it and set up its
rings again.

Register port
=============

Protocol
--------

You start an access by raising ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and,
for a write, ``cfg_wdata``. Hold all four unchanged until ``cfg_ack``. The
block ends the access with ``cfg_ack`` high for exactly one reg_clk cycle,
with ``cfg_rdata`` and ``cfg_err`` valid in that cycle. ``cfg_rdata`` is 0
for a write and for an access with ``cfg_err`` at 1.

In the cycle after ``cfg_ack`` you may drop ``cfg_req`` or present the next
access. The block takes a new request only after its previous one has been
handshaken back across the clocks, so it never mistakes the request that
ended for a new one. Only one access is in progress at a time.

The latency is not fixed. An access crosses into the core_clk domain through a
four-phase handshake with two-flop synchronizers both ways and runs on a
pipelined register bus to its slice. A register access takes about 8 reg_clk
cycles to ``cfg_ack``, and the next request is taken about 5 cycles after it.
A gate list window access waits while a list copy runs, and any access waits
while core_clk is in reset. Your driver must therefore wait for ``cfg_ack``
without a time-out shorter than the longest list copy.

Errors
------

``cfg_err`` is 1 for these accesses, and such an access has no effect.

* A read or write of an address that no register decodes. Its read data is 0.
* A write that the access rules of the register map refuse.

A write to a read-only register is ignored and returns ``cfg_err`` at 0.
Reserved bits read as 0 and ignore writes, apart from GL_HI[15:12] of a gate
list entry never written (see Gate list window).

Register map
============

Addressing
----------

``cfg_addr`` is a word address. With ``cfg_addr[13]`` at 1, ``cfg_addr[12:0]``
selects a global register. With ``cfg_addr[13]`` at 0, ``cfg_addr[12:11]``
selects port p and ``cfg_addr[10:0]`` the offset o within that port's 2,048
words.

.. list-table:: Address ranges
   :header-rows: 1

   * - Address
     - Contents
   * - 0x0000 + 0x800 x p + o
     - Port p registers, at the offsets below
   * - 0x2000 to 0x2005
     - Global registers
   * - 0x2006 to 0x3FFF
     - Not decoded

Within a port, offsets 0x000 to 0x014 are port registers, 0x100 + 0x20 x q + k
with k from 0x00 to 0x0D are queue registers, and 0x400 to 0x5FF are the gate
list window. Every other offset, including k from 0x0E to 0x1F and queues at
or above NUM_TC, is not decoded.

Global registers
----------------

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 14 9 16 51

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x2000
     - ID
     - RO
     - 0x5453_4E04
     - Block identity, 0x5453_4E00 + NUM_TC
   * - 0x2001
     - SCRATCH
     - RW
     - 0
     - [31:0] free for software
   * - 0x2002
     - AXI_CTRL
     - RW
     - 0x0000_0003
     - [3:0] ARCACHE, [6:4] ARPROT
   * - 0x2003
     - AXI_STATUS
     - RW1C
     - 0
     - [0] RD_ERROR, sticky, set when a read response had rresp other than
       OKAY
   * - 0x2004
     - TIME_LO
     - RO
     -
     - [31:0] of the time input register. A read latches [63:32] of the same
       sample into TIME_HI.
   * - 0x2005
     - TIME_HI
     - RO
     - 0
     - [63:32] latched by the last TIME_LO read

To read the time, read TIME_LO and then TIME_HI. The two halves belong to the
same sample.

Port registers
--------------

.. list-table:: Port registers (offset o within port p)
   :header-rows: 1
   :widths: 8 20 9 8 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - PORT_CTRL
     - RW
     - 0
     - [0] PORT_EN, [1] PREEMPT_EN, [2] GATE_EN
   * - 0x001
     - PORT_STATUS
     - mixed
     - 0
     - Status bits, below
   * - 0x002
     - CONFIG_CHANGE
     - WO
     -
     - Writing 1 to [0] requests a list change (ConfigChange). Reads 0.
   * - 0x003
     - ADMIN_GATE_STATES
     - RW
     - 0xFF
     - [7:0] gate states used from GATE_EN = 1 until the first list is
       operational
   * - 0x004
     - ADMIN_LIST_LEN
     - RW
     - 0
     - [8:0] number of entries, 0 to 256
   * - 0x005
     - ADMIN_CYCLE_TIME
     - RW
     - 0
     - [31:0] cycle time in ns
   * - 0x006
     - ADMIN_CYCLE_EXT
     - RW
     - 0
     - [31:0] cycle time extension in ns
   * - 0x007
     - ADMIN_BASE_LO
     - RW
     - 0
     - [31:0] of the base time in ns
   * - 0x008
     - ADMIN_BASE_HI
     - RW
     - 0
     - [31:0] holds [63:32] of the base time
   * - 0x009
     - OPER_GATE_STATES
     - RO
     - 0xFF
     - [7:0] current gate states
   * - 0x00A
     - OPER_LIST_LEN
     - RO
     - 0
     - [8:0] of the operational list
   * - 0x00B
     - OPER_CYCLE_TIME
     - RO
     - 0
     - [31:0] of the operational list
   * - 0x00C
     - OPER_CYCLE_EXT
     - RO
     - 0
     - [31:0] of the operational list
   * - 0x00D
     - OPER_BASE_LO
     - RO
     - 0
     - [31:0] of the operational base time. A read latches [63:32] of the
       same sample into OPER_BASE_HI.
   * - 0x00E
     - OPER_BASE_HI
     - RO
     - 0
     - [63:32] of the operational base time, latched by the last OPER_BASE_LO
       read
   * - 0x00F
     - CHANGE_TIME_LO
     - RO
     - 0
     - [31:0] of the change time of the pending, or else the last, change.
       A change that a clear of GATE_EN cancels after its change time is
       shown counts as the last. A read latches [63:32] of the same sample
       into CHANGE_TIME_HI.
   * - 0x010
     - CHANGE_TIME_HI
     - RO
     - 0
     - [63:32] of that change time, latched by the last CHANGE_TIME_LO read
   * - 0x011
     - CT_THRESHOLD
     - RW
     - 8
     - [9:0] words of a frame longer than 12 words buffered before it may start
       (cut-through, see Frame buffers)
   * - 0x012
     - FRAGMENTS_TX
     - RO
     - 0
     - Continuation fragments sent, wraps at 2^32
   * - 0x013
     - HOLDS
     - RO
     - 0
     - Times the MAC entered hold, wraps
   * - 0x014
     - UNDERRUNS
     - RO
     - 0
     - Frames ended by an underrun, wraps
   * - 0x100 + 0x20 x q + k
     - Queue q registers
     -
     -
     - Below
   * - 0x400 + 2 x i
     - GL_LO(i)
     - RW
     -
     - Administrative list entry i, [31:0] interval in ns
   * - 0x401 + 2 x i
     - GL_HI(i)
     - RW
     -
     - Entry i, [7:0] gate states, [11:8] operation, [15:12] reserved

OPER_GATE_STATES reads 0xFF after reset, because every gate is open while
GATE_EN is 0.

Read OPER_BASE and CHANGE_TIME as you read TIME, LO first and then HI. A read
of OPER_BASE_HI or CHANGE_TIME_HI returns bits [63:32] of the value as it was
in the cycle of the last LO read of the same register, and not the current
value. Before the first LO read after ``core_rst_n`` it returns 0. A HI read
does not change the latched half, so repeated HI reads return the same value
until the next LO read. Each register has its own latched half, and reads of
other registers between LO and HI do not disturb it.

.. list-table:: PORT_STATUS bits
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - UNDERRUN
     - RW1C
     - Sticky. A frame ended by an underrun.
   * - 1
     - RD_ERROR
     - RW1C
     - Sticky. A read beat of this port had rresp other than OKAY.
   * - 2
     - CFG_ERROR
     - RW1C
     - Sticky. A ConfigChange was refused.
   * - 3
     - GATE_OVERRUN
     - RW1C
     - Stepping B only, reserved (0) in stepping A. Sticky. An octet left
       after its queue's gate had closed.
   * - 7:4
     - reserved
     -
     - 0
   * - 8
     - CONFIG_PENDING
     - RO
     - A list change is pending.
   * - 9
     - LIST_COPY
     - RO
     - The list copy after a swap is running.
   * - 10
     - MAC_HOLD
     - RO
     - The MAC is in hold.
   * - 11
     - PRE_ACTIVE
     - RO
     - A preemptable frame has started and not finished.
   * - 12
     - DRAINING
     - RO
     - PORT_EN is 0 and a packet, a preempted remainder or read beats of the
       port are still in progress.
   * - 31:13
     - reserved
     -
     - 0

Queue registers
---------------

.. list-table:: Queue q registers (offset 0x100 + 0x20 x q + k)
   :header-rows: 1
   :widths: 6 18 8 17 51

   * - k
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - RING_BASE_LO
     - RW
     - 0
     - [31:0] of the ring's byte address, [2:0] read as 0
   * - 0x01
     - RING_BASE_HI
     - RW
     - 0
     - [7:0] holds address [39:32]
   * - 0x02
     - RING_SIZE
     - RW
     - 0
     - [15:0] descriptors in the ring, 2 to 65,535. 0 or 1 leaves the queue
       idle.
   * - 0x03
     - PROD_INDEX
     - RW
     - 0
     - [15:0] index after the last descriptor that software has appended
   * - 0x04
     - CONS_INDEX
     - RO
     - 0
     - [15:0] index of the next descriptor to be sent
   * - 0x05
     - QUEUE_CTRL
     - RW
     - 0
     - [0] QUEUE_EN, [1] PREEMPTABLE (framePreemptionStatus), [2] CBS_EN
   * - 0x06
     - IDLE_SLOPE
     - RW
     - 0
     - [16:0] credit gained per cycle while waiting, in 1/65,536 octet.
       65,536 is the line rate.
   * - 0x07
     - HI_CREDIT
     - RW
     - 0x7FFF_FFFF
     - [31:0] signed upper credit limit, in 1/65,536 octet
   * - 0x08
     - LO_CREDIT
     - RW
     - 0x8000_0000
     - [31:0] signed lower credit limit, in 1/65,536 octet
   * - 0x09
     - CREDIT
     - RO
     - 0
     - [31:0] signed current credit
   * - 0x0A
     - EXP_REGION
     - RW
     - base (512 / NUM_TC) x q, size 512 / NUM_TC
     - [8:0] base word, [25:16] size in words (8 to 512), in the express
       buffer. Used while PREEMPTABLE or PREEMPT_EN is 0.
   * - 0x0B
     - PRE_REGION
     - RW
     - base (512 / NUM_TC) x q, size 512 / NUM_TC
     - Same fields, in the preemptable buffer. Used while PREEMPTABLE and
       PREEMPT_EN are both 1.
   * - 0x0C
     - FRAMES_TX
     - RO
     - 0
     - Frames completed with their FCS, wraps at 2^32
   * - 0x0D
     - OCTETS_TX
     - RO
     - 0
     - Frame data octets sent, wraps at 2^32 without a carry into FRAMES_TX

FRAMES_TX and OCTETS_TX are updated once per frame or fragment, a few cycles
after its last data octet. A read that you request after a frame's FCS, or a
fragment's mCRC, has left the port includes all of that frame or fragment. A
read during a frame or fragment may leave out its data octets sent so far, and
the frame is counted in FRAMES_TX with its last fragment. An underrun frame
adds the data octets that it sent to OCTETS_TX and is not counted in
FRAMES_TX. A read of FRAMES_TX, OCTETS_TX, RING_BASE_LO or RING_BASE_HI takes
at least 4 core_clk cycles longer than a read of another register, and a
write of RING_BASE_LO or RING_BASE_HI at least 2 cycles longer.

The region resets are FB_DEPTH / NUM_TC words per queue, 128 at four classes.
A region must lie inside its 512-word buffer, and regions of one buffer must
not overlap. The block does not check either.

Gate list window
----------------

The window at 0x400 to 0x5FF always addresses the administrative list. The
operational list can't be read. Entry i is 48 bits wide, its interval in bits
[31:0], its gate states in bits [39:32], its operation in bits [43:40] and 0
in bits [47:44].

.. list-table:: Gate list operations
   :header-rows: 1

   * - Operation
     - Value
     - Effect
   * - SetGateStates
     - 0
     - Sets the gate states
   * - SetAndHoldMAC
     - 1
     - Sets the gate states and asserts MAC hold
   * - SetAndReleaseMAC
     - 2
     - Sets the gate states and releases MAC hold

To write entry i, write GL_LO(i) and then GL_HI(i). A GL_LO write goes to a
holding register of the port, and the GL_HI write stores the whole entry,
{4'b0, operation, gate states, held interval}, in one SRAM write. The holding
register keeps no index, so a GL_HI(j) write stores the interval of the last
GL_LO write, whichever entry it named. Each read of GL_LO(i) or GL_HI(i) reads
the SRAM. GL_HI reads the gate states in [7:0], the operation in [11:8] and 0
above. The SRAM is not cleared by reset, so an entry that was never written
reads an unknown value in every bit, GL_HI[15:12] included. Those four bits
read 0 for an entry written since the last core reset.

Access rules
------------

.. list-table:: Refused writes (cfg_err = 1, no effect)
   :header-rows: 1
   :widths: 45 55

   * - Write
     - Refused while
   * - RING_BASE_LO, RING_BASE_HI, RING_SIZE, EXP_REGION, PRE_REGION,
       CT_THRESHOLD
     - PORT_EN = 1 or DRAINING = 1
   * - QUEUE_CTRL with a changed PREEMPTABLE bit
     - PORT_EN = 1 or DRAINING = 1
   * - PORT_CTRL with a changed PREEMPT_EN bit
     - PORT_EN = 1 or DRAINING = 1
   * - PORT_CTRL with PORT_EN = 1
     - DRAINING = 1
   * - ADMIN_GATE_STATES to ADMIN_BASE_HI (0x003 to 0x008), GL_LO and GL_HI
     - CONFIG_PENDING = 1

The condition is taken in the cycle in which the slice decodes the write.
PROD_INDEX, QUEUE_EN, CBS_EN, the CBS registers, GATE_EN, PORT_EN (to 0) and
CONFIG_CHANGE may be written at any time. A window access waits, without
``cfg_ack``, while LIST_COPY = 1 and is carried out once the copy has ended.

A read of FRAMES_TX or OCTETS_TX that meets an update of the same queue's
counters returns the counts after the update. The order of a counter update
and a read is thus fixed by the end of the frame or fragment at the port.

Starting a port
===============

To start a port, you typically follow these steps.

1. Set each queue's ring, regions and PREEMPTABLE bit while PORT_EN is 0.
2. Set CT_THRESHOLD, PREEMPT_EN and, for shaped queues, the CBS registers.
3. Set QUEUE_EN for the queues that you use, then set PORT_EN.
4. For gate control, write the administrative list and cycle settings, set
   GATE_EN and write CONFIG_CHANGE.
5. Append frames by writing descriptors to memory and then PROD_INDEX.

Descriptors and rings
=====================

A descriptor is 8 bytes, little-endian, at RING_BASE + 8 x index for an index
from 0 to RING_SIZE - 1.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - [39:0]
     - Byte address of the frame's first octet, any alignment
   * - [51:40]
     - Frame length in octets without FCS, 60 to 1,522
   * - [63:52]
     - Reserved, written as 0 and ignored

Queue q's ring holds the descriptors from CONS_INDEX, the next to be sent, to
PROD_INDEX - 1, modulo RING_SIZE. To append frames, write their descriptors
and frame data to memory and then write PROD_INDEX. The block never writes
memory and trusts PROD_INDEX. The ring is full when (PROD_INDEX - CONS_INDEX)
mod RING_SIZE = RING_SIZE - 1, and you must not append beyond that. PROD_INDEX
must stay below RING_SIZE and only move forward. A length outside 60 to 1,522
is not supported.

CONS_INDEX advances in the cycle in which the frame's last data octet goes to
the GMII output register, ahead of its FCS. It advances past an underrun frame
once the rest of that frame has been discarded. The block may read
descriptors and frame data of any frame between CONS_INDEX and PROD_INDEX - 1
ahead of time, so they must not change until CONS_INDEX has passed them.

A frame of length L at address A occupies ((A mod 8) + L + 7) / 8 aligned
words, which the block reads as aligned beats. Frames of one queue follow each
other through its region, which wraps from its last word to its first. A frame
of up to 12 words starts once it is wholly buffered. A longer frame may start
once it is wholly buffered, or by cut-through as follows.

* A longer frame at the head of its queue, with nothing else of its queue in
  the region, claims its buffer: the other queues of that buffer are not
  fetched, and its first burst waits until no read of the buffer's kind is in
  flight. It may then start once CT_THRESHOLD of its words and at least its
  first word are buffered. The claim ends when the frame starts, is wholly
  requested, has 48 words buffered or fills its region.
* Any other longer frame, fetched behind another frame of its queue or while
  another queue's burst was granted, starts once 48 of its words are buffered,
  or CT_THRESHOLD if that is more.

Either way a frame that starts by cut-through does not underrun at steady
read latencies up to 156 cycles, whatever the other queues of its buffer
fetch (specification, section Line rate and read latency). A frame longer
than its region can't be wholly buffered. It also starts once more than S - B
of its words are buffered, where S is the region's size in words and B is the
burst room, S / 2 rounded down for a region under 24 words and 12 words
otherwise. Such a frame underruns unless its later words arrive in time.

Frames on GMII
==============

``gmii<p>_tx_en`` is 1 for every octet of a packet. After every packet, a
frame or a fragment, ``tx_en`` stays 0 for at least 12 cycles (IPG). The FCS
is the CRC-32 of IEEE 802.3 over the frame's data octets, sent least
significant octet first. The block does not pad frames.

Express frames
--------------

An express frame, and every frame while PREEMPT_EN is 0, is sent as 7 octets
of 0x55, the SFD 0xD5, the frame's data and its FCS. A 64-byte frame thus takes
8 + 60 + 4 + 12 = 84 cycles.

Preemptable frames
------------------

A preemptable frame goes out as one or more fragments (mPackets).

* The first or only fragment is 7 octets of 0x55, SMD-S, data, and then the
  FCS if the fragment ends the frame or the mCRC if it doesn't.
* A continuation fragment is 6 octets of 0x55, SMD-C, the fragment count
  octet, data, and then the FCS or the mCRC.
* The mCRC is the CRC-32 of all the frame's data octets sent so far, computed
  as the FCS would be at that point, XOR 0x0000_FFFF, and sent in FCS order.
  The FCS of the final fragment covers the whole frame.

The frame count increments, modulo 4, with every preemptable frame. The first
continuation of a frame has fragment count 0, the next 1, 2, 3, then 0 again.
Both counts start at 0 after a core reset and are not reset by anything else.

.. list-table:: Start and count octets
   :header-rows: 1

   * - Count
     - SMD-S (frame count)
     - SMD-C (frame count)
     - Fragment count octet
   * - 0
     - 0xE6
     - 0x61
     - 0xE6
   * - 1
     - 0x4C
     - 0x52
     - 0x4C
   * - 2
     - 0x7F
     - 0x9E
     - 0x7F
   * - 3
     - 0xB3
     - 0x2A
     - 0xB3

A preemptable fragment may be preempted only while it has sent at least 60
data octets and the frame has at least 60 data octets still to send, so the
final fragment with its FCS holds at least 64 octets. In stepping B, the
fragment's data octets sent must also be a multiple of 8. After a fragment
that ends with mCRC, the port sends the IPG, the express frame or frames, the
IPG again and then the continuation, once it is allowed. While PREEMPT_EN is 0
no frame is preempted.

Gate control
============

Each port's gate engine holds one tracker, which applies the gate events of
the operational list, and one lookahead walker per queue. They share one list
read per cycle.

Enabling and the first list
---------------------------

While GATE_EN is 0, every gate is open, there is no MAC hold and every queue's
guard band is unlimited (open forever). Setting GATE_EN to 1 does not start a
list by itself. Until the first list becomes operational, the gate states
follow ADMIN_GATE_STATES as it is written, and the queues with open gates count
as open forever.

Clearing GATE_EN ends the operational list, cancels a pending change and
releases MAC hold. The OPER registers keep their values, and a list copy in
progress runs to its end. When you set GATE_EN again, the gate states follow
ADMIN_GATE_STATES until the next ConfigChange takes effect.

Configuration change
--------------------

To install a list, write it and its cycle settings, then write
CONFIG_CHANGE[0] = 1 with GATE_EN at 1. The block takes the administrative
settings and computes the change time as the smallest
T = ADMIN_BASE + N x ADMIN_CYCLE_TIME, with N >= 0, for which
T >= now + 1,000 ns. Here now is the slice's registered time in the cycle of
the request. CONFIG_PENDING rises in the next cycle. CHANGE_TIME shows T from
71 cycles after the request, or from 4 cycles after it when ADMIN_BASE is
already at least now + 1,000 ns, and keeps that value after the change. A read
of CHANGE_TIME before then returns the previous change time.

A ConfigChange is refused in any of these cases.

* GATE_EN is 0.
* ADMIN_CYCLE_TIME is 0, or less than 128 ns times ADMIN_LIST_LEN. The
  walkers that look ahead for close times need 5 cycles per entry, and this
  bound keeps them ahead of the schedule on average.
* ADMIN_LIST_LEN is 0 or above 256.
* CONFIG_PENDING is 1.
* LIST_COPY is 1. Wait for LIST_COPY to clear before you request the next
  change.

A refused ConfigChange sets CFG_ERROR one cycle after the request and changes
nothing. The write itself returns ``cfg_err`` at 0, because the refusal is
decided in the gate engine after the register has answered. A list whose
intervals are all 0 is not refused. It takes effect once the tracker has
stepped its entries, at the change time or, when the tracker lags, 1 cycle
per entry later. The gate states of the entry before the change stay,
also after a time step.

While a change is pending, writes to the administrative list and its cycle
settings are refused (see Access rules), so the pending change can't be
altered after the lookahead has used it. Reads are allowed. From the cycle
after the request until the change time is known and every walker has
restarted from the current entry, the engine is restarting and no new frame
starts. Gate events are still applied during that time.

The change takes effect with the first event of the new list, at the change
time or a few cycles later if the tracker lags. In that cycle the two SRAMs
swap roles, the OPER registers take the administrative values, CONFIG_PENDING
clears, LIST_COPY sets and MAC hold is released. Hold is set again at once if
the new list's first entry is SetAndHoldMAC. Walkers that had not yet passed
the change time restart.

List copy
---------

After each change the engine copies the new operational list into the other
SRAM, so that the administrative list reads back as you wrote it. It moves all
256 entries, one in each cycle in which no walker and no entry search reads
that SRAM, and writes each to the same index of the other SRAM 2 cycles later.
LIST_COPY is 1 until the last write has been issued. The copy takes 259 cycles
without walker traffic and typically 270 to 310 cycles with it. Window
accesses wait while LIST_COPY is 1. The copy runs to its end even if GATE_EN
is cleared or the time steps.

Cycles and entries
------------------

A cycle starts at a cycle start time S and ends at S + OPER_CYCLE_TIME, which
is also the next cycle's start. Entry 0 is active for its interval, then entry
1 for its interval, and so on. An entry lasts for its interval or until the
cycle ends, whichever is first. An entry that reaches the cycle end is cut
there, and the rest of the list is skipped in that cycle. The last entry,
index OPER_LIST_LEN - 1, lasts to the cycle end.

An entry with interval 0 has no effect, neither on the gates nor on the hold.
If the last entry has interval 0, the last entry before it that had an effect
stays active to the cycle end.

With a change pending at C, a cycle start S of the running list with
C - OPER_CYCLE_EXT < S < C is not started, and the entry active before S stays
active until C. Otherwise the list runs until C and is cut there. A cycle
start that falls within the 71 cycles in which C is computed is always
started.

Gate events follow the time as registered at the slice's entry, which is the
time at the pins three cycles earlier. An entry or change that starts at time E
takes effect in the first cycle whose registered time is at least E. The
compare has no lookahead offset. The gate state register follows one cycle
later, so for checking, the gate state in effect for an octet at the GMII pins
in cycle c is the one for the time at the pins in cycle c - 4.

The tracker reads one entry per cycle (8 ns), also an entry of interval 0,
keeps up to six gate events ready ahead of the time and applies one per
cycle, so the gate states follow the schedule through any number of entries
of 8 ns or more. Entries of 0 to 7 ns make the gate states lag the schedule
by what they fall short of 8 ns, once the six events ready are used up: 4
cycles after eight entries of 4 ns. They
still change in order and no entry is skipped, and the tracker catches up
during a longer entry. The guard band takes its close times from the schedule and not
from the gate state register, so a lag can delay a frame but never make it
late.

MAC hold
--------

SetAndHoldMAC sets MAC hold when its entry takes effect, SetAndReleaseMAC
clears it and SetGateStates leaves it as it is. Hold is also cleared while
GATE_EN is 0, while no list is operational and at each change. MAC_HOLD shows
the hold that the list asserts. Hold acts only while PREEMPT_EN is 1, and HOLDS
counts each time it starts to act.

A preemptable packet whose start is decided in the cycle in which a
SetAndHoldMAC entry takes effect, or in the next, still starts. When the entries
before it last 8 ns or more, its first octet can thus leave up to 3 cycles
after the first cycle whose registered time reaches the entry's start. After
entries of 0 to 7 ns the hold takes effect later by the tracker's lag (see
Cycles and entries). After that no preemptable packet starts during
hold, and a preemptable frame in progress is preempted at its next permitted
point.

A late frame is never cut if it has 119 octets or fewer, and with its
preamble, FCS and IPG a 119-octet frame keeps the port for 143 cycles. An
express frame's first octet leaves 4 cycles after the first cycle whose
registered time reaches its window's start. An express window must therefore
open at least 142 cycles (1,136 ns) after the SetAndHoldMAC entry's start if
its first frame is never to wait, also after any number of entries of 8 ns or
more before the hold, and later by the tracker's lag after entries of 0 to 7
ns.

Time steps and restarts
-----------------------

The time input is expected to advance by 8 ns per cycle, within 100 ppm. A
registered time that differs from the previous one plus 8 by more than 1,000
ns in either direction is a step. The engine detects it one cycle later and
restarts. From the cycle in which the stepped time arrives until the restart
ends, no gate event is applied. A step is ignored while GATE_EN is 0, or while
no list is operational and no change is pending.

A restart runs these steps.

1. The phase in the cycle is computed as (now - OPER_BASE) modulo
   OPER_CYCLE_TIME, in about 68 cycles. The cycle starts are
   OPER_BASE + N x OPER_CYCLE_TIME for any whole N, so a time before
   OPER_BASE also falls into a cycle.
2. The operational list is searched from entry 0, one read per cycle, for the
   entry that holds now.
3. Stored close times are discarded and every walker restarts from that entry.
4. With a change pending, its change time is then computed again from the
   administrative settings for the time at that point, in another 73 cycles.

A restart takes about OPER_LIST_LEN + 80 cycles, and 75 more with a change
pending. For a 256-entry list whose current entry is the last, that is about
335 and 410 cycles. While it runs, ``restart`` holds back every new frame, the
gate states and MAC hold keep their last values and a frame in progress
continues. At its end the gate states take those of the entry found, or keep
their values if no entry of the list has an interval above 0. MAC hold takes
the hold before the step with the operations of the entries from the cycle
start up to the entry found applied in order. The tracker then catches up with
the entries that passed during the restart, one in 5 cycles.

A smaller step is not a restart. The gates and the guard band follow the new
time at once, except that after a backward step the entries already applied
stay applied, and the next one is applied when the time reaches it.

Smaller backward steps can add up. Take M as the highest multiple of 2^34 ns
at or below a time seen since the last step or reset. If the time falls more
than 2^33 ns (8.59 s) below M, the cycle in which it does so counts as a step.
A time source within 100 ppm never does this.

Guard band
==========

The gate engine gives each queue a close time and an open-forever flag.

* While q's gate is open, its close time is the time at which it next closes.
  With q closed, it is the close of q's next open window. Until q's walker has
  found that close, the close time is the walker's own position for q. This is
  a lower bound, since the gate is known to be open at least until then.
* Each walker also keeps the close after the next opening, so that when q
  opens again its close is usually known already. The close time then moves
  to it in the cycle after q closes. Otherwise it moves on about 6 cycles
  later, and a frame for a window that opens sooner waits.
* q is open forever when its walker has passed two cycle starts of the same
  list with q open throughout, and that list is not going to be cut by a
  pending change. A walker that has crossed into the administrative list may
  declare it while the change is pending. q is also open forever whenever
  GATE_EN is 0, and, with no list operational and no change pending, whenever
  its gate is open.
* A walker that finds q closed through two cycle starts in a row stops, since
  q never opens.
* Each queue has its own walker. The walkers share the list reads in turn, and
  one walker steps at most once every 5 cycles. A walker that reaches the
  pending change time continues at entry 0 of the administrative list at that
  time. A walker that falls a whole window behind the gate state register
  restarts from the current entry.
* Every walker restarts from the current entry, with its close time at that
  entry's start, when a change's time has been computed, after a time-step
  restart and when GATE_EN is cleared.

The head frame of q may start only if q is open forever or

    close time - registered time >= 8 x (wire octets + GUARD_PIPE)

where wire octets = 8 + length + 4, from the first preamble octet to the last
FCS octet, and GUARD_PIPE is 4 cycles. A frame that meets this bound leaves its
last octet while its gate is still open.

Octets after a close
--------------------

An octet of a queue leaves while its gate is closed only in these cases. Each
is specified behaviour, and stepping B sets GATE_OVERRUN for every one of
them.

* A preempted remainder. A preemptable frame that is preempted may finish after
  its gate has closed, because express frames are never held back for it. Its
  continuation is sent once express traffic and any MAC hold allow, whatever
  its gate state, guard band and credit. A schedule avoids this by placing a
  SetAndHoldMAC entry ahead of each express window, with the lead given under
  MAC hold, so that the preemptable frame is preempted and waits until
  release.
* A frame in progress at a time step. A forward step of s ns during a frame can
  move its end up to s ns past its gate's close. A frame admitted in the cycle
  in which the step arrives is judged against close times from before the
  step, and can overrun in the same way.
* A frame in progress when a change becomes pending. It was admitted on the
  old list, and with the lead of 1,000 ns a long frame can end after the change
  time, where the new list may close its gate.
* A frame admitted while its queue was open forever because GATE_EN was 0 or
  no list was operational. Setting GATE_EN, or a write of ADMIN_GATE_STATES
  while no list is operational, can close its gate during the frame, and the
  frame finishes.

Credit-based shaper
===================

Each queue with CBS_EN at 1 keeps a signed 32-bit credit in 1/65,536 octet,
which saturates at HI_CREDIT and LO_CREDIT.

.. list-table:: Credit per cycle
   :header-rows: 1

   * - Queue state
     - Change of credit
   * - Transmitting (its octets, preamble to FCS or mCRC, are on the wire)
     - + IDLE_SLOPE - 65,536
   * - A frame waiting (head frame valid), not transmitting
     - + IDLE_SLOPE
   * - Nothing waiting, credit above 0
     - Set to 0
   * - Nothing waiting, credit below 0
     - + IDLE_SLOPE, up to 0

IPG cycles count as not transmitting. A queue is eligible only while its credit
is at least 0. Clearing CBS_EN sets the credit to 0 in the next cycle, also
from a negative credit. With CBS_EN at 0 the credit stays 0 and the queue is
eligible. The credit keeps changing while the queue's gate is closed.

Selection
=========

A queue is eligible when all of these hold.

* QUEUE_EN and PORT_EN are 1 and the queue has a head frame.
* The head frame is ready, wholly buffered or, if it is longer than 12 words,
  ready to start by cut-through (section Frame buffers).
* Its gate is open, the guard band is met and its credit is at least 0.
* The engine is not restarting.
* For a preemptable queue (PREEMPTABLE and PREEMPT_EN both 1), there is no MAC
  hold.

The highest eligible express queue is chosen, and the highest eligible
preemptable queue only while no express queue is eligible. The transmit
decision is registered every cycle and chooses to continue, to preempt or to
start queue q. An express frame can start while a preemptable fragment is in
progress only by preempting it, when the rules of Preemptable frames permit. A
fragment is preempted for an express frame only while PORT_EN and the express
queue's QUEUE_EN are 1 and no restart runs, and only if the express queue is
open forever or its head frame meets the guard band with 120 ns to spare,
close time - registered time >= 8 x (wire octets + GUARD_PIPE) + 120, so that
it still meets its guard band when it starts after the mCRC and the IPG. Its
start is decided 16 cycles after the cut. If PORT_EN or the express queue's
QUEUE_EN falls, or a restart begins, in those cycles, the express frame can no
longer start, and the continuation follows the IPG instead. A preempted
frame's continuation takes priority over starting another preemptable frame.

Underrun
========

If a cut-through frame's next word isn't buffered when its octet is due, that
octet goes out with ``tx_en`` and ``tx_er`` at 1, and the packet ends there.
UNDERRUN is set and UNDERRUNS counts it. The rest of the frame is discarded as
it arrives, and CONS_INDEX then advances past it. FRAMES_TX does not count the
frame, while OCTETS_TX counts the data octets sent before the error octet. An
underrun in a preemptable frame ends the frame, and the next preemptable frame
takes the next frame count.

Port disable and flush
======================

When you clear PORT_EN, no new frame starts. The packet in progress and any
preempted remainder finish. The fetch state is then flushed. Cached
descriptors and buffered data are dropped, CONS_INDEX is kept, and read beats
still in flight are discarded as they arrive. DRAINING is 1 from the write
until all of this has ended. When you set PORT_EN again, fetching restarts
from CONS_INDEX. Setting PORT_EN while DRAINING is 1 is refused.

An underrun frame whose rest is still being discarded when you clear PORT_EN
keeps CONS_INDEX at that frame, so it is fetched and sent again from its
start once PORT_EN is set.

Clearing QUEUE_EN stops new frames of that queue from starting. A frame of it
in progress finishes, and its cached descriptors and data are kept.

Resets
======

Each reset is asserted asynchronously and released through a two-flop
synchronizer in each level that uses it. With ``test_mode`` at 1 the
synchronizers are bypassed and the pins drive the resets directly.

Core reset alone
----------------

``core_rst_n`` resets the whole core_clk domain: the four slices, the AXI
manager, the register bus, the global registers and the core side of the
register port crossing. While it is low, ``axi_arvalid``, ``axi_rready`` and
every ``gmii<p>_tx_en`` are 0. Every register returns to its reset value, the
rings and settings are lost, and the gate lists' SRAM contents are kept but no
longer describe any setting. A core reset asserted in the cycle of an SRAM
write can corrupt the word written.

The register port side keeps running. A request that has not been answered
is held without ``cfg_ack`` and is carried out once the core reset has ended,
on the reset state, even if it had already taken effect before the reset. ``axi_rready`` rises three or four
cycles after ``core_rst_n`` rises.

Register port reset alone
-------------------------

``reg_rst_n`` resets only the reg_clk side of the register port. While it is
low, ``cfg_ack`` is 0 and ``cfg_req`` is ignored. The core_clk domain keeps
running and traffic continues. An access in progress on the core side when the
reset arrives completes there at most once, whether or not it took effect,
and its answer is dropped. An access that has reached a slice or the global
registers completes with its own address and data, even a gate list window
access that waits for a list copy. After the reset the register side waits for
the core side to drop its acknowledge before it takes a new request. The core
side starts that request only once the cut access has completed, so its
``cfg_ack`` can come up to a list copy later.

Minimum lengths
---------------

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 16 core_clk cycles (128 ns)
   * - ``reg_rst_n``
     - 4 reg_clk cycles (80 ns)

Both clocks must run during either reset. Every flop that holds control state
is cleared as the reset is asserted, so one cycle would clear the pipelines.
The lengths are set by the handshake of the register port and by the
interconnect that shares ``core_rst_n``.

A core reset drops the core side's acknowledge at once. The register side's
synchronizer settles within 3 reg_clk edges, after which the register side has
either taken the answer and dropped its request or is still waiting. That
takes at most 4 reg_clk cycles, 80 ns. The core side samples the request only
after its reset synchronizer and its request synchronizer have passed two
core_clk edges each, 32 ns after the release. The request is therefore stable
when the core side looks at it, and an access is never answered twice. 128 ns
gives 160 - 80 = 80 ns of margin and spans at least six reg_clk edges. It also
gives the AXI interconnect 16 cycles of ARESETn.

A register port reset holds the request low for 80 ns, and the register side
keeps it low for two more reg_clk cycles while its acknowledge synchronizer
refills. The core side needs 3 core_clk cycles, 24 ns, to see the request
fall, so it always marks the interrupted access as cut and drops its answer.

No transfer in reset
--------------------

No port accepts a transfer while the logic behind it is in reset. In core
reset the AXI manager drives ``axi_arvalid`` and ``axi_rready`` at 0 and the
register port holds ``cfg_ack`` at 0, except that an access that the core
side answered before the reset can still end with ``cfg_ack`` in the first 4
reg_clk cycles of the reset (see Minimum lengths). In register port reset
``cfg_req`` is ignored. The slices and the top release their core resets
within one cycle of each other, and no transfer crosses between them in the
first cycles after release, because every transfer is started by a register
access.

An access in the first reg_clk cycle after either reset ends is held, since
``cfg_req`` stays high until ``cfg_ack``, and is carried out once the
synchronizers have released.

Concurrent requests
===================

.. list-table:: Requests that meet on one address or resource
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A register write in the cycle of a list swap
     - The write is refused while CONFIG_PENDING is 1. CONFIG_PENDING clears
       and LIST_COPY sets in the same cycle, so a window write decoded after
       the swap waits for the copy and never reaches an SRAM during it. Writes
       to 0x003 to 0x008 decoded after the swap are accepted.
   * - ConfigChange while a change is pending
     - Refused. CFG_ERROR is set and the pending change stays as it was.
   * - ConfigChange during the list copy
     - Refused in the same way. Wait for LIST_COPY to clear.
   * - A window read while a change is pending
     - Allowed. It returns the administrative list, which the pending change
       will install.
   * - A CHANGE_TIME read just after a ConfigChange
     - It returns the previous change time until the new one has been
       computed (see Configuration change).
   * - A change of OPER_BASE or CHANGE_TIME between its LO and HI reads
     - The HI read returns the half latched by the LO read, so the two halves
       come from one value, the one before or the one after the change.
   * - A register read of the operational list while the engine reads it
     - Not possible. The window always addresses the administrative list.
   * - A window read or write during the list copy
     - It waits without ``cfg_ack`` until LIST_COPY is 0 and then reads or
       writes the administrative list as copied.
   * - Bursts of two queues to one frame buffer
     - Their beats share the ID of the buffer's kind, so they return in issue
       order, and each is written into its own queue's reserved words. A MAC
       merge read takes the SRAM cycle first. A beat is written in its arrival
       cycle unless the MAC merge reads or older beats wait. Otherwise it waits
       in the buffer's 4-word staging FIFO, which writes its oldest beat in
       every cycle without a MAC merge read.
   * - A PROD_INDEX write while the queue is being fetched
     - The new value applies from the next cycle. Bursts in flight complete.
       Descriptors up to the new PROD_INDEX - 1 are fetched later.
   * - A CONS_INDEX read while a frame completes
     - The order is free. The read returns the value before or after the
       advance, never a mix.
   * - A W1C write in the same cycle as a new sticky event
     - The event wins and the bit stays set.
   * - A read of FRAGMENTS_TX, HOLDS or UNDERRUNS while it increments
     - The read returns the value before that cycle's increment.
   * - A read of FRAMES_TX or OCTETS_TX while a frame or fragment of the
       queue ends
     - The read returns the counts after the update of every frame or
       fragment that ended before the slice decoded the read. One that ends
       while the read waits may be included or not.
   * - PORT_EN cleared during a frame
     - The frame, and any preempted remainder, finish. Then the flush
       follows as described under Port disable and flush.
   * - A TIME_LO read while time advances
     - TIME_LO and the latched TIME_HI come from one sample.
   * - AXI_CTRL written while a request waits for arready
     - The waiting request keeps its values. Later requests take the new
       ones.
