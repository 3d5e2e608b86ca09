// =============================================================================
// line_buffer.sv : dual-clock line buffer from clk_csi to clk_mac
// =============================================================================

module line_buffer
  import ctb_pkg::*;
(
  input  logic                      clk_line_write,
  input  logic                      csi_rst_n,
  input  logic                      csi_mac_rst_n,
  input  logic                      test_mode,
  input  logic                      wr_start,
  input  logic [LINE_WORD_BITS-1:0] wr_start_words,
  output logic                      wr_room,
  input  logic                      wr_valid,
  input  logic [31:0]               wr_word,
  input  logic                      wr_end,
  input  line_desc_t                wr_desc,
  input  logic                      clk_mac,
  input  logic                      clk_pkt,
  input  logic                      mac_rst_n,
  input  logic [63:0]               ptp_time,
  output logic                      desc_valid,
  output line_desc_t                desc,
  output logic [31:0]               desc_time,
  input  logic                      desc_pop,
  input  logic                      rd_req,
  output logic [63:0]               rd_data,
  output logic                      rd_valid,
  output logic                      almost_full,
  output logic [63:0]               last_start_time,
  output logic                      line_start_event,
  output logic                      write_pending,
  output logic                      read_pending
);

  // ===========================================================================
  // Write side (clk_line_write)
  // ===========================================================================
  logic             ram_write_even;
  logic             ram_write_odd;
  logic [8:0]       ram_write_address;
  logic [31:0]      ram_write_data;
  line_desc_t [7:0] desc_entries;
  logic [7:0]       desc_void;
  logic [3:0]       desc_write_gray;
  logic [3:0]       desc_read_gray;
  logic [3:0]       desc_read_gray_csi;
  logic [9:0]       read_pair_gray;
  logic [9:0]       read_pair_gray_csi;
  logic             start_toggle;
  logic             almost_full_level;

  line_buffer_write u_write (
    .clk_csi           (clk_line_write),
    .csi_rst_n         (csi_rst_n),
    .csi_mac_rst_n     (csi_mac_rst_n),
    .wr_start          (wr_start),
    .wr_start_words    (wr_start_words),
    .wr_room           (wr_room),
    .wr_valid          (wr_valid),
    .wr_word           (wr_word),
    .wr_end            (wr_end),
    .wr_desc           (wr_desc),
    .read_pair_gray    (read_pair_gray_csi),
    .desc_read_gray    (desc_read_gray_csi),
    .ram_write_even    (ram_write_even),
    .ram_write_odd     (ram_write_odd),
    .ram_address       (ram_write_address),
    .ram_data          (ram_write_data),
    .desc_entries      (desc_entries),
    .desc_void         (desc_void),
    .desc_write_gray   (desc_write_gray),
    .start_toggle      (start_toggle),
    .almost_full_level (almost_full_level),
    .write_pending     (write_pending)
  );

  synchronizer #(
    .WIDTH (10)
  ) u_sync_read_pair (
    .clk   (clk_line_write),
    .rst_n (csi_mac_rst_n),
    .d     (read_pair_gray),
    .q     (read_pair_gray_csi)
  );

  synchronizer #(
    .WIDTH (4)
  ) u_sync_desc_read (
    .clk   (clk_line_write),
    .rst_n (csi_mac_rst_n),
    .d     (desc_read_gray),
    .q     (desc_read_gray_csi)
  );

  // ===========================================================================
  // Macros, even words in u_sram_0 and odd in u_sram_1
  // ===========================================================================
  logic        ram_read_enable;
  logic [8:0]  ram_read_address;
  logic [31:0] ram_even_data;
  logic [31:0] ram_odd_data;

  sram_2p_512x32 u_sram_0 (
    .write_clk     (clk_line_write),
    .write_enable  (ram_write_even),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clk      (clk_pkt),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_even_data),
    .test_mode     (test_mode)
  );

  sram_2p_512x32 u_sram_1 (
    .write_clk     (clk_line_write),
    .write_enable  (ram_write_odd),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clk      (clk_pkt),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_odd_data),
    .test_mode     (test_mode)
  );

  // ===========================================================================
  // Read side (clk_pkt)
  // ===========================================================================
  line_buffer_read u_read (
    .clk_pkt          (clk_pkt),
    .mac_rst_n        (mac_rst_n),
    .rd_req           (rd_req),
    .rd_data          (rd_data),
    .rd_valid         (rd_valid),
    .ram_read_enable  (ram_read_enable),
    .ram_read_address (ram_read_address),
    .ram_even_data    (ram_even_data),
    .ram_odd_data     (ram_odd_data),
    .read_pair_gray   (read_pair_gray)
  );

  // ===========================================================================
  // Descriptors and line-start times (clk_mac, always on)
  // ===========================================================================
  logic [3:0]  desc_write_gray_mac;
  logic        start_toggle_mac;
  logic        time_valid;
  logic [31:0] time_head;
  logic        time_pop;

  synchronizer #(
    .WIDTH (4)
  ) u_sync_desc_write (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (desc_write_gray),
    .q     (desc_write_gray_mac)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_sync_line_start (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (start_toggle),
    .q     (start_toggle_mac)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_sync_almost_full (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (almost_full_level),
    .q     (almost_full)
  );

  line_buffer_timestamps u_timestamps (
    .clk_mac         (clk_mac),
    .mac_rst_n       (mac_rst_n),
    .start_toggle    (start_toggle_mac),
    .ptp_time        (ptp_time),
    .time_pop        (time_pop),
    .time_valid      (time_valid),
    .time_head       (time_head),
    .last_start_time (last_start_time),
    .start_event     (line_start_event)
  );

  line_buffer_descriptors u_descriptors (
    .clk_mac         (clk_mac),
    .mac_rst_n       (mac_rst_n),
    .desc_write_gray (desc_write_gray_mac),
    .desc_entries    (desc_entries),
    .desc_void       (desc_void),
    .time_valid      (time_valid),
    .time_head       (time_head),
    .time_pop        (time_pop),
    .desc_valid      (desc_valid),
    .desc            (desc),
    .desc_time       (desc_time),
    .desc_pop        (desc_pop),
    .desc_read_gray  (desc_read_gray),
    .read_pending    (read_pending)
  );

endmodule
