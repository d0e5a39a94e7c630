-- SIZES AND VARIANTS
const
  ENTRIES: 2;               -- entries of the modelled bank
  PORTS: 2;                 -- EM and LPM
  DEPTH: 1;                 -- return buffer per port
  QUEUE: 2;                 -- PORTS x DEPTH
  BANKS: 4;                 -- hub head rotation
  ADMIT_GAP: 4;             -- cycles between admissions to one bank
  STALL_LIMIT: 1;           -- cycles the hub may wait on a ready head
  HEAD_READY_NEXT: true;    -- head-complete register loaded from the scoreboard next state
  READ_BIT: true;           -- scoreboard keeps a read bit for quarantined entries
  HEAD_WAIT_QUALIFIED: true; -- head_wait low while the bank holds a read record
  READ_ON_TAKE: true;       -- the next read may issue in the cycle the record is taken

type
  entry_t: 0..ENTRIES-1;
  port_t: 0..PORTS-1;
  prio_t: 0..1;
  flags_t: array [port_t] of boolean;
  return_code_t: 0..ENTRIES * 2;          -- 0 none, else entry x 2 + priority
  admit_code_t: 0..5;                     -- 0 none, 1 to 4 mask + 1, 5 quarantine freed
  gap_t: 0..ADMIT_GAP - 1;

  return_rec: record
    valid: boolean;
    port: port_t;
    entry: entry_t;
    update: boolean;
    prio: prio_t;
  end;

  slot_rec: record
    alloc: boolean;
    timed: boolean;
    read: boolean;          -- read after a time-out, in quarantine
    pending: flags_t;
    fvalid: boolean;
    fprio: prio_t;
  end;

  record_rec: record
    valid: boolean;
    entry: entry_t;
    timed: boolean;
    pending: flags_t;
    fvalid: boolean;
    fvalue: port_t;
    meta: boolean;
  end;

  ghost_rec: record
    live: boolean;          -- admitted, record not yet captured by the hub
    unread: boolean;
    ident: boolean;         -- packet identity, written as its metadata
    mask: flags_t;
    merged: flags_t;
    owed: flags_t;          -- the engine still holds the lookup
    rvalid: boolean;        -- reference field, merged in pin-arrival order
    rprio: prio_t;
    rvalue: port_t;
  end;

var
  -- HUB
  in_reg: array [port_t] of return_rec;
  queue: array [0..QUEUE-1] of return_rec;
  qcount: 0..QUEUE;
  lane: return_rec;
  head_bank: 0..BANKS-1;
  take: boolean;
  to_valid: boolean;
  to_entry: entry_t;
  fired: boolean;
  expect: entry_t;

  -- BANK
  adm_valid: boolean;
  adm_entry: entry_t;
  adm_mask: flags_t;
  tail: entry_t;
  ord_valid: boolean;
  ord_entry: entry_t;
  rl: return_rec;
  slot: array [entry_t] of slot_rec;
  field: array [entry_t] of port_t;       -- result memory, writer of the field
  meta: array [entry_t] of boolean;       -- metadata memory
  wbuf_valid: boolean;
  wbuf_entry: entry_t;
  wbuf_meta: boolean;
  head: entry_t;
  head_ready: boolean;
  head_wait: boolean;
  rd: record_rec;
  rec: record_rec;
  rec_ready: boolean;

  -- CHECKS
  ghost: array [entry_t] of ghost_rec;
  gap: gap_t;
  stall: 0..STALL_LIMIT + 1;

-- HELPERS
function next_entry(e: entry_t): entry_t;
begin
  return (e + 1) % ENTRIES;
end;

function any(f: flags_t): boolean;
begin
  return exists p: port_t do f[p] end;
end;

function in_mask(m: admit_code_t; p: port_t): boolean;
begin
  if p = 0 then
    return (m - 1) % 2 = 1;
  else
    return (m - 1) / 2 = 1;
  end;
end;

-- Quarantined: timed out and already read. Without a read bit the bank can
-- only tell by the head pointer having passed the entry.
function quarantined(s: slot_rec; e: entry_t; h: entry_t): boolean;
begin
  if READ_BIT then
    return s.alloc & s.read;
  else
    return s.alloc & s.timed & e != h;
  end;
end;

function ready(s: slot_rec; e: entry_t; h: entry_t): boolean;
begin
  return s.alloc & !quarantined(s, e, h) & (s.timed | !any(s.pending));
