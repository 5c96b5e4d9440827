// MAC merge transmitter
module mac_merge
  import tsn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,
  // decision
  input  logic                    cmd_start,
  input  logic                    cmd_resume,
  input  logic                    cmd_preempt,
  input  logic [QW-1:0]           cmd_queue,
  input  logic                    cmd_pre,
  // head frames and buffer regions
  input  logic [NUM_TC-1:0][11:0] head_len,
  input  logic [NUM_TC-1:0][2:0]  head_offset,
  input  logic [NUM_TC-1:0][8:0]  head_ptr,
  input  logic [NUM_TC-1:0][10:0] wr_count,
  input  logic [NUM_TC-1:0][8:0]  exp_base,
  input  logic [NUM_TC-1:0][9:0]  exp_size,
  input  logic [NUM_TC-1:0][8:0]  pre_base,
  input  logic [NUM_TC-1:0][9:0]  pre_size,
  // frame buffer reads
  output logic                    mm_e_rd,
  output logic [8:0]              mm_e_addr,
  output logic                    mm_p_rd,
  output logic [8:0]              mm_p_addr,
  input  logic [63:0]             fb_e_rdata,
  input  logic [63:0]             fb_p_rdata,
  // buffer release
  output logic                    mm_free,
  output logic [QW-1:0]           mm_free_q,
  output logic [8:0]              mm_free_ptr,
  output logic [NUM_TC-1:0]       mm_discard,
  output logic [NUM_TC-1:0][10:0] done_total,
  // selection status
  output logic                    mac_free,
  output logic                    preempt_permit,
  output logic                    pre_pending,
  output logic [NUM_TC-1:0]       queue_busy,
  output logic                    tx_active,
  output logic [QW-1:0]           tx_queue,
  // frame completion and events
  output logic                    frame_done,
  output logic [QW-1:0]           frame_done_q,
  output logic                    ev_frame,
  output logic                    ev_octet,
  output logic [QW-1:0]           ev_octet_q,
  output logic                    ev_fragment,
  output logic                    ev_underrun,
  output logic                    mac_busy,
  output logic                    pre_active,
  // GMII
  output logic [7:0]              gmii_txd,
  output logic                    gmii_tx_en,
  output logic                    gmii_tx_er
);

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_HEAD,
    PH_DATA,
    PH_TAIL,
    PH_IPG
  } phase_t;

  localparam int OCTET_W = 12;
  localparam int WORD_W = 10;
  localparam logic [7:0] PREAMBLE = 8'h55;
  localparam logic [7:0] SFD = 8'hD5;
  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] MCRC_MASK = 32'h0000_FFFF;

  // SMD-S, SMD-C and fragment count codes
  function automatic logic [7:0] smd_start(input logic [1:0] count);
    case (count)
      2'd0: smd_start = 8'hE6;
      2'd1: smd_start = 8'h4C;
      2'd2: smd_start = 8'h7F;
      default: smd_start = 8'hB3;
    endcase
  endfunction

  function automatic logic [7:0] smd_cont(input logic [1:0] count);
    case (count)
      2'd0: smd_cont = 8'h61;
      2'd1: smd_cont = 8'h52;
      2'd2: smd_cont = 8'h9E;
      default: smd_cont = 8'h2A;
    endcase
  endfunction

  // Words that a frame covers from its byte offset
  function automatic logic [WORD_W-1:0] span_words(input logic [2:0] offset, input logic [11:0] length);
    span_words = WORD_W'(({10'd0, offset} + {1'b0, length} + 13'd7) >> 3);
  endfunction

  // CRC-32 of IEEE 802.3, least significant bit first
  function automatic logic [31:0] crc_update(input logic [31:0] crc_in, input logic [7:0] data);
    logic [31:0] value;
    value = crc_in ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      if (value[0]) begin
        value = (value >> 1) ^ CRC_POLY;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  // transmit state
  phase_t               phase;
  logic [3:0]           count;
  logic                 tail_mcrc;
  logic [1:0]           frame_count;
  logic [1:0]           fragment_count;

  // active frame
  logic [QW-1:0]        active_queue;
  logic                 active_pre;
  logic                 active_cont;
  logic [8:0]           read_addr;
  logic [WORD_W-1:0]    read_word;
  logic [8:0]           data_addr;
  logic [2:0]           byte_index;
  logic [OCTET_W-1:0]   rest;
  logic                 rest_zero;
  logic [5:0]           fragment_octets;
  logic                 fragment_wrapped;
  logic [31:0]          crc;
  logic [10:0]          written;

  // preempted frame
  logic [QW-1:0]        saved_queue;
  logic [8:0]           saved_addr;
  logic [WORD_W-1:0]    saved_word;
  logic [2:0]           saved_byte;
  logic [OCTET_W-1:0]   saved_rest;
  logic [31:0]          saved_crc;

  // word buffer
  logic                 read_stage1;
  logic                 read_stage2;
  logic [1:0]           words_ahead;
  logic                 word_valid;
  logic                 word_here;
  logic [63:0]          buffer_word;
  logic [8:0]           read_addr_q;
  logic                 free_short;

  // per-queue consumption
  logic [NUM_TC-1:0][10:0] read_base;
  logic [NUM_TC-1:0]    discard_pending;
  logic [QW-1:0]        scan_queue;
  logic [QW-1:0]        scan_slot;
  logic [10:0]          scan_written;
  logic [WORD_W-1:0]    scan_words;

  // cycle decode
  logic                 accept;
  logic                 load;
  logic [QW-1:0]        load_queue;
  logic                 load_pre;
  logic [8:0]           region_base;
  logic [9:0]           region_size;
  logic [8:0]           region_last;
  logic [WORD_W-1:0]    active_words;
  logic                 in_data;
  logic                 preempt_now;
  logic                 data_load;
  logic                 underrun;
  logic                 last_octet;
  logic                 pop;
  logic                 next_due;
  logic                 issue;
  logic [7:0]           data_octet;
  logic [7:0]           header_octet;
  logic [31:0]          tail_value;
  logic [7:0]           tail_octet;
  logic [1:0]           tail_index;
  logic [8:0]           read_addr_next;
  logic [8:0]           data_addr_next;
  logic [QW-1:0]        written_queue;
  logic                 discard_done;
  logic                 base_update;
  logic [WORD_W-1:0]    frame_done_words;
  logic [QW-1:0]        done_queue;
  logic [WORD_W-1:0]    done_words;
  logic                 fragment_long;
  logic                 rest_long;
  logic [7:0]           txd_next;
  logic                 tx_en_next;
  logic                 tx_er_next;

  // Take a command once the IPG has ended
  assign accept = (phase == PH_IDLE) || ((phase == PH_IPG) && (count == 4'(IPG_CYCLES)));
  assign load = accept & (cmd_start | cmd_resume);
  assign load_queue = cmd_resume ? saved_queue : cmd_queue;
  assign load_pre = cmd_resume | cmd_pre;

  // Report free a cycle ahead, since the decision register lies between
  assign mac_free = (phase == PH_IDLE) || ((phase == PH_IPG) && (count >= 4'(IPG_CYCLES - 1)));

  // Read the region and length of the active frame where they are held. Region writes are
  // refused while a frame is in progress, and the head descriptor holds until the frame is done.
  always_comb begin
    if (active_pre) begin
      region_base = pre_base[active_queue];
      region_size = pre_size[active_queue];
    end else begin
      region_base = exp_base[active_queue];
      region_size = exp_size[active_queue];
    end
    region_last = 9'({1'b0, region_base} + region_size - 10'd1);
    active_words = span_words(head_offset[active_queue], head_len[active_queue]);
  end

  // Octet step decode
  assign in_data = (phase == PH_DATA);
  assign preempt_now = in_data & cmd_preempt & active_pre;
  assign data_load = in_data & ~preempt_now & word_here;
  assign underrun = in_data & ~preempt_now & ~word_here;
  // A flop of its own holds rest == 0, to keep the zero test off the completion path
  assign last_octet = data_load & rest_zero;
  assign pop = data_load & ((byte_index == 3'd7) | rest_zero);
  assign buffer_word = active_pre ? fb_p_rdata : fb_e_rdata;
  assign data_octet = buffer_word[8*byte_index +: 8];

  // Permit preemption as one AND term, so that a further condition can join it
  assign fragment_long = fragment_wrapped | (fragment_octets >= 6'(MIN_FRAG_OCTETS));
  assign rest_long = (rest >= OCTET_W'(MIN_REST_OCTETS));
  assign preempt_permit = in_data & active_pre & fragment_long & rest_long;

  // Header octets
  always_comb begin
    header_octet = PREAMBLE;
    if ((count == 4'd6) && active_cont) begin
      header_octet = smd_cont(frame_count);
    end
    if (count == 4'd7) begin
      if (active_cont) begin
        header_octet = smd_start(fragment_count);
      end else if (active_pre) begin
        header_octet = smd_start(frame_count);
      end else begin
        header_octet = SFD;
      end
    end
  end

  // FCS and mCRC octets
  assign tail_index = preempt_now ? 2'd0 : count[1:0];
  assign tail_value = ~crc ^ ((preempt_now | tail_mcrc) ? MCRC_MASK : 32'd0);
  assign tail_octet = tail_value[8*tail_index +: 8];

  // Next GMII octet
  always_comb begin
    txd_next = 8'h00;
    tx_en_next = 1'b0;
    tx_er_next = 1'b0;
    case (phase)
      PH_HEAD: begin
        txd_next = header_octet;
        tx_en_next = 1'b1;
      end
      PH_DATA: begin
        tx_en_next = 1'b1;
        if (preempt_now) begin
          txd_next = tail_octet;
        end else if (word_here) begin
          txd_next = data_octet;
        end else begin
          tx_er_next = 1'b1;
        end
      end
      PH_TAIL: begin
        txd_next = tail_octet;
        tx_en_next = 1'b1;
      end
      default: begin
        txd_next = 8'h00;
      end
    endcase
    if (load) begin
      txd_next = PREAMBLE;
      tx_en_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gmii_txd <= 8'h00;
      gmii_tx_en <= 1'b0;
      gmii_tx_er <= 1'b0;
    end else begin
      gmii_txd <= txd_next;
      gmii_tx_en <= tx_en_next;
      gmii_tx_er <= tx_er_next;
    end
  end

  // Packet phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      count <= '0;
      tail_mcrc <= 1'b0;
    end else begin
      case (phase)
        PH_HEAD: begin
          count <= count + 4'd1;
          if (count == 4'd7) begin
            phase <= PH_DATA;
          end
        end
        PH_DATA: begin
          if (preempt_now) begin
            phase <= PH_TAIL;
            count <= 4'd1;
            tail_mcrc <= 1'b1;
          end else if (underrun) begin
            phase <= PH_IPG;
            count <= '0;
          end else if (last_octet) begin
            phase <= PH_TAIL;
            count <= '0;
            tail_mcrc <= 1'b0;
          end
        end
        PH_TAIL: begin
          if (count == 4'd3) begin
            phase <= PH_IPG;
            count <= '0;
          end else begin
            count <= count + 4'd1;
          end
        end
        PH_IPG: begin
          if (count == 4'(IPG_CYCLES)) begin
            phase <= PH_IDLE;
          end else begin
            count <= count + 4'd1;
          end
        end
        default: begin
          count <= '0;
        end
      endcase
      if (load) begin
        phase <= PH_HEAD;
        count <= 4'd1;
      end
    end
  end

  // Active frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_queue <= '0;
      active_pre <= 1'b0;
      active_cont <= 1'b0;
    end else if (load) begin
      active_queue <= load_queue;
      active_pre <= load_pre;
      active_cont <= cmd_resume;
    end
  end

  // Wrap word addresses inside the region
  assign read_addr_next = (read_addr == region_last) ? region_base : read_addr + 9'd1;
  assign data_addr_next = (data_addr == region_last) ? region_base : data_addr + 9'd1;

  // Read the next word when 3 cycles are left before the current one's last octet has left,
  // so that it reaches the wrapper's capture register just as the octets move on to it. In the
  // header the cycles up to the first data octet count too.
  assign next_due = in_data ? (byte_index >= 3'd5) : (({1'b0, count} + {2'b00, byte_index}) >= 5'd13);

  // Read the current word as soon as it is written, the next one when it is due
  assign issue = ((phase == PH_HEAD) || in_data)
               && (read_word < active_words)
               && ({1'b0, read_word} < written)
               && ((words_ahead == 2'd0) || ((words_ahead == 2'd1) && next_due));

  // Frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      read_word <= '0;
      data_addr <= '0;
      byte_index <= '0;
      rest <= '0;
      rest_zero <= 1'b1;
      fragment_octets <= '0;
      fragment_wrapped <= 1'b0;
      crc <= '1;
    end else if (load) begin
      // Start the fragment count at 1 and the rest count one short, because a preempt
      // decided now lets one more data octet out before the mCRC.
      fragment_octets <= 6'd1;
      fragment_wrapped <= 1'b0;
      if (cmd_resume) begin
        read_addr <= saved_addr;
        read_word <= saved_word;
        data_addr <= saved_addr;
        byte_index <= saved_byte;
        rest <= saved_rest;
        rest_zero <= (saved_rest == '0);
        crc <= saved_crc;
      end else begin
        read_addr <= head_ptr[load_queue];
        read_word <= '0;
        data_addr <= head_ptr[load_queue];
        byte_index <= head_offset[load_queue];
        rest <= head_len[load_queue] - OCTET_W'(1);
        rest_zero <= (head_len[load_queue] == OCTET_W'(1));
        crc <= '1;
      end
    end else begin
      if (issue) begin
        read_addr <= read_addr_next;
        read_word <= read_word + WORD_W'(1);
      end
      if (data_load) begin
        byte_index <= byte_index + 3'd1;
        rest <= rest - OCTET_W'(1);
        rest_zero <= (rest == OCTET_W'(1));
        fragment_octets <= fragment_octets + 6'd1;
        if (fragment_octets == 6'h3F) begin
          fragment_wrapped <= 1'b1;
        end
        crc <= crc_update(crc, data_octet);
        if (byte_index == 3'd7) begin
          data_addr <= data_addr_next;
        end
      end
    end
  end

  // Count words written beyond the head frame start, selecting by the command to keep the phase decode off this path
  assign written_queue = (cmd_start | cmd_resume) ? load_queue : active_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= wr_count[written_queue] - read_base[written_queue];
    end
  end

  // Save the preempted frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_queue <= '0;
      saved_addr <= '0;
      saved_word <= '0;
      saved_byte <= '0;
      saved_rest <= '0;
      saved_crc <= '0;
      pre_pending <= 1'b0;
    end else begin
      if (preempt_now) begin
        saved_queue <= active_queue;
        saved_addr <= data_addr;
        // the word being sent trails the next read by the words ahead
        saved_word <= read_word - WORD_W'(words_ahead);
        saved_byte <= byte_index;
        saved_rest <= rest;
        saved_crc <= crc;
        pre_pending <= 1'b1;
      end else if (load && cmd_resume) begin
        pre_pending <= 1'b0;
      end
    end
  end

  // Frame and fragment counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      fragment_count <= '0;
      pre_active <= 1'b0;
    end else begin
      if (load && !cmd_resume && cmd_pre) begin
        fragment_count <= '0;
        pre_active <= 1'b1;
      end
      if ((phase == PH_HEAD) && (count == 4'd7) && active_cont) begin
        fragment_count <= fragment_count + 2'd1;
      end
      if (active_pre && (last_octet || underrun)) begin
        frame_count <= frame_count + 2'd1;
      end
      if (active_pre && underrun) begin
        pre_active <= 1'b0;
      end
      if (active_pre && (phase == PH_TAIL) && (count == 4'd3) && !tail_mcrc) begin
        pre_active <= 1'b0;
      end
    end
  end

  // Frame buffer read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mm_e_rd <= 1'b0;
      mm_p_rd <= 1'b0;
      read_addr_q <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      words_ahead <= '0;
    end else begin
      mm_e_rd <= issue & ~active_pre;
      mm_p_rd <= issue & active_pre;
      if (issue) begin
        read_addr_q <= read_addr;
      end
      read_stage1 <= (mm_e_rd | mm_p_rd) & ~load;
      read_stage2 <= read_stage1 & ~load;
      if (load) begin
        words_ahead <= '0;
      end else begin
        words_ahead <= words_ahead + {1'b0, issue} - {1'b0, data_load & (byte_index == 3'd7)};
      end
    end
  end

  assign mm_e_addr = read_addr_q;
  assign mm_p_addr = read_addr_q;

  // Send each octet straight from the wrapper's read capture register. Only this unit reads
  // the buffer, and the next word lands there as the current one's last octet leaves.
  assign word_here = read_stage2 | word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (load) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_here & ~pop;
    end
  end

  // Release a word once its last octet has left. A preempted frame reads its current word
  // again on resume, so a word read ahead is not released until it is used up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mm_free <= 1'b0;
      mm_free_q <= '0;
      free_short <= 1'b0;
    end else begin
      mm_free <= pop;
      mm_free_q <= active_queue;
      free_short <= byte_index != 3'd7;
    end
  end

  // Point the fetch's head pointer past the released word. A frame's last word leaves before its
  // byte 7 without moving the data address.
  assign mm_free_ptr = free_short ? data_addr_next : data_addr;

  // Scan discarded frames for their last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_queue <= '0;
      scan_slot <= '0;
      scan_written <= '0;
      scan_words <= '0;
    end else begin
      if (scan_queue == QW'(NUM_TC - 1)) begin
        scan_queue <= '0;
      end else begin
        scan_queue <= scan_queue + QW'(1);
      end
      scan_slot <= scan_queue;
      scan_written <= wr_count[scan_queue] - read_base[scan_queue];
      scan_words <= span_words(head_offset[scan_queue], head_len[scan_queue]);
    end
  end

  // Let a normal completion go first, the scan comes round again
  assign discard_done = discard_pending[scan_slot]
                      && (scan_written >= {1'b0, scan_words})
                      && !last_octet;
  assign done_queue = last_octet ? active_queue : scan_slot;
  assign done_words = last_octet ? active_words : scan_words;

  // Per-queue consumption
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_base <= '0;
      discard_pending <= '0;
    end else if (flush) begin
      read_base <= '0;
      discard_pending <= '0;
    end else begin
      // Add the completed words a cycle later, from the completion registers, to keep the choice
      // of queue off the adder's path. The queue can't start again in that cycle.
      if (base_update) begin
        read_base[frame_done_q] <= read_base[frame_done_q] + {1'b0, frame_done_words};
      end
      if (discard_done) begin
        discard_pending[scan_slot] <= 1'b0;
      end
      if (underrun) begin
        discard_pending[active_queue] <= 1'b1;
      end
    end
  end

  // Completion and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      frame_done_q <= '0;
      frame_done_words <= '0;
      base_update <= 1'b0;
      ev_frame <= 1'b0;
      ev_octet <= 1'b0;
      ev_fragment <= 1'b0;
      ev_underrun <= 1'b0;
    end else begin
      frame_done <= last_octet | discard_done;
      frame_done_q <= done_queue;
      frame_done_words <= done_words;
      base_update <= (last_octet | discard_done) & ~flush;
      ev_frame <= last_octet;
      ev_octet <= data_load;
      ev_fragment <= load & cmd_resume;
      ev_underrun <= underrun;
    end
  end

  // The context queue holds still from a data octet to its event, so it names the queue
  assign ev_octet_q = active_queue;
  assign tx_queue = active_queue;
  assign tx_active = gmii_tx_en;

  // Let the fetch release the words of discarded frames as they arrive
  assign mm_discard = discard_pending;

  // Share the completed words with the fetch
  assign done_total = read_base;

  // Status
  assign mac_busy = (phase != PH_IDLE) | pre_pending | cmd_start | cmd_resume;

  // Hold a queue busy in its completion cycle, since its data ready falls only a cycle later
  always_comb begin
    for (int q = 0; q < NUM_TC; q++) begin
      queue_busy[q] = discard_pending[q]
                    || (frame_done && (frame_done_q == QW'(q)))
                    || (((phase == PH_HEAD) || in_data) && (active_queue == QW'(q)))
                    || (pre_pending && (saved_queue == QW'(q)));
    end
  end

endmodule
