Run M: run K's flow rebuilt, its detailed route on 14 threads, and the routed-database sessions tried on run L's first-iteration route
=======================================================================================================================================

Run M is run K again (RTL of commit e3011b3, the kit's scan flop ``SDFH``) with the flow of
commit cb65d78: run K's flow (`route_k <route_k.rst>`_) with the route probe of 5387147,
which no stage before the detailed route reads, and the detailed route on 14 threads in
place of 12. It was built with ``make -f flow/flow.mk route`` on the machine of runs K and
L, whose build folder still held run L's databases: synthesis and the floorplan stages had
the same inputs and were kept, and every stage from ``6_scan`` on ran again, on 8 threads.
Figures are the stage summaries in ``build/flow/reports`` and the router's own lines.

While the front end ran, the sessions that follow the detailed route were run by hand, on
4 threads, on the one detail-routed database of this RTL on the machine: run L's, after the
first iteration of its route probe (`scan_mux <scan_mux.rst>`_), with its 43,643 listed
violations. That database is not the design that ships (its flops have a scan
multiplexer, and its wires still hold the first iteration's shorts), so its figures judge
the scripts, not the design.

Rebuild
-------

Every stage summary repeated run K's to the digit:

============== ==========================================================================
stage          figures (the same in `route_k <route_k.rst>`_ and `front_k <front_k.rst>`_)
============== ==========================================================================
9_cts          setup SS -246.7 ps, 88,203 cells, 1,776 s
9_repair       setup SS -2.8 ps, TNS -14.6 ps, 90,964 cells, 1,677 s
9_vt           leakage at SS 1.020 mW before, 0.370 mW after, 93,610 cells, 769 s
10_grt         setup SS -26.1 ps, TNS -200.8 ps (-46.1 ps before repair), hold SS
               +13.2 ps, no overflow, 1,514 s
10_hold        setup SS -26.1 ps, TNS -211.4 ps, hold FF +5.5 ps, 98,910 cells,
               14,362.3 um2, hold buffers 2.30%, insertion spread at SS 55.3 ps, 112 s
============== ==========================================================================

From the first stage that ran (``6_scan``) to the start of the detailed route took 1 h
54 min, with the sessions below and a CI run beside it.

Detailed route
--------------

The detailed route started at 08:07 on 14 threads (``flow/detail_route.tcl``, to iteration
10, with a snapshot after each iteration). Its own lines, against run K on 12 threads
(`route_k <route_k.rst>`_) and run J on 12 (`route_pin_access <route_pin_access.rst>`_)::

  iteration 0: Number of violations = 63582.  cpu time = 07:31:33, elapsed time = 00:33:51, peak = 33242.47 (MB)
  iteration 1: Number of violations = 14872.  cpu time = 14:17:00, elapsed time = 01:03:37, peak = 37107.77 (MB)
  iteration 2: Number of violations = 13029.  cpu time = 13:47:00, elapsed time = 01:01:31
  iteration 3: Number of violations = 1453.   cpu time = 09:13:20, elapsed time = 00:41:12
  iteration 4: Number of violations = 292.    cpu time = 03:44:23, elapsed time = 00:17:26

The first two counts are run K's to the digit, so the thread count did not change the
route; iteration 0 took 34 min against 50, iteration 1 64 against 70. Run J's route, on
the previous RTL, stood at 14,304, 1,801 and 401 after iterations 2 to 4 (52, 39 and 19
min).
The table after iteration 3::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
  CutSpcTbl            0      0      0      0     27      0      2      0      0
  EOL                  0     46      0     10      0      4      0      1      0
  Metal Spacing       26    382      0    298      0     45      0      5      1
  Recheck              0     17      0     24      0      7      0      0      0
  Short                0     88      1     54      0     34      0      0      0
  eolKeepOut           0    315      0     34      0     26      0      6      0

Iterations 5 to 10 left 106, 81, 73, 71, 71 and 69 violations, about 4 min each. The
stage ended after iteration 10 in 15,205 s (4 h 13 min) and wrote ``build/flow/11_drt.odb``
and its SPEF; its summary: setup at SS -32.1 ps, TNS -1,134.5 ps, hold at SS +12.1 ps, 69
router violations, no antenna violation, 98,910 cells. The session had to end then, so the
ECO, fill, GDS, sign-off, the own checks, b0-room, B0 and the views were not run; the
routed database stays in the build folder, where the ECO's stages can start from it if the
machine and its cache are kept.

The routed-database sessions on run L's first-iteration route
-------------------------------------------------------------

Run by hand from the flow's scripts with the flow's environment (``FLOW_DIR`` a folder of
their own, not a flow target), each in its own session:

==================================== ======== ======== =========================================
session                              time     memory   result
==================================== ======== ======== =========================================
extraction (``detail_route.tcl``)    117 s    2.2 GB   SPEF written; setup at SS -1,554.2 ps,
                                                       hold at SS -94.0 ps on these wires
ECO, SS session                      5 s      0.4 GB   stopped: GRT-0222, no technology read
(``flow/eco_slow.tcl``, commit                         (the routing layers' derating was read
cb65d78)                                               before the database)
ECO, SS session (commit cd1efd3)     cut      --       slew repair: 654 violations, 321 cells
                                     after             resized, 766 buffers; setup repair
                                     50 min            started on 1,400 endpoints at -236 ps
                                                       and had not ended its first pass
ECO, shift session, from the route   250 s    5.1 GB   FF hold in shift -6.0 to +5.6 ps with
                                                       3 cells; the port budgets took
                                                       ``u_core_sync/gen_gate_copy.reset_stage``
ECO, func FF session, after it       187 s    3.4 GB   hold at FF -58.8 to -5.9 ps (changed
                                                       nets estimated), 4,886 cells
                                                       changed; the nets of the first 100
                                                       listed violations freed (41 nets); no
                                                       global-route overflow
fill                                 8 s      1.1 GB   passed
final database and SPEF              124 s    2.4 GB   written; the summary stopped on
                                                       ``insertion_summary``, which counts the
                                                       ``SDFH`` flops that run L has not
b0-room, four sessions, each         about    2.5 GB   ran (figures of no use on these
                                     90 s              wires)
views: three timing views, two SDC   70 s     --       written; the SDC step's GDS copy
                                     each,             failed, since the GDS was streamed
                                     37, 23 s          after the views here
GDS stream (``do-gds``)              26 s     1.2 GB   written, 192 MB
B0, SS session                       cut      --       loaded the A0 database with its
                                     after             extraction and was repairing slew when
                                     15 min            cut
==================================== ======== ======== =========================================

The one flaw of the flow that this found, the routing layers read before the database in
every A0 ECO session, is mended in commit cd1efd3. The ECO's SS session cannot be judged on
wires that leave setup at -1.5 ns; on run J's routed database it took 317 s
(`eco_signoff_j <eco_signoff_j.rst>`_).

A whole ``signoff run signoff/sylvanite_sb.toml -j 6`` ran on that final database and GDS
(a separate checkout whose ``build/flow`` held them, at nice 19 beside the front end, 37
min). Its verdict was SIGNOFF FAIL, as it must be on first-iteration wires: slack, slew
(49,024 pins, on nets that the shorts join), routing and LVS (2,093 shorts), DRC on 69 of
345 windows, IR drop (VSS 3.58%, VDD 3.23% at 81.7 mW, against 59.1 mW on run J), and
clock slew at TT (12 of 15,328 flop clock pins over 60 ps, worst 68.1 ps). On this RTL's
netlist, which the multiplexer does not touch, it found:

- ``crossings``: every synchronizer item passed, and the command asks for the pending row
  to be removed. The row stays, since run J, the shipping flow's last routed database,
  failed it, and run M's is not yet signed.
- ``clocks``: no port-register skew item failed on these wires (its pending row, too, was
  flagged), while run J's failed.
- the bench, coverage, mutants, equivalence, power, gate-level simulation, SDC,
  exceptions, constraints, grid and macros groups passed.

Not run on run M: the ECO, fill, GDS, sign-off, the own checks, b0-room, B0 and the views.
