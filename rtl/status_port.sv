// =============================================================================
// status_port.sv : event counters and registered status read
// =============================================================================

module status_port
  import ctb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                   clk_mac,
  input  logic                   clk_control,
  input  logic                   clk_status,
  input  logic                   mac_rst_n,
  input  logic                   clk_unpack,
  input  logic                   csi_mac_rst_n,
  input  logic                   clk_receive,
  input  logic                   rx_mac_rst_n,

  // Port
  input  logic [5:0]             sts_addr,
  output logic [31:0]            sts_rdata,

  // Events
  input  logic [5:0]             csi_events,
  input  logic                   cfg_frame_dropped,
  input  logic                   cfg_frame_applied,
  input  logic                   line_dropped,
  input  logic [STREAM_BITS-1:0] line_dropped_stream,
  input  logic                   frame_sent,
  input  logic [STREAM_BITS-1:0] frame_sent_stream,
  input  logic                   express_sent,
  input  logic                   preemption,
  input  logic                   underrun,

  // Other status
  input  logic [63:0]            last_start_time,
  input  logic                   line_start_event,
  input  logic                   map_valid,
  input  logic [15:0]            wait_limit,
  output logic [4:0]             reg_rd_addr,
  input  logic [31:0]            reg_rd_data,
  output logic [5:0]             status_address,
  input  logic [31:0]            queue_word,

  // Clock control
  output logic                   status_change
);

  localparam int CSI_EVENTS = 6;

  // ===========================================================================
  // CSI event counters
  // ===========================================================================
  logic [CSI_EVENTS-1:0][COUNTER_BITS-1:0] csi_gray;
  logic [CSI_EVENTS-1:0][COUNTER_BITS-1:0] csi_gray_synced;
  logic [CSI_EVENTS-1:0][COUNTER_BITS-1:0] csi_count;

  for (genvar e = 0; e < CSI_EVENTS; e++) begin : g_csi
    gray_counter #(
      .WIDTH (COUNTER_BITS)
    ) u_counter (
      .clk       (clk_unpack),
      .rst_n     (csi_mac_rst_n),
      .increment (csi_events[e]),
      .count     (csi_gray[e])
    );

    synchronizer #(
      .WIDTH (COUNTER_BITS)
    ) u_sync (
      .clk   (clk_status),
      .rst_n (mac_rst_n),
      .d     (csi_gray[e]),
      .q     (csi_gray_synced[e])
    );

    gray_to_binary #(
      .WIDTH (COUNTER_BITS)
    ) u_binary (
      .gray   (csi_gray_synced[e]),
      .binary (csi_count[e])
    );
  end

  // ===========================================================================
  // CONFIG_DROPPED
  // ===========================================================================
  logic [COUNTER_BITS-1:0] dropped_gray;
  logic [COUNTER_BITS-1:0] dropped_gray_synced;
  logic [COUNTER_BITS-1:0] dropped_count;

  gray_counter #(
    .WIDTH (COUNTER_BITS)
  ) u_dropped_counter (
    .clk       (clk_receive),
    .rst_n     (rx_mac_rst_n),
    .increment (cfg_frame_dropped),
    .count     (dropped_gray)
  );

  synchronizer #(
    .WIDTH (COUNTER_BITS)
  ) u_dropped_sync (
    .clk   (clk_status),
    .rst_n (mac_rst_n),
    .d     (dropped_gray),
    .q     (dropped_gray_synced)
  );

  gray_to_binary #(
    .WIDTH (COUNTER_BITS)
  ) u_dropped_binary (
    .gray   (dropped_gray_synced),
    .binary (dropped_count)
  );

  // ===========================================================================
  // clk_mac counters
  // ===========================================================================
  logic [COUNTER_BITS-1:0] frames_sent [MAX_STREAMS];
  logic [COUNTER_BITS-1:0] lines_dropped [MAX_STREAMS];
  logic [COUNTER_BITS-1:0] config_applied;
  logic [COUNTER_BITS-1:0] express_count;
  logic [COUNTER_BITS-1:0] underrun_count;
  logic [COUNTER_BITS-1:0] preemption_count;

  for (genvar s = 0; s < MAX_STREAMS; s++) begin : g_stream
    if (s < STREAMS) begin : g_used
      event_counter u_frames_sent (
        .clk         (clk_control),
        .rst_n       (mac_rst_n),
        .event_pulse (frame_sent & (frame_sent_stream == STREAM_BITS'(s))),
        .count       (frames_sent[s])
      );

      event_counter u_lines_dropped (
        .clk         (clk_control),
        .rst_n       (mac_rst_n),
        .event_pulse (line_dropped & (line_dropped_stream == STREAM_BITS'(s))),
        .count       (lines_dropped[s])
      );
    end else begin : g_unused
      assign frames_sent[s]   = '0;
      assign lines_dropped[s] = '0;
    end
  end

  event_counter u_config_applied (
    .clk         (clk_control),
    .rst_n       (mac_rst_n),
    .event_pulse (cfg_frame_applied),
    .count       (config_applied)
  );

  event_counter u_express_sent (
    .clk         (clk_control),
    .rst_n       (mac_rst_n),
    .event_pulse (express_sent),
    .count       (express_count)
  );

  event_counter u_underruns (
    .clk         (clk_control),
    .rst_n       (mac_rst_n),
    .event_pulse (underrun),
    .count       (underrun_count)
  );

  event_counter u_preemptions (
    .clk         (clk_control),
    .rst_n       (mac_rst_n),
    .event_pulse (preemption),
    .count       (preemption_count)
  );

  // ===========================================================================
  // Read port
  // ===========================================================================
  logic        valid_synced;
  logic        valid_held;
  logic [31:0] counter_word [32];
  logic [31:0] counter_value;
  logic        register_read;
  logic        reserved_read;
  logic [31:0] read_value;

  synchronizer u_valid_sync (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (map_valid),
    .q     (valid_synced)
  );

  // STATUS reads a copy one edge behind the synchronizer, so that a change
  // wakes the status gate in time for the read register.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      valid_held <= 1'b0;
    end else begin
      valid_held <= valid_synced;
    end
  end

  // The address is registered at the port, because the input budget leaves
  // about 3.7 ns, too little for the 64-way select behind it.
  logic [5:0] read_address;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      read_address <= '0;
    end else begin
      read_address <= sts_addr;
    end
  end

  // Below 0x20 only MAC_CTRL (0x1E) reads a register, and config_registers
  // returns it on the reserved word 0x1F.
  assign reg_rd_addr = {read_address[4:1], read_address[0] | ~read_address[5]};

  assign status_address = read_address;

  for (genvar s = 0; s < MAX_STREAMS; s++) begin : g_stream_word
    assign counter_word[s]     = frames_sent[s];
    assign counter_word[8 + s] = lines_dropped[s];
  end

  for (genvar e = 0; e < CSI_EVENTS; e++) begin : g_csi_word
    assign counter_word[16 + e] = csi_count[e];
  end

  assign counter_word[22] = config_applied;
  assign counter_word[23] = dropped_count;
  assign counter_word[24] = express_count;
  assign counter_word[25] = underrun_count;
  assign counter_word[26] = preemption_count;
  assign counter_word[27] = 32'(wait_limit);
  assign counter_word[28] = last_start_time[31:0];
  assign counter_word[29] = last_start_time[63:32];
  assign counter_word[30] = '0;
  assign counter_word[31] = {31'd0, valid_held};

  // reg_rd_data arrives late, so it joins at the last select. Reserved
  // registers 3 + 4s read zero.
  assign counter_value = counter_word[read_address[4:0]];
  assign register_read = read_address[5] | (read_address[4:0] == 5'h1E);
  assign reserved_read = read_address[5] & (read_address[1:0] == 2'd3);
  // The STATUS queue bits join after the select, so the slowest path from
  // the address register gains one gate
  assign read_value    = (register_read ? (reg_rd_data & {32{~reserved_read}}) : counter_value) | queue_word;

  always_ff @(posedge clk_status or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      sts_rdata <= '0;
    end else begin
      sts_rdata <= read_value;
    end
  end

  // ===========================================================================
  // Clock gate
  // ===========================================================================
  // Changes of the other readable values are covered by the control enable
  // and the activity levels in clock_control.
  assign status_change = (sts_addr != read_address)
                       | line_start_event
                       | (valid_synced != valid_held);

endmodule
