Run N with the functional ECO: the allocator's evicted-head fix and the A0 ECO on the routed database
=====================================================================================================

The RTL of commit a240e9a differs from run N's (commit 4d47562) in the allocator alone: a
record of a port whose head is evicted, in the cycle of the eviction or later, is neither
granted nor kept. We did not lay the block out again. The change goes onto run N's
detailed route (``build/flow/11_drt.odb``) as a functional ECO, and the A0 ECO (slew,
setup and hold repair, then the detailed route of the changed nets) follows on the patched
database (flow of commit 9029859, 8 threads, the route on 14; the route's finished run
is the flow of commit 534bf66). Figures are the stage summaries in ``build/flow/reports``
unless a section names another source. The final database, its sign-off run and the own
checks come from the files of commit eaa310e.

The allocator change
--------------------

The pick takes an evicted head from ``home_valid``, which is set on the edge after
``evict_valid``. A record of the evicted port picked in the eviction cycle became the
candidate, and the turn rule of 4d47562 kept it while it waited for a credit, since the
rule's eviction term acted only on a candidate judged in that cycle. With the credits held
back, the record was granted with the first returned credit, ahead of its head. The
allocator now blocks both the grant and the keep of a record candidate whose port has an
evicted head (``head_first``).

The ``sets`` run ends with a sweep of 14 trials, each after a fresh power-on with four
credits that the L2 then holds back. Four idle heads fill set 9, port 2's waiting core
evicts port 5's head, and port 5's next stream starts at offsets of -2 to 11 cycles between
its START handshake and port 2's first request. The L2 model's request record must show
the head before the next line.

=========== ======================================================= ==============
RTL         evicted-head sweep                                      other runs
=========== ======================================================= ==============
4d47562     BENCH FAIL at offsets 7, 8 and 9: port 5's next line    BENCH PASS
            requested while its evicted head waited for a way
a240e9a     BENCH PASS at all 14 offsets                            BENCH PASS
=========== ======================================================= ==============

From offset 13 on, port 5's record is the waiting candidate before port 2's line is
judged, so nothing is evicted until the credits return, and the record is rightly
requested first. The sweep therefore ends at 11. The FIGURE lines of ``workload``,
``latency`` (both phases), ``nofill`` and ``sets_five`` are the same on both RTLs (4.0000
elements per cycle, latencies of 4 and 5 cycles, port shares of 0.4893 to 0.5042, 1.0000
without fills, 662 and 790 barrier cycles). The mutants on a240e9a (``signoff --only
lock,design,bench,mutants -j 4``): 30 of 30, and 17 of 20 in control logic with the
survivors 90, 101 and 102 of runs, bench_mutants and bench_idle_gates.

The functional ECO
------------------

Synthesis of the layout now reads the design's RTL with ``flow/feco/head_first.patch``
reversed, which gives run N's synthesis hash again, so no stage before the ECO ran again.
The design's RTL is synthesized on its own in ``build/flow/feco`` (136 s, 80,484 cells),
and sign-off's ``files.synth`` names that netlist.

A comparison of the two synthesized netlists by structure was no use: ABC rebuilds logic
across the flat design, and 9,654 register, gate and port inputs differed in structure
between them. ``flow/feco_plan.py`` compares logic instead. It simulates the layout's
netlist and the new one on 32,768 random patterns in 64 blocks, each block with a bias of
its own for every free input (registers by name, macro outputs and ports, with scan_en
and test_mode at 0). A register is compared by its next state: the AND of the enables of
the clock gates on its clock path, its D input and its state. Registers whose patterns
differ have changed. Those of the L2 unit whose patterns agree go to z3, and one that z3
does not prove unchanged has changed too. A gate of a changed register whose path enable
differs takes the new enable. Every register below it, and every changed register under
unchanged gates, takes the new D input where that differs. The gates in front of each
new enable and D input are copied from the new netlist, except where z3 proves a layout
net equal to the new one.

