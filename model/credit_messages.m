const
  PATHS: 2;
  CREDITS: 2;
  ROWS: 2;
  MAX_WORDS: 2;
  -- totals wrap here as the 12-bit totals wrap at 4096
  MODULUS: 4;
  IDS: 2;
  LINK_DEPTH: 1;

  -- rule switches, all true in the checked model
  SYNC_ANSWERED: true;
  SYNC_FROM_LEFT: true;
  SYNC_AT_BOUNDARY: true;
  WRITE_AT_PACKET_END: true;
  CREDIT_IN_CONTROL_BLOCK: true;
  ABORT_COUNTS_PACKET: true;
  RESTART_ABORT: true;
  RESTART_BOTH_ENDS: true;
  ROOM_CHECK: true;
  RETURN_THRESHOLD: 1;

  -- events the run includes
  WITH_LOSS: true;
  WITH_RESET: true;
  WITH_REVERSE: true;
  WITH_BLOCK: true;
  WITH_PATH_RESTART: true;
  WITH_PARTNER_RESET: true;
  WITH_PATH_1_TRAFFIC: true;

type
  path_t: 0..PATHS-1;
  total_t: 0..MODULUS-1;
  words_t: 1..MAX_WORDS;
  index_t: 0..MAX_WORDS-1;
  sent_t: 0..MAX_WORDS;
  id_t: 0..IDS-1;
  gap_t: 0..1;
  count_t: 0..CREDITS;
  slot_t: 0..LINK_DEPTH-1;
  fill_t: 0..LINK_DEPTH;
  kind_t: enum {DATA, SYNC, CREDIT, ABORT, REVERSE};
  manager_t: enum {RUNNING, STOP_SENDER, STOP_RECEIVER, DRAIN, SENDER_STARTED};

  word_t: record
    kind: kind_t;
    control: boolean;
    path: path_t;
    total: total_t;
    id: id_t;
    index: index_t;
    words: words_t;
    gap: gap_t;
    restart: boolean;
  end;

  stored_t: record
    id: id_t;
    index: index_t;
    words: words_t;
    starts_row: boolean;
  end;

  link_t: record
    fill: fill_t;
    slot: array [slot_t] of word_t;
  end;

var
  -- sending router A
  sender_valid: array [path_t] of boolean;
  granted_view: array [path_t] of total_t;
  spent: array [path_t] of total_t;
  left: array [path_t] of total_t;
  next_id: array [path_t] of id_t;
  lost_run: array [path_t] of gap_t;
  packet_busy: boolean;
  packet_path: path_t;
  packet_id: id_t;
  packet_words: words_t;
  packet_sent: sent_t;
  packet_lost: boolean;
  sync_next: path_t;
  sender_abort_due: boolean;
  reverse_open: boolean;
  sender_resync: boolean;

  -- link, both ways
  forward: link_t;
  backward: link_t;

  -- receiving router B
  receiver_valid: array [path_t] of boolean;
  granted: array [path_t] of total_t;
  received: array [path_t] of total_t;
  pending: array [path_t] of boolean;
  freed_unsent: array [path_t] of count_t;
  stored: array [path_t] of array [0..CREDITS-1] of stored_t;
  stored_count: array [path_t] of count_t;
  open_row: array [path_t] of boolean;
  arriving_active: boolean;
  arriving_dropping: boolean;
  arriving_path: path_t;
  arriving_id: id_t;
  arriving_words: words_t;
  arriving_index: index_t;
  receiver_resync: boolean;
  receiver_abort_due: boolean;

  -- B's own packets, so that its credit words meet packet words on the
  -- return link
  reverse_busy: boolean;

  -- observers
  expected: array [path_t] of id_t;
  expect_any: array [path_t] of boolean;
  credit_lost: array [path_t] of boolean;
  blocked: boolean;
  manager: manager_t;
  receiver_restarted: array [path_t] of boolean;
  sender_restarted: boolean;

-- arithmetic

function window(h: path_t): total_t;
begin
  return (granted_view[h] + MODULUS - spent[h]) % MODULUS;
end;

function rows_used(p: path_t): 0..CREDITS;
var rows: 0..CREDITS;
begin
  rows := 0;
  for i: 0..CREDITS-1 do
    if i < stored_count[p] then
      if stored[p][i].starts_row | i = 0 then
        rows := rows + 1;
      end;
    end;
  end;
  return rows;
end;

