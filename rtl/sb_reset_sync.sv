// Two-flop reset synchronizer with an active-high output.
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

  // The first stage may go metastable, so it drives nothing but the second stage and
  // its copy.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
  end

  // Both last stages are kept, so that synthesis does not merge the copy into the stage
  // that every flop's reset reads.
  (* keep *)
  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

  // GATE COPY
  // The clock-gate enables take a flop of their own, whose few loads let it arrive
  // early at gates that sit high in the clock tree.
  if (GATE_COPY) begin : gen_gate_copy
    logic gate_stage;

    (* keep *)
    always_ff @(posedge clk) begin
      gate_stage <= first_stage;
    end

    assign gate_reset = ~gate_stage;
  end
  else begin : gen_no_copy
    assign gate_reset = reset;
  end

endmodule
