-- Ring commit protocol

-- Frames are epoch-scoped: a die drops at the pulse every frame that it has not
-- started to forward, so the model lets the pulse fire only on empty hops and
-- counts each cut frame as a lost one. Die 0 is the master.

const
  DIES:      4;
  LANES:     2;
  SETS:      4;       -- set ids, 0 is the identity set after reset
  AHEAD:     4;       -- a commit is made this many epochs ahead
  CAP:       3;       -- frames in flight on one hop
  LOSSES:    3;       -- EPOCH frames lost or cut in one commit window
  DROPS:     1;       -- COEF and STATUS frames lost in one distribution round
  BURST:     false;   -- also lose any number of frames on one chosen hop
  RESETS:    1;       -- die resets in one distribution round
  CONFIRM:   true;    -- the master swaps only on a returned EPOCH frame
  POSTPONE:  true;    -- move an unconfirmed commit further ahead
  CROSS:     false;   -- frames may cross the pulse and keep their contents

type
  die_t:   0..DIES-1;
  lane_t:  0..LANES-1;
  set_t:   0..SETS-1;
  dist_t:  0..AHEAD;
  gen_t:   0..1;
  hop_t:   0..DIES;   -- DIES means no chosen hop
  mask_t:  array [lane_t] of boolean;

  kind_t:  enum {EPOCH, STATUS, COEF};

  frame_t: record
    kind:    kind_t;
    src:     die_t;
    dst:     die_t;
    com:     boolean;   -- EPOCH word 2 bit 31
    cset:    set_t;
    cdist:   dist_t;    -- swap epoch minus the epoch the frame was sent in
    lane:    lane_t;    -- COEF
    set:     set_t;     -- COEF set id, STATUS pending set id
    gen:     gen_t;     -- COEF contents, abstracted to a generation bit
    loaded:  boolean;   -- STATUS word 2 bit 31
    mask:    mask_t;    -- STATUS held mask
    running: set_t;     -- STATUS aux
  end;

  chan_t: record
    n: 0..CAP;
    f: array [0..CAP-1] of frame_t;
  end;

  die_state_t: record
    loaded:   boolean;
    heard:    boolean;   -- an EPOCH frame was delivered in this epoch
    rec:      boolean;   -- commit record from the last delivered EPOCH frame
    rset:     set_t;
    rdist:    dist_t;
    running:  set_t;
    rgen:     gen_t;
    pend:     set_t;
    mask:     mask_t;
    sgen:     array [lane_t] of gen_t;
    swapped:  boolean;
    wasreset: boolean;   -- reset after the STATUS that the commit rests on
  end;

  phase_t: enum {IDLE, DIST, COMMIT, VERIFY};
  time_t:  enum {OPENING, SENDING, LATE};

  sol_t: record
    phase:     phase_t;
    s:         set_t;
    gen:       gen_t;
    need:      array [die_t] of mask_t;
    seen:      array [die_t] of boolean;
    full:      array [die_t] of boolean;
    smask:     array [die_t] of mask_t;
    spend:     array [die_t] of set_t;
    cdist:     dist_t;
    confirmed: boolean;
    carried:   boolean;   -- this epoch's EPOCH frame carries the commit
    returned:  boolean;
    losses:    0..LOSSES;
    badhop:    hop_t;
    resets:    0..RESETS;
    drops:     0..DROPS;
    age:       0..AHEAD + LOSSES + 2;   -- epochs since the commit
  end;

var
  ch:   array [die_t] of chan_t;   -- ch[h] runs from die h to die h+1
  die:  array [die_t] of die_state_t;
  sol:  sol_t;
  time: time_t;

-- Channel helpers

procedure push(var c: chan_t; f: frame_t);
begin
  assert c.n < CAP "hop overflow";
  c.f[c.n] := f;
  c.n := c.n + 1;
end;

procedure pop(var c: chan_t);
begin
  for i := 0 to CAP - 2 do
    if i + 1 < c.n then
      c.f[i] := c.f[i + 1];
    end;
  end;
  c.n := c.n - 1;
  undefine c.f[c.n];
end;

procedure drop_tail(var c: chan_t);
begin
  c.n := c.n - 1;
  undefine c.f[c.n];
end;

function all_empty(): boolean;
begin
  for h: die_t do
    if ch[h].n != 0 then
      return false;
    end;
  end;
  return true;
end;

function whole(m: mask_t): boolean;
begin
  for l: lane_t do
    if !m[l] then
      return false;
    end;
  end;
  return true;
end;