function head_complete(p: path_t): boolean;
begin
  if stored_count[p] = 0 then
    return false;
  end;
  if stored_count[p] < stored[p][0].words then
    return false;
  end;
  return !(open_row[p] & stored_count[p] = stored[p][0].words);
end;

function data_in_flight(p: path_t): 0..LINK_DEPTH;
var n: 0..LINK_DEPTH;
begin
  n := 0;
  for i: slot_t do
    if i < forward.fill then
      if forward.slot[i].kind = DATA & forward.slot[i].path = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- the free room of a path as the receiver knows it
function room(p: path_t): total_t;
begin
  return (granted[p] + MODULUS - received[p]) % MODULUS;
end;

function credit_in_flight(p: path_t): boolean;
begin
  return exists i: slot_t do
    i < backward.fill & backward.slot[i].kind = CREDIT & backward.slot[i].path = p
  end;
end;

function sync_in_flight(): boolean;
begin
  return exists i: slot_t do
    i < forward.fill & forward.slot[i].kind = SYNC
  end;
end;

function unsent(p: path_t): sent_t;
begin
  if packet_busy & packet_path = p & !packet_lost then
    return packet_words - packet_sent;
  end;
  return 0;
end;

function arriving_stored(p: path_t): sent_t;
begin
  if arriving_active & !arriving_dropping & arriving_path = p then
    return arriving_index + 1;
  end;
  return 0;
end;

-- links

procedure push(var link: link_t; w: word_t);
begin
  assert link.fill < LINK_DEPTH "link overrun";
  link.slot[link.fill] := w;
  link.fill := link.fill + 1;
end;

procedure remove(var link: link_t; at: slot_t);
begin
  for i: slot_t do
    if i >= at & i + 1 < link.fill then
      link.slot[i] := link.slot[i + 1];
    end;
  end;
  link.fill := link.fill - 1;
  undefine link.slot[link.fill];
end;

procedure send_forward(kind: kind_t; control: boolean; p: path_t);
var w: word_t;
begin
  undefine w;
  w.kind := kind;
  w.control := control;
  w.path := p;
  push(forward, w);
end;

-- receiving router

procedure store(p: path_t; id: id_t; index: index_t; words: words_t);
var joins: boolean;
begin
  assert stored_count[p] < CREDITS "ingress region overflow";
  joins := open_row[p];
  for q: path_t do
    if q != p then
      open_row[q] := false;
    end;
  end;
  stored[p][stored_count[p]].id := id;
  stored[p][stored_count[p]].index := index;
  stored[p][stored_count[p]].words := words;
  stored[p][stored_count[p]].starts_row := !joins;
  stored_count[p] := stored_count[p] + 1;
  open_row[p] := !joins;
  assert rows_used(p) <= ROWS "ingress region out of rows";
end;

procedure drop_stored(p: path_t; n: count_t);
begin
  for i: 0..CREDITS-1 do
    if i + n < stored_count[p] then
      stored[p][i] := stored[p][i + n];
    end;
  end;
  for i: 0..CREDITS-1 do
    if i + n >= stored_count[p] & i < stored_count[p] then
      undefine stored[p][i];
    end;
  end;
  stored_count[p] := stored_count[p] - n;
  if stored_count[p] = 0 then
    open_row[p] := false;
  end;
end;

procedure free_credits(p: path_t; n: count_t);
begin
  granted[p] := (granted[p] + n) % MODULUS;
  if RETURN_THRESHOLD = 1 then
    pending[p] := true;
  else
    freed_unsent[p] := freed_unsent[p] + n;
    if freed_unsent[p] >= RETURN_THRESHOLD then
      pending[p] := true;
    end;
  end;
end;

procedure close_path(p: path_t);
begin
  receiver_valid[p] := false;
  undefine granted[p];
  undefine received[p];
  pending[p] := false;
  freed_unsent[p] := 0;
  undefine stored[p];
  stored_count[p] := 0;
  open_row[p] := false;
  if arriving_active & arriving_path = p then
    arriving_dropping := true;
  end;
end;

procedure clear_arriving();
begin
  arriving_active := false;
  arriving_dropping := false;
  undefine arriving_path;
  undefine arriving_id;
  undefine arriving_words;
  undefine arriving_index;
end;

