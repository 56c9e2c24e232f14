// Two-flop reset synchronizer with an active-high output.
module sb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // The first stage may go metastable, so it drives nothing but the second.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
