include = "signoff/sutri_cover.limits.toml"
design = "designs/sutri_cover.json"

[files]
synth = "build/sutri_cover/synth/sutri_cover.v"
def = "build/sutri_cover/final.def"
gds = "build/sutri_cover/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sutri_cover_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sutri_cover_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
