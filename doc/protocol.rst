Miss protocol
=============

A bank handles a miss together with four units in the top's east strip: the
pending-update buffer (PUB), the miss arbiter, the fill path and the
writeback path. The bank allocates an MSHR, chooses a victim way, saves the
victim into its writeback buffer and sends a line request. The missing
update, and every later update of the line while the MSHR is active, goes to
the PUB as a pend. When the fill has been written, the PUB replays the chain
into the bank, and a release handshake frees the MSHR once nothing of the
chain is left anywhere. This chapter gives the states of an MSHR and of a
chain, the messages between the units, and the timing rules that the RTL
must keep so that updates are never lost or reordered. The ports and their
handshakes are defined in the interface specification, sections "Bank
partition vce_bank" and "Credits".

Two Murphi models check these rules (``model/protocol.m`` and
``model/pipeline.m``, run with ``make model``). Their results and limits are
given at the end of the chapter.

MSHR states
-----------

============  ==============================================================
State         Meaning
============  ==============================================================
FREE          not allocated
VICTIM        allocated in B3 with a valid victim that was not read in that
              cycle, waiting for the victim read into the writeback buffer
REQUEST       the line request is offered on ``miss_*``
ISSUED        the request was taken by the miss arbiter, and fill beats are
              expected (``fill_mshr`` names this MSHR)
FILLED        both fill beats and the tag are written, ``fill_done_valid``
              has been pulsed, and the chain is being replayed
============  ==============================================================

An MSHR holds the line address, the way it owns and, in VICTIM, the victim's
line address. It leaves FILLED only through a release with
``rpl_release_ok`` = 1. While an MSHR is not FREE, its way is owned by its
line and is never chosen as a victim. From allocation to the last fill beat
the way is invalid, so no hit can reach it.

PUB chain states
----------------

=========  ==================================================================
State      Meaning
=========  ==================================================================
IDLE       no chain for this MSHR
WAITING    created by the pend with ``pend_first`` = 1, holding entries and
           a reserved tail slot, and waiting for ``fill_done_valid``
REPLAYING  replaying entries oldest first through ``rpl_*``, appending any
           pend that arrives, and signalling ``rpl_empty_valid`` when
           nothing of the chain is left
=========  ==================================================================

A first pend takes two slots (the entry and the reserved tail), every other
pend one. A replay frees its entry's slot when it is taken, and a release
with ``rpl_release_ok`` = 1 frees the reserved slot and returns the chain to
IDLE.

Messages
--------

Every message below is expected only in the states listed. The models treat
any other arrival as an error, and so should the RTL assertions.

=====================  =================  ===========================================
Message                From, to           Expected when
=====================  =================  ===========================================
pend, first            bank, PUB          chain IDLE
pend                   bank, PUB          chain WAITING or REPLAYING
``miss_*``             bank, arbiter      MSHR in REQUEST and its chain not IDLE
line request           arbiter, fabric    request credit available, no writeback of
                                          the line in the engine or uncredited
fill beat, first       fabric, bank       MSHR in ISSUED, no beat received
fill beat, last        fabric, bank       MSHR in ISSUED, first beat received
``fill_done_valid``    bank, PUB          chain WAITING
replay                 PUB, bank          MSHR in FILLED
``rpl_empty_valid``    PUB, bank          chain REPLAYING, no answer outstanding
``rpl_release_valid``  bank, PUB          answers the last ``rpl_empty_valid``
writeback beat         bank, top, fabric  first then last, consecutive
credit pulses          both ways          never above the initial count
=====================  =================  ===========================================

Cycle conventions
-----------------

A transfer "in cycle c" means that valid and ready are both high in cycle c
and the transfer takes place at the rising edge that ends it. An update or a
replay taken in cycle c is in B0 in cycle c+1. It moves on to B1 unless the
same vertex is in B1 or B2, in which case it waits in B0 and ``rpl_ready``
and ``upd_ready`` are low. B1 reads the tags, valid bits, LRU state and MSHR
table, B2 decides, and B3 writes the MSHR table, presents a pend on
``pend_*`` or reads the data macro. Table writes take effect at the edge
that ends the cycle.

