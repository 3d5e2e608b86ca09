// =============================================================================
// packetizer_header.sv : header stamping and IPv4 header checksum
// =============================================================================

module packetizer_header
  import ctb_pkg::*;
(
  input  logic                      clk_pkt,
  input  logic                      mac_rst_n,
  input  logic                      writing,

  // Capture register and the read that filled it
  input  logic [63:0]               template_word,
  input  logic [2:0]                capture_index,
  input  logic                      capture_sum,

  // Line
  input  logic                      format,
  input  logic                      vlan,
  input  logic [31:0]               sequence_number,
  input  logic [31:0]               presentation_time,
  input  logic [LINE_BYTE_BITS-1:0] payload_bytes,
  input  logic [LINE_BYTE_BITS-1:0] frame_bytes,
  input  logic [14:0]               line_number,

  output logic [63:0]               stamped,
  output logic                      checksum_near
);

  // Fields go out most significant byte first, in ascending byte lanes.
  function automatic logic [15:0] lanes16(input logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  function automatic logic [31:0] lanes32(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [15:0] payload_length;
  logic [19:0] total;

  assign ip_length      = 16'(frame_bytes) - 16'd14;
  assign udp_length     = 16'(frame_bytes) - 16'd34;
  assign payload_length = 16'(payload_bytes);

  // ===========================================================================
  // Stamping, by the index of the word in the capture register
  // ===========================================================================
  always_comb begin
    stamped = template_word;
    if (format) begin
      unique case (capture_index)
        3'd2: begin
          stamped[15:0]  = lanes16(ip_length);
        end
        3'd3: begin
          stamped[15:0]  = lanes16(~total[15:0]);
        end
        3'd4: begin
          stamped[63:48] = lanes16(udp_length);
        end
        3'd5: begin
          stamped[15:0]  = 16'h0000;
          stamped[47:32] = lanes16(sequence_number[15:0]);
          stamped[63:48] = lanes16(presentation_time[31:16]);
        end
        3'd6: begin
          stamped[15:0]  = lanes16(presentation_time[15:0]);
          stamped[63:48] = lanes16(sequence_number[31:16]);
        end
        3'd7: begin
          stamped[15:0]  = lanes16(payload_length);
          stamped[31:16] = lanes16({1'b0, line_number});
          stamped[47:32] = 16'h0000;
        end
        default: begin
        end
      endcase
    end else if (vlan) begin
      unique case (capture_index)
        3'd2: begin
          stamped[39:32] = sequence_number[7:0];
        end
        3'd3: begin
          stamped[63:48] = lanes16(presentation_time[31:16]);
        end
        3'd4: begin
          stamped[15:0]  = lanes16(presentation_time[15:0]);
          stamped[63:48] = lanes16(payload_length);
        end
        default: begin
        end
      endcase
    end else begin
      unique case (capture_index)
        3'd2: begin
          stamped[7:0]   = sequence_number[7:0];
        end
        3'd3: begin
          stamped[47:16] = lanes32(presentation_time);
        end
        3'd4: begin
          stamped[31:16] = lanes16(payload_length);
        end
        default: begin
        end
      endcase
    end
  end

  // ===========================================================================
  // Checksum
  // ===========================================================================
  // The checksum pass reads words 1, 2, 2, 2, 3, 3, 3, 4 and adds one 16-bit
  // field of each, covering bytes 14 to 33 less the total length and the
  // checksum.
  // The total length is the start value of the sum instead.
  logic [1:0]  field_select;
  logic [15:0] field;
  logic        field_valid;
  logic        field_last;
  logic        fold_high;
  logic        fold_carry;
  logic        checksum_ready;

  always_comb begin
    unique case (capture_index)
      3'd0:    field_select = 2'd3;
      3'd1:    field_select = 2'd1;
      3'd2:    field_select = 2'd2;
      3'd3:    field_select = 2'd3;
      3'd4:    field_select = 2'd1;
      3'd5:    field_select = 2'd2;
      3'd6:    field_select = 2'd3;
      default: field_select = 2'd0;
    endcase
  end

  always_ff @(posedge clk_pkt or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      field_valid    <= 1'b0;
      field_last     <= 1'b0;
      fold_high      <= 1'b0;
      fold_carry     <= 1'b0;
      checksum_ready <= 1'b0;
    end else if (!writing) begin
      field_valid    <= 1'b0;
      field_last     <= 1'b0;
      fold_high      <= 1'b0;
      fold_carry     <= 1'b0;
      checksum_ready <= 1'b0;
    end else begin
      field_valid <= capture_sum;
      field_last  <= capture_sum && capture_index == 3'd7;
      fold_high   <= field_valid && field_last;
      fold_carry  <= fold_high;
      if (fold_carry) begin
        checksum_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_pkt) begin
    field <= {template_word[16*field_select +: 8], template_word[16*field_select+8 +: 8]};

    if (!writing) begin
      total <= 20'(ip_length);
    end else if (field_valid) begin
      total <= total + 20'(field);
    end else if (fold_high) begin
      total <= 20'(total[15:0]) + 20'(total[19:16]);
    end else if (fold_carry) begin
      total <= 20'(total[15:0]) + 20'(total[16]);
    end
  end

  // A read of word 3 may start once the last field has been added, because
  // its data reaches the capture register as the second fold completes.
  assign checksum_near = fold_high || fold_carry || checksum_ready;

endmodule
