Run L: scan flops without M2 shapes
===================================

Run L built the RTL of commit e3011b3, as run K did, with one change to the flow (commit
8c103c1): every flop kept the ``DFFHQN`` that synthesis chose and took a scan
multiplexer at D, an ``AO22x1`` of the flop's threshold, in place of the kit's scan flop
``SDFH``. It ran from an empty build folder at 8 threads, and the detailed route alone on
12. Figures are the stage summaries in ``build/flow/reports``, the router's own lines and
the placer's, set against run K (`front_k <front_k.rst>`_, `route_k <route_k.rst>`_).

Why
---

Run J's detailed route stalled at 62 violations after iteration 10, and every one of them
that named a cell named an ``SDFH`` (`route_pin_access <route_pin_access.rst>`_). Its
first iterations, which hold most of the route's four hours, leave most of their
violations on M2 (run K: 34,170 of 63,582 after iteration 0, mostly end-of-line keep-out,
spacing and shorts; `route_k <route_k.rst>`_), although an earlier probe had found the
scan flops under fewer of the first iteration's violations than their area share (30% of
45,767 listed, `route_pin_access <route_pin_access.rst>`_). So the change aimed at the
last iterations' stall and at the M2 capacity over the flops; whether it also cut the
first iterations was to be seen. The cell library's abstracts show why the
scan flop weighs on M2 (a count of the M2 rectangles of each cell's pins and obstructions,
by track, made by hand from the kit's RVT cell LEF):

================ ======== ==================================================== ==============
cell             width    M2 shapes on the tracks at y (um from the row's      M2 length per
                          edge), um                                            um of width
================ ======== ==================================================== ==============
``SDFHx1``       1.35 um  0.045: 1.018; 0.081: 0.838; 0.117: 0.275; 0.153:     2.91
                          1.231; 0.189: 0.568 (D, SE and SI pins and
                          obstructions)
``DFFHQNx1``     1.08 um  0.153: 0.806; 0.189: 0.352 (obstructions)            1.07
``AO22x1``       0.49 um  none                                                 0
flop and AO22    1.57 um  1.158 in all                                         0.74
================ ======== ==================================================== ==============

The platform's own flow keeps ``SDF*`` cells from use. On run K the 15,328 scan flops held
38.5% of the cell area, so over a third of the placed area lost most of its in-row M2
tracks, and the router met the pins D, SE and SI on M2 itself, beside the neighbours'
M2 shapes. The multiplexer and the flop have their pins on M1 only, and together they
leave three of those five tracks free over most of their width. The cost is 0.216 um of
row per flop (0.058 um2, 894 um2 in all, 6% of run K's cell area) and one more cell and
net per flop.

Scan insertion in run L
-----------------------

All in commit 8c103c1, since reverted:

- ``flow/scan_insert.tcl`` put an ``AO22x1`` before each flop's D: A1 the functional
  input, A2 ``scan_en_n`` (one ``INVx2`` on the ``scan_en`` net), B1 the scan input, B2
  ``scan_en``. The flop kept its QN function, so the chains inverted as before.
- ``flow/scan_stitch.tcl`` connected B1; timing-driven placement had kept buffers between
  a multiplexer and its flop, which the first try met, so the multiplexer was found
  through buffers.
- The floorplan and scan check found each flop's multiplexer through buffers and the
  multiplexer's roles by the nets on its pins (timing repair may swap the pins of an AND
  pair or the pairs). By hand on this run's ``8_detail_place``: with one multiplexer's
  A2 moved to ``scan_en`` it failed (the flop outside scan, chain 3 broken after 793
  flops); with one multiplexer's B1 and B2 swapped it passed.
- ``checks/scan_shift`` on ``8_detail_place``: 16 chains of 958 flops, every chain
  shifted (61 s); ``make -f checks/checks.mk check-demo-scan-shift`` failed as it must
  (chains 4 and 8 never repeated their input). CI passed on 8c103c1.

Placement
---------

The placer's lines (``7_global_place``, 762 s)::

  [INFO GPL-1005] Routability final weighted congestion: 1.1039
  [INFO GPL-1002] Placed Cell Area            15768.2148
  [INFO GPL-1003] Available Free Area         24562.1095
  [INFO GPL-1004] Minimum Feasible Density        0.5900 (cell_area / free_area)
  [INFO GPL-1011] Original area (um^2): 14368.60
  [INFO GPL-1012] Total routability artificial inflation: 422.44 (+2.94%)
  [INFO GPL-1013] Total timing-driven delta area: 977.17 (+6.80%)

Stages
------

Every stage summary, set against run K's (`front_k <front_k.rst>`_, `route_k
<route_k.rst>`_). Run L shared the machine with two CI runs (during ``9_cts`` and
``10_grt``) and with the route probe below (from ``9_repair`` to ``10_hold``), so its
stage times are upper bounds; ``9_repair`` ran alone for most of its 82 minutes.

============== ============================================ ============================================
stage          run K                                        run L
============== ============================================ ============================================
synthesis      81,023 cells, 143 s                          81,023 cells, 150 s (the same netlist)
9_cts          setup SS -246.7 ps, 88,203 cells, 1,512 s    setup SS -326.1 ps, 105,485 cells, 1,961 s;
                                                            balanced spread 47.7 ps
9_repair       setup SS -2.8 ps, 90,964 cells, 1,865 s      setup SS -4.8 ps, 108,062 cells, 4,931 s
                                                            (566 endpoints, TNS -103.2 ns before)
9_hold_slow    setup SS -2.8 ps, hold SS +12.9 ps, hold     setup SS +0.1 ps, hold SS +38.1 ps, hold
               buffers 2.25%                                buffers 1.76%
9_shift_slow   hold SS +33.7 ps (shift), 96,737 cells       hold SS +47.1 ps (shift), 112,327 cells
10_grt         setup SS -26.1 ps, TNS -200.8 ps (-46.1 ps   setup SS -3.3 ps, TNS -6.8 ps (-84.0 ps
               before repair), no overflow, 1,475 s         before repair), no overflow, 2,375 s
10_hold        setup SS -26.1 ps, TNS -211.4 ps, hold FF    setup SS -23.0 ps, TNS -97.9 ps, hold FF
               +5.5 ps, 98,910 cells, 14,362.3 um2, hold    +12.1 ps, 114,319 cells, 15,331.0 um2, hold
               buffers 2.30%, insertion spread 55.3 ps      buffers 1.77%, insertion spread 56.3 ps
============== ============================================ ============================================

The multiplexer's delay on every D path cost setup before repair and saved hold: fewer
hold buffers, more hold margin in both modes, and a smaller TNS after global route. It
cost 15,409 cells (15%) and 969 um2 (6.7%) at ``10_hold``, and timing repair after the
tree took 82 minutes against 31, from 566 endpoints at -217.7 ps; the synthesized netlist
is unchanged. From synthesis to ``10_hold`` run L took 3 h 21 min, run K 1 h 53 min
alone.

Route probe on the clock-tree database
--------------------------------------

To judge the router before timing repair ended, ``make route-probe PROBE_STAGE=9_cts``
(8 threads, beside the flow's stages) routed ``9_cts`` globally with the flow's pin
access and layers, without repair (no overflow, 1,123,308 um), and ran the detailed
router's first iteration alone::

  [INFO DRT-0199]   Number of violations = 70627.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    469      0    408      0     95      0     15      0
  EOL                  0   2838      0    444      0    459      0     32      0     12      0      1
  Metal Spacing     6594   7361      0   6482      0   1111      0    111      0     53      0      2
  Recheck              2   6899      0   4349      0   1591      0    325      0     61      0      8
  Short                0   4827    131   2241     32   1088     32    242     10    262      5      0
  eolKeepOut           0  17748      0   1993      0   2057      0    171      0     63      0      3
  [INFO DRT-0267] cpu time = 10:09:04, elapsed time = 01:22:58, memory = 31501.48 (MB), peak = 32930.04 (MB)

``flow/drc_cells.py`` on the router's report, which lists 43,643 markers of the 70,627
counted::

  kind                       cells  area % violations  viol. %  ratio
  flop (DFFHQN)              15328   31.24      10578    24.24   0.78
  AND-OR (AO22), the scan multiplexers among them   19163   17.73       9496    21.76   1.23
  clock gate (ICG)            1661    3.26       1406     3.22   0.99
  delay cell (HB*xp67)        1971    1.02        217     0.50   0.49
  buffer                     13224    8.49       1014     2.32   0.27
  logic                      46167   34.60      12354    28.31   0.82
  no cell                        0    0.00       8191    18.77      -

  flop (DFFHQN): Metal Spacing M1 3802, Short M2 1142, Metal Spacing M3 948, Metal Spacing M2 943
  AND-OR (AO22), the scan multiplexers among them: Lef58EolKeepOut M2 3172, Recheck M2 1352, Short M2 1135, Lef58SpacingEndOfLine M2 1090

.. image:: scan_mux_probe_drt0.png

Violations per 2 um bin (``flow/drc_map.py``), from dark (none) to yellow (12 or more),
macros outlined: spread over every area that holds cells, as on the earlier runs.

What the probe shows:

- M2 did not lose violations: 39,673 on M2 against run K's 34,170 on ``10_hold``. The
  multiplexers took the flops' place as the cells with the most M2 end-of-line keep-out
  (ratio 1.23): each AO22 has four input pins on M1 side by side, and each of them is
  reached through its own V1 and M2 stub.
- M1 spacing is new: 6,594 against 332, 3,802 of them naming a flop, with markers one
  nanometre tall between the flop's own M1 and a net's M1 shape at its pin.
- The database differs from run K's ``10_hold`` (no timing repair and no hold buffers:
  111,023 cells against 98,910), and the probe shared the machine, so its time (1 h 23
  min at 8 threads, 10 h 9 min of CPU against run K's 9 h 41 min at 12) is not a
  like-for-like figure; the route below is.

Detailed route
--------------

``make -f flow/flow.mk route`` on ``10_hold``, 12 threads, with the machine to itself, as
run K's route (`route_k <route_k.rst>`_)::

  [INFO DRT-0199]   Number of violations = 69937.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
  CutSpcTbl            0      0      0      0    627      0    366      0     91      0     12      0
  EOL                  0   2784      0    512      0    481      0     35      0     17      0      2
  Metal Spacing     6458   7779      0   7083      0   1154      0    105      0     73      0      3
  Recheck              3   5066      0   3290      0   1429      0    386      0    122      0     30
  Short                0   5063    178   2528     55   1240     40    273     17    273      7      0
  eolKeepOut           0  17388      0   2402      0   2345      0    144      0     69      0      6
  [INFO DRT-0267] cpu time = 10:06:50, elapsed time = 00:53:04, memory = 31772.19 (MB), peak = 34168.95 (MB)

=========================== ================= =================
after the first iteration   run K             run L
=========================== ================= =================
violations                  63,582            69,937
on M2                       34,170            38,081
M1 spacing                  332               6,458
elapsed, 12 threads         50 min 24 s       53 min 4 s
CPU time                    9 h 41 min        10 h 7 min
peak memory                 32.7 GB           34.2 GB
=========================== ================= =================

The route was stopped in its second iteration, since that iteration (70 minutes on run K)
could not end before the session's hand-in.

Outcome
-------

The scan multiplexer did not make the detailed route shorter: its first iteration left
10% more violations in 5% more time, with M2 as loaded as before and a new class of M1
spacing at the flops, and the rebuild to ``10_hold`` took longer (timing repair after the
tree 82 minutes against 31) with 15% more cells. Whether it would have removed the stall
of run J's last iterations on the scan flops' M2 shapes was not reached. The flow
returns to ``SDFH`` (commit 2cbe383 reverts 8c103c1; the route probe's change for a
clock-tree database stays). The cell counts above come from the version of
``flow/drc_cells.py`` in 8c103c1, which named the DFFHQN and AO22 kinds.

The first iteration's cost follows the cells, and neither kind of scan flop explains it.
What the two probes and the routes share: violations per 5 um window rise with the
window's cell density (42.5 at 50 to 60%, 52.0 at 60 to 70% on this probe), and most
cell area sits at 60 to 80% while the core off the macros averages 56% (`route_k
<route_k.rst>`_). The levers left are those of that record: fewer cells for the same
function, and less wire in the crowded windows.
