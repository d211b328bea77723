Dunsmuir-VCE plan
=================

Dunsmuir-VCE is the vertex-cache reduction engine of our graph-analytics
accelerator. It takes vertex updates (a 32-bit vertex ID and an FP32 value) on
four west lanes, keeps the properties of the destination vertices in a cache of
four banks, and reduces each update into its vertex with an FP32 add or a min.
Lines that miss are read from the memory fabric on the east edge, and lines
that are evicted or flushed are written back to it. The block is signed off in
ASAP7 at 800 MHz at the slow corner as a top level, ``vce_top``, that holds four
identical hardened banks, ``u_bank0`` to ``u_bank3`` of ``vce_bank``.

Everything that can be seen at the ports is specified in Dunsmuir-VCE
interface, and this chapter does not repeat it. Here we explain how the engine
works inside, how it is clocked and laid out, and where its sizes and margins
come from.

Data flow
---------

We follow one update through the engine. Lane 2 offers vertex ``0x00012345``
with the value 1.5 while ``CTRL.OP`` selects add. Its line is ``0x0001234``,
its word is 5, its set is 20 and its tag is ``0x91``. The XOR fold of the line
address gives bank 1. The lane stage takes the update into its two-slot queue
and computes the bank there. The crossbar grants lane 2 to bank 1 and loads the
crossbar output register beside ``u_bank1``, which offers the update on the
bank's ``upd_`` port.

In the bank the update reads both tag macros at set 20 and compares tag
``0x91`` against the four ways. Say it hits in way 3. Words 4 and 5 of a
line live in data macro 2, so the bank reads that macro at address
``{set, way}`` = 83, takes the upper half of the read data (word 5), adds 1.5
to it in the FP32 unit, and writes the sum back into the same macro with only
bits 63 to 32 unmasked. Had the line missed, the bank would have sent a line
request through the miss arbiter to the east pins and the update itself to the
pending-update buffer (PUB), which replays it once the fill has been written.

Units
-----

Each unit is one module. SRAMs, clock gates, clock muxes and synchronizers are
reached only through the wrappers ``vce_ram_128x64``, ``vce_ram_32x46``,
``vce_clock_gate``, ``vce_clock_mux`` and ``vce_sync``.

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Work
   * - ``vce_lane``
     - one per lane: two-slot queue with registered ``up_ready``, the bank of
       each slot, and the operation of the cycle in which the update crossed
   * - ``vce_hash``
     - XOR fold of the line address into the bank number
   * - ``vce_crossbar``
     - 4x4 crossbar with oldest-first arbitration for each bank, and one output
       register beside each bank
   * - ``vce_pub``
     - one per bank: pending chains in one 128x64 macro, free-slot map, appends
       and replays, and the release handshake
   * - ``vce_miss_arbiter``
     - round robin over the four banks' line requests, request credits, and the
       hold of a request while a writeback of its line is unfinished
   * - ``vce_fill_path``
     - east input register, fill buffer, fill credits, and the broadcast of
       each beat to the banks
   * - ``vce_wb_path``
     - two writeback chains (``vce_wb_stage``) meeting at mid-height, the east
       output register, writeback credits, and the record of lines whose last
       credit has not returned
   * - ``vce_flush_ctrl``
     - closes the lanes, waits for the engine to drain, starts the banks' walks,
       and waits for the last writeback credit
   * - ``vce_axi_regs``
     - AXI4-Lite slave and the registers
   * - ``vce_clock_ctrl``
     - AXI clock gate, shift phase generator, partition clock muxes, scan
       retiming and reset synchronizers

.. list-table:: Units of a bank
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Work
   * - ``vce_bank_input``
     - admission, same-vertex spacing at the bank input, and the choice between
       replay and crossbar update for B0
   * - ``vce_tag_array``
     - two 32x46 tag macros, valid bits and LRU state
   * - ``vce_data_array``
     - eight 128x64 data macros, with the arbitration of pipeline, fill and
       victim accesses
   * - ``vce_mshr_file``
     - ``MSHR_DEPTH`` miss entries with a CAM on the line address
   * - ``vce_forward``
     - vertex compare in B4 and the forwarding mux in B5
   * - ``vce_fp_reduce``
     - FP32 add and min in three stages
   * - ``vce_bank_seq``
     - fill writes, victim reads, the writeback buffer and the flush walk
   * - ``vce_bank``
     - the update pipeline that connects them

Bank pipeline
-------------

A bank takes one update or replay into B0 per cycle.

=====  ========================================================================
Stage  Work
=====  ========================================================================
B0     input register, holding a replay from the PUB or an update from the
       crossbar
B1     tag macros read at the set, valid and LRU flops read, MSHR CAM on the
       line address
B2     four 23-bit tag compares, hit way, and the decision: hit, pend on an
       active MSHR, or miss
B3     hit: data macro read at ``{set, way}``. Miss: MSHR allocated, victim
       chosen, pend sent to the PUB, and a valid victim read when nothing
       stands in its way
