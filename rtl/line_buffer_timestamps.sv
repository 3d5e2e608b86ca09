// =============================================================================
// line_buffer_timestamps.sv : line-start times on clk_mac
// =============================================================================

module line_buffer_timestamps (
  input  logic        clk_mac,
  input  logic        mac_rst_n,
  input  logic        start_toggle,
  input  logic [63:0] ptp_time,
  input  logic        time_pop,
  output logic        time_valid,
  output logic [31:0] time_head,
  output logic [63:0] last_start_time,
  output logic        start_event
);

  // One entry per line that can be started ahead of the head descriptor
  localparam int DEPTH = 8;

  logic                  toggle_seen;
  logic                  push;
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [DEPTH-1:0][31:0] entries;

  assign start_event = start_toggle ^ toggle_seen;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      toggle_seen     <= 1'b0;
      push            <= 1'b0;
      last_start_time <= '0;
      write_pointer   <= '0;
      read_pointer    <= '0;
    end else begin
      toggle_seen <= start_toggle;
      push        <= start_event;
      if (start_event) begin
        last_start_time <= ptp_time;
      end
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (time_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_mac) begin
    if (push) begin
      entries[write_pointer[2:0]] <= last_start_time[31:0];
    end
  end

  assign time_valid = (write_pointer != read_pointer);
  assign time_head  = entries[read_pointer[2:0]];

endmodule
