-- SIZES AND VARIANTS
const
  BANKS: 2;
  ENTRIES: 1;
  TAGS: 2;                  -- BANKS x ENTRIES
  PORTS: 2;                 -- return ports (engines)
  DEPTH: 1;                 -- return buffer per port
  RDEPTH: 1;                -- traffic manager buffer
  WIRE: 3;                  -- DEPTH + 2 link-up changes
  RWIRE: 3;                 -- RDEPTH + 2
  QUEUE: 2;                 -- PORTS x DEPTH
  TIMER_ENABLED: true;
  PENDING_AT_ORDER: true;   -- record pending bits frozen when the order is taken
  RESETS: 1;                -- resets of any side in one run
  LINK_HOLD: true;          -- a side stays down until the far side has seen it low and the wire toward it has drained
  QUARANTINE_MARGIN: true;  -- forced end waits until returns at the pins in time have merged
  OVERDUE_ENGINES: false;   -- engines may break the latency bound
  OVERDUES: 1;              -- forced ends with a lookup still owed, in one run
  OVERDUE_TAINT: true;      -- a packet hit by an overdue return owes its own return nothing

type
  tag_t: 0..TAGS-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  port_t: 0..PORTS-1;
  mask_t: 0..3;
  inflight_t: 0..TAGS;
  depth_t: 0..DEPTH;
  rdepth_t: 0..RDEPTH;
  flags_t: array [port_t] of boolean;

  kind_t: enum { DATA, CREDIT, UP, DOWN };

  message_t: record
    kind: kind_t;
    tag: tag_t;
    overdue: boolean;       -- ghost: sent for a tag that was freed by force
    old: boolean;           -- ghost: sent for a packet lost in a core reset
  end;

  wire_t: record
    count: 0..WIRE;
    slot: array [0..WIRE-1] of message_t;
    level: boolean;         -- link-up as seen at the far end
  end;

  rwire_t: record
    count: 0..RWIRE;
    slot: array [0..RWIRE-1] of message_t;
    level: boolean;
  end;

  state_t: enum { FREE, LIVE, TIMED, QUAR };

  entry_rec: record
    state: state_t;
    mask: flags_t;          -- ghost
    pending: flags_t;
    snap: flags_t;          -- pending bits when the order was taken
    merged: flags_t;        -- ghost
  end;

  item_t: record
    port: port_t;
    tag: tag_t;
    overdue: boolean;
  end;

  bank_rec: record
    entry: array [entry_t] of entry_rec;
    head: entry_t;
    count: 0..QUEUE;
    queue: array [0..QUEUE-1] of item_t;
    rec_valid: boolean;
    rec_tag: tag_t;
  end;

  lookup_rec: record
    live: boolean;
    stale: 0..2;
  end;

  engine_rec: record
    up: boolean;
    orphaned: boolean;      -- ghost: holds lookups from before a core reset
    credits: depth_t;
    held: array [tag_t] of lookup_rec;
  end;

var
  stop: boolean;            -- inputs and resets have ended, only progress remains
  resets: 0..RESETS;        -- resets still allowed
  overdues: 0..OVERDUES;

  -- BLOCK
  block_up: boolean;
  bank: array [bank_t] of bank_rec;
  occupancy: array [port_t] of depth_t;
  grant: array [port_t] of depth_t;
  tail: tag_t;
  head: tag_t;
  inflight: inflight_t;
  order_valid: boolean;
  order_tag: tag_t;
  release_credits: rdepth_t;

  -- ENGINES AND TRAFFIC MANAGER
  engine: array [port_t] of engine_rec;
  tm_up: boolean;
  tm_occupancy: rdepth_t;
  tm_grant: rdepth_t;
  expect_tag: tag_t;

  -- WIRES
  return_wire: array [port_t] of wire_t;
  credit_wire: array [port_t] of wire_t;
  release_wire: rwire_t;
  release_credit_wire: rwire_t;

-- HELPERS
function bank_of(t: tag_t): bank_t;
begin
  return t % BANKS;
end;

function entry_of(t: tag_t): entry_t;
begin
  return t / BANKS;
end;

function in_mask(m: mask_t; p: port_t): boolean;
begin
  if p = 0 then
    return m % 2 = 1;
  else
    return m / 2 = 1;
  end;
end;

function any_pending(f: flags_t): boolean;
begin
  return exists p: port_t do f[p] end;
