# Power and static drop of the top in the shift mode: the shift run, which
# shifts random data through every chain, between the figures that the bench
# prints at the window's ends, with 0.1 mW added for each PUB SRAM. Each
# bank counts at the shift power that the own check shift_power measures for
# bank 0 (3.56 mW, SRAMs included), since sign-off's own power check does
# not run for the bank in shift.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeregfile_128x64 = 0.1
macro_mw.vce_bank = 3.56
