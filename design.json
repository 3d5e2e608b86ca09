{
  "top": "ctb",
  "files": [
    "rtl/ctb_pkg.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/command_fifo.sv",
    "rtl/config_receiver.sv",
    "rtl/config_registers.sv",
    "rtl/crc32_byte.sv",
    "rtl/csi_crc16.sv",
    "rtl/csi_header_ecc.sv",
    "rtl/csi_lane_aligner.sv",
    "rtl/csi_line_control.sv",
    "rtl/csi_packer.sv",
    "rtl/csi_packet_header.sv",
    "rtl/csi_payload.sv",
    "rtl/csi_ppi_input.sv",
    "rtl/csi_unpacker.sv",
    "rtl/event_counter.sv",
    "rtl/express_descriptor_fifo.sv",
    "rtl/express_ingress.sv",
    "rtl/frame_queue.sv",
    "rtl/gray_counter.sv",
    "rtl/gray_to_binary.sv",
    "rtl/line_buffer.sv",
    "rtl/line_buffer_descriptors.sv",
    "rtl/line_buffer_read.sv",
    "rtl/line_buffer_timestamps.sv",
    "rtl/line_buffer_write.sv",
    "rtl/map_handshake.sv",
    "rtl/merge_express.sv",
    "rtl/merge_lane.sv",
    "rtl/merge_prefetch.sv",
    "rtl/merge_sequencer.sv",
    "rtl/packetizer.sv",
    "rtl/packetizer_align.sv",
    "rtl/packetizer_control.sv",
    "rtl/packetizer_header.sv",
    "rtl/packetizer_output.sv",
    "rtl/packetizer_sequence.sv",
    "rtl/packetizer_settings.sv",
    "rtl/preemption_merge.sv",
    "rtl/queue_bank.sv",
    "rtl/queue_stream.sv",
    "rtl/queue_write_buffer.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/shaper_credit.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/status_port.sv",
    "rtl/stream_shaper.sv",
    "rtl/synchronizer.sv",
    "rtl/status_queue.sv",
    "rtl/ctb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mac",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_csi",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_rx",
      "period_ns": 7.999,
      "target_ns": 7.999
    }
  ],
  "reset": {
    "port": "rst_mac_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctb_tb",
    "files": [
      "tb/ctb_tb_pkg.sv",
      "tb/ppi_driver.sv",
      "tb/config_sender.sv",
      "tb/express_source.sv",
      "tb/lane_monitor.sv",
      "tb/scoreboard.sv",
      "tb/ctb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/ctb_lines.hex",
      "tests/cases/ctb_line_index.hex",
      "tests/cases/ctb_groups.hex",
      "tests/cases/ctb_templates.hex",
      "tests/cases/ctb_streams.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=express,idle_express,ip5",
      "+test=preempt",
      "+test=hold,idle_hold",
      "+test=shaper,idle_credit",
      "+test=csi,idle_csi,idle_status",
      "+test=config,idle_config,ip3",
      "+test=reset_mac,idle_reset_mac,ip6",
      "+test=reset_csi,idle_reset_csi,reset_rx,idle_reset_rx",
      "+test=bank,ip2",
      "+test=underrun,ip1",
      "+test=settings_frame,settings_map,express_recover"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ctb_reference.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ctb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
