-- Directory bank pipeline model

const
  SETS: 2;
  WAYS: 2;
  KEYS: 3;
  ENTRIES: 2;
  PARK_SLOTS: 4;
  SOURCES: 5;
  CHECK_LIVENESS: true;
  CHECK_PARK_WAIT: true;

  -- Fixes, each switched off by one fault run
  FIX_R1_FORWARD: true;
  FIX_R2_PARK_IN_D2: true;
  FIX_R12_GRANT: true;
  FIX_HOLD_ROW: true;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  -- KEYS stands for the power-on contents of a row
  tag_t: 0..KEYS;
  entry_t: scalarset(ENTRIES);
  park_t: scalarset(PARK_SLOTS);
  lookup_count_t: 0..SOURCES+1;

  op_t: enum { ALLOC, LOOKUP, RELEASE };
  answer_t: enum { HIT, MISS, FILL, FULL, RELEASED, RELEASE_MISS, PARK };

  row_t: array [way_t] of tag_t;

  lookup_t: record
    valid: boolean;
    op: op_t;
    key: key_t;
    -- tracker entry reserved for an allocation
    entry: entry_t;
  end;

  d2_t: record
    lookup: lookup_t;
    hold_valid: boolean;
    hold_row: row_t;
  end;

  d3_t: record
    lookup: lookup_t;
    answer: answer_t;
    way: way_t;
    row: row_t;
    wait_entry: entry_t;
    updated: boolean;
  end;

  write_buffer_t: record
    valid: boolean;
    set: set_t;
    row: row_t;
  end;

  park_record_t: record
    lookup: lookup_t;
    wait_entry: entry_t;
    ready: boolean;
  end;

  fill_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
  end;

  -- D2's view of one set
  view_t: record
    row: row_t;
    valid: array [way_t] of boolean;
    busy: array [way_t] of boolean;
    entry: array [way_t] of entry_t;
  end;

var
  sram: array [set_t] of row_t;
  sram_out: row_t;
  valid: array [set_t] of array [way_t] of boolean;
  busy: array [set_t] of array [way_t] of boolean;
  way_entry: array [set_t] of array [way_t] of entry_t;
  write_buffer: write_buffer_t;
  d1: lookup_t;
  d2: d2_t;
  d3: d3_t;
  park: array [park_t] of park_record_t;

  -- tracker: fills in flight
  fill: array [entry_t] of fill_t;

  -- checking only: the tag each live way must hold
  expected: array [set_t] of array [way_t] of tag_t;

-- Functions

function set_of(key: key_t): set_t;
begin
  if key < KEYS - 1 then return 0; else return 1; endif;
end;

function lookups_in_bank(): lookup_count_t;
var n: lookup_count_t;
begin
  n := 0;
  if d1.valid then n := n + 1; endif;
  if d2.lookup.valid then n := n + 1; endif;
  if d3.lookup.valid then n := n + 1; endif;
  for p: park_t do
    if park[p].lookup.valid then n := n + 1; endif;
  endfor;
  return n;
end;

function free_slots(): lookup_count_t;
var n: lookup_count_t;
begin
  n := 0;
  for p: park_t do
    if !park[p].lookup.valid then n := n + 1; endif;
  endfor;
  return n;
end;

function ready_slot(): boolean;
begin
  return exists p: park_t do park[p].lookup.valid & park[p].ready endexists;
end;

-- An entry is free when no lookup carries it and no fill holds it.
function entry_free(e: entry_t): boolean;
begin
  return !fill[e].valid
    & !(d1.valid & d1.op = ALLOC & d1.entry = e)
    & !(d2.lookup.valid & d2.lookup.op = ALLOC & d2.lookup.entry = e)
    & !(d3.lookup.valid & d3.lookup.op = ALLOC & d3.lookup.entry = e)
    & !(exists p: park_t do
          park[p].lookup.valid & park[p].lookup.op = ALLOC & park[p].lookup.entry = e
        endexists);
end;

function any_entry_free(): boolean;
begin
  return exists e: entry_t do entry_free(e) endexists;
end;

-- Stalls

function d3_writes_row(): boolean;
begin
  return d3.lookup.valid & d3.answer = FILL;
end;

function d3_blocked(): boolean;
begin
  return d3.lookup.valid & !d3.updated & d3_writes_row() & write_buffer.valid;
end;

