// Snoop tag bank: tag macros, snoop pipeline, allocation bits and refetch queues.
module sb_snoop_tags (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            gate_reset,
  input  logic            scan_en,

  // SNOOP PINS
  input  logic            snp_valid,
  output logic            snp_ready,
  input  logic [33:0]     snp_addr,
  input  logic [7:0]      snp_id,
  output logic            snp_ack_valid,
  output logic [7:0]      snp_ack_id,

  // ALLOCATION
  input  logic            alloc_valid,
  input  logic [7:0]      alloc_port,  // one-hot port while alloc_valid
  input  logic [5:0]      alloc_set,
  input  logic [1:0]      alloc_way,
  input  logic [27:0]     alloc_tag,
  input  logic [7:0]      alloc_slot,
  input  logic [5:0]      alloc_query_set,
  output logic [3:0]      way_free,

  // RETIREMENT
  input  logic [7:0]      retire_valid,
  input  logic [7:0][5:0] retire_set,
  input  logic [7:0][1:0] retire_way,

  // EVICTION
  input  logic            evict_request,
  input  logic [5:0]      evict_set,
  input  logic [7:0][4:0] head_index,
  input  logic [7:0]      head_evictable,
  output logic            evict_valid,
  output logic [7:0]      evict_slot,
  output logic [33:0]     evict_line,
  output logic            evict_probe,  // a probe in S3, with or without a victim

  // HITS
  output logic [3:0]      hit_valid,
  output logic            hit_any,  // a hit registered in S3, in any way
  output logic [3:0][7:0] hit_slot,
  input  logic [3:0][1:0] hit_outcome,

  // REFETCH
  input  logic            complete_valid,
  input  logic [7:0]      complete_slot,
  input  logic [7:0]      complete_port,  // one-hot port while complete_valid
  output logic            refetch_ready,
  output logic            refetch_held,  // a refetch queue holds an entry
  output logic [7:0]      refetch_slot,
  output logic [33:0]     refetch_line,
  input  logic            refetch_take,

  // STATUS AND EVENTS
  output logic            ev_snoop,
  output logic            ev_snoop_hit,
  output logic            snoop_idle
);

  localparam int WAYS          = 4;
  localparam int SETS          = 64;
  localparam int PORTS         = 8;
  localparam int REFETCH_DEPTH = 4;
  localparam int USED_BITS     = $clog2(REFETCH_DEPTH + 1);

  localparam logic [1:0] OUTCOME_NOW  = 2'd1;
  localparam logic [1:0] OUTCOME_WAIT = 2'd2;

  // Line bits 5:0 XOR line bits 6 to 11 in reverse order.
  function automatic logic [5:0] set_index(input logic [33:0] line);
    logic [5:0] index;
    for (int i = 0; i < 6; i++) begin
      index[i] = line[i] ^ line[11 - i];
    end
    return index;
  endfunction

  // Line of a tag entry: the set holds the low six line bits folded with the
  // tag's low six.
  function automatic logic [33:0] entry_line(input logic [27:0] tag, input logic [5:0] set);
    logic [5:0] low;
    for (int i = 0; i < 6; i++) begin
      low[i] = set[i] ^ tag[5 - i];
    end
    return {tag, low};
  endfunction

  // GATED CLOCKS
  logic snoop_clk;    // snoop queue and pipeline, last allocation write
  logic refetch_clk;  // refetch queues

  // SNOOP QUEUE
  logic              head_valid;
  logic [33:0]       head_line;
  logic [7:0]        head_id;
  logic              head_pop;
  logic [WAYS-1:0]   refetch_room;
  logic              queue_idle;

  sb_snoop_queue #(
    .DEPTH     (4),
    .LINE_BITS (34),
    .ID_BITS   (8)
  ) u_queue (
    .clk        (snoop_clk),
    .core_reset (core_reset),
    .snp_valid  (snp_valid),
    .snp_ready  (snp_ready),
    .snp_addr   (snp_addr),
    .snp_id     (snp_id),
    .head_valid (head_valid),
    .head_line  (head_line),
    .head_id    (head_id),
    .pop        (head_pop),
    .accepted   (ev_snoop)
  );

  assign queue_idle = !head_valid;
  assign head_pop = head_valid && &refetch_room;

  // STAGE S1
  // An eviction probe reads a set through the snoop stages when no snoop is ready to
  // move, one probe at a time. It carries its set as a line whose upper set bits are
  // zero, so that set_index gives the set back.
  logic        s1_valid;   // snoop or probe
  logic        s1_probe;
  logic [33:0] s1_line;
  logic [7:0]  s1_id;
  logic [5:0]  s1_set;
  logic        probe_take;
  logic        s2_probe;
  logic        s3_probe;

  assign probe_take = evict_request && !head_pop && !s1_probe && !s2_probe && !s3_probe;

  always_ff @(posedge snoop_clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
      s1_probe <= 1'b0;
    end
    else begin
      s1_valid <= head_pop || probe_take;
      s1_probe <= probe_take;
    end
  end

  always_ff @(posedge snoop_clk) begin
    if (head_pop) begin
      s1_line <= head_line;
      s1_id <= head_id;
    end
    else if (probe_take) begin
      s1_line <= {28'd0, evict_set};
    end
  end

  assign s1_set = set_index(s1_line);

  // TAG MACROS
  logic [WAYS-1:0]        tag_write;
  logic [WAYS-1:0][63:0]  tag_rdata;
  logic [63:0]            tag_word;

  assign tag_word = {28'd0, alloc_slot, alloc_tag};

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    assign tag_write[w] = alloc_valid && alloc_way == 2'(w);

    sb_tag_sram u_sram (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (s1_valid),
      .read_address  (s1_set),
      .read_data     (tag_rdata[w]),
      .write_enable  (tag_write[w]),
      .write_address (alloc_set),
      .write_data    (tag_word)
    );
  end

  // ALLOCATION BITS
  logic [WAYS-1:0] query_bits;
  logic [WAYS-1:0] compare_bits;
  logic [5:0]      s2_set;
  logic [7:0]      s2_set_upper;  // one-hot set bits 5:3
  logic [7:0]      s2_set_lower;  // one-hot set bits 2:0

  // The eviction clears its way as a ninth retirement.
  logic [5:0] evicted_set;
  logic [1:0] evicted_way;

  sb_snoop_way_bits #(
    .SETS  (SETS),
    .WAYS  (WAYS),
    .PORTS (PORTS + 1)
  ) u_way_bits (
    .clk           (clk),
    .core_reset    (core_reset),
    .alloc_valid   (alloc_valid),
    .alloc_set     (alloc_set),
    .alloc_way     (alloc_way),
    .retire_valid  ({evict_valid, retire_valid}),
    .retire_set    ({evicted_set, retire_set}),
    .retire_way    ({evicted_way, retire_way}),
    .query_set     (alloc_query_set),
    .query_bits    (query_bits),
    .compare_upper (s2_set_upper),
    .compare_lower (s2_set_lower),
    .compare_bits  (compare_bits)
  );

  assign way_free = ~query_bits;

  // LAST ALLOCATION WRITE
  logic        last_valid;
  logic [5:0]  last_set;
  logic [1:0]  last_way;
  logic [27:0] last_tag;
  logic [7:0]  last_slot;

  always_ff @(posedge snoop_clk) begin
    if (core_reset) begin
      last_valid <= 1'b0;
    end
    else begin
      last_valid <= alloc_valid;
    end
  end

  always_ff @(posedge snoop_clk) begin
    if (alloc_valid) begin
      last_set <= alloc_set;
      last_way <= alloc_way;
      last_tag <= alloc_tag;
      last_slot <= alloc_slot;
    end
  end

  // STAGE S2
  logic        s2_valid;
  logic [33:0] s2_line;
  logic [7:0]  s2_id;
  logic [27:0] s2_tag;

  always_ff @(posedge snoop_clk) begin
    if (core_reset) begin
      s2_valid <= 1'b0;
      s2_probe <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
      s2_probe <= s1_probe;
    end
  end

  always_ff @(posedge snoop_clk) begin
    if (s1_valid) begin
      s2_line <= s1_line;
      s2_id <= s1_id;
      s2_set <= s1_set;
      s2_set_upper <= 8'd1 << s1_set[5:3];
      s2_set_lower <= 8'd1 << s1_set[2:0];
    end
  end

  assign s2_tag = s2_line[33:6];

  // COMPARE
  // The write that the macros took at the read edge is not in the read data, so
  // its way is compared with the last allocation write. The write presented in
  // this cycle lands after the read as well, and its way is judged by the new
  // tag when the hit is registered.
  logic [WAYS-1:0]       early_write;
  logic [WAYS-1:0]       late_write;
  logic [WAYS-1:0][27:0] stored_tag;
  logic [WAYS-1:0][7:0]  stored_slot;
  logic [WAYS-1:0]       compare_hit;
  logic [WAYS-1:0][7:0]  compare_slot;
  logic                  late_match;

  assign late_match = alloc_tag == s2_tag;

  for (genvar w = 0; w < WAYS; w++) begin : gen_compare
    assign early_write[w] = last_valid && last_set == s2_set && last_way == 2'(w);
    assign late_write[w] = alloc_valid && alloc_set == s2_set && alloc_way == 2'(w);
    assign stored_tag[w] = early_write[w] ? last_tag : tag_rdata[w][27:0];
    assign stored_slot[w] = early_write[w] ? last_slot : tag_rdata[w][35:28];
    assign compare_hit[w] = late_write[w] ? late_match : compare_bits[w] && stored_tag[w] == s2_tag;
    assign compare_slot[w] = late_write[w] ? alloc_slot : stored_slot[w];
  end

  // STAGE S3
  logic                 s3_valid;
  logic [WAYS-1:0]      s3_hit;
  logic [WAYS-1:0]      s3_hit_next;
  logic                 s3_hit_any;  // OR of s3_hit, for the port and refetch gates
  logic [WAYS-1:0][7:0] s3_slot;
  logic [33:0]          s3_line;
  logic [7:0]           s3_id;

  // VICTIM
  // A probe takes the lowest way of a full set whose line is the VALID head of a
  // port with no request, and only when no hit acts in this cycle, since such a hit
  // could be changing that head. The owner's state cannot change before the act in
  // S3, so the probe acts there like a snoop hit on that one way.
  logic [WAYS-1:0]       victim_ok;
  logic [WAYS-1:0]       victim;
  logic [33:0]           victim_line;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      victim_ok[w] = head_evictable[stored_slot[w][7:5]]
                     && head_index[stored_slot[w][7:5]] == stored_slot[w][4:0];
    end
  end

  always_comb begin
    victim = '0;
    if (&compare_bits && s3_hit == '0) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (victim_ok[w]) begin
          victim = '0;
          victim[w] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    victim_line = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_line = victim_line | (entry_line(stored_tag[w], s2_set) & {34{victim[w]}});
    end
  end

  assign s3_hit_next = s2_probe ? victim : s2_valid ? compare_hit : '0;

  always_ff @(posedge snoop_clk) begin
    if (core_reset) begin
      s3_valid <= 1'b0;
      s3_probe <= 1'b0;
      s3_hit <= '0;
      s3_hit_any <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
      s3_probe <= s2_probe;
      s3_hit <= s3_hit_next;
      s3_hit_any <= |s3_hit_next;
    end
  end

  always_ff @(posedge snoop_clk) begin
    if (s2_valid) begin
      s3_slot <= compare_slot;
      s3_line <= s2_probe ? victim_line : s2_line;
      s3_id <= s2_id;
    end
  end

  assign hit_valid = s3_hit;
  assign hit_any = s3_hit_any;
  assign hit_slot = s3_slot;

  // EVICTION
  // The victim's port answers the probe's hit as a snoop hit on a VALID slot, but
  // nothing is queued for a refetch and nothing is acknowledged. The line goes to the
  // allocator, which fetches it again once the slot has a way.
  always_comb begin
    evict_slot = '0;
    evicted_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      evict_slot = evict_slot | (s3_slot[w] & {8{s3_hit[w]}});
      evicted_way = evicted_way | (2'(w) & {2{s3_hit[w]}});
    end
  end

  assign evict_valid = s3_probe && s3_hit != '0;
  assign evict_probe = s3_probe;
  assign evict_line = s3_line;
  assign evicted_set = set_index(s3_line);

  // ACKNOWLEDGE AND EVENTS
  logic [WAYS-1:0] refetch_push;

  always_ff @(posedge snoop_clk) begin
    if (core_reset) begin
      snp_ack_valid <= 1'b0;
      ev_snoop_hit <= 1'b0;
    end
    else begin
      snp_ack_valid <= s3_valid && !s3_probe;
      ev_snoop_hit <= |refetch_push;
    end
  end

  always_ff @(posedge snoop_clk) begin
    if (s3_valid) begin
      snp_ack_id <= s3_id;
    end
  end

  assign snoop_idle = queue_idle && !s1_valid && !s2_valid && !s3_valid;

  // REFETCH QUEUES
  logic [WAYS-1:0]                way_ready;
  logic [WAYS-1:0]                way_held;
  logic [WAYS-1:0][7:0]           way_ready_slot;
  logic [WAYS-1:0][33:0]          way_ready_line;
  logic [WAYS-1:0]                way_take;
  logic [WAYS-1:0][USED_BITS-1:0] way_used;
  logic [WAYS-1:0]                way_pick;

  for (genvar w = 0; w < WAYS; w++) begin : gen_refetch
    assign refetch_push[w] = hit_valid[w] && hit_outcome[w] != '0 && !s3_probe;

    sb_snoop_refetch #(
      .DEPTH     (REFETCH_DEPTH),
      .SLOT_BITS (8),
      .LINE_BITS (34)
    ) u_refetch (
      .clk            (refetch_clk),
      .core_reset     (core_reset),
      .push           (refetch_push[w]),
      .push_waiting   (hit_outcome[w] == OUTCOME_WAIT),
      .push_slot      (s3_slot[w]),
      .push_line      (s3_line),
      .complete_valid (complete_valid),
      .complete_slot  (complete_slot),
      .ready          (way_ready[w]),
      .ready_slot     (way_ready_slot[w]),
      .ready_line     (way_ready_line[w]),
      .take           (way_take[w]),
      .held           (way_held[w]),
      .used           (way_used[w])
    );

    // A snoop enters S1 only while each queue has three free entries beyond the
    // one that the hit now in S3 can still take, so the snoops in S1 to S3 always
    // find room.
    assign refetch_room[w] = way_used[w] == '0 || (way_used[w] == USED_BITS'(1) && !s3_hit[w]);
  end

  always_comb begin
    way_pick = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_ready[w]) begin
        way_pick = '0;
        way_pick[w] = 1'b1;
      end
    end
  end

  always_comb begin
    refetch_slot = '0;
    refetch_line = '0;
    for (int w = 0; w < WAYS; w++) begin
      refetch_slot = refetch_slot | (way_ready_slot[w] & {8{way_pick[w]}});
      refetch_line = refetch_line | (way_ready_line[w] & {34{way_pick[w]}});
    end
  end

  assign refetch_ready = |way_ready;
  assign refetch_held = |way_held;
  assign way_take = refetch_take ? way_pick : '0;

  // SNOOP AND REFETCH CLOCKS
  // The snoop queue and pipeline hold while no snoop is offered, queued or in flight.
  // The allocation terms are for the last allocation write. The refetch queues change
  // only on a registered hit, a ready entry or a fill completion. The one-hot ports and
  // the copy of the hits stand for alloc_valid, complete_valid and s3_hit, whose loads
  // are spread over the ports and the allocation bits.
  logic snoop_enable;
  logic refetch_enable;

  assign snoop_enable = gate_reset || snp_valid || head_valid || ev_snoop || !snp_ready
                        || s1_valid || s2_valid || s3_valid || snp_ack_valid
                        || (|alloc_port) || last_valid || evict_request;
  assign refetch_enable = gate_reset || s3_hit_any || refetch_ready || (|complete_port);

  sb_clock_gate u_snoop_gate (
    .clk         (clk),
    .enable      (snoop_enable),
    .test_enable (scan_en),
    .gated_clk   (snoop_clk)
  );

  sb_clock_gate u_refetch_gate (
    .clk         (clk),
    .enable      (refetch_enable),
    .test_enable (scan_en),
    .gated_clk   (refetch_clk)
  );

  // The owner of a probe's hit found its slot VALID, and the ports' copy of the hits
  // agrees with them.
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      for (int w = 0; w < WAYS; w++) begin
        assert (!(s3_probe && hit_valid[w] && hit_outcome[w] != OUTCOME_NOW));
      end
      assert (s3_hit_any == |s3_hit);
    end
  end

endmodule