procedure receive_header(w: word_t);
var p: path_t; refused: boolean;
begin
  assert !arriving_active "header inside a packet";
  p := w.path;
  receiver_resync := false;
  refused := false;
  if receiver_valid[p] & ROOM_CHECK then
    refused := room(p) < w.words;
  end;
  if refused then
    expect_any[p] := true;
  end;
  if receiver_valid[p] & !refused then
    if !expect_any[p] then
      assert w.id = (expected[p] + w.gap) % IDS "packet out of order on its path";
    end;
    expected[p] := (w.id + 1) % IDS;
    expect_any[p] := false;
    store(p, w.id, 0, w.words);
    if w.words = 1 then
      received[p] := (received[p] + 1) % MODULUS;
    end;
  end;
  if w.words > 1 then
    arriving_active := true;
    arriving_dropping := !receiver_valid[p] | refused;
    arriving_path := p;
    arriving_id := w.id;
    arriving_words := w.words;
    arriving_index := 0;
  end;
end;

procedure receive_payload(w: word_t);
begin
  if !arriving_active then
    assert receiver_resync "payload word outside a packet";
  else
    assert w.path = arriving_path & w.id = arriving_id & w.index = arriving_index + 1
      "payload word of another packet";
    arriving_index := w.index;
    if !arriving_dropping then
      store(w.path, w.id, w.index, w.words);
      if w.index = arriving_words - 1 then
        received[w.path] := (received[w.path] + w.words) % MODULUS;
      end;
    end;
    if w.index = arriving_words - 1 then
      clear_arriving();
    end;
  end;
end;

procedure receive_sync(w: word_t);
var p: path_t; difference: total_t;
begin
  if arriving_active then
    assert w.control "credit sync word inside a packet";
  end;
  p := w.path;
  if receiver_valid[p] then
    difference := (w.total + MODULUS - received[p]) % MODULUS;
    received[p] := w.total;
    granted[p] := (granted[p] + difference) % MODULUS;
    if SYNC_ANSWERED | difference != 0 then
      pending[p] := true;
    end;
  end;
end;

-- an abort ends the arriving packet: the words that arrived are discarded,
-- freed and counted as received, and the next sync returns the rest
procedure receive_abort();
var p: path_t; kept: count_t;
begin
  if arriving_active then
    p := arriving_path;
    if !arriving_dropping then
      kept := arriving_index + 1;
      stored_count[p] := stored_count[p] - kept;
      for i: 0..CREDITS-1 do
        if i >= stored_count[p] then
          undefine stored[p][i];
        end;
      end;
      open_row[p] := false;
      received[p] := (received[p] + kept) % MODULUS;
      free_credits(p, kept);
    end;
    clear_arriving();
  end;
end;

-- sending router's receive side

procedure sender_receives(w: word_t);
begin
  switch w.kind
  case CREDIT:
    if reverse_open then
      assert w.control "credit word inside a packet";
    end;
    granted_view[w.path] := w.total;
  case REVERSE:
    if w.index = 0 then
      assert !reverse_open "header inside a packet";
      reverse_open := true;
      sender_resync := false;
    else
      if !reverse_open then
        assert sender_resync "payload word outside a packet";
      end;
      reverse_open := false;
    end;
  case ABORT:
    reverse_open := false;
  else
    error "unexpected word on the return link";
  end;
end;

-- every check looks at differences of totals only, so each path's totals are
-- shifted to keep the receiver's received total (or the sender's spent total
-- while the receiving end is closed) at zero

procedure shift(var total: total_t; amount: total_t);
begin
  total := (total + MODULUS - amount) % MODULUS;
end;

procedure normalize();
var anchor: total_t;
begin
  for p: path_t do
    if receiver_valid[p] then
      anchor := received[p];
    else
      anchor := spent[p];
    end;
    if anchor != 0 then
      shift(granted_view[p], anchor);
      shift(spent[p], anchor);
      shift(left[p], anchor);
      if receiver_valid[p] then
        shift(granted[p], anchor);
        shift(received[p], anchor);
      end;
      for i: slot_t do
        if i < forward.fill then
          if forward.slot[i].kind = SYNC & forward.slot[i].path = p then
            shift(forward.slot[i].total, anchor);
          end;
        end;
        if i < backward.fill then
          if backward.slot[i].kind = CREDIT & backward.slot[i].path = p then
            shift(backward.slot[i].total, anchor);
          end;
        end;
      end;
    end;
  end;
end;

-- start

