// SINR stage

module ime_sinr
  import ime_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [95:0] in_state,
  input  logic [63:0] in_srv0,
  input  logic [63:0] in_srv1,
  input  logic [11:0] in_tag,
  input  logic        in_first,
  output logic        out_valid,
  output logic [31:0] out_rec0,
  output logic [31:0] out_rec1
);

  // Fixed latency: out_valid is high 25 cycles after in_valid.

  // Every shared multiplier, adder and hold register serves one entry within one window of 8 cycles, and its
  // select lines decode only bits of cycle_valid inside that window. Entries must therefore come at least 8 cycles
  // apart, or two entries meet on one unit.

  // Multipliers end in carry-save form, and the next stage adds the two rows. Every row is 58 bits wide, and bits
  // above a product's own width are left for synthesis to remove.
  typedef logic [57:0] row_set [18];

  // Reduce each group of three rows to two
  function automatic row_set reduce_level(input row_set rows, input int count);
    row_set next;
    int produced;
    next = '{default: '0};
    produced = 0;
    for (int i = 0; i + 2 < count; i += 3) begin
      next[produced] = rows[i] ^ rows[i + 1] ^ rows[i + 2];
      next[produced + 1] = ((rows[i] & rows[i + 1]) | (rows[i] & rows[i + 2]) | (rows[i + 1] & rows[i + 2])) << 1;
      produced += 2;
    end
    for (int i = count - count % 3; i < count; i++) begin
      next[produced] = rows[i];
      produced += 1;
    end
    return next;
  endfunction

  // Compress rows to sum and carry
  function automatic row_set compress(input row_set rows, input int count);
    row_set result;
    int remaining;
    result = rows;
    remaining = count;
    for (int level = 0; level < 8; level++) begin
      if (remaining > 2) begin
        result = reduce_level(result, remaining);
        remaining = remaining - remaining / 3;
      end
    end
    return result;
  endfunction

  // Form radix-4 Booth rows
  // The multiplicand is sign-extended from width bits, the multiplier from 2 digits bits. Each row carries its sign
  // bit inverted and the negation bit of the row below it. The last row holds the constant that the inverted signs
  // need, plus the negation bit of the top row.
  function automatic row_set booth_rows(input logic [23:0] multiplicand, input logic [32:0] multiplier, input int width, input int digits);
    row_set rows;
    logic [34:0] window;
    logic [24:0] magnitude;
    logic [24:0] partial;
    logic [24:0] mask;
    logic [57:0] constant;
    logic one;
    logic two;
    logic negative;
    rows = '{default: '0};
    window = {multiplier[32], multiplier, 1'b0};
    mask = (25'(1) << (width + 1)) - 25'(1);
    constant = '0;
    negative = 1'b0;
    for (int i = 0; i < digits; i++) begin
      if (i > 0) begin
        rows[i][2 * i - 2] = negative;
      end
      one = window[2 * i + 1] ^ window[2 * i];
      two = (window[2 * i + 2] & !window[2 * i + 1] & !window[2 * i]) | (!window[2 * i + 2] & window[2 * i + 1] & window[2 * i]);
      negative = window[2 * i + 2] & !(window[2 * i + 1] & window[2 * i]);
      if (one) begin
        magnitude = {multiplicand[23], multiplicand};
      end else if (two) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
      partial = (magnitude ^ {25{negative}}) & mask;
      rows[i] = rows[i] | ((58'(partial) ^ (58'(1) << width)) << (2 * i));
      constant = constant - (58'(1) << (width + 2 * i));
    end
    rows[digits] = constant + (58'(negative) << (2 * digits - 2));
    return rows;
  endfunction

  // Count leading zeros in a tree
  function automatic logic [5:0] leading_zeros(input logic [63:0] value);
    logic [63:0] found;
    logic [5:0] count [64];
    logic [63:0] found_next;
    logic [5:0] count_next [64];
    found = value;
    found_next = '0;
    for (int i = 0; i < 64; i++) begin
      count[i] = '0;
      count_next[i] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        found_next[i] = found[2 * i + 1] | found[2 * i];
        if (found[2 * i + 1]) begin
          count_next[i] = count[2 * i + 1];
        end else begin
          count_next[i] = count[2 * i] | (6'd1 << level);
        end
      end
      found = found_next;
      count = count_next;
    end
    return count[0];
  endfunction

  logic unit_clock;
  logic clock_enable;
  logic [23:0] cycle_valid;

  // Gate the unit from an entry's arrival until its records are out
  // The datapath registers stop between entries. That changes no result, because every register that an entry
  // reads is loaded within the entry's own 25 cycles.
  assign clock_enable = rst || in_valid || (|cycle_valid) || out_valid;

  ime_clock_gate u_clock_gate (
    .clk    (clk),
    .en     (clock_enable),
    .test_en(scan_en),
    .gclk   (unit_clock)
  );

  // Track entry cycles
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      cycle_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      cycle_valid <= {cycle_valid[22:0], in_valid};
      out_valid <= cycle_valid[23];
    end
  end

  // Capture entry
  logic signed [23:0] cov_11;
  logic signed [23:0] cov_22;
  logic signed [23:0] cov_re12;
  logic signed [23:0] cov_im12;
  logic [63:0] serving_0;
  logic [63:0] serving_1;
  logic [11:0] entry_tag;
  logic entry_first;

  always_ff @(posedge unit_clock) begin
    if (in_valid) begin
      cov_11 <= in_state[23:0];
      cov_22 <= in_state[47:24];
      cov_re12 <= in_state[71:48];
      cov_im12 <= in_state[95:72];
      serving_0 <= in_srv0;
      serving_1 <= in_srv1;
      entry_tag <= in_tag;
      entry_first <= in_first;
    end
  end

  // Keep cross terms for cycles 8 and 9
  logic signed [23:0] late_re12;
  logic signed [23:0] late_im12;

  always_ff @(posedge unit_clock) begin
    if (cycle_valid[7]) begin
      late_re12 <= cov_re12;
      late_im12 <= cov_im12;
    end
  end

  // Select determinant operands
  // Cycles 0 to 5 take a b, cr cr and ci ci, with the second factor split at bit 12. The squares enter negated.
  logic signed [23:0] det_left;
  logic signed [23:0] det_factor;
  logic signed [12:0] det_part;
  logic det_upper;
  logic det_negate;
  logic signed [23:0] det_x;
  logic signed [12:0] det_y;

  always_comb begin
    det_upper = cycle_valid[1] | cycle_valid[3] | cycle_valid[5];
    det_negate = |cycle_valid[5:2];
    det_left = cov_11;
    det_factor = cov_22;
    if (cycle_valid[2] | cycle_valid[3]) begin
      det_left = cov_re12;
      det_factor = cov_re12;
    end
    if (cycle_valid[4] | cycle_valid[5]) begin
      det_left = cov_im12;
      det_factor = cov_im12;
    end
    if (det_upper) begin
      det_part = {det_factor[23], det_factor[23:12]};
    end else begin
      det_part = {1'b0, det_factor[11:0]};
    end
  end

  always_ff @(posedge unit_clock) begin
    det_x <= det_left;
    if (det_negate) begin
      det_y <= -det_part;
    end else begin
      det_y <= det_part;
    end
  end

  // Multiply determinant part
  row_set det_rows;
  logic [48:0] det_sum;
  logic [48:0] det_carry;

  always_comb begin
    det_rows = compress(booth_rows(det_x, 33'(det_y), 24, 7), 8);
  end

  always_ff @(posedge unit_clock) begin
    det_sum <= det_rows[0][48:0];
    det_carry <= det_rows[1][48:0];
  end

  // Accumulate determinant in carry-save form
  row_set det_terms;
  row_set det_accumulated;
  logic [48:0] det_total_sum;
  logic [48:0] det_total_carry;
  logic det_start;
  logic det_shift;

  always_comb begin
    det_start = cycle_valid[2];
    det_shift = cycle_valid[3] | cycle_valid[5] | cycle_valid[7];
    det_terms = '{default: '0};
    if (!det_start) begin
      det_terms[0] = 58'(det_total_sum);
      det_terms[1] = 58'(det_total_carry);
    end
    if (det_shift) begin
      det_terms[2] = 58'({det_sum[36:0], 12'b0});
      det_terms[3] = 58'({det_carry[36:0], 12'b0});
    end else begin
      det_terms[2] = 58'(det_sum);
      det_terms[3] = 58'(det_carry);
    end
    det_accumulated = compress(det_terms, 4);
  end

  always_ff @(posedge unit_clock) begin
    det_total_sum <= det_accumulated[0][48:0];
    det_total_carry <= det_accumulated[1][48:0];
  end

  // Resolve determinant
  logic signed [48:0] determinant;

  always_ff @(posedge unit_clock) begin
    determinant <= det_total_sum + det_total_carry;
  end

  // Select serving components
  logic [63:0] serving;
  logic signed [15:0] h1_re;
  logic signed [15:0] h1_im;
  logic signed [15:0] h2_re;
  logic signed [15:0] h2_im;
  logic power_1;
  logic power_2;
  logic cross_im;

  always_comb begin
    if (|cycle_valid[7:4]) begin
      serving = serving_1;
    end else begin
      serving = serving_0;
    end
    h1_re = serving[15:0];
    h1_im = serving[31:16];
    h2_re = serving[47:32];
    h2_im = serving[63:48];
    power_1 = cycle_valid[0] | cycle_valid[4];
    power_2 = cycle_valid[1] | cycle_valid[5];
    cross_im = cycle_valid[3] | cycle_valid[7];
  end

  // Select serving product operands
  // Cycles 0 to 3 form P1, P2, XR and XI of port 0, cycles 4 to 7 those of port 1.
  logic signed [15:0] first_left;
  logic signed [15:0] first_right;
  logic signed [15:0] second_left;
  logic signed [15:0] second_right;

  always_ff @(posedge unit_clock) begin
    first_left <= power_2 ? h2_re : h1_re;
    second_left <= power_2 ? h2_im : h1_im;
    if (power_1) begin
      first_right <= h1_re;
      second_right <= h1_im;
    end else if (cross_im) begin
      first_right <= h2_im;
      second_right <= h2_re;
    end else begin
      first_right <= h2_re;
      second_right <= h2_im;
    end
  end

  // Multiply serving components
  row_set first_rows;
  row_set second_rows;
  logic [32:0] first_sum;
  logic [32:0] first_carry;
  logic [32:0] second_sum;
  logic [32:0] second_carry;

  always_comb begin
    first_rows = compress(booth_rows(24'(first_left), 33'(first_right), 16, 8), 9);
    second_rows = compress(booth_rows(24'(second_left), 33'(second_right), 16, 8), 9);
  end

  always_ff @(posedge unit_clock) begin
    first_sum <= first_rows[0][32:0];
    first_carry <= first_rows[1][32:0];
    second_sum <= second_rows[0][32:0];
    second_carry <= second_rows[1][32:0];
  end

  // Sum serving products
  // The cross term XR is stored negated, so that every numerator term adds.
  logic signed [32:0] serving_term;
  logic [32:0] first_mask;
  logic [32:0] second_mask;
  logic negate_first;
  logic negate_second;

  always_comb begin
    negate_first = cycle_valid[4] | cycle_valid[8];
    negate_second = negate_first | cycle_valid[5] | cycle_valid[9];
    first_mask = {33{negate_first}};
    second_mask = {33{negate_second}};
  end

  always_ff @(posedge unit_clock) begin
    serving_term <= (first_sum ^ first_mask) + (first_carry ^ first_mask) + (second_sum ^ second_mask) + (second_carry ^ second_mask) + {31'b0, negate_first, 1'b0} + {31'b0, negate_second, 1'b0};
  end

  // Select numerator operand
  logic signed [23:0] numerator_left;

  always_ff @(posedge unit_clock) begin
    numerator_left <= ({24{cycle_valid[2] | cycle_valid[6]}} & cov_22)
                    | ({24{cycle_valid[3] | cycle_valid[7]}} & cov_11)
                    | ({24{cycle_valid[4]}} & cov_re12)
                    | ({24{cycle_valid[5]}} & cov_im12)
                    | ({24{cycle_valid[8]}} & late_re12)
                    | ({24{cycle_valid[9]}} & late_im12);
  end

  // Multiply numerator term
  row_set term_rows;
  logic [57:0] term_sum;
  logic [57:0] term_carry;

  always_comb begin
    term_rows = compress(booth_rows(numerator_left, serving_term, 24, 17), 18);
  end

  always_ff @(posedge unit_clock) begin
    term_sum <= term_rows[0];
    term_carry <= term_rows[1];
  end

  // Accumulate numerator in carry-save form
  // The cross terms enter doubled.
  row_set numerator_terms;
  row_set numerator_accumulated;
  logic [57:0] numerator_sum;
  logic [57:0] numerator_carry;
  logic numerator_start;
  logic numerator_double;

  always_comb begin
    numerator_start = cycle_valid[4] | cycle_valid[8];
    numerator_double = cycle_valid[6] | cycle_valid[7] | cycle_valid[10] | cycle_valid[11];
    numerator_terms = '{default: '0};
    if (!numerator_start) begin
      numerator_terms[0] = numerator_sum;
      numerator_terms[1] = numerator_carry;
    end
    if (numerator_double) begin
      numerator_terms[2] = {term_sum[56:0], 1'b0};
      numerator_terms[3] = {term_carry[56:0], 1'b0};
    end else begin
      numerator_terms[2] = term_sum;
      numerator_terms[3] = term_carry;
    end
    numerator_accumulated = compress(numerator_terms, 4);
  end

  always_ff @(posedge unit_clock) begin
    numerator_sum <= numerator_accumulated[0];
    numerator_carry <= numerator_accumulated[1];
  end

  // Resolve numerators 0 and 1
  logic signed [57:0] numerator;

  always_ff @(posedge unit_clock) begin
    if (cycle_valid[8] | cycle_valid[12]) begin
      numerator <= numerator_sum + numerator_carry;
    end
  end

  // Find leading one
  logic signed [57:0] normalize_input;
  logic [56:0] lead_value;
  logic [5:0] lead_count;
  logic lead_nonpositive;

  always_comb begin
    if (cycle_valid[9]) begin
      normalize_input = 58'(determinant);
    end else begin
      normalize_input = numerator;
    end
  end

  always_ff @(posedge unit_clock) begin
    lead_value <= normalize_input[56:0];
    lead_count <= leading_zeros({normalize_input[56:0], 7'b0});
    lead_nonpositive <= normalize_input[57] | (normalize_input == '0);
  end

  // Shift leading one to the top
  logic [16:0] top_bits;
  logic [5:0] top_exponent;
  logic top_nonpositive;

  always_ff @(posedge unit_clock) begin
    top_bits <= 17'((lead_value << lead_count) >> 40);
    top_exponent <= 6'd56 - lead_count;
    top_nonpositive <= lead_nonpositive;
  end

  // Round mantissa half up
  logic [16:0] rounded;
  logic [15:0] norm_mantissa;
  logic [5:0] norm_exponent;
  logic norm_nonpositive;
  logic [15:0] next_mantissa;

  always_comb begin
    rounded = {1'b0, top_bits[16:1]} + 17'(top_bits[0]);
    next_mantissa = {rounded[16] | rounded[15], rounded[14:0]};
  end

  // Renormalize when rounding reaches 2^16
  always_ff @(posedge unit_clock) begin
    if (cycle_valid[11] | cycle_valid[12] | cycle_valid[15]) begin
      norm_mantissa <= next_mantissa;
      norm_exponent <= top_exponent + 6'(rounded[16]);
      norm_nonpositive <= top_nonpositive;
    end
  end

  // Look up the seed of Md beside its mantissa
  // Every seed lies in [2^14, 2^15), so only bits 13 to 0 are stored. The table's output goes to this
  // register alone, which lets synthesis fold the register into the table and keep its name.
  logic [13:0] norm_seed;
  logic [15:0] seed_entry;

  always_comb begin
    seed_entry = recip_seed(next_mantissa[14:9]);
  end

  always_ff @(posedge unit_clock) begin
    if (cycle_valid[11]) begin
      norm_seed <= seed_entry[13:0];
    end
  end

  // Hold numerator 0
  logic [15:0] first_mantissa;
  logic [5:0] first_exponent;
  logic first_nonpositive;

  always_ff @(posedge unit_clock) begin
    if (cycle_valid[13]) begin
      first_mantissa <= norm_mantissa;
      first_exponent <= norm_exponent;
      first_nonpositive <= norm_nonpositive;
    end
  end

  // Form Newton factor and refined reciprocal
  logic [15:0] newton_factor;
  logic [15:0] reciprocal;
  logic [31:0] shared_sum;
  logic [31:0] shared_carry;

  always_comb begin
    newton_factor = 16'((32'h8000_4000 - shared_sum - shared_carry) >> 15);
    reciprocal = 16'((shared_sum + shared_carry + 32'h0000_4000) >> 15);
  end

  // Load shared multiplier operands
  // Cycle 13 forms Md y0, cycle 15 u15 y0, cycles 17 and 18 the two quotients.
  logic [5:0] det_exponent;
  logic det_nonpositive;
  logic [13:0] seed;
  logic [16:0] shared_left;
  logic [15:0] shared_right;

  always_ff @(posedge unit_clock) begin
    if (cycle_valid[12]) begin
      det_exponent <= norm_exponent;
      det_nonpositive <= norm_nonpositive;
      seed <= norm_seed;
      shared_left <= {1'b0, norm_mantissa};
      shared_right <= {2'b01, norm_seed};
    end
    if (cycle_valid[14]) begin
      shared_left <= {1'b0, newton_factor};
      shared_right <= {2'b01, seed};
    end
    if (cycle_valid[16]) begin
      shared_left <= {1'b0, first_mantissa};
      shared_right <= reciprocal;
    end
    if (cycle_valid[17]) begin
      shared_left <= {1'b0, norm_mantissa};
    end
  end

  // Multiply shared operands
  row_set shared_rows;

  always_comb begin
    shared_rows = compress(booth_rows(24'(shared_left), 33'(shared_right), 17, 8), 9);
  end

  always_ff @(posedge unit_clock) begin
    shared_sum <= shared_rows[0][31:0];
    shared_carry <= shared_rows[1][31:0];
  end

  // Resolve quotient with its exponent and flags
  logic [17:0] quotient;
  logic signed [6:0] quotient_exponent;
  logic quotient_det_nonpositive;
  logic quotient_num_nonpositive;

  always_ff @(posedge unit_clock) begin
    quotient <= 18'((shared_sum + shared_carry) >> 13);
    if (cycle_valid[18]) begin
      quotient_exponent <= 7'(first_exponent) - 7'(det_exponent);
      quotient_num_nonpositive <= first_nonpositive;
    end else begin
      quotient_exponent <= 7'(norm_exponent) - 7'(det_exponent);
      quotient_num_nonpositive <= norm_nonpositive;
    end
    quotient_det_nonpositive <= det_nonpositive;
  end

  // Round quotient mantissa
  // The quotient register holds product bits [30:13].
  logic quotient_large;
  logic [15:0] quotient_bits;
  logic quotient_round;
  logic [16:0] quotient_rounded;

  always_comb begin
    quotient_large = quotient[17];
    if (quotient_large) begin
      quotient_bits = quotient[17:2];
      quotient_round = quotient[1];
    end else begin
      quotient_bits = quotient[16:1];
      quotient_round = quotient[0];
    end
    quotient_rounded = {1'b0, quotient_bits} + 17'(quotient_round);
  end

  // Adjust exponent for quotient range and renormalization
  // A rounded 2^16 leaves index bits [14:8] at 0, as 2^15 does.
  logic [6:0] log_index;
  logic signed [6:0] log_exponent;
  logic log_det_nonpositive;
  logic log_num_nonpositive;

  always_ff @(posedge unit_clock) begin
    log_index <= 7'(quotient_rounded >> 8);
    log_exponent <= quotient_exponent - 7'(!quotient_large) + 7'(quotient_rounded[16]);
    log_det_nonpositive <= quotient_det_nonpositive;
    log_num_nonpositive <= quotient_num_nonpositive;
  end

  // Look up log2 fraction
  logic signed [18:0] log_value;
  logic scale_det_nonpositive;
  logic scale_num_nonpositive;

  always_ff @(posedge unit_clock) begin
    log_value <= {log_exponent, log2_frac(log_index)};
    scale_det_nonpositive <= log_det_nonpositive;
    scale_num_nonpositive <= log_num_nonpositive;
  end

  // Scale log2 to dB
  // 49321 / 2^18 is 10 log10(2) in Q7.8 per Q.12 octave, added as 2^16 - 2^14 + 2^7 + 2^5 + 2^3 + 1.
  logic signed [35:0] scale_input;
  logic signed [35:0] scale_sum;
  logic signed [17:0] decibel;
  logic decibel_det_nonpositive;
  logic decibel_num_nonpositive;

  always_comb begin
    scale_input = 36'(log_value);
    scale_sum = (scale_input <<< 16) - (scale_input <<< 14) + (scale_input <<< 7) + (scale_input <<< 5) + (scale_input <<< 3) + scale_input + 36'sh2_0000;
  end

  always_ff @(posedge unit_clock) begin
    decibel <= 18'(scale_sum >>> 18);
    decibel_det_nonpositive <= scale_det_nonpositive;
    decibel_num_nonpositive <= scale_num_nonpositive;
  end

  // Saturate to Q7.8 and apply limits
  logic too_high;
  logic too_low;
  logic [15:0] result_value;
  logic result_nonpositive;
  logic result_saturated;

  always_comb begin
    too_high = !decibel[17] & (decibel[16] | decibel[15]);
    too_low = decibel[17] & !(decibel[16] & decibel[15]);
    result_nonpositive = decibel_det_nonpositive | decibel_num_nonpositive;
    result_saturated = !result_nonpositive & (too_high | too_low);
    if (decibel_det_nonpositive) begin
      result_value = 16'h7fff;
    end else if (decibel_num_nonpositive) begin
      result_value = 16'h8000;
    end else if (too_high) begin
      result_value = 16'h7fff;
    end else if (too_low) begin
      result_value = 16'h8000;
    end else begin
      result_value = decibel[15:0];
    end
  end

  // Carry the tag to the records
  logic [11:0] middle_tag;
  logic middle_first;
  logic [11:0] late_tag;
  logic late_first;

  always_ff @(posedge unit_clock) begin
    if (cycle_valid[7]) begin
      middle_tag <= entry_tag;
      middle_first <= entry_first;
    end
    if (cycle_valid[15]) begin
      late_tag <= middle_tag;
      late_first <= middle_first;
    end
  end

  // Hold port 0 result
  logic [15:0] port0_value;
  logic port0_nonpositive;
  logic port0_saturated;

  always_ff @(posedge unit_clock) begin
    if (cycle_valid[22]) begin
      port0_value <= result_value;
      port0_nonpositive <= result_nonpositive;
      port0_saturated <= result_saturated;
    end
  end

  // Present both records
  always_ff @(posedge unit_clock) begin
    if (cycle_valid[23]) begin
      out_rec0 <= {late_tag[11:8], late_first, port0_saturated, port0_nonpositive, late_tag[7:0], 1'b0, port0_value};
      out_rec1 <= {late_tag[11:8], late_first, result_saturated, result_nonpositive, late_tag[7:0], 1'b1, result_value};
    end
  end

endmodule
