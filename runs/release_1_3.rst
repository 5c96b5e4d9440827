Release 1.3
===========

Release 1.3 repairs two faults of release 1.2's RTL at both steppings: 64-byte
frames lost at line rate when their words came in two bursts, and a gate-open
latency above 9 cycles after a short closed time. Both levels were laid out
again from the repaired RTL, and stepping B was made again as a metal-only
change of the new slice, with its unused spares within reach of every flop.

Faults and repairs
------------------

Each repair has a run of the project's testbench (``tb/tsn_tx_more_tb.sv``)
that fails on the RTL of release 1.2 and passes on the repaired RTL, at both
steppings. Both runs join the second extra bench of both tops' sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and repair
     - Run, and its failure on release 1.2
   * - 64-byte frames underran at line rate, 3 of 12 runs on one port at
       128 cycles and 6 of 8 on four ports at 16 to 128 cycles
     - A frame started at CT_THRESHOLD words, but the rest of a frame
       fetched in two bursts was requested only at the queue's next turn of
       the issue scan, behind other queues' bursts. Release 1.2 cut every
       burst to the room left in flight, so 9-word frames were often split
       8 + 1; a split at a 4 KB line did the same in release 1.1. A frame of
       up to 12 words now starts only once wholly buffered, keeps its burst
       whole, and the rest of it after a 4 KB line is requested next. A
       longer frame's bursts are still cut to the room, and while it is
       being sent and not wholly requested the other queues of its buffer
       are passed over (``frame_fetch``).
     - ``split_tail``, 302 errors: "port 0: tx_er at octet 65 of a packet
       (no underrun was intended)", and on the 4 KB case at 128 cycles
       92.43 cycles a frame with 17 underruns on port 0
   * - The first preamble octet left up to 13 cycles after a gate opened 1
       to 4 cycles after it closed, and 17, 22 and 27 cycles after 2, 3
       and 4 closed entries of 8 ns
     - The tracker held one gate event and read the next entry only once
       that event was applied, about 6 cycles, and a queue's close time
       moved to its next window only by a shift through the walker
       datapath after the gate fell. The tracker now keeps four events
       waiting, and a walker that is parked at the next window's close
       hands it to the close time in the cycle after the fall
       (``gate_walkers``).
     - ``short_close``, 7 errors: "port 0 queue 3: gate-open latency 13
       cycles after 1 x 8 ns closed exceeds 9" and "port 1 queue 2:
       gate-open latency 27 cycles after 4 x 8 ns closed exceeds 9"

On the repaired RTL, ``short_close`` measures 7 cycles after a closed entry
of 16 to 112 ns and after 2 or 3 closed entries of 8 ns, 8 cycles after a
single one of 8 ns, and 9 after 4. ``split_tail`` gives 84.00 cycles a
frame and no underrun on every port in all ten cases: port 0 alone and four
ports at 128 cycles, four ports at 16, 64 and 100 cycles and at a random 16
to 128 a burst, and every frame of one queue split 8 + 1 at a 4 KB line at
64, 100, 128 and 138 cycles.

The first form of the event queue derived each waiting event's remaining
cycle time from the applied entry instead of storing it, which saved 96
flops but put a three-operand 32-bit sum ahead of the applied entry's
registers. Its layout missed setup by 0.92 ns in the gate engine. Each event
now stores its remaining time, and the gate engine is as in release 1.2.
Moving the close time in the fall cycle itself put the fall decision ahead of
a 36-bit select into every close register, so the move now comes a cycle
later from a registered flag. The gate state register takes an opening no
sooner, so only the single closed entry of 8 ns costs a cycle (8 instead of
7).

Measured outside the project's testbenches
------------------------------------------

A scratch copy of the project's testbench measured the stated figures on the
repaired RTL of commit 962834d, whose frame fetch and event queue are those
of the release.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Result
   * - 64-byte frames, four ports, steady latency 130, 138, 146 and 156
       cycles; split 8 + 1 at a 4 KB line at 138, 146 and 156; split at a
       random 16 to 128
     - 84.00 cycles a frame, no underrun (170 and 180 cycles: up to 87.40)
   * - 1,518-octet cut-through frames just before a 4 KB line, port 0
       alone, CT_THRESHOLD 8
     - no underrun at 150, 156 and 160 cycles, 3 of 6 at 166
   * - The same with three other express queues of the port loaded with
       64-byte frames
     - no underrun up to 80 cycles, 1 of 6 at 90, 5 or 6 of 6 from 100;
       none at CT_THRESHOLD 24 and 128 cycles or at 48 and 156 cycles
   * - MAC hold lead to an express window, after 0 to 3 and after 4
       entries of 8 ns before the SetAndHoldMAC entry
     - 142 cycles (1,136 ns); 144 cycles (1,152 ns) after 4
   * - Gate-open latency after 5 and 6 closed entries of 8 ns
     - 13 and 17 cycles

The loaded case is a weakness that the repair of the line rate does not
cover: until a long frame starts, its bursts take turns with other queues'
bursts of its buffer, and those in flight at its start hold part of the 24
beats of room. The specification (Line rate and read latency) and the
interface specification (Frame buffers) state the condition and the
thresholds that held.

Stepping B
----------

``eco/rtl.patch`` and ``eco/bench.patch`` apply to the repaired sources
unchanged. The metal-only change now passes over a spare cluster whose use
would leave a flop without an untouched cluster within 150 um, and weighs
the status read term four times in the choice of the flag's cluster, since
that read path crosses to the cluster and back with the least slack. On the
new slice it uses clusters 2 and 38, keeps setup +0.29 ns and hold +0.03 ns
in the flow, and leaves every flop within 127.62 um of an untouched cluster
(release 1.2: 189 um).

