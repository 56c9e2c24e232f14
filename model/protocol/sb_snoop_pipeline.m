-- Left out: bank arbitration and the write buffers (a granted or refused bank
-- request and the cycle in which a fill's words are all in the banks are free
-- choices of each cycle), the request count (cores always ask), prefetch
-- generators, descriptors, AXI4-Lite and resets. Sizes: one set, three ways,
-- port 0 with a ring of two slots streaming lines A and B of two elements,
-- port 1 with a ring of one slot streaming A and then B of one element, two
-- remote writes, two credits and a snoop queue of two. Port 1's ring of one
-- slot stands for a longer ring: Q loads only when the slot holds the
-- element's line, which a ring of two or more guarantees by itself.
-- Refetches leave in way order, since a way never holds two entries.
-- A retired slot is offered to the allocator from the cycle after its
-- retirement, so it holds a new line two edges later at the earliest. The
-- allocator's registered steps only make that later and are left out.
-- The L2 answers a request with the data it holds when it samples the request,
-- and it holds a write's data from the cycle in which it presents the snoop.

const
  PORTS: 2;
  RING0: 2;
  RING1: 1;
  WAYS: 3;
  LINES: 2;
  LINE_ELEMS: 2;
  MAX_STREAM_LINES: 2;
  WRITES: 2;
  CREDITS: 2;
  SNOOP_DEPTH: 2;
  REFETCH_DEPTH: 4;
  SLOTS: RING0 + RING1;
  MAX_ELEMS: MAX_STREAM_LINES * LINE_ELEMS;

type
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  version_t: 0..WRITES;
  write_t: 0..WRITES;
  index_t: 0..MAX_STREAM_LINES;
  element_t: 0..MAX_ELEMS;
  credit_t: 0..CREDITS;

  slot_state_t: enum { FREE, PENDING, QUEUED, VALID };
  fill_state_t: enum { NO_FILL, BEAT0_IN, BEAT1_IN };

  slot_rec: record
    state: slot_state_t;
    stale: boolean;
    index: index_t;
    way: way_t;
    fill: fill_state_t;
    data_line: line_t;         -- bank rows of the slot
    data_version: version_t;
  end;

  snoop_stage_rec: record
    valid: boolean;
    line: line_t;
    id: write_t;
    tag_valid: array [way_t] of boolean;
    tag: array [way_t] of line_t;
    slot: array [way_t] of slot_t;
    hit: array [way_t] of boolean;
  end;

  refetch_rec: record
    valid: boolean;
    ready: boolean;
    slot: slot_t;
    line: line_t;
  end;

  element_rec: record
    valid: boolean;
    element: element_t;
    squash: boolean;
    data_line: line_t;
    data_version: version_t;
  end;

  port_rec: record
    head: index_t;
    prefetch: index_t;
    issue: element_t;
    commit: element_t;
    squashing: boolean;
    q_valid: boolean;
    q_element: element_t;
    m: element_rec;
    o: element_rec;
    retired: boolean;          -- retire_* register
    retired_way: way_t;
  end;

  fill_rec: record
    valid: boolean;
    beat: 0..1;
    slot: slot_t;
    line: line_t;
    version: version_t;
  end;

  tracker_rec: record
    slot: slot_t;
    line: line_t;
    version: version_t;
    aged: boolean;
  end;

  l2_request_rec: record
    asked: boolean;
    line: line_t;
    version: version_t;
  end;

  snoop_rec: record
    line: line_t;
    id: write_t;
    version: version_t;
  end;

