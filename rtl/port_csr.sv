// Port registers
module port_csr
  import tsn_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // register bus
  input  logic                        csr_req,
  input  logic                        csr_we,
  input  logic [10:0]                 csr_addr,
  input  logic [31:0]                 csr_wdata,
  output logic                        csr_ack,
  output logic [31:0]                 csr_rdata,
  output logic                        csr_err,

  // port settings
  output logic                        port_en,
  output logic                        preempt_en,
  output logic                        gate_en,
  output logic [9:0]                  ct_threshold,

  // gate list settings
  output logic                        config_change,
  output logic [7:0]                  admin_gate_states,
  output logic [8:0]                  admin_list_len,
  output logic [31:0]                 admin_cycle_time,
  output logic [31:0]                 admin_cycle_ext,
  output logic [TIME_W-1:0]           admin_base,

  // queue settings
  output logic [NUM_TC-1:0]           queue_en,
  output logic [NUM_TC-1:0]           preemptable,
  output logic [NUM_TC-1:0]           cbs_en,
  output logic [NUM_TC-1:0][16:0]     idle_slope,
  output logic [NUM_TC-1:0][31:0]     hi_credit,
  output logic [NUM_TC-1:0][31:0]     lo_credit,
  output logic [NUM_TC-1:0][1:0]      ring_written,
  output logic [NUM_TC-1:0][15:0]     ring_size,
  output logic [NUM_TC-1:0][15:0]     prod_index,
  output logic [NUM_TC-1:0][8:0]      exp_base,
  output logic [NUM_TC-1:0][9:0]      exp_size,
  output logic [NUM_TC-1:0][8:0]      pre_base,
  output logic [NUM_TC-1:0][9:0]      pre_size,

  // gate list window
  output logic                        gl_req,
  output logic                        gl_we,
  output logic [7:0]                  gl_index,
  output logic                        gl_hi,
  output logic [31:0]                 gl_wdata,
  input  logic                        gl_ack,
  input  logic [31:0]                 gl_rdata,
  input  logic                        gl_err,

  // gate engine status
  input  logic                        config_pending,
  input  logic                        list_copy,
  input  logic                        cfg_error,
  input  logic                        mac_hold,
  input  logic [7:0]                  oper_gate_states,
  input  logic [8:0]                  oper_list_len,
  input  logic [31:0]                 oper_cycle_time,
  input  logic [31:0]                 oper_cycle_ext,
  input  logic [TIME_W-1:0]           oper_base,
  input  logic [TIME_W-1:0]           change_time,

  // transmit and fetch status
  input  logic                        mac_busy,
  input  logic                        pre_active,
  input  logic                        rd_error,
  input  logic                        rd_inflight,
  input  logic [NUM_TC-1:0][31:0]     credit,
  input  logic [NUM_TC-1:0][15:0]     cons_index,

  // events
  input  logic                        ev_frame,
  input  logic                        ev_octet,
  input  logic [QW-1:0]               ev_octet_q,
  input  logic                        ev_fragment,
  input  logic                        ev_hold,
  input  logic                        ev_underrun,

  // queue counters and ring bases in the descriptor cache
  output logic                        count_req,
  output logic                        count_we,
  output logic                        count_ring,
  output logic [QW-1:0]               count_queue,
  output logic [63:0]                 count_wdata,
  output logic [63:0]                 count_mask,
  input  logic                        count_free,
  input  logic [63:0]                 count_rdata,
  output logic                        count_busy
);


  // entry register
  logic                           req_q;
  logic                           we_q;
  logic [10:0]                    addr_q;
  logic [31:0]                    wdata_q;
  logic                           entry_clk;
  logic                           reset_open;

  // registered events and status
  logic                           frame_seen;
  logic                           octet_seen;
  logic [QW-1:0]                  octet_queue;
  logic                           fragment_seen;
  logic                           hold_seen;
  logic                           underrun_seen;
  logic                           rd_error_seen;
  logic                           cfg_error_seen;
  logic                           busy_seen;

  // decode
  logic                           window_hit;
  logic                           queue_hit;
  logic [2:0]                     queue_field;
  logic [QW-1:0]                  queue_index;
  logic [4:0]                     queue_reg;
  logic                           port_locked;
  logic                           draining;
  logic                           decoded;
  logic                           refused;
  logic [31:0]                    read_data;
  logic                           queue_pick;
  logic [31:0]                    status_word;
  logic [2:0]                     sticky_set;
  logic                           access;
  logic                           write;
  logic                           port_write;
  logic                           window_wait;
  logic                           low_read;
  logic                           oper_base_hold_clk;
  logic                           change_time_hold_clk;
  logic [31:0]                    oper_base_hold;
  logic [31:0]                    change_time_hold;

  // port registers
  logic [2:0]                     port_ctrl;
  logic [2:0]                     sticky;
  logic [31:0]                    fragments_tx;
  logic [31:0]                    holds;
  logic [31:0]                    underruns;
  logic                           cycle_time_clk;
  logic                           cycle_ext_clk;
  logic                           base_low_clk;
  logic                           base_high_clk;
  logic [31:0]                    base_low;
  logic [31:0]                    base_high;
  logic                           fragments_clk;
  logic                           holds_clk;
  logic                           underruns_clk;

  // queue registers
  logic [NUM_TC-1:0][2:0]         queue_ctrl;

  // queue counters
  typedef enum logic [1:0] {
    CACHE_IDLE,
    CACHE_READ,
    CACHE_WAIT,
    CACHE_DATA
  } cache_state_t;

  cache_state_t                   cache_state;
  logic                           cache_update;
  logic                           count_read;
  logic                           ring_access;
  logic                           cache_access;
  logic                           count_wait;
  logic [NUM_TC-1:0]              written;
  logic [NUM_TC-1:0]              ring_low_written;
  logic [NUM_TC-1:0]              ring_high_written;
  logic                           ring_high_pick;
  logic                           field_written;
  logic                           run_valid;
  logic                           run_closed;
  logic [QW-1:0]                  run_queue;
  logic [10:0]                    run_octets;
  logic                           run_frame;
  logic                           run_same;
  logic                           run_ended;
  logic                           run_move;
  logic                           update_valid;
  logic [QW-1:0]                  update_queue;
  logic [10:0]                    update_octets;
  logic                           update_frame;
  logic [63:0]                    count_base;
  logic [31:0]                    count_half;
  logic                           update_done;
  logic                           read_done;
  logic                           write_done;
  logic                           cache_write;

  // one source of the read-back
  function automatic logic [31:0] select(input logic hit, input logic [31:0] value);
    select = {32{hit}} & value;
  endfunction

  // Register words of 16 bits or more load through their own clock gate,
  // which saves the load multiplexer of every bit. Narrower words and the
  // status flags use plain enables.

  // Open every gate during reset, so that a simulation that starts with the
  // reset already low still clocks each gated register into its reset value.
  assign reset_open = !rst_n;

  // Entry register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= csr_req;
    end
  end

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(csr_req),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  // Register the write data with the address, because the pins are a column away from
  // the gate list window and the pin-to-SRAM wire can't fit the slice's part of the cycle.
  always_ff @(posedge entry_clk) begin
    we_q <= csr_we;
    addr_q <= csr_addr;
    wdata_q <= csr_wdata;
  end

  // Register the events and status of the other units, because they come
  // from band S and the port registers sit in the logic column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
      octet_seen <= 1'b0;
      octet_queue <= '0;
      fragment_seen <= 1'b0;
      hold_seen <= 1'b0;
      underrun_seen <= 1'b0;
      rd_error_seen <= 1'b0;
      cfg_error_seen <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      frame_seen <= ev_frame;
      octet_seen <= ev_octet;
      octet_queue <= ev_octet_q;
      fragment_seen <= ev_fragment;
      hold_seen <= ev_hold;
      underrun_seen <= ev_underrun;
      rd_error_seen <= rd_error;
      cfg_error_seen <= cfg_error;
      busy_seen <= mac_busy || rd_inflight;
    end
  end

  // Decode

  assign window_hit = (addr_q[10:9] == R_GL_BASE[10:9]);
  assign queue_field = addr_q[7:5];
  assign queue_index = addr_q[5 +: QW];
  assign queue_reg = addr_q[4:0];
  assign queue_hit = (addr_q[10:8] == R_QUEUE_BASE[10:8]) && (32'(queue_field) < NUM_TC);

  assign draining = !port_en && busy_seen;
  assign port_locked = port_en || draining;

  assign access = req_q && !window_hit;
  assign write = access && we_q && decoded && !refused;
  assign port_write = write && !queue_hit;
  assign count_read = access && !we_q && queue_hit && (queue_reg == Q_FRAMES_TX || queue_reg == Q_OCTETS_TX);
  assign ring_access = access && queue_hit && (queue_reg == Q_RING_BASE_LO || queue_reg == Q_RING_BASE_HI) && !refused;
  assign cache_access = count_read || ring_access;

  // gather the status word
  always_comb begin
    status_word = '0;
    status_word[S_UNDERRUN] = sticky[S_UNDERRUN];
    status_word[S_RD_ERROR] = sticky[S_RD_ERROR];
    status_word[S_CFG_ERROR] = sticky[S_CFG_ERROR];
    status_word[S_CONFIG_PENDING] = config_pending;
    status_word[S_LIST_COPY] = list_copy;
    status_word[S_MAC_HOLD] = mac_hold;
    status_word[S_PRE_ACTIVE] = pre_active;
    status_word[S_DRAINING] = draining;
  end

  // decode port and queue registers as contiguous ranges
  assign decoded = queue_hit ? (queue_reg <= Q_OCTETS_TX) : (addr_q <= R_UNDERRUNS);

  // find whether the write is refused
  always_comb begin
    refused = 1'b0;
    if (queue_hit) begin
      case (queue_reg)
        Q_RING_BASE_LO: refused = we_q && port_locked;
        Q_RING_BASE_HI: refused = we_q && port_locked;
        Q_RING_SIZE: refused = we_q && port_locked;
        Q_QUEUE_CTRL: refused = we_q && port_locked && (wdata_q[1] != queue_ctrl[queue_index][1]);
        Q_EXP_REGION: refused = we_q && port_locked;
        Q_PRE_REGION: refused = we_q && port_locked;
        default: refused = 1'b0;
      endcase
    end else begin
      case (addr_q)
        R_PORT_CTRL: refused = we_q && ((wdata_q[0] && draining) || (port_locked && (wdata_q[1] != port_ctrl[1])));
        R_ADMIN_GATE_STATES: refused = we_q && config_pending;
        R_ADMIN_LIST_LEN: refused = we_q && config_pending;
        R_ADMIN_CYCLE_TIME: refused = we_q && config_pending;
        R_ADMIN_CYCLE_EXT: refused = we_q && config_pending;
        R_ADMIN_BASE_LO: refused = we_q && config_pending;
        R_ADMIN_BASE_HI: refused = we_q && config_pending;
        R_CT_THRESHOLD: refused = we_q && port_locked;
        default: refused = 1'b0;
      endcase
    end
  end

  // Read back

  // Select each source by its own one-hot term and OR the terms, which maps to AND-OR pairs
  // per bit rather than a multiplexer per queue ahead of one per register.
  always_comb begin
    read_data = '0;
    for (int q = 0; q < NUM_TC; q++) begin
      queue_pick = queue_hit && (queue_index == QW'(q));
      read_data |= select(queue_pick && (queue_reg == Q_RING_SIZE), {16'd0, ring_size[q]});
      read_data |= select(queue_pick && (queue_reg == Q_PROD_INDEX), {16'd0, prod_index[q]});
      read_data |= select(queue_pick && (queue_reg == Q_CONS_INDEX), {16'd0, cons_index[q]});
      read_data |= select(queue_pick && (queue_reg == Q_QUEUE_CTRL), {29'd0, queue_ctrl[q]});
      read_data |= select(queue_pick && (queue_reg == Q_IDLE_SLOPE), {15'd0, idle_slope[q]});
      read_data |= select(queue_pick && (queue_reg == Q_HI_CREDIT), hi_credit[q]);
      read_data |= select(queue_pick && (queue_reg == Q_LO_CREDIT), lo_credit[q]);
      read_data |= select(queue_pick && (queue_reg == Q_CREDIT), credit[q]);
      read_data |= select(queue_pick && (queue_reg == Q_EXP_REGION), {6'd0, exp_size[q], 7'd0, exp_base[q]});
      read_data |= select(queue_pick && (queue_reg == Q_PRE_REGION), {6'd0, pre_size[q], 7'd0, pre_base[q]});
    end
    read_data |= select(addr_q == R_PORT_CTRL, {29'd0, port_ctrl});
    read_data |= select(addr_q == R_PORT_STATUS, status_word);
    read_data |= select(addr_q == R_ADMIN_GATE_STATES, {24'd0, admin_gate_states});
    read_data |= select(addr_q == R_ADMIN_LIST_LEN, {23'd0, admin_list_len});
    read_data |= select(addr_q == R_ADMIN_CYCLE_TIME, admin_cycle_time);
    read_data |= select(addr_q == R_ADMIN_CYCLE_EXT, admin_cycle_ext);
    read_data |= select(addr_q == R_ADMIN_BASE_LO, admin_base[31:0]);
    read_data |= select(addr_q == R_ADMIN_BASE_HI, admin_base[63:32]);
    read_data |= select(addr_q == R_OPER_GATE_STATES, {24'd0, oper_gate_states});
    read_data |= select(addr_q == R_OPER_LIST_LEN, {23'd0, oper_list_len});
    read_data |= select(addr_q == R_OPER_CYCLE_TIME, oper_cycle_time);
    read_data |= select(addr_q == R_OPER_CYCLE_EXT, oper_cycle_ext);
    read_data |= select(addr_q == R_OPER_BASE_LO, oper_base[31:0]);
    read_data |= select(addr_q == R_OPER_BASE_HI, oper_base_hold);
    read_data |= select(addr_q == R_CHANGE_TIME_LO, change_time[31:0]);
    read_data |= select(addr_q == R_CHANGE_TIME_HI, change_time_hold);
    read_data |= select(addr_q == R_CT_THRESHOLD, {22'd0, ct_threshold});
    read_data |= select(addr_q == R_FRAGMENTS_TX, fragments_tx);
    read_data |= select(addr_q == R_HOLDS, holds);
    read_data |= select(addr_q == R_UNDERRUNS, underruns);
  end

  // Hold the high halves

  // A LO read of OPER_BASE or CHANGE_TIME latches the high half of the same sample, and
  // the HI read returns it, because either value can change between the two reads.
  assign low_read = access && !we_q;

  clock_gate u_oper_base_hold_gate (
    .clk(clk),
    .enable(reset_open || (low_read && addr_q == R_OPER_BASE_LO)),
    .scan_en(scan_en),
    .gated_clk(oper_base_hold_clk)
  );

  always_ff @(posedge oper_base_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      oper_base_hold <= '0;
    end else begin
      oper_base_hold <= oper_base[63:32];
    end
  end

  clock_gate u_change_time_hold_gate (
    .clk(clk),
    .enable(reset_open || (low_read && addr_q == R_CHANGE_TIME_LO)),
    .scan_en(scan_en),
    .gated_clk(change_time_hold_clk)
  );

  always_ff @(posedge change_time_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      change_time_hold <= '0;
    end else begin
      change_time_hold <= change_time[63:32];
    end
  end

  // Answer

  // Window accesses go to the gate engine and are answered when it
  // acknowledges, which it delays while the list copy runs. Queue counter
  // reads are answered from the descriptor cache.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_wait <= 1'b0;
      count_wait <= 1'b0;
      gl_req <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
      csr_err <= 1'b0;
    end else begin
      gl_req <= req_q && window_hit;
      csr_ack <= 1'b0;
      if (req_q && window_hit) begin
        window_wait <= 1'b1;
      end
      if (cache_access) begin
        count_wait <= 1'b1;
      end else if (access) begin
        csr_ack <= 1'b1;
        csr_rdata <= (we_q || !decoded) ? 32'd0 : read_data;
        csr_err <= !decoded || refused;
      end
      if (read_done || write_done) begin
        count_wait <= 1'b0;
        csr_ack <= 1'b1;
        csr_rdata <= we_q ? 32'd0 : count_half;
        csr_err <= 1'b0;
      end
      if (window_wait && gl_ack) begin
        window_wait <= 1'b0;
        csr_ack <= 1'b1;
        csr_rdata <= we_q ? 32'd0 : gl_rdata;
        csr_err <= gl_err;
      end
    end
  end

  // Check that no request arrives while one is open, because the entry register holds its fields
  assert property (@(posedge clk) disable iff (!rst_n) csr_req |-> !req_q && !window_wait && !count_wait)
    else $error("%m request while an access is open");

  // the entry register holds the fields until the answer
  assign gl_we = we_q;
  assign gl_index = addr_q[8:1];
  assign gl_hi = addr_q[0];
  assign gl_wdata = wdata_q;

  // Port registers

  // load the narrow settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ctrl <= '0;
      config_change <= 1'b0;
      admin_gate_states <= 8'hFF;
      admin_list_len <= '0;
      ct_threshold <= 10'd8;
    end else begin
      config_change <= port_write && (addr_q == R_CONFIG_CHANGE) && wdata_q[0];
      if (port_write && addr_q == R_PORT_CTRL) begin
        port_ctrl <= wdata_q[2:0];
      end
      if (port_write && addr_q == R_ADMIN_GATE_STATES) begin
        admin_gate_states <= wdata_q[7:0];
      end
      if (port_write && addr_q == R_ADMIN_LIST_LEN) begin
        admin_list_len <= wdata_q[8:0];
      end
      if (port_write && addr_q == R_CT_THRESHOLD) begin
        ct_threshold <= wdata_q[9:0];
      end
    end
  end

  assign port_en = port_ctrl[0];
  assign preempt_en = port_ctrl[1];
  assign gate_en = port_ctrl[2];

  // load the cycle time
  clock_gate u_cycle_time_gate (
    .clk(clk),
    .enable(reset_open || (port_write && addr_q == R_ADMIN_CYCLE_TIME)),
    .scan_en(scan_en),
    .gated_clk(cycle_time_clk)
  );

  always_ff @(posedge cycle_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      admin_cycle_time <= '0;
    end else begin
      admin_cycle_time <= wdata_q;
    end
  end

  // load the cycle extension
  clock_gate u_cycle_ext_gate (
    .clk(clk),
    .enable(reset_open || (port_write && addr_q == R_ADMIN_CYCLE_EXT)),
    .scan_en(scan_en),
    .gated_clk(cycle_ext_clk)
  );

  always_ff @(posedge cycle_ext_clk or negedge rst_n) begin
    if (!rst_n) begin
      admin_cycle_ext <= '0;
    end else begin
      admin_cycle_ext <= wdata_q;
    end
  end

  // load the base time
  clock_gate u_base_low_gate (
    .clk(clk),
    .enable(reset_open || (port_write && addr_q == R_ADMIN_BASE_LO)),
    .scan_en(scan_en),
    .gated_clk(base_low_clk)
  );

  always_ff @(posedge base_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_low <= '0;
    end else begin
      base_low <= wdata_q;
    end
  end

  clock_gate u_base_high_gate (
    .clk(clk),
    .enable(reset_open || (port_write && addr_q == R_ADMIN_BASE_HI)),
    .scan_en(scan_en),
    .gated_clk(base_high_clk)
  );

  always_ff @(posedge base_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_high <= '0;
    end else begin
      base_high <= wdata_q;
    end
  end

  assign admin_base = {base_high, base_low};

  // Sticky status

  // Reserved bits [7:3] of PORT_STATUS sit beside these flags, so a later
  // flag can be added the same way.
  always_comb begin
    sticky_set = '0;
    sticky_set[S_UNDERRUN] = underrun_seen;
    sticky_set[S_RD_ERROR] = rd_error_seen;
    sticky_set[S_CFG_ERROR] = cfg_error_seen;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      // clear on a write of 1, set ahead of the clear
      if (port_write && addr_q == R_PORT_STATUS) begin
        sticky <= (sticky & ~wdata_q[2:0]) | sticky_set;
      end else begin
        sticky <= sticky | sticky_set;
      end
    end
  end

  // Port counters

  clock_gate u_fragments_gate (
    .clk(clk),
    .enable(reset_open || fragment_seen),
    .scan_en(scan_en),
    .gated_clk(fragments_clk)
  );

  always_ff @(posedge fragments_clk or negedge rst_n) begin
    if (!rst_n) begin
      fragments_tx <= '0;
    end else begin
      fragments_tx <= fragments_tx + 1'b1;
    end
  end

  clock_gate u_holds_gate (
    .clk(clk),
    .enable(reset_open || hold_seen),
    .scan_en(scan_en),
    .gated_clk(holds_clk)
  );

  always_ff @(posedge holds_clk or negedge rst_n) begin
    if (!rst_n) begin
      holds <= '0;
    end else begin
      holds <= holds + 1'b1;
    end
  end

  clock_gate u_underruns_gate (
    .clk(clk),
    .enable(reset_open || underrun_seen),
    .scan_en(scan_en),
    .gated_clk(underruns_clk)
  );

  always_ff @(posedge underruns_clk or negedge rst_n) begin
    if (!rst_n) begin
      underruns <= '0;
    end else begin
      underruns <= underruns + 1'b1;
    end
  end

  // Queue counters

  // Count the data octets of a run, one queue's octets in consecutive cycles, which is a
  // frame or a fragment. A run that ends while the update register is full is closed and
  // waits, taking further octets of its own queue.
  assign run_same = octet_seen && (octet_queue == run_queue);
  assign run_ended = run_valid && (run_closed || !run_same);
  assign run_move = run_ended && !update_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_closed <= 1'b0;
      run_queue <= '0;
      run_octets <= '0;
      run_frame <= 1'b0;
    end else begin
      if (octet_seen && (!run_valid || run_move)) begin
        run_valid <= 1'b1;
        run_closed <= 1'b0;
        run_queue <= octet_queue;
        run_octets <= 11'd1;
        run_frame <= frame_seen;
      end else if (run_move) begin
        run_valid <= 1'b0;
        run_closed <= 1'b0;
      end else begin
        if (run_ended) begin
          run_closed <= 1'b1;
        end
        if (run_same) begin
          run_octets <= run_octets + 1'b1;
          run_frame <= run_frame || frame_seen;
        end
      end
    end
  end

  // Check that a waiting run is not overrun by another queue or a second frame end
  assert property (@(posedge clk) disable iff (!rst_n) run_valid && !run_move && octet_seen |-> run_same && !(run_frame && frame_seen))
    else $error("%m queue counter update too slow, a run was lost");

  // Hold back descriptor bursts while a run waits for the update, so that the update waits
  // for no more than the beats already in flight
  assign count_busy = update_valid || run_closed;

  // hand the ended run to the update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_queue <= '0;
      update_octets <= '0;
      update_frame <= 1'b0;
    end else begin
      if (run_move) begin
        update_valid <= 1'b1;
        update_queue <= run_queue;
        update_octets <= run_octets;
        update_frame <= run_frame;
      end else if (update_done) begin
        update_valid <= 1'b0;
      end
    end
  end

  // Share the cache port. The update reads the word and writes the sum two cycles later,
  // when the word is in the read register, and reads again if the port is taken then.
  // A register read waits for the update and for a closed run, so it returns every run
  // that ended before it. A ring base write goes straight to its write.
  assign cache_write = (cache_state == CACHE_DATA) && (cache_update || we_q);
  assign update_done = (cache_state == CACHE_DATA) && cache_update && count_free;
  assign write_done = (cache_state == CACHE_DATA) && !cache_update && we_q && count_free;
  assign read_done = (cache_state == CACHE_DATA) && !cache_update && !we_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_state <= CACHE_IDLE;
      cache_update <= 1'b0;
      written <= '0;
      ring_low_written <= '0;
      ring_high_written <= '0;
    end else begin
      case (cache_state)
        CACHE_IDLE: begin
          if (update_valid) begin
            cache_state <= CACHE_READ;
            cache_update <= 1'b1;
          end else if (count_wait && !run_ended) begin
            cache_state <= we_q ? CACHE_DATA : CACHE_READ;
            cache_update <= 1'b0;
          end
        end
        CACHE_READ: begin
          if (count_free) begin
            cache_state <= CACHE_WAIT;
          end
        end
        CACHE_WAIT: begin
          cache_state <= CACHE_DATA;
        end
        default: begin
          if (cache_update && !count_free) begin
            cache_state <= CACHE_READ;
          end else if (!cache_write || count_free) begin
            cache_state <= CACHE_IDLE;
          end
          if (update_done) begin
            written[update_queue] <= 1'b1;
          end
          if (write_done && !ring_high_pick) begin
            ring_low_written[queue_index] <= 1'b1;
          end
          if (write_done && ring_high_pick) begin
            ring_high_written[queue_index] <= 1'b1;
          end
        end
      endcase
    end
  end

  assign count_req = (cache_state == CACHE_READ) || cache_write;
  assign count_we = (cache_state == CACHE_DATA);
  assign count_ring = !cache_update && (queue_reg == Q_RING_BASE_LO || queue_reg == Q_RING_BASE_HI);
  assign count_queue = cache_update ? update_queue : queue_index;
  assign ring_high_pick = (queue_reg == Q_RING_BASE_HI);

  // Add the run to the word, or to 0 before the first update, since reset leaves the SRAM as it was
  assign count_base = written[update_queue] ? count_rdata : 64'd0;

  // Write a ring base half through the write mask, which keeps the other half
  always_comb begin
    count_mask = '1;
    count_wdata = {count_base[63:32] + 32'(update_frame), count_base[31:0] + 32'(update_octets)};
    if (!cache_update) begin
      count_mask = ring_high_pick ? {27'd0, 8'hFF, 29'd0} : {35'd0, {29{1'b1}}};
      count_wdata = {27'd0, wdata_q[7:0], wdata_q[31:3]};
    end
  end

  // Read a counter or a ring base half, 0 until written
  always_comb begin
    case (queue_reg)
      Q_RING_BASE_LO: field_written = ring_low_written[queue_index];
      Q_RING_BASE_HI: field_written = ring_high_written[queue_index];
      default: field_written = written[queue_index];
    endcase
    case (queue_reg)
      Q_RING_BASE_LO: count_half = {count_rdata[28:0], 3'd0};
      Q_RING_BASE_HI: count_half = {24'd0, count_rdata[36:29]};
      Q_FRAMES_TX: count_half = count_rdata[63:32];
      default: count_half = count_rdata[31:0];
    endcase
    if (!field_written) begin
      count_half = '0;
    end
  end


  // Queue registers

  for (genvar q = 0; q < NUM_TC; q++) begin : g_queue

    logic        selected;
    logic        size_clk;
    logic        prod_clk;
    logic        slope_clk;
    logic        high_clk;
    logic        low_clk;
    logic        exp_clk;
    logic        pre_clk;
    logic [15:0] size;
    logic [15:0] prod;
    logic [2:0]  ctrl;
    logic [16:0] slope;
    logic [31:0] high_limit;
    logic [31:0] low_limit;
    logic [18:0] exp_region;
    logic [18:0] pre_region;

    assign selected = write && queue_hit && (queue_index == QW'(q));

    // load the queue control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ctrl <= '0;
      end else begin
        if (selected && queue_reg == Q_QUEUE_CTRL) begin
          ctrl <= wdata_q[2:0];
        end
      end
    end

    // load the ring size
    clock_gate u_size_gate (
      .clk(clk),
      .enable(reset_open || (selected && queue_reg == Q_RING_SIZE)),
      .scan_en(scan_en),
      .gated_clk(size_clk)
    );

    always_ff @(posedge size_clk or negedge rst_n) begin
      if (!rst_n) begin
        size <= '0;
      end else begin
        size <= wdata_q[15:0];
      end
    end

    // load the producer index
    clock_gate u_prod_gate (
      .clk(clk),
      .enable(reset_open || (selected && queue_reg == Q_PROD_INDEX)),
      .scan_en(scan_en),
      .gated_clk(prod_clk)
    );

    always_ff @(posedge prod_clk or negedge rst_n) begin
      if (!rst_n) begin
        prod <= '0;
      end else begin
        prod <= wdata_q[15:0];
      end
    end

    // load the idle slope
    clock_gate u_slope_gate (
      .clk(clk),
      .enable(reset_open || (selected && queue_reg == Q_IDLE_SLOPE)),
      .scan_en(scan_en),
      .gated_clk(slope_clk)
    );

    always_ff @(posedge slope_clk or negedge rst_n) begin
      if (!rst_n) begin
        slope <= '0;
      end else begin
        slope <= wdata_q[16:0];
      end
    end

    // load the credit limits
    clock_gate u_high_gate (
      .clk(clk),
      .enable(reset_open || (selected && queue_reg == Q_HI_CREDIT)),
      .scan_en(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_limit <= 32'h7FFF_FFFF;
      end else begin
        high_limit <= wdata_q;
      end
    end

    clock_gate u_low_gate (
      .clk(clk),
      .enable(reset_open || (selected && queue_reg == Q_LO_CREDIT)),
      .scan_en(scan_en),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_limit <= 32'h8000_0000;
      end else begin
        low_limit <= wdata_q;
      end
    end

    // load the buffer regions
    clock_gate u_exp_gate (
      .clk(clk),
      .enable(reset_open || (selected && queue_reg == Q_EXP_REGION)),
      .scan_en(scan_en),
      .gated_clk(exp_clk)
    );

    always_ff @(posedge exp_clk or negedge rst_n) begin
      if (!rst_n) begin
        exp_region <= {10'(FB_REGION), 9'(q * FB_REGION)};
      end else begin
        exp_region <= {wdata_q[25:16], wdata_q[8:0]};
      end
    end

    clock_gate u_pre_gate (
      .clk(clk),
      .enable(reset_open || (selected && queue_reg == Q_PRE_REGION)),
      .scan_en(scan_en),
      .gated_clk(pre_clk)
    );

    always_ff @(posedge pre_clk or negedge rst_n) begin
      if (!rst_n) begin
        pre_region <= {10'(FB_REGION), 9'(q * FB_REGION)};
      end else begin
        pre_region <= {wdata_q[25:16], wdata_q[8:0]};
      end
    end

    // drive the settings
    assign ring_size[q] = size;
    assign prod_index[q] = prod;
    assign queue_ctrl[q] = ctrl;
    assign queue_en[q] = ctrl[0];
    assign preemptable[q] = ctrl[1] && preempt_en;
    assign cbs_en[q] = ctrl[2];
    assign idle_slope[q] = slope;
    assign hi_credit[q] = high_limit;
    assign lo_credit[q] = low_limit;
    assign exp_base[q] = exp_region[8:0];
    assign exp_size[q] = exp_region[18:9];
    assign pre_base[q] = pre_region[8:0];
    assign pre_size[q] = pre_region[18:9];
    assign ring_written[q] = {ring_high_written[q], ring_low_written[q]};

  end

endmodule
