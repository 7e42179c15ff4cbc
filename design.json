{
  "top": "prc",
  "files": [
    "rtl/prc_recip_table.sv",
    "rtl/prc_recip.sv",
    "rtl/prc_scalar.sv",
    "rtl/prc_lane.sv",
    "rtl/prc_factor_rf.sv",
    "rtl/prc_sequencer.sv",
    "rtl/prc_stream_in.sv",
    "rtl/prc_stream_out.sv",
    "rtl/prc_slot_ctrl.sv",
    "rtl/prc_sram_256x64.sv",
    "rtl/prc_sram_128x64.sv",
    "rtl/prc_clock_gate.sv",
    "rtl/prc_reset_sync.sv",
    "rtl/prc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "prc_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/prc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=config_change",
      "+test=singular",
      "+test=hard",
      "+test=framing",
      "+test=reset_input +seed=1",
      "+test=reset_output +seed=1",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=full"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/prc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subband_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
