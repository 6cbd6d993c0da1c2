-- Frame slot and buffer protocol

const
  SLOTS: 3;
  BUFFERS: 4;
  ROWS: 2;
  FRAMES: 5;
  LOADERS: 2;
  SEQUENCES: 3;
  DEPTH: 2;
  MESSAGES: 3;

type
  slot_t: 0..SLOTS-1;
  buffer_t: 0..BUFFERS-1;
  row_t: 0..ROWS-1;
  count_t: 0..ROWS;
  frame_t: 0..FRAMES;
  next_frame_t: 1..FRAMES+1;
  loader_t: 0..LOADERS-1;
  sequence_t: 0..SEQUENCES-1;
  depth_t: 0..DEPTH;
  message_count_t: 0..MESSAGES;
  outstanding_t: 0..LOADERS*DEPTH;

  writer_state_t: enum { WRITER_IDLE, WRITER_WAIT, WRITER_CAPTURE };
  slot_state_t: enum { SLOT_FREE, SLOT_CAPTURE, SLOT_EVALUATE, SLOT_DRAIN };
  core_state_t: enum { CORE_NONE, CORE_ACTIVE, CORE_ENDED };
  strip_state_t: enum { STRIP_WAIT, STRIP_RUN, STRIP_DONE, STRIP_STOPPED };
  loader_state_t: enum { LOADER_IDLE, LOADER_RUN };
  monitor_state_t: enum { MONITOR_IDLE, MONITOR_READ };
  down_kind_t: enum { FRAME_START, ROWS_READABLE, FRAME_COMPLETE, FRAME_DROP, ABORT };
  up_kind_t: enum { SLOT_RELEASE, PUBLISHED };

  down_message_t: record
    kind: down_kind_t;
    has_slot: boolean;
    slot: slot_t;
    frame: frame_t;
    rows: count_t;
  end;

  up_message_t: record
    kind: up_kind_t;
    slot: slot_t;
    frame: frame_t;
  end;

  pyramid_write_t: record
    slot: slot_t;
    row: row_t;
    frame: frame_t;
  end;

  rgb_write_t: record
    buffer: buffer_t;
    row: row_t;
    frame: frame_t;
  end;

  -- frame is a checking aid, never seen by the arbiter
  load_request_t: record
    slot: slot_t;
    row: row_t;
    sequence: sequence_t;
    frame: frame_t;
  end;

  load_return_t: record
    slot: slot_t;
    row: row_t;
    sequence: sequence_t;
    data: frame_t;
  end;

var
  -- camera and frame control (clk_sys)
  next_frame: next_frame_t;
  writer_state: writer_state_t;
  capture_frame: frame_t;
  capture_rows: count_t;
  capture_slot: slot_t;
  capture_buffer: buffer_t;
  slot_state: array [slot_t] of slot_state_t;
  slot_frame: array [slot_t] of frame_t;
  slot_written: array [slot_t] of count_t;
  buffer_owner: array [buffer_t] of frame_t;
  buffer_written: array [buffer_t] of count_t;
  has_image: array [frame_t] of boolean;
  frame_buffer: array [frame_t] of buffer_t;
  published: array [frame_t] of boolean;
  last_published: frame_t;

  -- arbiter ports and SDRAM contents
  pyramid_queue: array [0..DEPTH-1] of pyramid_write_t;
  pyramid_count: depth_t;
  rgb_queue: array [0..DEPTH-1] of rgb_write_t;
  rgb_count: depth_t;
  load_queue: array [loader_t] of array [0..DEPTH-1] of load_request_t;
  load_count: array [loader_t] of depth_t;
  return_queue: array [loader_t] of array [0..DEPTH-1] of load_return_t;
  return_count: array [loader_t] of depth_t;
  pyramid_memory: array [slot_t] of array [row_t] of frame_t;
  rgb_memory: array [buffer_t] of array [row_t] of frame_t;

  -- crossing FIFOs
  down_queue: array [0..MESSAGES-1] of down_message_t;
  down_count: message_count_t;
  up_queue: array [0..MESSAGES-1] of up_message_t;
  up_count: message_count_t;

  -- detector core (clk_core)
  core_state: array [slot_t] of core_state_t;
  core_frame: array [slot_t] of frame_t;
  core_readable: array [slot_t] of count_t;
  core_complete: array [slot_t] of boolean;
  core_outstanding: array [slot_t] of outstanding_t;
  strip_state: array [slot_t] of strip_state_t;
  loader_state: array [loader_t] of loader_state_t;
  loader_slot: array [loader_t] of slot_t;
  loader_sequence: array [loader_t] of sequence_t;
  loader_next: array [loader_t] of count_t;
  loader_received: array [loader_t] of count_t;
  ended: array [frame_t] of boolean;
  next_publish: next_frame_t;

  -- monitor reader
  monitor_state: monitor_state_t;
  monitor_buffer: buffer_t;
  monitor_frame: frame_t;
  monitor_received: count_t;
  monitor_last: frame_t;

