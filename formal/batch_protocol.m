const
  SLICES : 2;
  BATCHES : 3;
  MAX_ROWS : 3;
  RING_ROWS : 2;
  QUEUE_ENTRIES : 2;
  LANE_BEATS : 2;
  ROWS_PER_CONN : 2;
  RESETS : 1;

  -- design rules, each true in the design; the third batch of a slice is
  -- held back by the slice, or with SPINE_WAITS_FOR_HALF by the spine instead
  LINK_HOLDS_TWO : true;
  SPINE_WAITS_FOR_HALF : false;
  SPINE_WAIT_COVERS_VERTICES : true;
  RELEASE_IN_ORDER : true;
  VTX_WAITS_FOR_DECODE : true;
  FIRST_CREDITS_AT_OPEN : true;
  SRET_CREDIT_AT_READ : true;
  VRET_CREDIT_AT_LAUNCH : true;
  SRET_NEEDS_CREDIT : true;
  COUNTS_CLEARED_IN_RESET : true;
  DROPS_IN_RESET : true;

type
  Slice : 0..SLICES-1;
  Batch : 0..BATCHES-1;
  BatchCount : 0..BATCHES;
  Row : 0..MAX_ROWS-1;
  RowCount : 0..MAX_ROWS;
  Half : 0..1;
  LaneIndex : 0..LANE_BEATS-1;
  LaneCount : 0..LANE_BEATS;
  RingIndex : 0..RING_ROWS-1;
  RingCount : 0..RING_ROWS;
  QueueIndex : 0..QUEUE_ENTRIES-1;
  QueueCount : 0..QUEUE_ENTRIES;

  -- one above and one below the room, so that the credit check can see it
  LinkCredits : -1..LANE_BEATS+1;
  SretCredits : -1..RING_ROWS+1;
  VretCredits : -1..QUEUE_ENTRIES+1;

  -- a beat in a channel, a lane buffer, a ring or a queue; the batch field is
  -- only known to the model, and an empty place has every field undefined
  Beat : record
    batch : Batch;
    index : Row;
    last : boolean;
  end;

var
  -- resets: the slices follow each edge of the spine's reset a step later
  spine_reset : boolean;
  slice_reset : boolean;
  slice_lag : 0..2;
  resets_left : 0..RESETS;

  -- workload, chosen with a batch's last link beat; a batch has one link
  -- beat a code row, and one vertex beat a row or none
  length : array [Batch] of RowCount;
  has_vertex : array [Batch] of boolean;

  -- batcher and link readers
  next_open : BatchCount;
  reader_batch : array [Slice] of Batch;
  reader_sent : array [Slice] of RowCount;
  link_credits : array [Slice] of LinkCredits;

  -- in flight each way: one beat, or a count of credits
  link_beat : array [Slice] of Beat;
  link_returning : array [Slice] of LinkCredits;
  sret_beat : array [Slice] of Beat;
  sret_returning : array [Slice] of SretCredits;
  vret_beat : array [Slice] of Beat;
  vret_returning : array [Slice] of VretCredits;

  -- slice
  lanes : array [Slice] of array [LaneIndex] of Beat;
  lane_count : array [Slice] of LaneCount;
  held : array [Slice] of 0..2;
  next_half : array [Slice] of Half;
  half_owner : array [Slice] of array [Half] of Batch;
  batch_half : array [Batch] of Half;
  received : array [Batch] of RowCount;
  codes_sent : array [Batch] of RowCount;
  vertices_sent : array [Batch] of RowCount;
  sret_credits : array [Slice] of SretCredits;
  vret_credits : array [Slice] of VretCredits;

  -- connectivity rings and drain
  ring : array [Slice] of array [RingIndex] of Beat;
  ring_count : array [Slice] of RingCount;
  sret_batch : array [Slice] of BatchCount;
  sret_row : array [Slice] of RowCount;
  vret_closed : array [Slice] of Batch;
  conn_batch : BatchCount;
  conn_row : RowCount;

  -- vertex queues and launch
  queue : array [Slice] of array [QueueIndex] of Beat;
  queue_count : array [Slice] of QueueCount;
  vtx_batch : BatchCount;
  vtx_beat : RowCount;

