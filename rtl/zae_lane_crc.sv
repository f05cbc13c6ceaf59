// CRC-32C check of a sector, one 128-bit beat per lane cycle
module zae_lane_crc
  import zae_pkg::*;
(
  input  logic              clk,
  input  logic              enable,
  input  logic              first,
  input  logic [BEAT_W-1:0] data,
  output logic              match
);

  // reflected Castagnoli polynomial
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;
  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;

  // We run the CRC over all 512 bytes, stored CRC included. A good sector then leaves
  // this fixed remainder (before the final xor), so beat 31 needs no 96-bit variant.
  localparam logic [31:0] RESIDUE = 32'hB798B438;

  localparam int INPUTS = BEAT_W + 32;

  // bit-serial update, beat bit 0 first
  function automatic logic [31:0] advance(input logic [31:0] value, input logic [BEAT_W-1:0] beat);
    logic [31:0] result;
    logic        feedback;
    result = value;
    for (int i = 0; i < BEAT_W; i++) begin
      feedback = result[0] ^ beat[i];
      result = {1'b0, result[31:1]} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    return result;
  endfunction

  // The update is linear, so each remainder bit is the parity of a fixed set of
  // {beat, remainder} bits. Writing it as a mask keeps the xor trees balanced. Row i
  // of the mask sits at bits [i*INPUTS +: INPUTS] of one flat vector, because Icarus
  // does not take packed array parameters.
  function automatic logic [32*INPUTS-1:0] update_matrix();
    logic [32*INPUTS-1:0] matrix;
    logic [INPUTS-1:0]    unit_input;
    logic [31:0]          column;
    for (int k = 0; k < INPUTS; k++) begin
      unit_input = '0;
      unit_input[k] = 1'b1;
      column = advance(unit_input[31:0], unit_input[INPUTS-1:32]);
      for (int i = 0; i < 32; i++) begin
        matrix[i*INPUTS+k] = column[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [32*INPUTS-1:0] MATRIX = update_matrix();

  logic [31:0] remainder;
  logic [31:0] start_value;
  logic [31:0] next_value;

  assign start_value = first ? INITIAL : remainder;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      next_value[i] = ^({data, start_value} & MATRIX[i*INPUTS +: INPUTS]);
    end
  end

  assign match = next_value == RESIDUE;

  always_ff @(posedge clk) begin
    if (enable) begin
      remainder <= next_value;
    end
  end

endmodule
