// =============================================================================
// merge_sequencer.sv : mPacket sequencer of the preemption merge
// =============================================================================

module merge_sequencer
  import ctb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,

  // Configuration
  input  logic                   preempt_enable,
  input  logic [1:0]             add_frag_size,

  // Shaper
  input  logic                   pick_valid,
  input  logic [STREAM_BITS-1:0] pick_stream,
  output logic                   pick_ready,
  output logic                   pick_take,
  output logic                   active_valid,
  output logic [STREAM_BITS-1:0] active_stream,

  // Stream words
  input  logic [63:0]            fifo_head,
  input  logic [10:0]            frame_length,
  output logic                   fifo_pop,

  // Express words
  input  logic                   x_pending,
  input  logic                   word_valid,
  input  logic [31:0]            word_data,
  input  logic [1:0]             word_end,
  input  logic                   word_last,
  output logic                   word_pop,
  output logic                   express_start,
  output logic                   underrun,

  // Symbol register
  output logic                   sym_valid,
  output logic [7:0]             sym_byte,
  output logic                   sym_data,
  output logic                   sym_check,
  output logic [1:0]             sym_index,
  output logic                   sym_mcrc,
  output logic                   sym_bad,
  output logic                   sym_express,
  output logic                   sym_restart,
  output logic [STREAM_BITS-1:0] sym_stream,

  // Events and state
  output logic                   ev_frame_sent,
  output logic [STREAM_BITS-1:0] ev_stream,
  output logic                   ev_express,
  output logic                   ev_preemption,
  output logic                   ev_underrun,
  output logic                   busy,

  // Status
  output logic                   state_next_valid,
  output logic [STREAM_BITS-1:0] state_next_stream,
  output logic                   state_stream_open,
  output logic                   state_preempted,
  output logic [2:0]             state_phase,
  output logic                   state_express,
  output logic [STREAM_BITS-1:0] state_stream
);

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    FRAG,
    DATA,
    PAD,
    CHECK,
    GAP
  } phase_t;

  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD           = 8'hD5;
  localparam logic [10:0] MIN_FRAME     = 11'd60;
  localparam logic [3:0]  GAP_BYTES     = 4'd12;

  // IEEE 802.3br Table 99-1 and the frag count encoding
  function automatic logic [7:0] smd_start(input logic [1:0] count);
    case (count)
      2'd0:    smd_start = 8'hE6;
      2'd1:    smd_start = 8'h4C;
      2'd2:    smd_start = 8'h7F;
      default: smd_start = 8'hB3;
    endcase
  endfunction

  function automatic logic [7:0] smd_continue(input logic [1:0] count);
    case (count)
      2'd0:    smd_continue = 8'h61;
      2'd1:    smd_continue = 8'h52;
      2'd2:    smd_continue = 8'h9E;
      default: smd_continue = 8'h2A;
    endcase
  endfunction

  // ===========================================================================
  // State
  // ===========================================================================
  phase_t                 phase;
  logic [3:0]             count;
  logic                   express;
  logic                   continuation;
  logic                   check_mcrc;
  logic                   check_bad;
  logic                   next_valid;
  logic [STREAM_BITS-1:0] next_stream;
  logic                   stream_open;
  logic                   preempted;
  logic [STREAM_BITS-1:0] stream;
  logic                   smd_s;
  logic [1:0]             frag_size;
  logic [10:0]            sent;
  logic [7:0]             frag;
  logic [1:0]             frame_count;
  logic [1:0]             next_frag;
  logic [10:0]            x_sent;

  assign pick_ready    = ~next_valid & ~stream_open & ~preempted;
  assign pick_take     = pick_valid & pick_ready;
  assign active_valid  = next_valid | stream_open | preempted;
  assign active_stream = next_valid ? next_stream : stream;

  // ===========================================================================
  // Preemption point
  // ===========================================================================
  // A fragment carries at least 64 x (1 + addFragSize) - 4 bytes of mData, and
  // at least 60 bytes of the frame remain for the final fragment.
  logic [7:0]  frag_limit;
  logic        frag_long;
  logic        rest_long;
  logic        preempt;

  always_comb begin
    case (frag_size)
      2'd0:    frag_limit = 8'd60;
      2'd1:    frag_limit = 8'd124;
      2'd2:    frag_limit = 8'd188;
      default: frag_limit = 8'd252;
    endcase
  end

  assign frag_long = (frag >= frag_limit);
  assign rest_long = ({1'b0, sent} + {1'b0, MIN_FRAME}) <= {1'b0, frame_length};
  assign preempt   = smd_s & x_pending & frag_long & rest_long;

  // ===========================================================================
  // Data bytes
  // ===========================================================================
  logic [10:0] sent_next;
  logic [7:0]  stream_byte;
  logic        stream_last;
  logic [10:0] x_sent_next;
  logic [1:0]  x_lane;
  logic        x_word_end;
  logic [7:0]  express_byte;
  logic [7:0]  frag_next;

  assign sent_next   = sent + 11'd1;
  assign stream_byte = fifo_head[{sent[2:0], 3'b000} +: 8];
  assign stream_last = (sent_next == frame_length);
  assign frag_next   = (frag == 8'hFF) ? frag : frag + 8'd1;

  assign x_sent_next  = x_sent + 11'd1;
  assign x_lane       = x_sent[1:0];
  assign express_byte = word_data[{x_lane, 3'b000} +: 8];

  assign x_word_end   = (x_lane == word_end);

  // ===========================================================================
  // Next symbol
  // ===========================================================================
  phase_t                 phase_d;
  logic [3:0]             count_d;
  logic                   express_d;
  logic                   continuation_d;
  logic                   check_mcrc_d;
  logic                   check_bad_d;
  logic                   stream_open_d;
  logic                   preempted_d;
  logic                   stream_start;
  logic [10:0]            sent_d;
  logic [7:0]             frag_d;
  logic [1:0]             frame_count_d;
  logic [1:0]             next_frag_d;
  logic [10:0]            x_sent_d;
  logic                   fifo_pop_d;
  logic                   word_pop_d;
  logic                   express_start_d;
  logic                   underrun_d;
  logic                   preempt_d;
  logic                   valid_d;
  logic [7:0]             byte_d;
  logic                   data_d;
  logic                   check_d;
  logic [1:0]             index_d;
  logic                   restart_d;

  always_comb begin
    phase_d         = phase;
    count_d         = count;
    express_d       = express;
    continuation_d  = continuation;
    check_mcrc_d    = check_mcrc;
    check_bad_d     = check_bad;
    stream_open_d   = stream_open;
    preempted_d     = preempted;
    stream_start    = 1'b0;
    sent_d          = sent;
    frag_d          = frag;
    frame_count_d   = frame_count;
    next_frag_d     = next_frag;
    x_sent_d        = x_sent;
    fifo_pop_d      = 1'b0;
    word_pop_d      = 1'b0;
    express_start_d = 1'b0;
    underrun_d      = 1'b0;
    preempt_d       = 1'b0;
    valid_d         = 1'b0;
    byte_d          = 8'h00;
    data_d          = 1'b0;
    check_d         = 1'b0;
    index_d         = 2'd0;
    restart_d       = 1'b0;

    case (phase)

      // Gap, then the next mPacket: express first, then the preempted
      // frame, then a new stream frame
      IDLE, GAP: begin
        if ((phase == GAP) && (count != GAP_BYTES)) begin
          count_d = count + 4'd1;
        end else if (x_pending) begin
          phase_d         = PREAMBLE;
          count_d         = 4'd1;
          express_d       = 1'b1;
          continuation_d  = 1'b0;
          x_sent_d        = '0;
          express_start_d = 1'b1;
          valid_d         = 1'b1;
          byte_d          = PREAMBLE_BYTE;
          restart_d       = 1'b1;
        end else if (preempted) begin
          phase_d        = PREAMBLE;
          count_d        = 4'd1;
          express_d      = 1'b0;
          continuation_d = 1'b1;
          preempted_d    = 1'b0;
          stream_open_d  = 1'b1;
          valid_d        = 1'b1;
          byte_d         = PREAMBLE_BYTE;
        end else if (next_valid) begin
          phase_d        = PREAMBLE;
          count_d        = 4'd1;
          express_d      = 1'b0;
          continuation_d = 1'b0;
          stream_open_d  = 1'b1;
          stream_start   = 1'b1;
          sent_d         = '0;
          frag_d         = '0;
          valid_d        = 1'b1;
          byte_d         = PREAMBLE_BYTE;
          restart_d      = 1'b1;
        end else begin
          phase_d = IDLE;
          count_d = '0;
        end
      end

      PREAMBLE: begin
        valid_d = 1'b1;
        if (count != (continuation ? 4'd6 : 4'd7)) begin
          count_d = count + 4'd1;
          byte_d  = PREAMBLE_BYTE;
        end else if (express) begin
          phase_d = DATA;
          byte_d  = SFD;
        end else if (continuation) begin
          phase_d = FRAG;
          byte_d  = smd_continue(frame_count);
        end else if (smd_s) begin
          phase_d       = DATA;
          frame_count_d = frame_count + 2'd1;
          next_frag_d   = 2'd0;
          byte_d        = smd_start(frame_count + 2'd1);
        end else begin
          phase_d = DATA;
          byte_d  = SFD;
        end
      end

      // The frag count byte uses the SMD-S values
      FRAG: begin
        phase_d     = DATA;
        next_frag_d = next_frag + 2'd1;
        frag_d      = '0;
        valid_d     = 1'b1;
        byte_d      = smd_start(next_frag);
      end

      DATA: begin
        valid_d = 1'b1;
        if (!express && preempt) begin
          phase_d       = CHECK;
          count_d       = 4'd1;
          check_mcrc_d  = 1'b1;
          check_bad_d   = 1'b0;
          stream_open_d = 1'b0;
          preempted_d   = 1'b1;
          preempt_d     = 1'b1;
          check_d       = 1'b1;
        end else if (!express) begin
          sent_d     = sent_next;
          frag_d     = frag_next;
          fifo_pop_d = (sent[2:0] == 3'd7) | stream_last;
          byte_d     = stream_byte;
          data_d     = 1'b1;
          if (stream_last && (frame_length < MIN_FRAME)) begin
            phase_d = PAD;
          end else if (stream_last) begin
            phase_d       = CHECK;
            count_d       = '0;
            check_mcrc_d  = 1'b0;
            check_bad_d   = 1'b0;
            stream_open_d = 1'b0;
          end
        end else if (!word_valid) begin
          phase_d      = CHECK;
          count_d      = 4'd1;
          check_mcrc_d = 1'b0;
          check_bad_d  = 1'b1;
          underrun_d   = 1'b1;
          check_d      = 1'b1;
        end else begin
          x_sent_d   = x_sent_next;
          word_pop_d = x_word_end;
          byte_d     = express_byte;
          data_d     = 1'b1;
          if (x_word_end && word_last && (x_sent_next < MIN_FRAME)) begin
            phase_d = PAD;
          end else if (x_word_end && word_last) begin
            phase_d      = CHECK;
            count_d      = '0;
            check_mcrc_d = 1'b0;
            check_bad_d  = 1'b0;
          end
        end
      end

      PAD: begin
        valid_d = 1'b1;
        data_d  = 1'b1;
        if (express) begin
          x_sent_d = x_sent_next;
          if (x_sent_next == MIN_FRAME) begin
            phase_d      = CHECK;
            count_d      = '0;
            check_mcrc_d = 1'b0;
            check_bad_d  = 1'b0;
          end
        end else begin
          sent_d = sent_next;
          frag_d = frag_next;
          if (sent_next == MIN_FRAME) begin
            phase_d       = CHECK;
            count_d       = '0;
            check_mcrc_d  = 1'b0;
            check_bad_d   = 1'b0;
            stream_open_d = 1'b0;
          end
        end
      end

      CHECK: begin
        valid_d = 1'b1;
        check_d = 1'b1;
        index_d = count[1:0];
        if (count == 4'd3) begin
          phase_d = GAP;
          count_d = '0;
        end else begin
          count_d = count + 4'd1;
        end
      end

      default: begin
        phase_d = IDLE;
        count_d = '0;
      end

    endcase
  end

  // ===========================================================================
  // Registers
  // ===========================================================================
  logic [1:0] check_kind_d;

  assign check_kind_d = {check_bad_d, check_mcrc_d};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid  <= 1'b0;
      next_stream <= '0;
    end else if (pick_take) begin
      next_valid  <= 1'b1;
      next_stream <= pick_stream;
    end else if (advance & stream_start) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      count        <= '0;
      express      <= 1'b0;
      continuation <= 1'b0;
      check_mcrc   <= 1'b0;
      check_bad    <= 1'b0;
      stream_open  <= 1'b0;
      preempted    <= 1'b0;
      stream       <= '0;
      smd_s        <= 1'b0;
      frag_size    <= '0;
      sent         <= '0;
      frag         <= '0;
      frame_count  <= 2'd3;
      next_frag    <= '0;
      x_sent       <= '0;
    end else if (advance) begin
      phase        <= phase_d;
      count        <= count_d;
      express      <= express_d;
      continuation <= continuation_d;
      check_mcrc   <= check_kind_d[0];
      check_bad    <= check_kind_d[1];
      stream_open  <= stream_open_d;
      preempted    <= preempted_d;
      sent         <= sent_d;
      frag         <= frag_d;
      frame_count  <= frame_count_d;
      next_frag    <= next_frag_d;
      x_sent       <= x_sent_d;

      if (stream_start) begin
        stream    <= next_stream;
        smd_s     <= preempt_enable;
        frag_size <= add_frag_size;
      end
    end
  end

  // Symbol register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid   <= 1'b0;
      sym_byte    <= '0;
      sym_data    <= 1'b0;
      sym_check   <= 1'b0;
      sym_index   <= '0;
      sym_mcrc    <= 1'b0;
      sym_bad     <= 1'b0;
      sym_express <= 1'b0;
      sym_restart <= 1'b0;
      sym_stream  <= '0;
    end else if (advance) begin
      sym_valid   <= valid_d;
      sym_byte    <= byte_d;
      sym_data    <= data_d;
      sym_check   <= check_d;
      sym_index   <= index_d;
      sym_mcrc    <= check_kind_d[0];
      sym_bad     <= check_kind_d[1];
      sym_express <= express_d;
      sym_restart <= restart_d;
      sym_stream  <= stream_start ? next_stream : stream;
    end
  end

  // Events, one cycle each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_frame_sent <= 1'b0;
      ev_stream     <= '0;
      ev_express    <= 1'b0;
      ev_preemption <= 1'b0;
      ev_underrun   <= 1'b0;
    end else begin
      ev_frame_sent <= advance & (phase == CHECK) & (count == 4'd3) & ~express & ~check_mcrc;
      ev_stream     <= stream;
      ev_express    <= advance & (phase == CHECK) & (count == 4'd3) & express & ~check_bad;
      ev_preemption <= advance & preempt_d;
      ev_underrun   <= advance & underrun_d;
    end
  end

  assign fifo_pop      = advance & fifo_pop_d;
  assign word_pop      = advance & word_pop_d;
  assign express_start = advance & express_start_d;
  assign underrun      = advance & underrun_d;

  assign busy = (phase != IDLE) | next_valid | stream_open | preempted
              | ev_frame_sent | ev_express | ev_preemption | ev_underrun;

  // State for the status port
  assign state_next_valid  = next_valid;
  assign state_next_stream = next_stream;
  assign state_stream_open = stream_open;
  assign state_preempted   = preempted;
  assign state_phase       = phase;
  assign state_express     = express;
  assign state_stream      = stream;

endmodule
