# Synthesis
# LVT first gives the flops and clock buffers. The stock adder map and the
# generic ABC pass build slow FP adders at this size, so both are off.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250
