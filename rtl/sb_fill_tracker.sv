// Lines whose fill has fully arrived, in order, until their words reach the banks.
module sb_fill_tracker #(
  parameter int DEPTH     = 8,
  parameter int SLOT_BITS = 8,
  parameter int FILL_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 gate_reset,
  input  logic                 scan_en,

  // FILL BEATS
  input  logic                 fill_valid,
  input  logic                 fill_beat,
  input  logic [SLOT_BITS-1:0] fill_slot,
  output logic [FILL_BITS-1:0] fill_number,

  // BANK BUFFERS
  output logic [FILL_BITS-1:0] oldest_fill,
  input  logic                 oldest_held,

  // COMPLETION
  output logic                 complete_valid,
  output logic [SLOT_BITS-1:0] complete_slot,
  output logic [7:0]           complete_port  // one-hot complete_slot[7:5] while complete_valid
);

  logic tracker_clk;

  // LINE QUEUE
  logic [DEPTH-1:0]                line_valid;
  logic [DEPTH-1:0][SLOT_BITS-1:0] line_slot;
  logic [FILL_BITS-1:0]            head;
  logic [FILL_BITS-1:0]            tail;
  logic                            push;
  logic                            oldest_done;

  // The fill number is the entry that the line takes on beat 1, and both beats tag their
  // words with it.
  assign fill_number = tail;
  assign oldest_fill = head;

  assign push = fill_valid && fill_beat;
  assign oldest_done = line_valid[head] && !oldest_held;

  // TRACKER CLOCK
  // The tracker holds while no beat arrives, no line is listed and no completion is
  // shown. The one-hot port stands for complete_valid, whose loads are in every port.
  sb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_reset || fill_valid || (|line_valid) || (|complete_port)),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  always_ff @(posedge tracker_clk) begin
    if (core_reset) begin
      line_valid <= '0;
      head <= '0;
      tail <= '0;
    end
    else begin
      if (oldest_done) begin
        line_valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (push) begin
        line_valid[tail] <= 1'b1;
        tail <= tail + 1'b1;
      end
    end
  end

  always_ff @(posedge tracker_clk) begin
    if (push) begin
      line_slot[tail] <= fill_slot;
    end
  end

  // The queue never fills, because buffered words limit it to four lines.
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(push && line_valid[tail]));
      assert (complete_port == 8'(complete_valid) << complete_slot[SLOT_BITS-1 -: 3]);
    end
  end

  // COMPLETION REGISTER
  // Registered to keep the bank compare off the ports' slot-state paths.
  always_ff @(posedge tracker_clk) begin
    if (core_reset) begin
      complete_valid <= 1'b0;
      complete_port <= '0;
    end
    else begin
      complete_valid <= oldest_done;
      complete_port <= 8'(oldest_done) << line_slot[head][SLOT_BITS-1 -: 3];
    end
  end

  always_ff @(posedge tracker_clk) begin
    if (oldest_done) begin
      complete_slot <= line_slot[head];
    end
  end

endmodule
