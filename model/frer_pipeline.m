-- two of the eight ports and one of the 512 recovery entries

const
  HANDLES : 1;
  VERSIONS : 2;
  FDB_SWEEP : 2;
  FRER_SWEEP : 1;
  TABLE_LIMIT : 24;
  LOOKUP_LIMIT : 13;
  UNDO_LIMIT : 20;
  SCAN_LIMIT : 3;

  -- each rule can be turned off to reproduce the collision it prevents
  RTAG_SPACING : true;
  INTERNAL_WAITS_FOR_FLIGHT : true;
  LOOKUP_TURN : true;
  UNDO_TURN : true;

type
  port_t : 0..1;
  handle_t : 0..HANDLES - 1;
  version_t : 0..VERSIONS - 1;

  kind_t : enum { PLAIN, RTAG_MISS, RTAG_FRER };
  port_state_t : enum { IDLE, REQUESTING, WAITING, RECEIVING, UNDOING };
  access_kind_t : enum { LOOKUP, UNDO, TABLE_READ, SCAN };
  table_state_t : enum { NO_TABLE, FDB_PENDING, FRER_PENDING, RETURNING };

  port_rec : record
    state : port_state_t;
    kind : kind_t;
    handle : handle_t;
    wait : 0..LOOKUP_LIMIT + UNDO_LIMIT;
    recovered : boolean;
  end;

  stage_rec : record
    valid : boolean;
    port : port_t;
    rtag : boolean;
    frer : boolean;
    handle : handle_t;
  end;

  access_rec : record
    valid : boolean;
    kind : access_kind_t;
    port : port_t;
    handle : handle_t;
    version : version_t;
  end;

var
  ports : array [port_t] of port_rec;
  s0 : stage_rec;
  s1 : stage_rec;
  s2 : stage_rec;
  s3 : stage_rec;
  s4 : stage_rec;
  s5 : stage_rec;
  result : stage_rec;
  a1 : access_rec;
  a2 : access_rec;
  memory : array [handle_t] of version_t;
  grant_pointer : port_t;
  undo_pointer : port_t;
  lookup_turn : boolean;
  undo_turn : boolean;
  scan_index : handle_t;
  scan_due : boolean;
  scan_wait : 0..SCAN_LIMIT;
  fdb_sweep : 0..FDB_SWEEP;
  frer_sweep : 0..FRER_SWEEP;
  table : table_state_t;
  table_write : boolean;
  table_handle : handle_t;
  table_age : 0..TABLE_LIMIT;
  table_countdown : 0..3;

procedure clear_stage(var s : stage_rec);
begin
  s.valid := false;
  undefine s.port;
  undefine s.rtag;
  undefine s.frer;
  undefine s.handle;
end;

procedure clear_access(var a : access_rec);
begin
  a.valid := false;
  undefine a.kind;
  undefine a.port;
  undefine a.handle;
  undefine a.version;
end;

function is_rtag(p : port_t) : boolean;
begin
  return ports[p].kind != PLAIN;
end;

startstate
begin
  for p : port_t do
    ports[p].state := IDLE;
    undefine ports[p].kind;
    undefine ports[p].handle;
    ports[p].wait := 0;
    undefine ports[p].recovered;
  end;
  clear_stage(s0);
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  clear_stage(result);
  clear_access(a1);
  clear_access(a2);
  for h : handle_t do
    memory[h] := 0;
  end;
  grant_pointer := 0;
  undo_pointer := 0;
  lookup_turn := false;
  undo_turn := false;
  scan_index := 0;
  scan_due := false;
  scan_wait := 0;
  fdb_sweep := 0;
  frer_sweep := 0;
  table := NO_TABLE;
  undefine table_write;
  undefine table_handle;
  table_age := 0;
  table_countdown := 0;
end;

-- one clock edge; the ruleset parameters are the inputs of the cycle, for
-- each port nothing, a new request (plain, R-tag with a miss, recovered
-- stream on one of the entries), or the end of the frame (intact, damaged),
-- then the table port and the scan interval timer
ruleset
  input0 : 0..HANDLES + 4; input1 : 0..HANDLES + 4;
  new_table : 0..2 + 2 * HANDLES;
  scan_tick : boolean
do
rule "clock edge"
  forall p : port_t do
    (p = 0 ? input0 : input1) = 0
    | (p = 0 ? input0 : input1) <= HANDLES + 2 & ports[p].state = IDLE
    | (p = 0 ? input0 : input1) = HANDLES + 3 & ports[p].state = RECEIVING
    | (p = 0 ? input0 : input1) = HANDLES + 4 & ports[p].state = RECEIVING
      & ports[p].recovered
  end
  & (new_table = 0 | table = NO_TABLE)
  & (!scan_tick | !scan_due)
