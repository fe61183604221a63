-- -----------------------------------------------------------------------------
-- htc_messages.m  Cell location and ordering protocol
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Configuration
-- -----------------------------------------------------------------------------

const
  QUEUES      : 2;
  BLOCKS      : 6;
  CELLS       : 4;      -- arrivals per queue
  RING        : 4;      -- ring entries per queue, RING - 1 usable
  RING_HELD   : 3;      -- reservations a queue may hold
  GROUP       : 2;      -- reservations returned together
  TAGS        : 2;
  RESERVE     : 1;
  WB_CAP      : 2;
  OUTSTANDING : 2;
  REQUESTS    : 2;      -- requests the TM keeps waiting, at most OUTSTANDING
  LOOKAHEAD   : 4;
  CUT_THROUGH : false;  -- final revision, full blocks relink on an empty ring
  LATE_RETURN : false;  -- reservations come back after the read, not with it

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  queue_t  : scalarset(QUEUES);
  block_t  : scalarset(BLOCKS);
  tag_t    : scalarset(TAGS);
  seq_t    : 0..CELLS-1;
  index_t  : 0..RING-1;
  group_t  : 0..RING/GROUP-1;
  count_t  : 0..2*CELLS+2;

  cell_t : record
    queue : queue_t;
    seq   : seq_t;
  end;

  place_t : enum {FREE, TAIL, WAITING, WRITING, HEAD};
  fate_t  : enum {UNSENT, HELD, DROPPED, REQUESTED, DEPARTED};
  tagst_t : enum {IDLE, READING};

  entry_t : record
    block : block_t;
    queue : queue_t;
    half  : boolean;
  end;

  flight_t : record
    block : block_t;
    queue : queue_t;
    index : index_t;
  end;

  stored_t : record
    data     : array[0..1] of cell_t;
    accepted : boolean;
  end;

  request_t : record
    queue  : queue_t;
    seq    : seq_t;
    closed : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- traffic manager
  arrived  : array[queue_t] of 0..CELLS;
  fate     : array[queue_t] of array[seq_t] of fate_t;
  requests : array[0..OUTSTANDING-1] of request_t;
  rcount   : 0..OUTSTANDING;

  -- enqueue and close requests
  tail_valid : array[queue_t] of boolean;
  tail_block : array[queue_t] of block_t;
  dropping   : array[queue_t] of boolean;
  pending    : 0..BLOCKS;
  closes     : array[0..QUEUES-1] of queue_t;
  close_at   : array[0..QUEUES-1] of index_t;   -- W + 1 at the close check
  ccount     : 0..QUEUES;

  -- blocks and slice contents
  place    : array[block_t] of place_t;
  slot     : array[block_t] of array[0..1] of cell_t;
  half     : array[block_t] of boolean;
  filled   : array[block_t] of boolean;
  relinked : array[block_t] of boolean;

  -- writeback
  wb       : array[0..BLOCKS-1] of entry_t;
  wbcount  : 0..BLOCKS;
  flight   : array[0..BLOCKS-1] of flight_t;
  fcount   : 0..BLOCKS;

  -- rings in HBM
  reserved : array[queue_t] of index_t;
  returned : array[queue_t] of group_t;
  ring_w   : array[queue_t] of index_t;
  ring_r   : array[queue_t] of index_t;
  hbm      : array[queue_t] of array[index_t] of stored_t;
  eligible : array[queue_t] of boolean;
  fetched  : array[queue_t] of count_t;
  counted  : array[queue_t] of count_t;

  -- reads in flight
  tag_state : array[tag_t] of tagst_t;
  tag_block : array[tag_t] of block_t;
  tag_data  : array[tag_t] of array[0..1] of cell_t;

  -- head lists
  heads  : array[queue_t] of array[0..BLOCKS-1] of block_t;
  hcount : array[queue_t] of 0..BLOCKS;
  offset : array[queue_t] of 0..1;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function free_blocks() : 0..BLOCKS;
var n : 0..BLOCKS;
begin
  n := 0;
  for b : block_t do
    if place[b] = FREE then n := n + 1; end;
  end;
  return n;
end;

function ring_empty(q : queue_t) : boolean;
begin
  return ring_w[q] = ring_r[q];
