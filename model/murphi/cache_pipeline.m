-- Context cache pipeline, cycle by cycle, with two connections sharing a set

const
  SET_STALL: 2;          -- a lookup or invalidate waits while S1 holds an operation on its set: 0 never,
                         -- 1 only behind a lookup that misses, 2 always
  HOLD_REFILL: 1;        -- an invalidate waits while a refill is outstanding on its set
  WRITE_FIRST: 1;        -- the sequence write goes ahead of a lookup in S0
  BUSY_TO_ACCEPT: 1;     -- an invalidate stays busy until its last write-back is accepted
  RESYNC: 2;             -- after a core reset the cache sends a resync and discards beats until 0 never,
                         -- 1 the first sync beat, 2 the first sync beat after the resync is accepted
  ABANDON: 1;            -- the manager drops every earlier row answer when it accepts a resync
  RESETS: 3;             -- core resets in one run
  BEATS: 8;              -- refill beats a row, two to an SRAM word
  QUEUE: 2;              -- requests held by the manager
  FIFO: 2;               -- request FIFO in the cache

type
  -- connections 0 and 1 share set 0, connection 2 has set 1
  Conn: 0..2;
  Set: 0..1;
  -- sequence number less the sender's next number for the connection, 0 when correct
  Offset: -2..2;
  Beat: 0..BEATS-1;
  Word: 0..BEATS/2-1;
  Kind: enum {Fetch, WriteBack, Resync};
  OpKind: enum {Lookup, Retry, Invalidate, FlushStep};
  Walk: enum {Idle, Single, Flush, Draining};
  Dispatch: enum {Ready, Presenting, Waiting};

  Request: record
    kind: Kind;
    conn: Conn;
    wb: boolean;
    wb_conn: Conn;
    wb_seq: Offset;
    walker: boolean;
  end;

  -- tag and seq travel in beat BEATS-2
  ResponseBeat: record
    sync: boolean;
    conn: Conn;
    index: Beat;
    seq: Offset;
  end;

  -- an operation in S1 with the SRAM word 3 that it read in S0
  Op: record
    kind: OpKind;
    set: Set;
    conn: Conn;
    tag: Conn;
    seq: Offset;
  end;

  SeqWrite: record
    set: Set;
    tag: Conn;
    seq: Offset;
  end;

  RefillWrite: record
    word: Word;
    low: ResponseBeat;
    high: ResponseBeat;
  end;

  State: record
    -- tables: valid flops, SRAM word 3 (tag and sequence number) and whether words 0 to 2 came whole
    valid: array [Set] of boolean;
    tag: array [Set] of Conn;
    seq: array [Set] of Offset;
    whole: array [Set] of boolean;

    -- pipeline
    s1_full: boolean;
    s1: Op;
    write_full: boolean;
    write: SeqWrite;

    -- miss and refill
    hold: boolean;
    hold_set: Set;
    hold_conn: Conn;
    retry: boolean;
    beats: 0..BEATS;
    pair: ResponseBeat;
    refill_full: boolean;
    refill: RefillWrite;

    -- requests and resync
    fifo: array [0..FIFO-1] of Request;
    fifo_count: 0..FIFO;
    discarding: boolean;
    resync_accepted: boolean;

    -- invalidate walker
    walk: Walk;
    walk_conn: Conn;
    walk_set: Set;
    walk_in_s1: boolean;

    -- dispatcher
    dispatch: Dispatch;
    dispatch_conn: Conn;

    -- context manager, not reset by the core reset
    table: array [Conn] of Offset;
    queue: array [0..QUEUE-1] of Request;
    queued: 0..QUEUE;
    answer_active: boolean;
    answer: ResponseBeat;

    resets_left: 0..RESETS;
  end;

var
  now: State;

function SetOf(c: Conn): Set;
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

-- copies that may be undefined
procedure CopyConn(var target: Conn; var source: Conn);
begin
  if isundefined(source) then undefine target; else target := source; endif;
end;

