First full pass: routing, GDS and sign-off
==========================================

The first pass through the back end, on the RTL of commit d4676fd, from the database after
hold repair on routed wires (``10_hold``, runs, first_pass_progress) through detailed
routing, fill, the final database, GDS, the hand-off views and a whole ``signoff`` run.
Flow scripts of commit 44b01c5, 8 threads. ``make views ECO=0`` took fill from the
detailed route as it stood, because the ECO's own detailed route could not finish in the
time left (below).

.. image:: first_pass_route.png

The routed block without fill and supply nets: 224.10 x 150.93 um, the bank row across the
middle, the tag macros at the north-east and the register block's pins on the west edge.

Routing
-------

Global routing repaired setup on routed wires (SS setup -75.9 ps and TNS -856 ps before,
+0.5 ps after), and hold at FF followed in its own session, which left setup at SS at
-12.8 ps (TNS -49.7 ps) and hold at +3.1 ps at SS and +5.8 ps at FF, with 6,847 hold
buffers (3.65% of the cell area). Detailed routing then took 3 hours 23 minutes and
34.3 GB at its peak:

=================== ========= ========= ========= ========= ========= ========= =========
iteration           0         1         2         3         4         5 to 7    8
=================== ========= ========= ========= ========= ========= ========= =========
violations          42,908    8,995     7,063     227       32        9, 6, 6   0
minutes             47        62        50        31        4         4         5
=================== ========= ========= ========= ========= ========= ========= =========

Most first-iteration violations were on M2 (end-of-line keep-out 13,758, shorts 4,374,
end-of-line 2,780) and M3. The route has 738,497 um of wire and 1,128,260 vias, none above
M7. An earlier route of the same database, stopped in its sixth iteration, had reached the
same counts, iteration by iteration. The global-route layer adjustments of runs, cts_balance,
which move a quarter of the M2 demand upward, are meant to shorten this.

=============================== ================ ================ ================
figure                          10_hold          11_drt, final    bound
=============================== ================ ================ ================
setup WNS at SS                 -12.8 ps         -22.5 ps         0
setup TNS at SS                 -49.7 ps         -255.7 ps        0
hold WNS at SS                  +3.1 ps          +6.8 ps          0
hold WNS at FF                  +5.8 ps          -0.5 ps          0
setup WNS at FF                                  +193.1 ps        0
insertion at SS, all flops      305 to 391 ps    278 to 360 ps
insertion at FF, all flops                       186 to 239 ps
router violations                                0                0
=============================== ================ ================ ================

The stage figures above are the flow's own, from OpenROAD's extraction of the routed
database. Sign-off's figures follow.

ECO
---

The ECO stages (``flow/eco_repair.tcl``) ran on the routed database. The SS session
repaired 44 slew violations (36 buffers), brought setup from -22.3 to +1.3 ps with 29
resized cells, one buffer and one clone, and changed 68 cells in 130 s. The FF session
found 251 hold endpoints under the 6 ps margin and added 254 hold buffers. Its detailed
route reached 30% of its first iteration in 10.5 minutes with 1,376 violations, and was
stopped for time: every region of the die is searched again, and the new cells stand on
the wires of their neighbours. The ECO is therefore not in this pass, whose database
keeps the setup and hold misses above. Next time, hold at FF needs the margin before
detailed routing, so that an ECO carries only setup and slew fixes, and the new cells
need their neighbours' wires taken off before the router starts.

Sign-off
--------

``signoff run signoff/sylvanite_sb.toml --record -j 11`` on the final database, both modes,
at SS, TT and FF, took 24 minutes and ended SIGNOFF FAIL: 23 checks passed, five failed,
and frozen, antenna, rebuilt, levels and faults had nothing to judge. The figures went
to ``runs/signoff.csv``; the sign-off of run N (`route_n <route_n.rst>`_) has since replaced them.

