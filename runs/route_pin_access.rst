Pin access before global route (run J)
======================================

Run J rebuilt the frozen RTL (commit 4f2f994) from an empty ``build/`` with the flow of
commit e51c866, 8 threads, and added the router's pin access ahead of global routing, as
the platform's own flow does (``pin_access`` in ``flow/global_route.tcl``). Figures are
from the stage summaries in ``build/flow/reports`` and the stage logs.

Rebuild
-------

Every stage up to hold repair in shift mode gave run I's figures again (runs, tree_share):
the tree stage's last balancing round reports the same spread, and timing repair ends at
the same slack::

  balanced: core-domain flops 498.4 to 544.4 ps at SS, spread 46.0 ps, 2823 delay cells
  9_repair: slow  setup WNS    -33.2 ps  TNS      -34.1 ps
  9_shift_slow: hold buffers 3607, area 368.1 um2, 2.59% of the cell area

Stage times: synthesis 185 s, floorplan to power grid 85 s, global placement 285 s, tree
1,819 s, timing repair 3,094 s, threshold recovery 924 s, hold repair 356 s (FF) and
278 s (SS), shift hold 31 and 28 s.

Global route: two variants on the same database
-----------------------------------------------

Both variants ran side by side on copies of ``9_shift_slow``, each on 8 threads:

- B: pin access, then the layer adjustments of ``flow/route_layers.tcl`` (M2 0.45, M3
  0.35, M4 0.15, M5 to M7 0.1);
- C: pin access, with M2 at 0.6 and M3 at 0.5, the settings that halved detailed routing
  on other kits.

============================================ ============== ============== ==============
global route (``10_grt``)                    run I          B              C
============================================ ============== ============== ==============
wire of the first route                      not recorded   1,040,567 um   1,066,419 um
slew misses found by the repair (35% margin) not recorded   1,172          1,307
setup at SS before its setup repair          not recorded   -54.7 ps       -153.1 ps
setup at SS after the stage                  -6.5 ps        -1.2 ps        stopped
                                             (TNS -13.9)    (TNS -1.5)
overflow, antennas                           0, 0           0, 0           0, -
wire after the stage                         1,055,326 um   1,056,745 um   -
============================================ ============== ============== ==============

C moved wiring off M2 and M3 at the cost of 2.5% more wire and 98 ps of setup before
repair, far beyond what the stage's repair takes back in its time, so it was stopped in
its setup repair and B was kept. The pin access itself took under a minute.

Hold with routed estimates (``10_hold``, B)::

  fast  hold WNS     -1.9 ps  TNS       -1.9 ps
  hold buffers 3894, area 386.4 um2, 2.67% of the cell area
  slow  setup WNS    -13.3 ps  TNS     -224.6 ps
  slow insertion at 15327 flops: mean 497.2 ps, 471.0 to 533.3 ps, spread 62.3 ps

Run I's same stage gave -24.3 ps at SS and -4.5 ps of hold at FF. The worst SS paths run
from ``gen_port[0].u_port/ring_head[1]`` into ``u_tags/evict_line[*]`` (-13.3 to -10.2 ps,
the eviction path of design review row 11) and into the bank 3 macro (-10.9 ps). This is
inside the flow's bound for starting the detailed route (-30 ps), and the ECO on the routed
database repairs setup at SS.

Detailed route (B, 12 threads, alone)
-------------------------------------

The router ran on ``10_hold`` with 12 threads (``DRT_THREADS``), the first time the flow
gave it more than 8. Its own lines, iteration by iteration::

  iteration 0: Number of violations = 67152.  cpu time = 07:54:22, elapsed time = 00:41:13, peak = 32830.58 (MB)
  iteration 1: Number of violations = 16436.  cpu time = 12:25:19, elapsed time = 01:03:57, peak = 36140.84 (MB)
  iteration 2: Number of violations = 14304.  cpu time = 10:50:53, elapsed time = 00:56:03, peak = 36140.84 (MB)