function next_set(s: set_t): set_t;
begin
  if s = SETS - 1 then
    return 1;
  end;
  return s + 1;
end;

function prev_set(s: set_t): set_t;
begin
  if s <= 1 then
    return SETS - 1;
  end;
  return s - 1;
end;

procedure clear_die(var d: die_state_t);
begin
  d.loaded := false;
  d.heard := false;
  d.rec := false;
  undefine d.rset;
  undefine d.rdist;
  d.running := 0;
  d.rgen := 0;
  d.pend := 0;
  for l: lane_t do
    d.mask[l] := false;
    d.sgen[l] := 0;
  end;
  d.swapped := false;
  d.wasreset := false;
end;

procedure clear_status();
begin
  for d: die_t do
    sol.seen[d] := false;
    sol.full[d] := false;
    for l: lane_t do
      undefine sol.smask[d][l];
    end;
    undefine sol.spend[d];
  end;
end;

-- Delivery at one die

procedure take_epoch(r: die_t; f: frame_t);
begin
  if die[r].rec & f.com then
    if f.cset != die[r].rset then
      error "EPOCH frame commits a second set";
    end;
    if f.cdist < die[r].rdist then
      error "commit moved to an earlier epoch";
    end;
  end;
  die[r].heard := true;
  die[r].rec := f.com;
  if f.com then
    die[r].rset := f.cset;
    die[r].rdist := f.cdist;
  else
    undefine die[r].rset;
    undefine die[r].rdist;
  end;
end;

procedure take_coef(r: die_t; f: frame_t);
begin
  if f.set != sol.s | f.gen != sol.gen then
    error "COEF frame of a set that is not pending";
  end;
  if f.set != die[r].pend then
    die[r].pend := f.set;
    for l: lane_t do
      die[r].mask[l] := false;
    end;
  end;
  die[r].mask[f.lane] := true;
  die[r].sgen[f.lane] := f.gen;
end;

procedure take_status(f: frame_t);
begin
  if !f.loaded then
    error "STATUS from a die that is not loaded";
  end;
  if sol.seen[f.src] then
    error "second STATUS in one epoch";
  end;
  sol.seen[f.src] := true;
  sol.smask[f.src] := f.mask;
  sol.spend[f.src] := f.set;
  sol.full[f.src] := f.set = sol.s & whole(f.mask);
end;

procedure deliver(r: die_t; f: frame_t);
begin
  switch f.kind
  case EPOCH:
    if r = 0 then
      if f.src != 0 then
        error "EPOCH frame from a slave";
      end;
      if f.com != sol.carried then
        error "returned EPOCH frame differs from the one sent";
      end;
      if f.com & (f.cset != sol.s | f.cdist != sol.cdist) then
        error "returned commit differs from the current one";
      end;
      if CONFIRM then
        take_epoch(0, f);
      end;
      if f.com then
        sol.returned := true;
        sol.confirmed := true;
      end;
    else
      take_epoch(r, f);
    end;
  case COEF:
    if r = 0 then
      error "COEF frame arrived at the master";
    end;
    take_coef(r, f);
  case STATUS:
    if r != 0 then
      error "STATUS frame delivered to a slave";
    end;
    take_status(f);
  end;
end;

-- Start state: every die just left reset

startstate "reset"
begin
  for h: die_t do
    ch[h].n := 0;
    for i := 0 to CAP - 1 do
      undefine ch[h].f[i];
    end;
  end;
  for d: die_t do
    clear_die(die[d]);
  end;
  sol.phase := IDLE;
  sol.s := 0;
  sol.gen := 0;
  for d: die_t do
    for l: lane_t do
      sol.need[d][l] := false;
    end;
  end;
  clear_status();
  undefine sol.cdist;
  sol.confirmed := false;
  sol.carried := false;
  sol.returned := false;
  sol.losses := 0;
  sol.badhop := DIES;
  sol.resets := 0;
  sol.drops := 0;
  undefine sol.age;
  time := LATE;
end;

-- Master at the start of an epoch

rule "master epoch start"
  time = OPENING
==>
var
  f: frame_t;
  all_full: boolean;