procedure CopyOffset(var target: Offset; var source: Offset);
begin
  if isundefined(source) then undefine target; else target := source; endif;
end;

function Cached(c: Conn): boolean;
begin
  return now.valid[SetOf(c)] & now.tag[SetOf(c)] = c;
end;

function Effective(c: Conn): Offset;
var latest: Offset;
begin
  latest := now.table[c];
  for i: 0..QUEUE-1 do
    if i < now.queued then
      if now.queue[i].wb & now.queue[i].wb_conn = c then latest := now.queue[i].wb_seq; endif;
    endif;
  endfor;
  return latest;
end;

function FifoWriteBack(c: Conn): boolean;
begin
  return exists i: 0..FIFO-1 do i < now.fifo_count & now.fifo[i].wb & now.fifo[i].wb_conn = c endexists;
end;

-- the copy that the next lookup of c would use
function Latest(c: Conn): Offset;
var latest: Offset;
begin
  if Cached(c) then
    if now.write_full & now.write.set = SetOf(c) then return now.write.seq; endif;
    return now.seq[SetOf(c)];
  endif;
  latest := Effective(c);
  for i: 0..FIFO-1 do
    if i < now.fifo_count then
      if now.fifo[i].wb & now.fifo[i].wb_conn = c then latest := now.fifo[i].wb_seq; endif;
    endif;
  endfor;
  return latest;
end;

function WalkerRequest(): boolean;
begin
  return exists i: 0..FIFO-1 do i < now.fifo_count & now.fifo[i].walker endexists;
end;

procedure Push(pushed: Request);
begin
  assert now.fifo_count < FIFO "request FIFO overflow";
  now.fifo[now.fifo_count] := pushed;
  now.fifo_count := now.fifo_count + 1;
end;

procedure ClearSet(s: Set);
begin
  now.valid[s] := false;
  undefine now.tag[s];
  undefine now.seq[s];
  undefine now.whole[s];
end;

-- the sender moves on to its next number, so every copy of c falls one behind
procedure Handed(c: Conn);
begin
  for s: Set do
    if !isundefined(now.tag[s]) then
      if now.tag[s] = c then Down(now.seq[s]); endif;
    endif;
  endfor;
  if now.s1_full then
    if !isundefined(now.s1.tag) then
      if now.s1.tag = c then Down(now.s1.seq); endif;
    endif;
  endif;
  if now.write_full & now.write.tag = c then Down(now.write.seq); endif;
  for i: 0..FIFO-1 do
    if i < now.fifo_count then
      if now.fifo[i].wb & now.fifo[i].wb_conn = c then Down(now.fifo[i].wb_seq); endif;
    endif;
  endfor;
  for i: 0..QUEUE-1 do
    if i < now.queued then
      if now.queue[i].wb & now.queue[i].wb_conn = c then Down(now.queue[i].wb_seq); endif;
    endif;
  endfor;
  Down(now.table[c]);
  if now.answer_active & !now.answer.sync & now.answer.conn = c then Down(now.answer.seq); endif;
  if !isundefined(now.pair.conn) then
    if now.pair.conn = c then Down(now.pair.seq); endif;
  endif;
  if now.refill_full & now.refill.low.conn = c then Down(now.refill.low.seq); endif;
end;

procedure ShiftConn(c: Conn; by_offset: Offset);
begin
  Shift(now.table[c], by_offset);
  for i: 0..QUEUE-1 do
    if i < now.queued then
      if now.queue[i].wb & now.queue[i].wb_conn = c then Shift(now.queue[i].wb_seq, by_offset); endif;
    endif;
  endfor;
  if now.answer_active & !now.answer.sync & now.answer.conn = c then Shift(now.answer.seq, by_offset); endif;
end;

