{
  "top": "utr",
  "files": [
    "build/meco/src/rtl/utr_sync.sv",
    "build/meco/src/rtl/utr_reset_sync.sv",
    "build/meco/src/rtl/utr_clock_gate.sv",
    "build/meco/src/rtl/utr_sram_2p256x32.sv",
    "build/meco/src/rtl/utr_sram_1p256x64.sv",
    "build/meco/src/rtl/utr_sram_1p64x64.sv",
    "build/meco/src/rtl/utr_intake.sv",
    "build/meco/src/rtl/utr_grant_queue.sv",
    "build/meco/src/rtl/utr_timing_table.sv",
    "build/meco/src/rtl/utr_dispatch.sv",
    "build/meco/src/rtl/utr_fetch.sv",
    "build/meco/src/rtl/utr_estimator.sv",
    "build/meco/src/rtl/utr_scheduler.sv",
    "build/meco/src/rtl/utr_nco.sv",
    "build/meco/src/rtl/utr_delay_line.sv",
    "build/meco/src/rtl/utr_coef.sv",
    "build/meco/src/rtl/utr_fir.sv",
    "build/meco/src/rtl/utr_output.sv",
    "build/meco/src/rtl/utr_csr_port.sv",
    "build/meco/src/rtl/utr_csr.sv",
    "build/meco/src/rtl/utr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.512,
      "target_ns": 7.512
    },
    {
      "port": "sample_clk",
      "period_ns": 10.417,
      "target_ns": 10.417
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "utr_tb",
    "files": [
      "build/meco/src/tb/utr_tb_pkg.sv",
      "build/meco/src/tb/utr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sample_reset,stale_samples,core_reset_restart",
      "+test=bonded",
      "+test=reject",
      "+test=stress",
      "+test=registers,config_lock",
      "+test=timebase,time_origin",
      "+test=drift",
      "+test=reg_reset,core_reset,reset_sweep,port_reset,release_sweep",
      "+test=stress,core_reset +seed=2",
      "+test=count_wrap,full_burst,wrap_core_reset",
      "+test=lag"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/meco/src/model/utr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/utr.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
