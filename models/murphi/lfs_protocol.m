-- SIZES
const
  SEQUENCES: 8;
  WINDOW: 2;                -- store words, receive window ahead of cum
  DUPLICATES: 4;            -- duplicate region behind cum+1, half the space
  STALE: 4;                 -- stale acknowledgment region behind tail, half the space
  FAST_LATENCY: 1;          -- rail A, cycles
  SLOW_LATENCY: 2;          -- rail B, cycles
  GUARD_TIME: 5;            -- slow round trip and one turnaround cycle
  QUIET_TIME: 10;           -- GUARD_TIME, the slow round trip and one turnaround cycle
  FRESH_INIT_ONLY: true;    -- restart only on init with init_ack = 0

-- TYPES
type
  end_t: 0..1;              -- X sends words, Y only acknowledges them
  rail_t: 0..1;             -- 0 is rail A, 1 is rail B
  seq_t: 0..SEQUENCES-1;
  offset_t: 0..WINDOW-1;
  stage_t: 0..SLOW_LATENCY-1;
  timer_t: 0..QUIET_TIME;
  age_t: 0..2;              -- far end restarts since a word was sent
  pairing_t: 0..3;          -- far end restarts since pairing, 3 for three or more
  link_t: enum { QUIET, WAIT, ACTIVE };
  flags_t: array [rail_t] of boolean;

  -- each scenario enables its own events
  scenario_t: enum {
    RESTARTS,               -- core resets at either end, lost words
    RAILS,                  -- monitors down and up, lost words and frames, noise
    ONE_WAY_CUTS            -- Y to X cut on rail A and X to Y on rail B, for good
  };

  -- one event a cycle, at the end named by the rule
  event_t: enum {
    CALM,
    CORE_RESET,
    FAULTS_OVER,            -- no reset, monitor loss, lost word or noise from here on
    QUIET_DONE,             -- quiet time over, bitmap clear, configuration arrived
    TIMEOUT,
    MONITOR_DOWN_A, MONITOR_DOWN_B,
    MONITOR_UP_A, MONITOR_UP_B,
    LOSE_WORD_A, LOSE_WORD_B, LOSE_WORD_BOTH,
    LOSE_FRAME_A, LOSE_FRAME_B, LOSE_FRAME_BOTH,
    NOISE_INIT_A,           -- init without init_ack, rx_up 00
    NOISE_ACK_B             -- init_ack and ack, rx_up 11, frame at cum+1
  };

  control_t: record
    init: boolean;
    init_ack: boolean;
    ack_valid: boolean;
    ack: seq_t;
    rx_up: flags_t;
  end;

  frame_t: record
    seq: seq_t;
  end;

  slot_t: record
    has_control: boolean;
    control: control_t;
    has_frame: boolean;
    frame: frame_t;
    age: age_t;             -- ghost
    noise: boolean;         -- ghost, sent by no end
  end;

  wire_t: array [rail_t] of slot_t;
  wires_t: array [end_t] of wire_t;

  node_t: record
    link: link_t;
    timer: timer_t;         -- QUIET cycles left, or guard cycles left in ACTIVE
    init_seen: boolean;
    reply: boolean;
    peer_active: boolean;
    head: seq_t;
    tail: seq_t;
    delivered: array [offset_t] of boolean;   -- ghost, far end delivered it
    replay: boolean;
    replay_seq: seq_t;
    tx_ok: flags_t;
    cum: seq_t;
    seen: array [offset_t] of boolean;        -- seen[k] covers cum+1+k
    rx_up: flags_t;
    pairing: pairing_t;                       -- ghost
  end;

-- STATE
var
  node: array [end_t] of node_t;
  pipe: array [end_t] of array [rail_t] of array [stage_t] of slot_t;   -- by receiving end
  cut: array [end_t] of flags_t;                                       -- by receiving end
  scenario: scenario_t;
  faults_over: boolean;

