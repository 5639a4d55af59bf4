{
  "top": "shiba_veu",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hq_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hq_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "shiba_veu_tb",
    "files": ["tb/shiba_veu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/shiba_veu_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_verbs_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
