Dunsmuir-VCE interface
======================

Dunsmuir-VCE takes vertex updates on four west lanes, reduces each one into
the cached property of its destination vertex, and exchanges 64-byte lines
with the memory fabric on its east edge. This document gives everything that
can be seen at the ports of ``vce_top`` and of the bank partition
``vce_bank``: signals, handshakes, results, registers, resets and the cases
where two requests meet. Sizes come from ``rtl/vce_pkg.sv``.

All signals are active high unless the name ends in ``_n``. Every port of
``vce_top`` except ``scan_clk``, the resets and the AXI4-Lite ports is
synchronous to the rising edge of ``clk``.

Top-level ports
---------------

Update lanes (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==============================================
Port               Dir    Width  Meaning
=================  =====  =====  ==============================================
``up_valid``       in     4      lane i offers an update
``up_ready``       out    4      lane i takes an update at this edge
``up_data``        in     256    lane i in bits 64i+63 to 64i: vertex ID in the
                                 upper 32 bits, FP32 value in the lower 32
=================  =====  =====  ==============================================

An update crosses lane i at a rising edge of ``clk`` where ``up_valid[i]``
and ``up_ready[i]`` are both high. An offer need not be held until it is
taken. ``up_ready`` comes straight from a register, so it never depends on
``up_valid`` or ``up_data`` in the same cycle. A lane can take one update
per cycle. ``up_ready`` is low while the core reset is asserted and for the
whole of a flush.

The vertex ID splits into fields used throughout this document:

=========  ============  ===================================================
Field      Bits of ID    Use
=========  ============  ===================================================
line       ``[31:4]``    line address (64-byte line of 16 words)
word       ``[3:0]``     FP32 word within the line
set        ``[8:4]``     cache set within a bank
tag        ``[31:9]``    cache tag (23 bits)
bank       see below     bank that owns the line
=========  ============  ===================================================

The bank of a line is an XOR fold of the line address:
``bank[0]`` is the XOR of line bits 0, 2, 4, ... 26 and ``bank[1]`` the XOR of
line bits 1, 3, 5, ... 27. Every word of a line therefore lives in one bank.

Each update carries the reduction operation that ``CTRL.OP`` holds in the
cycle where it crosses the west pins.

Update order
~~~~~~~~~~~~

Updates to one vertex are reduced in the order in which they crossed the west
pins. Updates that cross in the same cycle are ordered by lane, lane 0 first.
This order holds across misses, pends, replays and flushes, so the final
value of every vertex is exactly the sequential reduction of its updates in
that order, starting from the value that the fabric supplied in the line's
fill. Updates to different vertices may be applied in any order.

Reduction
~~~~~~~~~

The stored property is ``old`` and the update carries ``value``. The new
property is ``old + value`` (``OP`` = 0) or ``min(old, value)`` (``OP`` = 1),
in IEEE 754 binary32 with these rules:

* A subnormal operand is taken as a zero of the same sign, for both
  operations.
* Add rounds to nearest, ties to even. A nonzero exact sum whose magnitude
  is below 2^-126 becomes a zero with its sign. (With both operands flushed,
  such a sum is exact, so the rule reads the same before or after rounding.) An exact
  zero sum of operands with opposite signs is +0. Overflow gives an infinity
  of the result's sign.
* Any add with a NaN operand, and +inf plus -inf, gives the quiet NaN
  ``0x7FC00000``.
* Min orders numbers by value, with -0 below +0. If one operand is a NaN the
  result is the other operand (after the subnormal rule). If both are NaNs
  the result is ``0x7FC00000``.
* The result is stored as produced: a NaN result is always ``0x7FC00000``,
  and a zero or a flushed operand is stored with its sign.

Line requests (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  =============================================
Port                Dir    Width  Meaning
==================  =====  =====  =============================================
``mem_req_valid``   out    1      a line request is sent in this cycle
``mem_req_line``    out    28     line address
``mem_req_tag``     out    7      {bank[1:0], MSHR[4:0]}, returned with the fill
``mem_req_credit``  in     1      returns one request credit
==================  =====  =====  =============================================

Fills (east edge)
~~~~~~~~~~~~~~~~~

===================  =====  =====  ============================================
Port                 Dir    Width  Meaning
===================  =====  =====  ============================================
``mem_fill_valid``   in     1      a fill beat arrives in this cycle
``mem_fill_tag``     in     7      tag of the request that this beat answers
``mem_fill_last``    in     1      0 for the first beat, 1 for the second
``mem_fill_data``    in     256    first beat: words 0 to 7, second beat: words
                                   8 to 15; word k in bits 32k+31 to 32k of
                                   its beat
``mem_fill_credit``  out    1      returns one fill credit to the fabric
===================  =====  =====  ============================================

Writebacks (east edge)
~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  =============================================
Port                Dir    Width  Meaning
==================  =====  =====  =============================================
``mem_wb_valid``    out    1      a writeback beat is sent in this cycle
``mem_wb_line``     out    28     line address, the same on both beats
``mem_wb_last``     out    1      0 for the first beat, 1 for the second
``mem_wb_data``     out    256    words as for fills
``mem_wb_credit``   in     1      returns one writeback credit
==================  =====  =====  =============================================

Credits
~~~~~~~

All three east channels are credit based and have no ready signal. A transfer
(a request or a beat) needs one credit, and every credit pulse (one cycle
high) returns one. Both ends start with the initial count below after every
core reset, and neither end ever holds more than that count.

=============  =========  ==========  ===========================================
Channel        Sender     Initial     A credit is returned when
=============  =========  ==========  ===========================================
requests       engine     8           the fabric has taken the request
writebacks     engine     8 beats     the beat is visible to every later request
                                      of that line
fills          fabric     4 beats     the engine has moved the beat out of its
                                      fill buffer into a bank
=============  =========  ==========  ===========================================

Writeback credits return in the order of the beats. The engine uses this to
know when a writeback is complete: a line's writeback is complete when the
credit of its second beat has returned.

Every line is read from the fabric with one request and filled with exactly
two beats, first then last. Beats of different fills may interleave. The
fabric sends a fill only for a request that it has received, once.
A line's two writeback beats leave in consecutive transfers of the
writeback channel.
Writebacks of different banks take turns. Once a bank has a line in its
writeback buffer, at most three writebacks of other banks leave the east
pins before that line's first beat. No bound in cycles follows, because each
beat waits for a writeback credit.

Ordering between the channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request and writeback channels are independent in the fabric. The engine
makes them safe as follows:

* A line request is held back while a writeback of the same line is anywhere
  in the engine or not yet complete (its last credit has not returned).
* Every valid line is treated as dirty, so an evicted valid line is always
  written back.
* A line is read again only after its writeback is complete, so a fill always
  holds the latest value.
* A flush reports done only when all its writebacks are complete.

Miss latency
~~~~~~~~~~~~

The latency of a miss is the number of ``clk`` rising edges from the edge that
takes the update at the west pins to the edge where ``mem_req_valid`` is high
with its request. Without contention it must be at most 10, whether the
victim way is invalid or holds a valid line that must be written back.
Contention here is another update or an older line request in the way, no
free MSHR, no request credit, or a writeback of the line in flight, and for a
valid victim also a busy writeback buffer or an older update to the victim's
way still in the bank. Updates to other banks are not in the way. With an
invalid way to fill the latency is 9, and with a valid victim it is 10.

AXI4-Lite registers (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====
Port                Dir    Width
==================  =====  =====
``axi_awvalid``     in     1
``axi_awready``     out    1
``axi_awaddr``      in     8
``axi_wvalid``      in     1
``axi_wready``      out    1
``axi_wdata``       in     32
``axi_wstrb``       in     4
``axi_bvalid``      out    1
``axi_bready``      in     1
``axi_bresp``       out    2
``axi_arvalid``     in     1
``axi_arready``     out    1
``axi_araddr``      in     8
``axi_rvalid``      out    1
``axi_rready``      in     1
``axi_rdata``       out    32
``axi_rresp``       out    2
==================  =====  =====

The AXI4-Lite ports run on ``clk_axi``, the 400 MHz clock made inside the
engine from ``clk`` and ``clk_axi_phase`` (see clocks below). Address bits 1
and 0 are ignored. The engine takes a write when ``axi_awvalid`` and
``axi_wvalid`` are both high and no write response is waiting, and raises
``axi_awready`` and ``axi_wready`` together for one cycle, the ``clk_axi``
cycle after the one in which it sees them. The response follows in the next
``clk_axi`` cycle. It takes a read when ``axi_arvalid`` is high and no read
response is waiting, and raises ``axi_arready`` for one cycle, the
``clk_axi`` cycle after the one in which it sees it. The data follows in the
next ``clk_axi`` cycle. Every field is in byte 0, so a write acts only if
``axi_wstrb[0]`` is set; otherwise it is answered and changes nothing.
``axi_bresp`` and ``axi_rresp`` are OKAY (0) for the addresses below and
SLVERR (2) for any other, where a read returns 0 and a write does nothing.

=======  ============  ======  ==========  ===========================================
Offset   Name          Access  Reset       Fields
=======  ============  ======  ==========  ===========================================
0x00     ID            RO      0x56430100  engine identification
0x04     CTRL          RW      0           bit 0 OP: 0 FP32 add, 1 FP32 min
0x08     FLUSH         W/RO    0           write 1 to bit 0 to start a flush; reads
                                           bit 0 as FLUSH_BUSY
0x0C     STATUS        RO/W1C  0x4         bit 0 FLUSH_BUSY, bit 1 FLUSH_DONE (set when
                                           a flush ends, cleared by writing 1 to it or
                                           by the next flush start), bit 2 IDLE
0x10     UPDATES       WC      0           updates taken at the west pins
0x14     HITS          WC      0           updates that hit in a bank on arrival
0x18     MISSES        WC      0           line requests sent
0x1C     WRITEBACKS    WC      0           lines written back
=======  ============  ======  ==========  ===========================================

Bits outside the fields read 0 and ignore writes.

WC registers are 32-bit counters that wrap, and a write with ``axi_wstrb[0]``
set clears them. Counting resumes with the events of the second ``clk`` edge
after ``axi_bvalid`` rises for that write; events before it are dropped.
The event of UPDATES is the edge that takes the update, of HITS the sixth
``clk`` edge after the update crossed (later if it waited), of MISSES the
edge that ends a cycle with ``mem_req_valid`` high, and of WRITEBACKS the
edge that ends the cycle of a writeback's last beat. A read returns the
events up to the second ``clk`` edge before the edge that takes it. The
counters and STATUS belong to the core domain and are reset by the core
reset. CTRL belongs to the AXI domain and is reset by the AXI reset. FLUSH
holds no state of its own.

IDLE is 1 when no update is held anywhere in the engine (lanes, crossbar,
banks, pending-update buffer), no MSHR is active and the east channels have
nothing waiting to leave.

Changing ``CTRL.OP`` takes effect for updates that cross the west pins two
``clk`` cycles after the write response, or later. Updates already inside
keep the operation that they carry.

Flush
~~~~~

A flush writes every valid line of every bank back to the fabric and empties
the cache, for the end of an iteration. Writing 1 to ``FLUSH`` bit 0 starts
it, unless one is already running, in which case the write is ignored. The
engine then:

1. lowers ``up_ready`` on every lane after the second ``clk`` edge after the
   edge that takes the write; updates taken up to that edge belong to this
   flush;
2. waits until every update, MSHR and replay has drained;
3. writes back and invalidates every valid line in every bank;
4. waits until every writeback is complete (its last credit has returned);
5. sets ``STATUS.FLUSH_DONE``, clears ``FLUSH_BUSY`` and raises ``up_ready``
   again.

Updates accepted before the flush starts are all reduced and written back.
After a flush every line misses.

Test and clock ports (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  =========  ==========================================
Port                 Dir    Width      Meaning
===================  =====  =========  ==========================================
``clk``              in     1          core clock, 800 MHz
``clk_axi_phase``    in     1          high in the ``clk`` cycle that ends on a
                                       rising edge of the chip's 400 MHz clock
``rst_n``            in     1          core reset, asynchronous, active low
``axi_rst_n``        in     1          AXI reset, asynchronous, active low
``scan_clk``         in     1          shift clock, 100 MHz, locked to ``clk``
``scan_en``          in     1          shift enable
``test_mode``        in     1          test mode
``scan_in``          in     N          chain inputs, N = ``SCAN_CHAINS``
``scan_out``         out    N          chain outputs, 0 while ``test_mode`` is 0
===================  =====  =========  ==========================================

Clocks
~~~~~~

``clk_axi`` is ``clk`` gated by a clock gate whose enable is
``clk_axi_phase``, so it rises on every second ``clk`` edge, on the edges
that the chip's 400 MHz clock shares. ``clk_axi_phase`` must toggle every
``clk`` cycle from the cycle in which an AXI request is offered until the
edge that takes its response, and while either reset is asserted; otherwise
it may be held low. The gate has no reset, so ``clk_axi`` runs through a
core reset.

In test mode the core clock must run at 800 MHz and ``scan_clk`` must be
one eighth of it, with rising edges aligned. The engine makes five shift
clocks from ``scan_clk``, which rise 0, 1.875, 3.75, 5.625 and 7.5 ns after
the first: ``shift_top`` for the top's own registers and ``shift_bank0`` to
``shift_bank3`` for the banks. The integration notes give their timing.

Resets
~~~~~~

Both resets are asynchronous inputs. Each is synchronized in its own domain
by two flip-flops and then acts synchronously, so its clock must run while it
is asserted.

===============  ==================  ===============================================
Reset            Minimum length      Clears
===============  ==================  ===============================================
``rst_n``        32 ``clk`` cycles   every register of the core domain: lanes,
                                     crossbar, banks (valid bits, LRU, MSHRs, the
                                     pipeline), pending-update buffer state,
                                     miss, fill and writeback paths, credit
                                     counters, flush controller, STATUS and the
                                     counters
``axi_rst_n``    16 ``clk`` cycles   the AXI4-Lite interface and CTRL
===============  ==================  ===============================================

The minimum lengths cover the two synchronizer stages, the time for the
clock gate to deliver ``clk_axi`` edges and, for ``rst_n``, the fabric's own
port reset (below). SRAM contents are not cleared; valid bits and free-slot
maps make them unused.

No port accepts a transfer while the logic behind it is in reset:

* From at most three ``clk`` edges after ``rst_n`` falls (four for the AXI
  readies, which change only on ``clk_axi`` edges) until the synchronized
  reset has been released (at most four ``clk`` edges after ``rst_n``
  rises):
  ``up_ready`` is 0, ``mem_req_valid``, ``mem_wb_valid`` and
  ``mem_fill_credit`` are 0, and ``axi_awready``, ``axi_wready`` and
  ``axi_arready`` are 0, so AXI requests wait.
* From at most three ``clk_axi`` edges after ``axi_rst_n`` falls until it
  has been released: ``axi_awready``, ``axi_wready``,
  ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are 0. The core keeps
  running, and updates accepted afterwards use ``CTRL.OP`` = 0.

An AXI write taken in the fourth ``clk`` edge after ``rst_n`` falls finds
the core domain already in reset: a FLUSH start or a counter clear then has
no effect. A core reset alone empties the engine: every update inside is lost, every
line becomes invalid without a writeback, and a running flush is abandoned
(``FLUSH_BUSY`` and ``FLUSH_DONE`` read 0 afterwards). The AXI domain keeps
its clock and its registers. A transaction that had been accepted before the
core reset still gets its response. A read returns either the value before
the reset or the reset value.

An AXI reset alone loses any AXI transaction in progress and returns CTRL
to its reset value. A write taken before an AXI reset acts wholly or not at
all, and gets no response. A running flush continues and sets
``STATUS.FLUSH_DONE`` as usual.

The memory fabric resets its port to the engine with ``rst_n``: it discards
every outstanding request and fill, and both ends restore their initial
credits. An old fill can therefore never answer a new request with the same
tag. The fabric must have finished its port reset when ``rst_n`` rises.

``up_ready`` rises at most four ``clk`` edges after ``rst_n`` rises, and an
update offered in the first cycle where it is high is accepted. Likewise the
AXI ready outputs rise at most four ``clk_axi`` edges after the later of the
two resets ends, and a request offered then is accepted.

A test session leaves shifted data in every register of both domains, the
reset synchronizers, the credit counters and CTRL included, so function
resumes after a session only through both resets. Once ``test_mode`` is back
at 0, ``rst_n`` and ``axi_rst_n`` must each be asserted for at least its
minimum length, counted from the first ``clk`` cycle with ``test_mode`` at 0,
and the fabric resets its port with ``rst_n`` as after any core reset. From
the rise of ``test_mode`` until the resets take effect, the functional
outputs may take any value.

Where requests meet
-------------------

================================================  ============================================
Case                                              Outcome
================================================  ============================================
Same vertex on two lanes in one cycle             reduced in lane order, lane 0 first
Same vertex, updates 1 or 2 cycles apart in a     the younger waits at the bank input until
bank                                              three cycles separate them; both reduced in
                                                  order
Same vertex, 3 to 5 cycles apart                  the younger takes the older's result by
                                                  forwarding, in order
Same line while its miss is outstanding           the update is appended to the line's
                                                  pending chain and replayed in order after
                                                  the fill
Replay against new updates to the line            the chain is replayed in full before any
                                                  later update of the line; new updates
                                                  join the chain until it is empty
Fill beat against a pipeline write of the same    never meet: the bank writes fill beats only
data macro                                        in cycles without a pipeline write to those
                                                  macros
Victim read against hits to the victim way        the victim is read only after every older
                                                  update to that way has written
Line request against a writeback of that line     the request waits until the writeback is
                                                  complete
Two banks' requests in one cycle                  the order is free (round robin)
Two banks' writebacks in one cycle                the order is free, but a bank's writeback
                                                  waits behind at most three writebacks of
                                                  other banks; the two beats of one line stay
                                                  together
AXI write to CTRL during a flush                  accepted; applies to updates after the flush
AXI write of FLUSH during a flush                 ignored
AXI read of STATUS during a flush                 FLUSH_BUSY = 1
W1C of FLUSH_DONE as a flush ends                 the order is free; a clear that reaches the
                                                  core in the cycle where the flush ends
                                                  leaves FLUSH_DONE set
Core reset during any transfer                    see Resets; the transfer is lost
AXI reset during an AXI transfer                  the transfer is lost; no response is sent
================================================  ============================================

Bank partition ``vce_bank``
---------------------------

The top holds four identical banks. Each caches 4 ways by 32 sets of
64-byte lines, reduces updates into them and handles its own misses with
``MSHR_DEPTH`` (24) MSHRs, numbered 0 to 23 in the MSHR field of
``mem_req_tag`` and on every MSHR port of the bank. Its ports are listed
below. Every bank output comes from a register or from logic fed only by
bank registers: no path runs combinationally from a bank input to a bank
output.

==========================  =====  =====  ==============================================
Port                        Dir    Width  Meaning
==========================  =====  =====  ==============================================
``clk``                     in     1      partition clock (``clk`` or ``shift_bankN``)
``rst_n``                   in     1      synchronous reset, active low, from the top's
                                          core reset synchronizer
``upd_valid``               in     1      crossbar update offered
``upd_ready``               out    1      bank takes it at this edge (from a register)
``upd_id``                  in     32     vertex ID
``upd_value``               in     32     FP32 value
``upd_op``                  in     1      0 add, 1 min
``rpl_valid``               in     1      replay offered by the PUB
``rpl_ready``               out    1      bank takes it at this edge
``rpl_mshr``                in     5      MSHR whose line the replay belongs to
``rpl_word``                in     4      word within the line
``rpl_value``               in     32     FP32 value
``rpl_op``                  in     1      0 add, 1 min
``rpl_empty_valid``         in     1      the chain of ``rpl_empty_mshr`` is empty
``rpl_empty_mshr``          in     5
``rpl_release_valid``       out    1      answer to an empty chain
``rpl_release_mshr``        out    5
``rpl_release_ok``          out    1      1: MSHR released; 0: kept, empty comes again
``pend_valid``              out    1      an update joins an MSHR's chain
``pend_first``              out    1      it is the miss itself and starts the chain
``pend_mshr``               out    5
``pend_word``               out    4
``pend_value``              out    32
``pend_op``                 out    1
``pend_free``               in     8      free slots of this bank's PUB (0 to 128)
``miss_valid``              out    1      line request
``miss_ready``              in     1      the top takes it at this edge
``miss_line``               out    28
``miss_mshr``               out    5
``fill_valid``              in     1      fill beat for this bank
``fill_ready``              out    1      bank takes it at this edge
``fill_mshr``               in     5
``fill_last``               in     1
``fill_data``               in     256
``fill_done_valid``         out    1      line of ``fill_done_mshr`` is in the data
``fill_done_mshr``          out    5      array; the PUB may replay its chain
``wb_valid``                out    1      writeback beat offered
``wb_ready``                in     1      the top takes it at this edge
``wb_line``                 out    28     held for both beats
``wb_last``                 out    1
``wb_data``                 out    256
``flush_start``             in     1      one-cycle pulse: write back and invalidate
                                          every valid line
``flush_done``              out    1      one-cycle pulse: the walk is over and the
                                          last beat has been taken
``flush_idle``              out    1      no update in the bank, no active MSHR and an
                                          empty writeback buffer
``stat_hit``                out    1      one-cycle pulse per crossbar update that hit
``scan_en``                 in     1      shift enable (retimed in the top, gated by
                                          ``test_mode``)
``test_mode``               in     1
``scan_in``                 in     K      K = ``BANK_SCAN_CHAINS``
``scan_out``                out    K      0 while ``test_mode`` is 0
==========================  =====  =====  ==============================================

Updates and replays
~~~~~~~~~~~~~~~~~~~

Both inputs use valid and ready, and a transfer takes place at an edge where
both are high. A replay is taken ahead of a crossbar update in the same
cycle. ``upd_ready`` is a register output, so the bank keeps room for one
more update than it will admit. The bank admits a crossbar update only while,
counting every crossbar update already admitted and not yet past its
decision as a possible miss, it still has a free MSHR, two free PUB slots and
a way in the update's set without an active MSHR. Only the distinct lines
among those updates count against the set's ways. An admitted update never
waits after its decision. Admission does not apply to replays, so a bank
whose MSHRs are all active still takes the replays that will release them.

Miss requests and pends
~~~~~~~~~~~~~~~~~~~~~~~

When an update misses, the bank allocates an MSHR, chooses a victim way,
invalidates it and sends the update to the PUB with ``pend_first`` = 1. The
victim is an invalid way without an active MSHR if there is one, and
otherwise the least recently used way without an active MSHR. A way has an
active MSHR from the decision of the miss that takes it, so no later miss in
the same set chooses it while the MSHR is active. This holds for a miss
decided in the very next cycle too, and when the set has other invalid
ways, as after a flush. Victims are read into the writeback buffer in the
order in which their MSHRs were allocated. With an invalid victim the
request follows the decision at once. With a valid victim the line request
is offered on ``miss_*`` from the edge of the victim read at the earliest,
and ``wb_valid`` shows the victim line from the next edge. A request of the
victim's line must not stand on ``miss_valid`` before the edge at which
``wb_valid`` shows that line, because the top holds a request only against
the writebacks that it can see (section Writebacks).
``miss_valid`` stays high with its line and MSHR until ``miss_ready`` takes
it. The top offers ``miss_ready`` from its registers alone, round robin among
the banks whose ``miss_valid`` was high at the previous edge, so a new request
waits one cycle before it can be taken, and the bank's output never reaches
another bank's input through logic in the same cycle.
A request waits for a free writeback buffer inside its MSHR; the update
itself is already in the PUB.

Every later update to a line whose MSHR is active goes to the PUB as a pend
with ``pend_first`` = 0, in order. ``pend_valid`` has no ready: the PUB takes
a pend in every cycle. ``pend_free`` may lag: it counts every pend that the
bank presented three or more cycles earlier and every slot freed, and the
bank allows for the rest.

Fills, replays and release
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top forwards each fill beat to its bank with ``fill_valid`` and holds it
until ``fill_ready``. The bank writes a beat into four data macros in a cycle
without a pipeline write to those macros. After both beats are written, the
bank writes the tag, sets the line valid and pulses ``fill_done_valid``.

The PUB then replays the MSHR's chain, one entry per cycle, oldest first,
through ``rpl_*``. The bank applies each replay as a hit on the MSHR's way.
Pends that arrive during the replay are appended and replayed in turn.

When the PUB holds no entry of the chain, has sent every replay of it, has
appended every pend of it presented in the cycle before, and has no answer
for it outstanding, it pulses ``rpl_empty_valid``, in a cycle we call e.
The bank answers in cycle e + 1 with one ``rpl_release_valid`` pulse for that
MSHR. An answer is outstanding from the cycle of ``rpl_empty_valid`` through
the cycle of ``rpl_release_valid``, so the PUB signals the same chain again
in cycle e + 2 at the earliest.

The bank answers ``rpl_release_ok`` = 0 if, in cycle e, a pend of the chain
is presented or decided, or a replay of the chain is in B0, the bank's input
stage, whether or not the bank holds it there. A replay taken at the edge
that ends cycle c is in B0 in cycle c + 1. After an answer of 0 the PUB
appends and replays any pend that follows and signals empty again, whether
or not a pend has followed.

With ``rpl_release_ok`` = 1 the MSHR is free from cycle e + 1, later updates
of the line hit, and the bank presents no further pend for it until it is
allocated again. The PUB then frees the chain's reserved slot. The MSHR can
be allocated again at once, so a first pend for it can be presented in
cycle e + 1, the cycle of the answer. The PUB applies the answer first, and
that pend starts a new chain. The protocol chapter gives the cycle
conventions behind these rules and a worked example.

Writebacks
~~~~~~~~~~

The bank offers a line from its writeback buffer as two beats, first (words
0 to 7) then last (words 8 to 15), with ``wb_line`` held. ``wb_valid`` with
``wb_line`` also tells the top that a writeback of that line is still inside
the bank, so the top can hold a request of the same line. It rises at the
edge after the victim read, and the line then shows until its last beat is
taken. The top compares a request with every bank's ``wb_line`` in the cycle
in which it takes it.

Flush
~~~~~

The top pulses ``flush_start`` only while the bank's ``flush_idle`` is high
and no update, replay or fill can reach it. The bank then reads every valid
line into its writeback buffer in turn, offers it, invalidates it, and pulses
``flush_done`` once the last beat has been taken.

SRAM wrappers
-------------

``vce_ram_128x64`` and ``vce_ram_32x46`` hold one two-port macro each. A read
and a write start at a rising edge when their enables are high. Read data is
valid after that edge and holds until the next read. A read and a write of
the same address at the same edge return the old contents. Masked bits keep
their old value.
