Run J routed: final database, sign-off and own checks
=====================================================

Run J (RTL of commit 4f2f994) on its ``10_hold`` database from the flow of commit c23a745,
with the detailed route of flow commit 5b257c0 (12 threads, alone), then ``make final
ECO=0``: fill, final database, SPEF and GDS from the detailed route as it stood, with its
setup and hold misses. Figures are the stage summaries in ``build/flow/reports``, the
``signoff`` report of ``signoff run signoff/sylvanite_sb.toml --out build/signoff/sylvanite_sb
-j 11 --record`` on that database, and ``make checks`` on it.

.. image:: layout_a0_run_j.png

The routed block (``make layout-image``): the bank row across the middle, the tag macros
at the north-east, the units in colour and the M8 and M9 straps.

Detailed route
--------------

The route started again from ``10_hold`` (its input hash had changed with the flow) and
gave the counts of runs, route_pin_access, iteration by iteration: 67,152, 16,436,
14,304, 1,801, 401, 230, and 64, 62, 62 after iterations 8 to 10. Iterations 0 to 3 took
48:27, 1:09:58, 1:00:54 and 47:49, slower than before by up to 8 minutes each while
small jobs shared the machine; the whole stage took 16,557 s (4 h 36 min) with a peak of
36.2 GB. It ended after iteration 10 and wrote ``11_drt.odb`` with 62 router violations
and no antenna violation. Snapshots were written after every iteration.

After the route (flow, SS, with its extraction)::

  slow  setup WNS    -68.1 ps  TNS    -3314.3 ps
  slow  hold WNS     11.5 ps  TNS        0.0 ps
  cells 99908, area 14461.6 um2 (without macros, taps and fillers)
  hold buffers 3894, area 386.4 um2, 2.67% of the cell area
  slow insertion at 15327 flops: mean 468.9 ps, 444.2 to 517.3 ps, spread 73.1 ps

Setup lost 55 ps between hold with routed estimates (-13.3 ps) and the detailed route.

ECO
---

``make eco`` failed in its SS session: the incremental global route of the changed nets
ended with an overflow of 76 (3,420 nets rerouted), and the stage stops on any overflow.
No ECO database exists, so fill took the detailed route as it stood. Not yet looked into.

Sign-off: SIGNOFF FAIL
----------------------

================ ======================================================================
check            result
================ ======================================================================
slack            setup func SS -68.1 ps, 222 of 33,038 endpoints, TNS -3.31 ns, worst
                 from ``u_l2/u_alloc/alloc_slot[1]`` to a clock gate's enable; hold func
                 FF -9.8 ps (7 endpoints, bank write data into the bank 4 macro); hold
                 shift TT -9.3 ps (36) and FF -13.4 ps (59), at AXI4-Lite inputs
routing          FAIL: the router's leftover violations in signoff's own count: M2 and
                 M4 end-of-line, M2 spacing, and shorts on M2 and M3 (one to VDD)
lvs              FAIL: the two shorts above
crossings        FAIL: the first stage of the core reset synchronizer feeds the gate-enable
                 copies of its stage (``gen_gate_copy``) besides its second stage
clocks           FAIL: port-register skew 56.9 ps at TT and 60.9 ps at FF (limit 55.6),
                 4 and 8 of 1,076 port registers; clock slew at TT passed (56.7 ps worst)
electrical       FAIL: 112 pins over 150 ps at SS, 36 at TT, 30 at FF, worst 260.3 ps at
                 an input buffer's pin (``clkpad_931748/A``); the port buffers passed
drc              PASS apart from the pending row: no M6.W.2 marker, none judged
ir, power        PASS
function, logic  PASS: bench, coverage, mutants (85% of control mutants, survivors 90,
                 101, 102), gatesim, equiv, rtl, structure, size
others           PASS: lock, design, placement, macros, grid, corners, parasitics, sdc,
                 constrained, exceptions, goals, faults
================ ======================================================================

The die is 223.884 x 149.31 um (33,428 um2) and the cell area 14,461.6 um2. The figures went to
``runs/signoff.csv``; the sign-off of run N (`route_n <route_n.rst>`_) has since replaced them.

Own checks (``make checks`` on the final database with its SPEF)
-----------------------------------------------------------------

================= ===================================================================
check             result
================= ===================================================================
scan_shift        PASS: 16 chains of 957 to 958 flops, 15,327 flops, every chain shifts
four_state        PASS
idle_gates        PASS: 39 unit gates closed on all 4,097 edges
clock_skew        FAIL: register spread 81.5 ps at SS (limit 80); every macro within
                  48.3 ps of its feeding flops
slvt_share        PASS
hold_buffers      PASS: 2.67% of the cell area
outline           PASS: die and core 3:2 within 0.04%, 53.99% at synthesis; 65.23% final
idle_power        PASS: 14.25% (idle 2.38 mW against 16.68 mW, standard cells at SS with
                  the routed parasitics)
================= ===================================================================

B0 room
-------

``make b0-room`` ran on the final database and counted 5,595 pins over 100 ps in func at
SS and 282 at FF, and 55 hold endpoints missing at FF in func, 2 in shift, against a
budget of 2,997 changes. Its lines print hold WNS figures of 10^12 ps and label the slow
corner as fast, so the script has a fault and its hold figures are not used here; it is
listed as open.
