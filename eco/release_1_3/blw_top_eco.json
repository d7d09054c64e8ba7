{
  "top": "blw_top",
  "files": [
    "build/eco/src/rtl/blw_pkg.sv",
    "build/eco/src/rtl/blw_cfg_pkg.sv",
    "build/eco/src/rtl/blw_aligner.sv",
    "build/eco/src/rtl/blw_canceller.sv",
    "build/eco/src/rtl/blw_cfg_decoder.sv",
    "build/eco/src/rtl/blw_clock_gate.sv",
    "build/eco/src/rtl/blw_clock_mux.sv",
    "build/eco/src/rtl/blw_cmd_exec.sv",
    "build/eco/src/rtl/blw_cmd_fifo.sv",
    "build/eco/src/rtl/blw_input.sv",
    "build/eco/src/rtl/blw_monitor.sv",
    "build/eco/src/rtl/blw_pair.sv",
    "build/eco/src/rtl/blw_pair_gate.sv",
    "build/eco/src/rtl/blw_pair_reset.sv",
    "build/eco/src/rtl/blw_power_ctrl.sv",
    "build/eco/src/rtl/blw_reg_bank.sv",
    "build/eco/src/rtl/blw_reset_mux.sv",
    "build/eco/src/rtl/blw_reset_sync.sv",
    "build/eco/src/rtl/blw_response_capture.sv",
    "build/eco/src/rtl/blw_restorer.sv",
    "build/eco/src/rtl/blw_sync.sv",
    "build/eco/src/rtl/blw_table_ram.sv",
    "build/eco/src/rtl/blw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "cfg_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "ref_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blw_tb",
    "files": [
      "build/eco/src/model/blw_model_pkg.sv",
      "build/eco/src/tb/blw_tb.sv"
    ],
    "inc": [
      "build/eco/src/model",
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=stopwake +ref_ns=40.3",
      "+test=resets",
      "+test=clockloss",
      "+test=table",
      "+test=collide",
      "+test=regs",
      "+test=decay",
      "+test=monitor",
      "+test=status",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/blw_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "blw_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stages.mk",
    "sdc": [
      "constraints/blw_top.func.sdc",
      "constraints/blw_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