B4     read data registered, vertex compared with B7 to B9
B5     forwarding mux, FP stage 1
B6     FP stage 2
B7     FP stage 3
B8     result register, masked write of one word, forwarding source
B9     copy of the previous result and its vertex, forwarding source
B10    copy of the result before that, forwarding source
=====  ========================================================================

Same-vertex loop
~~~~~~~~~~~~~~~~

The loop runs from the B8 result through the B5 mux and the three FP stages
back into B8. It holds three registers, so a second update of one vertex can
enter B5 three cycles after the first and no sooner. An update that arrives one
or two cycles behind an older update of the same vertex is held at the bank
input until the spacing is three. This wait comes before the decision, so it
cannot hold back a replay for more than two cycles.

The younger update reads its data macro at the end of B3. Any older update of
the same vertex that is then in B4 to B8 has not written yet, and its result
must be forwarded. At a spacing of three cycles the older result is in B8, at
four in B9 and at five in B10. At five the macro read and the older write fall
on the same edge, and the macro returns the old contents, which is why B10 is
needed. From six cycles on, the read sees the written value. The mux takes the
youngest match among B8, B9 and B10. The compare is made in B4, a cycle early,
so that only the mux select is in the loop.

For example, updates A and B of vertex v enter B0 at cycles 0 and 4. A is in B5
at cycle 5 and in B8 at cycle 8, and it moves to B9 at cycle 9, which is when B
reaches B5. At cycle 8 the compare in B4 found A in B8, so at cycle 9 B takes
A's result from B9.

State read early and written late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B1 reads the tags, valid bits, LRU state and MSHRs, but B3 writes them. Three
bypasses close the gap. The line is compared in B1 and B2 against the
allocations that are in B2 and B3 and against MSHR releases in flight, so a
second update to a line that has just missed joins that MSHR as a pend instead
of allocating again. An update to a line that is being evicted is treated as a
miss. The LRU state read in B1 takes in the hits that are in B2 and B3.

Admission
~~~~~~~~~

A decided update never waits. Replays enter B0 behind a decided update, and a
miss that stalled in B3 for an MSHR, a PUB slot or a free way would keep out the
replay whose release it needs, so the bank would deadlock. The bank therefore
checks resources before it takes a crossbar update. It counts each crossbar
update already taken and not yet past B2 as a possible miss, and it takes one
more only while a free MSHR, two free PUB slots, and a way of the update's set
without an active MSHR remain after that count. Only distinct lines among the
counted updates are charged against the set's ways, because updates to one line
would share one MSHR. The writeback buffer is not part of the rule. A miss
reserves it after its decision, and its line request waits inside the MSHR for
it, while the update is already safe in the PUB. Replays need none of these
resources, have a port of their own, and are taken first.

With all-hit traffic the rule never binds. Only a few updates are counted at
any time, and a bank has 24 MSHRs, 128 PUB slots and four ways in every set.
Had the writeback buffer been part of the rule, a bank with its single buffer
could take a new update only every fourth cycle.

Misses, MSHRs and victims
~~~~~~~~~~~~~~~~~~~~~~~~~

A miss allocates one of ``MSHR_DEPTH`` entries. Its request tag is
``{bank, MSHR}``. The victim is an invalid way without an active MSHR if the
set has one, and otherwise the least recently used way without an active MSHR.
The bank invalidates it and sends the missing update to the PUB as the first
pend of a new chain. We treat all valid lines as dirty, because a line is only
in the cache to be updated, so a valid victim is always written back.

A miss does not read the data macros in B3, so we read its victim there. The
bank does this when the miss is alone in its request queue, the writeback
buffer is free, and no older update that writes the victim's ``{set, way}`` is
in B4 to B8. None of those has written by the read's edge, since B8 writes at
that same edge and the macro returns the old word. The line request is loaded
at the read's edge, and the line enters the writeback buffer at the next. In
every other case the miss waits until it heads the queue, and the sequencer
holds B0 for a cycle to make a gap in B3, where it reads the victim once no
older update to its ``{set, way}`` remains in B3 to B8. The request then leaves
after the line is in the buffer. Either way all older hits are in the
writeback, and the request leaves no earlier than the victim read, so the fill
of the new line can never overwrite a victim that has not been saved. With an
invalid victim the request follows the decision at once. Later updates to the
line while its MSHR is active go to the PUB as pends, in order.

After a read in B3 the request is out for one cycle before ``wb_valid`` shows
the victim. No request of the victim's line can be offered in that cycle, which
the protocol chapter shows under Line request hold.

Pending-update buffer and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has its own PUB in the top, built on one 128x64 macro. An entry holds
the next pointer, the word, the value and the operation. Each chain keeps one
reserved empty slot at its tail. An append writes the update into that slot
together with a pointer to a newly reserved slot, so it needs one write and no
read, and the macro's single write port is enough. Free slots are kept as a
128-bit map with a find-first encoder. The first pend of a chain takes two
slots, which is why admission asks for two.

