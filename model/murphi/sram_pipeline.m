const
  ADDRESSES: 3;
  EPOCHS: 3;

  -- the last capture word goes to this controller, the others alternate with the second one
  CAPTURE_WORDS: 2 * ADDRESSES - 1;

  -- a pass reads word n from address n mod ADDRESSES, one word more than the
  -- credit lets into the FIFO at once
  FIFO_DEPTH: 8;
  CREDIT_LEVEL: FIFO_DEPTH - 8;
  PASS_WORDS: CREDIT_LEVEL + 7;

  -- latencies in sram_clk cycles
  OUTPUT_REGISTER: 2;
  WRITE_DELAY: 2;
  READ_LATENCY: 3;
  INPUT_REGISTER: 2;
  READ_TO_WRITE: 3;
  WRITE_TO_READ: 2;
  FETCH_CYCLES: 6;
  FETCH_TAKE: 4;

  -- sram_clk resets, replay FIFO resets and stops in a run
  RESETS: 1;
  ABORTS: 1;
  STOPS: 0;

  -- the second controller's word: load register, slot (granted at once),
  -- grant register, grant register in the shared logic
  OTHER_LOAD: 1;
  OTHER_GRANTED: 4;

  SAMPLE_STAGE: OUTPUT_REGISTER;
  LAND_STAGE: OUTPUT_REGISTER + WRITE_DELAY;
  RETURN_STAGE: OUTPUT_REGISTER + READ_LATENCY + INPUT_REGISTER;
  PUSH_STAGE: RETURN_STAGE + 1;

type
  address_t: 0..ADDRESSES - 1;
  epoch_t: 0..EPOCHS - 1;
  value_t: 0..EPOCHS * ADDRESSES - 1;
  word_count_t: 0..CAPTURE_WORDS;
  index_t: 0..PASS_WORDS - 1;
  pass_count_t: 0..PASS_WORDS;
  stage_t: 1..PUSH_STAGE;
  level_t: 0..FIFO_DEPTH;
  other_t: 0..OTHER_GRANTED;
  fetch_t: 0..FETCH_CYCLES - 1;
  source_t: enum { from_capture, from_replay, from_scrub };
  capture_word_t: enum { no_word, fresh_word, stale_word };

  word_t: record
    value: value_t;
    corrupt: boolean;
  end;

  operation_t: record
    valid: boolean;
    write: boolean;
    source: source_t;
    address: address_t;
    index: index_t;
    data: word_t;
    through_reset: boolean;
    stale: boolean;
  end;

var
  sram: array [address_t] of word_t;
  expected: array [address_t] of value_t;
  epoch: epoch_t;

  pipe: array [stage_t] of operation_t;
  since_read: 0..READ_TO_WRITE - 1;
  since_write: 0..WRITE_TO_READ - 1;

  -- each reset lasts at least one sram_clk cycle, and the write side of the
  -- replay FIFO sees a reset of its corr_clk side later, for at least two cycles
  reset: enum { reset_off, reset_asserted, reset_held };
  resets_left: 0..RESETS;
  fifo_reset: enum { fifo_running, fifo_reset_crossing, fifo_reset_asserted, fifo_reset_second, fifo_reset_held };
  aborts_left: 0..ABORTS;
  stops_left: 0..STOPS;

  capture: record
    held: boolean;
    capturing: boolean;
    first_seen: boolean;
    next_word: word_count_t;
    written: word_count_t;
    words_left: boolean;
    fetch: fetch_t;
    fetched_stale: boolean;
    enable: boolean;
    enable_seen: boolean;
    slot: enum { slot_empty, slot_loading, slot_full };
    slot_address: address_t;
    slot_data: word_t;
    slot_busy: boolean;
    granted: boolean;
    granted_seen: boolean;
    busy: boolean;
    other: other_t;
    finished: boolean;
  end;

  -- shared logic and the modelled side
  replay: record
    held: boolean;
    replaying: boolean;
    done_seen: boolean;
    settle_1: boolean;
    settle_2: boolean;
    start_issue: boolean;
    halt_issue: boolean;
    masking: boolean;
    credit_issue: boolean;
    start_seen: boolean;
    halt_seen: boolean;
    credit_seen: boolean;
    more: boolean;
    next: pass_count_t;
    issued: boolean;
    request: boolean;
    done: boolean;
  end;

  fifo_count: level_t;
  unseen_pops: 0..1;

  -- a stopped pass takes no more words, and halted counts the cycles since its stop acted
  pass: record
    active: boolean;
    next: pass_count_t;
    stopped: boolean;
    halted: 0..2;
  end;

  scrub: record
    state: enum { scrub_idle, scrub_reading, scrub_writing };
    address: address_t;
    written_since: boolean;
    hit: boolean;
    stale: boolean;
    data: word_t;
  end;
  scrub_next: address_t;

  -- the write-back request is registered from the entry's state of the cycle before
  scrub_write_request: boolean;

  -- the shared logic registers each command once more as it arrives
  command: enum { no_command, capture_command, pass_command, stop_command };
  capture_start_seen: boolean;
  replay_start_seen: boolean;
  stop_seen: boolean;
  sequencer_capturing: boolean;
  capture_valid: boolean;

  -- the generation of the last capture that a stop ended
  stopped_epoch: epoch_t;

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

