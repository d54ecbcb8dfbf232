# sutri_cover in the 3:2 derivative (release 2.0): the grade's cover laid out again in
# build/3x2 in a tall outline for the second chip's slot.
# The own checks' fault entries run in the 1.0 GHz configuration, on the same scripts.
include = "signoff/sutri_cover_1100_3x2.limits.toml"
design = "designs/sutri_cover_1100_3x2.json"

[files]
synth = "build/3x2/sutri_cover/synth/sutri_cover.v"
def = "build/3x2/sutri_cover/final.def"
gds = "build/3x2/sutri_cover/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sutri_cover_func.sdc"]
vars = { GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/sutri_cover_shift.sdc"]
vars = { GRADE = "1100" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# port budgets, derived from the derivative's floorplan in the budget notes
[[timing.port]]
name = "cov*"
input_ns = [0.03, 0.6]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pnt_*"
input_ns = [0.03, 0.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "crd_*"
output_ns = [0.0, 0.5]
load_ff = 12

[[timing.port]]
name = "pix_*"
input_ns = [0.03, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_n"
input_ns = [0.03, 0.4]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_ns = [0.03, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "test_mode"
input_ns = [0.03, 0.4]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

# power at the cover section of the workload, where the cover sends a
# pixel beat in most cycles
[power]
# the bench's clock at the grade's period
workload = "test=workload +period_ns=0.909"
from_ns = "cover_start_ns"
to_ns = "cover_end_ns"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]
