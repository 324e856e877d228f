{
  "top": "dep_partition",
  "files": [
    "rtl/common/clk_gate.sv",
    "rtl/common/sram_1024x64.sv",
    "rtl/partition/dep_backproj.sv",
    "rtl/partition/dep_bank.sv",
    "rtl/partition/dep_bin_fifo.sv",
    "rtl/partition/dep_bist_cmp.sv",
    "rtl/partition/dep_conv.sv",
    "rtl/partition/dep_ctrl.sv",
    "rtl/partition/dep_deposit.sv",
    "rtl/partition/dep_partition.sv",
    "rtl/partition/dep_view_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chofu_tb",
    "files": [
      "rtl/common/cdc_sync.sv",
      "rtl/common/rst_sync.sv",
      "rtl/common/sram_512x32.sv",
      "rtl/top/axil_slave.sv",
      "rtl/top/bist_ctrl.sv",
      "rtl/top/cfg_regs.sv",
      "rtl/top/chofu_dep.sv",
      "rtl/top/clk_reset.sv",
      "rtl/top/credit_sender.sv",
      "rtl/top/evt_arith.sv",
      "rtl/top/evt_dispatch.sv",
      "rtl/top/evt_fifo.sv",
      "rtl/top/evt_lookup.sv",
      "rtl/top/frame_ctrl.sv",
      "rtl/top/img_buffer.sv",
      "rtl/top/img_readout.sv",
      "rtl/top/part_link.sv",
      "rtl/top/psum_adder.sv",
      "tb/chofu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=hot",
      "+test=burst",
      "+test=rst_core",
      "+test=rst_evt",
      "+test=rst_both +seed=1",
      "+test=rst_both +seed=3",
      "+test=conflicts",
      "+test=bist",
      "+test=dr",
      "+test=slow"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chofu_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dep_partition/config.mk",
    "sdc": [
      "constraints/dep_partition/func.sdc",
      "constraints/dep_partition/shift.sdc",
      "constraints/dep_partition/bist.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
