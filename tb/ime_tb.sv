// Khulna-IME top-level testbench

module ime_tb;

  // case file limits
  localparam int MAX_CFG = 1024;
  localparam int MAX_CE = 8192;
  localparam int MAX_RE = 32768;
  localparam int MAX_RECORDS = 16384;

  // registers
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_DROPS = 10'h002;
  localparam logic [9:0] ADDR_ERRORS = 10'h003;
  localparam logic [9:0] ADDR_COMMAND = 10'h004;
  localparam logic [31:0] ID_VALUE = 32'h494D4501;

  // limits of the bench
  localparam int IDLE_LIMIT = 50000;
  localparam int CFG_TIMEOUT = 2000;
  localparam int DRAIN_CYCLES = 400;
  localparam int IDLE_SETTLE_CYCLES = 64;
  localparam int IDLE_STRETCH_CYCLES = 300;
  localparam int RESET_CYCLES = 4;
  localparam int COPY_RESET_CYCLES = 8;

  // throughput of the block
  // The bench states the lane count of the block, since it may not read parameters inside the design.
  localparam int LANES = 1;
  localparam real PAIR_CYCLES = 8.0;

  // clocks, resets and test pins
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // RE port
  logic re_valid = 1'b0;
  wire re_ready;
  logic [95:0] re_data = '0;
  logic [38:0] re_tag = '0;

  // estimate port
  logic ce_valid = 1'b0;
  wire ce_ready;
  logic [2:0] ce_we = '0;
  logic [6:0] ce_addr = '0;
  logic [1:0] ce_carrier = '0;
  logic [3:0] ce_subframe = '0;
  logic [3:0] ce_burst = '0;
  logic ce_first = 1'b0;
  logic ce_last = 1'b0;
  logic [191:0] ce_data = '0;

  // report port
  wire rpt_valid;
  logic rpt_ready = 1'b0;
  wire [31:0] rpt_data;

  // register port
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  ime dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .re_valid(re_valid),
    .re_ready(re_ready),
    .re_data(re_data),
    .re_tag(re_tag),
    .ce_valid(ce_valid),
    .ce_ready(ce_ready),
    .ce_we(ce_we),
    .ce_addr(ce_addr),
    .ce_carrier(ce_carrier),
    .ce_subframe(ce_subframe),
    .ce_burst(ce_burst),
    .ce_first(ce_first),
    .ce_last(ce_last),
    .ce_data(ce_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // case contents
  logic [31:0] counts_mem [0:3];
  logic [47:0] cfg_mem [0:MAX_CFG-1];
  logic [215:0] ce_mem [0:MAX_CE-1];
  logic [135:0] re_mem [0:MAX_RE-1];
  logic [31:0] expect_mem [0:MAX_RECORDS-1];
  logic [31:0] status_mem [0:1];
  int cfg_total = 0;
  int ce_total = 0;
  int re_total = 0;
  int expect_total = 0;

  // run settings
  string test = "workload";
  string case_dir = "";
  real clk_period_ns = 0.9042;
  real cfg_period_ns = 4.069;
  int seed = 1;
  int max_errors = 20;
  int re_gap_percent = 0;
  int ce_gap_percent = 0;
  int ready_percent = 100;
  int ready_low_cycles = 0;
  int copy_sweep = 64;
  int command_sweep = 48;
  bit random_start = 1'b0;

  // progress and verdict
  longint cycle = 0;
  int errors = 0;
  int idle_cycles = 0;
  bit checks_on = 1'b0;
  bit idle_stretch = 1'b0;
  real last_cfg_edge_ns = 0.0;

  // stream control, written by the main sequence with nonblocking assignments
  int re_limit = 0;
  int ce_limit = 0;
  int ce_junk = 0;
  int ce_junk_request = 0;
  bit stream_restart = 1'b0;
  bit junk_inputs = 1'b0;
  bit gaps_on = 1'b1;
  bit lead_writes = 1'b0;

  // stream state
  int re_sent = 0;
  int re_prefix_start = 0;
  int re_prefix_count = 0;
  int ce_sent = 0;
  int ce_junk_taken = 0;
  bit ce_offering_junk = 1'b0;
  bit ce_offering_lead = 1'b0;
  int ce_lead_line = -1;
  int ce_leads_taken = 0;
  int ce_leads_paired = 0;
  bit ce_lead_previous = 1'b0;
  int expect_index = 0;
  int records_seen = 0;

  // reset edge counters, values as of the previous edge
  int compute_low_count = 0;
  int compute_high_count = 0;
  int compute_last_low = 0;
  int config_low_count = 0;
  int config_high_count = 0;
  int config_last_low = 0;

  // throughput figures
  longint beat_span_start = -1;
  longint beat_span_last = -1;
  int beat_span_key = -1;
  longint beat_cycles_total = 0;
  longint res_total = 0;
  longint pair_span_start = -1;
  longint pair_span_last = -1;
  int pair_span_key = -1;
  int pair_span_count = 0;
  longint pair_cycles_total = 0;
  longint pair_steps_total = 0;
  real burst_start_ns = -1.0;
  real burst_end_ns = 0.0;

  // report protocol state
  bit rpt_waiting = 1'b0;
  logic [31:0] rpt_waiting_data = '0;
  bit pair_second_due = 1'b0;
  int ready_low_done = 0;

  // events of the review run
  localparam int MAX_EVENTS = 64;
  localparam int EVENT_MARK = 0;
  localparam int EVENT_RESET = 1;
  localparam int EVENT_WRITE = 2;
  localparam int EVENT_READ = 3;
  localparam int SETTLE_CYCLES = 64;
  localparam int POLL_LIMIT = 200;
  logic [191:0] event_mem [0:MAX_EVENTS-1];
  int event_total = 0;
  bit rpt_hold = 1'b0;
  int scenario_errors = 0;
  int scenario_records = 0;
  int review_scenario = 0;
  longint seal_cycle = -1;
  bit beat_offered_at_seal = 1'b0;

  // throttle stretch of the stalls run
  int throttle_end = 0;
  int throttle_beats = 0;
  longint throttle_second = -1;
  longint throttle_previous = -1;

  // Report a mismatch and stop once the log says enough.
  function automatic void fail(string message);
    errors++;
    if (review_scenario != 0) begin
      message = {scenario_name(review_scenario), ": ", message};
    end
    $display("BENCH FAIL at %0t ps, cycle %0d: %s", $time, cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic string record_text(logic [31:0] record);
    return $sformatf("%08h (burst %0d carrier %0d process %0d subband %0d port %0d flags %03b sinr %04h)",
                     record, record[31:28], record[24:23], record[22:21], record[20:17], record[16], record[27:25],
                     record[15:0]);
  endfunction

  function automatic int beat_key(logic [38:0] tag);
    return {tag[1:0], tag[19:16]};
  endfunction

  function automatic int record_key(logic [31:0] record);
    return {record[24:23], record[31:28]};
  endfunction

  // The length of the last low stretch is still in the low count at the first edge after the rise.
  function automatic int compute_stretch();
    return compute_high_count == 0 ? compute_low_count : compute_last_low;
  endfunction

  function automatic int config_stretch();
    return config_high_count == 0 ? config_low_count : config_last_low;
  endfunction

  // Tell whether a domain's ports must be closed at this edge. The synchronized reset rises at the second edge
  // after the port falls and clears the port registers at the third, so from the fourth edge of the low stretch
  // through the second edge after the rise no transfer is taken and re_ready, ce_ready, rpt_valid, cfg_ack and
  // cfg_rdata read 0. A transfer at the first three edges is taken and then lost with the domain's state.
  function automatic bit compute_closed();
    if (!rst_n) begin
      return compute_low_count + 1 >= 4;
    end
    return compute_stretch() >= 4 && compute_high_count + 1 <= 2;
  endfunction

  // Check re_ready and ce_ready one edge longer, since the buffer is not READY and the fresh copy is in flight.
  function automatic bit compute_ready_closed();
    return compute_closed() || (rst_n && compute_stretch() >= 4 && compute_high_count + 1 == 3);
  endfunction

  function automatic bit compute_quiet();
    return !rst_n || (compute_stretch() > 0 && compute_high_count + 1 <= 3);
  endfunction

  function automatic bit config_closed();
    if (!cfg_rst_n) begin
      return config_low_count + 1 >= 4;
    end
    return config_stretch() >= 4 && config_high_count + 1 <= 2;
  endfunction

  function automatic bit config_quiet();
    return !cfg_rst_n || (config_stretch() > 0 && config_high_count + 1 <= 3);
  endfunction

  // compute reset edges
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      compute_low_count <= compute_low_count + 1;
      compute_high_count <= 0;
    end else begin
      if (compute_high_count == 0) begin
        compute_last_low <= compute_low_count;
      end
      compute_low_count <= 0;
      if (compute_high_count < 1000000) begin
        compute_high_count <= compute_high_count + 1;
      end
    end
  end

  // configuration reset edges
  always @(posedge cfg_clk) begin
    last_cfg_edge_ns = $realtime;
    if (!cfg_rst_n) begin
      config_low_count <= config_low_count + 1;
      config_high_count <= 0;
    end else begin
      if (config_high_count == 0) begin
        config_last_low <= config_low_count;
      end
      config_low_count <= 0;
      if (config_high_count < 1000000) begin
        config_high_count <= config_high_count + 1;
      end
    end
  end

  // Map a position of the beat stream to a line of re.mem; a prefix may replay lines first.
  function automatic int beat_line(int position);
    return position < re_prefix_count ? re_prefix_start + position : position - re_prefix_count;
  endfunction

  function automatic int re_stream_total();
    return re_total + re_prefix_count;
  endfunction

  // RE stream
  always @(posedge clk) begin
    int next;
    bit taken;
    next = re_sent;
    taken = re_valid && re_ready;
    if (stream_restart) begin
      next = 0;
    end else if (taken && !junk_inputs) begin
      if (checks_on && compute_closed()) begin
        fail($sformatf("re_ accepted beat %0d while the compute logic is in reset", re_sent));
      end
      count_beat(re_tag);
      next = re_sent + 1;
    end
    re_sent <= next;
    if (junk_inputs) begin
      re_valid <= 1'($urandom_range(1));
      re_data <= {$urandom, $urandom, $urandom};
      re_tag <= {7'($urandom), $urandom};
    end else if (re_valid && !taken && !stream_restart) begin
      re_valid <= 1'b1;
    end else if (next < re_limit && next < re_stream_total() && !stream_restart
                 && !(gaps_on && $urandom_range(99) < re_gap_percent)) begin
      re_valid <= 1'b1;
      re_data <= re_mem[beat_line(next)][95:0];
      re_tag <= re_mem[beat_line(next)][134:96];
    end else begin
      re_valid <= 1'b0;
      re_data <= {$urandom, $urandom, $urandom};
      re_tag <= {7'($urandom), $urandom};
    end
  end

  // Count REs and cycles of each burst for the throughput figure.
  task automatic count_beat(logic [38:0] tag);
    int key;
    key = beat_key(tag);
    if (key != beat_span_key) begin
      if (beat_span_start >= 0) begin
        beat_cycles_total += beat_span_last - beat_span_start + 1;
      end
      beat_span_key = key;
      beat_span_start = cycle;
    end
    beat_span_last = cycle;
    res_total += tag[29] + tag[38];
    if (burst_start_ns < 0.0) begin
      burst_start_ns = $realtime;
    end
    burst_end_ns = $realtime;
  endtask

  // estimate stream
  always @(posedge clk) begin
    int next;
    int junk;
    int lead_line;
    bit taken;
    bit lead_taken;
    next = ce_sent;
    junk = ce_junk;
    lead_line = ce_lead_line;
    taken = ce_valid && ce_ready;
    lead_taken = 1'b0;
    if (stream_restart) begin
      next = 0;
      junk = ce_junk_request;
      lead_line = -1;
      ce_junk_taken <= 0;
    end else if (taken && !junk_inputs) begin
      if (checks_on && compute_closed()) begin
        fail($sformatf("ce_ accepted a write while the compute logic is in reset"));
      end
      if (ce_offering_junk) begin
        junk = ce_junk - 1;
        ce_junk_taken <= ce_junk_taken + 1;
      end else if (ce_offering_lead) begin
        lead_line = ce_sent;
        lead_taken = 1'b1;
        ce_leads_taken <= ce_leads_taken + 1;
      end else begin
        next = ce_sent + 1;
        if (ce_lead_previous) begin
          ce_leads_paired <= ce_leads_paired + 1;
        end
      end
    end
    ce_lead_previous <= lead_taken;
    ce_sent <= next;
    ce_junk <= junk;
    ce_lead_line <= lead_line;
    ce_offering_junk <= 1'b0;
    ce_offering_lead <= 1'b0;
    if (junk_inputs) begin
      ce_valid <= 1'($urandom_range(1));
      {ce_last, ce_first, ce_burst, ce_subframe, ce_carrier, ce_addr, ce_we} <= 23'($urandom);
      ce_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else if (ce_valid && !taken && !stream_restart) begin
      ce_valid <= 1'b1;
      ce_offering_junk <= ce_offering_junk;
      ce_offering_lead <= ce_offering_lead;
    end else if (junk > 0 && !stream_restart) begin
      // offer a write that belongs to no set, marked last so that a wrong acceptance seals the buffer
      ce_valid <= 1'b1;
      ce_offering_junk <= 1'b1;
      {ce_last, ce_first} <= 2'b10;
      {ce_burst, ce_subframe, ce_carrier, ce_addr, ce_we} <= 20'($urandom);
      ce_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else if (lead_writes && next < ce_limit && next < ce_total && !stream_restart && ce_mem[next][212]
                 && lead_line != next) begin
      // Lead a set with a first write of the paired carrier that selects no macro, so that the set's own first
      // write restarts the set in the next cycle. The sequence preparation then starts twice in a row.
      ce_valid <= 1'b1;
      ce_offering_lead <= 1'b1;
      {ce_last, ce_first} <= 2'b01;
      ce_we <= 3'b000;
      ce_carrier <= ce_mem[next][203:202] ^ 2'b01;
      ce_subframe <= 4'($urandom_range(9));
      {ce_burst, ce_addr} <= 11'($urandom);
      ce_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else if (next < ce_limit && next < ce_total && !stream_restart
                 && !(gaps_on && !lead_taken && $urandom_range(99) < ce_gap_percent)) begin
      ce_valid <= 1'b1;
      ce_data <= ce_mem[next][191:0];
      ce_we <= ce_mem[next][194:192];
      ce_addr <= ce_mem[next][201:195];
      ce_carrier <= ce_mem[next][203:202];
      ce_subframe <= ce_mem[next][207:204];
      ce_burst <= ce_mem[next][211:208];
      ce_first <= ce_mem[next][212];
      ce_last <= ce_mem[next][213];
    end else begin
      ce_valid <= 1'b0;
      {ce_last, ce_first, ce_burst, ce_subframe, ce_carrier, ce_addr, ce_we} <= 23'($urandom);
      ce_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // report port
  always @(posedge clk) begin
    bit quiet;
    quiet = compute_quiet();
    if (checks_on && compute_closed() && rpt_valid) begin
      fail("rpt_valid is 1 while the compute logic is in reset");
    end
    if (checks_on && compute_ready_closed() && re_ready) begin
      fail("re_ready is 1 during or in the first cycle after a compute reset");
    end
    if (checks_on && compute_ready_closed() && ce_ready) begin
      fail("ce_ready is 1 during or in the first cycle after a compute reset");
    end

    // check that a waiting record holds and that a pair comes back to back
    if (checks_on && !quiet) begin
      if (rpt_waiting && (!rpt_valid || rpt_data != rpt_waiting_data)) begin
        fail($sformatf("record %s withdrawn or changed before rpt_ready", record_text(rpt_waiting_data)));
      end
      if (pair_second_due && !rpt_valid) begin
        fail("second record of a pair not presented in the cycle after the first");
      end
    end

    if (rpt_valid && rpt_ready && checks_on && !junk_inputs) begin
      take_record(rpt_data);
    end
    rpt_waiting <= rpt_valid && !rpt_ready && !quiet;
    rpt_waiting_data <= rpt_data;
    pair_second_due <= rpt_valid && rpt_ready && !rpt_data[16] && !quiet;

    // drive rpt_ready
    if (junk_inputs) begin
      rpt_ready <= 1'($urandom_range(1));
    end else if (ready_low_done < ready_low_cycles) begin
      rpt_ready <= 1'b0;
      if (re_sent > 0) begin
        ready_low_done <= ready_low_done + 1;
      end
    end else begin
      rpt_ready <= ($urandom_range(99) < ready_percent) && !rpt_hold;
    end
  end

  // Compare a record with the next expected one and collect the pair spacing.
  task automatic take_record(logic [31:0] record);
    records_seen++;
    if (expect_index >= expect_total) begin
      fail($sformatf("record %s beyond the %0d expected", record_text(record), expect_total));
    end else begin
      if (record !== expect_mem[expect_index]) begin
        fail($sformatf("record %0d is %s, expected %s", expect_index, record_text(record),
                       record_text(expect_mem[expect_index])));
      end
      expect_index++;
    end
    if (!record[16]) begin
      if (record_key(record) != pair_span_key) begin
        if (pair_span_count > 1) begin
          pair_cycles_total += pair_span_last - pair_span_start;
          pair_steps_total += pair_span_count - 1;
        end
        pair_span_key = record_key(record);
        pair_span_start = cycle;
        pair_span_count = 0;
      end
      pair_span_last = cycle;
      pair_span_count++;
    end
  endtask

  // register port rules
  logic cfg_req_seen = 1'b0;
  logic cfg_ack_seen = 1'b0;
  logic cfg_req_seen_before = 1'b0;
  logic cfg_ack_seen_before = 1'b0;
  logic [31:0] cfg_rdata_seen = '0;
  always @(posedge cfg_clk) begin
    if (checks_on && config_closed() && (cfg_ack || cfg_rdata != 32'h0)) begin
      fail("cfg_ack or cfg_rdata is not 0 while the configuration logic is in reset");
    end
    if (checks_on && !config_quiet()) begin
      if (!cfg_ack && cfg_rdata != 32'h0) begin
        fail($sformatf("cfg_rdata is %08h while cfg_ack is 0", cfg_rdata));
      end
      if (cfg_ack && !cfg_ack_seen && !cfg_req_seen) begin
        fail("cfg_ack rose without cfg_req sampled high in the cycle before");
      end
      if (cfg_ack_seen && cfg_req_seen && !cfg_ack) begin
        fail("cfg_ack fell while cfg_req was still high");
      end
      // allow the fall one cycle late, since whether the port register counts as sampling is not stated
      if (cfg_ack_seen_before && !cfg_req_seen_before && cfg_ack_seen && !cfg_req_seen && cfg_ack) begin
        fail("cfg_ack stayed high two cycles after cfg_req was sampled low");
      end
    end
    cfg_req_seen <= cfg_req;
    cfg_ack_seen <= cfg_ack;
    cfg_rdata_seen <= cfg_rdata;
    cfg_req_seen_before <= cfg_req_seen;
    cfg_ack_seen_before <= cfg_ack_seen;
  end

  // watchdog
  always @(posedge clk) begin
    if ((re_valid && re_ready) || (ce_valid && ce_ready) || (rpt_valid && rpt_ready) || cfg_req) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (checks_on && idle_cycles > IDLE_LIMIT) begin
      fail($sformatf("watchdog, no transfer for %0d cycles (re %0d/%0d, ce %0d/%0d, records %0d/%0d)",
                     IDLE_LIMIT, re_sent, re_total, ce_sent, ce_total, expect_index, expect_total));
      $finish;
    end
  end

  // Check the input throttle over the stretch. With a beat offered in every cycle and no cause to wait, one
  // lane takes one RE per cycle, so every beat after the second comes exactly two cycles after the one before.
  // The second may come one cycle after the first, because the skid register takes it.
  always @(posedge clk) begin
    if (checks_on && !junk_inputs && re_sent < throttle_end) begin
      if (throttle_beats > 0 && !re_valid) begin
        fail($sformatf("throttle stretch: beat %0d not offered in the cycle after beat %0d", re_sent, re_sent - 1));
      end
      if (re_valid && re_ready) begin
        if (throttle_beats >= 2 && cycle - throttle_previous != 2 / LANES) begin
          fail($sformatf("throttle stretch: beat %0d taken %0d cycles after the one before, not %0d", re_sent,
                         cycle - throttle_previous, 2 / LANES));
        end
        if (throttle_beats == 1) begin
          throttle_second <= cycle;
        end
        throttle_beats <= throttle_beats + 1;
        throttle_previous <= cycle;
      end
    end
  end

  // Measure the wait from ce_last to the first beat in S2b, whose beat is offered before the seal.
  always @(posedge clk) begin
    if (ce_valid && ce_ready && ce_last) begin
      seal_cycle <= cycle;
      beat_offered_at_seal <= re_valid;
    end else if (re_valid && re_ready && seal_cycle >= 0) begin
      if (review_scenario == 3) begin
        $display("  S2b: first beat taken %0d cycles after ce_last", cycle - seal_cycle);
        if (!beat_offered_at_seal) begin
          fail("the first beat was not offered when ce_last was accepted");
        end
      end
      seal_cycle <= -1;
    end
  end

  // One register access, 4-phase. The request goes out after the next edge, or after this one when at_edge is set.
  // The port is driven between edges and read through the values sampled at the edge, since a task that drives
  // or reads at the edge itself races the always blocks that sample there. The final netlist's evaluation order
  // showed that race in gate-level simulation.
  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit at_edge = 1'b0);
    int waited;
    if (!at_edge) begin
      @(posedge cfg_clk);
    end
    #(cfg_period_ns * 0.1);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;

    // Drive ones on the data of a read, so that a read taken as a write would act
    cfg_wdata = write ? data : 32'hffff_ffff;
    waited = 0;
    do begin
      cfg_step();
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for %0d cfg_clk cycles at address %03h", CFG_TIMEOUT, address));
        $finish;
      end
    end while (!cfg_ack_seen);
    read_data = cfg_rdata_seen;
    cfg_req = 1'b0;
    cfg_we = 1'($urandom);
    cfg_addr = 10'($urandom);
    cfg_wdata = $urandom;
    do begin
      cfg_step();
    end while (cfg_ack_seen);
  endtask

  // Wait for the next cfg_clk edge and return a tenth of a cycle after it
  task automatic cfg_step();
    @(posedge cfg_clk);
    #(cfg_period_ns * 0.1);
  endtask

  task automatic cfg_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_expect(logic [9:0] address, logic [31:0] expected, logic [31:0] mask, string what,
                            bit at_edge = 1'b0);
    logic [31:0] value;
    cfg_access(1'b0, address, 32'h0, value, at_edge);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value, expected,
                     mask));
    end
  endtask

  // Write every register of the case, then wait until a shadow copy has taken them (STATUS[11] back at 0).
  task automatic apply_configuration();
    logic [31:0] value;
    for (int i = 0; i < cfg_total; i++) begin
      cfg_write(cfg_mem[i][41:32], cfg_mem[i][31:0]);
    end
    value = 32'h800;
    for (int poll = 0; poll < CFG_TIMEOUT && value[11]; poll++) begin
      cfg_access(1'b0, ADDR_STATUS, 32'h0, value);
    end
    if (value[11]) begin
      fail("STATUS[11] stayed 1: no shadow copy took the configuration");
    end
  endtask

  // Read a file of the case if it is there.
  function automatic bit case_file(string name, output string path);
    int handle;
    path = {case_dir, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string path;
    if (!case_file("counts.mem", path)) begin
      $display("BENCH FAIL: no case at %s", case_dir);
      $finish;
    end
    $readmemh(path, counts_mem);
    cfg_total = counts_mem[0];
    ce_total = counts_mem[1];
    re_total = counts_mem[2];
    expect_total = counts_mem[3];
    if (cfg_total > MAX_CFG || ce_total > MAX_CE || re_total > MAX_RE || expect_total > MAX_RECORDS) begin
      $display("BENCH FAIL: case %s is larger than the bench holds", case_dir);
      $finish;
    end
    if (expect_total == 0) begin
      $display("BENCH FAIL: case %s expects no records, so the run would compare nothing", case_dir);
      $finish;
    end
    if (cfg_total > 0 && case_file("cfg.mem", path)) begin
      $readmemh(path, cfg_mem, 0, cfg_total - 1);
    end
    if (ce_total > 0 && case_file("ce.mem", path)) begin
      $readmemh(path, ce_mem, 0, ce_total - 1);
    end
    if (re_total > 0 && case_file("re.mem", path)) begin
      $readmemh(path, re_mem, 0, re_total - 1);
    end
    if (case_file("expect.mem", path)) begin
      $readmemh(path, expect_mem, 0, expect_total - 1);
    end
    if (!case_file("status.mem", path)) begin
      $display("BENCH FAIL: case %s has no status.mem", case_dir);
      $finish;
    end
    $readmemh(path, status_mem);
    $display("case %s: %0d register writes, %0d estimate writes, %0d beats, %0d records", case_dir, cfg_total,
             ce_total, re_total, expect_total);

    // count the events up to the first unwritten line
    for (int i = 0; i < MAX_EVENTS; i++) begin
      event_mem[i] = '1;
    end
    if (case_file("events.mem", path)) begin
      $readmemh(path, event_mem);
      while (event_total < MAX_EVENTS && event_mem[event_total] !== '1) begin
        event_total++;
      end
      $display("case %s: %0d events", case_dir, event_total);
    end
  endtask

  // Find where the n-th burst of the beat stream ends.
  function automatic int burst_end_beat(int burst);
    int found;
    found = 0;
    for (int i = 0; i < re_total; i++) begin
      if (re_mem[i][96 + 20]) begin
        if (found == burst) begin
          return i + 1;
        end
        found++;
      end
    end
    return re_total;
  endfunction

  // Find the end of the estimate set that is in use while beat number beat streams.
  function automatic int set_end_write(int beat);
    int sets;
    int found;
    sets = 0;
    for (int i = 0; i < beat && i < re_total; i++) begin
      sets += re_mem[i][96 + 20];
    end
    found = 0;
    for (int i = 0; i < ce_total; i++) begin
      if (ce_mem[i][213]) begin
        if (found == sets) begin
          return i + 1;
        end
        found++;
      end
    end
    return ce_total;
  endfunction

  // Hold both resets from time 0, then release each after eight of its own cycles.
  task automatic initial_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(posedge clk);
        #(clk_period_ns * 0.1);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge cfg_clk);
        #(cfg_period_ns * 0.1);
        cfg_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
  endtask

  // Drop rst_n just after an edge for exactly RESET_CYCLES edges, and start both streams over from the second edge.
  // The beats then begin with prefix_count lines from prefix_start, and the writes with junk stray writes.
  // Resets change between edges, so that no edge races them.
  task automatic compute_reset(int prefix_start, int prefix_count, int junk);
    @(posedge clk);
    #(clk_period_ns * 0.1);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    stream_restart <= 1'b1;
    re_prefix_start <= prefix_start;
    re_prefix_count <= prefix_count;
    ce_junk_request <= junk;
    re_limit <= re_total + prefix_count;
    ce_limit <= ce_total;
    @(posedge clk);
    stream_restart <= 1'b0;
    repeat (RESET_CYCLES - 3) @(posedge clk);
    #(clk_period_ns * 0.1);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  task automatic config_reset();
    @(posedge cfg_clk);
    #(cfg_period_ns * 0.1);
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #(cfg_period_ns * 0.1);
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
  endtask

  // Drop both resets together inside a clk cycle, away from any cfg_clk edge, each for its own minimum length.
  task automatic both_resets();
    real offset;
    @(posedge clk);
    offset = clk_period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0);
    #(offset);
    while ($realtime - last_cfg_edge_ns < 0.05 || last_cfg_edge_ns + cfg_period_ns - $realtime < 0.05) begin
      #(0.1);
    end
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    expect_index = 0;
    fork
      begin
        // End random inputs, and restart the streams behind two writes that belong to no set.
        // The writes are offered from the fourth edge, once the reset has closed the port, so none is lost.
        repeat (2) @(posedge clk);
        junk_inputs <= 1'b0;
        stream_restart <= 1'b1;
        ce_junk_request <= 2;
        @(posedge clk);
        stream_restart <= 1'b0;
        repeat (RESET_CYCLES - 3) @(posedge clk);
        #(clk_period_ns * 0.2);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        #(cfg_period_ns * 0.2);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  // Wait until every beat, write and record of the case has passed, then drain.
  task automatic wait_case_done();
    while (!(re_sent >= re_stream_total() && ce_sent >= ce_total && expect_index >= expect_total))
      @(posedge clk);
    repeat (DRAIN_CYCLES) @(posedge clk);
  endtask

  // Read DROPS and ERRORS once the status copy has caught up and compare them.
  task automatic check_status(logic [31:0] extra_drops);
    repeat (64) @(posedge cfg_clk);
    cfg_expect(ADDR_DROPS, status_mem[0] + extra_drops, 32'hffff_ffff, "DROPS after the case");
    cfg_expect(ADDR_ERRORS, status_mem[1], 32'hffff_ffff, "ERRORS after the case");
  endtask

  // Check that a first write of the paired carrier was taken in the cycle before each set's own first write.
  task automatic check_leads();
    int sets;
    sets = 0;
    for (int i = 0; i < ce_total; i++) begin
      sets += ce_mem[i][212];
    end
    $display("lead writes: %0d sets, %0d lead writes taken, %0d in the cycle before the set's first write", sets,
             ce_leads_taken, ce_leads_paired);
    if (ce_leads_taken != sets || ce_leads_paired != sets) begin
      fail($sformatf("%0d sets, but %0d lead writes taken and %0d of them right before the set's first write", sets,
                     ce_leads_taken, ce_leads_paired));
    end
  endtask

  // stream the case
  task automatic run_case();
    re_limit <= re_total;
    ce_limit <= ce_total;
    wait_case_done();
  endtask

  // Offer the first burst in every cycle, then the rest of the case with gaps.
  task automatic run_throttle_case();
    real re_per_cycle;
    throttle_end = burst_end_beat(0);
    $display("throttle: the %0d beats of the first burst offered in every cycle, rpt_ready low", throttle_end);
    $display("  checks: from the third beat on, each beat taken exactly %0d cycles after the one before", 2 / LANES);
    $display("  checks: the first burst's records bit-exact, none lost or reordered");
    gaps_on <= 1'b0;
    re_limit <= re_total;
    ce_limit <= ce_total;
    while (re_sent < throttle_end)
      @(posedge clk);
    gaps_on <= 1'b1;
    @(posedge clk);
    if (throttle_beats != throttle_end || throttle_second < 0) begin
      fail($sformatf("throttle stretch: %0d of %0d beats seen", throttle_beats, throttle_end));
    end else begin
      re_per_cycle = real'(2 * (throttle_beats - 2)) / real'(throttle_previous - throttle_second);
      $display("throttle: %0d beats, %0d cycles from the second beat to the last, %0.4f RE per cycle",
               throttle_beats, throttle_previous - throttle_second, re_per_cycle);
    end
    wait_case_done();
  endtask

  // Stream the saturation case and name each burst once its last beat is taken.
  task automatic run_saturation_case();
    int bursts;
    int burst_end;
    $display("saturation: 36-bit sums at both limits, both limits of the 24-bit normalization, a determinant and");
    $display("  a numerator that are not positive, a result beyond Q7.8, and 14-bit residuals at each limit,");
    $display("  one past it and far beyond it");
    $display("accumulate order: the last two bursts hold ImR12 of process 2 at the upper limit and ReR12 of");
    $display("  process 3 at the lower one, with R11 and R22 at the upper limit, and end with beats whose two");
    $display("  REs have products of opposite sign in that element");
    $display("  checks: every record bit-exact, so each set saturates once per beat and not once per RE");
    re_limit <= re_total;
    ce_limit <= ce_total;
    bursts = 0;
    for (int i = 0; i < re_total; i++) begin
      bursts += re_mem[i][96 + 20];
    end
    for (int burst = 0; burst < bursts; burst++) begin
      burst_end = burst_end_beat(burst);
      while (re_sent < burst_end)
        @(posedge clk);
      $display("  burst %0d of carrier %0d taken at cycle %0d, %0d records compared so far", burst,
               re_mem[burst_end - 1][97:96], cycle, records_seen);
    end
    wait_case_done();
  endtask

  // Trigger a handshake between the clocks, land both resets in one of its cycles, and recover with the case.
  task automatic sweep_step(bit command, int offset, bit first);
    // count the offset from the edge at which the trigger write is acknowledged
    if (!first) begin
      fork
        if (command) begin
          cfg_write(ADDR_COMMAND, 32'hf0);
        end else begin
          cfg_write(cfg_mem[0][41:32], cfg_mem[0][31:0]);
        end
      join_none
      do begin
        @(posedge cfg_clk);
      end while (!cfg_ack);
      repeat (offset) @(posedge clk);
    end
    both_resets();
    checks_on = 1'b1;

    // read ID in the first cfg_clk cycle after the reset
    repeat (2) @(posedge cfg_clk);
    cfg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID in the first cfg_clk cycle after both resets", 1'b1);
    while (!(ce_junk == 0))
      @(posedge clk);
    apply_configuration();
    re_limit <= re_total;
    ce_limit <= ce_total;
    wait_case_done();
    check_status({14'h0, 2'(ce_junk_taken), 16'h0});
    re_limit <= 0;
    ce_limit <= 0;
  endtask

  // Cut the second burst with a compute reset, then replay the case from its start.
  task automatic run_reset_compute();
    int first_end;
    int second_end;
    int cut;
    int leftover;
    first_end = burst_end_beat(0);
    second_end = burst_end_beat(1);
    cut = first_end + (second_end - first_end) / 2;
    leftover = second_end - cut;
    if (beat_key(re_mem[first_end][134:96]) == beat_key(re_mem[0][134:96]) || second_end <= first_end + 1) begin
      fail("case for reset_compute needs two bursts of different carrier or burst number");
      return;
    end
    $display("compute reset of %0d cycles once beat %0d is taken, the second burst streaming without gaps", RESET_CYCLES,
             cut);
    $display("  checks: no re_ or ce_ transfer and re_ready, ce_ready, rpt_valid at 0 while in reset");
    $display("  checks: beats taken before the reset acts are lost, and no set of theirs is reported");
    $display("  checks: records presented before the reset are the start of the expected list");
    $display("  checks: re_ and ce_ offered from the first cycle after the reset");
    $display("  checks: the %0d beats left of the cut burst are dropped and counted in DROPS", leftover);
    $display("  checks: two writes without ce_first are discarded and counted in DROPS");
    $display("  checks: the case replayed from the reset is bit-exact, from no filter history");
    re_limit <= first_end;
    ce_limit <= set_end_write(cut);
    while (!(re_sent >= first_end))
      @(posedge clk);

    // Keep the beats coming into the reset, so that it meets a full pipeline
    gaps_on <= 1'b0;
    re_limit <= second_end;
    while (!(re_sent >= cut))
      @(posedge clk);
    repeat ($urandom_range(7)) @(posedge clk);
    compute_reset(cut, leftover, 2);
    $display("  %0d records arrived before the reset, the rest were lost with the report queue", expect_index);
    expect_index = 0;
    repeat (64) @(posedge clk);
    gaps_on <= 1'b1;
    wait_case_done();
    check_status(32'(leftover) + 32'h0002_0000);
  endtask

  // Count the first beats of the case that close no set, so that a release leaves no record.
  function automatic int open_only_beats();
    logic [3:0] subband [4];
    logic [3:0] seen;
    seen = '0;
    for (int i = 0; i < re_total; i++) begin
      logic [38:0] tag;
      tag = re_mem[i][134:96];
      if (tag[20] || beat_key(tag) != beat_key(re_mem[0][134:96])) begin
        return i;
      end
      if (seen[tag[3:2]] && subband[tag[3:2]] != tag[7:4]) begin
        return i;
      end
      seen[tag[3:2]] = 1'b1;
      subband[tag[3:2]] = tag[7:4];
    end
    return re_total;
  endfunction

  // Release a set whose burst never ends, then run the case with a configuration reset in mid-traffic.
  task automatic run_reset_config();
    int orphan;
    int cut;
    logic [31:0] value;
    orphan = open_only_beats();
    $display("release command: first set sealed, %0d beats that close no set, no end of burst", orphan);
    $display("  the first beat is sent before the command, the others back to back from the cycle it is written,");
    $display("  so that beats are taken while the release crosses to the compute side");
    $display("  checks: the command completes, the buffer opens, no record comes from the cut burst,");
    $display("          and the case replayed after it is bit-exact");
    ce_limit <= set_end_write(0);
    re_limit <= 1;
    while (!(ce_sent >= set_end_write(0) && re_sent >= 1))
      @(posedge clk);
    repeat (32) @(posedge clk);

    // Offer the other beats as the command is written
    gaps_on <= 1'b0;
    re_limit <= orphan;
    cfg_write(ADDR_COMMAND, 32'h1);
    value = 32'h10;
    for (int poll = 0; poll < 200 && (value[4] || !value[0]); poll++) begin
      cfg_access(1'b0, ADDR_STATUS, 32'h0, value);
    end
    if (value[4] || !value[0]) begin
      fail($sformatf("STATUS %08h: the release command did not complete with the buffer open", value));
    end
    $display("  %0d of the %0d beats were taken before the buffer opened", re_sent, orphan);
    gaps_on <= 1'b1;
    @(posedge clk);
    stream_restart <= 1'b1;
    @(posedge clk);
    stream_restart <= 1'b0;

    // cut the first burst of the replay with a configuration reset, holding the next set until the rewrite
    cut = burst_end_beat(0) / 2;
    $display("configuration reset of %0d cfg_clk cycles after beat %0d of the replay, traffic running", RESET_CYCLES,
             cut);
    $display("  checks: cfg_ack at 0 while in reset, a read in the first cfg_clk cycle after it,");
    $display("          registers at reset values and STATUS pending set, records and status unaffected");
    ce_limit <= set_end_write(cut);
    re_limit <= re_total;
    while (!(re_sent >= cut))
      @(posedge clk);
    config_reset();
    cfg_expect(cfg_mem[0][41:32], 32'h0, 32'hffff_ffff, "configuration register after reset", 1'b1);
    cfg_expect(ADDR_STATUS, 32'h800, 32'h800, "STATUS pending bit after configuration reset");
    cfg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after configuration reset");
    apply_configuration();
    cfg_expect(cfg_mem[0][41:32], cfg_mem[0][31:0], 32'hffff_ffff, "configuration register rewritten");
    ce_limit <= ce_total;
    wait_case_done();
    check_status(32'h0);
    test_mode_config_reset();
    copy_in_config_reset();
  endtask

  // Let the compute side request a copy during a configuration reset, and read STATUS from the first edge after.
  // The pending bit clears at the edge at which the configuration side acknowledges the copy, and a request that
  // it sees during the reset is acknowledged at the first edge after the reset, which is also the edge at which
  // the port samples a held request. So that read gives STATUS[11] at 0, where a clear one edge late gives 1.
  task automatic copy_in_config_reset();
    logic [31:0] value;
    $display("copy in reset: cfg_rst_n low for %0d cfg_clk cycles with the buffer OPEN and no copy due,",
             COPY_RESET_CYCLES);
    $display("  so that the compute side requests a copy for the pending bit that the reset sets");
    $display("  checks: a STATUS read raised as the reset ends is served from the first edge after it,");
    $display("          which acknowledges the copy and clears the pending bit, so it gives STATUS[11] at 0");

    // wait for an idle handshake
    value = 32'h800;
    for (int poll = 0; poll < CFG_TIMEOUT && value[11]; poll++) begin
      cfg_access(1'b0, ADDR_STATUS, 32'h0, value);
    end
    if (value[11] || !value[0]) begin
      fail($sformatf("STATUS %08h before the copy in reset: a copy is still due or the buffer is not OPEN", value));
    end
    repeat (16) @(posedge cfg_clk);

    // reset, long enough for the request to cross
    @(posedge cfg_clk);
    #(cfg_period_ns * 0.1);
    cfg_rst_n = 1'b0;
    repeat (COPY_RESET_CYCLES) @(posedge cfg_clk);
    #(cfg_period_ns * 0.1);
    cfg_rst_n = 1'b1;

    // read at once
    cfg_access(1'b0, ADDR_STATUS, 32'h0, value, 1'b1);
    if (value[11]) begin
      fail($sformatf("STATUS %08h in the first read after the reset: pending not cleared by the copy", value));
    end else begin
      $display("  first STATUS read after the reset gives %08h", value);
    end
  endtask

  // Reset the configuration domain in test mode, where test_mode passes cfg_rst_n straight through.
  // Hold test_mode until the synchronizer has refilled with ones, so that only the bypass can reset the registers.
  // scan_en stays 0, as in a scan test's capture cycles: the resets act through the flip-flops' data inputs, and
  // with scan_en at 1 the netlist's chains would shift every register instead.
  task automatic test_mode_config_reset();
    logic [9:0] address;
    address = cfg_mem[0][41:32];
    $display("test mode: cfg_rst_n low for %0d cfg_clk cycles with test_mode at 1 and scan_en at 0, clocks unchanged",
             RESET_CYCLES);
    $display("  checks: the registers reset through the bypass, and the port serves reads in func mode after it");
    cfg_expect(address, cfg_mem[0][31:0], 32'hffff_ffff, "configuration register before the test-mode reset");

    // enter test mode
    @(posedge cfg_clk);
    #(cfg_period_ns * 0.1);
    test_mode = 1'b1;

    // pulse the reset port
    @(posedge cfg_clk);
    #(cfg_period_ns * 0.1);
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #(cfg_period_ns * 0.1);
    cfg_rst_n = 1'b1;

    // return to func mode
    repeat (4) @(posedge cfg_clk);
    #(cfg_period_ns * 0.1);
    test_mode = 1'b0;
    repeat (2) @(posedge cfg_clk);
    cfg_expect(address, 32'h0, 32'hffff_ffff, "configuration register after the test-mode reset");
    cfg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after the test-mode reset");
  endtask

  task automatic run_reset_both();
    $display("random start: inputs random, resets high, then both resets of %0d cycles together", RESET_CYCLES);
    $display("  checks: ports quiet in reset, ID read in the first cfg_clk cycle after, two writes");
    $display("          without ce_first discarded and counted, then the case bit-exact");
    sweep_step(1'b0, 0, 1'b1);
    $display("sweep: both resets in each of %0d clk cycles after a register write starts a shadow copy", copy_sweep);
    for (int offset = 0; offset < copy_sweep; offset++) begin
      sweep_step(1'b0, offset, 1'b0);
    end
    $display("sweep: both resets in each of %0d clk cycles after a filter restart command", command_sweep);
    for (int offset = 0; offset < command_sweep; offset++) begin
      sweep_step(1'b1, offset, 1'b0);
    end
    $display("reset_both: %0d recoveries, %0d records compared", 1 + copy_sweep + command_sweep, records_seen);
  endtask

  function automatic string scenario_name(int scenario);
    case (scenario)
      1: return "S1";
      2: return "S2a";
      3: return "S2b";
      4: return "S3a";
      5: return "S3b";
      6: return "S4";
      7: return "S5";
      8: return "S6";
      default: return $sformatf("scenario %0d", scenario);
    endcase
  endfunction

  task automatic describe_scenario(int scenario);
    case (scenario)
      1: begin
        $display("S1: minimum-length compute reset in burst B1 after PRB 40, B1's next beat held through it");
        $display("  checks: no transfer in reset, every record of B1's closed sets out before it");
        $display("  checks: B2's set written and sealed, then the rest of B1 and its end of burst dropped");
        $display("  checks: B2 and B3 of the same carrier bit-exact from no filter history, DROPS and ERRORS");
      end
      2: begin
        $display("S2a: NBR0 cell ID and PROC0 shift written after the first estimate write of a set");
        $display("  checks: that burst bit-exact with the old shadow, the next set's burst with the new values");
      end
      3: begin
        $display("S2b: a 6-PRB carrier with one process, a set of 7 writes, its first beat offered before ce_last");
        $display("  checks: beats wait for the sequence preparation, both bursts bit-exact");
      end
      4: begin
        $display("S3a: a burst stops in subband 3 without end of burst, rpt_ready held low");
        $display("  checks: the next burst leaves out a process that was open, so a kept set would show");
        $display("  checks: a PROC write makes a shadow copy due, then a release completes without deadlock");
        $display("  checks: queued records of closed sets reported, open sets not, the buffer opens, the copy");
        $display("          is taken, and the next carrier's burst is bit-exact with the written value");
      end
      5: begin
        $display("S3b: release after PRB 30 of a burst, once the records of its closed sets are out");
        $display("  checks: the next burst leaves out a process that was open, so a kept set would show");
        $display("  checks: the command completes and the buffer opens, no record of the open sets");
        $display("  checks: the rest of the burst, offered after the release, dropped once the next set is sealed");
        $display("  checks: the next burst bit-exact, DROPS and ERRORS");
      end
      6: begin
        $display("S4: 25 PRBs in 4-PRB subbands, four NZP processes with one beat per PRB each, two bursts");
        $display("  checks: the end-of-burst beat at PRB 24 closes five sets, all 28 pairs of each burst");
        $display("          bit-exact, none lost, no hang");
      end
      7: begin
        $display("S5: minimum-length compute reset after the estimate write of PRB 40 is accepted");
        $display("  checks: the rest of the cut set accepted, discarded and counted, its ce_last seals nothing");
        $display("  checks: the whole set written again with ce_first, the burst bit-exact, DROPS and ERRORS");
      end
      8: begin
        $display("S6: release commands in OPEN and in FILLING, and a read of COMMAND with ones on cfg_wdata");
        $display("  checks: each release completes, does nothing, and the buffer stays OPEN or FILLING");
        $display("  checks: the read gives 0 and starts no command, so the next burst of carrier 0 keeps its");
        $display("          filter history, both bursts bit-exact, DROPS and ERRORS");
      end
      default: begin
        $display("%s: no description", scenario_name(scenario));
      end
    endcase
    scenario_errors = errors;
    scenario_records = records_seen;
  endtask

  task automatic end_scenario(int scenario);
    if (scenario == 0) begin
      return;
    end
    if (errors == scenario_errors) begin
      $display("%s: PASS, %0d records compared", scenario_name(scenario), records_seen - scenario_records);
    end else begin
      $display("%s: FAIL, %0d errors", scenario_name(scenario), errors - scenario_errors);
    end
  endtask

  // Drop rst_n for the minimum length, and offer the next beat and write from the fourth edge, when the
  // port is closed, so that they are held through the reset and none is taken before it acts.
  task automatic review_reset(int next_beats, int next_writes);
    @(posedge clk);
    #(clk_period_ns * 0.1);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    re_limit <= next_beats;
    ce_limit <= next_writes;
    repeat (RESET_CYCLES - 3) @(posedge clk);
    #(clk_period_ns * 0.1);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  // Write a register, and wait for a command to complete.
  task automatic review_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] value;
    cfg_write(address, data);
    if (address != ADDR_COMMAND) begin
      return;
    end
    value = 32'h10;
    for (int poll = 0; poll < POLL_LIMIT && value[4]; poll++) begin
      cfg_access(1'b0, ADDR_STATUS, 32'h0, value);
    end
    if (value[4]) begin
      fail($sformatf("STATUS %08h: command %08h did not complete", value, data));
    end
  endtask

  // Read a register until it gives the model's value, since the status copy lags a few cycles.
  task automatic review_read(logic [9:0] address, logic [31:0] expected, logic [31:0] mask, string where);
    logic [31:0] value;
    cfg_access(1'b0, address, 32'h0, value);
    for (int poll = 0; poll < POLL_LIMIT && (value & mask) != (expected & mask); poll++) begin
      cfg_access(1'b0, address, 32'h0, value);
    end
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, the model gives %08h under mask %08h", where, address, value,
                     expected, mask));
    end else begin
      $display("  %s: register %03h reads %08h under mask %08h", where, address, value, mask);
    end
  endtask

  // Follow the events: run both streams to each event's counts, settle where asked, then act.
  task automatic run_review();
    int scenario;
    scenario = 0;
    if (event_total == 0) begin
      fail($sformatf("case %s has no events", case_dir));
      return;
    end
    for (int i = 0; i < event_total; i++) begin
      logic [191:0] line;
      int action;
      int beats;
      int writes;
      int records;
      string where;
      line = event_mem[i];
      action = int'(line[3:0]);
      beats = int'(line[47:16]);
      writes = int'(line[79:48]);
      records = int'(line[111:80]);
      if (int'(line[7:4]) != scenario) begin
        end_scenario(scenario);
        scenario = int'(line[7:4]);
        review_scenario = scenario;
        describe_scenario(scenario);
      end
      where = $sformatf("%s event %0d", scenario_name(scenario), i);

      // run the streams to the event's counts
      rpt_hold <= line[9];
      re_limit <= beats;
      ce_limit <= writes;
      while (!(re_sent >= beats && ce_sent >= writes)) begin
        @(posedge clk);
      end

      // wait for every record the model has given so far, then for the pipeline behind them
      if (line[8]) begin
        while (expect_index < records) begin
          @(posedge clk);
        end
        repeat (SETTLE_CYCLES) @(posedge clk);
      end
      if (re_sent != beats || ce_sent != writes || expect_index > records) begin
        fail($sformatf("%s: %0d beats, %0d writes and %0d records, the model has %0d, %0d and %0d", where,
                       re_sent, ce_sent, expect_index, beats, writes, records));
      end

      // act
      case (action)
        EVENT_MARK: begin
          $display("  %s: start after %0d beats and %0d estimate writes", where, beats, writes);
        end
        EVENT_RESET: begin
          $display("  %s: compute reset after %0d beats and %0d estimate writes, %0d records out", where, beats,
                   writes, expect_index);
          if (i + 1 < event_total) begin
            review_reset(int'(event_mem[i + 1][47:16]), int'(event_mem[i + 1][79:48]));
          end else begin
            review_reset(re_total, ce_total);
          end
        end
        EVENT_WRITE: begin
          $display("  %s: write %08h to %03h after %0d beats and %0d estimate writes, %0d of %0d records out",
                   where, line[159:128], line[121:112], beats, writes, expect_index, records);
          review_write(line[121:112], line[159:128]);
        end
        EVENT_READ: begin
          review_read(line[121:112], line[159:128], line[191:160], where);
        end
        default: begin
          fail($sformatf("%s: unknown action %0d", where, action));
        end
      endcase
    end

    // finish the streams
    rpt_hold <= 1'b0;
    re_limit <= re_total;
    ce_limit <= ce_total;
    wait_case_done();
    end_scenario(scenario);
  endtask

  // Hold every input idle once the run has drained. No record may come out, and idle_stretch marks the
  // stretch for the clock gate check of ime_gate_tb, which sees inside the design.
  task automatic hold_idle();
    int records_before;
    records_before = records_seen;
    repeat (IDLE_SETTLE_CYCLES) @(posedge clk);
    $display("idle: %0d cycles with no input from cycle %0d", IDLE_STRETCH_CYCLES, cycle);
    idle_stretch <= 1'b1;
    repeat (IDLE_STRETCH_CYCLES) begin
      @(posedge clk);
      if (re_valid || ce_valid || cfg_req) begin
        fail("an input is active in the idle stretch");
      end
      if (rpt_valid) begin
        fail($sformatf("record %s presented in the idle stretch", record_text(rpt_data)));
      end
    end
    idle_stretch <= 1'b0;
    @(posedge clk);
    if (records_seen != records_before) begin
      fail($sformatf("%0d records taken in the idle stretch", records_seen - records_before));
    end
  endtask

  // Print the workload figures and hold them to the specification.
  task automatic report_throughput();
    real re_per_cycle;
    real cycles_per_pair;
    if (beat_span_start >= 0) begin
      beat_cycles_total += beat_span_last - beat_span_start + 1;
    end
    if (pair_span_count > 1) begin
      pair_cycles_total += pair_span_last - pair_span_start;
      pair_steps_total += pair_span_count - 1;
    end
    if (beat_cycles_total == 0 || pair_steps_total == 0) begin
      fail("workload gave no beats or fewer than two pairs to measure");
      return;
    end
    re_per_cycle = real'(res_total) / real'(beat_cycles_total);
    cycles_per_pair = real'(pair_cycles_total) / real'(pair_steps_total);
    $display("FIGURE re_per_cycle %0.4f", re_per_cycle);
    $display("FIGURE cycles_per_sinr_pair %0.4f", cycles_per_pair);
    $display("FIGURE burst_start_ns %0.3f", burst_start_ns);
    $display("FIGURE burst_end_ns %0.3f", burst_end_ns);
    if (re_per_cycle < real'(LANES)) begin
      fail($sformatf("re_per_cycle %0.4f is below %0d", re_per_cycle, LANES));
    end
    if (cycles_per_pair > PAIR_CYCLES) begin
      fail($sformatf("cycles_per_sinr_pair %0.4f is above %0.1f", cycles_per_pair, PAIR_CYCLES));
    end
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep=%d", copy_sweep));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    case_dir = {"tests/cases/", test};
    if (test == "reset_config") begin
      case_dir = "tests/cases/equal_interference";
    end
    if (test == "reset_both") begin
      case_dir = "tests/cases/errors";
    end
    void'($value$plusargs("case=%s", case_dir));

    // set the run's traffic
    case (test)
      "workload": begin
        ready_percent = 100;
      end
      "switch": begin
        ce_gap_percent = 20;
        ready_percent = 80;
      end
      "stalls": begin
        re_gap_percent = 10;
        ce_gap_percent = 10;
        ready_percent = 60;
        ready_low_cycles = 2000;
      end
      "carriers": begin
        re_gap_percent = 15;
        ce_gap_percent = 15;
        ready_percent = 75;
        lead_writes = 1'b1;
      end
      "review": begin
        ready_percent = 80;
      end
      "reset_both": begin
        re_gap_percent = 10;
        ce_gap_percent = 10;
        ready_percent = 70;
        random_start = 1'b1;
      end
      default: begin
        re_gap_percent = 15;
        ce_gap_percent = 15;
        ready_percent = 75;
      end
    endcase
    $display("run %s: clk %0.4f ns, cfg_clk %0.3f ns, seed %0d", test, clk_period_ns, cfg_period_ns, seed);
    load_case();


    // Start cfg_clk at a random phase; the ratio of the periods is not an integer.
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(cfg_period_ns * real'($urandom_range(1000)) / 1000.0);
        forever begin
          #(cfg_period_ns / 2.0);
          cfg_clk = ~cfg_clk;
        end
      end
      begin
        #(5.0e6);
        $display("BENCH FAIL: watchdog, run longer than 5 ms of simulated time");
        $finish;
      end
    join_none

    // reset
    if (random_start) begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      junk_inputs <= 1'b1;
      fork
        begin
          cfg_step();
          while (junk_inputs) begin
            cfg_req = 1'($urandom);
            cfg_we = 1'($urandom);
            cfg_addr = 10'($urandom);
            cfg_wdata = $urandom;
            cfg_step();
          end
          cfg_req = 1'b0;
        end
      join_none
      repeat ($urandom_range(16, 64)) @(posedge clk);
      run_reset_both();
    end else begin
      initial_reset();
      cfg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
      apply_configuration();
      if (test == "reset_compute") begin
        run_reset_compute();
      end else if (test == "reset_config") begin
        run_reset_config();
      end else if (test == "review") begin
        run_review();
        check_status(32'h0);
      end else begin
        if (lead_writes) begin
          $display("lead writes: each set's first write comes in the cycle after a first write of the paired");
          $display("  carrier (carrier bit 0 inverted) that selects no macro, so the sequence preparation starts");
          $display("  twice in a row");
          $display("  checks: the sequences are prepared for the set's own carrier, records bit-exact, and");
          $display("          DROPS counts no restart");
        end
        if (test == "stalls") begin
          run_throttle_case();
        end else if (test == "saturation") begin
          run_saturation_case();
        end else begin
          run_case();
        end
        check_status(32'h0);
        if (lead_writes) begin
          check_leads();
        end
      end
    end

    // Leave the workload run without the idle stretch, since its activity over the whole run gives the power.
    if (test != "workload") begin
      hold_idle();
    end

    // verdict
    if (records_seen == 0) begin
      fail("no record was compared");
    end
    if (expect_index != expect_total) begin
      fail($sformatf("%0d of %0d expected records arrived", expect_index, expect_total));
    end
    $display("%0d records compared, %0d beats and %0d estimate writes accepted", records_seen, re_sent, ce_sent);
    if (test == "workload") begin
      report_throughput();
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
