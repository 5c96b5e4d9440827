// Frame fetch
module frame_fetch
  import tsn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // settings
  input  logic                          flush,
  input  logic [NUM_TC-1:0]             preemptable,
  input  logic [NUM_TC-1:0][8:0]        exp_base,
  input  logic [NUM_TC-1:0][9:0]        exp_size,
  input  logic [NUM_TC-1:0][8:0]        pre_base,
  input  logic [NUM_TC-1:0][9:0]        pre_size,
  input  logic [9:0]                    ct_threshold,

  // frame completion
  input  logic                          frame_done,
  input  logic [QW-1:0]                 frame_done_q,
  input  logic [NUM_TC-1:0][10:0]       done_total,

  // head descriptor
  input  logic [NUM_TC-1:0]             head_valid,
  input  logic [NUM_TC-1:0][11:0]       head_len,
  input  logic [NUM_TC-1:0][2:0]        head_offset,

  // descriptors
  input  logic [NUM_TC-1:0]             desc_avail,
  output logic                          ff_desc_req,
  output logic [QW-1:0]                 ff_desc_req_q,
  input  logic                          ff_desc_valid,
  input  logic [QW-1:0]                 ff_desc_q,
  input  logic [ADDR_W-1:0]             ff_desc_addr,
  input  logic [11:0]                   ff_desc_len,

  // frame data read clients
  output logic                          exp_rd_req,
  output logic [ADDR_W-1:0]             exp_rd_addr,
  output logic [3:0]                    exp_rd_len,
  input  logic                          exp_rd_gnt,
  output logic                          pre_rd_req,
  output logic [ADDR_W-1:0]             pre_rd_addr,
  output logic [3:0]                    pre_rd_len,
  input  logic                          pre_rd_gnt,
  input  logic [4:0]                    exp_rd_room,
  input  logic [4:0]                    pre_rd_room,
  input  logic                          exp_beat_valid,
  input  logic                          pre_beat_valid,
  input  logic [63:0]                   beat_data,

  // MAC merge reads
  input  logic                          mm_e_rd,
  input  logic [8:0]                    mm_e_addr,
  input  logic                          mm_p_rd,
  input  logic [8:0]                    mm_p_addr,

  // buffer release
  input  logic                          mm_free,
  input  logic [QW-1:0]                 mm_free_q,
  input  logic [8:0]                    mm_free_ptr,
  input  logic [NUM_TC-1:0]             mm_discard,

  // frame buffers
  output logic                          fbe_en,
  output logic                          fbe_we,
  output logic [8:0]                    fbe_addr,
  output logic [63:0]                   fbe_wdata,
  output logic                          fbp_en,
  output logic                          fbp_we,
  output logic [8:0]                    fbp_addr,
  output logic [63:0]                   fbp_wdata,

  // buffer state
  output logic [NUM_TC-1:0]             data_ready,
  output logic [NUM_TC-1:0][8:0]        head_ptr,
  output logic [NUM_TC-1:0][10:0]       wr_count
);

  localparam int WORD_W = ADDR_W - 3;
  localparam int TRACK_W = QW + 9 + 4;
  localparam int TRACK_DEPTH = 2;
  localparam int TRACK_CW = $clog2(TRACK_DEPTH + 1);

  // Words buffered that carry a started frame across the other queues' bursts in flight at its
  // start and its own next bursts: about 2 x latency + 31 cycles, 307 at 138 cycles, against 384.
  localparam int LEAD_WORDS = 48;

  typedef enum logic [1:0] {
    ISSUE_SCAN,
    ISSUE_CALC,
    ISSUE_CHECK,
    ISSUE_REQUEST
  } issue_state_t;

  // region of each queue in its buffer
  logic [NUM_TC-1:0][8:0]        region_base;
  logic [NUM_TC-1:0][9:0]        region_size;

  // frame and region state per queue
  logic [NUM_TC-1:0]             frame_valid;
  logic [NUM_TC-1:0][WORD_W-1:0] frame_addr;
  logic [NUM_TC-1:0][9:0]        frame_left;
  logic [NUM_TC-1:0][10:0]       reserve_total;
  logic [NUM_TC-1:0][10:0]       free_total;
  logic [NUM_TC-1:0]             done_block;
  logic [NUM_TC-1:0]             frame_long;
  logic [NUM_TC-1:0]             alone;

  // descriptor intake
  logic                          desc_wait;
  logic [QW-1:0]                 desc_scan;
  logic [9:0]                    desc_words;

  // issue engine
  issue_state_t                  issue_state;
  logic [QW-1:0]                 issue_queue;
  logic                          issue_buffer;
  logic [4:0]                    issue_words;
  logic [4:0]                    burst_words;
  logic [3:0]                    issue_len;
  logic [10:0]                   issue_used;
  logic [8:0]                    issue_head;
  logic [10:0]                   issue_free;
  logic [8:0]                    issue_alloc;
  logic [3:0]                    issue_wait;
  logic                          issue_request;
  logic                          issue_grant;
  logic                          issue_eligible;
  logic                          issue_skip;
  logic                          retry_skip;
  logic [NUM_TC-1:0]             same_buffer;
  logic                          urgent_other;
  logic                          claim_other;
  logic                          first_alone;
  logic                          first_wait;
  logic                          issue_stay;
  logic                          retry_pending;
  logic [QW-1:0]                 retry_queue;
  logic [WORD_W-1:0]             sel_addr;
  logic [9:0]                    sel_left;
  logic [9:0]                    sel_size;
  logic [8:0]                    sel_base;
  logic [10:0]                   sel_reserve;
  logic [9:0]                    page_room;
  logic [4:0]                    page_limit;
  logic [4:0]                    region_limit;
  logic [4:0]                    burst_limit;
  logic [4:0]                    left_limit;
  logic [4:0]                    room_limit;
  logic [4:0]                    fetch_words;
  logic [9:0]                    alloc_sum;
  logic [9:0]                    alloc_wrap;
  logic [9:0]                    alloc_limit;
  logic [WORD_W-1:0]             next_addr;
  logic [TRACK_W-1:0]            track_entry;

  // write side per buffer, [0] express and [1] preemptable
  logic [1:0]                    beat_valid;
  logic [1:0]                    mm_rd;
  logic [1:0][8:0]               mm_addr;
  logic [1:0]                    stage_empty;
  logic [1:0][63:0]              stage_data;
  logic [1:0]                    stage_push;
  logic [1:0]                    stage_pop;
  logic [1:0]                    track_empty;
  logic [1:0][TRACK_CW-1:0]      track_count;
  logic [1:0][TRACK_W-1:0]       track_head;
  logic [1:0]                    track_full;
  logic [1:0]                    track_push;
  logic [1:0]                    write_valid;
  logic [1:0][QW-1:0]            write_queue;
  logic [1:0][8:0]               write_addr;
  logic [1:0][3:0]               write_left;
  logic [1:0][8:0]               write_base;
  logic [1:0][9:0]               write_limit;
  logic [1:0]                    write_ready;
  logic [1:0]                    write_now;
  logic [1:0][63:0]              write_data;
  logic [1:0]                    write_end;
  logic [1:0]                    write_load;
  logic [1:0][9:0]               write_addr_inc;
  logic [1:0][QW-1:0]            load_queue;
  logic [1:0]                    sram_en;
  logic [1:0]                    sram_we;
  logic [1:0][8:0]               sram_addr;

  // frame completion pipeline
  logic                          done1_valid;
  logic [QW-1:0]                 done1_queue;
  logic                          done2_valid;
  logic [QW-1:0]                 done2_queue;
  logic                          done3_valid;
  logic [QW-1:0]                 done3_queue;

  // word release
  logic [10:0]                   pop_total;
  logic                          discard_valid;
  logic [QW-1:0]                 discard_queue;
  logic [10:0]                   discard_written;
  logic [10:0]                   discard_left;
  logic                          discard_ready;
  logic [QW-1:0]                 discard_ready_queue;
  logic [9:0]                    discard_words;
  logic                          discard_apply;
  logic                          release_valid;
  logic [QW-1:0]                 release_queue;
  logic [10:0]                   release_rest;
  logic [9:0]                    release_words;
  logic [9:0]                    release_sum;
  logic [9:0]                    release_limit;
  logic [8:0]                    release_ptr;
  logic [10:0]                   release_total;

  // data ready evaluation
  logic [QW-1:0]                 ready_scan;
  logic [QW-1:0]                 ready_queue;
  logic [9:0]                    ready_words;
  logic [10:0]                   ready_buffered;
  logic [9:0]                    ready_size;
  logic [4:0]                    ready_burst;
  logic                          ready_full;
  logic                          ready_value;
  logic [9:0]                    ready_threshold;
  logic                          ready_cut;
  logic [10:0]                   ready_reserved;
  logic                          ready_started;
  logic                          ready_open;
  logic                          ready_region_full;
  logic                          ready_claim;
  logic                          ready_empty;
  logic                          ready_lead;
  logic                          ready_alone;
  logic                          engine_other;
  logic [NUM_TC-1:0]             urgent;
  logic [NUM_TC-1:0]             claim;

  // choose each queue's buffer
  always_comb begin
    for (int q = 0; q < NUM_TC; q++) begin
      region_base[q] = preemptable[q] ? pre_base[q] : exp_base[q];
      region_size[q] = preemptable[q] ? pre_size[q] : exp_size[q];
    end
  end

  // request the next descriptor of a queue without a frame to fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_wait <= 1'b0;
      desc_scan <= '0;
      ff_desc_req <= 1'b0;
      ff_desc_req_q <= '0;
    end else if (flush) begin
      desc_wait <= 1'b0;
      ff_desc_req <= 1'b0;
    end else begin
      ff_desc_req <= 1'b0;
      if (ff_desc_valid) begin
        desc_wait <= 1'b0;
      end else if (!desc_wait) begin
        desc_scan <= desc_scan + 1'b1;
        if (desc_avail[desc_scan] && !frame_valid[desc_scan]) begin
          desc_wait <= 1'b1;
          ff_desc_req <= 1'b1;
          ff_desc_req_q <= desc_scan;
        end
      end
    end
  end

  // count the words that a frame covers
  assign desc_words = 10'(({1'b0, ff_desc_len} + {10'd0, ff_desc_addr[2:0]} + 13'd7) >> 3);

  // select the state of the queue in the engine
  assign sel_addr = frame_addr[issue_queue];
  assign sel_left = frame_left[issue_queue];
  assign sel_size = region_size[issue_queue];
  assign sel_base = region_base[issue_queue];
  assign sel_reserve = reserve_total[issue_queue];
  assign issue_eligible = frame_valid[issue_queue] & ~track_full[preemptable[issue_queue]];

  // Hold back the other queues of a withdrawn request's buffer until it is tried again. Otherwise
  // their smaller bursts can take the in-flight room each time it frees, and starve a frame that is
  // being sent.
  assign retry_skip = retry_pending & (issue_queue != retry_queue) & (preemptable[issue_queue] == preemptable[retry_queue]);

  // Hold back the other queues of a buffer while a frame of it is being sent and not yet wholly
  // requested, so that its later bursts come before their octets are due. This comes ahead of a
  // withdrawn request, which is usually that frame's own.
  always_comb begin
    for (int q = 0; q < NUM_TC; q++) begin
      same_buffer[q] = preemptable[q] == preemptable[issue_queue];
    end
  end

  // Hold back the other queues of a buffer while a long frame claims it before its start. A claim
  // gives way to a frame that is being sent.
  assign urgent_other = |(urgent & same_buffer);
  assign claim_other = |(claim & same_buffer);
  always_comb begin
    if (urgent[issue_queue]) begin
      issue_skip = 1'b0;
    end else if (claim[issue_queue]) begin
      issue_skip = urgent_other;
    end else begin
      issue_skip = urgent_other | claim_other | retry_skip;
    end
  end

  // limit the burst at the 4 KB page end and the frame end
  assign page_room = 10'd512 - {1'b0, sel_addr[8:0]};
  assign page_limit = (page_room < 10'(RD_MAX_BURST)) ? page_room[4:0] : 5'(RD_MAX_BURST);
  assign left_limit = (sel_left < 10'(RD_MAX_BURST)) ? sel_left[4:0] : 5'(RD_MAX_BURST);

  // Keep a burst within half a small region, so that a frame longer than its region still moves
  assign region_limit = (sel_size < 10'(2 * RD_MAX_BURST)) ? {1'b0, sel_size[4:1]} : 5'(RD_MAX_BURST);
  assign burst_limit = (page_limit < region_limit) ? page_limit : region_limit;

  // Size a burst of a frame longer than one burst to the room left in flight for its kind.
  // Otherwise a full burst behind a burst split at a page end or a frame end waits for that burst
  // to return, with fewer than 24 beats in flight. With no room at all the burst keeps its size,
  // waits and may be withdrawn. The room can only grow until the grant, because no other client
  // requests this kind. A shorter frame keeps its burst whole, since the rest of a cut burst
  // would wait for room a whole read latency.
  assign room_limit = issue_buffer ? pre_rd_room : exp_rd_room;
  assign fetch_words = (frame_long[issue_queue] && room_limit != '0 && room_limit < issue_words) ? room_limit : issue_words;

  // Hold the first burst of a long frame with an empty region until nothing of its kind is in
  // flight, so that its bursts then have the buffer's room alone
  assign first_wait = frame_long[issue_queue] & (issue_used == '0) & (room_limit != 5'(RD_MAX_INFLIGHT));

  // Request the rest of a shorter frame split at a page end next
  assign issue_stay = ~frame_long[issue_queue] & (sel_left != 10'(burst_words));

  // Place the burst after the words in use. Releases move the head pointer and the freed count
  // together, so the sum holds from the cycle in which both are taken.
  assign issue_free = {1'b0, sel_size} - issue_used;
  assign alloc_sum = {1'b0, issue_head} + issue_used[9:0];
  assign alloc_limit = {1'b0, sel_base} + sel_size;
  assign alloc_wrap = alloc_sum - sel_size;
  assign next_addr = sel_addr + WORD_W'(burst_words);
  assign track_entry = {issue_queue, issue_alloc, issue_len};

  // Reserve region words burst by burst rather than for the whole frame, so that the first words
  // of a frame can arrive while the frame ahead of it still holds most of the region.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state <= ISSUE_SCAN;
      issue_queue <= '0;
      issue_buffer <= 1'b0;
      issue_words <= '0;
      burst_words <= '0;
      issue_len <= '0;
      issue_used <= '0;
      issue_head <= '0;
      issue_alloc <= '0;
      issue_wait <= '0;
      issue_request <= 1'b0;
      retry_pending <= 1'b0;
      retry_queue <= '0;
    end else if (flush) begin
      issue_state <= ISSUE_SCAN;
      issue_request <= 1'b0;
      retry_pending <= 1'b0;
    end else begin
      case (issue_state)
        ISSUE_SCAN: begin
          if (issue_queue == retry_queue) begin
            retry_pending <= 1'b0;
          end
          if (issue_eligible && !issue_skip) begin
            issue_buffer <= preemptable[issue_queue];
            issue_state <= ISSUE_CALC;
          end else begin
            issue_queue <= issue_queue + 1'b1;
          end
        end
        ISSUE_CALC: begin
          issue_words <= (burst_limit < left_limit) ? burst_limit : left_limit;
          issue_used <= sel_reserve - free_total[issue_queue];
          issue_head <= head_ptr[issue_queue];
          issue_state <= ISSUE_CHECK;
        end
        ISSUE_CHECK: begin
          issue_alloc <= (alloc_sum >= alloc_limit) ? alloc_wrap[8:0] : alloc_sum[8:0];
          issue_wait <= '0;
          burst_words <= fetch_words;
          issue_len <= 4'(fetch_words - 5'd1);
          if (issue_free >= 11'(fetch_words) && !track_full[issue_buffer] && !first_wait) begin
            issue_request <= 1'b1;
            issue_state <= ISSUE_REQUEST;
          end else begin
            issue_queue <= issue_queue + 1'b1;
            issue_state <= ISSUE_SCAN;
          end
        end
        default: begin
          // Withdraw a request that waits long, because its kind may be at the in-flight limit
          // while the other buffer's queues need data.
          issue_wait <= issue_wait + 1'b1;
          if (issue_grant || issue_wait == 4'hf) begin
            retry_pending <= ~issue_grant;
            retry_queue <= issue_queue;
            issue_request <= 1'b0;
            if (!(issue_grant && issue_stay)) begin
              issue_queue <= issue_queue + 1'b1;
            end
            issue_state <= ISSUE_SCAN;
          end
        end
      endcase
    end
  end

  // Request frame data only while the buffer's staging FIFO is empty, which bounds its fill
  assign exp_rd_req = issue_request & ~issue_buffer & stage_empty[0] & ~flush;
  assign exp_rd_addr = {sel_addr, 3'b000};
  assign exp_rd_len = issue_len;
  assign pre_rd_req = issue_request & issue_buffer & stage_empty[1] & ~flush;
  assign pre_rd_addr = {sel_addr, 3'b000};
  assign pre_rd_len = issue_len;
  assign issue_grant = (issue_state == ISSUE_REQUEST) & (issue_buffer ? pre_rd_gnt : exp_rd_gnt);
  assign track_push = {issue_grant & issue_buffer, issue_grant & ~issue_buffer};

  // route the two buffers
  assign beat_valid = {pre_beat_valid, exp_beat_valid};
  assign mm_rd = {mm_p_rd, mm_e_rd};
  assign mm_addr = {mm_p_addr, mm_e_addr};

  for (genvar b = 0; b < 2; b++) begin : g_buffer

    assign track_full[b] = track_count[b] == TRACK_CW'(TRACK_DEPTH);

    // stage a beat that can't be written on arrival
    staging_fifo #(
      .WIDTH(64)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(flush),
      .push(stage_push[b]),
      .push_data(beat_data),
      .pop(stage_pop[b]),
      .head_data(stage_data[b]),
      .empty(stage_empty[b]),
      .count()
    );

    // track bursts in flight
    staging_fifo #(
      .WIDTH(TRACK_W),
      .DEPTH(TRACK_DEPTH)
    ) u_track (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(flush),
      .push(track_push[b]),
      .push_data(track_entry),
      .pop(write_load[b]),
      .head_data(track_head[b]),
      .empty(track_empty[b]),
      .count(track_count[b])
    );

    // Check that every beat belongs to a tracked burst
    assert property (@(posedge clk) disable iff (!rst_n || flush) beat_valid[b] |-> !track_empty[b] || write_valid[b])
      else $error("frame beat without a burst");

    // Write the oldest waiting word unless the MAC merge reads. A beat that finds the FIFO
    // empty goes straight to the SRAM, which keeps the FIFO at 4 words.
    assign write_ready[b] = ~stage_empty[b] | beat_valid[b];
    assign write_now[b] = write_valid[b] & write_ready[b] & ~mm_rd[b] & ~flush;
    assign write_data[b] = stage_empty[b] ? beat_data : stage_data[b];
    assign stage_push[b] = beat_valid[b] & ~(stage_empty[b] & write_now[b]);
    assign stage_pop[b] = write_now[b] & ~stage_empty[b];
    assign write_end[b] = write_now[b] & (write_left[b] == 4'd0);
    assign write_load[b] = ~track_empty[b] & (~write_valid[b] | write_end[b]) & ~flush;
    assign write_addr_inc[b] = {1'b0, write_addr[b]} + 10'd1;
    assign load_queue[b] = track_head[b][TRACK_W-1 -: QW];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid[b] <= 1'b0;
        write_queue[b] <= '0;
        write_addr[b] <= '0;
        write_left[b] <= '0;
      end else if (flush) begin
        write_valid[b] <= 1'b0;
      end else if (write_load[b]) begin
        write_valid[b] <= 1'b1;
        write_queue[b] <= load_queue[b];
        write_addr[b] <= track_head[b][12:4];
        write_left[b] <= track_head[b][3:0];
      end else if (write_end[b]) begin
        write_valid[b] <= 1'b0;
      end else if (write_now[b]) begin
        write_left[b] <= write_left[b] - 1'b1;
        if (write_addr_inc[b] == write_limit[b]) begin
          write_addr[b] <= write_base[b];
        end else begin
          write_addr[b] <= write_addr_inc[b][8:0];
        end
      end
    end

    // give the MAC merge read the SRAM first
    assign sram_en[b] = mm_rd[b] | write_now[b];
    assign sram_we[b] = write_now[b];
    assign sram_addr[b] = mm_rd[b] ? mm_addr[b] : write_addr[b];

  end

  // Wrap each buffer's writes at its own region registers. Neither they nor PREEMPTABLE can change
  // while a burst is in flight.
  assign write_base[0] = exp_base[write_queue[0]];
  assign write_limit[0] = {1'b0, write_base[0]} + exp_size[write_queue[0]];
  assign write_base[1] = pre_base[write_queue[1]];
  assign write_limit[1] = {1'b0, write_base[1]} + pre_size[write_queue[1]];

  // drive the frame buffers
  assign fbe_en = sram_en[0];
  assign fbe_we = sram_we[0];
  assign fbe_addr = sram_addr[0];
  assign fbe_wdata = write_data[0];
  assign fbp_en = sram_en[1];
  assign fbp_we = sram_we[1];
  assign fbp_addr = sram_addr[1];
  assign fbp_wdata = write_data[1];

  // update frame and reservation state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= '0;
      frame_long <= '0;
      frame_addr <= '0;
      frame_left <= '0;
      reserve_total <= '0;
    end else begin
      for (int q = 0; q < NUM_TC; q++) begin
        if (flush) begin
          frame_valid[q] <= 1'b0;
          reserve_total[q] <= '0;
        end else if (issue_grant && issue_queue == QW'(q)) begin
          frame_valid[q] <= sel_left != 10'(burst_words);
          frame_addr[q] <= next_addr;
          frame_left[q] <= sel_left - 10'(burst_words);
          reserve_total[q] <= sel_reserve + 11'(burst_words);
        end else if (ff_desc_valid && ff_desc_q == QW'(q)) begin
          frame_valid[q] <= desc_words != '0;
          frame_long[q] <= desc_words > 10'(RD_MAX_BURST);
          frame_addr[q] <= ff_desc_addr[ADDR_W-1:3];
          frame_left[q] <= desc_words;
        end
      end
    end
  end

  // Note a long head frame whose first burst found its buffer with nothing in flight, until another
  // queue of the buffer is granted a burst or the frame completes. Its bursts then follow each other
  // as the room comes back, as in the derivation of its start in the specification.
  assign first_alone = frame_long[issue_queue] & (room_limit == 5'(RD_MAX_INFLIGHT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alone <= '0;
    end else begin
      for (int q = 0; q < NUM_TC; q++) begin
        if (flush || (frame_done && frame_done_q == QW'(q))) begin
          alone[q] <= 1'b0;
        end else if (issue_grant && issue_queue == QW'(q)) begin
          // the first burst of a head frame
          if (reserve_total[q] == free_total[q]) begin
            alone[q] <= first_alone;
          end
        end else if (issue_grant && preemptable[q] == issue_buffer) begin
          alone[q] <= 1'b0;
        end
      end
    end
  end

  // count completed writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_count <= '0;
    end else begin
      for (int q = 0; q < NUM_TC; q++) begin
        if (flush) begin
          wr_count[q] <= '0;
        end else if ((write_now[0] && write_queue[0] == QW'(q)) || (write_now[1] && write_queue[1] == QW'(q))) begin
          wr_count[q] <= wr_count[q] + 11'd1;
        end
      end
    end
  end

  // follow a completion to its release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done1_valid <= 1'b0;
      done1_queue <= '0;
      done2_valid <= 1'b0;
      done2_queue <= '0;
    end else if (flush) begin
      done1_valid <= 1'b0;
      done2_valid <= 1'b0;
    end else begin
      done1_valid <= frame_done;
      done1_queue <= frame_done_q;
      done2_valid <= done1_valid;
      done2_queue <= done1_queue;
    end
  end

  // Release discarded words as they arrive, up to the frame end, so that a discarded frame
  // longer than its region still drains. The scan below visits each queue in turn.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_valid <= 1'b0;
      discard_queue <= '0;
      discard_written <= '0;
      discard_left <= '0;
      discard_ready <= 1'b0;
      discard_ready_queue <= '0;
      discard_words <= '0;
    end else if (flush) begin
      discard_valid <= 1'b0;
      discard_ready <= 1'b0;
    end else begin
      discard_valid <= mm_discard[ready_queue];
      discard_queue <= ready_queue;
      discard_written <= wr_count[ready_queue] - free_total[ready_queue];
      discard_left <= done_total[ready_queue] + 11'(ready_words) - free_total[ready_queue];
      discard_ready <= discard_valid;
      discard_ready_queue <= discard_queue;
      if (discard_written < discard_left) begin
        discard_words <= discard_written[9:0];
      end else begin
        discard_words <= discard_left[9:0];
      end
    end
  end

  // Drop a discard release that meets a completion, the scan comes round again
  assign discard_apply = discard_ready & mm_discard[discard_ready_queue] & ~done2_valid;

  // select the release of a completed or discarded frame
  assign release_valid = done2_valid | discard_apply;
  assign release_queue = done2_valid ? done2_queue : discard_ready_queue;
  // Free what the MAC merge left of a completed frame. Both counts of its queue hold from the
  // cycle after frame_done until this release.
  assign release_rest = done_total[release_queue] - free_total[release_queue];
  assign release_words = done2_valid ? release_rest[9:0] : discard_words;
  assign release_sum = {1'b0, head_ptr[release_queue]} + release_words;
  assign release_limit = {1'b0, region_base[release_queue]} + region_size[release_queue];
  assign release_ptr = (release_sum >= release_limit) ? 9'(release_sum - region_size[release_queue]) : release_sum[8:0];
  assign release_total = free_total[release_queue] + 11'(release_words);

  // step past a word that the MAC merge has used up
  assign pop_total = free_total[mm_free_q] + 11'd1;

  // Check that a queue never releases by both paths at once
  assert property (@(posedge clk) disable iff (!rst_n || flush) !(mm_free && release_valid && mm_free_q == release_queue))
    else $error("two releases for one queue");

  // Free region words and advance the head pointer over them. Words leave in order, so the
  // head pointer is the first word of the head frame until that frame starts, and the MAC merge's
  // next word address once it has.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_total <= '0;
      head_ptr <= '0;
    end else begin
      for (int q = 0; q < NUM_TC; q++) begin
        if (flush) begin
          free_total[q] <= '0;
          head_ptr[q] <= region_base[q];
        end else if (release_valid && release_queue == QW'(q)) begin
          free_total[q] <= release_total;
          head_ptr[q] <= release_ptr;
        end else if (mm_free && mm_free_q == QW'(q)) begin
          free_total[q] <= pop_total;
          head_ptr[q] <= mm_free_ptr;
        end
      end
    end
  end

  // block data ready while a completed frame is freed
  always_comb begin
    for (int q = 0; q < NUM_TC; q++) begin
      done_block[q] = (frame_done && frame_done_q == QW'(q)) || (done1_valid && done1_queue == QW'(q)) || (done2_valid && done2_queue == QW'(q));
    end
  end

  // Evaluate one queue per cycle, the completed one first. Data ready only rises between frame
  // completions, so a late evaluation delays a start but never admits a frame too early.
  assign ready_queue = done3_valid ? done3_queue : ready_scan;
  assign ready_words = 10'(({1'b0, head_len[ready_queue]} + {10'd0, head_offset[ready_queue]} + 13'd7) >> 3);
  assign ready_buffered = wr_count[ready_queue] - done_total[ready_queue];

  // Start a frame longer than its region once the region is as full as bursts can make it
  assign ready_size = region_size[ready_queue];
  assign ready_burst = (ready_size < 10'(2 * RD_MAX_BURST)) ? {1'b0, ready_size[4:1]} : 5'(RD_MAX_BURST);

  // Start by cut-through only with the first word written, so that the MAC merge reads it at once.
  // A later first read lets a frame at offset 6 or 7 read five words in 24 cycles, one more
  // than the staging FIFO is sized for.
  assign ready_threshold = (ct_threshold == '0) ? 10'd1 : ct_threshold;

  // Start a frame of up to one burst only once it is wholly buffered. A page end can split it,
  // and the rest can then come a whole read latency after the first part.
  // Start a longer frame at CT_THRESHOLD words only while it has its buffer alone, claimed since
  // the last evaluation and with no other queue's request in the engine, or once wholly requested
  // alone. Otherwise wait for LEAD_WORDS words, which cover the other queues' bursts in flight.
  assign ready_region_full = (ready_buffered + 11'(ready_burst)) > {1'b0, ready_size};
  assign ready_full = (ready_words > ready_size) && ready_region_full;
  assign ready_lead = ready_buffered >= 11'(LEAD_WORDS);
  assign engine_other = (issue_state != ISSUE_SCAN) && (issue_queue != ready_queue)
                      && (issue_buffer == preemptable[ready_queue]);
  assign ready_alone = alone[ready_queue] && !engine_other && (claim[ready_queue] || (ready_reserved >= 11'(ready_words)));
  assign ready_cut = (ready_words > 10'(RD_MAX_BURST)) && (ready_buffered >= 11'(ready_threshold)) && (ready_lead || ready_alone);

  assign ready_value = head_valid[ready_queue] & ((ready_buffered >= 11'(ready_words)) || ready_cut || ready_full);

  // Note a head frame that is being sent and still has words to request
  assign ready_reserved = reserve_total[ready_queue] - done_total[ready_queue];
  assign ready_started = free_total[ready_queue] != done_total[ready_queue];
  assign ready_open = head_valid[ready_queue] & ready_started & (ready_reserved < 11'(ready_words));

  // Claim the buffer for a long head frame from before its first burst, while it is fetched
  // alone, until it starts, is wholly requested, has LEAD_WORDS words buffered or fills its region
  assign ready_empty = reserve_total[ready_queue] == free_total[ready_queue];
  assign ready_claim = (alone[ready_queue] | ready_empty) & head_valid[ready_queue] & (ready_words > 10'(RD_MAX_BURST))
                     & ~ready_started & (ready_reserved < 11'(ready_words)) & ~ready_lead & ~ready_region_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_scan <= '0;
      done3_valid <= 1'b0;
      done3_queue <= '0;
    end else begin
      done3_valid <= done2_valid & ~flush;
      done3_queue <= done2_queue;
      if (!done3_valid) begin
        ready_scan <= ready_scan + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_ready <= '0;
      urgent <= '0;
      claim <= '0;
    end else begin
      for (int q = 0; q < NUM_TC; q++) begin
        if (flush || done_block[q]) begin
          data_ready[q] <= 1'b0;
          urgent[q] <= 1'b0;
          claim[q] <= 1'b0;
        end else if (ready_queue == QW'(q)) begin
          data_ready[q] <= ready_value;
          urgent[q] <= ready_open;
          claim[q] <= ready_claim;
        end
      end
    end
  end

endmodule
