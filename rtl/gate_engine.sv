// Gate control engine
module gate_engine
  import tsn_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // time
  input  logic [63:0]              time_q,

  // settings
  input  logic                     gate_en,
  input  logic [7:0]               admin_gate_states,
  input  logic [8:0]               admin_list_len,
  input  logic [31:0]              admin_cycle_time,
  input  logic [31:0]              admin_cycle_ext,
  input  logic [63:0]              admin_base,
  input  logic                     config_change,

  // gate list window
  input  logic                     gl_req,
  input  logic                     gl_we,
  input  logic [7:0]               gl_index,
  input  logic                     gl_hi,
  input  logic [31:0]              gl_wdata,
  output logic                     gl_ack,
  output logic [31:0]              gl_rdata,
  output logic                     gl_err,

  // gate state and guard band
  output logic [NUM_TC-1:0]        gate_state,
  output logic                     mac_hold,
  output logic [63:0]              guard_time,
  output logic [NUM_TC-1:0][63:0]  close_ns,
  output logic [NUM_TC-1:0]        open_forever,
  output logic                     restart,

  // status and readback
  output logic                     config_pending,
  output logic                     list_copy,
  output logic                     cfg_error,
  output logic [7:0]               oper_gate_states,
  output logic [8:0]               oper_list_len,
  output logic [31:0]              oper_cycle_time,
  output logic [31:0]              oper_cycle_ext,
  output logic [63:0]              oper_base,
  output logic [63:0]              change_time,

  // gate list A
  output logic                     gla_en,
  output logic                     gla_we,
  output logic [7:0]               gla_addr,
  output logic [47:0]              gla_wdata,
  input  logic [47:0]              gla_rdata,

  // gate list B
  output logic                     glb_en,
  output logic                     glb_we,
  output logic [7:0]               glb_addr,
  output logic [47:0]              glb_wdata,
  input  logic [47:0]              glb_rdata
);

  typedef enum logic [3:0] {
    S_RUN,
    S_LEAD,
    S_CHANGE_SUB,
    S_CHANGE_DIV,
    S_CHANGE_GAP,
    S_CHANGE_ADD,
    S_CHANGE_LIMIT,
    S_CHECK,
    S_STEP_SUB,
    S_STEP_DIV,
    S_STEP_PHASE,
    S_STEP_REST,
    S_SCAN,
    S_LOCATE_TIME,
    S_LOCATE_REM,
    S_INIT
  } state_t;

  localparam logic [11:0] STEP_HIGH = 12'(32'd8 + STEP_LIMIT_NS);
  localparam logic [11:0] STEP_LOW = 12'(32'd4096 + 32'd8 - STEP_LIMIT_NS);

  // times as signed offsets from a reference that is a multiple of 2^LOW_W ns
  localparam int OFFSET_W = 36;
  localparam int LOW_W = OFFSET_W - 2;
  localparam int REF_W = 64 - LOW_W;
  localparam logic [OFFSET_W-1:0] OFFSET_MAX = {1'b0, {(OFFSET_W - 1){1'b1}}};
  localparam logic [OFFSET_W-1:0] OFFSET_MIN = {1'b1, {(OFFSET_W - 1){1'b0}}};

  // place a 64-bit time, given by its signed distance above the reference in steps and its low bits, in the offset range
  function automatic logic [OFFSET_W-1:0] offset_of(input logic [REF_W:0] lead, input logic [LOW_W-1:0] low);
    if ((lead[REF_W:1] == '0) | (lead[REF_W:1] == '1)) begin
      return {lead[1:0], low};
    end else if (lead[REF_W]) begin
      return OFFSET_MIN;
    end else begin
      return OFFSET_MAX;
    end
  endfunction

  // move an offset down by one reference step, leaving the long past where it is
  function automatic logic [1:0] moved_top(input logic [1:0] top);
    return (top == 2'b10) ? 2'b10 : top - 2'b01;
  endfunction

  state_t                 state;
  logic                   running;
  logic                   oper_list;
  logic                   computed;
  logic                   reset_open;
  logic [63:0]            now_time;
  logic                   work_negative;
  logic [31:0]            gap;
  logic                   gate_en_q;
  logic                   init_settle;
  logic                   swap_fix;
  logic                   oper_clk;

  // time reference
  logic [REF_W-1:0]       ref_high;
  logic [REF_W:0]         change_lead;
  logic                   ref_apart;
  logic                   ref_move;
  logic                   ref_jump;
  logic                   time_below;
  logic                   time_fall;
  logic [1:0]             time_top;
  logic [OFFSET_W-1:0]    time_offset;
  logic [OFFSET_W-1:0]    change_offset;
  logic [OFFSET_W:0]      extend_offset;
  logic [NUM_TC-1:0][OFFSET_W-1:0] close_offset;
  logic                   reinit;

  // current entry
  logic [7:0]             current_index;
  logic [OFFSET_W-1:0]    current_start;
  logic [LOW_W-1:0]       current_start_low;
  logic [1:0]             current_start_top;
  logic [OFFSET_W-1:0]    current_start_next;
  logic [1:0]             current_top_next;
  logic                   current_top_clk;
  logic [31:0]            current_remaining;
  logic                   current_list;
  logic                   current_we;
  logic                   current_remaining_we;
  logic                   current_start_we;
  logic                   rest_we;
  logic                   current_clk;
  logic                   current_remaining_clk;
  logic                   current_start_clk;

  // time step detection
  logic [63:0]            prev_time;
  logic                   prev_valid;
  logic [63:0]            time_delta;
  logic                   delta_ok;
  logic                   step_now;
  logic                   step_seen;

  // adders
  logic [64:0]            alu_a;
  logic [64:0]            alu_b;
  logic                   alu_carry;
  logic [64:0]            alu_sum;
  logic [31:0]            short_a;
  logic [31:0]            short_b;
  logic                   short_carry;
  logic [31:0]            short_sum;
  logic                   lead_now;
  logic                   fsm_step;
  logic                   fsm_run;
  logic                   now_time_we;
  logic                   gap_we;
  logic                   change_we;
  logic                   now_clk;
  logic                   change_clk;
  logic                   gap_clk;

  // divider
  logic                   div_start;
  logic                   div_admin;
  logic [31:0]            div_divisor;
  logic [63:0]            div_dividend;
  logic                   div_busy;
  logic                   div_rotate;
  logic                   div_done;
  logic [31:0]            div_next;

  // change request
  logic                   change_refused;
  logic                   change_accept;

  // tracker
  logic                   tracking;
  logic                   walk_en;
  logic                   event_valid;
  logic [OFFSET_W-1:0]    event_time;
  logic [7:0]             event_gates;
  logic                   event_hold;
  logic                   event_release;
  logic                   event_effect;
  logic [7:0]             event_index;
  logic [31:0]            event_remaining;
  logic                   event_list;
  logic                   apply;
  logic                   swap;
  logic                   hold_next;
  logic [7:0]             gates_now;
  logic [NUM_TC-1:0]      gate_fall;
  logic [NUM_TC-1:0]      open_always;
  logic [NUM_TC:0]        walker_list;

  // walker restart
  logic                   init;
  logic                   init_run;
  logic [NUM_TC:0]        init_mask;
  logic [7:0]             source_index;
  logic [OFFSET_W-1:0]    source_time;
  logic [31:0]            source_remaining;
  logic                   source_list;
  logic                   keep_event;
  logic                   event_stale;
  logic                   event_clear;

  // locate scan
  logic [8:0]             scan_read;
  logic [7:0]             scan_entry;
  logic [2:0]             scan_pipe;
  logic                   scan_found;
  logic [7:0]             scan_index;
  logic [7:0]             scan_gates;
  logic                   scan_hold;
  logic                   scan_issue;
  logic                   scan_arrive;
  logic [47:0]            oper_rdata;
  logic [32:0]            scan_diff;
  logic                   scan_hit;
  logic                   scan_hold_next;
  logic                   scan_effect;
  logic                   scan_effect_seen;
  logic                   scan_keep;

  // list copy
  logic [8:0]             copy_read;
  logic [7:0]             copy_write;
  logic [2:0]             copy_pipe;
  logic                   copy_issue;
  logic                   copy_arrive;
  logic                   copy_store;

  // window
  logic                   window_pending;
  logic [31:0]            window_held;
  logic [2:0]             window_pipe;
  logic                   window_write_ack;
  logic                   window_read_list;
  logic                   window_read_hi;
  logic                   window_go;
  logic                   window_sram_go;
  logic [47:0]            window_entry;
  logic [47:0]            window_rdata;
  logic                   window_held_we;
  logic                   held_clk;

  // list reads of the walkers
  logic                   issue_a;
  logic                   issue_b;
  logic [7:0]             issue_addr;
  logic                   read_a_ok;
  logic                   read_b_ok;
  logic [7:0]             list_a_addr;
  logic [7:0]             list_b_addr;

  // detect a time step against the previous sample
  assign time_delta = time_q - prev_time;
  assign delta_ok = ((time_delta[63:12] == '0) & (time_delta[11:0] <= STEP_HIGH))
                  | ((time_delta[63:12] == '1) & (time_delta[11:0] >= STEP_LOW));
  assign step_now = prev_valid & (~delta_ok | time_fall);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_time <= 64'd0;
      prev_valid <= 1'b0;
      step_seen <= 1'b0;
      gate_en_q <= 1'b0;
    end else begin
      prev_time <= time_q;
      prev_valid <= 1'b1;
      step_seen <= step_now;
      gate_en_q <= gate_en;
    end
  end

  // follow the time with the reference
  // The time's upper bits differ from the reference when it has just passed the next step, or when steps under
  // the limit have taken it below the reference. The flag tells the two apart, since those steps can add up. The
  // reference moves up only in the first case, and every offset moves down with it. A fall of more than half a
  // step below the reference counts as a time step, and like any step or a reset it sets the reference again, and
  // the restart derives the offsets again.
  assign ref_apart = time_q[63:LOW_W] != ref_high;
  assign ref_move = ref_apart & ~time_q[LOW_W-1] & ~time_below & prev_valid & ~step_seen;
  assign ref_jump = ref_apart & (~prev_valid | step_seen);
  assign time_fall = ref_apart & ~time_q[LOW_W-1] & time_below & ~step_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_high <= '0;
      time_below <= 1'b0;
    end else begin
      if (ref_move | ref_jump) begin
        ref_high <= time_q[63:LOW_W];
      end
      time_below <= ref_apart & ~ref_move & ~ref_jump;
    end
  end

  // place the time against the reference for the tracker and the guard band
  // The guard band subtracts unsigned, so its time and close offsets both carry the sign bit inverted.
  always_comb begin
    if (~ref_apart) begin
      time_top = 2'b00;
    end else if (time_q[LOW_W-1] | time_below) begin
      time_top = 2'b11;
    end else begin
      time_top = 2'b01;
    end
  end

  assign time_offset = {time_top, time_q[LOW_W-1:0]};
  assign guard_time = {{(64 - OFFSET_W){1'b0}}, ~time_offset[OFFSET_W-1], time_offset[OFFSET_W-2:0]};

  // Check that the reference moves by one step and that the tracker sees the exact time
  assert property (@(posedge clk) disable iff (!rst_n) ref_move && delta_ok |-> time_q[63:LOW_W] == ref_high + REF_W'(1))
    else $error("%m reference moved by other than one step");
  assert property (@(posedge clk) disable iff (!rst_n) tracking && delta_ok
                   |-> time_q - {ref_high, {LOW_W{1'b0}}} == {{(64 - OFFSET_W){time_offset[OFFSET_W-1]}}, time_offset})
    else $error("%m time offset differs from the time less the reference");

  // derive the change offset from the 64-bit change time in every cycle
  // The distance keeps its borrow, so that a change time far above the reference saturates high.
  assign change_lead = {1'b0, change_time[63:LOW_W]} - {1'b0, ref_high};
  assign change_offset = offset_of(change_lead, change_time[LOW_W-1:0]);

  assign extend_offset = {change_offset[OFFSET_W-1], change_offset} - (OFFSET_W + 1)'(oper_cycle_ext);

  // refuse a change without a list, while one is pending or while the list is copied
  // A cycle must also give the walkers 128 ns per entry, or the close times would fall behind.
  assign change_refused = ~gate_en | (admin_cycle_time < {16'd0, admin_list_len, 7'd0}) | (admin_list_len == 9'd0)
                        | (admin_list_len > 9'(GL_DEPTH)) | config_pending | list_copy;
  assign change_accept = config_change & ~change_refused;
  assign lead_now = (state == S_LEAD) | ((state == S_RUN) & change_accept & ~step_seen);

  // select the wide adder's operands
  always_comb begin
    alu_a = {1'b0, now_time};
    alu_b = 65'd0;
    alu_carry = 1'b0;
    if (lead_now) begin
      alu_a = {1'b0, time_q};
      alu_b = {33'd0, CHANGE_LEAD_NS};
    end else begin
      case (state)
        S_CHANGE_SUB: begin
          alu_b = ~{1'b0, admin_base};
          alu_carry = 1'b1;
        end
        S_CHANGE_GAP: begin
          alu_b = {1'b0, admin_base};
        end
        S_CHANGE_ADD: begin
          alu_b = {33'd0, gap};
        end
        S_STEP_SUB: begin
          alu_b = ~{1'b0, oper_base};
          alu_carry = 1'b1;
        end
        S_STEP_PHASE: begin
          alu_a = {1'b0, work_negative ? ~now_time : now_time};
          alu_b = {1'b0, oper_base};
        end
        S_LOCATE_TIME: begin
          alu_b = ~{33'd0, gap};
          alu_carry = 1'b1;
        end
        S_LOCATE_REM: begin
          alu_b = ~{1'b0, ref_high, {LOW_W{1'b0}}};
          alu_carry = 1'b1;
        end
        default: begin
          alu_a = {1'b0, now_time};
        end
      endcase
    end
  end

  assign alu_sum = alu_a + alu_b + {64'd0, alu_carry};

  // select the cycle adder's operands
  always_comb begin
    short_a = current_remaining;
    short_b = gap;
    short_carry = 1'b0;
    case (state)
      S_CHANGE_GAP: begin
        short_a = admin_cycle_time;
        short_b = ~gap;
        short_carry = 1'b1;
      end
      S_STEP_PHASE: begin
        short_a = oper_cycle_time;
        short_b = ~gap;
      end
      S_STEP_REST: begin
        short_a = oper_cycle_time;
        short_b = ~gap;
        short_carry = 1'b1;
      end
      default: begin
        short_a = current_remaining;
      end
    endcase
  end

  assign short_sum = short_a + short_b + {31'd0, short_carry};

  // divide by the cycle time of the list in question
  // Before the base time the divider takes the complement of the difference, which is its magnitude less one,
  // and the phase is then the cycle time less one less the remainder.
  // The dividend sits in now_time, which rotates by one bit in each divide step and so holds it again at the end.
  // The next state adds the base time back, since the time is needed later.
  assign div_start = ((state == S_CHANGE_SUB) & ~alu_sum[64]) | (state == S_STEP_SUB);
  assign div_dividend = ((state == S_STEP_SUB) & alu_sum[64]) ? ~alu_sum[63:0] : alu_sum[63:0];

  // choose the divisor from a flop, since the divide step's subtraction fills the cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_admin <= 1'b0;
    end else if (div_start) begin
      div_admin <= (state == S_CHANGE_SUB);
    end
  end

  assign div_divisor = div_admin ? admin_cycle_time : oper_cycle_time;

  // The partial remainder lives in the gap register, which is free from the start of a division to its end.
  gate_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(div_start),
    .dividend_bit(now_time[63]),
    .divisor(div_divisor),
    .remainder(gap),
    .busy(div_busy),
    .done(div_done),
    .next_remainder(div_next)
  );

  // sequence change computations and restarts
  assign fsm_step = step_seen & (running | config_pending);
  assign fsm_run = gate_en & ~fsm_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_RUN;
      config_pending <= 1'b0;
      computed <= 1'b0;
      work_negative <= 1'b0;
    end else if (~gate_en) begin
      state <= S_RUN;
      config_pending <= 1'b0;
      computed <= 1'b0;
    end else begin
      if (change_accept) begin
        config_pending <= 1'b1;
      end
      if (swap) begin
        config_pending <= 1'b0;
        computed <= 1'b0;
      end

      if (fsm_step) begin
        computed <= 1'b0;
        state <= running ? S_STEP_SUB : S_LEAD;
      end else begin
        case (state)
          S_RUN: begin
            if (change_accept) begin
              state <= step_seen ? S_LEAD : S_CHANGE_SUB;
            end else if (config_pending & ~computed) begin
              state <= S_LEAD;
            end
          end
          S_LEAD: begin
            state <= S_CHANGE_SUB;
          end
          S_CHANGE_SUB: begin
            state <= alu_sum[64] ? S_CHANGE_LIMIT : S_CHANGE_DIV;
          end
          S_CHANGE_DIV: begin
            if (div_done) begin
              state <= S_CHANGE_GAP;
            end
          end
          S_CHANGE_GAP: begin
            state <= S_CHANGE_ADD;
          end
          S_CHANGE_ADD: begin
            state <= S_CHANGE_LIMIT;
          end
          S_CHANGE_LIMIT: begin
            computed <= 1'b1;
            state <= S_CHECK;
          end
          S_CHECK: begin
            state <= S_INIT;
          end
          S_STEP_SUB: begin
            work_negative <= alu_sum[64];
            state <= S_STEP_DIV;
          end
          S_STEP_DIV: begin
            if (div_done) begin
              state <= S_STEP_PHASE;
            end
          end
          S_STEP_PHASE: begin
            state <= S_STEP_REST;
          end
          S_STEP_REST: begin
            state <= S_SCAN;
          end
          S_SCAN: begin
            if (scan_found) begin
              state <= S_LOCATE_TIME;
            end
          end
          S_LOCATE_TIME: begin
            state <= S_LOCATE_REM;
          end
          S_LOCATE_REM: begin
            state <= S_INIT;
          end
          default: begin
            state <= S_RUN;
          end
        endcase
      end
    end
  end

  // Open every gate below while the reset is low, so that a simulation that
  // starts with the reset already asserted still clocks each gated register
  // into its reset value.
  assign reset_open = !rst_n;

  // hold the computation's operands and results, each group on its own clock gate
  assign div_rotate = div_busy & ((state == S_CHANGE_DIV) | (state == S_STEP_DIV));
  assign now_time_we = gate_en & (fsm_step | lead_now | div_start | div_rotate | (state == S_CHANGE_GAP)
                     | (state == S_STEP_PHASE) | (state == S_LOCATE_TIME));
  assign gap_we = div_start | div_rotate
                | (fsm_run & ((state == S_CHANGE_GAP) | (state == S_STEP_PHASE)
                | (scan_arrive & (~scan_hit | (~scan_effect & scan_effect_seen)))));
  assign change_we = fsm_run & (((state == S_CHANGE_SUB) & alu_sum[64]) | (state == S_CHANGE_ADD));

  clock_gate u_now_gate (
    .clk(clk),
    .enable(reset_open || now_time_we),
    .scan_en(scan_en),
    .gated_clk(now_clk)
  );

  clock_gate u_gap_gate (
    .clk(clk),
    .enable(reset_open || gap_we),
    .scan_en(scan_en),
    .gated_clk(gap_clk)
  );

  clock_gate u_change_gate (
    .clk(clk),
    .enable(reset_open || change_we),
    .scan_en(scan_en),
    .gated_clk(change_clk)
  );

  always_ff @(posedge now_clk or negedge rst_n) begin
    if (!rst_n) begin
      now_time <= 64'd0;
    end else begin
      if (fsm_step) begin
        now_time <= time_q;
      end else if (div_start) begin
        now_time <= div_dividend;
      end else if (div_rotate) begin
        now_time <= {now_time[62:0], now_time[63]};
      end else begin
        now_time <= alu_sum[63:0];
      end
    end
  end

  always_ff @(posedge gap_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 32'd0;
    end else if (div_start) begin
      gap <= 32'd0;
    end else if (div_rotate) begin
      gap <= div_next;
    end else if (state == S_CHANGE_GAP) begin
      gap <= (gap == 32'd0) ? 32'd0 : short_sum;
    end else if (state == S_STEP_PHASE) begin
      gap <= work_negative ? short_sum : gap;
    end else if (~scan_hit) begin
      gap <= scan_diff[31:0];
    end else begin
      gap <= current_start_low[31:0];
    end
  end

  always_ff @(posedge change_clk or negedge rst_n) begin
    if (!rst_n) begin
      change_time <= 64'd0;
    end else begin
      change_time <= (state == S_CHANGE_SUB) ? admin_base : alu_sum[63:0];
    end
  end

  // find the entry that holds the current time, one read per cycle
  assign scan_issue = (state == S_SCAN) & ~scan_found & (scan_read < oper_list_len) & ~step_seen;
  assign scan_arrive = scan_pipe[2] & (state == S_SCAN) & ~scan_found;
  assign oper_rdata = oper_list ? glb_rdata : gla_rdata;
  assign scan_diff = {1'b0, gap} - {1'b0, oper_rdata[31:0]};
  assign scan_hit = (({1'b0, scan_entry} + 9'd1) == oper_list_len) | scan_diff[32];
  assign scan_effect = oper_rdata[31:0] != 32'd0;
  assign scan_keep = scan_arrive & scan_effect & ~scan_hit;

  always_comb begin
    scan_hold_next = scan_hold;
    if (oper_rdata[43:40] == OP_SET_HOLD) begin
      scan_hold_next = 1'b1;
    end else if (oper_rdata[43:40] == OP_SET_RELEASE) begin
      scan_hold_next = 1'b0;
    end
  end

  // start from the gates and hold in force, which a list without an entry of nonzero interval keeps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_read <= 9'd0;
      scan_entry <= 8'd0;
      scan_pipe <= 3'd0;
      scan_found <= 1'b0;
      scan_index <= 8'd0;
      scan_gates <= 8'd0;
      scan_hold <= 1'b0;
      scan_effect_seen <= 1'b0;
    end else begin
      scan_pipe <= {scan_pipe[1:0], scan_issue};
      if (state != S_SCAN) begin
        scan_read <= 9'd0;
        scan_entry <= 8'd0;
        scan_found <= 1'b0;
        scan_gates <= gates_now;
        scan_hold <= mac_hold;
        scan_effect_seen <= 1'b0;
      end else begin
        if (scan_issue) begin
          scan_read <= scan_read + 9'd1;
        end
        if (scan_arrive) begin
          scan_entry <= scan_entry + 8'd1;
          if (scan_hit) begin
            scan_found <= 1'b1;
          end
          if (scan_effect) begin
            scan_gates <= oper_rdata[39:32];
            scan_hold <= scan_hold_next;
          end
          if (scan_effect | (scan_hit & ~scan_effect_seen)) begin
            scan_index <= scan_entry;
          end
          if (scan_keep) begin
            scan_effect_seen <= 1'b1;
          end
        end
      end
    end
  end

  // apply the next gate event once time reaches it
  // The tracker takes no event from the cycle in which a stepped time arrives until the walkers restart, because
  // the waiting event was found for the time before the step and the restart places the gates again.
  assign tracking = gate_en & ~step_seen & ~event_stale & ~swap_fix
                  & ((state == S_RUN) | (state == S_LEAD) | (state == S_CHANGE_SUB) | (state == S_CHANGE_DIV)
                  | (state == S_CHANGE_GAP) | (state == S_CHANGE_ADD) | (state == S_CHANGE_LIMIT));
  assign walk_en = gate_en & ~step_seen & (state == S_RUN) & ~(config_pending & ~computed);
  assign apply = event_valid & tracking & ~step_now & ($signed(time_offset) >= $signed(event_time));
  assign swap = apply & (event_list != oper_list);
  assign gate_fall = apply & event_effect ? gate_state & ~event_gates[NUM_TC-1:0] : '0;

  always_comb begin
    hold_next = mac_hold;
    if (event_hold) begin
      hold_next = 1'b1;
    end else if (event_release | swap) begin
      hold_next = 1'b0;
    end
  end

  // keep all eight gate bits for the readback
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gates_now <= 8'hFF;
      mac_hold <= 1'b0;
    end else if (~gate_en) begin
      gates_now <= 8'hFF;
      mac_hold <= 1'b0;
    end else if (state == S_LOCATE_TIME) begin
      gates_now <= scan_gates;
      mac_hold <= scan_hold;
    end else if (apply) begin
      gates_now <= event_effect ? event_gates : gates_now;
      mac_hold <= hold_next;
    end else if (~running) begin
      gates_now <= admin_gate_states;
      mac_hold <= 1'b0;
    end
  end

  assign gate_state = gates_now[NUM_TC-1:0];

  // keep the applied entry as the restart point
  assign current_we = apply | (state == S_LOCATE_TIME);
  assign current_remaining_we = apply | (state == S_LOCATE_REM);

  // lend the current entry's remaining time and start to the restart until it writes them
  // A restart keeps the time left in the cycle in the remaining time and the gap before the last entry with an
  // effect in the start's low bits. No event is applied and no walker starts before it writes both.
  assign rest_we = fsm_run & (state == S_STEP_REST);
  assign current_start_we = current_remaining_we | scan_keep;

  clock_gate u_current_gate (
    .clk(clk),
    .enable(reset_open || current_we),
    .scan_en(scan_en),
    .gated_clk(current_clk)
  );

  clock_gate u_current_remaining_gate (
    .clk(clk),
    .enable(reset_open || current_remaining_we || rest_we),
    .scan_en(scan_en),
    .gated_clk(current_remaining_clk)
  );

  clock_gate u_current_start_gate (
    .clk(clk),
    .enable(reset_open || current_start_we),
    .scan_en(scan_en),
    .gated_clk(current_start_clk)
  );

  clock_gate u_current_top_gate (
    .clk(clk),
    .enable(reset_open || current_remaining_we || ref_move),
    .scan_en(scan_en),
    .gated_clk(current_top_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_index <= 8'd0;
      current_list <= 1'b0;
    end else if (state == S_LOCATE_TIME) begin
      current_index <= scan_index;
      current_list <= oper_list;
    end else begin
      current_index <= event_index;
      current_list <= event_list;
    end
  end

  // take the located entry's start as an offset, from the 64-bit start less the reference
  assign current_start_next = (state == S_LOCATE_REM) ? offset_of(alu_sum[64:LOW_W], alu_sum[LOW_W-1:0]) : event_time;

  always_ff @(posedge current_remaining_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_remaining <= 32'd0;
    end else if ((state == S_STEP_REST) | (state == S_LOCATE_REM)) begin
      current_remaining <= short_sum;
    end else begin
      current_remaining <= event_remaining;
    end
  end

  always_ff @(posedge current_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_start_low <= '0;
    end else if (scan_keep) begin
      current_start_low <= {{(LOW_W - 32){1'b0}}, gap};
    end else begin
      current_start_low <= current_start_next[LOW_W-1:0];
    end
  end

  assign current_top_next = current_remaining_we ? current_start_next[OFFSET_W-1:LOW_W] : current_start_top;

  always_ff @(posedge current_top_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_start_top <= 2'b00;
    end else if (ref_move) begin
      current_start_top <= moved_top(current_top_next);
    end else begin
      current_start_top <= current_top_next;
    end
  end

  assign current_start = {current_start_top, current_start_low};

  // swap the lists at the change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      oper_list <= 1'b0;
      swap_fix <= 1'b0;
    end else begin
      swap_fix <= swap;
      if (~gate_en) begin
        running <= 1'b0;
      end else if (swap) begin
        running <= 1'b1;
        oper_list <= event_list;
      end
    end
  end

  clock_gate u_oper_gate (
    .clk(clk),
    .enable(reset_open || swap),
    .scan_en(scan_en),
    .gated_clk(oper_clk)
  );

  always_ff @(posedge oper_clk or negedge rst_n) begin
    if (!rst_n) begin
      oper_list_len <= 9'd0;
      oper_cycle_time <= 32'd0;
      oper_cycle_ext <= 32'd0;
      oper_base <= 64'd0;
    end else begin
      oper_list_len <= admin_list_len;
      oper_cycle_time <= admin_cycle_time;
      oper_cycle_ext <= admin_cycle_ext;
      oper_base <= admin_base;
    end
  end

  // restart walkers on a disable, after a computation, and those left behind by a swap
  always_comb begin
    init = 1'b0;
    init_run = 1'b1;
    init_mask = '1;
    if (gate_en_q & ~gate_en) begin
      init = 1'b1;
      init_run = 1'b0;
    end else if (state == S_INIT) begin
      init = 1'b1;
    end else if (swap_fix) begin
      init = 1'b1;
      for (int w = 0; w < NUM_TC; w++) begin
        init_mask[w] = walker_list[w] != oper_list;
      end
      init_mask[NUM_TC] = 1'b0;
    end else if (reinit) begin
      init = 1'b1;
    end
  end

  // restart walkers that wait at a change time out of range once the reference has moved
  // With no list running they all start at the change time, so they have nothing to lose.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reinit <= 1'b0;
    end else begin
      reinit <= ref_move & gate_en & ~running & config_pending & computed & (change_offset == OFFSET_MAX);
    end
  end

  // start the walkers at the next event when the change can't cut the current entry before it
  // A waiting cycle start may fall under the cycle extension, so the walkers then start at the current entry.
  assign keep_event = (state == S_INIT) & running & ~event_stale & event_valid & event_clear
                    & ($signed(event_time) < $signed(change_offset));

  always_comb begin
    if (keep_event) begin
      source_index = event_index;
      source_time = event_time;
      source_remaining = event_remaining;
      source_list = event_list;
    end else if (running) begin
      source_index = current_index;
      source_time = current_start;
      source_remaining = current_remaining;
      source_list = current_list;
    end else begin
      source_index = 8'd0;
      source_time = change_offset;
      source_remaining = admin_cycle_time;
      source_list = ~oper_list;
    end
  end

  // distrust the waiting event after a time step until the walkers restart
  // The check state holds the event still and finds whether a waiting cycle start is one that the extension skips.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_stale <= 1'b0;
      event_clear <= 1'b0;
    end else begin
      if (step_seen) begin
        event_stale <= 1'b1;
      end else if (init) begin
        event_stale <= 1'b0;
      end
      if (state == S_CHECK) begin
        event_clear <= event_valid & ((event_remaining != oper_cycle_time)
                     | ($signed(extend_offset) >= $signed({event_time[OFFSET_W-1], event_time})));
      end
    end
  end

  gate_walkers #(
    .OFFSET_W(OFFSET_W)
  ) u_walkers (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .walk_en(walk_en),
    .tracker_en(tracking),
    .read_a_ok(read_a_ok),
    .read_b_ok(read_b_ok),
    .issue_a(issue_a),
    .issue_b(issue_b),
    .issue_addr(issue_addr),
    .gla_rdata(gla_rdata[43:0]),
    .glb_rdata(glb_rdata[43:0]),
    .oper_list(oper_list),
    .oper_list_len(oper_list_len),
    .oper_cycle_time(oper_cycle_time),
    .admin_list_len(admin_list_len),
    .admin_cycle_time(admin_cycle_time),
    .cross_en(computed),
    .change_offset(change_offset),
    .extend_offset(extend_offset),
    .ref_move(ref_move),
    .init(init),
    .init_run(init_run),
    .init_applied(running),
    .init_keep_event(keep_event),
    .init_mask(init_mask),
    .source_index(source_index),
    .source_time(source_time),
    .source_remaining(source_remaining),
    .source_list(source_list),
    .gate_state(gate_state),
    .gate_fall(gate_fall),
    .event_take(apply),
    .event_valid(event_valid),
    .event_time(event_time),
    .event_gates(event_gates),
    .event_hold(event_hold),
    .event_release(event_release),
    .event_effect(event_effect),
    .event_index(event_index),
    .event_remaining(event_remaining),
    .event_list(event_list),
    .close_offset(close_offset),
    .open_always(open_always),
    .walker_list(walker_list)
  );

  // copy the new operational list into the other memory in idle read cycles
  // The write is issued a cycle ahead of the entry's arrival, so that the memory takes the entry from the read
  // capture register in the cycle in which it arrives.
  assign copy_issue = list_copy & ~copy_read[8] & ~scan_issue & ~(oper_list ? issue_b : issue_a);
  assign copy_store = copy_pipe[1];
  assign copy_arrive = copy_pipe[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_copy <= 1'b0;
      copy_read <= 9'd0;
      copy_write <= 8'd0;
      copy_pipe <= 3'd0;
    end else begin
      copy_pipe <= {copy_pipe[1:0], copy_issue};
      if (swap) begin
        list_copy <= 1'b1;
        copy_read <= 9'd0;
        copy_write <= 8'd0;
      end else begin
        if (copy_issue) begin
          copy_read <= copy_read + 9'd1;
        end
        if (copy_store) begin
          copy_write <= copy_write + 8'd1;
        end
        if (copy_arrive & (copy_write == 8'(GL_DEPTH))) begin
          list_copy <= 1'b0;
        end
      end
    end
  end

  // hold a window access until the memory is free
  // The port's entry register holds the access fields from the request until the answer.
  assign window_go = window_pending & ~list_copy;
  assign window_sram_go = window_go & (~gl_we | (gl_hi & ~config_pending));
  assign window_entry = {4'd0, gl_wdata[11:8], gl_wdata[7:0], window_held};
  assign window_rdata = window_read_list ? glb_rdata : gla_rdata;

  // keep the low half of an entry until its high half is written
  assign window_held_we = window_go & gl_we & ~gl_hi & ~config_pending;

  clock_gate u_held_gate (
    .clk(clk),
    .enable(reset_open || window_held_we),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_held <= 32'd0;
    end else begin
      window_held <= gl_wdata;
    end
  end

  // answer the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_pipe <= 3'd0;
      window_read_list <= 1'b0;
      window_read_hi <= 1'b0;
      window_write_ack <= 1'b0;
      gl_err <= 1'b0;
    end else begin
      window_write_ack <= 1'b0;
      gl_err <= 1'b0;
      window_pipe <= {window_pipe[1:0], window_go & ~gl_we};
      if (gl_req) begin
        window_pending <= 1'b1;
      end else if (window_go) begin
        window_pending <= 1'b0;
      end

      if (window_go & gl_we) begin
        window_write_ack <= 1'b1;
        gl_err <= config_pending;
      end

      if (window_go & ~gl_we) begin
        window_read_list <= ~oper_list;
        window_read_hi <= gl_hi;
      end
    end
  end

  // answer a read straight from the memory's output register in the cycle in which it holds the data
  assign gl_ack = window_write_ack | window_pipe[2];
  assign gl_rdata = window_read_hi ? {16'd0, window_rdata[47:32]} : window_rdata[31:0];

  // drive the list memories from registers
  assign read_a_ok = ~oper_list | ~(window_sram_go | copy_store);
  assign read_b_ok = oper_list | ~(window_sram_go | copy_store);

  always_comb begin
    if (scan_issue & ~oper_list) begin
      list_a_addr = scan_read[7:0];
    end else if (issue_a) begin
      list_a_addr = issue_addr;
    end else if (copy_issue & ~oper_list) begin
      list_a_addr = copy_read[7:0];
    end else if (copy_store & oper_list) begin
      list_a_addr = copy_write;
    end else begin
      list_a_addr = gl_index & {8{window_pending}};
    end
    if (scan_issue & oper_list) begin
      list_b_addr = scan_read[7:0];
    end else if (issue_b) begin
      list_b_addr = issue_addr;
    end else if (copy_issue & oper_list) begin
      list_b_addr = copy_read[7:0];
    end else if (copy_store & ~oper_list) begin
      list_b_addr = copy_write;
    end else begin
      list_b_addr = gl_index & {8{window_pending}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gla_en <= 1'b0;
      gla_we <= 1'b0;
      gla_addr <= 8'd0;
      glb_en <= 1'b0;
      glb_we <= 1'b0;
      glb_addr <= 8'd0;
    end else begin
      gla_en <= (scan_issue & ~oper_list) | issue_a | (copy_issue & ~oper_list) | (copy_store & oper_list)
              | (window_sram_go & oper_list);
      gla_we <= (copy_store & oper_list) | (window_sram_go & oper_list & gl_we);
      gla_addr <= list_a_addr;
      glb_en <= (scan_issue & oper_list) | issue_b | (copy_issue & oper_list) | (copy_store & ~oper_list)
              | (window_sram_go & ~oper_list);
      glb_we <= (copy_store & ~oper_list) | (window_sram_go & ~oper_list & gl_we);
      glb_addr <= list_b_addr;
    end
  end

  // drive the write data from registers that hold it through the write cycle
  // Only the administrative list is ever written, so both memories share one data bus. A window write finds the
  // held interval and the port's entry register unchanged in the cycle after it is issued.
  assign gla_wdata = copy_arrive ? oper_rdata : window_entry;
  assign glb_wdata = gla_wdata;

  // keep restart one cycle past the walker restart
  // The transmit selection registers its guard band check from close_ns and open_forever, so in the first cycle
  // after the restart it still sees the values from before it, which a time step has made wrong.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_settle <= 1'b0;
    end else begin
      init_settle <= gate_en & (state == S_INIT);
    end
  end

  // hand the close offsets to the guard band with the same bias as its time
  always_comb begin
    for (int q = 0; q < NUM_TC; q++) begin
      close_ns[q] = {{(64 - OFFSET_W){1'b0}}, ~close_offset[q][OFFSET_W-1], close_offset[q][OFFSET_W-2:0]};
    end
  end

  // report the engine's state
  assign restart = gate_en & (step_seen | (state != S_RUN) | init_settle | (config_pending & ~computed));
  assign open_forever = ~gate_en ? '1 : (~running & ~config_pending) ? gate_state : open_always;
  assign oper_gate_states = gates_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_error <= 1'b0;
    end else begin
      cfg_error <= config_change & change_refused;
    end
  end

endmodule
