-- SIZES

const
  QUEUE: 2;           -- formed runs waiting for issue
  SPLITS: 2;          -- split-list entries
  MAP_ENTRIES: 2;     -- element-map entries
  FAULTS: 2;          -- fault-ring entries
  LINES: 2;           -- line-ring entries
  CREDITS: 2;
  BURST_LINES: 2;
  ORDERS: 4;          -- run numbers that the order checks tell apart
  DRAIN_CYCLES: 64;

-- READINGS

-- Each constant holds the reading of the specification that we chose. model/run.sh flips each
-- one in a copy of this file to show the failure that the other reading gives.
const
  FLUSH_FREES_ARRIVED: true;    -- false: a flush leaves arrived entries to the extract
  RESPONSE_BYPASS: true;        -- false: a run formed in its page's response cycle misses it
  FLUSH_CANCELS_READ: true;     -- false: an element-map read in flight at a flush still lands
  FLUSH_MOVES_EXTRACT: true;    -- false: the extract keeps its line across a flush

-- L2 AND TLB EVENTS

-- One event a cycle: nothing, a credit, a line return or a translation response.
const
  EVENT_NONE: 0;
  EVENT_CREDIT: 1;
  EVENT_LINE: 2;
  EVENT_READY: EVENT_LINE + LINES;
  EVENT_FAULT: EVENT_READY + SPLITS;
  EVENTS: EVENT_FAULT + SPLITS;

-- TYPES

type
  order_t: 0..ORDERS - 1;
  queue_t: 0..QUEUE - 1;
  split_t: 0..SPLITS - 1;
  map_t: 0..MAP_ENTRIES - 1;
  fault_t: 0..FAULTS - 1;
  line_t: 0..LINES - 1;
  length_t: 1..BURST_LINES;
  position_t: 0..BURST_LINES - 1;
  credit_t: 0..CREDITS;
  event_t: 0..EVENTS - 1;

  front_t: enum { FRONT_STALL, RUN_ONE, RUN_ONE_PAGE_END, RUN_TWO, RUN_TWO_PAGE_END };

  run_t: record
    split: split_t;
    length: length_t;
    translated: boolean;
    fault: boolean;
    page_end: boolean;
  end;

  -- queued: the request waits to ride on a beat; carried: it is in the request register
  split_state_t: enum { SPLIT_FREE, SPLIT_QUEUED, SPLIT_CARRIED, SPLIT_WAITING, SPLIT_TRANSLATED,
                        SPLIT_CLOSED, SPLIT_DROPPED };

  split_list_t: array[split_t] of split_state_t;

  -- Order and dropped are check fields with no place in the hardware. Order counts runs from the
  -- one the extract takes next, and dropped marks an entry that outlived a flush.
  map_entry_t: record
    marker: boolean;
    length: length_t;
    order: order_t;
    dropped: boolean;
  end;

  fault_entry_t: record
    order: order_t;
  end;

  line_state_t: enum { LINE_FREE, LINE_RESERVED, LINE_ARRIVED, LINE_DISCARDED };

  line_entry_t: record
    state: line_state_t;
    order: order_t;
    dropped: boolean;
  end;

  line_ring_t: array[line_t] of line_entry_t;

  vlu_t: record
    page_open: boolean;           -- attributes of the page being formed
    page_split: split_t;
    page_translated: boolean;
    page_fault: boolean;
    queue: array[queue_t] of run_t;
    waiting: 0..QUEUE;

    split: split_list_t;
    split_head: split_t;
    split_used: 0..SPLITS;

    map: array[map_t] of map_entry_t;         -- oldest first
    map_used: 0..MAP_ENTRIES;

    fault: array[fault_t] of fault_entry_t;   -- oldest first
    fault_used: 0..FAULTS;

    beat_valid: boolean;
    beat_burst: boolean;
    beat_first: line_t;
    beat_length: length_t;
    beat_xlat: boolean;
    beat_split: split_t;
    credits: credit_t;

    line: line_ring_t;
    line_tail: line_t;
    input_valid: boolean;         -- line input register
    input_line: line_t;

    pointer: line_t;              -- next line the extract reads
    read_valid: boolean;          -- element-map read in flight
    read_entry: map_entry_t;
    next_valid: boolean;
    next_entry: map_entry_t;
    current_valid: boolean;
    current: map_entry_t;
    done: position_t;             -- lines of the current burst finished

    line_pending: array[line_t] of boolean;
    xlat_pending: array[split_t] of boolean;
    owed: credit_t;               -- credits the L2 still has to return

    issued: order_t;              -- order of the next run to issue
  end;

