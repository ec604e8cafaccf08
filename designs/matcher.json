{
  "top": "matcher",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/matcher_pair.sv",
    "rtl/matcher_pair_matrix.sv",
    "rtl/matcher_group_best_two.sv",
    "rtl/matcher_best_two.sv",
    "rtl/matcher_pick.sv",
    "rtl/matcher_window.sv",
    "rtl/matcher.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_bx", "period_ns": 12.475, "target_ns": 12.475}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "matcher_tb",
    "files": ["model/matcher_model.sv", "tb/matcher_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=ghost",
      "+test=ties",
      "+test=edges",
      "+test=clear +seed=3",
      "+test=reset +seed=4",
      "+test=soak +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/matcher_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/matcher/config.mk", "sdc": ["flow/matcher/matcher.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
