-- Tail buffer overwrite in place

const
  BEAT_BYTES : 32;
  TAIL_SIZE : 32;
  TAIL_WORDS : 20;
  LINE_SLOTS : 4;
  READS_OUTSTANDING : 2;
  DATA_DEPTH : 2;
  CONFIGS : 2;
  MAX_LEVEL : 7;
  MAX_ROWS : 10;
  MAX_WORDS : 8;
  MAX_INDEX : 127;

type
  config_t : 0..CONFIGS-1;
  level_t : 0..MAX_LEVEL;
  row_t : 0..MAX_ROWS-1;
  word_t : 0..MAX_WORDS-1;
  address_t : 0..TAIL_WORDS-1;
  number_t : 0..4095;
  index_t : 0..MAX_INDEX;
  slots_t : 0..LINE_SLOTS;
  source_t : enum { AXI, TAIL };

  -- What a tail word or a beat holds; level 0 marks an old word in the tail
  word_data_t : record
    level : level_t;
    row : row_t;
    word : word_t;
  end;

var
  config : config_t;

  -- Fetch
  source : source_t;
  next_read : index_t;
  received : index_t;
  held : slots_t;

  -- AXI reads of level 0, one message for each row
  ar_queue : array [0..READS_OUTSTANDING-1] of word_data_t;
  ar_count : 0..READS_OUTSTANDING;
  r_queue : array [0..READS_OUTSTANDING-1] of word_data_t;
  r_count : 0..READS_OUTSTANDING;

  -- Tail buffer store and read data
  store : array [address_t] of word_data_t;
  data_queue : array [0..DATA_DEPTH-1] of word_data_t;
  data_count : 0..DATA_DEPTH;

  -- Write-back
  next_write : index_t;

  -- Tail rows written, as the sequencer counts them
  tail_level : level_t;
  tail_rows : 0..TAIL_SIZE;

-- Geometry of the job

function texel_bytes() : number_t;
begin
  switch config
  case 0: return 4;
  else return 8;
  end;
end;

function level_width(level : level_t) : number_t;
var
  width : number_t;
begin
  width := 64 >> level;
  if width = 0 then
    width := 1;
  end;
  return width;
end;

function level_height(level : level_t) : number_t;
var
  height : number_t;
begin
  switch config
  case 0: height := 10;
  else height := 4;
  end;
  height := height >> level;
  if height = 0 then
    height := 1;
  end;
  return height;
end;

function pass_count() : level_t;
begin
  for level := 0 to MAX_LEVEL do
    if level_width(level) = 1 & level_height(level) = 1 then
      return level;
    end;
  end;
  error "chain longer than MAX_LEVEL";
end;

-- Tail words in a row of the level
function pitch(level : level_t) : number_t;
begin
  return (level_width(level) * texel_bytes() + BEAT_BYTES - 1) / BEAT_BYTES;
end;

function from_tail(level : level_t) : boolean;
begin
  return level >= 1 & level_width(level) <= TAIL_SIZE & level_height(level) <= TAIL_SIZE;
end;

function last_source_row(pass : level_t; row : row_t) : number_t;
begin
  if level_height(pass) = 1 then
    return 0;
  elsif level_height(pass) % 2 = 0 then
    return 2 * row + 1;
  else
    return 2 * row + 2;
  end;
end;

function rows_freed(pass : level_t; row : row_t) : number_t;
begin
  if row = level_height(pass + 1) - 1 then
    return level_height(pass) - 2 * row;
  else
    return 2;
  end;
end;

-- Items that fetch takes from a pass, a row for AXI and a word for the tail
function row_items(level : level_t) : number_t;
begin
  if from_tail(level) then
    return pitch(level);
  else
    return 1;
  end;
end;

-- Read order

-- Rumur runs a for loop downwards when its bound is below its start, so
-- ranges that can be empty are walked with while loops

