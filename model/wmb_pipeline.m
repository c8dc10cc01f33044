-- Bank pipeline B1 to B4

const
  SECTORS : 2;
  ENTRIES : 3;
  PENDING_SLOTS : 2;
  RSP_CREDITS : 2;
  QUEUE_SLOTS : 2;
  DA_CREDITS : 1;
  DA_RSP_SLOTS : 2;
  STORES : 3;

  -- Broken variants, chosen by the build through VARIANT
  VARIANT : 0;
  NO_ANSWER_OP : 1;
  WB_NO_BYPASS : 2;
  SHORT_BYPASS : 3;
  NO_FLIGHT_COMPARE : 4;
  CLOSED_MATCH : 5;
  NO_CLOSE : 6;
  NO_RESERVE : 7;
  HELD_KEEPS_SLOT : 8;
  WB_ANY_ORDER : 9;
  QUEUE_AT_DECISION : 10;
  TABLE_AT_B2 : 11;

  -- Requests offered at the FIFO head
  ARRIVALS : 4;
  STORES_1 : 1;

  -- B1 choices
  PICK_NONE : 0;
  PICK_HEAD : 1;
  PICK_RESPONSE : 2;
  PICK_ANSWER : 3;
  PICK_WB : 4;

type
  sector_t : 0..SECTORS-1;
  entry_t : 0..ENTRIES-1;
  version_t : 0..STORES;

  -- Sector data is the version of the last store that it holds.
  data_t : record
    bad : boolean;
    whole : boolean;
    top : version_t;
  end;

  request_t : record
    valid : boolean;
    write : boolean;
    full : boolean;
    sector : sector_t;
  end;

  kind_t : enum {
    STORE_FOLD, STORE_NEW, READ_HIT, READ_WAIT, READ_MISS,
    FILL, ANSWER, MISS_ANSWER, WRITE_BACK
  };

  op_t : record
    valid : boolean;
    kind : kind_t;
    sector : sector_t;
    entry : entry_t;
    full : boolean;
    older_valid : boolean;
    older : entry_t;
    seq : version_t;
    fill : version_t;
    data : data_t;
    slots : 0..2;
  end;

  line_t : record
    valid : boolean;
    sector : sector_t;
    filled : boolean;
    closed : boolean;
    writing : boolean;
    waits : boolean;
    older : entry_t;
    held : boolean;
    base : version_t;
    last : version_t;
  end;

  pending_t : record
    valid : boolean;
    entry : entry_t;
    seq : version_t;
  end;

  request_kind_t : enum { SLOT, FILL_REQ, READ_REQ, WB_REQ };

  da_request_t : record
    kind : request_kind_t;
    sector : sector_t;
    entry : entry_t;
    ver : version_t;
  end;

  response_t : record
    fill : boolean;
    sector : sector_t;
    entry : entry_t;
    ver : version_t;
    seq : version_t;
  end;

  write_t : record
    valid : boolean;
    entry : entry_t;
    data : data_t;
  end;

var
  head : request_t;
  p2 : op_t;
  p3 : op_t;
  p4 : op_t;
  lines : array [entry_t] of line_t;
  sram : array [entry_t] of data_t;
  wreg : write_t;
  pending : array [0..PENDING_SLOTS-1] of pending_t;
  queue : array [0..QUEUE_SLOTS-1] of da_request_t;
  queue_count : 0..QUEUE_SLOTS;
  booked : 0..QUEUE_SLOTS;
  array_list : array [0..DA_CREDITS-1] of da_request_t;
  array_count : 0..DA_CREDITS;
  responses : array [0..DA_RSP_SLOTS-1] of response_t;
  response_count : 0..DA_RSP_SLOTS;
  rsp_free : 0..RSP_CREDITS;
  answer_entry : entry_t;
  answer_left : 0..PENDING_SLOTS;
  stores : array [sector_t] of version_t;
  memory : array [sector_t] of version_t;
  ready : array [0..PICK_WB+ENTRIES-1] of boolean;

-- Data functions

function Garbage() : data_t;
var d : data_t;
begin
  undefine d;
  d.bad := true;
  return d;
end;

