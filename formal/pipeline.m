-- Host port request pipeline, one clock, with its tables

const
  -- protocol sizes
  SEQ_MOD : 16;
  SEQ_HALF : 8;
  FIRST_LAST : 14;

  -- host
  REQUESTS : 3;
  IN_FLIGHT : 2;

  -- host port
  ACCESSES : 2;
  RX_BUFFERS : 2;
  REPLY_BUFFERS : 2;
  CHECK_WAITS_FOR_EXECUTE : true;
  WORKING_BUFFER_STALL : true;

  -- network
  SLOTS : 3;
  LOSSES : 1;
  DUPLICATES : 1;

type
  Seq : 0..SEQ_MOD-1;
  RequestId : 0..REQUESTS-1;
  Entry : 0..ACCESSES-1;
  Slot : scalarset(SLOTS);
  Lane : 0..IN_FLIGHT-1;
  RxIndex : 0..RX_BUFFERS-1;
  Buffer : 0..REPLY_BUFFERS-1;

  Kind : enum { REQUEST, REPLY };
  Status : enum { DONE, STALE, GAP };
  Progress : enum { PENDING, SENT, FINISHED };
  RxState : enum { NEW, ACCEPTED, EXECUTING };

  -- a datagram, whose reply fields stay undefined in a request
  Message : record
    kind : Kind;
    seq : Seq;
    id : RequestId;
    status : Status;
    last : Seq;
    entries : array [Entry] of RequestId;
  end;

  Received : record
    seq : Seq;
    id : RequestId;
    state : RxState;
  end;

  -- a reply from a buffer, or a refusal built from the check stage
  Job : record
    from_buffer : boolean;
    buffer : Buffer;
    seq : Seq;
    id : RequestId;
    status : Status;
    last : Seq;
  end;

var
  network : array [Slot] of Message;
  losses : 0..LOSSES;
  duplicates : 0..DUPLICATES;

  -- host
  progress : array [RequestId] of Progress;
  issued : 0..REQUESTS;

  -- receive buffers, oldest first
  rx : array [RxIndex] of Received;

  -- execute stage
  exec_busy : boolean;
  exec_seq : Seq;
  exec_id : RequestId;
  exec_entry : 0..ACCESSES;

  -- tables
  last : Seq;
  stored : Buffer;
  reply : array [Buffer] of array [Entry] of RequestId;

  -- transmit stage
  tx_busy : boolean;
  tx_job : Job;
  tx_entry : 0..ACCESSES;
  tx_message : Message;
  pending : Job;

  -- ghost records
  executions : array [RequestId] of 0..2;
  executed : array [RequestId] of boolean;
  last_executed : RequestId;

function seq_distance(a : Seq; b : Seq) : Seq;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function seq_of(id : RequestId) : Seq;
begin
  return (FIRST_LAST + 1 + id) % SEQ_MOD;
end;

-- network

function free_slots() : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for s : Slot do
    if isundefined(network[s].kind) then count := count + 1; end;
  end;
  return count;
end;

procedure send(m : Message);
var placed : boolean;
begin
  -- a full network drops the datagram, which is one more way to lose it
  placed := false;
  for s : Slot do
    if !placed & isundefined(network[s].kind) then
      network[s] := m;
      placed := true;
    end;
  end;
end;

function in_network(id : RequestId) : boolean;
begin
  return exists s : Slot do
    !isundefined(network[s].kind) & network[s].id = id end;
end;

-- host port stages

function working() : Buffer;
begin
  if REPLY_BUFFERS = 1 then return stored; end;
  return (stored + 1) % REPLY_BUFFERS;
end;

function buffer_in_use(b : Buffer) : boolean;
begin
  return (tx_busy & tx_job.from_buffer & tx_job.buffer = b)
    | (!isundefined(pending.from_buffer) & pending.from_buffer
       & pending.buffer = b);
end;

function rx_count() : 0..RX_BUFFERS;
var count : 0..RX_BUFFERS;
begin
  count := 0;
  for i : RxIndex do
    if !isundefined(rx[i].seq) then count := count + 1; end;
  end;
  return count;
