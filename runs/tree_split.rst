Hold, setup and skew of the nested tree: chains by gate, split gates, a kept tree
==================================================================================

The RTL of commit 4f2f994 with the nested tree (runs, idle_nesting) stopped at hold repair
with 6.15% hold buffers, and missed setup by 71.4 ps at SS. This record reads where both
came from and follows four runs of the fixes. Every run here is ``make cts`` from the
placed database with 8 threads, in a build folder of its own; figures are without
parasitics.

Where hold went
---------------

On the ``9_vt`` database of that run, the 10,573 FF endpoints under the 12 ps hold margin
(``find_timing_paths -path_delay min``, scan enable freed as in the hold stage) were:

- 9,190 scan inputs (``SI``), 9,148 of them from a flop behind another clock gate. Their
  capture clock was 40 to 50 ps later than the launch clock, late against early, for
  almost all of them: the two clock paths part near the root, and the 5% derates on the
  rest of each path, about 250 ps at FF, add some 25 ps to the spread between the groups.
  Only 26 of the misses were between flops behind one gate.
- 711 macro inputs: the macros are clocked 26 to 55 ps after their earliest feeding flop at
  FF, and their hold time is 50 ps.
- 672 data inputs, most of them the snoop queue's and the L2 fill pin registers, clocked
  25 to 40 ps after the mean clock arrival that the input budgets count from.

Stitched by place alone, 11,344 of the 15,310 chain links joined two gates.

Chains by clock gate
--------------------

``flow/scan_stitch.tcl`` now takes the flops in clusters of one gate within 10 um squares,
south to north into the 16 chains, each chain east along its southern clusters and back
west along the northern ones. On the placed database: 2,927 of 15,307 links join two gates,
and the links add up to 48.4 mm against 28.7 mm. The floorplan and scan check passes
(957 to 958 flops a chain), and ``make ci`` passed in a fresh clone of commit 35c4f8a with
an empty HOME in 14 min 23 s (84,759 cells placed, setup +19.2 ps with ideal clocks).

Run D, with this and a first form of the leaf gates below (370 gates)::

  9_hold_fast: [INFO RSZ-0046] Found 3632 endpoints with hold violations.
  9_hold_fast: [INFO RSZ-0032] Inserted 8723 hold buffers.
  hold buffers 8723, area 635.9 um2, 4.31% of the cell area

Of the 3,632 endpoints left, 2,366 were scan inputs (most within 20 ps), 643 macro inputs
and 619 data inputs, about 400 of those the snoop and L2 pin registers at -40 to -60 ps.
Setup stayed at -71.7 ps after hold repair.

Setup at the gates below the port gates
---------------------------------------

The worst setup path of the nested run ends at the enable of a synthesis gate in port 7,
from another port's ``q_slot_select`` through the bank arbiters (lines left out)::

  Startpoint: gen_port[6].u_port/q_slot_select[9]$_SDFFCE_PP0P_
  Endpoint: _142176_ (rising clock gating-check end-point clocked by clk)
     1    1.3   26.2   91.2  172.3 ^ gen_port[6].u_port/u_port_gate/u_icg/GCLK
     4   16.6   33.3   45.7  486.4 ^ clkbuf_0__076829_/Y (BUFx12_ASAP7_75t_R)
    10   22.6   33.5   53.2  539.6 ^ clkbuf_2_0_0__076829_/Y (BUFx12_ASAP7_75t_R)
                95.5   29.3  568.9 ^ gen_port[6].u_port/q_slot_select[9]$_SDFFCE_PP0P_/CLK
                30.7    0.2 1381.9 ^ _142176_/CLK (ICGx1_ASAP7_75t_R)
                      -63.0 1292.0   library setup time
                             -71.4   slack (VIOLATED)

The gate's clock pin leads its own flops by the subtree below it, and that time comes off
the enable path. The gates of the ports' slot select registers drive 41 flops spread over
146 um, with seven buffers below each; most small gates had two or three buffers and the
builder's dummy loads even for eight flops.

Two changes in ``flow/cts.tcl``:

- Split gates: before the tree, a gate that drives only flops, more than ``leaf_flops`` or
  over 40 um (width plus height), is split into one gate for each 20 um square of its
  flops, in chunks of up to ``leaf_flops``, on the same clock, enable and test enable.
- Leaf gates: after the tree, a gate that drives only flops through buffers and dummy
  loads, up to ``leaf_flops`` within 40 um, drives them directly, sized for its 80 ps edge.

