Sylvanite-SB interface
======================

Sylvanite-SB sits between the eight cores of one DSP cluster, the shared L2 and the
cluster's AXI4-Lite configuration bus. Software programs stream descriptors over AXI4-Lite.
The buffer then prefetches each stream's lines from the L2 with read-shared requests and
hands the elements to the cores in stream order, one 64-bit element per request. The L2
directory lists the buffer as a sharer of every line it holds, so a remote write reaches us
as an invalidation snoop, which we acknowledge after the line is dropped.

This note gives everything that is seen at the ports and registers. The internal design is
in the specification (Sylvanite-SB specification).

Conventions
-----------

- Every port is sampled or driven on the rising edge of ``clk``, except the AXI4-Lite
  channels, which are sampled and driven on the rising edge of ``axil_clk`` (every second
  ``clk`` edge, see `Clocks and resets`_).
- A transfer on a valid/ready pair happens at an edge where both are high. Outputs are
  driven from registers.
- Addresses are 40-bit byte addresses. An element is 8 bytes and a line is 64 bytes, so a
  line address is byte address bits 39:6 (34 bits).
- Cycle counts are counted in edges. "Latency N" means that a transfer accepted at edge 0
  gives its answer at the N-th edge after it, where the answer is sampled high.

Ports
-----

