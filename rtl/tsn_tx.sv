// TSN transmit scheduler and DMA
module tsn_tx
  import tsn_pkg::*;
(
  // clocks and resets
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,

  // read address channel
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [39:0] axi_araddr,
  output logic [3:0]  axi_arid,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,

  // read data channel
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [63:0] axi_rdata,
  input  logic [3:0]  axi_rid,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,

  // port transmit
  output logic [7:0]  gmii0_txd,
  output logic        gmii0_tx_en,
  output logic        gmii0_tx_er,
  output logic [7:0]  gmii1_txd,
  output logic        gmii1_tx_en,
  output logic        gmii1_tx_er,
  output logic [7:0]  gmii2_txd,
  output logic        gmii2_tx_en,
  output logic        gmii2_tx_er,
  output logic [7:0]  gmii3_txd,
  output logic        gmii3_tx_en,
  output logic        gmii3_tx_er,

  // chip time
  input  logic [63:0] time_ns,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [13:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  localparam int SLICE_W = $clog2(NUM_PORTS);

  // resets
  logic                              core_rst_sync_n;
  logic                              reg_rst_sync_n;

  // time
  logic [TIME_W-1:0]                 time_now;
  logic [NUM_PORTS-1:0][TIME_W-1:0]  time_port;

  // read requests
  logic [NUM_PORTS-1:0]              rd_req_valid;
  logic [NUM_PORTS-1:0][1:0]         rd_req_kind;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]  rd_req_addr;
  logic [NUM_PORTS-1:0][3:0]         rd_req_len;
  logic [NUM_PORTS-1:0]              rd_req_credit;

  // read beats
  logic                              beat_valid;
  logic [3:0]                        beat_id;
  logic [63:0]                       beat_data;
  logic [1:0]                        beat_resp;
  logic                              beat_last;
  logic [NUM_PORTS-1:0]              rd_rvalid;
  logic                              rd_error;

  // register bus
  logic                              bus_req;
  logic                              bus_we;
  logic [13:0]                       bus_addr;
  logic [31:0]                       bus_wdata;
  logic                              bus_ack;
  logic [31:0]                       bus_rdata;
  logic                              bus_err;
  logic                              glob_req;
  logic                              glob_we;
  logic [12:0]                       glob_addr;
  logic [31:0]                       glob_wdata;
  logic                              glob_ack;
  logic [31:0]                       glob_rdata;
  logic                              glob_err;
  logic [NUM_PORTS-1:0]              csr_req;
  logic [NUM_PORTS-1:0]              csr_we;
  logic [NUM_PORTS-1:0][10:0]        csr_addr;
  logic [NUM_PORTS-1:0][31:0]        csr_wdata;
  logic [NUM_PORTS-1:0]              csr_ack;
  logic [NUM_PORTS-1:0][31:0]        csr_rdata;
  logic [NUM_PORTS-1:0]              csr_err;

  // settings
  logic [3:0]                        ar_cache;
  logic [2:0]                        ar_prot;

  // port transmit
  logic [NUM_PORTS-1:0][7:0]         gmii_txd;
  logic [NUM_PORTS-1:0]              gmii_tx_en;
  logic [NUM_PORTS-1:0]              gmii_tx_er;

  // slice scan chains
  logic [NUM_PORTS-1:0][3:0]         port_scan_in;
  logic [NUM_PORTS-1:0][3:0]         port_scan_out;

  // Resets

  // The slices take the raw core reset and release it themselves, so no
  // released reset runs along the die.
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_rst_sync_n)
  );

  // Time

  time_dist u_time (
    .clk(core_clk),
    .time_in(time_ns),
    .time_now(time_now),
    .time_port(time_port)
  );

  // Read manager

  axi_rd_mgr u_axi (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .req_valid(rd_req_valid),
    .req_kind(rd_req_kind),
    .req_addr(rd_req_addr),
    .req_len(rd_req_len),
    .req_credit(rd_req_credit),
    .ar_cache(ar_cache),
    .ar_prot(ar_prot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .beat_valid(beat_valid),
    .beat_id(beat_id),
    .beat_data(beat_data),
    .beat_resp(beat_resp),
    .beat_last(beat_last),
    .rd_error(rd_error)
  );

  // decode the slice of each beat from its ID
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_beat
    assign rd_rvalid[port] = beat_valid && (beat_id[3:2] == SLICE_W'(port));
  end

  // Register port

  cfg_bridge u_bridge (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_sync_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_err(cfg_err),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .bus_err(bus_err)
  );

  csr_fabric u_fabric (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .bus_err(bus_err),
    .glob_req(glob_req),
    .glob_we(glob_we),
    .glob_addr(glob_addr),
    .glob_wdata(glob_wdata),
    .glob_ack(glob_ack),
    .glob_rdata(glob_rdata),
    .glob_err(glob_err),
    .port_req(csr_req),
    .port_we(csr_we),
    .port_addr(csr_addr),
    .port_wdata(csr_wdata),
    .port_ack(csr_ack),
    .port_rdata(csr_rdata),
    .port_err(csr_err)
  );

  top_csr u_top_csr (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .req(glob_req),
    .we(glob_we),
    .addr(glob_addr),
    .wdata(glob_wdata),
    .ack(glob_ack),
    .rdata(glob_rdata),
    .err(glob_err),
    .time_now(time_now),
    .rd_error(rd_error),
    .ar_cache(ar_cache),
    .ar_prot(ar_prot)
  );

  // Port slices

  // Slice s takes scan_in[4s+3:4s] and drives scan_out[4s+3:4s]. The top's
  // own chains, scan_in[18:16], are stitched in the layout flow, so their
  // outputs stay 0 here.
  assign port_scan_in = scan_in[15:0];
  assign scan_out = {3'b000, port_scan_out};

  tx_port u_port0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_req_valid(rd_req_valid[0]),
    .rd_req_kind(rd_req_kind[0]),
    .rd_req_addr(rd_req_addr[0]),
    .rd_req_len(rd_req_len[0]),
    .rd_req_credit(rd_req_credit[0]),
    .rd_rvalid(rd_rvalid[0]),
    .rd_rkind(beat_id[1:0]),
    .rd_rdata(beat_data),
    .rd_rresp(beat_resp),
    .rd_rlast(beat_last),
    .csr_req(csr_req[0]),
    .csr_we(csr_we[0]),
    .csr_addr(csr_addr[0]),
    .csr_wdata(csr_wdata[0]),
    .csr_ack(csr_ack[0]),
    .csr_rdata(csr_rdata[0]),
    .csr_err(csr_err[0]),
    .time_ns(time_port[0]),
    .gmii_txd(gmii_txd[0]),
    .gmii_tx_en(gmii_tx_en[0]),
    .gmii_tx_er(gmii_tx_er[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(port_scan_in[0]),
    .scan_out(port_scan_out[0])
  );

  tx_port u_port1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_req_valid(rd_req_valid[1]),
    .rd_req_kind(rd_req_kind[1]),
    .rd_req_addr(rd_req_addr[1]),
    .rd_req_len(rd_req_len[1]),
    .rd_req_credit(rd_req_credit[1]),
    .rd_rvalid(rd_rvalid[1]),
    .rd_rkind(beat_id[1:0]),
    .rd_rdata(beat_data),
    .rd_rresp(beat_resp),
    .rd_rlast(beat_last),
    .csr_req(csr_req[1]),
    .csr_we(csr_we[1]),
    .csr_addr(csr_addr[1]),
    .csr_wdata(csr_wdata[1]),
    .csr_ack(csr_ack[1]),
    .csr_rdata(csr_rdata[1]),
    .csr_err(csr_err[1]),
    .time_ns(time_port[1]),
    .gmii_txd(gmii_txd[1]),
    .gmii_tx_en(gmii_tx_en[1]),
    .gmii_tx_er(gmii_tx_er[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(port_scan_in[1]),
    .scan_out(port_scan_out[1])
  );

  tx_port u_port2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_req_valid(rd_req_valid[2]),
    .rd_req_kind(rd_req_kind[2]),
    .rd_req_addr(rd_req_addr[2]),
    .rd_req_len(rd_req_len[2]),
    .rd_req_credit(rd_req_credit[2]),
    .rd_rvalid(rd_rvalid[2]),
    .rd_rkind(beat_id[1:0]),
    .rd_rdata(beat_data),
    .rd_rresp(beat_resp),
    .rd_rlast(beat_last),
    .csr_req(csr_req[2]),
    .csr_we(csr_we[2]),
    .csr_addr(csr_addr[2]),
    .csr_wdata(csr_wdata[2]),
    .csr_ack(csr_ack[2]),
    .csr_rdata(csr_rdata[2]),
    .csr_err(csr_err[2]),
    .time_ns(time_port[2]),
    .gmii_txd(gmii_txd[2]),
    .gmii_tx_en(gmii_tx_en[2]),
    .gmii_tx_er(gmii_tx_er[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(port_scan_in[2]),
    .scan_out(port_scan_out[2])
  );

  tx_port u_port3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_req_valid(rd_req_valid[3]),
    .rd_req_kind(rd_req_kind[3]),
    .rd_req_addr(rd_req_addr[3]),
    .rd_req_len(rd_req_len[3]),
    .rd_req_credit(rd_req_credit[3]),
    .rd_rvalid(rd_rvalid[3]),
    .rd_rkind(beat_id[1:0]),
    .rd_rdata(beat_data),
    .rd_rresp(beat_resp),
    .rd_rlast(beat_last),
    .csr_req(csr_req[3]),
    .csr_we(csr_we[3]),
    .csr_addr(csr_addr[3]),
    .csr_wdata(csr_wdata[3]),
    .csr_ack(csr_ack[3]),
    .csr_rdata(csr_rdata[3]),
    .csr_err(csr_err[3]),
    .time_ns(time_port[3]),
    .gmii_txd(gmii_txd[3]),
    .gmii_tx_en(gmii_tx_en[3]),
    .gmii_tx_er(gmii_tx_er[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(port_scan_in[3]),
    .scan_out(port_scan_out[3])
  );

  // Port transmit pins

  assign gmii0_txd = gmii_txd[0];
  assign gmii0_tx_en = gmii_tx_en[0];
  assign gmii0_tx_er = gmii_tx_er[0];
  assign gmii1_txd = gmii_txd[1];
  assign gmii1_tx_en = gmii_tx_en[1];
  assign gmii1_tx_er = gmii_tx_er[1];
  assign gmii2_txd = gmii_txd[2];
  assign gmii2_tx_en = gmii_tx_en[2];
  assign gmii2_tx_er = gmii_tx_er[2];
  assign gmii3_txd = gmii_txd[3];
  assign gmii3_tx_en = gmii_tx_en[3];
  assign gmii3_tx_er = gmii_tx_er[3];

endmodule
