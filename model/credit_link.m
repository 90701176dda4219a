-- SIZES

const
  SLOTS: 1;
  LINES: 2;           -- line-ring entries per slot
  SPLITS: 2;          -- split-list entries per slot
  RUNS: 2;            -- formed runs waiting per slot
  CREDITS: 2;
  PAGES: 2;
  BURST_LINES: 2;

-- READINGS

-- Each constant holds the reading of the specification that we chose. model/run.sh flips each
-- one in a copy of this file to show the failure that the other reading gives.
const
  RESERVE_AT_TAIL: true;        -- false: every free entry counts toward a reservation
  RESPONSE_AFTER_SEND: true;    -- false: an allocated entry takes a response at once
  FLUSH_SENDS_BURST: true;      -- false: a flush empties the request register

-- TYPES

type
  slot_t: scalarset(SLOTS);
  page_t: scalarset(PAGES);
  line_t: 0..LINES - 1;
  split_t: 0..SPLITS - 1;
  position_t: 0..BURST_LINES - 1;
  length_t: 1..BURST_LINES;
  credit_t: 0..CREDITS;

  line_state_t: enum { LINE_FREE, LINE_RESERVED, LINE_ARRIVED, LINE_DISCARDED };

  line_entry_t: record
    state: line_state_t;
    page: page_t;       -- address of the line it waits for
    position: position_t;
  end;

  line_ring_t: record
    entry: array[line_t] of line_entry_t;
    tail: line_t;
    extract: line_t;    -- next line the extract reads
  end;

  -- queued: the request waits to ride on a beat; carried: it is in the request register
  split_state_t: enum { SPLIT_FREE, SPLIT_QUEUED, SPLIT_CARRIED, SPLIT_WAITING, SPLIT_READY,
                        SPLIT_FAULTED, SPLIT_CLOSED, SPLIT_DROPPED };

  split_entry_t: record
    state: split_state_t;
    page: page_t;
  end;

  split_list_t: record
    entry: array[split_t] of split_entry_t;
    head: split_t;
    used: 0..SPLITS;
  end;

  run_t: record
    split: split_t;
    length: length_t;
    last: boolean;      -- last run of its page
  end;

  slot_state_t: record
    lines: line_ring_t;
    splits: split_list_t;
    run: array[0..RUNS - 1] of run_t;
    waiting: 0..RUNS;
    open: boolean;      -- the newest page takes further runs
  end;

  beat_t: record
    valid: boolean;
    burst: boolean;
    burst_slot: slot_t;
    first: line_t;
    length: length_t;
    page: page_t;
    xlat: boolean;
    xlat_slot: slot_t;
    split: split_t;
  end;

  -- stale: accepted by the L2 before the last core reset
  request_state_t: enum { REQUEST_NONE, REQUEST_CURRENT, REQUEST_STALE };

  line_request_t: record
    state: request_state_t;
    page: page_t;
    position: position_t;
  end;

  xlat_request_t: record
    state: request_state_t;
    page: page_t;
  end;

-- STATE

var
  unit: array[slot_t] of slot_state_t;
  beat: beat_t;
  credits: credit_t;

  line_request: array[slot_t] of array[line_t] of line_request_t;
  xlat_request: array[slot_t] of array[split_t] of xlat_request_t;
  owed: credit_t;       -- credits the L2 still has to return
  draining: boolean;    -- the L2 delivers old responses before it grants afresh

  drain_only: boolean;  -- no flush, reset or new page from here on

-- HELPERS

function lines_free(p: slot_t): 0..LINES;
var
  count: 0..LINES;
begin
  count := 0;
  if RESERVE_AT_TAIL then
    while count < LINES
          & unit[p].lines.entry[(unit[p].lines.tail + count) % LINES].state = LINE_FREE do
      count := count + 1;
    end;
  else
    for e: line_t do
      if unit[p].lines.entry[e].state = LINE_FREE then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function newest_split(p: slot_t): split_t;
begin
  return (unit[p].splits.head + unit[p].splits.used + SPLITS - 1) % SPLITS;
end;

-- SPLITS when the slot has no queued request
function oldest_queued(p: slot_t): 0..SPLITS;
var
  index: split_t;
begin
  for n := 0 to SPLITS - 1 do
    index := (unit[p].splits.head + n) % SPLITS;
    if n < unit[p].splits.used & unit[p].splits.entry[index].state = SPLIT_QUEUED then
      return index;
    end;
  end;
  return SPLITS;
end;

