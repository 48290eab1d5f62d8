-- Link receive pipeline, cycle by cycle

-- One hop: a sender, the port register, the checker, the forwarding FIFO and the
-- router, each register updated once per rule as in the RTL. Frames are two or
-- three words long, and the FIFO is sized from the longest as in the RTL.

const
  MAXLEN:   3;            -- header, payload, CRC
  DEPTH:    MAXLEN + 1;   -- one frame and the word that ready lets in late
  IDS:      2;            -- frame ids, to tell a word of the next frame
  FAULTS:   2;            -- corrupted words
  PULSES:   2;            -- reference pulses
  RESETS:   1;            -- resets of the sender and of the receiver, each
  MARGIN:   2;            -- free words that ready keeps, as in the RTL
  SCOPE:    true;         -- drop at the pulse the frames that would cross it

type
  len_t:   2..MAXLEN;
  pos_t:   0..MAXLEN-1;
  id_t:    0..IDS-1;
  count_t: 0..DEPTH;
  slot_t:  0..DEPTH-1;

  word_t: record
    hdr:   boolean;
    len:   len_t;       -- from the header, so the checker knows the frame length
    id:    id_t;
    pos:   pos_t;
    bad:   boolean;     -- a bit was flipped on the way
    epoch: boolean;     -- epoch in which the sender sent the word
  end;

var
  -- sender, holding valid until the word moves
  snd_valid:  boolean;
  snd_word:   word_t;
  snd_id:     id_t;
  snd_pos:    pos_t;
  snd_len:    len_t;

  -- port register and ready
  ready_q:    boolean;
  rxq_valid:  boolean;
  rxq:        word_t;

  -- checker
  in_frame:   boolean;
  hunting:    boolean;
  stale:      boolean;
  index:      pos_t;
  last:       pos_t;
  frame_ok:   boolean;  -- stands for the CRC: every word of one frame, in order, none flipped
  frame_id:   id_t;

  -- FIFO, pending words after the kept ones
  mem:        array [slot_t] of word_t;
  rd:         slot_t;
  kept:       count_t;
  pending:    count_t;

  -- router
  active:     boolean;
  r_index:    pos_t;
  r_last:     pos_t;
  r_id:       id_t;
  r_epoch:    boolean;
  started:    boolean;    -- a frame started to leave the FIFO in the last cycle
  drop:       count_t;

  -- environment
  epoch:      boolean;
  faults:     0..FAULTS;
  pulses:     0..PULSES;
  snd_resets: 0..RESETS;
  rx_resets:  0..RESETS;

function slot(offset: 0..2*DEPTH): slot_t;
begin
  return (rd + offset) % DEPTH;
end;

procedure rx_clear();
begin
  ready_q := false;
  rxq_valid := false;
  undefine rxq;
  in_frame := false;
  hunting := true;
  stale := false;
  undefine index;
  undefine last;
  undefine frame_ok;
  undefine frame_id;
  for s: slot_t do
    undefine mem[s];
  end;
  rd := 0;
  kept := 0;
  pending := 0;
  active := false;
  undefine r_index;
  undefine r_last;
  undefine r_id;
  undefine r_epoch;
  drop := 0;
end;

procedure next_frame(len: len_t);
begin
  snd_id := (snd_id + 1) % IDS;
  snd_pos := 0;
  snd_len := len;
end;

startstate "reset"
begin
  snd_valid := false;
  undefine snd_word;
  snd_id := 0;
  snd_pos := 0;
  snd_len := 2;
  rx_clear();
  started := false;
  epoch := false;
  faults := 0;
  pulses := 0;
  snd_resets := 0;
  rx_resets := 0;
end;

-- One clock cycle. The choices are what the environment does in it.