var
  -- SNOOP PIPELINE
  snoop_queue: array [0..SNOOP_DEPTH-1] of snoop_rec;
  snoop_count: 0..SNOOP_DEPTH;
  s1: snoop_stage_rec;
  s2: snoop_stage_rec;
  s3: snoop_stage_rec;
  ack_valid: boolean;
  ack_id: write_t;

  -- TAG BANK
  tag_written: array [way_t] of boolean;
  tag_line: array [way_t] of line_t;
  tag_slot: array [way_t] of slot_t;
  allocated: array [way_t] of boolean;
  last_write_valid: boolean;
  last_write_way: way_t;
  last_write_line: line_t;
  last_write_slot: slot_t;
  refetch: array [way_t] of refetch_rec;

  -- PORTS AND SLOTS
  slots: array [slot_t] of slot_rec;
  ports: array [port_t] of port_rec;

  -- L2 UNIT AND FILL PATH
  credits: credit_t;
  credit_in: boolean;
  request_valid: boolean;
  request_slot: slot_t;
  request_line: line_t;
  fill_reg: fill_rec;
  tracker: array [0..SLOTS-1] of tracker_rec;
  tracker_count: 0..SLOTS;

  -- L2 AND REMOTE WRITER
  l2_requests: array [slot_t] of l2_request_rec;
  beat1_due: boolean;
  beat1_slot: slot_t;
  pool: credit_t;
  memory: array [line_t] of version_t;
  acked: array [line_t] of version_t;
  writes: write_t;
  outstanding: array [0..SNOOP_DEPTH+2] of snoop_rec;
  outstanding_count: 0..SNOOP_DEPTH+3;
  finished: boolean;

-- STREAMS

function stream_lines(p: port_t): index_t;
begin
  return 2;
end;

function stream_line(p: port_t; k: index_t): line_t;
begin
  return k;
end;

function line_elements(p: port_t): element_t;
begin
  if p = 0 then return LINE_ELEMS; else return 1; end;
end;

function stream_elements(p: port_t): element_t;
begin
  return stream_lines(p) * line_elements(p);
end;

function line_of(p: port_t; e: element_t): index_t;
begin
  return e / line_elements(p);
end;

function last_of_line(p: port_t; e: element_t): boolean;
begin
  return e % line_elements(p) = line_elements(p) - 1;
end;

function ring_size(p: port_t): index_t;
begin
  if p = 0 then return RING0; else return RING1; end;
end;

function ring_slot(p: port_t; k: index_t): slot_t;
begin
  if p = 0 then return k % RING0; else return RING0 + k % RING1; end;
end;

function slot_port(s: slot_t): port_t;
begin
  if s < RING0 then return 0; else return 1; end;
end;

function slot_line(s: slot_t): line_t;
begin
  return stream_line(slot_port(s), slots[s].index);
end;

function holds_line(p: port_t; k: index_t): boolean;
var s: slot_t;
begin
  s := ring_slot(p, k);
  if slots[s].state = FREE then return false; end;
  return slots[s].index = k;
end;

function credits_in_flight(): 0..SLOTS+1;
var n: 0..SLOTS+1;
begin
  n := (request_valid ? 1 : 0);
  for s: slot_t do
    if l2_requests[s].asked then n := n + 1; end;
  end;
  return n;
end;

-- CONDITIONS OF THE CYCLE

function bank_request(p: port_t): boolean;
begin
  if !ports[p].q_valid | ports[p].squashing then return false; end;
  return holds_line(p, line_of(p, ports[p].q_element))
    & slots[ring_slot(p, line_of(p, ports[p].q_element))].state = VALID;
end;

