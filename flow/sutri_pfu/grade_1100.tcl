# sutri_pfu at the 1.1 GHz grade: settings that differ from 1.0 GHz, each with its reason

# scan
# Each chain takes the flops of one clock net after another, so that shift
# steps stay inside a branch of the clock tree. At 1.0 GHz the chains ran by
# location alone, and hold repair on shift steps between a gated and a free
# branch took most of the hold cells.
set scan_order clock_net

# A chain still changes branch where one clock net's flops end, and the
# hold of that step then rests on the skew between two branches of the
# tree. A lock-up latch at each such step gives it half a period of hold.
set scan_lockup 1

# keep-outs
# The first global route left one track over in the first gcell column of
# the south strip, 2 to 3 um below bank 2, where the bus wires from the west
# pins beside the bank turn down into the strip among the stage 1 flops and
# their hold buffers. Those columns are kept free of cells in both strips.
set bus_turn_keepout {0.648 4.32}

# channels
# Global placement spread edge setup and walker logic from the west band
# into the row channel, and the wires between the two parts crowded the
# channel's west mouth beside bank 2's corner, one track over on each route
# once the grade's bank views came in. The channels were planned plain,
# with repeaters only, so global placement may fill them to a quarter.
set channel_max_density 25

# spare cells
# Release 1.3 keeps the grade's layout open to metal-only changes. Spares
# take 2% of the top's own cells, a third of them shared between the
# configuration registers, the counters and the fan link's control. The
# layer pipe's flops are left out of the grid, because its bits are the
# display's and its fences stand where the bus wires turn.
set spare_share 2.0
set spare_hot_share 0.33
set spare_skip_logic u_layer_pipe.*

# A wire from a spare buffer in one band to the other was 276 um long and
# reached the far gate with 0.27 ns of slew at SS, against 0.2. Each strip
# therefore holds one more cluster above the column channel, halfway across
# the die, whose buffer repeats such a wire. These two have no flop, since
# the strips hold only the layer pipe, and they are added after global route
# and repair (see the route step).
set spare_strip_repeaters 1
set spare_hot_logic {
    {u_config.s_axi_* u_config.g_slot*}
    {u_counters.*}
    {u_fan_queue.occupancy* u_fan_queue.stored* u_fan_queue.*pointer* u_fan_queue.fan_ready* u_fan_queue.entry_valid* u_fan_queue.input_valid*}
}
