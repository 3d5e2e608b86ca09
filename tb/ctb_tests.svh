// =============================================================================
// ctb_tests.svh : the runs of the Cadair-CTB testbench
// =============================================================================

localparam int GROUP_WORKLOAD = 0;
localparam int GROUP_SHORT    = 1;
localparam int GROUP_MEDIUM   = 2;
localparam int GROUP_FORMAT   = 3;
localparam int GROUP_LARGE    = 4;
localparam int GROUP_EDGE     = 5;
localparam int GROUP_RATE     = 6;
localparam int GROUP_FILL     = 7;

// Time of clk_mac edge number n
function automatic real edge_time_ns(longint n);
  return 1.0 + period_ns / 2.0 + real'(n - 1) * period_ns;
endfunction

// Burst length in clk_csi cycles of a line of n bytes
function automatic int burst_cycles(int bytes);
  return (bytes + 7) / 2 + u_ppi.lead + u_ppi.tail + 2;
endfunction

function automatic int express_latency(int frame);
  int seen;
  seen = 0;
  foreach (u_scoreboard.received[i])
    if (u_scoreboard.received[i].stream < 0) begin
      if (seen == frame)
        return int'(u_scoreboard.received[i].start_edge - u_express.first_edges[frame]);
      seen++;
    end
  return -1;
endfunction

// Waits for a packet of the given kind (lane_monitor current_kind) with at
// least the given bytes on the lane, or fails after the limit
task automatic wait_lane(int kind, int bytes, string what, int limit = 60000);
  int waited;
  waited = 0;
  while (!(u_monitor.current_kind() == kind && u_monitor.current_bytes() >= bytes) && waited < limit) begin
    @(posedge clk_mac);
    waited++;
  end
  if (waited >= limit)
    fail($sformatf("%s never seen on the lane", what));
endtask

task automatic wait_words(int words, int limit = 60000);
  int waited;
  waited = 0;
  while (u_express.words_taken < words && waited < limit) begin
    @(posedge clk_mac);
    waited++;
  end
  if (waited >= limit)
    fail($sformatf("the express source never got %0d words taken", words));
endtask