procedure clear_slots();
begin
  capture.slot := slot_empty;
  undefine capture.slot_address;
  undefine capture.slot_data;
  capture.slot_busy := false;
  capture.granted := false;
  capture.granted_seen := false;
  capture.other := 0;
end;

procedure clear_capture();
begin
  undefine capture;
  capture.held := false;
  capture.capturing := false;
  capture.fetch := 0;
  capture.enable := false;
  capture.enable_seen := false;
  capture.busy := false;
  clear_slots();
end;

procedure stop_capture();
begin
  undefine capture.first_seen;
  undefine capture.next_word;
  undefine capture.written;
  undefine capture.words_left;
  undefine capture.fetched_stale;
  undefine capture.finished;
  capture.capturing := false;
  capture.fetch := 0;
end;

procedure end_capture();
begin
  stop_capture();
  undefine capture.slot_address;
  undefine capture.slot_data;
end;

procedure clear_replay();
begin
  undefine replay;
  replay.held := false;
  replay.replaying := false;
  replay.done_seen := false;
  replay.settle_1 := false;
  replay.settle_2 := false;
  replay.start_issue := false;
  replay.halt_issue := false;
  replay.masking := false;
  replay.credit_issue := false;
  replay.start_seen := false;
  replay.halt_seen := false;
  replay.credit_seen := false;
  replay.more := false;
  replay.issued := false;
  replay.request := false;
  replay.done := false;
end;

procedure clear_pass();
begin
  fifo_count := 0;
  unseen_pops := 0;
  undefine pass;
  pass.active := false;
end;

function writes_before(last: stage_t): boolean;
begin
  for s := 1 to last do
    if pipe[s].valid & pipe[s].write then
      return true;
    end;
  end;
  return false;
end;

function writes_pending(): boolean;
begin
  return writes_before(LAND_STAGE);
end;

function replay_reads_in(first: stage_t; last: stage_t): 0..PUSH_STAGE;
var
  count: 0..PUSH_STAGE;
begin
  count := 0;
  for s := first to last do
    if pipe[s].valid & !pipe[s].write & pipe[s].source = from_replay then
      count := count + 1;
    end;
  end;
  return count;
end;

function replay_reads(): 0..PUSH_STAGE;
begin
  return replay_reads_in(1, PUSH_STAGE);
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

function capture_write_landing(a: address_t): boolean;
begin
  for s := SAMPLE_STAGE + 1 to LAND_STAGE do
    if pipe[s].valid & pipe[s].write & pipe[s].source = from_capture & pipe[s].address = a then
      return true;
    end;
  end;
  return false;
end;

