{
  "top": "pud_part",
  "files": ["build/eco/src/rtl/pud_part.v", "build/eco/src/rtl/part_*.v", "build/eco/src/rtl/pud_sram_256x32.v",
            "build/eco/src/rtl/pud_rf_32x46.v", "build/eco/src/rtl/pud_clock_gate.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pud_tb",
    "files": ["build/eco/src/rtl/pud_top.v", "build/eco/src/rtl/top_*.v", "build/eco/src/tb/pud_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_part0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=paths",
      "+test=fullscale",
      "+test=backtoback",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_transform",
      "+test=reset_stall",
      "+test=reset_min +seed=3",
      "+test=review",
      "+test=eco"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/pud_model.py",
  "macros": ["fakeram7_256x32", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/pud_part.cfg.tcl", "sdc": ["flow/pud_part.sdc"]},
  "goal": {"figure": "bench_alloc_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["3GPP TS 38.211, clauses 5.2.1 and 6.4.1.3.2"]}
}
