// Clock gate idle check

module ime_gate_tb;

  localparam int GATES = 26;

  ime_tb bench ();

  logic [GATES-1:0] enable;
  string gate_name [GATES];
  int open_cycles [GATES];
  int stretch_cycles = 0;
  bit judged = 1'b0;

  // unit gates
  assign enable[0] = bench.dut.u_re_in.u_clock_gate.en;
  assign enable[1] = bench.dut.u_ce_buf.u_clock_gate.en;
  assign enable[2] = bench.dut.u_gold.u_clock_gate.en;
  assign enable[3] = bench.dut.g_lane[0].u_residual.u_clock_gate.en;
  assign enable[4] = bench.dut.g_lane[0].u_cov_lane.u_clock_gate.en;
  assign enable[5] = bench.dut.u_accum.u_clock_gate.en;
  assign enable[6] = bench.dut.u_filter.u_clock_gate.en;
  assign enable[7] = bench.dut.u_sinr.u_clock_gate.en;
  assign enable[8] = bench.dut.u_report.u_clock_gate.en;

  // register and crossing gates
  // The status gates are left out. The status is sent continuously, so they open once in every handshake.
  assign enable[9] = bench.dut.u_regs.u_config_gate.en;
  assign enable[10] = bench.dut.u_cdc.u_shadow_gate.en;

  // macro gates
  assign enable[11] = bench.dut.u_ce_buf.u_ce_nbr0.u_read_gate.en;
  assign enable[12] = bench.dut.u_ce_buf.u_ce_nbr0.u_write_gate.en;
  assign enable[13] = bench.dut.u_ce_buf.u_ce_nbr1.u_read_gate.en;
  assign enable[14] = bench.dut.u_ce_buf.u_ce_nbr1.u_write_gate.en;
  assign enable[15] = bench.dut.u_ce_buf.u_ce_srv.u_read_gate.en;
  assign enable[16] = bench.dut.u_ce_buf.u_ce_srv.u_write_gate.en;
  assign enable[17] = bench.dut.u_filter.u_fs_b0_lo.u_read_gate.en;
  assign enable[18] = bench.dut.u_filter.u_fs_b0_lo.u_write_gate.en;
  assign enable[19] = bench.dut.u_filter.u_fs_b0_hi.u_read_gate.en;
  assign enable[20] = bench.dut.u_filter.u_fs_b0_hi.u_write_gate.en;
  assign enable[21] = bench.dut.u_filter.u_fs_b1_lo.u_read_gate.en;
  assign enable[22] = bench.dut.u_filter.u_fs_b1_lo.u_write_gate.en;
  assign enable[23] = bench.dut.u_filter.u_fs_b1_hi.u_read_gate.en;
  assign enable[24] = bench.dut.u_filter.u_fs_b1_hi.u_write_gate.en;
  assign enable[25] = bench.dut.u_report.u_rpt_ram.u_gate.en;

  initial begin
    gate_name = '{"u_re_in.u_clock_gate", "u_ce_buf.u_clock_gate", "u_gold.u_clock_gate",
                  "g_lane[0].u_residual.u_clock_gate", "g_lane[0].u_cov_lane.u_clock_gate",
                  "u_accum.u_clock_gate", "u_filter.u_clock_gate", "u_sinr.u_clock_gate",
                  "u_report.u_clock_gate", "u_regs.u_config_gate", "u_cdc.u_shadow_gate",
                  "u_ce_nbr0.u_read_gate",
                  "u_ce_nbr0.u_write_gate", "u_ce_nbr1.u_read_gate", "u_ce_nbr1.u_write_gate",
                  "u_ce_srv.u_read_gate", "u_ce_srv.u_write_gate", "u_fs_b0_lo.u_read_gate",
                  "u_fs_b0_lo.u_write_gate", "u_fs_b0_hi.u_read_gate", "u_fs_b0_hi.u_write_gate",
                  "u_fs_b1_lo.u_read_gate", "u_fs_b1_lo.u_write_gate", "u_fs_b1_hi.u_read_gate",
                  "u_fs_b1_hi.u_write_gate", "u_rpt_ram.u_gate"};
    for (int gate = 0; gate < GATES; gate++) begin
      open_cycles[gate] = 0;
    end
  end

  // Count the cycles in which each gate is open during the idle stretch
  always @(posedge bench.clk) begin
    if (bench.idle_stretch) begin
      stretch_cycles <= stretch_cycles + 1;
      for (int gate = 0; gate < GATES; gate++) begin
        if (enable[gate] !== 1'b0) begin
          open_cycles[gate] <= open_cycles[gate] + 1;
        end
      end
    end
  end

  // Judge every gate when the stretch ends
  always @(negedge bench.idle_stretch) begin
    int closed;
    closed = 0;
    judged = 1'b1;
    if (stretch_cycles == 0) begin
      bench.fail("gates: the idle stretch held no cycle");
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (open_cycles[gate] != 0) begin
        bench.fail($sformatf("gates: %s open in %0d of %0d idle cycles", gate_name[gate], open_cycles[gate],
                             stretch_cycles));
      end else begin
        closed++;
      end
    end
    $display("gates: %0d of %0d clock gates closed for all %0d idle cycles", closed, GATES, stretch_cycles);
  end

  // Say when a run has no stretch to check
  initial begin
    #1;
    if (bench.test == "workload") begin
      $display("gates: the workload run has no idle stretch, so no gate is checked");
    end
  end

  // Fail any other run that ended before its idle stretch was judged
  final begin
    if (!judged && bench.test != "workload") begin
      $display("BENCH FAIL: gates: no idle stretch was checked");
    end
  end

endmodule