end;

procedure rx_pop(i : RxIndex);
begin
  for j : RxIndex do
    if j >= i & j < RX_BUFFERS - 1 then rx[j] := rx[j + 1]; end;
  end;
  undefine rx[RX_BUFFERS - 1];
end;

procedure transmit_stage(step : boolean);
begin
  if tx_busy & step then
    if tx_job.from_buffer & tx_entry < ACCESSES then
      tx_message.entries[tx_entry] := reply[tx_job.buffer][tx_entry];
      tx_entry := tx_entry + 1;
    else
      send(tx_message);
      tx_busy := false;
      undefine tx_job;
      undefine tx_message;
      undefine tx_entry;
    end;
  end;

  if !tx_busy & !isundefined(pending.from_buffer) then
    tx_busy := true;
    tx_job := pending;
    tx_entry := 0;
    undefine tx_message;
    tx_message.kind := REPLY;
    tx_message.seq := pending.seq;
    tx_message.id := pending.id;
    tx_message.status := pending.status;
    tx_message.last := pending.last;
    undefine pending;
  end;
end;

function oldest(state : RxState) : 0..RX_BUFFERS;
var found : 0..RX_BUFFERS;
begin
  found := RX_BUFFERS;
  for j : RxIndex do
    if found = RX_BUFFERS & !isundefined(rx[j].seq) then
      if rx[j].state = state then found := j; end;
    end;
  end;
  return found;
end;

procedure execute_stage(ack : boolean);
var i : 0..RX_BUFFERS;
begin
  if exec_busy & exec_entry < ACCESSES & ack then
    if exec_entry = 0 then
      executions[exec_id] := executions[exec_id] + 1;
      assert executions[exec_id] <= 1 "request executed twice";
      if isundefined(last_executed) then
        assert exec_id = 0 "execution order differs from issue order";
      else
        assert exec_id = last_executed + 1 "execution order differs from issue order";
      end;
      executed[exec_id] := true;
      last_executed := exec_id;
    end;
    reply[working()][exec_entry] := exec_id;
    exec_entry := exec_entry + 1;

  elsif exec_busy & exec_entry = ACCESSES & isundefined(pending.from_buffer) then
    -- commit makes the reply the stored one and queues it for transmit
    last := exec_seq;
    stored := working();
    pending.from_buffer := true;
    pending.buffer := stored;
    pending.seq := exec_seq;
    pending.id := exec_id;
    pending.status := DONE;
    pending.last := exec_seq;
    rx_pop(oldest(EXECUTING));
    exec_busy := false;
    undefine exec_seq;
    undefine exec_id;
    undefine exec_entry;
  end;

  i := oldest(ACCEPTED);
  if !exec_busy & i != RX_BUFFERS
     & (!WORKING_BUFFER_STALL | !buffer_in_use(working())) then
    exec_busy := true;
    exec_seq := rx[i].seq;
    exec_id := rx[i].id;
    exec_entry := 0;
    rx[i].state := EXECUTING;
  end;
end;

procedure check_stage();
var i : 0..RX_BUFFERS; distance : Seq;
begin
  i := oldest(NEW);
  if i != RX_BUFFERS
     & (!CHECK_WAITS_FOR_EXECUTE | !exec_busy & oldest(ACCEPTED) = RX_BUFFERS) then
    distance := seq_distance(rx[i].seq, last);
    if distance = 1 then
      rx[i].state := ACCEPTED;
    elsif isundefined(pending.from_buffer) then
      pending.seq := rx[i].seq;
      pending.id := rx[i].id;
      pending.last := last;
      if distance = 0 then
        pending.from_buffer := true;
        pending.buffer := stored;
        pending.status := DONE;
      else
        pending.from_buffer := false;
        undefine pending.buffer;
        if distance < SEQ_HALF then
          pending.status := GAP;
        else
          pending.status := STALE;
        end;
      end;
      rx_pop(i);
    end;
  end;
end;

procedure clock(ack : boolean; step : boolean);
begin
  transmit_stage(step);
  execute_stage(ack);
  check_stage();
end;

-- host

