// Refetch queue of one tag way: slots whose line must be requested again.
module sb_snoop_refetch #(
  parameter int DEPTH     = 4,
  parameter int SLOT_BITS = 8,
  parameter int LINE_BITS = 34
) (
  input  logic                       clk,
  input  logic                       core_reset,

  // NEW ENTRY FROM A HIT
  input  logic                       push,
  input  logic                       push_waiting,
  input  logic [SLOT_BITS-1:0]       push_slot,
  input  logic [LINE_BITS-1:0]       push_line,

  // FILL COMPLETION
  input  logic                       complete_valid,
  input  logic [SLOT_BITS-1:0]       complete_slot,

  // READY ENTRY
  output logic                       ready,
  output logic [SLOT_BITS-1:0]       ready_slot,
  output logic [LINE_BITS-1:0]       ready_line,
  input  logic                       take,

  output logic                       held,  // an entry is valid, ready or waiting
  output logic [$clog2(DEPTH+1)-1:0] used
);

  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0]                entry_waiting;
  logic [DEPTH-1:0][SLOT_BITS-1:0] entry_slot;
  logic [DEPTH-1:0][LINE_BITS-1:0] entry_line;

  function automatic logic [DEPTH-1:0] lowest_one(input logic [DEPTH-1:0] requests);
    logic [DEPTH-1:0] result;
    logic             seen;
    result = '0;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      result[i] = requests[i] && !seen;
      seen = seen || requests[i];
    end
    return result;
  endfunction

  // ENTRY SELECTION
  logic [DEPTH-1:0] entry_ready;
  logic [DEPTH-1:0] ready_pick;
  logic [DEPTH-1:0] free_pick;
  logic [DEPTH-1:0] release_match;

  assign entry_ready = entry_valid & ~entry_waiting;
  assign ready_pick = lowest_one(entry_ready);
  assign free_pick = lowest_one(~entry_valid);
  assign ready = |entry_ready;
  assign held = |entry_valid;

  always_comb begin
    ready_slot = '0;
    ready_line = '0;
    for (int i = 0; i < DEPTH; i++) begin
      ready_slot = ready_slot | (entry_slot[i] & {SLOT_BITS{ready_pick[i]}});
      ready_line = ready_line | (entry_line[i] & {LINE_BITS{ready_pick[i]}});
    end
  end

  always_comb begin
    used = '0;
    for (int i = 0; i < DEPTH; i++) begin
      used = used + ($clog2(DEPTH+1))'(entry_valid[i]);
    end
  end

  // The completion of a stale slot's fill releases its waiting entry.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      release_match[i] = complete_valid && entry_waiting[i] && entry_slot[i] == complete_slot;
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= '0;
    end
    else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && free_pick[i]) begin
          entry_valid[i] <= 1'b1;
        end
        else if (take && ready_pick[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && free_pick[i]) begin
        entry_waiting[i] <= push_waiting;
        entry_slot[i] <= push_slot;
        entry_line[i] <= push_line;
      end
      else if (release_match[i]) begin
        entry_waiting[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(push && &entry_valid));
      assert (!(take && !ready));
    end
  end

endmodule
