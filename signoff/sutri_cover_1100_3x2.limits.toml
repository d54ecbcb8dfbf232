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
