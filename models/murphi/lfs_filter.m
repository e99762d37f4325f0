-- SIZES
const
  SEQUENCES: 16;
  WINDOW: 4;                -- sender store, receive window ahead of cum
  DUPLICATES: 8;            -- duplicate region behind cum+1, half the space
  DEPTH: 3;                 -- elastic buffer words
  SKEWS: 2;                 -- rail B behind rail A by 1 or 2 cycles
  GAPS: 1;                  -- gap list entries, two gaps fit in the window
  BANKS: 2;                 -- bank is seq[0]
  BITS: 2;                  -- bit is seq[1]
  ROWS: 4;                  -- row is seq[3:2]

-- TYPES
type
  seq_t: 0..SEQUENCES-1;
  rail_t: 0..1;             -- 0 is rail A, 1 is rail B
  depth_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  gap_index_t: 0..GAPS-1;
  gap_count_t: 0..GAPS;
  size_t: 1..WINDOW;
  bank_t: 0..BANKS-1;
  bit_t: 0..BITS-1;
  row_t: 0..ROWS-1;
  stage_t: 0..SKEWS-1;
  skew_t: 1..SKEWS;
  age_t: 0..2;              -- cycles since the read, 0 for none
  action_t: enum { IDLE, SEND, REPLAY };

  word_t: array [bit_t] of boolean;

  read_t: record
    age: age_t;
    data: word_t;
    known: word_t;                          -- false where a write met the read
  end;

  entry_t: record
    seq: seq_t;
    read: read_t;
  end;

  buffer_t: record
    count: depth_t;
    entry: array [slot_t] of entry_t;       -- entry[0] is the head
  end;

  gap_t: record
    first: seq_t;
    size: size_t;
  end;

  -- one write port a bank, one write a cycle
  write_t: record
    valid: boolean;
    row: row_t;
    mask: word_t;
    data: word_t;
  end;

  writes_t: array [bank_t] of write_t;

  scan_t: record
    valid: boolean;
    seq: seq_t;
    read: read_t;
  end;

-- STATE
var
  -- sender
  head: seq_t;
  tail: seq_t;
  replaying: boolean;
  replay_seq: seq_t;

  -- rails and buffers
  skew: skew_t;
  delay: array [stage_t] of record valid: boolean; seq: seq_t; end;
  buffer: array [rail_t] of buffer_t;

  -- filter
  cum: seq_t;
  hi: seq_t;
  gap_count: gap_count_t;
  gap: array [gap_index_t] of gap_t;
  scan: scan_t;                             -- lookup of cum+1 in its second cycle
  recent: array [0..1] of writes_t;         -- writes of the previous two cycles
  bitmap: array [bank_t] of array [row_t] of word_t;
  clear_row: row_t;
  cleared: array [bank_t] of boolean;

  -- ghost
  got: array [seq_t] of boolean;            -- delivered, for the words the sender holds
  behind_lost: boolean;                     -- a word was lost on rail B, the rail behind

-- ARITHMETIC
function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQUENCES - b) % SEQUENCES;
end;

function next(a: seq_t): seq_t;
begin
  return (a + 1) % SEQUENCES;
end;

function bank_of(s: seq_t): bank_t;
begin
  return s % BANKS;
end;

function bit_of(s: seq_t): bit_t;
begin
  return (s / BANKS) % BITS;
end;

function row_of(s: seq_t): row_t;
begin
  return (s / (BANKS * BITS)) % ROWS;
end;

-- s in (cum, hi]
function below_hi(s: seq_t): boolean;
begin
  return distance(s, cum) >= 1 & distance(s, cum) <= distance(hi, cum);
end;

-- s in (cum, cum + WINDOW]
function in_window(s: seq_t): boolean;
begin
  return distance(s, next(cum)) < WINDOW;
end;

function duplicate(s: seq_t): boolean;
begin
  return distance(s, next(cum)) >= SEQUENCES - DUPLICATES;
end;

