{
  "top": "pcd_slice",
  "files": [
    "rtl/pcd_clock_gate.sv",
    "rtl/pcd_sync.sv",
    "rtl/pcd_reset_sync.sv",
    "rtl/pcd_sram.sv",
    "rtl/pcd_gf_multiply.sv",
    "rtl/pcd_gf_inverse_cube.sv",
    "rtl/pcd_gf_log.sv",
    "rtl/pcd_gf_segment_sum.sv",
    "rtl/pcd_engine.sv",
    "rtl/pcd_engine_port.sv",
    "rtl/pcd_bank.sv",
    "rtl/pcd_ingress.sv",
    "rtl/pcd_egress.sv",
    "rtl/pcd_stall_breaker.sv",
    "rtl/pcd_sequencer_decode.sv",
    "rtl/pcd_sequencer.sv",
    "rtl/pcd_config_crossing.sv",
    "rtl/pcd_counters.sv",
    "rtl/pcd_apb_slave.sv",
    "rtl/pcd_registers.sv",
    "rtl/pcd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcd_slice_tb",
    "files": [
      "tb/pcd_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stall",
      "+test=limits",
      "+test=table",
      "+test=framing",
      "+test=config",
      "+test=apb",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_sweep +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pcd_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
