Proofs of the top's mutation survivors
======================================

The sign-off draw of the top catches 25 of 30 mutants against a bar of 26, in
both steppings, with the RTL of the second freeze (e29b099). The five left,
17, 18, 29, 31 and 32, change internal state only, and the specification
lists each with its reason (section Verification, Mutations without an
effect at the pins). This record gives what was run to settle them.

Sign-off's own proof, with more time
------------------------------------

Sign-off replaces a mutant whose change its proof shows to reach no output.
In the release run of 4d34786 that proof ran for every survivor on the whole
flat top and stopped at a limit of 20 s of CPU time with no answer. The
mutants check was run again alone on 48216a3, with ``patience = 6`` added to
a scratch copy of ``signoff/tsn_tx.toml`` (``--only mutants``, 1,767 s). The
proofs ran under the same limit of 20 s, and the result was the same:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1767 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)

The command so leaves these survivors undecided at the size of this top, and
no setting of its configuration changes that. The pending rows of both tops
therefore start with ``tool:``, and the proofs below stand in.

The equivalence checker
-----------------------

The equivalence checker of the flow was tried first, with the changed unit
synthesized and compared to the unchanged RTL from a reset with registers
free (``tools/README.rst``). It proved survivor 29 on ``gate_walkers`` in
two runs whose netlists were synthesized from the unit's own three files (the
second in 93 s), and gave no answer in a third whose netlist was synthesized
from all RTL files (1,246 s). It gave no answer for 31 on ``tx_port`` or for 32 on
``gate_engine`` (about 1,200 s each), and it reads a memory macro as a box
whose output follows its pins, so for 17 it found a difference that the
macro cannot make. It does not serve this step, and Yosys and ABC stand in.

The project's mutation proofs
-----------------------------

``scripts/mutant_proof.py`` applies a case's patch (``proofs/``) to a copy of
the RTL and reads the unit from both copies with Yosys, with a model of the
clock gate cell (``proofs/models/``). A miter drives both on registered
copies of the same free inputs and compares every output in every step.
Every register starts at zero, so the reset acts in the first cycle; after it
each input is free, further resets included. ABC merges the signals that it
proves equal, searches for a difference over 200 steps and then tries an
unbounded proof. No unit proved holds a memory macro, and the script has no
model of one, so a unit that does can't be read. An abstract macro model was
written for survivor 17 while its proof was tried on ``sram_512x64`` (below),
and removed once no case used it.

A case may compare an output only while another output is 1, or give an input
the same value in both designs only while another input is 1. The proof of
survivor 31 uses both: ``desc_prefetch`` with ``ff_desc_q`` compared while
``ff_desc_valid`` is 1, and ``frame_fetch``, unchanged, whose ``ff_desc_q``
differs between the designs while ``ff_desc_valid`` is 0. In ``tx_port`` the
first drives ``ff_desc_q`` and the second is its only reader, so the two
together give the slice's outputs unchanged.

Each unit has a control: a mutant of the same unit that the testbench
catches (from the same draw), or for ``frame_fetch`` a change that reads the
queue input without a valid descriptor. Each control must fail the proof, so
every run shows the proof finding a difference that matters.

``make mutant-proofs`` on the working tree of this record's commit, on the
RTL of e29b099:

.. code-block:: text

   survivor29: gate_walkers, expected equivalent: EQUIVALENT after 14 s: pass
   control30: gate_walkers, expected differs: DIFFERS in cycle 2 of the clock after 1 s: pass
   survivor31: desc_prefetch, expected equivalent: EQUIVALENT after 1 s: pass
   control26: desc_prefetch, expected differs: DIFFERS in cycle 1 of the clock after 1 s: pass
   use31: frame_fetch, expected equivalent: EQUIVALENT after 1 s: pass
   control_use31: frame_fetch, expected differs: DIFFERS in cycle 1 of the clock after 2 s: pass
   MUTANT PROOFS PASS

