// =============================================================================
// ctb_status_tests.svh : STATUS queue bits against a port model
// =============================================================================

localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

// Loop bounds are multiplied by status_scale, as by sweep_scale in the idle
// runs, so that the simulator does not unroll them and inline their tasks
int status_scale;

initial
  status_scale = 1;

// =============================================================================
// Model
// =============================================================================
// Bit 8 + s is set from the edge at which the queue takes the first word of
// a frame of stream s to the edge at which FRAMES_SENT counts the frame. The
// take itself is not seen at the ports. It comes no earlier than the line's
// queued_edge and no later than the frame's first preamble edge less its
// queue words, because the queue takes one word an edge and every word of a
// frame before the frame starts. The bit may rise anywhere in that window,
// must hold until the count and may fall only at a count.
//
// Bit 16 is set from the handshake of an express word to the edge at which
// the merge reads it or the ingress steps over it. With the source on time
// and the lane not held, the merge reads word j (j of 2 or more) at edge
// p + 4j + 3, p being the edge that puts the frame's first preamble byte on
// the lane. Words 0 and 1, late words and words read under a hold leave
// between their second edge and the frame's end. After an underrun the words
// not sent are stepped over from their second edge on, one an edge, and the
// step over the last one may show one edge late.
typedef struct {
  longint earliest;
  longint latest;
  longint sent;
  longint start;
  int     line;
} queued_frame_t;

typedef struct {
  longint taken;
  longint earliest;
  longint latest;
  int     frame;
  int     word;
} queued_word_t;

int bit_errors [32];

function automatic string bit_name(int index);
  if (index == 0)
    return "map valid";
  if (index >= 8 && index < 16)
    return $sformatf("stream %0d queued", index - 8);
  if (index == 16)
    return "express queued";
  return "unused";
endfunction

// Counts a wrong value, and gives 1 for the first three of a bit, whose
// message is then built and printed
function automatic bit reported(int index);
  bit_errors[index]++;
  return bit_errors[index] <= 3;
endfunction

function automatic void bit_error(string what, int index, string message);
  fail($sformatf("%s: STATUS bit %0d (%s) %s", what, index, bit_name(index), message));
endfunction

function automatic longint latest_of(longint a, longint b);
  return a > b ? a : b;
endfunction

