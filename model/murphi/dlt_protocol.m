-- Deneb-DLT write-back protocol

const
  BANKS: 2;
  WAYS: 2;
  PAGES: 3;
  LINES: 1;
  PIPE_DEPTH: 2;
  -- The record FIFO holds one record per way, as in the design, so a scan op
  -- issues only into an empty FIFO with nothing reserved.
  RECORD_DEPTH: 2;
  HINT_DEPTH: 1;
  FLUSH_QUEUE_DEPTH: 1;
  HINT_QUEUE_DEPTH: 1;

  -- record reservations
  SCAN_RESERVE: WAYS;
  EVENT_RESERVE: 1;

  FLIGHT_MAX: RECORD_DEPTH + 1 + FLUSH_QUEUE_DEPTH;

type
  Bank: 0..BANKS-1;
  Way: 0..WAYS-1;
  Page: 0..PAGES-1;
  Line: 0..LINES-1;
  WaySet: 0..(1 << WAYS) - 1;
  Mask: array [Line] of boolean;
  Ahead: 0..FLIGHT_MAX;
  Generations: 0..FLIGHT_MAX;

  Kind: enum { WriteEvent, ScanOp, FlushRecord, HintRecord };

  -- Fields that a kind does not use stay undefined. The ghost field ahead
  -- counts the older records of the same bank still in flight.
  Message: record
    kind: Kind;
    bank: Bank;
    page: Page;
    line: Line;
    mask: Mask;
    ahead: Ahead;
  end;

  Entry: record
    valid: boolean;
    tag: Page;
    mask: Mask;
  end;

  PipeIndex: 0..PIPE_DEPTH-1;
  RecordIndex: 0..RECORD_DEPTH-1;
  HintIndex: 0..HINT_DEPTH-1;
  FlushQueueIndex: 0..FLUSH_QUEUE_DEPTH-1;
  HintQueueIndex: 0..HINT_QUEUE_DEPTH-1;

  BankState: record
    pipe: array [PipeIndex] of Message;
    pipe_count: 0..PIPE_DEPTH;
    reserved: 0..RECORD_DEPTH;
    table: array [Way] of Entry;
    records: array [RecordIndex] of Message;
    record_count: 0..RECORD_DEPTH;
    hints: array [HintIndex] of Message;
    hint_count: 0..HINT_DEPTH;
  end;

var
  bank: array [Bank] of BankState;

  flush_wire: Message;
  flush_wire_full: boolean;
  flush_credits: 0..FLUSH_QUEUE_DEPTH;
  flush_queue: array [FlushQueueIndex] of Message;
  flush_count: 0..FLUSH_QUEUE_DEPTH;

  hint_credits: 0..HINT_QUEUE_DEPTH;
  hint_queue: array [HintQueueIndex] of Message;
  hint_count: 0..HINT_QUEUE_DEPTH;

  -- No op issues while draining, so a record that cannot reach its port
  -- leaves a state with no rule enabled, which the deadlock check reports.
  draining: boolean;

  -- Ghost counts of written line bits that no flush command has taken yet,
  -- held in the table and in flight.
  owed_table: array [Bank] of array [Page] of array [Line] of boolean;
  owed_flight: array [Bank] of array [Page] of array [Line] of Generations;

-- Mask helpers

function mask_empty(m: Mask): boolean;
begin
  for l: Line do
    if m[l] then
      return false;
    end;
  end;
  return true;
end;

function in_set(s: WaySet; w: Way): boolean;
begin
  return ((s >> w) & 1) = 1;
end;

-- Records in flight of one bank

function flight_count(b: Bank): Ahead;
var n: Ahead;
begin
  n := bank[b].record_count;
  if flush_wire_full & flush_wire.bank = b then
    n := n + 1;
  end;
  for i: FlushQueueIndex do
    if i < flush_count & flush_queue[i].bank = b then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Records in flight that hold one line bit

function records_holding(b: Bank; p: Page; l: Line): Generations;
var n: Generations;
begin
  n := 0;
  for i: RecordIndex do
    if i < bank[b].record_count then
      if bank[b].records[i].page = p & bank[b].records[i].mask[l] then
        n := n + 1;
      end;
    end;
  end;
  if flush_wire_full then
    if flush_wire.bank = b & flush_wire.page = p & flush_wire.mask[l] then
      n := n + 1;
    end;
  end;
  for i: FlushQueueIndex do
    if i < flush_count then
      if flush_queue[i].bank = b & flush_queue[i].page = p & flush_queue[i].mask[l] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Victim choice