procedure CoreReset();
begin
  for s: Set do ClearSet(s); endfor;
  now.s1_full := false;
  undefine now.s1;
  now.write_full := false;
  undefine now.write;
  now.hold := false;
  undefine now.hold_set;
  undefine now.hold_conn;
  now.retry := false;
  now.beats := 0;
  undefine now.pair;
  now.refill_full := false;
  undefine now.refill;
  undefine now.fifo;
  now.fifo_count := 0;
  now.resync_accepted := false;
  now.discarding := false;
  if RESYNC >= 1 then
    now.fifo[0].kind := Resync;
    now.fifo[0].wb := false;
    now.fifo[0].walker := false;
    now.fifo_count := 1;
    now.discarding := true;
  endif;
  now.walk := Idle;
  undefine now.walk_conn;
  undefine now.walk_set;
  now.walk_in_s1 := false;
  now.dispatch := Ready;
  undefine now.dispatch_conn;
end;

-- with the fix, an accepted resync ends every earlier row answer but the beat on the port
procedure Abandon();
var kept: 0..QUEUE;
var kept_queue: array [0..QUEUE-1] of Request;
begin
  if now.answer_active & !now.answer.sync then
    undefine now.answer;
    now.answer_active := false;
  endif;
  kept := 0;
  undefine kept_queue;
  for i: 0..QUEUE-1 do
    if i < now.queued then
      if now.queue[i].kind != Fetch then
        kept_queue[kept] := now.queue[i];
        kept := kept + 1;
      elsif now.queue[i].wb then
        kept_queue[kept] := now.queue[i];
        kept_queue[kept].kind := WriteBack;
        undefine kept_queue[kept].conn;
        kept := kept + 1;
      endif;
    endif;
  endfor;
  now.queue := kept_queue;
  now.queued := kept;
end;

-- the manager applies its oldest requests until one needs an answer
procedure ManagerStart();
var req: Request;
begin
  while !now.answer_active & now.queued > 0 do
    req := now.queue[0];
    for i: 0..QUEUE-2 do now.queue[i] := now.queue[i+1]; endfor;
    undefine now.queue[QUEUE-1];
    now.queued := now.queued - 1;
    if req.wb then now.table[req.wb_conn] := req.wb_seq; endif;
    switch req.kind
    case Fetch:
      now.answer.sync := false;
      now.answer.conn := req.conn;
      now.answer.index := 0;
      now.answer.seq := now.table[req.conn];
      now.answer_active := true;
    case Resync:
      now.answer.sync := true;
      now.answer_active := true;
    case WriteBack:
    endswitch;
  end;
end;

startstate
begin
  undefine now;
  CoreReset();
  for c: Conn do now.table[c] := 0; endfor;
  now.queued := 0;
  now.answer_active := false;
  now.resets_left := RESETS;
end;

