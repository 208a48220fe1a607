-- ----------------------------------------------------------------------------
-- axi_block.m: AXI messages of one edge block across batches
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Block 0 is the home block of a vertex that both batches touch. Block 1
-- belongs to a second vertex, so that read data of two IDs interleave and
-- two writes share AWID 0. Reads are numbered in allocation order. The first
-- batch uses IDs 0 and 1. The second batch may use any two entries, and it
-- reuses an entry only once the merger has left it, as circular allocation
-- over 64 entries allows.
const
  BATCHES : 2;
  BLOCKS  : 2;
  READS   : 4;   -- BATCHES * BLOCKS
  IDS     : 4;   -- staging entries
  DEPTH   : 4;   -- messages one channel or one memory table can hold

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  batch_t   : 1..BATCHES;
  version_t : 0..BATCHES;
  block_t   : 0..BLOCKS-1;
  read_t    : 0..READS-1;
  id_t      : 0..IDS-1;
  half_t    : 0..1;
  depth_t   : 0..DEPTH;

  -- a data beat names the block and half it was written for
  beat_t : record
    block   : block_t;
    half    : half_t;
    version : version_t;
  end;

  read_state_t  : enum {NOT_SENT, OUTSTANDING, RECEIVED, MERGED};
  write_state_t : enum {NO_WRITE, QUEUED, AW_SENT, W0_SENT, W1_SENT, RESPONDED};

  engine_read_t : record
    state : read_state_t;
    beats : 0..2;
    slot  : array [half_t] of beat_t;
  end;

  ar_t : record
    id    : id_t;
    block : block_t;
  end;

  w_t : record
    data : beat_t;
    last : boolean;
  end;

  memory_read_t : record
    id      : id_t;
    block   : block_t;
    sampled : array [half_t] of boolean;
    data    : array [half_t] of beat_t;
    sent    : 0..2;
  end;

  memory_write_t : record
    aw        : boolean;
    block     : block_t;
    beats     : 0..2;
    data      : array [half_t] of beat_t;
    committed : array [half_t] of boolean;
  end;

var
  -- engine
  rd           : array [read_t] of engine_read_t;
  wr           : array [read_t] of write_state_t;
  merged       : 0..READS;       -- reads merged so far, in allocation order
  tokens_left  : 0..BATCHES;     -- batch-end tokens that have left the merger
  read_batch   : 1..BATCHES+1;   -- batch whose reads the barrier lets out
  ids          : array [read_t] of id_t;
  latest       : array [block_t] of version_t;
  written      : array [block_t] of 0..BATCHES;

  -- channels, oldest message first
  ar_q         : array [0..DEPTH-1] of ar_t;
  ar_count     : depth_t;
  aw_q         : array [0..DEPTH-1] of block_t;
  aw_count     : depth_t;
  w_q          : array [0..DEPTH-1] of w_t;
  w_count      : depth_t;

  -- memory
  mreads       : array [0..DEPTH-1] of memory_read_t;
  mread_count  : depth_t;
  mwrites      : array [0..DEPTH-1] of memory_write_t;
  mwrite_count : depth_t;
  store        : array [block_t] of array [half_t] of beat_t;

  finished     : boolean;

-- ----------------------------------------------------------------------------
-- Allocation of reads
-- ----------------------------------------------------------------------------

function read_batch_of(r: read_t): batch_t;
begin
  return r / BLOCKS + 1;
end;

function read_block(r: read_t): block_t;
begin
  return r % BLOCKS;
end;

function read_id(r: read_t): id_t;
begin
  return ids[r];
end;

function entry_free(r: read_t): boolean;
begin
  return forall i: read_t do (i < r & ids[i] = ids[r]) -> rd[i].state = MERGED end;
end;

-- ----------------------------------------------------------------------------
-- Engine receives
-- ----------------------------------------------------------------------------

procedure engine_r(id: id_t; data: beat_t; last: boolean);
var
  found : boolean;
  r     : read_t;