-- STATE

var
  vlu: vlu_t;

-- HELPERS

function free_lines_at_tail(line: line_ring_t; tail: line_t): 0..LINES;
var
  count: 0..LINES;
begin
  count := 0;
  while count < LINES & line[(tail + count) % LINES].state = LINE_FREE do
    count := count + 1;
  end;
  return count;
end;

-- SPLITS when no request is queued
function oldest_queued(split: split_list_t; head: split_t; used: 0..SPLITS): 0..SPLITS;
var
  index: split_t;
begin
  for n := 0 to SPLITS - 1 do
    index := (head + n) % SPLITS;
    if n < used & split[index] = SPLIT_QUEUED then
      return index;
    end;
  end;
  return SPLITS;
end;

-- The L2 answers translations first, then lines, then returns credits.
function drain_event(v: vlu_t): event_t;
begin
  for i: split_t do
    if v.xlat_pending[i] then
      return EVENT_READY + i;
    end;
  end;
  for e: line_t do
    if v.line_pending[e] then
      return EVENT_LINE + e;
    end;
  end;
  if v.owed > 0 then
    return EVENT_CREDIT;
  end;
  return EVENT_NONE;
end;

function possible(front: front_t; event: event_t; flush: boolean): boolean;
var
  allowed: boolean;
begin
  allowed := front = FRONT_STALL
           | (!flush & vlu.waiting < QUEUE & (vlu.page_open | vlu.split_used < SPLITS));

  if event = EVENT_CREDIT then
    allowed := allowed & vlu.owed > 0;
  elsif event >= EVENT_LINE & event < EVENT_READY then
    allowed := allowed & vlu.line_pending[event - EVENT_LINE];
  elsif event >= EVENT_READY & event < EVENT_FAULT then
    allowed := allowed & vlu.xlat_pending[event - EVENT_READY];
  elsif event >= EVENT_FAULT then
    allowed := allowed & vlu.xlat_pending[event - EVENT_FAULT];
  end;
  return allowed;
end;

procedure pop_map(var v: vlu_t);
begin
  for n := 1 to MAP_ENTRIES do
    if n < MAP_ENTRIES then
      v.map[n - 1] := v.map[n];
    end;
  end;
  undefine v.map[MAP_ENTRIES - 1];
  v.map_used := v.map_used - 1;
end;

procedure pop_fault(var v: vlu_t);
begin
  for n := 1 to FAULTS do
    if n < FAULTS then
      v.fault[n - 1] := v.fault[n];
    end;
  end;
  undefine v.fault[FAULTS - 1];
  v.fault_used := v.fault_used - 1;
end;

procedure shift_order(var order: order_t);
begin
  order := (order + ORDERS - 1) % ORDERS;
end;

-- The extract took the run numbered 0, so every number moves down by one.
procedure renumber(var v: vlu_t);
begin
  shift_order(v.issued);
  for n := 0 to MAP_ENTRIES - 1 do
    if n < v.map_used then
      shift_order(v.map[n].order);
    end;
  end;
  for n := 0 to FAULTS - 1 do
    if n < v.fault_used then
      shift_order(v.fault[n].order);
    end;
  end;
  for e: line_t do
    if v.line[e].state = LINE_RESERVED | v.line[e].state = LINE_ARRIVED then
      shift_order(v.line[e].order);
    end;
  end;
  if v.read_valid then
    shift_order(v.read_entry.order);
  end;
  if v.next_valid then
    shift_order(v.next_entry.order);
  end;
  shift_order(v.current.order);