-- words the sender has retired were delivered
function delivered(s: seq_t): boolean;
begin
  if distance(s, tail) >= distance(head, tail) then
    return true;
  end;
  return got[s];
end;

-- copies of s still on their way to the output
function copies(s: seq_t): 0..3;
var
  n: 0..3;
begin
  n := 0;
  for r: rail_t do
    for k: slot_t do
      if k < buffer[r].count then
        if buffer[r].entry[k].seq = s & n < 3 then
          n := n + 1;
        end;
      end;
    end;
  end;
  for k: stage_t do
    if delay[k].valid then
      if delay[k].seq = s & n < 3 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function gap_first(s: seq_t): boolean;
begin
  return exists k: gap_index_t do k < gap_count & gap[k].first = s end;
end;

-- BITMAP
procedure read_word(s: seq_t; var writes: writes_t; var read: read_t);
begin
  read.age := 1;
  read.data := bitmap[bank_of(s)][row_of(s)];
  for i: bit_t do
    read.known[i] := true;
  end;

  -- a write to the same word in this cycle leaves the read undefined
  alias w: writes[bank_of(s)] do
    if w.valid then
      if w.row = row_of(s) then
        for i: bit_t do
          if w.mask[i] then
            read.known[i] := false;
          end;
        end;
      end;
    end;
  end;
end;

-- seen bit of s from a read of one or two cycles back and the writes since
function seen_bit(s: seq_t; read: read_t): boolean;
var
  data: word_t;
  known: word_t;
begin
  data := read.data;
  known := read.known;
  for k := 1 to 0 by -1 do
    if k < read.age then
      alias w: recent[k][bank_of(s)] do
        if w.valid then
          if w.row = row_of(s) then
            for i: bit_t do
              if w.mask[i] then
                data[i] := w.data[i];
                known[i] := true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  assert known[bit_of(s)] "lookup depends on the macro's read-during-write data";
  return data[bit_of(s)];
end;

procedure set_bit(s: seq_t; var writes: writes_t);
begin
  alias w: writes[bank_of(s)] do
    w.valid := true;
    w.row := row_of(s);
    for i: bit_t do
      w.mask[i] := i = bit_of(s);
      w.data[i] := true;
    end;
  end;
end;

-- a row is cleared once cum has left it, in each bank whose write port no set uses
procedure clear_rows(var writes: writes_t);
begin
  if clear_row = row_of(next(cum)) then
    return;
  end;
  for b: bank_t do
    if !cleared[b] & !writes[b].valid then
      writes[b].valid := true;
      writes[b].row := clear_row;
      for i: bit_t do
        writes[b].mask[i] := true;
        writes[b].data[i] := false;
      end;
      cleared[b] := true;
    end;
  end;
  if forall b: bank_t do cleared[b] end then
    clear_row := (clear_row + 1) % ROWS;
    for b: bank_t do
      cleared[b] := false;
    end;
  end;
end;

procedure commit(var writes: writes_t);
begin
  for b: bank_t do
    alias w: writes[b] do
      if w.valid then
        for i: bit_t do
          if w.mask[i] then
            bitmap[b][w.row][i] := w.data[i];
          end;
        end;
      end;
    end;
  end;
  recent[1] := recent[0];
  recent[0] := writes;
end;

-- BUFFERS
procedure pop(r: rail_t);
begin
  alias b: buffer[r] do
    for k := 1 to DEPTH - 1 do
      if k < b.count then
        b.entry[k - 1] := b.entry[k];
      end;
    end;
    b.count := b.count - 1;
    undefine b.entry[b.count];
  end;
end;

-- A word that finds its buffer full is dropped, even when the head leaves in the same cycle.
-- While rail B loses nothing, the drop must never lose the only copy of an undelivered word. After
-- a loss on B the word comes back by a replay, and replays can fill either buffer.
procedure push(r: rail_t; s: seq_t; full: boolean);
begin
  alias b: buffer[r] do
    if full then
      assert behind_lost | delivered(s) | copies(s) > 0 "full buffer dropped the only copy";
    else
      b.entry[b.count].seq := s;
      b.entry[b.count].read.age := 0;
      b.count := b.count + 1;
    end;
  end;
