First full pass: clock tree to global route
===========================================

The first pass through the back end, on the RTL of commit d4676fd (fill beat in two
register stages), from the placed database through the clock tree, timing and hold
repair and global routing. Stages: ``make route`` up to ``10_grt``, 8 threads. It stopped
at global routing, which missed setup by more than the bound that the stage holds before
detailed routing (-30 ps), so detailed routing, fill, GDS and the whole ``signoff`` run
were not reached in this pass.

============================== ========== ========== ========== ========== ==========
figure                         9_cts      9_repair   9_hold     10_grt     bound
============================== ========== ========== ========== ========== ==========
setup WNS at SS (ps)           -102.5     +0.2       +0.2       -64.0      0
setup TNS at SS (ps)           -978       0          0          -1,091
hold WNS at FF (ps)            -161.2     -160.9     +5.9       not read   0, with 6 ps
                                                                           of margin
hold WNS at SS (ps)            -138.4     -138.4     +15.1      -13.3      0
cells (no taps, fill)          85,827     88,996     94,997     94,997
hold buffers, of cell area     0          0          3.21%      3.21%      under 5%
global-route overflow                                           0          0
antenna violations                                              0          0
============================== ========== ========== ========== ========== ==========

Clock tree: one tree from ``clk`` with ``BUFx12_ASAP7_75t_SL`` buffers and clock wires
estimated on M5. The macros' clock pins were taken off the tree and hung on register-tree
leaves: every macro's clock arrives within 21 ps before the mean arrival of the flops that
feed it at FF, and three tag macros' read clocks arrive up to 0.4 ps after it. Insertion
over the 15,009 flops was 256 to 416 ps at SS (mean 380, spread 160 ps) and 197 to 252 ps
at FF (mean 228, spread 55 ps). The spread at SS counts every flop, gated branches and the
``axil_clk`` domain included. It is above the 80 ps that the specification allows within
the core domain. The own skew script (``checks/clock_skew.tcl``), which counts the 14,910
flops on ``clk`` and its gated branches and leaves out the ``axil_clk`` flops, read a
spread of 97.5 ps at SS and 62.2 ps at FF on a copy of the database after hold repair,
with placement parasitics. Two bank macros' clocks came 80.3 and 84.0 ps before the latest
of their feeding flops at SS. Both miss the 80 ps bound at SS.

The own idle-power script ran on the placed netlist of the same RTL, before the clock
tree and without parasitics: idle standard-cell power 4.90 mW against 9.46 mW in the
workload, a ratio of 51.8% against at most 15%. Of the idle figure, 3.70 mW is internal
power and 1.15 mW leakage. The clock tree will add to both
windows, so this is not yet the figure that the specification asks for.

Hold: repair at FF then SS, with 6 ps beyond the SDC's 5 ps hold uncertainty toward B0's
10 ps, added 5,999 buffers (437 um2, 3.21% of the cell area, under the 5% that A0 allows).
Most hold endpoints were scan inputs (SI) of neighbouring flops.

Global route: no overflow and no antenna violation, but setup fell from +0.2 to -64.0 ps
(TNS -1.09 ns) once routed wires replaced the placement estimate, and a hold miss of
-13.3 ps appeared at SS. The worst paths were not captured in the stage's report, which
lists the first paths by group rather than by slack. That is a gap in the report script.

Open from this pass: the clock spread at SS, timing repair after global route, detailed
route, fill, GDS, the final database, and every check of a whole ``signoff`` run.

The pass went on from the database after hold repair on routed wires, through detailed
routing to GDS and sign-off, in first_pass_route.
