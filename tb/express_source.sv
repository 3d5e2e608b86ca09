// =============================================================================
// express_source.sv : AXI4-Stream master for express frames
// =============================================================================

module express_source
  import ctb_tb_pkg::*;
(
  input  logic        clk_mac,
  input  longint      edge_count,
  output logic [31:0] exp_tdata,
  output logic [3:0]  exp_tkeep,
  output logic        exp_tlast,
  output logic        exp_tvalid,
  input  logic        exp_tready
);

  typedef struct {
    byte_queue_t data;
    longint      not_before;     // first word offered no earlier than this edge
    int          gap_word;       // word before which the source pauses, -1 for none
    int          gap_cycles;
  } request_t;

  request_t requests[$];

  // Handshake edge of every frame's first word, in order, and of every word
  // of the frames in word_edges
  longint  first_edges[$];
  word_log word_edges[$];
  word_log current_log;
  int      words_taken;

  request_t current;
  int       word;
  int       words;
  int       pause;
  bit       active;

  initial begin
    exp_tdata   = '0;
    exp_tkeep   = '0;
    exp_tlast   = 1'b0;
    exp_tvalid  = 1'b0;
    words_taken = 0;
    active      = 0;
    word        = 0;
    words       = 0;
    pause       = 0;
  end

  function automatic void send(byte_queue_t data, longint not_before = 0, int gap_word = -1,
                               int gap_cycles = 0);
    request_t request;
    request.data       = data;
    request.not_before = not_before;
    request.gap_word   = gap_word;
    request.gap_cycles = gap_cycles;
    requests.push_back(request);
  endfunction

  // ---------------------------------------------------------------------------
  // Word sequencing
  // ---------------------------------------------------------------------------
  always @(posedge clk_mac) begin
    logic [31:0] data;
    logic [3:0]  keep;
    int          base;

    // Handshake at this edge
    if (exp_tvalid && exp_tready && active) begin
      words_taken++;
      if (word == 0) begin
        current_log = new();
        current_log.words = words;
        first_edges.push_back(edge_count + 1);
        word_edges.push_back(current_log);
      end
      current_log.edges.push_back(edge_count + 1);
      if (word == words - 1)
        active = 0;
      word++;
      if (active && word == current.gap_word)
        pause = current.gap_cycles;
    end

    if (!active && requests.size() > 0 && edge_count + 1 >= requests[0].not_before) begin
      current = requests.pop_front();
      active  = 1;
      word    = 0;
      words   = (current.data.size() + 3) / 4;
      pause   = current.gap_word == 0 ? current.gap_cycles : 0;
    end

    if (active && pause > 0) begin
      pause--;
      exp_tvalid <= 1'b0;
    end
    else if (active) begin
      base = 4 * word;
      data = '0;
      keep = '0;
      for (int b = 0; b < 4; b++) begin
        if (base + b < current.data.size()) begin
          data[8*b +: 8] = current.data[base + b];
          keep[b] = 1'b1;
        end
      end
      exp_tdata  <= data;
      exp_tkeep  <= keep;
      exp_tlast  <= (word == words - 1);
      exp_tvalid <= 1'b1;
    end
    else begin
      exp_tvalid <= 1'b0;
      exp_tlast  <= 1'b0;
    end
  end

endmodule
