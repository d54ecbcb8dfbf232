# Spare cells for later metal-only changes
#
# A cluster holds one of each gate that a small logic fix needs, two of the
# commonest, a delay cell for hold and a scan flop, with every input tied
# low by the cluster's own tie cell and every gate output left open. Most
# clusters stand on a regular grid over the level's logic, the rest next to
# the registers named in spare_hot_logic. They are added after global
# placement, where the logic's place is known, and legalized with it.

set spare_cluster {
    tie   TIELOx1_ASAP7_75t_L
    inv0  INVx1_ASAP7_75t_L
    inv1  INVx1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L
    nand1 NAND2x1_ASAP7_75t_L
    nor0  NOR2x1_ASAP7_75t_L
    nor1  NOR2x1_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    ao22  AO22x1_ASAP7_75t_L
    xor   XOR2x1_ASAP7_75t_L
    delay HB2xp67_ASAP7_75t_L
    flop  SDFHx1_ASAP7_75t_L
}

# the level's own standard cells, as {x y area instance} in microns
proc spare_logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        if {[info exists ::spare_skip_logic] && [string match $::spare_skip_logic [$inst getName]]} continue
        set box [$inst getBBox]
        set width [ord::dbu_to_microns [$box getDX]]
        set height [ord::dbu_to_microns [$box getDY]]
        lappend cells [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [expr {$width * $height}] $inst]
    }
    return $cells
}

