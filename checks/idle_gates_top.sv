module idle_gates_top;
  sylvanite_sb_tb tb ();

  // UNIT GATES
  // The snoop gate comes last. It stays open in idle and is only reported.
  localparam int GATES = 40;

  logic [GATES-1:0] enable;
  logic [GATES-1:0] gated_clk;
  string            name [GATES];

`define WATCH(index, label, gate) \
  assign enable[index] = gate.enable; \
  assign gated_clk[index] = gate.gated_clk; \
  initial name[index] = label;

  for (genvar p = 0; p < 8; p++) begin : gen_port
    `WATCH(p, $sformatf("port %0d", p), tb.dut.gen_port[p].u_port.u_port_gate)
    `WATCH(8 + p, $sformatf("stream order %0d", p), tb.dut.u_desc_table.gen_port[p].u_order_gate)
    `WATCH(16 + p, $sformatf("bank %0d", p), tb.dut.u_banks.gen_bank[p].u_bank.u_gate)
  end
  for (genvar d = 0; d < 12; d++) begin : gen_desc
    `WATCH(24 + d, $sformatf("descriptor %0d", d), tb.dut.u_desc_table.gen_desc[d].u_entry.u_gate)
  end
  `WATCH(36, "fill tracker", tb.dut.u_banks.u_tracker.u_gate)
  `WATCH(37, "refetch", tb.dut.u_tags.u_refetch_gate)
  `WATCH(38, "L2 unit", tb.dut.u_l2.u_gate)
  `WATCH(39, "snoop", tb.dut.u_tags.u_snoop_gate)

`undef WATCH

  // EDGES
  // The enable is read at the rising edge, before the flops behind it load, which is the
  // value that the gate's latch holds through the edge.
  longint open_edges [GATES];
  longint pulses [GATES];

  always @(posedge tb.clk) begin
    if (enable != '0) $display("OPEN %0.3f %h", $realtime, enable);
    for (int g = 0; g < GATES; g++) open_edges[g] += longint'(enable[g]);
  end

  for (genvar g = 0; g < GATES; g++) begin : gen_pulse
    always @(posedge gated_clk[g]) pulses[g]++;
  end

  final
    for (int g = 0; g < GATES; g++)
      $display("GATE %0d %s: open on %0d edges, %0d clock pulses", g, name[g], open_edges[g], pulses[g]);
endmodule
