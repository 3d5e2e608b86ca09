-- =============================================================================
-- pipeline.m : merge pipeline, cycle by cycle
-- =============================================================================

-- One rule is one clk_mac edge. Its ruleset chooses the inputs sampled at
-- that edge: pcs_tx_hold, an express word from the source, a pick from the
-- shaper and the length of the picked frame. Registers take their next
-- values together at the end of the rule, as in the RTL. The express
-- ingress and the frame queue are modelled at their ports, with their own
-- read latencies.

const
  -- exact
  PREAMBLE_LEN   : 7;
  CONT_PREAMBLE  : 6;
  CHECK_LEN      : 4;
  GAP_LEN        : 12;
  STREAM_WORD    : 8;
  EXPRESS_WORD   : 4;
  Q_STAGES       : 4;    -- rd_req taken at edge k, word captured at k + 4
  X_STAGES       : 3;    -- x_rd_req taken at edge k, word captured at k + 3
  FIFO_DEPTH     : 6;
  FIFO_FULL_AT   : 2;
  XBUF_DEPTH     : 2;
  -- reduced: pad length, fragment rules and frame lengths
  PAD_TO         : 12;
  MIN_FRAGMENT   : 8;
  MIN_REMAIN     : 8;
  SHORT_LEN      : 10;
  LONG_LEN       : 72;
  EXPRESS_LEN    : 10;
  EXPRESS_WORDS  : 3;
  XQ_DEPTH       : 2;
  WATCHDOG       : 16;
  LEAD           : 8;    -- edges from taking an express word to its first byte in sym

type
  byte_t      : 0..255;
  pos_t       : 0..LONG_LEN;
  word_t      : 0..LONG_LEN / STREAM_WORD;
  count4_t    : 0..3;
  fill_t      : 0..FIFO_DEPTH;
  xfill_t     : 0..XQ_DEPTH;
  id_t        : 0..1;
  gap_t       : 0..GAP_LEN;

  source_t    : enum { EXPRESS, STREAM };
  check_t     : enum { FCS, MCRC, BAD };
  phase_t     : enum { P_IDLE, P_PRE, P_FRAG, P_DATA, P_PAD, P_CHECK, P_GAP };
  engine_t    : enum { X_IDLE, X_READ, X_DRAIN };
  kind_t      : enum { K_IDLE, K_WIRE, K_DATA, K_PAD, K_CHECK };

  -- one byte on the lane, symbolic
  symbol_t : record
    kind   : kind_t;
    value  : byte_t;     -- K_WIRE
    source : source_t;   -- K_DATA, K_PAD
    id     : id_t;       -- K_DATA
    index  : pos_t;      -- K_DATA, K_PAD, K_CHECK
    check  : check_t;    -- K_CHECK
  end;

  qword_t : record       -- stream queue word in flight or in the FIFO
    first  : boolean;
    id     : id_t;
    word   : word_t;     -- data word number, not counting the control word
    length : pos_t;      -- control word
  end;

  xword_t : record       -- express queue word
    id     : id_t;
    word   : 0..EXPRESS_WORDS - 1;
    last   : boolean;
  end;