end;

procedure free_line(var v: vlu_t; e: line_t);
begin
  undefine v.line[e];
  v.line[e].state := LINE_FREE;
end;

procedure clear_beat(var v: vlu_t);
begin
  v.beat_valid := false;
  v.beat_burst := false;
  v.beat_xlat := false;
  undefine v.beat_first;
  undefine v.beat_length;
  undefine v.beat_split;
end;

procedure clear_front(var v: vlu_t);
begin
  v.page_open := false;
  undefine v.page_split;
  undefine v.page_translated;
  undefine v.page_fault;
  undefine v.queue;
  v.waiting := 0;
end;

procedure clear_extract(var v: vlu_t);
begin
  v.next_valid := false;
  undefine v.next_entry;
  v.current_valid := false;
  undefine v.current;
  undefine v.done;
end;

-- START

startstate "reset"
begin
  undefine vlu;
  clear_front(vlu);

  for i: split_t do
    vlu.split[i] := SPLIT_FREE;
    vlu.xlat_pending[i] := false;
  end;
  vlu.split_head := 0;
  vlu.split_used := 0;

  vlu.map_used := 0;
  vlu.fault_used := 0;

  clear_beat(vlu);
  vlu.credits := 0;
  vlu.owed := CREDITS;

  for e: line_t do
    free_line(vlu, e);
    vlu.line_pending[e] := false;
  end;
  vlu.line_tail := 0;
  vlu.input_valid := false;

  vlu.pointer := 0;
  vlu.read_valid := false;
  clear_extract(vlu);

  vlu.issued := 0;
end;

-- CLOCK

-- Every register takes its next value from the state of the previous cycle, held in old.
procedure clock(var v: vlu_t; front: front_t; event: event_t; flush: boolean);
var
  old: vlu_t;
  leaving: boolean;
  response: boolean;
  response_split: split_t;
  response_fault: boolean;
  run: run_t;
  issue_burst: boolean;
  issue_marker: boolean;
  xlat: 0..SPLITS;
  index: 0..LINES;
  split_tail: split_t;
  finished: boolean;
  take: boolean;
