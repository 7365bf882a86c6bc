-- Write scheduler messages

const
  WQ_DEPTH : 2;
  STEPPING : 0;
  BANKS : 2;
  WORDS : 3;
  VALUES : 3;
  FORCE_AT : WQ_DEPTH - STEPPING;
  READY_AT : WQ_DEPTH - 1 - STEPPING;
  PENDING : 3;
  FIFO : 2;
  LAYOUTS : 3;

type
  Word : 0..WORDS - 1;
  WordOrNone : 0..WORDS;
  Bank : 0..BANKS - 1;
  Half : 0..1;
  Value : 0..VALUES - 1;
  Count : 0..WQ_DEPTH;
  Slot : 0..WQ_DEPTH - 1;
  Layout : 0..LAYOUTS - 1;
  Position : 0..5;
  PendingCount : 0..PENDING;
  PendingIndex : 0..PENDING - 1;
  FifoCount : 0..FIFO;
  FifoIndex : 0..FIFO - 1;

  WordState : enum { CLEAN, READING, MERGING, QUEUED, WRITING };
  Request : enum { READ_REQUEST, BANK_WRITE };

  Cell : record
    bypass : boolean;
    word : Word;
    half : Half;
    value : Value;
  end;

  Flight : record
    cell : Cell;
    known : boolean;
    old : Value;
  end;

  BankMessage : record
    kind : Request;
    word : Word;
    data : array [Half] of Value;
  end;

  Entry : record
    word : Word;
    data : array [Half] of Value;
  end;

var
  -- address unit
  layout : Layout;
  position : Position;
  row : 0..1;
  previous_word : WordOrNone;
  cell_channel : record full : boolean; cell : Cell; end;
  stall_channel : record full : boolean; cell : Cell; end;
  replay : record full : boolean; cell : Cell; end;

  -- scheduler
  state : array [Word] of WordState;
  pending : record count : PendingCount; flight : array [PendingIndex] of Flight; end;
  merge_stage : record full : boolean; word : Word; data : array [Half] of Value; end;
  queue : array [Bank] of record count : Count; entry : array [Slot] of Entry; end;
  hold : boolean;
  hold_fixed : boolean;

  -- banks
  memory : array [Word] of array [Half] of Value;
  bank_fifo : array [Bank] of record count : FifoCount; message : array [FifoIndex] of BankMessage; end;
  read_data : array [Bank] of record full : boolean; word : Word; data : array [Half] of Value; end;

  -- ghost store of the newest label of every slot
  latest : array [Word] of array [Half] of Value;

function cells_per_symbol() : Position;
begin
  if layout = 0 then return 4; elsif layout = 1 then return 5; else return 6; end;
end;

function depth() : Position;
begin
  if layout = 0 then return 2; else return 3; end;
end;

function bank_of(word : Word) : Bank;
begin
  -- class 1 is word 0 and class 2 rows 0 and 1 are words 1 and 2
  if word = 0 then return 1; else return 0; end;
end;

function queued_slot(bank : Bank; word : Word) : Count;
begin
  for s : Slot do
    if s < queue[bank].count then
      if queue[bank].entry[s].word = word then return s; end;
    end;
  end;
  return WQ_DEPTH;
end;

function any_queue_at(level : Count) : boolean;
begin
  return exists b : Bank do queue[b].count >= level end;
end;

-- The plan's timing, a read that returns before the cell two places
-- behind its own is checked, is the only timing this model keeps.
function old_reads_returned() : boolean;
begin
  for i : PendingIndex do
    if i + 1 < pending.count then
      if !pending.flight[i].known & !pending.flight[i].cell.bypass then
        if state[pending.flight[i].cell.word] = READING then return false; end;
      end;
    end;
  end;
  return true;
end;

function can_send() : boolean;
begin
  return !cell_channel.full & !stall_channel.full & !any_queue_at(READY_AT) &
    pending.count < PENDING & old_reads_returned();
end;

function drained() : boolean;
begin
  return pending.count = 0 & !cell_channel.full & !stall_channel.full & !replay.full &
    !merge_stage.full &
    forall b : Bank do queue[b].count = 0 & bank_fifo[b].count = 0 & !read_data[b].full end;
end;

procedure add_pending(cell : Cell; known : boolean; old : Value);
begin
  assert pending.count < PENDING "too many cells in flight";
  pending.flight[pending.count].cell := cell;
  pending.flight[pending.count].known := known;
  if known then
    pending.flight[pending.count].old := old;
  else
    undefine pending.flight[pending.count].old;
  end;
  pending.count := pending.count + 1;
end;

