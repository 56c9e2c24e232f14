module idle_power_top;
  sylvanite_sb_tb tb ();

  string   file;
  realtime end_ns;

  initial begin
    if ($value$plusargs("saif=%s", file)) begin
      if (!$value$plusargs("saif_end_ns=%f", end_ns)) $fatal(1, "+saif needs +saif_end_ns");
      $dumpfile(file);
      $dumpvars(0, tb.dut);
      #(end_ns);
      $display("SAIF closed at %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule
