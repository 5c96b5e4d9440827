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

SIGNOFF_SECTION
