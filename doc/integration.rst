Sylvanite-SB integration notes
==============================

Sylvanite-SB is delivered to the cluster floorplan as one flat hardened block,
``sylvanite_sb``, in ASAP7 at 900 MHz, in two revisions. A0 is built from the frozen RTL.
B0 is a hold and slew ECO on A0's routed database and keeps A0's RTL, outline, pins, clock
tree and upper power grid. These notes give what the cluster must provide around the
block. The ports and registers are specified in the interface note (Sylvanite-SB
interface), and the floorplan's sizes are derived in the specification (Sylvanite-SB
specification, Sizes and margins).

Outline and layers
------------------

The die is 224.05 x 149.31 um (3:2), and the core 220.81 x 147.15 um inside margins of
1.62 um at the sides and 1.08 um at top and bottom. That is the outline of run N, built
from the RTL of commit 4d47562, which carries the allocator change of commit a240e9a as a
functional ECO (runs, route_n and eco_n). It follows the cells at synthesis, so a layout
rebuilt from synthesis can move it. The eight data banks stand in a row across the middle, bank ``b`` above core
port ``b``, and the four tag macros at the north-east, under the snoop pins.

Signals are routed on M2 to M7. M8 and M9 carry power only, and the block's supply pins are
its M9 straps (see Power). The kit has no layout for the two macro types, so the GDS holds
them as empty cells.

Pins
----

Every signal pin is on the south, north or west edge, and the east edge has none. Pins are
0.024 x 0.2 um on M5 on the north and south edges, and 0.2 x 0.024 um on M4 on the west
edge, on the 0.048 um track grid of each layer. A group's pins are spread evenly between
its two ends, each at the middle of its share on the nearest track, or the next free one.
Within a group the buses follow in alphabetical order of their names, and the bits of a
bus in index order, lowest first. The order runs west to east on the north and south edges
and south to north on the west edge. The positions below are die coordinates computed from
the core in the specification, so they move with the outline.

=========== ====== ===== ===== ====================================== =======================
group       pins   edge  layer span                                   order
=========== ====== ===== ===== ====================================== =======================
core ports  8 x 68 south M5    an eighth of the core width per core,  core 0 first, then by
                               x = 2.6 to 28.2 um for core 0          name
L2          311    north M5    22% to 64% of the core width           by name
                               (``l2_pin_span``), x = 50.2 to
                               142.9 um
snoop       53     north M5    over the tag macros, about x = 169.7   by name
                               to 221.3 um
scan        32     west  M4    pair ``i`` at the middle of band ``i`` ``scan_in[i]``,
                               of 16, counted from the south          ``scan_out[i]``
clock,      5      west  M4    63% to 66% of the core height,         ``clk``, ``rst_n``,
reset, test                    y = 93.8 to 98.2 um                    ``axil_rst_n``,
                                                                      ``test_mode``,
                                                                      ``scan_en``
AXI4-Lite   107    west  M4    67% to 99% of the core height,         by name
                               y = 99.7 to 146.8 um
=========== ====== ===== ===== ====================================== =======================

So a core's pins run ``req_ready``, ``req_valid``, ``rsp_data[0:63]``, ``rsp_squash`` and
``rsp_valid`` from west to east, and the L2 pins run from ``l2_credit``, ``l2_fill_beat``
and ``l2_fill_data[0:255]`` to ``l2_req_slot[0:7]`` and ``l2_req_valid``.

We place the scan pairs first, each at the height of the band of flops that its chain
runs through. Pair 10 therefore falls among the clock, reset and test pins and pairs 11 to
15 among the AXI4-Lite pins, whose pins step to the next free track. ``clk`` drives one
``BUFx12`` tree buffer placed beside the pin. The flow buffers the ports (395 input and
645 output buffers on the current RTL, runs, tree_eviction).

Clocks
------

``clk`` is the only clock pin, at 900 MHz (1.111 ns). The register block runs on
``axil_clk``, which the block makes itself with a clock gate on ``clk``
(``u_clock_reset/u_axil_gate``). The pin ``axil_clk_en`` drives a single flop on ``clk``
(``axil_phase``), and the gate's enable is the inverse of that flop. While the enable
alternates, the inverse of last cycle's value is this cycle's value, so the gate passes
exactly the ``clk`` edge that ends a cycle in which ``axil_clk_en`` is high.

The cluster must provide:

- ``clk`` from the same source as the clocks of the cores, the L2 and the bus, since the
  block has no asynchronous crossing