function lowest_invalid(b: Bank): 0..WAYS;
begin
  for w: Way do
    if !bank[b].table[w].valid then
      return w;
    end;
  end;
  return WAYS;
end;

function hit_way(b: Bank; p: Page): 0..WAYS;
begin
  for w: Way do
    if bank[b].table[w].valid & bank[b].table[w].tag = p then
      return w;
    end;
  end;
  return WAYS;
end;

-- A victim is the lowest invalid way, else any valid way, because the
-- counters that decide between valid ways are not modelled.
function victim_allowed(b: Bank; v: Way): boolean;
var free: 0..WAYS;
begin
  free := lowest_invalid(b);
  if free = WAYS then
    return true;
  end;
  return v = free;
end;

-- Record pushes

procedure push_flush(b: Bank; p: Page; m: Mask);
var r: Message;
begin
  if bank[b].record_count = RECORD_DEPTH then
    error "flush record arrives at a full record FIFO";
  end;
  undefine r;
  r.kind := FlushRecord;
  r.bank := b;
  r.page := p;
  r.mask := m;
  r.ahead := flight_count(b);
  bank[b].records[bank[b].record_count] := r;
  bank[b].record_count := bank[b].record_count + 1;
end;

-- Hint pages are not checked, so a hint record carries none.
procedure push_hint(b: Bank);
var r: Message;
begin
  if bank[b].hint_count < HINT_DEPTH then
    undefine r;
    r.kind := HintRecord;
    r.bank := b;
    bank[b].hints[bank[b].hint_count] := r;
    bank[b].hint_count := bank[b].hint_count + 1;
  end;
end;

-- Ghost snapshot of one page

procedure ghost_snapshot(b: Bank; p: Page);
begin
  for l: Line do
    if owed_table[b][p][l] then
      owed_flight[b][p][l] := owed_flight[b][p][l] + 1;
      owed_table[b][p][l] := false;
    end;
  end;
end;

-- Op execution in the bank

procedure execute_event(b: Bank; e: Message; v: Way);
var w: 0..WAYS;
begin
  w := hit_way(b, e.page);

  -- apply a hit
  if w < WAYS then
    bank[b].table[w].mask[e.line] := true;
    owed_table[b][e.page][e.line] := true;
    return;
  end;

  -- evict a dirty victim
  if bank[b].table[v].valid & !mask_empty(bank[b].table[v].mask) then
    push_flush(b, bank[b].table[v].tag, bank[b].table[v].mask);
    ghost_snapshot(b, bank[b].table[v].tag);
  end;

  -- allocate the new page
  bank[b].table[v].valid := true;
  bank[b].table[v].tag := e.page;
  for l: Line do
    bank[b].table[v].mask[l] := false;
  end;
  bank[b].table[v].mask[e.line] := true;
  owed_table[b][e.page][e.line] := true;
end;

procedure execute_scan(b: Bank; cold: WaySet; hot: WaySet);
begin
  for w: Way do
    if bank[b].table[w].valid then

      -- snapshot and clear a write-cold dirty way
      if in_set(cold, w) & !mask_empty(bank[b].table[w].mask) then
        push_flush(b, bank[b].table[w].tag, bank[b].table[w].mask);
        ghost_snapshot(b, bank[b].table[w].tag);
        for l: Line do
          bank[b].table[w].mask[l] := false;
        end;
      end;

      -- hint a read-hot way
      if in_set(hot, w) then
        push_hint(b);
      end;
    end;
  end;
end;

-- Choices that the head op can use, so that no two rules fire the same step

function choice_fits(b: Bank; v: Way; cold: WaySet; hot: WaySet): boolean;
var head: Message;
begin
  head := bank[b].pipe[0];
  switch head.kind
  case WriteEvent:
    if cold != 0 | hot != 0 then
      return false;
    end;
    if hit_way(b, head.page) < WAYS then
      return v = 0;
    end;
    return victim_allowed(b, v);
  case ScanOp:
    return v = 0;
  else
    return true;
  end;
end;

