{
  "top": "mxu_top",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/common/mxu_bank.sv",
    "rtl/common/mxu_icg.sv",
    "rtl/common/mxu_rbuf_ram.sv",
    "rtl/common/mxu_sync2.sv",
    "rtl/lane/mxu_lane.sv",
    "rtl/lane/mxu_lane_acc.sv",
    "rtl/lane/mxu_lane_bank.sv",
    "rtl/lane/mxu_lane_bqueue.sv",
    "rtl/lane/mxu_lane_cmdq.sv",
    "rtl/lane/mxu_lane_dot.sv",
    "rtl/lane/mxu_lane_execute.sv",
    "rtl/lane/mxu_lane_ldport.sv",
    "rtl/lane/mxu_lane_mac.sv",
    "rtl/lane/mxu_lane_upreg.sv",
    "rtl/lane/mxu_lane_wrarb.sv",
    "rtl/lane/mxu_lane_wrsteer.sv",
    "rtl/top/mxu_aligner.sv",
    "rtl/top/mxu_broadcast.sv",
    "rtl/top/mxu_lane_enable.sv",
    "rtl/top/mxu_load_path.sv",
    "rtl/top/mxu_oldest.sv",
    "rtl/top/mxu_regs.sv",
    "rtl/top/mxu_reset.sv",
    "rtl/top/mxu_ring_node.sv",
    "rtl/top/mxu_scoreboard.sv",
    "rtl/top/mxu_sequencer.sv",
    "rtl/top/mxu_store_collect.sv",
    "rtl/top/mxu_store_quarter.sv",
    "rtl/top/mxu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_tb",
    "files": [
      "tb/mxu_arch_pkg.sv",
      "tb/mxu_tb_pkg.sv",
      "tb/mxu_tb.sv",
      "tb/mxu_tb_cache.sv",
      "tb/mxu_tb_cases.sv",
      "tb/mxu_tb_dispatch.sv",
      "tb/mxu_tb_monitor.sv",
      "tb/mxu_tb_ordering.sv",
      "tb/mxu_tb_regs.sv",
      "tb/mxu_tb_resets.sv",
      "tb/mxu_tb_ring.sv",
      "tb/mxu_tb_sink.sv",
      "tb/mxu_tb_traffic.sv",
      "tb/mxu_tb_loadpath.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reorder",
      "+test=window",
      "+test=hazards",
      "+test=stalls",
      "+test=conflict",
      "+test=resets",
      "+test=ring",
      "+test=errors,loadpath",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=resets +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "mxu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu_top/config.mk",
    "sdc": [
      "flow/mxu_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}