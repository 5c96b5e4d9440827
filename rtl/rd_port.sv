// Slice read port
module rd_port
  import tsn_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // client requests
  input  logic              desc_rd_req,
  input  logic [ADDR_W-1:0] desc_rd_addr,
  input  logic [3:0]        desc_rd_len,
  output logic              desc_rd_gnt,
  input  logic              exp_rd_req,
  input  logic [ADDR_W-1:0] exp_rd_addr,
  input  logic [3:0]        exp_rd_len,
  output logic              exp_rd_gnt,
  input  logic              pre_rd_req,
  input  logic [ADDR_W-1:0] pre_rd_addr,
  input  logic [3:0]        pre_rd_len,
  output logic              pre_rd_gnt,
  output logic [4:0]        exp_rd_room,
  output logic [4:0]        pre_rd_room,

  // slice request pins
  output logic              rd_req_valid,
  output logic [1:0]        rd_req_kind,
  output logic [ADDR_W-1:0] rd_req_addr,
  output logic [3:0]        rd_req_len,
  input  logic              rd_req_credit,

  // slice read data pins
  input  logic              rd_rvalid,
  input  logic [1:0]        rd_rkind,
  input  logic [63:0]       rd_rdata,
  input  logic [1:0]        rd_rresp,
  input  logic              rd_rlast,

  // beats to clients
  output logic              desc_beat_valid,
  output logic              exp_beat_valid,
  output logic              pre_beat_valid,
  output logic [63:0]       beat_data,
  output logic              beat_last,
  output logic              beat_err,

  // status
  output logic              rd_error,
  output logic              rd_inflight
);

  localparam int CLIENTS = 3;
  localparam int CREDIT_W = $clog2(RD_REQ_CREDITS + 1);
  localparam int COUNT_W = $clog2(RD_MAX_INFLIGHT + 1);

  logic [CLIENTS-1:0]             request;
  logic [CLIENTS-1:0][3:0]        request_len;
  logic [CLIENTS-1:0][ADDR_W-1:0] request_addr;
  logic [CLIENTS-1:0][1:0]        request_kind;
  logic [CLIENTS-1:0]             fits;
  logic [CLIENTS-1:0]             candidate;
  logic [CLIENTS-1:0]             grant;
  logic [CLIENTS-1:0]             beat_kind;
  logic [CLIENTS-1:0][COUNT_W-1:0] inflight;
  logic [1:0]                     last_grant;
  logic [CREDIT_W-1:0]            credits;
  logic                           issue;
  logic [ADDR_W-1:0]              grant_addr;
  logic [3:0]                     grant_len;
  logic [1:0]                     grant_kind;

  logic                           entry_valid;
  logic [1:0]                     entry_kind;
  logic [63:0]                    entry_data;
  logic [1:0]                     entry_resp;
  logic                           entry_last;

  // gather client requests
  assign request = {pre_rd_req, exp_rd_req, desc_rd_req};
  assign request_len = {pre_rd_len, exp_rd_len, desc_rd_len};
  assign request_addr = {pre_rd_addr, exp_rd_addr, desc_rd_addr};
  assign request_kind = {KIND_PRE, KIND_EXP, KIND_DESC};

  // check the in-flight limit per kind
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      fits[c] = ({1'b0, inflight[c]} + {{(COUNT_W - 3){1'b0}}, request_len[c]}) < (COUNT_W + 1)'(RD_MAX_INFLIGHT);
      candidate[c] = request[c] & fits[c];
    end
  end

  // report the room left for frame data
  assign exp_rd_room = 5'(RD_MAX_INFLIGHT) - 5'(inflight[1]);
  assign pre_rd_room = 5'(RD_MAX_INFLIGHT) - 5'(inflight[2]);

  // pick round-robin after the last grant
  always_comb begin
    grant = '0;
    if (credits != '0) begin
      case (last_grant)
        2'd0: begin
          if (candidate[1]) begin
            grant[1] = 1'b1;
          end else if (candidate[2]) begin
            grant[2] = 1'b1;
          end else if (candidate[0]) begin
            grant[0] = 1'b1;
          end
        end
        2'd1: begin
          if (candidate[2]) begin
            grant[2] = 1'b1;
          end else if (candidate[0]) begin
            grant[0] = 1'b1;
          end else if (candidate[1]) begin
            grant[1] = 1'b1;
          end
        end
        default: begin
          if (candidate[0]) begin
            grant[0] = 1'b1;
          end else if (candidate[1]) begin
            grant[1] = 1'b1;
          end else if (candidate[2]) begin
            grant[2] = 1'b1;
          end
        end
      endcase
    end
  end

  assign issue = |grant;
  assign desc_rd_gnt = grant[0];
  assign exp_rd_gnt = grant[1];
  assign pre_rd_gnt = grant[2];

  // select the granted request
  always_comb begin
    grant_addr = '0;
    grant_len = '0;
    grant_kind = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (grant[c]) begin
        grant_addr = request_addr[c];
        grant_len = request_len[c];
        grant_kind = request_kind[c];
      end
    end
  end

  // register the request at the slice pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      rd_req_kind <= '0;
      rd_req_addr <= '0;
      rd_req_len <= '0;
    end else begin
      rd_req_valid <= issue;
      if (issue) begin
        rd_req_kind <= grant_kind;
        rd_req_addr <= grant_addr;
        rd_req_len <= grant_len;
      end
    end
  end

  // track the last grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd2;
    end else if (issue) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (grant[c]) begin
          last_grant <= 2'(c);
        end
      end
    end
  end

  // count request credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(RD_REQ_CREDITS);
    end else if (issue && !rd_req_credit) begin
      credits <= credits - 1'b1;
    end else if (rd_req_credit && !issue) begin
      credits <= credits + 1'b1;
    end
  end

  // register read data at the slice pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_kind <= '0;
      entry_resp <= '0;
      entry_last <= 1'b0;
    end else begin
      entry_valid <= rd_rvalid;
      entry_kind <= rd_rkind;
      entry_resp <= rd_rresp;
      entry_last <= rd_rlast;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= rd_rdata;
  end

  // route beats by kind
  assign beat_kind[0] = entry_valid & (entry_kind == KIND_DESC);
  assign beat_kind[1] = entry_valid & (entry_kind == KIND_EXP);
  assign beat_kind[2] = entry_valid & (entry_kind == KIND_PRE);
  assign desc_beat_valid = beat_kind[0];
  assign exp_beat_valid = beat_kind[1];
  assign pre_beat_valid = beat_kind[2];
  assign beat_data = entry_data;
  assign beat_last = entry_last;
  assign beat_err = entry_resp != 2'b00;

  // count beats in flight per kind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (grant[c]) begin
          inflight[c] <= inflight[c] + COUNT_W'(request_len[c]) + COUNT_W'(!beat_kind[c]);
        end else if (beat_kind[c]) begin
          inflight[c] <= inflight[c] - 1'b1;
        end
      end
    end
  end

  // report errors and activity
  assign rd_error = entry_valid & beat_err;
  assign rd_inflight = |inflight;

endmodule
