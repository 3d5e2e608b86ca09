// =============================================================================
// ctb.sv : Cadair-CTB camera transmit bridge, top level
// =============================================================================

module ctb
  import ctb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  // Clocks and resets
  input  logic        clk_mac,
  input  logic        clk_csi,
  input  logic        clk_rx,
  input  logic        rst_mac_n,
  input  logic        rst_csi_n,
  input  logic        rst_rx_n,

  // PCS byte lane
  output logic [7:0]  pcs_txd,
  output logic        pcs_tx_en,
  output logic        pcs_tx_er,
  input  logic        pcs_tx_hold,

  // CSI-2 PPI
  input  logic [15:0] ppi_data,
  input  logic [1:0]  ppi_valid,
  input  logic [1:0]  ppi_active,
  input  logic [1:0]  ppi_sync,

  // Express stream
  input  logic [31:0] exp_tdata,
  input  logic [3:0]  exp_tkeep,
  input  logic        exp_tlast,
  input  logic        exp_tvalid,
  output logic        exp_tready,

  // gPTP time
  input  logic [63:0] ptp_time,

  // Status
  input  logic [5:0]  sts_addr,
  output logic [31:0] sts_rdata,

  // Configuration byte stream
  input  logic [7:0]  cfg_rxd,
  input  logic        cfg_rx_dv,
  input  logic        cfg_rx_er,

  // Test
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // ===========================================================================
  // Resets and clocks
  // ===========================================================================
  logic mac_rst_n;
  logic csi_rst_n;
  logic rx_rst_n;
  logic csi_mac_rst_n;
  logic rx_mac_rst_n;
  logic mac_all_rst_n;

  reset_control u_reset_control (
    .clk_mac       (clk_mac),
    .clk_csi       (clk_csi),
    .clk_rx        (clk_rx),
    .rst_mac_n     (rst_mac_n),
    .rst_csi_n     (rst_csi_n),
    .rst_rx_n      (rst_rx_n),
    .test_mode     (test_mode),
    .mac_rst_n     (mac_rst_n),
    .csi_rst_n     (csi_rst_n),
    .rx_rst_n      (rx_rst_n),
    .csi_mac_rst_n (csi_mac_rst_n),
    .rx_mac_rst_n  (rx_mac_rst_n),
    .mac_all_rst_n (mac_all_rst_n)
  );

  logic                pkt_wake;
  logic [3:0]          bank_wake;
  logic                egress_wake;
  logic                unpack_wake;
  logic                q_commit_buffered;
  logic                cmd_command_wake;
  logic                cfg_ev_frame_applied;
  logic                shaper_recovering;
  logic                sts_status_change;
  logic                sts_express_wake;
  logic                lb_read_pending;
  logic                lb_write_pending;
  logic                cfg_parser_wake;
  logic                cmd_transfer_wake;
  logic                receiver_wake;
  logic [GAP_BITS-1:0] credit_gap;
  logic [GAP_BITS-1:0] credit_gap_next;
  logic                credit_wake;
  logic                clk_pkt;
  logic [3:0]          clk_bank;
  logic                clk_egress;
  logic                clk_credit;
  logic                clk_queue;
  logic                clk_control;
  logic                clk_status;
  logic                clk_unpack;
  logic                clk_line_write;
  logic                clk_receive;

  assign receiver_wake = cfg_parser_wake | cmd_transfer_wake;

  clock_control u_clock_control (
    .clk_mac         (clk_mac),
    .clk_csi         (clk_csi),
    .clk_rx          (clk_rx),
    .mac_rst_n       (mac_rst_n),
    .csi_rst_n       (csi_rst_n),
    .csi_mac_rst_n   (csi_mac_rst_n),
    .rx_rst_n        (rx_rst_n),
    .rx_mac_rst_n    (rx_mac_rst_n),
    .scan_en         (scan_en),
    .pkt_wake        (pkt_wake),
    .bank_wake       (bank_wake),
    .egress_wake     (egress_wake),
    .unpack_wake     (unpack_wake),
    .commit_buffered (q_commit_buffered),
    .command_wake    (cmd_command_wake),
    .frame_applied   (cfg_ev_frame_applied),
    .recovering      (shaper_recovering),
    .status_change   (sts_status_change),
    .express_wake    (sts_express_wake),
    .read_source     (lb_read_pending),
    .write_pending   (lb_write_pending),
    .receiver_wake   (receiver_wake),
    .credit_gap      (credit_gap),
    .credit_gap_next (credit_gap_next),
    .credit_wake     (credit_wake),
    .clk_pkt         (clk_pkt),
    .clk_bank        (clk_bank),
    .clk_egress      (clk_egress),
    .clk_credit      (clk_credit),
    .clk_queue       (clk_queue),
    .clk_control     (clk_control),
    .clk_status      (clk_status),
    .clk_unpack      (clk_unpack),
    .clk_line_write  (clk_line_write),
    .clk_receive     (clk_receive)
  );

  // ===========================================================================
  // Configuration
  // ===========================================================================
  logic     cmd_wr_valid;
  command_t cmd_wr_data;
  logic     cmd_wr_commit;
  logic     cmd_wr_rewind;
  logic     cmd_wr_full;
  logic     cfg_ev_frame_dropped;
  logic     cmd_rd_valid;
  command_t cmd_rd_data;
  logic     cmd_rd_pop;

  config_receiver u_config_receiver (
    .clk_rx           (clk_rx),
    .clk_receive      (clk_receive),
    .rx_rst_n         (rx_rst_n),
    .cfg_rxd          (cfg_rxd),
    .cfg_rx_dv        (cfg_rx_dv),
    .cfg_rx_er        (cfg_rx_er),
    .cmd_valid        (cmd_wr_valid),
    .cmd_data         (cmd_wr_data),
    .cmd_commit       (cmd_wr_commit),
    .cmd_rewind       (cmd_wr_rewind),
    .cmd_full         (cmd_wr_full),
    .ev_frame_dropped (cfg_ev_frame_dropped),
    .parser_wake      (cfg_parser_wake)
  );

  command_fifo u_command_fifo (
    .clk_receive   (clk_receive),
    .rx_rst_n      (rx_rst_n),
    .rx_mac_rst_n  (rx_mac_rst_n),
    .wr_valid      (cmd_wr_valid),
    .wr_data       (cmd_wr_data),
    .wr_commit     (cmd_wr_commit),
    .wr_rewind     (cmd_wr_rewind),
    .wr_full       (cmd_wr_full),
    .transfer_wake (cmd_transfer_wake),
    .clk_mac       (clk_mac),
    .clk_control   (clk_control),
    .mac_rst_n     (mac_rst_n),
    .rd_valid      (cmd_rd_valid),
    .rd_data       (cmd_rd_data),
    .rd_pop        (cmd_rd_pop),
    .command_wake  (cmd_command_wake)
  );

  logic [STREAMS-1:0]                   cfg_enable;
  logic [STREAMS-1:0]                   cfg_format;
  logic [STREAMS-1:0]                   cfg_vlan;
  logic [STREAMS-1:0][HDR_LEN_BITS-1:0] cfg_hdr_len;
  logic [STREAMS-1:0][31:0]             cfg_offset;
  logic [STREAMS-1:0][SLOPE_BITS-1:0]   cfg_idle_slope;
  logic                                 cfg_preempt_enable;
  logic [1:0]                           cfg_add_frag_size;
  logic [WAIT_LIMIT_BITS-1:0]           cfg_wait_limit;
  logic                                 tpl_wr_req;
  logic [5:0]                           tpl_wr_addr;
  logic [63:0]                          tpl_wr_data;
  logic                                 tpl_wr_ack;
  logic [STREAMS-1:0]                   tpl_lock;
  logic                                 map_valid;
  logic [STREAMS-1:0]                   map_enable;
  logic [STREAMS-1:0][1:0]              map_vc;
  logic [STREAMS-1:0][5:0]              map_dt;
  logic [STREAMS-1:0]                   map_format;
  logic [STREAMS-1:0][HDR_LEN_BITS-1:0] map_hdr_len;
  logic [4:0]                           reg_rd_addr;
  logic [31:0]                          reg_rd_data;

  config_registers #(
    .STREAMS (STREAMS)
  ) u_config_registers (
    .clk_mac            (clk_mac),
    .clk_control        (clk_control),
    .mac_rst_n          (mac_rst_n),
    .cmd_valid          (cmd_rd_valid),
    .cmd_data           (cmd_rd_data),
    .cmd_pop            (cmd_rd_pop),
    .cfg_enable         (cfg_enable),
    .cfg_format         (cfg_format),
    .cfg_vlan           (cfg_vlan),
    .cfg_hdr_len        (cfg_hdr_len),
    .cfg_offset         (cfg_offset),
    .cfg_idle_slope     (cfg_idle_slope),
    .cfg_preempt_enable (cfg_preempt_enable),
    .cfg_add_frag_size  (cfg_add_frag_size),
    .cfg_wait_limit     (cfg_wait_limit),
    .tpl_wr_req         (tpl_wr_req),
    .tpl_wr_addr        (tpl_wr_addr),
    .tpl_wr_data        (tpl_wr_data),
    .tpl_wr_ack         (tpl_wr_ack),
    .tpl_lock           (tpl_lock),
    .clk_csi            (clk_csi),
    .csi_rst_n          (csi_rst_n),
    .csi_mac_rst_n      (csi_mac_rst_n),
    .map_valid          (map_valid),
    .map_enable         (map_enable),
    .map_vc             (map_vc),
    .map_dt             (map_dt),
    .map_format         (map_format),
    .map_hdr_len        (map_hdr_len),
    .reg_rd_addr        (reg_rd_addr),
    .reg_rd_data        (reg_rd_data),
    .ev_frame_applied   (cfg_ev_frame_applied)
  );

  // ===========================================================================
  // CSI-2 side
  // ===========================================================================
  logic                      lb_wr_start;
  logic [LINE_WORD_BITS-1:0] lb_wr_start_words;
  logic                      lb_wr_room;
  logic                      lb_wr_valid;
  logic [31:0]               lb_wr_word;
  logic                      lb_wr_end;
  line_desc_t                lb_wr_desc;
  logic [5:0]                csi_events;

  csi_unpacker #(
    .STREAMS (STREAMS)
  ) u_csi_unpacker (
    .clk_csi        (clk_csi),
    .clk_unpack     (clk_unpack),
    .csi_rst_n      (csi_rst_n),
    .csi_mac_rst_n  (csi_mac_rst_n),
    .ppi_data       (ppi_data),
    .ppi_valid      (ppi_valid),
    .ppi_active     (ppi_active),
    .ppi_sync       (ppi_sync),
    .map_valid      (map_valid),
    .map_enable     (map_enable),
    .map_vc         (map_vc),
    .map_dt         (map_dt),
    .map_format     (map_format),
    .map_hdr_len    (map_hdr_len),
    .unpack_wake    (unpack_wake),
    .wr_start       (lb_wr_start),
    .wr_start_words (lb_wr_start_words),
    .wr_room        (lb_wr_room),
    .wr_valid       (lb_wr_valid),
    .wr_word        (lb_wr_word),
    .wr_end         (lb_wr_end),
    .wr_desc        (lb_wr_desc),
    .events         (csi_events)
  );

  // ===========================================================================
  // Line buffer into clk_mac
  // ===========================================================================
  logic        lb_desc_valid;
  line_desc_t  lb_desc;
  logic [31:0] lb_desc_time;
  logic        lb_desc_pop;
  logic        lb_rd_req;
  logic [63:0] lb_rd_data;
  logic        lb_rd_valid;
  logic        lb_almost_full;
  logic [63:0] lb_last_start_time;
  logic        lb_line_start_event;

  line_buffer u_line_buffer (
    .clk_line_write   (clk_line_write),
    .csi_rst_n        (csi_rst_n),
    .csi_mac_rst_n    (csi_mac_rst_n),
    .test_mode        (test_mode),
    .wr_start         (lb_wr_start),
    .wr_start_words   (lb_wr_start_words),
    .wr_room          (lb_wr_room),
    .wr_valid         (lb_wr_valid),
    .wr_word          (lb_wr_word),
    .wr_end           (lb_wr_end),
    .wr_desc          (lb_wr_desc),
    .clk_mac          (clk_mac),
    .clk_pkt          (clk_pkt),
    .mac_rst_n        (mac_rst_n),
    .ptp_time         (ptp_time),
    .desc_valid       (lb_desc_valid),
    .desc             (lb_desc),
    .desc_time        (lb_desc_time),
    .desc_pop         (lb_desc_pop),
    .rd_req           (lb_rd_req),
    .rd_data          (lb_rd_data),
    .rd_valid         (lb_rd_valid),
    .almost_full      (lb_almost_full),
    .last_start_time  (lb_last_start_time),
    .line_start_event (lb_line_start_event),
    .write_pending    (lb_write_pending),
    .read_pending     (lb_read_pending)
  );

  // ===========================================================================
  // Packetizer
  // ===========================================================================
  logic                                   q_wr_valid;
  logic [STREAM_BITS-1:0]                 q_wr_stream;
  logic [63:0]                            q_wr_data;
  logic                                   q_wr_ready;
  logic                                   q_wr_commit;
  logic                                   q_wr_abort;
  logic [STREAMS-1:0][BANK_WORD_BITS:0]   q_free_words;
  logic [STREAMS-1:0]                     q_draining;
  logic                                   pkt_ev_line_dropped;
  logic [STREAM_BITS-1:0]                 pkt_ev_stream;

  packetizer #(
    .STREAMS (STREAMS)
  ) u_packetizer (
    .clk_pkt         (clk_pkt),
    .mac_rst_n       (mac_rst_n),
    .test_mode       (test_mode),
    .desc_valid      (lb_desc_valid),
    .desc            (lb_desc),
    .desc_time       (lb_desc_time),
    .desc_pop        (lb_desc_pop),
    .rd_req          (lb_rd_req),
    .rd_data         (lb_rd_data),
    .rd_valid        (lb_rd_valid),
    .lb_almost_full  (lb_almost_full),
    .wait_limit      (cfg_wait_limit),
    .cfg_enable      (cfg_enable),
    .cfg_format      (cfg_format),
    .cfg_vlan        (cfg_vlan),
    .cfg_hdr_len     (cfg_hdr_len),
    .cfg_offset      (cfg_offset),
    .tpl_wr_req      (tpl_wr_req),
    .tpl_wr_addr     (tpl_wr_addr),
    .tpl_wr_data     (tpl_wr_data),
    .tpl_wr_ack      (tpl_wr_ack),
    .tpl_lock        (tpl_lock),
    .q_wr_valid      (q_wr_valid),
    .q_wr_stream     (q_wr_stream),
    .q_wr_data       (q_wr_data),
    .q_wr_ready      (q_wr_ready),
    .q_wr_commit     (q_wr_commit),
    .q_wr_abort      (q_wr_abort),
    .q_free_words    (q_free_words),
    .q_draining      (q_draining),
    .pkt_wake        (pkt_wake),
    .ev_line_dropped (pkt_ev_line_dropped),
    .ev_stream       (pkt_ev_stream)
  );

  // ===========================================================================
  // Frame queue
  // ===========================================================================
  logic                   q_rd_req;
  logic [STREAM_BITS-1:0] q_rd_stream;
  logic                   q_rd_first;
  logic                   q_rd_valid;
  logic [63:0]            q_rd_data;
  logic [STREAMS-1:0]     q_frame_ready;

  frame_queue #(
    .STREAMS (STREAMS)
  ) u_frame_queue (
    .clk_queue       (clk_queue),
    .clk_bank        (clk_bank),
    .mac_rst_n       (mac_rst_n),
    .test_mode       (test_mode),
    .wr_valid        (q_wr_valid),
    .wr_stream       (q_wr_stream),
    .wr_data         (q_wr_data),
    .wr_ready        (q_wr_ready),
    .wr_commit       (q_wr_commit),
    .wr_abort        (q_wr_abort),
    .free_words      (q_free_words),
    .draining        (q_draining),
    .rd_req          (q_rd_req),
    .rd_stream       (q_rd_stream),
    .rd_first        (q_rd_first),
    .rd_valid        (q_rd_valid),
    .rd_data         (q_rd_data),
    .frame_ready     (q_frame_ready),
    .bank_wake       (bank_wake),
    .commit_buffered (q_commit_buffered)
  );

  // ===========================================================================
  // Express ingress
  // ===========================================================================
  logic                   x_pending;
  logic [EXP_ADDR_BITS:0] x_avail;
  logic                   x_rd_req;
  logic [31:0]            x_rd_data;
  logic [3:0]             x_rd_keep;
  logic                   x_rd_last;
  logic                   x_abort;
  logic [EXP_ADDR_BITS:0] x_fill_level;

  express_ingress u_express_ingress (
    .clk_mac       (clk_mac),
    .mac_rst_n     (mac_rst_n),
    .mac_all_rst_n (mac_all_rst_n),
    .test_mode     (test_mode),
    .exp_tdata     (exp_tdata),
    .exp_tkeep     (exp_tkeep),
    .exp_tlast     (exp_tlast),
    .exp_tvalid    (exp_tvalid),
    .exp_tready    (exp_tready),
    .x_pending     (x_pending),
    .x_avail       (x_avail),
    .x_rd_req      (x_rd_req),
    .x_rd_data     (x_rd_data),
    .x_rd_keep     (x_rd_keep),
    .x_rd_last     (x_rd_last),
    .x_abort       (x_abort),
    .used          (x_fill_level)
  );

  // ===========================================================================
  // Egress: shaper and preemption merge
  // ===========================================================================
  logic                   pick_valid;
  logic [STREAM_BITS-1:0] pick_stream;
  logic                   pick_ready;
  logic                   tx_valid;
  logic [STREAM_BITS-1:0] tx_stream;
  logic                   active_valid;
  logic [STREAM_BITS-1:0] active_stream;
  logic                   shaper_busy;
  logic                   merge_ev_frame_sent;
  logic [STREAM_BITS-1:0] merge_ev_stream;
  logic                   merge_ev_express;
  logic                   merge_ev_preemption;
  logic                   merge_ev_underrun;
  logic                   merge_next_valid;
  logic [STREAM_BITS-1:0] merge_next_stream;
  logic                   merge_stream_open;
  logic                   merge_preempted;
  logic [2:0]             merge_phase;
  logic                   merge_express;
  logic [STREAM_BITS-1:0] merge_stream;

  stream_shaper #(
    .STREAMS (STREAMS)
  ) u_stream_shaper (
    .clk_mac         (clk_mac),
    .clk_credit      (clk_credit),
    .clk_egress      (clk_egress),
    .mac_rst_n       (mac_rst_n),
    .frame_ready     (q_frame_ready),
    .idle_slope      (cfg_idle_slope),
    .credit_gap      (credit_gap),
    .credit_gap_next (credit_gap_next),
    .credit_wake     (credit_wake),
    .tx_valid        (tx_valid),
    .tx_stream       (tx_stream),
    .active_valid    (active_valid),
    .active_stream   (active_stream),
    .pick_ready      (pick_ready),
    .pick_valid      (pick_valid),
    .pick_stream     (pick_stream),
    .busy            (shaper_busy),
    .recovering      (shaper_recovering)
  );

  preemption_merge u_preemption_merge (
    .clk_mac        (clk_mac),
    .clk_egress     (clk_egress),
    .mac_rst_n      (mac_rst_n),
    .pcs_tx_hold    (pcs_tx_hold),
    .preempt_enable (cfg_preempt_enable),
    .add_frag_size  (cfg_add_frag_size),
    .pick_valid     (pick_valid),
    .pick_stream    (pick_stream),
    .pick_ready     (pick_ready),
    .tx_valid       (tx_valid),
    .tx_stream      (tx_stream),
    .active_valid   (active_valid),
    .active_stream  (active_stream),
    .q_rd_req       (q_rd_req),
    .q_rd_stream    (q_rd_stream),
    .q_rd_first     (q_rd_first),
    .q_rd_valid     (q_rd_valid),
    .q_rd_data      (q_rd_data),
    .x_pending      (x_pending),
    .x_avail        (x_avail),
    .x_rd_req       (x_rd_req),
    .x_rd_data      (x_rd_data),
    .x_rd_keep      (x_rd_keep),
    .x_rd_last      (x_rd_last),
    .x_abort        (x_abort),
    .shaper_busy    (shaper_busy),
    .pcs_txd        (pcs_txd),
    .pcs_tx_en      (pcs_tx_en),
    .pcs_tx_er      (pcs_tx_er),
    .egress_wake    (egress_wake),
    .ev_frame_sent  (merge_ev_frame_sent),
    .ev_stream      (merge_ev_stream),
    .ev_express     (merge_ev_express),
    .ev_preemption  (merge_ev_preemption),
    .ev_underrun    (merge_ev_underrun),
    .state_next_valid  (merge_next_valid),
    .state_next_stream (merge_next_stream),
    .state_stream_open (merge_stream_open),
    .state_preempted   (merge_preempted),
    .state_phase       (merge_phase),
    .state_express     (merge_express),
    .state_stream      (merge_stream)
  );

  // ===========================================================================
  // Status port
  // ===========================================================================
  logic [5:0]  sts_read_address;
  logic [31:0] sts_queue_word;

  status_queue #(
    .STREAMS (STREAMS)
  ) u_status_queue (
    .read_address      (sts_read_address),
    .queue_word        (sts_queue_word),
    .free_words        (q_free_words),
    .next_valid        (merge_next_valid),
    .next_stream       (merge_next_stream),
    .stream_open       (merge_stream_open),
    .preempted         (merge_preempted),
    .phase             (merge_phase),
    .express           (merge_express),
    .stream            (merge_stream),
    .frame_sent        (merge_ev_frame_sent),
    .frame_sent_stream (merge_ev_stream),
    .express_valid     (exp_tvalid),
    .express_used      (x_fill_level),
    .express_wake      (sts_express_wake)
  );

  status_port #(
    .STREAMS (STREAMS)
  ) u_status_port (
    .clk_mac             (clk_mac),
    .clk_control         (clk_control),
    .clk_status          (clk_status),
    .mac_rst_n           (mac_rst_n),
    .clk_unpack          (clk_unpack),
    .csi_mac_rst_n       (csi_mac_rst_n),
    .clk_receive         (clk_receive),
    .rx_mac_rst_n        (rx_mac_rst_n),
    .sts_addr            (sts_addr),
    .sts_rdata           (sts_rdata),
    .csi_events          (csi_events),
    .cfg_frame_dropped   (cfg_ev_frame_dropped),
    .cfg_frame_applied   (cfg_ev_frame_applied),
    .line_dropped        (pkt_ev_line_dropped),
    .line_dropped_stream (pkt_ev_stream),
    .frame_sent          (merge_ev_frame_sent),
    .frame_sent_stream   (merge_ev_stream),
    .express_sent        (merge_ev_express),
    .preemption          (merge_ev_preemption),
    .underrun            (merge_ev_underrun),
    .last_start_time     (lb_last_start_time),
    .line_start_event    (lb_line_start_event),
    .map_valid           (map_valid),
    .wait_limit          (cfg_wait_limit),
    .reg_rd_addr         (reg_rd_addr),
    .reg_rd_data         (reg_rd_data),
    .status_address      (sts_read_address),
    .queue_word          (sts_queue_word),
    .status_change       (sts_status_change)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================
  // Tied low until the chains are stitched after placement
  assign scan_out = '0;

endmodule
