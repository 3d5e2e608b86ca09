// =============================================================================
// lane_monitor.sv : PCS byte lane monitor with 802.3br reassembly
// =============================================================================

module lane_monitor
  import ctb_tb_pkg::*;
(
  input  logic       clk_mac,
  input  longint     edge_count,
  input  logic       armed,
  input  logic [7:0] pcs_txd,
  input  logic       pcs_tx_en,
  input  logic       pcs_tx_er,
  input  logic       pcs_tx_hold
);

  // Settings from the test. preemption is 0 or 1 as MAC_CTRL[0] was when the
  // frames on the lane started, or 2 while it changes.
  int add_frag_size;
  int preemption;

  // Completed frames, in lane order
  lane_frame done[$];

  // Holds seen, by mPacket kind (SMD-E, SMD-S, SMD-C) and part (preamble and
  // delimiter, data, padding, check bytes), and in gaps
  int     holds [3][4];
  int     gap_holds;
  int     held_bytes[$];

  // Counts since arming
  int     nonfinal_fragments;
  longint last_byte_edge;
  longint previous_byte_edge;

  // Lane history
  logic       hold_q1;
  logic       hold_q2;
  logic [9:0] previous;
  bit         have_previous;

  // Packet being collected
  logic [7:0] packet[$];
  logic       packet_er[$];
  bit         in_packet;
  int         gap;
  bit         seen_packet;
  longint     packet_start;

  // Preemptable frame between fragments
  lane_frame  open_frame;
  logic [31:0] open_crc;
  int         next_count;
  int         smd_sequence;

  initial begin
    add_frag_size = 0;
    preemption    = 0;
    restart();
  end

  function automatic void restart();
    done.delete();
    packet.delete();
    packet_er.delete();
    gap_holds          = 0;
    held_bytes.delete();
    foreach (holds[k, p])
      holds[k][p] = 0;
    nonfinal_fragments = 0;
    last_byte_edge     = 0;
    previous_byte_edge = 0;
    hold_q1            = 1'b0;
    hold_q2            = 1'b0;
    previous           = '0;
    have_previous      = 0;
    in_packet          = 0;
    gap                = 0;
    seen_packet        = 0;
    packet_start       = 0;
    open_frame         = null;
    open_crc           = '1;
    next_count         = 0;
    smd_sequence       = -1;
  endfunction

  // Packet on the lane now: 0 none, 1 SFD, 2 SMD-S, 3 SMD-C, 4 not yet known
  function automatic int current_kind();
    if (!in_packet)
      return 0;
    if (packet.size() >= 7 && packet[6] inside {SMD_C[0], SMD_C[1], SMD_C[2], SMD_C[3]})
      return 3;
    if (packet.size() < 8)
      return 4;
    if (packet[7] == SFD)
      return 1;
    if (packet[7] inside {SMD_S[0], SMD_S[1], SMD_S[2], SMD_S[3]})
      return 2;
    return 3;
  endfunction

  function automatic int current_bytes();
    return in_packet ? packet.size() : 0;
  endfunction

  function automatic void fail(string message);
    ctb_tb_pkg::report_error($sformatf("lane monitor, edge %0d: %s", edge_count, message));
  endfunction

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------
  // The byte seen at edge n + 1 was put on the lane at edge n. It is new only
  // when pcs_tx_hold was low at edge n - 1, so the hold is kept two deep.
  always @(posedge clk_mac) begin
    logic [9:0] lane;
    bit         advanced;

    lane = {pcs_tx_en, pcs_tx_er, pcs_txd};
    advanced = !hold_q2;
    hold_q2 = hold_q1;
    hold_q1 = pcs_tx_hold;

    if (armed !== 1'b1) begin
      have_previous = 0;
    end
    else if ($isunknown(lane[9:8])) begin
      fail("pcs_tx_en or pcs_tx_er unknown");
    end
    else begin
      if (have_previous && !advanced && lane !== previous)
        fail($sformatf("lane changed during hold: %03h to %03h", previous, lane));
      if (have_previous && !advanced) begin
        if (in_packet && lane[9])
          held_bytes.push_back(packet.size() - 1);
        else if (!lane[9])
          gap_holds++;
      end
      if (!have_previous || advanced)
        take(lane);
      previous = lane;
      have_previous = 1;
    end
  end

  function automatic void take(logic [9:0] lane);
    if (lane[9]) begin
      if (!in_packet) begin
        if (seen_packet && gap < IPG_BYTES)
          fail($sformatf("inter-packet gap of %0d bytes", gap));
        in_packet    = 1;
        packet_start = edge_count;
      end
      packet.push_back(lane[7:0]);
      packet_er.push_back(lane[8]);
      previous_byte_edge = last_byte_edge;
      last_byte_edge = edge_count;
    end
    else begin
      if (lane[8])
        fail("pcs_tx_er high outside a packet");
      if (lane[7:0] !== 8'h00)
        fail($sformatf("pcs_txd %02h in the gap", lane[7:0]));
      if (in_packet) begin
        in_packet = 0;
        gap = 0;
        seen_packet = 1;
        finish_packet();
      end
      gap++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Packet decoding
  // ---------------------------------------------------------------------------
  function automatic void finish_packet();
    int length;
    int preamble;
    logic [7:0] delimiter;
    int first;
    int last_data;
    int index;
    bit continuation;
    bit er_inside;
    bit er_last;
    logic [31:0] received;
    logic [31:0] crc;
    lane_frame frame;
    longint count_edge;
    int data_bytes;
    bit final_fragment;
    int minimum;

    length = packet.size();
    preamble = 0;
    while (preamble < length && packet[preamble] == PREAMBLE)
      preamble++;
    if (preamble >= length - 5) begin
      fail($sformatf("packet of %0d bytes has no delimiter and FCS", length));
      clear_packet();
      return;
    end
    delimiter = packet[preamble];

    er_inside = 0;
    for (int i = 0; i < length - 1; i++)
      er_inside |= packet_er[i];
    er_last = packet_er[length - 1];
    if (er_inside)
      fail("pcs_tx_er high inside a packet");

    continuation = 0;
    index = -1;
    if (delimiter == SFD && preamble == 7) begin
      index = -1;
    end
    else if (preamble == 7 && delimiter inside {SMD_S[0], SMD_S[1], SMD_S[2], SMD_S[3]}) begin
      for (int i = 0; i < 4; i++)
        if (delimiter == SMD_S[i])
          index = i;
    end
    else if (preamble == 6 && delimiter inside {SMD_C[0], SMD_C[1], SMD_C[2], SMD_C[3]}) begin
      continuation = 1;
      for (int i = 0; i < 4; i++)
        if (delimiter == SMD_C[i])
          index = i;
    end
    else begin
      fail($sformatf("bad start: %0d preamble bytes, delimiter %02h", preamble, delimiter));
      clear_packet();
      return;
    end

    first = continuation ? preamble + 2 : preamble + 1;
    last_data = length - 5;
    data_bytes = last_data - first + 1;
    received = {packet[length - 1], packet[length - 2], packet[length - 3], packet[length - 4]};

    // A hold on the last check byte does not delay the count, which comes
    // one edge after the byte before it
    count_edge = previous_byte_edge + 1;

    // Express frame, or a stream frame sent without preemption
    if (index < 0) begin
      frame = new();
      frame.preemptable = 0;
      frame.smd_index   = -1;
      frame.fragments   = 1;
      frame.start_edge  = packet_start;
      frame.end_edge    = last_byte_edge;
      frame.count_edge  = count_edge;
      frame.wire_bytes  = length;
      frame.fragment_sizes.push_back(data_bytes);
      for (int i = first; i <= last_data; i++)
        frame.data.push_back(packet[i]);
      crc = fcs_of(packet, first, data_bytes);
      if (er_last && received == ~crc)
        frame.underrun = 1;
      else if (er_last)
        fail("pcs_tx_er on the last byte without an inverted FCS");
      else if (received != crc) begin
        fail($sformatf("bad FCS %08h, expected %08h, frame of %0d bytes", received, crc, data_bytes));
        frame.bad = 1;
      end
      if (data_bytes < MIN_FRAME && !frame.underrun)
        fail($sformatf("frame of %0d bytes is not padded", data_bytes));
      count_holds(frame, 0, first, 0);
      done.push_back(frame);
      clear_packet();
      return;
    end

    if (er_last)
      fail("pcs_tx_er on the last byte of a preemptable fragment");
    if (preemption == 0 && !continuation)
      fail("SMD-S on the lane with preemption disabled");

    // Start or continuation of a preemptable frame
    if (!continuation) begin
      if (open_frame != null)
        fail("SMD-S while a preempted frame awaits its continuation");
      if (smd_sequence >= 0 && index != (smd_sequence + 1) % 4)
        fail($sformatf("SMD-S%0d follows SMD-S%0d", index, smd_sequence));
      smd_sequence = index;
      open_frame = new();
      open_frame.preemptable = 1;
      open_frame.smd_index   = index;
      open_frame.fragments   = 0;
      open_frame.start_edge  = packet_start;
      open_frame.wire_bytes  = 0;
      open_crc   = '1;
      next_count = 0;
    end
    else begin
      if (open_frame == null) begin
        fail("SMD-C with no preempted frame");
        clear_packet();
        return;
      end
      if (index != open_frame.smd_index)
        fail($sformatf("SMD-C%0d continues the frame of SMD-S%0d", index, open_frame.smd_index));
      if (packet[preamble + 1] != FRAG_COUNT[next_count])
        fail($sformatf("fragment count %02h, expected %02h", packet[preamble + 1], FRAG_COUNT[next_count]));
      next_count = (next_count + 1) % 4;
    end

    count_holds(open_frame, continuation ? 2 : 1, first, open_frame.data.size());
    for (int i = first; i <= last_data; i++) begin
      open_frame.data.push_back(packet[i]);
      open_crc = crc32_byte(open_crc, packet[i]);
    end
    open_frame.fragments++;
    open_frame.fragment_sizes.push_back(data_bytes);
    open_frame.wire_bytes += length;
    open_frame.end_edge = last_byte_edge;
    open_frame.count_edge = count_edge;

    if (received == ~open_crc)
      final_fragment = 1;
    else if (received == (~open_crc ^ MCRC_MASK))
      final_fragment = 0;
    else begin
      fail($sformatf("fragment %0d ends in %08h, neither FCS %08h nor mCRC", open_frame.fragments,
                     received, ~open_crc));
      open_frame.bad = 1;
      final_fragment = 1;
    end

    if (final_fragment) begin
      if (open_frame.fragments > 1 && data_bytes < MIN_FRAME)
        fail($sformatf("final fragment of %0d bytes", data_bytes));
      if (open_frame.data.size() < MIN_FRAME)
        fail($sformatf("frame of %0d bytes is not padded", open_frame.data.size()));
      done.push_back(open_frame);
      open_frame = null;
    end
    else begin
      nonfinal_fragments++;
      minimum = 64 * (1 + add_frag_size) - 4;
      if (data_bytes < minimum)
        fail($sformatf("fragment of %0d bytes, the minimum is %0d", data_bytes, minimum));
    end
    clear_packet();
  endfunction

  function automatic void clear_packet();
    packet.delete();
    packet_er.delete();
    held_bytes.delete();
  endfunction

  // Counts the holds of a finished packet in its preamble and check bytes,
  // and hands those in its data to the frame, where the scoreboard tells data
  // from padding
  function automatic void count_holds(lane_frame frame, int kind, int first, int offset);
    foreach (held_bytes[i]) begin
      if (held_bytes[i] < first)
        holds[kind][0]++;
      else if (held_bytes[i] >= packet.size() - 4)
        holds[kind][3]++;
      else begin
        frame.held_offsets.push_back(offset + held_bytes[i] - first);
        frame.held_kinds.push_back(kind);
      end
    end
  endfunction

endmodule