// Presentation time of the last frame of a stream sent since record mark,
// against the start of its own line
function automatic void check_line_time(int mark, int stream, string what);
  int seen;
  seen = 0;
  for (int i = mark; i < u_scoreboard.received.size(); i++)
    if (u_scoreboard.received[i].stream == stream)
      seen++;
  if (seen == 0)
    fail($sformatf("%s: no frame of stream %0d came out", what, stream));
  else if (u_scoreboard.last_lag[stream] > 32'(u_scoreboard.time_window_ns))
    fail($sformatf("%s: stream %0d presentation time is %0d ns from its line start plus offset, at most %0d allowed",
                   what, stream, $signed(u_scoreboard.last_lag[stream]), u_scoreboard.time_window_ns));
endfunction

// Line start after blanking, with the queues drained and the packetizer's
// clock gated, then a line that waits for queue room while the next line
// starts. Every line must carry the time of its own start.
task automatic line_time_cases();
  int mark;
  longint next_start;
  int waiting;
  int found;

  mark = u_scoreboard.received.size();
  send_line(library_line(GROUP_SHORT, 3, 7));
  wait_quiet(300);
  check_line_time(mark, 3, "first line after blanking");

  // Stream 0's credit is spent on line A, so line B stays in its region and
  // line N (107 queue words) finds only 65 free. The slope is raised to
  // shorten the wait, and the credit left from the workload is let climb
  // back first.
  slopes[0] = 10'd300;
  write_streams(8'h01);
  wait_config();
  wait_mac(5000);
  mark = u_scoreboard.received.size();
  send_line(library_line(GROUP_WORKLOAD, 0, 0));
  send_line(library_line(GROUP_WORKLOAD, 0, 1));
  send_line(library_line(GROUP_MEDIUM, 0, 0));
  waiting = u_scoreboard.received.size();
  send_line(library_line(GROUP_SHORT, 1, 6));
  next_start = edge_count;
  wait_quiet(300);

  // Line N must have gone out after line N + 1 started, or the case did not arise
  found = -1;
  for (int i = waiting; i < u_scoreboard.received.size(); i++)
    if (u_scoreboard.received[i].line == library_line(GROUP_MEDIUM, 0, 0))
      found = i;
  if (found < 0)
    fail("the line that waited for queue room never came out");
  else if (u_scoreboard.received[found].start_edge < next_start)
    fail("the line meant to wait for queue room was sent before the next line started");
  else
    $display("workload: the line that waited for queue room started on the lane %0d cycles after the next line",
             u_scoreboard.received[found].start_edge - next_start);
  check_line_time(mark, 0, "line that waited for queue room");
  check_line_time(mark, 1, "line that started while the line ahead waited");
endtask

function automatic int fewest_frames();
  int fewest;
  fewest = u_scoreboard.frames_matched[0];
  for (int s = 1; s < 8; s++)
    if (u_scoreboard.frames_matched[s] < fewest)
      fewest = u_scoreboard.frames_matched[s];
  return fewest;
endfunction

// Rounds of short lines, one of each stream, until every stream has sent at
// least 17 frames, so bit 4 of every FRAMES_SENT counter has been set. Each
// round drains before the next, so no line waits for room.
task automatic frame_counter_cases();
  logic [31:0] value;
  int rounds;

  rounds = 0;
  while (fewest_frames() < 17 && rounds < 20) begin
    for (int s = 0; s < 8; s++)
      if (u_scoreboard.frames_matched[s] < 17)
        send_line(library_line(GROUP_SHORT, s, rounds % 8));
    wait_quiet(50);
    rounds++;
  end

  settle();
  for (int s = 0; s < 8; s++) begin
    if (u_scoreboard.frames_matched[s] < 17)
      fail($sformatf("stream %0d sent only %0d frames, 17 needed for the counter case", s,
                     u_scoreboard.frames_matched[s]));
    read_status(STS_FRAMES_SENT + 6'(s), value);
    if (value != 32'(u_scoreboard.frames_matched[s]))
      fail($sformatf("FRAMES_SENT[%0d] is %0d, %0d stream frames seen", s, value,
                     u_scoreboard.frames_matched[s]));
  end
  $display("workload: FRAMES_SENT checked after %0d rounds of short lines", rounds);
endtask

// =============================================================================
// workload : eight streams of 1,518-byte frames, then vertical blanking
// =============================================================================
task automatic run_workload();
  longint window_first;
  longint window_last;
  longint previous;
  longint total;
  int     intervals;
  real    mean;
  int     figure;
  real    full_start;
  real    full_end;
  real    idle_start;
  real    idle_end;
  realtime next_line;

  configure(8'hFF, 136, 32'h1);
  u_ppi.lead  = 1;
  u_ppi.skew  = 1;

  // The first round comes at the full CSI-2 rate and fills the queues. Later
  // lines start every 12.31 us, just slower than the 12.304 us of a frame on
  // the lane, so the backlog stays. The shaper does not serve the streams in
  // arrival order, so a line can still wait for its region and the line
  // buffer can refuse the one after. Such lines shift the row numbers of
  // their virtual channel, and must be counted.
  u_scoreboard.line_tolerance = 4;
  for (int s = 0; s < 8; s++)
    send_line(library_line(GROUP_WORKLOAD, s, 0));
  window_first = edge_count;
  next_line = $realtime;
  for (int round = 1; round < 5; round++)
    for (int s = 0; s < 8; s++) begin
      while ($realtime < next_line)
        @(posedge clk_csi);
      next_line = $realtime + 12310.0;
      send_line(library_line(GROUP_WORKLOAD, s, round));
    end
  window_last = edge_count;
  for (int vc = 0; vc < 4; vc++)
    send_short(2'(vc), DT_FRAME_END);

  // Blanking: the sensor idles and the queues drain. The status address
  // has stayed at STATUS since the set-up, so it is parked elsewhere before
  // the window for the read inside it to count.
  wait_quiet(300);
  @(posedge clk_mac);
  #1;
  sts_addr = STS_CONFIG_APPLIED;
  wait_mac(249);
  idle_start = $realtime;
  wait_mac(1000);
  window_status_read();
  wait_mac(1492);
  idle_end = $realtime;

  // Mean spacing of 1,518-byte frame starts while backlogged
  total = 0;
  intervals = 0;
  previous = -1;
  full_start = 0.0;
  full_end = 0.0;
  foreach (u_scoreboard.received[i]) begin
    if (u_scoreboard.received[i].stream < 0 || u_scoreboard.received[i].length != 1514)
      continue;
    if (u_scoreboard.received[i].start_edge < window_first ||
        u_scoreboard.received[i].start_edge > window_last)
      continue;
    if (previous >= 0) begin
      total += u_scoreboard.received[i].start_edge - previous;
      intervals++;
      full_end = edge_time_ns(u_scoreboard.received[i].start_edge);
    end
    else
      full_start = edge_time_ns(u_scoreboard.received[i].start_edge);
    previous = u_scoreboard.received[i].start_edge;
  end
  if (intervals < 20)
    fail($sformatf("only %0d frame intervals while backlogged", intervals));
  else begin
    mean = real'(total) / real'(intervals);
    figure = int'(total / intervals);
    if (64'(figure) * 64'(intervals) < total)
      figure++;
    $display("workload: %0d intervals, mean %.2f clk_mac cycles between frame starts", intervals, mean);
    $display("FIGURE frame_cycles %0d", figure);
    if (total > 64'(FRAME_SPACE) * 64'(intervals))
      fail($sformatf("1,518-byte frames start every %.2f cycles, the specification gives 1,538", mean));
  end
  $display("FIGURE full_start_ns %0d", longint'(full_start));
  $display("FIGURE full_end_ns %0d", longint'(full_end));
  $display("FIGURE idle_start_ns %0d", longint'(idle_start));
  $display("FIGURE idle_end_ns %0d", longint'(idle_end));

  line_time_cases();
  frame_counter_cases();

  finish_run();
  check_line_accounting();
  check_csi_counters();
endtask

// Two 1,518-byte express frames preempt a frame of stream 0 just after it
// starts, so its region frees nothing for about 3,076 cycles. The next line
// of stream 0 finds no room, and lines of streams 1 to 7 follow at the full
// CSI-2 rate. Every one of those must be sent, and the line of stream 0 is
// either sent whole or dropped and counted.
task automatic express_stall_case(inout int id);
  int frames [8];
  int skipped [8];
  logic [31:0] dropped;
  logic [31:0] full;
  logic [31:0] value;
  int lost;

  enabled = 8'hFF;
  for (int s = 0; s < 8; s++)
    slopes[s] = 10'd1000;
  load_templates(8'hFE, 0);
  write_streams(8'hFF);
  wait_config();
  wait_map();
  wait_quiet(100);
  settle();
  read_status(STS_LINES_DROPPED, dropped);
  read_status(STS_LINE_BUFFER_FULL, full);
  for (int s = 0; s < 8; s++) begin
    frames[s] = u_scoreboard.frames_matched[s];
    skipped[s] = u_scoreboard.lines_skipped[s];
  end

  background++;
  fork
    begin
      send_line(library_line(GROUP_WORKLOAD, 0, 2));
      background--;
    end
  join_none
  wait_lane(2, 8, "frame of stream 0");
  background++;
  fork
    begin
      send_line(library_line(GROUP_WORKLOAD, 0, 3));
      for (int s = 1; s < 8; s++)
        send_line(library_line(GROUP_MEDIUM, s, s % 4));
      background--;
    end
  join_none
  wait_mac(100);
  send_express(id, 1514, edge_count + 1);
  id++;
  send_express(id, 1514, edge_count + 1);
  id++;
  wait (background == 0);
  wait_quiet(200);

  // A later line of stream 0 settles whether the waiting line was skipped
  send_line(library_line(GROUP_SHORT, 0, 6));
  wait_quiet(200);

  for (int s = 1; s < 8; s++)
    if (u_scoreboard.lines_skipped[s] != skipped[s] || u_scoreboard.pending_lines(s) != 0 ||
        u_scoreboard.frames_matched[s] != frames[s] + 1)
      fail($sformatf("stream %0d lost its line while express frames stalled stream 0: %0d frames sent, %0d skipped, %0d pending",
                     s, u_scoreboard.frames_matched[s] - frames[s], u_scoreboard.lines_skipped[s] - skipped[s],
                     u_scoreboard.pending_lines(s)));
  settle();
  read_status(STS_LINE_BUFFER_FULL, value);
  if (value != full)
    fail($sformatf("LINE_BUFFER_FULL went from %0d to %0d while express frames stalled stream 0", full, value));
  read_status(STS_LINES_DROPPED, value);
  lost = u_scoreboard.lines_skipped[0] - skipped[0];
  if (lost > 1 || 32'(lost) != value - dropped || u_scoreboard.frames_matched[0] - frames[0] != 3 - lost)
    fail($sformatf("stream 0 sent %0d of 3 lines, %0d skipped, LINES_DROPPED[0] rose by %0d; the stalled line must be sent or counted",
                   u_scoreboard.frames_matched[0] - frames[0], lost, value - dropped));
  $display("express: stream 0's line behind the preempted frame was %0s", lost == 0 ? "sent" : "dropped and counted");
endtask

// =============================================================================
// express : latency on an idle link, sizes, back to back, race with a pick
// =============================================================================
task automatic run_express();
  int lengths[$];
  int latency;
  int worst;
  int frame;
  int id;
  longint handshake;
  int line;
  int stream_record;
  int express_record;
  int express_first;
  int stream_first;
  int mark;
  int ready;
  longint base;

  configure(8'h01, 512, 32'h1);
  watch_queue_bits();

  // Idle link, one frame at a time
  lengths = '{14, 15, 16, 17, 59, 60, 61, 63, 64, 65, 100, 301, 1514};
  worst = 0;
  frame = 0;
  id = 0;
  foreach (lengths[i]) begin
    send_express(id, lengths[i]);
    id++;
    wait_quiet(40);
    latency = express_latency(frame);
    frame++;
    if (latency < 0)
      fail($sformatf("express frame of %0d bytes not seen", lengths[i]));
    else begin
      if (latency > worst)
        worst = latency;
      if (latency > 6)
        fail($sformatf("express frame of %0d bytes starts %0d cycles after its first word", lengths[i],
                       latency));
    end
  end
  $display("express: worst latency %0d cycles over %0d frames on an idle link", worst, frame);
  $display("FIGURE express_latency_cycles %0d", worst);

  // Back to back, with every tkeep ending
  for (int i = 0; i < 8; i++) begin
    send_express(id, 64 + 37 * i + i % 4);
    id++;
  end
  wait_quiet(40);
  frame += 8;

  // An express word near the boundary at which a picked stream frame would
  // start. The lane is busy with a 300-byte express frame while a short
  // stream line is picked. The second express frame's first word is offered
  // at offsets around the end of the first one and its gap.
  // check_express_order holds every case to the order rule.
  express_first = 0;
  stream_first = 0;
  for (int offset = -10; offset <= 10; offset++) begin
    send_express(id, 300);
    id++;
    wait_lane(1, 8, "express frame");
    handshake = u_express.first_edges[frame];
    line = library_line(GROUP_SHORT, 0, 4 + (offset + 10) % 4);
    send_line(line);
    // Lane free after 8 + 300 + 4 bytes and the gap, counted from a start
    // six cycles after the handshake at most
    send_express(id, 64, handshake + 6 + 312 + IPG_BYTES + offset);
    id++;
    wait_quiet(60);
    frame += 2;
    express_record = -1;
    stream_record = -1;
    for (int i = u_scoreboard.received.size() - 1; i >= 0; i--) begin
      if (u_scoreboard.received[i].stream < 0 && express_record < 0)
        express_record = i;
      if (u_scoreboard.received[i].stream == 0 && stream_record < 0)
        stream_record = i;
    end
    if (express_record < 0 || stream_record < 0)
      fail($sformatf("offset %0d: express or stream frame missing", offset));
    else if (u_scoreboard.received[express_record].start_edge < u_scoreboard.received[stream_record].start_edge)
      express_first++;
    else
      stream_first++;
  end
  $display("express: at the end of a busy lane the express frame went first %0d times, the stream frame %0d times",
           express_first, stream_first);
  if (express_first == 0 || stream_first == 0)
    fail("the offsets did not reach both sides of the boundary");

  // The same on an idle lane. The frame of a 139-byte line alone starts
  // ready cycles after the line is handed to the PPI driver. The express
  // word is then offered from 40 cycles before that to 5 after, and
  // check_express_order holds every case to the confirmation rule. Both
  // orders must occur.
  wait_quiet(40);
  mark = u_scoreboard.received.size();
  base = edge_count;
  send_line(library_line(GROUP_SHORT, 0, 5));
  wait_quiet(40);
  ready = int'(u_scoreboard.received[mark].start_edge - base);
  express_first = 0;
  stream_first = 0;
  for (int offset = ready - 40; offset <= ready + 5; offset++) begin
    wait_quiet(40);
    mark = u_scoreboard.received.size();
    send_express(id, 64, edge_count + offset);
    id++;
    send_line(library_line(GROUP_SHORT, 0, 5));
    wait_quiet(40);
    if (u_scoreboard.received.size() == mark + 2) begin
      if ((u_scoreboard.received[mark].stream < 0) ==
          (u_scoreboard.received[mark].start_edge < u_scoreboard.received[mark + 1].start_edge))
        express_first++;
      else
        stream_first++;
    end
    else
      fail($sformatf("offset %0d: %0d frames seen, expected 2", offset, u_scoreboard.received.size() - mark));
  end
  $display("express: on an idle lane the express frame went first %0d times, the stream frame %0d times",
           express_first, stream_first);
  if (express_first == 0 || stream_first == 0)
    fail("the offsets did not reach both sides of the pick");
  end_watch("express frames and picks");

  express_stall_case(id);

  finish_run();
  check_express_counters();
  check_line_accounting();
endtask

// =============================================================================
// preempt : fragments at each addFragSize, early, middle, late and many
// =============================================================================
// Sends a stream line and, once its frame is on the lane and delay cycles
// have passed, count express frames spaced apart. A line of another stream
// can be queued while the first is preempted. first is the expected mData of
// the first fragment, or -1.
task automatic preempt_case(int line, int delay, int count, int spacing, int length, inout int id,
                            input int first = -1, input int queued = -1);
  int mark;
  mark = u_scoreboard.received.size();
  background++;
  fork
    begin
      send_line(line);
      background--;
    end
  join_none
  wait_lane(mac_ctrl[0] ? 2 : 1, 8, $sformatf("stream frame of line %0d", line));
  wait_mac(delay);
  for (int i = 0; i < count; i++) begin
    send_express(id, length, edge_count + 1 + i * spacing);
    id++;
  end
  if (queued >= 0) begin
    wait (background == 0);
    send_line(queued);
  end
  wait (background == 0);
  wait_quiet(100);
  if (first >= 0)
    for (int i = mark; i < u_scoreboard.received.size(); i++)
      if (u_scoreboard.received[i].line == line && u_scoreboard.received[i].first_fragment != first)
        fail($sformatf("line %0d: first fragment of %0d bytes, the first legal point is at %0d", line,
                       u_scoreboard.received[i].first_fragment, first));
endtask

task automatic run_preempt();
  int id;
  int previous_count;
  int length;
  int shortest;
  int mark;

  configure(8'h07, 700, 32'h1);
  id = 0;
  for (int size = 0; size < 4; size++) begin
    write_mac_ctrl(32'h1 | (size << 1));
    wait_config();

    // Early: the express frame waits for the minimum fragment exactly
    preempt_case(library_line(GROUP_MEDIUM, 0, size), 3, 1, 0, 64, id, 60 + 64 * size);

    // Middle of a 1,518-byte frame
    previous_count = u_monitor.nonfinal_fragments;
    preempt_case(library_line(GROUP_WORKLOAD, 1, size), 500, 1, 0, 80 + size, id);
    if (u_monitor.nonfinal_fragments == previous_count)
      fail($sformatf("addFragSize %0d: no preemption in mid-frame", size));

    // Late, with fewer than 60 bytes left
    length = 8 + u_scoreboard.header_length(2) + u_scoreboard.line_bytes(library_line(GROUP_MEDIUM, 2, size));
    preempt_case(library_line(GROUP_MEDIUM, 2, size), length - 40, 1, 0, 70, id);

    // Many express frames in one stream frame, with a frame of stream 1
    // queued meanwhile, which must wait for the final fragment
    previous_count = u_monitor.nonfinal_fragments;
    preempt_case(library_line(GROUP_WORKLOAD, 0, size), 80, 6, 150 + 64 * size, 64 + 2 * size, id, -1,
                 library_line(GROUP_SHORT, 1, 4 + size));
    if (size == 0 && u_monitor.nonfinal_fragments - previous_count < 5)
      fail($sformatf("only %0d preemptions of one frame by six express frames",
                     u_monitor.nonfinal_fragments - previous_count));
  end

  // The express frame's first word is taken as 74 down to 54 bytes of a
  // stream frame are left on the lane. The last legal point leaves exactly
  // 60, and none leaves fewer.
  write_mac_ctrl(32'h1);
  wait_config();
  shortest = 10000;
  for (int left = 74; left >= 54; left--) begin
    mark = u_scoreboard.received.size();
    length = 8 + u_scoreboard.header_length(0) + u_scoreboard.line_bytes(library_line(GROUP_MEDIUM, 0, left % 4));
    preempt_case(library_line(GROUP_MEDIUM, 0, left % 4), length - left - 10, 1, 0, 64, id);
    for (int i = mark; i < u_scoreboard.received.size(); i++)
      if (u_scoreboard.received[i].stream == 0 && u_scoreboard.received[i].fragments > 1) begin
        $display("preempt: express frame offered about %0d bytes before the end, final fragment of %0d bytes",
                 left, u_scoreboard.received[i].last_fragment);
        if (u_scoreboard.received[i].last_fragment < shortest)
          shortest = u_scoreboard.received[i].last_fragment;
      end
  end
  if (shortest != 60)
    fail($sformatf("near the end of a frame the shortest final fragment was %0d bytes, not 60", shortest));

  // MAC_CTRL changes while frames are on the lane. A frame keeps the setting
  // that it started with: one sent with SMD-E is never preempted, and a
  // preempted one ends with SMD-C.
  u_monitor.preemption = 2;
  u_scoreboard.preemption_enabled = 2;
  background++;
  fork
    begin
      send_line(library_line(GROUP_WORKLOAD, 1, 4));
      background--;
    end
  join_none
  wait_lane(2, 200, "stream frame");
  send_express(id, 70);
  id++;
  mac_ctrl = 32'h0;
  u_config.add_register(REG_MAC_CTRL, mac_ctrl);
  send_config();
  config_applied++;
  send_express(id, 71);
  id++;
  wait (background == 0);
  wait_quiet(100);
  background++;
  fork
    begin
      send_line(library_line(GROUP_WORKLOAD, 2, 3));
      background--;
    end
  join_none
  wait_lane(1, 200, "stream frame");
  mac_ctrl = 32'h1;
  u_config.add_register(REG_MAC_CTRL, mac_ctrl);
  send_config();
  config_applied++;
  send_express(id, 72);
  id++;
  wait (background == 0);
  wait_quiet(100);
  wait_config();

  // Preemption disabled: the express frames wait
  write_mac_ctrl(32'h0);
  wait_config();
  preempt_case(library_line(GROUP_WORKLOAD, 2, 4), 300, 2, 40, 90, id);

  preempt_status_cases(id);

  finish_run();
  check_express_counters();
  check_line_accounting();
endtask

// =============================================================================
// hold : pcs_tx_hold of 1, 2, 3 and 20 cycles in every part of the traffic
// =============================================================================
task automatic run_hold();
  int id;
  longint continuation;
  configure(8'h03, 900, 32'h1);
  id = 0;
  hold_lengths = '{1, 2, 3, 1, 2, 3, 1, 2, 3, 20};
  hold_chance = 40;
  hold_rules = 1;
  watch_queue_bits();

  // Preempted stream frames, padded stream and express frames, gaps
  for (int k = 0; k < 8; k++) begin
    preempt_case(library_line(GROUP_MEDIUM, k % 2, k % 4), k % 2 == 0 ? 3 : 100 + 17 * k, 3, 140, 64 + 13 * k, id);
    send_express(id, 14 + 6 * k);
    id++;
    send_express(id, 200 + k);
    id++;
    send_line(library_line(GROUP_SHORT, k % 2, k));
    wait_quiet(60);
  end

  // Minimum continuation fragments: each express frame is sent as soon as the
  // previous continuation is on the lane, so the next cut comes at the first
  // legal point, and the rule holds land in the mCRC
  hold_chance = 0;
  background++;
  fork
    begin
      send_line(library_line(GROUP_WORKLOAD, 1, 3));
      background--;
    end
  join_none
  wait_lane(2, 8, "stream frame");
  send_express(id, 64);
  id++;
  for (int k = 0; k < 4; k++) begin
    continuation = u_monitor.packet_start;
    while (u_monitor.packet_start == continuation)
      @(posedge clk_mac);
    wait_lane(3, 8, "continuation fragment");
    send_express(id, 64 + k);
    id++;
  end
  wait (background == 0);
  wait_quiet(60);

  // A long hold while a 1,518-byte frame is read, released after the word
  // FIFO has filled
  hold_rules = 0;
  background++;
  fork
    begin
      send_line(library_line(GROUP_WORKLOAD, 0, 2));
      background--;
    end
  join_none
  wait_lane(2, 120, "stream frame");
  hold_lengths = '{400};
  hold_chance = 1000;
  @(posedge clk_mac);
  hold_chance = 0;
  wait (background == 0);
  wait_quiet(60);
  end_watch("hold");

  stream_status_cases();

  finish_run();
  check_express_counters();
  check_line_accounting();

  // Every part of every kind of mPacket, and the gaps, saw a hold. Frames
  // short enough to need padding are never preempted, so padding is only
  // counted for SMD-E and SMD-S.
  $display("hold: preamble, data, padding and check byte holds of SMD-E %0d %0d %0d %0d, SMD-S %0d %0d %0d %0d, SMD-C %0d %0d %0d %0d, gaps %0d",
           u_monitor.holds[0][0], u_scoreboard.held_data[0], u_scoreboard.held_padding[0], u_monitor.holds[0][3],
           u_monitor.holds[1][0], u_scoreboard.held_data[1], u_scoreboard.held_padding[1], u_monitor.holds[1][3],
           u_monitor.holds[2][0], u_scoreboard.held_data[2], u_scoreboard.held_padding[2], u_monitor.holds[2][3],
           u_monitor.gap_holds);
  for (int k = 0; k < 3; k++)
    if (u_monitor.holds[k][0] == 0 || u_scoreboard.held_data[k] == 0 || u_monitor.holds[k][3] == 0 ||
        (k < 2 && u_scoreboard.held_padding[k] == 0))
      fail($sformatf("no hold in some part of an mPacket of kind %0d", k));
  if (u_monitor.gap_holds == 0)
    fail("no hold in a gap");
endtask

// Two frames of stream 3 wait while the lane is held for 9,000 cycles. At an
// idle slope of 1023 the credit reaches its upper limit after about 8,200,
// and must stay there, so the second frame follows the first after the gap.
task automatic credit_limit_case();
  int mark;
  int first;
  int second;

  slopes[3] = 10'd1023;
  write_streams(8'h08);
  wait_config();
  wait_mac(2000);
  mark = u_scoreboard.received.size();
  hold_force = 1;
  send_line(library_line(GROUP_SHORT, 3, 6));
  send_line(library_line(GROUP_SHORT, 3, 7));
  wait_mac(9000);
  hold_force = 0;
  wait_quiet(100);

  first = -1;
  second = -1;
  for (int i = mark; i < u_scoreboard.received.size(); i++)
    if (u_scoreboard.received[i].stream == 3) begin
      if (first < 0)
        first = i;
      else if (second < 0)
        second = i;
    end
  if (first < 0 || second < 0)
    fail("the two frames of stream 3 held at the credit limit did not come out");
  else if (u_scoreboard.received[second].start_edge - u_scoreboard.received[first].end_edge > 2 * IPG_BYTES)
    fail($sformatf("after a hold of 9,000 cycles stream 3's second frame started %0d cycles after the first ended",
                   u_scoreboard.received[second].start_edge - u_scoreboard.received[first].end_edge));
endtask

// Stream 7 at half the line rate and streams 0, 1 and 2 at a tenth each,
// with 1,518-byte frames, so stream 7's one queued frame keeps losing the
// pick to the lower streams. Its next line must wait in the line buffer,
// below the 768-word level, and never be dropped.
task automatic shaper_load_case();
  int starts [$];
  int streams [$];
  int frames [8];
  int skipped [8];
  int k [8];
  logic [31:0] dropped;
  logic [31:0] full;
  logic [31:0] value;
  realtime origin;
  real line_starts [$];
  real delay;
  real longest;
  int mark;
  int frame;

  enabled = enabled | 8'h87;
  slopes[7] = 10'd540;
  for (int s = 0; s < 3; s++)
    slopes[s] = 10'd110;
  load_templates(8'h80, 0);
  write_streams(8'h87);
  wait_config();
  wait_map();

  // Let every credit climb back to zero first
  wait_mac(6000);
  settle();
  read_status(STS_LINES_DROPPED + 6'd7, dropped);
  read_status(STS_LINE_BUFFER_FULL, full);
  for (int s = 0; s < 8; s++) begin
    frames[s] = u_scoreboard.frames_matched[s];
    skipped[s] = u_scoreboard.lines_skipped[s];
    k[s] = 0;
  end

  // Start times in 0.1 us, over one period of the slow streams and the start
  // of the next
  starts  = '{0, 82, 164, 246, 328, 492, 738, 984, 1230, 1312, 1394, 1476, 1558, 1722};
  streams = '{7, 0, 1, 7, 2, 7, 7, 7, 7, 0, 1, 7, 2, 7};
  mark = u_scoreboard.received.size();
  origin = $realtime;
  foreach (starts[i]) begin
    while ($realtime < origin + 100.0 * starts[i])
      @(posedge clk_csi);
    if (streams[i] == 7)
      line_starts.push_back($realtime);
    send_line(library_line(GROUP_WORKLOAD, streams[i], k[streams[i]] % 5));
    k[streams[i]]++;
  end
  wait_quiet(300);

  // Longest time from a line start of stream 7 to its frame on the lane
  longest = 0.0;
  frame = 0;
  for (int i = mark; i < u_scoreboard.received.size(); i++)
    if (u_scoreboard.received[i].stream == 7 && frame < line_starts.size()) begin
      delay = edge_time_ns(u_scoreboard.received[i].start_edge) - line_starts[frame];
      if (delay > longest)
        longest = delay;
      frame++;
    end
  $display("shaper: at 80%% load stream 7's frames started up to %.1f us after their line start", longest / 1000.0);

  for (int s = 0; s < 8; s++)
    if (u_scoreboard.lines_skipped[s] != skipped[s] || u_scoreboard.pending_lines(s) != 0 ||
        u_scoreboard.frames_matched[s] - frames[s] != k[s])
      fail($sformatf("at 80%% load stream %0d sent %0d of %0d lines, %0d skipped, %0d pending", s,
                     u_scoreboard.frames_matched[s] - frames[s], k[s], u_scoreboard.lines_skipped[s] - skipped[s],
                     u_scoreboard.pending_lines(s)));
  settle();
  read_status(STS_LINES_DROPPED + 6'd7, value);
  if (value != dropped)
    fail($sformatf("at 80%% load LINES_DROPPED[7] rose by %0d", value - dropped));
  read_status(STS_LINE_BUFFER_FULL, value);
  if (value != full)
    fail($sformatf("at 80%% load LINE_BUFFER_FULL rose by %0d", value - full));

  // Fast slopes again, so that stream 0's credit is back to zero for the next case
  for (int s = 0; s < 3; s++)
    slopes[s] = 10'd1000;
  write_streams(8'h07);
  wait_config();
endtask

// =============================================================================
// shaper : lowest eligible pick, oversize lines, CBS rates, starved stream
// =============================================================================
task automatic run_shaper();
  int order[$];
  int first [8];
  int last [8];
  int frames [8];
  longint bytes [8];
  longint largest;
  real expected;
  real window;
  logic [31:0] value;
  int mark;
  int skipped;

  // Pick: the merge takes a pick whenever it holds no stream frame, so three
  // frames are queued while a long frame of stream 3 is on the lane. They
  // must follow it lowest stream first.
  configure(8'h0F, 64, 32'h0);
  slopes[3] = 10'd1000;
  write_streams(8'h08);
  wait_config();
  mark = u_scoreboard.received.size();
  send_line(library_line(GROUP_WORKLOAD, 3, 0));
  wait_lane(1, 8, "frame of stream 3");
  send_line(library_line(GROUP_SHORT, 2, 5));
  send_line(library_line(GROUP_SHORT, 0, 5));
  send_line(library_line(GROUP_SHORT, 1, 5));
  wait_quiet(200);
  for (int i = mark; i < u_scoreboard.received.size(); i++)
    order.push_back(u_scoreboard.received[i].stream);
  if (order.size() != 4 || order[0] != 3 || order[1] != 0 || order[2] != 1 || order[3] != 2)
    fail($sformatf("frames of streams 2, 0 and 1 queued behind stream 3 left in the order %p", order));

  // Oversize: 1,522 bytes with FCS pass, 1,523 are dropped and counted, and
  // the next line goes through
  for (int s = 0; s < 4; s++)
    slopes[s] = 10'd900;
  write_streams(8'h0F);
  wait_config();
  send_line(library_line(GROUP_EDGE, 0, 0));
  send_line(library_line(GROUP_EDGE, 0, 1));
  send_line(library_line(GROUP_EDGE, 1, 1));
  send_line(library_line(GROUP_EDGE, 1, 0));
  send_line(library_line(GROUP_EDGE, 3, 0));
  send_line(library_line(GROUP_EDGE, 3, 1));
  send_line(library_line(GROUP_SHORT, 0, 6));
  wait_quiet(200);
  settle();
  expect_status(STS_OVERSIZE_LINES, 32'(csi_expected[3]), "OVERSIZE_LINES");
  check_line_accounting();

  // Rates: streams 0 and 3 backlogged at a quarter and a half of the line.
  // Over the frames sent while backlogged, the bytes of each stream must
  // follow its idle slope to within one frame and a half.
  slopes[0] = 10'd256;
  slopes[3] = 10'd512;
  write_streams(8'h09);
  wait_config();
  mark = u_scoreboard.received.size();
  u_ppi.blanking = 40;
  for (int k = 0; k < 12; k++) begin
    send_line(library_line(GROUP_RATE, 0, k));
    send_line(library_line(GROUP_RATE, 3, k));
  end
  u_ppi.blanking = 16;
  wait_quiet(300);
  foreach (frames[s]) begin
    frames[s] = 0;
    first[s] = -1;
    last[s] = -1;
    bytes[s] = 0;
  end
  largest = 0;
  for (int i = mark; i < u_scoreboard.received.size(); i++) begin
    int s;
    s = u_scoreboard.received[i].stream;
    if (s < 0)
      continue;
    frames[s]++;
    if (frames[s] == 3)
      first[s] = i;
    if (frames[s] >= 3)
      last[s] = i;
    if (u_scoreboard.received[i].wire_bytes > largest)
      largest = u_scoreboard.received[i].wire_bytes;
  end
  foreach (slopes[s]) begin
    if (s != 0 && s != 3)
      continue;
    if (first[s] < 0 || last[s] - first[s] < 4) begin
      fail($sformatf("stream %0d: too few frames to measure its rate", s));
      continue;
    end
    for (int i = first[s]; i < last[s]; i++)
      if (u_scoreboard.received[i].stream == s)
        bytes[s] += u_scoreboard.received[i].wire_bytes;
    window = real'(u_scoreboard.received[last[s]].start_edge - u_scoreboard.received[first[s]].start_edge);
    expected = real'(slopes[s]) / 1024.0 * window;
    $display("shaper: stream %0d sent %0d bytes in %.0f cycles, %.0f at its idle slope", s, bytes[s],
             window, expected);
    if (real'(bytes[s]) > expected + 1.5 * real'(largest) || real'(bytes[s]) < expected - 1.5 * real'(largest))
      fail($sformatf("stream %0d sent %0d bytes in %.0f cycles, its idle slope gives %.0f", s, bytes[s],
                     window, expected));
  end
  check_line_accounting();

  credit_limit_case();
  shaper_load_case();

  // Starved stream: stream 0 at idle slope zero keeps its region full, and
  // stream 3 at a high rate must lose no line. The wait lets stream 0's
  // credit climb back to zero first, or it would never send at all.
  wait_mac(3000);
  slopes[0] = 10'd0;
  slopes[3] = 10'd1000;
  write_streams(8'h09);
  wait_config();
  for (int s = 0; s < 8; s++)
    frames[s] = u_scoreboard.frames_matched[s];
  skipped = u_scoreboard.lines_skipped[3];
  u_ppi.blanking = 150;
  for (int k = 0; k < 14; k++) begin
    if (k % 2 == 0)
      send_line(library_line(GROUP_RATE, 0, k / 2));
    send_line(library_line(GROUP_RATE, 3, k));
  end
  u_ppi.blanking = 16;
  wait_quiet(300);
  // Lines of stream 3 behind stream 0's waiting line stay in the line buffer
  // until enough lines follow to reach 768 words, so the last few may still
  // be held here. None may be dropped.
  if (u_scoreboard.lines_skipped[3] != skipped)
    fail($sformatf("stream 3 lost %0d of 14 lines while stream 0 was starved",
                   u_scoreboard.lines_skipped[3] - skipped));
  $display("shaper: %0d lines of stream 3 still held behind the starved stream's waiting line",
           u_scoreboard.pending_lines(3));
  if (u_scoreboard.frames_matched[0] - frames[0] != 1)
    fail($sformatf("stream 0 at idle slope zero sent %0d frames, expected 1",
                   u_scoreboard.frames_matched[0] - frames[0]));
  settle();
  expect_status(STS_LINES_DROPPED + 6'd3, 32'd0, "LINES_DROPPED[3]");
  expect_status(STS_LINE_BUFFER_FULL, 32'd0, "LINE_BUFFER_FULL");

  // The same with short lines. Stream 0's region is full, so its next lines
  // wait, and twelve short lines of stream 3 stay below the 768 words at
  // which the waiting line is dropped. The line buffer must still take them.
  skipped = u_scoreboard.lines_skipped[3];
  u_ppi.blanking = 150;
  send_line(library_line(GROUP_SHORT, 0, 6));
  send_line(library_line(GROUP_SHORT, 0, 7));
  for (int k = 0; k < 4; k++)
    send_line(library_line(GROUP_FORMAT, 0, k));
  for (int k = 0; k < 4; k++)
    send_line(library_line(GROUP_FORMAT, 3, k));
  for (int k = 0; k < 8; k++)
    send_line(library_line(GROUP_SHORT, 3, k));
  u_ppi.blanking = 16;
  wait_quiet(300);
  settle();
  read_status(STS_LINE_BUFFER_FULL, value);
  if (u_scoreboard.lines_skipped[3] != skipped || value != 0)
    fail($sformatf("with short lines and stream 0 starved, %0d lines of stream 3 were dropped, LINE_BUFFER_FULL %0d, and %0d wait",
                   u_scoreboard.lines_skipped[3] - skipped, value, u_scoreboard.pending_lines(3)));

  finish_run();
endtask

// Lines with a word count of 0 give frames of the header alone, padded to 60
// bytes. A burst that ends inside the CRC of such a line is a CRC error, and
// every cut line follows a good one, so a stale CRC result would show. The
// row number of VC 1 is then checked by a line of stream 2. Word counts of
// 16382 and 65535 are oversize, however short their burst, and the frame size
// of the second needs 17 bits.
task automatic empty_line_cases();
  send_part(library_line(GROUP_SHORT, 3, 0), 0);
  send_part(library_line(GROUP_SHORT, 4, 0), 0);

  for (int tail = 0; tail < 8; tail++) begin
    u_ppi.tail = tail;
    send_part(library_line(GROUP_SHORT, 3, 1), 0);
    send_part(library_line(GROUP_SHORT, 3, 2), 0, 1 + tail % 2);
  end
  u_ppi.tail = 0;
  send_line(library_line(GROUP_SHORT, 2, 6));

  send_part(library_line(GROUP_SHORT, 3, 5), 20, 0, 16'hFFFF);
  send_part(library_line(GROUP_SHORT, 3, 5), 20, 0, 16382);
  send_line(library_line(GROUP_SHORT, 3, 6));
endtask

// A packet of 16,385 bytes, with bit 14 of its word count set, goes out whole
// at the lane rate between good lines of the same VC. It must be dropped at
// its header and counted once in OVERSIZE_LINES, with no other CSI counter
// moving, no line number used and the lines after it whole.
task automatic long_oversize_cases();
  send_line(library_line(GROUP_SHORT, 3, 3));
  send_long(library_line(GROUP_SHORT, 3, 4), 16385);
  send_line(library_line(GROUP_SHORT, 3, 5));
  send_line(library_line(GROUP_SHORT, 4, 5));
  wait_quiet(200);
  check_csi_counters();
  expect_status(STS_LINE_BUFFER_FULL, 32'd0, "LINE_BUFFER_FULL after the long oversize packet");
endtask

// ppi_active stays high for up to 9 cycles after the last byte, which is
// longer than the unpacker needs for the packet, and the next burst raises
// active, valid and sync together or one cycle apart. Every packet must be
// received.
task automatic burst_tail_cases();
  for (int tail = 2; tail < 10; tail++) begin
    u_ppi.lead = 1;
    u_ppi.tail = tail;
    if (tail % 2 == 0)
      send_short(2'd2, DT_LINE_END);
    else
      send_line(library_line(GROUP_SHORT, 4, tail % 8));
    u_ppi.lead = tail % 2;
    u_ppi.tail = 0;
    send_line(library_line(GROUP_SHORT, 4, (tail + 3) % 8));
  end
  u_ppi.lead = 1;
endtask

// =============================================================================
// csi : ECC, CRC, unmapped and short packets, repacking, lane shapes, buffer full
// =============================================================================
task automatic run_csi();
  logic [31:0] value;
  logic [31:0] high;
  logic [63:0] start;
  int flips[$];
  int n;

  configure(8'hFF, 600, 32'h0);

  // Formats and lane shapes; lead 0 has active, valid and sync rise together
  n = 0;
  for (int k = 0; k < 4; k++)
    for (int s = 0; s < 8; s++) begin
      u_ppi.lead   = n % 4;
      u_ppi.skew   = n % 7 - 3;
      u_ppi.tail   = n % 3;
      u_ppi.filler = (n / 3) % 3;
      u_ppi.blanking = 16 + n % 5;
      send_line(library_line(GROUP_FORMAT, s, k));
      n++;
    end
  u_ppi.lead = 0;
  u_ppi.skew = 0;
  u_ppi.tail = 0;
  u_ppi.filler = 0;
  u_ppi.blanking = 200;
  for (int s = 0; s < 8; s++)
    send_line(library_line(GROUP_SHORT, s, 3));
  u_ppi.blanking = 16;
  u_ppi.lead = 1;

  // Line time registers against the last line's start
  wait_quiet(100);
  read_status(STS_LINE_TIME_LOW, value);
  read_status(STS_LINE_TIME_HIGH, high);
  start = accepted_time;
  if (value - start[31:0] > 32'(u_scoreboard.time_window_ns))
    fail($sformatf("LINE_TIME_LOW %08h, the last line started at %08h", value, start[31:0]));
  if (high != start[63:32] && high != start[63:32] + 1)
    fail($sformatf("LINE_TIME_HIGH %08h, expected %08h", high, start[63:32]));

  // Single-bit header errors are corrected
  flips = '{0, 6, 8, 15, 16, 23, 24, 29};
  foreach (flips[i])
    send_line(library_line(GROUP_SHORT, i, 6), 32'd1 << flips[i]);

  // Double-bit errors drop the packet
  send_line(library_line(GROUP_SHORT, 0, 5), 32'h0000_0003);
  send_line(library_line(GROUP_SHORT, 1, 5), 32'h0010_0100);
  send_line(library_line(GROUP_SHORT, 2, 5), 32'h0900_0000);

  // CRC errors, and a burst cut short
  send_line(library_line(GROUP_SHORT, 3, 6), 0, 1);
  send_line(library_line(GROUP_SHORT, 4, 6), 0, 1);
  send_line(library_line(GROUP_SHORT, 5, 7), 0, 0, 3);

  // Unmapped: stream 0's data type on VC 1, and a disabled stream's pair
  send_line(library_line(GROUP_SHORT, 0, 7), 0, 0, 0, 1, 0, 2'd1, 1);
  enabled[6] = 1'b0;
  write_streams(8'h40);
  wait_config();
  wait_map();
  send_line(library_line(GROUP_SHORT, 6, 7));

  // Short packets other than frame start are ignored
  send_short(2'd0, DT_FRAME_END);
  send_short(2'd1, DT_LINE_START);
  send_short(2'd2, DT_LINE_END);
  send_short(2'd3, 6'h08, 16'h1234);
  for (int s = 0; s < 6; s++)
    send_line(library_line(GROUP_SHORT, s, 4));

  // Frame start restarts the row numbers of its VC
  send_short(2'd0, DT_FRAME_START);
  send_line(library_line(GROUP_SHORT, 1, 7));

  empty_line_cases();
  long_oversize_cases();
  burst_tail_cases();

  wait_quiet(200);
  check_csi_counters();
  expect_status(STS_LINE_BUFFER_FULL, 32'd0, "LINE_BUFFER_FULL");
  expect_status(STS_STATUS, 32'd1, "STATUS");

  // Registers read back through the status port
  for (int s = 0; s < 8; s++) begin
    expect_status(STS_REGISTERS + 6'(4*s), stream_ctrl_value(s, enabled[s]), "STREAM_CTRL");
    expect_status(STS_REGISTERS + 6'(4*s + 1), {22'd0, slopes[s]}, "IDLE_SLOPE");
    expect_status(STS_REGISTERS + 6'(4*s + 2), offsets[s], "PRES_OFFSET");
    expect_status(STS_REGISTERS + 6'(4*s + 3), 32'd0, "reserved");
  end
  expect_status(STS_MAC_CTRL, mac_ctrl, "MAC_CTRL");

  // Read timing: with a new address at every edge, sts_addr is registered at
  // edge k and sts_rdata after edge k + 1 holds the register addressed at k
  @(posedge clk_mac);
  #1;
  sts_addr = STS_REGISTERS;
  for (int k = 0; k < 6; k++) begin
    int stream;
    stream = (k + 3) % 4;
    @(posedge clk_mac);
    #1;
    if (k > 0 && sts_rdata !== stream_ctrl_value(stream, enabled[stream]))
      fail($sformatf("sts_rdata one edge after address 0x%02h was registered reads %08h, the register holds %08h",
                     STS_REGISTERS + 6'(4 * stream), sts_rdata, stream_ctrl_value(stream, enabled[stream])));
    sts_addr = STS_REGISTERS + 6'(4 * ((k + 1) % 4));
  end

  // Line buffer full: stream 3 sends slowly, so two 1,400-byte lines wait in
  // the buffer (700 words, below the 768 at which the packetizer drops) and
  // the next two find no room
  check_line_accounting();
  slopes[3] = 10'd256;
  write_streams(8'h08);
  wait_config();
  u_ppi.blanking = 16;
  for (int k = 0; k < 6; k++)
    send_line(library_line(GROUP_LARGE, 3, k));
  wait_quiet(400, 400000);
  settle();
  expect_status(STS_LINE_BUFFER_FULL, 32'd2, "LINE_BUFFER_FULL");
  expect_status(STS_LINES_DROPPED + 6'd3, 32'd0, "LINES_DROPPED[3]");

  finish_run();
  check_line_accounting();
endtask

task automatic check_stream_registers(int stream, string when);
  expect_status(STS_REGISTERS + 6'(4 * stream), stream_ctrl_value(stream, enabled[stream]),
                $sformatf("STREAM_CTRL[%0d] %s", stream, when));
  expect_status(STS_REGISTERS + 6'(4 * stream + 1), {22'd0, slopes[stream]},
                $sformatf("IDLE_SLOPE[%0d] %s", stream, when));
  expect_status(STS_REGISTERS + 6'(4 * stream + 2), offsets[stream],
                $sformatf("PRES_OFFSET[%0d] %s", stream, when));
  expect_status(STS_REGISTERS + 6'(4 * stream + 3), 32'd0,
                $sformatf("reserved register of stream %0d %s", stream, when));
endtask

// No line is in flight, so every stream takes part. Each write goes after
// the writes to the other fields of its stream, first in a later frame, then
// later in the same frame, and every field must keep its own value.
// STREAM_CTRL is rewritten with its value from the set-up, whose low bits
// differ from every slope used here.
task automatic register_field_cases();
  // STREAM_CTRL in a later frame
  for (int s = 0; s < 8; s++) begin
    slopes[s] = 10'(700 + s);
    u_config.add_register(REG_IDLE_SLOPE + 8'(4 * s), {22'd0, slopes[s]});
  end
  send_config();
  config_applied++;
  for (int s = 0; s < 8; s++) begin
    offsets[s] = 32'h2222_0100 + 32'(s);
    u_config.add_register(REG_PRES_OFFSET + 8'(4 * s), offsets[s]);
  end
  send_config();
  config_applied++;
  for (int s = 0; s < 8; s++)
    u_config.add_register(REG_STREAM_CTRL + 8'(4 * s), stream_ctrl_value(s, enabled[s]));
  send_config();
  config_applied++;
  wait_config();
  for (int s = 0; s < 8; s++)
    check_stream_registers(s, "after STREAM_CTRL in a later frame");

  // Fields in reverse order in one frame, reserved register last
  for (int s = 0; s < 8; s++) begin
    slopes[s] = 10'(900 + s);
    offsets[s] = 32'h2222_0200 + 32'(s);
    u_config.add_register(REG_PRES_OFFSET + 8'(4 * s), offsets[s]);
    u_config.add_register(REG_IDLE_SLOPE + 8'(4 * s), {22'd0, slopes[s]});
    u_config.add_register(REG_STREAM_CTRL + 8'(4 * s), stream_ctrl_value(s, enabled[s]));
    u_config.add_register(REG_STREAM_CTRL + 8'(4 * s + 3), 32'hFFFF_FFFF);
    if (s % 2 == 1) begin
      send_config();
      config_applied++;
    end
  end
  wait_config();
  for (int s = 0; s < 8; s++) begin
    check_stream_registers(s, "after STREAM_CTRL later in the same frame");
    u_scoreboard.offsets[s] = offsets[s];
  end
  wait_map();
endtask

// =============================================================================
// config : acceptance rules, ordering and a template rewritten in mid-stream
// =============================================================================
task automatic run_config();
  logic [31:0] value;
  logic [31:0] dropped;
  bit stop;

  configure(8'h0B, 800, 32'h0);
  read_status(STS_CONFIG_DROPPED, dropped);
  if (dropped != 0)
    fail($sformatf("CONFIG_DROPPED %0d after reset", dropped));

  // Dropped and counted: bad FCS, cfg_rx_er, nine commands, too short
  u_config.add_register(REG_PRES_OFFSET + 8'd4, 32'hDEAD_0001);
  u_config.bad_fcs = 1;
  send_config();
  u_config.add_register(REG_PRES_OFFSET + 8'd4, 32'hDEAD_0002);
  u_config.error_at = 30;
  send_config();
  for (int i = 0; i < 9; i++)
    u_config.add_register(REG_PRES_OFFSET + 8'd4, 32'hDEAD_0100 + i);
  send_config();
  u_config.add_register(REG_PRES_OFFSET + 8'd4, 32'hDEAD_0003);
  u_config.add_register(REG_PRES_OFFSET + 8'd4, 32'hDEAD_0004);
  u_config.count_override = 3;
  send_config();
  config_dropped = 4;

  // Ignored and not counted: wrong destination and EtherType
  u_config.add_register(REG_PRES_OFFSET + 8'd4, 32'hDEAD_0005);
  u_config.destination = 48'h02_43_54_42_00_02;
  send_config();
  u_config.add_register(REG_PRES_OFFSET + 8'd4, 32'hDEAD_0006);
  u_config.ethertype = 16'h88B6;
  send_config();

  settle();
  expect_status(STS_CONFIG_DROPPED, 32'(config_dropped), "CONFIG_DROPPED");
  expect_status(STS_CONFIG_APPLIED, 32'(config_applied), "CONFIG_APPLIED");
  expect_status(STS_REGISTERS + 6'd6, offsets[1], "PRES_OFFSET[1] after dropped frames");

  // Order inside a frame, no-operation kinds, padding, reserved register
  u_config.add(8'h00, 8'h06, 64'hFFFF_FFFF_FFFF_FFFF);
  u_config.add_register(REG_PRES_OFFSET + 8'd4, 32'h1111_0001);
  u_config.add(8'h7F, 8'h06, 64'h0);
  u_config.add_register(REG_PRES_OFFSET + 8'd4, 32'h1111_0002);
  u_config.add_register(8'h03, 32'hFFFF_FFFF);
  u_config.padding = 20;
  send_config();
  config_applied++;
  offsets[1] = 32'h1111_0002;
  u_scoreboard.offsets[1] = offsets[1];

  // Applied within 40 cycles of the last FCS byte: the sender's 2 us gap has
  // passed, so the value must already be there
  expect_status(STS_REGISTERS + 6'd6, 32'h1111_0002, "PRES_OFFSET[1], later write");
  expect_status(STS_REGISTERS + 6'd3, 32'd0, "reserved register");
  wait_config();

  // A frame with no command is applied and counted, and changes nothing
  send_config();
  config_applied++;
  wait_config();
  expect_status(STS_REGISTERS + 6'd6, 32'h1111_0002, "PRES_OFFSET[1] after a frame with no command");

  // Fields of one stream written apart
  register_field_cases();

  // Template rewrite while streams 3 and 1 run: every header wholly old or new
  stop = 0;
  background++;
  fork
    begin
      for (int k = 0; k < 8; k++) begin
        send_line(library_line(GROUP_SHORT, 3, k), 0, 0, 0, 1, 1);
        send_line(library_line(GROUP_SHORT, 1, k), 0, 0, 0, 1, 1);
      end
      background--;
    end
  join_none
  wait_mac(300);
  for (int w = 0; w < 8; w++)
    u_config.add(KIND_TEMPLATE, 8'(24 + w), u_scoreboard.templates[64 + 24 + w]);
  send_config();
  config_applied++;
  wait_mac(200);
  for (int w = 0; w < 8; w++)
    u_config.add(KIND_TEMPLATE, 8'(8 + w), u_scoreboard.templates[64 + 8 + w]);
  send_config();
  config_applied++;
  wait (background == 0);
  wait_quiet(200);

  // Later lines must use the new templates
  for (int k = 0; k < 4; k++) begin
    send_line(library_line(GROUP_MEDIUM, 3, k), 0, 0, 0, 0, 1);
    send_line(library_line(GROUP_MEDIUM, 1, k), 0, 0, 0, 0, 1);
  end
  wait_quiet(200);
  if (!u_scoreboard.seen_new_template[3] || !u_scoreboard.seen_new_template[1])
    fail("no line in mid-stream used the new template");

  wait_config();
  finish_run();
  check_line_accounting();
  expect_status(STS_CONFIG_DROPPED, 32'(config_dropped), "CONFIG_DROPPED");
endtask

// =============================================================================
// reset_mac : rst_mac_n alone with a stream frame, an express frame and a
// configuration frame in flight
// =============================================================================
task automatic run_reset_mac();
  int id;
  longint reset_edge;
  logic [31:0] value;
  bit seen_high;

  configure(8'h03, 800, 32'h1);
  id = 0;
  send_line(library_line(GROUP_SHORT, 0, 7));
  wait_quiet(100);

  // A stream frame on the lane, preempted by an express frame whose source
  // is still inside the frame when the reset comes
  background++;
  fork
    begin
      send_line(library_line(GROUP_WORKLOAD, 1, 0));
      background--;
    end
  join_none
  wait_lane(2, 200, "stream frame");
  send_express(id, 1400, 0, 40, 60);
  id++;
  send_express(id, 120);
  id++;
  wait_words(30);

  // A template write for stream 0 in flight on the configuration port
  background++;
  fork
    begin
      for (int w = 0; w < 8; w++)
        u_config.add(KIND_TEMPLATE, 8'(w), u_scoreboard.templates[64 + 24 + w]);
      send_config();
      background--;
    end
  join_none
  wait_mac(20);

  #3.2;
  frames_discarded = 1;
  monitor_armed = 1'b0;
  rst_mac_n = 1'b0;
  reset_edge = edge_count;
  wait_mac(3);
  if (pcs_tx_en !== 1'b0)
    fail("pcs_tx_en still high three edges after rst_mac_n fell");
  if (exp_tready !== 1'b0)
    fail("exp_tready still high three edges after rst_mac_n fell");
  repeat (30) begin
    @(posedge clk_mac);
    if (pcs_tx_en !== 1'b0 || exp_tready !== 1'b0)
      fail("pcs_tx_en or exp_tready high during rst_mac_n");
  end
  wait (background == 0);

  // The remainder of the interrupted frame is discarded, the next is sent
  u_scoreboard.forget_streams();
  void'(u_scoreboard.express_pending.pop_front());
  u_monitor.restart();
  #1.7;
  rst_mac_n = 1'b1;
  seen_high = 0;
  for (int i = 0; i < 12 && !seen_high; i++) begin
    @(posedge clk_mac);
    seen_high = exp_tready === 1'b1;
  end
  if (!seen_high)
    fail("exp_tready not high within 12 cycles of the release of rst_mac_n");
  monitor_armed = 1'b1;
  u_scoreboard.express_matched = 0;
  u_scoreboard.express_underruns = 0;
  mac_ctrl = 0;
  u_monitor.preemption = 0;
  u_scoreboard.preemption_enabled = 0;
  wait_quiet(100);

  // Everything in the clk_mac domain reads zero
  settle();
  config_applied = 0;
  config_dropped = 0;
  expect_status(STS_FRAMES_SENT + 6'd0, 32'd0, "FRAMES_SENT[0]");
  expect_status(STS_FRAMES_SENT + 6'd1, 32'd0, "FRAMES_SENT[1]");
  expect_status(STS_CONFIG_APPLIED, 32'd0, "CONFIG_APPLIED");
  expect_status(STS_REGISTERS + 6'd0, 32'd0, "STREAM_CTRL[0]");
  expect_status(STS_REGISTERS + 6'd6, 32'd0, "PRES_OFFSET[1]");
  expect_status(STS_MAC_CTRL, 32'd0, "MAC_CTRL");
  expect_status(STS_PREEMPTIONS, 32'd0, "PREEMPTIONS");
  foreach (csi_expected[i])
    csi_expected[i] = 0;
  check_csi_counters();

  // Registers again, without templates: frames use the kept template A
  foreach (vc_line[i])
    vc_line[i] = 0;
  write_streams(8'hFF);
  write_mac_ctrl(32'h1);
  wait_config();
  wait_map();
  for (int vc = 0; vc < 4; vc++)
    send_short(2'(vc), DT_FRAME_START);
  for (int k = 0; k < 3; k++) begin
    send_line(library_line(GROUP_SHORT, 0, k + 4));
    send_line(library_line(GROUP_SHORT, 1, k + 4));
  end
  send_express(id, 90);
  id++;

  // Reset again with the source between frames: the next frame is whole
  wait_quiet(100);
  monitor_armed = 1'b0;
  rst_mac_n = 1'b0;
  wait_mac(10);
  u_monitor.restart();
  u_scoreboard.forget_streams();
  send_express(id, 77);
  id++;
  rst_mac_n = 1'b1;
  wait_mac(2);
  monitor_armed = 1'b1;
  u_scoreboard.express_matched = 0;
  mac_ctrl = 0;
  u_monitor.preemption = 0;
  u_scoreboard.preemption_enabled = 0;
  wait_quiet(100);

  reset_status_case(id);

  finish_run();
  check_express_counters();
endtask

// =============================================================================
// reset_csi : rst_csi_n alone in mid-line, counters kept, access right after
// =============================================================================
task automatic run_reset_csi();
  logic [31:0] value;
  int frames_1;

  configure(8'h0B, 800, 32'h0);

  // Counters with something in them
  send_line(library_line(GROUP_SHORT, 0, 5), 32'h0000_0010);
  send_line(library_line(GROUP_SHORT, 3, 5), 32'h0000_0300);
  send_line(library_line(GROUP_SHORT, 1, 5), 0, 1);
  send_line(library_line(GROUP_SHORT, 0, 6), 0, 0, 0, 1, 0, 2'd3, 1);
  wait_quiet(100);
  check_csi_counters();

  // Line A is complete when the reset comes and must still be sent. Line B
  // is in progress and is dropped.
  send_line(library_line(GROUP_MEDIUM, 0, 0));
  background++;
  fork
    begin
      send_unexpected(library_line(GROUP_MEDIUM, 3, 0));
      background--;
    end
  join_none
  repeat (16)
    @(posedge clk_csi);
  #2.1;
  rst_csi_n = 1'b0;
  repeat (12)
    @(posedge clk_csi);
  wait (background == 0);
  foreach (vc_line[i])
    vc_line[i] = 0;

  // A burst at the first clk_csi edge after the port rises meets the
  // unpacker still in reset, so all of it is ignored
  frames_1 = u_scoreboard.frames_matched[1];
  u_ppi.lead = 0;
  @(posedge clk_csi);
  #1.3;
  rst_csi_n = 1'b1;
  send_unexpected(library_line(GROUP_SHORT, 1, 6));

  // Map reloaded within 20 clk_mac cycles of the release
  read_status(STS_STATUS, value);
  if (!value[0])
    fail("CSI-side map not valid after rst_csi_n was released");
  u_ppi.lead = 1;
  wait_quiet(200);
  if (u_scoreboard.frames_matched[1] != frames_1)
    fail("the burst that started during the unpacker's reset was sent");
  if (u_scoreboard.frames_matched[0] != 2)
    fail("the line finished before rst_csi_n was not sent");

  for (int vc = 0; vc < 4; vc++)
    send_short(2'(vc), DT_FRAME_START);
  for (int k = 0; k < 3; k++) begin
    send_line(library_line(GROUP_SHORT, 0, k + 2));
    send_line(library_line(GROUP_SHORT, 3, k + 2));
    send_line(library_line(GROUP_SHORT, 1, k + 2));
  end
  wait_quiet(200);

  // Counters kept their values through the reset
  check_csi_counters();
  finish_run();
  check_line_accounting();
endtask

// =============================================================================
// reset_rx : rst_rx_n alone in mid-frame with committed commands pending
// =============================================================================
task automatic run_reset_rx();
  logic [31:0] dropped;
  logic [31:0] applied;
  logic [31:0] value;

  configure(8'h03, 800, 32'h0);

  // Traffic throughout
  background++;
  fork
    begin
      for (int k = 0; k < 6; k++) begin
        send_line(library_line(GROUP_SHORT, 0, k));
        send_line(library_line(GROUP_SHORT, 1, k));
      end
      background--;
    end
  join_none

  read_status(STS_CONFIG_DROPPED, dropped);
  read_status(STS_CONFIG_APPLIED, applied);

  // Frame A commits, frame B follows four cycles later and meets the reset
  // in its preamble, while A's commands are still on their way to clk_mac.
  // The short gap is needed to have both at once; the FIFO has room for both.
  u_config.gap = 4;
  for (int i = 0; i < 8; i++)
    u_config.add_register(REG_IDLE_SLOPE + 8'(4 * 2), 32'd100 + i);
  send_config();
  config_applied++;
  u_config.gap = 250;
  background++;
  fork
    begin
      u_config.add_register(REG_PRES_OFFSET + 8'(4 * 2), 32'hBAD0_0001);
      u_config.add_register(REG_IDLE_SLOPE + 8'(4 * 2), 32'd300);
      send_config();
      background--;
    end
  join_none
  repeat (5)
    @(posedge clk_rx);
  #1.1;
  rst_rx_n = 1'b0;
  repeat (10)
    @(posedge clk_rx);
  #0.5;
  rst_rx_n = 1'b1;
  while (u_config.busy)
    @(posedge clk_rx);

  // Frame C raises cfg_rx_dv together with the port's release, two edges
  // before the receiver's reset ends, so it is ignored. The sending process
  // picks a request up at an edge and drives the first byte 1 ns after the
  // next one, so the request goes in two edges early.
  rst_rx_n = 1'b0;
  repeat (6)
    @(posedge clk_rx);
  #4.0;
  u_config.add_register(REG_PRES_OFFSET + 8'(4 * 3), 32'h7777_0001);
  background++;
  fork
    begin
      send_config();
      background--;
    end
  join_none
  @(posedge clk_rx);
  @(posedge clk_rx);
  #0.5;
  rst_rx_n = 1'b1;
  wait (background == 0);

  // Frame D raises cfg_rx_dv one edge later, in the first cycle after the
  // receiver's reset ends, and is received
  rst_rx_n = 1'b0;
  repeat (6)
    @(posedge clk_rx);
  #0.5;
  rst_rx_n = 1'b1;
  u_config.add_register(REG_IDLE_SLOPE + 8'(4 * 3), 32'h0000_0155);
  send_config();
  config_applied++;
  wait_mac(50);

  expect_status(STS_REGISTERS + 6'(4 * 2 + 1), 32'd107, "IDLE_SLOPE[2] from the committed frame");
  expect_status(STS_REGISTERS + 6'(4 * 2 + 2), offsets[2], "PRES_OFFSET[2] after the cut frame");
  expect_status(STS_REGISTERS + 6'(4 * 3 + 2), offsets[3], "PRES_OFFSET[3] after the ignored frame");
  expect_status(STS_REGISTERS + 6'(4 * 3 + 1), 32'h0000_0155, "IDLE_SLOPE[3] after the frame at the release");
  expect_status(STS_REGISTERS + 6'd0, stream_ctrl_value(0, 1), "STREAM_CTRL[0] kept");
  settle();
  expect_status(STS_CONFIG_APPLIED, 32'(config_applied), "CONFIG_APPLIED");
  expect_status(STS_CONFIG_DROPPED, dropped, "CONFIG_DROPPED");

  wait (background == 0);
  finish_run();
  check_line_accounting();
endtask

// Three lines of one stream while the lane is held. The first two fill its
// region, so the third must wait until the first frame has left, and all
// three frames must come out whole. Every stream in turn.
task automatic region_fill_case();
  int frames;
  int skipped;

  enabled = 8'hFF;
  load_templates(8'hEC, 0);
  write_streams(8'hFF);
  wait_config();
  wait_map();
  for (int s = 0; s < 8; s++) begin
    frames = u_scoreboard.frames_matched[s];
    skipped = u_scoreboard.lines_skipped[s];
    hold_force = 1;
    for (int k = 0; k < 3; k++)
      send_line(library_line(GROUP_MEDIUM, s, k));
    wait_mac(300);
    hold_force = 0;
    wait_quiet(100);
    if (u_scoreboard.frames_matched[s] - frames != 3 || u_scoreboard.lines_skipped[s] != skipped)
      fail($sformatf("stream %0d sent %0d of 3 lines that filled its region, %0d skipped", s,
                     u_scoreboard.frames_matched[s] - frames, u_scoreboard.lines_skipped[s] - skipped));
  end
endtask

// Three of the largest lines of one stream, back to back with the lane free.
// Each line after the first is ready while the frame ahead is on the lane and
// the region has no room for the whole frame, so it starts because that frame
// is draining, and its writes then wait for the merge's reads. Every stream
// in turn.
task automatic draining_start_case();
  int mark;
  int frames;
  int skipped;
  int frame_words;
  int room;
  int most_room;
  longint sent;
  longint ready [3];
  int order [$];

  u_ppi.blanking = 16;
  most_room = 0;
  for (int s = 0; s < 8; s++) begin
    mark = u_scoreboard.received.size();
    frames = u_scoreboard.frames_matched[s];
    skipped = u_scoreboard.lines_skipped[s];
    for (int k = 0; k < 3; k++) begin
      send_line(library_line(GROUP_WORKLOAD, s, k));
      ready[k] = edge_count;
    end
    wait_quiet(100);

    order.delete();
    for (int i = mark; i < u_scoreboard.received.size(); i++)
      if (u_scoreboard.received[i].stream == s)
        order.push_back(i);
    if (order.size() != 3 || u_scoreboard.frames_matched[s] - frames != 3 ||
        u_scoreboard.lines_skipped[s] != skipped) begin
      fail($sformatf("stream %0d sent %0d of 3 lines that started on a draining region, %0d skipped", s,
                     u_scoreboard.frames_matched[s] - frames, u_scoreboard.lines_skipped[s] - skipped));
      continue;
    end

    // Room when the line was ready, at most the region less the frame ahead,
    // plus what that frame had sent and the prefetch's lead of eight words
    frame_words = 1 + (u_scoreboard.header_length(s) +
                       u_scoreboard.line_bytes(library_line(GROUP_WORKLOAD, s, 0)) + 7) / 8;
    for (int k = 1; k < 3; k++) begin
      sent = ready[k] - u_scoreboard.received[order[k - 1]].start_edge;
      if (sent < 0)
        sent = 0;
      room = 256 - frame_words + int'(sent / 8) + 8;
      if (room > most_room)
        most_room = room;
      if (room >= frame_words)
        fail($sformatf("stream %0d line %0d was ready with room for %0d words, its frame needs %0d, so the case did not arise",
                       s, k, room, frame_words));
      else if (u_scoreboard.received[order[k]].start_edge - u_scoreboard.received[order[k - 1]].start_edge >
               FRAME_SPACE)
        fail($sformatf("stream %0d frame %0d did not follow the frame ahead on the lane, so it was not written while that frame was read",
                       s, k));
    end
  end
  $display("bank: 16 lines started on a draining region with room for at most %0d of their %0d words", most_room,
           frame_words);
endtask

// =============================================================================
// bank : one stream from one bank, and one stream back to back
// =============================================================================
task automatic run_bank();
  int line;
  int streams[$];

  configure(8'h13, 1023, 32'h1);
  streams = '{0, 4, 1};

  // Paced a little slower than the lane, so no line is dropped
  foreach (streams[i]) begin
    for (int k = 0; k < 3; k++) begin
      line = library_line(GROUP_WORKLOAD, streams[i], k);
      u_ppi.blanking = 1260 - burst_cycles(u_scoreboard.line_bytes(line));
      send_line(line);
    end
    wait_quiet(100);
  end
  if (u_scoreboard.pending_total() > 0)
    fail("a line of a single stream was dropped");

  // Back to back at the full CSI-2 rate
  u_ppi.blanking = 16;
  for (int k = 0; k < 4; k++)
    send_line(library_line(GROUP_MEDIUM, 0, k));
  for (int k = 3; k < 5; k++)
    send_line(library_line(GROUP_WORKLOAD, 0, k));
  wait_quiet(200);

  region_fill_case();
  draining_start_case();

  finish_run();
  check_line_accounting();
endtask

// =============================================================================
// underrun : gapped express source, underrun, reset in mid-frame
// =============================================================================
task automatic run_underrun();
  int id;
  int late;
  int on_time;
  logic [31:0] value;

  configure(8'h02, 900, 32'h1);
  id = 0;

  // A gap well inside the lead: 128 bytes given in 32 cycles, 30 idle
  send_express(id, 400, 0, 32, 30);
  id++;
  wait_quiet(60);

  // A gap far beyond the lead ends the frame early
  send_express(id, 400, 0, 20, 300, 1);
  id++;
  send_express(id, 150);
  id++;
  wait_quiet(60);
  if (u_scoreboard.express_underruns != 1)
    fail($sformatf("%0d underruns seen, expected 1", u_scoreboard.express_underruns));
  settle();
  expect_status(STS_EXPRESS_UNDERRUNS, 32'd1, "EXPRESS_UNDERRUNS");

  // An 80-byte frame pauses before its last word for 50 to 66 cycles, which
  // puts the underrun around the moment that word arrives. Each frame is
  // followed by a whole one. A frame whose every word j from 1 on was taken
  // by edge p + 4j - 1, with its first byte on the lane after edge p, must
  // not underrun. Both outcomes must occur.
  late = 0;
  on_time = 0;
  for (int gap = 50; gap <= 66; gap++) begin
    int mark;
    int frame;
    bit due;
    mark = u_scoreboard.received.size();
    frame = u_express.first_edges.size();
    send_express(id, 80, 0, 19, gap, 1);
    id++;
    send_express(id, 64);
    id++;
    wait_quiet(60);
    if (u_scoreboard.received.size() != mark + 2) begin
      fail($sformatf("gap %0d: %0d frames seen, expected 2", gap, u_scoreboard.received.size() - mark));
      continue;
    end
    due = 1;
    for (int j = 1; j < u_express.word_edges[frame].edges.size(); j++)
      if (u_express.word_edges[frame].edges[j] > u_scoreboard.received[mark].start_edge + 4 * j - 1)
        due = 0;
    if (u_scoreboard.received[mark].underrun)
      late++;
    else
      on_time++;
    if (due && u_scoreboard.received[mark].underrun)
      fail($sformatf("gap %0d: underrun although every word came in time", gap));
  end
  $display("underrun: a pause before the last word gave %0d underruns and %0d whole frames", late, on_time);
  if (late == 0 || on_time == 0)
    fail("the pauses did not reach both sides of the underrun");

  // Underrun of a frame that preempted a stream frame
  background++;
  fork
    begin
      send_line(library_line(GROUP_WORKLOAD, 1, 1));
      background--;
    end
  join_none
  wait_lane(2, 300, "stream frame");
  send_express(id, 300, 0, 16, 200, 1);
  id++;
  wait (background == 0);
  wait_quiet(100);
  if (u_scoreboard.express_underruns != 2 + late)
    fail($sformatf("%0d underruns seen, expected %0d", u_scoreboard.express_underruns, 2 + late));

  underrun_status_cases(id);

  // rst_mac_n while the source pauses after word 60 of a 600-byte frame,
  // before the lane has run out of its words
  late = u_express.words_taken;
  send_express(id, 600, 0, 60, 400);
  id++;
  send_express(id, 100);
  id++;
  wait_words(late + 60);
  wait_mac(100);
  frames_discarded = 1;
  monitor_armed = 1'b0;
  rst_mac_n = 1'b0;
  wait_mac(12);
  void'(u_scoreboard.express_pending.pop_front());
  u_scoreboard.forget_streams();
  u_monitor.restart();
  rst_mac_n = 1'b1;
  wait_mac(2);
  monitor_armed = 1'b1;
  u_scoreboard.express_matched = 0;
  u_scoreboard.express_underruns = 0;
  mac_ctrl = 0;
  u_monitor.preemption = 0;
  u_scoreboard.preemption_enabled = 0;
  wait_quiet(100);

  finish_run();
  check_express_counters();
endtask

// =============================================================================
// sweep : every queue region filled at the stream count given by +streams
// =============================================================================
// Runs only in the sweep build, where the design is built with that count.
task automatic run_sweep();
  int streams;
  int region;
  int frame_words;
  int capacity;
  logic [31:0] value;

  streams = 8;
  void'($value$plusargs("streams=%d", streams));
  configure(8'((1 << streams) - 1), 1000, 32'h1);

  // The lane is held, so no frame leaves and every region fills. Lines of a
  // full region wait and are dropped once the line buffer is almost full.
  hold_force = 1;
  for (int k = 0; k < 14; k++)
    for (int s = 0; s < streams; s++)
      send_line(library_line(GROUP_FILL, s, k));
  wait_mac(2000);
  for (int s = 0; s < streams; s++) begin
    read_status(STS_LINES_DROPPED + 6'(s), value);
    if (value == 0)
      fail($sformatf("stream %0d: no line dropped, so its region never filled", s));
  end
  for (int s = streams; s < 8; s++)
    expect_status(STS_REGISTERS + 6'(4*s), 32'd0, "STREAM_CTRL of a stream not built");

  // Every built stream has frames queued and none leaves
  read_status(STS_STATUS, value);
  if (value[31:1] !== {15'd0, 1'b0, 8'((1 << streams) - 1), 7'd0})
    fail($sformatf("STATUS reads %08h with every region full, bits 8 to %0d expected and no other above bit 0",
                   value, 7 + streams));
  hold_force = 0;
  wait_quiet(400, 400000);

  // Frames that the region held before its first dropped line, or all of
  // them when no frame came after a dropped line
  for (int s = 0; s < streams; s++) begin
    int held;
    region = (s + 4 < streams || s >= 4) ? 256 : 512;
    frame_words = 1 + (u_scoreboard.header_length(s) + 420 + 7) / 8;
    capacity = region / frame_words;
    held = u_scoreboard.frames_before_skip[s] >= 0 ? u_scoreboard.frames_before_skip[s] :
                                                     u_scoreboard.frames_matched[s];
    read_status(STS_LINES_DROPPED + 6'(s), value);
    $display("sweep: %0d streams, stream %0d: region of %0d words for %0d frames held %0d; %0d frames sent, %0d lines dropped",
             streams, s, region, capacity, held, u_scoreboard.frames_matched[s], value);
    if (held < capacity || held > capacity + 1)
      fail($sformatf("stream %0d held %0d frames, its region of %0d words holds %0d", s, held, region, capacity));
  end
  finish_run();
  check_line_accounting();
endtask

`include "ctb_idle_tests.svh"
`include "ctb_status_tests.svh"
