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

After the eviction change
-------------------------

``signoff run signoff/sylvanite_sb.toml --only lock,design,bench,coverage,mutants -j 3``, on
commit 0df74a5 (the RTL of commit 49296d4) and again on commit 50565c6, which adds two cases
to the ``sets_five`` run. The RTL is the same in both. The second run took 7 min 3 s::

  PASS  coverage     3 of 3 items passed, 163 s
  PASS  bench        15 of 15 items passed, 164 s
  PASS  mutants      2 of 2 items passed, 421 s

=================================== ============== ==============
figure                              0df74a5        50565c6
=================================== ============== ==============
mutants caught, all (bar 85%)       28 of 30       30 of 30
mutants caught, control (bar 70%)   17 of 20       18 of 20
line coverage (bar 90%)             920 of 920     920 of 920
branch coverage (bar 90%)           403 of 403     403 of 403
``sets_five`` run, cycles           4,954          6,830
``sets_five`` run, wall time        0.10 s         0.11 s
twelve runs, simulation time        5.6 s          5.6 s
=================================== ============== ==============

The first run left five survivors, 9, 21, 90, 99 and 101 in the tool's numbering. Three of
them now fail ``sets_five``, and every other run's end line is unchanged.

- 9, the tag bank's victim condition (``&compare_bits && s3_hit == '0``) stuck at 1. A
  probe then takes a head even when the set is no longer full.
- 21, bit 4 of port 5's head index stuck at 0 where ``head_evictable`` reads the head's
  state. With its head in slots 16 to 31, port 5 reports the state of the slot 16 below.
- 99, port 5's line-record write of the rotate bit, inverted. The mutated netlist applies it
  to slot 11 alone. That bit then takes the rotate bit of the latest record judged by the
  allocator, of whichever port, at every edge of port 5's clock but the one that allocates
  the slot. It is the port's own copy that goes wrong, not the L2 unit's, so the fill lands
  in the right banks and the port reads from the wrong ones.

The new cases:

- A way being freed. Port 0 holds three lines of one set and reads none of them. Port 1
  streams 16 lines through the fourth way, and its core always waits. Each of its lines is
  judged as a next line from the cycle in which the line before it retires, while that
  way's bit is still set, so the allocator asks for an eviction and the probe, a few cycles
  later, finds the set no longer full (specification, Eviction of an idle head). The case
  checks that each of port 0's lines is fetched once. With mutant 9 port 0's head was
  evicted and fetched twice.
- Port 5's head as the only victim. Port 6 holds three lines of one set, the first with its
  fill held at the L2, and port 5 takes the fourth way with the first line of a unit-stride
  stream. After ``sets_eight`` port 5's ring stands at slot 24, which the case checks from
  the request's slot. Port 7 then streams 24 lines through the set, and core 7 must get 8
  elements within 1,000 cycles while port 6's fill is still held. With mutant 21 it got
  none. The evicted line is then written remotely while it has no way, and must be fetched
  a second time with the new data. Port 5 goes on through slots 0 to 23 on a second
  descriptor, and core 5 reads all 32 lines while port 7 still allocates. With mutant 99
  port 5 returned the wrong words of its line in slot 11.

Before the sign-off run we built the bench by hand against the tool's mutated netlist, with
its Verilator command and in the build folder. On ``+seed`` 1 to 12, mutants 9, 21 and 99
each failed ``sets_five`` on every seed, and the design with no mutant passed on every seed.
A monitor on the probes, in a build of that folder only, showed on seed 1 nine probes in
the first case that found the set no longer full while port 0's head was evictable. In the
second case it showed two evictions, of port 5's slot 24 while port 6's fill was held, and
later of port 6's head, once that fill was in and core 6 had not yet asked.

One path of mutant 9 is still not covered. The mutant also lets a probe take a head on
which a snoop hit acts while the probe reads the tags. No run times a remote write against
a probe, so that path is checked only by the tag bank's assertion that a probe's hit finds
a VALID slot, and the mutant runs read the RTL without assertions.

Two control mutants survive, and we found no input that shows them:

