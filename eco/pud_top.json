{
  "top": "pud_top",
  "files": ["build/eco/src/rtl/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pud_tb",
    "files": ["build/eco/src/tb/pud_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "macros": ["fakeram7_256x32", "fakeregfile_32x46", "pud_part"],
  "platform": "asap7",
  "flow": {"config": "flow/pud_top.cfg.tcl", "sdc": ["flow/pud_top.sdc"]},
  "goal": {"figure": "bench_alloc_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["3GPP TS 38.211, clauses 5.2.1 and 6.4.1.3.2"]}
}
