{
  "top": "eos_lane",
  "files": [
    "rtl/common/eos_pkg.sv",
    "rtl/common/eos_sync.sv",
    "rtl/common/eos_reset_sync.sv",
    "rtl/common/eos_clock_gate.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 3.2149,
      "target_ns": 3.2149
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eos_tb",
    "files": [
      "rtl/common/eos_clock_mux.sv",
      "rtl/top/read/*.sv",
      "rtl/top/gfp/*.sv",
      "rtl/top/*.sv",
      "tb/eos_tb_pkg.sv",
      "tb/eos_line_source.sv",
      "tb/eos_line_decoder.sv",
      "tb/eos_mac_model.sv",
      "tb/eos_lcas_monitor.sv",
      "tb/eos_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=alarms +rx_ps=2070",
      "+test=resets +rx_ps=2070",
      "+test=idle",
      "+test=groups +rx_ps=2070",
      "+test=packets +rx_ps=2070",
      "+test=hint +rx_ps=2070",
      "+test=failures +rx_ps=2070"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/eos_model/receiver.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eos_lane/config.mk",
    "sdc": [
      "flow/eos_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
