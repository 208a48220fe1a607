-- ----------------------------------------------------------------------------
-- staging.m: cycle-level model of the block merger staging entries
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ENTRIES     : 4;   -- staging entries (64 in the design)
  PARK        : 2;   -- updates parked in one entry (15)
  CAPACITY    : 3;   -- destinations in one block (15)
  LOWER       : 2;   -- destinations left in the lower block of a split (8)
  VERTICES    : 2;
  MAX_DST     : 9;
  KEYS        : 5;   -- {source, destination} pairs the stream can carry
  RECORDS     : 3;   -- surviving records in one batch
  BATCHES     : 2;
  POINTERS    : 2;   -- free blocks the host can send
  FREE_SLOTS  : 1;   -- free list depth (256)
  QUEUE       : 2;   -- merged blocks in the output queue
  WRITES      : 6;   -- writes waiting for their response
  CHAIN_BLOCK : 3;   -- pool block already linked in the initial image
  POOL        : 3;   -- POINTERS + 1
  ADDRS       : 5;   -- VERTICES + POOL

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  entry_t   : 0..ENTRIES-1;
  vertex_t  : 0..VERTICES-1;
  dst_t     : 0..MAX_DST;
  pool_t    : 0..POOL;
  addr_t    : 0..ADDRS-1;
  batch_t   : 1..BATCHES;
  step_t    : 1..BATCHES+1;

  block_t : record
    count : 0..CAPACITY;
    dst   : array [1..CAPACITY] of dst_t;
    next  : pool_t;
  end;

  update_t : record
    dst    : dst_t;
    insert : boolean;
  end;

  entry_state_t : enum {FREE, OPEN, CLOSED};
  entry_kind_t  : enum {FIRST, CONTINUATION, TOKEN};

  entry_rec_t : record
    state  : entry_state_t;
    kind   : entry_kind_t;
    vertex : vertex_t;
    batch  : batch_t;
    count  : 0..PARK;
    update : array [1..PARK] of update_t;
  end;

  -- The slot carries the data the memory sampled from ISSUED on. The staging
  -- RAM holds it only from FULL on.
  slot_state_t : enum {IDLE, QUEUED, ISSUED, HALF, FULL};

  slot_t : record
    state : slot_state_t;
    addr  : addr_t;
    data  : block_t;
  end;

  request_t : record
    valid : boolean;
    id    : entry_t;
    addr  : addr_t;
  end;

  write_t : record
    addr : addr_t;
    data : block_t;
  end;

  record_t : record
    valid  : boolean;
    token  : boolean;
    vertex : vertex_t;
    dst    : dst_t;
    insert : boolean;
  end;

  merger_t : record
    head        : entry_t;
    batch       : step_t;
    active      : boolean;
    vertex      : vertex_t;
    index       : 0..PARK+1;
    chain       : boolean;
    cur_valid   : boolean;
    cur_dirty   : boolean;
    cur_addr    : addr_t;
    cur         : block_t;
    pend_valid  : boolean;
    pend_addr   : addr_t;
    pend        : block_t;
    last_dst    : dst_t;
    last_vertex : 0..VERTICES;
  end;

  state_t : record
    -- sort path output and the stream it draws from
    up          : record_t;
    gen_batch   : step_t;
    gen_last    : 0..KEYS;
    gen_count   : 0..RECORDS;

    -- parker
    alloc       : entry_t;
    open_valid  : boolean;
    open        : entry_t;
    open_vertex : vertex_t;
    park_batch  : step_t;

    -- staging tables
    ent         : array [entry_t] of entry_rec_t;
    slot        : array [entry_t] of slot_t;

    -- read engine
    rq          : array [entry_t] of entry_t;
    rq_count    : 0..ENTRIES;
    ar          : request_t;
    chain       : request_t;
    read_batch  : step_t;
    tokens_left : 0..BATCHES;

    -- merger and write path
    m           : merger_t;
    fl_stall    : boolean;
    oq          : array [0..QUEUE-1] of write_t;
    oq_count    : 0..QUEUE;
    w_valid     : boolean;
    w_beats     : 0..2;

    -- memory
    r_valid     : boolean;
    r_id        : entry_t;
    wq          : array [0..WRITES-1] of write_t;
    wq_count    : 0..WRITES;
    b_valid     : boolean;

    -- free list and host
    fl          : array [0..FREE_SLOTS-1] of pool_t;
    fl_count    : 0..FREE_SLOTS;
    pointer     : pool_t;
    host_next   : 1..POINTERS+1;
    host_out    : 0..FREE_SLOTS;
    credit      : boolean;

    -- summaries
    sum_due     : 0..BATCHES;
    sum_sent    : 0..BATCHES;

    -- memory contents, reference and end of run
    mem         : array [addr_t] of block_t;
    written     : array [addr_t] of 0..BATCHES;
    ref         : array [vertex_t] of array [1..MAX_DST] of boolean;
    finished    : boolean;
  end;