end;

procedure clear_entry(var e: entry_rec);
begin
  undefine e;
  e.state := FREE;
end;

procedure push(var w: wire_t; k: kind_t);
begin
  assert w.count < WIRE "model bound: wire full";
  w.slot[w.count].kind := k;
  w.count := w.count + 1;
end;

procedure push_data(var w: wire_t; t: tag_t; o: boolean; x: boolean);
begin
  assert w.count < WIRE "model bound: wire full";
  w.slot[w.count].kind := DATA;
  w.slot[w.count].tag := t;
  w.slot[w.count].overdue := o;
  w.slot[w.count].old := x;
  w.count := w.count + 1;
end;

procedure pop(var w: wire_t);
begin
  for i := 0 to WIRE - 2 do
    if i + 1 < w.count then
      w.slot[i] := w.slot[i + 1];
    end;
  end;
  undefine w.slot[w.count - 1];
  w.count := w.count - 1;
end;

procedure rpush(var w: rwire_t; k: kind_t);
begin
  assert w.count < RWIRE "model bound: wire full";
  w.slot[w.count].kind := k;
  w.count := w.count + 1;
end;

procedure rpush_record(var w: rwire_t; t: tag_t);
begin
  assert w.count < RWIRE "model bound: wire full";
  w.slot[w.count].kind := DATA;
  w.slot[w.count].tag := t;
  w.slot[w.count].overdue := false;
  w.slot[w.count].old := false;
  w.count := w.count + 1;
end;

procedure rpop(var w: rwire_t);
begin
  for i := 0 to RWIRE - 2 do
    if i + 1 < w.count then
      w.slot[i] := w.slot[i + 1];
    end;
  end;
  undefine w.slot[w.count - 1];
  w.count := w.count - 1;
end;

function count_kind(w: wire_t; k: kind_t): 0..WIRE;
var n: 0..WIRE;
begin
  n := 0;
  for i := 0 to WIRE - 1 do
    if i < w.count then
      if w.slot[i].kind = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function rcount_kind(w: rwire_t; k: kind_t): 0..RWIRE;
var n: 0..RWIRE;
begin
  n := 0;
  for i := 0 to RWIRE - 1 do
    if i < w.count then
      if w.slot[i].kind = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function engine_idle(p: port_t): boolean;
begin
  return forall t: tag_t do
    !engine[p].held[t].live & engine[p].held[t].stale = 0
  end;
end;

procedure engine_discard(p: port_t);
begin
  engine[p].orphaned := false;
  for t: tag_t do
    engine[p].held[t].live := false;
    engine[p].held[t].stale := 0;
  end;
end;

