// Lowest set bit of a vector, as a balanced tree
module zae_first_one #(
  parameter int WIDTH = 64,
  parameter int INDEX_W = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  logic [SPAN-1:0] padded;

  assign padded = SPAN'(bits);

  genvar k;
  genvar i;

  for (k = 0; k <= LEVELS; k++) begin : level
    localparam int NODES = SPAN >> k;
    logic [NODES-1:0]              any;
    logic [NODES-1:0][INDEX_W-1:0] where;

    if (k == 0) begin : leaf
      assign any = padded;
      assign where = '0;
    end else begin : node
      for (i = 0; i < NODES; i++) begin : pair
        logic low;
        logic high;
        assign low = level[k-1].any[2*i];
        assign high = level[k-1].any[2*i+1];
        assign any[i] = low | high;
        assign where[i] = low ? level[k-1].where[2*i] : (level[k-1].where[2*i+1] | INDEX_W'(1 << (k - 1)));
      end
    end
  end

  assign found = level[LEVELS].any[0];
  assign index = level[LEVELS].where[0];

endmodule
