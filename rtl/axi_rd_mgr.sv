// AXI read manager
module axi_rd_mgr
  import tsn_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // slice requests
  input  logic [NUM_PORTS-1:0]              req_valid,
  input  logic [NUM_PORTS-1:0][1:0]         req_kind,
  input  logic [NUM_PORTS-1:0][ADDR_W-1:0]  req_addr,
  input  logic [NUM_PORTS-1:0][3:0]         req_len,
  output logic [NUM_PORTS-1:0]              req_credit,

  // settings
  input  logic [3:0]                        ar_cache,
  input  logic [2:0]                        ar_prot,

  // read address channel
  output logic                              axi_arvalid,
  input  logic                              axi_arready,
  output logic [ADDR_W-1:0]                 axi_araddr,
  output logic [3:0]                        axi_arid,
  output logic [7:0]                        axi_arlen,
  output logic [2:0]                        axi_arsize,
  output logic [1:0]                        axi_arburst,
  output logic [3:0]                        axi_arcache,
  output logic [2:0]                        axi_arprot,

  // read data channel
  input  logic                              axi_rvalid,
  output logic                              axi_rready,
  input  logic [63:0]                       axi_rdata,
  input  logic [3:0]                        axi_rid,
  input  logic [1:0]                        axi_rresp,
  input  logic                              axi_rlast,

  // read beats to the slices
  output logic                              beat_valid,
  output logic [3:0]                        beat_id,
  output logic [63:0]                       beat_data,
  output logic [1:0]                        beat_resp,
  output logic                              beat_last,
  output logic                              rd_error
);

  localparam int DEPTH = RD_REQ_CREDITS;
  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int SLICE_W = $clog2(NUM_PORTS);
  localparam int ENTRY_W = 2 + ADDR_W + 4;

  logic [NUM_PORTS-1:0][DEPTH-1:0][ENTRY_W-1:0] fifo_entry;
  logic [NUM_PORTS-1:0][PTR_W-1:0]              write_ptr;
  logic [NUM_PORTS-1:0][PTR_W-1:0]              read_ptr;
  logic [NUM_PORTS-1:0][COUNT_W-1:0]            fifo_count;
  logic [NUM_PORTS-1:0]                         fifo_ready;
  logic [NUM_PORTS-1:0][ENTRY_W-1:0]            fifo_head;
  logic [NUM_PORTS-1:0]                         pop;

  logic [SLICE_W-1:0]                           last_slice;
  logic [SLICE_W-1:0]                           pick;
  logic [SLICE_W-1:0]                           candidate;
  logic                                         pick_valid;
  logic                                         ar_load;

  logic                                         ar_valid_q;
  logic [SLICE_W-1:0]                           ar_slice_q;
  logic [1:0]                                   ar_kind_q;
  logic [ADDR_W-1:0]                            ar_addr_q;
  logic [3:0]                                   ar_len_q;
  logic [3:0]                                   ar_cache_q;
  logic [2:0]                                   ar_prot_q;

  logic                                         rready_q;
  logic                                         r_valid_q;
  logic [3:0]                                   r_id_q;
  logic [63:0]                                  r_data_q;
  logic [1:0]                                   r_resp_q;
  logic                                         r_last_q;

  // Request queues

  // Each slice holds a credit for every request it sends, so its queue never
  // overflows and needs no ready.
  for (genvar slice = 0; slice < NUM_PORTS; slice++) begin : g_queue

    // store requests as they arrive
    always_ff @(posedge clk) begin
      if (req_valid[slice]) begin
        fifo_entry[slice][write_ptr[slice]] <= {req_kind[slice], req_addr[slice], req_len[slice]};
      end
    end

    // move pointers and count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr[slice] <= '0;
        read_ptr[slice] <= '0;
        fifo_count[slice] <= '0;
      end else begin
        if (req_valid[slice]) begin
          write_ptr[slice] <= (write_ptr[slice] == PTR_W'(DEPTH - 1)) ? '0 : write_ptr[slice] + 1'b1;
        end
        if (pop[slice]) begin
          read_ptr[slice] <= (read_ptr[slice] == PTR_W'(DEPTH - 1)) ? '0 : read_ptr[slice] + 1'b1;
        end
        if (req_valid[slice] && !pop[slice]) begin
          fifo_count[slice] <= fifo_count[slice] + 1'b1;
        end else if (!req_valid[slice] && pop[slice]) begin
          fifo_count[slice] <= fifo_count[slice] - 1'b1;
        end
      end
    end

    assign fifo_ready[slice] = (fifo_count[slice] != '0);
    assign fifo_head[slice] = fifo_entry[slice][read_ptr[slice]];
    assign pop[slice] = ar_load && (pick == SLICE_W'(slice));

  end

  // Arbitration

  // pick the next waiting slice after the last one served
  always_comb begin
    pick_valid = 1'b0;
    pick = last_slice;
    candidate = last_slice;
    for (int step = 1; step <= NUM_PORTS; step++) begin
      candidate = last_slice + SLICE_W'(step);
      if (!pick_valid && fifo_ready[candidate]) begin
        pick_valid = 1'b1;
        pick = candidate;
      end
    end
  end

  assign ar_load = pick_valid && (!ar_valid_q || axi_arready);

  // Read address register

  // hold the address register at the pins until the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      last_slice <= SLICE_W'(NUM_PORTS - 1);
    end else begin
      if (ar_load) begin
        ar_valid_q <= 1'b1;
        last_slice <= pick;
      end else if (axi_arready) begin
        ar_valid_q <= 1'b0;
      end
    end
  end

  // Take cache and protection with the request, because AXI needs them stable
  // while the address is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_slice_q <= '0;
      ar_kind_q <= '0;
      ar_addr_q <= '0;
      ar_len_q <= '0;
      ar_cache_q <= '0;
      ar_prot_q <= '0;
    end else if (ar_load) begin
      ar_slice_q <= pick;
      {ar_kind_q, ar_addr_q, ar_len_q} <= fifo_head[pick];
      ar_cache_q <= ar_cache;
      ar_prot_q <= ar_prot;
    end
  end

  // return a credit for each request taken from a queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_credit <= '0;
    end else begin
      req_credit <= pop;
    end
  end

  assign axi_arvalid = ar_valid_q;
  assign axi_araddr = ar_addr_q;
  assign axi_arid = {ar_slice_q, ar_kind_q};
  assign axi_arlen = {4'd0, ar_len_q};
  assign axi_arsize = 3'b011;
  assign axi_arburst = 2'b01;
  assign axi_arcache = ar_cache_q;
  assign axi_arprot = ar_prot_q;

  // Read data register

  // raise ready once the reset has ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      r_valid_q <= axi_rvalid && rready_q;
    end
  end

  // register the beat at the pins
  always_ff @(posedge clk) begin
    if (axi_rvalid) begin
      r_id_q <= axi_rid;
      r_data_q <= axi_rdata;
      r_resp_q <= axi_rresp;
      r_last_q <= axi_rlast;
    end
  end

  assign axi_rready = rready_q;
  assign beat_valid = r_valid_q;
  assign beat_id = r_id_q;
  assign beat_data = r_data_q;
  assign beat_resp = r_resp_q;
  assign beat_last = r_last_q;
  assign rd_error = r_valid_q && (r_resp_q != 2'b00);

endmodule