function lane_count() : 0..REQUESTS;
var count : 0..REQUESTS;
begin
  count := 0;
  for r : RequestId do
    if progress[r] = SENT then count := count + 1; end;
  end;
  return count;
end;

procedure request(id : RequestId);
var m : Message;
begin
  undefine m;
  m.kind := REQUEST;
  m.seq := seq_of(id);
  m.id := id;
  send(m);
end;

procedure receive_reply(m : Message);
begin
  -- copies are checked too, because a host with a longer window would take them
  if m.status = DONE then
    for e : Entry do
      assert m.entries[e] = m.id "reply entries belong to another request";
    end;
  end;

  if progress[m.id] != SENT then
    -- copy of an answer to a request already finished
    assert progress[m.id] = FINISHED "unexpected reply";
  elsif m.status = DONE then
    progress[m.id] := FINISHED;
  elsif m.status = STALE then
    -- every access succeeds in this model, so a stale answer means it ran
    assert executed[m.id] "refused as stale but never executed";
    progress[m.id] := FINISHED;
  end;
end;

startstate
begin
  for s : Slot do undefine network[s]; end;
  losses := LOSSES;
  duplicates := DUPLICATES;

  for r : RequestId do progress[r] := PENDING; end;
  issued := 0;

  for i : RxIndex do undefine rx[i]; end;
  exec_busy := false;
  undefine exec_seq;
  undefine exec_id;
  undefine exec_entry;

  last := FIRST_LAST;
  stored := 0;
  undefine reply;

  tx_busy := false;
  undefine tx_job;
  undefine tx_entry;
  undefine tx_message;
  undefine pending;

  for r : RequestId do
    executions[r] := 0;
    executed[r] := false;
  end;
  undefine last_executed;
end;

-- host rules

rule "host issues request"
  issued < REQUESTS & lane_count() < IN_FLIGHT & free_slots() > 0
==>
begin
  progress[issued] := SENT;
  request(issued);
  issued := issued + 1;
end;

-- A retry is sent once the request and its answer have left the network.
-- The request can still be inside the host port, so a retry can meet its
-- own original there.
ruleset r : RequestId do
  rule "host retries request"
    progress[r] = SENT & free_slots() > 0 & !in_network(r)
  ==>
  begin
    request(r);
  end;
end;

-- network rules

ruleset s : Slot do
  rule "network loses datagram"
    !isundefined(network[s].kind) & losses > 0
  ==>
  begin
    undefine network[s];
    losses := losses - 1;
  end;

  rule "network duplicates datagram"
    !isundefined(network[s].kind) & duplicates > 0 & free_slots() > 0
  ==>
  begin
    send(network[s]);
    duplicates := duplicates - 1;
  end;

  rule "host receives reply"
    !isundefined(network[s].kind) & network[s].kind = REPLY
  ==>
  var m : Message;
  begin
    m := network[s];
    undefine network[s];
    receive_reply(m);
  end;

  ruleset ack : boolean; step : boolean do
    rule "clock with a request arriving"
      !isundefined(network[s].kind) & network[s].kind = REQUEST
    ==>
    var m : Message; i : 0..RX_BUFFERS;
    begin
      m := network[s];
      undefine network[s];
      clock(ack, step);
      -- a request that finds both receive buffers full is dropped
      i := rx_count();
      if i < RX_BUFFERS then
        rx[i].seq := m.seq;
        rx[i].id := m.id;
        rx[i].state := NEW;
      end;
    end;
  end;
end;

-- ack is a bus acknowledge in this cycle, step moves transmit on one entry
ruleset ack : boolean; step : boolean do
  rule "clock"
    exec_busy | tx_busy | rx_count() > 0 | !isundefined(pending.from_buffer)
  ==>
  begin
    clock(ack, step);
  end;
end;

-- properties

invariant "every request executes at most once"
  forall r : RequestId do executions[r] <= 1 end;

invariant "a finished request has executed"
  forall r : RequestId do progress[r] = FINISHED -> executed[r] end;

liveness "the host finishes every request"
  forall r : RequestId do progress[r] = FINISHED end;
