{
  "top": "fcj_lane",
  "files": [
    "rtl/fcj_sync.sv",
    "rtl/fcj_reset_sync.sv",
    "rtl/fcj_clock_gate.sv",
    "rtl/fcj_sram_256x34.sv",
    "rtl/fcj_rx_eb.sv",
    "rtl/fcj_descrambler.sv",
    "rtl/fcj_decoder.sv",
    "rtl/fcj_delay_buf.sv",
    "rtl/fcj_rewrite.sv",
    "rtl/fcj_tx_fifo.sv",
    "rtl/fcj_dir.sv",
    "rtl/fcj_jam_match.sv",
    "rtl/fcj_stats.sv",
    "rtl/fcj_rate_mon.sv",
    "rtl/fcj_reg_port.sv",
    "rtl/fcj_regs.sv",
    "rtl/fcj_trigger.sv",
    "rtl/fcj_idle_ctrl.sv",
    "rtl/fcj_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rxa_clk",
      "period_ns": 2.3527,
      "target_ns": 2.3527
    },
    {
      "port": "rxb_clk",
      "period_ns": 2.3527,
      "target_ns": 2.3527
    },
    {
      "port": "tx_clk",
      "period_ns": 2.3529,
      "target_ns": 2.3529
    },
    {
      "port": "cfg_clk",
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
      "port": "rxa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxb_rst_n",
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
    "top": "fcj_lane_tb",
    "files": [
      "model/fcj_ref_model.sv",
      "tb/fcj_tb_pkg.sv",
      "tb/fcj_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=latency",
      "+test=delays +seed=7",
      "+test=jam",
      "+test=linkloss,lone_sof,eof_sof_abort +seed=11",
      "+test=late +seed=2",
      "+test=rate",
      "+test=resets,rx_reset_link_up +seed=53",
      "+test=idle,held_verdict +seed=1",
      "+test=regs,action_swap,held_own_verdict,read_wdata +seed=1",
      "+test=fifo"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/fcj_ref_model.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/fcj_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA frequency-meter monograph, section 6 (Methods), figures 16 and 17: the gated-count method"
    ]
  }
}
