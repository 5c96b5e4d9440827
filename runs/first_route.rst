First route of both levels
==========================

Both levels were taken from synthesis through detailed routing and the GDS
merge on the grown slice outline (1,462 x 1,342 um), then through sign-off
runs of each level. The netlist is that of commit 8bb08ca (32,977 cells a
slice, 7,638 flops before spares). Slack is at the slow corner from the
parasitics that the routing stage extracted.

Global route
------------

On the grown outline the first global route left 139 tracks over the
adjusted capacity, all where the bands meet the logic column: horizontal
under the south-east corner of ``u_desc`` and vertical east of it and of
``u_fb_p``. The SRAMs' data pins and the bands' traffic into the column meet
there. These changes, judged one at a time at global route, took it down:

====================================================  ================
Change                                                Overflow (tracks)
====================================================  ================
grown outline, density 0.70                           139
partial blockage (50%) at each SRAM's pin corner      108
corner box round both sides of the pin edge           94
placement density 0.62                                8
corner box 80 um west of the SRAM's edge              4
density 0.58, Metal2 0.55 and Metal4 0.10 adjustment  1
====================================================  ================

The last track sits where a strap's via stack meets the capture band, and no
gcell edge is short of real tracks. A wider or thinner corner box left too
few sites for the capture regions and stopped detailed placement (DPL-0036).

At the top the north strip carries the read data, the read requests, the
register bus and the time trunk east and west, so it overflowed by 1,081
tracks, mostly on Metal3 over the centre. The strip has few cells, so the
top keeps little capacity back on its horizontal layers (Metal1 0.3, Metal3
0.2, Metal5 0.1), which left 1 to 8 tracks over and none short.

Detailed route
--------------

The first detailed route of the slice left 14 violations, all shorts or
spacing faults between signal pins on the north and south edges and the
supply via stacks of the straps above them. Pins are now kept out of each
strap's stretch of those edges. At the top, six Metal4 spacing faults stood
between the top's vias on the slices' south pins and the abstract's
obstruction next to those pins, so the slice's vertical pins are now on
Metal2 alone. After both changes neither level has a router violation or an
unrouted net.

Sign-off findings and fixes
---------------------------

The first whole sign-off run of the slice (layout of commit 7512560) gave
these findings, each fixed in the flow:

=====================================================  ==========================================
Finding                                                Fix
=====================================================  ==========================================
168 ports meet logic with no buffer (electrical)       every input and output buffered in
                                                       placement
386 spare tie nets without parasitics, and netlist     tie nets named apart from their tie
readers stopped on a net named like its tie cell       cells
920 NW.b1 and 3 M1.e faults beside the SRAMs (DRC)     rows stop 4 um short of every SRAM
unread ``rd_rlast``, raw reset crossing unlisted       listed with reasons
scan outputs and registers differ (equivalence)        scan listed as inserted in the layout
=====================================================  ==========================================

The top's run added nine fixed AXI outputs and its crossings (listed with
reasons), and nine pins over the slew limit on the scan output gates and
the slices' ``test_mode`` pins. The scan output gates and a buffer now stand
at the pins, and port buffering and slew repair run with ``scan_en`` and
``test_mode`` live. Own timing of the rebuilt top shows no slew or load miss
in either mode.

Results
-------

====================================  ==================  ==================
Figure (slow corner)                  tx_port             tsn_tx
====================================  ==================  ==================
Setup WNS after routing               +0.92 ns            +2.18 ns
Hold WNS after routing                +0.12 ns            +0.24 ns
Router violations, unrouted nets      0, 0                0, 0
Cell area (macros apart)              826,076 um2         top cells only
Utilization                           67.5% of the slice  61.3% flat
Spare share, farthest flop            2.65%, 128 um       5.31%, 714 um
====================================  ==================  ==================

The figures come from the flow of commit 9c0040e; commit 41aa686 later kept port buffers through repair, which left +0.57 ns setup and +0.05 ns hold in the slice and +1.65 and +0.25 ns at the top. The top's spare reach and
its outline (8.90 mm2 against 7 mm2) stand in the open items.

Not run or not settled
----------------------

The slices' timing views are written in the functional mode, where the scan
outputs are constant, so the top does not time shift paths through a slice.
The top's tree was built without the slices' insertion delay. Static IR drop
with the chip's feed points, flat timing across the hierarchy and the whole
sign-off runs on the last layout are recorded in the sign-off excerpts when
they end.