Rules
-----

Release handshake
~~~~~~~~~~~~~~~~~

The PUB may assert ``rpl_empty_valid`` for MSHR m in cycle e only if the
chain holds no entry (every replay was taken in cycle e-1 or earlier), every
pend of m presented in cycle e-1 or earlier has been appended (the PUB must
count ``pend_valid`` of cycle e-1 itself, not only its registered copy), and
no answer for m is outstanding. It may also signal later.

The bank decides its answer in cycle e and registers it, so
``rpl_release_valid`` comes in cycle e+1. It answers ``rpl_release_ok`` = 0
if, in cycle e, any of these holds:

* B3 presents a pend of m;
* B2 decides that its crossbar update is a pend of m;
* B0 holds a replay of m (held there by the same-vertex wait).

Otherwise it answers 1 and frees the MSHR at the edge that ends cycle e.
Decisions in cycle e still see the MSHR, so no update older than the last
replay can hit the line ahead of it or take the freed way as its victim.
From cycle e+1 the B1 lookup no longer finds the MSHR, and B2 in cycle e+1
(whose lookup was made in cycle e) treats the release as in flight: its
update of the line decides a hit, since the tag is already valid, and the
freed way becomes a victim candidate. The bank presents no pend of m from
cycle e+1 on.

When the PUB sees 1 in cycle e+1, it frees the chain's reserved slot and
returns the chain to IDLE. When it sees 0, it keeps the chain, appends and
replays any pend that arrives (in cycle e or e+1), and signals empty again
when the conditions above hold. Note that an answer of 0 caused by a replay
in B0 is not followed by a pend, so the PUB must not wait for one.

For example, let the last replay R of chain 3 be taken in cycle 100 with no
same-vertex wait. R is in B0 in cycle 101 and in B1 in cycle 102. The PUB
may signal empty in cycle 101, and the bank answers 0 in cycle 102 because R
is in B0. The PUB signals again in cycle 103, the bank answers 1 in cycle
104, and MSHR 3 is free for lookups from cycle 104. An update of the line
that was in B1 in cycle 103 decides a hit in B2 in cycle 104.

Pend slots and the ``pend_free`` lag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle t, ``pend_free`` counts every pend presented in cycle t-3 or
earlier and every slot freed up to cycle t-1. The bank subtracts what it
presented in cycles t-2 and t-1 and what B3 presents in cycle t (two slots
for a first pend, one for any other), two slots for every crossbar update in
B0 to B2, and two for the update that it is about to admit. It admits only
while ``pend_free`` is at least the sum of these. Slots freed late only make
the count conservative.

Admission
~~~~~~~~~

A crossbar update moves from the crossbar output register into B0 only
while no replay is taken in that cycle, B0 is not waiting, and, counting
every crossbar update in B0 to B2 as a possible miss:

* a free MSHR remains (an allocation in B3 counts as used);
* the PUB slots above remain;
* the ways of the set without an active MSHR (or an allocation in B3) are
  at least the distinct lines among those updates and the new one.

A writeback buffer is not counted. A miss takes it only after the decision
and waits in VICTIM until it is free. The model admits with the counts of
the cycle itself. A registered ``upd_ready`` computed a cycle early must
count one update more, which only admits less.

Bypasses at B2
~~~~~~~~~~~~~~

