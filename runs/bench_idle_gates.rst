Unit gates closed in idle
=========================

In idle only the snoop path, the register block, the event counters and the gates
themselves are clocked (specification, Clock gating). The bench does not check this. Two
control mutants of the sign-off's mutant run on the unit-gate RTL (runs, rtl_gating)
survive it by construction:

- 101, the first five terms of the L2 unit's gate enable stuck at 1 (``rtl/sb_l2_link.sv``)
- 102, port 6's ``port_busy`` stuck at 1 (``rtl/sb_stream_port.sv``)

Each holds a gate open. Every flop behind the gate then loads the value that it already
holds, so no output and no register changes, and only the idle power rises. The bench may
not reach inside the design (sign-off design check, rule bench/inside), so we added an own
check, ``checks/idle_gates``. It runs the bench's idle run on the RTL under a wrapper top
that reads the enable of all 40 unit gates at every rising edge, and fails unless the 39
other than the snoop gate stay closed on all 4,097 edges of the idle window. Its demo ties
port 6's enable high, and a fault in the sign-off configuration ties the L2 unit's enable
high.

Runs
----

All on the RTL of commit 4f2f994, which these commits leave unchanged, with 3 threads.

- ``make check-idle-gates`` and ``make check-demo-idle-gates``.
- ``signoff run signoff/sylvanite_sb.toml --only lock,faults -j 3`` and ``--only
  lock,design,bench -j 3``.
- In the build folder only: the check on two copies of the RTL with the survivors written
  in by hand from the tool's description of them (101 as the L2 enable's first five terms
  replaced by ``1'b1``, 102 as ``port_busy`` forced high for ``PORT == 6``), and on a copy
  with the refetch gate's instance renamed.

Results
-------

From the check on the RTL, and from the faults run::

  snoop: open on 2921 of 4097 edges of the window
  PASS idle_gates: 39 unit gates closed on all 4097 edges of the idle window
  idle_gates: 75 s

  PASS  faults       1 of 1 items passed, 155 s

=================================== ==================== ======================================
input                               bench                ``checks/idle_gates``
=================================== ==================== ======================================
RTL of 4f2f994                      pass                 pass, snoop gate open on 2,921 edges
port 6's enable tied high (demo)    not run              fail, port 6 open on 4,097 of 4,097
L2 unit's enable tied high (fault)  not run              fail, L2 unit open on 4,097 of 4,097
mutant 101 by hand                  pass (tool's run)    fail, L2 unit open on 4,097 of 4,097
mutant 102 by hand                  pass (tool's run)    fail, port 6 open on 4,097 of 4,097
refetch gate renamed                not run              fail, ``tb.dut.u_tags.u_refetch_gate``
                                                         missing
=================================== ==================== ======================================

On every input that built, every enable rose in the run and the edges with each enable high
equalled the pulses of its gated clock. The build took 74 s of the 75 s, and the idle run
under a second. The faults run's clean copy passed the check in 71 s. The bench
run passed 15 of 15 items, with the figures of runs, rtl_gating.

Not run and open
----------------

- The mutant run was not repeated. Its check runs only the bench, so it still lists 101
  and 102 as survivors. The copies above follow the tool's description, not its mutated
  netlist.
- ``make checks`` as a whole was not run, since the other checks need a routed database.
- The check watches the idle run alone, on one seed. A term that holds a gate open only
  under traffic that this run does not make is not seen.
- The slot-group gates, the data and tag macro gates, the ``axil_clk`` gate and the gates
  that synthesis inserts are not watched, and the netlist is not simulated.
