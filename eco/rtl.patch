--- a/rtl/ime.sv
+++ b/rtl/ime.sv
@@ -60,7 +60,7 @@
   logic          command_release;
   logic [3:0]    command_restart;
   logic          command_busy;
-  logic [57:0]   status_copy;
+  logic [73:0]   status_copy;
   logic          copy_request;
   logic          copy_busy;
   logic          pending;
@@ -69,7 +69,7 @@
   logic          cmd_release;
   logic [3:0]    cmd_restart;
   logic          cmd_done;
-  logic [63:0]   status;
+  logic [79:0]   status;
 
   // buffer state
   logic [3:0]    buffer_state;
@@ -84,6 +84,7 @@
   logic [15:0]   discard_count;
   logic [15:0]   drop_count;
   logic [15:0]   error_count;
+  logic [15:0]   clamp_count;
   logic          beats_busy;
   logic          snapshots_busy;
   logic          discard;
@@ -217,7 +218,7 @@
     .status_copy    (status_copy)
   );
 
-  assign status = {error_count, discard_count, drop_count, 6'd0, set_burst, set_carrier, buffer_state};
+  assign status = {clamp_count, error_count, discard_count, drop_count, 6'd0, set_burst, set_carrier, buffer_state};
 
   ime_cdc u_cdc (
     .test_en        (scan_en),
@@ -466,7 +467,8 @@
     .snapshot_value(snapshot_value),
     .snapshot_tag  (snapshot_tag),
     .snapshot_pop  (snapshot_pop),
-    .busy          (accum_busy)
+    .busy          (accum_busy),
+    .clamp_count   (clamp_count)
   );
 
   assign credit_return = snapshot_pop;
--- a/rtl/ime_accum.sv
+++ b/rtl/ime_accum.sv
@@ -34,7 +34,10 @@
   output logic [11:0]         snapshot_tag,
   input  logic                snapshot_pop,
 
-  output logic                busy
+  output logic                busy,
+
+  // beats whose add clamped, to the status word
+  output logic [15:0]         clamp_count
 );
 
   typedef struct packed {
@@ -76,6 +79,8 @@
   logic signed [35:0]  operand [4];
   logic signed [36:0]  total [4];
   logic signed [35:0]  saturated [4];
+  logic [3:0]          clamp;
+  logic                clamp_seen;
   logic [3:0]          open_sets;
   logic [3:0]          open_after;
   logic [3:0]          set_subband [4];
@@ -99,8 +104,8 @@
   logic                fifo_push;
   logic                fifo_pop;
 
-  // Gate the unit on slots, flushes, discards and pops
-  assign clock_enable = rst || slot_valid || valid_c3 || valid_c4 || valid_c5 || sum_valid || (|flush_pending) || discard || snapshot_pop;
+  // Gate the unit on slots, flushes, discards, pops and a clamp not yet counted
+  assign clock_enable = rst || slot_valid || valid_c3 || valid_c4 || valid_c5 || sum_valid || (|flush_pending) || discard || snapshot_pop || clamp_seen;
 
   ime_clock_gate u_clock_gate (
     .clk    (clk),
@@ -193,8 +198,10 @@
 
     assign total[element] = 37'(operand[element]) + 37'(sum_value[element]);
 
+    assign clamp[element] = total[element][36] != total[element][35];
+
     always_comb begin
-      if (total[element][36] != total[element][35])
+      if (clamp[element])
         saturated[element] = total[element][36] ? {1'b1, 35'd0} : {1'b0, {35{1'b1}}};
       else
         saturated[element] = total[element][35:0];
@@ -208,6 +215,23 @@
     end
   end
 
+  // Count the beats whose add clamped
+  // The clamp leaves the loop through one flip-flop, so that the loop gains a load and no logic in series.
+  // A beat counts once, whichever accumulators clamped and at either bound, and the count holds at its top.
+  always_ff @(posedge unit_clock) begin
+    if (rst)
+      clamp_seen <= 1'b0;
+    else
+      clamp_seen <= sum_valid && (|sum_write) && (|clamp);
+  end
+
+  always_ff @(posedge unit_clock) begin
+    if (rst)
+      clamp_count <= '0;
+    else if (clamp_seen && clamp_count != 16'hFFFF)
+      clamp_count <= clamp_count + 16'd1;
+  end
+
   // Close the old set before the add, then every open set after an end of burst
   assign open_after = open_sets | sum_write;
 
--- a/rtl/ime_cdc.sv
+++ b/rtl/ime_cdc.sv
@@ -16,7 +16,7 @@
   input  logic          cmd_done,
   // Bits 15:10 of status are reserved zeros
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [63:0]   status,
+  input  logic [79:0]   status,
   /* verilator lint_on UNUSEDSIGNAL */
 
   // configuration side
@@ -30,7 +30,7 @@
   input  logic          command_release,
   input  logic [3:0]    command_restart,
   output logic          command_busy,
-  output logic [57:0]   status_copy
+  output logic [73:0]   status_copy
 );
 
   // compute side state
@@ -52,7 +52,7 @@
   logic        status_ack_seen;
   logic        status_load;
   logic        status_clock;
-  logic [57:0] status_hold;
+  logic [73:0] status_hold;
 
   // configuration side state
   logic        copy_request_seen;
@@ -257,7 +257,7 @@
   // Hold status without the reserved bits
   always_ff @(posedge status_clock) begin
     if (status_load)
-      status_hold <= {status[63:16], status[9:0]};
+      status_hold <= {status[79:16], status[9:0]};
   end
 
   // Receive status on the configuration side
--- a/rtl/ime_regs.sv
+++ b/rtl/ime_regs.sv
@@ -29,7 +29,7 @@
   input  logic          command_busy,
 
   // status copies
-  input  logic [57:0]   status_copy
+  input  logic [73:0]   status_copy
 );
 
   localparam logic [31:0] IDENTITY = 32'h494D4501;
@@ -114,7 +114,7 @@
         10'h000: read_value = IDENTITY;
         10'h001: read_value = {20'd0, config_pending, status_copy[9:4], command_busy, status_copy[3:0]};
         10'h002: read_value = status_copy[41:10];
-        10'h003: read_value = {16'd0, status_copy[57:42]};
+        10'h003: read_value = status_copy[73:42];
         default: read_value = '0;
       endcase
     end
