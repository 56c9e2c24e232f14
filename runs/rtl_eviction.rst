Eviction of an idle head
========================

The RTL change of commit 49296d4 answers design review row 11. The last free way of a set
was kept for a port's next line, but four ways could still hold the lines of cores that all
wait on another core whose next line falls in the same set, and that port then waited for
ever. The set-reservation model, extended to five ports, finds the hang in its first
counterexample: port 0 holds its head and a look-ahead line, ports 1 and 2 hold their heads,
and port 4 waits. Three waiting cores are enough.

A waiting port whose next line finds its set full now has the tag bank evict the VALID head
of a port whose core has no request. The probe runs through the snoop stages, the victim's
port treats it as a snoop hit on a VALID slot, and the allocator keeps the line until the
head gets a way again (specification, Eviction of an idle head). No top-level port,
register or existing signal changed.

Runs
----

- ``make model-set-reserve`` and ``make model-set-reserve-hang`` with ``MODEL_THREADS=3``,
  on commit 41f73d1.
- ``signoff run signoff/sylvanite_sb.toml --only lock,design,bench,coverage,mutants -j 3``
  on commit 49296d4, 8 min 28 s.
- The twelve bench runs of the same testbench on the RTL before the change (commit
  f198b99, which has the RTL of 41594fe), built by hand with the sign-off tool's Verilator
  command, to compare the run-end lines.

From the sign-off run::

  PASS  coverage     3 of 3 items passed, 178 s
  PASS  bench        15 of 15 items passed, 179 s
  PASS  mutants      2 of 2 items passed, 506 s

=================================== ======================== ========================
figure                              before (41594fe)         after (49296d4)
=================================== ======================== ========================
stream_elements_per_cycle           4.0000                   4.0000
same, shared sets                   3.9102                   3.9102
port_elements_per_cycle, both       1.0, 1.0                 1.0, 1.0
element and snoop latency (cycles)  4, 5                     4, 5
``sets`` run: fills, worst latency  2,104, 643 cycles        2,107, 404 cycles
line coverage                       100%                     100%, 920 of 920
branch coverage                     100%                     100%, 403 of 403
mutants caught, all                 30 of 30                 28 of 30
mutants caught, control             18 of 20                 17 of 20
set model, states and time          128,200, 1 s (two        3,269,031, 103 s (five
                                    ports)                   ports)
=================================== ======================== ========================

The before column's coverage and mutant figures are those of place_clock_gating. Every
run-end line but that of the ``sets`` run is the same before and after. While its eight single-set streams are started one by one, cores 0
and 1 already ask and cores 2 to 7 do not, so ports 0 and 1 evicted three idle heads and
the worst element latency fell from 643 to 404 cycles, for three more fills. The workload
run evicted nothing.

Mutant survivors
----------------

Two of the four new survivors sit in the eviction logic, where no bench run yet reaches
them:

- 9, the tag bank's victim condition (set full and no hit acting) stuck at 1. A probe would
  then evict in a set that is no longer full, or a head that a snoop hit is just making
  QUEUED. The second case trips the tag bank's assertion that a probe's hit finds a VALID
  slot. A run that writes the holders' heads remotely at several
  offsets around a starving port's probe should catch it.
- 21, port 5's ``head_evictable`` reading the slot at bit 4 of the head index stuck at 0.
  It shows only while port 5's head is in slots 16 to 31 and a probe reaches port 5.

Survivor 99 is the port's new enable of the line record, inverted, where it drives port
5's rotate bits. They then take the rotate bit of every allocation of any port. No run
reads port 5 while another port allocates lines of the other stride class, so none sees
it. Survivor 101 holds port 6's clock enable at 1, which clocks the port's flops more often
and was left undecided. Survivor 90, a counter write that is never refused, is
the one of the earlier runs (runs, bench_mutants).

Not run and open
----------------

- The bench run ``sets_five`` is not yet written. Until it is, only the ``sets`` run above
  evicts. A copy of the testbench in the build folder, with a five-port case, a stress case
  of eight ports on one set with cores that ask at random and remote writes every few
  cycles, and a monitor on the evictions, passed on commit 49296d4 (15 evictions in the
  five-port case, 41 to 62 in the stress case on seeds 1 to 4, seeds 1 to 40 passing). With
  the eviction request forced low, the five-port case timed out. That copy is not
  committed and is no substitute for the bench run.
- Not synthesized with the flow, placed or timed. A generic Yosys synthesis of the changed
  units alone (no library) gave 4,219 against 2,958 cells for the L2 unit (1,221 against 932
  flops, mostly the eight evicted lines), 12,129 against 10,841 for the tag bank, and 6,400
  against 6,168 for each port, about 4,400 more in all. The new tag-bank path from the
  macro read through the victim choice to S3 has not been timed.
- The snoop pipeline model does not include the eviction.
- Gate-level simulation was not run.
