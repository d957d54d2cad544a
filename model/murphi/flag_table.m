-- Reported-flag table model

const
  WORDS: 2;
  FLAGS_PER_WORD: 2;
  QUEUE_DEPTH: 2;
  DESCRIPTOR_LIMIT: 8;
  CLEAR_LIMIT: 2;

  -- Broken variants, all false for the design. FORWARD_BROKEN drops the
  -- forwarding of sets in flight to younger lookups, MASK_FROM_LOOKUP_BROKEN
  -- chooses between the whole-word and the masked write from the valid bit
  -- seen at lookup, and CLEAR_KEEPS_SETS_BROKEN lets a set that was in flight
  -- at a table clear reach the SRAM.
  FORWARD_BROKEN: false;
  MASK_FROM_LOOKUP_BROKEN: false;
  CLEAR_KEEPS_SETS_BROKEN: false;

type
  Word: 0..WORDS-1;
  Flag: 0..FLAGS_PER_WORD-1;
  Epoch: 0..CLEAR_LIMIT;
  QueueCount: 0..QUEUE_DEPTH;
  DescriptorCount: 0..DESCRIPTOR_LIMIT;

  FlagIndex: record
    word: Word;
    flag: Flag;
  end;

  -- Lookup register, stage L
  LookupStage: record
    valid: boolean;
    index: FlagIndex;
    epoch: Epoch;
    seen: boolean;
    word_valid: boolean;
  end;

  -- Report decision, stage L+1, written to the SRAM at stage L+2
  SetStage: record
    valid: boolean;
    index: FlagIndex;
    epoch: Epoch;
    set: boolean;
    word_valid: boolean;
  end;

var
  sram: array [Word] of array [Flag] of boolean;
  word_valid: array [Word] of boolean;

  lookup: LookupStage;
  pending_set: SetStage;
  queue_count: QueueCount;
  epoch: Epoch;

  arrived: DescriptorCount;
  reported: array [Epoch] of array [Word] of array [Flag] of boolean;
  written: array [Word] of array [Flag] of boolean;

-- Table access

function table_flag(index: FlagIndex): boolean;
begin
  return word_valid[index.word] & sram[index.word][index.flag];
end;

function same_index(left: FlagIndex; right: FlagIndex): boolean;
begin
  return left.word = right.word & left.flag = right.flag;
end;

-- Reset

-- The SRAM is never reset, so it starts from every content with all valid
-- bits clear.
ruleset garbage: 0..15 do
  startstate "core reset"
  var
    rest: 0..15;
  begin
    rest := garbage;
    for word: Word do
      for flag: Flag do
        sram[word][flag] := rest % 2 = 1;
        rest := rest / 2;
        written[word][flag] := false;
        for old: Epoch do
          reported[old][word][flag] := false;
        end;
      end;
      word_valid[word] := false;
    end;
    undefine lookup;
    lookup.valid := false;
    undefine pending_set;
    pending_set.valid := false;
    queue_count := 0;
    epoch := 0;
    arrived := 0;
  end;
end;

-- One core_clk edge

procedure clock_edge(heavy: boolean; index: FlagIndex;
                     table_clear: boolean; drain: boolean);
var
  room: boolean;
  accept: boolean;
  owner: Epoch;
  younger: LookupStage;
  decided: SetStage;
  whole_word: boolean;
begin
  room := queue_count < QUEUE_DEPTH;
  cover "set in flight at a clear"
    pending_set.valid & pending_set.set
    & (table_clear | pending_set.epoch != epoch);

  -- Write the set from stage L+1 unless a clear discards it
  if pending_set.valid & pending_set.set
     & (CLEAR_KEEPS_SETS_BROKEN
        | (!table_clear & pending_set.epoch = epoch)) then
    if MASK_FROM_LOOKUP_BROKEN then
      whole_word := !pending_set.word_valid;
    else
      whole_word := !word_valid[pending_set.index.word];
    end;
    cover "set writes a whole word" whole_word;
    if whole_word then
      for flag: Flag do
        sram[pending_set.index.word][flag] := flag = pending_set.index.flag;
      end;
      word_valid[pending_set.index.word] := true;
    else
      sram[pending_set.index.word][pending_set.index.flag] := true;
    end;
    if pending_set.epoch = epoch & !table_clear then
      written[pending_set.index.word][pending_set.index.flag] := true;
    end;
  end;

  -- Decide the report of the descriptor looked up on the last edge
  undefine decided;
  decided.valid := lookup.valid;
  accept := false;
  if lookup.valid then
    owner := lookup.epoch;
    accept := !lookup.seen & room;
    cover "heavy flow refused by a full queue" !lookup.seen & !room;
    assert !(accept & reported[owner][lookup.index.word][lookup.index.flag])
      "flow reported twice in one reporting epoch";
    assert !(room & !reported[owner][lookup.index.word][lookup.index.flag]
             & !accept)
      "heavy flow with queue room was not reported";
    if accept then
      reported[owner][lookup.index.word][lookup.index.flag] := true;
    end;
    decided.index := lookup.index;
    decided.epoch := lookup.epoch;
    decided.set := accept;
    decided.word_valid := lookup.word_valid;
  end;

  -- Look up the arriving descriptor, seeing every set still in flight
  undefine younger;
  younger.valid := heavy;
  if heavy then
    younger.index := index;
    if table_clear then
      younger.epoch := epoch + 1;
      younger.seen := false;
      younger.word_valid := false;
    else
      younger.epoch := epoch;
      younger.seen := table_flag(index);
      younger.word_valid := word_valid[index.word];
      if !FORWARD_BROKEN then
        if accept & same_index(lookup.index, index)
           & lookup.epoch = epoch then
          cover "lookup sees the set decided on the same edge" true;
          younger.seen := true;
        end;
        if pending_set.valid & pending_set.set
           & same_index(pending_set.index, index)
           & pending_set.epoch = epoch then
          cover "lookup sees the set written on the same edge" true;
          younger.seen := true;
        end;
      end;
    end;
  end;

  -- Clear the table at the epoch boundary
  if table_clear then
    for word: Word do
      word_valid[word] := false;
      for flag: Flag do
        written[word][flag] := false;
      end;
    end;
    epoch := epoch + 1;
  end;

  -- Update the report queue
  if accept then
    queue_count := queue_count + 1;
  end;
  if drain & queue_count > 0 then
    queue_count := queue_count - 1;
  end;

  pending_set := decided;
  lookup := younger;
  if heavy then
    arrived := arrived + 1;
  end;
end;

-- Edges

ruleset word: Word; flag: Flag; table_clear: boolean; drain: boolean do
  rule "heavy descriptor"
    arrived < DESCRIPTOR_LIMIT & (table_clear -> epoch < CLEAR_LIMIT)
  ==>
  var
    index: FlagIndex;
  begin
    index.word := word;
    index.flag := flag;
    clock_edge(true, index, table_clear, drain);
  end;
end;

ruleset table_clear: boolean; drain: boolean do
  rule "no heavy descriptor"
    table_clear -> epoch < CLEAR_LIMIT
  ==>
  var
    index: FlagIndex;
  begin
    undefine index;
    clock_edge(false, index, table_clear, drain);
  end;
end;

-- Table contents

invariant "table holds exactly the flags set in this reporting epoch"
  forall word: Word do
    forall flag: Flag do
      (word_valid[word] & sram[word][flag]) = written[word][flag]
    end
  end;
