// Pipeline stage with a skid register, full rate with registered ready on both sides
module zae_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             skid_valid_next;

  assign in_fire = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign skid_valid_next = ~out_free & (skid_valid | in_fire);

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free)
        out_valid <= skid_valid | in_fire;
      skid_valid <= skid_valid_next;
      in_ready <= enable & ~skid_valid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (out_free && skid_valid)
      out_data <= skid_data;
    else if (out_free && in_fire)
      out_data <= in_data;
    if (!out_free && in_fire)
      skid_data <= in_data;
  end

endmodule
