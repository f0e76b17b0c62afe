{
  "top": "crake_mer",
  "files": [
    "rtl/mer_pkg.sv",
    "rtl/mer_sync.sv",
    "rtl/mer_reset_sync.sv",
    "rtl/mer_resets.sv",
    "rtl/mer_clock_gate.sv",
    "rtl/mer_bist_collar.sv",
    "rtl/mer_sram_1024x64.sv",
    "rtl/mer_sram_1024x32.sv",
    "rtl/mer_sram_256x32.sv",
    "rtl/mer_fe_fifo.sv",
    "rtl/mer_fe_tracker.sv",
    "rtl/mer_fe.sv",
    "rtl/mer_ti.sv",
    "rtl/mer_fi_fifo.sv",
    "rtl/mer_fi.sv",
    "rtl/mer_eq_square.sv",
    "rtl/mer_eq.sv",
    "rtl/mer_acc.sv",
    "rtl/mer_ring_bank.sv",
    "rtl/mer_ring_registers.sv",
    "rtl/mer_ring.sv",
    "rtl/mer_tap.sv",
    "rtl/mer_mbist.sv",
    "rtl/crake_mer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.943,
      "target_ns": 9.943
    },
    {
      "port": "fe_clk",
      "period_ns": 36.456,
      "target_ns": 36.456
    },
    {
      "port": "ring_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    },
    {
      "port": "tap_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crake_mer_tb",
    "files": [
      "tb/crake_mer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=bist",
      "+test=reset_chip",
      "+test=reset_tap",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=window",
      "+test=frame",
      "+test=phases",
      "+test=reset_fifo",
      "+test=breaks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mer_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