end;

function ring_full(q : queue_t) : boolean;
begin
  return (ring_w[q] + RING - ring_r[q]) % RING = RING - 1;
end;

-- Reservations held, as the enqueue counts them
function held(q : queue_t) : index_t;
begin
  return (reserved[q] + RING - GROUP * returned[q]) % RING;
end;

function deficit(q : queue_t) : 0..2*CELLS+LOOKAHEAD+2;
begin
  assert fetched[q] <= counted[q] + LOOKAHEAD "fetched beyond the lookahead";
  return LOOKAHEAD + counted[q] - fetched[q];
end;

function next_held(q : queue_t) : 0..CELLS;
var n : 0..CELLS;
begin
  n := CELLS;
  for s : seq_t do
    if n = CELLS & fate[q][s] = HELD then n := s; end;
  end;
  return n;
end;

function in_order(q : queue_t; s : seq_t) : boolean;
var ok : boolean;
begin
  ok := true;
  for t : seq_t do
    if t < s & (fate[q][t] = HELD | fate[q][t] = UNSENT) then ok := false; end;
  end;
  return ok;
end;

procedure free_block(b : block_t);
begin
  place[b] := FREE;
  undefine slot[b];
  half[b] := false;
  filled[b] := false;
  relinked[b] := false;
end;

procedure push_wb(b : block_t; q : queue_t; h : boolean);
begin
  assert wbcount < BLOCKS "writeback FIFO overflow";
  wb[wbcount].block := b;
  wb[wbcount].queue := q;
  wb[wbcount].half := h;
  wbcount := wbcount + 1;
  place[b] := WAITING;
end;

procedure pop_wb();
begin
  wbcount := wbcount - 1;
  for i : 0..BLOCKS-2 do
    if i < wbcount then wb[i] := wb[i+1]; end;
  end;
  undefine wb[wbcount];
end;

-- A block that comes to an empty list lets every waiting request of the
-- queue send its close again, as a push to the new-first-block buffer does
-- in the dequeue's lookahead
procedure append_head(q : queue_t; b : block_t);
begin
  if hcount[q] = 0 then
    for i : 0..OUTSTANDING-1 do
      if i < rcount then
        if requests[i].queue = q then requests[i].closed := false; end;
      end;
    end;
  end;
  heads[q][hcount[q]] := b;
  hcount[q] := hcount[q] + 1;
  place[b] := HEAD;
end;

procedure relink(e : entry_t);
begin
  append_head(e.queue, e.block);
  filled[e.block] := true;
  relinked[e.block] := true;
  pending := pending - 1;
end;

procedure advance_read(q : queue_t);
begin
  ring_r[q] := (ring_r[q] + 1) % RING;
  if !LATE_RETURN then
    returned[q] := ring_r[q] / GROUP;
  end;
end;

-- A close of a queue already waiting takes the newer count
procedure send_close(q : queue_t; c : index_t);
var seen : boolean;
begin
  seen := false;
  for i : 0..QUEUES-1 do
    if i < ccount then
      if closes[i] = q then
        seen := true;
        close_at[i] := c;
      end;
    end;
  end;
  if !seen then
    closes[ccount] := q;
    close_at[ccount] := c;
    ccount := ccount + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate
begin
  rcount := 0;
  for i : 0..OUTSTANDING-1 do undefine requests[i]; end;
  for q : queue_t do
    arrived[q] := 0;
    for s : seq_t do fate[q][s] := UNSENT; end;
    tail_valid[q] := false;
    undefine tail_block[q];
    dropping[q] := false;
    reserved[q] := 0;
    returned[q] := 0;
    ring_w[q] := 0;
    ring_r[q] := 0;
    undefine hbm[q];
    eligible[q] := false;
    fetched[q] := 0;
    counted[q] := 0;
    undefine heads[q];
    hcount[q] := 0;
    offset[q] := 0;
  end;
  pending := 0;
  undefine closes;
  undefine close_at;
  ccount := 0;
  for b : block_t do free_block(b); end;
  undefine wb;
  wbcount := 0;
  undefine flight;
  fcount := 0;
  for t : tag_t do
    tag_state[t] := IDLE;
    undefine tag_block[t];
    undefine tag_data[t];
  end;