function stalled(take: boolean): boolean;
begin
  return d3.lookup.valid & (d3_blocked() | !take);
end;

function grant_allowed(): boolean;
var in_flight: lookup_count_t;
begin
  in_flight := 0;
  if d1.valid then in_flight := in_flight + 1; endif;
  if d2.lookup.valid then in_flight := in_flight + 1; endif;
  if FIX_R12_GRANT then
    return free_slots() > in_flight;
  else
    return free_slots() > 0;
  endif;
end;

-- D2: the set as the tag compare sees it

function d2_view(has_completion: boolean; completed: entry_t): view_t;
var view: view_t;
    s: set_t;
begin
  s := set_of(d2.lookup.key);
  if FIX_HOLD_ROW & d2.hold_valid then
    view.row := d2.hold_row;
  elsif FIX_R1_FORWARD & d3.lookup.valid & !d3.updated & d3_writes_row()
        & set_of(d3.lookup.key) = s then
    view.row := d3.row;
  elsif FIX_R1_FORWARD & write_buffer.valid & write_buffer.set = s then
    view.row := write_buffer.row;
  else
    view.row := sram_out;
  endif;
  for w: way_t do
    view.valid[w] := valid[s][w];
    view.busy[w] := busy[s][w];
    if busy[s][w] then
      view.entry[w] := way_entry[s][w];
    else
      undefine view.entry[w];
    endif;
  endfor;

  -- Forward the way state that D3 has not written yet.
  if FIX_R1_FORWARD & d3.lookup.valid & !d3.updated & set_of(d3.lookup.key) = s then
    if d3.answer = FILL then
      view.valid[d3.way] := true;
      view.busy[d3.way] := true;
      view.entry[d3.way] := d3.lookup.entry;
    elsif d3.answer = RELEASED then
      view.valid[d3.way] := false;
      view.busy[d3.way] := false;
      undefine view.entry[d3.way];
    endif;
  endif;

  -- Completion bypass
  if FIX_R2_PARK_IN_D2 & has_completion & fill[completed].set = s then
    view.busy[fill[completed].way] := false;
    undefine view.entry[fill[completed].way];
  endif;
  return view;
end;

function resolved_row(has_completion: boolean; completed: entry_t): row_t;
var view: view_t;
begin
  view := d2_view(has_completion, completed);
  return view.row;
end;

function d2_decide(has_completion: boolean; completed: entry_t): d3_t;
var view: view_t;
    result: d3_t;
    hit: 0..WAYS;
    victim: 0..WAYS;
begin
  view := d2_view(has_completion, completed);
  undefine result;
  result.lookup := d2.lookup;
  result.updated := false;
  hit := WAYS;
  victim := WAYS;
  for w: way_t do
    if hit = WAYS & view.valid[w] & view.row[w] = d2.lookup.key then hit := w; endif;
    if victim = WAYS & !view.valid[w] then victim := w; endif;
  endfor;

  if hit != WAYS & view.busy[hit] then
    result.answer := PARK;
    result.way := hit;
    result.wait_entry := view.entry[hit];
  elsif hit != WAYS then
    result.way := hit;
    if d2.lookup.op = RELEASE then
      result.answer := RELEASED;
    else
      result.answer := HIT;
    endif;
  else
    switch d2.lookup.op
    case ALLOC:
      if victim = WAYS then
        result.answer := FULL;
      else
        result.answer := FILL;
        result.way := victim;
        -- No write mask: the row carries the other way's tag as D2 saw it.
        result.row := view.row;
        result.row[victim] := d2.lookup.key;
      endif;
    case LOOKUP:
      result.answer := MISS;
    case RELEASE:
      result.answer := RELEASE_MISS;
    endswitch;
  endif;
  return result;
end;

procedure write_park(lookup: lookup_t; e: entry_t);
var placed: boolean;
begin
  placed := false;
  for p: park_t do
    if !placed & !park[p].lookup.valid then
      park[p].lookup := lookup;
      park[p].wait_entry := e;
      park[p].ready := false;
      placed := true;
    endif;
  endfor;
  assert placed "park slots overflow";
end;

procedure clear_d1();
begin
  undefine d1;
  d1.valid := false;
end;

procedure clear_d2();
begin
  undefine d2;
  d2.lookup.valid := false;
  d2.hold_valid := false;
end;

procedure clear_d3();
begin
  undefine d3;
  d3.lookup.valid := false;
