Run N: the allocator's turn rule, shift-mode gate views and a new floorplan, rebuilt from synthesis
===================================================================================================

Run N builds the RTL of commit 4d47562 with the flow of commit 06609c8 from an empty build
folder on a new machine (``make -f flow/flow.mk route``, 8 threads, the detailed route on
14). It carries every change since run M in one layout:

- RTL: the allocator keeps a candidate's turn while it waits only for a credit or a
  refetch (specification, Allocation and RTL freeze).
- floorplan: row pieces narrower than 5.724 um are dropped.
- shift mode: the flow's shift sessions read clock gate views that pass the clock.

Figures are the stage summaries in ``build/flow/reports`` and probes run by hand on the
stage databases, named below.

Allocator
---------

With a credit every second cycle, the pick moved on at every judgement, so the same four
of eight ports were always judged in the cycles without a credit. The bench's ``latency``
run now has a second phase after a fresh power-on reset: eight unit-stride streams, the
fill channel full and each credit returned on the edge after its fill's beat 1, and every
port's share over a 4,096-cycle window.

=============== ======================================= ========================
RTL             per port, elements per cycle            in all
=============== ======================================= ========================
74fc227         0.0215, 0.9990, 0.0000, 0.9893,         3.9973, BENCH FAIL
                0.0078, 0.9734, 0.0215, 0.9849
4d47562         0.5027, 0.5039, 0.4990, 0.5037,         4.0000, BENCH PASS
                0.4978, 0.4995, 0.5042, 0.4893
=============== ======================================= ========================

Every other bench figure is unchanged but the shared-set workload, 3.9092 elements per
cycle against 3.9102. The ``sets_five`` run gained a phase with credits let out one at a
time, which holds the rest of the rule: a waiting candidate is judged in every cycle, a
port refused for its set gives up its turn, and a port whose head is evicted while its
next record is the candidate asks for the head first. Copies of the allocator with each of
these terms removed fail it. A fourth copy, without ``!candidate_rehome`` in the eviction
term, passes every run and is equivalent: a scratch k-induction proof (not in the tree) on
the allocator alone, with the RTL's assertion that no eviction names a port that already
holds an evicted head taken as an assumption, holds, and fails without it. Coverage is 942
of 942 lines and 407 of 407 branches, and the mutants 30 of 30 and 18 of 20 in control
logic (survivors 101 and 102, two clock-gate enables stuck at 1).

A scratch sweep that reads signals inside the block found a case that the rule does not
cover: when a port's next record is picked in the very cycle in which its head is
evicted, the record becomes the candidate before the evicted head is seen, and can be
granted first. It showed in 8 of 64 timings, and in 3 of them the wrong order reached
the L2 pins. The allocator before 4d47562 has the same window, by reading its RTL. The
specification (Eviction of an idle head) says that the head is offered first, so this is
an open fault of the RTL, not mended here, and no bench run holds it.

Floorplan
---------

The allocator change added 8 um2 at synthesis (17,548.8 um2), so the core grew one site,
to 220.806 x 147.150 um, and bank 7 moved one site east. ``5_pdn`` then stopped::

  [ERROR PSM-0069] Check connectivity failed on VDD.

The 320 unconnected cells lay in the 4.3 um strip between bank 7's halo and the core's
east edge, which the M5 straps (5.4 um pitch) crossed with VSS but not VDD. With the core
forced back to run M's 220.752 um the grid passed, so the fault is one of rounding. Row
pieces narrower than an M5 strap pitch and one strap pair (5.724 um) are now dropped, and
the strips beside banks 0 and 7 hold no rows: 1,721 rows and 24,361 um2 of row area
against 2,041 and 24,732.

Hold in shift
-------------

