Second route of both levels
===========================

This record covers the layout changes from commit 2b0be6c to commit b17da9c
and the runs that called for them. Every figure comes from the full flow of
the named commit, slice first, with the top on the slice's views. Slack is
at the slow corner unless a corner is named.

Top sign-off run of 2b0be6c
---------------------------

The top was run whole on the layout of 2b0be6c. It reached every check, and
was stopped in DRC after 90 minutes, with the kit's extra rules still running
on one core, so it has no verdict. Its findings:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
         fail static/u_port*.scan_out: u_port*.scan_out, scan_out: matches no crossing
   OPEN  gatesim      18 of 20 items passed
         fail final/test=regs,seed=10: ... OPER_LIST_LEN after a write (080a) reads 0000019a, expected 00000000
   OPEN  mutants      1 of 2 items passed  (25 of 30)
   OPEN  lvs          10 of 11 items passed

The scan output crossing entry matched nothing, and was removed. Gate
simulation failed from random start states because a slice whose reset
synchronizer started at 0 saw no falling reset edge when ``core_rst_n`` was
asserted, and the registers behind ``u_oper_gate`` were never clocked into
reset. The same run failed in RTL under Verilator with random start states.
Every clock gate of ``gate_engine`` and ``gate_walkers`` now opens while the
reset is low (commit 180ca3a), as ``desc_prefetch`` and ``port_csr`` already
did, and all 20 gate-level runs then passed. The top now leaves the kit's
extra DRC rules out, as the release bars do over 10,000 cells.

Slice DRC
---------

The 920 NW.b1 markers of the slice's first whole run all lay on one line,
between ``u_desc`` and ``u_fb_p``. The two SRAMs were stacked 0.22 um apart,
and both have n-well at their long edges. A local run of the kit's nwell
table on the slice GDS found them again as NW.b, since that run joins the two
n-wells into one net:

.. code-block:: text

   'NW.b' edge-pair: (730.31,608.78;731.46,608.78)|(731.46,609;730.31,609)   (260 markers)

``u_fb_p`` now stands 2 um above ``u_desc``. The whole slice run of ae38033
then found one NW.b1 marker left, a p-well band 1.765 um wide under
``u_desc``: the SRAM's n-well reaches 0.225 um past its edge and a row's
0.39 um past the row, so the row halo must be at least 2.415 um. Rows now stop
2.5 um short of every SRAM (b17da9c). At 4 um the spare clusters no longer
fitted (DPL-0036). The 6 M1.e markers were one
router wire on Metal1, 351 um long and 0.2 um below the wide Metal1 at the
bottom edge of ``u_desc`` (and one at ``u_fb_e``). Metal1 is now blocked
1 um around every macro, and no macro pin is on Metal1. The kit's nwell and
metal1 tables then found nothing.

Slew, load and fanout
---------------------

Five byte-mask pins of ``u_desc`` read 0.632 ns of slew against their
0.595 ns limit. They were fed from one tie cell through a chain of setup
repair buffers, the last a ``sg13g2_buf_1``. Repairing slew again after
setup repair only brought them to 0.603 ns. Each SRAM now gets tie cells of
its own at the floorplan, eight pins at most to a tie, kept from repair (123
ties a slice).

Once hold was repaired at the fast corner too, the top showed two hold
buffers driving 18 and 20 loads against the fanout limit of 8, and slice
outputs driving up to 316 fF of top wire against 300 fF. Slew, load and
fanout are now repaired after setup and after hold repair, every output
gets a ``sg13g2_buf_4`` port buffer, and the top keeps a 40% load margin,
since sign-off's extraction read its long channel nets up to 46% above the
global route estimate. A 600 um limit on unbuffered wire was tried and
dropped, since repair filled it with ``sg13g2_buf_1`` cells and the top's
setup fell to -0.15 ns.

Both corners and the tree
-------------------------

Placement, global and detailed routing now load the slow and fast corners
together, so hold is repaired at the fast corner too. With both corners
loaded in the tree's session as well, flat hold at the AXI outputs fell to
-0.130 ns at the slow corner. With the tree built at the slow corner alone,
so that it takes the slices' slow insertion delay, it read -0.042 ns.

