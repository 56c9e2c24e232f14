-- Left out: snoops, refetches, credits, the L2's order and timing (a request
-- and its fill are one step), the bank schedule, descriptors, resets and the
-- other six ports. Two ports stream lines that all fall in one set of four
-- ways. Core 0 holds back one of its elements until core 1 has received one
-- of its own, both chosen at the start, and core 1 waits for nothing. A line
-- has one element, since a core that stops inside a line holds the same ways
-- as one that stops before it. A ring of four lets port 0 fill the set, so the
-- ring of 32 adds nothing. The full four ways cost little here, and with two
-- the rule would leave port 0 no look-ahead line at all.

const
  WAYS: 4;
  RING: 4;
  PORT0_LINES: 5;
  PORT1_LINES: 2;
  MAX_LINES: 5;

type
  port_t: 0..1;
  way_t: 0..WAYS-1;
  ring_t: 0..RING-1;
  index_t: 0..MAX_LINES;

  slot_state_t: enum { FREE, PENDING, VALID };

  slot_rec: record
    state: slot_state_t;
    way: way_t;
  end;

  way_rec: record
    allocated: boolean;
    clearing: boolean;         -- retired, bit clears at a later step
    port: port_t;
    slot: ring_t;
  end;

  port_rec: record
    head: index_t;             -- next line to deliver, which retires it
    prefetch: index_t;         -- next line to allocate
  end;

var
  wait_at: index_t;            -- element that core 0 holds back
  wait_for: index_t;           -- element of core 1 that it waits for
  slots: array [port_t] of array [ring_t] of slot_rec;
  ways: array [way_t] of way_rec;
  ports: array [port_t] of port_rec;

-- STREAMS AND WAYS

function stream_lines(p: port_t): index_t;
begin
  if p = 0 then return PORT0_LINES; else return PORT1_LINES; end;
end;

function free_ways(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if !ways[w].allocated then n := n + 1; end;
  end;
  return n;
end;

function way_clearing(p: port_t; s: ring_t): boolean;
begin
  return exists w: way_t do
    ways[w].clearing & ways[w].port = p & ways[w].slot = s
  end;
end;

function core_asks(p: port_t): boolean;
begin
  return p = 1 | ports[0].head != wait_at | ports[1].head > wait_for;
end;

function done(): boolean;
begin
  return forall p: port_t do ports[p].head = stream_lines(p) end;
end;

-- START

ruleset held: 0..PORT0_LINES-1; awaited: 0..PORT1_LINES-1 do
startstate
begin
  wait_at := held;
  wait_for := awaited;
  for p: port_t do
    for s: ring_t do
      slots[p][s].state := FREE;
      undefine slots[p][s].way;
    end;
    ports[p].head := 0;
    ports[p].prefetch := 0;
  end;
  for w: way_t do
    ways[w].allocated := false;
    ways[w].clearing := false;
    undefine ways[w].port;
    undefine ways[w].slot;
  end;
end;
end;

-- RULES

ruleset p: port_t do
  rule "allocate"
    ports[p].prefetch < stream_lines(p)
    & ports[p].prefetch - ports[p].head < RING
    & free_ways() >= (ports[p].prefetch = ports[p].head ? 1 : 2)
    & !way_clearing(p, ports[p].prefetch % RING)
  ==>
  var s: ring_t; w: way_t; found: boolean;
  begin
    s := ports[p].prefetch % RING;
    if slots[p][s].state != FREE then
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
    ways[w].port := p;
    ways[w].slot := s;
    slots[p][s].state := PENDING;
    slots[p][s].way := w;
    ports[p].prefetch := ports[p].prefetch + 1;
  end;

  ruleset s: ring_t do
    rule "fill written"
      slots[p][s].state = PENDING
    ==>
    begin
      slots[p][s].state := VALID;
    end;
  end;

  rule "deliver and retire"
    ports[p].head < ports[p].prefetch
    & slots[p][ports[p].head % RING].state = VALID
    & core_asks(p)
  ==>
  var s: ring_t;
  begin
    s := ports[p].head % RING;
    ways[slots[p][s].way].clearing := true;
    slots[p][s].state := FREE;
    undefine slots[p][s].way;
    ports[p].head := ports[p].head + 1;
  end;
end;

ruleset w: way_t do
  rule "clear a retired way"
    ways[w].clearing
  ==>
  begin
    ways[w].clearing := false;
    ways[w].allocated := false;
    undefine ways[w].port;
    undefine ways[w].slot;
  end;
end;

rule "idle after the streams"
  done()
==>
begin
end;

-- PROPERTIES

invariant "allocated way names a slot that names it back"
  forall w: way_t do
    (ways[w].allocated & !ways[w].clearing) ->
      (slots[ways[w].port][ways[w].slot].state != FREE
       & slots[ways[w].port][ways[w].slot].way = w)
  end;

invariant "retired slot stays free until its way's bit is clear"
  forall w: way_t do
    ways[w].clearing -> slots[ways[w].port][ways[w].slot].state = FREE
  end;

liveness "both streams complete"
  done();

cover "set full" free_ways() = 0;
cover "port 0 holds every way but the last"
  ports[0].prefetch - ports[0].head = WAYS - 1;
cover "core 0 waits on a full set"
  !core_asks(0) & free_ways() = 0;