The first plan compared enables and D inputs one by one, and its patch failed sign-off's
equiv and rtl checks, run alone on ``11_feco.odb`` (a scratch configuration pointing at
it, ``--only equiv,rtl``), at 264 registers:

- The 256 ``slot_rotate`` flops. The two syntheses split their next state differently
  between gate and D input, and the plan gave their gates enables that did not fit their
  D inputs, although their next states had not changed.
- The 8 ``priority_mask`` flops. Scan insertion moves every gate below the snoop and L2
  unit gates onto the free clock, with its enable ANDed with the unit gate's
  (``flow/scan_insert.tcl``), and the plan gave that gate the group enable alone. The
  group enable holds ``core_reset``, and the unit gate's ``gate_reset``, a copy of it, so
  the two are not the same function of the registers.

The stage's own check, with next states, fails on that patch at the same 264 registers.
The plan now gives such a gate an AND2 of the new netlist's group and unit-gate enables.

================================== ========================================================
step (``11_feco``, 265 s)          result
================================== ========================================================
changed registers                  37: ``alloc_valid``, ``alloc_port[0..7]``,
                                   ``pf_ack[0..7]``, ``l2_req_valid``, the candidate's
                                   valid flop (``offer``), the candidate registers
                                   (``candidate_port``, ``candidate_rehome``,
                                   ``alloc_query_set``) and ``priority_mask``; 5 of them
                                   found only by z3, since a grant is rare under random
                                   patterns
proved unchanged                   1,206 L2-unit registers and macro-clock gates
patch                              2 gates take a new enable (an AND2 with ``l2_enable``
                                   each), 19 registers a new D input; 63 cells added, 81
                                   layout nets reused, 29 gates left without loads removed
placement                          each new cell at the mean of its placed neighbours,
                                   legalized alone
global route                       147 nets, overflow 0
check of the patched netlist       17,143 endpoints compared, 1,243 proved unchanged, none
                                   differs
sign-off alone on ``11_feco.odb``  equiv PASS, 6 of 6 (38 s); rtl PASS, 6 of 6 (61 s);
                                   compared with scan_en and test_mode at 0; gatesim PASS,
                                   24 of 24, every bench run on the new netlist and on the
                                   patched one (``-j 1``, 1,669 s, beside the route)
================================== ========================================================

The 63 cells hold a copy of the ``l2_enable`` OR tree, since a net that is 1 in nearly
every pattern is not offered for reuse. The patterns only propose the patch, and sign-off's
equiv and rtl checks prove it.

The A0 ECO
----------

The repair sessions read the patched database. The new gates came in unsized, on the path
from the tag hits to the candidate's clock gate, so setup at SS read -132.4 ps before the
slow session against -43.5 ps on the route alone.

