// Two-port 128 x 64 register file model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // port timing
  realtime read_change = 0.0;
  realtime read_change_before = 0.0;
  realtime read_rise = 0.0;
  realtime read_high = 0.0;
  realtime write_change = 0.0;
  realtime write_change_before = 0.0;
  realtime write_rise = 0.0;
  realtime write_high = 0.0;

  // Tell how long the inputs have held at an edge. A change in the edge's own time step is launched by that edge.
  function automatic realtime held(realtime change, realtime change_before);
    return $realtime - (change == $realtime ? change_before : change);
  endfunction

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read into the output register
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // Note the last change of each port's inputs
  always @(ren_in or raddr_in) begin
    if (read_change != $realtime) begin
      read_change_before = read_change;
      read_change = $realtime;
    end
  end

  always @(wen_in or waddr_in or wdata_in or wmask_in) begin
    if (write_change != $realtime) begin
      write_change_before = write_change;
      write_change = $realtime;
    end
  end

  // Check that the inputs of an access held for three quarters of a clock period before its edge
  // The high phase of the gated clock gives half the period. An input launched on the opposite clock edge holds
  // for only half a period, and no zero-delay result shows it, since a write gate clocked on the falling edge
  // writes the same word half a cycle early.
  always @(posedge rclk) begin
    if (ren_in && read_high > 0.0 && held(read_change, read_change_before) < 1.5 * read_high)
      $error("read inputs changed %0.3f ns before the read clock edge, within three quarters of a %0.3f ns period",
             held(read_change, read_change_before), 2.0 * read_high);
    read_rise = $realtime;
  end

  always @(negedge rclk) begin
    read_high = $realtime - read_rise;
  end

  always @(posedge wclk) begin
    if (wen_in && write_high > 0.0 && held(write_change, write_change_before) < 1.5 * write_high)
      $error("write inputs changed %0.3f ns before the write clock edge, within three quarters of a %0.3f ns period",
             held(write_change, write_change_before), 2.0 * write_high);
    write_rise = $realtime;
  end

  always @(negedge wclk) begin
    write_high = $realtime - write_rise;
  end

endmodule