end;

-- -----------------------------------------------------------------------------
-- Enqueue
-- -----------------------------------------------------------------------------

-- Free blocks and idle tags hold no state, so taking the first one loses no
-- successor state under block and tag symmetry.

function first_free() : block_t;
var n : block_t;
begin
  undefine n;
  for b : block_t do
    if place[b] = FREE & isundefined(n) then n := b; end;
  end;
  return n;
end;

function first_idle_tag() : tag_t;
var n : tag_t;
begin
  undefine n;
  for t : tag_t do
    if tag_state[t] = IDLE & isundefined(n) then n := t; end;
  end;
  return n;
end;

function idle_tags() : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if tag_state[t] = IDLE then n := n + 1; end;
  end;
  return n;
end;

ruleset q : queue_t do
  rule "arrival opens a block"
    arrived[q] < CELLS & !dropping[q] & !tail_valid[q] &
    free_blocks() > 0 & pending < WB_CAP & held(q) < RING_HELD
  ==>
  var b : block_t;
  begin
    b := first_free();
    slot[b][0].queue := q;
    slot[b][0].seq := arrived[q];
    fate[q][arrived[q]] := HELD;
    arrived[q] := arrived[q] + 1;
    place[b] := TAIL;
    tail_valid[q] := true;
    tail_block[q] := b;
    reserved[q] := (reserved[q] + 1) % RING;
    pending := pending + 1;
  end;
end;

ruleset q : queue_t do
  rule "arrival completes the tail block"
    arrived[q] < CELLS & !dropping[q] & tail_valid[q]
  ==>
  var b : block_t;
  begin
    b := tail_block[q];
    assert place[b] = TAIL "tail block not owned by the tail";
    slot[b][1].queue := q;
    slot[b][1].seq := arrived[q];
    fate[q][arrived[q]] := HELD;
    arrived[q] := arrived[q] + 1;
    push_wb(b, q, false);
    tail_valid[q] := false;
    undefine tail_block[q];
  end;
end;

ruleset q : queue_t; eop : boolean do
  rule "arrival dropped"
    arrived[q] < CELLS &
    (dropping[q] |
     (!tail_valid[q] & (free_blocks() = 0 | pending = WB_CAP | held(q) = RING_HELD)))
  ==>
  begin
    fate[q][arrived[q]] := DROPPED;
    arrived[q] := arrived[q] + 1;
    dropping[q] := !eop;
  end;
end;

-- The tail is closed only while the reservation count is one past the ring
-- write index that the check read, so no completed block of the queue
-- waits for writeback

rule "close executes"
  ccount > 0
==>
var q : queue_t;
    c : index_t;
begin
  q := closes[0];
  c := close_at[0];
  ccount := ccount - 1;
  for i : 0..QUEUES-1 do
    if i < ccount then
      closes[i] := closes[i+1];
      close_at[i] := close_at[i+1];
    end;
  end;
  undefine closes[ccount];
  undefine close_at[ccount];
  if tail_valid[q] & reserved[q] = c then
    reserved[q] := (reserved[q] + RING - 1) % RING;
    half[tail_block[q]] := true;
    push_wb(tail_block[q], q, true);
    tail_valid[q] := false;
    undefine tail_block[q];
  end;
end;

-- -----------------------------------------------------------------------------
-- Writeback slot
-- -----------------------------------------------------------------------------

rule "writeback issues a write"
  wbcount > 0 & !wb[0].half
==>
var e : entry_t;
begin
  e := wb[0];
  assert place[e.block] = WAITING "writeback of a block not pending";
  assert !ring_full(e.queue) "completed block finds its ring full";
  hbm[e.queue][ring_w[e.queue]].data := slot[e.block];
  hbm[e.queue][ring_w[e.queue]].accepted := false;
  flight[fcount].block := e.block;
  flight[fcount].queue := e.queue;
  flight[fcount].index := ring_w[e.queue];
  fcount := fcount + 1;
  ring_w[e.queue] := (ring_w[e.queue] + 1) % RING;
  place[e.block] := WRITING;
  pending := pending - 1;
  pop_wb();
end;

