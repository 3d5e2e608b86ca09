// =============================================================================
// ctb_bench.svh : testbench body common to the bench and the sweep
// =============================================================================

// =============================================================================
// Clocks, resets and time
// =============================================================================
logic clk_mac;
logic clk_csi;
logic clk_rx;
logic rst_mac_n;
logic rst_csi_n;
logic rst_rx_n;

real    period_ns;
string  test;
longint edge_count;
logic [63:0] ptp_time;
realtime mac_edge_time;

initial begin
  period_ns = 8.0;
  void'($value$plusargs("period_ns=%f", period_ns));
  test = "workload";
  void'($value$plusargs("test=%s", test));
end

initial begin
  clk_mac = 1'b0;
  #1;
  forever #(period_ns / 2.0) clk_mac = ~clk_mac;
end

initial begin
  clk_csi = 1'b0;
  #3;
  forever #5.0 clk_csi = ~clk_csi;
end

// 125 MHz plus 100 ppm
initial begin
  clk_rx = 1'b0;
  #2;
  forever begin
    #4.0 clk_rx = 1'b1;
    #3.999 clk_rx = 1'b0;
  end
end

initial begin
  edge_count = 0;
  ptp_time   = 64'h0000_0123_FFFF_0000;
end

always @(posedge clk_mac) begin
  mac_edge_time = $realtime;
  edge_count <= edge_count + 1;
  ptp_time   <= ptp_time + 64'd8;
end

// =============================================================================
// Design ports
// =============================================================================
logic [7:0]  pcs_txd;
logic        pcs_tx_en;
logic        pcs_tx_er;
logic        pcs_tx_hold;
logic [15:0] ppi_data;
logic [1:0]  ppi_valid;
logic [1:0]  ppi_active;
logic [1:0]  ppi_sync;
logic [31:0] exp_tdata;
logic [3:0]  exp_tkeep;
logic        exp_tlast;
logic        exp_tvalid;
logic        exp_tready;
logic [5:0]  sts_addr;
logic [31:0] sts_rdata;
logic [7:0]  cfg_rxd;
logic        cfg_rx_dv;
logic        cfg_rx_er;
logic [7:0]  scan_out;

// =============================================================================
// Bench components
// =============================================================================
logic monitor_armed;

ppi_driver u_ppi (
  .clk_csi    (clk_csi),
  .ptp_time   (ptp_time),
  .ppi_data   (ppi_data),
  .ppi_valid  (ppi_valid),
  .ppi_active (ppi_active),
  .ppi_sync   (ppi_sync)
);

config_sender u_config (
  .clk_rx    (clk_rx),
  .cfg_rxd   (cfg_rxd),
  .cfg_rx_dv (cfg_rx_dv),
  .cfg_rx_er (cfg_rx_er)
);

express_source u_express (
  .clk_mac    (clk_mac),
  .edge_count (edge_count),
  .exp_tdata  (exp_tdata),
  .exp_tkeep  (exp_tkeep),
  .exp_tlast  (exp_tlast),
  .exp_tvalid (exp_tvalid),
  .exp_tready (exp_tready)
);

lane_monitor u_monitor (
  .clk_mac     (clk_mac),
  .edge_count  (edge_count),
  .armed       (monitor_armed),
  .pcs_txd     (pcs_txd),
  .pcs_tx_en   (pcs_tx_en),
  .pcs_tx_er   (pcs_tx_er),
  .pcs_tx_hold (pcs_tx_hold)
);

scoreboard u_scoreboard (
  .edge_count (edge_count)
);

// Runs that build their own headers keep the frames for their own checks
bit        frames_kept;
lane_frame kept_frames[$];

initial frames_kept = 0;

always @(posedge clk_mac)
  while (u_monitor.done.size() > 0)
    if (frames_kept)
      kept_frames.push_back(u_monitor.done.pop_front());
    else
      u_scoreboard.check(u_monitor.done.pop_front());

// Lane activity, for waits
longint last_activity;

