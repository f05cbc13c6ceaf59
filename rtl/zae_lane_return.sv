// Status and credit returns of the eight lanes, two transport registers each
module zae_lane_return (
  input  logic            clk,
  input  logic            reset,
  input  logic [7:0]      lane_st_valid,
  input  logic [7:0][2:0] lane_st_code,
  input  logic [7:0][6:0] lane_st_entry,
  input  logic [7:0][1:0] lane_st_die,
  input  logic [7:0]      lane_lr_active,
  input  logic [7:0]      lane_sl_valid,
  input  logic [7:0][1:0] lane_sl_die,
  input  logic [7:0][1:0] lane_sl_buf,
  output logic [7:0]      st_valid,
  output logic [7:0][2:0] st_code,
  output logic [7:0][6:0] st_entry,
  output logic [7:0][1:0] st_die,
  output logic [7:0]      lr_active,
  output logic [7:0]      sl_valid,
  output logic [7:0][1:0] sl_die,
  output logic [7:0][1:0] sl_buf
);

  logic [7:0]      near_st_valid;
  logic [7:0][2:0] near_st_code;
  logic [7:0][6:0] near_st_entry;
  logic [7:0][1:0] near_st_die;
  logic [7:0]      near_lr_active;
  logic [7:0]      near_sl_valid;
  logic [7:0][1:0] near_sl_die;
  logic [7:0][1:0] near_sl_buf;

  // Valids and lane reset flags. A core reset holds every lane in reset, so lr_active
  // resets high.
  always_ff @(posedge clk) begin
    if (reset) begin
      near_st_valid <= '0;
      near_sl_valid <= '0;
      near_lr_active <= '1;
      st_valid <= '0;
      sl_valid <= '0;
      lr_active <= '1;
    end else begin
      near_st_valid <= lane_st_valid;
      near_sl_valid <= lane_sl_valid;
      near_lr_active <= lane_lr_active;
      st_valid <= near_st_valid;
      sl_valid <= near_sl_valid;
      lr_active <= near_lr_active;
    end
  end

  // Fields, qualified by the valids
  always_ff @(posedge clk) begin
    near_st_code <= lane_st_code;
    near_st_entry <= lane_st_entry;
    near_st_die <= lane_st_die;
    near_sl_die <= lane_sl_die;
    near_sl_buf <= lane_sl_buf;
    st_code <= near_st_code;
    st_entry <= near_st_entry;
    st_die <= near_st_die;
    sl_die <= near_sl_die;
    sl_buf <= near_sl_buf;
  end

endmodule
