// =============================================================================
// status_queue.sv : STATUS queue bits and their status wake
// =============================================================================

module status_queue
  import ctb_pkg::*;
#(
  parameter int STREAMS = 8
) (
  // Status port
  input  logic [5:0]                           read_address,
  output logic [31:0]                          queue_word,

  // Frame queue
  input  logic [STREAMS-1:0][BANK_WORD_BITS:0] free_words,

  // Merge sequencer
  input  logic                                 next_valid,
  input  logic [STREAM_BITS-1:0]               next_stream,
  input  logic                                 stream_open,
  input  logic                                 preempted,
  input  logic [2:0]                           phase,
  input  logic                                 express,
  input  logic [STREAM_BITS-1:0]               stream,
  input  logic                                 frame_sent,
  input  logic [STREAM_BITS-1:0]               frame_sent_stream,

  // Express stream and queue
  input  logic                                 express_valid,
  input  logic [EXP_ADDR_BITS:0]               express_used,

  // Clock control
  output logic                                 express_wake
);

  // The sequencer's CHECK phase, the sixth code of its phase type, carries
  // the FCS bytes after stream_open has fallen
  localparam logic [2:0] CHECK_PHASE = 3'd5;

  // ===========================================================================
  // Stream frames queued or not yet sent whole
  // ===========================================================================
  // Words taken by the queue and not yet read are seen in the free count. A
  // frame that the merge has picked stays counted until FRAMES_SENT counts
  // it, since the next pick can come during its FCS bytes.
  logic              stream_check;
  logic [STREAMS-1:0] queued;

  assign stream_check = (phase == CHECK_PHASE) & ~express;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    localparam bit SHARED       = (s >= BANKS) || (s + BANKS < STREAMS);
    localparam int REGION_WORDS = SHARED ? 256 : 512;

    logic taken;
    logic unsent;

    assign taken  = (free_words[s] != (BANK_WORD_BITS+1)'(REGION_WORDS));
    assign unsent = (next_valid & (next_stream == STREAM_BITS'(s)))
                  | ((stream_open | preempted | stream_check) & (stream == STREAM_BITS'(s)))
                  | (frame_sent & (frame_sent_stream == STREAM_BITS'(s)));
    assign queued[s] = taken | unsent;
  end

  // ===========================================================================
  // STATUS word
  // ===========================================================================
  logic status_read;
  logic express_queued;

  assign status_read    = (read_address == 6'h1F);
  assign express_queued = (express_used != '0);
  assign queue_word     = {15'd0, express_queued, 8'(queued), 8'd0} & {32{status_read}};

  // The express fill level can change only while the source offers a word or
  // the queue holds one. Waking on those two rather than on the change itself
  // keeps the port's 4.0 ns input delay off the deep next-level logic.
  assign express_wake = express_valid | express_queued;

endmodule
