# sutri_bank in release 2.1: the grade's bank with gated register file clocks, from the
# RTL with the gating patches, laid out again in build/lp on the grade's floorplan.
# The own checks' fault entries run in the 1.0 GHz configuration, on the same scripts.
include = "signoff/sutri_bank_1100_lp.limits.toml"
design = "designs/sutri_bank_1100_lp.json"

[files]
synth = "build/lp/sutri_bank/synth/sutri_bank.v"
def = "build/lp/sutri_bank/final.def"
gds = "build/lp/sutri_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sutri_bank_func.sdc"]
vars = { GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/sutri_bank_shift.sdc"]
vars = { GRADE = "1100" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"


# power at the stencil burst of the workload, where the banks and the
# front end work hardest
[power]
# the bench's clock at the grade's period
workload = "test=workload +period_ns=0.909"
from_ns = "stencil_start_ns"
to_ns = "stencil_end_ns"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

# port budgets, derived from the floorplan in the budget notes
[[timing.port]]
name = "bc_*"
input_ns = [0.03, 0.3]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "bank_id*"
input_ns = [0.03, 0.3]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cov_*"
output_ns = [0.0, 0.6]
load_ff = 12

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

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[allow]]
what = "unread_input"
names = ["bc_e0[0]", "bc_e1[0]", "bc_e2[0]"]
reason = "every sample offset is even in 1/16 pixel, so E = e + A*x + B*y is nonnegative exactly when e >> 1 plus the halved terms is, and bit 0 of the origin value never decides a lane"
