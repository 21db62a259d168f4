-- update_hazard apply pipeline, one rule firing per core cycle

const
  LAYERS: 2;
  UPDATES: 3;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 3;
  BUSY_LEVEL: 2;
  -- six bytes at 50 MHz take about 14 core cycles; 6 already covers the longest node update
  ARRIVAL_GAP: 6;

  -- rule changes that the counterexamples led to
  GRANT_AFTER_MARK: true;
  NODE_INTERLOCK: true;

type
  layer_t: 0..LAYERS-1;
  id_t: 0..UPDATES-1;
  sent_t: 0..UPDATES;
  fifo_count_t: 0..FIFO_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  gap_t: 0..ARRIVAL_GAP;

  op_t: enum { PARAM, NODE_A, NODE_B, NODE_INIT };
  layer_state_t: enum { PENDING, WALKING, DRAWN };
  frame_t: enum { ENDED, ACTIVE };
  walker_t: enum { WALKER_IDLE, WALKER_REQUEST, WALKER_READ, WALKER_FREE };

  update_t: record
    op: op_t;
    layer: layer_t;
  end;

  -- a node half as the ids of the updates that last wrote its two fields
  half_t: record
    field_a: id_t;
    field_b: id_t;
  end;

  stage_t: record
    valid: boolean;
    id: id_t;
    word: half_t;
  end;

var
  updates: array [id_t] of update_t;
  sent: sent_t;
  gap: gap_t;
  busy_delayed: array [0..1] of boolean;
  fifo: array [0..FIFO_DEPTH-1] of id_t;
  fifo_count: fifo_count_t;

  -- tables
  layer_state: array [layer_t] of layer_state_t;
  deferred_count: array [layer_t] of queue_count_t;
  queue: array [0..QUEUE_DEPTH-1] of id_t;
  queue_count: queue_count_t;
  draining: boolean;
  walked_layer: layer_t;
  request_marked: boolean;
  grant: boolean;

  -- stages
  decision: stage_t;
  decision_drained: boolean;
  param_write: stage_t;
  node_read: stage_t;
  node_merge: stage_t;
  node_write: stage_t;

  walker: walker_t;
  walker_layer: layer_t;
  walker_start: boolean;
  walk_finished: boolean;
  frame: frame_t;
  start_held: boolean;

  decided: array [id_t] of boolean;
  applied: array [id_t] of boolean;
  param_memory: array [layer_t] of id_t;
  node_memory: array [layer_t] of half_t;
  reading: array [layer_t] of boolean;

function older(written: id_t; id: id_t): boolean;
begin
  if isundefined(written) then
    return true;
  end;
  return written < id;
end;

function same(carried: id_t; stored: id_t): boolean;
begin
  if isundefined(carried) | isundefined(stored) then
    return isundefined(carried) & isundefined(stored);
  end;
  return carried = stored;
end;

function stage_in(stage: stage_t; layer: layer_t): boolean;
begin
  if !stage.valid then
    return false;
  end;
  return updates[stage.id].layer = layer;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.id;
  undefine stage.word;
end;

procedure land(id: id_t; layer_reading: boolean);
begin
  assert !layer_reading "write lands in a layer that is walked or drawn";
  assert !applied[id] "update applied twice";
  applied[id] := true;
end;

function in_flight(layer: layer_t): boolean;
begin
  return stage_in(param_write, layer) | stage_in(node_read, layer)
       | stage_in(node_merge, layer) | stage_in(node_write, layer);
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
  gap := 0;
  busy_delayed[0] := false;
  busy_delayed[1] := false;
  undefine fifo;
  fifo_count := 0;
  for layer: layer_t do
    layer_state[layer] := PENDING;
    deferred_count[layer] := 0;
    reading[layer] := false;
    undefine param_memory[layer];
    undefine node_memory[layer];
  end;
  undefine queue;
  queue_count := 0;
  draining := false;
  undefine walked_layer;
  request_marked := false;
  grant := false;
  clear_stage(decision);
  decision_drained := false;
  clear_stage(param_write);
  clear_stage(node_read);
  clear_stage(node_merge);
  clear_stage(node_write);
  walker := WALKER_IDLE;
  undefine walker_layer;
  walker_start := false;
  walk_finished := false;
  frame := ENDED;
  start_held := false;
  for id: id_t do
    decided[id] := false;
    applied[id] := false;
  end;
end;