end;

-- GAP LIST
procedure shrink(s: seq_t);
var
  k: gap_count_t;
  found: boolean;
begin
  found := false;
  k := 0;
  while k < gap_count & !found do
    if gap[k].first = s then
      found := true;
    else
      k := k + 1;
    end;
  end;
  if !found then
    return;
  end;

  if gap[k].size > 1 then
    gap[k].first := next(s);
    gap[k].size := gap[k].size - 1;
    return;
  end;
  while k + 1 < gap_count do
    gap[k] := gap[k + 1];
    k := k + 1;
  end;
  gap_count := gap_count - 1;
  undefine gap[gap_count];
end;

procedure open_gap(first: seq_t; size: size_t);
begin
  if gap_count < GAPS then
    gap[gap_count].first := first;
    gap[gap_count].size := size;
    gap_count := gap_count + 1;
  else
    -- a full list joins the new gap to the newest entry, over the delivered words between
    alias g: gap[GAPS - 1] do
      g.size := distance(first, g.first) + size;
    end;
  end;
end;

-- DECISION
-- Both heads are decided together against cum and hi as left by the last decision.
procedure decide(var writes: writes_t; var full: array [rail_t] of boolean);
var
  present: array [rail_t] of boolean;
  seq: array [rail_t] of seq_t;
  fill: array [rail_t] of boolean;          -- in (cum, hi] and not seen, or lookup pending
  fresh: array [rail_t] of boolean;         -- above hi
  waiting: array [rail_t] of boolean;       -- lookup without its word
  discard: array [rail_t] of boolean;
  wants_shrink: array [rail_t] of boolean;
  deliver: rail_t;
  delivering: boolean;
  shrinker: rail_t;
  shrinking: boolean;
  scan_shrink: boolean;
  s: seq_t;
begin
  for r: rail_t do
    full[r] := buffer[r].count = DEPTH;
    present[r] := buffer[r].count > 0;
    fill[r] := false;
    fresh[r] := false;
    waiting[r] := false;
    discard[r] := false;
    wants_shrink[r] := false;
    if present[r] then
      seq[r] := buffer[r].entry[0].seq;
    end;
  end;

  -- classes
  for r: rail_t do
    if present[r] then
      s := seq[r];
      if !in_window(s) then
        assert duplicate(s) "out-of-window frame on legal traffic";
        discard[r] := true;
      elsif below_hi(s) then
        if buffer[r].entry[0].read.age = 0 then
          waiting[r] := true;
          fill[r] := true;
        elsif seen_bit(s, buffer[r].entry[0].read) then
          discard[r] := true;
          wants_shrink[r] := gap_first(s);
        else
          fill[r] := true;
        end;
      else
        fresh[r] := true;
      end;
    end;
  end;

  -- one frame when both heads carry it, rail A's copy taken
  if present[0] & present[1] then
    if seq[0] = seq[1] & !discard[0] then
      discard[1] := true;
      fill[1] := false;
      fresh[1] := false;
      waiting[1] := false;
      wants_shrink[1] := false;
    end;
  end;

  -- a fill before a new word, the oldest gap's first sequence first, then rail A
  delivering := false;
  for r: rail_t do
    if fill[r] & !waiting[r] then
      if !delivering then
        deliver := r;
        delivering := true;
      elsif gap_count > 0 then
        if gap[0].first = seq[r] & gap[0].first != seq[deliver] then
          deliver := r;
        end;
      end;
    end;
  end;

  -- new words, the lower one first, and none while a lookup still waits for its word
  if !delivering & !waiting[0] & !waiting[1] then
    for r: rail_t do
      if fresh[r] then
        if !delivering then
          deliver := r;
          delivering := true;
        elsif distance(seq[r], cum) < distance(seq[deliver], cum) then
          deliver := r;
        end;
      end;
    end;
  end;

  -- one shrink a cycle: the delivered head, then the oldest gap's, then rail A
  shrinking := false;
  if delivering then
    if gap_first(seq[deliver]) then
      shrinker := deliver;
      shrinking := true;
    end;
  end;
  for r: rail_t do
    if wants_shrink[r] then
      if !shrinking then
        shrinker := r;
        shrinking := true;
      elsif gap[0].first = seq[r] & !(delivering & shrinker = deliver) then
        shrinker := r;       -- wants_shrink implies an open gap
      end;
    end;
  end;
  for r: rail_t do
    if wants_shrink[r] & !(shrinking & shrinker = r) then
      discard[r] := false;                  -- waits a cycle
    end;
  end;

  -- gap scan result, when no head shrinks
  scan_shrink := false;
  if scan.valid then
    if gap_count > 0 then
      if scan.seq = gap[0].first & !shrinking then
        if forall i: bit_t do scan.read.known[i] end then
          scan_shrink := seen_bit(scan.seq, scan.read);
        end;
      end;
    end;
  end;

  -- outcome
  if delivering then
    s := seq[deliver];
    assert !delivered(s) "word delivered twice";
    got[s] := true;
    set_bit(s, writes);
    if fresh[deliver] then
      if distance(s, hi) > 1 then
        open_gap(next(hi), distance(s, hi) - 1);
      end;
      hi := s;
    end;
  end;
  if shrinking then
    shrink(seq[shrinker]);
  elsif scan_shrink then
    shrink(scan.seq);
  end;
  if gap_count = 0 then
    cum := hi;
  else
    cum := (gap[0].first + SEQUENCES - 1) % SEQUENCES;
  end;

  for r: rail_t do
    if discard[r] | (delivering & deliver = r) then
      pop(r);
    end;
  end;
