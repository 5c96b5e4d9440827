============================
Nakuru-TAS integration notes
============================

Nakuru-TAS is a hard block of 5,280 x 1,320 um that sits between the chip's
AXI interconnect on its north side and the four port adapters on its south
side. It contains four copies of the hardened port slice ``tx_port`` under the
top ``tsn_tx``. These notes tell you what the block needs from the chip and
what you receive with it. The ports and registers are specified in the
interface specification, and the budgets and floorplan in the specification.

Outline and layers
==================

The outline is a 4:1 rectangle of 5,280 x 1,320 um (6.97 mm2), with its origin
at the south-west corner. The four slices of 1,290 x 1,170 um stand at
x = 45 + 1,300 k and y = 20 for slice k, and slices 2 and 3 are mirrored so
that each slice's logic faces the die's centre. A strip of 130 um along the
north edge holds the logic that the slices share, and a strip of 20 um along
the south edge holds the output buffers (specification, sections Outline and
utilization and Top-level placement).

.. list-table:: Layers
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Use
   * - Metal1 to Metal5
     - The block's signal routing. The LEF obstructs them over the whole
       outline, except each pin and its spacing.
   * - Metal5, TopMetal1
     - The block's power grid. Its supply pins are the TopMetal1 straps.
   * - TopMetal2
     - The chip's. The block draws nothing on it.

TopMetal1 belongs to the block, and the LEF holds only the supply straps on
it, as pins, so that your vias from TopMetal2 can land on them. Route your own
wires over the block on TopMetal2 only.

Keep-outs
---------

Some drawn shapes of the block reach past its outline. In the GDS of stepping
A they reach up to 0.24 um past the west and east edges (n-well and pSD) and up
to 0.63 um past the south edge (TopMetal1, with Metal5 at 0.31 um and Metal1
at 0.22 um), and nothing reaches past the north edge. Keep the rows of your
own cells at least 2.5 um from the outline, the distance that the block keeps
between its rows and its SRAMs for the kit's rule NW.b1 (specification,
section Inside a slice), and keep every other shape of yours at the kit's
spacing from the block's own.

Pins and budgets
================

All signal pins are on the outline's edges, 1.2 um deep. Pins on the north
and south edges are on Metal2 or Metal4, and pins on the west edge are on
Metal3. The LEF gives each pin's exact place.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 36 10 28 26

   * - Pins
     - Edge
     - Place (um)
     - Clock
   * - ``core_clk``, ``core_rst_n``, ``axi_*``
     - North
     - x = 2,240 to 3,040
     - core_clk
   * - ``reg_clk``, ``reg_rst_n``, ``cfg_*``
     - West
     - y = 20 to 1,320
     - reg_clk
   * - ``time_ns``
     - West
     - y = 20 to 1,320
     - core_clk
   * - ``scan_en``, ``test_mode``, ``scan_in[18:16]``, ``scan_out[18:16]``
     - West
     - y = 20 to 1,320
     - shift clocks
   * - ``gmii0_*``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - South
     - x = 1,248 to 1,335, under slice 0
     - core_clk
   * - ``gmii1_*``, ``scan_in[7:4]``, ``scan_out[7:4]``
     - South
     - x = 2,548 to 2,635, under slice 1
     - core_clk
   * - ``gmii2_*``, ``scan_in[11:8]``, ``scan_out[11:8]``
     - South
     - x = 2,645 to 2,732, under slice 2
     - core_clk
   * - ``gmii3_*``, ``scan_in[15:12]``, ``scan_out[15:12]``
     - South
     - x = 3,945 to 4,032, under slice 3
     - core_clk

Each south group lies in its slice's GMII gap, so the pins of slices 1 and 2
stand close together at the centre of the edge. Place each port adapter under
its pins. The GMII outputs come straight from registers in the slices through
the output buffers of the south strip.

