module scan_shift_tb;
  logic        clk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  int          cycles;

  // The functional inputs float. With scan_en high no flop takes its D input.
  sylvanite_sb dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .axil_rst_n  (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .axil_clk_en (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // 100 MHz shift clock
  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  // Each line gives the cycle, the bits offered to scan_in for the next rising edge and
  // the bits at scan_out since the previous one.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = 16'($urandom);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $finish;
  end
endmodule