-- ARITHMETIC
function peer(e: end_t): end_t;
begin
  return 1 - e;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQUENCES - b) % SEQUENCES;
end;

function next(a: seq_t): seq_t;
begin
  return (a + 1) % SEQUENCES;
end;

function latency(r: rail_t): 1..SLOW_LATENCY;
begin
  if r = 0 then
    return FAST_LATENCY;
  end;
  return SLOW_LATENCY;
end;

function outstanding(e: end_t; s: seq_t): boolean;
begin
  return distance(s, node[e].tail) < distance(node[e].head, node[e].tail);
end;

function ready(e: end_t): boolean;
begin
  return node[e].link = ACTIVE
       & node[e].peer_active
       & !node[e].replay
       & distance(node[e].head, node[e].tail) < WINDOW
       & (node[e].tx_ok[0] | node[e].tx_ok[1]);
end;

-- SLOTS
procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.has_control := false;
  s.has_frame := false;
  s.noise := false;
end;

procedure lose_frame(var s: slot_t);
begin
  s.has_frame := false;
  undefine s.frame;
  if !s.has_control then
    clear_slot(s);
  end;
end;

-- LINK STATES
procedure enter_quiet(e: end_t);
begin
  alias n: node[e] do
    n.link := QUIET;
    n.timer := QUIET_TIME;
    undefine n.init_seen;
    undefine n.reply;
    undefine n.peer_active;
    undefine n.head;
    undefine n.tail;
    undefine n.delivered;
    undefine n.replay;
    undefine n.replay_seq;
    undefine n.cum;
    undefine n.seen;
    undefine n.pairing;
    n.tx_ok[0] := false;
    n.tx_ok[1] := false;
  end;

  -- words in flight from this end now belong to an older session
  for r: rail_t do
    for k := 0 to SLOW_LATENCY - 1 do
      if k < latency(r) then
        alias s: pipe[peer(e)][r][k] do
          if (s.has_control | s.has_frame) & !s.noise then
            assert s.age < 2 "more than two sessions in flight";
            s.age := s.age + 1;
          end;
        end;
      end;
    end;
  end;
  if node[peer(e)].link = ACTIVE then
    if node[peer(e)].pairing < 3 then
      node[peer(e)].pairing := node[peer(e)].pairing + 1;
    end;
  end;
end;

procedure enter_active(e: end_t; pairing: age_t);
begin
  alias n: node[e] do
    n.link := ACTIVE;
    n.timer := GUARD_TIME;
    undefine n.init_seen;
    n.head := 0;
    n.tail := 0;
    undefine n.delivered;
    n.replay := false;
    undefine n.replay_seq;
    n.cum := SEQUENCES - 1;
    for k: offset_t do
      n.seen[k] := false;
    end;
    n.pairing := pairing;
  end;
end;

procedure start_replay(e: end_t);
begin
  alias n: node[e] do
    if n.tail != n.head then
      n.replay := true;
      n.replay_seq := n.tail;
    end;
  end;
end;

procedure reset(e: end_t);
begin
  enter_quiet(e);
  node[e].rx_up[0] := false;
  node[e].rx_up[1] := false;
end;

-- TRANSMIT
procedure compose(e: end_t; offer: boolean; var out: wire_t);
var
  word: slot_t;
  sending: boolean;
