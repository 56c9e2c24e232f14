Run K again on a new machine: rebuild, the detailed route's first iterations, and the ECO's route session
=========================================================================================================

The machine was replaced between sessions and its build cache was lost, so run K (RTL of
commit e3011b3, flow of commit 70e90e6, as in `front_k <front_k.rst>`_) was built again
from an empty build folder with ``make -f flow/flow.mk route`` at commit 1830a3b: 8
threads to ``10_hold``, then the detailed route alone on 12. Figures are the stage
summaries in ``build/flow/reports`` and the router's own lines. The same session changed
the ECO (flow of commits 1a1b703, 4911836, 65bb7fb and e086223); those changes were tried
on the flow's small ASAP7 example design (gcd), not on this design.

Rebuild
-------

Every stage summary repeated the first build's figures to the digit:

============== ==========================================================================
stage          figures (the same in `front_k <front_k.rst>`_)
============== ==========================================================================
synthesis      81,023 cells, 143 s
9_cts          setup SS -246.7 ps, 88,203 cells, 1,512 s
9_repair       setup SS -2.8 ps, 90,964 cells, 1,865 s
10_grt         setup SS -26.1 ps, TNS -200.8 ps (-46.1 ps before repair), hold SS
               +13.2 ps, no overflow, no antenna violation, 1,475 s
10_hold        setup SS -26.1 ps, TNS -211.4 ps, hold FF +5.5 ps, 98,910 cells,
               14,362.3 um2, hold buffers 2.30%, 113 s
============== ==========================================================================

From the start of synthesis to the end of ``10_hold`` took 1 h 53 min with the machine to
itself (2 h 1 min in the first build, beside another run).

Cell density at the start of the detailed route
-----------------------------------------------

On ``10_hold`` the standard cells, taps included, cover 14,524 um2, 56% of the core's
32,484 um2 less the macros' 6,554 um2. Counted in 5 um windows that macros cover by less
than a tenth (a script run by hand on the placed cells, not part of the flow):

============= ======= ================
cell density  windows share of the
                      cell area
============= ======= ================
under 50%     247     9.0%
50 to 60%     211     21.3%
60 to 70%     259     30.3%
70 to 80%     270     36.3%
80 to 90%     21      3.1%
============= ======= ================

Two thirds of the cell area sits at 60 to 80%, well over the core's mean, because the
macro halos and channels stay nearly empty. On run J's first-iteration probe the router's
violations per window rose from 43 at 50-60% density to 72 at 80-90%
(`route_pin_access <route_pin_access.rst>`_). The die-area goal (33,500 um2) leaves no
room to spread the cells further, so the remaining levers are fewer cells after
synthesis (81,023 there, 98,910 at the route) and less wire in the crowded windows.

Detailed route
--------------

Its own lines (12 threads, ``flow/detail_route.tcl``)::

  iteration 0: Number of violations = 63582.  cpu time = 09:41:24, elapsed time = 00:50:24, peak = 32739.74 (MB)

Its table after the first iteration::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      2      0      0      0      1      0      1      0      0      0      0
  CutSpcTbl            0      0      0      0   1001      0    608      0     48      0     15      0
  EOL                  0   2307      0    523      0    547      0     37      0      9      0      0
  Metal Spacing      332   7402      0   7723      0   1889      0    133      0     25      0      4
  Recheck             26   5367      0   3889      0   1602      0    364      0     61      0      2
  Short                0   4281    176   3018     80   1547     45    304     20    165      3      9
  eolKeepOut           0  14811      0   2284      0   2672      0    213      0     36      0      0

Against run J (67,152 after 41 min, 7 h 54 min of CPU) the first iteration left 5% fewer
violations, with the same mix (M2 end-of-line keep-out, then M2 and M3 spacing and
shorts), but took 23% more CPU time on this machine.

