{
  "top": "ifi_top",
  "files": [
    "build/eco/src/rtl/common/*.v",
    "build/eco/src/rtl/bank/*.v",
    "build/eco/src/rtl/slice/*.v",
    "build/eco/src/rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "refclk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifi_tb",
    "files": [
      "build/eco/src/model/ref/ifi_ref_pkg.sv",
      "build/eco/src/tb/top/ifi_tb.sv"
    ],
    "inc": [
      "build/eco/src/tests/cases"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=single_voq",
      "+test=single_class",
      "+test=single_dest",
      "+test=half_load",
      "+test=deq_stall",
      "+test=late_all",
      "+test=reissue",
      "+test=core_reset",
      "+test=ref_reset",
      "+test=pll_switch",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ref/ifi_ref_pkg.sv",
  "macros": [
    "fabric_pll",
    "link_slice",
    "counter_bank",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/ifi_top.tcl",
    "sdc": [
      "constraints/ifi_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FIRM: A Class of Distributed Scheduling Algorithms for High-speed ATM Switches with Multiple Input Queues",
      "A study on scheduling algorithms for high-speed switching networks based on input-queuing"
    ]
  }
}