function reads_total() : number_t;
var
  total : number_t;
begin
  total := 0;
  for pass := 0 to pass_count() - 1 do
    total := total + level_height(pass) * row_items(pass);
  end;
  return total;
end;

function read_at(index : index_t) : word_data_t;
var
  remaining : number_t;
  result : word_data_t;
begin
  remaining := index;
  for pass := 0 to pass_count() - 1 do
    if remaining < level_height(pass) * row_items(pass) then
      result.level := pass;
      result.row := remaining / row_items(pass);
      result.word := remaining % row_items(pass);
      return result;
    end;
    remaining := remaining - level_height(pass) * row_items(pass);
  end;
  error "read index past the end of the job";
end;

-- Index of the item after the last one of the row
function row_end(pass : level_t; row : row_t) : number_t;
var
  index : number_t;
  level : number_t;
begin
  index := (row + 1) * row_items(pass);
  level := 0;
  while level < pass do
    index := index + level_height(level) * row_items(level);
    level := level + 1;
  end;
  return index;
end;

-- Write order, a tail word at a time

function writes_total() : number_t;
var
  total : number_t;
begin
  total := 0;
  for level := 1 to pass_count() do
    total := total + level_height(level) * pitch(level);
  end;
  return total;
end;

function write_at(index : index_t) : word_data_t;
var
  remaining : number_t;
  result : word_data_t;
begin
  remaining := index;
  for level := 1 to pass_count() do
    if remaining < level_height(level) * pitch(level) then
      result.level := level;
      result.row := remaining / pitch(level);
      result.word := remaining % pitch(level);
      return result;
    end;
    remaining := remaining - level_height(level) * pitch(level);
  end;
  error "write index past the end of the job";
end;

-- Guards of the rules

function tail_ready(read : word_data_t) : boolean;
begin
  return tail_level > read.level | (tail_level = read.level & read.row < tail_rows);
end;

function axi_read_waiting() : boolean;
var
  read : word_data_t;
begin
  if next_read = reads_total() then
    return false;
  end;
  read := read_at(next_read);
  return !from_tail(read.level);
end;

function tail_read_waiting() : boolean;
var
  read : word_data_t;
begin
  if next_read = reads_total() then
    return false;
  end;
  read := read_at(next_read);
  return from_tail(read.level) & tail_ready(read);
end;

function sources_in(index : index_t) : boolean;
var
  write : word_data_t;
begin
  write := write_at(index);
  return row_end(write.level - 1, last_source_row(write.level - 1, write.row)) <= received;
end;

function job_done() : boolean;
begin
  return received = reads_total() & next_write = writes_total();
end;

-- Cover helpers

function overwrite_below_read() : boolean;
var
  read : word_data_t;
  write : word_data_t;
begin
  if next_read = reads_total() | next_write = writes_total() then
    return false;
  end;
  read := read_at(next_read);
  write := write_at(next_write);
  return from_tail(read.level) & write.level = read.level + 1 & read.row >= 2;
end;

function tail_waits_for_axi() : boolean;
var
  read : word_data_t;
begin
  if next_read = reads_total() then
    return false;
  end;
  read := read_at(next_read);
  return from_tail(read.level) & source = AXI & r_count + ar_count > 0 & tail_ready(read);
end;

ruleset start : config_t do
  startstate "job"
  begin
    config := start;
    source := AXI;
    next_read := 0;
    received := 0;
    held := 0;
    ar_count := 0;
    r_count := 0;
    data_count := 0;
    next_write := 0;
    tail_level := 0;
    tail_rows := 0;
    for address : address_t do
      store[address].level := 0;
      store[address].row := 0;
      store[address].word := 0;
    end;
  end;
end;

-- Issue an AXI read of a level 0 row
rule "issue AXI read"
  axi_read_waiting() & ar_count + r_count < READS_OUTSTANDING