end;

function waiting(s: slot_rec; e: entry_t; h: entry_t): boolean;
begin
  return s.alloc & !quarantined(s, e, h) & !s.timed & any(s.pending);
end;

procedure clear_slot(var s: slot_rec);
begin
  s.alloc := false;
  s.timed := false;
  s.read := false;
  for p: port_t do
    s.pending[p] := false;
  end;
  s.fvalid := false;
  s.fprio := 0;
end;

function in_block(e: entry_t): boolean;
begin
  return (exists p: port_t do in_reg[p].valid & in_reg[p].entry = e end)
    | (exists i: 0..QUEUE-1 do i < qcount & queue[i].entry = e end)
    | (lane.valid & lane.entry = e)
    | (rl.valid & rl.entry = e);
end;

function held(p: port_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if in_reg[p].valid then
    n := n + 1;
  end;
  for i := 0 to QUEUE - 1 do
    if i < qcount then
      if queue[i].port = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function return_ok(c: return_code_t; p: port_t): boolean;
begin
  if c = 0 then
    return true;
  else
    return ghost[(c - 1) / 2].owed[p] & held(p) < DEPTH;
  end;
end;

procedure clear_return(var r: return_rec);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_record(var r: record_rec);
begin
  undefine r;
  r.valid := false;
end;

-- ONE CLOCK CYCLE
-- Every decision reads the values held during the cycle, and every register
-- takes its next value at the closing edge.
procedure cycle(c0: return_code_t; c1: return_code_t; a: admit_code_t;
                expire: boolean; flow: boolean);
var
  codes: array [port_t] of return_code_t;
  s: array [entry_t] of slot_rec;
  items: array [0..QUEUE + PORTS - 1] of return_rec;
  n: 0..QUEUE + PORTS;
  do_read: boolean;
  e: entry_t;
  p: port_t;
  normal: boolean;
  late: boolean;
  next_head: entry_t;
  take_next: boolean;
  rd_next: record_rec;
  rec_next: record_rec;
  lane_next: return_rec;
begin
  codes[0] := c0;
  codes[1] := c1;
  s := slot;

  -- HUB CAPTURE
  if take then
    assert rec.valid "take: record register empty";
    e := rec.entry;
    assert e = expect "order: record is not the head";
    assert ghost[e].live & rec.meta = ghost[e].ident "order: record released twice or stale";
    assert !(to_valid & to_entry = e) & !(ord_valid & ord_entry = e)
      "order: time-out order still on its way when the record leaves";
    ghost[e].live := false;
    expect := next_entry(expect);
  end;

  -- READ OF THE HEAD ENTRY
  do_read := head_ready & !rd.valid & (!rec.valid | (READ_ON_TAKE & take));
  clear_record(rd_next);
  if do_read then
    e := head;
    assert ghost[e].unread "order: entry read twice";
    ghost[e].unread := false;
    rd_next.valid := true;
    rd_next.entry := e;
    rd_next.timed := slot[e].timed;
    rd_next.pending := slot[e].pending;
    rd_next.fvalid := slot[e].fvalid;
    if slot[e].fvalid then
      rd_next.fvalue := field[e];
    end;
    rd_next.meta := meta[e];
    assert meta[e] = ghost[e].ident "data: metadata read before its write";
    for q: port_t do
      if ghost[e].mask[q] then
        assert ghost[e].merged[q] != slot[e].pending[q] "data: lookup both merged and pending, or neither";
      else
        assert !ghost[e].merged[q] & !slot[e].pending[q] "data: lookup that was never asked for";
      end;
    end;
    if !slot[e].timed then
      assert slot[e].fvalid = ghost[e].rvalid "data: field valid differs from pin-order merge";
      if slot[e].fvalid then
        assert field[e] = ghost[e].rvalue & slot[e].fprio = ghost[e].rprio
          "data: field differs from pin-order merge";
      end;
    end;
  end;

  -- RECORD REGISTER
  rec_next := rec;
  if take then
    clear_record(rec_next);
  end;
  if rd.valid then
    assert !rec_next.valid "take: record register overwritten";
    rec_next := rd;
  end;

  -- MERGE
  if rl.valid then
    e := rl.entry;
    p := rl.port;
    normal := slot[e].alloc & !slot[e].timed & !quarantined(slot[e], e, head) & slot[e].pending[p];
    late := slot[e].alloc & slot[e].timed & slot[e].pending[p];
    if normal then
      s[e].pending[p] := false;
      ghost[e].merged[p] := true;
      if rl.update & (!slot[e].fvalid | rl.prio > slot[e].fprio) then
        s[e].fvalid := true;
        s[e].fprio := rl.prio;
        field[e] := p;
      end;
    elsif late then
      s[e].pending[p] := false;
    else
      error "merge: return dropped although its engine was waiting";
    end;
  end;

  -- TIME-OUT ORDER
  if ord_valid then
    e := ord_entry;
    if slot[e].alloc & !slot[e].timed & !quarantined(slot[e], e, head)
       & !(do_read & head = e) then
      s[e].timed := true;
    end;
  end;

  -- ADMISSION WRITE
  -- The metadata memory is single-port, so a write that meets a read waits
  -- one cycle in the write buffer.
  if wbuf_valid & !do_read then
    meta[wbuf_entry] := wbuf_meta;
    wbuf_valid := false;
    undefine wbuf_entry;
    undefine wbuf_meta;
  end;
  if adm_valid then
    e := adm_entry;
    assert !slot[e].alloc "admission: entry still in use";
    s[e].alloc := true;
    s[e].timed := false;
    s[e].read := false;
    s[e].pending := adm_mask;
    s[e].fvalid := false;
    s[e].fprio := 0;
    if do_read then
      assert !wbuf_valid "admission: write buffer full";
      wbuf_valid := true;
      wbuf_entry := e;
      wbuf_meta := ghost[e].ident;
    else
      meta[e] := ghost[e].ident;
    end;
  end;

  -- READ FREES THE ENTRY OR LEAVES IT IN QUARANTINE
  if do_read then
    e := head;
    if s[e].timed & any(s[e].pending) then
      s[e].read := true;
    else
      clear_slot(s[e]);
    end;
  end;

  -- QUARANTINE END
  if do_read then
    next_head := next_entry(head);
  else
    next_head := head;
  end;
  for x: entry_t do
    if quarantined(s[x], x, next_head) & !any(s[x].pending) then
      clear_slot(s[x]);
    end;
  end;
  if a = 5 then
    clear_slot(s[tail]);
    for q: port_t do
      ghost[tail].owed[q] := false;
    end;
  end;

  -- HUB HEAD, TIMER AND TAKE
  -- These read the bank's flops as they were during the cycle.
  take_next := false;
  if head_bank = 0 then
    if rec_ready & flow then
      take_next := true;
      head_bank := 1 % BANKS;
      fired := false;
    end;
  elsif flow then
    head_bank := (head_bank + 1) % BANKS;
  end;

  if head_bank = 0 & flow & !take_next
     & (rec.valid | rd.valid | ready(slot[head], head, head)) then
    stall := stall + 1;
    assert stall <= STALL_LIMIT "throughput: hub waits on a head that is ready";
  else
    stall := 0;
  end;

  ord_valid := to_valid;
  if to_valid then
    ord_entry := to_entry;
  else
    undefine ord_entry;
  end;
  if expire then
    to_valid := true;
    to_entry := expect;
    fired := true;
  else
    to_valid := false;
    undefine to_entry;
  end;

  -- RETURN PATH
  -- Oldest first: the queue, then this cycle's input registers in port order.
  -- A return for an empty queue goes straight to the lane register.
  rl := lane;
  n := 0;
  for i := 0 to QUEUE - 1 do
    if i < qcount then
      items[n] := queue[i];
      n := n + 1;
    end;
  end;
  for q: port_t do
    if in_reg[q].valid then
      items[n] := in_reg[q];
      n := n + 1;
    end;
  end;
  clear_return(lane_next);
  if n > 0 then
    lane_next := items[0];
  end;
  qcount := 0;
  undefine queue;
  for i := 1 to QUEUE + PORTS - 1 do
    if i < n then
      assert qcount < QUEUE "credits: return buffer overflow";
      queue[qcount] := items[i];
      qcount := qcount + 1;
    end;
  end;
  lane := lane_next;

  -- Returns at the pins, merged into the reference in port order
  for q: port_t do
    clear_return(in_reg[q]);
    if codes[q] > 0 then
      e := (codes[q] - 1) / 2;
      in_reg[q].valid := true;
      in_reg[q].port := q;
      in_reg[q].entry := e;
      in_reg[q].update := true;
      in_reg[q].prio := (codes[q] - 1) % 2;
      ghost[e].owed[q] := false;
      if in_reg[q].update & (!ghost[e].rvalid | in_reg[q].prio > ghost[e].rprio) then
        ghost[e].rvalid := true;
        ghost[e].rprio := in_reg[q].prio;
        ghost[e].rvalue := q;
      end;
    end;
  end;

  -- BANK REGISTERS
  if HEAD_READY_NEXT then
    head_ready := ready(s[next_head], next_head, next_head);
  else
    head_ready := ready(slot[next_head], next_head, next_head) & !(do_read & head = next_head);
  end;
  head_wait := waiting(s[next_head], next_head, next_head)
    & !(HEAD_WAIT_QUALIFIED & (rd_next.valid | rec_next.valid));
  head := next_head;
  slot := s;
  rd := rd_next;
  rec := rec_next;
  rec_ready := rd_next.valid | rec_next.valid;
  take := take_next;

  -- Admission from the top, at most one per ADMIT_GAP cycles
  adm_valid := false;
  undefine adm_entry;
  undefine adm_mask;
  if gap > 0 then
    gap := gap - 1;
  end;
  if a > 0 & a < 5 then
    e := tail;
    adm_valid := true;
    adm_entry := e;
    for q: port_t do
      adm_mask[q] := in_mask(a, q);
      ghost[e].mask[q] := in_mask(a, q);
      ghost[e].merged[q] := false;
      ghost[e].owed[q] := in_mask(a, q);
    end;
    ghost[e].live := true;
    ghost[e].unread := true;
    ghost[e].ident := !ghost[e].ident;
    ghost[e].rvalid := false;
    undefine ghost[e].rprio;
    undefine ghost[e].rvalue;
    tail := next_entry(tail);
    gap := ADMIT_GAP - 1;
  end;
end;

startstate
begin
  for q: port_t do
    clear_return(in_reg[q]);
  end;
  undefine queue;
  qcount := 0;
  clear_return(lane);
  head_bank := 0;
  take := false;
  to_valid := false;
  undefine to_entry;
  fired := false;
  expect := 0;

  adm_valid := false;
  undefine adm_entry;
  undefine adm_mask;
  tail := 0;
  ord_valid := false;
  undefine ord_entry;
  clear_return(rl);
  for x: entry_t do
    clear_slot(slot[x]);
    undefine field[x];
    meta[x] := false;
    ghost[x].live := false;
    ghost[x].unread := false;
    ghost[x].ident := false;
    undefine ghost[x].mask;
    undefine ghost[x].merged;
    for q: port_t do
      ghost[x].owed[q] := false;
    end;
    ghost[x].rvalid := false;
    undefine ghost[x].rprio;
    undefine ghost[x].rvalue;
  end;
  wbuf_valid := false;
  undefine wbuf_entry;
  undefine wbuf_meta;
  head := 0;
  head_ready := false;
  head_wait := false;
  clear_record(rd);
  clear_record(rec);
  rec_ready := false;
  gap := 0;
  stall := 0;
end;

-- INPUTS OF ONE CYCLE
-- Returns come only for lookups that the engine still holds. The timer may
-- expire in any cycle in which the hub sees the head waiting. With flow high
-- the hub holds a release credit at this bank, or the bank at its head is
-- ready elsewhere. The allocator frees a quarantined entry only when no
-- return for it is inside the block.
function admit_ok(a: admit_code_t; c0: return_code_t; c1: return_code_t): boolean;
begin
  if a = 0 then
    return true;
  elsif a < 5 then
    return gap = 0 & !ghost[tail].live & !slot[tail].alloc
      & !(to_valid & to_entry = tail) & !(ord_valid & ord_entry = tail);
  else
    return quarantined(slot[tail], tail, head) & !in_block(tail)
      & (c0 = 0 | (c0 - 1) / 2 != tail) & (c1 = 0 | (c1 - 1) / 2 != tail);
  end;
end;

ruleset c0: return_code_t; c1: return_code_t; a: admit_code_t;
        expire: boolean; flow: boolean do
  rule "clock"
    (!expire | (head_bank = 0 & head_wait & !fired))
    & return_ok(c0, 0) & return_ok(c1, 1)
    & admit_ok(a, c0, c1)
  ==>
  begin
    cycle(c0, c1, a, expire, flow);
  end;
end;