function Fold(v : data_t; seq : version_t; full : boolean) : data_t;
var d : data_t;
begin
  undefine d;
  if v.bad then
    d.bad := true;
  elsif full then
    d.bad := false;
    d.whole := true;
    d.top := seq;
  elsif v.top != seq - 1 then
    d.bad := true;
  else
    d.bad := false;
    d.whole := v.whole;
    d.top := seq;
  end;
  return d;
end;

function Merge(v : data_t; m : version_t; base : version_t) : data_t;
var d : data_t;
begin
  undefine d;
  if v.bad then
    d.bad := true;
  elsif v.whole then
    d := v;
  elsif m = base then
    d.bad := false;
    d.whole := true;
    d.top := v.top;
  else
    d.bad := true;
  end;
  return d;
end;

function Correct(v : data_t; seq : version_t) : boolean;
begin
  return !v.bad & v.whole & v.top = seq;
end;

function Reads_entry(k : kind_t) : boolean;
begin
  return k = STORE_FOLD | k = READ_HIT | k = FILL | k = ANSWER | k = WRITE_BACK;
end;

-- Bypass to older reads
function Bypassed(o : op_t; behind : 1..3) : boolean;
begin
  if VARIANT = WB_NO_BYPASS & o.kind = WRITE_BACK then
    return false;
  end;
  if VARIANT = SHORT_BYPASS & o.kind = READ_HIT then
    return behind = 1;
  end;
  return true;
end;

-- Table and queue functions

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

procedure Add_waiting(e : entry_t; seq : version_t);
var done : boolean;
begin
  done := false;
  for i : 0..PENDING_SLOTS-1 do
    if !done & !pending[i].valid then
      pending[i].valid := true;
      pending[i].entry := e;
      pending[i].seq := seq;
      done := true;
    end;
  end;
  assert done "message: no free pending-read slot";
end;

function Pending_free() : boolean;
begin
  return exists i : 0..PENDING_SLOTS-1 do !pending[i].valid end;
end;

function Fill_in_flight(e : entry_t) : boolean;
begin
  return (p2.valid & p2.kind = FILL & p2.entry = e)
       | (p3.valid & p3.kind = FILL & p3.entry = e)
       | (p4.valid & p4.kind = FILL & p4.entry = e);
end;

function Allocating(e : entry_t) : boolean;
begin
  return p2.valid & p2.kind = STORE_NEW & p2.entry = e;
end;

function Free_entry() : boolean;
begin
  return exists e : entry_t do !lines[e].valid & !Allocating(e) end;
end;

function Successor(e : entry_t) : boolean;
begin
  return exists f : entry_t do
    lines[f].valid & lines[f].waits & lines[f].older = e & lines[f].held
  end;
end;

function Wb_slots(e : entry_t) : 0..2;
begin
  if VARIANT != HELD_KEEPS_SLOT & Successor(e) then
    return 2;
  end;
  return 1;
end;

function Queue_room(n : 0..2) : boolean;
begin
  if VARIANT = NO_RESERVE then
    return true;
  end;
  return queue_count + booked + n <= QUEUE_SLOTS;
end;

-- Slots take their place in the queue from B1
function Positional() : boolean;
begin
  return VARIANT != QUEUE_AT_DECISION;
end;

procedure Queue_remove(i : 0..QUEUE_SLOTS-1);
begin
  for j : 0..QUEUE_SLOTS-1 do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure Queue_add(r : da_request_t);
begin
  if queue_count < QUEUE_SLOTS then
    queue[queue_count] := r;
    queue_count := queue_count + 1;
  else
    assert VARIANT = NO_RESERVE "message: request queue overflow";
  end;
end;

function Slot_index(n : 1..QUEUE_SLOTS) : 0..QUEUE_SLOTS-1;
var seen : 0..QUEUE_SLOTS;
begin
  seen := 0;
  for i : 0..QUEUE_SLOTS-1 do
    if i < queue_count & queue[i].kind = SLOT then
      seen := seen + 1;
      if seen = n then
        return i;
      end;
    end;
  end;
  error "message: reserved slot missing";
  return 0;
end;

