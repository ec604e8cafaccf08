{
  "top": "correlator",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/map_sram.sv",
    "rtl/matcher_pair.sv",
    "rtl/matcher_pair_matrix.sv",
    "rtl/matcher_group_best_two.sv",
    "rtl/matcher_best_two.sv",
    "rtl/matcher_pick.sv",
    "rtl/matcher_window.sv",
    "rtl/matcher.sv",
    "rtl/input_capture.sv",
    "rtl/anode_delay.sv",
    "rtl/map_lookup.sv",
    "rtl/event_assembly.sv",
    "rtl/spine_station.sv",
    "rtl/lct_format.sv",
    "rtl/config_bank.sv",
    "rtl/map_access.sv",
    "rtl/ring_node.sv",
    "rtl/ring_control.sv",
    "rtl/correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_bx", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "correlator_tb",
    "files": ["model/matcher_model.sv", "model/correlator_model.sv", "tb/correlator_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pairing",
      "+test=delays",
      "+test=bank_swap",
      "+test=reset_bx",
      "+test=reset_ring",
      "+test=phase",
      "+test=ring",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/correlator_model.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "matcher"],
  "platform": "sky130hd",
  "flow": {"config": "flow/correlator/config.mk", "sdc": ["flow/correlator/correlator.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