end;

-- Answers leaving D3, checked against the tags the flops say are live

procedure check_answer();
var s: set_t;
    present: boolean;
begin
  s := set_of(d3.lookup.key);
  present := exists w: way_t do valid[s][w] & expected[s][w] = d3.lookup.key endexists;
  switch d3.answer
  case HIT:
    assert valid[s][d3.way] & !busy[s][d3.way] & expected[s][d3.way] = d3.lookup.key
      "hit answer for a way that does not hold the slice";
  case MISS, RELEASE_MISS:
    assert !present "miss answer for a slice that is present";
  case FULL:
    assert !present & valid[s][0] & valid[s][1] "full answer for a set with room";
  else
  endswitch;
end;

-- One clock cycle of the bank

procedure cycle(has_request: boolean; request: lookup_t;
                has_completion: boolean; completed: entry_t; take: boolean);
var stall: boolean;
    blocked: boolean;
    sram_read: boolean;
    next_d3: d3_t;
    s: set_t;
    p_ready: boolean;
    entered: boolean;
begin
  blocked := d3_blocked();
  stall := stalled(take);
  sram_read := d1.valid & !stall;

  -- D2 decision, made before any register changes
  if d2.lookup.valid then
    next_d3 := d2_decide(has_completion, completed);
  endif;

  -- Hold the resolved row while D2 waits
  if stall & d2.lookup.valid & FIX_HOLD_ROW & !d2.hold_valid then
    d2.hold_row := resolved_row(has_completion, completed);
    d2.hold_valid := true;
  endif;

  -- Write buffer drains in a cycle without a read
  if write_buffer.valid & !sram_read then
    sram[write_buffer.set] := write_buffer.row;
    undefine write_buffer;
    write_buffer.valid := false;
  endif;

  -- D3 state update, in its first cycle that the write buffer allows
  if d3.lookup.valid & !d3.updated & !blocked then
    s := set_of(d3.lookup.key);
    if d3.answer = FILL then
      assert !valid[s][d3.way] "allocation into a live way";
      valid[s][d3.way] := true;
      busy[s][d3.way] := true;
      way_entry[s][d3.way] := d3.lookup.entry;
      expected[s][d3.way] := d3.lookup.key;
      fill[d3.lookup.entry].valid := true;
      fill[d3.lookup.entry].set := s;
      fill[d3.lookup.entry].way := d3.way;
      write_buffer.valid := true;
      write_buffer.set := s;
      write_buffer.row := d3.row;
    elsif d3.answer = RELEASED then
      assert valid[s][d3.way] & !busy[s][d3.way] "release of a way that is not live";
      valid[s][d3.way] := false;
      undefine expected[s][d3.way];
    endif;
    d3.updated := true;
  endif;

  -- Completion bus
  if has_completion then
    assert fill[completed].valid "completion for no fill";
    s := fill[completed].set;
    assert busy[s][fill[completed].way] "completion for a way that is not busy";
    busy[s][fill[completed].way] := false;
    undefine way_entry[s][fill[completed].way];
    undefine fill[completed];
    fill[completed].valid := false;
    for p: park_t do
      if park[p].lookup.valid & !park[p].ready & park[p].wait_entry = completed then
        park[p].ready := true;
        undefine park[p].wait_entry;
      endif;
    endfor;
  endif;

  if !stall then
    -- D3 answers and leaves
    if d3.lookup.valid then
      if d3.answer = PARK then
        write_park(d3.lookup, d3.wait_entry);
      else
        check_answer();
      endif;
      clear_d3();
    endif;

    -- D2 to D3, or to a park slot at the end of D2
    if d2.lookup.valid then
      if FIX_R2_PARK_IN_D2 & next_d3.answer = PARK then
        write_park(next_d3.lookup, next_d3.wait_entry);
      else
        d3 := next_d3;
      endif;
      clear_d2();
    endif;

    -- D1 to D2 with the SRAM read
    if d1.valid then
      d2.lookup := d1;
      d2.hold_valid := false;
      sram_out := sram[set_of(d1.key)];
      clear_d1();
    endif;

    -- Parked lookups re-enter ahead of new grants
    entered := false;
    for p: park_t do
      if !entered & park[p].lookup.valid & park[p].ready then
        d1 := park[p].lookup;
        undefine park[p];
        park[p].lookup.valid := false;
        entered := true;
      endif;
    endfor;
    if !entered & has_request then
      d1 := request;
    endif;
  endif;
