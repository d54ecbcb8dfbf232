# sutri_pfu in release 2.1: the derivative's settings, then those of the gated build, each with its reason

source flow/sutri_pfu/derivative_3x2.tcl

# placement
# The configuration block's slot registers drive the cover's paint pins at
# the west end of its north edge. In the first gated build, global placement
# put 182 of the block's 1,418 cells east of the corner keep-out, over the
# cover, where the strip is 18 um high, and their wires left the cover's
# corner a track over capacity. Release 2.0's placement had none there.
# While global placement runs, the strip over the cover east of the
# keep-out is filled to at most 45%, just above its third stage's 40%.
set cover_strip_max_density 45

# global route and repair
# In the gated build the hold round at global route put a delay cell on the
# fan_valid port buffer's net, which the fan_valid to fan_ready path shares
# with the input register's short path, and left that path 1.8 ps short
# (3.8 ps after detailed routing). A last setup round follows the hold round.
set route_setup_after_hold 1

# The gated build's route ends one track over capacity on one gcell edge
# after repair, at bank 2's pin corner beside the crossing (capacity 13
# there, over the bank's edge), where the repair's broadcast buffers stand.
# Each change that moved it (free or copied pins, the early first stage,
# the strip cap) put a track over at another spot of the crossing or the
# configuration block instead (run r30). Detailed routing starts from that
# one track and ends with no violation.
set route_overflow_allowed 1
