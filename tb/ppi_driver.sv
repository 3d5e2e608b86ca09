// =============================================================================
// ppi_driver.sv : CSI-2 packet builder and two-lane PPI driver
// =============================================================================

module ppi_driver
  import ctb_tb_pkg::*;
(
  input  logic        clk_csi,
  input  logic [63:0] ptp_time,
  output logic [15:0] ppi_data,
  output logic [1:0]  ppi_valid,
  output logic [1:0]  ppi_active,
  output logic [1:0]  ppi_sync
);

  // ---------------------------------------------------------------------------
  // Burst shape, set by the test before a send
  // ---------------------------------------------------------------------------
  int skew;          // lane 1 start against lane 0, negative delays lane 0
  int lead;          // cycles of ppi_active before the first byte
  int tail;          // cycles of ppi_active after the last byte
  int filler;        // bytes sent after the packet's end
  int blanking;      // idle cycles after the burst, at least 16

  // ptp_time when the first header byte was on the lanes, and the clk_csi
  // edge that samples the packet's last byte
  logic [63:0] header_time;
  realtime     end_time;
  bit          busy;

  initial begin
    skew        = 0;
    lead        = 1;
    tail        = 1;
    filler      = 0;
    blanking    = 16;
    header_time = '0;
    end_time    = 0;
    busy        = 0;
    ppi_data    = '0;
    ppi_valid   = '0;
    ppi_active  = '0;
    ppi_sync    = '0;
  end

  // ---------------------------------------------------------------------------
  // Packet builder
  // ---------------------------------------------------------------------------
  function automatic byte_queue_t header(logic [1:0] vc, logic [5:0] dt, logic [15:0] word_count);
    byte_queue_t bytes;
    logic [23:0] fields;
    fields = {word_count, vc, dt};
    bytes.push_back(fields[7:0]);
    bytes.push_back(fields[15:8]);
    bytes.push_back(fields[23:16]);
    bytes.push_back({2'b00, csi2_ecc(fields)});
    return bytes;
  endfunction

  function automatic byte_queue_t long_packet(logic [1:0] vc, logic [5:0] dt, byte_queue_t payload);
    byte_queue_t bytes;
    logic [15:0] crc;
    bytes = header(vc, dt, 16'(payload.size()));
    crc = 16'hFFFF;
    foreach (payload[i]) begin
      bytes.push_back(payload[i]);
      crc = crc16_byte(crc, payload[i]);
    end
    bytes.push_back(crc[7:0]);
    bytes.push_back(crc[15:8]);
    return bytes;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane driver
  // ---------------------------------------------------------------------------
  task automatic send(input byte_queue_t packet);
    byte_queue_t lane [2];
    int start [2];
    int stop [2];
    int cycles;
    int extra;
    int last_cycle;

    while (busy)
      @(posedge clk_csi);
    busy = 1;

    extra = filler;
    for (int i = 0; i < packet.size() + extra; i++) begin
      if (i < packet.size())
        lane[i % 2].push_back(packet[i]);
      else
        lane[i % 2].push_back(8'(8'hE0 + i));
    end

    start[0] = lead + (skew < 0 ? -skew : 0);
    start[1] = lead + (skew > 0 ? skew : 0);
    cycles = 0;
    for (int l = 0; l < 2; l++) begin
      stop[l] = start[l] + lane[l].size();
      if (stop[l] + tail > cycles)
        cycles = stop[l] + tail;
    end
    last_cycle = start[(packet.size() - 1) % 2] + (packet.size() - 1) / 2;

    // Inputs change 1 ns after the edge. A task called from an initial block
    // gets no nonblocking assignment in Verilator, and a change at the edge
    // itself would race with the design's flip-flops.
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk_csi);
      if (c == last_cycle + 1)
        end_time = $realtime;
      #1;
      for (int l = 0; l < 2; l++) begin
        ppi_active[l] = (c >= start[l] - lead) && (c < stop[l] + tail);
        ppi_valid[l]  = (c >= start[l]) && (c < stop[l]);
        ppi_sync[l]   = (c == start[l]);
        ppi_data[8*l +: 8] = (c >= start[l]) && (c < stop[l]) ? lane[l][c - start[l]] : 8'h00;
      end
      if (c == (start[0] < start[1] ? start[0] : start[1]))
        header_time = ptp_time;
    end

    @(posedge clk_csi);
    if (cycles == last_cycle + 1)
      end_time = $realtime;
    #1;
    ppi_active = '0;
    ppi_valid  = '0;
    ppi_sync   = '0;
    ppi_data   = '0;
  endtask

  // Blanking after a burst, kept apart so that the caller can act on the
  // burst before its frame leaves
  task automatic rest();
    repeat (blanking < 16 ? 16 : blanking)
      @(posedge clk_csi);
    busy = 0;
  endtask

endmodule
