-- Command sessions, sequence numbers and stored replies of the register bridge

const
  WINDOW: 2;            -- commands the host keeps unacknowledged
  STORED: 2;            -- replies the bridge keeps for replay
  LAST_SEQUENCE: 4;     -- commands per host session in the model
  EPOCHS: 3;            -- session count modulo this, aliasing excluded below
  NONCES: 3;
  IN_FLIGHT: 2;         -- datagrams in each direction

  -- Variant that must fail, selected by the bad-model check
  EPOCH_CHECK: true;

type
  sequence_t: 0..LAST_SEQUENCE;
  epoch_t: 0..EPOCHS-1;
  nonce_t: 0..NONCES-1;
  stored_index_t: 0..STORED-1;
  link_t: scalarset(IN_FLIGHT);

  datagram_kind_t: enum { OPEN, COMMAND };
  reply_kind_t: enum { OPENED, DONE, SEQ_GAP, SEQ_OLD, SESSION };
  host_state_t: enum { CLOSED, OPENING, READY };

  datagram_t: record
    kind: datagram_kind_t;
    epoch: epoch_t;
    nonce: nonce_t;
    sequence: sequence_t;
  end;

  reply_t: record
    kind: reply_kind_t;
    epoch: epoch_t;
    nonce: nonce_t;
    sequence: sequence_t;
  end;

var
  -- Bridge
  session_open: boolean;
  epoch: epoch_t;
  session_nonce: nonce_t;
  last: sequence_t;
  stored: array[stored_index_t] of sequence_t;   -- entry k answers sequence last - k

  -- Ghost state for the checks
  executed: array[sequence_t] of boolean;    -- in the open session
  replayed: boolean;

  -- Network
  to_bridge: array[link_t] of datagram_t;
  to_host: array[link_t] of reply_t;

  -- Host
  host_state: host_state_t;
  host_nonce: nonce_t;
  host_epoch: epoch_t;
  base: sequence_t;            -- oldest unacknowledged
  next: sequence_t;

function link_full(): boolean;
begin
  return forall i: link_t do !isundefined(to_bridge[i].kind) end;
end;

function reply_full(): boolean;
begin
  return forall i: link_t do !isundefined(to_host[i].kind) end;
end;

procedure send_datagram(datagram: datagram_t);
var placed: boolean;
begin
  placed := false;
  for i: link_t do
    if !placed & isundefined(to_bridge[i].kind) then
      to_bridge[i] := datagram;
      placed := true;
    end;
  end;
  assert placed "host link overflow";
end;

-- A full link drops the reply, as a full transmit buffer would
procedure answer(reply: reply_t);
var placed: boolean;
begin
  placed := false;
  for i: link_t do
    if !placed & isundefined(to_host[i].kind) then
      to_host[i] := reply;
      placed := true;
    end;
  end;
end;

-- Epochs and nonces are 32 and 64 bits wide in the RTL and small here. A value
-- is reused only when nothing in flight or in memory still carries it.

function epoch_in_use(e: epoch_t): boolean;
begin
  if host_state = READY & host_epoch = e then return true; end;
  for i: link_t do
    if !isundefined(to_bridge[i].kind) then
      if to_bridge[i].kind = COMMAND & to_bridge[i].epoch = e then return true; end;
    end;
    if !isundefined(to_host[i].kind) then
      if to_host[i].epoch = e then return true; end;
    end;
  end;
  return false;
end;

function nonce_in_use(n: nonce_t): boolean;
begin
  if session_open & session_nonce = n then return true; end;
  for i: link_t do
    if !isundefined(to_bridge[i].kind) then
      if to_bridge[i].kind = OPEN & to_bridge[i].nonce = n then return true; end;
    end;
    if !isundefined(to_host[i].kind) then
      if to_host[i].kind = OPENED & to_host[i].nonce = n then return true; end;
    end;
  end;
  return false;
end;

procedure host_closes();
begin
  host_state := CLOSED;
  undefine host_epoch;
  undefine base;
  undefine next;
end;

-- Bridge handling of one datagram

procedure bridge_opens(datagram: datagram_t);
var reply: reply_t;
begin
  undefine reply;
  reply.kind := OPENED;
  reply.nonce := datagram.nonce;
  if session_open & session_nonce = datagram.nonce then
    reply.epoch := epoch;
  else
    epoch := (epoch + 1) % EPOCHS;
    for s: sequence_t do executed[s] := false; end;
    session_open := true;
    session_nonce := datagram.nonce;
    last := 0;
    undefine stored;
    reply.epoch := epoch;
  end;
  answer(reply);
end;

procedure bridge_executes(datagram: datagram_t);
var reply: reply_t;
    found: boolean;
    previous: array[stored_index_t] of sequence_t;
begin
  undefine reply;
  reply.epoch := datagram.epoch;
  reply.sequence := datagram.sequence;

  if !session_open | (EPOCH_CHECK & datagram.epoch != epoch) then
    reply.kind := SESSION;

  elsif datagram.sequence = last + 1 then
    assert datagram.epoch = epoch "command of a closed session executed";
    assert !executed[datagram.sequence] "command executed twice";
    executed[datagram.sequence] := true;
    previous := stored;
    for k: stored_index_t do
      if k > 0 then
        if isundefined(previous[k - 1]) then
          undefine stored[k];
        else
          stored[k] := previous[k - 1];
        end;
      end;
    end;
    stored[0] := datagram.sequence;
    last := datagram.sequence;
    reply.kind := DONE;

  elsif datagram.sequence > last then
    reply.kind := SEQ_GAP;

  else
    found := false;
    for k: stored_index_t do
      if !isundefined(stored[k]) then
        if stored[k] = datagram.sequence then
          if k > 0 then replayed := true; end;
          found := true;
        end;
      end;
    end;
    reply.kind := found ? DONE : SEQ_OLD;
  end;

  answer(reply);
