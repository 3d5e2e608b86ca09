// =============================================================================
// config_registers.sv : register file, template writes and map copy
// =============================================================================

module config_registers
  import ctb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                                 clk_mac,
  input  logic                                 clk_control,
  input  logic                                 mac_rst_n,

  // Command FIFO
  input  logic                                 cmd_valid,
  input  command_t                             cmd_data,
  output logic                                 cmd_pop,

  // Register values
  output logic [STREAMS-1:0]                   cfg_enable,
  output logic [STREAMS-1:0]                   cfg_format,
  output logic [STREAMS-1:0]                   cfg_vlan,
  output logic [STREAMS-1:0][HDR_LEN_BITS-1:0] cfg_hdr_len,
  output logic [STREAMS-1:0][31:0]             cfg_offset,
  output logic [STREAMS-1:0][SLOPE_BITS-1:0]   cfg_idle_slope,
  output logic                                 cfg_preempt_enable,
  output logic [1:0]                           cfg_add_frag_size,
  output logic [WAIT_LIMIT_BITS-1:0]           cfg_wait_limit,

  // Template writes
  output logic                                 tpl_wr_req,
  output logic [5:0]                           tpl_wr_addr,
  output logic [63:0]                          tpl_wr_data,
  input  logic                                 tpl_wr_ack,
  output logic [STREAMS-1:0]                   tpl_lock,

  // CSI-side map
  input  logic                                 clk_csi,
  input  logic                                 csi_rst_n,
  input  logic                                 csi_mac_rst_n,
  output logic                                 map_valid,
  output logic [STREAMS-1:0]                   map_enable,
  output logic [STREAMS-1:0][1:0]              map_vc,
  output logic [STREAMS-1:0][5:0]              map_dt,
  output logic [STREAMS-1:0]                   map_format,
  output logic [STREAMS-1:0][HDR_LEN_BITS-1:0] map_hdr_len,

  // Status
  input  logic [4:0]                           reg_rd_addr,
  output logic [31:0]                          reg_rd_data,
  output logic                                 ev_frame_applied
);

  localparam int TEMPLATE_LIMIT = TEMPLATE_WORDS * STREAMS;

  // ===========================================================================
  // Head command
  // ===========================================================================
  logic [MAX_STREAMS-1:0] lock;
  logic                   head_template;
  logic [STREAM_BITS-1:0] template_stream;
  logic                   head_done;
  logic                   head_last;

  assign template_stream = cmd_data.address[5:3];
  assign head_template   = cmd_data.template_write & (cmd_data.address < 8'(TEMPLATE_LIMIT));
  assign head_last       = cmd_data.last;

  // The request waits one cycle for its stream's lock, so the packetizer
  // sees the lock no later than the first write of the group.
  assign tpl_wr_req  = cmd_valid & head_template & lock[template_stream];
  assign tpl_wr_addr = cmd_data.address[5:0];
  assign tpl_wr_data = cmd_data.data;

  assign head_done = head_template ? (tpl_wr_req & tpl_wr_ack) : cmd_valid;
  assign cmd_pop   = head_done;

  // ===========================================================================
  // Template group lock
  // ===========================================================================
  logic [MAX_STREAMS-1:0] lock_set;
  logic                   frame_done;

  // A stream's settings written earlier in the frame lock it too, so that a
  // line never pairs new settings with the old template.
  logic                   setting_write;
  logic [STREAM_BITS-1:0] setting_stream;

  assign setting_write  = cmd_valid & ~cmd_data.template_write & ~head_last & (cmd_data.address[7:5] == 3'd0);
  assign setting_stream = cmd_data.address[4:2];

  always_comb begin
    lock_set = '0;
    lock_set[template_stream] = cmd_valid & head_template & ~lock[template_stream];
    lock_set[setting_stream]  = lock_set[setting_stream] | setting_write;
  end

  assign frame_done = head_done & head_last;

  always_ff @(posedge clk_control or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      lock <= '0;
    end else begin
      lock <= (lock & ~{MAX_STREAMS{frame_done}}) | lock_set;
    end
  end

  assign tpl_lock = lock[STREAMS-1:0];

  always_ff @(posedge clk_control or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      ev_frame_applied <= 1'b0;
    end else begin
      ev_frame_applied <= frame_done;
    end
  end

  // ===========================================================================
  // Register writes
  // ===========================================================================
  logic                   register_write;
  logic                   stream_space;
  logic [STREAM_BITS-1:0] write_stream;
  logic [1:0]             write_field;
  logic [31:0]            write_value;

  assign register_write = cmd_valid & ~cmd_data.template_write;
  assign stream_space   = (cmd_data.address[7:5] == 3'd0);
  assign write_stream   = cmd_data.address[4:2];
  assign write_field    = cmd_data.address[1:0];
  assign write_value    = cmd_data.data[31:0];

  logic [STREAMS-1:0]                   stream_ctrl_write;
  logic [STREAMS-1:0]                   idle_slope_write;
  logic [STREAMS-1:0]                   offset_write;
  logic [STREAMS-1:0][1:0]              stream_vc;
  logic [STREAMS-1:0][5:0]              stream_dt;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic selected;

    assign selected             = register_write & stream_space & (write_stream == STREAM_BITS'(s));
    assign stream_ctrl_write[s] = selected & (write_field == 2'd0);
    assign idle_slope_write[s]  = selected & (write_field == 2'd1);
    assign offset_write[s]      = selected & (write_field == 2'd2);

    // STREAM_CTRL
    always_ff @(posedge clk_control or negedge mac_rst_n) begin
      if (!mac_rst_n) begin
        cfg_enable[s]  <= 1'b0;
        cfg_format[s]  <= 1'b0;
        cfg_vlan[s]    <= 1'b0;
        stream_vc[s]   <= '0;
        stream_dt[s]   <= '0;
        cfg_hdr_len[s] <= '0;
      end else if (stream_ctrl_write[s]) begin
        cfg_enable[s]  <= write_value[0];
        cfg_format[s]  <= write_value[1];
        cfg_vlan[s]    <= write_value[2];
        stream_vc[s]   <= write_value[9:8];
        stream_dt[s]   <= write_value[21:16];
        cfg_hdr_len[s] <= write_value[30:24];
      end
    end

    // IDLE_SLOPE
    always_ff @(posedge clk_control or negedge mac_rst_n) begin
      if (!mac_rst_n) begin
        cfg_idle_slope[s] <= '0;
      end else if (idle_slope_write[s]) begin
        cfg_idle_slope[s] <= write_value[SLOPE_BITS-1:0];
      end
    end

    // PRES_OFFSET
    always_ff @(posedge clk_control or negedge mac_rst_n) begin
      if (!mac_rst_n) begin
        cfg_offset[s] <= '0;
      end else if (offset_write[s]) begin
        cfg_offset[s] <= write_value;
      end
    end
  end

  // MAC_CTRL
  always_ff @(posedge clk_control or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      cfg_preempt_enable <= 1'b0;
      cfg_add_frag_size  <= '0;
    end else if (register_write && (cmd_data.address == 8'h20)) begin
      cfg_preempt_enable <= write_value[0];
      cfg_add_frag_size  <= write_value[2:1];
    end
  end

  // WAIT_LIMIT, reset to 16 units of 1,024 cycles (about 131 us)
  always_ff @(posedge clk_control or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      cfg_wait_limit <= WAIT_LIMIT_BITS'(16);
    end else if (register_write && (cmd_data.address == 8'h21)) begin
      cfg_wait_limit <= write_value[WAIT_LIMIT_BITS-1:0];
    end
  end

  // ===========================================================================
  // Readback
  // ===========================================================================
  // The reserved word 0x1F carries MAC_CTRL, since the status port returns
  // zero for the reserved words itself.
  logic [31:0] readback [32];

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      readback[index] = '0;
    end

    for (int s = 0; s < STREAMS; s++) begin
      readback[4*s]   = {1'b0, cfg_hdr_len[s], 2'b00, stream_dt[s], 6'd0, stream_vc[s], 5'd0, cfg_vlan[s], cfg_format[s], cfg_enable[s]};
      readback[4*s+1] = 32'(cfg_idle_slope[s]);
      readback[4*s+2] = cfg_offset[s];
    end

    readback[31] = {29'd0, cfg_add_frag_size, cfg_preempt_enable};
  end

  assign reg_rd_data = readback[reg_rd_addr];

  // ===========================================================================
  // CSI-side map
  // ===========================================================================
  map_handshake #(
    .STREAMS (STREAMS)
  ) u_map_handshake (
    .clk_mac       (clk_mac),
    .mac_rst_n     (mac_rst_n),
    .update        (|stream_ctrl_write),
    .enable        (cfg_enable),
    .format        (cfg_format),
    .vc            (stream_vc),
    .dt            (stream_dt),
    .hdr_len       (cfg_hdr_len),
    .clk_csi       (clk_csi),
    .csi_rst_n     (csi_rst_n),
    .csi_mac_rst_n (csi_mac_rst_n),
    .map_valid     (map_valid),
    .map_enable    (map_enable),
    .map_vc        (map_vc),
    .map_dt        (map_dt),
    .map_format    (map_format),
    .map_hdr_len   (map_hdr_len)
  );

endmodule
