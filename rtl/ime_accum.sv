// Accumulator sets and snapshots

module ime_accum #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // slot control at s2
  input  logic                slot_valid,
  input  logic                slot_add,
  input  logic                slot_first,
  input  logic                slot_start,
  input  logic                slot_close,
  input  logic                slot_end,
  input  logic [1:0]          slot_process,
  input  logic [3:0]          slot_subband,

  // lane sums, three cycles after s2
  input  logic signed [28:0]  lane_r11 [LANES],
  input  logic signed [28:0]  lane_r22 [LANES],
  input  logic signed [28:0]  lane_rr12 [LANES],
  input  logic signed [28:0]  lane_ri12 [LANES],

  // set tag
  input  logic [1:0]          set_carrier,
  input  logic [3:0]          set_burst,
  input  logic                discard,

  // snapshot FIFO head
  output logic                snapshot_valid,
  output logic [143:0]        snapshot_value,
  output logic [11:0]         snapshot_tag,
  input  logic                snapshot_pop,

  output logic                busy
);

  typedef struct packed {
    logic       add;
    logic       first;
    logic       start;
    logic       close;
    logic       finish;
    logic [1:0] process;
    logic [3:0] subband;
  } slot_t;

  logic                unit_clock;
  logic                clock_enable;

  // control delay beside the lanes
  slot_t               slot_in;
  slot_t               slot_c3;
  slot_t               slot_c4;
  slot_t               slot_c5;
  logic                valid_c3;
  logic                valid_c4;
  logic                valid_c5;

  // lane sum stage
  logic                sum_valid;
  logic                sum_close;
  logic                sum_finish;
  logic [1:0]          sum_process;
  logic [3:0]          sum_subband;
  logic [3:0]          sum_write;
  logic [3:0]          sum_operand;
  logic signed [29:0]  lane_total [4];
  logic signed [29:0]  sum_value [4];
  logic                sum_start;

  // accumulate loop
  logic signed [35:0]  accumulator [4][4];
  logic signed [35:0]  operand [4];
  logic signed [36:0]  total [4];
  logic signed [35:0]  saturated [4];
  logic [3:0]          open_sets;
  logic [3:0]          open_after;
  logic [3:0]          set_subband [4];
  logic [3:0]          flush_pending;
  logic [1:0]          flush_process;
  logic                flush;
  logic                push;
  logic [1:0]          push_process;
  logic [143:0]        push_value;
  logic [11:0]         push_tag;

  // snapshot FIFO, five behind the head register
  // The entries are packed arrays, so that synthesis builds them as registers and no memory takes
  // the read pointer into a copy of its own.
  logic [4:0][143:0]   fifo_value;
  logic [4:0][11:0]    fifo_tag;
  logic [2:0]          write_pointer;
  logic [2:0]          read_pointer;
  logic [2:0]          fifo_count;
  logic                head_load;
  logic                fifo_push;
  logic                fifo_pop;

  // Gate the unit on slots, flushes, discards and pops
  assign clock_enable = rst || slot_valid || valid_c3 || valid_c4 || valid_c5 || sum_valid || (|flush_pending) || discard || snapshot_pop;

  ime_clock_gate u_clock_gate (
    .clk    (clk),
    .en     (clock_enable),
    .test_en(scan_en),
    .gclk   (unit_clock)
  );

  // Delay the slot control to meet the lane sums
  assign slot_in = '{slot_add, slot_first, slot_start, slot_close, slot_end, slot_process, slot_subband};

  always_ff @(posedge unit_clock) begin
    if (rst) begin
      valid_c3 <= 1'b0;
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
    end else begin
      valid_c3 <= slot_valid;
      valid_c4 <= valid_c3;
      valid_c5 <= valid_c4;
    end
  end

  always_ff @(posedge unit_clock) begin
    slot_c3 <= slot_in;
    slot_c4 <= slot_c3;
    slot_c5 <= slot_c4;
  end

  // Sum the lanes
  // With one lane a beat's two REs come in two slots. The first RE's products wait here for the second, so
  // that the set takes the beat's sum and saturates once, as with two lanes. The first slot writes no set,
  // and its start goes with the sum.
  if (LANES == 1) begin : g_one_lane
    logic signed [28:0] first_value [4];
    logic               first_start;

    always_ff @(posedge unit_clock) begin
      if (valid_c5 && slot_c5.first) begin
        first_value[0] <= lane_r11[0];
        first_value[1] <= lane_r22[0];
        first_value[2] <= lane_rr12[0];
        first_value[3] <= lane_ri12[0];
        first_start <= slot_c5.start;
      end
    end

    assign lane_total[0] = 30'(first_value[0]) + 30'(lane_r11[0]);
    assign lane_total[1] = 30'(first_value[1]) + 30'(lane_r22[0]);
    assign lane_total[2] = 30'(first_value[2]) + 30'(lane_rr12[0]);
    assign lane_total[3] = 30'(first_value[3]) + 30'(lane_ri12[0]);
    assign sum_start = first_start;
  end else begin : g_two_lanes
    assign sum_start = slot_c5.start;
    assign lane_total[0] = 30'(lane_r11[0]) + 30'(lane_r11[1]);
    assign lane_total[1] = 30'(lane_r22[0]) + 30'(lane_r22[1]);
    assign lane_total[2] = 30'(lane_rr12[0]) + 30'(lane_rr12[1]);
    assign lane_total[3] = 30'(lane_ri12[0]) + 30'(lane_ri12[1]);
  end

  // Register the lane sum with its slot
  always_ff @(posedge unit_clock) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= valid_c5;
  end

  always_ff @(posedge unit_clock) begin
    for (int element = 0; element < 4; element++)
      sum_value[element] <= lane_total[element];
    sum_close <= slot_c5.close;
    sum_finish <= slot_c5.finish;
    sum_process <= slot_c5.process;
    sum_subband <= slot_c5.subband;
    sum_write <= (valid_c5 && slot_c5.add && !slot_c5.first) ? (4'b0001 << slot_c5.process) : 4'b0000;
    sum_operand <= sum_start ? 4'b0000 : (4'b0001 << slot_c5.process);
  end

  // Add into the process's set and saturate
  // The select is one-hot and registered, so the loop holds only the AND-OR select, the adder and the clamp.
  for (genvar element = 0; element < 4; element++) begin : g_element
    always_comb begin
      operand[element] = '0;
      for (int index = 0; index < 4; index++) begin
        if (sum_operand[index])
          operand[element] = operand[element] | accumulator[index][element];
      end
    end

    assign total[element] = 37'(operand[element]) + 37'(sum_value[element]);

    always_comb begin
      if (total[element][36] != total[element][35])
        saturated[element] = total[element][36] ? {1'b1, 35'd0} : {1'b0, {35{1'b1}}};
      else
        saturated[element] = total[element][35:0];
    end

    for (genvar p = 0; p < 4; p++) begin : g_process
      always_ff @(posedge unit_clock) begin
        if (sum_valid && sum_write[p])
          accumulator[p][element] <= saturated[element];
      end
    end
  end

  // Close the old set before the add, then every open set after an end of burst
  assign open_after = open_sets | sum_write;

  always_comb begin
    flush_process = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (flush_pending[index])
        flush_process = 2'(index);
    end
  end

  assign flush = |flush_pending;
  assign push = (sum_valid && sum_close) || flush;
  assign push_process = flush ? flush_process : sum_process;
  assign push_value = {accumulator[push_process][3], accumulator[push_process][2], accumulator[push_process][1], accumulator[push_process][0]};
  assign push_tag = {set_burst, set_carrier, push_process, set_subband[push_process]};

  always_ff @(posedge unit_clock) begin
    if (rst) begin
      open_sets <= '0;
      flush_pending <= '0;
    end else if (discard) begin
      open_sets <= '0;
      flush_pending <= '0;
    end else if (sum_valid && sum_finish) begin
      open_sets <= open_after;
      flush_pending <= open_after;
    end else if (flush) begin
      open_sets[flush_process] <= 1'b0;
      flush_pending[flush_process] <= 1'b0;
    end else if (sum_valid) begin
      open_sets <= open_after;
    end
  end

  always_ff @(posedge unit_clock) begin
    for (int index = 0; index < 4; index++) begin
      if (sum_valid && sum_write[index])
        set_subband[index] <= sum_subband;
    end
  end

  // Keep closed sets in close order, the oldest in a head register
  // The head is registered so that the filter's issue logic starts from flip-flops. A set closing into an
  // empty FIFO goes straight to the head, so the head and the five behind it make the six snapshot registers.
  assign head_load = !snapshot_valid || snapshot_pop;
  assign fifo_pop = head_load && fifo_count != 3'd0;
  assign fifo_push = push && !(head_load && fifo_count == 3'd0);

  always_ff @(posedge unit_clock) begin
    if (fifo_push) begin
      fifo_value[write_pointer] <= push_value;
      fifo_tag[write_pointer] <= push_tag;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        write_pointer <= (write_pointer == 3'd4) ? 3'd0 : write_pointer + 3'd1;
      if (fifo_pop)
        read_pointer <= (read_pointer == 3'd4) ? 3'd0 : read_pointer + 3'd1;
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  always_ff @(posedge unit_clock) begin
    if (rst)
      snapshot_valid <= 1'b0;
    else if (head_load)
      snapshot_valid <= fifo_count != 3'd0 || push;
  end

  always_ff @(posedge unit_clock) begin
    if (fifo_pop) begin
      snapshot_value <= fifo_value[read_pointer];
      snapshot_tag <= fifo_tag[read_pointer];
    end else if (head_load && push) begin
      snapshot_value <= push_value;
      snapshot_tag <= push_tag;
    end
  end

  assign busy = slot_valid || valid_c3 || valid_c4 || valid_c5 || sum_valid || flush;

endmodule
