{
  "top": "rqpg",
  "files": [
    "build/final/src/rtl/rqpg_pkg.sv",
    "build/final/src/rtl/rqpg.sv",
    "build/final/src/rtl/rqpg_clock_gate.sv",
    "build/final/src/rtl/rqpg_csr.sv",
    "build/final/src/rtl/rqpg_feedback.sv",
    "build/final/src/rtl/rqpg_header_builder.sv",
    "build/final/src/rtl/rqpg_icrc.sv",
    "build/final/src/rtl/rqpg_packet_assembler.sv",
    "build/final/src/rtl/rqpg_packet_out.sv",
    "build/final/src/rtl/rqpg_path_select.sv",
    "build/final/src/rtl/rqpg_payload_buffer.sv",
    "build/final/src/rtl/rqpg_qp_context.sv",
    "build/final/src/rtl/rqpg_recycle.sv",
    "build/final/src/rtl/rqpg_reg_bridge.sv",
    "build/final/src/rtl/rqpg_regfile_128x64.sv",
    "build/final/src/rtl/rqpg_reset_sync.sv",
    "build/final/src/rtl/rqpg_segmenter.sv",
    "build/final/src/rtl/rqpg_sram_64x256.sv",
    "build/final/src/rtl/rqpg_sync.sv",
    "build/final/src/rtl/rqpg_wqe_intake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rqpg_tb",
    "files": [
      "build/final/src/model/rqpg_model_pkg.sv",
      "build/final/src/tb/rqpg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=packet_rate +seed=1",
      "+test=workload +seed=2",
      "+test=fresh_offset+table_access+high_slot_marks+recycle_mark_cleared_at_issue+kept_sent_written +seed=13",
      "+test=recycle_under_selection+reset_alone+recycle_table_access+kept_operands +seed=14",
      "+test=retest_after_write_back+feedback_overrun+feedback_peak+recycle_feedback_contract +seed=15",
      "+test=reassign_recycling_slot+lengths +seed=16",
      "+test=flag_merge+reset_sweep+recycle_packet_rate +seed=17",
      "+test=units_drain+windows+small_mtu +seed=18",
      "+test=recycle_all_paths+random+recycle_drain_stop +seed=19",
      "+test=recycle_back_to_back+max_length +seed=20",
      "+test=recycle_feedback_peak+recycle_random +seed=21",
      "+test=retest_cases +seed=22"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/final/src/model/rqpg_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rqpg_func.sdc"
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
