const
  PATHS: 2;
  CREDITS: 2;
  MAX_WORDS: 1;
  SYNC_TOTALS: 2;
  MODULUS: 3;

  -- rule switches, all true in the checked model
  FORWARD_NEAR: true;
  FORWARD_FAR: true;
  MERGE_WAITING: true;
  REISSUE_PENDING: true;
  HOLD_FREE_AT_CHECK: true;

type
  path_t: 0..PATHS-1;
  total_t: 0..MODULUS-1;
  words_t: 0..MAX_WORDS;
  route_t: enum {NO_EVENT, RECEIVE, CHECK, SYNC, OPEN};
  event_t: 0..PATHS * (MAX_WORDS + SYNC_TOTALS + 2);
  free_event_t: 0..PATHS * MAX_WORDS;

  counters_t: record
    granted: total_t;
    received: total_t;
  end;

  update_t: record
    valid: boolean;
    path: path_t;
    route: route_t;
    value: total_t;
    freed: words_t;
    reissue: boolean;
    stale: boolean;
  end;

  result_t: record
    valid: boolean;
    path: path_t;
    request: boolean;
    counters: counters_t;
  end;

  free_t: record
    valid: boolean;
    path: path_t;
    freed: words_t;
  end;

  credit_word_t: record
    valid: boolean;
    path: path_t;
    total: total_t;
  end;

var
  ram: array [path_t] of counters_t;
  read_stage: update_t;
  write_stage: result_t;
  free_held: free_t;
  credit_word: credit_word_t;
  pending: array [path_t] of boolean;

  -- observers
  truth: array [path_t] of counters_t;
  sent: array [path_t] of total_t;

function apply(old: counters_t; route: route_t; value: total_t; freed: words_t): counters_t;
var new: counters_t;
begin
  new := old;
  switch route
  case OPEN:
    new.granted := (value + CREDITS) % MODULUS;
    new.received := value;
  case RECEIVE:
    new.received := (new.received + value) % MODULUS;
  case CHECK:
    -- a refused packet leaves the entry as it was, its free included
    if (old.granted + MODULUS - old.received) % MODULUS < value then
      return old;
    end;
    new.received := (new.received + value) % MODULUS;
  case SYNC:
    new.granted := (new.granted + value + MODULUS - new.received) % MODULUS;
    new.received := value;
  else
  end;
  new.granted := (new.granted + freed) % MODULUS;
  return new;
end;

