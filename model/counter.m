-- Handles 0x010 and 0x014 share counter word 1 and 0x020 owns lane 0 of
-- word 2. Counters are two bits wide, lane 1 of word 2 is only ever written
-- as zero, and the path walker is taken as empty.

const
  COUNTER_VALUES: 4;
  UNKNOWN: COUNTER_VALUES;

  -- design choices, the defaults pass
  COMPARE_HANDLES: false;
  FORWARD_SECOND: true;
  CONFIG_WRITE_FORWARDS: true;
  ISSUE_AT_CONFIG_WRITE: true;
  LANE_MASK: true;

type
  count_t: 0..COUNTER_VALUES-1;
  value_t: 0..COUNTER_VALUES;
  word_address_t: 1..2;
  lane_t: 0..1;
  handle_t: enum { HANDLE_010, HANDLE_014, HANDLE_020 };
  word_t: array [lane_t] of value_t;

  stage_t: record
    valid: boolean;
    handle: handle_t;
    data: word_t;
  end;

  write_t: record
    valid: boolean;
    config: boolean;
    handle: handle_t;
    address: word_address_t;
    data: word_t;
  end;

  access_t: enum { NO_ACCESS, CONFIG_WRITE, CONFIG_READ };

var
  counter_file: array [word_address_t] of word_t;
  expected: array [word_address_t] of word_t;
  s4: stage_t;
  s5: stage_t;
  fwd1: write_t;
  fwd2: write_t;
  access: access_t;
  access_address: word_address_t;
  access_data: word_t;

function word_of(handle: handle_t): word_address_t;
begin
  return handle = HANDLE_020 ? 2 : 1;
end;

function lane_of(handle: handle_t): lane_t;
begin
  return handle = HANDLE_014 ? 1 : 0;
end;

function next_value(value: count_t): count_t;
begin
  return (value + 1) % COUNTER_VALUES;
end;

-- the faulty variant matches header writes by handle and config writes by word
function matches(history: write_t; handle: handle_t): boolean;
begin
  if !history.valid then
    return false;
  elsif COMPARE_HANDLES & !history.config then
    return history.handle = handle;
  else
    return history.address = word_of(handle);
  endif;
end;

function access_ready(): boolean;
begin
  return access != NO_ACCESS & !s4.valid & !s5.valid;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.handle;
  undefine stage.data;
end;

procedure clear_write(var write: write_t);
begin
  write.valid := false;
  undefine write.config;
  undefine write.handle;
  undefine write.address;
  undefine write.data;
end;

procedure clock_edge(issue: boolean; handle: handle_t);
var
  write: write_t;
  view: word_t;
  sequence: count_t;
  address: word_address_t;
  lane: lane_t;
  issued: stage_t;
begin
  clear_write(write);

  -- s5: forward, take the number, write back
  if s5.valid then
    address := word_of(s5.handle);
    lane := lane_of(s5.handle);
    view := s5.data;
    if FORWARD_SECOND & matches(fwd2, s5.handle) then
      view := fwd2.data;
    endif;
    if matches(fwd1, s5.handle) then
      view := fwd1.data;
    endif;

    assert view[lane] != UNKNOWN "sequence number taken from a colliding read";
    sequence := view[lane];
    assert sequence = expected[address][lane] "sequence number repeated or skipped";
    expected[address][lane] := next_value(sequence);

    view[lane] := next_value(sequence);
    write.valid := true;
    write.config := false;
    write.handle := s5.handle;
    write.address := address;
    write.data := view;
  endif;

  -- register port access
  if access_ready() then
    if access = CONFIG_WRITE then
      write.valid := true;
      write.config := true;
      undefine write.handle;
      write.address := access_address;
      write.data := access_data;
      expected[access_address] := access_data;
    else
      assert counter_file[access_address] = expected[access_address] "config read returns a stale word";
    endif;
    access := NO_ACCESS;
    undefine access_address;
    undefine access_data;
  endif;

  -- issue
  -- The read sees the file before this edge's write. A read of the word
  -- written at the same edge is undefined, and UNKNOWN stands for every value
  -- it could return because it fails any check that it reaches.
  clear_stage(issued);
  if issue then
    issued.valid := true;
    issued.handle := handle;
    if write.valid & write.address = word_of(handle) then
      for lane: lane_t do
        issued.data[lane] := UNKNOWN;
      endfor;
    else
      issued.data := counter_file[word_of(handle)];
    endif;
  endif;

  -- write port
  if write.valid then
    if LANE_MASK & !write.config then
      lane := lane_of(write.handle);
      counter_file[write.address][lane] := write.data[lane];
    else
      counter_file[write.address] := write.data;
    endif;
  endif;

  -- shift
  s5 := s4;
  s4 := issued;
  fwd2 := fwd1;
  if write.valid & write.config & !CONFIG_WRITE_FORWARDS then
    clear_write(fwd1);
  else
    fwd1 := write;
  endif;
end;

startstate "empty pipeline"
begin
  for address: word_address_t do
    for lane: lane_t do
      counter_file[address][lane] := 0;
      expected[address][lane] := 0;
    endfor;
  endfor;
  clear_stage(s4);
  clear_stage(s5);
  clear_write(fwd1);
  clear_write(fwd2);
  access := NO_ACCESS;
  undefine access_address;
  undefine access_data;
end;

rule "edge, bubble"
  true
==>
begin
  clock_edge(false, HANDLE_010);
end;

ruleset handle: handle_t do
  rule "edge, split header issued"
    access = NO_ACCESS | (ISSUE_AT_CONFIG_WRITE & access = CONFIG_WRITE & access_ready())
  ==>
  begin
    clock_edge(true, handle);
  end;
endruleset;

ruleset address: word_address_t; value0: count_t; value1: count_t do
  rule "config write requested"
    access = NO_ACCESS & (address = 1 | value1 = 0)
  ==>
  begin
    access := CONFIG_WRITE;
    access_address := address;
    access_data[0] := value0;
    access_data[1] := value1;
  end;
endruleset;

ruleset address: word_address_t do
  rule "config read requested"
    access = NO_ACCESS
  ==>
  begin
    access := CONFIG_READ;
    access_address := address;
    undefine access_data;
  end;
endruleset;

invariant "counter file holds the next number of every lane"
  forall address: word_address_t do
    forall lane: lane_t do
      counter_file[address][lane] = expected[address][lane]
    endforall
  endforall;

liveness "register access completes"
  access = NO_ACCESS;

-- collisions that must be reached
cover "0x014 forwards a 0x010 write from the last edge"
  s5.valid & s5.handle = HANDLE_014 & fwd1.valid & !fwd1.config & fwd1.handle = HANDLE_010;

cover "0x014 forwards a 0x010 write from the edge of its read"
  s5.valid & s5.handle = HANDLE_014 & fwd2.valid & !fwd2.config & fwd2.handle = HANDLE_010;

cover "header read at the edge of a config write to its word"
  !ISSUE_AT_CONFIG_WRITE
  | (s5.valid & fwd2.valid & fwd2.config & fwd2.address = word_of(s5.handle));
