diff --git a/model/README.rst b/model/README.rst
index 11aaf60..5b77c30 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -49,6 +49,7 @@ Key                   Meaning
 ``title``             one line that the model prints first
 ``cycles``            number of cycles to run
 ``stepping``          ``A`` (default) or ``B`` for the multiple-of-8 permit
+                      and the GATE_OVERRUN flag
 ``port``              ``preempt_en``, ``gate_en`` and ``num_tc`` (default 8)
 ``time``              ``start_ns``, ``drift_ppm`` and ``steps`` (``cycle``,
                       ``delta_ns``)
diff --git a/model/tsn_model.py b/model/tsn_model.py
index 7fc6bf7..5c9bcec 100644
--- a/model/tsn_model.py
+++ b/model/tsn_model.py
@@ -305,6 +305,7 @@ class Port:
             "config_errors": self.engine.config_errors,
             "swaps_ns": self.engine.swaps,
             "restarts_ns": self.engine.restarts,
+            "gate_overrun": self.stepping == "B" and bool(self.closed_octets),
         }
         unsent = {q.number: len(q.frames) - q.frames_tx for q in self.queues if len(q.frames) > q.frames_tx}
         return {"title": self.case.get("title", ""), "packets": rows, "counters": counters, "unsent": unsent, "frame_done": self.frame_done}
diff --git a/tb/tsn_tx_tb.sv b/tb/tsn_tx_tb.sv
index 7e39805..0b2f6b7 100644
--- a/tb/tsn_tx_tb.sv
+++ b/tb/tsn_tx_tb.sv
@@ -14,6 +14,14 @@ module tsn_tx_tb;
   localparam int BURST_SLOTS = 64;
   localparam int TOP_Q = NUM_TC - 1;
 
