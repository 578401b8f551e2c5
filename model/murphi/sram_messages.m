const
  ADDRESSES: 3;
  EPOCHS: 3;
  FIFO_DEPTH: 2;
  IN_FLIGHT: 3;

type
  address_t: 0..ADDRESSES - 1;
  count_t: 0..ADDRESSES;
  epoch_t: 0..EPOCHS - 1;
  value_t: 0..EPOCHS * ADDRESSES - 1;
  slot_t: 0..IN_FLIGHT - 1;
  queue_count_t: 0..IN_FLIGHT;
  depth_t: 0..FIFO_DEPTH;
  source_t: enum { from_capture, from_replay, from_scrub };

  word_t: record
    value: value_t;
    corrupt: boolean;
  end;

  operation_t: record
    write: boolean;
    source: source_t;
    address: address_t;
    data: word_t;
    performed: boolean;
    live: boolean;
  end;

  fifo_entry_t: record
    address: address_t;
    data: word_t;
  end;

var
  sram: array [address_t] of word_t;
  queue: array [slot_t] of operation_t;
  queue_count: queue_count_t;
  in_reset: boolean;
  resets_left: 0..1;

  -- four-phase handshakes across ctrl_clk and sram_clk
  command: enum { no_command, command_capture, command_pass };
  capture_done: boolean;

  capture: record
    state: enum { capture_idle, capture_writing, capture_draining };
    next: count_t;
    word_ready: boolean;
  end;
  epoch: epoch_t;
  expected: array [address_t] of value_t;

  replay: record
    state: enum { replay_idle, replay_reading, replay_draining };
    next: count_t;
    in_flight: queue_count_t;
    used_seen: depth_t;
  end;

  fifo: array [0..FIFO_DEPTH - 1] of fifo_entry_t;
  fifo_count: depth_t;
  returning: depth_t;
  fifo_reset: boolean;
  reset_seen: boolean;
  aborts_left: 0..1;

  scrub: record
    state: enum { scrub_idle, scrub_reading, scrub_writing };
    address: address_t;
    written_since: boolean;
    data: word_t;
  end;
  scrub_next: address_t;

  sequencer: record
    capturing: boolean;
    capture_valid: boolean;
  end;

  pass: record
    active: boolean;
    next: count_t;
  end;

function tag(e: epoch_t; a: address_t): value_t;
begin
  return e * ADDRESSES + a;
end;

function capture_writes_queued(): boolean;
begin
  for i: slot_t do
    if i < queue_count then
      if queue[i].write & queue[i].source = from_capture then
        return true;
      end;
    end;
  end;
  return false;
end;

function writes_queued(): boolean;
begin
  for i: slot_t do
    if i < queue_count then
      if queue[i].write then
        return true;
      end;
    end;
  end;
  return false;
end;

function replay_request(): boolean;
begin
  return replay.state = replay_reading & !fifo_reset
       & replay.used_seen + replay.in_flight < FIFO_DEPTH;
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
  returning := 0;
end;

procedure stop_replay();
begin
  replay.state := replay_idle;
  undefine replay.next;
end;

procedure clear_replay();
begin
  stop_replay();
  replay.in_flight := 0;
  replay.used_seen := 0;
end;

procedure enqueue(write: boolean; source: source_t; address: address_t);
begin
  if queue_count = IN_FLIGHT then
    error "SRAM request issued with the pipeline full";
  end;
  undefine queue[queue_count];
  queue[queue_count].write := write;
  queue[queue_count].source := source;
  queue[queue_count].address := address;
  queue[queue_count].performed := false;
  queue[queue_count].live := true;
  queue_count := queue_count + 1;
end;

procedure dequeue();
begin
  for i: 0..IN_FLIGHT - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[IN_FLIGHT - 1];
  queue_count := queue_count - 1;
end;

startstate
begin
  for a: address_t do
    sram[a].value := tag(EPOCHS - 1, a);
    sram[a].corrupt := false;
    expected[a] := tag(EPOCHS - 1, a);
  end;
  undefine queue;
  queue_count := 0;
  in_reset := false;
  resets_left := 1;

  command := no_command;
  capture_done := false;

  undefine capture;
  capture.state := capture_idle;
  capture.word_ready := false;
  epoch := EPOCHS - 1;

  clear_replay();
  clear_fifo();
  fifo_reset := false;
  reset_seen := false;
  aborts_left := 1;

  clear_scrub();
  scrub_next := 0;

  sequencer.capturing := false;
  sequencer.capture_valid := true;
  undefine pass;
  pass.active := false;
