The RTL with the eviction through the tree and hold repair
==========================================================

The RTL of commit 49296d4 (the frozen RTL with the eviction of an idle head) was taken from
synthesis through the clock tree, timing repair, the threshold-voltage recovery, hold
repair at FF and SS in func, and hold repair in shift, with the flow of commit 8e3331f:
``make cts``, 8 threads. This is the first run with the 3:2 die, the M7 straps, the port
buffers, the cell padding, one level of clock gates and the slew and hold margins for B0.

Outline and placement
---------------------

``checks/outline.tcl`` on the placed database::

  PASS die aspect: 1.5002, +0.01% from 1.5, limit 1%
  PASS core aspect: 1.5002, +0.01% from 1.5, limit 1%
  PASS starting utilization: 54.00% (17540.5 um2 of cells and macros at synthesis in 32483.7 um2 of core), target 54%

- Synthesis: 81,145 cells (76,965 at the freeze). Die 223.99 x 149.31 um, 33,444 um2.
- ``buffer_ports``: 395 input and 645 output buffers (BUFx2, resized by repair).
- Placed: 85,882 cells (SLVT 6.0%), setup WNS +30.3 ps at SS with ideal clocks, from the
  placement report of ``make ci`` in a fresh clone of commit 1d080d1, whose placement
  stages have the same inputs and the same cell count as this run's.
- The power grid reports ``PDN-0110`` 73 times: one M5 stripe at x = 78.46 um lands half
  on a bank's M4 supply pin, where no M4 to M5 via fits. Every shape is connected
  (``PSM-0040``). The M6.W.2 markers of the first pass are not yet checked, since no GDS
  has been made with the M7 straps.

Stages
------

============== ======= =============== =========== =========== ======== ==============
stage          time    setup WNS, TNS  hold WNS    hold WNS    cells    hold buffers
                       at SS (ps)      at FF (ps)  at SS (ps)
============== ======= =============== =========== =========== ======== ==============
9_cts          500 s   -164.4, -10,817 -165.8      -142.2      91,124   0
9_repair       1,899 s -9.5, -39.4     -166.6      -142.6      93,230   0
9_vt           749 s   -5.6, -17.0     not timed   -68.5       95,791   0
9_hold_fast    707 s   not timed       +4.6        not timed   102,809  7,018, 3.46%
9_hold_slow    314 s   -0.5, -0.7      not timed   +14.3       102,818  7,018, 3.46%
9_shift_fast   46 s    (shift) +752.6  +26.4       not timed   102,818  none added
9_shift_slow   43 s    (shift) +488.5  not timed   +69.2       102,818  none added
============== ======= =============== =========== =========== ======== ==============

- Hold repair at FF found 4,707 endpoints under the 12 ps margin and added 7,018 buffers.
  Legalization then cost 7.4 ps (12.0 ps at the end of repair, 4.6 ps after
  ``detailed_placement``, whose HPWL grew 6%).
- Shift mode had no hold miss left at FF or SS once the register block's flops were
  balanced with the rest.

Threshold voltages
------------------

From ``9_vt``::

  vt recovery: to R above 300 ps:  22400 moved,   227 of them back, WNS -9.7 ps
  vt recovery: to R above  70 ps:   2409 moved,  2110 of them back, WNS -10.5 ps
  vt recovery: to L above  50 ps:    273 moved,   137 of them back, WNS -10.5 ps
  cells by threshold before: L 38481 R 54231 SL 6056
  cells by threshold after: L 16860 R 82686 SL 1783

The stage's own leakage line (2.820 to 2.170 mW) includes the twelve macros, 1.548 mW
(``report_power -instances``). Standard-cell leakage at SS fell from 1.27 to 0.62 mW. Of
the 0.62 mW, the 4,586 tree buffers take 0.278 mW, the 656 delay cells 0.001 mW and the
remaining 95,719 cells 0.345 mW. The tree's LVT buffers are now the largest single part.

Own checks on ``9_shift_slow.odb``::

  PASS slvt_share: SLVT share 1.8% of standard cells, limit 35%
  PASS hold_buffers: A0 hold buffers 3.46% of cell area, limit under 5%

Clock skew
----------

``checks/clock_skew.tcl`` on ``9_shift_slow.odb``, without parasitics::

  slow max 594.4 ps at gen_port[2].u_port/q_slot_select[25]$_SDFFCE_PN0P_/CLK
  slow min 509.2 ps at u_desc_table/gen_desc[6].u_entry/record_line[8]$_DFFE_PP_/CLK
  FAIL slow register skew: spread 85.2 ps, limit 80.0 ps
  FAIL slow macro u_banks/gen_bank[2].u_bank/u_sram/u_macro/clk: 481.8 ps, 1126 feeding flops 510.3 to 594.4 ps, largest offset 112.6 ps, limit 80.0 ps
  PASS fast register skew: spread 60.0 ps, limit 80.0 ps

The tree stage balanced the flops to 67 ps at SS, and the repair, threshold and hold
stages that followed widened it to 85 ps. Banks 1 to 5 are clocked 94 to 113 ps before
their latest feeding flop at SS. Their gates were padded from the FF arrivals alone, where
they sit within 17 ps of their earliest feeding flop, and the SS offsets were not looked
at. The tag macros pass.