- ``axil_clk_en`` from its clock controller, launched on ``clk`` within the 780 ps budget
  below, high in every second cycle, the one that ends at a rising edge of the 450 MHz bus
  clock, and alternating without a break whenever ``clk`` runs, reset included
- the AXI4-Lite master on that bus clock, whose rising edges coincide with those ``clk``
  edges

A break in the alternation goes undetected. An enable held high stops ``axil_clk``, and
one held low passes every ``clk`` edge, at which the register block is not timed.

The SDC declares ``axil_clk`` as a divide-by-2 generated clock of ``clk`` on the gate's
output pin (``u_icg/GCLK``), since no divider register exists.
Register-block paths are timed at 2.222 ns, and paths between the two domains as single
``clk`` cycles, on which the write from the register block into the descriptor table
relies (specification, Clocks, resets and modes). There are no asynchronous clocks.

Resets and the L2 link
----------------------

``rst_n`` resets the core domain, which is every unit but the register block, and
``axil_rst_n`` the register block. Each passes through a two-flop synchronizer in its own
domain (``rst_n`` on ``clk``, ``axil_rst_n`` on ``axil_clk``), for assertion and release
alike, and then acts at the flops' data inputs: ``axil_rst_n`` two to three edges after the
pin changes, and ``rst_n``, which passes one register stage more, three to four.
The pins may therefore change at any time. The SDC bounds each pin's wire to its first
synchronizer stage to 1.111 ns and sets no hold check on it.

- Hold each reset low for at least eight edges of its domain's clock, with ``clk``
  running. For ``axil_rst_n`` that is eight ``axil_clk`` edges (16 ``clk`` cycles), and
  ``axil_clk_en`` must alternate meanwhile, or its synchronizer sees no edge.
- The two resets need no order. Both must be asserted at power-up, and either may be
  asserted alone later.
- ``rst_n`` alone ends every stream. A core request accepted before it gets no response,
  and the cores and their software must start their streams again. The register block
  keeps running and answers SLVERR for every core-domain register until the reset ends.
- ``axil_rst_n`` alone drops a register access in progress without a response, and
  streams, snoops and fills go on. It must be the reset of the AXI4-Lite master as well.

``rst_n`` must be the same reset that the L2 uses for its end of the request, fill and
snoop channels, as ARESETn is for an AXI interface. The block's channels stay live until
its synchronized reset takes effect, so the L2 must ignore what the block sends from the
fall of ``rst_n`` on, and its directory may drop the block as a sharer only once it has
sampled ``l2_link_ready`` low (interface note, Core-domain reset).

``l2_link_ready`` is a core-domain register that is cleared while the synchronized reset
is high and set otherwise. It falls at the ``clk`` edge after the synchronized reset rises,
four to five edges after ``rst_n`` falls, and rises in the same way after ``rst_n``
rises. The block leaves reset with no credit. The L2 must grant credits on ``l2_credit``
only while it sees ``l2_link_ready`` high, so that no credit reaches the counter while it
is still in reset, whichever end leaves reset first. To sustain one line every two cycles at
latencies up to 40 cycles it must grant at least 48 credits, and it must never have more
than 63 outstanding (interface note, L2 request and fill).

Timing views
------------

``make views`` writes the hand-off views into ``build/flow/eco2/views`` from the routed
database of the release run, after its ECO, fill and GDS, and from that database's SPEF,
each view in an OpenROAD session of its own. They are the GDS (the macros as empty cells),
the LEF abstract, the netlist without and with supply pins (``sylvanite_sb.v`` and
``sylvanite_sb_pg.v``, taps and fillers left out), the SPEF, the SDC of each mode as the
timer read it, and a Liberty view at SS, TT and FF (``sylvanite_sb_slow.lib``,
``sylvanite_sb_typ.lib`` and ``sylvanite_sb_fast.lib``).

Each Liberty view is written with its one corner loaded, because with several corners
loaded the fast view would get the slow clock-to-output and hide hold misses at the top.
All three are
written under the func SDC without its input driving cells, whose delay would otherwise
count into every arc and again in the cluster's own timing. The kit has one set of
extraction rules, so there is one SPEF, read at every corner.

The slow corner is SS (0.63 V, 100 C) and the fast corner FF (0.77 V, 0 C), each with the
kit's LVT, RVT and SLVT libraries. The SRAM macros (``fakeram_256x64`` and
``fakeregfile_64x64``) have a typical view only (0.7 V, 25 C), read into both corners with
twice the cells' derate, so their timing at SS and FF is an estimate. The TT view reads
the kit's TT libraries (0.7 V, 25 C) and the macros' typical view; no release has written
it yet.

