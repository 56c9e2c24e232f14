Sylvanite-SB design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and
the plan. A second review of the plan added cases 11 to 15. Each row gives the failing case
as it was found, how the plan was changed, and the test or run that covers it. Rows 16 and
on were found while the specification was written. The severity is the reviewers' (high:
wrong data, a hang or a missed target; medium: lost throughput or margin; low: a figure
that is only an upper bound).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A snoop squashes the elements of one line, but the port replays by stream: the
       element after a line boundary is delivered twice, once in place of the squashed one.
     - high
     - Squash follows the port's order. The first squashed element and every later element
       of the port carry squash, the port stops granting, and replays from its commit
       pointer once the line is readable (spec, Squash and replay).
     - bench run ``snoop_boundary`` at unit and 64-byte stride; snoop pipeline model
   * - R2
     - A hit on a line whose request is outstanding queues a second request for the slot.
       Fills carry only the slot, so the stale fill can be taken as the new one, or the
       slot waits for a fill that never comes.
     - high
     - One request per slot. A hit on a PENDING slot only marks it stale. The stale fill is
       written but never made readable, and its completion releases the refetch (spec,
       Slots and the ring; Refetch).
     - snoop pipeline model with both fill orders; bench run ``snoop_outstanding``
   * - R3
     - The snoop acts on tag data read two edges earlier, after the way was retired and
       given to another line: it drops the new line or fills the slot twice.
     - high
     - The act stage reads the current slot states. The last allocation write is compared
       with the snoops in cycles 2 and 3 and the hit is evaluated again. A slot retires only
       when its last element is past the squash window (spec, Tag writes racing a snoop).
     - snoop pipeline model with every write stage; bench run ``snoop_rewrite``
   * - R4
     - Way state lived only in the tag macros, which no reset clears: after ``rst_n`` a snoop
       hits a dead entry and sets look full for ever.
     - high
     - The allocation bit of each way is a flop cleared by ``rst_n``; the macros hold tag
       and slot only, and the slot states are flops in the port columns.
     - bench run ``core_reset``, with a snoop to a line held before the reset
   * - R5
     - A core reset alone restarts the credit counter while the L2 keeps its state; a fill
       owed before the reset lands in a reused slot.
     - high
     - ``rst_n`` is shared with the L2's end of the request, fill and snoop channels, and
       both ends reset together (interface note, Core-domain reset).
     - bench run ``core_reset`` with a fill and a snoop in flight
   * - R6
     - With word ``w`` in bank ``w``, eight ports on 64-byte strides read one bank, and
       ports started together all want bank 0; the 4.0 figure leaves no bank cycle spare.
     - high
     - Bank ``(w + port + r * s[2:0]) mod 8`` with a per-slot rotate bit, a 256-bit fill
       rotator, and four-word write buffers under a read-first schedule (spec, Bank mapping
       and Bank schedule).
     - bench runs ``workload`` and ``nofill`` (unit and 64-byte stride); reference model
       bank schedule
   * - R7
     - Eight banks and four 14 um channels need 189.76 um against a core of about 190 um,
       and less at ``NUM_DESC`` = 12.
     - high
     - Channels of about 11 um, sized for the smallest outline; the floorplan script checks
       the fit from the core width; the bank row sits below the middle.
     - CI floorplan check; first placement's picture and congestion map
   * - R8
     - Eight streams on 4 KB strides fill only half the sets under the plan's hash.
     - medium
     - Set index = byte bits 11:6 XOR bit-reversed byte bits 17:12.
     - bench run ``sets``; a set-full case inside ``workload``
   * - R9
     - Macro input hold under B0 needs more buffers than B0's cap if macros are clocked
       after the registers that feed them.
     - medium
     - Macro clock pins are taken off the tree and driven from register-tree leaves; A0's
       hold buffers stay under 5% of cell area.
     - hold-buffer share script after the tree and after routing: 3.21% and 3.65% on the
       first full pass (runs, first_pass_route)
   * - R10
     - Sign-off adds the stated macro power on top of the macros' Liberty clock power, so
       the IR drop figure is about four times the plan's at the tag pairs.
     - low
     - The drop is reported as an upper bound; the wrappers gate each macro's clock with its
       enable; straps over the bank row and tag pairs are sized for the total.
     - the first full pass's ``ir`` figure: 2.42% on VDD and 1.60% on VSS, against 3%
       (runs, first_pass_route)
   * - 11
     - Look-ahead lines of one port fill all four ways of a set, and another port's next
       line in that set waits for a way that only a blocked core can free: two cores that
       wait on each other hang.
     - high
     - The last free way of a set is kept for the line a port needs next (spec,
       Allocation). That left a hang: four ways held by lines of cores that all wait on
       another core whose next line is in the same set. A waiting port whose next line
       finds its set full now takes the way of the VALID head of a port whose core has no
       request, and that head gets a way and is fetched again later (spec, Eviction of an
       idle head).
     - bench run ``sets`` (two cores on a 256 KB stride); bench run ``sets_five`` (five
       ports, then all eight, on one set, with every core but the last at a barrier), which
       fails on the frozen RTL and passes with the eviction; set-reservation model with five ports,
       which completes every run in 3,269,031 states with the eviction and finds the hang
       without it (spec, Verification)
   * - 12
     - An asynchronous assertion of ``axil_rst_n`` or ``rst_n`` changes register-block
       outputs inside the setup window of descriptor flops that are not in reset.
     - high
     - Both resets are synchronized for assertion and release and act at the flops' data
       inputs, so every path from them is timed (spec, Resets).
     - bench run ``axil_reset``; sign-off timing of the reset paths
   * - 13
     - Nothing says which of a port's two active streams a core request reads.
     - high
     - A port's streams run one at a time in start order, for prefetch and delivery; one
       consume pointer per port (interface note, Descriptor registers).
     - bench run ``regs`` (two descriptors on one port)
   * - 14
     - If the L2 leaves reset first and grants credits as pulses, the buffer's counter can
       miss them, and with a grant of one the buffer hangs.
     - high
     - ``l2_link_ready``, a register that is low while the core domain is in reset; the L2
       grants credits only after seeing it high.
     - bench run ``core_reset`` with the L2 leaving reset first and a grant of one credit
   * - 15
     - With the slot rotation on every stream, a unit-stride stream moves two banks at each
       line crossing and meets the other ports: 0.89 elements per cycle, not 1.0.
     - high
     - The rotation applies only to slots of streams with a stride of 64 bytes or more; a
       unit-stride stream then steps one bank per element across crossings.
     - bench run ``nofill``, unit stride with misaligned starts
   * - 16
     - A hit on a PENDING slot in the cycle in which its fill completes queued a waiting
       refetch that no later completion would release.
     - high
     - The port answers such a hit with a ready refetch and leaves the slot QUEUED (spec,
       events that meet one slot).
     - snoop pipeline model; bench run ``snoop_outstanding``
   * - 17
     - A slot retired at e2 could be given to another line at e3 while its old way's bit was
       still set; the snoop that hit the old way then marked the new line stale and
       refetched the old line into its slot, where the core read it as the new line.
     - high
     - A slot retired at edge R holds no new line before R + 2, one edge after its way's bit
       clears (spec, Retirement).
     - snoop pipeline model, which flags a hit on another line as an error and fails with
       allocation at R + 1; bench run ``snoop_rewrite``
   * - 18
     - With plain round robin at a bank, a port that starts can take the bank from a port in
       mid-stream, and the slip ripples through the other ports: 0.9964 and 0.9721
       elements per cycle without fills.
     - medium
     - A port granted in the previous cycle goes first at every bank (spec, Bank schedule).
     - bench run ``nofill`` at unit and 64-byte stride; reference model bank schedule
   * - 19
     - The sustained 4.0 needs more credits than the L2's bandwidth-delay product: with 32
       credits and latencies of 16 to 40 cycles the workload gave 3.94, because ready
       requests queue at the L2's output and hold their credits.
     - medium
     - The interface asks the L2 for at least 48 credits (spec, Sizes and margins). A
       shorter credit-to-request turnaround in the buffer is still open.
     - bench run ``workload``, which fails below 4.0
