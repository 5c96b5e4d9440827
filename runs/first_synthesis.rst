First synthesis and the number of traffic classes
=================================================

The number of traffic classes per port, ``tsn_pkg::NUM_TC``, is set once
after the first synthesis, within 4 to 8, to bring the total nearest the
planned 104,000 placed cells. Both levels were synthesized at the slow corner
with the functional constraints, by the project's synthesis script, on the
RTL of commit a4b8be7 before NUM_TC was changed (eight classes), and again
with NUM_TC set to 4 and 6.

=========  ==================  =========================  =====================
NUM_TC     cells per slice     flops per slice            cells in all (4 + top)
=========  ==================  =========================  =====================
8          52,101              10,530                     211,288
6          45,598              not counted                186,750
4          38,729              7,603                      158,222
=========  ==================  =========================  =====================

The top's own logic is 4,358 cells at any NUM_TC. Four classes come nearest
104,000, so NUM_TC is 4.

Even at four classes the slice is 1.6 times the planned 24,000 cells. By unit,
with the hierarchy kept:

===============================  ==========  =======  ====================
Unit (four classes)              cells       flops    planned (eight)
===============================  ==========  =======  ====================
gate_engine with walkers         10,189      2,304    5,500
three staging FIFOs              7,483       1,566    part of fetch
frame_fetch without staging      5,452       about    3,700
                                             760
desc_prefetch without staging    about 4,000 about    3,800
                                             500
port_csr                         4,286       about    3,000
                                             1,300
tx_select with cbs_shaper        3,200       160      4,200
mac_merge                        2,900       500      3,000
===============================  ==========  =======  ====================

Flops are 49 um2 each before scan (64 um2 as scan flops), so the 7,600 flops
alone fill 0.49 mm2 of the slice once scan is in, against the 0.44 mm2 that
the plan gives all of the slice's cells. The register map fixes most of
port_csr's flops, and the plan's 8-word staging FIFOs fix 1,566 more. By the
estimate of synthesis, the netlists missed 8 ns by up to 0.9 ns (the gate
engine's divider at eight classes, desc_prefetch at four). Placement with
repair met the period (trial placement record).

Not checked: power and timing after placement of these netlists.
