// Matching delay on a lane's clk_core branch
module zae_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  logic select_high;
  logic select_low;

  assign select_high = 1'b1;
  assign select_low = 1'b0;

  // The same AND-OR cell as the bypass mux on the clk_lane branch, with its second term held
  // off. The clk_lane branch then differs only by the divider flop and the clock buffer in
  // func, and by the buffer alone in shift, so clk_lane stays the later of the two.
  AO22x2_ASAP7_75t_R u_delay (
    .A1(clk_in),
    .A2(select_high),
    .B1(clk_in),
    .B2(select_low),
    .Y (clk_out)
  );

endmodule