// Position of an edge in the log, clipped to it
function automatic int watch_index(longint this_edge);
  if (this_edge <= watch_first)
    return 0;
  if (this_edge - watch_first >= longint'(watch_values.size()))
    return watch_values.size();
  return int'(this_edge - watch_first);
endfunction

// -----------------------------------------------------------------------------
// Bits that no build has
// -----------------------------------------------------------------------------
function automatic void check_unused_bits(string what);
  logic [31:0] value;
  for (int i = 0; i < watch_values.size(); i++) begin
    value = watch_values[i];
    if (!watch_valid[i] || (value & 32'hFFFE_00FE) === 32'd0)
      continue;
    for (int b = 1; b < 32 * status_scale; b++)
      if ((b < 8 || b > 16) && value[b] !== 1'b0 && reported(b))
        bit_error(what, b, $sformatf("is %b after edge %0d, expected 0", value[b], watch_first + i));
  end
endfunction

// -----------------------------------------------------------------------------
// Stream bits
// -----------------------------------------------------------------------------
function automatic string stream_clear_reason(queued_frame_t frames [$], int first, longint this_edge);
  if (first > 0)
    return $sformatf("line %0d was counted sent whole at edge %0d, and no later line can be taken before edge %0d",
                     frames[first - 1].line, frames[first - 1].sent,
                     first < frames.size() ? frames[first].earliest : NEVER);
  if (first < frames.size())
    return $sformatf("line %0d can be taken no earlier than edge %0d", frames[first].line, frames[first].earliest);
  return "no line of the stream was sent";
endfunction

function automatic void check_stream_bit(string what, int stream);
  queued_frame_t frames [$];
  queued_frame_t frame;
  bit sent_at [longint];
  int index;
  int first;
  int holder;
  bit may;
  longint this_edge;
  logic value;

  index = 8 + stream;
  foreach (u_scoreboard.received[i]) begin
    if (u_scoreboard.received[i].stream != stream || u_scoreboard.received[i].sent_edge < watch_first)
      continue;
    if (u_scoreboard.received[i].skipped > 0) begin
      $display("%s: stream %0d skipped a line, so its queue bit is not checked", what, stream);
      return;
    end
    frame.earliest = u_scoreboard.received[i].queued_edge;
    frame.latest   = u_scoreboard.received[i].start_edge - u_scoreboard.received[i].words;
    frame.sent     = u_scoreboard.received[i].sent_edge;
    frame.start    = u_scoreboard.received[i].start_edge;
    frame.line     = u_scoreboard.received[i].line;
    if (frame.latest < frame.earliest)
      fail($sformatf("%s: line %0d of stream %0d started on the lane at edge %0d, before its last PPI byte allows",
                     what, frame.line, stream, frame.start));
    frames.push_back(frame);
    sent_at[frame.sent] = 1;
  end
  foreach (u_scoreboard.pending[stream][k]) begin
    frame.earliest = u_scoreboard.pending[stream][k].queued_edge;
    frame.latest   = NEVER;
    frame.sent     = NEVER;
    frame.start    = NEVER;
    frame.line     = u_scoreboard.pending[stream][k].line;
    frames.push_back(frame);
  end

  first = 0;
  for (int i = 0; i < watch_values.size(); i++) begin
    if (!watch_valid[i])
      continue;
    this_edge = watch_first + i;
    value = watch_values[i][index];
    while (first < frames.size() && frames[first].sent <= this_edge)
      first++;
    may = 0;
    holder = -1;
    if (stream < streams_built)
      for (int f = first; f < frames.size() && frames[f].earliest <= this_edge; f++) begin
        may = 1;
        if (holder < 0 && frames[f].latest <= this_edge)
          holder = f;
      end

    if ($isunknown(value)) begin
      if (reported(index))
        bit_error(what, index, $sformatf("is unknown after edge %0d", this_edge));
    end
    else if (value && !may) begin
      if (reported(index))
        bit_error(what, index, $sformatf("is 1 after edge %0d, expected 0: %s", this_edge,
                                         stream >= streams_built ? "the stream is not built" :
                                         stream_clear_reason(frames, first, this_edge)));
    end
    else if (!value && holder >= 0) begin
      if (reported(index))
        bit_error(what, index, {$sformatf("is 0 after edge %0d, expected 1: line %0d started on the lane at edge %0d, ",
                                          this_edge, frames[holder].line, frames[holder].start),
                                $sformatf("so its first word was taken by edge %0d, and it was counted sent whole at edge %0d",
                                          frames[holder].latest, frames[holder].sent)});
    end
    else if (!value && i > 0 && watch_valid[i - 1] && watch_values[i - 1][index] === 1'b1 &&
             !sent_at.exists(this_edge)) begin
      if (reported(index))
        bit_error(what, index, $sformatf("fell at edge %0d, at which no frame of stream %0d was counted sent whole",
                                         this_edge, stream));
    end
  end
endfunction

// -----------------------------------------------------------------------------
// Express bit
// -----------------------------------------------------------------------------
function automatic string express_set_reason(queued_word_t words [$], longint this_edge);
  foreach (words[i])
    if (words[i].taken <= this_edge && words[i].earliest > this_edge)
      return $sformatf("word %0d of express frame %0d was taken at edge %0d and cannot leave the queue before edge %0d",
                       words[i].word, words[i].frame, words[i].taken, words[i].earliest);
  return "an express word is queued";
endfunction

function automatic string express_clear_reason(queued_word_t words [$], longint this_edge);
  longint left;
  int frame;
  int word;
  left = -1;
  foreach (words[i])
    if (words[i].taken <= this_edge && words[i].latest > left) begin
      left = words[i].latest;
      frame = words[i].frame;
      word = words[i].word;
    end
  if (left < 0)
    return "no express word has been taken";
  return $sformatf("word %0d of express frame %0d, the last taken, left the queue by edge %0d", word, frame, left);
endfunction

function automatic void check_express_bit(string what);
  queued_word_t words [$];
  queued_word_t word;
  word_log log;
  int must_count [];
  int may_count [];
  int must;
  int may;
  int record;
  int hold;
  int sent_words;
  bit found;
  bit on_time;
  longint start;
  longint unheld;
  longint this_edge;
  logic value;

  must_count = new[watch_values.size() + 1];
  may_count = new[watch_values.size() + 1];
  record = watch_records;
  hold = 0;
  for (int k = watch_frames; k < u_express.word_edges.size(); k++) begin
    log = u_express.word_edges[k];
    while (record < u_scoreboard.received.size() && u_scoreboard.received[record].stream != -1)
      record++;
    found = record < u_scoreboard.received.size();
    start = found ? u_scoreboard.received[record].start_edge : NEVER;
    sent_words = log.words;
    if (found && u_scoreboard.received[record].underrun)
      sent_words = u_scoreboard.received[record].length / 4;

    // First hold that can move the reads
    while (hold < watch_holds.size() && watch_holds[hold] < start - 1)
      hold++;
    unheld = hold < watch_holds.size() ? watch_holds[hold] : NEVER;

    on_time = found;
    foreach (log.edges[j]) begin
      word.taken = log.edges[j];
      word.frame = k;
      word.word  = j;
      if (found && j > 0 && log.edges[j] > start + 4 * j - 1)
        on_time = 0;
      if (!found) begin
        word.earliest = log.edges[j] + 2;
        word.latest   = NEVER;
      end
      else if (j < sent_words) begin
        word.earliest = latest_of(log.edges[j] + 2, start);
        word.latest   = start + 4 * j + 3;
        if (on_time && j >= 2 && word.latest < unheld)
          word.earliest = word.latest;
        else if (!on_time || word.latest >= unheld)
          word.latest = u_scoreboard.received[record].end_edge;
      end
      else begin
        word.earliest = latest_of(log.edges[j] + 2, start);
        word.latest   = latest_of(log.edges[j] + 3, u_scoreboard.received[record].end_edge + 5 + j - sent_words);
      end
      words.push_back(word);
      if (watch_index(word.taken) < watch_index(word.earliest)) begin
        must_count[watch_index(word.taken)]++;
        must_count[watch_index(word.earliest)]--;
      end
      if (watch_index(word.taken) < watch_index(word.latest)) begin
        may_count[watch_index(word.taken)]++;
        may_count[watch_index(word.latest)]--;
      end
    end
    if (found)
      record++;
  end

  must = 0;
  may = 0;
  for (int i = 0; i < watch_values.size(); i++) begin
    must += must_count[i];
    may += may_count[i];
    if (!watch_valid[i])
      continue;
    this_edge = watch_first + i;
    value = watch_values[i][16];
    if ($isunknown(value)) begin
      if (reported(16))
        bit_error(what, 16, $sformatf("is unknown after edge %0d", this_edge));
    end
    else if (value && may == 0) begin
      if (reported(16))
        bit_error(what, 16, $sformatf("is 1 after edge %0d, expected 0: %s", this_edge,
                                      express_clear_reason(words, this_edge)));
    end
    else if (!value && must > 0) begin
      if (reported(16))
        bit_error(what, 16, $sformatf("is 0 after edge %0d, expected 1: %s", this_edge,
                                      express_set_reason(words, this_edge)));
    end
  end
endfunction

// -----------------------------------------------------------------------------
// Follow and check
// -----------------------------------------------------------------------------
// The watch must start with no express frame in flight, so that the source's
// frames and the lane's express records pair up in order from its marks.
task automatic watch_queue_bits();
  @(posedge clk_mac);
  #1;
  sts_addr = STS_STATUS;
  watch_values.delete();
  watch_valid.delete();
  watch_holds.delete();
  watch_records = u_scoreboard.received.size();
  watch_frames = u_express.word_edges.size();
  status_watch = 1;
endtask

// The check runs in a process of its own, so that it is built once rather
// than at every call
bit    watch_check_due;
string watch_name;

initial begin
  watch_check_due = 0;
  forever begin
    wait (watch_check_due);
    check_queue_bits(watch_name);
    watch_check_due = 0;
  end
end

task automatic end_watch(string what);
  status_watch = 0;
  watch_name = what;
  watch_check_due = 1;
  wait (!watch_check_due);
endtask

task automatic check_queue_bits(string what);
  int read;
  for (int b = 0; b < 32 * status_scale; b++)
    bit_errors[b] = 0;
  read = 0;
  foreach (watch_valid[i])
    read += watch_valid[i];
  if (read == 0) begin
    fail($sformatf("%s: STATUS was never read while followed", what));
    return;
  end

  check_unused_bits(what);
  for (int s = 0; s < 8 * status_scale; s++)
    check_stream_bit(what, s);
  check_express_bit(what);
  for (int b = 0; b < 32 * status_scale; b++)
    if (bit_errors[b] > 3)
      fail($sformatf("%s: STATUS bit %0d (%s) was wrong after %0d edges in all", what, b, bit_name(b),
                     bit_errors[b]));
  $display("%s: STATUS queue bits followed over %0d edges, %0d of them read", what, watch_values.size(), read);
endtask

// =============================================================================
// Cases
// =============================================================================
function automatic int frame_wire_bytes(int stream, int line);
  int bytes;
  bytes = u_scoreboard.header_length(stream) + u_scoreboard.line_bytes(line);
  return 12 + (bytes < MIN_FRAME ? MIN_FRAME : bytes);
endfunction

function automatic string set_bits(logic [31:0] value);
  string text;
  text = "";
  for (int b = 1; b < 32 * status_scale; b++)
    if (value[b] !== 1'b0)
      text = {text, text == "" ? "" : ", ", $sformatf("%0d", b)};
  return text == "" ? "none" : text;
endfunction

// STATUS read in blanking from another address, after the status gate has
// closed again
task automatic blanking_status_read(string what);
  logic [31:0] value;
  logic [31:0] early;
  blanking(1000);
  read_timed(STS_FRAMES_SENT, value, early);
  wait_mac(20);
  read_timed(STS_STATUS, value, early);
  if (value !== 32'h1)
    fail($sformatf("%s: STATUS reads %08h after edge %0d in blanking with the queues drained, bits %s set, only bit 0 may be",
                   what, value, edge_count - 1, set_bits(value)));
endtask

// -----------------------------------------------------------------------------
// Stream frames
// -----------------------------------------------------------------------------
// A frame alone, frames whose last check byte is held for 1 to 3 cycles, and
// two frames of one stream back to back. The hold is sampled at the edge
// that puts the second-last check byte on the lane, so the count comes one
// edge before the last byte.
task automatic stream_status_cases();
  int mark;
  int record;
  int line;
  longint late;

  blanking(300);
  watch_queue_bits();
  send_line(library_line(GROUP_SHORT, 0, 2));
  wait_quiet(60);

  for (int length = 1; length <= 3 * status_scale; length++) begin
    line = library_line(GROUP_MEDIUM, 1, length);
    mark = u_scoreboard.received.size();
    background++;
    fork
      begin
        send_line(line);
        background--;
      end
    join_none
    wait_lane(2, 8, "frame of stream 1");
    hold_first = u_monitor.packet_start + frame_wire_bytes(1, line) - 2;
    hold_last = hold_first + length - 1;
    wait (background == 0);
    wait_record(mark, 1, record);
    hold_first = -1;
    hold_last = -1;
    if (record >= 0) begin
      late = u_scoreboard.received[record].end_edge - u_scoreboard.received[record].sent_edge;
      if (late != length)
        fail($sformatf("the last check byte of stream 1's frame came %0d edges after its count, the hold was %0d cycles",
                       late, length));
    end
    wait_quiet(60);
  end

  send_line(library_line(GROUP_MEDIUM, 0, 0));
  send_line(library_line(GROUP_SHORT, 0, 3));
  send_line(library_line(GROUP_SHORT, 1, 3));
  send_line(library_line(GROUP_MEDIUM, 0, 1));
  wait_quiet(100);
  end_watch("stream frames alone, held and back to back");
  blanking_status_read("after the stream frames");
endtask

// -----------------------------------------------------------------------------
// Preempted frames
// -----------------------------------------------------------------------------
// Six express frames through one frame of stream 0, with a frame of stream 1
// that waits for its final fragment, then one express frame through a frame
// of stream 2. The stream bits hold through every express frame between the
// fragments.
task automatic preempt_status_cases(inout int id);
  int mark;
  int record;

  write_mac_ctrl(32'h1);
  wait_config();
  wait_quiet(100);
  watch_queue_bits();
  mark = u_scoreboard.received.size();
  preempt_case(library_line(GROUP_WORKLOAD, 0, 1), 80, 6, 150, 64, id, -1, library_line(GROUP_SHORT, 1, 6));
  record = find_record(mark, 0);
  if (record < 0 || u_scoreboard.received[record].fragments < 3)
    fail("the frame of stream 0 meant to keep its queue bit through express frames was not preempted");
  preempt_case(library_line(GROUP_MEDIUM, 2, 1), 150, 1, 0, 100, id);
  end_watch("preempted frames");
endtask

// -----------------------------------------------------------------------------
// Underrun
// -----------------------------------------------------------------------------
// A 400-byte frame whose source pauses for 300 cycles after word 19, alone
// and with a whole frame behind it. Bit 16 falls when the merge reads word
// 19, is set again by word 20, stays set while the rest is stepped over and
// falls after the last word, unless the next frame's first word is taken
// first.
task automatic underrun_status_cases(inout int id);
  int mark;
  int frame;
  int seen;

  wait_quiet(60);
  watch_queue_bits();
  mark = u_scoreboard.received.size();
  frame = u_express.word_edges.size();
  send_express(id, 400, 0, 20, 300, 1);
  id++;
  wait_quiet(60);
  send_express(id, 400, 0, 20, 300, 1);
  id++;
  send_express(id, 150);
  id++;
  wait_quiet(60);
  end_watch("underrun frames and their discard");

  seen = 0;
  for (int i = mark; i < u_scoreboard.received.size(); i++)
    if (u_scoreboard.received[i].stream < 0 && u_scoreboard.received[i].underrun) begin
      if (u_express.word_edges[frame + seen].edges[20] <= u_scoreboard.received[i].start_edge + 4 * 19 + 3)
        fail($sformatf("word 20 of underrun frame %0d came before the queue ran dry", frame + seen));
      seen++;
    end
  if (seen != 2)
    fail($sformatf("%0d of 2 express frames were ended by an underrun", seen));
endtask

// -----------------------------------------------------------------------------
// rst_mac_n
// -----------------------------------------------------------------------------
// A frame of stream 0 and the first 40 words of a 600-byte express frame
// wait behind a held lane, and the source pauses inside that frame. All
// STATUS bits clear at the edge at which the reset takes effect, where
// exp_tready falls. sts_rdata reads zero up to edge r + 1, r being the edge
// at which exp_tready rises again, and STATUS read from edge r has bits 8
// to 16 clear. The rest of the 600-byte frame is then discarded without
// setting bit 16, and the next frame sets it.
task automatic reset_status_case(inout int id);
  logic [31:0] previous;
  longint fall;
  longint effect;
  longint ready;
  int taken;

  config_applied = 0;
  config_dropped = 0;
  foreach (vc_line[i])
    vc_line[i] = 0;
  write_streams(8'hFF);
  write_mac_ctrl(32'h1);
  wait_config();
  wait_map();
  for (int vc = 0; vc < 4; vc++)
    send_short(2'(vc), DT_FRAME_START);
  wait_quiet(100);

  @(posedge clk_mac);
  #1;
  sts_addr = STS_STATUS;
  hold_force = 1;
  taken = u_express.words_taken;
  send_line(library_line(GROUP_SHORT, 0, 1));
  send_express(id, 600, 0, 40, 400);
  id++;
  send_express(id, 100);
  id++;
  wait_words(taken + 40);
  wait_mac(200);
  if (sts_rdata[8] !== 1'b1 || sts_rdata[16] !== 1'b1 || exp_tready !== 1'b1)
    fail($sformatf("STATUS reads %08h after edge %0d with exp_tready %b, a queued frame of stream 0 and 40 express words should have set bits 8 and 16",
                   sts_rdata, edge_count - 1, exp_tready));

  // Reset
  @(posedge clk_mac);
  #3.2;
  frames_discarded = 1;
  monitor_armed = 1'b0;
  rst_mac_n = 1'b0;
  fall = edge_count;
  effect = -1;
  previous = sts_rdata;
  for (int c = 0; c < 12 * status_scale; c++) begin
    @(posedge clk_mac);
    #1;
    if (effect < 0 && exp_tready === 1'b0) begin
      effect = edge_count;
      if (previous[8] !== 1'b1 || previous[16] !== 1'b1)
        fail($sformatf("STATUS reads %08h after edge %0d, bits 8 and 16 cleared before edge %0d, at which rst_mac_n took effect",
                       previous, effect - 2, effect));
    end
    if (effect >= 0 && sts_rdata !== 32'd0)
      fail($sformatf("sts_rdata reads %08h after edge %0d, rst_mac_n took effect at edge %0d and clears it",
                     sts_rdata, edge_count, effect));
    previous = sts_rdata;
  end
  if (effect < fall + 2 || effect > fall + 3)
    fail($sformatf("rst_mac_n fell after edge %0d and took effect at edge %0d", fall, effect));

  // Release
  u_scoreboard.forget_streams();
  void'(u_scoreboard.express_pending.pop_front());
  u_monitor.restart();
  hold_force = 0;
  @(posedge clk_mac);
  #1.7;
  rst_mac_n = 1'b1;
  watch_queue_bits();
  ready = -1;
  for (int c = 0; c < 12 * status_scale; c++) begin
    @(posedge clk_mac);
    #1;
    if (ready < 0 && exp_tready === 1'b1)
      ready = edge_count;
    if (ready < 0 || edge_count == ready) begin
      if (sts_rdata !== 32'd0)
        fail($sformatf("sts_rdata reads %08h after edge %0d, before the first read after rst_mac_n", sts_rdata,
                       edge_count));
    end
    else if (edge_count <= ready + 2 && sts_rdata[31:1] !== 31'd0)
      fail($sformatf("STATUS registered at edge %0d, %0d edges after exp_tready rose at edge %0d, reads %08h, bits %s set after rst_mac_n",
                     edge_count - 1, edge_count - 1 - ready, ready, sts_rdata, set_bits(sts_rdata)));
  end
  if (ready < 0)
    fail("exp_tready did not rise after rst_mac_n");
  monitor_armed = 1'b1;
  u_scoreboard.express_matched = 0;
  u_scoreboard.express_underruns = 0;
  mac_ctrl = 0;
  u_monitor.preemption = 0;
  u_scoreboard.preemption_enabled = 0;
  wait_quiet(100);
  end_watch("discard and next frame after rst_mac_n");
endtask

// -----------------------------------------------------------------------------
// Blanking window of the workload
// -----------------------------------------------------------------------------
// One STATUS read, held for eight cycles, which the idle power check
// measures. It starts at an edge and ends 1 ns after the eighth edge, so
// that the window keeps its length. The caller parks the address elsewhere
// before the window, or the read would not open the status gate.
task automatic window_status_read();
  #1;
  sts_addr = STS_STATUS;
  for (int c = 0; c < 8 * status_scale; c++) begin
    @(posedge clk_mac);
    #1;
    if (c > 0 && sts_rdata !== 32'h1)
      fail($sformatf("STATUS reads %08h after edge %0d in the blanking window, bits %s set, only bit 0 may be",
                     sts_rdata, edge_count - 1, set_bits(sts_rdata)));
  end
endtask