The second iteration left 14,872 violations after 13 h 38 min of CPU time and 1 h 10 min
elapsed, with a peak of 35.9 GB (the figures of its line; the log was lost with the
machine, and its table below was copied from it during the run)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
  CutSpcTbl            0      0      0      0    341      0    125      0     15      0      3      0
  EOL                  0    823      0    153      0    229      0     18      0      2      0      0
  Metal Spacing      226   1796      0   2661      0    362      0     19      0      3      0      1
  Recheck              7    310      0    193      0     17      0      0      0      0      0      0
  Short                0    827     17    362      8    315      0      5      0      3      0      0
  eolKeepOut           0   4299      0    618      0   1035      0     69      0      9      0      0

The third iteration had reached half of its windows, with 14,207 violations, after 28
minutes.

The session ended there, in the third iteration, and the machine was replaced before the
next one, so the route, its snapshots and the rebuilt front end were lost. Iterations 0
to 2 would have taken about 3 h, and run J's route needed 4 h to iteration 10 and then
stalled at 62 violations on the scan flops' M2 shapes (`route_pin_access
<route_pin_access.rst>`_). A rebuild and this route do not fit one session together,
which led to the scan multiplexer of `scan_mux <scan_mux.rst>`_.

Port budgets' reference pin
---------------------------

On run J, sign-off counted the AXI4-Lite inputs' shift-mode budgets from a clock pin 22 ps
before the FF mean, which the flow had not picked (`eco_signoff_j <eco_signoff_j.rst>`_).
The shift SDC was loaded by hand (a probe outside the flow) with the corners and the order
varied, and ``at_mean_arrival``'s choice printed:

- ``9_cts`` with placement estimates: with the SDC read before the estimates it took
  ``u_clock_reset/u_core_sync/first_stage``, after them ``second_stage``, whose arrivals
  agree within 0.2 ps; loading TT beside SS and FF changed neither choice.
- ``10_hold`` with global-route estimates, SS, TT and FF loaded: both orders took
  ``first_stage``, whose mid-arrival is 3.5, 2.2 and 1.3 ps before the SS, TT and FF
  means. Shift hold by this timing: SS +30.4, TT +19.4, FF +13.8 ps.

So neither the corners nor the order explains run J's 22 ps at these stages. The ECO
sessions were changed to read the extraction first and the SDC after it, and the shift
session to load TT beside SS and FF. That rested on a false premise: sign-off reads the
SDC in one session for each mode and corner, with that corner's views and its own
extraction alone. The cause, found later, is that the flow's shift sessions left every
register behind a clock gate untimed (`route_n <route_n.rst>`_).

The ECO's detailed route
------------------------

On run J the ECO's detailed route stopped on pins of untouched flops without access points
(DRT-1231), and a second call of the router in the same session took every net afresh
(71,445 violations after its first iteration). The router keeps the wires of every net
that has them in its first three iterations when it starts in a fresh session. On gcd,
with the wires of ten nets removed from its routed database, the new session routed the
ten with no violation left, and 415 of the other 421 routed nets kept the same wires (the
two databases' DEF compared net by net).

- ``flow/eco_route.tcl`` now routes the ECO's changes in a session of its own, one router
  call a session. On DRT-1231 it writes the pins, prints ``STAGE RETRY`` and fails; the
  stage (``flow/flow.mk``) then starts it again, up to four times, and each new session
  takes the wires off those pins' nets before the route. On gcd: a first attempt routed
  the ten freed nets with 0 violations, and a second one, given two pins, freed their
  nets too and routed 12. The retry itself was shown on a stand-in stage that fails once
  with ``STAGE RETRY`` (it passed on its second attempt), one that fails once without it,
  and one without a retry count (both stopped).
- The ECO sessions read the extraction, for each loaded corner by name, before and after
  the SDC (``flow/load_routed.tcl``); the B0 sessions and ``make b0-room`` load their
  databases the same way.
- ``make views`` writes a TT timing view (``flow/typical.tcl``). On gcd its minimum clock
  path was 47.8 ps against 35.4 ps in the FF view.

Not yet run on this design: the ECO, fill, GDS, sign-off and the own checks.
