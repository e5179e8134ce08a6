-- Deneb-DLT bank pipeline

const
  SETS: 2;
  WAYS: 2;
  TAGS: 3;
  LINES: 2;
  -- Counters are one bit wide, because 2-bit counters do not finish in time.
  COUNT_MAX: 1;
  COLD_THRESHOLD: 0;
  HOT_THRESHOLD: 1;

type
  Set: 0..SETS-1;
  Way: 0..WAYS-1;
  Tag: 0..TAGS-1;
  Line: 0..LINES-1;
  Count: 0..COUNT_MAX;
  Mask: array [Line] of boolean;

  OpKind: enum { NoOp, WriteOp, ReadOp, ScanOp, DecayOp };

  Entry: record
    valid: boolean;
    tag: Tag;
    write_count: Count;
    read_count: Count;
    mask: Mask;
  end;

  Word: array [Way] of Entry;

  WayRecord: record
    flush: boolean;
    tag: Tag;
    mask: Mask;
    hint: boolean;
  end;

  OpRecords: array [Way] of WayRecord;

  Op: record
    kind: OpKind;
    set: Set;
    tag: Tag;
    line: Line;
  end;

  -- read stage with the macros' output
  ReadStage: record
    valid: boolean;
    op: Op;
    match: boolean;
    read_data: Word;
    expect_word: Word;
    expect_records: OpRecords;
  end;

  ReadRegister: record
    valid: boolean;
    op: Op;
    data: Word;
    hit: boolean;
    hit_way: Way;
    victim_way: Way;
    expect_word: Word;
    expect_records: OpRecords;
  end;

  WriteRegister: record
    pending: boolean;
    set: Set;
    data: Word;
  end;

var
  odd: boolean;
  memory: array [Set] of Word;
  read_stage: ReadStage;
  rd_q: ReadRegister;
  wd_q: WriteRegister;
  last_valid: boolean;
  last_set: Set;

  -- Sequential reference, updated when an op issues
  reference: array [Set] of Word;

-- Counter arithmetic

function saturate(c: Count): Count;
begin
  if c = COUNT_MAX then
    return c;
  end;
  return c + 1;
end;

function halve(c: Count): Count;
begin
  return c >> 1;
end;

-- Word helpers

function mask_empty(m: Mask): boolean;
begin
  for l: Line do
    if m[l] then
      return false;
    end;
  end;
  return true;
end;

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_records(var r: OpRecords);
begin
  for w: Way do
    undefine r[w];
    r[w].flush := false;
    r[w].hint := false;
  end;
end;

-- Victim order
function better_victim(a: Entry; b: Entry): boolean;
begin
  if !a.valid | !b.valid then
    return !a.valid & b.valid;
  end;
  if a.write_count != b.write_count then
    return a.write_count < b.write_count;
  end;
  return a.read_count < b.read_count;
end;

-- Sequential reference op

procedure reference_op(op: Op; var word: Word; var records: OpRecords);
var found: boolean; victim: Way;
begin
  clear_records(records);
  switch op.kind
  case WriteOp, ReadOp:

    -- apply a hit
    found := false;
    for w: Way do
      if word[w].valid & word[w].tag = op.tag then
        found := true;
        if op.kind = WriteOp then
          word[w].mask[op.line] := true;
          word[w].write_count := saturate(word[w].write_count);
        else
          word[w].read_count := saturate(word[w].read_count);
        end;
      end;
    end;
    if found then
      return;
    end;

    -- choose the victim
    victim := 0;
    for w: Way do
      if better_victim(word[w], word[victim]) then
        victim := w;
      end;
    end;

    -- evict and allocate
    if word[victim].valid & !mask_empty(word[victim].mask) then
      records[victim].flush := true;
      records[victim].tag := word[victim].tag;
      records[victim].mask := word[victim].mask;
    end;
    word[victim].valid := true;
    word[victim].tag := op.tag;
    for l: Line do
      word[victim].mask[l] := false;
    end;
    if op.kind = WriteOp then
      word[victim].write_count := 1;
      word[victim].read_count := 0;
      word[victim].mask[op.line] := true;
    else
      word[victim].write_count := 0;
      word[victim].read_count := 1;
    end;

  case ScanOp:
    for w: Way do
      if word[w].valid & !mask_empty(word[w].mask) & word[w].write_count <= COLD_THRESHOLD then
        records[w].flush := true;
        records[w].tag := word[w].tag;
        records[w].mask := word[w].mask;
        for l: Line do
          word[w].mask[l] := false;
        end;
      end;
      if word[w].valid & word[w].read_count >= HOT_THRESHOLD then
        records[w].hint := true;
        records[w].tag := word[w].tag;
      end;
    end;

  case DecayOp:
    for w: Way do
      if word[w].valid then
        word[w].write_count := halve(word[w].write_count);
        word[w].read_count := halve(word[w].read_count);
      end;
    end;

  else
    error "reference receives an op kind it does not execute";
  end;
end;

-- First half of the merge loop

procedure read_half(op: Op; word: Word; var r: ReadRegister);
begin
  switch op.kind
  case WriteOp, ReadOp:
    r.hit := false;
    r.victim_way := 0;
    for w: Way do
      if word[w].valid & word[w].tag = op.tag then
        r.hit := true;
        r.hit_way := w;
      end;
    end;
    for w: Way do
      if better_victim(word[w], word[r.victim_way]) then
        r.victim_way := w;
      end;
    end;
  case ScanOp, DecayOp:
  else
    error "read stage receives an op kind it does not execute";
  end;
