Sylvanite-SB runs
=================

Every run that decided something has a record below. Timing is at the slow corner (SS,
0.63 V, 100 C) with the func constraints, OCV derates and uncertainty. Before the clock
tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells, area
   * - `place_nd16`_
     - f39db03
     - detailed placement
     - -60.6
     - -56,994
     - -6.6 (not repaired)
     - not run
     - not run
     - 88,279 placed, 86,748 at synthesis, 17,902 um2
   * - `place_nd12`_
     - fb9a480
     - detailed placement
     - -7.2
     - -7.2
     - -6.3 (not repaired)
     - not run
     - not run
     - 82,330 placed, 81,255 at synthesis, 17,200 um2
   * - `place_fill_stage`_
     - d4676fd
     - detailed placement
     - +18.3
     - 0
     - -5.2 (not repaired)
     - not run
     - not run
     - 82,456 placed, 81,384 at synthesis
   * - `first_pass_route`_
     - d4676fd (RTL), 44b01c5 (flow)
     - GDS, views, whole ``signoff`` run
     - -22.5 (sign-off)
     - -255.7
     - FF -2.3 in func, -11.7 in shift (sign-off)
     - 0
     - 124 (M6.W.2)
     - 95,922, 13,688 um2
   * - `place_clock_gating`_
     - db6e5b8
     - detailed placement
     - +66.8
     - 0
     - -5.2 (not repaired)
     - not run
     - not run
     - 79,468 placed, 76,977 at synthesis
   * - `tree_eviction`_
     - 49296d4 (RTL), 8e3331f (flow)
     - clock tree, repair, threshold recovery, hold in func and shift
     - -0.5
     - -0.7
     - FF +4.6, SS +14.3; shift FF +26.4
     - not run
     - not run
     - 102,818, 14,790 um2 (81,145 at synthesis)
   * - `idle_nesting`_
     - 4f2f994 (RTL), 75ecdf9 (flow)
     - clock tree with nested gates, timing repair, threshold recovery
     - -71.4 (-313.4 at the tree)
     - -183
     - FF -153.0 (not repaired)
     - not run
     - not run
     - 96,200, 14,334 um2 (80,873 at synthesis)
   * - `tree_split`_ (run D)
     - 4f2f994 (RTL), 35c4f8a (flow, with a first leaf-gate step)
     - clock tree, repair, threshold recovery, hold in func and shift
     - -71.7
     - -90.5
     - FF +1.9, SS +14.8; shift FF +17.6
     - not run
     - not run
     - 104,382, 14,772 um2; hold buffers 4.31%
   * - `tree_split`_ (run G)
     - 4f2f994 (RTL), 3bad1cf (flow; its tree stage without the last supply connection)
     - clock tree with split gates, kept tree, repair, threshold recovery, hold in func and
       shift, global route
     - -2.6 after hold repair, -51.3 after global route
     - -4.3, -93.5
     - FF +10.1, SS +12.9 (SS +14.9 after global route); shift FF +15.0
     - 0
     - not run
     - 102,156, 14,510 um2; hold buffers 3.40%
   * - `route_split`_ (run G)
     - 4f2f994 (RTL), 291346d (route scripts), on run G's global route with nets renamed
     - hold with routed estimates, detailed route stopped after three iterations
     - -15.3 after hold repair (SS report)
     - -177.4
     - FF +11.5
     - 0
     - 18,917 router violations left
     - 104,383, 14,757 um2; hold buffers 3.46%
   * - `tree_share`_ (run H)
     - 4f2f994 (RTL), feebb3e (flow)
     - clock tree with shared delay, repair, threshold recovery, hold with delay cells in
       func and shift, global route
     - -7.1 after hold repair, -14.2 after global route
     - -16.8, -33.3
     - FF +11.9, SS +18.1 (SS +15.4 after global route); shift FF +12.8
     - 0
     - not run
     - 97,974, 14,260 um2; hold buffers 2.60%
   * - `tree_share`_ (run I)
     - 4f2f994 (RTL), 667b66c (flow)
     - clock tree with free-clock branches, repair, threshold recovery, hold in func and
       shift, global route
     - -10.4 after hold repair, -6.5 after global route
     - -12.2, -13.9
     - FF +11.6, SS +12.5; shift FF +12.1
     - 0
     - not run
     - 97,675, 14,219 um2; hold buffers 2.59%
   * - `route_pin_access`_ (run J)
     - 4f2f994 (RTL), e51c866 (flow) with pin access before global route
     - rebuild from an empty build, global route, hold with routed estimates, detailed
       route to iteration 10 (62 violations after 4 h 0 min, 45 of them at scan flops'
       M2 shapes), stopped in iteration 11 without a database
     - -1.2 after global route, -13.3 after hold with routed estimates
     - -1.5, -224.6
     - FF -1.9 after hold with routed estimates
     - 0
     - see the record
     - 99,908, 14,462 um2; hold buffers 2.67%
   * - `route_signoff_j`_ (run J)
     - 4f2f994 (RTL), 5b257c0 (flow)
     - detailed route to iteration 10 (62 violations, 4 h 36 min), fill, final database and
       GDS without ECO (the ECO stopped on a global-route overflow of 76), whole
       ``signoff`` run (SIGNOFF FAIL) and the own checks
     - -68.1 (sign-off)
     - -3,310
     - FF -9.8 in func, -13.4 in shift (sign-off)
     - 0
     - no judged marker; 62 router violations
     - 99,908, 14,462 um2; hold buffers 2.67%
   * - `eco_signoff_j`_ (run J)
     - 4f2f994 (RTL), c84923f (flow)
     - ECO on the routed database: SS, shift and FF sessions; its detailed route rerouted
       every net (71,445 violations after iteration 0) and was stopped in iteration 1
       without a database
     - +0.3 after the SS session (flow, changed nets estimated)
     - 0 (same basis)
     - FF +10.9 in shift after its session (flow); 77 hold buffers for func FF
     - 4 after the SS session
     - not run
     - 100,045 after the SS session
   * - `front_k`_ (run K)
     - e3011b3 (RTL), 70e90e6 (flow)
     - rebuild from an empty build to global route and hold with routed estimates
     - -26.1 after hold with routed estimates
     - -211.4
     - FF +5.5
     - 0
     - not run
     - 98,910, 14,362 um2; hold buffers 2.30%
   * - `route_k`_ (run K)
     - e3011b3 (RTL), 70e90e6 (flow), built from 1830a3b
     - rebuild on a new machine to ``10_hold``, then the detailed route, stopped with the
       session in iteration 2; the machine was replaced
     - -26.1 after hold with routed estimates (the same as front_k)
     - -211.4
     - FF +5.5
     - 0
     - router: 14,872 violations after iteration 1
     - 98,910, 14,362 um2; hold buffers 2.30%
   * - `scan_mux`_ (run L)
     - e3011b3 (RTL), 8c103c1 (flow; probe 5387147)
     - scan multiplexer (AO22) and DFFHQN in place of SDFH; rebuild to ``10_hold``, a
       route probe on ``9_cts``, then the detailed route, stopped in iteration 1; the
       flow returned to SDFH (2cbe383)
     - -23.0 after hold with routed estimates
     - -97.9
     - FF +12.1
     - 0
     - probe on ``9_cts``: 70,627 after iteration 0; route: 69,937 after iteration 0
     - 114,319, 15,331 um2; hold buffers 1.77%
   * - `route_m`_ (run M)
     - e3011b3 (RTL), cb65d78 (flow)
     - run K's flow rebuilt to ``10_hold``, then the detailed route on 14 threads to
       iteration 10 (setup at SS -32.1 ps after it)
     - -26.1 after hold with routed estimates (the same as route_k)
     - -211.4
     - FF +5.5
     - 0
     - router: 69 violations after iteration 10
     - 98,910, 14,362 um2; hold buffers 2.30%
   * - `route_n`_ (run N)
     - 4d47562 (RTL), 06609c8 (flow), 76c36ba (resumed route)
     - the allocator's turn rule, rows of 5.724 um at least and shift-mode gate views,
       rebuilt from synthesis, the detailed route resumed from iteration 2, fill, GDS,
       ``signoff`` without ECO (SIGNOFF FAIL)
     - -43.5 by sign-off (-19.1 at ``10_hold``)
     - -2,094
     - FF -6.8 (sign-off)
     - 0
     - router: 59 violations after iteration 10; sign-off: 6 rule violations, 3 shorts
     - 99,156, 14,395 um2; hold buffers 2.59%
   * - `eco_n`_ (run N, functional ECO)
     - a240e9a (RTL), 3008999 (functional ECO and repair), 534bf66 (route)
     - the allocator's evicted-head fix patched into run N's detailed route (``11_feco``),
       the A0 ECO's repair sessions and detailed route, GDS, views, whole ``signoff`` run;
       a second round's repair sessions, its detailed route stopped in iteration 8
     - -53.1 (sign-off; +0.1 after ``11_eco_slow`` with changed nets estimated)
     - -1,720
     - FF +3.6 in func and shift (sign-off)
     - 0
     - router: 29 violations after iteration 10; sign-off: 3 rule violations, 1 short
     - 63 cells added and 29 removed by the patch; 99,388, 14,416 um2; hold buffers 2.61%
   * - `b0_trial`_
     - d4676fd (RTL), 40d163f (flow)
     - B0 ECO to global route; detailed route stopped at 12 GB
     - +0.6 (B0 constraints, changed nets estimated)
     - 0
     - FF +2.0 in func, +2.2 in shift (same basis)
     - 0
     - not run
     - 1,910 added and 788 resized of 101,460; 97,832 standard cells