When the bank has written both fill beats and set the line valid, it pulses
``fill_done_valid``. The PUB then replays the chain through the bank's ``rpl_``
port, one entry per cycle, oldest first, and the bank applies each replay as a
hit on the MSHR's way. New pends keep being appended while the replay runs.
When the PUB has nothing left for the MSHR it says so, and the bank releases
the MSHR only if no pend for it is in flight. Otherwise the PUB appends the late
pend, replays it and asks again. The handshake is specified in Dunsmuir-VCE
interface, section Fills, replays and release, and it was model-checked
together with the rest of the miss protocol before its RTL was written. The
protocol chapter of this specification gives the model, its results and the
choices its writer made.

Fills and writebacks
~~~~~~~~~~~~~~~~~~~~

Fills come in at mid-height of the east edge and are broadcast to all four
banks on one 256-bit bus with a select for each bank. The fill buffer holds as
many beats as the fabric has credits, and a credit goes back when a bank takes
the head beat. A beat writes four data macros (the first beat macros 0 to 3,
the last beat macros 4 to 7). The bank writes it in a cycle without a pipeline
write to those macros, so the two never meet on one macro. A victim read,
which reads all eight macros at once, takes a miss's own B3 cycle or a gap made
in B3, so it never meets a pipeline read either.

Writebacks leave through two chains of 256-bit stages, one from ``u_bank0``
up through ``u_bank1`` and one from ``u_bank3`` down through ``u_bank2``. They
meet at the east output register at mid-height. No horizontal cut of the east
strip therefore carries more than one 256-bit bus in each direction. The two
beats of a line always leave together. The writeback path keeps the lines
whose last beat has left and whose last credit has not come back, and the miss
arbiter holds a request for such a line, or for a line still inside a bank,
until that credit returns. The fabric returns a writeback credit only when the
beat is visible to every later request, so a line is never read back before its
writeback has taken effect.

Flush
~~~~~

At the end of an iteration software writes ``FLUSH``. The flush controller
lowers ``up_ready`` on all lanes, waits until the lanes, crossbar, banks, PUBs
and east paths are all empty, and pulses ``flush_start`` to the banks. Each
bank walks its sets and ways, reads each valid line into its writeback buffer,
sends it and invalidates it, and pulses ``flush_done`` after its last beat. The
controller then waits until the last writeback credit has returned, sets
``STATUS.FLUSH_DONE`` and reopens the lanes.

Memories
--------

The engine contains 44 macros of two types from the kit. Both are two-port
macros with one read and one write per cycle and a write mask for each
bit. The kit's own behavioural models have the wrong ports, so we model both
ourselves behind the wrappers, with the behaviour given in Dunsmuir-VCE
interface, section SRAM wrappers.

======  ======================  =====  ===================  ==================================
Use     Macro                   Count  Address              Contents and mask
======  ======================  =====  ===================  ==================================
tags    ``fakeregfile_32x46``   8      set                  2 per bank. Ways 0 and 1 in one
                                                            macro, ways 2 and 3 in the other,
                                                            23 bits each, masked per way
data    ``fakeregfile_128x64``  32     ``{set, way}``       8 per bank. Macro m holds words 2m
                                                            (bits 31 to 0) and 2m+1 (bits 63
                                                            to 32) of every line, masked per
                                                            word
PUB     ``fakeregfile_128x64``  4      slot                 1 per bank, in the top. Next
                                                            pointer, word, value and operation
                                                            (44 bits), the rest unused
======  ======================  =====  ===================  ==================================

The address ``{set, way}`` has the set in bits 6 to 2 and the way in bits 1 and
0. A pipeline write unmasks one 32-bit word, a fill beat writes whole macros,
and a tag write on a fill unmasks the 23 bits of one way.

The kit's Liberty for these macros has a typical view only (0.7 V, 25 C). Its
read access is 218 ps and its input setup 50 ps. Sign-off times the macros with
that view derated by 10%, so the margin of any path that starts or ends at a
macro pin is an estimate. The macro power figures below are estimates too. They
are the specification's figures for IR analysis, not values from the Liberty.

Clocks, modes and resets
------------------------

=======================================  ==========================  =======  ===========
Clock                                    Source                      Period   Modes
=======================================  ==========================  =======  ===========
``clk``                                  port                        1.25 ns  func, shift
``clk_axi``                              AXI clock gate on ``clk``   2.5 ns   func
``scan_clk``                             port                        10 ns    shift
``shift_top``                            phase generator on ``clk``  10 ns    shift
``shift_bank0`` to ``shift_bank3``       phase generator on ``clk``  10 ns    shift
=======================================  ==========================  =======  ===========

The engine has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0 by
case analysis. In ``shift``, ``test_mode`` is 1 and ``scan_en`` is left free,
so that both the shift and the capture cycle are timed. There ``test_mode`` is
held at 1 on every load of its net but the AXI clock gate's test enable: the
timer passes no rising edge through the kit's clock gate while that pin is
constant, so it is left free, and its path from ``test_mode`` keeps the bound
of an asynchronous input.

AXI clock
~~~~~~~~~

