t6_victim_read: a miss reads its valid victim in its own B3 cycle
==================================================================

A miss whose victim way holds a valid line is the normal case once a set has
been filled, and it sent its line request 16 edges after the edge that took
the update at the west pins, against the requirement's 10 (row T6 of the
design review). With an invalid way the figure was 9. The sequencer read a
valid victim only once the miss headed the request queue. It then held B0
for a cycle to free the tag macro and B3, read the victim's tag, read the
eight data macros three cycles later, and loaded the request only after the
line sat in the writeback buffer. At the ports of bank 0 the first pend
came 5 edges after the west edge, ``wb_valid`` rose at 11 and ``miss_valid``
at 12.

Fix
---

A miss does not read the data macros in its B3 cycle, so that cycle is free
for its victim. B2 now keeps the four tags that B1 read, and the miss takes
its victim's tag and one flag into B3. The flag is set when no older update
in B3 to B7 writes the victim's ``{set, way}``. Those updates are in B4 to
B8 at the read, and none of them has written yet (B8 writes at the read's
own edge, which returns the old word). In B3 the data array reads the whole
line at the pipeline's address, and ``wb_line`` loads at that edge, as does
the miss register when it is free or being taken. The line enters the
writeback buffer and ``wb_valid`` rises one edge later.

The bank takes this path only while the miss is alone in the request queue
and the writeback buffer is neither full nor being loaded. Victims are
therefore still read in allocation order. In every other case, including an
older write to the victim way, the miss waits in the queue for the bubble
as before. The one-edge gap between the request and ``wb_valid`` is safe
because the request is for the new line, and a younger request of the
victim's line can rise on ``miss_valid`` one edge after the read at the
earliest, the edge at which ``wb_valid`` rises. The top's hold therefore
sees the writeback in every cycle in which it can take that request.

The changes are in ``vce_bank`` (B2 tags, the written-ways compare and the
B3 victim registers), ``vce_bank_seq`` (the B3 read, the queue pop and the
buffer load) and ``vce_data_array`` (a whole-line read at the pipeline's
address). The port lists of ``vce_bank`` and ``vce_top`` are unchanged.

Results
-------

The latency was measured with the testbench run victim_latency, which
fills a set of each bank in order, waits 20 idle cycles, and offers a fifth
line of that set on each lane with every credit available. Its own check
runs it apart from the twelve runs of the bench::

    PASS  victim_latency: worst 10 cycles against 10, 0 of 16 cases over, build 120 s, run 1 s

The invalid-way figure comes from the latency run.

=======================================================  ==========  ==========
Figure                                                   Before      After
=======================================================  ==========  ==========
latency with a valid victim, 16 bank and lane cases      16 (all)    10 (all)
latency with an invalid way (latency run)                9           9
first pend, edges after the west edge (bank 0)           5           5
``miss_valid`` rises (bank 0)                            12          6
``wb_valid`` rises (bank 0)                              11          7
bench runs passed, bank and top                          12 and 12   12 and 12
hits, updates per cycle (workload run)                   4.0         4.0
one vertex, updates per cycle (vertex run)               0.3333      0.3333
line coverage, bank / top                                441 / 898   463 / 920
branch coverage, bank / top                              206 / 396   220 / 410
mutants caught, bank (all, control)                      30, 20      30, 19
mutants caught, top (all, control)                       29, 19      29, 19
=======================================================  ==========  ==========

Coverage is 100% of lines and branches at both levels before and after. The
"before" sign-off figures are those of the last continuous-integration run
on the unchanged design. The new survivor in the bank is the reset of
``buffer_loading``, which no test can miss because its input is 0 from the
second edge of any reset::

    PASS  mutants      2 of 2 items passed, 438 s
        note: survivor 104 (control): rtl/vce_bank_seq.sv:222: u_forward.rst_n
        stuck at 1 in 'if (!rst_n) begin', in the logic of u_seq.buffer_loading

The pipeline model reads the victim in B3 whenever no MSHR waits for its
victim read and the writeback buffer is free, which includes the RTL's
narrower case of a miss alone in the request queue. A new switch,
``OWN_VICTIM_WAITS_FOR_WRITES``, leaves out the check of B4 to B8 on that
path, and ``make counterexamples`` then gives an error trace, as it still
does for ``VICTIM_WAITS_FOR_WRITES`` on the queued path::

    == pipeline
        2234523 states, 6137285 rules fired in 161s.
    pipeline OWN_VICTIM_WAITS_FOR_WRITES: invariant "every update reduced at rest" failed

The model had 2,196,229 states before. The protocol model is unchanged
(1,337,091 states), since a victim read there is one step and its timing
does not appear.

A quick synthesis of the bank alone (Yosys, ASAP7 RVT at SS, no placement)
gave 2,798 flops against 2,681 and 14,192 cells against 13,923. The new
flops are the 92 tag bits of B2, the victim tag and flag of B3, and
``buffer_loading``. The B3 read adds four gate levels from registers to the
data macros' read enables, and the addresses still switch on a register.
The new B3 registers take one 4:1 mux after ``victim_way``, as the victim's
valid bit already does.

Not checked
-----------

The testbench run victim_latency is not one of the twelve runs of the bench
check, so the bank-level bench does not run it. Fifteen further random
cases, aimed at full sets and at hits on the victim way just before a miss,
passed outside the testbench on the old and the new RTL.
Gate-level simulation, equivalence, place and route, and timing were not
run. The spare cycle of the miss latency is now taken by a miss with a valid
victim, so a repeater register between a bank and the miss arbiter would
bring that case to 11. The flat timing path through ``miss_ready`` into the
request queue was not examined again, although ``pop`` gained a term.