The B1 lookup misses every table write made at the edges that end the B1
and B2 cycles. B2 therefore corrects it with the allocations of the updates
in B3 and B4 (a match on the line makes a pend, a match on the way removes a
hit and the way's validity), the hits and replays in B3 and B4 for the LRU
state, and a release made at the end of the previous cycle. Fills need no
bypass, because their MSHR is active until a later release.

Victim choice and victim reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The victim is an invalid way without an active MSHR if there is one, and
otherwise the least recently used way without an active MSHR. Hits and
replays both update the LRU state in B3. Victims are read into the
writeback buffer in the order in which their MSHRs were allocated.

A miss leaves the data macros unused in its own B3 cycle, so the bank reads
a valid victim there when three things hold: the miss is alone in the
request queue, the writeback buffer is neither full nor being loaded, and no
older hit or replay to the victim's {set, way} is in B4 to B8. Those updates
have not written at the read's edge. B8 writes at that very edge, and the
macro then returns the old word, so B8 must be part of the check. B2 makes
the check a cycle early on B3 to B7 and registers it with the victim's tag.
At the read's edge the bank loads the line request (if its miss register is
free or being taken) and ``wb_line``, and the line enters the writeback
buffer at the next edge, when ``wb_valid`` rises. For example, with the
update crossing the west pins at edge 0, the miss is in B3 after edge 5,
``miss_valid`` rises at edge 6 and ``wb_valid`` at edge 7.

Every other miss with a valid victim waits in VICTIM until it heads the
request queue. The sequencer then holds B0 for a cycle to free B3, and
reads the victim in a cycle without a B3 read once no hit or replay to that
{set, way} is in B3 to B8. The line request follows once the line is in the
writeback buffer.

Allocation order matters because the line of a victim can miss again while
the victim still sits unread in the data array. If a younger MSHR saved its
own victim first, its request could leave while the only copy of the line is
still unread, and the fabric would return a stale line. Choosing an invalid
way first matters for the same reason: a miss with an invalid victim offers
its request at once, and it must not be a line whose valid copy another MSHR
is about to save.

Same vertex and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

An update waits in B0 while the same vertex is in B1 or B2, so two updates
of one vertex are at least three stages apart. B5 takes the youngest
matching result of B8, B9 or B10, and otherwise the data read in B3. A read
and a write of one address at one edge return the old data, which is why a
spacing of five needs B10.

Fill writes
~~~~~~~~~~~

A fill beat is written only in a cycle where B8 does not write a word of
the same four macros. The tag and valid bit are written with the last beat,
and ``fill_done_valid`` follows.

Line request hold
~~~~~~~~~~~~~~~~~

The miss arbiter holds a request of line L while any of these is true:

* the bank's writeback buffer holds L (``wb_valid`` is high with ``wb_line``
  = L from the cycle after the victim read until the last beat is taken);
* a beat of L is in the top's writeback path or east output register;
* a beat of L has been sent and its credit has not returned.

The arbiter compares a request when it takes it from ``miss_*`` and again in
every cycle it holds it. A victim is inside the bank but not yet on
``wb_valid`` for one cycle, from the edge of its read to the next. No
request of L can stand on ``miss_valid`` in that cycle. After a read in B3
the bank's single miss register holds either the miss's own request, which
is for its new line, or an older request that the miss still waits behind.
A request of L can only come from a younger miss, so it is loaded at the
edge where ``wb_valid`` rises at the earliest. After a bubble read the
miss's own request follows ``wb_valid``, and younger ones come later still.
A beat enters the top's path in the cycle it leaves the buffer, so there is
no cycle in which a writeback of L is in the engine, invisible to the
compare, and a request of L can be taken. The third condition is why a
writeback credit must mean that the beat is visible to later reads.

Chain creation
~~~~~~~~~~~~~~

The PUB appends a pend within two cycles of its presentation. A first pend
is presented from B3 and ``miss_valid`` at the earliest in the same cycle,
so the chain exists long before any fill can produce ``fill_done_valid``
(at least six cycles after the request leaves the bank). The protocol model
states this as a rule: a request is taken from an MSHR only once its chain
exists. Without it, the asynchronous model delivers a fill before the chain
exists, which the real timing excludes.

