# Power and static drop of the top in the shift mode: the shift run, which
# shifts random data through every chain, between the figures that the bench
# prints at the window's ends, with 0.1 mW added for each PUB SRAM. The
# bank's own sign-off run gives no shift power, and sign-off would otherwise
# count each bank at its functional power. So each bank counts at the shift
# power that the project's shift_power check measures for bank 0, which
# scripts/bank_shift_power.py writes into the included file.
include = "build/power/bank_shift.toml"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeregfile_128x64 = 0.1
