// Single-port 256 x 32 memory model

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // port timing
  realtime change = 0.0;
  realtime change_before = 0.0;
  realtime rise = 0.0;
  realtime high = 0.0;

  // Read before write on every access
  always_ff @(posedge clk) begin
    if (ce_in)
      rd_out <= memory[addr_in];
  end

  // Write the word
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // Note the last change of the inputs
  always @(ce_in or we_in or addr_in or wd_in) begin
    if (change != $realtime) begin
      change_before = change;
      change = $realtime;
    end
  end

  // Check that the inputs of an access held for three quarters of a clock period before its edge
  // A change in the edge's own time step is launched by that edge. The high phase of the gated clock gives half
  // the period.
  always @(posedge clk) begin
    realtime held;
    held = $realtime - (change == $realtime ? change_before : change);
    if (ce_in && high > 0.0 && held < 1.5 * high)
      $error("inputs changed %0.3f ns before the clock edge, within three quarters of a %0.3f ns period", held,
             2.0 * high);
    rise = $realtime;
  end

  always @(negedge clk) begin
    high = $realtime - rise;
  end

endmodule