The AXI4-Lite domain is a gated branch of the core tree. The tree balances it
with the core registers, and transfers between the two domains are timed as
ordinary synchronous paths. The chip supplies the phase of its 400 MHz clock as
``clk_axi_phase``, which enables the AXI clock gate, so ``clk_axi`` rises on
the ``clk`` edges that the chip's 400 MHz clock shares. We take the phase from
the chip because a divider released by the synchronized core reset would start
on an even or an odd ``clk`` edge at random, and half the time the AXI ports
would meet their master 1.25 ns off. The gate has no reset, so ``clk_axi``
keeps running through a core reset, and the AXI ready outputs are held low
while the core domain's synchronized reset is asserted. The AXI registers read
that reset directly, which is safe because both clocks come from one tree. In
test mode the gate's test enable, tied to ``test_mode``, holds it open, and the
AXI registers shift with the rest of the top.

Shift phases
~~~~~~~~~~~~

Shift runs on five phases, ``shift_top`` for the registers of the top and
``shift_bank0`` to ``shift_bank3`` for the banks, so that the flops of only one
partition switch at any edge. We make the phases from the core clock and not
from delay cells. An HB4xp67 delay buffer takes 67 ps at SS and 34 ps at FF. A
chain that gives the required 1.5 ns step at FF needs 44 buffers and gives
about 3.0 ns at SS, and four such steps span 11.8 ns, more than the 10 ns shift
period. Working backwards, four steps and a 1.5 ns gap back to the next period
leave at most 2.125 ns per step at SS, which is only 1.08 ns at FF. No chain of
delay cells meets the spacing at both corners.

We therefore require in test mode that ``clk`` runs at 800 MHz and that
``scan_clk`` is locked to it at one eighth of its frequency, with rising edges
aligned, as when ``scan_clk`` is the reference of the chip's PLL. The phase
generator samples ``scan_clk`` with a flop on the falling ``clk`` edge, half a
period after the aligned edge, and this flop drives ``shift_top``. Each further
phase takes two more flops, a half-period hop onto the other ``clk`` edge and
then a full-period hop, and the second of them drives the phase. The nine flops
put the five phases three ``clk`` half-periods apart at every corner, and each
phase has the duty cycle of ``scan_clk``. Their timing is derived under Sizes
and margins.

Partition clocks
~~~~~~~~~~~~~~~~

Each partition (the top and each bank) takes its clock from a
``vce_clock_mux`` that selects ``clk`` when ``test_mode`` is 0 and its phase
when it is 1. The tree below the mux is then the same in both modes. The muxes
and the phase generator sit in the clock control at mid-height of the east
strip, so their five outputs reach the partition clock pins over similar
lengths.

Scan
~~~~

All logic is on scan chains, and the clock gates of the logic open on the scan
enable. In
shift, paths between partitions run between phases that are one or more
1.875 ns steps apart, so they time without exceptions. The tester sees only
``scan_clk``, however, and one change of ``scan_in`` or ``scan_en`` cannot meet
five phases spread over 7.5 ns within a 4 ns input budget. The top therefore
retimes all ``scan_in`` and ``scan_en`` on the latest phase,
``shift_bank3``, and all ``scan_out`` on the earliest, ``shift_top``. Each
partition takes its scan enable from the retimed copy, gated by ``test_mode``.
Each retimed ``scan_in`` or ``scan_out`` adds one bit to its chain in the chain
map. The setup that each hop gets is derived under Sizes and margins.

Two groups of flops stay off the chains. The flops of the phase generator make
the shift clocks, and shifting data through them would move the very edges that
shift them. The scan enable retiming flop steers the shift itself, and a chain
through it would switch the engine between shift and capture in the middle of a
load. The shift simulation exercises both, since all shift edges pass
through them. The macros are not scanned.

Resets
~~~~~~

The core reset ``rst_n`` and the AXI reset ``axi_rst_n`` are asynchronous
inputs. Each is synchronized by ``vce_sync`` in its own domain and then used as
a synchronous reset, because the kit's scan flop has no asynchronous reset. A
bank's ``rst_n`` is the top's synchronized core reset. What each reset clears,
what a reset of one domain alone does, and the minimum lengths are specified in
Dunsmuir-VCE interface, section Resets. The memory fabric resets its port with
``rst_n``, so after a core reset no old fill can answer a new request.

Floorplan
---------

The four banks stand in one column, ``u_bank0`` at the south. The top's own
logic fills a west strip, an east strip and a north band around them.

::

                    north: clk, resets, AXI4-Lite, test
         +----+-------------------------------+---------+
         |    |  north band                   |         |
         | W  +-------------------------------+  east   |
   west  | s  |  u_bank3                      |  strip  |  east
   lanes | t  +-------------------------------+         |  mem_req
         | r  |  u_bank2                      |  PUBs   |  mem_fill
         | i  +-------------------------------+  miss   |  mem_wb
         | p  |  u_bank1                      |  fill   |
         |    +-------------------------------+  wb     |
         |    |  u_bank0                      |         |
         +----+-------------------------------+---------+