function slice_of(b : Batch) : Slice;
begin
  return b % SLICES;
end;

function vertex_count(b : Batch) : RowCount;
begin
  if has_vertex[b] then
    return length[b];
  endif;
  return 0;
end;

function is_held(b : Batch) : boolean;
begin
  return !isundefined(received[b]);
end;

-- the reader has sent the batch's last link beat
function decoded(b : Batch) : boolean;
begin
  return b < next_open & !isundefined(length[b]);
end;

function all_done() : boolean;
begin
  return !spine_reset & !slice_reset & slice_lag = 0
       & conn_batch = BATCHES & vtx_batch = BATCHES;
end;

-- every rule but an arrival or a reset edge waits while anything is in
-- flight; an arrival only adds to a count or to the tail of a buffer, so this
-- drops orderings from the search but no outcome of the checks
function in_flight() : boolean;
begin
  for s : Slice do
    if !isundefined(link_beat[s].batch) | link_returning[s] > 0
       | !isundefined(sret_beat[s].batch) | sret_returning[s] > 0
       | !isundefined(vret_beat[s].batch) | vret_returning[s] > 0 then
      return true;
    endif;
  endfor;
  return false;
end;

-- slice state

function receiving(s : Slice) : boolean;
begin
  for b : Batch do
    if slice_of(b) = s & is_held(b)
       & (isundefined(length[b]) | received[b] < length[b]) then
      return true;
    endif;
  endfor;
  return false;
end;

function oldest_held(s : Slice) : BatchCount;
begin
  for b : Batch do
    if slice_of(b) = s & is_held(b) then
      return b;
    endif;
  endfor;
  return BATCHES;
end;

function oldest_owing_codes(s : Slice) : BatchCount;
begin
  for b : Batch do
    if slice_of(b) = s & is_held(b)
       & (isundefined(length[b]) | codes_sent[b] < length[b]) then
      return b;
    endif;
  endfor;
  return BATCHES;
end;

function oldest_owing_vertices(s : Slice) : BatchCount;
begin
  for b : Batch do
    if slice_of(b) = s & is_held(b)
       & (isundefined(length[b]) | vertices_sent[b] < vertex_count(b)) then
      return b;
    endif;
  endfor;
  return BATCHES;
end;

function finished(b : Batch) : boolean;
begin
  return is_held(b) & !isundefined(length[b]) & received[b] = length[b]
       & codes_sent[b] = length[b] & vertices_sent[b] = vertex_count(b);
end;

-- forget a batch that has left both southern ports and its slice
procedure try_retire(b : Batch);
begin
  if conn_batch > b & vtx_batch > b & !is_held(b) then
    undefine length[b];
    undefine has_vertex[b];
  endif;
end;

-- halves alternate, so a batch with no vertices must not release its half
-- ahead of the older batch that still drains the other half
procedure try_release(s : Slice);
begin
  for b : Batch do
    if slice_of(b) = s & finished(b)
       & (!RELEASE_IN_ORDER | oldest_held(s) = b) then
      undefine half_owner[s][batch_half[b]];
      undefine batch_half[b];
      undefine received[b];
      undefine codes_sent[b];
      undefine vertices_sent[b];
      held[s] := held[s] - 1;
      try_retire(b);
    endif;
  endfor;
end;

-- resets

procedure clear_spine();
begin
  next_open := 0;
  undefine reader_batch;
  undefine reader_sent;
  undefine ring;
  undefine queue;
  undefine vret_closed;
  for s : Slice do
    if COUNTS_CLEARED_IN_RESET then
      link_credits[s] := 0;
    endif;
    ring_count[s] := 0;
    queue_count[s] := 0;
    sret_batch[s] := s;
    sret_row[s] := 0;
  endfor;
  conn_batch := 0;
  conn_row := 0;
  vtx_batch := 0;
  vtx_beat := 0;
end;

