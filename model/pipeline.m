-- ============================================================================
-- pipeline.m
-- Slice issue and read-modify-write pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  ROWS              : 2;
  SUBBANKS          : 2;
  QUEUE_DEPTH       : 2;
  ACCESS_DEPTH      : 2;
  RESPONSE_DEPTH    : 1;
  COUNT_MODULUS     : 2;
  SEQUENCE_MODULUS  : 2;
  LSU_WAIT_LIMIT    : 5;
  REDUCE_WAIT_LIMIT : 2;

  -- Revision: 0 base, 1 ECO
  ECO               : 0;

  -- 1 when rows 0 and 1 agree in the row bits that the ECO match compares
  ALIASED_ROWS      : 1;

  -- Broken variants, selected by VARIANT
  CORRECT           : 0;
  NO_STORE_PENDING  : 1;
  NO_LSU_BLOCK      : 2;
  NO_FORWARD_R      : 3;
  NO_FORWARD_A1     : 4;
  NO_HOLD_A1        : 5;
  STORE_RACE        : 6;
  ECO_NO_HEAD_MATCH : 7;
  ECO_NO_QUEUE_HOLD : 8;
  VARIANT           : 0;

  -- Access request kinds of the environment
  ACCESS_NONE       : 0;
  ACCESS_LOAD       : 1;
  ACCESS_STORE      : 2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Row        : 0..ROWS - 1;
  Subbank    : 0..SUBBANKS - 1;
  Generation : 0..1;
  Count      : 0..COUNT_MODULUS - 1;
  Sequence   : 0..SEQUENCE_MODULUS - 1;

  -- Abstract word: store generation and reduces applied since that store
  Value : record
    generation : Generation;
    count      : Count;
  end;

  -- Operand in R and A1, result in A2 to W
  Stage : record
    valid    : boolean;
    row      : Row;
    subbank  : Subbank;
    value    : Value;
    expected : Value;
  end;

  QueueEntry : record
    valid : boolean;
    row   : Row;
    half  : Subbank;
  end;

  AccessEntry : record
    valid    : boolean;
    store    : boolean;
    row      : Row;
    mask     : array [Subbank] of boolean;
    matched  : boolean;
    written  : array [Subbank] of Generation;
    expected : array [Subbank] of Generation;
    sequence : Sequence;
  end;

  ResponseEntry : record
    valid    : boolean;
    sequence : Sequence;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  memory    : array [Row] of array [Subbank] of Value;
  reference : array [Row] of array [Subbank] of Value;

  -- Request queue and its credit loop
  queue               : array [0..QUEUE_DEPTH - 1] of QueueEntry;
  reduce_credit       : 0..QUEUE_DEPTH;
  reduce_credit_pulse : boolean;

  -- Access buffer and its credit loop
  access              : array [0..ACCESS_DEPTH - 1] of AccessEntry;
  access_credit       : 0..ACCESS_DEPTH;
  access_credit_pulse : boolean;

  -- Pipeline stages after I
  stage_r  : Stage;
  stage_a1 : Stage;
  stage_a2 : Stage;
  stage_a3 : Stage;
  stage_w  : Stage;

  -- Response buffer, landing register and landing credit
  response              : array [0..RESPONSE_DEPTH - 1] of ResponseEntry;
  response_credit       : boolean;
  response_credit_pulse : boolean;
  landing               : ResponseEntry;

  -- Load order at the LSU and access progress
  load_sequence   : Sequence;
  return_sequence : Sequence;
  lsu_wait        : 0..LSU_WAIT_LIMIT + 1;
  reduce_wait     : 0..REDUCE_WAIT_LIMIT + 1;

  -- Set when the environment breaks the software ordering rule of the base
  software_race : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function applied(operand : Value) : Value;
var
  result : Value;
begin
  result.generation := operand.generation;
  result.count := (operand.count + 1) % COUNT_MODULUS;
  return result;
end;

-- Only row 0 carries data, row 1 is traffic that collides by sub-bank
function tracked(row : Row) : boolean;
begin
  return row = 0;
end;

function holds(stage : Stage; row : Row; subbank : Subbank) : boolean;
begin
  return stage.valid & stage.row = row & stage.subbank = subbank;
end;

function busy(stage : Stage; subbank : Subbank) : boolean;
begin
  return stage.valid & stage.subbank = subbank;
end;

-- ECO match compare
function compared_row(row : Row; other : Row) : boolean;
begin
  return ALIASED_ROWS = 1 | row = other;
end;

function meets(stage : Stage; row : Row; subbank : Subbank) : boolean;
begin
  return stage.valid & stage.subbank = subbank & compared_row(stage.row, row);
end;