function stopped_value(value: value_t; a: address_t): boolean;
begin
  if isundefined(stopped_epoch) then
    return false;
  end;
  return value = tag(stopped_epoch, a);
end;

function stopped_write_landing(a: address_t): boolean;
begin
  for s := SAMPLE_STAGE + 1 to LAND_STAGE do
    if pipe[s].valid & pipe[s].write & pipe[s].source = from_capture & pipe[s].address = a then
      return stopped_value(pipe[s].data.value, a);
    end;
  end;
  return false;
end;

-- a case that needs a stop or a replay FIFO reset counts as reached in a run without them
function with_stops(reached: boolean): boolean;
begin
  return STOPS = 0 | reached;
end;

function with_aborts(reached: boolean): boolean;
begin
  return ABORTS = 0 | reached;
end;

function fetch_possible(): boolean;
begin
  if reset != reset_off | !capture.capturing then
    return false;
  end;
  if capture.fetch != 0 | !capture.words_left then
    return false;
  end;
  if capture.next_word % 2 = 0 then
    return !capture.slot_busy;
  end;
  return capture.other = 0 | capture.other = OTHER_LOAD;
end;

procedure land(op: operation_t);
begin
  -- after a stop, a write-back may restore the old word over the stopped capture's
  -- word if the capture write was granted before the scrub read and landed as it sampled
  if op.source = from_scrub then
    if sram[op.address].value != op.data.value then
      assert op.stale & stopped_value(sram[op.address].value, op.address)
        "scrub write-back overwrites newer capture data";
    end;
    cover "scrub write-back restores the old word over a stopped capture's word"
      with_stops(sram[op.address].value != op.data.value);
    cover "scrub write-back lands" true;
  end;
  cover "write held through the reset lands after the reset" op.through_reset & reset = reset_off;
  sram[op.address] := op.data;
end;

procedure scrub_data(op: operation_t);
begin
  if scrub.state != scrub_reading | scrub.address != op.address then
    error "scrub read data in an unexpected state";
  end;
  if op.data.corrupt then
    scrub.state := scrub_writing;
    scrub.stale := op.stale;
    scrub.data.value := op.data.value;
    scrub.data.corrupt := false;
  else
    next_scrub();
  end;
end;

procedure push(op: operation_t; level: level_t);
begin
  if level = FIFO_DEPTH then
    error "replay FIFO overflow";
  end;

  -- words written before the write side sees the reset are discarded with it
  if fifo_reset = fifo_reset_crossing then
    return;
  end;
  if !pass.active then
    error "replay word with no pass running";
  end;
  if pass.stopped then
    assert pass.halted != 2 "replay word enters the FIFO after the stop";
  end;
  cover "replay word enters the FIFO in the cycle after a stop"
    with_stops(pass.stopped ? pass.halted = 1 : false);
  assert capture_valid "replay word without a valid capture";
  assert op.index = pass.next + fifo_count "replay word out of address order";
  assert op.data.value = expected[op.address] "replay word differs from the capture";
end;

procedure clock(word: capture_word_t; corr_pop: boolean; scrub_tick: boolean);
var
  in_reset: boolean;
  fifo_in_reset: boolean;
  capture_start: boolean;
  replay_start: boolean;
  stop: boolean;
  stop_next: boolean;

  write_request: boolean;
  read_request: boolean;
  scrub_read: boolean;
  scrub_write: boolean;
  writing: boolean;
  scrub_read_grant: boolean;
  scrub_write_grant: boolean;
  can_write: boolean;
  can_read: boolean;
  write_grant: boolean;
  read_grant: boolean;
  scrub_grant: boolean;
  issued: operation_t;

  capturing: boolean;
  capture_held: boolean;
  capture_begin: boolean;
  completing: boolean;
  capture_read: boolean;
  take: boolean;
  target_here: boolean;
  busy: boolean;
  busy_seen: boolean;
  loading: boolean;
  granted_seen: boolean;
  other: other_t;

  starting: boolean;
  halt: boolean;
  replaying_next: boolean;
  more_next: boolean;
  next_read: pass_count_t;
  pushing: boolean;
  level: level_t;
  dropping: boolean;
  cancel: boolean;
  masking: boolean;
  hit_now: boolean;
  new_hit: boolean;
