{
  "top": "zomba_fe",
  "files": [
    "build/rev1/src/rtl/common/zomba_clock_gate.sv",
    "build/rev1/src/rtl/common/zomba_reset_sync.sv",
    "build/rev1/src/rtl/common/zomba_sync2.sv",
    "build/rev1/src/rtl/lane/cordic.sv",
    "build/rev1/src/rtl/lane/fd_coeff.sv",
    "build/rev1/src/rtl/lane/fd_filter.sv",
    "build/rev1/src/rtl/lane/gain_scale.sv",
    "build/rev1/src/rtl/lane/output_fifo.sv",
    "build/rev1/src/rtl/lane/path_mac.sv",
    "build/rev1/src/rtl/lane/phase_offset.sv",
    "build/rev1/src/rtl/lane/pipe_delay.sv",
    "build/rev1/src/rtl/lane/zomba_lane.sv",
    "build/rev1/src/rtl/top/ahb_regs.sv",
    "build/rev1/src/rtl/top/bank_wrapper.sv",
    "build/rev1/src/rtl/top/clock_controller.sv",
    "build/rev1/src/rtl/top/core_regs.sv",
    "build/rev1/src/rtl/top/history.sv",
    "build/rev1/src/rtl/top/host_bridge.sv",
    "build/rev1/src/rtl/top/input_buffer.sv",
    "build/rev1/src/rtl/top/metal_revision.sv",
    "build/rev1/src/rtl/top/path_engine.sv",
    "build/rev1/src/rtl/top/regfile_wrapper.sv",
    "build/rev1/src/rtl/top/strobe_in.sv",
    "build/rev1/src/rtl/top/zomba_fe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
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
      "build/rev1/src/tb/zomba_fe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev1/src/tests/cases"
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
  "model": "build/rev1/src/model/zomba_model.py",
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