begin
  switch sol.phase
  case IDLE:
    sol.s := next_set(sol.s);
    sol.gen := 1 - sol.gen;
    for d: die_t do
      for l: lane_t do
        sol.need[d][l] := true;
      end;
    end;
    sol.resets := 0;
    sol.drops := 0;
    sol.phase := DIST;

  case DIST:
    all_full := true;
    for d: die_t do
      if !sol.full[d] then
        all_full := false;
      end;
      if sol.seen[d] then
        for l: lane_t do
          if sol.spend[d] != sol.s | !sol.smask[d][l] then
            sol.need[d][l] := true;
          end;
        end;
      end;
    end;
    if all_full then
      sol.phase := COMMIT;
      sol.age := 0;
      sol.cdist := AHEAD;
      sol.confirmed := false;
      sol.losses := 0;
      sol.badhop := DIES;
    end;

  case COMMIT:
    if POSTPONE & sol.carried & !sol.returned & !sol.confirmed then
      sol.cdist := AHEAD;
    end;

  case VERIFY:
    all_full := true;
    for d: die_t do
      if !sol.seen[d] then
        all_full := false;
      end;
    end;
    if all_full then
      sol.phase := IDLE;
      undefine sol.cdist;
      sol.confirmed := false;
    end;
  end;

  clear_status();
  sol.carried := false;
  sol.returned := false;

  if die[0].loaded then
    f.kind := EPOCH;
    f.src := 0;
    f.dst := 0;
    f.com := sol.phase = COMMIT;
    if f.com then
      f.cset := sol.s;
      f.cdist := sol.cdist;
      sol.carried := true;
      if !CONFIRM then
        take_epoch(0, f);
      end;
    else
      undefine f.cset;
      undefine f.cdist;
    end;
    undefine f.lane;
    undefine f.set;
    undefine f.gen;
    undefine f.loaded;
    undefine f.mask;
    undefine f.running;
    push(ch[0], f);
  end;
  time := SENDING;
end;

-- Master sends the next coefficient frame, its own lanes locally

function next_coef_die(): die_t;
begin
  for d: die_t do
    for l: lane_t do
      if sol.need[d][l] then
        return d;
      end;
    end;
  end;
  return 0;
end;

rule "master sends COEF"
  time = SENDING &
  (exists d: die_t do exists l: lane_t do sol.need[d][l] end end) &
  (next_coef_die() = 0 | ch[0].n < CAP)
==>
var
  f: frame_t;
  found: boolean;
  td: die_t;
  tl: lane_t;
begin
  found := false;
  for d: die_t do
    for l: lane_t do
      if !found & sol.need[d][l] then
        found := true;
        td := d;
        tl := l;
      end;
    end;
  end;
  f.kind := COEF;
  f.src := 0;
  f.dst := td;
  undefine f.com;
  undefine f.cset;
  undefine f.cdist;
  f.lane := tl;
  f.set := sol.s;
  f.gen := sol.gen;
  undefine f.loaded;
  undefine f.mask;
  undefine f.running;
  if td = 0 then
    take_coef(0, f);
  else
    push(ch[0], f);
  end;
  sol.need[td][tl] := false;
end;

-- Every loaded die sends STATUS once the coefficient frames have landed,
-- the master locally

rule "status time"
  time = SENDING & all_empty() &
  forall d: die_t do forall l: lane_t do !sol.need[d][l] end end
==>
var
  f: frame_t;
begin
  for d: die_t do
    if die[d].loaded then
      f.kind := STATUS;
      f.src := d;
      f.dst := 0;
      undefine f.com;
      undefine f.cset;
      undefine f.cdist;
      undefine f.lane;
      f.set := die[d].pend;
      undefine f.gen;
      f.loaded := true;
      f.mask := die[d].mask;
      f.running := die[d].running;
      if sol.phase = DIST then
        die[d].wasreset := false;
      end;
      if d = 0 then
        take_status(f);
      else
        push(ch[d], f);
      end;
    end;
  end;
  time := LATE;
end;

-- A frame at the head of hop h reaches die h+1

ruleset h: die_t do
  rule "frame arrives"
    ch[h].n > 0 &
    (ch[h].f[0].dst = (h + 1) % DIES | ch[(h + 1) % DIES].n < CAP)
  ==>
  var
    f: frame_t;
    r: die_t;
    pass: boolean;
  begin
    f := ch[h].f[0];
    r := (h + 1) % DIES;
    pass := f.dst != r;
    if pass & f.src = r then
      error "frame came back to its source";
    end;
    pop(ch[h]);
    if pass then
      push(ch[r], f);
    end;
    if !pass | f.kind = EPOCH then
      deliver(r, f);
    end;
  end;
end;

-- A frame at the head of hop h fails its CRC

ruleset h: die_t do
  rule "frame lost"
    ch[h].n > 0 &
    (ch[h].f[0].kind = EPOCH ->
       (sol.phase != COMMIT | sol.losses < LOSSES | sol.badhop = h)) &
    (ch[h].f[0].kind != EPOCH -> sol.drops < DROPS)
  ==>
  begin
    if ch[h].f[0].kind = EPOCH then
      if sol.phase = COMMIT & sol.badhop != h then
        sol.losses := sol.losses + 1;
      end;
    else
      sol.drops := sol.drops + 1;
    end;
    pop(ch[h]);
  end;
