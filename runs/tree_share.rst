Shared delay, delay cells for hold, and a branch for the free-clock gates
=========================================================================

Run G (runs, tree_split) left three misses on the current RTL (commit 4f2f994) before
detailed routing: idle power at 17.17% against 15%, setup at -51.3 ps after global route,
and 3.40% hold buffers. This record reads their causes and follows the runs of the fixes.
Every run is ``make cts`` (and, where named, the global-route stage) from the placed
database of run G's flow with 8 threads, in a build folder of its own. Figures are from the
stages' summaries and the own checks, without parasitics until global route.

Where the delay cells sat
-------------------------

In run G's tree stage, 3,426 delay cells stood at the clock pins of gates, 761 of them on
the free clock. Grouped by the tree net that drives them (run G's ``9_cts``
database, read by a scratch script), the gates of one net were mostly early by much the
same time, so that one chain per net, for the delay that saves the most cells, would have
saved 2,272 of the 2,665 cells below unit gates and 470 of the 761 on the free clock.

Shared drivers (run H)
----------------------

The tree stage now gives the early gates of one net within 20 um of the earliest, up to
eight, a ``BUFx4`` driver of their own at their middle and one chain of delay cells before
it, in the first balancing round; later rounds pad each gate for what is left. A first form
without the driver and the span limit, a chain driving the gates directly, left flops 340
ps late where a unit gate's net spread over 100 um, and was stopped after its tree stage::

  balancing round 2: core-domain flops 396.1 to 858.9 ps at SS, spread 462.8 ps, 1785 groups

With the driver and the span limit::

  balancing round 1: 0 groups gave back a delay cell, 179 were padded, 1452 gates share 693 drivers and delay cells
  balanced: core-domain flops 498.8 to 539.8 ps at SS, spread 41.0 ps, 3042 delay cells

Run F's tree stage, the same flow without sharing, had 4,126 delay cells and a spread of
43.2 ps. Before the free-clock gates 441 delay cells and drivers stand, against 729.

Delay cells for hold (run H)
----------------------------

Run G's global-route miss ends at an L2 fill pin register (``l2_fill_data[81]`` into
``u_l2/pin_fill_data[81]``). At FF, before hold repair, that register's clock came 58.5
ps after the register that the input budgets count from, which with its hold time, the 5
ps uncertainty and the 12 ps margin asked for about 60 ps of delay on the input path. Hold
repair chose ``BUFx2``, the platform keeping its fractional cells, the delay cells among
them, out of use. Six of them were on the path after global route, 44 to 95 ps each at SS
over their wires::

     1   17.21  140.78   70.50 1090.38 ^ l2_fill_data[81] (in)
     1    4.75   45.11   73.59 1163.97 ^ hold46584/Y (BUFx2_ASAP7_75t_R)
     ...
     1    4.20   39.31   77.21 1601.72 ^ hold46587/Y (BUFx2_ASAP7_75t_R)
                                -51.29   slack (VIOLATED)

Hold repair now may use ``HB1xp67`` to ``HB4xp67`` (``repair_hold`` in
``flow/corners.tcl``), and only it. On run G's ``9_vt`` database, the FF stage alone with
this change chose ``HB4xp67_ASAP7_75t_R`` for all of its cells:

============================= =============== ================
run G's ``9_vt``, FF stage    ``BUFx2``       delay cells
============================= =============== ================
hold buffers                  6,766           4,304
share of the cell area        3.40%           3.04%
L2 fill inputs, SS setup      +74.4 ps        +189.2 ps
setup at SS, whole design     -37.8 ps        -130.9 ps
after the SS stage            -2.6 ps         -10.6 ps
============================= =============== ================

A delay cell on a macro input costs more setup at SS than the ``BUFx2`` it replaces, and
the SS stage's setup repair did not take all of it back. The change was kept for the
smaller share and the input paths.

Run H, both changes, against run G
----------------------------------

