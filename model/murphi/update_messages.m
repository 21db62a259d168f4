-- update ordering, message level

const
  LAYERS: 2;
  WIDGETS: 2;
  UPDATES: 4;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 3;
  -- the level leaves room for the updates in the receiver and the FIFO
  BUSY_LEVEL: 1;
  WRITE_DEPTH: 2;

type
  layer_t: 0..LAYERS-1;
  widget_t: 0..WIDGETS-1;
  id_t: 0..UPDATES-1;
  sent_t: 0..UPDATES;
  fifo_count_t: 0..FIFO_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  write_count_t: 0..WRITE_DEPTH;

  layer_state_t: enum { PENDING, WALKING, DRAWN };
  frame_t: enum { ENDED, ACTIVE };
  walker_t: enum { WALKER_IDLE, WALKER_REQUESTED, WALKER_WALKING };

  hazard_message_t: enum { NO_MESSAGE, START_DRAIN, LAYER_REQUEST, WALK_END };
  walker_message_t: enum { NO_GRANT, WALK_START, LAYER_GRANT };

  update_t: record
    layer: layer_t;
    widget: widget_t;
  end;

  hazard_mailbox_t: record
    kind: hazard_message_t;
    layer: layer_t;
  end;

  walker_mailbox_t: record
    kind: walker_message_t;
    layer: layer_t;
  end;

var
  -- host and receiver
  updates: array [id_t] of update_t;
  sent: sent_t;
  assembling: boolean;
  busy_seen: boolean;
  started_since_sync: boolean;
  fifo: array [0..FIFO_DEPTH-1] of id_t;
  fifo_count: fifo_count_t;

  -- hazard checker and deferred queue
  layer_state: array [layer_t] of layer_state_t;
  deferred_count: array [layer_t] of queue_count_t;
  queue: array [0..QUEUE_DEPTH-1] of id_t;
  queue_count: queue_count_t;
  draining: boolean;
  request_waiting: boolean;
  request_layer: layer_t;
  walked_layer: layer_t;

  -- apply pipeline, in order
  writes: array [0..WRITE_DEPTH-1] of id_t;
  write_count: write_count_t;

  -- walker and frame control
  walker: walker_t;
  walker_layer: layer_t;
  frame: frame_t;
  start_held: boolean;
  overrun: boolean;
  walk_finished: boolean;

  -- mailboxes
  to_hazard_control: hazard_message_t;
  to_hazard_walker: hazard_mailbox_t;
  to_walker: walker_mailbox_t;

  -- observed results
  decided: array [id_t] of boolean;
  applied: array [id_t] of boolean;
  memory: array [layer_t] of array [widget_t] of id_t;
  reading: array [layer_t] of boolean;

procedure send_hazard_control(kind: hazard_message_t);
begin
  assert to_hazard_control = NO_MESSAGE "control message to the hazard checker overwritten";
  to_hazard_control := kind;
end;

procedure send_hazard_walker(kind: hazard_message_t; layer: layer_t);
begin
  assert to_hazard_walker.kind = NO_MESSAGE "walker message to the hazard checker overwritten";
  to_hazard_walker.kind := kind;
  if kind = LAYER_REQUEST then
    to_hazard_walker.layer := layer;
  end;
end;

procedure send_walker(kind: walker_message_t; layer: layer_t);
begin
  assert to_walker.kind = NO_GRANT "message to the walker overwritten";
  to_walker.kind := kind;
  if kind = LAYER_GRANT then
    to_walker.layer := layer;
  end;
end;

-- decisions keep arrival order within a layer
procedure decide_apply(id: id_t);
begin
  assert !decided[id] "update decided twice";
  for earlier: id_t do
    if earlier < id & updates[earlier].layer = updates[id].layer then
      assert decided[earlier] "update applied ahead of an earlier update of its layer";
    end;
  end;
  decided[id] := true;
  assert write_count < WRITE_DEPTH "write pipeline overrun";
  writes[write_count] := id;
  write_count := write_count + 1;
end;

procedure append(id: id_t);
begin
  assert queue_count < QUEUE_DEPTH "deferred queue overflow";
  queue[queue_count] := id;
  queue_count := queue_count + 1;
  deferred_count[updates[id].layer] := deferred_count[updates[id].layer] + 1;
end;

