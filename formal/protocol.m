-- Register protocol over UDP with one host, the controller and a lossy network

const
  -- protocol sizes
  SEQ_MOD : 64;
  SEQ_HALF : 32;
  WINDOW : 1;
  FIRST_LAST : 62;

  -- host
  WRITES : 2;
  IN_FLIGHT : 2;
  ISSUES : 16;
  READ_BACK_RULE : true;

  -- network and faults
  SLOTS : 3;
  LOSSES : 1;
  DUPLICATES : 1;
  BUS_FAULTS : 1;
  RESETS : 1;

  -- checks
  ORDER_CHECK : true;

type
  Seq : 0..SEQ_MOD-1;
  Session : 0..2;
  WriteId : 0..WRITES-1;
  Issue : 0..ISSUES-1;
  Slot : scalarset(SLOTS);
  Lane : 0..IN_FLIGHT-1;

  Kind : enum { REQUEST, REPLY };
  Op : enum { HELLO, WRITE, READ_BACK };
  Status : enum { DONE, STALE, GAP };
  BusStatus : enum { OK, NOT_READY, UNKNOWN };
  Outcome : enum { BUS_OK, BUS_REFUSE, BUS_TIMEOUT };
  WriteState : enum { UNSENT, RETRY, SENT, CHECK, RECHECK, CHECKING, FINISHED };

  -- a datagram, whose reply fields stay undefined in a request
  Message : record
    kind : Kind;
    op : Op;
    session : Session;
    seq : Seq;
    id : WriteId;
    status : Status;
    current : Session;
    last : Seq;
    bus : BusStatus;
    data : boolean;
    issue : Issue;
  end;

  Request : record
    op : Op;
    id : WriteId;
    seq : Seq;
    issue : Issue;
  end;

var
  network : array [Slot] of Message;
  losses : 0..LOSSES;
  duplicates : 0..DUPLICATES;
  bus_faults : 0..BUS_FAULTS;
  resets : 0..RESETS;

  -- host
  host_session : Session;
  next_seq : Seq;
  issued : 0..ISSUES;
  outstanding : array [Lane] of Request;
  writes : array [WriteId] of WriteState;
  first_issue : array [Session] of 0..ISSUES;

  -- controller tables
  session : Session;
  last : Seq;
  stored : Message;

  -- bridge with a timed-out write
  bridge_busy : boolean;
  bridge_id : WriteId;

  -- ghost records
  executions : array [WriteId] of 0..2;
  processed : array [Issue] of boolean;
  last_issue : Issue;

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

-- controller

function seq_distance(a : Seq; b : Seq) : Seq;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

procedure refuse(m : Message; status : Status);
var r : Message;
begin
  r := m;
  r.kind := REPLY;
  r.status := status;
  r.current := session;
  r.last := last;
  undefine r.bus;
  undefine r.data;
  send(r);
end;

procedure bus_write(id : WriteId);
begin
  executions[id] := executions[id] + 1;
  assert executions[id] <= 1 "write executed twice";
end;

procedure execute(m : Message; outcome : Outcome);
var r : Message;
begin
  if ORDER_CHECK then
    if isundefined(last_issue) then
      assert m.issue = first_issue[session] "execution order differs from issue order";
    else
      assert m.issue = last_issue + 1 "execution order differs from issue order";
    end;
  end;
  processed[m.issue] := true;
  last_issue := m.issue;

  r := m;
  r.kind := REPLY;
  r.status := DONE;
  r.current := session;
  r.last := m.seq;
  undefine r.data;
  if bridge_busy then
    r.bus := NOT_READY;
  elsif m.op = WRITE then
    if outcome = BUS_OK then
      bus_write(m.id);
      r.bus := OK;
    elsif outcome = BUS_REFUSE then
      r.bus := NOT_READY;
    else
      bridge_busy := true;
      bridge_id := m.id;
      r.bus := UNKNOWN;
    end;
  else
    r.bus := OK;
    r.data := executions[m.id] > 0;
  end;

  last := m.seq;
  stored := r;
  send(r);
end;

procedure receive_request(m : Message; outcome : Outcome);
var distance : Seq;
begin
  if m.session != session then
    refuse(m, STALE);
  else
    distance := seq_distance(m.seq, last);
    if distance = 0 then
      send(stored);
    elsif distance <= WINDOW then
      execute(m, outcome);
    elsif distance < SEQ_HALF then
      refuse(m, GAP);
    else
      refuse(m, STALE);
    end;
  end;
