-- Dispatch, partition and data array messages

const
  SECTORS : 2;
  TOP_SLOTS : 2;
  REQ_CREDITS : 2;
  RSP_CREDITS : 2;
  ENTRIES : 3;
  PENDING_SLOTS : 2;
  QUEUE_SLOTS : 2;
  DA_CREDITS : 1;
  DA_RSP_CREDITS : 1;
  TAGS : 2;
  STORES : 3;
  STORES_1 : 1;

  -- Broken variants, chosen by the build through VARIANT
  VARIANT : 0;
  NO_ANSWER_OP : 1;
  NO_CLOSE : 2;
  HELD_KEEPS_SLOT : 3;
  WB_ANY_ORDER : 4;
  NO_RESERVE : 5;
  EARLY_CREDIT : 6;
  FULL_MARKS_FILLED : 7;

type
  sector_t : 0..SECTORS-1;
  entry_t : 0..ENTRIES-1;
  tag_t : 0..TAGS-1;
  version_t : 0..STORES;

  request_t : record
    write : boolean;
    full : boolean;
    sector : sector_t;
    seq : version_t;
    tag : tag_t;
  end;

  tag_state_t : enum { FREE, ASKED, ANSWERED };

  tag_rec_t : record
    state : tag_state_t;
    sector : sector_t;
    expect : version_t;
  end;

  response_t : record
    tag : tag_t;
    ver : version_t;
  end;

  line_t : record
    valid : boolean;
    sector : sector_t;
    filled : boolean;
    whole : boolean;
    closed : boolean;
    waits : boolean;
    older : entry_t;
    held : boolean;
    base : version_t;
    last : version_t;
  end;

  pending_t : record
    valid : boolean;
    entry : entry_t;
    tag : tag_t;
  end;

  da_kind_t : enum { FILL_REQ, READ_REQ, WB_REQ };

  da_request_t : record
    kind : da_kind_t;
    sector : sector_t;
    entry : entry_t;
    tag : tag_t;
    ver : version_t;
  end;

var
  -- requester and top
  tags : array [tag_t] of tag_rec_t;
  stores : array [sector_t] of version_t;
  top_queue : array [0..TOP_SLOTS-1] of request_t;
  top_count : 0..TOP_SLOTS;
  req_credits : 0..REQ_CREDITS;
  top_rsp : array [0..RSP_CREDITS-1] of response_t;
  top_rsp_count : 0..RSP_CREDITS;

  -- partition
  fifo : array [0..REQ_CREDITS-1] of request_t;
  fifo_count : 0..REQ_CREDITS;
  rsp_credits : 0..RSP_CREDITS;
  lines : array [entry_t] of line_t;
  pending : array [0..PENDING_SLOTS-1] of pending_t;
  answer_entry : entry_t;
  answer_left : 0..PENDING_SLOTS;
  queue : array [0..QUEUE_SLOTS-1] of da_request_t;
  queue_count : 0..QUEUE_SLOTS;
  booked : 0..QUEUE_SLOTS;
  da_credits : 0..DA_CREDITS;
  reads_out : array [0..DA_CREDITS+DA_RSP_CREDITS-1] of da_request_t;
  reads_count : 0..DA_CREDITS+DA_RSP_CREDITS;

  -- data array
  array_list : array [0..DA_CREDITS-1] of da_request_t;
  array_count : 0..DA_CREDITS;
  array_rsp_credits : 0..DA_RSP_CREDITS;
  array_rsp : array [0..DA_RSP_CREDITS-1] of version_t;
  array_rsp_count : 0..DA_RSP_CREDITS;
  memory : array [sector_t] of version_t;

-- Common functions

function Budget(s : sector_t) : version_t;
begin
  return (s = 0 ? STORES : STORES_1);
end;

function Live(e : entry_t; s : sector_t) : boolean;
begin
  return lines[e].valid & lines[e].sector = s & !lines[e].closed;
end;

