First placement, NUM_DESC 16
============================

The first full-size synthesis and placement, on the designed floorplan, with
``NUM_DESC`` at its planned 16. Commands: ``make place place-reports``.

Size
----

Synthesis gave 86,748 cells and 17,902 um2 with the macros. The plan's estimate was about
50,000 cells. The stream ports hold most of the difference: each port keeps 22 bits of
state for each of its 32 slots and reads them through 32:1 multiplexers, about 3,600 cells
a port against the plan's 1,500. Flops: ports 7,120, descriptor table 3,737, banks 2,623,
tags 1,379, L2 unit 409.

We then synthesized the same RTL at three descriptor counts:

========= ======================== ============
NUM_DESC  cells, macros included   area (um2)
========= ======================== ============
12        79,633                   16,992
16        86,760                   17,902
20        94,139                   18,825
========= ======================== ============

Each descriptor costs about 1,800 cells, so 12 is the count nearest the 50,000-cell
estimate, and we chose it. The bank row (177.8 um) fits the core at every count.

Timing
------

Die 228.15 x 153.63 um, core 223.83 x 149.31 um. Setup WNS was -60.6 ps and TNS -57.0 ns.
Every failing endpoint was on one path::

     slack  cells  logic  startpoint                      endpoint
     -60.6     23     14  u_l2/fill_slot[1]$_DFFE_PP_/QN  u_banks/gen_bank[5].u_bank/entry_word[99]$_DFFE_PP_/D

The fill slot left its pin register in the north band, crossed the bank row to a 32:1
lookup of the slot's rotate bit in each port column, was OR-ed over the eight ports, and
came back north through the offset adder and the word rotator into 2,048 write-buffer
flops, about 400 um of wire in all. The next group, the snoop hit into the ports' bank
request, passed with 39 ps.

Before this run the flow had been at -535 ps: ABC's buffers were kept and placement was
not timing driven. Removing the buffers at the floorplan and driving placement by timing
closed that gap.

Fix
---

The L2 unit now keeps its own copy of each slot's rotate bit, written at allocation, and
registers the bit with the fill beat at the pin (see `place_nd12 <place_nd12.rst>`_).

Not checked in this run: clock tree, hold repair, routing.

.. image:: place_nd16.png
