B0 trial: hold and slew ECO on the first pass's routed database
===============================================================

The B0 ECO (specification, B0 revision) is meant for the A0 routed database, which does not
exist yet for the frozen RTL. It was tried on a copy of the first pass's routed database
instead: ``final.odb`` with its SPEF, DEF and GDS and the synthesis netlist, from the RTL of
commit d4676fd and the flow of commit 44b01c5 (runs, first_pass_route). That database misses
A0 targets of its own, setup at SS among them, so the trial shows that the stages work and
how much they change, not a B0 result. ``make b0`` ran with the flow of commit 40d163f at
4 threads.

The repair stages ran to the end. The detailed route of the changed nets did not: the
router passed 12 GB within minutes of its first iteration in each of five attempts and was
stopped there (below). So ``make b0`` did not reach fill, the final database, SPEF and GDS,
nor ``make b0-views``, and no B0 database went through ``signoff``.

Before and after
----------------

Each figure comes from the flow's own OpenSTA session, one mode and one corner a session,
with the B0 constraints. Before the ECO every net takes the first pass's SPEF. After it,
the nets that kept their wires take the same SPEF, and the 4,936 nets that the ECO changed
take placement estimates, since they have no detailed route. Hold in ``func`` is timed
with ``scan_en`` held low, as sign-off does, so the SI paths show in ``shift``.

=================== ============== =============== ============== ==============
figure              func, SS       func, FF        shift, SS      shift, FF
=================== ============== =============== ============== ==============
setup WNS, before   -22.5 ps       +193.1 ps       +715.4 ps      +853.7 ps
setup TNS, before   -255.7 ps (26) 0               0              0
setup WNS, after    +0.6 ps        +193.1 ps       +715.4 ps      +853.7 ps
hold WNS, before    +1.8 ps        -5.5 ps         +16.4 ps       -5.7 ps
hold TNS, before    0              -113.4 ps (101) 0              -7.4 ps (2)
hold WNS, after     +5.4 ps        +2.0 ps         +21.5 ps       +2.2 ps
slew over 100 ps,   10,577 pins    641 pins        5,427 pins     260 pins
before
slew over 100 ps,   17 pins        13 pins         12 pins        12 pins
after
=================== ============== =============== ============== ==============

Endpoint counts are in parentheses. Setup and hold TNS after the ECO are 0 in every column.

The pins over 100 ps at SS in ``func`` sat on 1,423 nets. Of the 17 left, 11 are clock
pins, which the ECO leaves alone because the tree is frozen: the read and write gates of
the four tag macros at 119 to 134 ps, and seven ``entry_row`` flops of bank 7 at 105 to
108 ps. They were over in the first pass too. The other six are output ports. Five are core
response bits at 101 to 127 ps that were already over (up to 156 ps) and are better now.
``l2_req_valid`` reads 192 ps against 111.5 ps before: its driver was upsized against the
A0 wire, and the wire's placement estimate, now that the wire is taken off, is longer. Its
figure after a detailed route is not known.

ECO
---

Each stage is one OpenROAD session, and its summary is in ``build/flow/b0/reports``:

================ =========== =====================================================================
stage            seconds     what it did
================ =========== =====================================================================
``11_eco_slow``  341         SS, ``func``: 755 drivers upsized for slew (24 put back for want of
                             room), then 1,273 buffers and 36 resizes on the 700 nets left; setup
                             from -38.6 ps after those buffers to +1.0 ps with 25 resizes (19 of
                             them a faster threshold) and 10 buffers; 12 hold buffers
``11_eco_fast``  184         FF, ``func``: 612 endpoints under 2 ps of hold slack (152 failing,
                             worst -10.9 ps), 2 drivers one threshold slower, 614 buffers in two
                             passes
``11_eco_shift`` 84          FF, ``shift``: one endpoint, ``l2_credit`` into ``u_l2/credit_in``
                             at -5.7 ps, one buffer
``11_eco_setup`` 108         SS, ``func``: setup at +0.6 ps, nothing to do
``11_eco_route`` 1,200       stopped at 12 GB, below
================ =========== =====================================================================

