{
  "top": "foulard_hdm",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/core_reset.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_align.sv",
    "rtl/downconverter.sv",
    "rtl/block_sequencer.sv",
    "rtl/write_bus_stage.sv",
    "rtl/sram_sp_64x256.sv",
    "rtl/sram_tp_128x64.sv",
    "rtl/envelope_ffe.sv",
    "rtl/dfe_slicer.sv",
    "rtl/lms_update.sv",
    "rtl/angle_cordic.sv",
    "rtl/llr_map.sv",
    "rtl/result_pack.sv",
    "rtl/engine_control.sv",
    "rtl/engine.sv",
    "rtl/engine_tile.sv",
    "rtl/offset_estimator.sv",
    "rtl/result_merger.sv",
    "rtl/ring_node.sv",
    "rtl/ring_bridge.sv",
    "rtl/config_regs.sv",
    "rtl/foulard_hdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "fclk0",
      "period_ns": 1.6,
      "target_ns": 0.8
    },
    {
      "port": "fclk1",
      "period_ns": 1.6,
      "target_ns": 0.8
    },
    {
      "port": "fclk2",
      "period_ns": 1.6,
      "target_ns": 0.8
    },
    {
      "port": "fclk3",
      "period_ns": 1.6,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "foulard_hdm_tb",
    "files": [
      "rtl/macros/fakeram7_64x256.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/foulard_hdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset_short",
      "+test=core_reset_long",
      "+test=ring_reset",
      "+test=ring_in_core_reset",
      "+test=offset_pos",
      "+test=offset_neg",
      "+test=offset_drift",
      "+test=engine_off",
      "+test=overrun",
      "+test=engine_off_reset",
      "+test=ofs_range"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/foulard.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_soft_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Wide-range frequency offset estimator in a real-time coherent receiver"
    ]
  }
}
