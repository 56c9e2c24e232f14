`define WAIT_FOR(COND, LIMIT, WHAT) \
  begin \
    longint wait_until_; \
    wait_until_ = cycle + (LIMIT); \
    while (!(COND)) begin \
      if (cycle >= wait_until_) give_up($sformatf("timed out after %0d cycles waiting for %s", (LIMIT), WHAT)); \
      @(negedge clk); \
    end \
  end

module sylvanite_sb_tb;
  import sb_tb_pkg::*;

  // PINS
  logic         clk;
  logic         rst_n;
  logic         axil_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         core_req_valid  [NUM_PORTS];
  logic         core_req_ready  [NUM_PORTS];
  logic         core_rsp_valid  [NUM_PORTS];
  logic [63:0]  core_rsp_data   [NUM_PORTS];
  logic         core_rsp_squash [NUM_PORTS];

  logic         l2_link_ready;
  logic         l2_req_valid;
  logic [33:0]  l2_req_addr;
  logic [7:0]   l2_req_slot;
  logic         l2_credit;
  logic         l2_fill_valid;
  logic         l2_fill_beat;
  logic [7:0]   l2_fill_slot;
  logic [255:0] l2_fill_data;

  logic         snp_valid;
  logic         snp_ready;
  logic [33:0]  snp_addr;
  logic [7:0]   snp_id;
  logic         snp_ack_valid;
  logic [7:0]   snp_ack_id;

  logic         axil_clk_en;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  // DESIGN
  sylvanite_sb dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axil_rst_n       (axil_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .core0_req_valid  (core_req_valid[0]),
    .core0_req_ready  (core_req_ready[0]),
    .core0_rsp_valid  (core_rsp_valid[0]),
    .core0_rsp_data   (core_rsp_data[0]),
    .core0_rsp_squash (core_rsp_squash[0]),
    .core1_req_valid  (core_req_valid[1]),
    .core1_req_ready  (core_req_ready[1]),
    .core1_rsp_valid  (core_rsp_valid[1]),
    .core1_rsp_data   (core_rsp_data[1]),
    .core1_rsp_squash (core_rsp_squash[1]),
    .core2_req_valid  (core_req_valid[2]),
    .core2_req_ready  (core_req_ready[2]),
    .core2_rsp_valid  (core_rsp_valid[2]),
    .core2_rsp_data   (core_rsp_data[2]),
    .core2_rsp_squash (core_rsp_squash[2]),
    .core3_req_valid  (core_req_valid[3]),
    .core3_req_ready  (core_req_ready[3]),
    .core3_rsp_valid  (core_rsp_valid[3]),
    .core3_rsp_data   (core_rsp_data[3]),
    .core3_rsp_squash (core_rsp_squash[3]),
    .core4_req_valid  (core_req_valid[4]),
    .core4_req_ready  (core_req_ready[4]),
    .core4_rsp_valid  (core_rsp_valid[4]),
    .core4_rsp_data   (core_rsp_data[4]),
    .core4_rsp_squash (core_rsp_squash[4]),
    .core5_req_valid  (core_req_valid[5]),
    .core5_req_ready  (core_req_ready[5]),
    .core5_rsp_valid  (core_rsp_valid[5]),
    .core5_rsp_data   (core_rsp_data[5]),
    .core5_rsp_squash (core_rsp_squash[5]),
    .core6_req_valid  (core_req_valid[6]),
    .core6_req_ready  (core_req_ready[6]),
    .core6_rsp_valid  (core_rsp_valid[6]),
    .core6_rsp_data   (core_rsp_data[6]),
    .core6_rsp_squash (core_rsp_squash[6]),
    .core7_req_valid  (core_req_valid[7]),
    .core7_req_ready  (core_req_ready[7]),
    .core7_rsp_valid  (core_rsp_valid[7]),
    .core7_rsp_data   (core_rsp_data[7]),
    .core7_rsp_squash (core_rsp_squash[7]),
    .l2_link_ready    (l2_link_ready),
    .l2_req_valid     (l2_req_valid),
    .l2_req_addr      (l2_req_addr),
    .l2_req_slot      (l2_req_slot),
    .l2_credit        (l2_credit),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_beat     (l2_fill_beat),
    .l2_fill_slot     (l2_fill_slot),
    .l2_fill_data     (l2_fill_data),
    .snp_valid        (snp_valid),
    .snp_ready        (snp_ready),
    .snp_addr         (snp_addr),
    .snp_id           (snp_id),
    .snp_ack_valid    (snp_ack_valid),
    .snp_ack_id       (snp_ack_id),
    .axil_clk_en      (axil_clk_en),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp)
  );

  // MODELS
  sb_tb_l2 u_l2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_ready (l2_link_ready),
    .req_valid  (l2_req_valid),
    .req_addr   (l2_req_addr),
    .req_slot   (l2_req_slot),
    .credit     (l2_credit),
    .fill_valid (l2_fill_valid),
    .fill_beat  (l2_fill_beat),
    .fill_slot  (l2_fill_slot),
    .fill_data  (l2_fill_data)
  );

  sb_tb_snoop u_snoop (
    .clk       (clk),
    .rst_n     (rst_n),
    .snp_valid (snp_valid),
    .snp_ready (snp_ready),
    .snp_addr  (snp_addr),
    .snp_id    (snp_id),
    .ack_valid (snp_ack_valid),
    .ack_id    (snp_ack_id)
  );

  sb_tb_axil u_axil (
    .clk        (clk),
    .axil_rst_n (axil_rst_n),
    .clk_en     (axil_clk_en),
    .awvalid    (axil_awvalid),
    .awready    (axil_awready),
    .awaddr     (axil_awaddr),
    .wvalid     (axil_wvalid),
    .wready     (axil_wready),
    .wdata      (axil_wdata),
    .wstrb      (axil_wstrb),
    .bvalid     (axil_bvalid),
    .bready     (axil_bready),
    .bresp      (axil_bresp),
    .arvalid    (axil_arvalid),
    .arready    (axil_arready),
    .araddr     (axil_araddr),
    .rvalid     (axil_rvalid),
    .rready     (axil_rready),
    .rdata      (axil_rdata),
    .rresp      (axil_rresp)
  );

  event cores_restart;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_core
    sb_tb_core #(.PORT(p)) u_core (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (core_req_valid[p]),
      .req_ready  (core_req_ready[p]),
      .rsp_valid  (core_rsp_valid[p]),
      .rsp_data   (core_rsp_data[p]),
      .rsp_squash (core_rsp_squash[p])
    );

    always @(cores_restart) u_core.restart();
  end

  // CLOCK
  real     period_ns;
  realtime half_high;
  realtime half_low;
  realtime edge_ns;     // time of the latest rising edge

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    half_high = $floor(period_ns * 500.0) / 1000.0;
    half_low  = period_ns - half_high;
    forever begin
      #(half_low) clk = 1;
      #(half_high) clk = 0;
    end
  end

  always @(posedge clk) begin
    sb_tb_scoreboard::step();
    cycle++;
    edge_ns = $realtime;
  end

  // The bus clock enable is high in every second cycle and changes with the falling edge.
  always @(negedge clk) axil_clk_en = !axil_clk_en;

  logic enable_before;
  bit   enable_known;

  always @(posedge clk) begin
    if (enable_known)
      assert (axil_clk_en != enable_before)
        else $error("axil_clk_en did not alternate at cycle %0d", cycle);
    enable_before = axil_clk_en;
    enable_known  = 1;
  end

  // OUTPUTS HELD WHILE A RESET IS SURELY IN EFFECT
  bit core_reset_held;
  bit axil_reset_held;

  always @(negedge clk) begin
    #(STEP_DELAY);
    if (core_reset_held) begin
      for (int p = 0; p < NUM_PORTS; p++)
        if (core_req_ready[p] !== 1'b0 || core_rsp_valid[p] !== 1'b0)
          fail($sformatf("port %0d in core reset: expected req_ready 0 and rsp_valid 0, seen %b and %b",
                         p, core_req_ready[p], core_rsp_valid[p]));
      if ({snp_ready, snp_ack_valid, l2_req_valid, l2_link_ready} !== 4'b0000)
        fail($sformatf("core reset: expected snp_ready, snp_ack_valid, l2_req_valid, l2_link_ready 0000, seen %b",
                       {snp_ready, snp_ack_valid, l2_req_valid, l2_link_ready}));
    end
    if (axil_reset_held &&
        {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b00000)
      fail($sformatf("register-block reset: expected awready, wready, arready, bvalid, rvalid 00000, seen %b",
                     {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}));
  end

  // WATCHDOG
  longint watchdog;

  always @(posedge clk)
    if (watchdog > 0 && cycle >= watchdog) give_up("watchdog: the run did not finish in time");

  // RUN END
  function automatic void summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", errors);
    $finish;
  endfunction

  function automatic void give_up(string text);
    fail(text);
    summary();
  endfunction

  // COMMON TASKS
  int unsigned test_random;

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [1:0] expected = RESP_OKAY,
                           logic [3:0] strobes = 4'hf);
    logic [1:0] resp;
    bit         dropped;
    u_axil.write(addr, data, strobes, resp, dropped);
    if (dropped)
      fail($sformatf("axil: write of %h to %h was dropped", data, addr));
    else if (resp !== expected)
      fail($sformatf("axil: write of %h to %h with strobes %h: expected bresp %0d, seen %0d",
                     data, addr, strobes, expected, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, input logic [1:0] expected, output logic [31:0] data);
    logic [1:0] resp;
    bit         dropped;
    u_axil.read(addr, data, resp, dropped);
    if (dropped)
      fail($sformatf("axil: read of %h was dropped", addr));
    else if (resp !== expected)
      fail($sformatf("axil: read of %h: expected rresp %0d, seen %0d (data %h)", addr, expected, resp, data));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff,
                            logic [1:0] expected = RESP_OKAY);
    logic [31:0] data;
    reg_read(addr, expected, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("axil: read of %h: expected %h (mask %h), seen %h", addr, value, mask, data));
  endtask

  task automatic desc_idle(int desc);
    `WAIT_FOR(!sb_tb_scoreboard::desc_running[desc] &&
              cycle - sb_tb_scoreboard::desc_done_cycle[desc] > 16, 20000,
              $sformatf("descriptor %0d to finish", desc))
  endtask

  task automatic desc_program(int desc, logic [39:0] base, longint stride, int count);
    desc_idle(desc);
    reg_write(desc_reg(desc, DESC_BASE_LO), {base[31:3], 3'b000});
    reg_write(desc_reg(desc, DESC_BASE_HI), {24'd0, base[39:32]});
    reg_write(desc_reg(desc, DESC_STRIDE), 32'(stride));
    reg_write(desc_reg(desc, DESC_COUNT), 32'(count));
  endtask

  // The scoreboard learns the stream before the start, because the core may have asked ahead.
  task automatic desc_start(int desc, int port, logic [39:0] base, longint stride, int count);
    sb_tb_scoreboard::add_stream(port, desc, base, stride, count);
    core_ahead[port] = 0;
    reg_write(desc_reg(desc, DESC_CTRL), CTRL_START | 32'(port));
  endtask

  task automatic stream(int desc, int port, logic [39:0] base, longint stride, int count);
    desc_program(desc, base, stride, count);
    desc_start(desc, port, base, stride, count);
  endtask

  function automatic logic [33:0] line_of(logic [39:0] base, longint stride, int index);
    logic [63:0] addr;
    addr = 64'(base) + 64'(longint'(index) * stride);
    return addr[39:6];
  endfunction

  // A store by another agent, seen by the buffer as a snoop when the directory lists it.
  function automatic void remote_write(logic [33:0] line, longint not_before);
    line_version[line] = version_of(line) + 1;
    if (u_l2.sharer.exists(line)) u_snoop.send(line, line_version[line], 1, not_before);
  endfunction

  function automatic void spurious_snoop(logic [33:0] line, longint not_before);
    u_snoop.send(line, 0, 0, not_before);
  endfunction

  function automatic void cores(core_mode_t mode);
    for (int p = 0; p < NUM_PORTS; p++) core_set(p, mode);
  endfunction

  function automatic longint delivered_total();
    longint total = 0;
    for (int p = 0; p < NUM_PORTS; p++) total += sb_tb_scoreboard::delivered[p];
    return total;
  endfunction

  task automatic settle(int limit);
    `WAIT_FOR(u_snoop.quiet() && u_l2.only_held(), limit, "snoops and fills to settle")
  endtask

  task automatic power_on_reset();
    rst_n      = 0;
    axil_rst_n = 0;
    cycles(16);
    rst_n      = 1;
    axil_rst_n = 1;
    `WAIT_FOR(u_l2.link_seen && u_l2.to_grant == 0, 100, "the link and the credit grant")
    cycles(4);
  endtask

  task automatic finish_run();
    end_checks();
    summary();
  endtask

  // A fresh power-on for another test in the same run, after which the L2 grants the given
  // number of credits. Every model, the scoreboard and the core controls start over, and only
  // the cycle count and the failures are kept. The reset starts in a cycle of the same bus
  // clock phase as the first one, so the test sees exactly what it would see as a run of its own.
  task automatic power_on_again(int credits = 48);
    @(negedge clk);
    while (cycle % 2 != 0) @(negedge clk);
    rst_n      = 0;
    axil_rst_n = 0;
    watchdog   = 0;
    u_l2.restart();
    u_l2.credit_budget = credits;
    u_snoop.restart();
    u_axil.restart();
    -> cores_restart;
    sb_tb_pkg::restart_controls();
    sb_tb_scoreboard::init();
    test_random = random_start(400);
    power_on_reset();
  endtask

  // Drained and idle, with the registers at their end-of-run values.
  task automatic end_checks();
    longint squashes;

    u_snoop.random_period = 0;
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 20000, "every stream to complete")
    `WAIT_FOR(u_snoop.quiet(), 500, "every snoop to be acknowledged")
    `WAIT_FOR(u_l2.idle(), 2000, "the L2 to go idle")
    cycles(16);
    for (int p = 0; p < NUM_PORTS; p++)
      if (core_outstanding[p] != 0)
        fail($sformatf("port %0d: %0d requests never answered", p, core_outstanding[p]));
    reg_expect(REG_ACTIVE, 32'h0);
    reg_expect(REG_STATUS, 32'h7);
    reg_expect(REG_CONFIG, {8'd0, 8'(u_l2.credit_budget), 8'(NUM_PORTS), 8'(NUM_DESC)});
    squashes = 0;
    for (int p = 0; p < NUM_PORTS; p++) squashes += sb_tb_scoreboard::squashed[p];
    note($sformatf("run end: %0d elements, %0d squashed responses, %0d snoops acknowledged (worst %0d cycles), %0d fills since the last reset, worst element latency %0d cycles",
                   delivered_total(), squashes, u_snoop.acked, u_snoop.worst_ack, u_l2.fills,
                   sb_tb_scoreboard::worst_latency));
  endtask

  // WORKLOAD
  // The cores start together at cycle S, once the rings are full, and each gains one
  // request token in every second cycle from S on, with up to 16 saved. The window is the
  // 16,384 cycles from edge T0 = S + 1,024. Its 8,192 tokens a port stand for that port's
  // elements N(T0) to N(T0 + 16,384) - 1, N(t) being the number of tokens issued before
  // cycle t. The figure counts those elements that reach their cores by cycle
  // T0 + 16,384 + 64 and divides by 16,384. It is 4.0 when the design keeps up with the
  // offered load and less when requests go unmade or elements come late, and it does not
  // depend on where single elements fall at the window's edges. The window is long because
  // a shortfall comes in rare episodes, a few thousand cycles apart, in which one port runs
  // out of lines. The run reports the figure and leaves its 4.0 bar to the sign-off goal.
  localparam longint WINDOW = 16384;

  // Only QUEUED shared-set streams can be queued while the eight first streams run. The
  // other ports' first streams are SHARED_LEAD elements longer, and their shared-set streams
  // go on the descriptors that the early ports free. The early ports' shared-set streams
  // begin SHARED_LEAD elements before shared_base, so element FIRST_COUNT + SHARED_LEAD + j
  // of every port is the word at shared_base(port) + 8 j.
  localparam int FIRST_COUNT  = 1000 + int'(WINDOW / 2);
  localparam int SHARED_COUNT = 3000;
  localparam int SHARED_LEAD  = 512;
  localparam int QUEUED       = NUM_DESC - NUM_PORTS;

  function automatic logic [39:0] shared_base(int port);
    return 40'h00_8000_0000 + 40'(port) * 40'h4_0200;
  endfunction

  task automatic measure_window(input longint start, input longint length, output realtime t0_ns,
                                output realtime t1_ns, output real offered_rate, output real plain_rate);
    longint t0;
    longint first;
    longint last;
    longint counted;
    longint delivered_inside;
    longint delivered_before [NUM_PORTS];

    while ((cycle - start) % 2 != 0) @(negedge clk);
    t0    = cycle;
    t0_ns = edge_ns;
    first = (t0 - start + 1) / 2;
    last  = (t0 + length - start + 1) / 2;
    for (int p = 0; p < NUM_PORTS; p++) delivered_before[p] = sb_tb_scoreboard::delivered[p];
    sb_tb_scoreboard::window_from          = t0;
    sb_tb_scoreboard::window_to            = t0 + length;
    sb_tb_scoreboard::window_worst_latency = 0;

    while (cycle < t0 + length) @(negedge clk);
    t1_ns            = edge_ns;
    delivered_inside = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      delivered_inside += sb_tb_scoreboard::delivered[p] - delivered_before[p];

    while (cycle < t0 + length + 64) @(negedge clk);
    counted = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (sb_tb_scoreboard::delivered[p] > first)
        counted += (sb_tb_scoreboard::delivered[p] < last ? sb_tb_scoreboard::delivered[p] : last) - first;
    offered_rate = real'(counted) / real'(length);
    plain_rate   = real'(delivered_inside) / real'(length);
    note($sformatf("window cycles %0d to %0d: %0d of %0d offered elements in time, %0d delivered inside the window",
                   t0, t0 + length, counted, longint'(NUM_PORTS) * (last - first), delivered_inside));
  endtask

  task automatic test_workload();
    logic [33:0] line;
    longint      start;
    realtime     start_ns;
    realtime     end_ns;
    real         rate;
    real         plain;
    bit          shared;
    longint      starved;

    watchdog = 3 * WINDOW + 30000;
    u_l2.set_latency(16, 40);

    // Bases 4 KB apart. The full rings hold 192 lines, three in every set, so every set is
    // full when the window opens and each allocation waits for a retirement in its set.
    for (int p = 0; p < NUM_PORTS; p++)
      stream(p, p, 40'h00_4000_0000 + 40'(p) * 40'h1000, 8, FIRST_COUNT + (p < QUEUED ? 0 : SHARED_LEAD));

    // Queued behind them, bases 256 KB plus eight lines apart, so each stream walks the
    // sets a little behind the next and up to four streams want every set.
    for (int p = 0; p < QUEUED; p++)
      stream(NUM_PORTS + p, p, shared_base(p) - 40'(SHARED_LEAD * 8), 8, SHARED_COUNT + SHARED_LEAD);
    `WAIT_FOR(u_l2.idle() && cycle - u_l2.last_request > 64, 4000, "the rings to fill")

    start = cycle;
    for (int p = 0; p < NUM_PORTS; p++) begin
      core_token_period[p] = 2;
      core_token_cap[p]    = 16;
    end
    cores(CORE_TOKENS);
    u_snoop.random_period = 128;

    while (cycle < start + 1024) @(negedge clk);
    starved = u_l2.starved_slots;
    measure_window(start, WINDOW, start_ns, end_ns, rate, plain);
    note($sformatf("workload: %0d free fill slots of the window found no request to serve",
                   u_l2.starved_slots - starved));
    note($sformatf("workload: worst request-to-element latency %0d cycles in the window, %0d over the run so far",
                   sb_tb_scoreboard::window_worst_latency, sb_tb_scoreboard::worst_latency));
    $display("FIGURE stream_elements_per_cycle %0.4f", rate);
    if (rate < 4.0)
      fail($sformatf("workload: %0.4f elements per cycle in the window, expected at least 4.0", rate));
    $display("FIGURE workload_worst_latency_cycles %0d", sb_tb_scoreboard::window_worst_latency);
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);
    for (int p = 0; p < NUM_PORTS; p++)
      if (core_first_loss[p] >= 0)
        note($sformatf("workload: port %0d fell 16 requests behind its core at cycle %0d, %0d offered requests dropped by the window's end",
                       p, core_first_loss[p], core_tokens_lost[p]));

    // The late ports' shared-set streams go on the early ports' first descriptors, which
    // free up 1,024 cycles before the late ports reach the end of their first streams.
    for (int p = QUEUED; p < NUM_PORTS; p++)
      stream(p - QUEUED, p, shared_base(p), 8, SHARED_COUNT);

    // Elements delivered per cycle over 4,096 cycles, once every port is 256 elements past
    // the point where all eight are in their shared-set streams. Not held to 4.0, because
    // full sets may cost look-ahead.
    shared = 0;
    while (!shared) begin
      shared = 1;
      for (int p = 0; p < NUM_PORTS; p++)
        if (sb_tb_scoreboard::delivered[p] < FIRST_COUNT + SHARED_LEAD + 256) shared = 0;
      if (cycle > start + 2 * WINDOW + 8000) give_up("workload: the shared-set streams did not start");
      @(negedge clk);
    end
    measure_window(start, 4096, start_ns, end_ns, rate, plain);
    $display("FIGURE stream_elements_per_cycle_shared_sets %0.4f", plain);

    // snoop hits under load for the rest of the run
    for (int k = 0; !sb_tb_scoreboard::all_done(); k++) begin
      cycles(64);
      if (sb_tb_scoreboard::line_ahead(k % NUM_PORTS, 12, line)) remote_write(line, 0);
    end
    finish_run();
  endtask

  // RESIDENT LINES
  // Every pass starts eight streams of 24 lines each, waits until all 192 lines are in the
  // buffer and then lets every core ask in every cycle. A port's window in a pass runs from
  // the cycle of its first element to the cycle of its last, both included. Passes repeat
  // until every port's windows add up to 4,000 cycles. The figure is the slowest port's
  // elements divided by its window cycles.
  function automatic int start_word(int pass, int port);
    case (pass)
      0:       return port == 0 ? 7 : 3;
      1:       return 0;
      2:       return port;
      3:       return 7 - port;
      default: return random_range(test_random, 0, 7);
    endcase
  endfunction

  // Passes take the descriptors in rotation, NUM_PORTS at a time. The next pass's
  // descriptors that are free are programmed while a pass is prefetched, and the HELD
  // others once the pass has been delivered, so no register write falls in a window.
  function automatic int pass_desc(int pass, int port);
    return (pass * (NUM_DESC - NUM_PORTS) + port) % NUM_DESC;
  endfunction

  task automatic resident_lines(bit big_stride);
    localparam int LINES = 24;
    localparam int HELD  = 2 * NUM_PORTS - NUM_DESC;
    longint      window   [NUM_PORTS];
    longint      elements [NUM_PORTS];
    int          words    [2][NUM_PORTS];
    logic [39:0] bases    [2][NUM_PORTS];
    int          counts   [2][NUM_PORTS];
    longint      stride;
    longint      requests_before;
    longint      fills_before;
    longint      shortest;
    string       late [NUM_PORTS];
    int          pass;
    int          now;
    real         slowest;
    real         rate;

    watchdog = cycle + (big_stride ? 400000 : 100000);
    u_l2.set_latency(16, 16);
    stride = big_stride ? 64 : 8;
    for (int p = 0; p < NUM_PORTS; p++) begin
      window[p]    = 0;
      elements[p]  = 0;
      late[p]      = "";
      words[0][p]  = start_word(0, p);
      bases[0][p]  = 40'h01_0000_0000 + 40'(p * LINES * 64 + words[0][p] * 8);
      counts[0][p] = big_stride ? LINES : LINES * 8 - words[0][p];
    end

    pass     = 0;
    shortest = 0;
    while (shortest < 4000) begin
      now = pass % 2;

      // descriptors that the last pass held
      for (int p = 0; p < NUM_PORTS; p++)
        if (pass == 0 || p < HELD) desc_program(pass_desc(pass, p), bases[now][p], stride, counts[now][p]);
      requests_before = u_l2.requests;
      for (int p = 0; p < NUM_PORTS; p++)
        desc_start(pass_desc(pass, p), p, bases[now][p], stride, counts[now][p]);

      // free descriptors of the next pass, while this one is prefetched
      for (int p = 0; p < NUM_PORTS; p++) begin
        words[1 - now][p]  = start_word(pass + 1, p);
        bases[1 - now][p]  = 40'h01_0000_0000 + 40'(pass + 1) * 40'h10_0000 +
                             40'(p * LINES * 64 + words[1 - now][p] * 8);
        counts[1 - now][p] = big_stride ? LINES : LINES * 8 - words[1 - now][p];
        if (p >= HELD) desc_program(pass_desc(pass + 1, p), bases[1 - now][p], stride, counts[1 - now][p]);
      end
      `WAIT_FOR(u_l2.requests - requests_before == NUM_PORTS * LINES && u_l2.idle(), 4000,
                "every line of the pass to be fetched")
      cycles(16);

      fills_before = u_l2.fills;
      sb_tb_scoreboard::clear_pass();
      cores(CORE_EVERY);
      `WAIT_FOR(sb_tb_scoreboard::all_done(), 2000, "the pass to be delivered")
      cores(CORE_HOLD);
      if (u_l2.fills != fills_before)
        fail($sformatf("resident pass %0d: %0d fills during the window", pass, u_l2.fills - fills_before));

      shortest = -1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        window[p]   += sb_tb_scoreboard::pass_last[p] - sb_tb_scoreboard::pass_first[p] + 1;
        elements[p] += sb_tb_scoreboard::pass_elements[p];
        if (shortest < 0 || window[p] < shortest) shortest = window[p];
        if (late[p] == "" && sb_tb_scoreboard::gap_seen[p] >= 0)
          late[p] = $sformatf("port %0d, pass %0d, start word %0d: element %0d expected in cycle %0d, seen in cycle %0d",
                              p, pass, words[now][p], sb_tb_scoreboard::gap_index[p],
                              sb_tb_scoreboard::gap_due[p], sb_tb_scoreboard::gap_seen[p]);
      end
      pass++;
    end

    slowest = 2.0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      rate = real'(elements[p]) / real'(window[p]);
      note($sformatf("resident lines, stride %0d: port %0d %0d elements in %0d window cycles over %0d passes, %0.4f per cycle",
                     stride, p, elements[p], window[p], pass, rate));
      if (rate < slowest) slowest = rate;
    end
    if (big_stride)
      $display("FIGURE port_elements_per_cycle_stride64 %0.4f", slowest);
    else
      $display("FIGURE port_elements_per_cycle %0.4f", slowest);
    if (slowest < 1.0) begin
      fail($sformatf("resident lines, stride %0d: expected at least 1.0 element per cycle on every port, slowest %0.4f",
                     stride, slowest));
      for (int p = 0; p < NUM_PORTS; p++)
        if (late[p] != "") fail($sformatf("resident lines, stride %0d: first late element of %0s", stride, late[p]));
    end
  endtask

  task automatic test_nofill();
    resident_lines(0);
    resident_lines(1);
    finish_run();
  endtask

  // LATENCY
  task automatic test_latency();
    logic [33:0] line;
    int          element_worst;
    int          snoop_worst;

    watchdog = 20000;
    u_l2.set_latency(16, 16);
    stream(0, 0, 40'h02_0000_0000, 8, 256);
    `WAIT_FOR(u_l2.requests >= 32 && u_l2.idle(), 2000, "the stream to be fetched")
    cycles(16);

    // isolated requests on resident lines
    sb_tb_scoreboard::worst_latency = 0;
    core_gap[0] = 6;
    core_set(0, CORE_SPACED);
    `WAIT_FOR(sb_tb_scoreboard::delivered[0] >= 24, 1000, "24 isolated elements")
    core_set(0, CORE_HOLD);
    `WAIT_FOR(core_outstanding[0] == 0 && !core_raised[0], 100, "the last isolated element")
    cycles(2);
    element_worst = sb_tb_scoreboard::worst_latency;

    // isolated snoops, misses and hits on resident lines
    u_snoop.worst_ack = 0;
    for (int k = 0; k < 8; k++) begin
      if (k % 2 == 1 && sb_tb_scoreboard::line_ahead(0, 64 + 8 * k, line)) remote_write(line, 0);
      else spurious_snoop(34'h3_8000_0000 + 34'(k * 977), 0);
      settle(300);
      cycles(8);
    end
    snoop_worst = u_snoop.worst_ack;

    $display("FIGURE element_latency_cycles %0d", element_worst);
    $display("FIGURE snoop_ack_cycles %0d", snoop_worst);
    if (element_worst > 5 || element_worst < 1)
      fail($sformatf("port 0: expected an element latency of 1 to 5 cycles, seen %0d", element_worst));
    if (snoop_worst > 5 || snoop_worst < 1)
      fail($sformatf("snp_ack: expected an acknowledge latency of 1 to 5 cycles, seen %0d", snoop_worst));

    core_set(0, CORE_EVERY);
    end_checks();

    // The bench is held to twelve runs, so the steady-credit test shares this short one,
    // from a fresh power-on.
    note("latency: done, steady credits follow after a power-on reset");
    power_on_again();
    steady_credits();
    summary();
  endtask

  // STEADY CREDITS
  // Eight unit-stride streams, every core asking in every cycle. Within about 1,000 cycles
  // the fill channel carries a line in every second cycle, so a credit comes back in every
  // second cycle and is spent at once. The allocator can then grant only in alternate
  // cycles, and its round robin must still give every port an eighth of the lines.
  //
  // The full channel carries 4.0 elements a cycle, 0.5 for each port. In the window a port's
  // count differs from its share of the fills only by its ring's change of level and the
  // fills in flight at the window's edges, a few lines or under 0.02 elements a cycle. A port
  // outside 0.4 to 0.6 has therefore lost or gained turns, and an aggregate under 3.9 means
  // that the channel was not kept full.
  localparam int     STEADY_COUNT  = 8192;  // not reached by the window's end even at 1.0 a cycle
  localparam longint STEADY_SETTLE = 2048;
  localparam longint STEADY_WINDOW = 4096;

  task automatic steady_credits();
    longint origin [NUM_PORTS];
    longint start;
    longint t0;
    longint starved;
    longint count;
    longint total;
    real    share;
    real    slowest;
    real    fastest;
    real    aggregate;

    // Credits come back on the edge after each fill's beat 1, one edge later than in the
    // other tests. That sets which of the allocator's cycles has a credit.
    watchdog = cycle + 30000;
    u_l2.set_latency(16, 40);
    u_l2.credit_late = 1;
    cores(CORE_EVERY);
    for (int p = 0; p < NUM_PORTS; p++) stream(p, p, 40'h00_1000_0000 * 40'(p + 1), 8, STEADY_COUNT);
    start = cycle;
    while (cycle < start + STEADY_SETTLE) @(negedge clk);

    // window
    t0      = cycle;
    starved = u_l2.starved_slots;
    for (int p = 0; p < NUM_PORTS; p++) origin[p] = sb_tb_scoreboard::delivered[p];
    while (cycle < t0 + STEADY_WINDOW) @(negedge clk);

    // shares
    total   = 0;
    slowest = 2.0;
    fastest = 0.0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      count  = sb_tb_scoreboard::delivered[p] - origin[p];
      total += count;
      share  = real'(count) / real'(STEADY_WINDOW);
      if (share < slowest) slowest = share;
      if (share > fastest) fastest = share;
      note($sformatf("steady credits: port %0d %0d elements in cycles %0d to %0d, %0.4f per cycle",
                     p, count, t0, t0 + STEADY_WINDOW, share));
      if (share < 0.4 || share > 0.6)
        fail($sformatf("steady credits: port %0d read %0.4f elements per cycle, expected 0.4 to 0.6", p, share));
    end
    aggregate = real'(total) / real'(STEADY_WINDOW);
    note($sformatf("steady credits: %0d free fill slots of the window found no request to serve",
                   u_l2.starved_slots - starved));
    $display("FIGURE steady_elements_per_cycle %0.4f", aggregate);
    $display("FIGURE steady_slowest_port_elements_per_cycle %0.4f", slowest);
    $display("FIGURE steady_fastest_port_elements_per_cycle %0.4f", fastest);
    if (aggregate < 3.9)
      fail($sformatf("steady credits: %0.4f elements per cycle in the window, expected at least 3.9", aggregate));
    end_checks();
  endtask

  // SNOOP AT A LINE BOUNDARY
  // With the ring full and the core asking in every cycle from cycle C, element d + k is
  // due at C + 4 + k. The snoop is timed so that its acknowledge falls offset cycles after
  // the last element of the target line is due, for offsets from low to high.
  task automatic boundary_phase(int port, logic [39:0] base, longint stride, int count, int low, int high,
                                int step);
    logic [33:0] line;
    longint      origin;
    longint      done;
    longint      due;
    int          target;

    origin = sb_tb_scoreboard::delivered[port];
    stream(port, port, base, stride, count);
    for (int offset = low; offset <= high; offset += step) begin
      `WAIT_FOR(u_l2.idle() && cycle - u_l2.last_request > 24 && core_outstanding[port] == 0 &&
                !core_raised[port], 2000, "the ring to fill")
      done   = sb_tb_scoreboard::delivered[port] - origin;
      target = stride == 8 ? int'((done / 8 + 3) * 8 + 7) : int'(done + 12);
      if (target + 8 >= count) break;
      line = line_of(base, stride, target);
      due  = cycle + 4 + (target - done);
      core_set(port, CORE_EVERY);
      remote_write(line, due - 5 + offset);
      `WAIT_FOR(sb_tb_scoreboard::delivered[port] - origin > target + 8, 600, "the replay after the boundary snoop")
      core_set(port, CORE_HOLD);
    end
    core_set(port, CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::port_done(port), 6000, "the boundary stream to complete")
    core_set(port, CORE_HOLD);
  endtask

  task automatic test_snoop_boundary();
    watchdog = 40000;
    u_l2.set_latency(16, 24);
    boundary_phase(0, 40'h03_0000_0000, 8, 8 * 96, -5, 4, 1);
    boundary_phase(3, 40'h03_1000_0018, 64, 360, -5, 4, 1);

    // Every port, at unit stride with the acknowledge in the cycle before the target line's
    // first element (which is then granted in the snoop's action cycle, behind the last
    // element of the line before) and in the cycle of its last element, and at 64 bytes in
    // the cycle before the target element and in its cycle.
    for (int p = 0; p < NUM_PORTS; p++) begin
      boundary_phase(p, 40'h03_2000_0000 + 40'(p) * 40'h1_0000, 8, 8 * 12, -8, 0, 8);
      boundary_phase(p, 40'h03_3000_0000 + 40'(p) * 40'h1_0000 + 40'(p * 24), 64, 48, -1, 0, 1);
    end

    watchdog = cycle + 40000;
    u_l2.set_latency(16, 16);
    for (int p = 0; p < NUM_PORTS; p++) mixed_strides(p);
    finish_run();
  endtask

  // SNOOPS INSIDE LINES OF MIXED STRIDES
  // The port runs twelve streams of four lines each, one on every descriptor, with strides
  // of 8, 24 and 16 bytes in turn. Slots 16 apart then hold lines of streams four apart,
  // whose word steps differ. With the ring full and the core asking in every cycle, each
  // snoop is timed so that its acknowledge falls in the cycle of an element whose
  // predecessor lies in the same line. The replay starts inside the line, from the word
  // after the last element delivered.
  localparam int MIXED_LINES = 4;

  function automatic longint mixed_stride(int index);
    case (index % 3)
      0:       return 8;
      1:       return 24;
      default: return 16;
    endcase
  endfunction

  // first element from elements ahead on that shares its line with the one before it
  function automatic bit inside_line_ahead(int port, int from, output int target, output logic [33:0] line);
    logic [33:0] previous;
    target = from;
    while (sb_tb_scoreboard::line_ahead(port, target, line)) begin
      void'(sb_tb_scoreboard::line_ahead(port, target - 1, previous));
      if (previous == line) return 1;
      target++;
    end
    return 0;
  endfunction

  task automatic mixed_strides(int port);
    logic [39:0] base;
    logic [33:0] line;
    longint      stride;
    longint      done;
    longint      due;
    longint      squashes;
    longint      limit;
    int          squash_from;
    int          target;
    int          replays;

    for (int k = 0; k < NUM_DESC; k++) begin
      base   = 40'h03_8000_0000 + 40'(port) * 40'h1_0000 + 40'(k * MIXED_LINES * 64);
      stride = mixed_stride(k);
      stream((port + k) % NUM_DESC, port, base, stride, int'((MIXED_LINES * 64 - 8) / stride) + 1);
    end

    replays = 0;
    forever begin
      `WAIT_FOR(u_l2.idle() && u_snoop.quiet() && cycle - u_l2.last_request > 24 &&
                core_outstanding[port] == 0 && !core_raised[port], 2000, "the ring to fill")
      if (!inside_line_ahead(port, 8, target, line)) break;
      done        = sb_tb_scoreboard::delivered[port];
      due         = cycle + 4 + target;
      squashes    = sb_tb_scoreboard::squashed[port];
      squash_from = -1;

      // acknowledge in the cycle of the target element
      core_set(port, CORE_EVERY);
      remote_write(line, due - 5);

      limit = cycle + 400;
      while (sb_tb_scoreboard::delivered[port] <= done + target) begin
        if (squash_from < 0 && sb_tb_scoreboard::squashed[port] > squashes)
          squash_from = int'(sb_tb_scoreboard::delivered[port] - done);
        if (cycle > limit) give_up($sformatf("mixed strides: port %0d did not replay element %0d", port, target));
        @(negedge clk);
      end
      core_set(port, CORE_HOLD);
      if (squash_from != target)
        fail($sformatf("mixed strides: port %0d, line %h: expected the squash to start at element %0d ahead, seen %0d",
                       port, line, target, squash_from));
      replays++;
    end

    core_set(port, CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::port_done(port), 2000, "the mixed streams to complete")
    core_set(port, CORE_HOLD);
    note($sformatf("mixed strides: port %0d replayed from inside a line %0d times", port, replays));
  endtask

  // SNOOPS ON EVERY WAY
  // A stream on a 256 KB stride keeps all its lines in one set. Alone there, its line i
  // takes way i mod 3, and behind a holder with three lines in the set every line takes way
  // 3. Each line's first fill is held at the L2 and let go once the core waits for the
  // line's element, and the snoop acts at a chosen cycle around the one in which the port
  // grants that element. The first line of a stream measures the lag from its fill to its
  // element. The cases, as the action cycle minus the grant cycle:
  //   -3, -2  the line is still PENDING, so the stale fill must be fetched again
  //   -1      the hit meets the fill's completion
  //    0      the element is granted in the action cycle and must be squashed
  //    1      the element is in M and must be squashed
  //    2, 3   the slot has just been retired
  // and last, a hit on the readable line while no element of it is asked for.
  localparam int     SWEEP_CASES = 8;
  localparam longint SET_STRIDE  = 64'h4_0000;

  task automatic sweep_stream(int port, logic [39:0] base, int count, int first_case);
    logic [33:0] line;
    longint      release_at;
    longint      grant;
    longint      squashes;
    longint      done;
    int          lag;
    int          k;

    done             = sb_tb_scoreboard::delivered[port];
    core_limit[port] = done;
    core_set(port, CORE_UPTO);
    lag = 0;
    for (int i = 0; i < count; i++) begin
      line = line_of(base, SET_STRIDE, i);
      k    = (first_case + i + SWEEP_CASES - 1) % SWEEP_CASES;
      `WAIT_FOR(u_l2.waiting_held(line) && u_l2.only_held() && u_snoop.quiet() &&
                sb_tb_scoreboard::delivered[port] == done + i && core_outstanding[port] == 0, 600,
                $sformatf("port %0d to request line %0d of its sweep", port, i))
      if (i == 0 || k != SWEEP_CASES - 1) core_limit[port] = done + i + 1;
      cycles(4);
      release_at = cycle + 2;
      void'(u_l2.release_line(line, release_at));
      squashes = sb_tb_scoreboard::squashed[port];
      if (i == 0) begin
        `WAIT_FOR(sb_tb_scoreboard::delivered[port] == done + 1, 100, $sformatf("the first element of port %0d", port))
        lag = int'(sb_tb_scoreboard::element_cycle[port] - release_at);
        continue;
      end

      // A snoop offered in cycle t acts in cycle t + 4.
      grant = release_at + lag - 2;
      if (k == SWEEP_CASES - 1) begin
        remote_write(line, grant);
        `WAIT_FOR(u_snoop.quiet(), 100, "the snoop on a readable line")
        core_limit[port] = done + i + 1;
      end else
        remote_write(line, grant + (k - 3) - 4);
      `WAIT_FOR(sb_tb_scoreboard::delivered[port] == done + i + 1, 300,
                $sformatf("port %0d to deliver line %0d of its sweep (case %0d)", port, i, k))
      if ((k == 3 || k == 4) && sb_tb_scoreboard::squashed[port] == squashes)
        fail($sformatf("port %0d line %h: the snoop acted %0d cycles after the element's grant, but no response was squashed",
                       port, line, k - 3));
    end
    core_set(port, CORE_HOLD);
  endtask

  task automatic sweep_ways();
    logic [39:0] bases [NUM_PORTS];
    logic [39:0] held  [NUM_PORTS];
    int          target;

    // ways 0 to 2, every case in every way
    for (int p = 0; p < NUM_PORTS; p++) begin
      bases[p] = 40'h04_4000_0000 + 40'(p) * 40'h40;
      for (int i = 0; i < 25; i++) u_l2.hold(line_of(bases[p], SET_STRIDE, i), 1);
      stream(p, p, bases[p], SET_STRIDE, 25);
    end
    for (int p = 0; p < NUM_PORTS; p++) sweep_stream(p, bases[p], 25, p);

    // way 3, behind holders of the other half
    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < 4; k++) begin
        target        = 4 * half + k;
        held[target]  = 40'h04_5000_0000 + 40'(8 + k) * 40'h40;
        bases[target] = held[target] + 40'h80_0000;
        stream(4 * (1 - half) + k, 4 * (1 - half) + k, held[target], SET_STRIDE, 3);
      end
      `WAIT_FOR(u_l2.idle() && cycle - u_l2.last_request > 8, 1000, "the holders' lines")
      for (int k = 0; k < 4; k++) begin
        target = 4 * half + k;
        for (int i = 0; i < 9; i++) u_l2.hold(line_of(bases[target], SET_STRIDE, i), 1);
        stream(target, target, bases[target], SET_STRIDE, 9);
      end
      for (int k = 0; k < 4; k++) sweep_stream(4 * half + k, bases[4 * half + k], 9, 2 * k);

      // readable lines of the holders, with nothing asked for
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 3; i++) remote_write(line_of(held[4 * half + k], SET_STRIDE, i), 0);
      settle(400);
      for (int k = 0; k < 4; k++) core_set(4 * (1 - half) + k, CORE_EVERY);
      `WAIT_FOR(sb_tb_scoreboard::all_done(), 1000, "the holders' streams")
      cores(CORE_HOLD);
    end
  endtask

  // SNOOP AGAINST AN OUTSTANDING REQUEST
  task automatic test_snoop_outstanding();
    logic [39:0] base;
    logic [33:0] first;
    logic [33:0] line;
    longint      release_at;

    watchdog = 30000;
    u_l2.set_latency(16, 24);
    base  = 40'h04_0000_0000;
    first = base[39:6];
    u_l2.hold(first + 3, 1);
    u_l2.hold(first + 5, 1);
    u_l2.hold(first + 7, 2);
    for (int m = 9; m <= 21; m++) u_l2.hold(first + 34'(m), 1);
    stream(2, 2, base, 8, 8 * 48);
    `WAIT_FOR(u_l2.requests >= 32 && u_l2.only_held(), 3000, "the ring to be requested")

    // stale fill back at once, before a refetch's fill could be
    line = first + 3;
    remote_write(line, 0);
    settle(100);
    void'(u_l2.release_line(line, cycle + 1));
    `WAIT_FOR(u_l2.requests_of(line) == 2 && u_l2.only_held() && u_snoop.quiet(), 400, "the refetch of line 3")

    // stale fill back long after a refetch's fill would have been
    line = first + 5;
    remote_write(line, 0);
    settle(100);
    cycles(150);
    void'(u_l2.release_line(line, cycle + 1));
    `WAIT_FOR(u_l2.requests_of(line) == 2 && u_l2.only_held() && u_snoop.quiet(), 400, "the refetch of line 5")

    // a second snoop while the refetch is in flight makes a third fetch
    line = first + 7;
    remote_write(line, 0);
    settle(100);
    void'(u_l2.release_line(line, cycle + 1));
    `WAIT_FOR(u_l2.requests_of(line) == 2 && u_l2.waiting_held(line), 400, "the held refetch of line 7")
    remote_write(line, 0);
    settle(100);
    void'(u_l2.release_line(line, cycle + 1));
    `WAIT_FOR(u_l2.requests_of(line) == 3 && u_l2.only_held() && u_snoop.quiet(), 400, "the third fetch of line 7")

    // snoops meeting a fill on its way into the banks
    for (int k = 0; k <= 12; k++) begin
      line       = first + 34'(9 + k);
      release_at = cycle + 10;
      void'(u_l2.release_line(line, release_at));
      remote_write(line, release_at + k - 6);
      `WAIT_FOR(u_l2.requests_of(line) == 2 && u_l2.only_held() && u_snoop.quiet(), 400,
                $sformatf("the refetch of line %0d", 9 + k))
    end

    // a hit on a readable line
    line = first + 25;
    remote_write(line, 0);
    `WAIT_FOR(u_l2.requests_of(line) == 2 && u_l2.only_held() && u_snoop.quiet(), 400, "the refetch of line 25")

    core_set(2, CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::port_done(2), 2000, "the stream of port 2")
    core_set(2, CORE_HOLD);
    watchdog = cycle + 10000;
    refetch_on_credit();
    watchdog = cycle + 20000;
    sweep_ways();
    finish_run();
  endtask

  // REFETCH WAITING FOR A CREDIT
  // Ports 0 and 1 take 32 and 16 lines, which spends every credit, and the L2 keeps back
  // the credits that come back. A hit on a readable line of port 0 then leaves its refetch
  // waiting. One credit is let go in cycle T, and the line is rewritten in cycle T + offset,
  // with offsets from -6 to 5 on lines 4 to 15, so that the second hit acts from T - 2 to
  // T + 9. A hit that acts while the refetch still waits changes nothing. One that acts in
  // the cycle in which the refetch is sent (the cycle before it is on the pins) or later
  // marks the slot stale, and the line is fetched a third time.
  localparam int CREDIT_CASES = 12;

  task automatic refetch_on_credit();
    logic [39:0] base;
    logic [33:0] first;
    logic [33:0] spare;
    logic [33:0] line;
    longint      release_at;
    longint      offer_at;
    longint      hit_at;
    longint      sent_at;
    int          expected;

    base  = 40'h04_2000_0000;
    first = base[39:6];
    spare = first + 31;
    `WAIT_FOR(u_l2.idle() && u_snoop.quiet(), 2000, "the L2 to go idle before the credit cases")
    u_l2.hold_credits();
    stream(0, 0, base, 8, 8 * 40);
    stream(1, 1, base + 40'h1_0000, 8, 8 * 16);
    `WAIT_FOR(u_l2.buffer_credits() == 0 && u_l2.only_held() && cycle - u_l2.last_request > 16, 2000,
              "every credit to be spent")

    for (int k = 0; k < CREDIT_CASES; k++) begin
      line = first + 34'(4 + k);
      remote_write(line, 0);
      `WAIT_FOR(u_snoop.quiet(), 50, "the first snoop of a credit case")
      cycles(4);

      // The write is made in the cycle in which its snoop is offered, so a refetch sent
      // before that returns the older data.
      release_at = cycle + 8;
      offer_at   = release_at + k - 6;
      while (cycle <= release_at || cycle <= offer_at) begin
        if (cycle == release_at) u_l2.release_credits(1);
        if (cycle == offer_at) remote_write(line, 0);
        @(negedge clk);
      end
      `WAIT_FOR(u_snoop.quiet() && u_l2.requests_of(line) >= 2 && u_l2.only_held(), 200,
                $sformatf("the refetch of line %0d", 4 + k))

      // A snoop taken in cycle t acts in cycle t + 4.
      hit_at   = u_snoop.last_take + 4;
      sent_at  = u_l2.request_cycle[line] - 1;
      expected = hit_at >= sent_at ? 3 : 2;
      spend_credit(spare);
      note($sformatf("credit case %0d: credit in cycle %0d, refetch sent in cycle %0d, second hit acts in cycle %0d, %0d fetches of line %0d",
                     k, release_at, sent_at, hit_at, u_l2.requests_of(line), 4 + k));
      if (u_l2.requests_of(line) != expected)
        fail($sformatf("line %h: second hit acted %0d cycles after its refetch was sent, expected %0d fetches, seen %0d",
                       line, hit_at - sent_at, expected, u_l2.requests_of(line)));
    end

    u_l2.free_credits();
    core_set(0, CORE_EVERY);
    core_set(1, CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::port_done(0) && sb_tb_scoreboard::port_done(1), 3000, "the streams of ports 0 and 1")
    core_set(0, CORE_HOLD);
    core_set(1, CORE_HOLD);
  endtask

  // Credits go out one at a time while refetches take them. The first one that no refetch
  // takes is spent on a refetch of the spare line, so the buffer again holds no credit.
  task automatic spend_credit(logic [33:0] spare);
    longint sent;
    int     fetches;

    forever begin
      `WAIT_FOR(u_snoop.quiet() && u_l2.only_held(), 400, "the fills of a credit case")
      sent = u_l2.requests;
      u_l2.release_credits(1);
      cycles(24);
      if (u_l2.requests == sent) break;
    end

    // A refetch that became ready late can have taken that credit.
    if (u_l2.buffer_credits() == 0) u_l2.release_credits(1);
    fetches = u_l2.requests_of(spare);
    remote_write(spare, 0);
    `WAIT_FOR(u_l2.requests_of(spare) > fetches && u_l2.only_held() && u_snoop.quiet(), 400,
              "the refetch of the spare line")
    if (u_l2.buffer_credits() != 0)
      fail($sformatf("credit cases: expected the buffer to hold no credit, it holds %0d", u_l2.buffer_credits()));
  endtask

  // SNOOP AGAINST RETIREMENT, TWO COPIES AND REPEATS
  task automatic test_snoop_rewrite();
    logic [39:0] base;
    logic [33:0] line;
    longint      when;
    bit          scheduled [40];

    watchdog = 40000;
    u_l2.set_latency(16, 24);

    // Every line of this stream is in one set, so a retired way is given to the next line
    // at once. Each line is rewritten between 0 and 11 cycles after its fill starts.
    base = 40'h05_0000_01c0;
    foreach (scheduled[i]) scheduled[i] = 0;
    stream(4, 4, base, 40'h4_0000, 40);
    core_set(4, CORE_EVERY);
    while (!sb_tb_scoreboard::port_done(4)) begin
      for (int i = 0; i < 40; i++)
        if (!scheduled[i] && u_l2.fill_seen(line_of(base, 40'h4_0000, i), when)) begin
          scheduled[i] = 1;
          remote_write(line_of(base, 40'h4_0000, i), when + i % 12);
        end
      @(negedge clk);
    end

    // a line held by two ports
    base = 40'h05_1000_0000;
    stream(5, 5, base, 8, 8 * 24);
    stream(6, 6, base, 8, 8 * 24);
    `WAIT_FOR(u_l2.requests_of(base[39:6] + 23) == 2 && u_l2.idle(), 3000, "both rings to fill")
    remote_write(base[39:6] + 2, 0);
    remote_write(base[39:6] + 5, 0);
    remote_write(base[39:6] + 9, 0);
    settle(400);
    `WAIT_FOR(u_l2.requests_of(base[39:6] + 9) == 4 && u_l2.idle(), 400, "the refetches of both copies")
    core_set(5, CORE_EVERY);
    core_random_pct[6] = 50;
    core_set(6, CORE_RANDOM);
    while (!sb_tb_scoreboard::port_done(5) || !sb_tb_scoreboard::port_done(6)) begin
      cycles(40);
      if (sb_tb_scoreboard::line_ahead(5, 12, line)) remote_write(line, 0);
    end

    // repeated snoops on one line, first readable, then with its refetch held back
    base = 40'h05_2000_0000;
    line = base[39:6] + 3;
    stream(7, 7, base, 8, 8 * 16);
    `WAIT_FOR(u_l2.requests_of(base[39:6] + 15) == 1 && u_l2.idle(), 2000, "the ring to fill")
    u_l2.hold(line, 1);
    for (int k = 0; k < 4; k++) remote_write(line, 0);
    spurious_snoop(line, 0);
    spurious_snoop(line, 0);
    `WAIT_FOR(u_l2.waiting_held(line) && u_snoop.quiet(), 400, "the held refetch")
    remote_write(line, 0);
    spurious_snoop(line, 0);
    remote_write(line, 0);
    settle(100);
    void'(u_l2.release_line(line, cycle + 1));
    `WAIT_FOR(u_l2.idle() && u_snoop.quiet(), 400, "the last refetch")
    core_set(7, CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 2000, "the stream of port 7")
    core_set(7, CORE_HOLD);
    watchdog = cycle + 20000;
    rewrite_twice();
    finish_run();
  endtask

  // Every port streams 66 lines on a 256 KB stride, each port through a set of its own. Every
  // line is hit while its first fill is held, so that the fill comes back stale, and hit again
  // at a delay after that fill is let go which steps from line to line across the fill's
  // completion and the sending of its refetch. The rings wrap twice, so every slot that went
  // through this is allocated again and its next line's first fill must become readable.
  task automatic rewrite_twice();
    localparam int LINES = 66;
    logic [39:0] bases  [NUM_PORTS];
    longint      origin [NUM_PORTS];
    int          index  [NUM_PORTS];
    int          step   [NUM_PORTS];
    logic [33:0] line;
    longint      release_at;

    u_l2.set_latency(16, 16);
    for (int p = 0; p < NUM_PORTS; p++) begin
      bases[p]  = 40'h05_4000_0000 + 40'(16 + p) * 40'h40;
      origin[p] = sb_tb_scoreboard::delivered[p];
      index[p]  = 0;
      step[p]   = 0;
      for (int i = 0; i < LINES; i++) u_l2.hold(line_of(bases[p], SET_STRIDE, i), 1);
      stream(p, p, bases[p], SET_STRIDE, LINES);
    end
    cores(CORE_EVERY);
    while (!sb_tb_scoreboard::all_done()) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (index[p] == LINES) continue;
        line = line_of(bases[p], SET_STRIDE, index[p]);
        case (step[p])
          0: if (u_l2.waiting_held(line)) begin
            remote_write(line, 0);
            step[p] = 1;
          end
          1: if (sb_tb_scoreboard::acked_of(line) == version_of(line)) begin
            release_at = cycle + 2;
            void'(u_l2.release_line(line, release_at));
            remote_write(line, release_at + (index[p] + p) % 16);
            step[p] = 2;
          end
          default: if (sb_tb_scoreboard::delivered[p] - origin[p] > index[p]) begin
            index[p]++;
            step[p] = 0;
          end
        endcase
      end
      @(negedge clk);
    end
    cores(CORE_HOLD);
  endtask

  // CORE-DOMAIN RESET
  task automatic test_core_reset();
    logic [39:0] base;
    logic [33:0] old_line;
    logic [33:0] line;
    logic [31:0] status;
    longint      fall;
    longint      limit;
    int          takes_before [NUM_PORTS];
    int          snoop_takes_before;

    watchdog = 30000;
    u_l2.set_latency(16, 40);
    for (int p = 0; p < NUM_PORTS; p++) begin
      base = 40'h06_0000_0000 + 40'(p) * 40'h1_0000;
      stream(p, p, base + 40'(p * 8), 8, 8 * 200);
      core_random_pct[p] = 60;
    end
    cores(CORE_RANDOM);
    u_snoop.random_period = 50;
    cycles(300);
    if (!sb_tb_scoreboard::line_ahead(0, 16, old_line)) give_up("core reset: port 0 has nothing ahead");

    // reset in the cycle after a beat 0, with a snoop outstanding
    limit = cycle + 3000;
    while (!(u_snoop.sent.size() > 0 && u_l2.second_beat && u_l2.queue.size() > 0)) begin
      if (cycle % 4 == 0 && sb_tb_scoreboard::line_ahead(int'(cycle / 4) % NUM_PORTS, 20, line))
        remote_write(line, 0);
      if (cycle > limit) give_up("core reset: no cycle with a fill and a snoop in flight");
      @(negedge clk);
    end
    u_l2.credit_budget = 1;
    u_snoop.random_period = 0;
    rst_n = 0;
    fall  = cycle;
    note("core reset asserted");
    for (int p = 0; p < NUM_PORTS; p++) begin
      sb_tb_scoreboard::drop_port(p);
      core_ahead[p] = 1;
      takes_before[p] = core_first_takes[p];
    end
    cores(CORE_EVERY);
    snoop_takes_before = u_snoop.first_takes;

    cycles(5);
    core_reset_held = 1;
    cycles(3);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONFIG, {16'd0, 8'(NUM_PORTS), 8'(NUM_DESC)}, 32'h0000_ffff);
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    reg_expect(REG_ACTIVE, 32'h0, 32'hffff_ffff, RESP_SLVERR);
    reg_expect(REG_SNOOPS, 32'h0, 32'hffff_ffff, RESP_SLVERR);
    reg_expect(desc_reg(3, DESC_BASE_LO), 32'h0, 32'hffff_ffff, RESP_SLVERR);
    reg_write(desc_reg(3, DESC_COUNT), 32'd5, RESP_SLVERR);
    reg_write(REG_FILLS, 32'd0, RESP_SLVERR);
    remote_write(old_line, 0);
    while (cycle < fall + 100) @(negedge clk);
    core_reset_held = 0;

    // requests and a snoop on a line held before the reset wait for their readies
    rst_n = 1;
    spurious_snoop(old_line, 0);
    note("core reset released");
    `WAIT_FOR(l2_link_ready, 10, "l2_link_ready after the core reset")
    `WAIT_FOR(u_snoop.quiet(), 50, "the snoop after the core reset")
    for (int p = 0; p < NUM_PORTS; p++)
      if (core_first_takes[p] == takes_before[p] || core_outstanding[p] != 1)
        fail($sformatf("port %0d: the request waiting for req_ready was not taken in its first cycle", p));
    if (u_snoop.first_takes == snoop_takes_before)
      fail("snp_ready: the snoop waiting for snp_ready was not taken in its first cycle");
    status = 0;
    for (int k = 0; k < 8 && !status[0]; k++) reg_read(REG_STATUS, RESP_OKAY, status);
    if (!status[0]) fail("STATUS: the core domain did not leave reset");
    reg_expect(REG_ACTIVE, 32'h0);
    reg_expect(REG_SNOOPS, 32'd1);
    reg_expect(REG_SNOOP_HITS, 32'd0);
    reg_expect(REG_REFETCHES, 32'd0);
    reg_expect(REG_FILLS, 32'd0);
    reg_expect(REG_CONFIG, 32'h0001_0000, 32'h00ff_0000);
    for (int d = 0; d < 2; d++)
      for (int offset = 0; offset < 6; offset++)
        reg_expect(desc_reg(d, 12'(offset * 4)), 32'h0);

    // the same lines again, on one credit
    for (int p = 0; p < NUM_PORTS; p++) begin
      base = 40'h06_0000_0000 + 40'(p) * 40'h1_0000;
      stream(p, p, base + 40'(p * 8), 8, 8 * 6);
    end
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 8000, "the streams on one credit")
    finish_run();
  endtask

  // REGISTER-BLOCK RESET
  task automatic test_axil_reset();
    logic [39:0] base;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    logic [1:0]  resp;
    bit          dropped;
    bit          use_start;
    int          reads_before;

    watchdog = 30000;
    for (int p = 0; p < 6; p++) begin
      stream(p, p, 40'h07_0000_0000 + 40'(p) * 40'h2_0000, 8, 8 * 120);
      core_random_pct[p] = 50;
      core_set(p, CORE_RANDOM);
    end
    u_snoop.random_period = 100;
    base = 40'h07_8000_0000;
    desc_program(11, base, 8, 64);
    old_value = 32'h1111_1110;
    reg_write(desc_reg(10, DESC_BASE_LO), old_value);

    for (int phase = 0; phase < 12; phase++) begin
      use_start = phase % 3 == 2;
      new_value = {4'(phase), 28'h2468ace} & 32'hffff_fff8;
      fork
        begin
          if (use_start) u_axil.write(desc_reg(11, DESC_CTRL), CTRL_START | 32'd6, 4'hf, resp, dropped);
          else           u_axil.write(desc_reg(10, DESC_BASE_LO), new_value, 4'hf, resp, dropped);
        end
        begin
          cycles(phase);
          axil_rst_n = 0;
          cycles(6);
          axil_reset_held = 1;
          cycles(14);
          axil_reset_held = 0;
          axil_rst_n = 1;
        end
      join
      if (!dropped && resp !== RESP_OKAY)
        fail($sformatf("axil reset phase %0d: expected bresp OKAY, seen %0d", phase, resp));

      // read in the first cycle of arready
      reads_before = u_axil.first_reads;
      if (use_start) begin
        reg_read(REG_ACTIVE, RESP_OKAY, seen);
        if (seen[11]) begin
          sb_tb_scoreboard::add_stream(6, 11, base, 8, 64);
          core_set(6, CORE_EVERY);
          `WAIT_FOR(sb_tb_scoreboard::port_done(6), 2000, "the stream started across the reset")
          core_set(6, CORE_HOLD);
          desc_idle(11);
        end else if (!dropped)
          fail($sformatf("axil reset phase %0d: START answered OKAY but descriptor 11 is not active", phase));
      end else begin
        reg_read(desc_reg(10, DESC_BASE_LO), RESP_OKAY, seen);
        if (!dropped && seen !== new_value)
          fail($sformatf("axil reset phase %0d: BASE_LO of descriptor 10: expected %h, seen %h", phase, new_value, seen));
        else if (seen !== old_value && seen !== new_value)
          fail($sformatf("axil reset phase %0d: BASE_LO of descriptor 10: expected %h or %h, seen %h",
                         phase, old_value, new_value, seen));
        old_value = seen;
      end
      note($sformatf("axil reset phase %0d: %0s %0s, reads back %h", phase, use_start ? "START" : "BASE_LO write",
                     dropped ? "cut by the reset" : "answered", seen));
      if (u_axil.first_reads == reads_before)
        fail($sformatf("axil reset phase %0d: the read waiting for arready was not taken in its first cycle", phase));
      cycles(8);
    end
    finish_run();
  endtask

  // REGISTERS
  task automatic test_regs();
    logic [39:0] base;
    logic [39:0] second;
    logic [33:0] line;
    logic [11:0] unmapped [8];

    watchdog = 40000;
    u_axil.stall_pct = 30;
    u_l2.set_latency(16, 24);

    // global registers after reset
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_ID | 12'h1, ID_VALUE);
    reg_expect(REG_ID | 12'h2, ID_VALUE);
    reg_expect(REG_ID | 12'h3, ID_VALUE);
    reg_expect(REG_CONFIG, {8'd0, 8'(u_l2.credit_budget), 8'(NUM_PORTS), 8'(NUM_DESC)});
    reg_expect(REG_STATUS, 32'h7);
    reg_expect(REG_ACTIVE, 32'h0);
    reg_expect(REG_SNOOPS, 32'h0);
    reg_expect(REG_SNOOP_HITS, 32'h0);
    reg_expect(REG_REFETCHES, 32'h0);
    reg_expect(REG_FILLS, 32'h0);

    // descriptor fields
    for (int d = 0; d < NUM_DESC; d++) begin
      reg_write(desc_reg(d, DESC_BASE_LO), 32'hffff_ffff);
      reg_write(desc_reg(d, DESC_BASE_HI), 32'hffff_ffff);
      reg_write(desc_reg(d, DESC_STRIDE), 32'hffff_ffff);
      reg_write(desc_reg(d, DESC_COUNT), 32'hffff_ffff);
      reg_write(desc_reg(d, DESC_CTRL), 32'h7fff_ffff);
      reg_expect(desc_reg(d, DESC_BASE_LO), 32'hffff_fff8);
      reg_expect(desc_reg(d, DESC_BASE_HI), 32'h0000_00ff);
      reg_expect(desc_reg(d, DESC_STRIDE), 32'hffff_fff8);
      reg_expect(desc_reg(d, DESC_COUNT), 32'h00ff_ffff);
      reg_expect(desc_reg(d, DESC_CTRL), 32'h0000_0007);
      reg_expect(desc_reg(d, DESC_STATE), 32'h0);
      reg_write(desc_reg(d, DESC_BASE_LO), 32'h1234_5600 + 32'(d * 8) + 32'h7);
      reg_write(desc_reg(d, DESC_CTRL), 32'(d % 8));
      reg_expect(desc_reg(d, DESC_BASE_LO), 32'h1234_5600 + 32'(d * 8));
      reg_expect(desc_reg(d, DESC_CTRL), 32'(d % 8));
    end
    reads_ahead();

    // refused writes and reads
    reg_write(desc_reg(0, DESC_BASE_LO), 32'hdead_bee8, RESP_SLVERR, 4'h1);
    reg_write(desc_reg(0, DESC_BASE_LO), 32'hdead_bee8, RESP_SLVERR, 4'h7);
    reg_write(desc_reg(0, DESC_BASE_LO), 32'hdead_bee8, RESP_SLVERR, 4'h0);
    reg_expect(desc_reg(0, DESC_BASE_LO), 32'h1234_5600);
    reg_write(REG_ID, 32'h0, RESP_SLVERR);
    reg_write(REG_CONFIG, 32'h0, RESP_SLVERR);
    reg_write(REG_STATUS, 32'h0, RESP_SLVERR);
    reg_write(REG_ACTIVE, 32'hffff, RESP_SLVERR);
    reg_write(desc_reg(4, DESC_STATE), 32'h7, RESP_SLVERR);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_ACTIVE, 32'h0);

    // A function call inside an array pattern reads as 0 in Verilator 5.046, so the two
    // addresses at the end of the descriptor table are set on their own.
    unmapped    = '{12'h020, 12'h0fc, 12'h118, 12'h11c, 12'h000, 12'h000, 12'h300, 12'hffc};
    unmapped[4] = desc_reg(NUM_DESC - 1, 12'h18);
    unmapped[5] = desc_reg(NUM_DESC, DESC_BASE_LO);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'h5a5a_5a5a, RESP_SLVERR);
      reg_expect(unmapped[i], 32'h0, 32'hffff_ffff, RESP_SLVERR);
    end

    // refused starts
    reg_write(desc_reg(1, DESC_STRIDE), 32'd8);
    reg_write(desc_reg(1, DESC_COUNT), 32'd0);
    reg_write(desc_reg(1, DESC_CTRL), CTRL_START | 32'd1, RESP_SLVERR);
    reg_write(desc_reg(1, DESC_COUNT), 32'd16);
    reg_write(desc_reg(1, DESC_STRIDE), 32'd7);
    reg_write(desc_reg(1, DESC_CTRL), CTRL_START | 32'd1, RESP_SLVERR);
    reg_expect(REG_ACTIVE, 32'h0);
    reg_expect(desc_reg(1, DESC_STATE), 32'h0);
    reg_expect(desc_reg(1, DESC_CTRL), 32'd1);

    // two streams on port 2, the second queued behind the first
    base   = 40'h08_0000_0040;
    second = 40'h08_0001_0000;
    stream(5, 2, base, 8, 64);
    stream(6, 2, second, -8, 40);
    reg_expect(REG_ACTIVE, 32'h0000_0060);
    reg_expect(desc_reg(6, DESC_STATE), 32'h5, 32'h5);
    `WAIT_FOR(u_l2.idle() && cycle - u_l2.last_request > 32, 2000, "both streams to be fetched")
    reg_expect(desc_reg(5, DESC_STATE), 32'h3);
    reg_expect(desc_reg(6, DESC_STATE), 32'h7);

    // writes against the running stream change nothing
    reg_write(desc_reg(5, DESC_BASE_LO), 32'h0, RESP_SLVERR);
    reg_write(desc_reg(5, DESC_BASE_HI), 32'h0, RESP_SLVERR);
    reg_write(desc_reg(5, DESC_STRIDE), 32'h10, RESP_SLVERR);
    reg_write(desc_reg(5, DESC_COUNT), 32'h1, RESP_SLVERR);
    reg_write(desc_reg(5, DESC_CTRL), 32'h3, RESP_SLVERR);
    reg_write(desc_reg(5, DESC_CTRL), CTRL_START | 32'd2, RESP_SLVERR);
    reg_expect(desc_reg(5, DESC_BASE_LO), base[31:0]);
    reg_expect(desc_reg(5, DESC_BASE_HI), 32'(base[39:32]));
    reg_expect(desc_reg(5, DESC_STRIDE), 32'd8);
    reg_expect(desc_reg(5, DESC_COUNT), 32'd64);
    reg_expect(desc_reg(5, DESC_CTRL), 32'd2);
    reg_expect(desc_reg(6, DESC_STRIDE), 32'hffff_fff8);

    // counters, with the refetch held back at the L2 for a while
    reg_write(REG_SNOOPS, 32'h1234);
    reg_write(REG_SNOOP_HITS, 32'h0);
    reg_write(REG_REFETCHES, 32'h0);
    reg_write(REG_FILLS, 32'hffff_ffff);
    reg_expect(REG_SNOOPS, 32'h0);
    reg_expect(REG_FILLS, 32'h0);
    line = base[39:6] + 2;
    u_l2.hold(line, 1);
    remote_write(line, 0);
    `WAIT_FOR(u_l2.waiting_held(line) && u_snoop.quiet(), 200, "the held refetch")
    reg_expect(REG_STATUS, 32'h3);
    reg_expect(REG_CONFIG, {8'd0, 8'(u_l2.credit_budget - 1), 8'(NUM_PORTS), 8'(NUM_DESC)});
    reg_expect(REG_SNOOPS, 32'd1);
    reg_expect(REG_SNOOP_HITS, 32'd1);
    reg_expect(REG_REFETCHES, 32'd1);
    reg_expect(REG_FILLS, 32'd0);
    void'(u_l2.release_line(line, cycle + 1));
    spurious_snoop(34'h3_9000_0000, 0);
    `WAIT_FOR(u_l2.idle() && u_snoop.quiet(), 200, "the refetch")
    cycles(8);
    reg_expect(REG_STATUS, 32'h7);
    reg_expect(REG_CONFIG, {8'd0, 8'(u_l2.credit_budget), 8'(NUM_PORTS), 8'(NUM_DESC)});
    reg_expect(REG_SNOOPS, 32'd2);
    reg_expect(REG_SNOOP_HITS, 32'd1);
    reg_expect(REG_REFETCHES, 32'd1);
    reg_expect(REG_FILLS, 32'd1);

    // consume both streams in start order while an idle descriptor is rewritten
    core_set(2, CORE_RANDOM);
    desc_program(7, 40'h08_0002_0000, 16, 100);
    reg_expect(desc_reg(7, DESC_COUNT), 32'd100);
    `WAIT_FOR(sb_tb_scoreboard::port_done(2), 4000, "both streams of port 2")
    cycles(16);
    reg_expect(desc_reg(5, DESC_STATE), 32'h0);
    reg_expect(desc_reg(6, DESC_STATE), 32'h0);
    core_set(2, CORE_HOLD);
    every_descriptor();
    finish_run();
  endtask

  // The master shows each read's address while the response before it is held back, and
  // the block must leave the address waiting until that response has been taken.
  task automatic reads_ahead();
    localparam int READS = 5;
    logic [11:0] addr     [READS];
    logic [31:0] expected [READS];
    int          ticket   [READS];
    logic [31:0] data;
    logic [1:0]  resp;
    bit          dropped;
    int          shown;
    int          overlapped;

    addr[0] = REG_ID;
    addr[1] = REG_CONFIG;
    addr[2] = desc_reg(3, DESC_BASE_LO);
    addr[3] = desc_reg(6, DESC_CTRL);
    addr[4] = REG_ID;
    expected[0] = ID_VALUE;
    expected[1] = {8'd0, 8'(u_l2.credit_budget), 8'(NUM_PORTS), 8'(NUM_DESC)};
    expected[2] = 32'h1234_5618;
    expected[3] = 32'd6;
    expected[4] = ID_VALUE;

    shown      = u_axil.early_reads;
    overlapped = u_axil.overlapped_reads;
    u_axil.early_address = 1;
    u_axil.response_hold = 4;
    foreach (addr[i]) ticket[i] = u_axil.issue(0, addr[i], '0, '0);
    foreach (addr[i]) begin
      u_axil.read_result(ticket[i], data, resp, dropped);
      if (dropped)
        fail($sformatf("axil: read %0d of %h, shown early, was dropped", i, addr[i]));
      else if (resp !== RESP_OKAY || data !== expected[i])
        fail($sformatf("axil: read %0d of %h, shown early: expected %h with rresp 0, seen %h with rresp %0d",
                       i, addr[i], expected[i], data, resp));
    end
    u_axil.early_address = 0;
    u_axil.response_hold = 0;

    if (u_axil.early_reads - shown != READS - 1)
      fail($sformatf("axil: %0d of %0d read addresses shown while a response waited, expected %0d",
                     u_axil.early_reads - shown, READS, READS - 1));
    if (u_axil.overlapped_reads != overlapped)
      fail($sformatf("axil: %0d read addresses taken before the response of the read ahead of them",
                     u_axil.overlapped_reads - overlapped));
  endtask

  // Every descriptor active at once, the last four queued behind the first four ports'
  // streams. Refused writes to them must leave the counters alone, and a counter is cleared
  // by a write to it and by nothing else.
  task automatic every_descriptor();
    localparam int COUNTERS = 4;
    logic [11:0] counter [COUNTERS];
    logic [31:0] value   [COUNTERS];

    for (int d = 0; d < NUM_DESC; d++)
      stream(d, d % NUM_PORTS, 40'h08_0004_0000 + 40'(d) * 40'h400, 8, 16);
    `WAIT_FOR(u_l2.idle() && cycle - u_l2.last_request > 32, 2000, "the lines of every descriptor")
    reg_expect(REG_ACTIVE, 32'h0000_0fff);
    for (int d = 0; d < NUM_DESC; d++) reg_expect(desc_reg(d, DESC_STATE), d < NUM_PORTS ? 32'h3 : 32'h7);

    counter = '{REG_SNOOPS, REG_SNOOP_HITS, REG_REFETCHES, REG_FILLS};
    foreach (counter[c]) reg_read(counter[c], RESP_OKAY, value[c]);
    if (value[3] < 24) fail($sformatf("FILLS: expected at least 24 after the descriptors' lines, seen %0d", value[3]));
    for (int d = 0; d < NUM_DESC; d++) begin
      reg_write(desc_reg(d, DESC_COUNT), 32'd1, RESP_SLVERR);
      reg_write(desc_reg(d, DESC_CTRL), CTRL_START | 32'(d % NUM_PORTS), RESP_SLVERR);
    end
    reg_write(REG_ACTIVE, 32'h0, RESP_SLVERR);
    foreach (counter[c]) reg_write(counter[c], 32'h0, RESP_SLVERR, 4'h3);
    foreach (counter[c]) reg_expect(counter[c], value[c]);
    reg_expect(desc_reg(9, DESC_COUNT), 32'd16);

    for (int c = COUNTERS - 1; c >= 0; c--) begin
      reg_write(counter[c], CTRL_START | 32'(c));
      value[c] = 0;
      foreach (counter[other]) reg_expect(counter[other], value[other]);
    end

    cores(CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 2000, "the stream of every descriptor")
    cycles(16);
    reg_expect(REG_ACTIVE, 32'h0);
    for (int d = 0; d < NUM_DESC; d++) reg_expect(desc_reg(d, DESC_STATE), 32'h0);

    // a write that the table takes clears no counter
    foreach (counter[c]) reg_read(counter[c], RESP_OKAY, value[c]);
    reg_write(desc_reg(0, DESC_COUNT), 32'd5);
    reg_write(desc_reg(11, DESC_CTRL), 32'd3);
    foreach (counter[c]) reg_expect(counter[c], value[c]);
  endtask

  // SETS
  task automatic test_sets();
    logic [39:0] base;

    watchdog = 40000;
    u_l2.set_latency(16, 40);

    // bases 4 KB apart, unit stride, then a 4 KB stride sharing lines between ports
    for (int p = 0; p < NUM_PORTS; p++) begin
      stream(p, p, 40'h09_0000_0000 + 40'(p) * 40'h1000, 8, 8 * 48);
      core_random_pct[p] = 70;
    end
    cores(CORE_RANDOM);
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 6000, "the streams 4 KB apart")
    for (int p = 0; p < NUM_PORTS; p++)
      stream(NUM_DESC - 1 - p, p, 40'h09_1000_0000 + 40'(p) * 40'h1000 + 40'(p * 8), 40'h1000, 40);
    cores(CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 6000, "the streams on a 4 KB stride")
    cores(CORE_HOLD);

    // Core 0's stream fills its set with look-ahead first, and core 0 reads only once
    // core 1 has read a line of the same set.
    base = 40'h09_2000_0240;
    stream(0, 0, base, 40'h4_0000, 12);
    `WAIT_FOR(u_l2.idle() && cycle - u_l2.last_request > 32, 2000, "the look-ahead of port 0")
    stream(1, 1, base + 40'h10_0000_0000, 40'h4_0000, 12);
    core_set(1, CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::delivered[1] >= 1, 2000, "port 1 to read from the shared set")
    core_set(0, CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 4000, "the two streams in one set")

    // eight streams in one set
    for (int p = 0; p < NUM_PORTS; p++)
      stream(NUM_DESC - NUM_PORTS + p, p, base + 40'(p) * 40'h8_0000_0000 + 40'(p * 8), 40'h4_0000, 12);
    cores(CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 8000, "eight streams in one set")
    cores(CORE_HOLD);

    watchdog = cycle + 20000;
    u_l2.set_latency(16, 16);
    neighbour_sets(0);
    neighbour_sets(4);
    every_way();
    end_checks();

    // The bench is held to twelve runs, so the evicted-head sweep shares this one, with a
    // fresh power-on for each trial.
    note("sets: done, the evicted-head sweep follows");
    evicted_head();
    summary();
  endtask

  // EVERY WAY OF EVERY SET
  // On a 32 KB stride, elements i, i + 8 and i + 16 share a set and the eight elements
  // between them take eight sets that differ in set bits 2:0. So 24 elements of each port,
  // from the base of set 8p, fill ways 0 to 2 of all 64 sets, and every line is rewritten
  // before it is read. Way 3 follows in two halves: four ports fill ways 0 to 2 of 32 sets
  // again, and each of the other four, with its ring empty, takes way 3 of its eight sets
  // one line at a time, and every such line is rewritten before its core asks for it.
  localparam longint WAY_STRIDE = 64'h8000;

  function automatic logic [39:0] census_base(int first_set, int tag);
    return 40'h09_8000_0000 + 40'(tag) * 40'h100_0000 + 40'(first_set) * 40'h40;
  endfunction

  task automatic every_way();
    logic [33:0] line;
    longint      origin [NUM_PORTS];
    int          index  [NUM_PORTS];
    int          step   [NUM_PORTS];
    longint      fill;
    int          taker;
    bit          busy;

    for (int p = 0; p < NUM_PORTS; p++) stream(p, p, census_base(8 * p, 0), WAY_STRIDE, 24);
    `WAIT_FOR(u_l2.idle() && cycle - u_l2.last_request > 32, 2000, "ways 0 to 2 of every set")
    for (int p = 0; p < NUM_PORTS; p++)
      for (int i = 0; i < 24; i++) remote_write(line_of(census_base(8 * p, 0), WAY_STRIDE, i), 0);
    settle(2000);
    cores(CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 1000, "ways 0 to 2 of every set to be read")
    cores(CORE_HOLD);

    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < 4; k++)
        stream(k, 4 * (1 - half) + k, census_base(32 * half + 8 * k, 1), WAY_STRIDE, 24);
      `WAIT_FOR(u_l2.idle() && cycle - u_l2.last_request > 32, 2000, "the holders' lines")
      for (int k = 0; k < 4; k++) begin
        taker         = 4 * half + k;
        origin[taker] = sb_tb_scoreboard::delivered[taker];
        index[taker]  = 0;
        step[taker]   = 0;
        core_limit[taker] = origin[taker];
        core_set(taker, CORE_UPTO);
        stream(4 + k, taker, census_base(32 * half + 8 * k, 2), WAY_STRIDE, 8);
      end

      // each taker's line is rewritten once it has been filled, then read
      busy = 1;
      while (busy) begin
        busy = 0;
        for (int k = 0; k < 4; k++) begin
          taker = 4 * half + k;
          if (index[taker] == 8) continue;
          busy = 1;
          line = line_of(census_base(32 * half + 8 * k, 2), WAY_STRIDE, index[taker]);
          case (step[taker])
            0: if (u_l2.fill_seen(line, fill) && cycle > fill + 12) begin
              remote_write(line, 0);
              step[taker] = 1;
            end
            1: if (sb_tb_scoreboard::acked_of(line) == version_of(line)) begin
              core_limit[taker] = origin[taker] + index[taker] + 1;
              step[taker] = 2;
            end
            default: if (sb_tb_scoreboard::delivered[taker] - origin[taker] > index[taker]) begin
              index[taker]++;
              step[taker] = 0;
            end
          endcase
        end
        if (cycle > watchdog - 100) give_up("sets: the takers of way 3 did not finish");
        @(negedge clk);
      end
      cores(CORE_EVERY);
      `WAIT_FOR(sb_tb_scoreboard::all_done(), 1000, "the holders' lines to be read")
      cores(CORE_HOLD);
    end
  endtask

  // NEIGHBOURING SETS
  // Four ports stream 34 lines each through set 8 and then 34 through set 11, on a 256 KB
  // stride, so that every slot of their rings holds a line of an even and of an odd set and
  // every way of those sets is freed by retirement many times over. The other four ports
  // meanwhile fill every way of sets 9 and 10 (three lines, then one line on an empty ring).
  // Those lines are then rewritten and read. A retirement that cleared a way of the
  // neighbouring set would have made one of their snoops miss.
  task automatic neighbour_sets(int first);
    logic [39:0] held [4];
    logic [39:0] base;
    int          holder;

    for (int k = 0; k < 4; k++) begin
      held[k] = 40'h09_6000_0000 + 40'(9 + k / 2) * 40'h40 + 40'(k % 2) * 40'h80_0000;
      holder  = (first + 4 + k) % NUM_PORTS;
      if (k % 2 == 1) begin
        `WAIT_FOR(u_l2.idle() && cycle - u_l2.last_request > 8, 1000, "the three held lines")
      end
      stream(8 + k, holder, held[k], SET_STRIDE, k % 2 == 0 ? 3 : 1);
    end
    `WAIT_FOR(u_l2.idle() && cycle - u_l2.last_request > 8, 1000, "the held lines")

    for (int k = 0; k < 4; k++) begin
      base = 40'h09_4000_0000 + 40'(k) * 40'h100_0000;
      stream(2 * k, first + k, base + 40'(8 * 64), SET_STRIDE, 34);
      stream(2 * k + 1, first + k, base + 40'(11 * 64), SET_STRIDE, 34);
      core_set(first + k, CORE_EVERY);
    end
    for (int k = 0; k < 4; k++)
      `WAIT_FOR(sb_tb_scoreboard::port_done(first + k), 6000, "the streams through sets 8 and 11")

    for (int k = 0; k < 4; k++)
      for (int i = 0; i < (k % 2 == 0 ? 3 : 1); i++) remote_write(line_of(held[k], SET_STRIDE, i), 0);
    settle(400);
    cores(CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 1000, "the held lines to be read")
    cores(CORE_HOLD);
  endtask

  // EVICTED HEAD AHEAD OF THE NEXT RECORD
  // After a power-on with a budget of four credits the L2 keeps every returned credit back.
  // The heads of ports 5, 3, 0 and 4 fill ways 0 to 3 of set 9, and none of their cores
  // reads. Ports 0 and 4 each hold a second line of the set, which is refused for its set
  // over and over. Port 2's line of the set waits for a way until its core asks, and then
  // port 5's head, in way 0, is evicted. Port 5's next stream, one line in set 10, is
  // started around that eviction, with port 2's first request offset cycles from the START
  // handshake. The credits come back HEAD_HOLD cycles after the handshake, and port 2 takes
  // the freed way. Core 5 does not wait, so its evicted head needs two free ways and port 5
  // must request nothing until the cores read. Then the head must come before the record.
  //
  // From offset 13 on, port 5's record is picked before port 2's line is judged and holds
  // the allocator while it waits for a credit, so the head is evicted only after the record
  // has been requested. The sweep therefore ends at 11.
  localparam int HEAD_BUDGET = 4;
  localparam int HEAD_HOLD   = 256;
  localparam int HEAD_FIRST  = -2;  // offsets of port 2's first request from the handshake
  localparam int HEAD_LAST   = 11;

  function automatic logic [39:0] head_base(int port);
    return 40'h0e_0000_0240 + 40'(port) * 40'h8_0000_0000;
  endfunction

  // Port 2's core is raised so that its request is first seen at edge H + offset, H being
  // the edge of the START handshake. An offset of 0 or less raises the core before H is
  // seen, so it takes H from the delay measured in the trials before, and the offsets run
  // downwards. The write is issued in an even cycle to keep that delay the same.
  task automatic evicted_head_trial(int offset, inout int delay);
    logic [33:0] head;
    logic [33:0] next;
    logic [33:0] waiter;
    longint      issued;
    longint      handshake;
    longint      raised;
    longint      granted;

    power_on_again(HEAD_BUDGET);
    watchdog = cycle + 4000;
    u_l2.set_latency(16, 16);
    u_l2.hold_credits();
    head   = line_of(head_base(5), 8, 0);
    next   = line_of(head_base(5), 8, 8);
    waiter = line_of(head_base(2), 8, 0);

    // four idle heads in set 9
    stream(5, 5, head_base(5), 8, 8);
    `WAIT_FOR(u_l2.requests_of(head) == 1, 200, "port 5's head")
    stream(3, 3, head_base(3), 8, 8);
    stream(0, 0, head_base(0), SET_STRIDE, 2);
    stream(4, 4, head_base(4), SET_STRIDE, 2);
    `WAIT_FOR(u_l2.requests == HEAD_BUDGET && u_l2.queue.size() == 0 && !u_l2.second_beat, 400,
              "the fills of the four heads")

    stream(2, 2, head_base(2), 8, 8);
    desc_program(6, head_base(5) + 40'h40, 8, 8);
    cycles(16);
    while (cycle % 2 != 0) @(negedge clk);

    // START and port 2's request
    issued    = cycle;
    handshake = -1;
    raised    = -1;
    fork
      desc_start(6, 5, head_base(5) + 40'h40, 8, 8);
      begin
        while (handshake < 0 || raised < 0) begin
          if (handshake < 0 && u_axil.busy && u_axil.current.write && u_axil.address_done) handshake = cycle;
          if (raised < 0 && (handshake >= 0 ? cycle >= handshake + offset - 1
                                            : delay >= 0 && cycle >= issued + delay + offset - 1)) begin
            core_set(2, CORE_EVERY);
            raised = cycle + 1;
          end
          if (cycle > issued + 200) give_up("evicted head: the START write was not taken");
          @(negedge clk);
        end
      end
    join
    delay = int'(handshake - issued);
    if (raised - handshake != offset)
      fail($sformatf("evicted head, offset %0d: port 2's request first seen %0d cycles from the START handshake",
                     offset, raised - handshake));

    // credits back, cores still idle
    while (cycle < handshake + HEAD_HOLD) @(negedge clk);
    granted = u_l2.granted;
    u_l2.release_credits(HEAD_BUDGET);
    `WAIT_FOR(u_l2.granted == granted + HEAD_BUDGET, 100, "the returned credits")
    cycles(32);
    if (u_l2.requests_of(waiter) != 1)
      fail($sformatf("evicted head, offset %0d: port 2's line %h fetched %0d times once the credits came back, expected once in the way of port 5's evicted head",
                     offset, waiter, u_l2.requests_of(waiter)));
    if (u_l2.requests_of(next) != 0)
      fail($sformatf("evicted head, offset %0d: port 5's next line %h requested in cycle %0d while its evicted head %h waited for a way",
                     offset, next, u_l2.request_cycle[next], head));
    else if (u_l2.requests_of(head) != 1)
      fail($sformatf("evicted head, offset %0d: port 5's evicted head %h requested again while core 5 did not wait and set 9 had one free way",
                     offset, head));

    // Every core reads, and the head must be fetched again before the next line.
    u_l2.free_credits();
    cores(CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 2000, "the streams of the evicted-head trial")
    if (u_l2.requests_of(head) != 2)
      fail($sformatf("evicted head, offset %0d: port 5's head %h fetched %0d times, expected twice because it was evicted",
                     offset, head, u_l2.requests_of(head)));
    else if (u_l2.requests_of(next) != 1)
      fail($sformatf("evicted head, offset %0d: port 5's next line %h fetched %0d times, expected once",
                     offset, next, u_l2.requests_of(next)));
    else if (u_l2.request_cycle[next] < u_l2.request_cycle[head])
      fail($sformatf("evicted head, offset %0d: port 5's next line %h requested in cycle %0d, before its evicted head %h in cycle %0d",
                     offset, next, u_l2.request_cycle[next], head, u_l2.request_cycle[head]));
    end_checks();
  endtask

  task automatic evicted_head();
    int delay;

    delay = -1;
    for (int offset = HEAD_LAST; offset >= HEAD_FIRST; offset--) evicted_head_trial(offset, delay);
    note($sformatf("evicted head: %0d offsets of port 2's first request tried, %0d to %0d cycles from the START handshake",
                   HEAD_LAST - HEAD_FIRST + 1, HEAD_FIRST, HEAD_LAST));
  endtask

  // ONE SET, CORES AT A BARRIER
  // Every port from 0 to last streams on a 256 KB stride from bases that differ only
  // above bit 17, so all their lines share one set. Cores 0 to last - 1 read their first
  // element and then wait until core last has read BARRIER_COUNT elements, as at a
  // software barrier, and after that every core reads to the end. The waiting ports can
  // hold every way of the set with lines that only their own cores will read.
  localparam int BARRIER_COUNT = 16;
  localparam int BARRIER_LIMIT = 4000;  // cycles from the last start
  localparam int BARRIER_LINES = 24;

  function automatic logic [39:0] barrier_base(int last, int port);
    return 40'h0b_0000_0340 + 40'(last) * 40'h100_0000 + 40'(port) * 40'h8_0000_0000;
  endfunction

  task automatic barrier_set(string name, int last);
    longint origin [NUM_PORTS];
    longint started;
    string  read;
    string  fetched;
    int     lines;

    u_l2.set_latency(16, 40);
    for (int p = 0; p <= last; p++) desc_program(p, barrier_base(last, p), SET_STRIDE, BARRIER_LINES);
    for (int p = 0; p <= last; p++) begin
      origin[p]     = sb_tb_scoreboard::delivered[p];
      core_limit[p] = origin[p] + 1;
      core_set(p, p == last ? CORE_EVERY : CORE_UPTO);
    end
    for (int p = 0; p <= last; p++) desc_start(p, p, barrier_base(last, p), SET_STRIDE, BARRIER_LINES);
    started = cycle;

    // A barrier that times out is reported and then let go, so that the run still ends
    // and every stream is checked to its last element.
    while (sb_tb_scoreboard::delivered[last] - origin[last] < BARRIER_COUNT && cycle < started + BARRIER_LIMIT)
      @(negedge clk);
    if (sb_tb_scoreboard::delivered[last] - origin[last] >= BARRIER_COUNT) begin
      $display("FIGURE %0s_barrier_cycles %0d", name, cycle - started);
    end else begin
      read    = "";
      fetched = "";
      for (int p = 0; p <= last; p++) begin
        lines = 0;
        for (int i = 0; i < BARRIER_LINES; i++)
          if (u_l2.requests_of(line_of(barrier_base(last, p), SET_STRIDE, i)) > 0) lines++;
        read    = $sformatf("%0s %0d", read, sb_tb_scoreboard::delivered[p] - origin[p]);
        fetched = $sformatf("%0s %0d", fetched, lines);
      end
      fail($sformatf("%0s: core %0d starved, %0d of %0d elements in %0d cycles while cores 0 to %0d wait for it at the barrier (elements read by cores 0 to %0d:%0s, lines fetched:%0s)",
                     name, last, sb_tb_scoreboard::delivered[last] - origin[last], BARRIER_COUNT, BARRIER_LIMIT,
                     last - 1, last, read, fetched));
    end

    cores(CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 4000, $sformatf("%0s: the streams to end after the barrier", name))
    cores(CORE_HOLD);
  endtask

  // A WAY BEING FREED
  // Port 0 holds three lines of one set and reads none of them. Port 1 streams through the
  // fourth way, and its core always waits, so each of its lines is judged as a next line
  // from the cycle in which the line before it retires. In that cycle the way's bit is
  // still set and the allocator asks for an eviction, but the probe finds the set no longer
  // full and must take nothing. Each of port 0's lines is therefore fetched once.
  localparam int FREED_LINES = 16;

  task automatic freed_way();
    logic [39:0] held;
    logic [33:0] line;

    held = 40'h0c_0000_0100;
    stream(0, 0, held, SET_STRIDE, 3);
    `WAIT_FOR(u_l2.idle() && cycle - u_l2.last_request > 8, 1000, "port 0's three lines")
    stream(1, 1, held + 40'h8_0000_0000, SET_STRIDE, FREED_LINES);
    core_set(1, CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::port_done(1), 4000, "port 1's stream through the fourth way")
    core_set(0, CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 1000, "port 0's three lines to be read")
    cores(CORE_HOLD);
    for (int i = 0; i < 3; i++) begin
      line = line_of(held, SET_STRIDE, i);
      if (u_l2.requests_of(line) != 1)
        fail($sformatf("sets_five: port 0's line %h fetched %0d times while port 1 streamed through the set's fourth way, expected once",
                       line, u_l2.requests_of(line)));
    end
  endtask

  // PORT 5'S HEAD AS THE ONLY VICTIM
  // Port 6 holds three lines of one set, the first with its fill held at the L2, and port 5
  // takes the fourth way with the first line of a unit-stride stream. After sets_eight port
  // 5's ring stands at slot 24, so its head is in the upper half of the ring. Port 7 then
  // streams through the set on a 256 KB stride. Port 5's head is the only line there that
  // can be evicted, so core 7 must get its elements while port 6's fill is still held. The
  // evicted line is written remotely while it has no way. Port 5's stream then goes on
  // through the other 24 slots of its ring on a second descriptor, and core 5 reads it all
  // while port 7 still allocates lines of the other stride class.
  localparam int VICTIM_LINES = 24;
  localparam int VICTIM_COUNT = 8;
  localparam int VICTIM_LIMIT = 1000;

  task automatic only_victim();
    logic [39:0] held;
    logic [39:0] head;
    logic [33:0] line;
    longint      origin;
    longint      started;

    held = 40'h0c_0000_0200;
    head = held + 40'h8_0000_0000;
    line = head[39:6];
    u_l2.hold(held[39:6], 1);
    stream(6, 6, held, SET_STRIDE, 3);
    `WAIT_FOR(u_l2.requests_of(line_of(held, SET_STRIDE, 2)) == 1 && u_l2.only_held(), 1000, "port 6's three lines")
    stream(5, 5, head, 8, 64);
    `WAIT_FOR(u_l2.requests_of(line + 7) == 1 && u_l2.only_held(), 1000, "port 5's eight lines")
    if (!u_l2.request_slot[line][4])
      fail($sformatf("sets_five: port 5's head line is in slot %h, expected the upper half of its ring", u_l2.request_slot[line]));

    origin = sb_tb_scoreboard::delivered[7];
    stream(7, 7, held + 40'h10_0000_0000, SET_STRIDE, VICTIM_LINES);
    core_set(7, CORE_EVERY);
    started = cycle;
    while (sb_tb_scoreboard::delivered[7] - origin < VICTIM_COUNT && cycle < started + VICTIM_LIMIT)
      @(negedge clk);
    if (sb_tb_scoreboard::delivered[7] - origin < VICTIM_COUNT)
      fail($sformatf("sets_five: core 7 starved, %0d of %0d elements in %0d cycles, while port 5's head (slot %h) was the only line of the set that it could evict",
                     sb_tb_scoreboard::delivered[7] - origin, VICTIM_COUNT, VICTIM_LIMIT, u_l2.request_slot[line]));

    remote_write(line, 0);
    `WAIT_FOR(u_snoop.quiet(), 100, "the snoop on port 5's evicted line")
    void'(u_l2.release_line(held[39:6], cycle + 1));
    stream(8, 5, head + 40'h200, 8, 8 * 24);
    core_set(5, CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::port_done(5), 2000, "port 5's stream")
    if (sb_tb_scoreboard::port_done(7))
      fail("sets_five: port 7's stream ended before port 5's, so port 5 was not read while port 7 allocated");
    if (u_l2.requests_of(line) != 2)
      fail($sformatf("sets_five: port 5's evicted line %h fetched %0d times, expected twice", line, u_l2.requests_of(line)));
    cores(CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 2000, "the streams of ports 6 and 7")
    cores(CORE_HOLD);
  endtask

  // SCARCE CREDITS
  // After a power-on with a budget of two credits the L2 keeps every returned credit back,
  // and the test lets one out at a time, each once the buffer has spent the one before. A
  // port refused only for want of a credit stays the candidate and is judged in every cycle,
  // so its request follows the credit after a fixed number of cycles, whatever the cycle in
  // which the credit comes. Credits go out 40 and 41 cycles after the latest request in turn,
  // so a candidate judged only in every second cycle would show as a latency that changes.
  //
  // Port 0 alone sets that latency. It must not change while port 1's next line is refused
  // for its set, because that port gives up its turn at once. Last, port 5's head is evicted
  // while its next record waits for a credit, and port 5's next request must be the head.
  localparam int SCARCE_BUDGET = 2;
  localparam int SCARCE_GAP    = 40;

  // Lets one returned credit go and waits for the request that spends it.
  task automatic one_credit(int gap, output int latency, output logic [33:0] line, output logic [7:0] slot);
    longint granted;
    longint requests;
    longint sent;

    if (u_l2.buffer_credits() != 0)
      fail($sformatf("scarce credits: the buffer holds %0d credits before the next is let out, expected none",
                     u_l2.buffer_credits()));
    while (cycle < u_l2.last_request + gap) @(negedge clk);
    granted  = u_l2.granted;
    requests = u_l2.requests;
    u_l2.release_credits(1);
    `WAIT_FOR(u_l2.granted > granted, 200, "a returned credit")
    sent = cycle;
    `WAIT_FOR(u_l2.requests > requests, 200, "the request that spends the credit")
    latency = int'(cycle - sent);
    line    = u_l2.last_line;
    slot    = u_l2.last_slot;
  endtask

  // One credit for each of lines first to first + count - 1 of a port's stream, each to be
  // spent on that line as many cycles after it goes out as the first credit of the test.
  task automatic credit_lines(string name, int port, logic [39:0] base, longint stride, int first, int count,
                              inout int expected);
    logic [33:0] line;
    logic [7:0]  slot;
    int          latency;

    for (int i = first; i < first + count; i++) begin
      one_credit(SCARCE_GAP + i % 2, latency, line, slot);
      if (expected < 0) expected = latency;
      if (slot[7:5] != 3'(port) || line != line_of(base, stride, i))
        fail($sformatf("scarce credits, %0s: expected port %0d's line %h, seen line %h for slot %h",
                       name, port, line_of(base, stride, i), line, slot));
      else if (latency != expected)
        fail($sformatf("scarce credits, %0s: port %0d's line %h requested %0d cycles after its credit, expected %0d",
                       name, port, line, latency, expected));
    end
  endtask

  task automatic scarce_credits();
    logic [39:0] alone;
    logic [39:0] refused;
    logic [39:0] held;
    logic [39:0] head;
    logic [39:0] waiter;
    logic [33:0] line;
    logic [7:0]  slot;
    int          latency;
    int          expected;
    bit          home;

    watchdog = cycle + 20000;
    u_l2.set_latency(16, 16);
    u_l2.hold_credits();
    expected = -1;

    // port 0 alone
    alone = 40'h0d_0000_0000;
    stream(0, 0, alone, 8, 8 * 12);
    `WAIT_FOR(u_l2.requests == SCARCE_BUDGET, 200, "the requests of the budget")
    credit_lines("port 0 alone", 0, alone, 64, SCARCE_BUDGET, 12 - SCARCE_BUDGET, expected);
    note($sformatf("scarce credits: a waiting port's request follows its credit by %0d cycles", expected));

    // Port 1's fourth line has three ways of its set taken and is not needed next.
    refused = 40'h0d_1000_0a00;
    stream(1, 1, refused, SET_STRIDE, 4);
    cycles(16);
    credit_lines("port 1's first lines", 1, refused, SET_STRIDE, 0, 3, expected);
    stream(2, 0, alone + 40'(12 * 64), 8, 8 * 10);
    cycles(16);
    credit_lines("port 1 refused for its set", 0, alone, 64, 12, 10, expected);
    if (u_l2.requests_of(line_of(refused, SET_STRIDE, 3)) != 0)
      fail("scarce credits: port 1's fourth line was requested while three ways of its set were taken");

    // Port 6 holds three ways of a set, the first line's fill held at the L2, and port 5's
    // head takes the fourth. Port 5's fifth line then waits for a credit, and port 7 waits
    // on the set.
    held   = 40'h0d_2000_0c00;
    head   = held + 40'h8_0000_0000;
    waiter = held + 40'h10_0000_0000;
    u_l2.hold(held[39:6], 1);
    stream(6, 6, held, SET_STRIDE, 3);
    cycles(16);
    credit_lines("port 6's lines", 6, held, SET_STRIDE, 0, 3, expected);
    stream(5, 5, head, 8, 8 * 16);
    cycles(16);
    credit_lines("port 5's first lines", 5, head, 64, 0, 4, expected);
    stream(7, 7, waiter, SET_STRIDE, 2);
    core_set(7, CORE_EVERY);
    cycles(16);
    credit_lines("port 5's waiting record", 5, head, 64, 4, 1, expected);

    // Port 7 is judged while port 5's allocation is presented and finds its set full, so
    // port 5's head is evicted within a few cycles.
    cycles(64);
    core_set(5, CORE_EVERY);
    home = 0;
    for (int k = 0; k < 12 && !home; k++) begin
      one_credit(SCARCE_GAP, latency, line, slot);
      if (slot[7:5] == 3'd5) begin
        home = 1;
        if (line != head[39:6])
          fail($sformatf("scarce credits: port 5's line %h requested before its evicted head %h",
                         line, head[39:6]));
        else
          note($sformatf("scarce credits: port 5's evicted head requested again, after %0d requests of other ports", k));
      end
    end
    if (u_l2.requests_of(head[39:6]) != 2)
      fail($sformatf("scarce credits: port 5's head %h fetched %0d times, expected twice after its eviction",
                     head[39:6], u_l2.requests_of(head[39:6])));

    u_l2.free_credits();
    void'(u_l2.release_line(held[39:6], cycle + 1));
    cores(CORE_EVERY);
  endtask

  task automatic test_sets_five();
    watchdog = cycle + 20000;
    barrier_set("sets_five", 4);
    barrier_set("sets_eight", NUM_PORTS - 1);
    freed_way();
    only_victim();
    end_checks();

    // The bench is held to twelve runs, so the scarce-credit cases share this one, from a
    // fresh power-on.
    note("sets_five: done, scarce credits follow after a power-on reset");
    power_on_again(SCARCE_BUDGET);
    scarce_credits();
    finish_run();
  endtask

  // IDLE
  // The window is the 4,096 cycles after every stream has been delivered, with snoops
  // still arriving every few cycles.
  task automatic test_idle();
    logic [39:0] base;
    longint      t0;
    realtime     start_ns;

    watchdog = 20000;
    u_l2.set_latency(16, 24);
    base = 40'h0a_0000_0000;
    for (int p = 0; p < 4; p++) stream(p, p, base + 40'(p) * 40'h1000, 8, 64);
    cores(CORE_EVERY);
    `WAIT_FOR(sb_tb_scoreboard::all_done(), 2000, "the streams before the idle window")
    `WAIT_FOR(u_l2.idle() && u_snoop.quiet(), 200, "the buffer to drain")
    cycles(16);

    u_snoop.random_period = 7;
    t0       = cycle;
    start_ns = edge_ns;
    while (cycle < t0 + 4096) begin
      cycles(16);
      remote_write(base[39:6] + 34'(random_range(test_random, 0, 31)), 0);
    end
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", edge_ns);
    note($sformatf("idle: %0d snoops acknowledged", u_snoop.acked));
    finish_run();
  endtask

  // RUN
  initial begin
    string test;

    rst_n           = 0;
    axil_rst_n      = 0;
    test_mode       = 0;
    scan_en         = 0;
    scan_in         = '0;
    axil_clk_en     = 0;
    enable_known    = 0;
    enable_before   = 0;
    core_reset_held = 0;
    axil_reset_held = 0;
    watchdog        = 0;
    edge_ns         = 0;
    test_random     = random_start(400);
    sb_tb_pkg::init();
    sb_tb_scoreboard::init();
    if (!$value$plusargs("test=%s", test)) test = "workload";

    power_on_reset();
    case (test)
      "workload":          test_workload();
      "nofill":            test_nofill();
      "latency":           test_latency();
      "snoop_boundary":    test_snoop_boundary();
      "snoop_outstanding": test_snoop_outstanding();
      "snoop_rewrite":     test_snoop_rewrite();
      "core_reset":        test_core_reset();
      "axil_reset":        test_axil_reset();
      "regs":              test_regs();
      "sets":              test_sets();
      "sets_five":         test_sets_five();
      "idle":              test_idle();
      default:             give_up($sformatf("unknown test %s", test));
    endcase
  end

endmodule

`undef WAIT_FOR
