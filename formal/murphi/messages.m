-- Slow-control message protocol

const
  HOST_COUNT: 2;
  ENTRY_COUNT: 1;
  DATAGRAM_COUNT: 2;
  HOST_RETRIES: 1;
  WINDOW: 1;
  SLOT_COUNT: 1;
  UDP_CAPACITY: 2;
  QUEUE_DEPTH: 1;
  LINK_CAPACITY: 2;
  LINK_RETRIES: 1;
  LINK_SEQ_COUNT: 2;
  ENGINE_RESETS: 1;
  FRONT_END_RESETS: 0;
  CLOCK_STOPS: 1;

  -- replies may arrive after the link timer (held behind records), while a
  -- request never waits in the link block past it; a reply that the sender
  -- does not expect is then counted and dropped
  LATE_REPLIES: false;

  -- requests go to front-end link 0 or to a register in another clock domain
  TARGET: 0;
  TARGET_LINK: 0;
  TARGET_DOMAIN: 1;

  -- planted faults, selected by FAULT
  FAULT: 0;
  FAULT_LRU_EVICTION: 1;
  FAULT_NAIVE_MATCH: 2;
  FAULT_NO_DEDUP: 3;
  FAULT_NO_RESYNC: 4;
  FAULT_EARLY_TIMEOUT: 5;
  FAULT_NO_QUARANTINE: 6;
  FAULT_NO_DRAIN: 7;
  FAULT_SYNC_NOT_RESET: 8;
  FAULT_PORT_KEEPS_REQUEST: 9;
  FAULT_NO_RESET_WAIT: 10;
  FAULT_SYNC_SHARES_SEQ: 11;

type
  HostId: 1..HOST_COUNT;
  SeqNum: 1..DATAGRAM_COUNT;
  SeqOrNone: 0..DATAGRAM_COUNT;
  EntryId: scalarset(ENTRY_COUNT);
  SlotId: 0..SLOT_COUNT-1;
  LinkSeq: 0..LINK_SEQ_COUNT-1;
  Copies: 0..UDP_CAPACITY;
  Value: 0..HOST_COUNT;
  Status: enum { ST_OK, ST_QUEUE_FULL, ST_TIMEOUT, ST_RESET, ST_UNAVAILABLE };
  HostState: enum { H_UNSENT, H_WAITING, H_DONE };

  Reply: record
    status: Status;
    data: Value;
  end;

  Slot: record
    used: boolean;
    seq: SeqNum;
    busy: boolean;
    reply: Reply;
  end;

  Entry: record
    valid: boolean;
    host: HostId;
    newest: SeqNum;
    slot: array [SlotId] of Slot;
  end;

  QueueItem: record
    host: HostId;
    seq: SeqNum;
  end;

  LinkKind: enum { M_REQ, M_SYNC, M_RSP, M_SYNC_ACK, M_NOSYNC };

  -- host and datagram_seq name the datagram a request or reply belongs to (checking only)
  LinkMsg: record
    kind: LinkKind;
    seq: LinkSeq;
    host: HostId;
    datagram_seq: SeqNum;
    data: Value;
  end;

  Fifo: record
    count: 0..LINK_CAPACITY;
    msg: array [0..LINK_CAPACITY-1] of LinkMsg;
  end;

  LinkState: enum { L_DRAIN, L_SYNCING, L_IDLE, L_WAIT };
  BusState: enum { B_IDLE, B_WAIT, B_RETURN, B_RESET_WAIT };

