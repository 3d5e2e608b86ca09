// =============================================================================
// command_fifo.sv : configuration commands from clk_rx to clk_mac
// =============================================================================

module command_fifo
  import ctb_pkg::*;
(
  // Receiver, clk_receive
  input  logic     clk_receive,
  input  logic     rx_rst_n,
  input  logic     rx_mac_rst_n,
  input  logic     wr_valid,
  input  command_t wr_data,
  input  logic     wr_commit,
  input  logic     wr_rewind,
  output logic     wr_full,
  output logic     transfer_wake,

  // Register file, clk_control
  input  logic     clk_mac,
  input  logic     clk_control,
  input  logic     mac_rst_n,
  output logic     rd_valid,
  output command_t rd_data,
  input  logic     rd_pop,
  output logic     command_wake
);

  localparam int INDEX_BITS   = $clog2(CMD_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  command_t entries [CMD_DEPTH];

  logic [POINTER_BITS-1:0] read_gray;
  logic                    commit_ack;

  // ===========================================================================
  // Write side
  // ===========================================================================
  logic [POINTER_BITS-1:0] pending;
  logic [POINTER_BITS-1:0] committed;
  logic [POINTER_BITS-1:0] write_pointer;
  logic                    write_take;

  assign write_pointer = committed + pending;
  assign write_take    = wr_valid & ~wr_full;

  always_ff @(posedge clk_receive) begin
    if (write_take) begin
      entries[write_pointer[INDEX_BITS-1:0]] <= wr_data;
    end
  end

  // Frame in progress, lost on rx_rst_n
  always_ff @(posedge clk_receive or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pending <= '0;
    end else if (wr_commit | wr_rewind) begin
      pending <= '0;
    end else if (write_take) begin
      pending <= pending + 1'b1;
    end
  end

  always_ff @(posedge clk_receive or negedge rx_mac_rst_n) begin
    if (!rx_mac_rst_n) begin
      committed <= '0;
    end else if (wr_commit) begin
      committed <= write_pointer;
    end
  end

  // ---------------------------------------------------------------------------
  // Full flag
  // ---------------------------------------------------------------------------
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_synced;
  logic [POINTER_BITS-1:0] used;

  synchronizer #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk   (clk_receive),
    .rst_n (rx_mac_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  gray_to_binary #(
    .WIDTH (POINTER_BITS)
  ) u_read_binary (
    .gray   (read_gray_synced),
    .binary (read_synced)
  );

  assign used = write_pointer - read_synced;

  always_ff @(posedge clk_receive or negedge rx_mac_rst_n) begin
    if (!rx_mac_rst_n) begin
      wr_full <= 1'b0;
    end else begin
      wr_full <= (used >= POINTER_BITS'(CMD_DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Committed pointer request
  // ---------------------------------------------------------------------------
  logic [POINTER_BITS-1:0] commit_hold;
  logic                    commit_request;
  logic                    commit_ack_synced;
  logic                    transfer_open;

  synchronizer u_ack_sync (
    .clk   (clk_receive),
    .rst_n (rx_mac_rst_n),
    .d     (commit_ack),
    .q     (commit_ack_synced)
  );

  assign transfer_open = commit_request ^ commit_ack_synced;
  assign transfer_wake = transfer_open | (commit_hold != committed);

  // commit_hold stays put while a transfer is open, so clk_mac can load it
  // without a synchronizer.
  always_ff @(posedge clk_receive or negedge rx_mac_rst_n) begin
    if (!rx_mac_rst_n) begin
      commit_hold    <= '0;
      commit_request <= 1'b0;
    end else if (!transfer_open && (commit_hold != committed)) begin
      commit_hold    <= committed;
      commit_request <= ~commit_request;
    end
  end

  // ===========================================================================
  // Read side
  // ===========================================================================
  logic                    commit_request_synced;
  logic [POINTER_BITS-1:0] committed_copy;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_next;

  synchronizer u_request_sync (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (commit_request),
    .q     (commit_request_synced)
  );

  always_ff @(posedge clk_control or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      committed_copy <= '0;
      commit_ack     <= 1'b0;
    end else if (commit_request_synced != commit_ack) begin
      committed_copy <= commit_hold;
      commit_ack     <= commit_request_synced;
    end
  end

  // A transfer seen on clk_mac or a command at the head wakes the control
  // and credit gates.
  assign command_wake = (commit_request_synced != commit_ack) | rd_valid;

  assign rd_valid  = (read_pointer != committed_copy);
  assign rd_data   = entries[read_pointer[INDEX_BITS-1:0]];
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge clk_control or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (rd_pop && rd_valid) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

endmodule