function burst_ready(p: slot_t): boolean;
begin
  return unit[p].waiting > 0
       & unit[p].splits.entry[unit[p].run[0].split].state = SPLIT_READY
       & credits > 0
       & lines_free(p) >= unit[p].run[0].length;
end;

procedure clear_beat();
begin
  undefine beat;
  beat.valid := false;
  beat.burst := false;
  beat.xlat := false;
end;

procedure free_line(p: slot_t; e: line_t);
begin
  undefine unit[p].lines.entry[e];
  unit[p].lines.entry[e].state := LINE_FREE;
end;

procedure free_split(p: slot_t; i: split_t);
begin
  undefine unit[p].splits.entry[i];
  unit[p].splits.entry[i].state := SPLIT_FREE;
end;

procedure clear_runs(p: slot_t);
begin
  undefine unit[p].run;
  unit[p].waiting := 0;
  unit[p].open := false;
end;

procedure reset_slot(p: slot_t);
begin
  for e: line_t do
    free_line(p, e);
  end;
  unit[p].lines.tail := 0;
  unit[p].lines.extract := 0;

  for i: split_t do
    free_split(p, i);
  end;
  unit[p].splits.head := 0;
  unit[p].splits.used := 0;

  clear_runs(p);
end;

procedure add_run(p: slot_t; split: split_t; length: length_t; last: boolean);
begin
  alias run: unit[p].run[unit[p].waiting] do
    run.split := split;
    run.length := length;
    run.last := last;
  end;
  unit[p].waiting := unit[p].waiting + 1;
end;

-- The record of a page is written when its last run leaves issue.
procedure pop_run(p: slot_t);
begin
  if unit[p].run[0].last then
    unit[p].splits.entry[unit[p].run[0].split].state := SPLIT_CLOSED;
  end;

  for n := 1 to RUNS do
    if n < RUNS then
      unit[p].run[n - 1] := unit[p].run[n];
    end;
  end;
  undefine unit[p].run[RUNS - 1];
  unit[p].waiting := unit[p].waiting - 1;
end;

-- START

startstate "power up"
begin
  for p: slot_t do
    reset_slot(p);
    for e: line_t do
      undefine line_request[p][e];
      line_request[p][e].state := REQUEST_NONE;
    end;
    for i: split_t do
      undefine xlat_request[p][i];
      xlat_request[p][i].state := REQUEST_NONE;
    end;
  end;
  clear_beat();
  credits := 0;
  owed := CREDITS;
  draining := false;
  drain_only := false;
end;

-- RUN FORMING

ruleset p: slot_t; page: page_t; length: length_t; last: boolean do
  rule "run on a new page"
    !drain_only
    & !unit[p].open
    & unit[p].waiting < RUNS
    & unit[p].splits.used < SPLITS
  ==>
  var
    split: split_t;
  begin
    split := (unit[p].splits.head + unit[p].splits.used) % SPLITS;
    assert unit[p].splits.entry[split].state = SPLIT_FREE "split-list entry overwritten";
    unit[p].splits.entry[split].state := SPLIT_QUEUED;
    unit[p].splits.entry[split].page := page;
    unit[p].splits.used := unit[p].splits.used + 1;

    add_run(p, split, length, last);
    unit[p].open := !last;
  end;
end;

ruleset p: slot_t; length: length_t; last: boolean do
  rule "run on the open page"
    unit[p].open
    & unit[p].waiting < RUNS
  ==>
  begin
    add_run(p, newest_split(p), length, last);
    unit[p].open := !last;
  end;
end;

-- ISSUE