-- One clk cycle. Every register's next value is computed from the values at the start of the cycle, kept in
-- before. The inputs are chosen freely: look is the connection that the dispatcher starts to present (3 none),
-- ring the command that arrives from the ring (0 to 2 one connection, 3 flush, 4 none), accept and present the
-- manager's handshakes. A core reset may come between any two cycles.
ruleset look: 0..3; ring: 0..4; accept: boolean; present: boolean do
  rule "cycle"
    (look = 3 | now.dispatch = Ready)
    & (ring = 4 | now.walk = Idle)
    & (!accept | (now.fifo_count > 0 & now.queued < QUEUE))
    & (!present | now.answer_active)
  ==>
  var before: State;
  var grant: enum {None, GrantWrite, GrantRefill, GrantLookup, GrantWalk};
  var lookup_wanted: boolean;
  var lookup_conn: Conn;
  var lookup_set: Set;
  var lookup_retry: boolean;
  var walk_wanted: boolean;
  var walk_set: Set;
  var busy_lookup: boolean;
  var busy_walk: boolean;
  var s1_stalls: boolean;
  var handed: boolean;
  var handed_conn: Conn;
  var checked: boolean;
  var checked_op: Op;
  var s: Set;
  var hit: boolean;
  var match: boolean;
  var req: Request;
  var beat: ResponseBeat;
  begin
    before := now;
    handed := false;
    checked := false;

    -- inputs of the cycle
    if look != 3 then
      now.dispatch := Presenting;
      now.dispatch_conn := look;
    endif;
    if ring < 3 then
      now.walk := Single;
      now.walk_conn := ring;
      now.walk_set := SetOf(ring);
    elsif ring = 3 then
      now.walk := Flush;
      now.walk_set := 0;
    endif;

    -- S1 result, needed by the stall in S0
    hit := false;
    if before.s1_full then
      if before.s1.kind = Lookup | before.s1.kind = Retry then
        hit := before.valid[before.s1.set];
        if hit then
          hit := !isundefined(before.s1.tag);
          if hit then hit := before.s1.tag = before.s1.conn; endif;
        endif;
      endif;
    endif;
    s1_stalls := before.s1_full & (SET_STALL = 2 | (SET_STALL = 1 & !hit));

    -- S0 candidates
    lookup_wanted := false;
    lookup_retry := false;
    if before.retry then
      lookup_wanted := true;
      lookup_retry := true;
      lookup_conn := before.hold_conn;
    elsif now.dispatch = Presenting & !before.hold then
      lookup_wanted := true;
      lookup_conn := now.dispatch_conn;
    endif;
    if lookup_wanted then
      lookup_set := SetOf(lookup_conn);
      busy_lookup := before.discarding
        | (s1_stalls & before.s1.set = lookup_set)
        | (!lookup_retry & before.hold & before.hold_set = lookup_set);
      lookup_wanted := !busy_lookup;
    endif;

    walk_wanted := (now.walk = Single | now.walk = Flush) & !before.walk_in_s1 & !WalkerRequest();
    if walk_wanted then
      walk_set := now.walk_set;
      cover "invalidate waits behind a lookup hit in S1"
        !before.discarding & s1_stalls & before.s1.set = walk_set & hit;
      cover "invalidate waits for a refill on its set"
        !before.discarding & HOLD_REFILL = 1 & before.hold & before.hold_set = walk_set;
      busy_walk := before.discarding
        | (s1_stalls & before.s1.set = walk_set)
        | (HOLD_REFILL = 1 & before.hold & before.hold_set = walk_set);
      walk_wanted := !busy_walk;
    endif;

    -- S0 grant, one SRAM access a cycle
    if WRITE_FIRST = 0 & lookup_wanted then
      grant := GrantLookup;
    elsif before.write_full then
      grant := GrantWrite;
    elsif before.refill_full then
      grant := GrantRefill;
    elsif lookup_wanted then
      grant := GrantLookup;
    elsif walk_wanted then
      grant := GrantWalk;
    else
      grant := None;
    endif;
    assert !(before.write_full & before.refill_full) "sequence write and refill write in one cycle";
    cover "lookup waits for the sequence write of its set"
      lookup_wanted & grant = GrantWrite & before.write.set = lookup_set;

    -- SRAM writes
    if grant = GrantWrite then
      if before.valid[before.write.set] then
        now.tag[before.write.set] := before.write.tag;
        now.seq[before.write.set] := before.write.seq;
      endif;
      now.write_full := false;
      undefine now.write;
    endif;
    if grant = GrantRefill then
      s := before.hold_set;
      if before.refill.low.sync | before.refill.high.sync
        | before.refill.low.conn != before.hold_conn | before.refill.high.conn != before.hold_conn
        | before.refill.low.index != 2 * before.refill.word | before.refill.high.index != 2 * before.refill.word + 1 then
        now.whole[s] := false;
      endif;
      if before.refill.word = BEATS/2 - 1 then
        if !now.whole[s] | before.refill.low.conn != before.hold_conn then
          error "row assembled from beats of another answer";
        endif;
        now.valid[s] := true;
        now.tag[s] := before.refill.low.conn;
        now.seq[s] := before.refill.low.seq;
        now.retry := true;
      endif;
      now.refill_full := false;
      undefine now.refill;
    endif;

    -- manager takes the oldest request
    if accept then
      req := before.fifo[0];
      undefine now.fifo;
      for i: 0..FIFO-1 do
        if i + 1 < before.fifo_count then now.fifo[i] := before.fifo[i+1]; endif;
      endfor;
      now.fifo_count := before.fifo_count - 1;
      if req.kind = WriteBack & !req.wb then
        error "write-back request without a write-back";
      endif;
      if req.kind = Resync then
        now.resync_accepted := true;
        if ABANDON = 1 then Abandon(); endif;
      endif;
      req.walker := false;
      now.queue[now.queued] := req;
      now.queued := now.queued + 1;
    endif;

    -- S1
    if before.s1_full then
      s := before.s1.set;
      now.s1_full := false;
      undefine now.s1;
      if before.s1.kind = Lookup | before.s1.kind = Retry then
        cover "retried lookup hits" hit & before.s1.kind = Retry;
        cover "miss evicts a valid entry" !hit & before.valid[s];
        if hit then
          assert !isundefined(before.s1.seq) "row without a sequence number";
          assert before.s1.seq >= 0 "number reused";
          assert before.s1.seq <= 0 "number skipped";
          if before.dispatch != Waiting | before.dispatch_conn != before.s1.conn then
            error "row that the dispatcher did not ask for";
          endif;
          now.dispatch := Ready;
          undefine now.dispatch_conn;
          assert !now.write_full "two sequence writes pending";
          now.write_full := true;
          now.write.set := s;
          now.write.tag := before.s1.conn;
          now.write.seq := Clamp(before.s1.seq + 1);
          if before.s1.kind = Retry then
            now.hold := false;
            undefine now.hold_set;
            undefine now.hold_conn;
            now.beats := 0;
          endif;
          handed := true;
          handed_conn := before.s1.conn;
        else
          if before.s1.kind = Retry then error "retried lookup misses"; endif;
          req.kind := Fetch;
          req.conn := before.s1.conn;
          req.wb := before.valid[s];
          if before.valid[s] then
            CopyConn(req.wb_conn, before.s1.tag);
            CopyOffset(req.wb_seq, before.s1.seq);
          else
            undefine req.wb_conn;
            undefine req.wb_seq;
          endif;
          req.walker := false;
          Push(req);
          ClearSet(s);
          now.whole[s] := true;
          now.hold := true;
          now.hold_set := s;
          now.hold_conn := before.s1.conn;
          now.beats := 0;
        endif;
      else
        match := before.valid[s];
        if match & before.s1.kind = Invalidate then
          match := !isundefined(before.s1.tag);
          if match then match := before.s1.tag = before.s1.conn; endif;
        endif;
        cover "invalidate writes back" match & before.s1.kind = Invalidate;
        cover "flush writes back" match & before.s1.kind = FlushStep;
        if match then
          req.kind := WriteBack;
          undefine req.conn;
          req.wb := true;
          req.wb_conn := before.s1.tag;
          CopyOffset(req.wb_seq, before.s1.seq);
          req.walker := true;
          Push(req);
          ClearSet(s);
        endif;
        now.walk_in_s1 := false;
        if before.s1.kind = Invalidate | s = 1 then
          now.walk := Draining;
          undefine now.walk_set;
        else
          now.walk_set := s + 1;
        endif;
        checked := true;
        checked_op := before.s1;
      endif;
    endif;

    -- S0 read of word 3 into S1
    if grant = GrantLookup then
      now.s1_full := true;
      if lookup_retry then now.s1.kind := Retry; else now.s1.kind := Lookup; endif;
      now.s1.set := lookup_set;
      now.s1.conn := lookup_conn;
      CopyConn(now.s1.tag, before.tag[lookup_set]);
      CopyOffset(now.s1.seq, before.seq[lookup_set]);
      if lookup_retry then
        now.retry := false;
      else
        now.dispatch := Waiting;
      endif;
    elsif grant = GrantWalk then
      now.s1_full := true;
      if now.walk = Single then
        now.s1.kind := Invalidate;
        now.s1.conn := now.walk_conn;
      else
        now.s1.kind := FlushStep;
      endif;
      now.s1.set := walk_set;
      CopyConn(now.s1.tag, before.tag[walk_set]);
      CopyOffset(now.s1.seq, before.seq[walk_set]);
      now.walk_in_s1 := true;
    endif;

    -- refill beat on the port
    if present then
      beat := before.answer;
      if !beat.sync then
        if beat.index != BEATS - 2 then undefine beat.seq; endif;
      endif;
      if beat.sync | beat.index = BEATS - 1 then
        undefine now.answer;
        now.answer_active := false;
      else
        now.answer.index := beat.index + 1;
      endif;
      cover "old beat discarded after a reset" before.discarding & !beat.sync;
      cover "later sync beat ignored" !before.discarding & beat.sync;
      if before.discarding then
        if beat.sync & (RESYNC = 1 | before.resync_accepted) then now.discarding := false; endif;
      elsif beat.sync then
        -- a later resync answer, ignored
      elsif before.hold & before.beats < BEATS then
        if before.beats % 2 = 0 then
          now.pair := beat;
        else
          now.refill_full := true;
          now.refill.word := before.beats / 2;
          now.refill.low := before.pair;
          now.refill.high := beat;
          undefine now.pair;
        endif;
        now.beats := before.beats + 1;
      elsif RESYNC >= 1 then
        error "refill beat with no refill outstanding";
      endif;
    endif;

    ManagerStart();

    if now.walk = Draining & (BUSY_TO_ACCEPT = 0 | !WalkerRequest()) then
      -- the manager has the number of a single invalidated connection once busy falls
      if !isundefined(now.walk_conn) then
        assert !FifoWriteBack(now.walk_conn) "invalidate ended before its write-back was accepted";
      endif;
      now.walk := Idle;
      undefine now.walk_conn;
    endif;

    if handed then Handed(handed_conn); endif;

    if checked then
      if checked_op.kind = Invalidate then
        assert !Cached(checked_op.conn) "invalidated connection still cached";
        assert !(now.hold & now.hold_conn = checked_op.conn) "invalidated connection still being refilled";
      else
        assert !now.valid[checked_op.set] "flushed set still valid";
        assert !(now.hold & now.hold_set = checked_op.set) "flushed set still being refilled";
      endif;
    endif;
  end;
