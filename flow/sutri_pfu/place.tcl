# sutri_pfu global placement and scan chains

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/chains.tcl
source flow/lib/report.tcl
source flow/lib/spares.tcl
source flow/sutri_pfu/query.tcl
load_stage scan

set block [ord::get_db_block]
set geometry [partition_geometry]

proc instances_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc cell_area {instances} {
    set area 0.0
    foreach inst $instances {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Keeps a group of cells inside one box. Other cells may share the box,
# because repeaters, the flops' output inverters and hold buffers otherwise
# pile up along its edge, and their pins there used up the tracks that the
# stage's own nets enter by.
proc fence {name instances left bottom right top} {
    if {![llength $instances]} {
        error "fence $name: no cells"
    }
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    set fill [expr {100.0 * [cell_area $instances] / (($right - $left) * ($top - $bottom))}]
    puts [format "fence %s: %d cells in %.2f x %.2f um at (%.2f, %.2f), %.0f%% full" \
        $name [llength $instances] [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom $fill]
}

# layer pipe
# Each half's stage 1 stands at the west pins, stage 2 at the middle of the
# strip and stage 3 at the east pins, so each of its two long hops is about
# half the die.
set site_width 0.054
lassign [dict get $geometry cover] - cover_bottom - cover_top
foreach half {north south} {
    lassign [dict get $geometry ${half}_strip] strip_bottom strip_top
    foreach stage {1 2 3} {
        set bottom [expr {max($strip_bottom + $partition_halo, $core_margin)}]
        set top [expr {min($strip_top - $partition_halo, $die_height - $core_margin)}]
        # Stage 3 stands at the east pins, over or under the cover, where a
        # derivative's strip can be lower than over the banks.
        if {$stage == 3 && $half eq "north"} {
            set bottom [expr {max($bottom, $cover_top + $partition_halo)}]
        } elseif {$stage == 3} {
            set top [expr {min($top, $cover_bottom - $partition_halo)}]
        }
        set flops [instances_named "u_layer_pipe.${half}_stage${stage}*"]
        # Where a derivative sets pipe_fence_inverters, the inverters that
        # turn the flops' QN round join the fence, since beside the cover
        # there is no room round it for them.
        if {[info exists pipe_fence_inverters] && $pipe_fence_inverters} {
            foreach flop $flops {
                set net [[$flop findITerm QN] getNet]
                if {$net eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
                        lappend flops $inst
                    }
                }
            }
        }
        # pipe_fill is one figure for every stage, or one for each stage
        set fill [expr {[llength $pipe_fill] > 1 ? [lindex $pipe_fill [expr {$stage - 1}]] : $pipe_fill}]
        set width [expr {[cell_area $flops] / ($top - $bottom) / $fill}]
        set width [expr {ceil($width / $site_width) * $site_width}]
        switch $stage {
            1 { set left $core_margin }
            2 { set left [expr {($die_width - $width) / 2}] }
            3 { set left [expr {$die_width - $core_margin - $width}] }
        }
        fence layer_pipe_${half}_$stage $flops $left $bottom [expr {$left + $width}] $top
    }
}

# broadcast hub
# Placed at the crossing, the hub's flops and their 232 nets in and out
# overflowed the row channel there. The hub stands in the west band instead,
# in line with the channel's mouth, and the word forks at the crossing.
lassign [dict get $geometry crossing] - crossing_bottom - crossing_top
lassign [dict get $geometry west_band] - west_band_right
set bottom [expr {$crossing_bottom + $partition_halo}]
set top [expr {$crossing_top - $partition_halo}]
set right [expr {$west_band_right - $partition_halo}]
set hub_cells [instances_named u_hub.*]
set width [expr {[cell_area $hub_cells] / ($top - $bottom) / $hub_fill}]
set width [expr {ceil($width / $site_width) * $site_width}]
fence hub $hub_cells [expr {$right - $width}] $bottom $right $top

# Where a grade sets channel_max_density, global placement fills the plain
# channels between the partitions no denser than that, in percent, so the
# west band's logic stays in the band and the channels keep their tracks for
# the nets that cross them. The caps go before legalization, which would
# count the channels' taps as cells under a blockage, and repeaters and
# repair cells are not held by them.
set channel_caps {}
if {[info exists channel_max_density]} {
    lassign [dict get $geometry crossing] crossing_left crossing_bottom crossing_right crossing_top
    lassign [dict get $geometry west_band] - west_band_right
    lassign [dict get $geometry cover] cover_left
    lassign [dict get $geometry south_strip] - south_top
    lassign [dict get $geometry north_strip] north_bottom
    lappend channel_caps [create_blockage -region [list $west_band_right $crossing_bottom \
        [expr {$cover_left - $partition_halo}] $crossing_top] -max_density $channel_max_density]
    lappend channel_caps [create_blockage -region [list $crossing_left $south_top $crossing_right $north_bottom] \
        -max_density $channel_max_density]
    # A derivative whose configuration block stands at the head of the
    # cover channel caps that channel too, or the block spills down it.
    if {[info exists config_width]} {
        lappend channel_caps [create_blockage -region [list [expr {$cover_left - $channel_width}] $south_top \
            $cover_left $north_bottom] -max_density $channel_max_density]
    }
}

# Where a derivative sets cover_strip_max_density, global placement also
# fills the north strip over the cover, east of the corner keep-out, no
# denser than that, in percent. That strip is the bus's and its third
# stage's alone, and the cap keeps the configuration block from spreading
# into it after the cover's paint pins.
if {[info exists cover_strip_max_density]} {
    lassign [dict get $geometry cover] cover_left - - cover_top
    lassign $cover_corner_keepout - keepout_east
    lappend channel_caps [create_blockage -region [list [expr {$cover_left + $keepout_east}] \
        [expr {$cover_top + $partition_halo}] [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
        -max_density $cover_strip_max_density]
}

global_placement -timing_driven -density $place_density

foreach cap $channel_caps {
    odb::dbBlockage_destroy $cap
}

# spare cells, where a grade asks for them
# The top's own logic lies in the west band and east of the banks; the
# strips and channels carry only the layer pipe and repeaters.
if {[info exists spare_share]} {
    lassign [dict get $geometry west_band] - west_band_right
    lassign [dict get $geometry cover] cover_left
    set spare_boxes [list [list 0 0 [expr {$west_band_right - $partition_halo}] $die_height] \
        [list [expr {$cover_left - $partition_halo}] 0 $die_width $die_height]]
    if {[info exists config_width]} {
        lappend spare_boxes [config_region]
    }
    add_spares $spare_boxes
}

# scan chains
# The clock port behind a flop, through clock gates and buffers
proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set clock_pin $iterm }
            }
        }
        set net [$clock_pin getNet]
    }
    error "no clock port behind [$flop getName]"
}