The budgets below are the time outside the block, as the block's constraints
give them. Each counts from the mean arrival of its clock at the block's
registers, and every minimum is 0 ns, so the block fixes hold for inputs that
change right at the clock edge. The constraints assume a sg13g2_buf_2 driving
each input and 15 fF on each output.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Pins
     - Clock
     - Input delay
     - Output delay
     - Modes
   * - ``axi_*``
     - core_clk
     - 3.6 ns
     - 3.6 ns
     - func, shift
   * - ``gmii<p>_*``
     - core_clk
     -
     - 3.2 ns
     - func, shift
   * - ``time_ns``
     - core_clk
     - 4.4 ns
     -
     - func, shift
   * - ``cfg_*``
     - reg_clk
     - 9 ns
     - 9 ns
     - func, shift
   * - ``scan_in``, ``scan_out``
     - core_clk, reg_clk for [18]
     - 3.2 ns in func, 10 ns in shift
     - 3.2 ns in func, 10 ns in shift
     - func, shift
   * - ``core_rst_n``, ``reg_rst_n``
     - none
     - asynchronous, bounded to 8 ns inside the block
     -
     - every mode
   * - ``scan_en``, ``test_mode``
     - none
     - held static in each mode
     -
     - every mode

Clocks and resets
=================

The block takes two clocks and has no clock outputs and no generated clocks.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Period in func
     - Period in shift
     - Uncertainty, setup / hold
   * - ``core_clk``
     - North edge
     - 8 ns
     - 40 ns
     - 240 / 50 ps
   * - ``reg_clk``
     - West edge
     - 20 ns
     - 40 ns
     - 600 / 50 ps

The two clocks are asynchronous. ``reg_clk`` clocks only the register side of
the register port, and every other port is timed against ``core_clk``. The
block builds its own clock trees. Each Liberty view gives a clock's insertion
delay as its clock tree path, set to the mean arrival of that clock at the
block's registers at the view's corner, so that you can balance the chip's tree
on it.

Both resets are active low. You may assert them at any time without regard to
the clocks, and the block releases them through its own synchronizers. Hold
each low for at least its minimum length, with both clocks running
(interface specification, section Resets, which also gives what each reset does
alone).

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 16 core_clk cycles (128 ns)
   * - ``reg_rst_n``
     - 4 reg_clk cycles (80 ns)

Drive ``core_rst_n`` from the same source as the ARESETn of the interconnect
port that the block uses, since the block treats it as that reset. After a
release of ``core_rst_n`` at least 1 ns clear of every core_clk edge,
``axi_rready`` rises at the third core_clk edge (specification, section
Clocks, resets and modes).

Scan and test modes
===================

The block has 19 scan chains, each within one clock domain.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Domain
     - Pins
   * - 16, four per slice
     - core_clk
     - ``scan_in[4s+3:4s]`` and ``scan_out[4s+3:4s]`` for slice s, south
   * - 2 in the top
     - core_clk
     - ``scan_in[17:16]``, ``scan_out[17:16]``, west
   * - 1 in the top
     - reg_clk
     - ``scan_in[18]``, ``scan_out[18]``, west

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Function
     - 0
     - 0
     - 125 MHz and 50 MHz
   * - Shift
     - 1
     - 1
     - Both 25 MHz
   * - Capture
     - 0
     - 1
     - Both at the shift rate

``scan_en`` opens every clock gate. ``test_mode`` bypasses every reset
synchronizer, so the reset pins drive the resets directly while you test. Keep
``test_mode`` at 1 through shift and capture, and tie both pins to 0 in
function. The chains are stitched by placement, and the netlists of the
hand-off show their order.

Power
=====

The block has one supply, VDD, and one ground, VSS. The SRAMs' VDD! and
VDDARRAY! pins are both joined to VDD inside the block. There is no power
switching.

.. list-table:: Supply straps on TopMetal1
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Width and pitch
     - 10 um wide, 65 um pitch for each net, VDD and VSS half a pitch apart
   * - VDD
     - Full height at x = 72.5 + 65 k and at x = 13.68
   * - VSS
     - Full height at x = 105 + 65 k and at x = 27.36
   * - Your TopMetal2 feed
     - East-west straps 150 um apart, the first 75 um above the south edge,
       each with vias onto every TopMetal1 strap of its net that it crosses

