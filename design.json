{
  "top": "pectolite_sde",
  "files": [
    "rtl/sde_pkg.sv",
    "rtl/pectolite_sde.sv",
    "rtl/sde_align_ctrl.sv",
    "rtl/sde_benes.sv",
    "rtl/sde_buffers_resp.sv",
    "rtl/sde_buffers_stim.sv",
    "rtl/sde_clock_gate.sv",
    "rtl/sde_clock_mux.sv",
    "rtl/sde_clock_out.sv",
    "rtl/sde_compare.sv",
    "rtl/sde_config.sv",
    "rtl/sde_deframer.sv",
    "rtl/sde_dispatch.sv",
    "rtl/sde_dispatch_cursor.sv",
    "rtl/sde_dispatch_stage.sv",
    "rtl/sde_engine.sv",
    "rtl/sde_fail_log_ctrl.sv",
    "rtl/sde_fifo_tags.sv",
    "rtl/sde_fill_write.sv",
    "rtl/sde_framer.sv",
    "rtl/sde_ingress.sv",
    "rtl/sde_inverse_benes.sv",
    "rtl/sde_lane.sv",
    "rtl/sde_lane_fifo.sv",
    "rtl/sde_ram_256x128.sv",
    "rtl/sde_ram_256x64.sv",
    "rtl/sde_ram_64x256.sv",
    "rtl/sde_regfile_64x64.sv",
    "rtl/sde_regs.sv",
    "rtl/sde_reset_sync.sv",
    "rtl/sde_resp_ctrl.sv",
    "rtl/sde_ring_node.sv",
    "rtl/sde_rotator.sv",
    "rtl/sde_sequencer.sv",
    "rtl/sde_sync.sv",
    "rtl/sde_tables.sv",
    "rtl/sde_test_clock_mux.sv",
    "rtl/sde_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_a_clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "pll_b_clk",
      "period_ns": 1.0638,
      "target_ns": 1.0638
    },
    {
      "port": "fill_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fill_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pectolite_sde_tb",
    "files": [
      "tb/sde_model.sv",
      "tb/sde_tb_device.sv",
      "tb/sde_tb_if.sv",
      "tb/sde_tb_env.sv",
      "tb/pectolite_sde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=round_trip +round_trip=0",
      "+test=round_trip +round_trip=64",
      "+test=f_low",
      "+test=mode_switch",
      "+test=reset_core",
      "+test=reset_fill_ring",
      "+test=reset_all",
      "+test=lane_errors",
      "+test=packet_errors",
      "+test=schedule",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sde_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/func_high.sdc"
    ]
  },
  "goal": {
    "figure": "bench_site_payload_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}