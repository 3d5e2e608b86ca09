// =============================================================================
// express_ingress.sv : express AXI4-Stream port and express queue
// =============================================================================

module express_ingress
  import ctb_pkg::*;
(
  input  logic                   clk_mac,
  input  logic                   mac_rst_n,
  input  logic                   mac_all_rst_n,
  input  logic                   test_mode,

  // Express source
  input  logic [31:0]            exp_tdata,
  input  logic [3:0]             exp_tkeep,
  input  logic                   exp_tlast,
  input  logic                   exp_tvalid,
  output logic                   exp_tready,

  // Merge
  output logic                   x_pending,
  output logic [EXP_ADDR_BITS:0] x_avail,
  input  logic                   x_rd_req,
  output logic [31:0]            x_rd_data,
  output logic [3:0]             x_rd_keep,
  output logic                   x_rd_last,
  input  logic                   x_abort,

  // Status, the fill level register itself, so that it keeps its name
  output logic [EXP_ADDR_BITS:0] used
);

  localparam int DESCRIPTORS = 4;

  localparam logic [EXP_ADDR_BITS:0] FILL_LIMIT = (EXP_ADDR_BITS+1)'((1 << EXP_ADDR_BITS) - 2);

  // ===========================================================================
  // Port
  // ===========================================================================
  logic take;
  logic store;
  logic in_frame;
  logic discarding;

  assign take  = exp_tvalid & exp_tready;
  assign store = take & ~discarding;

  // Survives rst_mac_n alone, so that a frame cut by that reset is recognized.
  always_ff @(posedge clk_mac or negedge mac_all_rst_n) begin
    if (!mac_all_rst_n) begin
      in_frame <= 1'b0;
    end else if (take) begin
      in_frame <= ~exp_tlast;
    end
  end

  // Set by the reset and cleared at the first edge after it unless the source
  // was inside a frame. Words up to and including that frame's tlast are taken
  // and dropped.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      discarding <= 1'b1;
    end else begin
      discarding <= discarding & in_frame & ~(take & exp_tlast);
    end
  end

  // ===========================================================================
  // Write buffer
  // ===========================================================================
  logic [1:0]       buffer_valid;
  logic [1:0][31:0] buffer_data;
  logic             buffer_head;
  logic             buffer_tail;
  logic             pop;

  assign pop = buffer_valid[buffer_head] & ~x_rd_req;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      buffer_valid <= '0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
    end else begin
      if (pop) begin
        buffer_valid[buffer_head] <= 1'b0;
        buffer_head               <= ~buffer_head;
      end

      if (store) begin
        buffer_valid[buffer_tail] <= 1'b1;
        buffer_tail               <= ~buffer_tail;
      end
    end
  end

  always_ff @(posedge clk_mac) begin
    if (store) begin
      buffer_data[buffer_tail] <= exp_tdata;
    end
  end

  // ===========================================================================
  // Pointers and counts
  // ===========================================================================
  logic [EXP_ADDR_BITS-1:0] write_pointer;
  logic [EXP_ADDR_BITS-1:0] written_pointer;
  logic [EXP_ADDR_BITS-1:0] read_pointer;
  logic [EXP_ADDR_BITS:0]   used_next;
  logic [EXP_ADDR_BITS:0]   avail;
  logic [EXP_ADDR_BITS:0]   advance;
  logic                     read_advance;

  assign read_advance = advance != '0;
  assign used_next    = used + (EXP_ADDR_BITS+1)'(store) - advance;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      write_pointer   <= '0;
      written_pointer <= '0;
      read_pointer    <= '0;
      used            <= '0;
      avail           <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        written_pointer <= written_pointer + 1'b1;
      end

      read_pointer <= read_pointer + advance[EXP_ADDR_BITS-1:0];
      used         <= used_next;
      avail        <= avail + (EXP_ADDR_BITS+1)'(pop) - advance;
    end
  end

  // ===========================================================================
  // Frame descriptors
  // ===========================================================================
  logic                     descriptor_valid;
  logic [EXP_ADDR_BITS-1:0] descriptor_end;
  logic [3:0]               descriptor_keep;
  logic                     descriptors_high;
  logic                     at_end;
  logic                     frame_end;
  logic [EXP_ADDR_BITS:0]   frame_left;
  logic                     skip_to_end;
  logic                     skipping;

  assign at_end      = descriptor_valid & (read_pointer == descriptor_end);
  assign frame_left  = (EXP_ADDR_BITS+1)'(descriptor_end - read_pointer) + 1'b1;
  assign skip_to_end = skipping & descriptor_valid & (frame_left <= avail + (EXP_ADDR_BITS+1)'(pop));
  assign frame_end   = (x_rd_req & at_end) | skip_to_end;

  express_descriptor_fifo #(
    .DEPTH (DESCRIPTORS)
  ) u_descriptors (
    .clk_mac     (clk_mac),
    .mac_rst_n   (mac_rst_n),
    .push        (store & exp_tlast),
    .push_end    (write_pointer),
    .push_keep   (exp_tkeep),
    .pop         (frame_end),
    .head_valid  (descriptor_valid),
    .head_end    (descriptor_end),
    .head_keep   (descriptor_keep),
    .nearly_full (descriptors_high)
  );

  // ===========================================================================
  // Reader state
  // ===========================================================================
  // After x_abort the reader passes every word of the frame in the macro in
  // each cycle, up to and including its last, which it passes as it enters
  // the macro. Words that arrived while the merge waited for its reads
  // therefore do not delay the next frame's x_pending.
  logic at_start;
  logic at_start_next;

  always_comb begin
    if (x_rd_req) begin
      advance = (EXP_ADDR_BITS+1)'(1);
    end else if (skip_to_end) begin
      advance = frame_left;
    end else if (skipping) begin
      advance = avail;
    end else begin
      advance = '0;
    end
  end

  always_comb begin
    at_start_next = at_start;
    if (frame_end) begin
      at_start_next = 1'b1;
    end else if (read_advance) begin
      at_start_next = 1'b0;
    end
  end

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      at_start  <= 1'b1;
      skipping  <= 1'b0;
      x_pending <= 1'b0;
    end else begin
      at_start  <= at_start_next;
      skipping  <= (skipping & ~frame_end) | x_abort;
      x_pending <= at_start_next & (used_next != '0);
    end
  end

  assign x_avail = skipping ? '0 : avail;

  // ===========================================================================
  // Ready
  // ===========================================================================
  // Registered, so it must leave room for the word taken at this edge and one
  // more at the next.
  logic buffer_full_next;

  assign buffer_full_next = ~pop & ((buffer_valid[0] & buffer_valid[1])
                                  | ((buffer_valid[0] ^ buffer_valid[1]) & store));

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      exp_tready <= 1'b0;
    end else begin
      exp_tready <= ~buffer_full_next & (used <= FILL_LIMIT) & ~descriptors_high;
    end
  end

  // ===========================================================================
  // Queue macro
  // ===========================================================================
  // Reads take the macro first. A buffered word goes in the next free cycle.
  logic                     ram_enable;
  logic                     ram_write;
  logic [EXP_ADDR_BITS-1:0] ram_address;
  logic [31:0]              ram_data;
  logic [31:0]              ram_read_data;
  logic [31:0]              capture;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= x_rd_req | pop;
      ram_write  <= pop;
    end
  end

  always_ff @(posedge clk_mac) begin
    if (x_rd_req | pop) begin
      ram_address <= x_rd_req ? read_pointer : written_pointer;
    end

    if (pop) begin
      ram_data <= buffer_data[buffer_head];
    end
  end

  sram_256x32 u_queue (
    .clk        (clk_mac),
    .test_mode  (test_mode),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data),
    .read_data  (ram_read_data)
  );

  // Reads in flight, one and two edges after x_rd_req
  logic [1:0] read_record;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      read_record <= '0;
    end else begin
      read_record <= {read_record[0], x_rd_req};
    end
  end

  // No reset and no mux, because the load enable becomes a clock gate in
  // synthesis and nothing but wire must sit between the macro output and
  // this register.
  always_ff @(posedge clk_mac) begin
    if (read_record[1]) begin
      capture <= ram_read_data;
    end
  end

  assign x_rd_data = capture;

  // ===========================================================================
  // Read return flags
  // ===========================================================================
  // All 15 flags share one enable, so that synthesis gates them as one group.
  // Between reads they hold, and the merge ignores them.
  logic [2:0]      return_last;
  logic [2:0][3:0] return_keep;
  logic            return_enable;

  assign return_enable = x_rd_req | (|read_record);

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      return_last <= '0;
      return_keep <= '0;
    end else if (return_enable) begin
      return_last[0] <= x_rd_req & at_end;
      return_keep[0] <= (x_rd_req & at_end) ? descriptor_keep : 4'b1111;
      return_last[2:1] <= return_last[1:0];
      return_keep[2:1] <= return_keep[1:0];
    end
  end

  assign x_rd_last = return_last[2];
  assign x_rd_keep = return_keep[2];

endmodule