var
  -- always-on
  hold_q        : boolean;

  -- shaper and frame queue
  pick_id       : id_t;
  ghost_len     : array [id_t] of pos_t;
  q_pipe        : array [1..Q_STAGES] of qword_t;
  q_pipe_valid  : array [1..Q_STAGES] of boolean;

  -- express source and ingress
  src_id        : id_t;
  src_word      : 0..EXPRESS_WORDS - 1;
  wbuf          : array [0..1] of xword_t;
  wbuf_count    : 0..2;
  xq            : array [0..XQ_DEPTH - 1] of xword_t;
  xq_count      : xfill_t;
  at_start      : boolean;
  skipping      : boolean;
  x_pending_q   : boolean;
  x_pipe        : array [1..X_STAGES] of xword_t;
  x_pipe_valid  : array [1..X_STAGES] of boolean;

  -- merge: pick and prefetch
  next_valid    : boolean;
  next_id       : id_t;
  fetch_id      : id_t;
  fetch_issued  : 0..LONG_LEN / STREAM_WORD + 1;
  fetch_total   : 0..LONG_LEN / STREAM_WORD + 1;
  length_q      : pos_t;
  length_valid  : boolean;
  fifo          : array [0..FIFO_DEPTH - 1] of qword_t;
  fifo_count    : fill_t;
  almost_full_q : boolean;

  -- merge: express reader
  engine        : engine_t;
  drain_last    : boolean;      -- the frame's last word came back while draining
  x_abort_q     : boolean;
  xbuf          : array [0..XBUF_DEPTH - 1] of xword_t;
  xbuf_count    : 0..XBUF_DEPTH;

  -- merge: sequencer
  phase         : phase_t;
  count         : 0..15;
  source        : source_t;
  cont          : boolean;
  stream_open   : boolean;
  preempted     : boolean;
  stream_id     : id_t;
  sent          : pos_t;
  frag          : 0..MIN_FRAGMENT;   -- saturates, as in the RTL
  frame_count   : count4_t;
  next_frag     : count4_t;
  x_sent        : pos_t;
  check_kind    : check_t;
  sym           : symbol_t;

  -- merge: port flops
  port          : symbol_t;

  -- link partner at the port
  o_gap         : gap_t;
  o_pre         : 0..PREAMBLE_LEN;
  o_in          : enum { O_GAP, O_PRE, O_FRAG, O_EXPRESS, O_STREAM, O_CHECK };
  o_check       : 0..CHECK_LEN;
  o_check_kind  : check_t;
  o_open        : boolean;
  o_fc          : count4_t;
  o_fc_next     : count4_t;
  o_next_frag   : count4_t;
  o_id          : id_t;
  o_count       : pos_t;
  o_frag        : 0..MIN_FRAGMENT;
  o_x_id        : id_t;
  o_x_count     : pos_t;
  o_wrapped     : boolean;

  -- a word of the express frame on the lane came later than LEAD
  x_late        : boolean;
  no_abort      : boolean;

  -- express frames whose first word came at or before the pick edge
  x_unstarted   : 0..3;
  owed          : 0..3;

  -- advancing edges with work waiting and nothing sent
  stall         : 0..WATCHDOG;

-- -----------------------------------------------------------------------------
-- Tables of IEEE 802.3br clause 99
-- -----------------------------------------------------------------------------

function SmdS(fc : count4_t) : byte_t;
begin
  switch fc
  case 0: return 230;   -- 0xE6
  case 1: return 76;    -- 0x4C
  case 2: return 127;   -- 0x7F
  else    return 179;   -- 0xB3
  endswitch;
end;

function SmdC(fc : count4_t) : byte_t;
begin
  switch fc
  case 0: return 97;    -- 0x61
  case 1: return 82;    -- 0x52
  case 2: return 158;   -- 0x9E
  else    return 42;    -- 0x2A
  endswitch;
end;

function FragCount(n : count4_t) : byte_t;
begin
  return SmdS(n);
end;

const
  PREAMBLE_BYTE : 85;   -- 0x55
  SMD_E         : 213;  -- 0xD5

function Padded(length : pos_t) : pos_t;
begin
  if length < PAD_TO then return PAD_TO; endif;
  return length;
end;

function ExpressBytes(w : xword_t) : 1..EXPRESS_WORD;
begin
  if w.last then return EXPRESS_LEN - (EXPRESS_WORDS - 1) * EXPRESS_WORD; endif;
  return EXPRESS_WORD;
end;

-- -----------------------------------------------------------------------------
-- Link partner: takes the lane at every edge that advances it
-- -----------------------------------------------------------------------------