end;

-- READS
-- One read a bank: a head in (cum, hi] without its word first, then the word behind a head,
-- rail A first, and the gap scan on a bank that no head reads.
procedure issue_reads(var writes: writes_t);
var
  busy: array [bank_t] of boolean;
  s: seq_t;
begin
  for b: bank_t do
    busy[b] := false;
  end;

  for k := 0 to 1 do
    for r: rail_t do
      if k < buffer[r].count then
        alias x: buffer[r].entry[k] do
          s := x.seq;
          if x.read.age = 0 & below_hi(s) & !busy[bank_of(s)] then
            busy[bank_of(s)] := true;
            read_word(s, writes, x.read);
          end;
        end;
      end;
    end;
  end;

  undefine scan;
  scan.valid := false;
  if gap_count > 0 then
    s := next(cum);
    if !busy[bank_of(s)] then
      scan.valid := true;
      scan.seq := s;
      read_word(s, writes, scan.read);
    end;
  end;
end;

-- A read serves the test of the next two cycles, after that the forwarding no longer covers it.
procedure age_reads();
begin
  for r: rail_t do
    for k: slot_t do
      if k < buffer[r].count then
        alias x: buffer[r].entry[k].read do
          if x.age = 2 then
            undefine x;
            x.age := 0;
          elsif x.age = 1 then
            x.age := 2;
          end;
        end;
      end;
    end;
  end;
end;

-- SENDER
function sends(action: action_t): boolean;
begin
  return action = REPLAY | (action = SEND & (replaying | distance(head, tail) < WINDOW));
end;

procedure send(action: action_t; var sent: boolean; var s: seq_t);
begin
  sent := false;
  if action = REPLAY & tail != head then
    replaying := true;
    replay_seq := tail;
  end;
  if action = IDLE then
    return;
  end;

  if replaying then
    s := replay_seq;
    sent := true;
    replay_seq := next(replay_seq);
    if replay_seq = head then
      replaying := false;
      undefine replay_seq;
    end;
  elsif distance(head, tail) < WINDOW then
    s := head;
    sent := true;
    assert copies(s) = 0 "sequence reused while a copy is in flight";
    got[s] := false;
    head := next(head);
  end;