var
  s : state_t;

-- ----------------------------------------------------------------------------
-- Stream keys, ascending by {source, destination}
-- ----------------------------------------------------------------------------

function key_vertex(k: 1..KEYS): vertex_t;
begin
  if k <= 3 then
    return 0;
  end;
  return 1;
end;

function key_dst(k: 1..KEYS): dst_t;
begin
  switch k
    case 1: return 1;
    case 2: return 5;
    case 3: return 9;
    case 4: return 1;
  end;
  return 6;
end;

-- ----------------------------------------------------------------------------
-- Blocks
-- ----------------------------------------------------------------------------

function pool_addr(p: pool_t): addr_t;
begin
  assert p != 0 "chain index 0 followed";
  return VERTICES + p - 1;
end;

function find(b: block_t; d: dst_t): 0..CAPACITY;
begin
  for i := 1 to CAPACITY do
    if i <= b.count & b.dst[i] = d then
      return i;
    end;
  end;
  return 0;
end;

procedure remove_dst(var b: block_t; at: 1..CAPACITY);
begin
  for i := 1 to CAPACITY - 1 do
    if i >= at then
      b.dst[i] := b.dst[i + 1];
    end;
  end;
  b.dst[CAPACITY] := 0;
  b.count := b.count - 1;
end;

procedure insert_dst(var b: block_t; d: dst_t);
var
  at : 1..CAPACITY;
begin
  at := b.count + 1;
  for i := CAPACITY to 1 by -1 do
    if i <= b.count & d < b.dst[i] then
      at := i;
    end;
  end;
  for i := CAPACITY to 2 by -1 do
    if i > at then
      b.dst[i] := b.dst[i - 1];
    end;
  end;
  b.dst[at] := d;
  b.count := b.count + 1;
end;

-- latest content of a block: the newest write still queued, else memory
function latest(o: state_t; a: addr_t): block_t;
var
  b : block_t;
begin
  b := o.mem[a];
  for i := 0 to WRITES - 1 do
    if i < o.wq_count & o.wq[i].addr = a then
      b := o.wq[i].data;
    end;
  end;
  for i := 0 to QUEUE - 1 do
    if i < o.oq_count & o.oq[i].addr = a then
      b := o.oq[i].data;
    end;
  end;
  return b;
end;

function write_pending(o: state_t; a: addr_t): boolean;
begin
  for i := 0 to WRITES - 1 do
    if i < o.wq_count & o.wq[i].addr = a then
      return true;
    end;
  end;
  for i := 0 to QUEUE - 1 do
    if i < o.oq_count & o.oq[i].addr = a then
      return true;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Parker input and end of run
-- ----------------------------------------------------------------------------

function parker_accepts(o: state_t): boolean;
begin
  if !o.up.valid then
    return false;
  end;
  if !o.up.token & o.open_valid then
    if o.open_vertex = o.up.vertex & o.ent[o.open].count < PARK then
      return true;
    end;
  end;
  return o.ent[o.alloc].state = FREE;
end;

