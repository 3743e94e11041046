-- Segment manager, readout queue and host read pipeline

const
  SLOTS: 2;
  FRAMES: 2;              -- data frames per segment
  GENERATIONS: 2;         -- generation count modulo this, aliasing excluded below
  LEASES: 2;
  QUEUE_DEPTH: 2;
  HOST_WINDOW: 2;         -- commands the host keeps unacknowledged
  HOST_HELD: 1;           -- segments the host holds, besides one it releases in a read
  FRAMES_IN_FLIGHT: 1;

  -- Variants that must fail, selected by the bad-model check
  NAIVE_RELEASE: false;
  OVERWRITE_LEASED: false;

type
  slot_t: scalarset(SLOTS);
  frame_t: 0..FRAMES-1;
  generation_t: 0..GENERATIONS-1;
  data_t: 0..GENERATIONS;   -- a generation, or GENERATIONS for a slot being written
  window_t: 0..HOST_WINDOW;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  in_flight_t: scalarset(FRAMES_IN_FLIGHT);

  slot_state_t: enum { FREE, WRITTEN, READY, LEASED };
  opcode_t: enum { READ, RELEASE };
  status_t: enum { OK, STALE, BUSY, NO_LEASE, IN_USE };
  host_state_t: enum { H_NONE, H_LISTED, H_REQUESTED, H_HELD, H_RELEASING };

  slot_entry_t: record
    state: slot_state_t;
    generation: generation_t;
    bursts: queue_count_t;        -- queued bursts naming this slot
    free_after_burst: boolean;  -- naive rule only
    old_owner: boolean;         -- leased by a host instance that has restarted
  end;

  burst_t: record
    slot: slot_t;
    generation: generation_t;
    next: frame_t;
    last: frame_t;
  end;

  command_t: record
    opcode: opcode_t;
    slot: slot_t;
    generation: generation_t;
    first: frame_t;
    last: frame_t;
    rerequest: boolean;
    discard: boolean;
    release: boolean;
    release_slot: slot_t;
    release_generation: generation_t;
    release_previous: boolean;
    old: boolean;
  end;

  reply_t: record
    opcode: opcode_t;
    slot: slot_t;
    generation: generation_t;
    status: status_t;
    rerequest: boolean;
    discard: boolean;
    release: boolean;
    release_slot: slot_t;
    release_status: status_t;
    old: boolean;
  end;

  frame_message_t: record
    slot: slot_t;
    generation: generation_t;
    frame: frame_t;
    data: data_t;
  end;

  host_segment_t: record
    state: host_state_t;
    generation: generation_t;
    got: array[frame_t] of boolean;
    expired: boolean;    -- lease timed out while held, so a refusal is allowed
  end;

var
  -- Segment manager
  table: array[slot_t] of slot_entry_t;
  content: array[slot_t] of data_t;
  overwrite: boolean;
  drain_busy: boolean;
  drain_slot: slot_t;
  previous_busy: boolean;
  previous_slot: slot_t;
  previous_generation: generation_t;

  -- Readout queue, entry 0 is the burst on the wire
  queue: array[queue_index_t] of burst_t;
  queue_count: queue_count_t;

  -- Commands in order, exactly once (the command model covers replay)
  commands: array[0..HOST_WINDOW-1] of command_t;
  command_count: window_t;
  frames: array[in_flight_t] of frame_message_t;

  -- Host
  host: array[slot_t] of host_segment_t;
  host_outstanding: window_t;

-- Counting helpers

function leased_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if table[s].state = LEASED then n := n + 1; end;
  end;
  return n;
end;

function held_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if host[s].state = H_REQUESTED | host[s].state = H_HELD | host[s].state = H_RELEASING then
      n := n + 1;
    end;
  end;
  return n;
end;

function host_holds(s: slot_t): boolean;
begin
  return host[s].state = H_REQUESTED | host[s].state = H_HELD | host[s].state = H_RELEASING;
end;

function complete(s: slot_t): boolean;
begin
  return forall f: frame_t do host[s].got[f] end;