``make mutant-proofs-b`` gave the same verdicts on stepping B's patched
sources, whose patch leaves these three units as they are. Survivor 31
without the condition on ``ff_desc_q`` differs in cycle 3, which shows that
the patch takes effect and that the condition is what the proof rests on.

What was not proved
-------------------

* 17, the frame buffer's read capture enabled in every cycle: the unit alone
  differs, because a read that a reset cuts is captured only by the changed
  copy, and ``mac_merge``, which never uses that word, is not part of the
  unit. A proof over the slice was not tried.
* 18, the slice's reset synchronizer without a reset on its first flop: the
  slice leaves reset one cycle early, which only the top's timing of its own
  reset hides, so a proof would need the whole top.
* 32, the saturated start offset in ``gate_engine``: the unit's proof
  (control 25 beside it) had no answer. Its reason rests on the ranges of
  the times, which the proof would have to find.

With 29 and 31 proved, 25 of the other 28 mutants of the draw are caught
(89.3%), and three survivors remain, each with its reason in the
specification.

The draw of release 1.1
-----------------------

The RTL changes of release 1.1 moved the draw. ``signoff run --only
mutants`` on commit 306c9a4 (the RTL freeze, with the second testbench as an
extra bench of the top) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - ``tx_port``
     - 26 caught (3 by a hang), 2 proved
     - 19 caught, 1 proved
     - 4, 6, 29, 31; control 108
   * - ``tsn_tx``
     - 26 caught, 3 set aside
     - 18 caught, 1 set aside
     - 6, 17, 18, 32; control 99, 107
   * - ``tsn_tx_b`` (without the second testbench)
     - 26 caught, 2 set aside
     - 18 caught, 1 set aside
     - 6, 17, 18, 29; control 99, 107

Both tops now pass the bar, 86.7% by the locked testbench alone, which is
what a release counts, so the pending rows of the tops' mutants are gone.
Each survivor is answered as follows.

* Slice 6 (a ring base half taken as written since reset): caught by a new
  check of the run ``queue_regs`` of the second testbench, which sets a ring
  up after a core reset without writing RING_BASE_HI. It fails on the mutant
  (92 errors, the first a descriptor read at 0x5A_4200_01B0) and passes on the
  RTL.
* Slice 31 and top 32 (``ff_queue`` loaded during a flush, or never reset):
  proved without an effect, cases ``slice31``, ``top32`` and ``use32``, with
  the controls ``control26`` and ``control_use31`` failing.
* Top 17 and 18: the reasons of release 1.0 hold for the same mutants
  (specification, section Verification).
* Top 107 (the order in which a slice offers its three kinds of request): it
  changes the outputs only in an order that the interface leaves free, which
  the interface now says.
* Stepping B's top 29 (``second_forever`` cleared at a cycle start): the same
  mutant as release 1.0's survivor 29, proved again by case ``b29`` (7 s),
  beside ``control30``. Stepping A's draw sets aside its own number 29.
* Slice 108 (``promote[3]`` stuck at 0): caught by a new phase of the run
  ``line_rate``, in which six buffered frames of queue 3 must start 84 cycles
  apart while two held descriptor bursts return at swept delays. On the
  mutant they start 88 to 104 cycles apart on all four ports.
