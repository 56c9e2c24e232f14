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

The first full pass has reached global routing: `first_pass_progress`_ (commit d4676fd's
RTL; setup WNS -64.0 ps and TNS -1.09 ns at SS after global route, hold -13.3 ps at SS,
no overflow, no DRC run yet, 94,997 cells).

Testbench runs that changed the design are recorded too: `bench_bank_priority`_ and
`bench_credits`_, and the mutant and coverage runs in `bench_mutants`_.

.. _place_nd16: place_nd16.rst
.. _place_nd12: place_nd12.rst
.. _place_fill_stage: place_fill_stage.rst
.. _bench_bank_priority: bench_bank_priority.rst
.. _bench_credits: bench_credits.rst
.. _first_pass_progress: first_pass_progress.rst
.. _bench_mutants: bench_mutants.rst
