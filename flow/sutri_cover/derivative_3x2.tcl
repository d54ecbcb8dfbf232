# sutri_cover in the 3:2 derivative: settings that differ from the grade, each with its reason

# outline
# The cover stands between the strips at the east end of the slot, where
# they are 18 um high, so it is tall and narrow. Its area is the grade's
# (7,203.7 um2), for the same utilization: 840 sites by 588 rows.
set die_width 45.36
set die_height 158.76

# pins
# The cover is centred on the slot's height, as the crossing is, so the
# coverage from the row channel arrives at the middle of the west edge.
# Pixels leave over the part of the east edge that faces the top's pixel
# pins, below the north compositor pins. Paint and credits sit at the west
# end of the north edge, beside the configuration block over the cover
# channel, from 6 um east of the corner: from 1 um, their wires turned down
# where the north strip narrows over that corner, and the top's global
# route had a track over there.
set coverage_pin_span [list [expr {$die_height / 2 - 15}] [expr {$die_height / 2 + 15}]]
set pixel_pin_span [list [expr {$die_height / 2 - 55}] [expr {$die_height / 2 + 55}]]
set paint_pin_span {6 36}

# floorplan targets held by the CI check
set corner_pins {pnt_* crd_*}
set inner_corner {west north}
set corner_reach 40.0
