-- Bank pipeline model, revision B0

const
  MANTISSA_LIMIT: 4;
  EXPONENT_TOP: 3;
  BUCKETS: 2;
  WORDS: 2;
  AMOUNT_TOP: 3;
  COMPARE_LIMIT: 8;
  -- Five operations with the amount 0 added do not finish in 300 s, so the
  -- run after reset stops at four.
  OPERATION_LIMIT: 4;
  INJECT_REACH: 4;

  -- Start words are taken from the first START_CODES word codes, so 1 starts
  -- from the post-reset clear and 64 from every word.
  START_CODES: 1;

  -- Broken variants, both false for the design. ZERO_CANDIDATE_BROKEN makes
  -- the loop use inc(e) after a sweep ahead, FOURTH_FORWARD_BROKEN drops the
  -- forward from the operation four slots ahead.
  ZERO_CANDIDATE_BROKEN: false;
  FOURTH_FORWARD_BROKEN: false;

type
  MantissaValue: 0..MANTISSA_LIMIT-1;
  SumValue: 0..2*MANTISSA_LIMIT;
  ExponentValue: 0..EXPONENT_TOP;
  Bucket: scalarset(BUCKETS);
  Address: scalarset(WORDS);
  -- The weighted amount is 0 for weight 0, and a weight below 128 can round
  -- any amount down to 0.
  AmountValue: 0..AMOUNT_TOP;
  IncrementValue: 0..AMOUNT_TOP;
  CompareValue: 0..COMPARE_LIMIT-1;
  ScaleValue: 1..COMPARE_LIMIT;
  InjectAge: 0..INJECT_REACH+1;
  OperationCount: 0..OPERATION_LIMIT;
  StartCode: 0..START_CODES-1;
  Kind: enum { IDLE, UPDATE, SWEEP, INJECT };
  Phase: enum { PICK_LOOP, PICK_FORWARD, PICK_ISSUE };

  CounterWord: record
    mantissa: array [Bucket] of MantissaValue;
    exponent: ExponentValue;
  end;

  Estimate: record
    exponent: ExponentValue;
    mantissa: MantissaValue;
  end;

  Slot: record
    kind: Kind;
    address: Address;
  end;

  -- Edges 4 and 5, SRAM output and read data
  ReadStage: record
    slot: Slot;
    data: CounterWord;
    corrupt: boolean;
  end;

  -- Edge 6, corrected and forwarded word
  ForwardStage: record
    slot: Slot;
    data: CounterWord;
    sram_error: boolean;
    keep: IncrementValue;
    bump: IncrementValue;
    zero: IncrementValue;
    reference_step: IncrementValue;
  end;

  -- Edge 7, loop register with the in-order results alongside
  LoopStage: record
    slot: Slot;
    bucket: Bucket;
    data: CounterWord;
    bumped: boolean;
    swept: boolean;
    sweep_data: CounterWord;
    expected_data: CounterWord;
    expected_export: CounterWord;
  end;

  DelayedCopy: record
    valid: boolean;
    address: Address;
    data: CounterWord;
  end;

  InjectTrack: record
    pending: boolean;
    age: InjectAge;
  end;

  -- Rounding bits of the target bucket and of the other bucket
  Rounding: record
    target: boolean;
    other: boolean;
  end;

var
  sram: array [Address] of CounterWord;
  sram_corrupt: array [Address] of boolean;

  update_stage: Slot;
  read_stage: ReadStage;
  data_stage: ReadStage;
  forward_stage: ForwardStage;
  loop: LoopStage;
  delay_first: DelayedCopy;
  delay_second: DelayedCopy;

  reference: array [Address] of CounterWord;
  inject_track: array [Address] of InjectTrack;
  issued: OperationCount;

  -- Picks of the coming edge
  phase: Phase;
  picked_bucket: Bucket;
  picked_rounding: Rounding;
  picked_amount: AmountValue;
  picked_compare: CompareValue;

  -- Derived from the rest, so they add no states
  compare_limit: ScaleValue;
  rounding_used: boolean;

-- Counter arithmetic

-- A rumur for loop counts down when its bound is below its start, so the
-- shift is a while loop.
function power_of_two(exponent: ExponentValue): ScaleValue;
var
  result: ScaleValue;
  remaining: ExponentValue;
begin
  result := 1;
  remaining := exponent;
  while remaining > 0 do
    result := result * 2;
    remaining := remaining - 1;
  end;
  return result;
end;

function increment_at(exponent: ExponentValue; amount: AmountValue;
                      compare: CompareValue): IncrementValue;
var
  scale: ScaleValue;