function Waiting(e : entry_t) : 0..PENDING_SLOTS;
var n : 0..PENDING_SLOTS;
begin
  n := 0;
  for i : 0..PENDING_SLOTS-1 do
    if pending[i].valid & pending[i].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function Free_entry() : boolean;
begin
  return exists e : entry_t do !lines[e].valid end;
end;

function Pending_free() : boolean;
begin
  return exists i : 0..PENDING_SLOTS-1 do !pending[i].valid end;
end;

function Successor(e : entry_t) : boolean;
begin
  return exists f : entry_t do
    lines[f].valid & lines[f].waits & lines[f].older = e & lines[f].held
  end;
end;

function Queue_room(n : 0..2) : boolean;
begin
  if VARIANT = NO_RESERVE then
    return true;
  end;
  return queue_count + booked + n <= QUEUE_SLOTS;
end;

function Wb_slots(e : entry_t) : 0..2;
begin
  if VARIANT != HELD_KEEPS_SLOT & Successor(e) then
    return 2;
  end;
  return 1;
end;

function Answer_forced() : boolean;
begin
  return answer_left > 0 & VARIANT != NO_ANSWER_OP;
end;

-- Queue a data-array request. Only the variant without reservation can find
-- the queue full, and it then loses the request.
procedure Queue_add(r : da_request_t);
begin
  if queue_count < QUEUE_SLOTS then
    queue[queue_count] := r;
    queue_count := queue_count + 1;
  else
    assert VARIANT = NO_RESERVE "message: request queue overflow";
  end;
end;

function Fill_request(e : entry_t) : da_request_t;
var r : da_request_t;
begin
  undefine r;
  r.kind := FILL_REQ;
  r.sector := lines[e].sector;
  r.entry := e;
  return r;
end;

-- Send a read's answer to the top on its reserved credit
procedure Respond(t : tag_t; v : version_t);
begin
  assert tags[t].state = ASKED "message: response for a tag that is not outstanding";
  assert top_rsp_count < RSP_CREDITS "message: response arrived at a full top buffer";
  top_rsp[top_rsp_count].tag := t;
  top_rsp[top_rsp_count].ver := v;
  top_rsp_count := top_rsp_count + 1;
  tags[t].state := ANSWERED;
end;

-- Answer one read waiting on an entry
procedure Answer_one(e : entry_t);
var done : boolean;
begin
  done := false;
  for i : 0..PENDING_SLOTS-1 do
    if !done & pending[i].valid & pending[i].entry = e then
      Respond(pending[i].tag, lines[e].last);
      undefine pending[i];
      pending[i].valid := false;
      done := true;
    end;
  end;
  assert done "message: answer with no waiting read";
end;

-- Count a credit pulse in the cycle it is sent. A pulse that would pass the
-- reset count is an unexpected message.
procedure Request_credit();
begin
  assert req_credits < REQ_CREDITS "message: request credit beyond the reset count";
  req_credits := req_credits + 1;
end;

procedure Free_line(e : entry_t);
begin
  undefine lines[e];
  lines[e].valid := false;
end;

function Quiet() : boolean;
begin
  return top_count = 0 & fifo_count = 0 & queue_count = 0 & array_count = 0
       & reads_count = 0 & top_rsp_count = 0
       & (forall t : tag_t do tags[t].state = FREE end)
       & (forall e : entry_t do !lines[e].valid end);
end;

startstate
begin
  for t : tag_t do
    undefine tags[t];
    tags[t].state := FREE;
  end;
  for s : sector_t do
    stores[s] := 0;
    memory[s] := 0;
  end;
  undefine top_queue;
  top_count := 0;
  req_credits := REQ_CREDITS;
  undefine top_rsp;
  top_rsp_count := 0;
  undefine fifo;
  fifo_count := 0;
  rsp_credits := RSP_CREDITS;
  for e : entry_t do
    Free_line(e);
  end;
  for i : 0..PENDING_SLOTS-1 do
    undefine pending[i];
    pending[i].valid := false;
  end;
  undefine answer_entry;
  answer_left := 0;
  undefine queue;
  queue_count := 0;
  booked := 0;
  da_credits := DA_CREDITS;
  undefine reads_out;
  reads_count := 0;
  undefine array_list;
  array_count := 0;
  array_rsp_credits := DA_RSP_CREDITS;
  undefine array_rsp;
  array_rsp_count := 0;
