# sutri_pfu in release 2.2: release 2.1's top with its ready pins held low by their
# resets, synthesized again from the RTL with the gating and ready patches and laid
# out in build/lp_ready on release 2.1's settings and flow constraints patched by
# eco/ready, with the gated bank of build/lp and release 2.0's cover.
# The own checks' fault entries run in the 1.0 GHz configuration, on the same scripts,
# but for the slot check, which runs on the derivative's top.
include = "signoff/sutri_pfu_1100_3x2_lp.limits.toml"
design = "designs/sutri_pfu_1100_3x2_ready.json"

# cfg_clk is clk divided by two with rising edges aligned, timed together
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/lp_ready/sutri_pfu/synth/sutri_pfu.v"
def = "build/lp_ready/sutri_pfu/final.def"
gds = "build/lp_ready/sutri_pfu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sutri_pfu_func.sdc"]
vars = { GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/sutri_pfu_shift.sdc"]
vars = { GRADE = "1100" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"


# The top's own logic works hardest in the stencil burst, where fans
# arrive back to back and the walker issues a block every cycle. Each
# partition counts at its own run's window.
[power]
# the bench's clock at the grade's period
workload = "test=workload +period_ns=0.909"
from_ns = "stencil_start_ns"
to_ns = "stencil_end_ns"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "sutri_bank"
lef = "build/lp/sutri_bank/views/sutri_bank.lef"
gds = "build/lp/sutri_bank/final.gds"
lib = { slow = "build/lp/sutri_bank/views/sutri_bank_SS.lib", typical = "build/lp/sutri_bank/views/sutri_bank_TT.lib", fast = "build/lp/sutri_bank/views/sutri_bank_FF.lib" }
report = "build/lp/signoff/sutri_bank_1100_lp/report.json"

[[macro]]
name = "sutri_cover"
lef = "build/3x2/sutri_cover/views/sutri_cover.lef"
gds = "build/3x2/sutri_cover/final.gds"
lib = { slow = "build/3x2/sutri_cover/views/sutri_cover_SS.lib", typical = "build/3x2/sutri_cover/views/sutri_cover_TT.lib", fast = "build/3x2/sutri_cover/views/sutri_cover_FF.lib" }
report = "build/3x2/signoff/sutri_cover_1100_3x2/report.json"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, each through a two-stage synchronizer on its own clock"

# port budgets of the project's own: clocks, resets, scan and test controls
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the specification's port budgets hold in shift mode too
[[timing.port]]
name = "fan_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmp_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the slave gives every access the same treatment, so the AXI4-Lite protection bits are ignored, as the interface page says"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lock-up latches where a scan chain steps from one clock net to another; they pass only the scan shift path, half a period after the launching edge"

# The slot check fails on the derivative's top given the grade's 2:1 die.
[[fault]]
name = "die_off_slot"
build = "make fault-grade-die-lpr"
command = "make in-lpr DO=check-channels"
says = "FAIL slot die_width_um"
needs = ["build/lp_ready/sutri_pfu/final.odb"]