procedure clear_slices();
begin
  undefine lanes;
  undefine half_owner;
  undefine batch_half;
  undefine received;
  undefine codes_sent;
  undefine vertices_sent;
  undefine length;
  undefine has_vertex;
  for s : Slice do
    lane_count[s] := 0;
    held[s] := 0;
    next_half[s] := 0;
    sret_credits[s] := 0;
    vret_credits[s] := 0;
  endfor;
end;

-- a run starts in reset, with or without a later reset
ruleset resets : 0..RESETS do
  startstate "in reset"
  begin
    spine_reset := true;
    slice_reset := true;
    slice_lag := 0;
    resets_left := resets;
    undefine link_beat;
    undefine sret_beat;
    undefine vret_beat;
    for s : Slice do
      link_credits[s] := 0;
      link_returning[s] := 0;
      sret_returning[s] := 0;
      vret_returning[s] := 0;
    endfor;
    clear_spine();
    clear_slices();
  end;
end;

rule "reset reaches the spine"
  !spine_reset & resets_left > 0
==>
begin
  spine_reset := true;
  resets_left := resets_left - 1;
  slice_lag := slice_lag + 1;
  clear_spine();
end;

-- the minimum reset length covers the slices' lag and every beat or credit
-- in flight, so the channels are empty when the spine leaves reset
rule "spine leaves reset"
  spine_reset & slice_lag = 0 & !in_flight()
==>
begin
  spine_reset := false;
  slice_lag := 1;
  if !FIRST_CREDITS_AT_OPEN then
    for s : Slice do
      sret_returning[s] := RING_ROWS;
      vret_returning[s] := QUEUE_ENTRIES;
    endfor;
  endif;
end;

rule "slices follow the reset"
  slice_lag > 0
==>
begin
  slice_lag := slice_lag - 1;
  if slice_reset then
    slice_reset := false;
    for s : Slice do
      link_returning[s] := LANE_BEATS;
    endfor;
  else
    slice_reset := true;
    clear_slices();
  endif;
end;

-- batcher and link readers

-- the spine has seen the last code row and the last vertex beat of the
-- slice's batch two before, or knows from its codes that it has no vertex
function half_free_at_spine(b : Batch) : boolean;
var c : Batch;
var s : Slice;
begin
  if b < 2 * SLICES then
    return true;
  endif;
  c := b - 2 * SLICES;
  s := slice_of(b);
  if isundefined(length[c]) then
    return true;
  endif;
  return sret_batch[s] > c
       & (!SPINE_WAIT_COVERS_VERTICES | !has_vertex[c]
          | (!isundefined(vret_closed[s]) & vret_closed[s] >= c));
end;

-- the batch that a reader sends next; a batch is opened with its first beat,
-- and only once the slices are out of reset
function reader_next(s : Slice) : BatchCount;
begin
  if !isundefined(reader_batch[s]) then
    return reader_batch[s];
  endif;
  if next_open < BATCHES & slice_of(next_open) = s & !slice_reset & slice_lag = 0
     & (!SPINE_WAITS_FOR_HALF | half_free_at_spine(next_open)) then
    return next_open;
  endif;
  return BATCHES;
end;

-- choice 0 sends a beat with more to follow, 1 the last beat of a batch
-- without vertices and 2 the last beat of a batch with one vertex beat a row
ruleset s : Slice; choice : 0..2 do
  rule "reader sends a link beat"
    !in_flight() & !spine_reset & reader_next(s) < BATCHES
    & isundefined(link_beat[s].batch) & link_credits[s] > 0
    & (choice > 0 | isundefined(reader_batch[s]) | reader_sent[s] + 1 < MAX_ROWS)
  ==>
  var b : Batch;
  begin
    b := reader_next(s);
    if isundefined(reader_batch[s]) then
      if b = 0 & FIRST_CREDITS_AT_OPEN then
        for i : Slice do
          sret_returning[i] := RING_ROWS;
          vret_returning[i] := QUEUE_ENTRIES;
        endfor;
      endif;
      next_open := next_open + 1;
      reader_batch[s] := b;
      reader_sent[s] := 0;
    endif;
    link_credits[s] := link_credits[s] - 1;
    link_beat[s].batch := b;
    link_beat[s].index := reader_sent[s];
    reader_sent[s] := reader_sent[s] + 1;
    if choice > 0 then
      length[b] := reader_sent[s];
      has_vertex[b] := choice = 2;
      undefine reader_batch[s];
      undefine reader_sent[s];
    endif;
  end;