end;

-- host

function lane_of(m : Message) : 0..IN_FLIGHT;
var found : 0..IN_FLIGHT;
begin
  found := IN_FLIGHT;
  for l : Lane do
    if !isundefined(outstanding[l].op) then
      if outstanding[l].seq = m.seq then found := l; end;
    end;
  end;
  return found;
end;

function is_outstanding(i : Issue) : boolean;
begin
  return exists l : Lane do
    !isundefined(outstanding[l].op) & outstanding[l].issue = i end;
end;

procedure abandon_all();
begin
  -- unanswered requests of a lost session have an unknown outcome
  for l : Lane do
    if !isundefined(outstanding[l].op) then
      writes[outstanding[l].id] := CHECK;
      undefine outstanding[l];
    end;
  end;
end;

procedure write_reply(w : WriteId; bus : BusStatus);
begin
  if bus = OK then
    writes[w] := FINISHED;
  elsif bus = NOT_READY then
    writes[w] := RETRY;
  elsif READ_BACK_RULE then
    writes[w] := CHECK;
  else
    writes[w] := UNSENT;
  end;
end;

procedure read_back_reply(w : WriteId; bus : BusStatus; data : boolean);
begin
  if bus = OK then
    if data then writes[w] := FINISHED; else writes[w] := UNSENT; end;
  else
    writes[w] := RECHECK;
  end;
end;

procedure receive_reply(m : Message);
var l : 0..IN_FLIGHT;
begin
  if m.session != host_session then
    -- reply to a request of an earlier session, or a hello already answered
    assert m.session = 0 | m.issue < issued "unexpected reply";

  elsif host_session = 0 then
    assert m.status = STALE "unexpected reply";
    host_session := m.current;
    next_seq := (m.last + 1) % SEQ_MOD;

  elsif m.status = STALE & m.current != host_session then
    host_session := m.current;
    next_seq := (m.last + 1) % SEQ_MOD;
    abandon_all();

  else
    l := lane_of(m);
    if l = IN_FLIGHT then
      -- copy of a reply to a request already answered
      assert m.issue < issued & !is_outstanding(m.issue) "unexpected reply";
    else
      assert m.issue = outstanding[l].issue & m.op = outstanding[l].op
        "accepted reply does not match its request";
      if m.status = DONE then
        if m.op = WRITE then
          write_reply(m.id, m.bus);
        else
          read_back_reply(m.id, m.bus, m.data);
        end;
        undefine outstanding[l];
      elsif m.status = STALE then
        -- behind the last executed number, so it ran but its reply is gone
        assert processed[m.issue] "refused as stale but never executed";
        writes[m.id] := CHECK;
        undefine outstanding[l];
      end;
    end;
  end;
end;

function waiting(w : WriteId) : boolean;
begin
  return writes[w] = UNSENT | writes[w] = RETRY | writes[w] = CHECK
    | writes[w] = RECHECK;
end;

function next_write() : 0..WRITES;
var found : 0..WRITES;
begin
  found := WRITES;
  for w : WriteId do
    if found = WRITES & waiting(w) then found := w; end;
  end;
  return found;
end;

-- An access refused not ready is repeated only once the bridge has cleared,
-- which stands for the host waiting longer than the bridge timeout.
function can_issue() : boolean;
var w : 0..WRITES;
begin
  w := next_write();
  if w = WRITES then return false; end;
  return !((writes[w] = RETRY | writes[w] = RECHECK) & bridge_busy);
end;

function free_lane() : 0..IN_FLIGHT;
var found : 0..IN_FLIGHT;
begin
  found := IN_FLIGHT;
  for l : Lane do
    if found = IN_FLIGHT & isundefined(outstanding[l].op) then found := l; end;
  end;
  return found;
end;

function request_message(q : Request) : Message;
var m : Message;
begin
  undefine m;
  m.kind := REQUEST;
  m.op := q.op;
  m.session := host_session;
  m.seq := q.seq;
  m.id := q.id;
  m.issue := q.issue;
  return m;
end;