begin
  in_reset := reset != reset_off;
  fifo_in_reset := fifo_reset = fifo_reset_asserted | fifo_reset = fifo_reset_second
                 | fifo_reset = fifo_reset_held;
  capture_start := capture_start_seen;
  replay_start := replay_start_seen;
  stop := stop_seen;
  capture_start_seen := !in_reset & command = capture_command;
  replay_start_seen := !in_reset & command = pass_command;
  stop_next := !in_reset & command = stop_command;
  stop_seen := stop_next;
  command := no_command;
  cancel := replay.halt_seen;
  masking := replay.masking;
  level := fifo_count + unseen_pops;
  capturing := capture.capturing;
  capture_held := capture.held;
  busy := capture.slot = slot_full | writes_before(LAND_STAGE - 1);
  busy_seen := capture.busy;
  loading := capture.slot = slot_loading;
  granted_seen := capture.granted_seen;
  other := capture.other;

  -- requests, a scrub read seeing the slot enable of the cycle before and a
  -- capture write to the entry's word a cycle after the grant
  write_request := capture.slot = slot_full;
  read_request := replay.request;
  hit_now := scrub.state != scrub_idle & scrub.hit;
  new_hit := false;
  writing := scrub.state = scrub_writing;
  scrub_read := scrub.state = scrub_idle & !capture.enable_seen & scrub_tick;
  scrub_write := scrub_write_request;
  assert !scrub_write | writing "scrub write-back requested with no corrected word";

  -- arbitration, dropped in a reset cycle, and a cancel withholds the replay read
  can_write := since_read >= READ_TO_WRITE - 1;
  can_read := since_write >= WRITE_TO_READ - 1;
  write_grant := !in_reset & write_request & can_write;
  read_grant := !in_reset & read_request & can_read & !write_request & !cancel;
  scrub_read_grant := !in_reset & scrub_read & can_read & !write_request & !read_request;
  scrub_write_grant := !in_reset & scrub_write & !hit_now & can_write & !write_request & !read_request;
  scrub_grant := scrub_read_grant | scrub_write_grant;

  if !in_reset then
    cover "request granted with a write held through the reset in flight"
      (write_grant | read_grant | scrub_grant)
      & exists s: stage_t do pipe[s].valid & pipe[s].write & pipe[s].through_reset end;
    cover "replay read held by the write-to-read gap" read_request & !can_read;
    cover "scrub write-back held by the read-to-write gap"
      scrub_write & !hit_now & !can_write & !write_request & !read_request;
    cover "capture write and scrub write-back in one cycle" write_request & scrub_write & !hit_now;
    cover "scrub write-back withheld in the cycle a capture write to its word is seen"
      scrub_write & hit_now & can_write & !write_request & !read_request;
    cover "replay read and scrub request in one cycle" read_request & (scrub_read | scrub_write);
    cover "replay read withheld by a cancel" read_request & can_read & !write_request & cancel;
  end;

  clear_operation(issued);
  if write_grant then
    issued.valid := true;
    issued.write := true;
    issued.source := from_capture;
    issued.address := capture.slot_address;
    issued.data := capture.slot_data;
    issued.through_reset := false;
  elsif read_grant then
    issued.valid := true;
    issued.write := false;
    issued.source := from_replay;
    issued.address := replay.next % ADDRESSES;
    issued.index := replay.next;
  elsif scrub_grant then
    issued.valid := true;
    issued.write := scrub_write_grant;
    issued.source := from_scrub;
    issued.through_reset := false;
    if scrub_write_grant then
      issued.address := scrub.address;
      issued.data := scrub.data;
      issued.stale := scrub.stale;
    else
      issued.address := scrub_next;
    end;
  end;

  -- a read is sampled before a write landing on the same edge, so it returns the old word
  alias op: pipe[SAMPLE_STAGE] do
    if op.valid & !op.write then
      op.data := sram[op.address];
      if op.source = from_replay then
        cover "replay read of a corrupt word" op.data.corrupt;
        op.data.corrupt := false;
      else
        -- a capture write granted two cycles before the scrub read lands on this edge
        op.stale := capture_write_landing(op.address);
        if op.stale then
          assert stopped_write_landing(op.address) "scrub read ahead of a capture write's landing without a stop";
        end;
        cover "scrub read sampled as a capture write to its word lands" with_stops(op.stale);
      end;
    end;
  end;
  if pipe[LAND_STAGE].valid & pipe[LAND_STAGE].write then
    land(pipe[LAND_STAGE]);
    clear_operation(pipe[LAND_STAGE]);
  end;

  -- scrub read data, checked in the cycle after they leave the controller
  dropping := writing & (scrub.written_since | hit_now);
  alias op: pipe[PUSH_STAGE] do
    if op.valid & op.source = from_scrub then
      if !in_reset then
        scrub_data(op);
      end;
      clear_operation(op);
    end;
  end;

  -- replay FIFO write register, the corr_clk side taking only words written at earlier edges
  pushing := pipe[PUSH_STAGE].valid;
  if pushing & !fifo_in_reset then
    push(pipe[PUSH_STAGE], level);
  end;
  unseen_pops := 0;
  if pass.active & fifo_count > 0 & corr_pop then
    fifo_count := fifo_count - 1;
    unseen_pops := 1;
    pass.next := pass.next + 1;
    if pass.next = PASS_WORDS then
      cover "pass complete" true;
      undefine pass;
      pass.active := false;
    end;
  end;
  if pushing & !fifo_in_reset then
    fifo_count := fifo_count + 1;
    cover "replay FIFO at the credit bound" fifo_count + unseen_pops = CREDIT_LEVEL + 6;
  end;
  clear_operation(pipe[PUSH_STAGE]);

  -- capture engine
  capture_begin := capture.held & !replay.replaying;
  cover "capture command held while the replay engine is busy" with_aborts(capture.held & replay.replaying);
  completing := false;
  if in_reset then
    clear_capture();
  else
    -- side slot and its grant, the second controller taking its word as it arrives
    if !capture.enable | (write_grant & !loading) then
      capture.slot := slot_empty;
      undefine capture.slot_address;
      undefine capture.slot_data;
    elsif loading then
      capture.slot := slot_full;
    end;
    capture.busy := busy;
    capture.slot_busy := capture.enable & (loading | (capture.slot_busy & !granted_seen));
    capture.granted_seen := capture.granted;
    capture.granted := write_grant;
    if other = OTHER_GRANTED then
      capture.other := 0;
    elsif other != 0 then
      capture.other := other + 1;
    end;
    capture.enable_seen := capture.enable;
    capture.enable := capturing;

    if capture_begin then
      cover "capture starts with a scrub read-modify-write in flight" scrub.state != scrub_idle;
      cover "capture starts as replay reads are cancelled" with_aborts(replay_reads() > 0);
      capture.capturing := true;
      capture.first_seen := false;
      capture.next_word := 0;
      capture.written := 0;
      capture.words_left := false;
      capture.fetch := 0;
      undefine capture.fetched_stale;
      capture.finished := false;
      epoch := (epoch + 1) % EPOCHS;
    elsif capturing then
      -- a capture that completes as its stop arrives is complete, but the sequencer
      -- that sent the stop leaves capture-valid clear
      completing := capture.finished;
      if completing then
        assert sequencer_capturing | stop | stop_next "capture complete with no capture commanded";
        cover "capture complete" true;
        cover "capture completes with a stop on its way" with_stops(stop | stop_next);
        end_capture();
        capture_valid := sequencer_capturing;
        sequencer_capturing := false;
      else
        target_here := capture.next_word % 2 = 0;
        capture_read := fetch_possible() & word != no_word;
        take := capture.fetch = FETCH_TAKE & (capture.first_seen | !capture.fetched_stale);
        cover "stale capture word dropped" capture.fetch = FETCH_TAKE & !take;

        capture.finished := capture.written = CAPTURE_WORDS & !busy_seen & other = 0;
        capture.written := capture.written + (granted_seen ? 1 : 0) + (other = OTHER_GRANTED ? 1 : 0);
        capture.words_left := capture.next_word != CAPTURE_WORDS;

        if take then
          if target_here then
            capture.slot := slot_loading;
            capture.slot_address := capture.next_word / 2;
            capture.slot_data.value := tag(capture.fetched_stale ? (epoch + EPOCHS - 1) % EPOCHS : epoch,
                                           capture.next_word / 2);
            capture.slot_data.corrupt := false;
          else
            capture.other := OTHER_LOAD;
          end;
          capture.first_seen := true;
          capture.next_word := capture.next_word + 1;
        end;

        -- a stop lets the word taken in its cycle reach the slot, and ends the fetch
        cover "stop during a capture with a scrub read in flight" with_stops(stop & scrub.state = scrub_reading);
        cover "stop during a capture with a capture write in flight" with_stops(stop & writes_pending());
        if stop then
          stop_capture();
          stopped_epoch := epoch;
        elsif capture.fetch = 0 then
          if capture_read then
            capture.fetch := 1;
            capture.fetched_stale := word = stale_word;
          end;
        elsif capture.fetch = FETCH_CYCLES - 1 then
          capture.fetch := 0;
          undefine capture.fetched_stale;
        else
          capture.fetch := capture.fetch + 1;
        end;
      end;
    end;
    capture.held := !capture_begin & !stop & (capture_held | capture_start);
  end;

  -- capture write issue
  if write_grant then
    expected[issued.address] := tag(epoch, issued.address);
    if scrub.state != scrub_idle & scrub.address = issued.address then
      new_hit := true;
    end;
  end;

  -- replay engine, shared part
  if in_reset then
    clear_replay();
  else
    starting := replay.held & !replay.replaying & !capturing & !capture_held & !fifo_in_reset & !stop;
    halt := fifo_in_reset | stop;

    replaying_next := replay.replaying;
    if replay.replaying & replay.done_seen & !replay.start_issue & !replay.settle_1 & !replay.settle_2 then
      replaying_next := false;
    end;
    if halt then
      replaying_next := false;
    end;
    if starting then
      replaying_next := true;
    end;

    -- the side reports every read returned, and the report is ignored for
    -- three cycles after a start
    replay.done_seen := replay.done;
    replay.settle_2 := replay.settle_1;
    replay.settle_1 := replay.start_issue;
    replay.done := !replay.start_seen & !replay.more & replay_reads_in(2, RETURN_STAGE) = 0;

    cover "pass command held through a replay FIFO reset" with_aborts(replay.held & fifo_in_reset);
    cover "stop during a pass with replay reads in flight" with_stops(stop & replay_reads() > 0);
    replay.held := !stop & !starting & !fifo_in_reset & (replay.held | replay_start);
    replay.replaying := replaying_next;

    -- modelled side, seeing the shared registers one cycle later, with its
    -- address and count stepping on the registered grant
    more_next := replay.more;
    if replay.start_seen then
      next_read := 0;
      more_next := true;
    elsif replay.more then
      next_read := replay.next + (replay.issued ? 1 : 0);
      more_next := next_read < PASS_WORDS;
    end;
    if replay.halt_seen then
      more_next := false;
    end;
    if cancel then
      cover "replay reads cancelled in flight" replay_reads() > 0;
    end;
    cover "replay read held for credit" more_next & !replay.credit_seen & !replay.halt_seen;

    replay.request := more_next & replay.credit_seen & !replay.halt_seen & !replay.request;
    replay.issued := read_grant;
    if more_next then
      replay.next := next_read;
    else
      undefine replay.next;
    end;
    replay.more := more_next;
    replay.start_seen := replay.start_issue;
    replay.halt_seen := replay.halt_issue;
    replay.credit_seen := replay.credit_issue;

    replay.start_issue := starting;
    replay.masking := halt | replay.halt_issue;
    replay.halt_issue := halt;
    replay.credit_issue := level <= CREDIT_LEVEL;
  end;

  -- scrub engine
  scrub_write_request := !in_reset & writing & !scrub_grant & !dropping;
  if in_reset then
    clear_scrub();
  else
    if dropping then
      cover "scrub write-back dropped" true;
      next_scrub();
    end;
    if scrub_grant then
      if scrub_write_grant then
        next_scrub();
      else
        scrub.state := scrub_reading;
        scrub.address := scrub_next;
        scrub.written_since := false;
        scrub.hit := false;
      end;
    elsif scrub.state != scrub_idle then
      scrub.written_since := scrub.written_since | hit_now;
      scrub.hit := new_hit;
    end;
  end;

  -- a reset clears the reads, while a started write keeps its address, data and enable
  -- a cancel clears the replay reads up to the input register and the mask the one
  -- leaving it, so that a scrub read always returns
  for s: stage_t do
    if pipe[s].valid & !pipe[s].write then
      if in_reset
         | (pipe[s].source = from_replay & ((cancel & s < RETURN_STAGE) | (masking & s = RETURN_STAGE))) then
        clear_operation(pipe[s]);
      end;
    elsif pipe[s].valid & reset = reset_asserted then
      pipe[s].through_reset := true;
    end;
  end;

  for s := PUSH_STAGE to 2 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  pipe[1] := issued;

  if in_reset then
    since_read := 0;
    since_write := 0;
  else
    if read_grant | scrub_read_grant then
      since_read := 0;
    elsif since_read < READ_TO_WRITE - 1 then
      since_read := since_read + 1;
    end;
    if write_grant | scrub_write_grant then
      since_write := 0;
    elsif since_write < WRITE_TO_READ - 1 then
      since_write := since_write + 1;
    end;
  end;

  if pass.active & pass.stopped then
    if stop then
      pass.halted := 1;
    elsif pass.halted = 1 then
      pass.halted := 2;
    end;
  end;

  if reset = reset_asserted then
    reset := reset_held;
  end;
  if fifo_reset = fifo_reset_second then
    fifo_reset := fifo_reset_held;
  elsif fifo_reset = fifo_reset_asserted then
    fifo_reset := fifo_reset_second;
  end;
