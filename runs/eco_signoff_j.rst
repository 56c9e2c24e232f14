Run J: the ECO on the routed database and its sign-off misses
=============================================================

Run J's routed database (``11_drt.odb`` and its extraction, RTL of commit 4f2f994, see
`route_signoff_j <route_signoff_j.rst>`_) went through ``make eco`` again, with the ECO
scripts of commit c84923f (8 threads; the detailed route of the last session on 12). The
figures are the stage summaries in ``build/flow/reports``, the logs of the stages and a
few probes: short OpenROAD sessions on the same databases, outside the project's files,
named below with what they read. No ECO database reached fill or sign-off in this run.

Why the first ECO overflowed
----------------------------

The first ``make eco`` of run J (flow of commit 5b257c0) stopped in its SS session on a
global-route overflow of 76 after ``repair_design`` had found 1,498 slew violations and
inserted 1,730 buffers in 1,213 nets. Its log also warned ``EST-0027 no estimated
parasitics. Using wire load models.`` before each repair: ``read_spef`` feeds the timer,
but the resizer keeps its own source of estimates, and without one it times every net it
changes with wire load models.

A probe on ``11_drt.odb`` with its extraction at SS (placement estimates first, the
extraction read over them) counted pins over each slew bound:

========== ========= ===========================================================
bound (ps) pins over note
========== ========= ===========================================================
150        112       the A0 limit; equal to sign-off's count at SS
135        254
120        548
110        1,321
100        5,595     B0's limit
97.5       8,469     35% under 150, the pre-route stages' target: 1,492 data nets
                     and 64 clock pins
========== ========= ===========================================================

So the count itself was right: the ECO aimed at 97.5 ps, the pre-route stages' target,
and repaired every data net between B0's and A0's limits on the routed database. The
global route's estimates before the detailed route had held all of them under 97.5 ps.

Changes (commit c84923f)
------------------------

- Every net is estimated from placement before the extraction is read over it, so the
  resizer has a source of its own; nets that an earlier session changed, which have no
  wires and stale entries in the extraction (STA-1651), are estimated again.
- Slew aims 20% under the A0 limit (120 ps) and leaves the nets between 100 and 120 ps to
  B0.
- No buffer is removed in setup repair: with the estimates in place, ``repair_timing
  -setup`` stopped at once with ``GRT-0703 No segment was found in the routing that
  connects to the pin position``, the global router's merge of two routed nets.
- A shift session repairs hold with the shift constraints (see below).
- The overflow of the ECO's global route is reported and no longer stops the stage; the
  detailed route and the routing check judge what it leaves.
- The detailed route starts again after DRT-1231 with the wires of the failing pins'
  nets taken away, up to four times.

Sessions
--------

================ =========================================================================
session          result
================ =========================================================================
SS, func         ``repair_design``: 140 slew violations, 47 cells resized, 109 buffers in
(317 s)          108 nets. ``repair_timing -setup``: 216 endpoints, WNS -68.1 to +0.3 ps
                 (flow estimate for the changed nets), TNS -3,314 ps to 0, 112 cells
                 resized (19 larger, 93 to a faster threshold), 27 buffers, 19 pin swaps.
                 Hold at SS: 1 buffer, WNS 11.5 to 15.2 ps. 289 cells changed, 623 nets,
                 global-route overflow 4 (at most 1 on any edge). 100,045 cells.
shift, SS and FF hold before the repair -0.2 ps (FF), after it +10.9 ps at FF and +48.9 ps
(73 s)           at SS; 2 cells changed, no overflow. With FF alone the same session saw
                 +2.0 ps before its repair.
func, FF         655 nets without wires estimated again; 53 endpoints under the 5 ps
                 margin, 77 hold buffers. Then the detailed route.
================ =========================================================================

The detailed route of the last session did not finish:

- Round 1 stopped 8 minutes into iteration 0 with DRT-1231 on two pins of untouched flops
  (``gen_port[7].u_port/slot_first[62]`` D, ``gen_bank[7].u_bank/entry_word[233]`` SE).
- Round 2, with those two nets freed, reported 17,333 violations at 30% of iteration 0 and
  27,129 at 60%, and stopped at about 70% on DRT-1231 at a third flop
  (``u_tags/gen_refetch[1].u_refetch/entry_valid[0]`` SI).
- Round 3 passed pin access, ended iteration 0 after about 55 minutes with 71,445
  violations (peak 36.6 GB), and was stopped by hand in iteration 1, without a database,
  since the full route's iterations 1 to 3 had taken more than an hour each.

Iteration 0 took longer than in the whole detailed route (48 min 27 s) and ended with
more violations (71,445 against 67,152), so the router took every net afresh from its
guides, not only the changed ones. A routed-database ECO needs a detailed route
that keeps the wires of the untouched nets; that is open.

Hold in shift: the reference pin
--------------------------------

Sign-off failed hold in shift at FF by 13.4 ps at the AXI4-Lite address inputs, where the
flow's FF session saw +2.0 ps. Both read the same SDC, whose port budgets count from the
clock pin that ``at_mean_arrival`` picks: the register clock pin nearest the registers'
mean arrival at every loaded corner. Sign-off's shift timing at FF
(``build/signoff/sylvanite_sb/timing/shift/FF``) took
``gen_port[0].u_port/slot_way[20]`` CLK, which arrives at 271.7 ps against a mean of
293.9 ps, so every input there counts from 22 ps before the mean. A probe on
``11_eco_shift.odb`` with FF alone picked ``u_desc_table/reg_wr_refused`` CLK, and read
+13.3 ps of hold (+14.6 ps with the SDC read again after the parasitics). Loading SS and
FF moved the session's figure from +2.0 to -0.2 ps, not to sign-off's -13.4 ps, so the
session does not yet pick sign-off's pin, and shift hold at the inputs stays open.

Clock slew at the free-clock chains
-----------------------------------

The two worst pins of sign-off's slew check, ``clkpad_931748/A`` (260.3 ps at SS) and
``clkpad_1031749/A`` (248.4 ps), are the first delay cells of two free-clock chains. A
probe of ``11_drt.odb`` showed both on ``clknet_leaf_76_clk``, a leaf of 14 pins that
spans 21.7 to 196.0 um in x and 16.5 to 122.0 um in y: six macro branch buffers beside
the bank row and the delay chains of six free-clock middle buffers across the die. The
tree had let each middle buffer take any of its 40 nearest tree buffers. The ECO does not
touch clock nets; the clock tree of flow commit 70e90e6 limits the choice to 40 um, and
run K builds it (`front_k <front_k.rst>`_).

B0 room (``make b0-room``, commit 7a474e2)
------------------------------------------

The corrected script on run J's final database without ECO (the database of
route_signoff_j), with B0's constraints:

====== ====== ========================= ================== ==============
mode   corner pins over their limit     hold endpoints     hold WNS (ps)
                                        missing
====== ====== ========================= ================== ==============
func   SS     5,595                     0                  +6.5
func   FF     282                       55                 -14.8
shift  SS     558                       0                  +43.9
shift  FF     57                        2                  -3.0
====== ====== ========================= ================== ==============

The budget is 2,997 changes (3% of 99,920 instances without fill and taps), half of it
1,498. The 5,595 pins at SS lie on fewer nets than the 1,492 data nets and 64 clock pins
that the probe above found over 97.5 ps: about the half budget if each net takes one
change. The A0 ECO's 120 ps target
would take the nets over 120 ps out of that count. The hold counts at shift FF rest on
the flow's reference pin, whose fault is described above.
