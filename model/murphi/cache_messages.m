-- Context cache messages between the dispatcher, the cache, the context manager, the lanes and the ring

const
  HOLD_REFILL: 1;        -- an invalidate waits while a refill is outstanding on its set
  RESYNC: 2;             -- after a core reset the cache sends a resync and discards beats until 0 never,
                         -- 1 the first sync beat, 2 the first sync beat after the resync is accepted
  ABANDON: 1;            -- the manager drops every earlier row answer when it accepts a resync
  BUSY_TO_ACCEPT: 1;     -- an invalidate stays busy until its last write-back is accepted
  RESETS: 3;             -- core resets, planned or not, in one run
  BEATS: 2;              -- refill beats a row (eight in the design)
  QUEUE: 2;              -- requests held by the manager

type
  -- connections 0 and 1 share set 0 and so lane 0, connection 2 has set 1 and lane 1
  Conn: 0..2;
  Set: 0..1;
  Lane: 0..1;
  -- A sequence number is kept as its offset from the sender's next number for the connection. A correct
  -- copy reads 0, a copy that would reuse a number reads below 0 and one that would skip a number above 0.
  Offset: -2..2;
  Beat: 0..BEATS-1;
  Slots: 0..2;
  Kind: enum {Fetch, WriteBack, Resync};

  Request: record
    kind: Kind;
    conn: Conn;
    wb: boolean;
    wb_conn: Conn;
    wb_seq: Offset;
  end;

  -- seq is carried by the last beat of a row only
  ResponseBeat: record
    sync: boolean;
    conn: Conn;
    index: Beat;
    seq: Offset;
  end;

  Walk: enum {Idle, Single, Flush, Draining};
  Dispatch: enum {Ready, Looking, Holding};
  Software: enum {Running, Stopping, Flushing, Stopped};

var
  -- cache
  valid: array [Set] of boolean;
  tag: array [Set] of Conn;
  seq: array [Set] of Offset;
  discarding: boolean;
  resync_accepted: boolean;
  request: Request;
  request_full: boolean;
  request_walker: boolean;
  hold: Conn;
  retry: boolean;
  filled: 0..BEATS;
  row: array [Beat] of ResponseBeat;
  walk: Walk;
  walk_conn: Conn;
  walk_set: Set;
  walk_relooked: boolean;

  -- dispatcher and the channels to and from the cache
  lookup_in: Conn;
  reply: Conn;
  dispatch: Dispatch;
  dispatch_conn: Conn;
  enable: boolean;

  -- lanes
  open: array [Lane] of boolean;
  slots: array [Lane] of Slots;

  -- context manager, not reset by the core reset
  table: array [Conn] of Offset;
  queue: array [0..QUEUE-1] of Request;
  queued: 0..QUEUE;
  answer: ResponseBeat;
  answer_active: boolean;
  beat: ResponseBeat;
  beat_full: boolean;

  -- ring and software
  software: Software;
  resets_left: 0..RESETS;

function SetOf(c: Conn): Set;
begin
  if c = 2 then return 1; else return 0; endif;
end;

function LaneOf(c: Conn): Lane;
begin
  if c = 2 then return 1; else return 0; endif;
end;

function Clamp(v: -8..8): Offset;
begin
  if v < -2 then return -2; elsif v > 2 then return 2; else return v; endif;
end;

procedure Down(var v: Offset);
begin
  if !isundefined(v) then v := Clamp(v - 1); endif;
end;

procedure Shift(var v: Offset; by_offset: Offset);
begin
  if !isundefined(v) then v := Clamp(v - by_offset); endif;
end;

function Cached(c: Conn): boolean;
begin
  return valid[SetOf(c)] & tag[SetOf(c)] = c;
end;

-- the manager's number for c once every accepted write-back is applied
function Effective(c: Conn): Offset;
var latest: Offset;
begin
  latest := table[c];
  for i: 0..QUEUE-1 do
    if i < queued then
      if queue[i].wb & queue[i].wb_conn = c then latest := queue[i].wb_seq; endif;
    endif;
  endfor;
  return latest;
end;

