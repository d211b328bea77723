Dunsmuir-VCE design review
==========================

The plan was reviewed before any design work by working concrete cases through
it: the pipeline's hazards, the miss protocol, the clocks and resets, the
budgets and the floorplan. Every row below is a fault that was shown with a
failing case, and the plan was fixed for each. Rows
R1 to R7 and M1 come from that review, and S1 to S4 from a second reading of the
fixed plan. Results are those of the testbench at both levels and of the
models (make model) on the current commit; a check not made yet says so.

Rows T1 to T7 come from a later round that reviewed five changes made after
the plan's review, working from the requirements and the specification alone:
an ``MSHR_DEPTH`` of 24, the release answer of 0 while a replay of the chain is
in B0, victim reads in allocation order, an invalid way chosen first, and the
PUB signalling empty again after an answer of 0. Their results are those of
the top-level testbench on commit a811615, together with a probe of the bank
ports and the directed tests named in the rows, run on the same RTL. The
bank-level testbench and the models were not run in that round. T4 found no
fault. The specification now states the rules of T1, T2, T3, T5 and T7, which
the RTL already kept. T6 needed an RTL change, which was made later, and
its row gives the directed test's figures before and after that change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 28 16 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Updates A and B of one vertex enter a bank four cycles apart. B reads its
       data macro at the end of B3, before A writes at the end of B8, and it
       reaches B5 after A has left B8. B adds to the old value and overwrites
       A's result. A spacing of five fails the same way, because the read and
       the write fall on one edge.
     - breaks function
     - B9 and B10 keep the last two results with their vertex. B5 takes the
       youngest match among B8, B9 and B10, compared a cycle early in B4. The
       loop stays at three cycles.
     - review run (spacings 1 to 8, add and min), pipeline model
     - bench passes; models pass
   * - R2
     - Three updates to one missing line enter B0 in consecutive cycles, or two
       arrive on two lanes in one cycle. The later ones look up the MSHRs before
       the first has allocated, so the line gets three MSHRs, three requests
       and three ways. An update to the victim's old line in the same window
       hits the way being evicted, and its write is lost.
     - breaks function
     - B1 and B2 compare the line with the allocations in B2 and B3 and with
       releases in flight. A match on the line joins that MSHR as a pend, and a
       match on the victim line counts as a miss. The LRU read takes in the hits
       in B2 and B3.
     - review run (one missing line at gaps of 0 to 3 cycles and on two lanes
       at once, victim line 1 to 3 cycles behind its eviction), pipeline model
     - bench passes; models pass
   * - R3
     - Every MSHR of a bank is busy and one more miss waits in B3. A fill
       arrives, but its replay can enter only through B0, behind the waiting
       miss, so no MSHR is ever released. A fifth miss to a set whose four ways
       have MSHRs, and a pend that finds the PUB full, lock the bank the same
       way.
     - breaks function
     - A decided update never waits. A crossbar update is admitted only while
       the resources of a miss remain after counting every undecided update as
       one. Replays have their own port and are taken first.
     - review run (17 misses to distinct lines of one bank, five misses to one
       set, a hot line with its fill held back until the PUB is full), random
       run with credit starvation, protocol model (deadlock)
     - bench passes; models pass
   * - R4
     - A miss right behind a hit on the LRU way reads the LRU state before the
       hit updates it, chooses that way, and reads the victim before the hit has
       written. The writeback lacks the hit, and the hit then lands in the new
       line. With writeback credits at zero, the new line's fill can also
       overwrite a victim that was never read.
     - breaks function
     - The victim is read once no older update to its ``{set, way}`` is left
       unwritten, and the line request leaves no earlier than that read.
     - review run (hit then miss on one set, with three ways held by MSHRs),
       random run with credit starvation, protocol model (data)
     - bench passes; models pass
   * - R5
     - A divider started by the core reset begins on an even or an odd ``clk``
       edge at random, so ``clk_axi`` is 1.25 ns off the chip's 400 MHz clock
       half the time, and every AXI input arrives on its capture edge. During a
       core reset alone the divider is held, and the AXI clock stops with its
       readies frozen.
     - breaks function at integration
     - The chip supplies ``clk_axi_phase``, synchronous to ``clk``, as the
       enable of the AXI clock gate. The gate has no reset. The AXI readies are
       held low while a synchronized core-in-reset flag is set.
     - resets run (core reset alone during AXI transfers, AXI reset alone, both
       together, first access after each), signoff timing in ``func`` at SS
       and FF
     - bench passes; the top's timing not run yet (not routed)
   * - R6
     - A single ``scan_en`` arrives 4 ns after the tester's edge, but the five
       phases rise between 0.6 and 8.1 ns after ``scan_clk``. The early phases
       cannot take it in the same period and the late ones can, so the
       partitions leave shift in different periods. The ``scan_out`` of the
       late phases changes outside the tester's output window.
     - blocks sign-off in shift
     - The top retimes ``scan_in`` and ``scan_en`` on ``shift_bank3`` and
       ``scan_out`` on ``shift_top``, and the test ports are timed against
       ``scan_clk``. Each partition takes its scan enable from the retimed
       copy, gated by ``test_mode``.
     - signoff timing in ``shift`` at SS and FF, shift run on the final
       netlists
     - open: the routed bank meets setup in ``shift`` and misses hold by
       2.9 ps at FF (run bank_signoff_01); the top is placed only (+470 ps)
       and the shift run on final netlists has not run
   * - R7
     - The macros alone draw 58.8 mW over about 0.07 mm2, and with the logic the
       engine reaches 1.2 to 1.6 W/mm2. At that density the top's first share
       of 1.8% was too tight for a grid fed at one point per bump, and the
       bank's 0.6% was about three times what a block fed at its own M6 pins
       needs.
     - costs a target
     - 0.4% in a bank and 2.0% in the top at the workload power, 2.4% together,
       which is 3% at 1.25 times the power. Each bump is given to sign-off as
       feed points along the M9 strap under its pad.
     - signoff ir in ``func`` and ``shift`` at both levels
     - open: the routed bank drops 1.95% on VDD in ``func`` against its 0.4%
       (run bank_signoff_01); ``shift`` and the top not measured
   * - M1
     - The plan's wording mixed up the two size bars. The cell limit of a level
       is twice its estimate, and the size check allows 1.5 times that limit.
     - minor
     - The wording was corrected. The design does not change.
     - none needed
     - not needed
   * - S1
     - Lane 0 holds update A for a full bank 1 at its head and update B of
       vertex v behind it, and lane 1 holds a younger update C of vertex v at
       its head. Oldest-first arbitration among lane heads sees only C for
       v's bank and grants it, so C is reduced before B.
     - breaks function
     - An update is granted to a bank only if no older update for that bank
       waits in any lane stage.
     - ordering run, random runs
     - bench passes
   * - S2
     - A line is evicted, its writeback leaves the east pins, and a new miss to
       the line is requested at once. The fabric's request and writeback
       channels are independent, so the fill can return the value from before
       the writeback.
     - breaks function
     - A writeback credit means the beat is visible to every later request of
       the line. A request of the same line, and the end of a flush, wait for
       the credit of the line's last beat.
     - ordering run, flush run, random run with credit starvation, protocol
       model
     - bench passes; protocol model passes
   * - S3
     - The admission rule as first written counted every undecided update as a
       miss against the bank's single writeback buffer and against the set's
       free ways. On all-hit traffic a bank then took an update only every
       fourth cycle, and a stream to one set stalled.
     - costs a target
     - Only distinct lines count against the free ways. The writeback buffer is
       reserved after the miss decision, and the request waits for it in its
       MSHR.
     - workload run (updates per cycle on hits), pipeline model, protocol model
     - bench passes (4.0 on hits and on line streams)
   * - S4
     - A core reset alone clears the MSHRs while a request is outstanding. After
       the reset the same tag is allocated to a new line, and the old fill
       arrives and is written as the new line's data.
     - breaks function
     - ``rst_n`` also resets the fabric's port, which discards every
       outstanding request and fill, and both ends restore their initial
       credits.
     - resets run, protocol model
     - bench passes; protocol model passes
   * - T1
     - With 24 MSHRs every worked case held. The five MSHR bits of
       ``mem_req_tag`` and of the bank's MSHR ports cover 24, 24 chains of two
       slots leave 80 of the 128 PUB slots, admission with all 24 busy stops
       crossbar updates and still lets replays in, and 24 MSHRs in VICTIM wait
       for a writeback buffer that drains without any request. The plan's
       section Admission still says that a bank has 16 MSHRs, and the 17 misses
       of R3 no longer fill the MSHR file.
     - unclear specification
     - Admission says 24, as Cells and area now does. The R3 case becomes
       ``MSHR_DEPTH`` + 4 misses, which the review run already sends. The
       interface gives the 24 MSHRs and their numbers in section Bank
       partition ``vce_bank``, and that admission never holds a replay in
       section Updates and replays.
     - review run (``MSHR_DEPTH`` + 4 misses to distinct sets of bank 1),
       sweep run (``MSHR_DEPTH`` - 2 misses in every bank, then a pend on
       each), ordering run (bank 1 out of MSHRs behind a lane head)
     - bench passes
   * - T2
     - The last replay R of chain 3 is taken in cycle 100 and is in B0 in
       cycle 101 with no same-vertex wait, and the PUB signals empty in 101 as
       the release rule allows. The rule refuses only for a replay "held there
       by the same-vertex wait", and the interface says "still waits at the bank
       input", so a bank built to the text answers 1 and frees MSHR 3 at the
       end of 101. R's B1 lookup in 102 then finds no MSHR (C13), and if MSHR 3
       is allocated again in 102, R is reduced into the new line. The worked
       example of the same section answers 0.
     - unclear specification
     - The bank answers 0 for any replay of the chain in B0, held or not. The
       parenthesis goes from the protocol chapter's rule, and the interface
       reads "or a replay of the chain is in B0". The RTL is safe as it stands,
       because its PUB signals empty two cycles after the last replay is taken,
       when an unheld replay has left B0. The interface states it in
       section Fills, replays and release.
     - every run with a miss, through its data checks. The text's case is not
       reached at the top's ports, so it is not covered there. A directed test
       needs a PUB that signals one cycle after the take.
     - bench passes. At the bank ports, the directed tests of this round
       (720 misses to bank 0 among them) gave 97 answers of 0 without a pend
       and random seed 1 gave 133, each after ``rpl_ready`` had dropped behind
       the taken replay, and none for an unheld replay. In the directed tests
       ``rpl_ready`` dropped although no two updates shared a vertex, which the
       cycle conventions do not explain (not traced).
   * - T3
     - MSHR 5 is released with e = 103, so its answer of 1 arrives in cycle 104
       and the MSHR is free from 104. A miss in B3 in 104 may take MSHR 5 and
       present a first pend for it in that same cycle. The PUB returns chain 5
       to IDLE only when it sees the answer, and a first pend is expected only
       for an IDLE chain, so the order of the two within the cycle is not
       given.
     - unclear specification
     - The PUB applies an answer of 1 before a first pend of the same MSHR in
       one cycle. The other choice is that a released MSHR is allocated no
       earlier than e + 2, which is what the RTL was seen to do. The interface
       states the first in section Fills, replays and release.
     - not covered. The earliest first pend of a released MSHR seen at the bank
       ports came one cycle after its answer (ordering run, random seed 1).
       Directed test: hold the fills of ``MSHR_DEPTH`` - 2 misses to distinct
       sets of bank 0, miss on line A of bank 0 and return its fill alone, and
       offer misses to new lines of bank 0 on every lane in every cycle from
       A's last fill beat on. Expected: one request per line, no tag reused
       while it is outstanding, and every value correct after a flush.
     - not run
   * - T4
     - No case failed. Worked were a victim's own line missing again behind
       its eviction (the second MSHR's request waits for its own victim read,
       which follows the first MSHR's read of the line, and then for the
       line's last credit), a chain of three in which each MSHR's line is the
       victim of the one before, the head MSHR waiting up to six cycles for
       older hits to its way while a younger one is ready, the head waiting
       for the writeback buffer with credits held, a hit in every B3 slot after
       the miss, a flush, which starts with no MSHR active, and a core reset,
       which clears the order.
     - none
     - none needed
     - ordering run (protocol cases 3 and 5), review run (victims against
       older hits, writeback credits at zero). The hit stream is not covered.
       Directed test: cache eight lines of bank 0 in sets 8 to 15 and four
       lines of set 5 in order, stream hits to the eight lines on lane 0 for
       1,500 cycles, and offer a fifth line of set 5 on lane 1 after 200.
       Expected: its request leaves while the stream runs.
     - bench passes. The hit stream test gave the request 17 cycles after the
       miss, with the stream still running.
   * - T5
     - After a flush every way of set 3 is invalid. A miss to line A is in B2
       in cycle 10 and allocates way 0 at the end of cycle 11. A miss to line E
       of the same set is one cycle behind, and its B1 lookup in cycle 10 reads
       way 0 as invalid and without an MSHR. The B2 bypass says only that a
       match with an allocation in B3 or B4 "removes a hit and the way's
       validity", which leaves way 0 invalid and free in E's view, so the
       invalid-first rule picks way 0 again and two MSHRs own one way.
     - unclear specification
     - The B2 bypass also counts the way of an allocation in B3 or B4 of the
       same set as a way with an active MSHR for the victim choice, as the
       admission rule already counts it. The interface states the outcome in
       section Miss requests and pends.
     - sweep run (four lanes miss on four lines of one cold set in one cycle),
       review run (five misses to one set). Directed test: after a flush, miss
       on two lines of one set at gaps of 0 to 3 cycles, then on two more, then
       update all four. Expected: no request for the last four updates, and
       correct values after a flush.
     - bench passes; the directed test passes
   * - T6
     - The interface counts an invalid way among the conditions of an
       uncontended miss. A set has no invalid way again from its fourth fill
       until a flush, so nearly every miss of a warm cache has a valid victim,
       and the requirement's 10 cycles make no exception for it. The request
       then leaves only after the victim read, one cycle after B3 at the
       earliest, so the specification allows 10 or 11 cycles and gives no
       figure. A lone miss on a full set of an idle engine sent its request 16
       cycles after the west edge, against 9 with an invalid way. The bank
       presented its first pend 5 edges after the west edge, raised
       ``wb_valid`` at 11 and ``miss_valid`` at 12.
     - breaks a requirement's figure
     - The interface gives the latency with a valid victim and holds it to
       10. The bank reads the victim in the miss's own B3 cycle when the miss
       is alone in the request queue, the writeback buffer is free and no
       older update to the victim's way is in B4 to B8, and it loads the
       request at the read's edge. Every other case keeps the read in a
       bubble. That gives 10 and uses the spare cycle of the plan's latency
       table.
     - not covered by the twelve runs, since the latency run misses only in
       sets with invalid ways. Directed test, now the testbench run
       victim_latency with its own check: for each bank and lane, bring four
       lines of one set into the cache in order, wait 20 idle cycles, and
       offer a fifth line of that set with every credit available. Expected:
       ``mem_req_valid`` with its line at most 10 edges after the edge that
       takes the update, and the first line written back.
     - fixed in the RTL by the commit "Bank: read a miss's valid victim in
       its own B3 cycle". The directed test failed before it with 16 cycles
       in all 16 bank and lane cases, and passes after it with 10 in all 16.
       At the ports of bank 0 ``miss_valid`` now rises 6 edges after the
       west edge and ``wb_valid`` 7 (12 and 11 before). The invalid-way case
       stays at 9. The bench at both levels and the models pass (run
       t6_victim_read). The changed bank has not been placed or routed.
   * - T7
     - Worked were an answer of 0 for a pend in B3 (the pend is appended and
       replayed before the next signal), for a pend decided in B2 (its pend
       appears in e + 1 and is counted), for a replay in B0 (no pend follows,
       and the next signal finds the replay in B2), for a replay held two
       cycles by the same-vertex wait (two answers of 0 at most), and one vertex
       sent in every cycle while its chain replays (released after the first
       round of replays). None failed. The rule leaves open whether the
       answer's own cycle e + 1 counts as an answer outstanding. A PUB that
       signals again in e + 1 while the answer there is 1 sends
       ``rpl_empty_valid`` for a released MSHR. Its second answer of 1 then
       frees the chain's reserved slot twice, or meets a first pend of a new
       miss to that MSHR in the same cycle (T3).
     - unclear specification
     - An answer is outstanding from the cycle of ``rpl_empty_valid`` through
       the cycle of ``rpl_release_valid``, so the PUB signals again at e + 2 at
       the earliest, as in the worked example. The interface states it in
       section Fills, replays and release.
     - every run with a miss; ordering run (protocol case 1, one vertex in
       every cycle while its chain replays)
     - bench passes. At the bank ports the PUB never signalled in an answer
       cycle, and it signalled again two or more cycles after each answer of 0.

The pipeline and protocol models run with ``make model``.