=========================== ========================= =========================
constraint                  A0                        B0
=========================== ========================= =========================
setup uncertainty           33 ps                     33 ps
hold uncertainty            5 ps                      10 ps
cell and net derates        0.95 early, 1.05 late     same
macro cell derates          0.90 early, 1.10 late     same
max transition              150 ps                    100 ps on data paths
input driving cell          ``BUFx2_ASAP7_75t_R``     same
output load                 5 fF                      same
=========================== ========================= =========================

Port budgets are the cluster's share of the period outside the block, counted from the
mean clock arrival at the block's port registers. Every port has a register next to it.
The minimum is 0 on both sides.

============ ========================== ============ ==========
interface    ports                      clock        budget
============ ========================== ============ ==========
core ports   ``coreN_``                 ``clk``      500 ps
L2           ``l2_``                    ``clk``      445 ps
snoop        ``snp_``                   ``clk``      555 ps
AXI4-Lite    ``axil_``                  ``axil_clk`` 780 ps
bus phase    ``axil_clk_en``            ``clk``      780 ps
scan         ``scan_in``, ``scan_out``  ``clk``      500 ps
============ ========================== ============ ==========

In shift the same budgets hold against the 10 ns ``clk``, the AXI4-Lite ports included.
The cluster must close its side of every budget, setup at SS and hold at FF, with its
registers on these paths clocked at the block's mean register arrival. Its tree must
therefore allow for the clock latency that the views give. On the RTL with the eviction
the mean insertion at SS was 469.4 ps over all flops at global route (runs, tree_eviction),
and on the current RTL with split gates 469.0 ps after the tree stage (runs, tree_split),
and 470.9 ps with the free-clock gates on branches of their own (runs, tree_share, run I);
the release's views carry the final figure. B0's views are written in the same way under the
B0 SDC, and differ from A0's only in its two constraints above.

Power
-----

The block has one supply pair, VDD and VSS. Spacing in the grid below is between the VDD
and VSS stripes of a pair, and the M1 and M2 rails follow the rows.

===== ============ ======== ======== ======== ========
layer direction    width    spacing  pitch    offset
===== ============ ======== ======== ======== ========
M1    rails        0.018 um          0.54 um  0
M2    rails        0.018 um          0.54 um  0
M5    vertical     0.12 um  0.072 um 5.4 um   0.3 um
M6    horizontal   0.288 um 0.096 um 5.4 um   0.513 um
M7    vertical     0.544 um 0.56 um  21.6 um  7.0 um
M8    horizontal   1.6 um   0.5 um   21.6 um  2.1 um
M9    vertical     1.6 um   2.0 um   21.6 um  2.0 um
===== ============ ======== ======== ======== ========

The M5 stripes run over every macro and land on its M4 supply pins. M6 reaches M8 through
the M7 straps, because direct M5 to M8 stacks had left M6 pads wider than the M6 width rule
allows (runs, first_pass_route). The block's supply pins are the M9 straps, running north
to south, a VDD and VSS pair every 21.6 um. The cluster grid must join them on M9.

The block's budget for static IR drop is 3% per rail at SS, at the power of the workload
window of the testbench, with the supply fed at the M9 pins. It is judged with 2 mW added
per data macro and 1 mW per tag macro on top of the macros' Liberty power, so the block's
figure is an upper bound. The cluster's own drop adds to it, and the two must share the
SoC's budget.

The macros have typical views only, so every figure that rests on them (total power, IR
drop, macro timing at SS and FF) is an estimate. No IR drop has been measured for the
current RTL or for the grid with M7 straps. The first pass, on the RTL of commit d4676fd
and the earlier grid, gave an estimated 2.42% (15.3 mV) on VDD and 1.60% on VSS at an
estimated 63.1 mW over the workload window, macros included (runs, first_pass_route).

Scan and test modes
-------------------

Every flop is a scan flop (``SDFH``) on one of 16 chains from ``scan_in[i]`` to
``scan_out[i]``. The chains are stitched after global placement. The flops are first
grouped by the clock gate that drives them, within squares of 10 um, so that most chain
links join two flops behind one gate: a link between two gates is timed from where their
clock paths part, and the derate on the rest costs hold at FF. The groups are taken from
south to north, with chain counts that differ by one at most (a group at a boundary is
split), and chain ``i`` runs east along the southern half of its groups and back west
along the northern half, so it starts and ends near its pins. A chain never ends on a flop
that drives a port or on the first stage of a reset synchronizer. The RTL ties ``scan_out`` low, so the chains exist only in
the netlist views, and test patterns must take the chain order from the netlist.

