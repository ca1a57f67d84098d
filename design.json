{
  "top": "sgpm",
  "files": ["rtl/sgpm_pkg.sv", "rtl/sgpm.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "sgpm_tb",
    "files": ["tb/sgpm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/sgpm_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/sgpm_func.sdc"]},
  "goal": {"figure": "ctu_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