==>
var
  sweep_done : boolean;
  fdb_uses : 0..3;
  frer_uses : 0..4;
  fdb_table_now : boolean;
  internal_pending : boolean;
  hold : boolean;
  rtag_flight : boolean;
  rtag_spacing : boolean;
  eligible : array [port_t] of boolean;
  granted : boolean;
  grant : port_t;
  lookup_read : boolean;
  start_internal : boolean;
  start_kind : access_kind_t;
  start_port : port_t;
  start_handle : handle_t;
  next_a1 : access_rec;
  uncontended : array [port_t] of boolean;
  input : array [port_t] of 0..HANDLES + 4;
  rtag_granted : boolean;
  frer_idle_work : boolean;
begin
  input[0] := input0;
  input[1] := input1;
  fdb_uses := 0;
  frer_uses := 0;
  sweep_done := fdb_sweep = FDB_SWEEP & frer_sweep = FRER_SWEEP;

  -- forwarding table port: sweep, then a table access in a cycle without a
  -- lookup read, then the read of the grant made in the cycle before (s0)
  fdb_table_now := false;
  if fdb_sweep < FDB_SWEEP then
    fdb_uses := fdb_uses + 1;
  elsif table = FDB_PENDING & !s0.valid then
    fdb_table_now := true;
    fdb_uses := fdb_uses + 1;
  end;
  if s0.valid then
    fdb_uses := fdb_uses + 1;
  end;

  -- lookup grant, registered into s0
  internal_pending := table = FRER_PENDING
    | exists p : port_t do ports[p].state = UNDOING end;
  hold := internal_pending & !(lookup_turn & LOOKUP_TURN);
  rtag_spacing := (s0.valid & s0.rtag) | (s1.valid & s1.rtag);
  rtag_flight := (s1.valid & s1.rtag) | (s2.valid & s2.rtag);
  for p : port_t do
    eligible[p] := ports[p].state = REQUESTING & sweep_done & table != FDB_PENDING
      & (!is_rtag(p) | !((rtag_spacing & RTAG_SPACING) | hold));
    uncontended[p] := ports[p].state = REQUESTING & ports[p].wait = 0
      & ports[1 - p].state != REQUESTING & table != FDB_PENDING & sweep_done
      & (!is_rtag(p) | !internal_pending & !rtag_spacing);
  end;
  granted := eligible[0] | eligible[1];
  if eligible[grant_pointer] then
    grant := grant_pointer;
  elsif granted then
    grant := 1 - grant_pointer;
  end;
  for p : port_t do
    if uncontended[p] & !(granted & grant = p) then
      error "uncontended request not granted at once";
    end;
  end;
  rtag_granted := granted & is_rtag(grant);

  -- recovery table port
  if frer_sweep < FRER_SWEEP then
    frer_uses := frer_uses + 1;
  end;

  if a2.valid & a2.kind != TABLE_READ then
    if memory[a2.handle] != a2.version then
      error "entry changed between read and write-back";
    end;
    memory[a2.handle] := (memory[a2.handle] + 1) % VERSIONS;
    frer_uses := frer_uses + 1;
  end;

  lookup_read := s3.valid & s3.frer;
  if lookup_read then
    if a1.valid | a2.valid then
      error "lookup read before the previous write-back";
    end;
    frer_uses := frer_uses + 1;
  end;

  start_internal := false;
  if frer_sweep = FRER_SWEEP & !a1.valid & !a2.valid & !lookup_read
     & !(rtag_flight & INTERNAL_WAITS_FOR_FLIGHT) then
    if table = FRER_PENDING
       & !(undo_turn & UNDO_TURN & exists p : port_t do ports[p].state = UNDOING end) then
      start_internal := true;
      start_kind := TABLE_READ;
      start_handle := table_handle;
    elsif exists p : port_t do ports[p].state = UNDOING end then
      start_internal := true;
      start_kind := UNDO;
      if ports[undo_pointer].state = UNDOING then
        start_port := undo_pointer;
      else
        start_port := 1 - undo_pointer;
      end;
      start_handle := ports[start_port].handle;
    elsif sweep_done & scan_due then
      start_internal := true;
      start_kind := SCAN;
      start_handle := scan_index;
    end;
  end;
  if start_internal then
    frer_uses := frer_uses + 1;
  end;

  if fdb_uses > 1 then
    error "two accesses to the forwarding table in one cycle";
  end;
  if frer_uses > 1 then
    error "two accesses to the recovery table in one cycle";
  end;

  -- scan progress while the recovery table has nothing else to do
  frer_idle_work := sweep_done & scan_due & !internal_pending & !rtag_flight
    & !lookup_read
    & !(exists p : port_t do ports[p].state = REQUESTING & is_rtag(p) end);
  if start_internal & start_kind = SCAN | !frer_idle_work then
    scan_wait := 0;
  elsif scan_wait = SCAN_LIMIT then
    error "background scan does not start";
  else
    scan_wait := scan_wait + 1;
  end;

  -- frer result lines up with the lookup that reached write-back
  if s5.valid & s5.frer then
    if !(a2.valid & a2.kind = LOOKUP & a2.port = s5.port
         & a2.handle = s5.handle) then
      error "recovery result out of step with the lookup";
    end;
  end;

  -- result at the port
  if result.valid then
    if ports[result.port].state != WAITING then
      error "result for a port that is not waiting";
    end;
    ports[result.port].state := RECEIVING;
    ports[result.port].recovered := result.frer;
  end;

  -- table completion
  if table = RETURNING then
    if table_countdown = 1 then
      table := NO_TABLE;
      undefine table_write;
      undefine table_handle;
      table_age := 0;
      table_countdown := 0;
    else
      table_countdown := table_countdown - 1;
    end;
  end;
  if fdb_table_now then
    table := RETURNING;
    if table_write then
      table_countdown := 1;
    else
      table_countdown := 3;
    end;
  end;
  if start_internal & start_kind = TABLE_READ then
    table := RETURNING;
    if table_write then
      table_countdown := 1;
    else
      table_countdown := 3;
    end;
  end;
  if table != NO_TABLE then
    if table_age = TABLE_LIMIT then
      error "table access not finished in time";
    end;
    table_age := table_age + 1;
  end;

  -- recovery access pipeline
  a2 := a1;
  clear_access(next_a1);
  if lookup_read then
    next_a1.valid := true;
    next_a1.kind := LOOKUP;
    next_a1.port := s3.port;
    next_a1.handle := s3.handle;
    next_a1.version := memory[s3.handle];
  elsif start_internal then
    if start_kind = TABLE_READ & table_write then
      memory[start_handle] := (memory[start_handle] + 1) % VERSIONS;
    else
      next_a1.valid := true;
      next_a1.kind := start_kind;
      if start_kind = UNDO then
        next_a1.port := start_port;
      end;
      next_a1.handle := start_handle;
      next_a1.version := memory[start_handle];
    end;
    if start_kind = UNDO then
      ports[start_port].state := IDLE;
      ports[start_port].wait := 0;
      undefine ports[start_port].kind;
      undefine ports[start_port].handle;
      undefine ports[start_port].recovered;
      undo_pointer := 1 - start_port;
    end;
    if start_kind = SCAN then
      scan_index := (scan_index + 1) % HANDLES;
      scan_due := false;
    end;
  end;
  a1 := next_a1;

  if start_internal & (start_kind = TABLE_READ | start_kind = UNDO) then
    lookup_turn := true;
    undo_turn := start_kind = TABLE_READ;
  elsif rtag_granted then
    lookup_turn := false;
  end;

  -- lookup pipeline
  result := s5;
  if result.valid & !result.frer then
    undefine result.handle;
  end;
  s5 := s4;
  s4 := s3;
  s3 := s2;
  s2 := s1;
  s1 := s0;
  clear_stage(s0);
  if granted then
    s0.valid := true;
    s0.port := grant;
    s0.rtag := is_rtag(grant);
    s0.frer := ports[grant].kind = RTAG_FRER;
    if s0.frer then
      s0.handle := ports[grant].handle;
    end;
    ports[grant].state := WAITING;
    ports[grant].wait := 0;
    grant_pointer := 1 - grant;
  end;

  -- sweeps
  if fdb_sweep < FDB_SWEEP then
    fdb_sweep := fdb_sweep + 1;
  end;
  if frer_sweep < FRER_SWEEP then
    frer_sweep := frer_sweep + 1;
  end;

  -- requests still waiting
  for p : port_t do
    if ports[p].state = REQUESTING then
      if ports[p].wait = LOOKUP_LIMIT then
        error "lookup request starved";
      end;
      ports[p].wait := ports[p].wait + 1;
    end;
    if ports[p].state = UNDOING & sweep_done then
      if ports[p].wait = UNDO_LIMIT then
        error "undo request starved";
      end;
      ports[p].wait := ports[p].wait + 1;
    end;
  end;

  -- inputs of the cycle, seen from the next edge on
  for p : port_t do
    if input[p] = 1 then
      ports[p].state := REQUESTING;
      ports[p].kind := PLAIN;
    elsif input[p] = 2 then
      ports[p].state := REQUESTING;
      ports[p].kind := RTAG_MISS;
    elsif input[p] >= 3 & input[p] <= HANDLES + 2 then
      ports[p].state := REQUESTING;
      ports[p].kind := RTAG_FRER;
      ports[p].handle := input[p] - 3;
    elsif input[p] = HANDLES + 3 then
      ports[p].state := IDLE;
      undefine ports[p].kind;
      undefine ports[p].handle;
      undefine ports[p].recovered;
    elsif input[p] = HANDLES + 4 then
      ports[p].state := UNDOING;
    end;
    if input[p] != 0 then
      ports[p].wait := 0;
    end;
  end;
  if scan_tick then
    scan_due := true;
  end;
  if new_table != 0 then
    table_age := 1;
    if new_table <= 2 then
      table := FDB_PENDING;
      table_write := new_table = 2;
    else
      table := FRER_PENDING;
      table_write := new_table > 2 + HANDLES;
      table_handle := (new_table - 3) % HANDLES;
    end;
  end;
end;
end;

invariant "one recovery access in flight"
  !(a1.valid & a2.valid);
