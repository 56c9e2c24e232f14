Placement with a second fill register stage
===========================================

In `place_nd12 <place_nd12.rst>`_ the only failing path ran from the ``l2_fill_slot`` pin
through the 256:1 lookup of the slot's rotate bit into its register, -7.2 ps at
placement. After the clock tree of that netlist (first full pass, `cts_nd12`) it read
-93.8 ps, because the input budget counts from the mean clock arrival and the lookup's
register sits early on the tree.

Fix: the fill beat now passes two register stages in the L2 unit. The pin registers take
the beat, and the second stage carries it on with the rotate bit looked up from the first
stage's slot. The lookup then starts and ends at registers next to each other, and the
bank rotator starts from the second stage. This costs 267 flops and one cycle from a fill
to its line becoming readable. The testbench passed all twelve runs on it, with the same
figures (``workload`` 4.0, ``nofill_unit`` and ``nofill_stride64`` 1.0, latencies 4 and 5).

Run: ``make place place-reports`` on the change, in a separate build folder, 8 threads.

============================== ================ ================
figure                         place_nd12       this run
============================== ================ ================
cells at synthesis             81,255           81,384
placed cells                   82,330           82,456
SLVT share of placed cells     6.3%             6.6%
core (um)                      219.51 x 146.34  219.78 x 146.61
setup WNS (ps)                 -7.2             +18.3
setup TNS (ps)                 -7.2             0
hold WNS (ps), not repaired    -6.3             -5.2
RUDY bins over 90%             0.6%             0.4%
============================== ================ ================

The worst paths are now the ports' bank requests, through the bank arbiter to the macro
address pins and back into the ports' Q registers::

     slack  cells  logic  startpoint                                 endpoint
      18.3     17     13  gen_port[7].u_port/q_slot_select[23]       u_banks/gen_bank[7].u_bank/u_sram/u_macro/addr_in[3]
      40.9     22     16  gen_port[7].u_port/q_slot_select[23]       gen_port[7].u_port/q_slot_select[30]

Not checked in this run: ``signoff --early`` and the floorplan check (the CI flow runs
both on this RTL), clock tree, routing.

.. image:: place_fill_stage.png
