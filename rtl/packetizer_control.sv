// =============================================================================
// packetizer_control.sv : line sequencing, room check and template access
// =============================================================================

module packetizer_control
  import ctb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                                 clk_pkt,
  input  logic                                 mac_rst_n,

  // Descriptor
  input  logic                                 desc_valid,
  input  line_desc_t                           desc,
  input  logic [31:0]                          desc_time,
  output logic                                 desc_pop,

  // Line
  output logic [STREAM_BITS-1:0]               stream,
  output logic [LINE_BYTE_BITS-1:0]            payload_bytes,
  output logic [14:0]                          line_number,
  output logic [31:0]                          presentation_time,

  // Settings
  output logic [2:0]                           settings_load,
  input  logic                                 stream_enable,
  input  logic                                 format,
  input  logic [HDR_LEN_BITS-1:0]              header_bytes,
  input  logic [31:0]                          offset,
  input  logic [LINE_WORD_BITS-1:0]            pairs,
  input  logic [LINE_WORD_BITS-1:0]            data_words,

  // Start conditions
  input  logic                                 lb_almost_full,
  input  logic [WAIT_LIMIT_BITS-1:0]           wait_limit,
  input  logic [STREAMS-1:0]                   tpl_lock,
  input  logic [STREAMS-1:0][BANK_WORD_BITS:0] q_free_words,
  input  logic [STREAMS-1:0]                   q_draining,

  // Template macro
  input  logic                                 tpl_wr_req,
  input  logic [5:0]                           tpl_wr_addr,
  output logic                                 tpl_wr_ack,
  output logic                                 template_enable,
  output logic                                 template_write,
  output logic [5:0]                           template_address,
  output logic                                 capture_sum,
  output logic                                 capture_push,
  output logic [2:0]                           capture_index,
  input  logic                                 checksum_near,

  // Line buffer reads
  output logic                                 rd_req,
  input  logic                                 rd_valid,

  // Write buffer
  output logic                                 writing,
  output logic                                 push_control,
  output logic                                 push_flush,
  output logic                                 reserve,
  input  logic                                 credit,
  input  logic                                 word_taken,
  input  logic                                 commit_taken,
  output logic                                 q_wr_abort,

  output logic                                 ev_line_dropped,
  output logic                                 pkt_wake
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    WRITE,
    DISCARD
  } state_t;

  typedef enum logic [2:0] {
    STEP_CONTROL,
    STEP_SUM,
    STEP_HEAD,
    STEP_PAYLOAD,
    STEP_TAIL
  } step_t;

  state_t                    state;
  step_t                     step;
  logic [1:0]                phase;
  logic                      crc_ok;
  logic                      line_format;
  logic [HDR_LEN_BITS-1:0]   line_header;
  logic                      written;
  logic [4:0]                read_count;
  logic                      template_done;
  logic                      merge_1;
  logic                      merge_2;
  logic                      flushed;
  logic [LINE_WORD_BITS-1:0] pairs_requested;
  logic [1:0]                in_flight;
  logic                      time_high;
  logic                      time_carry;
  logic                      tag_sum_1;
  logic                      tag_push_1;
  logic [2:0]                tag_index_1;

  // Frame start and line number bit 15 do not appear in the stamped fields.
  logic unused_desc;

  assign unused_desc = desc.frame_start ^ desc.line_number[15];

  // ===========================================================================
  // Wait limit
  // ===========================================================================
  // A line waiting for queue room is dropped once it has waited longer than
  // WAIT_LIMIT units of 1,024 cycles while the next line is of another
  // stream. The count saturates, and a limit of zero never expires.
  logic [9:0]                 wait_cycles;
  logic [WAIT_LIMIT_BITS-1:0] wait_units;
  logic                       wait_expired;
  logic                       other_behind;

  assign other_behind = desc_valid && (desc.stream != stream);

  always_ff @(posedge clk_pkt or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      wait_cycles  <= '0;
      wait_units   <= '0;
      wait_expired <= 1'b0;
    end else if (state != CHECK) begin
      wait_cycles  <= '0;
      wait_units   <= '0;
      wait_expired <= 1'b0;
    end else begin
      wait_cycles  <= wait_cycles + 10'd1;
      if ((wait_cycles == '1) && (wait_units != '1)) begin
        wait_units <= wait_units + 1'b1;
      end
      wait_expired <= (wait_limit != '0) && (wait_units >= wait_limit);
    end
  end

  // ===========================================================================
  // Start conditions
  // ===========================================================================
  logic                    locked;
  logic [BANK_WORD_BITS:0] free;
  logic                    draining;
  logic                    decide;
  logic                    skip;
  logic                    room;
  logic                    changed;
  logic                    ready;
  logic                    start;
  logic                    drop;
  logic                    abandon;
  logic                    started_short;

  always_comb begin
    locked   = 1'b0;
    free     = '0;
    draining = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream == STREAM_BITS'(s)) begin
        locked   = tpl_lock[s];
        free     = q_free_words[s];
        draining = q_draining[s];
      end
    end
  end

  // The settings take three loads, and the fourth cycle decides on them. A
  // configuration frame changes a stream's settings and template only while
  // its lock is high, so the check starts again from the first load whenever
  // the lock is seen, and a line never takes settings from two frames.
  assign settings_load = state == CHECK ? 3'(4'b0001 << phase) : 3'b000;
  assign decide        = state == CHECK && phase == 2'd3;
  assign skip          = !crc_ok || !stream_enable;
  assign room          = free > {1'b0, data_words};

  // The unpacker packed the line and checked its size with the format and
  // header length in its descriptor. A line whose stream has other values
  // now is dropped, so that no frame mixes two formats or exceeds 1,522 bytes.
  assign changed       = format != line_format || header_bytes != line_header;
  assign ready         = !locked && !changed && (room || draining);

  // A line that can start now always starts, because it empties the line
  // buffer. Only a line left waiting is dropped when the line buffer is
  // almost full, and only a line that started on a draining region, whose
  // writes wait for the merge, is abandoned.
  assign start         = decide && !skip && ready;
  assign drop          = decide && !skip && !ready
                         && ((!locked && changed) || lb_almost_full || (wait_expired && other_behind));
  assign abandon       = state == WRITE && lb_almost_full && started_short && !commit_taken;
  assign writing       = state == WRITE;

  // ===========================================================================
  // Frame shape
  // ===========================================================================
  // A header that does not end on a word boundary ends in the first payload
  // word. Its last template word is read late, two cycles after the first
  // pair is requested, so that both arrive in the same cycle. Without
  // payload it is pushed as a header word instead.
  logic [4:0] head_reads;
  logic       partial;
  logic       no_pairs;
  logic       merge_needed;
  logic [3:0] last_bytes;
  logic       flush_needed;
  logic       more_pairs;
  logic       pairs_done;

  assign partial      = header_bytes[2:0] != 3'd0;
  assign no_pairs     = pairs == '0;
  assign head_reads   = 5'(header_bytes[HDR_LEN_BITS-1:3]) + 5'(no_pairs && partial);
  assign merge_needed = !no_pairs && partial;
  assign last_bytes   = payload_bytes[2:0] == 3'd0 ? 4'd8 : {1'b0, payload_bytes[2:0]};
  assign flush_needed = !no_pairs && last_bytes + {1'b0, header_bytes[2:0]} > 4'd8;
  assign more_pairs   = pairs_requested != pairs;
  assign pairs_done   = !more_pairs && !rd_req && in_flight == '0;

  // ===========================================================================
  // Template macro
  // ===========================================================================
  // Reads have the macro first. A write of the stream whose header is being
  // read also waits for the last read of that header.
  logic       sum_read;
  logic       head_read;
  logic       merge_read;
  logic       read_now;
  logic [2:0] sum_word;
  logic [2:0] read_index;
  logic       write_grant;

  always_comb begin
    unique case (read_count[2:0])
      3'd0:    sum_word = 3'd1;
      3'd1:    sum_word = 3'd2;
      3'd2:    sum_word = 3'd2;
      3'd3:    sum_word = 3'd2;
      3'd4:    sum_word = 3'd3;
      3'd5:    sum_word = 3'd3;
      3'd6:    sum_word = 3'd3;
      default: sum_word = 3'd4;
    endcase
  end

  assign sum_read   = writing && step == STEP_SUM;
  assign head_read  = writing && step == STEP_HEAD && read_count != head_reads && credit
                      && (!format || read_count != 5'd3 || checksum_near);
  assign merge_read = writing && merge_2;
  assign read_now   = sum_read || head_read || merge_read;

  always_comb begin
    if (sum_read) begin
      read_index = sum_word;
    end else if (head_read) begin
      read_index = read_count[2:0];
    end else begin
      read_index = header_bytes[5:3];
    end
  end

  assign write_grant      = tpl_wr_req && !tpl_wr_ack && !read_now
                            && !(writing && !template_done && tpl_wr_addr[5:3] == stream);
  assign template_enable  = read_now || write_grant;
  assign template_write   = write_grant;
  assign template_address = read_now ? {stream, read_index} : tpl_wr_addr;

  // ===========================================================================
  // Line buffer reads and write buffer pushes
  // ===========================================================================
  // Every pair of every line is read. Pairs of a line that is not written
  // are read one a cycle and discarded.
  logic pair_request;

  assign pair_request        = more_pairs && ((writing && step == STEP_PAYLOAD && credit) || state == DISCARD);
  assign reserve      = head_read || (writing && pair_request);
  assign push_control = writing && step == STEP_CONTROL;
  assign push_flush   = writing && step == STEP_TAIL && flush_needed && !flushed && pairs_done && credit;

  // ===========================================================================
  // Line state
  // ===========================================================================
  always_ff @(posedge clk_pkt or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      state           <= IDLE;
      step            <= STEP_CONTROL;
      phase           <= '0;
      stream          <= '0;
      crc_ok          <= 1'b0;
      written         <= 1'b0;
      read_count      <= '0;
      template_done   <= 1'b0;
      merge_1         <= 1'b0;
      merge_2         <= 1'b0;
      flushed         <= 1'b0;
      pairs_requested          <= '0;
      in_flight       <= '0;
      started_short   <= 1'b0;
      rd_req          <= 1'b0;
      time_high       <= 1'b0;
      tag_sum_1       <= 1'b0;
      tag_push_1      <= 1'b0;
      capture_sum     <= 1'b0;
      capture_push    <= 1'b0;
      tpl_wr_ack      <= 1'b0;
      desc_pop        <= 1'b0;
      q_wr_abort      <= 1'b0;
      ev_line_dropped <= 1'b0;
    end else begin
      desc_pop        <= 1'b0;
      q_wr_abort      <= 1'b0;
      ev_line_dropped <= 1'b0;
      tpl_wr_ack      <= write_grant;
      rd_req          <= pair_request;
      pairs_requested          <= pairs_requested + LINE_WORD_BITS'(pair_request);
      in_flight       <= in_flight + 2'(rd_req) - 2'(rd_valid);
      time_high       <= push_control;
      tag_sum_1       <= sum_read;
      tag_push_1      <= head_read;
      capture_sum     <= tag_sum_1 && writing;
      capture_push    <= tag_push_1 && writing;
      merge_1         <= writing && step == STEP_PAYLOAD && pair_request && pairs_requested == '0 && merge_needed;
      merge_2         <= writing && merge_1;

      unique case (state)
        IDLE: begin
          if (desc_valid) begin
            state    <= CHECK;
            phase    <= '0;
            stream   <= desc.stream;
            crc_ok   <= desc.crc_ok;
            pairs_requested   <= '0;
            desc_pop <= 1'b1;
          end
        end

        CHECK: begin
          phase <= locked ? 2'd0 : phase + 2'd1;
          if (start) begin
            state         <= WRITE;
            started_short <= !room;
            step          <= STEP_CONTROL;
            written       <= 1'b0;
            template_done <= 1'b0;
            flushed       <= 1'b0;
          end else if (drop) begin
            state           <= DISCARD;
            ev_line_dropped <= 1'b1;
          end else if (decide && skip) begin
            state <= DISCARD;
          end
        end

        WRITE: begin
          if (word_taken) begin
            written <= 1'b1;
          end
          if (commit_taken) begin
            state <= IDLE;
          end else if (abandon) begin
            state           <= DISCARD;
            ev_line_dropped <= 1'b1;
            q_wr_abort      <= written || word_taken;
          end
        end

        DISCARD: begin
          if (pairs_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Steps of a line being written
      if (writing) begin
        unique case (step)
          STEP_CONTROL: begin
            read_count <= '0;
            if (format) begin
              step <= STEP_SUM;
            end else begin
              step <= STEP_HEAD;
            end
          end

          STEP_SUM: begin
            read_count <= read_count + 5'd1;
            if (read_count == 5'd7) begin
              step       <= STEP_HEAD;
              read_count <= '0;
            end
          end

          STEP_HEAD: begin
            if (head_read) begin
              read_count <= read_count + 5'd1;
            end
            if (read_count == head_reads) begin
              if (no_pairs) begin
                step <= STEP_TAIL;
              end else begin
                step <= STEP_PAYLOAD;
              end
              if (!merge_needed) begin
                template_done <= 1'b1;
              end
            end
          end

          STEP_PAYLOAD: begin
            if (!more_pairs) begin
              step <= STEP_TAIL;
            end
          end

          default: begin
            if (push_flush) begin
              flushed <= 1'b1;
            end
          end
        endcase

        if (merge_2) begin
          template_done <= 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Line data
  // ===========================================================================
  // The presentation time is added in place, low half then high half, in
  // the first two cycles of a line being written.
  always_ff @(posedge clk_pkt) begin
    if (state == IDLE && desc_valid) begin
      payload_bytes     <= desc.bytes;
      line_format       <= desc.format;
      line_header       <= desc.header_bytes;
      line_number       <= desc.line_number[14:0];
      presentation_time <= desc_time;
    end else if (push_control) begin
      {time_carry, presentation_time[15:0]} <= 17'(presentation_time[15:0]) + 17'(offset[15:0]);
    end else if (time_high) begin
      presentation_time[31:16] <= presentation_time[31:16] + offset[31:16] + 16'(time_carry);
    end

    tag_index_1   <= sum_read ? read_count[2:0] : read_index;
    capture_index <= tag_index_1;
  end

  // ===========================================================================
  // Clock gate
  // ===========================================================================
  // Every pulse and every line buffer access is started from a state other
  // than IDLE, or by desc_valid or tpl_wr_req, so the region is clocked on
  // the edge after each of them.
  assign pkt_wake = desc_valid || tpl_wr_req || state != IDLE;

endmodule