end;

startstate
begin
  for a: address_t do
    sram[a].value := tag(EPOCHS - 1, a);
    sram[a].corrupt := false;
    expected[a] := tag(EPOCHS - 1, a);
  end;
  epoch := EPOCHS - 1;

  for s: stage_t do
    clear_operation(pipe[s]);
  end;
  since_read := READ_TO_WRITE - 1;
  since_write := WRITE_TO_READ - 1;

  reset := reset_off;
  resets_left := RESETS;
  fifo_reset := fifo_running;
  aborts_left := ABORTS;
  stops_left := STOPS;

  clear_capture();
  clear_replay();
  clear_pass();
  clear_scrub();
  scrub_next := 0;
  scrub_write_request := false;

  command := no_command;
  capture_start_seen := false;
  replay_start_seen := false;
  stop_seen := false;
  sequencer_capturing := false;
  capture_valid := true;
  undefine stopped_epoch;
end;

ruleset word: capture_word_t; corr_pop: boolean; scrub_tick: boolean do
  rule "sram_clk cycle"
    (word = no_word | (fetch_possible() & (word = fresh_word | !capture.first_seen)))
    & (!corr_pop | (pass.active & !pass.stopped & fifo_count > 0))
    & (!scrub_tick | (reset = reset_off & scrub.state = scrub_idle & !capture.enable_seen))
  ==>
  begin
    clock(word, corr_pop, scrub_tick);
  end;