- 90, ``write_block == '0`` stuck at 1 in the clear of an event counter. The mutated netlist
  applies it to the clear of SNOOP_HITS alone, so any write that the table takes at offset
  0x14 of its block would clear SNOOP_HITS. The register block passes on only writes to the
  counters (0x010 to 0x01C) and to descriptor registers at offsets 0x00 to 0x10, and refuses
  the rest itself. The only write at offset 0x14 that reaches the table is therefore a write
  to SNOOP_HITS, which clears it anyway. This is not the change explained under the first
  run above (a counter cleared by a refused write), although both runs of this section name
  it 90.
- 101, port 6's clock enable held open (the request count, Q, M and O terms of
  ``port_busy`` stuck at 1). Every flop behind the port gate loads only under a condition
  that is already one of the gate's terms, or is loaded with the value it holds while the
  port is idle. The banks grant only a port that asks, so M is never loaded from an empty
  Q, and the slot-group gates keep their own enables. The mutant costs clock power and
  changes no output. The tool left it undecided.

AXI4-Lite read channel
----------------------

A register block whose ``arready`` rises in every second bus cycle, whether or not
``arvalid`` is high, passed all twelve runs (``read_ready`` in ``rtl/sb_axil_regs.sv`` with
``||`` in place of its first ``&&``). Such a block also raises ``arready`` in the cycle
after a handshake and while a read response waits. The bench's master showed one address
at a time and waited for each response, so the block never had a second address to take,
and every read still got its own data.

Commit e1a6962 adds two tests and no RTL change:

- A monitor on the master's pins, in every run. ``arready`` must stay low from a read's
  handshake until its response is taken (interface note, AXI4-Lite), and a response must
  stay valid and unchanged until ``rready`` or ``bready`` takes it. A register-block reset
  may cut a response.
- In the ``regs`` run, five reads (ID, CONFIG, BASE_LO of descriptor 3, CTRL of
  descriptor 6, ID) whose addresses are shown while the response ahead of them is held
  back for four bus cycles. Each must get its own data with OKAY, and no address may be
  taken before the response ahead of it.

The fault is ``tests/faults/axil_read_ready_or.patch``, and ``signoff``'s faults check
plants it and must see the ``regs`` run fail. ``make ci`` now runs that check. On the
files of e1a6962, ``signoff run signoff/sylvanite_sb.toml --only faults -j 4`` took 165 s::

  caught by bench:run/test=regs: BENCH FAIL cycle 77 axil: arready high while the read of
  000, taken in cycle 75, has no response taken yet

The monitor fails all twelve runs on the fault, at each run's first read. Scratch copies
with parts of the monitor switched off showed what each test sees alone, in the ``regs``
run only:

================================= ==================================================
bench                             first failure on the fault
================================= ==================================================
monitor and early reads           ``arready high while the read of 000, taken in
                                  cycle 75, has no response taken yet``, every run
without the ``arready`` rule      ``read response changed from rdata 53420100 rresp
                                  0 to rdata 0030080c rresp 0 before rready took it``
without either monitor rule       ``read 0 of 000, shown early: expected 53420100
                                  with rresp 0, seen 0030080c``, then a time-out of
                                  the last read
================================= ==================================================

``signoff run signoff/sylvanite_sb.toml --only lock,design,bench,coverage,mutants -j 4``
on the files of 71ded0e and of e1a6962 (RTL of a240e9a in both):

=================================== ============== ==============
figure                              71ded0e        e1a6962
=================================== ============== ==============
mutants caught, all (bar 85%)       30 of 30       30 of 30
mutants caught, control (bar 70%)   17 of 20       17 of 20
line coverage (bar 90%)             942 of 942     942 of 942
branch coverage (bar 90%)           407 of 407     407 of 407
``regs`` run, end of simulation     5,188 ns       5,295 ns
twelve runs, simulation wall time   5.3 s          6.1 s
mutants check                       353 s          347 s
=================================== ============== ==============

Every bench figure is the same in both runs (shared-set workload 3.9092), and the ``regs``
run grows by 96 cycles. The control
survivors are 90, 101 and 102 in both runs: the counter clear at offset 0x14 and two held
unit gates, as described above and in the idle-gate record. The drawn mutants include no
change of ``read_ready``, so neither run tells how the drawn set fares against this fault.