startstate "both routers configured"
begin
  for h: path_t do
    sender_valid[h] := true;
    granted_view[h] := CREDITS;
    spent[h] := 0;
    left[h] := 0;
    next_id[h] := 0;
    lost_run[h] := 0;
    receiver_valid[h] := true;
    granted[h] := CREDITS;
    received[h] := 0;
    pending[h] := false;
    freed_unsent[h] := 0;
    undefine stored[h];
    stored_count[h] := 0;
    open_row[h] := false;
    expected[h] := 0;
    expect_any[h] := false;
    credit_lost[h] := false;
    receiver_restarted[h] := false;
  end;
  sender_restarted := false;
  packet_busy := false;
  undefine packet_path;
  undefine packet_id;
  undefine packet_words;
  undefine packet_sent;
  packet_lost := false;
  sync_next := 0;
  sender_abort_due := false;
  reverse_open := false;
  sender_resync := false;
  undefine forward;
  forward.fill := 0;
  undefine backward;
  backward.fill := 0;
  clear_arriving();
  receiver_resync := false;
  receiver_abort_due := false;
  reverse_busy := false;
  blocked := false;
  manager := RUNNING;
end;

-- sending router

ruleset h: path_t; n: words_t do
  rule "grant packet"
    sender_valid[h] & !packet_busy & window(h) >= n & (h = 0 | WITH_PATH_1_TRAFFIC)
  ==>
  begin
    spent[h] := (spent[h] + n) % MODULUS;
    packet_busy := true;
    packet_path := h;
    packet_id := next_id[h];
    packet_words := n;
    packet_sent := 0;
    packet_lost := false;
    next_id[h] := (next_id[h] + 1) % IDS;
    normalize();
  end;
end;

rule "packet lost on the link"
  WITH_LOSS & packet_busy & packet_sent = 0 & !packet_lost & lost_run[packet_path] = 0
==>
begin
  packet_lost := true;
end;

rule "send packet word"
  packet_busy & !sender_abort_due & (packet_lost | forward.fill < LINK_DEPTH)
==>
var w: word_t;
begin
  if !packet_lost then
    undefine w;
    w.kind := DATA;
    w.control := false;
    w.path := packet_path;
    w.id := packet_id;
    w.index := packet_sent;
    w.words := packet_words;
    if packet_sent = 0 then
      w.gap := lost_run[packet_path];
      lost_run[packet_path] := 0;
    end;
    push(forward, w);
  elsif packet_sent = 0 then
    lost_run[packet_path] := 1;
  end;
  left[packet_path] := (left[packet_path] + 1) % MODULUS;
  packet_sent := packet_sent + 1;
  if packet_sent = packet_words then
    packet_busy := false;
    undefine packet_path;
    undefine packet_id;
    undefine packet_words;
    undefine packet_sent;
    packet_lost := false;
  end;
  normalize();
end;

-- the adapter feeding the packet went down after its first word
rule "abort packet"
  packet_busy & !packet_lost & packet_sent > 0 & packet_sent < packet_words
  & !sender_abort_due & forward.fill < LINK_DEPTH
==>
begin
  send_forward(ABORT, true, packet_path);
  if ABORT_COUNTS_PACKET then
    left[packet_path] := (left[packet_path] + packet_words - packet_sent) % MODULUS;
  end;
  packet_busy := false;
  undefine packet_path;
  undefine packet_id;
  undefine packet_words;
  undefine packet_sent;
  packet_lost := false;
  normalize();
end;

-- syncs are far apart, so no two are on the link at once
rule "send credit sync"
  forward.fill < LINK_DEPTH & !sender_abort_due & !sync_in_flight()
  & (!packet_busy | packet_sent = 0 | !SYNC_AT_BOUNDARY)
==>
var w: word_t;
begin
  undefine w;
  w.kind := SYNC;
  w.control := packet_busy;
  w.path := sync_next;
  if SYNC_FROM_LEFT then
    w.total := left[sync_next];
  else
    w.total := spent[sync_next];
  end;
  push(forward, w);
  sync_next := (sync_next + 1) % PATHS;
end;

-- packets numbered before the reset may still arrive ahead of it, so the
-- order check starts again behind it
rule "send restart abort"
  sender_abort_due & forward.fill < LINK_DEPTH
==>
var w: word_t;
begin
  undefine w;
  w.kind := ABORT;
  w.control := true;
  w.path := 0;
  w.restart := true;
  push(forward, w);
  sender_abort_due := false;
end;

rule "sender takes return word"
  backward.fill > 0
==>
var w: word_t;
begin
  w := backward.slot[0];
  remove(backward, 0);
  sender_receives(w);
  normalize();
end;

-- link losses

ruleset i: slot_t do
  rule "credit word lost"
    WITH_LOSS & i < backward.fill & backward.slot[i].kind = CREDIT
  ==>
  begin
    credit_lost[backward.slot[i].path] := true;
    remove(backward, i);
  end;

  rule "credit sync lost"
    WITH_LOSS & i < forward.fill & forward.slot[i].kind = SYNC
  ==>
  begin
    remove(forward, i);
  end;
