CI trial of the mutant commit
=============================

``.ci/run`` ran on a clean checkout of commit d67d0ba with an empty HOME
(without the locked folder beside it, so the lock check printed N/A). All
eight steps passed. Excerpts of the sign-off reports::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        13 of 13 items passed, 300 s
  OPEN  mutants      1 of 2 items passed, 586 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent); see build/signoff/tx_port.function/mutants/mutants.csv [open
  figures: bench_cycles_per_frame=84 bench_gate_open_latency_cycles=7
  SIGNOFF PARTIAL tx_port (not signed off): 2 passed; open: mutants; not applicable: lock; not run: coverage, gatesim, size, equiv, rtl, structure, cr
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        14 of 14 items passed, 281 s
  OPEN  mutants      1 of 2 items passed, 934 s
          fail all: 60 % (at least 85), 18 of 30 caught (2 others proved equivalent, 1 set aside); see build/signoff/tsn_tx.function/mutants/mutants.c
  figures: bench_cycles_per_frame=84 bench_gate_open_latency_cycles=7
  SIGNOFF PARTIAL tsn_tx (not signed off): 2 passed; open: mutants; not applicable: lock; not run: coverage, gatesim, size, equiv, rtl, structure, cro
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   placement    an early run judges only taps, and this kit needs none
  PASS  exceptions   3 of 3 items passed, 9 s
  PASS  constrained  19 of 19 items passed, 9 s
  PASS  sdc          23 of 23 items passed, 9 s
  figures: timed_endpoints=8018 exceptions=10 excepted_endpoints=848 max_delays_ns=8
  SIGNOFF PARTIAL tsn_tx (not signed off): 3 passed; not applicable: lock, placement; not run: design, bench, coverage, mutants, gatesim, size, equiv,
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   placement    an early run judges only taps, and this kit needs none
  PASS  exceptions   3 of 3 items passed, 64 s
  PASS  constrained  19 of 19 items passed, 64 s
  PASS  sdc          22 of 22 items passed, 64 s
  figures: timed_endpoints=42297 exceptions=6 excepted_endpoints=10754 max_delays_ns=8
  SIGNOFF PARTIAL tx_port (not signed off): 3 passed; not applicable: lock, placement; not run: design, bench, coverage, mutants, gatesim, size, equiv

The mutant shortfall stands in the open-items list. The commit after it
(22d1231) changed the flow's grid and added the clock tree and global route
stages; the flow, early and floorplan steps were run again on it and passed,
the function steps were not.

CI trial of commit 3a87be2
==========================

``.ci/run`` ran on a clean checkout of commit 3a87be2 with an empty HOME,
with ``SIGNOFF_CORES=4`` on a machine shared with other runs. All ten steps
passed in 73 minutes; the two function steps took 29 and 34 minutes of it,
run side by side. The top's mutants stay open on the pending list:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1755 s          (tx_port)
   OPEN  mutants      1 of 2 items passed, 3821 s          (tsn_tx)
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   === flow: passed in 339 s
   === floorplan: passed in 14 s
   10 passed, 0 failed

CI trial of commit 4d34786, release 1.0
=======================================

``.ci/run`` ran on a clean checkout of commit 4d34786 with an empty HOME and
``SIGNOFF_CORES=3``, beside the release's ``make signoff``. All 16 steps
passed, the six of stepping B among them:

.. code-block:: text

   === function_tx_port: passed in 1757 s
   === function_tsn_tx: passed in 2362 s
   === flow: passed in 225 s
   === stepb_tests: passed in 3 s
   === stepb_bench: passed in 15 s
   === stepb: passed in 43 s
   === equivalence_tx_port_b: passed in 4 s
   === frozen_tx_port_b: passed in 56 s
   === xor_front: passed in 175 s
   16 passed, 0 failed

CI trial of commit 5dea7d8, mutation proofs
===========================================

``.ci/run`` ran on a clean checkout of commit 5dea7d8 with an empty HOME and
``SIGNOFF_CORES=3``, beside the tops' release runs of 4d34786. All 18 steps
passed, the two mutation proof steps among them, and the top's mutants stay
open under their ``tool:`` row:

.. code-block:: text

   === function_tx_port: passed in 1815 s
   OPEN  mutants      1 of 2 items passed, 4120 s          (tsn_tx)
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside); ... [open: tool: ...]
   === function_tsn_tx: passed in 2305 s
   === mutant_proofs: passed in 47 s
   === flow: passed in 248 s
   === xor_front: passed in 175 s
   === mutant_proofs_b: passed in 41 s
   18 passed, 0 failed

CI trial of commit 91ae389, release 1.1's sources
=================================================

``.ci/run`` ran on a clean checkout of commit 91ae389 with HOME unset and
``SIGNOFF_CORES=3``, from 09:23 to 11:12 UTC, on a machine that also ran the
release's ``make signoff``. All 19 steps passed:

.. code-block:: text

   docs 3 s, model_tests 3 s, cache_words_bench 0 s, function_tx_port 1859 s,
   function_tsn_tx 2971 s, mutant_proofs 601 s, flow 169 s,
   equivalence_tx_port 4 s, equivalence_tsn_tx 1 s, early_tx_port 24 s,
   early_tsn_tx 6 s, floorplan 11 s, stepb_tests 3 s, stepb_bench 12 s,
   stepb 34 s, equivalence_tx_port_b 4 s, frozen_tx_port_b 53 s,
   xor_front 184 s, mutant_proofs_b 598 s
   19 passed, 0 failed

The top's function step, whose mutants now run both testbenches, took most
of the time (4,829 s for its mutants on the loaded machine). Commit eca284a
after it adds only the renewed sign-off figures of ``runs/signoff.csv``,
which CI does not read, and later commits change documents and records.

CI trial of commit 82c0240, after release 1.1
==============================================

``.ci/run`` ran on a clean checkout of commit 82c0240, which adds the second
testbench's check of a withdrawn last burst to release 1.1, with HOME unset
and the default of seven cores for each function step, from 14:47 to 15:50
UTC. All 19 steps passed:

.. code-block:: text

   docs 2 s, model_tests 4 s, cache_words_bench 1 s, function_tx_port 897 s,
   function_tsn_tx 1189 s, mutant_proofs 582 s, flow 157 s,
   equivalence_tx_port 4 s, equivalence_tsn_tx 1 s, early_tx_port 20 s,
   early_tsn_tx 6 s, floorplan 10 s, stepb_tests 3 s, stepb_bench 13 s,
   stepb 37 s, equivalence_tx_port_b 4 s, frozen_tx_port_b 52 s,
   xor_front 174 s, mutant_proofs_b 600 s
   19 passed, 0 failed

The top's mutants check, which counts both testbenches here, now catches
survivor 6 of the release's draw:

.. code-block:: text

   all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 3 set aside)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   all: 86.7% by the design's own bench alone, which is what binds at a release
   survivor 17 (all): rtl/sram_512x64.sv:38: u_port0.u_fb_e.read_q stuck at 1
   survivor 18 (all): rtl/reset_sync.sv:13: u_port0.u_reset.meta is never reset
   survivor 32 (all): rtl/desc_prefetch.sv:398: u_port2.u_desc_fetch.ff_queue is never reset

Commit 8a1c305 adds the proof of slice survivor 29 (three cases more in
``make mutant-proofs``, which CI runs), the reason for slice survivor 4 and
the release record. ``.ci/run`` ran on a clean checkout of it in the same way,
from 16:19 to 17:20 UTC, and all 19 steps passed again, the top's mutants at
27 of 30 and 19 of 20:

.. code-block:: text

   docs 1 s, model_tests 3 s, cache_words_bench 0 s, function_tx_port 827 s,
   function_tsn_tx 1156 s, mutant_proofs 582 s, flow 144 s,
   equivalence_tx_port 5 s, equivalence_tsn_tx 0 s, early_tx_port 21 s,
   early_tsn_tx 5 s, floorplan 10 s, stepb_tests 2 s, stepb_bench 10 s,
   stepb 26 s, equivalence_tx_port_b 3 s, frozen_tx_port_b 41 s,
   xor_front 142 s, mutant_proofs_b 625 s
   19 passed, 0 failed

Commit 4caf2cc puts the withdrawn-request check's three waits for a data
request into one task, with the same output on every run. ``.ci/run`` on a
clean checkout of it, from 17:35 to 18:31 UTC, passed all 19 steps, with the
top's mutants again at 27 of 30 and 19 of 20.

CI trial of the repairs
-----------------------

Commit 8ee421a holds the five RTL repairs, their five runs of the project's
testbench, the stricter front-end XOR, the slice's twelve runs and the slice's
5.6 ns reset budget. ``.ci/run`` ran on a clean checkout of it with an
empty HOME, from 06:17 to 08:15 UTC, beside a whole ``make signoff``, with
``SIGNOFF_CORES=4``. All 19 steps passed:

.. code-block:: text

   docs 2 s, model_tests 5 s, cache_words_bench 0 s, function_tx_port 2505 s,
   function_tsn_tx 2900 s, mutant_proofs 651 s, flow 171 s,
   equivalence_tx_port 5 s, equivalence_tsn_tx 1 s, early_tx_port 31 s,
   early_tsn_tx 7 s, floorplan 15 s, stepb_tests 4 s, stepb_bench 15 s,
   stepb 40 s, equivalence_tx_port_b 5 s, frozen_tx_port_b 64 s,
   xor_front 182 s, mutant_proofs_b 629 s
   19 passed, 0 failed

The top's function check caught 26 of 30 and 19 of 20 with both
testbenches, 24 of 30 by the locked testbench alone; the slice's 27 of 30
and 18 of 20. The run ``idle_credit`` came after this commit.