function done(o: state_t): boolean;
begin
  return o.gen_batch > BATCHES & !o.up.valid & o.sum_sent = BATCHES;
end;

-- ----------------------------------------------------------------------------
-- Merger
-- ----------------------------------------------------------------------------

procedure free_entry(var n: state_t; e: entry_t);
begin
  undefine n.ent[e];
  n.ent[e].state := FREE;
end;

procedure push_block(var n: state_t; a: addr_t; b: block_t; batch: batch_t);
begin
  assert n.written[a] != batch "block written twice in one batch";
  assert n.oq_count < QUEUE "output queue overflow";
  n.written[a] := batch;
  n.oq[n.oq_count].addr := a;
  n.oq[n.oq_count].data := b;
  n.oq_count := n.oq_count + 1;
end;

procedure close_vertex(var n: state_t);
begin
  n.m.active := false;
  undefine n.m.vertex;
  undefine n.m.index;
  undefine n.m.chain;
  undefine n.m.last_dst;
  n.m.cur_valid := false;
  undefine n.m.cur_dirty;
  undefine n.m.cur_addr;
  undefine n.m.cur;
  n.m.pend_valid := false;
  undefine n.m.pend_addr;
  undefine n.m.pend;
end;

procedure load_slot(var n: state_t; o: state_t; e: entry_t);
begin
  assert o.slot[e].data = latest(o, o.slot[e].addr) "block read older than its last write";
  n.m.cur_valid := true;
  n.m.cur_dirty := false;
  n.m.cur_addr := o.slot[e].addr;
  n.m.cur := o.slot[e].data;
  undefine n.slot[e];
  n.slot[e].state := IDLE;
end;

procedure split(var n: state_t; o: state_t; d: dst_t);
var
  all        : array [1..CAPACITY+1] of dst_t;
  at         : 1..CAPACITY+1;
  j          : 1..CAPACITY+2;
  placed     : boolean;
  b          : block_t;
  lower      : block_t;
  upper      : block_t;
  p          : pool_t;
  lower_done : boolean;
begin
  b := o.m.cur;
  j := 1;
  placed := false;
  at := CAPACITY + 1;
  for i := 1 to CAPACITY do
    if !placed & d < b.dst[i] then
      all[j] := d;
      at := j;
      j := j + 1;
      placed := true;
    end;
    all[j] := b.dst[i];
    j := j + 1;
  end;
  if !placed then
    all[CAPACITY + 1] := d;
  end;

  lower_done := at >= LOWER;
  if o.fl_count = 0 then
    n.fl_stall := true;
  elsif lower_done & o.oq_count >= QUEUE then
    return;
  else
    p := o.fl[0];
    for i := 0 to FREE_SLOTS - 1 do
      if i + 1 < n.fl_count then
        n.fl[i] := n.fl[i + 1];
      end;
    end;
    undefine n.fl[n.fl_count - 1];
    n.fl_count := n.fl_count - 1;
    n.credit := true;

    lower.count := LOWER;
    upper.count := CAPACITY + 1 - LOWER;
    for i := 1 to CAPACITY do
      lower.dst[i] := 0;
      upper.dst[i] := 0;
      if i <= LOWER then
        lower.dst[i] := all[i];
      end;
      if i <= CAPACITY + 1 - LOWER then
        upper.dst[i] := all[LOWER + i];
      end;
    end;
    lower.next := p;
    upper.next := b.next;

    if lower_done then
      push_block(n, o.m.cur_addr, lower, o.m.batch);
      n.m.cur_addr := pool_addr(p);
      n.m.cur := upper;
    else
      assert !o.m.pend_valid "second pending block";
      n.m.cur := lower;
      n.m.pend_valid := true;
      n.m.pend_addr := pool_addr(p);
      n.m.pend := upper;
    end;
    n.m.cur_dirty := true;
    n.m.index := o.m.index + 1;
    n.m.last_dst := d;
  end;
end;

procedure apply(var n: state_t; o: state_t; u: update_t);
var
  b  : block_t;
  at : 0..CAPACITY;