end;

-- receiving router

rule "receiver takes word"
  forward.fill > 0
==>
var w: word_t;
begin
  w := forward.slot[0];
  remove(forward, 0);
  switch w.kind
  case DATA:
    if w.index = 0 then
      receive_header(w);
    else
      receive_payload(w);
    end;
  case SYNC:
    receive_sync(w);
  case ABORT:
    receive_abort();
    if !isundefined(w.restart) then
      for p: path_t do
        expect_any[p] := true;
      end;
    end;
  else
    error "unexpected word on the data link";
  end;
  normalize();
end;

-- the packet has ended and no word of its path follows in the next cycle
ruleset p: path_t do
  rule "write half row"
    WRITE_AT_PACKET_END & open_row[p] & stored_count[p] > 0
    & stored[p][stored_count[p] - 1].index = stored[p][stored_count[p] - 1].words - 1
  ==>
  begin
    open_row[p] := false;
  end;

  rule "packet leaves ingress"
    receiver_valid[p] & !(p = 1 & blocked) & head_complete(p)
  ==>
  var n: words_t;
  begin
    assert stored[p][0].index = 0 "ingress head is not a header";
    n := stored[p][0].words;
    drop_stored(p, n);
    free_credits(p, n);
    normalize();
  end;

  rule "send credit word"
    receiver_valid[p] & pending[p] & !receiver_abort_due & backward.fill < LINK_DEPTH
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := CREDIT;
    w.control := reverse_busy & CREDIT_IN_CONTROL_BLOCK;
    w.path := p;
    w.total := granted[p];
    push(backward, w);
    pending[p] := false;
    freed_unsent[p] := 0;
    credit_lost[p] := false;
  end;
end;

rule "send own packet header"
  WITH_REVERSE & !reverse_busy & !receiver_abort_due & backward.fill < LINK_DEPTH
  & forall p: path_t do !(receiver_valid[p] & pending[p]) end
==>
var w: word_t;
begin
  undefine w;
  w.kind := REVERSE;
  w.control := false;
  w.index := 0;
  push(backward, w);
  reverse_busy := true;
end;

rule "send own packet payload"
  reverse_busy & !receiver_abort_due & backward.fill < LINK_DEPTH
==>
var w: word_t;
begin
  undefine w;
  w.kind := REVERSE;
  w.control := false;
  w.index := 1;
  push(backward, w);
  reverse_busy := false;
end;

rule "receiver restart abort"
  receiver_abort_due & backward.fill < LINK_DEPTH
==>
var w: word_t;
begin
  undefine w;
  w.kind := ABORT;
  w.control := true;
  push(backward, w);
  receiver_abort_due := false;
end;

rule "block path 1 for good"
  WITH_BLOCK & !blocked
==>
begin
  blocked := true;
end;

-- reset of one router, and the restart of its paths at both ends

rule "receiving router reset"
  WITH_RESET & manager = RUNNING
==>
begin
  for p: path_t do
    close_path(p);
    expect_any[p] := true;
  end;
  clear_arriving();
  receiver_resync := true;
  receiver_abort_due := RESTART_ABORT;
  reverse_busy := false;
  if RESTART_BOTH_ENDS then
    manager := STOP_SENDER;
  else
    manager := SENDER_STARTED;
  end;
  normalize();
end;

-- the sender's totals restart at zero, which may sit anywhere against the
-- receiver's
ruleset start: total_t do
  rule "sending router reset"
    WITH_RESET & manager = RUNNING
  ==>
  begin
    for h: path_t do
      sender_valid[h] := false;
      granted_view[h] := start;
      spent[h] := start;
      left[h] := start;
      next_id[h] := 0;
      lost_run[h] := 0;
    end;
    packet_busy := false;
    undefine packet_path;
    undefine packet_id;
    undefine packet_words;
    undefine packet_sent;
    packet_lost := false;
    sync_next := 0;
    sender_abort_due := RESTART_ABORT;
    reverse_open := false;
    sender_resync := true;
    if RESTART_BOTH_ENDS then
      manager := STOP_RECEIVER;
    else
      manager := DRAIN;
    end;
    normalize();
  end;
end;

rule "close sending end"
  manager = STOP_SENDER
==>
begin
  for h: path_t do
    sender_valid[h] := false;
  end;
  manager := DRAIN;
