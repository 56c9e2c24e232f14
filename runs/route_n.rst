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

Not run
-------

The ECO, fill, GDS, ``signoff``, the own checks, ``make b0-room``, B0 and the views.