Flush and reset
~~~~~~~~~~~~~~~

The flush controller reports done only after every bank has pulsed
``flush_done`` and the writeback credit count is back at its initial value.
A core reset also resets the fabric's port, and both ends restore their
initial credits.

Decisions where the interface specification is silent
------------------------------------------------------

* The exact cycles of the release handshake, including the answer of 0
  while a replay of the chain waits in B0.
* Victim reads in MSHR allocation order, and an invalid way without an MSHR
  chosen ahead of the LRU way.
* Replays update the LRU state like hits.
* ``wb_valid`` stays high from the cycle after the victim read until the
  last beat is taken, so that ``wb_line`` can be compared in every cycle.
* A request leaves the bank only after its chain's first pend has been
  presented.
* Writeback beats that the fabric has taken before a core reset are written
  by the fabric before ``rst_n`` rises. The data after a reset is checked
  only for updates taken after it.

What the models check
---------------------

Both models check ownership (one MSHR per line, a way owned by one line, no
valid copy of a missing line), data and order, and deadlock. Each update is
an abstract increment that carries its arrival number for its vertex, so a
vertex's value is the number of updates applied to it. An update reduced
onto any value other than its arrival number fails at once, which catches
both a lost update and a reordering, and at rest the cached or memory value
of every vertex must equal the number of its updates. A state without an
enabled rule while work remains is an error, and from every reachable state
a state must be reachable in which all updates have been taken and reduced.
A message that its receiver does not expect in its state fails an
assertion.

``make -C model`` builds and runs both models and fails when a property
fails. ``make -C model counterexamples`` runs each model once for every
rule, with that rule switched off, and fails unless each run finds an
error, in about 80 s. The runs below used two threads.

===========  ==========  ===========  ======
Model        States      Rules fired  Time
===========  ==========  ===========  ======
protocol     1,337,091   5,103,938    27 s
pipeline     2,234,523   6,137,285    190 s
===========  ==========  ===========  ======

Protocol model
~~~~~~~~~~~~~~

``model/protocol.m`` has one bank with one set of two ways, three lines in
that set with one vertex each, two MSHRs, five PUB slots, one writeback
buffer, one request credit, two writeback credits, two fill credits, four
updates, one flush and one core reset. The units are asynchronous, so every
message can be delayed by any amount, which covers every timing of the real
design and more. The bank pipeline is an in-order queue of two undecided
updates whose head decides and writes in one step, and the PUB takes pends
through a queue of two. The fabric reads memory when it takes a request and
makes a writeback beat visible when it returns its credit.

It leaves out the cycle timing inside the bank (covered by the pipeline
model), several sets and banks, more than one vertex per line (the vertex
sits in the second half of its line, so its value rides on the last beat),
the AXI4-Lite registers and ``CTRL.OP``, and a reset during a flush. The
admission rule for ways is not exercised at this size: with two MSHRs, two
undecided updates to distinct lines can only meet two free ways.

Pipeline model
~~~~~~~~~~~~~~

``model/pipeline.m`` runs one bank cycle by cycle: the crossbar output
register, B0 to B10, the tag, valid, LRU and data arrays, the MSHR table
with its victim queue, the writeback buffer, and the PUB's append, replay,
empty and slot count with the ``pend_free`` lag. It has one set of two
ways, three lines, four vertices (words 0 and 8 of the first line and word 0
of the others), two MSHRs, five PUB slots and four updates. In every cycle
the crossbar may offer an update of any vertex, the fabric may deliver a
fill beat for any issued MSHR, the writeback buffer may drain to memory,
and the PUB may delay an empty signal by one cycle. A miss reads its
victim in B3 whenever no MSHR waits in VICTIM and the writeback buffer is
free, which covers the RTL's narrower case of a miss alone in the request
queue.