The x positions are strap centres. The LEF gives the two straps at the west
end as pins only from about y = 11 to 1,198, so land your vias on them within
that stretch. The static IR drop limit of 3% per rail is
shared between the block's levels, because a cell in a slice sees the top's
drop at the strap and the slice's own drop below it. The top takes 1% (12 mV at
1.2 V) along the TopMetal1 runs between your TopMetal2 straps, and each slice
2% (24 mV) down to its rails (specification, section Power grid). Your grid's
drop down to the TopMetal1 straps comes on top of these.

The drop is checked with the supply fed only where your TopMetal2 straps land,
at the pitch above, so keep your TopMetal2 pitch at 150 um or finer over the
block. The sign-off runs of commit 572dea5 read 0.067% on VDD and 0.137% on VSS
in the slice, and 0.103% in the top. The top's run reported 102.7 mW in the
sustained workload, counting each slice at its own 23.6 mW (run record *Whole
sign-off runs*).

AXI interconnect
================

The block is an AXI4 read-only manager with a 64-bit data bus, 40-bit
addresses and 4-bit IDs. It has no write channels, so tie the write address,
write data and write response channels of its interconnect port inactive at
the interconnect.

The interconnect must return the responses of one ID in order. Responses of
different IDs may interleave beat by beat. The block holds ``axi_rready`` at 1
at all times outside reset and never refuses a beat, so the interconnect needs
no buffering for it.

The block uses 12 IDs and keeps at most 24 beats in flight per ID, 72 per slice
and 288 in all, in at most three outstanding bursts per ID. Size the
interconnect's tracking for these, or let it hold ``axi_arready`` low, which
the block tolerates. Bursts are at most 12 beats and never cross 4 KB. At one
64-byte frame per 84 cycles on all four ports the block needs 43% of the read
data channel, and 48% when frames start at byte offsets 5 to 7. The testbench
shows that rate with read latencies from 16 to 128 cycles. Longer latencies
have not been tested.

Time input
==========

``time_ns`` is the chip's 64-bit time in nanoseconds from the time-sync unit.
It must be synchronous to ``core_clk`` with all 64 bits launched by the same
edge, since the block samples it every cycle without a synchronizer. It must
advance by 8 ns per cycle, within 100 ppm. A jump of more than 1,000 ns is a
time step, after which each port's gate engine restarts its schedule.

The time-sync unit is distant, so the budget gives most of the period to the
chip. With the 8 ns period and 240 ps of setup uncertainty, 8.0 - 4.4 - 0.24 =
3.36 ns remain inside the block for the wire to the input register at the west
pins and its setup. The time from the pins to a gate decision is part of the
gate-open latency of 7 cycles, which the specification derives in its section
Pipeline and budgets.

Views
=====

``make handoff STEPPING=A`` builds the views of stepping A into
``build/handoff/A/``, with a folder for each level, and ``STEPPING=B`` those of
stepping B into ``build/handoff/B/``. Each level's folder holds the files
below, named after the level.

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The layout. The top's GDS holds the four slices merged in.
   * - ``LEVEL.lef``
     - The abstract with pins, supply straps and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing views, one for each corner below
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - The routed netlist with the spare cells and the scan chains as
       stitched, plain and with supply connections
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Extracted parasitics of the level's own nets
   * - ``func.sdc``, ``shift.sdc``, ``ports.sdc``
     - Constraints of each mode, and the port constraints that both read
   * - ``spare_map.txt``
     - Every spare cell with its cluster, cell, place, clock net, reset net
       and whether it is tied or in use

``MANIFEST.json`` lists every file with its SHA-256 checksum, the commit it
was built from and whether the working tree was clean, and the sign-off run
behind its level: the verdict and time of that level's last report, or "no
sign-off run".

.. list-table:: Corners
   :header-rows: 1
   :widths: 12 30 30 28

   * - View
     - Cells
     - SRAMs
     - Parasitics
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - Capacitance x 1.12
   * - typ
     - typ_1p20V_25C
     - typ_1p20V_25C
     - Nominal
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - Capacitance x 0.88

