// Completion port: a stage at the corner and the output stage at the east end
module zae_cpl_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        eng_valid,
  output logic        eng_ready,
  input  logic [1:0]  eng_kind,
  input  logic [5:0]  eng_tag,
  input  logic [2:0]  eng_status,
  input  logic [27:0] eng_lba,
  input  logic [4:0]  eng_die,
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [1:0]  cpl_kind,
  output logic [5:0]  cpl_tag,
  output logic [2:0]  cpl_status,
  output logic [27:0] cpl_lba,
  output logic [4:0]  cpl_die
);

  localparam int CPL_W = 44;

  logic             corner_valid;
  logic             corner_ready;
  logic [CPL_W-1:0] corner_data;
  logic [CPL_W-1:0] east_data;

  zae_skid_buffer #(.WIDTH(CPL_W)) u_cpl_corner (
    .clk      (clk),
    .reset    (reset),
    .enable   (1'b1),
    .in_valid (eng_valid),
    .in_ready (eng_ready),
    .in_data  ({eng_kind, eng_tag, eng_status, eng_lba, eng_die}),
    .out_valid(corner_valid),
    .out_ready(corner_ready),
    .out_data (corner_data)
  );

  // The output stage's registers drive the ports, and cpl_ready only steers their enables
  zae_skid_buffer #(.WIDTH(CPL_W)) u_cpl_east (
    .clk      (clk),
    .reset    (reset),
    .enable   (1'b1),
    .in_valid (corner_valid),
    .in_ready (corner_ready),
    .in_data  (corner_data),
    .out_valid(cpl_valid),
    .out_ready(cpl_ready),
    .out_data (east_data)
  );

  assign {cpl_kind, cpl_tag, cpl_status, cpl_lba, cpl_die} = east_data;

endmodule