ruleset p: slot_t do
  rule "issue burst"
    !beat.valid & burst_ready(p)
  ==>
  var
    first: line_t;
    index: line_t;
  begin
    first := unit[p].lines.tail;
    alias run: unit[p].run[0]; page: unit[p].splits.entry[unit[p].run[0].split].page do
      for j := 0 to BURST_LINES - 1 do
        if j < run.length then
          index := (first + j) % LINES;
          assert unit[p].lines.entry[index].state = LINE_FREE "line-ring entry overwritten";
          unit[p].lines.entry[index].state := LINE_RESERVED;
          unit[p].lines.entry[index].page := page;
          unit[p].lines.entry[index].position := j;
        end;
      end;
      unit[p].lines.tail := (first + run.length) % LINES;

      clear_beat();
      beat.valid := true;
      beat.burst := true;
      beat.burst_slot := p;
      beat.first := first;
      beat.length := run.length;
      beat.page := page;
    end;
    pop_run(p);
  end;

  rule "issue fault marker"
    unit[p].waiting > 0
    & unit[p].splits.entry[unit[p].run[0].split].state = SPLIT_FAULTED
  ==>
  begin
    pop_run(p);
  end;

  rule "translation request rides"
    beat.valid & !beat.xlat & oldest_queued(p) < SPLITS
  ==>
  var
    split: split_t;
  begin
    split := oldest_queued(p);
    unit[p].splits.entry[split].state := SPLIT_CARRIED;
    beat.xlat := true;
    beat.xlat_slot := p;
    beat.split := split;
  end;

  rule "translation request alone"
    !beat.valid
    & oldest_queued(p) < SPLITS
    & forall q: slot_t do !burst_ready(q) end
  ==>
  var
    split: split_t;
  begin
    split := oldest_queued(p);
    unit[p].splits.entry[split].state := SPLIT_CARRIED;
    clear_beat();
    beat.valid := true;
    beat.xlat := true;
    beat.xlat_slot := p;
    beat.split := split;
  end;
end;

-- REQUEST PORT

rule "send beat"
  beat.valid & credits > 0
==>
var
  index: line_t;
begin
  credits := credits - 1;
  owed := owed + 1;

  if beat.burst then
    for j := 0 to BURST_LINES - 1 do
      if j < beat.length then
        index := (beat.first + j) % LINES;
        alias request: line_request[beat.burst_slot][index] do
          assert request.state = REQUEST_NONE "line-ring entry has two outstanding requests";
          request.state := REQUEST_CURRENT;
          request.page := beat.page;
          request.position := j;
        end;
      end;
    end;
  end;

  if beat.xlat then
    alias request: xlat_request[beat.xlat_slot][beat.split];
          entry: unit[beat.xlat_slot].splits.entry[beat.split] do
      assert request.state = REQUEST_NONE "split-list entry has two outstanding requests";
      assert entry.state = SPLIT_CARRIED "sent translation request has no entry";
      request.state := REQUEST_CURRENT;
      request.page := entry.page;
      entry.state := SPLIT_WAITING;
    end;
  end;

  clear_beat();
end;

-- L2 AND TLB

rule "credit returns"
  owed > 0 & !draining
==>
begin
  assert credits < CREDITS "credit counter above its maximum";
  credits := credits + 1;
  owed := owed - 1;
end;

rule "credits granted after a reset"
  draining
  & forall p: slot_t do
      (forall e: line_t do line_request[p][e].state = REQUEST_NONE end)
      & (forall i: split_t do xlat_request[p][i].state = REQUEST_NONE end)
    end
==>
begin
  draining := false;
  owed := CREDITS;
end;

-- A well-behaved L2 returns each line once, so every return the unit drops is one from before a
-- core reset, and any other unexpected return is an error of the unit.
ruleset p: slot_t; e: line_t do
  rule "line returns"
    line_request[p][e].state != REQUEST_NONE
  ==>
  begin
    alias request: line_request[p][e]; entry: unit[p].lines.entry[e] do
      if request.state = REQUEST_STALE then
        assert entry.state != LINE_RESERVED & entry.state != LINE_DISCARDED
               "line from before a core reset lands in a new entry";
      else
        switch entry.state
        case LINE_RESERVED:
          assert entry.page = request.page & entry.position = request.position
                 "line is not the one its burst asked for";
          entry.state := LINE_ARRIVED;
        case LINE_DISCARDED:
          free_line(p, e);
        else
          error "line return that no entry waits for";
        end;
      end;
      undefine request;
      request.state := REQUEST_NONE;
    end;
  end;
end;

ruleset p: slot_t; i: split_t; fault: boolean do
  rule "translation responds"
    xlat_request[p][i].state != REQUEST_NONE
  ==>
  begin
    alias request: xlat_request[p][i]; entry: unit[p].splits.entry[i] do
      if entry.state = SPLIT_WAITING
         | (!RESPONSE_AFTER_SEND & (entry.state = SPLIT_QUEUED | entry.state = SPLIT_CARRIED)) then
        assert request.state = REQUEST_CURRENT "translation from before a core reset taken for a new page";
        assert entry.page = request.page "translation is not the one its page asked for";
        if fault then
          entry.state := SPLIT_FAULTED;
        else
          entry.state := SPLIT_READY;
        end;
      elsif entry.state = SPLIT_DROPPED then
        assert request.state = REQUEST_CURRENT "translation from before a core reset frees an entry";
        free_split(p, i);
      else
        assert request.state = REQUEST_STALE "translation response that no entry waits for";
      end;
      undefine request;
      request.state := REQUEST_NONE;
    end;
  end;
