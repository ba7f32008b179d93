{
  "top": "fps_lane",
  "files": [
    "rtl/common/fps_clock_gate.sv",
    "rtl/common/fps_mbist.sv",
    "rtl/common/fps_ram_256x128.sv",
    "rtl/common/fps_rf_128x64.sv",
    "rtl/lane/fps_dist_unit.sv",
    "rtl/lane/fps_lane.sv",
    "rtl/lane/fps_lane_reduce.sv",
    "rtl/lane/fps_lane_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fps_tb",
    "files": [
      "rtl/common/fps_sync.sv",
      "rtl/common/fps_rf_64x64.sv",
      "rtl/top/fps_async_fifo.sv",
      "rtl/top/fps_axis_term.sv",
      "rtl/top/fps_bound_unit.sv",
      "rtl/top/fps_check_enable.sv",
      "rtl/top/fps_dispatch.sv",
      "rtl/top/fps_join.sv",
      "rtl/top/fps_loader.sv",
      "rtl/top/fps_mbist_ctrl.sv",
      "rtl/top/fps_out_stream.sv",
      "rtl/top/fps_pair_queue.sv",
      "rtl/top/fps_reset_ctrl.sv",
      "rtl/top/fps_scan.sv",
      "rtl/top/fps_sequencer.sv",
      "rtl/top/fps_table.sv",
      "rtl/top/fps_top.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/fps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=throughput",
      "+test=sparse",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fps_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fps_lane/config.mk",
    "sdc": [
      "constraints/fps_lane.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
