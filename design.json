{
  "top": "daphnite",
  "files": [
    "rtl/daphnite_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/delay_line.sv",
    "rtl/crc16_nibble.sv",
    "rtl/clock_reset.sv",
    "rtl/ingress.sv",
    "rtl/async_fifo.sv",
    "rtl/egress.sv",
    "rtl/credit_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/round_robin.sv",
    "rtl/assigner.sv",
    "rtl/scheduler.sv",
    "rtl/descriptor.sv",
    "rtl/output_unit.sv",
    "rtl/spi_slave.sv",
    "rtl/status.sv",
    "rtl/mbist.sv",
    "rtl/daphnite_core.sv",
    "rtl/daphnite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_link",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "in0_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "in1_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "in2_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "in3_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_spi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "daphnite_tb",
    "files": [
      "tb/daphnite_model.sv",
      "tb/daphnite_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=credit",
      "+test=assign",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_spi",
      "+test=sweep",
      "+test=spi +verilator+rand+reset+2 +verilator+seed+10",
      "+test=bist",
      "+test=latency",
      "+test=mixed +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/daphnite_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}