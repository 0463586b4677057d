-- Slice protocol model

const
  TENSORS: 2;
  SLICES: 2;
  WAYS: 2;
  CORES: 2;
  ENTRIES: 2;
  LAYERS: 4;
  DISTANCE: 1;
  COUNT_MAX: 3;
  PARK_SLOTS: 4;
  ANSWER_DEPTH: 4;
  RESETS: 1;
  BOTH_CORES: true;
  CHECK_LIVENESS: false;
  BREAK_COMPILER_RULE: false;

  -- Fixes, each switched off by one fault run
  FIX_RELEASE_CANCEL: true;
  FIX_RELEASE_COUNTER: true;
  FIX_COUNT_HOLD: true;
  FIX_MC_FLUSH: true;
  FIX_LIFE_INIT: true;
  FIX_LAYER_GATE: true;
  FIX_CREDIT_RETURN: true;

type
  tensor_t: 0..TENSORS-1;
  slice_t: 0..SLICES-1;
  slice_count_t: 0..SLICES;
  way_t: 0..WAYS-1;
  way_index_t: 0..WAYS;
  core_t: scalarset(CORES);
  entry_t: scalarset(ENTRIES);
  park_t: scalarset(PARK_SLOTS);
  layer_t: 0..LAYERS-1;
  progress_t: 0..LAYERS;
  count_t: 0..COUNT_MAX;
  reference_t: 0..2*COUNT_MAX;
  answer_index_t: 0..ANSWER_DEPTH-1;
  answer_count_t: 0..ANSWER_DEPTH;
  outstanding_t: 0..4;
  release_count_t: 0..7;

  kind_t: enum { FETCH, PRODUCE };
  life_state_t: enum { FREE, ACTIVE, RELEASING };
  way_state_t: enum { INVALID, FILLING, VALID, WRITING };
  op_t: enum { PREFETCH, RELEASE, CORE_LOOKUP };
  answer_t: enum { HIT, MISS, FILL_STARTED, ALLOCATED, FULL,
                   RELEASE_MISS, RELEASE_CLEAN, WRITEBACK_STARTED };
  job_t: enum { IDLE, FILL, WRITEBACK };
  phase_t: enum { LOOK, CONSUME, LAYER_END, DONE };

  -- One layer of the compiler's program and its descriptor
  layer_use_t: record
    used: boolean;
    tensor: tensor_t;
    kind: kind_t;
    mask: array [core_t] of boolean;
  end;

  lookup_t: record
    valid: boolean;
    op: op_t;
    tensor: tensor_t;
    slice: slice_t;
    kind: kind_t;
    has_credit: boolean;
    credit: entry_t;
    sample: release_count_t;
    core: core_t;
  end;

  intake_answer_t: record
    answer: answer_t;
    tensor: tensor_t;
    slice: slice_t;
    has_credit: boolean;
    credit: entry_t;
    sample: release_count_t;
  end;

  way_record_t: record
    state: way_state_t;
    tensor: tensor_t;
    slice: slice_t;
    kind: kind_t;
    entry: entry_t;
    data_ok: boolean;
  end;

  park_record_t: record
    lookup: lookup_t;
    entry: entry_t;
    ready: boolean;
  end;

  tracker_record_t: record
    job: job_t;
    tensor: tensor_t;
    slice: slice_t;
    issued: boolean;
  end;

  mc_record_t: record
    job: job_t;
    tensor: tensor_t;
    slice: slice_t;
  end;

  return_record_t: record
    pending: boolean;
    writeback: boolean;
  end;

  life_record_t: record
    state: life_state_t;
    count: count_t;
    kind: kind_t;
  end;

  expander_t: record
    active: boolean;
    tensor: tensor_t;
    kind: kind_t;
    next: slice_count_t;
  end;

  walk_t: record
    active: boolean;
    tensor: tensor_t;
    kind: kind_t;
    next: slice_count_t;
    outstanding: slice_count_t;
  end;

  core_record_t: record
    layer: progress_t;
    phase: phase_t;
    slice: slice_t;
    waiting: boolean;
    held: array [slice_t] of boolean;
    held_way: array [slice_t] of way_t;
  end;