-- Queue procedures

procedure send_down(kind: down_kind_t; has_slot: boolean; slot: slot_t; frame: frame_t; rows: count_t);
begin
  assert down_count < MESSAGES "down FIFO overflow";
  down_queue[down_count].kind := kind;
  down_queue[down_count].has_slot := has_slot;
  if has_slot then
    down_queue[down_count].slot := slot;
  end;
  down_queue[down_count].frame := frame;
  if kind = ROWS_READABLE then
    down_queue[down_count].rows := rows;
  end;
  down_count := down_count + 1;
end;

procedure pop_down();
begin
  for i := 1 to MESSAGES-1 do
    if i < down_count then
      down_queue[i-1] := down_queue[i];
    end;
  end;
  undefine down_queue[down_count-1];
  down_count := down_count - 1;
end;

procedure send_up(kind: up_kind_t; slot: slot_t; frame: frame_t);
begin
  assert up_count < MESSAGES "up FIFO overflow";
  up_queue[up_count].kind := kind;
  if kind = SLOT_RELEASE then
    up_queue[up_count].slot := slot;
  end;
  up_queue[up_count].frame := frame;
  up_count := up_count + 1;
end;

procedure pop_up();
begin
  for i := 1 to MESSAGES-1 do
    if i < up_count then
      up_queue[i-1] := up_queue[i];
    end;
  end;
  undefine up_queue[up_count-1];
  up_count := up_count - 1;
end;

-- Display choice

function image_complete(frame: frame_t): boolean;
begin
  return has_image[frame] & buffer_written[frame_buffer[frame]] = ROWS;
end;

function displayable(frame: frame_t): boolean;
begin
  return frame != 0 & published[frame] & image_complete(frame);
end;

function newest_displayable(): frame_t;
var newest: frame_t;
begin
  newest := 0;
  for f: frame_t do
    if displayable(f) then
      newest := f;
    end;
  end;
  return newest;
end;

function buffer_free(buffer: buffer_t): boolean;
var owner: frame_t;
begin
  owner := buffer_owner[buffer];
  if owner = 0 then
    return true;
  end;
  if monitor_state = MONITOR_READ & monitor_buffer = buffer then
    return false;
  end;
  return published[owner] & image_complete(owner) & owner != newest_displayable();
end;

-- Frame control steps

procedure release_buffer(frame: frame_t);
begin
  if has_image[frame] then
    buffer_owner[frame_buffer[frame]] := 0;
    buffer_written[frame_buffer[frame]] := 0;
    has_image[frame] := false;
    undefine frame_buffer[frame];
  end;
end;

procedure take_buffer(frame: frame_t);
var chosen: frame_t; found: boolean; victim: frame_t;
begin
  found := false;
  for b: buffer_t do
    if !found & buffer_free(b) then
      found := true;
      if buffer_owner[b] != 0 then
        has_image[buffer_owner[b]] := false;
        undefine frame_buffer[buffer_owner[b]];
      end;
      buffer_owner[b] := frame;
      buffer_written[b] := 0;
      frame_buffer[frame] := b;
      has_image[frame] := true;
    end;
  end;

  -- Take the oldest image that is neither shown nor next to be shown, so the monitor never goes dark.
  if !found then
    victim := 0;
    for f: frame_t do
      if victim = 0 & f != 0 & has_image[f] & f != newest_displayable()
         & !(monitor_state = MONITOR_READ & monitor_frame = f) then
        victim := f;
      end;
    end;
    assert victim != 0 "no RGB buffer can be taken";
    chosen := victim;
    frame_buffer[frame] := frame_buffer[chosen];
    buffer_owner[frame_buffer[frame]] := frame;
    buffer_written[frame_buffer[frame]] := 0;
    has_image[frame] := true;
    has_image[chosen] := false;
    undefine frame_buffer[chosen];
  end;
end;