end;

-- NoC requester

ruleset s : sector_t do
ruleset full : boolean do
  rule "noc store"
    top_count < TOP_SLOTS & stores[s] < Budget(s) & (s = 0 | !full)
  ==>
  begin
    stores[s] := stores[s] + 1;
    undefine top_queue[top_count];
    top_queue[top_count].write := true;
    top_queue[top_count].full := full;
    top_queue[top_count].sector := s;
    top_queue[top_count].seq := stores[s];
    top_count := top_count + 1;
  end;
end;

ruleset t : tag_t do
  rule "noc read"
    top_count < TOP_SLOTS & tags[t].state = FREE
    & (t = 0 | tags[t - 1].state != FREE)
  ==>
  begin
    tags[t].state := ASKED;
    tags[t].sector := s;
    tags[t].expect := stores[s];
    undefine top_queue[top_count];
    top_queue[top_count].write := false;
    top_queue[top_count].sector := s;
    top_queue[top_count].tag := t;
    top_count := top_count + 1;
  end;
end;
end;

rule "noc takes response"
  top_rsp_count > 0
==>
begin
  alias r : top_rsp[0] do
    assert tags[r.tag].state = ANSWERED "message: response for a tag that was not answered";
    assert r.ver = tags[r.tag].expect "data: read answered with wrong stores";
    undefine tags[r.tag];
    tags[r.tag].state := FREE;
  end;
  for i : 0..RSP_CREDITS-1 do
    if i + 1 < top_rsp_count then
      top_rsp[i] := top_rsp[i + 1];
    end;
  end;
  undefine top_rsp[top_rsp_count - 1];
  top_rsp_count := top_rsp_count - 1;
  assert rsp_credits < RSP_CREDITS "message: response credit beyond the reset count";
  rsp_credits := rsp_credits + 1;
end;

-- Top dispatch, in order

rule "top dispatches"
  top_count > 0 & req_credits > 0
==>
begin
  req_credits := req_credits - 1;
  assert fifo_count < REQ_CREDITS "message: request arrived at a full FIFO";
  fifo[fifo_count] := top_queue[0];
  fifo_count := fifo_count + 1;
  if VARIANT = EARLY_CREDIT then
    Request_credit();
  end;
  for i : 0..TOP_SLOTS-1 do
    if i + 1 < top_count then
      top_queue[i] := top_queue[i + 1];
    end;
  end;
  undefine top_queue[top_count - 1];
  top_count := top_count - 1;
end;

-- Partition operations

rule "bank answers waiting read"
  answer_left > 0
==>
begin
  cover "waiting read answered by an answer operation" true;
  Answer_one(answer_entry);
  answer_left := answer_left - 1;
  if answer_left = 0 then
    undefine answer_entry;
  end;
end;

rule "bank takes request"
  !Answer_forced() & fifo_count > 0 & Queue_room(1)
  & (fifo[0].write -> Free_entry())
  & (!fifo[0].write -> (rsp_credits > 0 & Pending_free()))
==>
var
  q : request_t;
  hit : boolean;
  e : entry_t;
  n : entry_t;
  done : boolean;
  r : da_request_t;
