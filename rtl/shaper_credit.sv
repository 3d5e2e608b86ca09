// =============================================================================
// shaper_credit.sv : credit of one stream
// =============================================================================

module shaper_credit
  import ctb_pkg::*;
(
  input  logic                    clk_credit,
  input  logic                    mac_rst_n,

  input  logic [SLOPE_BITS-1:0]   idle_slope,
  input  logic [GAP_ROW_BITS-1:0] gap_step,
  input  logic                    gap_zero,
  input  logic                    sending,
  input  logic                    queued,
  input  logic                    frame_ready,

  output logic                    eligible_next,
  output logic                    recovering
);

  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX = {1'b0, {(CREDIT_BITS-1){1'b1}}};
  localparam logic [CREDIT_BITS-1:0] CREDIT_MIN = {1'b1, {(CREDIT_BITS-1){1'b0}}};

  localparam int LOW_BITS  = GAP_ROW_BITS;
  localparam int HIGH_BITS = CREDIT_BITS - LOW_BITS;

  localparam logic [HIGH_BITS-1:0] HIGH_MAX = {1'b0, {(HIGH_BITS-1){1'b1}}};
  localparam logic [HIGH_BITS-1:0] HIGH_MIN = {1'b1, {(HIGH_BITS-1){1'b0}}};

  logic [CREDIT_BITS-1:0] credit;
  logic [LOW_BITS-1:0]    change;
  logic [LOW_BITS:0]      low_sum;
  logic [HIGH_BITS-1:0]   high;
  logic                   step_up;
  logic                   step_down;
  logic [HIGH_BITS-1:0]   high_next;
  logic                   overflow;
  logic [CREDIT_BITS-1:0] sum;
  logic [CREDIT_BITS-1:0] saturated;
  logic [CREDIT_BITS-1:0] credit_next;

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------
  // {1111, idle_slope} is the send slope (idle slope minus 1024) in 14 bits.
  // After a gap the registered step replaces the slope. Sending only happens
  // with the credit clock running, when there is no gap.
  assign change = gap_zero ? {{(LOW_BITS-SLOPE_BITS){sending}}, idle_slope} : gap_step;

  // Carry-select add. The change never exceeds 16,368, so the upper 10 bits
  // of the credit only step by -1, 0 or +1 and only those steps can overflow.
  assign low_sum   = {1'b0, credit[LOW_BITS-1:0]} + {1'b0, change};
  assign high      = credit[CREDIT_BITS-1:LOW_BITS];
  assign step_up   = low_sum[LOW_BITS] & ~sending;
  assign step_down = ~low_sum[LOW_BITS] & sending;

  always_comb begin
    high_next = high;
    if (step_up) begin
      high_next = high + 1'b1;
    end else if (step_down) begin
      high_next = high - 1'b1;
    end
  end

  assign overflow  = (step_up & (high == HIGH_MAX)) | (step_down & (high == HIGH_MIN));
  assign sum       = {high_next, low_sum[LOW_BITS-1:0]};
  assign saturated = overflow ? (step_up ? CREDIT_MAX : CREDIT_MIN) : sum;

  // A negative credit with nothing queued recovers and stops at zero, also
  // across a gap, whose skipped edges were all idle. A queued stream never
  // meets a gap, because the credit gate passes the edge before a frame
  // becomes ready.
  always_comb begin
    if (sending | queued) begin
      credit_next = saturated;
    end else if (saturated[CREDIT_BITS-1]) begin
      credit_next = saturated;
    end else begin
      credit_next = '0;
    end
  end

  always_ff @(posedge clk_credit or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  // frame_ready implies the queued row, so the saturated sum gives the sign.
  assign eligible_next = frame_ready & ~saturated[CREDIT_BITS-1];
  assign recovering    = credit[CREDIT_BITS-1] & (idle_slope != '0);

endmodule
