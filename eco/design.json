{
  "top": "srspm",
  "files": [
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/handshake.sv",
    "build/eco/src/rtl/pass_stage.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/ring_regs.sv",
    "build/eco/src/rtl/sincos_rom.sv",
    "build/eco/src/rtl/srs_ingest.sv",
    "build/eco/src/rtl/seq_gen.sv",
    "build/eco/src/rtl/correlator.sv",
    "build/eco/src/rtl/ifft_bank_map.sv",
    "build/eco/src/rtl/ifft_group_map.sv",
    "build/eco/src/rtl/ifft_engine.sv",
    "build/eco/src/rtl/power_accum.sv",
    "build/eco/src/rtl/detector.sv",
    "build/eco/src/rtl/zoom_lane.sv",
    "build/eco/src/rtl/zoom_ctrl.sv",
    "build/eco/src/rtl/cordic.sv",
    "build/eco/src/rtl/report_out.sv",
    "build/eco/src/rtl/meas_ctrl.sv",
    "build/eco/src/rtl/srspm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7092,
      "target_ns": 0.7092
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
      "build/eco/src/tb/models/fakeram_256x128.v",
      "build/eco/src/tb/models/fakeram7_256x32.v",
      "build/eco/src/tb/srspm_tb.sv"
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
    "config": "flow/settings.tcl",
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
