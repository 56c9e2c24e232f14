`timescale 1ns/1ps

module four_state_tb;
  localparam int RESET_CYCLES = 8;
  localparam int WAIT_LIMIT   = 200;

  // PINS
  logic         clk;
  logic         rst_n;
  logic         axil_rst_n;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic [7:0]   req_valid;
  wire  [7:0]   req_ready;
  wire  [7:0]   rsp_valid;
  wire  [7:0]   rsp_squash;
  wire  [63:0]  rsp_data [8];

  wire          l2_link_ready;
  wire          l2_req_valid;
  wire  [33:0]  l2_req_addr;
  wire  [7:0]   l2_req_slot;
  logic         l2_credit;

  logic         snp_valid;
  wire          snp_ready;
  logic [33:0]  snp_addr;
  logic [7:0]   snp_id;
  wire          snp_ack_valid;
  wire  [7:0]   snp_ack_id;

  logic         axil_clk_en;
  logic         awvalid;
  wire          awready;
  logic [11:0]  awaddr;
  logic         wvalid;
  wire          wready;
  logic [31:0]  wdata;
  wire          bvalid;
  logic         bready;
  wire  [1:0]   bresp;
  logic         arvalid;
  wire          arready;
  logic [11:0]  araddr;
  wire          rvalid;
  logic         rready;
  wire  [31:0]  rdata;
  wire  [1:0]   rresp;

  // DESIGN
  sylvanite_sb dut (
    .clk (clk), .rst_n (rst_n), .axil_rst_n (axil_rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (scan_in), .scan_out (scan_out),
    .core0_req_valid (req_valid[0]), .core0_req_ready (req_ready[0]), .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_data (rsp_data[0]), .core0_rsp_squash (rsp_squash[0]),
    .core1_req_valid (req_valid[1]), .core1_req_ready (req_ready[1]), .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_data (rsp_data[1]), .core1_rsp_squash (rsp_squash[1]),
    .core2_req_valid (req_valid[2]), .core2_req_ready (req_ready[2]), .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_data (rsp_data[2]), .core2_rsp_squash (rsp_squash[2]),
    .core3_req_valid (req_valid[3]), .core3_req_ready (req_ready[3]), .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_data (rsp_data[3]), .core3_rsp_squash (rsp_squash[3]),
    .core4_req_valid (req_valid[4]), .core4_req_ready (req_ready[4]), .core4_rsp_valid (rsp_valid[4]),
    .core4_rsp_data (rsp_data[4]), .core4_rsp_squash (rsp_squash[4]),
    .core5_req_valid (req_valid[5]), .core5_req_ready (req_ready[5]), .core5_rsp_valid (rsp_valid[5]),
    .core5_rsp_data (rsp_data[5]), .core5_rsp_squash (rsp_squash[5]),
    .core6_req_valid (req_valid[6]), .core6_req_ready (req_ready[6]), .core6_rsp_valid (rsp_valid[6]),
    .core6_rsp_data (rsp_data[6]), .core6_rsp_squash (rsp_squash[6]),
    .core7_req_valid (req_valid[7]), .core7_req_ready (req_ready[7]), .core7_rsp_valid (rsp_valid[7]),
    .core7_rsp_data (rsp_data[7]), .core7_rsp_squash (rsp_squash[7]),
    .l2_link_ready (l2_link_ready), .l2_req_valid (l2_req_valid), .l2_req_addr (l2_req_addr),
    .l2_req_slot (l2_req_slot), .l2_credit (l2_credit), .l2_fill_valid (1'b0), .l2_fill_beat (1'b0),
    .l2_fill_slot (8'd0), .l2_fill_data (256'd0),
    .snp_valid (snp_valid), .snp_ready (snp_ready), .snp_addr (snp_addr), .snp_id (snp_id),
    .snp_ack_valid (snp_ack_valid), .snp_ack_id (snp_ack_id),
    .axil_clk_en (axil_clk_en),
    .axil_awvalid (awvalid), .axil_awready (awready), .axil_awaddr (awaddr),
    .axil_wvalid (wvalid), .axil_wready (wready), .axil_wdata (wdata), .axil_wstrb (4'hf),
    .axil_bvalid (bvalid), .axil_bready (bready), .axil_bresp (bresp),
    .axil_arvalid (arvalid), .axil_arready (arready), .axil_araddr (araddr),
    .axil_rvalid (rvalid), .axil_rready (rready), .axil_rdata (rdata), .axil_rresp (rresp)
  );

  // CLOCK AND BUS ENABLE
  int   cycle;
  event bus_step;

  initial begin
    clk = 0;
    forever begin
      #0.555 clk = 1;
      #0.556 clk = 0;
    end
  end

  always @(posedge clk) cycle++;

  // The bus enable changes with the falling edge, and bus cycles end at the rising edges
  // that follow a cycle with the enable high.
  always @(negedge clk) begin
    axil_clk_en = !axil_clk_en;
    #0.1;
    if (axil_clk_en) -> bus_step;
  end

  // OUTPUT CHECKS
  int check_cycles;
  int checked;
  int unknowns;
  bit checking;

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 40) $display("UNKNOWN cycle %0d %s = %h", cycle, name, value);
    end
  endtask

  always @(negedge clk) begin
    #0.2;
    if (checking) begin
      expect_known("scan_out", scan_out);
      for (int p = 0; p < 8; p++) begin
        expect_known($sformatf("core%0d_req_ready", p), req_ready[p]);
        expect_known($sformatf("core%0d_rsp_valid", p), rsp_valid[p]);
        expect_known($sformatf("core%0d_rsp_squash", p), rsp_squash[p]);
        if (rsp_valid[p] !== 1'b0) expect_known($sformatf("core%0d_rsp_data", p), rsp_data[p]);
      end
      expect_known("l2_link_ready", l2_link_ready);
      expect_known("l2_req_valid", l2_req_valid);
      if (l2_req_valid !== 1'b0) begin
        expect_known("l2_req_addr", l2_req_addr);
        expect_known("l2_req_slot", l2_req_slot);
      end
      expect_known("snp_ready", snp_ready);
      expect_known("snp_ack_valid", snp_ack_valid);
      if (snp_ack_valid !== 1'b0) expect_known("snp_ack_id", snp_ack_id);
      expect_known("axil_awready", awready);
      expect_known("axil_wready", wready);
      expect_known("axil_bvalid", bvalid);
      expect_known("axil_arready", arready);
      expect_known("axil_rvalid", rvalid);
      if (bvalid !== 1'b0) expect_known("axil_bresp", bresp);
      if (rvalid !== 1'b0) begin
        expect_known("axil_rdata", rdata);
        expect_known("axil_rresp", rresp);
      end
      checked++;
    end
  end

  // TRAFFIC
  int failures;

  task automatic give_up(input string text);
    failures++;
    $display("STUCK cycle %0d %s", cycle, text);
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    int waited = 0;
    @(bus_step);
    awvalid = 1;
    awaddr  = addr;
    wvalid  = 1;
    wdata   = data;
    while (!(address_done && data_done) && waited < WAIT_LIMIT) begin
      if (awvalid && awready === 1'b1) address_done = 1;
      if (wvalid && wready === 1'b1) data_done = 1;
      @(bus_step);
      if (address_done) awvalid = 0;
      if (data_done) wvalid = 0;
      waited++;
    end
    bready = 1;
    while (bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(bus_step);
      waited++;
    end
    if (waited >= WAIT_LIMIT) give_up($sformatf("no response to the write of %h", addr));
    else $display("TRAFFIC cycle %0d write %h = %h, bresp %b", cycle, addr, data, bresp);
    @(bus_step);
    bready = 0;
  endtask

  task automatic axil_read(input logic [11:0] addr);
    int waited = 0;
    @(bus_step);
    arvalid = 1;
    araddr  = addr;
    while (arready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(bus_step);
      waited++;
    end
    @(bus_step);
    arvalid = 0;
    rready  = 1;
    while (rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(bus_step);
      waited++;
    end
    if (waited >= WAIT_LIMIT) give_up($sformatf("no response to the read of %h", addr));
    else $display("TRAFFIC cycle %0d read %h = %h, rresp %b", cycle, addr, rdata, rresp);
    @(bus_step);
    rready = 0;
  endtask

  task automatic snoop(input logic [33:0] line, input logic [7:0] id);
    int waited = 0;
    @(negedge clk);
    snp_valid = 1;
    snp_addr  = line;
    snp_id    = id;
    while (snp_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    snp_valid = 0;
    while (snp_ack_valid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) give_up($sformatf("no acknowledge of snoop %h", id));
    else $display("TRAFFIC cycle %0d snoop %h acknowledged as %h", cycle, id, snp_ack_id);
  endtask

  task automatic credits(input int count);
    repeat (count) begin
      @(negedge clk) l2_credit = 1;
      @(negedge clk) l2_credit = 0;
    end
  endtask

  task automatic core_request(input int port);
    int waited = 0;
    @(negedge clk);
    req_valid[port] = 1;
    while (req_ready[port] !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    req_valid[port] = 0;
    if (waited >= WAIT_LIMIT) give_up($sformatf("port %0d never took a request", port));
    else $display("TRAFFIC cycle %0d request on port %0d", cycle, port);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles)) check_cycles = 600;
    cycle       = 0;
    checked     = 0;
    unknowns    = 0;
    failures    = 0;
    checking    = 0;
    axil_clk_en = 0;
    rst_n       = 0;
    axil_rst_n  = 0;
    scan_in     = '0;
    req_valid   = '0;
    l2_credit   = 0;
    snp_valid   = 0;
    snp_addr    = '0;
    snp_id      = '0;
    awvalid     = 0;
    awaddr      = '0;
    wvalid      = 0;
    wdata       = '0;
    bready      = 0;
    arvalid     = 0;
    araddr      = '0;
    rready      = 0;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n      = 1;
    axil_rst_n = 1;
    checking   = 1;
    $display("RESET released at cycle %0d", cycle);

    repeat (16) @(negedge clk);
    axil_write(12'h100, 32'h0000_1040);
    axil_read(12'h000);
    axil_read(12'h100);
    credits(4);
    snoop(34'h0_0a00_0040, 8'h5a);
    axil_read(12'h010);
    core_request(0);

    while (checked < check_cycles) @(negedge clk);
    checking = 0;
    #0.5;
    $display("CHECKED %0d cycles after reset, %0d unknown values, %0d stuck transfers",
             checked, unknowns, failures);
    $finish;
  end
endmodule
