// Divide-by-two clock divider with align load
module zae_clock_div2 (
  input  logic clk,
  input  logic load,
  output logic clk_out
);

  logic phase;

  // No reset, so that the divided clock keeps running through a core reset. The load leaves
  // the output low, and it rises on the next edge.
  always_ff @(posedge clk) begin
    if (load)
      phase <= 1'b0;
    else if (phase)
      phase <= 1'b0;
    else
      phase <= 1'b1;
  end

  assign clk_out = phase;

endmodule
