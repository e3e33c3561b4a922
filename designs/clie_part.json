{
  "top": "clie_part",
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
    "rtl/part/table_writer.v"
  ],
  "inc": [
    "rtl/part"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "clie_tb",
    "files": [
      "rtl/top/cfg_regs.v",
      "rtl/top/clie_top.v",
      "rtl/top/guard_ingress.v",
      "rtl/top/irc_port.v",
      "rtl/top/iso_clamp.v",
      "rtl/top/pwr_ctl.v",
      "rtl/top/reg_port_core.v",
      "rtl/top/reg_port_reg.v",
      "rtl/top/smp_stage.v",
      "tb/clie_tb.sv"
    ],
    "inc": [
      "rtl/part"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/clie_part/config.mk",
    "sdc": [
      "constraints/clie_part.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
