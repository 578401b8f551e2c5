const
  ADDRESSES: 3;
  EPOCHS: 3;
  FIFO_DEPTH: 2;

  -- latencies in sram_clk cycles, counted from the issue cycle
  OUTPUT_REGISTER: 1;
  READ_LATENCY: 2;
  INPUT_REGISTER: 1;
  DECODE: 1;
  WRITE_DELAY: 2;

  SAMPLE_STAGE: OUTPUT_REGISTER;
  LAND_STAGE: OUTPUT_REGISTER + WRITE_DELAY;
  DELIVER_STAGE: OUTPUT_REGISTER + READ_LATENCY + INPUT_REGISTER + DECODE;

type
  address_t: 0..ADDRESSES - 1;
  count_t: 0..ADDRESSES;
  epoch_t: 0..EPOCHS - 1;
  value_t: 0..EPOCHS * ADDRESSES - 1;
  stage_t: 1..DELIVER_STAGE;
  depth_t: 0..FIFO_DEPTH;
  flight_t: 0..DELIVER_STAGE;
  source_t: enum { from_capture, from_replay, from_scrub };
  grant_t: enum { grant_none, grant_capture, grant_replay, grant_scrub_write, grant_scrub_read };

  word_t: record
    value: value_t;
    corrupt: boolean;
  end;

  operation_t: record
    valid: boolean;
    write: boolean;
    source: source_t;
    address: address_t;
    data: word_t;
    live: boolean;
  end;

  fifo_entry_t: record
    address: address_t;
    data: word_t;
  end;

var
  sram: array [address_t] of word_t;
  pipe: array [stage_t] of operation_t;
  in_reset: boolean;
  resets_left: 0..1;

  capture: record
    state: enum { capture_idle, capture_writing, capture_draining };
    next: count_t;
  end;
  epoch: epoch_t;
  capture_valid: boolean;
  expected: array [address_t] of value_t;

  replay: record
    state: enum { replay_idle, replay_reading, replay_draining };
    next: count_t;
    in_flight: flight_t;
    used_seen: depth_t;
    returning: depth_t;
  end;

  fifo: array [0..FIFO_DEPTH - 1] of fifo_entry_t;
  fifo_count: depth_t;
  fifo_reset: boolean;
  aborts_left: 0..1;

  pass: record
    active: boolean;
    next: count_t;
  end;

  scrub: record
    state: enum { scrub_idle, scrub_reading, scrub_writing };
    address: address_t;
    written_since: boolean;
    data: word_t;
  end;
  scrub_next: address_t;

function tag(e: epoch_t; a: address_t): value_t;
begin
  return e * ADDRESSES + a;
end;

