// Residual of one resource element
module ime_residual (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_type,
  input  logic        in_j,
  input  logic [1:0]  in_hit,
  input  logic [1:0]  in_pilot_nbr0,
  input  logic [1:0]  in_pilot_nbr1,
  input  logic [1:0]  in_pilot_nzp,
  input  logic [47:0] in_re,
  input  logic [63:0] in_nbr0,
  input  logic [63:0] in_nbr1,
  input  logic [63:0] in_srv0,
  input  logic [63:0] in_srv1,
  output logic        out_valid,
  output logic [55:0] out_e
);

  // The sum 4y - c + 2 of one component is formed from five rows in 19 bits: 4y + 2 and four signed estimate
  // terms. Each term is an estimate component, inverted where it subtracts, and the +1 that completes each
  // negation goes into a free bit 0 of a row, so no row is added for it.
  localparam int WIDTH = 19;

  // Add three rows without carry propagation
  function automatic logic [2*WIDTH-1:0] carry_save(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c,
    input logic             carry_in
  );
    return {(WIDTH - 1)'((a & b) | (a & c) | (b & c)), carry_in, a ^ b ^ c};
  endfunction

  // Find the carries into bits 2 to 15 of a two-row sum with a Kogge-Stone prefix
  function automatic logic [15:2] prefix_carries(input logic [14:0] a, input logic [14:0] b);
    logic [14:0] generate_bits;
    logic [14:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 15; span = span * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & (propagate_bits << span);
    end
    return generate_bits[14:1];
  endfunction

  // Detect a sum outside the 14-bit range from its top four bits
  function automatic logic out_of_range(input logic [3:0] top);
    return top != 4'b0000 && top != 4'b1111;
  endfunction

  logic        unit_clock;
  logic        clock_enable;

  logic [63:0] neighbor [2];
  logic [63:0] serving [2];
  logic [1:0]  pilot [2];
  logic        use_neighbor [2];
  logic        enable [2];
  logic [13:0] component [4];

  // Gate the lane register while an RE enters or a residual is held
  assign clock_enable = rst || in_valid || out_valid;

  ime_clock_gate u_clock_gate (
    .clk    (clk),
    .en     (clock_enable),
    .test_en(scan_en),
    .gclk   (unit_clock)
  );

  // Take the neighbor words on colliding CSI-IM REs and both serving words on NZP REs
  assign neighbor[0] = in_nbr0;
  assign neighbor[1] = in_nbr1;
  assign serving[0] = in_srv0;
  assign serving[1] = in_srv1;
  assign use_neighbor[0] = ~in_type & in_hit[0];
  assign use_neighbor[1] = ~in_type & in_hit[1];
  assign enable[0] = in_type | in_hit[0];
  assign enable[1] = in_type | in_hit[1];

  // Flip the second port's pilot for the orthogonal cover on the second symbol
  assign pilot[0] = in_type ? in_pilot_nzp : in_pilot_nbr0;
  assign pilot[1] = in_type ? in_pilot_nzp ^ {2{in_j}} : in_pilot_nbr1;

  for (genvar index = 0; index < 4; index++) begin : part
    localparam int ANTENNA = index / 2;
    localparam bit QUADRATURE = index % 2 == 1;

    logic [WIDTH-1:0] row [5];
    logic [3:0]       negative;
    logic [2*WIDTH-1:0] level1;
    logic [2*WIDTH-1:0] level2;
    logic [2*WIDTH-1:0] level3;
    logic [WIDTH-1:0] sum_row;
    logic [WIDTH-1:0] carry_row;
    logic [15:2]      carries;
    logic [3:0]       top_without_carry;
    logic [3:0]       top_with_carry;
    logic             sign;
    logic             overflow;

    // Pick the sign of each term: I takes -a x + b y, Q takes -b x - a y, with a pilot bit of 1 meaning -1
    for (genvar term = 0; term < 2; term++) begin : sign_select
      if (QUADRATURE) begin : quadrature
        assign negative[2 * term] = enable[term] & ~pilot[term][1];
        assign negative[2 * term + 1] = enable[term] & ~pilot[term][0];
      end else begin : in_phase
        assign negative[2 * term] = enable[term] & ~pilot[term][0];
        assign negative[2 * term + 1] = enable[term] & pilot[term][1];
      end
    end

    // Form 4y + 2 with the first negation's +1 in bit 0
    assign row[0] = {{(WIDTH - 14){in_re[12 * index + 11]}}, in_re[12 * index +: 12], 1'b1, negative[0]};

    // Select, extend and invert the estimate terms
    for (genvar term = 0; term < 2; term++) begin : estimate
      logic [15:0] x;
      logic [15:0] y;
      assign x = neighbor[term][32 * ANTENNA +: 16] & {16{use_neighbor[term]}}
               | serving[term][32 * ANTENNA +: 16] & {16{in_type}};
      assign y = neighbor[term][32 * ANTENNA + 16 +: 16] & {16{use_neighbor[term]}}
               | serving[term][32 * ANTENNA + 16 +: 16] & {16{in_type}};
      assign row[2 * term + 1] = {{(WIDTH - 16){x[15]}}, x} ^ {WIDTH{negative[2 * term]}};
      assign row[2 * term + 2] = {{(WIDTH - 16){y[15]}}, y} ^ {WIDTH{negative[2 * term + 1]}};
    end

    // Reduce the estimate terms first and 4y + 2 last, the latest row of each level in the last operand
    assign level1 = carry_save(row[1], row[2], row[3], negative[1]);
    assign level2 = carry_save(level1[2*WIDTH-1:WIDTH], row[4], level1[WIDTH-1:0], negative[2]);
    assign level3 = carry_save(row[0], level2[2*WIDTH-1:WIDTH], level2[WIDTH-1:0], negative[3]);
    assign sum_row = level3[WIDTH-1:0];
    assign carry_row = level3[2*WIDTH-1:WIDTH];

    // Add the two rows, with the top four bits summed for both values of their carry in
    assign carries = prefix_carries(sum_row[14:0], carry_row[14:0]);
    assign top_without_carry = sum_row[18:15] + carry_row[18:15];
    assign top_with_carry = sum_row[18:15] + carry_row[18:15] + 4'd1;

    // Drop two bits and saturate to 14 bits
    assign sign = carries[15] ? top_with_carry[3] : top_without_carry[3];
    assign overflow = carries[15] ? out_of_range(top_with_carry) : out_of_range(top_without_carry);
    assign component[index] = overflow ? {sign, {13{~sign}}} : (sum_row[15:2] ^ carry_row[15:2] ^ carries[15:2]);
  end

  // Register the residual, zero for an invalid RE
  // The valid bit has no reset. It follows in_valid, which is low in reset, and while it is high the gate stays
  // open for the edge that clears the residual.
  always_ff @(posedge unit_clock) begin
    out_valid <= in_valid;
    out_e <= in_valid ? {component[3], component[2], component[1], component[0]} : '0;
  end

endmodule
