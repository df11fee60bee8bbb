{
  "top": "vdisp",
  "files": [
    "rtl/vdisp_clock_gate.sv",
    "rtl/vdisp_sram.sv",
    "rtl/vdisp_intake.sv",
    "rtl/vdisp_hist.sv",
    "rtl/vdisp_hough.sv",
    "rtl/vdisp_dp.sv",
    "rtl/vdisp_colscan.sv",
    "rtl/vdisp_packer.sv",
    "rtl/vdisp_regs.sv",
    "rtl/vdisp_seq.sv",
    "rtl/vdisp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "axil_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "vdisp_tb",
    "files": ["tb/vdisp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=phase",
      "+test=tready",
      "+test=framing",
      "+test=regs",
      "+test=road",
      "+test=fit",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vdisp_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/vdisp_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
