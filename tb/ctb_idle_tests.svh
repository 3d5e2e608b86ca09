// =============================================================================
// ctb_idle_tests.svh : runs for the gated regions in blanking
// =============================================================================

// Loop bounds are multiplied by sweep_scale, which is 1 but a variable.
// The simulator unrolls loops with constant bounds and inlines every task in
// them, which made the bench's C++ too large to compile in reasonable time.
int sweep_scale;

// =============================================================================
// Common steps
// =============================================================================
localparam logic [63:0] PTP_BASE = 64'h0000_0123_FFFF_0000;

int lines_dropped_expected [8];
bit stream_ctrl_cleared;
logic [31:0] wait_limit;

task automatic idle_init();
  sweep_scale = 1;
  foreach (lines_dropped_expected[s])
    lines_dropped_expected[s] = 0;
  stream_ctrl_cleared = 0;
  wait_limit = 32'd16;
endtask

// After rst_mac_n every count restarts and the registers read zero
task automatic forget_after_reset();
  u_scoreboard.forget_streams();
  u_monitor.restart();
  for (int s = 0; s < 8 * sweep_scale; s++) begin
    u_scoreboard.frames_matched[s] = 0;
    u_scoreboard.lines_skipped[s] = 0;
    lines_dropped_expected[s] = 0;
    slopes[s] = '0;
    offsets[s] = '0;
    u_scoreboard.offsets[s] = '0;
  end
  u_scoreboard.express_matched = 0;
  u_scoreboard.express_underruns = 0;
  mac_ctrl = 0;
  u_monitor.preemption = 0;
  u_scoreboard.preemption_enabled = 0;
  stream_ctrl_cleared = 1;
  wait_limit = 32'd16;
  config_applied = 0;
  config_dropped = 0;
  accepted_time = '0;
  foreach (csi_expected[i])
    csi_expected[i] = 0;
  foreach (vc_line[i])
    vc_line[i] = 0;
endtask

// clk_mac edge at which the last PPI packet's first byte was driven
function automatic longint header_edge();
  return longint'((u_ppi.header_time - PTP_BASE) / 8);
endfunction

// Lane quiet, then long enough for every gate and tail to have closed
task automatic blanking(int cycles = 2000);
  wait_quiet(100);
  wait_mac(cycles);
endtask