# Windows of one pitch over the boxes that hold logic (a tenth of their
# area or more in cells), as {cell_area x y} with x and y the cells' centroid.
proc spare_windows {cells boxes pitch} {
    set windows {}
    foreach box $boxes {
        lassign $box left bottom right top
        set columns [expr {max(1, int(round(($right - $left) / $pitch)))}]
        set rows [expr {max(1, int(round(($top - $bottom) / $pitch)))}]
        set width [expr {($right - $left) / $columns}]
        set height [expr {($top - $bottom) / $rows}]
        set sums [dict create]
        foreach cell $cells {
            lassign $cell x y area
            if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} continue
            set key [list [expr {int(($x - $left) / $width)}] [expr {int(($y - $bottom) / $height)}]]
            if {[dict exists $sums $key]} {
                lassign [dict get $sums $key] total sum_x sum_y
            } else {
                lassign {0.0 0.0 0.0} total sum_x sum_y
            }
            dict set sums $key [list [expr {$total + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
        }
        dict for {key sum} $sums {
            lassign $sum total sum_x sum_y
            if {$total >= 0.1 * $width * $height} {
                lappend windows [list $total [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
            }
        }
    }
    return $windows
}

# The grid's pitch is chosen so that about count windows hold logic; the
# fullest count windows then take a cluster at their cells' centroid.
proc spare_grid {cells boxes count} {
    set area 0.0
    foreach box $boxes {
        lassign $box left bottom right top
        set area [expr {$area + ($right - $left) * ($top - $bottom)}]
    }
    set pitch [expr {sqrt($area / $count)}]
    set enough {}
    for {set step 0} {$step < 8} {incr step} {
        set windows [spare_windows $cells $boxes $pitch]
        if {[llength $windows] >= $count && [llength $windows] <= $count * 1.1} break
        if {[llength $windows] >= $count && (![llength $enough] || [llength $windows] < [llength [lindex $enough 1]])} {
            set enough [list $pitch $windows]
        }
        set pitch [expr {$pitch * sqrt(double([llength $windows]) / $count)}]
    }
    # In a tall, narrow outline the column count jumps as the pitch
    # rounds, and the search can swing between too few windows and too
    # many. It then takes the fullest windows of the closest grid that
    # had enough.
    if {[llength $windows] < $count && [llength $enough]} {
        lassign $enough pitch windows
    }
    if {[llength $windows] < $count} {
        puts "spares: only [llength $windows] windows with logic for $count clusters"
    }
    set windows [lrange [lsort -real -decreasing -index 0 $windows] 0 [expr {$count - 1}]]
    puts [format "spares: grid pitch %.1f um, %d windows with logic" $pitch [llength $windows]]
    return [lmap window $windows { lrange $window 1 2 }]
}

# Each hot group's registers, cut along their longer extent into as many
# parts as the group has clusters; a cluster stands at each part's centroid.
proc spare_hot_points {cells patterns count} {
    set members {}
    foreach cell $cells {
        set name [[lindex $cell 3] getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend members $cell
                break
            }
        }
    }
    if {![llength $members]} {
        error "spares: no cell matches $patterns"
    }
    set xs [lmap cell $members { lindex $cell 0 }]
    set ys [lmap cell $members { lindex $cell 1 }]
    set x_extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_extent [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set members [lsort -real -index [expr {$x_extent >= $y_extent ? 0 : 1}] $members]
    set points {}
    set size [expr {double([llength $members]) / $count}]
    for {set part 0} {$part < $count} {incr part} {
        set slice [lrange $members [expr {int($part * $size)}] [expr {int(($part + 1) * $size) - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $slice {
            set sum_x [expr {$sum_x + [lindex $cell 0]}]
            set sum_y [expr {$sum_y + [lindex $cell 1]}]
        }
        lappend points [list [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}]]
    }
    puts "spares: [llength $members] cells of $patterns, $count clusters"
    return $points
}

# The clock port's net behind a flop, through clock gates and buffers, so
# that a spare flop hangs on the same clock's root and the tree builder
# gives it a leaf of its own.
proc spare_clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            error "spares: no clock port behind [$flop getName]"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        set net [$input getNet]
    }
    return $net
}

proc spare_nearest_flop {flops x y} {
    set best ""
    set best_distance 1e30
    foreach flop $flops {
        lassign $flop flop_x flop_y - inst
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# One cluster in two rows centred on (x, y), each cell in its row's
# orientation, of the kinds and masters in cluster (spare_cluster unless
# given). Legalization later moves the cells to free sites nearby.
proc add_spare_cluster {index x y flops {cluster {}}} {
    if {![llength $cluster]} {
        set cluster $::spare_cluster
    }
    set block [ord::get_db_block]
    set prefix spare_[format %03d $index]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set x_dbu [ord::microns_to_dbu $x]
    set y_dbu [ord::microns_to_dbu $y]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x_dbu && [$box xMax] >= $x_dbu} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    if {[llength $rows] < 2} {
        error "spares: no rows at ($x, $y)"
    }
    set first 0
    for {set i 0} {$i < [llength $rows] - 1} {incr i} {
        if {[lindex $rows $i 0] <= $y_dbu} { set first $i }
    }

    set low [odb::dbNet_create $block ${prefix}_low]
    set reference [spare_nearest_flop $flops $x $y]
    set lines [list [lrange $cluster 0 15] [lrange $cluster 16 end]]
    foreach line $lines offset {0 1} {
        set row [lindex $rows [expr {min($first + $offset, [llength $rows] - 1)}] 1]
        set width 0
        foreach {kind master_name} $line {
            incr width [[[ord::get_db] findMaster $master_name] getWidth]
        }
        set row_box [$row getBBox]
        set cursor [expr {max([$row_box xMin], min($x_dbu - $width / 2, [$row_box xMax] - $width))}]
        set cursor [expr {$cursor - ($cursor - [$row_box xMin]) % $site_width}]
        foreach {kind master_name} $line {
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor [lindex [$row getOrigin] 1]
            $inst setPlacementStatus PLACED
            incr cursor [$master getWidth]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "tie" && $pin eq "L"} {
                    $iterm connect $low
                } elseif {$kind eq "flop" && $pin eq "CLK"} {
                    $iterm connect [spare_clock_root $reference]
                } elseif {$kind eq "flop" && $pin eq "SE"} {
                    $iterm connect [[$reference findITerm SE] getNet]
                } elseif {$kind eq "flop" && $pin eq "SI"} {
                    continue
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            # The scan flop stays free, because the tree builder must
            # buffer its clock and the chains take its scan input.
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
    }
    $low setDoNotTouch 1
}

# Adds the clusters over the boxes, in microns: spare_share percent of the
# level's cells in spares, spare_hot_share of the clusters at the groups of
# spare_hot_logic, shared equally, and the rest on the grid.
proc add_spares {boxes} {
    set cells [spare_logic_cells]
    set cluster_size [expr {[llength $::spare_cluster] / 2}]
    set total [expr {int(ceil($::spare_share / 100.0 * [llength $cells] / $cluster_size))}]
    set groups [llength $::spare_hot_logic]
    set per_group [expr {int(round($total * $::spare_hot_share / $groups))}]
    set grid [expr {$total - $per_group * $groups}]
    puts "spares: [llength $cells] cells, $total clusters of $cluster_size: $grid on the grid, $per_group at each of $groups groups"

    set points [spare_grid $cells $boxes $grid]
    foreach patterns $::spare_hot_logic {
        lappend points {*}[spare_hot_points $cells $patterns $per_group]
    }
    set flops {}
    foreach cell $cells {
        if {[string match SDFH* [[[lindex $cell 3] getMaster] getName]]} {
            lappend flops $cell
        }
    }
    set index 0
    foreach point $points {
        add_spare_cluster $index {*}$point $flops
        incr index
    }
    global_connect
    puts "spares: [llength $points] clusters, [expr {[llength $points] * $cluster_size}] cells"
}

# Clusters at points {x y} in microns of a placed and repaired level,
# numbered after the clusters that it has, each without a flop and with a
# strong buffer that repeats a long wire. Every other cell is locked while
# they are legalized, so that they take free sites nearby and nothing else
# moves.
proc add_repeater_spares {points} {
    set cluster {}
    foreach {kind master_name} $::spare_cluster {
        if {$kind ne "flop"} { lappend cluster $kind $master_name }
    }
    lappend cluster repeat BUFx6f_ASAP7_75t_L
    set block [ord::get_db_block]
    set index 0
    set locked {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_tie$} [$inst getName]]} { incr index }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach point $points {
        add_spare_cluster $index {*}$point {} $cluster
        incr index
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    puts "spares: [llength $points] clusters without a flop at $points"
}