begin
  clear_slot(word);
  word.age := 0;
  word.has_control := true;
  if e = 1 then
    word.control.rx_up := node[e].rx_up;  -- Y sends no frames, so X's reports go unused
  end;

  alias n: node[e] do
    -- control word
    switch n.link
    case QUIET:
      word.control.init := true;
      word.control.init_ack := false;
      word.control.ack_valid := false;
    case WAIT:
      word.control.init := true;
      word.control.init_ack := n.init_seen;
      word.control.ack_valid := false;
    case ACTIVE:
      word.control.init := false;
      word.control.init_ack := n.reply;
      word.control.ack_valid := true;
      word.control.ack := n.cum;
    end;

    -- frame, replay ahead of new words, nothing while neither rail is enabled
    sending := n.link = ACTIVE & (n.tx_ok[0] | n.tx_ok[1]);
    if sending & n.replay then
      word.has_frame := true;
      word.frame.seq := n.replay_seq;
      n.replay_seq := next(n.replay_seq);
      if n.replay_seq = n.head then
        n.replay := false;
        undefine n.replay_seq;
      end;
    elsif offer & ready(e) then
      n.delivered[n.head % WINDOW] := false;
      word.has_frame := true;
      word.frame.seq := n.head;
      n.head := next(n.head);
    end;

    -- rails
    for r: rail_t do
      out[r] := word;
      if word.has_frame & !n.tx_ok[r] then
        lose_frame(out[r]);
      end;
      if cut[peer(e)][r] then
        clear_slot(out[r]);
      end;
    end;
  end;
end;

-- RECEIVE FILTER
procedure deliver(e: end_t; f: frame_t; age: age_t);
var
  p: end_t;
  d: seq_t;
begin
  p := peer(e);
  alias n: node[e] do
    d := distance(f.seq, next(n.cum));
    if d < WINDOW then
      if !n.seen[d] then
        -- ownership, checked against the sender while it holds the word
        assert age = n.pairing "frame delivered from a session that this end is not paired with";
        if age = 0 then
          assert node[p].link = ACTIVE "frame from a sender that is not active";
          assert outstanding(p, f.seq) "word delivered that its sender does not hold";
          assert !node[p].delivered[f.seq % WINDOW] "word delivered twice";
          node[p].delivered[f.seq % WINDOW] := true;
        end;

        n.seen[d] := true;
        while n.seen[0] do
          n.cum := next(n.cum);
          for k := 0 to WINDOW - 2 do
            n.seen[k] := n.seen[k + 1];
          end;
          n.seen[WINDOW - 1] := false;
        end;
      end;
    else
      assert d >= SEQUENCES - DUPLICATES "out-of-window frame on legal traffic";
    end;
  end;
end;

-- ACKNOWLEDGMENTS
procedure acknowledge(e: end_t; var usable: flags_t; var arrived: wire_t);
var
  best: 0..WINDOW;
  a: seq_t;
  s: seq_t;
begin
  best := 0;
  alias n: node[e] do
    for r: rail_t do
      if usable[r] & arrived[r].control.ack_valid then
        a := arrived[r].control.ack;
        if distance(a, n.tail) < distance(n.head, n.tail) then
          if distance(a, n.tail) + 1 > best then
            best := distance(a, n.tail) + 1;
          end;
        else
          assert distance(n.tail, next(a)) < STALE "acknowledgment outside the stale region on legal traffic";
        end;
      end;
    end;

    -- retire in order
    while best > 0 do
      best := best - 1;
      s := n.tail;
      assert n.delivered[s % WINDOW] "word retired before the far end delivered it";
      undefine n.delivered[s % WINDOW];
      if n.replay then
        if n.replay_seq = s then
          n.replay_seq := next(s);
        end;
      end;
      n.tail := next(s);
    end;
    if n.replay then
      if n.tail = n.head then
        n.replay := false;
        undefine n.replay_seq;
      end;
    end;
  end;
end;

-- TRANSMIT ENABLES
procedure update_tx_ok(e: end_t; var usable: flags_t; var arrived: wire_t; may_replay: boolean);
var
  old: flags_t;
  down: boolean;
  up: boolean;
  failover: boolean;
  active: rail_t;
