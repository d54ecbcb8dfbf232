include = "signoff/sutri_bank.limits.toml"
design = "designs/sutri_bank.json"

[files]
synth = "build/sutri_bank/synth/sutri_bank.v"
def = "build/sutri_bank/final.def"
gds = "build/sutri_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sutri_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sutri_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]
