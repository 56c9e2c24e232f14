// Queue of accepted snoops waiting for the tag pipeline.
module sb_snoop_queue #(
  parameter int DEPTH     = 4,
  parameter int LINE_BITS = 34,
  parameter int ID_BITS   = 8
) (
  input  logic                 clk,
  input  logic                 core_reset,

  // SNOOP PINS
  input  logic                 snp_valid,
  output logic                 snp_ready,
  input  logic [LINE_BITS-1:0] snp_addr,
  input  logic [ID_BITS-1:0]   snp_id,

  // HEAD
  output logic                 head_valid,
  output logic [LINE_BITS-1:0] head_line,
  output logic [ID_BITS-1:0]   head_id,
  input  logic                 pop,

  output logic                 accepted
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][LINE_BITS-1:0] entry_line;
  logic [DEPTH-1:0][ID_BITS-1:0]   entry_id;
  logic [PTR_BITS-1:0]             head;
  logic [PTR_BITS-1:0]             tail;
  logic [PTR_BITS:0]               count;
  logic [PTR_BITS:0]               count_next;
  logic                            push;

  assign push = snp_valid && snp_ready;
  assign head_valid = count != '0;
  assign head_line = entry_line[head];
  assign head_id = entry_id[head];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // POINTERS AND READY
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      snp_ready <= 1'b0;
      accepted <= 1'b0;
    end
    else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count_next;
      snp_ready <= count_next != (PTR_BITS + 1)'(DEPTH);
      accepted <= push;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry_line[tail] <= snp_addr;
      entry_id[tail] <= snp_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(pop && !head_valid));
    end
  end

endmodule