var
  -- UDP network, as copy counts so that reordering is free
  request_copies: array [HostId] of array [SeqNum] of Copies;
  answer_copies: array [HostId] of array [SeqNum] of Copies;
  answer: array [HostId] of array [SeqNum] of Reply;

  -- hosts
  host_state: array [HostId] of array [SeqNum] of HostState;
  host_tries: array [HostId] of array [SeqNum] of 0..HOST_RETRIES;

  -- card
  cache: array [EntryId] of Entry;
  quarantine: boolean;
  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of QueueItem;
  link_state: LinkState;
  link_seq: LinkSeq;
  link_tries: 0..LINK_RETRIES;
  engine_resets: 0..ENGINE_RESETS;

  -- link
  to_front_end: Fifo;
  to_card: Fifo;

  -- front-end
  front_end_synced: boolean;
  front_end_last_valid: boolean;
  front_end_last: LinkSeq;
  front_end_kept: LinkMsg;
  front_end_register: Value;
  front_end_resets: 0..FRONT_END_RESETS;

  -- register bus into the other clock domain (four-phase handshake)
  bus_state: BusState;
  bus_host: HostId;
  bus_seq: SeqNum;
  bus_data: Value;
  bus_request: boolean;
  bus_ack_seen: boolean;
  domain_running: boolean;
  domain_reset: boolean;
  domain_request: boolean;
  domain_ack: boolean;
  domain_register: Value;
  clock_stops: 0..CLOCK_STOPS;

  -- checking state
  executions: array [HostId] of array [SeqNum] of 0..2;
  result: array [HostId] of array [SeqNum] of Value;
  closed: array [HostId] of array [SeqNum] of boolean;
  accepted: array [HostId] of array [SeqNum] of boolean;
  last_executed: array [HostId] of SeqOrNone;
  before_reset: array [HostId] of array [SeqNum] of boolean;

-- odd datagrams write the host's own value, even ones read it back
function IsWrite(s: SeqNum): boolean;
begin
  return s % 2 = 1;
end;

function InFlight(): 0..2 * HOST_COUNT * DATAGRAM_COUNT * UDP_CAPACITY;
var total: 0..2 * HOST_COUNT * DATAGRAM_COUNT * UDP_CAPACITY;
begin
  total := 0;
  for h: HostId do
    for s: SeqNum do
      total := total + request_copies[h][s] + answer_copies[h][s];
    end;
  end;
  return total;
end;

function Waiting(h: HostId): 0..DATAGRAM_COUNT;
var n: 0..DATAGRAM_COUNT;
begin
  n := 0;
  for s: SeqNum do
    if host_state[h][s] = H_WAITING then n := n + 1; endif;
  end;
  return n;
end;

function NextUnsent(h: HostId): SeqOrNone;
begin
  for s: SeqNum do
    if host_state[h][s] = H_UNSENT then return s; endif;
  end;
  return 0;
end;

procedure Push(var f: Fifo; m: LinkMsg);
begin
  -- a full channel loses the message
  if f.count < LINK_CAPACITY then
    f.msg[f.count] := m;
    f.count := f.count + 1;
  endif;
end;

procedure Drop(var f: Fifo; i: 0..LINK_CAPACITY-1);
begin
  for j: 0..LINK_CAPACITY-1 do
    if j >= i & j + 1 < f.count then
      f.msg[j] := f.msg[j + 1];
    endif;
  end;
  f.count := f.count - 1;
  undefine f.msg[f.count];
end;

-- A host treats a retry status exactly as a lost reply (it repeats the same
-- datagram within its own retry budget), so the status itself is not carried.
procedure SendRetry(h: HostId; s: SeqNum);
begin
end;

procedure SendAnswer(h: HostId; s: SeqNum; r: Reply);
begin
  if answer_copies[h][s] > 0 then
    assert answer[h][s] = r "one datagram answered two ways";
  endif;
  if InFlight() < UDP_CAPACITY then
    answer_copies[h][s] := answer_copies[h][s] + 1;
    answer[h][s] := r;
  endif;
end;

procedure LinkRequest(h: HostId; s: SeqNum);
var m: LinkMsg;
begin
  undefine m;
  m.kind := M_REQ;
  m.seq := link_seq;
  m.host := h;
  m.datagram_seq := s;
  Push(to_front_end, m);
end;

procedure LinkSync();
var m: LinkMsg;
begin
  undefine m;
  m.kind := M_SYNC;
  m.seq := link_seq;
  Push(to_front_end, m);
end;