procedure send_bank(bank : Bank; kind : Request; word : Word; data : array [Half] of Value);
begin
  assert bank_fifo[bank].count < FIFO "bank request overflow";
  bank_fifo[bank].message[bank_fifo[bank].count].kind := kind;
  bank_fifo[bank].message[bank_fifo[bank].count].word := word;
  if kind = BANK_WRITE then
    bank_fifo[bank].message[bank_fifo[bank].count].data := data;
  else
    undefine bank_fifo[bank].message[bank_fifo[bank].count].data;
  end;
  bank_fifo[bank].count := bank_fifo[bank].count + 1;
end;

-- The hold either toggles freely or stays set for the whole run.
ruleset choice : Layout; held : boolean do
startstate "after clear"
begin
  layout := choice;
  position := 0;
  row := 0;
  previous_word := WORDS;
  undefine cell_channel;
  cell_channel.full := false;
  undefine stall_channel;
  stall_channel.full := false;
  undefine replay;
  replay.full := false;
  for w : Word do
    state[w] := CLEAN;
    for h : Half do
      memory[w][h] := 0;
      latest[w][h] := 0;
    end;
  end;
  undefine pending;
  pending.count := 0;
  undefine merge_stage;
  merge_stage.full := false;
  for b : Bank do
    undefine queue[b];
    queue[b].count := 0;
    undefine bank_fifo[b];
    bank_fifo[b].count := 0;
    undefine read_data[b];
    read_data[b].full := false;
  end;
  hold := held;
  hold_fixed := held;
end;
end;

-- address unit sends the next cell of the layout, or replays a stalled one
rule "send cell"
  can_send()
==>
var
  class : 0..2;
  line : 0..2;
  cell : Cell;
begin
  if replay.full then
    cell_channel.cell := replay.cell;
    undefine replay;
    replay.full := false;
  else
    class := position % depth();
    line := position / depth();
    undefine cell;
    if class = 0 then
      cell.bypass := true;
      cell.value := 0;
      previous_word := WORDS;
    else
      assert line < 2 "layout needs a second word in a row";
      cell.bypass := false;
      cell.word := (class = 1 ? 0 : 1 + row);
      cell.half := line;
      assert cell.word != previous_word "consecutive cells share a word";
      previous_word := cell.word;
      cell.value := (latest[cell.word][cell.half] + 1) % VALUES;
      latest[cell.word][cell.half] := cell.value;
    end;
    cell_channel.cell := cell;
    if position + 1 = cells_per_symbol() then
      position := 0;
      row := (row + 1) % 2;
    else
      position := position + 1;
    end;
  end;
  cell_channel.full := true;
end;

-- address unit takes a stall and keeps the cell for replay
rule "receive stall"
  stall_channel.full
==>
begin
  assert !replay.full "stall while a replay is waiting";
  replay.full := true;
  replay.cell := stall_channel.cell;
  undefine stall_channel;
  stall_channel.full := false;
end;

-- scheduler checks a cell against the word states
rule "receive cell"
  cell_channel.full
==>
var
  cell : Cell;
  bank : Bank;
  slot : Count;
  nothing : array [Half] of Value;
begin
  cell := cell_channel.cell;
  undefine cell_channel;
  cell_channel.full := false;
  undefine nothing;
  if cell.bypass then
    add_pending(cell, true, 0);
  else
    bank := bank_of(cell.word);
    switch state[cell.word]
    case READING:
      error "cell for a word whose read is in flight";
    case MERGING:
      assert merge_stage.full & merge_stage.word = cell.word "join without a merge";
      add_pending(cell, true, merge_stage.data[cell.half]);
      merge_stage.data[cell.half] := cell.value;
    case QUEUED:
      slot := queued_slot(bank, cell.word);
      assert slot < WQ_DEPTH "merge without a queued entry";
      add_pending(cell, true, queue[bank].entry[slot].data[cell.half]);
      queue[bank].entry[slot].data[cell.half] := cell.value;
    case CLEAN, WRITING:
      if queue[bank].count >= FORCE_AT | bank_fifo[bank].count = FIFO then
        stall_channel.full := true;
        stall_channel.cell := cell;
      else
        send_bank(bank, READ_REQUEST, cell.word, nothing);
        state[cell.word] := READING;
        add_pending(cell, false, 0);
      end;
    end;
  end;
end;

-- bank serves the oldest request in its port
ruleset b : Bank do
rule "bank access"
  bank_fifo[b].count > 0 & (bank_fifo[b].message[0].kind = BANK_WRITE | !read_data[b].full)
==>
var
  message : BankMessage;
