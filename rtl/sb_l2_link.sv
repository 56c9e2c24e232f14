// L2 request and fill unit: pin registers, credits, allocator and request register.
module sb_l2_link (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             gate_reset,
  input  logic             scan_en,

  // L2 PINS
  output logic             l2_link_ready,
  output logic             l2_req_valid,
  output logic [33:0]      l2_req_addr,
  output logic [7:0]       l2_req_slot,
  input  logic             l2_credit,
  input  logic             l2_fill_valid,
  input  logic             l2_fill_beat,
  input  logic [7:0]       l2_fill_slot,
  input  logic [255:0]     l2_fill_data,

  // LINE RECORDS
  input  logic [7:0]       pf_valid,
  input  logic [7:0][33:0] pf_line,
  input  logic [7:0][2:0]  pf_first,
  input  logic [7:0][2:0]  pf_last,
  input  logic [7:0][2:0]  pf_step,
  input  logic [7:0]       pf_rotate,
  input  logic [7:0]       pf_ends,
  output logic [7:0]       pf_ack,
  input  logic             record_held,  // a superset of pf_valid

  // RINGS AND WAYS
  input  logic [7:0]       ring_free,
  input  logic [7:0]       ring_empty,
  input  logic [7:0][4:0]  ring_tail,
  output logic [5:0]       alloc_query_set,
  input  logic [3:0]       way_free,

  // EVICTION
  input  logic [7:0]       core_waiting,
  input  logic [7:0][4:0]  head_index,
  output logic             evict_request,
  output logic [5:0]       evict_set,
  input  logic             evict_valid,
  input  logic [7:0]       evict_slot,
  input  logic [33:0]      evict_line,
  input  logic             evict_probe,  // a superset of evict_valid

  // ALLOCATION EVENT
  output logic             alloc_valid,
  output logic [7:0]       alloc_port,
  output logic [7:0]       alloc_slot,
  output logic [5:0]       alloc_set,
  output logic [1:0]       alloc_way,
  output logic [27:0]      alloc_tag,
  output logic [2:0]       alloc_first,
  output logic [2:0]       alloc_last,
  output logic [2:0]       alloc_step,
  output logic             alloc_rotate,
  output logic             alloc_ends,

  // REFETCH
  input  logic             refetch_ready,
  input  logic             refetch_held,  // a superset of refetch_ready
  input  logic [7:0]       refetch_slot,
  input  logic [33:0]      refetch_line,
  output logic             refetch_take,

  // FILL BEAT
  output logic             fill_valid,
  output logic             fill_beat,
  output logic [7:0]       fill_slot,
  output logic [255:0]     fill_data,
  output logic             fill_rotate,

  // STATUS AND EVENTS
  output logic [5:0]       credits,
  output logic             l2_idle,
  output logic             ev_refetch
);

  localparam int PORTS            = 8;
  localparam int WAYS             = 4;
  localparam int OUTSTANDING_BITS = 9;  // up to 256 slots in flight

  logic l2_clk;

  // LINK READY
  always_ff @(posedge l2_clk) begin
    if (core_reset) begin
      l2_link_ready <= 1'b0;
    end
    else begin
      l2_link_ready <= 1'b1;
    end
  end

  // FILL BEAT REGISTERS
  // A beat is registered at the pins, and once more before the banks. The second stage
  // carries the slot's rotate bit, looked up from the first stage's slot in this unit, so
  // neither the lookup nor the bank rotator shares a cycle with the other or with the
  // input budget.
  logic         pin_fill_valid;
  logic         pin_fill_beat;
  logic [7:0]   pin_fill_slot;
  logic [255:0] pin_fill_data;
  logic [255:0] slot_rotate;

  always_ff @(posedge l2_clk) begin
    if (core_reset) begin
      pin_fill_valid <= 1'b0;
      fill_valid <= 1'b0;
    end
    else begin
      pin_fill_valid <= l2_fill_valid;
      fill_valid <= pin_fill_valid;
    end
  end

  always_ff @(posedge l2_clk) begin
    if (l2_fill_valid) begin
      pin_fill_beat <= l2_fill_beat;
      pin_fill_slot <= l2_fill_slot;
      pin_fill_data <= l2_fill_data;
    end
  end

  // The rotate bits load by port, so that synthesis gives each port's 32 bits one clock
  // gate rather than leaving 256 single-bit enables ungated. An evicted head keeps its
  // bit when it gets a way again.
  logic alloc_rehome;

  always_ff @(posedge l2_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (alloc_valid && !alloc_rehome && alloc_slot[7:5] == 3'(p)) begin
        slot_rotate[32 * p +: 32] <= (slot_rotate[32 * p +: 32] & ~(32'd1 << alloc_slot[4:0]))
                                     | (32'(alloc_rotate) << alloc_slot[4:0]);
      end
    end
  end

  always_ff @(posedge l2_clk) begin
    if (pin_fill_valid) begin
      fill_beat <= pin_fill_beat;
      fill_slot <= pin_fill_slot;
      fill_data <= pin_fill_data;
      fill_rotate <= slot_rotate[pin_fill_slot];
    end
  end

  // CREDITS
  // The counter spends a credit for the request in the request register, one edge
  // after the decision, to keep its carry chain off the decision path. The decision
  // therefore counts that request as spent already.
  logic credit_in;
  logic credit_held;
  logic send;

  always_ff @(posedge l2_clk) begin
    if (core_reset) begin
      credit_in <= 1'b0;
      credits <= '0;
    end
    else begin
      credit_in <= l2_credit;
      if (credit_in && !l2_req_valid) begin
        credits <= credits + 1'b1;
      end
      else if (l2_req_valid && !credit_in) begin
        credits <= credits - 1'b1;
      end
    end
  end

  assign credit_held = l2_req_valid ? credits > 6'd1 : credits != '0;

  // ALLOCATOR
  logic        offer;
  logic        grant;
  logic [33:0] grant_line;
  logic [7:0]  grant_slot;
  logic        rehome_pending;

  sb_l2_alloc #(
    .PORTS (PORTS),
    .WAYS  (WAYS)
  ) u_alloc (
    .clk             (l2_clk),
    .core_reset      (core_reset),
    .pf_valid        (pf_valid),
    .pf_line         (pf_line),
    .pf_first        (pf_first),
    .pf_last         (pf_last),
    .pf_step         (pf_step),
    .pf_rotate       (pf_rotate),
    .pf_ends         (pf_ends),
    .pf_ack          (pf_ack),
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
    .rehome_pending  (rehome_pending),
    .credit_held     (credit_held),
    .refetch_ready   (refetch_ready),
    .offer           (offer),
    .grant           (grant),
    .grant_line      (grant_line),
    .grant_slot      (grant_slot),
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
    .alloc_rehome    (alloc_rehome)
  );

  // REQUEST REGISTER
  // A ready refetch goes first and holds back every allocation.
  assign refetch_take = refetch_ready && credit_held;
  assign send = refetch_take || grant;

  always_ff @(posedge l2_clk) begin
    if (core_reset) begin
      l2_req_valid <= 1'b0;
      ev_refetch <= 1'b0;
    end
    else begin
      l2_req_valid <= send;
      ev_refetch <= refetch_take;
    end
  end

  // Address and slot load whenever a request may go, so that neither decision
  // reaches their clock gate.
  always_ff @(posedge l2_clk) begin
    if (refetch_ready) begin
      l2_req_addr <= refetch_line;
      l2_req_slot <= refetch_slot;
    end
    else if (offer) begin
      l2_req_addr <= grant_line;
      l2_req_slot <= grant_slot;
    end
  end

  // OUTSTANDING REQUESTS
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic                        fill_done;

  assign fill_done = fill_valid && fill_beat;

  always_ff @(posedge l2_clk) begin
    if (core_reset) begin
      outstanding <= '0;
    end
    else if (l2_req_valid && !fill_done) begin
      outstanding <= outstanding + 1'b1;
    end
    else if (fill_done && !l2_req_valid) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  assign l2_idle = outstanding == '0 && !l2_req_valid;

  // L2 UNIT CLOCK
  // The unit holds while the link is up, no beat or credit arrives or is registered, no
  // request is in the register, and no record, evicted head or refetch waits for the
  // allocator. Every term but the pins is a register or an OR of registers: a full
  // holding register stands for an offered record, any refetch entry for a ready one,
  // a probe in S3 for its victim, and the one-hot port for alloc_valid. On the extra
  // edges that this allows, the flops that load on every edge already hold what they
  // would load.
  logic l2_enable;

  assign l2_enable = gate_reset || !l2_link_ready || l2_fill_valid || pin_fill_valid || fill_valid
                     || l2_credit || credit_in || l2_req_valid || ev_refetch || refetch_held
                     || record_held || offer || (|alloc_port)
                     || evict_probe || evict_request || rehome_pending;

  sb_clock_gate u_gate (
    .clk         (clk),
    .enable      (l2_enable),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(grant && refetch_take));
    end
  end

endmodule
