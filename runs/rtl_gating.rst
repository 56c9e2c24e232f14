Unit-gate enables from registers
================================

The trial of the layout with the RTL's nested gates kept (runs, idle_nesting) brought the
idle ratio down, but the unit gates' enables missed setup at SS before any repair: the
port gates by up to 110 ps, through the refetch queue's head selection and the slot-number
compares, the L2 gate by 278 ps and the descriptor gates by up to 20 ps from
``core_reset``, whose loads are the reset of every flop. In the final layout the port gates
hang about 250 ps before their flops, so their enables need a few hundred ps of margin.

Three RTL commits make every unit gate's enable an OR of registers with few loads, without
changing what any register holds in any cycle (specification, Clock gating and Resets).
The pin terms of the snoop and L2 gates (``snp_valid``, ``l2_fill_valid``, ``l2_credit``)
and every cycle count at the pins are unchanged. Commit 2fdb20d adds the reset copy,
c9fc45b the port gates' terms and e45d8b9 those of the other gates. The design gains 18
flops: the reset copy, two one-hot port registers of eight bits and the copy of the hits.

=============== ================================== ========================================
gate            term before                        term now
=============== ================================== ========================================
all unit gates  ``core_reset``                     ``gate_reset``, a copy of the
                                                   synchronizer's last stage
port            allocation, fill completion of a   one-hot ``alloc_port``,
                slot of the port                   ``complete_port``
port            hit on a slot of the port          ``hit_any``, a copy of ``|s3_hit``
port            refetch sent for a slot of the     any refetch entry valid
                port
bank            read request, fill word            Q's bank of any port, any fill beat
fill tracker    beat 1, ``complete_valid``         any fill beat, ``|complete_port``
refetch         ``|s3_hit``, ``complete_valid``    ``hit_any``, ``|complete_port``
snoop           ``alloc_valid``                    ``|alloc_port``
descriptor      write taken, prefetching,          write held (``reg_wr_valid``),
                consuming                          ``active``
stream order    write taken, ``stream_done``,      ``reg_wr_valid``, ``rsp_valid``,
                ``pf_ack``                         ``alloc_port``
L2 unit         ``refetch_ready``, ``|pf_valid``,  any refetch entry, any full holding
                ``alloc_valid``, ``evict_valid``   register, ``|alloc_port``, a probe in S3
=============== ================================== ========================================

Runs
----

- ``signoff run signoff/sylvanite_sb.toml --only lock,design,bench -j 3`` on the base
  (c7801f9) and on each RTL commit.
- ``signoff run signoff/sylvanite_sb.toml --only lock,design,bench,coverage,mutants -j 3``
  on commit 781ac1d (the RTL of e45d8b9), 8 min 42 s.
- A comparison in the build folder, not committed: both RTLs, with their module names
  prefixed, under one wrapper with the top's ports, built into the testbench with the
  sign-off tool's Verilator command. At every falling ``clk`` edge of the twelve bench runs
  it compares every output and each of the 840 registers of the base RTL (15,309 flop
  bits), and it counts the cycles in which each unit gate's enable is high.
- Yosys 0.69 with ``read_slang`` as the flow calls it, then ``synth -flatten -run :fine``,
  ``synth -run fine:`` and ``dfflibmap`` on the SS LVT library, on the final RTL and on a
  copy without the ``keep`` attributes. ``make synth`` was not run.
- ``checks/four_state`` on commit 781ac1d.

Results
-------

From the sign-off run on 781ac1d::

  PASS  coverage     3 of 3 items passed, 140 s
  PASS  bench        15 of 15 items passed, 141 s
  PASS  mutants      2 of 2 items passed, 520 s

=================================== ======================== ========================
figure                              base (c7801f9)           781ac1d
=================================== ======================== ========================
stream_elements_per_cycle           4.0                      4.0
same, shared sets                   3.9102                   3.9102
port_elements_per_cycle, both       1.0, 1.0                 1.0, 1.0
element and snoop latency (cycles)  4, 5                     4, 5
``sets_five``, ``sets_eight``       662, 790 cycles          662, 790 cycles
barriers
line coverage                       920 of 920               940 of 940
branch coverage                     403 of 403               407 of 407
mutants caught, all                 30 of 30                 30 of 30
mutants caught, control             18 of 20                 17 of 20
=================================== ======================== ========================

Every bench figure is that of the base. The base column's coverage and mutant figures are
those of commit 50565c6 (runs, bench_mutants), whose RTL is the base's.

The comparison found no output and no register that differed on any edge (226,244 edges
in all), and no edge on which a base enable was high and the new one low. To see that it
catches a missing term, we removed the port gate's hit term and the assertion that covers
it from a copy of commit c9fc45b's RTL. ``snoop_outstanding``, ``snoop_rewrite``, ``sets``
and ``sets_five`` then showed slot states that differed from the base's, the first in
port 2 at 721 ns of ``snoop_outstanding``. With the assertion kept, the assertion stopped
those runs.

Cycles with a unit gate open, summed over the gates of each kind, in the bench's idle
window (4,096 cycles) and workload window (16,383 cycles):

=============== ================ ================ ================ ================
gate            idle, base       idle, now        workload, base   workload, now
=============== ================ ================ ================ ================
port (8)        0                0                131,064          131,064
descriptor (12) 0                0                131,064          196,596
stream order    0                0                8,191            69,553
(8)
bank (8)        0                0                130,979          131,018
fill tracker    0                0                16,374           16,378
snoop           2,920            2,920            11,280           11,280
refetch         0                0                8,168            8,168
L2 unit         0                0                16,383           16,383
=============== ================ ================ ================ ================

Idle is unchanged. In the workload every started descriptor is now clocked while it is
active, including streams that wait behind another on their port, and each stream-order
gate opens with every response of its port. Both units have few flops, and their groups
sit behind gates of their own from synthesis. The snoop runs open the port gates more
often while refetches wait for their fills (20,089 against 10,764 gate cycles in
``snoop_outstanding``).

Yosys keeps both last stages of the core synchronizer through mapping, and the copy drives
only ``gate_reset``. Without the attributes the coarse pass merges the two into one flop.

``checks/four_state`` passed: 0 unknown control or valid data values in 600 cycles after
reset.

Mutant survivors
----------------

- 90, the counter clear of SNOOP_HITS, is the survivor explained in runs, bench_mutants.
- 101, in the new logic: the first five terms of the L2 gate's enable (``gate_reset`` to
  ``fill_valid``) stuck at 1, which holds the L2 gate open. By the argument of the
  specification (Clock gating) every L2 flop then loads the value that it holds, so no
  output changes. The tool left it undecided.
- 102, port 6's ``port_busy`` stuck at 1 (request count, Q, M and O), holds the port gate
  open. It is the port-gate survivor of runs, bench_mutants, drawn from the same unchanged
  expression, and changes no output for the same reason.

Not run and open
----------------

- No synthesis with the flow, no placement and no timing. Whether the enables now meet
  setup at their gates is for the next layout trial to show. The largest fan-outs left on
  the enables are ``gate_reset`` (40 gates), ``reg_wr_valid`` (20 gates besides the
  table's write decode) and ``fill_valid`` (8 bank gates, the tracker gate and the 8 bank
  pushes).
- The slot-group gates below each port gate keep ``core_reset`` and their slot decodes of
  the hits, the path of the first pass's worst setup miss.
- Idle power was not measured, and gate-level simulation was not run.
- The copy of the hits adds an OR of the four ways after the tag compare, ahead of its own
  flop in S3. That path has not been timed.
