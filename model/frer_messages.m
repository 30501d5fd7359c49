-- sizes reduced from sequence numbers modulo 65,536, a 32-bit window and a
-- 4,096 ms stamp

const
  SEQ_RANGE : 16;
  HISTORY : 4;
  FRAMES : 3;
  TALKER_FRAMES : 8;
  STAMP_RANGE : 4;
  RESET_TIME : 3;
  SILENCE_LIMIT : 5;
  ERRORS : 2;
  ROLLBACK_SLOTS : 2;
  RESTARTS : 1;
  LAP_LIMIT : 2;

  -- each fix can be turned off to reproduce the case it answers
  RING_BLOCK : true;
  ROLLBACK_MEMORY : true;
  ROLLBACK_ONCE : true;
  ROLLBACK_EXPIRY : true;
  ROLLBACK_WINDOW_END : true;
  ROLLBACK_RESTART_DROP : true;
  ROLLBACK_FAR_DROP : true;
  RESTART_KEEPS_AHEAD : true;
  -- take-any after an undo: 0 never, 1 when the undone copy was taken in
  -- take-any, 2 when that copy was taken in take-any and the window is empty,
  -- 3 whenever the window is empty
  UNDO_TAKE_ANY : 3;
  BACKGROUND_SCAN : true;
  PROVISIONAL_ACCEPT : true;

  -- stated limits: a damaged sequence number may land inside the window, and
  -- a later frame may carry the number of a record that no frame setting
  -- rec_seq has left far from
  NEAR_CORRUPTION : false;
  RECORD_WITHIN_REACH : false;

type
  seq_t : 0..SEQ_RANGE - 1;
  stamp_t : 0..STAMP_RANGE - 1;
  frame_t : 0..FRAMES - 1;
  ring_t : 0..1;
  lap_t : 0..LAP_LIMIT;
  slot_t : 0..ROLLBACK_SLOTS - 1;

  copy_state_t : enum { READY, IN_PORT, UNDOING, GONE };

  copy_t : record
    state : copy_state_t;
    damaged : boolean;
    seq : seq_t;
    lap : lap_t;
    accepted : boolean;
    take_any : boolean;
  end;

  entry_t : record
    valid : boolean;
    take_any : boolean;
    rec_seq : seq_t;
    window : array [0..HISTORY - 1] of boolean;
    stamp : stamp_t;
  end;

  rollback_t : record
    valid : boolean;
    seq : seq_t;
    port : ring_t;
    used : boolean;
    age : 0..RESET_TIME - 1;
    pending : boolean;
    near : boolean;
  end;

  -- a frame that frer does not check (no R-tag after a bit error, an aliased
  -- stream, a flood), entering on a ring port or a local port
  unchecked_state_t : enum { NOT_SENT, AT_RING_PORT, FINISHED };

var
  copies : array [frame_t] of array [ring_t] of copy_t;
  port_busy : array [ring_t] of boolean;
  entry : entry_t;
  rollback : array [slot_t] of rollback_t;
  rollback_next : slot_t;
  last_seq : seq_t;
  frames_left : 0..TALKER_FRAMES - FRAMES;
  base : seq_t;
  delivered : array [frame_t] of boolean;
  errors_left : 0..ERRORS;
  restarts_left : 0..RESTARTS;
  now : stamp_t;
  silence : 0..SILENCE_LIMIT;
  scanned : boolean;
  unchecked : unchecked_state_t;
  unchecked_port : ring_t;
  unchecked_lap : lap_t;

function age() : stamp_t;
begin
  return (now - entry.stamp + STAMP_RANGE) % STAMP_RANGE;
end;

function rollback_match(seq : seq_t) : 0..ROLLBACK_SLOTS;
begin
  for k : slot_t do
    if rollback[k].valid & rollback[k].seq = seq then
      return k;
    end;
  end;
  return ROLLBACK_SLOTS;
end;

function window_empty() : boolean;
begin
  for i : 0..HISTORY - 1 do
    if entry.window[i] then
      return false;
    end;
  end;
  return true;
end;

procedure clear_rollback(k : slot_t);
begin
  rollback[k].valid := false;
  undefine rollback[k].seq;
  undefine rollback[k].port;
  undefine rollback[k].used;
  undefine rollback[k].age;
  undefine rollback[k].pending;
  undefine rollback[k].near;
end;

