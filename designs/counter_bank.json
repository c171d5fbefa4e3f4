{
  "top": "counter_bank",
  "files": ["rtl/common/regfile_128x64.v", "rtl/bank/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.2047, "target_ns": 1.2047}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "counter_bank_tb",
    "files": ["tb/bank/counter_bank_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=fixed_banks", "+test=same_voq", "+test=single_voq",
                 "+test=class_dest", "+test=conflict", "+test=reset", "+test=grant_zero",
                 "+test=reads", "+test=limit", "+test=req_ready", "+test=shared_bank"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref/ifi_ref_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/counter_bank.tcl", "sdc": ["constraints/counter_bank_func.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
