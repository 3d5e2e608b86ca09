// =============================================================================
// csi_line_control.sv : line accept, descriptor, line counters and events
// =============================================================================

module csi_line_control
  import ctb_pkg::*;
(
  input  logic                      clk_unpack,
  input  logic                      rst_n,
  input  logic                      check_valid,
  input  logic                      check_error,
  input  logic                      check_corrected,
  input  logic                      check_long,
  input  logic [1:0]                check_vc,
  input  logic [5:0]                check_dt,
  input  logic                      line_valid,
  input  logic                      line_mapped,
  input  logic                      line_oversize,
  input  logic [STREAM_BITS-1:0]    line_stream,
  input  logic [1:0]                line_vc,
  input  logic [LINE_BYTE_BITS-1:0] line_bytes,
  input  logic [LINE_WORD_BITS-1:0] line_words,
  input  logic [1:0]                line_repack,
  input  logic                      line_format,
  input  logic [HDR_LEN_BITS-1:0]   line_hdr_len,
  input  logic                      end_valid,
  input  logic                      end_crc_ok,
  input  logic                      end_truncated,
  input  logic                      words_done,
  input  logic                      packer_idle,
  output logic                      line_start,
  output logic                      line_accept,
  output logic                      line_drop,
  output logic [LINE_WORD_BITS-1:0] accepted_words,
  output logic [1:0]                accepted_repack,
  output logic                      wr_start,
  output logic [LINE_WORD_BITS-1:0] wr_start_words,
  input  logic                      wr_room,
  output logic                      wr_end,
  output line_desc_t                wr_desc,
  output logic [5:0]                events,
  output logic                      busy
);

  localparam logic [5:0] DT_FRAME_START = 6'h00;

  logic             pending;
  logic             accepted;
  logic             end_seen;
  logic             end_bad;
  logic             accept;
  logic             drop;
  logic             finish;
  logic [3:0][15:0] line_counter;
  logic [3:0]       frame_started;

  // ---------------------------------------------------------------------------
  // Decision at the header
  // ---------------------------------------------------------------------------
  assign line_start     = check_valid && !check_error && check_long;
  assign wr_start       = line_valid && line_mapped && !line_oversize;
  assign wr_start_words = line_words;
  assign accept         = wr_start && wr_room;
  assign drop           = line_valid && !accept;
  assign finish         = accepted && end_seen && (end_bad ? packer_idle : words_done) && !wr_end;

  always_ff @(posedge clk_unpack or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      accepted    <= 1'b0;
      end_seen    <= 1'b0;
      end_bad     <= 1'b0;
      line_accept <= 1'b0;
      line_drop   <= 1'b0;
      wr_end      <= 1'b0;
    end else begin
      line_accept <= accept;
      line_drop   <= drop;
      wr_end      <= finish;
      if (line_start) begin
        pending <= 1'b1;
      end else if (line_valid) begin
        pending  <= 1'b0;
        accepted <= accept;
      end else if (finish) begin
        accepted <= 1'b0;
      end

      // The packet can end before the decision on a short or cut burst
      if (line_start || drop || finish) begin
        end_seen <= 1'b0;
        end_bad  <= 1'b0;
      end else if (end_valid && (pending || accepted)) begin
        end_seen <= 1'b1;
        end_bad  <= end_truncated;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor and line counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_unpack or negedge rst_n) begin
    if (!rst_n) begin
      line_counter  <= '0;
      frame_started <= '0;
    end else begin
      if (check_valid && !check_error && (check_dt == DT_FRAME_START)) begin
        line_counter[check_vc]  <= '0;
        frame_started[check_vc] <= 1'b1;
      end
      if (accept) begin
        line_counter[line_vc]  <= line_counter[line_vc] + 16'd1;
        frame_started[line_vc] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_unpack) begin
    if (accept) begin
      wr_desc.stream       <= line_stream;
      wr_desc.bytes        <= line_bytes;
      wr_desc.format       <= line_format;
      wr_desc.header_bytes <= line_hdr_len;
      wr_desc.frame_start  <= frame_started[line_vc];
      wr_desc.line_number  <= line_counter[line_vc];
      accepted_words       <= line_words;
      accepted_repack      <= line_repack;
    end
    if (end_valid) begin
      wr_desc.crc_ok <= end_crc_ok;
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_unpack or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[0] <= check_corrected;
      events[1] <= check_error;
      events[2] <= finish && !wr_desc.crc_ok;
      events[3] <= line_valid && line_mapped && line_oversize;
      events[4] <= wr_start && !wr_room;
      events[5] <= line_valid && !line_mapped;
    end
  end

  assign busy = pending | accepted | line_accept | line_drop | wr_end | (|events);

endmodule
