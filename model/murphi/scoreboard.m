-- Row scoreboard with pass overlap

const
  STRIP_TEXELS : 512;
  BEAT_BYTES : 32;
  BURST_BEATS : 16;
  TAIL_SIZE : 32;
  LINE_SLOTS : 4;
  READS_OUTSTANDING : 3;
  TAG_DEPTH : 4;
  CONFIGS : 4;
  MAX_LEVEL : 11;
  MAX_STRIPS : 3;
  MAX_ROWS : 10;
  MAX_BURSTS : 2;
  MAX_INDEX : 63;

type
  config_t : 0..CONFIGS-1;
  level_t : 0..MAX_LEVEL;
  strip_t : 0..MAX_STRIPS-1;
  row_t : 0..MAX_ROWS-1;
  burst_number_t : 0..MAX_BURSTS-1;
  version_t : 0..MAX_BURSTS;
  number_t : 0..20000;
  index_t : 0..MAX_INDEX;
  slots_t : 0..LINE_SLOTS;

  read_t : record
    level : level_t;
    strip : strip_t;
    row : row_t;
  end;

  -- Versions of the covered write strips, undefined for the others
  data_t : record
    level : level_t;
    strip : strip_t;
    row : row_t;
    version : array [strip_t] of version_t;
  end;

  burst_t : record
    level : level_t;
    strip : strip_t;
    row : row_t;
    burst : burst_number_t;
    row_last : boolean;
    level_last : boolean;
  end;

  tag_t : record
    row_last : boolean;
    level_last : boolean;
  end;

  -- AXI B carries no identity, so this one is for checking only
  response_t : record
    level : level_t;
    strip : strip_t;
    row : row_t;
    burst : burst_number_t;
  end;

var
  config : config_t;

  -- Fetch and read channels
  next_read : index_t;
  received : index_t;
  held : slots_t;
  ar_queue : array [0..READS_OUTSTANDING-1] of read_t;
  ar_count : 0..READS_OUTSTANDING;
  r_queue : array [0..READS_OUTSTANDING-1] of data_t;
  r_count : 0..READS_OUTSTANDING;

  -- Write-back and write channels
  next_burst : index_t;
  answered : index_t;
  w_queue : array [0..TAG_DEPTH-1] of burst_t;
  w_count : 0..TAG_DEPTH;
  b_queue : array [0..TAG_DEPTH-1] of response_t;
  b_count : 0..TAG_DEPTH;
  tags : array [0..TAG_DEPTH-1] of tag_t;
  tag_count : 0..TAG_DEPTH;

  -- Scoreboard position
  follow_level : level_t;
  follow_strip : 0..MAX_STRIPS;
  follow_rows : 0..MAX_ROWS;

  -- Tail rows written, as the sequencer counts them
  tail_level : level_t;
  tail_rows : 0..TAIL_SIZE;

  -- Memory rows, versioned by the bursts that have landed
  memory : array [level_t] of array [strip_t] of array [row_t] of version_t;

-- Geometry of the job

function texel_bytes() : number_t;
begin
  switch config
  case 0, 3: return 8;
  else return 4;
  end;
end;

function level_width(level : level_t) : number_t;
var
  width : number_t;
begin
  switch config
  case 0: width := 256;
  case 1: width := 1536;
  case 2: width := 1534;
  else width := 200;
  end;
  width := width >> level;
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
  case 0: height := 8;
  case 3: height := 10;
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

function from_tail(level : level_t) : boolean;
begin
  return level >= 1 & level_width(level) <= TAIL_SIZE & level_height(level) <= TAIL_SIZE;
end;

function write_strips(level : level_t) : number_t;
begin
  return (level_width(level) + STRIP_TEXELS / 2 - 1) / (STRIP_TEXELS / 2);
end;

function read_strips(level : level_t) : number_t;
begin
  return write_strips(level + 1);
end;

function bursts_of(level : level_t; strip : strip_t) : number_t;
var
  texels : number_t;
  beats : number_t;
begin
  texels := level_width(level) - strip * (STRIP_TEXELS / 2);
  if texels > STRIP_TEXELS / 2 then
    texels := STRIP_TEXELS / 2;
  end;
  beats := (texels * texel_bytes() + BEAT_BYTES - 1) / BEAT_BYTES;
  return (beats + BURST_BEATS - 1) / BURST_BEATS;