Its table after the first iteration::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      0      2      0      1      0      1      0      0      0      0      0      0
  CutSpcTbl            0      0      0      0      0   1048      0    633      0     74      0     21      0
  EOL                  0      0   2378      0    598      0    586      0     61      0     11      0      1
  Metal Spacing      314      0   7728      0   8739      0   1892      0    142      0     52      0      3
  Recheck             29      0   5161      0   3944      0   1729      0    378      0     57      0      5
  Short                0      1   4689    187   3471     98   1685     50    288     12    185      4     13
  eolKeepOut           0      0  15246      0   2453      0   2828      0    300      0     51      0      3

and after the second::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    376      0    135      0     16      0      7      0
  EOL                  0    887      0    193      0    263      0     25      0      4      0      0
  Metal Spacing      249   1947      0   2932      0    450      0     27      0      7      0      1
  Recheck              9    291      0    167      0     21      0      2      0      0      0      0
  Short                0    958     18    510      9    413      2     13      0      6      0      1
  eolKeepOut           0   4416      0    726      0   1232      0    105      0     18      0      0

Against run G (runs, route_split: 76,073 after 56 min, 20,987 after 91 min more and 18,917
after 82 min more, 8 threads), pin access and the four extra threads left 12%, 22% and 24%
fewer violations after the first three iterations, and took 27%, 30% and 32% less time.
The first iteration's count is that of run H's probe (65,895), so pin access did not
change how many violations the first pass leaves.

Detailed route again, to its eleventh iteration
-----------------------------------------------

The route above stopped with its session. In the next session ``make route`` found every
stage up to ``10_hold`` unchanged by hash and started the detailed route again from
``10_hold`` with the same scripts and 12 threads (flow of commit 2bd7d51). It repeated the
first three iterations' counts exactly, and went on::

  iteration  0: Number of violations = 67152.  elapsed time = 00:40:45, peak = 33112.53 (MB)
  iteration  1: Number of violations = 16436.  elapsed time = 01:02:03, peak = 35351.55 (MB)
  iteration  2: Number of violations = 14304.  elapsed time = 00:52:09, peak = 35621.33 (MB)
  iteration  3: Number of violations = 1801.   elapsed time = 00:39:17
  iteration  4: Number of violations = 401.    elapsed time = 00:19:11
  iteration  5: Number of violations = 230.    elapsed time = 00:08:28
  iteration  6: Number of violations = 150.    elapsed time = 00:05:11
  iteration  7: Number of violations = 69.     elapsed time = 00:04:12
  iteration  8: Number of violations = 64.     elapsed time = 00:03:11  (guides tiles)
  iteration  9: Number of violations = 62.     elapsed time = 00:02:52  (guides tiles)
  iteration 10: Number of violations = 62.     elapsed time = 00:02:35  (guides tiles)
  iteration 11: (stubborn tiles) Completing 20% with 62 violations.  elapsed time = 00:14:43

Iterations 0 to 10 took 4 h 0 min. The twelfth iteration, the router's first "stubborn
tiles" pass, had reached 20% of its windows after 15 minutes without removing a
violation, and was stopped: its pace gave more than an hour for the pass, and the
router's schedule repeats such passes up to its 65th iteration, whenever a pass leaves the
count unchanged. The router writes its database only when the whole schedule ends, so this
route, too, left no routed database.

The router's report after iteration 10 (``-drc_report_iter_step 10``) lists the 62:

===================================== ===== ===== =====================================
violation                             M2    other sources
===================================== ===== ===== =====================================
metal spacing, wire to a cell's shape 45    0     a net's M2 wire against the M2 pin or
                                                  obstruction of an ``SDFHx1`` scan flop
                                                  (41 RVT, 4 LVT); 23 of the nets are
                                                  clock nets of the tree
metal spacing, wire to wire           3     1
end-of-line keep-out                  6     3     (M4)
end-of-line spacing                   1     1     (M4)
short                                 1     1     (M3, once with VDD)
===================================== ===== ===== =====================================

Every violation that names a cell names a scan flop. ``SDFH`` is the only cell on the die
with pins on M2 (D, SE and SI) besides its M1 pins, and it has M2 obstructions: 15,327 of
the 99,920 cells (15%), and 45 of the 62 violations (73%). No violation names one of the
6,091 ``HB*xp67`` delay cells, the other kind that the platform keeps from use. This is the
first measured link between the scan flops and the router's cost; the violations of the
first iterations, which hold most of the route's 4 hours (8 to 12 CPU hours each), were
not counted by cell, since the router reports them only every ten iterations.