startstate
begin
  for b: Bank do
    undefine bank[b].pipe;
    bank[b].pipe_count := 0;
    bank[b].reserved := 0;
    for w: Way do
      undefine bank[b].table[w];
      bank[b].table[w].valid := false;
    end;
    undefine bank[b].records;
    bank[b].record_count := 0;
    undefine bank[b].hints;
    bank[b].hint_count := 0;
    for p: Page do
      for l: Line do
        owed_table[b][p][l] := false;
        owed_flight[b][p][l] := 0;
      end;
    end;
  end;

  undefine flush_wire;
  flush_wire_full := false;
  flush_credits := FLUSH_QUEUE_DEPTH;
  undefine flush_queue;
  flush_count := 0;

  hint_credits := HINT_QUEUE_DEPTH;
  undefine hint_queue;
  hint_count := 0;

  draining := false;
end;

-- Event and scan op issue

-- An op is made when its bank issues it, which covers every arrival order at
-- one bank. Bank 1 writes one page only, to keep the state space small.
ruleset b: Bank; p: Page; l: Line do
  rule "issue write event op"
    !draining
    & (b = 0 | p = 0)
    & bank[b].pipe_count < PIPE_DEPTH
    & bank[b].record_count + bank[b].reserved + EVENT_RESERVE <= RECORD_DEPTH
  ==>
    undefine bank[b].pipe[bank[b].pipe_count];
    bank[b].pipe[bank[b].pipe_count].kind := WriteEvent;
    bank[b].pipe[bank[b].pipe_count].page := p;
    bank[b].pipe[bank[b].pipe_count].line := l;
    bank[b].pipe_count := bank[b].pipe_count + 1;
    bank[b].reserved := bank[b].reserved + EVENT_RESERVE;
  end;
end;

ruleset b: Bank do
  rule "issue scan op"
    !draining
    & bank[b].pipe_count < PIPE_DEPTH
    & bank[b].record_count + bank[b].reserved + SCAN_RESERVE <= RECORD_DEPTH
  ==>
    undefine bank[b].pipe[bank[b].pipe_count];
    bank[b].pipe[bank[b].pipe_count].kind := ScanOp;
    bank[b].pipe_count := bank[b].pipe_count + 1;
    bank[b].reserved := bank[b].reserved + SCAN_RESERVE;
  end;
end;

-- Op write-back, in issue order

ruleset b: Bank; v: Way; cold: WaySet; hot: WaySet do
  rule "write back op"
    bank[b].pipe_count > 0 & choice_fits(b, v, cold, hot)
  ==>
  var head: Message;
  begin
    head := bank[b].pipe[0];
    for i: PipeIndex do
      if i < PIPE_DEPTH - 1 then
        bank[b].pipe[i] := bank[b].pipe[i + 1];
      end;
    end;
    undefine bank[b].pipe[PIPE_DEPTH - 1];
    bank[b].pipe_count := bank[b].pipe_count - 1;

    switch head.kind
    case WriteEvent:
      execute_event(b, head, v);
      bank[b].reserved := bank[b].reserved - EVENT_RESERVE;
    case ScanOp:
      execute_scan(b, cold, hot);
      bank[b].reserved := bank[b].reserved - SCAN_RESERVE;
    else
      error "bank pipeline holds a message that is not an op";
    end;
  end;
end;

-- East strip transfers

ruleset b: Bank do
  rule "transfer flush record"
    bank[b].record_count > 0 & !flush_wire_full & flush_credits > 0
  ==>
    flush_wire := bank[b].records[0];
    flush_wire_full := true;
    flush_credits := flush_credits - 1;
    for i: RecordIndex do
      if i < RECORD_DEPTH - 1 then
        bank[b].records[i] := bank[b].records[i + 1];
      end;
    end;
    undefine bank[b].records[RECORD_DEPTH - 1];
    bank[b].record_count := bank[b].record_count - 1;
  end;

  rule "transfer hint record"
    bank[b].hint_count > 0 & hint_credits > 0
  ==>
  var head: Message;
  begin
    head := bank[b].hints[0];
    for i: HintIndex do
      if i < HINT_DEPTH - 1 then
        bank[b].hints[i] := bank[b].hints[i + 1];
      end;
    end;
    undefine bank[b].hints[HINT_DEPTH - 1];
    bank[b].hint_count := bank[b].hint_count - 1;
    hint_credits := hint_credits - 1;

    switch head.kind
    case HintRecord:
      if hint_count = HINT_QUEUE_DEPTH then
        error "hint record arrives without a free queue entry";
      end;
      hint_queue[hint_count] := head;
      hint_count := hint_count + 1;
    else
      error "hint FIFO holds a message that is not a hint record";
    end;
  end;
end;

rule "flush record arrives"
  flush_wire_full
