# Sutri-PFU top level, 3:2 derivative at the 1.1 GHz grade with gated register file clocks: limits from the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic (17,000 cells), doubled as a ceiling
cells = 34000

[[corner]]
name = "SS"
[[corner]]
name = "TT"
[[corner]]
name = "FF"

[limits]
# 3% per rail in all, shared as 2% at the top and 1% in each partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the fan queue macros, 3 mW each at 1.0 GHz scaled with the clock; each bank counts with its own run
macro_mw.fakeregfile_64x64 = 3.3

# clocks: the divided clock first, since the first matching entry binds
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, functional mode
[[timing.port]]
name = "fan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# stencil throughput: one 8x4 block per cycle at 32 lanes, scaled when the lane count is 16
[[goal]]
figure = "stencil_rate_at_32_lanes"
value = "bench_stencil_blocks_per_kcycle * 32 / bench_bank_lanes"
min = 950

# outline given by the second chip's slot: 292.6 x 195.1 um (57,086 um2), 3:2;
# the die fills the slot, so it is held by its width and height as well as its area
[[goal]]
figure = "die_width_um"
min = 292.3
max = 292.6

[[goal]]
figure = "die_height_um"
min = 194.9
max = 195.1

[[goal]]
figure = "die_area_um2"
min = 57030
max = 57090

# unit power with every level at its own window, 10% below the ungated unit's 253.10 mW
[[goal]]
figure = "power_mw"
max = 228.0
