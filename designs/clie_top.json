{
  "top": "clie_top",
  "files": [
    "rtl/common/clk_gate.v",
    "rtl/common/clk_mux.v",
    "rtl/common/sram_256x128.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/sync_2ff.v",
    "rtl/part/clie_part.v",
    "rtl/part/cov_booth.v",
    "rtl/part/cov_cmul.v",
    "rtl/part/cov_flush.v",
    "rtl/part/cov_interp.v",
    "rtl/part/cov_mac.v",
    "rtl/part/cov_ring.v",
    "rtl/part/decay_fit.v",
    "rtl/part/interp_lane.v",
    "rtl/part/interp_lanes.v",
    "rtl/part/slot_seq.v",
    "rtl/part/smp_fifo.v",
    "rtl/part/table_ctrl.v",
    "rtl/part/table_reader.v",
    "rtl/part/table_writer.v",
    "rtl/top/cfg_regs.v",
    "rtl/top/clie_top.v",
    "rtl/top/guard_ingress.v",
    "rtl/top/irc_port.v",
    "rtl/top/iso_clamp.v",
    "rtl/top/pwr_ctl.v",
    "rtl/top/reg_port_core.v",
    "rtl/top/reg_port_reg.v",
    "rtl/top/smp_stage.v"
  ],
  "inc": [
    "rtl/part"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "pwr_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "clie_tb",
    "files": [
      "tb/clie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r2_fullscale",
      "+test=r13_r14_edges",
      "+test=registers",
      "+test=r9_swap",
      "+test=r3_partition",
      "+test=r4_reset",
      "+test=r4_iso",
      "+test=core_reset +seed=1",
      "+test=reg_reset +seed=2",
      "+test=resets +seed=3",
      "+test=resets +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/clie_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "clie_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/clie_top/config.mk",
    "sdc": [
      "constraints/clie_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
