Sylvanite-SB integration notes
==============================

Sylvanite-SB is delivered as one hardened block, ``sylvanite_sb``, for the cluster
floorplan. These notes give what the cluster must do around it. The ports and registers
are specified in the interface note (Sylvanite-SB interface).

Placement and pins
------------------

- The eight core ports are on the south edge in core order, core 0 westmost, so the
  cluster's cores sit south of the block.
- L2 request, fill and snoop pins are on the north edge, the snoop pins above the tag
  macros.
- AXI4-Lite, ``clk``, both resets and the test pins are on the west edge.
- Signals use M1 to M7 inside the block. The power grid has straps on M7 as well, and M8
  and M9 carry power only. The block's supply pins are its M9 straps, and the cluster grid
  must join them on M9.
- The outline is 223.99 x 149.31 um, 3:2, for the RTL of commit 49296d4 (runs,
  tree_eviction). It follows the cells at synthesis, so an RTL change can move it.

Clocks
------

- ``clk`` is the only clock input (900 MHz). The block makes ``axil_clk`` itself with a
  clock gate. The cluster must drive ``axil_clk_en`` from its clock controller, high in every
  second ``clk`` cycle, the one that ends at a rising edge of the 450 MHz bus clock. The
  enable must alternate without a break while ``clk`` runs.
- The AXI4-Lite master must be clocked by the bus clock whose edges coincide with those
  ``clk`` edges, so that the bus is synchronous to the block.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers. Every port has a
register next to it. The block's SDC drives each input from ``BUFx2_ASAP7_75t_R`` and loads
each output with 5 fF.

============ ================ ==========
interface    prefix           budget
============ ================ ==========
core ports   ``coreN_``       500 ps
L2           ``l2_``          445 ps
snoop        ``snp_``         555 ps
AXI4-Lite    ``axil_``        780 ps
============ ================ ==========

Shared resets
-------------

- ``rst_n`` must be the same reset that the L2 uses for its end of the request, fill and
  snoop channels, as ARESETn is for an AXI interface. The L2 directory must drop the block
  as a sharer of every line when ``rst_n`` is asserted, forget fills and acknowledges owed
  to it, and grant its request credits again only after it has seen ``l2_link_ready`` high.
- ``axil_rst_n`` must be the reset of the AXI4-Lite master as well.
- Each reset is synchronized inside the block. Hold it low for at least eight cycles of its
  domain's clock, with ``clk`` running.
- A core reset alone ends every stream. The cores and their software must restart their
  streams after it.

Test
----

- ``test_mode`` and ``scan_en`` are low in functional mode. In shift mode both are high and
  ``clk`` runs at 100 MHz. The block has 16 scan chains from ``scan_in[i]`` to
  ``scan_out[i]``.

Power
-----

- The block's budget for static IR drop is 3% per rail at the slow corner. It is judged
  with 2 mW added per data macro and 1 mW per tag macro on top of the macros' Liberty
  power, so the block's figure is an upper bound. The cluster's own drop adds to it, and
  the two must share the SoC's budget. The README gives the measured figure and its run.