end;

-- arrivals: a side in reset drops what reaches it

ruleset s : Slice do
  rule "link beat reaches the slice"
    !isundefined(link_beat[s].batch)
  ==>
  begin
    if !slice_reset | !DROPS_IN_RESET then
      assert !slice_reset "transfer accepted in reset";
      assert lane_count[s] < LANE_BEATS "overflow: a beat arrived without room";
      lanes[s][lane_count[s]] := link_beat[s];
      lane_count[s] := lane_count[s] + 1;
    endif;
    undefine link_beat[s];
  end;

  rule "link credit reaches the spine"
    link_returning[s] > 0
  ==>
  begin
    if !spine_reset | !DROPS_IN_RESET then
      assert !spine_reset "transfer accepted in reset";
      link_credits[s] := link_credits[s] + 1;
    endif;
    link_returning[s] := link_returning[s] - 1;
  end;

  rule "code row reaches the spine"
    !isundefined(sret_beat[s].batch)
  ==>
  var b : Batch;
  begin
    if !spine_reset | !DROPS_IN_RESET then
      assert !spine_reset "transfer accepted in reset";
      assert ring_count[s] < RING_ROWS "overflow: a beat arrived without room";
      b := sret_beat[s].batch;
      assert sret_batch[s] = b & sret_row[s] = sret_beat[s].index "unexpected code row";
      ring[s][ring_count[s]] := sret_beat[s];
      ring_count[s] := ring_count[s] + 1;
      sret_row[s] := sret_row[s] + 1;
      if !isundefined(length[b]) & sret_row[s] = length[b] then
        if sret_batch[s] + SLICES < BATCHES then
          sret_batch[s] := sret_batch[s] + SLICES;
        else
          sret_batch[s] := BATCHES;
        endif;
        sret_row[s] := 0;
      endif;
      if !SRET_CREDIT_AT_READ then
        sret_returning[s] := sret_returning[s] + 1;
      endif;
    endif;
    undefine sret_beat[s];
  end;

  rule "sret credit reaches the slice"
    sret_returning[s] > 0
  ==>
  begin
    if !slice_reset | !DROPS_IN_RESET then
      assert !slice_reset "transfer accepted in reset";
      sret_credits[s] := sret_credits[s] + 1;
    endif;
    sret_returning[s] := sret_returning[s] - 1;
  end;

  rule "vertex beat reaches the spine"
    !isundefined(vret_beat[s].batch)
  ==>
  begin
    if !spine_reset | !DROPS_IN_RESET then
      assert !spine_reset "transfer accepted in reset";
      assert queue_count[s] < QUEUE_ENTRIES "overflow: a beat arrived without room";
      queue[s][queue_count[s]] := vret_beat[s];
      queue_count[s] := queue_count[s] + 1;
      if SPINE_WAITS_FOR_HALF & vret_beat[s].last then
        vret_closed[s] := vret_beat[s].batch;
      endif;
      if !VRET_CREDIT_AT_LAUNCH then
        vret_returning[s] := vret_returning[s] + 1;
      endif;
    endif;
    undefine vret_beat[s];
  end;

  rule "vret credit reaches the slice"
    vret_returning[s] > 0
  ==>
  begin
    if !slice_reset | !DROPS_IN_RESET then
      assert !slice_reset "transfer accepted in reset";
      vret_credits[s] := vret_credits[s] + 1;
    endif;
    vret_returning[s] := vret_returning[s] - 1;
  end;
end;

-- slice

