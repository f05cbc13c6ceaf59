// Seaward-ZAE top-level testbench
`timescale 1ns/1ps
module zae_tb;
  import zae_pkg::*;
  import zae_tb_pkg::*;

  localparam int ORDER_OFFSET = 0;
  localparam int ORDER_INTERLEAVE = 1;
  localparam int ORDER_REVERSE = 2;
  localparam int ORDER_RANDOM = 3;

  // minimum reset lengths and start-up time, in core cycles
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 16;
  localparam int LANE_RESET_CYCLES = 32;
  localparam int HOLD_CYCLES = 1 + 32;
  localparam int ZONE_INIT_CYCLES = 256;
  localparam int LANE_CUT_CYCLES = 9;

  // Lane rst_n rises at edge S+34 and the lane then keeps quiet for 72 lane cycles, so no
  // channel transfer may start earlier after the align load
  localparam int FIRST_TRANSFER_CYCLES = 34 + 4 * 72;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_IDLE_LIMIT = 12'h008;
  localparam logic [11:0] REG_ENTRY_LIMIT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ZONE_ARG = 12'h014;
  localparam logic [11:0] REG_ZONE_CMD = 12'h018;
  localparam logic [11:0] REG_ZONE_DATA_LO = 12'h01C;
  localparam logic [11:0] REG_ZONE_DATA_HI = 12'h020;
  localparam logic [11:0] REG_CNT_APPENDS = 12'h030;
  localparam logic [11:0] REG_CNT_FINALS = 12'h034;
  localparam logic [11:0] REG_CNT_PROTO_ERR = 12'h038;
  localparam logic [11:0] REG_CNT_UNIT_FAIL = 12'h03C;
  localparam logic [11:0] REG_CNT_PADS = 12'h040;

  localparam int ZONE_READ = 0;
  localparam int ZONE_RESET = 1;
  localparam int ZONE_FINISH = 2;
  localparam int ZONE_SET_CAPACITY = 3;
  localparam int ZONE_SET_STATE = 4;

  // run settings
  real period_ns = 1.176;
  string test_name = "workload";
  int seed = 1;
  longint unsigned watchdog = 400000;
  logic [63:0] random_state = 64'h5EED;

  // clocks, resets and scan
  logic clk_core = 1'b0;
  logic clk_test = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [7:0] rst_lane_n = 8'h00;
  logic div_align = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  // ingest and completion
  wire         ing_cmd_valid;
  wire         ing_cmd_ready;
  wire [1:0]   ing_cmd_op;
  wire [5:0]   ing_cmd_tag;
  wire [7:0]   ing_cmd_zone;
  wire [7:0]   ing_cmd_nsect_m1;
  wire         ing_dat_valid;
  wire         ing_dat_ready;
  wire [5:0]   ing_dat_tag;
  wire [7:0]   ing_dat_sector;
  wire [127:0] ing_dat_data;
  wire         cpl_valid;
  wire         cpl_ready;
  wire [1:0]   cpl_kind;
  wire [5:0]   cpl_tag;
  wire [2:0]   cpl_status;
  wire [27:0]  cpl_lba;
  wire [4:0]   cpl_die;

  // AXI4-Lite
  wire        s_axil_awvalid;
  wire        s_axil_awready;
  wire [11:0] s_axil_awaddr;
  wire        s_axil_wvalid;
  wire        s_axil_wready;
  wire [31:0] s_axil_wdata;
  wire [3:0]  s_axil_wstrb;
  wire        s_axil_bvalid;
  wire        s_axil_bready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_arvalid;
  wire        s_axil_arready;
  wire [11:0] s_axil_araddr;
  wire        s_axil_rvalid;
  wire        s_axil_rready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;

  // channels
  wire [7:0]        ch_valid;
  wire [7:0]        ch_ready;
  wire [7:0][1:0]   ch_op;
  wire [7:0][1:0]   ch_die;
  wire [7:0][4:0]   ch_col;
  wire [7:0][7:0]   ch_zone;
  wire [7:0][14:0]  ch_unit;
  wire [7:0][127:0] ch_data;
  wire [7:0]        ch_last;
  wire [7:0]        ch_st_valid;
  wire [7:0][1:0]   ch_st_die;
  wire [7:0][1:0]   ch_st_code;

  zae_top dut (
    .clk_core        (clk_core),
    .clk_test        (clk_test),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .rst_lane_n      (rst_lane_n),
    .div_align       (div_align),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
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
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_kind        (cpl_kind),
    .cpl_tag         (cpl_tag),
    .cpl_status      (cpl_status),
    .cpl_lba         (cpl_lba),
    .cpl_die         (cpl_die),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .ch0_valid(ch_valid[0]), .ch0_ready(ch_ready[0]), .ch0_op(ch_op[0]), .ch0_die(ch_die[0]),
    .ch0_col(ch_col[0]), .ch0_zone(ch_zone[0]), .ch0_unit(ch_unit[0]), .ch0_data(ch_data[0]),
    .ch0_last(ch_last[0]), .ch0_st_valid(ch_st_valid[0]), .ch0_st_die(ch_st_die[0]), .ch0_st_code(ch_st_code[0]),
    .ch1_valid(ch_valid[1]), .ch1_ready(ch_ready[1]), .ch1_op(ch_op[1]), .ch1_die(ch_die[1]),
    .ch1_col(ch_col[1]), .ch1_zone(ch_zone[1]), .ch1_unit(ch_unit[1]), .ch1_data(ch_data[1]),
    .ch1_last(ch_last[1]), .ch1_st_valid(ch_st_valid[1]), .ch1_st_die(ch_st_die[1]), .ch1_st_code(ch_st_code[1]),
    .ch2_valid(ch_valid[2]), .ch2_ready(ch_ready[2]), .ch2_op(ch_op[2]), .ch2_die(ch_die[2]),
    .ch2_col(ch_col[2]), .ch2_zone(ch_zone[2]), .ch2_unit(ch_unit[2]), .ch2_data(ch_data[2]),
    .ch2_last(ch_last[2]), .ch2_st_valid(ch_st_valid[2]), .ch2_st_die(ch_st_die[2]), .ch2_st_code(ch_st_code[2]),
    .ch3_valid(ch_valid[3]), .ch3_ready(ch_ready[3]), .ch3_op(ch_op[3]), .ch3_die(ch_die[3]),
    .ch3_col(ch_col[3]), .ch3_zone(ch_zone[3]), .ch3_unit(ch_unit[3]), .ch3_data(ch_data[3]),
    .ch3_last(ch_last[3]), .ch3_st_valid(ch_st_valid[3]), .ch3_st_die(ch_st_die[3]), .ch3_st_code(ch_st_code[3]),
    .ch4_valid(ch_valid[4]), .ch4_ready(ch_ready[4]), .ch4_op(ch_op[4]), .ch4_die(ch_die[4]),
    .ch4_col(ch_col[4]), .ch4_zone(ch_zone[4]), .ch4_unit(ch_unit[4]), .ch4_data(ch_data[4]),
    .ch4_last(ch_last[4]), .ch4_st_valid(ch_st_valid[4]), .ch4_st_die(ch_st_die[4]), .ch4_st_code(ch_st_code[4]),
    .ch5_valid(ch_valid[5]), .ch5_ready(ch_ready[5]), .ch5_op(ch_op[5]), .ch5_die(ch_die[5]),
    .ch5_col(ch_col[5]), .ch5_zone(ch_zone[5]), .ch5_unit(ch_unit[5]), .ch5_data(ch_data[5]),
    .ch5_last(ch_last[5]), .ch5_st_valid(ch_st_valid[5]), .ch5_st_die(ch_st_die[5]), .ch5_st_code(ch_st_code[5]),
    .ch6_valid(ch_valid[6]), .ch6_ready(ch_ready[6]), .ch6_op(ch_op[6]), .ch6_die(ch_die[6]),
    .ch6_col(ch_col[6]), .ch6_zone(ch_zone[6]), .ch6_unit(ch_unit[6]), .ch6_data(ch_data[6]),
    .ch6_last(ch_last[6]), .ch6_st_valid(ch_st_valid[6]), .ch6_st_die(ch_st_die[6]), .ch6_st_code(ch_st_code[6]),
    .ch7_valid(ch_valid[7]), .ch7_ready(ch_ready[7]), .ch7_op(ch_op[7]), .ch7_die(ch_die[7]),
    .ch7_col(ch_col[7]), .ch7_zone(ch_zone[7]), .ch7_unit(ch_unit[7]), .ch7_data(ch_data[7]),
    .ch7_last(ch_last[7]), .ch7_st_valid(ch_st_valid[7]), .ch7_st_die(ch_st_die[7]), .ch7_st_code(ch_st_code[7])
  );

  zae_front_end u_front (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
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
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_kind        (cpl_kind),
    .cpl_tag         (cpl_tag),
    .cpl_status      (cpl_status),
    .cpl_lba         (cpl_lba),
    .cpl_die         (cpl_die)
  );

  zae_completion_checker u_check (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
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
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_kind        (cpl_kind),
    .cpl_tag         (cpl_tag),
    .cpl_status      (cpl_status),
    .cpl_lba         (cpl_lba),
    .cpl_die         (cpl_die)
  );

  zae_axil_master u_axil (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .div_align     (div_align),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp)
  );

  zae_channel_model #(.CHANNEL(0)) u_channel0 (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .div_align(div_align),
    .ch_valid(ch_valid[0]), .ch_ready(ch_ready[0]), .ch_op(ch_op[0]), .ch_die(ch_die[0]), .ch_col(ch_col[0]),
    .ch_zone(ch_zone[0]), .ch_unit(ch_unit[0]), .ch_data(ch_data[0]), .ch_last(ch_last[0]),
    .ch_st_valid(ch_st_valid[0]), .ch_st_die(ch_st_die[0]), .ch_st_code(ch_st_code[0]));
  zae_channel_model #(.CHANNEL(1)) u_channel1 (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .div_align(div_align),
    .ch_valid(ch_valid[1]), .ch_ready(ch_ready[1]), .ch_op(ch_op[1]), .ch_die(ch_die[1]), .ch_col(ch_col[1]),
    .ch_zone(ch_zone[1]), .ch_unit(ch_unit[1]), .ch_data(ch_data[1]), .ch_last(ch_last[1]),
    .ch_st_valid(ch_st_valid[1]), .ch_st_die(ch_st_die[1]), .ch_st_code(ch_st_code[1]));
  zae_channel_model #(.CHANNEL(2)) u_channel2 (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .div_align(div_align),
    .ch_valid(ch_valid[2]), .ch_ready(ch_ready[2]), .ch_op(ch_op[2]), .ch_die(ch_die[2]), .ch_col(ch_col[2]),
    .ch_zone(ch_zone[2]), .ch_unit(ch_unit[2]), .ch_data(ch_data[2]), .ch_last(ch_last[2]),
    .ch_st_valid(ch_st_valid[2]), .ch_st_die(ch_st_die[2]), .ch_st_code(ch_st_code[2]));
  zae_channel_model #(.CHANNEL(3)) u_channel3 (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .div_align(div_align),
    .ch_valid(ch_valid[3]), .ch_ready(ch_ready[3]), .ch_op(ch_op[3]), .ch_die(ch_die[3]), .ch_col(ch_col[3]),
    .ch_zone(ch_zone[3]), .ch_unit(ch_unit[3]), .ch_data(ch_data[3]), .ch_last(ch_last[3]),
    .ch_st_valid(ch_st_valid[3]), .ch_st_die(ch_st_die[3]), .ch_st_code(ch_st_code[3]));
  zae_channel_model #(.CHANNEL(4)) u_channel4 (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .div_align(div_align),
    .ch_valid(ch_valid[4]), .ch_ready(ch_ready[4]), .ch_op(ch_op[4]), .ch_die(ch_die[4]), .ch_col(ch_col[4]),
    .ch_zone(ch_zone[4]), .ch_unit(ch_unit[4]), .ch_data(ch_data[4]), .ch_last(ch_last[4]),
    .ch_st_valid(ch_st_valid[4]), .ch_st_die(ch_st_die[4]), .ch_st_code(ch_st_code[4]));
  zae_channel_model #(.CHANNEL(5)) u_channel5 (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .div_align(div_align),
    .ch_valid(ch_valid[5]), .ch_ready(ch_ready[5]), .ch_op(ch_op[5]), .ch_die(ch_die[5]), .ch_col(ch_col[5]),
    .ch_zone(ch_zone[5]), .ch_unit(ch_unit[5]), .ch_data(ch_data[5]), .ch_last(ch_last[5]),
    .ch_st_valid(ch_st_valid[5]), .ch_st_die(ch_st_die[5]), .ch_st_code(ch_st_code[5]));
  zae_channel_model #(.CHANNEL(6)) u_channel6 (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .div_align(div_align),
    .ch_valid(ch_valid[6]), .ch_ready(ch_ready[6]), .ch_op(ch_op[6]), .ch_die(ch_die[6]), .ch_col(ch_col[6]),
    .ch_zone(ch_zone[6]), .ch_unit(ch_unit[6]), .ch_data(ch_data[6]), .ch_last(ch_last[6]),
    .ch_st_valid(ch_st_valid[6]), .ch_st_die(ch_st_die[6]), .ch_st_code(ch_st_code[6]));
  zae_channel_model #(.CHANNEL(7)) u_channel7 (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .div_align(div_align),
    .ch_valid(ch_valid[7]), .ch_ready(ch_ready[7]), .ch_op(ch_op[7]), .ch_die(ch_die[7]), .ch_col(ch_col[7]),
    .ch_zone(ch_zone[7]), .ch_unit(ch_unit[7]), .ch_data(ch_data[7]), .ch_last(ch_last[7]),
    .ch_st_valid(ch_st_valid[7]), .ch_st_die(ch_st_die[7]), .ch_st_code(ch_st_code[7]));

  // clock; the scan phase stops clk_core low
  bit core_clock_on = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (core_clock_on || clk_core)
        clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // channel access by number
  function automatic int find_program(input int zone, input int unit);
    int found;
    found = u_channel0.find_program(zone, unit); if (found >= 0) return 0 * 4 + found;
    found = u_channel1.find_program(zone, unit); if (found >= 0) return 1 * 4 + found;
    found = u_channel2.find_program(zone, unit); if (found >= 0) return 2 * 4 + found;
    found = u_channel3.find_program(zone, unit); if (found >= 0) return 3 * 4 + found;
    found = u_channel4.find_program(zone, unit); if (found >= 0) return 4 * 4 + found;
    found = u_channel5.find_program(zone, unit); if (found >= 0) return 5 * 4 + found;
    found = u_channel6.find_program(zone, unit); if (found >= 0) return 6 * 4 + found;
    found = u_channel7.find_program(zone, unit); if (found >= 0) return 7 * 4 + found;
    return -1;
  endfunction

  function automatic void set_program_done(input int channel, input int position, input longint unsigned done_cycle);
    case (channel)
      0: u_channel0.set_program_done(position, done_cycle);
      1: u_channel1.set_program_done(position, done_cycle);
      2: u_channel2.set_program_done(position, done_cycle);
      3: u_channel3.set_program_done(position, done_cycle);
      4: u_channel4.set_program_done(position, done_cycle);
      5: u_channel5.set_program_done(position, done_cycle);
      6: u_channel6.set_program_done(position, done_cycle);
      default: u_channel7.set_program_done(position, done_cycle);
    endcase
  endfunction

  function automatic void inject_status(input int channel, input int position, input int code);
    case (channel)
      0: u_channel0.inject_status(position, code);
      1: u_channel1.inject_status(position, code);
      2: u_channel2.inject_status(position, code);
      3: u_channel3.inject_status(position, code);
      4: u_channel4.inject_status(position, code);
      5: u_channel5.inject_status(position, code);
      6: u_channel6.inject_status(position, code);
      default: u_channel7.inject_status(position, code);
    endcase
  endfunction

  function automatic void set_ready_percent(input int percent);
    u_channel0.set_ready_percent(percent, seed);
    u_channel1.set_ready_percent(percent, seed);
    u_channel2.set_ready_percent(percent, seed);
    u_channel3.set_ready_percent(percent, seed);
    u_channel4.set_ready_percent(percent, seed);
    u_channel5.set_ready_percent(percent, seed);
    u_channel6.set_ready_percent(percent, seed);
    u_channel7.set_ready_percent(percent, seed);
  endfunction

  function automatic bit channels_idle();
    return u_channel0.idle() && u_channel1.idle() && u_channel2.idle() && u_channel3.idle() &&
           u_channel4.idle() && u_channel5.idle() && u_channel6.idle() && u_channel7.idle();
  endfunction

  function automatic int channel_pads();
    return u_channel0.pad_sectors + u_channel1.pad_sectors + u_channel2.pad_sectors + u_channel3.pad_sectors +
           u_channel4.pad_sectors + u_channel5.pad_sectors + u_channel6.pad_sectors + u_channel7.pad_sectors;
  endfunction


  function automatic longint unsigned last_data_cycle();
    longint unsigned each [8];
    longint unsigned last;
    each = '{u_channel0.last_data_end, u_channel1.last_data_end, u_channel2.last_data_end,
             u_channel3.last_data_end, u_channel4.last_data_end, u_channel5.last_data_end,
             u_channel6.last_data_end, u_channel7.last_data_end};
    last = 0;
    for (int k = 0; k < 8; k++)
      if (each[k] > last)
        last = each[k];
    return last;
  endfunction


  function automatic void start_drain_log();
    u_channel0.start_log();
    u_channel1.start_log();
    u_channel2.start_log();
    u_channel3.start_log();
    u_channel4.start_log();
    u_channel5.start_log();
    u_channel6.start_log();
    u_channel7.start_log();
  endfunction

  function automatic void stop_drain_log();
    u_channel0.stop_log();
    u_channel1.stop_log();
    u_channel2.stop_log();
    u_channel3.stop_log();
    u_channel4.stop_log();
    u_channel5.stop_log();
    u_channel6.stop_log();
    u_channel7.stop_log();
  endfunction

  function automatic real drain_rate();
    longint unsigned held [8];
    longint unsigned sent [8];
    longint unsigned held_total;
    longint unsigned sent_total;
    u_channel0.drain_counts(held[0], sent[0]);
    u_channel1.drain_counts(held[1], sent[1]);
    u_channel2.drain_counts(held[2], sent[2]);
    u_channel3.drain_counts(held[3], sent[3]);
    u_channel4.drain_counts(held[4], sent[4]);
    u_channel5.drain_counts(held[5], sent[5]);
    u_channel6.drain_counts(held[6], sent[6]);
    u_channel7.drain_counts(held[7], sent[7]);
    held_total = 0;
    sent_total = 0;
    for (int k = 0; k < 8; k++) begin
      held_total += held[k];
      sent_total += sent[k];
      if (held[k] == 0)
        fail($sformatf("channel %0d held no sector during the drain measurement", k));
    end
    note($sformatf("drain: %0d beats in %0d held and ready lane cycles (ingest to channel latency %0d core cycles on channel 0)",
                   sent_total, held_total, u_channel0.min_latency));
    return held_total == 0 ? 0.0 : 100.0 * real'(sent_total) / real'(held_total);
  endfunction

  function automatic int edges_seen(input int channel);
    case (channel)
      0: return u_channel0.edges_seen;
      1: return u_channel1.edges_seen;
      2: return u_channel2.edges_seen;
      3: return u_channel3.edges_seen;
      4: return u_channel4.edges_seen;
      5: return u_channel5.edges_seen;
      6: return u_channel6.edges_seen;
      default: return u_channel7.edges_seen;
    endcase
  endfunction

  // ports held in reset
  int core_low = 0;
  int cfg_low = 0;
  int lane_low [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit lane_held [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit aligned_since_reset = 0;
  bit check_start_up_hold = 0;
  bit early_reported [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit first_transfer_seen [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  longint unsigned align_edge = 0;
  longint unsigned release_edge = 0;
  int pads_base = 0;

  // Ingest may run once the align load, eight lane periods and the 256 zone table writes are
  // done. The table is written from the core reset release, so the two waits overlap.
  function automatic longint unsigned run_edge();
    return align_edge + HOLD_CYCLES > release_edge + ZONE_INIT_CYCLES ? align_edge + HOLD_CYCLES
                                                                       : release_edge + ZONE_INIT_CYCLES;
  endfunction

  always @(negedge clk_core) begin
    bit starting;
    if (rst_core_n && core_low != 0)
      release_edge = cycle;
    if ((!rst_core_n && core_low == 0) || (!rst_cfg_n && cfg_low == 0))
      pads_base = channel_pads();
    core_low = rst_core_n ? 0 : core_low + 1;
    cfg_low = rst_cfg_n ? 0 : cfg_low + 1;
    if (core_low != 0)
      aligned_since_reset = 0;
    starting = rst_core_n && cycle > 8 && (!aligned_since_reset || cycle < run_edge());

    // the synchronizer and the port register take a few cycles to see the reset
    if (core_low >= 5 || starting)
      if (ing_cmd_ready || ing_dat_ready || cpl_valid)
        fail($sformatf("ingest or completion port active during core reset or start-up (cmd_ready %0d dat_ready %0d cpl_valid %0d)",
                       ing_cmd_ready, ing_dat_ready, cpl_valid));
    if (core_low >= 8 || cfg_low >= 8)
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail("AXI4-Lite port active during reset");
    if (starting && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail($sformatf("AXI4-Lite ready at cycle %0d, before start-up ended (align at %0d, reset released at %0d)",
                     cycle, align_edge, release_edge));

    // lanes stay in reset for eight lane periods after the align load, and in the align run
    // also until the zone table is initialized
    for (int k = 0; k < 8; k++) begin
      lane_low[k] = rst_lane_n[k] ? 0 : lane_low[k] + 1;
      if (lane_low[k] >= 20 || core_low >= 20)
        lane_held[k] = 1;
      else if (rst_lane_n[k] && rst_core_n && aligned_since_reset)
        lane_held[k] = 0;
      if (lane_held[k] && ch_valid[k])
        fail($sformatf("channel %0d valid while its lane is in reset", k));
      // The lane's rst_n takes three core edges to fall and its clk_lane side is reset at
      // the next lane edge, so a transfer is cut off within eight cycles of the port going low.
      if (ch_valid[k] && (lane_low[k] > 0 || core_low > 0)) begin
        int depth;
        depth = lane_low[k] > core_low ? lane_low[k] : core_low;
        if (depth >= LANE_CUT_CYCLES)
          fail($sformatf("channel %0d still valid %0d cycles into a reset", k, depth));
      end
      if (rst_core_n && aligned_since_reset && ch_valid[k] && !early_reported[k] &&
          cycle < (check_start_up_hold ? run_edge() : align_edge + HOLD_CYCLES)) begin
        fail($sformatf("channel %0d valid at cycle %0d, before the start-up hold ended (align at %0d, reset released at %0d)",
                       k, cycle, align_edge, release_edge));
        early_reported[k] = 1;
      end
      if (rst_core_n && aligned_since_reset && ch_valid[k] && !first_transfer_seen[k]) begin
        first_transfer_seen[k] = 1;
        if (cycle < align_edge + FIRST_TRANSFER_CYCLES)
          fail($sformatf("channel %0d first valid %0d cycles after the align pulse, so its lane left reset before S+34",
                         k, cycle - align_edge));
        if (k == 0)
          note($sformatf("channel 0 first valid %0d core cycles after the align pulse", cycle - align_edge));
      end
      if (core_low != 0) begin
        early_reported[k] = 0;
        first_transfer_seen[k] = 0;
      end
    end

    if (cycle > watchdog) begin
      fail($sformatf("watchdog: test %s still running at core cycle %0d", test_name, cycle));
      finish_run();
    end
  end

  // Test code runs a quarter period after each falling edge, when every model has taken that
  // edge, and drives what it drives well before the next rising edge.
  task automatic step();
    @(negedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic cycles(input int count);
    repeat (count) step();
  endtask

  // Asynchronous reset edges are placed a quarter period after a rising edge, so the models see
  // them at the next falling edge and can drive a port in the first cycle after the release.
  task automatic at_quarter();
    @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  // Inputs that a task drives change a quarter period after a falling edge, so that every
  // model sees them at the next falling edge, together with the DUT's sample of them.
  task automatic pulse_align();
    step();
    div_align = 1'b1;
    align_edge = cycle + 1;
    if (rst_core_n)
      aligned_since_reset = 1;
    step();
    div_align = 1'b0;
  endtask

  task automatic wait_running(input int limit);
    longint unsigned start;
    start = cycle;
    while (!ing_cmd_ready && cycle < start + limit)
      step();
    if (!ing_cmd_ready)
      fail("ingest never became ready after start-up");
  endtask

  task automatic startup();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_lane_n = 8'h00;
    cycles(40);
    at_quarter();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_lane_n = 8'hFF;
    cycles(10);
    pulse_align();
    wait_running(2000);
    u_check.set_idle(1, 32'h10000);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit done;
    u_axil.write(address, data, 4'hF, done);
    if (!done)
      fail($sformatf("AXI4-Lite write of 0x%03h did not complete", address));
  endtask

  task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit done;
    u_axil.write(address, data, strobe, done);
    if (!done)
      fail($sformatf("AXI4-Lite write of 0x%03h did not complete", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    u_axil.read(address, data, done);
    if (!done)
      fail($sformatf("AXI4-Lite read of 0x%03h did not complete", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, want));
  endtask

  task automatic zone_op(input int op, input int zone, input int argument, output bit refused);
    logic [31:0] value;
    int polls;
    reg_write(REG_ZONE_ARG, argument);
    reg_write(REG_ZONE_CMD, {21'd0, 3'(op), 8'(zone)});
    polls = 0;
    do begin
      reg_read(REG_ZONE_CMD, value);
      polls++;
    end while (value[31] && polls < 500);
    if (value[31])
      fail($sformatf("zone command %0d on zone %0d still busy", op, zone));
    if (value[10:0] != {3'(op), 8'(zone)})
      fail($sformatf("ZONE_CMD reads last command 0x%03h, expected 0x%03h", value[10:0], {3'(op), 8'(zone)}));
    refused = value[30];
  endtask

  task automatic zone_read(input int zone, output logic [63:0] entry);
    bit refused;
    logic [31:0] low;
    logic [31:0] high;
    zone_op(ZONE_READ, zone, 0, refused);
    if (refused)
      fail($sformatf("READ of zone %0d refused", zone));
    reg_read(REG_ZONE_DATA_LO, low);
    reg_read(REG_ZONE_DATA_HI, high);
    entry = {high, low};
  endtask

  task automatic check_zone(input int zone);
    logic [63:0] entry;
    zone_read(zone, entry);
    if (entry !== u_check.zone_entry(zone))
      fail($sformatf("zone %0d entry reads %016h (write %0d alloc %0d capacity %0d state %0d), model %016h",
                     zone, entry, entry[19:0], entry[39:20], entry[59:40], entry[62:60], u_check.zone_entry(zone)));
  endtask

  task automatic wait_settled(input int first, input int last, input int limit);
    longint unsigned start;
    bit all;
    start = cycle;
    do begin
      step();
      all = 1;
      for (int r = first; r <= last; r++)
        if (!u_front.is_settled(r))
          all = 0;
    end while (!all && cycle < start + limit);
    if (!all)
      for (int r = first; r <= last; r++)
        if (!u_front.is_settled(r)) begin
          fail($sformatf("request %0d (zone %0d) not settled after %0d cycles: assigned %0d sent %0d",
                         r, u_front.request_zone[r], limit, u_front.request_assigned[r], u_front.sent(r)));
          break;
        end
  endtask

  task automatic wait_quiet(input int limit);
    longint unsigned start;
    start = cycle;
    while (!(u_front.idle() && u_check.open_commands() == 0 && channels_idle()) && cycle < start + limit)
      step();
    if (!(u_front.idle() && u_check.open_commands() == 0 && channels_idle())) begin
      fail($sformatf("not quiet after %0d cycles: %0d commands open, front end idle %0d (%0d units to send), channels idle %0d",
                     limit, u_check.open_commands(), u_front.idle(), u_front.pending_units(), channels_idle()));
      u_check.report_open();
      u_channel0.report_busy();
      u_channel1.report_busy();
      u_channel2.report_busy();
      u_channel3.report_busy();
      u_channel4.report_busy();
      u_channel5.report_busy();
      u_channel6.report_busy();
      u_channel7.report_busy();
    end
    cycles(40);
  endtask

  // pad every open zone's partial unit, then wait for all finals
  task automatic close_zones(input int limit);
    for (int z = 0; z < 256; z++)
      if (u_check.state_of(z) == ZS_OPEN && u_check.alloc_pointer(z) % 32 != 0)
        void'(u_front.flush(z));
    wait_quiet(limit);
  endtask

  task automatic expect_final(input int request, input int status, input string what);
    if (!u_front.is_final(request))
      fail($sformatf("%s: request %0d has no final", what, request));
    else if (u_front.final_status(request) != status)
      fail($sformatf("%s: request %0d ended with status %0d, expected %0d", what, request,
                     u_front.final_status(request), status));
  endtask

  task automatic check_counters(input bit with_unit_fail, input int unit_fail);
    reg_expect(REG_CNT_APPENDS, u_check.appends_accepted, "CNT_APPENDS");
    reg_expect(REG_CNT_FINALS, u_check.finals_sent, "CNT_FINALS");
    reg_expect(REG_CNT_PROTO_ERR, u_check.protocol_errors, "CNT_PROTO_ERR");
    if (u_check.rollbacks_seen == 0)
      reg_expect(REG_CNT_PADS, u_check.pads_expected, "CNT_PADS");
    if (u_check.rollbacks_seen == 0 && u_check.pads_expected != channel_pads() - pads_base)
      fail($sformatf("the model padded %0d sectors, the channels received %0d", u_check.pads_expected,
                     channel_pads() - pads_base));
    if (with_unit_fail)
      reg_expect(REG_CNT_UNIT_FAIL, unit_fail, "CNT_UNIT_FAIL");
  endtask

  function automatic void phase(input string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  function automatic int random_below(input int limit);
    return next_random(random_state) % limit;
  endfunction

  // random appends over a range of zones
  function automatic void random_appends(input int count, input int first_zone, input int zones, input int longest);
    for (int i = 0; i < count; i++)
      void'(u_front.append(first_zone + random_below(zones), 1 + random_below(longest)));
  endfunction

  // whole units to random zones, so that nothing is left to pad
  function automatic void random_units(input int count, input int first_zone, input int zones);
    for (int i = 0; i < count; i++)
      void'(u_front.append(first_zone + random_below(zones), 32));
  endfunction

  task automatic finish_run();
    if (u_axil.timeouts != 0)
      fail($sformatf("%0d AXI4-Lite transactions timed out", u_axil.timeouts));
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // test settings
  localparam longint unsigned HELD = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int WARM_UP_CYCLES = 10000;
  localparam int WINDOW_CYCLES = 16000;

  bit feeding = 0;
  int feed_zone = 0;
  int feed_zones = 16;
  int feed_length = 64;

  // Appends over feed_zones zones, queued only while the front end holds few units beyond its
  // window, so that the engine assigns little ahead and the run drains quickly.
  task automatic feed_appends();
    while (feeding) begin
      if (u_front.command_queue.size() == 0 && u_front.pending_units() < u_front.min_window + 4) begin
        void'(u_front.append(feed_zone, feed_length));
        feed_zone = (feed_zone + 1) % feed_zones;
      end
      step();
    end
  endtask

  task automatic measure_ingest(input int warm_up, input int window, output real rate);
    longint unsigned beats;
    longint unsigned start;
    cycles(warm_up);
    beats = u_front.beats_accepted;
    start = cycle;
    cycles(window);
    rate = 100.0 * real'(u_front.beats_accepted - beats) / real'(cycle - start);
  endtask

  task automatic wait_program(input int zone, input int unit, input int limit, output int where);
    longint unsigned start;
    start = cycle;
    where = find_program(zone, unit);
    while (where < 0 && cycle < start + limit) begin
      step();
      where = find_program(zone, unit);
    end
    if (where < 0)
      fail($sformatf("zone %0d unit %0d never started its program", zone, unit));
  endtask

  task automatic wait_sent(input int request, input int sectors, input int limit);
    longint unsigned start;
    start = cycle;
    while (u_front.sent(request) < sectors && cycle < start + limit)
      step();
    while (!u_front.data_idle() && cycle < start + limit)
      step();
    if (u_front.sent(request) < sectors)
      fail($sformatf("request %0d sent %0d of %0d sectors", request, u_front.sent(request), sectors));
  endtask

  task automatic wait_assigned(input int request, input int limit);
    longint unsigned start;
    start = cycle;
    while (!u_front.is_assigned(request) && cycle < start + limit)
      step();
    if (!u_front.is_assigned(request))
      fail($sformatf("request %0d not assigned after %0d cycles", request, limit));
  endtask

  function automatic bit passed_anywhere(input int zone, input int unit);
    for (int d = 0; d < 32; d++)
      if (flash_unit_state.exists(die_unit_key(d, zone, unit)) && flash_unit_state[die_unit_key(d, zone, unit)] == UNIT_PASSED)
        return 1;
    return 0;
  endfunction

  function automatic bit programmed_anywhere(input int zone, input int unit);
    for (int d = 0; d < 32; d++)
      if (flash_unit_state.exists(die_unit_key(d, zone, unit)))
        return 1;
    return 0;
  endfunction

  task automatic release_program(input int where, input longint at);
    set_program_done(where / 4, where % 4, at);
  endtask

  // Every die free and no buffer lost: 32 units with their data held must all be assigned,
  // and with every channel stalled four sectors of each die must still be taken. A core
  // reset then drops the probe's units.
  task automatic leak_probe(input int first_zone);
    int first;
    int assigned;
    longint unsigned beats;
    longint unsigned start;
    reg_write(REG_ENTRY_LIMIT, 32);
    first = u_front.next_request;
    for (int i = 0; i < 32; i++)
      u_front.hold(u_front.append(first_zone + i % 16, 32));
    start = cycle;
    do begin
      step();
      assigned = 0;
      for (int r = first; r < first + 32; r++)
        assigned += u_front.is_assigned(r);
    end while (assigned < 32 && cycle < start + 4000);
    if (assigned < 32)
      fail($sformatf("leak probe: only %0d of 32 units assigned with ENTRY_LIMIT 32; an entry or a die leaked", assigned));
    u_channel0.stall_for(100000);
    u_channel1.stall_for(100000);
    u_channel2.stall_for(100000);
    u_channel3.stall_for(100000);
    u_channel4.stall_for(100000);
    u_channel5.stall_for(100000);
    u_channel6.stall_for(100000);
    u_channel7.stall_for(100000);
    cycles(100);
    u_front.data_order = ORDER_INTERLEAVE;
    u_front.min_window = 32;
    beats = u_front.beats_accepted;
    for (int r = first; r < first + 32; r++)
      u_front.release_data(r);
    cycles(4600);
    if (u_front.beats_accepted - beats < 32 * 4 * 32)
      fail($sformatf("leak probe: %0d beats taken with every channel stalled, fewer than four sectors per die",
                     u_front.beats_accepted - beats));
    u_channel0.stall_for(0);
    u_channel1.stall_for(0);
    u_channel2.stall_for(0);
    u_channel3.stall_for(0);
    u_channel4.stall_for(0);
    u_channel5.stall_for(0);
    u_channel6.stall_for(0);
    u_channel7.stall_for(0);
    core_reset_and_start();
  endtask

  task automatic core_reset_and_start();
    at_quarter();
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    cycles(8);
    pulse_align();
    wait_running(3000);
    u_check.set_idle(1, 32'h10000);
  endtask

  // sustained workload
  task automatic test_workload();
    real ingest;
    real drain;
    watchdog = 120000;
    program_cycles = PROGRAM_CYCLES;
    startup();
    u_front.data_order = ORDER_INTERLEAVE;
    u_front.max_units = 32;
    u_front.min_window = 8;
    u_front.admit_gap = 32;
    feed_zones = 16;
    feed_length = 64;
    feeding = 1;
    fork
      feed_appends();
    join_none
    cycles(WARM_UP_CYCLES);
    start_drain_log();
    measure_ingest(0, WINDOW_CYCLES, ingest);
    stop_drain_log();
    feeding = 0;
    wait_quiet(60000);
    drain = drain_rate();
    $display("FIGURE ingest_rate_pct %0.2f", ingest);
    $display("FIGURE drain_rate_pct %0.2f", drain);
    if (ingest < 99.0)
      fail($sformatf("sustained ingest rate %0.2f%% is below 99%%", ingest));
    if (drain < 99.0)
      fail($sformatf("lane drain rate %0.2f%% is below 99%%", drain));
    check_counters(1, 0);
  endtask

  // R1 and rollback cases
  task automatic test_rollback();
    int first;
    int broken [3];
    int head;
    int later;
    int replay;
    int next;
    int where;
    int where_pass;
    int where_fail;
    longint unsigned start;
    watchdog = 200000;
    program_cycles = 300;
    startup();
    u_front.data_order = ORDER_INTERLEAVE;
    u_front.min_window = 32;

    phase("units 0 and 1 retired, unit 2 programming at the head, unit 3 passed, unit 4 fails");
    first = u_front.append(10, 64);
    wait_settled(first, first, 20000);
    expect_final(first, STS_OK, "R1 setup");
    status_release_cycle[unit_key(10, 2)] = HELD;
    status_release_cycle[unit_key(10, 4)] = HELD;
    inject_program_fail[unit_key(10, 4)] = 1;
    u_check.allow_rollback(10);
    broken[0] = u_front.append(10, 32);
    broken[1] = u_front.append(10, 32);
    broken[2] = u_front.append(10, 32);
    wait_program(10, 4, 20000, where);
    start = cycle;
    while (!passed_anywhere(10, 3) && cycle < start + 10000)
      step();
    if (!passed_anywhere(10, 3) || find_program(10, 2) < 0)
      fail("R1: unit 3 did not pass while unit 2 programs");
    release_program(where, cycle);
    wait_settled(broken[0], broken[2], 20000);
    for (int i = 0; i < 3; i++)
      expect_final(broken[i], STS_WRITE_FAIL, "R1 appends behind the failed unit");
    replay = u_front.append(10, 32);
    wait_assigned(replay, 5000);
    if (u_front.assigned_status(replay) != STS_OK || u_front.offset(replay) != 64)
      fail($sformatf("R1: append after the rollback got status %0d offset %0d, expected offset 64",
                     u_front.assigned_status(replay), u_front.offset(replay)));
    where = find_program(10, 2);
    if (where < 0)
      fail("R1: the cancelled head program is no longer in flight");
    else
      release_program(where, cycle + 100);
    wait_settled(replay, replay, 20000);
    expect_final(replay, STS_OK, "R1 replayed append");
    if (u_check.write_pointer(10) != 96)
      fail($sformatf("R1: write pointer %0d after the replayed append, expected 96", u_check.write_pointer(10)));
    next = u_front.append(10, 32);
    wait_settled(next, next, 20000);
    expect_final(next, STS_OK, "R1 next append");
    if (u_front.offset(next) != 96)
      fail($sformatf("R1: next append at offset %0d, expected 96", u_front.offset(next)));

    phase("pass of the head and fail of the next unit of one zone in one cycle");
    status_release_cycle[unit_key(11, 0)] = HELD;
    status_release_cycle[unit_key(11, 1)] = HELD;
    inject_program_fail[unit_key(11, 1)] = 1;
    u_check.allow_rollback(11);
    head = u_front.append(11, 64);
    wait_program(11, 0, 20000, where_pass);
    wait_program(11, 1, 20000, where_fail);
    if (where_pass / 4 == where_fail / 4)
      fail("pass and fail in one cycle: both units are on one channel, so they cannot be presented together");
    begin
      longint unsigned together;
      together = cycle + 40;
      release_program(where_pass, together);
      release_program(where_fail, together);
    end
    wait_settled(head, head, 20000);
    expect_final(head, STS_WRITE_FAIL, "pass and fail in one cycle");
    cycles(200);
    if (u_check.write_pointer(11) != 0)
      fail($sformatf("pass and fail in one cycle: zone 11 retired up to %0d, but the fail must take the retire turn",
                     u_check.write_pointer(11)));
    later = u_front.append(11, 32);
    wait_settled(later, later, 20000);
    expect_final(later, STS_OK, "append after the same-cycle rollback");
    if (u_front.offset(later) != 0)
      fail($sformatf("append after the same-cycle rollback at offset %0d, expected 0", u_front.offset(later)));

    phase("heads of two zones pass in one cycle");
    begin
      int left;
      int right;
      int where_left;
      int where_right;
      longint unsigned together;
      status_release_cycle[unit_key(12, 0)] = HELD;
      status_release_cycle[unit_key(13, 0)] = HELD;
      left = u_front.append(12, 32);
      right = u_front.append(13, 32);
      wait_program(12, 0, 20000, where_left);
      wait_program(13, 0, 20000, where_right);
      together = cycle + 40;
      release_program(where_left, together);
      release_program(where_right, together);
      wait_settled(left, right, 20000);
      expect_final(left, STS_OK, "two heads in one cycle");
      expect_final(right, STS_OK, "two heads in one cycle");
    end

    phase("program failure in the middle of an append");
    begin
      int whole;
      int again;
      inject_program_fail[unit_key(14, 1)] = 1;
      u_check.allow_rollback(14);
      whole = u_front.append(14, 96);
      wait_settled(whole, whole, 30000);
      expect_final(whole, STS_WRITE_FAIL, "program failure");
      again = u_front.append(14, 32);
      wait_settled(again, again, 20000);
      expect_final(again, STS_OK, "append after a program failure");
    end

    phase("CRC error in the data");
    begin
      int bad;
      int again;
      bad = u_front.append(15, 64);
      u_front.corrupt(bad, 40);
      u_check.allow_rollback(15);
      wait_settled(bad, bad, 30000);
      expect_final(bad, STS_WRITE_FAIL, "CRC error");
      if (programmed_anywhere(15, 1))
        fail("CRC error: the unit with the bad sector was programmed");
      again = u_front.append(15, 64);
      wait_settled(again, again, 30000);
      expect_final(again, STS_OK, "append after a CRC error");
    end

    close_zones(40000);
    for (int z = 10; z <= 15; z++)
      check_zone(z);
    check_counters(1, 4);

    // The dropped sectors of a failed unit must give their buffers back, so the probe
    // below runs after CRC errors spread over the dies.
    phase("CRC errors in two rounds of 16 units, then every buffer must be free");
    for (int round = 0; round < 2; round++) begin
      first = u_front.next_request;
      for (int i = 0; i < 16; i++) begin
        u_front.corrupt(u_front.append(20 + 16 * round + i, 32), 1);
        u_check.allow_rollback(20 + 16 * round + i);
      end
      wait_settled(first, first + 15, 40000);
      for (int r = first; r < first + 16; r++)
        expect_final(r, STS_WRITE_FAIL, "CRC error");
      wait_quiet(20000);
    end
    leak_probe(60);
    replayed_unit_records();
  endtask

  // After a core reset the die allocator starts at die 0, so zone 5's units 0 and 1 go to
  // dies 0 and 1 and their replay to dies 2 and 3. Unit 1 passes before unit 0 fails, so
  // die 1 keeps a passed copy of unit 1 that the rollback cancelled.
  task automatic replayed_unit_records();
    int first;
    int replay;
    int where;
    longint unsigned start;
    phase("S1: zone 5 units 0 and 1 on dies 0 and 1, unit 1 passes, unit 0 fails, the replay on dies 2 and 3");
    cycles(1000);
    u_check.clear_records();
    status_release_cycle[unit_key(5, 0)] = HELD;
    inject_program_fail[unit_key(5, 0)] = 1;
    u_check.allow_rollback(5);
    first = u_front.append(5, 64);
    wait_program(5, 0, 20000, where);
    if (where != 0)
      fail($sformatf("S1: unit 0 programs on channel %0d position %0d, not on die 0", where / 4, where % 4));
    start = cycle;
    while (!(flash_unit_state.exists(die_unit_key(1, 5, 1)) && flash_unit_state[die_unit_key(1, 5, 1)] == UNIT_PASSED) &&
           cycle < start + 20000)
      step();
    if (!flash_unit_state.exists(die_unit_key(1, 5, 1)) || flash_unit_state[die_unit_key(1, 5, 1)] != UNIT_PASSED)
      fail("S1: unit 1 did not pass on die 1");
    cycles(100);
    release_program(where, cycle);
    wait_settled(first, first, 20000);
    expect_final(first, STS_WRITE_FAIL, "S1 append whose unit 0 failed");

    replay = u_front.append(5, 64);
    wait_settled(replay, replay, 30000);
    expect_final(replay, STS_OK, "S1 replayed append");
    if (u_front.offset(replay) != 0)
      fail($sformatf("S1: replayed append at offset %0d, expected 0", u_front.offset(replay)));
    if (!flash_unit_state.exists(die_unit_key(2, 5, 0)) || flash_unit_state[die_unit_key(2, 5, 0)] != UNIT_PASSED ||
        !flash_unit_state.exists(die_unit_key(3, 5, 1)) || flash_unit_state[die_unit_key(3, 5, 1)] != UNIT_PASSED)
      fail("S1: the replayed units did not pass on dies 2 and 3");

    // exactly one record per unit, naming the replayed copy, before the final that needs it
    begin
      int found [2];
      found = '{0, 0};
      for (int i = 0; i < u_check.record_cycle.size(); i++) begin
        int unit;
        if (u_check.record_zone[i] != 5)
          continue;
        unit = u_check.record_unit[i];
        if (unit > 1) begin
          fail($sformatf("S1: record of zone 5 unit %0d", unit));
          continue;
        end
        found[unit]++;
        if (u_check.record_die[i] != 2 + unit)
          fail($sformatf("S1: record of zone 5 unit %0d names die %0d, expected die %0d", unit, u_check.record_die[i],
                         2 + unit));
        // The checker takes a completion at the cycle of its handshake, the front end one cycle before it.
        if (u_check.record_cycle[i] > u_front.request_final_cycle[replay])
          fail($sformatf("S1: record of zone 5 unit %0d at cycle %0d, not before the final at cycle %0d", unit,
                         u_check.record_cycle[i], u_front.request_final_cycle[replay]));
      end
      for (int unit = 0; unit < 2; unit++)
        if (found[unit] != 1)
          fail($sformatf("S1: %0d records of zone 5 unit %0d, expected one", found[unit], unit));
    end
  endtask

  // R3: abort in every phase of a unit
  localparam int PHASE_LOADING = 0;
  localparam int PHASE_LAST_SECTOR = 1;
  localparam int PHASE_PROGRAM = 2;
  localparam int PHASE_STATUS = 3;

  task automatic abort_case(input int zone, input int phase, input int offset_cycles, input bit second_fails);
    int head;
    int tail;
    int where_head;
    int where_tail;
    inject_program_fail[unit_key(zone, 0)] = 1;
    status_release_cycle[unit_key(zone, 0)] = HELD;
    if (phase == PHASE_PROGRAM || phase == PHASE_STATUS)
      status_release_cycle[unit_key(zone, 1)] = HELD;
    if (second_fails)
      inject_program_fail[unit_key(zone, 1)] = 1;
    u_check.allow_rollback(zone);
    head = u_front.append(zone, 32);
    tail = u_front.append(zone, 32);
    if (phase == PHASE_LOADING)
      u_front.limit(tail, 10);
    if (phase == PHASE_LAST_SECTOR)
      u_front.limit(tail, 31);
    wait_program(zone, 0, 40000, where_head);
    case (phase)
      PHASE_LOADING: begin
        wait_sent(tail, 10, 20000);
        cycles(300);
        release_program(where_head, cycle);
        wait_settled(head, head, 20000);
        u_front.limit(tail, 32);
      end
      PHASE_LAST_SECTOR: begin
        wait_sent(tail, 31, 20000);
        cycles(600);
        u_front.limit(tail, 32);
        release_program(where_head, longint'(cycle) + longint'(offset_cycles));
      end
      PHASE_PROGRAM: begin
        wait_program(zone, 1, 20000, where_tail);
        cycles(50);
        release_program(where_head, cycle);
        cycles(200 + offset_cycles);
        release_program(where_tail, cycle);
      end
      default: begin
        longint unsigned together;
        wait_program(zone, 1, 20000, where_tail);
        together = cycle + 60;
        release_program(where_tail, together);
        release_program(where_head, longint'(together) + longint'(offset_cycles));
      end
    endcase
    wait_settled(head, tail, 30000);
    expect_final(head, STS_WRITE_FAIL, $sformatf("abort phase %0d offset %0d", phase, offset_cycles));
    expect_final(tail, STS_WRITE_FAIL, $sformatf("abort phase %0d offset %0d", phase, offset_cycles));
  endtask

  // The cases run four at a time on zones of their own; each case's timing is its own.
  task automatic test_abort();
    int refill;
    watchdog = 200000;
    program_cycles = 200;
    startup();
    u_front.data_order = ORDER_INTERLEAVE;
    u_front.min_window = 32;
    fork
      abort_case(100, PHASE_LOADING, 0, 0);
      abort_case(101, PHASE_PROGRAM, 0, 0);
      abort_case(102, PHASE_PROGRAM, 100, 1);
      abort_case(103, PHASE_LAST_SECTOR, 0, 0);
    join
    fork
      abort_case(104, PHASE_LAST_SECTOR, 24, 0);
      abort_case(105, PHASE_LAST_SECTOR, 48, 0);
      abort_case(106, PHASE_LAST_SECTOR, 72, 0);
      abort_case(107, PHASE_LAST_SECTOR, 96, 0);
    join
    fork
      abort_case(108, PHASE_LAST_SECTOR, 128, 0);
      abort_case(109, PHASE_LAST_SECTOR, 160, 0);
      abort_case(110, PHASE_LAST_SECTOR, 208, 0);
      abort_case(111, PHASE_STATUS, -12, 0);
    join
    fork
      abort_case(112, PHASE_STATUS, -6, 0);
      abort_case(113, PHASE_STATUS, -2, 0);
      abort_case(114, PHASE_STATUS, 0, 0);
      abort_case(115, PHASE_STATUS, 2, 0);
    join
    fork
      abort_case(116, PHASE_STATUS, 6, 0);
      abort_case(117, PHASE_STATUS, 12, 0);
    join

    phase("aborted zones take new data at their write pointer");
    refill = u_front.next_request;
    void'(u_front.append(100, 32));
    void'(u_front.append(101, 32));
    void'(u_front.append(104, 32));
    void'(u_front.append(112, 32));
    wait_settled(refill, refill + 3, 30000);
    for (int r = refill; r < refill + 4; r++)
      expect_final(r, STS_OK, "append after an abort");
    close_zones(20000);
    check_counters(0, 0);
    leak_probe(160);

    phase("abort of a unit on die 0 while its sector with a bad CRC is on the channel, then a good unit there");
    watchdog = cycle + 200000;
    cycles(DIES_READY_CYCLES);
    reg_write(REG_ENTRY_LIMIT, 64);
    u_front.scheduler_on = 0;
    begin
      int request;
      int good;
      bit started;
      bit answered;
      bit leaked;

      // After the core reset the allocator starts at die 0, and held units take every other
      // die, so each later unit lands on die 0. It is on lane 0, the instance that the lane's
      // sign-off mutates.
      request = u_front.append(121, 8);
      hold_other_dies(120);
      wait_assigned(request, 5000);
      u_front.drop_data(request);
      good = u_front.append(123, 32);
      u_front.hold(good);
      abort_during_bad_sector(request, good, 0, 1, started, answered, leaked);
      if (!answered)
        fail("die 0 was not given its next unit before column 1 ended, so the abort missed the sector");
      u_front.scheduler_on = 1;
      u_front.release_data(good);
      wait_settled(good, good, 20000);
      expect_final(good, STS_OK, "unit on die 0 after an abort met its bad sector on the channel");
      if (!passed_on_lone_die(good))
        fail("the unit after the abort did not pass on die 0");
    end

    phase("the same abort at every lane cycle from column 1's first beat on, then a good unit on die 0");
    u_front.scheduler_on = 0;
    begin
      int request;
      int next;
      int delay;
      int rounds;
      int answered_count;
      int leaked_count;
      int first_late;
      bit started;
      bit answered;
      bit leaked;
      bit again;
      rounds = 0;
      answered_count = 0;
      leaked_count = 0;
      first_late = -1;
      again = 0;
      delay = 0;
      request = u_front.append(122, 8);
      wait_assigned(request, 5000);
      u_front.drop_data(request);

      // Each step of 4 core cycles moves the abort by one lane cycle, so one cut meets the
      // lane cycle of column 1's last beat, in which column 2 moves up behind it.
      while (delay < 4 * ABORT_STEPS) begin
        bit last;
        last = delay == 4 * (ABORT_STEPS - 1);
        if (last) begin
          next = u_front.append(123, 32);
          u_front.hold(next);
        end else
          next = u_front.append(121 + rounds % 2, 8);
        abort_during_bad_sector(request, next, delay, 0, started, answered, leaked);
        rounds++;
        answered_count += answered;
        leaked_count += leaked;
        if (started && !answered && first_late < 0)
          first_late = delay;
        if (!last)
          u_front.drop_data(next);
        request = next;

        // a round whose unit was dropped before column 1 runs once more at the same delay
        if (started || again || last) begin
          delay += 4;
          again = 0;
        end else
          again = 1;
      end
      note($sformatf("%0d rounds, cut 0 to %0d cycles after column 1 started: die 0 free before column 1 ended in %0d (not from %0d cycles on), column 2 at the die in %0d",
                     rounds, 4 * (ABORT_STEPS - 1), answered_count, first_late, leaked_count));
      u_front.scheduler_on = 1;
      u_front.release_data(request);
      wait_settled(request, request, 20000);
      expect_final(request, STS_OK, "unit on die 0 after the aborts");
      if (!passed_on_lone_die(request))
        fail("the unit after the aborts did not pass on die 0");
    end
  endtask

  // Die 0 sits on channel 0 at position 0.
  localparam int LONE_DIE = 0;
  localparam int LONE_POSITION = 0;
  localparam int ABORT_STEPS = 40;

  // 31 held units, one on each die from die 1 on
  task automatic hold_other_dies(input int zone);
    int first;
    first = u_front.next_request;
    u_front.hold(u_front.append(zone, 256));
    u_front.hold(u_front.append(zone, 256));
    u_front.hold(u_front.append(zone, 256));
    u_front.hold(u_front.append(zone, 224));
    for (int r = first; r < first + 4; r++)
      wait_assigned(r, 5000);
  endtask

  // one sector of a request by hand, whole or cut short
  function automatic void push_request_sector(input int request, input int index, input bit bad_crc, input int beats);
    sector_t sector;
    int zone;
    int offset;
    int unsigned serial;
    zone = u_front.request_zone[request];
    offset = u_front.offset(request) + index;
    serial = u_front.serial_of(request);
    sector = make_sector(serial, index, zone, offset);
    if (bad_crc) begin
      sector[4064] = ~sector[4064];
      crc_corrupt[content_tag(serial, index)] = 1;
    end
    sent_sector[lba_key(zone, offset)] = {serial, 8'(index)};
    for (int b = 0; b < beats; b++)
      u_front.push_beat(u_front.tag_of(request), index, sector[128*b +: 128]);
  endfunction

  function automatic bit lone_die_sending(input int zone, input int unit, input int column);
    return u_channel0.beat_count != 0 && u_channel0.data_die == 2'(LONE_POSITION) && u_channel0.data_zone == 8'(zone) &&
           u_channel0.data_unit == 15'(unit) && u_channel0.data_col == 5'(column);
  endfunction

  function automatic bit passed_on_lone_die(input int request);
    longint unsigned key;
    key = die_unit_key(LONE_DIE, u_front.request_zone[request], u_front.offset(request) / 32);
    return flash_unit_state.exists(key) && flash_unit_state[key] == UNIT_PASSED;
  endfunction

  function automatic bit lone_die_holds(input int zone, input int unit);
    return u_channel0.page_open[LONE_POSITION] && u_channel0.page_zone[LONE_POSITION] == zone &&
           u_channel0.page_unit[LONE_POSITION] == unit;
  endfunction

  // a tag that is free and not on the command port
  function automatic int spare_tag();
    for (int t = 63; t >= 0; t--)
      if (!u_front.tag_busy[t] && !(u_front.command_on_port && t == int'(ing_cmd_tag)))
        return t;
    return -1;
  endfunction

  // The unit gets columns 0 to 2, column 1 with a bad CRC, and half of column 3. A beat of a
  // free tag cuts column 3 `delay` cycles after column 1 starts, which rolls the zone back
  // and aborts the unit. The next request waits for die 0, so its assignment shows when
  // the lane answered the abort.
  task automatic abort_during_bad_sector(input int request, input int next, input int delay, input bit verbose,
                                         output bit started, output bit answered, output bit leaked);
    int zone;
    int unit;
    int tag;
    longint unsigned start;
    longint unsigned column_start;
    longint unsigned cut_cycle;
    longint unsigned column_end;
    logic [31:0] columns;
    logic [31:0] bad_columns;
    zone = u_front.request_zone[request];
    unit = u_front.offset(request) / 32;
    u_check.allow_rollback(zone);
    answered = 0;
    leaked = 0;

    // The model keeps a die's page while zone and unit stay the same, and a round whose
    // sectors were all dropped would leave the page of the round before it.
    u_channel0.page_open[LONE_POSITION] = 0;

    for (int s = 0; s < 4; s++)
      push_request_sector(request, s, s == 1, s == 3 ? 16 : 32);

    // column 1 on the channel, then the cut
    start = cycle;
    while (!lone_die_sending(zone, unit, 1) && cycle < start + 600)
      step();
    started = lone_die_sending(zone, unit, 1);
    if (!started)
      fail($sformatf("column 1 of zone %0d unit %0d never reached channel 0, so die 0 dropped the unit (cut at +%0d)",
                     zone, unit, delay));
    column_start = cycle;
    cycles(delay);
    tag = spare_tag();
    if (tag < 0)
      fail("no free tag for the beat that cuts column 3");
    u_front.push_beat(tag, 0, 128'hC07);
    cut_cycle = cycle;

    // the next unit's assignment and the end of column 1
    start = cycle;
    column_end = 0;
    while ((!u_front.is_assigned(next) || (started && column_end == 0)) && cycle < start + 3000) begin
      step();
      if (column_end == 0 && lone_die_holds(zone, unit) && u_channel0.page_present[LONE_POSITION][1])
        column_end = cycle;
    end
    if (!u_front.is_assigned(next))
      fail($sformatf("the unit after zone %0d's abort was not assigned (cut at +%0d)", zone, delay));
    answered = u_front.is_assigned(next) && column_end != 0 && u_front.request_assigned_cycle[next] < column_end;

    // the rest of the append, which the engine discards
    cycles(20);
    for (int s = 4; s < 8; s++)
      push_request_sector(request, s, 0, 32);
    wait_settled(request, request, 5000);
    expect_final(request, STS_WRITE_FAIL, $sformatf("append cut at +%0d from its bad sector", delay));

    columns = lone_die_holds(zone, unit) ? u_channel0.page_present[LONE_POSITION] : '0;
    bad_columns = lone_die_holds(zone, unit) ? u_channel0.page_bad[LONE_POSITION] : '0;
    if (verbose)
      note($sformatf("zone %0d unit %0d: column 1 (bad CRC) on channel 0 from cycle %0d, cut at cycle %0d, whole at die 0 at cycle %0d; next unit assigned to die 0 at cycle %0d; die 0 holds columns %08h, bad %08h",
                     zone, unit, column_start, cut_cycle, column_end, u_front.request_assigned_cycle[next], columns,
                     bad_columns));
    if (started && (columns[1:0] != 2'b11 || !bad_columns[1]))
      fail($sformatf("zone %0d unit %0d: die 0 holds columns %08h (bad %08h), expected columns 0 and 1 with 1 bad (cut at +%0d)",
                     zone, unit, columns, bad_columns, delay));
    leaked = columns[2];
    if (leaked)
      fail($sformatf("zone %0d unit %0d: column 2 reached die 0 after column 1 failed its CRC and the unit was aborted (cut at +%0d)",
                     zone, unit, delay));
  endtask

  // R2: pads close partial units
  task automatic test_pads();
    int first;
    int late;
    int lone;
    longint unsigned pad_start;
    watchdog = 300000;
    program_cycles = 200;
    startup();
    u_front.data_order = ORDER_INTERLEAVE;
    u_front.min_window = 32;

    phase("seventeen zones of 8-sector appends with the idle timer off");
    reg_write(REG_CONTROL, 0);
    u_check.set_idle(0, 32'h10000);
    first = u_front.next_request;
    for (int z = 20; z < 36; z++)
      void'(u_front.append(z, 8));
    for (int r = first; r < first + 16; r++)
      wait_assigned(r, 5000);
    wait_sent(first + 15, 8, 10000);
    cycles(2000);
    late = u_front.append(36, 8);
    wait_settled(first, first, 30000);
    expect_final(first, STS_OK, "least recently used zone padded for the seventeenth");
    wait_assigned(late, 20000);
    if (u_front.assigned_status(late) != STS_OK)
      fail("seventeenth zone not assigned");
    for (int r = first + 1; r < first + 16; r++)
      if (u_front.is_final(r))
        fail($sformatf("zone %0d closed without a flush, idle timer or eviction", 20 + r - first));

    // The engine pads one unit at a time, so the other zones are closed with data.
    for (int z = 21; z <= 36; z++)
      void'(u_front.append(z, 24));
    wait_quiet(40000);
    for (int r = first; r <= late; r++)
      expect_final(r, STS_OK, "seventeen zones");

    phase("lone 1-sector append closed by the idle timer");
    reg_write(REG_IDLE_LIMIT, 2000);
    reg_write(REG_CONTROL, 1);
    u_check.set_idle(1, 2000);
    first_pad_of_zone.delete(40);
    lone = u_front.append(40, 1);
    wait_settled(lone, lone, 30000);
    expect_final(lone, STS_OK, "lone sector closed by the idle timer");
    pad_start = first_pad_of_zone.exists(40) ? first_pad_of_zone[40] : 0;
    begin
      longint unsigned written;
      written = sector_complete_cycle[lba_key(40, 0)];
      if (pad_start < u_front.request_assigned_cycle[lone] + 2000)
        fail($sformatf("idle pad started %0d cycles after the assignment, before IDLE_LIMIT 2000",
                       longint'(pad_start) - longint'(u_front.request_assigned_cycle[lone])));
      if (pad_start < written + 2000)
        fail($sformatf("idle pad started %0d cycles after the last sector, before IDLE_LIMIT 2000",
                       longint'(pad_start) - longint'(written)));
      if (pad_start > written + 2600)
        fail($sformatf("idle pad started %0d cycles after the last sector, well after IDLE_LIMIT 2000",
                       longint'(pad_start) - longint'(written)));
    end

    phase("64 one-sector appends over 16 zones use every tag");
    first = u_front.next_request;
    for (int i = 0; i < 64; i++)
      void'(u_front.append(48 + i % 16, 1));
    wait_settled(first, first + 63, 90000);
    for (int r = first; r < first + 64; r++)
      expect_final(r, STS_OK, "64 one-sector appends");
    for (int z = 48; z < 64; z++)
      if (u_check.write_pointer(z) != 32)
        fail($sformatf("zone %0d write pointer %0d after four one-sector appends and the idle pad",
                       z, u_check.write_pointer(z)));

    phase("flush and finish");
    begin
      int data;
      int flush;
      int more;
      int finish;
      int refused;
      int aligned;
      int aligned_flush;
      int empty_finish;
      data = u_front.append(70, 40);
      flush = u_front.flush(70);
      wait_settled(data, flush, 30000);
      expect_final(data, STS_OK, "flushed append");
      expect_final(flush, STS_OK, "flush");
      more = u_front.append(70, 10);
      finish = u_front.finish(70);
      wait_settled(more, finish, 30000);
      expect_final(more, STS_OK, "finished append");
      expect_final(finish, STS_OK, "finish");
      if (u_front.offset(more) != 64)
        fail($sformatf("append after a flush at offset %0d, expected 64", u_front.offset(more)));
      refused = u_front.append(70, 1);
      wait_settled(refused, refused, 5000);
      if (u_front.assigned_status(refused) != STS_ZONE_STATE)
        fail($sformatf("append to a finished zone got status %0d", u_front.assigned_status(refused)));
      aligned = u_front.append(71, 32);
      aligned_flush = u_front.flush(71);
      empty_finish = u_front.finish(72);
      wait_settled(aligned, empty_finish, 30000);
      expect_final(aligned_flush, STS_OK, "flush with nothing to pad");
      expect_final(empty_finish, STS_OK, "finish of an empty zone");
    end
    wait_quiet(20000);
    check_zone(70);
    check_zone(71);
    check_zone(72);
    check_counters(1, 0);
  endtask

  // R5 and the data rules
  task automatic push_sector(input int tag, input int index, input int beats, input logic [127:0] fill);
    for (int b = 0; b < beats; b++)
      u_front.push_beat(tag, index, fill ^ 128'(b));
  endtask

  task automatic expect_no_stall(input int limit);
    longint unsigned start;
    int stalls;
    start = cycle;
    stalls = 0;
    while (!u_front.data_idle() && cycle < start + limit) begin
      step();
      if (ing_dat_valid && !ing_dat_ready)
        stalls++;
    end
    if (stalls != 0)
      fail($sformatf("the data port stalled %0d cycles on beats that are discarded", stalls));
  endtask

  task automatic test_protocol();
    int big [4];
    int waiting;
    int tag;
    int request;
    watchdog = 300000;
    program_cycles = 300;
    startup();
    u_front.data_order = ORDER_OFFSET;

    phase("R5: four 128 KiB appends hold all 32 dies; the fifth's data arrives before its assignment");
    for (int i = 0; i < 4; i++) begin
      big[i] = u_front.append(80 + i, 256);
      u_front.hold(big[i]);
    end
    waiting = u_front.append(84, 32);
    for (int i = 0; i < 4; i++)
      wait_assigned(big[i], 5000);
    cycles(200);
    if (u_front.is_assigned(waiting))
      fail("R5: the fifth append was assigned while 32 units held every die");
    tag = u_front.tag_of(waiting);
    u_front.scheduler_on = 0;
    push_sector(tag, 0, 32, 128'h0BAD);
    push_sector(tag, 1, 32, 128'h1BAD);
    expect_no_stall(200);
    u_front.scheduler_on = 1;
    u_front.limit(big[0], 32);
    u_front.release_data(big[0]);
    wait_settled(waiting, waiting, 30000);
    expect_final(waiting, STS_OK, "R5 append whose data came early");
    reg_expect(REG_CNT_PROTO_ERR, u_check.protocol_errors, "CNT_PROTO_ERR after data that came before its assignment");
    core_reset_and_start();

    phase("a duplicate sector and sectors past the append");
    request = u_front.append(85, 32);
    wait_sent(request, 32, 10000);
    cycles(100);
    u_front.scheduler_on = 0;
    tag = u_front.tag_of(request);
    if (!u_front.is_final(request))
      push_sector(tag, 5, 32, 128'hD0B1);
    expect_no_stall(200);
    u_front.scheduler_on = 1;
    wait_settled(request, request, 20000);
    expect_final(request, STS_OK, "append with a duplicate sector");

    request = u_front.append(86, 8);
    wait_assigned(request, 5000);
    u_front.hold(request);
    u_front.scheduler_on = 0;
    tag = u_front.tag_of(request);
    push_sector(tag, 8, 32, 128'hFA57);
    push_sector(tag, 200, 32, 128'hFA58);
    expect_no_stall(200);
    u_front.scheduler_on = 1;
    u_front.release_data(request);
    void'(u_front.flush(86));
    wait_settled(request, request + 1, 20000);
    expect_final(request, STS_OK, "append with sectors past its end");

    phase("a beat of a free tag");
    u_front.scheduler_on = 0;
    push_sector(63, 0, 3, 128'hF4EE);
    expect_no_stall(100);
    u_front.scheduler_on = 1;

    phase("S4: another sector's beat before the 32nd beat of a sector");
    begin
      int cut;
      int other;
      int after;
      cut = u_front.append(87, 32);
      other = u_front.append(88, 32);
      u_front.hold(cut);
      u_front.hold(other);
      wait_assigned(cut, 5000);
      wait_assigned(other, 5000);
      u_check.allow_rollback(87);
      u_front.scheduler_on = 0;
      begin
        sector_t first_sector;
        first_sector = make_sector(u_front.serial_of(cut), 0, 87, u_front.offset(cut));
        for (int b = 0; b < 16; b++)
          u_front.push_beat(u_front.tag_of(cut), 0, first_sector[128*b +: 128]);
      end
      expect_no_stall(100);
      u_front.scheduler_on = 1;
      u_front.release_data(other);
      expect_no_stall(40);
      u_front.release_data(cut);
      wait_settled(cut, other, 30000);
      expect_final(other, STS_OK, "append that cut another sector");
      expect_final(cut, STS_WRITE_FAIL, "append whose sector was cut");
      after = u_front.append(87, 32);
      wait_settled(after, after, 30000);
      expect_final(after, STS_OK, "append after a cut sector");
    end

    // Five one-sector appends fill columns 0 to 4 of one unit, so all five sectors need a
    // buffer of the same die, which has four. Each first beat cuts the sector before it.
    phase("S4: first beats of five sectors of one unit in turn, the last one completed");
    begin
      int parts [5];
      int after;
      sector_t sector;
      for (int i = 0; i < 5; i++) begin
        parts[i] = u_front.append(91, 1);
        u_front.hold(parts[i]);
      end
      for (int i = 0; i < 5; i++)
        wait_assigned(parts[i], 5000);
      for (int i = 0; i < 5; i++)
        u_front.drop_data(parts[i]);
      u_check.allow_rollback(91);
      u_front.scheduler_on = 0;
      for (int i = 0; i < 5; i++) begin
        sector = make_sector(u_front.serial_of(parts[i]), 0, 91, u_front.offset(parts[i]));
        u_front.push_beat(u_front.tag_of(parts[i]), 0, sector[127:0]);
      end
      for (int b = 1; b < 32; b++)
        u_front.push_beat(u_front.tag_of(parts[4]), 0, sector[128*b +: 128]);
      expect_no_stall(200);
      u_front.scheduler_on = 1;
      wait_settled(parts[0], parts[4], 20000);
      for (int i = 0; i < 5; i++)
        expect_final(parts[i], STS_WRITE_FAIL, $sformatf("append %0d of five whose sectors were interleaved", i));
      after = u_front.append(91, 32);
      wait_settled(after, after, 30000);
      expect_final(after, STS_OK, "append after five interleaved sectors");
      if (u_front.offset(after) != 0)
        fail($sformatf("append after five interleaved sectors at offset %0d, expected 0", u_front.offset(after)));
    end

    phase("a command with a tag still in flight");
    begin
      int owner;
      int clash;
      owner = u_front.append(89, 32);
      u_front.hold(owner);
      wait_assigned(owner, 5000);
      clash = u_front.append_with_tag(90, 4, u_front.tag_of(owner));
      wait_settled(clash, clash, 5000);
      if (u_front.assigned_status(clash) != STS_TAG_BUSY)
        fail($sformatf("append with a busy tag got status %0d", u_front.assigned_status(clash)));
      u_front.release_data(owner);
      wait_settled(owner, owner, 20000);
      expect_final(owner, STS_OK, "owner of a reused tag");
    end

    close_zones(40000);
    check_counters(1, 0);
  endtask

  // R7: sector order within a unit
  task automatic test_order();
    int first;
    int early;
    int late;
    int fill;
    watchdog = 300000;
    program_cycles = 300;
    startup();

    u_front.data_order = ORDER_REVERSE;
    first = u_front.append(90, 32);
    void'(u_front.append(91, 96));
    wait_settled(first, first + 1, 30000);
    expect_final(first, STS_OK, "reversed unit");
    expect_final(first + 1, STS_OK, "reversed units");

    u_front.data_order = ORDER_RANDOM;
    first = u_front.next_request;
    for (int i = 0; i < 4; i++)
      void'(u_front.append(92 + i % 2, 32));
    wait_settled(first, first + 3, 40000);
    for (int r = first; r < first + 4; r++)
      expect_final(r, STS_OK, "random order");

    phase("append A (offsets 0 to 7) and B (8 to 15) share unit 0, and B's data comes first");
    u_front.data_order = ORDER_OFFSET;
    early = u_front.append(95, 8);
    late = u_front.append(95, 8);
    u_front.hold(early);
    wait_assigned(late, 5000);
    wait_sent(late, 8, 5000);
    cycles(200);
    u_front.release_data(early);
    fill = u_front.append(95, 16);
    wait_settled(early, fill, 30000);
    expect_final(early, STS_OK, "A after B");
    expect_final(late, STS_OK, "B before A");
    expect_final(fill, STS_OK, "rest of the shared unit");

    phase("random lengths, zones and order, with back-pressure on every port");
    u_front.data_order = ORDER_RANDOM;
    u_front.cpl_ready_percent = 70;
    u_front.data_valid_percent = 85;
    set_ready_percent(80);
    random_appends(16, 96, 8, 48);
    cycles(8000);
    set_ready_percent(100);
    u_front.cpl_ready_percent = 100;
    u_front.data_valid_percent = 100;
    close_zones(80000);
    check_counters(1, 0);

    // The units go interleaved over their eight channels. Sent one after another, each
    // would wait for its lane to drain its die's slot, about 3,700 cycles per unit.
    phase("completions held back while eight units are assigned, so both completion stages fill");
    first = u_front.next_request;
    u_front.data_order = ORDER_INTERLEAVE;
    u_front.cpl_ready_percent = 0;
    for (int i = 0; i < 8; i++)
      void'(u_front.append(104 + i, 32));
    cycles(150);
    u_front.cpl_ready_percent = 100;
    wait_settled(first, first + 7, 30000);
    for (int r = first; r < first + 8; r++)
      expect_final(r, STS_OK, "unit assigned while completions were held");
    wait_quiet(20000);
    check_counters(1, 0);

    reg_write(REG_CONTROL, 0);
    u_check.set_idle(0, 32'h10000);
    phase("nine finals of one unit due at its record, tags 0 7 13 15 19 27 42 61 and a flush with 63");
    finals_due_together(20, '{0, 7, 13, 15, 19, 27, 42, 61}, 63);
    phase("nine finals of one unit due at its record, tags 21 to 28 and a flush with 46");
    finals_due_together(21, '{21, 22, 23, 24, 25, 26, 27, 28}, 46);
    wait_quiet(20000);
    check_counters(1, 0);
  endtask

  // The walker visits the 64 tags whatever SB_DEPTH is, one per cycle with no other
  // traffic. A tag read just before the pass comes round 64 cycles later, and its final
  // takes two more through the hold and the port register. The walk sees the pass four
  // cycles ahead of the record (pick, read, add, port register) and loses three cycles
  // re-reading a due tag while the first final waits for the record, so the last final
  // leaves at most 64 + 2 + 3 - 4 cycles after the record.
  localparam int WALK_TAGS = 64;
  localparam int FINAL_BOUND = WALK_TAGS + 1;

  // Eight 3-sector appends and a flush fill unit 0 of an empty zone, and the channel holds
  // back the unit's pass. All nine finals are due once the record leaves, and the walk
  // must hand each over as it reaches the tag, in one rotation of tag order.
  task automatic finals_due_together(input int zone, input int tags [8], input int flush_tag);
    int requests [9];
    int where;
    int order [$];
    int descents;
    longint unsigned record_cycle;
    longint unsigned start;
    longint unsigned last;
    bit all;
    string text;
    status_release_cycle[unit_key(zone, 0)] = HELD;
    u_front.data_order = ORDER_OFFSET;
    for (int i = 0; i < 8; i++)
      requests[i] = u_front.append_with_tag(zone, 3, tags[i]);
    requests[8] = u_front.queue_command(CMD_FLUSH, zone, 1, flush_tag);
    wait_program(zone, 0, 20000, where);
    cycles(100);
    for (int i = 0; i < 9; i++)
      if (u_front.is_final(requests[i]))
        fail($sformatf("tag %0d has its final while its unit's pass is held", u_front.tag_of(requests[i])));

    release_program(where, cycle);
    record_cycle = 0;
    start = cycle;
    do begin
      if (cpl_valid && cpl_ready && cpl_kind == CPL_RETIRED && cpl_lba == {8'(zone), 20'd0})
        record_cycle = cycle;
      step();
      all = 1;
      for (int i = 0; i < 9; i++)
        if (!u_front.is_final(requests[i]))
          all = 0;
    end while (!all && cycle < start + 5000);
    if (record_cycle == 0) begin
      fail($sformatf("no retire record for zone %0d unit 0", zone));
      return;
    end

    // finals by the cycle they left
    for (int i = 0; i < 9; i++) begin
      expect_final(requests[i], STS_OK, "final due at the record");
      if (u_front.is_final(requests[i]))
        order.push_back(i);
    end
    order.sort() with (u_front.request_final_cycle[requests[item]]);
    text = "";
    last = record_cycle;
    foreach (order[k]) begin
      longint unsigned left;
      left = u_front.request_final_cycle[requests[order[k]]];
      text = {text, $sformatf(" %0d@+%0d", u_front.tag_of(requests[order[k]]), longint'(left) - longint'(record_cycle))};
      if (left > last)
        last = left;
    end
    note($sformatf("finals after the record in cycle %0d:%s", record_cycle, text));
    if (order.size() == 9 && last > record_cycle + FINAL_BOUND)
      fail($sformatf("last final %0d cycles after the record, more than one walk (%0d)", last - record_cycle,
                     FINAL_BOUND));

    descents = 0;
    foreach (order[k])
      if (u_front.tag_of(requests[order[(k + 1) % order.size()]]) < u_front.tag_of(requests[order[k]]))
        descents++;
    if (descents > 1)
      fail($sformatf("finals left in the order%s, not one rotation of tag order", text));
    status_release_cycle.delete(unit_key(zone, 0));
  endtask

  // R8: a burst striped over all 32 dies holds one loading unit per die. The next unit needs
  // a die whose program has started, and with ENTRY_LIMIT 32 also an entry, which only a
  // retire frees. We load one unit of such a burst and time the next unit's assignment from
  // that unit's program start.
  task automatic depth_case(input int limit, input int first_zone, output longint unsigned wait_cycles);
    int first;
    int next;
    int started;
    int assigned;
    longint unsigned program_start;
    longint unsigned start;
    reg_write(REG_ENTRY_LIMIT, limit);
    first = u_front.next_request;
    for (int i = 0; i < 32; i++)
      u_front.hold(u_front.append(first_zone + i % 16, 32));
    next = u_front.append(first_zone + 15, 32);
    u_front.hold(next);
    start = cycle;
    do begin
      step();
      assigned = 0;
      for (int r = first; r < first + 32; r++)
        assigned += u_front.is_assigned(r);
    end while (assigned < 32 && cycle < start + 4000);
    if (assigned < 32)
      fail($sformatf("ENTRY_LIMIT %0d: only %0d units of the striped burst assigned", limit, assigned));
    cycles(200);
    if (u_front.is_assigned(next))
      fail($sformatf("ENTRY_LIMIT %0d: a 33rd unit was assigned while every die had a unit loading", limit));
    started = programs_started;
    u_front.release_data(first);
    while (programs_started == started && cycle < start + 30000)
      step();
    if (programs_started == started)
      fail($sformatf("ENTRY_LIMIT %0d: the first unit of the burst never started its program", limit));
    program_start = cycle;
    while (!u_front.is_assigned(next) && cycle < program_start + 4 * program_cycles + 6000)
      step();
    if (!u_front.is_assigned(next))
      fail($sformatf("ENTRY_LIMIT %0d: the next unit was never assigned", limit));
    wait_cycles = cycle - program_start;
    core_reset_and_start();
  endtask

  // Lane 0 probes. After a core reset the allocator hands out dies in order from die 0, and
  // units whose data is held keep their dies loading, so the units under test land on known
  // dies of lane 0 (dies 0, 8, 16 and 24 are its positions 0 to 3).
  localparam int DIES_READY_CYCLES = 1000;

  // A unit of one held sector and 31 pads loads on die 0, and channel 0 is stalled once
  // pads flow. The zone's next unit then fails its program, and the abort finds one pad
  // started on the channel and another picked behind it. Only the started one may reach
  // the die. Pads are picked from the lowest busy buffer, so the one behind is in buffer 0.
  task automatic abort_with_pads_waiting(input int zone);
    int head;
    int tail;
    int pads;
    longint unsigned start;
    u_check.allow_rollback(zone);
    inject_program_fail[unit_key(zone, 1)] = 1;
    pads = u_channel0.pad_sectors;
    head = u_front.append(zone, 1);
    u_front.hold(head);
    void'(u_front.flush(zone));
    tail = u_front.append(zone, 32);
    start = cycle;
    while (u_channel0.pad_sectors < pads + 2 && cycle < start + 20000)
      step();
    u_channel0.stall_for(1000000);
    cycles(40);
    if (u_channel0.pad_sectors != pads + 2)
      fail($sformatf("%0d pads reached die 0 before its channel was stalled, expected 2", u_channel0.pad_sectors - pads));
    while (!u_front.is_final(tail) && cycle < start + 30000)
      step();
    expect_final(tail, STS_WRITE_FAIL, "unit behind a padded unit fails its program");
    cycles(200);

    pads = u_channel0.pad_sectors;
    u_front.release_data(head);
    u_channel0.stall_for(0);
    wait_settled(head, tail, 20000);
    expect_final(head, STS_WRITE_FAIL, "padded unit aborted while its channel was stalled");
    wait_quiet(20000);

    // the channel model looks idle between sectors, so give the lane time to send anything left
    cycles(1000);
    if (u_channel0.pad_sectors - pads != 1)
      fail($sformatf("%0d pads of the aborted unit reached die 0 after the abort, expected only the one already on the channel",
                     u_channel0.pad_sectors - pads));
  endtask

  // Die 24 programs unit A with its status held back while unit B loads behind it with a
  // CRC error, and die 16 has a CRC error of its own pending. B must fail at once, without
  // waiting for A, and must leave die 16's error standing.
  task automatic crc_error_on_busy_die(input int first_zone);
    int other_error;
    int programming;
    int failing;
    int dummies;
    int where;
    longint unsigned beats;
    dummies = 0;
    for (int d = 0; d < 32; d++)
      if (d == 16) begin
        other_error = u_front.append(first_zone + 13, 32);
        u_front.corrupt(other_error, 1);
        u_front.limit(other_error, 2);
      end else if (d == 24) begin
        status_release_cycle[unit_key(first_zone + 14, 0)] = HELD;
        programming = u_front.append(first_zone + 14, 32);
      end else begin
        u_front.hold(u_front.append(first_zone + dummies % 13, 32));
        dummies++;
      end
    failing = u_front.append(first_zone + 15, 32);
    u_front.hold(failing);
    u_front.corrupt(failing, 1);
    u_check.allow_rollback(first_zone + 13);
    u_check.allow_rollback(first_zone + 15);

    wait_program(first_zone + 14, 0, 20000, where);
    if (where != 3)
      fail($sformatf("unit A programs on channel %0d position %0d, not on die 24", where / 4, where % 4));
    if (!u_channel0.page_open[2] || u_channel0.page_zone[2] != first_zone + 13)
      fail("the unit with the first CRC error is not loading on die 16");
    wait_assigned(failing, 5000);

    // A's data came four times faster than the channel drains it and filled every buffer of
    // die 24, so with the channel stalled again all four must take B's sectors
    u_channel0.stall_for(100000);
    cycles(8);
    beats = u_front.beats_accepted;
    u_front.release_data(failing);
    cycles(800);
    if (u_front.beats_accepted - beats < 4 * 32)
      fail($sformatf("die 24 took %0d beats with its channel stalled, fewer than four sectors; a buffer was not returned",
                     u_front.beats_accepted - beats));
    u_channel0.stall_for(0);

    wait_settled(failing, failing, 20000);
    expect_final(failing, STS_WRITE_FAIL, "CRC error while the die programs its previous unit");
    if (find_program(first_zone + 14, 0) != where)
      fail("unit A's program ended before the CRC error behind it was reported");
    release_program(where, cycle);
    u_front.limit(other_error, 32);
    wait_settled(other_error, other_error, 30000);
    wait_settled(programming, programming, 10000);
    expect_final(other_error, STS_WRITE_FAIL, "CRC error on die 16");
    expect_final(programming, STS_OK, "unit A");
    if (programmed_anywhere(first_zone + 13, 0))
      fail("die 16 programmed its unit with a bad sector after die 24 reported its own CRC error");
  endtask

  // Lane 0 leaves reset while a unit waits for a die and every other die is loading. The
  // channel holds ready low for a while after each die reset, so die 0 is ready and has a
  // sector before the lane has sent the last die reset, and the sector must wait for it.
  task automatic die_resets_held_by_channel(input int first_zone);
    int first;
    int waiting;
    int where;
    at_quarter();
    rst_lane_n[0] = 1'b0;
    first = u_front.next_request;
    for (int i = 0; i < 28; i++)
      u_front.hold(u_front.append(first_zone + i % 15, 32));
    waiting = u_front.append(first_zone + 15, 32);
    for (int r = first; r < first + 28; r++)
      wait_assigned(r, 5000);
    cycles(200);
    if (u_front.is_assigned(waiting))
      fail("a unit was assigned while lane 0 was in reset and every other die was loading");

    u_channel0.stall_after_reset(150);
    at_quarter();
    rst_lane_n[0] = 1'b1;
    wait_program(first_zone + 15, 0, 30000, where);
    if (where != 0)
      fail($sformatf("the waiting unit programs on channel %0d position %0d, not on die 0", where / 4, where % 4));
    wait_settled(waiting, waiting, 20000);
    expect_final(waiting, STS_OK, "unit loaded while lane 0 still sent its die resets");
    u_channel0.stall_after_reset(0);
  endtask

  task automatic lane_probes();
    program_cycles = 200;
    watchdog = cycle + 120000;

    phase("abort of a padded unit with a pad started on a stalled channel");
    cycles(DIES_READY_CYCLES);
    abort_with_pads_waiting(60);
    core_reset_and_start();

    phase("CRC error on a die that programs, beside another die's pending CRC error");
    cycles(DIES_READY_CYCLES);
    crc_error_on_busy_die(60);
    core_reset_and_start();

    phase("die resets after a lane reset held back by the channel");
    cycles(DIES_READY_CYCLES);
    die_resets_held_by_channel(60);
  endtask

  function automatic bit units_passed(input int first_zone, input int unit);
    for (int z = first_zone; z < first_zone + 16; z++)
      if (!passed_anywhere(z, unit))
        return 0;
    return 1;
  endfunction

  // Every die holds a programming and a loading unit, so all 64 entries are in use. Each
  // zone takes every 16th unit, and the status of units 0 and 1 is held back until the
  // second 32 units are assigned. Units 1 are released first, so they pass and then wait
  // behind their zone's unit 0.
  task automatic full_scoreboard(input int first_zone);
    int first;
    int second;
    int assigned;
    int where [32];
    int on_die [32];
    longint unsigned start;
    phase("all 64 entries in use, a programming and a loading unit on every die");
    watchdog = cycle + 120000;
    program_cycles = 200;
    reg_write(REG_ENTRY_LIMIT, 64);
    u_check.clear_records();
    u_front.data_order = ORDER_INTERLEAVE;
    u_front.max_units = 32;
    u_front.min_window = 32;
    u_front.admit_gap = 0;

    // first unit on every die
    first = u_front.next_request;
    for (int i = 0; i < 32; i++) begin
      status_release_cycle[unit_key(first_zone + i % 16, i / 16)] = HELD;
      u_front.hold(u_front.append(first_zone + i % 16, 32));
    end
    for (int r = first; r < first + 32; r++)
      wait_assigned(r, 5000);
    for (int r = first; r < first + 32; r++)
      u_front.release_data(r);

    // second unit on every die, behind the held programs
    second = u_front.next_request;
    for (int i = 0; i < 32; i++)
      u_front.hold(u_front.append(first_zone + i % 16, 32));
    start = cycle;
    do begin
      step();
      assigned = 0;
      for (int r = second; r < second + 32; r++)
        assigned += u_front.is_assigned(r);
    end while (assigned < 32 && cycle < start + 50000);
    if (assigned < 32)
      fail($sformatf("full scoreboard: only %0d of the second 32 units assigned with ENTRY_LIMIT 64", assigned));

    // first 32 still programming
    for (int i = 0; i < 32; i++) begin
      where[i] = find_program(first_zone + i % 16, i / 16);
      if (where[i] < 0)
        fail($sformatf("full scoreboard: zone %0d unit %0d was not programming when the second 32 units were assigned",
                       first_zone + i % 16, i / 16));
      if (u_front.is_final(first + i))
        fail($sformatf("full scoreboard: request %0d had its final before the second 32 units were assigned", first + i));
    end
    if (u_check.record_cycle.size() != 0)
      fail($sformatf("full scoreboard: %0d retire records before the held programs passed", u_check.record_cycle.size()));

    // units 1 pass first
    for (int i = 16; i < 32; i++)
      if (where[i] >= 0)
        release_program(where[i], cycle);
    start = cycle;
    while (!units_passed(first_zone, 1) && cycle < start + 2000)
      step();
    if (!units_passed(first_zone, 1))
      fail("full scoreboard: the released programs of units 1 did not all pass");
    cycles(100);
    if (u_check.record_cycle.size() != 0)
      fail($sformatf("full scoreboard: %0d retire records while every zone's unit 0 still programmed",
                     u_check.record_cycle.size()));

    // units 0, then the second data
    for (int i = 0; i < 16; i++)
      if (where[i] >= 0)
        release_program(where[i], cycle);
    for (int r = second; r < second + 32; r++)
      u_front.release_data(r);
    wait_settled(first, second + 31, 60000);
    for (int r = first; r < second + 32; r++)
      expect_final(r, STS_OK, "full scoreboard");
    wait_quiet(5000);
    check_counters(1, 0);

    // A die holds at most two units, so 64 in flight must have used every die twice.
    if (u_check.record_cycle.size() != 64)
      fail($sformatf("full scoreboard: %0d retire records, expected 64", u_check.record_cycle.size()));
    on_die = '{default: 0};
    for (int i = 0; i < u_check.record_die.size(); i++)
      on_die[u_check.record_die[i]]++;
    for (int d = 0; d < 32; d++)
      if (on_die[d] != 2)
        fail($sformatf("full scoreboard: %0d retire records name die %0d, expected 2", on_die[d], d));
  endtask

  task automatic test_depth();
    longint unsigned wait_small;
    longint unsigned wait_full;
    watchdog = 100000;
    program_cycles = 2048;
    startup();
    u_front.data_order = ORDER_OFFSET;
    depth_case(64, 0, wait_full);
    depth_case(32, 20, wait_small);
    $display("FIGURE depth64_next_unit_wait_cycles %0d", wait_full);
    $display("FIGURE depth32_next_unit_wait_cycles %0d", wait_small);
    if (wait_full > 200)
      fail($sformatf("ENTRY_LIMIT 64: the unit after a striped burst waited %0d cycles after a program started",
                     wait_full));
    if (wait_small < 4 * program_cycles)
      fail($sformatf("ENTRY_LIMIT 32: the unit after a striped burst waited only %0d cycles, less than a program",
                     wait_small));
    lane_probes();
    core_reset_and_start();
    full_scoreboard(100);
  endtask

  // all dividers in phase with the channel controllers and the AXI4-Lite master
  // one unit on each of eight consecutive dies, so on every channel
  task automatic spread_traffic(input int first_zone);
    int first;
    first = u_front.next_request;
    for (int i = 0; i < 8; i++)
      void'(u_front.append(first_zone + i, 32));
    wait_settled(first, first + 7, 30000);
    for (int r = first; r < first + 8; r++)
      expect_final(r, STS_OK, "traffic over all channels");
  endtask

  task automatic test_align();
    int early;
    watchdog = 200000;
    program_cycles = 200;
    check_start_up_hold = 1;
    u_front.data_order = ORDER_INTERLEAVE;

    phase("traffic before the align pulse is not taken");
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_lane_n = 8'h00;
    cycles(40);
    at_quarter();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_lane_n = 8'hFF;
    early = u_front.append(1, 32);
    u_front.push_beat(9, 0, 128'h0E41);
    u_axil.present_write(REG_IDLE_LIMIT, 32'h1234);
    u_axil.present_read(REG_ID);
    // Hold the pulse back past the end of the zone table fill, so that only the align
    // load can be what lets ingest start.
    cycles(320);
    if (u_check.serial_count != 0 || u_front.beats_accepted != 0)
      fail("ingest took a transfer before the align pulse");
    pulse_align();

    // The register access stays on the port until just before the engine may run, which
    // the monitor holds against every ready output.
    while (cycle + 2 < run_edge())
      step();
    if (u_check.serial_count != 0 || u_front.beats_accepted != 0)
      fail("ingest took a transfer before start-up ended");
    u_axil.withdraw();
    wait_running(2000);
    wait_settled(early, early, 20000);
    expect_final(early, STS_OK, "append presented before the align pulse");
    reg_expect(REG_IDLE_LIMIT, 32'h10000, "write presented before the align pulse");

    spread_traffic(10);

    phase("a second align pulse is ignored, here one core cycle off the lane phase");
    fork
      spread_traffic(20);
      begin
        cycles(3000);
        while (u_channel0.phase != 0)
          step();
        step();
        div_align = 1'b1;
        step();
        div_align = 1'b0;
      end
    join

    phase("a core reset and an align pulse at each lane phase");
    for (int shift = 1; shift < 4; shift++) begin
      at_quarter();
      rst_core_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge clk_core);
      #(period_ns / 4.0);
      rst_core_n = 1'b1;
      cycles(10 + shift);
      pulse_align();
      wait_running(2000);
      spread_traffic(20 + 10 * shift);
    end

    for (int k = 0; k < 8; k++)
      if (edges_seen(k) < 100)
        fail($sformatf("channel %0d outputs changed only %0d times; the phase check saw too little", k, edges_seen(k)));
    for (int k = 0; k < 8; k++)
      $display("channel %0d: %0d output changes, all on its own clock's rising edge", k, edges_seen(k));
    check_counters(1, 0);
  endtask

  // zones, registers and counters
  task automatic test_zones();
    logic [31:0] value;
    bit refused;
    int first;
    watchdog = 300000;
    program_cycles = 200;
    startup();
    u_front.data_order = ORDER_INTERLEAVE;
    u_front.min_window = 32;

    phase("registers after reset");
    reg_expect(REG_ID, 32'h5A41_4501, "ID");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL reset");
    reg_expect(REG_IDLE_LIMIT, 32'h10000, "IDLE_LIMIT reset");
    reg_expect(REG_ENTRY_LIMIT, 32'd64, "ENTRY_LIMIT reset");
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h after start-up, running bit low", value));
    reg_expect(REG_ZONE_ARG, 0, "ZONE_ARG reset");
    reg_expect(REG_ZONE_CMD, 0, "ZONE_CMD reset");
    reg_expect(REG_ZONE_DATA_LO, 0, "ZONE_DATA_LO reset");
    reg_expect(REG_ZONE_DATA_HI, 0, "ZONE_DATA_HI reset");
    for (int a = 12'h030; a <= 12'h040; a += 4)
      reg_expect(a, 0, "counter reset");

    phase("writable fields and byte strobes");
    reg_write(REG_IDLE_LIMIT, 32'hFFFF_FFFF);
    reg_expect(REG_IDLE_LIMIT, 32'h00FF_FFFF, "IDLE_LIMIT field");
    reg_write_strobe(REG_IDLE_LIMIT, 32'h0012_3400, 4'b0010);
    reg_expect(REG_IDLE_LIMIT, 32'h00FF_34FF, "IDLE_LIMIT byte 1");
    reg_write(REG_IDLE_LIMIT, 32'h10000);
    reg_write(REG_ZONE_ARG, 32'hFFFF_FFFF);
    reg_expect(REG_ZONE_ARG, 32'h000F_FFFF, "ZONE_ARG field");
    reg_write_strobe(REG_ZONE_ARG, 32'h0000_00AB, 4'b0001);
    reg_expect(REG_ZONE_ARG, 32'h000F_FFAB, "ZONE_ARG byte 0");
    reg_write(REG_ENTRY_LIMIT, 32'hFFFF_FF30);
    reg_expect(REG_ENTRY_LIMIT, 32'h30, "ENTRY_LIMIT field");
    reg_write(REG_ENTRY_LIMIT, 64);
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 0, "CONTROL field");
    reg_write(REG_CONTROL, 1);
    reg_write(REG_ID, 0);
    reg_expect(REG_ID, 32'h5A41_4501, "ID after a write");
    reg_write(12'h044, 32'hFFFF_FFFF);
    reg_expect(12'h044, 0, "unused address");
    reg_expect(12'hFFC, 0, "unused address");
    reg_write(REG_CNT_APPENDS, 32'h55);
    reg_expect(REG_CNT_APPENDS, 0, "counter after a write");

    phase("capacity, boundary and full");
    zone_op(ZONE_SET_CAPACITY, 30, 96, refused);
    if (refused)
      fail("SET_CAPACITY of an empty zone refused");
    u_check.zone_command(30, ZONE_SET_CAPACITY, 96);
    u_check.apply_zone_command(30);
    check_zone(30);
    first = u_front.next_request;
    void'(u_front.append(30, 64));
    void'(u_front.append(30, 40));
    void'(u_front.append(30, 32));
    void'(u_front.append(30, 1));
    wait_settled(first, first + 3, 30000);
    expect_final(first, STS_OK, "capacity 96, first append");
    if (u_front.assigned_status(first + 1) != STS_BOUNDARY)
      fail($sformatf("append past the capacity got status %0d", u_front.assigned_status(first + 1)));
    expect_final(first + 2, STS_OK, "append that fills the zone");
    if (u_front.assigned_status(first + 3) != STS_ZONE_STATE)
      fail($sformatf("append to a full zone got status %0d", u_front.assigned_status(first + 3)));
    check_zone(30);

    phase("refused zone commands");
    first = u_front.append(31, 8);
    wait_assigned(first, 5000);
    zone_op(ZONE_SET_CAPACITY, 31, 64, refused);
    if (!refused)
      fail("SET_CAPACITY of an open zone was not refused");
    zone_op(ZONE_SET_CAPACITY, 32, 50, refused);
    if (!refused)
      fail("SET_CAPACITY to a value that is not a multiple of 32 was not refused");
    zone_op(ZONE_SET_STATE, 32, ZS_OPEN, refused);
    if (!refused)
      fail("SET_STATE to OPEN was not refused");
    zone_op(ZONE_SET_STATE, 32, ZS_EMPTY, refused);
    if (!refused)
      fail("SET_STATE to EMPTY was not refused");
    check_zone(32);

    phase("read-only and offline zones");
    zone_op(ZONE_SET_STATE, 33, ZS_READONLY, refused);
    zone_op(ZONE_SET_STATE, 34, ZS_OFFLINE, refused);
    u_check.zone_command(33, ZONE_SET_STATE, ZS_READONLY);
    u_check.apply_zone_command(33);
    u_check.zone_command(34, ZONE_SET_STATE, ZS_OFFLINE);
    u_check.apply_zone_command(34);
    first = u_front.next_request;
    void'(u_front.append(33, 4));
    void'(u_front.append(34, 4));
    wait_settled(first, first + 1, 5000);
    if (u_front.assigned_status(first) != STS_ZONE_STATE || u_front.assigned_status(first + 1) != STS_ZONE_STATE)
      fail("append to a read-only or offline zone was accepted");
    check_zone(33);
    check_zone(34);

    phase("RESET with units in flight is refused");
    first = u_front.append(35, 64);
    u_front.hold(first);
    wait_assigned(first, 5000);
    zone_op(ZONE_RESET, 35, 0, refused);
    if (!refused)
      fail("RESET of a zone with units in flight was not refused");
    u_front.release_data(first);
    wait_settled(first, first, 20000);
    check_zone(35);

    phase("ingest FINISH and AXI4-Lite FINISH");
    first = u_front.append(37, 10);
    void'(u_front.finish(37));
    wait_settled(first, first + 1, 20000);
    expect_final(first + 1, STS_OK, "ingest finish");
    first = u_front.append(38, 10);
    wait_sent(first, 10, 5000);
    zone_op(ZONE_FINISH, 38, 0, refused);
    if (refused)
      fail("FINISH of an open zone refused");
    u_check.zone_command(38, ZONE_FINISH, 0);
    wait_settled(first, first, 20000);
    expect_final(first, STS_OK, "append closed by a FINISH zone command");
    if (u_check.zone_command_pending[38])
      u_check.apply_zone_command(38);
    check_zone(37);
    check_zone(38);

    phase("zone commands against a stream of appends to the same zone; the order is free");
    first = u_front.next_request;
    for (int i = 0; i < 12; i++)
      void'(u_front.append(39, 8));
    cycles(40);
    u_check.zone_command(39, ZONE_FINISH, 0);
    zone_op(ZONE_FINISH, 39, 0, refused);
    first = u_front.next_request;
    for (int i = 0; i < 6; i++)
      void'(u_front.append(41, 32));
    cycles(60);
    u_check.zone_command(41, ZONE_SET_STATE, ZS_READONLY);
    zone_op(ZONE_SET_STATE, 41, ZS_READONLY, refused);
    cycles(2000);
    close_zones(40000);
    for (int z = 39; z <= 41; z += 2)
      if (u_check.zone_command_pending[z])
        u_check.apply_zone_command(z);
    check_zone(39);
    check_zone(41);

    close_zones(40000);
    check_counters(1, 0);

    phase("RESET of zones still in their open-zone slots, one OFFLINE and one idle");
    first = u_front.next_request;
    void'(u_front.append(42, 64));
    void'(u_front.append(43, 32));
    wait_settled(first, first + 1, 30000);
    wait_quiet(20000);
    zone_op(ZONE_SET_STATE, 42, ZS_OFFLINE, refused);
    u_check.zone_command(42, ZONE_SET_STATE, ZS_OFFLINE);
    u_check.apply_zone_command(42);
    zone_op(ZONE_RESET, 42, 0, refused);
    if (!refused)
      fail("RESET of an OFFLINE zone was not refused");
    check_zone(42);
    zone_op(ZONE_RESET, 43, 0, refused);
    if (refused)
      fail("RESET of an idle zone in its open-zone slot was refused");
    u_check.zone_command(43, ZONE_RESET, 0);
    u_check.apply_zone_command(43);
    check_zone(43);
    first = u_front.append(43, 32);
    wait_settled(first, first, 20000);
    expect_final(first, STS_OK, "append after RESET in the slot");
    if (u_front.offset(first) != 0)
      fail($sformatf("append after RESET in the slot at offset %0d", u_front.offset(first)));
    check_zone(42);

    phase("RESET of a zone that has left its open-zone slot; sixteen newer zones push it out");
    first = u_front.next_request;
    for (int z = 200; z < 217; z++)
      void'(u_front.append(z, 1));
    for (int r = first; r < first + 17; r++)
      wait_assigned(r, 20000);
    zone_op(ZONE_RESET, 30, 0, refused);
    if (refused)
      fail("RESET of a full, retired zone outside the open-zone slots was refused");
    u_check.zone_command(30, ZONE_RESET, 0);
    u_check.apply_zone_command(30);
    check_zone(30);
    first = u_front.append(30, 32);
    wait_settled(first, first, 20000);
    expect_final(first, STS_OK, "append after RESET");
    if (u_front.offset(first) != 0)
      fail($sformatf("append after RESET at offset %0d", u_front.offset(first)));
    zone_op(ZONE_RESET, 36, 0, refused);
    if (refused)
      fail("RESET of an empty zone refused");
  endtask

  // ENTRY_LIMIT below the floor
  task automatic limit_setup(input int control, input int idle_limit, input int limit);
    reg_write(REG_CONTROL, control);
    reg_write(REG_IDLE_LIMIT, idle_limit);
    reg_write(REG_ENTRY_LIMIT, limit);
    u_check.set_idle(control[0], idle_limit);
    reg_expect(REG_ENTRY_LIMIT, limit, "ENTRY_LIMIT as written");
  endtask

  // An append that is not assigned in time leaves the command port stalled, so the case is
  // failed and ended with a core reset.
  task automatic expect_assigned(input int request, input int limit, input string what, output bit assigned);
    longint unsigned start;
    start = cycle;
    while (!u_front.is_assigned(request) && cycle < start + limit)
      step();
    assigned = u_front.is_assigned(request);
    if (!assigned) begin
      fail($sformatf("%s: no CPL_ASSIGNED within %0d cycles", what, limit));
      core_reset_and_start();
    end
  endtask

  task automatic wide_append_case(input int limit, input int zone, input int sectors);
    int request;
    bit assigned;
    string what;
    what = $sformatf("ENTRY_LIMIT %0d, %0d sectors to an empty zone", limit, sectors);
    phase(what);
    limit_setup(0, 32'h10000, limit);
    request = u_front.append_with_tag(zone, sectors, 0);
    expect_assigned(request, 2000, what, assigned);
    if (!assigned)
      return;
    if (u_front.assigned_status(request) != STS_OK || u_front.offset(request) != 0)
      fail($sformatf("%s: status %0d offset %0d", what, u_front.assigned_status(request), u_front.offset(request)));
    if (sectors % 32 != 0)
      void'(u_front.flush(zone));
    wait_quiet(30000);
    expect_final(request, STS_OK, what);
    check_counters(1, 0);
    core_reset_and_start();
  endtask

  task automatic test_limits();
    int first;
    int request;
    bit assigned;
    string what;
    watchdog = cycle + 400000;
    program_cycles = 200;
    startup();
    u_front.data_order = ORDER_INTERLEAVE;
    u_front.min_window = 32;

    wide_append_case(4, 150, 150);
    wide_append_case(1, 151, 38);
    wide_append_case(7, 152, 256);

    what = "ENTRY_LIMIT 2, two partial units and an append to a third zone";
    phase(what);
    limit_setup(1, 300, 2);
    first = u_front.append_with_tag(210, 16, 1);
    void'(u_front.append_with_tag(211, 16, 2));
    wait_sent(first + 1, 16, 5000);
    request = u_front.append(220, 16);
    expect_assigned(request, 2000, what, assigned);
    if (assigned) begin
      if (u_front.assigned_status(request) != STS_OK || u_front.offset(request) != 0)
        fail($sformatf("%s: status %0d offset %0d", what, u_front.assigned_status(request), u_front.offset(request)));
      wait_settled(first, request, 30000);
      for (int r = first; r <= request; r++)
        expect_final(r, STS_OK, what);
      wait_quiet(20000);
      check_counters(1, 0);
      core_reset_and_start();
    end

    for (int limit = 17; limit <= 23; limit++) begin
      what = $sformatf("ENTRY_LIMIT %0d, 16 partial units and 256 sectors to one of their zones", limit);
      phase(what);
      limit_setup(0, 32'h10000, limit);
      first = u_front.next_request;
      for (int z = 0; z < 16; z++)
        void'(u_front.append(160 + z, 16));
      for (int r = first; r < first + 16; r++)
        wait_assigned(r, 5000);
      for (int r = first; r < first + 16; r++)
        wait_sent(r, 16, 20000);
      request = u_front.append(165, 256);
      expect_assigned(request, 2000, what, assigned);
      if (!assigned)
        continue;
      if (u_front.assigned_status(request) != STS_OK || u_front.offset(request) != 16)
        fail($sformatf("%s: status %0d offset %0d", what, u_front.assigned_status(request), u_front.offset(request)));
      for (int z = 0; z < 16; z++)
        void'(u_front.flush(160 + z));
      wait_quiet(60000);
      for (int r = first; r <= request; r++)
        expect_final(r, STS_OK, what);
      check_counters(1, 0);
      core_reset_and_start();
    end
  endtask

  // SET_STATE on a zone whose partial unit holds an accepted append
  task automatic locked_with_partial(input int zone, input int state);
    int request;
    int flush;
    bit refused;
    string what;
    what = $sformatf("SET_STATE %0d on zone %0d with a partial unit, idle pads off", state, zone);
    phase(what);
    request = u_front.append(zone, 10);
    wait_assigned(request, 5000);
    wait_sent(request, 10, 5000);
    zone_op(ZONE_SET_STATE, zone, state, refused);
    if (!refused) begin
      fail($sformatf("%s: not refused", what));
      u_check.zone_command(zone, ZONE_SET_STATE, state);
      u_check.apply_zone_command(zone);
    end
    flush = u_front.flush(zone);
    wait_settled(request, flush, 20000);
    if (!u_front.is_final(request)) begin
      core_reset_and_start();
      limit_setup(0, 3000, 64);
      return;
    end
    expect_final(request, STS_OK, what);
    expect_final(flush, STS_OK, what);
    zone_op(ZONE_SET_STATE, zone, state, refused);
    if (refused)
      fail($sformatf("%s: refused again once the unit was padded", what));
    u_check.zone_command(zone, ZONE_SET_STATE, state);
    u_check.apply_zone_command(zone);
    wait_quiet(20000);
    check_zone(zone);
    check_counters(1, 0);
  endtask

  task automatic test_states();
    int request;
    int pads;
    bit refused;
    string what;
    watchdog = cycle + 200000;
    program_cycles = 200;
    startup();
    u_front.data_order = ORDER_INTERLEAVE;
    u_front.min_window = 32;

    limit_setup(0, 3000, 64);
    locked_with_partial(90, ZS_READONLY);
    locked_with_partial(91, ZS_OFFLINE);

    what = "SET_STATE READONLY with a partial unit, idle pads on";
    phase(what);
    limit_setup(1, 3000, 64);
    request = u_front.append(92, 10);
    wait_assigned(request, 5000);
    wait_sent(request, 10, 5000);
    zone_op(ZONE_SET_STATE, 92, ZS_READONLY, refused);
    if (!refused) begin
      fail($sformatf("%s: not refused", what));
      u_check.zone_command(92, ZONE_SET_STATE, ZS_READONLY);
      u_check.apply_zone_command(92);
    end
    wait_settled(request, request, 20000);
    expect_final(request, STS_OK, what);
    zone_op(ZONE_SET_STATE, 92, ZS_READONLY, refused);
    if (refused)
      fail($sformatf("%s: refused again once the idle pad had run", what));
    u_check.zone_command(92, ZONE_SET_STATE, ZS_READONLY);
    u_check.apply_zone_command(92);
    pads = channel_pads();
    cycles(8000);
    if (channel_pads() != pads)
      fail($sformatf("%s: %0d pad sectors after the zone became READONLY", what, channel_pads() - pads));
    wait_quiet(20000);
    check_zone(92);
    check_counters(1, 0);
  endtask

  // R6: one unit's data alone against one lane's rate
  task automatic test_single();
    real total;
    real stream_rate;
    longint unsigned first_beat;
    longint unsigned last_beat;
    watchdog = 200000;
    program_cycles = 200;
    startup();
    u_front.data_order = ORDER_OFFSET;
    total = 0.0;
    for (int i = 0; i < 4; i++) begin
      int request;
      longint unsigned beats;
      request = u_front.append(50, 32);
      u_front.hold(request);
      wait_assigned(request, 5000);
      while (!channels_idle())
        step();
      cycles(100);
      beats = u_front.beats_accepted;
      u_front.release_data(request);
      while (u_front.beats_accepted == beats)
        step();
      first_beat = cycle;
      wait_quiet(20000);
      last_beat = last_data_cycle();
      total += 100.0 * 1024.0 / (real'(last_beat - first_beat) / 4.0);
    end
    $display("FIGURE single_unit_lane_pct %0.2f", total / 4.0);
    if (total / 4.0 < 90.0)
      fail($sformatf("one unit's data reaches %0.2f%% of one lane's rate", total / 4.0));

    phase("a 64 KiB append in offset order, for reference");
    begin
      int request;
      longint unsigned beats;
      request = u_front.append(51, 128);
      u_front.hold(request);
      wait_assigned(request, 5000);
      beats = u_front.beats_accepted;
      first_beat = cycle;
      u_front.release_data(request);
      wait_sent(request, 128, 40000);
      stream_rate = 100.0 * real'(u_front.beats_accepted - beats) / real'(cycle - first_beat);
      $display("FIGURE offset_order_ingest_pct %0.2f", stream_rate);
      if (stream_rate < 25.0)
        fail($sformatf("a 64 KiB append in offset order runs at %0.2f%%, below one lane's rate", stream_rate));
    end
    wait_quiet(40000);
    check_counters(1, 0);
  endtask

  // resets alone, together, at their minimum lengths, and against transfers between clocks
  bit access_write_done = 0;
  bit access_read_done = 0;
  logic [31:0] access_read_value = '0;

  task automatic access_after_release(input bit core, input bit cfg, input logic [7:0] lanes);
    if (core || cfg)
      fork
        u_axil.write(REG_ZONE_ARG, 32'h000A_5A5A, 4'hF, access_write_done, 1);
        u_axil.read(REG_ID, access_read_value, access_read_done, 1);
      join_none
    for (int k = 0; k < 8; k++)
      if (lanes[k] || core) begin
        inject_status(k, 0, CHS_PASS);
        inject_status(k, 1, CHS_FAIL);
      end
  endtask

  task automatic apply_resets(input bit core, input bit cfg, input logic [7:0] lanes, input bit access);
    int access_request;
    access_request = 0;
    access_write_done = 0;
    access_read_done = 0;
    at_quarter();
    if (core)
      rst_core_n = 1'b0;
    if (cfg)
      rst_cfg_n = 1'b0;
    rst_lane_n = rst_lane_n & ~lanes;
    if (cfg || core)
      u_check.counters_reset();
    if (lanes != 0)
      u_check.allow_rollback_all();
    for (int n = 1; n <= LANE_RESET_CYCLES; n++) begin
      bit released;
      @(posedge clk_core);
      if (core && n == CORE_RESET_CYCLES - 1 && access) begin
        access_request = u_front.append(121, 32);
        u_front.push_beat(44, 0, 128'hACCE55);
      end
      #(period_ns / 4.0);
      released = 0;
      if (core && n == CORE_RESET_CYCLES) begin
        rst_core_n = 1'b1;
        released = 1;
      end
      if (cfg && n == CFG_RESET_CYCLES) begin
        rst_cfg_n = 1'b1;
        released = 1;
      end
      if (lanes != 0 && n == LANE_RESET_CYCLES) begin
        rst_lane_n = rst_lane_n | lanes;
        released = 1;
      end
      if (released && access) begin
        step();
        access_after_release(core && n == CORE_RESET_CYCLES, cfg && n == CFG_RESET_CYCLES,
                             n == LANE_RESET_CYCLES ? lanes : 8'h00);
      end
    end
    if (core) begin
      cycles(8 + random_below(4));
      pulse_align();
      wait_running(3000);
      u_check.set_idle(1, 32'h10000);
    end
    if (access && (core || cfg)) begin
      longint unsigned start;
      start = cycle;
      while (!(access_write_done && access_read_done) && cycle < start + 3000)
        step();
      if (!access_write_done || !access_read_done)
        fail("AXI4-Lite access in the first cycle after a reset did not complete");
      else if (access_read_value != 32'h5A41_4501)
        fail($sformatf("ID read in the first cycle after a reset gave 0x%08h", access_read_value));
    end
    if (access && core) begin
      wait_settled(access_request, access_request, 20000);
      if (u_front.assigned_status(access_request) != STS_OK || u_front.offset(access_request) != 0)
        fail("append presented in the first cycle after the core reset was not assigned at offset 0");
    end
  endtask

  // The lane samples a status at the lane edge after the tick that drives it; offsets are
  // counted from that edge.
  task automatic lane_status_round(input int first_zone, input int offsets [8], input bit long_program);
    int requests [8];
    int where [8];
    int lane_of [8];
    longint reset_at [8];
    longint unsigned sampled;
    bit used [8];
    int fresh;
    for (int i = 0; i < 8; i++) begin
      status_release_cycle[unit_key(first_zone + i, 0)] = HELD;
      requests[i] = u_front.append(first_zone + i, 32);
    end
    for (int i = 0; i < 8; i++)
      wait_program(first_zone + i, 0, 30000, where[i]);
    used = '{0, 0, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 8; i++) begin
      lane_of[i] = where[i] / 4;
      if (used[lane_of[i]])
        lane_of[i] = -1;
      else
        used[lane_of[i]] = 1;
    end
    cycles(40);
    while (u_channel0.phase != 0)
      step();
    sampled = cycle + 100 + 4;
    for (int i = 0; i < 8; i++) begin
      if (long_program) begin
        reset_at[i] = longint'(sampled);
        release_program(where[i], sampled + 12 + 40 * i);
      end else begin
        reset_at[i] = longint'(sampled) + longint'(offsets[i]);
        release_program(where[i], sampled - 4);
      end
    end
    u_check.allow_rollback_all();
    while (cycle < sampled + 60) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
      for (int i = 0; i < 8; i++)
        if (lane_of[i] >= 0) begin
          if (longint'(cycle) == reset_at[i])
            rst_lane_n[lane_of[i]] = 1'b0;
          if (longint'(cycle) == reset_at[i] + LANE_RESET_CYCLES)
            rst_lane_n[lane_of[i]] = 1'b1;
        end
    end
    fresh = u_front.next_request;
    for (int i = 0; i < 2; i++)
      void'(u_front.append(first_zone + 8 + i, 32));
    wait_settled(requests[0], fresh + 1, 60000);
    for (int i = 0; i < 8; i++)
      if (lane_of[i] >= 0 && (long_program || offsets[i] <= -8))
        expect_final(requests[i], STS_WRITE_FAIL, $sformatf("unit whose status came after its lane reset (slot %0d)", i));
    for (int r = fresh; r < fresh + 2; r++)
      expect_final(r, STS_OK, "append after lane resets");
  endtask

  task automatic test_resets();
    bit done;
    watchdog = 400000;
    program_cycles = 250;
    startup();
    u_front.data_order = ORDER_INTERLEAVE;
    u_front.min_window = 32;
    u_check.allow_rollback_all();
    reg_write(REG_IDLE_LIMIT, 1500);
    u_check.set_idle(1, 1500);

    phase("each reset alone in mid-traffic, with an access on every port in the first cycle after it");
    random_units(6, 0, 16);
    cycles(3000);
    apply_resets(0, 0, 8'b0000_1000, 1);
    cycles(2000);

    random_units(4, 0, 16);
    cycles(1500);
    fork
      u_axil.write(REG_ZONE_ARG, 32'h77, 4'hF, done);
    join_none
    cycles(3);
    apply_resets(0, 1, 8'h00, 1);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after a configuration reset");
    reg_expect(REG_IDLE_LIMIT, 32'h10000, "IDLE_LIMIT after a configuration reset");
    reg_expect(REG_ENTRY_LIMIT, 32'd64, "ENTRY_LIMIT after a configuration reset");
    reg_expect(REG_ZONE_ARG, 32'h000A_5A5A, "ZONE_ARG written in the first cycle after a configuration reset");
    close_zones(40000);
    begin
      int lone;
      longint unsigned written;
      longint unsigned pad_start;
      first_pad_of_zone.delete(122);
      lone = u_front.append(122, 1);
      wait_settled(lone, lone, 20000);
      expect_final(lone, STS_OK, "lone sector after a configuration reset");
      written = sector_complete_cycle[lba_key(122, 0)];
      pad_start = first_pad_of_zone.exists(122) ? first_pad_of_zone[122] : 0;
      if (pad_start < written + 1500 || pad_start > written + 2100)
        fail($sformatf("idle pad %0d cycles after the last sector; the engine should keep IDLE_LIMIT 1500 through a configuration reset",
                       longint'(pad_start) - longint'(written)));
    end

    random_units(4, 0, 16);
    cycles(2000);
    apply_resets(1, 0, 8'h00, 1);
    u_check.allow_rollback_all();
    cycles(1000);

    phase("minimum lengths from a random start, alone and together, at each lane phase");
    for (int round = 0; round < 8; round++) begin
      int kind;
      random_units(2, 16, 16);
      cycles(200 + random_below(1500));
      while (u_channel0.phase != round % 4)
        step();
      kind = round % 4;
      case (kind)
        0: apply_resets(1, 0, 8'h00, 0);
        1: apply_resets(0, 1, 8'h00, 0);
        2: apply_resets(0, 0, 8'(1 << random_below(8)), 0);
        default: apply_resets(1, 1, 8'hFF, 0);
      endcase
      u_check.allow_rollback_all();
    end
    close_zones(60000);

    phase("R4: lane resets around the cycle in which a status reaches each lane");
    lane_status_round(130, '{-8, -6, -4, -3, -2, -1, 0, 1}, 0);
    lane_status_round(150, '{2, 3, 4, 5, 6, 8, 10, 12}, 0);

    phase("S2: a program that outlives its lane reset");
    lane_status_round(170, '{0, 0, 0, 0, 0, 0, 0, 0}, 1);

    phase("configuration reset at each cycle of a register write");
    for (int offset = 0; offset < 6; offset++) begin
      reg_write(REG_IDLE_LIMIT, 1500);
      fork
        u_axil.write(REG_IDLE_LIMIT, 32'h2000 + offset, 4'hF, done, 1);
      join_none
      cycles(offset);
      apply_resets(0, 1, 8'h00, 0);
      cycles(20);
      reg_expect(REG_IDLE_LIMIT, 32'h10000, "IDLE_LIMIT after a configuration reset during its write");
      reg_write(REG_IDLE_LIMIT, 1500);
      reg_expect(REG_IDLE_LIMIT, 1500, "IDLE_LIMIT written after a configuration reset");
    end

    // The synchronizers take rst_lane_n at the next core edge wherever it falls in the
    // cycle. Each lane in turn is reset at its own offset, released at another, in traffic.
    phase("S3: lane resets that fall and rise at eight offsets within a core cycle, in mid-traffic");
    for (int offset = 0; offset < 8; offset++) begin
      random_units(2, 16, 16);
      cycles(300 + random_below(600));
      @(posedge clk_core);
      #(period_ns * offset / 8.0);
      rst_lane_n[offset] = 1'b0;
      repeat (LANE_RESET_CYCLES) @(posedge clk_core);
      #(period_ns * (7 - offset) / 8.0);
      rst_lane_n[offset] = 1'b1;
    end
    close_zones(60000);

    stale_die_status(200);
    close_zones(60000);
  endtask

  // S2: a die that goes on programming across a reset. Its status is held back and the
  // channel model reports it when the lane's die reset arrives, ahead of the reset's answer,
  // as a controller that ignores the interface's rule would. The next unit on that die must
  // then wait for its own status.
  task automatic stale_die_status(input int first_zone);
    int stale;
    int quiet;
    int held_first;
    int next [2];
    int where;
    int where_quiet;
    int reported;
    core_reset_and_start();
    u_check.allow_rollback_all();
    cycles(1000);
    u_channel0.stale_status_at_die_reset = 1;

    phase("S2: unit on die 0 programs through a lane reset, its pass reported between die reset and answer");
    reported = u_channel0.stale_statuses;
    status_release_cycle[unit_key(first_zone, 0)] = HELD;
    stale = u_front.append(first_zone, 32);
    wait_program(first_zone, 0, 20000, where);
    if (where != 0)
      fail($sformatf("S2: the first unit programs on channel %0d position %0d, not on die 0", where / 4, where % 4));
    at_quarter();
    rst_lane_n[0] = 1'b0;

    // every other lane's dies take a held unit, so the next unit can only go to lane 0
    held_first = u_front.next_request;
    for (int i = 0; i < 28; i++)
      u_front.hold(u_front.append(first_zone + 1 + i % 14, 32));
    status_release_cycle[unit_key(first_zone + 15, 0)] = HELD;
    next[0] = u_front.append(first_zone + 15, 32);
    for (int r = held_first; r < held_first + 28; r++)
      wait_assigned(r, 5000);
    at_quarter();
    rst_lane_n[0] = 1'b1;
    wait_program(first_zone + 15, 0, 30000, where);
    if (where != 0)
      fail($sformatf("S2: the unit after the lane reset programs on channel %0d position %0d, not on die 0",
                     where / 4, where % 4));
    if (u_channel0.stale_statuses != reported + 1)
      fail("S2: the channel model did not report the program that the die reset cut off");
    cycles(600);
    expect_final(stale, STS_WRITE_FAIL, "S2 unit whose die outlived the lane reset");
    if (u_front.is_final(next[0]))
      fail("S2: the unit after the lane reset completed before its own program status");
    release_program(where, cycle);
    wait_settled(next[0], next[0], 20000);
    expect_final(next[0], STS_OK, "S2 unit on die 0 after the lane reset");

    // The core reset drops the held units. Die 1's pass now comes in the lanes' quiet time.
    phase("S2: units on dies 0 and 1 program through a core reset, passes in the quiet time and at the die reset");
    core_reset_and_start();
    u_check.allow_rollback_all();
    cycles(1000);
    reported = u_channel0.stale_statuses;
    status_release_cycle[unit_key(first_zone + 20, 0)] = HELD;
    status_release_cycle[unit_key(first_zone + 21, 0)] = HELD;
    stale = u_front.append(first_zone + 20, 32);
    quiet = u_front.append(first_zone + 21, 32);
    wait_program(first_zone + 20, 0, 20000, where);
    wait_program(first_zone + 21, 0, 20000, where_quiet);
    if (where != 0 || where_quiet != 4)
      fail($sformatf("S2: units program on channel %0d position %0d and channel %0d position %0d, not on dies 0 and 1",
                     where / 4, where % 4, where_quiet / 4, where_quiet % 4));
    at_quarter();
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    cycles(8);
    pulse_align();
    release_program(where_quiet, align_edge + FIRST_TRANSFER_CYCLES - 100);
    wait_running(3000);
    u_check.set_idle(1, 32'h10000);
    u_check.allow_rollback_all();
    cycles(1000);
    if (u_channel0.stale_statuses != reported + 1)
      fail("S2: the channel model did not report the program on die 0 that the die reset cut off");
    if (!flash_unit_state.exists(die_unit_key(1, first_zone + 21, 0)) ||
        flash_unit_state[die_unit_key(1, first_zone + 21, 0)] != UNIT_PASSED)
      fail("S2: die 1 did not report its pass in the quiet time after the core reset");

    for (int i = 0; i < 2; i++) begin
      status_release_cycle[unit_key(first_zone + 22 + i, 0)] = HELD;
      next[i] = u_front.append(first_zone + 22 + i, 32);
    end
    wait_program(first_zone + 22, 0, 20000, where);
    wait_program(first_zone + 23, 0, 20000, where_quiet);
    if (where != 0 || where_quiet != 4)
      fail($sformatf("S2: units after the core reset program on channel %0d position %0d and channel %0d position %0d",
                     where / 4, where % 4, where_quiet / 4, where_quiet % 4));
    cycles(600);
    if (u_front.is_final(next[0]) || u_front.is_final(next[1]))
      fail("S2: a unit after the core reset completed before its own program status");
    release_program(where, cycle);
    release_program(where_quiet, cycle);
    wait_settled(next[0], next[1], 20000);
    expect_final(next[0], STS_OK, "S2 unit on die 0 after the core reset");
    expect_final(next[1], STS_OK, "S2 unit on die 1 after the core reset");
    u_channel0.stale_status_at_die_reset = 0;
  endtask

  // Scan capture: with scan_mode high, clk_test clocks every register, so eight lanes reset
  // together must drive the same channel valid, and the same fields while valid, at every
  // edge. clk_core stops meanwhile, which also stops every bench model, and the channel
  // models hold ready low.
  localparam real TEST_PERIOD_NS = 10.0;
  localparam int SCAN_EDGES = 300;

  bit test_clock_on = 0;

  task automatic scan_capture();
    logic [7:0][33:0] controls;
    int die_reset_edge [8];
    bit reported [8];
    core_clock_on = 0;
    wait (!clk_core);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_lane_n = 8'h00;
    scan_en = 1'b0;
    scan_mode = 1'b1;
    test_clock_on = 1;
    fork
      while (test_clock_on || clk_test) begin
        #(TEST_PERIOD_NS / 2.0);
        clk_test = ~clk_test;
      end
    join_none

    repeat (20) @(posedge clk_test);
    #(TEST_PERIOD_NS / 4.0);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_lane_n = 8'hFF;
    repeat (8) @(posedge clk_test);
    #(TEST_PERIOD_NS / 4.0);
    div_align = 1'b1;
    @(posedge clk_test);
    #(TEST_PERIOD_NS / 4.0);
    div_align = 1'b0;

    for (int k = 0; k < 8; k++) begin
      die_reset_edge[k] = -1;
      reported[k] = 0;
    end
    for (int n = 0; n < SCAN_EDGES; n++) begin
      @(negedge clk_test);
      for (int k = 0; k < 8; k++) begin
        controls[k] = {ch_valid[k], ch_op[k], ch_die[k], ch_col[k], ch_zone[k], ch_unit[k], ch_last[k]};
        if (ch_valid[k] !== 1'b1)
          controls[k][32:0] = '0;
        if (die_reset_edge[k] < 0 && ch_valid[k] && ch_op[k] == CH_DIE_RESET)
          die_reset_edge[k] = n;
      end
      for (int k = 1; k < 8; k++)
        if (controls[k] !== controls[0] && !reported[k]) begin
          fail($sformatf("scan mode, clk_test edge %0d after align: channel %0d drives %h, channel 0 drives %h",
                         n, k, controls[k], controls[0]));
          reported[k] = 1;
        end
    end
    for (int k = 0; k < 8; k++)
      if (die_reset_edge[k] < 0)
        fail($sformatf("scan mode: channel %0d sent no die reset within %0d clk_test edges of the align pulse",
                       k, SCAN_EDGES));
    note($sformatf("scan mode: every lane sent its first die reset %0d clk_test edges after align", die_reset_edge[0]));

    // back to functional mode with both clocks low
    test_clock_on = 0;
    wait (!clk_test);
    #(TEST_PERIOD_NS);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_lane_n = 8'h00;
    scan_mode = 1'b0;
    core_clock_on = 1;
  endtask

  // pad rounds, and the cycles from the flush's handshake to the first cut
  localparam int PAD_ROUNDS = 12;
  localparam int PAD_FIRST_DELAY = 4;

  // every queued command and beat taken, held units aside
  task automatic drain_ports(input int limit);
    longint unsigned start;
    start = cycle;
    while ((u_front.command_queue.size() != 0 || u_front.command_on_port || u_front.beats.size() != 0 ||
            u_front.beat_on_port) && cycle < start + limit)
      step();
    if (cycle >= start + limit)
      fail($sformatf("commands or beats still queued after %0d cycles", limit));
  endtask

  task automatic test_ports();
    int big [4];
    int first;
    int where;
    int free_die;
    bit refused;
    watchdog = 200000;
    program_cycles = 100;
    scan_capture();
    startup();
    u_front.data_order = ORDER_OFFSET;

    // Four 256-sector appends hold one unit on every die. Cutting the first sector of each
    // rolls all four zones back, and every lane answers four aborts in a row.
    phase("an abort on every die while its unit loads, then every die must be free");
    for (int i = 0; i < 4; i++) begin
      big[i] = u_front.append(60 + i, 256);
      u_front.hold(big[i]);
      u_check.allow_rollback(60 + i);
    end
    for (int i = 0; i < 4; i++)
      wait_assigned(big[i], 5000);
    cycles(50);
    u_front.scheduler_on = 0;
    for (int i = 0; i < 4; i++) begin
      sector_t sector;
      sector = make_sector(u_front.serial_of(big[i]), 0, 60 + i, u_front.offset(big[i]));
      for (int b = 0; b < 16; b++)
        u_front.push_beat(u_front.tag_of(big[i]), 0, sector[128*b +: 128]);
    end
    expect_no_stall(200);
    u_front.scheduler_on = 1;
    for (int i = 0; i < 4; i++)
      u_front.release_data(big[i]);
    wait_settled(big[0], big[3], 40000);
    for (int i = 0; i < 4; i++)
      expect_final(big[i], STS_WRITE_FAIL, "append whose first sector was cut");
    wait_quiet(20000);
    leak_probe(64);
    reg_write(REG_ENTRY_LIMIT, 64);

    phase("channel ready low at random inside sectors on every lane");
    set_ready_percent(50);
    spread_traffic(80);
    spread_traffic(88);
    set_ready_percent(100);

    phase("completion ready held low while rejected appends queue behind it");
    zone_op(ZONE_SET_STATE, 96, ZS_READONLY, refused);
    if (refused)
      fail("SET_STATE READONLY of an empty zone refused");
    u_check.zone_command(96, ZONE_SET_STATE, ZS_READONLY);
    u_check.apply_zone_command(96);
    first = u_front.next_request;
    u_front.cpl_ready_percent = 0;
    for (int i = 0; i < 12; i++)
      void'(u_front.append(96, 1 + i));
    cycles(120);
    u_front.cpl_ready_percent = 100;
    wait_settled(first, first + 11, 5000);
    for (int r = first; r < first + 12; r++)
      if (u_front.assigned_status(r) != STS_ZONE_STATE)
        fail($sformatf("append %0d to a read-only zone behind held completions got status %0d",
                       r - first, u_front.assigned_status(r)));

    close_zones(40000);
    check_zone(96);

    // Every die but one holds a loading unit, so each new unit goes to that die. Its zone is
    // rolled back by a cut sector at a different cycle of the pad job in every round, and
    // afterwards the die must still take four sectors with its channel stalled.
    phase("rollbacks at each cycle of a pad job on the one free die, then that die's buffers");
    core_reset_and_start();
    u_front.data_order = ORDER_OFFSET;
    for (int i = 0; i < 4; i++) begin
      big[i] = u_front.append(100 + i, 256);
      u_front.hold(big[i]);
    end
    for (int i = 0; i < 4; i++)
      wait_assigned(big[i], 5000);
    u_front.scheduler_on = 0;
    for (int s = 64; s < 96; s++) begin
      sector_t sector;
      sector = make_sector(u_front.serial_of(big[1]), s, 101, u_front.offset(big[1]) + s);
      for (int b = 0; b < 32; b++)
        u_front.push_beat(u_front.tag_of(big[1]), s, sector[128*b +: 128]);
    end
    wait_program(101, 2, 20000, where);
    free_die = (where % 4) * 8 + where / 4;
    note($sformatf("pad rounds run on die %0d", free_die));
    while (find_program(101, 2) >= 0 && cycle < watchdog)
      step();
    u_front.scheduler_on = 1;

    for (int round = 0; round < PAD_ROUNDS; round++) begin
      int append_request;
      int flush_request;
      int free_tag;
      sector_t sector;
      append_request = u_front.append(110 + round % 8, 8);
      u_front.hold(append_request);
      u_check.allow_rollback(110 + round % 8);
      wait_assigned(append_request, 5000);
      u_front.scheduler_on = 0;
      sector = make_sector(u_front.serial_of(append_request), 0, 110 + round % 8, u_front.offset(append_request));
      for (int b = 0; b < 16; b++)
        u_front.push_beat(u_front.tag_of(append_request), 0, sector[128*b +: 128]);
      drain_ports(2000);
      flush_request = u_front.flush(110 + round % 8);
      drain_ports(2000);
      cycles(PAD_FIRST_DELAY + round);
      free_tag = -1;
      for (int t = 63; t >= 0 && free_tag < 0; t--)
        if (!u_front.tag_busy[t])
          free_tag = t;
      if (free_tag < 0)
        fail("no free tag for the beat that cuts the sector");
      u_front.push_beat(free_tag, 0, 128'hC07);
      u_front.scheduler_on = 1;
      u_front.release_data(append_request);
      wait_settled(append_request, flush_request, 20000);
      expect_final(append_request, STS_WRITE_FAIL, "append whose sector was cut during a pad job");
      expect_final(flush_request, STS_WRITE_FAIL, "flush of a zone rolled back during its pad job");
      cycles(200);
    end

    begin
      int probe;
      longint unsigned beats;
      probe = u_front.append(109, 32);
      u_front.hold(probe);
      wait_assigned(probe, 5000);
      case (free_die % 8)
        0: u_channel0.stall_for(100000);
        1: u_channel1.stall_for(100000);
        2: u_channel2.stall_for(100000);
        3: u_channel3.stall_for(100000);
        4: u_channel4.stall_for(100000);
        5: u_channel5.stall_for(100000);
        6: u_channel6.stall_for(100000);
        default: u_channel7.stall_for(100000);
      endcase
      cycles(100);
      beats = u_front.beats_accepted;
      u_front.release_data(probe);
      cycles(600);
      if (u_front.beats_accepted - beats < 4 * 32)
        fail($sformatf("die %0d took %0d beats with its channel stalled after the pad rounds, fewer than four sectors",
                       free_die, u_front.beats_accepted - beats));
      u_channel0.stall_for(0);
      u_channel1.stall_for(0);
      u_channel2.stall_for(0);
      u_channel3.stall_for(0);
      u_channel4.stall_for(0);
      u_channel5.stall_for(0);
      u_channel6.stall_for(0);
      u_channel7.stall_for(0);
      wait_settled(probe, probe, 20000);
      expect_final(probe, STS_OK, "unit on the die of the pad rounds");
    end
  endtask

  bit bench_ready = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed) * 64'h9E37_79B9 + 64'h1234;
    u_front.set_seed(seed);
    if (string_crc("123456789") != 32'hE306_9283)
      fail("bench CRC-32C does not give the check value");
    if (make_pad() != {PAD_CRC, 4064'd0} || sector_crc(make_pad()) != PAD_CRC)
      fail("bench pad sector does not carry PAD_CRC");
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "rollback", "abort", "pads", "resets", "protocol", "order",
                            "depth", "align", "zones", "single", "ports"}))
      fail($sformatf("unknown test %s", test_name));
    bench_ready = 1;
  end

  // Each test runs in a process of its own. Verilator inlines every task into the process
  // that calls it, and with all twelve tests in one process the bench compiled to one C++
  // function of 282,000 lines, which took about half an hour to compile.
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "rollback") begin
      test_rollback();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "abort") begin
      test_abort();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "pads") begin
      test_pads();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "protocol") begin
      test_protocol();
      test_states();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "order") begin
      test_order();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "depth") begin
      test_depth();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "align") begin
      test_align();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "zones") begin
      test_zones();
      test_limits();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "single") begin
      test_single();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "ports") begin
      test_ports();
      finish_run();
    end
  end

endmodule
