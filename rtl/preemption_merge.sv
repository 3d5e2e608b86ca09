// =============================================================================
// preemption_merge.sv : IEEE 802.3br MAC merge and PCS byte lane
// =============================================================================

module preemption_merge
  import ctb_pkg::*;
(
  input  logic                   clk_mac,
  input  logic                   clk_egress,
  input  logic                   mac_rst_n,
  input  logic                   pcs_tx_hold,

  // Configuration
  input  logic                   preempt_enable,
  input  logic [1:0]             add_frag_size,

  // Shaper
  input  logic                   pick_valid,
  input  logic [STREAM_BITS-1:0] pick_stream,
  output logic                   pick_ready,
  output logic                   tx_valid,
  output logic [STREAM_BITS-1:0] tx_stream,
  output logic                   active_valid,
  output logic [STREAM_BITS-1:0] active_stream,

  // Frame queue
  output logic                   q_rd_req,
  output logic [STREAM_BITS-1:0] q_rd_stream,
  output logic                   q_rd_first,
  input  logic                   q_rd_valid,
  input  logic [63:0]            q_rd_data,

  // Express ingress
  input  logic                   x_pending,
  input  logic [EXP_ADDR_BITS:0] x_avail,
  output logic                   x_rd_req,
  input  logic [31:0]            x_rd_data,
  input  logic [3:0]             x_rd_keep,
  input  logic                   x_rd_last,
  output logic                   x_abort,

  input  logic                   shaper_busy,

  // PCS
  output logic [7:0]             pcs_txd,
  output logic                   pcs_tx_en,
  output logic                   pcs_tx_er,

  // Clock gate and events
  output logic                   egress_wake,
  output logic                   ev_frame_sent,
  output logic [STREAM_BITS-1:0] ev_stream,
  output logic                   ev_express,
  output logic                   ev_preemption,
  output logic                   ev_underrun,

  // Status
  output logic                   state_next_valid,
  output logic [STREAM_BITS-1:0] state_next_stream,
  output logic                   state_stream_open,
  output logic                   state_preempted,
  output logic [2:0]             state_phase,
  output logic                   state_express,
  output logic [STREAM_BITS-1:0] state_stream
);

  // ===========================================================================
  // Hold
  // ===========================================================================
  // Always-on, so that every edge is sampled while the egress clock is gated.
  // The registered hold stalls every byte-rate stage in the next cycle.
  logic hold;
  logic advance;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= pcs_tx_hold;
    end
  end

  assign advance = ~hold;

  // ===========================================================================
  // Stream words
  // ===========================================================================
  logic        pick_take;
  logic [63:0] fifo_head;
  logic        fifo_pop;
  logic [10:0] frame_length;
  logic        prefetch_busy;

  merge_prefetch u_prefetch (
    .clk          (clk_egress),
    .rst_n        (mac_rst_n),
    .pick_take    (pick_take),
    .pick_stream  (pick_stream),
    .q_rd_req     (q_rd_req),
    .q_rd_stream  (q_rd_stream),
    .q_rd_first   (q_rd_first),
    .q_rd_valid   (q_rd_valid),
    .q_rd_data    (q_rd_data),
    .fifo_head    (fifo_head),
    .fifo_pop     (fifo_pop),
    .frame_length (frame_length),
    .busy         (prefetch_busy)
  );

  // ===========================================================================
  // Express words
  // ===========================================================================
  logic        express_start;
  logic        underrun;
  logic        word_valid;
  logic [31:0] word_data;
  logic [1:0]  word_end;
  logic        word_last;
  logic        word_pop;
  logic        express_busy;

  merge_express u_express (
    .clk        (clk_egress),
    .rst_n      (mac_rst_n),
    .x_avail    (x_avail),
    .x_rd_req   (x_rd_req),
    .x_rd_data  (x_rd_data),
    .x_rd_keep  (x_rd_keep),
    .x_rd_last  (x_rd_last),
    .x_abort    (x_abort),
    .start      (express_start),
    .underrun   (underrun),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_end   (word_end),
    .word_last  (word_last),
    .word_pop   (word_pop),
    .busy       (express_busy)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  logic                   sym_valid;
  logic [7:0]             sym_byte;
  logic                   sym_data;
  logic                   sym_check;
  logic [1:0]             sym_index;
  logic                   sym_mcrc;
  logic                   sym_bad;
  logic                   sym_express;
  logic                   sym_restart;
  logic [STREAM_BITS-1:0] sym_stream;
  logic                   sequencer_busy;

  merge_sequencer u_sequencer (
    .clk            (clk_egress),
    .rst_n          (mac_rst_n),
    .advance        (advance),
    .preempt_enable (preempt_enable),
    .add_frag_size  (add_frag_size),
    .pick_valid     (pick_valid),
    .pick_stream    (pick_stream),
    .pick_ready     (pick_ready),
    .pick_take      (pick_take),
    .active_valid   (active_valid),
    .active_stream  (active_stream),
    .fifo_head      (fifo_head),
    .frame_length   (frame_length),
    .fifo_pop       (fifo_pop),
    .x_pending      (x_pending),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_end       (word_end),
    .word_last      (word_last),
    .word_pop       (word_pop),
    .express_start  (express_start),
    .underrun       (underrun),
    .sym_valid      (sym_valid),
    .sym_byte       (sym_byte),
    .sym_data       (sym_data),
    .sym_check      (sym_check),
    .sym_index      (sym_index),
    .sym_mcrc       (sym_mcrc),
    .sym_bad        (sym_bad),
    .sym_express    (sym_express),
    .sym_restart    (sym_restart),
    .sym_stream     (sym_stream),
    .ev_frame_sent  (ev_frame_sent),
    .ev_stream      (ev_stream),
    .ev_express     (ev_express),
    .ev_preemption  (ev_preemption),
    .ev_underrun    (ev_underrun),
    .busy           (sequencer_busy),
    .state_next_valid  (state_next_valid),
    .state_next_stream (state_next_stream),
    .state_stream_open (state_stream_open),
    .state_preempted   (state_preempted),
    .state_phase       (state_phase),
    .state_express     (state_express),
    .state_stream      (state_stream)
  );

  // ===========================================================================
  // Byte lane
  // ===========================================================================
  merge_lane u_lane (
    .clk         (clk_egress),
    .rst_n       (mac_rst_n),
    .advance     (advance),
    .sym_valid   (sym_valid),
    .sym_byte    (sym_byte),
    .sym_data    (sym_data),
    .sym_check   (sym_check),
    .sym_index   (sym_index),
    .sym_mcrc    (sym_mcrc),
    .sym_bad     (sym_bad),
    .sym_express (sym_express),
    .sym_restart (sym_restart),
    .pcs_txd     (pcs_txd),
    .pcs_tx_en   (pcs_tx_en),
    .pcs_tx_er   (pcs_tx_er)
  );

  // A stream byte goes out at the end of every cycle in which the symbol
  // register holds one and the lane advances.
  assign tx_valid  = advance & sym_valid & ~sym_express;
  assign tx_stream = sym_stream;

  // ===========================================================================
  // Clock gate
  // ===========================================================================
  assign egress_wake = x_pending | shaper_busy | sequencer_busy | prefetch_busy
                     | express_busy | sym_valid | pcs_tx_en;

endmodule
