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

# two between the bank columns, two between the rows, two to the cover
if {$channels != 6} {
    error "channels: found $channels channels between the partitions, not 6"
}
if {$faults} {
    error "channels: $faults channels over $widest um"
}
puts "channels: passed ($database)"
