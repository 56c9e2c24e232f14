Run K: the reset-synchronizer RTL to global route
=================================================

Run K builds the RTL of commit e3011b3, where the core reset and ``gate_reset`` both come
from a register stage after the synchronizer's second stage, with the flow of commit
70e90e6, whose clock tree hangs each free-clock middle buffer only on tree buffers within
40 um. It ran ``make route-global`` from an empty build folder at 8 threads, at a lower
priority beside run J's ECO, and stopped at ``10_hold``, the input of the detailed route.
Figures are the stage summaries in ``build/flow/reports`` (SS and FF, the flow's own
timing; placement estimates before global route, routed estimates after it), set against
run J's (RTL 4f2f994, flow c23a745).

Why the two changes
-------------------

- The sign-off crossings check of run J (`route_signoff_j <route_signoff_j.rst>`_) failed
  the core synchronizer, whose first stage fed the gate copy beside the second stage. On
  this RTL's floorplan database, ``signoff run`` with ``--only crossings`` and a copy of
  the configuration that names ``5_pdn.odb`` in place of the final database passed the
  ``synchroniser/rst_n`` item. Its shift mode reported both resets as unlisted crossings,
  since scan chains do not yet exist at that stage and the mode was searched; on the final
  database that mode is not searched. This was a trial outside the project's files.
- On run J's final database one leaf of the tree, ``clkbuf_leaf_76_clk``, fed the delay
  chains of six free-clock middle buffers up to 170 um away across the die, and the first
  delay cells of the two farthest saw 260.3 and 248.4 ps of slew at SS, the worst pins of
  the electrical check (`eco_signoff_j <eco_signoff_j.rst>`_). The 40 nearest tree buffers
  had been the candidates, and at this tree's size they reach across the die.

Function
--------

``make function`` on the RTL of e3011b3 (``signoff run`` with ``--only
lock,design,bench,coverage,mutants``) passed: bench 15 of 15, coverage 3 of 3, mutants 2 of
2, with the same three control survivors as before (90, 101, 102) and the bench's
figures unchanged (4 elements a cycle with fills, 4-cycle element latency, 5-cycle snoop
acknowledge).

Stages
------

============== ====================================== ======================================
stage          run J                                  run K
============== ====================================== ======================================
synthesis      80,861 cells                           81,023 cells
9_cts          setup SS -358.5 ps; free chains: 12    setup SS -246.7 ps; free chains: 11
               middle buffers, 12 delay cells,        middle buffers, 19 delay cells,
               latest groups 484.6 to 511.0 ps        latest groups 425.9 to 465.1 ps
9_hold_slow    setup SS -10.4 ps, hold SS +12.5 ps    setup SS -2.8 ps, hold SS +12.9 ps,
                                                      hold buffers 2.25%
9_shift_slow   setup SS +496.1 ps (shift), hold SS    setup SS +530.1 ps, hold SS +33.7 ps,
               +54.6 ps, 97,676 cells, 2.59% hold     96,737 cells, 2.25% hold buffers
               buffers
10_grt         setup SS -1.2 ps, hold SS +13.1 ps     setup SS -26.1 ps, TNS -200.8 ps
                                                      (from -46.1 ps before repair), no
                                                      overflow, no antenna violation
10_hold        setup SS -13.3 ps, hold FF -1.9 ps,    setup SS -26.1 ps, TNS -211.4 ps, hold
               99,908 cells, 2.67% hold buffers       FF +5.5 ps, hold SS +13.2 ps, 98,910
                                                      cells, 14,362.3 um2, 2.30% hold buffers
insertion SS   spread 73.1 ps over the flops after    mean 456.4 ps, 433.8 to 489.1 ps,
               the detailed route                     spread 55.3 ps at ``10_hold``
============== ====================================== ======================================

The worst setup path at ``10_hold`` runs from a registered tag hit
(``u_tags/hit_slot[16]``) to a slot-group gate's enable (``_142373__split2``), the class
that run J's ECO repaired after its detailed route. The stage times at 8 threads were
29 min 59 s for the tree, 26 min 48 s for repair, 11 min 38 s for threshold recovery and
26 min 33 s for global route, 2 h 1 min from synthesis to ``10_hold``.

Not yet run: the detailed route, the ECO, fill, sign-off and the own checks. The
``10_hold`` database stays in the build folder for the detailed route.
