{
  "top": "jijiga_fbc",
  "files": [
    "build/eco-1.2/source/rtl/fbc_canceller.v",
    "build/eco-1.2/source/rtl/fbc_cdc_fifo.v",
    "build/eco-1.2/source/rtl/fbc_cdc_fifo_read.v",
    "build/eco-1.2/source/rtl/fbc_cdc_fifo_write.v",
    "build/eco-1.2/source/rtl/fbc_cdc_link.v",
    "build/eco-1.2/source/rtl/fbc_cfg_cdc.v",
    "build/eco-1.2/source/rtl/fbc_clkrst.v",
    "build/eco-1.2/source/rtl/fbc_clock_gate.v",
    "build/eco-1.2/source/rtl/fbc_clock_monitor.v",
    "build/eco-1.2/source/rtl/fbc_clock_mux.v",
    "build/eco-1.2/source/rtl/fbc_gain.v",
    "build/eco-1.2/source/rtl/fbc_jacobi.v",
    "build/eco-1.2/source/rtl/fbc_jacobi_angle.v",
    "build/eco-1.2/source/rtl/fbc_jacobi_cmac.v",
    "build/eco-1.2/source/rtl/fbc_jacobi_rotator.v",
    "build/eco-1.2/source/rtl/fbc_jacobi_sweep.v",
    "build/eco-1.2/source/rtl/fbc_jacobi_transform.v",
    "build/eco-1.2/source/rtl/fbc_lanes.v",
    "build/eco-1.2/source/rtl/fbc_pkt_port.v",
    "build/eco-1.2/source/rtl/fbc_regs.v",
    "build/eco-1.2/source/rtl/fbc_reset_sync.v",
    "build/eco-1.2/source/rtl/fbc_rx_port.v",
    "build/eco-1.2/source/rtl/fbc_sched.v",
    "build/eco-1.2/source/rtl/fbc_spatial.v",
    "build/eco-1.2/source/rtl/fbc_sram_1p_256x64.v",
    "build/eco-1.2/source/rtl/fbc_sram_1p_512x64.v",
    "build/eco-1.2/source/rtl/fbc_sram_2p_256x32.v",
    "build/eco-1.2/source/rtl/fbc_sync.v",
    "build/eco-1.2/source/rtl/fbc_tracker.v",
    "build/eco-1.2/source/rtl/fbc_tx_port.v",
    "build/eco-1.2/source/rtl/jijiga_fbc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "rx_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "tx_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jijiga_fbc_tb",
    "files": [
      "tb/fbc_ref_pkg.sv",
      "tb/jijiga_fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_tx",
      "+test=reset_cfg",
      "+test=clock_stop",
      "+test=sup_stop",
      "+test=stops4 +seed=1",
      "+test=stops4 +seed=2",
      "+test=refresh",
      "+test=eig_read",
      "+test=pkt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/datapath.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jijiga_fbc.func.sdc"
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
