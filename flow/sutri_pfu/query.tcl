# sutri_pfu queries shared by the layout steps

# instances of one master, sorted by name (u_bank0 first)
proc instances_of {master} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    lmap name [lsort -dictionary $found] { $block findInst $name }
}

proc box_um {inst} {
    set box [$inst getBBox]
    lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $dbu }
}

# the channels and strips, from the placed partitions
proc partition_geometry {} {
    global die_width die_height core_margin partition_halo
    lassign [instances_of sutri_bank] bank0 bank1 bank2
    lassign [box_um $bank0] west_x north_y bank0_right north_top
    lassign [box_um $bank1] east_x - bank1_right
    lassign [box_um $bank2] - south_y - bank2_top
    lassign [box_um [instances_of sutri_cover]] cover_x cover_y cover_right cover_top
    dict create \
        north_strip [list $north_top $die_height] \
        south_strip [list 0 $south_y] \
        crossing [list $bank0_right $bank2_top $east_x $north_y] \
        west_band [list 0 $west_x] \
        cover [list $cover_x $cover_y $cover_right $cover_top]
}

# The configuration block of a derivative that sets config_width: the north
# strip's rows against the cover channel's east side, over bank 1
proc config_region {} {
    global config_width partition_halo die_height core_margin
    set geometry [partition_geometry]
    lassign [dict get $geometry cover] cover_left
    lassign [dict get $geometry north_strip] strip_bottom
    set right [expr {$cover_left - $partition_halo}]
    list [expr {$right - $config_width}] [expr {$strip_bottom + $partition_halo}] \
        $right [expr {$die_height - $core_margin}]
}