The west strip holds the lane stages, the hash and the crossbar, with one
crossbar output register beside each bank's west edge. The east strip holds
the PUB macros with their pend and replay logic, the fill broadcast, the
writeback chains, the miss arbiter and, at mid-height, the east pins and the
clock control. The north band holds the AXI4-Lite registers, the flush
controller and the test port logic with the scan retiming flops.

The PUB macros stand against the core's east edge, with their pins facing
west, in two pairs: PUB 0 and PUB 1 on the core's south edge and PUB 2 and
PUB 3 on its north edge, each pair two halos (4.3 um) apart. The plan put
each PUB at its bank's height. That arrangement always leaves gaps over
12 um in the PUB column, beside banks 0 and 1 and beside banks 2 and 3, and
the placer may leave them without a cell: in run clean_01 the gaps between
PUB 0 and PUB 1 (35.9 um) and between PUB 2 and PUB 3 (90.8 um) held none,
and the plain channel check failed, while earlier runs had passed it on 3
and 14 cells. In pairs, the only gaps in the PUB column are the 4.3 um
between the halos, and the middle of the east edge stays clear for the east
pins. PUB 2's paths to bank 2 grow longer: a placement trial read the top's
worst setup slack 17.6 ps lower than with each PUB at its bank's height
(131.5 against 149.1 ps, on u_bank3/miss_ready).

Inside a bank the ten macros stand in one row along the north edge, in mirrored
pairs whose pin edges face a shared channel. The tag pair is at the west end,
where the lookup starts, and the four data pairs follow toward the east. The
logic band lies below the row. The macros have all their pins on one long edge
on M4 and block M1 to M4, so one macro of each pair is mirrored, and the backs
of neighbouring pairs face each other.

Update pins are on a bank's west edge and all its other pins on its east edge,
on M4 and M6. The top's west and east pins are on M4 and M6, and its north pins
on M5 and M7. A bank routes and carries its supply on M1 to M6, and its grid
ends in M6 straps, which are its supply pins. The top routes signals on M1 to
M7. Its M7 straps land on the bank straps, and M8 and M9 carry power only. M9
straps form a dense mesh under the bumps. Bumps are at 50 um pitch over the
whole outline, with VDD and VSS alternating along both rows and columns.

Sizes and margins
-----------------

These figures are estimates made before the first synthesis. The flow's
measured numbers will replace them, and the outline joins the locked limits at
RTL freeze.

Cells and area
~~~~~~~~~~~~~~

Our first estimate was 24,000 cells in a bank and 16,000 in the top's own
logic, which is 40,000 unique cells and 112,000 as placed. At an average of
0.145 um2 a cell with scan, plus 15% for the clock tree and repair, a cell
takes 0.167 um2. The macro footprints in the kit's LEF are 102 um2 (32x46,
6.08 by 16.8 um) and 281 um2 (128x64, 8.36 by 33.6 um). The outlines below
were first derived from these areas.

=================  ===========  ============  ============
Item               Bank         Top's own     As placed
=================  ===========  ============  ============
cells              4,002 um2    2,668 um2     18,676 um2
macros             2,452 um2    1,124 um2     10,932 um2
total              6,454 um2    3,792 um2     29,608 um2
=================  ===========  ============  ============

``MSHR_DEPTH`` moves the size of both levels most, a bank's through its MSHR
file and the top's through the PUBs' chains. The first estimate assumed 16.
It is now 24, the top of the accepted range of 8 to 24, which brings a bank
nearest 24,000 cells (17,102 synthesized and 21,037 routed, run bank_eco_01).

The top's own logic came to 35,411 cells in its first synthesis and 42,830
after its route, so we now estimate it from its state. The table counts the
bits of state in the RTL and the cells of the synthesized netlist. A cell is
counted with the registers or macros that it feeds, and a cell that feeds
several units is shared among them.

===========================  =====  ======  ===========
Unit                         Bits   Cells   Cells a bit
===========================  =====  ======  ===========
PUB chains                   2,304  11,133  4.8
PUB free maps                544    5,974   11.0
PUB append and replay        520    5,849   11.2
fill broadcast               1,331  3,462   2.6
writeback chains             993    3,324   3.3
lanes                        556    762     1.4
crossbar                     312    2,472   7.9
miss arbiter                 84     1,112   13.2
AXI4-Lite registers          189    1,037   5.5
test and clock control       66     169     2.6
flush control                23     117     5.1
total                        6,922  35,411  5.1
===========================  =====  ======  ===========

Each MSHR has 24 bits of chain state in its PUB, which are the head and tail
slots (7 bits each), the chain's state (2 bits), three flags and its entry in
the replay queue (5 bits). A free map is 128 slot bits and an 8-bit count.
The fill broadcast holds an input register, three queued beats and the head
register, each a 256-bit beat with its tag, and the writeback chains hold
three 256-bit stages and four line records. The miss arbiter's row includes
the writeback line lookup, whose compares feed its hold register.

