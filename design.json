{
  "top": "mmtp",
  "files": [
    "rtl/mmtp_pkg.sv",
    "rtl/mmtp.sv",
    "rtl/mmtp_axi_slave.sv",
    "rtl/mmtp_broadcast.sv",
    "rtl/mmtp_clock_gate.sv",
    "rtl/mmtp_control.sv",
    "rtl/mmtp_core_regs.sv",
    "rtl/mmtp_fit.sv",
    "rtl/mmtp_ingest.sv",
    "rtl/mmtp_mapper.sv",
    "rtl/mmtp_merge.sv",
    "rtl/mmtp_regbus_core.sv",
    "rtl/mmtp_relay.sv",
    "rtl/mmtp_reset_reg.sv",
    "rtl/mmtp_road.sv",
    "rtl/mmtp_seg_out.sv",
    "rtl/mmtp_sram_256x32.sv",
    "rtl/mmtp_table_ctrl.sv",
    "rtl/mmtp_tile.sv",
    "rtl/mmtp_tile_decode.sv",
    "rtl/mmtp_tile_rank.sv",
    "rtl/mmtp_transfer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7338,
      "target_ns": 0.7338
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.4676,
      "target_ns": 1.4676
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mmtp_tb",
    "files": [
      "model/mmtp_model.sv",
      "tb/mmtp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=rank",
      "+test=picks",
      "+test=window",
      "+test=thresholds",
      "+test=fit_rounding",
      "+test=tables",
      "+test=resets_core +verilator+rand+reset+2",
      "+test=resets_ctrl +verilator+rand+reset+2",
      "+test=resets_both +verilator+rand+reset+2",
      "+test=plane_off"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mmtp_model.sv",
  "macros": [
    "fakeram7_256x32",
    "mmtp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mmtp_func.sdc"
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