-- distance of a record's number behind rec_seq, modulo the numbers
function behind_window(k : slot_t) : seq_t;
begin
  return (entry.rec_seq - rollback[k].seq + SEQ_RANGE) % SEQ_RANGE;
end;

-- near is kept for the talker alone. It is cleared once an intact frame
-- sets rec_seq more than a window from the record's number, either way. A
-- record that stays near is one of a corrupted number that the stream
-- approaches, or one whose stream lost or damaged every frame for nearly a
-- lap.
procedure mark_far_records();
var
  passed : seq_t;
begin
  for k : slot_t do
    if rollback[k].valid then
      passed := behind_window(k);
      if passed >= HISTORY & passed <= SEQ_RANGE - HISTORY then
        rollback[k].near := false;
      end;
    end;
  end;
end;

-- records that lie HISTORY to last numbers behind rec_seq, and on an advance
-- those that the restart before it left far ahead
procedure drop_records(last : seq_t; advancing : boolean);
var
  passed : seq_t;
begin
  for k : slot_t do
    if rollback[k].valid then
      passed := behind_window(k);
      if passed >= HISTORY & passed <= last | advancing & rollback[k].pending then
        clear_rollback(k);
      end;
    end;
  end;
end;

-- A restart keeps the records that it leaves far ahead, because its copy may
-- still be undone, and marks them for the next advance.
procedure mark_pending();
var
  passed : seq_t;
begin
  for k : slot_t do
    if rollback[k].valid then
      passed := behind_window(k);
      rollback[k].pending := ROLLBACK_FAR_DROP & passed >= SEQ_RANGE / 2 & passed <= SEQ_RANGE - HISTORY;
    end;
  end;
end;

procedure enter_take_any();
begin
  entry.take_any := true;
  undefine entry.rec_seq;
  undefine entry.window;
  undefine entry.stamp;
end;

procedure start_entry(seq : seq_t);
begin
  entry.valid := true;
  entry.take_any := false;
  entry.rec_seq := seq;
  for i : 0..HISTORY - 1 do
    entry.window[i] := (i = 0);
  end;
  entry.stamp := now;
end;

-- an advance drops the records out of its reach either way, a restart only
-- those it leaves behind
function advance_limit() : seq_t;
begin
  if ROLLBACK_FAR_DROP then
    return SEQ_RANGE - HISTORY;
  else
    return SEQ_RANGE / 2 - 1;
  end;
end;

function restart_limit() : seq_t;
begin
  if RESTART_KEEPS_AHEAD then
    return SEQ_RANGE / 2 - 1;
  else
    return SEQ_RANGE - HISTORY;
  end;
end;

-- recovery decision for one copy, as the write-back cycle makes it
procedure recover(f : frame_t; r : ring_t);
var
  seq : seq_t;
  ahead : 0..SEQ_RANGE - 1;
  behind : 0..SEQ_RANGE - 1;
  k : 0..ROLLBACK_SLOTS;
  aged : boolean;
  fresh : boolean;
  accept : boolean;
  advance : boolean;
begin
  seq := copies[f][r].seq;
  accept := false;
  advance := false;
  aged := false;
  if entry.valid & !entry.take_any then
    aged := age() >= RESET_TIME;
  end;
  fresh := !entry.valid | entry.take_any | aged;
  if !fresh then
    ahead := (seq - entry.rec_seq + SEQ_RANGE) % SEQ_RANGE;
    behind := (entry.rec_seq - seq + SEQ_RANGE) % SEQ_RANGE;
  end;

  k := ROLLBACK_SLOTS;
  if ROLLBACK_MEMORY then
    k := rollback_match(seq);
  end;

  if k < ROLLBACK_SLOTS & rollback[k].port = r then
    accept := false;
  elsif k < ROLLBACK_SLOTS & ROLLBACK_ONCE & rollback[k].used then
    accept := false;
  elsif fresh then
    start_entry(seq);
    accept := true;
  elsif ahead >= 1 & ahead < HISTORY then
    for i := HISTORY - 1 to 0 by -1 do
      if i >= ahead then
        entry.window[i] := entry.window[i - ahead];
      else
        entry.window[i] := false;
      end;
    end;
    entry.window[0] := true;
    entry.rec_seq := seq;
    entry.stamp := now;
    accept := true;
    advance := true;
  elsif behind < HISTORY then
    if !entry.window[behind] then
      entry.window[behind] := true;
      entry.stamp := now;
      accept := true;
    end;
  end;

  if accept & k < ROLLBACK_SLOTS then
    if ROLLBACK_ONCE then
      rollback[k].used := true;
    else
      clear_rollback(k);
    end;
  end;

  -- records out of reach. Without the far drop only the records behind rec_seq
  -- go, without the restart drop an advance drops only the numbers it has
  -- just passed, and a restart none.
  if accept & (advance | fresh) & !copies[f][r].damaged then
    mark_far_records();
  end;
  if advance & ROLLBACK_WINDOW_END then
    if ROLLBACK_RESTART_DROP then
      drop_records(advance_limit(), true);
    else
      drop_records(HISTORY + ahead - 1, false);
    end;
  end;
  if accept & fresh & ROLLBACK_RESTART_DROP then
    drop_records(restart_limit(), false);
    mark_pending();
  end;

  copies[f][r].accepted := accept;
  copies[f][r].take_any := accept & fresh;
