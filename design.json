{
  "top": "eos_top",
  "files": [
    "rtl/common/eos_pkg.sv",
    "rtl/common/eos_sync.sv",
    "rtl/common/eos_reset_sync.sv",
    "rtl/common/eos_clock_gate.sv",
    "rtl/common/eos_clock_mux.sv",
    "rtl/lane/*.sv",
    "rtl/top/read/*.sv",
    "rtl/top/gfp/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 3.2149,
      "target_ns": 3.2149
    },
    {
      "port": "rx_clk1",
      "period_ns": 3.2149,
      "target_ns": 3.2149
    },
    {
      "port": "rx_clk2",
      "period_ns": 3.2149,
      "target_ns": 3.2149
    },
    {
      "port": "rx_clk3",
      "period_ns": 3.2149,
      "target_ns": 3.2149
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eos_tb",
    "files": [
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
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=groups +rx_ps=2070",
      "+test=alarms +rx_ps=2070",
      "+test=lcas +rx_ps=2070",
      "+test=idle",
      "+test=resets +rx_ps=2070",
      "+test=failures +rx_ps=2070",
      "+test=rebuilds +rx_ps=2070",
      "+test=hint +rx_ps=2070",
      "+test=banks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eos_model/receiver.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "eos_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eos_top/config.mk",
    "sdc": [
      "flow/eos_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