end;

-- after a stop, the stopped capture's last words are granted and counted first
rule "send capture command"
  reset = reset_off & command = no_command & !stop_seen & !sequencer_capturing & !pass.active
  & capture.slot = slot_empty & !capture.granted & !capture.granted_seen & capture.other = 0
==>
begin
  command := capture_command;
  sequencer_capturing := true;
  capture_valid := false;
end;

rule "send pass command"
  reset = reset_off & command = no_command & !stop_seen & capture_valid & !sequencer_capturing
  & !pass.active & fifo_reset = fifo_running
==>
begin
  command := pass_command;
  pass.active := true;
  pass.next := 0;
  pass.stopped := false;
  undefine pass.halted;
end;

-- a stop ends a capture that has begun, or a pass after the corr_clk side has stopped
-- taking words, and follows the command before it by at least two cycles
rule "send stop"
  stops_left > 0 & reset = reset_off & command = no_command
  & !capture_start_seen & !replay_start_seen
  & ((sequencer_capturing & !capture.held) | (pass.active & !pass.stopped))
==>
begin
  stops_left := stops_left - 1;
  command := stop_command;
  if sequencer_capturing then
    sequencer_capturing := false;
  else
    pass.stopped := true;
    pass.halted := 0;
  end;
end;

rule "replay FIFO reset"
  aborts_left > 0 & fifo_reset = fifo_running
  & (pass.active | replay.replaying | replay.held | command = pass_command)