begin
  -- only X sends frames
  if e != 0 then
    return;
  end;

  alias n: node[e] do
    old := n.tx_ok;
    for r: rail_t do
      down := exists u: rail_t do usable[u] & !arrived[u].control.rx_up[r] end;
      up := (usable[0] | usable[1])
          & forall u: rail_t do !usable[u] | arrived[u].control.rx_up[r] end;
      if old[r] & down then
        n.tx_ok[r] := false;
      elsif !old[r] & up then
        n.tx_ok[r] := true;
      end;
    end;

    -- rail A is the active rail while enabled, a standby loss replays nothing
    if may_replay then
      if old[0] then
        active := 0;
      else
        active := 1;
      end;
      failover := old[active] & !n.tx_ok[active] & n.tx_ok[1 - active];
      if failover | (!old[0] & !old[1] & (n.tx_ok[0] | n.tx_ok[1])) then
        start_replay(e);
      end;
    end;
  end;
end;

-- ONE CYCLE AT ONE END
procedure receive(e: end_t; far_active: boolean);
var
  arrived: wire_t;
  usable: flags_t;
  init_in: boolean;
  fresh_init: boolean;
  ack_in: boolean;
  idle_in: boolean;
  pairing: age_t;
begin
  arrived[0] := pipe[e][0][FAST_LATENCY - 1];
  arrived[1] := pipe[e][1][SLOW_LATENCY - 1];
  for r: rail_t do
    usable[r] := arrived[r].has_control & node[e].rx_up[r];
    assert !(usable[r] & arrived[r].noise) "noise from a rail that is down was used";
  end;
  init_in := exists r: rail_t do usable[r] & arrived[r].control.init end;
  fresh_init := exists r: rail_t do usable[r] & arrived[r].control.init & !arrived[r].control.init_ack end;
  ack_in := exists r: rail_t do usable[r] & arrived[r].control.init_ack end;
  idle_in := exists r: rail_t do usable[r] & !arrived[r].control.init end;

  alias n: node[e] do
    switch n.link
    case QUIET:
      if n.timer > 0 then
        n.timer := n.timer - 1;
      end;

    case WAIT:
      update_tx_ok(e, usable, arrived, false);
      if init_in then
        n.init_seen := true;
      end;
      if ack_in then
        if usable[0] & arrived[0].control.init_ack then
          pairing := arrived[0].age;
        else
          pairing := arrived[1].age;
        end;
        enter_active(e, pairing);
        n.reply := init_in;
        n.peer_active := idle_in;
      end;

    case ACTIVE:
      if n.timer = 0 & ((FRESH_INIT_ONLY & fresh_init) | (!FRESH_INIT_ONLY & init_in)) then
        assert !far_active "link restarted while the far end is active";
        enter_quiet(e);
        return;
      end;
      if n.timer > 0 then
        n.timer := n.timer - 1;
      end;
      n.reply := init_in;
      if idle_in then
        n.peer_active := true;
      end;

      acknowledge(e, usable, arrived);
      update_tx_ok(e, usable, arrived, true);

      -- frames, rail A first
      for r: rail_t do
        if arrived[r].has_frame & n.rx_up[r] then
          assert !arrived[r].noise "noise frame from a rail that is down was used";
          deliver(e, arrived[r].frame, arrived[r].age);
        end;
      end;
    end;
  end;
end;

-- RAILS
procedure advance(var sent: wires_t);
begin
  for e: end_t do
    for r: rail_t do
      for j := 1 to SLOW_LATENCY - 1 do
        if j < latency(r) then
          pipe[e][r][latency(r) - j] := pipe[e][r][latency(r) - j - 1];
        end;
      end;
      pipe[e][r][0] := sent[peer(e)][r];
    end;
  end;
end;

-- ENVIRONMENT
-- A monitor changes only when its previous report has reached the far end on both rails. A real
-- monitor can change every three beat periods, less than the fiber delay, so two report changes
-- in flight on one rail are left out.
function reports_arrived(e: end_t): boolean;
begin
  for r: rail_t do
    for k := 0 to SLOW_LATENCY - 1 do
      if k < latency(r) then
        alias s: pipe[peer(e)][r][k] do
          if s.has_control & e = 1 then
            if s.control.rx_up[0] != node[e].rx_up[0] | s.control.rx_up[1] != node[e].rx_up[1] then
              return false;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function applicable(e: end_t; event: event_t): boolean;
