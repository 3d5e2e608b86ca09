// =============================================================================
// config_sender.sv : configuration frame builder and GMII receive driver
// =============================================================================

module config_sender
  import ctb_tb_pkg::*;
(
  input  logic       clk_rx,
  output logic [7:0] cfg_rxd,
  output logic       cfg_rx_dv,
  output logic       cfg_rx_er
);

  typedef struct {
    logic [7:0]  kind;
    logic [7:0]  address;
    logic [63:0] data;
  } command_t;

  command_t commands[$];

  // Faults applied to the next frame, cleared after it
  bit          bad_fcs;
  int          error_at;          // byte index with cfg_rx_er high, -1 for none
  int          count_override;    // command count field, -1 for the true count
  int          cut_at;            // cfg_rx_dv falls after this many bytes, -1 for none
  logic [47:0] destination;
  logic [15:0] ethertype;
  int          padding;
  int          preamble;          // 0x55 bytes ahead of the delimiter
  int          gap;               // idle clk_rx cycles after the frame

  bit busy;
  int frames_sent;

  initial begin
    cfg_rxd     = '0;
    cfg_rx_dv   = 1'b0;
    cfg_rx_er   = 1'b0;
    busy        = 0;
    frames_sent = 0;
    gap         = 250;
    clear_faults();
  end

  function automatic void clear_faults();
    bad_fcs        = 0;
    error_at       = -1;
    count_override = -1;
    cut_at         = -1;
    destination    = 48'h02_43_54_42_00_01;
    ethertype      = 16'h88B5;
    padding        = 0;
    preamble       = 7;
  endfunction

  function automatic void add(logic [7:0] kind, logic [7:0] address, logic [63:0] data);
    command_t command;
    command.kind    = kind;
    command.address = address;
    command.data    = data;
    commands.push_back(command);
  endfunction

  function automatic void add_register(logic [7:0] address, logic [31:0] value);
    add(KIND_REGISTER, address, {32'd0, value});
  endfunction

  // ---------------------------------------------------------------------------
  // Frame builder
  // ---------------------------------------------------------------------------
  function automatic byte_queue_t build();
    byte_queue_t body;
    byte_queue_t frame;
    logic [31:0] fcs;
    logic [15:0] count;

    for (int i = 5; i >= 0; i--)
      body.push_back(destination[8*i +: 8]);
    body.push_back(8'h02);
    body.push_back(8'h00);
    body.push_back(8'h00);
    body.push_back(8'h00);
    body.push_back(8'h00);
    body.push_back(8'h77);
    body.push_back(ethertype[15:8]);
    body.push_back(ethertype[7:0]);
    count = count_override >= 0 ? 16'(count_override) : 16'(commands.size());
    body.push_back(count[15:8]);
    body.push_back(count[7:0]);
    foreach (commands[i]) begin
      body.push_back(commands[i].kind);
      body.push_back(commands[i].address);
      for (int b = 0; b < 8; b++)
        body.push_back(commands[i].data[8*b +: 8]);
    end
    repeat (padding)
      body.push_back(8'h00);

    fcs = fcs_of(body, 0, body.size());
    if (bad_fcs)
      fcs = fcs ^ 32'h0000_0100;

    repeat (preamble)
      frame.push_back(PREAMBLE);
    frame.push_back(SFD);
    foreach (body[i])
      frame.push_back(body[i]);
    for (int b = 0; b < 4; b++)
      frame.push_back(fcs[8*b +: 8]);
    return frame;
  endfunction

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------
  task automatic send();
    byte_queue_t frame;
    int length;

    while (busy)
      @(posedge clk_rx);
    busy = 1;
    frame = build();
    commands.delete();
    length = cut_at >= 0 && cut_at < frame.size() ? cut_at : frame.size();

    // Inputs change 1 ns after the edge, as in ppi_driver
    for (int i = 0; i < length; i++) begin
      @(posedge clk_rx);
      #1;
      cfg_rxd   = frame[i];
      cfg_rx_dv = 1'b1;
      cfg_rx_er = (i == error_at);
    end
    @(posedge clk_rx);
    #1;
    cfg_rxd   = '0;
    cfg_rx_dv = 1'b0;
    cfg_rx_er = 1'b0;
    clear_faults();
    frames_sent++;
    repeat (gap)
      @(posedge clk_rx);
    busy = 0;
  endtask

endmodule