-- A half block waits for no departure. It finds its ring empty and
-- nothing on its list but relinked half blocks.

rule "writeback relinks a half block"
  wbcount > 0 & wb[0].half
==>
var e : entry_t;
begin
  e := wb[0];
  assert place[e.block] = WAITING "relink of a block not pending";
  assert ring_empty(e.queue) "half block behind a block in its ring";
  assert hcount[e.queue] = 0 | relinked[heads[e.queue][hcount[e.queue]-1]]
         "half block behind a fetched block";
  pop_wb();
  relink(e);
end;

-- A full block returns its reservation as a read of index W would

rule "writeback relinks a full block"
  CUT_THROUGH & wbcount > 0 & !wb[0].half & ring_empty(wb[0].queue)
==>
var e : entry_t;
begin
  e := wb[0];
  assert place[e.block] = WAITING "relink of a block not pending";
  pop_wb();
  relink(e);
  ring_w[e.queue] := (ring_w[e.queue] + 1) % RING;
  advance_read(e.queue);
end;

-- The enqueue sees a group's return some time after the read of its last
-- index, which only holds back allocations.

ruleset q : queue_t do
  rule "reservations returned"
    LATE_RETURN & returned[q] != ring_r[q] / GROUP
  ==>
  begin
    returned[q] := ring_r[q] / GROUP;
  end;
end;

rule "write accepted"
  fcount > 0
==>
var f : flight_t;
begin
  f := flight[0];
  assert place[f.block] = WRITING "accept for a block not being written";
  hbm[f.queue][f.index].accepted := true;
  fcount := fcount - 1;
  for i : 0..BLOCKS-2 do
    if i < fcount then flight[i] := flight[i+1]; end;
  end;
  undefine flight[fcount];
  free_block(f.block);
  eligible[f.queue] := true;
end;

-- -----------------------------------------------------------------------------
-- Prefetch and fill
-- -----------------------------------------------------------------------------

ruleset q : queue_t do
  rule "prefetch issues a read"
    eligible[q] & deficit(q) >= 2 &
    free_blocks() > RESERVE & idle_tags() > 0
  ==>
  var r : index_t;
      b : block_t;
      t : tag_t;
  begin
    b := first_free();
    t := first_idle_tag();
    r := ring_r[q];
    assert !ring_empty(q) & hbm[q][r].accepted "prefetch of a block not accepted";
    tag_state[t] := READING;
    tag_block[t] := b;
    tag_data[t] := hbm[q][r].data;
    undefine hbm[q][r];
    advance_read(q);
    append_head(q, b);
    fetched[q] := fetched[q] + 2;
    if ring_empty(q) then
      eligible[q] := false;
    elsif !hbm[q][ring_r[q]].accepted then
      eligible[q] := false;
    end;
  end;
end;

-- A response and its fill-done are one step. No rule reads the cells of an
-- unfilled block, so writing them at the fill-done hides nothing that
-- another rule could see.

ruleset t : tag_t do
  rule "read response fills the block"
    tag_state[t] = READING
  ==>
  var b : block_t;
  begin
    b := tag_block[t];
    assert place[b] = HEAD & !filled[b] "response for a block not fetching";
    slot[b] := tag_data[t];
    filled[b] := true;
    undefine tag_data[t];
    tag_state[t] := IDLE;
    undefine tag_block[t];
  end;
end;

-- -----------------------------------------------------------------------------
-- Dequeue
-- -----------------------------------------------------------------------------

ruleset q : queue_t do
  rule "request"
    rcount < REQUESTS & next_held(q) < CELLS
  ==>
  var s : seq_t;
  begin
    s := next_held(q);
    fate[q][s] := REQUESTED;
    requests[rcount].queue := q;
    requests[rcount].seq := s;
    requests[rcount].closed := false;
    rcount := rcount + 1;
  end;
end;

rule "departure"
  rcount > 0 & hcount[requests[0].queue] > 0 &
  filled[heads[requests[0].queue][0]]
==>
var q : queue_t;
    s : seq_t;
    b : block_t;
    o : 0..1;
