# sutri_pfu in the 3:2 derivative: settings that differ from the grade, each with its reason

# outline
# The second chip's slot fixes the die at 292.6 x 195.1 um. The bank
# column (132.9 um) is centred on its height, which leaves strips of
# 31.1 um over and under the banks. The cover, laid out again at
# 45.36 x 158.76 um, is centred as well, so the strips above and below it
# at the east end stay 18.2 um high, as in the grade.
set die_width 292.6
set die_height 195.1
set strip_height [expr {($die_height - 2 * $bank_height - $channel_width) / 2}]
set cover_bottom [expr {($die_height - $cover_height) / 2}]

# configuration block
# Over the cover the north strip holds only the bus and its third stage,
# so the configuration registers, the AXI4-Lite slave and the counters
# stand in the strip over bank 1 and the cover channel, under their 56 um
# of AXI4-Lite pins. They are not fenced: only the registers carry their
# names into the netlist, and a fence round them alone stretched the
# logic between them, so that global route overflowed by 16,000 to 48,000
# tracks there, however large the fence.
set config_width 56.0

# The strip narrows from 31 to 18 um over the cover's west edge, and every
# bus bit and every wire to the cover's paint pins passes that corner. With
# the keep-out only 8 um east of the corner, the configuration block's slot
# registers spread over the cover after the paint pins, and their own
# wires and clock-gate trees took about 250 of the 700 wires that crossed
# x = 241 um (run r25). The strip over the cover stays free of cells from
# 4 um west of that edge to 26 um east of it, which leaves 9.5 um in front
# of the third stage's fence for its hold and repair cells. A keep-out to
# 32 um east left the third stage too little room.
set cover_corner_keepout {4.0 26.0}

# compositor pins
# The strips over the banks are 31 um high, so each half's pins take 30 um
# of the west edge, level with their strip. On the east edge the strips
# over the cover are 18.2 um high and the pins take 16.5 um there, so
# that no bit climbs to the third stage up the 8.6 um east band beside the
# cover, where the first routes overflowed.
set bus_pin_span 30.0
set bus_out_pin_span 16.5

# pixel pins
# The cover's pixel pins take 110 um of its east edge. Spread over the
# whole east edge beside the cover, the top's pixel pins drew their wires
# up and down the 8.6 um east band, across the bits that the north third
# stage sends to its pins, and left 18 to 101 tracks over at the cover's
# north-east corner. They stand level with the cover's pixel pins.
set pixel_pins_face_cover 1

# The third stage's flops have only QN, and synthesis turns each output
# round with an inverter. Over the cover the strip is full round the
# fence, so those inverters went down the east band beside the cover, and
# their wires back up to the pins left 70 tracks over at the cover's
# north-east corner. The inverters of every stage join its fence.
set pipe_fence_inverters 1

# The first stages stand at the west pins as fences 28.9 um high, where
# the wires from the pins climb and fall to their flops and to the hold
# cells that every bus input takes after global route. At 40% and 30%
# fill those cells crowded the fences' east edges and left up to 12 tracks
# over there. The first stages are filled to 25% and the others to 40%
# (45% in the grade), and the first 1.3 um of each strip's core, its full
# height, stays free of cells for the wires from the pins.
set bus_turn_keepout {1.296 28.0}
set pipe_fill {0.25 0.40 0.40}

# fan queue
# The lower queue macro stands where it does in the grade, 11 um above the
# south strip, so that the first stage's wires can leave its fence upward
# as well as east. Stacked right above the strip, it walled the fence in,
# and the fence's east edge had 18 to 25 tracks over.
set queue_bottom 42.16

# scan
# The chains are stitched after global placement, by clock net, and the
# tree then splits a net's flops over many leaves. A shift step between
# two leaves rests on their skew and took a hold cell (89 at the grade's
# top, r17). Once the tree is built, the flops of each chain segment are
# put in order of their leaf.
set scan_order_after_tree clock_leaf

# wire values
# At the grade's changed top (r20), against sign-off's SS extraction, the
# kit's values read the capacitance of the 40 longest nets 25% high at
# placement and 7% high at global route, and the slew of the worst nets up
# to 1.38 times sign-off's, while one long M4 wire still read low. These
# are the medians of sign-off's extraction per um of wire on that top:
# per layer over single-layer nets of 10 um and more (resistance less the
# vias), and for the placement estimate over the 17,698 signal and 443
# clock nets of 10 um and more; resistance in kohm and capacitance in fF
# per um, as in setRC.tcl. scripts/wire_model.tcl compares the estimates
# with sign-off's extraction.
set wire_layer_rc {
    M2 {2.98e-2 0.151}
    M3 {3.22e-2 0.122}
    M4 {1.93e-2 0.164}
    M5 {2.06e-2 0.156}
    M6 {1.31e-2 0.167}
    M7 {1.38e-2 0.170}
}
set wire_signal_rc {2.97e-2 0.165}
set wire_clock_rc {2.48e-2 0.135}

# port buffers
# A bus input's port buffer is placed at its pin and then legalized, and
# legalization put 371 of the 544 buffers of the first stages at their
# fences' far edge, 16 um east, so that each bit crossed its fence twice
# (pin to buffer, back to its hold cell and flop). That left the last
# tracks over at the south first stage's east edge. Buffers of cells in
# one fence join it.
set port_buffers_join_fences 1
