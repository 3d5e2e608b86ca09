// =============================================================================
// csi_packer.sv : payload words and RFC 4175 sample repacking
// =============================================================================

module csi_packer
  import ctb_pkg::*;
(
  input  logic                      clk_unpack,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic                      stop,
  input  logic                      accept,
  input  logic [LINE_BYTE_BITS-1:0] accept_bytes,
  input  logic [1:0]                accept_repack,
  input  logic [LINE_WORD_BITS-1:0] line_words,
  input  logic                      payload_valid,
  input  logic [15:0]               payload_data,
  input  logic                      payload_high,
  input  logic                      payload_last,
  output logic                      wr_valid,
  output logic [31:0]               wr_word,
  output logic                      words_done,
  output logic                      idle
);

  logic                      half;
  logic [15:0]               low_half;
  logic [15:0]               payload_masked;
  logic                      word_in;
  logic [31:0]               word_in_data;
  logic                      flush;
  logic                      shift;
  logic [31:0]               shift_data;

  logic [2:0][31:0]          window;
  logic                      next_real;
  logic                      emit_pending;
  logic                      emit;
  logic                      loaded;
  logic [1:0]                repack;
  logic [LINE_BYTE_BITS-1:0] bytes_left;
  logic [2:0]                phase_five;
  logic [1:0]                phase_three;
  logic [LINE_WORD_BITS-1:0] words_out;

  // ---------------------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------------------
  assign payload_masked = payload_high ? payload_data : {8'd0, payload_data[7:0]};
  assign word_in        = payload_valid && (half || payload_last);
  assign word_in_data   = half ? {payload_masked, low_half} : {16'd0, payload_masked};
  assign shift          = word_in || flush;
  assign shift_data     = flush ? 32'd0 : word_in_data;

  always_ff @(posedge clk_unpack or negedge rst_n) begin
    if (!rst_n) begin
      half  <= 1'b0;
      flush <= 1'b0;
    end else if (start || stop) begin
      half  <= 1'b0;
      flush <= 1'b0;
    end else begin
      if (payload_valid) begin
        half <= !half && !payload_last;
      end
      flush <= payload_valid && payload_last;
    end
  end

  always_ff @(posedge clk_unpack) begin
    if (payload_valid && !half) begin
      low_half <= payload_masked;
    end
  end

  // ---------------------------------------------------------------------------
  // Three-word window
  // ---------------------------------------------------------------------------
  // Word k leaves when word k + 1 (or the zero word after the last) is in,
  // because a RAW10 group holds the low bits of its samples in its fifth byte.
  always_ff @(posedge clk_unpack or negedge rst_n) begin
    if (!rst_n) begin
      window       <= '0;
      next_real    <= 1'b0;
      emit_pending <= 1'b0;
    end else if (start || stop) begin
      window       <= '0;
      next_real    <= 1'b0;
      emit_pending <= 1'b0;
    end else begin
      if (shift) begin
        window    <= {shift_data, window[2], window[1]};
        next_real <= word_in;
      end
      emit_pending <= (shift && next_real) || (emit_pending && !emit);
    end
  end

  // ---------------------------------------------------------------------------
  // Repacking
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] raw10_byte(input int position, input logic [39:0] group);
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;
    logic [7:0] b4;
    b0 = group[7:0];
    b1 = group[15:8];
    b2 = group[23:16];
    b3 = group[31:24];
    b4 = group[39:32];
    case (position)
      0:       return b0;
      1:       return {b4[1:0], b1[7:2]};
      2:       return {b1[1:0], b4[3:2], b2[7:4]};
      3:       return {b2[3:0], b4[5:4], b3[7:6]};
      default: return {b3[5:0], b4[7:6]};
    endcase
  endfunction

  function automatic logic [7:0] raw12_byte(input int position, input logic [23:0] group);
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    b0 = group[7:0];
    b1 = group[15:8];
    b2 = group[23:16];
    case (position)
      0:       return b0;
      1:       return {b2[3:0], b1[7:4]};
      default: return {b1[3:0], b2[7:4]};
    endcase
  endfunction

  // bytes_left counts the payload bytes from the first byte of the word that
  // leaves. A group is repacked only when all of its bytes are payload.
  logic [95:0]      window_bytes;
  logic [8:1]       left_at_least;
  logic [3:0][7:0]  out_bytes;

  assign window_bytes = window;

  always_comb begin
    for (int count = 1; count <= 8; count++) begin
      left_at_least[count] = (bytes_left >= LINE_BYTE_BITS'(count));
    end
    for (int lane = 0; lane < 4; lane++) begin
      out_bytes[lane] = window_bytes[8*(4+lane) +: 8];
      if (repack[0]) begin
        for (int phase = 0; phase < 5; phase++) begin
          if (phase_five == 3'(phase) && left_at_least[4 + lane - ((phase + lane) % 5) + 1]) begin
            out_bytes[lane] = raw10_byte((phase + lane) % 5, window_bytes[8*(4 + lane - ((phase + lane) % 5)) +: 40]);
          end
        end
      end
      if (repack[1]) begin
        for (int phase = 0; phase < 3; phase++) begin
          if (phase_three == 2'(phase) && left_at_least[4 + lane - ((phase + lane) % 3) - 1]) begin
            out_bytes[lane] = raw12_byte((phase + lane) % 3, window_bytes[8*(4 + lane - ((phase + lane) % 3)) +: 24]);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output word
  // ---------------------------------------------------------------------------
  assign emit = emit_pending && loaded;

  always_ff @(posedge clk_unpack or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid    <= 1'b0;
      loaded      <= 1'b0;
      repack      <= '0;
      bytes_left  <= '0;
      phase_five  <= '0;
      phase_three <= '0;
      words_out   <= '0;
    end else if (start || stop) begin
      wr_valid  <= 1'b0;
      loaded    <= 1'b0;
      words_out <= '0;
    end else begin
      wr_valid <= emit;
      if (accept) begin
        loaded      <= 1'b1;
        repack      <= accept_repack;
        bytes_left  <= accept_bytes;
        phase_five  <= '0;
        phase_three <= '0;
      end else if (emit) begin
        bytes_left  <= bytes_left - LINE_BYTE_BITS'(4);
        phase_five  <= (phase_five == 3'd0) ? 3'd4 : phase_five - 3'd1;
        phase_three <= (phase_three == 2'd2) ? 2'd0 : phase_three + 2'd1;
        words_out   <= words_out + LINE_WORD_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk_unpack) begin
    if (emit) begin
      wr_word <= out_bytes;
    end
  end

  assign words_done = (words_out == line_words);
  assign idle       = !wr_valid && !emit_pending && !flush && !half;

endmodule
