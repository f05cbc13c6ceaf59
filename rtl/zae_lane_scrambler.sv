// Channel scrambler keystream, 128 bits per lane cycle
module zae_lane_scrambler
  import zae_pkg::*;
(
  input  logic              clk,
  input  logic              enable,
  input  logic              first,
  input  logic [30:0]       seed,
  output logic [BEAT_W-1:0] keystream
);

  // PRBS31 (ITU-T O.150, polynomial x^31 + x^28 + 1): bit x[n] = x[n-28] xor x[n-31].
  // Seed bits x[0] to x[30] = {1, die, zone, unit, column}, with column in x[4:0], unit
  // in x[19:5], zone in x[27:20], die position in x[29:28] and x[30] = 1 so that the
  // state is never zero. Bit j of beat b of the sector is scrambled with x[31 + 128b + j].

  function automatic logic [BEAT_W-1:0] expand(input logic [30:0] window);
    logic [BEAT_W+30:0] sequence_bits;
    sequence_bits[30:0] = window;
    for (int n = 31; n < BEAT_W + 31; n++) begin
      sequence_bits[n] = sequence_bits[n-28] ^ sequence_bits[n-31];
    end
    return sequence_bits[BEAT_W+30:31];
  endfunction

  // Each keystream bit is the parity of a fixed set of window bits. Row j of the mask
  // sits at bits [j*31 +: 31] of one flat vector, because Icarus does not take packed
  // array parameters.
  function automatic logic [BEAT_W*31-1:0] expand_matrix();
    logic [BEAT_W*31-1:0] matrix;
    logic [30:0]          unit_window;
    logic [BEAT_W-1:0]    column;
    for (int k = 0; k < 31; k++) begin
      unit_window = '0;
      unit_window[k] = 1'b1;
      column = expand(unit_window);
      for (int j = 0; j < BEAT_W; j++) begin
        matrix[j*31+k] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [BEAT_W*31-1:0] MATRIX = expand_matrix();

  logic [30:0] state;
  logic [30:0] start_state;

  assign start_state = first ? seed : state;

  always_comb begin
    for (int j = 0; j < BEAT_W; j++) begin
      keystream[j] = ^(start_state & MATRIX[j*31 +: 31]);
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      state <= keystream[BEAT_W-1:BEAT_W-31];
    end
  end

endmodule