procedure Observe(s : symbol_t);
var v : byte_t;
var n : count4_t;
var found : boolean;
begin
  switch s.kind

  case K_IDLE:
    if o_in != O_GAP then error "tx_en low inside an mPacket"; endif;
    if o_gap < GAP_LEN then o_gap := o_gap + 1; endif;

  case K_WIRE:
    v := s.value;
    if v = PREAMBLE_BYTE then
      if o_in = O_GAP then
        if o_gap < GAP_LEN then error "inter-packet gap short"; endif;
        o_in := O_PRE;
        o_pre := 1;
        undefine o_gap;
      elsif o_in = O_PRE then
        if o_pre = PREAMBLE_LEN then error "preamble long"; endif;
        o_pre := o_pre + 1;
      else
        error "preamble byte inside an mPacket";
      endif;
    elsif o_in = O_PRE then
      found := false;
      if v = SMD_E then
        if o_pre != PREAMBLE_LEN then error "SMD-E after a short preamble"; endif;
        o_in := O_EXPRESS;
        o_x_count := 0;
        found := true;
      endif;
      for fc : count4_t do
        if v = SmdS(fc) then
          if o_pre != PREAMBLE_LEN then error "SMD-S after a short preamble"; endif;
          if o_open then error "SMD-S while a frame waits for SMD-C"; endif;
          if fc != o_fc_next then error "frame count out of sequence"; endif;
          o_fc_next := (o_fc_next + 1) % 4;
          o_open := true;
          o_fc := fc;
          o_next_frag := 0;
          o_count := 0;
          o_frag := 0;
          o_wrapped := false;
          o_in := O_STREAM;
          found := true;
        endif;
        if v = SmdC(fc) then
          if o_pre != CONT_PREAMBLE then error "SMD-C after a wrong preamble"; endif;
          if !o_open then error "SMD-C with no preempted frame"; endif;
          if fc != o_fc then error "SMD-C frame count differs"; endif;
          o_in := O_FRAG;
          found := true;
        endif;
      endfor;
      if !found then error "unknown SMD"; endif;
      undefine o_pre;
    elsif o_in = O_FRAG then
      found := false;
      for k : count4_t do
        if v = FragCount(k) then
          n := k;
          found := true;
        endif;
      endfor;
      if !found then error "unknown frag count"; endif;
      if n != o_next_frag then error "frag count out of sequence"; endif;
      if n = 3 then o_wrapped := true; endif;
      o_next_frag := (o_next_frag + 1) % 4;
      o_frag := 0;
      o_in := O_STREAM;
    else
      error "delimiter byte inside mData";
    endif;

  case K_DATA:
    if o_in = O_EXPRESS then
      if s.source != EXPRESS | s.id != o_x_id then error "foreign byte in an express frame"; endif;
      if s.index != o_x_count then error "express byte out of order"; endif;
      o_x_count := o_x_count + 1;
    elsif o_in = O_STREAM then
      if s.source != STREAM | s.id != o_id then error "foreign byte in a stream frame"; endif;
      if s.index != o_count then error "stream byte out of order"; endif;
      o_count := o_count + 1;
      if o_frag < MIN_FRAGMENT then o_frag := o_frag + 1; endif;
    else
      error "data outside mData";
    endif;

  case K_PAD:
    if o_in = O_EXPRESS then
      if o_x_count < EXPRESS_LEN | s.index != o_x_count then error "express pad misplaced"; endif;
      o_x_count := o_x_count + 1;
    elsif o_in = O_STREAM then
      if o_count < ghost_len[o_id] | s.index != o_count then error "stream pad misplaced"; endif;
      o_count := o_count + 1;
      if o_frag < MIN_FRAGMENT then o_frag := o_frag + 1; endif;
    else
      error "pad outside mData";
    endif;

  case K_CHECK:
    if s.index = 0 then
      if o_in = O_EXPRESS then
        switch s.check
        case FCS:
          if o_x_count != Padded(EXPRESS_LEN) then error "express FCS misplaced"; endif;
        case BAD:
          if o_x_count >= EXPRESS_LEN then error "underrun after the last byte"; endif;
        case MCRC:
          error "mCRC on an express frame";
        endswitch;
        o_x_id := (o_x_id + 1) % 2;
        undefine o_x_count;
      elsif o_in = O_STREAM then
        switch s.check
        case FCS:
          if o_count != Padded(ghost_len[o_id]) then error "stream FCS misplaced"; endif;
          o_open := false;
          undefine ghost_len[o_id];
          o_id := (o_id + 1) % 2;
          undefine o_wrapped;
          undefine o_fc;
          undefine o_next_frag;
          undefine o_count;
        case MCRC:
          if o_frag < MIN_FRAGMENT then error "fragment short"; endif;
          if Padded(ghost_len[o_id]) - o_count < MIN_REMAIN then error "preempted in the last bytes"; endif;
        case BAD:
          error "aborted stream frame";
        endswitch;
        undefine o_frag;
      else
        error "check bytes outside an mPacket";
      endif;
      o_in := O_CHECK;
      o_check := 1;
      o_check_kind := s.check;
    else
      if o_in != O_CHECK | s.index != o_check | s.check != o_check_kind then
        error "check bytes out of order";
      endif;
      if o_check = CHECK_LEN - 1 then
        o_in := O_GAP;
        o_gap := 0;
        undefine o_check;
        undefine o_check_kind;
      else
        o_check := o_check + 1;
      endif;
    endif;

  endswitch;
