// Ingest command and data ports: a stage at the east end and one at the corner
module zae_ingest (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         ing_cmd_valid,
  output logic         ing_cmd_ready,
  input  logic [1:0]   ing_cmd_op,
  input  logic [5:0]   ing_cmd_tag,
  input  logic [7:0]   ing_cmd_zone,
  input  logic [7:0]   ing_cmd_nsect_m1,
  input  logic         ing_dat_valid,
  output logic         ing_dat_ready,
  input  logic [5:0]   ing_dat_tag,
  input  logic [7:0]   ing_dat_sector,
  input  logic [127:0] ing_dat_data,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_op,
  output logic [5:0]   cmd_tag,
  output logic [7:0]   cmd_zone,
  output logic [7:0]   cmd_nsect_m1,
  output logic         dat_valid,
  input  logic         dat_ready,
  output logic [5:0]   dat_tag,
  output logic [7:0]   dat_sector,
  output logic [127:0] dat_data
);

  localparam int CMD_W = 24;
  localparam int DAT_W = 142;

  logic             cmd_east_valid;
  logic             cmd_east_ready;
  logic [CMD_W-1:0] cmd_east_data;
  logic [CMD_W-1:0] cmd_corner_data;
  logic             dat_east_valid;
  logic             dat_east_ready;
  logic [DAT_W-1:0] dat_east_data;
  logic [DAT_W-1:0] dat_corner_data;

  // Command path. The port stage keeps ready low until the engine runs.
  zae_skid_buffer #(.WIDTH(CMD_W)) u_cmd_east (
    .clk      (clk),
    .reset    (reset),
    .enable   (run),
    .in_valid (ing_cmd_valid),
    .in_ready (ing_cmd_ready),
    .in_data  ({ing_cmd_op, ing_cmd_tag, ing_cmd_zone, ing_cmd_nsect_m1}),
    .out_valid(cmd_east_valid),
    .out_ready(cmd_east_ready),
    .out_data (cmd_east_data)
  );

  zae_skid_buffer #(.WIDTH(CMD_W)) u_cmd_corner (
    .clk      (clk),
    .reset    (reset),
    .enable   (1'b1),
    .in_valid (cmd_east_valid),
    .in_ready (cmd_east_ready),
    .in_data  (cmd_east_data),
    .out_valid(cmd_valid),
    .out_ready(cmd_ready),
    .out_data (cmd_corner_data)
  );

  assign {cmd_op, cmd_tag, cmd_zone, cmd_nsect_m1} = cmd_corner_data;

  // Data path
  zae_skid_buffer #(.WIDTH(DAT_W)) u_dat_east (
    .clk      (clk),
    .reset    (reset),
    .enable   (run),
    .in_valid (ing_dat_valid),
    .in_ready (ing_dat_ready),
    .in_data  ({ing_dat_tag, ing_dat_sector, ing_dat_data}),
    .out_valid(dat_east_valid),
    .out_ready(dat_east_ready),
    .out_data (dat_east_data)
  );

  zae_skid_buffer #(.WIDTH(DAT_W)) u_dat_corner (
    .clk      (clk),
    .reset    (reset),
    .enable   (1'b1),
    .in_valid (dat_east_valid),
    .in_ready (dat_east_ready),
    .in_data  (dat_east_data),
    .out_valid(dat_valid),
    .out_ready(dat_ready),
    .out_data (dat_corner_data)
  );

  assign {dat_tag, dat_sector, dat_data} = dat_corner_data;

endmodule