==>
  switch flush_wire.kind
  case FlushRecord:
    if flush_count = FLUSH_QUEUE_DEPTH then
      error "flush record arrives without a free queue entry";
    end;
    flush_queue[flush_count] := flush_wire;
    flush_count := flush_count + 1;
  else
    error "flush wire carries a message that is not a flush record";
  end;
  undefine flush_wire;
  flush_wire_full := false;
end;

-- Output ports

rule "flush port takes command"
  flush_count > 0
==>
var head: Message;
begin
  head := flush_queue[0];
  switch head.kind
  case FlushRecord:

    -- check order and data
    assert head.ahead = 0 "flush command leaves ahead of an older one of its bank";
    assert !mask_empty(head.mask) "flush command with an empty mask";
    for l: Line do
      if head.mask[l] then
        assert owed_flight[head.bank][head.page][l] > 0 "flushed line was never written";
        owed_flight[head.bank][head.page][l] := owed_flight[head.bank][head.page][l] - 1;
      end;
    end;

    -- age the bank's other records
    for i: RecordIndex do
      if i < bank[head.bank].record_count then
        bank[head.bank].records[i].ahead := bank[head.bank].records[i].ahead - 1;
      end;
    end;
    if flush_wire_full & flush_wire.bank = head.bank then
      flush_wire.ahead := flush_wire.ahead - 1;
    end;
    for i: FlushQueueIndex do
      if i > 0 & i < flush_count & flush_queue[i].bank = head.bank then
        flush_queue[i].ahead := flush_queue[i].ahead - 1;
      end;
    end;
  else
    error "flush port offers a message that is not a flush record";
  end;

  -- pop and return the credit
  for i: FlushQueueIndex do
    if i < FLUSH_QUEUE_DEPTH - 1 then
      flush_queue[i] := flush_queue[i + 1];
    end;
  end;
  undefine flush_queue[FLUSH_QUEUE_DEPTH - 1];
  flush_count := flush_count - 1;
  if flush_credits = FLUSH_QUEUE_DEPTH then
    error "flush credit returned to a full counter";
  end;
  flush_credits := flush_credits + 1;
end;

rule "hint port takes hint"
  hint_count > 0
==>
  switch hint_queue[0].kind
  case HintRecord:
  else
    error "hint port offers a message that is not a hint record";
  end;
  for i: HintQueueIndex do
    if i < HINT_QUEUE_DEPTH - 1 then
      hint_queue[i] := hint_queue[i + 1];
    end;
  end;
  undefine hint_queue[HINT_QUEUE_DEPTH - 1];
  hint_count := hint_count - 1;
  if hint_credits = HINT_QUEUE_DEPTH then
    error "hint credit returned to a full counter";
  end;
  hint_credits := hint_credits + 1;
end;

-- Ownership of every dirty line bit

invariant "a written line bit is in the table exactly when it is owed there"
  forall b: Bank do forall p: Page do forall l: Line do
    owed_table[b][p][l] =
      exists w: Way do
        bank[b].table[w].valid & bank[b].table[w].tag = p & bank[b].table[w].mask[l]
      end
  end end end;

invariant "every written line bit in flight is held by one record for each snapshot"
  forall b: Bank do forall p: Page do forall l: Line do
    owed_flight[b][p][l] = records_holding(b, p, l)
  end end end;

invariant "a page is held by at most one way"
  forall b: Bank do forall v: Way do forall w: Way do
    v < w & bank[b].table[v].valid & bank[b].table[w].valid
    -> bank[b].table[v].tag != bank[b].table[w].tag
  end end end;

-- Credits and reservations

invariant "flush credits match the free queue entries"
  flush_credits + flush_count + (flush_wire_full ? 1 : 0) = FLUSH_QUEUE_DEPTH;

invariant "hint credits match the free queue entries"
  hint_credits + hint_count = HINT_QUEUE_DEPTH;

invariant "reservations cover every record in flight"
  forall b: Bank do
    bank[b].record_count + bank[b].reserved <= RECORD_DEPTH
  end;

-- Drain

function idle(): boolean;
begin
  return
    forall b: Bank do
      bank[b].pipe_count = 0 & bank[b].record_count = 0 & bank[b].hint_count = 0
    end
    & !flush_wire_full & flush_count = 0 & hint_count = 0;
end;

rule "start drain"
  !draining & !idle()
==>
  draining := true;
end;

rule "drained"
  draining & idle()
==>
  draining := false;
end;