end;

rule "core reset"
  now.resets_left > 0
==>
var lost: Offset;
begin
  cover "reset in the middle of a refill" now.hold & now.beats > 0 & now.beats < BEATS;
  cover "reset between a fetch and its answer" now.hold & now.beats = 0;
  cover "reset with a number in the cache" exists c: Conn do Cached(c) endexists;
  -- the manager's copy is all that is left, so software renegotiates every connection that lost numbers
  for c: Conn do
    lost := Effective(c);
    if lost != 0 then
      assert Cached(c) | FifoWriteBack(c) | (now.write_full & now.write.tag = c)
        "numbers lost that were not in the cache";
      ShiftConn(c, lost);
    endif;
  endfor;
  CoreReset();
  now.resets_left := now.resets_left - 1;
end;

invariant "at most one fetch and one walker write-back in the FIFO"
  (forall i: 0..FIFO-1 do forall j: 0..FIFO-1 do
    (i < j & j < now.fifo_count) ->
      !(now.fifo[i].walker & now.fifo[j].walker) & !(now.fifo[i].kind = Fetch & now.fifo[j].kind = Fetch)
  endforall endforall);

invariant "one owner of each next number"
  forall c: Conn do
    !(Cached(c) & (FifoWriteBack(c)
      | exists i: 0..QUEUE-1 do i < now.queued & now.queue[i].wb & now.queue[i].wb_conn = c endexists))
  endforall;

invariant "the owner holds the sender's next number"
  forall c: Conn do
    Latest(c) = 0
  endforall;

liveness "every lookup completes"
  now.resets_left > 0 | now.dispatch = Ready;

liveness "every invalidate and flush ends"
  now.resets_left > 0 | now.walk = Idle;

liveness "the manager drains"
  now.resets_left > 0 | (now.queued = 0 & !now.answer_active & now.fifo_count = 0);