procedure Dequeue();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- close a datagram with its final status and send the reply
procedure Complete(h: HostId; s: SeqNum; st: Status; data: Value);
var found: boolean; r: Reply;
begin
  found := false;
  for e: EntryId do
    if cache[e].valid & cache[e].host = h then
      for i: SlotId do
        if cache[e].slot[i].used & cache[e].slot[i].seq = s & cache[e].slot[i].busy then
          found := true;
          undefine r;
          r.status := st;
          if st = ST_OK then r.data := data; endif;
          cache[e].slot[i].reply := r;
          cache[e].slot[i].busy := false;
        endif;
      end;
    endif;
  end;
  assert found "completion without an owning cache entry";

  if st = ST_QUEUE_FULL | st = ST_UNAVAILABLE then
    assert executions[h][s] = 0 "not-executed status for an executed request";
  endif;
  closed[h][s] := true;
  SendAnswer(h, s, r);
end;

procedure Accept(e: EntryId; i: SlotId; h: HostId; s: SeqNum);
begin
  assert !accepted[h][s] "datagram accepted twice";
  accepted[h][s] := true;
  cache[e].newest := s;
  undefine cache[e].slot[i];
  cache[e].slot[i].used := true;
  cache[e].slot[i].seq := s;
  cache[e].slot[i].busy := true;
  if queue_count = QUEUE_DEPTH then
    Complete(h, s, ST_QUEUE_FULL, 0);
  else
    queue[queue_count].host := h;
    queue[queue_count].seq := s;
    queue_count := queue_count + 1;
  endif;
end;

procedure Allocate(e: EntryId; h: HostId; s: SeqNum);
begin
  undefine cache[e];
  cache[e].valid := true;
  cache[e].host := h;
  for i: SlotId do cache[e].slot[i].used := false; end;
  Accept(e, 0, h, s);
end;

-- reply cache decision for one request datagram
procedure CardReceive(h: HostId; s: SeqNum);
var found: boolean; entry: EntryId; hit: boolean; hit_slot: SlotId;
    victim_found: boolean; victim: SlotId; busy: boolean;
    free: boolean; free_entry: EntryId;
begin
  if quarantine then
    SendRetry(h, s);
    return;
  endif;

  found := false;
  for e: EntryId do
    if cache[e].valid & cache[e].host = h then found := true; entry := e; endif;
  end;

  if found then
    -- repeat of a cached datagram
    hit := false;
    for i: SlotId do
      if cache[entry].slot[i].used & cache[entry].slot[i].seq = s then hit := true; hit_slot := i; endif;
    end;
    if hit then
      if !cache[entry].slot[hit_slot].busy then
        SendAnswer(h, s, cache[entry].slot[hit_slot].reply);
      endif;
      return;
    endif;

    if s < cache[entry].newest & FAULT != FAULT_NAIVE_MATCH then
      assert !(accepted[h][s] & host_state[h][s] = H_WAITING) "executed datagram no longer answerable";
      return;
    endif;

    -- new datagram takes a free slot, else an idle one
    victim_found := false;
    busy := false;
    for i: SlotId do
      if cache[entry].slot[i].used & cache[entry].slot[i].busy then busy := true; endif;
      if !victim_found & !cache[entry].slot[i].used then victim_found := true; victim := i; endif;
    end;
    for i: SlotId do
      if !victim_found & !cache[entry].slot[i].busy then victim_found := true; victim := i; endif;
    end;
    if WINDOW = 1 & busy then victim_found := false; endif;
    if victim_found then
      Accept(entry, victim, h, s);
    else
      SendRetry(h, s);
    endif;
    return;
  endif;

  -- new endpoint
  free := false;
  for e: EntryId do
    if !free & !cache[e].valid then free := true; free_entry := e; endif;
  end;
  if !free & FAULT = FAULT_LRU_EVICTION then
    for e: EntryId do
      busy := false;
      for i: SlotId do
        if cache[e].slot[i].used & cache[e].slot[i].busy then busy := true; endif;
      end;
      if !free & !busy then free := true; free_entry := e; endif;
    end;
  endif;
  if free then
    Allocate(free_entry, h, s);
  else
    SendRetry(h, s);
  endif;
end;

procedure Execute(h: HostId; s: SeqNum; var register: Value; var data: Value);
begin
  assert !closed[h][s] "request executed after its final status";
  assert executions[h][s] = 0 "request executed twice";
  assert last_executed[h] < s "requests executed out of order";
  executions[h][s] := executions[h][s] + 1;
  last_executed[h] := s;
  if IsWrite(s) then register := h; endif;
  result[h][s] := register;
  data := register;
