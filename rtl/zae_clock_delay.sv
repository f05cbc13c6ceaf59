// Partial matching delay on a lane's clk_core branch
module zae_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  // Same cell as the buffer after each divider, so the two branches differ only by the
  // divider flop and the bypass mux (about 55 ps in func, 10 ps in shift)
  BUFx4_ASAP7_75t_R u_delay (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
