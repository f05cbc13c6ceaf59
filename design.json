{
  "top": "zae_top",
  "files": [
    "rtl/zae_pkg.sv",
    "rtl/zae_arm_bus.sv",
    "rtl/zae_assign.sv",
    "rtl/zae_clock_buf.sv",
    "rtl/zae_clock_delay.sv",
    "rtl/zae_clock_div2.sv",
    "rtl/zae_clock_div4.sv",
    "rtl/zae_clock_gate.sv",
    "rtl/zae_clock_mux.sv",
    "rtl/zae_clocking.sv",
    "rtl/zae_config.sv",
    "rtl/zae_cpl_merge.sv",
    "rtl/zae_cpl_port.sv",
    "rtl/zae_engine.sv",
    "rtl/zae_first_one.sv",
    "rtl/zae_ingest.sv",
    "rtl/zae_lane.sv",
    "rtl/zae_lane_bank.sv",
    "rtl/zae_lane_crc.sv",
    "rtl/zae_lane_gearbox.sv",
    "rtl/zae_lane_return.sv",
    "rtl/zae_lane_scrambler.sv",
    "rtl/zae_lane_sequencer.sv",
    "rtl/zae_lane_status.sv",
    "rtl/zae_packer.sv",
    "rtl/zae_reset_sync.sv",
    "rtl/zae_scoreboard.sv",
    "rtl/zae_skid_buffer.sv",
    "rtl/zae_sram_256x256.sv",
    "rtl/zae_sram_256x64.sv",
    "rtl/zae_tag_table.sv",
    "rtl/zae_top.sv",
    "rtl/zae_zone_edit.sv",
    "rtl/zae_zone_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_test",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zae_tb",
    "files": [
      "tb/zae_tb_pkg.sv",
      "tb/zae_axil_master.sv",
      "tb/zae_channel_model.sv",
      "tb/zae_completion_checker.sv",
      "tb/zae_front_end.sv",
      "tb/zae_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 28,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rollback +seed=2",
      "+test=abort +seed=3",
      "+test=pads +seed=4",
      "+test=resets +seed=5",
      "+test=protocol +seed=6",
      "+test=order +seed=7",
      "+test=depth +seed=8",
      "+test=align +seed=9",
      "+test=zones +seed=10",
      "+test=single +seed=11",
      "+test=ports +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/zae_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "zae_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zae_top/config.mk",
    "sdc": [
      "constraints/zae_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
