// Gearbox: one bank word in flight and one held on clk_lane, sent as two 128-bit beats.
// A request toggles fetch_toggle, and the word is there once our copy of the bank's
// read_toggle matches it, one lane cycle after the request. The next request goes out in
// the cycle the held word is replaced, which keeps a word ahead of the beats.
module zae_lane_gearbox
  import zae_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              fetch,
  input  logic [7:0]        fetch_word_address,
  input  logic [4:0]        fetch_tag,
  output logic              fetch_accept,

  output logic              word_valid,
  input  logic              half,
  input  logic              consume,
  output logic [BEAT_W-1:0] beat,
  output logic              taken,
  output logic [4:0]        taken_tag,

  output logic              fetch_toggle,
  output logic [7:0]        fetch_address,
  input  logic              read_toggle,
  input  logic [WORD_W-1:0] read_word
);

  logic              read_seen;
  logic              request_open;
  logic [4:0]        request_tag;
  logic              word_arrived;
  logic [WORD_W-1:0] holding;
  logic              holding_clk;

  // The bank's toggle goes through a plain register before it reaches an enable. In
  // zero-delay simulation clk_lane rises after the clk_core registers have updated, so a
  // clock gate's latch would close on the old toggle while plain flops took the new one.
  always_ff @(posedge clk) begin
    read_seen <= read_toggle;
  end

  assign word_arrived = request_open && (read_seen == fetch_toggle);
  assign taken = word_arrived && (!word_valid || consume);
  assign fetch_accept = fetch && (!request_open || taken);
  assign taken_tag = request_tag;

  // request and holding state
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_toggle <= 1'b0;
      request_open <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (fetch_accept) begin
        fetch_toggle <= !fetch_toggle;
        request_open <= 1'b1;
      end else if (taken) begin
        request_open <= 1'b0;
      end
      word_valid <= taken || (word_valid && !consume);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_accept) begin
      fetch_address <= fetch_word_address;
      request_tag <= fetch_tag;
    end
  end

  // holding register
  zae_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= read_word;
  end

  assign beat = half ? holding[WORD_W-1:BEAT_W] : holding[BEAT_W-1:0];

endmodule