================ ======================================================================
check            result
================ ======================================================================
slack            FAIL. Setup in func at SS -22.5 ps, 26 of 31,236 endpoints, TNS
                 -255.7 ps. Hold in func at FF -2.3 ps (6 endpoints, scan inputs), in
                 shift -11.7, -8.1 and -10.8 ps at SS, TT and FF (1 to 33 endpoints, at
                 AXI4-Lite inputs into the register block)
electrical       FAIL. 124 pins over the 150 ps slew limit at SS (worst 185.3 ps at
                 ``core7_rsp_data[27]``), one at TT and FF; 27 input ports meet logic
                 without a buffer
clocks           FAIL. 66 of 15,009 flop clock pins over 60 ps of slew at TT (worst
                 105.3 ps); the other eleven items passed
drc              FAIL. 124 markers of M6.W.2 (M6 wider than 640 nm across its
                 direction) on 74 of 368 windows; 34,441 markers in 17 rules that stock
                 blocks also break are not judged
structure        FAIL, then PASS. The AXI4-Lite byte offsets (``axil_araddr[1:0]``,
                 ``axil_awaddr[1:0]``) are unread and the low bit of BRESP and RRESP is
                 constant, by design. Listed under ``[[allow]]`` with their reasons,
                 ``--only structure`` passed.
routing, lvs     PASS: no router marker, no open or short; metal traced to every pin
ir, power        PASS: static drop VDD 2.42% (15.3 mV) and VSS 1.60%; 63.1 mW over the
                 workload window, macros included
function, logic  PASS: bench, coverage, mutants (30 of 30, 19 of 20 control, one
                 survivor explained in bench_mutants), gatesim on both netlists, equiv,
                 rtl, crossings, size
others           PASS: lock, placement, macros, grid, corners, parasitics, sdc,
                 constrained, exceptions, goals
================ ======================================================================

The worst setup path runs from the tag unit's registered hit (``u_tags/hit_slot[24]``)
through three placement buffers (fanout 47) and 13 gates of the slot decode to a clock
gate's enable. The gate's clock arrives 245 ps after the edge at SS, the launching flop's
365 ps, so the clock-gating check loses 120 ps to the tree. This is the snoop loop that
the plan singles out, and the clock-gated RTL puts the slot groups' own gates on it.

The M6 markers come from the power grid. ``add_pdn_connect`` joins M5 to the M8 straps
with via stacks, whose M6 pads span the 1.6 um height of the strap, and M6 may be at most
640 nm wide across its direction. The stacks need at most a few rows of cuts, or M7 straps
to land on.

Own checks on the final database with its SPEF (``make checks``):

================= ===================================================================
check             result
================= ===================================================================
scan_shift        PASS: 16 chains of 938 to 939 flops, every chain shifts
four_state        PASS: no unknown control output after reset
clock_skew        FAIL: 92.6 ps at SS (limit 80), 59.3 ps at FF; banks 4 and 6 clocked
                  86.7 and 86.1 ps before their latest feeding flop at SS
slvt_share        PASS: 9.5% of the standard cells
hold_buffers      PASS: 3.65% of the cell area (6,847 BUFx2)
outline           FAIL: die aspect 1.4848, 1.01% from 3:2; core 0.06%; 53.97% at
                  synthesis
idle_power        FAIL: 59.7%, idle 12.35 mW (leakage 2.38 mW) against 20.67 mW in the
                  workload, standard cells at SS with the routed parasitics
================= ===================================================================

Every failing item is listed in signoff/pending with its figure. Nothing here has been
rerun on the frozen RTL.

Run times
---------

================= ========= ================= =========
stage             seconds   stage             seconds
================= ========= ================= =========
synthesis         about 240 9_hold_slow       97
floorplan to grid 99        10_grt            328
scan insertion    13        10_hold           120
global placement  440       11_drt            12,811
detailed place    15        fill              11
9_cts             203       final             150
9_repair          408       GDS               21
9_hold_fast       265       sign-off          1,446
================= ========= ================= =========