begin
  scale := power_of_two(exponent);
  if compare % scale < amount % scale then
    return amount / scale + 1;
  else
    return amount / scale;
  end;
end;

function halve(value: SumValue; round: boolean): MantissaValue;
begin
  if value % 2 = 1 & round then
    return value / 2 + 1;
  else
    return value / 2;
  end;
end;

function add_to_bucket(word: CounterWord; bucket: Bucket;
                       increment: IncrementValue;
                       rounding: Rounding): CounterWord;
var
  result: CounterWord;
  sum: SumValue;
begin
  result := word;
  sum := word.mantissa[bucket] + increment;
  if sum < MANTISSA_LIMIT then
    result.mantissa[bucket] := sum;
  elsif word.exponent < EXPONENT_TOP then
    result.exponent := word.exponent + 1;
    for other: Bucket do
      if other = bucket then
        result.mantissa[other] := halve(sum, rounding.target);
      else
        result.mantissa[other] := halve(word.mantissa[other], rounding.other);
      end;
    end;
  else
    result.mantissa[bucket] := MANTISSA_LIMIT - 1;
  end;
  return result;
end;

function zero_word(): CounterWord;
var
  result: CounterWord;
begin
  for bucket: Bucket do
    result.mantissa[bucket] := 0;
  end;
  result.exponent := 0;
  return result;
end;

function normalize(word: CounterWord; bucket: Bucket): Estimate;
var
  result: Estimate;
begin
  result.exponent := word.exponent;
  result.mantissa := word.mantissa[bucket];
  while result.exponent > 0 & result.mantissa < MANTISSA_LIMIT / 2 do
    result.mantissa := result.mantissa * 2;
    result.exponent := result.exponent - 1;
  end;
  return result;
end;

function idle_slot(): Slot;
var
  result: Slot;
begin
  undefine result;
  result.kind := IDLE;
  return result;
end;

-- Stage 6 forwarding mux

-- The SRAM word is taken only when none of the operations two, three and
-- four slots ahead wrote the same address.
function forward_source(stage: ReadStage; ahead: LoopStage;
                        first: DelayedCopy;
                        second: DelayedCopy): ReadStage;
var
  result: ReadStage;
begin
  result := stage;
  if stage.slot.kind != IDLE then
    if ahead.slot.kind != IDLE & ahead.slot.address = stage.slot.address then
      result.data := ahead.data;
      result.corrupt := false;
    elsif first.valid & first.address = stage.slot.address then
      result.data := first.data;
      result.corrupt := false;
    elsif !FOURTH_FORWARD_BROKEN
          & second.valid & second.address = stage.slot.address then
      result.data := second.data;
      result.corrupt := false;
    end;
  end;
  return result;
end;

-- Stage 7 base

function takes_loop(stage: ForwardStage; ahead: LoopStage): boolean;
begin
  return ahead.slot.kind != IDLE & ahead.slot.address = stage.slot.address;
end;

-- Choices of the coming edge

-- Compare bits above the largest exponent in use change nothing, so only
-- the values below this bound are tried.
function compare_bound(): ScaleValue;
var
  source: ReadStage;
  exponent: ExponentValue;
begin
  source := forward_source(data_stage, loop, delay_first, delay_second);
  exponent := source.data.exponent;
  if reference[data_stage.slot.address].exponent > exponent then
    exponent := reference[data_stage.slot.address].exponent;
  end;
  if exponent < EXPONENT_TOP then
    exponent := exponent + 1;
  end;
  return power_of_two(exponent);
end;

-- The rounding bits matter only when the loop step can overflow.
function rounding_matters(): boolean;
var
  base: CounterWord;
  largest: IncrementValue;
begin
  if takes_loop(forward_stage, loop) then
    base := loop.data;
  else
    base := forward_stage.data;
  end;
  largest := forward_stage.keep;
  if forward_stage.bump > largest then
    largest := forward_stage.bump;
  end;
  if forward_stage.zero > largest then
    largest := forward_stage.zero;
  end;
  for bucket: Bucket do
    if base.mantissa[bucket] + largest >= MANTISSA_LIMIT then
      return true;
    end;
  end;
  return false;
end;

-- Open the picks of the coming edge
procedure start_picks();
begin
  undefine picked_bucket;
  undefine picked_rounding;
  undefine picked_amount;
  undefine picked_compare;
  undefine compare_limit;
  undefine rounding_used;
  if data_stage.slot.kind = UPDATE then
    compare_limit := compare_bound();
  end;
  if forward_stage.slot.kind = UPDATE then
    rounding_used := rounding_matters();
    phase := PICK_LOOP;
  elsif data_stage.slot.kind = UPDATE then
    phase := PICK_FORWARD;
  else
    phase := PICK_ISSUE;
  end;