begin
  found := false;
  for i: read_t do
    if rd[i].state = OUTSTANDING & read_id(i) = id then
      assert !found "two reads outstanding on one ID";
      found := true;
      r := i;
    end;
  end;
  if !found then
    error "read data with no read outstanding on its ID";
  end;
  if last != (rd[r].beats = 1) then
    error "rlast on the wrong beat";
  end;
  rd[r].slot[rd[r].beats] := data;
  rd[r].beats := rd[r].beats + 1;
  if rd[r].beats = 2 then
    rd[r].state := RECEIVED;
  end;
end;

procedure engine_b();
var
  found : boolean;
begin
  found := false;
  for i: read_t do
    if !found & wr[i] != NO_WRITE & wr[i] != QUEUED & wr[i] != RESPONDED then
      if wr[i] != W1_SENT then
        error "write response before the last write beat";
      end;
      wr[i] := RESPONDED;
      found := true;
    end;
  end;
  if !found then
    error "write response with no write outstanding";
  end;
end;

-- ----------------------------------------------------------------------------
-- Engine: read issue, barrier, merger, write issue
-- ----------------------------------------------------------------------------

ruleset r: read_t do
rule "engine sends a read request"
  rd[r].state = NOT_SENT &
  read_batch_of(r) <= read_batch &
  entry_free(r) &
  (r = 0 | rd[r - 1].state != NOT_SENT)
==>
begin
  assert ar_count < DEPTH "read channel bound";
  for i: read_t do
    if (rd[i].state = OUTSTANDING | rd[i].state = RECEIVED) & read_id(i) = read_id(r) then
      error "read request into a slot that is not yet merged";
    end;
  end;
  ar_q[ar_count].id := read_id(r);
  ar_q[ar_count].block := read_block(r);
  ar_count := ar_count + 1;
  rd[r].state := OUTSTANDING;
end;
end;

procedure merge(r: read_t; changed: boolean);
var
  b : block_t;
  k : batch_t;
begin
  b := read_block(r);
  k := read_batch_of(r);
  for h: half_t do
    assert rd[r].slot[h].block = b & rd[r].slot[h].half = h "beat of another block in the read slot";
  end;
  assert rd[r].slot[0].version = rd[r].slot[1].version "beats of one read from two writes";
  assert rd[r].slot[0].version = latest[b] "read returned data older than the last write";
  rd[r].state := MERGED;
  undefine rd[r].slot;
  undefine rd[r].beats;
  merged := merged + 1;
  if changed then
    assert written[b] != k "block written twice in one batch";
    written[b] := k;
    latest[b] := k;
    wr[r] := QUEUED;
  end;
  -- the batch-end token follows the last block of the batch
  if read_block(r) = BLOCKS - 1 then
    tokens_left := tokens_left + 1;
  end;
end;

ruleset r: read_t; changed: boolean do
rule "merger takes the next block"
  merged = r & rd[r].state = RECEIVED
==>
begin
  merge(r, changed);
end;
end;

function batch_writes_done(k: batch_t): boolean;
begin
  for i: read_t do
    if read_batch_of(i) = k & wr[i] != NO_WRITE & wr[i] != RESPONDED then
      return false;
    end;
  end;
  return true;
end;

rule "barrier releases the next batch"
  tokens_left > 0 & batch_writes_done(read_batch)
==>
begin
  tokens_left := tokens_left - 1;
  read_batch := read_batch + 1;
end;

-- The write engine sends one block at a time, AW before its two W beats.
function write_busy(r: read_t): boolean;
begin
  for i: read_t do
    if i < r & (wr[i] = QUEUED | wr[i] = AW_SENT | wr[i] = W0_SENT) then
      return true;
    end;
  end;
  return false;
end;

ruleset r: read_t do
rule "engine sends a write address"
  wr[r] = QUEUED & !write_busy(r)
==>
begin
  assert aw_count < DEPTH "write address channel bound";
  aw_q[aw_count] := read_block(r);
  aw_count := aw_count + 1;
  wr[r] := AW_SENT;
end;