The first pass's clock tree, repair and global route are in `first_pass_progress`_ (RTL of
d4676fd), and its detailed route, ECO attempt, GDS and sign-off in `first_pass_route`_.
The balanced clock tree and the routing-layer adjustments were tried on the same placed
database in `cts_balance`_ (4 threads, up to global route). Where the first detailed-route iteration
fails is in `route_probe`_. The clock tree of the clock-gated RTL, with one level of gates
and delay cells in place of the balancing rounds, is in `cts_one_level`_, and where its idle
power went and the tree with the nesting kept below the unit gates in `idle_nesting`_. The B0 ECO was
tried on the first pass's routed database in `b0_trial`_ (4 threads). Scan chains stitched by
clock gate, split gates that drive their flops and the tree kept from timing repair on,
for hold, setup and skew with the nested tree, are in `tree_split`_ (8 threads). Shared
delay at the gates, delay cells for hold and branches of their own for the free-clock
gates, for idle power and setup after global route, are in `tree_share`_, and run G's
detailed route, stopped after three iterations, in `route_split`_. Run J, a rebuild with
the router's pin access ahead of global routing and a trial of heavier M2 and M3
derating, is in `route_pin_access`_, with its detailed route to iteration 10, the
violations that stayed and the resumable route stage that followed. Run J's final
database, sign-off and own checks are in `route_signoff_j`_, its ECO on the routed
database in `eco_signoff_j`_, and run K, the reset-synchronizer RTL with the free-clock branches
kept within 40 um, to global route in `front_k`_, and its rebuild on a new machine with
the first iterations of its detailed route, and the ECO's route in a session of its own,
in `route_k`_. Run L, the same RTL with a scan multiplexer in place of the kit's scan
flop, with a route probe on its clock-tree database, is in `scan_mux`_. Run M, run K's
flow rebuilt with its detailed route on 14 threads, and the sessions after the detailed
route tried on run L's first-iteration route, is in `route_m`_. Run N, the allocator's
turn rule with a floorplan that drops narrow row pieces and shift sessions that time the
gated registers, with its route resumed a pass at a time and its sign-off without ECO, is
in `route_n`_, and the allocator's evicted-head fix carried onto its route as a functional
ECO, with the A0 ECO that follows and its sign-off, in `eco_n`_.

