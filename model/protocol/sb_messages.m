-- Left out: timing (every event is one atomic rule, in any order), the bank
-- schedule and write buffers (a fill's words reach the banks at some later
-- step), core request counting (cores always ask), descriptors and AXI4-Lite,
-- resets, and every size above one set, three ways, port 0 with a ring of two
-- slots streaming lines A and B of two elements, port 1 with a ring of one slot
-- streaming line A of one element, two remote writes and two credits. Port 1
-- never reuses its slot, so a retired slot given to another line is checked
-- in the pipeline model only (with PORT1_LINES at 2 this model checks it too,
-- in about 19 million states without liveness). A retired slot is allocated
-- again only after its way's bit is clear, since the bit clears one edge
-- before the slot can hold a new line.
-- The L2 reads a line when it takes the request. The buffer never looks at the
-- data, and the earliest read gives the oldest data, so no check is weakened.

const
  PORTS: 2;
  RING0: 2;
  RING1: 1;
  WAYS: 3;
  LINES: 2;
  LINE_ELEMS: 2;
  MAX_STREAM_LINES: 2;
  PORT1_LINES: 1;
  WRITES: 2;
  CREDITS: 2;
  CREDIT_MAX: 63;
  SNOOP_DEPTH: 2;
  FLIGHT: 2;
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
  credit_t: 0..CREDIT_MAX;
  pool_t: 0..CREDITS;

  slot_state_t: enum { FREE, PENDING, QUEUED, VALID };
  fill_state_t: enum { NO_FILL, BEAT0_IN, BEAT1_IN };
  request_state_t: enum { NO_REQUEST, ASKED };

  slot_rec: record
    state: slot_state_t;
    stale: boolean;
    index: index_t;            -- line of the port's stream
    way: way_t;
    fill: fill_state_t;
    data_line: line_t;         -- what the banks hold for the slot
    data_version: version_t;
  end;

  way_rec: record
    allocated: boolean;
    clearing: boolean;         -- retired, bit clears at a later step
    tag: line_t;
    slot: slot_t;
  end;

  refetch_rec: record
    valid: boolean;
    ready: boolean;
    slot: slot_t;
    line: line_t;
  end;

  element_rec: record
    element: element_t;
    data_line: line_t;
    data_version: version_t;
    squash: boolean;
  end;

  port_rec: record
    head: index_t;             -- oldest line not retired
    prefetch: index_t;         -- next line to allocate
    issue: element_t;
    commit: element_t;
    squashing: boolean;
    flight: array [0..FLIGHT-1] of element_rec;
    in_flight: 0..FLIGHT;
    response: element_rec;
    response_valid: boolean;
  end;

  snoop_rec: record
    line: line_t;
    id: write_t;
    version: version_t;
  end;

  ack_rec: record
    id: write_t;
    wait_response: array [port_t] of boolean;
  end;

  l2_request_rec: record
    state: request_state_t;
    line: line_t;
    version: version_t;
  end;

var
  -- BUFFER
  slots: array [slot_t] of slot_rec;
  ways: array [way_t] of way_rec;
  refetch: array [way_t] of refetch_rec;
  ports: array [port_t] of port_rec;
  credits: credit_t;
  snoop_queue: array [0..SNOOP_DEPTH-1] of snoop_rec;
  snoop_count: 0..SNOOP_DEPTH;
  ack_queue: array [0..SNOOP_DEPTH-1] of ack_rec;
  ack_count: 0..SNOOP_DEPTH;
  completion: array [0..SLOTS-1] of slot_t;
  completion_count: 0..SLOTS;

  -- L2 AND REMOTE WRITER
  memory: array [line_t] of version_t;
  acked: array [line_t] of version_t;
  requests: array [slot_t] of l2_request_rec;
  pool: pool_t;
  fill_busy: boolean;
  fill_slot: slot_t;
  writes: write_t;
  outstanding: array [0..SNOOP_DEPTH-1] of snoop_rec;
  outstanding_count: 0..SNOOP_DEPTH;