rule "engine sends a write beat"
  wr[r] = AW_SENT | wr[r] = W0_SENT
==>
var
  h : half_t;
begin
  assert w_count < DEPTH "write data channel bound";
  if wr[r] = AW_SENT then
    h := 0;
  else
    h := 1;
  end;
  w_q[w_count].data.block := read_block(r);
  w_q[w_count].data.half := h;
  w_q[w_count].data.version := read_batch_of(r);
  w_q[w_count].last := h = 1;
  w_count := w_count + 1;
  if h = 0 then
    wr[r] := W0_SENT;
  else
    wr[r] := W1_SENT;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Memory
-- ----------------------------------------------------------------------------

rule "memory takes a read request"
  ar_count > 0
==>
begin
  assert mread_count < DEPTH "memory read table bound";
  undefine mreads[mread_count];
  mreads[mread_count].id := ar_q[0].id;
  mreads[mread_count].block := ar_q[0].block;
  mreads[mread_count].sampled[0] := false;
  mreads[mread_count].sampled[1] := false;
  mreads[mread_count].sent := 0;
  mread_count := mread_count + 1;
  for i := 0 to DEPTH - 2 do
    if i + 1 < ar_count then
      ar_q[i] := ar_q[i + 1];
    end;
  end;
  undefine ar_q[ar_count - 1];
  ar_count := ar_count - 1;
end;

-- The memory reads each half of a block at any time between the request and
-- the beat that carries it.
ruleset i: 0..DEPTH-1; h: half_t do
rule "memory reads a half block"
  i < mread_count & !mreads[i].sampled[h]
==>
begin
  mreads[i].sampled[h] := true;
  mreads[i].data[h] := store[mreads[i].block][h];
end;
end;

ruleset i: 0..DEPTH-1 do
rule "memory sends a read beat"
  i < mread_count &
  mreads[i].sampled[mreads[i].sent] &
  (forall j: 0..DEPTH-1 do j < i -> mreads[j].id != mreads[i].id end)
==>
var
  beat : half_t;
begin
  beat := mreads[i].sent;
  engine_r(mreads[i].id, mreads[i].data[beat], beat = 1);
  if beat = 1 then
    for j := 0 to DEPTH - 2 do
      if j >= i & j + 1 < mread_count then
        mreads[j] := mreads[j + 1];
      end;
    end;
    undefine mreads[mread_count - 1];
    mread_count := mread_count - 1;
  else
    mreads[i].sent := 1;
  end;
end;
end;

-- Write data may reach the memory before its address.
function first_without_aw(): depth_t;
begin
  for i := 0 to DEPTH - 1 do
    if i < mwrite_count & !mwrites[i].aw then
      return i;
    end;
  end;
  return mwrite_count;
end;

function first_without_data(): depth_t;
begin
  for i := 0 to DEPTH - 1 do
    if i < mwrite_count & mwrites[i].beats < 2 then
      return i;
    end;
  end;
  return mwrite_count;
end;

procedure new_write(at: depth_t);
begin
  assert at < DEPTH "memory write table bound";
  undefine mwrites[at];
  mwrites[at].aw := false;
  mwrites[at].beats := 0;
  mwrites[at].committed[0] := false;
  mwrites[at].committed[1] := false;
  mwrite_count := mwrite_count + 1;
end;

rule "memory takes a write address"
  aw_count > 0
==>
var
  at : depth_t;
begin
  at := first_without_aw();
  if at = mwrite_count then
    new_write(at);
  end;
  mwrites[at].aw := true;
  mwrites[at].block := aw_q[0];
  for i := 0 to DEPTH - 2 do
    if i + 1 < aw_count then
      aw_q[i] := aw_q[i + 1];
    end;
  end;
  undefine aw_q[aw_count - 1];
  aw_count := aw_count - 1;
end;

rule "memory takes a write beat"
  w_count > 0
==>
var
  at : depth_t;
