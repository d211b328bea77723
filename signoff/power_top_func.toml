# Power and static drop of the top in the functional mode: the all-hit
# workload run, between the figures that the bench prints at the window's
# ends, with each PUB SRAM's own power added (the kit's SRAM views carry
# none). Each bank counts at the power of its own sign-off run, which
# sign-off takes from the bank's latest full run on the same GDS because the
# bank's timing view carries no power, so that run must come first.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeregfile_128x64 = 1.5
