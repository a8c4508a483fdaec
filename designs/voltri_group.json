{
  "top": "voltri_group",
  "files": [
    "rtl/common/voltri_pkg.sv",
    "rtl/common/voltri_sync.sv",
    "rtl/common/voltri_reset_sync.sv",
    "rtl/common/voltri_clock_gate.sv",
    "rtl/common/voltri_sram_512x32.sv",
    "rtl/group/vg_buffer_reader.sv",
    "rtl/group/vg_buffer_writer.sv",
    "rtl/group/vg_cell_buffer.sv",
    "rtl/group/vg_credits.sv",
    "rtl/group/vg_free_list.sv",
    "rtl/group/vg_queue_manager.sv",
    "rtl/group/vg_regs.sv",
    "rtl/group/vg_rx_packer.sv",
    "rtl/group/vg_rx_parser.sv",
    "rtl/group/vg_scheduler.sv",
    "rtl/group/voltri_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "voltri_group_tb",
    "files": [
      "tb/voltri_tb_pkg.sv",
      "tb/voltri_group_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=stall",
      "+test=credits",
      "+test=errors",
      "+test=refusals",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/voltri_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/voltri_group/config.mk",
    "sdc": [
      "constraints/voltri_group.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}