begin
  at := first_without_data();
  if at = mwrite_count then
    new_write(at);
  end;
  if w_q[0].last != (mwrites[at].beats = 1) then
    error "wlast on the wrong beat";
  end;
  mwrites[at].data[mwrites[at].beats] := w_q[0].data;
  mwrites[at].beats := mwrites[at].beats + 1;
  for i := 0 to DEPTH - 2 do
    if i + 1 < w_count then
      w_q[i] := w_q[i + 1];
    end;
  end;
  undefine w_q[w_count - 1];
  w_count := w_count - 1;
end;

-- Writes with one ID to one address take effect in order, so a write takes
-- effect only once the addresses of all older writes are known. Halves of one
-- write take effect in either order.
ruleset i: 0..DEPTH-1; h: half_t do
rule "memory commits a half block"
  i < mwrite_count & mwrites[i].aw & mwrites[i].beats > h & !mwrites[i].committed[h] &
  (forall j: 0..DEPTH-1 do
     (j < i & mwrites[j].aw) -> (mwrites[j].block != mwrites[i].block | mwrites[j].committed[h])
   end) &
  (forall j: 0..DEPTH-1 do (j < i) -> mwrites[j].aw end)
==>
begin
  mwrites[i].committed[h] := true;
  store[mwrites[i].block][h] := mwrites[i].data[h];
end;
end;

rule "memory sends a write response"
  mwrite_count > 0 & mwrites[0].committed[0] & mwrites[0].committed[1]
==>
begin
  engine_b();
  for j := 0 to DEPTH - 2 do
    if j + 1 < mwrite_count then
      mwrites[j] := mwrites[j + 1];
    end;
  end;
  undefine mwrites[mwrite_count - 1];
  mwrite_count := mwrite_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Initial state
-- ----------------------------------------------------------------------------

ruleset second: id_t; offset: 1..IDS-1 do
startstate "reset"
begin
  ids[0] := 0;
  ids[1] := 1;
  ids[2] := second;
  ids[3] := (second + offset) % IDS;
  for r: read_t do
    rd[r].state := NOT_SENT;
    rd[r].beats := 0;
    undefine rd[r].slot;
    wr[r] := NO_WRITE;
  end;
  merged := 0;
  tokens_left := 0;
  read_batch := 1;
  for b: block_t do
    latest[b] := 0;
    written[b] := 0;
    for h: half_t do
      store[b][h].block := b;
      store[b][h].half := h;
      store[b][h].version := 0;
    end;
  end;
  undefine ar_q;
  ar_count := 0;
  undefine aw_q;
  aw_count := 0;
  undefine w_q;
  w_count := 0;
  undefine mreads;
  mread_count := 0;
  undefine mwrites;
  mwrite_count := 0;
  finished := false;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function done(): boolean;
begin
  return read_batch = BATCHES + 1 & mread_count = 0 & mwrite_count = 0 &
         ar_count = 0 & aw_count = 0 & w_count = 0;
end;

invariant "memory holds the last write of every block"
  done() -> (forall b: block_t do forall h: half_t do
               store[b][h].block = b & store[b][h].half = h & store[b][h].version = latest[b]
             end end);

cover "read of the second batch returns the first batch's write"
  rd[2].state = RECEIVED & written[0] = 1 & rd[2].slot[0].version = 1;

cover "read beats of two IDs interleaved"
  exists i: 0..DEPTH-1 do exists j: 0..DEPTH-1 do
    i < mread_count & j < mread_count & i != j & mreads[i].sent = 1 & mreads[j].sent = 1
  end end;

cover "write data ahead of its address"
  mwrite_count > 0 & !mwrites[mwrite_count - 1].aw;

cover "second batch reuses an entry of the first"
  ids[3] = 0 & rd[3].state = OUTSTANDING;

cover "halves of one write take effect out of order"
  exists i: 0..DEPTH-1 do
    i < mwrite_count & mwrites[i].committed[1] & !mwrites[i].committed[0]
  end;

-- The end of the run toggles a flag so that it is not taken for a deadlock.
rule "run complete"
  done()
==>
begin
  finished := !finished;
end;