=============================================== ================== ==================
figure                                          run G              run H
=============================================== ================== ==================
delay cells and drivers in the tree stage       4,126 (run F)      3,042
setup at SS after timing repair                 -9.5 ps            -33.7 ps
setup at SS after threshold recovery            -1.2 ps            -1.3 ps
leakage at SS after threshold recovery          0.380 mW           0.390 mW
hold endpoints at FF                            3,430              2,744
hold buffers after hold repair                  6,766, 3.40%       3,637, 2.60%
setup at SS after hold repair                   -2.6 ps            -7.1 ps
                                                (TNS -4.3 ps)      (TNS -16.8 ps)
register skew at SS and FF (own check)          48.5, 40.5 ps      43.4, 37.0 ps
macros, largest offset from feeding flops       36.7 ps            32.2 ps
global route: setup at SS after its repair      -51.3 ps           -14.2 ps
                                                (TNS -93.5 ps)     (TNS -33.3 ps)
global route: overflow, wire                    0, 1,107,423 um    0, 1,050,670 um
global route: hold buffers                      3.34%              2.55%
global route stage time                         17 min 45 s        9 min 51 s
idle power after threshold recovery (own check) 17.17%             16.96% (fails)
=============================================== ================== ==================

Run H's worst path after global route ends at a slot-group gate's enable, from the tag
unit's registered hit (``u_tags/hit_slot[16]``), the class of the first pass's setup miss.

Idle power was hardly changed. Its parts, at SS on the idle and workload activity of the
own check (a scratch script over the check's SAIF files, cells by kind):

================= ============ ============= ================
kind              cells        idle, mW      workload, mW
================= ============ ============= ================
logic             73,838       0.711         3.322
tree buffers      492          0.630         2.313
delay cells and   3,073        0.594         3.180
drivers
flops             15,327       0.184         3.209
clock gates       1,592        0.117         1.166
all               94,322       2.236         13.189
================= ============ ============= ================

The delay cells still took 0.59 mW in idle, almost all of it in those on the free clock.
The free-clock gates need about 200 ps more than their leaves give them: their enables
come from pins (``snp_valid``, ``l2_fill_valid``, ``l2_credit``) and 162 of the 221 have
less enable slack at SS than their delay, so the delay cannot move below them. Their 441
cells stood in 87 chains, one for each tree buffer that fed them, most of those buffers
driving nothing else but a dummy load.

Branches for the free-clock gates (run I)
-----------------------------------------

The 221 gates on the free clock that drive flops now leave the tree's leaves after the
tree is built (``flow/cts.tcl``, free gates on branches of their own): a buffer for each
20 um square of them, up to 16 gates a buffer, a buffer for each 60 um square of those,
hung on the tree buffer among its 40 nearest that brings its latest group closest to the
target without passing it, and one chain of delay cells at its input. Tree buffers left
driving only dummy loads are removed with their loads. Two earlier forms were stopped:

- one root buffer for all 44 square buffers left the latest free group at 570.8 ps against
  a target of 512.1 ps at SS, and the balancing rounds after it raised every group;
- one root for 12 middle buffers drove 109 fF, and the wire from it to one middle buffer
  took 133 ps at FF and 167 ps at SS, which spread the flops at FF to 69.1 ps after the
  tree stage (own check), against 37.0 ps in run H.

With a branch for each middle buffer::

  free gates on branches of their own: 221 gates, 12 and 44 buffers, 12 delay cells; 121 tree cells
  removed; latest groups at 484.6 to 511.0 ps against a target of 512.1 ps at SS
  balanced: core-domain flops 498.4 to 544.4 ps at SS, spread 46.0 ps, 2823 delay cells

Before the free-clock gates 179 delay cells stand, against 441 in run H, besides the 12 in
the branches' chains.

=============================================== ================== ==================
figure                                          run H              run I
=============================================== ================== ==================
delay cells and drivers in the tree stage       3,042              2,823
setup at SS after timing repair                 -33.7 ps           -33.2 ps
setup at SS after threshold recovery            -1.3 ps            -1.9 ps
leakage at SS after threshold recovery          0.390 mW           0.380 mW
hold endpoints at FF                            2,744              2,706
hold buffers after hold repair                  3,637, 2.60%       3,607, 2.59%
setup at SS after hold repair                   -7.1 ps            -10.4 ps
                                                (TNS -16.8 ps)     (TNS -12.2 ps)
register skew at SS and FF (own check)          43.4, 37.0 ps      49.2, 59.6 ps
macros, largest offset from feeding flops       32.2 ps            40.8 ps
idle power after threshold recovery (own check) 16.96% (fails)     14.36% (passes)
global route: setup at SS after its repair      -14.2 ps           -6.5 ps
                                                (TNS -33.3 ps)     (TNS -13.9 ps)
global route: overflow, antennas, wire          0, 0, 1,050,670 um 0, 0, 1,055,326 um
global route: hold buffers                      2.55%              2.54%
global route stage time                         9 min 51 s         9 min 7 s
=============================================== ================== ==================

Run I's six setup misses after global route all end at slot-group gates' enables, the
worst from ``u_tags/hit_slot[17]`` into ``_142073_``.

Run I's idle parts (same scratch script; the branch buffers, named ``clkfree``, count as
logic here):

================= ============ ============= ================
kind              cells        idle, mW      workload, mW
================= ============ ============= ================
logic             73,929       0.994         3.606
tree buffers      371          0.204         1.888
delay cells and   2,848        0.341         2.938
drivers
flops             15,327       0.183         3.207
clock gates       1,592        0.117         1.166
all               94,067       1.838         12.804
================= ============ ============= ================

The register skew at FF grew from 37.0 to 59.6 ps, within the 80 ps limit: the latest flop
at FF is behind a free-clock gate in port 6 (``request_count[0]``), and the delay cell at
its branch's input takes 84 ps at FF on the wire from the tree buffer it hangs on (a
``report_checks`` of the path). Hold repair did not grow with it. The idle figures have no
parasitics; the routed figure is not known.

Hold with routed estimates (run H)
----------------------------------

Run H's global route was taken through the next stage (``flow/route_hold.tcl``, hold at FF
with routed estimates) and its SS report, by hand with the stage scripts of commit
feebb3e::

  fast  hold WNS     12.0 ps  TNS        0.0 ps
  hold buffers 3794, area 385.3 um2, 2.66% of the cell area
  slow  setup WNS    -38.9 ps  TNS     -311.0 ps

The SS figure fails the flow's bound for starting the detailed route (-30 ps). Run G's
same stage ended at -15.3 ps with ``BUFx2`` (runs, route_split): the delay cells that this
stage adds cost more setup at SS. Run I has not been taken through this stage.

Hold with routed estimates (run I)
----------------------------------

Run I's global route was taken through the same stage with the scripts of commit
667b66c, and once more, on a copy of the same ``10_grt`` database, with that stage's hold
repair choosing ``BUFx2`` as before run H:

=============================================== ================== ==================
``10_hold`` on run I's global route             delay cells        ``BUFx2``
=============================================== ================== ==================
hold buffers added by the stage                 422                514
hold at FF after the stage                      -2.0 ps            -4.5 ps
setup at SS, report of its own session          -105.5 ps          -24.3 ps
                                                (TNS -10,943 ps)   (TNS -640.6 ps)
=============================================== ================== ==================

With delay cells the worst SS paths run from ``snp_valid`` through two ``HB4xp67_ASAP7_75t_R``
of 106 and 113 ps into the snoop unit's gate enables. Nothing at SS follows this stage
before the detailed route, so the flow now allows delay cells only in the func-mode hold
repair before routing (``flow/hold_repair.tcl``), which the SS stage's setup repair
follows. The global-route, shift, routed-hold and ECO stages choose ``BUFx2`` again; runs
H and I used delay cells in their shift and global-route stages, which added 1 and 9
cells there in run I.

Checks on run I's global route
------------------------------

``checks/scan_shift`` on run I's ``10_grt`` database, as the flow wrote it::

  PASS balance: 957 to 958 flops a chain, limit one flop apart
  PASS coverage: 15327 flops on the chains shifted, 15327 scan flops in the netlist
  PASS scan_shift (129 s)

On the same database a scratch script found no instance with an unconnected supply pin
and no net named like an instance, the two faults of run G's tree stage that commit
291346d addressed.