procedure take_slot(slot: slot_t);
begin
  slot_state[slot] := SLOT_CAPTURE;
  slot_frame[slot] := capture_frame;
  slot_written[slot] := 0;
  capture_slot := slot;
  writer_state := WRITER_CAPTURE;
  send_down(FRAME_START, true, slot, capture_frame, 0);
end;

function oldest_evaluating(): slot_t;
var best: slot_t; best_frame: frame_t;
begin
  best_frame := 0;
  for s: slot_t do
    if slot_state[s] = SLOT_EVALUATE & (best_frame = 0 | slot_frame[s] < best_frame) then
      best := s;
      best_frame := slot_frame[s];
    end;
  end;
  return best;
end;

-- Core steps

procedure end_frame(slot: slot_t);
begin
  for l: loader_t do
    if loader_state[l] = LOADER_RUN & loader_slot[l] = slot then
      loader_state[l] := LOADER_IDLE;
      undefine loader_slot[l];
      loader_next[l] := 0;
      loader_received[l] := 0;
    end;
  end;
  if strip_state[slot] != STRIP_DONE then
    strip_state[slot] := STRIP_STOPPED;
  end;
  ended[core_frame[slot]] := true;
  core_state[slot] := CORE_ENDED;
end;

function in_flight(loader: loader_t): depth_t;
begin
  return load_count[loader] + return_count[loader];
end;

function sequence_busy(loader: loader_t; sequence: sequence_t): boolean;
begin
  for i := 0 to DEPTH-1 do
    if i < load_count[loader] & load_queue[loader][i].sequence = sequence then
      return true;
    end;
    if i < return_count[loader] & return_queue[loader][i].sequence = sequence then
      return true;
    end;
  end;
  return false;
end;

function startable(slot: slot_t): boolean;
begin
  return core_state[slot] = CORE_ACTIVE & strip_state[slot] = STRIP_WAIT & core_readable[slot] > 0;
end;

function finished(): boolean;
begin
  return next_frame = FRAMES+1 & writer_state = WRITER_IDLE
       & down_count = 0 & up_count = 0
       & pyramid_count = 0 & rgb_count = 0
       & (forall l: loader_t do load_count[l] = 0 & return_count[l] = 0 end)
       & (forall s: slot_t do core_state[s] = CORE_NONE & slot_state[s] = SLOT_FREE end)
       & next_publish = FRAMES+1 & last_published = FRAMES
       & monitor_state = MONITOR_IDLE & newest_displayable() <= monitor_last;
end;

startstate "reset"
begin
  next_frame := 1;
  writer_state := WRITER_IDLE;
  capture_frame := 0;
  capture_rows := 0;
  undefine capture_slot;
  undefine capture_buffer;
  for s: slot_t do
    slot_state[s] := SLOT_FREE;
    slot_frame[s] := 0;
    slot_written[s] := 0;
    core_state[s] := CORE_NONE;
    core_frame[s] := 0;
    core_readable[s] := 0;
    core_complete[s] := false;
    core_outstanding[s] := 0;
    strip_state[s] := STRIP_WAIT;
    for r: row_t do
      pyramid_memory[s][r] := 0;
    end;
  end;
  for b: buffer_t do
    buffer_owner[b] := 0;
    buffer_written[b] := 0;
    for r: row_t do
      rgb_memory[b][r] := 0;
    end;
  end;
  for f: frame_t do
    has_image[f] := false;
    undefine frame_buffer[f];
    published[f] := false;
    ended[f] := false;
  end;
  last_published := 0;

  undefine pyramid_queue;
  pyramid_count := 0;
  undefine rgb_queue;
  rgb_count := 0;
  undefine load_queue;
  undefine return_queue;
  for l: loader_t do
    load_count[l] := 0;
    return_count[l] := 0;
    loader_state[l] := LOADER_IDLE;
    undefine loader_slot[l];
    loader_sequence[l] := 0;
    loader_next[l] := 0;
    loader_received[l] := 0;
  end;

  undefine down_queue;
  down_count := 0;
  undefine up_queue;
  up_count := 0;
  next_publish := 1;

  monitor_state := MONITOR_IDLE;
  undefine monitor_buffer;
  monitor_frame := 0;
  monitor_received := 0;
  monitor_last := 0;
end;

-- Camera: frame start

procedure start_frame();
begin
  capture_frame := next_frame;
  next_frame := next_frame + 1;
  capture_rows := 0;
  take_buffer(capture_frame);
  capture_buffer := frame_buffer[capture_frame];