function write_in_flight(layer: layer_t): boolean;
begin
  for slot: 0..WRITE_DEPTH-1 do
    if slot < write_count then
      if updates[writes[slot]].layer = layer then
        return true;
      end;
    end;
  end;
  return false;
end;

function queued_of(layer: layer_t): queue_count_t;
var total: queue_count_t;
begin
  total := 0;
  for slot: 0..QUEUE_DEPTH-1 do
    if slot < queue_count then
      if updates[queue[slot]].layer = layer then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

startstate
begin
  undefine updates;
  sent := 0;
  assembling := false;
  busy_seen := false;
  started_since_sync := false;
  undefine fifo;
  fifo_count := 0;
  for layer: layer_t do
    layer_state[layer] := PENDING;
    deferred_count[layer] := 0;
    reading[layer] := false;
    undefine memory[layer];
  end;
  undefine queue;
  queue_count := 0;
  draining := false;
  request_waiting := false;
  undefine request_layer;
  undefine walked_layer;
  undefine writes;
  write_count := 0;
  walker := WALKER_IDLE;
  undefine walker_layer;
  frame := ENDED;
  start_held := false;
  overrun := false;
  walk_finished := false;
  to_hazard_control := NO_MESSAGE;
  to_hazard_walker.kind := NO_MESSAGE;
  undefine to_hazard_walker.layer;
  to_walker.kind := NO_GRANT;
  undefine to_walker.layer;
  for id: id_t do
    decided[id] := false;
    applied[id] := false;
  end;
end;

-- host

ruleset layer: layer_t; widget: widget_t do
  rule "host takes byte 0"
    sent < UPDATES & !assembling & !busy_seen & !started_since_sync & fifo_count < FIFO_DEPTH
  ==>
  begin
    updates[sent].layer := layer;
    updates[sent].widget := widget;
    assembling := true;
    started_since_sync := true;
  end;
end;

rule "receiver takes byte 5"
  assembling
==>
begin
  assert fifo_count < FIFO_DEPTH "receiver FIFO overrun";
  fifo[fifo_count] := sent;
  fifo_count := fifo_count + 1;
  sent := sent + 1;
  assembling := false;
end;

-- the queue level reaches the host through a synchronizer that is faster than one update
rule "host_busy synchronized"
  busy_seen != (queue_count >= BUSY_LEVEL) | started_since_sync
==>
begin
  busy_seen := queue_count >= BUSY_LEVEL;
  started_since_sync := false;
end;

-- hazard checker

function applicable(id: id_t): boolean;
begin
  return !draining & layer_state[updates[id].layer] = PENDING & deferred_count[updates[id].layer] = 0;
end;

rule "decide update"
  fifo_count > 0 & (!applicable(fifo[0]) | write_count < WRITE_DEPTH)
==>
var id: id_t;
begin
  id := fifo[0];
  if applicable(id) then
    decide_apply(id);
  else
    append(id);
  end;
  for slot: 0..FIFO_DEPTH-1 do
    if slot + 1 < fifo_count then
      fifo[slot] := fifo[slot + 1];
    else
      undefine fifo[slot];
    end;
  end;
  fifo_count := fifo_count - 1;
end;

rule "start drain"
  to_hazard_control = START_DRAIN
==>
begin
  assert !draining "frame start during a drain";
  assert walker = WALKER_IDLE "frame start during a walk";
  to_hazard_control := NO_MESSAGE;
  draining := true;
end;

rule "drain one entry"
  draining & queue_count > 0 & write_count < WRITE_DEPTH
==>
var id: id_t;
begin
  id := queue[0];
  deferred_count[updates[id].layer] := deferred_count[updates[id].layer] - 1;
  decide_apply(id);
  for slot: 0..QUEUE_DEPTH-1 do
    if slot + 1 < queue_count then
      queue[slot] := queue[slot + 1];
    else
      undefine queue[slot];
    end;
  end;
  queue_count := queue_count - 1;
end;

rule "drain done"
  draining & queue_count = 0
==>
begin
  for layer: layer_t do
    layer_state[layer] := PENDING;
  end;
  draining := false;
  send_walker(WALK_START, 0);
end;

rule "layer request"
  to_hazard_walker.kind = LAYER_REQUEST
