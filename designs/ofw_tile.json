{
  "top": "ofw_tile",
  "files": [
    "rtl/ofw_pkg.sv",
    "rtl/ofw_clock_gate.sv",
    "rtl/ofw_sad_lane.sv",
    "rtl/ofw_best_select.sv",
    "rtl/ofw_tile_align.sv",
    "rtl/ofw_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ofw_tb",
    "files": [
      "rtl/ofw_sync.sv",
      "rtl/ofw_reset_sync.sv",
      "rtl/ofw_sram.sv",
      "rtl/ofw_intake.sv",
      "rtl/ofw_slot_ctrl.sv",
      "rtl/ofw_frame_store.sv",
      "rtl/ofw_scheduler.sv",
      "rtl/ofw_ref_window.sv",
      "rtl/ofw_cur_row.sv",
      "rtl/ofw_reduce.sv",
      "rtl/ofw_vote_buffer.sv",
      "rtl/ofw_rules.sv",
      "rtl/ofw_vote.sv",
      "rtl/ofw_handshake_tx.sv",
      "rtl/ofw_handshake_rx.sv",
      "rtl/ofw_core_cross.sv",
      "rtl/ofw_event_log.sv",
      "rtl/ofw_regfile.sv",
      "rtl/ofw_top.sv",
      "model/ofw_model_pkg.sv",
      "tb/ofw_scene_pkg.sv",
      "tb/ofw_tb_pkg.sv",
      "tb/ofw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=rules",
      "+test=wake",
      "+test=config",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=both_resets",
      "+test=handshake_resets",
      "+test=errors",
      "+test=log",
      "+test=edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ofw_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ofw_tile/config.mk",
    "sdc": [
      "constraints/ofw_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
