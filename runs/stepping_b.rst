Stepping B
==========

Stepping B adds the multiple-of-8 rule to the preemption permit and the
sticky GATE_OVERRUN flag in bit 3 of PORT_STATUS (specification, section
Stepping B). It is a metal-only change of stepping A's routed slice, built by
``make stepb`` from the committed files:

* ``eco/rtl.patch`` changes three RTL files by eight lines. ``eco/bench.patch``
  adds the stepping's checks to the testbench (selected by the bench define
  ``STEPPING_B``), six stepping B cases to the model's tests and the model's
  overrun flag. Make applies both, in name order, to a copy of the sources in
  ``build/stepb/src``, and stops on any reject. Stepping A's sources stay as
  they are.
* ``flow/eco.tcl`` reads stepping A's routed slice, finds the changed cones by
  register name, rewires spare cells of the two nearest clusters that keep
  every flop within reach of an untouched one, removes the wires of the
  touched nets and routes them again between an incremental global route and
  a detailed route, then fills and extracts as the route stage does. It stops if any cell is added, removed, moved or changes master.
* Stepping B's top is stepping A's routed top with the changed slice merged
  into its GDS.

Spare cells used
----------------

From ``build/stepb/tx_port/spare_use.txt`` of the run below:

.. list-table::
   :header-rows: 1

   * - Spare
     - Becomes
   * - ``spare_21_nor3_0``
     - the fragment's data octets a multiple of 8
   * - ``spare_21_mux2_0``
     - the preemption decision ANDed with it, into ``u_select.cmd_preempt``
   * - ``spare_41_mux4_0``
     - the gate state of the octet's queue
   * - ``spare_41_mux2_0``
     - an octet sent with its gate closed
   * - ``spare_41_nand2_0``
     - no clear of bit 3 in this write
   * - ``spare_41_a21oi_0``, ``spare_41_inv_0``
     - the flag's next state
   * - ``spare_41_flop0``
     - GATE_OVERRUN, on its cluster's clock leaf, released reset and chain
   * - ``spare_41_nand2_1``, ``spare_41_o21ai_0``, ``spare_41_nor2_0``
     - bit 3 of the register read data, with the flag

Ten gates and one flop of two clusters. The unused spares keep 16,143 um2,
2.31% of the cell area (stepping A: 2.34%, floor 2%), and every flop lies
within 142.44 um of an untouched cluster (reach 150 um).

Results
-------

Flow of commit 3a2e75c at six threads (``make stepb``), whose stepping A
slice is byte-identical to that of commit 572dea5:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Netlist compare, A against B
     - 0 cells added, removed or changed in master; 37 spare pins and 2 other
       pins rewired; 5,689 registers in both
   * - Router
     - 0 violations, 0 unrouted nets, 0 antenna violations
   * - Equivalence, B's routed netlist against the patched RTL
     - EQUIVALENCE PASS (and B's netlist fails against A's RTL at
       ``csr_rdata[3]``)
   * - Front-end XOR, A against B, both levels
     - XOR FRONT PASS, 0 differences on the 51 layers below Metal1
   * - Model tests of the patched copy
     - 156 passed
   * - Testbench of the patched copy (``make stepb-bench``)
     - 10 of 10 runs pass with the stepping's checks

Sign-off of the stepping B slice on the same layout, every check but the
function checks, power and the project checks
(``signoff run signoff/tx_port_b.toml --only ...``), passed 22 checks, among
them drc, lvs, equiv, rtl, slack and crossings, with setup slack +0.400 ns
and hold slack +0.013 ns. Its frozen check, in a run of its own, passed 9 of
9 items: ports, clock tree, placement, base layers, pins, pin order and
outline as in stepping A, and TopVia1 and TopMetal1 unchanged.

The first frozen run failed for two reasons, both in the configuration. The
check reads its start with a database reader that can't read the flow's
newer database, so the start is now stepping A's routed DEF. And the layers
of the frozen table are the ones that must stay, not the ones the change may
use: listing Metal1 to Metal5 failed on every rewired net.

The top of stepping B is stepping A's routed top, its DEF copied byte for
byte into ``build/stepb/tsn_tx``, with the changed slice merged into its GDS.
The frozen check refuses a start that equals the final layout ("frozen.start
is the final layout itself"), so at the top it starts from stepping A's
routed netlist and judges ports, netlist and clock tree (3 of 3 passed).
Placement, pins and outline of the top are the same file by construction.

On the layout of release 1.2
----------------------------

The synthesis of the repaired RTL builds each sticky bit of PORT_STATUS in
another form. Where release 1.1 had an a21o of the bit, a keep term and the
event, with the keep term a nand2 of the write strobe and the data bit, the
new netlist has a nand2b of the event over an o21ai of the bit, the inverted
data bit and the complement of the write strobe. The change stopped at the
first form check ("sticky bit 0 loads through sg13g2_nand2b_1, not an a21o").
``flow/eco.tcl`` now recognizes both forms and stops on any other, compares
signals through buffers and inverters, and in the second form makes the write
strobe from its complement with one more spare nor2. It was seen to stop on a
copy whose sticky bit loads straight from the o21ai, and a copy of the script
that left out the strobe's inversion gave a routed netlist that the
equivalence check refused. The old form still completes on the layout of
release 1.1.

From ``make signoff`` on a clean checkout of commit ffb191d:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Spare cells used
     - 11 gates and 1 flop of clusters 31 and 28, 34 nets routed again
   * - Netlist compare, A against B
     - NETLIST COMPARE PASS: 0 cells added or changed in master, 40 spare pins
       rewired
   * - Router
     - 0 violations, 0 unrouted nets
   * - Spares left
     - 14,989 um2, 2.33% of the cell area; the farthest flop lies 189 um from
       an untouched cluster, beyond the 150 um reach that stepping A meets
       (114 um)

The spares left after the change no longer reach every flop within 150 um,
so a further metal-only stepping near clusters 28 and 31 would have to
reach farther for its spares.

On the layout of release 1.3
----------------------------

``flow/eco.tcl`` now passes over a cluster whose use would leave a flop
without an untouched cluster within the spare reach of 150 um, and takes the
nearest cluster only where none keeps the reach, with a message. It weighs the
status read term four times in the flag's choice, since that read path goes
to the cluster and back with the least slack: on a trial layout of the
repaired RTL the flag's cluster by plain distance put two spare gates of one
drive on long wires into that path, and stepping B missed setup by 0.48 ns.

On the flow of commit 524bc31 the change takes clusters 2 and 38, the nearest
by that score, and both keep the reach. A scratch run with the reach set to
125 um passed over cluster 38 ("Passing over cluster 38, which the reach of a
later stepping needs") and took cluster 39.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Spare cells used
     - 11 gates and 1 flop of clusters 2 and 38, 34 nets routed again
   * - Netlist compare, A against B
     - NETLIST COMPARE PASS: 0 cells added or changed in master, 40 spare pins
       rewired
   * - Router
     - 0 violations, 0 unrouted nets
   * - Flow's setup and hold slack
     - +0.29 ns and +0.03 ns
   * - Spares left
     - 2.28% of the cell area; every flop lies within 127.62 um of an
       untouched cluster (stepping A: 118.09 um to any cluster)
