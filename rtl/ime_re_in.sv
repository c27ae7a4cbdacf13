// RE input stage

module ime_re_in #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // RE port
  input  logic        re_valid,
  output logic        re_ready,
  input  logic [95:0] re_data,
  input  logic [38:0] re_tag,

  // buffer state
  input  logic        buffer_ready,
  input  logic        buffer_hold,
  input  logic        burst_start,
  input  logic [1:0]  set_carrier,
  input  logic [3:0]  set_burst,
  input  logic [6:0]  set_rb_count,
  input  logic [3:0]  set_last_subband,
  output logic        burst_end,

  // serving lines
  input  logic [3:0]  next_loaded,
  output logic        move,
  output logic [1:0]  move_process,
  output logic [3:0]  move_subband,
  output logic        line_take,
  output logic [1:0]  line_process,
  output logic        line_next,

  // neighbor estimate reads
  output logic        neighbor_read,
  output logic [6:0]  neighbor_address,

  // pilot lookup
  input  logic        gold_ready,
  input  logic [6:0]  gold_prb,
  output logic        gold_step,
  output logic        look_next,
  output logic        look_type,
  output logic [1:0]  look_process,
  output logic [3:0]  look_symbol [2],
  output logic [3:0]  look_subcarrier [2],
  input  logic        look_j [2],
  input  logic [1:0]  look_hit [2],
  input  logic [1:0]  look_nbr0 [2],
  input  logic [1:0]  look_nbr1 [2],
  input  logic [1:0]  look_nzp [2],

  // snapshot credits
  input  logic        credit_return,

  // lanes at s2
  output logic        lane_valid [LANES],
  output logic        lane_type,
  output logic        lane_j [LANES],
  output logic [1:0]  lane_hit [LANES],
  output logic [1:0]  lane_pilot_nbr0 [LANES],
  output logic [1:0]  lane_pilot_nbr1 [LANES],
  output logic [1:0]  lane_pilot_nzp [LANES],
  output logic [47:0] lane_re [LANES],

  // slot control at s2
  output logic        slot_valid,
  output logic        slot_add,
  output logic        slot_first,
  output logic        slot_start,
  output logic        slot_close,
  output logic        slot_end,
  output logic [1:0]  slot_process,
  output logic [3:0]  slot_subband,

  // status
  output logic        busy,
  output logic [15:0] drop_count,
  output logic [15:0] error_count
);

  // port side, free clock
  logic        accept;
  logic        load_beat;
  logic        beat_valid;
  logic        beat_valid_next;
  logic [95:0] beat_data;
  logic [38:0] beat_tag;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [95:0] skid_data;
  logic [38:0] skid_tag;
  logic        end_hold;
  logic        end_hold_next;
  logic        ready_next;

  // beat fields
  logic [1:0]  beat_carrier;
  logic [1:0]  beat_process;
  logic [3:0]  beat_subband;
  logic        beat_type;
  logic [6:0]  beat_prb;
  logic [3:0]  beat_burst;
  logic        beat_end;
  logic [3:0]  process_select;

  // decision
  logic        mismatch;
  logic [3:0]  current_subband;
  logic        subband_same;
  logic        subband_step;
  logic        protocol_error;
  logic        own_close;
  logic [3:0]  open_with_beat;
  logic [2:0]  open_count;
  logic [2:0]  open_with_beat_count;
  logic [2:0]  closes;
  logic        credit_short;
  logic        line_wait;
  logic        gold_wait;
  logic        examine;
  logic        take_drop;
  logic        take_error;
  logic        take_process;
  logic        consume;
  logic        second_half;
  logic        slot_fire;

  // gated state
  logic        unit_clock;
  logic        clock_enable;
  logic        phase;
  logic [3:0]  open_sets;
  logic [3:0]  subband_q [4];
  logic [6:0]  last_prb;
  logic [2:0]  credits;

  // stage s1
  logic        s1_valid;
  logic        s1_add;
  logic        s1_first;
  logic        s1_start;
  logic        s1_close;
  logic        s1_end;
  logic [1:0]  s1_process;
  logic [3:0]  s1_subband;
  logic        s1_type;
  logic        s1_lane_valid [LANES];
  logic        s1_j [LANES];
  logic [1:0]  s1_hit [LANES];
  logic [1:0]  s1_pilot_nbr0 [LANES];
  logic [1:0]  s1_pilot_nbr1 [LANES];
  logic [1:0]  s1_pilot_nzp [LANES];
  logic [47:0] s1_re [LANES];

  // lane inputs before s1
  logic        lane_re_valid [LANES];
  logic        lane_look_j [LANES];
  logic [1:0]  lane_look_hit [LANES];
  logic [1:0]  lane_look_nbr0 [LANES];
  logic [1:0]  lane_look_nbr1 [LANES];
  logic [1:0]  lane_look_nzp [LANES];
  logic [47:0] lane_sample [LANES];

  // Take beats into the hold register, or the skid register behind it
  assign accept = re_valid && re_ready;
  assign load_beat = !beat_valid || consume;
  assign beat_valid_next = load_beat ? (skid_valid || accept) : 1'b1;
  assign skid_valid_next = !load_beat && (skid_valid || accept);

  // Hold off beats after an end of burst until that beat is sorted
  assign end_hold_next = (accept && re_tag[20]) || (end_hold && !(consume && beat_end));

  // Decide ready from the next state
  assign ready_next = buffer_ready && !buffer_hold && !burst_end && !skid_valid_next && !end_hold_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      end_hold <= 1'b0;
      re_ready <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      skid_valid <= skid_valid_next;
      end_hold <= end_hold_next;
      re_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      beat_data <= skid_valid ? skid_data : re_data;
      beat_tag <= skid_valid ? skid_tag : re_tag;
    end
    if (!load_beat && accept) begin
      skid_data <= re_data;
      skid_tag <= re_tag;
    end
  end

  // Decode the held beat
  assign beat_carrier = beat_tag[1:0];
  assign beat_process = beat_tag[3:2];
  assign beat_subband = beat_tag[7:4];
  assign beat_type = beat_tag[8];
  assign beat_prb = beat_tag[15:9];
  assign beat_burst = beat_tag[19:16];
  assign beat_end = beat_tag[20];
  assign process_select = 4'b0001 << beat_process;

  // Sort the beat against the set
  assign mismatch = (beat_carrier != set_carrier) || (beat_burst != set_burst);
  assign current_subband = subband_q[beat_process];
  assign subband_same = beat_subband == current_subband;
  assign subband_step = {1'b0, beat_subband} == {1'b0, current_subband} + 5'd1;
  assign protocol_error = (beat_prb >= set_rb_count) || (beat_subband > set_last_subband) || (beat_prb < last_prb) || !(subband_same || subband_step);

  // Count the sets the beat closes
  assign own_close = open_sets[beat_process] && subband_step;
  assign open_with_beat = open_sets | process_select;
  assign open_count = {2'd0, open_sets[0]} + {2'd0, open_sets[1]} + {2'd0, open_sets[2]} + {2'd0, open_sets[3]};
  assign open_with_beat_count = {2'd0, open_with_beat[0]} + {2'd0, open_with_beat[1]} + {2'd0, open_with_beat[2]} + {2'd0, open_with_beat[3]};

  always_comb begin
    if (protocol_error)
      closes = beat_end ? open_count : 3'd0;
    else
      closes = {2'd0, own_close} + (beat_end ? open_with_beat_count : 3'd0);
  end

  // Check the stall conditions
  assign credit_short = closes > credits;
  assign line_wait = subband_step && !next_loaded[beat_process];
  assign gold_wait = {1'b0, beat_prb} > {1'b0, gold_prb} + 8'd1;

  // Sort the beat in its first cycle
  // Beats already taken are sorted against their set during a release too. After an end of burst no beat
  // is held, since none is taken until the end beat is sorted.
  assign examine = beat_valid && buffer_ready && !phase;
  assign take_drop = examine && mismatch;
  assign take_error = examine && !mismatch && protocol_error && !credit_short;
  assign take_process = examine && !mismatch && !protocol_error && !credit_short && !line_wait && !gold_wait;

  // Release the beat, after its second RE with one lane
  if (LANES == 1) begin : g_one_lane_consume
    assign second_half = phase;
    assign consume = take_drop || take_error || phase;
  end else begin : g_two_lane_consume
    assign second_half = 1'b0;
    assign consume = take_drop || take_error || take_process;
  end

  assign slot_fire = take_process || (take_error && beat_end) || second_half;
  assign burst_end = consume && beat_end && !mismatch;

  // Step the sequences toward a beat that will be processed
  assign gold_step = beat_valid && buffer_ready && gold_ready && !mismatch && !protocol_error && !phase && (beat_prb > gold_prb);

  // Look up the pilots of both REs
  assign look_next = beat_prb != gold_prb;
  assign look_type = beat_type;
  assign look_process = beat_process;
  assign look_symbol[0] = beat_tag[24:21];
  assign look_subcarrier[0] = beat_tag[28:25];
  assign look_symbol[1] = beat_tag[33:30];
  assign look_subcarrier[1] = beat_tag[37:34];

  // Read the neighbor words at the PRB
  assign neighbor_read = beat_valid && buffer_ready;
  assign neighbor_address = beat_prb;

  // Move the serving lines when a process starts its next subband
  assign move = take_process && subband_step;
  assign move_process = beat_process;
  assign move_subband = beat_subband;
  assign line_take = slot_fire;
  assign line_process = beat_process;
  assign line_next = subband_step;

  // Route each RE to its lane
  if (LANES == 1) begin : g_one_lane_route
    assign lane_re_valid[0] = phase ? beat_tag[38] : beat_tag[29];
    assign lane_sample[0] = phase ? beat_data[95:48] : beat_data[47:0];
    assign lane_look_j[0] = phase ? look_j[1] : look_j[0];
    assign lane_look_hit[0] = phase ? look_hit[1] : look_hit[0];
    assign lane_look_nbr0[0] = phase ? look_nbr0[1] : look_nbr0[0];
    assign lane_look_nbr1[0] = phase ? look_nbr1[1] : look_nbr1[0];
    assign lane_look_nzp[0] = phase ? look_nzp[1] : look_nzp[0];
  end else begin : g_two_lane_route
    assign lane_re_valid[0] = beat_tag[29];
    assign lane_re_valid[1] = beat_tag[38];
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_sample[lane] = beat_data[48*lane +: 48];
      assign lane_look_j[lane] = look_j[lane];
      assign lane_look_hit[lane] = look_hit[lane];
      assign lane_look_nbr0[lane] = look_nbr0[lane];
      assign lane_look_nbr1[lane] = look_nbr1[lane];
      assign lane_look_nzp[lane] = look_nzp[lane];
    end
  end

  // Gate the decision state and the stages
  assign clock_enable = rst || (beat_valid && buffer_ready) || phase || s1_valid || slot_valid || credit_return || burst_start;

  ime_clock_gate u_clock_gate (
    .clk    (clk),
    .en     (clock_enable),
    .test_en(scan_en),
    .gclk   (unit_clock)
  );

  // Track open sets, subbands and the previous PRB
  always_ff @(posedge unit_clock) begin
    if (rst || burst_start) begin
      open_sets <= '0;
      for (int index = 0; index < 4; index++)
        subband_q[index] <= '0;
      last_prb <= '0;
    end else begin
      if (take_process) begin
        open_sets[beat_process] <= 1'b1;
        subband_q[beat_process] <= beat_subband;
        last_prb <= beat_prb;
      end
      if ((take_process || take_error) && beat_end) begin
        open_sets <= '0;
      end
    end
  end

  // Count the second cycle of a beat with one lane
  always_ff @(posedge unit_clock) begin
    if (rst)
      phase <= 1'b0;
    else if (LANES == 1)
      phase <= take_process;
  end

  // Promise snapshot registers to closing beats
  always_ff @(posedge unit_clock) begin
    if (rst)
      credits <= 3'd6;
    else if (take_process || take_error)
      credits <= credits - closes + {2'd0, credit_return};
    else
      credits <= credits + {2'd0, credit_return};
  end

  // Count dropped and protocol-error beats
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      drop_count <= '0;
      error_count <= '0;
    end else begin
      if (take_drop && drop_count != 16'hFFFF)
        drop_count <= drop_count + 16'd1;
      if (take_error && error_count != 16'hFFFF)
        error_count <= error_count + 16'd1;
    end
  end

  // Register the slot into s1
  always_ff @(posedge unit_clock) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= slot_fire;
  end

  always_ff @(posedge unit_clock) begin
    s1_add <= take_process || second_half;
    s1_first <= LANES == 1 && take_process;
    s1_start <= take_process && (!open_sets[beat_process] || own_close);
    s1_close <= take_process && own_close;
    s1_end <= beat_end && (take_error || (LANES == 1 ? second_half : take_process));
    s1_process <= beat_process;
    s1_subband <= beat_subband;
    s1_type <= beat_type;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_s1_lane
    always_ff @(posedge unit_clock) begin
      s1_lane_valid[lane] <= lane_re_valid[lane] && (take_process || second_half);
      s1_j[lane] <= lane_look_j[lane];
      s1_hit[lane] <= lane_look_hit[lane];
      s1_pilot_nbr0[lane] <= lane_look_nbr0[lane];
      s1_pilot_nbr1[lane] <= lane_look_nbr1[lane];
      s1_pilot_nzp[lane] <= lane_look_nzp[lane];
      s1_re[lane] <= lane_sample[lane];
    end
  end

  // Register s1 into s2 beside the macro data
  always_ff @(posedge unit_clock) begin
    if (rst)
      slot_valid <= 1'b0;
    else
      slot_valid <= s1_valid;
  end

  always_ff @(posedge unit_clock) begin
    slot_add <= s1_add;
    slot_first <= s1_first;
    slot_start <= s1_start;
    slot_close <= s1_close;
    slot_end <= s1_end;
    slot_process <= s1_process;
    slot_subband <= s1_subband;
    lane_type <= s1_type;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_s2_lane
    always_ff @(posedge unit_clock) begin
      lane_valid[lane] <= s1_lane_valid[lane] && s1_valid;
      lane_j[lane] <= s1_j[lane];
      lane_hit[lane] <= s1_hit[lane];
      lane_pilot_nbr0[lane] <= s1_pilot_nbr0[lane];
      lane_pilot_nbr1[lane] <= s1_pilot_nbr1[lane];
      lane_pilot_nzp[lane] <= s1_pilot_nzp[lane];
      lane_re[lane] <= s1_re[lane];
    end
  end

  // Count a held beat as busy, so that a release drains it before the buffer opens
  assign busy = beat_valid || phase || s1_valid || slot_valid;

endmodule