begin
  old := v;

  -- REQUEST PORT

  leaving := old.beat_valid & old.credits > 0;
  if leaving then
    v.credits := v.credits - 1;
    v.owed := v.owed + 1;
    if old.beat_burst then
      for j := 0 to BURST_LINES - 1 do
        if j < old.beat_length then
          index := (old.beat_first + j) % LINES;
          assert !old.line_pending[index] "line-ring entry has two outstanding requests";
          v.line_pending[index] := true;
        end;
      end;
    end;
    if old.beat_xlat then
      assert !old.xlat_pending[old.beat_split] "split-list entry has two outstanding requests";
      assert old.split[old.beat_split] = SPLIT_CARRIED "sent translation request has no entry";
      v.xlat_pending[old.beat_split] := true;
      v.split[old.beat_split] := SPLIT_WAITING;
    end;
    clear_beat(v);
  end;

  if event = EVENT_CREDIT then
    assert v.credits < CREDITS "credit counter above its maximum";
    v.credits := v.credits + 1;
    v.owed := v.owed - 1;
  end;

  -- TRANSLATION RESPONSE

  response := false;
  if event >= EVENT_READY then
    if event < EVENT_FAULT then
      response_split := event - EVENT_READY;
      response_fault := false;
    else
      response_split := event - EVENT_FAULT;
      response_fault := true;
    end;
    v.xlat_pending[response_split] := false;

    switch old.split[response_split]
    case SPLIT_WAITING:
      response := true;
      v.split[response_split] := SPLIT_TRANSLATED;
    case SPLIT_DROPPED:
      v.split[response_split] := SPLIT_FREE;
    else
      error "translation response that no entry waits for";
    end;
  end;

  -- LINE INPUT

  -- A return is checked as it enters the line input register. We mark it arrived in the next
  -- cycle, one cycle early, which saves a stage of states and changes no ring rule.
  v.input_valid := false;
  undefine v.input_line;
  if event >= EVENT_LINE & event < EVENT_READY then
    index := event - EVENT_LINE;
    v.line_pending[index] := false;
    assert old.line[index].state = LINE_RESERVED | old.line[index].state = LINE_DISCARDED
           "line return that no entry waits for";
    v.input_valid := true;
    v.input_line := index;
  end;

  if old.input_valid then
    switch old.line[old.input_line].state
    case LINE_RESERVED:
      v.line[old.input_line].state := LINE_ARRIVED;
    case LINE_DISCARDED:
      free_line(v, old.input_line);
    else
      error "arrived line has no entry";
    end;
  end;

  -- EXTRACT

  finished := false;
  if old.current_valid then
    if old.current.marker then
      finished := true;
    elsif old.line[old.pointer].state = LINE_ARRIVED then
      alias line: old.line[old.pointer] do
        assert !line.dropped & line.order = old.current.order
               "extract reads a line of another burst";
      end;
      free_line(v, old.pointer);
      v.pointer := (old.pointer + 1) % LINES;
      if old.done + 1 = old.current.length then
        finished := true;
      else
        v.done := old.done + 1;
      end;
    end;
  end;

  take := old.next_valid & (!old.current_valid | finished);
  if take then
    assert !old.next_entry.dropped "extract takes an entry of a dropped load";
    assert old.next_entry.order = 0 "extract takes an entry out of order";
    v.current_valid := true;
    v.current := old.next_entry;
    v.done := 0;
  elsif finished then
    v.current_valid := false;
    undefine v.current;
    undefine v.done;
  end;

  if old.read_valid then
    assert !old.next_valid | take "element-map read lands on a full register";
    v.next_valid := true;
    v.next_entry := old.read_entry;
    v.read_valid := false;
    undefine v.read_entry;
  elsif take then
    v.next_valid := false;
    undefine v.next_entry;
  end;

  if !old.read_valid & old.map_used > 0 & (!old.next_valid | take) then
    v.read_valid := true;
    v.read_entry := old.map[0];
    pop_map(v);
  end;

  -- COMMIT

  if finished & old.current.marker then
    alias head: old.fault[0] do
      assert old.fault_used > 0 & head.order = old.current.order
             "fault-ring head does not match the marker";
    end;
    pop_fault(v);
  end;

  -- ISSUE

  issue_burst := false;
  issue_marker := false;
  if !flush & old.waiting > 0 then
    run := old.queue[0];
    if run.translated & run.fault then
      issue_marker := old.map_used < MAP_ENTRIES & old.fault_used < FAULTS;
    elsif run.translated then
      issue_burst := old.credits > 0
                   & free_lines_at_tail(old.line, old.line_tail) >= run.length
                   & old.map_used < MAP_ENTRIES
                   & (!old.beat_valid | leaving);
    end;
  end;

  if issue_marker | issue_burst then
    alias entry: v.map[v.map_used] do
      assert isundefined(entry.marker) "element-map entry overwritten";
      entry.marker := issue_marker;
      entry.order := old.issued;
      entry.dropped := false;
      if issue_burst then
        entry.length := run.length;
      end;
    end;
    v.map_used := v.map_used + 1;
    v.issued := (old.issued + 1) % ORDERS;

    if run.page_end then
      assert old.split[run.split] = SPLIT_TRANSLATED "page record written before its translation";
      v.split[run.split] := SPLIT_CLOSED;
    end;

    for n := 1 to QUEUE do
      if n < QUEUE then
        v.queue[n - 1] := old.queue[n];
      end;
    end;
    undefine v.queue[QUEUE - 1];
    v.waiting := old.waiting - 1;
  end;

  if issue_marker then
    alias entry: v.fault[v.fault_used] do
      assert isundefined(entry.order) "fault-ring entry overwritten";
      entry.order := old.issued;
    end;
    v.fault_used := v.fault_used + 1;
  end;

  if issue_burst then
    for j := 0 to BURST_LINES - 1 do
      if j < run.length then
        alias line: v.line[(old.line_tail + j) % LINES] do
          assert old.line[(old.line_tail + j) % LINES].state = LINE_FREE "line-ring entry overwritten";
          line.state := LINE_RESERVED;
          line.order := old.issued;
          line.dropped := false;
        end;
      end;
    end;
    v.line_tail := (old.line_tail + run.length) % LINES;

    clear_beat(v);
    v.beat_valid := true;
    v.beat_burst := true;
    v.beat_first := old.line_tail;
    v.beat_length := run.length;
  end;

  -- A translation request rides on a new burst beat, or takes a beat of its own.
  xlat := oldest_queued(old.split, old.split_head, old.split_used);
  if !flush & xlat < SPLITS & (issue_burst | !old.beat_valid | leaving) then
    if !issue_burst then
      clear_beat(v);
      v.beat_valid := true;
    end;
    v.beat_xlat := true;
    v.beat_split := xlat;
    v.split[xlat] := SPLIT_CARRIED;
  end;

  -- RUN FORMING

  if response then
    for n := 0 to QUEUE - 1 do
      if n < v.waiting & v.queue[n].split = response_split then
        v.queue[n].translated := true;
        v.queue[n].fault := response_fault;
      end;
    end;
  end;

  if front != FRONT_STALL then
    undefine run;
    run.length := (front = RUN_TWO | front = RUN_TWO_PAGE_END) ? 2 : 1;
    run.page_end := front = RUN_ONE_PAGE_END | front = RUN_TWO_PAGE_END;
    if old.page_open then
      run.split := old.page_split;
      if RESPONSE_BYPASS & response & response_split = old.page_split then
        run.translated := true;
        run.fault := response_fault;
      else
        run.translated := old.page_translated;
        run.fault := old.page_fault;
      end;
    else
      split_tail := (old.split_head + old.split_used) % SPLITS;
      assert old.split[split_tail] = SPLIT_FREE "split-list entry overwritten";
      v.split[split_tail] := SPLIT_QUEUED;
      v.split_used := v.split_used + 1;
      run.split := split_tail;
      run.translated := false;
      run.fault := false;
      v.page_open := true;
      v.page_split := split_tail;
      v.page_translated := false;
      v.page_fault := false;
    end;
    if run.page_end then
      v.page_open := false;
      undefine v.page_split;
      undefine v.page_translated;
      undefine v.page_fault;
    end;

    v.queue[v.waiting] := run;
    v.waiting := v.waiting + 1;
  end;

  if response & v.page_open & v.page_split = response_split then
    v.page_translated := true;
    v.page_fault := response_fault;
  end;

  -- RECORD WALKER

  if old.split_used > 0
     & (old.split[old.split_head] = SPLIT_CLOSED | old.split[old.split_head] = SPLIT_FREE) then
    v.split[old.split_head] := SPLIT_FREE;
    v.split_head := (old.split_head + 1) % SPLITS;
    v.split_used := v.split_used - 1;
  end;

  -- RUN NUMBERS

  if take then
    renumber(v);
  end;

  -- FLUSH

  if flush then
    clear_front(v);

    undefine v.map;
    v.map_used := 0;
    undefine v.fault;
    v.fault_used := 0;

    for i: split_t do
      switch v.split[i]
      case SPLIT_QUEUED, SPLIT_CARRIED, SPLIT_TRANSLATED:
        v.split[i] := SPLIT_FREE;
      case SPLIT_WAITING:
        v.split[i] := SPLIT_DROPPED;
      else
      end;
    end;

    -- The burst of a waiting beat still leaves, because its discarded entries need their lines.
    if v.beat_burst then
      v.beat_xlat := false;
      undefine v.beat_split;
    else
      clear_beat(v);
    end;

    for e: line_t do
      switch v.line[e].state
      case LINE_RESERVED:
        undefine v.line[e];
        v.line[e].state := LINE_DISCARDED;
      case LINE_ARRIVED:
        if FLUSH_FREES_ARRIVED then
          free_line(v, e);
        else
          v.line[e].dropped := true;
        end;
      else
      end;
    end;

    clear_extract(v);
    if FLUSH_CANCELS_READ then
      v.read_valid := false;
      undefine v.read_entry;
    elsif v.read_valid then
      v.read_entry.dropped := true;
    end;
    if FLUSH_MOVES_EXTRACT then
      v.pointer := v.line_tail;
    end;

    v.issued := 0;
  end;