begin
  q := requests[0].queue;
  s := requests[0].seq;
  b := heads[q][0];
  o := offset[q];
  assert place[b] = HEAD "departure from a block not on a head list";
  assert !isundefined(slot[b][o].seq) "departure from an empty slot";
  assert slot[b][o].queue = q & slot[b][o].seq = s "departure returned the wrong cell";
  assert in_order(q, s) "departure out of order";
  fate[q][s] := DEPARTED;
  rcount := rcount - 1;
  for i : 0..OUTSTANDING-2 do
    if i < rcount then requests[i] := requests[i+1]; end;
  end;
  undefine requests[rcount];
  if !relinked[b] then
    counted[q] := counted[q] + 1;
  end;
  if o = 0 & !half[b] then
    offset[q] := 1;
  else
    offset[q] := 0;
    hcount[q] := hcount[q] - 1;
    for i : 0..BLOCKS-2 do
      if i < hcount[q] then heads[q][i] := heads[q][i+1]; end;
    end;
    undefine heads[q][hcount[q]];
    free_block(b);
  end;
end;

-- Any waiting request whose list is empty sends its close once, as the
-- dequeue's lookahead does for the requests behind the oldest. The ring's
-- check in the same step passes it on with W + 1 while the ring is empty.
ruleset i : 0..OUTSTANDING-1 do
  rule "head miss sends close"
    i < rcount & hcount[requests[i].queue] = 0 &
    !eligible[requests[i].queue] & !requests[i].closed
  ==>
  var q : queue_t;
  begin
    q := requests[i].queue;
    requests[i].closed := true;
    if ring_empty(q) then
      send_close(q, (ring_w[q] + 1) % RING);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

function all_gone() : boolean;
begin
  return forall q : queue_t do
           arrived[q] = CELLS &
           forall s : seq_t do fate[q][s] = DROPPED | fate[q][s] = DEPARTED end
         end;
end;

rule "finished"
  all_gone()
==>
begin
end;

-- One pass over every list, counting each block found

function lists_agree() : boolean;
var n : array[block_t] of 0..QUEUES*(BLOCKS+1)+2*BLOCKS;
begin
  for b : block_t do n[b] := 0; end;
  for q : queue_t do
    if tail_valid[q] then
      n[tail_block[q]] := n[tail_block[q]] + 1;
    end;
    for i : 0..BLOCKS-1 do
      if i < hcount[q] then n[heads[q][i]] := n[heads[q][i]] + 1; end;
    end;
  end;
  for i : 0..BLOCKS-1 do
    if i < wbcount then n[wb[i].block] := n[wb[i].block] + 1; end;
    if i < fcount then n[flight[i].block] := n[flight[i].block] + 1; end;
  end;
  return forall b : block_t do
           place[b] = FREE ? n[b] = 0 : n[b] = 1
         end;
end;

invariant "every block on exactly one list"
  lists_agree();

function held_blocks() : 0..BLOCKS;
var n : 0..BLOCKS;
begin
  n := 0;
  for b : block_t do
    if place[b] = TAIL | place[b] = WAITING then n := n + 1; end;
  end;
  return n;
end;

invariant "tail and pending blocks counted"
  pending = held_blocks();

function full_pending(q : queue_t) : 0..BLOCKS;
var n : 0..BLOCKS;
begin
  n := 0;
  for i : 0..BLOCKS-1 do
    if i < wbcount then
      if wb[i].queue = q & !wb[i].half then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Every reservation is an open tail, a full block waiting for writeback, or
-- a ring index that W has passed.

invariant "reservations match tail, pending and written blocks"
  forall q : queue_t do
    reserved[q] = (ring_w[q] + full_pending(q) + (tail_valid[q] ? 1 : 0)) % RING
  end;

invariant "eligible means an accepted block at R"
  forall q : queue_t do
    ring_empty(q) ? !eligible[q] : eligible[q] = hbm[q][ring_r[q]].accepted
  end;

invariant "a tag names a fetching block"
  forall t : tag_t do
    tag_state[t] != IDLE -> (place[tag_block[t]] = HEAD & !filled[tag_block[t]])
  end;

cover "a half block relinked"
  exists b : block_t do place[b] = HEAD & half[b] & relinked[b] end;

liveness "every cell departs or is dropped"
  all_gone();
