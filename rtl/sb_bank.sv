// One data bank: read arbiter, fill write buffer and macro.
module sb_bank #(
  parameter int PORTS     = 8,
  parameter int ROW_BITS  = 8,
  parameter int WORD_BITS = 64,
  parameter int FILL_BITS = 3
) (
  input  logic                           clk,
  input  logic                           core_reset,
  input  logic                           gate_reset,
  input  logic                           scan_en,

  // READS
  input  logic [PORTS-1:0]               read_req,
  input  logic [PORTS-1:0]               read_queued,  // a superset of read_req
  input  logic [PORTS-1:0]               streaming,
  input  logic [PORTS-1:0][ROW_BITS-1:0] port_row,
  output logic [PORTS-1:0]               grant,
  output logic [WORD_BITS-1:0]           rdata,

  // FILL WORDS
  input  logic                           fill_valid,  // a beat for any four banks
  input  logic                           fill_push,
  input  logic [ROW_BITS-1:0]            fill_row,
  input  logic [WORD_BITS-1:0]           fill_word,
  input  logic [FILL_BITS-1:0]           fill_number,
  input  logic [FILL_BITS-1:0]           oldest_fill,
  output logic                           holds_oldest
);

  localparam int DEPTH       = 4;
  localparam int WRITE_FIRST = 4;  // occupancy that puts the write ahead of reads
  localparam int PTR_BITS    = $clog2(DEPTH);

  logic bank_clk;  // arbiter and write buffer

  // WRITE BUFFER
  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0][ROW_BITS-1:0]  entry_row;
  logic [DEPTH-1:0][WORD_BITS-1:0] entry_word;
  logic [DEPTH-1:0][FILL_BITS-1:0] entry_fill;
  logic [PTR_BITS-1:0]             head;
  logic [PTR_BITS-1:0]             tail;
  logic [PTR_BITS:0]               occupancy;

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      occupancy = occupancy + (PTR_BITS + 1)'(entry_valid[i]);
    end
  end

  // SCHEDULE
  logic any_read;
  logic write_first;
  logic read;
  logic write;

  assign any_read = |read_req;
  assign write_first = occupancy >= (PTR_BITS + 1)'(WRITE_FIRST);
  assign read = any_read && !write_first;
  assign write = entry_valid[head] && (write_first || !any_read);

  // ROUND-ROBIN ARBITER
  // A port that was granted in the last cycle goes first. Ports that read one bank further
  // in every cycle then keep their places, and a port that starts waits for a free bank
  // instead of pushing a running port back, which would push the next one back in turn.
  logic [PORTS-1:0] stream_req;
  logic [PORTS-1:0] candidates;
  logic [PORTS-1:0] priority_mask;  // ports at or after the pointer
  logic [PORTS-1:0] masked_req;
  logic [PORTS-1:0] pick;
  logic [PORTS-1:0] next_mask;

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

  assign stream_req = read_req & streaming;
  assign candidates = (|stream_req) ? stream_req : read_req;
  assign masked_req = candidates & priority_mask;
  assign pick = (|masked_req) ? lowest_one(masked_req) : lowest_one(candidates);
  assign grant = read ? pick : '0;

  always_comb begin
    next_mask = '0;
    for (int p = 1; p < PORTS; p++) begin
      next_mask[p] = next_mask[p-1] || pick[p-1];
    end
  end

  // Reset is part of the enable, because synthesis gates no register whose reset
  // overrides its enable.
  always_ff @(posedge bank_clk) begin
    if (core_reset || read) begin
      priority_mask <= core_reset ? '1 : next_mask;
    end
  end

  // MACRO ACCESS
  logic [ROW_BITS-1:0] read_row;
  logic [ROW_BITS-1:0] address;

  always_comb begin
    read_row = '0;
    for (int p = 0; p < PORTS; p++) begin
      read_row = read_row | (port_row[p] & {ROW_BITS{pick[p]}});
    end
  end

  assign address = read ? read_row : entry_row[head];

  sb_data_sram u_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (read || write),
    .write       (write),
    .address     (address),
    .write_data  (entry_word[head]),
    .read_data   (rdata)
  );

  // BANK CLOCK
  // The arbiter and the write buffer hold while no port has an element for the bank in
  // Q, no fill beat arrives and the buffer is empty. The queued elements and the beat
  // stand for the read requests and the fill word, whose slot check and rotation are too
  // long for a gate high in the clock tree. The macro keeps its own gate on clk.
  logic bank_enable;

  assign bank_enable = gate_reset || (|read_queued) || fill_valid || (|entry_valid);

  sb_clock_gate u_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // BUFFER UPDATE
  always_ff @(posedge bank_clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end
    else begin
      if (write) begin
        entry_valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (fill_push) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 1'b1;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (fill_push) begin
      entry_row[tail] <= fill_row;
      entry_word[tail] <= fill_word;
      entry_fill[tail] <= fill_number;
    end
  end

  // A full buffer writes first, and a bank gets at most one word every two cycles, so a push
  // meets a full buffer only in a cycle in which the head is written.
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(fill_push && entry_valid[tail] && !write));
      assert ((read_req & ~read_queued) == '0);
    end
  end

  // OLDEST LINE
  always_comb begin
    holds_oldest = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && entry_fill[i] == oldest_fill) begin
        holds_oldest = 1'b1;
      end
    end
  end

endmodule