``SDFH`` has only a QN output, so every stage inverts, and a chain of odd length returns
its bits inverted at ``scan_out``. The first pass had chains of 938 to 939 flops, and
every chain shifted in our shift check (runs, first_pass_route). The current RTL has
15,327 scan flops at placement, which the stitching rule cuts into 15 chains of 958 and
one of 957 (floorplan and scan check, runs, tree_split), and every chain shifted in the
shift check on a global-routed database (runs, tree_split, with the nets that the flow
then named like their instances renamed in a copy).

In func ``test_mode`` and ``scan_en`` are low and every clock gate follows its enable. In
shift both are high and ``clk`` runs at 100 MHz (10 ns). ``scan_en`` drives the test
enable of every clock gate but the ``axil_clk`` gate, whose test enable is ``test_mode``.
In shift every flop is therefore on ``clk`` behind an open gate, so the chains need no
lock-up latches and have none. The flow repairs shift hold between neighbouring flops at
FF and SS. The shift constraints hold both pins high by case analysis and time the
AXI4-Lite ports against ``clk``. No mode constrains capture with ``test_mode`` high and
``scan_en`` low, in which the ``axil_clk`` gate is open and the register block runs on
every ``clk`` edge, so that case is not timed.

B0
--

B0 takes a revised aging and jitter budget as an ECO on A0's routed database
(specification, B0 revision). Every other A0 target stands, setup at 1.111 ns at SS among
them. The hold uncertainty is 10 ps in place of 5 ps on every clock in both modes, and data
nets are held to 100 ps of slew in place of 150 ps. OpenSTA takes a propagated clock's own
pins as data for this limit, so clock pins are held to 100 ps as well, and since the ECO
does not touch the tree, a clock pin over it is a miss of B0.

RTL, floorplan, pins, outline, clock tree and the grid from V7 to M9 are frozen. Against
A0, fill left out, the ECO adds or resizes at most 3% of the cells (taps and macros
counted), removes none, moves an A0 cell at most 3 rows (0.81 um) up or down and 2 um
sideways and no macro or tap at all, and keeps hold buffers under 8% of the standard-cell
area. Only resized and new cells move, and only their nets are routed again. Sign-off,
not yet run on B0, checks the frozen items against the A0 database and proves the B0
netlist equal to the synthesis netlist of the frozen RTL, and ``make checks-b0`` checks
the limits. ``make b0-views`` writes B0's views with the same scripts into
``build/flow/b0/views``.

No B0 database has been closed, so no B0 figure exists yet. The figures will be in the
README of the release that ships B0. The one B0 run so far is a trial on the first pass's
routed database, from an RTL earlier than A0's (runs, b0_trial). Its repair stages stayed
within the limits (2.66% of instances added or resized, largest move 3 rows and 1.89 um
sideways, 3.93% hold buffers) and left setup +0.6 ps at SS and hold +2.0 ps at FF, with
the changed nets estimated. Its detailed route stopped at a 12 GB memory cap, so it made no
GDS, views or sign-off run.

Open items
----------

The README (Closed and open) and the pending list of the sign-off configuration
(``signoff/pending``) give the figures.

- the A0 database is run N's route (RTL of commit 4d47562) with the current RTL (commit
  a240e9a) as a functional ECO and the A0 ECO on it. Its sign-off run was SIGNOFF FAIL
  (runs, eco_n), and the figures below are that run's. Sign-off's equiv, rtl and gatesim
  checks pass on it, and hold passes at every corner in both modes (+3.6 ps at FF)
- setup in func at SS (-53.1 ps, 115 endpoints, at the refetch clock gates' enables)
- max slew over 150 ps at three clock pins at SS (worst 183.7 ps), two at TT and FF
- the detailed route's leftovers: three rule violations, one of them a short between a
  data net and a port group's gated clock, which LVS fails
- two tag macros read-clocked 98.4 and 91.4 ps before their latest feeding flops at SS,
  against 80 ps (own script); register skew passes (72.7 ps)
- idle power 14.93% against 15% (own script), with little room
- the router's run time: the A0 ECO's route of 1,112 nets took 2 h 3 min on 14 threads,
  and a route from global route over four hours (runs, route_m and eco_n)
- B0 on the A0 database: fill, GDS, views and sign-off