* Top 6 (the retry flag set in the scan state): caught by the last phase of
  ``line_rate`` at every seed tried. On each port in turn, with arready held
  high and the read latency fixed at 16 cycles, a 25-word express frame is
  fetched as bursts of 12, 12 and 1 words. The beats of the first two are
  held, so that the last burst finds no room in flight and is withdrawn and
  issued again, and they are released 20 to 47 cycles after the second
  request. Its grant thus falls in each cycle of its wait: a probe of the
  RTL's wait count in a scratch copy of the testbench (not kept) gave waits 0
  to 15 at delays 21 to 36 on every port, the same at seeds 1, 5, 32 and 77. A
  frame is then queued on another express queue, and its data must be
  requested within 300 cycles. The mutant lets a grant in the wait's fifteenth
  cycle pass over the other queues until the first one has a new frame, which
  it never gets here. The earlier phase with ten-frame streams catches the
  mutant only at some seeds (at 77, 2, 3 and 4, not at 32 or 5).

  The second testbench was compiled against the mutated top of the release's
  sign-off run, as that run compiles it, and run as it runs
  (``+signoff_mutant=6``, 35 s of CPU time). At seeds 32, 5 and 77 the new
  phase fails at the same delay, in runs of 7.7, 4.8 and 5.6 s (at 77 after
  the streams' own miss), and so it does at seeds 2, 3 and 4. At seed 32:

  .. code-block:: text

     ERROR 705676 ns: port 3: queue 1's frame not requested within 300 cycles, after queue 3's last burst was released 35 cycles after the second
     ERROR 713684 ns: port 3: 1 frames still not sent after 1000 cycles (a frame behind a withdrawn request, delay 35)
     BENCH FAIL (2 errors)

  With no mutant selected (``+signoff_mutant=150``) the twelve runs of that
  build pass, ``line_rate`` in 6.3 s with "port 3: last bursts released 20
  to 47 cycles after the burst before, every later frame of another queue
  requested". The phase adds 140 us of simulated time to ``line_rate`` (634
  to 774 us). On the RTL all twelve runs pass in 18.0 s together, and on
  stepping B's patched sources with ``STEPPING_B`` defined in 16.8 s. The
  testbench without this phase took 19.4 s in the same sitting, so the
  machine's load hides the difference.
* Top 99 (the current start's upper offset bits taken in the wrong cycle):
  caught by a new check of ``lookahead_limits``, a time step after the time
  reference moves, on the mutant "0 frames started ..., expected 2".
* Slice 4 and 29 (``close_top_q`` and ``mm_free`` without a reset): the
  specification gave the reason that nothing reads them before they are
  written again. 29 is now proved, and 4 was found to move the first octet
  after a register write by one cycle, which the interface leaves free
  (below).

Each new check was seen failing on its mutant, applied by hand to a copy of
the RTL, and passing on the RTL; all twelve runs of the second testbench pass
on stepping A (19.0 s) and on stepping B's sources (26.9 s, on a loaded
machine). The draws above were not run again with these checks; the whole
sign-off run of the release gives the counts that stand. The CI trial of
commit 82c0240 ran the top's draw again with both testbenches, and caught 27
of 30, survivor 6 among them.

Slice survivors 4 and 29
------------------------

A case may now also compare an output only while a one-bit input of the unit
is 1, as the registered input that both designs see in that cycle. The
script refuses a qualifier wider than one bit and an input qualified by an
output.

Survivor 29, ``mm_free`` without a reset, is proved on ``mac_merge`` (case
``slice29``) with ``mm_free`` compared only while ``rst_n`` is 1, since its
only reader, the frame fetch, is held in the same reset. Every other output
is compared in every cycle. Two controls fail the same proof. ``control102``
is the slice draw's caught mutant 102 (``mm_e_rd`` dropped from the read
pipeline). ``control_reset29`` is an own change in which ``mm_free`` loads 1
at every clock edge in reset, so it is still 1 in the first cycle after, and
shows that the qualifier does not hide that cycle. Without the qualifier, in
a scratch copy of the cases, the patch of ``slice29`` differs in cycle 9.

``make mutant-proofs`` and ``make mutant-proofs-b``, each with every case:

.. list-table::
   :header-rows: 1

   * - Case
     - Unit
     - Expected
     - Stepping A
     - Stepping B
   * - ``b29``
     - ``gate_walkers``
     - equivalent
     - EQUIVALENT, 7 s
     - EQUIVALENT, 6 s
   * - ``control30``
     - ``gate_walkers``
     - differs
     - cycle 3, 1 s
     - cycle 3, 1 s
   * - ``top32``
     - ``desc_prefetch``
     - equivalent
     - EQUIVALENT, 545 s
     - EQUIVALENT, 553 s
   * - ``control26``
     - ``desc_prefetch``
     - differs
     - cycle 1, 1 s
     - cycle 1, 1 s
   * - ``use32``
     - ``frame_fetch``
     - equivalent
     - EQUIVALENT, 1 s
     - EQUIVALENT, 1 s
   * - ``control_use31``
     - ``frame_fetch``
     - differs
     - cycle 1, 1 s
     - cycle 1, 1 s
   * - ``slice31``
     - ``desc_prefetch``
     - equivalent
     - EQUIVALENT, 1 s
     - EQUIVALENT, 1 s
   * - ``slice29``
     - ``mac_merge``
     - equivalent
     - EQUIVALENT, 1 s
     - EQUIVALENT, 0 s
   * - ``control102``
     - ``mac_merge``
     - differs
     - cycle 9, 11 s
     - cycle 9, 13 s
   * - ``control_reset29``
     - ``mac_merge``
     - differs
     - cycle 0, 1 s
     - cycle 0, 1 s

Both summaries end in MUTANT PROOFS PASS, after 606 s and 616 s. Stepping B's
patch changes ``mac_merge``, at a line that neither patch touches. ``top32``
takes nine of the ten minutes.

Survivor 4, ``close_top_q`` of queue 3 without a reset, is not equivalent.
On ``gate_walkers`` alone it differs in cycle 1, in a reset cycle with the
reference move input free. The specification's reason rests on GATE_EN, the
restart flag and the open-for-ever flag, which the gate engine makes and the
transmit decision reads, so the proof was run on the two together. The gate
engine holds no memory macro, and ``tx_select`` is the only reader of the
close offsets in ``tx_port``. A scratch unit joined ``gate_engine`` and
``tx_select`` as ``tx_port`` does, with every other input free and no
qualifier (not kept):

.. code-block:: text

   slice4: guard_path, expected equivalent: DIFFERS in cycle 7 of the clock after 76 s: FAIL

Simulated, the counterexample runs as follows. The engine is disabled while
a change is pending just past the next reference step, and the restart writes
the close offsets with the top bits 01. A core reset clears them in the RTL
only. GATE_EN is set with the gates of all queues closed, and then
ADMIN_GATE_STATES opens them. In the first cycle in which the gate state
shows the queues open, the registered open-for-ever flag is still 0, so the
guard band's check against the close offset decides, and only the changed
copy finds that queue 3's frame fits. Its eligibility is one cycle early, and
``cmd_queue`` and ``cmd_pre`` differ.

The same unit was then simulated with inputs as the slice drives them (not
kept): the time 6 us below a reference step, a one-entry list with its base
512 ns past the step, CONFIG_CHANGE, GATE_EN cleared 150 cycles later, a
16-cycle core reset, ADMIN_GATE_STATES 0x07, GATE_EN set, a frame of 64
octets on queue 3 with the MAC free, and then ADMIN_GATE_STATES 0x0F. The RTL
gives the first ``cmd_start`` for queue 3 four cycles after the write and the
changed copy three cycles after it.

At the pins, a scratch copy of the second testbench (not kept) ran the same
sequence on port 0 of the top, 100 us below the reference move from 2^34 to
2^35, with a 200-octet frame on queue 3, once on the RTL and once with the
patch on ``gate_walkers``. Counted from the cycle in which the write of
ADMIN_GATE_STATES began:

.. list-table::
   :header-rows: 1

   * - Event
     - RTL
     - Survivor 4
   * - ``close_top_q`` of queue 3 after the reset
     - 00
     - 01
   * - Gate state of queue 3 open
     - 8 cycles
     - 8 cycles
   * - ``cmd_start``
     - 11 cycles
     - 10 cycles
   * - First octet on ``gmii0_tx_en``
     - 12 cycles
     - 11 cycles

Both runs end in BENCH PASS, so no check of the testbench sees the
difference. The written reason missed the cycle in which the registered
open-for-ever flag lags the gate state, and the specification now lists
survivor 4 as a change at the pins. Both copies admit the frame, as a queue
that is open for ever must be, and they differ only in the cycle of its
first octet after a register write, which the interface does not fix. A
test could tell them apart only by fixing that cycle, so none was written,
and survivor 4 stays listed with that reason.
