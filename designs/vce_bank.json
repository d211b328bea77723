{
  "top": "vce_bank",
  "files": [
    "rtl/vce_pkg.sv",
    "rtl/vce_sync.sv",
    "rtl/vce_clock_gate.sv",
    "rtl/vce_ram_128x64.sv",
    "rtl/vce_ram_32x46.sv",
    "rtl/vce_fp_reduce.sv",
    "rtl/vce_forward.sv",
    "rtl/vce_tag_array.sv",
    "rtl/vce_data_array.sv",
    "rtl/vce_mshr_file.sv",
    "rtl/vce_bank_input.sv",
    "rtl/vce_bank_seq.sv",
    "rtl/vce_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vce_top_tb",
    "files": [
      "rtl/vce_clock_mux.sv",
      "rtl/vce_pub.sv",
      "rtl/vce_miss_arbiter.sv",
      "rtl/vce_fill_path.sv",
      "rtl/vce_wb_stage.sv",
      "rtl/vce_wb_path.sv",
      "rtl/vce_flush_ctrl.sv",
      "rtl/vce_hash.sv",
      "rtl/vce_lane.sv",
      "rtl/vce_crossbar.sv",
      "rtl/vce_axi_regs.sv",
      "rtl/vce_shift_phase.sv",
      "rtl/vce_scan_retime.sv",
      "rtl/vce_clock_ctrl.sv",
      "rtl/vce_top.sv",
      "tb/vce_tb_pkg.sv",
      "tb/vce_top_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=vertex",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=ordering",
      "+test=flush",
      "+test=resets",
      "+test=shift",
      "+test=random +seed=3",
      "+test=sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/reference/vce_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/vce_bank/config.mk", "sdc": ["constraints/vce_bank_func.sdc", "constraints/vce_bank_shift.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
