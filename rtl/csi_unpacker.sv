// =============================================================================
// csi_unpacker.sv : CSI-2 long packets into line buffer words
// =============================================================================

module csi_unpacker
  import ctb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                                 clk_csi,
  input  logic                                 clk_unpack,
  input  logic                                 csi_rst_n,
  input  logic                                 csi_mac_rst_n,
  input  logic [15:0]                          ppi_data,
  input  logic [1:0]                           ppi_valid,
  input  logic [1:0]                           ppi_active,
  input  logic [1:0]                           ppi_sync,
  input  logic                                 map_valid,
  input  logic [STREAMS-1:0]                   map_enable,
  input  logic [STREAMS-1:0][1:0]              map_vc,
  input  logic [STREAMS-1:0][5:0]              map_dt,
  input  logic [STREAMS-1:0]                   map_format,
  input  logic [STREAMS-1:0][HDR_LEN_BITS-1:0] map_hdr_len,
  output logic                                 unpack_wake,
  output logic                                 wr_start,
  output logic [LINE_WORD_BITS-1:0]            wr_start_words,
  input  logic                                 wr_room,
  output logic                                 wr_valid,
  output logic [31:0]                          wr_word,
  output logic                                 wr_end,
  output line_desc_t                           wr_desc,
  output logic [5:0]                           events
);

  // rst_mac_n also resets the line buffer write side and the map copy, so the
  // unpacker drops its packet with them.
  logic rst_n;

  assign rst_n = csi_rst_n & csi_mac_rst_n;

  // ===========================================================================
  // PPI input (ungated) and lane alignment
  // ===========================================================================
  logic [15:0] lane_data;
  logic [1:0]  lane_valid;
  logic [1:0]  lane_active;
  logic [1:0]  lane_sync;
  logic        any_active;

  csi_ppi_input u_ppi_input (
    .clk_csi     (clk_csi),
    .rst_n       (rst_n),
    .ppi_data    (ppi_data),
    .ppi_valid   (ppi_valid),
    .ppi_active  (ppi_active),
    .ppi_sync    (ppi_sync),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .lane_active (lane_active),
    .lane_sync   (lane_sync),
    .any_active  (any_active)
  );

  logic        burst_enable;
  logic        pair_valid;
  logic [15:0] pair_data;
  logic        pair_high;
  logic        pair_first;
  logic        pair_header;
  logic        burst_end;
  logic        aligner_busy;

  csi_lane_aligner u_lane_aligner (
    .clk_unpack   (clk_unpack),
    .rst_n        (rst_n),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .lane_active  (lane_active),
    .lane_sync    (lane_sync),
    .burst_enable (burst_enable),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .pair_high    (pair_high),
    .pair_first   (pair_first),
    .pair_header  (pair_header),
    .burst_end    (burst_end),
    .busy         (aligner_busy)
  );

  // ===========================================================================
  // Header
  // ===========================================================================
  logic                      check_valid;
  logic                      check_error;
  logic                      check_corrected;
  logic [1:0]                check_vc;
  logic [5:0]                check_dt;
  logic [15:0]               check_wc;
  logic                      check_long;
  logic                      line_valid;
  logic                      line_mapped;
  logic                      line_oversize;
  logic [STREAM_BITS-1:0]    line_stream;
  logic [1:0]                line_vc;
  logic [LINE_BYTE_BITS-1:0] line_bytes;
  logic [LINE_WORD_BITS-1:0] line_words;
  logic [1:0]                line_repack;
  logic                      line_format;
  logic [HDR_LEN_BITS-1:0]   line_hdr_len;
  logic                      header_busy;

  csi_packet_header #(
    .STREAMS (STREAMS)
  ) u_packet_header (
    .clk_unpack      (clk_unpack),
    .rst_n           (rst_n),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .pair_high       (pair_high),
    .pair_first      (pair_first),
    .pair_header     (pair_header),
    .map_enable      (map_enable),
    .map_vc          (map_vc),
    .map_dt          (map_dt),
    .map_format      (map_format),
    .map_hdr_len     (map_hdr_len),
    .check_valid     (check_valid),
    .check_error     (check_error),
    .check_corrected (check_corrected),
    .check_vc        (check_vc),
    .check_dt        (check_dt),
    .check_wc        (check_wc),
    .check_long      (check_long),
    .line_valid      (line_valid),
    .line_mapped     (line_mapped),
    .line_oversize   (line_oversize),
    .line_stream     (line_stream),
    .line_vc         (line_vc),
    .line_bytes      (line_bytes),
    .line_words      (line_words),
    .line_repack     (line_repack),
    .line_format     (line_format),
    .line_hdr_len    (line_hdr_len),
    .busy            (header_busy)
  );

  // ===========================================================================
  // Payload, CRC and packing
  // ===========================================================================
  logic        line_start;
  logic        line_accept;
  logic        line_drop;
  logic        payload_valid;
  logic [15:0] payload_data;
  logic        payload_high;
  logic        payload_last;
  logic        end_valid;
  logic        end_crc_ok;
  logic        end_truncated;
  logic        payload_busy;

  csi_payload u_payload (
    .clk_unpack    (clk_unpack),
    .rst_n         (rst_n),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .pair_high     (pair_high),
    .pair_header   (pair_header),
    .burst_end     (burst_end),
    .start         (line_start),
    .start_wc      (check_wc),
    .stop          (line_drop),
    .payload_valid (payload_valid),
    .payload_data  (payload_data),
    .payload_high  (payload_high),
    .payload_last  (payload_last),
    .end_valid     (end_valid),
    .end_crc_ok    (end_crc_ok),
    .end_truncated (end_truncated),
    .busy          (payload_busy)
  );

  logic [LINE_WORD_BITS-1:0] accepted_words;
  logic [1:0]                accepted_repack;
  logic                      packer_stop;
  logic                      words_done;
  logic                      packer_idle;

  assign packer_stop = line_drop | (end_valid & end_truncated);

  csi_packer u_packer (
    .clk_unpack    (clk_unpack),
    .rst_n         (rst_n),
    .start         (line_start),
    .stop          (packer_stop),
    .accept        (line_accept),
    .accept_bytes  (wr_desc.bytes),
    .accept_repack (accepted_repack),
    .line_words    (accepted_words),
    .payload_valid (payload_valid),
    .payload_data  (payload_data),
    .payload_high  (payload_high),
    .payload_last  (payload_last),
    .wr_valid      (wr_valid),
    .wr_word       (wr_word),
    .words_done    (words_done),
    .idle          (packer_idle)
  );

  // ===========================================================================
  // Line control
  // ===========================================================================
  logic line_busy;

  csi_line_control u_line_control (
    .clk_unpack      (clk_unpack),
    .rst_n           (rst_n),
    .check_valid     (check_valid),
    .check_error     (check_error),
    .check_corrected (check_corrected),
    .check_long      (check_long),
    .check_vc        (check_vc),
    .check_dt        (check_dt),
    .line_valid      (line_valid),
    .line_mapped     (line_mapped),
    .line_oversize   (line_oversize),
    .line_stream     (line_stream),
    .line_vc         (line_vc),
    .line_bytes      (line_bytes),
    .line_words      (line_words),
    .line_repack     (line_repack),
    .line_format     (line_format),
    .line_hdr_len    (line_hdr_len),
    .end_valid       (end_valid),
    .end_crc_ok      (end_crc_ok),
    .end_truncated   (end_truncated),
    .words_done      (words_done),
    .packer_idle     (packer_idle),
    .line_start      (line_start),
    .line_accept     (line_accept),
    .line_drop       (line_drop),
    .accepted_words  (accepted_words),
    .accepted_repack (accepted_repack),
    .wr_start        (wr_start),
    .wr_start_words  (wr_start_words),
    .wr_room         (wr_room),
    .wr_end          (wr_end),
    .wr_desc         (wr_desc),
    .events          (events),
    .busy            (line_busy)
  );

  // ===========================================================================
  // Burst enable and clock wake
  // ===========================================================================
  logic pipeline_busy;

  assign pipeline_busy = header_busy | payload_busy | !packer_idle | line_busy;
  assign burst_enable  = map_valid & !pipeline_busy;
  assign unpack_wake   = any_active | aligner_busy | pipeline_busy;

endmodule