==>
begin
  ar_queue[ar_count] := read_at(next_read);
  ar_count := ar_count + 1;
  next_read := next_read + 1;
end;

-- Return the oldest AXI read after any latency
rule "memory reads"
  ar_count > 0
==>
begin
  r_queue[r_count] := ar_queue[0];
  r_count := r_count + 1;
  for slot := 1 to READS_OUTSTANDING - 1 do
    ar_queue[slot - 1] := ar_queue[slot];
  end;
  undefine ar_queue[READS_OUTSTANDING - 1];
  ar_count := ar_count - 1;
end;

-- Switch fetch to the tail once every AXI beat has returned
rule "switch to tail"
  source = AXI & tail_read_waiting() & received = next_read
==>
begin
  assert ar_count = 0 & r_count = 0 "AXI reads outstanding at the switch";
  source := TAIL;
end;

-- Read a tail word once the tail write of its row is done
rule "tail read"
  source = TAIL & tail_read_waiting() & data_count < DATA_DEPTH
==>
var
  read : word_data_t;
  address : number_t;
begin
  read := read_at(next_read);
  address := read.row * pitch(read.level) + read.word;
  assert store[address].level = read.level & store[address].row = read.row & store[address].word = read.word "tail read of a word that does not hold its level";
  data_queue[data_count] := store[address];
  data_count := data_count + 1;
  next_read := next_read + 1;
end;

-- Fetch takes the next item from the selected source
rule "fetch AXI"
  source = AXI & r_count > 0 & held < LINE_SLOTS
==>
var
  item : word_data_t;
  expected : word_data_t;
begin
  item := r_queue[0];
  for slot := 1 to READS_OUTSTANDING - 1 do
    r_queue[slot - 1] := r_queue[slot];
  end;
  undefine r_queue[READS_OUTSTANDING - 1];
  r_count := r_count - 1;

  expected := read_at(received);
  assert item.level = expected.level & item.row = expected.row "AXI data out of order";
  received := received + 1;
  held := held + 1;
end;

rule "fetch tail"
  source = TAIL & data_count > 0 & (held < LINE_SLOTS | data_queue[0].word > 0)
==>
var
  item : word_data_t;
  expected : word_data_t;
begin
  item := data_queue[0];
  for slot := 1 to DATA_DEPTH - 1 do
    data_queue[slot - 1] := data_queue[slot];
  end;
  undefine data_queue[DATA_DEPTH - 1];
  data_count := data_count - 1;

  expected := read_at(received);
  assert item.level = expected.level & item.row = expected.row & item.word = expected.word "tail data out of order";
  if item.word = 0 then
    held := held + 1;
  end;
  received := received + 1;
end;

-- Write the next tail word once its source rows are in the line buffer
rule "tail write"
  next_write < writes_total() & sources_in(next_write)
==>
var
  write : word_data_t;
  address : number_t;
  first_unread : number_t;
  unread : word_data_t;
begin
  write := write_at(next_write);
  address := write.row * pitch(write.level) + write.word;

  -- The word must not belong to a source row that is still to be read
  if next_read < reads_total() then
    unread := read_at(next_read);
    if unread.level = write.level - 1 & from_tail(unread.level) then
      first_unread := unread.row * pitch(unread.level) + unread.word;
      assert address < first_unread "tail write over a word that is still unread";
    end;
  end;

  store[address] := write;
  next_write := next_write + 1;

  -- Release the source rows and count the tail row
  if write.word = pitch(write.level) - 1 then
    held := held - rows_freed(write.level - 1, write.row);
    if tail_level != write.level then
      tail_level := write.level;
      tail_rows := 0;
    end;
    tail_rows := tail_rows + 1;
  end;
end;

rule "job complete"
  job_done()
==>
begin
end;

liveness "job completes"
  job_done();

cover "tail read ready while AXI beats are still out"
  tail_waits_for_axi();

cover "next level written while its source level is still read"
  overwrite_below_read();
