{
  "top": "pitta_mpa",
  "files": [
    "rtl/mpa_pkg.sv",
    "rtl/common/mpa_clock_gate.sv",
    "rtl/common/mpa_sram_64x256.sv",
    "rtl/common/mpa_sram_256x128.sv",
    "rtl/common/mpa_sram_256x64.sv",
    "rtl/common/mpa_reset_bridge.sv",
    "rtl/common/mpa_reset_copy.sv",
    "rtl/partition/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9433,
      "target_ns": 0.9433
    },
    {
      "port": "fab_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pitta_mpa_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=random_culls +case=random_culls +seed=1 +then=backpressure:random_culls:3,credit_starve:random_culls:5",
      "+test=short_empty +case=short_empty +then=malformed:malformed,boundary_4k:boundary_4k,credit_starve:credit_starve:2",
      "+test=config_between +case=config_between +then=latency_64:empty_after_full",
      "+test=reset_core +case=reset_before +case2=reset_after",
      "+test=reset_fab +case=sole_references +seed=4",
      "+test=reset_pulse +case=full_references +pulse=launch",
      "+test=reset_pulse +case=reset_before +pulse=raster",
      "+test=reset_pulse +case=reset_before +pulse=read",
      "+test=reset_credit +case=reset_credit",
      "+test=read_rate +case=culled_reads",
      "+test=page_end +case=page_end_list"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mpa_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "mpa_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pitta_mpa/config.mk",
    "sdc": [
      "constraints/pitta_mpa.func.sdc",
      "constraints/pitta_mpa.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_meshlet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
