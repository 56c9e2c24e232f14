Detailed routing of run G, stopped after three iterations
=========================================================

No database of the current RTL (commit 4f2f994) had been routed in detail. Run G's global
route (runs, tree_split) was taken on through hold repair with routed estimates and the
detailed router, to measure the router's time and violations on this design. It ran on
a scratch copy of run G's ``10_grt`` database in which the 772 nets that shared their
instance's name were renamed (the flow names them apart since commit 291346d), with the
stage scripts of commit 291346d (``flow/route_hold.tcl``, ``flow/detail_route.tcl``),
8 threads, outside ``make``, since the scripts before it had changed since run G.

Hold with routed estimates
--------------------------

``10_hold`` (141 s)::

  [INFO RSZ-0046] Found 216 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 234 hold buffers.
  fast  hold WNS     11.5 ps  TNS        0.0 ps
  hold buffers 6996, area 510.1 um2, 3.46% of the cell area
  global route overflow: 0

and its SS report in a session of its own::

  slow  setup WNS    -15.3 ps  TNS     -177.4 ps
  slow insertion at 15327 flops: mean 491.5 ps, 462.6 to 517.3 ps, spread 54.8 ps

Detailed route
--------------

The router's own counts after each iteration:

========= ============ ========== ===========================
iteration violations   time       memory, peak
========= ============ ========== ===========================
0         76,073       56 min     33.2 GB
1         20,987       91 min     36.2 GB
2         18,917       82 min     36.2 GB
========= ============ ========== ===========================

After the third iteration::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
  CutSpcTbl            0      0      0      0    491      0    258      0     31      0      5
  EOL                  0    904      0    234      0    388      0     43      0      9      0
  Metal Spacing      290   2232      0   2933      0    558      0     42      0     10      0
  Recheck              3    262      0    184      0     26      0      5      0      1      0
  Short                0   1084     43    569      7    601      4     37      1     26      0
  eolKeepOut           0   4581      0    903      0   1877      0    222      0     51      0

The run was stopped 7 minutes into the fourth iteration, about 4 h after it started, since at that
pace it could not have reached fill and ``signoff`` within the working session. So this RTL
still has no detailed route, no routed skew, idle power or hold figure, and no ``signoff``
verdict.

Reading
-------

- The first iteration left 76,073 violations, against 36,165 on the first pass's RTL after
  the global-route layer adjustments and 53,731 on the eviction RTL (runs, route_probe and
  tree_eviction). Most are on M2 and M3: end-of-line keep-out, spacing and shorts, as in
  the route probe, where they followed the cells.
- The second and third iterations took 91 and 82 min, and the third removed only 2,070
  violations. On the first pass the first three iterations took 47, 62 and 50 min and
  the whole route 3 h 23 min.
- The design grew: 104,383 cells here against 95,922 routed on the first pass, 6,996 of
  them hold buffers and 4,155 delay cells in the tree.
- Run G's database has 32 delay cells at the macro gates whose supply pins its tree stage
  left unconnected (runs, tree_split). They were not mended here; the router does not
  read supply connections.

The cause of the router's time is still open; the route probe of run H's database, whose
tree and hold repair leave 4,271 fewer cells after global route (runs, tree_share), is below.

Route probe of run H
--------------------

``make route-probe``'s script (``flow/route_probe.tcl``, the router's first iteration
alone) ran on run H's ``10_hold`` database (runs, tree_share) with the scripts of commit
feebb3e, 8 threads, by hand: 52 min, 31.8 GB peak, 65,895 violations against run G's
76,073 after the same iteration::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0   1051      0    573      0     58      0
  EOL                  0   2457      0    629      0    628      0     52      0     10
  Metal Spacing      418   7515      0   8257      0   1904      0    106      0     48
  Recheck              8   4568      0   3717      0   1736      0    378      0     44
  Short                0   4707    182   3354     78   1615     65    313     19    163
  eolKeepOut           0  15267      0   2615      0   3051      0    246      0     33

The picture (``flow/drc_map.py``, the 45,820 markers of the router's report per 2 um bin,
dark blue none to yellow 12 or more, macros outlined) shows them, as in the first pass's
probe, over every area that holds logic and hardly over the macros:

.. image:: route_probe_runH.png

With some 4,300 fewer cells than run G the first iteration left 10,178 fewer violations,
still 1.8 times the first pass's 36,165. Where in the cells' pins they start is not yet read.
