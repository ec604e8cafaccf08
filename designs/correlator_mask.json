{
  "top": "correlator",
  "files": [
    "build/correlator_mask/source/rtl/clock_gate.sv",
    "build/correlator_mask/source/rtl/synchronizer.sv",
    "build/correlator_mask/source/rtl/map_sram.sv",
    "build/correlator_mask/source/rtl/matcher_pair.sv",
    "build/correlator_mask/source/rtl/matcher_pair_matrix.sv",
    "build/correlator_mask/source/rtl/matcher_group_best_two.sv",
    "build/correlator_mask/source/rtl/matcher_best_two.sv",
    "build/correlator_mask/source/rtl/matcher_pick.sv",
    "build/correlator_mask/source/rtl/matcher_window.sv",
    "build/correlator_mask/source/rtl/matcher.sv",
    "build/correlator_mask/source/rtl/input_capture.sv",
    "build/correlator_mask/source/rtl/anode_delay.sv",
    "build/correlator_mask/source/rtl/map_lookup.sv",
    "build/correlator_mask/source/rtl/event_assembly.sv",
    "build/correlator_mask/source/rtl/spine_station.sv",
    "build/correlator_mask/source/rtl/lct_format.sv",
    "build/correlator_mask/source/rtl/config_bank.sv",
    "build/correlator_mask/source/rtl/map_access.sv",
    "build/correlator_mask/source/rtl/ring_node.sv",
    "build/correlator_mask/source/rtl/ring_control.sv",
    "build/correlator_mask/source/rtl/correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bx",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "correlator_tb",
    "files": [
      "build/correlator_mask/source/model/matcher_model.sv",
      "build/correlator_mask/source/model/correlator_model.sv",
      "build/correlator_mask/source/tb/correlator_tb.sv"
    ],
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
      "+test=test_mode",
      "+test=mask",
      "+test=mask_reset +verilator+rand+reset+2 +verilator+seed+34",
      "+test=mask_workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/correlator_mask/source/model/correlator_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "matcher"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/correlator/config.mk",
    "sdc": [
      "flow/correlator/correlator.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