On run J, sign-off failed hold in shift at the AXI4-Lite inputs (-13.4 ps at FF) where
the flow saw +2.0 ps (`eco_signoff_j <eco_signoff_j.rst>`_). In shift, ``scan_en`` and
``test_mode`` hold SE of every clock gate at 1, and OpenSTA then disables the gate's plain
CLK to GCLK arc by that constant (``report_disabled_edges``: ``CLK GCLK constant SE=1``)
and keeps only the fall arc whose condition holds. No rising edge reaches a register
behind a gate, so the flow's shift sessions timed none of them. Sign-off reads views
without that fall arc's condition and times them all. A probe in shift at FF, on this
run's ``9_cts`` and ``9_shift_slow`` databases with the flow's clock wire setting and
placement estimates:

=============================== ============== ============== ============== ==============
views                           registers in   their mean     AXI4-Lite      worst hold,
                                the mean       (9_cts)        input hold     9_shift_slow
                                                              (9_cts)
=============================== ============== ============== ============== ==============
kit's SEQ views                 6              273.0 ps       not timed      +20.9 ps
copies without the condition    15,328         266.6 ps       -46.7 ps       +12.0 ps
=============================== ============== ============== ============== ==============

The shift sessions (``9_shift_*``, ``11_eco_shift``, B0's shift stage and ``b0-room`` in
shift) now read those copies (``flow/shift_views.tcl``), and ``9_shift_fast`` added 86
hold buffers. The shift ECO loads FF alone, as each sign-off session loads one corner.
Whether sign-off now agrees at the inputs can only be seen on a routed database.

Front end
---------

============== ==========================================================================
stage          figures
============== ==========================================================================
synthesis      81,042 cells, 17,548.8 um2 with the macros, 180 s
9_cts          setup SS -307.8 ps, 88,014 cells, insertion spread at SS 144.7 ps, 1,982 s
9_repair       setup SS -5.7 ps, TNS -21.5 ps, 90,512 cells, 1,648 s
9_vt           setup SS -1.1 ps, leakage at SS 1.020 mW before, 0.370 mW after, 578 s
9_hold_fast    hold FF +12.0 ps, hold buffers 2.51%, 360 s
9_shift_fast   hold FF in shift +12.0 ps, hold buffers 2.56%, 52 s
10_grt         setup SS -5.6 ps, TNS -13.5 ps (-40.0 ps before repair), no overflow, 1,281 s
10_hold        setup SS -19.1 ps, TNS -52.1 ps, hold FF +12.0 ps, 99,156 cells,
               14,394.5 um2, hold buffers 2.59%, insertion spread at SS 55.9 ps, 74 s
============== ==========================================================================

Against run M's ``10_hold`` (setup -26.1 ps, TNS -211.4 ps, 98,910 cells, 2.30% hold
buffers), setup TNS is a quarter, and the shift repair's buffers are the difference in
hold buffers. The stages from ``6_scan`` to ``10_hold`` took 1 h 49 min together.

Detailed route
--------------

The route started at 00:58 on 14 threads. Its first iteration left 66,746 violations in
55 min at a peak of 33.1 GB (run M: 63,582 in 34 min), while a CI run shared the machine
for 21 of those minutes; 35,192 of them are on M2, 15,228 of those end-of-line keep-outs.
The second iteration left 15,494 violations in 69 min (peak 36.8 GB; run M: 14,872 in
64 min), and the third 14,157 in 66 min (peak 37.0 GB; run M: 13,029 in 62 min). The
session ended in the fourth iteration, with the snapshot after the third in
``build/flow/11_drt_snapshots``, from which the stage resumes if that folder is kept.

============ ================== ==================
iteration    run N              run M
============ ================== ==================
0            66,746, 55 min     63,582, 34 min
1            15,494, 69 min     14,872, 64 min
2            14,157, 66 min     13,029, 62 min
============ ================== ==================

Resuming the route
------------------

The next session found the machine and its build folder kept, and ran ``make route``
again (flow of commit 0db8972). The stage took the snapshot after iteration 2 and ran a
plain ``detailed_route`` on it, which starts the router's schedule at its first
iteration again. The database then holds wires for every net, so the first three
iterations routed only nets without wires, yet each still visited every clip of the die:

============ ======================= ==============
iteration    violations after it     time
============ ======================= ==============
0            49,769                  47 min 44 s
1            49,768                  45 min 25 s
2            stopped at 90%          29 min 17 s
============ ======================= ==============

