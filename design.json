{
  "top": "sgpm",
  "files": [
    "rtl/sgpm_pkg.sv",
    "rtl/sgpm.sv",
    "rtl/sgpm_blend.sv",
    "rtl/sgpm_clock_gate.sv",
    "rtl/sgpm_cmd.sv",
    "rtl/sgpm_core_reset.sv",
    "rtl/sgpm_gpm_weight.sv",
    "rtl/sgpm_hadamard8.sv",
    "rtl/sgpm_issue.sv",
    "rtl/sgpm_latency_check.sv",
    "rtl/sgpm_nbr_store.sv",
    "rtl/sgpm_org_queue.sv",
    "rtl/sgpm_pbuf.sv",
    "rtl/sgpm_pbuf_group.sv",
    "rtl/sgpm_pred.sv",
    "rtl/sgpm_pred_fetch.sv",
    "rtl/sgpm_pred_interp.sv",
    "rtl/sgpm_pred_project.sv",
    "rtl/sgpm_ram_64x256.sv",
    "rtl/sgpm_ref.sv",
    "rtl/sgpm_regs.sv",
    "rtl/sgpm_rf_128x64.sv",
    "rtl/sgpm_satd.sv",
    "rtl/sgpm_select.sv",
    "rtl/sgpm_status_xfer.sv",
    "rtl/sgpm_sync.sv",
    "rtl/sgpm_transpose.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sgpm_tb",
    "files": [
      "tb/sgpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset +hclk_ns=2.293",
      "+test=fabric_reset +hclk_ns=2.137",
      "+test=registers +hclk_ns=2.411",
      "+test=misaligned",
      "+test=edge",
      "+test=test_mode +hclk_ns=2.719",
      "+test=handover +hclk_ns=2.053",
      "+test=result_full"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sgpm_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sgpm_func.sdc"
    ]
  },
  "goal": {
    "figure": "ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
