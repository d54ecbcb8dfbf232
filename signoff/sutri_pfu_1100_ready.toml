# Release 1.4: release 1.3's changed top with a second metal-only change,
# the ready pins held low by their resets (eco/ready), made by rewiring its
# free spare cells.
include = "signoff/sutri_pfu_1100.limits.toml"
design = "designs/sutri_pfu_1100_ready.json"

# cfg_clk is clk divided by two with rising edges aligned, timed together
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/1100/ready/synth/sutri_pfu.v"
def = "build/1100/ready/final.def"
gds = "build/1100/ready/final.gds"

# The change is metal-only on release 1.3's changed top: its cells, fill and
# places stay, its base layers with them, and the change's wires use M2 to
# M5 and the vias between them. M6 and every layer above it, and the vias
# from V5 up, must stay as release 1.3 has them.
[frozen]
start = "build/1100/metal/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# Goals set from the patch before sign-off: no cell added, removed, moved
# or resized, and at most 16 nets rerouted, four for each gate: the new net
# from the ready's old driver, the pin's net, the spare cluster's tie net
# and the reset net that the gate joins (the AXI4-Lite gates may share one).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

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
lef = "build/1100/sutri_bank/views/sutri_bank.lef"
gds = "build/1100/sutri_bank/final.gds"
lib = { slow = "build/1100/sutri_bank/views/sutri_bank_SS.lib", typical = "build/1100/sutri_bank/views/sutri_bank_TT.lib", fast = "build/1100/sutri_bank/views/sutri_bank_FF.lib" }

[[macro]]
name = "sutri_cover"
lef = "build/1100/sutri_cover/views/sutri_cover.lef"
gds = "build/1100/sutri_cover/final.gds"
lib = { slow = "build/1100/sutri_cover/views/sutri_cover_SS.lib", typical = "build/1100/sutri_cover/views/sutri_cover_TT.lib", fast = "build/1100/sutri_cover/views/sutri_cover_FF.lib" }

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
