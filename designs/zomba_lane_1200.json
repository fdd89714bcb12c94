{
  "top": "zomba_lane",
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
    "rtl/lane/zomba_lane.sv"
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
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_fifo_core_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_fifo_smp_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "zomba_fe_tb",
    "files": [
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
      "rtl/top/zomba_fe.sv",
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeregfile_32x46.v",
      "tb/zomba_fe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zomba_lane.func.sdc",
      "constraints/zomba_lane.shift.sdc"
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