end;

-- Last write strip that read strip s covers
function last_covered(level : level_t; strip : strip_t) : number_t;
var
  last : number_t;
begin
  last := 2 * strip + 1 + level_width(level) % 2;
  if last > write_strips(level) - 1 then
    last := write_strips(level) - 1;
  end;
  return last;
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

-- Source rows that a finished output row releases
function rows_freed(pass : level_t; row : row_t) : number_t;
begin
  if row = level_height(pass + 1) - 1 then
    return level_height(pass) - 2 * row;
  else
    return 2;
  end;
end;

-- Read and burst order

-- Rumur runs a for loop downwards when its bound is below its start, so
-- ranges that can be empty are walked with while loops

function reads_total() : number_t;
var
  total : number_t;
begin
  total := 0;
  for pass := 0 to pass_count() - 1 do
    total := total + read_strips(pass) * level_height(pass);
  end;
  return total;
end;

function read_at(index : index_t) : read_t;
var
  remaining : number_t;
  result : read_t;
begin
  remaining := index;
  for pass := 0 to pass_count() - 1 do
    if remaining < read_strips(pass) * level_height(pass) then
      result.level := pass;
      result.strip := remaining / level_height(pass);
      result.row := remaining % level_height(pass);
      return result;
    end;
    remaining := remaining - read_strips(pass) * level_height(pass);
  end;
  error "read index past the end of the job";
end;

function read_index(pass : level_t; strip : strip_t; row : row_t) : number_t;
var
  index : number_t;
  level : number_t;
begin
  index := strip * level_height(pass) + row;
  level := 0;
  while level < pass do
    index := index + read_strips(level) * level_height(level);
    level := level + 1;
  end;
  return index;
end;

function bursts_total() : number_t;
var
  total : number_t;
begin
  total := 0;
  for level := 1 to pass_count() do
    for strip := 0 to write_strips(level) - 1 do
      total := total + bursts_of(level, strip) * level_height(level);
    end;
  end;
  return total;
end;

function burst_at(index : index_t) : burst_t;
var
  remaining : number_t;
  result : burst_t;
begin
  remaining := index;
  for level := 1 to pass_count() do
    for strip := 0 to write_strips(level) - 1 do
      for row := 0 to level_height(level) - 1 do
        if remaining < bursts_of(level, strip) then
          result.level := level;
          result.strip := strip;
          result.row := row;
          result.burst := remaining;
          result.row_last := remaining = bursts_of(level, strip) - 1;
          result.level_last := result.row_last & strip = write_strips(level) - 1 & row = level_height(level) - 1;
          return result;
        end;
        remaining := remaining - bursts_of(level, strip);
      end;
    end;
  end;
  error "burst index past the end of the job";
end;

-- True when the response to the last burst of the row has been taken
function row_answered(level : level_t; strip : strip_t; row : row_t) : boolean;
var
  index : number_t;
  earlier : number_t;
  column : number_t;
begin
  index := (row + 1) * bursts_of(level, strip);
  earlier := 1;
  while earlier < level do
    for column := 0 to write_strips(earlier) - 1 do
      index := index + bursts_of(earlier, column) * level_height(earlier);
    end;
    earlier := earlier + 1;
  end;
  column := 0;
  while column < strip do
    index := index + bursts_of(level, column) * level_height(level);
    column := column + 1;
  end;
  return index <= answered;
end;

-- Scoreboard compare

function may_issue(read : read_t) : boolean;
var
  last : number_t;
begin
  if read.level = 0 | read.level < follow_level then
    return true;
  end;
  if read.level > follow_level then
    return false;
  end;
  last := last_covered(read.level, read.strip);
  return last < follow_strip | (last = follow_strip & read.row < follow_rows);
end;

function tail_ready(read : read_t) : boolean;
begin
  return tail_level > read.level | (tail_level = read.level & read.row < tail_rows);
end;

-- Guards of the rules

function read_waiting() : boolean;
var
  read : read_t;
begin
  if next_read = reads_total() then
    return false;
  end;
  read := read_at(next_read);
  return !from_tail(read.level);