end;

-- Any free slot may be taken, which covers the oldest-free rule.
ruleset s: slot_t do
  rule "frame start"
    writer_state = WRITER_IDLE & next_frame <= FRAMES & down_count < MESSAGES
    & slot_state[s] = SLOT_FREE
  ==>
  begin
    start_frame();
    take_slot(s);
  end;

  rule "slot granted"
    writer_state = WRITER_WAIT & slot_state[s] = SLOT_FREE & down_count < MESSAGES
  ==>
  begin
    take_slot(s);
  end;
end;

rule "frame start without a free slot"
  writer_state = WRITER_IDLE & next_frame <= FRAMES & down_count < MESSAGES
  & forall s: slot_t do slot_state[s] != SLOT_FREE end
==>
begin
  start_frame();

  -- Wait for a draining slot rather than preempt a second frame.
  if exists s: slot_t do slot_state[s] = SLOT_DRAIN end then
    writer_state := WRITER_WAIT;
  else
    capture_slot := oldest_evaluating();
    send_down(ABORT, true, capture_slot, slot_frame[capture_slot], 0);
    slot_state[capture_slot] := SLOT_DRAIN;
    undefine capture_slot;
    writer_state := WRITER_WAIT;
  end;
end;

-- Camera: one line of cells and pixels

rule "row captured"
  writer_state = WRITER_CAPTURE
  & pyramid_count < DEPTH & rgb_count < DEPTH & down_count < MESSAGES
==>
begin
  pyramid_queue[pyramid_count].slot := capture_slot;
  pyramid_queue[pyramid_count].row := capture_rows;
  pyramid_queue[pyramid_count].frame := capture_frame;
  pyramid_count := pyramid_count + 1;
  if has_image[capture_frame] then
    rgb_queue[rgb_count].buffer := frame_buffer[capture_frame];
    rgb_queue[rgb_count].row := capture_rows;
    rgb_queue[rgb_count].frame := capture_frame;
    rgb_count := rgb_count + 1;
  end;
  capture_rows := capture_rows + 1;

  -- End the frame with its last line, ahead of that line's writes.
  if capture_rows = ROWS then
    slot_state[capture_slot] := SLOT_EVALUATE;
    send_down(FRAME_COMPLETE, true, capture_slot, capture_frame, 0);
    writer_state := WRITER_IDLE;
    capture_frame := 0;
    capture_rows := 0;
    undefine capture_slot;
    undefine capture_buffer;
  end;
end;

-- Camera: line error, early VSYNC or clock loss
rule "frame drop"
  (writer_state = WRITER_CAPTURE | writer_state = WRITER_WAIT)
  & down_count < MESSAGES
==>
begin
  if writer_state = WRITER_CAPTURE then
    slot_state[capture_slot] := SLOT_DRAIN;
    send_down(FRAME_DROP, true, capture_slot, capture_frame, 0);
  else
    send_down(FRAME_DROP, false, 0, capture_frame, 0);
  end;
  release_buffer(capture_frame);
  writer_state := WRITER_IDLE;
  capture_frame := 0;
  capture_rows := 0;
  undefine capture_slot;
  undefine capture_buffer;
end;

-- Frame control: messages from the core

rule "slot release"
  up_count > 0 & up_queue[0].kind = SLOT_RELEASE
==>
var slot: slot_t;
begin
  slot := up_queue[0].slot;
  assert (slot_state[slot] = SLOT_EVALUATE | slot_state[slot] = SLOT_DRAIN)
         & slot_frame[slot] = up_queue[0].frame "unexpected SLOT_RELEASE";
  slot_state[slot] := SLOT_FREE;
  slot_frame[slot] := 0;
  slot_written[slot] := 0;
  pop_up();
end;

rule "records published"
  up_count > 0 & up_queue[0].kind = PUBLISHED
==>
var frame: frame_t;
begin
  frame := up_queue[0].frame;
  assert frame = last_published + 1 "records out of frame order";
  published[frame] := true;
  last_published := frame;
  pop_up();
end;

-- Arbiter: pyramid write

rule "pyramid write"
  pyramid_count > 0 & down_count < MESSAGES
