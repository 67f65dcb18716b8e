{
  "top": "bse",
  "files": [
    "build/eco_src/cutoff16/rtl/bse_sync.v",
    "build/eco_src/cutoff16/rtl/bse_icg.v",
    "build/eco_src/cutoff16/rtl/bse_sram_q.v",
    "build/eco_src/cutoff16/rtl/bse_sram_e.v",
    "build/eco_src/cutoff16/rtl/bse_ring.v",
    "build/eco_src/cutoff16/rtl/bse_cfg.v",
    "build/eco_src/cutoff16/rtl/bse_qbuf.v",
    "build/eco_src/cutoff16/rtl/bse_lane.v",
    "build/eco_src/cutoff16/rtl/bse_tree_csa.v",
    "build/eco_src/cutoff16/rtl/bse_cluster.v",
    "build/eco_src/cutoff16/rtl/bse_tree_center.v",
    "build/eco_src/cutoff16/rtl/bse_acc.v",
    "build/eco_src/cutoff16/rtl/bse_scorer.v",
    "build/eco_src/cutoff16/rtl/bse_estore.v",
    "build/eco_src/cutoff16/rtl/bse_exp2.v",
    "build/eco_src/cutoff16/rtl/bse_softmax.v",
    "build/eco_src/cutoff16/rtl/bse_sort8.v",
    "build/eco_src/cutoff16/rtl/bse_merge_side.v",
    "build/eco_src/cutoff16/rtl/bse_sorter.v",
    "build/eco_src/cutoff16/rtl/bse_thresh.v",
    "build/eco_src/cutoff16/rtl/bse.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
    "top": "bse_tb",
    "files": [
      "build/eco_src/cutoff16/tb/bse_tb_model.sv",
      "build/eco_src/cutoff16/tb/bse_power_checks.sv",
      "build/eco_src/cutoff16/tb/bse_tb.sv"
    ],
    "defines": [
      "BSE_POWER_CHECKS"
    ],
    "inc": [],
    "data": [
      "build/eco_src/cutoff16/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=build/eco_src/cutoff16/tests/cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=min_reset",
      "+test=back_to_back",
      "+test=long_short",
      "+test=row_lengths"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco_src/cutoff16/model/bse_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