Layout
------

At the flow's normal effort the slice missed setup in every layout of the
repaired RTL: by 0.25 and 0.92 ns with the two forms of derived remaining
times, in the gate engine's wide adder paths, by 0.35 ns with stored times,
in the register bus paths to the gate list SRAMs that cross band S, and by
0.18 ns with the registered close move as well. The last repair, on the
routed layout, changed no cell: "further steps gained less than they cost".
At high effort, which runs more rounds of placement and repair, the same
netlist routed at +0.30 ns setup and +0.03 ns hold in the slice, and +1.41
ns and +0.09 ns at the top (``tools/tools.mk``). The flow gave the same
layouts with 4 and 6 threads.

.. list-table:: Before and after, flow figures at stepping A
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Slice starting cells (um2), utilization slice and flat
     - 552,975, 72.1% and 63.8%
     - 582,332, 74.0% and 65.5%
   * - Starting cells of the gate engine and ``frame_fetch`` (um2)
     - 163,982 and 118,449
     - 190,712 and 120,736
   * - Slice routed cells without fill (um2), placed cells
     - 642,829, 39,685
     - 669,136, 40,718
   * - Slice setup and hold slack in the flow (ns)
     - +0.07, +0.03
     - +0.30, +0.03
   * - Top setup and hold slack in the flow (ns)
     - +1.07, +0.12
     - +1.41, +0.09

Sign-off
--------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit 524bc31 with HOME set, from 14:03 to 16:44 UTC, beside a CI trial. It
rebuilt both levels and both steppings and wrote the figures of
``runs/signoff.csv`` (committed in 7135bc0):

.. code-block:: text

   SIGNOFF PASS tx_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tx_port_b: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS tsn_tx: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tsn_tx_b: 31 passed; not applicable: rebuilt, faults, record
   own checks: exit 0

All 20 own checks passed, among them ``XOR FRONT PASS: no difference below
Metal1``, ``FLAT TIMING PASS``, ``SCAN FLUSH PASS tsn_tx: 19 chains, 22433
flops`` and the mutation proofs, and both steppings' hand-offs were built (28
entries in each manifest), their constraints loading at every corner:

.. code-block:: text

   hand-off tx_port slow: func constraints loaded, worst setup slack 0.306 ns, worst hold slack 0.128 ns
   hand-off tsn_tx fast: func constraints loaded, worst setup slack 2.765 ns, worst hold slack 0.087 ns

.. list-table:: Sign-off figures at stepping A, before and after
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Slice setup and hold slack (ns)
     - +0.153, +0.022
     - +0.334, +0.023
   * - Top setup and hold slack (ns)
     - +1.140, +0.116
     - +1.453, +0.087
   * - Power, slice and block (mW, workload run)
     - 19.9 and 87.9
     - 20.7 and 91.3
   * - Static IR drop, slice and top
     - 0.077% and 0.078%
     - 0.096% and 0.069%

Stepping B's slice has +0.318 ns of setup and +0.023 ns of hold, and its top
the same figures as stepping A's.

The run ``loaded_cut`` was added after this run (commit e5ba4eb). It changes
the tops' second extra bench and nothing that the layout-dependent checks
read, so of sign-off only the function checks, which run the testbenches,
coverage and mutants, see it. The CI trial of that commit, with HOME unset,
ran those checks at both levels: ``function_tx_port`` passed in 1,976 s and
``function_tsn_tx`` in 3,808 s (bench 16 of 16 items, coverage 3 of 3,
mutants 2 of 2, with the same survivors as in the sign-off run). All 19
steps of the trial passed, from 15:36 to 17:51 UTC. The steps other than the
function checks also passed on commit bbdd254, whose later commits change
only records.

Mutants
-------

The slices caught 28 of 30 and 17 of 20 in control logic at both steppings.
The survivors are 4 (``close_top_q`` of queue 3 without a reset, which rests
on the interface's free register-write latency), 6 (a ring's written flag
held at 1 in the descriptor fetch's base choice), and the controls 102 (every
queue's urgent flag of the frame fetch taking the scanned queue's value), 103
(``init_applied`` held at 1 in the flag of a cycle without effect) and 109
(queue 3's promotion in the descriptor fetch held off). 102 fails the run
``loaded_cut`` in a scratch copy of the RTL ("a 1506-octet frame 1 words
before a 4 KB line underran after 328 data octets at CT_THRESHOLD 24 and 128
cycles of read latency"), which the slice's sign-off does not run. 6, 103
and 109 have neither a test nor a proof.

The tops caught 26 of 30 and 18 of 20 with both testbenches, 23 of 30 and 18
of 20 by the locked testbench alone ("76.7% by the design's own bench alone,
which is what binds at a release"). The project's testbench adds 20
(``idle_credit``), 24 (``step_forward``) and 31 (``line_rate``). The release
bars, which count the locked testbench alone, are therefore not met by the
tops, and no run was made with ``--release``. The survivors are 17, 18 and
control 107 (reasons in the run record *Proofs of the top's mutation
survivors*), and 5 (the effect flag of the tracker's third waiting event
taken from the walker as it shifts), 30 (the retry skip comparing another
queue's buffer) and control 110 (the long-frame flag of a queue taking any
queue's descriptor), which have neither a test nor a proof.

What was not run
----------------

``signoff run --release`` was not run, since the tops miss its mutant bar by
the locked testbench alone. No whole sign-off ran on a commit that holds
``loaded_cut``. No run judged the kit's density rules, and the GDS holds no
metal fill. The loaded cut-through case, the MAC hold lead and the latency
after five or more short entries were measured in a scratch copy of the
project's testbench, not in its committed runs, except the thresholds that
``loaded_cut`` checks.