==>
var write: pyramid_write_t;
begin
  write := pyramid_queue[0];
  for l: loader_t do
    for i := 0 to DEPTH-1 do
      if i < load_count[l] & load_queue[l][i].slot = write.slot then
        assert load_queue[l][i].frame = write.frame "slot written while read for another frame";
      end;
    end;
  end;
  pyramid_memory[write.slot][write.row] := write.frame;

  -- Count a completed write only while its frame still owns the slot.
  if slot_frame[write.slot] = write.frame
     & (slot_state[write.slot] = SLOT_CAPTURE | slot_state[write.slot] = SLOT_EVALUATE) then
    assert write.row = slot_written[write.slot] "rows completed out of order";
    slot_written[write.slot] := slot_written[write.slot] + 1;
    send_down(ROWS_READABLE, true, write.slot, write.frame, slot_written[write.slot]);
  end;

  for i := 1 to DEPTH-1 do
    if i < pyramid_count then
      pyramid_queue[i-1] := pyramid_queue[i];
    end;
  end;
  undefine pyramid_queue[pyramid_count-1];
  pyramid_count := pyramid_count - 1;
end;

-- Arbiter: RGB write

rule "rgb write"
  rgb_count > 0
==>
var write: rgb_write_t;
begin
  write := rgb_queue[0];
  assert !(monitor_state = MONITOR_READ & monitor_buffer = write.buffer) "RGB buffer written while shown";
  rgb_memory[write.buffer][write.row] := write.frame;
  if buffer_owner[write.buffer] = write.frame then
    buffer_written[write.buffer] := buffer_written[write.buffer] + 1;
  end;
  for i := 1 to DEPTH-1 do
    if i < rgb_count then
      rgb_queue[i-1] := rgb_queue[i];
    end;
  end;
  undefine rgb_queue[rgb_count-1];
  rgb_count := rgb_count - 1;
end;

-- Monitor reader

rule "monitor frame start"
  monitor_state = MONITOR_IDLE & newest_displayable() > monitor_last
==>
begin
  monitor_frame := newest_displayable();
  monitor_buffer := frame_buffer[monitor_frame];
  monitor_state := MONITOR_READ;
  monitor_received := 0;
end;

rule "monitor read"
  monitor_state = MONITOR_READ
==>
begin
  assert rgb_memory[monitor_buffer][monitor_received] = monitor_frame "monitor shows a row of another frame";
  monitor_received := monitor_received + 1;
  if monitor_received = ROWS then
    monitor_state := MONITOR_IDLE;
    monitor_last := monitor_frame;
    undefine monitor_buffer;
    monitor_frame := 0;
    monitor_received := 0;
  end;
end;

-- Core: messages from frame control

rule "core message"
  down_count > 0
==>
var message: down_message_t; slot: slot_t;
begin
  message := down_queue[0];
  if message.has_slot then
    slot := message.slot;
  end;

  switch message.kind
  case FRAME_START:
    assert core_state[slot] = CORE_NONE "FRAME_START on a busy slot";
    core_state[slot] := CORE_ACTIVE;
    core_frame[slot] := message.frame;
    core_readable[slot] := 0;
    core_complete[slot] := false;
    strip_state[slot] := STRIP_WAIT;

  case ROWS_READABLE:
    if core_state[slot] = CORE_ACTIVE & core_frame[slot] = message.frame then
      assert message.rows > core_readable[slot] "readable rows went back";
      core_readable[slot] := message.rows;
    else
      assert ended[message.frame] "ROWS for a frame never started";
    end;

  case FRAME_COMPLETE:
    assert core_state[slot] = CORE_ACTIVE & core_frame[slot] = message.frame
           & !core_complete[slot] "unexpected FRAME_COMPLETE";
    core_complete[slot] := true;

  case FRAME_DROP:
    if message.has_slot then
      assert core_state[slot] = CORE_ACTIVE & core_frame[slot] = message.frame
             & !core_complete[slot] "unexpected FRAME_DROP";
      end_frame(slot);
    else
      assert !ended[message.frame] "frame dropped twice";
      ended[message.frame] := true;
    end;

  case ABORT:
    if core_state[slot] = CORE_ACTIVE & core_frame[slot] = message.frame then
      assert core_complete[slot] "ABORT of a frame in capture";
      end_frame(slot);
    else
      assert ended[message.frame] "ABORT of a frame never started";
    end;
  end;

  pop_down();
end;

-- Core: evaluation ends

