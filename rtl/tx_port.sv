// Port slice
module tx_port
  import tsn_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,

  // read requests
  output logic              rd_req_valid,
  output logic [1:0]        rd_req_kind,
  output logic [ADDR_W-1:0] rd_req_addr,
  output logic [3:0]        rd_req_len,
  input  logic              rd_req_credit,

  // read beats
  input  logic              rd_rvalid,
  input  logic [1:0]        rd_rkind,
  input  logic [63:0]       rd_rdata,
  input  logic [1:0]        rd_rresp,
  input  logic              rd_rlast,

  // register bus
  input  logic              csr_req,
  input  logic              csr_we,
  input  logic [10:0]       csr_addr,
  input  logic [31:0]       csr_wdata,
  output logic              csr_ack,
  output logic [31:0]       csr_rdata,
  output logic              csr_err,

  // chip time
  input  logic [TIME_W-1:0] time_ns,

  // port transmit
  output logic [7:0]        gmii_txd,
  output logic              gmii_tx_en,
  output logic              gmii_tx_er,

  // test
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  // reset and time
  logic                               rst_n;
  logic [TIME_W-1:0]                  time_q;
  logic                               flush;
  logic                               port_en_seen;

  // port settings
  logic                               port_en;
  logic                               preempt_en;
  logic                               gate_en;
  logic [9:0]                         ct_threshold;

  // gate list settings
  logic                               config_change;
  logic [7:0]                         admin_gate_states;
  logic [8:0]                         admin_list_len;
  logic [31:0]                        admin_cycle_time;
  logic [31:0]                        admin_cycle_ext;
  logic [TIME_W-1:0]                  admin_base;

  // queue settings
  logic [NUM_TC-1:0]                  queue_en;
  logic [NUM_TC-1:0]                  preemptable;
  logic [NUM_TC-1:0]                  cbs_en;
  logic [NUM_TC-1:0][16:0]            idle_slope;
  logic [NUM_TC-1:0][31:0]            hi_credit;
  logic [NUM_TC-1:0][31:0]            lo_credit;
  logic [NUM_TC-1:0][1:0]            ring_written;
  logic [NUM_TC-1:0][15:0]            ring_size;
  logic [NUM_TC-1:0][15:0]            prod_index;
  logic [NUM_TC-1:0][8:0]             exp_base;
  logic [NUM_TC-1:0][9:0]             exp_size;
  logic [NUM_TC-1:0][8:0]             pre_base;
  logic [NUM_TC-1:0][9:0]             pre_size;

  // gate list window
  logic                               gl_req;
  logic                               gl_we;
  logic [7:0]                         gl_index;
  logic                               gl_hi;
  logic [31:0]                        gl_wdata;
  logic                               gl_ack;
  logic [31:0]                        gl_rdata;
  logic                               gl_err;

  // gate engine
  logic [NUM_TC-1:0]                  gate_state;
  logic                               mac_hold;
  logic [TIME_W-1:0]                  guard_time;
  logic [NUM_TC-1:0][TIME_W-1:0]      close_ns;
  logic [NUM_TC-1:0]                  open_forever;
  logic                               restart;
  logic                               config_pending;
  logic                               list_copy;
  logic                               cfg_error;
  logic [7:0]                         oper_gate_states;
  logic [8:0]                         oper_list_len;
  logic [31:0]                        oper_cycle_time;
  logic [31:0]                        oper_cycle_ext;
  logic [TIME_W-1:0]                  oper_base;
  logic [TIME_W-1:0]                  change_time;

  // read clients
  logic                               desc_rd_req;
  logic [ADDR_W-1:0]                  desc_rd_addr;
  logic [3:0]                         desc_rd_len;
  logic                               desc_rd_gnt;
  logic                               exp_rd_req;
  logic [ADDR_W-1:0]                  exp_rd_addr;
  logic [3:0]                         exp_rd_len;
  logic                               exp_rd_gnt;
  logic                               pre_rd_req;
  logic [ADDR_W-1:0]                  pre_rd_addr;
  logic [3:0]                         pre_rd_len;
  logic                               pre_rd_gnt;
  logic [4:0]                         exp_rd_room;
  logic [4:0]                         pre_rd_room;
  logic                               desc_beat_valid;
  logic                               exp_beat_valid;
  logic                               pre_beat_valid;
  logic [63:0]                        beat_data;
  logic                               rd_error;
  logic                               rd_inflight;

  // descriptors
  logic [NUM_TC-1:0][15:0]            cons_index;
  logic [NUM_TC-1:0]                  head_valid;
  logic [NUM_TC-1:0][11:0]            head_len;
  logic [NUM_TC-1:0][2:0]             head_offset;
  logic [NUM_TC-1:0]                  desc_avail;
  logic                               ff_desc_req;
  logic [QW-1:0]                      ff_desc_req_q;
  logic                               ff_desc_valid;
  logic [QW-1:0]                      ff_desc_q;
  logic [ADDR_W-1:0]                  ff_desc_addr;
  logic [11:0]                        ff_desc_len;

  // frame buffers
  logic [NUM_TC-1:0]                  data_ready;
  logic [NUM_TC-1:0][8:0]             head_ptr;
  logic [NUM_TC-1:0][10:0]            wr_count;
  logic                               mm_e_rd;
  logic [8:0]                         mm_e_addr;
  logic                               mm_p_rd;
  logic [8:0]                         mm_p_addr;
  logic                               mm_free;
  logic [QW-1:0]                      mm_free_q;
  logic [8:0]                         mm_free_ptr;
  logic [NUM_TC-1:0][10:0]            done_total;
  logic [NUM_TC-1:0]                  mm_discard;

  // transmit decision
  logic [NUM_TC-1:0]                  queue_waiting;
  logic                               cmd_start;
  logic                               cmd_resume;
  logic                               cmd_preempt;
  logic [QW-1:0]                      cmd_queue;
  logic                               cmd_pre;
  logic                               mac_free;
  logic                               preempt_permit;
  logic                               pre_pending;
  logic [NUM_TC-1:0]                  queue_busy;
  logic                               tx_active;
  logic [QW-1:0]                      tx_queue;

  // transmit
  logic                               frame_done;
  logic [QW-1:0]                      frame_done_q;
  logic [NUM_TC-1:0][31:0]            credit;
  logic                               mac_busy;
  logic                               pre_active;
  logic                               ev_frame;
  logic                               ev_octet;
  logic [QW-1:0]                      ev_octet_q;
  logic                               ev_fragment;
  logic                               ev_hold;
  logic                               ev_underrun;

  // memory ports
  logic                               gla_en;
  logic                               gla_we;
  logic [7:0]                         gla_addr;
  logic [47:0]                        gla_wdata;
  logic [47:0]                        gla_rdata;
  logic                               glb_en;
  logic                               glb_we;
  logic [7:0]                         glb_addr;
  logic [47:0]                        glb_wdata;
  logic [47:0]                        glb_rdata;
  logic                               desc_en;
  logic                               desc_we;
  logic [7:0]                         desc_addr;
  logic [63:0]                        desc_wdata;
  logic [63:0]                        desc_rdata;
  logic                               count_req;
  logic                               count_we;
  logic                               count_ring;
  logic [63:0]                        count_mask;
  logic [63:0]                        desc_mask;
  logic [QW-1:0]                      count_queue;
  logic [63:0]                        count_wdata;
  logic                               count_free;
  logic                               count_busy;
  logic                               fbe_en;
  logic                               fbe_we;
  logic [8:0]                         fbe_addr;
  logic [63:0]                        fbe_wdata;
  logic [63:0]                        fbe_rdata;
  logic                               fbp_en;
  logic                               fbp_we;
  logic [8:0]                         fbp_addr;
  logic [63:0]                        fbp_wdata;
  logic [63:0]                        fbp_rdata;

  // Reset and time

  reset_sync u_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // Register time at slice entry. It is a pure data pipeline, so it has
  // no reset.
  always_ff @(posedge core_clk) begin
    time_q <= time_ns;
  end

  // Hold the flush through the first cycle of PORT_EN as well. One write can set PORT_EN and
  // change PREEMPT_EN, and the head pointers must then take the bases of the regions that the new
  // setting selects.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en_seen <= 1'b0;
    end else begin
      port_en_seen <= port_en;
    end
  end

  // clear fetch state while the port is off and the MAC is idle
  assign flush = !(port_en && port_en_seen) && !mac_busy;

  // Scan chains are stitched in the layout flow.
  assign scan_out = 4'b0000;

  // Registers

  port_csr u_csr (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_err(csr_err),
    .port_en(port_en),
    .preempt_en(preempt_en),
    .gate_en(gate_en),
    .ct_threshold(ct_threshold),
    .config_change(config_change),
    .admin_gate_states(admin_gate_states),
    .admin_list_len(admin_list_len),
    .admin_cycle_time(admin_cycle_time),
    .admin_cycle_ext(admin_cycle_ext),
    .admin_base(admin_base),
    .queue_en(queue_en),
    .preemptable(preemptable),
    .cbs_en(cbs_en),
    .idle_slope(idle_slope),
    .hi_credit(hi_credit),
    .lo_credit(lo_credit),
    .ring_written(ring_written),
    .ring_size(ring_size),
    .prod_index(prod_index),
    .exp_base(exp_base),
    .exp_size(exp_size),
    .pre_base(pre_base),
    .pre_size(pre_size),
    .gl_req(gl_req),
    .gl_we(gl_we),
    .gl_index(gl_index),
    .gl_hi(gl_hi),
    .gl_wdata(gl_wdata),
    .gl_ack(gl_ack),
    .gl_rdata(gl_rdata),
    .gl_err(gl_err),
    .config_pending(config_pending),
    .list_copy(list_copy),
    .cfg_error(cfg_error),
    .mac_hold(mac_hold),
    .oper_gate_states(oper_gate_states),
    .oper_list_len(oper_list_len),
    .oper_cycle_time(oper_cycle_time),
    .oper_cycle_ext(oper_cycle_ext),
    .oper_base(oper_base),
    .change_time(change_time),
    .mac_busy(mac_busy),
    .pre_active(pre_active),
    .rd_error(rd_error),
    .rd_inflight(rd_inflight),
    .credit(credit),
    .cons_index(cons_index),
    .ev_frame(ev_frame),
    .ev_octet(ev_octet),
    .ev_octet_q(ev_octet_q),
    .ev_fragment(ev_fragment),
    .ev_hold(ev_hold),
    .ev_underrun(ev_underrun),
    .count_req(count_req),
    .count_we(count_we),
    .count_ring(count_ring),
    .count_queue(count_queue),
    .count_wdata(count_wdata),
    .count_mask(count_mask),
    .count_free(count_free),
    .count_rdata(desc_rdata),
    .count_busy(count_busy)
  );

  // Gate control

  gate_engine u_gate (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .time_q(time_q),
    .gate_en(gate_en),
    .admin_gate_states(admin_gate_states),
    .admin_list_len(admin_list_len),
    .admin_cycle_time(admin_cycle_time),
    .admin_cycle_ext(admin_cycle_ext),
    .admin_base(admin_base),
    .config_change(config_change),
    .gl_req(gl_req),
    .gl_we(gl_we),
    .gl_index(gl_index),
    .gl_hi(gl_hi),
    .gl_wdata(gl_wdata),
    .gl_ack(gl_ack),
    .gl_rdata(gl_rdata),
    .gl_err(gl_err),
    .gate_state(gate_state),
    .mac_hold(mac_hold),
    .guard_time(guard_time),
    .close_ns(close_ns),
    .open_forever(open_forever),
    .restart(restart),
    .config_pending(config_pending),
    .list_copy(list_copy),
    .cfg_error(cfg_error),
    .oper_gate_states(oper_gate_states),
    .oper_list_len(oper_list_len),
    .oper_cycle_time(oper_cycle_time),
    .oper_cycle_ext(oper_cycle_ext),
    .oper_base(oper_base),
    .change_time(change_time),
    .gla_en(gla_en),
    .gla_we(gla_we),
    .gla_addr(gla_addr),
    .gla_wdata(gla_wdata),
    .gla_rdata(gla_rdata),
    .glb_en(glb_en),
    .glb_we(glb_we),
    .glb_addr(glb_addr),
    .glb_wdata(glb_wdata),
    .glb_rdata(glb_rdata)
  );

  sram_256x48 u_gl_a (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .en(gla_en),
    .we(gla_we),
    .addr(gla_addr),
    .wdata(gla_wdata),
    .rdata(gla_rdata)
  );

  sram_256x48 u_gl_b (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .en(glb_en),
    .we(glb_we),
    .addr(glb_addr),
    .wdata(glb_wdata),
    .rdata(glb_rdata)
  );

  // Read requests and beats

  rd_port u_rd (
    .clk(core_clk),
    .rst_n(rst_n),
    .desc_rd_req(desc_rd_req),
    .desc_rd_addr(desc_rd_addr),
    .desc_rd_len(desc_rd_len),
    .desc_rd_gnt(desc_rd_gnt),
    .exp_rd_req(exp_rd_req),
    .exp_rd_addr(exp_rd_addr),
    .exp_rd_len(exp_rd_len),
    .exp_rd_gnt(exp_rd_gnt),
    .pre_rd_req(pre_rd_req),
    .pre_rd_addr(pre_rd_addr),
    .pre_rd_len(pre_rd_len),
    .pre_rd_gnt(pre_rd_gnt),
    .exp_rd_room(exp_rd_room),
    .pre_rd_room(pre_rd_room),
    .rd_req_valid(rd_req_valid),
    .rd_req_kind(rd_req_kind),
    .rd_req_addr(rd_req_addr),
    .rd_req_len(rd_req_len),
    .rd_req_credit(rd_req_credit),
    .rd_rvalid(rd_rvalid),
    .rd_rkind(rd_rkind),
    .rd_rdata(rd_rdata),
    .rd_rresp(rd_rresp),
    .rd_rlast(rd_rlast),
    .desc_beat_valid(desc_beat_valid),
    .exp_beat_valid(exp_beat_valid),
    .pre_beat_valid(pre_beat_valid),
    .beat_data(beat_data),
    .beat_last(),
    .beat_err(),
    .rd_error(rd_error),
    .rd_inflight(rd_inflight)
  );

  // Descriptors

  desc_prefetch u_desc_fetch (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_en(port_en),
    .flush(flush),
    .queue_en(queue_en),
    .ring_written(ring_written),
    .ring_size(ring_size),
    .prod_index(prod_index),
    .cons_index(cons_index),
    .desc_rd_req(desc_rd_req),
    .desc_rd_addr(desc_rd_addr),
    .desc_rd_len(desc_rd_len),
    .desc_rd_gnt(desc_rd_gnt),
    .desc_beat_valid(desc_beat_valid),
    .beat_data(beat_data),
    .frame_done(frame_done),
    .frame_done_q(frame_done_q),
    .head_valid(head_valid),
    .head_len(head_len),
    .head_offset(head_offset),
    .desc_avail(desc_avail),
    .ff_desc_req(ff_desc_req),
    .ff_desc_req_q(ff_desc_req_q),
    .ff_desc_valid(ff_desc_valid),
    .ff_desc_q(ff_desc_q),
    .ff_desc_addr(ff_desc_addr),
    .ff_desc_len(ff_desc_len),
    .desc_en(desc_en),
    .desc_we(desc_we),
    .desc_addr(desc_addr),
    .desc_wdata(desc_wdata),
    .desc_rdata(desc_rdata[51:0]),
    .count_req(count_req),
    .count_we(count_we),
    .count_ring(count_ring),
    .count_queue(count_queue),
    .count_wdata(count_wdata),
    .count_mask(count_mask),
    .count_free(count_free),
    .count_busy(count_busy),
    .desc_mask(desc_mask)
  );

  sram_256x64 u_desc (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .en(desc_en),
    .we(desc_we),
    .addr(desc_addr),
    .wdata(desc_wdata),
    .mask(desc_mask),
    .rdata(desc_rdata)
  );

  // Frame data

  frame_fetch u_frame_fetch (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .preemptable(preemptable),
    .exp_base(exp_base),
    .exp_size(exp_size),
    .pre_base(pre_base),
    .pre_size(pre_size),
    .ct_threshold(ct_threshold),
    .frame_done(frame_done),
    .frame_done_q(frame_done_q),
    .done_total(done_total),
    .head_valid(head_valid),
    .head_len(head_len),
    .head_offset(head_offset),
    .desc_avail(desc_avail),
    .ff_desc_req(ff_desc_req),
    .ff_desc_req_q(ff_desc_req_q),
    .ff_desc_valid(ff_desc_valid),
    .ff_desc_q(ff_desc_q),
    .ff_desc_addr(ff_desc_addr),
    .ff_desc_len(ff_desc_len),
    .exp_rd_req(exp_rd_req),
    .exp_rd_addr(exp_rd_addr),
    .exp_rd_len(exp_rd_len),
    .exp_rd_gnt(exp_rd_gnt),
    .pre_rd_req(pre_rd_req),
    .pre_rd_addr(pre_rd_addr),
    .pre_rd_len(pre_rd_len),
    .pre_rd_gnt(pre_rd_gnt),
    .exp_rd_room(exp_rd_room),
    .pre_rd_room(pre_rd_room),
    .exp_beat_valid(exp_beat_valid),
    .pre_beat_valid(pre_beat_valid),
    .beat_data(beat_data),
    .mm_e_rd(mm_e_rd),
    .mm_e_addr(mm_e_addr),
    .mm_p_rd(mm_p_rd),
    .mm_p_addr(mm_p_addr),
    .mm_free(mm_free),
    .mm_free_q(mm_free_q),
    .mm_free_ptr(mm_free_ptr),
    .mm_discard(mm_discard),
    .fbe_en(fbe_en),
    .fbe_we(fbe_we),
    .fbe_addr(fbe_addr),
    .fbe_wdata(fbe_wdata),
    .fbp_en(fbp_en),
    .fbp_we(fbp_we),
    .fbp_addr(fbp_addr),
    .fbp_wdata(fbp_wdata),
    .data_ready(data_ready),
    .head_ptr(head_ptr),
    .wr_count(wr_count)
  );

  sram_512x64 u_fb_e (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .en(fbe_en),
    .we(fbe_we),
    .addr(fbe_addr),
    .wdata(fbe_wdata),
    .rdata(fbe_rdata)
  );

  sram_512x64 u_fb_p (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .en(fbp_en),
    .we(fbp_we),
    .addr(fbp_addr),
    .wdata(fbp_wdata),
    .rdata(fbp_rdata)
  );

  // Transmit

  // A queue counts as waiting for its credit while its ring holds frames, as
  // head_valid drops between frames.
  for (genvar q = 0; q < NUM_TC; q++) begin : g_waiting
    assign queue_waiting[q] = (prod_index[q] != cons_index[q]);
  end

  // The guard band takes the time and the close times as offsets from the gate engine's reference.
  tx_select u_select (
    .clk(core_clk),
    .rst_n(rst_n),
    .time_q(guard_time),
    .port_en(port_en),
    .preempt_en(preempt_en),
    .queue_en(queue_en),
    .preemptable(preemptable),
    .cbs_en(cbs_en),
    .idle_slope(idle_slope),
    .hi_credit(hi_credit),
    .lo_credit(lo_credit),
    .gate_state(gate_state),
    .close_ns(close_ns),
    .open_forever(open_forever),
    .mac_hold(mac_hold),
    .restart(restart),
    .head_valid(head_valid),
    .head_len(head_len),
    .data_ready(data_ready),
    .queue_waiting(queue_waiting),
    .mac_free(mac_free),
    .preempt_permit(preempt_permit),
    .pre_pending(pre_pending),
    .queue_busy(queue_busy),
    .tx_active(tx_active),
    .tx_queue(tx_queue),
    .cmd_start(cmd_start),
    .cmd_resume(cmd_resume),
    .cmd_preempt(cmd_preempt),
    .cmd_queue(cmd_queue),
    .cmd_pre(cmd_pre),
    .credit(credit),
    .ev_hold(ev_hold)
  );

  mac_merge u_mac (
    .clk(core_clk),
    .rst_n(rst_n),
    .flush(flush),
    .cmd_start(cmd_start),
    .cmd_resume(cmd_resume),
    .cmd_preempt(cmd_preempt),
    .cmd_queue(cmd_queue),
    .cmd_pre(cmd_pre),
    .head_len(head_len),
    .head_offset(head_offset),
    .head_ptr(head_ptr),
    .wr_count(wr_count),
    .exp_base(exp_base),
    .exp_size(exp_size),
    .pre_base(pre_base),
    .pre_size(pre_size),
    .mm_e_rd(mm_e_rd),
    .mm_e_addr(mm_e_addr),
    .mm_p_rd(mm_p_rd),
    .mm_p_addr(mm_p_addr),
    .fb_e_rdata(fbe_rdata),
    .fb_p_rdata(fbp_rdata),
    .mm_free(mm_free),
    .mm_free_q(mm_free_q),
    .mm_free_ptr(mm_free_ptr),
    .mm_discard(mm_discard),
    .done_total(done_total),
    .mac_free(mac_free),
    .preempt_permit(preempt_permit),
    .pre_pending(pre_pending),
    .queue_busy(queue_busy),
    .tx_active(tx_active),
    .tx_queue(tx_queue),
    .frame_done(frame_done),
    .frame_done_q(frame_done_q),
    .ev_frame(ev_frame),
    .ev_octet(ev_octet),
    .ev_octet_q(ev_octet_q),
    .ev_fragment(ev_fragment),
    .ev_underrun(ev_underrun),
    .mac_busy(mac_busy),
    .pre_active(pre_active),
    .gmii_txd(gmii_txd),
    .gmii_tx_en(gmii_tx_en),
    .gmii_tx_er(gmii_tx_er)
  );

endmodule