The PUBs hold 3,368 of the bits and take 6.8 cells a bit, because every
chain's head and tail are selected by an MSHR number, every chain compares
the MSHR of each pend, and the free map has four write ports and two 128-bit
find-first encoders. Each MSHR therefore costs the top 96 bits and about 460
cells. The wide data registers of the fill, writeback and lane paths take 1.4
to 3.3 cells a bit.

The flow then removes the synthesis buffers and adds cells of its own:

========================================================  =======
Step                                                      Cells
========================================================  =======
synthesized                                               35,411
synthesis buffers and tie cells removed                   -2,393
hold buffers                                              +4,096
clock tree, with the delay buffers of its balance         +2,609
repair buffers                                            +1,843
port buffers                                              +928
tie cells on the unused inputs of the PUB macros          +336
routed (run top_route_01)                                 42,830
========================================================  =======

More than half of the hold buffers (2,183) delay the west update inputs and
the east fill inputs, whose minimum input delay of 0 ps meets the insertion
delay of the clock tree at their registers. We therefore estimate the top's
own logic at 43,000 cells routed. The routed cells cover 6,470 um2 (0.151 um2
a cell) and their taps 179 um2, against 2,668 um2 in the first estimate.

The first estimate of 16,000 came to three cells for each of the 5,300 flops
that section Scan chains expects in the top, and it was wrong in three ways.
It counted the PUBs at about 2,100 flops, where they have 2,592 at 16 MSHRs
and 3,368 at 24. It took three cells a bit throughout, which holds for the
data registers but not for the PUBs, the crossbar or the miss arbiter. And it
left out the 7,419 cells that the flow adds after synthesis, a sixth of the
routed count.

===============  ===============  ==========  ==========
Level            First estimate   Corrected   Routed
===============  ===============  ==========  ==========
bank, each       24,000           24,000      21,037
top's own        16,000           43,000      42,830
as placed        112,000          139,000     126,978
===============  ===============  ==========  ==========

As placed, the corrected estimate is 139,000 cells against the requirements'
"about 112,000". The routed design has 126,978, which is 13% more than
112,000, because the top's own logic is 26,830 cells above its first
estimate and the four banks together only 11,852 below theirs. The own cell
check compares each level's routed count with its estimate, 24,000 and
43,000, and accepts a quarter either way. The cell limit of each level was
set at twice its first estimate, and the top's stays at 32,000. Sign-off
holds the synthesized count within 1.5 times the limit (48,000), which the
top's 35,411 cells meet.

Bank outline
~~~~~~~~~~~~

At 54% utilization (cells, taps and macros over the core area) a bank needs
6,454 / 0.54 = 11,950 um2. Its shape follows from the top. With the bank
column, a 15 um west strip, a 35 um east strip, 2 um gaps and a north band of
height N, the outline is 1.5 times as tall as wide when, for a bank of height
h (all in micrometres)::

    4 h + 6 + N = 1.5 (11,950 / h + 54)

The macro row is 33.6 um tall, and the logic band below it needs about 40 um
for the bank's cells, so we take h = 74 um and the bank is 161 by 74 um. The
equation then gives a north band of 21 um, more than the AXI registers, the
flush controller and the test logic need.

The row itself is derived under Channels. It is 127 um long, so 34 um at the
east end of the row, near the east pins, also holds logic. The logic gets about
7,600 um2 for 4,002 um2 of cells.

Channels
~~~~~~~~

A plain channel holds no cells, and none may be wider than 12 um. The widest
are the pin channels of the macro pairs. From a pair of data macros, 294
distinct nets must leave the channel toward the logic band: per macro, 64 bits
of read data and of write data, two word masks, two 7-bit addresses, two
enables and the clock. The channel can take them south on M3 and M5, which give
27.8 and 20.8 tracks per micrometre. At 60% use of those tracks the channel
must be 294 / (0.6 x 48.6) = 10.1 um wide, so we plan 10 um. A tag pair has 214
such nets and gets 8 um. The row is then 4 x (2 x 8.36 + 10) + (2 x 6.08 + 8) =
127 um long. The gaps between the banks hold no cells and are about 2 um.

The strips are sized by their wires, not their cells. At the cut between
``u_bank0`` and ``u_bank1`` the east strip carries the fill broadcast (about 270
wires), the lower writeback chain (about 290) and bank 0's requests and status
(about 40). At half of the 64 vertical tracks per micrometre of M3, M5 and M7
that is 19 um, and the PUB macro with its pin side takes most of the rest of the
35 um. The west strip carries the four lane heads (about 280 wires) past all
four banks, which is 9 um of tracks, and 15 um leaves room for the lane and
crossbar cells.

Outline of the top
~~~~~~~~~~~~~~~~~~

The width is 15 + 2 + 161 + 2 + 35 = 215 um and the height is 4 x 74 + 3 x 2 +
21 = 323 um, which is 1.50 times the width. The outline of 69,445 um2 is 43%
filled by cells and macros. The bump array at 50 um pitch gives four columns of
six bumps on it, 12 for each rail. The measured outline takes four columns of
seven (section Measured outlines at RTL freeze and the top's power grid
script).