end;

-- undo access after a provisionally accepted copy ended damaged
procedure undo(f : frame_t; r : ring_t);
var
  seq : seq_t;
  behind : 0..SEQ_RANGE - 1;
  k : 0..ROLLBACK_SLOTS;
  again : boolean;
  empty : boolean;
begin
  seq := copies[f][r].seq;
  again := false;
  assert entry.valid "undo for an entry that never accepted a copy";

  if ROLLBACK_MEMORY then
    k := rollback_match(seq);
    if k < ROLLBACK_SLOTS then
      again := rollback[k].used & ROLLBACK_ONCE;
    else
      k := rollback_next;
      rollback_next := (rollback_next + 1) % ROLLBACK_SLOTS;
    end;
    if !again then
      rollback[k].valid := true;
      rollback[k].seq := seq;
      rollback[k].port := r;
      rollback[k].used := false;
      rollback[k].age := 0;
      rollback[k].pending := false;
      rollback[k].near := true;
    end;
  end;

  -- a number taken again after an undo keeps its bit, so the laps of both
  -- damaged copies stop, but the entry may still return to take-any
  if entry.valid & !entry.take_any then
    behind := (entry.rec_seq - seq + SEQ_RANGE) % SEQ_RANGE;
    empty := true;
    for i : 0..HISTORY - 1 do
      if entry.window[i] & i != behind then
        empty := false;
      end;
    end;
    if behind < HISTORY & !again then
      assert entry.window[behind] "undo of a sequence bit that is not set";
      entry.window[behind] := false;
    end;
    if UNDO_TAKE_ANY = 1 & copies[f][r].take_any
       | UNDO_TAKE_ANY = 2 & copies[f][r].take_any & empty
       | UNDO_TAKE_ANY = 3 & empty then
      enter_take_any();
    end;
  end;
end;

function damaged_in_port() : boolean;
begin
  return exists f : frame_t do exists r : ring_t do
    (copies[f][r].state = IN_PORT | copies[f][r].state = UNDOING)
    & copies[f][r].damaged & copies[f][r].accepted
  end end;
end;

function provisional_copy(f : frame_t) : boolean;
begin
  return exists r : ring_t do
    copies[f][r].state = IN_PORT & copies[f][r].accepted
  end;
end;

function stream_untouched() : boolean;
begin
  return !entry.valid & forall f : frame_t do forall r : ring_t do
    copies[f][r].state = READY & copies[f][r].lap = 0 & !copies[f][r].damaged
  end end;
end;

function epoch_over() : boolean;
begin
  return forall f : frame_t do forall r : ring_t do
    copies[f][r].state = GONE
  end end;
end;

procedure leave_ring(f : frame_t; r : ring_t);
begin
  copies[f][r].state := GONE;
  undefine copies[f][r].damaged;
  undefine copies[f][r].seq;
  undefine copies[f][r].lap;
  undefine copies[f][r].accepted;
  undefine copies[f][r].take_any;
  if copies[f][1 - r].state = GONE then
    delivered[f] := false;
  end;
end;

function entry_live() : boolean;
begin
  return entry.valid & !entry.take_any & age() < RESET_TIME;
end;

function may_send(seq : seq_t) : boolean;
begin
  -- a live window takes only the next few numbers
  if entry_live() & ((seq - entry.rec_seq + SEQ_RANGE) % SEQ_RANGE >= HISTORY | seq = entry.rec_seq) then
    return false;
  end;

  -- stated limit
  if !RECORD_WITHIN_REACH & exists k : slot_t do
       rollback[k].valid & rollback[k].seq = seq & rollback[k].near
     end then
    return false;
  end;
  return true;
