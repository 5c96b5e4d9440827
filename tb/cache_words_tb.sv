// Register words in the descriptor cache
`timescale 1ns/1ps
module cache_words_tb;
  import tsn_pkg::*;

  localparam int RUNS = 400;
  localparam int ACK_TIMEOUT = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   checks = 0;

  always #4 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // register bus
  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [10:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        csr_err;

  // events
  logic          ev_frame = 1'b0;
  logic          ev_octet = 1'b0;
  logic [QW-1:0] ev_octet_q = '0;

  // cache port
  logic                     count_req;
  logic                     count_we;
  logic                     count_ring;
  logic [QW-1:0]            count_queue;
  logic [63:0]              count_wdata;
  logic [63:0]              count_mask;
  logic                     count_free;
  logic [63:0]              cache_rdata;
  logic [NUM_TC-1:0][1:0]   ring_written;
  logic                     count_busy;
  logic                     busy = 1'b0;
  logic                     busy_we = 1'b0;
  logic [6:0]               busy_addr = '0;
  logic [63:0]              busy_data = '0;
  logic                     cache_en;
  logic                     cache_we;
  logic [7:0]               cache_addr;
  logic [63:0]              cache_wdata;
  logic [63:0]              cache_mask;

  port_csr u_csr (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_err(csr_err),
    .port_en(),
    .preempt_en(),
    .gate_en(),
    .ct_threshold(),
    .config_change(),
    .admin_gate_states(),
    .admin_list_len(),
    .admin_cycle_time(),
    .admin_cycle_ext(),
    .admin_base(),
    .queue_en(),
    .preemptable(),
    .cbs_en(),
    .idle_slope(),
    .hi_credit(),
    .lo_credit(),
    .ring_written(ring_written),
    .ring_size(),
    .prod_index(),
    .exp_base(),
    .exp_size(),
    .pre_base(),
    .pre_size(),
    .gl_req(),
    .gl_we(),
    .gl_index(),
    .gl_hi(),
    .gl_wdata(),
    .gl_ack(1'b0),
    .gl_rdata('0),
    .gl_err(1'b0),
    .config_pending(1'b0),
    .list_copy(1'b0),
    .cfg_error(1'b0),
    .mac_hold(1'b0),
    .oper_gate_states('0),
    .oper_list_len('0),
    .oper_cycle_time('0),
    .oper_cycle_ext('0),
    .oper_base('0),
    .change_time('0),
    .mac_busy(1'b0),
    .pre_active(1'b0),
    .rd_error(1'b0),
    .rd_inflight(1'b0),
    .credit('0),
    .cons_index('0),
    .ev_frame(ev_frame),
    .ev_octet(ev_octet),
    .ev_octet_q(ev_octet_q),
    .ev_fragment(1'b0),
    .ev_hold(1'b0),
    .ev_underrun(1'b0),
    .count_req(count_req),
    .count_we(count_we),
    .count_ring(count_ring),
    .count_queue(count_queue),
    .count_wdata(count_wdata),
    .count_mask(count_mask),
    .count_free(count_free),
    .count_rdata(cache_rdata),
    .count_busy(count_busy)
  );

  // Stand in for the descriptor traffic, which takes the port first
  assign count_free = !busy;
  assign cache_en = busy || count_req;
  assign cache_we = busy ? busy_we : count_we;
  assign cache_addr = busy ? {1'b0, busy_addr} : (count_ring ? 8'd132 : 8'd128) + 8'(count_queue);
  assign cache_wdata = busy ? busy_data : count_wdata;
  assign cache_mask = busy ? '1 : count_mask;

  sram_256x64 u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .en(cache_en),
    .we(cache_we),
    .addr(cache_addr),
    .wdata(cache_wdata),
    .mask(cache_mask),
    .rdata(cache_rdata)
  );

  // Drive descriptor traffic in bursts of up to 24 busy cycles, as many as the beats in flight,
  // each followed by at least 8 free cycles
  int busy_left = 0;
  int idle_left = 0;
  int busy_pct = 40;
  bit busy_held = 1'b0;

  // Grant descriptor bursts of 12 beats as soon as in-flight room frees, at most 24 beats in
  // flight, but none while the counter update holds them back. A few single cycles stand in
  // for the reads that rank above the update.
  bit      burst_mode = 1'b0;
  int      burst_latency = 10;
  int      inflight = 0;
  longint  beat_due [$];
  longint  last_due = 0;
  bit      beat_now;

  always @(posedge clk) begin
    beat_now = 1'b0;
    if (burst_mode) begin
      if (beat_due.size() != 0 && beat_due[0] <= longint'(cycle)) begin
        void'(beat_due.pop_front());
        inflight--;
        beat_now = 1'b1;
      end
      if (!count_busy && inflight <= 12) begin
        for (int i = 0; i < 12; i++) begin
          last_due = (last_due > longint'(cycle + burst_latency) ? last_due : longint'(cycle + burst_latency)) + 1;
          beat_due.push_back(last_due);
        end
        inflight += 12;
      end
    end
  end

  always @(posedge clk) begin
    if (burst_mode) begin
      busy <= beat_now || ($urandom_range(99) < 8);
    end else if (busy_left > 0) begin
      busy_left <= busy_left - 1;
      idle_left <= 8;
    end else if (idle_left > 0) begin
      idle_left <= idle_left - 1;
    end else if ($urandom_range(99) < busy_pct) begin
      busy_left <= $urandom_range(1, 24);
    end
    if (!burst_mode)
      busy <= busy_held || (busy_left > 0) || ((idle_left == 0) && ($urandom_range(99) < busy_pct / 4));
    busy_we <= 1'($urandom_range(1));
    busy_addr <= 7'($urandom);
    busy_data <= {$urandom, $urandom};
  end

  // reference counts
  longint unsigned frames_ref [NUM_TC];
  longint unsigned octets_ref [NUM_TC];
  logic [31:0]     ring_low_ref [NUM_TC];
  logic [31:0]     ring_high_ref [NUM_TC];
  logic [1:0]      ring_written_ref [NUM_TC];

  task automatic clear_reference();
    for (int q = 0; q < NUM_TC; q++) begin
      frames_ref[q] = 0;
      octets_ref[q] = 0;
      ring_low_ref[q] = 0;
      ring_high_ref[q] = 0;
      ring_written_ref[q] = 2'b00;
    end
  endtask

  task automatic check(input logic [31:0] seen, input logic [31:0] want, input string what);
    checks++;
    if (seen !== want) begin
      errors++;
      $error("cycle %0d: %s read %h, expected %h", cycle, what, seen, want);
    end
  endtask

  task automatic access(input logic we, input logic [10:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err);
    int waited;
    @(negedge clk);
    csr_req = 1'b1;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    @(negedge clk);
    csr_req = 1'b0;
    waited = 0;
    while (!csr_ack && waited < ACK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!csr_ack) begin
      errors++;
      $error("cycle %0d: no acknowledge for address %h", cycle, addr);
    end
    rdata = csr_rdata;
    err = csr_err;
    @(negedge clk);
  endtask

  function automatic logic [10:0] queue_address(input int q, input logic [4:0] k);
    return R_QUEUE_BASE + 11'(32 * q) + 11'(k);
  endfunction

  task automatic check_queue(input int q);
    logic [31:0] data;
    logic        err;
    access(1'b0, queue_address(q, Q_FRAMES_TX), 0, data, err);
    check(data, 32'(frames_ref[q]), $sformatf("FRAMES_TX of queue %0d", q));
    access(1'b0, queue_address(q, Q_OCTETS_TX), 0, data, err);
    check(data, 32'(octets_ref[q]), $sformatf("OCTETS_TX of queue %0d", q));
    access(1'b0, queue_address(q, Q_RING_BASE_LO), 0, data, err);
    check(data, ring_low_ref[q], $sformatf("RING_BASE_LO of queue %0d", q));
    access(1'b0, queue_address(q, Q_RING_BASE_HI), 0, data, err);
    check(data, ring_high_ref[q], $sformatf("RING_BASE_HI of queue %0d", q));
    check(32'(ring_written[q]), 32'(ring_written_ref[q]), $sformatf("written flags of the ring base of queue %0d", q));
  endtask

  task automatic check_all();
    for (int q = 0; q < NUM_TC; q++)
      check_queue(q);
  endtask

  // Send one run of data octets, ending a frame or not
  task automatic send_run(input int q, input int length, input bit frame_end);
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      ev_octet = 1'b1;
      ev_octet_q = QW'(q);
      ev_frame = frame_end && (i == length - 1);
    end
    @(negedge clk);
    ev_octet = 1'b0;
    ev_frame = 1'b0;
    octets_ref[q] += length;
    if (frame_end)
      frames_ref[q] += 1;
  endtask

  task automatic write_ring(input int q);
    logic [31:0] data;
    logic        err;
    logic [31:0] value;
    value = $urandom;
    if ($urandom_range(1)) begin
      access(1'b1, queue_address(q, Q_RING_BASE_LO), value, data, err);
      ring_low_ref[q] = {value[31:3], 3'd0};
      ring_written_ref[q][0] = 1'b1;
    end else begin
      access(1'b1, queue_address(q, Q_RING_BASE_HI), value, data, err);
      ring_high_ref[q] = {24'd0, value[7:0]};
      ring_written_ref[q][1] = 1'b1;
    end
    check({31'd0, err}, 0, "error of a ring base write");
  endtask

  // Read the counters while runs go on; a read can only lag the reference
  task automatic read_during_runs(input int q);
    logic [31:0]     data;
    logic            err;
    longint unsigned octets_before;
    octets_before = octets_ref[q];
    access(1'b0, queue_address(q, Q_OCTETS_TX), 0, data, err);
    checks++;
    if (longint'(data) < octets_before || longint'(data) > octets_ref[q] + 2000) begin
      errors++;
      $error("cycle %0d: OCTETS_TX of queue %0d read %0d during runs, at least %0d expected", cycle, q, data, octets_before);
    end
  endtask

  task automatic reset_now();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    clear_reference();
  endtask

  initial begin
    int q;
    int gap;
    clear_reference();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    $display("cache words: values after reset");
    check_all();

    $display("cache words: ring base writes and runs under descriptor traffic");
    for (int r = 0; r < RUNS; r++) begin
      q = $urandom_range(NUM_TC - 1);
      case ($urandom_range(5))
        0: write_ring(q);
        1: read_during_runs(q);
        default: begin
          send_run(q, $urandom_range(1, 120), $urandom_range(3) != 0);
          gap = $urandom_range(24, 40);
          repeat (gap) @(negedge clk);
        end
      endcase
      if (r % 50 == 49)
        check_all();
    end
    repeat (60) @(negedge clk);
    check_all();

    $display("cache words: reads right after a run, with the port always taken for a while");
    busy_pct = 100;
    send_run(1, 60, 1'b1);
    repeat (5) @(negedge clk);
    busy_pct = 0;
    check_queue(1);

    $display("cache words: a read that meets a waiting run and a waiting update");
    for (int r = 0; r < 8; r++) begin
      busy_held = 1'b1;
      send_run(1, 20, 1'b1);
      repeat (24) @(negedge clk);
      send_run(2, $urandom_range(1, 8), 1'b1);
      fork
        check_queue(2);
        begin
          repeat ($urandom_range(2, 12)) @(negedge clk);
          busy_held = 1'b0;
        end
      join
      check_queue(1);
    end

    $display("cache words: one-octet runs 22 cycles apart under back-to-back descriptor bursts");
    busy_pct = 0;
    repeat (30) @(negedge clk);
    burst_mode = 1'b1;
    for (int r = 0; r < 200; r++) begin
      send_run(r % (NUM_TC - 1), $urandom_range(1, 3), $urandom_range(1));
      repeat (20) @(negedge clk);
    end
    burst_mode = 1'b0;
    repeat (60) @(negedge clk);
    check_all();

    $display("cache words: reset in the middle of updates");
    busy_pct = 40;
    for (int r = 0; r < 20; r++) begin
      fork
        send_run(r % NUM_TC, 30, 1'b1);
        begin
          repeat ($urandom_range(31, 38)) @(negedge clk);
          reset_now();
        end
      join
      repeat (10) @(negedge clk);
      // a reset clears the counters, so the run is dropped
      clear_reference();
      check_all();
      send_run(r % NUM_TC, 10, 1'b1);
      repeat (30) @(negedge clk);
      check_all();
    end

    $display("cache words: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
