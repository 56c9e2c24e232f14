// Snoop-filtered stream buffer of one DSP cluster.
module sylvanite_sb #(
  parameter int NUM_DESC = 12
) (
  // CLOCK, RESET AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // CORE PORTS
  input  logic         core0_req_valid,
  output logic         core0_req_ready,
  output logic         core0_rsp_valid,
  output logic [63:0]  core0_rsp_data,
  output logic         core0_rsp_squash,
  input  logic         core1_req_valid,
  output logic         core1_req_ready,
  output logic         core1_rsp_valid,
  output logic [63:0]  core1_rsp_data,
  output logic         core1_rsp_squash,
  input  logic         core2_req_valid,
  output logic         core2_req_ready,
  output logic         core2_rsp_valid,
  output logic [63:0]  core2_rsp_data,
  output logic         core2_rsp_squash,
  input  logic         core3_req_valid,
  output logic         core3_req_ready,
  output logic         core3_rsp_valid,
  output logic [63:0]  core3_rsp_data,
  output logic         core3_rsp_squash,
  input  logic         core4_req_valid,
  output logic         core4_req_ready,
  output logic         core4_rsp_valid,
  output logic [63:0]  core4_rsp_data,
  output logic         core4_rsp_squash,
  input  logic         core5_req_valid,
  output logic         core5_req_ready,
  output logic         core5_rsp_valid,
  output logic [63:0]  core5_rsp_data,
  output logic         core5_rsp_squash,
  input  logic         core6_req_valid,
  output logic         core6_req_ready,
  output logic         core6_rsp_valid,
  output logic [63:0]  core6_rsp_data,
  output logic         core6_rsp_squash,
  input  logic         core7_req_valid,
  output logic         core7_req_ready,
  output logic         core7_rsp_valid,
  output logic [63:0]  core7_rsp_data,
  output logic         core7_rsp_squash,

  // L2 REQUEST AND FILL
  output logic         l2_link_ready,
  output logic         l2_req_valid,
  output logic [33:0]  l2_req_addr,
  output logic [7:0]   l2_req_slot,
  input  logic         l2_credit,
  input  logic         l2_fill_valid,
  input  logic         l2_fill_beat,
  input  logic [7:0]   l2_fill_slot,
  input  logic [255:0] l2_fill_data,

  // SNOOP
  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [33:0]  snp_addr,
  input  logic [7:0]   snp_id,
  output logic         snp_ack_valid,
  output logic [7:0]   snp_ack_id,

  // AXI4-LITE
  input  logic         axil_clk_en,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  // CLOCKS AND RESETS
  logic axil_clk;
  logic axil_phase;
  logic core_reset;
  logic gate_reset;  // equals core_reset, read by the unit gates alone
  logic axil_reset;

  sb_clock_reset u_clock_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .axil_rst_n  (axil_rst_n),
    .axil_clk_en (axil_clk_en),
    .test_mode   (test_mode),
    .axil_clk    (axil_clk),
    .axil_phase  (axil_phase),
    .core_reset  (core_reset),
    .gate_reset  (gate_reset),
    .axil_reset  (axil_reset)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  // CORE PORT BUNDLES
  logic [7:0]        req_valid;
  logic [7:0]        req_ready;
  logic [7:0]        rsp_valid;
  logic [7:0][63:0]  rsp_data;
  logic [7:0]        rsp_squash;

  assign req_valid = {core7_req_valid, core6_req_valid, core5_req_valid, core4_req_valid,
                      core3_req_valid, core2_req_valid, core1_req_valid, core0_req_valid};

  assign {core7_req_ready, core6_req_ready, core5_req_ready, core4_req_ready,
          core3_req_ready, core2_req_ready, core1_req_ready, core0_req_ready} = req_ready;
  assign {core7_rsp_valid, core6_rsp_valid, core5_rsp_valid, core4_rsp_valid,
          core3_rsp_valid, core2_rsp_valid, core1_rsp_valid, core0_rsp_valid} = rsp_valid;
  assign {core7_rsp_squash, core6_rsp_squash, core5_rsp_squash, core4_rsp_squash,
          core3_rsp_squash, core2_rsp_squash, core1_rsp_squash, core0_rsp_squash} = rsp_squash;

  assign core0_rsp_data = rsp_data[0];
  assign core1_rsp_data = rsp_data[1];
  assign core2_rsp_data = rsp_data[2];
  assign core3_rsp_data = rsp_data[3];
  assign core4_rsp_data = rsp_data[4];
  assign core5_rsp_data = rsp_data[5];
  assign core6_rsp_data = rsp_data[6];
  assign core7_rsp_data = rsp_data[7];

  // REGISTER BUS
  logic                reg_wr_valid;
  logic [11:2]         reg_wr_addr;
  logic [31:0]         reg_wr_data;
  logic                reg_wr_refused;
  logic [11:2]         reg_rd_addr;
  logic [31:0]         reg_rd_data;
  logic [5:0]          credits;
  logic                snoop_idle;
  logic                l2_idle;

  // PREFETCH LINE RECORDS, ONE PER PORT
  logic [7:0]        pf_valid;
  logic [7:0][33:0]  pf_line;
  logic [7:0][2:0]   pf_first;
  logic [7:0][2:0]   pf_last;
  logic [7:0][2:0]   pf_step;
  logic [7:0]        pf_rotate;
  logic [7:0]        pf_ends;
  logic [7:0]        pf_ack;
  logic              record_held;  // a descriptor's holding register is full
  logic [7:0]        stream_done;

  // RING STATUS
  logic [7:0]        ring_free;
  logic [7:0]        ring_empty;
  logic [7:0][4:0]   ring_tail;
  logic [7:0][4:0]   head_index;
  logic [7:0]        head_evictable;
  logic [7:0]        core_waiting;

  // EVICTION
  logic              evict_request;
  logic [5:0]        evict_set;
  logic              evict_valid;
  logic [7:0]        evict_slot;
  logic [33:0]       evict_line;
  logic              evict_probe;

  // ALLOCATION EVENT
  logic              alloc_valid;
  logic [7:0]        alloc_port;  // one-hot alloc_slot[7:5]
  logic [7:0]        alloc_slot;
  logic [5:0]        alloc_set;
  logic [1:0]        alloc_way;
  logic [27:0]       alloc_tag;
  logic [2:0]        alloc_first;
  logic [2:0]        alloc_last;
  logic [2:0]        alloc_step;
  logic              alloc_rotate;
  logic              alloc_ends;
  logic [5:0]        alloc_query_set;
  logic [3:0]        way_free;

  // REFETCH
  logic              refetch_ready;
  logic              refetch_held;
  logic [7:0]        refetch_slot;
  logic [33:0]       refetch_line;
  logic              refetch_take;

  // SNOOP HITS
  logic [3:0]        hit_valid;
  logic              hit_any;
  logic [3:0][7:0]   hit_slot;
  logic [7:0][7:0]   port_hit_outcome;
  logic [3:0][1:0]   hit_outcome;

  // RETIREMENT
  logic [7:0]        retire_valid;
  logic [7:0][5:0]   retire_set;
  logic [7:0][1:0]   retire_way;

  // BANKS AND FILLS
  logic [7:0][7:0]   port_bank_req;
  logic [7:0][7:0]   port_bank_queued;
  logic [7:0][7:0]   port_row;
  logic [7:0]        port_grant;
  logic [7:0][63:0]  bank_rdata;
  logic              fill_valid;
  logic              fill_beat;
  logic [7:0]        fill_slot;
  logic [255:0]      fill_data;
  logic              fill_rotate;
  logic              complete_valid;
  logic [7:0]        complete_slot;
  logic [7:0]        complete_port;  // one-hot complete_slot[7:5]

  // EVENT COUNTS
  logic              ev_snoop;
  logic              ev_snoop_hit;
  logic              ev_refetch;

  // REGISTER BLOCK
  sb_axil_regs #(
    .NUM_DESC (NUM_DESC)
  ) u_regs (
    .axil_clk     (axil_clk),
    .axil_reset   (axil_reset),
    .core_reset   (core_reset),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .credits      (credits),
    .snoop_idle   (snoop_idle),
    .l2_idle      (l2_idle),
    .reg_wr_valid (reg_wr_valid),
    .reg_wr_addr  (reg_wr_addr),
    .reg_wr_data    (reg_wr_data),
    .reg_wr_refused (reg_wr_refused),
    .reg_rd_addr  (reg_rd_addr),
    .reg_rd_data  (reg_rd_data)
  );

  // DESCRIPTOR TABLE
  sb_desc_table #(
    .NUM_DESC (NUM_DESC)
  ) u_desc_table (
    .clk          (clk),
    .core_reset   (core_reset),
    .gate_reset   (gate_reset),
    .scan_en      (scan_en),
    .axil_phase   (axil_phase),
    .reg_wr_valid (reg_wr_valid),
    .reg_wr_addr  (reg_wr_addr),
    .reg_wr_data    (reg_wr_data),
    .reg_wr_refused (reg_wr_refused),
    .reg_rd_addr  (reg_rd_addr),
    .reg_rd_data  (reg_rd_data),
    .pf_valid     (pf_valid),
    .pf_line      (pf_line),
    .pf_first     (pf_first),
    .pf_last      (pf_last),
    .pf_step      (pf_step),
    .pf_rotate    (pf_rotate),
    .pf_ends      (pf_ends),
    .pf_ack       (pf_ack),
    .record_held  (record_held),
    .alloc_port   (alloc_port),
    .rsp_valid    (rsp_valid),
    .stream_done  (stream_done),
    .ev_snoop     (ev_snoop),
    .ev_snoop_hit (ev_snoop_hit),
    .ev_refetch   (ev_refetch),
    .ev_fill      (complete_valid)
  );

  // STREAM PORTS
  for (genvar p = 0; p < 8; p++) begin : gen_port
    sb_stream_port #(
      .PORT (p)
    ) u_port (
      .clk            (clk),
      .core_reset     (core_reset),
      .gate_reset     (gate_reset),
      .scan_en        (scan_en),
      .req_valid      (req_valid[p]),
      .req_ready      (req_ready[p]),
      .rsp_valid      (rsp_valid[p]),
      .rsp_data       (rsp_data[p]),
      .rsp_squash     (rsp_squash[p]),
      .alloc_valid    (alloc_valid),
      .alloc_slot     (alloc_slot),
      .alloc_set      (alloc_set),
      .alloc_way      (alloc_way),
      .alloc_first    (alloc_first),
      .alloc_last     (alloc_last),
      .alloc_step     (alloc_step),
      .alloc_rotate   (alloc_rotate),
      .alloc_ends     (alloc_ends),
      .refetch_valid  (refetch_take),
      .refetch_slot   (refetch_slot),
      .complete_valid (complete_valid),
      .complete_slot  (complete_slot),
      .hit_valid      (hit_valid),
      .hit_slot       (hit_slot),
      .hit_outcome    (port_hit_outcome[p]),
      .port_alloc     (alloc_port[p]),
      .port_complete  (complete_port[p]),
      .hit_any        (hit_any),
      .refetch_held   (refetch_held),
      .bank_req       (port_bank_req[p]),
      .bank_queued    (port_bank_queued[p]),
      .bank_row       (port_row[p]),
      .bank_grant     (port_grant[p]),
      .bank_rdata     (bank_rdata),
      .ring_free      (ring_free[p]),
      .ring_empty     (ring_empty[p]),
      .ring_tail      (ring_tail[p]),
      .head_index     (head_index[p]),
      .head_evictable (head_evictable[p]),
      .core_waiting   (core_waiting[p]),
      .retire_valid   (retire_valid[p]),
      .retire_set     (retire_set[p]),
      .retire_way     (retire_way[p]),
      .stream_done    (stream_done[p])
    );
  end

  // Only the port that owns a hit slot answers, so the outcomes combine by OR.
  always_comb begin
    hit_outcome = '0;
    for (int p = 0; p < 8; p++) begin
      hit_outcome = hit_outcome | port_hit_outcome[p];
    end
  end

  // DATA BANKS
  sb_bank_array u_banks (
    .clk            (clk),
    .core_reset     (core_reset),
    .gate_reset     (gate_reset),
    .scan_en        (scan_en),
    .port_bank_req  (port_bank_req),
    .port_queued    (port_bank_queued),
    .port_row       (port_row),
    .port_grant     (port_grant),
    .bank_rdata     (bank_rdata),
    .fill_valid     (fill_valid),
    .fill_beat      (fill_beat),
    .fill_slot      (fill_slot),
    .fill_data      (fill_data),
    .fill_rotate    (fill_rotate),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .complete_port  (complete_port)
  );

  // SNOOP TAG BANK
  sb_snoop_tags u_tags (
    .clk             (clk),
    .core_reset      (core_reset),
    .gate_reset      (gate_reset),
    .scan_en         (scan_en),
    .snp_valid       (snp_valid),
    .snp_ready       (snp_ready),
    .snp_addr        (snp_addr),
    .snp_id          (snp_id),
    .snp_ack_valid   (snp_ack_valid),
    .snp_ack_id      (snp_ack_id),
    .alloc_valid     (alloc_valid),
    .alloc_port      (alloc_port),
    .alloc_set       (alloc_set),
    .alloc_way       (alloc_way),
    .alloc_tag       (alloc_tag),
    .alloc_slot      (alloc_slot),
    .alloc_query_set (alloc_query_set),
    .way_free        (way_free),
    .retire_valid    (retire_valid),
    .retire_set      (retire_set),
    .retire_way      (retire_way),
    .evict_request   (evict_request),
    .evict_set       (evict_set),
    .head_index      (head_index),
    .head_evictable  (head_evictable),
    .evict_valid     (evict_valid),
    .evict_slot      (evict_slot),
    .evict_line      (evict_line),
    .evict_probe     (evict_probe),
    .hit_valid       (hit_valid),
    .hit_any         (hit_any),
    .hit_slot        (hit_slot),
    .hit_outcome     (hit_outcome),
    .complete_valid  (complete_valid),
    .complete_slot   (complete_slot),
    .complete_port   (complete_port),
    .refetch_ready   (refetch_ready),
    .refetch_held    (refetch_held),
    .refetch_slot    (refetch_slot),
    .refetch_line    (refetch_line),
    .refetch_take    (refetch_take),
    .ev_snoop        (ev_snoop),
    .ev_snoop_hit    (ev_snoop_hit),
    .snoop_idle      (snoop_idle)
  );

  // L2 REQUEST AND FILL
  sb_l2_link u_l2 (
    .clk             (clk),
    .core_reset      (core_reset),
    .gate_reset      (gate_reset),
    .scan_en         (scan_en),
    .l2_link_ready   (l2_link_ready),
    .l2_req_valid    (l2_req_valid),
    .l2_req_addr     (l2_req_addr),
    .l2_req_slot     (l2_req_slot),
    .l2_credit       (l2_credit),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_beat    (l2_fill_beat),
    .l2_fill_slot    (l2_fill_slot),
    .l2_fill_data    (l2_fill_data),
    .pf_valid        (pf_valid),
    .pf_line         (pf_line),
    .pf_first        (pf_first),
    .pf_last         (pf_last),
    .pf_step         (pf_step),
    .pf_rotate       (pf_rotate),
    .pf_ends         (pf_ends),
    .pf_ack          (pf_ack),
    .record_held     (record_held),
    .ring_free       (ring_free),
    .ring_empty      (ring_empty),
    .ring_tail       (ring_tail),
    .alloc_query_set (alloc_query_set),
    .way_free        (way_free),
    .core_waiting    (core_waiting),
    .head_index      (head_index),
    .evict_request   (evict_request),
    .evict_set       (evict_set),
    .evict_valid     (evict_valid),
    .evict_slot      (evict_slot),
    .evict_line      (evict_line),
    .evict_probe     (evict_probe),
    .alloc_valid     (alloc_valid),
    .alloc_port      (alloc_port),
    .alloc_slot      (alloc_slot),
    .alloc_set       (alloc_set),
    .alloc_way       (alloc_way),
    .alloc_tag       (alloc_tag),
    .alloc_first     (alloc_first),
    .alloc_last      (alloc_last),
    .alloc_step      (alloc_step),
    .alloc_rotate    (alloc_rotate),
    .alloc_ends      (alloc_ends),
    .refetch_ready   (refetch_ready),
    .refetch_held    (refetch_held),
    .refetch_slot    (refetch_slot),
    .refetch_line    (refetch_line),
    .refetch_take    (refetch_take),
    .fill_valid      (fill_valid),
    .fill_beat       (fill_beat),
    .fill_slot       (fill_slot),
    .fill_data       (fill_data),
    .fill_rotate     (fill_rotate),
    .credits         (credits),
    .l2_idle         (l2_idle),
    .ev_refetch      (ev_refetch)
  );

endmodule