// Returns 1 ns after a clk_csi edge on the 40 ns grid that clk_csi and
// clk_mac share, so that a packet sent now meets the same clock phases
task automatic align_csi();
  @(posedge clk_csi);
  while (int'($realtime - 8.0) % 40 != 0)
    @(posedge clk_csi);
  #1;
endtask

// First record of a stream (-1 for express) from mark on, or -1
function automatic int find_record(int mark, int stream);
  for (int i = mark; i < u_scoreboard.received.size(); i++)
    if (u_scoreboard.received[i].stream == stream)
      return i;
  return -1;
endfunction

task automatic wait_record(int mark, int stream, output int record, input int limit = 60000);
  int waited;
  waited = 0;
  record = find_record(mark, stream);
  while (record < 0 && waited < limit) begin
    @(posedge clk_mac);
    #1;
    waited++;
    record = find_record(mark, stream);
  end
  if (record < 0)
    fail($sformatf("no frame of stream %0d came out within %0d cycles", stream, limit));
endtask

// -----------------------------------------------------------------------------
// Status reads with the timing of the interface
// -----------------------------------------------------------------------------
// sts_addr changes 1 ns after edge k - 1, so it is registered at edge k.
// early is sts_rdata after edge k, still the previous read, and value is
// sts_rdata after edge k + 1.
task automatic read_timed(logic [5:0] address, output logic [31:0] value, output logic [31:0] early);
  @(posedge clk_mac);
  #1;
  sts_addr = address;
  @(posedge clk_mac);
  #1;
  early = sts_rdata;
  @(posedge clk_mac);
  #1;
  value = sts_rdata;
endtask

function automatic logic [31:0] register_value(int address);
  int stream;
  stream = address / 4;
  case (address % 4)
    0:       return stream_ctrl_cleared ? 32'd0 : stream_ctrl_value(stream, enabled[stream]);
    1:       return {22'd0, slopes[stream]};
    2:       return offsets[stream];
    default: return 32'd0;
  endcase
endfunction

// Expected content of every status address. LINE_TIME_LOW and _HIGH are
// checked against the last line start apart from this.
function automatic logic [31:0] status_value(logic [5:0] address);
  if (address < 6'h08)
    return 32'(u_scoreboard.frames_matched[address]);
  if (address < 6'h10)
    return 32'(lines_dropped_expected[address - 6'h08]);
  if (address < 6'h16)
    return 32'(csi_expected[address - 6'h10]);
  case (address)
    6'h16:   return 32'(config_applied);
    6'h17:   return 32'(config_dropped);
    6'h18:   return 32'(u_scoreboard.express_matched);
    6'h19:   return 32'(u_scoreboard.express_underruns);
    6'h1A:   return 32'(u_monitor.nonfinal_fragments);
    6'h1B:   return wait_limit;
    6'h1E:   return mac_ctrl;
    6'h1F:   return 32'd1;   // queues drained in blanking
    default: return register_value(int'(address) - 32);
  endcase
endfunction

function automatic bit line_time_ok(logic [5:0] address, logic [31:0] value);
  if (address == STS_LINE_TIME_LOW)
    return value - accepted_time[31:0] <= 32'(u_scoreboard.time_window_ns);
  return value == accepted_time[63:32] || value == accepted_time[63:32] + 1;
endfunction

function automatic void check_status_value(logic [5:0] address, logic [31:0] value, string when);
  if (address == STS_LINE_TIME_LOW || address == STS_LINE_TIME_HIGH) begin
    if (!line_time_ok(address, value))
      fail($sformatf("%s: status 0x%02h reads %08h, the last line started at %016h", when, address, value,
                     accepted_time));
  end
  else if (value !== status_value(address))
    fail($sformatf("%s: status 0x%02h reads %0d (0x%08h), expected %0d", when, address, value, value,
                   status_value(address)));
endfunction

// Every address once, gap idle cycles apart, each with the two-cycle timing
task automatic read_all_timed(int gap, string when);
  logic [31:0] value;
  logic [31:0] early;
  logic [31:0] previous;
  @(posedge clk_mac);
  #1;
  sts_addr = 6'h3F;
  wait_mac(3);
  #1;
  previous = sts_rdata;
  for (int a = 0; a < 64 * sweep_scale; a++) begin
    read_timed(6'(a), value, early);
    if (early !== previous)
      fail($sformatf("%s: sts_rdata changed to %08h one edge after address 0x%02h was registered", when,
                     early, a));
    check_status_value(6'(a), value, when);
    previous = value;
    wait_mac(gap);
  end
endtask

// A new address after every edge: sts_rdata after edge k + 1 holds the
// address registered at edge k
task automatic read_all_back_to_back(string when);
  @(posedge clk_mac);
  #1;
  sts_addr = 6'h00;
  for (int k = 0; k < 66 * sweep_scale; k++) begin
    @(posedge clk_mac);
    #1;
    if (k > 0)
      check_status_value(6'(k - 1), sts_rdata, when);
    sts_addr = 6'(k + 1);
  end
endtask

// Whole status space, for the resets that must leave it unchanged
task automatic snapshot_status(output logic [31:0] values [64]);
  logic [31:0] early;
  for (int a = 0; a < 64 * sweep_scale; a++)
    read_timed(6'(a), values[a], early);
endtask

// Holds one address and follows sts_rdata for the given cycles. The value
// may step once, from before to before + 1.
task automatic watch_step(logic [5:0] address, int cycles, logic [31:0] count_before, output longint step_edge,
                          input string what);
  logic [31:0] value;
  logic [31:0] last;
  int steps;
  step_edge = -1;
  steps = 0;
  last = count_before;
  for (int c = 0; c < cycles; c++) begin
    @(posedge clk_mac);
    #1;
    value = sts_rdata;
    if (value !== last) begin
      steps++;
      if (value !== count_before + 1 || steps > 1)
        fail($sformatf("%s: status 0x%02h went from %0d to %0d while held", what, address, last, value));
      else
        step_edge = edge_count;
      last = value;
    end
  end
endtask

// =============================================================================
// idle_express : express frames with the egress region gated
// =============================================================================
// The first preamble byte must be on the lane within 6 cycles of the first
// word's handshake. The first words come from 0 to 40 cycles after the lane
// falls idle, so the egress gate is met open, at its closing edge and
// closed, after express frames and after a stream frame whose credit is
// still recovering, and after long idle periods.
task automatic express_after_idle(inout int id, input int length, input longint planned, output int latency);
  int mark;
  int record;
  longint handshake;
  mark = u_scoreboard.received.size();
  send_express(id, length, planned - 1);
  id++;
  wait_record(mark, -1, record);
  latency = -1;
  if (record >= 0) begin
    handshake = u_express.first_edges[u_express.first_edges.size() - 1];
    latency = int'(u_scoreboard.received[record].start_edge - handshake);
    if (handshake != planned)
      fail($sformatf("express word planned for edge %0d was taken at edge %0d", planned, handshake));
  end
endtask

// End of the last frame on the lane
function automatic longint last_end();
  return u_scoreboard.received[u_scoreboard.received.size() - 1].end_edge;
endfunction

task automatic check_idle_latency(int latency, string what, inout int worst);
  if (latency > worst)
    worst = latency;
  if (latency < 0 || latency > 6)
    fail($sformatf("express frame %s starts %0d cycles after its first word", what, latency));
endtask

task automatic run_idle_express();
  int id;
  int latency;
  int worst;
  int count;
  int mark;
  int record;
  int idle [$];

  idle_init();
  configure(8'h01, 136, 32'h1);
  id = 0;
  worst = 0;
  count = 0;

  // First word k cycles after the 12-byte gap that follows an express frame
  express_after_idle(id, 64, edge_count + 20, latency);
  for (int k = 0; k <= 40 * sweep_scale; k++) begin
    wait_mac(2);
    express_after_idle(id, 60 + k % 8, last_end() + IPG_BYTES + k, latency);
    count++;
    check_idle_latency(latency, $sformatf("offered %0d cycles after the gap", k), worst);
  end

  // The same after a stream frame whose credit recovers for about 1,700
  // cycles, so the egress gate closes while the credit is below zero
  for (int k = 0; k <= 40 * sweep_scale; k += 2) begin
    wait_mac(2000);
    mark = u_scoreboard.received.size();
    send_line(library_line(GROUP_FORMAT, 0, k % 4));
    wait_record(mark, 0, record);
    wait_mac(2);
    express_after_idle(id, 64, last_end() + IPG_BYTES + k, latency);
    count++;
    check_idle_latency(latency, $sformatf("offered %0d cycles after the gap behind a stream frame", k), worst);
  end

  // Long idle periods
  idle = '{200, 1000, 5000};
  foreach (idle[i]) begin
    wait_quiet(50);
    express_after_idle(id, 1514, edge_count + idle[i], latency);
    count++;
    check_idle_latency(latency, $sformatf("offered offset %0d idle cycles", idle[i]), worst);
  end

  $display("idle_express: worst latency %0d cycles over %0d frames offered to a gated egress region", worst, count);
  finish_run();
  check_express_counters();
endtask

// =============================================================================
// idle_hold : pcs_tx_hold at the wake-up of the egress region
// =============================================================================
// The egress region wakes for an express frame or a stream frame after the
// lane has been idle. Holds of 1, 2 and 3 cycles are sampled from the edge of
// the handshake (or from 4 edges before a stream frame's unheld start) to
// the first preamble byte. The lane monitor fails any byte that changes under
// a hold, the scoreboard any lost, repeated or wrong byte and a bad FCS. A
// hold can only delay the start, by at most its own length.
task automatic run_idle_hold();
  int id;
  int mark;
  int record;
  int reference;
  int start;
  longint handshake;
  longint planned;
  longint sent;
  int line;
  int cases;

  idle_init();
  configure(8'h09, 1000, 32'h1);
  id = 0;
  cases = 0;

  // Express frame: unheld reference, then the holds
  blanking(300);
  mark = u_scoreboard.received.size();
  send_express(id, 64, edge_count + 2);
  id++;
  wait_record(mark, -1, record);
  reference = int'(u_scoreboard.received[record].start_edge - u_express.first_edges[id - 1]);
  for (int length = 1; length <= 3 * sweep_scale; length++)
    for (int offset = 0; offset <= reference; offset++) begin
      blanking(300);
      @(posedge clk_mac);
      #1;
          mark = u_scoreboard.received.size();
      planned = edge_count + 3;
      hold_first = planned + offset;
      hold_last = planned + offset + length - 1;
      send_express(id, 64 + offset + 2 * length, planned - 1);
      id++;
      wait_record(mark, -1, record);
      hold_first = -1;
      hold_last = -1;
      handshake = u_express.first_edges[id - 1];
      if (handshake != planned)
        fail($sformatf("hold case: the first express word was taken at edge %0d, planned %0d", handshake, planned));
      else if (record >= 0) begin
        start = int'(u_scoreboard.received[record].start_edge - handshake);
        cases++;
        if (start < reference || start > reference + length)
          fail($sformatf("express frame with a %0d-cycle hold sampled %0d edges after its handshake starts %0d cycles after it, %0d without the hold",
                         length, offset, start, reference));
      end
    end

  // Stream frame after blanking: the line is sent on the same clock phases
  // every time, so its frame starts at the same edge unless held
  line = library_line(GROUP_SHORT, 3, 4);
  blanking(300);
  mark = u_scoreboard.received.size();
  align_csi();
  sent = edge_count;
  send_line(line);
  wait_record(mark, 3, record);
  reference = int'(u_scoreboard.received[record].start_edge - sent);
  for (int length = 1; length <= 3 * sweep_scale; length++)
    for (int offset = -4; offset <= 1 * sweep_scale; offset++) begin
      blanking(300);
      mark = u_scoreboard.received.size();
      align_csi();
      sent = edge_count;
      hold_first = sent + reference + offset;
      hold_last = hold_first + length - 1;
      send_line(line);
      wait_record(mark, 3, record);
      hold_first = -1;
      hold_last = -1;
      if (record >= 0) begin
        start = int'(u_scoreboard.received[record].start_edge - sent);
        cases++;
        if (start < reference || start > reference + length)
          fail($sformatf("stream frame with a %0d-cycle hold sampled %0d edges from its unheld start starts %0d cycles after its line, %0d without the hold",
                         length, offset, start, reference));
      end
    end

  $display("idle_hold: %0d frames held at the wake-up of the egress region", cases);
  finish_run();
  check_express_counters();
  check_line_accounting();
endtask

// =============================================================================
// idle_status : every counter read in blanking
// =============================================================================
// Events for every counter, then reads in blanking with the two-cycle timing
// of the interface, with the status gate closed before every read, and with
// a new address at every edge. Then a single event of each CSI-side counter
// with the gates closed around it, watched on a held address and read again
// once the gates have closed.
task automatic status_events(inout int id);
  int skipped;
  int pending;
  logic [31:0] value;

  // FRAMES_SENT, and the CSI-side counters
  for (int s = 0; s < 8 * sweep_scale; s++)
    if (enabled[s])
      send_line(library_line(GROUP_SHORT, s, 3));
  send_line(library_line(GROUP_SHORT, 0, 4), 32'h0000_0400);
  send_line(library_line(GROUP_SHORT, 3, 4), 32'h0000_0081);
  send_line(library_line(GROUP_SHORT, 1, 4), 0, 1);
  send_line(library_line(GROUP_EDGE, 0, 1));
  send_line(library_line(GROUP_SHORT, 0, 5), 0, 0, 0, 1, 0, 2'd3, 1);
  wait_quiet(100);

  // LINES_DROPPED: the lane is held, four frames fill stream 0's region and
  // the lines behind wait until seven lines are held
  skipped = u_scoreboard.lines_skipped[0];
  hold_force = 1;
  for (int k = 0; k < 12 * sweep_scale; k++)
    send_line(library_line(GROUP_FILL, 0, k));
  wait_mac(300);
  hold_force = 0;
  wait_quiet(200);
  pending = u_scoreboard.pending_lines(0);
  lines_dropped_expected[0] += u_scoreboard.lines_skipped[0] - skipped + pending;
  if (u_scoreboard.lines_skipped[0] - skipped + pending == 0)
    fail("no line of stream 0 was dropped while its region was full");

  // LINE_BUFFER_FULL as in the csi run: stream 3 sends slowly, so two large
  // lines wait in the line buffer, below the level at which the packetizer
  // drops, and the next two find no room
  slopes[3] = 10'd256;
  write_streams(8'h08);
  wait_config();
  for (int k = 0; k < 6 * sweep_scale; k++)
    send_line(library_line(GROUP_LARGE, 3, k));
  wait_quiet(400, 400000);
  csi_expected[4] += 2;
  slopes[3] = 10'd800;
  write_streams(8'h08);
  wait_config();

  // Express frames, an underrun and a preemption
  send_express(id, 100);
  id++;
  send_express(id, 400, 0, 20, 300, 1);
  id++;
  wait_quiet(100);
  preempt_case(library_line(GROUP_WORKLOAD, 1, 0), 500, 1, 0, 80, id);

  // Configuration frames applied and dropped
  u_config.add_register(REG_PRES_OFFSET + 8'd4, offsets[1]);
  send_config();
  config_applied++;
  u_config.add_register(REG_PRES_OFFSET + 8'd4, 32'hDEAD_0001);
  u_config.bad_fcs = 1;
  send_config();
  config_dropped++;
  wait_config();
endtask

// One CSI-side event alone: the address is held across it, and the count
// read again after the gates have closed
task automatic single_csi_event(int counter, inout int id);
  logic [31:0] count_before;
  logic [31:0] value;
  logic [31:0] early;
  longint step_edge;
  string name;

  name = $sformatf("single event of CSI counter 0x%02h", 6'h10 + 6'(counter));
  blanking(1000);
  read_timed(6'h10 + 6'(counter), count_before, early);
  if (count_before !== 32'(csi_expected[counter]))
    fail($sformatf("%s: reads %0d before the event, expected %0d", name, count_before, csi_expected[counter]));
  fork
    watch_step(6'h10 + 6'(counter), 3000, count_before, step_edge, name);
    begin
      case (counter)
        0: send_line(library_line(GROUP_SHORT, 3, 6), 32'h0001_0000);
        1: send_line(library_line(GROUP_SHORT, 3, 6), 32'h0030_0000);
        2: send_line(library_line(GROUP_SHORT, 3, 6), 0, 1);
        3: send_line(library_line(GROUP_EDGE, 3, 1));
        default: send_line(library_line(GROUP_SHORT, 3, 6), 0, 0, 0, 1, 0, 2'd2, 1);
      endcase
    end
  join
  if (step_edge < 0)
    fail($sformatf("%s: the held address never showed the count", name));

  // Fresh read with the gates closed
  blanking(500);
  read_timed(STS_CONFIG_APPLIED, value, early);
  read_timed(6'h10 + 6'(counter), value, early);
  if (value !== 32'(csi_expected[counter]))
    fail($sformatf("%s: reads %0d in blanking, expected %0d", name, value, csi_expected[counter]));
endtask

task automatic run_idle_status();
  int id;
  int counters [$];

  idle_init();
  configure(8'h0B, 800, 32'h1);
  id = 0;
  status_events(id);

  blanking(3000);
  read_all_timed(40, "read in blanking, gates closed");
  read_all_timed(0, "read in blanking, reads back to back");
  read_all_timed(1, "read in blanking, one cycle apart");
  read_all_timed(2, "read in blanking, two cycles apart");
  blanking(1000);
  read_all_back_to_back("new address at every edge in blanking");

  counters = '{0, 1, 2, 3, 5};
  foreach (counters[i])
    single_csi_event(counters[i], id);

  blanking(1000);
  read_all_timed(20, "read in blanking after the single events");
  finish_run();
  check_line_accounting();
endtask

// =============================================================================
// idle_config : configuration frames while clk_rx logic is gated
// =============================================================================
// After long idle periods frames are applied exactly, with 7, 1 and no
// preamble bytes ahead of the delimiter, so that a first byte lost to a late
// gate shows as a dropped or ignored frame.
task automatic config_after_idle(int idle_rx, int preamble, int index);
  logic [31:0] applied;
  logic [31:0] dropped;
  logic [31:0] value;
  logic [31:0] early;
  string name;

  name = $sformatf("frame %0d offset %0d idle clk_rx cycles with %0d preamble bytes", index, idle_rx, preamble);
  repeat (idle_rx)
    @(posedge clk_rx);
  offsets[0] = 32'h5A00_0000 + 32'(index);
  slopes[3] = 10'(300 + index);
  u_config.preamble = preamble;
  u_config.add_register(REG_PRES_OFFSET, offsets[0]);
  u_config.add_register(REG_IDLE_SLOPE + 8'd12, {22'd0, slopes[3]});
  send_config();
  config_applied++;
  u_scoreboard.offsets[0] = offsets[0];
  wait_mac(40);
  read_timed(STS_REGISTERS + 6'd2, value, early);
  if (value !== offsets[0])
    fail($sformatf("%s: PRES_OFFSET[0] reads %08h, expected %08h", name, value, offsets[0]));
  read_timed(STS_REGISTERS + 6'd13, value, early);
  if (value !== {22'd0, slopes[3]})
    fail($sformatf("%s: IDLE_SLOPE[3] reads %0d, expected %0d", name, value, slopes[3]));
  settle();
  read_timed(STS_CONFIG_APPLIED, applied, early);
  read_timed(STS_CONFIG_DROPPED, dropped, early);
  if (applied !== 32'(config_applied) || dropped !== 32'(config_dropped))
    fail($sformatf("%s: CONFIG_APPLIED %0d and CONFIG_DROPPED %0d, expected %0d and %0d", name, applied,
                   dropped, config_applied, config_dropped));
endtask

task automatic run_idle_config();
  int index;
  int frames;
  int preambles [$];
  int idle [$];

  idle_init();
  configure(8'h09, 800, 32'h0);
  index = 0;
  preambles = '{7, 1, 0};
  idle = '{2000, 250, 251, 252, 253, 600, 8000};
  foreach (preambles[p])
    foreach (idle[i]) begin
      config_after_idle(idle[i], preambles[p], index);
      index++;
    end

  // A full frame of eight template writes after blanking. The next line of
  // stream 3 must use the new template only.
  blanking(3000);
  for (int w = 0; w < 8 * sweep_scale; w++)
    u_config.add(KIND_TEMPLATE, 8'(24 + w), u_scoreboard.templates[64 + 24 + w]);
  send_config();
  config_applied++;
  wait_config();
  blanking(1000);
  frames = u_scoreboard.frames_matched[3];
  send_line(library_line(GROUP_SHORT, 3, 5), 0, 0, 0, 0, 1);
  wait_quiet(100);
  if (u_scoreboard.frames_matched[3] - frames != 1)
    fail("the line after the template write did not come out");

  finish_run();
  check_line_accounting();
  expect_status(STS_CONFIG_DROPPED, 32'(config_dropped), "CONFIG_DROPPED");
endtask

// =============================================================================
// idle_csi : the first PPI packet after a long blanking
// =============================================================================
// The write side of the line buffer and the unpacker are gated in blanking.
// The first packet after it, with every burst shape, must give a whole line.
// Two lines that need the room of the lines read before the blanking must
// both be accepted.
task automatic run_idle_csi();
  logic [31:0] value;
  int frames;
  int n;

  idle_init();
  configure(8'h59, 1000, 32'h0);

  // Long packet first, every lead and skew
  n = 0;
  for (int lead = 0; lead < 4 * sweep_scale; lead++)
    for (int skew = -3; skew <= 3 * sweep_scale; skew += 2) begin
      blanking(n % 2 == 0 ? 1500 : 300);
      u_ppi.lead = lead;
      u_ppi.skew = skew;
      send_line(library_line(GROUP_SHORT, n % 2 == 0 ? 0 : 3, n % 8));
      n++;
    end
  u_ppi.skew = 0;

  // Frame start first, then a line at the shortest spacing
  for (int lead = 0; lead < 2 * sweep_scale; lead++) begin
    blanking(1500);
    u_ppi.lead = lead;
    send_short(2'd2, DT_FRAME_START);
    send_line(library_line(GROUP_FORMAT, 4, lead));
  end
  u_ppi.lead = 0;

  // Spacings from 16 clk_csi cycles up, so the write gate is met at every
  // point of closing
  for (int gap = 16; gap < 80 * sweep_scale; gap += 3) begin
    u_ppi.blanking = gap;
    send_line(library_line(GROUP_SHORT, 6, gap % 8));
  end
  u_ppi.blanking = 16;
  send_line(library_line(GROUP_SHORT, 6, 1));
  wait_quiet(100);

  // Room seen after blanking. Two large lines wait while the lane is held,
  // then leave. After the blanking two more need the room that they freed.
  hold_force = 1;
  send_line(library_line(GROUP_LARGE, 3, 0));
  send_line(library_line(GROUP_LARGE, 3, 1));
  wait_mac(300);
  hold_force = 0;
  blanking(3000);
  frames = u_scoreboard.frames_matched[3];
  u_ppi.lead = 0;
  send_line(library_line(GROUP_LARGE, 3, 2));
  send_line(library_line(GROUP_LARGE, 3, 3));
  wait_quiet(200);
  if (u_scoreboard.frames_matched[3] - frames != 2)
    fail($sformatf("after blanking %0d of 2 large lines came out", u_scoreboard.frames_matched[3] - frames));
  settle();
  expect_status(STS_LINE_BUFFER_FULL, 32'd0, "LINE_BUFFER_FULL");
  u_ppi.lead = 1;

  if (u_scoreboard.pending_total() > 0)
    fail($sformatf("%0d lines sent after blanking never came out", u_scoreboard.pending_total()));
  finish_run();
  check_line_accounting();
  check_csi_counters();
endtask

// =============================================================================
// idle_reset_mac, idle_reset_csi, idle_reset_rx : one domain's reset with the
// gates closed, and an access in the first cycle after it
// =============================================================================
// rst_mac_n: an express word is offered all through the reset and must be
// taken at the first edge at which exp_tready is high, one edge after the
// synchronized release, and sent whole within 6 cycles. A configuration
// frame whose cfg_rx_dv rises in the first clk_rx cycle after the
// receiver's release is applied.
task automatic run_idle_reset_mac();
  int id;
  int mark;
  int record;
  bit config_done;
  longint rise;
  logic [31:0] value;
  logic [31:0] early;

  idle_init();
  configure(8'h09, 800, 32'h1);
  id = 0;
  send_line(library_line(GROUP_SHORT, 0, 5));
  send_express(id, 90);
  id++;
  blanking(3000);

  @(posedge clk_mac);
  #3.2;
  frames_discarded = 1;
  monitor_armed = 1'b0;
  rst_mac_n = 1'b0;
  wait_mac(3);
  if (exp_tready !== 1'b0 || pcs_tx_en !== 1'b0)
    fail("exp_tready or pcs_tx_en high three edges after rst_mac_n fell");
  forget_after_reset();
  mark = u_scoreboard.received.size();
  send_express(id, 77);
  id++;
  wait_mac(6);

  // Release half a nanosecond after a clk_rx edge, as in reset_rx, so that
  // the frame below raises cfg_rx_dv in the first cycle after rx_rst_n ends
  @(posedge clk_rx);
  #0.5;
  rst_mac_n = 1'b1;
  rise = edge_count;
  slopes[3] = 10'h155;
  u_config.add_register(REG_IDLE_SLOPE + 8'd12, 32'h0000_0155);
  config_done = 0;
  fork
    begin
      send_config();
      config_applied++;
      config_done = 1;
    end
  join_none
  monitor_armed = 1'b1;

  // Release at the second or third edge after the port rises, ready at the
  // next
  @(posedge clk_mac);
  @(posedge clk_mac);
  #1;
  if (exp_tready !== 1'b0)
    fail("exp_tready high after the second edge after rst_mac_n rose, before the release can have been seen");
  @(posedge clk_mac);
  @(posedge clk_mac);
  #1;
  if (exp_tready !== 1'b1 && !(exp_tready === 1'b0 && u_express.words_taken > 0))
    fail("exp_tready low after the fourth edge after rst_mac_n rose");
  wait_record(mark, -1, record);
  if (record >= 0) begin
    if (u_express.first_edges[id - 1] > rise + 5)
      fail($sformatf("the express word waiting through the reset was taken at edge %0d, the port rose after edge %0d",
                     u_express.first_edges[id - 1], rise));
    if (u_scoreboard.received[record].start_edge - u_express.first_edges[id - 1] > 6)
      fail($sformatf("express frame taken in the first cycle after rst_mac_n starts %0d cycles after its first word",
                     u_scoreboard.received[record].start_edge - u_express.first_edges[id - 1]));
  end
  wait (config_done);
  wait_config();
  read_timed(STS_REGISTERS + 6'd13, value, early);
  if (value !== 32'h155)
    fail($sformatf("IDLE_SLOPE[3] from the frame at the receiver's release reads %0d", value));
  blanking(1000);
  read_all_timed(10, "after rst_mac_n with the gates closed");

  // Everything works again
  foreach (slopes[s])
    slopes[s] = 10'd800;
  for (int s = 0; s < 8 * sweep_scale; s++)
    offsets[s] = 32'h0100_0000 * (s + 1);
  write_streams(8'hFF);
  stream_ctrl_cleared = 0;
  write_mac_ctrl(32'h1);
  wait_config();
  wait_map();
  for (int vc = 0; vc < 4 * sweep_scale; vc++)
    send_short(2'(vc), DT_FRAME_START);
  send_line(library_line(GROUP_SHORT, 0, 6));
  send_line(library_line(GROUP_SHORT, 3, 6));
  send_express(id, 120);
  id++;
  wait_quiet(100);
  if (u_scoreboard.frames_matched[0] != 1 || u_scoreboard.frames_matched[3] != 1)
    fail("the stream frames after rst_mac_n did not come out");
  blanking(1000);
  read_all_timed(10, "traffic after rst_mac_n");
  finish_run();
  check_express_counters();
  check_line_accounting();
endtask

// rst_csi_n: every clk_mac value stays, STATUS falls and is back within 20
// clk_mac cycles of the release plus its synchronizer, copy and read
// register (25 edges after the port rises), and a line that starts in the first cycle
// after STATUS is seen high is sent whole. A burst in the first cycle after
// the unpacker's release may meet the map not yet reloaded, and must then be
// ignored without being counted.
task automatic pulse_csi_reset(output longint rise);
  @(posedge clk_csi);
  #2.1;
  rst_csi_n = 1'b0;
  repeat (6)
    @(posedge clk_csi);
  @(posedge clk_csi);
  #1.3;
  rst_csi_n = 1'b1;
  rise = edge_count;
endtask

task automatic run_idle_reset_csi();
  logic [31:0] first_values [64];
  logic [31:0] second_values [64];
  logic [31:0] value;
  logic [31:0] early;
  longint rise;
  longint valid_edge;
  bit seen_low;
  int frames;
  int skipped;

  idle_init();
  configure(8'h09, 800, 32'h0);
  send_line(library_line(GROUP_SHORT, 0, 5), 32'h0000_0010);
  send_line(library_line(GROUP_SHORT, 3, 5), 0, 0, 0, 1, 0, 2'd3, 1);
  send_line(library_line(GROUP_SHORT, 3, 6));
  blanking(3000);
  snapshot_status(first_values);

  // Burst driven from the first cycle after the unpacker's release, which
  // comes at the second clk_csi edge after the port rises
  frames = u_scoreboard.frames_matched[0];
  skipped = u_scoreboard.lines_skipped[0];
  u_ppi.lead = 0;
  fork
    pulse_csi_reset(rise);
    begin
      repeat (8)
        @(posedge clk_csi);
      #2;
      send_line(library_line(GROUP_SHORT, 0, 6));
    end
  join
  blanking(1000);
  send_line(library_line(GROUP_SHORT, 0, 7));
  wait_quiet(200);
  if (u_scoreboard.frames_matched[0] - frames == 1 && u_scoreboard.lines_skipped[0] - skipped == 1) begin
    u_scoreboard.lines_skipped[0] = skipped;
    $display("idle_reset_csi: the burst in the first cycle after the release was ignored");
  end
  else if (u_scoreboard.frames_matched[0] - frames == 2)
    $display("idle_reset_csi: the burst in the first cycle after the release was taken");
  else
    fail($sformatf("of the burst at the release and a later line, %0d frames came out and %0d lines were skipped",
                   u_scoreboard.frames_matched[0] - frames, u_scoreboard.lines_skipped[0] - skipped));

  // STATUS held on the port through a second reset, then a line at the first
  // clk_csi edge after STATUS is high again
  blanking(2000);
  read_timed(STS_STATUS, value, early);
  frames = u_scoreboard.frames_matched[3];
  seen_low = 0;
  valid_edge = -1;
  fork
    pulse_csi_reset(rise);
    for (int c = 0; c < 400 && valid_edge < 0; c++) begin
      @(posedge clk_mac);
      #1;
      if (sts_rdata[0] === 1'b0)
        seen_low = 1;
      else if (seen_low && rst_csi_n === 1'b1)
        valid_edge = edge_count;
    end
  join
  if (!seen_low)
    fail("STATUS never fell through rst_csi_n");
  else if (valid_edge < 0 || valid_edge > rise + 25)
    fail($sformatf("STATUS back at edge %0d, rst_csi_n rose after edge %0d", valid_edge, rise));
  send_line(library_line(GROUP_SHORT, 3, 7));
  u_ppi.lead = 1;
  wait_quiet(200);
  if (u_scoreboard.frames_matched[3] - frames != 1)
    fail("the line started as STATUS showed the map valid again did not come out");

  // Everything else on clk_mac kept
  blanking(1000);
  snapshot_status(second_values);
  for (int a = 0; a < 64 * sweep_scale; a++)
    if (second_values[a] !== first_values[a] && a != 6'h1C && a != 6'h1D && a != 6'h00 && a != 6'h03)
      fail($sformatf("status 0x%02h went from %0d to %0d through rst_csi_n", a, first_values[a], second_values[a]));
  check_csi_counters();
  for (int k = 0; k < 3 * sweep_scale; k++) begin
    send_line(library_line(GROUP_SHORT, 0, k));
    send_line(library_line(GROUP_SHORT, 3, k));
  end
  wait_quiet(200);
  finish_run();
  check_line_accounting();
endtask

// rst_rx_n: registers and counters stay, a frame whose cfg_rx_dv rises in
// the first cycle after the receiver's release is applied, and a frame that
// committed just before the reset is applied whatever the point of the reset
task automatic run_idle_reset_rx();
  logic [31:0] first_values [64];
  logic [31:0] second_values [64];
  logic [31:0] value;
  logic [31:0] early;

  idle_init();
  configure(8'h09, 800, 32'h0);
  send_line(library_line(GROUP_SHORT, 0, 5));
  blanking(3000);
  snapshot_status(first_values);

  rst_rx_n = 1'b0;
  repeat (6)
    @(posedge clk_rx);
  #0.5;
  rst_rx_n = 1'b1;
  slopes[3] = 10'h155;
  u_config.add_register(REG_IDLE_SLOPE + 8'd12, 32'h0000_0155);
  send_config();
  config_applied++;
  wait_config();
  read_timed(STS_REGISTERS + 6'd13, value, early);
  if (value !== 32'h155)
    fail($sformatf("IDLE_SLOPE[3] from the frame at the release reads %0d", value));

  // Reset 6 to 16 clk_rx cycles after the last byte of a frame, when it has
  // committed and its transfer to clk_mac may still be open
  for (int delay = 6; delay <= 16 * sweep_scale; delay++) begin
    blanking(1500);
    offsets[0] = 32'h6B00_0000 + 32'(delay);
    u_scoreboard.offsets[0] = offsets[0];
    u_config.add_register(REG_PRES_OFFSET, offsets[0]);
    fork
      begin
        send_config();
        config_applied++;
      end
      begin
        @(posedge cfg_rx_dv);
        @(negedge cfg_rx_dv);
        repeat (delay)
          @(posedge clk_rx);
        #1;
        rst_rx_n = 1'b0;
        repeat (5)
          @(posedge clk_rx);
        #0.5;
        rst_rx_n = 1'b1;
      end
    join
    wait_mac(60);
    read_timed(STS_REGISTERS + 6'd2, value, early);
    if (value !== offsets[0])
      fail($sformatf("frame committed %0d clk_rx cycles before rst_rx_n: PRES_OFFSET[0] reads %08h, expected %08h",
                     delay, value, offsets[0]));
  end

  blanking(1000);
  snapshot_status(second_values);
  first_values[6'h16] = 32'(config_applied);
  first_values[6'h22] = offsets[0];
  first_values[6'h2D] = 32'h155;
  for (int a = 0; a < 64 * sweep_scale; a++)
    if (second_values[a] !== first_values[a] && a != 6'h1C && a != 6'h1D)
      fail($sformatf("status 0x%02h reads %0d after rst_rx_n, expected %0d", a, second_values[a], first_values[a]));
  send_line(library_line(GROUP_SHORT, 0, 6));
  wait_quiet(100);
  finish_run();
  check_line_accounting();
endtask

// =============================================================================
// idle_credit : frame starts after idle gaps against a credit model
// =============================================================================
// A cycle-by-cycle model of the credit table of the interface, in lane
// time. Frame A of a stream is sent after a long idle period, so its credit
// is zero when it becomes queued. Frame B of the same stream is queued while
// A's credit is still below zero, from during A to many cycles after the
// egress clock has stopped, at every phase of the credit gate's recovery
// edges. A's bytes count at the edges where the lane shows them, and B
// becomes eligible at the first edge at which the credit is zero or more.
//
// The pick and lane timing fix every other cycle, so each case is checked
// to the cycle. A frame queued after edge j with the egress clock stopped is
// picked at j + 2, taken at j + 3 and started at j + 4, so its first byte is
// on the lane after edge j + 5 and its credit has gained four slopes by then.
// B, queued with the egress clock running, is picked at the edge that brings
// its credit to zero or more and is on the lane three edges later. An IDLE_SLOPE
// value that the status port shows after edge w + 1 was written at edge w
// and counts from edge w + 1.
localparam int CREDIT_QUEUED_EDGES = 4;
localparam int CREDIT_SLOPE_DELAY  = 1;
localparam int CREDIT_PICK_TO_LANE = 3;

typedef struct {
  string  name;
  int     slope_a;
  int     slope_b;
  longint start_a;
  longint end_a;
  longint write_edge;
  longint start_b;
} credit_case_t;

credit_case_t credit_cases[$];

function automatic longint ceil_div(longint value, longint divisor);
  return (value + divisor - 1) / divisor;
endfunction

// Edge at which the credit first reaches zero, from the end of A
function automatic longint credit_eligible(credit_case_t c, int queued, int delay);
  longint credit;
  longint change;
  credit = 64'(c.slope_a) * queued + (c.end_a - c.start_a + 1) * (c.slope_a - 1024);
  change = c.write_edge < 0 ? 64'h7FFF_FFFF : c.write_edge + delay;
  if (change <= c.end_a + 1)
    return c.slope_b == 0 ? -1 : c.end_a + ceil_div(-credit, c.slope_b);
  if (c.slope_a > 0 && c.end_a + ceil_div(-credit, c.slope_a) < change)
    return c.end_a + ceil_div(-credit, c.slope_a);
  credit += 64'(c.slope_a) * (change - 1 - c.end_a);
  return c.slope_b == 0 ? -1 : change - 1 + ceil_div(-credit, c.slope_b);
endfunction

// Every case against the model, to the cycle
function automatic void check_credit_cases(string what, int first = 0);
  longint expected;
  int wrong;
  wrong = 0;
  for (int i = first; i < credit_cases.size(); i++) begin
    expected = credit_eligible(credit_cases[i], CREDIT_QUEUED_EDGES, CREDIT_SLOPE_DELAY) + CREDIT_PICK_TO_LANE;
    if (credit_cases[i].start_b != expected) begin
      wrong++;
      fail($sformatf("%s, %s: B started at edge %0d, %0d cycles off the credit model (A on the lane %0d to %0d, slope %0d then %0d from edge %0d)",
                     what, credit_cases[i].name, credit_cases[i].start_b, credit_cases[i].start_b - expected,
                     credit_cases[i].start_a, credit_cases[i].end_a, credit_cases[i].slope_a,
                     credit_cases[i].slope_b, credit_cases[i].write_edge));
    end
  end
  $display("%s: %0d of %0d cases start at the credit model's edge", what, credit_cases.size() - first - wrong,
           credit_cases.size() - first);
endfunction

// Frame A, then line B handed to the PPI after_csi clk_csi cycles after A's
// frame has left the lane (negative: that many cycles after A's line). With
// slope_b set, IDLE_SLOPE is written to it write_rx clk_rx cycles after A's
// frame has left, and set back afterwards.
task automatic credit_case(string name, int stream, int line_a, int line_b, int after_csi,
                           int slope_b = -1, int write_rx = 0, int slope_a = -1);
  credit_case_t c;
  int mark;
  int record_a;
  int record_b;
  longint recovery;
  longint changed;
  logic [31:0] value;
  logic [31:0] early;

  c.name = name;
  c.slope_a = slopes[stream];
  c.slope_b = slope_b < 0 ? slopes[stream] : slope_b;
  c.write_edge = -1;
  if (slope_b >= 0) begin
    @(posedge clk_mac);
    #1;
    sts_addr = STS_REGISTERS + 6'(4 * stream + 1);
  end

  mark = u_scoreboard.received.size();
  align_csi();
  send_line(line_a);
  if (after_csi < 0) begin
    repeat (-after_csi)
      @(posedge clk_csi);
    send_line(line_b);
  end
  wait_record(mark, stream, record_a);
  if (record_a < 0)
    return;

  fork
    if (after_csi >= 0) begin
      repeat (after_csi)
        @(posedge clk_csi);
      send_line(line_b);
    end
    if (slope_b >= 0) begin
      repeat (write_rx)
        @(posedge clk_rx);
      slopes[stream] = 10'(slope_b);
      u_config.add_register(REG_IDLE_SLOPE + 8'(4 * stream), {22'd0, slopes[stream]});
      send_config();
      config_applied++;
    end
    if (slope_b >= 0) begin
      // The register changed at the edge before the one that shows it
      changed = -1;
      for (int n = 0; n < 20000 && changed < 0; n++) begin
        @(posedge clk_mac);
        #1;
        if (sts_rdata === {22'd0, 10'(slope_b)})
          changed = edge_count - 1;
      end
      c.write_edge = changed;
      if (changed < 0)
        fail($sformatf("%s: IDLE_SLOPE never showed the new value", name));
    end
  join

  mark = record_a + 1;
  wait_record(mark, stream, record_b);
  if (record_b < 0)
    return;
  c.start_a = u_scoreboard.received[record_a].start_edge;
  c.end_a = u_scoreboard.received[record_a].end_edge;
  c.start_b = u_scoreboard.received[record_b].start_edge;
  if (c.end_a - c.start_a + 1 != u_scoreboard.received[record_a].wire_bytes)
    fail($sformatf("%s: frame A took %0d cycles for %0d bytes", name, c.end_a - c.start_a + 1,
                   u_scoreboard.received[record_a].wire_bytes));
  credit_cases.push_back(c);

  // Credit back to zero before the next case, slope as before
  recovery = u_scoreboard.received[record_b].wire_bytes * 1024 / (c.slope_b > 0 ? c.slope_b : 1) + 500;
  wait_mac(int'(recovery));
  if (slope_b >= 0) begin
    slopes[stream] = 10'(c.slope_a);
    u_config.add_register(REG_IDLE_SLOPE + 8'(4 * stream), {22'd0, slopes[stream]});
    send_config();
    config_applied++;
    wait_config();
  end
  wait_quiet(50);
  wait_mac(200);
endtask

// Line handed over after the credit has recovered, against the same line
// after a long idle period: both start the same number of cycles after the
// line, sent on the same clock phases
task automatic credit_recovered_case(int stream, int line_a, int line_b, int reference);
  int mark;
  int record;
  longint sent;
  mark = u_scoreboard.received.size();
  send_line(line_a);
  wait_record(mark, stream, record);
  wait_mac(5000);
  mark = u_scoreboard.received.size();
  align_csi();
  sent = edge_count;
  send_line(line_b);
  wait_record(mark, stream, record);
  if (record >= 0 && u_scoreboard.received[record].start_edge - sent != reference)
    fail($sformatf("line after the credit had recovered started %0d cycles after it was sent, %0d after a long idle period",
                   u_scoreboard.received[record].start_edge - sent, reference));
  wait_mac(3000);
endtask

task automatic run_idle_credit();
  int line_a;
  int line_b;
  int mark;
  int record;
  int reference;
  int first;
  int long_gaps [$];
  longint sent;

  idle_init();
  configure(8'h09, 136, 32'h0);

  // Stream 0 at 136: A of 254 bytes on the wire recovers in about 1,660
  // cycles. B is queued during A, at every phase of the recovery edges, and
  // up to about 1,300 cycles after A.
  line_a = library_line(GROUP_FORMAT, 0, 0);
  line_b = library_line(GROUP_FORMAT, 0, 1);
  credit_case("B queued during A", 0, line_a, line_b, -20);
  credit_case("B queued during A", 0, line_a, line_b, -60);
  for (int offset = 0; offset < 26 * sweep_scale; offset++)
    credit_case($sformatf("B sent %0d clk_csi cycles after A", offset), 0, line_a, line_b, offset);
  long_gaps = '{100, 333, 600, 900};
  foreach (long_gaps[i])
    credit_case($sformatf("B sent %0d clk_csi cycles after A", long_gaps[i]), 0, line_a, line_b, long_gaps[i]);

  // Stream 3 at 512 with a longer A, and at 40 with a short one, so the
  // model is held across slopes and lengths
  slopes[3] = 10'd512;
  write_streams(8'h08);
  wait_config();
  wait_mac(3000);
  for (int offset = 0; offset < 20 * sweep_scale; offset += 3)
    credit_case("stream 3 at 512", 3, library_line(GROUP_MEDIUM, 3, 0), library_line(GROUP_SHORT, 3, 2), offset);
  slopes[3] = 10'd40;
  write_streams(8'h08);
  wait_config();
  wait_mac(3000);
  for (int offset = 0; offset < 20 * sweep_scale; offset += 4)
    credit_case("stream 3 at 40", 3, library_line(GROUP_SHORT, 3, 4), library_line(GROUP_SHORT, 3, 2), offset);
  check_credit_cases("idle_credit");

  // A frame queued after the credit is back at zero starts as after a long
  // idle period
  wait_mac(3000);
  mark = u_scoreboard.received.size();
  align_csi();
  sent = edge_count;
  send_line(line_b);
  wait_record(mark, 0, record);
  reference = int'(u_scoreboard.received[record].start_edge - sent);
  $display("idle_credit: a line after a long idle period starts %0d cycles after it is handed to the PPI", reference);
  wait_mac(3000);
  credit_recovered_case(0, line_a, line_b, reference);

  // A positive credit left when the lane falls idle reads zero. Stream 3's
  // short frame is queued behind a long frame of stream 0, so its credit is
  // positive when it has been sent. Then C and D of stream 3 go as a pair,
  // D waiting for C's credit, as in a pair sent with no credit left over.
  slopes[0] = 10'd1000;
  slopes[3] = 10'd300;
  write_streams(8'h09);
  wait_config();
  wait_mac(3000);
  first = credit_cases.size();
  credit_case("C and D of stream 3", 3, library_line(GROUP_FORMAT, 3, 0), library_line(GROUP_FORMAT, 3, 1), -10);
  mark = u_scoreboard.received.size();
  send_line(library_line(GROUP_WORKLOAD, 0, 0));
  send_line(library_line(GROUP_SHORT, 3, 4));
  wait_record(mark, 3, record);
  wait_quiet(20);
  wait_mac(40);
  credit_case("C and D after a positive credit", 3, library_line(GROUP_FORMAT, 3, 2),
              library_line(GROUP_FORMAT, 3, 3), -10);
  check_credit_cases("positive credit at a stop", first);

  finish_run();
  check_line_accounting();
endtask

// =============================================================================
// ip1 : IDLE_SLOPE written while a credit recovers with the credit gate shut
// =============================================================================
// The product of IDLE_SLOPE and the gap count is registered one edge ahead,
// which is exact only because IDLE_SLOPE changes at edges that clear the gap.
// The slope is written at every phase of the recovery edges, up and down, and
// B's start must fit the credit model with the new slope from the write on.
task automatic run_ip1();
  int line_a;
  int line_b;

  idle_init();
  configure(8'h01, 100, 32'h0);

  // A of 854 bytes on the wire leaves a credit of about -789,000. The slope
  // is written about 340 cycles after A and B is queued about 900 cycles
  // after A, both while the credit is still below zero. Writes 16 clk_rx
  // cycles apart land on every phase of the recovery edges. The slope goes
  // down after a shorter A, so that the recovery stays short.
  line_a = library_line(GROUP_MEDIUM, 0, 0);
  line_b = library_line(GROUP_FORMAT, 0, 1);
  credit_case("no write", 0, line_a, line_b, 600);
  credit_case("no write", 0, line_a, line_b, 613);
  for (int phase = 0; phase < 16 * sweep_scale; phase++)
    credit_case($sformatf("slope 100 to 400, written %0d clk_rx cycles after A", 300 + phase), 0, line_a, line_b,
                600, 400, 300 + phase);
  for (int phase = 0; phase < 15 * sweep_scale; phase += 5)
    credit_case($sformatf("slope 100 to 60, written %0d clk_rx cycles after A", 300 + phase), 0,
                library_line(GROUP_FORMAT, 0, 0), line_b, 600, 60, 300 + phase);
  check_credit_cases("ip1");

  finish_run();
  check_line_accounting();
endtask

// =============================================================================
// ip3 : one CONFIG_DROPPED event with the gates closing straight after
// =============================================================================
// A dropped frame after blanking is the only event, so rx_active falls soon
// after the count changes. With the address held, sts_rdata must step once,
// by the fourth clk_mac edge after the count's clk_rx edge, which is four
// clk_rx edges after cfg_rx_dv falls at the port. A read whose address
// changes 1 to 14 edges after cfg_rx_dv falls returns the old or the new
// count, the new one from that bound on, and a read after blanking the new
// one. The same for a single CSI-side event.
task automatic run_ip3();
  logic [31:0] value;
  logic [31:0] early;
  longint step_edge;
  realtime fall;
  realtime bound;
  int id;

  idle_init();
  configure(8'h09, 800, 32'h0);
  id = 0;

  for (int delay = 0; delay <= 14 * sweep_scale; delay++) begin
    blanking(1500);
    @(posedge clk_mac);
    #1;
    sts_addr = delay == 0 ? STS_CONFIG_DROPPED : STS_CONFIG_APPLIED;
    wait_mac(3);
    u_config.add_register(REG_PRES_OFFSET + 8'd4, 32'hDEAD_0000 + 32'(delay));
    u_config.bad_fcs = 1;
    fork
      begin
        send_config();
        config_dropped++;
      end
      begin
        @(negedge cfg_rx_dv);
        fall = $realtime;
        bound = fall + 4 * 7.999 + 4 * 8.0 + 1.0;
        if (delay == 0) begin
          value = sts_rdata;
          while ($realtime < bound) begin
            @(posedge clk_mac);
            #1;
            if (sts_rdata !== value && sts_rdata !== 32'(config_dropped + 1))
              fail($sformatf("held CONFIG_DROPPED went from %0d to %0d", value, sts_rdata));
            value = sts_rdata;
          end
          if (value !== 32'(config_dropped + 1))
            fail($sformatf("held CONFIG_DROPPED reads %0d %0.1f ns after cfg_rx_dv fell, expected %0d", value,
                           $realtime - fall, config_dropped + 1));
          watch_step(STS_CONFIG_DROPPED, 200, value, step_edge, "held CONFIG_DROPPED after its step");
          if (step_edge >= 0)
            fail("held CONFIG_DROPPED stepped again");
        end
        else begin
          repeat (delay - 1)
            @(posedge clk_mac);
          read_timed(STS_CONFIG_DROPPED, value, early);
          if (value !== 32'(config_dropped) && value !== 32'(config_dropped + 1))
            fail($sformatf("CONFIG_DROPPED read at %0d edges after cfg_rx_dv fell reads %0d, expected %0d or %0d",
                           delay, value, config_dropped, config_dropped + 1));
          else if ($realtime - 1.0 >= bound && value !== 32'(config_dropped + 1))
            fail($sformatf("CONFIG_DROPPED read %0.1f ns after cfg_rx_dv fell reads %0d, expected %0d",
                           $realtime - fall, value, config_dropped + 1));
        end
      end
    join
    blanking(500);
    read_timed(STS_CONFIG_APPLIED, value, early);
    read_timed(STS_CONFIG_DROPPED, value, early);
    if (value !== 32'(config_dropped))
      fail($sformatf("CONFIG_DROPPED reads %0d in blanking after a single drop, expected %0d", value,
                     config_dropped));
  end

  // The CSI side, one ECC error alone
  single_csi_event(1, id);
  settle();
  expect_status(STS_CONFIG_APPLIED, 32'(config_applied), "CONFIG_APPLIED");
  finish_run();
  check_line_accounting();
endtask

// =============================================================================
// ip5 : express keep and last flags on a shared enable
// =============================================================================
// Every tail length, each frame alone on a gated egress region, back to
// back, with a pause before the last word, and preempting a stream frame.
task automatic run_ip5();
  int id;
  int latency;

  idle_init();
  configure(8'h01, 1000, 32'h1);
  id = 0;
  for (int length = 60; length < 68 * sweep_scale; length++) begin
    wait_quiet(20);
    express_after_idle(id, length, edge_count + 200, latency);
    if (latency < 0 || latency > 6)
      fail($sformatf("express frame of %0d bytes alone starts %0d cycles after its first word", length, latency));
  end
  for (int length = 60; length < 68 * sweep_scale; length++) begin
    send_express(id, length);
    id++;
    send_express(id, length + 37);
    id++;
  end
  wait_quiet(100);
  for (int length = 64; length < 72 * sweep_scale; length++) begin
    send_express(id, length, 0, length / 4 - 1, 6);
    id++;
    wait_quiet(60);
  end
  for (int k = 0; k < 4 * sweep_scale; k++)
    preempt_case(library_line(GROUP_WORKLOAD, 0, k), 300, 3, 200, 61 + k, id);
  finish_run();
  check_express_counters();
  check_line_accounting();
endtask

// =============================================================================
// ip6 : resets against the gate enable table
// =============================================================================
// rst_mac_n alone while the unpacker gate is closed: the unpacker clears
// without its gate, the CSI-side counters read zero and the next line is
// whole. rst_csi_n alone: only STATUS changes on clk_mac. rst_mac_n with the
// queue gate closed: every region takes and sends frames again.
task automatic run_ip6();
  logic [31:0] first_values [64];
  logic [31:0] second_values [64];
  int frames [8];

  idle_init();
  configure(8'h59, 900, 32'h0);
  send_line(library_line(GROUP_SHORT, 0, 5), 32'h0000_0010);
  send_line(library_line(GROUP_SHORT, 3, 5), 0, 0, 0, 1, 0, 2'd3, 1);
  blanking(3000);

  // (b) rst_csi_n alone
  snapshot_status(first_values);
  @(posedge clk_csi);
  #2.1;
  rst_csi_n = 1'b0;
  repeat (6)
    @(posedge clk_csi);
  #1.3;
  rst_csi_n = 1'b1;
  blanking(1000);
  snapshot_status(second_values);
  for (int a = 0; a < 64 * sweep_scale; a++)
    if (second_values[a] !== first_values[a])
      fail($sformatf("status 0x%02h went from %0d to %0d through rst_csi_n alone", a, first_values[a], second_values[a]));

  // (a), (c) rst_mac_n alone with the unpacker and queue gates closed
  @(posedge clk_mac);
  #3.2;
  monitor_armed = 1'b0;
  rst_mac_n = 1'b0;
  wait_mac(8);
  forget_after_reset();
  rst_mac_n = 1'b1;
  wait_mac(4);
  monitor_armed = 1'b1;
  settle();
  check_csi_counters();
  blanking(500);
  read_all_timed(5, "after rst_mac_n with the unpacker and queue gates closed");
  foreach (slopes[s])
    slopes[s] = 10'd900;
  write_streams(8'hFF);
  stream_ctrl_cleared = 0;
  write_mac_ctrl(32'h0);
  wait_config();
  wait_map();
  for (int vc = 0; vc < 4 * sweep_scale; vc++)
    send_short(2'(vc), DT_FRAME_START);
  for (int s = 0; s < 8 * sweep_scale; s++)
    frames[s] = u_scoreboard.frames_matched[s];
  for (int k = 0; k < 3 * sweep_scale; k++)
    for (int s = 0; s < 8 * sweep_scale; s++)
      if (enabled[s])
        send_line(library_line(GROUP_MEDIUM, s, k));
  wait_quiet(200);
  for (int s = 0; s < 8 * sweep_scale; s++)
    if (enabled[s] && u_scoreboard.frames_matched[s] - frames[s] != 3)
      fail($sformatf("stream %0d sent %0d of 3 lines after rst_mac_n", s, u_scoreboard.frames_matched[s] - frames[s]));
  finish_run();
  check_line_accounting();
endtask

// =============================================================================
// ip2 : WAIT_LIMIT on a line that waits for queue room
// =============================================================================
// Stream 0 at IDLE_SLOPE 1 sends F0 and then waits about 12.5 ms for credit
// with F1 committed in its region, so line L2 waits at the head of the line
// buffer. With a short line of stream 3 behind it, L2 must be counted in
// LINES_DROPPED[0] once it has waited WAIT_LIMIT x 1,024 cycles from its
// descriptor's pop, and the line behind must then leave. A line of stream 0
// behind it instead drops nothing, and WAIT_LIMIT 0 turns the limit off
// until a new value is written, which applies to the line that already waits.
int starve_round;

// Last clk_mac edge that saw a byte on either lane, counted as edge_count
// reads after that edge
longint lane_byte_edge;

always @(posedge clk_mac)
  if (|ppi_valid)
    lane_byte_edge <= edge_count + 1;

// F0 sent, F1 committed, L2 waiting, then the line behind it. Returns the
// last edge that saw a byte of L2.
task automatic starve_stream_0(int behind, output longint waiting);
  int mark;
  int record;
  int k;
  k = starve_round % 2 == 0 ? 0 : 2;
  slopes[0] = 10'd1;
  write_streams(8'h01);
  wait_config();
  mark = u_scoreboard.received.size();
  send_line(library_line(GROUP_WORKLOAD, 0, k));
  wait_record(mark, 0, record);
  send_line(library_line(GROUP_WORKLOAD, 0, k + 1));
  send_line(library_line(GROUP_WORKLOAD, 0, k + 2));
  waiting = lane_byte_edge;
  send_line(behind);
  starve_round++;
endtask

// Drop window, in clk_mac edges after the last edge that saw a byte of the
// waiting line. The pop cannot be seen at the ports. It comes at least six
// edges after that byte, five to desc_valid after the commit and one to take
// the descriptor, and the count at least WAIT_LIMIT x 1,024 cycles after the
// pop. The latest count adds the unpacker's tail to wr_end (under 16 clk_csi
// cycles, 20 edges), desc_valid with a late synchronizer and the pop (7), one
// decision period and the registered compare (8) and the event (2), 37 edges.
localparam int DROP_EARLIEST = 6;
localparam int DROP_LATEST   = 40;

// Edge at which LINES_DROPPED[0] moves from previous, or -1 after limit
// cycles. A count that moved before the watch starts gives its first edge.
task automatic watch_dropped(int previous, int limit, output longint counted);
  @(posedge clk_mac);
  #1;
  sts_addr = STS_LINES_DROPPED;
  wait_mac(1);
  counted = -1;
  for (int n = 0; n < limit && counted < 0; n++) begin
    @(posedge clk_mac);
    #1;
    if (sts_rdata !== 32'(previous))
      counted = edge_count - 1;
  end
endtask

// L2 waits with a line of stream 3 behind it. LINES_DROPPED[0] must count
// inside the drop window, and the line behind must leave after the count.
task automatic limit_case(int units, int k, string what);
  longint waiting;
  longint counted;
  longint earliest;
  longint latest;
  int mark;
  int record;

  mark = u_scoreboard.received.size();
  starve_stream_0(library_line(GROUP_SHORT, 3, k), waiting);
  earliest = waiting + longint'(units) * 1024 + DROP_EARLIEST;
  latest   = waiting + longint'(units) * 1024 + DROP_LATEST;
  watch_dropped(lines_dropped_expected[0], units * 1024 + 2000, counted);
  $display("ip2: %s, LINES_DROPPED[0] counted %0d edges after the waiting line's last byte",
           what, counted - waiting);
  if (counted < 0)
    fail($sformatf("%s: the waiting line was not dropped", what));
  else if (counted < earliest || counted > latest)
    fail($sformatf("%s: the waiting line was counted %0d edges after its last byte, the window is %0d to %0d",
                   what, counted - waiting, earliest - waiting, latest - waiting));

  wait_record(mark, 3, record, 3000);
  if (record >= 0 && counted >= 0 &&
      (u_scoreboard.received[record].start_edge < counted || u_scoreboard.received[record].start_edge > counted + 600))
    fail($sformatf("%s: the line behind the waiting line left %0d edges after the drop was counted",
                   what, u_scoreboard.received[record].start_edge - counted));
  lines_dropped_expected[0]++;
  check_dropped(lines_dropped_expected[0], what);
  release_stream_0();
endtask

// Lets stream 0 recover and send what it holds
task automatic release_stream_0();
  slopes[0] = 10'd1023;
  write_streams(8'h01);
  wait_config();
  wait_quiet(300);
  send_line(library_line(GROUP_SHORT, 0, starve_round % 8));
  wait_quiet(300);
endtask

task automatic write_wait_limit(logic [31:0] value);
  wait_limit = value;
  u_config.add_register(8'h21, value);
  send_config();
  config_applied++;
endtask

task automatic check_dropped(int expected, string what);
  logic [31:0] value;
  logic [31:0] early;
  settle();
  read_timed(STS_LINES_DROPPED, value, early);
  if (value !== 32'(expected))
    fail($sformatf("%s: LINES_DROPPED[0] reads %0d, expected %0d", what, value, expected));
endtask

task automatic run_ip2();
  logic [31:0] value;
  logic [31:0] early;
  longint waiting;
  longint changed;
  int mark;
  int record;
  int frames;

  idle_init();
  starve_round = 0;
  configure(8'h09, 1000, 32'h0);
  read_timed(6'h1B, value, early);
  if (value !== 32'd16)
    fail($sformatf("WAIT_LIMIT reads %0d after reset, expected 16", value));

  limit_case(16, 6, "default limit");

  // A line of the same stream behind drops nothing
  write_wait_limit(32'd1);
  wait_config();
  frames = u_scoreboard.frames_matched[0];
  starve_stream_0(library_line(GROUP_SHORT, 0, 3), waiting);
  wait_mac(6000);
  check_dropped(lines_dropped_expected[0], "same stream behind");
  release_stream_0();
  if (u_scoreboard.frames_matched[0] - frames != 5)
    fail($sformatf("with a line of the same stream behind, stream 0 sent %0d of 5 lines",
                   u_scoreboard.frames_matched[0] - frames));

  limit_case(1, 7, "limit of 1,024 cycles");

  // A unit count that ran at twice its rate would drop here after 2,048 to
  // 3,072 cycles, well before the window opens
  write_wait_limit(32'd4);
  wait_config();
  limit_case(4, 4, "limit of 4,096 cycles");

  // No limit, then a limit written while the line waits
  write_wait_limit(32'd0);
  wait_config();
  mark = u_scoreboard.received.size();
  starve_stream_0(library_line(GROUP_SHORT, 3, 5), waiting);
  wait_mac(40000);
  if (find_record(mark, 3) >= 0)
    fail("with WAIT_LIMIT 0 the line behind the waiting line left");
  check_dropped(lines_dropped_expected[0], "no limit");
  @(posedge clk_mac);
  #1;
  sts_addr = 6'h1B;
  wait_limit = 32'd2;
  u_config.add_register(8'h21, wait_limit);
  fork
    begin
      send_config();
      config_applied++;
    end
    begin
      changed = -1;
      for (int n = 0; n < 20000 && changed < 0; n++) begin
        @(posedge clk_mac);
        #1;
        if (sts_rdata === 32'd2)
          changed = edge_count - 1;
      end
    end
  join
  wait_record(mark, 3, record, 30000);
  if (record >= 0 && changed >= 0 &&
      (u_scoreboard.received[record].start_edge < changed || u_scoreboard.received[record].start_edge > changed + 600))
    fail($sformatf("WAIT_LIMIT written at edge %0d to a line waiting for %0d cycles: the line behind left at edge %0d",
                   changed, changed - waiting, u_scoreboard.received[record].start_edge));
  lines_dropped_expected[0]++;
  check_dropped(lines_dropped_expected[0], "limit written while the line waits");
  release_stream_0();

  blanking(500);
  read_all_timed(4, "after the wait limit cases");
  finish_run();
  check_line_accounting();
endtask

// =============================================================================
// Run processes
// =============================================================================
// Each run has a process of its own, so that the simulator builds it as a
// function of its own rather than as part of the one that holds every run
bit idle_run_started = 0;
bit idle_run_done = 0;
int idle_run = -1;

task automatic run_idle_case();
  case (test)
    "idle_express":    idle_run = 0;
    "idle_hold":       idle_run = 1;
    "idle_status":     idle_run = 2;
    "idle_config":     idle_run = 3;
    "idle_csi":        idle_run = 4;
    "idle_reset_mac":  idle_run = 5;
    "idle_reset_csi":  idle_run = 6;
    "idle_reset_rx":   idle_run = 7;
    "idle_credit":     idle_run = 8;
    "ip1":             idle_run = 9;
    "ip2":             idle_run = 10;
    "ip3":             idle_run = 11;
    "ip5":             idle_run = 12;
    "ip6":             idle_run = 13;
  endcase
  idle_run_done = 0;
  idle_run_started = 1;
  wait (idle_run_done);
  idle_run_started = 0;
endtask

initial
  forever begin
    wait (idle_run_started && idle_run == 0);
    run_idle_express();
    idle_run_done = 1;
    wait (!idle_run_started);
  end

initial
  forever begin
    wait (idle_run_started && idle_run == 1);
    run_idle_hold();
    idle_run_done = 1;
    wait (!idle_run_started);
  end

initial
  forever begin
    wait (idle_run_started && idle_run == 2);
    run_idle_status();
    idle_run_done = 1;
    wait (!idle_run_started);
  end

initial
  forever begin
    wait (idle_run_started && idle_run == 3);
    run_idle_config();
    idle_run_done = 1;
    wait (!idle_run_started);
  end

initial
  forever begin
    wait (idle_run_started && idle_run == 4);
    run_idle_csi();
    idle_run_done = 1;
    wait (!idle_run_started);
  end

initial
  forever begin
    wait (idle_run_started && idle_run == 5);
    run_idle_reset_mac();
    idle_run_done = 1;
    wait (!idle_run_started);
  end

initial
  forever begin
    wait (idle_run_started && idle_run == 6);
    run_idle_reset_csi();
    idle_run_done = 1;
    wait (!idle_run_started);
  end

initial
  forever begin
    wait (idle_run_started && idle_run == 7);
    run_idle_reset_rx();
    idle_run_done = 1;
    wait (!idle_run_started);
  end

initial
  forever begin
    wait (idle_run_started && idle_run == 8);
    run_idle_credit();
    idle_run_done = 1;
    wait (!idle_run_started);
  end

initial
  forever begin
    wait (idle_run_started && idle_run == 9);
    run_ip1();
    idle_run_done = 1;
    wait (!idle_run_started);
  end

initial
  forever begin
    wait (idle_run_started && idle_run == 10);
    run_ip2();
    idle_run_done = 1;
    wait (!idle_run_started);
  end

initial
  forever begin
    wait (idle_run_started && idle_run == 11);
    run_ip3();
    idle_run_done = 1;
    wait (!idle_run_started);
  end

initial
  forever begin
    wait (idle_run_started && idle_run == 12);
    run_ip5();
    idle_run_done = 1;
    wait (!idle_run_started);
  end

initial
  forever begin
    wait (idle_run_started && idle_run == 13);
    run_ip6();
    idle_run_done = 1;
    wait (!idle_run_started);
  end