end;

-- Second half of the merge loop

procedure write_half(r: ReadRegister; var word: Word; var records: OpRecords);
var w: Way;
begin
  word := r.data;
  clear_records(records);
  switch r.op.kind
  case WriteOp, ReadOp:
    if r.hit then
      w := r.hit_way;
      if r.op.kind = WriteOp then
        word[w].mask[r.op.line] := true;
        word[w].write_count := saturate(word[w].write_count);
      else
        word[w].read_count := saturate(word[w].read_count);
      end;
    else
      w := r.victim_way;
      if word[w].valid & !mask_empty(word[w].mask) then
        records[w].flush := true;
        records[w].tag := word[w].tag;
        records[w].mask := word[w].mask;
      end;
      word[w].valid := true;
      word[w].tag := r.op.tag;
      for l: Line do
        word[w].mask[l] := false;
      end;
      word[w].write_count := (r.op.kind = WriteOp) ? 1 : 0;
      word[w].read_count := (r.op.kind = ReadOp) ? 1 : 0;
      if r.op.kind = WriteOp then
        word[w].mask[r.op.line] := true;
      end;
    end;

  case ScanOp:
    for v: Way do
      if word[v].valid & !mask_empty(word[v].mask) & word[v].write_count <= COLD_THRESHOLD then
        records[v].flush := true;
        records[v].tag := word[v].tag;
        records[v].mask := word[v].mask;
        for l: Line do
          word[v].mask[l] := false;
        end;
      end;
      if word[v].valid & word[v].read_count >= HOT_THRESHOLD then
        records[v].hint := true;
        records[v].tag := word[v].tag;
      end;
    end;

  case DecayOp:
    for v: Way do
      if word[v].valid then
        word[v].write_count := halve(word[v].write_count);
        word[v].read_count := halve(word[v].read_count);
      end;
    end;

  else
    error "write stage receives an op kind it does not execute";
  end;
end;

-- Ops the arbiter may issue. Set 1 sees one tag only, to keep the state space
-- small, and scan and decay ops may pick either set.

function op_allowed(kind: OpKind; s: Set; t: Tag; l: Line): boolean;
begin
  switch kind
  case NoOp, ScanOp, DecayOp:
    return t = 0 & l = 0 & (kind != NoOp | s = 0);
  case ReadOp:
    return l = 0 & (s = 0 | t = 0);
  case WriteOp:
    return s = 0 | t = 0;
  end;
end;

startstate
begin
  odd := false;
  for s: Set do
    for w: Way do
      clear_entry(memory[s][w]);
      for l: Line do
        memory[s][w].mask[l] := false;
      end;
    end;
  end;
  reference := memory;
  undefine read_stage;
  read_stage.valid := false;
  undefine rd_q;
  rd_q.valid := false;
  undefine wd_q;
  wd_q.pending := false;
  last_valid := false;
  undefine last_set;
end;

-- Ops issue only at even edges. The arbiter may leave any slot empty, which
-- stands for every stall at issue (record FIFO room, sweep, reset walk).
ruleset kind: OpKind; s: Set; t: Tag; l: Line do
  rule "clock edge"
    op_allowed(kind, s, t, l) & (!odd | kind = NoOp)
  ==>
  var op: Op; word: Word; records: OpRecords; forwarded: Word;
  begin
    if odd then

      -- write wd_q into the macros that changed
      if wd_q.pending then
        memory[wd_q.set] := wd_q.data;
        wd_q.pending := false;
      end;

      -- forward and register the read word
      if read_stage.valid then
        if read_stage.match then
          forwarded := wd_q.data;
        else
          forwarded := read_stage.read_data;
        end;
        undefine rd_q;
        rd_q.valid := true;
        rd_q.op := read_stage.op;
        rd_q.data := forwarded;
        read_half(read_stage.op, forwarded, rd_q);
        rd_q.expect_word := read_stage.expect_word;
        rd_q.expect_records := read_stage.expect_records;
        undefine read_stage;
        read_stage.valid := false;
      end;

    else

      -- merge rd_q into wd_q and check it
      if rd_q.valid then
        write_half(rd_q, word, records);
        assert word = rd_q.expect_word "pipeline word differs from the sequential reference";
        assert records = rd_q.expect_records "pipeline records differ from the sequential reference";
        wd_q.pending := true;
        wd_q.set := rd_q.op.set;
        wd_q.data := word;
        undefine rd_q;
        rd_q.valid := false;
      end;

      -- issue and read
      if kind != NoOp then
        undefine op;
        op.kind := kind;
        op.set := s;
        if kind = WriteOp | kind = ReadOp then
          op.tag := t;
        end;
        if kind = WriteOp then
          op.line := l;
        end;
        read_stage.valid := true;
        read_stage.op := op;
        read_stage.match := last_valid & last_set = s;
        read_stage.read_data := memory[s];
        reference_op(op, reference[s], records);
        read_stage.expect_word := reference[s];
        read_stage.expect_records := records;
        last_valid := true;
        last_set := s;
      end;
    end;
    odd := !odd;
  end;
end;

invariant "the macros equal the reference when no op is in flight"
  (!read_stage.valid & !rd_q.valid & !wd_q.pending) -> memory = reference;

invariant "a page is held by at most one way"
  forall s: Set do forall v: Way do forall w: Way do
    v < w & reference[s][v].valid & reference[s][w].valid
    -> reference[s][v].tag != reference[s][w].tag
  end end end;
