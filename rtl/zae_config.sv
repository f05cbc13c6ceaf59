// AXI4-Lite configuration slave on clk_cfg and its clk_core side
//
// The slave runs one write and one read at a time and stays not ready until the engine runs.
// Settings are written in clk_cfg and copied into clk_core registers while a one-cycle update
// flag is up, so the core keeps its copies through a configuration reset. A zone command
// leaves as a one-cycle start flag that the core side takes on its rising edge, and comes back
// as a done flag held for two core cycles, which clk_cfg samples exactly once. The event
// counters count in clk_core, and a read takes the addressed one into a clk_cfg register a
// cycle before it returns it.
module zae_config #(
  parameter int SB_DEPTH = 64
) (
  input  logic        clk_cfg,
  input  logic        cfg_reset,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        cfg_reset_core,
  input  logic        run,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        zcmd_valid,
  input  logic        zcmd_ready,
  output logic [2:0]  zcmd_op,
  output logic [7:0]  zcmd_zone,
  output logic [19:0] zcmd_arg,
  input  logic        zrsp_valid,
  input  logic        zrsp_error,
  input  logic [63:0] zrsp_data,
  output logic        idle_pad_enable,
  output logic [23:0] idle_limit,
  output logic [6:0]  entry_limit,
  input  logic        ev_append,
  input  logic        ev_final,
  input  logic        ev_proto_err,
  input  logic        ev_unit_fail,
  input  logic        ev_pad
);

  // Register addresses
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONTROL       = 12'h004;
  localparam logic [11:0] ADDR_IDLE_LIMIT    = 12'h008;
  localparam logic [11:0] ADDR_ENTRY_LIMIT   = 12'h00C;
  localparam logic [11:0] ADDR_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_ZONE_ARG      = 12'h014;
  localparam logic [11:0] ADDR_ZONE_CMD      = 12'h018;
  localparam logic [11:0] ADDR_ZONE_DATA_LO  = 12'h01C;
  localparam logic [11:0] ADDR_ZONE_DATA_HI  = 12'h020;
  localparam logic [11:0] ADDR_CNT_APPENDS   = 12'h030;
  localparam logic [11:0] ADDR_CNT_FINALS    = 12'h034;
  localparam logic [11:0] ADDR_CNT_PROTO_ERR = 12'h038;
  localparam logic [11:0] ADDR_CNT_UNIT_FAIL = 12'h03C;
  localparam logic [11:0] ADDR_CNT_PADS      = 12'h040;

  localparam logic [31:0] ID_VALUE           = 32'h5A41_4501;
  localparam logic [23:0] IDLE_LIMIT_RESET   = 24'h01_0000;
  localparam logic [6:0]  ENTRY_LIMIT_RESET  = 7'(SB_DEPTH);
  localparam logic [6:0]  ENTRY_LIMIT_FLOOR  = 7'd24;
  localparam logic [2:0]  ZONE_OP_READ       = 3'd0;
  localparam logic [2:0]  ZONE_OP_LAST       = 3'd4;

  // clk_cfg side
  logic        run_seen;
  logic        aw_held;
  logic        aw_held_next;
  logic        w_held;
  logic        w_held_next;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        aw_fire;
  logic        w_fire;
  logic        write_now;
  logic        read_pending;
  logic        read_settled;
  logic        read_busy_next;
  logic [11:0] read_addr;
  logic        ar_fire;
  logic [31:0] read_value;
  logic [31:0] count_value;
  logic [31:0] count_seen;
  logic        control_cfg;
  logic [23:0] idle_limit_cfg;
  logic [6:0]  entry_limit_cfg;
  logic        settings_update;
  logic [19:0] zone_arg;
  logic [10:0] zone_cmd;
  logic [10:0] zone_cmd_next;
  logic        zone_start;
  logic        zone_pending;
  logic        zone_busy;
  logic        zone_accept;
  logic        zone_finish;
  logic        zone_error;
  logic        active_seen;
  logic        done_seen;
  logic [31:0] zone_data_low;
  logic [31:0] zone_data_high;

  // clk_core side
  logic        start_seen;
  logic        zone_take;
  logic        zone_active;
  logic [1:0]  done_shift;
  logic        rsp_error;
  logic [63:0] rsp_data;
  logic [4:0]  events;
  logic [31:0] cnt_appends;
  logic [31:0] cnt_finals;
  logic [31:0] cnt_proto_err;
  logic [31:0] cnt_unit_fail;
  logic [31:0] cnt_pads;
  logic        counter_clear;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Access enable
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset)
      run_seen <= 1'b0;
    else
      run_seen <= run;
  end

  // Write address and data
  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign write_now = aw_held & w_held & ~s_axil_bvalid;
  assign aw_held_next = aw_fire | (aw_held & ~write_now);
  assign w_held_next = w_fire | (w_held & ~write_now);

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axil_awready <= run_seen & ~aw_held_next;
      s_axil_wready <= run_seen & ~w_held_next;
      if (write_now)
        s_axil_bvalid <= 1'b1;
      else if (s_axil_bready)
        s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (aw_fire)
      write_addr <= s_axil_awaddr;
    if (w_fire) begin
      write_data <= s_axil_wdata;
      write_strb <= s_axil_wstrb;
    end
  end

  // Zone command flags from clk_core. They pass through plain clk_cfg registers before any enable
  // uses them, because in zero-delay simulation clk_cfg rises after the clk_core registers have
  // updated, and a clock gate's latch would then close on the old value while plain flops took
  // the new one. The done flag is high for two core cycles, so done_seen is high for one cfg cycle.
  always_ff @(posedge clk_cfg) begin
    active_seen <= zone_active;
    done_seen <= done_shift[1];
  end

  // Register writes. A configuration reset clears zone_pending but not the core's zone_active,
  // so a command still in the engine keeps ZONE_CMD busy until it ends, and its answer is dropped.
  assign zone_busy = zone_pending | active_seen;
  assign zone_accept = write_now & (write_addr == ADDR_ZONE_CMD) & (write_strb[0] | write_strb[1]) & ~zone_busy;
  assign zone_finish = zone_pending & done_seen;

  assign zone_cmd_next[7:0] = write_strb[0] ? write_data[7:0] : zone_cmd[7:0];
  assign zone_cmd_next[10:8] = write_strb[1] ? write_data[10:8] : zone_cmd[10:8];

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      control_cfg <= 1'b1;
      idle_limit_cfg <= IDLE_LIMIT_RESET;
      entry_limit_cfg <= ENTRY_LIMIT_RESET;
      settings_update <= 1'b0;
      zone_arg <= '0;
      zone_cmd <= '0;
      zone_start <= 1'b0;
      zone_pending <= 1'b0;
      zone_error <= 1'b0;
      zone_data_low <= '0;
      zone_data_high <= '0;
    end else begin
      settings_update <= 1'b0;
      zone_start <= 1'b0;
      if (write_now) begin
        case (write_addr)
          ADDR_CONTROL: begin
            if (write_strb[0])
              control_cfg <= write_data[0];
            settings_update <= 1'b1;
          end
          ADDR_IDLE_LIMIT: begin
            for (int b = 0; b < 3; b++) begin
              if (write_strb[b])
                idle_limit_cfg[8*b +: 8] <= write_data[8*b +: 8];
            end
            settings_update <= 1'b1;
          end
          ADDR_ENTRY_LIMIT: begin
            if (write_strb[0])
              entry_limit_cfg <= write_data[6:0];
            settings_update <= 1'b1;
          end
          ADDR_ZONE_ARG: begin
            if (write_strb[0])
              zone_arg[7:0] <= write_data[7:0];
            if (write_strb[1])
              zone_arg[15:8] <= write_data[15:8];
            if (write_strb[2])
              zone_arg[19:16] <= write_data[19:16];
          end
          default: begin
          end
        endcase
      end
      if (zone_accept) begin
        zone_cmd <= zone_cmd_next;
        zone_start <= 1'b1;
        zone_pending <= 1'b1;
      end else if (zone_finish) begin
        zone_pending <= 1'b0;
        zone_error <= rsp_error;
        if (zone_cmd[10:8] == ZONE_OP_READ) begin
          zone_data_low <= rsp_data[31:0];
          zone_data_high <= rsp_data[63:32];
        end
      end
    end
  end

  // Read address and data
  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign read_busy_next = ar_fire | read_pending | read_settled | (s_axil_rvalid & ~s_axil_rready);

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      read_pending <= 1'b0;
      read_settled <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_pending <= ar_fire;
      read_settled <= read_pending;
      s_axil_arready <= run_seen & ~read_busy_next;
      if (read_settled)
        s_axil_rvalid <= 1'b1;
      else if (s_axil_rready)
        s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (ar_fire)
      read_addr <= s_axil_araddr;
    if (read_settled)
      s_axil_rdata <= read_value;
  end

  // The counters keep counting while they are read, so the addressed one is taken by a plain
  // clk_cfg register in the cycle after the address and returned from there a cycle later.
  always_comb begin
    case (read_addr)
      ADDR_CNT_APPENDS:   count_value = cnt_appends;
      ADDR_CNT_FINALS:    count_value = cnt_finals;
      ADDR_CNT_PROTO_ERR: count_value = cnt_proto_err;
      ADDR_CNT_UNIT_FAIL: count_value = cnt_unit_fail;
      default:            count_value = cnt_pads;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    count_seen <= count_value;
  end

  always_comb begin
    case (read_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CONTROL:       read_value = {31'd0, control_cfg};
      ADDR_IDLE_LIMIT:    read_value = {8'd0, idle_limit_cfg};
      ADDR_ENTRY_LIMIT:   read_value = {25'd0, entry_limit_cfg};
      ADDR_STATUS:        read_value = {30'd0, zone_busy, run_seen};
      ADDR_ZONE_ARG:      read_value = {12'd0, zone_arg};
      ADDR_ZONE_CMD:      read_value = {zone_busy, zone_error, 19'd0, zone_cmd};
      ADDR_ZONE_DATA_LO:  read_value = zone_data_low;
      ADDR_ZONE_DATA_HI:  read_value = zone_data_high;
      ADDR_CNT_APPENDS:   read_value = count_seen;
      ADDR_CNT_FINALS:    read_value = count_seen;
      ADDR_CNT_PROTO_ERR: read_value = count_seen;
      ADDR_CNT_UNIT_FAIL: read_value = count_seen;
      ADDR_CNT_PADS:      read_value = count_seen;
      default:            read_value = 32'd0;
    endcase
  end

  // Core copies of the settings
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      idle_pad_enable <= 1'b1;
      idle_limit <= IDLE_LIMIT_RESET;
      entry_limit <= ENTRY_LIMIT_RESET;
    end else if (settings_update) begin
      idle_pad_enable <= control_cfg;
      idle_limit <= idle_limit_cfg;
      // Values below 24 act as 24, so that a waiting append finds its eight entries even
      // when each of the 16 open zones holds a partial unit. Only a pad or flush queued
      // behind the append could free those.
      if (entry_limit_cfg == 7'd0 || entry_limit_cfg > ENTRY_LIMIT_RESET)
        entry_limit <= ENTRY_LIMIT_RESET;
      else if (entry_limit_cfg < ENTRY_LIMIT_FLOOR)
        entry_limit <= ENTRY_LIMIT_FLOOR;
      else
        entry_limit <= entry_limit_cfg;
    end
  end

  // Zone command, clk_core side. Operations above SET_STATE are answered here with the
  // error bit and never reach the engine.
  assign zone_take = zone_start & ~start_seen & ~zone_active;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      start_seen <= 1'b0;
      zone_active <= 1'b0;
      zcmd_valid <= 1'b0;
      done_shift <= '0;
    end else begin
      start_seen <= zone_start;
      done_shift <= {done_shift[0], 1'b0};
      if (zone_take) begin
        zone_active <= 1'b1;
        if (zone_cmd[10:8] > ZONE_OP_LAST)
          done_shift <= 2'b11;
        else
          zcmd_valid <= 1'b1;
      end
      if (zcmd_valid && zcmd_ready)
        zcmd_valid <= 1'b0;
      if (zrsp_valid)
        done_shift <= 2'b11;
      if (done_shift == 2'b10)
        zone_active <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (zone_take) begin
      zcmd_op <= zone_cmd[10:8];
      zcmd_zone <= zone_cmd[7:0];
      zcmd_arg <= zone_arg;
    end
    if (zone_take && zone_cmd[10:8] > ZONE_OP_LAST)
      rsp_error <= 1'b1;
    else if (zrsp_valid)
      rsp_error <= zrsp_error;
    if (zrsp_valid)
      rsp_data <= zrsp_data;
  end

  // Event counters, cleared by either reset
  assign counter_clear = core_reset | cfg_reset_core;

  always_ff @(posedge clk_core) begin
    if (core_reset)
      events <= '0;
    else
      events <= {ev_pad, ev_unit_fail, ev_proto_err, ev_final, ev_append};
  end

  always_ff @(posedge clk_core) begin
    if (counter_clear) begin
      cnt_appends <= '0;
      cnt_finals <= '0;
      cnt_proto_err <= '0;
      cnt_unit_fail <= '0;
      cnt_pads <= '0;
    end else begin
      if (events[0])
        cnt_appends <= cnt_appends + 32'd1;
      if (events[1])
        cnt_finals <= cnt_finals + 32'd1;
      if (events[2])
        cnt_proto_err <= cnt_proto_err + 32'd1;
      if (events[3])
        cnt_unit_fail <= cnt_unit_fail + 32'd1;
      if (events[4])
        cnt_pads <= cnt_pads + 32'd1;
    end
  end

endmodule
