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
The route was still running at its fourth iteration when this record was written, and it
stops with the session, so run J has no routed database. The first
iteration's count is that of run H's probe (65,895), so pin access did not change how many
violations the first pass leaves. The second iteration still takes over an hour: the cost
of each iteration, 8 to 12 CPU hours here, is what keeps a full rebuild from
fitting one session, and its cause is still open.

What the router's cost may come from is not yet measured. Of run J's 99,920 cells at
``10_hold`` (fill and taps left out), 6,091 are ``HB*xp67`` delay cells of the tree and of
hold repair and 15,327 are ``SDFH`` scan flops; the platform's own flow keeps both kinds
from use, and its fractional cells were first kept out for their pin access. Whether these
cells hold a larger share of the violations than of the cells has not been counted, since
the router's report is written only at the end. A detailed route also cannot be resumed:
one stopped with a session is lost whole.