Clock, reset and test (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== =================================================================
port           dir width description
============== === ===== =================================================================
``clk``        in  1     core clock, 900 MHz (1.111 ns); scan shift clock in shift mode
``rst_n``      in  1     core-domain reset, active low, shared with the L2's end of the
                         request, fill and snoop channels
``axil_rst_n`` in  1     register-block reset, active low, shared with the AXI4-Lite
                         master
``test_mode``  in  1     high in scan modes; opens the ``axil_clk`` gate
``scan_en``    in  1     scan shift enable; opens every other clock gate
``scan_in``    in  16    scan chain inputs
``scan_out``   out 16    scan chain outputs (tied low in functional RTL)
============== === ===== =================================================================

Core stream ports (south edge, port 0 westmost)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight ports ``core0_`` to ``core7_`` has the same signals.

==================== === ===== ==========================================================
port                 dir width description
==================== === ===== ==========================================================
``coreN_req_valid``  in  1     the core asks for the next element of its stream
``coreN_req_ready``  out 1     the port can take a request
``coreN_rsp_valid``  out 1     one response, one edge wide
``coreN_rsp_data``   out 64    the element
``coreN_rsp_squash`` out 1     the response carries no element and must be discarded
==================== === ===== ==========================================================

Every accepted request is answered by exactly one response, in request order. The response
channel has no ready, so a core asks only for what it can take. A response with
``rsp_squash`` high answers its request but carries no element. The core then asks again,
and the port delivers the same element later. Over any stream the unsquashed responses are
the stream's elements, in order, each exactly once.

A port holds at most four requests whose elements have not yet entered its bank request
register, and one more element can wait there for its line. A squash can move that element
back, so that five briefly wait. ``req_ready`` is low while four or more are waiting and
while the core domain is in reset. A core may lower ``req_valid`` before the request is
taken.

A request waits while the element it asks for is not in the buffer, for example before the
port's next stream is started or while a line is being fetched again after a snoop.

L2 request and fill (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== === ===== ============================================================
port               dir width description
================== === ===== ============================================================
``l2_link_ready``  out 1     high while the core domain is out of reset
``l2_req_valid``   out 1     a read-shared request, one edge wide
``l2_req_addr``    out 34    line address (byte address bits 39:6)
``l2_req_slot``    out 8     line slot that the fill must name
``l2_credit``      in  1     one request credit returned per edge at which it is high
``l2_fill_valid``  in  1     a fill beat
``l2_fill_beat``   in  1     0 for words 0 to 3, 1 for words 4 to 7
``l2_fill_slot``   in  8     line slot of the request being answered
``l2_fill_data``   in  256   four 64-bit words, lowest word in bits 63:0
================== === ===== ============================================================

The request channel is credit based and has no ready. The buffer starts with no credit.
The L2 grants credits as pulses on ``l2_credit``, only while ``l2_link_ready`` is high, and
returns one credit for each request when it no longer needs the request's storage. At most
63 credits may be outstanding. The buffer sends one request per credit. To sustain one line
every two cycles the L2 must grant enough credits to cover its round trip and its own
queueing: at least 48 for a latency of up to 40 cycles (specification, Sizes and margins).

A request that the L2 samples at a later edge than the first one at which a snoop is
presented must be answered with data no older than that snoop's write. A request sampled at
that edge may be answered with either data.

Each request is answered by exactly one fill of two beats on consecutive edges, beat 0
first, both naming the request's slot. Fills may return in any order, and a line's beat 0
may follow the previous line's beat 1 on the next edge, so at most one line arrives every
two cycles. The fill channel never stalls. The buffer never has two requests in flight for
one slot. The L2 sends every fill and returns every credit without waiting for a snoop
acknowledge.

Snoop (north edge)
~~~~~~~~~~~~~~~~~~

================= === ===== ==============================================================
port              dir width description
================= === ===== ==============================================================
``snp_valid``     in  1     an invalidation snoop
``snp_ready``     out 1     the snoop queue can take a snoop
``snp_addr``      in  34    line address
``snp_id``        in  8     identifier, returned with the acknowledge
``snp_ack_valid`` out 1     acknowledge, one edge wide
``snp_ack_id``    out 8     identifier of the snoop acknowledged
================= === ===== ==============================================================

Every accepted snoop is acknowledged exactly once, in acceptance order. When the
acknowledge is seen, the buffer holds no copy of the line that a later response could
deliver: every copy has been dropped, and every element of the line that reaches a core in
or after the acknowledge's cycle carries squash. Without contention from earlier snoops,
their refetches or a head eviction (see `Accesses that meet`_, a full set against a waiting
core), the acknowledge comes 5 edges after the accepting edge. A head eviction adds at most
one edge. ``snp_ready`` is low while the snoop queue is full, which it becomes while the
refetch queues are too full to take another hit, and while the core domain is in reset.

AXI4-Lite (west edge)
~~~~~~~~~~~~~~~~~~~~~

=================== === ===== ===========================================================
port                dir width description
=================== === ===== ===========================================================
``axil_clk_en``     in  1     phase of the 450 MHz bus clock: high in every second ``clk``
                              cycle, the one that ends at a rising edge of the bus clock
``axil_awvalid``    in  1     write address valid
``axil_awready``    out 1
``axil_awaddr``     in  12    byte address
``axil_wvalid``     in  1     write data valid
``axil_wready``     out 1
``axil_wdata``      in  32
``axil_wstrb``      in  4     byte strobes; only 4'hf is supported
``axil_bvalid``     out 1
``axil_bready``     in  1
``axil_bresp``      out 2     0 OKAY, 2 SLVERR
``axil_arvalid``    in  1
``axil_arready``    out 1
``axil_araddr``     in  12
``axil_rvalid``     out 1
``axil_rready``     in  1
``axil_rdata``      out 32
``axil_rresp``      out 2     0 OKAY, 2 SLVERR
=================== === ===== ===========================================================

The register block takes one write and one read at a time. It raises ``awready`` and
``wready`` together, in the same cycle, once both ``awvalid`` and ``wvalid`` are high and no
write response is waiting. ``arready`` is raised when no read response is waiting, and it
stays low from a read's handshake until its response has been taken. Addresses are word
aligned, and bits 1:0 are ignored.

A write to a core-domain register (counters and descriptors) reaches it two ``axil_clk``
edges after its handshake, and ``bvalid`` follows one edge later. A write that the register
block refuses itself (``wstrb`` other than 4'hf, a read-only or unmapped address, or the
core domain in reset) is answered two edges after its handshake. A read is answered two
edges after its handshake.

Registers
---------

All registers are 32 bits. Descriptor ``d`` (0 to ``NUM_DESC`` - 1) has its registers at
``0x100 + 0x20 * d``. ``NUM_DESC`` is 12. Bits that the tables do not list read 0, and
offsets that they do not list are unmapped.

Global registers
~~~~~~~~~~~~~~~~

====== ============== ==== ===================================================================
offset name           type description
====== ============== ==== ===================================================================
0x000  ``ID``         RO   0x5342_0100
0x004  ``CONFIG``     RO   [7:0] ``NUM_DESC``, [15:8] ports (8), [23:16] credits now held
0x008  ``STATUS``     RO   [0] core domain out of reset, [1] snoop queue and pipeline empty
                           (0 also while a head eviction probes a set), [2] no L2 request
                           outstanding
0x00C  ``ACTIVE``     RO   bit ``d`` is 1 while descriptor ``d`` is active
0x010  ``SNOOPS``     RW0  snoops accepted
0x014  ``SNOOP_HITS`` RW0  snoops that queued a refetch: a hit on a VALID copy, or on one
                           being fetched that no earlier snoop had marked stale
0x018  ``REFETCHES``  RW0  refetch requests sent after snoops (the second request of an
                           evicted head is not counted)
0x01C  ``FILLS``      RW0  lines written into the banks
====== ============== ==== ===================================================================

RW0 counters count up by one per event, wrap at 2^32, and are cleared by any write. A
write that meets an event in the same cycle clears the counter, and the event is not
counted. The core-domain reset clears them, and every descriptor register, to 0. From the
edge after ``l2_link_ready`` falls until the reset ends, STATUS reads 6 and the CONFIG
credit field reads 0.

Descriptor registers
~~~~~~~~~~~~~~~~~~~~

====== =========== ==== ======================================================================
offset name        type description
====== =========== ==== ======================================================================
0x00   ``BASE_LO`` RW   [31:3] byte address bits 31:3 of element 0; [2:0] read 0
0x04   ``BASE_HI`` RW   [7:0] byte address bits 39:32
0x08   ``STRIDE``  RW   [31:3] signed byte stride between elements; [2:0] read 0
0x0C   ``COUNT``   RW   [23:0] number of elements
0x10   ``CTRL``    RW   [2:0] core port; [31] START, write 1 to start (reads 0)
0x14   ``STATE``   RO   [0] active, [1] all lines requested (0 once idle), [2] queued: active
                        while an earlier stream of its port is still active
====== =========== ==== ======================================================================

Element ``i`` of a stream (0 <= i < ``COUNT``) is the 8-byte word at ``BASE + i * STRIDE``,
modulo 2^40. A write of CTRL with bit 31 set starts the descriptor on the port that the
same write names. The start is refused with SLVERR, and nothing changes, if the descriptor is
already active, if ``COUNT`` is 0, or if ``STRIDE`` bits 31:3 are 0. A descriptor stays
active until its last element has been delivered unsquashed to its core. Descriptor
registers keep what was written while the descriptor is active and after it completes.

The streams of one port run one at a time, in the order in which they were started, both
for prefetch and for delivery. The first line of a stream is requested only after the last
line of the port's previous stream, and its first element follows that stream's last
element on the same port. A core request carries no stream number.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - case
     - bresp
     - rresp and data
   * - normal access
     - OKAY
     - OKAY, register value
   * - write with ``wstrb`` other than 4'hf
     - SLVERR, no effect
     -
   * - write to a read-only or unmapped address
     - SLVERR, no effect
     -
   * - write to BASE_LO, BASE_HI, STRIDE, COUNT or CTRL of an active descriptor
     - SLVERR, no effect
     -
   * - refused START
     - SLVERR, no effect
     -
   * - read of an unmapped address
     -
     - SLVERR, data 0
   * - core-domain register (every register but ID, CONFIG and STATUS) while ``rst_n`` is
       in effect, also for a write that the table took just before the reset
     - SLVERR
     - SLVERR, data 0

Clocks and resets
-----------------

``axil_clk`` is ``clk`` gated by a clock gate whose enable is taken from ``axil_clk_en``,
registered on ``clk``. The register block therefore runs at 450 MHz, and its edges are the
``clk`` edges that end a cycle in which ``axil_clk_en`` is high. ``axil_clk_en`` must
alternate in every cycle while ``clk`` runs, because the gate's enable is built from the
previous cycle's value. In scan modes (``test_mode`` high) the gate is open.

Both resets are synchronized in their own domain, for assertion and release alike, and then
act as synchronous resets. ``axil_rst_n`` therefore takes effect two to three ``axil_clk``
edges after the pin falls, and ends two to three edges after it rises; ``rst_n``, which
passes one register stage more, takes effect and ends three to four ``clk`` edges after the
pin changes. Each reset must be
held low for at least eight edges of its domain's clock, with ``clk`` running.

Core-domain reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core domain is every unit but the register block. Its reset clears the descriptor table
(every stream ends), the line slots and tags, the snoop queue and pipeline, the refetch
queues, the credit counter, the fill path and the core ports' requests.

Because the reset is synchronized (see `Clocks and resets`_), the buffer's channels stay
live until it takes effect. Until then the buffer can send requests and acknowledges, take
snoops, fills, credits and core requests, and deliver elements. One edge later the reset
clears the core domain. From that edge ``l2_link_ready``, ``req_ready``, ``snp_ready``,
``rsp_valid``, ``snp_ack_valid`` and ``l2_req_valid`` are low, and ``l2_link_ready`` and
the two readies rise again one edge after the reset ends.

``rst_n`` is shared with the L2's end of the request, fill and snoop channels, as ARESETn is
for an AXI interface. The L2 ignores what the buffer sends from the fall of ``rst_n`` on.
The L2 directory drops the buffer as a sharer only once it has sampled ``l2_link_ready``
low, and until then it completes no remote write to a line that the buffer holds. Every
fill and acknowledge owed before the reset is forgotten on both sides. After the reset the
buffer holds no credit. The L2 grants its credits again only once it has seen
``l2_link_ready`` high, so a credit can never be sent while the buffer's counter is still in
reset, whichever end leaves reset first.

A core whose request was accepted before the reset gets no response for it. The cores and
their software must start their streams again.

Register-block reset (``axil_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block alone is reset. A write or read in progress is dropped without a
response, as AXI requires from both ends of a shared ARESETn. Descriptors, streams, snoops
and fills go on. ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low
while the reset is in effect. A write that had been passed to the descriptor table before the
reset took effect has been applied in full. Because the reset is synchronized and applied at
a register edge, no write can reach the table partly cleared.

Accesses that meet
------------------

This table gives the outcome wherever two requests can meet on one address or resource.
"Order free" means that either outcome can be seen and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - snoop against a fill of the same line
     - A snoop whose line is requested, or whose fill has not yet been written completely
       into the banks, marks the slot stale. The fill is written but never made readable,
       and the line is requested again once the stale fill has been written. No element of
       the old data is delivered after the acknowledge.
   * - snoop against a refetch of the same line
     - A snoop that finds the line already waiting for its refetch changes nothing more.
       A snoop that finds the refetch sent marks the slot stale again, so the line is
       fetched a third time. Each slot has at most one request in flight.
   * - snoop against retirement
     - A slot is retired at the edge that loads its last element, unsquashed, into the
       port's response register. A snoop that acts in that cycle squashes the element
       instead, so the slot is not retired. A snoop that acts later finds the slot retired
       and drops nothing. The element was delivered before the acknowledge, so it is correct.
   * - snoop against reallocation of a way
     - A snoop compares its line with the tag written by any allocation since its tag
       read, so a way that was given to another line is judged by the new line. A line
       allocated after the snoop was accepted can be marked stale by that snoop. It is then
       fetched again, which costs time but never data.
   * - snoop hitting two copies of a line
     - A line may be held by two ports in two ways. Every way that hits is dropped, and
       each port squashes and replays on its own.
   * - snoop against an element in flight
     - Every element of the snooped line that reaches the core in or after the acknowledge's
       cycle carries squash, and so does every later element of that port. No other
       response carries squash. The port then
       sends no element until the line has been fetched again and is readable, and replays
       from the first squashed element.
   * - two ports on one bank
     - The bank's arbiter grants one port per cycle, round robin. The other port asks
       again in the next cycle. Order between ports is free. Each port keeps its own order.
   * - fill write against a read of one bank
     - The read is served first. The fill word waits in the bank's write buffer, which
       holds four words. When it is full, the write is served first and the read waits a
       cycle. A line becomes readable only after all eight of its words are in the
       bank.
   * - a line held twice
     - Two ports may prefetch the same line. Each copy has its own slot and way, its own
       fill and its own retirement.
   * - prefetch against refetch
     - A refetch is sent before any prefetch that is waiting in the same cycle. Both need
       a credit.
   * - a full set against a waiting core
     - When a core waits for a line whose set is full, the buffer may drop the next line
       of a port whose core has no request outstanding, and request that line again for
       the same slot when it has a way for it. The L2 then sees a second request for a
       line without a snoop between them. The elements that the core had not yet read
       come from the second fill, and none carries squash.
   * - AXI4-Lite write against a running stream
     - A write to BASE_LO, BASE_HI, STRIDE, COUNT or CTRL of an active descriptor is
       refused with SLVERR and has no effect. A write that meets the completion of that
       descriptor may be refused or taken (order free). Writes to an idle descriptor never
       affect a running stream.
   * - two streams on one port
     - They run one after the other, in start order.
   * - core-domain reset during traffic
     - See `Core-domain reset (rst_n)`_. The register block keeps running. Accesses to
       core-domain registers are refused with SLVERR until the reset ends.
   * - register-block reset during traffic
     - See `Register-block reset (axil_rst_n)`_. Streams go on.
   * - access in the first cycle after a reset
     - A request, snoop, fill or AXI4-Lite access presented in the first cycle in which the
       matching ready is high after a reset is taken normally.
