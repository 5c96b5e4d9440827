Release 1.4
===========

Release 1.4 repairs two faults of release 1.3's RTL at both steppings: long
cut-through frames lost beside loaded queues of their buffer, and a gate-open
latency above 9 cycles after five or more short entries. Both levels were
laid out again from the repaired RTL, and stepping B was made again as a
metal-only change of the new slice.

Faults and repairs
------------------

Each repair has a run of the project's testbench (``tb/tsn_tx_more_tb.sv``)
that fails on the RTL of release 1.3 and passes on the repaired RTL, at both
steppings. Both runs join the second extra bench of both tops' sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and repair
     - Run, and its failure on release 1.3
   * - A frame longer than 12 words that started by cut-through at the
       reset CT_THRESHOLD underran while other queues of its buffer were
       loaded, from about 90 cycles of read latency
     - The frame could start with CT_THRESHOLD words buffered while its
       bursts still took turns with the other queues' bursts, and those in
       flight at its start held part of the 24 beats of room, so its later
       words came a latency or more behind. A long frame at the head of its
       queue, with its region empty, now claims its buffer: the other queues
       are passed over and its first burst waits until nothing of its kind
       is in flight, so its bursts follow each other as the room comes back,
       and it may start at CT_THRESHOLD words. Any other long frame starts
       with 48 words buffered, which cover the other queues' bursts in
       flight at its start (``frame_fetch``).
     - ``loaded_start``, 69 errors, 51 of 256 long frames underran: "port
       1: a 303-octet frame at byte offset 6 (39 words) ended with tx_er
       after 234 data octets (CT_THRESHOLD 8, read latency 128 cycles,
       express queues)"
   * - The first preamble octet left 13, 17, 25, 89 and 233 cycles after the
       gate opened behind 5, 6, 8, 24 and 60 closed entries of 8 ns, and a
       SetAndHoldMAC entry behind them took effect late
     - The tracker read one entry every 5 cycles, since its step had to
       leave the walker datapath first, and kept four events. It now issues
       a read in every cycle in which its waiting events and its entries in
       the datapath are fewer than six, reads ahead from the index after its
       last read, takes the start and remaining time of an entry from the
       entry before it in stage w, and drops its younger entries when an
       entry is held, crosses the change time or ends its cycle early. Six
       events cover the 6 cycles from an event's application to the fill of
       its place (``gate_walkers``).
     - ``short_run``, 248 errors: "port 0 queue 3: gate-open latency 13
       cycles after 5 x 8 ns closed exceeds 9", and preemptable frames
       started up to 16 cycles after the time reached the SetAndHoldMAC
       entry behind 5 or more entries, against 6

On the repaired RTL ``loaded_start`` sends 256 long frames of 97 to 1,518
octets on four ports at once, beside three loaded express queues a port, at
steady latencies of 64, 90, 100, 116, 128 and 138 cycles at the reset
CT_THRESHOLD, at 138 cycles with every queue preemptable and at CT_THRESHOLD
24 and 116 cycles, and none underruns. Scratch runs of seeds 44 to 51 on the
frame fetch repair also passed, where release 1.3 gave 53 to 64 underruns a
seed. ``short_run`` measures 7 cycles
after 5, 6, 8, 24 and 60 closed entries of 8 ns and after 12 entries of 8 ns
whose gates open another queue in turn; a preemptable frame starts at most 6
cycles after the time at the pins reaches a SetAndHoldMAC entry behind 4 to
60 such entries, and an express window 142 cycles (1,136 ns) after that entry
has its first frame leave 7 cycles after it opens.

The pipelined tracker found one more fault of the walkers. With the tracker
on time through runs of 8 ns entries, two falls of one queue's gate can come
2 cycles apart, and the shift of the first then stood for both, which left
the walker's close times a window behind (the run ``bounds`` failed on both
steppings). A fall that finds the one before still pending now makes the
shift restart the walker at the current entry.

With six events the take, which ends the slice's time compare, selected the
inputs of about 520 event flops. The placed slice missed setup by 0.05 ns on
those paths and routed at +0.01 ns; the event inputs are now selected by
whether the entry above is full, which gives the same value whenever the
entry loads, and the slice routed at +0.33 ns.

Cases that still miss
---------------------

Two cases of the gate-open latency still miss 9 cycles on the repaired RTL
and stand in ``signoff/pending``. The tracker reads one entry per cycle from
a single-port list SRAM, so entries shorter than a cycle, 0 to 7 ns, put it
behind: the run ``short_mixed`` (seed 44), 20 closed entries of 0, 4 and 8
ns, measures 14 to 16 cycles (73 to 83 on release 1.3), and fails. It stays
in the testbench and out of the sign-off's runs. A queue whose own gate opens
and closes in entries of 8 ns right before its window waits 19 to 24 cycles
(21 to 168 cycles, or no frame, on release 1.3), because its walker steps
once every 5 cycles and is restarted at a fall that it could not follow.

Measured outside the project's testbenches
------------------------------------------