-- the sender moves on to its next number, so every copy of c but the cache's falls one behind
procedure Handed(c: Conn);
begin
  if request_full & request.wb & request.wb_conn = c then Down(request.wb_seq); endif;
  for i: 0..QUEUE-1 do
    if i < queued then
      if queue[i].wb & queue[i].wb_conn = c then Down(queue[i].wb_seq); endif;
    endif;
  endfor;
  Down(table[c]);
  if answer_active & !answer.sync & answer.conn = c then Down(answer.seq); endif;
  if beat_full & !beat.sync & beat.conn = c then Down(beat.seq); endif;
  for b: Beat do
    if !isundefined(row[b].conn) then
      if row[b].conn = c then Down(row[b].seq); endif;
    endif;
  endfor;
end;

procedure ShiftConn(c: Conn; by_offset: Offset);
begin
  Shift(table[c], by_offset);
  for i: 0..QUEUE-1 do
    if i < queued then
      if queue[i].wb & queue[i].wb_conn = c then Shift(queue[i].wb_seq, by_offset); endif;
    endif;
  endfor;
  if answer_active & !answer.sync & answer.conn = c then Shift(answer.seq, by_offset); endif;
  if beat_full & !beat.sync & beat.conn = c then Shift(beat.seq, by_offset); endif;
end;

-- the copy that the next lookup of c would use, in the cache, on its way to the manager or there
function Latest(c: Conn): Offset;
begin
  if Cached(c) then
    return seq[SetOf(c)];
  elsif request_full & request.wb & request.wb_conn = c then
    return request.wb_seq;
  else
    return Effective(c);
  endif;
end;

procedure ClearSet(s: Set);
begin
  valid[s] := false;
  undefine tag[s];
  undefine seq[s];
end;

procedure Send(sent: Request; from_walker: boolean);
begin
  assert !request_full "request register overwritten";
  request := sent;
  request_full := true;
  request_walker := from_walker;
end;

-- a hit hands the number to the dispatcher and keeps the number plus one
procedure Hit(c: Conn);
var s: Set;
begin
  s := SetOf(c);
  assert seq[s] >= 0 "number reused";
  assert seq[s] <= 0 "number skipped";
  assert isundefined(reply) "reply channel overwritten";
  reply := c;
  Handed(c);
end;

procedure CoreReset();
begin
  for s: Set do ClearSet(s); endfor;
  undefine request;
  request_full := false;
  request_walker := false;
  resync_accepted := false;
  if RESYNC >= 1 then
    request.kind := Resync;
    request.wb := false;
    request_full := true;
    discarding := true;
  else
    discarding := false;
  endif;
  undefine hold;
  retry := false;
  filled := 0;
  undefine row;
  walk := Idle;
  undefine walk_conn;
  undefine walk_set;
  walk_relooked := false;
  undefine lookup_in;
  undefine reply;
  dispatch := Ready;
  undefine dispatch_conn;
  for l: Lane do
    open[l] := false;
    slots[l] := 0;
  endfor;
end;

startstate
begin
  CoreReset();
  enable := true;
  for c: Conn do table[c] := 0; endfor;
  undefine queue;
  queued := 0;
  undefine answer;
  answer_active := false;
  undefine beat;
  beat_full := false;
  software := Running;
  resets_left := RESETS;
end;

-- Dispatcher and lanes

ruleset c: Conn do
  rule "dispatcher takes a descriptor and looks it up"
    enable & dispatch = Ready & !open[LaneOf(c)]
  ==>
  begin
    lookup_in := c;
    dispatch := Looking;
    dispatch_conn := c;
  end;
end;

rule "dispatcher receives the row"
  !isundefined(reply)
==>
begin
  if dispatch = Looking & dispatch_conn = reply then
    dispatch := Holding;
    undefine reply;
  else
    error "row that the dispatcher did not ask for";
  endif;
end;

rule "dispatcher sends the row to its lane"
  dispatch = Holding & slots[LaneOf(dispatch_conn)] < 2
==>
begin
  open[LaneOf(dispatch_conn)] := true;
  slots[LaneOf(dispatch_conn)] := slots[LaneOf(dispatch_conn)] + 1;
  dispatch := Ready;
  undefine dispatch_conn;
end;

ruleset l: Lane do
  rule "last segment of the open record"
    open[l] & dispatch = Ready
  ==>
  begin
    open[l] := false;
  end;

  rule "lane completes its oldest record"
    slots[l] = 2 | (slots[l] = 1 & !open[l])
  ==>
  begin
    slots[l] := slots[l] - 1;
  end;