ruleset s : Slice do
  -- the first beat of a third batch waits in the lane buffer, and its
  -- credit with it
  rule "slice takes a beat from its lane buffer"
    !in_flight() & !slice_reset & lane_count[s] > 0
    & (lanes[s][0].index > 0 | held[s] < 2 | !LINK_HOLDS_TWO)
  ==>
  var b : Batch;
  begin
    b := lanes[s][0].batch;
    if lanes[s][0].index = 0 then
      assert !is_held(b) & !receiving(s) "unexpected index beat";
      assert isundefined(half_owner[s][next_half[s]]) "list half reused while a batch owns it";
      half_owner[s][next_half[s]] := b;
      batch_half[b] := next_half[s];
      next_half[s] := 1 - next_half[s];
      held[s] := held[s] + 1;
      received[b] := 0;
      codes_sent[b] := 0;
      vertices_sent[b] := 0;
    else
      assert is_held(b) "unexpected index beat";
      assert received[b] = lanes[s][0].index "unexpected index beat";
    endif;
    received[b] := received[b] + 1;
    for i : LaneIndex do
      if i + 1 < LANE_BEATS then
        lanes[s][i] := lanes[s][i + 1];
      endif;
    endfor;
    undefine lanes[s][LANE_BEATS - 1];
    lane_count[s] := lane_count[s] - 1;
    link_returning[s] := link_returning[s] + 1;
  end;

  -- row j of codes needs link beat j, since a batch has one beat a row
  rule "slice sends a code row"
    !in_flight() & !slice_reset & isundefined(sret_beat[s].batch)
    & (sret_credits[s] > 0 | !SRET_NEEDS_CREDIT)
    & oldest_owing_codes(s) < BATCHES
    & codes_sent[oldest_owing_codes(s)] < received[oldest_owing_codes(s)]
  ==>
  var b : Batch;
  begin
    b := oldest_owing_codes(s);
    sret_credits[s] := sret_credits[s] - 1;
    sret_beat[s].batch := b;
    sret_beat[s].index := codes_sent[b];
    codes_sent[b] := codes_sent[b] + 1;
    try_release(s);
  end;

  -- a batch's vertices follow once all of its positions have been resolved
  rule "slice sends a vertex beat"
    !in_flight() & !slice_reset & isundefined(vret_beat[s].batch) & vret_credits[s] > 0
    & oldest_owing_vertices(s) < BATCHES
    & !isundefined(length[oldest_owing_vertices(s)])
    & received[oldest_owing_vertices(s)] = length[oldest_owing_vertices(s)]
  ==>
  var b : Batch;
  begin
    b := oldest_owing_vertices(s);
    vret_credits[s] := vret_credits[s] - 1;
    vret_beat[s].batch := b;
    vret_beat[s].index := vertices_sent[b];
    vret_beat[s].last := vertices_sent[b] + 1 = vertex_count(b);
    vertices_sent[b] := vertices_sent[b] + 1;
    try_release(s);
  end;
end;

-- connectivity drain: a full beat once its rows are written, the last beat
-- once the batch is complete

function conn_take() : RowCount;
var b : Batch;
var need : RowCount;
begin
  if spine_reset | conn_batch >= next_open then
    return 0;
  endif;
  b := conn_batch;
  need := ROWS_PER_CONN;
  if !isundefined(length[b]) & length[b] - conn_row < ROWS_PER_CONN then
    need := length[b] - conn_row;
  endif;
  if ring_count[slice_of(b)] >= need then
    return need;
  endif;
  return 0;
end;

rule "drain sends a connectivity beat"
  !in_flight() & conn_take() > 0
==>
var b : Batch;
var s : Slice;
var take : RowCount;
begin
  b := conn_batch;
  s := slice_of(b);
  take := conn_take();
  for i : RingIndex do
    if i < take then
      assert ring[s][i].batch = b & ring[s][i].index = conn_row + i "connectivity beat of another batch or row";
    endif;
  endfor;
  for i : RingIndex do
    if i + take < RING_ROWS then
      ring[s][i] := ring[s][i + take];
    else
      undefine ring[s][i];
    endif;
  endfor;
  ring_count[s] := ring_count[s] - take;
  if SRET_CREDIT_AT_READ then
    sret_returning[s] := sret_returning[s] + take;
  endif;
  conn_row := conn_row + take;
  if !isundefined(length[b]) & conn_row = length[b] then
    conn_batch := conn_batch + 1;
    conn_row := 0;
    try_retire(b);
  endif;
end;

-- vertex launch: the oldest queue entry, with the next one when the first is
-- not the batch's last

rule "vertex launch passes over a batch"
  !in_flight() & !spine_reset & vtx_batch < next_open
  & ((decoded(vtx_batch) & !has_vertex[vtx_batch])
     | (!VTX_WAITS_FOR_DECODE & !decoded(vtx_batch) & queue_count[slice_of(vtx_batch)] = 0))
==>
var b : Batch;
begin
  b := vtx_batch;
  vtx_batch := vtx_batch + 1;
  try_retire(b);
end;

function vtx_take() : 0..2;
var s : Slice;
begin
  if spine_reset | vtx_batch >= next_open then
    return 0;
  endif;
  if decoded(vtx_batch) & !has_vertex[vtx_batch] then
    return 0;
  endif;
  s := slice_of(vtx_batch);
  if queue_count[s] >= 1 & queue[s][0].last then
    return 1;
  endif;
  if queue_count[s] >= 2 then
    return 2;
  endif;
  return 0;
end;

rule "vertex launch sends a beat"
  !in_flight() & vtx_take() > 0
==>
var b : Batch;
var s : Slice;
var take : 0..2;
var last : boolean;
begin
  b := vtx_batch;
  s := slice_of(b);
  take := vtx_take();
  last := queue[s][take - 1].last;
  for i : QueueIndex do
    if i < take then
      assert queue[s][i].batch = b "vertex beat of another batch";
      assert queue[s][i].index = vtx_beat + i "vertex beat out of order";
    endif;
  endfor;
  for i : QueueIndex do
    if i + take < QUEUE_ENTRIES then
      queue[s][i] := queue[s][i + take];
    else
      undefine queue[s][i];
    endif;
  endfor;
  queue_count[s] := queue_count[s] - take;
  if VRET_CREDIT_AT_LAUNCH then
    vret_returning[s] := vret_returning[s] + take;
  endif;
  vtx_beat := vtx_beat + take;
  if last then
    assert vtx_beat = vertex_count(b) "vertex launch ends early";
    vtx_batch := vtx_batch + 1;
    vtx_beat := 0;
    try_retire(b);
  endif;
end;

-- properties

invariant "credit counts within zero and the receiver's room"
  forall s : Slice do
    link_credits[s] >= 0 & link_credits[s] <= LANE_BEATS
    & link_returning[s] >= 0 & link_returning[s] <= LANE_BEATS
    & sret_credits[s] >= 0 & sret_credits[s] <= RING_ROWS
    & sret_returning[s] >= 0 & sret_returning[s] <= RING_ROWS
    & vret_credits[s] >= 0 & vret_credits[s] <= QUEUE_ENTRIES
    & vret_returning[s] >= 0 & vret_returning[s] <= QUEUE_ENTRIES
  endforall;

invariant "list halves owned by held batches only"
  forall s : Slice do forall h : Half do
    isundefined(half_owner[s][h])
    | (is_held(half_owner[s][h]) & slice_of(half_owner[s][h]) = s)
  endforall endforall;

invariant "at most two batches in a slice"
  forall s : Slice do held[s] <= 2 endforall;

invariant "finished cleanly"
  all_done() ->
    forall s : Slice do
      held[s] = 0 & lane_count[s] = 0 & ring_count[s] = 0 & queue_count[s] = 0
      & isundefined(link_beat[s].batch) & isundefined(sret_beat[s].batch)
      & isundefined(vret_beat[s].batch)
    endforall;

invariant "every credit returned at the end"
  (all_done() & !in_flight()) ->
    forall s : Slice do
      link_credits[s] = LANE_BEATS & sret_credits[s] = RING_ROWS
      & vret_credits[s] = QUEUE_ENTRIES
    endforall;

-- every rule advances a count or uses up a reset, so the state graph has no
-- cycle and a state with no enabled rule is the only way to stop short of
-- the end
rule "idle after the last batch"
  all_done()
==>
begin
end;
