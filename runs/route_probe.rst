Where the first detailed-route iteration fails
==============================================

The first pass spent 3 h 23 min in detailed routing, most of it in iterations 0 to 2
(47, 62 and 50 min), with 42,908 violations after the first. To see where they sit, the
router's first iteration was run alone (``flow/route_probe.tcl``, ``detailed_route
-droute_end_iter 0``) on the first pass's RTL (commit d4676fd) after the clock-tree
balancing and the new global-route layer adjustments (runs, cts_balance), 8 threads. The
picture is made by ``flow/drc_map.py`` from the router's report: violations per 2 um bin,
from dark blue (none) to yellow (12 or more), macros outlined.

.. image:: route_probe_drt0.png

The router's own table after the iteration (36,165 violations, 42 min, 30.4 GB peak)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0    482      0    353      0     34      0
  EOL                  0   1927      0    345      0    295      0     30      0     14
  Metal Spacing      310    798      0   2074      0   1199      0    230      0    141
  Recheck              7   4743      0   3031      0   1264      0    261      0     44
  Short                0   2411     65    663     30   1014     35    135      9    117
  eolKeepOut           0  11070      0   1216      0   1604      0    123      0     47

- The layer adjustments cut the count from 42,908 to 36,165. M2 still holds 21,000 of them,
  most of them end-of-line keep-out, spacing and shorts between the pins of abutting cells.
- The violations follow the cells: they are spread over every area that holds logic, most
  densely between the descriptor table, the L2 unit and the tags (x 70 to 140 um, y 90 to
  140 um), and none sit over the macros.
- The M5 power stripes carry about 3,700 more than their share. Counted in 0.2 um bins
  across the 5.4 um stripe pitch, the three bins under a stripe pair hold 6,740 markers
  against about 1,000 for any other bin. Their M2 to M5 via stacks stand on every row.

The reading was pin access on M2 wherever cells abut, not a hot spot, so the flow now keeps
a free site on each side of every cell in detailed placement (``cell_padding`` in
``flow/settings.tcl``). The via stacks of the power grid are the kit's own pattern and
were not changed.

The next full route, on the RTL with the eviction (runs, tree_eviction), did not bear the
padding out: its first iteration left 53,731 violations in 66 min, with M2 at about the
same count and M3 and M4 at twice theirs. That design has 10% more cells, so the two runs
differ in more than the padding, and the cause of the router's time is still open.
