-- Write scheduler pipeline

const
  WQ_DEPTH : 2;
  STEPPING : 0;
  BANKS : 2;
  WORDS : 3;
  VALUES : 3;
  FORCE_AT : WQ_DEPTH - STEPPING;
  READY_AT : WQ_DEPTH - 1 - STEPPING;
  NONE : WQ_DEPTH;
  STALL_LIMIT : 4;

type
  Word : 0..WORDS - 1;
  Bank : 0..BANKS - 1;
  Half : 0..1;
  Value : 0..VALUES - 1;
  Count : 0..WQ_DEPTH;
  Slot : 0..WQ_DEPTH - 1;
  SlotOrNone : 0..WQ_DEPTH;
  Order : 0..3;
  Kind : enum { BYPASS, STORE, READ, MERGED, JOINED };

  Cell : record
    kind : Kind;
    word : Word;
    half : Half;
    value : Value;
    old : Value;
    data : array [Half] of Value;
    order : Order;
  end;

  Stage : record
    full : boolean;
    cell : Cell;
  end;

  Entry : record
    word : Word;
    data : array [Half] of Value;
  end;

  Queue : record
    count : Count;
    entry : array [Slot] of Entry;
  end;

var
  memory : array [Word] of array [Half] of Value;
  queue : array [Bank] of Queue;
  skid : Stage;
  check_stage : Stage;
  read_stage : Stage;
  merge_stage : Stage;
  in_ready : boolean;
  latest : array [Word] of array [Half] of Value;
  previous_word : 0..WORDS;
  stall_run : 0..STALL_LIMIT;

function bank_of(word : Word) : Bank;
begin
  return word % BANKS;
end;

function queued_slot(bank : Bank; word : Word) : SlotOrNone;
begin
  for s : Slot do
    if s < queue[bank].count then
      if queue[bank].entry[s].word = word then
        return s;
      end;
    end;
  end;
  return NONE;
end;

function in_read_stage(word : Word) : boolean;
begin
  return read_stage.full & read_stage.cell.kind = READ & read_stage.cell.word = word;
end;

function in_merge_stage(word : Word) : boolean;
begin
  return merge_stage.full & merge_stage.cell.kind = READ & merge_stage.cell.word = word;
end;

function system_empty() : boolean;
begin
  return !skid.full & !check_stage.full & !read_stage.full & !merge_stage.full;
end;

procedure clear_stage(var stage : Stage);
begin
  undefine stage;
  stage.full := false;
end;

procedure decrement_order(var stage : Stage);
begin
  if stage.full then
    stage.cell.order := stage.cell.order - 1;
  end;
end;

startstate "after clear"
begin
  for w : Word do
    for h : Half do
      memory[w][h] := 0;
      latest[w][h] := 0;
    end;
  end;
  for b : Bank do
    undefine queue[b];
    queue[b].count := 0;
  end;
  clear_stage(skid);
  clear_stage(check_stage);
  clear_stage(read_stage);
  clear_stage(merge_stage);
  in_ready := true;
  previous_word := WORDS;
  stall_run := 0;
end;

-- One rule is one clock cycle. The environment chooses the input cell
-- (target WORDS is a bypass cell of class 0), the back-pressure level of
-- the frequency interleaver and the queue-hold test control.
ruleset valid : boolean; target : 0..WORDS; half : Half; backpressure : boolean; hold : boolean do
rule "cycle"
  (valid | (target = WORDS & half = 0)) &
  (target < WORDS | half = 0) &
  (!valid | in_ready) &
  (!valid | target = WORDS | target != previous_word)
