// Transmit decision
module tx_select
  import tsn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [63:0]             time_q,
  // port and queue settings
  input  logic                    port_en,
  input  logic                    preempt_en,
  input  logic [NUM_TC-1:0]       queue_en,
  input  logic [NUM_TC-1:0]       preemptable,
  input  logic [NUM_TC-1:0]       cbs_en,
  input  logic [NUM_TC-1:0][16:0] idle_slope,
  input  logic [NUM_TC-1:0][31:0] hi_credit,
  input  logic [NUM_TC-1:0][31:0] lo_credit,
  // gate engine
  input  logic [NUM_TC-1:0]       gate_state,
  input  logic [NUM_TC-1:0][63:0] close_ns,
  input  logic [NUM_TC-1:0]       open_forever,
  input  logic                    mac_hold,
  input  logic                    restart,
  // head frames
  input  logic [NUM_TC-1:0]       head_valid,
  input  logic [NUM_TC-1:0][11:0] head_len,
  input  logic [NUM_TC-1:0]       data_ready,
  input  logic [NUM_TC-1:0]       queue_waiting,
  // MAC merge status
  input  logic                    mac_free,
  input  logic                    preempt_permit,
  input  logic                    pre_pending,
  input  logic [NUM_TC-1:0]       queue_busy,
  input  logic                    tx_active,
  input  logic [QW-1:0]           tx_queue,
  // decision
  output logic                    cmd_start,
  output logic                    cmd_resume,
  output logic                    cmd_preempt,
  output logic [QW-1:0]           cmd_queue,
  output logic                    cmd_pre,
  // status
  output logic [NUM_TC-1:0][31:0] credit,
  output logic                    ev_hold
);

  // Cycles from the time_q sample to the first octet: open time, eligibility, decision, GMII registers
  localparam int GUARD_PIPE = 4;

  // Wire octets besides the data: preamble with SFD, and FCS
  localparam int FRAME_OVERHEAD = 8 + 4;
  localparam int GUARD_OCTETS = FRAME_OVERHEAD + GUARD_PIPE;

  // Cycles from a cut decision to the start decision after it: the last data octet, the mCRC and
  // the IPG, less the cycle by which the MAC reports free early. The cut's check samples the time
  // a cycle after eligibility does, so it looks one cycle less ahead.
  localparam int CUT_CYCLES = 1 + 4 + IPG_CYCLES - 1;
  localparam int CUT_OCTETS = GUARD_OCTETS + CUT_CYCLES - 1;

  logic [NUM_TC-1:0][15:0] open_need;
  logic [NUM_TC-1:0][64:0] open_margin;
  logic [NUM_TC-1:0][15:0] cut_need;
  logic [NUM_TC-1:0][64:0] cut_margin;
  logic [NUM_TC-1:0]       open_fits;
  logic [NUM_TC-1:0]       cut_fits;
  logic [NUM_TC-1:0]       forever_q;
  logic [NUM_TC-1:0]       credit_ok;
  logic [NUM_TC-1:0]       transmitting;
  logic [NUM_TC-1:0]       waiting;
  logic [NUM_TC-1:0]       pre_queue;
  logic [NUM_TC-1:0]       guard_ok;
  logic [NUM_TC-1:0]       eligible;
  logic                    hold_active;
  logic                    hold_q;

  logic [NUM_TC-1:0]       ready;
  logic [NUM_TC-1:0]       express_ready;
  logic [NUM_TC-1:0]       cut_ready;
  logic [NUM_TC-1:0]       start_mask;
  logic [QW-1:0]           pick;
  logic                    start_any;
  logic                    issue_free;
  logic                    start_next;
  logic                    resume_next;
  logic                    preempt_next;

  // Hold and preemption apply only while preemption is enabled
  assign hold_active = mac_hold & preempt_en;
  assign pre_queue = preemptable & {NUM_TC{preempt_en}};

  // Credit per queue
  always_comb begin
    for (int q = 0; q < NUM_TC; q++) begin
      transmitting[q] = tx_active && (tx_queue == QW'(q));
    end
  end

  // Count a queue as waiting from its ring, since head_valid drops between frames
  assign waiting = head_valid | queue_waiting;

  cbs_shaper u_cbs (
    .clk(clk),
    .rst_n(rst_n),
    .cbs_en(cbs_en),
    .idle_slope(idle_slope),
    .hi_credit(hi_credit),
    .lo_credit(lo_credit),
    .waiting(waiting),
    .transmitting(transmitting),
    .credit(credit),
    .credit_ok(credit_ok)
  );

  // Remaining open time against the wire time of the head frame
  always_comb begin
    for (int q = 0; q < NUM_TC; q++) begin
      open_need[q] = {head_len[q] + 13'(GUARD_OCTETS), 3'b000};
      open_margin[q] = {1'b0, close_ns[q]} - {1'b0, time_q} - {49'd0, open_need[q]};
      cut_need[q] = {head_len[q] + 13'(CUT_OCTETS), 3'b000};
      cut_margin[q] = {1'b0, close_ns[q]} - {1'b0, time_q} - {49'd0, cut_need[q]};
    end
  end

  // Register the open time check as one flop per queue, and beside it the check for a start after a cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_fits <= '0;
      cut_fits <= '0;
      forever_q <= '0;
    end else begin
      for (int q = 0; q < NUM_TC; q++) begin
        open_fits[q] <= ~open_margin[q][64];
        cut_fits[q] <= ~cut_margin[q][64];
      end
      forever_q <= open_forever;
    end
  end

  // Eligibility
  always_comb begin
    for (int q = 0; q < NUM_TC; q++) begin
      guard_ok[q] = forever_q[q] | open_fits[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= {NUM_TC{port_en & ~restart}}
                & queue_en
                & head_valid
                & data_ready
                & gate_state
                & guard_ok
                & credit_ok
                & ~(pre_queue & {NUM_TC{hold_active}})
                & ~queue_busy;
    end
  end

  // Recheck the gate, which eligibility saw a cycle earlier
  assign ready = eligible & gate_state;

  // Pick the highest ready express queue, else the highest preemptable one
  assign express_ready = ready & ~pre_queue;
  assign start_mask = (pre_pending | (|express_ready)) ? express_ready : ready;
  assign start_any = |start_mask;

  always_comb begin
    pick = '0;
    for (int q = 0; q < NUM_TC; q++) begin
      if (start_mask[q]) begin
        pick = QW'(q);
      end
    end
  end

  // Issue at most one command until the MAC has taken it
  assign issue_free = ~(cmd_start | cmd_resume | cmd_preempt);

  // Check port_en here as well, so that no start follows a cycle in which flush was seen
  assign start_next = issue_free & mac_free & port_en & ~restart & start_any;

  // Resume the remainder when no express frame is ready
  assign resume_next = issue_free & mac_free & ~start_any & pre_pending & ~hold_active;

  // Cut for an express frame only if it can start once the mCRC and IPG have passed. Eligibility
  // is a cycle old, so check the port, restart and queue enables of this cycle again.
  assign cut_ready = express_ready & queue_en & (forever_q | cut_fits);

  // Preempt only while PREEMPT_EN is set, because a frame sent as preemptable outlives a clear of it
  assign preempt_next = issue_free & preempt_en & preempt_permit
                      & ((port_en & ~restart & (|cut_ready)) | hold_active);

  // Decision register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_resume <= 1'b0;
      cmd_preempt <= 1'b0;
      cmd_queue <= '0;
      cmd_pre <= 1'b0;
    end else begin
      cmd_start <= start_next;
      cmd_resume <= resume_next;
      cmd_preempt <= preempt_next;
      cmd_queue <= pick;
      cmd_pre <= pre_queue[pick];
    end
  end

  // Count hold entries on the rising edge of the effective hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      ev_hold <= 1'b0;
    end else begin
      hold_q <= hold_active;
      ev_hold <= hold_active & ~hold_q;
    end
  end

endmodule
