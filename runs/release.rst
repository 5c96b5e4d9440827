Release 1.0
===========

Release 1.0 is commit 4d34786 on main. It holds both steppings:
stepping A as built from ``rtl/``, and stepping B, the metal-only change of
stepping A's slice made by ``make stepb`` (``runs/stepping_b.rst``).

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=6`` ran on a fresh clone of commit 4d34786, with the
locked folder beside it, from 17:12 to 19:21 UTC (129 minutes) on a machine shared with a CI
trial of the same commit. It rebuilt both levels and stepping B from the
committed files, ran the whole sign-off of each level of both steppings
(slices side by side, then tops side by side), the project's own checks
beside them, and the hand-off views of both steppings.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold slack (ns)
     - Notes
   * - ``tx_port``
     - SIGNOFF PASS, 29 passed
     - +0.422 / +0.013
     - mutants 26 of 30 and control met; IR, DRC and LVS pass; 23.58 mW
   * - ``tx_port_b``
     - SIGNOFF PASS, 30 passed
     - +0.400 / +0.013
     - frozen 9 of 9; mutants 26 of 30; 23.58 mW
   * - ``tsn_tx``
     - SIGNOFF OPEN, 30 passed; open: mutants
     - +1.322 / +0.102
     - mutants 25 of 30 (pending row); levels, IR (0.107%), DRC and LVS pass;
       102.76 mW
   * - ``tsn_tx_b``
     - SIGNOFF OPEN, 31 passed; open: mutants
     - +1.322 / +0.102
     - frozen 3 of 3; mutants 25 of 30 (pending row); levels, DRC and LVS
       pass; 102.77 mW

Excerpts of the slices' reports:

.. code-block:: text

   SIGNOFF PASS tx_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS tx_port_b: 30 passed; not applicable: rebuilt, levels, goals, faults
   PASS  frozen       9 of 9 items passed, 426 s          (tx_port_b)
   PASS  drc          3 of 3 items passed, 2632 s         (tx_port)
   PASS  drc          3 of 3 items passed, 2808 s         (tx_port_b)
   PASS  mutants      2 of 2 items passed, 3332 s         (tx_port)
   PASS  mutants      2 of 2 items passed, 3432 s         (tx_port_b)
   SIGNOFF OPEN tsn_tx (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN tsn_tx_b (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
   PASS  drc          3 of 3 items passed, 2255 s         (tsn_tx)
   PASS  drc          3 of 3 items passed, 2210 s         (tsn_tx_b)
   OPEN  mutants      1 of 2 items passed, 3439 s         (tsn_tx)
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   OPEN  mutants      1 of 2 items passed, 4016 s         (tsn_tx_b)
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  record       17 of 17 items passed, 0 s          (tsn_tx, tsn_tx_b)

The only miss at the tops is the mutants bar. The five survivors, the same in
both steppings (17, 18, 29, 31 and 32), change no output of the block in any
cycle (specification, section Verification, Mutations without an effect at
the pins), so they stand in ``signoff/pending``, and the tops are SIGNOFF OPEN,
not signed off. The target exits 0, because an OPEN verdict does.

The project's own checks all passed in the same run
(``build/signoff_logs/own_checks.log``): floorplan check with its one listed
miss at each level, spare maps, flat timing of both steppings in func and
shift at the slow, fast and typical corners, the four-state checks on RTL and
netlists of both steppings, scan flush of both levels of both steppings
(4 chains and 5,803 flops in the slice, 19 chains and 24,219 flops at the
top), clock reports, and equivalence of the routed netlists with the RTL
(stepping A at both levels, stepping B's slice with the patched RTL).

The hand-off views of both steppings were built at the end of the run, 14
files a level and a manifest each. The manifests name commit 4d34786 with a
clean tree and, for each file, the verdict and time of the run above (for
example "SIGNOFF PASS" of ``tx_port_b`` and "SIGNOFF OPEN" of ``tsn_tx_b``).

CI trial
--------

``.ci/run`` ran on another fresh clone of commit 4d34786 with an empty HOME
and ``SIGNOFF_CORES=3``, beside the run above. All 16 steps passed, among them
the function checks of both levels (the top's mutants open on the pending
list), the flow, equivalence, early and floorplan checks, and stepping B's
model tests, testbench runs, change, equivalence, frozen check and front-end
XOR.

Release runs
------------

``signoff run CONFIG --release`` ran on the same build, each with its own
output folder, the slices' beside the tops of ``make signoff`` and the tops'
after it.

.. code-block:: text

   SIGNOFF PASS tx_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS tx_port_b: 30 passed; not applicable: rebuilt, levels, goals, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

Both slices pass the release bars. The release runs of ``tsn_tx`` and
``tsn_tx_b`` first started at 19:31 UTC had not ended when this record was
first written, and ended with the session. Both were run again on the same
build of 4d34786 on 2026-12-24 from 22:16 and 22:26 UTC, four jobs each.
Every check passed but the mutants, which the release bars do not let stand
on the pending list:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3556 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tsn_tx (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

   FAIL  mutants      1 of 2 items passed, 3832 s
   SIGNOFF FAIL tsn_tx_b (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The tops are therefore not signed off at release 1.0. Their one miss is the
draw's five survivors, which the command's own proof leaves undecided at this
size; the record *Proofs of the top's mutation survivors* gives what stands
in.

Front-end XOR
-------------

``make xor-front`` on the same build compared the hand-off GDS of both
steppings: ``XOR FRONT PASS: no difference below Metal1`` at ``tx_port`` and
at ``tsn_tx``.

Whole run after the mutation proofs
-----------------------------------

``make signoff`` ran again on a clean checkout of commit b906759 (2026-12-24
23:38 to 2026-12-25 01:36 UTC, six threads), with the mutation proofs among
the project's own checks and the tops' mutants row given as a fault of the
command. The routed DEF files of both levels and of stepping B's slice are
byte-identical to those of the release build of 4d34786. All 18 own checks
passed, ``mutant-proofs`` and ``mutant-proofs-b`` among them, and the
hand-off views of both steppings were built. The verdicts:

.. code-block:: text

   SIGNOFF PASS tx_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS tx_port_b: 30 passed; not applicable: rebuilt, levels, goals, faults
   OPEN  mutants      1 of 2 items passed, 3631 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside); ... [open: tool: ...]
   SIGNOFF OPEN tsn_tx (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN tsn_tx_b (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
   own checks: exit 0

The figures equal those of the release run (slice setup +0.422 ns and hold
+0.013 ns, top +1.322 ns and +0.102 ns, 102.76 mW). Commit e16b32b after it
changes only the wording of the top's pending row.