var
  program: array [layer_t] of layer_use_t;

  -- intake
  next_issue: progress_t;
  expander: expander_t;
  prefetch_out: array [tensor_t] of outstanding_t;
  waiting: array [tensor_t] of array [slice_t] of boolean;
  retry: array [tensor_t] of array [slice_t] of boolean;
  release_queue: array [0..1] of tensor_t;
  release_queued: 0..2;
  walk: walk_t;
  release_count: release_count_t;
  free_credit: array [entry_t] of boolean;
  intake_request: lookup_t;
  intake_answers: array [answer_index_t] of intake_answer_t;
  intake_answer_count: answer_count_t;

  -- lifetime table
  life: array [tensor_t] of life_record_t;

  -- directory bank
  ways: array [way_t] of way_record_t;
  park: array [park_t] of park_record_t;

  -- tracker, fill path and memory controller
  tracker: array [entry_t] of tracker_record_t;
  returning: array [entry_t] of return_record_t;
  mc: array [entry_t] of mc_record_t;
  stale: array [entry_t] of mc_record_t;
  flushing: boolean;

  -- cores
  core: array [core_t] of core_record_t;

  -- checking only
  references: array [tensor_t] of reference_t;
  resets_left: 0..RESETS;

-- Functions

function mask_count(layer: layer_t): count_t;
var n: count_t;
begin
  n := 0;
  for c: core_t do
    if program[layer].mask[c] then n := n + 1; endif;
  endfor;
  return n;
end;

function next_used(layer: progress_t): progress_t;
begin
  for l: layer_t do
    if l >= layer & program[l].used then return l; endif;
  endfor;
  return LAYERS;
end;

function current_layer(): progress_t;
var layer: progress_t;
begin
  layer := LAYERS;
  for c: core_t do
    if core[c].layer < layer then layer := core[c].layer; endif;
  endfor;
  return layer;
end;

function any_free_credit(): boolean;
begin
  return exists e: entry_t do free_credit[e] endexists;
end;

function release_issuable(): boolean;
begin
  return walk.active & walk.next < SLICES & !intake_request.valid
         & (walk.kind = FETCH | any_free_credit());
end;

-- A waiting slice holds back the rest of its tensor and every later descriptor.
function slice_waits(): boolean;
begin
  return exists t: tensor_t do exists s: slice_t do
    waiting[t][s] | retry[t][s] endexists endexists;
end;

function ready_park(): boolean;
begin
  return exists p: park_t do park[p].lookup.valid & park[p].ready endexists;
end;

function free_park(): boolean;
begin
  return exists p: park_t do !park[p].lookup.valid endexists;
end;

function find_tag(t: tensor_t; s: slice_t): way_index_t;
begin
  for w: way_t do
    if ways[w].state != INVALID & ways[w].tensor = t & ways[w].slice = s then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function find_free_way(): way_index_t;
begin
  for w: way_t do
    if ways[w].state = INVALID then return w; endif;
  endfor;
  return WAYS;
end;

function mc_empty(): boolean;
begin
  return forall e: entry_t do mc[e].job = IDLE & stale[e].job = IDLE endforall;
end;

procedure take_credit(var lookup: lookup_t);
var taken: boolean;
begin
  taken := false;
  for e: entry_t do
    if !taken & free_credit[e] then
      free_credit[e] := false;
      lookup.has_credit := true;
      lookup.credit := e;
      taken := true;
    endif;
  endfor;
  assert taken "no free credit";
end;

procedure clear_way(w: way_t);
begin
  undefine ways[w];
  ways[w].state := INVALID;
end;

procedure clear_lookup(var lookup: lookup_t);
begin
  undefine lookup;
  lookup.valid := false;
end;

procedure return_credit(has_credit: boolean; credit: entry_t);
begin
  if has_credit then
    assert !free_credit[credit] "credit returned twice";
    free_credit[credit] := true;
  endif;
end;

-- Hold a core's requests until the descriptor of its layer has passed its lifetime
-- op. A core that runs ahead would otherwise hit a slice that is being released, or
-- consume a reference that was never added.
function layer_open(c: core_t): boolean;
begin
  return !FIX_LAYER_GATE | next_issue > core[c].layer;
end;

-- Answers

procedure answer_intake(answer: answer_t; lookup: lookup_t; keep_credit: boolean);
begin
  assert intake_answer_count < ANSWER_DEPTH "intake answer queue overflow";
  undefine intake_answers[intake_answer_count];
  intake_answers[intake_answer_count].answer := answer;
  intake_answers[intake_answer_count].tensor := lookup.tensor;
  intake_answers[intake_answer_count].slice := lookup.slice;
  intake_answers[intake_answer_count].has_credit := lookup.has_credit & !keep_credit;
  if lookup.has_credit & !keep_credit then
    intake_answers[intake_answer_count].credit := lookup.credit;
  endif;
  intake_answers[intake_answer_count].sample := lookup.sample;
  intake_answer_count := intake_answer_count + 1;
end;

procedure answer_core(c: core_t; answer: answer_t; w: way_index_t);
var s: slice_t;
begin
  assert core[c].phase = LOOK & core[c].waiting "core answer without a lookup";
  s := core[c].slice;
  core[c].waiting := false;
  if answer = HIT then
    core[c].held[s] := true;
    core[c].held_way[s] := w;
    if s + 1 = SLICES then
      core[c].phase := CONSUME;
      core[c].slice := 0;
    else
      core[c].slice := s + 1;
    endif;
  endif;
end;

-- Directory bank

procedure park_lookup(lookup: lookup_t; e: entry_t);
var placed: boolean;
begin
  placed := false;
  for p: park_t do
    if !placed & !park[p].lookup.valid then
      park[p].lookup := lookup;
      park[p].entry := e;
      park[p].ready := false;
      placed := true;
    endif;
  endfor;
  assert placed "park slots overflow";
end;

procedure start_job(e: entry_t; job: job_t; t: tensor_t; s: slice_t);
begin
  assert tracker[e].job = IDLE "tracker entry in use";
  tracker[e].job := job;
  tracker[e].tensor := t;
  tracker[e].slice := s;
  tracker[e].issued := false;
end;

procedure bank_process(lookup: lookup_t);
var w: way_index_t;
begin
  w := find_tag(lookup.tensor, lookup.slice);
  if w != WAYS & (ways[w].state = FILLING | ways[w].state = WRITING) then
    park_lookup(lookup, ways[w].entry);
  elsif w != WAYS then
    assert ways[w].data_ok "hit on a slice whose fill has not completed";
    switch lookup.op
    case PREFETCH:
      answer_intake(HIT, lookup, false);
    case CORE_LOOKUP:
      answer_core(lookup.core, HIT, w);
    case RELEASE:
      if ways[w].kind = PRODUCE then
        assert lookup.has_credit "writeback without a tracker credit";
        ways[w].state := WRITING;
        ways[w].entry := lookup.credit;
        start_job(lookup.credit, WRITEBACK, lookup.tensor, lookup.slice);
        answer_intake(WRITEBACK_STARTED, lookup, true);
      else
        clear_way(w);
        answer_intake(RELEASE_CLEAN, lookup, false);
      endif;
    endswitch;
  else
    switch lookup.op
    case PREFETCH:
      w := find_free_way();
      if w = WAYS then
        answer_intake(FULL, lookup, false);
      else
        ways[w].tensor := lookup.tensor;
        ways[w].slice := lookup.slice;
        ways[w].kind := lookup.kind;
        if lookup.kind = FETCH then
          assert lookup.has_credit "fill without a tracker credit";
          ways[w].state := FILLING;
          ways[w].entry := lookup.credit;
          ways[w].data_ok := false;
          start_job(lookup.credit, FILL, lookup.tensor, lookup.slice);
          answer_intake(FILL_STARTED, lookup, true);
        else
          ways[w].state := VALID;
          ways[w].data_ok := true;
          answer_intake(ALLOCATED, lookup, !FIX_CREDIT_RETURN);
        endif;
      endif;
    case CORE_LOOKUP:
      answer_core(lookup.core, MISS, WAYS);
    case RELEASE:
      answer_intake(RELEASE_MISS, lookup, false);
    endswitch;
  endif;
end;

function bank_can_take(lookup: lookup_t): boolean;
begin
  return !ready_park() & free_park()
         & (lookup.op = CORE_LOOKUP | intake_answer_count < ANSWER_DEPTH);
end;

-- Intake

procedure release_seen();
begin
  release_count := (release_count + 1) % 8;
  for t: tensor_t do
    for s: slice_t do
      if waiting[t][s] then
        waiting[t][s] := false;
        retry[t][s] := true;
      endif;
    endfor;
  endfor;
end;

procedure issue_prefetch(t: tensor_t; s: slice_t; k: kind_t);
begin
  intake_request.valid := true;
  intake_request.op := PREFETCH;
  intake_request.tensor := t;
  intake_request.slice := s;
  intake_request.kind := k;
  intake_request.sample := release_count;
  intake_request.has_credit := false;
  if k = FETCH | !FIX_CREDIT_RETURN then
    take_credit(intake_request);
  endif;
  prefetch_out[t] := prefetch_out[t] + 1;
end;

procedure enter_release(t: tensor_t);
begin
  life[t].state := RELEASING;
  assert release_queued < 2 "release queue overflow";
  release_queue[release_queued] := t;
  release_queued := release_queued + 1;
  if FIX_RELEASE_CANCEL then
    if expander.active & expander.tensor = t then
      undefine expander;
      expander.active := false;
    endif;
    for s: slice_t do
      waiting[t][s] := false;
      retry[t][s] := false;
    endfor;
  endif;
end;

-- Reset of the clk domain

procedure start_layer(c: core_t);
begin
  core[c].slice := 0;
  core[c].waiting := false;
  if core[c].layer = LAYERS then
    core[c].phase := DONE;
  elsif program[core[c].layer].used & program[core[c].layer].mask[c] then
    core[c].phase := LOOK;
  else
    core[c].phase := LAYER_END;
  endif;
end;

procedure reset_block();
begin
  next_issue := next_used(0);
  undefine expander;
  expander.active := false;
  undefine walk;
  walk.active := false;
  undefine release_queue;
  release_queued := 0;
  release_count := 0;
  for t: tensor_t do
    prefetch_out[t] := 0;
    references[t] := 0;
    for s: slice_t do
      waiting[t][s] := false;
      retry[t][s] := false;
    endfor;
  endfor;
  for e: entry_t do
    free_credit[e] := true;
    undefine tracker[e];
    tracker[e].job := IDLE;
    returning[e].pending := false;
    returning[e].writeback := false;
  endfor;
  clear_lookup(intake_request);
  undefine intake_answers;
  intake_answer_count := 0;
  for w: way_t do
    clear_way(w);
  endfor;
  for p: park_t do
    undefine park[p];
    park[p].lookup.valid := false;
  endfor;
  for c: core_t do
    core[c].layer := 0;
    for s: slice_t do
      core[c].held[s] := false;
      undefine core[c].held_way[s];
    endfor;
    start_layer(c);
  endfor;
end;

-- Start states: the compiler's program, one tensor a layer or none

procedure set_layer(layer: layer_t; t: tensor_t; k: kind_t; one: core_t; both: boolean);
begin
  program[layer].used := true;
  program[layer].tensor := t;
  program[layer].kind := k;
  for c: core_t do
    program[layer].mask[c] := (both & BOTH_CORES) | c = one;
  endfor;
end;

ruleset script: 0..2; k0: kind_t; k1: kind_t;
        c0: core_t; c1: core_t; c2: core_t;
        b0: boolean; b1: boolean; b2: boolean do
  startstate "program"
  begin
    for l: layer_t do
      undefine program[l];
      program[l].used := false;
    endfor;
    if script = 0 | (script = 2 & !BREAK_COMPILER_RULE) then
      -- A A - B: reuse, overflow, release behind expansion, wait on release
      set_layer(0, 0, k0, c0, b0);
      set_layer(1, 0, k0, c1, b1);
      set_layer(3, 1, k1, c2, b2);
    elsif script = 2 then
      -- A B A: four slices on the set within one prefetch window
      set_layer(0, 0, k0, c0, b0);
      set_layer(1, 1, k1, c1, b1);
      set_layer(2, 0, k1, c2, b2);
    else
      -- A - A -: the same tensor again after its release, with another kind
      set_layer(0, 0, k0, c0, b0);
      set_layer(2, 0, k1, c1, b1);
    endif;
    for t: tensor_t do
      undefine life[t];
      life[t].state := FREE;
    endfor;
    for e: entry_t do
      undefine mc[e];
      mc[e].job := IDLE;
      undefine stale[e];
      stale[e].job := IDLE;
    endfor;
    flushing := false;
    resets_left := RESETS;
    reset_block();
  end;
endruleset;

-- Descriptor intake

rule "issue descriptor"
  next_issue < LAYERS & next_issue <= current_layer() + DISTANCE & !expander.active
  & !slice_waits()
  & life[program[next_issue].tensor].state != RELEASING
  & !(FIX_COUNT_HOLD & life[program[next_issue].tensor].state = ACTIVE
      & life[program[next_issue].tensor].count + mask_count(next_issue) > COUNT_MAX)
==>
var t: tensor_t;
    added: count_t;
begin
  t := program[next_issue].tensor;
  added := mask_count(next_issue);
  if life[t].state = FREE then
    life[t].state := ACTIVE;
    life[t].count := added;
    life[t].kind := program[next_issue].kind;
  else
    life[t].count := (life[t].count + added) % (COUNT_MAX + 1);
  endif;
  references[t] := references[t] + added;
  expander.active := true;
  expander.tensor := t;
  expander.kind := life[t].kind;
  expander.next := 0;
  next_issue := next_used(next_issue + 1);
end;

rule "expand slice"
  expander.active & !release_issuable() & !intake_request.valid & !slice_waits()
  & ((expander.kind = PRODUCE & FIX_CREDIT_RETURN) | any_free_credit())
==>
begin
  issue_prefetch(expander.tensor, expander.next, expander.kind);
  if expander.next + 1 = SLICES then
    undefine expander;
    expander.active := false;
  else
    expander.next := expander.next + 1;
  endif;
end;

ruleset t: tensor_t; s: slice_t do
  rule "retry waiting slice"
    retry[t][s] & !release_issuable() & !intake_request.valid
    & ((life[t].kind = PRODUCE & FIX_CREDIT_RETURN) | any_free_credit())
  ==>
  begin
    retry[t][s] := false;
    issue_prefetch(t, s, life[t].kind);
  end;
endruleset;

rule "start release walk"
  !walk.active & release_queued > 0
  & (!FIX_RELEASE_CANCEL | prefetch_out[release_queue[0]] = 0)
==>
begin
  walk.active := true;
  walk.tensor := release_queue[0];
  walk.kind := life[release_queue[0]].kind;
  walk.next := 0;
  walk.outstanding := 0;
  if release_queued = 2 then
    release_queue[0] := release_queue[1];
  else
    undefine release_queue[0];
  endif;
  undefine release_queue[1];
  release_queued := release_queued - 1;
end;

rule "release slice"
  release_issuable()
==>
begin
  intake_request.valid := true;
  intake_request.op := RELEASE;
  intake_request.tensor := walk.tensor;
  intake_request.slice := walk.next;
  intake_request.kind := walk.kind;
  intake_request.sample := release_count;
  intake_request.has_credit := false;
  if walk.kind = PRODUCE then
    take_credit(intake_request);
  endif;
  walk.next := walk.next + 1;
  walk.outstanding := walk.outstanding + 1;
end;

rule "end release walk"
  walk.active & walk.next = SLICES & walk.outstanding = 0
==>
begin
  assert references[walk.tensor] = 0 "tensor freed with references outstanding";
  undefine life[walk.tensor];
  life[walk.tensor].state := FREE;
  undefine walk;
  walk.active := false;
end;

rule "intake takes answer"
  intake_answer_count > 0
==>
var a: intake_answer_t;
begin
  a := intake_answers[0];
  for i: answer_index_t do
    if i + 1 < intake_answer_count then
      intake_answers[i] := intake_answers[i + 1];
    endif;
  endfor;
  undefine intake_answers[intake_answer_count - 1];
  intake_answer_count := intake_answer_count - 1;

  return_credit(a.has_credit, a.credit);
  switch a.answer
  case HIT, FILL_STARTED, ALLOCATED, FULL:
    assert prefetch_out[a.tensor] > 0 "unexpected prefetch answer";
    prefetch_out[a.tensor] := prefetch_out[a.tensor] - 1;
    if a.answer = FULL then
      if FIX_RELEASE_CANCEL & life[a.tensor].state != ACTIVE then
        -- The tensor entered release while this lookup was out, so the slice is dropped.
      elsif FIX_RELEASE_COUNTER & a.sample != release_count then
        retry[a.tensor][a.slice] := true;
      else
        waiting[a.tensor][a.slice] := true;
      endif;
    endif;
  case RELEASE_MISS, RELEASE_CLEAN, WRITEBACK_STARTED:
    assert walk.active & walk.tensor = a.tensor & walk.outstanding > 0 "unexpected release answer";
    walk.outstanding := walk.outstanding - 1;
    if a.answer = RELEASE_CLEAN then
      release_seen();
    endif;
  else
    error "unexpected answer at the intake";
  endswitch;
end;

ruleset e: entry_t do
  rule "intake takes credit"
    returning[e].pending
  ==>
  begin
    assert !free_credit[e] "credit returned twice";
    free_credit[e] := true;
    if returning[e].writeback then
      release_seen();
    endif;
    returning[e].pending := false;
    returning[e].writeback := false;
  end;
endruleset;

-- Directory bank

rule "bank takes intake lookup"
  intake_request.valid & bank_can_take(intake_request)
==>
var lookup: lookup_t;
begin
  lookup := intake_request;
  clear_lookup(intake_request);
  bank_process(lookup);
end;

ruleset p: park_t do
  rule "bank re-enters parked lookup"
    park[p].lookup.valid & park[p].ready
    & (park[p].lookup.op = CORE_LOOKUP | intake_answer_count < ANSWER_DEPTH)
  ==>
  var lookup: lookup_t;
  begin
    lookup := park[p].lookup;
    undefine park[p];
    park[p].lookup.valid := false;
    bank_process(lookup);
  end;
endruleset;

-- Tracker, fill path and memory controller

procedure deliver(e: entry_t; m: mc_record_t);
var found: boolean;
begin
  -- Drop stale beats and completions until the controller has flushed.
  if !flushing then
    assert tracker[e].job = m.job & tracker[e].issued "beat or completion that the tracker does not expect";
    found := false;
    for w: way_t do
      if m.job = FILL & ways[w].state = FILLING & ways[w].entry = e then
        found := true;
        ways[w].state := VALID;
        ways[w].data_ok := ways[w].tensor = m.tensor & ways[w].slice = m.slice;
        undefine ways[w].entry;
      elsif m.job = WRITEBACK & ways[w].state = WRITING & ways[w].entry = e then
        found := true;
        clear_way(w);
      endif;
    endfor;
    assert found "completion for no busy directory entry";

    -- Completion bus
    for p: park_t do
      if park[p].lookup.valid & !park[p].ready & park[p].entry = e then
        park[p].ready := true;
        undefine park[p].entry;
      endif;
    endfor;
    returning[e].pending := true;
    returning[e].writeback := m.job = WRITEBACK;
    undefine tracker[e];
    tracker[e].job := IDLE;
  endif;
end;

ruleset e: entry_t do
  rule "tracker issues request"
    tracker[e].job != IDLE & !tracker[e].issued & !flushing & mc[e].job = IDLE
  ==>
  begin
    if tracker[e].job = FILL then
      assert !exists f: entry_t do
               (mc[f].job = WRITEBACK & mc[f].tensor = tracker[e].tensor
                & mc[f].slice = tracker[e].slice)
               | (stale[f].job = WRITEBACK & !isundefined(stale[f].tensor)
                  & stale[f].tensor = tracker[e].tensor & stale[f].slice = tracker[e].slice)
             endexists
        "fill requested ahead of an outstanding writeback of the same slice";
    endif;
    mc[e].job := tracker[e].job;
    mc[e].tensor := tracker[e].tensor;
    mc[e].slice := tracker[e].slice;
    tracker[e].issued := true;
  end;

  rule "controller delivers"
    mc[e].job != IDLE
  ==>
  var m: mc_record_t;
  begin
    m := mc[e];
    undefine mc[e];
    mc[e].job := IDLE;
    deliver(e, m);
  end;

  rule "controller delivers from before the reset"
    stale[e].job != IDLE
  ==>
  var m: mc_record_t;
  begin
    m := stale[e];
    undefine stale[e];
    stale[e].job := IDLE;
    deliver(e, m);
  end;
endruleset;

rule "controller answers flush"
  flushing & mc_empty()
==>
begin
  flushing := false;
end;

-- Cores

ruleset c: core_t do
  rule "core looks up slice"
    core[c].phase = LOOK & !core[c].waiting & layer_open(c)
  ==>
  var lookup: lookup_t;
  begin
    undefine lookup;
    lookup.valid := true;
    lookup.op := CORE_LOOKUP;
    lookup.tensor := program[core[c].layer].tensor;
    lookup.slice := core[c].slice;
    lookup.kind := program[core[c].layer].kind;
    lookup.has_credit := false;
    lookup.core := c;
    core[c].waiting := true;
    if bank_can_take(lookup) then
      bank_process(lookup);
    else
      -- Bank busy: the core asks again.
      core[c].waiting := false;
    endif;
  end;

  rule "core consumes tensor"
    core[c].phase = CONSUME & layer_open(c)
  ==>
  var t: tensor_t;
  begin
    t := program[core[c].layer].tensor;
    assert life[t].state = ACTIVE "consume of a tensor that is not active";
    assert life[t].count > 0 & references[t] > 0 "consume below zero";
    life[t].count := life[t].count - 1;
    references[t] := references[t] - 1;
    for s: slice_t do
      core[c].held[s] := false;
      undefine core[c].held_way[s];
    endfor;
    if life[t].count = 0 then
      enter_release(t);
    endif;
    core[c].phase := LAYER_END;
  end;

  rule "core ends layer"
    core[c].phase = LAYER_END
  ==>
  begin
    core[c].layer := core[c].layer + 1;
    start_layer(c);
  end;
endruleset;

-- Reset of the clk domain, in any state, while the controller keeps delivering

rule "clk reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_block();
  if FIX_LIFE_INIT then
    for t: tensor_t do
      undefine life[t];
      life[t].state := FREE;
    endfor;
  endif;
  flushing := FIX_MC_FLUSH;

  -- Keep the controller's open requests. Their slices matter only without the flush.
  for e: entry_t do
    if mc[e].job != IDLE then
      assert stale[e].job = IDLE "second reset with requests from the first";
      stale[e] := mc[e];
      if FIX_MC_FLUSH then
        undefine stale[e].tensor;
        undefine stale[e].slice;
      endif;
      undefine mc[e];
      mc[e].job := IDLE;
    endif;
  endfor;
end;

-- Ownership

invariant "one directory entry per tag"
  forall w1: way_t do forall w2: way_t do
    (w1 < w2 & ways[w1].state != INVALID & ways[w2].state != INVALID)
    -> !(ways[w1].tensor = ways[w2].tensor & ways[w1].slice = ways[w2].slice)
  endforall endforall;

invariant "live slice belongs to a live tensor"
  forall w: way_t do
    (ways[w].state = FILLING | ways[w].state = VALID) -> life[ways[w].tensor].state != FREE
  endforall;

invariant "core holds its slice until it consumes"
  forall c: core_t do forall s: slice_t do
    core[c].held[s] ->
      (ways[core[c].held_way[s]].state = VALID
       & ways[core[c].held_way[s]].tensor = program[core[c].layer].tensor
       & ways[core[c].held_way[s]].slice = s)
  endforall endforall;

-- Data

invariant "valid slice holds its own data"
  forall w: way_t do
    ways[w].state = VALID -> ways[w].data_ok
  endforall;

-- Credits

function credit_places(e: entry_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if free_credit[e] then n := n + 1; endif;
  if intake_request.valid & intake_request.has_credit & intake_request.credit = e then n := n + 1; endif;
  for i: answer_index_t do
    if i < intake_answer_count & intake_answers[i].has_credit & intake_answers[i].credit = e then
      n := n + 1;
    endif;
  endfor;
  for p: park_t do
    if park[p].lookup.valid & park[p].lookup.has_credit & park[p].lookup.credit = e then
      n := n + 1;
    endif;
  endfor;
  if tracker[e].job != IDLE then n := n + 1; endif;
  if returning[e].pending then n := n + 1; endif;
  return n;
end;

invariant "free credits plus entries in use equal the total"
  forall e: entry_t do credit_places(e) = 1 endforall;

-- Lifetime counts

invariant "count equals outstanding references"
  forall t: tensor_t do
    (life[t].state = ACTIVE -> life[t].count = references[t])
    & (life[t].state != ACTIVE -> references[t] = 0)
  endforall;

-- Deadlock freedom

function quiescent(): boolean;
begin
  return next_issue = LAYERS & !expander.active & !walk.active & release_queued = 0
    & !intake_request.valid & intake_answer_count = 0 & !flushing & mc_empty()
    & (forall t: tensor_t do
         life[t].state = FREE & prefetch_out[t] = 0
         & (forall s: slice_t do !waiting[t][s] & !retry[t][s] endforall)
       endforall)
    & (forall w: way_t do ways[w].state = INVALID endforall)
    & (forall p: park_t do !park[p].lookup.valid endforall)
    & (forall e: entry_t do tracker[e].job = IDLE & !returning[e].pending endforall)
    & (forall c: core_t do core[c].phase = DONE endforall);
end;

-- The verifier reports a state from which only core retries lead on as a deadlock.
-- A finished program starts again, so that its end is not taken for one.
rule "program starts again"
  quiescent()
==>
begin
  for t: tensor_t do
    undefine life[t];
    life[t].state := FREE;
  endfor;
  reset_block();
end;

liveness "every lookup answered and every tensor freed" !CHECK_LIVENESS | quiescent();