begin
  q := fifo[0];
  for i : 0..REQ_CREDITS-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
  if VARIANT != EARLY_CREDIT then
    Request_credit();
  end;

  -- look the sector up
  hit := false;
  for f : entry_t do
    if Live(f, q.sector) then
      assert !hit "ownership: two live entries match one sector";
      hit := true;
      e := f;
    end;
  end;

  if q.write then
    if hit & !lines[e].filled & Waiting(e) > 0 & VARIANT != NO_CLOSE then
      -- close the entry, open another
      lines[e].closed := true;
      for f : entry_t do
        if !lines[f].valid then
          n := f;
        end;
      end;
      lines[n].valid := true;
      lines[n].sector := q.sector;
      lines[n].filled := q.full;
      lines[n].whole := q.full;
      lines[n].closed := false;
      lines[n].waits := true;
      lines[n].older := e;
      lines[n].held := !q.full;
      if !q.full then
        lines[n].base := q.seq - 1;
        if VARIANT = HELD_KEEPS_SLOT then
          booked := booked + 1;
        end;
      end;
      lines[n].last := q.seq;
    elsif hit then
      assert lines[e].last = q.seq - 1 "ownership: matched entry misses stores";
      lines[e].last := q.seq;
      lines[e].whole := lines[e].whole | q.full;
      if VARIANT = FULL_MARKS_FILLED & q.full then
        lines[e].filled := true;
      end;
    else
      for f : entry_t do
        if !lines[f].valid then
          n := f;
        end;
      end;
      lines[n].valid := true;
      lines[n].sector := q.sector;
      lines[n].filled := q.full;
      lines[n].whole := q.full;
      lines[n].closed := false;
      lines[n].waits := false;
      lines[n].held := false;
      if !q.full then
        lines[n].base := q.seq - 1;
        Queue_add(Fill_request(n));
      end;
      lines[n].last := q.seq;
    end;
  else
    rsp_credits := rsp_credits - 1;
    if hit & lines[e].filled then
      Respond(q.tag, lines[e].last);
    elsif hit then
      done := false;
      for i : 0..PENDING_SLOTS-1 do
        if !done & !pending[i].valid then
          pending[i].valid := true;
          pending[i].entry := e;
          pending[i].tag := q.tag;
          done := true;
        end;
      end;
    else
      undefine r;
      r.kind := READ_REQ;
      r.sector := q.sector;
      r.tag := q.tag;
      Queue_add(r);
    end;
  end;
end;

rule "bank takes array data"
  !Answer_forced() & array_rsp_count > 0
  & !(answer_left > 0 & reads_count > 0 & reads_out[0].kind = FILL_REQ)
==>
var
  e : entry_t;
  m : version_t;
begin
  assert reads_count > 0 "message: data-array response without a read";
  m := array_rsp[0];
  if reads_out[0].kind = FILL_REQ then
    -- merge the fill
    e := reads_out[0].entry;
    assert lines[e].valid & !lines[e].filled & lines[e].sector = reads_out[0].sector
      "message: unexpected fill data";
    assert lines[e].whole | m = lines[e].base "data: fill merged under wrong stores";
    lines[e].filled := true;
    lines[e].whole := true;
    if Waiting(e) > 1 then
      answer_entry := e;
      answer_left := Waiting(e) - 1;
    end;
    if Waiting(e) > 0 then
      Answer_one(e);
    end;
  else
    Respond(reads_out[0].tag, m);
  end;

  for i : 0..DA_CREDITS+DA_RSP_CREDITS-1 do
    if i + 1 < reads_count then
      reads_out[i] := reads_out[i + 1];
    end;
  end;
  undefine reads_out[reads_count - 1];
  reads_count := reads_count - 1;
  for i : 0..DA_RSP_CREDITS-1 do
    if i + 1 < array_rsp_count then
      array_rsp[i] := array_rsp[i + 1];
    end;
  end;
  undefine array_rsp[array_rsp_count - 1];
  array_rsp_count := array_rsp_count - 1;
  assert array_rsp_credits < DA_RSP_CREDITS "message: array response credit beyond the reset count";
  array_rsp_credits := array_rsp_credits + 1;
end;