end;

function read_held() : boolean;
begin
  return read_waiting() & !may_issue(read_at(next_read));
end;

function tail_waiting() : boolean;
var
  read : read_t;
begin
  if next_read = reads_total() then
    return false;
  end;
  read := read_at(next_read);
  return from_tail(read.level) & tail_ready(read);
end;

function sources_in(index : index_t) : boolean;
var
  burst : burst_t;
begin
  burst := burst_at(index);
  return read_index(burst.level - 1, burst.strip, last_source_row(burst.level - 1, burst.row)) < received;
end;

-- Cover helpers

function older_level_held() : boolean;
var
  read : read_t;
  oldest : burst_t;
  newest : burst_t;
begin
  if answered = next_burst then
    return false;
  end;
  read := read_at(next_read);
  oldest := burst_at(answered);
  newest := burst_at(next_burst - 1);
  return read.level = oldest.level & oldest.level < newest.level;
end;

function tail_ahead_of_writes() : boolean;
var
  read : read_t;
begin
  read := read_at(next_read);
  return follow_level <= read.level;
end;

function extra_strip_holds() : boolean;
var
  read : read_t;
  last : number_t;
begin
  read := read_at(next_read);
  last := 2 * read.strip + 1;
  return read.level = follow_level & last_covered(read.level, read.strip) = last + 1 & (last < follow_strip | (last = follow_strip & read.row < follow_rows));
end;

function job_done() : boolean;
begin
  return next_read = reads_total() & received = reads_total() & next_burst = bursts_total() & answered = bursts_total();
end;

ruleset start : config_t do
  startstate "job"
  begin
    config := start;
    next_read := 0;
    received := 0;
    held := 0;
    ar_count := 0;
    r_count := 0;
    next_burst := 0;
    answered := 0;
    w_count := 0;
    b_count := 0;
    tag_count := 0;
    follow_level := 1;
    follow_strip := 0;
    follow_rows := 0;
    tail_level := 0;
    tail_rows := 0;
    for level : level_t do
      for strip : strip_t do
        for row : row_t do
          memory[level][strip][row] := 0;
        end;
      end;
    end;
  end;
end;

-- Issue the next AXI read when the scoreboard allows it
rule "issue read"
  read_waiting() & ar_count + r_count < READS_OUTSTANDING & may_issue(read_at(next_read))
==>
var
  read : read_t;
begin
  read := read_at(next_read);
  if read.level >= 1 then
    for strip := 2 * read.strip to last_covered(read.level, read.strip) do
      assert row_answered(read.level, strip, read.row) "read left before the write response of a row it covers";
    end;
  end;
  ar_queue[ar_count] := read;
  ar_count := ar_count + 1;
  next_read := next_read + 1;
end;

-- Read a tail row into the pipeline once it has been written
rule "tail read"
  tail_waiting() & received = next_read & held < LINE_SLOTS
==>
begin
  assert ar_count = 0 & r_count = 0 "tail read while AXI reads are outstanding";
  next_read := next_read + 1;
  received := received + 1;
  held := held + 1;
end;

-- Serve the oldest read from memory
rule "memory reads"
  ar_count > 0
==>
var
  read : read_t;
  data : data_t;
begin
  read := ar_queue[0];
  for slot := 1 to READS_OUTSTANDING - 1 do
    ar_queue[slot - 1] := ar_queue[slot];
  end;
  undefine ar_queue[READS_OUTSTANDING - 1];
  ar_count := ar_count - 1;

  undefine data;
  data.level := read.level;
  data.strip := read.strip;
  data.row := read.row;
  if read.level >= 1 then
    for strip := 2 * read.strip to last_covered(read.level, read.strip) do
      data.version[strip] := memory[read.level][strip][read.row];
    end;
  end;
  r_queue[r_count] := data;
  r_count := r_count + 1;
end;

-- Take read data into the line buffer
rule "take read data"
  r_count > 0 & held < LINE_SLOTS
==>
var
  data : data_t;
  expected : read_t;
