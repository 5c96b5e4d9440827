Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (1.08 V, 125 C) with 5% on-chip variation in the functional mode,
with ideal clocks before the clock tree. Hold at placement is before any hold
repair. Area is the cell area without macros. Rows from detailed routing are
timed with the parasitics that the routing stage extracted, with the clock
tree in place.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, eight classes
     - tx_port
     - synthesis
     - -0.63 (estimate)
     - -54.7 (estimate)
     - not timed
     - not routed
     - not routed
     - 879,607
     - ``first_synthesis.rst``
   * - trial placement, four classes
     - tx_port
     - placement
     - +0.631
     - 0.000
     - -0.224
     - not routed
     - not routed
     - 799,506
     - ``trial_placement.rst``
   * - trial placement, four classes
     - tsn_tx
     - placement
     - +2.288
     - 0.000
     - +0.228
     - not routed
     - not routed
     - top cells only
     - ``trial_placement.rst``
   * - slice outline try H, 1,462 x 1,342 um
     - tx_port
     - global route
     - +0.72 (after the tree)
     - 0.000
     - +0.07
     - 70 tracks
     - not routed
     - see record
     - ``slice_outline.rst``
   * - first route, grown outline
     - tx_port
     - detailed route
     - +0.92
     - 0.000
     - +0.12
     - 2 tracks over adjusted capacity, none short of tracks
     - 0
     - 826,076
     - ``first_route.rst``
   * - first route, grown outline
     - tsn_tx
     - detailed route
     - +2.18
     - 0.000
     - +0.24
     - 8 tracks over adjusted capacity, none short of tracks
     - 0
     - top cells only
     - ``first_route.rst``
   * - second route, b17da9c (both corners, own ties, halo 2.5 um)
     - tx_port
     - detailed route
     - +0.37 (sign-off +0.057)
     - 0.000
     - +0.04 (sign-off +0.037)
     - 19 tracks over adjusted capacity, none short of tracks
     - 0
     - 794,206
     - ``second_route.rst``
   * - second route, b17da9c
     - tsn_tx
     - detailed route
     - +1.12 (sign-off +1.060)
     - 0.000
     - +0.08 (sign-off +0.071)
     - 6 tracks over adjusted capacity, none short of tracks
     - 0
     - 142,383 (top cells only)
     - ``second_route.rst``
   * - specified outline, 5,280 x 1,320 um, netlist of b17da9c
     - tx_port
     - clock tree (legalization failed); placement only without the settle pass
     - -5.21 (placed, legalized)
     - -49.59
     - not repaired
     - 4,579 tracks (global route of the placement)
     - not routed
     - 787,807
     - ``specified_outline.rst``
   * - specified outline, 5,280 x 1,320 um, netlist of b17da9c
     - tsn_tx
     - placement
     - +1.73 (on the placed slice's views)
     - 0.000
     - not judged
     - not judged
     - not routed
     - 136,528 (top cells only)
     - ``specified_outline.rst``
   * - reset trees (four threads)
     - tx_port
     - detailed route
     - +0.44
     - 0.000
     - +0.04
     - 24 tracks over adjusted capacity, none short of tracks
     - 0
     - 793,083
     - ``reset_tree.rst``
   * - reset trees (four threads)
     - tsn_tx
     - detailed route
     - +1.30
     - 0.000
     - +0.06
     - 139 tracks over adjusted capacity, none short of tracks
     - 0
     - top cells only
     - ``reset_tree.rst``
   * - views with wires, slices' clock pins buffered
     - tsn_tx
     - detailed route
     - +1.76
     - 0.000
     - +0.07
     - 31 tracks over adjusted capacity, none short of tracks
     - 0
     - top cells only
     - ``axi_hold.rst``
   * - corner extraction, no setup margin (sign-off +0.172, +0.010)
     - tx_port
     - detailed route
     - +0.03
     - 0.000
     - +0.02
     - 6 tracks over adjusted capacity, none short of tracks
     - 0
     - 792,766
     - ``extraction.rst``
   * - corner extraction (sign-off +1.281, +0.083)
     - tsn_tx
     - detailed route
     - +1.23
     - 0.000
     - +0.07
     - 45 tracks over adjusted capacity, none short of tracks
     - 0
     - top cells only
     - ``extraction.rst``
   * - specified outline, cut netlist, before the fixes
     - tx_port
     - detailed route
     - -0.31
     - -4.80
     - +0.02
     - 248 tracks on 215 edges, 3 short of tracks
     - 0
     - 672,854
     - ``specified_closure.rst``
   * - specified outline, slew target and margin (sign-off +0.383, +0.012)
     - tx_port
     - detailed route
     - +0.33
     - 0.000
     - +0.02
     - 198 tracks on 185 edges, 44 short of tracks
     - 0
     - 688,480
     - ``specified_closure.rst``
   * - specified outline, pins open in the abstract, own reset ties, 0.15 ns hold (sign-off +1.119, +0.115)
     - tsn_tx
     - detailed route
     - +1.08
     - 0.000
     - +0.13
     - 621 tracks on 543 edges, none short of tracks
     - 0
     - top cells only
     - ``specified_closure.rst``
   * - second freeze, test controls live in repair (sign-off +0.422, +0.013)
     - tx_port
     - detailed route
     - +0.32
     - 0.000
     - +0.02
     - 114 tracks on 111 edges, none short of tracks
     - 0
     - 699,330
     - ``area_recovery.rst``
   * - second freeze, test controls live in repair (sign-off +1.232, +0.126)
     - tsn_tx
     - detailed route
     - +1.23
     - 0.000
     - +0.13
     - 685 tracks on 521 edges, none short of tracks
     - 0
     - 125,215 (top cells only)
     - ``area_recovery.rst``
   * - pins with their joining metal in the slice's view (sign-off +1.322, +0.102)
     - tsn_tx
     - detailed route
     - +1.36
     - 0.000
     - +0.09
     - 864 tracks on 637 edges, 137 short of tracks
     - 0
     - 125,900 (top cells only)
     - ``pin_landing.rst``
   * - stepping B, metal-only change of the slice (sign-off +0.400, +0.013)
     - tx_port
     - detailed route of 33 nets
     - +0.30
     - 0.000
     - +0.02
     - incremental
     - 0
     - 699,330 (unchanged)
     - ``stepping_b.rst``
   * - area attempt 1, five-stage walker datapath (48c0143)
     - tx_port
     - detailed route, stopped on setup
     - -0.40
     - -2.44
     - +0.04
     - 2,500 tracks on 2,075 edges, none short of tracks
     - 0
     - 685,205
     - ``utilization_attempts.rst``
   * - area attempt 2, region state held once (f47ec3b)
     - tx_port
     - detailed route
     - +0.31
     - 0.000
     - +0.04
     - 332 tracks on 300 edges, none short of tracks
     - 0
     - 683,621
     - ``utilization_attempts.rst``
   * - area attempt 2, region state held once (f47ec3b)
     - tsn_tx
     - detailed route
     - +1.23
     - 0.000
     - +0.11
     - 654 tracks on 470 edges, none short of tracks
     - 0
     - 124,892 (top cells only)
     - ``utilization_attempts.rst``
   * - area attempt 3, counters and ring bases in the cache (0edff6b)
     - tx_port
     - detailed route
     - +0.30
     - 0.000
     - +0.02
     - 248 tracks on 237 edges, none short of tracks
     - 0
     - 639,525
     - ``utilization_attempts.rst``
   * - area attempt 3, counters and ring bases in the cache (0edff6b)
     - tsn_tx
     - detailed route
     - +1.49
     - 0.000
     - +0.11
     - 625 tracks on 513 edges, none short of tracks
     - 0
     - 130,671 (top cells only)
     - ``utilization_attempts.rst``
   * - release 1.1 RTL freeze, burst hold during counter updates (306c9a4)
     - tx_port
     - detailed route
     - +0.35
     - 0.000
     - +0.03
     - 114 tracks on 112 edges, none short of tracks
     - 0
     - 644,767
     - ``utilization_attempts.rst``
   * - release 1.1 RTL freeze, burst hold during counter updates (306c9a4)
     - tsn_tx
     - detailed route
     - +0.51
     - 0.000
     - +0.07
     - 687 tracks on 542 edges, none short of tracks
     - 0
     - 127,353 (top cells only)
     - ``utilization_attempts.rst``
   * - release 1.3 RTL, stored event times, normal effort
     - tx_port
     - detailed route
     - -0.35
     - -3.560
     - +0.02
     - 1109 tracks on 939 edges, 221 short of tracks
     - 0
     - 675,371
     - ``release_1_3.rst``
   * - release 1.3 RTL, registered close move, normal effort
     - tx_port
     - detailed route
     - -0.18
     - -2.180
     - +0.02
     - 187 tracks on 182 edges, none short of tracks
     - 0
     - 666,065
     - ``release_1_3.rst``
   * - release 1.3 RTL, high effort
     - tx_port
     - detailed route
     - +0.30
     - 0.000
     - +0.03
     - 125 tracks on 125 edges, none short of tracks
     - 0
     - 669,136
     - ``release_1_3.rst``
   * - release 1.3 RTL, high effort
     - tsn_tx
     - detailed route
     - +1.41
     - 0.000
     - +0.09
     - 656 tracks on 492 edges, none short of tracks
     - 0
     - 126,166 (top cells only)
     - ``release_1_3.rst``
   * - release 1.4 RTL, frame fetch repair alone
     - tx_port
     - detailed route
     - +0.31
     - 0.000
     - +0.11
     - 1056 tracks on 977 edges, 224 short of tracks
     - 0
     - 665,203
     - ``release_1_4.rst``
   * - release 1.4 RTL, event inputs selected by the take
     - tx_port
     - detailed route
     - +0.01
     - 0.000
     - +0.04
     - 927 tracks on 806 edges, 197 short of tracks
     - 0
     - 687,133
     - ``release_1_4.rst``
   * - release 1.4 RTL (2693f7b)
     - tx_port
     - detailed route
     - +0.33
     - 0.000
     - +0.04
     - 934 tracks on 802 edges, 188 short of tracks
     - 0
     - 691,372
     - ``release_1_4.rst``
   * - release 1.4 RTL (2693f7b)
     - tsn_tx
     - detailed route
     - +1.25
     - 0.000
     - +0.11
     - 648 tracks on 480 edges, none short of tracks
     - 0
     - 126,507 (top cells only)
     - ``release_1_4.rst``