-- A load reads both words of its flit
function uses(entry : AccessEntry; subbank : Subbank) : boolean;
begin
  if entry.store then
    return entry.mask[subbank];
  else
    return true;
  endif;
end;

function buffered_store(subbank : Subbank) : boolean;
begin
  return exists slot : 0..ACCESS_DEPTH - 1 do
    access[slot].valid & access[slot].store & access[slot].mask[subbank]
  endexists;
end;

function queue_count() : 0..QUEUE_DEPTH;
var
  total : 0..QUEUE_DEPTH;
begin
  total := 0;
  for slot : 0..QUEUE_DEPTH - 1 do
    if queue[slot].valid then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function access_count() : 0..ACCESS_DEPTH;
var
  total : 0..ACCESS_DEPTH;
begin
  total := 0;
  for slot : 0..ACCESS_DEPTH - 1 do
    if access[slot].valid then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function response_count() : 0..RESPONSE_DEPTH;
var
  total : 0..RESPONSE_DEPTH;
begin
  total := 0;
  for slot : 0..RESPONSE_DEPTH - 1 do
    if response[slot].valid then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function idle() : boolean;
begin
  return queue_count() = 0 & access_count() = 0 & response_count() = 0
       & !stage_r.valid & !stage_a1.valid & !stage_a2.valid
       & !stage_a3.valid & !stage_w.valid & !landing.valid;
end;

procedure empty_stage(var stage : Stage);
begin
  undefine stage;
  stage.valid := false;
end;


function mask_bit(mask : 1..3; subbank : Subbank) : boolean;
begin
  return (mask / (subbank + 1)) % 2 = 1;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

procedure cycle(reduce_row : 0..ROWS; access_kind : 0..2; access_row : Row;
                access_mask : 1..3; drain : boolean);
var
  head           : AccessEntry;
  head_eligible  : boolean;
  incoming_match : boolean;
  store_match    : boolean;
  pipeline_busy  : boolean;
  granted        : boolean;
  issue          : boolean;
  issue_row      : Row;
  issue_subbank  : Subbank;
  pending        : boolean;
  operand        : Value;
  next_r         : Stage;
  next_a1        : Stage;
  next_a2        : Stage;
  sent           : boolean;
  freed          : boolean;
  entry          : AccessEntry;
  tail           : 0..ACCESS_DEPTH;