end;

-- One core_clk edge

procedure clock_edge(next: Slot);
var
  ahead: LoopStage;
  first: DelayedCopy;
  second: DelayedCopy;
  incoming: ReadStage;
  source: ReadStage;
  base: CounterWord;
  step: IncrementValue;
  sram_error: boolean;
  expected_error: boolean;
  target: Address;
begin
  ahead := loop;
  first := delay_first;
  second := delay_second;

  -- Read the SRAM before this edge's write
  undefine incoming;
  incoming.slot := update_stage;
  if update_stage.kind != IDLE then
    incoming.data := sram[update_stage.address];
    incoming.corrupt := sram_corrupt[update_stage.address];
  end;

  -- Write the SRAM and check what leaves stage 8
  if ahead.slot.kind != IDLE then
    sram[ahead.slot.address] := ahead.data;
    sram_corrupt[ahead.slot.address] := ahead.slot.kind = INJECT;
    assert ahead.data = ahead.expected_data
      "written word differs from the in-order result";
    if ahead.slot.kind = UPDATE then
      assert normalize(ahead.data, ahead.bucket)
             = normalize(ahead.expected_data, ahead.bucket)
        "returned estimate differs from the in-order result";
    end;
    if ahead.slot.kind = SWEEP then
      assert ahead.sweep_data = ahead.expected_export
        "exported word differs from the in-order result";
    end;
  end;

  -- Shift the delayed copies
  delay_second := first;
  undefine delay_first;
  delay_first.valid := ahead.slot.kind != IDLE;
  if ahead.slot.kind != IDLE then
    delay_first.address := ahead.slot.address;
    delay_first.data := ahead.data;
  end;

  -- Age the injections in the reference
  for word: Address do
    if inject_track[word].pending & inject_track[word].age <= INJECT_REACH then
      inject_track[word].age := inject_track[word].age + 1;
    end;
  end;

  -- Run the same-word loop
  undefine loop;
  loop.slot := forward_stage.slot;
  if forward_stage.slot.kind != IDLE then
    target := forward_stage.slot.address;
    if takes_loop(forward_stage, ahead) then
      base := ahead.data;
      sram_error := false;
    else
      base := forward_stage.data;
      sram_error := forward_stage.sram_error;
    end;

    -- Check the ECC report against the injection history
    expected_error := inject_track[target].pending
                      & inject_track[target].age > INJECT_REACH;
    assert sram_error = expected_error
      "ECC report differs from the injection history";

    -- Pick the increment that matches the base
    if forward_stage.slot.kind = UPDATE then
      step := forward_stage.keep;
      if takes_loop(forward_stage, ahead) then
        if ahead.swept & !ZERO_CANDIDATE_BROKEN then
          step := forward_stage.zero;
        elsif ahead.bumped then
          step := forward_stage.bump;
        end;
      end;
    end;

    -- Apply the operation to the loop copy and to the reference
    loop.swept := false;
    loop.bumped := false;
    switch forward_stage.slot.kind
    case UPDATE:
      loop.bucket := picked_bucket;
      loop.data := add_to_bucket(base, picked_bucket, step, picked_rounding);
      loop.bumped := loop.data.exponent != base.exponent;
      reference[target] := add_to_bucket(reference[target], picked_bucket,
                                         forward_stage.reference_step,
                                         picked_rounding);
    case SWEEP:
      loop.sweep_data := base;
      loop.data := zero_word();
      loop.swept := true;
      loop.expected_export := reference[target];
      reference[target] := zero_word();
    case INJECT:
      loop.data := base;
    end;
    loop.expected_data := reference[target];

    undefine inject_track[target];
    inject_track[target].pending := forward_stage.slot.kind = INJECT;
    if forward_stage.slot.kind = INJECT then
      inject_track[target].age := 0;
    end;
  end;

  -- Forward into stage 6 and prepare the increments
  source := forward_source(data_stage, ahead, first, second);
  undefine forward_stage;
  forward_stage.slot := source.slot;
  if source.slot.kind != IDLE then
    forward_stage.data := source.data;
    forward_stage.sram_error := source.corrupt;
  end;
  if source.slot.kind = UPDATE then
    forward_stage.keep := increment_at(source.data.exponent,
                                       picked_amount, picked_compare);
    forward_stage.zero := increment_at(0, picked_amount, picked_compare);
    if source.data.exponent < EXPONENT_TOP then
      forward_stage.bump := increment_at(source.data.exponent + 1,
                                         picked_amount, picked_compare);
    else
      forward_stage.bump := 0;
    end;
    forward_stage.reference_step :=
      increment_at(reference[source.slot.address].exponent,
                   picked_amount, picked_compare);
  end;

  -- Move the read data along
  data_stage := read_stage;
  read_stage := incoming;

  -- Issue the next operation
  update_stage := next;
  if next.kind != IDLE then
    issued := issued + 1;
  end;

  start_picks();
