// Interference measurement engine

module ime #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // RE input, west
  input  logic         re_valid,
  output logic         re_ready,
  input  logic [95:0]  re_data,
  input  logic [38:0]  re_tag,

  // channel estimates, north
  input  logic         ce_valid,
  output logic         ce_ready,
  input  logic [2:0]   ce_we,
  input  logic [6:0]   ce_addr,
  input  logic [1:0]   ce_carrier,
  input  logic [3:0]   ce_subframe,
  input  logic [3:0]   ce_burst,
  input  logic         ce_first,
  input  logic         ce_last,
  input  logic [191:0] ce_data,

  // reports, east
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [31:0]  rpt_data,

  // registers, south
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // resets
  logic          rst;
  logic          cfg_rst;

  // configuration crossing
  logic [523:0]  config_fields;
  logic          config_pending;
  logic          config_lock;
  logic          config_taken;
  logic          command_start;
  logic          command_release;
  logic [3:0]    command_restart;
  logic          command_busy;
  logic [57:0]   status_copy;
  logic          copy_request;
  logic          copy_busy;
  logic          pending;
  logic [1023:0] shadow;
  logic          cmd_valid;
  logic          cmd_release;
  logic [3:0]    cmd_restart;
  logic          cmd_done;
  logic [63:0]   status;

  // buffer state
  logic [3:0]    buffer_state;
  logic [1:0]    set_carrier;
  logic [3:0]    set_burst;
  logic [6:0]    set_rb_count;
  logic [3:0]    set_last_subband;
  logic          buffer_ready;
  logic          buffer_hold;
  logic          burst_start;
  logic          burst_end;
  logic [15:0]   discard_count;
  logic [15:0]   drop_count;
  logic [15:0]   error_count;
  logic          beats_busy;
  logic          snapshots_busy;
  logic          discard;
  logic [3:0]    restart;

  // sequences
  logic          prep_start;
  logic [3:0]    prep_subframe;
  logic [6:0]    prep_rb_count;
  logic [3:0]    prep_im_symbol;
  logic [8:0]    prep_nbr_id [2];
  logic [1:0]    prep_nbr_enable;
  logic [8:0]    prep_nzp_id [4];
  logic [3:0]    prep_nzp_symbol [4];
  logic          prep_done;
  logic [6:0]    gold_prb;
  logic          gold_step;
  logic          look_next;
  logic          look_type;
  logic [1:0]    look_process;
  logic [3:0]    look_symbol [2];
  logic [3:0]    look_subcarrier [2];
  logic          look_j [2];
  logic [1:0]    look_hit [2];
  logic [1:0]    look_nbr0 [2];
  logic [1:0]    look_nbr1 [2];
  logic [1:0]    look_nzp [2];

  // serving lines and estimate words
  logic [3:0]    next_loaded;
  logic          move;
  logic [1:0]    move_process;
  logic [3:0]    move_subband;
  logic          line_take;
  logic [1:0]    line_process;
  logic          line_next;
  logic          neighbor_read;
  logic [6:0]    neighbor_address;
  logic [63:0]   nbr0_word;
  logic [63:0]   nbr1_word;
  logic [63:0]   srv0_word;
  logic [63:0]   srv1_word;
  logic          srv_request;
  logic [6:0]    srv_address;
  logic          srv_grant;
  logic          srv_return;
  logic [63:0]   srv_data;

  // lanes
  logic          lane_valid [LANES];
  logic          lane_type;
  logic          lane_j [LANES];
  logic [1:0]    lane_hit [LANES];
  logic [1:0]    lane_pilot_nbr0 [LANES];
  logic [1:0]    lane_pilot_nbr1 [LANES];
  logic [1:0]    lane_pilot_nzp [LANES];
  logic [47:0]   lane_re [LANES];
  logic          lane_e_valid [LANES];
  logic [55:0]   lane_e [LANES];
  logic signed [28:0] lane_r11 [LANES];
  logic signed [28:0] lane_r22 [LANES];
  logic signed [28:0] lane_rr12 [LANES];
  logic signed [28:0] lane_ri12 [LANES];

  // slots and snapshots
  logic          slot_valid;
  logic          slot_add;
  logic          slot_first;
  logic          slot_start;
  logic          slot_close;
  logic          slot_end;
  logic [1:0]    slot_process;
  logic [3:0]    slot_subband;
  logic          re_busy;
  logic          accum_busy;
  logic          credit_return;
  logic          snapshot_valid;
  logic [143:0]  snapshot_value;
  logic [11:0]   snapshot_tag;
  logic          snapshot_pop;
  logic          filter_busy;

  // SINR and reports
  logic [7:0]    queue_pairs;
  logic          sinr_in_valid;
  logic [95:0]   sinr_state;
  logic [63:0]   sinr_srv0;
  logic [63:0]   sinr_srv1;
  logic [11:0]   sinr_tag;
  logic          sinr_first;
  logic          sinr_out_valid;
  logic [31:0]   sinr_rec0;
  logic [31:0]   sinr_rec1;

  assign scan_out = '0;

  // Synchronize each reset in its own domain
  ime_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst      (rst)
  );

  ime_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .test_mode(test_mode),
    .rst      (cfg_rst)
  );

  // Registers and crossings
  ime_regs u_regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .test_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .config_fields  (config_fields),
    .config_pending (config_pending),
    .config_lock    (config_lock),
    .config_taken   (config_taken),
    .command_start  (command_start),
    .command_release(command_release),
    .command_restart(command_restart),
    .command_busy   (command_busy),
    .status_copy    (status_copy)
  );

  assign status = {error_count, discard_count, drop_count, 6'd0, set_burst, set_carrier, buffer_state};

  ime_cdc u_cdc (
    .test_en        (scan_en),
    .clk            (clk),
    .rst            (rst),
    .copy_request   (copy_request),
    .copy_busy      (copy_busy),
    .pending        (pending),
    .shadow         (shadow),
    .cmd_valid      (cmd_valid),
    .cmd_release    (cmd_release),
    .cmd_restart    (cmd_restart),
    .cmd_done       (cmd_done),
    .status         (status),
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .config_fields  (config_fields),
    .config_pending (config_pending),
    .config_lock    (config_lock),
    .config_taken   (config_taken),
    .command_start  (command_start),
    .command_release(command_release),
    .command_restart(command_restart),
    .command_busy   (command_busy),
    .status_copy    (status_copy)
  );

  // Input stage
  ime_re_in #(
    .LANES(LANES)
  ) u_re_in (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .re_valid        (re_valid),
    .re_ready        (re_ready),
    .re_data         (re_data),
    .re_tag          (re_tag),
    .buffer_ready    (buffer_ready),
    .buffer_hold     (buffer_hold),
    .burst_start     (burst_start),
    .set_carrier     (set_carrier),
    .set_burst       (set_burst),
    .set_rb_count    (set_rb_count),
    .set_last_subband(set_last_subband),
    .burst_end       (burst_end),
    .next_loaded     (next_loaded),
    .move            (move),
    .move_process    (move_process),
    .move_subband    (move_subband),
    .line_take       (line_take),
    .line_process    (line_process),
    .line_next       (line_next),
    .neighbor_read   (neighbor_read),
    .neighbor_address(neighbor_address),
    .gold_ready      (prep_done),
    .gold_prb        (gold_prb),
    .gold_step       (gold_step),
    .look_next       (look_next),
    .look_type       (look_type),
    .look_process    (look_process),
    .look_symbol     (look_symbol),
    .look_subcarrier (look_subcarrier),
    .look_j          (look_j),
    .look_hit        (look_hit),
    .look_nbr0       (look_nbr0),
    .look_nbr1       (look_nbr1),
    .look_nzp        (look_nzp),
    .credit_return   (credit_return),
    .lane_valid      (lane_valid),
    .lane_type       (lane_type),
    .lane_j          (lane_j),
    .lane_hit        (lane_hit),
    .lane_pilot_nbr0 (lane_pilot_nbr0),
    .lane_pilot_nbr1 (lane_pilot_nbr1),
    .lane_pilot_nzp  (lane_pilot_nzp),
    .lane_re         (lane_re),
    .slot_valid      (slot_valid),
    .slot_add        (slot_add),
    .slot_first      (slot_first),
    .slot_start      (slot_start),
    .slot_close      (slot_close),
    .slot_end        (slot_end),
    .slot_process    (slot_process),
    .slot_subband    (slot_subband),
    .busy            (re_busy),
    .drop_count      (drop_count),
    .error_count     (error_count)
  );

  // Pilot sequences
  ime_gold u_gold (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .prep_start     (prep_start),
    .subframe       (prep_subframe),
    .n_rb           (prep_rb_count),
    .l_im           (prep_im_symbol),
    .nbr_id         (prep_nbr_id),
    .nbr_en         (prep_nbr_enable),
    .nzp_id         (prep_nzp_id),
    .l_nzp          (prep_nzp_symbol),
    .prep_done      (prep_done),
    .prb            (gold_prb),
    .step           (gold_step),
    .look_next      (look_next),
    .look_type      (look_type),
    .look_process   (look_process),
    .look_symbol    (look_symbol),
    .look_subcarrier(look_subcarrier),
    .look_j         (look_j),
    .look_hit       (look_hit),
    .look_nbr0      (look_nbr0),
    .look_nbr1      (look_nbr1),
    .look_nzp       (look_nzp)
  );

  // Estimate buffer
  ime_ce_buf u_ce_buf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ce_valid        (ce_valid),
    .ce_ready        (ce_ready),
    .ce_we           (ce_we),
    .ce_addr         (ce_addr),
    .ce_carrier      (ce_carrier),
    .ce_subframe     (ce_subframe),
    .ce_burst        (ce_burst),
    .ce_first        (ce_first),
    .ce_last         (ce_last),
    .ce_data         (ce_data),
    .shadow          (shadow),
    .copy_request    (copy_request),
    .copy_busy       (copy_busy),
    .pending         (pending),
    .cmd_valid       (cmd_valid),
    .cmd_release     (cmd_release),
    .cmd_restart     (cmd_restart),
    .cmd_done        (cmd_done),
    .buffer_state    (buffer_state),
    .set_carrier     (set_carrier),
    .set_burst       (set_burst),
    .set_rb_count    (set_rb_count),
    .set_last_subband(set_last_subband),
    .buffer_ready    (buffer_ready),
    .buffer_hold     (buffer_hold),
    .burst_start     (burst_start),
    .burst_end       (burst_end),
    .discard_count   (discard_count),
    .beats_busy      (beats_busy),
    .snapshots_busy  (snapshots_busy),
    .discard         (discard),
    .restart         (restart),
    .prep_start      (prep_start),
    .prep_subframe   (prep_subframe),
    .prep_rb_count   (prep_rb_count),
    .prep_im_symbol  (prep_im_symbol),
    .prep_nbr_id     (prep_nbr_id),
    .prep_nbr_enable (prep_nbr_enable),
    .prep_nzp_id     (prep_nzp_id),
    .prep_nzp_symbol (prep_nzp_symbol),
    .prep_done       (prep_done),
    .move            (move),
    .move_process    (move_process),
    .move_subband    (move_subband),
    .next_loaded     (next_loaded),
    .line_take       (line_take),
    .line_process    (line_process),
    .line_next       (line_next),
    .neighbor_read   (neighbor_read),
    .neighbor_address(neighbor_address),
    .nbr0_word       (nbr0_word),
    .nbr1_word       (nbr1_word),
    .srv0_word       (srv0_word),
    .srv1_word       (srv1_word),
    .srv_request     (srv_request),
    .srv_address     (srv_address),
    .srv_grant       (srv_grant),
    .srv_return      (srv_return),
    .srv_data        (srv_data)
  );

  assign beats_busy = re_busy || accum_busy;
  assign snapshots_busy = snapshot_valid || filter_busy;

  // Residual and covariance lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ime_residual u_residual (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .in_valid     (lane_valid[lane]),
      .in_type      (lane_type),
      .in_j         (lane_j[lane]),
      .in_hit       (lane_hit[lane]),
      .in_pilot_nbr0(lane_pilot_nbr0[lane]),
      .in_pilot_nbr1(lane_pilot_nbr1[lane]),
      .in_pilot_nzp (lane_pilot_nzp[lane]),
      .in_re        (lane_re[lane]),
      .in_nbr0      (nbr0_word),
      .in_nbr1      (nbr1_word),
      .in_srv0      (srv0_word),
      .in_srv1      (srv1_word),
      .out_valid    (lane_e_valid[lane]),
      .out_e        (lane_e[lane])
    );

    ime_cov_lane u_cov_lane (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .in_valid(lane_e_valid[lane]),
      .in_e    (lane_e[lane]),
      .out_r11 (lane_r11[lane]),
      .out_r22 (lane_r22[lane]),
      .out_rr12(lane_rr12[lane]),
      .out_ri12(lane_ri12[lane])
    );
  end

  // Accumulator sets and snapshots
  ime_accum #(
    .LANES(LANES)
  ) u_accum (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid),
    .slot_add      (slot_add),
    .slot_first    (slot_first),
    .slot_start    (slot_start),
    .slot_close    (slot_close),
    .slot_end      (slot_end),
    .slot_process  (slot_process),
    .slot_subband  (slot_subband),
    .lane_r11      (lane_r11),
    .lane_r22      (lane_r22),
    .lane_rr12     (lane_rr12),
    .lane_ri12     (lane_ri12),
    .set_carrier   (set_carrier),
    .set_burst     (set_burst),
    .discard       (discard),
    .snapshot_valid(snapshot_valid),
    .snapshot_value(snapshot_value),
    .snapshot_tag  (snapshot_tag),
    .snapshot_pop  (snapshot_pop),
    .busy          (accum_busy)
  );

  assign credit_return = snapshot_pop;

  // Filter
  ime_filter u_filter (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .snapshot_valid(snapshot_valid),
    .snapshot_value(snapshot_value),
    .snapshot_tag  (snapshot_tag),
    .snapshot_pop  (snapshot_pop),
    .shadow        (shadow),
    .queue_pairs   (queue_pairs),
    .restart       (restart),
    .srv_request   (srv_request),
    .srv_address   (srv_address),
    .srv_grant     (srv_grant),
    .srv_return    (srv_return),
    .srv_data      (srv_data),
    .sinr_valid    (sinr_in_valid),
    .sinr_state    (sinr_state),
    .sinr_srv0     (sinr_srv0),
    .sinr_srv1     (sinr_srv1),
    .sinr_tag      (sinr_tag),
    .sinr_first    (sinr_first),
    .sinr_done     (sinr_out_valid),
    .busy          (filter_busy)
  );

  // SINR
  ime_sinr u_sinr (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (sinr_in_valid),
    .in_state (sinr_state),
    .in_srv0  (sinr_srv0),
    .in_srv1  (sinr_srv1),
    .in_tag   (sinr_tag),
    .in_first (sinr_first),
    .out_valid(sinr_out_valid),
    .out_rec0 (sinr_rec0),
    .out_rec1 (sinr_rec1)
  );

  // Reports
  ime_report u_report (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sinr_valid   (sinr_out_valid),
    .sinr_rec0    (sinr_rec0),
    .sinr_rec1    (sinr_rec1),
    .queue_pairs  (queue_pairs),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data)
  );

endmodule