end;

-- Start

startstate "power-up"
begin
  session_open := false;
  epoch := 0;
  undefine session_nonce;
  last := 0;
  undefine stored;
  for s: sequence_t do executed[s] := false; end;
  replayed := false;
  undefine to_bridge;
  undefine to_host;
  host_state := CLOSED;
  host_nonce := 0;
  undefine host_epoch;
  undefine base;
  undefine next;
end;

-- Bridge

ruleset i: link_t do
rule "bridge receives a datagram"
  !isundefined(to_bridge[i].kind)
  & (to_bridge[i].kind = COMMAND
     | (session_open & session_nonce = to_bridge[i].nonce)
     | !epoch_in_use((epoch + 1) % EPOCHS))
==>
var datagram: datagram_t;
begin
  datagram := to_bridge[i];
  undefine to_bridge[i];
  switch datagram.kind
  case OPEN:
    bridge_opens(datagram);
  case COMMAND:
    bridge_executes(datagram);
  else
    error "unknown datagram";
  end;
end;
end;

-- Network

ruleset i: link_t do
rule "datagram lost"
  !isundefined(to_bridge[i].kind)
==>
begin
  undefine to_bridge[i];
end;

rule "datagram duplicated"
  !isundefined(to_bridge[i].kind) & !link_full()
==>
begin
  send_datagram(to_bridge[i]);
end;

rule "reply lost"
  !isundefined(to_host[i].kind)
==>
begin
  undefine to_host[i];
end;

rule "reply duplicated"
  !isundefined(to_host[i].kind) & !reply_full()
==>
begin
  answer(to_host[i]);
end;
end;

-- Host

rule "host opens a session"
  (host_state = CLOSED | host_state = OPENING) & !link_full()
==>
var datagram: datagram_t;
begin
  undefine datagram;
  datagram.kind := OPEN;
  datagram.nonce := host_nonce;
  send_datagram(datagram);
  host_state := OPENING;
end;

rule "host sends a command"
  host_state = READY & next - base < WINDOW & next < LAST_SEQUENCE & !link_full()
==>
var datagram: datagram_t;
begin
  undefine datagram;
  datagram.kind := COMMAND;
  datagram.epoch := host_epoch;
  datagram.sequence := next;
  send_datagram(datagram);
  next := next + 1;
end;

ruleset k: 0..WINDOW-1 do
rule "host repeats a command"
  host_state = READY & k < next - base & !link_full()
==>
var datagram: datagram_t;
begin
  undefine datagram;
  datagram.kind := COMMAND;
  datagram.epoch := host_epoch;
  datagram.sequence := base + k;
  send_datagram(datagram);
end;
end;

-- The host starts again after a crash, or when the model's sequence space is used up
ruleset n: nonce_t do
rule "host restarts"
  n != host_nonce & !nonce_in_use(n)
==>
begin
  host_closes();
  host_nonce := n;
end;
end;

ruleset i: link_t do
rule "host receives a reply"
  !isundefined(to_host[i].kind)
==>
var reply: reply_t;
begin
  reply := to_host[i];
  undefine to_host[i];

  switch reply.kind
  case OPENED:
    if host_state = OPENING & reply.nonce = host_nonce then
      host_state := READY;
      host_epoch := reply.epoch;
      base := 1;
      next := 1;
    end;

  case DONE:
    if host_state = READY & reply.epoch = host_epoch then
      if reply.sequence >= next then
        error "reply for a command not sent yet";
      end;
      if reply.sequence = base then
        base := base + 1;
      end;
    end;

  case SEQ_GAP:
    -- an earlier command was lost, the host repeats it

  case SEQ_OLD:
    if host_state = READY & reply.epoch = host_epoch then
      if reply.sequence >= base then
        error "reply lost for good for a command the host still waits on";
      end;
    end;

  case SESSION:
    if host_state = READY & reply.epoch = host_epoch then
      host_closes();
    end;

  else
    error "unknown reply";
  end;
end;
end;

-- Properties

invariant "bridge never runs ahead of the host"
  host_state = READY & session_open & epoch = host_epoch -> last < next;

invariant "stored replies follow the last command"
  forall k: stored_index_t do
    !isundefined(stored[k]) -> stored[k] = last - k
  end;

liveness "host gets every command answered"
  host_state = READY & base = next;

cover "older stored reply replayed" replayed;
cover "gap refused" exists i: link_t do
  !isundefined(to_host[i].kind) & to_host[i].kind = SEQ_GAP end;
cover "old sequence refused" exists i: link_t do
  !isundefined(to_host[i].kind) & to_host[i].kind = SEQ_OLD end;
cover "stale session refused" exists i: link_t do
  !isundefined(to_host[i].kind) & to_host[i].kind = SESSION end;