==>
begin
  assert !draining "layer request during the drain";
  assert !request_waiting "layer request while one waits";
  if !isundefined(walked_layer) then
    layer_state[walked_layer] := DRAWN;
    undefine walked_layer;
  end;
  layer_state[to_hazard_walker.layer] := WALKING;
  request_waiting := true;
  request_layer := to_hazard_walker.layer;
  to_hazard_walker.kind := NO_MESSAGE;
  undefine to_hazard_walker.layer;
end;

rule "layer grant"
  request_waiting & !write_in_flight(request_layer)
==>
begin
  send_walker(LAYER_GRANT, request_layer);
  walked_layer := request_layer;
  request_waiting := false;
  undefine request_layer;
end;

-- frame control hears of the walk end only through the hazard checker, so the last layer is marked
-- drawn before the frame can end and the next drain can begin
rule "walk end"
  to_hazard_walker.kind = WALK_END
==>
begin
  assert !request_waiting "walk end while a request waits";
  if !isundefined(walked_layer) then
    layer_state[walked_layer] := DRAWN;
    undefine walked_layer;
  end;
  to_hazard_walker.kind := NO_MESSAGE;
  walk_finished := true;
end;

-- apply pipeline

rule "write lands"
  write_count > 0
==>
var id: id_t; layer: layer_t; widget: widget_t;
begin
  id := writes[0];
  layer := updates[id].layer;
  widget := updates[id].widget;
  assert !reading[layer] "write lands in a layer that is walked or drawn";
  assert !applied[id] "update applied twice";
  if !isundefined(memory[layer][widget]) then
    assert memory[layer][widget] < id "widget written out of arrival order";
  end;
  applied[id] := true;
  memory[layer][widget] := id;
  for slot: 0..WRITE_DEPTH-1 do
    if slot + 1 < write_count then
      writes[slot] := writes[slot + 1];
    else
      undefine writes[slot];
    end;
  end;
  write_count := write_count - 1;
end;

-- walker; a disabled layer or the visit limit lets it skip layers or end early

ruleset first: layer_t do
  rule "walker starts"
    to_walker.kind = WALK_START
  ==>
  begin
    assert walker = WALKER_IDLE "walk start while walking";
    to_walker.kind := NO_GRANT;
    send_hazard_walker(LAYER_REQUEST, first);
    walker := WALKER_REQUESTED;
    walker_layer := first;
  end;
end;

rule "walker granted"
  to_walker.kind = LAYER_GRANT
==>
begin
  assert walker = WALKER_REQUESTED & to_walker.layer = walker_layer "unexpected grant";
  to_walker.kind := NO_GRANT;
  undefine to_walker.layer;
  walker := WALKER_WALKING;
  reading[walker_layer] := true;
end;

ruleset next: layer_t do
  rule "walker requests a later layer"
    walker = WALKER_WALKING & next > walker_layer & to_hazard_walker.kind = NO_MESSAGE
  ==>
  begin
    send_hazard_walker(LAYER_REQUEST, next);
    walker := WALKER_REQUESTED;
    walker_layer := next;
  end;
end;

rule "walker ends"
  walker = WALKER_WALKING & to_hazard_walker.kind = NO_MESSAGE
==>
begin
  send_hazard_walker(WALK_END, 0);
  walker := WALKER_IDLE;
  undefine walker_layer;
end;

-- frame control

rule "frame_sync"
  true
==>
begin
  if frame = ENDED then
    frame := ACTIVE;
    send_hazard_control(START_DRAIN);
  elsif !start_held then
    start_held := true;
  else
    overrun := true;
  end;
end;

-- the widget queue, fetch, generators and packer become empty
rule "frame ends"
  walk_finished
==>
begin
  walk_finished := false;
  for layer: layer_t do
    reading[layer] := false;
  end;
  if start_held then
    start_held := false;
    send_hazard_control(START_DRAIN);
  else
    frame := ENDED;
  end;
end;

invariant "deferred count matches the queue"
  forall layer: layer_t do deferred_count[layer] = queued_of(layer) end;

invariant "pending layer has nothing deferred while walking"
  forall layer: layer_t do
    (frame = ACTIVE & !draining & layer_state[layer] = PENDING) -> deferred_count[layer] = 0
  end;

liveness "every update is applied"
  sent = UPDATES & forall id: id_t do applied[id] end;

liveness "every frame ends"
  frame = ENDED;