Iteration 2 stopped on ``DRT-1231``: pin ``u_l2/u_alloc/alloc_slot[2]`` SI had no access
point.

The snapshot's own wires do not hold those violations. ``drt::check_drc`` on a 20 x 20
um box of the snapshot, south of the bank row, found 167 (75 M2 end-of-line keep-outs,
two on M1), which scales to about the 14,157 that the router counted after iteration 2.
The router, by its first pass after the restart, counted 31,707 M1 spacing violations
against 200, and 7,004 on M2 against 1,769. A second resume with the database's access
points (``-no_pin_access``, below) counted the same 49,769, so the rise does not come
from a new pin access; it comes from how a pass that routes none of a clip's nets
judges their wires, and the repair passes judge those places again.

Changes (commits b9ae643 and 76c36ba):

- ``flow/step_route.tcl`` drives the router a pass at a time (``detailed_route
  -single_step_dr``, ``drt::step_dr``, ``drt::step_end``): one pass with the schedule's
  first-iteration arguments that routes only the nets without wires, then the
  schedule's repair passes, iterations 3 to 10, with its own arguments.
- A resumed route reads the access points that the database holds (``-no_pin_access``)
  and runs that pass, then the repair passes after the snapshot's iteration. A route
  from ``10_hold`` is unchanged.
- The snapshots' key is the hash of ``10_hold.odb`` with the router's thread count and
  last iteration, so that a change of the script's resume lines keeps them. For this
  run the key file was written once by hand into the kept folder, and the snapshot was
  renamed to ``resume_iter2.odb``, the name that the new script gives it.
- The ECO's detailed route (``flow/eco_route.tcl``) uses the same passes. On the flow's
  gcd example with five nets freed on its routed database, the freed nets routed, no
  violation was left after one repair pass, and 424 of 430 untouched nets kept their
  wires (a plain ``detailed_route``: 428). It has not run on this design.
- ``make eco-repair`` runs the ECO's three repair sessions without their route.

The resumed route (flow of commit 76c36ba, 14 threads):

============ ======================= ============== ==================
iteration    violations after it     time           run M
============ ======================= ============== ==================
scan pass    49,769                  36 min 50 s    --
3            2,313                   45 min 44 s    1,453, 41 min
4            455                     22 min 36 s    292, 17 min
5            140                     8 min 55 s     106
6            75                      4 min 28 s     81
7            61                      3 min 36 s     73
8            60                      3 min 10 s     71
9            60                      3 min 8 s      71
10           59                      2 min 19 s     69
============ ======================= ============== ==================

The stage took 7,979 s (2 h 13 min) and wrote ``build/flow/11_drt.odb`` and its
extraction, with a peak of 36.8 GB. Its summary, by the flow's extraction:

- setup at SS -43.5 ps, TNS -2,088.0 ps; hold at SS +17.8 ps
- hold at FF -6.8 ps, TNS -32.6 ps; setup at FF +174.1 ps
- 99,156 cells, 14,394.5 um2, hold buffers 2.59%; no antenna violation
- insertion at SS 398.9 to 462.9 ps (spread 64.1 ps), at FF 226.7 to 280.1 ps (53.4 ps)

After the route, only the comment of ``flow/detail_route.tcl`` about the cause of the
first pass's count was corrected (the text of commit 76c36ba blamed the new pin access,
which the second resume ruled out), and ``build/flow/11_drt.hash`` was rewritten by hand
to the stage hash of the corrected script, so that the stage does not run again for a
comment.

Fill, final database and GDS
----------------------------

``make final ECO=0`` filled the detailed route as it stands (``12_fill`` 6 s, ``final``
89 s, GDS 14 s); the final summary repeats the route's figures. The layout picture is
``layout_a0_run_n.png`` (``make layout-image``).

.. image:: layout_a0_run_n.png

Sign-off of the route without ECO
---------------------------------