end;

-- -----------------------------------------------------------------------------
-- Symbols
-- -----------------------------------------------------------------------------

function Idle() : symbol_t;
var s : symbol_t;
begin
  undefine s;
  s.kind := K_IDLE;
  return s;
end;

function Wire(v : byte_t) : symbol_t;
var s : symbol_t;
begin
  undefine s;
  s.kind := K_WIRE;
  s.value := v;
  return s;
end;

function Data(src : source_t; id : id_t; index : pos_t) : symbol_t;
var s : symbol_t;
begin
  undefine s;
  s.kind := K_DATA;
  s.source := src;
  s.id := id;
  s.index := index;
  return s;
end;

function Pad(src : source_t; index : pos_t) : symbol_t;
var s : symbol_t;
begin
  undefine s;
  s.kind := K_PAD;
  s.source := src;
  s.index := index;
  return s;
end;

function Check(index : pos_t; kind : check_t) : symbol_t;
var s : symbol_t;
begin
  undefine s;
  s.kind := K_CHECK;
  s.index := index;
  s.check := kind;
  return s;
end;

-- -----------------------------------------------------------------------------
-- Register functions
-- -----------------------------------------------------------------------------

procedure FifoPop();
begin
  for i : 0..FIFO_DEPTH - 2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure XbufPop();
begin
  for i : 0..XBUF_DEPTH - 2 do
    if i + 1 < xbuf_count then
      xbuf[i] := xbuf[i + 1];
    endif;
  endfor;
  xbuf_count := xbuf_count - 1;
  undefine xbuf[xbuf_count];
end;

procedure XqPop();
begin
  for i : 0..XQ_DEPTH - 2 do
    if i + 1 < xq_count then
      xq[i] := xq[i + 1];
    endif;
  endfor;
  xq_count := xq_count - 1;
  undefine xq[xq_count];
end;

-- -----------------------------------------------------------------------------
-- One clk_mac edge
-- -----------------------------------------------------------------------------

ruleset hold_in : boolean; word_in : boolean; pick_in : boolean; long_in : boolean do
rule "edge"
  (pick_in | !long_in)
