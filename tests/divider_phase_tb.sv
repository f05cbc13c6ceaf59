`timescale 1ns/1ps
// Phase of clk_cfg and every clk_lane after the align pulse, against reference dividers
module divider_phase_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 16;
  localparam int CLOCKS = 9;
  localparam int CFG = 8;
  localparam int REPORT_LIMIT = 3;

  // run settings
  logic [15:0] start_lanes = '0;
  logic start_cfg = 1'b0;
  int offset = 3;
  int pulse_cycles = 1;
  int second_gap = 5;
  int run_edges = 400;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [7:0] rst_lane_n = '0;
  logic div_align = 1'b0;

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  // Every valid input is low, every ready input high and all data zero.
  zae_top dut (
    .clk_core         (clk_core),
    .clk_test         (1'b0),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_lane_n       (rst_lane_n),
    .div_align        (div_align),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (40'b0),
    .scan_out         (),
    .ing_cmd_valid    (1'b0),
    .ing_cmd_ready    (),
    .ing_cmd_op       (2'b0),
    .ing_cmd_tag      (6'b0),
    .ing_cmd_zone     (8'b0),
    .ing_cmd_nsect_m1 (8'b0),
    .ing_dat_valid    (1'b0),
    .ing_dat_ready    (),
    .ing_dat_tag      (6'b0),
    .ing_dat_sector   (8'b0),
    .ing_dat_data     (128'b0),
    .cpl_valid        (),
    .cpl_ready        (1'b1),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (),
    .s_axil_awaddr    (12'b0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (),
    .s_axil_wdata     (32'b0),
    .s_axil_wstrb     (4'b0),
    .s_axil_bvalid    (),
    .s_axil_bready    (1'b1),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (),
    .s_axil_araddr    (12'b0),
    .s_axil_rvalid    (),
    .s_axil_rready    (1'b1),
    .ch0_ready (1'b1), .ch0_st_valid (1'b0), .ch0_st_die (2'b0), .ch0_st_code (2'b0),
    .ch1_ready (1'b1), .ch1_st_valid (1'b0), .ch1_st_die (2'b0), .ch1_st_code (2'b0),
    .ch2_ready (1'b1), .ch2_st_valid (1'b0), .ch2_st_die (2'b0), .ch2_st_code (2'b0),
    .ch3_ready (1'b1), .ch3_st_valid (1'b0), .ch3_st_die (2'b0), .ch3_st_code (2'b0),
    .ch4_ready (1'b1), .ch4_st_valid (1'b0), .ch4_st_die (2'b0), .ch4_st_code (2'b0),
    .ch5_ready (1'b1), .ch5_st_valid (1'b0), .ch5_st_die (2'b0), .ch5_st_code (2'b0),
    .ch6_ready (1'b1), .ch6_st_valid (1'b0), .ch6_st_die (2'b0), .ch6_st_code (2'b0),
    .ch7_ready (1'b1), .ch7_st_valid (1'b0), .ch7_st_die (2'b0), .ch7_st_code (2'b0)
  );

  // force_start and release_start, written by the runner for the RTL or a netlist
  `include "divider_start.svh"

  // reference dividers of a channel controller and of the AXI4-Lite master
  wire lane_reference;
  wire cfg_reference;
  int lane_reference_align;
  int cfg_reference_align;

  divider_reference #(.RATIO(4)) u_lane_reference (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .div_align  (div_align),
    .clk_out    (lane_reference),
    .align_edge (lane_reference_align)
  );

  divider_reference #(.RATIO(2)) u_cfg_reference (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .div_align  (div_align),
    .clk_out    (cfg_reference),
    .align_edge (cfg_reference_align)
  );

  // watched clocks, each lane's at its lane's pin
  wire [CLOCKS-1:0] watched = {
    dut.clk_cfg,
    dut.u_lane7.clk_lane, dut.u_lane6.clk_lane, dut.u_lane5.clk_lane, dut.u_lane4.clk_lane,
    dut.u_lane3.clk_lane, dut.u_lane2.clk_lane, dut.u_lane1.clk_lane, dut.u_lane0.clk_lane
  };

  wire [CLOCKS-1:0] reference = {cfg_reference, {8{lane_reference}}};

  // core edges, counted from the first
  int edge_count = 0;
  realtime rise_time = 0.0;

  always @(posedge clk_core) begin
    edge_count++;
    rise_time = $realtime;
  end

  int align_edge;
  int failures [CLOCKS];
  int bench_failures = 0;
  int changes [CLOCKS];
  int late_changes [CLOCKS];
  int rises [CLOCKS];
  int run_length [CLOCKS];
  int run_start [CLOCKS];
  logic previous [CLOCKS];

  function automatic string clock_name(int index);
    if (index == CLOCKS)
      return "bench";
    if (index == CFG)
      return "clk_cfg";
    return $sformatf("lane %0d", index);
  endfunction

  function automatic string at(int edge_index);
    if (edge_index >= align_edge)
      return $sformatf("edge S+%0d", edge_index - align_edge);
    return $sformatf("edge S%0d", edge_index - align_edge);
  endfunction

  function automatic void fail(int index, string text);
    failures[index]++;
    if (failures[index] <= REPORT_LIMIT)
      $display("FAIL %0s: %0s", clock_name(index), text);
  endfunction

  function automatic void bench_fail(string text);
    bench_failures++;
    if (bench_failures <= REPORT_LIMIT)
      $display("FAIL bench: %0s", text);
  endfunction

  // high and low time in core cycles
  function automatic int phase_cycles(int index);
    return index == CFG ? 1 : 2;
  endfunction

  // Value after a core edge of a divider loaded at S+1, as the interface gives it: clk_cfg
  // rises at S+2+2n and clk_lane at S+2+4n, and each is high for half its period.
  function automatic logic specified(int index, int edge_index);
    int since;
    since = edge_index - align_edge - 2;
    if (since < 0)
      return 1'b0;
    return index == CFG ? since % 2 == 0 : since % 4 < 2;
  endfunction

  // Value after edge 1 and edge 2 of a divider forced to its start state before edge 1
  function automatic logic started(int index, int edge_index);
    logic [1:0] count;
    if (index == CFG)
      return edge_index == 1 ? start_cfg : ~start_cfg;
    count = start_lanes[2 * index +: 2] + 2'(edge_index - 1);
    return count[1];
  endfunction

  // transitions, each within a quarter period after a core edge
  for (genvar index = 0; index < CLOCKS; index++) begin : g_transitions
    always @(watched[index]) begin
      changes[index]++;
      if ($realtime - rise_time > PERIOD_NS / 4)
        late_changes[index]++;
    end
  end

  // samples, each at the falling edge after the core edge that it follows
  always @(negedge clk_core) begin
    int edge_index;
    edge_index = edge_count;
    for (int index = 0; index < CLOCKS; index++) begin
      logic value;
      value = watched[index];

      if (edge_index <= 2 && value !== started(index, edge_index))
        fail(index, $sformatf("edge %0d after the forced start state is %b, expected %b",
                              edge_index, value, started(index, edge_index)));

      if (edge_index == align_edge + 1 && value !== 1'b0)
        fail(index, $sformatf("%0s is %b, where the load leaves it low", at(edge_index), value));

      if (edge_index >= align_edge + 2) begin
        if (reference[index] !== specified(index, edge_index))
          bench_fail($sformatf("the reference divider of %0s is %b at %0s, specified %b",
                               clock_name(index), reference[index], at(edge_index),
                               specified(index, edge_index)));
        if (value !== reference[index])
          fail(index, $sformatf("%0s is %b, the reference divider %b", at(edge_index), value,
                                reference[index]));
        if (changes[index] > 1)
          fail(index, $sformatf("%0d transitions after %0s", changes[index], at(edge_index)));
        if (late_changes[index] > 0)
          fail(index, $sformatf("changed more than a quarter period after %0s", at(edge_index)));
        if (value === 1'b1 && previous[index] === 1'b0)
          rises[index]++;

        // phases begin at the first divided edge
        if (value === previous[index]) begin
          run_length[index]++;
          if (run_length[index] == phase_cycles(index) + 1)
            fail(index, $sformatf("%0s phase from %0s is longer than %0d cycles",
                                  value ? "high" : "low", at(run_start[index]),
                                  phase_cycles(index)));
        end else begin
          if (run_start[index] >= align_edge + 2 && run_length[index] < phase_cycles(index))
            fail(index, $sformatf("%0s phase from %0s lasts %0d cycles, specified %0d",
                                  previous[index] ? "high" : "low", at(run_start[index]),
                                  run_length[index], phase_cycles(index)));
          run_length[index] = 1;
          run_start[index] = edge_index;
        end
      end

      previous[index] = value;
      changes[index] = 0;
      late_changes[index] = 0;
    end
  end

  // pulses
  task automatic pulse(input int first_edge, input int cycles);
    wait (edge_count == first_edge - 1);
    @(negedge clk_core);
    #(PERIOD_NS / 4) div_align = 1'b1;
    wait (edge_count == first_edge + cycles - 1);
    @(negedge clk_core);
    #(PERIOD_NS / 4) div_align = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("lanes=%h", start_lanes));
    void'($value$plusargs("cfg=%b", start_cfg));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("pulse=%d", pulse_cycles));
    void'($value$plusargs("second=%d", second_gap));
    void'($value$plusargs("edges=%d", run_edges));
    align_edge = RESET_CYCLES + offset;
    for (int index = 0; index < CLOCKS; index++) begin
      failures[index] = 0;
      changes[index] = 0;
      late_changes[index] = 0;
      rises[index] = 0;
      run_length[index] = 0;
      run_start[index] = 0;
    end
    $display("start lanes %04h cfg %b, reset released after edge %0d, %0d-cycle pulse at S = edge %0d, second at S+%0d",
             start_lanes, start_cfg, RESET_CYCLES, pulse_cycles, align_edge, second_gap);

    // The divider registers take their start state on edge 1 and keep counting from it.
    force_start();
    @(negedge clk_core);
    release_start();

    // reset with the clock running, released a quarter period after edge RESET_CYCLES
    wait (edge_count == RESET_CYCLES);
    #(PERIOD_NS / 4);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_lane_n = '1;

    pulse(align_edge, pulse_cycles);
    pulse(align_edge + second_gap, pulse_cycles);

    wait (edge_count == align_edge + run_edges + 1);
    if (lane_reference_align != align_edge || cfg_reference_align != align_edge)
      bench_fail($sformatf("the reference dividers took the pulse at edges %0d and %0d, not %0d",
                           lane_reference_align, cfg_reference_align, align_edge));
    for (int index = 0; index < CLOCKS; index++) begin
      if (failures[index] == 0)
        $display("clock %0s: PASS, %0d rises from S+2 to S+%0d", clock_name(index), rises[index],
                 run_edges);
      else
        $display("clock %0s: FAIL, %0d faults", clock_name(index), failures[index]);
    end
    begin
      string failed;
      failed = "";
      for (int index = 0; index <= CLOCKS; index++) begin
        if (index < CLOCKS ? failures[index] == 0 : bench_failures == 0)
          continue;
        if (failed != "")
          failed = {failed, ", "};
        failed = {failed, clock_name(index)};
      end
      if (failed == "")
        $display("DIVIDER PHASE PASS");
      else
        $display("DIVIDER PHASE FAIL %0s", failed);
    end
    $finish;
  end

endmodule

// A divider loaded by the first pulse after a core reset, as the specification gives it. The
// pulse is taken at a core edge S, the output is low after S+1 and rises at S+2, and from then
// on it rises every RATIO core edges and is high for half the period.
module divider_reference #(
  parameter int RATIO = 4
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic div_align,
  output logic clk_out,
  output int   align_edge
);

  logic armed = 1'b0;
  logic load = 1'b0;
  int edge_count = 0;
  int count = -1;

  initial begin
    clk_out = 1'bx;
    align_edge = -1;
  end

  always @(posedge clk_core) begin
    edge_count++;
    if (load) begin
      load = 1'b0;
      count = 0;
    end else if (count >= 0) begin
      count = (count + 1) % RATIO;
    end
    if (count >= 0)
      clk_out = count >= 1 && count <= RATIO / 2;

    if (!rst_core_n) begin
      armed = 1'b1;
    end else if (armed && div_align) begin
      armed = 1'b0;
      load = 1'b1;
      align_edge = edge_count;
    end
  end

endmodule