Measured outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed bank of run bank_route_02 has 20,806 cells (taps, fill and macros
aside). Its cells and taps take 2,953 um2 and its macros 2,451 um2, which is
55.5% of its 149.04 by 65.34 um core. At 54% the same content needs 10,009
um2, so at the fixed width of 149.04 um the core becomes 67.23 um tall (249
rows of 0.27 um), and the die 151.2 by 69.39 um with its 1.08 um margins.

The top's first global route overflowed at the east edges of the upper
banks, where the fill broadcast, the writeback chain and each bank's buses
meet in the 35 um east strip, so the east strip is now 55 um. The top is then
15 + 151.2 + 55 um of strips and bank, rounded to the site grid, which with
its margins gives a die about 223.4 um wide. At 1.5 times as tall as wide the
die is about 335 um tall, and the column of four banks at 69.39 um leaves a
north band of about 55 um. These are the outlines proposed for the limits at
RTL freeze; the top's is still to be confirmed by a route.

Miss latency
~~~~~~~~~~~~

Dunsmuir-VCE interface, section Miss latency, counts the ``clk`` edges from the
edge that takes the update at the west pins to the edge where
``mem_req_valid`` is high with its request. Without contention each edge loads
one register on the way.

====  ========================================  ========================================
Edge  Invalid way                               Valid victim
====  ========================================  ========================================
0     lane register (the update crosses the     lane register
      west pins)
