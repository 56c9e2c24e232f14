// Allocator: hands a slot and a tag way to one waiting line record a cycle.
module sb_l2_alloc #(
  parameter int PORTS = 8,
  parameter int WAYS  = 4
) (
  input  logic                   clk,
  input  logic                   core_reset,

  // LINE RECORDS
  input  logic [PORTS-1:0]       pf_valid,
  input  logic [PORTS-1:0][33:0] pf_line,
  input  logic [PORTS-1:0][2:0]  pf_first,
  input  logic [PORTS-1:0][2:0]  pf_last,
  input  logic [PORTS-1:0][2:0]  pf_step,
  input  logic [PORTS-1:0]       pf_rotate,
  input  logic [PORTS-1:0]       pf_ends,
  output logic [PORTS-1:0]       pf_ack,

  // RINGS AND WAYS
  input  logic [PORTS-1:0]       ring_free,
  input  logic [PORTS-1:0]       ring_empty,
  input  logic [PORTS-1:0][4:0]  ring_tail,
  output logic [5:0]             alloc_query_set,
  input  logic [WAYS-1:0]        way_free,

  // REQUEST ARBITRATION
  input  logic                   credit_held,
  input  logic                   refetch_ready,
  output logic                   offer,
  output logic                   grant,
  output logic [33:0]            grant_line,
  output logic [7:0]             grant_slot,

  // ALLOCATION EVENT
  output logic                   alloc_valid,
  output logic [7:0]             alloc_slot,
  output logic [5:0]             alloc_set,
  output logic [1:0]             alloc_way,
  output logic [27:0]            alloc_tag,
  output logic [2:0]             alloc_first,
  output logic [2:0]             alloc_last,
  output logic [2:0]             alloc_step,
  output logic                   alloc_rotate,
  output logic                   alloc_ends
);

  localparam int PORT_BITS = $clog2(PORTS);
  localparam int WAY_BITS  = $clog2(WAYS);

  function automatic logic [5:0] set_index(input logic [33:0] line);
    logic [5:0] index;
    for (int i = 0; i < 6; i++) begin
      index[i] = line[i] ^ line[11 - i];
    end
    return index;
  endfunction

  function automatic logic [PORTS-1:0] lowest_one(input logic [PORTS-1:0] requests);
    logic [PORTS-1:0] result;
    logic             seen;
    result = '0;
    seen = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      result[p] = requests[p] && !seen;
      seen = seen || requests[p];
    end
    return result;
  endfunction

  // CANDIDATE PICK
  // A port stays out of the pick while it is the candidate or while its
  // allocation is presented, because its record and ring do not show that
  // allocation before the end of the presenting cycle.
  logic                 candidate_valid;
  logic [PORT_BITS-1:0] candidate_port;
  logic [5:0]           candidate_set;
  logic [PORTS-1:0]     priority_mask;  // ports after the last pick
  logic [PORTS-1:0]     busy;
  logic [PORTS-1:0]     eligible;
  logic [PORTS-1:0]     masked;
  logic [PORTS-1:0]     pick;
  logic [PORT_BITS-1:0] pick_port;
  logic [33:0]          pick_line;
  logic [PORTS-1:0]     next_mask;

  always_comb begin
    busy = '0;
    if (candidate_valid) begin
      busy[candidate_port] = 1'b1;
    end
    if (alloc_valid) begin
      busy[alloc_slot[7:5]] = 1'b1;
    end
  end

  assign eligible = pf_valid & ring_free & ~busy;
  assign masked = eligible & priority_mask;
  assign pick = (|masked) ? lowest_one(masked) : lowest_one(eligible);

  always_comb begin
    pick_port = '0;
    pick_line = '0;
    for (int p = 0; p < PORTS; p++) begin
      pick_port = pick_port | (PORT_BITS'(p) & {PORT_BITS{pick[p]}});
      pick_line = pick_line | (pf_line[p] & {34{pick[p]}});
    end
  end

  always_comb begin
    next_mask = '0;
    for (int p = 1; p < PORTS; p++) begin
      next_mask[p] = next_mask[p-1] || pick[p-1];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_valid <= 1'b0;
    end
    else begin
      candidate_valid <= |eligible;
    end
  end

  // Reset is part of the enable, because synthesis gates no register whose reset
  // overrides its enable.
  always_ff @(posedge clk) begin
    if (core_reset || |eligible) begin
      priority_mask <= core_reset ? '1 : next_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (|eligible) begin
      candidate_port <= pick_port;
      candidate_set <= set_index(pick_line);
    end
  end

  // SET CHECK
  // The way presented in this cycle is not yet in the allocation bits.
  logic [WAYS-1:0]     presented_way;
  logic [WAYS-1:0]     free;
  logic [WAY_BITS:0]   free_count;
  logic [WAY_BITS-1:0] free_way;
  logic                ways_ok;

  assign alloc_query_set = candidate_set;

  always_comb begin
    presented_way = '0;
    if (alloc_valid && alloc_set == candidate_set) begin
      presented_way[alloc_way] = 1'b1;
    end
  end

  assign free = way_free & ~presented_way;

  always_comb begin
    free_count = '0;
    free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      free_count = free_count + (WAY_BITS + 1)'(free[w]);
      if (free[w]) begin
        free_way = WAY_BITS'(w);
      end
    end
  end

  // The last free way of a set is kept for a port whose ring is empty.
  assign ways_ok = ring_empty[candidate_port] ? free != '0 : free_count >= (WAY_BITS + 1)'(2);

  assign offer = candidate_valid;
  assign grant = candidate_valid && credit_held && !refetch_ready && ways_ok;
  assign grant_line = pf_line[candidate_port];
  assign grant_slot = {candidate_port, ring_tail[candidate_port]};

  // ALLOCATION REGISTERS
  // The record is loaded whenever a candidate is judged, so that the grant, which
  // ends the long path through the allocation bits, drives only the valid flops.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      alloc_valid <= 1'b0;
      pf_ack <= '0;
    end
    else begin
      alloc_valid <= grant;
      pf_ack <= '0;
      if (grant) begin
        pf_ack[candidate_port] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      alloc_slot <= grant_slot;
      alloc_set <= candidate_set;
      alloc_way <= free_way;
      alloc_tag <= grant_line[33:6];
      alloc_first <= pf_first[candidate_port];
      alloc_last <= pf_last[candidate_port];
      alloc_step <= pf_step[candidate_port];
      alloc_rotate <= pf_rotate[candidate_port];
      alloc_ends <= pf_ends[candidate_port];
    end
  end

endmodule