begin
  data := r_queue[0];
  for slot := 1 to READS_OUTSTANDING - 1 do
    r_queue[slot - 1] := r_queue[slot];
  end;
  undefine r_queue[READS_OUTSTANDING - 1];
  r_count := r_count - 1;

  assert received < next_read "read data with no read outstanding";
  expected := read_at(received);
  assert data.level = expected.level & data.strip = expected.strip & data.row = expected.row "read data out of order";
  if data.level >= 1 then
    for strip := 2 * data.strip to last_covered(data.level, data.strip) do
      assert data.version[strip] = bursts_of(data.level, strip) "read returned a stale row";
    end;
  end;
  received := received + 1;
  held := held + 1;
end;

-- Issue the next write burst once its source rows are in the line buffer
rule "issue burst"
  next_burst < bursts_total() & tag_count < TAG_DEPTH & sources_in(next_burst)
==>
var
  burst : burst_t;
  tag : tag_t;
begin
  burst := burst_at(next_burst);
  w_queue[w_count] := burst;
  w_count := w_count + 1;
  tag.row_last := burst.row_last;
  tag.level_last := burst.level_last;
  tags[tag_count] := tag;
  tag_count := tag_count + 1;
  next_burst := next_burst + 1;

  -- Release the source rows and count the tail row
  if burst.row_last then
    held := held - rows_freed(burst.level - 1, burst.row);
    if from_tail(burst.level) then
      if tail_level != burst.level then
        tail_level := burst.level;
        tail_rows := 0;
      end;
      tail_rows := tail_rows + 1;
    end;
  end;
end;

-- Land the oldest burst in memory and answer it
rule "memory writes"
  w_count > 0
==>
var
  burst : burst_t;
  response : response_t;
begin
  burst := w_queue[0];
  for slot := 1 to TAG_DEPTH - 1 do
    w_queue[slot - 1] := w_queue[slot];
  end;
  undefine w_queue[TAG_DEPTH - 1];
  w_count := w_count - 1;

  assert memory[burst.level][burst.strip][burst.row] = burst.burst "bursts of a row landed out of order";
  memory[burst.level][burst.strip][burst.row] := burst.burst + 1;
  response.level := burst.level;
  response.strip := burst.strip;
  response.row := burst.row;
  response.burst := burst.burst;
  b_queue[b_count] := response;
  b_count := b_count + 1;
end;

-- Take a write response and move the scoreboard
rule "take write response"
  b_count > 0
==>
var
  response : response_t;
  expected : burst_t;
  tag : tag_t;
begin
  response := b_queue[0];
  for slot := 1 to TAG_DEPTH - 1 do
    b_queue[slot - 1] := b_queue[slot];
  end;
  undefine b_queue[TAG_DEPTH - 1];
  b_count := b_count - 1;

  assert tag_count > 0 "write response with no burst outstanding";
  tag := tags[0];
  for slot := 1 to TAG_DEPTH - 1 do
    tags[slot - 1] := tags[slot];
  end;
  undefine tags[TAG_DEPTH - 1];
  tag_count := tag_count - 1;

  expected := burst_at(answered);
  assert response.level = expected.level & response.strip = expected.strip & response.row = expected.row & response.burst = expected.burst "write responses out of order";
  assert tag.row_last = expected.row_last & tag.level_last = expected.level_last "tag does not match its burst";
  assert expected.level = follow_level "response of a level the scoreboard does not follow";
  answered := answered + 1;

  if tag.row_last then
    follow_rows := follow_rows + 1;
    if follow_rows = level_height(follow_level) then
      follow_strip := follow_strip + 1;
      follow_rows := 0;
    end;
  end;
  if tag.level_last then
    assert follow_strip = write_strips(follow_level) "level ended before its last strip";
    follow_level := follow_level + 1;
    follow_strip := 0;
    follow_rows := 0;
  end;
end;

rule "job complete"
  job_done()
==>
begin
end;

invariant "a tag for every burst in flight"
  tag_count = w_count + b_count;

liveness "job completes"
  job_done();

cover "read held by a write response"
  read_held();

cover "read of a level held while the next level has writes outstanding"
  read_held() & older_level_held();

cover "read held only by the extra strip of an odd width"
  read_held() & extra_strip_holds();

cover "tail read while the level it reads has AXI writes outstanding"
  tail_waiting() & tail_ahead_of_writes();