end;

-- sequencer in ctrl_clk

-- no command follows a pass abort until the replay FIFO reset has ended, which
-- needs the controller to have seen it, so the two reach the controller in order
rule "sequencer starts a capture"
  command = no_command & !sequencer.capturing & !pass.active & !fifo_reset
==>
begin
  command := command_capture;
  sequencer.capturing := true;
  sequencer.capture_valid := false;
end;

rule "sequencer starts a pass"
  command = no_command & !sequencer.capturing & sequencer.capture_valid
  & !pass.active & !fifo_reset
==>
begin
  command := command_pass;
  pass.active := true;
  pass.next := 0;
end;

rule "sequencer takes capture done"
  capture_done
==>
begin
  if !sequencer.capturing then
    error "capture done with no capture running";
  end;
  capture_done := false;
  sequencer.capturing := false;
  sequencer.capture_valid := true;
end;

rule "sequencer aborts the pass"
  aborts_left > 0 & pass.active
==>
begin
  aborts_left := aborts_left - 1;
  if command = command_pass then
    command := no_command;
  end;
  fifo_reset := true;
  reset_seen := false;
  clear_fifo();
  undefine pass;
  pass.active := false;
end;

-- controller commands in sram_clk

rule "controller takes a command"
  command != no_command & !in_reset
==>
begin
  switch command
  case command_capture:
    if capture.state != capture_idle | replay.state = replay_reading then
      error "capture command while the controller is busy";
    end;
    cover "capture command waits for the replay engine" replay.state = replay_draining;
    if replay.state = replay_idle then
      cover "capture starts with dead replay reads in flight"
        exists i: slot_t do i < queue_count & !queue[i].write & queue[i].source = from_replay end;
      cover "capture starts with a scrub read-modify-write in flight" scrub.state != scrub_idle;
      command := no_command;
      capture.state := capture_writing;
      capture.next := 0;
      epoch := (epoch + 1) % EPOCHS;
    end;

  case command_pass:
    if capture.state != capture_idle | replay.state = replay_reading then
      error "pass command while the controller is busy";
    end;
    if replay.state = replay_idle then
      command := no_command;
      replay.state := replay_reading;
      replay.next := 0;
    end;
  end;
end;

-- capture FIFO from fe_clk

rule "capture word arrives"
  capture.state = capture_writing & !capture.word_ready & !in_reset
==>
begin
  capture.word_ready := true;
end;

-- arbiter, one request at a time, capture before replay before scrub

rule "issue capture write"
  !in_reset & capture.word_ready & queue_count < IN_FLIGHT
==>
begin
  enqueue(true, from_capture, capture.next);
  queue[queue_count - 1].data.value := tag(epoch, capture.next);
  queue[queue_count - 1].data.corrupt := false;
  expected[capture.next] := tag(epoch, capture.next);

  -- written since the scrub read, so its write-back is dropped
  if scrub.state != scrub_idle & scrub.address = capture.next then
    scrub.written_since := true;
  end;

  capture.word_ready := false;
  capture.next := capture.next + 1;
  if capture.next = ADDRESSES then
    capture.state := capture_draining;
    undefine capture.next;
  end;
end;

rule "issue replay read"
  !in_reset & !capture.word_ready & replay_request() & queue_count < IN_FLIGHT
==>
begin
  enqueue(false, from_replay, replay.next);
  replay.in_flight := replay.in_flight + 1;
  replay.next := replay.next + 1;
  if replay.next = ADDRESSES then
    replay.state := replay_draining;
    undefine replay.next;
  end;
end;

rule "issue scrub write-back"
  !in_reset & !capture.word_ready & !replay_request() & queue_count < IN_FLIGHT
  & scrub.state = scrub_writing & !scrub.written_since
==>
begin
  enqueue(true, from_scrub, scrub.address);
  queue[queue_count - 1].data := scrub.data;
  next_scrub();
end;

rule "drop scrub write-back"
  scrub.state = scrub_writing & scrub.written_since
==>
begin
  cover "scrub write-back dropped" true;
  next_scrub();
end;

rule "issue scrub read"
  !in_reset & !capture.word_ready & !replay_request() & queue_count < IN_FLIGHT
  & scrub.state = scrub_idle & capture.state = capture_idle
==>
begin
  enqueue(false, from_scrub, scrub_next);
  scrub.state := scrub_reading;
  scrub.address := scrub_next;
  scrub.written_since := false;
