// Divide-by-four clock divider with align load
module zae_clock_div4 (
  input  logic clk,
  input  logic load,
  output logic clk_out
);

  logic [1:0] count;

  // No reset, so that the divided clock keeps running through a core reset. The load sets
  // the count to 1 (output low), and the output rises on the next edge. The count is written
  // as a case so that a four-state simulation leaves the unknown start state on its own.
  always_ff @(posedge clk) begin
    if (load) begin
      count <= 2'd1;
    end else begin
      case (count)
        2'd0:    count <= 2'd1;
        2'd1:    count <= 2'd2;
        2'd2:    count <= 2'd3;
        default: count <= 2'd0;
      endcase
    end
  end

  assign clk_out = count[1];

endmodule