================ ========== ===============================================================
session          time       result (flow's figures, changed nets estimated)
================ ========== ===============================================================
``11_eco_slow``  316 s      setup at SS -132.4 ps (TNS -7,655.1 ps) before, +0.1 ps after;
                            330 cells changed, 756 nets; no global-route overflow
``11_eco_shift`` 94 s       hold at FF in shift -6.8 ps before, +5.0 ps after; 62 cells
                            changed; hold buffers 2.61%
``11_eco_hold``  112 s      hold at FF in func +5.0 ps, no change; the 48 nets in router
                            violations freed for the route
================ ========== ===============================================================

The first start of ``11_eco_slow`` stopped after its repair on the flow's check that no
constraint matches nothing: reading run N's extraction warned of the removed cells and
nets (STA-1648, STA-1650). That check now skips names that only the extraction holds.

The detailed route
------------------

``11_eco`` drives the router a pass at a time (``flow/step_route.tcl``, 14 threads): a first
pass that routes the nets without wires, then the schedule's repair passes. Each start
runs pin access afresh, since the new cells need access points. In the stage's first run
(flow of commit 3008999) three starts stopped on DRT-1231 at pins of flops, and the stage
freed each such pin's net and started again:

======= ================= ================================================================
start   stopped after     pins without an access point (flop, pin)
======= ================= ================================================================
1       8 min             ``gen_port[0].u_port/slot_set[108]`` D
2       29 min            ``gen_port[6].u_port/rsp_data[55]`` SE
3       37 min            ``gen_port[1].u_port/slot_first[84]`` D,
                          ``u_desc_table/gen_desc[11].u_entry/base[15]`` D,
                          ``gen_port[5].u_port/slot_step[66]`` SE
======= ================= ================================================================

A pin met in one start did not come back in the next. The route of the first patch, stopped
by hand once its patch had failed sign-off, had stopped on the same first pin. A separate
session that ran the router's pin access alone on ``11_eco_hold.odb`` (4 threads) found
every signal pin with a preferred access point, so a check ahead of the route would not
have named these pins. The fourth start, with the five nets freed, left 6,179 violations
after its first repair pass and was in the second when that session ended, so it wrote no
database.

The stage now keeps its list of such pins, with the hash of its input database, for a later
run on the same database, and takes up to six starts (commit 534bf66). The list of the
first run was written by the stage's earlier script, without the hash, so its hash file
(``build/flow/reports/11_eco_no_access.txt.key``) was written by hand from
``11_eco_hold.odb``. The next run (``make final``, the machine to itself) started with the
five nets freed, met no other pin without an access point, and finished in its first start:
1,112 nets routed in detail, 7,405 s for the stage.

========================== =========== ===================
router pass (iteration)    time        violations after it
========================== =========== ===================
nets without wires (0)     34 min 48 s 45,840
repair (3)                 44 min 51 s 6,179
repair (4)                 22 min 18 s 410
repair (5)                 4 min 26 s  113
repair (6)                 3 min 12 s  72
repair (7)                 6 min 29 s  40
repair (8)                 1 min 45 s  29
repair (9)                 1 min 6 s   29
repair (10)                58 s        29
========================== =========== ===================

The first pass and its violations match the fourth start of the first run to the figure
(45,840, and 6,179 after iteration 3), as a route at a fixed thread count should. No
antenna violation. The flow's timing after fill (``final``, its own extraction): setup at
SS -53.1 ps (TNS -1,715.4 ps), hold at SS +20.9 ps, hold at FF -1.7 ps, setup at FF
+173.8 ps; 99,388 cells, 14,416.3 um2; hold buffers 3,823, 2.61% of the cell area; clock
insertion at the 15,328 flops 399.7 to 464.8 ps at SS.

Probe sessions on ``11_eco_hold.odb`` with the five nets freed (not committed; the router
driven by hand, 14 threads) looked at the first pass:

- A pass with rip-up around violations only (mode 0) took 104 s with pin access and
  routed none of the 1,112 nets, so the first pass needs the mode that routes the nets
  without wires.
- A first pass with the repair passes' costs (marker cost 32, fixed-shape cost 16) in
  place of the schedule's first-iteration costs took 33 min 23 s and left 47,057
  violations, 30,157 of them M1 spacing, against 30,158 in the stage's first pass. So
  the costs of the new nets' routes do not make those markers.
- ``drt::check_drc`` on a 30 x 30 um box, (20, 100) to (50, 130) um, of the routed
  database found 88 markers on ``11_eco.odb`` and 89 on run N's ``11_drt.odb``, none of
  them on M1 (on the whole die the command ran out of memory). The M1 spacing markers of
  the first pass are not in the wires that it reads, as the resume of run N had shown
  (runs, route_n), yet the repair passes take every net near them apart again.

Sign-off of the A0 ECO
----------------------

``signoff run signoff/sylvanite_sb.toml -j 10 --record`` on ``build/flow/final.odb``, its
GDS and the views of ``make views`` (signoff 1.6d, 1,191 s for the checks):
SIGNOFF FAIL, 25 checks passed; failed: slack; open: routing, lvs, electrical.

=================== ========================================================================
check               result
=================== ========================================================================
equiv, rtl          PASS, 6 of 6 each, against the RTL of a240e9a and its netlist
                    (compared with scan_en and test_mode at 0)
gatesim             PASS, 24 of 24: every bench run on the netlist and on the layout
bench, coverage,    PASS: 15 of 15, 3 of 3 and 2 of 2; the mutants' notes name the control
mutants             survivors 101 and 102
slack               FAIL: setup at SS in func -53.1 ps, 115 of 33,066 endpoints, TNS
                    -1.72 ns, from ``u_tags/hit_slot[25]`` to the enables of refetch clock
                    gates (``_142411__split2`` first). Hold passes: +3.6 ps at FF in func and
                    in shift, +13.8 ps at TT, +20.9 ps at SS. The pending rows of hold at FF
                    named nothing that fails, which the check counts as a failure too; they
                    are removed.
electrical          OPEN: 3 pins over 150 ps at SS, all on the clock network
                    (``clkpad_205033325/A`` 183.7 ps, the read gate of tag macro 1 at
                    166.3 ps, ``clkpad_205133326/A`` 152.4 ps), 2 at TT and FF, in both
                    modes
routing             OPEN: three rule violations, two M3 spacings between VSS and a signal
                    net (``net21574``, ``net31986``) and one M2 short, ``_056694_`` to
                    ``gen_port[1].u_port/gen_group[0].u_gate/gated_clk`` at (119.808,
                    35.793) um
lvs                 OPEN: the same short
drc, ir, power,     PASS
grid, macros,
crossings, clocks,
sdc, corners
=================== ========================================================================

The figures it recorded (``runs/signoff.csv``): wire length 856,798 um (run N: 852,412),
power 58.43 mW, cell area 14,416 um2.

Setup at SS. Sign-off's worst path is the one the flow reports. The same path on run N's
route with its extraction (a session that reads ``11_drt.odb`` and ``11_drt.spef``, not
committed) read -31.9 ps. The ECO's SS session changed three of its cells, so their nets
were routed again: ``place20838`` and ``_082595_`` went from LVT to SLVT, and
``place21632`` from BUFx2 to BUFx3. That buffer now drives 14.0 fF where it drove 8.2 fF, and the wire delay to ``_082218_/A`` rose from 4.3 to 20.3
ps with its slew from 49.6 to 80.5 ps. The path lost 23.5 ps of arrival against run N in
all, though the ECO's session had read +0.1 ps with its changed nets estimated from
placement. On the final database with every net estimated from placement, the same path
reads +32.7 ps. The estimates of the ECO's changed nets were shorter than their routed
wires, and the session had no margin for that.

Own checks and B0 room
----------------------

``make checks CHECK_DB=build/flow/final.odb`` (with ``final.spef``):

==================== =====================================================================
check                result
==================== =====================================================================
scan-shift           PASS: 16 chains of 958 flops shift, 15,328 flops covered
four-state           PASS: no control output X or Z after reset
idle-gates           PASS: 39 unit gates closed on all 4,097 edges of the idle window
clock-skew           FAIL: tag macros 0 and 1 read-clocked 98.4 and 91.4 ps before their
                     latest feeding flops at SS, against 80 ps; register spread 72.7 ps at
                     SS and 60.7 ps at FF, and every other macro, pass
slvt-share           PASS: 1.8%
hold-buffers         PASS: 2.61% of the cell area
outline              PASS: die 224.046 x 149.310 um, 54.01% at synthesis
idle-power           PASS: 14.93% of the workload's standard-cell power, against 15%
==================== =====================================================================

``make b0-room`` on the final database: 5,650 pins over B0's 100 ps at SS and 40 at FF; no
hold endpoint misses under B0's constraints at SS, and 4 at FF in func and in shift (WNS
-1.4 ps). The budget is 2,982 changes (3% of 99,400 instances), half of it 1,491.

