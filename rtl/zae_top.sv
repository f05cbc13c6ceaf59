// Seaward-ZAE top level
module zae_top #(
  parameter int SB_DEPTH = 64
) (
  input  logic         clk_core,
  input  logic         clk_test,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic [7:0]   rst_lane_n,
  input  logic         div_align,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out,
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
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [1:0]   cpl_kind,
  output logic [5:0]   cpl_tag,
  output logic [2:0]   cpl_status,
  output logic [27:0]  cpl_lba,
  output logic [4:0]   cpl_die,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,  output logic         ch0_valid,
  input  logic         ch0_ready,
  output logic [1:0]   ch0_op,
  output logic [1:0]   ch0_die,
  output logic [4:0]   ch0_col,
  output logic [7:0]   ch0_zone,
  output logic [14:0]  ch0_unit,
  output logic [127:0] ch0_data,
  output logic         ch0_last,
  input  logic         ch0_st_valid,
  input  logic [1:0]   ch0_st_die,
  input  logic [1:0]   ch0_st_code,
  output logic         ch1_valid,
  input  logic         ch1_ready,
  output logic [1:0]   ch1_op,
  output logic [1:0]   ch1_die,
  output logic [4:0]   ch1_col,
  output logic [7:0]   ch1_zone,
  output logic [14:0]  ch1_unit,
  output logic [127:0] ch1_data,
  output logic         ch1_last,
  input  logic         ch1_st_valid,
  input  logic [1:0]   ch1_st_die,
  input  logic [1:0]   ch1_st_code,
  output logic         ch2_valid,
  input  logic         ch2_ready,
  output logic [1:0]   ch2_op,
  output logic [1:0]   ch2_die,
  output logic [4:0]   ch2_col,
  output logic [7:0]   ch2_zone,
  output logic [14:0]  ch2_unit,
  output logic [127:0] ch2_data,
  output logic         ch2_last,
  input  logic         ch2_st_valid,
  input  logic [1:0]   ch2_st_die,
  input  logic [1:0]   ch2_st_code,
  output logic         ch3_valid,
  input  logic         ch3_ready,
  output logic [1:0]   ch3_op,
  output logic [1:0]   ch3_die,
  output logic [4:0]   ch3_col,
  output logic [7:0]   ch3_zone,
  output logic [14:0]  ch3_unit,
  output logic [127:0] ch3_data,
  output logic         ch3_last,
  input  logic         ch3_st_valid,
  input  logic [1:0]   ch3_st_die,
  input  logic [1:0]   ch3_st_code,
  output logic         ch4_valid,
  input  logic         ch4_ready,
  output logic [1:0]   ch4_op,
  output logic [1:0]   ch4_die,
  output logic [4:0]   ch4_col,
  output logic [7:0]   ch4_zone,
  output logic [14:0]  ch4_unit,
  output logic [127:0] ch4_data,
  output logic         ch4_last,
  input  logic         ch4_st_valid,
  input  logic [1:0]   ch4_st_die,
  input  logic [1:0]   ch4_st_code,
  output logic         ch5_valid,
  input  logic         ch5_ready,
  output logic [1:0]   ch5_op,
  output logic [1:0]   ch5_die,
  output logic [4:0]   ch5_col,
  output logic [7:0]   ch5_zone,
  output logic [14:0]  ch5_unit,
  output logic [127:0] ch5_data,
  output logic         ch5_last,
  input  logic         ch5_st_valid,
  input  logic [1:0]   ch5_st_die,
  input  logic [1:0]   ch5_st_code,
  output logic         ch6_valid,
  input  logic         ch6_ready,
  output logic [1:0]   ch6_op,
  output logic [1:0]   ch6_die,
  output logic [4:0]   ch6_col,
  output logic [7:0]   ch6_zone,
  output logic [14:0]  ch6_unit,
  output logic [127:0] ch6_data,
  output logic         ch6_last,
  input  logic         ch6_st_valid,
  input  logic [1:0]   ch6_st_die,
  input  logic [1:0]   ch6_st_code,
  output logic         ch7_valid,
  input  logic         ch7_ready,
  output logic [1:0]   ch7_op,
  output logic [1:0]   ch7_die,
  output logic [4:0]   ch7_col,
  output logic [7:0]   ch7_zone,
  output logic [14:0]  ch7_unit,
  output logic [127:0] ch7_data,
  output logic         ch7_last,
  input  logic         ch7_st_valid,
  input  logic [1:0]   ch7_st_die,
  input  logic [1:0]   ch7_st_code
);

  // Clocks and resets
  logic       clk_root;
  logic       clk_cfg;
  logic [7:0] clk_lane;
  logic [7:0] clk_lane_core;
  logic       core_reset;
  logic       cfg_reset;
  logic       cfg_reset_core;
  logic [7:0] lane_rst_n;
  logic       run;

  // Engine ingest and completion
  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_op;
  logic [5:0]   cmd_tag;
  logic [7:0]   cmd_zone;
  logic [7:0]   cmd_nsect_m1;
  logic         dat_valid;
  logic         dat_ready;
  logic [5:0]   dat_tag;
  logic [7:0]   dat_sector;
  logic [127:0] dat_data;
  logic         eng_cpl_valid;
  logic         eng_cpl_ready;
  logic [1:0]   eng_cpl_kind;
  logic [5:0]   eng_cpl_tag;
  logic [2:0]   eng_cpl_status;
  logic [27:0]  eng_cpl_lba;
  logic [4:0]   eng_cpl_die;

  // Configuration
  logic        zcmd_valid;
  logic        zcmd_ready;
  logic [2:0]  zcmd_op;
  logic [7:0]  zcmd_zone;
  logic [19:0] zcmd_arg;
  logic        zrsp_valid;
  logic        zrsp_error;
  logic [63:0] zrsp_data;
  logic        idle_pad_enable;
  logic [23:0] idle_limit;
  logic [6:0]  entry_limit;
  logic        ev_append;
  logic        ev_final;
  logic        ev_proto_err;
  logic        ev_unit_fail;
  logic        ev_pad;

  // Engine streams to the lanes
  logic         wr_valid;
  logic [2:0]   wr_lane;
  logic         wr_hi;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic         uc_valid;
  logic [2:0]   uc_lane;
  logic [1:0]   uc_op;
  logic [6:0]   uc_entry;
  logic [1:0]   uc_die;
  logic [1:0]   uc_buf;
  logic [4:0]   uc_col;
  logic         uc_pad;
  logic [7:0]   uc_zone;
  logic [14:0]  uc_unit;

  // Lane side of the arm buses
  logic [7:0]        bk_valid;
  logic [7:0]        bk_hi;
  logic [7:0][7:0]   bk_addr;
  logic [7:0][127:0] bk_data;
  logic [7:0]        lane_uc_valid;
  logic [7:0][1:0]   lane_uc_op;
  logic [7:0][6:0]   lane_uc_entry;
  logic [7:0][1:0]   lane_uc_die;
  logic [7:0][1:0]   lane_uc_buf;
  logic [7:0][4:0]   lane_uc_col;
  logic [7:0]        lane_uc_pad;
  logic [7:0][7:0]   lane_uc_zone;
  logic [7:0][14:0]  lane_uc_unit;

  // Lane returns, at the lane pins and at the engine
  logic [7:0]      lane_st_valid;
  logic [7:0][2:0] lane_st_code;
  logic [7:0][6:0] lane_st_entry;
  logic [7:0][1:0] lane_st_die;
  logic [7:0]      lane_lr_active;
  logic [7:0]      lane_sl_valid;
  logic [7:0][1:0] lane_sl_die;
  logic [7:0][1:0] lane_sl_buf;
  logic [7:0]      st_valid;
  logic [7:0][2:0] st_code;
  logic [7:0][6:0] st_entry;
  logic [7:0][1:0] st_die;
  logic [7:0]      lr_active;
  logic [7:0]      sl_valid;
  logic [7:0][1:0] sl_die;
  logic [7:0][1:0] sl_buf;

  zae_clocking u_clocking (
    .clk_core      (clk_core),
    .clk_test      (clk_test),
    .scan_mode     (scan_mode),
    .div_align     (div_align),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_lane_n    (rst_lane_n),
    .clk_root      (clk_root),
    .clk_cfg       (clk_cfg),
    .clk_lane      (clk_lane),
    .clk_lane_core (clk_lane_core),
    .core_reset    (core_reset),
    .cfg_reset     (cfg_reset),
    .cfg_reset_core(cfg_reset_core),
    .lane_rst_n    (lane_rst_n),
    .run           (run)
  );

  zae_ingest u_ingest (
    .clk             (clk_root),
    .reset           (core_reset),
    .run             (run),
    .ing_cmd_valid   (ing_cmd_valid),
    .ing_cmd_ready   (ing_cmd_ready),
    .ing_cmd_op      (ing_cmd_op),
    .ing_cmd_tag     (ing_cmd_tag),
    .ing_cmd_zone    (ing_cmd_zone),
    .ing_cmd_nsect_m1(ing_cmd_nsect_m1),
    .ing_dat_valid   (ing_dat_valid),
    .ing_dat_ready   (ing_dat_ready),
    .ing_dat_tag     (ing_dat_tag),
    .ing_dat_sector  (ing_dat_sector),
    .ing_dat_data    (ing_dat_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_tag         (cmd_tag),
    .cmd_zone        (cmd_zone),
    .cmd_nsect_m1    (cmd_nsect_m1),
    .dat_valid       (dat_valid),
    .dat_ready       (dat_ready),
    .dat_tag         (dat_tag),
    .dat_sector      (dat_sector),
    .dat_data        (dat_data)
  );

  zae_engine #(.SB_DEPTH(SB_DEPTH)) u_engine (
    .clk            (clk_root),
    .rst            (core_reset),
    .run            (run),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_tag        (cmd_tag),
    .cmd_zone       (cmd_zone),
    .cmd_nsect_m1   (cmd_nsect_m1),
    .dat_valid      (dat_valid),
    .dat_ready      (dat_ready),
    .dat_tag        (dat_tag),
    .dat_sector     (dat_sector),
    .dat_data       (dat_data),
    .cpl_valid      (eng_cpl_valid),
    .cpl_ready      (eng_cpl_ready),
    .cpl_kind       (eng_cpl_kind),
    .cpl_tag        (eng_cpl_tag),
    .cpl_status     (eng_cpl_status),
    .cpl_lba        (eng_cpl_lba),
    .cpl_die        (eng_cpl_die),
    .zcmd_valid     (zcmd_valid),
    .zcmd_ready     (zcmd_ready),
    .zcmd_op        (zcmd_op),
    .zcmd_zone      (zcmd_zone),
    .zcmd_arg       (zcmd_arg),
    .zrsp_valid     (zrsp_valid),
    .zrsp_error     (zrsp_error),
    .zrsp_data      (zrsp_data),
    .idle_pad_enable(idle_pad_enable),
    .idle_limit     (idle_limit),
    .entry_limit    (entry_limit),
    .ev_append      (ev_append),
    .ev_final       (ev_final),
    .ev_proto_err   (ev_proto_err),
    .ev_unit_fail   (ev_unit_fail),
    .ev_pad         (ev_pad),
    .wr_valid       (wr_valid),
    .wr_lane        (wr_lane),
    .wr_hi          (wr_hi),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .uc_valid       (uc_valid),
    .uc_lane        (uc_lane),
    .uc_op          (uc_op),
    .uc_entry       (uc_entry),
    .uc_die         (uc_die),
    .uc_buf         (uc_buf),
    .uc_col         (uc_col),
    .uc_pad         (uc_pad),
    .uc_zone        (uc_zone),
    .uc_unit        (uc_unit),
    .st_valid       (st_valid),
    .st_code        (st_code),
    .st_entry       (st_entry),
    .st_die         (st_die),
    .lr_active      (lr_active),
    .sl_valid       (sl_valid),
    .sl_die         (sl_die),
    .sl_buf         (sl_buf)
  );

  zae_cpl_port u_cpl_port (
    .clk       (clk_root),
    .reset     (core_reset),
    .eng_valid (eng_cpl_valid),
    .eng_ready (eng_cpl_ready),
    .eng_kind  (eng_cpl_kind),
    .eng_tag   (eng_cpl_tag),
    .eng_status(eng_cpl_status),
    .eng_lba   (eng_cpl_lba),
    .eng_die   (eng_cpl_die),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_kind  (cpl_kind),
    .cpl_tag   (cpl_tag),
    .cpl_status(cpl_status),
    .cpl_lba   (cpl_lba),
    .cpl_die   (cpl_die)
  );

  zae_config #(.SB_DEPTH(SB_DEPTH)) u_config (
    .clk_cfg        (clk_cfg),
    .cfg_reset      (cfg_reset),
    .clk_core       (clk_root),
    .core_reset     (core_reset),
    .cfg_reset_core (cfg_reset_core),
    .run            (run),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .zcmd_valid     (zcmd_valid),
    .zcmd_ready     (zcmd_ready),
    .zcmd_op        (zcmd_op),
    .zcmd_zone      (zcmd_zone),
    .zcmd_arg       (zcmd_arg),
    .zrsp_valid     (zrsp_valid),
    .zrsp_error     (zrsp_error),
    .zrsp_data      (zrsp_data),
    .idle_pad_enable(idle_pad_enable),
    .idle_limit     (idle_limit),
    .entry_limit    (entry_limit),
    .ev_append      (ev_append),
    .ev_final       (ev_final),
    .ev_proto_err   (ev_proto_err),
    .ev_unit_fail   (ev_unit_fail),
    .ev_pad         (ev_pad)
  );

  // South arm, lanes 0 to 3
  zae_arm_bus #(.ARM(1'b0)) u_south_arm (
    .clk          (clk_root),
    .reset        (core_reset),
    .wr_valid     (wr_valid),
    .wr_lane      (wr_lane),
    .wr_hi        (wr_hi),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .uc_valid     (uc_valid),
    .uc_lane      (uc_lane),
    .uc_op        (uc_op),
    .uc_entry     (uc_entry),
    .uc_die       (uc_die),
    .uc_buf       (uc_buf),
    .uc_col       (uc_col),
    .uc_pad       (uc_pad),
    .uc_zone      (uc_zone),
    .uc_unit      (uc_unit),
    .bk_valid     (bk_valid[3:0]),
    .bk_hi        (bk_hi[3:0]),
    .bk_addr      (bk_addr[3:0]),
    .bk_data      (bk_data[3:0]),
    .lane_uc_valid(lane_uc_valid[3:0]),
    .lane_uc_op   (lane_uc_op[3:0]),
    .lane_uc_entry(lane_uc_entry[3:0]),
    .lane_uc_die  (lane_uc_die[3:0]),
    .lane_uc_buf  (lane_uc_buf[3:0]),
    .lane_uc_col  (lane_uc_col[3:0]),
    .lane_uc_pad  (lane_uc_pad[3:0]),
    .lane_uc_zone (lane_uc_zone[3:0]),
    .lane_uc_unit (lane_uc_unit[3:0])
  );

  // West arm, lanes 4 to 7
  zae_arm_bus #(.ARM(1'b1)) u_west_arm (
    .clk          (clk_root),
    .reset        (core_reset),
    .wr_valid     (wr_valid),
    .wr_lane      (wr_lane),
    .wr_hi        (wr_hi),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .uc_valid     (uc_valid),
    .uc_lane      (uc_lane),
    .uc_op        (uc_op),
    .uc_entry     (uc_entry),
    .uc_die       (uc_die),
    .uc_buf       (uc_buf),
    .uc_col       (uc_col),
    .uc_pad       (uc_pad),
    .uc_zone      (uc_zone),
    .uc_unit      (uc_unit),
    .bk_valid     (bk_valid[7:4]),
    .bk_hi        (bk_hi[7:4]),
    .bk_addr      (bk_addr[7:4]),
    .bk_data      (bk_data[7:4]),
    .lane_uc_valid(lane_uc_valid[7:4]),
    .lane_uc_op   (lane_uc_op[7:4]),
    .lane_uc_entry(lane_uc_entry[7:4]),
    .lane_uc_die  (lane_uc_die[7:4]),
    .lane_uc_buf  (lane_uc_buf[7:4]),
    .lane_uc_col  (lane_uc_col[7:4]),
    .lane_uc_pad  (lane_uc_pad[7:4]),
    .lane_uc_zone (lane_uc_zone[7:4]),
    .lane_uc_unit (lane_uc_unit[7:4])
  );

  zae_lane_return u_lane_return (
    .clk           (clk_root),
    .reset         (core_reset),
    .lane_st_valid (lane_st_valid),
    .lane_st_code  (lane_st_code),
    .lane_st_entry (lane_st_entry),
    .lane_st_die   (lane_st_die),
    .lane_lr_active(lane_lr_active),
    .lane_sl_valid (lane_sl_valid),
    .lane_sl_die   (lane_sl_die),
    .lane_sl_buf   (lane_sl_buf),
    .st_valid      (st_valid),
    .st_code       (st_code),
    .st_entry      (st_entry),
    .st_die        (st_die),
    .lr_active     (lr_active),
    .sl_valid      (sl_valid),
    .sl_die        (sl_die),
    .sl_buf        (sl_buf)
  );

  zae_lane u_lane0 (
    .clk_core   (clk_lane_core[0]),
    .clk_lane   (clk_lane[0]),
    .rst_n      (lane_rst_n[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .bk_valid   (bk_valid[0]),
    .bk_hi      (bk_hi[0]),
    .bk_addr    (bk_addr[0]),
    .bk_data    (bk_data[0]),
    .uc_valid   (lane_uc_valid[0]),
    .uc_op      (lane_uc_op[0]),
    .uc_entry   (lane_uc_entry[0]),
    .uc_die     (lane_uc_die[0]),
    .uc_buf     (lane_uc_buf[0]),
    .uc_col     (lane_uc_col[0]),
    .uc_pad     (lane_uc_pad[0]),
    .uc_zone    (lane_uc_zone[0]),
    .uc_unit    (lane_uc_unit[0]),
    .sl_valid   (lane_sl_valid[0]),
    .sl_die     (lane_sl_die[0]),
    .sl_buf     (lane_sl_buf[0]),
    .st_valid   (lane_st_valid[0]),
    .st_code    (lane_st_code[0]),
    .st_entry   (lane_st_entry[0]),
    .st_die     (lane_st_die[0]),
    .lr_active  (lane_lr_active[0]),
    .ch_valid   (ch0_valid),
    .ch_ready   (ch0_ready),
    .ch_op      (ch0_op),
    .ch_die     (ch0_die),
    .ch_col     (ch0_col),
    .ch_zone    (ch0_zone),
    .ch_unit    (ch0_unit),
    .ch_data    (ch0_data),
    .ch_last    (ch0_last),
    .ch_st_valid(ch0_st_valid),
    .ch_st_die  (ch0_st_die),
    .ch_st_code (ch0_st_code)
  );

  zae_lane u_lane1 (
    .clk_core   (clk_lane_core[1]),
    .clk_lane   (clk_lane[1]),
    .rst_n      (lane_rst_n[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .bk_valid   (bk_valid[1]),
    .bk_hi      (bk_hi[1]),
    .bk_addr    (bk_addr[1]),
    .bk_data    (bk_data[1]),
    .uc_valid   (lane_uc_valid[1]),
    .uc_op      (lane_uc_op[1]),
    .uc_entry   (lane_uc_entry[1]),
    .uc_die     (lane_uc_die[1]),
    .uc_buf     (lane_uc_buf[1]),
    .uc_col     (lane_uc_col[1]),
    .uc_pad     (lane_uc_pad[1]),
    .uc_zone    (lane_uc_zone[1]),
    .uc_unit    (lane_uc_unit[1]),
    .sl_valid   (lane_sl_valid[1]),
    .sl_die     (lane_sl_die[1]),
    .sl_buf     (lane_sl_buf[1]),
    .st_valid   (lane_st_valid[1]),
    .st_code    (lane_st_code[1]),
    .st_entry   (lane_st_entry[1]),
    .st_die     (lane_st_die[1]),
    .lr_active  (lane_lr_active[1]),
    .ch_valid   (ch1_valid),
    .ch_ready   (ch1_ready),
    .ch_op      (ch1_op),
    .ch_die     (ch1_die),
    .ch_col     (ch1_col),
    .ch_zone    (ch1_zone),
    .ch_unit    (ch1_unit),
    .ch_data    (ch1_data),
    .ch_last    (ch1_last),
    .ch_st_valid(ch1_st_valid),
    .ch_st_die  (ch1_st_die),
    .ch_st_code (ch1_st_code)
  );

  zae_lane u_lane2 (
    .clk_core   (clk_lane_core[2]),
    .clk_lane   (clk_lane[2]),
    .rst_n      (lane_rst_n[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .bk_valid   (bk_valid[2]),
    .bk_hi      (bk_hi[2]),
    .bk_addr    (bk_addr[2]),
    .bk_data    (bk_data[2]),
    .uc_valid   (lane_uc_valid[2]),
    .uc_op      (lane_uc_op[2]),
    .uc_entry   (lane_uc_entry[2]),
    .uc_die     (lane_uc_die[2]),
    .uc_buf     (lane_uc_buf[2]),
    .uc_col     (lane_uc_col[2]),
    .uc_pad     (lane_uc_pad[2]),
    .uc_zone    (lane_uc_zone[2]),
    .uc_unit    (lane_uc_unit[2]),
    .sl_valid   (lane_sl_valid[2]),
    .sl_die     (lane_sl_die[2]),
    .sl_buf     (lane_sl_buf[2]),
    .st_valid   (lane_st_valid[2]),
    .st_code    (lane_st_code[2]),
    .st_entry   (lane_st_entry[2]),
    .st_die     (lane_st_die[2]),
    .lr_active  (lane_lr_active[2]),
    .ch_valid   (ch2_valid),
    .ch_ready   (ch2_ready),
    .ch_op      (ch2_op),
    .ch_die     (ch2_die),
    .ch_col     (ch2_col),
    .ch_zone    (ch2_zone),
    .ch_unit    (ch2_unit),
    .ch_data    (ch2_data),
    .ch_last    (ch2_last),
    .ch_st_valid(ch2_st_valid),
    .ch_st_die  (ch2_st_die),
    .ch_st_code (ch2_st_code)
  );

  zae_lane u_lane3 (
    .clk_core   (clk_lane_core[3]),
    .clk_lane   (clk_lane[3]),
    .rst_n      (lane_rst_n[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .bk_valid   (bk_valid[3]),
    .bk_hi      (bk_hi[3]),
    .bk_addr    (bk_addr[3]),
    .bk_data    (bk_data[3]),
    .uc_valid   (lane_uc_valid[3]),
    .uc_op      (lane_uc_op[3]),
    .uc_entry   (lane_uc_entry[3]),
    .uc_die     (lane_uc_die[3]),
    .uc_buf     (lane_uc_buf[3]),
    .uc_col     (lane_uc_col[3]),
    .uc_pad     (lane_uc_pad[3]),
    .uc_zone    (lane_uc_zone[3]),
    .uc_unit    (lane_uc_unit[3]),
    .sl_valid   (lane_sl_valid[3]),
    .sl_die     (lane_sl_die[3]),
    .sl_buf     (lane_sl_buf[3]),
    .st_valid   (lane_st_valid[3]),
    .st_code    (lane_st_code[3]),
    .st_entry   (lane_st_entry[3]),
    .st_die     (lane_st_die[3]),
    .lr_active  (lane_lr_active[3]),
    .ch_valid   (ch3_valid),
    .ch_ready   (ch3_ready),
    .ch_op      (ch3_op),
    .ch_die     (ch3_die),
    .ch_col     (ch3_col),
    .ch_zone    (ch3_zone),
    .ch_unit    (ch3_unit),
    .ch_data    (ch3_data),
    .ch_last    (ch3_last),
    .ch_st_valid(ch3_st_valid),
    .ch_st_die  (ch3_st_die),
    .ch_st_code (ch3_st_code)
  );

  zae_lane u_lane4 (
    .clk_core   (clk_lane_core[4]),
    .clk_lane   (clk_lane[4]),
    .rst_n      (lane_rst_n[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .bk_valid   (bk_valid[4]),
    .bk_hi      (bk_hi[4]),
    .bk_addr    (bk_addr[4]),
    .bk_data    (bk_data[4]),
    .uc_valid   (lane_uc_valid[4]),
    .uc_op      (lane_uc_op[4]),
    .uc_entry   (lane_uc_entry[4]),
    .uc_die     (lane_uc_die[4]),
    .uc_buf     (lane_uc_buf[4]),
    .uc_col     (lane_uc_col[4]),
    .uc_pad     (lane_uc_pad[4]),
    .uc_zone    (lane_uc_zone[4]),
    .uc_unit    (lane_uc_unit[4]),
    .sl_valid   (lane_sl_valid[4]),
    .sl_die     (lane_sl_die[4]),
    .sl_buf     (lane_sl_buf[4]),
    .st_valid   (lane_st_valid[4]),
    .st_code    (lane_st_code[4]),
    .st_entry   (lane_st_entry[4]),
    .st_die     (lane_st_die[4]),
    .lr_active  (lane_lr_active[4]),
    .ch_valid   (ch4_valid),
    .ch_ready   (ch4_ready),
    .ch_op      (ch4_op),
    .ch_die     (ch4_die),
    .ch_col     (ch4_col),
    .ch_zone    (ch4_zone),
    .ch_unit    (ch4_unit),
    .ch_data    (ch4_data),
    .ch_last    (ch4_last),
    .ch_st_valid(ch4_st_valid),
    .ch_st_die  (ch4_st_die),
    .ch_st_code (ch4_st_code)
  );

  zae_lane u_lane5 (
    .clk_core   (clk_lane_core[5]),
    .clk_lane   (clk_lane[5]),
    .rst_n      (lane_rst_n[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .bk_valid   (bk_valid[5]),
    .bk_hi      (bk_hi[5]),
    .bk_addr    (bk_addr[5]),
    .bk_data    (bk_data[5]),
    .uc_valid   (lane_uc_valid[5]),
    .uc_op      (lane_uc_op[5]),
    .uc_entry   (lane_uc_entry[5]),
    .uc_die     (lane_uc_die[5]),
    .uc_buf     (lane_uc_buf[5]),
    .uc_col     (lane_uc_col[5]),
    .uc_pad     (lane_uc_pad[5]),
    .uc_zone    (lane_uc_zone[5]),
    .uc_unit    (lane_uc_unit[5]),
    .sl_valid   (lane_sl_valid[5]),
    .sl_die     (lane_sl_die[5]),
    .sl_buf     (lane_sl_buf[5]),
    .st_valid   (lane_st_valid[5]),
    .st_code    (lane_st_code[5]),
    .st_entry   (lane_st_entry[5]),
    .st_die     (lane_st_die[5]),
    .lr_active  (lane_lr_active[5]),
    .ch_valid   (ch5_valid),
    .ch_ready   (ch5_ready),
    .ch_op      (ch5_op),
    .ch_die     (ch5_die),
    .ch_col     (ch5_col),
    .ch_zone    (ch5_zone),
    .ch_unit    (ch5_unit),
    .ch_data    (ch5_data),
    .ch_last    (ch5_last),
    .ch_st_valid(ch5_st_valid),
    .ch_st_die  (ch5_st_die),
    .ch_st_code (ch5_st_code)
  );

  zae_lane u_lane6 (
    .clk_core   (clk_lane_core[6]),
    .clk_lane   (clk_lane[6]),
    .rst_n      (lane_rst_n[6]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24]),
    .bk_valid   (bk_valid[6]),
    .bk_hi      (bk_hi[6]),
    .bk_addr    (bk_addr[6]),
    .bk_data    (bk_data[6]),
    .uc_valid   (lane_uc_valid[6]),
    .uc_op      (lane_uc_op[6]),
    .uc_entry   (lane_uc_entry[6]),
    .uc_die     (lane_uc_die[6]),
    .uc_buf     (lane_uc_buf[6]),
    .uc_col     (lane_uc_col[6]),
    .uc_pad     (lane_uc_pad[6]),
    .uc_zone    (lane_uc_zone[6]),
    .uc_unit    (lane_uc_unit[6]),
    .sl_valid   (lane_sl_valid[6]),
    .sl_die     (lane_sl_die[6]),
    .sl_buf     (lane_sl_buf[6]),
    .st_valid   (lane_st_valid[6]),
    .st_code    (lane_st_code[6]),
    .st_entry   (lane_st_entry[6]),
    .st_die     (lane_st_die[6]),
    .lr_active  (lane_lr_active[6]),
    .ch_valid   (ch6_valid),
    .ch_ready   (ch6_ready),
    .ch_op      (ch6_op),
    .ch_die     (ch6_die),
    .ch_col     (ch6_col),
    .ch_zone    (ch6_zone),
    .ch_unit    (ch6_unit),
    .ch_data    (ch6_data),
    .ch_last    (ch6_last),
    .ch_st_valid(ch6_st_valid),
    .ch_st_die  (ch6_st_die),
    .ch_st_code (ch6_st_code)
  );

  zae_lane u_lane7 (
    .clk_core   (clk_lane_core[7]),
    .clk_lane   (clk_lane[7]),
    .rst_n      (lane_rst_n[7]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28]),
    .bk_valid   (bk_valid[7]),
    .bk_hi      (bk_hi[7]),
    .bk_addr    (bk_addr[7]),
    .bk_data    (bk_data[7]),
    .uc_valid   (lane_uc_valid[7]),
    .uc_op      (lane_uc_op[7]),
    .uc_entry   (lane_uc_entry[7]),
    .uc_die     (lane_uc_die[7]),
    .uc_buf     (lane_uc_buf[7]),
    .uc_col     (lane_uc_col[7]),
    .uc_pad     (lane_uc_pad[7]),
    .uc_zone    (lane_uc_zone[7]),
    .uc_unit    (lane_uc_unit[7]),
    .sl_valid   (lane_sl_valid[7]),
    .sl_die     (lane_sl_die[7]),
    .sl_buf     (lane_sl_buf[7]),
    .st_valid   (lane_st_valid[7]),
    .st_code    (lane_st_code[7]),
    .st_entry   (lane_st_entry[7]),
    .st_die     (lane_st_die[7]),
    .lr_active  (lane_lr_active[7]),
    .ch_valid   (ch7_valid),
    .ch_ready   (ch7_ready),
    .ch_op      (ch7_op),
    .ch_die     (ch7_die),
    .ch_col     (ch7_col),
    .ch_zone    (ch7_zone),
    .ch_unit    (ch7_unit),
    .ch_data    (ch7_data),
    .ch_last    (ch7_last),
    .ch_st_valid(ch7_st_valid),
    .ch_st_die  (ch7_st_die),
    .ch_st_code (ch7_st_code)
  );

  // The top's own chains (scan_in[39:32]) are stitched in layout
  assign scan_out[39:32] = 8'd0;

endmodule
