Clock-tree balancing and routing layers
=======================================

The first pass missed the core-domain skew bound at SS: 97.5 ps against 80 (62.2 ps at
FF), on the database after hold repair. These runs start from the same placed database
(RTL of commit d4676fd) and go through the clock tree, repair, hold repair, global routing
and hold repair on routed wires, at 4 threads, so their figures differ slightly from the
recorded 8-thread runs. Detailed routing was not run.

Cause
-----

The free branch of the tree arrived at SS within 359 to 387 ps, while the gated branches
spread from 326 to 423 ps. The tree builder pads each gated branch with delay buffers up
to its slowest branch, 51 of them here. With its debug output, each branch's latency
before padding was compared with what it got. The builder counts about 20 ps for a delay
buffer, and each one adds 25 to 35 ps at SS, so a branch 40 to 50 ps short received 73 ps
and one 60 to 70 ps short received 116 ps. Building the tree with only SS loaded gave the
same 51 buffers and 95.6 ps. The gates' own delay (27 to 40 ps), cluster sizes, the wire
layer and the ``axil_clk`` branch were ruled out.

Fix
---

``flow/cts.tcl`` now corrects the gated branches after the tree is built, in rounds, from
the SS arrivals. Delay buffers above late gates come out, a late gate on a delay buffer
moves to its input, and once nothing can move, early gates get a tree buffer in front. No
flop may end up earlier than the earliest one. Of the 51 delay buffers, 27 remain, and 35
buffers were added. The macro clocks keep their place on the register tree and now arrive
5.7 to 11.5 ps ahead of their earliest feeding flop at FF (-1.5 to +10.2 ps before).
Hanging gates on other tree buffers, and moving gates up from the H-tree buffers, were
tried and made the spread worse (up to 188 ps).

``checks/clock_skew.tcl``, placement parasitics:

==================== ============== ============== ========================
database             SS (ps)        FF (ps)        worst macro offset (ps)
==================== ============== ============== ========================
9_cts, before        97.5           62.2           84.0, two banks fail
9_cts, after         47.2           32.1           49.5
9_hold_slow, after   47.2           32.1           49.7, PASS
==================== ============== ============== ========================

Insertion at SS went from 326 to 423 ps to 348 to 395 ps, and at FF from 213 to 275 ps to
225 to 257 ps. With global-route parasitics (a scratch measurement, not the project's
check), the spread was 97.8 ps before and 52.4 ps after at SS, and 63.7 ps and 43.0 ps at
FF.

=================== ==================== ==================== =====================
stage               setup WNS at SS      hold WNS             hold buffers
=================== ==================== ==================== =====================
9_cts               -88.8 to -110.5 ps   FF -117.1 to -125.3  none
9_repair            +0.2 to +0.1 ps      FF -118.3 to -126.6  none
9_hold_slow         +0.2 to +0.1 ps      SS +6.1 to +14.9     3.11% to 3.27%
=================== ==================== ==================== =====================

Routing layers
--------------

Detailed routing of the first pass met most of its 42,900 first-iteration violations on M2
(end-of-line keep-out, shorts) and M3, while M5 to M7 were little used. Three global-route
settings were compared on the new tree, each followed by hold repair on routed wires:

=============================== ============================ ============================= ======== ==========
adjustment M2/M3/M4/M5/M6/M7    demand M2 to M7 (thousands)  10_hold SS setup, TNS, hold   FF hold  skew at SS
=============================== ============================ ============================= ======== ==========
0.25 on every layer (before)    320 381 286 132 138 17       -16.2, -63.6, +16.6 ps        +5.4     54.7 ps
0.55/0.45/0.2/0.15/0.15/0.15    205 313 346 202 188 31       -18.4, -99.2, +15.9 ps        +5.6     83.5 ps
0.45/0.35/0.15/0.1/0.1/0.1      242 344 328 163 171 16       +0.4, 0, +15.8 ps             +5.0     52.4 ps
=============================== ============================ ============================= ======== ==========

The heavier setting pushed wiring onto M4, and one leaf clock net's route grew from 87 to
196 um, about 50 ps. The third setting is kept: M2 demand falls by 24% and M3 by 10%, with
no overflow, and hold buffers take 3.72% of the cell area (``checks/hold_buffers.tcl``
passes). Its effect on detailed routing time and violations is not yet known.

Open: the new RTL with its clock gates (runs, place_clock_gating) has not been through this
tree. The balancing assumes 30 ps for an added tree buffer and names the ``axil_clk`` gate.
One gated branch's leaf buffer stands about 50 um from its flops and is sensitive to
routing.