begin

  -- ECO match of an incoming store
  -- The head and R to A2 of this cycle are the words that can be in R to A3
  -- once the store reaches arbitration. The head is compared whether or not
  -- it issues now, and later reduces are kept out by the pending bits.
  incoming_match := false;
  if ECO = 1 & access_kind = ACCESS_STORE then
    for subbank : Subbank do
      if mask_bit(access_mask, subbank)
         & ((VARIANT != ECO_NO_HEAD_MATCH & queue[0].valid & queue[0].half = subbank
             & compared_row(queue[0].row, access_row))
          | meets(stage_r, access_row, subbank)
          | meets(stage_a1, access_row, subbank)
          | meets(stage_a2, access_row, subbank)) then
        incoming_match := true;
      endif;
    endfor;
  endif;

  -- LSU access at the buffer head
  head := access[0];
  head_eligible := head.valid & (head.store | response_count() < RESPONSE_DEPTH);

  -- A matched store at the head stops reduce issue until its grant, and is
  -- granted only once R to A3 have drained.
  store_match := head.valid & head.store & head.matched;
  pipeline_busy := stage_r.valid | stage_a1.valid | stage_a2.valid | stage_a3.valid;

  granted := head_eligible & !(store_match & pipeline_busy);
  for subbank : Subbank do
    if head_eligible & uses(head, subbank) & busy(stage_w, subbank) then
      granted := false;
    endif;
  endfor;

  -- Reduce issue at I
  issue := queue[0].valid;
  if issue then
    issue_row := queue[0].row;
    issue_subbank := queue[0].half;

    pending := buffered_store(issue_subbank);

    if holds(stage_r, issue_row, issue_subbank) then
      issue := false;
    endif;
    if VARIANT != NO_HOLD_A1 & holds(stage_a1, issue_row, issue_subbank) then
      issue := false;
    endif;
    if VARIANT != NO_STORE_PENDING & pending then
      issue := false;
    endif;
    if VARIANT != NO_LSU_BLOCK & head_eligible & uses(head, issue_subbank) then
      issue := false;
    endif;
    if store_match & VARIANT != ECO_NO_QUEUE_HOLD then
      issue := false;
    endif;

    -- Sub-bank priority: W, then LSU, then reduce
    if busy(stage_w, issue_subbank) then
      issue := false;
    endif;
    if granted & uses(head, issue_subbank) then
      issue := false;
    endif;
  endif;

  -- Base revision leaves reduce then store to software
  if ECO = 0 & VARIANT != STORE_RACE & access_kind = ACCESS_STORE then
    for subbank : Subbank do
      if mask_bit(access_mask, subbank)
         & ((issue & issue_row = access_row & issue_subbank = subbank)
          | holds(stage_r, access_row, subbank)
          | holds(stage_a1, access_row, subbank)
          | holds(stage_a2, access_row, subbank)) then
        software_race := true;
      endif;
    endfor;
  endif;

  -- A1 exit: forward from W, check, add
  empty_stage(next_a2);
  if stage_a1.valid then
    next_a2.valid := true;
    next_a2.row := stage_a1.row;
    next_a2.subbank := stage_a1.subbank;
    if tracked(stage_a1.row) then
      operand := stage_a1.value;
      if VARIANT != NO_FORWARD_A1 & holds(stage_w, stage_a1.row, stage_a1.subbank) then
        operand := stage_w.value;
      endif;
      assert operand = stage_a1.expected "reduce applied to a stale operand";
      next_a2.value := applied(operand);
    endif;
  endif;

  -- R exit: capture SRAM data or forward from W
  next_a1 := stage_r;
  if stage_r.valid & tracked(stage_r.row) & VARIANT != NO_FORWARD_R
     & holds(stage_w, stage_r.row, stage_r.subbank) then
    next_a1.value := stage_w.value;
  endif;

  -- I exit: SRAM read, order fixed here
  empty_stage(next_r);
  if issue then
    next_r.valid := true;
    next_r.row := issue_row;
    next_r.subbank := issue_subbank;
    if tracked(issue_row) then
      next_r.value := memory[issue_row][issue_subbank];
      next_r.expected := reference[issue_row][issue_subbank];
      reference[issue_row][issue_subbank] := applied(reference[issue_row][issue_subbank]);
    endif;
  endif;

  -- W write
  if stage_w.valid & tracked(stage_w.row) then
    memory[stage_w.row][stage_w.subbank] := stage_w.value;
  endif;

  stage_w := stage_a3;
  stage_a3 := stage_a2;
  stage_a2 := next_a2;
  stage_a1 := next_a1;
  stage_r := next_r;

  -- Landing register and merge
  sent := response[0].valid & response_credit;
  if landing.valid & drain then
    assert landing.sequence = return_sequence "load response lost, repeated or out of order";
    return_sequence := (return_sequence + 1) % SEQUENCE_MODULUS;
  endif;
  if response_credit_pulse then
    assert !response_credit "landing credit returned twice";
  endif;
  response_credit := (response_credit & !sent) | response_credit_pulse;
  response_credit_pulse := landing.valid & drain;

  if sent then
    assert !landing.valid | drain "response reaches a full landing register";
    landing := response[0];
    for slot : 0..RESPONSE_DEPTH - 1 do
      if slot < RESPONSE_DEPTH - 1 then
        response[slot] := response[slot + 1];
      endif;
    endfor;
    undefine response[RESPONSE_DEPTH - 1];
    response[RESPONSE_DEPTH - 1].valid := false;
  elsif landing.valid & drain then
    undefine landing;
    landing.valid := false;
  endif;

  -- LSU access grant
  if granted then
    if head.store then
      for subbank : Subbank do
        if head.mask[subbank] & tracked(head.row) then
          memory[head.row][subbank].generation := head.written[subbank];
          memory[head.row][subbank].count := 0;
        endif;
      endfor;
    else
      if tracked(head.row) then
        for subbank : Subbank do
          assert memory[head.row][subbank].generation = head.expected[subbank]
            "load misses a store ahead of it";
        endfor;
      endif;
      assert response_count() < RESPONSE_DEPTH "load data reaches a full response buffer";
      response[response_count()].valid := true;
      response[response_count() - 1].sequence := head.sequence;
    endif;
    for slot : 0..ACCESS_DEPTH - 2 do
      access[slot] := access[slot + 1];
    endfor;
    undefine access[ACCESS_DEPTH - 1];
    access[ACCESS_DEPTH - 1].valid := false;
  endif;

  -- Access progress bound
  if head_eligible & !granted then
    lsu_wait := lsu_wait + 1;
    assert lsu_wait <= LSU_WAIT_LIMIT "LSU access starved at the sub-banks";
  else
    lsu_wait := 0;
  endif;

  -- Access arrival and its credit
  if access_credit_pulse then
    access_credit := access_credit + 1;
  endif;
  access_credit_pulse := granted;
  if access_kind != ACCESS_NONE then
    assert access_credit > 0 "access sent without a credit";
    access_credit := access_credit - 1;
    tail := access_count();
    assert tail < ACCESS_DEPTH "access reaches a full access buffer";
    undefine entry;
    entry.valid := true;
    entry.row := access_row;
    entry.matched := incoming_match;
    if access_kind = ACCESS_STORE then
      entry.store := true;
      for subbank : Subbank do
        entry.mask[subbank] := mask_bit(access_mask, subbank);
        if entry.mask[subbank] & tracked(access_row) then
          reference[access_row][subbank].generation :=
            (reference[access_row][subbank].generation + 1) % 2;
          reference[access_row][subbank].count := 0;
          entry.written[subbank] := reference[access_row][subbank].generation;
        endif;
      endfor;
    else
      entry.store := false;
      if tracked(access_row) then
        for subbank : Subbank do
          entry.expected[subbank] := reference[access_row][subbank].generation;
        endfor;
      endif;
      entry.sequence := load_sequence;
      load_sequence := (load_sequence + 1) % SEQUENCE_MODULUS;
    endif;
    access[tail] := entry;
  endif;

  -- Reduce progress bound while no LSU access is buffered
  if queue[0].valid & !issue & !head.valid then
    reduce_wait := reduce_wait + 1;
    assert reduce_wait <= REDUCE_WAIT_LIMIT "reduce held at I with no LSU access";
  else
    reduce_wait := 0;
  endif;

  -- Request queue and its credit
  freed := false;
  if issue then
    if queue[0].half = 0 then
      queue[0].half := 1;
    else
      freed := true;
      for slot : 0..QUEUE_DEPTH - 2 do
        queue[slot] := queue[slot + 1];
      endfor;
      undefine queue[QUEUE_DEPTH - 1];
      queue[QUEUE_DEPTH - 1].valid := false;
    endif;
  endif;
  if reduce_credit_pulse then
    assert reduce_credit < QUEUE_DEPTH "queue credit returned twice";
    reduce_credit := reduce_credit + 1;
  endif;
  reduce_credit_pulse := freed;
  if reduce_row != ROWS then
    assert reduce_credit > 0 "flit sent without a credit";
    reduce_credit := reduce_credit - 1;
    assert queue_count() < QUEUE_DEPTH "flit reaches a full request queue";
    queue[queue_count()].valid := true;
    queue[queue_count() - 1].row := reduce_row;
    queue[queue_count() - 1].half := 0;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- The crossbar and the LSU send only with a credit. Loads go to row 0 only,