end;

-- Cache, one atomic step for each operation (the pipeline model has the cycles)

rule "cache takes a lookup"
  !isundefined(lookup_in) & !discarding & isundefined(reply)
  & (Cached(lookup_in) | !request_full)
==>
var c: Conn;
var s: Set;
var req: Request;
begin
  c := lookup_in;
  s := SetOf(c);
  if walk = Draining & !isundefined(walk_conn) then
    if walk_conn = c then walk_relooked := true; endif;
  endif;
  if !isundefined(hold) | retry then
    error "second lookup while one is outstanding";
  endif;
  undefine lookup_in;
  if Cached(c) then
    Hit(c);
  else
    req.kind := Fetch;
    req.conn := c;
    req.wb := valid[s];
    if valid[s] then
      req.wb_conn := tag[s];
      req.wb_seq := seq[s];
    endif;
    Send(req, false);
    ClearSet(s);
    hold := c;
    filled := 0;
  endif;
end;

rule "cache takes a refill beat"
  beat_full
==>
begin
  if discarding then
    if beat.sync & (RESYNC = 1 | resync_accepted) then discarding := false; endif;
  elsif beat.sync then
    -- a later resync answer, ignored
  elsif !isundefined(hold) & !retry then
    row[filled] := beat;
    if filled = BEATS - 1 then
      for b: Beat do
        if row[b].conn != hold | row[b].index != b then
          error "row assembled from beats of another answer";
        endif;
      endfor;
      valid[SetOf(hold)] := true;
      tag[SetOf(hold)] := hold;
      seq[SetOf(hold)] := row[BEATS-1].seq;
      undefine row;
      filled := 0;
      retry := true;
    else
      filled := filled + 1;
    endif;
  elsif RESYNC >= 1 then
    error "refill beat with no refill outstanding";
  endif;
  undefine beat;
  beat_full := false;
end;

rule "cache retries the lookup after the refill"
  retry & isundefined(reply)
==>
begin
  assert Cached(hold) "retried lookup misses";
  Hit(hold);
  undefine hold;
  retry := false;
end;

ruleset c: Conn do
  rule "ring invalidates one connection"
    walk = Idle
  ==>
  begin
    walk := Single;
    walk_conn := c;
    walk_set := SetOf(c);
  end;
end;

rule "ring flushes the cache"
  walk = Idle
==>
begin
  walk := Flush;
  walk_set := 0;
end;

rule "invalidate step on one set"
  (walk = Single | walk = Flush) & !discarding
  & (HOLD_REFILL = 0 | isundefined(hold) | SetOf(hold) != walk_set)
  & (!request_full | !valid[walk_set])
==>
var s: Set;
var req: Request;
begin
  s := walk_set;
  if valid[s] & (walk = Flush | tag[s] = walk_conn) then
    req.kind := WriteBack;
    req.wb := true;
    req.wb_conn := tag[s];
    req.wb_seq := seq[s];
    Send(req, true);
    ClearSet(s);
  endif;
  if walk = Single then
    assert !Cached(walk_conn) "invalidated connection still cached";
    assert isundefined(hold) | hold != walk_conn "invalidated connection still being refilled";
  else
    assert !valid[s] "flushed set still valid";
    assert isundefined(hold) | SetOf(hold) != s "flushed set still being refilled";
  endif;
  if walk = Flush & s = 0 then
    walk_set := 1;
  else
    walk := Draining;
    undefine walk_set;
  endif;
end;

rule "invalidate ends"
  walk = Draining & (BUSY_TO_ACCEPT = 0 | !request_full | !request_walker)
==>
begin
  -- the manager has the number of a single invalidated connection once busy falls, unless the
  -- connection has been looked up again since the invalidate step
  if !isundefined(walk_conn) & !walk_relooked then
    assert !(request_full & request.wb & request.wb_conn = walk_conn)
      "invalidate ended before its write-back was accepted";
  endif;
  walk := Idle;
  undefine walk_conn;
  walk_relooked := false;
end;

-- Context manager

