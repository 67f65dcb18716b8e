{
  "top": "bse",
  "files": [
    "rtl/bse_sync.v",
    "rtl/bse_icg.v",
    "rtl/bse_sram_q.v",
    "rtl/bse_sram_e.v",
    "rtl/bse_ring.v",
    "rtl/bse_cfg.v",
    "rtl/bse_qbuf.v",
    "rtl/bse_lane.v",
    "rtl/bse_tree_csa.v",
    "rtl/bse_cluster.v",
    "rtl/bse_tree_center.v",
    "rtl/bse_acc.v",
    "rtl/bse_scorer.v",
    "rtl/bse_estore.v",
    "rtl/bse_exp2.v",
    "rtl/bse_softmax.v",
    "rtl/bse_sort8.v",
    "rtl/bse_merge_side.v",
    "rtl/bse_sorter.v",
    "rtl/bse_thresh.v",
    "rtl/bse.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bse_tb",
    "files": ["tb/bse_tb_model.sv", "tb/bse_power_checks.sv", "tb/bse_tb.sv"],
    "defines": ["BSE_POWER_CHECKS"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=cases", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
                 "+test=core_reset", "+test=ring_reset", "+test=min_reset", "+test=back_to_back", "+test=long_short",
                 "+test=row_lengths"]
  },
  "spec": "doc/plan.rst",
  "model": "model/bse_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
