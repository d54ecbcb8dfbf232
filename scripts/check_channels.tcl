# Plain channels of the top: the gaps between the bank columns, the bank rows,
# and the banks and the cover

set stage $::env(STAGE)
set widest 12.0
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_root/sutri_pfu/$stage.odb"}]

if {![file exists $database]} {
    error "channels: $database not found"
}
read_db $database
set block [ord::get_db_block]

set partitions {}
set found {sutri_bank 0 sutri_cover 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sutri_bank sutri_cover}} {
        lappend partitions $inst
        dict incr found $master
    }
}
if {[dict get $found sutri_bank] != 4 || [dict get $found sutri_cover] != 1} {
    error "channels: $database does not hold four banks and one cover"
}

# Two partitions face each other across a channel when their spans overlap
# along it and no third one stands between them.
proc facing {first second axis} {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$axis eq "x"} {
        set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        set gap [expr {[$b xMin] - [$a xMax]}]
        set low [$a xMax]
        set high [$b xMin]
        set band_low [expr {max([$a yMin], [$b yMin])}]
        set band_high [expr {min([$a yMax], [$b yMax])}]
    } else {
        set overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set gap [expr {[$b yMin] - [$a yMax]}]
        set low [$a yMax]
        set high [$b yMin]
        set band_low [expr {max([$a xMin], [$b xMin])}]
        set band_high [expr {min([$a xMax], [$b xMax])}]
    }
    if {$overlap <= 0 || $gap < 0} {
        return -1
    }
    foreach other $::partitions {
        if {$other in [list $first $second]} continue
        set o [$other getBBox]
        if {$axis eq "x"} {
            set across [expr {[$o xMin] < $high && [$o xMax] > $low}]
            set along [expr {[$o yMin] < $band_high && [$o yMax] > $band_low}]
        } else {
            set across [expr {[$o yMin] < $high && [$o yMax] > $low}]
            set along [expr {[$o xMin] < $band_high && [$o xMax] > $band_low}]
        }
        if {$across && $along} {
            return -1
        }
    }
    return $gap
}

set channels 0
set faults 0
foreach first $partitions {
    foreach second $partitions {
        if {$first eq $second} continue
        foreach axis {x y} {
            set gap [facing $first $second $axis]
            if {$gap < 0} continue
            incr channels
            set width [ord::dbu_to_microns $gap]
            set kind [expr {$axis eq "x" ? "gap in x" : "gap in y"}]
            puts [format "channel %s to %s (%s): %.3f um" [$first getName] [$second getName] $kind $width]
            if {$width > $widest} {
                puts [format "FAIL channel %s to %s is %.3f um, over %.1f um" \
                    [$first getName] [$second getName] $width $widest]
                incr faults
            }
        }
    }
}

# The die against the slot that the level's locked limits give as goals on
# its width, height and area, where they hold any, and its aspect against
# the slot's, to 1%. LIMITS names the limits file.
if {[info exists ::env(LIMITS)]} {
    set channel [open $::env(LIMITS)]
    set limits [read $channel]
    close $channel
    set die [$block getDieArea]
    set measured [dict create \
        die_width_um [ord::dbu_to_microns [$die dx]] \
        die_height_um [ord::dbu_to_microns [$die dy]] \
        die_area_um2 [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
    set slot {}
    foreach goal [lrange [split $limits "\["] 1 end] {
        if {![regexp {figure\s*=\s*"(die_\w+)"} $goal -> figure]} continue
        if {![regexp {min\s*=\s*([0-9.]+)} $goal -> low] || ![regexp {max\s*=\s*([0-9.]+)} $goal -> high]} {
            error "channels: the goal on $figure in $::env(LIMITS) has no min and max"
        }
        dict set slot $figure [list $low $high]
        set value [dict get $measured $figure]
        puts [format "slot %s: %.3f, goal %s to %s" $figure $value $low $high]
        if {$value < $low || $value > $high} {
            puts [format "FAIL slot %s is %.3f, outside %s to %s" $figure $value $low $high]
            incr faults
        }
    }
    if {![dict exists $slot die_width_um] || ![dict exists $slot die_height_um]} {
        error "channels: $::env(LIMITS) holds no goal on the die's width and height"
    }
    set slot_aspect [expr {[lindex [dict get $slot die_width_um] 1] / [lindex [dict get $slot die_height_um] 1]}]
    set aspect [expr {[dict get $measured die_width_um] / [dict get $measured die_height_um]}]
    puts [format "slot aspect: die %.4f, slot %.4f" $aspect $slot_aspect]
    if {abs($aspect / $slot_aspect - 1.0) > 0.01} {
        puts [format "FAIL slot aspect %.4f is over 1%% from the slot's %.4f" $aspect $slot_aspect]
        incr faults
    }
}

# two between the bank columns, two between the rows, two to the cover
if {$channels != 6} {
    error "channels: found $channels channels between the partitions, not 6"
}
if {$faults} {
    error "channels: $faults faults"
}
puts "channels: passed ($database)"