end;

function frames_full(): boolean;
begin
  return forall i: in_flight_t do !isundefined(frames[i].slot) end;
end;

function can_send(): boolean;
begin
  return host_outstanding < HOST_WINDOW & command_count < HOST_WINDOW;
end;

-- A generation may be reused only when no name with it is left anywhere.
-- The RTL counts 32 bits, which a slot does not wrap while a name is held.
function name_in_use(s: slot_t; g: generation_t): boolean;
begin
  if host[s].state != H_NONE then
    if host[s].generation = g then return true; end;
  end;
  for i := 0 to HOST_WINDOW-1 do
    if i < command_count then
      if commands[i].slot = s & commands[i].generation = g then
        return true;
      end;
      if commands[i].opcode = READ & commands[i].release then
        if commands[i].release_slot = s & commands[i].release_generation = g then return true; end;
      end;
    end;
  end;
  for i: in_flight_t do
    if !isundefined(frames[i].slot) then
      if frames[i].slot = s & frames[i].generation = g then return true; end;
    end;
  end;
  if previous_busy then
    if previous_slot = s & previous_generation = g then return true; end;
  end;
  return false;
end;

function bursts_naming(s: slot_t): queue_count_t;
var n: queue_count_t;
begin
  n := 0;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].slot = s then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Manager operations, each one atomic

function release_segment(s: slot_t; g: generation_t): status_t;
begin
  if (table[s].state = READY | table[s].state = LEASED) & table[s].generation = g then
    if table[s].bursts > 0 then return IN_USE; end;
    table[s].state := FREE;
    table[s].old_owner := false;
    undefine content[s];
    return OK;
  end;
  return STALE;
end;

procedure release_previous();
begin
  if previous_busy then
    if table[previous_slot].state = LEASED & table[previous_slot].generation = previous_generation then
      if table[previous_slot].bursts > 0 then
        table[previous_slot].free_after_burst := true;
      else
        table[previous_slot].state := FREE;
        table[previous_slot].old_owner := false;
        undefine content[previous_slot];
      end;
    end;
  end;
end;

function read_segment(s: slot_t; g: generation_t; first: frame_t; last: frame_t; old: boolean): status_t;
begin
  if !((table[s].state = READY | table[s].state = LEASED) & table[s].generation = g) then
    return STALE;
  end;
  if queue_count = QUEUE_DEPTH then return BUSY; end;
  if table[s].state = READY then
    if leased_count() = LEASES then
      assert exists t: slot_t do table[t].state = LEASED & table[t].old_owner end
        "lease table full while the host holds no more than its allowance";
      return NO_LEASE;
    end;
    table[s].state := LEASED;
    table[s].old_owner := old;
  else
    table[s].old_owner := table[s].old_owner & old;
  end;
  table[s].bursts := table[s].bursts + 1;
  queue[queue_count].slot := s;
  queue[queue_count].generation := g;
  queue[queue_count].next := first;
  queue[queue_count].last := last;
  queue_count := queue_count + 1;
  if NAIVE_RELEASE then
    previous_busy := true;
    previous_slot := s;
    previous_generation := g;
  end;
  return OK;
end;

procedure host_send(command: command_t);
begin
  assert command_count < HOST_WINDOW "command queue overflow";
  commands[command_count] := command;
  command_count := command_count + 1;
  host_outstanding := host_outstanding + 1;
end;

