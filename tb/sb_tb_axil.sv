module sb_tb_axil (
  input  logic        clk,
  input  logic        axil_rst_n,
  input  logic        clk_en,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  import sb_tb_pkg::*;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          ticket;
  } access_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  resp;
    bit          dropped;  // cut by the register-block reset, outcome unknown
  } result_t;

  // SETTINGS
  int stall_pct;           // chance that bready or rready stays low in a bus cycle
  bit early_address;       // show the next read's address while a read response waits
  int response_hold;       // bus cycles that rready stays low once rvalid is seen

  // STATE
  access_t queue [$];
  result_t results [int];
  access_t current;
  bit      busy;
  bit      address_done;
  bit      data_done;
  longint  started;
  int      tickets;
  int unsigned random_state;
  bit      arready_before;
  int      first_reads;      // reads taken in the first cycle of arready after it rose
  access_t ahead;            // read shown early, behind the current one
  bit      ahead_busy;
  bit      ahead_taken;
  longint  ahead_started;
  int      response_waited;
  int      early_reads;      // reads whose address was shown while a response waited
  int      overlapped_reads; // of those, reads taken before that response was

  // PORT MONITOR
  bit          read_taken;     // AR handshake seen, R handshake not yet
  logic [11:0] read_address;
  longint      read_cycle;
  bit          read_waiting;   // rvalid high and rready low in the last bus cycle
  logic [31:0] waiting_rdata;
  logic [1:0]  waiting_rresp;
  bit          write_waiting;  // bvalid high and bready low in the last bus cycle
  logic [1:0]  waiting_bresp;

  initial restart();

  // settings and state as at power-on
  function automatic void restart();
    stall_pct        = 0;
    early_address    = 0;
    response_hold    = 0;
    random_state     = random_start(100);
    tickets          = 0;
    first_reads      = 0;
    early_reads      = 0;
    overlapped_reads = 0;
    arready_before   = 0;
    busy             = 0;
    ahead_busy       = 0;
    response_waited  = 0;
    queue.delete();
    results.delete();
    monitor_restart();
    idle_pins();
  endfunction

  function automatic void monitor_restart();
    read_taken    = 0;
    read_waiting  = 0;
    write_waiting = 0;
  endfunction

  // Bus cycles end at the clk edges that follow a cycle with axil_clk_en high.
  always @(negedge clk) begin
    #(STEP_DELAY);
    if (clk_en) step();
  end

  function automatic void idle_pins();
    awvalid = 0;
    awaddr  = '0;
    wvalid  = 0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 0;
    arvalid = 0;
    araddr  = '0;
    rready  = 0;
  endfunction

  function automatic int issue(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    access_t a;
    a.write  = write;
    a.addr   = addr;
    a.data   = data;
    a.strb   = strb;
    a.ticket = tickets++;
    queue.push_back(a);
    return a.ticket;
  endfunction

  task automatic await(int ticket, output result_t result);
    while (!results.exists(ticket)) @(negedge clk);
    result = results[ticket];
    results.delete(ticket);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit dropped);
    result_t r;
    await(issue(1, addr, data, strb), r);
    resp    = r.resp;
    dropped = r.dropped;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit dropped);
    read_result(issue(0, addr, '0, '0), data, resp, dropped);
  endtask

  task automatic read_result(input int ticket, output logic [31:0] data, output logic [1:0] resp,
                             output bit dropped);
    result_t r;
    await(ticket, r);
    data    = r.data;
    resp    = r.resp;
    dropped = r.dropped;
  endtask

  function automatic void finish(logic [31:0] data, logic [1:0] resp, bit dropped);
    result_t r;
    r.data    = data;
    r.resp    = resp;
    r.dropped = dropped;
    results[current.ticket] = r;
    busy = 0;
  endfunction

  // ONE BUS CYCLE
  function automatic void step();
    bit write_open;
    bit read_open;

    // The register-block reset may cut a response, so the monitor starts over.
    if (!axil_rst_n) begin
      if (busy) finish('0, '0, 1);
      if (ahead_busy) begin
        current    = ahead;
        ahead_busy = 0;
        finish('0, '0, 1);
      end
      arready_before  = 0;
      response_waited = 0;
      monitor_restart();
      idle_pins();
      return;
    end

    if (!busy && ahead_busy) begin
      current      = ahead;
      busy         = 1;
      address_done = ahead_taken;
      data_done    = 0;
      started      = ahead_started;
      ahead_busy   = 0;
    end else if (!busy && queue.size()) begin
      current      = queue.pop_front();
      busy         = 1;
      address_done = 0;
      data_done    = 0;
      started      = cycle;
    end

    if (early_address && busy && !current.write && address_done && !ahead_busy &&
        queue.size() && !queue[0].write) begin
      ahead         = queue.pop_front();
      ahead_busy    = 1;
      ahead_taken   = 0;
      ahead_started = cycle;
      early_reads++;
    end

    monitor_check();

    write_open = busy && current.write && address_done && data_done;
    read_open  = busy && !current.write && address_done;
    if (bvalid && !write_open) fail("axil: bvalid with no write outstanding");
    if (rvalid && !read_open)  fail("axil: rvalid with no read outstanding");
    if (awready !== wready)
      fail($sformatf("axil: awready %0d and wready %0d differ", awready, wready));

    awvalid = busy && current.write && !address_done;
    wvalid  = busy && current.write && !data_done;
    awaddr  = current.addr;
    wdata   = current.data;
    wstrb   = current.strb;
    arvalid = busy && !current.write && !address_done || ahead_busy && !ahead_taken;
    araddr  = ahead_busy ? ahead.addr : current.addr;
    bready  = random_range(random_state, 0, 99) >= stall_pct;
    rready  = random_range(random_state, 0, 99) >= stall_pct;
    if (rvalid && response_waited < response_hold) rready = 0;
    response_waited = rvalid && !rready ? response_waited + 1 : 0;

    monitor_record();

    if (arready && !arready_before && arvalid) first_reads++;
    arready_before = arready;

    if (awvalid && awready) address_done = 1;
    if (wvalid && wready)   data_done = 1;
    if (arvalid && arready && ahead_busy) begin
      ahead_taken = 1;
      overlapped_reads++;
    end else if (arvalid && arready) address_done = 1;
    if (write_open && bvalid && bready) finish('0, bresp, 0);
    else if (read_open && rvalid && rready) finish(rdata, rresp, 0);
    else if (busy && cycle - started > 400) begin
      fail($sformatf("axil: access to %h timed out", current.addr));
      finish('0, 2'b11, 1);
    end
  endfunction

  // PORT RULES
  // The block takes one read at a time, and a response stays valid and unchanged until taken.
  function automatic void monitor_check();
    if (read_taken && arready)
      fail($sformatf("axil: arready high while the read of %h, taken in cycle %0d, has no response taken yet",
                     read_address, read_cycle));
    if (read_waiting && rvalid !== 1'b1)
      fail("axil: rvalid fell before rready took the response");
    else if (read_waiting && {rdata, rresp} !== {waiting_rdata, waiting_rresp})
      fail($sformatf("axil: read response changed from rdata %h rresp %0d to rdata %h rresp %0d before rready took it",
                     waiting_rdata, waiting_rresp, rdata, rresp));
    if (write_waiting && bvalid !== 1'b1)
      fail("axil: bvalid fell before bready took the response");
    else if (write_waiting && bresp !== waiting_bresp)
      fail($sformatf("axil: bresp changed from %0d to %0d before bready took it", waiting_bresp, bresp));
  endfunction

  // Called once the master's pins for the bus cycle are set.
  function automatic void monitor_record();
    if (rvalid && rready) read_taken = 0;
    if (arvalid && arready) begin
      read_taken   = 1;
      read_address = araddr;
      read_cycle   = cycle;
    end
    read_waiting  = rvalid === 1'b1 && !rready;
    waiting_rdata = rdata;
    waiting_rresp = rresp;
    write_waiting = bvalid === 1'b1 && !bready;
    waiting_bresp = bresp;
  endfunction

endmodule
