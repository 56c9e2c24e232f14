Idle power with nested clock gates
==================================

The eviction RTL with one level of clock gates gave an idle ratio of 32.10% after the
tree (runs, tree_eviction). Its power by cell kind, from the same activity files and the
same OpenSTA session as ``checks/idle_power`` (``9_shift_slow``, SS, no parasitics),
shows where the idle figure goes:

================================ ======= ============== ================ ===============
cells                            count   idle, dynamic  idle, leakage    workload, total
                                         (mW)           (mW)             (mW)
================================ ======= ============== ================ ===============
tree buffers and dummy loads     4,455   1.31           0.31             4.19
builder's latency buffers        131     0.75           (in logic)       0.75
delay cells before the gates     656     0.70           0.00             0.70
clock gates                      899     0.24           0.00             0.45
flops                            15,309  0.10           0.09             3.11
other logic                      81,368  0.10           0.40             3.25
================================ ======= ============== ================ ===============

In the idle window 883 of the 899 gates never opened. The gating worked, and the power
went into the tree ahead of the gates: the free tree reached every gate's clock pin
through LVT ``BUFx12`` buffers, the builder's latency buffers and the delay cells that
balanced the groups, all of which switch on every edge.

Nesting kept
------------

The same RTL was taken through placement and the tree with the scan stage's moving of
gates switched off, so that every gate stayed below its unit gate (4 threads, otherwise
the flow of commit ca3cbca). After the tree, before repair and threshold recovery::

  idle: standard cells 2.6851 mW (internal 0.9104, switching 0.2673, leakage 1.5073)
  workload: standard cells 14.1290 mW (internal 9.5167, switching 3.2906, leakage 1.3217)
  FAIL idle_power: idle over workload standard-cell power 19.00%, limit 15%

Idle dynamic power fell from 3.20 to 1.18 mW, 0.57 mW of it in the builder's 357
latency buffers. Leakage is that of the tree stage, before threshold recovery (which took
0.36 mW off the one-level design). The unit gates' enables then missed setup at SS:

================================= ================= ========================================
unit gates                        enable slack (ps) worst path from
================================= ================= ========================================
port (8)                          -110 to +7        refetch queue valid bits, through the
                                                    head selection and slot decode
L2 unit                           -278              ``core_reset`` (the synchronizer's
                                                    last stage, loaded by every flop)
descriptor (12)                   -20 to +57        ``core_reset``
snoop                             -43               the ``snp_valid`` pin
bank (8), tracker, refetch        +105 to +249
================================= ================= ========================================

The RTL change that follows from this table is in runs, rtl_gating: every unit gate's
enable became an OR of registers with few loads, with a copy of the core reset for the
gates, and nothing visible at the pins or in any register changed.

Nesting kept below the unit gates
---------------------------------

The layout now keeps the nesting below every unit gate but the snoop and L2 gates, whose
enables take pins (specification, Clock gating). The scan stage moved the 33 gates below
those two ahead of their parents. In the tree stage (``flow/cts.tcl``):

- the tree builder adds no latency buffers (``-no_insertion_delay``);
- each of the 30 unit gates that drive further gates gets a branch buffer beside a buffer
  near the root, chosen so that its latest group of flops arrives with the latest group
  outside the units. Hung directly on a trunk buffer, the gates' wires slowed every flop
  below that buffer by up to 130 ps, which the first trial of this stage showed;
- groups of flops are padded below their own gate, and flops that a unit gate drives
  directly at their own driver, so that no pad moves the gates below it;
- the 3,336 tree buffers below a gate are RVT;
- each macro gate gets a branch buffer as well, since the ungated tree now has only 16
  buffers, most of them far from the macros.

The RTL of runs, rtl_gating (commit 4f2f994) with this flow (commit 75ecdf9), ``make cts``
at 4 threads, gave at the tree stage::

  unit gates, pass 1: others' latest group 427.1 ps at SS, 29 of 30 units moved
  balanced: core-domain flops 478.2 to 537.3 ps at SS, spread 59.1 ps, 2121 delay cells
  slow  setup WNS   -313.4 ps  TNS   -11391.9 ps
  fast  hold WNS   -159.5 ps  TNS  -119478.2 ps

and from the own checks on ``9_cts.odb`` (SS, no parasitics)::

  idle: standard cells 2.0815 mW (internal 0.6026, switching 0.2615, leakage 1.2174)
  workload: standard cells 12.8931 mW (internal 8.2609, switching 3.5601, leakage 1.0721)
  FAIL idle_power: idle over workload standard-cell power 16.14%, limit 15%
  PASS slow register skew: spread 54.3 ps, limit 80.0 ps
  FAIL slow macro u_banks/gen_bank[2].u_bank/u_sram/u_macro/clk: 614.8 ps, 1126 feeding flops 526.0 to 576.2 ps, largest offset 88.8 ps, limit 80.0 ps
  PASS fast register skew: spread 49.0 ps, limit 80.0 ps

================================ ======= ============== ================ ===============
cells, nested (9_cts)            count   idle, dynamic  idle, leakage    workload, total
                                         (mW)           (mW)             (mW)
