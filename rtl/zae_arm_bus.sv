// Write and unit-command streams of one arm: a register at the corner, then one at each lane tap
module zae_arm_bus #(
  parameter bit ARM = 1'b0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               wr_valid,
  input  logic [2:0]         wr_lane,
  input  logic               wr_hi,
  input  logic [7:0]         wr_addr,
  input  logic [127:0]       wr_data,
  input  logic               uc_valid,
  input  logic [2:0]         uc_lane,
  input  logic [1:0]         uc_op,
  input  logic [6:0]         uc_entry,
  input  logic [1:0]         uc_die,
  input  logic [1:0]         uc_buf,
  input  logic [4:0]         uc_col,
  input  logic               uc_pad,
  input  logic [7:0]         uc_zone,
  input  logic [14:0]        uc_unit,
  output logic [3:0]         bk_valid,
  output logic [3:0]         bk_hi,
  output logic [3:0][7:0]    bk_addr,
  output logic [3:0][127:0]  bk_data,
  output logic [3:0]         lane_uc_valid,
  output logic [3:0][1:0]    lane_uc_op,
  output logic [3:0][6:0]    lane_uc_entry,
  output logic [3:0][1:0]    lane_uc_die,
  output logic [3:0][1:0]    lane_uc_buf,
  output logic [3:0][4:0]    lane_uc_col,
  output logic [3:0]         lane_uc_pad,
  output logic [3:0][7:0]    lane_uc_zone,
  output logic [3:0][14:0]   lane_uc_unit
);

  logic         corner_wr_valid;
  logic [1:0]   corner_wr_lane;
  logic         corner_wr_hi;
  logic [7:0]   corner_wr_addr;
  logic [127:0] corner_wr_data;
  logic         corner_uc_valid;
  logic [1:0]   corner_uc_lane;
  logic [1:0]   corner_uc_op;
  logic [6:0]   corner_uc_entry;
  logic [1:0]   corner_uc_die;
  logic [1:0]   corner_uc_buf;
  logic [4:0]   corner_uc_col;
  logic         corner_uc_pad;
  logic [7:0]   corner_uc_zone;
  logic [14:0]  corner_uc_unit;
  logic         wr_here;
  logic         uc_here;

  assign wr_here = wr_valid & (wr_lane[2] == ARM);
  assign uc_here = uc_valid & (uc_lane[2] == ARM);

  // Corner valids
  always_ff @(posedge clk) begin
    if (reset) begin
      corner_wr_valid <= 1'b0;
      corner_uc_valid <= 1'b0;
    end else begin
      corner_wr_valid <= wr_here;
      corner_uc_valid <= uc_here;
    end
  end

  // Corner fields
  always_ff @(posedge clk) begin
    corner_wr_lane <= wr_lane[1:0];
    corner_wr_hi <= wr_hi;
    corner_wr_addr <= wr_addr;
    corner_wr_data <= wr_data;
    corner_uc_lane <= uc_lane[1:0];
    corner_uc_op <= uc_op;
    corner_uc_entry <= uc_entry;
    corner_uc_die <= uc_die;
    corner_uc_buf <= uc_buf;
    corner_uc_col <= uc_col;
    corner_uc_pad <= uc_pad;
    corner_uc_zone <= uc_zone;
    corner_uc_unit <= uc_unit;
  end

  // Lane tap valids
  always_ff @(posedge clk) begin
    if (reset) begin
      bk_valid <= '0;
      lane_uc_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bk_valid[k] <= corner_wr_valid & (corner_wr_lane == 2'(k));
        lane_uc_valid[k] <= corner_uc_valid & (corner_uc_lane == 2'(k));
      end
    end
  end

  // Lane tap fields, loaded only for their own lane
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (corner_wr_valid && corner_wr_lane == 2'(k)) begin
        bk_hi[k] <= corner_wr_hi;
        bk_addr[k] <= corner_wr_addr;
        bk_data[k] <= corner_wr_data;
      end
      if (corner_uc_valid && corner_uc_lane == 2'(k)) begin
        lane_uc_op[k] <= corner_uc_op;
        lane_uc_entry[k] <= corner_uc_entry;
        lane_uc_die[k] <= corner_uc_die;
        lane_uc_buf[k] <= corner_uc_buf;
        lane_uc_col[k] <= corner_uc_col;
        lane_uc_pad[k] <= corner_uc_pad;
        lane_uc_zone[k] <= corner_uc_zone;
        lane_uc_unit[k] <= corner_uc_unit;
      end
    end
  end

endmodule