end;

-- Reset

function decode_word(code: StartCode): CounterWord;
var
  result: CounterWord;
  rest: StartCode;
begin
  rest := code;
  for bucket: Bucket do
    result.mantissa[bucket] := rest % MANTISSA_LIMIT;
    rest := rest / MANTISSA_LIMIT;
  end;
  result.exponent := rest;
  return result;
end;

ruleset first_code: StartCode; second_code: StartCode do
  startstate "start words"
  var
    first: boolean;
  begin
    first := true;
    for address: Address do
      if first then
        sram[address] := decode_word(first_code);
      else
        sram[address] := decode_word(second_code);
      end;
      first := false;
      sram_corrupt[address] := false;
      reference[address] := sram[address];
      undefine inject_track[address];
      inject_track[address].pending := false;
    end;
    update_stage := idle_slot();
    undefine read_stage;
    read_stage.slot := idle_slot();
    undefine data_stage;
    data_stage.slot := idle_slot();
    undefine forward_stage;
    forward_stage.slot := idle_slot();
    undefine loop;
    loop.slot := idle_slot();
    undefine delay_first;
    delay_first.valid := false;
    undefine delay_second;
    delay_second.valid := false;
    issued := 0;
    start_picks();
  end;
end;

-- Picks and edges

-- No stage before edge 6 reads the amount or the compare value, and none
-- before edge 7 reads the bucket or the rounding bits. Each is therefore
-- picked just before the edge of its first use, which covers every
-- descriptor and random word while keeping them out of the early registers.
-- The picks are separate rules so that a state tries tens of rules rather
-- than the product of all choices.
ruleset bucket: Bucket; round_target: boolean; round_other: boolean do
  rule "pick bucket and rounding bits"
    phase = PICK_LOOP
    & (!rounding_used -> !round_target & !round_other)
  ==>
  begin
    picked_bucket := bucket;
    picked_rounding.target := round_target;
    picked_rounding.other := round_other;
    if data_stage.slot.kind = UPDATE then
      phase := PICK_FORWARD;
    else
      phase := PICK_ISSUE;
    end;
  end;
end;

ruleset amount: AmountValue; compare: CompareValue do
  rule "pick amount and compare value"
    phase = PICK_FORWARD & compare < compare_limit
  ==>
  begin
    picked_amount := amount;
    picked_compare := compare;
    phase := PICK_ISSUE;
  end;
end;

rule "edge with idle issued"
  phase = PICK_ISSUE
==>
begin
  clock_edge(idle_slot());
end;

ruleset kind: Kind; address: Address do
  rule "edge with operation issued"
    phase = PICK_ISSUE & kind != IDLE & issued < OPERATION_LIMIT
  ==>
  var
    next: Slot;
  begin
    next.kind := kind;
    next.address := address;
    clock_edge(next);
  end;
end;

-- Hazards the run must reach

cover "loop takes a bumped word"
  forward_stage.slot.kind = UPDATE & takes_loop(forward_stage, loop)
  & loop.bumped;

cover "loop takes the word ahead for an update of amount 0"
  forward_stage.slot.kind = UPDATE & takes_loop(forward_stage, loop)
  & forward_stage.zero = 0;

cover "loop takes a swept word over a raised exponent"
  forward_stage.slot.kind = UPDATE & takes_loop(forward_stage, loop)
  & loop.swept & forward_stage.data.exponent > 0;

cover "stage 6 forwards from four slots ahead"
  data_stage.slot.kind = UPDATE
  & delay_second.valid & delay_second.address = data_stage.slot.address
  & !(loop.slot.kind != IDLE & loop.slot.address = data_stage.slot.address)
  & !(delay_first.valid & delay_first.address = data_stage.slot.address);

cover "corrupted word is used"
  forward_stage.slot.kind != IDLE & forward_stage.sram_error
  & !takes_loop(forward_stage, loop);

-- Saturation needs six updates to one word after reset, so only the run
-- from every start word is held to it.
cover "update at the top exponent saturates"
  START_CODES = 1
  | (forward_stage.slot.kind = UPDATE & !takes_loop(forward_stage, loop)
     & forward_stage.data.exponent = EXPONENT_TOP
     & exists bucket: Bucket do
         forward_stage.data.mantissa[bucket] + forward_stage.keep
         >= MANTISSA_LIMIT
       end);