begin
  message := bank_fifo[b].message[0];
  for i : FifoIndex do
    if i + 1 < bank_fifo[b].count then
      bank_fifo[b].message[i] := bank_fifo[b].message[i + 1];
    end;
  end;
  bank_fifo[b].count := bank_fifo[b].count - 1;
  undefine bank_fifo[b].message[bank_fifo[b].count];
  if message.kind = READ_REQUEST then
    assert state[message.word] = READING "read request for a word not being read";
    read_data[b].full := true;
    read_data[b].word := message.word;
    read_data[b].data := memory[message.word];
  else
    memory[message.word] := message.data;
    if state[message.word] = WRITING then
      state[message.word] := CLEAN;
    elsif state[message.word] != READING then
      error "bank write for a word that is neither written nor read again";
    end;
  end;
end;
end;

-- scheduler takes read data into the merge stage
ruleset b : Bank do
rule "receive read data"
  read_data[b].full & !merge_stage.full
==>
var
  word : Word;
  found : boolean;
begin
  word := read_data[b].word;
  assert state[word] = READING "read data for a word not being read";
  state[word] := MERGING;
  merge_stage.full := true;
  merge_stage.word := word;
  merge_stage.data := read_data[b].data;
  undefine read_data[b];
  read_data[b].full := false;

  -- take out the old cell of the reading cell and merge its new one
  found := false;
  for i : PendingIndex do
    if i < pending.count & !found then
      if !pending.flight[i].known & pending.flight[i].cell.word = word then
        pending.flight[i].old := merge_stage.data[pending.flight[i].cell.half];
        pending.flight[i].known := true;
        merge_stage.data[pending.flight[i].cell.half] := pending.flight[i].cell.value;
        found := true;
      end;
    end;
  end;
  assert found "read data without a reading cell";
end;
end;

-- merge stage writes the word into its queue
rule "queue write"
  merge_stage.full & queue[bank_of(merge_stage.word)].count < WQ_DEPTH
==>
var
  bank : Bank;
begin
  bank := bank_of(merge_stage.word);
  assert state[merge_stage.word] = MERGING "queue write for a word not merging";
  assert queued_slot(bank, merge_stage.word) = WQ_DEPTH "word queued twice";
  queue[bank].entry[queue[bank].count].word := merge_stage.word;
  queue[bank].entry[queue[bank].count].data := merge_stage.data;
  queue[bank].count := queue[bank].count + 1;
  state[merge_stage.word] := QUEUED;
  undefine merge_stage;
  merge_stage.full := false;
end;

-- queue sends its oldest entry to the bank
-- While the hold is set, every queue waits until one of them reaches the ready threshold.
ruleset b : Bank do
rule "bank write"
  queue[b].count > 0 & bank_fifo[b].count < FIFO & (!hold | any_queue_at(READY_AT))
==>
var
  entry : Entry;
begin
  entry := queue[b].entry[0];
  for s : Slot do
    if s + 1 < queue[b].count then
      queue[b].entry[s] := queue[b].entry[s + 1];
    end;
  end;
  queue[b].count := queue[b].count - 1;
  undefine queue[b].entry[queue[b].count];
  assert state[entry.word] = QUEUED "bank write for a word not queued";
  state[entry.word] := WRITING;
  send_bank(b, BANK_WRITE, entry.word, entry.data);
end;
end;

-- scheduler hands the oldest cell to the frequency interleaver
rule "deliver cell"
  pending.count > 0 & pending.flight[0].known
==>
begin
  if !pending.flight[0].cell.bypass then
    assert pending.flight[0].old = (pending.flight[0].cell.value + VALUES - 1) % VALUES
      "cell leaves with the wrong old label";
  end;
  for i : PendingIndex do
    if i + 1 < pending.count then
      pending.flight[i] := pending.flight[i + 1];
    end;
  end;
  pending.count := pending.count - 1;
  undefine pending.flight[pending.count];
end;

-- test control toggles the queue hold
rule "toggle hold"
  !hold_fixed
==>
begin
  hold := !hold;
end;

invariant "word state matches the queues"
  forall w : Word do
    (state[w] = QUEUED) = (queued_slot(bank_of(w), w) < WQ_DEPTH)
  end;

invariant "no write lost when drained"
  drained() -> forall w : Word do memory[w] = latest[w] end;

liveness "stream drains once the hold is released"
  hold_fixed | (drained() & !hold);

liveness "stream keeps moving"
  can_send();

cover "a queue reaches the forced-write threshold" hold & any_queue_at(FORCE_AT);

cover "a cell joins the merge stage"
  pending.count > 1 & merge_stage.full & pending.flight[pending.count - 1].known &
  !pending.flight[pending.count - 1].cell.bypass &
  pending.flight[pending.count - 1].cell.word = merge_stage.word;

cover "a stall is replayed"
  replay.full;

cover "hold keeps a queued write waiting" hold & !any_queue_at(READY_AT) & exists b : Bank do queue[b].count > 0 end;

cover "hold lets go at the ready threshold"
  hold & any_queue_at(READY_AT);