-- Fill a reserved slot
procedure Place(n : 1..QUEUE_SLOTS; r : da_request_t);
begin
  if Positional() then
    queue[Slot_index(n)] := r;
  else
    if VARIANT = QUEUE_AT_DECISION then
      booked := booked - 1;
    end;
    Queue_add(r);
  end;
end;

-- Drop a request that holds no slot. Only the variant without reservation
-- gets here.
procedure Resolve(n : 1..QUEUE_SLOTS; have : boolean; r : da_request_t);
begin
  if have then
    Place(n, r);
  else
    assert VARIANT = NO_RESERVE "message: request without a slot";
  end;
end;

procedure Unplace(n : 1..QUEUE_SLOTS);
begin
  if Positional() then
    Queue_remove(Slot_index(n));
  elsif VARIANT = QUEUE_AT_DECISION then
    booked := booked - 1;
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

-- Lookup in B1

function Live(e : entry_t; s : sector_t) : boolean;
begin
  return lines[e].valid & lines[e].sector = s & !lines[e].closed & !lines[e].writing;
end;

procedure Lookup(s : sector_t; var hit : boolean; var e : entry_t; var filled : boolean);
begin
  hit := false;

  -- compare against stores in flight
  if VARIANT = CLOSED_MATCH then
    if p4.valid & (p4.kind = STORE_FOLD | p4.kind = STORE_NEW) & p4.sector = s then
      hit := true;
      e := p4.entry;
    end;
    if p3.valid & (p3.kind = STORE_FOLD | p3.kind = STORE_NEW) & p3.sector = s then
      hit := true;
      e := p3.entry;
    end;
  end;
  if VARIANT != NO_FLIGHT_COMPARE & p2.valid & p2.sector = s
     & (p2.kind = STORE_NEW | (VARIANT = CLOSED_MATCH & p2.kind = STORE_FOLD)) then
    hit := true;
    e := p2.entry;
  end;

  -- compare against the CAM
  if !hit then
    for f : entry_t do
      if Live(f, s) then
        assert !hit "ownership: two live entries match one sector";
        hit := true;
        e := f;
      end;
    end;
  end;

  if hit then
    assert !lines[e].valid | (!lines[e].closed & !lines[e].writing)
      "ownership: a closed entry was matched";
    filled := (lines[e].valid & lines[e].filled)
            | (Allocating(e) & p2.full)
            | (VARIANT != NO_FLIGHT_COMPARE & Fill_in_flight(e));
  end;
end;

-- Guards of the B1 choices

function Head_ready() : boolean;
begin
  if !head.valid | !Queue_room(1) then
    return false;
  end;
  if head.write then
    return Free_entry();
  end;
  return rsp_free > 0 & Pending_free();
end;

function Wb_ready(e : entry_t) : boolean;
begin
  return lines[e].valid & lines[e].filled & !lines[e].writing
       & (!lines[e].waits | VARIANT = WB_ANY_ORDER)
       & Waiting(e) = 0 & Queue_room(Wb_slots(e));
end;

function Answer_forced() : boolean;
begin
  return answer_left > 0 & VARIANT != NO_ANSWER_OP;
end;

function Pick_ok(pick : PICK_NONE..PICK_WB; e : entry_t) : boolean;
begin
  if Answer_forced() then
    return pick = PICK_ANSWER;
  end;
  switch pick
  case PICK_NONE:
    return !Head_ready() & response_count = 0 & answer_left = 0;
  case PICK_HEAD:
    return Head_ready();
  case PICK_RESPONSE:
    return response_count > 0 & !(responses[0].fill & answer_left > 0);
  case PICK_ANSWER:
    return answer_left > 0;
  case PICK_WB:
    return Wb_ready(e);
  end;
  return false;
end;

function Choice_pick(c : 0..PICK_WB+ENTRIES-1) : PICK_NONE..PICK_WB;
begin
  return (c < PICK_WB ? c : PICK_WB);
end;

function Choice_entry(c : 0..PICK_WB+ENTRIES-1) : entry_t;
begin
  return (c < PICK_WB ? 0 : c - PICK_WB);
end;

-- Keep the B1 choices of the next cycle in the state, because computing
-- them in every rule guard is slow.
procedure Update_ready();
begin
  for c : 0..PICK_WB+ENTRIES-1 do
    ready[c] := Pick_ok(Choice_pick(c), Choice_entry(c));
  end;
