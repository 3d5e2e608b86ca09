// =============================================================================
// frame_queue.sv : per-stream frame queue in four banks
// =============================================================================

module frame_queue
  import ctb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                                 clk_queue,
  input  logic [BANKS-1:0]                     clk_bank,
  input  logic                                 mac_rst_n,
  input  logic                                 test_mode,

  // Packetizer
  input  logic                                 wr_valid,
  input  logic [STREAM_BITS-1:0]               wr_stream,
  input  logic [63:0]                          wr_data,
  output logic                                 wr_ready,
  input  logic                                 wr_commit,
  input  logic                                 wr_abort,
  output logic [STREAMS-1:0][BANK_WORD_BITS:0] free_words,
  output logic [STREAMS-1:0]                   draining,

  // Merge
  input  logic                                 rd_req,
  input  logic [STREAM_BITS-1:0]               rd_stream,
  input  logic                                 rd_first,
  output logic                                 rd_valid,
  output logic [63:0]                          rd_data,
  output logic [STREAMS-1:0]                   frame_ready,

  // Clock control
  output logic [BANKS-1:0]                     bank_wake,
  output logic                                 commit_buffered
);

  // ===========================================================================
  // Per-stream state
  // ===========================================================================
  // Unused stream numbers read as full, so a stray write is never taken.
  logic [MAX_STREAMS-1:0]                     region_full;
  logic [MAX_STREAMS-1:0][BANK_WORD_BITS-1:0] write_address;
  logic [MAX_STREAMS-1:0][BANK_WORD_BITS-1:0] read_address;

  logic                      write_take;
  logic [1:0]                write_bank;
  logic [BANKS-1:0]          bank_room;
  logic [BANKS-1:0]          pop;
  logic [BANKS-1:0]          head_commit;
  logic [BANKS-1:0]          head_slot;
  logic [BANKS-1:0][1:0]     bank_commit_buffered;

  assign write_bank = wr_stream[1:0];
  assign wr_ready   = bank_room[write_bank] & ~region_full[wr_stream];
  assign write_take = wr_valid & wr_ready;

  for (genvar s = 0; s < MAX_STREAMS; s++) begin : g_stream
    if (s < STREAMS) begin : g_used
      // Stream s sits in bank s mod 4, shared with stream s + 4 or s - 4.
      localparam int BANK         = s % BANKS;
      localparam int SLOT         = s / BANKS;
      localparam bit SHARED       = (s >= BANKS) || (s + BANKS < STREAMS);
      localparam int REGION_WORDS = SHARED ? 256 : 512;

      logic selected_write;
      logic selected_read;

      assign selected_write = (wr_stream == STREAM_BITS'(s));
      assign selected_read  = rd_req & (rd_stream == STREAM_BITS'(s));

      queue_stream #(
        .REGION_WORDS (REGION_WORDS),
        .BASE_ADDRESS (SLOT * REGION_WORDS)
      ) u_stream (
        .clk_mac         (clk_queue),
        .mac_rst_n       (mac_rst_n),
        .write_take      (write_take & selected_write),
        .write_commit    (wr_commit),
        .write_abort     (wr_abort & selected_write),
        .commit_written  (pop[BANK] & head_commit[BANK] & (head_slot[BANK] == SLOT[0])),
        .commit_buffered (bank_commit_buffered[BANK][SLOT]),
        .write_address   (write_address[s]),
        .free_words      (free_words[s]),
        .region_full     (region_full[s]),
        .draining        (draining[s]),
        .read_take       (selected_read),
        .read_first      (selected_read & rd_first),
        .read_address    (read_address[s]),
        .frame_ready     (frame_ready[s])
      );
    end else begin : g_unused
      assign region_full[s]   = 1'b1;
      assign write_address[s] = '0;
      assign read_address[s]  = '0;
    end
  end

  // ===========================================================================
  // Read command register
  // ===========================================================================
  logic                      read_valid;
  logic [1:0]                read_bank;
  logic [BANK_WORD_BITS-1:0] read_word;

  always_ff @(posedge clk_queue or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      read_valid <= 1'b0;
      read_bank  <= '0;
    end else begin
      read_valid <= rd_req;
      read_bank  <= rd_stream[1:0];
    end
  end

  always_ff @(posedge clk_queue) begin
    if (rd_req) begin
      read_word <= read_address[rd_stream];
    end
  end

  // ===========================================================================
  // Banks
  // ===========================================================================
  logic [BANKS-1:0]        access_enable;
  logic [BANKS-1:0]        in_flight;
  logic [BANKS-1:0][63:0]  bank_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                      push;
    logic                      head_valid;
    logic [BANK_WORD_BITS-1:0] head_address;
    logic [63:0]               head_data;
    logic                      read_select;
    logic                      write_select;

    assign push = write_take & (write_bank == 2'(b));

    queue_write_buffer u_write_buffer (
      .clk_mac         (clk_queue),
      .mac_rst_n       (mac_rst_n),
      .push            (push),
      .push_address    (write_address[wr_stream]),
      .push_data       (wr_data),
      .push_commit     (wr_commit & ~wr_abort),
      .push_slot       (wr_stream[2]),
      .room            (bank_room[b]),
      .pop             (pop[b]),
      .head_valid      (head_valid),
      .head_address    (head_address),
      .head_data       (head_data),
      .head_commit     (head_commit[b]),
      .head_slot       (head_slot[b]),
      .commit_buffered (bank_commit_buffered[b])
    );

    // Reads first. A buffered write takes the next cycle without a read.
    assign read_select      = read_valid & (read_bank == 2'(b));
    assign write_select     = ~read_select & head_valid;
    assign access_enable[b] = read_select | write_select;
    assign pop[b]           = write_select;

    queue_bank u_bank (
      .clk_bank       (clk_bank[b]),
      .mac_rst_n      (mac_rst_n),
      .test_mode      (test_mode),
      .access_enable  (access_enable[b]),
      .access_write   (write_select),
      .access_address (read_select ? read_word : head_address),
      .access_data    (head_data),
      .read_data      (bank_read_data[b])
    );

    // Gate enable. Each term opens the edge after next, so a read passes its
    // address load, macro and capture edges and a write its load and macro
    // edges.
    assign bank_wake[b] = push
                        | (rd_req & (rd_stream[1:0] == 2'(b)))
                        | read_select
                        | head_valid
                        | in_flight[b];
  end

  always_ff @(posedge clk_queue or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= access_enable;
    end
  end

  // ===========================================================================
  // Read return
  // ===========================================================================
  logic [1:0]      access_read_valid;
  logic [1:0][1:0] access_read_bank;
  logic [1:0]      return_bank;

  always_ff @(posedge clk_queue or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      access_read_valid <= '0;
      access_read_bank  <= '0;
      rd_valid          <= 1'b0;
      return_bank       <= '0;
    end else begin
      access_read_valid <= {access_read_valid[0], read_valid};
      access_read_bank  <= {access_read_bank[0], read_bank};
      rd_valid          <= access_read_valid[1];
      return_bank       <= access_read_bank[1];
    end
  end

  assign rd_data = bank_read_data[return_bank];

  // A commit word taken or buffered here. frame_ready rises only when such a
  // word leaves its buffer, so the credit gate passes that edge and the next,
  // and the credits meet a ready frame only without a gap.
  assign commit_buffered = (write_take & wr_commit & ~wr_abort) | (|bank_commit_buffered);

endmodule
