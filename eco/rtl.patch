--- a/rtl/mac_merge.sv
+++ b/rtl/mac_merge.sv
@@ -228,7 +228,7 @@
   // Permit preemption as one AND term, so that a further condition can join it
   assign fragment_long = fragment_wrapped | (fragment_octets >= 6'(MIN_FRAG_OCTETS));
   assign rest_long = (rest >= OCTET_W'(MIN_REST_OCTETS));
-  assign preempt_permit = in_data & active_pre & fragment_long & rest_long;
+  assign preempt_permit = in_data & active_pre & fragment_long & rest_long & (fragment_octets[2:0] == 3'd0);
 
   // Header octets
   always_comb begin
--- a/rtl/port_csr.sv
+++ b/rtl/port_csr.sv
@@ -118,7 +118,7 @@
   logic [31:0]                    read_data;
   logic                           queue_pick;
   logic [31:0]                    status_word;
-  logic [2:0]                     sticky_set;
+  logic [3:0]                     sticky_set;
   logic                           access;
   logic                           write;
   logic                           port_write;
@@ -131,7 +131,7 @@
 
   // port registers
   logic [2:0]                     port_ctrl;
-  logic [2:0]                     sticky;
+  logic [3:0]                     sticky;
   logic [31:0]                    fragments_tx;
   logic [31:0]                    holds;
   logic [31:0]                    underruns;
@@ -239,6 +239,7 @@
     status_word[S_UNDERRUN] = sticky[S_UNDERRUN];
     status_word[S_RD_ERROR] = sticky[S_RD_ERROR];
     status_word[S_CFG_ERROR] = sticky[S_CFG_ERROR];
+    status_word[S_GATE_OVERRUN] = sticky[S_GATE_OVERRUN];
     status_word[S_CONFIG_PENDING] = config_pending;
     status_word[S_LIST_COPY] = list_copy;
     status_word[S_MAC_HOLD] = mac_hold;
@@ -497,13 +498,14 @@
 
   // Sticky status
 
-  // Reserved bits [7:3] of PORT_STATUS sit beside these flags, so a later
+  // Reserved bits [7:4] of PORT_STATUS sit beside these flags, so a later
   // flag can be added the same way.
   always_comb begin
     sticky_set = '0;
     sticky_set[S_UNDERRUN] = underrun_seen;
     sticky_set[S_RD_ERROR] = rd_error_seen;
     sticky_set[S_CFG_ERROR] = cfg_error_seen;
+    sticky_set[S_GATE_OVERRUN] = octet_seen && !oper_gate_states[octet_queue];
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -512,7 +514,7 @@
     end else begin
       // clear on a write of 1, set ahead of the clear
       if (port_write && addr_q == R_PORT_STATUS) begin
-        sticky <= (sticky & ~wdata_q[2:0]) | sticky_set;
+        sticky <= (sticky & ~wdata_q[3:0]) | sticky_set;
       end else begin
         sticky <= sticky | sticky_set;
       end
--- a/rtl/tsn_pkg.sv
+++ b/rtl/tsn_pkg.sv
@@ -92,6 +92,7 @@
   localparam int S_UNDERRUN = 0;
   localparam int S_RD_ERROR = 1;
   localparam int S_CFG_ERROR = 2;
+  localparam int S_GATE_OVERRUN = 3;
   localparam int S_CONFIG_PENDING = 8;
   localparam int S_LIST_COPY = 9;
   localparam int S_MAC_HOLD = 10;