end;

-- One clock cycle

-- Arrival codes 1 to 3 are a partial store, a full store and a read of
-- sector 0, and code 4 is a partial store of sector 1.
function Arrival_sector(a : 1..ARRIVALS) : sector_t;
begin
  return (a <= 3 ? 0 : 1);
end;

function Arrival_write(a : 1..ARRIVALS) : boolean;
begin
  return a = 1 | a = 2 | a = 4;
end;

function Budget(s : sector_t) : version_t;
begin
  return (s = 0 ? STORES : STORES_1);
end;

procedure Cycle(arrive : 0..ARRIVALS; pick : PICK_NONE..PICK_WB; wb_entry : entry_t;
                array_go : boolean);
var
  nb : op_t;
  closing : boolean;
  close_entry : entry_t;
  hit : boolean;
  e : entry_t;
  filled : boolean;
  v : data_t;
  result : write_t;
  answer : boolean;
  answered : boolean;
  r : da_request_t;
  back : response_t;
  s : sector_t;
  n3 : 0..2;
  array_room : boolean;
  fill_waiting : 0..PENDING_SLOTS;
  free_slots : 0..QUEUE_SLOTS;
begin
  array_room := array_count < DA_CREDITS;
  free_slots := QUEUE_SLOTS - queue_count - booked;
  undefine nb;
  nb.valid := false;
  closing := false;
  undefine close_entry;

  -- decide the B1 operation
  if pick = PICK_ANSWER then
    nb.valid := true;
    nb.kind := ANSWER;
    nb.entry := answer_entry;
    nb.sector := lines[answer_entry].sector;
    nb.slots := 0;
  elsif pick = PICK_RESPONSE then
    nb.valid := true;
    nb.sector := responses[0].sector;
    nb.fill := responses[0].ver;
    nb.slots := 0;
    if responses[0].fill then
      nb.kind := FILL;
      nb.entry := responses[0].entry;
      fill_waiting := Waiting(nb.entry);
      assert lines[nb.entry].valid & !lines[nb.entry].filled & lines[nb.entry].sector = nb.sector
        "message: unexpected fill data";
    else
      nb.kind := MISS_ANSWER;
      nb.seq := responses[0].seq;
    end;
  elsif pick = PICK_WB then
    nb.valid := true;
    nb.kind := WRITE_BACK;
    nb.entry := wb_entry;
    nb.sector := lines[wb_entry].sector;
    nb.slots := Wb_slots(wb_entry);
    if VARIANT = NO_RESERVE & nb.slots > free_slots then
      nb.slots := free_slots;
    end;
  elsif pick = PICK_HEAD then
    nb.valid := true;
    nb.sector := head.sector;
    nb.slots := 1;
    if VARIANT = NO_RESERVE & nb.slots > free_slots then
      nb.slots := free_slots;
    end;
    Lookup(head.sector, hit, e, filled);
    if head.write then
      nb.full := head.full;
      nb.seq := stores[head.sector] + 1;
      nb.older_valid := false;
      if hit & !filled & Waiting(e) > 0 & VARIANT != NO_CLOSE then
        closing := true;
        close_entry := e;
        nb.older_valid := true;
        nb.older := e;
        hit := false;
      end;
      if hit then
        nb.kind := STORE_FOLD;
        nb.entry := e;
      else
        nb.kind := STORE_NEW;
        for f : entry_t do
          if !lines[f].valid & !Allocating(f) then
            nb.entry := f;
          end;
        end;
      end;
    else
      nb.seq := stores[head.sector];
      if !hit then
        nb.kind := READ_MISS;
      elsif filled then
        nb.kind := READ_HIT;
        nb.entry := e;
      else
        nb.kind := READ_WAIT;
        nb.entry := e;
      end;
    end;
  end;

  -- reach the cases the checks are about
  if nb.valid then
    cover "store closes an entry for its waiting reads" closing;
    cover "full store opens an entry behind a closed one" closing & nb.full;
    cover "store folds behind a store to its entry in B2"
      nb.kind = STORE_FOLD & p2.valid & (p2.kind = STORE_FOLD | p2.kind = STORE_NEW)
      & p2.entry = nb.entry;
    cover "read hits an entry whose fill merge is in flight"
      nb.kind = READ_HIT & lines[nb.entry].valid & !lines[nb.entry].filled;
    cover "read misses behind its sector's write-back"
      nb.kind = READ_MISS
      & exists f : entry_t do lines[f].valid & lines[f].writing & lines[f].sector = nb.sector end;
    cover "store opens an entry behind its sector's write-back"
      nb.kind = STORE_NEW
      & exists f : entry_t do lines[f].valid & lines[f].writing & lines[f].sector = nb.sector end;
    cover "write-back chosen with a store to its entry in flight"
      nb.kind = WRITE_BACK & p2.valid & (p2.kind = STORE_FOLD | p2.kind = STORE_NEW)
      & p2.entry = nb.entry;
  end;

  -- read the SRAM in B2
  if p2.valid & Reads_entry(p2.kind) then
    if wreg.valid & wreg.entry = p2.entry & Bypassed(p2, 3) then
      cover "read hit takes the write register in B2" p2.kind = READ_HIT;
      cover "write-back takes the write register in B2" p2.kind = WRITE_BACK;
      p2.data := wreg.data;
    else
      p2.data := sram[p2.entry];
    end;
  end;

  -- take the oldest array request
  if array_go then
    r := array_list[0];
    s := r.sector;
    undefine back;
    switch r.kind
    case WB_REQ:
      assert r.ver > memory[s] "order: write-back older than the data array";
      memory[s] := r.ver;
    case READ_REQ:
      assert memory[s] = r.ver "order: read miss passed or was passed by a write-back";
      back.fill := false;
      back.sector := s;
      back.ver := memory[s];
      back.seq := r.ver;
    case FILL_REQ:
      assert lines[r.entry].valid & !lines[r.entry].filled & lines[r.entry].sector = s
        "message: unexpected fill request";
      assert memory[s] = lines[r.entry].base "order: fill passed or was passed by a write-back";
      back.fill := true;
      back.sector := s;
      back.entry := r.entry;
      back.ver := memory[s];
    end;
    for i : 0..DA_CREDITS-1 do
      if i + 1 < array_count then
        array_list[i] := array_list[i + 1];
      end;
    end;
    undefine array_list[array_count - 1];
    array_count := array_count - 1;
    if r.kind != WB_REQ then
      responses[response_count] := back;
      response_count := response_count + 1;
    end;
  end;

  -- send the oldest queued request
  if queue_count > 0 & queue[0].kind != SLOT & array_room then
    array_list[array_count] := queue[0];
    array_count := array_count + 1;
    Queue_remove(0);
  end;

  -- write the SRAM
  if wreg.valid & lines[wreg.entry].valid then
    sram[wreg.entry] := wreg.data;
  end;

  -- finish the B4 operation
  undefine result;
  result.valid := false;
  answer := false;
  if p4.valid then
    if p4.kind != MISS_ANSWER & p4.kind != READ_MISS then
      e := p4.entry;
    end;
    switch p4.kind
    case STORE_FOLD:
      result.valid := true;
      result.entry := e;
      result.data := Fold(p4.data, p4.seq, p4.full);
      assert !result.data.bad "data: store folded into stale data";
    case STORE_NEW:
      result.valid := true;
      result.entry := e;
      result.data.bad := false;
      result.data.whole := p4.full;
      result.data.top := p4.seq;
    case READ_HIT:
      v := p4.data;
      assert Correct(v, p4.seq) "data: read hit answered with wrong stores";
      rsp_free := rsp_free + 1;
    case FILL:
      v := Merge(p4.data, p4.fill, lines[e].base);
      assert !v.bad "data: fill merged under wrong stores";
      result.valid := true;
      result.entry := e;
      result.data := v;
      lines[e].filled := true;
      answer := Waiting(e) > 0;
    case ANSWER:
      cover "waiting read answered by an answer operation" true;
      v := p4.data;
      assert Waiting(e) > 0 "message: unexpected answer operation";
      answer := true;
    case MISS_ANSWER:
      assert p4.fill = p4.seq "data: read miss answered with wrong stores";
      rsp_free := rsp_free + 1;
    case WRITE_BACK:
      v := p4.data;
      assert Correct(v, lines[e].last) "data: write-back misses stores";
      undefine r;
      r.kind := WB_REQ;
      r.sector := p4.sector;
      r.ver := v.top;
      Resolve(1, p4.slots >= 1, r);
      for f : entry_t do
        if lines[f].valid & lines[f].waits & lines[f].older = e then
          lines[f].waits := false;
          undefine lines[f].older;
          if lines[f].held then
            lines[f].held := false;
            if VARIANT = HELD_KEEPS_SLOT then
              booked := booked - 1;
              Queue_add(Fill_request(f));
            else
              cover "write-back queues the held fill behind it" p4.slots = 2;
              Resolve(1, p4.slots = 2, Fill_request(f));
            end;
          end;
        end;
      end;
      undefine lines[e];
      lines[e].valid := false;
      undefine sram[e];
    else
    end;

    -- answer one waiting read
    if answer then
      answered := false;
      for i : 0..PENDING_SLOTS-1 do
        if !answered & pending[i].valid & pending[i].entry = e then
          assert Correct(v, pending[i].seq) "data: waiting read answered with wrong stores";
          undefine pending[i];
          pending[i].valid := false;
          answered := true;
        end;
      end;
      rsp_free := rsp_free + 1;
    end;
  end;

  -- bypass the fold result
  if result.valid then
    if p3.valid & Reads_entry(p3.kind) & p3.entry = result.entry & Bypassed(p3, 1) then
      cover "read hit takes a result one cycle old" p3.kind = READ_HIT;
      cover "write-back takes a result one cycle old" p3.kind = WRITE_BACK;
      p3.data := result.data;
    end;
    if p2.valid & Reads_entry(p2.kind) & p2.entry = result.entry & Bypassed(p2, 2) then
      cover "read hit takes a result two cycles old" p2.kind = READ_HIT;
      cover "write-back takes a result two cycles old" p2.kind = WRITE_BACK;
      p2.data := result.data;
    end;
  end;
  wreg := result;

  -- allocate and decide in B2
  n3 := 0;
  if p3.valid then
    n3 := p3.slots;
  end;
  if p2.valid then
    switch p2.kind
    case STORE_NEW:
      e := p2.entry;
      undefine lines[e];
      lines[e].valid := true;
      lines[e].sector := p2.sector;
      lines[e].filled := p2.full;
      lines[e].closed := false;
      lines[e].writing := false;
      lines[e].waits := p2.older_valid & lines[p2.older].valid;
      if lines[e].waits then
        lines[e].older := p2.older;
      end;
      lines[e].held := lines[e].waits & !p2.full;
      if !p2.full then
        lines[e].base := p2.seq - 1;
      end;
      lines[e].last := p2.seq;
      sram[e] := Garbage();
      if p2.full | lines[e].held then
        if p2.slots > 0 then
          Unplace(n3 + 1);
        end;
        if lines[e].held & VARIANT = HELD_KEEPS_SLOT then
          booked := booked + 1;
        end;
      else
        Resolve(n3 + 1, p2.slots > 0, Fill_request(e));
      end;
    case READ_MISS:
      undefine r;
      r.kind := READ_REQ;
      r.sector := p2.sector;
      r.ver := p2.seq;
      Resolve(n3 + 1, p2.slots > 0, r);
    case STORE_FOLD, READ_HIT, READ_WAIT:
      if p2.kind = READ_WAIT & VARIANT = TABLE_AT_B2 then
        Add_waiting(p2.entry, p2.seq);
      end;
      if p2.slots > 0 then
        Unplace(n3 + 1);
      end;
    else
    end;
    if p2.kind != WRITE_BACK then
      p2.slots := 0;
    end;
  end;

  -- enter B1
  if nb.valid then
    switch nb.kind
    case STORE_FOLD, STORE_NEW:
      stores[nb.sector] := nb.seq;
      if nb.kind = STORE_FOLD & lines[nb.entry].valid then
        assert lines[nb.entry].last = nb.seq - 1 "ownership: matched entry misses stores";
        lines[nb.entry].last := nb.seq;
      end;
      if closing then
        lines[close_entry].closed := true;
      end;
      undefine head;
      head.valid := false;
    case READ_HIT, READ_WAIT, READ_MISS:
      rsp_free := rsp_free - 1;
      if nb.kind = READ_WAIT & VARIANT != TABLE_AT_B2 then
        Add_waiting(nb.entry, nb.seq);
      end;
      undefine head;
      head.valid := false;
    case FILL:
      if fill_waiting > 1 then
        answer_entry := nb.entry;
        answer_left := fill_waiting - 1;
      end;
    case ANSWER:
      answer_left := answer_left - 1;
      if answer_left = 0 then
        undefine answer_entry;
      end;
    case WRITE_BACK:
      lines[nb.entry].writing := true;
    else
    end;
    if nb.kind = FILL | nb.kind = MISS_ANSWER then
      for i : 0..DA_RSP_SLOTS-1 do
        if i + 1 < response_count then
          responses[i] := responses[i + 1];
        end;
      end;
      undefine responses[response_count - 1];
      response_count := response_count - 1;
    end;
    if Positional() then
      for k : 1..2 do
        if k <= nb.slots then
          undefine r;
          r.kind := SLOT;
          Queue_add(r);
        end;
      end;
    else
      booked := booked + nb.slots;
    end;
  end;

  -- advance the pipeline
  p4 := p3;
  p3 := p2;
  p2 := nb;
  if !p4.valid then undefine p4; p4.valid := false; end;
  if !p3.valid then undefine p3; p3.valid := false; end;
  if !p2.valid then undefine p2; p2.valid := false; end;

  -- offer a new request
  if arrive > 0 then
    head.valid := true;
    head.sector := Arrival_sector(arrive);
    head.write := Arrival_write(arrive);
    if head.write then
      head.full := arrive = 2;
    end;
  end;

  Update_ready();
