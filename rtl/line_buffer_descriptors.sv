// =============================================================================
// line_buffer_descriptors.sv : descriptor FIFO read side on clk_mac
// =============================================================================

module line_buffer_descriptors
  import ctb_pkg::*;
(
  input  logic             clk_mac,
  input  logic             mac_rst_n,
  input  logic [3:0]       desc_write_gray,
  input  line_desc_t [7:0] desc_entries,
  input  logic [7:0]       desc_void,
  input  logic             time_valid,
  input  logic [31:0]      time_head,
  output logic             time_pop,
  output logic             desc_valid,
  output line_desc_t       desc,
  output logic [31:0]      desc_time,
  input  logic             desc_pop,
  output logic [3:0]       desc_read_gray,
  output logic             read_pending
);

  logic [3:0] desc_write;
  logic [3:0] desc_read;
  logic [3:0] desc_read_next;
  logic       ready;
  logic       loaded;
  logic       load;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      desc_write <= '0;
    end else begin
      desc_write[3] <= desc_write_gray[3];
      desc_write[2] <= ^desc_write_gray[3:2];
      desc_write[1] <= ^desc_write_gray[3:1];
      desc_write[0] <= ^desc_write_gray[3:0];
    end
  end

  // ready is registered to keep the head load off the pointer compare, so
  // it is stale for one cycle after each load and that cycle is skipped. A
  // void entry (line cut by csi_rst_n) is dropped with its time.
  assign load           = ready && !loaded && !desc_valid;
  assign time_pop       = load;
  assign desc_read_next = desc_read + 4'd1;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      desc_read      <= '0;
      desc_read_gray <= '0;
      desc_valid     <= 1'b0;
      ready          <= 1'b0;
      loaded         <= 1'b0;
    end else begin
      ready  <= (desc_write != desc_read) && time_valid;
      loaded <= load;
      if (load) begin
        desc_read      <= desc_read_next;
        desc_read_gray <= desc_read_next ^ (desc_read_next >> 1);
        desc_valid     <= !desc_void[desc_read[2:0]];
      end else if (desc_pop) begin
        desc_valid <= 1'b0;
      end
    end
  end

  // A head load is pending or was just done, so the read pointer can move
  assign read_pending = ready | loaded;

  always_ff @(posedge clk_mac) begin
    if (load) begin
      desc      <= desc_entries[desc_read[2:0]];
      desc_time <= time_head;
    end
  end

endmodule