end;

function Quiet(): boolean;
begin
  return to_front_end.count = 0 & to_card.count = 0;
end;

startstate
begin
  undefine answer;
  undefine host_tries;
  undefine cache;
  undefine queue;
  undefine to_front_end;
  undefine to_card;
  undefine front_end_kept;
  undefine front_end_last;
  undefine result;
  for h: HostId do
    for s: SeqNum do
      request_copies[h][s] := 0;
      answer_copies[h][s] := 0;
      host_state[h][s] := H_UNSENT;
      executions[h][s] := 0;
      closed[h][s] := false;
      accepted[h][s] := false;
      before_reset[h][s] := false;
    end;
    last_executed[h] := 0;
  end;
  for e: EntryId do cache[e].valid := false; end;
  quarantine := false;
  queue_count := 0;
  link_state := L_DRAIN;
  link_seq := 0;
  link_tries := 0;
  engine_resets := 0;
  to_front_end.count := 0;
  to_card.count := 0;
  front_end_synced := false;
  front_end_last_valid := false;
  front_end_register := 0;
  front_end_resets := 0;
  bus_state := B_IDLE;
  undefine bus_host;
  undefine bus_seq;
  undefine bus_data;
  bus_request := false;
  bus_ack_seen := false;
  domain_running := true;
  domain_reset := false;
  domain_request := false;
  domain_ack := false;
  domain_register := 0;
  clock_stops := 0;
end;

-- hosts
ruleset h: HostId do
  rule "host sends"
    NextUnsent(h) != 0 & Waiting(h) < WINDOW & InFlight() < UDP_CAPACITY
  ==>
  var s: SeqNum;
  begin
    s := NextUnsent(h);
    host_state[h][s] := H_WAITING;
    host_tries[h][s] := 0;
    request_copies[h][s] := request_copies[h][s] + 1;
  end;

  ruleset s: SeqNum do
    rule "host repeats"
      host_state[h][s] = H_WAITING & host_tries[h][s] < HOST_RETRIES & InFlight() < UDP_CAPACITY
    ==>
    begin
      host_tries[h][s] := host_tries[h][s] + 1;
      request_copies[h][s] := request_copies[h][s] + 1;
    end;

    rule "host gives up"
      host_state[h][s] = H_WAITING & host_tries[h][s] = HOST_RETRIES
    ==>
    begin
      host_state[h][s] := H_DONE;
      undefine host_tries[h][s];
    end;

    rule "host takes reply"
      answer_copies[h][s] > 0
    ==>
    begin
      if host_state[h][s] = H_WAITING then
        switch answer[h][s].status
        case ST_OK:
          assert executions[h][s] = 1 "OK reply for a request not executed exactly once";
          assert answer[h][s].data = result[h][s] "reply data differs from the execution";
        case ST_QUEUE_FULL, ST_UNAVAILABLE:
          assert executions[h][s] = 0 "not-executed reply for an executed request";
        else
        endswitch;
        host_state[h][s] := H_DONE;
        undefine host_tries[h][s];
      endif;
      answer_copies[h][s] := answer_copies[h][s] - 1;
      if answer_copies[h][s] = 0 then undefine answer[h][s]; endif;
    end;

    -- network
    rule "card takes request"
      request_copies[h][s] > 0
    ==>
    begin
      request_copies[h][s] := request_copies[h][s] - 1;
      CardReceive(h, s);
    end;

    rule "network duplicates request"
      request_copies[h][s] > 0 & InFlight() < UDP_CAPACITY
    ==>
    begin
      request_copies[h][s] := request_copies[h][s] + 1;
    end;

    rule "network loses request"
      request_copies[h][s] > 0
    ==>
    begin
      request_copies[h][s] := request_copies[h][s] - 1;
    end;

    rule "network duplicates reply"
      answer_copies[h][s] > 0 & InFlight() < UDP_CAPACITY
    ==>
    begin
      answer_copies[h][s] := answer_copies[h][s] + 1;
    end;

    rule "network loses reply"
      answer_copies[h][s] > 0
    ==>
    begin
      answer_copies[h][s] := answer_copies[h][s] - 1;
      if answer_copies[h][s] = 0 then undefine answer[h][s]; endif;
    end;
  end;
