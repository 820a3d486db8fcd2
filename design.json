{
  "top": "mce",
  "files": [
    "rtl/mce_sync.v",
    "rtl/mce_reset_sync.v",
    "rtl/mce_clock_gate.v",
    "rtl/mce_bank.v",
    "rtl/mce_queue_ram.v",
    "rtl/mce_config.v",
    "rtl/mce_ingress.v",
    "rtl/mce_report.v",
    "rtl/mce_tree.v",
    "rtl/mce_fill.v",
    "rtl/mce_bucket_manager.v",
    "rtl/mce.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mce_tb",
    "files": ["model/mce_model.sv", "tb/mce_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=basic", "+test=sweep", "+test=migrate", "+test=cancel", "+test=full",
                 "+test=wrap +wraps=1", "+test=backpressure", "+test=reset +verilator+rand+reset+2",
                 "+test=config", "+test=throughput", "+test=workload", "+test=random"]
  },
  "spec": "doc/spec.rst",
  "model": "model/mce_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