begin
  b := o.m.cur;
  at := find(b, u.dst);
  if !u.insert | at != 0 | b.count < CAPACITY then
    if !u.insert & at != 0 then
      remove_dst(b, at);
      n.m.cur_dirty := true;
    elsif u.insert & at = 0 then
      insert_dst(b, u.dst);
      n.m.cur_dirty := true;
    end;
    n.m.cur := b;
    n.m.index := o.m.index + 1;
    n.m.last_dst := u.dst;
  else
    split(n, o, u.dst);
  end;
end;

procedure step_block(var n: state_t; o: state_t; e: entry_t; u: update_t);
var
  b : block_t;
begin
  b := o.m.cur;

  -- membership: the update lies past the current block
  if b.next != 0 & (b.count = 0 | u.dst > b.dst[b.count]) then
    if o.m.cur_dirty & o.oq_count >= QUEUE then
      return;
    end;
    if o.m.cur_dirty then
      push_block(n, o.m.cur_addr, b, o.m.batch);
    end;
    if o.m.pend_valid then
      n.m.cur_addr := o.m.pend_addr;
      n.m.cur := o.m.pend;
      n.m.cur_dirty := true;
      n.m.pend_valid := false;
      undefine n.m.pend_addr;
      undefine n.m.pend;
    else
      assert o.slot[e].state = IDLE "chain read into a busy read slot";
      n.chain.valid := true;
      n.chain.id := e;
      n.chain.addr := pool_addr(b.next);
      n.slot[e].state := QUEUED;
      n.slot[e].addr := pool_addr(b.next);
      n.m.chain := true;
      n.m.cur_valid := false;
      undefine n.m.cur_dirty;
      undefine n.m.cur_addr;
      undefine n.m.cur;
    end;
  else
    apply(n, o, u);
  end;
end;

procedure merger(var n: state_t; o: state_t);
var
  e : entry_t;
  v : vertex_t;
  u : update_t;
begin
  e := o.m.head;
  n.fl_stall := false;

  -- first entry of a vertex, or the batch-end token
  if !o.m.active then
    if o.ent[e].state = CLOSED then
      switch o.ent[e].kind
        case FIRST:
          if o.slot[e].state = FULL then
            v := o.ent[e].vertex;
            assert o.ent[e].batch = o.m.batch "entry taken out of batch order";
            assert o.m.last_vertex <= v "vertices out of order";
            assert o.slot[e].addr = v "home read of another block";
            load_slot(n, o, e);
            n.m.active := true;
            n.m.vertex := v;
            n.m.index := 1;
            n.m.chain := false;
            n.m.last_dst := 0;
            n.m.last_vertex := v + 1;
          end;
        case CONTINUATION:
          error "continuation entry with no vertex open";
        case TOKEN:
          assert o.ent[e].batch = o.m.batch "token out of batch order";
          free_entry(n, e);
          n.m.head := (e + 1) % ENTRIES;
          n.m.batch := o.m.batch + 1;
          n.m.last_vertex := 0;
          n.tokens_left := o.tokens_left + 1;
      end;
    end;

  -- chain block arriving in the merger's own entry
  elsif o.m.chain then
    if o.slot[e].state = FULL then
      load_slot(n, o, e);
      n.m.chain := false;
    end;

  -- next entry continues the vertex, or the vertex ends
  elsif o.m.index = 0 then
    if o.ent[e].state = CLOSED then
      if o.ent[e].kind = CONTINUATION then
        assert o.ent[e].vertex = o.m.vertex & o.ent[e].batch = o.m.batch "continuation of another vertex";
        n.m.index := 1;
      elsif o.m.cur_valid then
        if !o.m.cur_dirty then
          n.m.cur_valid := false;
          undefine n.m.cur_dirty;
          undefine n.m.cur_addr;
          undefine n.m.cur;
        elsif o.oq_count < QUEUE then
          push_block(n, o.m.cur_addr, o.m.cur, o.m.batch);
          n.m.cur_valid := false;
          undefine n.m.cur_dirty;
          undefine n.m.cur_addr;
          undefine n.m.cur;
        end;
      elsif o.m.pend_valid then
        if o.oq_count < QUEUE then
          push_block(n, o.m.pend_addr, o.m.pend, o.m.batch);
          n.m.pend_valid := false;
          undefine n.m.pend_addr;
          undefine n.m.pend;
        end;
      else
        close_vertex(n);
      end;
    end;

  -- leave a finished entry
  elsif o.m.index > o.ent[e].count then
    free_entry(n, e);
    n.m.head := (e + 1) % ENTRIES;
    n.m.index := 0;

  -- one update
  else
    assert o.m.cur_valid "update with no current block";
    u := o.ent[e].update[o.m.index];
    assert u.dst > o.m.last_dst "updates of a vertex out of order";
    step_block(n, o, e, u);
  end;
