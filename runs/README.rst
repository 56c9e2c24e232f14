Sylvanite-SB runs
=================

Every run that decided something has a record below. Timing is at the slow corner (SS,
0.63 V, 100 C) with the func constraints, OCV derates and uncertainty. Before the clock
tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells, area
   * - `place_nd16`_
     - f39db03
     - detailed placement
     - -60.6
     - -56,994
     - -6.6 (not repaired)
     - not run
     - not run
     - 88,279 placed, 86,748 at synthesis, 17,902 um2
   * - `place_nd12`_
     - fb9a480
     - detailed placement
     - -7.2
     - -7.2
     - -6.3 (not repaired)
     - not run
     - not run
     - 82,330 placed, 81,255 at synthesis, 17,200 um2
   * - `place_fill_stage`_
     - d4676fd
     - detailed placement
     - +18.3
     - 0
     - -5.2 (not repaired)
     - not run
     - not run
     - 82,456 placed, 81,384 at synthesis

Testbench runs that changed the design are recorded too: `bench_bank_priority`_ and
`bench_credits`_.

.. _place_nd16: place_nd16.rst
.. _place_nd12: place_nd12.rst
.. _place_fill_stage: place_fill_stage.rst
.. _bench_bank_priority: bench_bank_priority.rst
.. _bench_credits: bench_credits.rst