Idle power
----------

``checks/idle_power`` on the placed database and on ``9_shift_slow.odb``, at SS, without
parasitics::

  placed:    idle: standard cells 1.6166 mW (internal 0.3940, switching 0.0622, leakage 1.1604)
             workload: standard cells 7.5338 mW (internal 4.6518, switching 1.8545, leakage 1.0275)
             FAIL idle_power: idle over workload standard-cell power 21.46%, limit 15%
  with tree: idle: standard cells 3.9989 mW (internal 2.0801, switching 1.1160, leakage 0.8028)
             workload: standard cells 12.4587 mW (internal 8.4653, switching 3.2935, leakage 0.7000)
             FAIL idle_power: idle over workload standard-cell power 32.10%, limit 15%

The threshold-voltage stage cut idle leakage from 1.16 to 0.80 mW, but the tree added
2.7 mW of internal and switching power in idle. With one level of gates, every one of the
633 gates takes its clock from the free tree, which reaches them through about 280 LVT
buffers and 656 delay cells, and all of that toggles in idle. With the gates nested, only
the unit gates and the snoop path's tree toggle in idle, and the gates below a closed unit
gate see no edge. One level of gates bought the enables their setup at the cost of the idle
bound, and the flow at this commit still makes it. The nested tree needs the unit gates' enables to
arrive early, which means registering their terms from the pins (``l2_credit``,
``l2_fill_valid``, ``snp_valid``) and the long decodes one cycle ahead, an RTL change whose
reason is this record and cts_one_level.

Global route
------------

``make route`` went on from ``9_shift_slow`` (``10_grt`` and ``10_hold``, then the
detailed route, below)::

  global route overflow: 0                          (10_grt, and 0 again in 10_hold)
  before repair, setup: WNS -70.3 ps, TNS -2321.2 ps  (10_grt, SS)
  slow  setup WNS    -26.3 ps  TNS     -237.7 ps      (10_hold, SS alone)
  fast  hold WNS      5.6 ps  TNS        0.0 ps       (10_hold, FF)
  hold buffers 7650, area 557.7 um2, 3.70% of the cell area
  slow insertion at 15309 flops: mean 469.4 ps, 442.0 to 519.1 ps, spread 77.1 ps

Global-route demand after ``10_grt`` was 57.3% of M2, 51.8% of M3, 44.2% of M4, 23.8% of
M5, 32.2% of M6 and 4.2% of M7. Timing repair on the global routes reached +0.3 ps before
the changed nets were routed again, and the reroute left -61.4 ps in that session, -26.3
ps when SS is timed alone. At ``10_hold`` the misses run from the tag unit's registered
hit (``u_tags/hit_slot``) through the slot decode to the slot-group gates' enables, the
path of the first pass, and from the ports' ``q_slot_select`` to further gates.

Detailed route
--------------

``11_drt`` started from ``10_hold`` and its first iteration ended after 66 min, 33.5 GB
peak, against 47 min and 31.4 GB on the first pass::

  [INFO DRT-0199]   Number of violations = 53731.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0   1007      0    810      0    109      0
  EOL                  0   2537      0    767      0    687      0     77      0     17
  Metal Spacing      435   1346      0   3607      0   2029      0    409      0     57
  Recheck             14   5079      0   3574      0   1702      0    421      0     81
  Short                0   4148    178   1707     63   2271     86    492     21    317
  eolKeepOut           0  13032      0   2537      0   3495      0    420      0     92

The free site beside every cell did not bring the count down: 53,731 against 42,908 on
the first pass and 36,165 in the probe (runs, route_probe), for 105,607 cells against
95,922. M2 kept about the same count, and M3 and M4 doubled theirs (M4 shorts 2,271 against
906, M4 end-of-line keep-out 3,495 against 1,520). The route was still running when this
record was written, and it was stopped with the session, so this RTL has no routed
database.

The same detailed route was run once more in a later session, on the same ``10_hold``
database with ``flow/detail_route.tcl`` at 8 threads, beside other runs and, from its
second iteration on, at a lower scheduling priority than they. It repeated the first
iteration exactly and took the second to 15,290 violations::

  [INFO DRT-0199]   Number of violations = 53731.
  [INFO DRT-0267] cpu time = 09:51:30, elapsed time = 01:16:33, memory = 31138.27 (MB), peak = 32693.58 (MB)
  [INFO DRT-0199]   Number of violations = 15290.
  [INFO DRT-0267] cpu time = 14:10:48, elapsed time = 01:49:54, memory = 32425.05 (MB), peak = 35372.99 (MB)

The first pass's second iteration left 8,296 violations for 7.9 h of CPU time, so this
RTL's route is about twice the work from the second iteration on as well. The third
iteration left 13,796 (6,469 on the first pass). The run was still in its fourth
iteration at the end of the session and was stopped there.

Not run
-------

The detailed route past its first iteration, the ECO, fill, GDS, the own checks other
than outline, clock skew, SLVT share, hold buffers and idle power, and ``signoff`` were not
run on this RTL.
