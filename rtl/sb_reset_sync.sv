// Two-flop reset synchronizer with an active-high output. With GATE_COPY, a register
// stage after the synchronizer drives the reset, and a copy of it the clock-gate enables.
module sb_reset_sync #(
  parameter bit GATE_COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic gate_reset  // copy of reset for clock-gate enables, with GATE_COPY
);

  logic first_stage;
  logic second_stage;

  // The first stage may go metastable, so it drives nothing but the second stage.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  // GATE COPY
  // The clock-gate enables take a flop of their own, whose few loads let it arrive
  // early at gates that sit high in the clock tree. It and the flop that drives the
  // reset both sample the second stage, which has settled, so the two are equal in
  // every cycle. Both are kept, so that synthesis does not merge the copy into the flop
  // that every flop's reset reads.
  if (GATE_COPY) begin : gen_gate_copy
    logic reset_stage;
    logic gate_stage;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_stage <= second_stage;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      gate_stage <= second_stage;
    end

    assign reset      = ~reset_stage;
    assign gate_reset = ~gate_stage;
  end
  else begin : gen_no_copy
    assign reset      = ~second_stage;
    assign gate_reset = reset;
  end

endmodule
