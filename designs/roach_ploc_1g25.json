{
  "top": "roach_ploc",
  "files": [
    "rtl/roach_ploc_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/bank_port.sv",
    "rtl_1g25/distance_unit.sv",
    "rtl_1g25/distance_array.sv",
    "rtl/running_minimum.sv",
    "rtl/pair_detector.sv",
    "rtl/compactor.sv",
    "rtl_1g25/leaf_loader.sv",
    "rtl_1g25/build_controller.sv",
    "rtl_1g25/node_drain.sv",
    "rtl/ring_register.sv",
    "rtl_1g25/roach_ploc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.800, "target_ns": 0.800},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "roach_ploc_tb",
    "files": ["build/roach_ploc_eco/src/tb/ring_block_model.sv", "build/roach_ploc_eco/src/tb/roach_ploc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=small",
      "+test=sizes",
      "+test=identical",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=start_clear",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=back_to_back",
      "+test=status_sweep",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/roach_ploc_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/roach_ploc.func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Acceleration Data Structure Hardware (Viitanen et al., SIGGRAPH 2019)"]}
}
