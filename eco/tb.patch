--- a/tb/ime_tb.sv
+++ b/tb/ime_tb.sv
@@ -112,6 +112,8 @@
   logic [135:0] re_mem [0:MAX_RE-1];
   logic [31:0] expect_mem [0:MAX_RECORDS-1];
   logic [31:0] status_mem [0:1];
+  logic [31:0] clamp_mem [0:MAX_RE];
+  bit clamp_table = 1'b0;
   int cfg_total = 0;
   int ce_total = 0;
   int re_total = 0;
@@ -136,6 +138,8 @@
   longint cycle = 0;
   int errors = 0;
   int idle_cycles = 0;
+  longint last_input_cycle = 0;
+  real last_input_ns = 0.0;
   bit checks_on = 1'b0;
   bit idle_stretch = 1'b0;
   real last_cfg_edge_ns = 0.0;
@@ -202,6 +206,8 @@
   localparam int EVENT_READ = 3;
   localparam int SETTLE_CYCLES = 64;
   localparam int POLL_LIMIT = 200;
+  localparam int IDLE_READ_CYCLES = 100;
+  localparam int COUNT_AGE_CYCLES = 20;
   logic [191:0] event_mem [0:MAX_EVENTS-1];
   int event_total = 0;
   bit rpt_hold = 1'b0;
@@ -569,6 +575,14 @@
     cfg_ack_seen_before <= cfg_ack_seen;
   end
 
+  // Note the last beat or estimate write taken, from which the counts' age is reckoned
+  always @(posedge clk) begin
+    if (((re_valid && re_ready) || (ce_valid && ce_ready)) && !junk_inputs) begin
+      last_input_cycle <= cycle;
+      last_input_ns = $realtime;
+    end
+  end
+
   // watchdog
   always @(posedge clk) begin
     if ((re_valid && re_ready) || (ce_valid && ce_ready) || (rpt_valid && rpt_ready) || cfg_req) begin
@@ -741,6 +755,10 @@
       $finish;
     end
     $readmemh(path, status_mem);
+    clamp_table = case_file("clamps.mem", path);
+    if (clamp_table) begin
+      $readmemh(path, clamp_mem, 0, re_total);
+    end
     $display("case %s: %0d register writes, %0d estimate writes, %0d beats, %0d records", case_dir, cfg_total,
              ce_total, re_total, expect_total);
 
@@ -886,12 +904,56 @@
   endtask
 
   // Read DROPS and ERRORS once the status copy has caught up and compare them.