==>
var advance       : boolean;
var express_ready : boolean;
var pick_ready    : boolean;
var pick_take     : boolean;
var q_rd_req      : boolean;
var x_avail       : xfill_t;
var x_rd_req      : boolean;
var preempt       : boolean;
var next_sym      : symbol_t;
var q_ret         : qword_t;
var q_ret_valid   : boolean;
var x_ret         : xword_t;
var x_ret_valid   : boolean;
var head          : xword_t;
var lane          : 0..STREAM_WORD - 1;
var w             : xword_t;
var q             : qword_t;
var underrun      : boolean;
var stream_start  : boolean;
var read_advance  : boolean;
var frame_end     : boolean;
var skip_entering : boolean;
var abort_in      : boolean;
begin
  underrun := false;
  stream_start := false;

  -- ===========================================================================
  -- values in the cycle before the edge
  -- ===========================================================================
  advance := !hold_q;
  abort_in := x_abort_q;
  express_ready := x_pending_q;
  pick_ready := !next_valid & !stream_open & !preempted;
  pick_take := pick_in & pick_ready;

  q_rd_req := next_valid | stream_open | preempted;
  q_rd_req := q_rd_req & !almost_full_q & fetch_issued < fetch_total;

  if skipping then x_avail := 0; else x_avail := xq_count; endif;
  x_rd_req := engine = X_READ & x_avail > 0 & !x_pipe_valid[1] & !x_pipe_valid[2];
  if x_pipe_valid[3] then
    if x_pipe[3].last | xbuf_count + 1 > XBUF_DEPTH - 1 then x_rd_req := false; endif;
  else
    if xbuf_count > XBUF_DEPTH - 1 then x_rd_req := false; endif;
  endif;

  q_ret_valid := q_pipe_valid[Q_STAGES];
  if q_ret_valid then q_ret := q_pipe[Q_STAGES]; else undefine q_ret; endif;
  x_ret_valid := x_pipe_valid[X_STAGES];
  if x_ret_valid then x_ret := x_pipe[X_STAGES]; else undefine x_ret; endif;

  -- ===========================================================================
  -- byte-rate stages
  -- ===========================================================================
  -- port flops
  if advance then
    port := sym;
    Observe(port);
  endif;

  -- sequencer
  if advance then
    if phase = P_IDLE & (express_ready | preempted | next_valid) then
      if stall = WATCHDOG - 1 then error "link idle with work waiting"; endif;
      stall := stall + 1;
    else
      stall := 0;
    endif;

    switch phase

    case P_IDLE, P_GAP:
      if phase = P_GAP & count < GAP_LEN then
        next_sym := Idle();
        count := count + 1;
      elsif express_ready then
        if engine != X_IDLE | xbuf_count > 0 then
          error "express frame pending while the reader drains";
        endif;
        next_sym := Wire(PREAMBLE_BYTE);
        phase := P_PRE;
        count := 1;
        source := EXPRESS;
        cont := false;
        engine := X_READ;
        x_sent := 0;
        x_late := false;
        no_abort := false;
        if owed > 0 then owed := owed - 1; endif;
        x_unstarted := x_unstarted - 1;
      elsif preempted then
        next_sym := Wire(PREAMBLE_BYTE);
        phase := P_PRE;
        count := 1;
        source := STREAM;
        cont := true;
        preempted := false;
        stream_open := true;
      elsif next_valid then
        stream_start := true;
        next_sym := Wire(PREAMBLE_BYTE);
        phase := P_PRE;
        count := 1;
        source := STREAM;
        cont := false;
        next_valid := false;
        stream_open := true;
        stream_id := next_id;
        undefine next_id;
        sent := 0;
        frag := 0;
      else
        next_sym := Idle();
        phase := P_IDLE;
        undefine count;
      endif;

    case P_PRE:
      if (cont & count < CONT_PREAMBLE) | (!cont & count < PREAMBLE_LEN) then
        next_sym := Wire(PREAMBLE_BYTE);
        count := count + 1;
      else
        undefine count;
        if source = EXPRESS then
          next_sym := Wire(SMD_E);
          phase := P_DATA;
        elsif cont then
          next_sym := Wire(SmdC(frame_count));
          phase := P_FRAG;
        else
          frame_count := (frame_count + 1) % 4;
          next_sym := Wire(SmdS(frame_count));
          next_frag := 0;
          phase := P_DATA;
        endif;
      endif;

    case P_FRAG:
      next_sym := Wire(FragCount(next_frag));
      next_frag := (next_frag + 1) % 4;
      frag := 0;
      phase := P_DATA;

    case P_DATA:
      if source = STREAM then
        if !length_valid then error "length not known at the first data byte"; endif;
        preempt := express_ready
                 & frag >= MIN_FRAGMENT
                 & Padded(length_q) - sent >= MIN_REMAIN;
        if preempt then
          next_sym := Check(0, MCRC);
          check_kind := MCRC;
          phase := P_CHECK;
          count := 1;
          preempted := true;
          stream_open := false;
        else
          if fifo_count = 0 then error "prefetch FIFO empty at a data byte"; endif;
          lane := sent % STREAM_WORD;
          if fifo[0].word != sent / STREAM_WORD | fifo[0].id != stream_id then
            error "prefetch FIFO holds the wrong word";
          endif;
          next_sym := Data(STREAM, stream_id, sent);
          sent := sent + 1;
          if frag < MIN_FRAGMENT then frag := frag + 1; endif;
          if lane = STREAM_WORD - 1 | sent = length_q then
            FifoPop();
          endif;
          if sent = length_q then
            if sent < PAD_TO then
              phase := P_PAD;
            else
              phase := P_CHECK;
              count := 0;
              check_kind := FCS;
              stream_open := false;
            endif;
          endif;
        endif;
      else
        if xbuf_count = 0 then
          next_sym := Check(0, BAD);
          check_kind := BAD;
          phase := P_CHECK;
          count := 1;
          underrun := true;
          if !x_late then error "underrun with every word on time"; endif;
        else
          head := xbuf[0];
          lane := x_sent % EXPRESS_WORD;
          next_sym := Data(EXPRESS, head.id, x_sent);
          x_sent := x_sent + 1;
          if lane = ExpressBytes(head) - 1 then
            XbufPop();
            if head.last then
              if x_sent < PAD_TO then
                phase := P_PAD;
              else
                phase := P_CHECK;
                count := 0;
                check_kind := FCS;
              endif;
            endif;
          endif;
        endif;
      endif;

    case P_PAD:
      if source = STREAM then
        next_sym := Pad(STREAM, sent);
        sent := sent + 1;
        if frag < MIN_FRAGMENT then frag := frag + 1; endif;
        if sent = PAD_TO then
          phase := P_CHECK;
          count := 0;
          check_kind := FCS;
          stream_open := false;
        endif;
      else
        next_sym := Pad(EXPRESS, x_sent);
        x_sent := x_sent + 1;
        if x_sent = PAD_TO then
          phase := P_CHECK;
          count := 0;
          check_kind := FCS;
        endif;
      endif;

    case P_CHECK:
      next_sym := Check(count, check_kind);
      if count = CHECK_LEN - 1 then
        phase := P_GAP;
        count := 0;
        if source = EXPRESS then
          undefine x_sent;
          x_late := false;
          no_abort := false;
        endif;
        if source = STREAM & check_kind = FCS then
          undefine sent;
          undefine frag;
          undefine stream_id;
          if !next_valid then
            undefine length_q;
            length_valid := false;
            fetch_issued := 0;
            fetch_total := 0;
            undefine fetch_id;
          endif;
        endif;
        undefine check_kind;
      else
        count := count + 1;
      endif;

    endswitch;

    sym := next_sym;
  endif;

  -- ===========================================================================
  -- express reader
  -- ===========================================================================
  -- Words still in flight at an underrun are dropped. x_abort waits until they
  -- are back, because one of them may be the frame's last word, and the
  -- ingress would then skip the next frame.
  x_abort_q := false;
  if underrun then
    if engine != X_READ then error "underrun with the reader stopped"; endif;
    engine := X_DRAIN;
    drain_last := false;
  endif;
  if x_ret_valid then
    if engine = X_DRAIN then
      if x_ret.last then drain_last := true; endif;
    else
      if xbuf_count = XBUF_DEPTH then error "express buffer overflow"; endif;
      xbuf[xbuf_count] := x_ret;
      xbuf_count := xbuf_count + 1;
      if x_ret.last then engine := X_IDLE; endif;
    endif;
  endif;
  if engine = X_DRAIN & !x_pipe_valid[1] & !x_pipe_valid[2] then
    if !x_rd_req then
      x_abort_q := !drain_last;
      no_abort := drain_last;
      engine := X_IDLE;
      undefine drain_last;
    endif;
  endif;

  -- ===========================================================================
  -- express ingress and source
  -- ===========================================================================
  read_advance := x_rd_req | (skipping & xq_count > 0);
  frame_end := false;
  if x_pipe_valid[2] then x_pipe[3] := x_pipe[2]; else undefine x_pipe[3]; endif;
  x_pipe_valid[3] := x_pipe_valid[2];
  if x_pipe_valid[1] then x_pipe[2] := x_pipe[1]; else undefine x_pipe[2]; endif;
  x_pipe_valid[2] := x_pipe_valid[1];
  undefine x_pipe[1];
  x_pipe_valid[1] := false;
  -- a skip passes every word of the aborted frame in the macro, up to and
  -- including its last, and the last also as it enters the macro
  skip_entering := false;
  if x_rd_req then
    frame_end := xq[0].last;
    x_pipe[1] := xq[0];
    x_pipe_valid[1] := true;
    XqPop();
  elsif skipping then
    while xq_count > 0 & !frame_end do
      frame_end := xq[0].last;
      XqPop();
    endwhile;
    skip_entering := !frame_end;
  endif;

  -- the write buffer moves a word into the macro in a cycle without a read
  if wbuf_count > 0 & !x_rd_req then
    if skip_entering & wbuf[0].last then
      frame_end := true;
    else
      xq[xq_count] := wbuf[0];
      xq_count := xq_count + 1;
    endif;
    if wbuf_count = 2 then wbuf[0] := wbuf[1]; endif;
    wbuf_count := wbuf_count - 1;
    undefine wbuf[wbuf_count];
  endif;

  if word_in & wbuf_count < 2 & wbuf_count + xq_count < XQ_DEPTH then
    w.id := src_id;
    w.word := src_word;
    w.last := src_word = EXPRESS_WORDS - 1;
    wbuf[wbuf_count] := w;
    wbuf_count := wbuf_count + 1;
    if src_word = 0 then
      x_unstarted := x_unstarted + 1;
    endif;
    if w.last then
      src_word := 0;
      src_id := (src_id + 1) % 2;
    else
      src_word := src_word + 1;
    endif;
  endif;

  -- the source is late when the next word of the frame on the lane is due
  -- in sym within LEAD edges and is not yet taken
  if (phase = P_PRE | phase = P_DATA | phase = P_PAD) & source = EXPRESS then
    if src_id = o_x_id & src_word > 0 then
      if phase = P_PRE then
        if 9 + EXPRESS_WORD * src_word < LEAD + count then x_late := true; endif;
      elsif 9 + EXPRESS_WORD * src_word < LEAD + 8 + x_sent then
        x_late := true;
      endif;
    endif;
  endif;

  if frame_end then
    at_start := true;
  elsif read_advance then
    at_start := false;
  endif;
  skipping := (skipping & !frame_end) | abort_in;
  x_pending_q := at_start & wbuf_count + xq_count > 0;

  -- ===========================================================================
  -- pick and prefetch
  -- ===========================================================================
  if q_ret_valid then
    if q_ret.first then
      length_q := q_ret.length;
      length_valid := true;
      fetch_total := 1 + (q_ret.length + STREAM_WORD - 1) / STREAM_WORD;
    else
      if fifo_count = FIFO_DEPTH then error "prefetch FIFO overflow"; endif;
      fifo[fifo_count] := q_ret;
      fifo_count := fifo_count + 1;
    endif;
  endif;
  almost_full_q := fifo_count >= FIFO_FULL_AT;

  for i : 2..Q_STAGES do
    if q_pipe_valid[Q_STAGES + 1 - i] then
      q_pipe[Q_STAGES + 2 - i] := q_pipe[Q_STAGES + 1 - i];
    else
      undefine q_pipe[Q_STAGES + 2 - i];
    endif;
    q_pipe_valid[Q_STAGES + 2 - i] := q_pipe_valid[Q_STAGES + 1 - i];
  endfor;
  if q_rd_req then
    q.first := fetch_issued = 0;
    q.id := fetch_id;
    if fetch_issued = 0 then
      q.word := 0;
      q.length := ghost_len[fetch_id];
    else
      q.word := fetch_issued - 1;
      undefine q.length;
    endif;
    q_pipe[1] := q;
    q_pipe_valid[1] := true;
    fetch_issued := fetch_issued + 1;
  else
    undefine q_pipe[1];
    q_pipe_valid[1] := false;
  endif;

  if pick_take then
    next_valid := true;
    next_id := pick_id;
    if long_in then ghost_len[pick_id] := LONG_LEN; else ghost_len[pick_id] := SHORT_LEN; endif;
    pick_id := (pick_id + 1) % 2;
    fetch_id := next_id;
    fetch_issued := 0;
    fetch_total := 3;
    undefine length_q;
    length_valid := false;
    owed := x_unstarted;
  endif;

  if stream_start & owed > 0 then
    error "stream frame started ahead of an earlier express word";
  endif;

  hold_q := hold_in;