================================ ======= ============== ================ ===============
tree buffers and dummy loads     4,400   0.19           0.08             3.44
delay cells                      2,161   0.21           0.01             1.82
clock gates                      899     0.05           0.00             0.47
flops                            15,327  0.10           0.41             3.74
other logic                      68,574  0.31           0.71             3.43
================================ ======= ============== ================ ===============

Idle dynamic power is 0.86 mW against 3.20 mW with one level of gates, and the tree ahead
of the gates no longer dominates it. Leakage is now the larger part, and at this stage it
is the leakage before threshold recovery, which took the one-level design's standard
cells from 1.27 to 0.62 mW. The ratio after recovery is not yet measured.

What this run leaves open:

- Setup at the tree stage is -313.4 ps, worse than the one-level tree's -164.4 ps. The
  misses are the gates moved out of the L2 unit (from ``l2_fill_valid``, -122 to -203
  ps), the L2 gate itself (-131 ps), slot-group and synthesis gates below the port gates
  from the ports' slot state and the tags' registered hit (up to -313 ps), and the ports'
  ``q_slot_select`` (-82 ps). The port, descriptor and bank unit gates, whose enables were
  the reason for the RTL change, are not among the misses.
- Banks 0, 2 and 3 are clocked 83 to 89 ps after their earliest feeding flop at SS, and
  every macro 26 to 55 ps after it at FF, which will cost hold buffers on the macro inputs.
  Their gates were padded to the middle of their feeding flops at SS, and the delay cells
  were slower than their table driving the large gate. The flow now pads only to 70 ps
  before the latest feeding flop (commit eec9d32), which has not yet run.
- In the workload, the 2,161 delay cells below the unit gates take 1.82 mW.

Timing repair after the tree
----------------------------

``9_repair`` (2,826 s at 4 threads, beside other runs) took setup at SS from -313.4 to
-113.1 ps (TNS -4,069 ps), and stopped short of closing it::

    final |      36 |     876 |      169 |      4 |    64 |    +0.1% | -110.823 |   -28161.0 |    -3687.2 |     88 | _142176_/ENA

The one-level tree's repair reached -9.5 ps. The misses left are the ports' own
``q_slot_select`` registers (74 endpoints, up to -79 ps) and the enables of the synthesis
gates below the port gates that load them (21 endpoints, up to -113 ps), from another
port's ``q_slot_select`` through the bank arbitration. Such a gate's clock pin leads its
flops by about 210 ps at SS (its own delay and an RVT subtree), against 100 to 150 ps in
the one-level tree, where the subtree buffers were LVT. The next step is LVT buffers below
the gates whose enables have no slack to give, before any change to the arbitration.

Threshold recovery
------------------

``9_vt`` (3,563 s at 4 threads) moved cells with slack to RVT and took standard-cell leakage
at SS from 1.050 to 0.450 mW, against 1.27 to 0.62 mW for the one-level design. Its timing
repair then took setup from -113.1 to -71.4 ps (TNS -183.1 ps), with four endpoints left,
the gates below the port gates named above::

  cells by threshold after: L 14463 R 84883 SL 2392
    final |      19 |     285 |       50 |      2 |    46 |    +0.0% |  -68.853 |   -11406.9 |     -156.0 |      4 | _142176_/ENA
  slow  setup WNS    -71.4 ps  TNS     -183.1 ps

``checks/idle_power`` on ``9_vt.odb`` (SS, no parasitics)::

  idle: standard cells 1.4833 mW (internal 0.6115, switching 0.2620, leakage 0.6097)
  workload: standard cells 12.2753 mW (internal 8.1892, switching 3.5747, leakage 0.5114)
  PASS idle_power: idle over workload standard-cell power 12.08%, limit 15%

============================================== ============ ======== ========== =========
design, stage                                  idle (mW)    leakage  workload   ratio
                                                            (mW)     (mW)
============================================== ============ ======== ========== =========
one level of gates, after hold repair          3.9989       0.8028   12.4587    32.10%
nesting kept, old RTL, tree stage              2.6851       1.5073   14.1290    19.00%
nested, registered enables, tree stage         2.0815       1.2174   12.8931    16.14%
nested, registered enables, after recovery     1.4833       0.6097   12.2753    12.08%
============================================== ============ ======== ========== =========

The bound is met here without parasitics and before hold repair. It is judged on the
routed database with its parasitics, where the first pass's switching power rose most,
so it stays open until this RTL is routed. Hold repair (``9_hold_fast`` onward) was still
running when this record was written.

Hold repair
-----------

``9_hold_fast`` stopped on its own limit::

  [INFO RSZ-0046] Found 10573 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 12884 hold buffers.
  Error: hold_fast.tcl, 3 hold buffers take 6.15% of the cell area, the limit is 5%

The one-level tree needed 4,707 endpoints and 7,018 buffers (3.46%). Legalizing the
buffers also moved cells by up to 27 um and grew the wire length by 17%. Where the extra
hold misses sit has not yet been read; the macros clocked 26 to 55 ps after their earliest
feeding flops at FF are one known part, and the reduced macro pads (commit eec9d32) are
the first fix to run. Nothing after this stage has run on this RTL.