Timing is closed at the slow corner with 5% OCV, and hold also at the fast
corner (specification, section Clocks, resets and modes). Note these points
when you use the views.

* Each timing view is written in a session with its corner alone, from the
  functional constraints without the port drivers, and with ``scan_en`` and
  ``test_mode`` left free, so that it keeps the arcs of the scan pins.
* The top's timing view leaves out the bounds on the crossings between
  ``reg_clk`` and ``core_clk``, so it can be tighter than the block there.
* The top's SPEF covers the top's own nets. For flat timing, read each
  slice's SPEF onto its instance (``u_port0`` to ``u_port3``) as well.
* The port budgets count from the clock arrival at one register clock pin of
  the routed level, the one nearest the mean arrival of its tree. The hand-off
  ``ports.sdc`` names that pin for each corner, and reads no other file. Set
  ``timing_corner`` to ``fast`` or ``typ`` before you read the constraints in
  a session of that corner; ``slow`` is the default. ``make
  handoff-sdc-check`` loads them with the kit's views and the hand-off
  netlists and parasitics alone, at every corner.

Stepping B
==========

You receive both steppings. Stepping B is a metal-only change of ``tx_port``
that uses only the base spare cells placed in stepping A.

.. list-table:: Stepping B against stepping A
   :header-rows: 1
   :widths: 20 80

   * - Aspect
     - Change
   * - Registers
     - PORT_STATUS bit 3, GATE_OVERRUN, becomes a sticky RW1C flag. It reads 0
       in stepping A, where the bit is reserved. No other register changes.
   * - Preemption
     - A preemptable fragment may be preempted only when its data octets sent
       are also a multiple of 8, for the port adapters' next revision, which
       packs 64-bit words. The rule of at least 60 octets sent and 60 left
       stays.
   * - Gate overrun
     - GATE_OVERRUN is set when an octet leaves after its queue's gate has
       closed, in every case that the interface specification lists in its
       section Octets after a close, and is cleared by writing 1.
   * - Masks
     - Only metal and via layers of the slices change. Every layer through
       Cont and all placement stay as in stepping A, and the front-end XOR of
       the two steppings' GDS must be empty. The top's layout is unchanged.
   * - Views
     - The block's LEF, pins and straps are the same as stepping A's. The
       slice's Liberty, netlists, SPEF and LEF obstructions, the top's Liberty
       and the merged GDS are stepping B's own. Its spare-cell map shows which
       spares it uses.

The ID register is in the top, which stepping B leaves unchanged, so it reads
the same in both steppings. Record which stepping a chip carries by your own
means. ``make xor-front`` compares the front-end layers of both steppings'
GDS at each level.

Open items
==========

These items were open when this document was written. ``signoff/pending``
holds each miss with its figure, and the README gives the sign-off state.

* The starting utilization is 67.0% flat against the specified 62%, and
  75.8% in the slice against its 70%, after three design changes of release
  1.1 (run record *Starting utilization attempts*) and the repairs of releases
  1.2, 1.3 and 1.4. The outline is kept.
* The block has 175,995 placed cells after routing, which is what the full
  function needs at four classes (specification, Levels and units), against
  the requirements' estimate of about 104,000.
* The gate-open latency exceeds 9 cycles after runs of list entries shorter
  than 8 ns, 0 ns entries among them (14 to 16 cycles after 20 entries of 0, 4
  and 8 ns), and for a queue whose own gate opens and closes in entries of 8
  ns right before its window (19 to 24 cycles). Runs of closed entries of 8
  ns or more before an opening meet it (interface specification, Cycles and
  entries).
* The GDS holds no metal fill, and the kit's density rules were not run on
  the block. Fill its area with the chip's own fill and check density on the
  chip.
* The whole sign-off runs of both steppings from one clean checkout, with
  the release bars, are recorded in the run record of the release. Stepping
  B's front-end XOR against stepping A is empty at both levels (run record
  *Front-end XOR of the steppings*).
