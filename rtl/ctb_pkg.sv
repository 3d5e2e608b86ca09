// =============================================================================
// ctb_pkg.sv : shared sizes and the line descriptor
// =============================================================================

package ctb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int MAX_STREAMS      = 8;
  localparam int STREAM_BITS      = 3;
  localparam int LINE_BYTE_BITS   = 11;
  localparam int LINE_WORD_BITS   = 9;
  localparam int BANKS            = 4;
  localparam int BANK_WORD_BITS   = 9;
  localparam int TEMPLATE_WORDS   = 8;
  localparam int HDR_LEN_BITS     = 7;
  localparam int SLOPE_BITS       = 10;
  localparam int CREDIT_BITS      = 24;
  localparam int GAP_BITS         = 4;
  localparam int GAP_ROW_BITS     = 14;
  localparam int WAIT_LIMIT_BITS  = 16;
  localparam int EXP_ADDR_BITS    = 8;
  localparam int CMD_DEPTH        = 16;
  localparam int CMD_MAX_PER_FRAME = 8;
  localparam int COUNTER_BITS     = 32;

  // ---------------------------------------------------------------------------
  // Line descriptor, one per CSI-2 long packet
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [STREAM_BITS-1:0]    stream;
    logic [LINE_BYTE_BITS-1:0] bytes;
    logic                      format;
    logic [HDR_LEN_BITS-1:0]   header_bytes;
    logic                      frame_start;
    logic [15:0]               line_number;
    logic                      crc_ok;
  } line_desc_t;

  // ---------------------------------------------------------------------------
  // Configuration command, as held in the command FIFO
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        last;
    logic        template_write;
    logic [7:0]  address;
    logic [63:0] data;
  } command_t;

endpackage