end;
endruleset;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate
begin
  hold_q := false;
  pick_id := 0;
  undefine ghost_len;
  undefine q_pipe;
  for i : 1..Q_STAGES do q_pipe_valid[i] := false; endfor;
  src_id := 0;
  src_word := 0;
  undefine wbuf;
  wbuf_count := 0;
  undefine xq;
  xq_count := 0;
  at_start := true;
  skipping := false;
  x_pending_q := false;
  undefine x_pipe;
  for i : 1..X_STAGES do x_pipe_valid[i] := false; endfor;
  next_valid := false;
  undefine next_id;
  undefine fetch_id;
  fetch_issued := 0;
  fetch_total := 0;
  undefine length_q;
  length_valid := false;
  undefine fifo;
  fifo_count := 0;
  almost_full_q := false;
  engine := X_IDLE;
  undefine drain_last;
  x_abort_q := false;
  undefine xbuf;
  xbuf_count := 0;
  phase := P_IDLE;
  undefine count;
  undefine source;
  undefine cont;
  stream_open := false;
  preempted := false;
  undefine stream_id;
  undefine sent;
  undefine frag;
  frame_count := 3;
  undefine next_frag;
  undefine x_sent;
  undefine check_kind;
  sym := Idle();
  port := Idle();
  o_gap := GAP_LEN;
  undefine o_pre;
  o_in := O_GAP;
  undefine o_check;
  undefine o_check_kind;
  o_open := false;
  undefine o_fc;
  o_fc_next := 0;
  undefine o_next_frag;
  o_id := 0;
  undefine o_count;
  undefine o_frag;
  o_x_id := 0;
  undefine o_x_count;
  undefine o_wrapped;
  x_unstarted := 0;
  owed := 0;
  stall := 0;
  x_late := false;
  no_abort := false;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

-- ownership: one frame holds the stream side at a time
invariant "one stream frame"
  !(stream_open & preempted) & !(next_valid & preempted);

-- the pMAC frame at the far end is the one the merge holds
invariant "pMAC frame owner agrees"
  o_open -> (stream_open | preempted | (phase = P_CHECK | phase = P_GAP) & source = STREAM);

-- the express reader runs only for the frame on the lane
invariant "express reader owner"
  engine = X_READ -> (source = EXPRESS & phase != P_GAP & phase != P_IDLE);

-- reached at least once
cover "preemption" port.kind = K_CHECK & port.check = MCRC;
cover "frag count wraps" o_in = O_STREAM & o_wrapped & o_next_frag = 1;
cover "underrun" port.kind = K_CHECK & port.check = BAD;
cover "underrun with the last word in flight" no_abort;
cover "prefetch FIFO full" fifo_count = FIFO_DEPTH;
cover "express buffer full" xbuf_count = XBUF_DEPTH;
cover "express word in the pick cycle" owed > 0 & next_valid;
cover "stream pad" port.kind = K_PAD & port.source = STREAM;
cover "express pad" port.kind = K_PAD & port.source = EXPRESS;