================================== ============== ============== ===============
run (flow)                         D              E              F
================================== ============== ============== ===============
``leaf_flops``, gate sizes         32, to x8DC    32, to x8DC    24, to x5
gates split, new gates             none           163, 542       200, 693
leaf gates, cells removed          370, 1,112     1,325, 5,084   1,457, 5,202
delay cells                        2,516          2,724          4,126
core flops at SS after balancing   479 to 537     388 to 512     498 to 541
cells after the tree               90,635         88,397         90,145
setup WNS at SS after the tree     -300.5         -353.7         -360.7
setup after ``9_repair``           -109.7         -26.6          -9.4
setup after ``9_vt``               -75.2          -1.4           not run
hold buffers at FF                 4.31%          3.01%          not run
================================== ============== ============== ===============

In run E the DC gates, whose clock pin is 5.6 fF against 2.1 fF, came out up to 60 ps early
or late of the others after four balancing rounds (the delay cells before them are slower
than their table). Run F stops gates that drive flops at ICGx5, splits at 24 flops and
balances in up to six rounds; its own skew check on ``9_cts``::

  PASS slow register skew: spread 48.6 ps, limit 80.0 ps
  PASS fast register skew: spread 40.5 ps, limit 80.0 ps
  PASS clock_skew

with every macro within 80 ps of its feeding flops at both corners. Rounds 4 to 6 each
counted 30 groups whose need was under the smallest delay cell, so no cell was added.

Run F's repair wrote its database and summary, and then failed: its script had been edited
while it ran, and OpenROAD reads a script as it goes, so it went on at a line of the new
file (``Error: cts_repair.tcl, 38 invalid command name "}"``). That run went no further.

The tree changed after it was built
-----------------------------------

``checks/clock_skew.tcl`` on run D's ``9_shift_slow`` (after repair and hold repair)::

  slow max 595.3 ps at u_banks/gen_bank[3].u_bank/entry_valid[3]$_SDFF_PN0_/CLK
  slow min 424.9 ps at gen_port[5].u_port/q_valid$_DFFE_PP_/CLK
  FAIL slow register skew: spread 170.4 ps, limit 80.0 ps

and 138.0 ps on run E's. The tree stage's own measure, without the derates, had left run
D at 57.9 ps (the check gave 48.6 ps on run F's tree against 43.2 ps by that measure). The
clock path of that earliest flop, after the tree and after hold repair::

  clkpad_95432693   HB3xp67_L   ->  BUFx3_SL
  clkbuf_3_2_0_gen_port[5]...   BUFx12_R  ->  BUFx12_SL   (and two more levels)
  clkunit_5         BUFx12_L    ->  BUFx12_SL
  clkbuf_port       BUFx12_L    ->  BUFx12_SL

Timing repair treated cells of the tree as data cells and sped them up; the clock pins of
the gates end gating checks, which may be why, but that was not confirmed. Legalization
after hold repair moved others. Part of run E's setup came from that. ``flow/cts_repair.tcl`` now holds every cell and net
of the tree as built: buffers, delay cells and dummy loads untouched, gates unmoved (a gate
held untouched kept its enable net from getting a buffer: ``RSZ-3006``). The flags stay in
the database for every later stage.

Run G
-----

Run F's tree database, with the tree kept from timing repair on (``flow/cts_repair.tcl``
of commit 3bad1cf; ``clock tree kept as built: 6169 cells, 6112 nets``):

============== ======= =============== =========== =========== ======== ==============
stage          time    setup WNS, TNS  hold WNS    hold WNS    cells    hold buffers
                       at SS (ps)      at FF (ps)  at SS (ps)
============== ======= =============== =========== =========== ======== ==============
9_cts (run F)  2,008 s -360.7, -36,630 -187.1      -138.3      90,145   0
9_repair       2,116 s -9.5, -56.8     -187.1      -138.3      92,746   0
9_vt           829 s   -1.2, -1.8      not timed   -98.1       95,389   0
9_hold_fast    634 s   not timed       +10.1       not timed   102,155  6,766, 3.40%
9_hold_slow    147 s   -2.6, -4.3      not timed   +12.9       102,156  6,766, 3.40%
9_shift_fast   28 s    (shift) +758.4  +15.0       not timed   102,156  none added
9_shift_slow   29 s    (shift) +491.0  not timed   +37.4       102,156  none added
============== ======= =============== =========== =========== ======== ==============

- Hold repair at FF found 3,430 endpoints and added 6,766 buffers; legalization moved a
  cell up to 29.1 um and grew HPWL 5%.
- Threshold recovery took standard-cell leakage at SS from 1.000 to 0.380 mW; 1,560 SLVT
  cells are left.
- The setup misses left are 55 endpoints after the hold buffers, within 2.6 ps.
- ``checks/clock_skew.tcl`` on ``9_shift_slow``, with the tree kept::

    slow max 583.1 ps at u_tags/s1_line[14]$_SDFFCE_PN0P_/CLK
    slow min 534.6 ps at gen_port[5].u_port/rsp_data[33]$_DFFE_PP_/CLK
    PASS slow register skew: spread 48.5 ps, limit 80.0 ps
    PASS fast register skew: spread 40.5 ps, limit 80.0 ps
    PASS clock_skew

  with every macro within 36.7 ps of its feeding flops at both corners.