end;

function Arrive_ok(arrive : 0..ARRIVALS; pick : PICK_NONE..PICK_WB) : boolean;
var s : sector_t;
begin
  if arrive = 0 then
    return true;
  end;
  if head.valid & pick != PICK_HEAD then
    return false;
  end;
  if !Arrival_write(arrive) then
    return true;
  end;
  s := Arrival_sector(arrive);
  return stores[s] + (head.valid & head.write & head.sector = s ? 1 : 0) < Budget(s);
end;

-- Check for an empty bank
function Quiet() : boolean;
begin
  return !head.valid & !p2.valid & !p3.valid & !p4.valid
       & queue_count = 0 & array_count = 0 & response_count = 0
       & (forall e : entry_t do !lines[e].valid end)
       & (forall i : 0..PENDING_SLOTS-1 do !pending[i].valid end);
end;

startstate
begin
  undefine head;
  head.valid := false;
  undefine p2;
  p2.valid := false;
  undefine p3;
  p3.valid := false;
  undefine p4;
  p4.valid := false;
  for e : entry_t do
    undefine lines[e];
    lines[e].valid := false;
    undefine sram[e];
  end;
  undefine wreg;
  wreg.valid := false;
  for i : 0..PENDING_SLOTS-1 do
    undefine pending[i];
    pending[i].valid := false;
  end;
  undefine queue;
  queue_count := 0;
  booked := 0;
  undefine array_list;
  array_count := 0;
  undefine responses;
  response_count := 0;
  rsp_free := RSP_CREDITS;
  undefine answer_entry;
  answer_left := 0;
  for s : sector_t do
    stores[s] := 0;
    memory[s] := 0;
  end;
  Update_ready();
end;

ruleset array_go : boolean do
ruleset arrive : 0..ARRIVALS do
ruleset choice : 0..PICK_WB+ENTRIES-1 do
  rule "cycle"
    (!array_go | (array_count > 0
                  & (array_list[0].kind = WB_REQ | response_count < DA_RSP_SLOTS)))
    & ready[choice]
    & Arrive_ok(arrive, Choice_pick(choice))
  ==>
    Cycle(arrive, Choice_pick(choice), Choice_entry(choice), array_go);
  end;
end;
end;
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

liveness "deadlock: every request is answered or written back"
  Quiet();