-- STREAMS

function stream_lines(p: port_t): index_t;
begin
  if p = 0 then return 2; else return PORT1_LINES; end;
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

function stream_done(p: port_t): boolean;
begin
  return ports[p].commit = stream_elements(p);
end;

-- L2 ENDPOINT

procedure l2_take_request(s: slot_t; l: line_t);
begin
  if requests[s].state != NO_REQUEST then
    error "second request in flight for one slot";
  end;
  requests[s].state := ASKED;
  requests[s].line := l;
  requests[s].version := memory[l];
end;

procedure l2_take_ack(id: write_t);
begin
  if outstanding_count = 0 then
    error "acknowledge without a snoop";
  end;
  if outstanding[0].id != id then
    error "acknowledge out of snoop order";
  end;
  acked[outstanding[0].line] := outstanding[0].version;
  for i: 0..SNOOP_DEPTH-1 do
    if i + 1 < outstanding_count then
      outstanding[i] := outstanding[i+1];
    else
      undefine outstanding[i];
    end;
  end;
  outstanding_count := outstanding_count - 1;
end;

-- BUFFER FUNCTIONS

function free_ways(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if !ways[w].allocated then n := n + 1; end;
  end;
  return n;
end;

function refetch_ready(): boolean;
begin
  return exists w: way_t do refetch[w].valid & refetch[w].ready end;
end;

procedure queue_refetch(w: way_t; s: slot_t; l: line_t; ready: boolean);
begin
  if refetch[w].valid then
    error "second refetch entry in one way";
  end;
  refetch[w].valid := true;
  refetch[w].ready := ready;
  refetch[w].slot := s;
  refetch[w].line := l;
end;

procedure send_request(s: slot_t; l: line_t);
begin
  if credits = 0 then
    error "request without a credit";
  end;
  credits := credits - 1;
  l2_take_request(s, l);
end;

procedure squash_port(p: port_t; k: index_t);
var first: 0..FLIGHT;
begin
  first := FLIGHT;
  for i: 0..FLIGHT-1 do
    if i < ports[p].in_flight & first = FLIGHT then
      if line_of(p, ports[p].flight[i].element) = k then
        first := i;
      end;
    end;
  end;
  if first < FLIGHT then
    for i: 0..FLIGHT-1 do
      if i >= first & i < ports[p].in_flight then
        ports[p].flight[i].squash := true;
      end;
    end;
    ports[p].squashing := true;
  end;
end;

-- START

startstate
begin
  for s: slot_t do
    slots[s].state := FREE;
    slots[s].stale := false;
    slots[s].fill := NO_FILL;
    undefine slots[s].index;
    undefine slots[s].way;
    undefine slots[s].data_line;
    undefine slots[s].data_version;
    requests[s].state := NO_REQUEST;
    undefine requests[s].line;
    undefine requests[s].version;
  end;
  for w: way_t do
    ways[w].allocated := false;
    ways[w].clearing := false;
    undefine ways[w].tag;
    undefine ways[w].slot;
    refetch[w].valid := false;
    undefine refetch[w].ready;
    undefine refetch[w].slot;
    undefine refetch[w].line;
  end;
  for p: port_t do
    ports[p].head := 0;
    ports[p].prefetch := 0;
    ports[p].issue := 0;
    ports[p].commit := 0;
    ports[p].squashing := false;
    undefine ports[p].flight;
    ports[p].in_flight := 0;
    undefine ports[p].response;
    ports[p].response_valid := false;
  end;
  credits := 0;
  undefine snoop_queue;
  snoop_count := 0;
  undefine ack_queue;
  ack_count := 0;
  undefine completion;
  completion_count := 0;
  for l: line_t do
    memory[l] := 0;
    acked[l] := 0;
  end;
  pool := CREDITS;
  fill_busy := false;
  undefine fill_slot;
  writes := 0;
  undefine outstanding;
  outstanding_count := 0;
end;

-- L2 RULES

rule "l2 grants a credit"
  pool > 0
==>
begin
  pool := pool - 1;
  if credits = CREDIT_MAX then
    error "credit beyond the counter";
  end;
  credits := credits + 1;
end;

ruleset s: slot_t do
  rule "l2 sends fill beat 0"
    requests[s].state = ASKED & !fill_busy
  ==>
  begin
    fill_busy := true;
    fill_slot := s;
    if slots[s].state != PENDING | slots[s].fill != NO_FILL then
      error "fill beat 0 for a slot that expects none";
    end;
    slots[s].fill := BEAT0_IN;
    slots[s].data_line := requests[s].line;
    slots[s].data_version := requests[s].version;
  end;
end;

rule "l2 sends fill beat 1"
  fill_busy
==>
var s: slot_t;
begin
  s := fill_slot;
  if slots[s].state != PENDING | slots[s].fill != BEAT0_IN then
    error "fill beat 1 for a slot that expects none";
  end;
  slots[s].fill := BEAT1_IN;
  completion[completion_count] := s;
  completion_count := completion_count + 1;
  fill_busy := false;
  undefine fill_slot;
  requests[s].state := NO_REQUEST;
  undefine requests[s].line;
  undefine requests[s].version;

  -- credit returned with the last beat
  if credits = CREDIT_MAX then
    error "credit beyond the counter";
  end;
  credits := credits + 1;
end;

ruleset l: line_t do
  rule "remote write and snoop"
    writes < WRITES & outstanding_count < SNOOP_DEPTH & snoop_count < SNOOP_DEPTH
  ==>
  begin
    memory[l] := memory[l] + 1;
    outstanding[outstanding_count].line := l;
    outstanding[outstanding_count].id := writes;
    outstanding[outstanding_count].version := memory[l];
    outstanding_count := outstanding_count + 1;
    snoop_queue[snoop_count].line := l;
    snoop_queue[snoop_count].id := writes;
    undefine snoop_queue[snoop_count].version;
    snoop_count := snoop_count + 1;
    writes := writes + 1;
  end;
end;

-- BUFFER RULES

ruleset p: port_t do
  rule "allocate"
    ports[p].prefetch < stream_lines(p)
    & ports[p].prefetch - ports[p].head < ring_size(p)
    & credits > 0
    & !refetch_ready()
    & free_ways() >= (ports[p].prefetch = ports[p].head ? 1 : 2)
    & !(exists v: way_t do
          ways[v].clearing & ways[v].slot = ring_slot(p, ports[p].prefetch)
        end)
  ==>
  var s: slot_t; w: way_t; found: boolean;
  begin
    s := ring_slot(p, ports[p].prefetch);
    if slots[s].state != FREE then
      error "ring tail is not free";
    end;
    found := false;
    for v: way_t do
      if !found & !ways[v].allocated then
        w := v;
        found := true;
      end;
    end;
    ways[w].allocated := true;
    ways[w].tag := stream_line(p, ports[p].prefetch);
    ways[w].slot := s;
    slots[s].state := PENDING;
    slots[s].stale := false;
    slots[s].index := ports[p].prefetch;
    slots[s].way := w;
    send_request(s, stream_line(p, ports[p].prefetch));
    ports[p].prefetch := ports[p].prefetch + 1;
  end;

  rule "read an element"
    !ports[p].squashing
    & ports[p].issue < stream_elements(p)
    & ports[p].in_flight < FLIGHT
    & line_of(p, ports[p].issue) < ports[p].prefetch
    & line_of(p, ports[p].issue) >= ports[p].head
    & slots[ring_slot(p, line_of(p, ports[p].issue))].state = VALID
  ==>
  var s: slot_t; n: 0..FLIGHT;
  begin
    s := ring_slot(p, line_of(p, ports[p].issue));
    n := ports[p].in_flight;
    ports[p].flight[n].element := ports[p].issue;
    ports[p].flight[n].data_line := slots[s].data_line;
    ports[p].flight[n].data_version := slots[s].data_version;
    ports[p].flight[n].squash := false;
    ports[p].in_flight := n + 1;
    ports[p].issue := ports[p].issue + 1;
  end;

  rule "element to the response register"
    ports[p].in_flight > 0 & !ports[p].response_valid
  ==>
  var e: element_rec; s: slot_t;
  begin
    e := ports[p].flight[0];
    for i: 0..FLIGHT-1 do
      if i + 1 < ports[p].in_flight then
        ports[p].flight[i] := ports[p].flight[i+1];
      else
        undefine ports[p].flight[i];
      end;
    end;
    ports[p].in_flight := ports[p].in_flight - 1;
    ports[p].response := e;
    ports[p].response_valid := true;

    -- retirement
    if !e.squash & last_of_line(p, e.element) then
      s := ring_slot(p, line_of(p, e.element));
      if slots[s].state != VALID then
        error "retiring a slot that is not readable";
      end;
      if line_of(p, e.element) != ports[p].head then
        error "retiring out of ring order";
      end;
      ways[slots[s].way].clearing := true;
      slots[s].state := FREE;
      undefine slots[s].index;
      undefine slots[s].way;
      undefine slots[s].data_line;
      undefine slots[s].data_version;
      slots[s].fill := NO_FILL;
      ports[p].head := ports[p].head + 1;
    end;
  end;

  rule "response to the core"
    ports[p].response_valid
  ==>
  var e: element_rec; l: line_t;
  begin
    e := ports[p].response;
    if !e.squash then
      l := stream_line(p, line_of(p, e.element));
      if e.element != ports[p].commit then
        error "element out of stream order";
      end;
      if e.data_line != l then
        error "element carries another line's data";
      end;
      if e.data_version < acked[l] then
        error "element older than an acknowledged write";
      end;
      ports[p].commit := ports[p].commit + 1;
    end;
    undefine ports[p].response;
    ports[p].response_valid := false;
    for i: 0..SNOOP_DEPTH-1 do
      if i < ack_count then
        ack_queue[i].wait_response[p] := false;
      end;
    end;
  end;

  rule "replay"
    ports[p].squashing & ports[p].in_flight = 0 & !ports[p].response_valid
  ==>
  begin
    ports[p].issue := ports[p].commit;
    ports[p].squashing := false;
  end;
end;

ruleset w: way_t do
  rule "clear a retired way"
    ways[w].clearing
  ==>
  begin
    ways[w].clearing := false;
    ways[w].allocated := false;
    undefine ways[w].tag;
    undefine ways[w].slot;
  end;

  rule "send a refetch"
    refetch[w].valid & refetch[w].ready & credits > 0
  ==>
  var s: slot_t;
  begin
    s := refetch[w].slot;
    if slots[s].state != QUEUED then
      error "refetch for a slot that is not queued";
    end;
    slots[s].state := PENDING;
    send_request(s, refetch[w].line);
    refetch[w].valid := false;
    undefine refetch[w].ready;
    undefine refetch[w].slot;
    undefine refetch[w].line;
  end;
end;

rule "fill written into the banks"
  completion_count > 0
==>
var s: slot_t;
begin
  s := completion[0];
  for i: 0..SLOTS-1 do
    if i + 1 < completion_count then
      completion[i] := completion[i+1];
    else
      undefine completion[i];
    end;
  end;
  completion_count := completion_count - 1;
  if slots[s].state != PENDING | slots[s].fill != BEAT1_IN then
    error "completion for a slot without a fill";
  end;
  slots[s].fill := NO_FILL;
  if slots[s].stale then
    slots[s].state := QUEUED;
    slots[s].stale := false;
    if !refetch[slots[s].way].valid | refetch[slots[s].way].ready
       | refetch[slots[s].way].slot != s then
      error "stale fill without a waiting refetch";
    end;
    refetch[slots[s].way].ready := true;
    cover "stale fill written" true;
  else
    slots[s].state := VALID;
  end;
end;

rule "snoop acts"
  snoop_count > 0 & ack_count < SNOOP_DEPTH
==>
var l: line_t; s: slot_t; hit: boolean;
begin
  l := snoop_queue[0].line;
  ack_queue[ack_count].id := snoop_queue[0].id;
  for p: port_t do
    ack_queue[ack_count].wait_response[p] := ports[p].response_valid;
  end;
  ack_count := ack_count + 1;
  for i: 0..SNOOP_DEPTH-1 do
    if i + 1 < snoop_count then
      snoop_queue[i] := snoop_queue[i+1];
    else
      undefine snoop_queue[i];
    end;
  end;
  snoop_count := snoop_count - 1;

  for w: way_t do
    if ways[w].allocated & ways[w].tag = l then
      s := ways[w].slot;
      hit := slots[s].state != FREE;
      if !hit then
        cover "snoop finds a retired way" true;
      elsif slots[s].way != w then
        error "snoop acts on a slot that holds another line";
      end;
      if hit then
        switch slots[s].state
        case VALID:
          slots[s].state := QUEUED;
          queue_refetch(w, s, l, true);
          squash_port(slot_port(s), slots[s].index);
        case PENDING:
          if !slots[s].stale then
            cover "snoop hits a pending line" true;
            slots[s].stale := true;
            queue_refetch(w, s, l, false);
          end;
        else
        end;
      end;
    end;
  end;
end;

rule "acknowledge"
  ack_count > 0 & !(exists p: port_t do ack_queue[0].wait_response[p] end)
==>
var id: write_t;
begin
  id := ack_queue[0].id;
  for i: 0..SNOOP_DEPTH-1 do
    if i + 1 < ack_count then
      ack_queue[i] := ack_queue[i+1];
    else
      undefine ack_queue[i];
    end;
  end;
  ack_count := ack_count - 1;
  l2_take_ack(id);
end;

-- END OF RUN

function requests_in_flight(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if requests[s].state != NO_REQUEST then n := n + 1; end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return (forall p: port_t do stream_done(p) end)
    & outstanding_count = 0
    & (forall s: slot_t do requests[s].state = NO_REQUEST end);
end;

rule "idle after the streams"
  quiet()
==>
begin
end;

-- PROPERTIES

invariant "readable copy holds its own line, no older than the last acknowledged write"
  forall s: slot_t do
    slots[s].state = VALID ->
      (slots[s].data_line = slot_line(s) & slots[s].data_version >= acked[slot_line(s)])
  end;

invariant "credits are conserved"
  credits + pool + requests_in_flight() = CREDITS;

invariant "one request in flight per slot"
  forall s: slot_t do
    requests[s].state != NO_REQUEST -> slots[s].state = PENDING
  end;

invariant "allocated way names a slot that names it back"
  forall w: way_t do
    (ways[w].allocated & !ways[w].clearing) ->
      (slots[ways[w].slot].state != FREE & slots[ways[w].slot].way = w)
  end;

invariant "retired slot stays free until its way's bit is clear"
  forall w: way_t do
    ways[w].clearing -> slots[ways[w].slot].state = FREE
  end;

liveness "every stream completes and every snoop is acknowledged"
  quiet();

cover "line held twice"
  exists v: way_t do exists w: way_t do
    v != w & ways[v].allocated & ways[w].allocated & ways[v].tag = ways[w].tag
  end end;
cover "two requests in flight" requests_in_flight() = 2;
cover "port squashing" exists p: port_t do ports[p].squashing end;
