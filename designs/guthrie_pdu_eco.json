{
  "top": "guthrie_pdu",
  "files": [
    "build/guthrie_pdu_eco/source/rtl/guthrie_pdu.v",
    "build/guthrie_pdu_eco/source/rtl/power_control.v",
    "build/guthrie_pdu_eco/source/rtl/pdu_ready_clamp.v",
    "build/guthrie_pdu_eco/source/rtl/pdu_clamp.v",
    "build/guthrie_pdu_eco/source/rtl/pdu_lane.v",
    "build/guthrie_pdu_eco/source/rtl/lane_input.v",
    "build/guthrie_pdu_eco/source/rtl/lane_packer.v",
    "build/guthrie_pdu_eco/source/rtl/lane_framer.v",
    "build/guthrie_pdu_eco/source/rtl/lane_crc32c.v",
    "build/guthrie_pdu_eco/source/rtl/lane_descriptor.v",
    "build/guthrie_pdu_eco/source/rtl/lane_desc_fifo.v",
    "build/guthrie_pdu_eco/source/rtl/apb_bridge_pclk.v",
    "build/guthrie_pdu_eco/source/rtl/apb_bridge_core.v",
    "build/guthrie_pdu_eco/source/rtl/reg_file.v",
    "build/guthrie_pdu_eco/source/rtl/pdu_arbiter.v",
    "build/guthrie_pdu_eco/source/rtl/cmd_sequencer.v",
    "build/guthrie_pdu_eco/source/rtl/seq_valid_map.v",
    "build/guthrie_pdu_eco/source/rtl/seq_drain_engine.v",
    "build/guthrie_pdu_eco/source/rtl/seq_free_map.v",
    "build/guthrie_pdu_eco/source/rtl/cmd_output_fifo.v",
    "build/guthrie_pdu_eco/source/rtl/task_unit.v",
    "build/guthrie_pdu_eco/source/rtl/locator.v",
    "build/guthrie_pdu_eco/source/rtl/task_table_bank.v",
    "build/guthrie_pdu_eco/source/rtl/task_state_map.v",
    "build/guthrie_pdu_eco/source/rtl/task_open_queue.v",
    "build/guthrie_pdu_eco/source/rtl/r2t_generator.v",
    "build/guthrie_pdu_eco/source/rtl/r2t_state_table.v",
    "build/guthrie_pdu_eco/source/rtl/place_output_fifo.v",
    "build/guthrie_pdu_eco/source/rtl/sram_2p_256x32.v",
    "build/guthrie_pdu_eco/source/rtl/sram_2p_512x32.v",
    "build/guthrie_pdu_eco/source/rtl/sram_1p_512x64.v",
    "build/guthrie_pdu_eco/source/rtl/clock_gate.v",
    "build/guthrie_pdu_eco/source/rtl/sync_cell.v",
    "build/guthrie_pdu_eco/source/rtl/reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "guthrie_pdu_tb",
    "files": [
      "build/guthrie_pdu_eco/source/tb/pdu_reference.sv",
      "build/guthrie_pdu_eco/source/tb/guthrie_pdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=digest",
      "+test=dataout",
      "+test=taskfull",
      "+test=backpressure",
      "+test=resets",
      "+test=power",
      "+test=config",
      "+test=final"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/guthrie_pdu_eco/source/tb/pdu_reference.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "pdu_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/guthrie_pdu/config.mk",
    "sdc": [
      "constraints/guthrie_pdu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_commands_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