Global route of run G's ``9_shift_slow`` (``flow/global_route.tcl``, started by hand
with the stage's environment, 8 threads, 17 min 45 s; the tree stage's script had changed
by one supply line, so ``make`` would have run the tree again)::

  before repair, setup: WNS -56.7 ps, TNS -2501.0 ps
  slow  setup WNS    -51.3 ps  TNS      -93.5 ps
  slow  hold WNS     14.9 ps  TNS        0.0 ps
  global route overflow: 0
  antenna violations: 0

with 1,107,423 um of wire, 36.5% of the routing resource used, and 104,149 cells. The
worst path is an input::

  Startpoint: l2_fill_data[81] (input port clocked by clk)
  Endpoint: u_l2/pin_fill_data[81]$_DFFE_PP_
                        445.00 1019.88 ^ input external delay
     1   17.21  140.78   70.50 1090.38 ^ l2_fill_data[81] (in)
     1    4.75   45.11   73.59 1163.97 ^ hold46584/Y (BUFx2_ASAP7_75t_R)
     ... six more buffers, five of them hold buffers and one the port buffer ...
                                -51.29   slack (VIOLATED)

The L2 fill pin register is clocked 72 ps before the mean arrival that the budget counts
from at SS, and on run F's tree the snoop and L2 pin registers were 25 to 40 ps after it
at FF (late arrivals against a mean of 292.1 ps), so hold repair put six buffers on this
input path, whose routed wires then cost setup. Their clock paths run through three delay
cells each; why they sit on opposite sides of the mean at the two corners has not been
traced further.

Idle power went the other way. ``checks/idle_power`` on run G's ``9_vt``::

  idle: standard cells 2.3587 mW (internal 1.2412, switching 0.5914, leakage 0.5261)
  workload: standard cells 13.7367 mW (internal 8.7328, switching 4.5698, leakage 0.4341)
  FAIL idle_power: idle over workload standard-cell power 17.17%, limit 15%

against 12.08% on the earlier nested tree's ``9_vt`` and 11.98% on run D's
``9_shift_slow``. By cell kind, in the same session as the check (SS, no parasitics):

============================== ======= ============ ==============
cells                          count   idle (mW)    workload (mW)
============================== ======= ============ ==============
delay cells                    4,155   0.690        3.420
tree buffers and dummy loads   492     0.665        2.636
clock gates                    1,592   0.117        1.168
flops                          15,327  0.184        3.209
other logic                    73,823  0.702        3.304
============================== ======= ============ ==============

The gates that now drive their flops are 100 to 250 ps earlier than the groups behind the
unit gates' subtrees, so nearly every group took delay cells at its gate's clock pin:
1,631 groups in the first round. 781 delay cells and 141 tree buffers are on the free
clock, which switches in idle, against 216 and 61 in run D. The delay that the enables
could not spare below a gate now sits above it and switches with the clock. Of the 781,
729 stand before gates that drive flops and hang on the free clock: the gates of the snoop
and L2 units, which take their parent's clock because their enables come from pins, and
their split copies. Each such gate has a chain of its own, though neighbours on one
branch need about the same delay.

Scan shift
----------

``checks/scan_shift`` on run G's global-routed database first failed: Verilator refused
the netlist (``Unsupported in C: Instance has the same name as variable:
'_141868__split1'``). The split gates, the unit-gate and macro branch buffers and the
enable ANDs of the scan stage gave their new output nets the names of their instances,
772 nets in all, which no Verilog netlist may hold. The flow now names those nets apart
(``_clk`` and ``_y``); run G ran before that. With the 772 nets renamed in a scratch copy
of the database, the check passed::

  PASS chain 15: 957 flops, pattern inverted at scan_out, inverted expected
  PASS balance: 957 to 958 flops a chain, limit one flop apart
  PASS coverage: 15327 flops on the chains shifted, 15327 scan flops in the netlist
  PASS scan_shift (117 s)

so every chain stitched by clock gate shifts end to end.

Still open from these runs:

- idle power, 17.17% at ``9_vt`` against 15%: the balancing delay on the free clock,
  which one shared chain for the gates of a branch would cut;
- setup after global route, -51.3 ps at the L2 fill pin registers, whose clock is early
  of the input budgets' mean at SS and late of it at FF;
- the macros are clocked up to 25 ps after their earliest feeding flop at FF (their hold
  time is 50 ps), and the snoop and L2 pin registers late of the mean at FF; both cost
  hold buffers;
- the 32 delay cells that pad the macro gates were left without supply connections by
  the tree stage, which every later stage once mended by global connection, and which the
  kept tree now passes over (``ODB-0383``). The tree stage now connects them itself; run G
  ran before that line was added, and its database keeps the 32 cells unconnected.
