// Zone table: SRAM port and start-up fill
//
// After reset we write all 256 entries (EMPTY, pointers 0, capacity 0x80000) before
// anything else may use the SRAM. Afterwards the assign unit owns the port: it reads a
// zone into a slot or for a zone command, and writes a released slot or an edited entry
// back. Read data is registered and arrives three cycles after the request.
module zae_zone_table
  import zae_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  output logic        init_done,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_zone,
  input  logic [63:0] req_data,
  output logic        rsp_valid,
  output logic [63:0] rsp_data
);

  localparam logic [63:0] INIT_ENTRY = {1'b0, ZS_EMPTY, 20'h80000, 20'd0, 20'd0};

  logic [7:0]  init_count;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        ram_read;
  logic        ram_read_q;
  logic        read_data_valid;
  logic [63:0] read_data;

  // SRAM and its registered read data
  zae_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_read_q <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      ram_read_q <= ram_read;
      read_data_valid <= ram_read_q;
    end
    if (ram_read_q) begin
      read_data <= ram_rdata;
    end
  end

  assign rsp_valid = read_data_valid;
  assign rsp_data = read_data;

  // start-up fill, then requests
  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
      init_done <= 1'b0;
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_read <= 1'b0;
    end else if (!init_done) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
      ram_read <= 1'b0;
      ram_addr <= init_count;
      ram_wdata <= INIT_ENTRY;
      init_count <= init_count + 8'd1;
      init_done <= init_count == 8'd255;
    end else begin
      ram_ce <= req_valid;
      ram_we <= req_write;
      ram_read <= req_valid && !req_write;
      ram_addr <= req_zone;
      ram_wdata <= req_data;
    end
  end

endmodule
