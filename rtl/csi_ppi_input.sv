// =============================================================================
// csi_ppi_input.sv : PPI input registers and delay stage
// =============================================================================

module csi_ppi_input (
  input  logic        clk_csi,
  input  logic        rst_n,
  input  logic [15:0] ppi_data,
  input  logic [1:0]  ppi_valid,
  input  logic [1:0]  ppi_active,
  input  logic [1:0]  ppi_sync,
  output logic [15:0] lane_data,
  output logic [1:0]  lane_valid,
  output logic [1:0]  lane_active,
  output logic [1:0]  lane_sync,
  output logic        any_active
);

  logic [15:0] port_data;
  logic [1:0]  port_valid;
  logic [1:0]  port_active;
  logic [1:0]  port_sync;

  // Both stages stay on the ungated clock, so that the first byte of a burst
  // is still held in the delay stage when the unpacker clock starts.
  always_ff @(posedge clk_csi or negedge rst_n) begin
    if (!rst_n) begin
      port_valid  <= '0;
      port_active <= '0;
      port_sync   <= '0;
      lane_valid  <= '0;
      lane_active <= '0;
      lane_sync   <= '0;
    end else begin
      port_valid  <= ppi_valid;
      port_active <= ppi_active;
      port_sync   <= ppi_sync;
      lane_valid  <= port_valid;
      lane_active <= port_active;
      lane_sync   <= port_sync;
    end
  end

  // The aligner takes a byte only with its lane's valid, so the data
  // registers load only then and stop in blanking.
  always_ff @(posedge clk_csi) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (ppi_valid[lane]) begin
        port_data[lane*8 +: 8] <= ppi_data[lane*8 +: 8];
      end
      if (port_valid[lane]) begin
        lane_data[lane*8 +: 8] <= port_data[lane*8 +: 8];
      end
    end
  end

  assign any_active = (|port_active) | (|lane_active);

endmodule
