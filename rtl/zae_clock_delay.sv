// Matching delay on a lane's clk_core branch
module zae_clock_delay (
  input  logic clk_in,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_mode;
  logic clk_first;
  logic clk_second;
  logic clk_delayed;

  assign func_mode = ~scan_mode;

  // In func the branch takes three small buffers ahead of the AND-OR cell, which stand in for
  // most of the divider flop's clock-to-output delay, so clk_lane comes well under the skew
  // limit after clk_core at SS. With two, clk_lane reached the lane pins 77 to 80 ps after
  // clk_core at SS against the lane's budget of 55 ps, and the routed top's crossing skew
  // reached 100.4 ps on lane 2 (limit 100). In shift the clock passes the AND-OR cell alone,
  // as on the bypass mux of the clk_lane branch, so clk_lane stays the later of the two by
  // its buffer.
  BUFx2_ASAP7_75t_R u_delay_buf0 (
    .A(clk_in),
    .Y(clk_first)
  );

  BUFx2_ASAP7_75t_R u_delay_buf1 (
    .A(clk_first),
    .Y(clk_second)
  );

  BUFx2_ASAP7_75t_R u_delay_buf2 (
    .A(clk_second),
    .Y(clk_delayed)
  );

  AO22x2_ASAP7_75t_R u_delay (
    .A1(clk_delayed),
    .A2(func_mode),
    .B1(clk_in),
    .B2(scan_mode),
    .Y (clk_out)
  );

endmodule
