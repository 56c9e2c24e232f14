package sb_tb_scoreboard;
  import sb_tb_pkg::*;

  typedef struct {
    int          desc;
    logic [39:0] base;
    longint      stride;
    int          count;
    int          next;
  } stream_t;

  typedef struct {
    int          port;
    longint      cycle;
    bit          squash;
    logic [63:0] data;
    int          latency;
  } response_t;

  // EXPECTED STREAMS AND SNOOPED VERSIONS
  stream_t     streams [NUM_PORTS][$];   // per port, in start order
  response_t   pending [$];              // responses not yet checked
  int unsigned acked [logic [33:0]];     // newest write version acknowledged per line

  longint expected_total  [NUM_PORTS];
  longint delivered       [NUM_PORTS];   // unsquashed responses seen
  longint squashed        [NUM_PORTS];
  longint element_cycle   [NUM_PORTS];   // cycle of the latest unsquashed element
  bit     squashing       [NUM_PORTS];   // the latest response carried squash
  longint desc_done_cycle [NUM_DESC];
  bit     desc_running    [NUM_DESC];

  // acknowledges of the last few cycles, to which a squash must be owed
  logic [33:0] recent_line  [$];
  longint      recent_cycle [$];

  // STATISTICS
  longint window_from;
  longint window_to;
  int     window_worst_latency;
  int     worst_latency;
  longint pass_first    [NUM_PORTS];     // first and last element cycle since clear_pass
  longint pass_last     [NUM_PORTS];
  longint pass_elements [NUM_PORTS];
  longint gap_seen      [NUM_PORTS];     // first element since clear_pass that came late
  longint gap_due       [NUM_PORTS];
  int     gap_index     [NUM_PORTS];

  function automatic void init();
    for (int p = 0; p < NUM_PORTS; p++) begin
      streams[p].delete();
      expected_total[p] = 0;
      delivered[p]      = 0;
      squashed[p]       = 0;
      element_cycle[p]  = -1;
      squashing[p]      = 0;
    end
    for (int d = 0; d < NUM_DESC; d++) begin
      desc_done_cycle[d] = -1000;
      desc_running[d]    = 0;
    end
    pending.delete();
    acked.delete();
    recent_line.delete();
    recent_cycle.delete();
    window_from          = -1;
    window_to            = -1;
    window_worst_latency = 0;
    worst_latency        = 0;
    clear_pass();
  endfunction

  function automatic void clear_pass();
    for (int p = 0; p < NUM_PORTS; p++) begin
      pass_first[p]    = -1;
      pass_last[p]     = -1;
      pass_elements[p] = 0;
      gap_seen[p]      = -1;
      gap_due[p]       = -1;
      gap_index[p]     = -1;
    end
  endfunction

  function automatic logic [39:0] element_addr(stream_t s, int index);
    logic [63:0] addr;
    addr = 64'(s.base) + 64'(longint'(index) * s.stride);
    return addr[39:0];
  endfunction

  function automatic void add_stream(int port, int desc, logic [39:0] base, longint stride, int count);
    stream_t s;
    s.desc   = desc;
    s.base   = base;
    s.stride = stride;
    s.count  = count;
    s.next   = 0;
    streams[port].push_back(s);
    expected_total[port] += count;
    desc_running[desc] = 1;
  endfunction

  function automatic longint remaining(int port);
    return expected_total[port] - delivered[port];
  endfunction

  function automatic bit port_done(int port);
    return remaining(port) == 0 && streams[port].size() == 0;
  endfunction

  function automatic bit all_done();
    for (int p = 0; p < NUM_PORTS; p++)
      if (!port_done(p)) return 0;
    return pending.size() == 0;
  endfunction

  // Line of the element that port will deliver after skipping ahead elements, if any.
  function automatic bit line_ahead(int port, int ahead, output logic [33:0] line);
    int skip;
    logic [39:0] addr;
    skip = ahead;
    foreach (streams[port][i]) begin
      if (streams[port][i].next + skip < streams[port][i].count) begin
        addr = element_addr(streams[port][i], streams[port][i].next + skip);
        line = addr[39:6];
        return 1;
      end
      skip -= streams[port][i].count - streams[port][i].next;
    end
    line = '0;
    return 0;
  endfunction

  // A core-domain reset ends every stream.
  function automatic void drop_port(int port);
    foreach (streams[port][i]) desc_running[streams[port][i].desc] = 0;
    streams[port].delete();
    expected_total[port] = 0;
    delivered[port]      = 0;
    squashing[port]      = 0;
    for (int i = pending.size() - 1; i >= 0; i--)
      if (pending[i].port == port) pending.delete(i);
  endfunction

  function automatic void push_response(int port, longint when, bit squash, logic [63:0] data, int latency);
    response_t r;
    r.port    = port;
    r.cycle   = when;
    r.squash  = squash;
    r.data    = data;
    r.latency = latency;
    pending.push_back(r);
    if (!squash) delivered[port]++;
  endfunction

  function automatic void record_ack(logic [33:0] line, int unsigned version);
    if (!acked.exists(line) || acked[line] < version) acked[line] = version;
  endfunction

  function automatic void record_snoop(logic [33:0] line, longint when);
    while (recent_cycle.size() && recent_cycle[0] < when - 2) begin
      void'(recent_line.pop_front());
      void'(recent_cycle.pop_front());
    end
    recent_line.push_back(line);
    recent_cycle.push_back(when);
  endfunction

  function automatic int unsigned acked_of(logic [33:0] line);
    return acked.exists(line) ? acked[line] : 0;
  endfunction

  // CHECKING
  // Runs at the rising edge that ends a cycle, after every model has recorded the
  // responses and acknowledges of that cycle, so an acknowledge and an element of one
  // cycle are judged in the right order.
  function automatic void check_one(response_t r);
    int          p;
    logic [39:0] addr;
    logic [33:0] line;
    logic [15:0] version;
    logic [36:0] word;
    int unsigned oldest;
    int unsigned newest;
    p = r.port;
    if (r.squash) begin
      // The first squashed response after an element is the element in M (delivered with
      // the acknowledge) or the one granted in the snoop's action cycle (delivered a cycle
      // later), and it belongs to the snooped line.
      if (!squashing[p] && streams[p].size() > 0) begin
        bit owed = 0;
        addr = element_addr(streams[p][0], streams[p][0].next);
        foreach (recent_line[i])
          if (recent_line[i] == addr[39:6] && (recent_cycle[i] == r.cycle || recent_cycle[i] == r.cycle - 1))
            owed = 1;
        if (!owed)
          fail($sformatf("port %0d descriptor %0d element %0d address %h: squashed with no snoop on its line acknowledged in this cycle or the one before",
                         p, streams[p][0].desc, streams[p][0].next, addr));
      end
      squashing[p] = 1;
      squashed[p]++;
      return;
    end
    squashing[p]     = 0;
    element_cycle[p] = r.cycle;

    if (streams[p].size() == 0) begin
      fail($sformatf("port %0d: no element expected, seen data %h", p, r.data));
      return;
    end

    addr    = element_addr(streams[p][0], streams[p][0].next);
    line    = addr[39:6];
    version = r.data[63:48];
    word    = r.data[47:11];
    oldest  = acked_of(line);
    newest  = version_of(line);
    if (word != addr[39:3] || r.data[10:0] != check_bits(word, version))
      fail($sformatf("port %0d descriptor %0d element %0d: expected address %h, seen data %h (address %h version %0d)",
                     p, streams[p][0].desc, streams[p][0].next, addr, r.data, {word, 3'b000}, version));
    else if (32'(version) < oldest)
      fail($sformatf("port %0d descriptor %0d element %0d address %h: expected version %0d or newer after the snoop acknowledge, seen version %0d",
                     p, streams[p][0].desc, streams[p][0].next, addr, oldest, version));
    else if (32'(version) > newest)
      fail($sformatf("port %0d descriptor %0d element %0d address %h: expected version %0d at most, seen version %0d",
                     p, streams[p][0].desc, streams[p][0].next, addr, newest, version));

    if (r.cycle >= window_from && r.cycle < window_to && r.latency > window_worst_latency)
      window_worst_latency = r.latency;
    if (r.latency > worst_latency) worst_latency = r.latency;
    if (pass_first[p] < 0) pass_first[p] = r.cycle;
    if (pass_last[p] >= 0 && r.cycle > pass_last[p] + 1 && gap_seen[p] < 0) begin
      gap_seen[p]  = r.cycle;
      gap_due[p]   = pass_last[p] + 1;
      gap_index[p] = streams[p][0].next;
    end
    pass_last[p] = r.cycle;
    pass_elements[p]++;

    streams[p][0].next++;
    if (streams[p][0].next == streams[p][0].count) begin
      desc_running[streams[p][0].desc]    = 0;
      desc_done_cycle[streams[p][0].desc] = r.cycle;
      void'(streams[p].pop_front());
    end
  endfunction

  function automatic void step();
    while (pending.size()) check_one(pending.pop_front());
  endfunction

endpackage
