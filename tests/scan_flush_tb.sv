`timescale 1ns/10ps
// Scan flush of a final netlist, the lane or, with ZAE_TOP defined, the top
module scan_flush_tb;

`ifdef ZAE_TOP
  localparam int WIDTH = 40;
`else
  localparam int WIDTH = 4;
`endif
  localparam int MARGIN = 32;
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD_NS = 10.0;

  logic test_clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;

  // Every other input is left open. With scan_en high the flops take SI alone, so the data
  // inputs can't reach a chain.
`ifdef ZAE_TOP
  zae_top dut (
    .clk_core   (1'b0),
    .clk_test   (test_clock),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .rst_lane_n (8'hff),
    .div_align  (1'b0),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  zae_lane dut (
    .clk_core  (test_clock),
    .clk_lane  (test_clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // chain table
  int length [WIDTH];
  bit invert [WIDTH];
  bit present [WIDTH];

  logic [WIDTH-1:0] observed [MAX_CYCLES];

  function automatic bit pattern_bit(int chain, int index);
    logic [31:0] x;
    x = index * 32'h9e3779b1 + chain * 32'h85ebca77 + 32'h2545f491;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b3c6d;
    x = x ^ (x >> 12);
    x = x * 32'h297a2d39;
    x = x ^ (x >> 15);
    return x[11];
  endfunction

  // The bit shifted in before edge n leaves the last flop after edge n + length - 1.
  function automatic logic expected_bit(int chain, int cycle, int stages, bit inverted);
    int index;
    index = cycle - stages + 1;
    return pattern_bit(chain, index) ^ inverted;
  endfunction

  initial begin
    string table_file;
    int file;
    int chain;
    int stages;
    int inverted;
    int cycles;
    int failures;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FLUSH ERROR no +chains= table");
      $finish;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("SCAN FLUSH ERROR can't open %s", table_file);
      $finish;
    end
    cycles = 0;
    while ($fscanf(file, "%d %d %d", chain, stages, inverted) == 3) begin
      length[chain] = stages;
      invert[chain] = inverted[0];
      present[chain] = 1'b1;
      if (2 * stages + MARGIN - 1 > cycles) cycles = 2 * stages + MARGIN - 1;
    end
    $fclose(file);
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH ERROR %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < WIDTH; k++) begin
        scan_in[k] = present[k] && cycle < length[k] + MARGIN ? pattern_bit(k, cycle) : 1'b0;
      end
      #(PERIOD_NS / 2) test_clock = 1'b1;
      #(PERIOD_NS / 2) test_clock = 1'b0;
      observed[cycle] = scan_out;
    end

    // compare
    failures = 0;
    for (int k = 0; k < WIDTH; k++) begin
      int wrong;
      int unknown;
      int first_wrong;
      int found_stages;
      int found_inverted;
      if (!present[k]) continue;
      wrong = 0;
      unknown = 0;
      first_wrong = -1;
      for (int cycle = length[k] - 1; cycle < 2 * length[k] + MARGIN - 1; cycle++) begin
        if ($isunknown(observed[cycle][k])) unknown++;
        if (observed[cycle][k] !== expected_bit(k, cycle, length[k], invert[k])) begin
          wrong++;
          if (first_wrong < 0) first_wrong = cycle - length[k] + 1;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %0s, %0d bits out after exactly %0d shifts",
                 k, length[k], invert[k] ? "inverting" : "non-inverting", length[k] + MARGIN,
                 length[k]);
        continue;
      end
      failures++;

      // Look for the pattern at another depth or polarity, to say what the chain does.
      found_stages = -1;
      found_inverted = 0;
      for (int depth = 1; depth < length[k] + MARGIN && found_stages < 0; depth++) begin
        for (int polarity = 0; polarity < 2 && found_stages < 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = depth - 1; cycle < depth + MARGIN - 1 && match; cycle++) begin
            if (observed[cycle][k] !== expected_bit(k, cycle, depth, polarity[0])) match = 1'b0;
          end
          if (match) begin
            found_stages = depth;
            found_inverted = polarity;
          end
        end
      end
      $display("chain %0d: FAIL %0d flops, %0s expected: %0d of %0d bits wrong (%0d unknown), first at bit %0d",
               k, length[k], invert[k] ? "inverting" : "non-inverting", wrong,
               length[k] + MARGIN, unknown, first_wrong);
      if (found_stages > 0)
        $display("chain %0d: the pattern comes out after %0d shifts, %0s", k, found_stages,
                 found_inverted ? "inverted" : "not inverted");
      else
        $display("chain %0d: the pattern is not seen at any depth", k);
    end
    $display("SCAN FLUSH %0s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