end;

ruleset front: front_t; event: event_t; flush: boolean do
  rule "cycle"
    possible(front, event, flush)
  ==>
  begin
    clock(vlu, front, event, flush);
  end;
end;

-- PROPERTIES

function idle(v: vlu_t): boolean;
begin
  return v.waiting = 0
       & !v.page_open
       & v.split_used = 0
       & v.map_used = 0
       & v.fault_used = 0
       & !v.beat_valid
       & v.credits = CREDITS
       & !v.input_valid
       & !v.read_valid & !v.next_valid & !v.current_valid
       & (forall e: line_t do v.line[e].state = LINE_FREE & !v.line_pending[e] end)
       & (forall i: split_t do !v.xlat_pending[i] end);
end;

-- A flush empties the unit from any state, so a deadlock shows only on paths without one. From
-- each state we run the clock with no flush, with the front end only closing its open page and
-- with the L2 answering in a fixed order, and the unit must come to idle.
function drains(): boolean;
var
  v: vlu_t;
begin
  v := vlu;
  for cycle := 1 to DRAIN_CYCLES do
    if idle(v) then
      return true;
    end;
    clock(v, (v.page_open & v.waiting < QUEUE) ? RUN_ONE_PAGE_END : FRONT_STALL, drain_event(v), false);
  end;
  return idle(v);
