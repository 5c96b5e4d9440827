// Register bus fabric
module csr_fabric
  import tsn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // bus from the register port
  input  logic                          bus_req,
  input  logic                          bus_we,
  input  logic [13:0]                   bus_addr,
  input  logic [31:0]                   bus_wdata,
  output logic                          bus_ack,
  output logic [31:0]                   bus_rdata,
  output logic                          bus_err,

  // global registers
  output logic                          glob_req,
  output logic                          glob_we,
  output logic [12:0]                   glob_addr,
  output logic [31:0]                   glob_wdata,
  input  logic                          glob_ack,
  input  logic [31:0]                   glob_rdata,
  input  logic                          glob_err,

  // port slices
  output logic [NUM_PORTS-1:0]          port_req,
  output logic [NUM_PORTS-1:0]          port_we,
  output logic [NUM_PORTS-1:0][10:0]    port_addr,
  output logic [NUM_PORTS-1:0][31:0]    port_wdata,
  input  logic [NUM_PORTS-1:0]          port_ack,
  input  logic [NUM_PORTS-1:0][31:0]    port_rdata,
  input  logic [NUM_PORTS-1:0]          port_err
);

  localparam int SLICE_W = $clog2(NUM_PORTS);

  logic                             global_hit;
  logic [SLICE_W-1:0]               port_select;
  logic [NUM_PORTS-1:0]             answer_valid;
  logic [NUM_PORTS-1:0][31:0]       answer_rdata;
  logic [NUM_PORTS-1:0]             answer_err;

  // The bridge issues one access at a time, so at most one answer is valid
  // in any cycle and the answers are merged by OR.

  // Decode

  assign global_hit = bus_addr[13];
  assign port_select = bus_addr[11 +: SLICE_W];

  // Global registers sit beside the bridge and take the bus directly.
  assign glob_req = bus_req && global_hit;
  assign glob_we = bus_we;
  assign glob_addr = bus_addr[12:0];
  assign glob_wdata = bus_wdata;

  // Slice stages

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port

    // register the request towards the slice
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_req[port] <= 1'b0;
      end else begin
        port_req[port] <= bus_req && !global_hit && (port_select == SLICE_W'(port));
      end
    end

    always_ff @(posedge clk) begin
      if (bus_req && !global_hit && (port_select == SLICE_W'(port))) begin
        port_we[port] <= bus_we;
        port_addr[port] <= bus_addr[10:0];
        port_wdata[port] <= bus_wdata;
      end
    end

    // register the answer from the slice
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        answer_valid[port] <= 1'b0;
      end else begin
        answer_valid[port] <= port_ack[port];
      end
    end

    always_ff @(posedge clk) begin
      if (port_ack[port]) begin
        answer_rdata[port] <= port_rdata[port];
        answer_err[port] <= port_err[port];
      end
    end

  end

  // Answer

  // merge the answers
  always_comb begin
    bus_ack = glob_ack;
    bus_rdata = glob_ack ? glob_rdata : '0;
    bus_err = glob_ack && glob_err;
    for (int port = 0; port < NUM_PORTS; port++) begin
      bus_ack = bus_ack | answer_valid[port];
      bus_rdata = bus_rdata | (answer_valid[port] ? answer_rdata[port] : 32'd0);
      bus_err = bus_err | (answer_valid[port] & answer_err[port]);
    end
  end

endmodule
