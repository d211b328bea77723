# The power mode is a variable: signoff run ... -D power=shift -D variant=-shift is the other mode's
# power and static drop.
include = ["signoff/vce_bank.limits.toml", "signoff/power_bank_$power.toml"]
name = "vce_bank$variant"
design = "designs/vce_bank.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vce_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vce_bank_shift.sdc"]

# Port budgets against the top's registers beside the bank, derived in the
# bank's functional and shift constraints
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.625]
output_ns = [0.0, 8.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan flops replace the plain ones after synthesis, and the chains are
# stitched in placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in by odb before the floorplan and stitched after global placement"

# Inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["pend_free[0]", "test_mode"]
reason = "every pend takes two PUB slots, so the slot check compares pend_free with an even count and its lowest bit drops out; test_mode is in the bank's fixed port list, but the bank's clock gates take scan_en as their test enable and only the top's clock muxes act on test mode"

# The routed bank after its timing ECO (make bank-eco)
[files]
synth = "build/vce_bank/results/asap7/vce_bank/base/1_2_yosys.v"
odb = "build/vce_bank/results/asap7/vce_bank/eco/6_final.odb"
gds = "build/vce_bank/results/asap7/vce_bank/eco/6_final.gds"

[vars]
power = "func"
variant = ""
