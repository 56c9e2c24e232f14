The clock tree of the clock-gated RTL
=====================================

The balanced tree of cts_balance was built for the first pass's RTL, where about 3,650
flops stood on the free clock. On the frozen RTL (commit 41594fe) every register group is
gated, by a unit gate from the RTL and mostly by a synthesis gate below it, and the same
script gave a tree of 13 to 17 stages. Its rounds stacked four balance buffers over every
unit gate, and the latency balancer of the tree builder added up to three delay buffers
above them. All runs below are ``make cts`` or the same script on a copy of the placed
database, 8 threads (4 for the trials), cores reported at SS.

========================================= =========== ========== ============ ===========
tree                                      flops at    spread     setup WNS    hold WNS
                                          SS (ps)     at SS (ps) at SS (ps)   at FF (ps)
========================================= =========== ========== ============ ===========
frozen RTL, rounds of cts_balance         515 to 604  88         -309.5       -153.0
frozen RTL, builder and one round that    434 to 620  185        -276.8       -239.7
removes delay buffers
frozen RTL, builder without insertion     231 to 515  284        -169.7       -498.5
delay, same round
frozen RTL, one gate level, delay cells   526 to 577  51         -198.6       -154.5
eviction RTL, one gate level, delay cells 472 to 539  67         -164.4       -165.8
========================================= =========== ========== ============ ===========

Three things were found and changed:

- Nesting. Most flops sat behind two or three gates. A unit gate's enable is launched by
  flops at the bottom of the tree, about 230 ps after the gate's own clock pin at SS (trial
  without insertion delay: unit gates at 233 to 282 ps, their flops at 431 to 554 ps), and
  its setup missed by 158 ps. The scan stage now moves every gate that a gate drives ahead
  of its parent, with the two enables ANDed (552 gates, ``flow/scan_insert.tcl``). The
  ``axil_clk`` gate keeps its gates, since its output is a generated clock.
- Balancing. The rounds of cts_balance are replaced: each group of flops behind one gate
  whose mean arrival at SS is early of the first round's latest gets HB delay cells (LVT)
  before its gate, sized to 90% of the need. A group past the target by more than 30 ps
  gives its last cell back. Without that hysteresis the groups oscillated between rounds
  (spread 82, 75, 107 and 122 ps). With it: 82, 75, 67, 71 ps, and 656 delay cells.
- Macros. Hung on the latest suitable tree buffer, the macros were still clocked about 50
  ps before their feeding flops at FF and 100 ps at SS once the flops were padded, which
  cost the address paths their setup. Their gates now get delay cells too, and sit 17 ps
  after to 11 ps before their earliest feeding flop at FF.

Trials that were not kept:

- ``-balance_levels`` changed nothing (same arrivals in every round).
- Gates driving their flops without a subtree (``-clk_nets`` with clk and the 90 gates of
  more than 64 flops or 60 um), gates sized for an 80 ps edge (1,397 steps): the first
  round's spread rose to 180 ps, the delay cells left 126 ps (1,735 cells), and on the
  frozen RTL setup was -211.8 ps against -198.6 ps.

The tree delays a gate's clock pin by 160 to 200 ps less than its flops (gate, subtree and
cell delays), so clock-gate enables with long decodes missed setup by up to 164 ps after
the tree (329 endpoints at SS). Timing repair after the tree (``9_repair``, 32 min, 575
cells resized, 89 buffers, 2,026 repair buffers for slew) brought setup to -9.5 ps, TNS
-39.4 ps, after legalization::

  before repair, slow setup: WNS -164.4 ps, TNS -10817.4 ps
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -164.379 |   -55959.1 | ...
    final |      13 |     575 |       89 |      4 |    45 |    +0.1% |    0.368 |    -5302.9 | ...
  slow  setup WNS     -9.5 ps  TNS      -39.4 ps

What stays open: these enables have no margin left for routing. The worst are the refetch queues' valid bits through
the snoop hit decode into slot-group gates, and ``l2_credit`` through the L2 unit's enable.
The specification lets ``snp_valid``, ``l2_fill_valid`` and ``l2_credit`` reach the gates
from the pins, and the report is the reason for the RTL change that would register them
first.

One level of gates has a cost that this comparison does not show: in idle, the free tree
now reaches every gate, and the idle ratio after the tree rose to 32.1% (runs,
tree_eviction). That record gives the way back to nested gates.
