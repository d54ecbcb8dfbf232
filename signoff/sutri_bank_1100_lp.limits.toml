# Sutri-PFU stencil bank partition, 1.1 GHz grade with gated register file clocks: limits from the specification
kind = "block"
kit = "asap7"

# planned size of one bank (20,000 cells), doubled as a ceiling
cells = 40000

[[corner]]
name = "SS"
[[corner]]
name = "TT"
[[corner]]
name = "FF"

[limits]
# the partition's share of the 3% per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 5 mW per macro at 1.0 GHz, scaled with the clock
macro_mw.fakeregfile_128x64 = 5.5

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

# outline of the grade's bank, kept so that it drops into the same top: 92.88 x 60.48 um
[[goal]]
figure = "die_area_um2"
min = 5610
max = 5625

[[goal]]
figure = "die_width_um"
min = 92.8
max = 92.9

[[goal]]
figure = "die_height_um"
min = 60.4
max = 60.5

# power at the stencil burst, 10% below the ungated bank's 52.20 mW
[[goal]]
figure = "power_mw"
max = 47.0
