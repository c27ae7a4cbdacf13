// Covariance lane
module ime_cov_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic        [55:0] in_e,
  output logic signed [28:0] out_r11,
  output logic signed [28:0] out_r22,
  output logic signed [28:0] out_rr12,
  output logic signed [28:0] out_ri12
);

  // Each output is the sum of two 14 x 14 signed products, formed as 28 Baugh-Wooley partial-product rows modulo
  // 2^29. Stage 1 reduces them to three rows with carry-save adders, and stage 2 reduces those to two and adds them
  // with a prefix adder. Both are written out because Yosys maps `*` and `+` to ripple chains that miss the clock.
  localparam int WIDTH = 29;
  localparam int LEAF_ROWS = 28;
  localparam int STAGE_ROWS = 3;

  // Count rows after each carry-save level
  function automatic int rows_after(input int levels, input int start);
    int count;
    count = start;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Count levels down to a row target
  function automatic int levels_to(input int target, input int start);
    int levels;
    levels = 0;
    while (rows_after(levels, start) > target) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int STAGE1_LEVELS = levels_to(STAGE_ROWS, LEAF_ROWS);
  localparam int STAGE2_LEVELS = levels_to(2, STAGE_ROWS);

  // Add three rows without carry propagation
  function automatic logic [2*WIDTH-1:0] carry_save(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return {(WIDTH - 1)'((a & b) | (a & c) | (b & c)), 1'b0, a ^ b ^ c};
  endfunction

  // Add two rows with a Kogge-Stone prefix
  function automatic logic [WIDTH-1:0] prefix_add(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    logic [WIDTH-2:0] generate_bits;
    logic [WIDTH-2:0] propagate_bits;
    generate_bits = a[WIDTH-2:0] & b[WIDTH-2:0];
    propagate_bits = a[WIDTH-2:0] ^ b[WIDTH-2:0];
    for (int span = 1; span < WIDTH - 1; span = span * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & (propagate_bits << span);
    end
    return a ^ b ^ {generate_bits, 1'b0};
  endfunction

  // Place the Baugh-Wooley offsets in free slots of the rows, so that they add no row. A sum of two products
  // needs 2^28 + 2^15. A difference needs 2^28 + 2^15 - 1, and since every row covers column 13, its bit 13 is
  // spread as a second one in each of columns 0 to 12 plus one more in column 0.
  function automatic logic [WIDTH-1:0] offset_bits(input bit difference, input int row);
    logic [WIDTH-1:0] bits;
    bits = '0;
    if (!difference && row == 0) begin
      bits = WIDTH'((1 << 28) | (1 << 15));
    end
    if (difference && row == 0) begin
      bits = WIDTH'((1 << 28) | (1 << 14));
    end
    if (difference && row == 1) begin
      bits = WIDTH'(1);
    end
    if (difference && (row == 13 || row == 27)) begin
      bits = WIDTH'((1 << 13) - 1);
    end
    return bits;
  endfunction

  logic unit_clock;
  logic clock_enable;
  logic rows_valid;
  logic sums_valid;

  logic [13:0] e1i;
  logic [13:0] e1q;
  logic [13:0] e2i;
  logic [13:0] e2q;

  logic [13:0] multiplicand [4][2];
  logic [13:0] multiplier [4][2];
  logic        negate [4];
  logic [WIDTH-1:0] result [4];

  // Gate both stages until a zero residual has passed through them
  // An invalid RE enters as a zero residual, and the accumulate stage can add the sums of its slot. Each stage
  // therefore takes one more edge after its valid bit falls, which brings its sums back to 0. The valid bits need
  // no reset, for the same reason as the residual's.
  assign clock_enable = rst || in_valid || rows_valid || sums_valid;

  ime_clock_gate u_clock_gate (
    .clk    (clk),
    .en     (clock_enable),
    .test_en(scan_en),
    .gclk   (unit_clock)
  );

  // Follow the residual through both stages
  always_ff @(posedge unit_clock) begin
    rows_valid <= in_valid;
    sums_valid <= rows_valid;
  end

  // Split residual by antenna
  assign e1i = in_e[13:0];
  assign e1q = in_e[27:14];
  assign e2i = in_e[41:28];
  assign e2q = in_e[55:42];

  // Pair operands per output
  assign multiplicand[0][0] = e1i;
  assign multiplier[0][0] = e1i;
  assign multiplicand[0][1] = e1q;
  assign multiplier[0][1] = e1q;
  assign negate[0] = 1'b0;

  assign multiplicand[1][0] = e2i;
  assign multiplier[1][0] = e2i;
  assign multiplicand[1][1] = e2q;
  assign multiplier[1][1] = e2q;
  assign negate[1] = 1'b0;

  assign multiplicand[2][0] = e1i;
  assign multiplier[2][0] = e2i;
  assign multiplicand[2][1] = e1q;
  assign multiplier[2][1] = e2q;
  assign negate[2] = 1'b0;

  assign multiplicand[3][0] = e1q;
  assign multiplier[3][0] = e2i;
  assign multiplicand[3][1] = e1i;
  assign multiplier[3][1] = e2q;
  assign negate[3] = 1'b1;

  for (genvar term = 0; term < 4; term++) begin : hermitian

    // Reduce the product rows to the stage 1 rows
    for (genvar level = 0; level <= STAGE1_LEVELS; level++) begin : front
      localparam int COUNT = rows_after(level, LEAF_ROWS);
      logic [WIDTH-1:0] row [COUNT];

      if (level == 0) begin : leaves
        for (genvar product = 0; product < 2; product++) begin : pair
          for (genvar j = 0; j < 14; j++) begin : partial
            logic [13:0] bits;

            // Invert the sign-weighted bits, and every bit of a subtracted product
            for (genvar i = 0; i < 14; i++) begin : column
              localparam bit SIGN_WEIGHTED = (i == 13) != (j == 13);
              assign bits[i] = (multiplicand[term][product][i] & multiplier[term][product][j])
                             ^ SIGN_WEIGHTED ^ (negate[term] & (product == 1));
            end

            assign row[14 * product + j] = WIDTH'({15'd0, bits} << j) | offset_bits(term == 3, 14 * product + j);
          end
        end
      end else begin : adders
        localparam int PREVIOUS = rows_after(level - 1, LEAF_ROWS);
        for (genvar group = 0; group < PREVIOUS / 3; group++) begin : carry_save_group
          assign {row[2 * group + 1], row[2 * group]} = carry_save(front[level - 1].row[3 * group],
                                                                   front[level - 1].row[3 * group + 1],
                                                                   front[level - 1].row[3 * group + 2]);
        end
        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : pass
          assign row[2 * (PREVIOUS / 3) + rest] = front[level - 1].row[3 * (PREVIOUS / 3) + rest];
        end
      end
    end

    // Register the stage 1 rows
    // Each row is a register of its own, so that synthesis keeps its name. An array of them was renamed, and
    // the final netlist's registers then had no partner in the RTL.
    for (genvar index = 0; index < STAGE_ROWS; index++) begin : capture
      logic [WIDTH-1:0] stored;
      always_ff @(posedge unit_clock) begin
        stored <= front[STAGE1_LEVELS].row[index];
      end
    end

    // Reduce the stage 1 rows to two
    for (genvar level = 0; level <= STAGE2_LEVELS; level++) begin : back
      localparam int COUNT = rows_after(level, STAGE_ROWS);
      logic [WIDTH-1:0] row [COUNT];

      if (level == 0) begin : leaves
        for (genvar index = 0; index < STAGE_ROWS; index++) begin : load
          assign row[index] = capture[index].stored;
        end
      end else begin : adders
        localparam int PREVIOUS = rows_after(level - 1, STAGE_ROWS);
        for (genvar group = 0; group < PREVIOUS / 3; group++) begin : carry_save_group
          assign {row[2 * group + 1], row[2 * group]} = carry_save(back[level - 1].row[3 * group],
                                                                   back[level - 1].row[3 * group + 1],
                                                                   back[level - 1].row[3 * group + 2]);
        end
        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : pass
          assign row[2 * (PREVIOUS / 3) + rest] = back[level - 1].row[3 * (PREVIOUS / 3) + rest];
        end
      end
    end

    // Add the last two rows
    assign result[term] = prefix_add(back[STAGE2_LEVELS].row[0], back[STAGE2_LEVELS].row[1]);

  end

  // Register the four sums
  always_ff @(posedge unit_clock) begin
    out_r11 <= result[0];
    out_r22 <= result[1];
    out_rr12 <= result[2];
    out_ri12 <= result[3];
  end

endmodule
