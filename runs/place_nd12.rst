Placement, NUM_DESC 12, rotate bit at the fill pin
==================================================

The CI flow (``make ci-flow``) on commit fb9a480: synthesis, floorplan, macros, pins,
power grid, scan insertion, global placement with scan stitching, detailed placement,
``signoff --early`` and the floorplan check.

============================== =============== ===============
figure                         NUM_DESC 16     NUM_DESC 12
============================== =============== ===============
cells at synthesis             86,748          81,255
placed cells                   88,279          82,330
SLVT share of placed cells     6.8%            6.3%
die (um)                       228.15 x 153.63 223.83 x 150.66
core (um)                      223.83 x 149.31 219.51 x 146.34
setup WNS (ps)                 -60.6           -7.2
setup TNS (ps)                 -56,994         -7.2
hold WNS (ps), not repaired    -6.6            -6.3
============================== =============== ===============

The fill path now ends at a register. The worst path is the lookup itself, from the pin
through the 256:1 multiplexer into that register. With the 445 ps input budget it misses
by 7.2 ps, which timing repair after the clock tree is expected to take up::

     slack  cells  logic  startpoint        endpoint
      -7.2     13      7  l2_fill_slot[1]   u_l2/fill_rotate$_DFFE_PP_/D
      44.9     20     16  gen_port[7].u_port/slot_state[8]$_SDFFE_PN0P_/QN
                          gen_port[6].u_port/q_bank_select[6]$_SDFFE_PN0P_/D

The second line is the snoop loop: a slot's state through the ports' VALID check into the
bank request register. RUDY outside the macros has 0.6% of its bins over 90%, the highest
114%, in the descriptor table's area of the north band.

``signoff --early`` passed lock, placement (taps), exceptions, constrained and sdc, in
every mode and corner. The floorplan check passed: utilization 0.540 of the core at
synthesis, aspect 1.500, the bank row in mirrored pairs with 11 um channels, 0.6 of the
rows north of it, taps on all 2,038 row pieces, 544 pins south, 364 north and 144 west,
16 scan chains of 921 to 922 flops.

Not checked in this run: clock tree, hold repair, routing. The first full pass continues
from this database.

.. image:: place_nd12.png

.. image:: place_nd12_rudy.png