end;

-- card
-- An entry may lapse only once its repeat lifetime has run out, which the
-- lifetime rule guarantees after the host has stopped repeating and every copy
-- of its datagrams has left the network.
ruleset e: EntryId do
  rule "cache entry lapses"
    cache[e].valid
    & forall i: SlotId do !(cache[e].slot[i].used & cache[e].slot[i].busy) end
    & forall s: SeqNum do
        s > cache[e].newest
        | (request_copies[cache[e].host][s] = 0 & host_state[cache[e].host][s] != H_WAITING)
      end
  ==>
  begin
    undefine cache[e];
    cache[e].valid := false;
  end;
end;

rule "quarantine ends"
  quarantine
  & forall h: HostId do forall s: SeqNum do
      !before_reset[h][s] | (request_copies[h][s] = 0 & host_state[h][s] != H_WAITING)
    end end
==>
begin
  quarantine := false;
end;

rule "engine reset"
  engine_resets < ENGINE_RESETS
==>
begin
  engine_resets := engine_resets + 1;
  undefine cache;
  for e: EntryId do cache[e].valid := false; end;
  undefine queue;
  queue_count := 0;
  link_state := L_DRAIN;
  link_seq := 0;
  link_tries := 0;
  quarantine := FAULT != FAULT_NO_QUARANTINE;
  bus_state := B_IDLE;
  bus_request := false;
  bus_ack_seen := false;
  undefine bus_host;
  undefine bus_seq;
  undefine bus_data;
  -- the engine reset also clears the far side of the register bus
  if FAULT != FAULT_PORT_KEEPS_REQUEST then
    domain_request := false;
    domain_ack := false;
  endif;
  for h: HostId do
    for s: SeqNum do
      before_reset[h][s] := host_state[h][s] != H_UNSENT;
    end;
  end;
end;

rule "link drained"
  TARGET = TARGET_LINK & link_state = L_DRAIN & (Quiet() | FAULT = FAULT_NO_DRAIN)
==>
begin
  link_state := L_SYNCING;
  link_tries := 0;
  LinkSync();
end;

rule "link sends request"
  TARGET = TARGET_LINK & link_state = L_IDLE & queue_count > 0
==>
begin
  link_state := L_WAIT;
  link_tries := 0;
  LinkRequest(queue[0].host, queue[0].seq);
end;

-- The link timer is longer than the worst link round trip, so it can only
-- run out once nothing is left in flight. The link block takes a message only
-- when it can send it, so with late replies the requests are still gone.
rule "link timer"
  (link_state = L_WAIT | link_state = L_SYNCING)
  & (Quiet() | (LATE_REPLIES & to_front_end.count = 0) | FAULT = FAULT_EARLY_TIMEOUT)
==>
begin
  if link_state = L_WAIT then
    if link_tries < LINK_RETRIES then
      link_tries := link_tries + 1;
      LinkRequest(queue[0].host, queue[0].seq);
    else
      Complete(queue[0].host, queue[0].seq, ST_TIMEOUT, 0);
      Dequeue();
      link_seq := (link_seq + 1) % LINK_SEQ_COUNT;
      link_tries := 0;
      if FAULT = FAULT_NO_RESYNC then
        link_state := L_IDLE;
      else
        link_state := L_SYNCING;
        LinkSync();
      endif;
    endif;
  else
    if queue_count > 0 then
      Complete(queue[0].host, queue[0].seq, ST_UNAVAILABLE, 0);
      Dequeue();
    endif;
    LinkSync();
  endif;
end;

-- With late replies the sender tells replies apart only by their sequence
-- number and status, as the card does: a SYNC reply is an OK reply.
rule "card takes link message"
  to_card.count > 0
