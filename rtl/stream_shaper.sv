// =============================================================================
// stream_shaper.sv : credit-based shaper and stream pick
// =============================================================================

module stream_shaper
  import ctb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                                clk_mac,
  input  logic                                clk_credit,
  input  logic                                clk_egress,
  input  logic                                mac_rst_n,

  input  logic [STREAMS-1:0]                  frame_ready,
  input  logic [STREAMS-1:0][SLOPE_BITS-1:0]  idle_slope,
  input  logic [GAP_BITS-1:0]                 credit_gap,
  input  logic [GAP_BITS-1:0]                 credit_gap_next,
  input  logic                                credit_wake,

  // Merge
  input  logic                                tx_valid,
  input  logic [STREAM_BITS-1:0]              tx_stream,
  input  logic                                active_valid,
  input  logic [STREAM_BITS-1:0]              active_stream,
  input  logic                                pick_ready,
  output logic                                pick_valid,
  output logic [STREAM_BITS-1:0]              pick_stream,

  // Clock control
  output logic                                busy,
  output logic                                recovering
);

  // ===========================================================================
  // Gap steps
  // ===========================================================================
  // IDLE_SLOPE x (credit_gap + 1), registered at the clk_mac edge ahead of
  // a credit edge that ends a gap, so that no multiply sits on the update.
  // Loaded nowhere else, the steps stop with the credit clock in blanking.
  // IDLE_SLOPE only changes at credit edges, which clear the gap, so the
  // slope at the load is the slope of the skipped edges.
  logic                                 step_load;
  logic [GAP_BITS:0]                    step_count;
  logic [STREAMS-1:0][GAP_ROW_BITS-1:0] gap_step;

  assign step_load  = credit_wake & (credit_gap_next != '0);
  assign step_count = {1'b0, credit_gap_next} + 1'b1;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      gap_step <= '0;
    end else if (step_load) begin
      for (int s = 0; s < STREAMS; s++) begin
        gap_step[s] <= GAP_ROW_BITS'(idle_slope[s]) * GAP_ROW_BITS'(step_count);
      end
    end
  end

  // ===========================================================================
  // Credits
  // ===========================================================================
  logic [STREAMS-1:0] eligible_next;
  logic [STREAMS-1:0] stream_recovering;
  logic               gap_zero;

  assign gap_zero = (credit_gap == '0);

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    shaper_credit u_credit (
      .clk_credit     (clk_credit),
      .mac_rst_n      (mac_rst_n),
      .idle_slope     (idle_slope[s]),
      .gap_step       (gap_step[s]),
      .gap_zero       (gap_zero),
      .sending        (tx_valid & (tx_stream == STREAM_BITS'(s))),
      .queued         (frame_ready[s] | (active_valid & (active_stream == STREAM_BITS'(s)))),
      .frame_ready    (frame_ready[s]),
      .eligible_next  (eligible_next[s]),
      .recovering     (stream_recovering[s])
    );
  end

  // ===========================================================================
  // Pick
  // ===========================================================================
  logic [STREAM_BITS-1:0] lowest;

  always_comb begin
    lowest = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (eligible_next[s]) begin
        lowest = STREAM_BITS'(s);
      end
    end
  end

  // Withdrawn for one cycle after a take, so that a merge which keeps
  // pick_ready high never takes the same offer twice.
  always_ff @(posedge clk_egress or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      pick_valid  <= 1'b0;
      pick_stream <= '0;
    end else begin
      pick_valid  <= (|eligible_next) & ~(pick_valid & pick_ready);
      pick_stream <= lowest;
    end
  end

  // ===========================================================================
  // Clock control
  // ===========================================================================
  // Credits still recovering do not hold the egress clock.
  assign busy       = |frame_ready;
  assign recovering = |stream_recovering;

endmodule
