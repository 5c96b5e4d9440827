// Transmit scheduler testbench, further cases
module tsn_tx_more_tb;
  import tsn_pkg::*;

  localparam int PORTS = 4;
  localparam int SLOTS = 512;
  localparam int HISTORY = 4096;
  localparam int MAX_PACKET = 2048;
  localparam int MAX_LISTS = 16;
  localparam int MAX_ENTRIES = 256;
  localparam int MAX_STARTS = 1024;
  localparam int CFG_TIMEOUT = 4000;
  localparam int IDS = 16;
  localparam int BURST_SLOTS = 64;
  localparam int TOP_Q = NUM_TC - 1;

  // read manager limits of the interface specification, per ID {slice, kind}
  localparam int AR_MAX_BEATS = 12;
  localparam int AR_MAX_INFLIGHT = 24;
  localparam int AR_MAX_BURSTS = 3;

  // Allow the time pins to lead the gate seen at the GMII pins by this many cycles
  // (time input, trunk and slice entry registers, gate state, and the output registers).
  localparam int LAG_CYCLES = 9;

  // run control
  string test_name;
  int seed;
  int error_count;
  int check_count;
  longint cycle;
  bit checks_on;
  bit random_inputs;
  real core_period;

  // clocks and resets
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  // read manager
  logic        axi_arvalid;
  logic        axi_arready;
  logic [39:0] axi_araddr;
  logic [3:0]  axi_arid;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [63:0] axi_rdata;
  logic [3:0]  axi_rid;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;

  // port transmit
  logic [7:0] gmii0_txd;
  logic       gmii0_tx_en;
  logic       gmii0_tx_er;
  logic [7:0] gmii1_txd;
  logic       gmii1_tx_en;
  logic       gmii1_tx_er;
  logic [7:0] gmii2_txd;
  logic       gmii2_tx_en;
  logic       gmii2_tx_er;
  logic [7:0] gmii3_txd;
  logic       gmii3_tx_en;
  logic       gmii3_tx_er;

  // time and register port
  logic [63:0] time_ns;
  logic        cfg_req;
  logic        cfg_we;
  logic [13:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_err;

  // test
  logic        scan_en;
  logic        test_mode;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  tsn_tx dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .gmii0_txd   (gmii0_txd),
    .gmii0_tx_en (gmii0_tx_en),
    .gmii0_tx_er (gmii0_tx_er),
    .gmii1_txd   (gmii1_txd),
    .gmii1_tx_en (gmii1_tx_en),
    .gmii1_tx_er (gmii1_tx_er),
    .gmii2_txd   (gmii2_txd),
    .gmii2_tx_en (gmii2_tx_en),
    .gmii2_tx_er (gmii2_tx_er),
    .gmii3_txd   (gmii3_txd),
    .gmii3_tx_en (gmii3_tx_en),
    .gmii3_tx_er (gmii3_tx_er),
    .time_ns     (time_ns),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .cfg_err     (cfg_err),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // GMII pins by port
  wire [3:0]  gm_en  = {gmii3_tx_en, gmii2_tx_en, gmii1_tx_en, gmii0_tx_en};
  wire [3:0]  gm_er  = {gmii3_tx_er, gmii2_tx_er, gmii1_tx_er, gmii0_tx_er};
  wire [31:0] gm_txd = {gmii3_txd, gmii2_txd, gmii1_txd, gmii0_txd};

  // Report

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 60)
      $display("ERROR %0d ns: %s", $time, message);
    if (error_count == 60)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void expect_true(input bit condition, input string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  task automatic progress(input string message);
    $display("[%0d ns] %s: %s", $time, test_name, message);
  endtask

  // Clocks

  initial begin
    core_clk = 1'b0;
    core_period = 8.0;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // A test may move the next rising edge of reg_clk later by setting reg_rise_at.
  realtime reg_rise_at;

  initial begin
    reg_clk = 1'b0;
    reg_rise_at = 0.0;
    #(3.3);
    forever begin
      #(10.0);

      // stretch the low phase to the edge asked for
      if (!reg_clk && reg_rise_at > $realtime)
        #(reg_rise_at - $realtime);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // Time source

  longint time_hist [HISTORY];
  int drift_sign;
  int drift_count;
  longint step_request;
  bit time_load;
  logic [63:0] time_load_value;
  longint last_step_cycle;
  int step_count;
  longint time_rate;

  always @(posedge core_clk) begin
    logic [63:0] next_time;
    time_hist[cycle % HISTORY] = longint'(time_ns);
    next_time = time_ns + 64'(time_rate);
    if (drift_sign != 0) begin
      drift_count++;
      if (drift_count >= 1250) begin
        drift_count = 0;
        next_time = next_time + 64'(longint'(drift_sign));
      end
    end
    if (step_request != 0) begin
      next_time = next_time + 64'(step_request);
      step_request = 0;
      last_step_cycle = cycle;
      step_count++;
    end
    if (random_inputs)
      next_time = {$urandom(), $urandom()};
    if (time_load) begin
      next_time = time_load_value;
      time_load = 1'b0;
    end
    time_ns <= next_time;
  end

  function automatic longint now_ns();
    return longint'(time_ns);
  endfunction

  task automatic wait_until_time(input longint target);
    while (longint'(time_ns) < target)
      @(posedge core_clk);
  endtask

  task automatic step_time(input longint delta);
    progress($sformatf("time step %0d ns at %0d ns", delta, now_ns()));
    step_request = delta;
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // Memory model contents, kept in a class so that its accesses stay calls

  class memory_model;
    logic [63:0] words [longint];
    int tags [longint];

    function void write_byte(input longint address, input logic [7:0] value);
      longint word;
      logic [63:0] data;
      word = address >>> 3;
      data = words.exists(word) ? words[word] : 64'd0;
      data[int'(address & 7) * 8 +: 8] = value;
      words[word] = data;
    endfunction

    function logic [7:0] read_byte(input longint address);
      longint word;
      logic [63:0] data;
      word = address >>> 3;
      data = words.exists(word) ? words[word] : 64'hDEAD_BEEF_DEAD_BEEF;
      return data[int'(address & 7) * 8 +: 8];
    endfunction

    function logic [63:0] read_word(input longint word);
      return words.exists(word) ? words[word] : 64'hDEAD_BEEF_DEAD_BEEF;
    endfunction

    function bit has_tag(input longint word);
      return tags.exists(word);
    endfunction

    function int tag(input longint word);
      return tags.exists(word) ? tags[word] : 0;
    endfunction
  endclass

  memory_model memory = new();

  localparam int TAG_DESC = 1;
  localparam int TAG_FRAME = 2;

  function automatic int make_tag(input int kind, input int p, input int q, input bit last, input int seq);
    return (kind << 28) | (p << 24) | (q << 20) | (int'(last) << 16) | (seq & 16'hFFFF);
  endfunction

  // Configuration as the bench programmed it

  bit port_en_ref [PORTS];
  bit preempt_ref [PORTS];
  bit gate_en_ref [PORTS];
  bit queue_en_ref [PORTS][NUM_TC];
  bit preemptable_ref [PORTS][NUM_TC];
  bit cbs_ref [PORTS][NUM_TC];
  longint ring_base_ref [PORTS][NUM_TC];
  int ring_size_ref [PORTS][NUM_TC];
  longint data_next [PORTS];
  logic [31:0] axi_ctrl_ref;
  longint axi_ctrl_cycle;

  // Scoreboard

  int prod_seq [PORTS][NUM_TC];
  int prod_written [PORTS][NUM_TC];
  int rx_seq [PORTS][NUM_TC];
  longint exp_addr [PORTS][NUM_TC][SLOTS];
  int exp_len [PORTS][NUM_TC][SLOTS];
  longint delivered [PORTS][NUM_TC][SLOTS];
  longint queued_cycle [PORTS][NUM_TC][SLOTS];
  longint done_cycle [PORTS][NUM_TC];
  int frames_rx [PORTS][NUM_TC];
  longint wire_octets_rx [PORTS][NUM_TC];
  longint data_octets_rx [PORTS][NUM_TC];
  longint start_cycles [PORTS][MAX_STARTS];
  longint start_times [PORTS][MAX_STARTS];
  int start_queue [PORTS][MAX_STARTS];
  int starts [PORTS];
  int fragments_rx [PORTS];
  int underruns_rx [PORTS];
  int wrong_data [PORTS];
  bit underrun_ok [PORTS];
  bit stop_feed [PORTS];
  bit express_done [PORTS];
  bit prio_check [PORTS];
  bit ipg_exact [PORTS];
  bit strict_remainder [PORTS];
  int remainder_late_octets [PORTS];
  int run_queue [PORTS];
  int run_length [PORTS];
  int max_run [PORTS][NUM_TC];
  bit run_track [PORTS];
  longint last_end_cycle [PORTS][NUM_TC];
  longint max_gap [PORTS][NUM_TC];

  // cuts for express frames
  bit cut_rule [PORTS];
  bit cut_open [PORTS];
  bit cut_race [PORTS];
  int cuts_rx [PORTS];
  int express_after_cut [PORTS];
  int cuts_without_express [PORTS];

  // Gate reference

  int list_count [PORTS];
  int list_len [PORTS][MAX_LISTS];
  longint list_interval [PORTS][MAX_LISTS][MAX_ENTRIES];
  logic [7:0] list_gates [PORTS][MAX_LISTS][MAX_ENTRIES];
  logic [3:0] list_op [PORTS][MAX_LISTS][MAX_ENTRIES];
  longint list_cycle [PORTS][MAX_LISTS];
  longint list_ext [PORTS][MAX_LISTS];
  longint list_base [PORTS][MAX_LISTS];
  longint list_change [PORTS][MAX_LISTS];
  logic [7:0] admin_states_ref [PORTS];

  // administrative copy as written
  int adm_len [PORTS];
  longint adm_interval [PORTS][256];
  logic [7:0] adm_gates [PORTS][256];
  logic [3:0] adm_op [PORTS][256];
  longint adm_cycle [PORTS];
  longint adm_ext [PORTS];
  longint adm_base [PORTS];

  // Find the entry of list k active at time t and the MAC hold in force.
  function automatic void list_lookup(input int p, input int k, input longint t,
                                      output logic [7:0] gates, output bit hold);
    longint start;
    longint offset;
    longint sum;
    longint next_change;
    bit extended;
    int active;
    int last_hold_op;
    bit seen_first_cycle;
    start = list_base[p][k] + ((t - list_base[p][k]) / list_cycle[p][k]) * list_cycle[p][k];
    extended = 1'b0;
    if (k + 1 < list_count[p]) begin
      next_change = list_change[p][k + 1];
      if (start > list_change[p][k] && next_change - start < list_ext[p][k] && next_change > start) begin
        start = start - list_cycle[p][k];
        extended = 1'b1;
      end
    end
    offset = t - start;
    if (offset >= list_cycle[p][k])
      offset = list_cycle[p][k] - 1;
    sum = 0;
    active = list_len[p][k] - 1;
    for (int i = 0; i < list_len[p][k]; i++) begin
      sum += list_interval[p][k][i];
      if (offset < sum) begin
        active = i;
        break;
      end
    end
    gates = list_gates[p][k][active];

    // Take the hold from the last hold or release entry reached so far.
    last_hold_op = -1;
    for (int i = 0; i <= active; i++)
      if (list_interval[p][k][i] != 0 && (list_op[p][k][i] == OP_SET_HOLD || list_op[p][k][i] == OP_SET_RELEASE))
        last_hold_op = list_op[p][k][i];
    seen_first_cycle = (start <= list_change[p][k]);
    if (last_hold_op < 0 && !seen_first_cycle) begin
      sum = 0;
      for (int i = 0; i < list_len[p][k]; i++) begin
        if (sum < list_cycle[p][k] && list_interval[p][k][i] != 0 &&
            (list_op[p][k][i] == OP_SET_HOLD || list_op[p][k][i] == OP_SET_RELEASE))
          last_hold_op = list_op[p][k][i];
        sum += list_interval[p][k][i];
      end
    end
    hold = (last_hold_op == OP_SET_HOLD);
  endfunction

  function automatic void gate_at(input int p, input longint t, output logic [7:0] gates, output bit hold);
    int k;
    gates = 8'hFF;
    hold = 1'b0;
    if (!gate_en_ref[p])
      return;
    k = -1;
    for (int i = 0; i < list_count[p]; i++)
      if (list_change[p][i] <= t)
        k = i;
    if (k < 0) begin
      gates = admin_states_ref[p];
      return;
    end
    list_lookup(p, k, t, gates, hold);
  endfunction

  function automatic bit gate_open(input int p, input int q, input longint t);
    logic [7:0] gates;
    bit hold;
    gate_at(p, t, gates, hold);
    return gates[q];
  endfunction

  function automatic bit hold_at(input int p, input longint t);
    logic [7:0] gates;
    bit hold;
    gate_at(p, t, gates, hold);
    return hold;
  endfunction

  // Check that the gate of q was open within the allowed lag of cycle c.
  function automatic bit open_near(input int p, input int q, input longint c);
    for (int j = 0; j <= LAG_CYCLES; j++) begin
      if (c - j < 0)
        return 1'b1;
      if (gate_open(p, q, time_hist[(c - j) % HISTORY]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit hold_throughout(input int p, input longint c, input int span);
    for (int j = 0; j <= span; j++) begin
      if (c - j < 0)
        return 1'b0;
      if (!hold_at(p, time_hist[(c - j) % HISTORY]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // CRC-32 of IEEE 802.3

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next_crc;
    next_crc = crc ^ {24'd0, value};
    for (int b = 0; b < 8; b++)
      next_crc = next_crc[0] ? ((next_crc >> 1) ^ 32'hEDB8_8320) : (next_crc >> 1);
    return next_crc;
  endfunction

  function automatic int smd_index(input logic [7:0] value, input bit continuation);
    logic [7:0] codes [4];
    if (continuation) begin
      codes[0] = 8'h61;
      codes[1] = 8'h52;
      codes[2] = 8'h9E;
      codes[3] = 8'h2A;
    end else begin
      codes[0] = 8'hE6;
      codes[1] = 8'h4C;
      codes[2] = 8'h7F;
      codes[3] = 8'hB3;
    end
    for (int i = 0; i < 4; i++)
      if (value == codes[i])
        return i;
    return -1;
  endfunction

  // AXI read memory model

  longint burst_word [IDS][BURST_SLOTS];
  int burst_beats [IDS][BURST_SLOTS];
  longint burst_ready [IDS][BURST_SLOTS];
  longint burst_accept [IDS][BURST_SLOTS];
  int first_beat_min [IDS];
  int first_beat_max [IDS];
  bit burst_error [IDS][BURST_SLOTS];
  int burst_head [IDS];
  int burst_count [IDS];
  int beat_index [IDS];
  int inflight_beats [IDS];
  int current_id;
  int latency_min;
  int latency_max;
  int ar_ready_pct;
  int r_gap_pct;
  bit interleave;
  int slow_gap [PORTS];
  longint slow_next [PORTS];
  int error_inject [PORTS];
  longint since_core_reset;
  int core_reset_edges;
  int monitor_reset_edges;
  bit ar_waiting;
  logic [39:0] ar_held_addr;
  logic [3:0] ar_held_id;
  logic [7:0] ar_held_len;
  int ar_count;
  int data_requests [PORTS];
  int channel_owner;
  int trace_port;
  int beat_count;
  int interleave_count;
  int last_beat_id;
  longint last_beat_cycle;
  int beat_run;
  int longest_beat_run [IDS];
  int chained_bursts [IDS];
  bit burst_ended;
  int most_inflight [IDS];
  bit hold_express [PORTS];
  bit hold_desc [PORTS];
  bit first_express [PORTS];
  int longest_burst;
  int word_frame [PORTS][NUM_TC];
  int frame_words [PORTS][NUM_TC];
  int threshold_words [PORTS];
  longint threshold_cycle [PORTS][NUM_TC];
  bit stall_at_threshold [PORTS];

  function automatic void clear_bursts();
    for (int id = 0; id < IDS; id++) begin
      burst_head[id] = 0;
      burst_count[id] = 0;
      beat_index[id] = 0;
      inflight_beats[id] = 0;
    end
    current_id = -1;
    last_beat_id = -1;
    last_beat_cycle = -10;
    beat_run = 0;
  endfunction

  function automatic void accept_request();
    int id;
    int slice;
    int kind;
    int beats;
    longint address;
    longint word;
    int slot;
    int tag;
    bit outside;
    id = int'(axi_arid);
    slice = id >> 2;
    kind = id & 3;
    beats = int'(axi_arlen) + 1;
    address = longint'(axi_araddr);
    ar_count++;
    if (kind != KIND_DESC)
      data_requests[slice]++;
    if (trace_port == slice)
      $display("TRACE %0d request id %h address %h beats %0d", cycle, id, address, beats);

    // check the manager's rules
    expect_true(axi_arburst == 2'b01, $sformatf("AR burst type %0d is not INCR", axi_arburst));
    expect_true(axi_arsize == 3'b011, $sformatf("AR size %0d is not 8 bytes", axi_arsize));
    expect_true(axi_arlen <= 8'(AR_MAX_BEATS - 1), $sformatf("AR length %0d beats exceeds %0d", beats, AR_MAX_BEATS));
    expect_true(axi_araddr[2:0] == 3'd0, $sformatf("AR address %h is not 8-byte aligned", axi_araddr));
    expect_true((address & 4095) + 8 * beats <= 4096,
                $sformatf("AR burst at %h of %0d beats crosses 4 KB", axi_araddr, beats));
    expect_true(kind <= 2, $sformatf("AR ID %h has an unknown kind", axi_arid));
    expect_true(inflight_beats[id] + beats <= AR_MAX_INFLIGHT,
                $sformatf("ID %h has %0d beats in flight, more than %0d", axi_arid, inflight_beats[id] + beats, AR_MAX_INFLIGHT));
    expect_true(burst_count[id] < AR_MAX_BURSTS,
                $sformatf("ID %h has %0d bursts in flight, more than %0d", axi_arid, burst_count[id] + 1, AR_MAX_BURSTS));
    if (inflight_beats[id] + beats > most_inflight[id])
      most_inflight[id] = inflight_beats[id] + beats;
    if (beats > longest_burst)
      longest_burst = beats;
    if (cycle > axi_ctrl_cycle + 40) begin
      expect_true(axi_arcache == axi_ctrl_ref[3:0], $sformatf("arcache %h, AXI_CTRL gives %h", axi_arcache, axi_ctrl_ref[3:0]));
      expect_true(axi_arprot == axi_ctrl_ref[6:4], $sformatf("arprot %h, AXI_CTRL gives %h", axi_arprot, axi_ctrl_ref[6:4]));
    end

    // Check that every word belongs to this slice and kind.
    outside = 1'b0;
    for (int b = 0; b < beats && b < 16; b++) begin
      word = (address >>> 3) + b;
      if (!memory.has_tag(word)) begin
        outside = 1'b1;
      end else begin
        tag = memory.tag(word);
        if (((tag >> 24) & 3) != slice)
          outside = 1'b1;
        else if (kind == KIND_DESC && (tag >> 28) != TAG_DESC)
          outside = 1'b1;
        else if (kind != KIND_DESC && (tag >> 28) != TAG_FRAME)
          outside = 1'b1;
        else if (kind == KIND_EXP && preemptable_ref[slice][(tag >> 20) & 15] && preempt_ref[slice])
          outside = 1'b1;
        else if (kind == KIND_PRE && !(preemptable_ref[slice][(tag >> 20) & 15] && preempt_ref[slice]))
          outside = 1'b1;
      end
    end
    expect_true(!outside, $sformatf("AR ID %h at %h (%0d beats) reads outside the slice's %s data",
                                    axi_arid, axi_araddr, beats, kind == KIND_DESC ? "descriptor" : "frame"));

    // queue the burst
    if (burst_count[id] >= BURST_SLOTS) begin
      fail($sformatf("more than %0d bursts outstanding on ID %h", BURST_SLOTS, axi_arid));
      return;
    end
    slot = (burst_head[id] + burst_count[id]) % BURST_SLOTS;
    burst_word[id][slot] = address >>> 3;
    burst_beats[id][slot] = beats;
    burst_ready[id][slot] = cycle + latency_min + $urandom_range(latency_max - latency_min);
    burst_accept[id][slot] = cycle;
    burst_error[id][slot] = 1'b0;
    if (kind != KIND_DESC && error_inject[slice] > 0) begin
      burst_error[id][slot] = 1'b1;
      error_inject[slice]--;
    end
    burst_count[id]++;
    inflight_beats[id] += beats;
  endfunction

  function automatic bit beat_ready(input int id);
    int slice;
    if (burst_count[id] == 0)
      return 1'b0;
    if (burst_ready[id][burst_head[id]] > cycle)
      return 1'b0;
    slice = id >> 2;
    if ((id & 3) != KIND_DESC && slow_gap[slice] > 0 && slow_next[slice] > cycle)
      return 1'b0;
    if ((id & 3) == KIND_EXP && hold_express[slice])
      return 1'b0;
    if ((id & 3) == KIND_DESC && hold_desc[slice])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void retire_beat();
    int id;
    int slot;
    longint word;
    int tag;
    int p;
    int q;
    id = int'(axi_rid);
    if (burst_count[id] == 0) begin
      if (checks_on)
        fail($sformatf("a beat of ID %h was taken with no burst outstanding", id));
      return;
    end
    slot = burst_head[id];
    word = burst_word[id][slot] + beat_index[id];

    // record the first beat's latency
    if (beat_index[id] == 0) begin
      if (cycle - burst_accept[id][slot] < first_beat_min[id])
        first_beat_min[id] = int'(cycle - burst_accept[id][slot]);
      if (cycle - burst_accept[id][slot] > first_beat_max[id])
        first_beat_max[id] = int'(cycle - burst_accept[id][slot]);
    end
    if (memory.has_tag(word)) begin
      tag = memory.tag(word);
      if ((tag >> 28) == TAG_FRAME) begin
        p = (tag >> 24) & 3;
        q = (tag >> 20) & 15;
        if ((tag & 16'hFFFF) != word_frame[p][q]) begin
          word_frame[p][q] = tag & 16'hFFFF;
          frame_words[p][q] = 0;
        end
        frame_words[p][q]++;
        if (frame_words[p][q] == threshold_words[p]) begin
          threshold_cycle[p][q] = cycle;
          if (stall_at_threshold[p])
            hold_express[p] = 1'b1;
        end
        if ((tag >> 16) & 1)
          delivered[p][q][(tag & 16'hFFFF) % SLOTS] = cycle;
      end
    end
    if (trace_port == (id >> 2))
      $display("TRACE %0d beat id %h word %h tag %h", cycle, id, word << 3, memory.tag(word));
    beat_count++;
    if (last_beat_id >= 0 && last_beat_id != id && beat_index[last_beat_id] != 0)
      interleave_count++;
    if (id == last_beat_id && cycle == last_beat_cycle + 1 && beat_index[id] == 0 && burst_ended)
      chained_bursts[id]++;
    if (id == last_beat_id && cycle == last_beat_cycle + 1)
      beat_run++;
    else
      beat_run = 1;
    if (beat_run > longest_beat_run[id])
      longest_beat_run[id] = beat_run;
    last_beat_cycle = cycle;
    last_beat_id = id;
    beat_index[id]++;
    inflight_beats[id]--;
    burst_ended = (beat_index[id] == burst_beats[id][slot]);
    if (beat_index[id] == burst_beats[id][slot]) begin
      beat_index[id] = 0;
      burst_head[id] = (burst_head[id] + 1) % BURST_SLOTS;
      burst_count[id]--;
    end
  endfunction

  function automatic void issue_beat();
    int candidates [IDS];
    int count;
    int id;
    int slot;
    longint word;
    count = 0;
    for (int i = 0; i < IDS; i++)
      if (beat_ready(i)) begin
        candidates[count] = i;
        count++;
      end
    axi_rvalid <= 1'b0;
    axi_rlast <= 1'b0;
    if (count == 0 || $urandom_range(99) < r_gap_pct)
      return;
    // Without interleaving, finish the burst in progress, then pick any ready ID.
    if (!interleave && current_id >= 0 && beat_index[current_id] != 0 && beat_ready(current_id))
      id = current_id;
    else
      id = candidates[$urandom_range(count - 1)];

    // Send released express bursts first, so that they return back to back.
    for (int p = 0; p < PORTS; p++)
      if (first_express[p] && beat_ready(4 * p + KIND_EXP))
        id = 4 * p + KIND_EXP;
    current_id = id;
    slot = burst_head[id];
    word = burst_word[id][slot] + beat_index[id];
    if ((id & 3) != KIND_DESC && slow_gap[id >> 2] > 0)
      slow_next[id >> 2] = cycle + slow_gap[id >> 2];
    axi_rvalid <= 1'b1;
    axi_rid <= 4'(id);
    axi_rdata <= memory.read_word(word);
    axi_rresp <= burst_error[id][slot] ? 2'b10 : 2'b00;
    axi_rlast <= (beat_index[id] == burst_beats[id][slot] - 1);
  endfunction

  always @(posedge core_clk) begin
    if (random_inputs) begin
      axi_arready <= 1'($urandom());
      axi_rvalid <= 1'b0;
    end else if (!core_rst_n) begin

      // Skip the first edge: from a random start the synchronizer may already be low,
      // so that the simulated flops reset on that edge rather than at the assertion.
      if (checks_on && core_reset_edges > 0) begin
        expect_true(axi_arvalid === 1'b0, "arvalid is not 0 during core reset");
        expect_true(axi_rready === 1'b0, "rready is not 0 during core reset");
      end
      core_reset_edges++;
      since_core_reset = 0;
      clear_bursts();
      ar_waiting = 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rresp <= 2'b00;
    end else begin
      core_reset_edges = 0;
      since_core_reset++;
      if (checks_on && since_core_reset > 8) begin
        expect_true(axi_rready === 1'b1, "rready is not 1 out of reset");
        expect_true(!$isunknown(axi_arvalid), "arvalid is unknown out of reset");
      end

      // request channel
      if (checks_on && ar_waiting) begin
        expect_true(axi_arvalid === 1'b1, "arvalid fell before arready");
        expect_true(axi_araddr == ar_held_addr && axi_arid == ar_held_id && axi_arlen == ar_held_len,
                    "AR fields changed before arready");
      end
      ar_waiting = 1'b0;
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1 && checks_on) begin
        accept_request();
      end else if (axi_arvalid === 1'b1) begin
        ar_waiting = 1'b1;
        ar_held_addr = axi_araddr;
        ar_held_id = axi_arid;
        ar_held_len = axi_arlen;
      end
      axi_arready <= ($urandom_range(99) < ar_ready_pct);

      // read data channel
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1)
        retire_beat();
      if (axi_rvalid !== 1'b1 || axi_rready === 1'b1)
        issue_beat();
    end
  end

  // Count core_clk edges from each release of core_rst_n to the rise of axi_rready, which the
  // specification gives as three or four; sample in mid-cycle, after the edge's updates.
  // A release at least 1 ns clear of every core_clk edge must give exactly three.
  bit release_watch;
  bit release_clear;
  int release_edges;
  int releases_seen;
  int exact_releases;
  realtime last_core_edge;

  always @(posedge core_rst_n) begin
    release_watch = checks_on && !random_inputs;
    release_clear = ($realtime - last_core_edge >= 1.0) && (last_core_edge + core_period - $realtime >= 1.0);
    release_edges = 0;
  end

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    if (release_watch && core_rst_n)
      release_edges++;
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      release_watch = 1'b0;
    end else if (release_watch && release_edges > 0) begin
      if (axi_rready === 1'b1) begin
        if (release_clear) begin
          expect_true(release_edges == 3,
                      $sformatf("axi_rready rose %0d cycles after core_rst_n, which rose clear of the clock edges, expected 3",
                                release_edges));
          exact_releases++;
        end else begin
          expect_true(release_edges == 3 || release_edges == 4,
                      $sformatf("axi_rready rose %0d cycles after core_rst_n, expected 3 or 4", release_edges));
        end
        releases_seen++;
        release_watch = 1'b0;
      end else if (release_edges >= 4) begin
        fail($sformatf("axi_rready still 0 %0d cycles after core_rst_n rose", release_edges));
        release_watch = 1'b0;
      end
    end
  end

  // Register port driver

  bit cfg_lock;
  int cfg_ticket_next;
  int cfg_ticket_serving;
  bit cfg_now;
  int cfg_count;
  longint cfg_last_cycles;

  function automatic logic [13:0] port_addr(input int p, input int offset);
    return {1'b0, 2'(p), 11'(offset)};
  endfunction

  function automatic logic [13:0] queue_addr(input int p, input int q, input int k);
    return port_addr(p, 'h100 + 32 * q + k);
  endfunction

  function automatic logic [13:0] global_addr(input int offset);
    return 14'h2000 + 14'(offset);
  endfunction

  // Run transfers for every caller from one process.
  bit cfg_pending;
  bit cfg_pending_write;
  logic [13:0] cfg_pending_addr;
  logic [31:0] cfg_pending_wdata;
  logic [31:0] cfg_result_data;
  bit cfg_result_err;
  bit cfg_result_done;

  initial begin : cfg_server
    int waited;
    cfg_pending = 1'b0;
    forever begin
      wait (cfg_pending);
      cfg_result_done = 1'b0;
      cfg_result_data = 32'd0;
      cfg_result_err = 1'b0;

      // Drive at once for an access in the first cycle after a reset, else at the next edge.
      if (cfg_now) begin
        cfg_now = 1'b0;
        cfg_req = 1'b1;
        cfg_we = cfg_pending_write;
        cfg_addr = cfg_pending_addr;
        cfg_wdata = cfg_pending_wdata;
      end else begin
        @(posedge reg_clk);
        cfg_req <= 1'b1;
        cfg_we <= cfg_pending_write;
        cfg_addr <= cfg_pending_addr;
        cfg_wdata <= cfg_pending_wdata;
      end
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (!reg_rst_n) begin
          cfg_req <= 1'b0;
          break;
        end
        if (cfg_ack === 1'b1) begin
          cfg_result_data = cfg_rdata;
          cfg_result_err = cfg_err;
          cfg_result_done = 1'b1;
          cfg_req <= 1'b0;
          break;
        end
        waited++;
        if (waited > CFG_TIMEOUT) begin
          fail($sformatf("no cfg_ack for the %s of %h after %0d reg_clk cycles", cfg_pending_write ? "write" : "read",
                         cfg_pending_addr, waited));
          cfg_req <= 1'b0;
          break;
        end
      end
      cfg_last_cycles = waited;
      cfg_pending = 1'b0;
    end
  end

  // Run one transfer; done is 0 when a register-port reset cut it off.
  task automatic cfg_access(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit done);
    int ticket;

    // Serve callers in the order of their requests, so that no port's process waits behind
    // another's long list of writes.
    ticket = cfg_ticket_next;
    cfg_ticket_next++;
    while (cfg_lock || cfg_ticket_serving != ticket)
      @(posedge reg_clk);
    cfg_lock = 1'b1;
    cfg_pending_write = write;
    cfg_pending_addr = address;
    cfg_pending_wdata = wdata;
    cfg_pending = 1'b1;
    wait (!cfg_pending);
    rdata = cfg_result_data;
    err = cfg_result_err;
    done = cfg_result_done;
    cfg_count++;
    cfg_ticket_serving++;
    cfg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] data, input bit expect_err = 1'b0);
    logic [31:0] rdata;
    bit err;
    bit done;
    cfg_access(1'b1, address, data, rdata, err, done);
    if (done)
      expect_true(err == expect_err, $sformatf("write of %h to %h gave cfg_err %0d, expected %0d", data, address, err, expect_err));
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    bit err;
    bit done;
    cfg_access(1'b0, address, 32'd0, data, err, done);
    if (done)
      expect_true(!err, $sformatf("read of %h gave cfg_err", address));
  endtask

  task automatic reg_expect(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_read(address, data);
    expect_true((data & mask) == (expected & mask), $sformatf("%s (%h) reads %h, expected %h", name, address, data & mask, expected & mask));
  endtask

  // check the handshake
  logic cfg_ack_prev;
  int reg_reset_age;
  int core_reset_age_reg;

  // Sample in mid-cycle, so that the driver's own updates at the edge do not matter.
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      if (checks_on && reg_reset_age > 0)
        expect_true(cfg_ack === 1'b0, "cfg_ack is not 0 during register-port reset");
      reg_reset_age++;
    end else begin
      reg_reset_age = 0;
      if (checks_on && !random_inputs) begin
        expect_true(!$isunknown(cfg_ack), "cfg_ack is unknown out of reset");
        if (cfg_ack === 1'b1)
          expect_true(cfg_req === 1'b1 && cfg_ack_prev !== 1'b1,
                      $sformatf("cfg_ack without a waiting request or longer than one cycle (cfg_req %b, previous cfg_ack %b)", cfg_req, cfg_ack_prev));
        if (cfg_ack === 1'b1 && core_reset_age_reg > 3)
          fail("cfg_ack during core reset");
      end
    end
    if (!core_rst_n)
      core_reset_age_reg++;
    else
      core_reset_age_reg = 0;
    cfg_ack_prev = cfg_ack;
  end

  // GMII monitors

  bit in_packet [PORTS];
  int packet_len [PORTS];
  logic [7:0] packet_data [PORTS][MAX_PACKET];
  int packet_error_at [PORTS];
  int unknown_at [PORTS];
  longint packet_start [PORTS];
  int idle_count [PORTS];
  longint octets_total [PORTS];
  longint no_start_after [PORTS];
  bit gate_check_on [PORTS];
  longint change_request_cycle [PORTS];
  longint underrun_octets [PORTS][NUM_TC];

  // reassembly of a preempted frame
  bit re_active [PORTS];
  int re_queue [PORTS];
  int re_seq [PORTS];
  int re_sent [PORTS];
  int re_frame_count [PORTS];
  int re_fragment_count [PORTS];
  logic [31:0] re_crc [PORTS];
  logic [7:0] re_data [PORTS][MAX_PACKET];
  int last_frame_count [PORTS];

  // checks requested by the decode
  int check_queue;
  bit check_remainder;
  bit check_hold;
  int check_prior;
  int check_frame_len;
  bit check_first;

  // Read the queue and sequence number that the bench wrote into a frame's first octets.
  function automatic bit identify(input int p, input int first, output int q, output int seq);
    logic [7:0] b0;
    logic [7:0] b1;
    b0 = packet_data[p][first];
    b1 = packet_data[p][first + 1];
    q = int'(b1[5:2]);
    seq = int'({packet_data[p][first + 3], packet_data[p][first + 2]});
    if (b0 !== 8'h5A || $isunknown(b1) || int'(b1[7:6]) != p || q >= NUM_TC) begin
      wrong_data[p]++;
      fail($sformatf("port %0d: frame header %h %h names no frame of this port", p, b0, b1));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Compare received octets with the queued frame; from_reassembly selects the reassembly buffer.
  function automatic bit frame_matches(input int p, input int q, input int seq, input bit from_reassembly,
                                       input int first, input int count, input bit whole);
    int slot;
    longint address;
    logic [7:0] value;
    slot = seq % SLOTS;
    if (seq >= prod_seq[p][q]) begin
      fail($sformatf("port %0d queue %0d: frame %0d was never queued", p, q, seq));
      return 1'b0;
    end
    if (whole && count != exp_len[p][q][slot]) begin
      fail($sformatf("port %0d queue %0d frame %0d: %0d data octets, queued %0d", p, q, seq, count, exp_len[p][q][slot]));
      return 1'b0;
    end
    address = exp_addr[p][q][slot];
    for (int i = 0; i < count; i++) begin
      value = from_reassembly ? re_data[p][i] : packet_data[p][first + i];
      if (value !== memory.read_byte(address + i)) begin
        wrong_data[p]++;
        fail($sformatf("port %0d queue %0d frame %0d: octet %0d is %h, expected %h", p, q, seq, i, value, memory.read_byte(address + i)));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void frame_complete(input int p, input int q, input int seq, input int length);
    if (seq != rx_seq[p][q])
      fail($sformatf("port %0d queue %0d: frame %0d arrived, expected %0d (order within the queue)", p, q, seq, rx_seq[p][q]));
    rx_seq[p][q] = seq + 1;
    frames_rx[p][q]++;
    wire_octets_rx[p][q] += length + 12;
    data_octets_rx[p][q] += length;
    done_cycle[p][q] = cycle;
    last_end_cycle[p][q] = cycle;
  endfunction

  // Record a frame start and check strict priority and draining.
  function automatic void frame_started(input int p, input int q, input longint start);
    int slot;
    if (trace_port == p)
      $display("TRACE %0d frame start queue %0d at time %0d", start, q, time_hist[start % HISTORY]);
    if (starts[p] < MAX_STARTS) begin
      start_cycles[p][starts[p]] = start;
      start_queue[p][starts[p]] = q;
      start_times[p][starts[p]] = time_hist[start % HISTORY];
    end
    starts[p]++;
    // An express frame owed to a cut decided before the clear may still start.
    if (start > no_start_after[p] && !cut_open[p])
      fail($sformatf("port %0d: queue %0d started a frame after PORT_EN was cleared", p, q));
    if (run_track[p]) begin
      if (q == run_queue[p])
        run_length[p]++;
      else
        run_length[p] = 1;
      run_queue[p] = q;
      if (run_length[p] > max_run[p][q])
        max_run[p][q] = run_length[p];
    end
    if (last_end_cycle[p][q] > 0 && start - last_end_cycle[p][q] > max_gap[p][q])
      max_gap[p][q] = start - last_end_cycle[p][q];
    if (!prio_check[p])
      return;
    for (int h = q + 1; h < NUM_TC; h++) begin
      if (!queue_en_ref[p][h] || cbs_ref[p][h] || rx_seq[p][h] >= prod_seq[p][h])
        continue;
      slot = rx_seq[p][h] % SLOTS;
      if (delivered[p][h][slot] < 0 || delivered[p][h][slot] > start - 40)
        continue;
      if (done_cycle[p][h] > start - 40 || queued_cycle[p][h][slot] > start - 200)
        continue;
      if (!open_near(p, h, start - LAG_CYCLES))
        continue;
      fail($sformatf("port %0d: queue %0d started while queue %0d had frame %0d ready (priority)", p, q, h, rx_seq[p][h]));
    end
  endfunction

  // Check every octet of the packet against the gate of q.
  function automatic void check_packet_gate(input int p, input int q, input bit remainder);
    longint c;
    if (!gate_check_on[p] || !gate_en_ref[p])
      return;
    if (packet_start[p] <= change_request_cycle[p] + 2 && cycle >= change_request_cycle[p])
      return;
    for (int i = 0; i < packet_len[p]; i++) begin
      c = packet_start[p] + i;
      if (packet_start[p] <= last_step_cycle + LAG_CYCLES && c > last_step_cycle && step_count > 0)
        continue;
      if (!open_near(p, q, c)) begin
        if (remainder && !strict_remainder[p]) begin
          remainder_late_octets[p]++;
        end else begin
          fail($sformatf("port %0d queue %0d: octet %0d of a %0d-octet %s leaves while the gate is closed (time %0d)",
                         p, q, i, packet_len[p], remainder ? "remainder" : "packet", time_hist[c % HISTORY]));
          return;
        end
      end
    end
  endfunction

  // Check MAC hold rules for a preemptable fragment.
  function automatic void check_packet_hold(input int p, input int header, input int prior, input int frame_len, input bit first);
    int sent;
    if (!gate_en_ref[p])
      return;
    if (hold_throughout(p, packet_start[p], LAG_CYCLES))
      fail($sformatf("port %0d: a preemptable %s started under MAC hold", p, first ? "frame" : "continuation"));
    for (int i = header; i < packet_len[p] - 4; i++) begin
      sent = i - header;
      if (sent >= MIN_FRAG_OCTETS && frame_len - prior - sent >= MIN_REST_OCTETS &&
          hold_throughout(p, packet_start[p] + i, LAG_CYCLES + 4)) begin
        fail($sformatf("port %0d: preemptable fragment not preempted under MAC hold after %0d octets", p, sent));
        return;
      end
    end
  endfunction

  function automatic void handle_underrun(input int p, input int preamble);
    int header;
    int q;
    int seq;
    int count;
    header = preamble + 1;
    count = packet_error_at[p] - header;
    if (!underrun_ok[p])
      fail($sformatf("port %0d: tx_er at octet %0d of a packet (no underrun was intended)", p, packet_error_at[p]));
    underruns_rx[p]++;
    if (packet_error_at[p] != packet_len[p] - 1)
      fail($sformatf("port %0d: the packet went on for %0d octets after tx_er", p, packet_len[p] - 1 - packet_error_at[p]));
    if (preamble == 6 && re_active[p]) begin
      underrun_octets[p][re_queue[p]] += re_sent[p] + (count > 1 ? count - 1 : 0);
      rx_seq[p][re_queue[p]] = re_seq[p] + 1;
      re_active[p] = 1'b0;
      return;
    end
    if (count < 6) begin
      fail($sformatf("port %0d: underrun within the frame header", p));
      return;
    end
    if (!identify(p, header, q, seq))
      return;
    underrun_octets[p][q] += count;

    // An underrun preemptable frame still takes its frame count.
    if (preamble == 7 && smd_index(packet_data[p][preamble], 1'b0) >= 0) begin
      if (last_frame_count[p] >= 0)
        expect_true(smd_index(packet_data[p][preamble], 1'b0) == (last_frame_count[p] + 1) % 4,
                    $sformatf("port %0d: SMD-S frame count %0d of an underrun frame after %0d", p,
                              smd_index(packet_data[p][preamble], 1'b0), last_frame_count[p]));
      last_frame_count[p] = smd_index(packet_data[p][preamble], 1'b0);
    end
    void'(frame_matches(p, q, seq, 1'b0, header, count, 1'b0));
    if (seq != rx_seq[p][q])
      fail($sformatf("port %0d queue %0d: underrun frame %0d, expected %0d", p, q, seq, rx_seq[p][q]));
    rx_seq[p][q] = seq + 1;
    if (re_active[p])
      fail($sformatf("port %0d: underrun in a new frame while a preempted frame is open", p));
  endfunction

  function automatic void process_packet(input int p);
    int n;
    int preamble;
    logic [7:0] smd;
    int header;
    int data_len;
    logic [31:0] tail;
    logic [31:0] crc;
    logic [31:0] fcs;
    int q;
    int seq;
    int frame_count;
    int fragment_count;
    int slot;
    n = packet_len[p];
    preamble = 0;
    while (preamble < n && packet_data[p][preamble] == 8'h55)
      preamble++;
    if (packet_error_at[p] >= 0) begin
      handle_underrun(p, preamble);
      return;
    end
    if (preamble + 1 + 4 + 6 > n) begin
      fail($sformatf("port %0d: %0d-octet packet with %0d preamble octets is too short", p, n, preamble));
      return;
    end
    smd = packet_data[p][preamble];
    tail = {packet_data[p][n - 1], packet_data[p][n - 2], packet_data[p][n - 3], packet_data[p][n - 4]};

    // Decode an express frame.
    if (preamble == 7 && smd == 8'hD5) begin
      header = 8;
      data_len = n - header - 4;
      crc = 32'hFFFF_FFFF;
      for (int i = header; i < header + data_len; i++)
        crc = crc_step(crc, packet_data[p][i]);
      if (!identify(p, header, q, seq))
        return;
      expect_true(!(preempt_ref[p] && preemptable_ref[p][q]),
                  $sformatf("port %0d queue %0d is preemptable, its frame went with SMD-E", p, q));
      frame_started(p, q, packet_start[p]);
      if (cut_open[p])
        express_after_cut[p]++;
      cut_open[p] = 1'b0;
      check_queue = q;
      check_remainder = 1'b0;
      if (tail != ~crc) begin
        fail($sformatf("port %0d queue %0d frame %0d: FCS %h, expected %h", p, q, seq, tail, ~crc));
        return;
      end
      expect_true(data_len >= 60 && data_len <= 1522, $sformatf("port %0d: express frame of %0d octets", p, data_len));
      void'(frame_matches(p, q, seq, 1'b0, header, data_len, 1'b1));
      frame_complete(p, q, seq, data_len);
      return;
    end

    // Decode the first fragment of a preemptable frame.
    if (preamble == 7 && smd_index(smd, 1'b0) >= 0) begin
      header = 8;
      data_len = n - header - 4;
      frame_count = smd_index(smd, 1'b0);
      if (!identify(p, header, q, seq))
        return;
      expect_true(preempt_ref[p] && preemptable_ref[p][q],
                  $sformatf("port %0d queue %0d is express, its frame went with SMD-S", p, q));
      if (re_active[p])
        fail($sformatf("port %0d: new preemptable frame before the preempted frame %0d of queue %0d finished", p, re_seq[p], re_queue[p]));
      if (last_frame_count[p] >= 0)
        expect_true(frame_count == (last_frame_count[p] + 1) % 4,
                    $sformatf("port %0d: SMD-S frame count %0d after %0d", p, frame_count, last_frame_count[p]));
      last_frame_count[p] = frame_count;
      frame_started(p, q, packet_start[p]);
      slot = seq % SLOTS;
      check_queue = q;
      check_remainder = 1'b0;
      check_hold = 1'b1;
      check_prior = 0;
      check_frame_len = exp_len[p][q][slot];
      check_first = 1'b1;
      crc = 32'hFFFF_FFFF;
      for (int i = header; i < header + data_len; i++)
        crc = crc_step(crc, packet_data[p][i]);
      fcs = ~crc;
      if (tail == fcs) begin
        void'(frame_matches(p, q, seq, 1'b0, header, data_len, 1'b1));
        frame_complete(p, q, seq, data_len);
        re_active[p] = 1'b0;
      end else if (tail == (fcs ^ 32'h0000_FFFF)) begin
        expect_true(data_len >= MIN_FRAG_OCTETS, $sformatf("port %0d: first fragment of %0d data octets", p, data_len));
        expect_true(exp_len[p][q][slot] - data_len >= MIN_REST_OCTETS,
                    $sformatf("port %0d: preempted with %0d of %0d octets left", p, exp_len[p][q][slot] - data_len, exp_len[p][q][slot]));
        re_active[p] = 1'b1;
        re_queue[p] = q;
        re_seq[p] = seq;
        re_sent[p] = data_len;
        re_frame_count[p] = frame_count;
        re_fragment_count[p] = 0;
        re_crc[p] = crc;
        for (int i = 0; i < data_len; i++)
          re_data[p][i] = packet_data[p][header + i];
        cuts_rx[p]++;
        cut_open[p] = cut_rule[p];
      end else begin
        fail($sformatf("port %0d queue %0d frame %0d: first fragment ends with %h, neither FCS %h nor mCRC", p, q, seq, tail, fcs));
        re_active[p] = 1'b0;
      end
      return;
    end

    // Decode a continuation fragment.
    if (preamble == 6 && smd_index(smd, 1'b1) >= 0) begin
      header = 8;
      data_len = n - header - 4;
      frame_count = smd_index(smd, 1'b1);
      fragment_count = smd_index(packet_data[p][7], 1'b0);
      fragments_rx[p]++;
      if (!re_active[p]) begin
        fail($sformatf("port %0d: continuation fragment with no preempted frame", p));
        return;
      end
      q = re_queue[p];
      seq = re_seq[p];
      // A clear of PORT_EN just after the cut's decision may leave it without an express frame.
      if (cut_open[p]) begin
        cuts_without_express[p]++;
        if (!cut_race[p])
          fail($sformatf("port %0d: the continuation of queue %0d frame %0d follows its mCRC with no express frame between",
                         p, q, seq));
      end
      cut_open[p] = 1'b0;
      slot = seq % SLOTS;
      expect_true(frame_count == re_frame_count[p],
                  $sformatf("port %0d: SMD-C frame count %0d, the frame started with %0d", p, frame_count, re_frame_count[p]));
      expect_true(fragment_count == re_fragment_count[p] % 4,
                  $sformatf("port %0d: fragment count %0d, expected %0d", p, fragment_count, re_fragment_count[p] % 4));
      check_queue = q;
      check_remainder = 1'b1;
      check_hold = 1'b1;
      check_prior = re_sent[p];
      check_frame_len = exp_len[p][q][slot];
      check_first = 1'b0;
      crc = re_crc[p];
      for (int i = header; i < header + data_len; i++) begin
        crc = crc_step(crc, packet_data[p][i]);
        if (re_sent[p] + i - header < MAX_PACKET)
          re_data[p][re_sent[p] + i - header] = packet_data[p][i];
      end
      re_sent[p] += data_len;
      re_crc[p] = crc;
      fcs = ~crc;
      expect_true(data_len >= MIN_REST_OCTETS, $sformatf("port %0d: continuation fragment of %0d data octets", p, data_len));
      if (tail == fcs) begin
        void'(frame_matches(p, q, seq, 1'b1, 0, re_sent[p], 1'b1));
        frame_complete(p, q, seq, re_sent[p]);
        re_active[p] = 1'b0;
      end else if (tail == (fcs ^ 32'h0000_FFFF)) begin
        expect_true(exp_len[p][q][slot] - re_sent[p] >= MIN_REST_OCTETS,
                    $sformatf("port %0d: preempted with %0d octets left", p, exp_len[p][q][slot] - re_sent[p]));
        re_fragment_count[p]++;
        cuts_rx[p]++;
        cut_open[p] = cut_rule[p];
      end else begin
        fail($sformatf("port %0d queue %0d frame %0d: continuation ends with %h, neither FCS %h nor mCRC", p, q, seq, tail, fcs));
        re_active[p] = 1'b0;
      end
      return;
    end
    fail($sformatf("port %0d: packet with %0d preamble octets and SMD %h", p, preamble, smd));
  endfunction

  // Run the gate and hold checks that the decode of a packet asked for.
  function automatic void check_packet(input int p);
    check_queue = -1;
    check_hold = 1'b0;
    process_packet(p);
    if (check_queue >= 0)
      check_packet_gate(p, check_queue, check_remainder);
    if (check_hold)
      check_packet_hold(p, 8, check_prior, check_frame_len, check_first);
  endfunction

  function automatic void monitor_step(input int p);
    logic en;
    logic er;
    logic [7:0] data;
    if (random_inputs)
      return;
    en = gm_en[p];
    er = gm_er[p];
    data = gm_txd[p * 8 +: 8];
    if (!core_rst_n) begin
      if (checks_on && monitor_reset_edges > 0)
        expect_true(en === 1'b0, $sformatf("port %0d: tx_en is not 0 during core reset", p));
      in_packet[p] = 1'b0;
      re_active[p] = 1'b0;
      cut_open[p] = 1'b0;
      last_frame_count[p] = -1;
      idle_count[p] = 100;
      return;
    end
    if (!checks_on)
      return;
    if ($isunknown(en) || $isunknown(er)) begin
      if (since_core_reset > 8)
        fail($sformatf("port %0d: tx_en or tx_er is unknown", p));
      return;
    end
    if (en) begin
      if (!in_packet[p]) begin
        in_packet[p] = 1'b1;
        packet_len[p] = 0;
        packet_start[p] = cycle;
        packet_error_at[p] = -1;
        unknown_at[p] = -1;
        if (idle_count[p] < IPG_CYCLES)
          fail($sformatf("port %0d: IPG of %0d cycles", p, idle_count[p]));
        else if (ipg_exact[p] && idle_count[p] != IPG_CYCLES)
          fail($sformatf("port %0d: IPG of %0d cycles between buffered frames, expected %0d", p, idle_count[p], IPG_CYCLES));
      end
      // Report the first unknown octet of a packet alone, so that one packet cannot fill the error list
      if ($isunknown(data) && unknown_at[p] < 0) begin
        unknown_at[p] = packet_len[p];
        fail($sformatf("port %0d: txd is unknown while tx_en is 1, from octet %0d of the packet", p, packet_len[p]));
      end
      if (packet_len[p] < MAX_PACKET) begin
        packet_data[p][packet_len[p]] = data;
        if (er && packet_error_at[p] < 0)
          packet_error_at[p] = packet_len[p];
        packet_len[p]++;
      end else if (packet_len[p] == MAX_PACKET) begin
        fail($sformatf("port %0d: packet longer than %0d octets", p, MAX_PACKET));
        packet_len[p]++;
      end
      octets_total[p]++;
    end else begin
      if (er)
        fail($sformatf("port %0d: tx_er while tx_en is 0", p));
      if (in_packet[p]) begin
        in_packet[p] = 1'b0;
        if (packet_len[p] <= MAX_PACKET)
          check_packet(p);
        idle_count[p] = 0;
      end
      if (idle_count[p] < 1000)
        idle_count[p]++;
    end
  endfunction

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++)
      monitor_step(p);
    if (!core_rst_n)
      monitor_reset_edges++;
    else
      monitor_reset_edges = 0;
  end

  // Bench state

  function automatic void clear_port_state(input int p);
    port_en_ref[p] = 1'b0;
    preempt_ref[p] = 1'b0;
    gate_en_ref[p] = 1'b0;
    admin_states_ref[p] = 8'hFF;
    list_count[p] = 0;
    adm_len[p] = 0;
    in_packet[p] = 1'b0;
    re_active[p] = 1'b0;
    last_frame_count[p] = -1;
    idle_count[p] = 100;
    starts[p] = 0;
    fragments_rx[p] = 0;
    underruns_rx[p] = 0;
    wrong_data[p] = 0;
    underrun_ok[p] = 1'b0;
    prio_check[p] = 1'b0;
    ipg_exact[p] = 1'b0;
    strict_remainder[p] = 1'b0;
    remainder_late_octets[p] = 0;
    run_track[p] = 1'b0;
    cut_rule[p] = 1'b0;
    cut_open[p] = 1'b0;
    cut_race[p] = 1'b0;
    cuts_rx[p] = 0;
    express_after_cut[p] = 0;
    cuts_without_express[p] = 0;
    run_queue[p] = -1;
    run_length[p] = 0;
    no_start_after[p] = 64'h7FFF_FFFF_FFFF_FFFF;
    gate_check_on[p] = 1'b1;
    change_request_cycle[p] = -100;
    slow_gap[p] = 0;
    slow_next[p] = 0;
    stop_feed[p] = 1'b0;
    error_inject[p] = 0;
    for (int q = 0; q < NUM_TC; q++) begin
      queue_en_ref[p][q] = 1'b0;
      preemptable_ref[p][q] = 1'b0;
      cbs_ref[p][q] = 1'b0;
      ring_base_ref[p][q] = 0;
      ring_size_ref[p][q] = 0;
      prod_seq[p][q] = 0;
      rx_seq[p][q] = 0;
      done_cycle[p][q] = 0;
      frames_rx[p][q] = 0;
      wire_octets_rx[p][q] = 0;
      data_octets_rx[p][q] = 0;
      underrun_octets[p][q] = 0;
      threshold_cycle[p][q] = 0;
      max_run[p][q] = 0;
      last_end_cycle[p][q] = 0;
      max_gap[p][q] = 0;
      for (int s = 0; s < SLOTS; s++)
        delivered[p][q][s] = -1;
    end
  endfunction

  function automatic void clear_bench_state();
    for (int p = 0; p < PORTS; p++)
      clear_port_state(p);
    axi_ctrl_ref = 32'h3;
    axi_ctrl_cycle = 0;
    clear_bursts();
  endfunction

  // Start with both resets asserted for their minimum lengths, releasing the register port first.
  task automatic apply_resets(input real core_ns, input real reg_ns);
    #(1.3);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(reg_ns);
    reg_rst_n = 1'b1;
    #(core_ns - reg_ns);
    core_rst_n = 1'b1;
  endtask

  // Queue setup

  function automatic longint port_base(input int p);
    return 64'h80_0000_0000 | (longint'(p) << 36);
  endfunction

  // Program one queue's ring while the port is disabled.
  task automatic setup_queue(input int p, input int q, input int ring_size, input bit preemptable, input bit cbs,
                             input int idle_slope = 0);
    longint base;
    base = port_base(p) + longint'(q) * 64'h10_0000 + 64'h8 * longint'($urandom_range(64));
    ring_base_ref[p][q] = base;
    ring_size_ref[p][q] = ring_size;
    queue_en_ref[p][q] = 1'b1;
    preemptable_ref[p][q] = preemptable;
    cbs_ref[p][q] = cbs;
    for (int i = 0; i < ring_size; i++) begin
      memory.words[(base >>> 3) + i] = 64'd0;
      memory.tags[(base >>> 3) + i] = make_tag(TAG_DESC, p, q, 1'b0, 0);
    end
    reg_write(queue_addr(p, q, Q_RING_BASE_LO), base[31:0]);
    reg_write(queue_addr(p, q, Q_RING_BASE_HI), {24'd0, base[39:32]});
    reg_write(queue_addr(p, q, Q_RING_SIZE), ring_size);
    if (cbs)
      reg_write(queue_addr(p, q, Q_IDLE_SLOPE), idle_slope);
    reg_write(queue_addr(p, q, Q_QUEUE_CTRL), {29'd0, cbs, preemptable, 1'b1});
  endtask

  // Enable a port; by default a frame starts only when wholly buffered, so that
  // frames underrun only where a test means them to.
  task automatic enable_port(input int p, input bit preempt, input bit gate, input int threshold = 1023);
    preempt_ref[p] = preempt;
    gate_en_ref[p] = gate;
    port_en_ref[p] = 1'b1;
    if (data_next[p] == 0)
      data_next[p] = port_base(p) + 64'h1_0000_0000 + 64'h1000 * longint'($urandom_range(15));
    reg_write(port_addr(p, R_CT_THRESHOLD), threshold);
    reg_write(port_addr(p, R_PORT_CTRL), {29'd0, gate, preempt, 1'b1});
  endtask

  // Give two queues half of each frame buffer, so that a 1,518-octet frame fits wholly.
  task automatic wide_regions(input int p, input int first, input int second);
    reg_write(queue_addr(p, first, Q_EXP_REGION), {6'd0, 10'd256, 7'd0, 9'd0});
    reg_write(queue_addr(p, first, Q_PRE_REGION), {6'd0, 10'd256, 7'd0, 9'd0});
    reg_write(queue_addr(p, second, Q_EXP_REGION), {6'd0, 10'd256, 7'd0, 9'd256});
    reg_write(queue_addr(p, second, Q_PRE_REGION), {6'd0, 10'd256, 7'd0, 9'd256});
  endtask

  task automatic set_region(input int p, input int q, input int base, input int size);
    reg_write(queue_addr(p, q, Q_EXP_REGION), {6'd0, 10'(size), 7'd0, 9'(base)});
    reg_write(queue_addr(p, q, Q_PRE_REGION), {6'd0, 10'(size), 7'd0, 9'(base)});
  endtask

  // Words before a 4 KB line at which every frame of a queue starts, 0 for anywhere
  int line_words [PORTS][NUM_TC];

  // Place a frame in memory and its descriptor in the ring; offset -1 picks one at random, and for
  // a queue with line_words set, one that takes the frame across the line.
  function automatic void place_frame(input int p, input int q, input int length, input int offset = -1);
    int seq;
    int slot;
    longint address;
    longint first_word;
    longint last_word;
    int index;
    int crossing;
    logic [7:0] value;
    seq = prod_seq[p][q];
    slot = seq % SLOTS;

    // Move to the first line with those words free before it
    if (line_words[p][q] > 0) begin
      data_next[p] = ((data_next[p] + 8 * line_words[p][q] + 64'hFFF) & ~64'hFFF) - 8 * line_words[p][q];
      crossing = 8 * line_words[p][q] + 1 - length;
      if (offset < 0 && crossing > 0 && crossing < 8)
        offset = crossing + $urandom_range(7 - crossing);
    end
    if (offset < 0)
      offset = $urandom_range(7);
    address = ((data_next[p] + 7) & ~longint'(7)) + offset;
    for (int i = 0; i < length; i++) begin
      case (i)
        0: value = 8'h5A;
        1: value = {2'(p), 4'(q), 2'b00};
        2: value = seq[7:0];
        3: value = seq[15:8];
        4: value = length[7:0];
        5: value = length[15:8];
        default: value = 8'($urandom());
      endcase
      memory.write_byte(address + i, value);
    end
    first_word = address >>> 3;
    last_word = (address + length - 1) >>> 3;
    for (longint w = first_word; w <= last_word; w++)
      memory.tags[w] = make_tag(TAG_FRAME, p, q, w == last_word, seq);
    data_next[p] = ((last_word + 1) << 3) + 64'h8 * longint'($urandom_range(2));
    index = seq % ring_size_ref[p][q];
    memory.words[(ring_base_ref[p][q] >>> 3) + index] = {12'd0, 12'(length), address[39:0]};
    exp_addr[p][q][slot] = address;
    exp_len[p][q][slot] = length;
    delivered[p][q][slot] = -1;
    queued_cycle[p][q][slot] = cycle;
    prod_seq[p][q]++;
  endfunction

  task automatic commit_queue(input int p, input int q);
    int index;
    index = prod_seq[p][q] % ring_size_ref[p][q];
    reg_write(queue_addr(p, q, Q_PROD_INDEX), index);
    prod_written[p][q] = index;
  endtask

  function automatic int pending_frames(input int p, input int q);
    return prod_seq[p][q] - rx_seq[p][q];
  endfunction

  function automatic int random_length(input int low, input int high);
    return low + $urandom_range(high - low);
  endfunction

  task automatic queue_frames(input int p, input int q, input int count, input int low, input int high);
    for (int i = 0; i < count; i++)
      place_frame(p, q, random_length(low, high));
    commit_queue(p, q);
  endtask

  // Wait until every queued frame of the port has been received.
  task automatic wait_port_idle(input int p, input longint timeout_cycles, input string what);
    longint limit;
    int left;
    limit = cycle + timeout_cycles;
    forever begin
      left = 0;
      for (int q = 0; q < NUM_TC; q++)
        left += pending_frames(p, q);
      if (left == 0 && !in_packet[p] && !re_active[p])
        break;
      if (cycle > limit) begin
        fail($sformatf("port %0d: %0d frames still not sent after %0d cycles (%s)", p, left, timeout_cycles, what));
        for (int q = 0; q < NUM_TC; q++)
          if (pending_frames(p, q) > 0)
            $display("  queue %0d: %0d queued, %0d received", q, prod_seq[p][q], rx_seq[p][q]);
        break;
      end
      @(posedge core_clk);
    end
  endtask

  // Keep a queue topped up until stop_feed is set.

  task automatic feed_queue(input int p, input int q, input int depth, input int low, input int high, input int gap_cycles);
    while (!stop_feed[p]) begin
      if (pending_frames(p, q) < depth && pending_frames(p, q) < ring_size_ref[p][q] - 2) begin
        while (pending_frames(p, q) < depth && pending_frames(p, q) < ring_size_ref[p][q] - 2)
          place_frame(p, q, random_length(low, high));
        commit_queue(p, q);
      end
      core_cycles(gap_cycles);
    end
  endtask

  // Gate lists

  function automatic void set_admin_entry(input int p, input int i, input longint interval, input logic [7:0] gates,
                                          input logic [3:0] op = OP_SET_GATES);
    adm_interval[p][i] = interval;
    adm_gates[p][i] = gates;
    adm_op[p][i] = op;
  endfunction

  // Write the administrative list and cycle settings of the port.
  task automatic write_admin(input int p, input int length, input longint base, input longint cycle_time, input longint extension);
    adm_len[p] = length;
    adm_base[p] = base;
    adm_cycle[p] = cycle_time;
    adm_ext[p] = extension;
    for (int i = 0; i < length; i++) begin
      reg_write(port_addr(p, 'h400 + 2 * i), 32'(adm_interval[p][i]));
      reg_write(port_addr(p, 'h401 + 2 * i), {20'd0, adm_op[p][i], adm_gates[p][i]});
    end
    reg_write(port_addr(p, R_ADMIN_LIST_LEN), length);
    reg_write(port_addr(p, R_ADMIN_CYCLE_TIME), 32'(cycle_time));
    reg_write(port_addr(p, R_ADMIN_CYCLE_EXT), 32'(extension));
    write_admin_base(p, base);
  endtask

  task automatic write_admin_base(input int p, input longint base);
    adm_base[p] = base;
    reg_write(port_addr(p, R_ADMIN_BASE_LO), base[31:0]);
    reg_write(port_addr(p, R_ADMIN_BASE_HI), base[63:32]);
  endtask

  function automatic longint first_change(input longint base, input longint cycle_time, input longint now_time);
    longint n;
    if (base >= now_time + CHANGE_LEAD_NS)
      return base;
    n = (now_time + CHANGE_LEAD_NS - base + cycle_time - 1) / cycle_time;
    return base + n * cycle_time;
  endfunction

  // Request a ConfigChange and enter the administrative list into the reference.
  task automatic config_change(input int p, output longint change);
    longint t0;
    longint t1;
    longint c0;
    longint c1;
    logic [31:0] low;
    logic [31:0] high;
    int k;
    t0 = now_ns() - 8 * 6;
    reg_write(port_addr(p, R_CONFIG_CHANGE), 32'd1);
    change_request_cycle[p] = cycle;
    t1 = now_ns();
    c0 = first_change(adm_base[p], adm_cycle[p], t0);
    c1 = first_change(adm_base[p], adm_cycle[p], t1);

    // Give the sequential divider its 64 cycles before reading the change time.
    core_cycles(100);
    reg_read(port_addr(p, R_CHANGE_TIME_LO), low);
    reg_read(port_addr(p, R_CHANGE_TIME_HI), high);
    change = longint'({high, low});
    if (change != c0 && change != c1) begin
      fail($sformatf("port %0d: CHANGE_TIME %0d, the list gives %0d (or %0d)", p, change, c0, c1));
      change = c1;
    end
    k = list_count[p];
    if (k >= MAX_LISTS) begin
      fail("bench list table is full");
      return;
    end
    list_len[p][k] = adm_len[p] > MAX_ENTRIES ? MAX_ENTRIES : adm_len[p];
    for (int i = 0; i < list_len[p][k]; i++) begin
      list_interval[p][k][i] = adm_interval[p][i];
      list_gates[p][k][i] = adm_gates[p][i];
      list_op[p][k][i] = adm_op[p][i];
    end
    list_cycle[p][k] = adm_cycle[p];
    list_ext[p][k] = adm_ext[p];
    list_base[p][k] = adm_base[p];
    list_change[p][k] = change;
    list_count[p] = k + 1;
  endtask

  // Run control

  task automatic finish_run();
    int most;
    most = 0;
    for (int id = 0; id < IDS; id++)
      if (most_inflight[id] > most)
        most = most_inflight[id];
    progress($sformatf("longest burst %0d beats, at most %0d beats in flight on one ID", longest_burst, most));
    progress($sformatf("%0d checks, %0d errors, %0d AR, %0d beats (%0d interleaved), %0d register accesses",
                       check_count, error_count, ar_count, beat_count, interleave_count, cfg_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // watchdog
  initial begin
    real limit_ns;
    #(1.0);
    limit_ns = 1_500_000.0;
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f us", limit_ns / 1000.0));
    finish_run();
  end

  // Measure the mean interval between frame starts of one port from its skip-th start on.
  function automatic real mean_interval(input int p, input int skip);
    int last;
    last = (starts[p] < MAX_STARTS ? starts[p] : MAX_STARTS) - 1 - skip;
    if (last - skip < 4)
      return 1.0e9;
    return real'(start_cycles[p][last] - start_cycles[p][skip]) / real'(last - skip);
  endfunction

  task automatic disable_port(input int p);
    logic [31:0] data;
    // Keep PREEMPT_EN, which may change only once the port has drained.
    reg_write(port_addr(p, R_PORT_CTRL), {30'd0, preempt_ref[p], 1'b0});
    port_en_ref[p] = 1'b0;
    gate_en_ref[p] = 1'b0;
    data = 32'h1000;
    for (int i = 0; i < 200 && data[S_DRAINING]; i++)
      reg_read(port_addr(p, R_PORT_STATUS), data);
    expect_true(!data[S_DRAINING], $sformatf("port %0d: DRAINING stays 1 with nothing to send", p));
  endtask


  // Shared checks

  localparam longint LONGEST = 1522;
  localparam longint GUARD_NS = 8 * (8 + LONGEST + 4 + 4);
  localparam longint ADMIT_NS = GUARD_NS + 96;
  localparam longint HOLD_NS = GUARD_NS - 8;
  localparam longint GAP_NS = 10000;
  localparam longint WINDOW_CYCLE = ADMIT_NS + GAP_NS + HOLD_NS + GAP_NS;
  localparam longint HOLD_AT = ADMIT_NS + GAP_NS;

  function automatic longint octets_ref(input int p, input int q);
    return data_octets_rx[p][q] + underrun_octets[p][q];
  endfunction

  // Read both counters of every queue of a port once no frame is in flight.
  task automatic expect_counters(input int p, input string when);
    for (int q = 0; q < NUM_TC; q++) begin
      reg_expect(queue_addr(p, q, Q_FRAMES_TX), frames_rx[p][q], 32'hFFFF_FFFF,
                 $sformatf("port %0d queue %0d FRAMES_TX %s", p, q, when));
      reg_expect(queue_addr(p, q, Q_OCTETS_TX), 32'(octets_ref(p, q)), 32'hFFFF_FFFF,
                 $sformatf("port %0d queue %0d OCTETS_TX %s", p, q, when));
    end
  endtask

  // Read one counter during traffic. A frame ended before the request must be in the value, and
  // nothing beyond the frames ended a few cycles after the answer and the one of the queue in flight.
  task automatic bounded_counter_read(input int p, input int q, input bit octets);
    longint low;
    longint high;
    logic [31:0] data;
    low = octets ? octets_ref(p, q) : frames_rx[p][q];
    reg_read(queue_addr(p, q, octets ? Q_OCTETS_TX : Q_FRAMES_TX), data);
    core_cycles(6);
    high = octets ? octets_ref(p, q) : frames_rx[p][q];
    if (octets && rx_seq[p][q] < prod_seq[p][q])
      high += exp_len[p][q][rx_seq[p][q] % SLOTS];
    expect_true(longint'(data) >= low && longint'(data) <= high,
                $sformatf("port %0d queue %0d %s reads %0d during traffic, expected %0d to %0d", p, q,
                          octets ? "OCTETS_TX" : "FRAMES_TX", data, low, high));
  endtask

  task automatic expect_status_bits(input int p, input logic [31:0] value, input logic [31:0] mask, input string when);
    reg_expect(port_addr(p, R_PORT_STATUS), value, mask, $sformatf("port %0d PORT_STATUS %s", p, when));
  endtask

  // Give every queue of a port a ring and its default region, with q0 and q1 preemptable on request.
  task automatic four_queues(input int p, input int ring_size, input bit preempt);
    for (int q = 0; q < NUM_TC; q++)
      setup_queue(p, q, ring_size, preempt && q < 2, 1'b0);
  endtask

  task automatic wait_all_idle(input longint timeout_cycles, input string what);
    fork
      wait_port_idle(0, timeout_cycles, what);
      wait_port_idle(1, timeout_cycles, what);
      wait_port_idle(2, timeout_cycles, what);
      wait_port_idle(3, timeout_cycles, what);
    join
  endtask

  // Pulse the core reset for its minimum length, with a counter read held through it.
  task automatic core_reset_with_read(input int p, input int q);
    logic [31:0] data;
    bit err;
    bit done;
    fork
      begin
        cfg_access(1'b0, queue_addr(p, q, Q_OCTETS_TX), 32'd0, data, err, done);
        expect_true(done && !err && data == 0,
                    $sformatf("OCTETS_TX read held through a core reset gave %h (cfg_err %0d, done %0d), expected 0", data, err, done));
      end
      begin
        #(30.0);
        core_rst_n = 1'b0;
        #(128.0);
        core_rst_n = 1'b1;
      end
    join
    clear_bench_state();
  endtask

  // Test: queue counters

  task automatic counter_traffic(input int count, input int reads);
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < NUM_TC; q++) begin
        for (int f = 0; f < count; f++)
          place_frame(p, q, random_length(60, 600));
        commit_queue(p, q);
      end
    end
    for (int i = 0; i < reads; i++)
      bounded_counter_read($urandom_range(PORTS - 1), $urandom_range(NUM_TC - 1), 1'($urandom()));
  endtask

  task automatic start_counter_ports();
    for (int p = 0; p < PORTS; p++) begin
      four_queues(p, 64, p == 1 || p == 3);
      enable_port(p, p == 1 || p == 3, 1'b0);
    end
  endtask

  task automatic test_counters();
    logic [31:0] data;
    bit err;
    bit done;
    progress("reset values of FRAMES_TX and OCTETS_TX");
    for (int p = 0; p < PORTS; p++)
      expect_counters(p, "after reset");

    progress("a counter read in the first reg_clk cycle after a core reset");
    #(2.9);
    core_rst_n = 1'b0;
    #(128.0);
    core_rst_n = 1'b1;
    cfg_now = 1'b1;
    cfg_access(1'b0, queue_addr(2, 1, Q_FRAMES_TX), 32'd0, data, err, done);
    expect_true(done && !err && data == 0, $sformatf("FRAMES_TX right after a core reset gave %h (cfg_err %0d)", data, err));
    clear_bench_state();

    progress("frames on every queue of every port, counters read while frames complete");
    start_counter_ports();
    counter_traffic(6, 100);
    wait_all_idle(60000, "counter traffic");
    for (int p = 0; p < PORTS; p++) begin
      progress($sformatf("port %0d: %0d frames, %0d fragments", p, starts[p], fragments_rx[p]));
      expect_counters(p, "after the traffic");
    end

    progress("a counter read in the first reg_clk cycle after a register-port reset");
    #(1.7);
    reg_rst_n = 1'b0;
    #(80.0);
    reg_rst_n = 1'b1;
    cfg_now = 1'b1;
    cfg_access(1'b0, queue_addr(3, 2, Q_OCTETS_TX), 32'd0, data, err, done);
    expect_true(done && !err && data == 32'(octets_ref(3, 2)),
                $sformatf("OCTETS_TX right after a register-port reset gave %0d (cfg_err %0d), expected %0d", data, err, octets_ref(3, 2)));

    progress("core reset in mid-traffic, counter read held through it");
    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < NUM_TC; q++)
        queue_frames(p, q, 6, 60, 600);
    core_cycles(300 + $urandom_range(2000));
    core_reset_with_read($urandom_range(PORTS - 1), $urandom_range(NUM_TC - 1));
    for (int p = 0; p < PORTS; p++)
      expect_counters(p, "after a core reset in mid-traffic");

    // The counters start again from 0, whatever they held before the reset.
    progress("frames after the core reset");
    start_counter_ports();
    counter_traffic(4, 24);
    wait_all_idle(40000, "traffic after the core reset");
    for (int p = 0; p < PORTS; p++)
      expect_counters(p, "after the traffic that followed the core reset");

    // Send the first frames after a core reset on queue 3, in its reset region.
    progress("core reset, then the first frames on queue 3, express on port 0 and preemptable on port 1");
    core_reset_with_read(0, 3);
    for (int p = 0; p < 2; p++) begin
      setup_queue(p, TOP_Q, 16, p == 1, 1'b0);
      enable_port(p, p == 1, 1'b0);
      place_frame(p, TOP_Q, 1000, 3);
      place_frame(p, TOP_Q, 60, 6);
      commit_queue(p, TOP_Q);
    end
    wait_port_idle(0, 8000, "the first frames after a core reset");
    wait_port_idle(1, 8000, "the first frames after a core reset");
    for (int p = 0; p < 2; p++) begin
      expect_true(starts[p] == 2 && start_queue[p][0] == TOP_Q, $sformatf("port %0d: %0d frames after the core reset", p, starts[p]));
      expect_counters(p, "after the first frames on queue 3");
    end
    progress($sformatf("ports 0 and 1: first frames after the core reset sent on queue 3, %0d and %0d of them", starts[0], starts[1]));
    progress("a 32-bit counter wrap is out of reach: the counters are read-only with no preset");
  endtask

  // Test: ring registers

  task automatic ring_register_values();
    logic [31:0] written [PORTS][NUM_TC][4];
    logic [31:0] masks [4];
    logic [4:0] regs [4];
    regs[0] = Q_RING_BASE_LO;
    regs[1] = Q_RING_BASE_HI;
    regs[2] = Q_RING_SIZE;
    regs[3] = Q_PROD_INDEX;
    masks[0] = 32'hFFFF_FFF8;
    masks[1] = 32'h0000_00FF;
    masks[2] = 32'h0000_FFFF;
    masks[3] = 32'h0000_FFFF;
    progress("distinct ring values on every queue of a disabled port, read back twice");
    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < NUM_TC; q++)
        for (int k = 0; k < 4; k++) begin
          written[p][q][k] = $urandom();
          reg_write(queue_addr(p, q, regs[k]), written[p][q][k]);
        end
    for (int pass = 0; pass < 2; pass++)
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < NUM_TC; q++)
          for (int k = 0; k < 4; k++)
            reg_expect(queue_addr(p, q, regs[k]), written[p][q][k] & masks[k], 32'hFFFF_FFFF,
                       $sformatf("port %0d queue %0d ring register %0d, read %0d", p, q, regs[k], pass + 1));
    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < NUM_TC; q++) begin
        reg_write(queue_addr(p, q, Q_RING_SIZE), 32'd0);
        reg_write(queue_addr(p, q, Q_PROD_INDEX), 32'd0);
      end
  endtask

  // Refused ring writes and reads of every ring register while descriptors are fetched.
  task automatic ring_checks_enabled(input int p, input int rounds);
    logic [31:0] data;
    int q;
    int written_early;
    int written_late;
    int first;
    int last;
    bit found;
    for (int i = 0; i < rounds; i++) begin
      q = $urandom_range(NUM_TC - 1);
      reg_write(queue_addr(p, q, Q_RING_BASE_LO), ring_base_ref[p][q][31:0] ^ 32'h40, 1'b1);
      reg_expect(queue_addr(p, q, Q_RING_BASE_LO), ring_base_ref[p][q][31:0], 32'hFFFF_FFFF,
                 $sformatf("port %0d queue %0d RING_BASE_LO after a refused write", p, q));
      reg_write(queue_addr(p, q, Q_RING_BASE_HI), 32'h11, 1'b1);
      reg_expect(queue_addr(p, q, Q_RING_BASE_HI), {24'd0, ring_base_ref[p][q][39:32]}, 32'hFFFF_FFFF,
                 $sformatf("port %0d queue %0d RING_BASE_HI after a refused write", p, q));
      reg_write(queue_addr(p, q, Q_RING_SIZE), 32'd3, 1'b1);
      reg_expect(queue_addr(p, q, Q_RING_SIZE), ring_size_ref[p][q], 32'hFFFF_FFFF,
                 $sformatf("port %0d queue %0d RING_SIZE after a refused write", p, q));

      // PROD_INDEX holds the last write; another process may write it meanwhile.
      written_early = prod_written[p][q];
      reg_read(queue_addr(p, q, Q_PROD_INDEX), data);
      written_late = prod_written[p][q];
      expect_true(data == written_early || data == written_late,
                  $sformatf("port %0d queue %0d PROD_INDEX reads %0d, last written %0d or %0d", p, q, data, written_early, written_late));

      // CONS_INDEX lies between the frames ended before the read and one past those ended after it.
      first = rx_seq[p][q];
      reg_read(queue_addr(p, q, Q_CONS_INDEX), data);
      core_cycles(6);
      last = rx_seq[p][q] + 1;
      if (last > prod_seq[p][q])
        last = prod_seq[p][q];
      found = 1'b0;
      for (int s = first; s <= last; s++)
        if (data == s % ring_size_ref[p][q])
          found = 1'b1;
      expect_true(found, $sformatf("port %0d queue %0d CONS_INDEX reads %0d, expected %0d to %0d modulo %0d", p, q, data,
                                   first, last, ring_size_ref[p][q]));
      bounded_counter_read(p, q, 1'($urandom()));
    end
  endtask

  task automatic test_queue_regs();
    logic [31:0] data;
    ring_register_values();

    progress("small rings and short frames, so that descriptor bursts are frequent; refused writes and reads meet them");
    for (int p = 0; p < PORTS; p++) begin
      four_queues(p, 8, 1'b0);
      enable_port(p, 1'b0, 1'b0, 16);
    end
    fork
      begin
        fork
          feed_queue(0, 0, 5, 60, 100, 40);
          feed_queue(0, 3, 5, 60, 100, 40);
          feed_queue(1, 1, 5, 60, 100, 40);
          feed_queue(1, 2, 5, 60, 100, 40);
          feed_queue(2, 0, 5, 60, 100, 40);
          feed_queue(2, 2, 5, 60, 100, 40);
          feed_queue(3, 1, 5, 60, 100, 40);
          feed_queue(3, 3, 5, 60, 100, 40);
        join
      end
      begin
        for (int round = 0; round < 2; round++)
          for (int p = 0; p < PORTS; p++)
            ring_checks_enabled(p, 2);
        for (int p = 0; p < PORTS; p++)
          stop_feed[p] = 1'b1;
      end
    join
    wait_all_idle(20000, "ring traffic");
    for (int p = 0; p < PORTS; p++) begin
      progress($sformatf("port %0d: %0d frames", p, starts[p]));
      expect_counters(p, "after the ring traffic");
      for (int q = 0; q < NUM_TC; q++)
        reg_expect(queue_addr(p, q, Q_CONS_INDEX), prod_seq[p][q] % 8, 32'hFFFF_FFFF,
                   $sformatf("port %0d queue %0d CONS_INDEX after the traffic", p, q));
    end

    // A ring write is refused while a frame drains after PORT_EN is cleared.
    progress("port 0: ring writes refused while DRAINING, accepted once drained");
    stop_feed[0] = 1'b0;
    place_frame(0, 0, LONGEST);
    commit_queue(0, 0);
    while (!in_packet[0])
      @(posedge core_clk);
    reg_write(port_addr(0, R_PORT_CTRL), 32'h0);
    port_en_ref[0] = 1'b0;
    reg_read(port_addr(0, R_PORT_STATUS), data);
    expect_true(data[S_DRAINING], "PORT_STATUS.DRAINING is 0 while a 1522-octet frame is sent after PORT_EN was cleared");
    reg_write(queue_addr(0, 0, Q_RING_SIZE), 32'd12, 1'b1);
    reg_expect(queue_addr(0, 0, Q_RING_SIZE), 32'd8, 32'hFFFF_FFFF, "RING_SIZE after a write refused while DRAINING");
    wait_port_idle(0, 4000, "the frame that drains");
    for (int i = 0; i < 50 && data[S_DRAINING]; i++)
      reg_read(port_addr(0, R_PORT_STATUS), data);
    expect_true(!data[S_DRAINING], "DRAINING stays 1 after the last frame");
    expect_counters(0, "after the port drained");
    reg_write(queue_addr(0, 0, Q_RING_SIZE), 32'd12);
    reg_write(queue_addr(0, 0, Q_RING_BASE_LO), 32'h0012_3458);
    reg_write(queue_addr(0, 0, Q_RING_BASE_HI), 32'h0000_00A5);
    reg_expect(queue_addr(0, 0, Q_RING_SIZE), 32'd12, 32'hFFFF_FFFF, "RING_SIZE written after the drain");
    reg_expect(queue_addr(0, 0, Q_RING_BASE_LO), 32'h0012_3458, 32'hFFFF_FFFF, "RING_BASE_LO written after the drain");
    reg_expect(queue_addr(0, 0, Q_RING_BASE_HI), 32'h0000_00A5, 32'hFFFF_FFFF, "RING_BASE_HI written after the drain");

    // The counters go on from their values before the port was disabled.
    progress("port 0: enabled again, frames add to the counters");
    setup_queue(0, 1, 8, 1'b0, 1'b0);
    reg_write(port_addr(0, R_PORT_CTRL), 32'h1);
    port_en_ref[0] = 1'b1;
    queue_frames(0, 1, 3, 60, 200);
    wait_port_idle(0, 4000, "frames after the port was enabled again");
    expect_counters(0, "after the port was enabled again");

    ring_base_high_after_reset(2);
  endtask

  // A ring base half not written since the core reset reads and acts as 0, although the
  // descriptor cache that holds the base keeps its contents through the reset.
  task automatic ring_base_high_after_reset(input int p);
    longint base;
    progress($sformatf("port %0d: RING_BASE_HI written before a core reset, rings below 4 GB after it", p));
    wait_all_idle(20000, "traffic before the core reset");
    reg_write(port_addr(p, R_PORT_CTRL), 32'h0);
    port_en_ref[p] = 1'b0;
    for (int q = 0; q < 2; q++) begin
      reg_write(queue_addr(p, q, Q_RING_BASE_LO), 32'h0000_0400 << q);
      reg_write(queue_addr(p, q, Q_RING_BASE_HI), 32'h0000_005A + q);
    end

    // reset the core alone
    #(3.1);
    core_rst_n = 1'b0;
    #(128.0);
    core_rst_n = 1'b1;
    clear_bench_state();
    core_cycles(8);

    // set up queues 0 and 1 with RING_BASE_LO only
    for (int q = 0; q < 2; q++) begin
      base = 64'h4000_0000 + (longint'(p) << 24) + longint'(q) * 64'h10_0000 + 64'h8 * longint'($urandom_range(64));
      ring_base_ref[p][q] = base;
      ring_size_ref[p][q] = 8;
      queue_en_ref[p][q] = 1'b1;
      for (int i = 0; i < 8; i++) begin
        memory.words[(base >>> 3) + i] = 64'd0;
        memory.tags[(base >>> 3) + i] = make_tag(TAG_DESC, p, q, 1'b0, 0);
      end
      reg_write(queue_addr(p, q, Q_RING_BASE_LO), base[31:0]);
      reg_write(queue_addr(p, q, Q_RING_SIZE), 8);
      reg_write(queue_addr(p, q, Q_QUEUE_CTRL), 32'h1);
      reg_expect(queue_addr(p, q, Q_RING_BASE_HI), 32'h0, 32'hFFFF_FFFF,
                 $sformatf("port %0d queue %0d RING_BASE_HI after a core reset", p, q));
    end

    // send from both rings
    enable_port(p, 1'b0, 1'b0);
    for (int q = 0; q < 2; q++)
      queue_frames(p, q, 4, 60, 300);
    wait_port_idle(p, 8000, "frames from rings below 4 GB after a core reset");
    expect_counters(p, "after the rings below 4 GB");
  endtask

  // Gate lists for the lookahead

  int build_len [PORTS];

  function automatic void add_entry(input int p, input longint interval, input logic [7:0] gates);
    set_admin_entry(p, build_len[p], interval, gates);
    build_len[p]++;
  endfunction

  // Fill a span with entries of grain ns, 128 by default, the shortest average that a change
  // accepts, keeping q open while the other gates change at random.
  function automatic void add_open_span(input int p, input int q, input longint span, input longint grain = 128);
    longint left;
    left = span;
    while (left > 2 * grain) begin
      add_entry(p, grain, 8'($urandom()) | (8'h1 << q));
      left -= grain;
    end
    add_entry(p, left / 2, 8'($urandom()) | (8'h1 << q));
    add_entry(p, left - left / 2, 8'($urandom()) | (8'h1 << q));
  endfunction

  function automatic logic [7:0] closed_gates(input int q);
    return 8'($urandom()) & ~(8'h1 << q);
  endfunction

  // An admit window that a longest frame fits by 96 ns, a gap, a hold window 8 ns too short, a gap.
  // The admit window starts with entries of 0 and 8 ns, which the tracker must step too.
  function automatic void window_list(input int p, input int q, input longint grain = 128);
    build_len[p] = 0;
    add_entry(p, 0, 8'h1 << q);
    add_entry(p, 8, 8'hFF);
    add_open_span(p, q, ADMIT_NS - 8, grain);
    add_entry(p, GAP_NS, closed_gates(q));
    add_open_span(p, q, HOLD_NS, grain);
    add_entry(p, GAP_NS, closed_gates(q));
  endfunction

  // Count the frame starts of port p from open to open + span. With admit, exactly count starts,
  // the first within the gate-open latency of 9 cycles; else none.
  task automatic check_window(input int p, input longint open, input longint span, input int count, input string what);
    int found;
    int first;
    longint latency;
    found = 0;
    first = -1;
    for (int i = 0; i < starts[p] && i < MAX_STARTS; i++)
      if (start_times[p][i] >= open && start_times[p][i] < open + span) begin
        if (first < 0)
          first = i;
        found++;
      end
    expect_true(found == count, $sformatf("port %0d: %0d frames started in the %s window at %0d ns, expected %0d",
                                          p, found, what, open, count));
    if (count > 0 && first >= 0) begin
      latency = (start_times[p][first] - open) / 8;
      progress($sformatf("port %0d: %s window at %0d ns, first preamble octet %0d cycles after it opened", p, what, open, latency));
      expect_true(latency <= 9, $sformatf("port %0d: the frame of the %s window started %0d cycles after the gate opened, more than 9",
                                          p, what, latency));
    end
  endtask

  task automatic gated_port(input int p, input int q, input bit preempt, input int frames = 0);
    setup_queue(p, q, 16, preempt, 1'b0);
    if (q == 0 || q == TOP_Q)
      wide_regions(p, 0, TOP_Q);
    else
      wide_regions(p, q, q == 1 ? 2 : 1);
    admin_states_ref[p] = 8'h00;
    reg_write(port_addr(p, R_ADMIN_GATE_STATES), 32'h0);
    enable_port(p, preempt, 1'b1);
    if (frames > 0) begin
      queue_longest(p, q, frames);
      commit_queue(p, q);
    end
  endtask

  function automatic void queue_longest(input int p, input int q, input int count);
    for (int i = 0; i < count; i++)
      place_frame(p, q, LONGEST);
  endfunction

  // Test: lookahead at the shortest entries

  // 256 entries of 128 ns; the cycle is exactly 128 ns times the length, one less is refused.
  task automatic full_short_list(input int p);
    longint change;
    logic [31:0] data;
    longint span;
    gated_port(p, TOP_Q, 1'b0, 4);
    build_len[p] = 0;
    for (int i = 0; i < 256; i++)
      add_entry(p, 128, i < 100 ? (8'($urandom()) | (8'h1 << TOP_Q)) : closed_gates(TOP_Q));
    span = 100 * 128;
    write_admin(p, 256, now_ns() + 400000, 32767, 0);
    reg_write(port_addr(p, R_CONFIG_CHANGE), 32'd1);
    core_cycles(20);
    reg_read(port_addr(p, R_PORT_STATUS), data);
    expect_true(data[S_CFG_ERROR] && !data[S_CONFIG_PENDING],
                $sformatf("port %0d: a 256-entry list with a 32767 ns cycle gave PORT_STATUS %h, expected CFG_ERROR and no change pending", p, data));
    reg_write(port_addr(p, R_PORT_STATUS), 32'h1 << S_CFG_ERROR);
    expect_status_bits(p, 32'h0, 32'h1 << S_CFG_ERROR, "after clearing CFG_ERROR");
    adm_cycle[p] = 32768;
    reg_write(port_addr(p, R_ADMIN_CYCLE_TIME), 32'd32768);
    write_admin_base(p, now_ns() + 20000);
    config_change(p, change);
    wait_until_time(change + 3 * 32768 + span + 1000);
    for (int k = 1; k < 3; k++)
      check_window(p, change + k * 32768, span, 1, "256-entry");
    check_window(p, change + span, 32768 - span, 0, "256-entry closed part");
  endtask

  task automatic window_port(input int p, input int q, input bit preempt, input int cycles, input longint grain = 128);
    longint change;
    gated_port(p, q, preempt, cycles + 1);
    window_list(p, q, grain);
    write_admin(p, build_len[p], now_ns() + 20000, WINDOW_CYCLE, 0);
    config_change(p, change);
    wait_until_time(change + cycles * WINDOW_CYCLE + 1000);
    for (int k = 0; k < cycles; k++) begin
      if (k > 0)
        check_window(p, change + k * WINDOW_CYCLE, ADMIT_NS, 1, "admit");
      check_window(p, change + k * WINDOW_CYCLE + HOLD_AT, HOLD_NS, 0, "hold");
    end
  endtask

  task automatic test_lookahead_short();
    fork
      full_short_list(0);
      window_port(1, TOP_Q, 1'b0, 3);
      window_port(2, 0, 1'b1, 3);
      window_port(3, 1, 1'b0, 3, 1024);
    join
  endtask

  // Test: list changes while the walkers walk

  // Move the base so that the change falls 3 us into a gap; the new list opens the admit window there.
  task automatic change_into_gap(input int p);
    longint first;
    longint second;
    longint target;
    gated_port(p, TOP_Q, 1'b0, 6);
    window_list(p, TOP_Q, 1024);
    write_admin(p, build_len[p], now_ns() + 20000, WINDOW_CYCLE, 0);
    config_change(p, first);
    wait_until_time(first + WINDOW_CYCLE + 1000);
    target = first + ADMIT_NS + 3000 + WINDOW_CYCLE * ((now_ns() + 30000 - first - ADMIT_NS - 3000 + WINDOW_CYCLE - 1) / WINDOW_CYCLE);
    progress($sformatf("port %0d: change to the same list 3 us into the gap at %0d ns, while a frame is sent", p, target));
    write_admin_base(p, target);
    config_change(p, second);
    expect_true(second == target, $sformatf("port %0d: change time %0d, expected %0d", p, second, target));
    wait_until_time(second + ADMIT_NS + HOLD_AT + HOLD_NS);
    check_window(p, target - 3000 - ADMIT_NS, ADMIT_NS, 1, "last old admit");
    check_window(p, second, ADMIT_NS, 1, "first new admit");
    check_window(p, second + HOLD_AT, HOLD_NS, 0, "first new hold");
    reg_expect(port_addr(p, R_OPER_BASE_LO), second[31:0], 32'hFFFF_FFFF, "OPER_BASE_LO after the change");
    reg_expect(port_addr(p, R_OPER_BASE_HI), second[63:32], 32'hFFFF_FFFF, "OPER_BASE_HI after the change");
    reg_expect(port_addr(p, R_OPER_LIST_LEN), build_len[p], 32'hFFFF_FFFF, "OPER_LIST_LEN after the change");
    reg_expect(port_addr(p, R_OPER_CYCLE_TIME), 32'(WINDOW_CYCLE), 32'hFFFF_FFFF, "OPER_CYCLE_TIME after the change");
  endtask

  // Write only the entries from first on, keeping the ones before as the list copy left them.
  task automatic write_admin_from(input int p, input int first, input int length, input longint cycle_time);
    adm_len[p] = length;
    adm_cycle[p] = cycle_time;
    adm_ext[p] = 0;
    for (int i = first; i < length; i++) begin
      reg_write(port_addr(p, 'h400 + 2 * i), 32'(adm_interval[p][i]));
      reg_write(port_addr(p, 'h401 + 2 * i), {20'd0, adm_op[p][i], adm_gates[p][i]});
    end
    reg_write(port_addr(p, R_ADMIN_LIST_LEN), length);
    reg_write(port_addr(p, R_ADMIN_CYCLE_TIME), 32'(cycle_time));
    reg_write(port_addr(p, R_ADMIN_CYCLE_EXT), 32'd0);
  endtask

  // The change falls 3 us into an admit window, and the new list keeps the gate open for 22 us
  // more, so two longest frames fit only if the walker crosses into the new list.
  task automatic change_extends_window(input int p);
    longint first;
    longint second;
    longint open;
    int kept;
    gated_port(p, TOP_Q, 1'b0);
    window_list(p, TOP_Q);
    write_admin(p, build_len[p], now_ns() + 20000, WINDOW_CYCLE, 0);
    config_change(p, first);

    // Write the new list once the first one is operational, since a pending change refuses writes.
    wait_until_time(first + 100);
    kept = 97;
    build_len[p] = kept;
    add_open_span(p, TOP_Q, 22000 - 8 - 95 * 128);
    add_entry(p, 20000, closed_gates(TOP_Q));
    write_admin_from(p, kept, build_len[p], 42000);
    open = first + WINDOW_CYCLE * ((now_ns() + 40000 - first + WINDOW_CYCLE - 1) / WINDOW_CYCLE);
    write_admin_base(p, open + 3000);
    progress($sformatf("port %0d: change 3 us into the admit window at %0d ns to a list open for 22 us", p, open));
    config_change(p, second);
    expect_true(now_ns() < open - 30000, $sformatf("port %0d: the change was requested too late", p));
    wait_until_time(open - 25000);
    queue_longest(p, TOP_Q, 3);
    commit_queue(p, TOP_Q);
    wait_until_time(second + 42000 + 23000);
    check_window(p, open - 25000, 25000, 0, "before the widened");
    check_window(p, open, second + 22000 - open, 2, "widened");
    check_window(p, second + 22000, 20000, 0, "new closed");
    check_window(p, second + 42000, 22000, 1, "second new");
  endtask

  // The change falls 6 us into an admit window and the new list starts closed, so the frame that
  // the old list would admit must wait.
  task automatic change_cuts_window(input int p);
    longint first;
    longint second;
    longint open;
    gated_port(p, TOP_Q, 1'b0);
    window_list(p, TOP_Q, 1024);
    write_admin(p, build_len[p], now_ns() + 20000, WINDOW_CYCLE, 0);
    config_change(p, first);
    wait_until_time(first + 100);
    set_admin_entry(p, 0, 20000, closed_gates(TOP_Q));
    set_admin_entry(p, 1, 24000, 8'hFF);
    write_admin_from(p, 0, 2, 44000);
    open = first + WINDOW_CYCLE * ((now_ns() + 40000 - first + WINDOW_CYCLE - 1) / WINDOW_CYCLE);
    write_admin_base(p, open + 6000);
    progress($sformatf("port %0d: change 6 us into the admit window at %0d ns to a list that starts closed", p, open));
    config_change(p, second);
    expect_true(now_ns() < open - 30000, $sformatf("port %0d: the change was requested too late", p));
    wait_until_time(open - 25000);
    queue_longest(p, TOP_Q, 2);
    commit_queue(p, TOP_Q);
    wait_until_time(second + 44000);
    check_window(p, open - 25000, 25000 + 6000 + 20000, 0, "cut");
    check_window(p, second + 20000, 24000, 1, "new open");
  endtask

  // A change requested during the list copy is refused; the running list goes on.
  task automatic change_during_copy(input int p);
    longint first;
    logic [31:0] data;
    gated_port(p, TOP_Q, 1'b0, 3);
    window_list(p, TOP_Q, 1024);
    write_admin(p, build_len[p], now_ns() + 20000, WINDOW_CYCLE, 0);
    config_change(p, first);
    wait_until_time(first + 40);
    reg_write(port_addr(p, R_CONFIG_CHANGE), 32'd1);
    core_cycles(4);
    reg_read(port_addr(p, R_PORT_STATUS), data);
    expect_true(data[S_CFG_ERROR] && !data[S_CONFIG_PENDING],
                $sformatf("port %0d: PORT_STATUS %h after a change during the list copy, expected CFG_ERROR and no change pending", p, data));
    wait_until_time(first + 2 * WINDOW_CYCLE + 1000);
    check_window(p, first + WINDOW_CYCLE, ADMIT_NS, 1, "admit after a refused change");
    check_window(p, first + HOLD_AT, HOLD_NS, 0, "hold");
    check_window(p, first + WINDOW_CYCLE + HOLD_AT, HOLD_NS, 0, "hold");
  endtask

  task automatic test_lookahead_change();
    fork
      change_into_gap(0);
      change_extends_window(1);
      change_cuts_window(2);
      change_during_copy(3);
    join
  endtask

  // Test: time steps while the walkers walk

  longint step_first [PORTS];
  longint step_cycles [8];
  int steps_taken;

  task automatic step_port(input int p);
    gated_port(p, TOP_Q, 1'b0);
    window_list(p, TOP_Q, 512);
    write_admin(p, build_len[p], now_ns() + 60000 + 11000 * p, WINDOW_CYCLE, 0);
    config_change(p, step_first[p]);
  endtask

  function automatic bit near_step(input longint c);
    for (int i = 0; i < steps_taken; i++)
      if (c > step_cycles[i] - 2 && c <= step_cycles[i] + LAG_CYCLES)
        return 1'b1;
    return 1'b0;
  endfunction

  // Find the admit and hold windows that the time t falls in, after the last step.
  function automatic longint window_phase(input int p, input longint t);
    longint phase;
    phase = (t - step_first[p]) % WINDOW_CYCLE;
    if (phase < 0)
      phase += WINDOW_CYCLE;
    return phase;
  endfunction

  task automatic jump(input longint delta);
    step_time(delta);
    step_cycles[steps_taken] = last_step_cycle;
    steps_taken++;
  endtask

  task automatic test_lookahead_step();
    longint start;
    longint settle;
    longint phase;
    steps_taken = 0;
    fork
      step_port(0);
      step_port(1);
      step_port(2);
      step_port(3);
    join
    for (int p = 0; p < PORTS; p++)
      fork
        automatic int port = p;
        feed_queue(port, TOP_Q, 2, LONGEST, LONGEST, 400);
      join_none
    start = step_first[3] + WINDOW_CYCLE;
    wait_until_time(start);
    progress("steps of +800, -900, +20000 and -5000 ns, 30 us apart, each port at another phase of its list");
    jump(800);
    core_cycles(3750);
    jump(-900);
    core_cycles(3750);
    jump(20000);
    core_cycles(3750);
    jump(-5000);
    settle = now_ns() + 30000;
    wait_until_time(settle + 2 * WINDOW_CYCLE);
    for (int p = 0; p < PORTS; p++)
      stop_feed[p] = 1'b1;

    // No frame starts in a hold window, and after the last step each admit window has its frame.
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < starts[p] && i < MAX_STARTS; i++) begin
        phase = window_phase(p, start_times[p][i]);
        expect_true(phase < HOLD_AT || phase >= HOLD_AT + HOLD_NS || near_step(start_cycles[p][i]),
                    $sformatf("port %0d: a frame started %0d ns into a hold window", p, phase - HOLD_AT));
      end
      for (longint open = step_first[p]; open < settle + WINDOW_CYCLE; open += WINDOW_CYCLE)
        if (open >= settle)
          check_window(p, open, ADMIT_NS, 1, "admit after the steps");
    end
  endtask

  // Test: offsets at their range limits

  localparam longint MAX_CYCLE = 64'hFFFF_FFFF;
  localparam longint MOVE = 64'h8_0000_0000;
  localparam longint SPAN = 64'h4_0000_0000;

  // Two entries: the top queue open for 20 us, then closed for the rest of a 2^32 - 1 ns cycle.
  task automatic far_port(input int p, input longint base);
    gated_port(p, TOP_Q, 1'b0);
    build_len[p] = 0;
    add_entry(p, 20000, 8'h1 << TOP_Q);
    add_entry(p, MAX_CYCLE - 20000, 8'h00);
    write_admin(p, 2, base, MAX_CYCLE, 0);
    queue_longest(p, TOP_Q, 4);
    commit_queue(p, TOP_Q);
  endtask

  task automatic load_time(input longint value);
    progress($sformatf("time loaded with %0d ns", value));
    time_load_value = value;
    time_load = 1'b1;
    core_cycles(2);
    last_step_cycle = cycle;
    step_count++;
  endtask

  task automatic expect_far_change(input int p, input logic [63:0] expected);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(port_addr(p, R_CHANGE_TIME_LO), low);
    reg_read(port_addr(p, R_CHANGE_TIME_HI), high);
    expect_true({high, low} == expected, $sformatf("port %0d: CHANGE_TIME %h, expected %h", p, {high, low}, expected));
  endtask

  // A 40 us cycle whose closed entry starts 5 us before the move of the time reference, and
  // whose open entry follows it 30 us later.
  task automatic move_port(input int p);
    longint change;
    gated_port(p, TOP_Q, 1'b0);
    build_len[p] = 0;
    add_entry(p, 30000, 8'h00);
    add_entry(p, 10000, 8'h1 << TOP_Q);
    write_admin(p, 2, MOVE - 5000 - 3 * 40000, 40000, 0);
    config_change(p, change);
    expect_true(change <= MOVE - 5000, $sformatf("port %0d: the list starts at %0d ns, after its entry across the move", p, change));
  endtask

  // Step the time while the entry that began before the move is still current. The
  // restart must place that entry below the new reference, so the open entry still follows.
  task automatic step_after_move(input int p);
    wait_until_time(MOVE + 15000);
    step_time(2000);
    place_frame(p, TOP_Q, 200);
    place_frame(p, TOP_Q, 200);
    commit_queue(p, TOP_Q);
    wait_until_time(MOVE + 37000);
    check_window(p, MOVE + 25000, 10000, 2, "step after the reference move");
  endtask

  // Windows of 4 us open and 4 us closed across the next move of the time reference, so that
  // six events wait at the move. One 300-octet frame fits an open window, and none may start in a
  // closed one.
  localparam longint MOVE_WINDOW = 4000;

  task automatic move_windows(input int p);
    longint next_move;
    longint base;
    longint change;
    next_move = 4 * SPAN;
    load_time(next_move - 100000);
    build_len[p] = 0;
    add_entry(p, MOVE_WINDOW, 8'h1 << TOP_Q);
    add_entry(p, MOVE_WINDOW, closed_gates(TOP_Q));

    // Place the move 2 us into an open window, away from any event.
    base = next_move - MOVE_WINDOW / 2 - 8 * 2 * MOVE_WINDOW;
    write_admin(p, 2, base, 2 * MOVE_WINDOW, 0);
    config_change(p, change);
    expect_true(change + 2 * 2 * MOVE_WINDOW <= next_move,
                $sformatf("port %0d: the windows start at %0d ns, less than two cycles before the move", p, change));
    stop_feed[p] = 1'b0;
    fork
      feed_queue(p, TOP_Q, 4, 300, 300, 200);
    join_none
    wait_until_time(next_move + 8 * 2 * MOVE_WINDOW + 1000);
    stop_feed[p] = 1'b1;
    for (longint open = change + 2 * MOVE_WINDOW; open < next_move + 8 * 2 * MOVE_WINDOW; open += 2 * MOVE_WINDOW) begin
      check_window(p, open, MOVE_WINDOW, 1, "open across the move");
      check_window(p, open + MOVE_WINDOW, MOVE_WINDOW, 0, "closed across the move");
    end
  endtask

  task automatic test_lookahead_limits();
    longint change [PORTS];
    longint near_change;
    longint ahead;
    longint saturated;
    near_change = MOVE - 8000;
    ahead = now_ns() + 64'd10_000_000_000;
    saturated = 3 * SPAN + 64'd5_000_000_000;

    progress("port 3: a 40 us cycle with an entry across the move of the time reference");
    move_port(3);
    progress("cycle time 2^32 - 1 ns on ports 0 to 2; a window across the move of the time reference");
    far_port(0, near_change - MAX_CYCLE);
    far_port(1, ahead);
    far_port(2, saturated);
    config_change(0, change[0]);
    config_change(1, change[1]);
    config_change(2, change[2]);
    expect_true(change[0] == near_change, "port 0: the change is not one cycle after the base");
    wait_until_time(near_change + 21000);
    check_window(0, near_change, 20000, 1, "across the reference move");
    step_after_move(3);

    progress("one cycle time on, after a step");
    load_time(near_change + 2 * MAX_CYCLE - 25000);
    wait_until_time(near_change + 2 * MAX_CYCLE + 21000);
    check_window(0, near_change + 2 * MAX_CYCLE, 20000, 1, "two cycles on");

    progress("a change 10 s ahead of the time at its request");
    load_time(ahead - 25000);
    wait_until_time(ahead + 21000);
    check_window(1, ahead, 20000, 1, "10 s ahead");

    progress("a change beyond the offset range at its request, in range after the move");
    load_time(saturated - 25000);
    wait_until_time(saturated + 21000);
    check_window(2, saturated, 20000, 1, "saturated");

    progress("port 3: windows of 4 us across the next move of the time reference");
    move_windows(3);
  endtask

  // Test: region sizes

  // Eight-word regions: frames of eight words, then cut-through of nine words and more.
  task automatic smallest_regions(input int p);
    for (int q = 0; q < NUM_TC; q++) begin
      setup_queue(p, q, 16, 1'b0, 1'b0);
      set_region(p, q, q == TOP_Q ? 504 : 8 * q, 8);
    end
    enable_port(p, 1'b0, 1'b0);
    progress($sformatf("port %0d: eight-word regions, frames of eight words", p));
    for (int i = 0; i < 6; i++)
      for (int q = 0; q < NUM_TC; q++)
        place_frame(p, q, i < 3 ? 60 : 64 - $urandom_range(4), i < 3 ? $urandom_range(4) : 0);
    for (int q = 0; q < NUM_TC; q++)
      commit_queue(p, q);
    wait_port_idle(p, 20000, "eight-word regions");
    expect_counters(p, "after the eight-word regions");

    progress($sformatf("port %0d: CT_THRESHOLD 4, a nine-word frame through an eight-word region", p));
    disable_port(p);
    underrun_ok[p] = 1'b1;
    reg_write(port_addr(p, R_CT_THRESHOLD), 32'd4);
    reg_write(port_addr(p, R_PORT_CTRL), 32'h1);
    port_en_ref[p] = 1'b1;
    place_frame(p, 0, 60, 5);
    place_frame(p, 0, 60, 0);
    commit_queue(p, 0);
    wait_port_idle(p, 4000, "cut-through through an eight-word region");

    // Longer frames stream through eight words; memory latency may cut them short.
    for (int q = 0; q < NUM_TC; q++)
      queue_frames(p, q, 2, 100, 600);
    wait_port_idle(p, 40000, "long frames through eight-word regions");
    progress($sformatf("port %0d: %0d underruns among the long frames through eight words", p, underruns_rx[p]));
    core_cycles(200);
    expect_counters(p, "after the long frames through eight words");
  endtask

  // The whole buffer for one queue: two longest frames wait buffered behind a closed gate and
  // then leave 12 cycles apart.
  task automatic largest_region(input int p, input bit preempt);
    int first;
    setup_queue(p, 0, 16, preempt, 1'b0);
    reg_write(queue_addr(p, 0, preempt ? Q_PRE_REGION : Q_EXP_REGION), {6'd0, 10'd512, 7'd0, 9'd0});
    admin_states_ref[p] = 8'h00;
    reg_write(port_addr(p, R_ADMIN_GATE_STATES), 32'h0);
    enable_port(p, preempt, 1'b1);
    progress($sformatf("port %0d: a 512-word %s region, three longest frames behind a closed gate", p, preempt ? "preemptable" : "express"));
    queue_longest(p, 0, 3);
    commit_queue(p, 0);
    while (delivered[p][0][1] < 0 && cycle < 400000)
      @(posedge core_clk);
    core_cycles(20);
    first = starts[p];
    expect_true(first == 0, $sformatf("port %0d: a frame left behind a closed gate", p));
    admin_states_ref[p] = 8'hFF;
    reg_write(port_addr(p, R_ADMIN_GATE_STATES), 32'hFF);
    while (starts[p] < 1 && !in_packet[p])
      @(posedge core_clk);
    ipg_exact[p] = 1'b1;
    while (starts[p] < 2)
      @(posedge core_clk);
    ipg_exact[p] = 1'b0;
    wait_port_idle(p, 8000, "the 512-word region");
    expect_counters(p, "after the 512-word region");
  endtask

  task automatic test_region_sizes();
    fork
      smallest_regions(0);
      largest_region(1, 1'b0);
      largest_region(2, 1'b1);
      smallest_regions(3);
    join
  endtask

  // Test: regions at the end of the buffer

  task automatic wrap_port(input int p, input bit preempt, input int bases[NUM_TC], input int sizes[NUM_TC]);
    int high [NUM_TC];
    for (int q = 0; q < NUM_TC; q++) begin
      setup_queue(p, q, 32, preempt && q < TOP_Q, 1'b0);
      set_region(p, q, bases[q], sizes[q]);
      high[q] = 8 * sizes[q] - 14;
      if (high[q] > LONGEST)
        high[q] = LONGEST;
    end
    enable_port(p, preempt, 1'b0);
    progress($sformatf("port %0d: regions of %0d, %0d, %0d and %0d words, the last ending at word 511", p,
                       sizes[0], sizes[1], sizes[2], sizes[3]));
    for (int round = 0; round < 2; round++) begin
      for (int q = 0; q < NUM_TC; q++)
        queue_frames(p, q, 5, 60, high[q]);
      core_cycles(1000);
    end
    wait_port_idle(p, 80000, "regions at the end of the buffer");
    expect_counters(p, "after the wrapping regions");
  endtask

  task automatic test_region_wrap();
    int bases [NUM_TC];
    int sizes [NUM_TC];
    int bases_b [NUM_TC];
    int sizes_b [NUM_TC];
    int bases_c [NUM_TC];
    int sizes_c [NUM_TC];
    bases = '{0, 100, 113, 413};
    sizes = '{100, 13, 300, 99};
    bases_b = '{412, 399, 99, 0};
    sizes_b = '{100, 13, 300, 99};
    bases_c = '{0, 201, 298, 400};
    sizes_c = '{201, 97, 214, 112};
    fork
      wrap_port(0, 1'b0, bases, sizes);
      wrap_port(1, 1'b1, bases_c, sizes_c);
      wrap_port(2, 1'b0, bases_b, sizes_b);
      wrap_port(3, 1'b1, bases, sizes);
    join
  endtask

  // Test: cut-through thresholds

  task automatic threshold_port(input int p, input int threshold, input int words);
    int earlier;
    int slot;
    int cut;
    setup_queue(p, 0, 16, 1'b0, 1'b0);
    wide_regions(p, 0, 1);
    threshold_words[p] = words;
    enable_port(p, 1'b0, 1'b0, threshold);
    progress($sformatf("port %0d: CT_THRESHOLD %0d with longest frames", p, threshold));
    cut = 0;
    for (int i = 0; i < 4; i++) begin
      earlier = starts[p];
      place_frame(p, 0, LONGEST);
      commit_queue(p, 0);
      wait_port_idle(p, 8000, "a frame under a threshold");
      slot = (prod_seq[p][0] - 1) % SLOTS;
      if (starts[p] > earlier) begin
        if (start_cycles[p][earlier] < delivered[p][0][slot])
          cut++;
        if (words >= 192)
          expect_true(start_cycles[p][earlier] > delivered[p][0][slot],
                      $sformatf("port %0d: frame started at %0d before its last word arrived at %0d, with CT_THRESHOLD %0d",
                                p, start_cycles[p][earlier], delivered[p][0][slot], threshold));
        else
          expect_true(start_cycles[p][earlier] > threshold_cycle[p][0],
                      $sformatf("port %0d: frame started at %0d before its word %0d arrived at %0d", p,
                                start_cycles[p][earlier], words, threshold_cycle[p][0]));
      end
    end
    progress($sformatf("port %0d: %0d of 4 frames started before they were wholly buffered", p, cut));
    if (threshold <= 1)
      expect_true(cut == 4, $sformatf("port %0d: only %0d of 4 frames started by cut-through with CT_THRESHOLD %0d", p, cut, threshold));
    expect_counters(p, "after the threshold frames");
  endtask

  // A frame longer than its region with CT_THRESHOLD 1023 starts once more than 128 - 12 words are buffered.
  task automatic region_bound(input int p);
    setup_queue(p, 0, 16, 1'b0, 1'b0);
    enable_port(p, 1'b0, 1'b0, 1023);
    underrun_ok[p] = 1'b1;
    progress($sformatf("port %0d: a longest frame in a 128-word region with CT_THRESHOLD 1023", p));
    place_frame(p, 0, LONGEST);
    commit_queue(p, 0);
    latest_start(p, 128 - 12, "a longest frame in a 128-word region");
    disable_port(p);
    reg_write(port_addr(p, R_CT_THRESHOLD), 32'd100);
    reg_write(port_addr(p, R_PORT_CTRL), 32'h1);
    port_en_ref[p] = 1'b1;
    place_frame(p, 0, LONGEST);
    commit_queue(p, 0);
    wait_port_idle(p, 8000, "a frame longer than its region after CT_THRESHOLD 100");
    core_cycles(100);
    reg_expect(port_addr(p, R_UNDERRUNS), underruns_rx[p], 32'hFFFF_FFFF, $sformatf("port %0d UNDERRUNS", p));
    expect_counters(p, "after the frames longer than their region");
  endtask

  task automatic test_cut_through();
    fork
      threshold_port(0, 0, 1);
      threshold_port(1, 1023, 192);
      threshold_port(2, 64, 64);
    join
    fork
      underrun_case(0, 1'b0, 8, 300);
      underrun_case(1, 1'b1, 8, 300);
      underrun_case(2, 1'b0, 0, LONGEST);
      underrun_case(3, 1'b1, 0, LONGEST);
    join
    fork
      long_underrun(0, 3);
      long_underrun(1, 5);
      long_underrun(2, 7);
      long_underrun(3, 1);
    join
  endtask

  // A 1,514-octet frame at a byte offset in a 128-word region underruns; the frames behind it on
  // the same queue must follow intact once memory is fast again.
  task automatic long_underrun(input int p, input int offset);
    int earlier;
    disable_port(p);
    set_region(p, 0, 0, 128);
    reg_write(port_addr(p, R_CT_THRESHOLD), 32'd64);
    reg_write(port_addr(p, R_PORT_CTRL), {30'd0, preempt_ref[p], 1'b1});
    port_en_ref[p] = 1'b1;
    progress($sformatf("port %0d: a 1514-octet frame at offset %0d in a 128-word region, CT_THRESHOLD 64, memory slower than the line",
                       p, offset));
    underrun_ok[p] = 1'b1;
    slow_gap[p] = 24;
    earlier = underruns_rx[p];
    place_frame(p, 0, 1514, offset);
    place_frame(p, 0, 300);
    place_frame(p, 0, 1514, 7 - offset);
    place_frame(p, 0, 200);
    commit_queue(p, 0);
    while (underruns_rx[p] == earlier && cycle < 400000)
      @(posedge core_clk);
    expect_true(underruns_rx[p] == earlier + 1, $sformatf("port %0d: %0d underruns of the long frame, expected 1", p,
                                                          underruns_rx[p] - earlier));
    slow_gap[p] = 0;
    underrun_ok[p] = 1'b0;
    wait_port_idle(p, 20000, "the frames behind the long underrun frame");
    core_cycles(100);
    reg_expect(port_addr(p, R_UNDERRUNS), underruns_rx[p], 32'hFFFF_FFFF, $sformatf("port %0d UNDERRUNS", p));
    reg_expect(queue_addr(p, 0, Q_CONS_INDEX), prod_seq[p][0] % 16, 32'hFFFF_FFFF,
               $sformatf("port %0d CONS_INDEX past the long underrun frame", p));
    expect_counters(p, "after the long underrun frame");
    progress($sformatf("port %0d: three frames behind the underrun frame sent intact", p));
  endtask

  // Test: underrun

  task automatic underrun_case(input int p, input bit preempt, input int threshold, input int length);
    int earlier;
    if (port_en_ref[p])
      disable_port(p);
    setup_queue(p, 0, 16, preempt, 1'b0);
    setup_queue(p, 1, 16, preempt, 1'b0);
    wide_regions(p, 0, 1);
    enable_port(p, preempt, 1'b0, threshold);
    underrun_ok[p] = 1'b1;
    progress($sformatf("port %0d: %s frames of %0d octets, CT_THRESHOLD %0d, memory slower than the line",
                       p, preempt ? "preemptable" : "express", length, threshold));
    place_frame(p, 1, 200);
    commit_queue(p, 1);
    wait_port_idle(p, 4000, "the frame before the underrun");
    slow_gap[p] = 24;
    earlier = underruns_rx[p];
    place_frame(p, 0, length, 0);
    place_frame(p, 0, 200, 0);
    commit_queue(p, 0);
    while (underruns_rx[p] == earlier && cycle < 400000)
      @(posedge core_clk);
    expect_true(underruns_rx[p] > earlier, $sformatf("port %0d: no underrun with memory slower than the line", p));
    wait_port_idle(p, 40000, "after the underrun");
    slow_gap[p] = 0;
    core_cycles(400);
    underrun_ok[p] = 1'b0;
    place_frame(p, 1, 300);
    commit_queue(p, 1);
    wait_port_idle(p, 8000, "the frame after the underrun");
    core_cycles(100);
    expect_status_bits(p, 32'h1, 32'h1, "UNDERRUN after an underrun");
    reg_expect(port_addr(p, R_UNDERRUNS), underruns_rx[p], 32'hFFFF_FFFF, $sformatf("port %0d UNDERRUNS", p));
    reg_expect(queue_addr(p, 0, Q_CONS_INDEX), prod_seq[p][0] % 16, 32'hFFFF_FFFF,
               $sformatf("port %0d CONS_INDEX past the underrun frames", p));
    progress($sformatf("port %0d: %0d underruns, %0d data octets of queue 0 sent before their error octets", p, underruns_rx[p],
                       underrun_octets[p][0]));
    expect_true(underrun_octets[p][0] > 0, $sformatf("port %0d: no data octet before the error octet", p));
    expect_counters(p, "after the underrun");
    reg_write(port_addr(p, R_PORT_STATUS), 32'h1);
    expect_status_bits(p, 32'h0, 32'h1, "UNDERRUN after writing 1");
  endtask

  // Test: frames longer than their region, and a change at the largest base

  // Hold the read data of a frame longer than its region once room words have arrived. The frame
  // must wait there, since CT_THRESHOLD is above the region, and start once more words arrive.
  task automatic latest_start(input int p, input int room, input string what);
    longint limit;
    threshold_words[p] = room;
    stall_at_threshold[p] = 1'b1;
    limit = cycle + 8000;
    while (!hold_express[p] && cycle < limit)
      @(posedge core_clk);
    expect_true(hold_express[p], $sformatf("port %0d: word %0d of %s never arrived", p, room, what));
    core_cycles(400);
    expect_true(starts[p] == 0 && !in_packet[p],
                $sformatf("port %0d: %s started with only %0d words buffered", p, what, room));
    progress($sformatf("port %0d: %s waits with %0d words buffered", p, what, room));
    stall_at_threshold[p] = 1'b0;
    hold_express[p] = 1'b0;
    limit = cycle + 2000;
    while (starts[p] == 0 && !in_packet[p] && cycle < limit)
      @(posedge core_clk);
    expect_true(starts[p] > 0 || in_packet[p],
                $sformatf("port %0d: %s did not start once more than %0d words were buffered", p, what, room));
    if (starts[p] > 0 || in_packet[p])
      expect_true(packet_start[p] > threshold_cycle[p][0] + 400,
                  $sformatf("port %0d: %s started before its word %0d arrived", p, what, room + 1));
    wait_port_idle(p, 8000, what);
    progress($sformatf("port %0d: %s sent, %0d underruns so far", p, what, underruns_rx[p]));
  endtask

  // A nine-word frame in an eight-word region with CT_THRESHOLD 1023 starts after four words.
  task automatic nine_words(input int p);
    setup_queue(p, 0, 16, 1'b0, 1'b0);
    set_region(p, 0, 0, 8);
    enable_port(p, 1'b0, 1'b0, 1023);
    underrun_ok[p] = 1'b1;
    progress($sformatf("port %0d: a nine-word frame in an eight-word region with CT_THRESHOLD 1023", p));
    place_frame(p, 0, 60, 5);
    commit_queue(p, 0);
    latest_start(p, 8 - 4, "a nine-word frame in an eight-word region");
    disable_port(p);
    reg_write(port_addr(p, R_CT_THRESHOLD), 32'd4);
    reg_write(port_addr(p, R_PORT_CTRL), 32'h1);
    port_en_ref[p] = 1'b1;
    place_frame(p, 0, 60, 5);
    commit_queue(p, 0);
    wait_port_idle(p, 4000, "the nine-word frame after CT_THRESHOLD 4");
    core_cycles(100);
    reg_expect(port_addr(p, R_UNDERRUNS), underruns_rx[p], 32'hFFFF_FFFF, $sformatf("port %0d UNDERRUNS", p));
    expect_counters(p, "after the nine-word frames");
  endtask

  // A change at the base 2^64 - 4096 ns lies far ahead of any time, so it stays pending until
  // GATE_EN is cleared.
  task automatic largest_base(input int p);
    logic [63:0] top_base;
    logic [31:0] data;
    top_base = 64'hFFFF_FFFF_FFFF_F000;
    far_port(p, 0);
    write_admin_base(p, top_base);
    progress($sformatf("port %0d: a change at base %h", p, top_base));
    reg_write(port_addr(p, R_CONFIG_CHANGE), 32'd1);
    core_cycles(100);
    expect_far_change(p, top_base);
    reg_read(port_addr(p, R_PORT_STATUS), data);
    expect_true(data[S_CONFIG_PENDING], $sformatf("port %0d: PORT_STATUS %h after a change at the largest base, expected CONFIG_PENDING", p, data));
    reg_expect(port_addr(p, R_OPER_LIST_LEN), 32'd0, 32'hFFFF_FFFF, "OPER_LIST_LEN with the first change pending");
    core_cycles(5000);
    check_window(p, 0, 64'h7FFF_FFFF_FFFF_FFFF, 0, "pending at the largest base");
    reg_read(port_addr(p, R_PORT_STATUS), data);
    expect_true(data[S_CONFIG_PENDING], $sformatf("port %0d: no change pending at the largest base", p));
    gate_en_ref[p] = 1'b0;
    reg_write(port_addr(p, R_PORT_CTRL), 32'h1);
    core_cycles(10);
    reg_read(port_addr(p, R_PORT_STATUS), data);
    expect_true(!data[S_CONFIG_PENDING], $sformatf("port %0d: the change stays pending after GATE_EN was cleared", p));
    wait_port_idle(p, 30000, "frames after GATE_EN was cleared");
  endtask

  // Test: walker step rate and a walker a window behind

  function automatic longint guard_ns(input int length);
    return 8 * (8 + length + 4 + 4);
  endfunction

  // Fill a span with 128 ns entries and one of 128 to 255 ns at its end, q open throughout (none for -1). Every other queue r opens
  // alone in one entry of each r + 2, never in the first or last two entries of the span, so
  // that its walker steps through many short windows that no frame fits.
  function automatic void add_pattern_span(input int p, input int q, input longint span);
    longint left;
    longint interval;
    logic [7:0] gates;
    int first;
    first = build_len[p];
    left = span;
    while (left > 0) begin
      interval = left >= 2 * 128 ? 128 : left;
      gates = 8'h00;
      for (int r = 0; r < NUM_TC; r++)
        if (r != q && build_len[p] - first >= 2 && left - interval >= 256 && (build_len[p] + r) % (r + 2) == 0)
          gates[r] = 1'b1;
      if (q >= 0)
        gates[q] = 1'b1;
      add_entry(p, interval, gates);
      left -= interval;
    end
  endfunction

  // Every queue has an admit window that its frame fits by 96 ns and a hold window 8 ns too short,
  // each in 128 ns entries while the other queues open and close in their own patterns.
  task automatic walker_rate(input int p);
    int lengths [NUM_TC];
    longint opens [NUM_TC];
    longint cycle_time;
    longint change;
    longint offset;
    int cycles;
    int found;
    cycles = 3;
    for (int q = 0; q < NUM_TC; q++) begin
      lengths[q] = 100 + 60 * q;
      setup_queue(p, q, 16, 1'b0, 1'b0);
    end
    admin_states_ref[p] = 8'h00;
    reg_write(port_addr(p, R_ADMIN_GATE_STATES), 32'h0);
    enable_port(p, 1'b0, 1'b1);

    // build one window pair per queue
    build_len[p] = 0;
    offset = 0;
    for (int q = 0; q < NUM_TC; q++) begin
      opens[q] = offset;
      add_pattern_span(p, q, guard_ns(lengths[q]) + 96);
      add_pattern_span(p, -1, 640);
      add_pattern_span(p, q, guard_ns(lengths[q]) - 8);
      add_pattern_span(p, -1, 640);
      offset += 2 * guard_ns(lengths[q]) + 88 + 1280;
    end
    cycle_time = offset;
    expect_true(cycle_time >= 128 * build_len[p],
                $sformatf("port %0d: bench list of %0d entries in %0d ns is below the 128 ns average", p, build_len[p], cycle_time));
    progress($sformatf("port %0d: four queues with their own windows, %0d entries of 128 to 255 ns in a %0d ns cycle",
                       p, build_len[p], cycle_time));
    for (int q = 0; q < NUM_TC; q++) begin
      for (int f = 0; f <= cycles; f++)
        place_frame(p, q, lengths[q]);
      commit_queue(p, q);
    end
    write_admin(p, build_len[p], now_ns() + 20000, cycle_time, 0);
    config_change(p, change);
    wait_until_time(change + cycles * cycle_time + 1000);
    for (int k = 0; k < cycles; k++)
      for (int q = 0; q < NUM_TC; q++) begin
        check_window(p, change + k * cycle_time + opens[q], guard_ns(lengths[q]) + 96, 1,
                     $sformatf("queue %0d admit", q));
        check_window(p, change + k * cycle_time + opens[q] + guard_ns(lengths[q]) + 96 + 640, guard_ns(lengths[q]) - 8, 0,
                     $sformatf("queue %0d hold", q));
      end
    found = 0;
    for (int i = 0; i < starts[p] && i < MAX_STARTS; i++)
      if (start_times[p][i] < change + cycles * cycle_time)
        found++;
    expect_true(found == NUM_TC * cycles, $sformatf("port %0d: %0d frames in %0d cycles, expected %0d", p, found,
                                                     cycles, NUM_TC * cycles));

    // Open every gate for the frames left, then disable the port.
    gate_en_ref[p] = 1'b0;
    reg_write(port_addr(p, R_PORT_CTRL), 32'h1);
    wait_port_idle(p, 8000, "the frames left after the walker windows");
    expect_counters(p, "after the walker windows");
    disable_port(p);
  endtask

  // Runs of 64 entries of 8 ns, the top queue opening in every other one while a 1,000-octet frame
  // waits, so that the tracker and the walker fall behind. Each run is followed by 5 us closed and a
  // window that admits exactly two frames, or exactly one.
  task automatic walker_behind(input int p);
    localparam int LENGTH = 1000;
    longint period;
    longint two;
    longint one;
    longint run;
    longint second_half;
    longint cycle_time;
    longint change;
    int cycles;
    cycles = 2;
    period = 8 * (8 + LENGTH + 4 + IPG_CYCLES);
    two = period + guard_ns(LENGTH) + 160;
    one = period + guard_ns(LENGTH) - 64;
    run = 64 * 8;
    second_half = run + 5000 + two + 3000;
    cycle_time = second_half + run + 5000 + one + 3000;
    list_count[p] = 0;
    set_region(p, 0, 0, 240);
    set_region(p, 1, 240, 8);
    set_region(p, 2, 248, 8);
    set_region(p, TOP_Q, 256, 256);
    admin_states_ref[p] = 8'h00;
    reg_write(port_addr(p, R_ADMIN_GATE_STATES), 32'h0);
    enable_port(p, 1'b0, 1'b1);
    build_len[p] = 0;
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 64; i++)
        add_entry(p, 8, (i % 2) ? (8'($urandom()) | (8'h1 << TOP_Q)) : closed_gates(TOP_Q));
      add_entry(p, 5000, closed_gates(TOP_Q));
      add_entry(p, half == 0 ? two : one, 8'h1 << TOP_Q);
      add_entry(p, 3000, closed_gates(TOP_Q));
    end
    progress($sformatf("port %0d: runs of 8 ns entries while a %0d-octet frame waits, windows for two and one frames", p, LENGTH));
    stop_feed[p] = 1'b0;
    fork
      feed_queue(p, TOP_Q, 3, LENGTH, LENGTH, 200);
    join_none
    write_admin(p, build_len[p], now_ns() + 20000, cycle_time, 0);
    config_change(p, change);
    wait_until_time(change + cycles * cycle_time + 1000);
    for (int k = 0; k < cycles; k++) begin
      check_window(p, change + k * cycle_time, run + 5000, 0, "8 ns run");
      check_window(p, change + k * cycle_time + run + 5000, two, 2, "two-frame");
      check_window(p, change + k * cycle_time + second_half, run + 5000, 0, "second 8 ns run");
      check_window(p, change + k * cycle_time + second_half + run + 5000, one, 1, "one-frame");
    end
    stop_feed[p] = 1'b1;
    gate_en_ref[p] = 1'b0;
    reg_write(port_addr(p, R_PORT_CTRL), 32'h1);
    wait_port_idle(p, 20000, "the frames left after the 8 ns runs");
    expect_counters(p, "after the 8 ns runs");
  endtask

  task automatic walker_port(input int p);
    walker_rate(p);
    walker_behind(p);
  endtask

  task automatic test_bounds();
    fork
      nine_words(0);
      region_bound(1);
      walker_port(2);
      largest_base(3);
    join
  endtask

  // Test: buffered frames back to back on all four queues

  task automatic back_to_back_port(input int p, input bit preempt);
    int first;
    int index;
    four_queues(p, 16, preempt);
    admin_states_ref[p] = 8'h00;
    reg_write(port_addr(p, R_ADMIN_GATE_STATES), 32'h0);
    enable_port(p, preempt, 1'b1);
    for (int q = 0; q < NUM_TC; q++)
      queue_frames(p, q, 4, 60, 124);
    for (int q = 0; q < NUM_TC; q++)
      while (delivered[p][q][3] < 0 && cycle < 400000)
        @(posedge core_clk);
    core_cycles(20);
    expect_true(starts[p] == 0, $sformatf("port %0d: a frame left behind closed gates", p));
    progress($sformatf("port %0d: sixteen buffered frames on four queues, gates opened together", p));
    admin_states_ref[p] = 8'hFF;
    reg_write(port_addr(p, R_ADMIN_GATE_STATES), 32'hFF);
    while (!in_packet[p])
      @(posedge core_clk);
    ipg_exact[p] = 1'b1;
    wait_port_idle(p, 8000, "buffered frames of four queues");
    ipg_exact[p] = 1'b0;

    // Strict priority empties the top queue first, then each lower one in turn.
    index = 0;
    for (int q = NUM_TC - 1; q >= 0; q--)
      for (int f = 0; f < 4; f++) begin
        expect_true(start_queue[p][index] == q, $sformatf("port %0d: frame %0d came from queue %0d, expected queue %0d",
                                                          p, index, start_queue[p][index], q));
        index++;
      end
    expect_counters(p, "after the buffered frames");

    progress($sformatf("port %0d: frames appended to all four queues while the port sends", p));
    for (int round = 0; round < 4; round++) begin
      for (int q = 0; q < NUM_TC; q++)
        queue_frames(p, q, 3, 60, 300);
      core_cycles(300);
    end
    wait_port_idle(p, 30000, "appended frames");
    expect_counters(p, "after the appended frames");
  endtask

  // Clear PORT_EN while a frame is sent, frames are buffered and beats are in flight. While the
  // port is disabled, move every region and flip queue 0 between express and preemptable.
  task automatic disable_in_flight(input int p);
    logic [31:0] data;
    longint limit;
    int left;
    int bases [NUM_TC];
    string kind;
    bases = '{384, 0, 128, 256};
    for (int q = 0; q < NUM_TC; q++)
      queue_frames(p, q, 4, 200, 900);
    limit = cycle + 20000;
    while (!(in_packet[p] && inflight_beats[4 * p + KIND_EXP] + inflight_beats[4 * p + KIND_PRE] > 0) && cycle < limit)
      @(posedge core_clk);
    expect_true(cycle < limit, $sformatf("port %0d: no frame in progress with beats in flight", p));
    reg_write(port_addr(p, R_PORT_CTRL), {29'd0, gate_en_ref[p], preempt_ref[p], 1'b0});
    port_en_ref[p] = 1'b0;
    no_start_after[p] = cycle + 8;
    data = 32'h1000;
    for (int i = 0; i < 400 && data[S_DRAINING]; i++)
      reg_read(port_addr(p, R_PORT_STATUS), data);
    expect_true(!data[S_DRAINING], $sformatf("port %0d: DRAINING stays 1 after PORT_EN was cleared", p));
    left = 0;
    for (int q = 0; q < NUM_TC; q++)
      left += pending_frames(p, q);
    progress($sformatf("port %0d: disabled with beats in flight, %0d frames left in the rings", p, left));
    expect_true(left > 0, $sformatf("port %0d: every frame was sent before the port was disabled", p));
    expect_counters(p, "after the port was disabled");

    // move the regions and flip queue 0
    for (int q = 0; q < NUM_TC; q++) begin
      reg_write(queue_addr(p, q, Q_EXP_REGION), {6'd0, 10'd128, 7'd0, 9'(bases[q])});
      reg_write(queue_addr(p, q, Q_PRE_REGION), {6'd0, 10'd128, 7'd0, 9'(bases[(q + 1) % NUM_TC])});
    end
    preemptable_ref[p][0] = !preemptable_ref[p][0];
    reg_write(queue_addr(p, 0, Q_QUEUE_CTRL), {29'd0, 1'b0, preemptable_ref[p][0], 1'b1});
    no_start_after[p] = 64'h7FFF_FFFF_FFFF_FFFF;
    reg_write(port_addr(p, R_PORT_CTRL), {29'd0, gate_en_ref[p], preempt_ref[p], 1'b1});
    port_en_ref[p] = 1'b1;
    kind = preemptable_ref[p][0] ? "preemptable" : "express";
    progress($sformatf("port %0d: enabled again with moved regions, queue 0 %s", p, kind));
    for (int q = 0; q < NUM_TC; q++)
      queue_frames(p, q, 3, 60, 900);
    wait_port_idle(p, 40000, "frames after the port was enabled again");
    expect_counters(p, "after the port was enabled again");
    for (int q = 0; q < NUM_TC; q++)
      reg_expect(queue_addr(p, q, Q_CONS_INDEX), prod_seq[p][q] % 16, 32'hFFFF_FFFF,
                 $sformatf("port %0d queue %0d CONS_INDEX after the disable", p, q));
  endtask

  task automatic test_back_to_back();
    fork
      back_to_back_port(0, 1'b0);
      back_to_back_port(1, 1'b1);
      back_to_back_port(2, 1'b0);
      back_to_back_port(3, 1'b1);
    join
    fork
      disable_in_flight(0);
      disable_in_flight(1);
      disable_in_flight(2);
      disable_in_flight(3);
    join
  endtask

  // Test: line rate of 64-byte frames

  // Count the starts of port p from index first to last - 1 that do not follow the start before
  // them by 84 cycles, adding to missed. The first four misses of a check are printed, with the
  // start indices taken from origin and named after label.
  function automatic int spacing_misses(input int p, input int first, input int last, input int origin,
                                        input string label, input int missed);
    longint gap;
    for (int i = first; i < last; i++) begin
      gap = start_cycles[p][i] - start_cycles[p][i - 1];
      if (gap != 84) begin
        if (missed < 4)
          fail($sformatf("port %0d: %s %0d and %0d started %0d cycles apart, expected 84", p, label, i - 1 - origin, i - origin, gap));
        missed++;
      end
    end
    return missed;
  endfunction

  // Send short frames from the top queue alone, so that no lower queue fills a late start.
  task automatic top_queue_alone();
    int first [PORTS];
    int bad;
    progress("top queue alone on each port, 30 frames of 60 data octets");
    for (int p = 0; p < PORTS; p++) begin
      first[p] = starts[p];
      for (int f = 0; f < 30; f++)
        place_frame(p, TOP_Q, 60, 5 + $urandom_range(2));
      commit_queue(p, TOP_Q);
    end
    wait_all_idle(20000, "top queue alone");
    for (int p = 0; p < PORTS; p++) begin
      bad = spacing_misses(p, first[p] + 9, starts[p], first[p], "top queue frames", 0);
      progress($sformatf("port %0d: %0d top queue frames, %0d intervals not 84", p, starts[p] - first[p], bad));
      expect_true(starts[p] - first[p] == 30, $sformatf("port %0d: %0d of 30 top queue frames", p, starts[p] - first[p]));
    end
  endtask

  // Hold two bursts of the top queue's descriptors while six of its frames are buffered and sent,
  // and release them at a swept delay after the first one ends, so that their writes to the
  // descriptor cache meet a later frame end. The six frames must follow each other at line rate.
  task automatic lookup_contention(input int p);
    int first;
    int seq;
    int bad;
    int delay;
    longint limit;
    bad = 0;
    for (int round = 0; round < 12; round++) begin
      delay = 5 * (4 * round + p);
      first = starts[p];
      seq = prod_seq[p][TOP_Q];
      for (int f = 0; f < 6; f++)
        place_frame(p, TOP_Q, 60, 5);
      commit_queue(p, TOP_Q);
      limit = cycle + 2000;
      while (delivered[p][TOP_Q][(seq + 5) % SLOTS] < 0 && cycle < limit)
        @(posedge core_clk);
      hold_desc[p] = 1'b1;
      for (int f = 0; f < 24; f++)
        place_frame(p, TOP_Q, 60, 5);
      commit_queue(p, TOP_Q);
      while (!in_packet[p])
        @(posedge core_clk);
      while (in_packet[p])
        @(posedge core_clk);
      core_cycles(delay);
      hold_desc[p] = 1'b0;
      wait_port_idle(p, 6000, "descriptors released after a frame end");
      bad = spacing_misses(p, first + 1, first + 6, first,
                           $sformatf("descriptors released %0d cycles after a frame end, buffered frames", delay), bad);
    end
    progress($sformatf("port %0d: 12 rounds of six buffered top queue frames with descriptor writes at frame ends, %0d intervals not 84", p, bad));
  endtask

  // Send short streams on all four queues of every port at 128 cycles of read latency, so that
  // data requests wait for their grant for many lengths while the streams of other queues end.
  // Every frame must go out, whichever queue's last request was granted just before its withdrawal.
  task automatic short_streams();
    latency_min = 128;
    latency_max = 128;
    interleave = 1'b1;
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < NUM_TC; q++) begin
          for (int f = 0; f < 10; f++)
            place_frame(p, q, 60, 5 + $urandom_range(2));
          commit_queue(p, q);
        end
      wait_all_idle(12000, $sformatf("short streams, round %0d", round));
    end
    progress("six rounds of ten frames on every queue at 128 cycles of read latency");
  endtask

  // Wait for a port's count of data requests, for at most the given cycles
  task automatic wait_data_requests(input int p, input int count, input int cycles);
    longint limit;
    limit = cycle + cycles;
    while (data_requests[p] < count && cycle < limit)
      @(posedge core_clk);
  endtask

  // Hold the beats of a frame's first two bursts so that its last burst waits for room in flight
  // and is withdrawn and issued again, then release them at a swept delay, so that its grant falls
  // in each cycle of its wait. A frame queued on another queue of the buffer after that grant must
  // still be requested, although the first queue has no frame left to be tried again.
  task automatic withdrawn_request(input int p);
    int first;
    int waiting;
    int other;
    bit missed;
    missed = 1'b0;
    for (int delay = 20; delay < 48 && !missed; delay++) begin
      waiting = delay % NUM_TC;
      other = (waiting + 2) % NUM_TC;

      // Take the read address channel alone, so that no other port's request moves this one's
      while (channel_owner >= 0)
        @(posedge core_clk);
      channel_owner = p;

      // queue 25 words on a fresh 4 KB page, fetched as bursts of 12, 12 and 1
      data_next[p] = (data_next[p] + 64'hFFF) & ~64'hFFF;
      place_frame(p, waiting, 200, 0);
      first = data_requests[p];
      hold_express[p] = 1'b1;
      commit_queue(p, waiting);
      wait_data_requests(p, first + 2, 400);
      expect_true(data_requests[p] == first + 2, $sformatf("port %0d: queue %0d requested %0d bursts of three while beats were held",
                                                           p, waiting, data_requests[p] - first));

      // release the beats and wait for the last burst
      core_cycles(delay);
      first_express[p] = 1'b1;
      hold_express[p] = 1'b0;
      wait_data_requests(p, first + 3, 400);
      expect_true(data_requests[p] == first + 3, $sformatf("port %0d: queue %0d's last burst was not requested within 400 cycles of the release",
                                                           p, waiting));

      // The descriptor read and the data request take about 60 cycles at 16 cycles of latency
      place_frame(p, other, 60, 0);
      commit_queue(p, other);
      wait_data_requests(p, first + 4, 300);
      missed = data_requests[p] != first + 4;
      expect_true(!missed,
                  $sformatf("port %0d: queue %0d's frame not requested within 300 cycles, after queue %0d's last burst was released %0d cycles after the second",
                            p, other, waiting, delay));
      first_express[p] = 1'b0;
      channel_owner = -1;
      wait_port_idle(p, 1000, $sformatf("a frame behind a withdrawn request, delay %0d", delay));
    end

    // A miss ends the sweep, because the port's later frames then wait behind it
    if (missed)
      progress($sformatf("port %0d: sweep of released last bursts stopped at the first frame not requested", p));
    else
      progress($sformatf("port %0d: last bursts released 20 to 47 cycles after the burst before, every later frame of another queue requested", p));
  endtask

  task automatic test_line_rate();
    int bad;
    int ready_pct;
    real interval;
    latency_min = 128;
    latency_max = 128;
    progress("four queues a port, 40 frames each of 60 data octets at byte offsets 5 to 7, memory latency 128 cycles");
    for (int p = 0; p < PORTS; p++) begin
      four_queues(p, 64, 1'b0);
      for (int q = 0; q < NUM_TC; q++) begin
        for (int f = 0; f < 40; f++)
          place_frame(p, q, 60, 5 + $urandom_range(2));
        commit_queue(p, q);
      end
    end
    for (int p = 0; p < PORTS; p++)
      enable_port(p, 1'b0, 1'b0, 16);
    wait_all_idle(40000, "line rate");
    for (int p = 0; p < PORTS; p++) begin
      bad = spacing_misses(p, 17, starts[p] - 8, 0, "frames", 0);
      interval = mean_interval(p, 16);
      progress($sformatf("port %0d: %0d frames, %0.2f cycles a frame from the 17th on, %0d intervals not 84", p, starts[p], interval, bad));
      expect_true(starts[p] == 4 * 40, $sformatf("port %0d: %0d of 160 frames", p, starts[p]));
      expect_counters(p, "after the line-rate run");
    end

    // Frames of 13 to 24 words take two bursts each; one queue a port, bursts returned whole.
    progress("one queue a port, frames of two bursts each, bursts of one ID returned back to back at 16-cycle latency");
    latency_min = 16;
    latency_max = 16;
    interleave = 1'b0;
    for (int id = 0; id < IDS; id++)
      chained_bursts[id] = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < 12; f++)
        place_frame(p, p, random_length(100, 185));
      commit_queue(p, p);
    end
    wait_all_idle(20000, "frames of two bursts");
    for (int p = 0; p < PORTS; p++) begin
      progress($sformatf("port %0d: %0d express bursts began in the cycle after the burst before them", p,
                         chained_bursts[4 * p + KIND_EXP]));
      expect_true(chained_bursts[4 * p + KIND_EXP] > 0, $sformatf("port %0d: no two bursts returned back to back", p));
      expect_counters(p, "after the frames of two bursts");
    end

    top_queue_alone();
    fork
      lookup_contention(0);
      lookup_contention(1);
      lookup_contention(2);
      lookup_contention(3);
    join
    short_streams();

    // Keep arready high and the latency fixed, so that each delay gives one wait at the grant
    progress("a withdrawn last burst on every port, granted in each cycle of its wait");
    latency_min = 16;
    latency_max = 16;
    ready_pct = ar_ready_pct;
    ar_ready_pct = 100;
    fork
      withdrawn_request(0);
      withdrawn_request(1);
      withdrawn_request(2);
      withdrawn_request(3);
    join
    ar_ready_pct = ready_pct;
    for (int p = 0; p < PORTS; p++)
      expect_counters(p, "after the top queue runs, the short streams and the withdrawn requests");
  endtask

  // Test: PORT_EN and a change of PREEMPT_EN in one write

  task automatic set_pre_region(input int p, input int q, input int base, input int size);
    reg_write(queue_addr(p, q, Q_PRE_REGION), {6'd0, 10'(size), 7'd0, 9'(base)});
  endtask

  // Wait until the port has sent every queued frame, and check that no frame since the count
  // earlier left with octets other than its own. Compare the counters only then, because the
  // bench does not count a frame whose header names no frame.
  task automatic expect_own_data(input int p, input int earlier, input int sent, input string what);
    wait_port_idle(p, 20000, what);
    progress($sformatf("port %0d: %0d frames of %s sent, %0d with octets that are not their own",
                       p, sent, what, wrong_data[p] - earlier));
    expect_true(wrong_data[p] == earlier, $sformatf("port %0d: %0d frames of %s left with octets that are not their own",
                                                   p, wrong_data[p] - earlier, what));
    if (wrong_data[p] == earlier)
      expect_counters(p, $sformatf("after %s", what));
  endtask

  // Send frames on the chosen queues and check them.
  task automatic own_data_round(input int p, input bit [NUM_TC - 1:0] queues, input int count, input int high,
                                input string what);
    int earlier;
    int sent;
    earlier = wrong_data[p];
    sent = 0;
    for (int q = 0; q < NUM_TC; q++)
      if (queues[q]) begin
        queue_frames(p, q, count, 60, high);
        sent += count;
      end
    expect_own_data(p, earlier, sent, what);
  endtask

  // Every queue preemptable, each PRE_REGION moved, queue 2's to word 0 (120 words) below its
  // EXP_REGION at word 256. The first frames after reset go on queue 2 alone, then on all four.
  task automatic enable_from_reset(input int p);
    int bases [NUM_TC];
    int sizes [NUM_TC];
    bases = '{248, 376, 0, 120};
    sizes = '{128, 128, 120, 128};
    for (int q = 0; q < NUM_TC; q++) begin
      setup_queue(p, q, 16, 1'b1, 1'b0);
      set_pre_region(p, q, bases[q], sizes[q]);
    end
    progress($sformatf("port %0d: four preemptable queues with moved PRE_REGIONs, one PORT_CTRL write of PORT_EN and PREEMPT_EN", p));
    enable_port(p, 1'b1, 1'b0);
    own_data_round(p, 4'b0100, 3, 300, "queue 2, the first after the core reset");
    own_data_round(p, 4'b1111, 4, 600, "all four preemptable queues");
  endtask

  // Queues 0 and 2 preemptable, 1 and 3 express, every region moved, so that express frames cut
  // preemptable ones.
  task automatic enable_mixed(input int p);
    int express_bases [NUM_TC];
    int preemptable_bases [NUM_TC];
    int earlier;
    express_bases = '{384, 128, 256, 0};
    preemptable_bases = '{0, 256, 128, 384};
    for (int q = 0; q < NUM_TC; q++) begin
      setup_queue(p, q, 16, q % 2 == 0, 1'b0);
      reg_write(queue_addr(p, q, Q_EXP_REGION), {6'd0, 10'd128, 7'd0, 9'(express_bases[q])});
      set_pre_region(p, q, preemptable_bases[q], 128);
    end
    progress($sformatf("port %0d: queues 0 and 2 preemptable, 1 and 3 express, one PORT_CTRL write of PORT_EN and PREEMPT_EN", p));
    enable_port(p, 1'b1, 1'b0);

    // Queue short express frames while long preemptable ones are sent
    earlier = wrong_data[p];
    for (int round = 0; round < 4; round++) begin
      queue_frames(p, 0, 1, 400, 900);
      queue_frames(p, 2, 1, 400, 900);
      core_cycles(300 + $urandom_range(200));
      queue_frames(p, 1, 1, 60, 200);
      queue_frames(p, 3, 1, 60, 200);
      core_cycles(1200);
    end
    expect_own_data(p, earlier, 16, "mixed express and preemptable traffic");
    progress($sformatf("port %0d: %0d continuation fragments", p, fragments_rx[p]));
    expect_true(fragments_rx[p] > 0, $sformatf("port %0d: no express frame cut a preemptable one", p));
  endtask

  // PREEMPT_EN set by a write of its own, then one write that sets PORT_EN and clears it, so that
  // every preemptable queue becomes express as the port starts.
  task automatic enable_express(input int p);
    int bases [NUM_TC];
    bases = '{384, 256, 128, 0};
    for (int q = 0; q < NUM_TC; q++) begin
      setup_queue(p, q, 16, 1'b1, 1'b0);
      set_pre_region(p, q, bases[q], 128);
    end
    reg_write(port_addr(p, R_PORT_CTRL), 32'h2);
    preempt_ref[p] = 1'b1;
    core_cycles(20);
    progress($sformatf("port %0d: PREEMPT_EN alone, then one PORT_CTRL write that sets PORT_EN and clears PREEMPT_EN", p));
    enable_port(p, 1'b0, 1'b0);
    own_data_round(p, 4'b1111, 4, 600, "all four queues, express by PREEMPT_EN 0");
  endtask

  // Express traffic, a disable, then one write that sets PORT_EN and PREEMPT_EN again.
  task automatic enable_after_disable(input int p);
    int bases [NUM_TC];
    bases = '{384, 0, 128, 256};
    for (int q = 0; q < NUM_TC; q++) begin
      setup_queue(p, q, 16, 1'b1, 1'b0);
      set_pre_region(p, q, bases[q], 128);
    end
    enable_port(p, 1'b0, 1'b0);
    own_data_round(p, 4'b1111, 2, 300, "express traffic before a disable");
    disable_port(p);
    progress($sformatf("port %0d: disabled and drained, then one PORT_CTRL write of PORT_EN and PREEMPT_EN", p));
    enable_port(p, 1'b1, 1'b0);
    own_data_round(p, 4'b1111, 4, 600, "all four queues after the enable");
  endtask

  task automatic test_preempt_enable();
    fork
      enable_express(0);
      enable_after_disable(1);
      enable_from_reset(2);
      enable_mixed(3);
    join
  endtask

  // Test: long frames that start just before a 4 KB line

  // Give every burst a fixed latency from its address handshake to its first beat at the pins.
  // The responder drives a beat at the edge after its ready cycle, so the burst is made ready one
  // cycle early.
  task automatic set_read_latency(input int cycles);
    latency_min = cycles - 1;
    latency_max = cycles - 1;
    for (int id = 0; id < IDS; id++) begin
      first_beat_min[id] = 1 << 30;
      first_beat_max[id] = 0;
    end
  endtask

  // Six long frames: words before a 4 KB line, byte offset and length
  int line_frame_words [6] = '{1, 2, 3, 4, 1, 3};
  int line_frame_offsets [6] = '{0, 5, 2, 7, 4, 6};
  int line_frame_lengths [6] = '{1506, 1500, 1512, 1490, 1518, 1496};

  // Place a frame with its first word the given words before the next 4 KB line but one, and
  // give that line.
  function automatic longint place_before_line(input int p, input int q, input int words_before, input int offset,
                                               input int length);
    longint line;
    line = (data_next[p] + 64'h1FFF) & ~64'hFFF;
    data_next[p] = line - 8 * words_before;
    place_frame(p, q, length, offset);
    return line;
  endfunction

  // Place one frame with its first word the given words before a 4 KB line and send it alone.
  task automatic page_frame(input int p, input int latency, input int words_before, input int offset, input int length,
                            output bit underran);
    longint line;
    int earlier;
    longint octets;
    earlier = underruns_rx[p];
    octets = underrun_octets[p][0];
    line = place_before_line(p, 0, words_before, offset, length);
    commit_queue(p, 0);
    wait_port_idle(p, 8000, $sformatf("a frame before a 4 KB line at %0d cycles of read latency", latency));
    underran = underruns_rx[p] != earlier;
    if (underran)
      fail($sformatf("port %0d: a %0d-octet frame at %h, first word %0d words before a 4 KB line, underran after %0d data octets at %0d cycles of read latency",
                     p, length, line - 8 * words_before + offset, words_before, underrun_octets[p][0] - octets, latency));
  endtask

  // One express queue, CT_THRESHOLD at reset, arready always 1 and no other traffic. At every
  // latency six long frames start 1 to 4 words before a 4 KB line, and none may underrun up to
  // 156 cycles.
  task automatic test_page_latency();
    int latencies [$];
    int p;
    int express_id;
    int latency;
    int failed;
    bit underran;
    if ($value$plusargs("read_latency=%d", latency))
      latencies.push_back(latency);
    else
      latencies = '{106, 122, 126, 135, 148, 156};
    p = 0;
    express_id = 4 * p + KIND_EXP;
    setup_queue(p, 0, 16, 1'b0, 1'b0);
    reg_expect(port_addr(p, R_CT_THRESHOLD), 32'd8, 32'h3FF, "CT_THRESHOLD at reset");
    reg_write(port_addr(p, R_PORT_CTRL), 32'h1);
    port_en_ref[p] = 1'b1;
    underrun_ok[p] = 1'b1;
    ar_ready_pct = 100;
    first_express[p] = 1'b1;
    foreach (latencies[i]) begin
      latency = latencies[i];
      set_read_latency(latency);
      progress($sformatf("port %0d: read latency %0d cycles, six frames of 1490 to 1518 octets starting 1 to 4 words before a 4 KB line",
                         p, latency));
      failed = 0;
      for (int f = 0; f < 6; f++) begin
        page_frame(p, latency, line_frame_words[f], line_frame_offsets[f], line_frame_lengths[f], underran);
        if (underran)
          failed++;
      end
      progress($sformatf("port %0d: %0d of 6 frames underran, first beats %0d to %0d cycles after their address handshakes",
                         p, failed, first_beat_min[express_id], first_beat_max[express_id]));
      expect_true(first_beat_min[express_id] == latency,
                  $sformatf("port %0d: the first beat of a burst came %0d cycles after its handshake, the latency set is %0d",
                            p, first_beat_min[express_id], latency));
      reg_expect(port_addr(p, R_UNDERRUNS), 32'd0, 32'hFFFF_FFFF,
                 $sformatf("port %0d UNDERRUNS after %0d cycles of read latency", p, latency));
    end
    expect_status_bits(p, 32'h0, 32'h1, "UNDERRUN after the sweep");
    expect_counters(p, "after the sweep");
  endtask

  // Read a register and give the cycles just before the request and just after the answer.
  task automatic timed_read(input logic [13:0] address, output logic [31:0] data, output longint first, output longint last);
    first = cycle;
    reg_read(address, data);
    last = cycle;
  endtask

  // Test: cuts for express frames

  // Queue 0 preemptable with long frames and the top queue express with 60-octet frames, under a
  // list of queue 0 alone for closed ns and then both for open ns. With wide set, every express
  // window must see an express frame start.
  task automatic cut_port(input int p, input longint closed, input longint open, input longint span, input bit wide);
    longint change;
    longint cycle_time;
    longint window;
    int found;
    int windows;
    int missed;
    setup_queue(p, 0, 16, 1'b1, 1'b0);
    setup_queue(p, TOP_Q, 16, 1'b0, 1'b0);
    wide_regions(p, 0, TOP_Q);
    admin_states_ref[p] = 8'h00;
    reg_write(port_addr(p, R_ADMIN_GATE_STATES), 32'h0);
    enable_port(p, 1'b1, 1'b1);
    cut_rule[p] = 1'b1;
    cycle_time = closed + open;
    build_len[p] = 0;
    add_entry(p, closed, 8'h01);
    add_entry(p, open, 8'h01 | (8'h1 << TOP_Q));
    progress($sformatf("port %0d: preemptable frames of 1200 to %0d octets, 60-octet express frames in windows of %0d ns every %0d ns",
                       p, LONGEST, open, cycle_time));
    write_admin(p, 2, now_ns() + 20000, cycle_time, 0);
    config_change(p, change);
    stop_feed[p] = 1'b0;
    fork
      feed_queue(p, 0, 2, 1200, LONGEST, 100);
      feed_queue(p, TOP_Q, 1, 60, 60, 100);
    join_none
    wait_until_time(change + span);
    stop_feed[p] = 1'b1;
    wait_port_idle(p, 100000, "preemptable and express frames under express windows");
    progress($sformatf("port %0d: %0d cuts, %0d of them followed by an express frame, %0d frames started", p, cuts_rx[p],
                       express_after_cut[p], starts[p]));

    // Count express starts in the windows of the feed, leaving out the first two cycles.
    if (wide) begin
      windows = 0;
      missed = 0;
      for (longint k = 2; change + (k + 1) * cycle_time <= change + span; k++) begin
        window = change + k * cycle_time + closed;
        found = 0;
        for (int i = 0; i < starts[p] && i < MAX_STARTS; i++)
          if (start_queue[p][i] == TOP_Q && start_times[p][i] >= window && start_times[p][i] < window + open)
            found++;
        windows++;
        if (found == 0) begin
          if (missed < 4)
            fail($sformatf("port %0d: no express frame started in the %0d ns window at %0d ns", p, open, window));
          missed++;
        end
      end
      progress($sformatf("port %0d: %0d of %0d express windows without an express frame", p, missed, windows));
    end
    expect_counters(p, "after the express windows");
    cut_rule[p] = 1'b0;
  endtask

  // A cut may go without its express frame only when PORT_EN falls in the cycles from the cut's
  // decision to the express start's (interface specification, section Selection).
  localparam int CUT_RACE_CYCLES = 16;

  // outcomes of a clear
  localparam int CLEAR_NO_CUT = 0;
  localparam int CLEAR_CUT_ALONE = 1;
  localparam int CLEAR_CUT_EXPRESS = 2;

  function automatic string clear_outcome(input int outcome);
    case (outcome)
      CLEAR_NO_CUT: return "no cut";
      CLEAR_CUT_ALONE: return "a cut without its express frame";
      default: return "a cut and its express frame";
    endcase
  endfunction

  // Clear PORT_EN while a preemptable frame runs and an express frame has just become ready,
  // from first_delay to last_delay core cycles after the frame's first octet, one cycle later in
  // each trial. A write issued on a free-running reg_clk would land in steps of whole reg_clk
  // cycles, so the rising edge of reg_clk that issues it is moved to the same point of a core
  // cycle every time. The queues are those that cut_port set up, with GATE_EN now 0.
  task automatic cut_at_disable(input int p, input int first_delay, input int last_delay);
    logic [31:0] data;
    longint started;
    realtime rise;
    int requests;
    int cuts;
    int bare;
    int followed;
    int outcome;
    int first_outcome;
    int ack_cycles;
    int first_ack_cycles;
    int first_bare;
    int last_bare;
    int express_left;
    disable_port(p);
    enable_port(p, 1'b1, 1'b0);
    cut_rule[p] = 1'b1;
    cut_race[p] = 1'b1;
    first_bare = -1;
    last_bare = -1;
    express_left = 0;
    progress($sformatf("port %0d: PORT_EN cleared %0d to %0d cycles after a preemptable frame starts, an express frame ready",
                       p, first_delay, last_delay));
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      cuts = cuts_rx[p];
      bare = cuts_without_express[p];
      followed = express_after_cut[p];

      // hold the express data until the preemptable frame has started
      requests = data_requests[p];
      hold_express[p] = 1'b1;
      place_frame(p, TOP_Q, 60);
      commit_queue(p, TOP_Q);
      wait_data_requests(p, requests + 1, 2000);
      place_frame(p, 0, 200);
      commit_queue(p, 0);
      while (!in_packet[p])
        @(posedge core_clk);
      started = packet_start[p];
      hold_express[p] = 1'b0;

      // Move the rising edge of reg_clk to 0.3 of a core cycle after the edge delay cycles from the
      // start, clear of both core_clk edges. Ask 3.8 core cycles ahead, more than a reg_clk cycle,
      // so that no unstretched rising edge comes between.
      while (cycle < started + delay - 3)
        @(negedge core_clk);
      rise = last_core_edge + real'(started + delay - cycle + 1) * core_period + 0.3 * core_period;
      reg_rise_at = rise;
      @(posedge reg_clk);
      expect_true($realtime > rise - 0.001 && $realtime < rise + 0.001,
                  $sformatf("port %0d: reg_clk rose at %0.3f ns, %0.3f ns asked for", p, $realtime, rise));

      // disable
      reg_write(port_addr(p, R_PORT_CTRL), 32'h2);
      ack_cycles = int'(cfg_last_cycles);
      port_en_ref[p] = 1'b0;
      no_start_after[p] = cycle + 8;
      data = 32'h1000;
      for (int i = 0; i < 100 && data[S_DRAINING]; i++)
        reg_read(port_addr(p, R_PORT_STATUS), data);
      expect_true(!data[S_DRAINING], $sformatf("port %0d: DRAINING stays 1 after PORT_EN was cleared", p));

      // Check that the write crossed in as many cycles as the first.
      if (delay == first_delay)
        first_ack_cycles = ack_cycles;
      expect_true(ack_cycles == first_ack_cycles,
                  $sformatf("port %0d: PORT_CTRL write answered in %0d reg_clk cycles, %0d in the first trial", p, ack_cycles,
                            first_ack_cycles));

      // sort the trial
      if (cuts_without_express[p] > bare)
        outcome = CLEAR_CUT_ALONE;
      else if (express_after_cut[p] > followed)
        outcome = CLEAR_CUT_EXPRESS;
      else
        outcome = CLEAR_NO_CUT;
      expect_true(outcome != CLEAR_NO_CUT || cuts_rx[p] == cuts,
                  $sformatf("port %0d: a cut followed by neither its continuation nor an express frame", p));
      if (delay == first_delay)
        first_outcome = outcome;
      if (outcome == CLEAR_CUT_ALONE) begin
        if (first_bare < 0)
          first_bare = delay;
        last_bare = delay;
      end
      if (pending_frames(p, TOP_Q) > 0)
        express_left++;
      if (trace_port == p)
        $display("TRACE %0d delay %0d: PORT_CTRL write answered in %0d reg_clk cycles, %s", started, delay, ack_cycles,
                 clear_outcome(outcome));

      // enable again and send what is left
      reg_write(port_addr(p, R_PORT_CTRL), 32'h3);
      port_en_ref[p] = 1'b1;
      no_start_after[p] = 64'h7FFF_FFFF_FFFF_FFFF;
      wait_port_idle(p, 8000, "the frames left after PORT_EN was cleared");
    end
    if (first_bare < 0)
      progress($sformatf("port %0d: no cut without its express frame, %0d express frames sent only after the port was enabled again",
                         p, express_left));
    else
      progress($sformatf("port %0d: a cut without its express frame at delays %0d to %0d, %0d express frames sent only after the port was enabled again",
                         p, first_bare, last_bare, express_left));

    // Check that the sweep spans the cut and the express start, and that the race is no wider.
    expect_true(first_outcome == CLEAR_NO_CUT && outcome == CLEAR_CUT_EXPRESS,
                $sformatf("port %0d: the sweep gave %s first and %s last, so it misses the cut or the express start", p,
                          clear_outcome(first_outcome), clear_outcome(outcome)));
    expect_true(first_bare < 0 || last_bare - first_bare < CUT_RACE_CYCLES,
                $sformatf("port %0d: clears in %0d consecutive cycles left a cut without its express frame, more than the %0d from a cut's decision to the express start's",
                          p, last_bare - first_bare + 1, CUT_RACE_CYCLES));
    expect_counters(p, "after the disables");
    cut_rule[p] = 1'b0;
    cut_race[p] = 1'b0;
  endtask

  task automatic test_cut_window();
    latency_min = 16;
    latency_max = 16;
    fork
      cut_port(0, 200, 608, 40000, 1'b0);
      cut_port(1, 1200, 708, 40000, 1'b0);
      cut_port(2, random_length(200, 1200), random_length(608, 708), 40000, 1'b0);
      cut_port(3, 1000, 3000, 60000, 1'b1);
    join

    // Sweep one port at a time, so that no other port's register accesses move the write.
    cut_at_disable(0, 44, 83);
    cut_at_disable(2, 44, 83);
  endtask

  // Test: forward time steps

  // Four entries of 5 us: gates 0x1, 0x2 with hold, 0x4 with release, 0x8
  localparam longint STEP_ENTRY = 5000;
  localparam longint STEP_CYCLE = 4 * STEP_ENTRY;

  // A read answered this soon after a step must still see the gates and hold from before it,
  // because the restart's phase computation alone takes about 68 cycles. A read requested this
  // late must see the entry found, since a four-entry list restarts in about 84 cycles.
  localparam int RESTART_SOONEST = 48;
  localparam int RESTART_LATEST = 200;

  longint step_base;

  function automatic logic [3:0] step_op(input int entry);
    case (entry)
      1: return OP_SET_HOLD;
      2: return OP_SET_RELEASE;
      default: return OP_SET_GATES;
    endcase
  endfunction

  task automatic step_list(input int p);
    build_len[p] = 0;
    for (int i = 0; i < 4; i++) begin
      set_admin_entry(p, i, STEP_ENTRY, 8'h1 << i, step_op(i));
      build_len[p]++;
    end
  endtask

  // Poll OPER_GATE_STATES and MAC_HOLD across one step from the given phase of the running list,
  // until shortly before the entry found ends. Every read gives the values from before the step
  // or those of the entry found, in that order.
  task automatic step_case(input int p, input longint phase, input longint delta, input bit gates_only);
    longint target;
    longint step_at;
    longint first;
    longint last;
    longint landing;
    longint lead;
    longint poll_cycles;
    logic [31:0] data;
    logic [31:0] holds_before;
    logic [31:0] holds_after;
    logic [7:0] gates_before;
    logic [7:0] gates_found;
    bit hold_before;
    bit hold_found;
    bit found_gates_seen;
    bit found_hold_seen;
    bit stepped;
    string when;
    int entry_before;
    int entry_found;
    int reads;

    // expected values, with the hold of the restart rule
    entry_before = int'(phase / STEP_ENTRY);
    landing = (phase + delta) % STEP_CYCLE;
    entry_found = int'(landing / STEP_ENTRY);
    gates_before = 8'h1 << entry_before;
    gates_found = 8'h1 << entry_found;
    hold_before = (entry_before == 1);
    hold_found = hold_before;
    for (int i = 0; i <= entry_found; i++)
      if (step_op(i) == OP_SET_HOLD)
        hold_found = 1'b1;
      else if (step_op(i) == OP_SET_RELEASE)
        hold_found = 1'b0;

    // Start polling up to 800 ns ahead of the phase, inside the same entry.
    target = step_base + STEP_CYCLE * ((now_ns() + 1500 - step_base - phase + STEP_CYCLE - 1) / STEP_CYCLE) + phase;
    lead = phase % STEP_ENTRY > 900 ? 800 : phase % STEP_ENTRY - 100;
    poll_cycles = (STEP_ENTRY - landing % STEP_ENTRY) / 8 - 110;
    wait_until_time(target - lead - 300);
    reg_read(port_addr(p, R_HOLDS), holds_before);
    progress($sformatf("port %0d: step of %0d ns at %0d ns into the cycle, from gates %h to %h, hold %0d to %0d",
                       p, delta, phase, gates_before, gates_found, hold_before, hold_found));
    wait_until_time(target - lead);
    step_at = 64'h4000_0000_0000_0000;
    stepped = 1'b0;
    found_gates_seen = 1'b0;
    found_hold_seen = 1'b0;
    reads = 0;
    fork
      begin
        wait_until_time(target);
        step_time(delta);
        step_at = last_step_cycle;
        stepped = 1'b1;
      end
      while (!stepped || cycle < step_at + poll_cycles) begin
        timed_read(port_addr(p, R_OPER_GATE_STATES), data, first, last);
        reads++;
        when = last < step_at ? "before the step" : $sformatf("%0d to %0d cycles after the step", first - step_at, last - step_at);
        if (last <= step_at + RESTART_SOONEST)
          expect_true(data[7:0] == gates_before,
                      $sformatf("port %0d: OPER_GATE_STATES %h read %s, expected %h until the restart ends", p, data[7:0], when,
                                gates_before));
        else if (first >= step_at + RESTART_LATEST)
          expect_true(data[7:0] == gates_found,
                      $sformatf("port %0d: OPER_GATE_STATES %h read %s, expected %h of the entry found", p, data[7:0], when,
                                gates_found));
        else
          expect_true(data[7:0] == gates_found || (data[7:0] == gates_before && !found_gates_seen),
                      $sformatf("port %0d: OPER_GATE_STATES %h read %s, expected %h and then %h", p, data[7:0], when,
                                gates_before, gates_found));
        if (data[7:0] == gates_found && last > step_at)
          found_gates_seen = 1'b1;
        if (gates_only)
          continue;
        timed_read(port_addr(p, R_PORT_STATUS), data, first, last);
        when = last < step_at ? "before the step" : $sformatf("%0d to %0d cycles after the step", first - step_at, last - step_at);
        if (last <= step_at + RESTART_SOONEST)
          expect_true(data[S_MAC_HOLD] == hold_before,
                      $sformatf("port %0d: MAC_HOLD %0d read %s, expected %0d until the restart ends", p, data[S_MAC_HOLD], when,
                                hold_before));
        else if (first >= step_at + RESTART_LATEST)
          expect_true(data[S_MAC_HOLD] == hold_found,
                      $sformatf("port %0d: MAC_HOLD %0d read %s, expected %0d", p, data[S_MAC_HOLD], when, hold_found));
        else
          expect_true(data[S_MAC_HOLD] == hold_found || (data[S_MAC_HOLD] == hold_before && !found_hold_seen),
                      $sformatf("port %0d: MAC_HOLD %0d read %s, expected %0d and then %0d", p, data[S_MAC_HOLD], when,
                                hold_before, hold_found));
        if (data[S_MAC_HOLD] == hold_found && last > step_at)
          found_hold_seen = 1'b1;
      end
    join

    // HOLDS counts only a hold that the entry found starts
    reg_read(port_addr(p, R_HOLDS), holds_after);
    expect_true(holds_after == holds_before + 32'(hold_found && !hold_before),
                $sformatf("port %0d: HOLDS went from %0d to %0d across the step, expected %0d more", p, holds_before, holds_after,
                          hold_found && !hold_before));
    progress($sformatf("port %0d: %0d reads of OPER_GATE_STATES across the step", p, reads));
  endtask

  // A change is pending at the start of a cycle of the running list, and the time steps past it
  // from the list's last entry. The change must stay pending with its time computed again.
  task automatic step_past_change(input int p, input longint old_change);
    longint change;
    longint base;
    longint after_step;
    longint read_time;
    longint low_choice;
    longint high_choice;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] data;
    set_admin_entry(p, 0, 10000, 8'h04);
    set_admin_entry(p, 1, 10000, 8'h08);
    set_admin_entry(p, 2, 10000, 8'h0C);
    base = old_change + 20000 * ((now_ns() + 30000 - old_change) / 20000);
    write_admin(p, 3, base, 30000, 0);
    config_change(p, change);
    progress($sformatf("port %0d: a change pending at %0d ns, then a step of 43554 ns from 3 us before it", p, change));
    wait_until_time(change - 3000);
    step_time(43554);
    after_step = now_ns();
    core_cycles(600);
    read_time = now_ns();
    reg_read(port_addr(p, R_PORT_STATUS), data);
    expect_true(data[S_CONFIG_PENDING], $sformatf("port %0d: PORT_STATUS %h 600 cycles after a step past the change time, expected CONFIG_PENDING",
                                                  p, data));
    reg_read(port_addr(p, R_CHANGE_TIME_LO), low);
    reg_read(port_addr(p, R_CHANGE_TIME_HI), high);
    low_choice = first_change(base, 30000, after_step);
    high_choice = first_change(base, 30000, read_time);
    expect_true(longint'({high, low}) == low_choice || longint'({high, low}) == high_choice,
                $sformatf("port %0d: CHANGE_TIME %0d after a step past the change time, expected %0d computed again",
                          p, longint'({high, low}), low_choice));
    reg_expect(port_addr(p, R_OPER_CYCLE_TIME), 32'd20000, 32'hFFFF_FFFF, "OPER_CYCLE_TIME with the change still pending");

    // The change then takes effect at its new time
    wait_until_time(high_choice + 2000);
    reg_read(port_addr(p, R_PORT_STATUS), data);
    expect_true(!data[S_CONFIG_PENDING], $sformatf("port %0d: PORT_STATUS %h 2 us after the change time computed again", p, data));
    reg_expect(port_addr(p, R_OPER_LIST_LEN), 32'd3, 32'hFFFF_FFFF, "OPER_LIST_LEN after the change");
    reg_expect(port_addr(p, R_OPER_CYCLE_TIME), 32'd30000, 32'hFFFF_FFFF, "OPER_CYCLE_TIME after the change");
    reg_expect(port_addr(p, R_OPER_GATE_STATES), 32'h04, 32'hFF, "OPER_GATE_STATES in the first entry after the change");
  endtask

  task automatic old_list_port(input int p, output longint change);
    gated_port(p, TOP_Q, 1'b0);
    set_admin_entry(p, 0, 10000, 8'h01);
    set_admin_entry(p, 1, 10000, 8'h02);
    write_admin(p, 2, now_ns() - 1000000 + 2000 * longint'($urandom_range(5)), 20000, 0);
    config_change(p, change);
  endtask

  task automatic test_step_forward();
    longint change;
    longint old_change;
    logic [31:0] data;
    fork
      begin
        gated_port(0, 0, 1'b1);
        step_list(0);
        write_admin(0, 4, now_ns() + 20000, STEP_CYCLE, 0);
        config_change(0, change);
      end
      old_list_port(1, old_change);
    join
    step_base = change;

    // A preemptable frame of queue 0 waits for entry 0 of the second cycle and is sent across the
    // first step, which no hold may cut.
    wait_until_time(change + STEP_ENTRY + 1000);
    reg_expect(port_addr(0, R_OPER_GATE_STATES), 32'h02, 32'hFF, "OPER_GATE_STATES in entry 1");
    expect_status_bits(0, 32'h1 << S_MAC_HOLD, 32'h1 << S_MAC_HOLD, "MAC_HOLD in entry 1");
    place_frame(0, 0, 500);
    commit_queue(0, 0);
    wait_until_time(change + 3 * STEP_ENTRY + 1000);
    reg_expect(port_addr(0, R_HOLDS), 32'd1, 32'hFFFF_FFFF, "HOLDS after the first cycle");
    step_case(0, 1000, 899926, 1'b0);
    wait_port_idle(0, 4000, "the frame sent across the step");
    expect_true(cuts_rx[0] == 0, $sformatf("port 0: %0d cuts of a preemptable frame with no hold in force and no express frame",
                                           cuts_rx[0]));
    step_case(0, 10400, 12000, 1'b0);
    step_case(0, 400, 12000, 1'b0);
    step_case(0, 16000, 5000, 1'b1);
    step_case(0, 1000, 5000, 1'b0);
    step_past_change(1, old_change);
    reg_read(port_addr(0, R_PORT_STATUS), data);
    expect_true(!data[S_CFG_ERROR], $sformatf("port 0: PORT_STATUS %h, CFG_ERROR set", data));
  endtask

  // Test: lists whose intervals are all 0

  // With GATE_EN 1 and no list operational, a list of zero intervals takes effect at its change
  // time and the gates keep the administrative states; later writes and changes are accepted.
  task automatic zero_list(input int p, input int length, input longint cycle_time);
    logic [31:0] data;
    logic [31:0] holds;
    logic [7:0] states;
    logic [7:0] later;
    longint change;
    longint first;
    longint last;
    bit copy_seen;
    int reads;
    states = 8'($urandom());
    admin_states_ref[p] = states;
    reg_write(port_addr(p, R_ADMIN_GATE_STATES), {24'd0, states});
    if (gate_en_ref[p]) begin
      progress($sformatf("port %0d: GATE_EN cleared and set again, which ends the operational list", p));
      reg_write(port_addr(p, R_PORT_CTRL), 32'h3);
      core_cycles(10);
      reg_write(port_addr(p, R_PORT_CTRL), 32'h7);
    end else begin
      enable_port(p, 1'b1, 1'b1);
    end
    reg_expect(port_addr(p, R_OPER_GATE_STATES), {24'd0, states}, 32'hFF, "OPER_GATE_STATES before the change");
    reg_read(port_addr(p, R_HOLDS), holds);
    for (int i = 0; i < length; i++)
      set_admin_entry(p, i, 0, 8'($urandom()), 4'($urandom_range(2)));
    progress($sformatf("port %0d: list length %0d, every interval 0, cycle %0d ns, gates %h before the change", p, length,
                       cycle_time, states));
    write_admin(p, length, now_ns() + 3000, cycle_time, 0);
    config_change(p, change);

    // poll the status across the change time
    copy_seen = 1'b0;
    reads = 0;
    while (now_ns() < change + 4000) begin
      first = now_ns();
      reg_read(port_addr(p, R_PORT_STATUS), data);
      last = now_ns();
      reads++;
      if (last < change)
        expect_true(data[S_CONFIG_PENDING], $sformatf("port %0d: PORT_STATUS %h before the change time", p, data));
      if (first >= change + 1000)
        expect_true(!data[S_CONFIG_PENDING],
                    $sformatf("port %0d: PORT_STATUS %h %0d ns after the change time of a list of zero intervals, CONFIG_PENDING still set",
                              p, data, first - change));
      if (first >= change && !data[S_CONFIG_PENDING] && data[S_LIST_COPY])
        copy_seen = 1'b1;
    end
    expect_true(copy_seen, $sformatf("port %0d: LIST_COPY never read 1 with the change done, in %0d reads", p, reads));
    for (int i = 0; i < 50 && data[S_LIST_COPY]; i++)
      reg_read(port_addr(p, R_PORT_STATUS), data);
    expect_true(!data[S_LIST_COPY] && !data[S_CFG_ERROR] && !data[S_MAC_HOLD],
                $sformatf("port %0d: PORT_STATUS %h after the list copy, expected LIST_COPY, CFG_ERROR and MAC_HOLD at 0", p, data));

    // The OPER registers hold the list and the gates keep their states
    reg_expect(port_addr(p, R_OPER_LIST_LEN), length, 32'hFFFF_FFFF, "OPER_LIST_LEN after a list of zero intervals");
    reg_expect(port_addr(p, R_OPER_CYCLE_TIME), 32'(cycle_time), 32'hFFFF_FFFF, "OPER_CYCLE_TIME after a list of zero intervals");
    reg_expect(port_addr(p, R_OPER_BASE_LO), adm_base[p][31:0], 32'hFFFF_FFFF, "OPER_BASE_LO after a list of zero intervals");
    reg_expect(port_addr(p, R_OPER_BASE_HI), adm_base[p][63:32], 32'hFFFF_FFFF, "OPER_BASE_HI after a list of zero intervals");
    reg_expect(port_addr(p, R_OPER_GATE_STATES), {24'd0, states}, 32'hFF, "OPER_GATE_STATES after a list of zero intervals");
    reg_expect(port_addr(p, R_HOLDS), holds, 32'hFFFF_FFFF, "HOLDS after a list of zero intervals");

    // Write the administrative registers again; the gates no longer follow ADMIN_GATE_STATES.
    later = ~states;
    admin_states_ref[p] = later;
    reg_write(port_addr(p, R_ADMIN_GATE_STATES), {24'd0, later});
    reg_expect(port_addr(p, R_ADMIN_GATE_STATES), {24'd0, later}, 32'hFF, "ADMIN_GATE_STATES written after the change");
    core_cycles(10);
    reg_expect(port_addr(p, R_OPER_GATE_STATES), {24'd0, states}, 32'hFF, "OPER_GATE_STATES after an ADMIN_GATE_STATES write");
    set_admin_entry(p, 0, 2000, 8'h5A);
    set_admin_entry(p, 1, 2000, 8'hA5);
    write_admin(p, 2, now_ns() + 3000, 4000, 0);
    config_change(p, change);
    wait_until_time(change + 2400);
    expect_status_bits(p, 32'h0, 32'h1 << S_CONFIG_PENDING, "after the change that follows a list of zero intervals");
    reg_expect(port_addr(p, R_OPER_LIST_LEN), 32'd2, 32'hFFFF_FFFF, "OPER_LIST_LEN after the next change");
    reg_expect(port_addr(p, R_OPER_GATE_STATES), 32'hA5, 32'hFF, "OPER_GATE_STATES in entry 1 of the next list");
  endtask

  task automatic test_zero_list();
    zero_list(0, 1, 1000);
    zero_list(1, 2, 2000);
    zero_list(2, 3, 3000);
    zero_list(3, 5, 4000);
    zero_list(0, 4, 1000 + 8 * $urandom_range(375));
  endtask

  // Test: credit of shaped queues with an empty ring

  // Read the CREDIT of every queue of a port and check that it is 0, or below 0.
  task automatic expect_credits(input int p, input bit negative, input string when);
    logic [31:0] credit;
    for (int q = 0; q < NUM_TC; q++) begin
      reg_read(queue_addr(p, q, Q_CREDIT), credit);
      if (negative)
        expect_true(credit[31], $sformatf("port %0d queue %0d: CREDIT reads %h %s, expected below 0", p, q, credit, when));
      else
        expect_true(credit == 32'd0, $sformatf("port %0d queue %0d: CREDIT reads %h %s, expected 0", p, q, credit, when));
    end
  endtask

  // Every queue shaped at 1/64 of the line rate. The credit stays 0 while no frame waits, falls
  // below 0 while the queue's frame is sent, and climbs back to 0 and no further once its ring
  // is empty.
  task automatic idle_credit(input int p);
    localparam int SLOPE = 1024;
    localparam int LENGTH = 64;
    longint recovery;
    for (int q = 0; q < NUM_TC; q++)
      setup_queue(p, q, 16, 1'b0, 1'b1, SLOPE);
    enable_port(p, 1'b0, 1'b0);
    core_cycles(200);
    progress($sformatf("port %0d: every queue shaped, IDLE_SLOPE %0d, no frame queued", p, SLOPE));
    expect_credits(p, 1'b0, "with no frame queued");

    // A frame on the wire for at least 64 cycles loses far more than its queue gains while it
    // waits behind the three others, so a CREDIT that always reads 0 fails here.
    for (int q = 0; q < NUM_TC; q++)
      queue_frames(p, q, 1, LENGTH, LENGTH);
    wait_port_idle(p, 20000, "one frame per shaped queue");
    progress($sformatf("port %0d: one %0d-octet frame sent on every queue", p, LENGTH));
    expect_credits(p, 1'b1, "just after its frame");

    // Wait out the largest loss, preamble to FCS at the send slope, at IDLE_SLOPE per cycle
    recovery = longint'(LENGTH + 12) * (65536 - SLOPE) / SLOPE;
    core_cycles(int'(recovery) + 100);
    progress($sformatf("port %0d: %0d cycles later, rings empty", p, recovery + 100));
    expect_credits(p, 1'b0, "after the recovery time with the ring empty");
  endtask

  task automatic test_idle_credit();
    fork
      idle_credit(0);
      idle_credit(1);
      idle_credit(2);
      idle_credit(3);
    join
  endtask

  // Test: 64-byte frames split across bursts

  // feed processes still running
  int feeders;

  // Keep every queue of the chosen ports 12 frames deep with 60-octet frames until each port has
  // started the given number, then let them drain. Every frame must leave whole, one every 84
  // cycles, at the read latency given, or at a random one per burst from low to high.
  task automatic split_case(input bit [PORTS - 1:0] ports, input int low, input int high, input int frames,
                            input string what);
    int earlier [PORTS];
    int express_id;
    bit waiting;
    longint limit;
    real interval;
    string latency;
    latency = low == high ? $sformatf("%0d cycles", low) : $sformatf("%0d to %0d cycles", low, high);
    progress($sformatf("%s, read latency %s, %0d frames a port", what, latency, frames));
    set_read_latency(low);
    latency_max = high - 1;
    for (int p = 0; p < PORTS; p++) begin
      starts[p] = 0;
      earlier[p] = underruns_rx[p];
      stop_feed[p] = !ports[p];
    end

    // feed every queue
    feeders = 0;
    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < NUM_TC; q++)
        if (ports[p]) begin
          feeders++;
          fork
            automatic int port = p;
            automatic int queue = q;
            begin
              feed_queue(port, queue, 12, 60, 60, 40);
              feeders--;
            end
          join_none
        end

    // Stop feeding once every port has started its frames
    limit = cycle + 2 * 84 * frames + 5000;
    do begin
      @(posedge core_clk);
      waiting = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (ports[p] && starts[p] < frames)
          waiting = 1'b1;
    end while (waiting && cycle < limit);
    for (int p = 0; p < PORTS; p++)
      stop_feed[p] = 1'b1;
    wait (feeders == 0);
    wait_all_idle(8000, $sformatf("%s at %s", what, latency));

    // spacing, underruns and counters
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        express_id = 4 * p + KIND_EXP;
        interval = mean_interval(p, 8);
        progress($sformatf("port %0d: %0d frames, %0.2f cycles a frame from the 9th on, %0d underruns, first beats %0d to %0d cycles after their handshakes",
                           p, starts[p], interval, underruns_rx[p] - earlier[p], first_beat_min[express_id],
                           first_beat_max[express_id]));
        expect_true(interval <= 84.0, $sformatf("port %0d: %0.2f cycles a frame, more than 84 (%s, read latency %s)",
                                                p, interval, what, latency));
        expect_true(underruns_rx[p] == earlier[p], $sformatf("port %0d: %0d frames underran (%s, read latency %s)",
                                                             p, underruns_rx[p] - earlier[p], what, latency));
        if (low == high)
          expect_true(first_beat_min[express_id] == low,
                      $sformatf("port %0d: the first beat of a burst came %0d cycles after its handshake, the latency set is %0d",
                                p, first_beat_min[express_id], low));
        reg_expect(port_addr(p, R_UNDERRUNS), underruns_rx[p], 32'hFFFF_FFFF, $sformatf("port %0d UNDERRUNS", p));
        expect_counters(p, $sformatf("after %s at %s", what, latency));
      end
  endtask

  // All queues express, arready always 1. CT_THRESHOLD is written with its reset value of 8, below
  // the nine words of a 60-octet frame at byte offsets 5 to 7.
  task automatic test_split_tail();
    int steady [3];
    int line_latencies [4];
    int frames;
    steady = '{16, 64, 100};
    line_latencies = '{64, 100, 128, 138};

    // Start 110 frames a port in each case, so that the ten cases end well inside the watchdog
    frames = 110;
    ar_ready_pct = 100;
    for (int p = 0; p < PORTS; p++)
      four_queues(p, 64, 1'b0);
    reg_expect(port_addr(0, R_CT_THRESHOLD), 32'd8, 32'h3FF, "CT_THRESHOLD at reset");
    enable_port(0, 1'b0, 1'b0, 8);
    split_case(4'b0001, 128, 128, frames, "port 0 alone, frames at byte offsets 0 to 7");
    for (int p = 1; p < PORTS; p++)
      enable_port(p, 1'b0, 1'b0, 8);
    split_case(4'b1111, 128, 128, frames, "four ports, frames at byte offsets 0 to 7");
    foreach (steady[i])
      split_case(4'b1111, steady[i], steady[i], frames, "four ports, frames at byte offsets 0 to 7");
    split_case(4'b1111, 16, 128, frames, "four ports, frames at byte offsets 0 to 7");

    // Split every frame of the top queue as 8 beats and 1 at a 4 KB line
    for (int p = 0; p < PORTS; p++)
      line_words[p][TOP_Q] = 8;
    foreach (line_latencies[i])
      split_case(4'b1111, line_latencies[i], line_latencies[i], frames,
                 $sformatf("four ports, queue %0d at byte offsets 5 to 7 of the eighth word before a 4 KB line", TOP_Q));
    for (int p = 0; p < PORTS; p++)
      line_words[p][TOP_Q] = 0;
  endtask

  // Test: gate-open latency after short closed times

  int short_close_worst;

  // closed entries between the 200 ns window and the last opening, by port
  int closed_count [PORTS];
  longint closed_intervals [PORTS][MAX_ENTRIES];
  logic [7:0] closed_states [PORTS][MAX_ENTRIES];

  function automatic void add_closed(input int p, input longint interval, input logic [7:0] gates);
    closed_intervals[p][closed_count[p]] = interval;
    closed_states[p][closed_count[p]] = gates;
    closed_count[p]++;
  endfunction

  // Run a list of a closed entry, 200 ns with only q open, the port's closed entries and 4,000 ns
  // with only q open, queue one frame in the first entry of its second cycle and measure the
  // latency at the last opening. No frame of 60 octets or more fits the 200 ns window, so the frame
  // waits for the last entry and its close time must move on across the short closed time.
  task automatic closed_run_case(input int p, input int q, input string what);
    longint lead;
    longint closed;
    longint cycle_time;
    longint change;
    longint open_time;
    longint open_cycle;
    int length;
    int earlier;
    int latency;
    closed = 0;
    for (int i = 0; i < closed_count[p]; i++)
      closed += closed_intervals[p][i];

    // Lengthen the first entry where a long run would leave the cycle under 128 ns an entry,
    // which a change refuses.
    lead = 3000;
    if (lead + 200 + closed + 4000 < 128 * (closed_count[p] + 3))
      lead = (128 * (closed_count[p] + 3) - 200 - closed - 4000 + 7) / 8 * 8;
    cycle_time = lead + 200 + closed + 4000;
    build_len[p] = 0;
    add_entry(p, lead, 8'h00);
    add_entry(p, 200, 8'h1 << q);
    for (int i = 0; i < closed_count[p]; i++)
      add_entry(p, closed_intervals[p][i], closed_states[p][i]);
    add_entry(p, 4000, 8'h1 << q);

    // Take the base from the time itself, so that every opening falls on the time's 8 ns grid.
    write_admin(p, build_len[p], now_ns(), cycle_time, 0);
    config_change(p, change);

    // queue the frame
    wait_until_time(change + cycle_time + 200);
    length = random_length(60, 300);
    place_frame(p, q, length);
    commit_queue(p, q);
    earlier = starts[p];

    // measure at the last opening
    open_time = change + cycle_time + lead + 200 + closed;
    wait_until_time(open_time);
    open_cycle = cycle;
    while (starts[p] == earlier && cycle < open_cycle + 2000)
      @(posedge core_clk);
    if (starts[p] == earlier) begin
      fail($sformatf("port %0d queue %0d: no frame after the gate opened behind %s closed", p, q, what));
      return;
    end
    latency = int'(start_cycles[p][earlier] - open_cycle);
    progress($sformatf("port %0d queue %0d: closed %s, gate open at %0d ns, first preamble octet %0d cycles later",
                       p, q, what, open_time, latency));
    if (latency > short_close_worst)
      short_close_worst = latency;
    expect_true(latency <= 9, $sformatf("port %0d queue %0d: gate-open latency %0d cycles after %s closed exceeds 9",
                                        p, q, latency, what));
    expect_true(start_times[p][earlier] >= open_time && start_times[p][earlier] + 8 * (longint'(length) + 12) <= open_time + 4000,
                $sformatf("port %0d queue %0d: the %0d-octet frame started at %0d ns, outside the window from %0d ns",
                          p, q, length, start_times[p][earlier], open_time));
    wait_port_idle(p, 1000, "short closed time");
    expect_true(starts[p] == earlier + 1, $sformatf("port %0d: %0d frames sent for one queued", p, starts[p] - earlier));
  endtask

  task automatic short_close_case(input int p, input int q, input int entries, input longint interval);
    closed_count[p] = 0;
    for (int i = 0; i < entries; i++)
      add_closed(p, interval, 8'h00);
    closed_run_case(p, q, $sformatf("%0d x %0d ns", entries, interval));
  endtask

  // Sweep one closed entry of 8 to 112 ns, then 2, 3 and 4 closed entries of 8 ns, one port at a
  // time, each port with its own queue.
  task automatic test_short_close();
    int p;
    short_close_worst = 0;
    for (int port = 0; port < PORTS; port++)
      gated_port(port, TOP_Q - port, 1'b0);
    for (int n = 1; n <= 14; n++) begin
      p = (n - 1) % PORTS;
      short_close_case(p, TOP_Q - p, 1, 8 * n);
    end
    for (int entries = 2; entries <= 4; entries++) begin
      p = (entries + 1) % PORTS;
      short_close_case(p, TOP_Q - p, entries, 8);
    end
    $display("FIGURE short_close_latency_cycles %0d", short_close_worst);
    expect_true(short_close_worst > 0, "gate-open latency after short closed times was not measured");
  endtask

  // Test: gate-open latency and MAC hold after long runs of short entries

  // A run of 8 ns entries with runs of 0 and 4 ns entries mixed in. Every ten entries take 40 ns,
  // so a run of whole patterns ends on the time's 8 ns grid.
  function automatic longint mixed_interval(input int i);
    case (i % 10)
      1, 2, 7: return 0;
      4, 5, 8, 9: return 4;
      default: return 8;
    endcase
  endfunction

  // The interface specification, section MAC hold, lets a preemptable frame start up to 3 cycles
  // after the registered time reaches a SetAndHoldMAC entry's start, which is 6 cycles after the
  // time at the pins does, also after any number of entries of 8 ns. An express window 142 cycles
  // (1,136 ns) after the entry's start then has its first frame leave 4 cycles after the
  // registered time reaches the window, 7 after the time at the pins.
  localparam longint HOLD_LEAD_NS = 1136;
  localparam int HOLD_LATEST_CYCLES = 6;
  localparam int WINDOW_FIRST_CYCLES = 7;

  // preemptable frames that no hold can cut
  localparam int UNCUT_OCTETS = 119;

  // from the opening of the preemptable queue to the hold entry
  localparam longint HOLD_REACH_NS = 720;
  localparam int HOLD_TRIALS = 16;

  int hold_start_latest;
  int hold_window_worst;

  // A list of 4,000 ns closed, a long entry and a run of 8 ns entries with only the preemptable
  // queue open, a SetAndHoldMAC entry of the lead, a window that also opens q and a SetAndReleaseMAC
  // entry. Every second short entry also opens the queue other. In trial j a frame of 60 + j
  // octets opens the port and a 119-octet frame follows it at once, due about j cycles after the
  // time at the pins reaches the hold entry, so that the trials sweep the instant at which the
  // hold takes effect. Each trial also queues one 60-octet express frame for the window.
  task automatic hold_case(input int p, input int q, input int preemptable, input int other, input int entries);
    logic [7:0] open_gates;
    longint cycle_time;
    longint change;
    longint start;
    longint hold_cycle;
    longint window_cycle;
    longint release_cycle;
    longint first_start;
    longint second_start;
    longint express_start;
    int earlier;
    int found;
    int started;
    int held;
    int due;
    int offset;
    int latency;
    string outcome;
    open_gates = 8'h1 << preemptable;
    build_len[p] = 0;
    add_entry(p, 4000, 8'h00);
    add_entry(p, HOLD_REACH_NS - 8 * entries, open_gates);
    for (int i = 0; i < entries; i++)
      add_entry(p, 8, i % 2 == 1 ? open_gates | (8'h1 << other) : open_gates);
    set_admin_entry(p, build_len[p], HOLD_LEAD_NS, open_gates, OP_SET_HOLD);
    build_len[p]++;
    add_entry(p, 1200, open_gates | (8'h1 << q));
    set_admin_entry(p, build_len[p], 2000, open_gates, OP_SET_RELEASE);
    build_len[p]++;
    cycle_time = 4000 + HOLD_REACH_NS + HOLD_LEAD_NS + 1200 + 2000;
    progress($sformatf("port %0d: preemptable queue %0d, SetAndHoldMAC behind %0d x 8 ns, express queue %0d open %0d ns later",
                       p, preemptable, entries, q, HOLD_LEAD_NS));
    write_admin(p, build_len[p], now_ns(), cycle_time, 0);
    config_change(p, change);
    started = 0;
    held = 0;
    for (int j = 0; j < HOLD_TRIALS; j++) begin
      start = change + (j + 1) * cycle_time;

      // queue the frames
      wait_until_time(start + 200);
      earlier = starts[p];
      place_frame(p, preemptable, 60 + j);
      place_frame(p, preemptable, UNCUT_OCTETS);
      commit_queue(p, preemptable);
      place_frame(p, q, 60);
      commit_queue(p, q);

      // mark the hold, window and release entries
      wait_until_time(start + 4000 + HOLD_REACH_NS);
      hold_cycle = cycle;
      wait_until_time(start + 4000 + HOLD_REACH_NS + HOLD_LEAD_NS);
      window_cycle = cycle;
      wait_until_time(start + 4000 + HOLD_REACH_NS + HOLD_LEAD_NS + 1200);
      release_cycle = cycle;
      wait_port_idle(p, 2000, "frames around a hold entry");

      // sort the starts
      first_start = -1;
      second_start = -1;
      express_start = -1;
      found = 0;
      for (int i = earlier; i < starts[p] && i < MAX_STARTS; i++) begin
        if (start_queue[p][i] == q) begin
          express_start = start_cycles[p][i];
        end else begin
          if (found == 0)
            first_start = start_cycles[p][i];
          else
            second_start = start_cycles[p][i];
          found++;
        end
      end
      expect_true(starts[p] == earlier + 3, $sformatf("port %0d: %0d frames sent for three queued around a hold entry", p,
                                                      starts[p] - earlier));
      if (first_start < 0 || second_start < 0 || express_start < 0) begin
        progress($sformatf("port %0d: behind %0d x 8 ns, %0d of 2 preemptable frames and %0d of 1 express frame started in trial %0d",
                           p, entries, found, int'(express_start >= 0), j));
        fail($sformatf("port %0d: a frame of the hold trial behind %0d x 8 ns is missing", p, entries));
        continue;
      end

      // check the hold and the window
      due = int'(first_start + 8 + 60 + j + 4 + IPG_CYCLES - hold_cycle);
      offset = int'(second_start - hold_cycle);
      latency = int'(express_start - window_cycle);
      if (second_start < window_cycle) begin
        started++;
        if (offset > hold_start_latest)
          hold_start_latest = offset;
        outcome = $sformatf("started at %0d", offset);
        expect_true(offset <= HOLD_LATEST_CYCLES,
                    $sformatf("port %0d: a preemptable frame started %0d cycles after the time reached the SetAndHoldMAC entry behind %0d x 8 ns, more than %0d",
                              p, offset, entries, HOLD_LATEST_CYCLES));
      end else begin
        held++;
        outcome = "was held";
        expect_true(second_start >= release_cycle,
                    $sformatf("port %0d: a held preemptable frame started %0d cycles before the release", p,
                              release_cycle - second_start));
      end
      if (latency > hold_window_worst)
        hold_window_worst = latency;
      progress($sformatf("port %0d: behind %0d x 8 ns, the %0d-octet preemptable frame due %0d cycles after the hold entry %s, the express frame %0d cycles after its window",
                         p, entries, UNCUT_OCTETS, due, outcome, latency));
      expect_true(latency <= WINDOW_FIRST_CYCLES,
                  $sformatf("port %0d: the express frame of the window %0d ns after a SetAndHoldMAC entry behind %0d x 8 ns left %0d cycles after the gate opened, more than %0d",
                            p, HOLD_LEAD_NS, entries, latency, WINDOW_FIRST_CYCLES));
    end
    progress($sformatf("port %0d: behind %0d x 8 ns, %0d preemptable frames started before the hold and %0d held", p, entries,
                       started, held));

    // Check that the sweep spans the instant at which the hold takes effect.
    expect_true(started > 0 && held > 0,
                $sformatf("port %0d: behind %0d x 8 ns, %0d trials started and %0d held, so the sweep misses the hold's instant",
                          p, entries, started, held));
  endtask

  // One port with its own express queue: the latency after runs of 5 to 60 entries of 8 ns and of
  // entries that open another queue in turn, then the hold after two runs.
  task automatic short_run_port(input int p, input int first_hold, input int second_hold);
    int q;
    int partner;
    int other;
    int runs [5];
    q = TOP_Q - p;
    runs = '{5, 6, 8, 24, 60};

    // Take the queue that shares q's wide regions as gated_port gives them, and a third queue.
    partner = (q == 0 || q == TOP_Q) ? TOP_Q - q : (q == 1 ? 2 : 1);
    other = 0;
    while (other == q || other == partner)
      other++;
    foreach (runs[i])
      short_close_case(p, q, runs[i], 8);

    // alternating run
    closed_count[p] = 0;
    for (int i = 0; i < 12; i++)
      add_closed(p, 8, i % 2 == 1 ? 8'h1 << other : 8'h00);
    closed_run_case(p, q, $sformatf("12 x 8 ns (gates 0x00 and 0x%h in turn)", 8'h1 << other));

    // hold with a preemptable queue
    disable_port(p);
    setup_queue(p, partner, 16, 1'b1, 1'b0);
    enable_port(p, 1'b1, 1'b1);
    hold_case(p, q, partner, other, first_hold);
    hold_case(p, q, partner, other, second_hold);
  endtask

  // All four ports at once, each with its own queue. The hold runs include four entries, which
  // release 1.3 held within the same figures.
  task automatic test_short_run();
    short_close_worst = 0;
    hold_start_latest = 0;
    hold_window_worst = 0;
    for (int port = 0; port < PORTS; port++)
      gated_port(port, TOP_Q - port, 1'b0);
    fork
      short_run_port(0, 4, 24);
      short_run_port(1, 5, 60);
      short_run_port(2, 6, 12);
      short_run_port(3, 8, 16);
    join
    $display("FIGURE short_run_latency_cycles %0d", short_close_worst);
    $display("FIGURE short_run_hold_start_cycles %0d", hold_start_latest);
    $display("FIGURE short_run_hold_window_cycles %0d", hold_window_worst);
    expect_true(short_close_worst > 0 && hold_window_worst > 0, "gate-open latency after short entries was not measured");
  endtask

  // Test: gate-open latency after a run of entries of 0, 4 and 8 ns

  // All four ports at once, each with its own queue and the pattern turned by three entries a
  // port. The tracker reads one entry per cycle, so entries shorter than a cycle put it behind:
  // this run is a listed miss (signoff/pending, tx_port.gate_open.sub_cycle) and not in the
  // sign-off's list.
  task automatic short_mixed_port(input int p);
    closed_count[p] = 0;
    for (int i = 0; i < 20; i++)
      add_closed(p, mixed_interval(i + 3 * p), 8'h00);
    closed_run_case(p, TOP_Q - p, "20 entries of 0, 4 and 8 ns");
  endtask

  task automatic test_short_mixed();
    short_close_worst = 0;
    for (int port = 0; port < PORTS; port++)
      gated_port(port, TOP_Q - port, 1'b0);
    fork
      short_mixed_port(0);
      short_mixed_port(1);
      short_mixed_port(2);
      short_mixed_port(3);
    join
    $display("FIGURE short_mixed_latency_cycles %0d", short_close_worst);
    expect_true(short_close_worst > 0, "gate-open latency after mixed short entries was not measured");
  endtask

  // Test: long cut-through frames in a loaded buffer

  // Keep express queues 0 to 2 of port 0 twelve 60-octet frames deep while six long frames of the
  // top queue start 1 to 4 words before a 4 KB line. Every long frame must leave whole.
  task automatic loaded_case(input int threshold, input int latency);
    int p;
    int failed;
    int earlier;
    longint octets;
    longint short_octets;
    longint limit;
    p = 0;
    progress($sformatf("port %0d: CT_THRESHOLD %0d, read latency %0d cycles, six long frames of the top queue beside three loaded queues",
                       p, threshold, latency));
    if (port_en_ref[p])
      disable_port(p);
    four_queues(p, 64, 1'b0);
    set_read_latency(latency);
    enable_port(p, 1'b0, 1'b0, threshold);
    stop_feed[p] = 1'b0;
    failed = 0;
    fork
      feed_queue(p, 0, 12, 60, 60, 8);
      feed_queue(p, 1, 12, 60, 60, 8);
      feed_queue(p, 2, 12, 60, 60, 8);
      begin
        core_cycles(3000);
        for (int f = 0; f < 6; f++) begin
          earlier = underruns_rx[p];
          octets = data_octets_rx[p][TOP_Q];
          short_octets = underrun_octets[p][TOP_Q];
          void'(place_before_line(p, TOP_Q, line_frame_words[f], line_frame_offsets[f], line_frame_lengths[f]));
          commit_queue(p, TOP_Q);
          limit = cycle + 8000;
          while (rx_seq[p][TOP_Q] < prod_seq[p][TOP_Q] && cycle < limit)
            @(posedge core_clk);
          if (underruns_rx[p] != earlier || data_octets_rx[p][TOP_Q] - octets != line_frame_lengths[f]) begin
            failed++;
            fail($sformatf("port %0d: a %0d-octet frame %0d words before a 4 KB line underran after %0d data octets at CT_THRESHOLD %0d and %0d cycles of read latency",
                           p, line_frame_lengths[f], line_frame_words[f], underrun_octets[p][TOP_Q] - short_octets, threshold,
                           latency));
          end
          core_cycles(300);
        end
        stop_feed[p] = 1'b1;
      end
    join
    wait_port_idle(p, 20000, "long frames in a loaded buffer");
    progress($sformatf("port %0d: %0d of 6 long frames underran, %0d frames sent", p, failed, starts[p]));
    reg_expect(port_addr(p, R_UNDERRUNS), underruns_rx[p], 32'hFFFF_FFFF, $sformatf("port %0d UNDERRUNS", p));
    expect_counters(p, "after the long frames in a loaded buffer");
  endtask

  // CT_THRESHOLD 24 at 128 cycles and 48 at 156 cycles
  task automatic test_loaded_cut();
    ar_ready_pct = 100;
    loaded_case(24, 128);
    loaded_case(48, 156);
  endtask

  // Test: long cut-through frames beside loaded queues at the reset threshold

  int start_senders;
  int start_frames_sent;
  int start_underruns;
  int start_port_underruns [PORTS];

  // Send frames of the top queue one at a time, each 200 to 800 cycles after the one before it
  // has left. The first is 303 octets at byte offset 6 and the third 1,262 octets at offset 4.
  // Every second one is 97 to 200 octets, just over 12 words, and the others are 97 to 1,518
  // octets. Each must leave whole.
  task automatic start_frames(input int p, input int count, input string setting);
    int length;
    int offset;
    int words;
    int earlier;
    int frames;
    longint octets;
    longint short_octets;
    longint limit;
    for (int f = 0; f < count; f++) begin
      core_cycles(200 + $urandom_range(600));
      if (f == 0) begin
        length = 303;
        offset = 6;
      end else if (f == 2) begin
        length = 1262;
        offset = 4;
      end else begin
        length = f % 2 ? random_length(97, 200) : random_length(97, 1518);
        offset = $urandom_range(7);
      end
      words = (offset + length + 7) / 8;
      earlier = underruns_rx[p];
      frames = frames_rx[p][TOP_Q];
      octets = data_octets_rx[p][TOP_Q];
      short_octets = underrun_octets[p][TOP_Q];
      place_frame(p, TOP_Q, length, offset);
      commit_queue(p, TOP_Q);
      limit = cycle + 8000;
      while (rx_seq[p][TOP_Q] < prod_seq[p][TOP_Q] && cycle < limit)
        @(posedge core_clk);
      start_frames_sent++;
      if (rx_seq[p][TOP_Q] < prod_seq[p][TOP_Q]) begin
        fail($sformatf("port %0d: a %0d-octet frame at byte offset %0d not sent within 8000 cycles (%s)", p, length, offset,
                       setting));
        return;
      end
      if (underruns_rx[p] != earlier || frames_rx[p][TOP_Q] != frames + 1 || data_octets_rx[p][TOP_Q] - octets != length) begin
        start_port_underruns[p]++;
        start_underruns++;
        progress($sformatf("UNDERRUN port %0d: a %0d-octet frame at byte offset %0d (%0d words) ended with tx_er after %0d data octets (%s)",
                           p, length, offset, words, underrun_octets[p][TOP_Q] - short_octets, setting));
      end
    end
  endtask

  // Keep queues 0 to 2 of every port twelve 60-octet frames deep and, at each steady read latency
  // in turn, send count frames of the top queue on every port beside them.
  task automatic loaded_start_case(input int threshold, input bit preempt, input int latencies [$], input int count);
    int earlier [PORTS];
    int latency_underruns [PORTS];
    int data_id;
    string kind;
    string setting;
    kind = preempt ? "preemptable" : "express";

    // set every port up again
    for (int p = 0; p < PORTS; p++)
      if (port_en_ref[p])
        disable_port(p);
    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < NUM_TC; q++)
        setup_queue(p, q, 64, preempt, 1'b0);
    set_read_latency(latencies[0]);
    for (int p = 0; p < PORTS; p++) begin
      enable_port(p, preempt, 1'b0, threshold);
      reg_expect(port_addr(p, R_CT_THRESHOLD), threshold, 32'h3FF, $sformatf("port %0d CT_THRESHOLD", p));
      earlier[p] = underruns_rx[p];
      stop_feed[p] = 1'b0;
    end

    // feed queues 0 to 2
    feeders = 0;
    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < TOP_Q; q++) begin
        feeders++;
        fork
          automatic int port = p;
          automatic int queue = q;
          begin
            feed_queue(port, queue, 12, 60, 60, 8);
            feeders--;
          end
        join_none
      end
    core_cycles(1000);

    foreach (latencies[i]) begin
      setting = $sformatf("CT_THRESHOLD %0d, read latency %0d cycles, %s queues", threshold, latencies[i], kind);
      progress($sformatf("four ports, %s, %0d frames of the top queue a port beside three loaded queues", setting, count));

      // Clear the first-beat figures again once the bursts of the latency before have returned
      set_read_latency(latencies[i]);
      core_cycles(300);
      set_read_latency(latencies[i]);
      for (int p = 0; p < PORTS; p++) begin
        latency_underruns[p] = underruns_rx[p];
        start_port_underruns[p] = 0;
      end

      // top queues
      start_senders = 0;
      for (int p = 0; p < PORTS; p++) begin
        start_senders++;
        fork
          automatic int port = p;
          begin
            start_frames(port, count, setting);
            start_senders--;
          end
        join_none
      end
      wait (start_senders == 0);

      // underruns and read latency
      for (int p = 0; p < PORTS; p++) begin
        data_id = 4 * p + (preempt ? KIND_PRE : KIND_EXP);
        progress($sformatf("port %0d: %0d of %0d frames of the top queue underran, first beats %0d to %0d cycles after their handshakes",
                           p, start_port_underruns[p], count, first_beat_min[data_id], first_beat_max[data_id]));
        expect_true(underruns_rx[p] == latency_underruns[p],
                    $sformatf("port %0d: %0d frames underran (%s)", p, underruns_rx[p] - latency_underruns[p], setting));
        expect_true(first_beat_min[data_id] == latencies[i],
                    $sformatf("port %0d: the first beat of a burst came %0d cycles after its handshake, the latency set is %0d",
                              p, first_beat_min[data_id], latencies[i]));
      end
    end

    // drain
    for (int p = 0; p < PORTS; p++)
      stop_feed[p] = 1'b1;
    wait (feeders == 0);
    wait_all_idle(8000, $sformatf("CT_THRESHOLD %0d, %s queues", threshold, kind));

    // counters
    for (int p = 0; p < PORTS; p++) begin
      progress($sformatf("port %0d: %0d underruns at CT_THRESHOLD %0d with %s queues", p, underruns_rx[p] - earlier[p], threshold,
                         kind));
      reg_expect(port_addr(p, R_UNDERRUNS), underruns_rx[p], 32'hFFFF_FFFF, $sformatf("port %0d UNDERRUNS", p));
      expect_counters(p, $sformatf("after CT_THRESHOLD %0d with %s queues", threshold, kind));
    end
  endtask

  // All four ports, arready always 1. CT_THRESHOLD at its reset value of 8 at steady latencies up to
  // the 138 cycles that the design tolerates, then with every queue preemptable at 138 cycles,
  // then CT_THRESHOLD 24 at 116 cycles.
  task automatic test_loaded_start();
    start_frames_sent = 0;
    start_underruns = 0;
    ar_ready_pct = 100;
    for (int p = 0; p < PORTS; p++)
      reg_expect(port_addr(p, R_CT_THRESHOLD), 32'd8, 32'h3FF, $sformatf("port %0d CT_THRESHOLD at reset", p));
    loaded_start_case(8, 1'b0, '{64, 90, 100, 116, 128, 138}, 8);
    loaded_start_case(8, 1'b1, '{138}, 8);
    loaded_start_case(24, 1'b0, '{116}, 8);
    $display("FIGURE loaded_start_long_frames %0d", start_frames_sent);
    $display("FIGURE loaded_start_underruns %0d", start_underruns);
    for (int p = 0; p < PORTS; p++)
      expect_status_bits(p, 32'h0, 32'h1, "UNDERRUN after the long frames beside loaded queues");
  endtask

  // Main sequence

  initial begin
    cycle = 0;
    error_count = 0;
    check_count = 0;
    checks_on = 1'b0;
    random_inputs = 1'b0;
    drift_sign = 0;
    drift_count = 0;
    step_request = 0;
    step_count = 0;
    time_rate = 8;
    release_watch = 1'b0;
    release_edges = 0;
    releases_seen = 0;
    last_step_cycle = -100000;
    time_load = 1'b0;
    cfg_lock = 1'b0;
    cfg_ticket_next = 0;
    cfg_ticket_serving = 0;
    cfg_now = 1'b0;
    cfg_count = 0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 14'd0;
    cfg_wdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 19'd0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = 64'd0;
    axi_rid = 4'd0;
    axi_rresp = 2'd0;
    axi_rlast = 1'b0;
    latency_min = 16;
    latency_max = 40;
    ar_ready_pct = 85;
    r_gap_pct = 0;
    interleave = 1'b1;
    ar_count = 0;
    channel_owner = -1;
    exact_releases = 0;
    last_core_edge = 0.0;
    longest_burst = 0;
    for (int p = 0; p < PORTS; p++) begin
      hold_express[p] = 1'b0;
      hold_desc[p] = 1'b0;
      first_express[p] = 1'b0;
      data_requests[p] = 0;
      threshold_words[p] = 0;
      stall_at_threshold[p] = 1'b0;
      data_next[p] = port_base(p) + 64'h1_0000_0000 + 64'h1000 * longint'($urandom_range(15));
      octets_total[p] = 0;
      for (int q = 0; q < NUM_TC; q++) begin
        word_frame[p][q] = -1;
        frame_words[p][q] = 0;
      end
    end
    for (int id = 0; id < IDS; id++) begin
      most_inflight[id] = 0;
      chained_bursts[id] = 0;
      first_beat_min[id] = 1 << 30;
      first_beat_max[id] = 0;
    end
    burst_ended = 1'b0;
    beat_count = 0;
    interleave_count = 0;
    since_core_reset = 0;
    core_reset_edges = 0;
    monitor_reset_edges = 0;
    clear_bench_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "counters";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_port=%d", trace_port))
      trace_port = -1;
    void'($urandom(seed));

    // Start the limits run 100 us before the time reference moves from 2^34 to 2^35.
    if (test_name == "lookahead_limits")
      time_ns = MOVE - 100000;
    else
      time_ns = 64'h0000_0000_FFFF_C000 + 64'($urandom_range(4095));
    $display("tsn_tx_more_tb: test %s, seed %0d, %0d traffic classes", test_name, seed, NUM_TC);

    #(1.0);
    checks_on = 1'b1;
    apply_resets(200.0, 80.0);
    core_cycles(20);
    progress("start");
    case (test_name)
      "counters": test_counters();
      "queue_regs": test_queue_regs();
      "lookahead_short": test_lookahead_short();
      "lookahead_change": test_lookahead_change();
      "lookahead_step": test_lookahead_step();
      "lookahead_limits": test_lookahead_limits();
      "region_sizes": test_region_sizes();
      "region_wrap": test_region_wrap();
      "cut_through": test_cut_through();
      "bounds": test_bounds();
      "back_to_back": test_back_to_back();
      "line_rate": test_line_rate();
      "preempt_enable": test_preempt_enable();
      "page_latency": test_page_latency();
      "cut_window": test_cut_window();
      "step_forward": test_step_forward();
      "zero_list": test_zero_list();
      "idle_credit": test_idle_credit();
      "split_tail": test_split_tail();
      "short_close": test_short_close();
      "short_run": test_short_run();
      "short_mixed": test_short_mixed();
      "loaded_cut": test_loaded_cut();
      "loaded_start": test_loaded_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(50);
    finish_run();
  end

endmodule