procedure clear_update(var stage: update_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_result(var stage: result_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_free(var held: free_t);
begin
  undefine held;
  held.valid := false;
end;

procedure clear_word(var word: credit_word_t);
begin
  undefine word;
  word.valid := false;
end;

-- event 0 is none, then per path: the last word of a packet of 1 to
-- MAX_WORDS words, a sync whose total is at most SYNC_TOTALS - 1 ahead of the
-- received total, the path written valid, and the header of a one-word
-- packet, which is counted only if the path has a free credit

procedure decode_event(event: event_t; var route: route_t; var route_path: path_t; var value: total_t);
var code: 0..MAX_WORDS + SYNC_TOTALS + 1;
begin
  if event = 0 then
    route := NO_EVENT;
    route_path := 0;
    value := 0;
  else
    route_path := (event - 1) / (MAX_WORDS + SYNC_TOTALS + 2);
    code := (event - 1) % (MAX_WORDS + SYNC_TOTALS + 2);
    if code < MAX_WORDS then
      route := RECEIVE;
      value := code + 1;
    elsif code < MAX_WORDS + SYNC_TOTALS then
      route := SYNC;
      value := code - MAX_WORDS;
    elsif code = MAX_WORDS + SYNC_TOTALS then
      route := OPEN;
      value := 0;
    else
      route := CHECK;
      value := 1;
    end;
  end;
end;

function busy(p: path_t): boolean;
begin
  return (read_stage.valid & read_stage.path = p)
       | (write_stage.valid & write_stage.path = p)
       | (free_held.valid & free_held.path = p);
end;

-- only differences of totals matter, so each path's totals are shifted to
-- keep its received total at zero; a path opens at total zero, which after
-- the shift may be any value

procedure shift(var total: total_t; amount: total_t);
begin
  total := (total + MODULUS - amount) % MODULUS;
end;

procedure normalize();
var anchor: total_t;
begin
  for p: path_t do
    anchor := truth[p].received;
    if anchor != 0 then
      shift(ram[p].granted, anchor);
      shift(ram[p].received, anchor);
      shift(truth[p].granted, anchor);
      shift(truth[p].received, anchor);
      shift(sent[p], anchor);
      if credit_word.valid & credit_word.path = p then
        shift(credit_word.total, anchor);
      end;
      if write_stage.valid & write_stage.path = p then
        shift(write_stage.counters.granted, anchor);
        shift(write_stage.counters.received, anchor);
      end;
      if read_stage.valid & read_stage.path = p
         & (read_stage.route = SYNC | read_stage.route = OPEN) then
        shift(read_stage.value, anchor);
      end;
    end;
  end;
end;

startstate "after the clearing sweep"
begin
  for p: path_t do
    ram[p].granted := 0;
    ram[p].received := 0;
    truth[p] := ram[p];
    sent[p] := 0;
    pending[p] := false;
  end;
  clear_update(read_stage);
  clear_result(write_stage);
  clear_free(free_held);
  clear_word(credit_word);
end;

-- one rule firing is one clk_core cycle, with one event from the receive
-- side, one packet freed by the ingress buffer, and the egress taking the
-- waiting credit word or not

ruleset event: event_t; free_event: free_event_t; taken: boolean do
  rule "cycle"
    (free_event > 0 -> !free_held.valid)
    & (taken -> credit_word.valid)
  ==>
  var route: route_t;
      route_path: path_t;
      value: total_t;
      free_valid: boolean;
      free_path: path_t;
      freed: words_t;
      old: counters_t;
      result: counters_t;
      next_read: update_t;
      next_write: result_t;
      issue_path: path_t;
      issue_freed: words_t;
      issue_route: boolean;
  begin
    decode_event(event, route, route_path, value);
    free_valid := free_event > 0;
    if free_valid then
      free_path := (free_event - 1) / MAX_WORDS;
      freed := (free_event - 1) % MAX_WORDS + 1;
    end;

    -- update stage: read data or a forwarded result, counts added
    clear_result(next_write);
    if read_stage.valid then
      if FORWARD_NEAR & write_stage.valid & write_stage.path = read_stage.path then
        old := write_stage.counters;
      else
        -- the write that met this read is already in the RAM array, so the
        -- far forward reads the array
        assert FORWARD_FAR | !read_stage.stale "credit RAM read met a write of the same path";
        old := ram[read_stage.path];
      end;
      result := apply(old, read_stage.route, read_stage.value, read_stage.freed);
      next_write.valid := true;
      next_write.path := read_stage.path;
      next_write.request := read_stage.reissue | read_stage.freed > 0
                          | read_stage.route = SYNC | read_stage.route = OPEN;
      next_write.counters := result;
    end;

    -- egress takes the waiting word
    if taken then
      sent[credit_word.path] := credit_word.total;
      clear_word(credit_word);
    end;

    -- write stage: credit RAM write and credit word request
    if write_stage.valid then
      ram[write_stage.path] := write_stage.counters;
      if write_stage.request then
        if !credit_word.valid then
          credit_word.valid := true;
          credit_word.path := write_stage.path;
          credit_word.total := write_stage.counters.granted;
        elsif MERGE_WAITING & credit_word.path = write_stage.path then
          credit_word.total := write_stage.counters.granted;
        else
          pending[write_stage.path] := true;
        end;
      end;
    end;

    -- issue stage: credit RAM read address. A receive-side event cannot
    -- wait, a free can
    clear_update(next_read);
    issue_route := route != NO_EVENT;
    if issue_route then
      issue_path := route_path;
    elsif free_held.valid then
      issue_path := free_held.path;
    elsif free_valid then
      issue_path := free_path;
    end;
    issue_freed := 0;
    if issue_route | free_held.valid | free_valid then
      if free_held.valid & free_held.path = issue_path & !(HOLD_FREE_AT_CHECK & issue_route & route = CHECK) then
        issue_freed := free_held.freed;
        clear_free(free_held);
      end;
      if free_valid & free_path = issue_path & !(HOLD_FREE_AT_CHECK & issue_route & route = CHECK) then
        issue_freed := freed;
      elsif free_valid then
        free_held.valid := true;
        free_held.path := free_path;
        free_held.freed := freed;
      end;
      next_read.valid := true;
      next_read.path := issue_path;
      if issue_route then
        next_read.route := route;
        next_read.value := value;
      else
        next_read.route := NO_EVENT;
        next_read.value := 0;
      end;
      next_read.freed := issue_freed;
      next_read.reissue := false;
    elsif REISSUE_PENDING & !credit_word.valid & exists p: path_t do pending[p] end then
      for p: path_t do
        if pending[p] & !next_read.valid then
          next_read.valid := true;
          next_read.path := p;
          next_read.route := NO_EVENT;
          next_read.value := 0;
          next_read.freed := 0;
          next_read.reissue := true;
          pending[p] := false;
        end;
      end;
    end;
    if next_read.valid then
      issue_path := next_read.path;
      next_read.stale := write_stage.valid & write_stage.path = issue_path;
      -- the free is an event of its own, so a refused check never takes it along
      truth[issue_path] := apply(apply(truth[issue_path], next_read.route, next_read.value, 0),
                                 NO_EVENT, 0, next_read.freed);
    end;

    -- registers
    write_stage := next_write;
    read_stage := next_read;
    normalize();
  end;
end;

invariant "an idle path's credit word carries its granted total"
  forall p: path_t do
    (!busy(p) & !pending[p] & !(credit_word.valid & credit_word.path = p))
    -> sent[p] = ram[p].granted
  end;

invariant "a waiting credit word carries the latest total"
  forall p: path_t do
    (credit_word.valid & credit_word.path = p & !busy(p))
    -> credit_word.total = ram[p].granted
  end;

invariant "credit RAM holds every count"
  forall p: path_t do
    !busy(p) -> ram[p] = truth[p]
  end;

liveness "the pipeline drains"
  !credit_word.valid & !read_stage.valid & !write_stage.valid
  & !free_held.valid & forall p: path_t do !pending[p] end;
