// =============================================================================
// clock_control.sv : regional clock gates and their enables
// =============================================================================

module clock_control (
  input  logic       clk_mac,
  input  logic       clk_csi,
  input  logic       clk_rx,
  input  logic       mac_rst_n,
  input  logic       csi_rst_n,
  input  logic       csi_mac_rst_n,
  input  logic       rx_rst_n,
  input  logic       rx_mac_rst_n,
  input  logic       scan_en,

  // Wake requests
  input  logic       pkt_wake,
  input  logic [3:0] bank_wake,
  input  logic       egress_wake,
  input  logic       unpack_wake,
  input  logic       commit_buffered,
  input  logic       command_wake,
  input  logic       frame_applied,
  input  logic       recovering,
  input  logic       status_change,
  input  logic       express_wake,
  input  logic       read_source,
  input  logic       write_pending,
  input  logic       receiver_wake,

  // Credit gap count
  output logic [3:0] credit_gap,
  output logic [3:0] credit_gap_next,
  output logic       credit_wake,

  // Gated clocks
  output logic       clk_pkt,
  output logic [3:0] clk_bank,
  output logic       clk_egress,
  output logic       clk_credit,
  output logic       clk_queue,
  output logic       clk_control,
  output logic       clk_status,
  output logic       clk_unpack,
  output logic       clk_line_write,
  output logic       clk_receive
);

  // ===========================================================================
  // Activity levels between domains
  // ===========================================================================
  logic       unpacker_enable;
  logic       receiver_enable;
  logic       packetizer_enable;
  logic       csi_active;
  logic       rx_active;
  logic [1:0] status_tail;
  logic [1:0] read_stretch;
  logic       read_active;
  logic       read_active_csi;
  logic [1:0] line_write_tail;
  logic       line_write_rst_n;
  logic       receiver_rst_n;

  assign line_write_rst_n = csi_rst_n & csi_mac_rst_n;
  assign receiver_rst_n   = rx_rst_n & rx_mac_rst_n;

  synchronizer #(
    .WIDTH (2)
  ) u_sync_active (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     ({unpacker_enable, receiver_enable}),
    .q     ({csi_active, rx_active})
  );

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      status_tail <= 2'd3;
    end else if (csi_active || rx_active) begin
      status_tail <= 2'd3;
    end else if (status_tail != 2'd0) begin
      status_tail <= status_tail - 2'd1;
    end
  end

  // A one-cycle clk_mac level can fall between two clk_csi edges, so the
  // read side's activity is stretched by three cycles before it crosses.
  logic read_level;

  assign read_level = packetizer_enable | read_source;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      read_stretch <= 2'd3;
      read_active  <= 1'b1;
    end else begin
      read_stretch <= read_level ? 2'd3 : (read_stretch - 2'(read_stretch != 2'd0));
      read_active  <= read_level | (read_stretch != 2'd0);
    end
  end

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_read_active (
    .clk   (clk_csi),
    .rst_n (line_write_rst_n),
    .d     (read_active),
    .q     (read_active_csi)
  );

  always_ff @(posedge clk_csi or negedge line_write_rst_n) begin
    if (!line_write_rst_n) begin
      line_write_tail <= 2'd3;
    end else if (read_active_csi) begin
      line_write_tail <= 2'd3;
    end else if (line_write_tail != 2'd0) begin
      line_write_tail <= line_write_tail - 2'd1;
    end
  end

  // ===========================================================================
  // Credit gap count
  // ===========================================================================
  // clk_mac edges closed to clk_credit since its last edge, held at 15
  logic credit_enable;

  assign credit_gap_next = credit_enable ? 4'd0 : (credit_gap + 4'(credit_gap != 4'd15));

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      credit_gap <= '0;
    end else begin
      credit_gap <= credit_gap_next;
    end
  end

  // ===========================================================================
  // Wake terms
  // ===========================================================================
  logic control_enable;
  logic queue_wake;
  logic control_wake;
  logic status_wake;
  logic line_write_wake;

  // The edge after next is the sixteenth since the last credit edge
  assign credit_wake = egress_wake
                     | commit_buffered
                     | command_wake
                     | (recovering & (credit_gap == 4'd14));

  assign queue_wake = pkt_wake
                    | egress_wake
                    | (|bank_wake);

  assign control_wake = command_wake
                      | frame_applied
                      | pkt_wake
                      | egress_wake;

  assign status_wake = csi_active
                     | rx_active
                     | (status_tail != 2'd0)
                     | status_change
                     | express_wake
                     | control_enable;

  assign line_write_wake = unpack_wake
                         | write_pending
                         | read_active_csi
                         | (line_write_tail != 2'd0);

  // ===========================================================================
  // Enable flops
  // ===========================================================================
  // Reset to 1, so that every region is clocked through a reset.
  logic [3:0] bank_enable;
  logic       egress_enable;
  logic       queue_enable;
  logic       status_enable;
  logic       line_write_enable;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      packetizer_enable <= 1'b1;
      bank_enable       <= 4'b1111;
      egress_enable     <= 1'b1;
      credit_enable     <= 1'b1;
      queue_enable      <= 1'b1;
      control_enable    <= 1'b1;
      status_enable     <= 1'b1;
    end else begin
      packetizer_enable <= pkt_wake;
      bank_enable       <= bank_wake;
      egress_enable     <= egress_wake;
      credit_enable     <= credit_wake;
      queue_enable      <= queue_wake;
      control_enable    <= control_wake;
      status_enable     <= status_wake;
    end
  end

  always_ff @(posedge clk_csi or negedge csi_rst_n) begin
    if (!csi_rst_n) begin
      unpacker_enable <= 1'b1;
    end else begin
      unpacker_enable <= unpack_wake;
    end
  end

  always_ff @(posedge clk_csi or negedge line_write_rst_n) begin
    if (!line_write_rst_n) begin
      line_write_enable <= 1'b1;
    end else begin
      line_write_enable <= line_write_wake;
    end
  end

  always_ff @(posedge clk_rx or negedge receiver_rst_n) begin
    if (!receiver_rst_n) begin
      receiver_enable <= 1'b1;
    end else begin
      receiver_enable <= receiver_wake;
    end
  end

  // ===========================================================================
  // Gates
  // ===========================================================================
  clock_gate u_gate_packetizer (
    .clk         (clk_mac),
    .enable      (packetizer_enable),
    .test_enable (scan_en),
    .gclk        (clk_pkt)
  );

  clock_gate u_gate_bank_0 (
    .clk         (clk_mac),
    .enable      (bank_enable[0]),
    .test_enable (scan_en),
    .gclk        (clk_bank[0])
  );

  clock_gate u_gate_bank_1 (
    .clk         (clk_mac),
    .enable      (bank_enable[1]),
    .test_enable (scan_en),
    .gclk        (clk_bank[1])
  );

  clock_gate u_gate_bank_2 (
    .clk         (clk_mac),
    .enable      (bank_enable[2]),
    .test_enable (scan_en),
    .gclk        (clk_bank[2])
  );

  clock_gate u_gate_bank_3 (
    .clk         (clk_mac),
    .enable      (bank_enable[3]),
    .test_enable (scan_en),
    .gclk        (clk_bank[3])
  );

  clock_gate u_gate_egress (
    .clk         (clk_mac),
    .enable      (egress_enable),
    .test_enable (scan_en),
    .gclk        (clk_egress)
  );

  clock_gate u_gate_credit (
    .clk         (clk_mac),
    .enable      (credit_enable),
    .test_enable (scan_en),
    .gclk        (clk_credit)
  );

  clock_gate u_gate_queue (
    .clk         (clk_mac),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gclk        (clk_queue)
  );

  clock_gate u_gate_control (
    .clk         (clk_mac),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (clk_control)
  );

  clock_gate u_gate_status (
    .clk         (clk_mac),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gclk        (clk_status)
  );

  clock_gate u_gate_unpacker (
    .clk         (clk_csi),
    .enable      (unpacker_enable),
    .test_enable (scan_en),
    .gclk        (clk_unpack)
  );

  clock_gate u_gate_line_write (
    .clk         (clk_csi),
    .enable      (line_write_enable),
    .test_enable (scan_en),
    .gclk        (clk_line_write)
  );

  clock_gate u_gate_receiver (
    .clk         (clk_rx),
    .enable      (receiver_enable),
    .test_enable (scan_en),
    .gclk        (clk_receive)
  );

endmodule
