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
odb = "build/vce_top/results/asap7/vce_top/base/6_final.odb"
gds = "build/vce_top/results/asap7/vce_top/base/6_final.gds"

# Supply sources: the bumps, 50 um apart in columns at x = 41.692 + 50k um
# (one over the banks' middle) and rows at y = 25 + 50j um, with VDD where
# k + j is odd and VSS where it is even. Each 16 um pad covers one whole
# 5.25 um M9 strap of its own net, 3.125 um west of its column for VDD and
# east of it for VSS, and is given as three points along that strap.
[power]
sources.VDD = [
  ["M9", 38.567, 69.75], ["M9", 38.567, 75.00], ["M9", 38.567, 80.25],
  ["M9", 38.567, 169.75], ["M9", 38.567, 175.00], ["M9", 38.567, 180.25],
  ["M9", 38.567, 269.75], ["M9", 38.567, 275.00], ["M9", 38.567, 280.25],
  ["M9", 88.567, 19.75], ["M9", 88.567, 25.00], ["M9", 88.567, 30.25],
  ["M9", 88.567, 119.75], ["M9", 88.567, 125.00], ["M9", 88.567, 130.25],
  ["M9", 88.567, 219.75], ["M9", 88.567, 225.00], ["M9", 88.567, 230.25],
  ["M9", 88.567, 319.75], ["M9", 88.567, 325.00], ["M9", 88.567, 330.25],
  ["M9", 138.567, 69.75], ["M9", 138.567, 75.00], ["M9", 138.567, 80.25],
  ["M9", 138.567, 169.75], ["M9", 138.567, 175.00], ["M9", 138.567, 180.25],
  ["M9", 138.567, 269.75], ["M9", 138.567, 275.00], ["M9", 138.567, 280.25],
  ["M9", 188.567, 19.75], ["M9", 188.567, 25.00], ["M9", 188.567, 30.25],
  ["M9", 188.567, 119.75], ["M9", 188.567, 125.00], ["M9", 188.567, 130.25],
  ["M9", 188.567, 219.75], ["M9", 188.567, 225.00], ["M9", 188.567, 230.25],
  ["M9", 188.567, 319.75], ["M9", 188.567, 325.00], ["M9", 188.567, 330.25],
]
sources.VSS = [
  ["M9", 44.817, 19.75], ["M9", 44.817, 25.00], ["M9", 44.817, 30.25],
  ["M9", 44.817, 119.75], ["M9", 44.817, 125.00], ["M9", 44.817, 130.25],
  ["M9", 44.817, 219.75], ["M9", 44.817, 225.00], ["M9", 44.817, 230.25],
  ["M9", 44.817, 319.75], ["M9", 44.817, 325.00], ["M9", 44.817, 330.25],
  ["M9", 94.817, 69.75], ["M9", 94.817, 75.00], ["M9", 94.817, 80.25],
  ["M9", 94.817, 169.75], ["M9", 94.817, 175.00], ["M9", 94.817, 180.25],
  ["M9", 94.817, 269.75], ["M9", 94.817, 275.00], ["M9", 94.817, 280.25],
  ["M9", 144.817, 19.75], ["M9", 144.817, 25.00], ["M9", 144.817, 30.25],
  ["M9", 144.817, 119.75], ["M9", 144.817, 125.00], ["M9", 144.817, 130.25],
  ["M9", 144.817, 219.75], ["M9", 144.817, 225.00], ["M9", 144.817, 230.25],
  ["M9", 144.817, 319.75], ["M9", 144.817, 325.00], ["M9", 144.817, 330.25],
  ["M9", 194.817, 69.75], ["M9", 194.817, 75.00], ["M9", 194.817, 80.25],
  ["M9", 194.817, 169.75], ["M9", 194.817, 175.00], ["M9", 194.817, 180.25],
  ["M9", 194.817, 269.75], ["M9", 194.817, 275.00], ["M9", 194.817, 280.25],
]

[vars]
power = "func"
variant = ""
bank_views = "eco"
