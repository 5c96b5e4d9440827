=========================
Nakuru-TAS design review
=========================

The plan was reviewed before design work by engineers who had taken no part in
it and had only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported the faults that they could
show. A second review of the revised plan found four more, DR-11 to DR-14. A
third review, of the area budget for the 7 mm2 outline, found eight, DR-15 to
DR-22. The area cut that followed was reviewed again from the requirements and
the changed specification alone, with concrete cases at the limits, and that
review found DR-23 to DR-34. The second area release's changes (Walker
datapath, Region state and Queue counters in the specification) were each
reviewed from the requirements and the changed sections alone, which found
DR-35 to DR-52, and the second testbench found DR-53 and DR-54 in the design
as it stood. The plan was changed as the table says, and the
specification and the interface specification describe the design as
changed. The staging figures of DR-3 and DR-14 were superseded by DR-16.

Severity is serious for a case that loses data, sends an octet outside its
gate or stalls a queue, moderate for a case that gives a wrong result in a
corner or threatens a target, and minor for a wrong figure.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 37 9 31 16

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The guard band looked only one entry ahead. With one all-open entry
       and a 1 us cycle, the known open time never exceeds 2 us (250 cycles),
       while a 1,518-octet frame needs 1,526 cycles from preamble to FCS, so
       its queue never sends. Reading "open in the next entry" as "open beyond
       it" instead lets a frame admitted at the start of a 2 us entry, which is
       followed by 0.1 us open and a close, end about 10 us late. A cycle time
       shorter than the list fails alike.
     - Serious
     - A lookahead walks the operational list and keeps each queue's next
       close and the one after as absolute times. Its own position is the
       lower bound until it reaches the close, and a full cycle open marks the
       queue open forever.
     - guard_band
   * - DR-2
     - The guard band counted cycles while the gates follow ``time_ns``. With
       core_clk 100 ppm off the chip's time, a 1 ms entry closes 12.5 cycles
       before the count ends, so a frame admitted at the limit sends 12 octets
       after the close. A 1 us forward step leaves 125 such octets.
     - Serious
     - Eligibility compares close time minus ``time_ns`` in nanoseconds. This
       adds one stage, and the gate-open latency is 7 cycles with the trunk
       register, against 9.
     - time_step, with the assertion that no octet leaves while its gate is
       closed
   * - DR-3
     - The frame buffers ran out of SRAM cycles. Read data is never refused
       and each buffer has one port. A queue's 64-word region reserved as
       eight bursts can receive 56 beats in 56 consecutive cycles while the
       MAC merge needs 7 reads of the same SRAM, so beats are lost or the
       frame underruns.
     - Serious
     - MAC merge reads have priority. An 8-word staging FIFO sits in front of
       each frame buffer and the descriptor cache, a beat's room stays
       reserved until it is written, and at most 32 beats are in flight per
       slice and kind.
     - staging
   * - DR-4
     - The swap left the administrative list stale. After a second list takes
       effect, the administrative SRAM still holds the first, so a later change
       of the base time alone installs the first list again, and reading the
       administrative list returns it.
     - Moderate
     - After each swap the engine copies the operational list into the other
       SRAM in idle read cycles, and window accesses wait until the copy
       ends.
     - list_swap
   * - DR-5
     - A stepping-B spare flop could sit on a gated clock leaf. The leaves near
       the port status register are mostly gated by register write enables, so
       a sticky flag built on such a flop misses overruns.
     - Moderate
     - Spare flops are resettable scan flops on ungated core_clk leaves, on
       the slice's released reset.
     - The spare-cell map, which reports each spare flop's clock net and reset
       and fails on a gated net
   * - DR-6
     - A frame buffer lay outside the slice. ``u_fb_e`` at y = 959 ended at
       1,150.34 in a slice 1,150 tall, and ``u_gl_b`` reached 0.48 um into
       the GMII gap.
     - Serious
     - ``u_fb_e`` at y = 958.66, and the GMII gap from x = 1,203.
     - Floorplan check in CI, and the macro check of sign-off
   * - DR-7
     - Band S was about 80% full with the gate engine, selection, MAC merge
       and port registers, while the logic column was under half full. Band S
       also takes the pins of three SRAMs.
     - Moderate
     - The port registers, apart from the gate list window, move to the logic
       column.
     - Placement density per region at the first placement
   * - DR-8
     - A preempted frame can finish after its gate closes. A 1,518-octet
       preemptable frame admitted exactly at its limit and interrupted by a
       64-octet express frame sends its last 108 octets after its gate has
       closed.
     - Moderate
     - Not fixed. Holding express frames back until the remainder fits would
       defeat preemption. The behaviour is specified, schedules avoid it with
       SetAndHoldMAC ahead of express windows, and stepping B flags it.
     - preemption, once with the remainder after the close and once with a
       hold window that shows none
   * - DR-9
     - The read channel load was understated. Descriptors add a beat per
       frame, so four ports need 36 of every 84 beats, or 40 when frames start
       at byte offsets 5 to 7.
     - Minor
     - The figure is corrected, and the workload run uses it.
     - workload
   * - DR-10
     - The outline was not 4:1. 5,130 x 1,300 um is 3.95:1 and 60.6% full.
     - Minor
     - 5,200 x 1,300 um as the estimate, with the area set at RTL freeze so
       that macros and placed cells fill 62% of the core, counted flat.
     - Floorplan check, which measures the flat utilization
   * - DR-11
     - A fast-switching queue stopped a shared lookahead walker. A list of
       1 us entries opens and closes queue 0 alternately while queue 7 is open
       in every entry. A shared walker with two close slots per queue stops at
       queue 0's third close, so queue 7's known open time never exceeds 6 us
       and a 1,518-octet frame, 12.2 us on the wire, never goes.
     - Serious
     - Handled by a lookahead position per queue. The positions share the
       gate list's read cycles in turn, so no queue's closes hold back
       another's walk.
     - guard_band
   * - DR-12
     - After a time step the gates followed stale absolute times. With a 1 ms
       cycle, the time steps back from 5.0003 s to 4.0003 s while queue 3 is
       closed and due to open at 5.0005 s, so it stays closed for 1 s.
     - Serious
     - Handled by a restart on a step of more than 1,000 ns. The cycle start
       is recomputed from the base time, stored close times are discarded and
       the walks restart. Until that completes, no frame starts and the gate
       states keep their last values.
     - time_step
   * - DR-13
     - The administrative list could change after the lookahead had used it.
       With a change pending for T, rewriting the new list's first entry after
       the walker stored its close lets a frame overrun its gate.
     - Serious
     - Handled by refusing writes to the administrative list and its cycle
       settings with ``cfg_err`` while a change is pending, and by restarting
       the lookahead whenever a change becomes pending.
     - list_swap
   * - DR-14
     - The 8-word staging FIFO could overflow with short memory latency. At 4
       cycles, 32 beats in flight sustain one beat per cycle while the MAC
       merge takes one buffer cycle in eight, so staging grows by one word
       every 8 cycles.
     - Serious
     - Handled by issuing a burst only while its staging FIFO holds at most
       one word. The fill then stays at or below 6 of the 8 words, as the
       specification derives in section Frame buffers.
     - staging, with 4-cycle memory latency
   * - DR-15
     - The area plan did not reach the outline. At four traffic classes a
       slice has 7,638 flops, 0.49 mm2 as scan flops alone against a share of
       0.520 mm2 of starting cells, and its starting cells came to 0.75 mm2.
       The listed savings (staging, time width, registers held once) were
       estimated at 0.15 to 0.24 mm2 against about 0.23 mm2 needed.
     - Serious
     - A flop and area budget by unit, taken from the synthesized and routed
       areas by unit and cell class, and cuts beyond the listed ones (the
       top's shared long-axis stages, the MAC merge's word path, the
       descriptor staging removed).
     - Run records *Area by unit and cell class* and *Area recovery*
   * - DR-16
     - A two-word skid in place of write staging loses beats. Two 16-beat
       bursts into one frame buffer need 32 writes while the MAC merge reads
       it every eighth cycle, 36 accesses in 32 cycles, and the beat lost
       leaves in a frame with a valid FCS.
     - Serious
     - MAC merge reads keep their priority. The staging is sized from the
       in-flight limit, the burst length and the shortest latency, with a
       direct write of a beat that finds the FIFO empty and the buffer free.
     - latency, back-to-back bursts at 16-cycle latency into one buffer, with
       the staging FIFO's overflow assertion
   * - DR-17
     - Sixteen beats in flight per frame kind miss the line rate. A 9-beat
       frame at offset 5 to 7 waits for the burst before it, so frames leave
       one per latency + 7 cycles, 135 cycles at the testbench's 128-cycle
       latency against 84.
     - Serious
     - Each frame kind keeps 24 beats in flight. The specification states the
       latency that this limit tolerates.
     - latency, 64-octet frames at offsets 5 to 7 and 1,518-octet
       cut-through frames at 128-cycle latency
   * - DR-18
     - Saturated time offsets go stale. A change 10 s ahead held as an offset
       saturated at 2^31 ns swaps 7.85 s early, or never, and a queue open
       2.9 s of a 3 s cycle closes at 2.147 s.
     - Serious
     - Offsets of 36 bits, signed, from a 64-bit reference. Each one is
       derived again from its 64-bit source when the reference moves, and the
       change time is compared in 64 bits.
     - long_time, with the time advancing at 1,008 ns a cycle, and the model
       tests of a change 10 s ahead and a 2.9 s window
   * - DR-19
     - Flow items were counted in the starting utilization. The tree, repair
       and hold buffers are outside the starting figure by its definition.
     - Moderate
     - They count toward the routed density and routability only, and the
       area report lists them apart.
     - Run record *Area by unit and cell class*
   * - DR-20
     - The plan gave two outlines, 5,200 x 1,300 um in the floorplan and
       5,280 x 1,320 um in the budget.
     - Moderate
     - One outline, 5,280 x 1,320 um, with slices of 1,290 x 1,170 um and a
       share of 0.520 mm2 a slice, set in one place in the flow.
     - Floorplan check
   * - DR-21
     - Registers held once could merge fields that only look alike. With the
       administrative and operational cycle time held once, a 500 us
       administrative write for a change 10 s ahead reaches the running 1 ms
       list at once. Without its hold register, a 64-bit counter read across
       a carry is 2^32 too large.
     - Moderate
     - Those pairs and the hold registers stay. Only fields written while
       the port is disabled are held once.
     - long_time, the administrative write while a list runs, and
       underrun_regs, the TIME read across a carry of the low word
   * - DR-22
     - Growth after placement was understated: the routed slice grew 11.9%
       and the routed top 25.1% over their starting cells, not 5 to 10%.
     - Minor
     - Each level budgets its repair, tree and hold area from the routed
       build.
     - Run record *Area by unit and cell class*
   * - DR-23
     - Backward time steps under the step limit could add up. After a
       reference move, steps of -995 ns in many cycles take the time more than
       2^33 ns below the reference, which the engine took for a move, so every
       offset was wrong by 2^35 ns and no restart followed.
     - Serious
     - A time below the reference blocks the move, and a fall of more than
       2^33 ns below it counts as a time step, which sets the reference again
       and restarts the engine. Two assertions check the reference and the
       time offset against the 64-bit time.
     - time_step, two backward steps just after a reference move, and the
       RTL assertions
   * - DR-24
     - The staging bound left out a frame's short first word. A frame at
       offset 7 whose first read came 4 cycles after the decision, with two
       12-beat bursts arriving back to back, took 5 reads in 24 cycles and
       filled the 4-word FIFO to 5.
     - Serious
     - A cut-through frame starts only once its first word is written, so
       the MAC merge reads it at the decision. The bound is derived from that
       read.
     - latency, frame offsets 0 to 7 against the alignment of back-to-back
       bursts at 4-cycle latency
   * - DR-25
     - A full FIFO is pushed and popped in the same cycle at nominal timing,
       which the stated assertion forbade.
     - Moderate
     - The FIFO takes a push at 4 words when its head is written in the same
       cycle, and the assertion fails on a push into a full FIFO without a
       pop.
     - latency, with the staging FIFO's assertion
   * - DR-26
     - The MAC merge keeps its next word only in the frame buffer's read
       capture register, which a load in every cycle would overwrite while
       the buffer is written.
     - Moderate
     - The capture register loads through a clock gate only in the cycle
       after a read, and an assertion holds it to that.
     - Every testbench run, with the frame compare, and the RTL assertion
   * - DR-27
     - Write data without an entry register in the slice could not reach the
       gate list window in the 2.8 ns that the slice keeps after its pins.
     - Moderate
     - Write data is registered at the slice entry.
     - Sign-off's port budgets and flat timing
   * - DR-28
     - A register-port reset during a slice access that waits for a list
       copy could let the next access change the fields before the slice
       answered.
     - Moderate
     - The core side of the bridge takes no new request and changes no field
       until the cut access's acknowledge has returned, and an assertion in
       the bridge holds it.
     - resets, a register-port reset during a waiting window write
   * - DR-29
     - 64-bit CHANGE_TIME and OPER_BASE reads could tear when the value
       changed between the reads of its two halves.
     - Moderate
     - A read of the low half latches the high half, as for TIME.
     - tear, reads in halves across the change time computation and the
       swap
   * - DR-30
     - The interface specification still allowed 16-beat bursts and 32 beats
       in flight per ID, which the 4-word staging can't take.
     - Moderate
     - Bursts of 1 to 12 beats and 24 beats in flight per ID, 72 a slice.
     - The read manager's rules, checked at the AXI port in every run
   * - DR-31
     - The long-axis figures put slice pins 1.8 mm from the centre against a
       budget sized for 1.6 mm, and the 2.6 mm stage between top registers
       was not derived.
     - Minor
     - Distances derived for the specified outline with a wire delay per mm
       from routed tops, and the shared bundles' pins kept near the die
       centre.
     - Flat timing and sign-off's port budgets
   * - DR-32
     - The cut-through latency figure was one cycle off (157 for 156), and
       the 16-beat comparison used another count (77 for 63).
     - Minor
     - Both figures corrected.
     - latency
   * - DR-33
     - The argument for the offset width was wrong, although the width was
       right.
     - Minor
     - The argument is rewritten from the longest entry ahead of the time.
     - None needed
   * - DR-34
     - The change offset had no stated lower bound and could be formed from
       the previous change time before CHANGE_TIME was loaded.
     - Minor
     - Both saturation limits are stated, and nothing reads the change offset
       before the computation has written CHANGE_TIME.
     - list_swap, a first change after reset with the time near 1.7e18 ns
   * - DR-35
     - The interface still said that a walker steps at most once every 6 cycles
       after the datapath was cut to five stages, so a checker built from it
       would model close times a cycle late.
     - Minor
     - The interface gives 5 cycles.
     - lookahead_short, lookahead_change
   * - DR-36
     - Stage c's depth was given as the compare and select alone, but it now
       starts with the walker select by its id ahead of the 37-bit sum.
     - Minor
     - The stage's path is stated in full.
     - Synthesis and sign-off timing of the slice
   * - DR-37
     - The stage table named no register ahead of the list SRAM. Read
       literally, the capture register would hold the next step's entry when
       stage c uses it.
     - Minor
     - The address register and the cycle of each load are named.
     - lookahead_short (four walkers and the tracker with different patterns)
   * - DR-38
     - Only a move of the reference was named as a change of a walker's
       registers during its step, but a walker restarted alone, the swap and
       GATE_EN also restart walkers. A step left in flight would give a close
       time too late.
     - Moderate
     - Every restart, of one walker or of all, drops every step in the datapath
       and issues none in its cycle, which the RTL does and the text now says.
     - lookahead_change, lookahead_step
   * - DR-39
     - The flop counts of the walker datapath held only at four classes, and
       the tracker was counted as a walker.
     - Minor
     - The class count of each figure is given.
     - None needed
   * - DR-40
     - The flush was not said to bring the fetch's counts and the MAC merge's
       completed count back into line. A port disabled with frames buffered
       could, after re-enabling, see 1,948 words written and start a frame with
       stale data.
     - Serious
     - Both units hold their counts at 0 on the same flush, which lasts while
       the port is disabled and idle, and the text says so.
     - queue_regs (counters over a disable), the port disable case of the
       second testbench
   * - DR-41
     - No rule loaded the head pointer from the region base, so a burst after a
       region change, or queue 3's first burst after reset, could land in
       another queue's region.
     - Serious
     - The flush loads each head pointer with the base of the region that
       PREEMPTABLE selects, and follows every core reset.
     - region_wrap, region_sizes and the region change case of the second
       testbench
   * - DR-42
     - One adder and one comparator cannot form the wrapped reservation
       address, and the release's move of the head pointer had no path.
     - Minor
     - The address path and the release path are both stated.
     - region_wrap
   * - DR-43
     - The reset column of EXP_REGION and PRE_REGION gave 64 words a queue, the
       note below it 128 at four classes.
     - Minor
     - The column gives 512 / NUM_TC words at base (512 / NUM_TC) x q.
     - queue_regs (reset values)
   * - DR-44
     - The region state spoke of three counts where four are kept, and did not
       say who frees the words of a frame that underran. A 1,514-octet frame in
       a 128-word region could otherwise hang its queue.
     - Moderate
     - The MAC merge's pending discard makes each scan of the queue free the
       frame's written words up to its end.
     - cut_through, region_sizes and the long underrun case of the second
       testbench
   * - DR-45
     - When the reserved count advances was not stated, so two bursts of one
       queue could in principle get one address.
     - Minor
     - The reserved count takes a burst's words at the end of its grant, before
       the engine samples a queue again.
     - back_to_back, region_wrap
   * - DR-46
     - Bursts are granted as soon as in-flight room frees, so descriptor writes
       could hold the cache port for over 60 cycles (read latency 4, PROD_INDEX
       raised by 32 twice). Three underrun runs on other queues then found the
       counter update register full, and a run's octets were lost.
     - Serious
     - No descriptor burst is requested while the update register is full or an
       ended run waits, which bounds the update's wait to 24 descriptor writes,
       the higher-ranked reads and 3 cycles.
     - cache-words-bench (closely spaced runs under back-to-back bursts),
       counters
   * - DR-47
     - The update budget assumed 24 cycles between runs, but after an underrun
       the next data octet comes 22 cycles after the last, and a run can be 1
       octet long.
     - Moderate
     - The budget is derived again from 21 + 1 cycles.
     - cut_through (back-to-back underruns), cache-words-bench
   * - DR-48
     - The counter and ring base words of the cache need NUM_TC of 4 or less,
       while Levels and units still allowed 4 to 8, and the words would overlap
       queue 4's descriptors at five classes.
     - Moderate
     - Levels and units states the limit and its reason, and an assertion fails
       above it.
     - None needed at four classes
   * - DR-49
     - The interface gave two outcomes for a FRAMES_TX or OCTETS_TX read that
       meets an update.
     - Moderate
     - The concurrent requests table keeps the old row for FRAGMENTS_TX, HOLDS
       and UNDERRUNS and gives the queue counters a row of their own.
     - counters
   * - DR-50
     - The span of 32 cached descriptors was given as 20 frame times, where it
       is 32 (2,688 cycles, about 19 read latencies).
     - Minor
     - Corrected.
     - None needed
   * - DR-51
     - A register read waited only for a full update register, not for a run
       still waiting to enter it, and could leave out a run that had ended
       before the read.
     - Minor
     - The read also waits for a waiting run, which the RTL already did, and
       the text says a read may include runs that end while it waits.
     - cache-words-bench
   * - DR-52
     - The text did not say that each 32-bit half of a counter word wraps on
       its own.
     - Minor
     - Stated; the sum is two 32-bit adds.
     - cache-words-bench
   * - DR-53
     - A change at ADMIN_BASE 0xFFFF_FFFF_FFFF_F000 took effect at once,
       because the change time's distance from the time reference wrapped in 30
       bits and read as just below it.
     - Serious
     - The distance keeps its borrow, so the change offset saturates high and
       the change stays pending.
     - bounds
   * - DR-54
     - The interface said that a frame longer than its region never starts at a
       CT_THRESHOLD of the region's size or more, but the fetch starts it once
       the region is as full as its bursts can make it.
     - Minor
     - The interface gives the start rule that the fetch follows.
     - bounds
