=========================
Nakuru-TAS design review
=========================

The plan was reviewed before design work by engineers who had taken no part in
it and had only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported the faults that they could
show. A second review of the revised plan found four more, DR-11 to DR-14. The
plan was changed as the table says, and the specification and the interface
specification describe the design as changed.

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
       adds one stage, and the gate-open latency becomes 8 cycles with the
       trunk register, against 9.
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