end;

-- ----------------------------------------------------------------------------
-- Read engine
-- ----------------------------------------------------------------------------

procedure read_engine(var n: state_t; o: state_t);
var
  h : entry_t;
begin
  if o.ar.valid then
    return;
  end;

  -- A chain read goes ahead of the home reads and is not held by the barrier.
  -- Queued behind a home read of the next batch it would never leave.
  if o.chain.valid then
    n.ar := o.chain;
    undefine n.chain;
    n.chain.valid := false;
  elsif o.rq_count > 0 & o.ent[o.rq[0]].batch <= o.read_batch then
    h := o.rq[0];
    n.ar.valid := true;
    n.ar.id := h;
    n.ar.addr := o.slot[h].addr;
    for i := 0 to ENTRIES - 2 do
      if i + 1 < n.rq_count then
        n.rq[i] := n.rq[i + 1];
      end;
    end;
    undefine n.rq[n.rq_count - 1];
    n.rq_count := n.rq_count - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Parker
-- ----------------------------------------------------------------------------

procedure parker(var n: state_t; o: state_t);
var
  a : entry_t;
  c : 1..PARK;
begin
  if !parker_accepts(o) then
    return;
  end;
  a := o.alloc;

  -- batch-end token
  if o.up.token then
    if o.open_valid then
      n.ent[o.open].state := CLOSED;
    end;
    undefine n.ent[a];
    n.ent[a].state := CLOSED;
    n.ent[a].kind := TOKEN;
    n.ent[a].batch := o.park_batch;
    n.ent[a].count := 0;
    n.alloc := (a + 1) % ENTRIES;
    n.open_valid := false;
    undefine n.open;
    undefine n.open_vertex;
    n.park_batch := o.park_batch + 1;

  -- next update of the open entry
  elsif o.open_valid & o.open_vertex = o.up.vertex & o.ent[o.open].count < PARK then
    c := o.ent[o.open].count + 1;
    n.ent[o.open].count := c;
    n.ent[o.open].update[c].dst := o.up.dst;
    n.ent[o.open].update[c].insert := o.up.insert;

  -- new entry, which closes the open one
  else
    undefine n.ent[a];
    n.ent[a].state := OPEN;
    n.ent[a].vertex := o.up.vertex;
    n.ent[a].batch := o.park_batch;
    n.ent[a].count := 1;
    n.ent[a].update[1].dst := o.up.dst;
    n.ent[a].update[1].insert := o.up.insert;
    if o.open_valid & o.open_vertex = o.up.vertex then
      n.ent[a].kind := CONTINUATION;
    else
      n.ent[a].kind := FIRST;
      assert o.slot[a].state = IDLE "read slot of a reused entry still busy";
      n.slot[a].state := QUEUED;
      n.slot[a].addr := o.up.vertex;
      n.rq[n.rq_count] := a;
      n.rq_count := n.rq_count + 1;
    end;
    if o.open_valid then
      n.ent[o.open].state := CLOSED;
    end;
    n.open_valid := true;
    n.open := a;
    n.open_vertex := o.up.vertex;
    n.alloc := (a + 1) % ENTRIES;
  end;