Testbench runs that changed the design are recorded too: `bench_bank_priority`_ and
`bench_credits`_, and the mutant and coverage runs, with the AXI4-Lite read-channel tests
and their planted fault, in `bench_mutants`_. The own check that
holds the unit gates closed in idle, which shows the two gate mutants that survive the
bench, is in `bench_idle_gates`_. The RTL change for
design review row 11, the eviction of an idle head, is in `rtl_eviction`_, and the one that
takes the unit gates' enables from registers, for nested gates, in `rtl_gating`_.

.. _place_nd16: place_nd16.rst
.. _place_nd12: place_nd12.rst
.. _place_fill_stage: place_fill_stage.rst
.. _bench_bank_priority: bench_bank_priority.rst
.. _bench_credits: bench_credits.rst
.. _first_pass_progress: first_pass_progress.rst
.. _bench_mutants: bench_mutants.rst
.. _bench_idle_gates: bench_idle_gates.rst
.. _rtl_eviction: rtl_eviction.rst
.. _rtl_gating: rtl_gating.rst
.. _first_pass_route: first_pass_route.rst
.. _place_clock_gating: place_clock_gating.rst
.. _cts_balance: cts_balance.rst
.. _route_probe: route_probe.rst
.. _cts_one_level: cts_one_level.rst
.. _tree_eviction: tree_eviction.rst
.. _idle_nesting: idle_nesting.rst
.. _b0_trial: b0_trial.rst
.. _tree_split: tree_split.rst
.. _tree_share: tree_share.rst
.. _route_split: route_split.rst
.. _route_pin_access: route_pin_access.rst
.. _route_signoff_j: route_signoff_j.rst
.. _eco_signoff_j: eco_signoff_j.rst
.. _front_k: front_k.rst
.. _route_k: route_k.rst
.. _scan_mux: scan_mux.rst
.. _route_m: route_m.rst
.. _route_n: route_n.rst
.. _eco_n: eco_n.rst
