-- Left out: snoops, refetches, credits, the L2's order and timing (a request
-- and its fill are one step), the bank schedule, descriptors, resets and the
-- other three ports. Five ports stream lines that all fall in one set of four
-- ways. Cores 0 to 3 each hold back one of their elements until core 4 has
-- received one of its own, and core 4 waits for nothing. Cores 0 to 3 are
-- alike, so only the starts in which a later core holds back no earlier
-- element than the one before it are taken. A line has one element, since a
-- core that stops inside a line holds the same ways as one that stops before
-- it. A core waits exactly while it may take its next element, which stands
-- for the port's request count. A ring of two slots lets ports 0 to 3 fill
-- the set with their heads or with look-ahead, and the ring never wraps.
-- Ways are counted, not named: the allocator takes the lowest free way, and
-- which way a line holds never decides whether a port can proceed. A slot
-- holds a way while PENDING, VALID or retired with its bit not yet clear.
-- The eviction probe's three cycles through the snoop pipeline are one step,
-- and so is the clearing of the victim's bit, which in the RTL falls on the
-- edge that makes the victim's slot QUEUED. The allocator's order between a
-- port's homeless head and its next line, and its choice among evictable
-- ways, are left free.
-- Apart from an eviction, every step moves a slot or a stream forward along
-- an order that never returns, so a cycle of states needs an eviction, and it
-- holds no delivery, since deliveries only advance the heads. The eviction
-- count is reset by deliveries alone, so such a cycle would overflow it. With
-- the deadlock check this shows that every run completes whatever the order
-- of steps, which is stronger than a liveness property and far cheaper to
-- check.
-- With EVICTION false the allocator is as it was before the eviction, and the
-- checker finds the hang.

const
  EVICTION: true;
  WAYS: 4;
  PORTS: 5;
  TAKER: 4;
  RING: 2;
  HOLDER_LINES: 2;
  TAKER_LINES: 2;
  MAX_LINES: 2;
  MAX_EVICTIONS: 4;            -- between two deliveries

type
  port_t: 0..PORTS-1;
  holder_t: 0..TAKER-1;
  ring_t: 0..RING-1;
  index_t: 0..MAX_LINES;
  count_t: 0..PORTS*RING;

  -- HOMELESS is QUEUED in the RTL, with the way given away and the line kept
  -- by the allocator. CLEARING is FREE with the way's bit not yet clear.
  slot_state_t: enum { FREE, CLEARING, PENDING, VALID, HOMELESS };

  port_rec: record
    head: index_t;             -- next line to deliver, which retires it
    prefetch: index_t;         -- next line to allocate
  end;

var
  wait_at: array [holder_t] of index_t;  -- element that each holder core holds back
  wait_for: index_t;                     -- element of core 4 that they wait for
  slots: array [port_t] of array [ring_t] of slot_state_t;
  ports: array [port_t] of port_rec;
  evictions: 0..MAX_EVICTIONS;           -- since the last delivery

-- STREAMS AND WAYS

function stream_lines(p: port_t): index_t;
begin
  if p = TAKER then return TAKER_LINES; else return HOLDER_LINES; end;
end;

function held_ways(): count_t;
var n: count_t;
begin
  n := 0;
  for p: port_t do
    for s: ring_t do
      if slots[p][s] = PENDING | slots[p][s] = VALID | slots[p][s] = CLEARING then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function free_ways(): 0..WAYS;
begin
  if held_ways() > WAYS then error "more lines than ways"; end;
  return WAYS - held_ways();
end;

function core_asks(p: port_t): boolean;
begin
  return p = TAKER | ports[p].head != wait_at[p] | ports[TAKER].head > wait_for;
end;

-- the core has asked for the port's next element and not received it
function waiting(p: port_t): boolean;
begin
  return ports[p].head < stream_lines(p) & core_asks(p);
end;

function head_slot(p: port_t): ring_t;
begin
  return ports[p].head % RING;
end;

function head_held(p: port_t): boolean;
begin
  return ports[p].head < ports[p].prefetch;
