include = "signoff/vce_top.limits.toml"
design = "designs/vce_top.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vce_top_shift.sdc"]
