{
  "top": "zelkova_rae",
  "files": [
    "rtl/rae_tables_pkg.sv",
    "rtl/rae_sram_sp512x64.sv",
    "rtl/rae_sram_sp256x32.sv",
    "rtl/rae_sram_dp256x32.sv",
    "rtl/rae_clock_gate.sv",
    "rtl/rae_reset_sync.sv",
    "rtl/rae_pixel_writer.sv",
    "rtl/rae_image_store.sv",
    "rtl/rae_gather.sv",
    "rtl/rae_interp.sv",
    "rtl/rae_resampler.sv",
    "rtl/rae_accum.sv",
    "rtl/rae_mac_lane.sv",
    "rtl/rae_correlator.sv",
    "rtl/rae_sequencer.sv",
    "rtl/rae_ctl_bridge.sv",
    "rtl/rae_revision.sv",
    "rtl/rae_regfile.sv",
    "rtl/zelkova_rae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ctl_clk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zelkova_rae_tb",
    "files": [
      "tb/zelkova_rae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=poses +ctl_delay_ns=0.6",
      "+test=stream +seed=11",
      "+test=backpressure +ctl_delay_ns=0.6 +seed=12",
      "+test=axi +seed=13",
      "+test=axi +ctl_delay_ns=0.6 +seed=14",
      "+test=races +ctl_delay_ns=0.6 +seed=15",
      "+test=races +seed=16 +hold_lead=1",
      "+test=resets +seed=17",
      "+test=resets +ctl_delay_ns=0.6 +seed=18",
      "+test=status +ctl_delay_ns=0.6 +seed=19",
      "+test=irq_waiting +seed=20"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rae_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