end;

-- ----------------------------------------------------------------------------
-- Final memory check
-- ----------------------------------------------------------------------------

function chain_matches(o: state_t; v: vertex_t): boolean;
var
  a     : addr_t;
  b     : block_t;
  seen  : array [1..MAX_DST] of boolean;
  last  : dst_t;
  steps : 0..ADDRS;
begin
  for d := 1 to MAX_DST do
    seen[d] := false;
  end;
  a := v;
  last := 0;
  steps := 0;
  while true do
    b := o.mem[a];
    for i := 1 to CAPACITY do
      if i <= b.count then
        if b.dst[i] <= last then
          return false;
        end;
        last := b.dst[i];
        seen[last] := true;
      elsif b.dst[i] != 0 then
        return false;
      end;
    end;
    if b.next = 0 then
      for d := 1 to MAX_DST do
        if seen[d] != o.ref[v][d] then
          return false;
        end;
      end;
      return true;
    end;
    if steps = ADDRS then
      return false;
    end;
    steps := steps + 1;
    a := pool_addr(b.next);
  end;
end;

-- ----------------------------------------------------------------------------
-- Initial state
-- ----------------------------------------------------------------------------

procedure set_block(var b: block_t; c: 0..CAPACITY; d1: dst_t; d2: dst_t; d3: dst_t; next: pool_t);
begin
  b.count := c;
  b.dst[1] := d1;
  b.dst[2] := d2;
  b.dst[3] := d3;
  b.next := next;
end;

startstate "reset"
begin
  undefine s;

  s.up.valid := false;
  s.gen_batch := 1;
  s.gen_last := 0;
  s.gen_count := 0;

  s.alloc := 0;
  s.open_valid := false;
  s.park_batch := 1;
  for e: entry_t do
    s.ent[e].state := FREE;
    s.slot[e].state := IDLE;
  end;

  s.rq_count := 0;
  s.ar.valid := false;
  s.chain.valid := false;
  s.read_batch := 1;
  s.tokens_left := 0;

  s.m.head := 0;
  s.m.batch := 1;
  s.m.active := false;
  s.m.cur_valid := false;
  s.m.pend_valid := false;
  s.m.last_vertex := 0;
  s.fl_stall := false;
  s.oq_count := 0;
  s.w_valid := false;
  s.w_beats := 0;

  s.r_valid := false;
  s.wq_count := 0;
  s.b_valid := false;

  s.fl_count := 0;
  s.pointer := 0;
  s.host_next := 1;
  s.host_out := 0;
  s.credit := false;

  s.sum_due := 0;
  s.sum_sent := 0;
  s.finished := false;

  for a: addr_t do
    set_block(s.mem[a], 0, 0, 0, 0, 0);
    s.written[a] := 0;
  end;
  set_block(s.mem[0], 3, 2, 4, 6, CHAIN_BLOCK);
  set_block(s.mem[1], 3, 3, 5, 7, 0);
  set_block(s.mem[pool_addr(CHAIN_BLOCK)], 1, 8, 0, 0, 0);
  for v: vertex_t do
    for d := 1 to MAX_DST do
      s.ref[v][d] := false;
    end;
  end;
  s.ref[0][2] := true;
  s.ref[0][4] := true;
  s.ref[0][6] := true;
  s.ref[0][8] := true;
  s.ref[1][3] := true;
  s.ref[1][5] := true;
  s.ref[1][7] := true;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle of the block path
-- ----------------------------------------------------------------------------

-- Every unit reads the registers as they were at the clock edge (o) and
-- writes their next values (s), so units see each other one cycle late.
rule "cycle"
  true
==>
var
  o : state_t;