end;

procedure arrive(f : frame_t; r : ring_t);
var
  must_accept : boolean;
begin
  must_accept := copies[f][r].lap = 0 & !copies[f][r].damaged & !delivered[f]
    & !provisional_copy(f) & !damaged_in_port();
  port_busy[r] := true;
  copies[f][r].state := IN_PORT;
  recover(f, r);
  if must_accept & !copies[f][r].accepted then
    error "intact copy of an undelivered frame discarded";
  end;
  if copies[f][r].accepted & copies[f][r].lap = LAP_LIMIT then
    error "frame forwarded around the ring again";
  end;
end;

startstate
begin
  for f : frame_t do
    for r : ring_t do
      copies[f][r].state := READY;
      copies[f][r].damaged := false;
      copies[f][r].seq := f;
      copies[f][r].lap := 0;
      undefine copies[f][r].accepted;
      undefine copies[f][r].take_any;
    end;
    delivered[f] := false;
  end;
  last_seq := FRAMES - 1;
  frames_left := TALKER_FRAMES - FRAMES;
  for r : ring_t do
    port_busy[r] := false;
  end;
  entry.valid := false;
  entry.take_any := false;
  undefine entry.rec_seq;
  undefine entry.window;
  undefine entry.stamp;
  for k : slot_t do
    clear_rollback(k);
  end;
  rollback_next := 0;
  base := 0;
  errors_left := ERRORS;
  restarts_left := RESTARTS;
  now := 0;
  silence := 0;
  scanned := false;
  unchecked := NOT_SENT;
  undefine unchecked_port;
  unchecked_lap := 0;
end;

-- copies reaching the bridge
ruleset f : frame_t; r : ring_t do
  rule "copy arrives"
    copies[f][r].state = READY & !port_busy[r] & unchecked != AT_RING_PORT
  ==>
  begin
    arrive(f, r);
  end;

  rule "damaged copy arrives"
    copies[f][r].state = READY & copies[f][r].lap = 0 & !port_busy[r]
    & errors_left > 0 & unchecked != AT_RING_PORT
  ==>
  begin
    errors_left := errors_left - 1;
    copies[f][r].damaged := true;
    arrive(f, r);
  end;

  rule "damaged copy with a far sequence number arrives"
    copies[f][r].state = READY & copies[f][r].lap = 0 & !port_busy[r]
    & errors_left > 0 & unchecked != AT_RING_PORT
  ==>
  begin
    errors_left := errors_left - 1;
    copies[f][r].damaged := true;
    copies[f][r].seq := (copies[f][r].seq + SEQ_RANGE / 2) % SEQ_RANGE;
    arrive(f, r);
  end;

  rule "damaged copy with a near sequence number arrives"
    NEAR_CORRUPTION & copies[f][r].state = READY & copies[f][r].lap = 0
    & !port_busy[r] & errors_left > 0 & unchecked != AT_RING_PORT
  ==>
  begin
    errors_left := errors_left - 1;
    copies[f][r].damaged := true;
    copies[f][r].seq := (copies[f][r].seq + 2) % SEQ_RANGE;
    arrive(f, r);
  end;

  rule "copy lost on the ring"
    copies[f][r].state = READY & unchecked != AT_RING_PORT
  ==>
  begin
    leave_ring(f, r);
  end;

  -- frame end
  rule "copy ends"
    copies[f][r].state = IN_PORT
  ==>
  begin
    if copies[f][r].damaged & copies[f][r].accepted & PROVISIONAL_ACCEPT then
      copies[f][r].state := UNDOING;
    else
      if copies[f][r].accepted & !copies[f][r].damaged then
        if delivered[f] then
          error "frame delivered twice";
        end;
        delivered[f] := true;
      end;
      port_busy[r] := false;
      if copies[f][r].accepted & copies[f][r].lap < LAP_LIMIT then
        copies[f][r].state := READY;
        copies[f][r].lap := copies[f][r].lap + 1;
        undefine copies[f][r].accepted;
        undefine copies[f][r].take_any;
      else
        leave_ring(f, r);
      end;
    end;
  end;

  rule "undo access"
    copies[f][r].state = UNDOING
  ==>
  begin
    undo(f, r);
    port_busy[r] := false;
    if copies[f][r].lap < LAP_LIMIT then
      copies[f][r].state := READY;
      copies[f][r].lap := copies[f][r].lap + 1;
      undefine copies[f][r].accepted;
      undefine copies[f][r].take_any;
    else
      leave_ring(f, r);
    end;
  end;
