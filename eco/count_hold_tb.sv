// Clamp count hold at its top

module count_hold_tb;

  localparam int TOP = 16'hFFFF;
  localparam int PAST_TOP = 4000;
  localparam int BEAT_LIMIT = TOP + PAST_TOP + 200;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // slot control at s2
  logic slot_valid = 1'b0;
  logic slot_first = 1'b0;
  logic slot_start = 1'b0;

  // lane sums, a large positive R11 on every RE
  logic signed [28:0] lane_r11 [1];
  logic signed [28:0] lane_r22 [1];
  logic signed [28:0] lane_rr12 [1];
  logic signed [28:0] lane_ri12 [1];

  logic snapshot_valid;
  logic [143:0] snapshot_value;
  logic [11:0] snapshot_tag;
  logic busy;
  logic [15:0] clamp_count;

  int beats = 0;
  int errors = 0;
  int top_beat = -1;
  logic [15:0] previous = '0;

  assign lane_r11[0] = 29'sh0800_0000 - 29'sd1;
  assign lane_r22[0] = 29'sd1000;
  assign lane_rr12[0] = -29'sd1000;
  assign lane_ri12[0] = 29'sd0;

  ime_accum #(.LANES(1)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .slot_valid    (slot_valid),
    .slot_add      (1'b1),
    .slot_first    (slot_first),
    .slot_start    (slot_start),
    .slot_close    (1'b0),
    .slot_end      (1'b0),
    .slot_process  (2'd2),
    .slot_subband  (4'd0),
    .lane_r11      (lane_r11),
    .lane_r22      (lane_r22),
    .lane_rr12     (lane_rr12),
    .lane_ri12     (lane_ri12),
    .set_carrier   (2'd0),
    .set_burst     (4'd0),
    .discard       (1'b0),
    .snapshot_valid(snapshot_valid),
    .snapshot_value(snapshot_value),
    .snapshot_tag  (snapshot_tag),
    .snapshot_pop  (1'b0),
    .busy          (busy),
    .clamp_count   (clamp_count)
  );

  always #0.5 clk = ~clk;

  // Check that the count never falls and steps by at most one
  always @(posedge clk) begin
    if (!rst) begin
      if (int'(clamp_count) < int'(previous) || int'(clamp_count) > int'(previous) + 1) begin
        errors++;
        if (errors < 5) begin
          $display("COUNT FAIL at beat %0d: clamp_count went from %04h to %04h", beats, previous, clamp_count);
        end
      end
      if (clamp_count == 16'(TOP) && top_beat < 0) begin
        top_beat = beats;
        $display("count: reached %04h after %0d beats", clamp_count, beats);
      end
    end
    previous <= clamp_count;
  end

  // Offer one beat every two cycles in a set that never closes, first slot then second
  task automatic beat(bit start);
    @(negedge clk);
    slot_valid = 1'b1;
    slot_first = 1'b1;
    slot_start = start;
    @(negedge clk);
    slot_first = 1'b0;
    slot_start = 1'b0;
    beats++;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    $display("count: one set of R11 near 2^28 a beat, %0d beats, one every two cycles", BEAT_LIMIT);
    beat(1'b1);
    while (beats < BEAT_LIMIT) begin
      beat(1'b0);
      if (beats % 16384 == 0) begin
        $display("count: %0d beats, clamp_count %04h", beats, clamp_count);
      end
    end
    @(negedge clk);
    slot_valid = 1'b0;

    // Let the last clamp reach the count with the input idle
    repeat (20) @(posedge clk);
    $display("count: %0d beats, input idle, clamp_count %04h", beats, clamp_count);
    if (top_beat < 0 || clamp_count != 16'(TOP)) begin
      errors++;
      $display("COUNT FAIL: clamp_count %04h after %0d beats, not held at %04h", clamp_count, beats, TOP);
    end else if (beats - top_beat < PAST_TOP) begin
      errors++;
      $display("COUNT FAIL: only %0d beats past the top", beats - top_beat);
    end else begin
      $display("count: held at %04h for the %0d clamped beats after it was reached", clamp_count, beats - top_beat);
    end

    // Clear the count with a reset
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    if (clamp_count != 16'h0) begin
      errors++;
      $display("COUNT FAIL: clamp_count %04h after reset", clamp_count);
    end
    if (errors == 0) begin
      $display("COUNT PASS");
    end else begin
      $display("COUNT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
