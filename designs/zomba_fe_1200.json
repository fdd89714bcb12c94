{
  "top": "zomba_fe",
  "files": [
    "rtl/common/zomba_clock_gate.sv",
    "rtl/common/zomba_reset_sync.sv",
    "rtl/common/zomba_sync2.sv",
    "rtl/lane/cordic.sv",
    "rtl/lane/fd_coeff.sv",
    "rtl/lane/fd_filter.sv",
    "rtl/lane/gain_scale.sv",
    "rtl/lane/output_fifo.sv",
    "rtl/lane/path_mac.sv",
    "rtl/lane/phase_offset.sv",
    "rtl/lane/pipe_delay.sv",
    "rtl/lane/zomba_lane.sv",
    "rtl/top/ahb_regs.sv",
    "rtl/top/bank_wrapper.sv",
    "rtl/top/clock_controller.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/history.sv",
    "rtl/top/host_bridge.sv",
    "rtl/top/input_buffer.sv",
    "rtl/top/metal_revision.sv",
    "rtl/top/path_engine.sv",
    "rtl/top/regfile_wrapper.sv",
    "rtl/top/strobe_in.sv",
    "rtl/top/zomba_fe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "smp_clk",
      "period_ns": 4.0691,
      "target_ns": 4.0691
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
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
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "zomba_fe_tb",
    "files": [
      "tb/zomba_fe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_sample",
      "+test=reset_core",
      "+test=reset_host",
      "+test=limits",
      "+test=banks",
      "+test=host",
      "+test=capture",
      "+test=align",
      "+test=commit_edges",
      "+test=reset_edges",
      "+test=host_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zomba_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "zomba_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zomba_fe.func.sdc",
      "constraints/zomba_fe.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
