# The power mode is a variable: signoff run ... -D power=shift -D variant=-shift is the other mode's
# power and static drop.
include = ["signoff/vce_top.limits.toml", "signoff/power_top_$power.toml"]
name = "vce_top$variant"
design = "designs/vce_top.json"

# The tester's scan_clk is one eighth of clk with rising edges aligned, and
# the shift constraints time the two together.
related_clocks = [["clk", "scan_clk"]]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# Hardened bank partition, four copies. Its views are those of the bank
# after its timing ECO (eco/); CI's early check reads the views of the
# placed bank with -D bank_views=base.
[[macro]]
name = "vce_bank"
lef = "build/vce_bank/results/asap7/vce_bank/$bank_views/vce_bank.lef"
gds = "build/vce_bank/results/asap7/vce_bank/$bank_views/6_final.gds"
lib = { slow = "build/vce_bank/results/asap7/vce_bank/$bank_views/vce_bank_slow.lib", typical = "build/vce_bank/results/asap7/vce_bank/$bank_views/vce_bank_typ.lib", fast = "build/vce_bank/results/asap7/vce_bank/$bank_views/vce_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vce_top_shift.sdc"]

# Budgets that the requirements leave to the specification, as the
# functional constraints derive them: up_ready must reach the lane source
# 750 ps before the edge, and clk_axi_phase arrives 40% into the cycle.
[[timing.port]]
name = ["up_ready*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["clk_axi_phase"]
modes = ["func", "shift"]
input_ns = [0.0, 0.500]

# Resets
# rst_n and axi_rst_n are asserted without a clock, and each reaches only
# the first stage of its two-stage synchronizer in the clock control. The
# stages are scan flops, so in shift the retimed scan enable selects the
# chain between them.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_ctrl.u_core_reset_sync.stage1"]
gated_by = ["u_scan_retime.scan_en_retimed"]
reason = "core reset, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_clock_ctrl.u_axi_reset_sync.stage1"]
gated_by = ["u_scan_retime.scan_en_retimed"]
reason = "AXI4-Lite reset, asserted asynchronously and released through the AXI reset synchronizer"

# Scan flops replace the plain ones after synthesis, and the chains are
# stitched in placement. The top's scan enable is a register (the retimed
# scan_en) gated by test_mode, so the functional comparison holds test_mode
# low as well.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in by odb before the floorplan and stitched after global placement"

# Register port bits that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[2]", "axi_wdata[3]",
  "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]",
  "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]",
  "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
  "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]",
  "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word addressed, so address bits 1 and 0 are ignored; every writable field lies in bits 0 and 1 of byte 0 (CTRL.OP, FLUSH start, STATUS.FLUSH_DONE) and a counter clear takes only wstrb[0], so the other data bits and byte strobes have nothing to write"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the engine answers only OKAY (0) or SLVERR (2), so the low bit of both responses is always 0"

[files]
synth = "build/vce_top/results/asap7/vce_top/base/1_2_yosys.v"
odb = "build/vce_top/results/asap7/vce_top/eco_trim/6_final.odb"
gds = "build/vce_top/results/asap7/vce_top/eco_trim/6_final.gds"