Sign-off's extraction read an SRAM enable path of the slice 0.7 ns slower
than the flow's own (``u_mac.frame_done_q[1]`` to ``u_desc.u_mem/A_MEN``,
-0.091 ns at sign-off against +0.52 ns in the flow), through a
``sg13g2_nor2_1`` and a ``sg13g2_inv_1`` driving about 100 fF each. The
slice now repairs setup 0.3 ns over, after the tree and again at global
route, and sign-off read +0.205 ns.

Spare reach at the top
----------------------

The top's time registers in the north channel moved up to 230 um after the
spare clusters were planned on the first placement, so one flop lay 423 um
from a cluster. These changes were judged with the spare map:

=====================================================  =============  ========
Change                                                 Farthest flop  Share
=====================================================  =============  ========
clusters planned on the first placement (2b0be6c)      423 um         4.4%
a second timing-driven pass before the clusters        228 um         4.5%
clusters planned 60 um inside the reach                179 um         9.4%
flops held while the cells settle, not those in boxes  219 um         4.5%
flops held, those in a box stepped out of it first     130 um         5.0%
=====================================================  =============  ========

The last is the flow now. Planning inside the reach was dropped for its
area. The slice's farthest flop is 114 um from a cluster, at 2.64%.

Pins
----

With the flops held and new ties, the top's router left 3 Metal2 spacing
faults at the slices' ``gmii_tx_en`` pins. The slice's pins are off the
top's track grid, and the top reached each by a jog into the obstruction
that the slice's own wire made over the 0.72 um pin. Pins are now 1.2 um
long. At 2 um the slice's own router stalled with 31 violations.

Flat timing
-----------

=======================================  ========  ========  ========  ========
Flat figure, ns                          2b0be6c   beb0564   ae38033   b17da9c
=======================================  ========  ========  ========  ========
setup, func, slow                        pass      +0.491    +0.491    +0.374
setup, shift, slow (8 ns reset bound)    pass      +5.884    -0.768    -0.384
hold, slow                               pass      -0.042    -0.042    +0.079
hold, fast                               -0.039    -0.057    -0.057    -0.044
=======================================  ========  ========  ========  ========

Commit beb0564 bounded the resets by the 40 ns shift period in shift mode.
The specification's limit holds them to 8 ns in every mode, which sign-off's
sdc check enforces, so ae38033 takes that back. In shift mode the test-mode
bypass takes ``core_rst_n`` to every flop: 1.25 to 2.0 ns across the top, then 6.5
to 6.9 ns through the slice's reset net, a chain of up to 30 buffers from
setup repair. Two changes were tried and dropped. Keeping that net from
setup repair left the chain in place, since placement's repair had already
built it, and the slice then missed setup by 0.34 ns elsewhere. Timing the
bypass in the flow with the test mode free and a 6 ns share of the bound
showed the recovery paths at -1.09 ns after global route, and repair left
them there, so setup repair does not take recovery checks; flat shift setup
stayed at -0.465 ns.
No stage of the flow times that path, since the flow's constraints are the
functional ones. The AXI outputs miss hold against the flat reference pin,
a slice register that the clock reaches 0.28 ns after the AXI registers at
the fast corner, while the top repairs them against its own registers' mean.
A 0.2 ns hold margin at the top left those ends unchanged. Both stand in
``signoff/pending``.

Own checks
----------

On the layout of b17da9c the scan flush first stopped at the slice's
``scan_out_gate_0``, which the new repair after hold had sized up to
``sg13g2_and2_2``, and the script knew only ``sg13g2_and2_1`` there. The flush
pattern had emerged after the 1,946 cycles of that chain, so the netlist was
right and the tracer was not. The script now takes any size of that gate, and
the flush passes 4 chains (7,784 flops) in the slice and 19 chains (32,618
flops) at the top. The four-state check after reset passes on the RTL and on
the routed netlists (604 output checks, none unknown), and the clock reports
and spare maps of both levels pass.

Flow figures
------------

==============================  ==========  ==========
Level, flow of b17da9c          tx_port     tsn_tx
==============================  ==========  ==========
setup, flow extraction          +0.37 ns    +1.12 ns
hold, slow and fast corners     +0.04 ns    +0.08 ns
router violations, unrouted     0, 0        0, 0
placed cells (no fill)          45,463      8,988
spare share, farthest flop      2.63%, 115  4.23%, 124
==============================  ==========  ==========

Sign-off ``--only electrical,slack`` on this layout passes at both levels:
slice setup +0.057 ns and hold +0.037 ns, top +1.060 ns and +0.071 ns. The
whole runs are in ``signoff_runs.rst``.