It leaves out the top's credits and miss arbiter (a request leaves as soon
as no writeback of its line is in the buffer, and a drained writeback is
visible at once), flush, reset, a registered ``upd_ready`` computed a cycle
early, victim reads starved by a long run of B3 reads (the bound on updates
ends every run), and PUB empty signals delayed by more than one cycle.

Counterexamples
---------------

Each counterexample below was found by a model with one rule removed, and
the rule is in place in the models as they stand. The scenarios use vertex
IDs of bank 0, set 0: lines A to H at IDs 0x0000, 0x0A00, 0x1400, 0x1E00,
0x2200, 0x2800, 0x3600 and 0x3C00 (word 0 unless stated). A real set has
four ways, so a victim needs five lines. All values are 1.0 with
``CTRL.OP`` = 0, so the final value of a vertex is its fill value plus the
number of its updates, read back by a flush. The testbench's fabric returns
the last written value of every line. Every scenario also checks that no
bank assertion fires and that every request is answered by exactly one
fill.

=====  ===========================  =======================================
Case   Rule removed (model)         What went wrong
=====  ===========================  =======================================
C1     release waits for older      an update of the line just ahead of
       decisions (protocol)         the last replay hit after the release
                                    and was reduced before the replay, or
                                    an update of another line took the
                                    freed way while the replay still had
                                    to write it
C2     victim reads in allocation   a younger MSHR for line B saved its own
       order (protocol)             victim first and sent B's request while
                                    B's only copy was still unread
C3     invalid way first            a miss with an invalid victim sent its
       (protocol)                   request for A before A's valid copy was
                                    saved
C4     hold until the last credit   a request of A reached the fabric
       (protocol)                   before A's writeback was visible
C5     flush done waits for         flush done with a writeback not yet
       credits (protocol)           visible
C6     fabric port reset            a request credit of the old session
       (protocol)                   took the count above its initial value
C7     same-vertex wait (pipeline)  updates of one vertex 1 or 2 cycles
                                    apart both read the old value
C8     forwarding from B9 and B10   updates 4 or 5 cycles apart read a
       (pipeline)                   value that the older had not yet
                                    written
C9     allocation bypass in B2      two MSHRs for one line
       (pipeline)
C10    release bypass in B2         a pend presented for an MSHR already
       (pipeline)                   released
C11    victim read after writes     the victim was read before an older
       (pipeline, either read)      hit to its way had written
C12    fill bubble (pipeline)       a fill beat took the write port from a
                                    B8 write, which was lost
C13    answer 0 for a replay in B0  the release came while the last replay
       (pipeline)                   waited in B0, and its B1 lookup found
                                    no MSHR
C14    answer 0 for a pend decided  the pend of an update decided in B2 in
       in B2 (pipeline)             the empty cycle reached a released
                                    chain
C15    ``pend_free`` history        the PUB overflowed because pends of the
       (pipeline)                   last two cycles were not counted
=====  ===========================  =======================================

Directed tests
--------------

Each test is for the top-level testbench, with stimulus at the west and east
pins.

C1 and C13
  With A not cached, send A three times on lane 0 in consecutive cycles and
  hold its fill, so that the chain holds three updates of one vertex. Return
  the fill. While the chain replays, send A on lane 0 in every cycle for 20
  cycles, and in a second run send E, F, G and H instead so that a miss can
  choose A's way. Expected: one request for A, A = fill + 23 (first run),
  and every other line's value correct (second run).

C2
  Cache A to D in set 0 with B least recently used after A. Send E and
  then B on consecutive cycles of lane 0 while hits to other vertices of
  bank 0 keep B3 busy. E reads its victim, B, in its own B3 cycle, and B's
  victim read waits for the writeback buffer. Expected: B's request
  leaves only after both beats of B's writeback have left and their credits
  returned, and B's final value counts every update.

C3
  After a flush, miss on A and let it fill, then send E and A on
  consecutive cycles. Expected: E takes an invalid way, no writeback of A,
  no second request for A, final values correct.

