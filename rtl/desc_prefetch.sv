// Descriptor prefetch
module desc_prefetch
  import tsn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // settings
  input  logic                          port_en,
  input  logic                          flush,
  input  logic [NUM_TC-1:0]             queue_en,
  input  logic [NUM_TC-1:0][1:0]       ring_written,
  input  logic [NUM_TC-1:0][15:0]       ring_size,
  input  logic [NUM_TC-1:0][15:0]       prod_index,
  output logic [NUM_TC-1:0][15:0]       cons_index,

  // descriptor read client
  output logic                          desc_rd_req,
  output logic [ADDR_W-1:0]             desc_rd_addr,
  output logic [3:0]                    desc_rd_len,
  input  logic                          desc_rd_gnt,
  input  logic                          desc_beat_valid,
  input  logic [63:0]                   beat_data,

  // frame completion
  input  logic                          frame_done,
  input  logic [QW-1:0]                 frame_done_q,

  // head descriptor
  output logic [NUM_TC-1:0]             head_valid,
  output logic [NUM_TC-1:0][11:0]       head_len,
  output logic [NUM_TC-1:0][2:0]        head_offset,

  // descriptors to frame fetch
  output logic [NUM_TC-1:0]             desc_avail,
  input  logic                          ff_desc_req,
  input  logic [QW-1:0]                 ff_desc_req_q,
  output logic                          ff_desc_valid,
  output logic [QW-1:0]                 ff_desc_q,
  output logic [ADDR_W-1:0]             ff_desc_addr,
  output logic [11:0]                   ff_desc_len,

  // descriptor cache
  output logic                          desc_en,
  output logic                          desc_we,
  output logic [7:0]                    desc_addr,
  output logic [63:0]                   desc_wdata,
  input  logic [51:0]                   desc_rdata,

  // queue counter and ring base words
  input  logic                          count_req,
  input  logic                          count_we,
  input  logic                          count_ring,
  input  logic [QW-1:0]                 count_queue,
  input  logic [63:0]                   count_wdata,
  input  logic [63:0]                   count_mask,
  output logic                          count_free,
  input  logic                          count_busy,
  output logic [63:0]                   desc_mask
);

  // Cache slots follow a sequence count per queue rather than the ring index, because a ring
  // whose size is no multiple of the slot count would otherwise reuse a slot still in use.
  // Words 128 and up hold the queue counters, and the ring bases follow them.
  localparam int SLOT_W = 5;
  localparam logic [7:0] COUNT_WORD = 8'd128;
  localparam logic [7:0] RING_WORD = COUNT_WORD + 8'(NUM_TC);
  localparam int SLOTS = 1 << SLOT_W;
  localparam int COUNT_W = SLOT_W + 1;
  localparam int TRACK_W = QW + SLOT_W + 4;
  localparam int TRACK_DEPTH = 2;
  localparam int TRACK_CW = $clog2(TRACK_DEPTH + 1);

  typedef enum logic [2:0] {
    FETCH_SCAN,
    FETCH_BASE,
    FETCH_WAIT,
    FETCH_CALC,
    FETCH_SIZE,
    FETCH_REQUEST
  } fetch_state_t;

  // ring and cache state
  logic [NUM_TC-1:0][COUNT_W-1:0] reserve_count;
  logic [NUM_TC-1:0][COUNT_W-1:0] written_count;
  logic [NUM_TC-1:0][COUNT_W-1:0] taken_count;
  logic [NUM_TC-1:0][COUNT_W-1:0] consumed_count;
  logic [COUNT_W-1:0]             scan_cached;
  logic [COUNT_W-1:0]             reserved;
  logic                           fetch_wanted;
  logic [NUM_TC-1:0]              promote;
  logic [NUM_TC-1:0]              next_valid;
  logic [NUM_TC-1:0][11:0]        next_len;
  logic [NUM_TC-1:0][2:0]         next_offset;
  logic                           need_head;
  logic                           need_next;
  logic [NUM_TC-1:0]              done_at;
  logic [NUM_TC-1:0]              load_here;
  logic                           reset_open;

  // fetch engine
  fetch_state_t                   fetch_state;
  logic [QW-1:0]                  fetch_queue;
  logic [ADDR_W-1:0]              burst_addr;
  logic [4:0]                     end_limit;
  logic [4:0]                     avail_limit;
  logic [4:0]                     room_limit;
  logic [4:0]                     burst_words;
  logic [4:0]                     burst_size;
  logic [3:0]                     burst_len;
  logic [9:0]                     page_room;
  logic [4:0]                     page_limit;
  logic [4:0]                     address_limit;
  logic [4:0]                     queue_limit;
  logic                           request;
  logic                           granted;
  logic [15:0]                    sel_fetch;
  logic [15:0]                    sel_size;
  logic [15:0]                    sel_prod;
  logic [ADDR_W-1:0]              sel_base;
  logic [15:0]                    to_end;
  logic [16:0]                    ahead;
  logic [COUNT_W-1:0]             room;
  logic [16:0]                    fetch_sum;
  logic [15:0]                    fetch_point;
  logic [COUNT_W-1:0]             reserve_next;
  logic [15:0]                    cons_next;
  logic                           cons_wrap;
  logic                           calc_clk;
  logic                           ring_read;
  logic [1:0]                     base_written;

  // write side
  logic                           track_empty;
  logic [TRACK_CW-1:0]            track_count;
  logic [TRACK_W-1:0]             track_head;
  logic [TRACK_W-1:0]             track_entry;
  logic                           track_full;
  logic                           write_valid;
  logic [QW-1:0]                  write_queue;
  logic [SLOT_W-1:0]              write_slot;
  logic [3:0]                     write_left;
  logic                           write_now;
  logic                           write_end;
  logic                           write_load;

  // read side
  logic                           ff_pending;
  logic [QW-1:0]                  ff_queue;
  logic [SLOT_W-1:0]              ff_slot;
  logic                           ff_read;
  logic                           load_pending;
  logic                           load_issued;
  logic                           load_cancel;
  logic                           load_next;
  logic [QW-1:0]                  load_queue;
  logic [SLOT_W-1:0]              load_slot;
  logic [QW-1:0]                  load_scan;
  logic                           load_start;
  logic                           load_read;
  logic                           load_keep;
  logic                           read1_ff;
  logic                           read1_load;
  logic [QW-1:0]                  read1_queue;
  logic                           read2_ff;
  logic                           read2_load;
  logic [QW-1:0]                  read2_queue;

  // derive cache levels per queue
  always_comb begin
    for (int q = 0; q < NUM_TC; q++) begin
      desc_avail[q] = written_count[q] != taken_count[q];
      done_at[q] = frame_done & (frame_done_q == QW'(q));
    end
  end

  // Judge only the queues that the scans point at, since nothing else reads the result
  assign scan_cached = written_count[load_scan] - consumed_count[load_scan];
  assign need_head = ~head_valid[load_scan] & ~promote[load_scan] & (scan_cached != '0);
  assign need_next = head_valid[load_scan] & ~next_valid[load_scan] & (scan_cached[COUNT_W-1:1] != '0);
  assign reserved = reserve_count[fetch_queue] - consumed_count[fetch_queue];
  assign fetch_wanted = queue_en[fetch_queue] & (sel_size > 16'd1) & (sel_fetch != sel_prod) & (reserved != COUNT_W'(SLOTS));

  // select the ring of the queue in the fetch engine
  assign sel_size = ring_size[fetch_queue];

  // Derive the fetch index from the consumer index and the descriptors reserved ahead of it,
  // which advance together while PROD_INDEX keeps to the ring's rules
  assign fetch_sum = {1'b0, cons_index[fetch_queue]} + 17'(reserved);
  assign sel_fetch = (fetch_sum >= {1'b0, sel_size}) ? 16'(fetch_sum - {1'b0, sel_size}) : fetch_sum[15:0];
  assign sel_prod = prod_index[fetch_queue];
  // Take the ring base from the cache word read for this burst, 0 for a half never written.
  // The flags of the queue are registered while the read is under way, to keep their
  // selection off the address adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_written <= '0;
    end else begin
      base_written <= ring_written[fetch_queue];
    end
  end

  assign sel_base = {base_written[1] ? desc_rdata[36:29] : 8'd0,
                     base_written[0] ? desc_rdata[28:0] : 29'd0,
                     3'd0};
  assign to_end = sel_size - fetch_point;
  assign ahead = {1'b0, sel_prod} - {1'b0, fetch_point};
  assign room = COUNT_W'(SLOTS) - reserved;
  assign reserve_next = reserve_count[fetch_queue] + COUNT_W'(burst_words);

  // limit the burst at the 4 KB page end
  assign page_room = 10'd512 - {1'b0, burst_addr[11:3]};
  assign page_limit = (page_room < 10'(RD_MAX_BURST)) ? page_room[4:0] : 5'(RD_MAX_BURST);

  // take the smallest limit
  assign address_limit = (page_limit < end_limit) ? page_limit : end_limit;
  assign queue_limit = (avail_limit < room_limit) ? avail_limit : room_limit;

  assign track_full = track_count == TRACK_CW'(TRACK_DEPTH);
  assign desc_rd_req = request & ~flush & ~count_busy;
  assign burst_size = (address_limit < queue_limit) ? address_limit : queue_limit;
  assign desc_rd_len = burst_len;
  assign desc_rd_addr = burst_addr;
  assign granted = desc_rd_gnt & (fetch_state == FETCH_REQUEST);
  assign track_entry = {fetch_queue, reserve_count[fetch_queue][SLOT_W-1:0], desc_rd_len};

  // Hold the scanned queue's fetch index for the burst calculation, which keeps its
  // derivation off the calculation's paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_point <= '0;
    end else if (fetch_state == FETCH_SCAN) begin
      fetch_point <= sel_fetch;
    end
  end

  // run the fetch engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_SCAN;
      fetch_queue <= '0;
      request <= 1'b0;
      burst_words <= '0;
      burst_len <= '0;
    end else if (flush) begin
      fetch_state <= FETCH_SCAN;
      request <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_SCAN: begin
          if (port_en && fetch_wanted && !track_full) begin
            fetch_state <= FETCH_BASE;
          end else begin
            fetch_queue <= fetch_queue + 1'b1;
          end
        end
        FETCH_BASE: begin
          if (ring_read) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          fetch_state <= FETCH_CALC;
        end
        FETCH_CALC: begin
          fetch_state <= FETCH_SIZE;
        end
        FETCH_SIZE: begin
          burst_words <= burst_size;
          burst_len <= 4'(burst_size - 5'd1);
          // Skip an empty burst, which a PROD_INDEX moved backwards can produce
          if (address_limit != '0 && queue_limit != '0) begin
            request <= 1'b1;
            fetch_state <= FETCH_REQUEST;
          end else begin
            fetch_queue <= fetch_queue + 1'b1;
            fetch_state <= FETCH_SCAN;
          end
        end
        default: begin
          if (desc_rd_gnt) begin
            request <= 1'b0;
            fetch_queue <= fetch_queue + 1'b1;
            fetch_state <= FETCH_SCAN;
          end
        end
      endcase
    end
  end

  // Open every gate below during reset, so that a simulation that starts
  // with the reset already low still clocks each gated register into its
  // reset value.
  assign reset_open = !rst_n;

  // size the burst
  clock_gate u_calc_gate (
    .clk(clk),
    .enable(reset_open || (!flush && fetch_state == FETCH_CALC)),
    .scan_en(scan_en),
    .gated_clk(calc_clk)
  );

  always_ff @(posedge calc_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_addr <= '0;
      end_limit <= '0;
      avail_limit <= '0;
      room_limit <= '0;
    end else begin
      burst_addr <= sel_base + ADDR_W'({fetch_point, 3'b000});
      end_limit <= (to_end <= 16'(RD_MAX_BURST)) ? to_end[4:0] : 5'(RD_MAX_BURST);
      avail_limit <= (ahead[16] || ahead[15:0] > 16'(RD_MAX_BURST)) ? 5'(RD_MAX_BURST) : ahead[4:0];
      room_limit <= (room > COUNT_W'(RD_MAX_BURST)) ? 5'(RD_MAX_BURST) : room[4:0];
    end
  end

  // advance reserve counts on a grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_count <= '0;
    end else begin
      for (int q = 0; q < NUM_TC; q++) begin
        if (flush) begin
          reserve_count[q] <= '0;
        end else if (granted && fetch_queue == QW'(q)) begin
          reserve_count[q] <= reserve_next;
        end
      end
    end
  end

  // track bursts in flight
  staging_fifo #(
    .WIDTH(TRACK_W),
    .DEPTH(TRACK_DEPTH)
  ) u_track (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(flush),
    .push(granted),
    .push_data(track_entry),
    .pop(write_load),
    .head_data(track_head),
    .empty(track_empty),
    .count(track_count)
  );

  // Write each descriptor in its arrival cycle, ahead of the cache reads. The burst's write
  // address is loaded from its tracking entry long before its first beat can return.
  assign write_now = desc_beat_valid & ~flush;
  assign write_end = write_now & (write_left == 4'd0);
  assign write_load = ~track_empty & (~write_valid | write_end) & ~flush;

  // Check that every descriptor beat finds its write address
  assert property (@(posedge clk) disable iff (!rst_n || flush) desc_beat_valid |-> write_valid)
    else $error("descriptor beat without a write address");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_queue <= '0;
      write_slot <= '0;
      write_left <= '0;
    end else if (flush) begin
      write_valid <= 1'b0;
    end else if (write_load) begin
      write_valid <= 1'b1;
      write_queue <= track_head[TRACK_W-1 -: QW];
      write_slot <= track_head[SLOT_W+3:4];
      write_left <= track_head[3:0];
    end else if (write_end) begin
      write_valid <= 1'b0;
    end else if (write_now) begin
      write_slot <= write_slot + 1'b1;
      write_left <= write_left - 1'b1;
    end
  end

  // count written descriptors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= '0;
    end else begin
      for (int q = 0; q < NUM_TC; q++) begin
        if (flush) begin
          written_count[q] <= '0;
        end else if (write_now && write_queue == QW'(q)) begin
          written_count[q] <= written_count[q] + 1'b1;
        end
      end
    end
  end

  // take descriptors for frame fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_pending <= 1'b0;
      ff_queue <= '0;
      ff_slot <= '0;
      taken_count <= '0;
    end else if (flush) begin
      ff_pending <= 1'b0;
      taken_count <= '0;
    end else begin
      if (ff_desc_req) begin
        ff_pending <= 1'b1;
        ff_queue <= ff_desc_req_q;
        ff_slot <= taken_count[ff_desc_req_q][SLOT_W-1:0];
        taken_count[ff_desc_req_q] <= taken_count[ff_desc_req_q] + 1'b1;
      end else if (ff_read) begin
        ff_pending <= 1'b0;
      end
    end
  end

  // Check that frame fetch waits for each descriptor before asking again
  assert property (@(posedge clk) disable iff (!rst_n || flush) ff_desc_req |-> !ff_pending && !read1_ff && !read2_ff && desc_avail[ff_desc_req_q])
    else $error("descriptor taken while another is pending or none is cached");

  // Keep the descriptor after the head in registers too, so that the head follows frame_done
  // within two cycles even while staging writes hold the cache port.
  assign load_start = ~load_pending & (need_head | need_next) & ~done_at[load_scan] & ~flush;
  assign load_keep = ~load_cancel & ~(done_at[load_queue]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_issued <= 1'b0;
      load_cancel <= 1'b0;
      load_next <= 1'b0;
      load_queue <= '0;
      load_slot <= '0;
      load_scan <= '0;
    end else if (flush) begin
      load_pending <= 1'b0;
      load_issued <= 1'b0;
      load_cancel <= 1'b0;
    end else if (load_start) begin
      load_pending <= 1'b1;
      load_issued <= 1'b0;
      load_cancel <= 1'b0;
      load_next <= ~need_head;
      load_queue <= load_scan;
      load_slot <= consumed_count[load_scan][SLOT_W-1:0] + SLOT_W'(!need_head);
      load_scan <= load_scan + 1'b1;
    end else if (!load_pending) begin
      load_scan <= load_scan + 1'b1;
    end else if (read2_load) begin
      load_pending <= 1'b0;
      load_issued <= 1'b0;
      load_cancel <= 1'b0;
    end else if (!load_issued && done_at[load_queue]) begin
      load_pending <= 1'b0;
    end else begin
      if (load_read) begin
        load_issued <= 1'b1;
      end
      if (done_at[load_queue]) begin
        load_cancel <= 1'b1;
      end
    end
  end

  // share the cache port, staging writes first
  assign ff_read = ff_pending & ~write_now & ~flush;
  assign load_read = load_pending & ~load_issued & ~done_at[load_queue] & ~write_now & ~ff_pending & ~flush;

  // Read the ring base after the descriptor accesses, and give the port registers the
  // cycles that are left
  assign ring_read = (fetch_state == FETCH_BASE) & ~write_now & ~ff_read & ~load_read & ~flush;
  assign count_free = ~write_now & ~ff_read & ~load_read & ~ring_read;

  assign desc_en = write_now | ff_read | load_read | ring_read | (count_req & count_free);
  assign desc_we = write_now | (count_req & count_free & count_we);
  assign desc_wdata = write_now ? beat_data : count_wdata;
  assign desc_mask = write_now ? '1 : count_mask;

  always_comb begin
    if (write_now) begin
      desc_addr = 8'({write_queue, write_slot});
    end else if (ff_read) begin
      desc_addr = 8'({ff_queue, ff_slot});
    end else if (load_read) begin
      desc_addr = 8'({load_queue, load_slot});
    end else if (ring_read) begin
      desc_addr = RING_WORD + 8'(fetch_queue);
    end else if (count_ring) begin
      desc_addr = RING_WORD + 8'(count_queue);
    end else begin
      desc_addr = COUNT_WORD + 8'(count_queue);
    end
  end

  // Check that the descriptors and the counter words fit the cache
  assert property (@(posedge clk) NUM_TC * (SLOTS + 2) <= DESC_DEPTH && NUM_TC * SLOTS <= int'(COUNT_WORD))
    else $error("%m descriptor cache too small for the classes");

  // follow reads to the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_ff <= 1'b0;
      read1_load <= 1'b0;
      read1_queue <= '0;
      read2_ff <= 1'b0;
      read2_load <= 1'b0;
      read2_queue <= '0;
    end else if (flush) begin
      read1_ff <= 1'b0;
      read1_load <= 1'b0;
      read2_ff <= 1'b0;
      read2_load <= 1'b0;
    end else begin
      read1_ff <= ff_read;
      read1_load <= load_read;
      read1_queue <= ff_queue;
      read2_ff <= read1_ff;
      read2_load <= read1_load;
      read2_queue <= read1_queue;
    end
  end

  // return descriptors to frame fetch
  assign ff_desc_valid = read2_ff;
  assign ff_desc_q = read2_queue;
  assign ff_desc_addr = desc_rdata[ADDR_W-1:0];
  assign ff_desc_len = desc_rdata[51:40];

  // load head and next descriptors, and promote on frame completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
      promote <= '0;
      next_valid <= '0;
    end else begin
      for (int q = 0; q < NUM_TC; q++) begin
        if (flush) begin
          head_valid[q] <= 1'b0;
          promote[q] <= 1'b0;
          next_valid[q] <= 1'b0;
        end else if (done_at[q]) begin
          head_valid[q] <= 1'b0;
          promote[q] <= next_valid[q];
          next_valid[q] <= 1'b0;
        end else if (promote[q]) begin
          head_valid[q] <= 1'b1;
          promote[q] <= 1'b0;
        end else if (load_here[q]) begin
          if (load_next) begin
            next_valid[q] <= 1'b1;
          end else begin
            head_valid[q] <= 1'b1;
          end
        end
      end
    end
  end

  // load the head and next lengths and offsets
  for (genvar q = 0; q < NUM_TC; q++) begin : g_descriptor
    logic        head_clk;
    logic        next_clk;
    logic [11:0] head_length;
    logic [2:0]  head_start;
    logic [11:0] next_length;
    logic [2:0]  next_start;

    assign load_here[q] = ~flush & ~done_at[q] & ~promote[q] & read2_load & load_keep & (load_queue == QW'(q));

    clock_gate u_head_gate (
      .clk(clk),
      .enable(reset_open || (!flush && done_at[q]) || (load_here[q] && !load_next)),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_length <= '0;
        head_start <= '0;
      end else if (done_at[q]) begin
        head_length <= next_len[q];
        head_start <= next_offset[q];
      end else begin
        head_length <= desc_rdata[51:40];
        head_start <= desc_rdata[2:0];
      end
    end

    clock_gate u_next_gate (
      .clk(clk),
      .enable(reset_open || (load_here[q] && load_next)),
      .scan_en(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_length <= '0;
        next_start <= '0;
      end else begin
        next_length <= desc_rdata[51:40];
        next_start <= desc_rdata[2:0];
      end
    end

    assign head_len[q] = head_length;
    assign head_offset[q] = head_start;
    assign next_len[q] = next_length;
    assign next_offset[q] = next_start;
  end

  // advance the consumer index on frame completion
  assign cons_next = cons_index[frame_done_q] + 16'd1;
  assign cons_wrap = cons_next == ring_size[frame_done_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumed_count <= '0;
    end else begin
      for (int q = 0; q < NUM_TC; q++) begin
        if (flush) begin
          consumed_count[q] <= '0;
        end else if (done_at[q]) begin
          consumed_count[q] <= consumed_count[q] + 1'b1;
        end
      end
    end
  end

  for (genvar q = 0; q < NUM_TC; q++) begin : g_cons_index
    logic        index_clk;
    logic [15:0] index;

    clock_gate u_index_gate (
      .clk(clk),
      .enable(reset_open || (!flush && done_at[q])),
      .scan_en(scan_en),
      .gated_clk(index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
      if (!rst_n) begin
        index <= '0;
      end else if (cons_wrap) begin
        index <= '0;
      end else begin
        index <= cons_next;
      end
    end

    assign cons_index[q] = index;
  end

endmodule