==>
var m: LinkMsg;
begin
  m := to_card.msg[0];
  Drop(to_card, 0);
  switch link_state
  case L_DRAIN:
  case L_IDLE:
    if !LATE_REPLIES then error "link message while idle"; endif;
  case L_SYNCING:
    if m.kind != M_NOSYNC & m.seq = link_seq then
      assert LATE_REPLIES | m.kind = M_SYNC_ACK "link message other than SYNC_ACK while synchronizing";
      link_state := L_IDLE;
      link_tries := 0;
      if FAULT != FAULT_SYNC_SHARES_SEQ then
        link_seq := (link_seq + 1) % LINK_SEQ_COUNT;
      endif;
    else
      assert LATE_REPLIES "link message other than SYNC_ACK while synchronizing";
    endif;
  case L_WAIT:
    if m.seq != link_seq then
      assert LATE_REPLIES "unexpected link message while waiting";
    else
      assert m.kind != M_SYNC_ACK "SYNC reply completes a request";
      assert m.host = queue[0].host & m.datagram_seq = queue[0].seq "link reply belongs to another request";
      if m.kind = M_RSP then
        Complete(queue[0].host, queue[0].seq, ST_OK, m.data);
        Dequeue();
        link_seq := (link_seq + 1) % LINK_SEQ_COUNT;
        link_tries := 0;
        link_state := L_IDLE;
      else
        Complete(queue[0].host, queue[0].seq, ST_RESET, 0);
        Dequeue();
        link_seq := (link_seq + 1) % LINK_SEQ_COUNT;
        link_tries := 0;
        link_state := L_SYNCING;
        LinkSync();
      endif;
    endif;
  endswitch;
end;

-- link channel
ruleset i: 0..LINK_CAPACITY-1 do
  rule "link loses request message"
    i < to_front_end.count
  ==>
  begin
    Drop(to_front_end, i);
  end;

  rule "link loses reply message"
    i < to_card.count
  ==>
  begin
    Drop(to_card, i);
  end;
end;

-- front-end
rule "front-end takes link message"
  to_front_end.count > 0
==>
var m: LinkMsg; r: LinkMsg;
begin
  m := to_front_end.msg[0];
  Drop(to_front_end, 0);
  undefine r;
  if m.kind = M_SYNC then
    front_end_synced := true;
    front_end_last_valid := false;
    undefine front_end_last;
    undefine front_end_kept;
    r.kind := M_SYNC_ACK;
    r.seq := m.seq;
    Push(to_card, r);
  else
    assert m.kind = M_REQ "front-end got a message it cannot take";
    if !front_end_synced then
      r.kind := M_NOSYNC;
      r.seq := m.seq;
      r.host := m.host;
      r.datagram_seq := m.datagram_seq;
      Push(to_card, r);
    elsif front_end_last_valid & front_end_last = m.seq & FAULT != FAULT_NO_DEDUP then
      Push(to_card, front_end_kept);
    else
      Execute(m.host, m.datagram_seq, front_end_register, m.data);
      m.kind := M_RSP;
      front_end_last_valid := true;
      front_end_last := m.seq;
      front_end_kept := m;
      Push(to_card, m);
    endif;
  endif;
end;

rule "front-end reset"
  TARGET = TARGET_LINK & front_end_resets < FRONT_END_RESETS
==>
begin
  front_end_resets := front_end_resets + 1;
  front_end_synced := false;
  front_end_last_valid := false;
  undefine front_end_last;
  undefine front_end_kept;
  front_end_register := 0;
  undefine to_front_end;
  to_front_end.count := 0;
end;

-- register bus
rule "bus starts access"
  TARGET = TARGET_DOMAIN & bus_state = B_IDLE & !bus_ack_seen & queue_count > 0
==>
begin
  bus_host := queue[0].host;
  bus_seq := queue[0].seq;
  undefine bus_data;
  bus_request := true;
  bus_state := B_WAIT;
end;

rule "bus sees acknowledge change"
  TARGET = TARGET_DOMAIN & bus_ack_seen != domain_ack
==>
begin
  bus_ack_seen := domain_ack;
end;

rule "bus completes access"
  bus_state = B_WAIT & bus_ack_seen
==>
begin
  assert executions[bus_host][bus_seq] = 1 "bus completed an access the domain did not execute";
  Complete(bus_host, bus_seq, ST_OK, bus_data);
  Dequeue();
  bus_request := false;
  bus_state := B_RETURN;