1     crossbar output register                  crossbar output register
2     B0                                        B0
3     B1 (tag macros read)                      B1 (tag macros read)
4     B2 (decision)                             B2 (decision, victim's tags kept)
5     bank miss output register (B3)            B3 (victim's tag and check)
6     miss arbiter's record of the requests     bank miss output register and
                                                ``wb_line`` (victim read)
7     miss arbiter register                     arbiter's record, ``wb_valid`` rises
8     east output register, ``mem_req_valid``   miss arbiter register
      goes high
9     the fabric takes the request              east output register
10                                              the fabric takes the request
====  ========================================  ========================================

The latency is 9 edges with an invalid way and 10 with a valid victim, against
a limit of 10. The arbiter's record of the requests was added after the top's
first clock tree: with the round robin on the banks' live ``miss_valid``, one
bank's output reached another bank's ``miss_ready`` through the arbiter in the
same cycle, which both port budgets cannot allow (setup -199 ps at SS, run
top_cts_01). That left one spare cycle, kept for a repeater register should the
route from a bank's east edge to the miss arbiter need one. The victim read in
B3 now takes it, so such a register would bring a miss with a valid victim to
11 edges, over the limit.

Throughput
~~~~~~~~~~

Each bank takes one update per cycle, and the crossbar can deliver one update to
each bank in every cycle. Four lanes that present one update for each bank in
each cycle therefore give 4.0 updates per cycle on hits. Random bank choice
gives less, because two lanes often want one bank, so the workload run that
measures the figure rotates the lanes over the banks. On a single vertex all
updates go to one bank and the same-vertex loop allows one per three cycles,
which is 0.333 updates per cycle. Updates to other vertices of that bank fill
the two cycles between.

IR drop
~~~~~~~

Static drop is proportional to the current, so the 3% allowed at 1.25 times the
workload power is 3 / 1.25 = 2.4% at that power. We give 0.8% to a bank,
measured from its M6 supply pins, and 1.6% to the top, from the bumps to the
bank pins and to the cells of the top. The two add, because a bank's pins sit
at whatever voltage the top's grid delivers to them.

The split rests on the measured power. The routed bank draws 64.7 mW on the
all-hit workload (run bank_eco_01), which over its 151.2 by 67.5 um die is
6.3 W/mm2. With each bank at that power, the top draws 291.5 mW in all (run
top_route_01), or 3.9 W/mm2 over its 223.4 by 335.1 um die. Before the first
route we expected 1.2 to 1.6 W/mm2, and a drop of about 0.2% in a block fed
at its M6 pins, and we gave a bank twice that (0.4%) and the top the other
2.0%. The bank's power density turned out about four times our figure and
the top's about three times. The bank's expected drop grows with its density
to about 0.8%, which is now its whole share. We take that from the top's
share rather than keep a margin in the bank, because a bank's current climbs
four via levels from the rails and from the SRAM pins on M4, on layers that
it shares with its signals. The top gives M8 and M9 wholly, and M7 over the
banks largely, to power, so it can add metal where the banks' current
enters. The top's share holds only if sign-off models each bump as feed
points along the M9 strap under its pad rather than as a single point.

==================  ============  ===========  ===========  ===========
Macro               Count         func, each   func, all    shift, all
==================  ============  ===========  ===========  ===========
128x64              36            1.5 mW       54.0 mW      3.6 mW
32x46               8             0.6 mW       4.8 mW       0.8 mW
total               44                         58.8 mW      4.4 mW
==================  ============  ===========  ===========  ===========

In ``func`` the workload is the all-hit stream at four updates per cycle, with
every 128x64 macro counted as active, PUBs included. That puts 13.2 mW of macro
power in a bank and 6.0 mW in the PUB macros. In ``shift`` the workload
is a load of random data with 0.1 mW on each macro. The macros alone give
58.8 mW over 0.069 mm2 (0.85 W/mm2). The kit's SRAM views, however, carry
the internal power of their clock pins (1.345 pJ an edge on each of rclk and
wclk), about 4.4 mW a macro on the workload, and sign-off adds the figures
above to it. Of a bank's 64.8 mW, 57.6 mW is its SRAMs (run bank_route_03),
so it is the SRAMs that we underestimated, and the added figures count part
of their power twice. The drop figures therefore err on the high side.

Shift phases and gaps
~~~~~~~~~~~~~~~~~~~~~

The generator's first flop samples ``scan_clk`` on the falling ``clk`` edge
0.625 ns after the aligned edge, and it drives ``shift_top``. Each later phase
comes three flops further down the chain, three half-periods (1.875 ns) behind
the one before, in the order ``shift_bank0`` to ``shift_bank3``. The offsets
from ``scan_clk`` that follow are listed in Dunsmuir-VCE integration notes,
section Shift clocks.

The last phase rises 4 x 1.875 = 7.5 ns after the first. The gaps are
1.875 ns between neighbours and 10 - 7.5 = 2.5 ns from ``shift_bank3`` to the
next period's ``shift_top``, all above the 1.5 ns required. Because the phases
alternate between falling-edge and rising-edge flops, an error in the high time
of ``clk`` shortens every other step by its amount. The 1.875 - 1.5 = 0.375 ns
of margin is shared between that error and the difference in insertion delay
between the five phase trees. A duty cycle of ``clk`` between 40% and 60%
(an error of at most 125 ps) leaves 250 ps for the trees.

The retiming hops get the following setup, before uncertainty and skew. A
``scan_in`` or ``scan_en`` retimed on ``shift_bank3`` is taken by a partition
on its next edge, and a ``scan_out`` retimed on ``shift_top`` is taken from a
partition's last flop in the next period.

================  =========================  ==========================
Partition         ``shift_bank3`` to it      its last flop to
                                             ``shift_top``
================  =========================  ==========================
top               2.5 ns                     10 ns
bank 0            4.375 ns                   8.125 ns
bank 1            6.25 ns                    6.25 ns
bank 2            8.125 ns                   4.375 ns
bank 3            10 ns                      2.5 ns
================  =========================  ==========================

Every hop gets at least 2.5 ns, and functional paths between partitions get at
least one 1.875 ns step in the capture cycle, more than the 1.25 ns they meet in
``func``.

Scan chains
~~~~~~~~~~~

Chains may hold at most 800 flops, counted with both retiming bits, and must be
within 10% of each other over the whole design. The banks are hardened, so a
bank's chains are balanced inside the bank and the top's chains are then sized
to match them. From a first count of the registers we expect about 2,500 flops
in a bank (the pipeline about 900, the MSHR file about 600, the writeback
buffer about 550, valid and LRU state about 300, and the port registers) and
about 5,300 in the top (the PUB control about 2,100, the fill buffer about
1,050, the writeback path about 1,000, the lanes and crossbar about 850, and
the registers and test logic about 300).

Four chains per bank give about 625 flops each, and eight chains in the top give
about 665, so all chains are within 7% of the others and at least 130 flops
below the limit. With five chains per bank (about 500 each) the top would need
eleven. The counts in the RTL package, ``BANK_SCAN_CHAINS`` and
``TOP_OWN_SCAN_CHAINS``, hold five and eight until the first synthesis gives
the real flop counts, and are then fixed by this rule.

Port budgets
~~~~~~~~~~~~

The budgets of all interfaces are listed in Dunsmuir-VCE integration notes,
section Port timing. Two of them are not among the specification's limits
and are derived here. A budget counts from the mean arrival of its clock at the
engine's registers, so our insertion delay does not come out of it.

``up_ready`` leaves a register in the lane stage, close to the west pins. The
path inside is the register's clock-to-output delay, the port driver and a
short wire, which we estimate at 150 ps at SS. We give it an output budget of
750 ps. That leaves 1,250 - 40 - 750 = 460 ps inside, three times the
estimate, and it gives the chip the same 750 ps to use ``up_ready`` that the
engine keeps for ``up_data`` behind its 500 ps input budget.

``clk_axi_phase`` feeds the enable of the AXI clock gate, which must meet its
setup at the next ``clk`` edge. The gate sits in the clock control at
mid-height of the east strip, and the pin is placed at the east end of the north
edge, about 170 um away. We estimate 150 ps for the buffered route, 50 ps for
the gate's setup, and up to 250 ps because the gate sits high in the tree and
its clock arrives before the mean of the registers. With 40 ps of uncertainty
that is 490 ps. We give the port an input budget of 500 ps, the same as the
west inputs, which leaves 710 ps inside. Because the gate's clock is early, its
hold check against a change right after the edge is easy.
