`timescale 1ns/10ps
// Four-state start-up of the RTL top: no control output may be X or Z once reset is done
module xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real TEST_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 40;
  localparam int ALIGN_DELAY_CYCLES = 8;
  localparam int SETTLE_CYCLES = 40;
  localparam int CHECK_CYCLES = 600;

  logic clk_core = 1'b0;
  logic clk_test = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [7:0] rst_lane_n = '0;
  logic div_align = 1'b0;

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(TEST_PERIOD_NS / 2) clk_test = ~clk_test;

  wire ing_cmd_ready;
  wire ing_dat_ready;
  wire cpl_valid;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire [7:0] ch_valid;

  // Every valid input is low, every ready input high and all data zero.
  zae_top dut (
    .clk_core         (clk_core),
    .clk_test         (clk_test),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_lane_n       (rst_lane_n),
    .div_align        (div_align),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (40'b0),
    .scan_out         (),
    .ing_cmd_valid    (1'b0),
    .ing_cmd_ready    (ing_cmd_ready),
    .ing_cmd_op       (2'b0),
    .ing_cmd_tag      (6'b0),
    .ing_cmd_zone     (8'b0),
    .ing_cmd_nsect_m1 (8'b0),
    .ing_dat_valid    (1'b0),
    .ing_dat_ready    (ing_dat_ready),
    .ing_dat_tag      (6'b0),
    .ing_dat_sector   (8'b0),
    .ing_dat_data     (128'b0),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (1'b1),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (12'b0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (32'b0),
    .s_axil_wstrb     (4'b0),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (1'b1),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (12'b0),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (1'b1),
    .ch0_valid (ch_valid[0]), .ch0_ready (1'b1), .ch0_st_valid (1'b0), .ch0_st_die (2'b0), .ch0_st_code (2'b0),
    .ch1_valid (ch_valid[1]), .ch1_ready (1'b1), .ch1_st_valid (1'b0), .ch1_st_die (2'b0), .ch1_st_code (2'b0),
    .ch2_valid (ch_valid[2]), .ch2_ready (1'b1), .ch2_st_valid (1'b0), .ch2_st_die (2'b0), .ch2_st_code (2'b0),
    .ch3_valid (ch_valid[3]), .ch3_ready (1'b1), .ch3_st_valid (1'b0), .ch3_st_die (2'b0), .ch3_st_code (2'b0),
    .ch4_valid (ch_valid[4]), .ch4_ready (1'b1), .ch4_st_valid (1'b0), .ch4_st_die (2'b0), .ch4_st_code (2'b0),
    .ch5_valid (ch_valid[5]), .ch5_ready (1'b1), .ch5_st_valid (1'b0), .ch5_st_die (2'b0), .ch5_st_code (2'b0),
    .ch6_valid (ch_valid[6]), .ch6_ready (1'b1), .ch6_st_valid (1'b0), .ch6_st_die (2'b0), .ch6_st_code (2'b0),
    .ch7_valid (ch_valid[7]), .ch7_ready (1'b1), .ch7_st_valid (1'b0), .ch7_st_die (2'b0), .ch7_st_code (2'b0)
  );

  // checked outputs
  localparam int TOP_COUNT = 16;
  localparam int LANE_COUNT = 32;
  localparam int COUNT = TOP_COUNT + LANE_COUNT;

  wire [COUNT-1:0] watched = {
    dut.u_lane7.lr_active, dut.u_lane7.st_valid, dut.u_lane7.sl_valid, dut.u_lane7.ch_valid,
    dut.u_lane6.lr_active, dut.u_lane6.st_valid, dut.u_lane6.sl_valid, dut.u_lane6.ch_valid,
    dut.u_lane5.lr_active, dut.u_lane5.st_valid, dut.u_lane5.sl_valid, dut.u_lane5.ch_valid,
    dut.u_lane4.lr_active, dut.u_lane4.st_valid, dut.u_lane4.sl_valid, dut.u_lane4.ch_valid,
    dut.u_lane3.lr_active, dut.u_lane3.st_valid, dut.u_lane3.sl_valid, dut.u_lane3.ch_valid,
    dut.u_lane2.lr_active, dut.u_lane2.st_valid, dut.u_lane2.sl_valid, dut.u_lane2.ch_valid,
    dut.u_lane1.lr_active, dut.u_lane1.st_valid, dut.u_lane1.sl_valid, dut.u_lane1.ch_valid,
    dut.u_lane0.lr_active, dut.u_lane0.st_valid, dut.u_lane0.sl_valid, dut.u_lane0.ch_valid,
    ch_valid,
    s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
    cpl_valid, ing_dat_ready, ing_cmd_ready
  };

  string names [COUNT];
  int first_bad [COUNT];
  int bad_cycles [COUNT];

  initial begin
    names[0] = "ing_cmd_ready";
    names[1] = "ing_dat_ready";
    names[2] = "cpl_valid";
    names[3] = "s_axil_awready";
    names[4] = "s_axil_wready";
    names[5] = "s_axil_bvalid";
    names[6] = "s_axil_arready";
    names[7] = "s_axil_rvalid";
    for (int k = 0; k < 8; k++) begin
      names[8 + k] = $sformatf("ch%0d_valid", k);
      names[TOP_COUNT + 4 * k] = $sformatf("u_lane%0d.ch_valid", k);
      names[TOP_COUNT + 4 * k + 1] = $sformatf("u_lane%0d.sl_valid", k);
      names[TOP_COUNT + 4 * k + 2] = $sformatf("u_lane%0d.st_valid", k);
      names[TOP_COUNT + 4 * k + 3] = $sformatf("u_lane%0d.lr_active", k);
    end
  end

  initial begin
    int failures;

    // reset, then one align pulse
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_lane_n = '1;
    repeat (ALIGN_DELAY_CYCLES) @(negedge clk_core);
    div_align = 1'b1;
    @(negedge clk_core);
    div_align = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk_core);

    for (int i = 0; i < COUNT; i++) begin
      first_bad[i] = -1;
      bad_cycles[i] = 0;
    end
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int i = 0; i < COUNT; i++) begin
        if ($isunknown(watched[i])) begin
          bad_cycles[i]++;
          if (first_bad[i] < 0) first_bad[i] = cycle;
        end
      end
    end

    failures = 0;
    for (int i = 0; i < COUNT; i++) begin
      if (bad_cycles[i] == 0) begin
        $display("output %0s: known in all %0d cycles", names[i], CHECK_CYCLES);
      end else begin
        failures++;
        $display("output %0s: FAIL X or Z in %0d of %0d cycles, first in cycle %0d", names[i],
                 bad_cycles[i], CHECK_CYCLES, first_bad[i]);
      end
    end
    $display("XCHECK %0s, %0d outputs checked from %0d core cycles after the align pulse",
             failures == 0 ? "PASS" : "FAIL", COUNT, SETTLE_CYCLES);
    $finish;
  end

endmodule