end;

rule "bus returns to idle"
  bus_state = B_RETURN & !bus_ack_seen
==>
begin
  bus_state := B_IDLE;
end;

rule "domain sees request change"
  domain_running & !domain_reset & domain_request != bus_request
==>
begin
  domain_request := bus_request;
end;

rule "domain executes"
  domain_running & !domain_reset & domain_request & !domain_ack
==>
begin
  assert bus_state = B_WAIT & !isundefined(bus_seq) "domain executes an access the bus is not waiting for";
  Execute(bus_host, bus_seq, domain_register, bus_data);
  domain_ack := true;
end;

rule "domain drops acknowledge"
  domain_running & !domain_reset & !domain_request & domain_ack
==>
begin
  domain_ack := false;
end;

rule "domain clock stops"
  TARGET = TARGET_DOMAIN & domain_running & clock_stops < CLOCK_STOPS
==>
begin
  domain_running := false;
  clock_stops := clock_stops + 1;
end;

-- The sequencer holds a domain whose clock is lost in reset, which clears
-- its side of the register bus.
rule "clock loss detected"
  !domain_running & !domain_reset
==>
begin
  domain_reset := true;
  if FAULT != FAULT_SYNC_NOT_RESET then domain_request := false; endif;
  domain_ack := false;
end;

-- The bus timer is longer than any access to a running domain, so it can
-- only run out while the domain is stopped or in reset.
rule "bus times out"
  bus_state = B_WAIT & (!domain_running | domain_reset)
==>
begin
  Complete(bus_host, bus_seq, ST_TIMEOUT, 0);
  Dequeue();
  bus_request := false;
  if FAULT = FAULT_NO_RESET_WAIT then
    bus_state := B_RETURN;
  else
    bus_state := B_RESET_WAIT;
  endif;
end;

-- A stopped domain may still hold the acknowledge of the access that timed
-- out, so the bus waits until the domain's reset has cleared it.
rule "bus sees domain reset"
  bus_state = B_RESET_WAIT & domain_reset & !bus_ack_seen
==>
begin
  bus_state := B_IDLE;
end;

rule "domain clock returns"
  !domain_running & domain_reset
==>
begin
  domain_running := true;
end;

-- The release waits for many frequency-check windows, far longer than the
-- bus timer, so by then no access is pending and the bus has seen the reset.
rule "domain reset released"
  domain_running & domain_reset & bus_state != B_WAIT & bus_state != B_RESET_WAIT
==>
begin
  domain_reset := false;
end;

rule "finished"
  InFlight() = 0 & Quiet()
  & forall h: HostId do forall s: SeqNum do host_state[h][s] = H_DONE end end
==>
begin
end;

-- properties
invariant "one cache entry per endpoint"
  forall e1: EntryId do forall e2: EntryId do
    e1 = e2 | !cache[e1].valid | !cache[e2].valid | cache[e1].host != cache[e2].host
  end end;

invariant "every queued request has its busy cache slot"
  forall q: 0..QUEUE_DEPTH-1 do
    q >= queue_count
    | exists e: EntryId do
        cache[e].valid & cache[e].host = queue[q].host
        & exists i: SlotId do
            cache[e].slot[i].used & cache[e].slot[i].busy & cache[e].slot[i].seq = queue[q].seq
          end
      end
  end;

invariant "every busy cache slot is queued"
  forall e: EntryId do forall i: SlotId do
    !cache[e].valid | !cache[e].slot[i].used | !cache[e].slot[i].busy
    | exists q: 0..QUEUE_DEPTH-1 do
        q < queue_count & queue[q].host = cache[e].host & queue[q].seq = cache[e].slot[i].seq
      end
  end end;

invariant "link waits only for a queued request"
  link_state != L_WAIT | queue_count > 0;

liveness "every exchange can finish with the card idle"
  forall h: HostId do forall s: SeqNum do host_state[h][s] = H_DONE end end
  & queue_count = 0 & !quarantine
  & (TARGET = TARGET_LINK -> link_state = L_IDLE)
  & (TARGET = TARGET_DOMAIN -> bus_state = B_IDLE & !domain_reset);
