// Static clock select
module zae_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_mode;

  assign func_mode = ~scan_mode;

  // An AND-OR cell rather than a mux, so that the tree builder keeps it as it is
  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_func),
    .A2(func_mode),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y (clk_out)
  );

endmodule
