Front-end XOR of the steppings
==============================

Stepping B may change only metal and vias, so its GDS must match stepping A's
on every layer below Metal1. ``scripts/xor_front.py`` compares two GDS files
on each layer and datatype that the kit's layer table (``sg13g2.lyp`` in the
kit's KLayout set-up) lists ahead of Metal1, which gives 51 pairs from
Substrate to Cont. Each file is read flat, each layer is compared in tiles of
200 um, and the count is that of the merged XOR shapes. The script exits 1
when any layer differs and 2 when a file can't be read. ``make xor-front``
runs it on the hand-off GDS of both steppings at each level.

These runs were made on commits 48b8a23 to 188e0a7, in which the script did
not change, with stepping A built at four threads and the comparison run at
three.

A stepping that is not built
----------------------------

``make xor-front`` compares only built layouts. It first looks for the GDS of
both levels of both steppings and fails on the first that is missing, without
building anything, and ``make signoff`` runs it among the project's own
checks. On an empty build folder:

.. code-block:: text

   $ make BUILD=/tmp/emptyb xor-front
   XOR FRONT FAIL: /tmp/emptyb/tx_port/final.gds is not built
   make: *** [Makefile:442: xor-front] Error 1

An earlier form of the target compared stepping A with itself when stepping
B's slice was missing and passed. That run showed only that the comparison
reads both levels and finds no difference where there is none (five of the
51 pairs hold shapes, Activ to Cont, all with an XOR of 0), in 3 minutes 31
seconds.

A slice with one spare moved
----------------------------

``scripts/move_spare.py`` writes a copy of a routed slice's GDS with one
spare cell moved. It finds the spare's master and place in the slice's DEF,
finds the reference with that master and outline corner in the GDS, and
moves it. The spare ``spare_0_nand2_0`` (sg13g2_nand2_1 at 77.76, 162.54 um)
was moved 4.8 um east, and the copy was compared with stepping A's slice.

.. code-block:: text

   $ $PYTHON_EXE scripts/move_spare.py --gds $BUILD/tx_port/final.gds \
       --def $BUILD/tx_port/final.def --out $BUILD/xor_front/tx_port_moved_spare.gds
   spare_0_nand2_0 is sg13g2_nand2_1 at 77.76, 162.54 um, FS
   $ $PYTHON_EXE scripts/xor_front.py $BUILD/tx_port/final.gds $BUILD/xor_front/tx_port_moved_spare.gds
   Activ.drawing            1/0       1964909     1964909        4
   GatPoly.drawing          5/0       1566550     1566550        4
   NWell.drawing           31/0        307012      307012        1
   pSD.drawing             14/0        401935      401935        1
   Cont.drawing             6/0       4527705     4527705       30
   XOR FRONT FAIL: 5 layers differ: Activ.drawing GatPoly.drawing NWell.drawing pSD.drawing Cont.drawing

It exited 1. The shape counts are equal, so a comparison of counts alone
would have missed the move.

The same copy then stood in for stepping B's slice in a build folder of its
own, with stepping A's slice database beside it, to run ``make handoff
STEPPING=B`` and ``make xor-front`` through stepping B's rules. The top's GDS
of that stand-in merges the moved slice four times, and the top failed with
four times the slice's counts (Activ 16, GatPoly 16, NWell 4, pSD 4, Cont 120).
The target exited with the failure of both levels.

.. list-table:: Runs
   :header-rows: 1
   :widths: 34 26 22 18

   * - Comparison
     - Level
     - Differing layers
     - Exit
   * - Stepping A with itself (earlier form of the target)
     - tx_port, tsn_tx
     - none
     - 0
   * - Stepping B not built
     - tx_port
     - none read
     - make 2
   * - Slice with one spare moved
     - tx_port
     - 5, 40 shapes
     - 1
   * - Stand-in stepping B with the moved slice
     - tx_port, tsn_tx
     - 5 at each level
     - 1 (make 2)
   * - A file that does not exist
     - tx_port
     - none read
     - 2
   * - Stepping B database, twice
     - tx_port, tsn_tx
     - none
     - 0

A database of stepping B
------------------------

The metal-only change of the slice wrote its routed database, GDS and views
before its stage was merged here (DEF with SHA-256 5888042a, 11 spares in
use). Stepping A came from the same flow at four threads, and its slice DEF
is byte-identical to the one that the change started from.

The first comparison took the change's DEF alone. Its GDS was merged with
``flow/gds.py`` as the slice's GDS target does, and the top's GDS of stepping
B was merged over it with the slice's abstract of stepping A. The second took
the change's own GDS and views through ``make handoff STEPPING=B``, with copies
of them in a build folder beside stepping A, and then ``make xor-front``.

.. code-block:: text

   Front-end XOR of tx_port, stepping A against stepping B
   Read .../handoff/B/tx_port/tx_port.gds: top tx_port, 494 cells, 1 s
   Activ.drawing            1/0       1964909     1964909        0
   GatPoly.drawing          5/0       1566550     1566550        0
   NWell.drawing           31/0        307012      307012        0
   pSD.drawing             14/0        401935      401935        0
   Cont.drawing             6/0       4527705     4527705        0
   XOR FRONT PASS: no difference below Metal1
   Front-end XOR of tsn_tx, stepping A against stepping B
   Read .../handoff/B/tsn_tx/tsn_tx.gds: top tsn_tx, 570 cells, 2 s
   Cont.drawing             6/0      19282393    19282393        0
   XOR FRONT PASS: no difference below Metal1

Both comparisons were empty at both levels, and each target took 3 to 4
minutes. The hand-off of stepping B built with the spare map passing (10
gates in use) and the top's views timed over the changed slice's views. To
see that the two files differ at all, the same comparison was run once by
hand on the slice's metal and via layers, outside the script's layer list.

.. list-table:: XOR of the slice's metal and via layers, stepping B
   :header-rows: 1

   * - Layer
     - XOR shapes
   * - Metal1, Via1
     - 81, 119
   * - Metal2, Via2
     - 250, 303
   * - Metal3, Via3
     - 247, 187
   * - Metal4, Via4
     - 195, 208
   * - Metal5
     - 102
   * - TopMetal1
     - 0

The slice's abstract of stepping B has the same pins and straps as stepping
A's, and its obstructions differ on Metal3 to Metal5. On Metal5 it covers four
small areas (145 um2 in all) that stepping A's left open to the top. The top's
wires were routed against stepping A's abstract, so the new shapes of stepping
B on Metal4, Via4 and Metal5 were placed in each of the four slice copies and
compared with the top's own shapes on the same layers. None overlaps a shape
of the top or comes within 0.21 um of one (0.22 um on Via4).

What is not covered
-------------------

The database of stepping B above was compared before its sign-off, and a
later database has to be compared again. The check of the new Metal4 and
Metal5 shapes against the top's wires was run by hand, looks at overlap and
0.21 um only, and is no DRC. The layers that the files
hold beyond the 51 pairs are named by each run and not compared: the metal
and via layers, the labels and the cell outlines (189/4), and the marker
layers DigiBnd (16/0), SRAM (25/0) and the diode marker (99/31). None of them
is a mask layer below Metal1.