end;

function head_homeless(p: port_t): boolean;
begin
  return head_held(p) & slots[p][head_slot(p)] = HOMELESS;
end;

-- the line that the core needs next has no way
function next_line_waits(p: port_t): boolean;
begin
  return (ports[p].head = ports[p].prefetch & ports[p].prefetch < stream_lines(p))
         | head_homeless(p);
end;

function evictable(q: port_t): boolean;
begin
  return !waiting(q) & head_held(q) & slots[q][head_slot(q)] = VALID;
end;

function done(): boolean;
begin
  return forall p: port_t do ports[p].head = stream_lines(p) end;
end;

-- START

ruleset late: 0..TAKER; awaited: 0..TAKER_LINES-1 do
startstate
begin
  for h: holder_t do
    wait_at[h] := (h + late >= TAKER ? 1 : 0);
  end;
  wait_for := awaited;
  evictions := 0;
  for p: port_t do
    for s: ring_t do
      slots[p][s] := FREE;
    end;
    ports[p].head := 0;
    ports[p].prefetch := 0;
  end;
end;
end;

-- RULES

ruleset p: port_t do
  rule "allocate"
    ports[p].prefetch < stream_lines(p)
    & ports[p].prefetch - ports[p].head < RING
    & slots[p][ports[p].prefetch % RING] = FREE
    & free_ways() >= (ports[p].prefetch = ports[p].head ? 1 : 2)
  ==>
  begin
    slots[p][ports[p].prefetch % RING] := PENDING;
    ports[p].prefetch := ports[p].prefetch + 1;
  end;

  -- A homeless head takes the last free way only while its core waits, so that
  -- it cannot take back the way that its eviction freed for another port.
  rule "re-home"
    head_homeless(p)
    & free_ways() >= (waiting(p) ? 1 : 2)
  ==>
  begin
    slots[p][head_slot(p)] := PENDING;
  end;

  ruleset s: ring_t do
    rule "fill written"
      slots[p][s] = PENDING
    ==>
    begin
      slots[p][s] := VALID;
    end;

    rule "clear a retired way"
      slots[p][s] = CLEARING
    ==>
    begin
      slots[p][s] := FREE;
    end;
  end;

  rule "deliver and retire"
    head_held(p)
    & slots[p][head_slot(p)] = VALID
    & core_asks(p)
  ==>
  begin
    slots[p][head_slot(p)] := CLEARING;
    ports[p].head := ports[p].head + 1;
    evictions := 0;
  end;

  ruleset q: port_t do
    rule "evict an idle port's head"
      EVICTION
      & waiting(p)
      & next_line_waits(p)
      & free_ways() = 0
      & evictable(q)
    ==>
    begin
      slots[q][head_slot(q)] := HOMELESS;
      evictions := evictions + 1;
    end;
  end;
end;

rule "idle after the streams"
  done()
==>
begin
end;

-- PROPERTIES

invariant "a homeless slot is its port's head"
  forall p: port_t do
    forall s: ring_t do
      slots[p][s] = HOMELESS -> (head_held(p) & s = head_slot(p))
    end
  end;

invariant "a full set holds a retired way or the head line of some port"
  free_ways() = 0 ->
    exists p: port_t do
      exists s: ring_t do
        slots[p][s] = CLEARING
        | (head_held(p) & s = head_slot(p) & (slots[p][s] = PENDING | slots[p][s] = VALID))
      end
    end;

cover "set full" free_ways() = 0;
cover "a holder waits on a full set"
  exists h: holder_t do !core_asks(h) end & free_ways() = 0;
cover "the taker's next line waits on a full set"
  waiting(TAKER) & next_line_waits(TAKER) & free_ways() = 0;
cover "a homeless head" exists p: port_t do head_homeless(p) end;
cover "two homeless heads"
  exists p: port_t do exists q: port_t do p < q & head_homeless(p) & head_homeless(q) end end;
cover "a waiting homeless head on a full set"
  exists p: port_t do head_homeless(p) & waiting(p) end & free_ways() = 0;