end;

function can_grant(take: boolean): boolean;
begin
  return !stalled(take) & !ready_slot() & grant_allowed() & lookups_in_bank() < SOURCES;
end;

function take_matters(take: boolean): boolean;
begin
  return take | d3.lookup.valid;
end;

-- Start state: power-on rows, flops reset

startstate
begin
  for s: set_t do
    for w: way_t do
      sram[s][w] := KEYS;
      valid[s][w] := false;
      busy[s][w] := false;
      undefine way_entry[s][w];
      undefine expected[s][w];
    endfor;
  endfor;
  undefine sram_out;
  undefine write_buffer;
  write_buffer.valid := false;
  clear_d1();
  clear_d2();
  clear_d3();
  for p: park_t do
    undefine park[p];
    park[p].lookup.valid := false;
  endfor;
  for e: entry_t do
    undefine fill[e];
    fill[e].valid := false;
  endfor;
end;

-- Cycles: an optional grant, an optional completion, and whether the source takes D3's answer

ruleset take: boolean do
  rule "cycle"
    take_matters(take)
  ==>
  var request: lookup_t;
      none: entry_t;
  begin
    undefine request;
    undefine none;
    cycle(false, request, false, none, take);
  end;

  ruleset e: entry_t do
    rule "cycle with completion"
      take_matters(take) & fill[e].valid
    ==>
    var request: lookup_t;
    begin
      undefine request;
      cycle(false, request, true, e, take);
    end;
  endruleset;

  ruleset op: op_t; key: key_t do
    rule "cycle with grant"
      take_matters(take) & can_grant(take) & (op != ALLOC | any_entry_free())
    ==>
    var request: lookup_t;
        none: entry_t;
        chosen: boolean;
    begin
      undefine request;
      undefine none;
      request.valid := true;
      request.op := op;
      request.key := key;
      if op = ALLOC then
        chosen := false;
        for e: entry_t do
          if !chosen & entry_free(e) then
            request.entry := e;
            chosen := true;
          endif;
        endfor;
      endif;
      cycle(true, request, false, none, take);
    end;

    ruleset e: entry_t do
      rule "cycle with grant and completion"
        take_matters(take) & can_grant(take) & (op != ALLOC | any_entry_free()) & fill[e].valid
      ==>
      var request: lookup_t;
          chosen: boolean;
      begin
        undefine request;
        request.valid := true;
        request.op := op;
        request.key := key;
        if op = ALLOC then
          chosen := false;
          for f: entry_t do
            if !chosen & entry_free(f) then
              request.entry := f;
              chosen := true;
            endif;
          endfor;
        endif;
        cycle(true, request, true, e, take);
      end;
    endruleset;
  endruleset;
endruleset;

-- Ownership

invariant "no two live ways of a set hold one tag"
  forall s: set_t do forall w1: way_t do forall w2: way_t do
    (w1 < w2 & valid[s][w1] & valid[s][w2]) -> expected[s][w1] != expected[s][w2]
  endforall endforall endforall;

invariant "busy only on a live way"
  forall s: set_t do forall w: way_t do busy[s][w] -> valid[s][w] endforall endforall;

-- The SRAM row, with the write buffer in front of it, matches the flops

invariant "SRAM row matches the flops"
  forall s: set_t do forall w: way_t do
    valid[s][w] ->
      ((write_buffer.valid & write_buffer.set = s & write_buffer.row[w] = expected[s][w])
       | (!(write_buffer.valid & write_buffer.set = s) & sram[s][w] = expected[s][w]))
  endforall endforall;

-- Parks

invariant "parked lookup waits on a fill in flight"
  !CHECK_PARK_WAIT | forall p: park_t do
    (park[p].lookup.valid & !park[p].ready) ->
      (fill[park[p].wait_entry].valid
       & busy[fill[park[p].wait_entry].set][fill[park[p].wait_entry].way]
       & expected[fill[park[p].wait_entry].set][fill[park[p].wait_entry].way] = park[p].lookup.key)
  endforall;

-- Every lookup answered and every parked lookup gone, once the sources go quiet

liveness "bank drains"
  !CHECK_LIVENESS
  | (!d1.valid & !d2.lookup.valid & !d3.lookup.valid
     & forall p: park_t do !park[p].lookup.valid endforall);