end;

invariant "credits held and owed stay within the maximum"
  vlu.credits + vlu.owed <= CREDITS;

invariant "no table holds an entry of a dropped load"
  (vlu.next_valid -> !vlu.next_entry.dropped)
  & (vlu.current_valid -> !vlu.current.dropped)
  & (forall e: line_t do
     (vlu.line[e].state = LINE_RESERVED | vlu.line[e].state = LINE_ARRIVED)
     -> !vlu.line[e].dropped end);

invariant "line on its way owns its entry"
  forall e: line_t do
    (vlu.line_pending[e] | (vlu.input_valid & vlu.input_line = e))
    -> (vlu.line[e].state = LINE_RESERVED | vlu.line[e].state = LINE_DISCARDED)
  end;

invariant "discarded entry has its line coming"
  forall e: line_t do
    vlu.line[e].state = LINE_DISCARDED
    -> (vlu.line_pending[e] | (vlu.input_valid & vlu.input_line = e)
        | (vlu.beat_valid & vlu.beat_burst & (e + LINES - vlu.beat_first) % LINES < vlu.beat_length))
  end;

invariant "translation on its way owns its entry"
  forall i: split_t do
    vlu.xlat_pending[i] -> (vlu.split[i] = SPLIT_WAITING | vlu.split[i] = SPLIT_DROPPED)
  end;

invariant "unit drains to idle without a flush"
  drains();