-- because a load reads both sub-banks whatever its row.
ruleset reduce_row : 0..ROWS; access_kind : 0..2; access_row : Row;
        access_mask : 1..3; drain : boolean do
  rule "core clock"
    (reduce_row = ROWS | reduce_credit > 0)
    & (access_kind = ACCESS_NONE | access_credit > 0)
    & (access_kind = ACCESS_NONE -> access_row = 0 & access_mask = 1)
    & (access_kind = ACCESS_LOAD -> access_row = 0 & access_mask = 3)
    & (access_kind = ACCESS_STORE & !tracked(access_row) -> access_mask = 3)
    & (!landing.valid -> !drain)
  ==>
  begin
    cycle(reduce_row, access_kind, access_row, access_mask, drain);
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  for row : Row do
    for subbank : Subbank do
      memory[row][subbank].generation := 0;
      memory[row][subbank].count := 0;
    endfor;
  endfor;
  reference := memory;

  for slot : 0..QUEUE_DEPTH - 1 do
    undefine queue[slot];
    queue[slot].valid := false;
  endfor;
  reduce_credit := QUEUE_DEPTH;
  reduce_credit_pulse := false;

  for slot : 0..ACCESS_DEPTH - 1 do
    undefine access[slot];
    access[slot].valid := false;
  endfor;
  access_credit := ACCESS_DEPTH;
  access_credit_pulse := false;

  empty_stage(stage_r);
  empty_stage(stage_a1);
  empty_stage(stage_a2);
  empty_stage(stage_a3);
  empty_stage(stage_w);

  for slot : 0..RESPONSE_DEPTH - 1 do
    undefine response[slot];
    response[slot].valid := false;
  endfor;
  response_credit := true;
  response_credit_pulse := false;
  undefine landing;
  landing.valid := false;

  load_sequence := 0;
  return_sequence := 0;
  lsu_wait := 0;
  reduce_wait := 0;
  software_race := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

assume "software orders a reduce then a store to one word"
  !software_race;

invariant "queue credits conserved"
  reduce_credit + (reduce_credit_pulse ? 1 : 0) + queue_count() = QUEUE_DEPTH;

invariant "access credits conserved"
  access_credit + (access_credit_pulse ? 1 : 0) + access_count() = ACCESS_DEPTH;

invariant "landing credit conserved"
  (response_credit ? 1 : 0) + (response_credit_pulse ? 1 : 0)
  + (landing.valid ? 1 : 0) = 1;

invariant "memory holds every store and reduce once drained"
  idle() -> memory = reference;