# Supply sources: the bumps, 50 um apart in columns at x = 41.692 + 50k um
# (one over the banks' middle) and rows at y = 25 + 50j um, with VDD where
# k + j is odd and VSS where it is even. Each 16 um pad covers two 2 um M9
# straps of its own net, 1.25 um apart, west of its column for VDD and east
# of it for VSS, and is given as three points along each.
[power]
sources.VDD = [
  ["M9", 36.942, 69.75], ["M9", 36.942, 75.00], ["M9", 36.942, 80.25],
  ["M9", 40.192, 69.75], ["M9", 40.192, 75.00], ["M9", 40.192, 80.25],
  ["M9", 36.942, 169.75], ["M9", 36.942, 175.00], ["M9", 36.942, 180.25],
  ["M9", 40.192, 169.75], ["M9", 40.192, 175.00], ["M9", 40.192, 180.25],
  ["M9", 36.942, 269.75], ["M9", 36.942, 275.00], ["M9", 36.942, 280.25],
  ["M9", 40.192, 269.75], ["M9", 40.192, 275.00], ["M9", 40.192, 280.25],
  ["M9", 86.942, 19.75], ["M9", 86.942, 25.00], ["M9", 86.942, 30.25],
  ["M9", 90.192, 19.75], ["M9", 90.192, 25.00], ["M9", 90.192, 30.25],
  ["M9", 86.942, 119.75], ["M9", 86.942, 125.00], ["M9", 86.942, 130.25],
  ["M9", 90.192, 119.75], ["M9", 90.192, 125.00], ["M9", 90.192, 130.25],
  ["M9", 86.942, 219.75], ["M9", 86.942, 225.00], ["M9", 86.942, 230.25],
  ["M9", 90.192, 219.75], ["M9", 90.192, 225.00], ["M9", 90.192, 230.25],
  ["M9", 86.942, 319.75], ["M9", 86.942, 325.00], ["M9", 86.942, 330.25],
  ["M9", 90.192, 319.75], ["M9", 90.192, 325.00], ["M9", 90.192, 330.25],
  ["M9", 136.942, 69.75], ["M9", 136.942, 75.00], ["M9", 136.942, 80.25],
  ["M9", 140.192, 69.75], ["M9", 140.192, 75.00], ["M9", 140.192, 80.25],
  ["M9", 136.942, 169.75], ["M9", 136.942, 175.00], ["M9", 136.942, 180.25],
  ["M9", 140.192, 169.75], ["M9", 140.192, 175.00], ["M9", 140.192, 180.25],
  ["M9", 136.942, 269.75], ["M9", 136.942, 275.00], ["M9", 136.942, 280.25],
  ["M9", 140.192, 269.75], ["M9", 140.192, 275.00], ["M9", 140.192, 280.25],
  ["M9", 186.942, 19.75], ["M9", 186.942, 25.00], ["M9", 186.942, 30.25],
  ["M9", 190.192, 19.75], ["M9", 190.192, 25.00], ["M9", 190.192, 30.25],
  ["M9", 186.942, 119.75], ["M9", 186.942, 125.00], ["M9", 186.942, 130.25],
  ["M9", 190.192, 119.75], ["M9", 190.192, 125.00], ["M9", 190.192, 130.25],
  ["M9", 186.942, 219.75], ["M9", 186.942, 225.00], ["M9", 186.942, 230.25],
  ["M9", 190.192, 219.75], ["M9", 190.192, 225.00], ["M9", 190.192, 230.25],
  ["M9", 186.942, 319.75], ["M9", 186.942, 325.00], ["M9", 186.942, 330.25],
  ["M9", 190.192, 319.75], ["M9", 190.192, 325.00], ["M9", 190.192, 330.25],
]
sources.VSS = [
  ["M9", 43.192, 19.75], ["M9", 43.192, 25.00], ["M9", 43.192, 30.25],
  ["M9", 46.442, 19.75], ["M9", 46.442, 25.00], ["M9", 46.442, 30.25],
  ["M9", 43.192, 119.75], ["M9", 43.192, 125.00], ["M9", 43.192, 130.25],
  ["M9", 46.442, 119.75], ["M9", 46.442, 125.00], ["M9", 46.442, 130.25],
  ["M9", 43.192, 219.75], ["M9", 43.192, 225.00], ["M9", 43.192, 230.25],
  ["M9", 46.442, 219.75], ["M9", 46.442, 225.00], ["M9", 46.442, 230.25],
  ["M9", 43.192, 319.75], ["M9", 43.192, 325.00], ["M9", 43.192, 330.25],
  ["M9", 46.442, 319.75], ["M9", 46.442, 325.00], ["M9", 46.442, 330.25],
  ["M9", 93.192, 69.75], ["M9", 93.192, 75.00], ["M9", 93.192, 80.25],
  ["M9", 96.442, 69.75], ["M9", 96.442, 75.00], ["M9", 96.442, 80.25],
  ["M9", 93.192, 169.75], ["M9", 93.192, 175.00], ["M9", 93.192, 180.25],
  ["M9", 96.442, 169.75], ["M9", 96.442, 175.00], ["M9", 96.442, 180.25],
  ["M9", 93.192, 269.75], ["M9", 93.192, 275.00], ["M9", 93.192, 280.25],
  ["M9", 96.442, 269.75], ["M9", 96.442, 275.00], ["M9", 96.442, 280.25],
  ["M9", 143.192, 19.75], ["M9", 143.192, 25.00], ["M9", 143.192, 30.25],
  ["M9", 146.442, 19.75], ["M9", 146.442, 25.00], ["M9", 146.442, 30.25],
  ["M9", 143.192, 119.75], ["M9", 143.192, 125.00], ["M9", 143.192, 130.25],
  ["M9", 146.442, 119.75], ["M9", 146.442, 125.00], ["M9", 146.442, 130.25],
  ["M9", 143.192, 219.75], ["M9", 143.192, 225.00], ["M9", 143.192, 230.25],
  ["M9", 146.442, 219.75], ["M9", 146.442, 225.00], ["M9", 146.442, 230.25],
  ["M9", 143.192, 319.75], ["M9", 143.192, 325.00], ["M9", 143.192, 330.25],
  ["M9", 146.442, 319.75], ["M9", 146.442, 325.00], ["M9", 146.442, 330.25],
  ["M9", 193.192, 69.75], ["M9", 193.192, 75.00], ["M9", 193.192, 80.25],
  ["M9", 196.442, 69.75], ["M9", 196.442, 75.00], ["M9", 196.442, 80.25],
  ["M9", 193.192, 169.75], ["M9", 193.192, 175.00], ["M9", 193.192, 180.25],
  ["M9", 196.442, 169.75], ["M9", 196.442, 175.00], ["M9", 196.442, 180.25],
  ["M9", 193.192, 269.75], ["M9", 193.192, 275.00], ["M9", 193.192, 280.25],
  ["M9", 196.442, 269.75], ["M9", 196.442, 275.00], ["M9", 196.442, 280.25],
]

[vars]
power = "func"
variant = ""
bank_views = "eco"
