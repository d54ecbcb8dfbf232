# sutri_pfu floorplan

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/sutri_pfu/query.tcl

read_verilog $build_dir/synth/$level.v
link_design $level
read_constraints $constraints_dir/$level.sdc
set_wire_values

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

set block [ord::get_db_block]

# The offset of a macro's signal pins from the nearest track of their layer,
# in database units, for the pins across the layer's direction.
proc track_offset {inst direction} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        if {[$layer getDirection] ne $direction} continue
        set grid [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {$direction eq "HORIZONTAL"} {
            set tracks [$grid getGridY]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set tracks [$grid getGridX]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set offset [expr {($centre - [lindex $tracks 0]) % $pitch}]
        return [expr {$offset > $pitch / 2 ? $offset - $pitch : $offset}]
    }
    return 0
}

# Places a macro with its lower left corner at x y, then moves it by less
# than half a pitch so that its signal pins sit on the tracks.
proc place_on_tracks {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    lassign [$inst getLocation] left bottom
    set left [expr {$left - [track_offset $inst VERTICAL]}]
    set bottom [expr {$bottom - [track_offset $inst HORIZONTAL]}]
    $inst setPlacementStatus PLACED
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
}

# partitions
# The cover stands on the south strip at the east band, or at cover_bottom
# where a derivative sets it. The bank columns are set from it westward, so
# that whatever width is left forms the west band.
set banks [instances_of sutri_bank]
set cover [instances_of sutri_cover]
if {[llength $banks] != 4 || [llength $cover] != 1} {
    error "expected 4 banks and 1 cover, found [llength $banks] and [llength $cover]"
}

set cover_x [expr {$die_width - $east_band_width - $cover_width}]
set cover_y [expr {[info exists cover_bottom] ? $cover_bottom : $strip_height}]
place_on_tracks $cover $cover_x $cover_y R0
lassign [box_um $cover] cover_x

set east_column_x [expr {$cover_x - $channel_width - $bank_width}]
set west_column_x [expr {$east_column_x - $channel_width - $bank_width}]
set north_row_y [expr {$die_height - $strip_height - $bank_height}]
set south_row_y [expr {$north_row_y - $channel_width - $bank_height}]

# Every bank's broadcast and coverage pins are at its south-east corner, so
# the four copies are turned to bring that corner to the crossing.
set bank_places [list \
    [list $west_column_x $north_row_y R0] \
    [list $east_column_x $north_row_y MY] \
    [list $west_column_x $south_row_y MX] \
    [list $east_column_x $south_row_y R180]]
foreach bank $banks place $bank_places {
    place_on_tracks $bank {*}$place
}

# crossing of the channels, from the placed banks
lassign [box_um [lindex $banks 0]] west_column_x north_row_y bank0_right
lassign [box_um [lindex $banks 1]] east_column_x
lassign [box_um [lindex $banks 2]] - - - bank2_top
set crossing [list $bank0_right $bank2_top $east_column_x $north_row_y]
puts [format "crossing %.3f %.3f %.3f %.3f, west band %.2f um" {*}$crossing $west_column_x]

foreach {name width} [list \
    "bank columns" [expr {$east_column_x - $bank0_right}] \
    "bank rows" [expr {$north_row_y - $bank2_top}] \
    "banks and cover" [expr {$cover_x - [lindex [box_um [lindex $banks 1]] 2]}]] {
    if {$width > 12.0 || $width < 11.0} {
        error [format "channel between %s is %.3f um, outside 11 to 12 um" $name $width]
    }
    puts [format "channel between %s: %.3f um" $name $width]
}

# fan queue
# The queue macros stand against the west edge of the core, mirrored so that
# their pins face east, stacked between the south compositor pins and the
# fan pins.
set queue_macros [instances_of fakeregfile_64x64]
set queue_height [lindex [master_size fakeregfile_64x64] 1]
set queue_y [expr {[info exists queue_bottom] ? $queue_bottom : $core_margin + $bus_pin_span + $macro_halo}]
foreach macro $queue_macros {
    place_on_tracks $macro $core_margin $queue_y MY
    set queue_y [expr {$queue_y + $queue_height + 2 * $macro_halo}]
}
set queue_top [lindex [box_um [lindex $queue_macros end]] 3]

# pins
source flow/sutri_pfu/pins.tcl

# keep-outs
# Placement blockages cover each block and its halo, so that the placer
# leaves the halos empty as well as the rows that tapcell keeps out.
foreach inst [concat $banks $cover] {
    lassign [box_um $inst] left bottom right top
    create_blockage -region [list [expr {$left - $partition_halo}] [expr {$bottom - $partition_halo}] \
        [expr {$right + $partition_halo}] [expr {$top + $partition_halo}]]
}
foreach inst $queue_macros {
    lassign [box_um $inst] left bottom right top
    create_blockage -region [list [expr {max($left - $macro_halo, $core_margin)}] [expr {$bottom - $macro_halo}] \
        [expr {$right + $macro_halo}] [expr {$top + $macro_halo}]]
}

# Where a grade sets bus_turn_keepout {width height}, the first columns of
# the core, after the rows' end caps, stay empty for that height inside each
# strip, next to the bank beside the strip's west pins, because the bus wires
# from those pins turn into the strip there.
if {[info exists bus_turn_keepout]} {
    lassign $bus_turn_keepout width height
    lassign [dict get [partition_geometry] south_strip] - south_top
    lassign [dict get [partition_geometry] north_strip] north_bottom
    set left [expr {$core_margin + [lindex [master_size TAPCELL_ASAP7_75t_L] 0]}]
    set right [expr {$core_margin + $width}]
    create_blockage -region [list $left [expr {$south_top - $height}] $right $south_top]
    create_blockage -region [list $left $north_bottom $right [expr {$north_bottom + $height}]]
}

# Where a derivative sets cover_corner_keepout {west east}, global
# placement keeps the north strip free of cells over that reach on either
# side of the cover's west edge, above the cover, where the strip narrows
# and the bus and the configuration block's wires to the cover crowd
# together. The keep-out is soft, since the rows' taps stand in it.
if {[info exists cover_corner_keepout]} {
    lassign $cover_corner_keepout west east
    lassign [box_um $cover] cover_left - - cover_top
    create_blockage -soft -region [list [expr {$cover_left - $west}] [expr {$cover_top + $partition_halo}] \
        [expr {$cover_left + $east}] [expr {$die_height - $core_margin}]]
}

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $partition_halo \
    -halo_width_y $partition_halo

source flow/sutri_pfu/power.tcl

check_macros
check_supplies -floorplanning
save_stage floorplan