Second round of the A0 ECO
--------------------------

``make eco2-repair`` runs the first round's repair sessions once more in
``build/flow/eco2``, on ``11_eco.odb`` with its extraction (``11_eco.spef``), and frees the
nets of the 29 router violations that the first round's route left. The SS session
repairs setup to a margin of 25 ps (``flow/eco2_slow.tcl``), for the first round's
estimates of its changed nets fell short of their routed wires. Flow of this commit, 8
threads; changed nets estimated from placement:

================ ========== ===============================================================
session          time       result
================ ========== ===============================================================
``11_eco_slow``  337 s      setup at SS -53.1 ps (TNS -1,720.2 ps) before, +25.2 ps after;
                            475 endpoints under the margin at the start; 417 cells changed
                            (setup repair: 366 resized, 97 of them up and 269 to a faster
                            threshold, 53 buffers added, 5 gates cloned, pins swapped on
                            54; slew repair: 14 buffers; hold: 1), 984 nets; no
                            global-route overflow
``11_eco_shift`` 89 s       hold at FF in shift +2.6 ps before, +5.1 ps after; 5 cells
                            changed
``11_eco_hold``  110 s      hold at FF in func +5.1 ps, no change; the 29 nets in router
                            violations freed for the route
================ ========== ===============================================================