C4
  Cache A to D, send E so that A is evicted, hold ``mem_wb_credit`` low for
  50 cycles and send A again right after the eviction. Expected: no
  ``mem_req_valid`` for A before the cycle after the credit of A's last
  beat, and A's final value counts every update.

C5
  Cache A and B, start a flush and hold ``mem_wb_credit`` low for 50
  cycles. Expected: ``STATUS.FLUSH_BUSY`` stays 1 and ``FLUSH_DONE`` 0 until
  all four credits have returned, then ``up_ready`` rises.

C6
  Send misses to A and B and hold their fills and request credits. Assert
  ``rst_n`` for 32 cycles, with the fabric dropping its port state as
  required, then miss on A again. Expected: exactly two fill beats for the
  new request, no credit above its initial count, and A counts only the
  update after the reset.

C7 and C8
  With A cached, send A and then A again after 1 to 8 cycles, filling the
  gaps with hits to words 1 to 15 of A, on add and on min. Expected: every
  value matches the sequential reduction.

C9
  With A not cached, send A on lanes 0 and 1 in one cycle, then A at gaps
  of 1, 2 and 3 cycles. Expected: exactly one request for A.

C10 and C14
  Miss on A with two pends and hold the fill. Return it and, starting in
  the cycle of the last fill beat, send A in every cycle for 10 cycles.
  Expected: one request, A = fill + 13.

C11
  Cache A to D, pin three ways with misses to E, F and G whose fills are
  held, then send a hit on D followed in the next cycle by a miss on H,
  which must evict D. Expected: D's writeback holds the hit.

C12
  Miss on A and return its beats while lane 0 sends hits to words 0 to 15
  of a cached line of bank 0 in every cycle. Expected: all values correct.

C15
  Hold A's fill and send 200 updates of A at full rate. Expected: ``up_ready``
  of lanes that carry bank 0 updates drops before the PUB fills, nothing is
  lost, and A = fill + 200 after the fill returns.

Testbench runs
--------------

The top-level testbench drives every pin of ``vce_top``. A model of the
memory fabric answers at the east pins: it checks each request and writeback
against the credits and the line states, returns fills and credits after
random delays that a run can hold or space out, and keeps memory. The
testbench keeps its own reference of every vertex, applying each update in
the order in which it crossed the west pins, and checks every writeback and,
after a flush, the whole of memory against it. Pin rules hold in every run:
the AXI4-Lite handshakes, the ports that must stay closed during a reset,
``up_ready`` back five edges after the core reset, and ``scan_out`` at 0
outside test mode. The bank's own sign-off runs the same twelve runs with
``u_bank0`` as the partition under test.

================  ==========================================  ==========================================
Run               Drives                                      Checks
================  ==========================================  ==========================================
workload          four lanes of hits spread evenly over the   4.0 updates per cycle, the counters, and
                  banks, 1,200 updates each                   the flush image
vertex            one vertex from one lane and from all four  one update per three cycles, lane order,
                  lanes, on add and min                       the flush image
latency           one miss at a time in every bank from       at most 10 cycles from the west pins to
                  every lane into a set with a free way,      the line request, and the first line
                  then the cases of victim_latency, then in   written back. It prints the worst of all
                  every bank four more fifth lines, each      as the miss latency (9 and 10 cycles)
                  right after a hit on one way of another
                  set, so that one of them follows a lookup
                  of the way that it evicts
victim_latency    four lines of one set cached in order,      at most 10 cycles from the west pins to
                  20 idle cycles, then a fifth line of that   the line request, and the first line
                  set with every credit available, in every   written back. The check victim_latency
                  bank from every lane                        runs it apart from the twelve runs. It
                                                              gives 10 cycles in all 16 cases
random            the reference model's stimulus files for    memory against the reference model's
                  seeds 1 to 3, with credits and fills held   results, and the counters
                  in turn
