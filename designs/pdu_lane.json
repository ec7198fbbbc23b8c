{
  "top": "pdu_lane",
  "files": [
    "rtl/pdu_lane.v",
    "rtl/lane_input.v",
    "rtl/lane_packer.v",
    "rtl/lane_framer.v",
    "rtl/lane_crc32c.v",
    "rtl/lane_descriptor.v",
    "rtl/lane_desc_fifo.v",
    "rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "guthrie_pdu_tb",
    "files": [
      "rtl/guthrie_pdu.v",
      "rtl/power_control.v",
      "rtl/pdu_ready_clamp.v",
      "rtl/pdu_clamp.v",
      "rtl/apb_bridge_pclk.v",
      "rtl/apb_bridge_core.v",
      "rtl/reg_file.v",
      "rtl/revision_bit.v",
      "rtl/pdu_arbiter.v",
      "rtl/cmd_sequencer.v",
      "rtl/seq_valid_map.v",
      "rtl/seq_drain_engine.v",
      "rtl/seq_free_map.v",
      "rtl/cmd_output_fifo.v",
      "rtl/task_unit.v",
      "rtl/locator.v",
      "rtl/task_table_bank.v",
      "rtl/task_state_map.v",
      "rtl/task_open_queue.v",
      "rtl/r2t_generator.v",
      "rtl/r2t_state_table.v",
      "rtl/place_output_fifo.v",
      "rtl/sram_2p_256x32.v",
      "rtl/sram_2p_512x32.v",
      "rtl/sram_1p_512x64.v",
      "rtl/sync_cell.v",
      "rtl/reset_sync.v",
      "tb/pdu_reference.sv",
      "tb/guthrie_pdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "model": "tb/pdu_reference.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pdu_lane/config.mk",
    "sdc": [
      "constraints/pdu_lane.sdc"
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