-- arrival: 0 none, else op and layer of a new update
-- choice: at the end of a visit 0 stays in the layer, 1 requests the next layer, 2 ends the walk;
-- at walk start 1 skips layer 0
ruleset arrival: 0..8; frame_sync: boolean; choice: 0..2; downstream_empty: boolean do
rule "core cycle"
  (arrival = 0 | (sent < UPDATES & gap = 0 & fifo_count < FIFO_DEPTH & !busy_delayed[1]))
  & (choice = 0 | walker = WALKER_FREE | (walker_start & choice = 1))
  & (!downstream_empty | walk_finished)
==>
var
  walker_reads: boolean;
  node_port_used: boolean;
  deferred_port_used: boolean;
  hold: boolean;
  layer: layer_t;
  id: id_t;
  next_read: stage_t;
  next_merge: stage_t;
  next_write: stage_t;
  next_param: stage_t;
  next_decision: stage_t;
  next_drained: boolean;
  next_grant: boolean;
  next_marked: boolean;
  next_state: array [layer_t] of layer_state_t;
  end_drain: boolean;
  request_layer: layer_t;
begin
  clear_stage(next_read);
  clear_stage(next_merge);
  clear_stage(next_write);
  clear_stage(next_param);
  clear_stage(next_decision);
  next_drained := false;
  next_state := layer_state;
  next_marked := request_marked;

  -- node memory: the walker reads in the first cycle of each visit and at the root
  walker_reads := walker = WALKER_READ | (walker = WALKER_REQUEST & grant);
  if walker_reads then
    reading[walker_layer] := true;
  end;
  node_port_used := walker_reads;

  -- node write in a free cycle, ahead of a waiting read
  if node_write.valid then
    if !node_port_used then
      node_port_used := true;
      id := node_write.id;
      layer := updates[id].layer;
      land(id, reading[layer]);
      if updates[id].op != NODE_B then
        assert older(node_memory[layer].field_a, id) "node field a written out of arrival order";
      else
        assert same(node_write.word.field_a, node_memory[layer].field_a) "read-modify-write overwrote a newer field a";
      end;
      if updates[id].op != NODE_A then
        assert older(node_memory[layer].field_b, id) "node field b written out of arrival order";
      else
        assert same(node_write.word.field_b, node_memory[layer].field_b) "read-modify-write overwrote a newer field b";
      end;
      node_memory[layer] := node_write.word;
    else
      next_write := node_write;
    end;
  end;

  -- correct and merge
  if node_merge.valid then
    assert !next_write.valid "node pipeline overrun at the write stage";
    next_write := node_merge;
    id := node_merge.id;
    switch updates[id].op
      case NODE_A: next_write.word.field_a := id;
      case NODE_B: next_write.word.field_b := id;
      case NODE_INIT:
        next_write.word.field_a := id;
        next_write.word.field_b := id;
    end;
  end;

  -- node read in a free cycle; an init update reads nothing
  if node_read.valid then
    if updates[node_read.id].op = NODE_INIT then
      next_merge := node_read;
    elsif !node_port_used then
      node_port_used := true;
      next_merge := node_read;
      next_merge.word := node_memory[updates[node_read.id].layer];
    else
      next_read := node_read;
    end;
  end;

  -- parameter write
  if param_write.valid then
    id := param_write.id;
    layer := updates[id].layer;
    land(id, reading[layer]);
    assert older(param_memory[layer], id) "parameter written out of arrival order";
    param_memory[layer] := id;
  end;

  -- decision
  deferred_port_used := false;
  hold := false;
  if decision.valid then
    id := decision.id;
    layer := updates[id].layer;
    -- hold a node update while another is in the node stages, or its read misses the other's write
    if NODE_INTERLOCK & updates[id].op != PARAM & (node_read.valid | node_merge.valid | node_write.valid) then
      hold := true;
      next_decision := decision;
      next_drained := decision_drained;
    elsif decision_drained | (!draining & layer_state[layer] = PENDING & deferred_count[layer] = 0) then
      if decision_drained then
        deferred_count[layer] := deferred_count[layer] - 1;
      end;
      assert !decided[id] "update decided twice";
      for earlier: id_t do
        if earlier < id & updates[earlier].layer = layer then
          assert decided[earlier] "update applied ahead of an earlier update of its layer";
        end;
      end;
      decided[id] := true;
      if updates[id].op = PARAM then
        next_param := decision;
      else
        assert !next_read.valid "node pipeline overrun at the read stage";
        next_read := decision;
      end;
    else
      assert queue_count < QUEUE_DEPTH "deferred queue overflow";
      deferred_port_used := true;
      queue[queue_count] := id;
      queue_count := queue_count + 1;
      deferred_count[layer] := deferred_count[layer] + 1;
    end;
  end;

  -- next decision: a drained entry when the deferred port is free, else the FIFO head
  end_drain := false;
  if !hold then
    if draining & queue_count > 0 & !deferred_port_used then
      next_decision.valid := true;
      next_decision.id := queue[0];
      next_drained := true;
      for slot: 0..QUEUE_DEPTH-1 do
        if slot + 1 < queue_count then
          queue[slot] := queue[slot + 1];
        else
          undefine queue[slot];
        end;
      end;
      queue_count := queue_count - 1;
    elsif fifo_count > 0 then
      next_decision.valid := true;
      next_decision.id := fifo[0];
      for slot: 0..FIFO_DEPTH-1 do
        if slot + 1 < fifo_count then
          fifo[slot] := fifo[slot + 1];
        else
          undefine fifo[slot];
        end;
      end;
      fifo_count := fifo_count - 1;
    end;
  end;

  -- drain end
  if draining & queue_count = 0 & !next_drained & !(decision.valid & decision_drained & hold) then
    end_drain := true;
  end;

  -- layer request and grant
  next_grant := false;
  if walker = WALKER_REQUEST & !grant then
    request_layer := walker_layer;
    if !request_marked then
      if !isundefined(walked_layer) then
        next_state[walked_layer] := DRAWN;
      end;
      next_state[request_layer] := WALKING;
      next_marked := true;
    end;
    -- grant only after the layer was marked in an earlier cycle, so that an update decided in the
    -- marking cycle is already in a stage that in_flight sees
    if (request_marked | !GRANT_AFTER_MARK) & !in_flight(request_layer) then
      next_grant := true;
    end;
  end;

  -- walker
  switch walker
    case WALKER_IDLE:
      if walker_start then
        walker := WALKER_REQUEST;
        walker_layer := choice;
        next_marked := false;
      end;
    case WALKER_REQUEST:
      if grant then
        walker := WALKER_FREE;
        walked_layer := walker_layer;
      end;
    case WALKER_READ:
      walker := WALKER_FREE;
    case WALKER_FREE:
      if choice = 0 then
        walker := WALKER_READ;
      elsif choice = 1 & walker_layer < LAYERS - 1 then
        walker := WALKER_REQUEST;
        walker_layer := walker_layer + 1;
        next_marked := false;
      else
        walker := WALKER_IDLE;
        undefine walker_layer;
        next_state[walked_layer] := DRAWN;
        undefine walked_layer;
        walk_finished := true;
      end;
  end;
  walker_start := false;

  -- frame control
  if end_drain then
    draining := false;
    for each: layer_t do
      next_state[each] := PENDING;
    end;
    walker_start := true;
  end;
  if downstream_empty then
    walk_finished := false;
    for each: layer_t do
      reading[each] := false;
    end;
    if start_held then
      start_held := false;
      draining := true;
    else
      frame := ENDED;
    end;
  end;
  if frame_sync then
    if frame = ENDED then
      frame := ACTIVE;
      draining := true;
    else
      start_held := true;
    end;
  end;

  -- host
  busy_delayed[1] := busy_delayed[0];
  busy_delayed[0] := queue_count >= BUSY_LEVEL;
  if gap > 0 then
    gap := gap - 1;
  end;
  if arrival > 0 then
    switch (arrival - 1) / 2
      case 0: updates[sent].op := PARAM;
      case 1: updates[sent].op := NODE_A;
      case 2: updates[sent].op := NODE_B;
      else updates[sent].op := NODE_INIT;
    end;
    updates[sent].layer := (arrival - 1) % 2;
    assert fifo_count < FIFO_DEPTH "receiver FIFO overrun";
    fifo[fifo_count] := sent;
    fifo_count := fifo_count + 1;
    sent := sent + 1;
    gap := ARRIVAL_GAP;
  end;

  layer_state := next_state;
  request_marked := next_marked;
  grant := next_grant;
  decision := next_decision;
  decision_drained := next_drained;
  param_write := next_param;
  node_read := next_read;
  node_merge := next_merge;
  node_write := next_write;
end;
end;

function drained_of(layer: layer_t): queue_count_t;
begin
  if decision_drained & stage_in(decision, layer) then
    return 1;
  end;
  return 0;
end;

invariant "deferred count matches the queue"
  forall layer: layer_t do deferred_count[layer] = queued_of(layer) + drained_of(layer) end;

liveness "every update is applied"
  sent = UPDATES & forall id: id_t do applied[id] end;

liveness "every frame ends"
  frame = ENDED;