==>
var
  forced : array [Bank] of boolean;
  any_forced : boolean;
  any_ready : boolean;
  hold_writes : boolean;
  waiting : boolean;
  reads : array [Bank] of boolean;
  merge_slot : array [Bank] of SlotOrNone;
  write_slot : array [Bank] of SlotOrNone;
  written : array [Bank] of Entry;
  advance : boolean;
  unexplained : boolean;
  departed : boolean;
  head : Cell;
  leaving : Cell;
  incoming : Cell;
  merged : array [Half] of Value;
  next_read : Stage;
  next_merge : Stage;
  bank : Bank;
  slot : SlotOrNone;
  cells : 0..4;
begin
  -- thresholds at the start of the cycle
  any_forced := false;
  any_ready := false;
  for b : Bank do
    forced[b] := queue[b].count >= FORCE_AT;
    any_forced := any_forced | forced[b];
    any_ready := any_ready | queue[b].count >= READY_AT;
    reads[b] := false;
    merge_slot[b] := NONE;
    write_slot[b] := NONE;
  end;

  -- check stage: bypass, merge into a queued entry, join the merge stage or issue a read
  advance := false;
  undefine head;
  if check_stage.full then
    head := check_stage.cell;
    if !backpressure & !any_forced then
      if head.kind = BYPASS then
        advance := true;
      else
        bank := bank_of(head.word);
        slot := queued_slot(bank, head.word);
        if slot != NONE then
          head.kind := MERGED;
          head.old := queue[bank].entry[slot].data[head.half];
          merge_slot[bank] := slot;
          advance := true;
        elsif in_merge_stage(head.word) then
          head.kind := JOINED;
          advance := true;
        else
          assert !in_read_stage(head.word) "cell finds its word in the read stage";
          if queue[bank].count < WQ_DEPTH then
            head.kind := READ;
            reads[bank] := true;
            advance := true;
          end;
        end;
      end;
    end;
  end;

  -- The hold does not excuse a stall, because the stream must keep moving while it is set.
  unexplained := !advance & !in_ready & !backpressure;
  departed := merge_stage.full;

  -- merge stage: correct, take out the old cell, merge the new one and any joining cell
  undefine merged;
  undefine leaving;
  if merge_stage.full then
    leaving := merge_stage.cell;
    if leaving.kind = READ then
      merged := leaving.data;
      leaving.old := merged[leaving.half];
      merged[leaving.half] := leaving.value;
      if advance then
        if head.kind = JOINED then
          head.old := merged[head.half];
          merged[head.half] := head.value;
        end;
      end;
    end;

    -- check the cell handed to the frequency interleaver
    assert leaving.order = 0 "cell leaves out of input order";
    if leaving.kind != BYPASS then
      assert leaving.old = (leaving.value + VALUES - 1) % VALUES "cell leaves with the wrong old label";
    end;
  end;

  -- queue writes: forced at the threshold, otherwise when the bank has no read and no hold applies
  hold_writes := hold & !any_ready;
  waiting := false;
  undefine written;
  for b : Bank do
    if hold_writes & queue[b].count > 0 & !reads[b] & !forced[b] then
      waiting := true;
    end;
    if queue[b].count > 0 & (forced[b] | (!reads[b] & !hold_writes)) then
      for s : Slot do
        if s < queue[b].count & s != merge_slot[b] & write_slot[b] = NONE then
          write_slot[b] := s;
        end;
      end;
    end;

    -- take the write data before this cycle's merge
    if write_slot[b] != NONE then
      written[b] := queue[b].entry[write_slot[b]];
    end;
  end;

  -- read stage to merge stage, with the word the macro read in this cycle
  clear_stage(next_merge);
  if read_stage.full then
    next_merge := read_stage;
    if read_stage.cell.kind = READ then
      next_merge.cell.data := memory[read_stage.cell.word];
    end;
  end;

  -- check stage to read stage
  clear_stage(next_read);
  if advance then
    next_read.full := true;
    next_read.cell := head;
  end;

  -- edge: bank writes
  for b : Bank do
    if write_slot[b] != NONE then
      memory[written[b].word] := written[b].data;
    end;
  end;

  -- edge: merge into queued entries
  for b : Bank do
    if merge_slot[b] != NONE then
      queue[b].entry[merge_slot[b]].data[head.half] := head.value;
    end;
  end;

  -- edge: written entries leave their queues
  for b : Bank do
    if write_slot[b] != NONE then
      for s : Slot do
        if s >= write_slot[b] & s + 1 < queue[b].count then
          queue[b].entry[s] := queue[b].entry[s + 1];
        end;
      end;
      queue[b].count := queue[b].count - 1;
      undefine queue[b].entry[queue[b].count];
    end;
  end;

  -- edge: the merged word enters its queue
  if merge_stage.full & merge_stage.cell.kind = READ then
    bank := bank_of(merge_stage.cell.word);
    assert queue[bank].count < WQ_DEPTH "queue overflow";
    queue[bank].entry[queue[bank].count].word := merge_stage.cell.word;
    queue[bank].entry[queue[bank].count].data := merged;
    queue[bank].count := queue[bank].count + 1;
  end;

  -- edge: advance the stages
  merge_stage := next_merge;
  read_stage := next_read;
  if advance | !check_stage.full then
    check_stage := skid;
    clear_stage(skid);
  end;

  -- renumber the cells after one has left
  if departed then
    decrement_order(merge_stage);
    decrement_order(read_stage);
    decrement_order(check_stage);
    decrement_order(skid);
  end;

  -- edge: accept the input cell into the skid buffer
  if valid then
    cells := 0;
    if merge_stage.full then cells := cells + 1; end;
    if read_stage.full then cells := cells + 1; end;
    if check_stage.full then cells := cells + 1; end;
    assert !skid.full "input skid buffer overflow";
    undefine incoming;
    incoming.order := cells;
    if target = WORDS then
      incoming.kind := BYPASS;
      incoming.value := 0;
    else
      incoming.kind := STORE;
      incoming.word := target;
      incoming.half := half;
      incoming.value := (latest[target][half] + 1) % VALUES;
      latest[target][half] := incoming.value;
    end;
    previous_word := target;
    if check_stage.full then
      skid.full := true;
      skid.cell := incoming;
    else
      check_stage.full := true;
      check_stage.cell := incoming;
    end;
  end;

  -- in_ready register, loaded from the state after the edge
  in_ready := !skid.full;
  for b : Bank do
    if queue[b].count >= READY_AT then
      in_ready := false;
    end;
  end;

  -- count cycles without progress that back-pressure does not explain
  if unexplained then
    assert stall_run + 1 < STALL_LIMIT "stream makes no progress";
    stall_run := stall_run + 1;
  else
    stall_run := 0;
  end;

  cover waiting "hold keeps a queued write waiting";
  cover hold & any_ready & exists b : Bank do write_slot[b] != NONE end "hold lets go at the ready threshold";
  cover hold & exists b : Bank do forced[b] end "a forced write while the hold is set";
end;
end;

invariant "one copy of a word in flight"
  forall w : Word do
    (queued_slot(bank_of(w), w) != NONE ? 1 : 0) + (in_read_stage(w) ? 1 : 0) + (in_merge_stage(w) ? 1 : 0) <= 1
  end;

invariant "queue never passes the forced-write threshold"
  forall b : Bank do queue[b].count <= FORCE_AT end;

invariant "no write lost when the pipeline is empty"
  system_empty() ->
  forall w : Word do
    forall h : Half do
      (queued_slot(bank_of(w), w) != NONE
        ? queue[bank_of(w)].entry[queued_slot(bank_of(w), w)].data[h]
        : memory[w][h]) = latest[w][h]
    end
  end;

cover "a queue reaches the forced-write threshold" exists b : Bank do queue[b].count = FORCE_AT end;

cover "a cell merges into a queued entry"
  read_stage.full & read_stage.cell.kind = MERGED;

cover "a cell joins the merge stage"
  read_stage.full & read_stage.cell.kind = JOINED;