ruleset raise: boolean; len: len_t; flip: boolean; stall: boolean; pulse: boolean do
  rule "cycle"
    (!raise | !snd_valid) &
    (len = snd_len | snd_pos = 0) &
    (!flip | (faults < FAULTS & ready_q & (snd_valid | raise))) &
    (!pulse | pulses < PULSES)
  ==>
  var
    accept:   boolean;
    w:        word_t;
    is_hdr:   boolean;
    at_crc:   boolean;
    good:     boolean;
    wr_en:    boolean;
    commit:   boolean;
    abort:    boolean;
    step:     boolean;
    start:    boolean;
    rd_en:    boolean;
    used:     count_t;
    head:     word_t;
    remain:   count_t;
    n_kept:   count_t;
    n_pend:   count_t;
  begin
    if flip then
      faults := faults + 1;
    end;
    if pulse then
      pulses := pulses + 1;
    end;

    -- Sender puts a word on the wire, a new frame may choose its length
    if raise then
      if snd_pos = 0 then
        snd_len := len;
      end;
      snd_valid := true;
      snd_word.hdr := snd_pos = 0;
      snd_word.len := snd_len;
      snd_word.id := snd_id;
      snd_word.pos := snd_pos;
      snd_word.bad := false;
      undefine snd_word.epoch;
    end;
    accept := snd_valid & ready_q;

    -- Checker works on the word in the port register
    wr_en := false;
    commit := false;
    abort := false;
    if rxq_valid then
      w := rxq;
      is_hdr := w.hdr & !w.bad;
      if !in_frame then
        if is_hdr then
          wr_en := true;
          in_frame := true;
          stale := pulse;
          index := 1;
          last := w.len - 1;
          frame_ok := true;
          frame_id := w.id;
        else
          hunting := true;
        end;
      else
        wr_en := true;
        at_crc := index = last;
        good := frame_ok & !w.bad & !w.hdr & w.id = frame_id & w.pos = index &
                (!at_crc | w.pos = w.len - 1);
        if at_crc then
          commit := good & (!SCOPE | (!stale & !pulse));
          abort := !commit;
          hunting := !good;
          in_frame := false;
          undefine index;
          undefine last;
          undefine frame_ok;
          undefine frame_id;
          stale := false;
        else
          frame_ok := good;
          index := index + 1;
          stale := stale | pulse;
        end;
      end;
    elsif in_frame then
      stale := stale | pulse;
    end;

    -- Router reads whole kept frames, dropping at the pulse what has not started
    start := !active & kept > 0 & drop = 0 & (!SCOPE | !pulse);
    step := active & !stall;
    rd_en := step | (drop > 0 & !active);
    if step then
      head := mem[rd];
      if head.hdr != (r_index = 0) | head.id != r_id | head.pos != r_index | head.bad then
        error "router read a word that is not the next word of a good frame";
      end;
      if head.epoch != r_epoch then
        error "router forwards a frame that crossed a pulse";
      end;
    end;
    if pulse & SCOPE then
      if active then
        remain := r_last - r_index + 1;
      else
        remain := 0;
      end;
      if drop > 0 & !active then
        drop := kept - remain - 1;
      else
        drop := kept - remain;
      end;
    elsif drop > 0 & !active then
      drop := drop - 1;
    end;

    -- FIFO
    used := kept + pending;
    if wr_en then
      if used = DEPTH then
        error "FIFO overflow";
      end;
      mem[slot(used)] := w;
    end;
    n_kept := kept;
    n_pend := pending;
    if abort then
      n_pend := 0;
      if wr_en then
        undefine mem[slot(used)];
      end;
      for i := 0 to DEPTH - 1 do
        if i >= kept & i < used then
          undefine mem[slot(i)];
        end;
      end;
    elsif commit then
      n_kept := kept + pending + 1;
      n_pend := 0;
    elsif wr_en then
      n_pend := pending + 1;
    end;

    -- Router state after the read
    started := start;
    if start then
      head := mem[rd];
      if !head.hdr then
        error "kept frame does not start with a header";
      end;
      if head.epoch != epoch then
        error "router forwards a frame of an earlier epoch";
      end;
      r_epoch := head.epoch;
      active := true;
      r_index := 0;
      r_last := head.len - 1;
      r_id := head.id;
    elsif step & r_index = r_last then
      active := false;
      undefine r_index;
      undefine r_last;
      undefine r_id;
      undefine r_epoch;
    elsif step then
      r_index := r_index + 1;
    end;
    if rd_en then
      if n_kept = 0 then
        error "read of a word that is not kept";
      end;
      undefine mem[rd];
      rd := (rd + 1) % DEPTH;
      n_kept := n_kept - 1;
    end;
    kept := n_kept;
    pending := n_pend;

    -- Ready from the words held in this cycle, then the port register
    ready_q := used + (rxq_valid ? 1 : 0) <= DEPTH - MARGIN;
    rxq_valid := accept;
    if accept then
      rxq := snd_word;
      rxq.bad := flip;
      rxq.epoch := epoch != pulse;
      if snd_pos = snd_len - 1 then
        next_frame(snd_len);
      else
        snd_pos := snd_pos + 1;
      end;
      snd_valid := false;
      undefine snd_word;
    else
      undefine rxq;
    end;

    if pulse then
      epoch := !epoch;
    end;
  end;
end;

-- A reset of the sender drops its word and starts again with a header
rule "sender reset"
  snd_resets < RESETS
==>
begin
  snd_resets := snd_resets + 1;
  snd_valid := false;
  undefine snd_word;
  if snd_pos != 0 then
    next_frame(snd_len);
  end;
end;

-- A reset of the receiver clears it, which then hunts
rule "receiver reset"
  rx_resets < RESETS
==>
begin
  rx_resets := rx_resets + 1;
  rx_clear();
end;

invariant "counts fit the FIFO"
  kept + pending <= DEPTH & drop <= kept;

liveness "frames keep being read"
  started;
