// =============================================================================
// queue_stream.sv : one stream's pointers, room and frame count
// =============================================================================

module queue_stream
  import ctb_pkg::*;
#(
  parameter int REGION_WORDS = 256,
  parameter int BASE_ADDRESS = 0
) (
  input  logic                      clk_mac,
  input  logic                      mac_rst_n,

  // Write side
  input  logic                      write_take,
  input  logic                      write_commit,
  input  logic                      write_abort,
  input  logic                      commit_written,
  input  logic                      commit_buffered,
  output logic [BANK_WORD_BITS-1:0] write_address,
  output logic [BANK_WORD_BITS:0]   free_words,
  output logic                      region_full,
  output logic                      draining,

  // Read side
  input  logic                      read_take,
  input  logic                      read_first,
  output logic [BANK_WORD_BITS-1:0] read_address,
  output logic                      frame_ready
);

  localparam int POINTER_BITS = $clog2(REGION_WORDS);

  localparam logic [BANK_WORD_BITS-1:0] BASE   = BANK_WORD_BITS'(BASE_ADDRESS);
  localparam logic [BANK_WORD_BITS:0]   REGION = (BANK_WORD_BITS+1)'(REGION_WORDS);

  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   committed_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [BANK_WORD_BITS:0]   committed_free;
  logic [BANK_WORD_BITS-1:0] frames;

  logic                      commit_take;
  logic [BANK_WORD_BITS:0]   free_stepped;
  logic [BANK_WORD_BITS:0]   committed_free_stepped;
  logic [BANK_WORD_BITS:0]   free_next;
  logic [BANK_WORD_BITS-1:0] frames_next;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  // An abort in the cycle of a taken word drops that word with the rest.
  assign commit_take = write_take & write_commit & ~write_abort;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      write_pointer     <= '0;
      committed_pointer <= '0;
      read_pointer      <= '0;
    end else begin
      if (write_abort) begin
        write_pointer <= committed_pointer;
      end else if (write_take) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (commit_take) begin
        committed_pointer <= write_pointer + 1'b1;
      end

      if (read_take) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign write_address = BASE | BANK_WORD_BITS'(write_pointer);
  assign read_address  = BASE | BANK_WORD_BITS'(read_pointer);

  // ---------------------------------------------------------------------------
  // Room
  // ---------------------------------------------------------------------------
  // Both counts move by at most one word a cycle, except that an abort
  // reloads the working count from the committed one. They load only when
  // they can change, so synthesis gives them clock gates for blanking.
  always_comb begin
    free_stepped = free_words;
    if (read_take & ~write_take) begin
      free_stepped = free_words + 1'b1;
    end else if (write_take & ~read_take) begin
      free_stepped = free_words - 1'b1;
    end
  end

  assign committed_free_stepped = committed_free + {{BANK_WORD_BITS{1'b0}}, read_take};

  assign free_next = write_abort ? committed_free_stepped : free_stepped;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      free_words     <= REGION;
      committed_free <= REGION;
      region_full    <= 1'b0;
    end else begin
      if (read_take | write_take | write_abort) begin
        free_words  <= free_next;
        region_full <= (free_next == '0);
      end

      if (commit_take | read_take) begin
        committed_free <= commit_take ? free_stepped : committed_free_stepped;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------
  // A frame counts once its last word has left the write buffer, so the merge
  // can never read a word that is still waiting there.
  always_comb begin
    frames_next = frames;
    if (commit_written & ~read_first) begin
      frames_next = frames + 1'b1;
    end else if (read_first & ~commit_written) begin
      frames_next = frames - 1'b1;
    end
  end

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      frames      <= '0;
      frame_ready <= 1'b0;
    end else if (commit_written ^ read_first) begin
      frames      <= frames_next;
      frame_ready <= (frames_next != '0);
    end
  end

  assign draining = ~frame_ready & ~commit_buffered & (committed_free != REGION);

endmodule