end;

ruleset h: die_t do
  rule "choose the bad hop"
    BURST & sol.phase = COMMIT & sol.badhop = DIES
  ==>
  begin
    sol.badhop := h;
  end;
end;

-- A slave die is reset: the frame it receives and the frame it sends are cut

function cut_counts(c: chan_t; tail: boolean): boolean;
begin
  if c.n = 0 | sol.phase != COMMIT then
    return false;
  end;
  if tail then
    return c.f[c.n - 1].kind = EPOCH;
  end;
  return c.f[0].kind = EPOCH;
end;

ruleset d: die_t do
  rule "slave reset"
    d != 0 & sol.resets < RESETS &
    sol.losses + (cut_counts(ch[d], true) & sol.badhop != d ? 1 : 0) +
      (cut_counts(ch[(d + DIES - 1) % DIES], false) &
       sol.badhop != (d + DIES - 1) % DIES ? 1 : 0) <= LOSSES
  ==>
  var
    h: die_t;
  begin
    sol.resets := sol.resets + 1;
    h := (d + DIES - 1) % DIES;
    if cut_counts(ch[d], true) & sol.badhop != d then
      sol.losses := sol.losses + 1;
    end;
    if cut_counts(ch[h], false) & sol.badhop != h then
      sol.losses := sol.losses + 1;
    end;
    if ch[d].n > 0 then
      drop_tail(ch[d]);
    end;
    if ch[h].n > 0 then
      pop(ch[h]);
    end;
    clear_die(die[d]);
    die[d].wasreset := true;
  end;
end;

-- Reference pulse

rule "pulse"
  time = LATE & (all_empty() | CROSS)
==>
var
  took:   array [die_t] of boolean;
  any:    boolean;
  master: boolean;
begin
  any := false;
  for d: die_t do
    took[d] := false;
    if die[d].rec then
      if die[d].rdist = 1 then
        took[d] := die[d].loaded & die[d].pend = die[d].rset & whole(die[d].mask);
        if took[d] then
          for l: lane_t do
            if die[d].sgen[l] != sol.gen | die[d].rset != sol.s then
              error "die swaps to data that the master did not commit";
            end;
          end;
          die[d].running := die[d].rset;
          die[d].rgen := sol.gen;
          any := true;
        end;
        die[d].swapped := took[d];
        die[d].rec := false;
        undefine die[d].rset;
        undefine die[d].rdist;
      else
        die[d].rdist := die[d].rdist - 1;
      end;
    end;
  end;

  -- Check that the dies agree, leaving out those reset since their last STATUS
  master := took[0];
  for d: die_t do
    if !die[d].wasreset & took[d] != master then
      error "dies split at a swap epoch";
    end;
  end;
  if master & CONFIRM & !sol.confirmed then
    error "master swapped without a returned EPOCH frame";
  end;

  if sol.phase = COMMIT then
    sol.cdist := sol.cdist - 1;
    if sol.age <= AHEAD + LOSSES then
      sol.age := sol.age + 1;
    end;
    if sol.cdist = 0 then
      sol.phase := VERIFY;
      undefine sol.age;
    end;
  end;
  if any & sol.phase != VERIFY then
    error "swap outside the committed epoch";
  end;

  -- Load the epoch number
  die[0].loaded := true;
  for d: die_t do
    if d != 0 & die[d].heard then
      die[d].loaded := true;
    end;
    die[d].heard := false;
  end;

  time := OPENING;
end;

-- Properties

invariant "one pending set"
  forall h: die_t do
    forall i: 0..CAP-1 do
      i >= ch[h].n | ch[h].f[i].kind != COEF |
      (ch[h].f[i].set = sol.s & ch[h].f[i].gen = sol.gen)
    end
  end;

invariant "running set was distributed"
  forall d: die_t do
    die[d].running = 0 |
    (die[d].running = sol.s & die[d].rgen = sol.gen) |
    (die[d].running = prev_set(sol.s) & die[d].rgen != sol.gen)
  end;

invariant "commit record names the pending set"
  forall d: die_t do
    !die[d].rec | (die[d].rset = sol.s & sol.phase = COMMIT)
  end;

invariant "a commit ends within its losses"
  BURST | sol.phase != COMMIT | sol.age <= AHEAD + LOSSES;