begin
  switch event
  case CORE_RESET:
    return scenario = RESTARTS & !faults_over;
  case FAULTS_OVER:
    return !faults_over;
  case MONITOR_DOWN_A, MONITOR_DOWN_B, LOSE_FRAME_A, LOSE_FRAME_B, LOSE_FRAME_BOTH, NOISE_INIT_A, NOISE_ACK_B:
    if scenario = RESTARTS | faults_over then
      return false;
    end;
  case LOSE_WORD_A, LOSE_WORD_B, LOSE_WORD_BOTH:
    if faults_over then
      return false;
    end;
  else
  end;

  switch event
  case QUIET_DONE:
    return node[e].link = QUIET & node[e].timer = 0;
  case TIMEOUT:
    return node[e].link = ACTIVE
         & node[e].tail != node[e].head
         & (node[e].tx_ok[0] | node[e].tx_ok[1])
         & !(node[e].replay & node[e].replay_seq = node[e].tail);
  case MONITOR_DOWN_A:
    return node[e].rx_up[0] & reports_arrived(e);
  case MONITOR_DOWN_B:
    return node[e].rx_up[1] & reports_arrived(e);
  case MONITOR_UP_A:
    return !node[e].rx_up[0] & !cut[e][0] & reports_arrived(e);
  case MONITOR_UP_B:
    return !node[e].rx_up[1] & !cut[e][1] & reports_arrived(e);
  case LOSE_FRAME_A, LOSE_FRAME_B, LOSE_FRAME_BOTH:
    return e = 0 & node[e].link = ACTIVE;
  case NOISE_INIT_A:
    return !node[e].rx_up[0];
  case NOISE_ACK_B:
    return !node[e].rx_up[1];
  else
    return true;
  end;
end;

-- A word that passes its CRC on a rail whose monitor is down: the worst fields for the receiver.
procedure noise(e: end_t; r: rail_t; fresh: boolean);
begin
  alias s: pipe[e][r][latency(r) - 1] do
    clear_slot(s);
    s.noise := true;
    s.age := 0;
    s.has_control := true;
    s.control.init := fresh;
    s.control.init_ack := !fresh;
    s.control.ack_valid := true;
    s.control.rx_up[0] := !fresh;
    s.control.rx_up[1] := !fresh;
    s.has_frame := true;
    if node[e].link = ACTIVE then
      s.control.ack := (node[e].head + SEQUENCES - 1) % SEQUENCES;
      s.frame.seq := next(node[e].cum);
    else
      s.control.ack := 0;
      s.frame.seq := 0;
    end;
  end;
end;

procedure before_cycle(e: end_t; event: event_t);
begin
  switch event
  case CORE_RESET:
    reset(e);
  case FAULTS_OVER:
    faults_over := true;
  case QUIET_DONE:
    node[e].link := WAIT;
    undefine node[e].timer;
    node[e].init_seen := false;
  case TIMEOUT:
    start_replay(e);
  case MONITOR_DOWN_A:
    node[e].rx_up[0] := false;
  case MONITOR_DOWN_B:
    node[e].rx_up[1] := false;
  case MONITOR_UP_A:
    node[e].rx_up[0] := true;
  case MONITOR_UP_B:
    node[e].rx_up[1] := true;
  case NOISE_INIT_A:
    noise(e, 0, true);
  case NOISE_ACK_B:
    noise(e, 1, false);
  else
  end;
end;