-  task automatic check_status(logic [31:0] extra_drops);
+  task automatic check_status(logic [31:0] extra_drops, logic [31:0] extra_errors = 32'h0);
     repeat (64) @(posedge cfg_clk);
     cfg_expect(ADDR_DROPS, status_mem[0] + extra_drops, 32'hffff_ffff, "DROPS after the case");
-    cfg_expect(ADDR_ERRORS, status_mem[1], 32'hffff_ffff, "ERRORS after the case");
+    cfg_expect(ADDR_ERRORS, status_mem[1] + extra_errors, 32'hffff_ffff, "ERRORS after the case");
+  endtask
+
+  // Wait until COUNT_AGE_CYCLES cfg_clk cycles have passed since the last beat or write was taken
+  task automatic wait_count_age();
+    while ($realtime - last_input_ns < real'(COUNT_AGE_CYCLES) * cfg_period_ns)
+      @(posedge cfg_clk);
   endtask
 
+  // Read ERRORS once after the counts' age has passed, and compare the whole word
+  task automatic expect_errors(logic [31:0] expected, string what);
+    logic [31:0] value;
+    wait_count_age();
+    cfg_access(1'b0, ADDR_ERRORS, 32'h0, value);
+    if (value !== expected) begin
+      fail($sformatf("%s: ERRORS reads %08h, expected %08h", what, value, expected));
+    end else begin
+      $display("  %s: ERRORS reads %08h", what, value);
+    end
+  endtask
+
+  // Read ERRORS in the first cfg_clk cycle after a reset. The copy there may or may not have caught up, so the read
+  // gives one of two words, or with between set a clamp count between theirs.
+  task automatic first_errors(logic [31:0] low, logic [31:0] high, bit between, string what);
+    logic [31:0] value;
+    bit known;
+    cfg_access(1'b0, ADDR_ERRORS, 32'h0, value, 1'b1);
+    known = value == low || value == high;
+    if (between && value[15:0] == low[15:0] && value[31:16] >= low[31:16] && value[31:16] <= high[31:16]) begin
+      known = 1'b1;
+    end
+    if (!known) begin
+      fail($sformatf("%s: ERRORS reads %08h, expected %08h or %08h%s", what, value, low, high,
+                     between ? " or a clamp count between" : ""));
+    end else begin
+      $display("  %s: ERRORS reads %08h", what, value);
+    end
+  endtask
+
+  // Give ERRORS[31:16] after a number of beats of the case, from the counts in its clamps.mem
+  function automatic logic [31:0] clamps_after(int beats);
+    if (!clamp_table) begin
+      return 32'h0;
+    end
+    return clamp_mem[beats > re_total ? re_total : beats] << 16;
+  endfunction
+
   // Check that a first write of the paired carrier was taken in the cycle before each set's own first write.
   task automatic check_leads();
     int sets;
@@ -984,12 +1046,20 @@
     both_resets();
     checks_on = 1'b1;
 
-    // read ID in the first cfg_clk cycle after the reset
+    // Read ID or, every other step of a sweep, ERRORS in the first cfg_clk cycle after the reset. ERRORS gives 0,
+    // or the count of the run before if a copy taken before the reset completes.
     repeat (2) @(posedge cfg_clk);
-    cfg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID in the first cfg_clk cycle after both resets", 1'b1);
+    if (!first && offset % 2 == 1) begin
+      first_errors(32'h0, status_mem[1], 1'b0, "first cfg_clk cycle after both resets");
+    end else begin
+      cfg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID in the first cfg_clk cycle after both resets", 1'b1);
+    end
     while (!(ce_junk == 0))
       @(posedge clk);
     apply_configuration();
+    if (!first) begin
+      expect_errors(32'h0, "both resets, before the case");
+    end
     re_limit <= re_total;
     ce_limit <= ce_total;
     wait_case_done();
@@ -1004,6 +1074,7 @@
     int second_end;
     int cut;
     int leftover;
+    int taken;
     first_end = burst_end_beat(0);
     second_end = burst_end_beat(1);
     cut = first_end + (second_end - first_end) / 2;
@@ -1021,6 +1092,8 @@
     $display("  checks: the %0d beats left of the cut burst are dropped and counted in DROPS", leftover);
     $display("  checks: two writes without ce_first are discarded and counted in DROPS");
     $display("  checks: the case replayed from the reset is bit-exact, from no filter history");
+    $display("  checks: the reset lands among clamped beats, and ERRORS read in the first cfg_clk cycle after");
+    $display("          it gives 0 or a clamp count taken before it, and %0d cycles on gives 0", COUNT_AGE_CYCLES + 4);
     re_limit <= first_end;
     ce_limit <= set_end_write(cut);
     while (!(re_sent >= first_end))
@@ -1032,10 +1105,21 @@
     while (!(re_sent >= cut))
       @(posedge clk);
     repeat ($urandom_range(7)) @(posedge clk);
+
+    // Beats taken up to the third edge of the reset are lost, so at most two more than now clamp before it
+    taken = re_sent;
+    $display("  %0d beats taken, %0d clamped, as the reset starts", taken, clamps_after(taken) >> 16);
     compute_reset(cut, leftover, 2);
     $display("  %0d records arrived before the reset, the rest were lost with the report queue", expect_index);
     expect_index = 0;
-    repeat (64) @(posedge clk);
+    first_errors(32'h0, clamps_after(taken + 3), 1'b1, "first cfg_clk cycle after the compute reset");
+
+    // Read the cleared count while the replay's first burst, which clamps nothing, streams
+    repeat (COUNT_AGE_CYCLES + 4) @(posedge cfg_clk);
+    cfg_expect(ADDR_ERRORS, 32'h0, 32'hffff_ffff, "ERRORS after the compute reset");
+    if (re_sent > re_prefix_count && clamps_after(re_sent - re_prefix_count) != 0) begin
+      fail($sformatf("the replay clamped before ERRORS was read, at beat %0d", re_sent - re_prefix_count));
+    end
     gaps_on <= 1'b1;
     wait_case_done();
     check_status(32'(leftover) + 32'h0002_0000);
@@ -1065,16 +1149,25 @@
   task automatic run_reset_config();
     int orphan;
     int cut;
+    int leading;
+    int released;
     logic [31:0] value;
+    logic [31:0] released_clamps;
     orphan = open_only_beats();
+
+    // Lead with the beats up to the set's first clamp, so that every beat taken while the command crosses clamps
+    leading = 1;
+    while (leading < orphan && clamps_after(leading) == 0)
+      leading++;
     $display("release command: first set sealed, %0d beats that close no set, no end of burst", orphan);
-    $display("  the first beat is sent before the command, the others back to back from the cycle it is written,");
-    $display("  so that beats are taken while the release crosses to the compute side");
+    $display("  the first %0d beats, up to the first clamped one, are sent before the command, the others", leading);
+    $display("  back to back from the cycle it is written, so that clamped beats are taken while the release crosses");
     $display("  checks: the command completes, the buffer opens, no record comes from the cut burst,");
     $display("          and the case replayed after it is bit-exact");
+    $display("  checks: every clamped beat taken before the buffer opens counts, though its set is discarded");
     ce_limit <= set_end_write(0);
-    re_limit <= 1;
-    while (!(ce_sent >= set_end_write(0) && re_sent >= 1))
+    re_limit <= leading;
+    while (!(ce_sent >= set_end_write(0) && re_sent >= leading))
       @(posedge clk);
     repeat (32) @(posedge clk);
 
@@ -1091,6 +1184,9 @@
     end
     $display("  %0d of the %0d beats were taken before the buffer opened", re_sent, orphan);
     gaps_on <= 1'b1;
+    released = re_sent;
+    released_clamps = clamps_after(released);
+    expect_errors(released_clamps, "after the release");
     @(posedge clk);
     stream_restart <= 1'b1;
     @(posedge clk);
@@ -1112,11 +1208,28 @@
     cfg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after configuration reset");
     apply_configuration();
     cfg_expect(cfg_mem[0][41:32], cfg_mem[0][31:0], 32'hffff_ffff, "configuration register rewritten");
+
+    // The shadow copy came after the first burst, and the next set is held, so the count stands still
+    expect_errors(released_clamps + clamps_after(burst_end_beat(0)),
+                  "after the configuration reset and the first burst");
     ce_limit <= ce_total;
     wait_case_done();
-    check_status(32'h0);
+    check_status(32'h0, released_clamps);
     test_mode_config_reset();
     copy_in_config_reset();
+    config_reset_errors(status_mem[1] + released_clamps);
+  endtask
+
+  // Reset the configuration domain with the compute side at rest, and read ERRORS in the first cycle after.
+  // The copies read 0 until the next status copy completes, and that copy shows the count again.
+  task automatic config_reset_errors(logic [31:0] expected);
+    $display("configuration reset at rest with ERRORS at %08h", expected);
+    $display("  checks: ERRORS in the first cfg_clk cycle after it gives 0 or the count, and %0d cycles on the count",
+             COUNT_AGE_CYCLES);
+    config_reset();
+    first_errors(32'h0, expected, 1'b0, "first cfg_clk cycle after the configuration reset");
+    repeat (COUNT_AGE_CYCLES) @(posedge cfg_clk);
+    expect_errors(expected, "after the configuration reset");
   endtask
 
   // Let the compute side request a copy during a configuration reset, and read STATUS from the first edge after.
@@ -1218,6 +1331,10 @@
       6: return "S4";
       7: return "S5";
       8: return "S6";
+      9: return "S7";
+      10: return "S8";
+      11: return "C1";
+      12: return "C2";
       default: return $sformatf("scenario %0d", scenario);
     endcase
   endfunction
@@ -1268,6 +1385,25 @@
         $display("  checks: the read gives 0 and starts no command, so the next burst of carrier 0 keeps its");
         $display("          filter history, both bursts bit-exact, DROPS and ERRORS");
       end
+      9: begin
+        $display("S7: a 110-PRB set of one process, the burst held after its first clamped beat");
+        $display("  checks: ERRORS read once after %0d idle cycles shows that one clamp", IDLE_READ_CYCLES);
+        $display("  checks: the rest of the burst clamps up to its end of burst, records bit-exact, DROPS and ERRORS");
+      end
+      10: begin
+        $display("S8: the next burst of that carrier, a release once four beats past its first clamp are taken");
+        $display("  checks: the clamped beats count though the release discards their set, no record of the set,");
+        $display("          the buffer opens, DROPS and ERRORS");
+      end
+      11: begin
+        $display("C1: release 1.1's saturation bursts");
+        $display("  checks: records bit-exact, ERRORS[15:0] and DROPS as in release 1.1, ERRORS[31:16] from the model");
+      end
+      12: begin
+        $display("C2: carrier 1 reprogrammed to 110 PRBs in subbands of 70 and 40, CSI-IM on processes 0 and 1");
+        $display("  checks: clamps of R11 alone and of R22 alone, a clamped beat followed at once by the beat that");
+        $display("          closes its set, records bit-exact, DROPS and ERRORS");
+      end
       default: begin
         $display("%s: no description", scenario_name(scenario));
       end
@@ -1333,6 +1469,18 @@
     end
   endtask
 
+  // Read a register once and compare it with the model.
+  task automatic review_read_once(logic [9:0] address, logic [31:0] expected, logic [31:0] mask, string where);
+    logic [31:0] value;
+    cfg_access(1'b0, address, 32'h0, value);
+    if ((value & mask) != (expected & mask)) begin
+      fail($sformatf("%s: register %03h reads %08h once, the model gives %08h under mask %08h", where, address, value,
+                     expected, mask));
+    end else begin
+      $display("  %s: register %03h reads %08h once under mask %08h", where, address, value, mask);
+    end
+  endtask
+
   // Follow the events: run both streams to each event's counts, settle where asked, then act.
   task automatic run_review();
     int scenario;
@@ -1401,7 +1549,18 @@
           review_write(line[121:112], line[159:128]);
         end
         EVENT_READ: begin
-          review_read(line[121:112], line[159:128], line[191:160], where);
+          if (line[10]) begin
+            // Read once after the input has been idle, as software reads the counts after traffic stops
+            while (cycle - last_input_cycle < IDLE_READ_CYCLES)
+              @(posedge clk);
+            $display("  %s: input idle for %0d cycles", where, cycle - last_input_cycle);
+            review_read_once(line[121:112], line[159:128], line[191:160], where);
+          end else if (line[121:112] == ADDR_ERRORS) begin
+            wait_count_age();
+            review_read_once(line[121:112], line[159:128], line[191:160], where);
+          end else begin
+            review_read(line[121:112], line[159:128], line[191:160], where);
+          end
         end
         default: begin
           fail($sformatf("%s: unknown action %0d", where, action));
@@ -1479,11 +1638,11 @@
     void'($value$plusargs("max_errors=%d", max_errors));
     void'($urandom(seed));
     case_dir = {"tests/cases/", test};
-    if (test == "reset_config") begin
-      case_dir = "tests/cases/equal_interference";
-    end
-    if (test == "reset_both") begin
-      case_dir = "tests/cases/errors";
+
+    // Take the runs that check the clamp count from the cases of ECO 1
+    if (test == "saturation" || test == "reset_compute" || test == "reset_config" || test == "reset_both"
+        || test == "review") begin
+      case_dir = {"tests/cases/eco1/", test};
     end
     void'($value$plusargs("case=%s", case_dir));
 
@@ -1588,6 +1747,8 @@
         end
         if (test == "stalls") begin
           run_throttle_case();
+        end else if (test == "saturation" && event_total > 0) begin
+          run_review();
         end else if (test == "saturation") begin
           run_saturation_case();
         end else begin