begin
  o := s;

  -- credit pulse of the last cycle reaches the host
  if o.credit then
    s.credit := false;
    s.host_out := s.host_out - 1;
  end;

  -- write response
  if o.b_valid then
    s.b_valid := false;
  end;

  -- write channel register, two beats per block
  if !o.w_valid & o.oq_count > 0 then
    s.w_valid := true;
    s.w_beats := o.w_beats + 1;
  end;

  merger(s, o);
  read_engine(s, o);
  parker(s, o);
  if parker_accepts(o) then
    undefine s.up;
    s.up.valid := false;
  end;

  -- free-block record from the ingress
  if o.pointer != 0 then
    assert s.fl_count < FREE_SLOTS "free list overflow";
    s.fl[s.fl_count] := o.pointer;
    s.fl_count := s.fl_count + 1;
    s.pointer := 0;
  end;

  -- read data beat into the read slot of its ID
  if o.r_valid then
    if o.slot[o.r_id].state = ISSUED then
      s.slot[o.r_id].state := HALF;
    else
      assert o.slot[o.r_id].state = HALF "read data for an idle slot";
      s.slot[o.r_id].state := FULL;
    end;
    s.r_valid := false;
    undefine s.r_id;
  end;

  -- barrier and summary
  if o.tokens_left > 0 & o.oq_count = 0 & o.wq_count = 0 & !o.b_valid then
    assert o.read_batch + o.tokens_left = o.m.batch "barrier released for another batch";
    s.tokens_left := s.tokens_left - 1;
    s.read_batch := o.read_batch + 1;
    s.sum_due := o.sum_due + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Environment, acting between clock edges on the interface registers
-- ----------------------------------------------------------------------------

ruleset offer: 1..2*KEYS+1 do
rule "sort path presents a record"
  !s.up.valid & s.gen_batch <= BATCHES &
  (offer = 2 * KEYS + 1 | ((offer + 1) / 2 > s.gen_last & s.gen_count < RECORDS))
==>
var
  k : 1..KEYS;
begin
  s.up.valid := true;
  if offer = 2 * KEYS + 1 then
    s.up.token := true;
    s.gen_batch := s.gen_batch + 1;
    s.gen_last := 0;
    s.gen_count := 0;
  else
    k := (offer + 1) / 2;
    s.up.token := false;
    s.up.vertex := key_vertex(k);
    s.up.dst := key_dst(k);
    s.up.insert := offer % 2 = 1;
    s.gen_last := k;
    s.gen_count := s.gen_count + 1;
    s.ref[key_vertex(k)][key_dst(k)] := offer % 2 = 1;
  end;
end;
end;

-- The memory samples a read when it takes the request and commits a write
-- when it returns the response, the widest window AXI allows.
rule "memory takes a read request"
  s.ar.valid
==>
begin
  assert s.slot[s.ar.id].state = QUEUED "read issued for an idle slot";
  assert !write_pending(s, s.ar.addr) "read overtakes a write to its block";
  s.slot[s.ar.id].state := ISSUED;
  s.slot[s.ar.id].data := s.mem[s.ar.addr];
  undefine s.ar;
  s.ar.valid := false;
end;

ruleset e: entry_t do
rule "memory returns a read beat"
  !s.r_valid & (s.slot[e].state = ISSUED | s.slot[e].state = HALF)
==>
begin
  s.r_valid := true;
  s.r_id := e;
end;
end;

rule "memory takes a write beat"
  s.w_valid
==>
begin
  s.w_valid := false;
  if s.w_beats = 2 then
    assert s.wq_count < WRITES "write queue bound";
    s.wq[s.wq_count] := s.oq[0];
    s.wq_count := s.wq_count + 1;
    for i := 0 to QUEUE - 2 do
      if i + 1 < s.oq_count then
        s.oq[i] := s.oq[i + 1];
      end;
    end;
    undefine s.oq[s.oq_count - 1];
    s.oq_count := s.oq_count - 1;
    s.w_beats := 0;
  end;
end;

rule "memory returns a write response"
  s.wq_count > 0 & !s.b_valid
