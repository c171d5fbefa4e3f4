{
  "top": "link_slice",
  "files": ["rtl/common/sram_64x256.v", "rtl/common/sram_64x28.v", "rtl/slice/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.2047, "target_ns": 1.2047}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "link_slice_tb",
    "files": ["tb/slice/link_slice_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=arbiter", "+test=refuse", "+test=reissue", "+test=late",
                 "+test=all_late", "+test=void", "+test=epoch", "+test=half_load", "+test=reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref/ifi_ref_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/link_slice.tcl", "sdc": ["constraints/link_slice_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_cell", "claimed": null},
  "lineage": {"kind": "own", "documents": ["FIRM: A Class of Distributed Scheduling Algorithms for High-speed ATM Switches with Multiple Input Queues"]}
}