procedure clear_operation(var op: operation_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_scrub();
begin
  undefine scrub;
  scrub.state := scrub_idle;
end;

procedure next_scrub();
begin
  clear_scrub();
  scrub_next := (scrub_next + 1) % ADDRESSES;
end;

procedure clear_fifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

procedure stop_replay();
begin
  replay.state := replay_idle;
  undefine replay.next;
end;

-- the credit count belongs to the replay FIFO's write side and is cleared only
-- with the FIFO, because words of a finished pass may still wait in it
procedure clear_replay();
begin
  stop_replay();
  replay.in_flight := 0;
  replay.used_seen := 0;
  replay.returning := 0;
end;

function capture_writes_in_flight(): boolean;
begin
  for s: stage_t do
    if pipe[s].valid & pipe[s].write & pipe[s].source = from_capture then
      return true;
    end;
  end;
  return false;
end;

function writes_in_flight(): boolean;
begin
  for s: stage_t do
    if pipe[s].valid & pipe[s].write then
      return true;
    end;
  end;
  return false;
end;

function pipe_empty(): boolean;
begin
  for s: stage_t do
    if pipe[s].valid then
      return false;
    end;
  end;
  return true;
end;

function replay_request(): boolean;
begin
  return replay.state = replay_reading & !fifo_reset
       & replay.used_seen + replay.in_flight < FIFO_DEPTH;
end;

function arbitrate(word_ready: boolean; scrub_tick: boolean): grant_t;
var
  capture_request: boolean;
  scrub_write_request: boolean;
  scrub_read_request: boolean;
begin
  if in_reset then
    return grant_none;
  end;

  capture_request := capture.state = capture_writing & word_ready;
  scrub_write_request := scrub.state = scrub_writing & !scrub.written_since;
  scrub_read_request := scrub.state = scrub_idle & capture.state = capture_idle & scrub_tick;

  cover "capture write and scrub write-back in one cycle" capture_request & scrub_write_request;
  cover "replay read and scrub request in one cycle"
    replay_request() & (scrub_write_request | scrub_read_request);
  cover "replay read held for credit"
    replay.state = replay_reading & !fifo_reset & !replay_request();

  if capture_request then
    return grant_capture;
  elsif replay_request() then
    return grant_replay;
  elsif scrub_write_request then
    return grant_scrub_write;
  elsif scrub_read_request then
    return grant_scrub_read;
  end;
  return grant_none;
end;

procedure deliver(op: operation_t);
begin
  switch op.source
  case from_replay:
    if replay.in_flight = 0 then
      error "replay data with no replay read in flight";
    end;
    replay.in_flight := replay.in_flight - 1;

    -- write side of the replay FIFO accepts nothing while the FIFO is in reset
    if !fifo_reset then
      if fifo_count = FIFO_DEPTH then
        error "replay FIFO overflow";
      end;
      fifo[fifo_count].address := op.address;
      fifo[fifo_count].data := op.data;
      fifo_count := fifo_count + 1;
      replay.used_seen := replay.used_seen + 1;
      cover "replay FIFO full" fifo_count = FIFO_DEPTH;
      cover "corrected word to the replay FIFO" op.data.corrupt;
    end;

  case from_scrub:
    if scrub.state != scrub_reading | scrub.address != op.address then
      error "scrub read data in an unexpected state";
    end;
    if op.data.corrupt then
      scrub.state := scrub_writing;
      scrub.data.value := op.data.value;
      scrub.data.corrupt := false;
    else
      next_scrub();
    end;

  else
    error "read data for a capture write";
  end;
end;

procedure land(op: operation_t);
begin
  if op.source = from_scrub then
    assert sram[op.address].value = op.data.value "scrub write-back overwrites newer capture data";
    cover "scrub write-back lands" true;
  end;
  sram[op.address] := op.data;
end;

procedure pop(corr_pop: boolean);
begin
  if pass.active & fifo_count > 0 & corr_pop then
    assert capture_valid "replay word without a valid capture";
    assert fifo[0].address = pass.next "replay word out of address order";
    assert fifo[0].data.value = expected[fifo[0].address] "replay word differs from the capture";

    for i: 0..FIFO_DEPTH - 2 do
      fifo[i] := fifo[i + 1];
    end;
    undefine fifo[FIFO_DEPTH - 1];
    fifo_count := fifo_count - 1;
    replay.returning := replay.returning + 1;

    pass.next := pass.next + 1;
    if pass.next = ADDRESSES then
      cover "pass complete" true;
      undefine pass;
      pass.active := false;
    end;
  end;

  if !pass.active & fifo_count > 0 then
    error "replay word with no pass running";
  end;
end;

procedure issue(grant: grant_t; var op: operation_t);
begin
  op.valid := true;
  op.live := true;
  switch grant
  case grant_capture:
    op.write := true;
    op.source := from_capture;
    op.address := capture.next;
    op.data.value := tag(epoch, capture.next);
    op.data.corrupt := false;
    expected[capture.next] := op.data.value;

    -- written since the scrub read, so its write-back is dropped
    if scrub.state != scrub_idle & scrub.address = capture.next then
      scrub.written_since := true;
    end;

    capture.next := capture.next + 1;
    if capture.next = ADDRESSES then
      capture.state := capture_draining;
      undefine capture.next;
    end;

  case grant_replay:
    op.write := false;
    op.source := from_replay;
    op.address := replay.next;
    replay.in_flight := replay.in_flight + 1;
    replay.next := replay.next + 1;
    if replay.next = ADDRESSES then
      replay.state := replay_draining;
      undefine replay.next;
    end;

  case grant_scrub_write:
    op.write := true;
    op.source := from_scrub;
    op.address := scrub.address;
    op.data := scrub.data;
    next_scrub();

  case grant_scrub_read:
    op.write := false;
    op.source := from_scrub;
    op.address := scrub_next;
    scrub.state := scrub_reading;
    scrub.address := scrub_next;
    scrub.written_since := false;

  else
    clear_operation(op);
  end;
end;

procedure clock(word_ready: boolean; corr_pop: boolean; scrub_tick: boolean);
var
  grant: grant_t;
  op: operation_t;
begin
  grant := arbitrate(word_ready, scrub_tick);

  -- decoded read data
  alias last: pipe[DELIVER_STAGE] do
    if last.valid & !last.write then
      if last.live then
        deliver(last);
      else
        cover "dead replay read discarded" true;
      end;
    end;
  end;

  -- the array is read before a write landing on the same edge, so a read issued
  -- one or two cycles after a write to its address returns the old word
  if pipe[SAMPLE_STAGE].valid & !pipe[SAMPLE_STAGE].write then
    pipe[SAMPLE_STAGE].data := sram[pipe[SAMPLE_STAGE].address];
  end;
  if pipe[LAND_STAGE].valid & pipe[LAND_STAGE].write then
    land(pipe[LAND_STAGE]);
    clear_operation(pipe[LAND_STAGE]);
  end;

  -- corr_clk side and credit return
  replay.used_seen := replay.used_seen - replay.returning;
  replay.returning := 0;
  pop(corr_pop);

  if scrub.state = scrub_writing & scrub.written_since then
    cover "scrub write-back dropped" true;
    next_scrub();
  end;

  for s := DELIVER_STAGE to 2 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  issue(grant, op);
  pipe[1] := op;

  if replay.state = replay_draining & replay.in_flight = 0 then
    stop_replay();
  end;

  -- a capture is complete when its last write has landed
  if capture.state = capture_draining & !capture_writes_in_flight() then
    capture.state := capture_idle;
    capture_valid := true;
    cover "capture complete" true;
  end;
end;

startstate
begin
  for a: address_t do
    sram[a].value := tag(EPOCHS - 1, a);
    sram[a].corrupt := false;
    expected[a] := tag(EPOCHS - 1, a);
  end;
  for s: stage_t do
    clear_operation(pipe[s]);
  end;
  in_reset := false;
  resets_left := 1;

  undefine capture;
  capture.state := capture_idle;
  epoch := EPOCHS - 1;
  capture_valid := true;

  clear_replay();
  clear_fifo();
  fifo_reset := false;
  aborts_left := 1;
  undefine pass;
  pass.active := false;

  clear_scrub();
  scrub_next := 0;
end;

ruleset word_ready: boolean; corr_pop: boolean; scrub_tick: boolean do
  rule "sram_clk cycle"
    true
  ==>
  begin
    clock(word_ready, corr_pop, scrub_tick);
  end;
end;

rule "start capture"
  !in_reset & capture.state = capture_idle & replay.state = replay_idle & !pass.active
==>
begin
  cover "capture starts with a scrub read-modify-write in flight" scrub.state != scrub_idle;
  cover "capture starts with dead replay reads in flight"
    exists s: stage_t do pipe[s].valid & !pipe[s].write & pipe[s].source = from_replay end;

  capture.state := capture_writing;
  capture.next := 0;
  epoch := (epoch + 1) % EPOCHS;
  capture_valid := false;
end;

rule "start pass"
  !in_reset & !fifo_reset & capture_valid & capture.state = capture_idle
  & replay.state = replay_idle & !pass.active
==>
begin
  replay.state := replay_reading;
  replay.next := 0;
  pass.active := true;
  pass.next := 0;
end;

rule "abort pass"
  aborts_left > 0 & (pass.active | replay.state != replay_idle)
==>
begin
  aborts_left := aborts_left - 1;

  -- replay reads still in flight are marked dead and discarded after decode
  for s: stage_t do
    if pipe[s].valid & !pipe[s].write & pipe[s].source = from_replay then
      pipe[s].live := false;
    end;
  end;

  fifo_reset := true;
  clear_fifo();
  undefine pass;
  pass.active := false;
  clear_replay();
end;

rule "release replay FIFO reset"
  fifo_reset & !in_reset
==>
begin
  fifo_reset := false;
end;

rule "sram_clk reset"
  resets_left > 0 & !in_reset
==>
begin
  cover "reset holds a started write" writes_in_flight();
  resets_left := resets_left - 1;
  in_reset := true;

  -- a started write holds its address, data and enable and completes, reads are discarded
  for s: stage_t do
    if pipe[s].valid & !pipe[s].write then
      clear_operation(pipe[s]);
    end;
  end;

  if capture.state != capture_idle then
    undefine capture;
    capture.state := capture_idle;
    capture_valid := false;
  end;
  clear_replay();
  fifo_reset := true;
  clear_fifo();
  undefine pass;
  pass.active := false;
  clear_scrub();
end;

rule "end sram_clk reset"
  in_reset & !writes_in_flight()
==>
begin
  in_reset := false;
end;

ruleset a: address_t do
  rule "single-bit upset"
    forall b: address_t do !sram[b].corrupt end
  ==>
  begin
    sram[a].corrupt := true;
  end;
end;

invariant "array holds the complete capture"
  capture_valid -> forall a: address_t do sram[a].value = expected[a] end;

liveness "controller returns to idle"
  capture.state = capture_idle & replay.state = replay_idle & !pass.active
  & scrub.state = scrub_idle & !in_reset & !fifo_reset & pipe_empty();
