// =============================================================================
// ctb_change_tests.svh : settings changed under lines in flight
// =============================================================================

// =============================================================================
// Settings and templates of stream 0
// =============================================================================
typedef struct {
  int          variant;
  bit          format;
  bit          vlan;
  int          header_length;
  logic [31:0] offset;
} line_setting_t;

localparam logic [5:0] DT_RAW8  = 6'h2A;
localparam logic [5:0] DT_RAW10 = 6'h2B;
localparam logic [5:0] DT_RAW12 = 6'h2C;

// Variant 1 differs from variant 0 in words 0 to 5 only (byte 1 is B1 in
// variant 0 and B5 in variant 1)
function automatic logic [7:0] template_byte(int variant, int index);
  logic [7:0] value;
  value = 8'(8'h30 + 7 * index);
  if (index == 1)
    value = 8'hB1;
  if (variant == 1 && index < 48)
    value = value ^ 8'h04;
  return value;
endfunction

function automatic logic [63:0] template_word(int variant, int word);
  logic [63:0] value;
  for (int b = 0; b < 8; b++)
    value[8*b +: 8] = template_byte(variant, 8 * word + b);
  return value;
endfunction

function automatic logic [31:0] control_word(line_setting_t setting, logic [5:0] data_type);
  return {1'b0, 7'(setting.header_length), 2'b00, data_type, 13'd0, setting.vlan, setting.format, 1'b1};
endfunction

function automatic string setting_name(line_setting_t setting);
  return $sformatf("format %0d, header length %0d, VLAN %0d, PRES_OFFSET %08h, template %0d",
                   setting.format, setting.header_length, setting.vlan, setting.offset, setting.variant);
endfunction

// =============================================================================
// Lines and expected frames
// =============================================================================
line_setting_t change_settings [2];
logic [5:0]    change_type;
byte_queue_t   change_lines[$];
bit            change_accepted[$];
int            change_required[$];     // setting the frame must use, -1 for either
int            change_numbers[$];
int            change_accepted_count;
int            change_oversize;
int            change_window_ns;

task automatic restart_change(logic [5:0] data_type);
  change_type = data_type;
  change_lines.delete();
  change_accepted.delete();
  change_required.delete();
  change_numbers.delete();
  change_accepted_count = 0;
  change_oversize = 0;
  change_window_ns = 400;
  frames_kept = 1;
  kept_frames.delete();
endtask

// Raw bytes 0 and 5 carry the line index, since they come first in their
// RAW10 group and survive the repacking
function automatic byte_queue_t change_payload(int line, int length);
  byte_queue_t data;
  for (int i = 0; i < length; i++)
    data.push_back(8'(line * 13 + i * 29 + (i >> 3)));
  if (length > 5) begin
    data[0] = 8'(line);
    data[5] = 8'(line) ^ 8'h5A;
  end
  return data;
endfunction

function automatic byte_queue_t repack(byte_queue_t data, logic [5:0] data_type);
  byte_queue_t packed_data;
  logic [39:0] bits;
  int whole;
  if (data_type == DT_RAW10) begin
    whole = data.size() - data.size() % 5;
    for (int i = 0; i < whole; i += 5) begin
      bits = '0;
      for (int p = 0; p < 4; p++)
        bits = {bits[29:0], data[i + p], 2'(data[i + 4] >> (2 * p))};
      for (int b = 4; b >= 0; b--)
        packed_data.push_back(bits[8*b +: 8]);
    end
  end
  else if (data_type == DT_RAW12) begin
    whole = data.size() - data.size() % 3;
    for (int i = 0; i < whole; i += 3) begin
      bits = {16'd0, data[i], data[i + 2][3:0], data[i + 1], data[i + 2][7:4]};
      for (int b = 2; b >= 0; b--)
        packed_data.push_back(bits[8*b +: 8]);
    end
  end
  else
    whole = 0;
  for (int i = whole; i < data.size(); i++)
    packed_data.push_back(data[i]);
  return packed_data;
endfunction

// The unpacker's view at the header decides acceptance; the caller passes
// the header length of the map then in force
task automatic send_change_line(int length, int header_length, int required = -1);
  int line;
  bit accepted;
  line = change_lines.size();
  accepted = header_length + length + 4 <= 1522;
  change_lines.push_back(change_payload(line, length));
  change_accepted.push_back(accepted);
  change_required.push_back(required);
  change_numbers.push_back(change_accepted_count);
  if (accepted)
    change_accepted_count++;
  else
    change_oversize++;
  send_packet(2'd0, change_type, change_payload(line, length));
endtask

// Field of the given bytes, most significant byte first
function automatic void put_field(ref byte_queue_t data, input int at, input logic [31:0] value,
                                  input int bytes);
  for (int b = 0; b < bytes; b++)
    data[at + b] = value[8 * (bytes - 1 - b) +: 8];
endfunction

function automatic byte_queue_t expected_frame(line_setting_t setting, int line, logic [31:0] frame_sequence,
                                               logic [31:0] stamp);
  byte_queue_t frame;
  byte_queue_t payload;
  logic [16:0] sum;
  int e;
  int frame_bytes;

  payload = setting.format ? repack(change_lines[line], change_type) : change_lines[line];
  frame_bytes = setting.header_length + payload.size();
  for (int j = 0; j < setting.header_length; j++)
    frame.push_back(template_byte(setting.variant, j));

  if (!setting.format) begin
    e = setting.vlan ? 18 : 14;
    put_field(frame, e + 2, frame_sequence, 1);
    put_field(frame, e + 12, stamp, 4);
    put_field(frame, e + 20, 32'(payload.size()), 2);
  end
  else begin
    put_field(frame, 16, 16'(frame_bytes - 14), 2);
    put_field(frame, 24, 32'd0, 2);
    put_field(frame, 38, 16'(frame_bytes - 34), 2);
    put_field(frame, 40, 32'd0, 2);
    put_field(frame, 44, frame_sequence[15:0], 2);
    put_field(frame, 46, stamp, 4);
    put_field(frame, 54, frame_sequence[31:16], 2);
    put_field(frame, 56, 16'(payload.size()), 2);
    put_field(frame, 58, {17'd0, 15'(change_numbers[line])}, 2);
    put_field(frame, 60, 32'd0, 2);
    sum = '0;
    for (int i = 14; i < 34; i += 2)
      sum = 17'(sum[15:0]) + 17'({frame[i], frame[i + 1]}) + 17'(sum[16]);
    sum = 17'(sum[15:0]) + 17'(sum[16]);
    put_field(frame, 24, {16'd0, ~sum[15:0]}, 2);
  end

  foreach (payload[i])
    frame.push_back(payload[i]);
  while (frame.size() < MIN_FRAME)
    frame.push_back(8'h00);
  return frame;
endfunction

function automatic logic [31:0] frame_stamp(lane_frame frame, line_setting_t setting);
  int at;
  at = setting.format ? 46 : (setting.vlan ? 18 : 14) + 12;
  if (frame.data.size() < at + 4)
    return '0;
  return {frame.data[at], frame.data[at + 1], frame.data[at + 2], frame.data[at + 3]};
endfunction

// Line whose index bytes sit where this setting puts the payload, or -1
function automatic int frame_line(lane_frame frame, line_setting_t setting, int first);
  int at;
  at = setting.header_length;
  if (frame.data.size() < at + 6)
    return -1;
  for (int line = first; line < change_lines.size(); line++)
    if (change_lines[line].size() > 5 && frame.data[at] == 8'(line) &&
        frame.data[at + 5] == (8'(line) ^ 8'h5A))
      return line;
  return -1;
endfunction

// Empty when the frame is exactly the line built with this one setting
function automatic string frame_mismatch(lane_frame frame, int choice, int line, logic [31:0] frame_sequence);
  line_setting_t setting;
  byte_queue_t expected;
  logic [31:0] stamp;
  logic [31:0] lag;
  setting = change_settings[choice];
  stamp = frame_stamp(frame, setting);
  lag = stamp - setting.offset - packet_header_times[line][31:0];
  expected = expected_frame(setting, line, frame_sequence, stamp);
  if (frame.data.size() != expected.size())
    return $sformatf("%0d bytes, expected %0d", frame.data.size(), expected.size());
  if (lag > 32'(change_window_ns))
    return $sformatf("presentation time %08h is %0d ns from the line start plus PRES_OFFSET", stamp,
                     $signed(lag));
  foreach (expected[i])
    if (frame.data[i] != expected[i])
      return $sformatf("byte %0d is %02h, expected %02h", i, frame.data[i], expected[i]);
  return "";
endfunction

// Every stream frame must be one line built wholly with one of the two
// settings. Lines not sent must be counted in LINES_DROPPED[0].
task automatic check_change_frames(string what);
  logic [31:0] value;
  lane_frame frame;
  string reason [2];
  int next_line;
  int frame_sequence;
  int skipped;
  int line;
  int matched;
  int found;

  next_line = 0;
  frame_sequence = 0;
  skipped = 0;
  foreach (kept_frames[f]) begin
    frame = kept_frames[f];
    if (frame.data.size() + 4 > 1522)
      fail($sformatf("%s: stream 0 frame of %0d bytes, %0d with its FCS, exceeds 1,522 bytes", what,
                     frame.data.size(), frame.data.size() + 4));
    if (frame.underrun || frame.bad) begin
      fail($sformatf("%s: stream 0 frame %0d ended in error", what, frame_sequence));
      frame_sequence++;
      continue;
    end

    matched = -1;
    line = -1;
    found = -1;
    for (int choice = 0; choice < 2 && matched < 0; choice++) begin
      line = frame_line(frame, change_settings[choice], next_line);
      reason[choice] = "matches no line sent";
      if (line < 0)
        continue;
      found = line;
      reason[choice] = frame_mismatch(frame, choice, line, 32'(frame_sequence));
      if (reason[choice] == "")
        matched = choice;
    end

    if (matched < 0) begin
      fail($sformatf("%s: stream 0 frame %0d of %0d bytes (line %0d) is not built wholly with one setting; against %s: %s; against %s: %s",
                     what, frame_sequence, frame.data.size(), found, setting_name(change_settings[0]), reason[0],
                     setting_name(change_settings[1]), reason[1]));
      if (found >= 0)
        line = found;
      else begin
        frame_sequence++;
        continue;
      end
    end

    for (int k = next_line; k < line; k++)
      if (change_accepted[k]) begin
        skipped++;
        if (change_required[k] >= 0)
          fail($sformatf("%s: line %0d, sent after the new settings were in place, never came out", what, k));
      end
    if (matched >= 0 && change_required[line] >= 0 && change_required[line] != matched)
      fail($sformatf("%s: line %0d, sent after the new settings were in place, was built with %s", what,
                     line, setting_name(change_settings[matched])));
    next_line = line + 1;
    frame_sequence++;
  end
  for (int k = next_line; k < change_lines.size(); k++)
    if (change_accepted[k]) begin
      skipped++;
      if (change_required[k] >= 0)
        fail($sformatf("%s: line %0d, sent after the new settings were in place, never came out", what, k));
    end

  settle();
  expect_status(STS_FRAMES_SENT, 32'(kept_frames.size()), $sformatf("%s: FRAMES_SENT[0]", what));
  expect_status(STS_LINES_DROPPED, 32'(skipped), $sformatf("%s: LINES_DROPPED[0]", what));
  expect_status(STS_OVERSIZE_LINES, 32'(change_oversize), $sformatf("%s: OVERSIZE_LINES", what));
  expect_status(STS_LINE_BUFFER_FULL, 32'd0, $sformatf("%s: LINE_BUFFER_FULL", what));
  expect_status(STS_CONFIG_DROPPED, 32'd0, $sformatf("%s: CONFIG_DROPPED", what));
  $display("%s: %0d lines, %0d frames, %0d lines dropped, %0d oversize", what, change_lines.size(),
           kept_frames.size(), skipped, change_oversize);
endtask

task automatic setup_change_stream(line_setting_t setting);
  for (int w = 0; w < 8; w++)
    u_config.add(KIND_TEMPLATE, 8'(w), template_word(setting.variant, w));
  send_config();
  config_applied++;
  u_config.add_register(REG_STREAM_CTRL, control_word(setting, change_type));
  u_config.add_register(REG_IDLE_SLOPE, 32'd1000);
  u_config.add_register(REG_PRES_OFFSET, setting.offset);
  send_config();
  config_applied++;
  wait_config();
  wait_map();
  send_short(2'd0, DT_FRAME_START);
endtask

task automatic wait_burst();
  while (ppi_active == 2'b00)
    @(posedge clk_mac);
endtask

// =============================================================================
// Configuration frame timing
// =============================================================================
// Edge after the last byte of the latest configuration frame, taken on
// clk_mac to within one cycle, and the offsets of such edges from the last
// byte of each line that a sweep has produced
longint config_end_edge;
bit     config_frame_on;
int     alignments[int];

initial begin
  config_end_edge = -1;
  config_frame_on = 0;
end

always @(posedge clk_mac) begin
  if (config_frame_on && cfg_rx_dv !== 1'b1)
    config_end_edge = edge_count;
  config_frame_on = cfg_rx_dv === 1'b1;
end

// Longest run of consecutive offsets seen
function automatic int alignment_span();
  int best;
  int run;
  int previous;
  best = 0;
  run = 0;
  previous = 0;
  foreach (alignments[offset]) begin
    run = run > 0 && offset == previous + 1 ? run + 1 : 1;
    previous = offset;
    if (run > best)
      best = run;
  end
  return best;
endfunction

// =============================================================================
// settings_frame : one configuration frame's settings and template per line
// =============================================================================
// Groups of three short lines of stream 0 leave the packetizer while a
// configuration frame swaps the stream between two settings. The frame goes
// out 0 to 95 cycles after the first burst starts, so that the check cycles
// of some line straddle every edge of the frame's commands.
task automatic settings_sweep(string what, bit with_template, int trials);
  int current;
  int other;
  int first;
  int line_spacing;

  alignments.delete();
  line_spacing = 0;
  current = 0;
  for (int trial = 0; trial < trials; trial++) begin
    other = 1 - current;
    first = change_lines.size();
    background++;
    fork
      begin
        for (int k = 0; k < 3; k++)
          send_change_line(24, change_settings[current].header_length);
        background--;
      end
    join_none
    wait_burst();
    wait_mac(trial / 2);
    if (with_template)
      for (int w = 0; w < 6; w++)
        u_config.add(KIND_TEMPLATE, 8'(w), template_word(change_settings[other].variant, w));
    u_config.add_register(REG_PRES_OFFSET, change_settings[other].offset);
    u_config.add_register(REG_STREAM_CTRL, control_word(change_settings[other], change_type));
    send_config();
    config_applied++;
    wait (background == 0);
    for (int line = first; line < change_lines.size(); line++) begin
      alignments[int'(config_end_edge - packet_end_edges[line])] = 1;
      if (line > first && packet_end_edges[line] - packet_end_edges[line - 1] > line_spacing)
        line_spacing = int'(packet_end_edges[line] - packet_end_edges[line - 1]);
    end
    current = other;
  end
  wait_config();
  wait_map();

  // Settled lines use the settings last written
  for (int k = 0; k < 2; k++)
    send_change_line(24, change_settings[current].header_length, current);
  wait_quiet(200);

  // The commands take effect a fixed number of cycles after the frame's
  // last byte, so a run of offsets as long as the line spacing puts the
  // check cycles of some line against every edge of the command group
  $display("%s: configuration frames ended at %0d consecutive offsets from the end of a line", what,
           alignment_span());
  if (alignment_span() < line_spacing)
    fail($sformatf("%s: configuration frames ended at only %0d consecutive offsets from the end of a line, the lines are %0d cycles apart",
                   what, alignment_span(), line_spacing));
  check_change_frames(what);
endtask

task automatic run_settings_frame();
  u_ppi.blanking = 16;

  // PRES_OFFSET then STREAM_CTRL, no template write
  change_settings[0] = '{variant: 0, format: 0, vlan: 0, header_length: 40, offset: 32'h0100_0000};
  change_settings[1] = '{variant: 0, format: 0, vlan: 1, header_length: 44, offset: 32'h0280_0000};
  restart_change(DT_RAW8);
  setup_change_stream(change_settings[0]);
  settings_sweep("settings without template", 0, 192);

  // Template words 0 to 5, PRES_OFFSET and STREAM_CTRL in one frame
  restart_bench();
  reset_all();
  change_settings[0] = '{variant: 0, format: 0, vlan: 1, header_length: 46, offset: 32'h0100_0000};
  change_settings[1] = '{variant: 1, format: 0, vlan: 0, header_length: 37, offset: 32'h0280_0000};
  restart_change(DT_RAW8);
  setup_change_stream(change_settings[0]);
  settings_sweep("settings with template", 1, 192);
endtask

// =============================================================================
// settings_map : format and header length of a line follow its header
// =============================================================================
// A STREAM_CTRL write reaches the packetizer at once but the CSI-side map
// some cycles later, so a line whose payload is still arriving was checked
// and packed with the old map. Delays are from the start of its burst.
task automatic map_change_case(string what, int length, int settled_length, int delays[$],
                               bit reverse = 0);
  int current;
  int other;
  int straddled;
  longint change_edge;
  longint header_edge;
  logic [31:0] control;

  current = reverse;
  straddled = 0;
  foreach (delays[d]) begin
    int line;
    other = 1 - current;
    line = change_lines.size();
    background++;
    fork
      begin
        send_change_line(length, change_settings[current].header_length);
        background--;
      end
    join_none
    wait_burst();
    wait_mac(delays[d]);
    control = control_word(change_settings[other], change_type);
    u_config.add_register(REG_STREAM_CTRL, control);
    send_config();
    config_applied++;

    wait (background == 0);

    // Commands apply within 40 cycles of the frame's last byte
    change_edge = config_end_edge;
    header_edge = edge_count - longint'((ptp_time - packet_header_times[line]) >> 3);
    if (change_edge > header_edge + 20 && change_edge + 40 < packet_end_edges[line])
      straddled++;

    wait_config();
    wait_map();
    wait_mac(20);
    send_change_line(settled_length, change_settings[other].header_length, other);

    // A long line is queued whole before it leaves, so the lane stays idle
    // for some hundred cycles after its burst
    wait_quiet(600);
    current = other;
  end
  $display("%s: %0d of %0d changes came inside the line's payload", what, straddled, delays.size());
  if (straddled == 0)
    fail($sformatf("%s: no change came inside a line's payload", what));
endtask

task automatic check_raw10_packing();
  byte_queue_t raw;
  byte_queue_t stored;
  byte_queue_t own;
  for (int line = 0; line < 512; line++)
    if (u_scoreboard.line_stream(line) == 1 && u_scoreboard.line_dt(line) == DT_RAW10 &&
        u_scoreboard.line_bytes(line) >= 10) begin
      raw = u_scoreboard.raw_payload(line);
      stored = u_scoreboard.packed_payload(line);
      own = repack(raw, DT_RAW10);
      if (own != stored)
        fail($sformatf("RAW10 packing of library line %0d differs from the model's", line));
      return;
    end
  fail("no RAW10 line of a format 1 stream in the library to check the packing against");
endtask

task automatic run_settings_map();
  int delays[$];
  check_raw10_packing();

  // Format, RFC 4175 to IEEE 1722 and back, RAW10 of 565 bytes
  change_settings[0] = '{variant: 0, format: 1, vlan: 0, header_length: 62, offset: 32'h0100_0000};
  change_settings[1] = '{variant: 0, format: 0, vlan: 0, header_length: 62, offset: 32'h0100_0000};
  restart_change(DT_RAW10);
  setup_change_stream(change_settings[0]);
  delays = '{0, 0, 60, 60, 120, 120, 200, 200, 360, 360};
  map_change_case("format change", 565, 565, delays);
  check_change_frames("format change");

  // Header length 36 to 64 and back, RAW8 at the size limit
  restart_bench();
  reset_all();
  change_settings[0] = '{variant: 0, format: 0, vlan: 0, header_length: 36, offset: 32'h0100_0000};
  change_settings[1] = '{variant: 0, format: 0, vlan: 0, header_length: 64, offset: 32'h0100_0000};
  restart_change(DT_RAW8);
  setup_change_stream(change_settings[0]);
  delays = '{200};
  map_change_case("header length 36 to 64", 1482, 1454, delays);
  send_change_line(1482, 64);
  wait_quiet(600);
  delays = '{200};
  map_change_case("header length 64 to 36", 1454, 1482, delays, 1);
  check_change_frames("header length change");
endtask

// =============================================================================
// express_recover : express latency on an idle link after an underrun
// =============================================================================
// Frame A underruns when word j comes late by the given cycles past its
// deadline, and frame B follows at once. When B's first word comes with the
// lane idle for an inter-packet gap, its preamble must start within six
// cycles.
task automatic run_express_recover();
  int shapes [4][2];
  int id;
  int checked;
  int underruns;
  logic [31:0] value;

  shapes = '{'{263, 23}, '{138, 5}, '{400, 40}, '{100, 12}};
  id = 0;
  checked = 0;
  underruns = 0;
  foreach (shapes[s])
    for (int late = -3; late <= 10; late++) begin
      int frame;
      int mark;
      int length;
      int word;
      int latency;
      longint deadline;
      longint taken;
      length = shapes[s][0];
      word = shapes[s][1];
      frame = u_express.first_edges.size();
      mark = u_scoreboard.received.size();

      // Pause that makes word `word` late by about `late` edges, found by
      // measuring the source and the merge together
      send_express(id, length, 0, word, 3 * word + 2 - (2 * word) / 7 + late, 1);
      send_express(id + 1, 150 - 4 * s);
      id += 2;
      wait_quiet(60);
      if (u_scoreboard.received.size() != mark + 2) begin
        fail($sformatf("%0d-byte frame, word %0d: %0d frames seen, expected 2", length, word,
                       u_scoreboard.received.size() - mark));
        continue;
      end

      deadline = u_scoreboard.received[mark].start_edge + 4 * word - 1;
      taken = u_express.word_edges[frame].edges[word];
      if (u_scoreboard.received[mark].underrun)
        underruns++;
      settle();
      expect_status(STS_EXPRESS_UNDERRUNS, 32'(underruns),
                    $sformatf("EXPRESS_UNDERRUNS after a %0d-byte frame with word %0d %0d edges late",
                              length, word, taken - deadline));

      $display("express_recover: %0d-byte frame, word %0d taken %0d edges after its deadline, %0s, next frame %0d cycles after its first word",
               length, word, taken - deadline, u_scoreboard.received[mark].underrun ? "underrun" : "whole",
               u_scoreboard.received[mark + 1].start_edge - u_express.first_edges[frame + 1]);
      if (!u_scoreboard.received[mark].underrun ||
          u_express.first_edges[frame + 1] <= u_scoreboard.received[mark].end_edge + IPG_BYTES)
        continue;
      checked++;
      latency = int'(u_scoreboard.received[mark + 1].start_edge - u_express.first_edges[frame + 1]);
      if (latency > 6)
        fail($sformatf("express frame after the underrun of a %0d-byte frame (word %0d %0d edges late): first word at edge %0d, lane idle for %0d cycles, preamble %0d cycles later, the limit is 6",
                       length, word, taken - deadline, u_express.first_edges[frame + 1],
                       u_express.first_edges[frame + 1] - u_scoreboard.received[mark].end_edge - 1, latency));
    end

  $display("express_recover: %0d underruns, %0d frames checked on an idle link", underruns, checked);
  if (checked == 0)
    fail("no express frame followed an underrun on an idle link");
  finish_run();
  check_express_counters();
endtask