end;

procedure acknowledge();
begin
  while tail != next(cum) do
    assert got[tail] "cum passed a word that was not delivered";
    undefine got[tail];
    tail := next(tail);
  end;
  if replaying then
    if distance(replay_seq, tail) >= distance(head, tail) then
      replay_seq := tail;
    end;
    if tail = head then
      replaying := false;
      undefine replay_seq;
    end;
  end;
end;

ruleset start_skew: skew_t do
startstate "filter after link start"
begin
  skew := start_skew;
  head := 0;
  tail := 0;
  replaying := false;
  undefine replay_seq;
  for k: stage_t do
    undefine delay[k];
    delay[k].valid := false;
  end;
  for r: rail_t do
    undefine buffer[r];
    buffer[r].count := 0;
  end;
  cum := SEQUENCES - 1;
  hi := SEQUENCES - 1;
  gap_count := 0;
  undefine gap;
  undefine scan;
  scan.valid := false;
  for k := 0 to 1 do
    for b: bank_t do
      undefine recent[k][b];
      recent[k][b].valid := false;
    end;
  end;
  for b: bank_t do
    for w: row_t do
      for i: bit_t do
        bitmap[b][w][i] := false;
      end;
    end;
    cleared[b] := false;
  end;
  clear_row := 0;
  undefine got;
  behind_lost := false;
end;
end;

-- CLOCK
-- A replay starts only when no copy of tail is left on its way, because REPLAY_TIMEOUT exceeds the
-- round trip and the acknowledgment here is immediate.
ruleset action: action_t; lose_a: boolean; lose_b: boolean do
  rule "cycle"
    (action != REPLAY | (tail != head & !replaying & copies(tail) = 0))
    & (sends(action) | (!lose_a & !lose_b))
  ==>
  var
    writes: writes_t;
    full: array [rail_t] of boolean;
    sent: boolean;
    s: seq_t;
    arriving: boolean;
    late: seq_t;
    k: 0..SKEWS;
  begin
    for b: bank_t do
      undefine writes[b];
      writes[b].valid := false;
    end;

    -- filter
    decide(writes, full);
    clear_rows(writes);
    age_reads();
    issue_reads(writes);
    commit(writes);

    -- rails
    send(action, sent, s);
    arriving := delay[skew - 1].valid;
    if arriving then
      late := delay[skew - 1].seq;
    end;
    k := skew - 1;
    while k > 0 do
      delay[k] := delay[k - 1];
      k := k - 1;
    end;
    undefine delay[0];
    delay[0].valid := false;
    if sent & lose_b then
      behind_lost := true;
    end;
    if sent & !lose_b then
      delay[0].valid := true;
      delay[0].seq := s;
    end;
    if arriving then
      push(1, late, full[1]);
    end;
    if sent & !lose_a then
      push(0, s, full[0]);
    end;

    -- The acknowledgment is taken at once, so a replay starts at cum+1.
    acknowledge();
  end;
end;

-- SAFETY
invariant "cum never ahead of the sender"
  distance(next(cum), tail) <= distance(head, tail);

invariant "bitmap matches the delivered words in (cum, hi] and is clear above hi"
  forall s: seq_t do
    in_window(s) -> bitmap[bank_of(s)][row_of(s)][bit_of(s)] = (below_hi(s) & got[s])
  end;

invariant "gap list ordered inside (cum, hi]"
  forall k: gap_index_t do
    k < gap_count
    -> below_hi(gap[k].first)
     & distance((gap[k].first + gap[k].size - 1) % SEQUENCES, cum) < distance(hi, cum)
     & (k = 0 | distance(gap[k].first, gap[k - 1].first) >= gap[k - 1].size + 1)
  end;

-- PROGRESS
liveness "every word sent is delivered and the filter drains"
  next(cum) = head & buffer[0].count = 0 & buffer[1].count = 0;