-- with the fix, an accepted resync ends every earlier row answer but the beat on the port
procedure Abandon();
var kept: 0..QUEUE;
var kept_queue: array [0..QUEUE-1] of Request;
begin
  if answer_active & !answer.sync then
    undefine answer;
    answer_active := false;
  endif;
  kept := 0;
  undefine kept_queue;
  for i: 0..QUEUE-1 do
    if i < queued then
      if queue[i].kind != Fetch then
        kept_queue[kept] := queue[i];
        kept := kept + 1;
      elsif queue[i].wb then
        kept_queue[kept] := queue[i];
        kept_queue[kept].kind := WriteBack;
        undefine kept_queue[kept].conn;
        kept := kept + 1;
      endif;
    endif;
  endfor;
  queue := kept_queue;
  queued := kept;
end;

rule "manager accepts a request"
  request_full & queued < QUEUE
==>
begin
  if request.kind = WriteBack & !request.wb then
    error "write-back request without a write-back";
  endif;
  if request.kind = Resync then
    resync_accepted := true;
    if ABANDON = 1 then Abandon(); endif;
  endif;
  queue[queued] := request;
  queued := queued + 1;
  undefine request;
  request_full := false;
  request_walker := false;
end;

rule "manager applies its oldest request"
  queued > 0 & !answer_active
==>
var req: Request;
begin
  req := queue[0];
  for i: 0..QUEUE-2 do queue[i] := queue[i+1]; endfor;
  undefine queue[QUEUE-1];
  queued := queued - 1;
  if req.wb then table[req.wb_conn] := req.wb_seq; endif;
  switch req.kind
  case Fetch:
    answer.sync := false;
    answer.conn := req.conn;
    answer.index := 0;
    answer.seq := table[req.conn];
    answer_active := true;
  case Resync:
    answer.sync := true;
    answer_active := true;
  case WriteBack:
  endswitch;
end;

rule "manager sends a beat"
  answer_active & !beat_full
==>
begin
  beat.sync := answer.sync;
  if !answer.sync then
    beat.conn := answer.conn;
    beat.index := answer.index;
    if answer.index = BEATS - 1 then beat.seq := answer.seq; endif;
  endif;
  beat_full := true;
  if answer.sync | answer.index = BEATS - 1 then
    undefine answer;
    answer_active := false;
  else
    answer.index := answer.index + 1;
  endif;
end;

-- Software and resets

rule "software stops dispatch"
  software = Running
==>
begin
  enable := false;
  software := Stopping;
end;

rule "software flushes once the core is idle"
  software = Stopping & dispatch = Ready & isundefined(lookup_in) & isundefined(reply)
  & slots[0] = 0 & slots[1] = 0 & walk = Idle
==>
begin
  walk := Flush;
  walk_set := 0;
  software := Flushing;
end;

rule "software sees the flush end"
  software = Flushing & walk = Idle
==>
begin
  software := Stopped;
end;

rule "planned core reset"
  software = Stopped & resets_left > 0
==>
begin
  for c: Conn do
    assert Effective(c) = 0 "flush before a planned reset left a number behind";
  endfor;
  CoreReset();
  enable := true;
  software := Running;
  resets_left := resets_left - 1;
end;

rule "unplanned core reset"
  resets_left > 0
==>
var lost: Offset;
begin
  -- the manager's copy is all that is left, so software renegotiates every connection that lost numbers
  for c: Conn do
    lost := Effective(c);
    if lost != 0 then
      assert Cached(c) | (request_full & request.wb & request.wb_conn = c)
        "numbers lost that were not in the cache";
      ShiftConn(c, lost);
    endif;
  endfor;
  CoreReset();
  resets_left := resets_left - 1;
end;

-- Properties

invariant "one owner of each next number"
  forall c: Conn do
    !(Cached(c) & ((request_full & request.wb & request.wb_conn = c)
      | exists i: 0..QUEUE-1 do i < queued & queue[i].wb & queue[i].wb_conn = c endexists))
  endforall;

invariant "the owner holds the sender's next number"
  forall c: Conn do
    Latest(c) = 0
  endforall;

liveness "every lookup completes"
  resets_left > 0 | dispatch != Looking;

liveness "every invalidate and flush ends"
  resets_left > 0 | walk = Idle;

liveness "the manager drains"
  resets_left > 0 | (queued = 0 & !answer_active & !beat_full & !request_full);