procedure pop_command();
begin
  for i := 0 to HOST_WINDOW-1 do
    if i + 1 < command_count then
      commands[i] := commands[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

procedure pop_burst();
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure forget(s: slot_t);
begin
  host[s].state := H_NONE;
  undefine host[s].generation;
  undefine host[s].got;
  undefine host[s].expired;
end;

procedure host_receives(reply: reply_t);
var s: slot_t;
begin
  s := reply.slot;

  if reply.old then
    -- a previous host instance sent it, nobody waits
  elsif reply.discard then
    host_outstanding := host_outstanding - 1;
  else
    host_outstanding := host_outstanding - 1;

    switch reply.opcode
    case READ:
      if reply.release then
        if host[reply.release_slot].state != H_RELEASING then
          error "release reply not expected";
        end;
        switch reply.release_status
        case OK:
          forget(reply.release_slot);
        case IN_USE:
          host[reply.release_slot].state := H_HELD;
        case STALE:
          assert host[reply.release_slot].expired "held segment refused on release";
          forget(reply.release_slot);
        else
          error "release status not expected";
        end;
      end;

      if reply.rerequest then
        if host_holds(s) then
        if host[s].generation = reply.generation then
          if reply.status = STALE then
            assert host[s].expired "held segment refused on a re-request";
            if host[s].state = H_HELD then forget(s); end;
          end;
        end;
        end;
      else
        if host[s].state != H_REQUESTED then error "read reply not expected"; end;
        if host[s].generation != reply.generation then error "read reply not expected"; end;
        switch reply.status
        case OK:
          host[s].state := H_HELD;
        case STALE:
          forget(s);
        case BUSY, NO_LEASE:
          host[s].state := H_LISTED;
          undefine host[s].got;
          undefine host[s].expired;
        else
          error "read status not expected";
        end;
      end;

    case RELEASE:
      if host[s].state = H_RELEASING then
      if host[s].generation = reply.generation then
        switch reply.status
        case OK:
          forget(s);
        case IN_USE:
          host[s].state := H_HELD;
        case STALE:
          assert host[s].expired "held segment refused on release";
          forget(s);
        else
          error "release status not expected";
        end;
      end;
      end;

    else
      error "unknown reply";
    end;
  end;
end;

procedure host_takes_frame(frame: frame_message_t);
begin
  if frame.data != frame.generation then
    error "frame carries data of another generation";
  end;
  if host_holds(frame.slot) then
    if host[frame.slot].generation = frame.generation then
      host[frame.slot].got[frame.frame] := true;
    end;
  end;
end;

-- Start

ruleset mode: boolean do
startstate "power-up"
begin
  for s: slot_t do
    table[s].state := FREE;
    table[s].generation := 0;
    table[s].bursts := 0;
    table[s].free_after_burst := false;
    table[s].old_owner := false;
    undefine content[s];
    host[s].state := H_NONE;
    undefine host[s].generation;
    undefine host[s].got;
    undefine host[s].expired;
  end;
  overwrite := mode;
  drain_busy := false;
  undefine drain_slot;
  previous_busy := false;
  undefine previous_slot;
  undefine previous_generation;
  undefine queue;
  queue_count := 0;
  undefine commands;
  command_count := 0;
  undefine frames;
  host_outstanding := 0;
end;
end;

-- Drain

ruleset s: slot_t do
rule "drain takes a free slot"
  !drain_busy & table[s].state = FREE
  & !name_in_use(s, (table[s].generation + 1) % GENERATIONS)
==>
begin
  table[s].generation := (table[s].generation + 1) % GENERATIONS;
  table[s].state := WRITTEN;
  content[s] := GENERATIONS;
  drain_busy := true;
  drain_slot := s;
end;

-- Any ready slot may be taken, which covers the oldest-first choice of the RTL
rule "drain overwrites a ready slot"
  !drain_busy & overwrite
  & !exists t: slot_t do table[t].state = FREE end
  & (table[s].state = READY | (OVERWRITE_LEASED & table[s].state = LEASED))
  & !name_in_use(s, (table[s].generation + 1) % GENERATIONS)
==>
begin
  table[s].generation := (table[s].generation + 1) % GENERATIONS;
  table[s].state := WRITTEN;
  table[s].bursts := 0;
  table[s].old_owner := false;
  content[s] := GENERATIONS;
  drain_busy := true;
  drain_slot := s;
end;
end;

rule "drain completes"
  drain_busy
==>
begin
  if table[drain_slot].state != WRITTEN then
    error "drain completes into a slot it does not own";
  end;
  table[drain_slot].state := READY;
  content[drain_slot] := table[drain_slot].generation;
  drain_busy := false;
  undefine drain_slot;
end;

-- Lease timeout, allowed whenever no burst names the slot

ruleset s: slot_t do
rule "lease times out"
  table[s].state = LEASED & table[s].bursts = 0
==>
begin
  table[s].state := READY;
  table[s].old_owner := false;
  table[s].free_after_burst := false;
  if host_holds(s) then
    if host[s].generation = table[s].generation then host[s].expired := true; end;
  end;
end;
end;

-- Command execution

rule "manager executes a command"
  command_count > 0
==>
var command: command_t;
    reply: reply_t;
begin
  command := commands[0];
  pop_command();
  undefine reply;
  reply.opcode := command.opcode;
  reply.slot := command.slot;
  reply.old := command.old;
  reply.discard := command.discard;

  switch command.opcode
  case READ:
    reply.generation := command.generation;
    reply.rerequest := command.rerequest;
    reply.release := command.release;
    if command.release then
      reply.release_slot := command.release_slot;
      reply.release_status := release_segment(command.release_slot, command.release_generation);
    end;
    if command.release_previous then
      release_previous();
    end;
    reply.status := read_segment(command.slot, command.generation, command.first, command.last, command.old);

  case RELEASE:
    reply.generation := command.generation;
    reply.status := release_segment(command.slot, command.generation);

  else
    error "unknown command";
  end;

  host_receives(reply);
end;

-- A command of a previous host instance is refused when its session is stale
rule "manager refuses an old command"
  command_count > 0 & commands[0].old
==>
begin
  pop_command();
end;

-- Readout engine

rule "readout sends a frame"
  queue_count > 0 & !frames_full()
==>
var placed: boolean;
    s: slot_t;
begin
  s := queue[0].slot;
  if table[s].state != LEASED | table[s].generation != queue[0].generation then
    error "burst reads a slot that its lease does not protect";
  end;
  placed := false;
  for i: in_flight_t do
    if !placed & isundefined(frames[i].slot) then
      frames[i].slot := s;
      frames[i].generation := queue[0].generation;
      frames[i].frame := queue[0].next;
      frames[i].data := content[s];
      placed := true;
    end;
  end;
  if queue[0].next = queue[0].last then
    table[s].bursts := table[s].bursts - 1;
    if table[s].bursts = 0 & table[s].free_after_burst then
      table[s].state := FREE;
      table[s].free_after_burst := false;
      undefine content[s];
    end;
    pop_burst();
  else
    queue[0].next := queue[0].next + 1;
  end;
end;

-- Network, frames only (commands and replies are retried by the command layer)

ruleset i: in_flight_t do
rule "frame lost"
  !isundefined(frames[i].slot)
==>
begin
  undefine frames[i];
end;

rule "host receives a frame"
  !isundefined(frames[i].slot)
==>
begin
  host_takes_frame(frames[i]);
  undefine frames[i];
end;

-- The frame stays in flight, so the host sees it again later
rule "host receives a duplicate frame"
  !isundefined(frames[i].slot)
==>
begin
  host_takes_frame(frames[i]);
end;
end;

-- Host pipeline

ruleset s: slot_t do
-- A list reply is taken at once. The name can still go stale while the host keeps it.
rule "host lists a slot"
  host[s].state = H_NONE & (table[s].state = READY | table[s].state = LEASED)
==>
begin
  host[s].state := H_LISTED;
  host[s].generation := table[s].generation;
end;

rule "host drops a listed name"
  host[s].state = H_LISTED
==>
begin
  forget(s);
end;

rule "host releases a segment"
  can_send()
  & (host[s].state = H_LISTED | (host[s].state = H_HELD & complete(s)))
==>
var command: command_t;
begin
  undefine command;
  command.opcode := RELEASE;
  command.slot := s;
  command.generation := host[s].generation;
  command.discard := host[s].state = H_LISTED;
  command.old := false;
  host_send(command);
  if host[s].state = H_LISTED then
    forget(s);
  else
    host[s].state := H_RELEASING;
  end;
end;

rule "host reads a segment"
  host[s].state = H_LISTED & can_send()
  & (held_count() < HOST_HELD | (NAIVE_RELEASE & held_count() = HOST_HELD))
==>
var command: command_t;
begin
  undefine command;
  command.opcode := READ;
  command.discard := false;
  command.slot := s;
  command.generation := host[s].generation;
  command.first := 0;
  command.last := FRAMES-1;
  command.rerequest := false;
  command.release := false;
  command.old := false;
  command.release_previous := NAIVE_RELEASE & held_count() > 0;
  host_send(command);
  host[s].state := H_REQUESTED;
  for f: frame_t do host[s].got[f] := false; end;
  host[s].expired := false;
end;

ruleset f: frame_t do
rule "host asks again for a frame"
  host[s].state = H_HELD & !host[s].got[f] & can_send()
==>
var command: command_t;
begin
  undefine command;
  command.opcode := READ;
  command.discard := false;
  command.slot := s;
  command.generation := host[s].generation;
  command.first := f;
  command.last := f;
  command.rerequest := true;
  command.release := false;
  command.release_previous := false;
  command.old := false;
  host_send(command);
end;
end;

-- The fixed rule: the released segment is one that the host holds complete
ruleset r: slot_t do
rule "host reads a segment and releases a complete one"
  !NAIVE_RELEASE
  & host[s].state = H_LISTED & can_send()
  & held_count() <= HOST_HELD
  & host[r].state = H_HELD & complete(r)
==>
var command: command_t;
begin
  undefine command;
  command.opcode := READ;
  command.discard := false;
  command.slot := s;
  command.generation := host[s].generation;
  command.first := 0;
  command.last := FRAMES-1;
  command.rerequest := false;
  command.release := true;
  command.release_slot := r;
  command.release_generation := host[r].generation;
  command.release_previous := false;
  command.old := false;
  host_send(command);
  host[s].state := H_REQUESTED;
  for f: frame_t do host[s].got[f] := false; end;
  host[s].expired := false;
  host[r].state := H_RELEASING;
end;
end;
end;

-- Host replies

-- Host restart: everything the host knew is gone, its leases run to timeout

rule "host restarts"
  true
==>
begin
  for s: slot_t do
    forget(s);
    if table[s].state = LEASED then table[s].old_owner := true; end;
  end;
  for i := 0 to HOST_WINDOW-1 do
    if i < command_count then commands[i].old := true; end;
  end;
  host_outstanding := 0;
end;

-- Ownership

invariant "one owner per slot"
  forall s: slot_t do
    (table[s].state = WRITTEN) = (drain_busy & drain_slot = s)
  end;

invariant "queued bursts hold a lease"
  forall i: queue_index_t do
    i < queue_count ->
      (table[queue[i].slot].state = LEASED & table[queue[i].slot].generation = queue[i].generation)
  end;

invariant "burst count matches the queue"
  forall s: slot_t do
    table[s].bursts = bursts_naming(s)
  end;

invariant "leases within the table"
  leased_count() <= LEASES;

invariant "frames in flight carry their own generation"
  forall i: in_flight_t do
    !isundefined(frames[i].slot) -> frames[i].data = frames[i].generation
  end;

-- Progress

liveness "acquisition can continue" drain_busy;

liveness "host can finish its reads"
  forall s: slot_t do !host_holds(s) end & host_outstanding = 0;

-- Reachability of the interesting collisions

cover "ready slot overwritten" drain_busy & exists s: slot_t do host[s].state = H_LISTED & host[s].generation != table[s].generation end;
cover "lease expired under the host" exists s: slot_t do host_holds(s) & host[s].expired end;
cover "re-request while the burst is queued" exists s: slot_t do host[s].state = H_HELD & table[s].bursts > 0 end;
cover "lease table full" leased_count() = LEASES;
cover "queue full" queue_count = QUEUE_DEPTH;