review            the design review cases: same-vertex        lane order, one request per missing line,
                  spacings, same-line misses, MSHR, way and   MSHR and way limits, victims and their
                  PUB limits, victims                         writebacks
ordering          crossbar ordering, held writeback credits,  orders that rounding makes visible, no
                  line streams, hits beside owned ways, two   early re-read of a line, credits after a
                  chains filled back to back under new        reset, one hit per cycle beside three
                  updates, the port reset, and the            owned ways
                  counterexamples C1 to C7
flush             the registers, byte strobes, unmapped       read values and responses, STATUS.IDLE
                  offsets, counter clears, CTRL.OP timing,    around one update, flush done only after
                  flushes with misses and held credits        the last credit, lanes closed meanwhile
resets            the reset cases below                       the pin rules during each reset, the first
                                                              accesses after it, CTRL, STATUS and the
                                                              counters, and memory at the end
shift             test mode with scan_clk at one eighth of    the top's chains from scan_in to scan_out,
                  ``clk``, scan data and captures, then both  normal work after the resets, and one
                  resets and traffic, then AXI4-Lite writes   AXI step per shift period in capture with
                  and reads in capture with clk_axi_phase     ``clk_axi_phase`` in either phase
                  in each of its two phases
sweep             every set of every bank, MSHR and fill      LRU victims, stale tags after a flush,
                  limits, writebacks behind other banks,      FP32 results through the banks, the wait
                  FP32 corner vectors                         of a writeback behind other banks
================  ==========================================  ==========================================

The resets run starts with both resets at exactly their minimum lengths
(16 and 32 ``clk`` cycles). Its cases:

====================  ============================================================
Case                  What it does
====================  ============================================================
reset_core_alone      core reset alone in mid-traffic with ``CTRL.OP`` = 1, then
                      an update on every lane and an AXI read and write from the
                      first cycle after it; CTRL keeps its value, STATUS and
                      UPDATES restart
reset_axi_alone       AXI reset alone during traffic and during a read, after
                      ``CTRL.OP`` = 1, and during a flush with writeback credits
                      held; traffic and the flush carry on, CTRL returns to 0
reset_during_flush    core reset during a flush that waits for held fills; the
                      flush is abandoned
reset_first_cycle     an update on every lane and an AXI read and write offered
                      from the first cycle after the core reset, the AXI reset,
                      and both with either ending last; the updates are taken
                      within five ``clk`` edges and the AXI requests by the fifth
                      ``clk_axi`` edge
reset_random_starts   the core reset, the AXI reset and both together, at their
                      minimum lengths, from random points of random traffic with
                      a credit or fill hold and at times a flush running
reset_in_transfers    each reset kind asserted in each of ten cycles of five
                      transfers between ``clk`` and ``clk_axi``: a CTRL write, a
                      STATUS and an UPDATES read, a counter clear and a flush
                      start; a core reset never loses the transfer
reset_together        both resets at their minimum lengths, aligned and with the
                      AXI reset ending at the same time and later
====================  ============================================================

Proposed changes to the interface specification
-----------------------------------------------

The section "Fills, replays and release" leaves the cycles of the release
handshake open, and its description of ``rpl_release_ok`` = 0 is incomplete
(C13 and C14). We propose to replace the last two sentences of its last
paragraph with: "The bank answers one cycle after ``rpl_empty_valid``. It
answers 0 if, in the cycle of ``rpl_empty_valid``, a pend of the chain is
presented or decided, or a replay of the chain still waits at the bank
input. The PUB then appends and replays any pend that follows and signals
empty again, whether or not a pend has followed. With 1 the MSHR is free
from the next cycle." We also propose that the PUB signal empty only once
every pend presented before that cycle has been appended.

We propose to add to "Miss requests and pends" (C2, C3): "The victim is an
invalid way without an active MSHR if there is one. Victims are read into
the writeback buffer in the order in which their MSHRs were allocated."
