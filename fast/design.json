{
  "top": "srspm",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/handshake.sv",
    "rtl/pass_stage.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/sincos_rom.sv",
    "rtl/srs_ingest.sv",
    "rtl/seq_gen.sv",
    "rtl/correlator.sv",
    "rtl/ifft_bank_map.sv",
    "rtl/ifft_group_map.sv",
    "rtl/ifft_engine.sv",
    "rtl/power_accum.sv",
    "rtl/detector.sv",
    "rtl/zoom_lane.sv",
    "rtl/zoom_ctrl.sv",
    "rtl/cordic.sv",
    "rtl/report_out.sv",
    "rtl/meas_ctrl.sv",
    "rtl/srspm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "clk_ring",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srspm_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_256x32.v",
      "tb/srspm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=unmapped",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=malformed",
      "+test=nodetect",
      "+test=edges",
      "+test=passthrough",
      "+test=truth",
      "+test=scale",
      "+test=cfgchange"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srspm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fast.tcl",
    "sdc": [
      "constraints/srspm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_measurement_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
