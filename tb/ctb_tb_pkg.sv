// =============================================================================
// ctb_tb_pkg.sv : testbench types, checksums and constants
// =============================================================================

package ctb_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [7:0] byte_queue_t[$];

  // ---------------------------------------------------------------------------
  // Wire format
  // ---------------------------------------------------------------------------
  localparam logic [7:0] PREAMBLE       = 8'h55;
  localparam logic [7:0] SFD            = 8'hD5;
  localparam logic [7:0] SMD_S [4]      = '{8'hE6, 8'h4C, 8'h7F, 8'hB3};
  localparam logic [7:0] SMD_C [4]      = '{8'h61, 8'h52, 8'h9E, 8'h2A};
  localparam logic [7:0] FRAG_COUNT [4] = '{8'hE6, 8'h4C, 8'h7F, 8'hB3};

  // mCRC against FCS, as a word whose byte 0 is sent first: c0 and c1 differ
  localparam logic [31:0] MCRC_MASK = 32'h0000_FFFF;

  localparam int MIN_FRAME   = 60;
  localparam int IPG_BYTES   = 12;
  localparam int FRAME_SPACE = 1538;

  // ---------------------------------------------------------------------------
  // Status port addresses
  // ---------------------------------------------------------------------------
  localparam logic [5:0] STS_FRAMES_SENT       = 6'h00;
  localparam logic [5:0] STS_LINES_DROPPED     = 6'h08;
  localparam logic [5:0] STS_ECC_CORRECTED     = 6'h10;
  localparam logic [5:0] STS_ECC_ERRORS        = 6'h11;
  localparam logic [5:0] STS_CRC_ERRORS        = 6'h12;
  localparam logic [5:0] STS_OVERSIZE_LINES    = 6'h13;
  localparam logic [5:0] STS_LINE_BUFFER_FULL  = 6'h14;
  localparam logic [5:0] STS_UNMAPPED_PACKETS  = 6'h15;
  localparam logic [5:0] STS_CONFIG_APPLIED    = 6'h16;
  localparam logic [5:0] STS_CONFIG_DROPPED    = 6'h17;
  localparam logic [5:0] STS_EXPRESS_SENT      = 6'h18;
  localparam logic [5:0] STS_EXPRESS_UNDERRUNS = 6'h19;
  localparam logic [5:0] STS_PREEMPTIONS       = 6'h1A;
  localparam logic [5:0] STS_LINE_TIME_LOW     = 6'h1C;
  localparam logic [5:0] STS_LINE_TIME_HIGH    = 6'h1D;
  localparam logic [5:0] STS_MAC_CTRL          = 6'h1E;
  localparam logic [5:0] STS_STATUS            = 6'h1F;
  localparam logic [5:0] STS_REGISTERS         = 6'h20;

  // ---------------------------------------------------------------------------
  // Register addresses and command kinds
  // ---------------------------------------------------------------------------
  localparam logic [7:0] REG_STREAM_CTRL = 8'h00;
  localparam logic [7:0] REG_IDLE_SLOPE  = 8'h01;
  localparam logic [7:0] REG_PRES_OFFSET = 8'h02;
  localparam logic [7:0] REG_MAC_CTRL    = 8'h20;

  localparam logic [7:0] KIND_REGISTER = 8'h01;
  localparam logic [7:0] KIND_TEMPLATE = 8'h02;

  // ---------------------------------------------------------------------------
  // CSI-2 data types
  // ---------------------------------------------------------------------------
  localparam logic [5:0] DT_FRAME_START = 6'h00;
  localparam logic [5:0] DT_FRAME_END   = 6'h01;
  localparam logic [5:0] DT_LINE_START  = 6'h02;
  localparam logic [5:0] DT_LINE_END    = 6'h03;

  // ---------------------------------------------------------------------------
  // IEEE 802.3 CRC-32, reflected, one byte at a time
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[0])
        value = (value >> 1) ^ 32'hEDB8_8320;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  // FCS as a little-endian word: byte 0 in [7:0] is sent first
  function automatic logic [31:0] fcs_of(byte_queue_t data, int first, int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++)
      crc = crc32_byte(crc, data[i]);
    return ~crc;
  endfunction

  // ---------------------------------------------------------------------------
  // CSI-2 payload CRC-16 and header ECC
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value;
    value = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[0] ^ data[bit_index])
        value = (value >> 1) ^ 16'h8408;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  function automatic logic [5:0] csi2_ecc(logic [23:0] d);
    logic [5:0] p;
    p[0] = ^{d[0], d[1], d[2], d[4], d[5], d[7], d[10], d[11], d[13], d[16], d[20], d[21], d[22], d[23]};
    p[1] = ^{d[0], d[1], d[3], d[4], d[6], d[8], d[10], d[12], d[14], d[17], d[20], d[21], d[22], d[23]};
    p[2] = ^{d[0], d[2], d[3], d[5], d[6], d[9], d[11], d[12], d[15], d[18], d[20], d[21], d[22]};
    p[3] = ^{d[1], d[2], d[3], d[7], d[8], d[9], d[13], d[14], d[15], d[19], d[20], d[21], d[23]};
    p[4] = ^{d[4], d[5], d[6], d[7], d[8], d[9], d[16], d[17], d[18], d[19], d[20], d[22], d[23]};
    p[5] = ^{d[10], d[11], d[12], d[13], d[14], d[15], d[16], d[17], d[18], d[19], d[21], d[22], d[23]};
    return p;
  endfunction

  // ---------------------------------------------------------------------------
  // Error count of the whole bench
  // ---------------------------------------------------------------------------
  int error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.0f ns: %s", $realtime, message);
    if (error_count == 40)
      $display("ERROR further errors are counted only");
  endfunction

  // ---------------------------------------------------------------------------
  // Handshake edges of the words of one express frame
  // ---------------------------------------------------------------------------
  class word_log;
    longint edges[$];
    int     words;
  endclass

  // ---------------------------------------------------------------------------
  // Frame seen on the byte lane, reassembled from its fragments
  // ---------------------------------------------------------------------------
  class lane_frame;
    logic [7:0] data[$];
    int         fragment_sizes[$];    // mData bytes of each mPacket
    int         held_offsets[$];      // frame bytes that a hold kept on the lane
    int         held_kinds[$];        // their mPacket: 0 SMD-E, 1 SMD-S, 2 SMD-C
    bit         preemptable;
    int         smd_index;
    int         fragments;
    longint     start_edge;
    longint     end_edge;
    longint     count_edge;           // edge at which FRAMES_SENT or EXPRESS_SENT counts it
    longint     wire_bytes;
    bit         underrun;
    bit         bad;
  endclass

endpackage
