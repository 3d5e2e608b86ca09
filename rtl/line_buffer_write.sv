// =============================================================================
// line_buffer_write.sv : line buffer write side and descriptor entries
// =============================================================================

module line_buffer_write
  import ctb_pkg::*;
(
  input  logic                      clk_csi,
  input  logic                      csi_rst_n,
  input  logic                      csi_mac_rst_n,
  input  logic                      wr_start,
  input  logic [LINE_WORD_BITS-1:0] wr_start_words,
  output logic                      wr_room,
  input  logic                      wr_valid,
  input  logic [31:0]               wr_word,
  input  logic                      wr_end,
  input  line_desc_t                wr_desc,
  input  logic [9:0]                read_pair_gray,
  input  logic [3:0]                desc_read_gray,
  output logic                      ram_write_even,
  output logic                      ram_write_odd,
  output logic [8:0]                ram_address,
  output logic [31:0]               ram_data,
  output line_desc_t [7:0]          desc_entries,
  output logic [7:0]                desc_void,
  output logic [3:0]                desc_write_gray,
  output logic                      start_toggle,
  output logic                      almost_full_level,
  output logic                      write_pending
);

  // 768 words, counted in word pairs
  localparam logic [9:0] ALMOST_FULL_PAIRS = 10'd384;
  localparam logic [9:0] PAIRS             = 10'd512;

  function automatic logic [9:0] gray_to_binary_10(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int index = 8; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  function automatic logic [3:0] gray_to_binary_4(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int index = 2; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Read side pointers in clk_csi
  // ---------------------------------------------------------------------------
  logic [9:0] read_pair;
  logic [3:0] desc_read;

  always_ff @(posedge clk_csi or negedge csi_mac_rst_n) begin
    if (!csi_mac_rst_n) begin
      read_pair <= '0;
      desc_read <= '0;
    end else begin
      read_pair <= gray_to_binary_10(read_pair_gray);
      desc_read <= gray_to_binary_4(desc_read_gray);
    end
  end

  // csi_rst_n alone must not move a pointer that crosses to clk_mac, so it is
  // seen here through this flag and the open line is closed as void.
  logic alive;

  always_ff @(posedge clk_csi or negedge csi_rst_n) begin
    if (!csi_rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Room
  // ---------------------------------------------------------------------------
  logic       line_open;
  logic       close;
  logic       settle;
  logic [9:0] commit_pair;
  logic [3:0] desc_write;
  logic [9:0] free_pairs;
  logic       slot_free;
  logic [8:0] need_pairs;
  logic       accept;

  assign need_pairs = {1'b0, wr_start_words[8:1]} + {8'd0, wr_start_words[0]};
  assign wr_room    = alive && !line_open && !close && !settle && slot_free
                      && ({1'b0, need_pairs} <= free_pairs);
  assign accept     = wr_start && wr_room;

  // Registered one cycle after a commit, hence the settle cycle above
  always_ff @(posedge clk_csi or negedge csi_mac_rst_n) begin
    if (!csi_mac_rst_n) begin
      free_pairs <= PAIRS;
      slot_free  <= 1'b1;
    end else begin
      free_pairs <= PAIRS - (commit_pair - read_pair);
      slot_free  <= (desc_write ^ desc_read) != 4'b1000;
    end
  end

  // ---------------------------------------------------------------------------
  // Line write
  // ---------------------------------------------------------------------------
  logic       line_odd;
  logic [8:0] line_pairs;
  logic [8:0] write_pair;
  logic       write_odd;
  logic       close_void;
  line_desc_t close_desc;

  always_ff @(posedge clk_csi or negedge csi_mac_rst_n) begin
    if (!csi_mac_rst_n) begin
      line_open      <= 1'b0;
      line_odd       <= 1'b0;
      line_pairs     <= '0;
      write_pair     <= '0;
      write_odd      <= 1'b0;
      start_toggle   <= 1'b0;
      ram_write_even <= 1'b0;
      ram_write_odd  <= 1'b0;
      close          <= 1'b0;
      close_void     <= 1'b0;
    end else begin
      ram_write_even <= 1'b0;
      ram_write_odd  <= 1'b0;
      close          <= 1'b0;
      if (accept) begin
        line_open    <= 1'b1;
        line_odd     <= wr_start_words[0];
        line_pairs   <= need_pairs;
        write_pair   <= commit_pair[8:0];
        write_odd    <= 1'b0;
        start_toggle <= !start_toggle;
      end else if (line_open && !alive) begin
        line_open  <= 1'b0;
        close      <= 1'b1;
        close_void <= 1'b1;
      end else if (line_open && wr_valid) begin
        ram_write_even <= !write_odd;
        ram_write_odd  <= write_odd;
        write_odd      <= !write_odd;
        if (write_odd) begin
          write_pair <= write_pair + 9'd1;
        end
      end else if (line_open && wr_end) begin
        // Odd word of an odd-length line's last pair is written as zero
        ram_write_odd <= line_odd;
        line_open     <= 1'b0;
        close         <= 1'b1;
        close_void    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_csi) begin
    if (line_open && wr_valid) begin
      ram_address <= write_pair;
      ram_data    <= wr_word;
    end else if (line_open && wr_end) begin
      ram_address <= write_pair;
      ram_data    <= '0;
    end
    if (line_open && wr_end) begin
      close_desc <= wr_desc;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor commit
  // ---------------------------------------------------------------------------
  // The entry and pointer follow the last data write by one cycle.
  logic [3:0] desc_write_next;

  assign desc_write_next = desc_write + 4'd1;

  always_ff @(posedge clk_csi or negedge csi_mac_rst_n) begin
    if (!csi_mac_rst_n) begin
      commit_pair     <= '0;
      desc_write      <= '0;
      desc_write_gray <= '0;
      desc_void       <= '0;
      settle          <= 1'b0;
    end else begin
      settle <= close;
      if (close) begin
        desc_void[desc_write[2:0]] <= close_void;
        desc_write                 <= desc_write_next;
        desc_write_gray            <= desc_write_next ^ (desc_write_next >> 1);
        if (!close_void) begin
          commit_pair <= commit_pair + {1'b0, line_pairs};
        end
      end
    end
  end

  always_ff @(posedge clk_csi) begin
    if (close) begin
      desc_entries[desc_write[2:0]] <= close_desc;
    end
  end

  // ---------------------------------------------------------------------------
  // Almost full, including the line being written
  // ---------------------------------------------------------------------------
  // Short lines can fill the descriptor FIFO long before the words reach 768,
  // so seven descriptors held count as almost full too. That leaves one slot
  // for the line that arrives while the packetizer drops its waiting line.
  localparam logic [3:0] ALMOST_FULL_DESCRIPTORS = 4'd7;

  logic [9:0] reserved_pair;
  logic [3:0] held_descriptors;

  assign reserved_pair    = commit_pair + (line_open ? {1'b0, line_pairs} : 10'd0);
  assign held_descriptors = (desc_write - desc_read) + {3'd0, line_open};

  always_ff @(posedge clk_csi or negedge csi_mac_rst_n) begin
    if (!csi_mac_rst_n) begin
      almost_full_level <= 1'b0;
    end else begin
      almost_full_level <= ((reserved_pair - read_pair) >= ALMOST_FULL_PAIRS)
                           || (held_descriptors >= ALMOST_FULL_DESCRIPTORS);
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // The port terms open the edge after a word or end is taken, when the macro
  // write and the close land.
  assign write_pending = wr_start
                       | wr_valid
                       | wr_end
                       | ram_write_even
                       | ram_write_odd
                       | close
                       | settle;

endmodule
