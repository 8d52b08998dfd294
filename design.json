{
  "top": "koloa_thp",
  "files": [
    "rtl/thp_sync.sv",
    "rtl/thp_reset_sync.sv",
    "rtl/thp_clock_gate.sv",
    "rtl/thp_sram.sv",
    "rtl/thp_sym_in.sv",
    "rtl/thp_rpt_fifo.sv",
    "rtl/thp_est_wr.sv",
    "rtl/thp_seq.sv",
    "rtl/thp_mapper.sv",
    "rtl/thp_cancel.sv",
    "rtl/thp_cmac.sv",
    "rtl/thp_rotate.sv",
    "rtl/thp_out.sv",
    "rtl/thp_cordic.sv",
    "rtl/thp_factor.sv",
    "rtl/thp_reset_ctrl.sv",
    "rtl/thp_axi.sv",
    "rtl/thp_rev_ties.sv",
    "rtl/thp_mbist.sv",
    "rtl/thp_regs.sv",
    "rtl/thp_spare_cluster.sv",
    "rtl/thp_spare_set.sv",
    "rtl/koloa_thp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 14.284,
      "target_ns": 14.284
    },
    {
      "port": "rpt_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rpt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "koloa_thp_tb",
    "files": [
      "tb/koloa_thp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=core_reset +rpt_period_ns=50.0",
      "+test=axi_reset,drop_flags",
      "+test=rpt_reset +rpt_phase_ns=3.3",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=sweep_axi,mbist_quiet",
      "+test=sweep_rpt,mbist_good",
      "+test=idle_sets",
      "+test=axi_reset_symbol,mbist_straddle +rpt_period_ns=15.0",
      "+test=rpt_reset_symbol +rpt_period_ns=7.05",
      "+test=core_phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/koloa_thp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