ruleset s: slot_t do
  rule "evaluation done"
    core_state[s] = CORE_ACTIVE & core_complete[s] & strip_state[s] = STRIP_DONE
  ==>
  begin
    end_frame(s);
  end;

  rule "deadline"
    core_state[s] = CORE_ACTIVE & core_complete[s] & strip_state[s] != STRIP_DONE
  ==>
  begin
    end_frame(s);
  end;

  -- Release only after the last read of the slot has returned.
  rule "release slot"
    core_state[s] = CORE_ENDED & core_outstanding[s] = 0 & up_count < MESSAGES
  ==>
  begin
    send_up(SLOT_RELEASE, s, core_frame[s]);
    core_state[s] := CORE_NONE;
    core_frame[s] := 0;
    core_readable[s] := 0;
    core_complete[s] := false;
    strip_state[s] := STRIP_WAIT;
  end;
end;

-- Suppression: publish in frame order

rule "publish"
  next_publish <= FRAMES & ended[next_publish] & up_count < MESSAGES
==>
begin
  send_up(PUBLISHED, 0, next_publish);
  next_publish := next_publish + 1;
end;

-- Dispatcher and band loaders

ruleset l: loader_t; s: slot_t do
  rule "strip start"
    loader_state[l] = LOADER_IDLE & startable(s)
    & !(exists t: slot_t do startable(t) & core_frame[t] < core_frame[s] end)
    & !sequence_busy(l, (loader_sequence[l] + 1) % SEQUENCES)
  ==>
  begin
    loader_state[l] := LOADER_RUN;
    loader_slot[l] := s;
    loader_sequence[l] := (loader_sequence[l] + 1) % SEQUENCES;
    loader_next[l] := 0;
    loader_received[l] := 0;
    strip_state[s] := STRIP_RUN;
  end;
end;

ruleset l: loader_t do
  rule "load request"
    loader_state[l] = LOADER_RUN & loader_next[l] < core_readable[loader_slot[l]]
    & in_flight(l) < DEPTH
  ==>
  var slot: slot_t;
  begin
    slot := loader_slot[l];
    load_queue[l][load_count[l]].slot := slot;
    load_queue[l][load_count[l]].row := loader_next[l];
    load_queue[l][load_count[l]].sequence := loader_sequence[l];
    load_queue[l][load_count[l]].frame := core_frame[slot];
    load_count[l] := load_count[l] + 1;
    core_outstanding[slot] := core_outstanding[slot] + 1;
    loader_next[l] := loader_next[l] + 1;
  end;

  rule "load read"
    load_count[l] > 0
  ==>
  var request: load_request_t;
  begin
    request := load_queue[l][0];
    return_queue[l][return_count[l]].slot := request.slot;
    return_queue[l][return_count[l]].row := request.row;
    return_queue[l][return_count[l]].sequence := request.sequence;
    return_queue[l][return_count[l]].data := pyramid_memory[request.slot][request.row];
    return_count[l] := return_count[l] + 1;
    for i := 1 to DEPTH-1 do
      if i < load_count[l] then
        load_queue[l][i-1] := load_queue[l][i];
      end;
    end;
    undefine load_queue[l][load_count[l]-1];
    load_count[l] := load_count[l] - 1;
  end;

  rule "load return"
    return_count[l] > 0
  ==>
  var answer: load_return_t;
  begin
    answer := return_queue[l][0];
    core_outstanding[answer.slot] := core_outstanding[answer.slot] - 1;

    -- Drop returns of an earlier assignment.
    if loader_state[l] = LOADER_RUN & answer.sequence = loader_sequence[l] then
      assert answer.data = core_frame[loader_slot[l]] "loader took a row of another frame or an unwritten row";
      assert answer.row = loader_received[l] "loader rows out of order";
      loader_received[l] := loader_received[l] + 1;
      if loader_received[l] = ROWS then
        strip_state[loader_slot[l]] := STRIP_DONE;
        loader_state[l] := LOADER_IDLE;
        undefine loader_slot[l];
        loader_next[l] := 0;
        loader_received[l] := 0;
      end;
    end;

    for i := 1 to DEPTH-1 do
      if i < return_count[l] then
        return_queue[l][i-1] := return_queue[l][i];
      end;
    end;
    undefine return_queue[l][return_count[l]-1];
    return_count[l] := return_count[l] - 1;
  end;
end;

-- End of the run

rule "all frames published"
  finished()
==>
begin
end;

invariant "a slot holds one frame in the core"
  forall s: slot_t do
    core_state[s] = CORE_NONE | slot_state[s] != SLOT_FREE
  end;

invariant "shown buffer holds the shown frame"
  monitor_state = MONITOR_IDLE | buffer_owner[monitor_buffer] = monitor_frame;

