// =============================================================================
// packetizer.sv : line to frame packetizer with header template
// =============================================================================

module packetizer
  import ctb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                                 clk_pkt,
  input  logic                                 mac_rst_n,
  input  logic                                 test_mode,

  // Line buffer
  input  logic                                 desc_valid,
  input  line_desc_t                           desc,
  input  logic [31:0]                          desc_time,
  output logic                                 desc_pop,
  output logic                                 rd_req,
  input  logic [63:0]                          rd_data,
  input  logic                                 rd_valid,
  input  logic                                 lb_almost_full,
  input  logic [WAIT_LIMIT_BITS-1:0]           wait_limit,

  // Stream registers
  input  logic [STREAMS-1:0]                   cfg_enable,
  input  logic [STREAMS-1:0]                   cfg_format,
  input  logic [STREAMS-1:0]                   cfg_vlan,
  input  logic [STREAMS-1:0][HDR_LEN_BITS-1:0] cfg_hdr_len,
  input  logic [STREAMS-1:0][31:0]             cfg_offset,

  // Template writes
  input  logic                                 tpl_wr_req,
  input  logic [5:0]                           tpl_wr_addr,
  input  logic [63:0]                          tpl_wr_data,
  output logic                                 tpl_wr_ack,
  input  logic [STREAMS-1:0]                   tpl_lock,

  // Frame queue
  output logic                                 q_wr_valid,
  output logic [STREAM_BITS-1:0]               q_wr_stream,
  output logic [63:0]                          q_wr_data,
  input  logic                                 q_wr_ready,
  output logic                                 q_wr_commit,
  output logic                                 q_wr_abort,
  input  logic [STREAMS-1:0][BANK_WORD_BITS:0] q_free_words,
  input  logic [STREAMS-1:0]                   q_draining,

  // Clock gate and events
  output logic                                 pkt_wake,
  output logic                                 ev_line_dropped,
  output logic [STREAM_BITS-1:0]               ev_stream
);

  // ===========================================================================
  // Line control
  // ===========================================================================
  logic [STREAM_BITS-1:0]    stream;
  logic [LINE_BYTE_BITS-1:0] payload_bytes;
  logic [14:0]               line_number;
  logic [31:0]               presentation_time;
  logic [2:0]                settings_load;
  logic                      stream_enable;
  logic                      format;
  logic                      vlan;
  logic [HDR_LEN_BITS-1:0]   header_bytes;
  logic [31:0]               offset;
  logic [LINE_BYTE_BITS-1:0] frame_bytes;
  logic [LINE_WORD_BITS-1:0] pairs;
  logic [LINE_WORD_BITS-1:0] data_words;
  logic                      template_enable;
  logic                      template_write;
  logic [5:0]                template_address;
  logic                      capture_sum;
  logic                      capture_push;
  logic [2:0]                capture_index;
  logic                      checksum_near;
  logic                      writing;
  logic                      push_control;
  logic                      push_flush;
  logic                      reserve;
  logic                      credit;
  logic                      word_taken;
  logic                      commit_taken;

  packetizer_control #(
    .STREAMS (STREAMS)
  ) u_control (
    .clk_pkt           (clk_pkt),
    .mac_rst_n         (mac_rst_n),
    .desc_valid        (desc_valid),
    .desc              (desc),
    .desc_time         (desc_time),
    .desc_pop          (desc_pop),
    .stream            (stream),
    .payload_bytes     (payload_bytes),
    .line_number       (line_number),
    .presentation_time (presentation_time),
    .settings_load     (settings_load),
    .stream_enable     (stream_enable),
    .format            (format),
    .header_bytes      (header_bytes),
    .offset            (offset),
    .pairs             (pairs),
    .data_words        (data_words),
    .lb_almost_full    (lb_almost_full),
    .wait_limit        (wait_limit),
    .tpl_lock          (tpl_lock),
    .q_free_words      (q_free_words),
    .q_draining        (q_draining),
    .tpl_wr_req        (tpl_wr_req),
    .tpl_wr_addr       (tpl_wr_addr),
    .tpl_wr_ack        (tpl_wr_ack),
    .template_enable   (template_enable),
    .template_write    (template_write),
    .template_address  (template_address),
    .capture_sum       (capture_sum),
    .capture_push      (capture_push),
    .capture_index     (capture_index),
    .checksum_near     (checksum_near),
    .rd_req            (rd_req),
    .rd_valid          (rd_valid),
    .writing           (writing),
    .push_control      (push_control),
    .push_flush        (push_flush),
    .reserve           (reserve),
    .credit            (credit),
    .word_taken        (word_taken),
    .commit_taken      (commit_taken),
    .q_wr_abort        (q_wr_abort),
    .ev_line_dropped   (ev_line_dropped),
    .pkt_wake          (pkt_wake)
  );

  assign q_wr_stream = stream;
  assign ev_stream   = stream;

  packetizer_settings #(
    .STREAMS (STREAMS)
  ) u_settings (
    .clk_pkt       (clk_pkt),
    .load          (settings_load),
    .stream        (stream),
    .payload_bytes (payload_bytes),
    .cfg_enable    (cfg_enable),
    .cfg_format    (cfg_format),
    .cfg_vlan      (cfg_vlan),
    .cfg_hdr_len   (cfg_hdr_len),
    .cfg_offset    (cfg_offset),
    .enable        (stream_enable),
    .format        (format),
    .vlan          (vlan),
    .header_bytes  (header_bytes),
    .offset        (offset),
    .frame_bytes   (frame_bytes),
    .pairs         (pairs),
    .data_words    (data_words)
  );

  logic [31:0] sequence_number;

  packetizer_sequence #(
    .STREAMS (STREAMS)
  ) u_sequence (
    .clk_pkt         (clk_pkt),
    .mac_rst_n       (mac_rst_n),
    .stream          (stream),
    .commit          (commit_taken),
    .sequence_number (sequence_number)
  );

  // ===========================================================================
  // Template macro
  // ===========================================================================
  // Read data goes straight into the capture register, which loads on every
  // edge, because the macro's access time leaves no room for a mux.
  logic [63:0] template_read_data;
  logic [63:0] template_capture;

  sram_64x64 u_template (
    .clk        (clk_pkt),
    .test_mode  (test_mode),
    .enable     (template_enable),
    .write      (template_write),
    .address    (template_address),
    .write_data (tpl_wr_data),
    .read_data  (template_read_data)
  );

  always_ff @(posedge clk_pkt) begin
    template_capture <= template_read_data;
  end

  // ===========================================================================
  // Header, payload and write buffer
  // ===========================================================================
  logic [63:0] stamped;
  logic [63:0] aligned;

  packetizer_header u_header (
    .clk_pkt           (clk_pkt),
    .mac_rst_n         (mac_rst_n),
    .writing           (writing),
    .template_word     (template_capture),
    .capture_index     (capture_index),
    .capture_sum       (capture_sum),
    .format            (format),
    .vlan              (vlan),
    .sequence_number   (sequence_number),
    .presentation_time (presentation_time),
    .payload_bytes     (payload_bytes),
    .frame_bytes       (frame_bytes),
    .line_number       (line_number),
    .stamped           (stamped),
    .checksum_near     (checksum_near)
  );

  packetizer_align u_align (
    .clk_pkt   (clk_pkt),
    .mac_rst_n (mac_rst_n),
    .writing   (writing),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .flush     (push_flush),
    .offset    (header_bytes[2:0]),
    .partial   (stamped),
    .aligned   (aligned)
  );

  packetizer_output u_output (
    .clk_pkt      (clk_pkt),
    .mac_rst_n    (mac_rst_n),
    .writing      (writing),
    .frame_bytes  (frame_bytes),
    .data_words   (data_words),
    .push_control (push_control),
    .push_header  (capture_push),
    .push_payload (writing && rd_valid),
    .push_flush   (push_flush),
    .stamped      (stamped),
    .aligned      (aligned),
    .reserve      (reserve),
    .credit       (credit),
    .q_wr_valid   (q_wr_valid),
    .q_wr_data    (q_wr_data),
    .q_wr_ready   (q_wr_ready),
    .q_wr_commit  (q_wr_commit),
    .word_taken   (word_taken),
    .commit_taken (commit_taken)
  );

endmodule