==>
begin
  s.mem[s.wq[0].addr] := s.wq[0].data;
  for i := 0 to WRITES - 2 do
    if i + 1 < s.wq_count then
      s.wq[i] := s.wq[i + 1];
    end;
  end;
  undefine s.wq[s.wq_count - 1];
  s.wq_count := s.wq_count - 1;
  s.b_valid := true;
end;

-- rule H1: pointers sent minus credits seen stay within the free list
rule "host sends a free block"
  s.pointer = 0 & s.host_next <= POINTERS & s.host_out < FREE_SLOTS
==>
begin
  s.pointer := s.host_next;
  s.host_next := s.host_next + 1;
  s.host_out := s.host_out + 1;
end;

rule "host takes a summary"
  s.sum_sent < s.sum_due
==>
begin
  s.sum_sent := s.sum_sent + 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "free list within the pointers outstanding"
  s.fl_count <= s.host_out;

invariant "read slot busy only for an entry in use"
  forall e: entry_t do s.ent[e].state = FREE -> s.slot[e].state = IDLE end;

invariant "open entry belongs to the vertex being parked"
  s.open_valid -> (s.ent[s.open].state = OPEN & s.ent[s.open].kind != TOKEN &
                   s.ent[s.open].vertex = s.open_vertex);

invariant "entry under the merger belongs to the vertex being merged"
  (s.m.active & s.m.index > 0) ->
    (s.ent[s.m.head].state = CLOSED & s.ent[s.m.head].kind != TOKEN &
     s.ent[s.m.head].vertex = s.m.vertex);

invariant "final memory matches the reference"
  done(s) -> (forall v: vertex_t do chain_matches(s, v) end);

invariant "idle after the last summary"
  done(s) -> (s.oq_count = 0 & s.wq_count = 0 & !s.m.active & s.rq_count = 0 &
              (forall e: entry_t do s.ent[e].state = FREE end));

-- ----------------------------------------------------------------------------
-- Cases the run must reach
-- ----------------------------------------------------------------------------

function all_entries_used(o: state_t): boolean;
begin
  return forall e: entry_t do o.ent[e].state != FREE end;
end;

function reads_held(o: state_t): boolean;
begin
  return o.rq_count > 0 & o.ent[o.rq[0]].batch > o.read_batch;
end;

cover "chain read while every entry is in use and the barrier holds reads"
  s.m.active & s.m.chain & all_entries_used(s) & reads_held(s);

cover "chain read from a continuation entry"
  s.m.active & s.m.chain & s.ent[s.m.head].kind = CONTINUATION;

cover "split waits for a free block while every entry is in use"
  s.fl_stall & all_entries_used(s);

cover "second split of a batch waits for a free block"
  s.fl_stall & s.host_next = 2 & s.pointer = 0 & s.m.batch = 1;

cover "pending block with a full output queue"
  s.m.active & s.m.pend_valid & s.oq_count = QUEUE;

cover "token of an empty batch left before the barrier released"
  s.tokens_left = 2;

cover "home read of the second batch returns a block the first batch wrote"
  exists e: entry_t do
    s.slot[e].state = FULL & s.ent[e].state != FREE & s.ent[e].kind = FIRST &
    s.ent[e].batch = 2 & s.written[s.slot[e].addr] = 1
  end;

cover "read beats of two IDs interleaved"
  exists e: entry_t do exists f: entry_t do
    e != f & s.slot[e].state = HALF & s.slot[f].state = HALF
  end end;

cover "vertex run across a continuation entry"
  s.m.active & s.m.index > 0 & s.ent[s.m.head].kind = CONTINUATION;

-- ----------------------------------------------------------------------------
-- End of a run
-- ----------------------------------------------------------------------------

-- A state whose every successor is itself is reported as a deadlock. The two
-- ends of a run toggle a flag so that they are not. The host holds only
-- POINTERS free blocks, and a run that needs more has reached the end of what
-- the model can show, which is not a hang of the design.
rule "run complete"
  done(s) | (s.fl_stall & s.host_next > POINTERS & s.fl_count = 0 & s.pointer = 0)
==>
begin
  s.finished := !s.finished;
end;
