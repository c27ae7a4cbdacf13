// Gold sequence generators
module ime_gold (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       prep_start,
  input  logic [3:0] subframe,
  input  logic [6:0] n_rb,
  input  logic [3:0] l_im,
  input  logic [8:0] nbr_id [2],
  input  logic [1:0] nbr_en,
  input  logic [8:0] nzp_id [4],
  input  logic [3:0] l_nzp [4],
  output logic       prep_done,
  output logic [6:0] prb,
  input  logic       step,
  input  logic       look_next,
  input  logic       look_type,
  input  logic [1:0] look_process,
  input  logic [3:0] look_symbol [2],
  input  logic [3:0] look_subcarrier [2],
  output logic       look_j [2],
  output logic [1:0] look_hit [2],
  output logic [1:0] look_nbr0 [2],
  output logic [1:0] look_nbr1 [2],
  output logic [1:0] look_nzp [2]
);

  // Each window holds x(n) to x(n + 30) of one sequence, bit k being x(n + k), so c(n + k) = x1[k] ^ x2[k] and
  // the lookahead of the next PRB reads bits 4 to 7 (CRS) or 2 and 3 (CSI-RS) directly.
  localparam logic [30:0] X1_TAPS = 31'b1001;
  localparam logic [30:0] X2_TAPS = 31'b1111;
  localparam logic [30:0] X1_START = 31'd1;

  // The preparation issues the twelve x2 states in counts 1 to 12 and writes each three counts later
  localparam int FIRST_ISSUE = 1;
  localparam int LAST_ISSUE = 12;
  localparam int FIRST_WRITE = FIRST_ISSUE + 3;
  localparam int LAST_WRITE = LAST_ISSUE + 3;

  // Find which initial bits each window bit holds after a number of steps, 31 bits per window bit. The table is
  // one flat vector because Icarus takes no packed array parameters.
  function automatic logic [31*31-1:0] jump_masks(input int steps, input logic [30:0] taps);
    logic [31*31-1:0] masks;
    logic [30:0]      feedback;
    for (int k = 0; k < 31; k++) begin
      masks[31 * k +: 31] = 31'd1 << k;
    end
    for (int count = 0; count < steps; count++) begin
      feedback = '0;
      for (int k = 0; k < 31; k++) begin
        if (taps[k]) begin
          feedback = feedback ^ masks[31 * k +: 31];
        end
      end
      masks = {feedback, masks[31*31-1:31]};
    end
    return masks;
  endfunction

  // Move a window forward through a masks table
  function automatic logic [30:0] jump(input logic [30:0] window, input logic [31*31-1:0] masks);
    logic [30:0] result;
    for (int k = 0; k < 31; k++) begin
      result[k] = ^(window & masks[31 * k +: 31]);
    end
    return result;
  endfunction

  // Move a window forward a few steps
  function automatic logic [30:0] advance(input logic [30:0] window, input int steps, input logic [30:0] taps);
    logic [30:0] result;
    result = window;
    for (int count = 0; count < steps; count++) begin
      result = {^(result & taps), result[30:1]};
    end
    return result;
  endfunction

  // Reduce a value modulo 3 through its base-4 digits
  function automatic logic [1:0] residue3(input logic [8:0] value);
    logic [3:0] digits;
    digits = {2'd0, value[1:0]} + {2'd0, value[3:2]} + {2'd0, value[5:4]} + {2'd0, value[7:6]} + {3'd0, value[8]};
    case (digits)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12: residue3 = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: residue3 = 2'd1;
      default: residue3 = 2'd2;
    endcase
  endfunction

  localparam logic [31*31-1:0] X2_JUMP = jump_masks(1600, X2_TAPS);
  localparam logic [30:0] X1_AT_START = jump(X1_START, jump_masks(1600, X1_TAPS));

  logic       unit_clock;
  logic       clock_enable;

  // Preparation control
  logic       preparing;
  logic [4:0] prep_count;
  logic [5:0] offset_left;
  logic       offset_step;
  logic       issue;
  logic [3:0] issue_index;
  logic       write;
  logic [3:0] write_index;
  logic       advance_all;

  // Configuration held for the set
  logic [3:0] subframe_held;
  logic [6:0] delta;
  logic [3:0] l_im_held;
  logic [3:0] l_nzp_held [4];
  logic [1:0] nbr_en_held;
  logic [1:0] nbr_residue [2];

  // c_init pipeline
  logic [1:0] issue_process;
  logic [8:0] issue_id;
  logic [3:0] issue_first;
  logic       issue_j;
  logic [7:0] slot_term;
  logic [9:0] id_term;
  logic [12:0] product_low;
  logic [12:0] product_high;
  logic [9:0] id_term_delayed;
  logic [27:0] c_init;
  logic [30:0] loaded;

  // Sequence windows
  logic [30:0] crs_x1;
  logic [30:0] csi_x1;
  logic [30:0] crs_x2 [2][2];
  logic [30:0] csi_x2 [4][2];

  // Sequence bits c(n + k)
  logic [7:0] crs_bits [2][2];
  logic [3:0] csi_bits [4][2];

  // Gate the unit while it prepares a set or steps to the next PRB
  // The c_init pipeline settles within the preparation, so it needs no edge after it.
  assign clock_enable = rst || prep_start || preparing || (prep_done && step);

  ime_clock_gate u_clock_gate (
    .clk    (clk),
    .en     (clock_enable),
    .test_en(scan_en),
    .gclk   (unit_clock)
  );

  // Count the preparation and its offset steps
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      preparing <= 1'b0;
      prep_done <= 1'b0;
      prep_count <= '0;
      offset_left <= '0;
      prb <= '0;
    end else if (prep_start) begin
      preparing <= 1'b1;
      prep_done <= 1'b0;
      prep_count <= '0;
      prb <= '0;
    end else if (preparing) begin
      if (prep_count != 5'(LAST_WRITE + 1)) begin
        prep_count <= prep_count + 5'd1;
      end
      if (prep_count == 5'(LAST_WRITE)) begin
        offset_left <= delta[6:1];
      end
      if (offset_step) begin
        offset_left <= offset_left - 6'd1;
      end
      if (prep_count == 5'(LAST_WRITE + 1) && offset_left == '0) begin
        preparing <= 1'b0;
        prep_done <= 1'b1;
      end
    end else if (prep_done && step) begin
      prb <= prb + 7'd1;
    end
  end

  // Decode the preparation count
  assign issue = preparing && prep_count >= 5'(FIRST_ISSUE) && prep_count <= 5'(LAST_ISSUE);
  assign issue_index = 4'(prep_count - 5'(FIRST_ISSUE));
  assign write = preparing && prep_count >= 5'(FIRST_WRITE) && prep_count <= 5'(LAST_WRITE);
  assign write_index = 4'(prep_count - 5'(FIRST_WRITE));
  assign offset_step = preparing && prep_count == 5'(LAST_WRITE + 1) && offset_left != '0;
  assign advance_all = offset_step || (prep_done && step);

  // Hold the configuration of the set
  always_ff @(posedge unit_clock) begin
    if (preparing && prep_count == '0) begin
      subframe_held <= subframe;
      delta <= 7'd110 - n_rb;
      l_im_held <= l_im;
      for (int process_index = 0; process_index < 4; process_index++) begin
        l_nzp_held[process_index] <= l_nzp[process_index];
      end
      nbr_en_held <= nbr_en;
      nbr_residue[0] <= residue3(nbr_id[0]);
      nbr_residue[1] <= residue3(nbr_id[1]);
    end
  end

  // Pick the source of the issued state: neighbors first, then the processes, two symbols each
  assign issue_process = 2'(issue_index[3:1] - 3'd2);
  assign issue_id = issue_index < 4'd4 ? nbr_id[issue_index[1]] : nzp_id[issue_process];
  assign issue_first = issue_index < 4'd4 ? l_im_held : l_nzp_held[issue_process];
  assign issue_j = issue_index[0];

  // Split c_init = 2^10 (7 (ns + 1) + l + 1)(2 ID + 1) + 2 ID + 1, where 7 (ns + 1) + l + 1 = 14 sf + L + 8
  always_ff @(posedge unit_clock) begin
    if (issue) begin
      slot_term <= 8'(14 * subframe_held) + 8'(issue_first) + 8'(issue_j) + 8'd8;
      id_term <= {issue_id, 1'b1};
    end
  end

  // Multiply in two halves
  always_ff @(posedge unit_clock) begin
    product_low <= slot_term * id_term[4:0];
    product_high <= slot_term * id_term[9:5];
    id_term_delayed <= id_term;
  end

  // Join the halves into c_init
  always_ff @(posedge unit_clock) begin
    c_init <= {18'(product_low) + {product_high, 5'd0}, id_term_delayed};
  end

  // Jump 1600 steps, and two more for a CRS state when the bandwidth offset is odd
  assign loaded = (write_index < 4'd4 && delta[0]) ? advance(jump({3'd0, c_init}, X2_JUMP), 2, X2_TAPS)
                                                   : jump({3'd0, c_init}, X2_JUMP);

  // Load or advance the x1 windows
  always_ff @(posedge unit_clock) begin
    if (preparing && prep_count == 5'(FIRST_ISSUE)) begin
      crs_x1 <= delta[0] ? advance(X1_AT_START, 2, X1_TAPS) : X1_AT_START;
      csi_x1 <= X1_AT_START;
    end else if (advance_all) begin
      crs_x1 <= advance(crs_x1, 4, X1_TAPS);
      csi_x1 <= advance(csi_x1, 2, X1_TAPS);
    end
  end

  // Load or advance the CRS x2 windows
  for (genvar neighbor = 0; neighbor < 2; neighbor++) begin : crs
    for (genvar j = 0; j < 2; j++) begin : symbol
      always_ff @(posedge unit_clock) begin
        if (write && write_index == 4'(2 * neighbor + j)) begin
          crs_x2[neighbor][j] <= loaded;
        end else if (advance_all) begin
          crs_x2[neighbor][j] <= advance(crs_x2[neighbor][j], 4, X2_TAPS);
        end
      end
      assign crs_bits[neighbor][j] = crs_x2[neighbor][j][7:0] ^ crs_x1[7:0];
    end
  end

  // Load or advance the CSI-RS x2 windows
  for (genvar process_index = 0; process_index < 4; process_index++) begin : csi
    for (genvar j = 0; j < 2; j++) begin : symbol
      always_ff @(posedge unit_clock) begin
        if (write && write_index == 4'(4 + 2 * process_index + j)) begin
          csi_x2[process_index][j] <= loaded;
        end else if (advance_all) begin
          csi_x2[process_index][j] <= advance(csi_x2[process_index][j], 2, X2_TAPS);
        end
      end
      assign csi_bits[process_index][j] = csi_x2[process_index][j][3:0] ^ csi_x1[3:0];
    end
  end

  // Look up the pilots of each RE
  for (genvar re = 0; re < 2; re++) begin : lookup
    logic       first_im;
    logic [3:0] first_nzp;
    logic [1:0] subcarrier_residue;
    logic [2:0] crs_offset;
    logic [1:0] csi_offset;
    logic [1:0] nbr0_pilot [2];
    logic [1:0] nbr1_pilot [2];
    logic [1:0] nzp_pilot [2];

    // Compare the symbol with every first symbol, so that j = 0 on the first symbol and 1 on any other
    assign first_im = look_symbol[re] == l_im_held;
    for (genvar process_index = 0; process_index < 4; process_index++) begin : first
      assign first_nzp[process_index] = look_symbol[re] == l_nzp_held[process_index];
    end
    assign look_j[re] = look_type ? ~first_nzp[look_process] : ~first_im;

    // Mark neighbors whose CRS falls on the subcarrier
    assign subcarrier_residue = residue3({5'd0, look_subcarrier[re]});
    assign look_hit[re][0] = nbr_en_held[0] && subcarrier_residue == nbr_residue[0];
    assign look_hit[re][1] = nbr_en_held[1] && subcarrier_residue == nbr_residue[1];

    // Read two bits at 4 per PRB plus 2 for the upper half of the PRB, or at 2 per PRB, for both symbols
    assign crs_offset = {look_next, look_subcarrier[re] >= 4'd6, 1'b0};
    assign csi_offset = {look_next, 1'b0};
    for (genvar j = 0; j < 2; j++) begin : symbol
      assign nbr0_pilot[j] = crs_bits[0][j][crs_offset +: 2];
      assign nbr1_pilot[j] = crs_bits[1][j][crs_offset +: 2];
      assign nzp_pilot[j] = csi_bits[look_process][j][csi_offset +: 2];
    end

    // Choose the symbol last, since j comes from the longest path
    assign look_nbr0[re] = look_j[re] ? nbr0_pilot[1] : nbr0_pilot[0];
    assign look_nbr1[re] = look_j[re] ? nbr1_pilot[1] : nbr1_pilot[0];
    assign look_nzp[re] = look_j[re] ? nzp_pilot[1] : nzp_pilot[0];
  end

endmodule
