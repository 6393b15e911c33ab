{
  "top": "mxu_top",
  "files": [
    "build/eco-src/rtl/mxu_pkg.sv",
    "build/eco-src/rtl/common/mxu_bank.sv",
    "build/eco-src/rtl/common/mxu_icg.sv",
    "build/eco-src/rtl/common/mxu_rbuf_ram.sv",
    "build/eco-src/rtl/common/mxu_sync2.sv",
    "build/eco-src/rtl/lane/mxu_lane.sv",
    "build/eco-src/rtl/lane/mxu_lane_acc.sv",
    "build/eco-src/rtl/lane/mxu_lane_bank.sv",
    "build/eco-src/rtl/lane/mxu_lane_bqueue.sv",
    "build/eco-src/rtl/lane/mxu_lane_cmdq.sv",
    "build/eco-src/rtl/lane/mxu_lane_dot.sv",
    "build/eco-src/rtl/lane/mxu_lane_execute.sv",
    "build/eco-src/rtl/lane/mxu_lane_ldport.sv",
    "build/eco-src/rtl/lane/mxu_lane_mac.sv",
    "build/eco-src/rtl/lane/mxu_lane_upreg.sv",
    "build/eco-src/rtl/lane/mxu_lane_wrarb.sv",
    "build/eco-src/rtl/lane/mxu_lane_wrsteer.sv",
    "build/eco-src/rtl/top/mxu_aligner.sv",
    "build/eco-src/rtl/top/mxu_broadcast.sv",
    "build/eco-src/rtl/top/mxu_lane_enable.sv",
    "build/eco-src/rtl/top/mxu_load_path.sv",
    "build/eco-src/rtl/top/mxu_oldest.sv",
    "build/eco-src/rtl/top/mxu_regs.sv",
    "build/eco-src/rtl/top/mxu_reset.sv",
    "build/eco-src/rtl/top/mxu_ring_node.sv",
    "build/eco-src/rtl/top/mxu_scoreboard.sv",
    "build/eco-src/rtl/top/mxu_sequencer.sv",
    "build/eco-src/rtl/top/mxu_store_collect.sv",
    "build/eco-src/rtl/top/mxu_store_quarter.sv",
    "build/eco-src/rtl/top/mxu_top.sv"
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
      "build/eco-src/tb/mxu_arch_pkg.sv",
      "build/eco-src/tb/mxu_tb_pkg.sv",
      "build/eco-src/tb/mxu_tb.sv",
      "build/eco-src/tb/mxu_tb_cache.sv",
      "build/eco-src/tb/mxu_tb_cases.sv",
      "build/eco-src/tb/mxu_tb_dispatch.sv",
      "build/eco-src/tb/mxu_tb_monitor.sv",
      "build/eco-src/tb/mxu_tb_ordering.sv",
      "build/eco-src/tb/mxu_tb_regs.sv",
      "build/eco-src/tb/mxu_tb_resets.sv",
      "build/eco-src/tb/mxu_tb_ring.sv",
      "build/eco-src/tb/mxu_tb_sink.sv",
      "build/eco-src/tb/mxu_tb_traffic.sv",
      "build/eco-src/tb/mxu_tb_loadpath.sv",
      "build/eco-src/tb/mxu_tb_contest.sv"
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