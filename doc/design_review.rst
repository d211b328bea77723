Dunsmuir-VCE design review
==========================

The plan was reviewed before any design work by working concrete cases through
it: the pipeline's hazards, the miss protocol, the clocks and resets, the
budgets and the floorplan. Every row below is a fault that was shown with a
failing case, and the plan was fixed for each. Rows
R1 to R7 and M1 come from that review, and S1 to S4 from a second reading of the
fixed plan. Results are those of the testbench at both levels and of the
models (make model) on the current commit; a check not made yet says so.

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
     - The victim is read once no older update to its ``{set, way}`` is left in
       B3 to B8, and the line request leaves only after that read.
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

The pipeline and protocol models run with ``make model``.
