# Sutri-PFU cover partition, 3:2 derivative at the 1.1 GHz grade: limits from the specification
kind = "block"
kit = "asap7"

# planned size of the cover partition (18,000 cells), doubled as a ceiling
cells = 36000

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

# outline frozen after the derivative's first routed layout: 45.36 x 158.76 um
[[goal]]
figure = "die_width_um"
min = 45.3
max = 45.4

[[goal]]
figure = "die_height_um"
min = 158.7
max = 158.8

[[goal]]
figure = "die_area_um2"
min = 7195
max = 7210
