bank_place_01: bank placed on the complete RTL
==============================================

The first placement of the complete bank missed the period at SS:

=========  =========  ==========
Mode       WNS, ps    TNS, ps
=========  =========  ==========
func       -57.3      -227.6
shift      +298       0
=========  =========  ==========

The two worst endpoints were the same-vertex wait flops of the input stage,
``u_input.conflict_b1`` and ``u_input.conflict_b2``. Their paths start at the
``rpl_mshr`` port, which arrives 500 ps into the cycle by the bank's port
budget, select one of 24 MSHR lines in the MSHR file, and compare it with the
lines in B1 and B2 (28 bits)::

    u_input.conflict_b2$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   arrival 1252.7
    data required time                                    1175.8
    slack (VIOLATED)                                      -76.9

The wait was computed for the entry being loaded into B0, so the port, the
MSHR select and the compare were in series. Everything else in the bank had
at least +22 ps.

Fix: the wait is now worked out from registers in the cycle in which B0
would advance (``b0_line`` and ``b0_word`` against B1 and B2). It is the same
rule cycle for cycle, and all testbench runs still pass. The next worst path,
from ``upd_id`` through the MSHR set compare and an adder into the admission
decision (+5.7 ps after the first fix), was rewritten as threshold terms on
the pinned ways and new lines. The result is bank_place_02.