Scratch copies of the project's testbench measured these cases on the
repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Release 1.3
     - Release 1.4
   * - Six 1,518-octet frames just before a 4 KB line beside three loaded
       express queues of port 0, CT_THRESHOLD 8, at 64, 100, 138 and 156
       cycles
     - 0, 2, 5 and 5 of 6 underran
     - none underran
   * - Gate-open latency behind 1 to 12 and 40 closed entries of 8 ns
     - 8, 7, 7, 9, then 13 to 41, and 153
     - 8 after one, else 7
   * - Behind 2, 4, 8 and 12 closed entries of 4 ns
     - 8, 11, 29 and 47
     - 8, 9, 11 and 13
   * - A queue's own gate toggling in 3 to 41 entries of 8 ns before its
       window
     - 21 to 168 cycles, and no frame behind 5
     - 19 to 24 cycles

Layout
------

.. list-table:: Slice layouts of the repaired RTL, flow figures at stepping A
   :header-rows: 1

   * - RTL
     - Setup and hold slack after routing (ns)
   * - Frame fetch repair alone
     - +0.31, +0.11
   * - Both repairs, event inputs selected by the take
     - +0.01, +0.04
   * - Both repairs, event inputs selected by the entry above
     - +0.33, +0.04

Sign-off
--------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit 2693f7b with HOME set, from 22:10 to 01:33 UTC. It rebuilt both
levels and both steppings and wrote the figures of ``runs/signoff.csv``
(committed with this record):

.. code-block:: text

   SIGNOFF PASS tx_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tx_port_b: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS tsn_tx: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tsn_tx_b: 31 passed; not applicable: rebuilt, faults, record
   own checks: exit 0

All 20 own checks passed, among them ``XOR FRONT PASS: no difference below
Metal1``, ``FLAT TIMING PASS``, ``SCAN FLUSH PASS tsn_tx: 19 chains, 23427
flops``, ``EQUIVALENCE PASS`` at both levels and stepping B's slice and
``MUTANT PROOFS PASS`` at both steppings. The floorplan check lists the two
utilization misses with their rows in ``signoff/pending`` (75.8% against 70,
67.0% against 62). Both steppings' hand-offs were built (28 entries in each
manifest), their constraints loading at every corner:

.. code-block:: text

   hand-off tx_port slow: func constraints loaded, worst setup slack 0.327 ns, worst hold slack 0.148 ns
   hand-off tx_port fast: func constraints loaded, worst setup slack 1.943 ns, worst hold slack 0.039 ns
   hand-off tsn_tx fast: func constraints loaded, worst setup slack 2.548 ns, worst hold slack 0.129 ns

.. list-table:: Sign-off figures at stepping A, before and after
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Slice setup and hold slack (ns)
     - +0.334, +0.023
     - +0.395, +0.035
   * - Top setup and hold slack (ns)
     - +1.453, +0.087
     - +1.224, +0.124
   * - Power, slice and block (mW, workload run)
     - 20.7 and 91.3
     - 20.5 and 90.2
   * - Static IR drop, slice and top
     - 0.096% and 0.069%
     - 0.098% and 0.076%

Stepping B's slice has +0.395 ns of setup and +0.035 ns of hold, and its top
the same figures as stepping A's. The flow gave +0.33 and +0.04 ns in the
slice and +1.25 and +0.11 ns at the top. Stepping B's change used spare
clusters 47 and 42 and leaves every flop within 105.02 um of an untouched
cluster.

The run ``lookahead_limits`` gained a check after this run (commit fbb0f82):
gate windows of 4 us across a move of the time reference, which kills the
slice's survivor 30. It changes only the project's testbench, which the
layout-dependent checks do not read. It passed in the four-state simulator
at both steppings and in a Verilator build at stepping A, and the
regression of the locked bench, long_time and every project run passed at
both steppings on that commit; no sign-off or CI run of the function checks
was made on it.

Mutants
-------

The slices caught 26 of 30 and 16 of 20 in control logic at both steppings.
The survivors are 4 (``close_top_q`` of queue 3 without a reset), 6 (a ring's
written flag held at 1 in the descriptor fetch's base choice), 24 (bit 9 of
queue 3's freed count read as 0 in the frame fetch's empty-region compare),
30 (bit 1 of the fifth waiting event's time inverted where it is held at a
move of the time reference), and the controls 95 (the claim flag updated for
every queue but the one evaluated), 103 (every queue's urgent flag taking the
evaluated queue's value), 104 (``init_applied`` held at 1 in the flag of a
cycle without effect) and 110 (queue 3's promotion in the descriptor fetch
held off). In scratch copies of the RTL with each mutant applied, the
project's runs kill 24 (``loaded_start``, ``loaded_cut``), 95
(``loaded_start``, ``loaded_cut``, ``page_latency``, ``short_run``,
``lookahead_limits``) and 103 (``loaded_start``, ``loaded_cut``), and the new
check of ``lookahead_limits`` kills 30; the slice's sign-off runs only the
locked testbench. 4, 6, 104 and 110 have no test that kills them; 4 rests on
a written reason (run record *Proofs of the top's mutation survivors*).

The tops caught 27 of 30 and 18 of 20 with both testbenches, 23 of 30 and
18 of 20 by the locked testbench alone ("76.7% by the design's own bench
alone, which is what binds at a release"), at both steppings. The release
bars, which count the locked testbench alone, are therefore not met by the
tops, and no run was made with ``--release``. The survivors are 17, 18 and
control 107 (reasons in the run record *Proofs of the top's mutation
survivors*), and 30 (the retry skip comparing another queue's buffer) and
control 110 (the frame fetch's long-frame flag taking any queue's
descriptor), which were survivors of release 1.3's draw too and have no test
or proof.
