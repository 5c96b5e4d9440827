Release 1.1
===========

Release 1.1 is commit 3f8899c on main. Its RTL is that of commit 306c9a4, the
freeze after the three area changes of the run record *Starting utilization
attempts*, and stepping B is that RTL with ``eco/rtl.patch`` applied and its
metal-only change made by ``make stepb`` on the new layout. Release 1.0,
commit 4d34786, still builds from its commit.

Commit 3f8899c differs from commit eca284a, on which the first clean-checkout
run below was made, in records and documents, the renewed power row of
stepping B's top in ``runs/signoff.csv``, a variable name in the hand-off port
script and the ``SIGNOFF_FLAGS`` setting of ``make signoff``. No input of the
layouts changed, and the release run rebuilt the same layouts.

Release run
-----------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit 3f8899c with HOME set, from 13:18 to 14:40 UTC (83 minutes). It
rebuilt both levels and both steppings from an empty build folder and ran
``signoff run CONFIG --release`` for each level and stepping, with the
project's own checks beside them.

.. code-block:: text

   SIGNOFF PASS tx_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS tx_port_b: 29 passed; not applicable: lock, rebuilt, levels, goals, faults
   SIGNOFF PASS tsn_tx: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tsn_tx_b: 32 passed; not applicable: rebuilt, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   own checks: exit 0
   hand-off tx_port fast: func constraints loaded, worst setup slack 1.939 ns, worst hold slack 0.029 ns
   hand-off tsn_tx fast: func constraints loaded, worst setup slack 2.519 ns, worst hold slack 0.077 ns
   Wrote 28 entries to build/handoff/B/MANIFEST.json

Every report holds ``"release": true``. All 19 of the project's own checks
passed, both steppings' hand-offs were built, and their constraints loaded at
every corner in a plain timing session. ``make xor-front`` on the same build
gave "XOR FRONT PASS: no difference below Metal1".

The clone had no locked copy of the limits beside it while the slices ran,
so their lock check printed N/A. The copy was put in place before the tops
ran, whose lock check passed, and ``signoff lock`` from the clone gave "LOCK
PASS". Both slices' release runs were then made again on the same build,
side by side with four cores each and their own output folders, beside a CI
trial, from 15:16 to 16:14 UTC, and their lock check passed too:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS tx_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS tx_port_b: 30 passed; not applicable: rebuilt, levels, goals, faults

At the release bars the second testbench does not count for the mutants.
The slices caught 26 of 30 and 19 of 20 in control logic at both steppings,
and the tops 26 of 30 and 18 of 20, against 85% and 70%. The tops' control
survivors are 99 and 107; the second testbench's check of
``lookahead_limits`` catches 99 (run record *Proofs of the top's mutation
survivors*, section The draw of release 1.1). The slices' drc left out the
kit's extra rules, as a release of over 10,000 cells does, and the tops'
drc ran them. No check judged the kit's density rules.

First run, commit eca284a
-------------------------

``make signoff THREADS=6`` ran on a fresh clone of commit eca284a with HOME
set, from 09:37 to 11:54 UTC (137 minutes), on a machine that also ran a CI
trial, without ``--release``.

.. code-block:: text

   SIGNOFF PASS tx_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS tx_port_b: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS tsn_tx: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL tsn_tx_b (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 88.418, recorded as 8.3427 (within 0.167)

Stepping B's top failed only its record item. Its recorded power, 8.34 mW,
came from a run of single checks, which counts a slice only from a
signed-off run of that slice and had none, so it held the top's own cells
alone; this run, with the slice signed off first, measured 88.42 mW. The row
was renewed from that clone by ``signoff run signoff/tsn_tx_b.toml --only
power,record --record``, which wrote 88.418 mW. With the second testbench
counted, the tops caught 26 of 30 and 19 of 20; their survivor 6 is answered
by a later check (see below).

Before and after
----------------

Release 1.0's figures are those of its record, release 1.1's those of the
release run and, for the areas, of ``make area-report`` on the flow of commit 306c9a4,
whose layout this run rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Starting utilization, flat (slice by its own figure)
     - 66.8% (75.6%)
     - 63.4% (71.7%)
   * - Slice starting cells: scan flops, clock gates, logic, spares and ties (um2)
     - 361,367, 3,485, 220,680, 19,730
     - 314,851, 3,054, 211,283, 17,690
   * - Slice starting cells, total (um2)
     - 605,262
     - 546,878
   * - Slice routed cells without fill (um2)
     - 699,422
     - 644,767
   * - Top starting and routed cells (um2)
     - 93,052 and 125,932
     - 93,382 and 127,353
   * - Slice setup and hold slack (ns), both steppings
     - +0.422, +0.013
     - +0.444, +0.023
   * - Top setup and hold slack (ns)
     - +1.322, +0.102
     - +0.564, +0.074 (both steppings)
   * - Power, slice and whole block (mW, workload run)
     - 23.6 and 102.8
     - 20.0 and 88.4
   * - Mutants caught, slice (all, control)
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - Mutants caught, top (all, control)
     - 25 of 30 (a ``tool:`` row)
     - 26 of 30, 18 of 20 at the release bars, 19 of 20 with the second
       testbench (both steppings)

What was not run
----------------

No run judged the kit's density rules, and the GDS of either level holds no
metal fill; the integration notes leave fill and density to the chip. The
slices' extra drc rules were left out by the release bars, as above.

After the release
-----------------

Commits after 3f8899c change no RTL, constraint or layout script. The second
testbench gained a check of a withdrawn last burst granted in each cycle of
its wait (commit 270bd53), which catches the top's survivor 6 at every seed
tried and in sign-off's own mutants check of the CI trial of commit 82c0240
(27 of 30; run record *CI trial of the mutant commit*, section CI trial of
commit 82c0240, after release 1.1). The mutation proofs gained slice survivor
29, proved with the reset input as its qualifier, and slice survivor 4 was
found to move the first octet after a gate-state write by one cycle, which
the interface leaves free (run record *Proofs of the top's mutation
survivors*).