end;

-- SRAM serves its requests in order

rule "SRAM performs a request"
  exists i: slot_t do i < queue_count & !queue[i].performed end
==>
var
  i: queue_count_t;
begin
  i := 0;
  while queue[i].performed do
    i := i + 1;
  end;
  alias op: queue[i] do
    if op.write then
      if op.source = from_scrub then
        assert sram[op.address].value = op.data.value "scrub write-back overwrites newer capture data";
        cover "scrub write-back performed" true;
      end;
      sram[op.address] := op.data;
    else
      op.data := sram[op.address];
    end;
    op.performed := true;
  end;
end;

rule "read data returns"
  queue_count > 0 & queue[0].performed
==>
begin
  alias op: queue[0] do
    if !op.write & op.live then
      switch op.source
      case from_replay:
        if replay.in_flight = 0 then
          error "replay data with no replay read in flight";
        end;
        replay.in_flight := replay.in_flight - 1;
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
    cover "dead replay read discarded" !op.write & !op.live;
  end;
  dequeue();
end;

rule "replay engine finishes"
  replay.state = replay_draining & replay.in_flight = 0
==>
begin
  stop_replay();
end;

rule "capture completes"
  capture.state = capture_draining & !capture_writes_queued() & !in_reset
==>
begin
  if capture_done then
    error "capture done raised twice";
  end;
  capture.state := capture_idle;
  capture_done := true;
  cover "capture complete" true;
end;

-- replay FIFO toward corr_clk

rule "replay word taken"
  pass.active & fifo_count > 0
==>
begin
  if !sequencer.capture_valid then
    error "replay word without a valid capture";
  end;
  assert fifo[0].address = pass.next "replay word out of address order";
  assert fifo[0].data.value = expected[fifo[0].address] "replay word differs from the capture";

  for i: 0..FIFO_DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
  returning := returning + 1;

  pass.next := pass.next + 1;
  if pass.next = ADDRESSES then
    cover "pass complete" true;
    undefine pass;
    pass.active := false;
  end;
end;

rule "unexpected replay word"
  !pass.active & fifo_count > 0
==>
begin
  error "replay word with no pass running";
end;

rule "credit returns"
  returning > 0
==>
begin
  if replay.used_seen = 0 then
    error "credit returned with no word outstanding";
  end;
  returning := returning - 1;
  replay.used_seen := replay.used_seen - 1;
end;

rule "controller sees the replay FIFO reset"
  fifo_reset & !reset_seen
==>
begin
  -- replay reads still in flight are marked dead and discarded on return
  for i: slot_t do
    if i < queue_count then
      if !queue[i].write & queue[i].source = from_replay then
        queue[i].live := false;
      end;
    end;
  end;
  clear_replay();
  reset_seen := true;
end;

rule "replay FIFO reset ends"
  fifo_reset & reset_seen & !in_reset
==>
begin
  fifo_reset := false;
end;

-- sram_clk domain reset

rule "sram_clk reset"
  resets_left > 0 & !in_reset
==>
var
  i: queue_count_t;
begin
  cover "reset holds a started write" writes_queued();
  resets_left := resets_left - 1;
  in_reset := true;

  -- a started write holds its address, data and enable and completes, reads are discarded
  i := 0;
  while i < queue_count do
    if queue[i].write then
      i := i + 1;
    else
      for j: 0..IN_FLIGHT - 2 do
        if j >= i then
          queue[j] := queue[j + 1];
        end;
      end;
      undefine queue[IN_FLIGHT - 1];
      queue_count := queue_count - 1;
    end;
  end;

  if command = command_capture | capture.state != capture_idle | capture_done then
    sequencer.capturing := false;
    sequencer.capture_valid := false;
  end;
  command := no_command;
  capture_done := false;
  undefine capture;
  capture.state := capture_idle;
  capture.word_ready := false;

  clear_replay();
  fifo_reset := true;
  reset_seen := true;
  clear_fifo();
  undefine pass;
  pass.active := false;
  clear_scrub();
end;

rule "sram_clk reset ends"
  in_reset & !writes_queued()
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
  sequencer.capture_valid -> forall a: address_t do sram[a].value = expected[a] end;

liveness "controller returns to idle"
  command = no_command & !capture_done & !sequencer.capturing & !pass.active
  & capture.state = capture_idle & replay.state = replay_idle & scrub.state = scrub_idle
  & queue_count = 0 & !in_reset & !fifo_reset;
