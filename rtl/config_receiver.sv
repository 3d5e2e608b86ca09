// =============================================================================
// config_receiver.sv : configuration frame parser and FCS check
// =============================================================================

module config_receiver
  import ctb_pkg::*;
(
  input  logic       clk_rx,
  input  logic       clk_receive,
  input  logic       rx_rst_n,

  // Configuration byte stream
  input  logic [7:0] cfg_rxd,
  input  logic       cfg_rx_dv,
  input  logic       cfg_rx_er,

  // Command FIFO
  output logic       cmd_valid,
  output command_t   cmd_data,
  output logic       cmd_commit,
  output logic       cmd_rewind,
  input  logic       cmd_full,

  // Status
  output logic       ev_frame_dropped,

  // Clock control
  output logic       parser_wake
);

  localparam logic [7:0]  DELIMITER     = 8'hD5;
  localparam logic [7:0]  KIND_REGISTER = 8'h01;
  localparam logic [7:0]  KIND_TEMPLATE = 8'h02;
  localparam logic [7:0]  NO_REGISTER   = 8'hFF;
  localparam logic [31:0] CRC_RESIDUE   = 32'hDEBB20E3;
  localparam int          OFFSET_BITS   = 8;

  // ===========================================================================
  // Port registers
  // ===========================================================================
  // No reset, so that at the release of rx_rst_n a frame already under way
  // is seen as one and ignored up to its end.
  logic [7:0] rx_byte;
  logic       rx_valid;
  logic       rx_error;
  logic       rx_valid_last;

  always_ff @(posedge clk_rx) begin
    rx_byte  <= cfg_rxd;
    rx_valid <= cfg_rx_dv;
    rx_error <= cfg_rx_er;
  end

  always_ff @(posedge clk_receive) begin
    rx_valid_last <= rx_valid;
  end

  // ===========================================================================
  // Frame state
  // ===========================================================================
  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    FIELDS
  } parse_state_t;

  parse_state_t state;
  logic         frame_start;
  logic         delimiter;
  logic         field_byte;
  logic         frame_end;

  assign frame_start = (state == IDLE) & rx_valid & ~rx_valid_last;
  assign delimiter   = (frame_start | (state == PREAMBLE)) & rx_valid & (rx_byte == DELIMITER);
  assign field_byte  = (state == FIELDS) & rx_valid;
  assign frame_end   = (state == FIELDS) & ~rx_valid;

  always_ff @(posedge clk_receive or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      state <= IDLE;
    end else if (delimiter) begin
      state <= FIELDS;
    end else if (frame_start) begin
      state <= PREAMBLE;
    end else if (!rx_valid) begin
      state <= IDLE;
    end
  end

  // Byte offset after the delimiter, saturating
  logic [OFFSET_BITS-1:0] offset;

  always_ff @(posedge clk_receive or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      offset <= '0;
    end else if (delimiter) begin
      offset <= '0;
    end else if (field_byte && (offset != '1)) begin
      offset <= offset + 1'b1;
    end
  end

  // ===========================================================================
  // Header checks
  // ===========================================================================
  logic [7:0] expected;
  logic       checked;
  logic       header_match;
  logic       addressed;
  logic       too_many;
  logic [3:0] command_count;
  logic [7:0] needed;

  // Destination address 02-43-54-42-00-01, EtherType 0x88B5
  always_comb begin
    checked  = 1'b1;
    expected = 8'h00;
    case (offset)
      8'd0:    expected = 8'h02;
      8'd1:    expected = 8'h43;
      8'd2:    expected = 8'h54;
      8'd3:    expected = 8'h42;
      8'd4:    expected = 8'h00;
      8'd5:    expected = 8'h01;
      8'd12:   expected = 8'h88;
      8'd13:   expected = 8'hB5;
      default: checked  = 1'b0;
    endcase
  end

  always_ff @(posedge clk_receive or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      header_match <= 1'b0;
      addressed    <= 1'b0;
    end else if (delimiter) begin
      header_match <= 1'b1;
      addressed    <= 1'b0;
    end else if (field_byte && checked) begin
      header_match <= header_match & (rx_byte == expected);
      addressed    <= (offset == 8'd13) & header_match & (rx_byte == expected);
    end
  end

  // Command count N, most significant byte first
  always_ff @(posedge clk_receive or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      too_many      <= 1'b0;
      command_count <= '0;
      needed        <= 8'd20;
    end else if (delimiter) begin
      too_many      <= 1'b0;
      command_count <= '0;
      needed        <= 8'd20;
    end else if (field_byte && (offset == 8'd14)) begin
      too_many      <= (rx_byte != 8'd0);
    end else if (field_byte && (offset == 8'd15)) begin
      too_many      <= too_many | (rx_byte > 8'(CMD_MAX_PER_FRAME));
      command_count <= rx_byte[3:0];
      needed        <= 8'd20 + 8'({rx_byte[3:0], 3'b000}) + 8'({rx_byte[3:0], 1'b0});
    end
  end

  // Errors
  logic frame_ok;
  logic overflow;

  assign overflow = cmd_valid & cmd_full;

  always_ff @(posedge clk_receive or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      frame_ok <= 1'b0;
    end else if (frame_start) begin
      frame_ok <= ~rx_error;
    end else if (((state != IDLE) && rx_valid && rx_error) || overflow) begin
      frame_ok <= 1'b0;
    end
  end

  // ===========================================================================
  // Commands
  // ===========================================================================
  logic       command_phase;
  logic       command_byte_take;
  logic       empty_frame;
  logic [3:0] command_byte;
  logic [3:0] commands_done;
  logic       operation;
  logic       push;

  assign command_phase     = addressed & ~too_many & frame_ok & (offset >= 8'd16) & (commands_done != command_count);
  assign command_byte_take = field_byte & command_phase;
  assign empty_frame       = field_byte & (offset == 8'd15) & (rx_byte == 8'd0) & addressed & ~too_many & frame_ok;
  assign push              = (command_byte_take & (command_byte == 4'd9)) | empty_frame;

  always_ff @(posedge clk_receive or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      command_byte  <= '0;
      commands_done <= '0;
    end else if (delimiter) begin
      command_byte  <= '0;
      commands_done <= '0;
    end else if (command_byte_take) begin
      if (command_byte == 4'd9) begin
        command_byte  <= '0;
        commands_done <= commands_done + 1'b1;
      end else begin
        command_byte  <= command_byte + 1'b1;
      end
    end
  end

  // Command register. A no-operation command is held as a register write to
  // 0xFF, which has no register.
  always_ff @(posedge clk_receive) begin
    if (empty_frame) begin
      cmd_data.last           <= 1'b1;
      cmd_data.template_write <= 1'b0;
      cmd_data.address        <= NO_REGISTER;
    end else if (command_byte_take) begin
      case (command_byte)
        4'd0: begin
          cmd_data.template_write <= (rx_byte == KIND_TEMPLATE);
          operation               <= (rx_byte == KIND_REGISTER) | (rx_byte == KIND_TEMPLATE);
        end
        4'd1: begin
          cmd_data.address <= operation ? rx_byte : NO_REGISTER;
        end
        default: begin
          cmd_data.data <= {rx_byte, cmd_data.data[63:8]};
        end
      endcase

      if (command_byte == 4'd9) begin
        cmd_data.last <= (commands_done + 1'b1 == command_count);
      end
    end
  end

  always_ff @(posedge clk_receive or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= push;
    end
  end

  // ===========================================================================
  // FCS
  // ===========================================================================
  logic [31:0] crc;
  logic [31:0] crc_next;

  crc32_byte u_crc (
    .crc      (crc),
    .data     (rx_byte),
    .next_crc (crc_next)
  );

  always_ff @(posedge clk_receive or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      crc <= '1;
    end else if (delimiter) begin
      crc <= '1;
    end else if (field_byte) begin
      crc <= crc_next;
    end
  end

  // ===========================================================================
  // End of frame
  // ===========================================================================
  logic accepted;

  assign accepted = addressed & ~too_many & frame_ok & ~overflow & (offset >= needed) & (crc == CRC_RESIDUE);

  always_ff @(posedge clk_receive or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      cmd_commit       <= 1'b0;
      cmd_rewind       <= 1'b0;
      ev_frame_dropped <= 1'b0;
    end else begin
      cmd_commit       <= frame_end & accepted;
      cmd_rewind       <= frame_end & ~accepted;
      ev_frame_dropped <= frame_end & ~accepted & addressed;
    end
  end

  // ===========================================================================
  // Clock gate
  // ===========================================================================
  // cfg_rx_dv is taken from the port, because the input register samples the
  // first byte at the same edge as the enable flop.
  assign parser_wake = cfg_rx_dv
                     | rx_valid
                     | (state != IDLE)
                     | cmd_valid
                     | cmd_commit
                     | cmd_rewind
                     | ev_frame_dropped;

endmodule