end;

-- EXTRACT AND RECORD WALKER

ruleset p: slot_t do
  rule "extract consumes a line"
    unit[p].lines.entry[unit[p].lines.extract].state = LINE_ARRIVED
  ==>
  begin
    free_line(p, unit[p].lines.extract);
    unit[p].lines.extract := (unit[p].lines.extract + 1) % LINES;
  end;

  rule "record leaves the split list"
    unit[p].splits.used > 0
    & (unit[p].splits.entry[unit[p].splits.head].state = SPLIT_CLOSED
       | unit[p].splits.entry[unit[p].splits.head].state = SPLIT_FREE)
  ==>
  begin
    free_split(p, unit[p].splits.head);
    unit[p].splits.head := (unit[p].splits.head + 1) % SPLITS;
    unit[p].splits.used := unit[p].splits.used - 1;
  end;
end;

-- FLUSH AND RESET

rule "flush"
  !drain_only
==>
begin
  for p: slot_t do
    clear_runs(p);
    unit[p].lines.extract := unit[p].lines.tail;

    for e: line_t do
      switch unit[p].lines.entry[e].state
      case LINE_RESERVED:
        unit[p].lines.entry[e].state := LINE_DISCARDED;
      case LINE_ARRIVED:
        free_line(p, e);
      else
      end;
    end;

    for i: split_t do
      switch unit[p].splits.entry[i].state
      case SPLIT_QUEUED, SPLIT_CARRIED, SPLIT_READY, SPLIT_FAULTED:
        free_split(p, i);
      case SPLIT_WAITING:
        unit[p].splits.entry[i].state := SPLIT_DROPPED;
      else
      end;
    end;
  end;

  -- The burst of a waiting beat still leaves, because its discarded entries need their lines.
  if FLUSH_SENDS_BURST & beat.burst then
    beat.xlat := false;
    undefine beat.xlat_slot;
    undefine beat.split;
  else
    clear_beat();
  end;
end;

-- The L2 does not reset and still delivers what it accepted.
rule "core reset"
  !drain_only
==>
begin
  for p: slot_t do
    reset_slot(p);
    for e: line_t do
      if line_request[p][e].state = REQUEST_CURRENT then
        line_request[p][e].state := REQUEST_STALE;
      end;
    end;
    for i: split_t do
      if xlat_request[p][i].state = REQUEST_CURRENT then
        xlat_request[p][i].state := REQUEST_STALE;
      end;
    end;
  end;
  clear_beat();
  credits := 0;
  owed := 0;
  draining := true;
end;

-- A flush or a core reset empties the unit from any state, so a deadlock shows only on paths
-- without them.
rule "drain only"
  !drain_only
==>
begin
  drain_only := true;
end;

-- PROPERTIES

invariant "credits held and owed stay within the maximum"
  credits + owed <= CREDITS;

invariant "outstanding line owns its entry"
  forall p: slot_t do forall e: line_t do
    line_request[p][e].state = REQUEST_CURRENT
    -> (unit[p].lines.entry[e].state = LINE_RESERVED | unit[p].lines.entry[e].state = LINE_DISCARDED)
  end end;

invariant "discarded entry has its line coming"
  forall p: slot_t do forall e: line_t do
    unit[p].lines.entry[e].state = LINE_DISCARDED
    -> (line_request[p][e].state = REQUEST_CURRENT
        | (beat.valid & beat.burst & beat.burst_slot = p
           & (e + LINES - beat.first) % LINES < beat.length))
  end end;

invariant "outstanding translation owns its entry"
  forall p: slot_t do forall i: split_t do
    xlat_request[p][i].state = REQUEST_CURRENT
    -> (unit[p].splits.entry[i].state = SPLIT_WAITING | unit[p].splits.entry[i].state = SPLIT_DROPPED)
  end end;

liveness "link drains to idle without a flush or reset"
  drain_only
  & !beat.valid
  & !draining
  & credits = CREDITS
  & forall p: slot_t do
      (forall e: line_t do unit[p].lines.entry[e].state = LINE_FREE end)
      & unit[p].splits.used = 0
      & unit[p].waiting = 0
      & !unit[p].open
      & (forall e: line_t do line_request[p][e].state = REQUEST_NONE end)
      & (forall i: split_t do xlat_request[p][i].state = REQUEST_NONE end)
    end;
