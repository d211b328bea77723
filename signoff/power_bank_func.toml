# Power and static drop in the functional mode: the all-hit workload run,
# between the figures that the bench prints at the window's ends, with the
# SRAMs' own power added per instance (the kit's SRAM views carry none).
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_32x46 = 0.6
