// Lane bank: pairs the two write halves into one 256-bit word and serves the gearbox's
// single outstanding read. A write always wins the SRAM cycle, and a read that meets one
// goes in the next cycle, because halves come at most every other cycle. A new request is
// read in the first core cycle after the lane edge that raised it, so read_toggle answers
// within three core cycles and the gearbox sees it at the next lane edge.
module zae_lane_bank
  import zae_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              bk_valid,
  input  logic              bk_hi,
  input  logic [7:0]        bk_addr,
  input  logic [BEAT_W-1:0] bk_data,

  input  logic              fetch_toggle,
  input  logic [7:0]        fetch_address,
  output logic              read_toggle,
  output logic [WORD_W-1:0] read_word
);

  logic              half_valid;
  logic              half_high;
  logic [7:0]        half_address;
  logic [BEAT_W-1:0] half_data;
  logic [BEAT_W-1:0] low_half;
  logic              write;

  logic              read_seen;
  logic              read_request;
  logic              read_pending;
  logic              read_now;
  logic              read_fire;

  logic              sram_enable;
  logic [7:0]        sram_address;
  logic [WORD_W-1:0] sram_data;
  logic              word_clk;

  // port registers
  always_ff @(posedge clk) begin
    half_valid <= bk_valid;
    half_high <= bk_hi;
    half_address <= bk_addr;
    half_data <= bk_data;
  end

  // low half waits for its partner
  always_ff @(posedge clk) begin
    if (half_valid && !half_high) begin
      low_half <= half_data;
    end
  end

  // Halves taken while rst_n was low are dropped here, since reset was sampled with them.
  assign write = half_valid && half_high && !reset;

  // Read request from the lane side. The toggle and the address come straight from the
  // gearbox's clk_lane registers (a timed lane-to-core path), and the address stays put
  // until read_toggle has answered, so no copy of it is kept here.
  assign read_request = fetch_toggle != read_seen;
  assign read_now = (read_request || read_pending) && !write && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_seen <= 1'b0;
      read_pending <= 1'b0;
      read_fire <= 1'b0;
      read_toggle <= 1'b0;
    end else begin
      read_seen <= fetch_toggle;
      read_pending <= (read_request || read_pending) && write;
      read_fire <= read_now;
      if (read_fire) begin
        read_toggle <= read_seen;
      end
    end
  end

  // SRAM port
  assign sram_enable = write || read_now;
  assign sram_address = write ? half_address : fetch_address;

  zae_sram_256x256 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write),
    .address    (sram_address),
    .write_data ({half_data, low_half}),
    .read_data  (sram_data)
  );

  // read word register
  zae_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_fire),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    read_word <= sram_data;
  end

endmodule