-- Lookups of engine p for tag t that are still owed to the current packet
function owed(t: tag_t; p: port_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if engine[p].held[t].live & !engine[p].orphaned then
    n := n + 1;
  end;
  for i := 0 to WIRE - 1 do
    if i < return_wire[p].count then
      if return_wire[p].slot[i].kind = DATA & return_wire[p].slot[i].tag = t
         & !return_wire[p].slot[i].overdue & !return_wire[p].slot[i].old then
        n := n + 1;
      end;
    end;
  end;
  alias bk: bank[bank_of(t)] do
    for i := 0 to QUEUE - 1 do
      if i < bk.count then
        if bk.queue[i].tag = t & bk.queue[i].port = p & !bk.queue[i].overdue then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- Owed lookups that have not yet reached the pins
function owed_outside(t: tag_t; p: port_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if engine[p].held[t].live & !engine[p].orphaned then
    n := n + 1;
  end;
  for i := 0 to WIRE - 1 do
    if i < return_wire[p].count then
      if return_wire[p].slot[i].kind = DATA & return_wire[p].slot[i].tag = t
         & !return_wire[p].slot[i].overdue & !return_wire[p].slot[i].old then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function quiescent(): boolean;
begin
  return block_up & tm_up
    & inflight = 0 & !order_valid
    & tm_occupancy = 0 & tm_grant = 0
    & release_wire.count = 0 & release_credit_wire.count = 0
    & (forall b: bank_t do bank[b].count = 0 & !bank[b].rec_valid end)
    & (forall p: port_t do
         engine[p].up & engine_idle(p) & grant[p] = 0
         & return_wire[p].count = 0 & credit_wire[p].count = 0
       end);
end;

-- OVERDUE RETURNS
-- Marks every lookup of engine p for tag t that is still owed as overdue.
procedure mark_overdue(t: tag_t; p: port_t; in_block: boolean);
begin
  if engine[p].held[t].live then
    engine[p].held[t].live := false;
    engine[p].held[t].stale := engine[p].held[t].stale + 1;
  end;
  for i := 0 to WIRE - 1 do
    if i < return_wire[p].count then
      if return_wire[p].slot[i].kind = DATA & return_wire[p].slot[i].tag = t then
        return_wire[p].slot[i].overdue := true;
      end;
    end;
  end;
  alias bk: bank[bank_of(t)] do
    for i := 0 to QUEUE - 1 do
      if i < bk.count & in_block then
        if bk.queue[i].tag = t & bk.queue[i].port = p then
          bk.queue[i].overdue := true;
        end;
      end;
    end;
  end;
end;

-- RETURN ARRIVING AT THE BANK
-- A return that the interface drops is accepted here only when it is overdue.
-- An overdue return that lands in a reissued packet takes the place of that
-- packet's own return, which is then overdue as well.
procedure merge(b: bank_t);
var it: item_t; e: entry_t; p: port_t;
begin
  it := bank[b].queue[0];
  for i := 0 to QUEUE - 2 do
    if i + 1 < bank[b].count then
      bank[b].queue[i] := bank[b].queue[i + 1];
    end;
  end;
  undefine bank[b].queue[bank[b].count - 1];
  bank[b].count := bank[b].count - 1;

  p := it.port;
  e := entry_of(it.tag);
  alias en: bank[b].entry[e] do

    switch en.state
    case LIVE:
      if en.pending[p] then
        en.pending[p] := false;
        en.merged[p] := true;
        if it.overdue & OVERDUE_TAINT then
          mark_overdue(it.tag, p, true);
        end;
      else
        assert it.overdue "unexpected return: engine not pending on a live packet";
      end;

    case TIMED, QUAR:
      if en.pending[p] then
        en.pending[p] := false;
        if it.overdue & OVERDUE_TAINT then
          mark_overdue(it.tag, p, true);
        end;
        if en.state = QUAR & !any_pending(en.pending) then
          clear_entry(en);
        end;
      else
        assert it.overdue "unexpected return: engine not pending on a timed-out packet";
      end;

    case FREE:
      assert it.overdue "unexpected return: entry free";
    end;

  end;

  occupancy[p] := occupancy[p] - 1;
  if block_up & return_wire[p].level then
    grant[p] := grant[p] + 1;
  end;
end;

startstate
begin
  stop := false;
  resets := RESETS;
  overdues := OVERDUES;

  block_up := false;
  for b: bank_t do
    for e: entry_t do
      clear_entry(bank[b].entry[e]);
    end;
    bank[b].head := 0;
    bank[b].count := 0;
    undefine bank[b].queue;
    bank[b].rec_valid := false;
    undefine bank[b].rec_tag;
  end;
  for p: port_t do
    occupancy[p] := 0;
    grant[p] := 0;
  end;
  tail := 0;
  head := 0;
  inflight := 0;
  order_valid := false;
  undefine order_tag;
  release_credits := 0;

  for p: port_t do
    engine[p].up := false;
    engine[p].credits := 0;
    engine_discard(p);
    return_wire[p].count := 0;
    undefine return_wire[p].slot;
    return_wire[p].level := false;
    credit_wire[p].count := 0;
    undefine credit_wire[p].slot;
    credit_wire[p].level := false;
  end;
  tm_up := false;
  tm_occupancy := 0;
  tm_grant := 0;
  expect_tag := 0;
  release_wire.count := 0;
  undefine release_wire.slot;
  release_wire.level := false;
  release_credit_wire.count := 0;
  undefine release_credit_wire.slot;
  release_credit_wire.level := false;
end;

rule "stop inputs"
  !stop
==>
begin
  stop := true;
end;

rule "idle"
  stop & quiescent()
==>
begin
end;

-- ADMISSION
ruleset m: mask_t do
  rule "admit"
    !stop & block_up
    & (forall p: port_t do return_wire[p].level end)
    & inflight < TAGS
    & bank[bank_of(tail)].entry[entry_of(tail)].state = FREE
    & !(order_valid & order_tag = tail)
  ==>
  begin
    alias en: bank[bank_of(tail)].entry[entry_of(tail)] do
      en.state := LIVE;
      for p: port_t do
        en.mask[p] := in_mask(m, p);
        en.pending[p] := in_mask(m, p);
        en.merged[p] := false;
      end;
      undefine en.snap;
    end;

    -- A request that reaches an engine in reset is lost.
    for p: port_t do
      if in_mask(m, p) & engine[p].up then
        engine[p].held[tail].live := true;
      end;
    end;

    inflight := inflight + 1;
    tail := (tail + 1) % TAGS;
  end;
end;

-- QUARANTINE FORCED END
-- Fires once the allocator has waited the quarantine interval on the tail.
-- Every lookup of that packet still outstanding is overdue from here on.
rule "quarantine forced end"
  inflight < TAGS
  & bank[bank_of(tail)].entry[entry_of(tail)].state = QUAR
  & ((forall p: port_t do owed(tail, p) = 0 | (!QUARANTINE_MARGIN & owed_outside(tail, p) = 0) end)
     | (OVERDUE_ENGINES & overdues > 0))
==>
begin
  if exists p: port_t do owed(tail, p) > 0 end then
    overdues := overdues - 1;
  end;
  for p: port_t do
    mark_overdue(tail, p, QUARANTINE_MARGIN);
  end;
  clear_entry(bank[bank_of(tail)].entry[entry_of(tail)]);
end;

-- ENGINES
ruleset p: port_t; t: tag_t do
  rule "engine returns a lookup"
    engine[p].up & credit_wire[p].level & engine[p].credits > 0
    & engine[p].held[t].live
  ==>
  begin
    push_data(return_wire[p], t, false, engine[p].orphaned);
    engine[p].held[t].live := false;
    engine[p].credits := engine[p].credits - 1;
  end;

  rule "engine returns an overdue lookup"
    engine[p].up & credit_wire[p].level & engine[p].credits > 0
    & engine[p].held[t].stale > 0
  ==>
  begin
    push_data(return_wire[p], t, true, engine[p].orphaned);
    engine[p].held[t].stale := engine[p].held[t].stale - 1;
    engine[p].credits := engine[p].credits - 1;
  end;
end;

ruleset p: port_t do
  rule "engine reset"
    !stop & resets > 0 & engine[p].up & return_wire[p].count < WIRE
  ==>
  begin
  resets := resets - 1;
    engine[p].up := false;
    engine[p].credits := 0;
    engine_discard(p);
    push(return_wire[p], DOWN);
  end;

  rule "engine link up"
    !engine[p].up & return_wire[p].count < WIRE
    & (!LINK_HOLD | (!return_wire[p].level & return_wire[p].count = 0
                     & count_kind(credit_wire[p], CREDIT) = 0))
  ==>
  begin
    engine[p].up := true;
    push(return_wire[p], UP);
  end;

  rule "engine takes a credit-wire message"
    credit_wire[p].count > 0
  ==>
  begin
    switch credit_wire[p].slot[0].kind
    case CREDIT:
      if engine[p].up & credit_wire[p].level then
        assert engine[p].credits < DEPTH "credits: engine credit above buffer depth";
        engine[p].credits := engine[p].credits + 1;
      end;
    case UP:
      credit_wire[p].level := true;
    case DOWN:
      credit_wire[p].level := false;
      engine[p].credits := 0;
      engine_discard(p);
    else
      error "unexpected message on a credit wire";
    end;
    pop(credit_wire[p]);
  end;

  -- BLOCK RETURN SIDE
  rule "block takes a return-wire message"
    return_wire[p].count > 0
  ==>
  var t: tag_t;
  begin
    switch return_wire[p].slot[0].kind
    case DATA:
      if block_up then
        assert return_wire[p].level "unexpected return: engine seen down";
        assert !return_wire[p].slot[0].old "ownership: return from before the core reset taken";
        assert occupancy[p] < DEPTH "credits: return buffer overflow";
        t := return_wire[p].slot[0].tag;
        alias bk: bank[bank_of(t)] do
          bk.queue[bk.count].port := p;
          bk.queue[bk.count].tag := t;
          bk.queue[bk.count].overdue := return_wire[p].slot[0].overdue;
          bk.count := bk.count + 1;
        end;
        occupancy[p] := occupancy[p] + 1;
      end;
    case UP:
      return_wire[p].level := true;
      if block_up then
        grant[p] := DEPTH - occupancy[p];
      end;
    case DOWN:
      return_wire[p].level := false;
      grant[p] := 0;
    else
      error "unexpected message on a return wire";
    end;
    pop(return_wire[p]);
  end;

  rule "block grants a return credit"
    block_up & return_wire[p].level & grant[p] > 0 & credit_wire[p].count < WIRE
  ==>
  begin
    push(credit_wire[p], CREDIT);
    grant[p] := grant[p] - 1;
  end;
end;

-- BANKS
ruleset b: bank_t do
  rule "bank merges a return"
    bank[b].count > 0
  ==>
  begin
    merge(b);
  end;

  rule "bank reads its head"
    !bank[b].rec_valid
    & ((bank[b].entry[bank[b].head].state = LIVE
        & !any_pending(bank[b].entry[bank[b].head].pending))
       | bank[b].entry[bank[b].head].state = TIMED)
  ==>
  var released: flags_t;
  begin
    alias en: bank[b].entry[bank[b].head] do
      if en.state = TIMED & PENDING_AT_ORDER then
        released := en.snap;
      else
        released := en.pending;
      end;
      for p: port_t do
        if en.mask[p] then
          assert en.merged[p] != released[p] "data: lookup both merged and pending, or neither";
        else
          assert !en.merged[p] & !released[p] "data: lookup that was never asked for";
        end;
      end;

      bank[b].rec_valid := true;
      bank[b].rec_tag := bank[b].head * BANKS + b;

      if en.state = TIMED & any_pending(en.pending) then
        en.state := QUAR;
        undefine en.mask;
        undefine en.snap;
        undefine en.merged;
      else
        clear_entry(en);
      end;
    end;
    bank[b].head := (bank[b].head + 1) % ENTRIES;
  end;
end;

-- HEAD-OF-LINE TIMER AND ORDER
-- head_wait is registered, so the timer may expire on a head that has just
-- completed; any live head is allowed here.
rule "timer expires"
  TIMER_ENABLED & !order_valid & inflight > 0
  & bank[bank_of(head)].entry[entry_of(head)].state = LIVE
==>
begin
  order_valid := true;
  order_tag := head;
end;

rule "bank takes the order"
  order_valid
==>
begin
  alias en: bank[bank_of(order_tag)].entry[entry_of(order_tag)] do
    if en.state = LIVE then
      en.state := TIMED;
      en.snap := en.pending;
    end;
  end;
  order_valid := false;
  undefine order_tag;
end;

-- RELEASE
rule "hub takes the head record"
  block_up & release_credit_wire.level & release_credits > 0
  & bank[bank_of(head)].rec_valid & release_wire.count < RWIRE
==>
begin
  alias bk: bank[bank_of(head)] do
    assert bk.rec_tag = head "order: record is not the head";
    rpush_record(release_wire, bk.rec_tag);
    bk.rec_valid := false;
    undefine bk.rec_tag;
  end;
  release_credits := release_credits - 1;
  inflight := inflight - 1;
  head := (head + 1) % TAGS;
end;

rule "block takes a release-credit message"
  release_credit_wire.count > 0
==>
begin
  switch release_credit_wire.slot[0].kind
  case CREDIT:
    if block_up & release_credit_wire.level then
      assert release_credits < RDEPTH "credits: release credit above receiver depth";
      release_credits := release_credits + 1;
    end;
  case UP:
    release_credit_wire.level := true;
  case DOWN:
    release_credit_wire.level := false;
    release_credits := 0;
  else
    error "unexpected message on the release credit wire";
  end;
  rpop(release_credit_wire);
end;

-- TRAFFIC MANAGER
rule "traffic manager takes a release-wire message"
  release_wire.count > 0
==>
begin
  switch release_wire.slot[0].kind
  case DATA:
    assert release_wire.level "unexpected record: block seen down";
    assert release_wire.slot[0].tag = expect_tag "order: record out of tag order, lost or repeated";
    expect_tag := (expect_tag + 1) % TAGS;
    if tm_up then
      assert tm_occupancy < RDEPTH "credits: traffic manager buffer overflow";
      tm_occupancy := tm_occupancy + 1;
    end;
  case UP:
    release_wire.level := true;
    if tm_up then
      tm_grant := RDEPTH - tm_occupancy;
    end;
  case DOWN:
    release_wire.level := false;
    tm_grant := 0;
    expect_tag := 0;
  else
    error "unexpected message on the release wire";
  end;
  rpop(release_wire);
end;

rule "traffic manager consumes a record"
  tm_occupancy > 0
==>
begin
  tm_occupancy := tm_occupancy - 1;
  if tm_up & release_wire.level then
    tm_grant := tm_grant + 1;
  end;
end;

rule "traffic manager grants a credit"
  tm_up & release_wire.level & tm_grant > 0 & release_credit_wire.count < RWIRE
==>
begin
  rpush(release_credit_wire, CREDIT);
  tm_grant := tm_grant - 1;
end;

rule "traffic manager reset"
  !stop & resets > 0 & tm_up & release_credit_wire.count < RWIRE
==>
begin
  resets := resets - 1;
  tm_up := false;
  tm_occupancy := 0;
  tm_grant := 0;
  rpush(release_credit_wire, DOWN);
end;

rule "traffic manager link up"
  !tm_up & release_credit_wire.count < RWIRE
  & (!LINK_HOLD | (!release_credit_wire.level & release_credit_wire.count = 0
                   & rcount_kind(release_wire, DATA) = 0))
==>
begin
  tm_up := true;
  rpush(release_credit_wire, UP);
  if release_wire.level then
    tm_grant := RDEPTH;
  end;
end;

-- CORE RESET
rule "core reset"
  !stop & resets > 0 & block_up & release_wire.count < RWIRE
  & (forall p: port_t do credit_wire[p].count < WIRE end)
==>
begin
  resets := resets - 1;
  block_up := false;
  for b: bank_t do
    for e: entry_t do
      clear_entry(bank[b].entry[e]);
    end;
    bank[b].head := 0;
    bank[b].count := 0;
    undefine bank[b].queue;
    bank[b].rec_valid := false;
    undefine bank[b].rec_tag;
  end;
  for p: port_t do
    occupancy[p] := 0;
    grant[p] := 0;
    push(credit_wire[p], DOWN);
  end;
  tail := 0;
  head := 0;
  inflight := 0;
  order_valid := false;
  undefine order_tag;
  release_credits := 0;
  rpush(release_wire, DOWN);
  for p: port_t do
    engine[p].orphaned := true;
    for i := 0 to WIRE - 1 do
      if i < return_wire[p].count then
        if return_wire[p].slot[i].kind = DATA then
          return_wire[p].slot[i].old := true;
        end;
      end;
    end;
  end;
end;

rule "block link up"
  !block_up & release_wire.count < RWIRE
  & (forall p: port_t do credit_wire[p].count < WIRE end)
  & (!LINK_HOLD
     | ((forall p: port_t do
           !credit_wire[p].level & credit_wire[p].count = 0
           & count_kind(return_wire[p], DATA) = 0
         end)
        & !release_wire.level & release_wire.count = 0
        & rcount_kind(release_credit_wire, CREDIT) = 0))
==>
begin
  block_up := true;
  for p: port_t do
    push(credit_wire[p], UP);
    if return_wire[p].level then
      grant[p] := DEPTH;
    end;
  end;
  rpush(release_wire, UP);
end;

-- INVARIANTS
invariant "credits: return link within buffer depth"
  forall p: port_t do
    engine[p].credits + count_kind(return_wire[p], DATA) + occupancy[p]
      + count_kind(credit_wire[p], CREDIT) + grant[p] <= DEPTH
  end;

invariant "credits: release link within receiver depth"
  release_credits + rcount_kind(release_wire, DATA) + tm_occupancy
    + rcount_kind(release_credit_wire, CREDIT) + tm_grant <= RDEPTH;

invariant "credits: full depth once quiet"
  quiescent() ->
    (release_credits = RDEPTH
     & forall p: port_t do engine[p].credits = DEPTH end);

-- A return that is owed and not overdue always finds its own packet waiting
-- for it, so the tag cannot have been reissued underneath it.
invariant "ownership: every owed return has its pending bit"
  forall t: tag_t do
    forall p: port_t do
      owed(t, p) = 0
      | (owed(t, p) = 1
         & bank[bank_of(t)].entry[entry_of(t)].state != FREE
         & bank[bank_of(t)].entry[entry_of(t)].pending[p])
    end
  end;

invariant "order: in-flight count matches head and tail"
  (head + inflight) % TAGS = tail;

liveness "no deadlock: the block drains once inputs stop"
  !stop | quiescent();
