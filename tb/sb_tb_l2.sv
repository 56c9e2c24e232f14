module sb_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_ready,
  input  logic         req_valid,
  input  logic [33:0]  req_addr,
  input  logic [7:0]   req_slot,
  output logic         credit,
  output logic         fill_valid,
  output logic         fill_beat,
  output logic [7:0]   fill_slot,
  output logic [255:0] fill_data
);
  import sb_tb_pkg::*;

  typedef struct {
    logic [33:0] line;
    logic [7:0]  slot;
    int unsigned version;  // memory version when the request was served
    longint      ready;    // first cycle in which the fill may start
    bit          held;     // kept back until the test releases it
  } entry_t;

  // SETTINGS
  int credit_budget;       // credits granted after each reset, 63 at most
  int latency_min;
  int latency_max;
  int line_gap;            // cycles between the beat 0s of two fills
  bit credit_late;         // a fill's credit comes back on the edge after its beat 1

  // STATE
  entry_t queue [$];
  int     hold_next [logic [33:0]];
  bit     sharer    [logic [33:0]];       // directory entries naming the buffer
  longint last_fill [logic [33:0]];       // cycle of the latest beat 0 of each line
  int     request_count [logic [33:0]];   // requests of each line since the start
  bit     slot_busy [256];
  entry_t current;
  bit     second_beat;
  longint last_start;
  int     to_grant;
  int     to_return;
  int     returning;       // credits of the beat 1 on the pins, when credit_late
  bit     link_seen;
  longint granted;
  longint requests;
  longint fills;
  longint last_request;
  logic [33:0] last_line;                 // line and slot of the latest request
  logic [7:0]  last_slot;
  longint request_cycle [logic [33:0]];   // cycle of the latest request of each line
  logic [7:0] request_slot [logic [33:0]]; // slot of the latest request of each line
  bit     credits_held;    // returned credits wait for release_credits
  int     to_release;
  longint starved_slots;   // free fill slots with no request ready to fill them
  int unsigned random_state;

  initial restart();

  // settings and history as at power-on
  function automatic void restart();
    credit_budget = 48;
    latency_min   = 16;
    latency_max   = 40;
    line_gap      = 2;
    credit_late   = 0;
    random_state  = random_start(200);
    hold_next.delete();
    last_fill.delete();
    request_count.delete();
    request_cycle.delete();
    request_slot.delete();
    clear();
  endfunction

  always @(negedge clk) begin
    #(STEP_DELAY);
    step();
  end

  // The L2's end of the link shares rst_n, so everything owed is forgotten.
  function automatic void clear();
    queue.delete();
    sharer.delete();
    foreach (slot_busy[s]) slot_busy[s] = 0;
    second_beat   = 0;
    last_start    = -100;
    to_grant      = credit_budget;
    to_return     = 0;
    returning     = 0;
    credits_held  = 0;
    to_release    = 0;
    link_seen     = 0;
    granted       = 0;
    requests      = 0;
    fills         = 0;
    last_request  = cycle;
    last_line     = '0;
    last_slot     = '0;
    starved_slots = 0;
    credit        = 0;
    fill_valid    = 0;
    fill_beat     = 0;
    fill_slot     = '0;
    fill_data     = '0;
  endfunction

  // TEST CONTROLS
  function automatic void set_latency(int low, int high);
    latency_min = low;
    latency_max = high;
  endfunction

  function automatic void hold(logic [33:0] line, int count);
    hold_next[line] = count;
  endfunction

  function automatic int release_line(logic [33:0] line, longint at);
    int released = 0;
    foreach (queue[i])
      if (queue[i].line == line && queue[i].held) begin
        queue[i].held  = 0;
        queue[i].ready = at;
        released++;
      end
    return released;
  endfunction

  function automatic bit waiting_held(logic [33:0] line);
    foreach (queue[i])
      if (queue[i].line == line && queue[i].held) return 1;
    return 0;
  endfunction

  function automatic int held_count();
    int n = 0;
    foreach (queue[i]) if (queue[i].held) n++;
    return n;
  endfunction

  // Returned credits are kept back from now on, and only as many as released go out.
  function automatic void hold_credits();
    credits_held = 1;
    to_release   = 0;
  endfunction

  function automatic void release_credits(int count);
    to_release += count;
  endfunction

  function automatic void free_credits();
    credits_held = 0;
    to_release   = 0;
  endfunction

  // Credits granted and not yet spent on a request.
  function automatic longint buffer_credits();
    return granted - requests;
  endfunction

  function automatic int requests_of(logic [33:0] line);
    return request_count.exists(line) ? request_count[line] : 0;
  endfunction

  // Nothing in flight but the fills that the test holds back.
  function automatic bit only_held();
    return queue.size() == held_count() && !second_beat;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !second_beat && to_return == 0 && returning == 0 && to_grant == 0;
  endfunction

  function automatic bit fill_seen(logic [33:0] line, output longint when);
    when = last_fill.exists(line) ? last_fill[line] : -1;
    return last_fill.exists(line);
  endfunction

  // ONE CYCLE
  function automatic void step();
    entry_t entry;
    int     pick;

    if (!rst_n) begin
      clear();
      return;
    end

    if (link_ready) link_seen = 1;
    to_return += returning;
    returning  = 0;

    // request of this cycle
    if (req_valid) begin
      requests++;
      last_request = cycle;
      last_line    = req_addr;
      last_slot    = req_slot;
      if (requests > granted)
        fail($sformatf("l2_req: request for line %h slot %h without a credit (%0d requests, %0d credits)",
                       req_addr, req_slot, requests, granted));
      if (slot_busy[req_slot])
        fail($sformatf("l2_req: second request in flight for slot %h (line %h)", req_slot, req_addr));
      slot_busy[req_slot] = 1;
      sharer[req_addr]    = 1;
      request_count[req_addr] = request_count.exists(req_addr) ? request_count[req_addr] + 1 : 1;
      request_cycle[req_addr] = cycle;
      request_slot[req_addr]  = req_slot;
      entry.line    = req_addr;
      entry.slot    = req_slot;
      entry.version = version_of(req_addr);
      entry.ready   = cycle + random_range(random_state, latency_min, latency_max);
      entry.held    = 0;
      if (hold_next.exists(req_addr) && hold_next[req_addr] > 0) begin
        entry.held = 1;
        hold_next[req_addr]--;
      end
      queue.push_back(entry);
    end

    // fill beats
    fill_valid = 0;
    if (second_beat) begin
      fill_valid  = 1;
      fill_beat   = 1;
      fill_slot   = current.slot;
      fill_data   = beat_data(current.line, 1, current.version);
      second_beat = 0;
      slot_busy[current.slot] = 0;
      if (credit_late) returning++;
      else to_return++;
    end else if (cycle - last_start >= line_gap) begin
      pick = -1;
      foreach (queue[i])
        if (!queue[i].held && queue[i].ready <= cycle && (pick < 0 || queue[i].ready < queue[pick].ready))
          pick = i;
      if (pick >= 0) begin
        current = queue[pick];
        queue.delete(pick);
        fill_valid  = 1;
        fill_beat   = 0;
        fill_slot   = current.slot;
        fill_data   = beat_data(current.line, 0, current.version);
        second_beat = 1;
        last_start  = cycle;
        last_fill[current.line] = cycle;
        fills++;
      end else
        starved_slots++;
    end

    // credits, granted only once the link has been seen ready
    credit = 0;
    if (link_seen && (to_grant > 0 || (to_return > 0 && (!credits_held || to_release > 0)))) begin
      credit = 1;
      granted++;
      if (to_grant > 0) to_grant--;
      else begin
        to_return--;
        if (credits_held) to_release--;
      end
    end
  endfunction

endmodule