end;

-- time passes only after the talker has stopped and every copy has gone
rule "millisecond tick"
  epoch_over() & frames_left = 0 & silence < SILENCE_LIMIT
  & (scanned | !BACKGROUND_SCAN)
==>
begin
  now := (now + 1) % STAMP_RANGE;
  silence := silence + 1;
  scanned := false;
  if ROLLBACK_EXPIRY then
    for k : slot_t do
      if rollback[k].valid then
        if rollback[k].age = RESET_TIME - 1 then
          clear_rollback(k);
        else
          rollback[k].age := rollback[k].age + 1;
        end;
      end;
    end;
  end;
end;

rule "background scan visit"
  BACKGROUND_SCAN & !scanned
==>
begin
  if entry.valid & !entry.take_any then
    if age() >= RESET_TIME then
      enter_take_any();
    end;
  end;
  scanned := true;
end;

-- the talker restarts after the reset time, at the same or a far number

ruleset jump : 0..1 do
  rule "talker restarts"
    epoch_over() & restarts_left > 0 & silence >= RESET_TIME
  ==>
  begin
    restarts_left := restarts_left - 1;
    base := (base + jump * SEQ_RANGE / 2) % SEQ_RANGE;
    last_seq := base;
    for r : ring_t do
      copies[0][r].state := READY;
      copies[0][r].damaged := false;
      copies[0][r].seq := base;
      copies[0][r].lap := 0;
    end;
    silence := 0;
  end;
end;

-- later frames go one at a time, and a step of more than one stands for
-- frames lost on both rings. A step past the window is rogue on a live entry,
-- so the longer steps, up to a whole lap, are taken only in take-any.
ruleset step : 1..SEQ_RANGE - 1 do
  rule "talker sends the next frame"
    epoch_over() & frames_left > 0 & may_send((last_seq + step) % SEQ_RANGE)
  ==>
  begin
    frames_left := frames_left - 1;
    last_seq := (last_seq + step) % SEQ_RANGE;

    for r : ring_t do
      copies[0][r].state := READY;
      copies[0][r].damaged := false;
      copies[0][r].seq := last_seq;
      copies[0][r].lap := 0;
    end;
  end;
end;

rule "talker stops"
  epoch_over() & frames_left > 0
==>
begin
  frames_left := 0;
end;

-- unchecked frame, sent from a ring port or a local port
ruleset r : ring_t do
  rule "unchecked frame enters on a ring port"
    unchecked = NOT_SENT & stream_untouched()
  ==>
  begin
    unchecked := AT_RING_PORT;
    unchecked_port := r;
  end;
end;

ruleset r : ring_t do
  rule "unchecked frame flooded from a local port"
    unchecked = NOT_SENT & stream_untouched()
  ==>
  begin
    if RING_BLOCK & r = 1 then
      unchecked := FINISHED;
      undefine unchecked_port;
    else
      unchecked := AT_RING_PORT;
      unchecked_port := 1 - r;
      unchecked_lap := 1;
    end;
  end;
end;

-- with the block on port 7, a frame from port 7 is dropped and a frame from
-- port 0 is not sent to port 7
rule "unchecked frame forwarded"
  unchecked = AT_RING_PORT
==>
begin
  if RING_BLOCK then
    unchecked := FINISHED;
    undefine unchecked_port;
    unchecked_lap := 0;
  elsif unchecked_lap = LAP_LIMIT then
    error "unchecked frame forwarded around the ring again";
  else
    unchecked_lap := unchecked_lap + 1;
  end;
end;

rule "unchecked frame lost"
  unchecked = AT_RING_PORT
==>
begin
  unchecked := FINISHED;
  undefine unchecked_port;
  unchecked_lap := 0;
end;

invariant "one copy in progress per ring port"
  forall r : ring_t do forall f : frame_t do forall g : frame_t do
    (copies[f][r].state = IN_PORT | copies[f][r].state = UNDOING)
    & (copies[g][r].state = IN_PORT | copies[g][r].state = UNDOING)
    -> f = g & port_busy[r]
  end end end;

rule "all frames handled"
  epoch_over() & restarts_left = 0 & unchecked != AT_RING_PORT
==>
begin
end;
