Release 1.2
===========

Release 1.2 repairs five faults of release 1.1's RTL at both steppings, makes
the front-end XOR fail when a stepping is missing and run in ``make signoff``,
and gives the slice's sign-off all twelve runs of the locked testbench. Both
levels were laid out again from the repaired RTL by the unchanged flow, and
stepping B was made again as a metal-only change of the new slice.

Faults and repairs
------------------

Each repair has a run of the project's testbench (``tb/tsn_tx_more_tb.sv``)
that fails on the RTL of release 1.1 and passes on the repaired RTL, at both
steppings. The runs form a second extra bench of both tops' sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and repair
     - Run, and its first error on release 1.1
   * - PORT_EN and a change of PREEMPT_EN in one write sent preemptable
       frames with octets of no frame and a valid FCS
     - The flush ended in the cycle in which the queues' buffer choice
       changed, so the head pointers kept the other buffer's base. The flush
       now lasts one cycle longer (``tx_port``, one flop).
     - ``preempt_enable``, 74 errors: "port 2: txd is unknown while tx_en
       is 1, from octet 8 of the packet"
   * - A long cut-through frame that starts just before a 4 KB line
       underran from 122 cycles of read latency
     - A burst waited for room for all of its beats, so after a split burst
       only s + 12 words were in flight. A frame data burst is now sized to
       the room left in flight (``frame_fetch``, ``rd_port``).
     - ``page_latency``, 25 errors: "a 1506-octet frame ... first word 1
       words before a 4 KB line, underran after 104 data octets at 122
       cycles of read latency"
   * - A preemptable frame was cut for an express frame that then did not
       follow
     - The cut was decided from an express frame's guard band for a start at
       the decision, 16 cycles before its start, and from a PORT_EN a cycle
       old. A cut now needs the guard band with 120 ns to spare from a
       second flag beside the open time check, and PORT_EN, QUEUE_EN and no
       restart in the decision cycle (``tx_select``).
     - ``cut_window``, 170 errors: "port 0: the continuation of queue 0
       frame 0 follows its mCRC with no express frame between"
   * - A forward time step applied the next gate event before the restart,
       and could take a pending list into effect at the step
     - The step was registered, so the tracker took its waiting event in the
       arrival cycle. The tracker now takes no event from that cycle until
       the walkers restart (``gate_engine``).
     - ``step_forward``, 26 errors: "port 0: OPER_GATE_STATES 02 read -5 to
       20 cycles after the step, expected 01 until the restart ends"
   * - A list whose intervals are all 0 never took effect, and every later
       write of the administrative list was refused
     - The tracker handed over events only for entries with an effect. At the
       end of a cycle without one it now hands over the last entry as an
       event without effect, which swaps the list and keeps the gates
       (``gate_walkers``, ``gate_engine``).
     - ``zero_list``, 179 errors: "port 0: PORT_STATUS 00000100 1040 ns
       after the change time of a list of zero intervals, CONFIG_PENDING
       still set"

The first repair of the cut compared the remaining open time with 120 ns
after the open time check's difference, which put 8.76 ns on the path from
the slice's time register at placement. The cut's flag now has a difference
of its own, with the 15 octet times added to the head frame's wire time, in
parallel with the open time check's.

The PORT_EN case of the cut is a race that the design keeps. A cut decided
while PORT_EN is 1 leaves its express frame behind when PORT_EN falls in the
16 cycles before the express start is decided. ``cut_window`` sweeps the
clear one core cycle at a time by moving the register clock's edge, and
judges the width of the race: at most 16 consecutive cycles leave a cut
without its express frame. Release 1.1 gave 17 (delays 54 to 70 at seed 35),
the repaired RTL 16 (55 to 70).

Checks made stricter
--------------------

``make xor-front`` compared stepping A with itself and passed when stepping
B's slice was not built. It now fails on the first missing GDS of either
stepping without building anything, and ``make signoff`` runs it among the
project's own checks (run record *Front-end XOR of the steppings*).

The slice's sign-off ran 10 of the locked testbench's 12 runs. Both slice
designs now list all 12, with ``latency`` (128-cycle read latency) and
``tear`` (staging and register halves), so the slice's gate simulations,
coverage and mutants see them.

Stepping B
----------

``eco/rtl.patch`` and ``eco/bench.patch`` apply to the repaired sources
unchanged. The synthesis of the repaired slice builds each sticky bit of
PORT_STATUS as a nand2b of the event over an o21ai of the bit and the
complement of the write strobe, where release 1.1 had an a21o. The metal-only
change now recognizes both forms, stops on any other, and in the second form
makes the strobe from its complement with one more spare nor2 (run record
*Stepping B*).

Layout
------