always @(posedge clk_mac)
  if (pcs_tx_en === 1'b1 || u_express.active || u_ppi.busy)
    last_activity <= edge_count;

// =============================================================================
// Outputs change only at clk_mac edges
// =============================================================================
bit edge_check;

always @(pcs_txd, pcs_tx_en, pcs_tx_er, exp_tready, sts_rdata)
  if (edge_check && $realtime != mac_edge_time)
    report_error($sformatf("a clk_mac output changed at %0.3f ns, away from the clk_mac edge at %0.3f ns",
                           $realtime, mac_edge_time));

// =============================================================================
// PCS hold
// =============================================================================
// Random holds start in hold_chance per mille of cycles, with a length drawn
// from hold_lengths. With hold_rules set, every mPacket is also held in its
// preamble, SMD-E and SMD-S packets at byte 64 (padding of a short frame),
// SMD-S and SMD-C packets at bytes 68 to 70 (check bytes of a minimum
// fragment) and SMD-E packets at bytes 72 and 73 (FCS of a 64-byte frame),
// for 1, 2, 3 and 20 cycles in turn, because random holds reach some of
// these too rarely. A hold set when the monitor has seen b bytes keeps byte
// b on the lane.
int     hold_chance;
int     hold_lengths[$];
int     hold_remaining;
bit     hold_force;
bit     hold_rules;
int     hold_rule_turn;
longint hold_rule_packet;
int     hold_rules_done;
longint hold_first;
longint hold_last;

initial begin
  hold_chance      = 0;
  hold_remaining   = 0;
  hold_force       = 0;
  hold_rules       = 0;
  hold_rule_turn   = 0;
  hold_rule_packet = -1;
  hold_rules_done  = 0;
  hold_first       = -1;
  hold_last        = -1;
  pcs_tx_hold      = 1'b0;
end

function automatic int rule_hold(int kind, int bytes);
  if (bytes >= 3 && bytes <= 5)
    return 0;
  if (bytes >= 64 && bytes <= 65 && (kind == 1 || kind == 2))
    return 1;
  if (bytes >= 68 && bytes <= 70 && (kind == 2 || kind == 3))
    return 2;
  if (bytes >= 72 && bytes <= 73 && kind == 1)
    return 3;
  return -1;
endfunction

always @(posedge clk_mac) begin
  int rule;
  if (u_monitor.packet_start != hold_rule_packet) begin
    hold_rule_packet = u_monitor.packet_start;
    hold_rules_done = 0;
  end
  rule = -1;
  if (hold_rules && u_monitor.in_packet)
    rule = rule_hold(u_monitor.current_kind(), u_monitor.current_bytes());
  if (rule >= 0 && !hold_rules_done[rule] && hold_remaining == 0) begin
    hold_rules_done[rule] = 1'b1;
    hold_rule_turn = (hold_rule_turn + 1) % 4;
    hold_remaining = hold_rule_turn == 3 ? 20 : hold_rule_turn + 1;
  end

  // hold_first to hold_last are the edges at which the design samples the hold
  if (hold_force)
    pcs_tx_hold <= 1'b1;
  else if (edge_count + 2 >= hold_first && edge_count + 2 <= hold_last)
    pcs_tx_hold <= 1'b1;
  else if (hold_remaining > 0) begin
    hold_remaining--;
    pcs_tx_hold <= 1'b1;
  end
  else if (hold_chance > 0 && $urandom_range(999) < hold_chance && hold_lengths.size() > 0) begin
    hold_remaining = hold_lengths[$urandom_range(hold_lengths.size() - 1)] - 1;
    pcs_tx_hold <= 1'b1;
  end
  else
    pcs_tx_hold <= 1'b0;
end

// =============================================================================
// Common steps
// =============================================================================
task automatic wait_mac(int cycles);
  repeat (cycles)
    @(posedge clk_mac);
endtask

function automatic void fail(string message);
  report_error($sformatf("%s, edge %0d: %s", test, edge_count, message));
endfunction

// -----------------------------------------------------------------------------
// Status port
// -----------------------------------------------------------------------------
// The address changes 1 ns after an edge, as in ppi_driver, and stays for
// two edges. The data is read after the second, so a read does not depend
// on the port's latency, which the csi run checks on its own.
task automatic read_status(logic [5:0] address, output logic [31:0] value);
  @(posedge clk_mac);
  #1;
  sts_addr = address;
  @(posedge clk_mac);
  @(posedge clk_mac);
  #1;
  value = sts_rdata;
endtask

task automatic expect_status(logic [5:0] address, logic [31:0] expected, string name);
  logic [31:0] value;
  read_status(address, value);
  if (value !== expected)
    fail($sformatf("%s (status 0x%02h) reads %0d (0x%08h), expected %0d", name, address, value, value,
                   expected));
endtask

// Counters that cross as Gray codes lag by up to four cycles
task automatic settle();
  wait_mac(8);
endtask

// -----------------------------------------------------------------------------
// STATUS log
// -----------------------------------------------------------------------------
// While status_watch is set, sts_rdata is logged at every edge. The entry of
// edge m holds what a read registered at edge m returns after edge m + 1,
// and is valid when that read was of STATUS. Hold samples are kept by the
// edge at which the design takes them.
bit          status_watch;
longint      watch_first;
logic [31:0] watch_values [$];
bit          watch_valid [$];
longint      watch_holds [$];
int          watch_records;
int          watch_frames;
logic [5:0]  watch_address [2];
int          streams_built;

initial begin
  status_watch = 0;
  streams_built = 8;
  void'($value$plusargs("streams=%d", streams_built));
end

always @(posedge clk_mac) begin
  if (status_watch) begin
    if (watch_values.size() == 0)
      watch_first = edge_count - 1;
    watch_values.push_back(sts_rdata);
    watch_valid.push_back(watch_address[1] === STS_STATUS);
    if (pcs_tx_hold === 1'b1)
      watch_holds.push_back(edge_count + 1);
  end
  watch_address[1] = watch_address[0];
  watch_address[0] = sts_addr;
end

// First clk_mac edge after time t
function automatic longint edge_after(realtime t);
  return longint'($floor((t - 1.0 - period_ns / 2.0) / period_ns)) + 2;
endfunction

// The line buffer shows a line to the packetizer at the fifth clk_mac edge
// after the clk_csi edge that commits it, the packetizer pops the
// descriptor at the next edge and pushes the control word in the fourth
// cycle after the pop. No word of a line is therefore taken before the
// eleventh clk_mac edge after the clk_csi edge that samples its last byte.
localparam int QUEUE_TAKE_EDGES = 10;

// -----------------------------------------------------------------------------
// Resets
// -----------------------------------------------------------------------------
task automatic reset_all();
  monitor_armed = 1'b0;
  edge_check    = 0;
  rst_mac_n = 1'b0;
  rst_csi_n = 1'b0;
  rst_rx_n  = 1'b0;
  #100;
  rst_rx_n  = 1'b1;
  #7;
  rst_csi_n = 1'b1;
  #5;
  rst_mac_n = 1'b1;
  wait_mac(6);
  u_monitor.restart();
  monitor_armed = 1'b1;
  edge_check    = 1;
endtask

// -----------------------------------------------------------------------------
// Configuration
// -----------------------------------------------------------------------------
logic [7:0]  enabled;
logic [9:0]  slopes [8];
logic [31:0] offsets [8];
logic [31:0] mac_ctrl;
int          config_applied;
int          config_dropped;

function automatic logic [31:0] stream_ctrl_value(int stream, bit enable);
  return {u_scoreboard.stream_ctrl[stream][31:1], enable};
endfunction

// Every frame goes through one process, so that the sender's code is built
// once. The commands and faults are set in u_config before the call.
int config_tickets;
int configs_done;

task automatic send_config();
  int ticket;
  config_tickets++;
  ticket = config_tickets;
  while (configs_done < ticket)
    @(posedge clk_rx);
endtask

initial begin
  config_tickets = 0;
  configs_done = 0;
  forever begin
    while (configs_done == config_tickets)
      @(posedge clk_rx);
    u_config.send();
    configs_done++;
  end
end

task automatic load_templates(logic [7:0] mask, int variant);
  for (int s = 0; s < 8; s++) begin
    if (!mask[s])
      continue;
    for (int w = 0; w < 8; w++)
      u_config.add(KIND_TEMPLATE, 8'(8*s + w), u_scoreboard.templates[64*variant + 8*s + w]);
    send_config();
    config_applied++;
  end
endtask

task automatic write_streams(logic [7:0] which);
  for (int s = 0; s < 8; s++) begin
    if (!which[s])
      continue;
    u_config.add_register(REG_STREAM_CTRL + 8'(4*s), stream_ctrl_value(s, enabled[s]));
    u_config.add_register(REG_IDLE_SLOPE + 8'(4*s), {22'd0, slopes[s]});
    u_config.add_register(REG_PRES_OFFSET + 8'(4*s), offsets[s]);
    if (u_config.commands.size() >= 6) begin
      send_config();
      config_applied++;
    end
  end
  if (u_config.commands.size() > 0) begin
    send_config();
    config_applied++;
  end
  for (int s = 0; s < 8; s++)
    u_scoreboard.offsets[s] = offsets[s];
endtask

task automatic write_mac_ctrl(logic [31:0] value);
  mac_ctrl = value;
  u_config.add_register(REG_MAC_CTRL, value);
  send_config();
  config_applied++;
endtask

// The command FIFO applies within 40 cycles; the wait covers the crossing too
task automatic wait_config();
  logic [31:0] value;
  for (int tries = 0; tries < 50; tries++) begin
    read_status(STS_CONFIG_APPLIED, value);
    if (value == 32'(config_applied))
      break;
    wait_mac(20);
  end
  if (value != 32'(config_applied))
    fail($sformatf("CONFIG_APPLIED is %0d, expected %0d", value, config_applied));
  u_monitor.preemption = mac_ctrl[0];
  u_monitor.add_frag_size = int'(mac_ctrl[2:1]);
  u_scoreboard.preemption_enabled = mac_ctrl[0];
endtask

task automatic wait_map();
  logic [31:0] value;
  for (int tries = 0; tries < 100; tries++) begin
    read_status(STS_STATUS, value);
    if (value[0])
      break;
    wait_mac(4);
  end
  if (!value[0])
    fail("STATUS map valid never set");
endtask

// Standard set-up: templates, registers, MAC_CTRL and a frame start on each VC
task automatic configure(logic [7:0] mask, int slope, logic [31:0] mac);
  enabled = mask;
  for (int s = 0; s < 8; s++) begin
    slopes[s]  = 10'(slope);
    offsets[s] = 32'h0100_0000 * (s + 1) + 32'd1000 * s;
  end
  offsets[7] = 32'hFFFF_F000;
  load_templates(mask, 0);
  write_streams(8'hFF);
  write_mac_ctrl(mac);
  wait_config();
  wait_map();
  for (int vc = 0; vc < 4; vc++)
    send_short(2'(vc), DT_FRAME_START);
endtask

// -----------------------------------------------------------------------------
// CSI-2 lines
// -----------------------------------------------------------------------------
int vc_line [4];
int csi_expected [6];   // ECC_CORRECTED to UNMAPPED_PACKETS

// Packets go through one process, so that the builder is built once
typedef enum {REQUEST_LINE, REQUEST_SHORT, REQUEST_UNEXPECTED, REQUEST_PACKET} request_kind_t;

typedef struct {
  request_kind_t kind;
  int            line;
  logic [31:0]   flips;
  bit            corrupt;
  int            cut;
  bit            allow_a;
  bit            allow_b;
  logic [1:0]    vc;
  logic [5:0]    dt;
  logic [15:0]   value;
  bit            use_override;
  bit            part;
  int            length;
  bit            count_override;
  int            word_count;
  bit            pad;
} line_request_t;

line_request_t line_requests[$];
logic [63:0]   accepted_time;      // header time of the last line the unpacker takes
int            line_tickets;
int            lines_done;

// Payloads of REQUEST_PACKET, which the scoreboard does not follow
byte_queue_t   packet_payloads[$];
logic [63:0]   packet_header_times[$];
longint        packet_end_edges[$];

task automatic submit(line_request_t request);
  int ticket;
  line_requests.push_back(request);
  line_tickets++;
  ticket = line_tickets;
  while (lines_done < ticket)
    @(posedge clk_csi);
endtask

task automatic send_short(logic [1:0] vc, logic [5:0] dt, logic [15:0] value = 16'd0);
  line_request_t request;
  request = '{kind: REQUEST_SHORT, vc: vc, dt: dt, value: value, default: 0};
  submit(request);
endtask

// Sends library line `line`. flips lists header bits to invert, corrupt
// changes a payload byte, cut removes bytes from the burst's end.
task automatic send_line(int line, logic [31:0] flips = 0, bit corrupt = 0, int cut = 0,
                         bit allow_a = 1, bit allow_b = 0, logic [1:0] vc_override = 0,
                         bit use_override = 0);
  line_request_t request;
  request = '{kind: REQUEST_LINE, line: line, flips: flips, corrupt: corrupt, cut: cut,
              allow_a: allow_a, allow_b: allow_b, vc: vc_override, use_override: use_override,
              default: 0};
  submit(request);
endtask

// The first length payload bytes of library line `line`, as a line of its
// own. word_count, when not -1, replaces the header's word count, so the burst
// ends before the packet does. Only format 0 streams have their frames checked.
task automatic send_part(int line, int length, int cut = 0, int word_count = -1);
  line_request_t request;
  request = '{kind: REQUEST_LINE, line: line, cut: cut, allow_a: 1, part: 1, length: length,
              count_override: word_count >= 0, word_count: word_count, default: 0};
  submit(request);
endtask

// Library line `line` with its payload extended to length bytes and a CRC
// to match, so that the whole packet goes out at the lane rate. The
// scoreboard knows only the library payload, so the line must be oversize.
task automatic send_long(int line, int length);
  line_request_t request;
  request = '{kind: REQUEST_LINE, line: line, allow_a: 1, pad: 1, length: length, default: 0};
  submit(request);
endtask

// A long packet of any payload, outside the scoreboard
task automatic send_packet(logic [1:0] vc, logic [5:0] dt, byte_queue_t payload);
  line_request_t request;
  packet_payloads.push_back(payload);
  request = '{kind: REQUEST_PACKET, vc: vc, dt: dt, default: 0};
  submit(request);
endtask

// A library line that the scoreboard does not expect
task automatic send_unexpected(int line);
  line_request_t request;
  request = '{kind: REQUEST_UNEXPECTED, line: line, default: 0};
  submit(request);
endtask

function automatic bit stream_matches(int stream, logic [1:0] vc, logic [5:0] dt);
  return enabled[stream] && u_scoreboard.stream_ctrl[stream][9:8] == vc &&
         u_scoreboard.stream_ctrl[stream][21:16] == dt;
endfunction

task automatic serve(line_request_t request);
  byte_queue_t payload;
  byte_queue_t packet;
  byte_queue_t header;
  logic [1:0]  vc;
  logic [5:0]  dt;
  logic [31:0] check;
  int count;
  int target;
  int errors;
  bit accepted;
  bit expected;

  expected = 0;
  accepted = 0;
  if (request.kind == REQUEST_PACKET) begin
    packet = u_ppi.long_packet(request.vc, request.dt, packet_payloads.pop_front());
    u_ppi.send(packet);
    packet_header_times.push_back(u_ppi.header_time);
    packet_end_edges.push_back(edge_after(u_ppi.end_time));
    u_ppi.rest();
    return;
  end
  if (request.kind == REQUEST_SHORT) begin
    packet = u_ppi.header(request.vc, request.dt, request.value);
    if (request.dt == DT_FRAME_START)
      vc_line[request.vc] = 0;
  end
  else begin
    payload = u_scoreboard.raw_payload(request.line);
    if (request.part)
      while (payload.size() > request.length)
        void'(payload.pop_back());
    if (request.pad)
      while (payload.size() < request.length)
        payload.push_back(8'(payload.size() * 37 + 11));
    vc      = request.use_override ? request.vc : u_scoreboard.line_vc(request.line);
    dt      = u_scoreboard.line_dt(request.line);
    packet  = u_ppi.long_packet(vc, dt, payload);
    if (request.count_override) begin
      header = u_ppi.header(vc, dt, 16'(request.word_count));
      for (int b = 0; b < 4; b++)
        packet[b] = header[b];
    end
  end

  if (request.kind == REQUEST_LINE) begin
    check = u_scoreboard.line_check(request.line);
    if (!request.use_override && !request.part && !request.pad &&
        (packet[3][5:0] != check[21:16] ||
         {packet[packet.size() - 1], packet[packet.size() - 2]} != check[15:0]))
      fail($sformatf("bench and model disagree on the ECC or CRC of line %0d", request.line));

    errors = $countones(request.flips);
    for (int b = 0; b < 32; b++)
      if (request.flips[b])
        packet[b / 8][b % 8] = ~packet[b / 8][b % 8];
    if (request.corrupt)
      packet[4 + payload.size() / 2] = packet[4 + payload.size() / 2] ^ 8'h10;
    for (int i = 0; i < request.cut; i++)
      void'(packet.pop_back());

    // What the unpacker will do with it, at its header
    count = request.count_override ? request.word_count : payload.size();
    target = -1;
    for (int s = 7; s >= 0; s--)
      if (stream_matches(s, vc, dt))
        target = s;
    accepted = 0;
    if (errors > 1)
      csi_expected[1]++;
    else begin
      if (errors == 1)
        csi_expected[0]++;
      if (target < 0)
        csi_expected[5]++;
      else if (u_scoreboard.header_length(target) + count + 4 > 1522)
        csi_expected[3]++;
      else
        accepted = 1;
    end

    if (request.pad && accepted)
      fail($sformatf("a line extended to %0d bytes was taken, the bench can only send it oversize", count));

    expected = accepted && !request.corrupt && request.cut == 0;
    if (accepted) begin
      if (!expected)
        csi_expected[2]++;
      else if (request.part)
        u_scoreboard.expect_part(request.line, request.length, vc_line[vc]);
      else
        u_scoreboard.expect_line(request.line, 32'd0, vc_line[vc], request.allow_a, request.allow_b);
      vc_line[vc]++;
    end
  end

  u_ppi.send(packet);
  if (expected) begin
    u_scoreboard.set_start_time(target, u_ppi.header_time[31:0]);
    u_scoreboard.set_queued_edge(target, edge_after(u_ppi.end_time) + QUEUE_TAKE_EDGES);
  end
  if (accepted)
    accepted_time = u_ppi.header_time;
  u_ppi.rest();
endtask

initial begin
  line_request_t request;
  line_tickets = 0;
  lines_done = 0;
  forever begin
    while (line_requests.size() == 0)
      @(posedge clk_csi);
    request = line_requests[0];
    serve(request);
    void'(line_requests.pop_front());
    lines_done++;
  end
end

function automatic int library_line(int group, int stream, int k);
  return u_scoreboard.line_id(group, stream, k);
endfunction

// -----------------------------------------------------------------------------
// Express frames
// -----------------------------------------------------------------------------
int background;

function automatic byte_queue_t express_frame(int id, int length);
  byte_queue_t data;
  data = '{8'h02, 8'h45, 8'h58, 8'h00, 8'h00, 8'(id), 8'h02, 8'h45, 8'h58, 8'h00, 8'h01, 8'(id),
           8'h88, 8'hB6};
  for (int i = 14; i < length; i++)
    data.push_back(8'((id * 29) ^ (i * 13) ^ (i >> 4)));
  return data;
endfunction

function automatic void send_express(int id, int length, longint not_before = 0, int gap_word = -1,
                                     int gap_cycles = 0, bit may_underrun = 0);
  byte_queue_t data;
  data = express_frame(id, length);
  u_express.send(data, not_before, gap_word, gap_cycles);
  u_scoreboard.expect_express(data, may_underrun);
endfunction

// -----------------------------------------------------------------------------
// Waits
// -----------------------------------------------------------------------------
// A stream that waits for credit leaves the lane idle for a while, so lines
// still expected extend the wait up to the longest credit recovery here
task automatic wait_quiet(int cycles, int limit = 200000);
  longint start;
  start = edge_count;
  wait_mac(4);
  #1;
  while ((edge_count - last_activity < cycles ||
          (u_scoreboard.pending_total() > 0 && edge_count - last_activity < 12000)) &&
         edge_count - start < limit) begin
    @(posedge clk_mac);
    #1;
  end
  if (edge_count - start >= limit)
    fail($sformatf("lane still busy after %0d cycles", limit));
endtask

// -----------------------------------------------------------------------------
// Checks at the end of a run
// -----------------------------------------------------------------------------
task automatic check_csi_counters();
  logic [31:0] value;
  settle();
  expect_status(STS_ECC_CORRECTED, 32'(csi_expected[0]), "ECC_CORRECTED");
  expect_status(STS_ECC_ERRORS, 32'(csi_expected[1]), "ECC_ERRORS");
  expect_status(STS_CRC_ERRORS, 32'(csi_expected[2]), "CRC_ERRORS");
  expect_status(STS_OVERSIZE_LINES, 32'(csi_expected[3]), "OVERSIZE_LINES");
  expect_status(STS_UNMAPPED_PACKETS, 32'(csi_expected[5]), "UNMAPPED_PACKETS");
endtask

// Lines that never came out must all be counted as dropped
task automatic check_line_accounting(int stuck = 0);
  logic [31:0] value;
  logic [31:0] line_buffer_full;
  int missing;
  int dropped;
  missing = 0;
  dropped = 0;
  settle();
  for (int s = 0; s < 8; s++) begin
    read_status(STS_FRAMES_SENT + 6'(s), value);
    if (value != 32'(u_scoreboard.frames_matched[s]))
      fail($sformatf("FRAMES_SENT[%0d] is %0d, %0d stream frames seen", s, value,
                     u_scoreboard.frames_matched[s]));
    read_status(STS_LINES_DROPPED + 6'(s), value);
    dropped += int'(value);
    missing += u_scoreboard.lines_skipped[s] + u_scoreboard.pending_lines(s);
  end
  read_status(STS_LINE_BUFFER_FULL, line_buffer_full);
  dropped += int'(line_buffer_full);
  if (missing != dropped + stuck)
    fail($sformatf("%0d lines never sent, LINES_DROPPED and LINE_BUFFER_FULL count %0d", missing - stuck,
                   dropped));
endtask

task automatic check_express_counters();
  settle();
  expect_status(STS_EXPRESS_SENT, 32'(u_scoreboard.express_matched), "EXPRESS_SENT");
  expect_status(STS_EXPRESS_UNDERRUNS, 32'(u_scoreboard.express_underruns), "EXPRESS_UNDERRUNS");
  expect_status(STS_PREEMPTIONS, 32'(u_monitor.nonfinal_fragments), "PREEMPTIONS");
endtask

// A stream frame starts at a boundary edge b and its first byte is on the
// lane after edge b + 1. An express frame whose first word was taken at edge
// b - 1 or earlier is pending at b and goes first. After an underrun the
// ingress hides it while it skips the aborted frame, so it may lose to the
// pick; it then preempts at the first legal point and never waits for the
// whole frame, unless the frame is too short to preempt. The k-th express
// record is the k-th frame of the source, so the check is left out after a
// reset has discarded frames.
bit frames_discarded;

function automatic void check_express_order();
  int express;
  longint taken;
  express = 0;
  foreach (u_scoreboard.received[i]) begin
    if (u_scoreboard.received[i].stream != -1)
      continue;
    taken = u_express.first_edges[express];
    express++;
    foreach (u_scoreboard.received[j]) begin
      if (u_scoreboard.received[j].stream < 0 || taken > u_scoreboard.received[j].start_edge - 2 ||
          u_scoreboard.received[i].start_edge < u_scoreboard.received[j].start_edge)
        continue;
      if (u_scoreboard.express_underruns == 0)
        fail($sformatf("express frame taken at edge %0d went after the stream frame that started at edge %0d",
                       taken, u_scoreboard.received[j].start_edge));
      else if (j < i && u_scoreboard.received[j].preemptable && u_scoreboard.received[j].length >= 120)
        fail($sformatf("express frame taken at edge %0d waited for the whole stream frame that started at edge %0d",
                       taken, u_scoreboard.received[j].start_edge));
    end
  end
endfunction

task automatic finish_run();
  wait_quiet(400);
  if (!frames_discarded)
    check_express_order();
  if (u_monitor.open_frame != null)
    fail("a preempted frame never got its final fragment");
  if (u_scoreboard.express_pending.size() > 0)
    fail($sformatf("%0d express frames never sent", u_scoreboard.express_pending.size()));
endtask

// =============================================================================
// Runs
// =============================================================================
`include "ctb_tests.svh"
`include "ctb_change_tests.svh"

// A run may list several cases, separated by commas, so that the bench stays
// within its count of runs. Each case after the first starts from a fresh
// bench and a reset of all three domains.
string cases[$];

function automatic int case_limit_us(string name);
  case (name)
    "workload":    return 1500;
    "shaper":      return 1500;
    "bank":        return 1500;
    "sweep":       return 4000;
    "idle_status": return 2000;
    "idle_credit": return 4000;
    "ip1":         return 4000;
    "ip2":         return 4000;
    "settings_frame": return 2500;
    default:       return 1000;
  endcase
endfunction

task automatic restart_bench();
  sts_addr = '0;
  status_watch = 0;
  enabled = '0;
  mac_ctrl = '0;
  config_applied = 0;
  config_dropped = 0;
  background = 0;
  frames_discarded = 0;
  foreach (vc_line[i])
    vc_line[i] = 0;
  foreach (csi_expected[i])
    csi_expected[i] = 0;
  frames_kept = 0;
  kept_frames.delete();
  packet_payloads.delete();
  packet_header_times.delete();
  packet_end_edges.delete();
  u_scoreboard.restart();
  u_scoreboard.time_window_ns = 400;
  u_scoreboard.line_tolerance = 0;
  u_scoreboard.preemption_enabled = 0;
  u_monitor.add_frag_size = 0;
  u_monitor.preemption = 0;
  u_express.requests.delete();
  u_express.first_edges.delete();
  u_express.word_edges.delete();
  u_express.words_taken = 0;
  u_ppi.skew = 0;
  u_ppi.lead = 1;
  u_ppi.tail = 1;
  u_ppi.filler = 0;
  u_ppi.blanking = 16;
  u_config.commands.delete();
  u_config.clear_faults();
  u_config.gap = 250;
  hold_chance = 0;
  hold_lengths.delete();
  hold_remaining = 0;
  hold_force = 0;
  hold_rules = 0;
  hold_rule_turn = 0;
  hold_rule_packet = -1;
  hold_rules_done = 0;
  hold_first = -1;
  hold_last = -1;
endtask

initial begin
  int limit_us;
  int from;
  string list;
  sts_addr = '0;
  monitor_armed = 1'b0;
  edge_check = 0;
  last_activity = 0;
  enabled = '0;
  mac_ctrl = '0;
  config_applied = 0;
  config_dropped = 0;
  background = 0;
  frames_discarded = 0;
  foreach (vc_line[i])
    vc_line[i] = 0;
  foreach (csi_expected[i])
    csi_expected[i] = 0;

  list = test;
  from = 0;
  for (int i = 0; i <= list.len(); i++)
    if (i == list.len() || list[i] == ",") begin
      cases.push_back(list.substr(from, i - 1));
      from = i + 1;
    end
  limit_us = 0;
  foreach (cases[k])
    limit_us += case_limit_us(cases[k]);
  fork
    begin
      #(limit_us * 1000.0);
      report_error($sformatf("watchdog: %s still running after %0d us", test, limit_us));
      $display("BENCH FAIL");
      $finish;
    end
  join_none

  foreach (cases[k]) begin
    test = cases[k];
    if (k > 0)
      restart_bench();
    reset_all();
    case (test)
      "workload":  run_workload();
      "express":   run_express();
      "preempt":   run_preempt();
      "hold":      run_hold();
      "shaper":    run_shaper();
      "csi":       run_csi();
      "config":    run_config();
      "reset_mac": run_reset_mac();
      "reset_csi": run_reset_csi();
      "reset_rx":  run_reset_rx();
      "bank":      run_bank();
      "underrun":  run_underrun();
      "sweep":     run_sweep();
      "settings_frame":  run_settings_frame();
      "settings_map":    run_settings_map();
      "express_recover": run_express_recover();
      "idle_express", "idle_hold", "idle_status", "idle_config", "idle_csi", "idle_reset_mac",
      "idle_reset_csi", "idle_reset_rx", "idle_credit", "ip1", "ip2", "ip3", "ip5", "ip6":
                   run_idle_case();
      default:     fail($sformatf("no run named %s", test));
    endcase
  end
  test = list;

  $display("run %s finished at %0.0f ns, %0d clk_mac cycles", test, $realtime, edge_count);
  if (error_count > 0) begin
    $display("%0d errors", error_count);
    $display("BENCH FAIL");
  end
  else
    $display("BENCH PASS");
  $finish;
end
