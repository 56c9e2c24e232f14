Clock gating of every register group
====================================

The first pass measured an idle standard-cell power of 51.8% of the workload's on the
placed netlist (runs, first_pass_progress), against at most 15%. About 3,650 of the 15,009
flops were on the free-running clock, and the rest were gated only where synthesis found
a shared enable. Synthesis makes no gate for a register whose synchronous reset overrides
its enable, for a group under four flops, or for a register loaded in every cycle, and
most of the slot state, descriptor fields, allocation bits and L2 rotate bits fell under
one of those.

The RTL now gates every register group (doc/spec.rst, Clock gating). Each unit has its own
gate, whose enable covers every event of the unit, and the slot flops sit in groups of
eight behind the port gate, enabled from the decode of the registered hit, allocation,
refetch, fill completion and retirement. Resets were moved into the enables, so that
synthesis gates the registers behind the unit gates as well.

Runs: synthesis and placement with ``make place FLOW_THREADS=3`` on the RTL of commit
db6e5b8, then ``checks/idle_power`` on the placed database (no clock tree, no
parasitics), and the function checks through ``signoff`` with ``-j 3``.

=================================== ================== ==================
figure                              before (d4676fd)   after (db6e5b8)
=================================== ================== ==================
flops behind a clock gate           11,356 of 15,009   15,013 of 15,017
clock gates at synthesis            426                633
cells at synthesis                  81,384             76,977
die                                 224.10 x 150.93    221.99 x 149.31
setup WNS at SS, placed, ideal      +18.3 ps           +66.8 ps
idle standard-cell power            4.90 mW            1.354 mW
workload standard-cell power        9.46 mW            7.269 mW
idle ratio (bound 15%)              51.8%              18.63%
=================================== ================== ==================

Of the 1.354 mW in idle, 1.148 mW is leakage, which is 15.8% of the workload's power on
its own, so clock gating alone cannot meet the bound. The internal and switching power in
idle is 0.207 mW, 2.8% of the workload's. The clock tree, not yet built on this RTL, will
add its trunk to both windows. On the first pass's database after global route (10_hold),
OpenSTA's leakage at SS, summed by cell, was 2.07 mW for the standard cells, of which the
tree's SLVT buffers took 0.93 mW, the SLVT logic 0.49 mW and the LVT flops 0.41 mW. Leakage is therefore what comes next:
buffer and flop threshold voltages, and a swap to higher thresholds where slack allows.

Four flops stay on the free clock: the two stages of the core reset synchronizer,
``axil_phase``, which toggles in every cycle, and ``reg_wr_refused``.

The testbench gave unchanged figures (stream 4.0, ports 1.0 and 1.0, latency 4, snoop
acknowledge 5) and line coverage of 100%. The new RTL changed the mutant draw, and two
general mutants survived, both stream faults in logic that the change had not touched: a
wrong prefetch step for descriptor 8, and a port looking up the step of slot n - 16 for
slots 16 to 31. The snoop_boundary run now runs twelve back-to-back streams of different
strides on every port and descriptor, with replays that start inside a line. With it, the
function checks gave 30 of 30 general and 18 of 20 control mutants, and 100% of lines and
branches. The two control survivors change no defined output: one holds port 6's clock gate
open, which only costs power, and the other is the stale mark at allocation that
bench_mutants explains.

Not run on this RTL: the clock tree, routing and sign-off. The placement timing above has
ideal clocks, and the gate enables' slack (port +291 ps, slot group +288 ps, snoop
+304 ps, L2 +183 ps) will shrink once the gates' clocks arrive ahead of the flops'.