function free_ways(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if !allocated[w] then n := n + 1; end;
  end;
  return n;
end;

function refetch_ready(): boolean;
begin
  return exists w: way_t do refetch[w].valid & refetch[w].ready end;
end;

-- A slot retired at the last edge is offered from the next cycle, which is
-- what keeps it FREE for a hit that its way's bit still lets through.
function ring_free(p: port_t): boolean;
begin
  return ports[p].prefetch - ports[p].head + (ports[p].retired ? 1 : 0)
    < ring_size(p);
end;

function can_allocate(p: port_t): boolean;
begin
  return ports[p].prefetch < stream_lines(p)
    & ring_free(p)
    & credits > 0
    & !refetch_ready()
    & free_ways() >= (ports[p].prefetch = ports[p].head ? 1 : 2);
end;

function can_refetch(w: way_t): boolean;
begin
  return refetch[w].valid & refetch[w].ready & credits > 0;
end;

function refetch_space(): boolean;
begin
  return forall w: way_t do
    REFETCH_DEPTH - (refetch[w].valid ? 1 : 0) >= 3
  end;
end;

function can_complete(): boolean;
begin
  return tracker_count > 0 & tracker[0].aged;
end;

function can_fill(s: slot_t): boolean;
begin
  return l2_requests[s].asked & !beat1_due
    & !(fill_reg.valid & fill_reg.beat = 0 & fill_reg.slot = s);
end;

function quiet(): boolean;
begin
  return (forall p: port_t do
            ports[p].commit = stream_elements(p) & !ports[p].o.valid
          end)
    & outstanding_count = 0
    & !request_valid
    & (forall s: slot_t do !l2_requests[s].asked end);
end;

-- L2 ENDPOINT

procedure l2_take_ack(id: write_t);
begin
  if outstanding_count = 0 then
    error "acknowledge without a snoop";
  end;
  if outstanding[0].id != id then
    error "acknowledge out of snoop order";
  end;
  acked[outstanding[0].line] := outstanding[0].version;
  for i: 0..SNOOP_DEPTH+2 do
    if i + 1 < outstanding_count then
      outstanding[i] := outstanding[i+1];
    else
      undefine outstanding[i];
    end;
  end;
  outstanding_count := outstanding_count - 1;
end;

procedure queue_refetch(w: way_t; s: slot_t; l: line_t; ready: boolean);
begin
  if refetch[w].valid then
    error "refetch queue holds two entries";
  end;
  refetch[w].valid := true;
  refetch[w].ready := ready;
  refetch[w].slot := s;
  refetch[w].line := l;
end;

procedure drop_refetch(w: way_t);
begin
  refetch[w].valid := false;
  undefine refetch[w].ready;
  undefine refetch[w].slot;
  undefine refetch[w].line;
end;

procedure free_slot(s: slot_t);
begin
  slots[s].state := FREE;
  slots[s].stale := false;
  slots[s].fill := NO_FILL;
  undefine slots[s].index;
  undefine slots[s].way;
  undefine slots[s].data_line;
  undefine slots[s].data_version;
end;

procedure clear_element(var e: element_rec);
begin
  e.valid := false;
  undefine e.element;
  undefine e.squash;
  undefine e.data_line;
  undefine e.data_version;
end;

procedure clear_stage(var st: snoop_stage_rec);
begin
  st.valid := false;
  undefine st.line;
  undefine st.id;
  undefine st.tag_valid;
  undefine st.tag;
  undefine st.slot;
  undefine st.hit;
end;

-- START

startstate
begin
  undefine snoop_queue;
  snoop_count := 0;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  ack_valid := false;
  undefine ack_id;
  for w: way_t do
    tag_written[w] := false;
    undefine tag_line[w];
    undefine tag_slot[w];
    allocated[w] := false;
    drop_refetch(w);
  end;
  last_write_valid := false;
  undefine last_write_way;
  undefine last_write_line;
  undefine last_write_slot;
  for s: slot_t do
    free_slot(s);
    l2_requests[s].asked := false;
    undefine l2_requests[s].line;
    undefine l2_requests[s].version;
  end;
  for p: port_t do
    ports[p].head := 0;
    ports[p].prefetch := 0;
    ports[p].issue := 0;
    ports[p].commit := 0;
    ports[p].squashing := false;
    ports[p].q_valid := false;
    undefine ports[p].q_element;
    clear_element(ports[p].m);
    clear_element(ports[p].o);
    ports[p].retired := false;
    undefine ports[p].retired_way;
  end;
  credits := 0;
  credit_in := false;
  request_valid := false;
  undefine request_slot;
  undefine request_line;
  fill_reg.valid := false;
  undefine fill_reg.beat;
  undefine fill_reg.slot;
  undefine fill_reg.line;
  undefine fill_reg.version;
  undefine tracker;
  tracker_count := 0;
  beat1_due := false;
  undefine beat1_slot;
  pool := CREDITS;
  for l: line_t do
    memory[l] := 0;
    acked[l] := 0;
  end;
  writes := 0;
  undefine outstanding;
  outstanding_count := 0;
  finished := false;
end;

-- ONE CLOCK CYCLE
-- The parameters are what the L2, the cores and the bank arbiters do in this
-- cycle, and the allocator's choice of port. Refetches leave in way order. LINES
-- for snoop and SLOTS for fill mean none. Every decision reads the state at
-- the start of the cycle, and every change takes effect at the closing edge.

ruleset snoop: 0..LINES; fill: 0..SLOTS; grants: 0..3; complete: boolean;
        alloc_port: port_t do
rule "cycle"
  (snoop = LINES | (writes < WRITES & snoop_count < SNOOP_DEPTH))
  & (fill = SLOTS | can_fill(fill))
  & (forall p: port_t do ((grants / (p = 0 ? 1 : 2)) % 2 = 1) -> bank_request(p) end)
  & (!complete | can_complete())
  & (can_allocate(alloc_port)
     | (!(exists p: port_t do can_allocate(p) end) & alloc_port = 0))
==>
var
  was: array [slot_t] of slot_rec;
  hit: array [way_t] of boolean;
  hit_slot: array [way_t] of slot_t;
  slot_hit: array [slot_t] of boolean;
  granted: array [port_t] of boolean;
  read_line: array [port_t] of line_t;
  read_version: array [port_t] of version_t;
  mark_m: array [port_t] of boolean;
  mark_q: array [port_t] of boolean;
  drained: array [port_t] of boolean;
  retire: array [slot_t] of boolean;
  retire_way: array [port_t] of way_t;
  complete_slot: slot_t;
  take: boolean;
  take_way: way_t;
  take_slot: slot_t;
  take_line: line_t;
  alloc: boolean;
  alloc_slot: slot_t;
  alloc_way: way_t;
  alloc_line: line_t;
  found: boolean;
  s: slot_t;
  l: line_t;
  k: index_t;
  pulse: boolean;
  next_s3: snoop_stage_rec;
  e: element_rec;
begin
  was := slots;
  undefine hit_slot;
  undefine read_line;
  undefine read_version;
  undefine retire_way;
  undefine complete_slot;
  undefine take_slot;
  undefine take_line;
  undefine alloc_slot;
  undefine alloc_way;
  undefine alloc_line;
  undefine s;
  undefine l;
  undefine k;
  undefine next_s3;
  undefine e;

  -- WHAT THE L2 AND THE CORES SAMPLE AT THE END OF THE CYCLE

  if ack_valid then
    l2_take_ack(ack_id);
  end;

  for p: port_t do
    if ports[p].o.valid & !ports[p].o.squash then
      l := stream_line(p, line_of(p, ports[p].o.element));
      if ports[p].o.data_line != l then
        error "element carries another line's data";
      end;
      if ports[p].o.data_version < acked[l] then
        error "element older than an acknowledged write";
      end;
    end;
  end;

  if request_valid then
    if l2_requests[request_slot].asked then
      error "second request in flight for one slot";
    end;
    l2_requests[request_slot].asked := true;
    l2_requests[request_slot].line := request_line;
    l2_requests[request_slot].version := memory[request_line];
  end;

  -- WHAT THE L2 DRIVES IN THIS CYCLE

  pulse := false;
  if beat1_due then
    pulse := true;
  elsif pool > 0 then
    pool := pool - 1;
    pulse := true;
  end;

  if snoop < LINES then
    memory[snoop] := memory[snoop] + 1;
    outstanding[outstanding_count].line := snoop;
    outstanding[outstanding_count].id := writes;
    outstanding[outstanding_count].version := memory[snoop];
    outstanding_count := outstanding_count + 1;
  end;

  -- S3: RE-EVALUATION AGAINST AN ALLOCATION WRITTEN AT E3, AND THE HIT

  for t: slot_t do
    slot_hit[t] := false;
  end;
  for w: way_t do
    hit[w] := false;
    if s3.valid then
      hit[w] := s3.hit[w];
      if hit[w] then
        hit_slot[w] := s3.slot[w];
      end;
      if last_write_valid & last_write_way = w then
        if hit[w] != (last_write_line = s3.line) then
          cover "cycle 3 re-evaluation changes a hit" true;
        end;
        hit[w] := last_write_line = s3.line;
        hit_slot[w] := last_write_slot;
      end;
    end;
    if hit[w] then
      s := hit_slot[w];
      if was[s].state = FREE then
        cover "hit on a retired slot" true;
      else
        if was[s].way != w then
          error "hit acts on a slot that holds another line";
        end;
        if slot_hit[s] then
          error "two ways hit one slot";
        end;
        slot_hit[s] := true;
      end;
    end;
  end;
  if s3.valid then
    if exists v: way_t do exists w: way_t do v != w & hit[v] & hit[w] end end then
      cover "one snoop drops two copies" true;
    end;
  end;

  -- BANK GRANTS AND SQUASH MARKS

  for p: port_t do
    granted[p] := (grants / (p = 0 ? 1 : 2)) % 2 = 1;
    mark_m[p] := false;
    mark_q[p] := false;
    drained[p] := ports[p].squashing & !ports[p].m.valid & !ports[p].o.valid;
    if granted[p] then
      s := ring_slot(p, line_of(p, ports[p].q_element));
      read_line[p] := was[s].data_line;
      read_version[p] := was[s].data_version;
    end;
    if ports[p].m.valid then
      if slot_hit[ring_slot(p, line_of(p, ports[p].m.element))] then
        mark_m[p] := true;
        mark_q[p] := granted[p];
      end;
    end;
    if granted[p] then
      if slot_hit[ring_slot(p, line_of(p, ports[p].q_element))] then
        mark_q[p] := true;
      end;
    end;
    if mark_m[p] then
      if !ports[p].m.squash then
        cover "element in M squashed" true;
      end;
    end;
    if mark_q[p] then
      cover "element granted in cycle 3 squashed" true;
    end;
  end;

  -- SLOT EVENTS OF THE CYCLE

  for t: slot_t do
    retire[t] := false;
  end;
  for p: port_t do
    if ports[p].m.valid then
      if !ports[p].m.squash & last_of_line(p, ports[p].m.element) then
        s := ring_slot(p, line_of(p, ports[p].m.element));
        if mark_m[p] then
          cover "hit as the last element moves to O" true;
        else
          retire[s] := true;
          retire_way[p] := was[s].way;
        end;
      end;
    end;
  end;

  if complete then
    complete_slot := tracker[0].slot;
  end;

  take := false;
  undefine take_way;
  for w: way_t do
    if !take & can_refetch(w) then
      take := true;
      take_way := w;
    end;
  end;
  if take then
    take_slot := refetch[take_way].slot;
    take_line := refetch[take_way].line;
  end;

  alloc := !take & can_allocate(alloc_port);
  if alloc then
    alloc_slot := ring_slot(alloc_port, ports[alloc_port].prefetch);
    alloc_line := stream_line(alloc_port, ports[alloc_port].prefetch);
    found := false;
    for w: way_t do
      if !found & !allocated[w] then
        alloc_way := w;
        found := true;
      end;
    end;
  end;

  if alloc then
    if s1.valid then
      cover "allocation written at a snoop's e2" true;
    end;
    if s2.valid then
      cover "allocation written at a snoop's e3" true;
    end;
    if s3.valid then
      cover "allocation written at a snoop's e4" true;
    end;
    for w: way_t do
      if hit[w] then
        if hit_slot[w] = alloc_slot then
          cover "hit on a retired slot as it is allocated again" true;
        end;
      end;
    end;
  end;

  -- SLOT STATES AND REFETCH QUEUES AT THE EDGE

  if take then
    drop_refetch(take_way);
  end;

  for t: slot_t do
    switch was[t].state
    case FREE:
      if retire[t] then
        error "retiring a free slot";
      end;
      if complete then
        if complete_slot = t then
          error "completion for a free slot";
        end;
      end;
      if take then
        if take_slot = t then
          error "refetch for a free slot";
        end;
      end;
      if alloc then
        if alloc_slot = t then
          slots[t].state := PENDING;
          slots[t].stale := false;
          slots[t].index := ports[alloc_port].prefetch;
          slots[t].way := alloc_way;
          slots[t].fill := NO_FILL;
        end;
      end;

    case PENDING:
      if retire[t] then
        error "retiring a pending slot";
      end;
      if take then
        if take_slot = t then
          error "refetch for a pending slot";
        end;
      end;
      if alloc then
        if alloc_slot = t then
          error "allocating a pending slot";
        end;
      end;
      if complete & complete_slot = t then
        if was[t].fill != BEAT1_IN then
          error "completion before the last beat";
        end;
        slots[t].fill := NO_FILL;
        if was[t].stale then
          slots[t].state := QUEUED;
          slots[t].stale := false;
          if !refetch[was[t].way].valid then
            error "stale fill without a waiting refetch";
          end;
          if refetch[was[t].way].ready | refetch[was[t].way].slot != t then
            error "stale fill without a waiting refetch";
          end;
          refetch[was[t].way].ready := true;
          if slot_hit[t] then
            cover "hit as a stale fill is written" true;
          else
            cover "stale fill written" true;
          end;
        elsif slot_hit[t] then
          slots[t].state := QUEUED;
          queue_refetch(was[t].way, t, s3.line, true);
          cover "hit as a fill is written" true;
        else
          slots[t].state := VALID;
        end;
      elsif slot_hit[t] & !was[t].stale then
        slots[t].stale := true;
        queue_refetch(was[t].way, t, s3.line, false);
        if was[t].fill = NO_FILL then
          cover "hit before any beat" true;
        else
          cover "hit while the fill is on its way" true;
        end;
      elsif slot_hit[t] then
        cover "hit on a stale slot" true;
      end;

    case QUEUED:
      if retire[t] then
        error "retiring a queued slot";
      end;
      if complete then
        if complete_slot = t then
          error "completion for a queued slot";
        end;
      end;
      if alloc then
        if alloc_slot = t then
          error "allocating a queued slot";
        end;
      end;
      if take & take_slot = t then
        slots[t].state := PENDING;
        if slot_hit[t] then
          slots[t].stale := true;
          queue_refetch(was[t].way, t, s3.line, false);
          cover "hit as the refetch is sent" true;
        end;
      end;

    case VALID:
      if complete then
        if complete_slot = t then
          error "completion for a readable slot";
        end;
      end;
      if take then
        if take_slot = t then
          error "refetch for a readable slot";
        end;
      end;
      if alloc then
        if alloc_slot = t then
          error "allocating a readable slot";
        end;
      end;
      if slot_hit[t] then
        slots[t].state := QUEUED;
        queue_refetch(was[t].way, t, s3.line, true);
      elsif retire[t] then
        free_slot(t);
      end;
    end;
  end;

  -- SNOOP PIPELINE AT THE EDGE

  ack_valid := s3.valid;
  if s3.valid then
    ack_id := s3.id;
  else
    undefine ack_id;
  end;

  if s2.valid then
    next_s3.valid := true;
    next_s3.line := s2.line;
    next_s3.id := s2.id;
    undefine next_s3.tag_valid;
    undefine next_s3.tag;
    for w: way_t do
      next_s3.hit[w] := false;
      if allocated[w] then
        if last_write_valid & last_write_way = w then
          next_s3.hit[w] := last_write_line = s2.line;
          next_s3.slot[w] := last_write_slot;
          if !s2.tag_valid[w] then
            cover "compare takes a first tag written at e2" true;
          elsif s2.tag[w] != last_write_line then
            cover "compare takes a new line's tag written at e2" true;
          end;
        else
          if !s2.tag_valid[w] then
            error "compare reads a tag never written";
          end;
          next_s3.hit[w] := s2.tag[w] = s2.line;
          next_s3.slot[w] := s2.slot[w];
        end;
      end;
      if !next_s3.hit[w] then
        undefine next_s3.slot[w];
      end;
    end;
    s3 := next_s3;
  else
    clear_stage(s3);
  end;

  if s1.valid then
    s2.valid := true;
    s2.line := s1.line;
    s2.id := s1.id;
    for w: way_t do
      s2.tag_valid[w] := tag_written[w];
      if tag_written[w] then
        s2.tag[w] := tag_line[w];
        s2.slot[w] := tag_slot[w];
      else
        undefine s2.tag[w];
        undefine s2.slot[w];
      end;
    end;
    undefine s2.hit;
  else
    clear_stage(s2);
  end;

  if snoop_count > 0 then
    -- No snoop may wait here, which keeps the acknowledge at 5 edges.
    if !refetch_space() then
      error "snoop held back by the refetch queues";
    end;
    s1.valid := true;
    s1.line := snoop_queue[0].line;
    s1.id := snoop_queue[0].id;
    for i: 0..SNOOP_DEPTH-1 do
      if i + 1 < snoop_count then
        snoop_queue[i] := snoop_queue[i+1];
      else
        undefine snoop_queue[i];
      end;
    end;
    snoop_count := snoop_count - 1;
  else
    clear_stage(s1);
  end;

  if snoop < LINES then
    snoop_queue[snoop_count].line := snoop;
    snoop_queue[snoop_count].id := writes;
    undefine snoop_queue[snoop_count].version;
    snoop_count := snoop_count + 1;
    writes := writes + 1;
  end;

  -- TAG BANK AT THE EDGE

  for p: port_t do
    if ports[p].retired then
      allocated[ports[p].retired_way] := false;
    end;
  end;
  if alloc then
    tag_written[alloc_way] := true;
    tag_line[alloc_way] := alloc_line;
    tag_slot[alloc_way] := alloc_slot;
    allocated[alloc_way] := true;
    last_write_valid := true;
    last_write_way := alloc_way;
    last_write_line := alloc_line;
    last_write_slot := alloc_slot;
  else
    last_write_valid := false;
    undefine last_write_way;
    undefine last_write_line;
    undefine last_write_slot;
  end;

  -- PORT PIPELINES AT THE EDGE

  for p: port_t do
    ports[p].retired := false;
    undefine ports[p].retired_way;

    -- O from M
    if ports[p].m.valid then
      e := ports[p].m;
      e.squash := e.squash | mark_m[p];
      if !e.squash then
        if e.element != ports[p].commit then
          error "element out of stream order";
        end;
        ports[p].commit := ports[p].commit + 1;
        if last_of_line(p, e.element) then
          k := line_of(p, e.element);
          if k != ports[p].head then
            error "retiring out of ring order";
          end;
          ports[p].retired := true;
          ports[p].retired_way := retire_way[p];
          ports[p].head := ports[p].head + 1;
        end;
      end;
      ports[p].o := e;
    else
      clear_element(ports[p].o);
    end;

    -- M from Q
    if granted[p] then
      ports[p].m.valid := true;
      ports[p].m.element := ports[p].q_element;
      ports[p].m.squash := mark_q[p];
      ports[p].m.data_line := read_line[p];
      ports[p].m.data_version := read_version[p];
    else
      clear_element(ports[p].m);
    end;

    if mark_m[p] | mark_q[p] then
      ports[p].squashing := true;
    end;

    -- Q
    if granted[p] | !ports[p].q_valid then
      ports[p].q_valid := false;
      undefine ports[p].q_element;
      if ports[p].issue < stream_elements(p) then
        k := line_of(p, ports[p].issue);
        s := ring_slot(p, k);
        if was[s].state != FREE then
          if was[s].index = k then
            ports[p].q_valid := true;
            ports[p].q_element := ports[p].issue;
            ports[p].issue := ports[p].issue + 1;
          end;
        end;
      end;
    end;

    -- replay
    if drained[p] then
      ports[p].issue := ports[p].commit;
      ports[p].q_valid := false;
      undefine ports[p].q_element;
      ports[p].squashing := false;
    end;
  end;

  if alloc then
    ports[alloc_port].prefetch := ports[alloc_port].prefetch + 1;
  end;

  -- FILL PATH AT THE EDGE

  if complete then
    for i: 0..SLOTS-1 do
      if i + 1 < tracker_count then
        tracker[i] := tracker[i+1];
      else
        undefine tracker[i];
      end;
    end;
    tracker_count := tracker_count - 1;
  end;
  for i: 0..SLOTS-1 do
    if i < tracker_count then
      tracker[i].aged := true;
    end;
  end;
  if fill_reg.valid & fill_reg.beat = 1 then
    s := fill_reg.slot;
    tracker[tracker_count].slot := s;
    tracker[tracker_count].line := fill_reg.line;
    tracker[tracker_count].version := fill_reg.version;
    tracker[tracker_count].aged := false;
    tracker_count := tracker_count + 1;
    slots[s].fill := BEAT1_IN;
    slots[s].data_line := fill_reg.line;
    slots[s].data_version := fill_reg.version;
  end;

  if beat1_due then
    s := beat1_slot;
    if slots[s].state != PENDING | slots[s].fill != BEAT0_IN then
      error "fill beat 1 for a slot that expects none";
    end;
    fill_reg.valid := true;
    fill_reg.beat := 1;
    fill_reg.slot := s;
    fill_reg.line := l2_requests[s].line;
    fill_reg.version := l2_requests[s].version;
    l2_requests[s].asked := false;
    undefine l2_requests[s].line;
    undefine l2_requests[s].version;
    beat1_due := false;
    undefine beat1_slot;
  elsif fill < SLOTS then
    if exists t: slot_t do t != fill & l2_requests[t].asked end then
      cover "fill chosen while another request waits" true;
    end;
    if slots[fill].state != PENDING | slots[fill].fill != NO_FILL then
      error "fill beat 0 for a slot that expects none";
    end;
    slots[fill].fill := BEAT0_IN;
    fill_reg.valid := true;
    fill_reg.beat := 0;
    fill_reg.slot := fill;
    fill_reg.line := l2_requests[fill].line;
    fill_reg.version := l2_requests[fill].version;
    beat1_due := true;
    beat1_slot := fill;
  else
    fill_reg.valid := false;
    undefine fill_reg.beat;
    undefine fill_reg.slot;
    undefine fill_reg.line;
    undefine fill_reg.version;
  end;

  -- CREDITS AND THE REQUEST REGISTER AT THE EDGE

  if credit_in then
    if credits = CREDITS then
      error "credit beyond what the L2 granted";
    end;
    credits := credits + 1;
  end;
  credit_in := pulse;
  if take | alloc then
    credits := credits - 1;
  end;

  request_valid := take | alloc;
  if take then
    request_slot := take_slot;
    request_line := take_line;
  elsif alloc then
    request_slot := alloc_slot;
    request_line := alloc_line;
  else
    undefine request_slot;
    undefine request_line;
  end;
end;
end;

rule "idle after the streams"
  quiet()
==>
begin
  finished := !finished;
end;

-- PROPERTIES

invariant "readable copy holds its own line, no older than the last acknowledged write"
  forall s: slot_t do
    slots[s].state = VALID ->
      (slots[s].data_line = slot_line(s) & slots[s].data_version >= acked[slot_line(s)])
  end;

invariant "credits are conserved"
  pool + (credit_in ? 1 : 0) + credits + credits_in_flight() = CREDITS;

invariant "one request in flight per slot, and only for a pending slot"
  forall s: slot_t do
    l2_requests[s].asked -> slots[s].state = PENDING
  end;

invariant "snoop queue never holds two snoops at a cycle start"
  snoop_count <= 1;

liveness "every stream completes and every snoop is acknowledged"
  quiet();