The flow is unchanged but for the slice's constraint on the raw reset. A
first layout of the repaired RTL (commit 858cc12) met timing at both levels,
but the flat timing of the top over its slices failed in ``shift`` at the
slow corner, -0.436 ns from ``core_rst_n`` to a flop of slice 3. The slice
bounded the path from its pin by the whole 8 ns while the top's wire to the
farthest slice took 1.83 ns of it, and the slice's repair had left 20
buffers ahead of its test-mode mux. With the slice's share set to 5.6 ns
(commit ffb191d) the chain is 11 buffers and the flat timing passes with
+1.429 ns on that path.

.. list-table:: Before and after, sign-off figures at stepping A
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Slice starting cells (um2), utilization slice and flat
     - 546,878, 71.7% and 63.4%
     - 552,975, 72.1% and 63.8%
   * - Starting cells of ``tx_select`` and ``frame_fetch`` (um2)
     - 33,877 and 117,315
     - 38,068 and 118,449
   * - Slice routed cells without fill (um2), placed cells
     - 644,767, 39,755
     - 642,829, 39,685
   * - Slice setup and hold slack (ns)
     - +0.444, +0.023
     - +0.153, +0.022
   * - Top setup and hold slack (ns)
     - +0.564, +0.074
     - +1.140, +0.116
   * - Power, slice and block (mW, workload run)
     - 20.0 and 88.4
     - 19.9 and 87.9
   * - Static IR drop, slice and top
     - 0.072% and 0.09%
     - 0.077% and 0.078%

The release 1.1 area figures are those of ``make area-report`` on the flow of
commit c83cc2d, whose RTL is release 1.1's, run beside the repairs.

Sign-off
--------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit ffb191d with HOME set, from 06:07 to 08:34 UTC, beside a CI trial of
commit 8ee421a. It rebuilt both levels and both steppings and wrote the
figures of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS tx_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tx_port_b: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS tsn_tx: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tsn_tx_b: 31 passed; not applicable: rebuilt, faults, record
   own checks: exit 0

All 20 own checks passed, ``xor-front`` among them ("XOR FRONT PASS: no
difference below Metal1" at both levels), and both steppings' hand-offs were
built, their constraints loading at every corner. A first attempt, with
``--release`` and ``--record`` together, was refused by sign-off ("CI and
releases compare figures with the record; write it in a run of your own").

``make signoff THREADS=6`` then ran on a clean checkout of commit 633d32a,
which adds the run ``idle_credit`` and the recorded figures, from 08:34 to
10:30 UTC, and compared the record:

.. code-block:: text

   SIGNOFF PASS tx_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS tx_port_b: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS tsn_tx: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tsn_tx_b: 32 passed; not applicable: rebuilt, faults
   own checks: exit 0

Both steppings' hand-offs were built (28 entries in each manifest), and
their constraints loaded at every corner:

.. code-block:: text

   hand-off tx_port slow: func constraints loaded, worst setup slack 0.069 ns, worst hold slack 0.111 ns
   hand-off tsn_tx fast: func constraints loaded, worst setup slack 2.667 ns, worst hold slack 0.117 ns

Mutants
-------

The slices caught 27 of 30 and 18 of 20 in control logic at both steppings.
Their survivors are 4 (``close_top_q`` of queue 3 without a reset, which
rests on the interface's free register-write latency), 6 (a ring's written
flag held at 1 in the descriptor fetch's base choice) and 32 (the descriptor
fetch's queue register without its flush), which is the mutant that proof
case ``slice31`` proves equivalent.

The tops caught 26 of 30 and 19 of 20 with both testbenches. By the locked
testbench alone they caught 24 of 30 ("80.0% by the design's own bench
alone, which is what binds at a release"); the project's testbench adds 6
(the frame fetch's retry flag, ``line_rate``) and 24 (``step_now`` held at 0,
``step_forward``). The release bars, which count the locked testbench alone,
are therefore not met by the tops, and no run was made with ``--release``.
The survivors are 17 and 18 (reasons in the run record *Proofs of the top's
mutation survivors*), 30 (``second_forever`` held at 0, which proof case
``b29`` proves equivalent; sign-off's own proof gives no answer on the flat
top), control 107 (reason in the same record) and 20, port 0's queue 1 held
as waiting in the credit-based shaper. The run ``idle_credit`` of the
project's testbench now catches 20: with the mutant applied to port 0's
queue 1 in a scratch copy of the RTL it fails with "port 0 queue 1: CREDIT
reads 00169000 with no frame queued, expected 0", and it passes on the RTL
at both steppings. In the run on commit 633d32a the tops caught 27 of 30 and
19 of 20, with 17, 18, 30 and control 107 left.

What was not run
----------------

``signoff run --release`` was not run, since the tops miss its mutant bar by
the locked testbench alone. No run judged the kit's density rules, and the
GDS holds no metal fill. The gate-open latency after closed times below 7
cycles and the MAC hold lead after short entries were measured in a
testbench outside the repository (specification, Gate-open latency;
interface specification, MAC hold); no run of the project's testbenches
covers them, and the latency misses its 9 cycles below 5 closed cycles.
