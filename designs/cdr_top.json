{
  "top": "cdr_top",
  "files": [
    "rtl/common/cdr_pkg.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_2clk_64x64.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/elastic_buffer.sv",
    "rtl/lane/crossing_detector.sv",
    "rtl/lane/phase_detector.sv",
    "rtl/lane/phase_accumulator.sv",
    "rtl/lane/decision_slots.sv",
    "rtl/lane/eye_monitor.sv",
    "rtl/lane/lane_datapath.sv",
    "rtl/lane/lane_registers.sv",
    "rtl/lane/cdr_lane.sv",
    "rtl/common/sram_1p_256x128.sv",
    "rtl/top/command_parser.sv",
    "rtl/top/freq_integrator.sv",
    "rtl/top/lane_crossbar.sv",
    "rtl/top/pattern_trigger.sv",
    "rtl/top/capture_ring.sv",
    "rtl/top/lane_port_registers.sv",
    "rtl/top/cdr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk0",
      "period_ns": 1.0663,
      "target_ns": 1.0663
    },
    {
      "port": "lane_clk1",
      "period_ns": 1.0663,
      "target_ns": 1.0663
    },
    {
      "port": "lane_clk2",
      "period_ns": 1.0663,
      "target_ns": 1.0663
    },
    {
      "port": "lane_clk3",
      "period_ns": 1.0663,
      "target_ns": 1.0663
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdr_tb",
    "files": [
      "tb/cdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=disable",
      "+test=stop",
      "+test=ppm",
      "+test=readout",
      "+test=ssc",
      "+test=overrate",
      "+test=jitter",
      "+test=static",
      "+test=exact",
      "+test=eye"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "cdr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdr_top/config.mk",
    "sdc": [
      "constraints/cdr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