# Links the flops into one chain from scan_in to scan_out of that number,
# where the scan output takes the place of the RTL's tie.
proc stitch_chain {index flops} {
    set block [ord::get_db_block]
    set bterm [port_net $block "scan_in\[$index\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $bterm connect $net
    }
    foreach flop $flops {
        set net [lockup_latch $index $net $flop]
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
            $output connect $net
        }
    }
    set bterm [port_net $block "scan_out\[$index\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    # The RTL's tie reaches the port through synthesis buffers, and the
    # whole unloaded cone goes, or its last buffer would keep the port's
    # name and fight the chain in the netlist.
    if {$old ne "NULL"} {
        remove_unloaded $old
    }
}

# The flops of each clock domain are taken in a serpentine over bands of
# 10.8 um and cut into equal chains, so that each shift step goes to a near
# neighbour even across the wide die. A synchronizer's first stage is never
# the last flop of a chain, so that no chain ends on a flop that samples a
# reset pin.
set band_height [ord::microns_to_dbu 10.8]
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    dict lappend domains [clock_source $inst] [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set index $scan_first_chain
foreach {clock count} $scan_chains {
    if {![dict exists $domains $clock]} {
        error "no scan flops on $clock"
    }
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 2 }]
    set flops [order_by_clock_net $flops]
    set length [expr {([llength $flops] + $count - 1) / $count}]
    if {$length > 400} {
        error "$clock: [llength $flops] flops need chains of $length, over 400"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        if {[string match *_sync.stage1* [[lindex $members end] getName]]} {
            set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
        }
        stitch_chain $index $members
        puts "scan chain $index ($clock): [llength $members] flops"
        incr index
    }
    dict unset domains $clock
}
if {[dict size $domains]} {
    error "scan flops on clocks without chains: [dict keys $domains]"
}

check_constrained $build_dir/reports/check_setup.txt

save_stage place
report_stage place
