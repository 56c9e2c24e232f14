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

  initial restart();

  // settings and state as at power-on
  function automatic void restart();
    stall_pct      = 0;
    random_state   = random_start(100);
    tickets        = 0;
    first_reads    = 0;
    arready_before = 0;
    busy           = 0;
    queue.delete();
    results.delete();
    idle_pins();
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
    result_t r;
    await(issue(0, addr, '0, '0), r);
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

    if (!axil_rst_n) begin
      if (busy) finish('0, '0, 1);
      arready_before = 0;
      idle_pins();
      return;
    end

    if (!busy && queue.size()) begin
      current      = queue.pop_front();
      busy         = 1;
      address_done = 0;
      data_done    = 0;
      started      = cycle;
    end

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
    arvalid = busy && !current.write && !address_done;
    araddr  = current.addr;
    bready  = random_range(random_state, 0, 99) >= stall_pct;
    rready  = random_range(random_state, 0, 99) >= stall_pct;

    if (arready && !arready_before && arvalid) first_reads++;
    arready_before = arready;

    if (awvalid && awready) address_done = 1;
    if (wvalid && wready)   data_done = 1;
    if (arvalid && arready) address_done = 1;
    if (write_open && bvalid && bready) finish('0, bresp, 0);
    else if (read_open && rvalid && rready) finish(rdata, rresp, 0);
    else if (busy && cycle - started > 400) begin
      fail($sformatf("axil: access to %h timed out", current.addr));
      finish('0, 2'b11, 1);
    end
  endfunction

endmodule
