// Gate list walkers
module gate_walkers
  import tsn_pkg::*;
#(
  parameter int OFFSET_W = 36
)
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // issue permission
  input  logic                     walk_en,
  input  logic                     tracker_en,
  input  logic                     read_a_ok,
  input  logic                     read_b_ok,

  // list reads
  output logic                     issue_a,
  output logic                     issue_b,
  output logic [7:0]               issue_addr,
  input  logic [43:0]              gla_rdata,
  input  logic [43:0]              glb_rdata,

  // list settings
  input  logic                     oper_list,
  input  logic [8:0]               oper_list_len,
  input  logic [31:0]              oper_cycle_time,
  input  logic [8:0]               admin_list_len,
  input  logic [31:0]              admin_cycle_time,
  input  logic                     cross_en,
  input  logic [OFFSET_W-1:0]      change_offset,
  input  logic [OFFSET_W:0]        extend_offset,

  // reference move
  input  logic                     ref_move,

  // walker restart
  input  logic                     init,
  input  logic                     init_run,
  input  logic                     init_applied,
  input  logic                     init_keep_event,
  input  logic [NUM_TC:0]          init_mask,
  input  logic [7:0]               source_index,
  input  logic [OFFSET_W-1:0]      source_time,
  input  logic [31:0]              source_remaining,
  input  logic                     source_list,
  input  logic [NUM_TC-1:0]        gate_state,
  input  logic [NUM_TC-1:0]        gate_fall,

  // next gate event
  input  logic                     event_take,
  output logic                     event_valid,
  output logic [OFFSET_W-1:0]      event_time,
  output logic [7:0]               event_gates,
  output logic                     event_hold,
  output logic                     event_release,
  output logic                     event_effect,
  output logic [7:0]               event_index,
  output logic [31:0]              event_remaining,
  output logic                     event_list,

  // lookahead results
  output logic [NUM_TC-1:0][OFFSET_W-1:0] close_offset,
  output logic [NUM_TC-1:0]        open_always,
  output logic [NUM_TC:0]          walker_list
);

  localparam int NW = NUM_TC + 1;
  localparam int WW = $clog2(NW);
  localparam logic [WW-1:0] TRACKER = WW'(NUM_TC);
  localparam int LOW_W = OFFSET_W - 2;
  localparam logic [OFFSET_W-1:0] OFFSET_MAX = {1'b0, {(OFFSET_W - 1){1'b1}}};

  // The tracker may hold six events ahead of the time. An entry issued when an event is applied fills its own
  // event 6 cycles later, so six keep the events of entries of 8 ns in time.
  localparam int EVENTS = 6;

  // move an offset down by one reference step, leaving the long past where it is
  function automatic logic [1:0] moved_top(input logic [1:0] top);
    return (top == 2'b10) ? 2'b10 : top - 2'b01;
  endfunction

  // walker state
  logic [OFFSET_W-1:0]   position [NW];
  logic [31:0]           remaining [NW];
  logic [7:0]            index [NW];
  logic [NW-1:0]         active;
  logic                  reset_open;
  logic [NUM_TC-1:0]     busy;
  logic [NW-1:0]         beyond;
  logic [NUM_TC-1:0]     parked;
  logic [NUM_TC-1:0]     seek_close;
  logic [NUM_TC-1:0]     found;
  logic [NUM_TC-1:0]     second_found;
  logic [NUM_TC-1:0]     second_forever;
  logic [NUM_TC-1:0]     wrapped;
  logic [NUM_TC-1:0]     fall_pending;
  logic [NUM_TC-1:0]     fall_merged;
  logic [NUM_TC-1:0]     fall_now;
  logic [NUM_TC-1:0]     fall_seen;
  logic [NUM_TC-1:0]     fall_direct;
  logic [QW-1:0]         turn;

  // issue stage
  logic [NW-1:0]         readable;
  logic [NUM_TC-1:0]     shift_ready;
  logic [NUM_TC-1:0]     step_ready;
  logic                  tracker_ready;
  logic                  tracker_room;
  logic [2:0]            tracker_flight;
  logic                  tracker_oper;
  logic [8:0]            tracker_length;
  logic [31:0]           tracker_cycle_time;
  logic [7:0]            tracker_address;
  logic [7:0]            tracker_after;
  logic [7:0]            tracker_next_read;
  logic                  go;
  logic [WW-1:0]         go_id;
  logic                  go_shift;
  logic                  go_list;
  logic [7:0]            go_index;
  logic                  b_list;
  logic [OFFSET_W-1:0]   c_position;
  logic [OFFSET_W-1:0]   c_start;
  logic [OFFSET_W-1:0]   w_start;
  logic [QW:0]           turn_sum;

  // pipeline, one stage per cycle after issue
  logic                  a_valid;
  logic [WW-1:0]         a_id;
  logic                  a_shift;
  logic [7:0]            a_index;
  logic                  b_valid;
  logic [WW-1:0]         b_id;
  logic                  b_shift;
  logic [7:0]            b_index;
  logic                  c_valid;
  logic [WW-1:0]         c_id;
  logic                  c_shift;
  logic [31:0]           c_remaining;
  logic                  c_list;
  logic                  c_last;
  logic                  c_follow;
  logic                  w_valid;
  logic [WW-1:0]         w_id;
  logic                  w_shift;
  logic                  w_last;
  logic [OFFSET_W:0]     w_end;
  logic [31:0]           w_remaining;
  logic [31:0]           w_next_remaining;
  logic [7:0]            w_index;
  logic [7:0]            w_next_index;
  logic                  w_list;
  logic                  w_at_end;
  logic                  w_effect;
  logic [7:0]            w_gates;
  logic                  w_hold;
  logic                  w_release;

  // tracker entries in the datapath
  logic                  a_tracker;
  logic                  b_tracker;
  logic                  c_tracker;
  logic                  w_tracker;
  logic                  tracker_squash;
  logic [31:0]           follow_remaining;

  // stage c inputs
  logic                  b_oper;
  logic [8:0]            b_length;

  // stage c inputs
  logic [43:0]           entry;
  logic [31:0]           interval;
  logic                  entry_at_end;
  logic [OFFSET_W:0]     interval_end;
  logic [OFFSET_W:0]     cycle_end;

  // write-back
  logic                  in_old_list;
  logic                  crossing;
  logic                  boundary;
  logic                  forever_ok;
  logic [OFFSET_W:0]     next_position;
  logic                  out_of_range;
  logic                  hold_step;
  logic                  tracker_step;
  logic [31:0]           next_remaining;
  logic [7:0]            next_index;
  logic                  next_list;
  logic                  w_queue;
  logic [QW-1:0]         w_queue_id;
  logic                  open_here;
  logic [NUM_TC-1:0]     queue_gates;
  logic                  resync;
  logic                  advance;
  logic                  close_write;
  logic                  close_at_start;
  logic [OFFSET_W-1:0]   position_bus;
  logic [31:0]           remaining_bus;
  logic [7:0]            index_bus;
  logic                  list_bus;
  logic [OFFSET_W-1:0]   close_bus;
  logic [NW-1:0]         position_we;
  logic [NUM_TC-1:0]     close_we;
  logic                  event_fill;
  logic [NUM_TC-1:0]     shift_lost;
  logic [NW-1:0]         position_clk;
  logic [NW-1:0]         position_top_clk;
  logic [NUM_TC-1:0]     close_clk;
  logic [NUM_TC-1:0]     close_top_clk;
  logic                  tracker_replay;
  logic                  cycle_without_effect;

  // waiting events, entry 0 applied first
  logic [EVENTS-1:0]     waiting;
  logic [EVENTS-1:0]     waiting_shift;
  logic [EVENTS-1:0]     waiting_fill;
  logic [EVENTS-1:0]     waiting_above;
  logic [EVENTS-1:0]     waiting_below;
  logic [LOW_W-1:0]      waiting_low [EVENTS];
  logic [1:0]            waiting_top [EVENTS];
  logic [7:0]            waiting_gates [EVENTS];
  logic [EVENTS-1:0]     waiting_hold;
  logic [EVENTS-1:0]     waiting_release;
  logic [EVENTS-1:0]     waiting_effect;
  logic [7:0]            waiting_index [EVENTS];
  logic [31:0]           waiting_remaining [EVENTS];
  logic [EVENTS-1:0]     waiting_list;

  // find the tracker's entries in the datapath
  assign a_tracker = a_valid & (a_id == TRACKER);
  assign b_tracker = b_valid & (b_id == TRACKER);
  assign c_tracker = c_valid & (c_id == TRACKER);
  assign w_tracker = w_valid & (w_id == TRACKER);

  // count the tracker's entries in the datapath
  // A squash or a restart leaves none, because the entry in w moves on and every younger one is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_flight <= 3'd0;
    end else if (init | tracker_squash) begin
      tracker_flight <= 3'd0;
    end else begin
      tracker_flight <= tracker_flight - 3'(w_tracker) + 3'(tracker_ready);
    end
  end

  // leave an event entry for every tracker entry in the datapath
  // The count is a register of its own to keep the list address path short. The waiting entries fill from
  // entry 0 up, so one bit of them tells whether the count leaves one free.
  always_comb begin
    tracker_room = 1'b0;
    for (int n = 0; n < EVENTS; n++) begin
      if (tracker_flight == 3'(n)) begin
        tracker_room = ~waiting[EVENTS-1-n];
      end
    end
  end

  // pick a walker: tracker first, then gate-fall shifts, then steps in turn
  always_comb begin
    for (int w = 0; w < NW; w++) begin
      readable[w] = walker_list[w] ? read_b_ok : read_a_ok;
    end
    tracker_ready = active[NUM_TC] & tracker_room & ~beyond[NUM_TC] & tracker_en & readable[NUM_TC];
    shift_ready = fall_pending & ~busy & {NUM_TC{walk_en}};
    step_ready = active[NUM_TC-1:0] & ~busy & ~beyond[NUM_TC-1:0] & ~parked & ~fall_pending
               & readable[NUM_TC-1:0] & {NUM_TC{walk_en}};
    go = 1'b0;
    go_id = TRACKER;
    go_shift = 1'b0;
    turn_sum = '0;
    if (tracker_ready) begin
      go = 1'b1;
    end else if (|shift_ready) begin
      go = 1'b1;
      go_shift = 1'b1;
      for (int q = NUM_TC - 1; q >= 0; q--) begin
        if (shift_ready[q]) begin
          go_id = WW'(q);
        end
      end
    end else if (|step_ready) begin
      go = 1'b1;
      for (int k = NUM_TC - 1; k >= 0; k--) begin
        turn_sum = {1'b0, turn} + (QW + 1)'(k);
        if (turn_sum >= (QW + 1)'(NUM_TC)) begin
          turn_sum = turn_sum - (QW + 1)'(NUM_TC);
        end
        if (step_ready[turn_sum[QW-1:0]]) begin
          go_id = WW'(turn_sum[QW-1:0]);
        end
      end
    end
    go = go & ~init;
  end

  // read the tracker's next entry ahead of its last one
  // With a tracker entry in the datapath, the index register may still be written, so the read takes the index
  // after the last issue. It is wrong when that entry ends its cycle early, crosses or is held, and w then
  // squashes every younger entry.
  assign tracker_oper = walker_list[NUM_TC] == oper_list;
  assign tracker_length = tracker_oper ? oper_list_len : admin_list_len;
  assign tracker_cycle_time = tracker_oper ? oper_cycle_time : admin_cycle_time;
  assign tracker_address = (tracker_flight != 3'd0) ? tracker_next_read : index[NUM_TC];
  assign tracker_after = (({1'b0, tracker_address} + 9'd1) == tracker_length) ? 8'd0 : tracker_address + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_next_read <= 8'd0;
    end else if (tracker_ready) begin
      tracker_next_read <= tracker_after;
    end
  end

  // start a tracker entry where the entry in w ends
  assign follow_remaining = w_at_end ? tracker_cycle_time : w_next_remaining;

  // read the chosen walkers' state where each stage needs it
  // A queue walker's registers do not change while its step is in the datapath, so no stage carries them. The
  // tracker's entries follow each other, so its index travels with the entry, and stage c takes the start and
  // remaining time from stage w when that holds the tracker's previous entry. Stage w finds the tracker's
  // registers written by the previous entry.
  always_comb begin
    go_index = tracker_address;
    go_list = walker_list[NUM_TC];
    b_list = 1'b0;
    c_remaining = 32'd0;
    c_list = 1'b0;
    c_position = '0;
    w_start = '0;
    w_remaining = 32'd0;
    w_index = 8'd0;
    w_list = 1'b0;
    for (int q = 0; q < NUM_TC; q++) begin
      if (go_id == WW'(q)) begin
        go_index = index[q];
        go_list = walker_list[q];
      end
    end
    for (int w = 0; w < NW; w++) begin
      if (b_id == WW'(w)) begin
        b_list = walker_list[w];
      end
      if (c_id == WW'(w)) begin
        c_position = position[w];
        c_remaining = remaining[w];
        c_list = walker_list[w];
      end
      if (w_id == WW'(w)) begin
        w_start = position[w];
        w_remaining = remaining[w];
        w_index = index[w];
        w_list = walker_list[w];
      end
    end
    if (c_follow) begin
      c_position = w_end[OFFSET_W-1:0];
      c_remaining = follow_remaining;
    end
  end

  assign issue_a = go & ~go_shift & ~go_list;
  assign issue_b = go & ~go_shift & go_list;
  assign issue_addr = go_index;

  // advance the turn past the walker that stepped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (go & ~go_shift & (go_id != TRACKER)) begin
      if (go_id == WW'(NUM_TC - 1)) begin
        turn <= '0;
      end else begin
        turn <= go_id[QW-1:0] + QW'(1);
      end
    end
  end

  // carry the walker and its index through the list read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_id <= '0;
      a_shift <= 1'b0;
      a_index <= 8'd0;
      b_valid <= 1'b0;
      b_id <= '0;
      b_shift <= 1'b0;
      b_index <= 8'd0;
    end else begin
      a_valid <= go & ~(tracker_squash & (go_id == TRACKER));
      a_id <= go_id;
      a_shift <= go_shift;
      a_index <= go_index;
      b_valid <= a_valid & ~init & ~(tracker_squash & a_tracker);
      b_id <= a_id;
      b_shift <= a_shift;
      b_index <= a_index;
    end
  end

  // select the settings of the walker's list
  assign b_oper = b_list == oper_list;
  assign b_length = b_oper ? oper_list_len : admin_list_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_id <= '0;
      c_shift <= 1'b0;
      c_last <= 1'b0;
      c_follow <= 1'b0;
    end else begin
      c_valid <= b_valid & ~init & ~(tracker_squash & b_tracker);
      c_id <= b_id;
      c_shift <= b_shift;
      c_last <= ({1'b0, b_index} + 9'd1) == b_length;
      c_follow <= b_tracker & c_tracker;
    end
  end

  // cut the entry at the cycle end and add it to the walker's position
  // Both sums are formed beside the compare, which then only selects one.
  assign entry = c_list ? glb_rdata : gla_rdata;
  assign interval = entry[31:0];
  assign entry_at_end = c_last | (interval >= c_remaining);
  assign c_start = ref_move ? {moved_top(c_position[OFFSET_W-1:LOW_W]), c_position[LOW_W-1:0]} : c_position;
  assign interval_end = {c_start[OFFSET_W-1], c_start} + (OFFSET_W + 1)'(interval);
  assign cycle_end = {c_start[OFFSET_W-1], c_start} + (OFFSET_W + 1)'(c_remaining);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_id <= '0;
      w_shift <= 1'b0;
      w_last <= 1'b0;
      w_end <= '0;
      w_next_remaining <= 32'd0;
      w_at_end <= 1'b0;
      w_effect <= 1'b0;
      w_gates <= 8'd0;
      w_hold <= 1'b0;
      w_release <= 1'b0;
    end else begin
      w_valid <= c_valid & ~init & ~(tracker_squash & c_tracker);
      w_id <= c_id;
      w_shift <= c_shift;
      w_last <= c_last;
      w_end <= entry_at_end ? cycle_end : interval_end;
      w_next_remaining <= c_remaining - interval;
      w_at_end <= entry_at_end;
      w_effect <= interval != 32'd0;
      w_gates <= entry[39:32];
      w_hold <= entry[43:40] == OP_SET_HOLD;
      w_release <= entry[43:40] == OP_SET_RELEASE;
    end
  end

  assign w_next_index = w_at_end ? 8'd0 : w_index + 8'd1;

  // cut or extend the old list at the change time
  assign in_old_list = cross_en & (w_list == oper_list);
  assign crossing = in_old_list & (($signed({change_offset[OFFSET_W-1], change_offset}) <= $signed(w_end))
                  | (w_at_end & ($signed(w_end) > $signed(extend_offset))));
  assign boundary = w_at_end | crossing;
  assign forever_ok = ~crossing & ~in_old_list;
  assign next_position = crossing ? {change_offset[OFFSET_W-1], change_offset} : w_end;

  // hold a step that would leave the offset range, and every list step in the cycle in which the reference moves
  // A held walker keeps its state and reads the same entry again, after the next move for an out-of-range step.
  assign out_of_range = $signed(next_position) >= $signed({1'b0, OFFSET_MAX});
  assign hold_step = w_valid & ~w_shift & (ref_move | out_of_range);
  assign tracker_step = w_tracker & ~init;
  assign next_list = crossing ? ~oper_list : w_list;
  assign next_index = crossing ? 8'd0 : w_next_index;
  always_comb begin
    if (crossing) begin
      next_remaining = admin_cycle_time;
    end else if (w_at_end) begin
      next_remaining = (w_list == oper_list) ? oper_cycle_time : admin_cycle_time;
    end else begin
      next_remaining = w_next_remaining;
    end
  end

  // squash the tracker's younger entries when its step does not go on to the next index
  assign tracker_squash = tracker_step & (hold_step | crossing | (w_at_end & ~w_last));

  // decide the queue walker's move
  // An entry of interval 0 leaves the walker's state as it was, also when it is the last entry.
  assign w_queue = w_valid & (w_id != TRACKER);
  assign w_queue_id = w_id[QW-1:0];
  assign queue_gates = w_gates[NUM_TC-1:0];
  assign open_here = w_effect ? queue_gates[w_queue_id] : seek_close[w_queue_id];

  always_comb begin
    resync = 1'b0;
    advance = 1'b0;
    close_write = 1'b0;
    close_at_start = 1'b0;
    if (w_queue & w_shift) begin
      resync = ~found[w_queue_id] | fall_merged[w_queue_id];
      close_write = ~resync;
      close_at_start = 1'b1;
    end else if (w_queue & ~parked[w_queue_id] & ~hold_step) begin
      if (seek_close[w_queue_id] & ~open_here) begin
        advance = ~found[w_queue_id];
        close_write = ~found[w_queue_id];
        close_at_start = 1'b1;
      end else begin
        advance = 1'b1;
        close_write = ~found[w_queue_id];
      end
    end
  end

  // share one write bus among the walkers
  assign position_bus = resync | init ? source_time : next_position[OFFSET_W-1:0];
  assign remaining_bus = resync | init ? source_remaining : next_remaining;
  assign index_bus = resync | init ? source_index : next_index;
  assign list_bus = resync | init ? source_list : next_list;
  always_comb begin
    if (resync | init) begin
      close_bus = source_time;
    end else if (close_at_start) begin
      close_bus = w_start;
    end else begin
      close_bus = next_position[OFFSET_W-1:0];
    end
  end

  always_comb begin
    for (int w = 0; w < NW; w++) begin
      position_we[w] = init ? init_mask[w]
                     : w_valid & (w_id == WW'(w)) & ((w_id == TRACKER) & ~hold_step | advance | resync);
    end
    for (int q = 0; q < NUM_TC; q++) begin
      close_we[q] = init ? init_mask[q] : w_queue & (w_queue_id == QW'(q)) & (close_write | resync) | fall_direct[q];
    end
  end

  // move the close time on after the gate fall when the parked walker holds the next window's close
  // The walker then has no step in the datapath, so this does in the next cycle what the shift would do 6 cycles
  // later. The gate state register takes an opening no sooner, so the close is in place with it.
  assign fall_now = gate_fall & parked & found & ~busy & ~fall_pending & {NUM_TC{~init}};
  assign fall_direct = fall_seen & {NUM_TC{~init}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_seen <= '0;
    end else begin
      fall_seen <= fall_now;
    end
  end

  // Open every gate below while the reset is low, so that a simulation that
  // starts with the reset already asserted still clocks each gated register
  // into its reset value.
  assign reset_open = !rst_n;

  // walker positions, each bank on its own clock gate
  // The two top bits of every offset have a gate of their own, which also opens when the reference moves.
  for (genvar w = 0; w < NW; w++) begin : g_walker
    logic [LOW_W-1:0] position_low_q;
    logic [1:0]       position_top_q;
    logic [1:0]       position_top_next;
    logic [31:0]      remaining_q;
    logic [7:0]       index_q;
    logic             list_q;

    clock_gate u_position_gate (
      .clk(clk),
      .enable(reset_open || position_we[w]),
      .scan_en(scan_en),
      .gated_clk(position_clk[w])
    );

    clock_gate u_position_top_gate (
      .clk(clk),
      .enable(reset_open || position_we[w] || ref_move),
      .scan_en(scan_en),
      .gated_clk(position_top_clk[w])
    );

    always_ff @(posedge position_clk[w] or negedge rst_n) begin
      if (!rst_n) begin
        position_low_q <= '0;
        remaining_q <= 32'd0;
        index_q <= 8'd0;
        list_q <= 1'b0;
      end else begin
        position_low_q <= position_bus[LOW_W-1:0];
        remaining_q <= remaining_bus;
        index_q <= index_bus;
        list_q <= list_bus;
      end
    end

    assign position_top_next = position_we[w] ? position_bus[OFFSET_W-1:LOW_W] : position_top_q;

    always_ff @(posedge position_top_clk[w] or negedge rst_n) begin
      if (!rst_n) begin
        position_top_q <= 2'b00;
      end else if (ref_move) begin
        position_top_q <= moved_top(position_top_next);
      end else begin
        position_top_q <= position_top_next;
      end
    end

    assign position[w] = {position_top_q, position_low_q};
    assign remaining[w] = remaining_q;
    assign index[w] = index_q;
    assign walker_list[w] = list_q;
  end

  // close times, each queue on its own clock gate
  for (genvar q = 0; q < NUM_TC; q++) begin : g_close
    logic [LOW_W-1:0]    close_low_q;
    logic [1:0]          close_top_q;
    logic [1:0]          close_top_next;
    logic [OFFSET_W-1:0] close_data;

    clock_gate u_close_gate (
      .clk(clk),
      .enable(reset_open || close_we[q]),
      .scan_en(scan_en),
      .gated_clk(close_clk[q])
    );

    clock_gate u_close_top_gate (
      .clk(clk),
      .enable(reset_open || close_we[q] || ref_move),
      .scan_en(scan_en),
      .gated_clk(close_top_clk[q])
    );

    assign close_data = fall_direct[q] ? position[q] : close_bus;

    always_ff @(posedge close_clk[q] or negedge rst_n) begin
      if (!rst_n) begin
        close_low_q <= '0;
      end else begin
        close_low_q <= close_data[LOW_W-1:0];
      end
    end

    assign close_top_next = close_we[q] ? close_data[OFFSET_W-1:LOW_W] : close_top_q;

    always_ff @(posedge close_top_clk[q] or negedge rst_n) begin
      if (!rst_n) begin
        close_top_q <= 2'b00;
      end else if (ref_move) begin
        close_top_q <= moved_top(close_top_next);
      end else begin
        close_top_q <= close_top_next;
      end
    end

    assign close_offset[q] = {close_top_q, close_low_q};
  end

  // restore a shift that a restart dropped from the pipeline
  always_comb begin
    shift_lost = '0;
    if (init) begin
      if (a_valid & a_shift & (a_id != TRACKER)) begin
        shift_lost[a_id[QW-1:0]] = 1'b1;
      end
      if (b_valid & b_shift & (b_id != TRACKER)) begin
        shift_lost[b_id[QW-1:0]] = 1'b1;
      end
      if (c_valid & c_shift & (c_id != TRACKER)) begin
        shift_lost[c_id[QW-1:0]] = 1'b1;
      end
      if (w_valid & w_shift & (w_id != TRACKER)) begin
        shift_lost[w_id[QW-1:0]] = 1'b1;
      end
    end
  end

  // track activity and pipeline occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      busy <= '0;
    end else begin
      for (int w = 0; w < NW; w++) begin
        if (init & init_mask[w]) begin
          active[w] <= init_run;
        end
      end
      for (int q = 0; q < NUM_TC; q++) begin
        if (init) begin
          busy[q] <= 1'b0;
        end else if (go & (go_id == WW'(q))) begin
          busy[q] <= 1'b1;
        end else if (w_valid & (w_id == WW'(q))) begin
          busy[q] <= 1'b0;
        end
      end
    end
  end

  // park a walker at the edge of the offset range until the reference moves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beyond <= '0;
    end else begin
      for (int w = 0; w < NW; w++) begin
        if (init & init_mask[w]) begin
          beyond[w] <= 1'b0;
        end else if (hold_step & ~ref_move & ~init & (w_id == WW'(w))) begin
          beyond[w] <= 1'b1;
        end else if (ref_move | (resync & (w_id == WW'(w)))) begin
          beyond[w] <= 1'b0;
        end
      end
    end
  end

  // update the queue walkers' flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parked <= '0;
      seek_close <= '0;
      found <= '0;
      second_found <= '0;
      second_forever <= '0;
      wrapped <= '0;
      open_always <= '0;
      fall_pending <= '0;
      fall_merged <= '0;
    end else begin
      for (int q = 0; q < NUM_TC; q++) begin
        if (init & init_mask[q]) begin
          parked[q] <= 1'b0;
          seek_close[q] <= gate_state[q];
          found[q] <= 1'b0;
          second_found[q] <= 1'b0;
          second_forever[q] <= 1'b0;
          wrapped[q] <= 1'b0;
          open_always[q] <= 1'b0;
          fall_pending[q] <= 1'b0;
          fall_merged[q] <= 1'b0;
        end else begin
          if (gate_fall[q] & ~fall_now[q] | shift_lost[q] | fall_seen[q] & init) begin
            fall_pending[q] <= 1'b1;
          end else if (go & go_shift & (go_id == WW'(q))) begin
            fall_pending[q] <= 1'b0;
          end

          // restart the walker at its shift when a fall finds the one before still pending
          // One shift then stands for two windows, so the walker's close times are a window behind.
          if (gate_fall[q] & fall_pending[q] & ~(go & go_shift & (go_id == WW'(q)))) begin
            fall_merged[q] <= 1'b1;
          end else if (w_queue & w_shift & (w_queue_id == QW'(q))) begin
            fall_merged[q] <= 1'b0;
          end

          if (fall_direct[q]) begin
            found[q] <= second_found[q];
            second_found[q] <= 1'b0;
            open_always[q] <= second_forever[q];
            second_forever[q] <= 1'b0;
            parked[q] <= ~second_found[q];
          end else if (~init & w_queue & (w_queue_id == QW'(q)) & ~hold_step) begin
            if (w_shift & (~found[q] | fall_merged[q])) begin
              parked[q] <= 1'b0;
              seek_close[q] <= gate_state[q];
              found[q] <= 1'b0;
              second_found[q] <= 1'b0;
              second_forever[q] <= 1'b0;
              wrapped[q] <= 1'b0;
              open_always[q] <= 1'b0;
            end else if (w_shift) begin
              found[q] <= second_found[q];
              second_found[q] <= 1'b0;
              open_always[q] <= second_forever[q];
              second_forever[q] <= 1'b0;
              parked[q] <= parked[q] & ~second_found[q];
            end else if (~parked[q]) begin
              if (seek_close[q] & ~open_here) begin
                seek_close[q] <= 1'b0;
                if (found[q]) begin
                  second_found[q] <= 1'b1;
                  parked[q] <= 1'b1;
                  wrapped[q] <= 1'b0;
                end else begin
                  found[q] <= 1'b1;
                  wrapped[q] <= boundary;
                end
              end else if (~seek_close[q] & open_here) begin
                seek_close[q] <= 1'b1;
                wrapped[q] <= boundary;
              end else if (boundary) begin
                if (wrapped[q] & forever_ok) begin
                  parked[q] <= 1'b1;
                  if (seek_close[q] & found[q]) begin
                    second_forever[q] <= 1'b1;
                  end else if (seek_close[q]) begin
                    open_always[q] <= 1'b1;
                  end
                end else begin
                  wrapped[q] <= 1'b1;
                end
              end
            end
          end
        end
      end
    end
  end

  // hand the tracker's entry to the gate state register
  // A tracker restarted at the applied entry walks it once more without an event, so the next one comes sooner.
  // A tracker held at the edge of the range hands over its entry when the start is in range, and reads it again
  // later without an event.
  // A cycle whose entries all have interval 0 hands over its last entry as an event without effect. Without it a
  // list of such entries would never be swapped in, and the current entry would stop following the time.
  assign event_fill = tracker_step & (w_effect | (w_at_end & cycle_without_effect)) & ~tracker_replay & ~ref_move
                    & (w_start != OFFSET_MAX);

  // note whether the tracker's cycle has had an entry with an effect
  // A restart at the change time begins a cycle. A restart at the applied entry finds either an entry with an
  // effect or the end of its cycle there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_without_effect <= 1'b0;
    end else if (init & init_mask[NUM_TC]) begin
      cycle_without_effect <= ~init_applied;
    end else if (tracker_step & ~hold_step) begin
      cycle_without_effect <= boundary | (cycle_without_effect & ~w_effect);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_replay <= 1'b0;
    end else if (init & init_mask[NUM_TC]) begin
      tracker_replay <= init_applied;
    end else if (tracker_step & ~ref_move) begin
      tracker_replay <= out_of_range & (tracker_replay | event_fill);
    end
  end

  // keep the tracker's events in order, each entry taking the one above when the first is applied
  // A new event goes to the first free entry, or to the last one taken when the first is applied in its cycle.
  assign waiting_above = {1'b0, waiting[EVENTS-1:1]};
  assign waiting_below = {waiting[EVENTS-2:0], 1'b1};
  assign waiting_shift = {EVENTS{event_take}} & waiting_above;
  assign waiting_fill = {EVENTS{event_fill}} & (event_take ? waiting & ~waiting_above : ~waiting & waiting_below);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (init & init_mask[NUM_TC]) begin
      waiting <= {{(EVENTS - 1){1'b0}}, waiting[0] & init_keep_event};
    end else if (event_take) begin
      waiting <= waiting_above | ({EVENTS{event_fill}} & waiting);
    end else if (event_fill) begin
      waiting <= waiting | waiting_below;
    end
  end

  // The tracker issues a read only with an entry free for each of its entries in the datapath, so every event it
  // fills finds one.
  assert property (@(posedge clk) disable iff (!rst_n) event_fill |-> ~waiting[EVENTS-1] | event_take)
    else $error("%m tracker event found every entry full");

  // Check the tracker's count against its entries in the datapath
  assert property (@(posedge clk) disable iff (!rst_n)
                   tracker_flight == 3'(a_tracker) + 3'(b_tracker) + 3'(c_tracker) + 3'(w_tracker))
    else $error("%m tracker count differs from its entries in the datapath");

  // Check that each tracker step read the index and started from the state that the previous step left
  assert property (@(posedge clk) disable iff (!rst_n) tracker_step
                   |-> (w_index == $past(b_index, 2)) && (w_start == $past(c_start))
                       && (w_remaining == $past(c_remaining)))
    else $error("%m tracker step did not follow the previous one");

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    logic             event_clk;
    logic             event_top_clk;
    logic [LOW_W-1:0] low_q;
    logic [1:0]       top_q;
    logic [7:0]       gates_q;
    logic             hold_q;
    logic             release_q;
    logic             effect_q;
    logic [7:0]       index_q;
    logic [31:0]      remaining_q;
    logic             list_q;
    logic [1:0]       top_next;
    logic [LOW_W-1:0] low_in;
    logic [1:0]       top_in;
    logic [7:0]       gates_in;
    logic             hold_in;
    logic             release_in;
    logic             effect_in;
    logic [7:0]       index_in;
    logic [31:0]      remaining_in;
    logic             list_in;

    // take the entry above, or the tracker's new event
    // Select by whether the entry above is full rather than by the take, so that the time compare drives
    // only the clock gates. An entry loads only when its gate opens, and the entry above is then full
    // exactly when it shifts down.
    if (e + 1 < EVENTS) begin : g_above
      always_comb begin
        if (waiting_above[e]) begin
          low_in = waiting_low[e + 1];
          top_in = waiting_top[e + 1];
          gates_in = waiting_gates[e + 1];
          hold_in = waiting_hold[e + 1];
          release_in = waiting_release[e + 1];
          effect_in = waiting_effect[e + 1];
          index_in = waiting_index[e + 1];
          remaining_in = waiting_remaining[e + 1];
          list_in = waiting_list[e + 1];
        end else begin
          low_in = w_start[LOW_W-1:0];
          top_in = w_start[OFFSET_W-1:LOW_W];
          gates_in = w_gates;
          hold_in = w_hold & w_effect;
          release_in = w_release & w_effect;
          effect_in = w_effect;
          index_in = w_index;
          remaining_in = w_remaining;
          list_in = w_list;
        end
      end
    end else begin : g_last
      assign low_in = w_start[LOW_W-1:0];
      assign top_in = w_start[OFFSET_W-1:LOW_W];
      assign gates_in = w_gates;
      assign hold_in = w_hold & w_effect;
      assign release_in = w_release & w_effect;
      assign effect_in = w_effect;
      assign index_in = w_index;
      assign remaining_in = w_remaining;
      assign list_in = w_list;
    end

    clock_gate u_event_gate (
      .clk(clk),
      .enable(reset_open || waiting_shift[e] || waiting_fill[e]),
      .scan_en(scan_en),
      .gated_clk(event_clk)
    );

    clock_gate u_event_top_gate (
      .clk(clk),
      .enable(reset_open || waiting_shift[e] || waiting_fill[e] || ref_move),
      .scan_en(scan_en),
      .gated_clk(event_top_clk)
    );

    always_ff @(posedge event_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q <= '0;
        gates_q <= 8'd0;
        hold_q <= 1'b0;
        release_q <= 1'b0;
        effect_q <= 1'b0;
        index_q <= 8'd0;
        remaining_q <= 32'd0;
        list_q <= 1'b0;
      end else begin
        low_q <= low_in;
        gates_q <= gates_in;
        hold_q <= hold_in;
        release_q <= release_in;
        effect_q <= effect_in;
        index_q <= index_in;
        remaining_q <= remaining_in;
        list_q <= list_in;
      end
    end

    // No event is filled in the cycle in which the reference moves, but one can move down then.
    assign top_next = (waiting_shift[e] | waiting_fill[e]) ? top_in : top_q;

    always_ff @(posedge event_top_clk or negedge rst_n) begin
      if (!rst_n) begin
        top_q <= 2'b00;
      end else if (ref_move) begin
        top_q <= moved_top(top_next);
      end else begin
        top_q <= top_next;
      end
    end

    assign waiting_low[e] = low_q;
    assign waiting_top[e] = top_q;
    assign waiting_gates[e] = gates_q;
    assign waiting_hold[e] = hold_q;
    assign waiting_release[e] = release_q;
    assign waiting_effect[e] = effect_q;
    assign waiting_index[e] = index_q;
    assign waiting_remaining[e] = remaining_q;
    assign waiting_list[e] = list_q;
  end

  assign event_valid = waiting[0];
  assign event_time = {waiting_top[0], waiting_low[0]};
  assign event_gates = waiting_gates[0];
  assign event_hold = waiting_hold[0];
  assign event_release = waiting_release[0];
  assign event_effect = waiting_effect[0];
  assign event_index = waiting_index[0];
  assign event_remaining = waiting_remaining[0];
  assign event_list = waiting_list[0];

endmodule
