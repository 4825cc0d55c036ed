{
  "top": "desman_lmu",
  "files": [
    "rtl/lmu_pkg.sv",
    "rtl/lmu_clock_gate.sv",
    "rtl/lmu_sram_256x32.sv",
    "rtl/lmu_xbar_stage.sv",
    "rtl/lmu_addr_unit.sv",
    "rtl/lmu_req_queue.sv",
    "rtl/lmu_ret_queue.sv",
    "rtl/lmu_bank.sv",
    "rtl/lmu_sync.sv",
    "rtl/lmu_reset_sync.sv",
    "rtl/lmu_quad.sv",
    "rtl/lmu_pattern_table.sv",
    "rtl/lmu_cmd_port.sv",
    "rtl/lmu_scheduler.sv",
    "rtl/lmu_return_port.sv",
    "rtl/lmu_reg_port.sv",
    "rtl/desman_lmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "desman_lmu_tb",
    "files": [
      "model/lmu_model.sv",
      "tb/desman_lmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=private +seed=2",
      "+test=patterns +seed=3",
      "+test=conflicts +seed=4",
      "+test=backpressure +seed=5",
      "+test=regport +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_core +seed=11 +reset_at_start",
      "+test=reset_reg +seed=8",
      "+test=idle +seed=9",
      "+test=mixed +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lmu_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "lmu_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/desman_lmu/config.mk",
    "sdc": [
      "flow/constraints/desman_lmu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