A route that can be stopped
---------------------------

Since a stopped route is lost whole, the detailed route stage (``flow/detail_route.tcl``)
now

- has the router write the database after every iteration into ``11_drt_snapshots``
  (``detailed_route_debug -snapshot_dir`` with the router's ``snapshot`` debug level),
  beside the hash of the stage's inputs, which ``flow/flow.mk`` passes as ``STAGE_HASH``;
- on a start with the same hash, loads the newest snapshot that loads in a session of its
  own (one cut short by a stop is deleted), and routes from it: the router keeps the wires
  of a routed database, routes only nets without wires in its first three iterations, and
  then repairs violations. Snapshots from iterations 0 and 1 are not resumed, since a
  restart runs the schedule from its start with those three iterations in that mode, and
  so would lose the two passes that rip up and route every net again;
- ends after iteration 10 (``-droute_end_iter``), where run J's route stood at 62
  violations after 4 hours; the violations left go to the ECO's route and the record;
- deletes the snapshots once ``11_drt.odb`` is written.

This was tried on the flow's small ASAP7 example design (gcd, 376 cells) in a scratch
folder, with 2 threads, on snapshots that the router wrote after its iterations 0, 1 and 2
(63, 9 and 8 violations; it ended with 0 after iteration 3):

============================================ ===========================================
snapshots left by a stop                     what the stage did
============================================ ===========================================
iterations 0 and 1                           started again from ``10_hold``; 0
                                             violations after iteration 3
iterations 0, 1 and 2                        resumed from iteration 2's snapshot; 12
                                             violations through the three routing-only
                                             iterations, 0 after the fourth
iterations 0, 1 and 2, the last cut to half  ``drt_iter2.odb does not load, deleted``,
                                             then started again from ``10_hold``
============================================ ===========================================

Each ended by writing ``11_drt.odb``, its SPEF and summary, and deleting the snapshots.
The stage has not yet run to its end on this design.

Where the first iteration's violations sit
------------------------------------------

``flow/drc_cells.py`` counts the router's violations by the kind of cell under the centre
of each one's box, against each kind's share of the cell area, from a list of the placed
cells that ``flow/route_probe.tcl`` now writes. On the report after iteration 10 above:

::

  62 violations, 105446 cells, 14623.1 um2 of cell area
  kind                       cells  area % violations  viol. %  ratio
  scan flop (SDFH)           15327   38.20         47    75.81   1.98
  delay cell (HB*xp67)        6091    3.86          0     0.00   0.00
  buffer                     19123   13.61          0     0.00   0.00
  logic                      50004   37.70         15    24.19   0.64

(clock gates, inverters, taps and ties hold none). The probe of the first iteration on
run J's ``10_hold`` (``make route-probe``, 8 threads, 1 h 9 min) gave the same count of
67,152 violations as the route; its report lists 45,767 boxes, which the count below
uses::

  kind                       cells  area % violations  viol. %  ratio
  scan flop (SDFH)           15327   38.20      13863    30.29   0.79
  clock gate (ICG)            1592    3.07       1735     3.79   1.23
  delay cell (HB*xp67)        6091    3.86        926     2.02   0.52
  buffer                     19123   13.61       2466     5.39   0.40
  inverter                    7401    2.35        446     0.97   0.42
  tap                         5538    1.10         39     0.09   0.08
  tie                          370    0.11          4     0.01   0.08
  logic                      50004   37.70      18464    40.34   1.07
  no cell                        0    0.00       7824    17.10      -

"No cell" is row space not yet filled (fill comes after the route) and the macros. After
the first iteration the scan flops hold fewer violations than their area gives them
(0.79), and the delay cells half as many; logic and clock gates hold slightly more. So
the scan flops' M2 shapes explain the violations that stay to the end, not the cost of
the first iterations, whose cause is still open. The probe's picture was not committed.
