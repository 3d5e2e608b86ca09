// =============================================================================
// csi_packet_header.sv : header capture, ECC, stream map and size check
// =============================================================================

module csi_packet_header
  import ctb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                                 clk_unpack,
  input  logic                                 rst_n,
  input  logic                                 pair_valid,
  input  logic [15:0]                          pair_data,
  input  logic                                 pair_high,
  input  logic                                 pair_first,
  input  logic                                 pair_header,
  input  logic [STREAMS-1:0]                   map_enable,
  input  logic [STREAMS-1:0][1:0]              map_vc,
  input  logic [STREAMS-1:0][5:0]              map_dt,
  input  logic [STREAMS-1:0]                   map_format,
  input  logic [STREAMS-1:0][HDR_LEN_BITS-1:0] map_hdr_len,
  output logic                                 check_valid,
  output logic                                 check_error,
  output logic                                 check_corrected,
  output logic [1:0]                           check_vc,
  output logic [5:0]                           check_dt,
  output logic [15:0]                          check_wc,
  output logic                                 check_long,
  output logic                                 line_valid,
  output logic                                 line_mapped,
  output logic                                 line_oversize,
  output logic [STREAM_BITS-1:0]               line_stream,
  output logic [1:0]                           line_vc,
  output logic [LINE_BYTE_BITS-1:0]            line_bytes,
  output logic [LINE_WORD_BITS-1:0]            line_words,
  output logic [1:0]                           line_repack,
  output logic                                 line_format,
  output logic [HDR_LEN_BITS-1:0]              line_hdr_len,
  output logic                                 busy
);

  // Largest frame before FCS, 1,522 bytes less the FCS
  localparam logic [16:0] FRAME_LIMIT = 17'd1518;
  localparam logic [5:0]  DT_RAW10    = 6'h2B;
  localparam logic [5:0]  DT_RAW12    = 6'h2C;

  logic [15:0] first_half;
  logic        first_ok;
  logic        header_valid;
  logic [29:0] header;
  logic [23:0] fields;
  logic        corrected;
  logic        error;

  // ---------------------------------------------------------------------------
  // Header capture
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_unpack or negedge rst_n) begin
    if (!rst_n) begin
      first_ok     <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      if (pair_valid && pair_first) begin
        first_ok <= pair_high;
      end
      header_valid <= pair_valid && pair_header && !pair_first && pair_high && first_ok;
    end
  end

  always_ff @(posedge clk_unpack) begin
    if (pair_valid && pair_first) begin
      first_half <= pair_data;
    end
    if (pair_valid && pair_header && !pair_first) begin
      header <= {pair_data[13:0], first_half};
    end
  end

  // ---------------------------------------------------------------------------
  // ECC stage
  // ---------------------------------------------------------------------------
  csi_header_ecc u_header_ecc (
    .header    (header),
    .fields    (fields),
    .corrected (corrected),
    .error     (error)
  );

  always_ff @(posedge clk_unpack or negedge rst_n) begin
    if (!rst_n) begin
      check_valid     <= 1'b0;
      check_error     <= 1'b0;
      check_corrected <= 1'b0;
    end else begin
      check_valid     <= header_valid;
      check_error     <= header_valid && error;
      check_corrected <= header_valid && corrected;
    end
  end

  always_ff @(posedge clk_unpack) begin
    if (header_valid) begin
      check_dt <= fields[5:0];
      check_vc <= fields[7:6];
      check_wc <= fields[23:8];
    end
  end

  assign check_long = (check_dt >= 6'h10);

  // ---------------------------------------------------------------------------
  // Map stage
  // ---------------------------------------------------------------------------
  logic [STREAMS-1:0]      hit;
  logic [STREAM_BITS-1:0]  hit_stream;
  logic [HDR_LEN_BITS-1:0] hit_hdr_len;
  logic                    hit_format;
  logic                    match_valid;
  logic                    match_mapped;
  logic [STREAM_BITS-1:0]  match_stream;
  logic [HDR_LEN_BITS-1:0] match_hdr_len;
  logic                    match_format;
  logic [1:0]              match_repack;
  logic [1:0]              match_vc;
  logic [15:0]             match_wc;

  // Lowest-numbered matching stream
  always_comb begin
    hit_stream  = '0;
    hit_hdr_len = '0;
    hit_format  = 1'b0;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      hit[stream] = map_enable[stream] && (map_vc[stream] == check_vc) && (map_dt[stream] == check_dt);
      if (hit[stream]) begin
        hit_stream  = STREAM_BITS'(stream);
        hit_hdr_len = map_hdr_len[stream];
        hit_format  = map_format[stream];
      end
    end
  end

  always_ff @(posedge clk_unpack or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= check_valid && !check_error && check_long;
    end
  end

  always_ff @(posedge clk_unpack) begin
    if (check_valid) begin
      match_mapped    <= |hit;
      match_stream    <= hit_stream;
      match_hdr_len   <= hit_hdr_len;
      match_format    <= hit_format;
      match_repack[0] <= hit_format && (check_dt == DT_RAW10);
      match_repack[1] <= hit_format && (check_dt == DT_RAW12);
      match_vc        <= check_vc;
      match_wc        <= check_wc;
    end
  end

  // ---------------------------------------------------------------------------
  // Size stage
  // ---------------------------------------------------------------------------
  logic [16:0]               frame_bytes;
  logic [LINE_WORD_BITS-1:0] word_count;

  assign frame_bytes = {1'b0, match_wc} + {10'd0, match_hdr_len};
  assign word_count  = match_wc[10:2] + {8'd0, |match_wc[1:0]};

  always_ff @(posedge clk_unpack or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= match_valid;
    end
  end

  always_ff @(posedge clk_unpack) begin
    if (match_valid) begin
      line_mapped   <= match_mapped;
      line_oversize <= (frame_bytes > FRAME_LIMIT);
      line_stream   <= match_stream;
      line_vc       <= match_vc;
      line_bytes    <= match_wc[10:0];
      line_words    <= word_count;
      line_repack   <= match_repack;
      line_format   <= match_format;
      line_hdr_len  <= match_hdr_len;
    end
  end

  assign busy = header_valid | check_valid | match_valid | line_valid;

endmodule