The slew repair made the fast paths faster, so the FF session found 152 failing endpoints
where the first pass had 101. Most hold buffers went on SI pins, whose drivers are flops,
so the threshold swap found only two drivers it could slow down.

``checks/b0_disturbance.tcl`` and ``checks/hold_buffers.tcl -stepping B0`` on the
database before the detailed route (``11_eco_setup.odb``):

=========================== ====================== ===========================================
figure                      trial                  limit
=========================== ====================== ===========================================
cells added                 1,910
cells resized               788
added and resized           2,698, 2.66%           at most 3% of the 101,460 A0 cells
A0 cells removed            0                      none
A0 cells moved              352
largest move                3 rows, 1.89 um        3 rows (0.81 um) up or down, 2 um sideways
                            sideways
macros and taps moved       0                      none
hold buffers                7,474, 3.93% (6,847,   under 8%
                            3.65% before)
signal nets without wires   4,936
=========================== ====================== ===========================================

Detailed route
--------------

The route stage takes the ECO database with its 4,936 signal nets without wires, and the
router leaves the other nets alone in its first passes. Five attempts, all at 4 threads and
watched from outside every 5 s, were stopped when the stage's resident memory passed
11.25 GiB. The last readings were 12.2 to 12.3 GB:

========================================== ============ ==================== =======
attempt                                    pin access   first pass, stopped  memory
========================================== ============ ==================== =======
inside the FF session, earlier scripts     12.5 min     after about 2 min    12.3 GB
own session, earlier scripts               about 13 min after about 5 min    12.3 GB
own session, hold in passes                about 16 min after about 2 min    12.3 GB
own session, scripts of commit f9ce428     15.3 min     after about 3.5 min  12.2 GB
own session, scripts of commit 40d163f     14.8 min     after about 3.7 min  12.3 GB
========================================== ============ ==================== =======

None reached 10% of its first iteration. The router computes pin access for every one of
the 55,943 instance groups, not only those of the changed nets, and its first iteration
builds workers over the whole die, whose memory grows whatever the number of nets to route.
The first pass's own ECO route, stopped at 30% of its first iteration at 8 threads (runs,
first_pass_route), had used 31 GB by then, by its log. So on this design the router's incremental mode does
not fit in 12 GB, however few nets change.

What could bring it under 12 GB, none of it tried here: holding every unchanged net as a
special net, so that the router sees only the changed ones (sign-off's closing notes,
ECOs, route 20 gates in 17,000 sky130 cells that way in 22 s, from the DEF); or routing the changed nets in windows of
a scratch database cut around them and splicing their wiring back.

What did not run or failed
--------------------------

- The detailed route of the changed nets, and so fill, the final database, its SPEF and
  GDS, ``make b0-views``, the own checks on a B0 final database and a ``signoff`` run. The
  timing after the ECO rests on placement estimates for the changed nets.
- The fill, final, FF report, GDS and view steps were run by hand in a scratch folder on
  the ECO database before its detailed route, only to see that they take the B0 folder,
  constraints and thread count: fill 11 s, final 120 s, the FF report 68 s, GDS 21 s and
  the four view sessions 24 to 73 s. The shift view's SDC carries the 10 ps hold
  uncertainty and the 100 ps data-path limit. With 4,936 nets without wires their
  figures describe no layout, and they were not kept.
- ``signoff validate signoff/sylvanite_sb_b0.toml`` passed: keys, types and limits are
  valid. No check was run with it.
- ``signoff run signoff/sylvanite_sb_b0.toml --early`` on ``11_eco_setup.odb`` (2.5 min,
  ``-j 4``) ended SIGNOFF PARTIAL: lock, placement (taps), exceptions, constrained and
  sdc passed, the last with the 10 ps hold uncertainty in both modes and the B0 SDC's
  limits. The other checks were not run.
- The B0 SDC's 100 ps limit also holds the 11 clock pins above, which the frozen tree
  cannot meet, so ``electrical`` would fail on them in a whole run.
- ``make check-demo-b0-disturbance`` failed on its bad input as it must: one flop moved ten
  rows up gave ``FAIL b0_disturbance: largest move 10 rows up or down``.