end;

rule "close receiving end"
  manager = STOP_RECEIVER
==>
begin
  for p: path_t do
    close_path(p);
    expect_any[p] := true;
  end;
  manager := DRAIN;
  normalize();
end;

rule "open sending end"
  manager = DRAIN & !packet_busy
  & (!RESTART_BOTH_ENDS | (forward.fill = 0 & backward.fill = 0))
==>
begin
  for h: path_t do
    sender_valid[h] := true;
    if RESTART_BOTH_ENDS then
      granted_view[h] := 0;
      spent[h] := 0;
      left[h] := 0;
    end;
  end;
  if RESTART_BOTH_ENDS then
    manager := SENDER_STARTED;
  else
    manager := RUNNING;
  end;
  normalize();
end;

-- restarted at both ends, the totals of the two ends start together; a
-- receiving end restarted alone meets the sender's totals at any offset
ruleset start: total_t do
  rule "open receiving end"
    manager = SENDER_STARTED & (RESTART_BOTH_ENDS -> start = 0)
  ==>
  begin
    for p: path_t do
      receiver_valid[p] := true;
      received[p] := (spent[p] + start) % MODULUS;
      granted[p] := (received[p] + CREDITS) % MODULUS;
      pending[p] := true;
      freed_unsent[p] := 0;
      expect_any[p] := true;
    end;
    manager := RUNNING;
    normalize();
  end;
end;

-- A path restarted at the receiver alone, by an invalid and then a valid
-- write of its entry, and the sending router's core reset with the paths left
-- open at the receiver. The sender's totals stay as they were in the first
-- case and restart at any offset in the second. Each happens at most once,
-- and only path 0 restarts, to keep the run short.

ruleset p: path_t do
  rule "receiver writes path invalid"
    WITH_PATH_RESTART & p = 0 & manager = RUNNING & receiver_valid[p] & !receiver_restarted[p]
  ==>
  begin
    close_path(p);
    expect_any[p] := true;
    receiver_restarted[p] := true;
    normalize();
  end;

  ruleset start: total_t do
    rule "receiver writes path valid"
      WITH_PATH_RESTART & manager = RUNNING & !receiver_valid[p] & receiver_restarted[p]
    ==>
    begin
      receiver_valid[p] := true;
      received[p] := (spent[p] + start) % MODULUS;
      granted[p] := (received[p] + CREDITS) % MODULUS;
      pending[p] := true;
      freed_unsent[p] := 0;
      expect_any[p] := true;
      normalize();
    end;
  end;
end;

ruleset start: total_t do
  rule "sending router reset, paths left open"
    WITH_PARTNER_RESET & manager = RUNNING & !sender_restarted
  ==>
  begin
    for h: path_t do
      granted_view[h] := start;
      spent[h] := start;
      left[h] := start;
      next_id[h] := 0;
      lost_run[h] := 0;
      expect_any[h] := true;
    end;
    packet_busy := false;
    undefine packet_path;
    undefine packet_id;
    undefine packet_words;
    undefine packet_sent;
    packet_lost := false;
    sync_next := 0;
    sender_abort_due := true;
    reverse_open := false;
    sender_resync := true;
    sender_restarted := true;
    normalize();
  end;
end;

-- properties

invariant "a region never holds more words than its rows"
  forall p: path_t do
    stored_count[p] <= CREDITS & rows_used(p) <= ROWS
  end;

invariant "sender never holds more credit than the region has room"
  forall p: path_t do
    (manager = RUNNING & sender_valid[p] & receiver_valid[p] & !receiver_restarted[p]
     & !sender_restarted)
    -> window(p) + unsent(p) + data_in_flight(p) + stored_count[p] <= CREDITS
  end;

invariant "granted less received is the free room"
  forall p: path_t do
    receiver_valid[p]
    -> (granted[p] + MODULUS - received[p]) % MODULUS = CREDITS - stored_count[p] + arriving_stored(p)
  end;

invariant "a freed credit is on its way back"
  forall p: path_t do
    (manager = RUNNING & sender_valid[p] & receiver_valid[p]
     & !receiver_restarted[p] & !sender_restarted
     & !pending[p] & !credit_lost[p] & !credit_in_flight(p))
    -> granted_view[p] = granted[p]
  end;

liveness "path 0 credits come home"
  manager = RUNNING & sender_valid[0] & window(0) = CREDITS;
liveness "path 1 credits come home"
  blocked | (manager = RUNNING & sender_valid[1] & window(1) = CREDITS);