The slew of the three clock pins is not repaired by these sessions, which leave clock nets
alone. The sessions take the wires off every net of a changed cell, those of the 269
threshold swaps too, although a swap keeps the cell's footprint and pins.

``make eco2`` then started the round's detailed route (``11_eco``, 14 threads, beside a CI
run for its first 15 minutes). The first start stopped after about 25 minutes in its
first pass on DRT-1231 at ``u_banks/gen_bank[3].u_bank/entry_fill[3]`` D, a pin of a net
that the round had not changed, with 26,456 violations counted at 70% of the pass. The
stage kept the pin with the hash of its input database
(``build/flow/eco2/reports/11_eco_no_access.txt``) and started again, and the second start
was stopped 10 minutes into its first pass, since the route could not end before the
session did.

In the next session ``make eco2`` (flow of 612bbf2, 14 threads) ran the stage again on
the same input, with the kept pin's net freed:

- Its first start stopped 31 minutes into the first pass on DRT-1231 at
  ``gen_port[4].u_port/slot_first[72]`` D, another pin of an unchanged net (36,506
  violations at 90% of the pass), and the stage kept that pin too.
- The second start, with both nets freed, ran the passes below. Iteration 7 changed no
  wire, so the router ran iteration 8 as its stubborn-tiles flow, which rips up whole
  clips around each standing marker. Its memory rose from 35 GB to 44.3 GB by 40% of the
  pass (18 min 42 s), where the two passes before had taken under 3 minutes each, and the
  kernel stopped the session at 49 GB resident on the machine's 47 GB, which had no swap.
  The round-1 route had passed iterations 8 to 10 with 29 violations as guide-tile
  passes, at 37.4 GB peak.

========= ==================== ============ ===========
iteration pass                 violations   time
========= ==================== ============ ===========
0         nets without wires   42,208       34 min 55 s
3         repair               4,126        41 min 54 s
4         repair               236          24 min 6 s
5         repair               46           4 min 30 s
6         repair (guide tiles) 37           2 min 27 s
7         repair (guide tiles) 37           about 2 min
8         stubborn tiles       stopped      --
========= ==================== ============ ===========

A 24 GB swap file was then added to the machine (it is not part of the repository), and
the stage started once more with the two pins kept: the same passes, beside a CI run
for the first pass's first 25 minutes, which took that pass to 50 minutes and gave the
same 42,208 violations. Iterations 3 to 7 repeated the counts above to 37, and
iteration 8 ran as stubborn tiles again: it reached 40% of the pass after 23 minutes at
44.3 GB, with 1.3 GB in swap, and was stopped there with the session, so the round still
has no routed database. The stubborn-tiles pass needs more memory than the machine has,
and its time is not known.

Not run
-------

The second round's detailed route to its end, its fill (``make a0-final``), GDS, views and
sign-off; B0 on the A0 database, with its views and sign-off.