+  // Stepping B preempts only after a multiple of 8 data octets and sets PORT_STATUS.GATE_OVERRUN.
+`ifdef STEPPING_B
+  localparam bit STEPPING_B = 1'b1;
+`else
+  localparam bit STEPPING_B = 1'b0;
+`endif
+  localparam int GATE_OVERRUN_BIT = 3;
+
   // read manager limits of the interface specification, per ID {slice, kind}
   localparam int AR_MAX_BEATS = 12;
   localparam int AR_MAX_INFLIGHT = 24;
@@ -319,6 +327,7 @@ module tsn_tx_tb;
   int start_queue [PORTS][MAX_STARTS];
   int starts [PORTS];
   int fragments_rx [PORTS];
+  int cuts_rx [PORTS];
   int underruns_rx [PORTS];
   bit underrun_ok [PORTS];
   bit stop_feed [PORTS];
@@ -939,6 +948,15 @@ module tsn_tx_tb;
     expect_true((data & mask) == (expected & mask), $sformatf("%s (%h) reads %h, expected %h", name, address, data & mask, expected & mask));
   endtask
 
+  // Read PORT_STATUS.GATE_OVERRUN, which stepping A keeps at 0.
+  task automatic expect_overrun(input int p, input bit expected, input string when);
+    logic [31:0] data;
+    reg_read(port_addr(p, R_PORT_STATUS), data);
+    expect_true(data[GATE_OVERRUN_BIT] == (STEPPING_B && expected),
+                $sformatf("port %0d: PORT_STATUS.GATE_OVERRUN reads %0d %s, expected %0d", p, data[GATE_OVERRUN_BIT], when,
+                          STEPPING_B && expected));
+  endtask
+
   // check the handshake
   logic cfg_ack_prev;
   int reg_reset_age;
@@ -1120,7 +1138,7 @@ module tsn_tx_tb;
       fail($sformatf("port %0d: a preemptable %s started under MAC hold", p, first ? "frame" : "continuation"));
     for (int i = header; i < packet_len[p] - 4; i++) begin
       sent = i - header;
-      if (sent >= MIN_FRAG_OCTETS && frame_len - prior - sent >= MIN_REST_OCTETS &&
+      if (sent >= MIN_FRAG_OCTETS && frame_len - prior - sent >= MIN_REST_OCTETS && (!STEPPING_B || sent % 8 == 0) &&
           hold_throughout(p, packet_start[p] + i, LAG_CYCLES + 4)) begin
         fail($sformatf("port %0d: preemptable fragment not preempted under MAC hold after %0d octets", p, sent));
         return;
@@ -1247,6 +1265,9 @@ module tsn_tx_tb;
         expect_true(data_len >= MIN_FRAG_OCTETS, $sformatf("port %0d: first fragment of %0d data octets", p, data_len));
         expect_true(exp_len[p][q][slot] - data_len >= MIN_REST_OCTETS,
                     $sformatf("port %0d: preempted with %0d of %0d octets left", p, exp_len[p][q][slot] - data_len, exp_len[p][q][slot]));
+        if (STEPPING_B)
+          expect_true(data_len % 8 == 0, $sformatf("port %0d: first fragment of %0d data octets, not a multiple of 8", p, data_len));
+        cuts_rx[p]++;
         re_active[p] = 1'b1;
         re_queue[p] = q;
         re_seq[p] = seq;
@@ -1304,6 +1325,9 @@ module tsn_tx_tb;
       end else if (tail == (fcs ^ 32'h0000_FFFF)) begin
         expect_true(exp_len[p][q][slot] - re_sent[p] >= MIN_REST_OCTETS,
                     $sformatf("port %0d: preempted with %0d octets left", p, exp_len[p][q][slot] - re_sent[p]));
+        if (STEPPING_B)
+          expect_true(data_len % 8 == 0, $sformatf("port %0d: continuation fragment of %0d data octets, not a multiple of 8", p, data_len));
+        cuts_rx[p]++;
         re_fragment_count[p]++;
       end else begin
         fail($sformatf("port %0d queue %0d frame %0d: continuation ends with %h, neither FCS %h nor mCRC", p, q, seq, tail, fcs));
@@ -1411,6 +1435,7 @@ module tsn_tx_tb;
     idle_count[p] = 100;
     starts[p] = 0;
     fragments_rx[p] = 0;
+    cuts_rx[p] = 0;
     underruns_rx[p] = 0;
     underrun_ok[p] = 1'b0;
     prio_check[p] = 1'b0;
@@ -1913,8 +1938,8 @@ module tsn_tx_tb;
       end
     join
     wait_port_idle(p, 40000, "preemption");
-    progress($sformatf("port %0d: %0d frames of queue 0, %0d express, %0d continuation fragments",
-                       p, frames_rx[p][0], frames_rx[p][TOP_Q], fragments_rx[p]));
+    progress($sformatf("port %0d: %0d frames of queue 0, %0d express, %0d continuation fragments, %0d fragments ended by mCRC",
+                       p, frames_rx[p][0], frames_rx[p][TOP_Q], fragments_rx[p], cuts_rx[p]));
     if (preempt)
       expect_true(fragments_rx[p] >= 3, $sformatf("port %0d: only %0d continuation fragments with preemption on", p, fragments_rx[p]));
     else
@@ -1994,6 +2019,7 @@ module tsn_tx_tb;
     progress($sformatf("port %0d: %0d octets of the preempted remainder left after its gate closed", p, remainder_late_octets[p]));
     expect_true(fragments_rx[p] == 1, $sformatf("port %0d: %0d continuation fragments, expected 1", p, fragments_rx[p]));
     expect_true(remainder_late_octets[p] > 0, "the preempted remainder did not run past the close (specified behaviour)");
+    expect_overrun(p, 1'b1, "after a preempted remainder ran past its gate's close");
 
     // Hold from the express window on, and release at the cycle start.
     progress($sformatf("port %0d: same schedule with a hold window", p));
@@ -2013,6 +2039,7 @@ module tsn_tx_tb;
     commit_queue(p, TOP_Q);
     wait_port_idle(p, 16000, "held remainder");
     expect_true(fragments_rx[p] >= 2, $sformatf("port %0d: the hold did not preempt the frame", p));
+    expect_overrun(p, 1'b1, "after a held remainder, with the flag of the first schedule still set");
   endtask
 
   // Disable a port and wait until it has drained.
@@ -2076,6 +2103,187 @@ module tsn_tx_tb;
       fragment_wrap(2);
       fragment_wrap(3);
     join
+    for (int p = 0; p < PORTS; p++) begin
+      progress($sformatf("port %0d: %0d fragments ended by mCRC in the run", p, cuts_rx[p]));
+      expect_overrun(p, p == 3, "after the preemption cases, where only port 3 sent octets after a close");
+    end
+  endtask
+
+  // Test: gate-close overrun flag
+
+  // Write 0, then 1 to every other bit, and show that only a 1 in its own bit clears the flag.
+  task automatic clear_overrun(input int p, input string when);
+    expect_overrun(p, 1'b1, when);
+    reg_write(port_addr(p, R_PORT_STATUS), 32'h0);
+    expect_overrun(p, 1'b1, {"after writing 0, ", when});
+    reg_write(port_addr(p, R_PORT_STATUS), ~(32'h1 << GATE_OVERRUN_BIT));
+    expect_overrun(p, 1'b1, {"after writing 1 to every other bit, ", when});
+    reg_write(port_addr(p, R_PORT_STATUS), 32'h1 << GATE_OVERRUN_BIT);
+    expect_overrun(p, 1'b0, {"after writing 1, ", when});
+  endtask
+
+  // Let an express frame preempt a long frame whose gate closes before the remainder ends.
+  task automatic overrun_remainder(input int p);
+    longint base;
+    longint change;
+    longint window;
+    window = 8 * (1530 + 30) + 40;
+    setup_queue(p, 0, 16, 1'b1, 1'b0);
+    setup_queue(p, TOP_Q, 16, 1'b0, 1'b0);
+    wide_regions(p, 0, TOP_Q);
+    admin_states_ref[p] = 8'h00;
+    reg_write(port_addr(p, R_ADMIN_GATE_STATES), 32'h0);
+    enable_port(p, 1'b1, 1'b1);
+    place_frame(p, 0, 1518);
+    commit_queue(p, 0);
+    set_admin_entry(p, 0, 4000, 8'h01);
+    set_admin_entry(p, 1, window - 4000, 8'h01 | (8'h1 << TOP_Q));
+    set_admin_entry(p, 2, 20000 - window, 8'h1 << TOP_Q);
+    base = now_ns() + 6000;
+    write_admin(p, 3, base, 20000, 0);
+    config_change(p, change);
+    while (!in_packet[p])
+      @(posedge core_clk);
+    place_frame(p, TOP_Q, 60);
+    commit_queue(p, TOP_Q);
+    expect_overrun(p, 1'b0, "while the long frame runs inside its window");
+    wait_port_idle(p, 6000, "remainder past the close");
+    progress($sformatf("port %0d: %0d octets of the preempted remainder left after its gate closed", p, remainder_late_octets[p]));
+    expect_true(remainder_late_octets[p] > 0, "the preempted remainder did not run past the close");
+    clear_overrun(p, "after a preempted remainder ran past its gate's close");
+    core_cycles(500);
+    expect_overrun(p, 1'b0, "500 cycles after it was cleared");
+  endtask
+
+  // Start a long frame of queue 1 under an all-open list, then change to a list that closes its
+  // gate 4 us later. The frame was admitted on the old list and runs on past the change time.
+  task automatic overrun_change(input int p);
+    longint change;
+    setup_queue(p, 1, 16, 1'b0, 1'b0);
+    wide_regions(p, 1, TOP_Q);
+    enable_port(p, 1'b0, 1'b1);
+    set_admin_entry(p, 0, 10000, 8'hFF);
+    install(p, 1, 10000, 4000);
+    wait_until_time(list_change[p][list_count[p] - 1] + 1000);
+    set_admin_entry(p, 0, 20000, 8'hFD);
+    set_admin_entry(p, 1, 20000, 8'hFF);
+    write_admin(p, 2, now_ns() + 100000, 40000, 0);
+    place_frame(p, 1, 1518);
+    commit_queue(p, 1);
+    while (!in_packet[p])
+      @(posedge core_clk);
+
+    // Take the frame out of the gate check, since its octets after the change time are specified.
+    gate_check_on[p] = 1'b0;
+    write_admin_base(p, now_ns() + 4000);
+    config_change(p, change);
+    expect_true(change > now_ns() + 200, $sformatf("port %0d: the change time %0d came before the checks ahead of it", p, change));
+    expect_overrun(p, 1'b0, "after the change was requested, before its time");
+    wait_port_idle(p, 4000, "frame across a change that closes its gate");
+    gate_check_on[p] = 1'b1;
+    progress($sformatf("port %0d: the frame ended %0d ns after the change time closed its gate",
+                       p, time_hist[last_end_cycle[p][1] % HISTORY] - change));
+    expect_true(time_hist[last_end_cycle[p][1] % HISTORY] > change, "the frame ended before the change time");
+    clear_overrun(p, "after a frame ran past a change that closed its gate");
+  endtask
+
+  // Send preempted frames whose gate never closes and guarded frames of a toggling gate.
+  task automatic overrun_none(input int p);
+    setup_queue(p, 0, 16, 1'b1, 1'b0);
+    setup_queue(p, 1, 16, 1'b0, 1'b0);
+    setup_queue(p, TOP_Q, 16, 1'b0, 1'b0);
+    set_region(p, 0, 0, 256);
+    set_region(p, 1, 256, 128);
+    set_region(p, TOP_Q, 384, 128);
+    enable_port(p, 1'b1, 1'b1);
+    set_admin_entry(p, 0, 3000, 8'h03 | (8'h1 << TOP_Q));
+    set_admin_entry(p, 1, 1000, 8'h01 | (8'h1 << TOP_Q));
+    install(p, 2, 4000, 4000);
+    core_cycles(600);
+    express_done[p] = 1'b0;
+    fork
+      feed_queue(p, 0, 3, 200, 1522, 150);
+      feed_queue(p, 1, 2, 60, 300, 100);
+      begin
+        express_arrivals(p, 16, 300, 900);
+        express_done[p] = 1'b1;
+      end
+    join_none
+    while (!express_done[p])
+      @(posedge core_clk);
+    stop_feed[p] = 1'b1;
+    wait_port_idle(p, 30000, "no overrun");
+    progress($sformatf("port %0d: %0d fragments ended by mCRC and %0d guarded frames of the toggling gate, none after a close",
+                       p, cuts_rx[p], frames_rx[p][1]));
+    expect_true(cuts_rx[p] >= 3, $sformatf("port %0d: only %0d preemptions", p, cuts_rx[p]));
+    expect_overrun(p, 1'b0, "after preempted frames that finished inside their gate's window");
+  endtask
+
+  // Step the time 900 ns ahead, below the restart limit, during a frame of queue 2 that was
+  // admitted 376 ns before its gate's close.
+  task automatic overrun_step(input int p);
+    longint base;
+    longint change;
+    longint window;
+    longint close_time;
+    window = 8 * (1530 + 4) + 400;
+    setup_queue(p, 2, 16, 1'b0, 1'b0);
+    wide_regions(p, 2, TOP_Q);
+    admin_states_ref[p] = 8'h00;
+    reg_write(port_addr(p, R_ADMIN_GATE_STATES), 32'h0);
+    enable_port(p, 1'b0, 1'b1);
+    place_frame(p, 2, 1518);
+    commit_queue(p, 2);
+    set_admin_entry(p, 0, window, 8'h04);
+    set_admin_entry(p, 1, 20000 - window, 8'h00);
+    base = now_ns() + 12000;
+    write_admin(p, 2, base, 20000, 0);
+    config_change(p, change);
+    while (!in_packet[p])
+      @(posedge core_clk);
+    close_time = change + (now_ns() - change) / 20000 * 20000 + window;
+    core_cycles(600);
+    expect_overrun(p, 1'b0, "during a frame that fits its window");
+    step_time(900);
+    wait_port_idle(p, 4000, "frame across a time step");
+    progress($sformatf("port %0d: the frame ended %0d ns after its gate closed", p,
+                       time_hist[last_end_cycle[p][2] % HISTORY] - close_time));
+    expect_true(time_hist[last_end_cycle[p][2] % HISTORY] > close_time, "the frame ended before its gate closed");
+    expect_overrun(p, 1'b1, "after a time step moved the close ahead of the frame's end");
+  endtask
+
+  // Reset both domains between the phases of a run, so that the next one starts from reset values.
+  task automatic restart_core();
+    for (int p = 0; p < PORTS; p++)
+      wait_port_idle(p, 20000, "before the reset between phases");
+    progress("reset between phases");
+    clear_bench_state();
+    latency_min = 16;
+    latency_max = 128;
+    apply_resets(200.0, 80.0);
+    core_cycles(20);
+  endtask
+
+  task automatic test_overrun();
+    for (int p = 0; p < PORTS; p++)
+      expect_overrun(p, 1'b0, "after the reset between phases");
+    progress("preempted remainder past the close, change during a frame, and traffic with no overrun");
+    fork
+      overrun_remainder(0);
+      overrun_change(1);
+      overrun_none(2);
+    join
+    progress("time step during a frame on port 3 while the other ports are idle");
+    overrun_step(3);
+    for (int p = 0; p < PORTS - 1; p++)
+      expect_overrun(p, 1'b0, "while port 3 has an overrun");
+
+    // Refuse a ConfigChange, so that CFG_ERROR is set beside the flag and must survive its clear.
+    reg_write(port_addr(3, R_ADMIN_LIST_LEN), 32'd0);
+    reg_write(port_addr(3, R_CONFIG_CHANGE), 32'd1);
+    reg_expect(port_addr(3, R_PORT_STATUS), 32'h4, 32'h4, "PORT_STATUS.CFG_ERROR after a ConfigChange with no entries");
+    clear_overrun(3, "after a time step");
+    reg_expect(port_addr(3, R_PORT_STATUS), 32'h0, 32'h4, "PORT_STATUS.CFG_ERROR after clearing it with the other bits");
   endtask
 
   // Test: list swap, administrative read-back and refusals
@@ -2556,6 +2764,8 @@ module tsn_tx_tb;
         guard_reopen(3, 160);
       end
     join
+    for (int p = 0; p < PORTS; p++)
+      expect_overrun(p, 1'b0, "after frames held to their windows by the guard band");
   endtask
 
   // Test: drift and time steps
@@ -3968,7 +4178,7 @@ module tsn_tx_tb;
       trace_port = -1;
     void'($urandom(seed));
     time_ns = 64'h0000_0000_FFFF_C000 + 64'($urandom_range(4095));
-    $display("tsn_tx_tb: test %s, seed %0d, %0d traffic classes", test_name, seed, NUM_TC);
+    $display("tsn_tx_tb: test %s, seed %0d, %0d traffic classes, stepping %s", test_name, seed, NUM_TC, STEPPING_B ? "B" : "A");
 
     if (test_name != "reset") begin
       #(1.0);
@@ -3980,7 +4190,11 @@ module tsn_tx_tb;
     case (test_name)
       "workload": test_workload();
       "gate_latency": test_gate_latency();
-      "preempt": test_preempt();
+      "preempt": begin
+        test_preempt();
+        restart_core();
+        test_overrun();
+      end
       "list": test_list();
       "guard": test_guard();
       "time": test_time();
diff --git a/tests/cases/fragment_count_wrap_stepping_b.yaml b/tests/cases/fragment_count_wrap_stepping_b.yaml
new file mode 100644
index 0000000..d70ae4d
--- /dev/null
+++ b/tests/cases/fragment_count_wrap_stepping_b.yaml
@@ -0,0 +1,19 @@
+title: One long preemptable frame cut five times under the stepping B permit, then three short ones
+cycles: 4000
+stepping: B
+port:
+  preempt_en: true
+  gate_en: false
+queues:
+  - queue: 0
+    preemptable: true
+    frames:
+      - {length: 1518, ready_ns: 0}
+      - {length: 200, count: 3, ready_ns: 0}
+  - queue: 7
+    frames:
+      - {length: 60, count: 5, ready_ns: 800, spacing_ns: 1600}
+expect:
+  frames_tx: {0: 4, 7: 5}
+  fragments_tx: 5
+  cuts: [96, 184, 280, 368, 464]
diff --git a/tests/cases/hold_window_stepping_b.yaml b/tests/cases/hold_window_stepping_b.yaml
new file mode 100644
index 0000000..c63c852
--- /dev/null
+++ b/tests/cases/hold_window_stepping_b.yaml
@@ -0,0 +1,27 @@
+title: Remainder schedule with a hold entry ahead of the express window, stepping B
+cycles: 3600
+stepping: B
+port:
+  preempt_en: true
+  gate_en: true
+gate:
+  changes:
+    - cycle: 0
+      base_ns: 1000
+      cycle_time_ns: 30000
+      entries:
+        - {interval_ns: 20000, gates: 0x01, op: release}
+        - {interval_ns: 10000, gates: 0x80, op: hold}
+queues:
+  - queue: 0
+    preemptable: true
+    frames:
+      - {length: 1518, ready_ns: 8736}
+  - queue: 7
+    frames:
+      - {length: 60, ready_ns: 12000}
+expect:
+  frames_tx: {0: 1, 7: 1}
+  kinds: [start, express]
+  holds: 1
+  gate_overrun: false
diff --git a/tests/cases/permit_boundary_123_stepping_b.yaml b/tests/cases/permit_boundary_123_stepping_b.yaml
new file mode 100644
index 0000000..ddb2e96
--- /dev/null
+++ b/tests/cases/permit_boundary_123_stepping_b.yaml
@@ -0,0 +1,17 @@
+title: Express frame behind a 123-octet preemptable frame, which stepping B can't cut
+cycles: 600
+stepping: B
+port:
+  preempt_en: true
+  gate_en: false
+queues:
+  - queue: 0
+    preemptable: true
+    frames:
+      - {length: 123, ready_ns: 0}
+  - queue: 7
+    frames:
+      - {length: 60, ready_ns: 560}
+expect:
+  kinds: [start, express]
+  cuts: []
diff --git a/tests/cases/permit_boundary_124_stepping_b.yaml b/tests/cases/permit_boundary_124_stepping_b.yaml
new file mode 100644
index 0000000..b3592ba
--- /dev/null
+++ b/tests/cases/permit_boundary_124_stepping_b.yaml
@@ -0,0 +1,17 @@
+title: Express frame behind a 124-octet preemptable frame, cut at 64 octets by the stepping B permit
+cycles: 600
+stepping: B
+port:
+  preempt_en: true
+  gate_en: false
+queues:
+  - queue: 0
+    preemptable: true
+    frames:
+      - {length: 124, ready_ns: 0}
+  - queue: 7
+    frames:
+      - {length: 60, ready_ns: 560}
+expect:
+  kinds: [start, express, continuation]
+  cuts: [64]
diff --git a/tests/cases/remainder_after_close.yaml b/tests/cases/remainder_after_close.yaml
index 0450d54..33dda88 100644
--- a/tests/cases/remainder_after_close.yaml
+++ b/tests/cases/remainder_after_close.yaml
@@ -22,3 +22,4 @@ queues:
 expect:
   frames_tx: {0: 1, 7: 1}
   closed_gate_octets: {0: 108}
+  gate_overrun: false
diff --git a/tests/cases/remainder_after_close_stepping_b.yaml b/tests/cases/remainder_after_close_stepping_b.yaml
new file mode 100644
index 0000000..d4017d9
--- /dev/null
+++ b/tests/cases/remainder_after_close_stepping_b.yaml
@@ -0,0 +1,26 @@
+title: Preemptable frame cut by an express frame and finished after its gate closed, stepping B
+cycles: 3600
+stepping: B
+port:
+  preempt_en: true
+  gate_en: true
+gate:
+  changes:
+    - cycle: 0
+      base_ns: 1000
+      cycle_time_ns: 30000
+      entries:
+        - {interval_ns: 20000, gates: 0x81}
+        - {interval_ns: 10000, gates: 0x80}
+queues:
+  - queue: 0
+    preemptable: true
+    frames:
+      - {length: 1518, ready_ns: 8736}
+  - queue: 7
+    frames:
+      - {length: 60, ready_ns: 12000}
+expect:
+  frames_tx: {0: 1, 7: 1}
+  closed_gate_octets: {0: 108}
+  gate_overrun: true
diff --git a/tests/cases/time_step_small_stepping_b.yaml b/tests/cases/time_step_small_stepping_b.yaml
new file mode 100644
index 0000000..0966486
--- /dev/null
+++ b/tests/cases/time_step_small_stepping_b.yaml
@@ -0,0 +1,25 @@
+title: Forward time step of 900 ns during a frame admitted at its limit, stepping B
+cycles: 2000
+stepping: B
+port:
+  gate_en: true
+gate:
+  changes:
+    - cycle: 0
+      base_ns: 1000
+      cycle_time_ns: 20000
+      entries:
+        - {interval_ns: 10000, gates: 0x01}
+        - {interval_ns: 10000, gates: 0x00}
+time:
+  steps:
+    - {cycle: 1000, delta_ns: 900}
+queues:
+  - queue: 0
+    frames:
+      - {length: 1000, ready_ns: 2872}
+expect:
+  frames_tx: {0: 1}
+  restarts: 0
+  closed_gate_octets: {0: 111}
+  gate_overrun: true
diff --git a/tests/test_model.py b/tests/test_model.py
index 9b259a9..a3bc443 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -152,6 +152,8 @@ def test_expected(run):
         assert result["counters"]["fragments_tx"] == expect["fragments_tx"]
     if "holds" in expect:
         assert result["counters"]["holds"] == expect["holds"]
+    if "gate_overrun" in expect:
+        assert result["counters"]["gate_overrun"] == expect["gate_overrun"]
     if "restarts" in expect:
         assert len(result["counters"]["restarts_ns"]) == expect["restarts"]
     if "swaps_ns" in expect:
