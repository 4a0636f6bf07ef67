-- ============================================================================
-- protocol.m
-- Engine credits, barriers and completions at message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  SLICES         : 2;
  FLITS          : 2;
  INGRESS_DEPTH  : 1;
  QUEUE_DEPTH    : 1;
  ACCESS_DEPTH   : 2;
  PIPELINE_DEPTH : 2;
  TAGS           : 3;

  -- Broken variants, selected by VARIANT
  CORRECT         : 0;
  ARM_LOADS_COUNT : 1;
  SHARED_LANDING  : 2;
  EARLY_APPLIED   : 3;
  NO_PENDING_BITS : 4;
  CREDIT_PER_WORD : 5;
  VARIANT         : 0;

  -- LSU program steps
  STEP_LOAD  : 0;
  STEP_STORE : 1;
  STEP_ARM   : 2;
  STEP_DONE  : 4;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Slice   : 0..SLICES - 1;
  Flit    : 0..FLITS - 1;
  Barrier : 0..FLITS - 1;
  Half    : 0..1;
  Tag     : 0..TAGS - 1;

  -- Abstract word: store generation and the flits applied since that store
  Value : record
    generation : 0..1;
    applied    : array [Flit] of boolean;
  end;
  Data : array [Half] of Value;

  Word : record
    valid : boolean;
    flit  : Flit;
    half  : Half;
  end;

  Access : record
    valid : boolean;
    store : boolean;
    tag   : Tag;
  end;

  Response : record
    valid : boolean;
    tag   : Tag;
    data  : Data;
  end;

  BarrierState : record
    count       : -2..2;
    armed       : boolean;
    pending_lsu : boolean;
    pending_net : boolean;
  end;

  Completion : record
    valid   : boolean;
    barrier : Barrier;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Network side
  started        : boolean;
  sent           : 0..FLITS;
  flit_slice     : array [Flit] of Slice;
  network_credit : 0..INGRESS_DEPTH;
  network_done   : array [Barrier] of boolean;

  -- Ingress buffer and its credit egress
  ingress        : array [0..INGRESS_DEPTH - 1] of Word;
  egress_credits : 0..INGRESS_DEPTH;

  -- Crossbar credit counters and credits on their way back
  reduce_credit          : array [Slice] of 0..QUEUE_DEPTH;
  reduce_credit_returned : array [Slice] of 0..QUEUE_DEPTH;
  access_credit          : array [Slice] of 0..ACCESS_DEPTH;
  access_credit_returned : array [Slice] of 0..ACCESS_DEPTH;

  -- Slices
  queue    : array [Slice] of array [0..QUEUE_DEPTH - 1] of Word;
  pipeline : array [Slice] of array [0..PIPELINE_DEPTH - 1] of Word;
  buffer   : array [Slice] of array [0..ACCESS_DEPTH - 1] of Access;
  response : array [Slice] of Response;
  memory   : array [Slice] of Data;

  -- Landing registers and landing credits
  landing                 : array [Slice] of Response;
  landing_credit          : array [Slice] of boolean;
  landing_credit_returned : array [Slice] of boolean;

  -- Barriers and completion outputs
  applied_events : array [Barrier] of 0..2;
  barrier        : array [Barrier] of BarrierState;
  lsu_output     : Completion;
  network_output : Completion;

  -- LSU program
  step        : 0..STEP_DONE;
  lsu_done    : array [Barrier] of boolean;
  load_issued : array [Barrier] of boolean;
  outstanding : array [Tag] of boolean;
  returned    : array [Tag] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- The store initialises slice 0, barrier b counts flit b
function stored_generation(slice : Slice) : 0..1;
begin
  return slice = 0 ? 1 : 0;
end;

function queue_count(slice : Slice) : 0..QUEUE_DEPTH;
var
  total : 0..QUEUE_DEPTH;
begin
  total := 0;
  for slot : 0..QUEUE_DEPTH - 1 do
    if queue[slice][slot].valid then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function pipeline_count(slice : Slice) : 0..PIPELINE_DEPTH;
var
  total : 0..PIPELINE_DEPTH;
begin
  total := 0;
  for slot : 0..PIPELINE_DEPTH - 1 do
    if pipeline[slice][slot].valid then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function buffer_count(slice : Slice) : 0..ACCESS_DEPTH;
var
  total : 0..ACCESS_DEPTH;
begin
  total := 0;
  for slot : 0..ACCESS_DEPTH - 1 do
    if buffer[slice][slot].valid then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function ingress_count() : 0..INGRESS_DEPTH;
var
  total : 0..INGRESS_DEPTH;
begin
  total := 0;
  for slot : 0..INGRESS_DEPTH - 1 do
    if ingress[slot].valid then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function store_pending(slice : Slice) : boolean;
begin
  return exists slot : 0..ACCESS_DEPTH - 1 do
    buffer[slice][slot].valid & buffer[slice][slot].store
  endexists;
end;

procedure post_applied(flit : Flit);
begin
  assert applied_events[flit] < 2 "applied words beyond the flit";
  applied_events[flit] := applied_events[flit] + 1;
end;

procedure complete(b : Barrier);
begin
  if barrier[b].armed & barrier[b].count = 0 then
    barrier[b].armed := false;
    if VARIANT = NO_PENDING_BITS then
      lsu_output.valid := true;
      lsu_output.barrier := b;
      network_output.valid := true;
      network_output.barrier := b;
    else
      assert !barrier[b].pending_lsu & !barrier[b].pending_net
        "barrier completes again before its completion was posted";
      barrier[b].pending_lsu := true;
      barrier[b].pending_net := true;
    endif;
  endif;
end;

procedure send_access(slice : Slice; store : boolean; tag : Tag);
var
  tail : 0..ACCESS_DEPTH;
begin
  access_credit[slice] := access_credit[slice] - 1;
  tail := buffer_count(slice);
  assert tail < ACCESS_DEPTH "access reaches a full access buffer";
  buffer[slice][tail].valid := true;
  buffer[slice][tail].store := store;
  if !store then
    buffer[slice][tail].tag := tag;
    outstanding[tag] := true;
  endif;
end;

procedure check_load(tag : Tag; data : Data);
var
  slice : Slice;
begin
  assert outstanding[tag] "response for a tag with no load outstanding";
  outstanding[tag] := false;
  returned[tag] := true;
  if tag = 0 then
    -- Load ahead of the store in one access buffer
    for half : Half do
      assert data[half].generation = 0 "first load sees a later store";
      for flit : Flit do
        assert !data[half].applied[flit] "first load sees a reduce";
      endfor;
    endfor;
  else
    -- Load after lsu_done sees every word its barrier counted
    slice := flit_slice[tag - 1];
    for half : Half do
      assert data[half].generation = stored_generation(slice)
        "load after completion misses the store";
      assert data[half].applied[tag - 1]
        "load after completion misses a counted word";
    endfor;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Network
-- ----------------------------------------------------------------------------

ruleset slice : Slice do
  rule "network sends a flit"
    started & sent < FLITS & network_credit > 0
  ==>
  var
    tail : 0..INGRESS_DEPTH;
  begin
    network_credit := network_credit - 1;
    flit_slice[sent] := slice;
    tail := ingress_count();
    assert tail < INGRESS_DEPTH "flit reaches a full ingress buffer";
    ingress[tail].valid := true;
    ingress[tail].flit := sent;
    ingress[tail].half := 0;
    sent := sent + 1;
  end;
end;

rule "network takes a credit"
  egress_credits > 0
==>
begin
  egress_credits := egress_credits - 1;
  assert network_credit < INGRESS_DEPTH "ingress credit beyond the buffer depth";
  network_credit := network_credit + 1;
end;

-- ----------------------------------------------------------------------------
-- Crossbar
-- ----------------------------------------------------------------------------

rule "crossbar sends the ingress head to its slice"
  ingress[0].valid & reduce_credit[flit_slice[ingress[0].flit]] > 0
==>
var
  slice : Slice;
  tail  : 0..QUEUE_DEPTH;
begin
  slice := flit_slice[ingress[0].flit];
  reduce_credit[slice] := reduce_credit[slice] - 1;
  tail := queue_count(slice);
  assert tail < QUEUE_DEPTH "flit reaches a full request queue";
  queue[slice][tail] := ingress[0];
  for slot : 0..INGRESS_DEPTH - 1 do
    if slot < INGRESS_DEPTH - 1 then
      ingress[slot] := ingress[slot + 1];
    endif;
  endfor;
  undefine ingress[INGRESS_DEPTH - 1];
  ingress[INGRESS_DEPTH - 1].valid := false;
  egress_credits := egress_credits + 1;
end;

ruleset slice : Slice do
  rule "crossbar takes a queue credit"
    reduce_credit_returned[slice] > 0
  ==>
  begin
    reduce_credit_returned[slice] := reduce_credit_returned[slice] - 1;
    assert reduce_credit[slice] < QUEUE_DEPTH "queue credit beyond the queue depth";
    reduce_credit[slice] := reduce_credit[slice] + 1;
  end;

  rule "crossbar takes an access credit"
    access_credit_returned[slice] > 0
  ==>
  begin
    access_credit_returned[slice] := access_credit_returned[slice] - 1;
    assert access_credit[slice] < ACCESS_DEPTH "access credit beyond the buffer depth";
    access_credit[slice] := access_credit[slice] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slices
-- ----------------------------------------------------------------------------

ruleset slice : Slice do

  -- A reduce is held while a store to its sub-bank waits in the access buffer
  rule "slice issues a word"
    queue[slice][0].valid & !store_pending(slice)
    & pipeline_count(slice) < PIPELINE_DEPTH
  ==>
  var
    word : Word;
  begin
    word := queue[slice][0];
    pipeline[slice][pipeline_count(slice)] := word;
    if VARIANT = EARLY_APPLIED then
      post_applied(word.flit);
    endif;
    if VARIANT = CREDIT_PER_WORD & word.half = 0 then
      reduce_credit_returned[slice] := reduce_credit_returned[slice] + 1;
    endif;
    if word.half = 0 then
      queue[slice][0].half := 1;
    else
      for slot : 0..QUEUE_DEPTH - 1 do
        if slot < QUEUE_DEPTH - 1 then
          queue[slice][slot] := queue[slice][slot + 1];
        endif;
      endfor;
      undefine queue[slice][QUEUE_DEPTH - 1];
      queue[slice][QUEUE_DEPTH - 1].valid := false;
      assert reduce_credit_returned[slice] < QUEUE_DEPTH "queue credit returned twice";
      reduce_credit_returned[slice] := reduce_credit_returned[slice] + 1;
    endif;
  end;

  rule "slice writes a word"
    pipeline[slice][0].valid
  ==>
  var
    word : Word;
  begin
    word := pipeline[slice][0];
    memory[slice][word.half].applied[word.flit] := true;
    if VARIANT != EARLY_APPLIED then
      post_applied(word.flit);
    endif;
    for slot : 0..PIPELINE_DEPTH - 2 do
      pipeline[slice][slot] := pipeline[slice][slot + 1];
    endfor;
    undefine pipeline[slice][PIPELINE_DEPTH - 1];
    pipeline[slice][PIPELINE_DEPTH - 1].valid := false;
  end;

  rule "slice serves the access head"
    buffer[slice][0].valid & (buffer[slice][0].store | !response[slice].valid)
  ==>
  begin
    if buffer[slice][0].store then
      for half : Half do
        memory[slice][half].generation := 1;
        for flit : Flit do
          memory[slice][half].applied[flit] := false;
        endfor;
      endfor;
    else
      response[slice].valid := true;
      response[slice].tag := buffer[slice][0].tag;
      response[slice].data := memory[slice];
    endif;
    for slot : 0..ACCESS_DEPTH - 1 do
      if slot < ACCESS_DEPTH - 1 then
        buffer[slice][slot] := buffer[slice][slot + 1];
      endif;
    endfor;
    undefine buffer[slice][ACCESS_DEPTH - 1];
    buffer[slice][ACCESS_DEPTH - 1].valid := false;
    access_credit_returned[slice] := access_credit_returned[slice] + 1;
  end;

  rule "slice sends a response"
    response[slice].valid
    & (VARIANT = SHARED_LANDING | landing_credit[slice])
  ==>
  var
    target : Slice;
  begin
    target := VARIANT = SHARED_LANDING ? 0 : slice;
    assert !landing[target].valid "response reaches a full landing register";
    landing[target] := response[slice];
    landing_credit[slice] := false;
    undefine response[slice];
    response[slice].valid := false;
  end;

  rule "slice takes its landing credit"
    landing_credit_returned[slice]
  ==>
  begin
    landing_credit_returned[slice] := false;
    assert VARIANT = SHARED_LANDING | !landing_credit[slice] "landing credit returned twice";
    landing_credit[slice] := true;
  end;

  rule "merge returns a response to the LSU"
    landing[slice].valid
  ==>
  begin
    check_load(landing[slice].tag, landing[slice].data);
    undefine landing[slice];
    landing[slice].valid := false;
    landing_credit_returned[slice] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Barriers and completions
-- ----------------------------------------------------------------------------

ruleset b : Barrier do
  rule "barrier counts an applied word"
    applied_events[b] > 0
  ==>
  begin
    applied_events[b] := applied_events[b] - 1;
    barrier[b].count := barrier[b].count - 1;
    complete(b);
  end;

  rule "lsu_done posted"
    VARIANT != NO_PENDING_BITS & barrier[b].pending_lsu
    & !exists lower : Barrier do lower < b & barrier[lower].pending_lsu endexists
  ==>
  begin
    barrier[b].pending_lsu := false;
    assert step > STEP_ARM + b & !lsu_done[b] "lsu_done for a barrier the LSU is not waiting on";
    lsu_done[b] := true;
  end;

  rule "net_out_done posted"
    VARIANT != NO_PENDING_BITS & barrier[b].pending_net
    & !exists lower : Barrier do lower < b & barrier[lower].pending_net endexists
  ==>
  begin
    barrier[b].pending_net := false;
    assert sent > b & !network_done[b] "net_out_done the network is not waiting on";
    network_done[b] := true;
  end;
end;

rule "lsu_done posted from its output register"
  lsu_output.valid
==>
begin
  assert step > STEP_ARM + lsu_output.barrier & !lsu_done[lsu_output.barrier]
    "lsu_done for a barrier the LSU is not waiting on";
  lsu_done[lsu_output.barrier] := true;
  undefine lsu_output;
  lsu_output.valid := false;
end;

rule "net_out_done posted from its output register"
  network_output.valid
==>
begin
  assert sent > network_output.barrier & !network_done[network_output.barrier]
    "net_out_done the network is not waiting on";
  network_done[network_output.barrier] := true;
  undefine network_output;
  network_output.valid := false;
end;

-- ----------------------------------------------------------------------------
-- LSU program
-- ----------------------------------------------------------------------------

rule "LSU loads slice 0 before the store"
  step = STEP_LOAD & access_credit[0] > 0
==>
begin
  send_access(0, false, 0);
  step := STEP_STORE;
end;

-- The remote tile may start once the store is in the access buffer
rule "LSU stores slice 0"
  step = STEP_STORE & access_credit[0] > 0
==>
begin
  send_access(0, true, 0);
  started := true;
  step := STEP_ARM;
end;

rule "LSU arms a barrier"
  step = STEP_ARM | step = STEP_ARM + 1
==>
var
  b : Barrier;
begin
  b := step - STEP_ARM;
  if VARIANT = ARM_LOADS_COUNT then
    barrier[b].count := 2;
  else
    barrier[b].count := barrier[b].count + 2;
  endif;
  barrier[b].armed := true;
  complete(b);
  step := step + 1;
end;

ruleset b : Barrier do
  rule "LSU loads a flit after its lsu_done"
    lsu_done[b] & !load_issued[b] & access_credit[flit_slice[b]] > 0
  ==>
  begin
    send_access(flit_slice[b], false, b + 1);
    load_issued[b] := true;
  end;
end;

rule "all requests complete"
  step = STEP_DONE
  & (forall tag : Tag do returned[tag] endforall)
  & (forall b : Barrier do network_done[b] endforall)
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  started := false;
  sent := 0;
  undefine flit_slice;
  network_credit := 0;
  egress_credits := INGRESS_DEPTH;
  for slot : 0..INGRESS_DEPTH - 1 do
    undefine ingress[slot];
    ingress[slot].valid := false;
  endfor;

  for slice : Slice do
    reduce_credit[slice] := QUEUE_DEPTH;
    reduce_credit_returned[slice] := 0;
    access_credit[slice] := ACCESS_DEPTH;
    access_credit_returned[slice] := 0;
    for slot : 0..QUEUE_DEPTH - 1 do
      undefine queue[slice][slot];
      queue[slice][slot].valid := false;
    endfor;
    for slot : 0..PIPELINE_DEPTH - 1 do
      undefine pipeline[slice][slot];
      pipeline[slice][slot].valid := false;
    endfor;
    for slot : 0..ACCESS_DEPTH - 1 do
      undefine buffer[slice][slot];
      buffer[slice][slot].valid := false;
    endfor;
    undefine response[slice];
    response[slice].valid := false;
    undefine landing[slice];
    landing[slice].valid := false;
    landing_credit[slice] := true;
    landing_credit_returned[slice] := false;
    for half : Half do
      memory[slice][half].generation := 0;
      for flit : Flit do
        memory[slice][half].applied[flit] := false;
      endfor;
    endfor;
  endfor;

  for b : Barrier do
    applied_events[b] := 0;
    barrier[b].count := 0;
    barrier[b].armed := false;
    barrier[b].pending_lsu := false;
    barrier[b].pending_net := false;
    network_done[b] := false;
    lsu_done[b] := false;
    load_issued[b] := false;
  endfor;
  undefine lsu_output;
  lsu_output.valid := false;
  undefine network_output;
  network_output.valid := false;

  step := STEP_LOAD;
  for tag : Tag do
    outstanding[tag] := false;
    returned[tag] := false;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ingress credits conserved"
  network_credit + egress_credits + ingress_count() = INGRESS_DEPTH;

invariant "queue credits conserved"
  forall slice : Slice do
    reduce_credit[slice] + reduce_credit_returned[slice] + queue_count(slice) = QUEUE_DEPTH
  endforall;

invariant "access credits conserved"
  forall slice : Slice do
    access_credit[slice] + access_credit_returned[slice] + buffer_count(slice) = ACCESS_DEPTH
  endforall;

invariant "landing credits conserved"
  VARIANT = SHARED_LANDING
  | forall slice : Slice do
      (landing_credit[slice] ? 1 : 0) + (landing_credit_returned[slice] ? 1 : 0)
      + (landing[slice].valid ? 1 : 0) = 1
    endforall;
