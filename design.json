{
  "top": "ppm_demapper",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x32.sv",
    "rtl/slot_input.sv",
    "rtl/flux_estimator.sv",
    "rtl/kernel_fetch.sv",
    "rtl/correlator.sv",
    "rtl/trellis.sv",
    "rtl/survivor_memory.sv",
    "rtl/traceback.sv",
    "rtl/decision_link.sv",
    "rtl/ahb_slave.sv",
    "rtl/host_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/ppm_demapper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppm_demapper_tb",
    "files": [
      "model/ppm_model.sv",
      "tb/ppm_demapper_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=10.0",
      "+test=table",
      "+test=resets",
      "+test=margins",
      "+test=gaps",
      "+test=blocking",
      "+test=background",
      "+test=framing",
      "+test=credits",
      "+test=ahb",
      "+test=paths",
      "+test=ages"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ppm_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