``signoff run signoff/sylvanite_sb.toml -j 10 --record`` (figures in ``signoff.csv``) on ``build/flow/final.odb``
and its GDS, with the views built beside it (``make views ECO=0``). It took 26 min. Its
verdict is SIGNOFF FAIL: 23 groups passed (among them bench, coverage, mutants,
equivalence, gate-level simulation, faults, DRC, grid, IR drop, power, macros, SDC,
exceptions, parasitics and corners); slack, crossings and clocks failed, and routing,
LVS and electrical stand open under their pending rows. Crossings and clocks failed only
because their pending rows had nothing left to fail, and those rows are removed.

================ ==========================================================================
group            result
================ ==========================================================================
slack            setup at SS in func -43.5 ps, 143 of 33,066 endpoints, TNS -2.094 ns,
                 worst from ``u_tags/hit_slot[15]`` to a clock gate's enable. Hold at FF
                 -6.8 ps, 15 endpoints, TNS -32.6 ps, bank write data
                 (``gen_bank[1].u_bank/entry_word[185]`` into its macro's ``wd_in[57]``),
                 the same in func and shift. Hold in shift at TT passes, and so do the
                 AXI4-Lite inputs at FF (run J: -9.3 and -13.4 ps there): the shift
                 sessions' gate views repaired them.
electrical       slew over 150 ps: 46 pins at SS (worst ``input30489/A`` 219.3 ps and
                 ``hold39129/Y`` 219.1 ps), 23 at TT and FF (worst ``clkpad_205033325/A``,
                 175.6 ps at TT), the same in both modes
routing          six rule violations where the router counted 59: one V3 cut spacing on
                 ``_142357__split1_clk``, two M2 shorts (``_061992_`` with ``_076793_``, and
                 ``gen_port[1].u_port/gen_group[0].u_gate/gated_clk`` with ``net27088``) and
                 three M4 short edges between the clock nets ``_142357__split1_clk`` and
                 ``_142364__split1_clk``
lvs              the same three shorts
crossings        every item passed, the reset synchronizer too: its pending row is removed
clocks           every item passed, clock slew and port-register skew too: the pending row
                 ``port_skew/*`` is removed
================ ==========================================================================

Own checks (``make checks`` on the same database and its SPEF): scan chains, four-state,
idle gates, SLVT share (1.7%), hold buffers (2.59%), outline and idle power (14.84%
against 15%) pass. ``clock_skew`` fails: the register spread passes (70.3 ps at SS, 59.3
ps at FF), but tag macros 0 and 1 are read-clocked at 431.6 and 435.8 ps at SS, 94.5 and
90.3 ps before their latest feeding flops (479.8 to 526.1 ps), against 80 ps.

``make b0-room`` (B0's constraints on this database, before any B0 change):

====== ====== ========================= ================== ==============
mode   corner pins over their limit     hold endpoints     hold WNS (ps)
                                        missing
====== ====== ========================= ================== ==============
func   SS     5,867                     0                  +12.8
func   FF     154                       47                 -11.8
shift  SS     5,867                     0                  +12.8
shift  FF     154                       47                 -11.8
====== ====== ========================= ================== ==============

The budget is 2,975 changes (3% of 99,168 instances without fill and taps), half of it
1,487.

The ECO's repair sessions
-------------------------

``make eco-repair`` ran on the routed database while sign-off ran (8 threads). Its
figures are the flow's, with the changed nets estimated from placement; none of its
changes is routed yet:

================ ========== ===============================================================
session          time       result
================ ========== ===============================================================
``11_eco_slow``  337 s      setup at SS -43.5 ps (TNS -2,093.7 ps) before, +0.1 ps after;
                            292 cells changed, 680 nets; no global-route overflow
``11_eco_shift`` 108 s      hold at FF in shift -6.8 ps before, +5.0 ps after; 62 cells
                            changed; hold buffers 2.61%
``11_eco_hold``  121 s      hold at FF in func +5.0 ps, no change; the 48 nets in router
                            violations freed for the route
================ ========== ===============================================================

Not run
-------

The ECO's detailed route (``11_eco``), its fill, GDS and sign-off, B0 and B0's views.