==>
begin
  aborts_left := aborts_left - 1;
  fifo_reset := fifo_reset_crossing;
  undefine pass;
  pass.active := false;
end;

rule "write side sees the replay FIFO reset"
  fifo_reset = fifo_reset_crossing
==>
begin
  fifo_reset := fifo_reset_asserted;
  clear_pass();
end;

rule "replay FIFO reset ends"
  fifo_reset = fifo_reset_held & reset = reset_off
==>
begin
  fifo_reset := fifo_running;
end;

-- the domain resets of a pass abort follow its stop, apart from the budget
rule "sram_clk reset"
  reset = reset_off
  & (resets_left > 0 | (pass.active & pass.stopped & command != stop_command))
==>
begin
  cover "reset holds a started write" writes_pending();
  cover "pass abort resets after its stop" with_stops(pass.active ? pass.stopped : false);
  if !pass.active | !pass.stopped then
    resets_left := resets_left - 1;
  end;
  reset := reset_asserted;

  -- a command not yet taken is lost, and a capture in progress is aborted
  if sequencer_capturing then
    sequencer_capturing := false;
    capture_valid := false;
  end;
  command := no_command;
  capture_start_seen := false;
  replay_start_seen := false;
  stop_seen := false;
  fifo_reset := fifo_reset_asserted;
  clear_pass();
end;

rule "sram_clk reset ends"
  reset = reset_held
==>
begin
  reset := reset_off;
end;

ruleset a: address_t do
  rule "single-bit upset"
    forall b: address_t do !sram[b].corrupt end
  ==>
  begin
    sram[a].corrupt := true;
  end;
end;

invariant "replay FIFO and reads in flight within the credit bound"
  fifo_count + unseen_pops + replay_reads() <= CREDIT_LEVEL + 6;

invariant "array holds the complete capture"
  capture_valid -> forall a: address_t do sram[a].value = expected[a] end;

liveness "controller returns to idle"
  reset = reset_off & fifo_reset = fifo_running & command = no_command
  & !capture_start_seen & !replay_start_seen & !stop_seen
  & !sequencer_capturing & !pass.active & !capture.held & !capture.capturing
  & !replay.held & !replay.replaying & !replay.start_issue & !replay.start_seen
  & !replay.halt_issue & !replay.halt_seen & !replay.more & !replay.issued & !replay.request
  & !capture.enable & !capture.enable_seen & scrub.state = scrub_idle & pipe_empty();
