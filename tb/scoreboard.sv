// =============================================================================
// scoreboard.sv : line library and expected frame comparison
// =============================================================================

module scoreboard
  import ctb_tb_pkg::*;
(
  input longint edge_count
);

  // ---------------------------------------------------------------------------
  // Line library from the reference model
  // ---------------------------------------------------------------------------
  localparam int LIBRARY_WORDS = 32768;
  localparam int LIBRARY_LINES = 512;
  localparam logic [31:0] NOT_STORED = 32'hFFFF_FFFF;

  logic [31:0] vectors [LIBRARY_WORDS];
  logic [31:0] index [LIBRARY_LINES * 8];
  logic [31:0] groups [24];
  logic [63:0] templates [128];
  logic [31:0] stream_ctrl [8];


  initial begin
    foreach (index[i])
      index[i] = '0;
    $readmemh("tests/cases/ctb_lines.hex", vectors);
    $readmemh("tests/cases/ctb_line_index.hex", index);
    $readmemh("tests/cases/ctb_groups.hex", groups);
    $readmemh("tests/cases/ctb_templates.hex", templates);
    $readmemh("tests/cases/ctb_streams.hex", stream_ctrl);
  end

  function automatic int line_id(int group, int stream, int k);
    logic [31:0] members;
    int position;
    members = groups[3*group + 2];
    if (!members[stream] || k >= int'(groups[3*group + 1]))
      $fatal(1, "library group %0d has no line %0d of stream %0d", group, k, stream);
    position = $countones(members & ((32'd1 << stream) - 1));
    return int'(groups[3*group]) + position * int'(groups[3*group + 1]) + k;
  endfunction

  function automatic int line_stream(int line);
    return int'(index[8*line]);
  endfunction

  function automatic logic [1:0] line_vc(int line);
    return index[8*line + 1][9:8];
  endfunction

  function automatic logic [5:0] line_dt(int line);
    return index[8*line + 1][5:0];
  endfunction

  function automatic int line_bytes(int line);
    return int'(index[8*line + 2]);
  endfunction

  function automatic logic [31:0] line_check(int line);
    return index[8*line + 7];
  endfunction

  function automatic logic [7:0] library_byte(int offset);
    return vectors[offset / 4][8*(offset % 4) +: 8];
  endfunction

  // Raw payload, the same xorshift sequence as the reference model
  function automatic byte_queue_t raw_payload(int line);
    byte_queue_t data;
    logic [31:0] state;
    int count;
    count = line_bytes(line);
    state = 32'h9E37_79B9 ^ (32'(line) * 32'h85EB_CA6B);
    if (state == 0)
      state = 1;
    for (int i = 0; i < count; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      data.push_back(state[7:0]);
    end
    if (count >= 2) begin
      data[0] = 8'(line);
      data[1] = 8'hC0 | 8'(line >> 8);
    end
    return data;
  endfunction

  function automatic byte_queue_t packed_payload(int line);
    byte_queue_t data;
    logic [31:0] at;
    at = index[8*line + 4];
    if (at == NOT_STORED)
      return raw_payload(line);
    for (int i = 0; i < line_bytes(line); i++)
      data.push_back(library_byte(int'(at) + i));
    return data;
  endfunction

  function automatic byte_queue_t stamped_header(int line, int variant);
    byte_queue_t data;
    int at;
    at = int'(index[8*line + 5 + variant]);
    for (int i = 0; i < int'(index[8*line + 3]); i++)
      data.push_back(library_byte(at + i));
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Stream settings as configured
  // ---------------------------------------------------------------------------
  logic [31:0] offsets [8];
  int          time_window_ns;
  int          line_tolerance;
  int          preemption_enabled;   // MAC_CTRL[0] when the frames started, 2 while it changes

  function automatic bit stream_format(int stream);
    return stream_ctrl[stream][1];
  endfunction

  function automatic int header_length(int stream);
    return int'(stream_ctrl[stream][30:24]);
  endfunction

  function automatic int ethernet_end(int stream);
    return stream_ctrl[stream][2] ? 18 : 14;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected frames
  // ---------------------------------------------------------------------------
  class expected_line;
    int          line;
    int          stream;
    logic [7:0]  header_a[$];
    logic [7:0]  header_b[$];
    logic [7:0]  payload[$];
    logic [31:0] start_time;
    int          line_number;
    bit          allow_a;
    bit          allow_b;
    longint      queued_edge;
  endclass

  class expected_express;
    logic [7:0] data[$];
    bit         may_underrun;
  endclass

  expected_line    pending [8][$];
  expected_express express_pending[$];

  // Results
  logic [31:0] next_sequence [8];
  int          frames_matched [8];
  int          lines_skipped [8];
  int          frames_before_skip [8];
  bit          seen_new_template [8];
  int          express_matched;
  int          express_underruns;
  logic [31:0] last_lag [8];          // presentation time less line start and offset, last frame

  typedef struct {
    int     stream;          // -1 for express
    longint start_edge;
    longint end_edge;
    longint sent_edge;       // FRAMES_SENT or EXPRESS_SENT count
    longint queued_edge;     // earliest take of the line's first word, -1 if not known
    int     words;           // queue words of a stream frame
    int     skipped;         // lines of the stream skipped before it
    int     length;
    longint wire_bytes;
    int     fragments;
    int     first_fragment;
    int     last_fragment;
    int     line;
    bit     underrun;
    bit     preemptable;
  } record_t;

  record_t received[$];

  // Holds in frame data and in padding, by mPacket kind as in lane_frame
  int held_data [3];
  int held_padding [3];

  function automatic void count_holds(lane_frame frame, int length);
    foreach (frame.held_offsets[i])
      if (frame.held_offsets[i] >= length)
        held_padding[frame.held_kinds[i]]++;
      else
        held_data[frame.held_kinds[i]]++;
  endfunction

  initial begin
    time_window_ns     = 400;
    line_tolerance     = 0;
    preemption_enabled = 0;
    restart();
  end

  function automatic void restart();
    for (int s = 0; s < 8; s++) begin
      pending[s].delete();
      next_sequence[s]      = '0;
      frames_matched[s]     = 0;
      lines_skipped[s]      = 0;
      frames_before_skip[s] = -1;
      seen_new_template[s]  = 0;
      offsets[s]            = '0;
      last_lag[s]           = '1;
    end
    express_pending.delete();
    foreach (held_data[k]) begin
      held_data[k] = 0;
      held_padding[k] = 0;
    end
    express_matched   = 0;
    express_underruns = 0;
    received.delete();
  endfunction

  // After rst_mac_n the sequence counters restart and queued lines are lost
  function automatic void forget_streams();
    for (int s = 0; s < 8; s++) begin
      pending[s].delete();
      next_sequence[s]     = '0;
      seen_new_template[s] = 0;
    end
  endfunction

  function automatic void expect_line(int line, logic [31:0] start_time, int line_number,
                                      bit allow_a = 1, bit allow_b = 0);
    expected_line entry;
    entry = new();
    entry.line        = line;
    entry.stream      = line_stream(line);
    entry.header_a    = stamped_header(line, 0);
    entry.header_b    = stamped_header(line, 1);
    entry.payload     = packed_payload(line);
    entry.start_time  = start_time;
    entry.line_number = line_number;
    entry.allow_a     = allow_a;
    entry.allow_b     = allow_b;
    entry.queued_edge = -1;
    pending[entry.stream].push_back(entry);
  endfunction

  // The first length bytes of a line of a format 0 stream, whose header
  // differs from the library's only in stream_data_length
  function automatic void expect_part(int line, int length, int line_number);
    expected_line entry;
    int e;
    entry = new();
    entry.line        = line;
    entry.stream      = line_stream(line);
    entry.header_a    = stamped_header(line, 0);
    entry.payload     = raw_payload(line);
    entry.start_time  = 32'd0;
    entry.line_number = line_number;
    entry.allow_a     = 1;
    entry.allow_b     = 0;
    entry.queued_edge = -1;
    if (stream_format(entry.stream) != 0)
      fail($sformatf("part of line %0d expected from stream %0d, which is not format 0", line, entry.stream));
    while (entry.payload.size() > length)
      void'(entry.payload.pop_back());
    e = ethernet_end(entry.stream);
    entry.header_a[e + 20] = 8'(length >> 8);
    entry.header_a[e + 21] = 8'(length);
    entry.header_b = entry.header_a;
    pending[entry.stream].push_back(entry);
  endfunction

  function automatic void expect_express(byte_queue_t data, bit may_underrun = 0);
    expected_express entry;
    entry = new();
    entry.data         = data;
    entry.may_underrun = may_underrun;
    express_pending.push_back(entry);
  endfunction

  // Start time of the line just sent, known once its first byte is out
  function automatic void set_start_time(int stream, logic [31:0] start_time);
    if (pending[stream].size() > 0)
      pending[stream][pending[stream].size() - 1].start_time = start_time;
  endfunction

  // Earliest edge at which the queue can take the first word of the line
  // just sent
  function automatic void set_queued_edge(int stream, longint earliest);
    if (pending[stream].size() > 0)
      pending[stream][pending[stream].size() - 1].queued_edge = earliest;
  endfunction

  function automatic int pending_lines(int stream);
    return pending[stream].size();
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++)
      total += pending[s].size();
    return total;
  endfunction

  function automatic void fail(string message);
    report_error($sformatf("scoreboard, edge %0d: %s", edge_count, message));
  endfunction

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------
  function automatic void check(lane_frame frame);
    record_t record;
    record.start_edge     = frame.start_edge;
    record.end_edge       = frame.end_edge;
    record.sent_edge      = frame.count_edge;
    record.queued_edge    = -1;
    record.words          = 0;
    record.skipped        = 0;
    record.length         = frame.data.size();
    record.wire_bytes     = frame.wire_bytes;
    record.fragments      = frame.fragments;
    record.first_fragment = frame.fragment_sizes.size() > 0 ? frame.fragment_sizes[0] : 0;
    record.last_fragment  = frame.fragment_sizes.size() > 0 ? frame.fragment_sizes[$] : 0;
    record.line           = -1;
    record.underrun       = frame.underrun;
    record.preemptable    = frame.preemptable;

    if (frame.data.size() < 14) begin
      fail($sformatf("frame of %0d bytes", frame.data.size()));
      return;
    end

    if (frame.data[0] == 8'h02 && frame.data[1] == 8'h45 && frame.data[2] == 8'h58 && frame.data[3] == 8'h00) begin
      record.stream = -1;
      received.push_back(record);
      check_express(frame);
      return;
    end

    record.stream = int'(frame.data[5]);
    if (frame.data[5] > 7) begin
      fail($sformatf("frame of %0d bytes from no stream, first bytes %02h %02h %02h %02h %02h %02h",
                     frame.data.size(), frame.data[0], frame.data[1], frame.data[2], frame.data[3],
                     frame.data[4], frame.data[5]));
      return;
    end
    record.line = check_stream(frame, int'(frame.data[5]), record);
    received.push_back(record);
  endfunction

  function automatic void check_express(lane_frame frame);
    expected_express entry;
    int length;
    if (express_pending.size() == 0) begin
      fail($sformatf("express frame of %0d bytes not sent by the source", frame.data.size()));
      return;
    end
    entry = express_pending.pop_front();
    if (frame.preemptable)
      fail("express frame sent with an SMD-S");

    if (frame.underrun) begin
      express_underruns++;
      if (!entry.may_underrun)
        fail("express frame ended by an underrun");
      for (int i = 0; i < frame.data.size() && i < entry.data.size(); i++)
        if (frame.data[i] != entry.data[i]) begin
          fail($sformatf("express frame underrun part, byte %0d is %02h, expected %02h", i,
                         frame.data[i], entry.data[i]));
          return;
        end
      if (frame.data.size() > entry.data.size())
        fail("express frame underrun part longer than the frame");
      return;
    end

    length = entry.data.size() < MIN_FRAME ? MIN_FRAME : entry.data.size();
    if (frame.data.size() != length) begin
      fail($sformatf("express frame of %0d bytes, expected %0d", frame.data.size(), length));
      return;
    end
    foreach (entry.data[i])
      if (frame.data[i] != entry.data[i]) begin
        fail($sformatf("express frame byte %0d is %02h, expected %02h", i, frame.data[i], entry.data[i]));
        return;
      end
    count_holds(frame, entry.data.size());
    for (int i = entry.data.size(); i < length; i++)
      if (frame.data[i] != 8'h00) begin
        fail($sformatf("express frame padding byte %0d is %02h", i, frame.data[i]));
        return;
      end
    express_matched++;
  endfunction

  // First header byte that differs, apart from the fields that depend on the
  // run, or -1
  function automatic int header_difference(lane_frame frame, byte_queue_t header, int stream);
    int e;
    bit stamped;
    e = ethernet_end(stream);
    for (int i = 0; i < header.size(); i++) begin
      if (stream_format(stream) == 0)
        stamped = i == e + 2 || (i >= e + 12 && i < e + 16);
      else
        stamped = (i >= 44 && i < 50) || i == 54 || i == 55 || i == 58 || i == 59;
      if (!stamped && frame.data[i] != header[i])
        return i;
    end
    return -1;
  endfunction

  function automatic int check_stream(lane_frame frame, int stream, inout record_t record);
    expected_line entry;
    int found;
    int hlen;
    int length;
    int e;
    int compare;
    logic [31:0] expected_sequence;
    logic [31:0] stamp;
    logic [31:0] lag;
    int line_number;
    byte_queue_t header;
    bit match_a;
    bit match_b;
    int first_difference;

    hlen = header_length(stream);
    found = -1;
    foreach (pending[stream][k]) begin
      entry = pending[stream][k];
      length = hlen + entry.payload.size();
      if (length < MIN_FRAME)
        length = MIN_FRAME;
      if (length != frame.data.size())
        continue;
      compare = entry.payload.size() < 8 ? entry.payload.size() : 8;
      found = k;
      for (int i = 0; i < compare; i++)
        if (frame.data[hlen + i] != entry.payload[i])
          found = -1;
      if (found >= 0)
        break;
    end

    if (found < 0) begin
      fail($sformatf("stream %0d frame of %0d bytes matches no line sent (%0d pending), payload starts %02h %02h",
                     stream, frame.data.size(), pending[stream].size(), frame.data[hlen], frame.data[hlen + 1]));
      return -1;
    end
    if (found > 0 && frames_before_skip[stream] < 0)
      frames_before_skip[stream] = frames_matched[stream];
    for (int k = 0; k < found; k++)
      void'(pending[stream].pop_front());
    lines_skipped[stream] += found;
    entry = pending[stream].pop_front();
    record.queued_edge = entry.queued_edge;
    record.words       = 1 + (hlen + entry.payload.size() + 7) / 8;
    record.skipped     = found;

    if (preemption_enabled != 2 && frame.preemptable != preemption_enabled)
      fail($sformatf("stream %0d frame sent %0s an SMD-S", stream, frame.preemptable ? "with" : "without"));

    // Stamped fields that depend on the run
    expected_sequence = next_sequence[stream];
    if (stream_format(stream) == 0) begin
      e = ethernet_end(stream);
      if (frame.data[e + 2] != expected_sequence[7:0])
        fail($sformatf("stream %0d line %0d sequence_num %0d, expected %0d", stream, entry.line,
                       frame.data[e + 2], expected_sequence[7:0]));
      stamp = {frame.data[e + 12], frame.data[e + 13], frame.data[e + 14], frame.data[e + 15]};
    end
    else begin
      if ({frame.data[54], frame.data[55], frame.data[44], frame.data[45]} != expected_sequence)
        fail($sformatf("stream %0d line %0d RTP sequence number %0d, expected %0d", stream, entry.line,
                       {frame.data[54], frame.data[55], frame.data[44], frame.data[45]}, expected_sequence));
      stamp = {frame.data[46], frame.data[47], frame.data[48], frame.data[49]};
      line_number = int'({frame.data[58], frame.data[59]});
      if (line_number > entry.line_number || line_number < entry.line_number - line_tolerance)
        fail($sformatf("stream %0d line %0d row number %0d, expected %0d", stream, entry.line,
                       line_number, entry.line_number));
    end
    lag = stamp - offsets[stream] - entry.start_time;
    last_lag[stream] = lag;
    if (lag > 32'(time_window_ns))
      fail($sformatf("stream %0d line %0d presentation time %08h is %0d ns after the line start plus offset",
                     stream, entry.line, stamp, $signed(lag)));
    next_sequence[stream] = expected_sequence + 1;

    // Header, with those fields as received
    match_a = header_difference(frame, entry.header_a, stream) < 0;
    match_b = header_difference(frame, entry.header_b, stream) < 0;
    if (!((match_a && entry.allow_a) || (match_b && entry.allow_b))) begin
      header = entry.allow_a ? entry.header_a : entry.header_b;
      first_difference = header_difference(frame, header, stream);
      fail($sformatf("stream %0d line %0d header byte %0d is %02h, expected %02h", stream, entry.line,
                     first_difference, frame.data[first_difference], header[first_difference]));
    end
    else if (entry.allow_a && entry.allow_b) begin
      if (match_b && !match_a)
        seen_new_template[stream] = 1;
      else if (match_a && !match_b && seen_new_template[stream])
        fail($sformatf("stream %0d line %0d uses the old template after the new one", stream, entry.line));
    end

    // Payload and padding
    count_holds(frame, hlen + entry.payload.size());
    foreach (entry.payload[i])
      if (frame.data[hlen + i] != entry.payload[i]) begin
        fail($sformatf("stream %0d line %0d payload byte %0d (frame byte %0d) is %02h, expected %02h",
                       stream, entry.line, i, hlen + i, frame.data[hlen + i], entry.payload[i]));
        break;
      end
    for (int i = hlen + entry.payload.size(); i < frame.data.size(); i++)
      if (frame.data[i] != 8'h00) begin
        fail($sformatf("stream %0d line %0d padding byte %0d is %02h", stream, entry.line, i, frame.data[i]));
        break;
      end
    frames_matched[stream]++;
    return entry.line;
  endfunction

endmodule