ruleset e : entry_t do
  rule "bank writes back"
    !Answer_forced() & lines[e].valid & lines[e].filled
    & (!lines[e].waits | VARIANT = WB_ANY_ORDER)
    & Waiting(e) = 0 & Queue_room(Wb_slots(e))
  ==>
  var r : da_request_t;
  begin
    undefine r;
    r.kind := WB_REQ;
    r.sector := lines[e].sector;
    r.ver := lines[e].last;
    Queue_add(r);
    for f : entry_t do
      if lines[f].valid & lines[f].waits & lines[f].older = e then
        lines[f].waits := false;
        undefine lines[f].older;
        if lines[f].held then
          lines[f].held := false;
          if VARIANT = HELD_KEEPS_SLOT then
            booked := booked - 1;
          end;
          cover "write-back queues the held fill behind it" true;
          Queue_add(Fill_request(f));
        end;
      end;
    end;
    Free_line(e);
  end;
end;

rule "bank sends request"
  queue_count > 0 & da_credits > 0
==>
begin
  da_credits := da_credits - 1;
  if queue[0].kind != WB_REQ then
    reads_out[reads_count] := queue[0];
    reads_count := reads_count + 1;
  end;
  assert array_count < DA_CREDITS "message: request arrived at a full data array";
  array_list[array_count] := queue[0];
  array_count := array_count + 1;
  for i : 0..QUEUE_SLOTS-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- Data array, in order

rule "array takes request"
  array_count > 0 & (array_list[0].kind = WB_REQ | array_rsp_credits > 0)
==>
var s : sector_t;
begin
  alias r : array_list[0] do
    s := r.sector;
    switch r.kind
    case WB_REQ:
      assert r.ver > memory[s] "order: write-back older than the data array";
      memory[s] := r.ver;
    case READ_REQ:
      assert memory[s] = tags[r.tag].expect "order: read miss passed or was passed by a write-back";
    case FILL_REQ:
      if lines[r.entry].valid & lines[r.entry].sector = s & !lines[r.entry].whole then
        assert memory[s] = lines[r.entry].base "order: fill passed or was passed by a write-back";
      end;
    end;
    if r.kind != WB_REQ then
      array_rsp_credits := array_rsp_credits - 1;
      assert array_rsp_count < DA_RSP_CREDITS "message: array response beyond the bank's slots";
      array_rsp[array_rsp_count] := memory[s];
      array_rsp_count := array_rsp_count + 1;
    end;
  end;
  for i : 0..DA_CREDITS-1 do
    if i + 1 < array_count then
      array_list[i] := array_list[i + 1];
    end;
  end;
  undefine array_list[array_count - 1];
  array_count := array_count - 1;
  assert da_credits < DA_CREDITS "message: data-array credit beyond the reset count";
  da_credits := da_credits + 1;
end;

-- Checked properties

invariant "ownership: one live entry per sector"
  forall s : sector_t do
    forall e : entry_t do
      forall f : entry_t do
        (Live(e, s) & Live(f, s)) -> e = f
      end
    end
  end;

invariant "ownership: a waiting read holds a valid entry"
  forall i : 0..PENDING_SLOTS-1 do
    pending[i].valid -> lines[pending[i].entry].valid
  end;

invariant "data: the array holds every store once the bank is empty"
  Quiet() -> forall s : sector_t do memory[s] = stores[s] end;

-- Reach every limit
cover "top waits for a request credit" top_count = TOP_SLOTS & req_credits = 0;
cover "request FIFO full" fifo_count = REQ_CREDITS;
cover "all response credits in use" rsp_credits = 0 & top_rsp_count = RSP_CREDITS;
cover "request queue full" queue_count = QUEUE_SLOTS;
cover "pending-read table full" forall i : 0..PENDING_SLOTS-1 do pending[i].valid end;
cover "every entry in use" forall e : entry_t do lines[e].valid end;

liveness "deadlock: every request is answered or written back"
  Quiet();
