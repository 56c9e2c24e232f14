// Register-block clock gate and the reset synchronizers of both domains.
module sb_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic axil_clk_en,
  input  logic test_mode,
  output logic axil_clk,
  output logic axil_phase,
  output logic core_reset,
  output logic gate_reset,
  output logic axil_reset
);

  // AXIL_CLK GATE
  logic axil_enable;

  // The pin drives a single flop. Because the enable alternates, the inverse of last
  // cycle's value is this cycle's.
  always_ff @(posedge clk) begin
    axil_phase <= axil_clk_en;
  end

  assign axil_enable = ~axil_phase;

  sb_clock_gate u_axil_gate (
    .clk         (clk),
    .enable      (axil_enable),
    .test_enable (test_mode),
    .gated_clk   (axil_clk)
  );

  // RESET SYNCHRONIZERS
  sb_reset_sync #(
    .GATE_COPY (1'b1)
  ) u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (core_reset),
    .gate_reset (gate_reset)
  );

  sb_reset_sync u_axil_sync (
    .clk        (axil_clk),
    .rst_n      (axil_rst_n),
    .reset      (axil_reset),
    .gate_reset ()
  );

endmodule
