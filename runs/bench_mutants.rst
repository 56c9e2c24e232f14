Mutants and coverage
====================

``signoff run signoff/sylvanite_sb.toml --only lock,design,bench,coverage,mutants``, on the
RTL of commit fb9a480 with the testbench as it was then, and again on commit d4676fd's RTL
with the testbench of the following commit.

=================================== ============== ==============
figure                              first run      after the tests
=================================== ============== ==============
mutants caught, all (bar 85%)       26 of 30       30 of 30
mutants caught, control (bar 70%)   15 of 20       18 of 20
line coverage (bar 90%)             100%           100%
branch coverage (bar 90%)           99.7%          99.7%
=================================== ============== ==============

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

The one branch not reached (``rtl/sb_stream_port.sv``, the port's answer to a hit) is a
second hit on a line whose refetch is queued but not yet sent. It is reachable: the refetch
must wait, for example for a credit, while the second snoop arrives. No run does that yet,
and this gap is open.
