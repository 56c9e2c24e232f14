Mutants and coverage
====================

``signoff run signoff/sylvanite_sb.toml --only lock,design,bench,coverage,mutants``, on the
RTL of commit fb9a480 with the testbench as it was then, and again on commit d4676fd's RTL
with the testbench of the following commit.

=================================== ============== ============== ==============
figure                              first run      after tests    credit case
=================================== ============== ============== ==============
mutants caught, all (bar 85%)       26 of 30       30 of 30       30 of 30
mutants caught, control (bar 70%)   15 of 20       18 of 20       19 of 20
line coverage (bar 90%)             100%           100%           100%
branch coverage (bar 90%)           99.7%          99.7%          100%
=================================== ============== ============== ==============

The nine survivors of the first run were each a fault confined to one tag way or one port,
for example port 2 recording the wrong set for its slots, way 2's refetch queue not
releasing a waiting refetch for ports 0 to 3, or port 5 making a stale fill readable. The
snoop runs had hit lines in one way of one port. They now sweep every way on every port,
with fills held and released around the hit, squash at both strides on every port, and
rings that wrap. The sets run cycles lines through single sets and fills every way of every
set, and the register run checks every descriptor's ACTIVE and STATE. The workload,
no-fill and latency figures did not move.

Two control mutants survive, and we found no input that shows them:

- A counter is cleared by a write to it even when the write is refused. The table refuses
  only writes to an active descriptor or a bad START, neither of which names a counter, so
  a counter write is never refused. The tool proved this mutant equivalent in one run and
  left it undecided in another.
- Port 4 does not clear slot 9's stale mark when the slot is allocated again. A slot is
  marked stale only while PENDING, and it leaves PENDING only when its fill completes,
  which clears the mark, or at a core reset. The mark is therefore already clear at every
  allocation. Directed runs against the mutated design (hits across the refetch at 14
  timings, and a core reset with the slot stale) all passed.

The one branch not reached then (``rtl/sb_stream_port.sv``, the port's answer to a hit)
was a second hit on a line whose refetch is queued but not yet sent. The snoop_outstanding
run now spends every L2 credit, holds the credits that come back, and lets one go while a
second snoop hits a line whose refetch waits, at twelve offsets from two cycles before the
credit to nine after it, each on a fresh line. It checks the number of fetches of each
line: two where the hit acts before the refetch is sent, three where it acts in that cycle
or later. On the unchanged RTL, the refetch was sent two cycles after the credit, so four
offsets reach the missing branch and eight the other. The new check failed, as it should,
on a copy of the port with that answer removed (build folder only). The whole bench took
6.6 s against 6.3 s before.

The last column is ``--only lock,design,bench,coverage`` and ``--only
lock,design,bench,mutants`` with ``-j 2``, on the RTL of commit d4676fd and the testbench
of the commit that adds the credit case. In that run the tool set the counter mutant above aside (it
draws another in its place), and the stale-mark mutant of port 4 survived again, for the
reason given.