procedure on_sent(event: event_t; var out: wire_t);
begin
  switch event
  case LOSE_WORD_A:
    clear_slot(out[0]);
  case LOSE_WORD_B:
    clear_slot(out[1]);
  case LOSE_WORD_BOTH:
    clear_slot(out[0]);
    clear_slot(out[1]);
  case LOSE_FRAME_A:
    if out[0].has_frame then
      lose_frame(out[0]);
    end;
  case LOSE_FRAME_B:
    if out[1].has_frame then
      lose_frame(out[1]);
    end;
  case LOSE_FRAME_BOTH:
    for r: rail_t do
      if out[r].has_frame then
        lose_frame(out[r]);
      end;
    end;
  else
  end;
end;

ruleset start: scenario_t do
  startstate "both ends out of reset"
  begin
    for e: end_t do
      undefine node[e];
      node[e].link := QUIET;
      for r: rail_t do
        cut[e][r] := false;
        undefine pipe[e][r];
        for k := 0 to latency(r) - 1 do
          clear_slot(pipe[e][r][k]);
        end;
      end;
    end;
    for e: end_t do
      reset(e);
    end;
    scenario := start;
    faults_over := false;
    if start = ONE_WAY_CUTS then
      cut[0][0] := true;
      cut[1][1] := true;
    end;
  end;
end;

-- CLOCK
ruleset e: end_t; event: event_t; offer: boolean do
  rule "cycle"
    applicable(e, event) & (!offer | ready(0))
  ==>
  var
    sent: wires_t;
    active: array [end_t] of boolean;
  begin
    before_cycle(e, event);
    compose(0, offer, sent[0]);
    compose(1, false, sent[1]);
    on_sent(event, sent[e]);
    for q: end_t do
      active[q] := node[q].link = ACTIVE;
    end;
    for q: end_t do
      receive(q, active[peer(q)]);
    end;
    advance(sent);
  end;
end;

-- SAFETY
function window_consistent(e: end_t): boolean;
var
  p: end_t;
  held: seq_t;
  below: seq_t;
  s: seq_t;
begin
  p := peer(e);
  held := distance(node[p].head, node[p].tail);
  below := distance(next(node[e].cum), node[p].tail);
  if below > held then
    return false;
  end;
  for i := 0 to WINDOW - 1 do
    if i < held then
      s := (node[p].tail + i) % SEQUENCES;
      if i < below then
        if !node[p].delivered[s % WINDOW] then
          return false;
        end;
      elsif node[p].delivered[s % WINDOW] != node[e].seen[i - below] then
        return false;
      end;
    end;
  end;
  for k: offset_t do
    if below + k >= held & node[e].seen[k] then
      return false;
    end;
  end;
  return true;
end;

invariant "cum and the seen bits match what the paired sender holds"
  forall e: end_t do
    (node[e].link = ACTIVE & node[peer(e)].link = ACTIVE & node[e].pairing = 0)
    -> window_consistent(e)
  end;

invariant "replay pointer inside the store"
  forall e: end_t do
    (node[e].link = ACTIVE & node[e].replay) -> outstanding(e, node[e].replay_seq)
  end;

-- A frame is named by its session and its sequence, which stands for its data, so a frame in
-- flight must never be a full sequence space behind its sender.
invariant "frames in flight are recent"
  forall r: rail_t do
    forall k: stage_t do
      (k < latency(r) & node[0].link = ACTIVE & pipe[1][r][k].has_frame)
      -> (pipe[1][r][k].noise
          | pipe[1][r][k].age != 0
          | (distance(node[0].head, pipe[1][r][k].frame.seq) >= 1
             & distance(node[0].head, pipe[1][r][k].frame.seq) <= WINDOW + SLOW_LATENCY))
    end
  end;

-- PROGRESS
-- Judged once the faults are over, so that neither a reset nor a lucky loss can help.
liveness "the link comes up and drains its stores"
  faults_over
  -> node[0].link = ACTIVE
   & node[1].link = ACTIVE
   & node[0].peer_active
   & node[0].tail = node[0].head
   & (node[0].tx_ok[0] | node[0].tx_ok[1]);