startstate
begin
  for s : Slot do undefine network[s]; end;
  losses := LOSSES;
  duplicates := DUPLICATES;
  bus_faults := BUS_FAULTS;
  resets := RESETS;

  host_session := 0;
  undefine next_seq;
  issued := 0;
  for l : Lane do undefine outstanding[l]; end;
  for w : WriteId do writes[w] := UNSENT; end;
  for s : Session do undefine first_issue[s]; end;

  session := 1;
  last := FIRST_LAST;
  undefine stored;
  stored.kind := REPLY;
  stored.op := HELLO;
  stored.session := 1;
  stored.seq := FIRST_LAST;
  stored.status := DONE;
  stored.current := 1;
  stored.last := FIRST_LAST;

  bridge_busy := false;
  undefine bridge_id;
  for w : WriteId do executions[w] := 0; end;
  for i : Issue do processed[i] := false; end;
  undefine last_issue;
end;

-- host rules

-- The host repeats a datagram only once it or its answer has been lost,
-- which stands for a reply timeout longer than any network delay. Late
-- copies come from the duplication budget instead.
function in_network(session : Session; i : Issue) : boolean;
begin
  return exists s : Slot do
    !isundefined(network[s].kind) & network[s].session = session
    & network[s].issue = i end;
end;

rule "host sends hello"
  host_session = 0 & free_slots() > 0 & !in_network(0, 0)
==>
var m : Message;
begin
  undefine m;
  m.kind := REQUEST;
  m.op := HELLO;
  m.session := 0;
  m.seq := 0;
  m.id := 0;
  m.issue := 0;
  send(m);
end;

rule "host issues request"
  host_session != 0 & can_issue() & free_lane() != IN_FLIGHT
  & free_slots() > 0
==>
var w : WriteId; l : Lane; q : Request;
begin
  assert issued < ISSUES "issue budget too small";
  w := next_write();
  l := free_lane();
  q.seq := next_seq;
  q.id := w;
  q.issue := issued;
  if writes[w] = UNSENT | writes[w] = RETRY then
    q.op := WRITE;
    writes[w] := SENT;
  else
    q.op := READ_BACK;
    writes[w] := CHECKING;
  end;
  if isundefined(first_issue[host_session]) then
    first_issue[host_session] := issued;
  end;
  outstanding[l] := q;
  issued := issued + 1;
  next_seq := (next_seq + 1) % SEQ_MOD;
  send(request_message(q));
end;

ruleset l : Lane do
  rule "host retries request"
    !isundefined(outstanding[l].op) & free_slots() > 0
    & !in_network(host_session, outstanding[l].issue)
  ==>
  begin
    send(request_message(outstanding[l]));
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

  ruleset outcome : Outcome do
    rule "controller receives request"
      !isundefined(network[s].kind) & network[s].kind = REQUEST
      & (outcome = BUS_OK | bus_faults > 0)
    ==>
    var m : Message;
    begin
      m := network[s];
      undefine network[s];
      if outcome != BUS_OK & m.op = WRITE & !bridge_busy
         & m.session = session & seq_distance(m.seq, last) >= 1
         & seq_distance(m.seq, last) <= WINDOW then
        bus_faults := bus_faults - 1;
      end;
      receive_request(m, outcome);
    end;
  end;
end;

-- controller and bus rules

rule "controller restarts with a new session"
  resets > 0
==>
begin
  resets := resets - 1;
  session := 2;
  last := 0;
  undefine stored;
  stored.kind := REPLY;
  stored.op := HELLO;
  stored.session := 2;
  stored.seq := 0;
  stored.status := DONE;
  stored.current := 2;
  stored.last := 0;
  undefine last_issue;
end;

rule "bridge acknowledge arrives late"
  bridge_busy
==>
begin
  bus_write(bridge_id);
  bridge_busy := false;
  undefine bridge_id;
end;

rule "bridge target reset drops the write"
  bridge_busy
==>
begin
  bridge_busy := false;
  undefine bridge_id;
end;

-- properties

invariant "every write executes at most once"
  forall w : WriteId do executions[w] <= 1 end;

invariant "a finished write has executed"
  forall w : WriteId do writes[w] = FINISHED -> executions[w] = 1 end;

invariant "sequence numbers in flight stay within half the range"
  host_session = 0 | isundefined(next_seq) |
  forall s : Slot do
    isundefined(network[s].kind) | network[s].session != host_session
    | seq_distance(next_seq, network[s].seq) <= SEQ_HALF
  end;

liveness "the host finishes every write"
  forall w : WriteId do writes[w] = FINISHED end;
