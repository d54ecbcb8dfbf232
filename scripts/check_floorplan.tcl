# Holds a placed level to its floorplan and scan targets: utilization, macro
# halos, edge and orientation, pin sides, routing layers and scan chains

source flow/lib/common.tcl
source flow/lib/checks.tcl
set checked_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "detail"}]
read_db $build_dir/$checked_stage.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

# utilization at placement: at or under the final target, which the clock
# tree and repairs still add to, and no more than 10 points under it
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "utilization %.1f%%, target %.1f%%" $utilization $utilization_target]
if {$utilization > $utilization_target || $utilization < $utilization_target - 10} {
    fault [format "utilization %.1f%% outside %.1f to %.1f%%" $utilization \
        [expr {$utilization_target - 10}] $utilization_target]
}

# macro halos: no standard cell within the halo of a macro
set halo [ord::microns_to_dbu $macro_halo]
set macros [block_macros]
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
            fault "[$inst getName] lies in the halo of [$macro getName]"
            break
        }
    }
}

# macro edge and orientation: each stands on its edge, and its pins face a
# macro whose pins face back, with only logic between them
proc pin_side {macro} {
    set box [$macro getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        return [expr {([$pin xMin] + [$pin xMax]) / 2 < $middle ? "west" : "east"}]
    }
    return none
}
foreach macro $macros {
    set box [$macro getBBox]
    switch $macro_edge {
        north { set gap [expr {[$core yMax] - [$box yMax]}] }
        south { set gap [expr {[$box yMin] - [$core yMin]}] }
    }
    if {$gap > 2 * $halo} {
        fault "[$macro getName] stands [format %.2f [microns $gap]] um off the $macro_edge edge"
    }
    set side [pin_side $macro]
    set partner ""
    foreach other $macros {
        if {$other eq $macro} continue
        set obox [$other getBBox]
        if {$side eq "east" && [$obox xMin] >= [$box xMax] && [pin_side $other] eq "west"} {
            if {$partner eq "" || [$obox xMin] < [[$partner getBBox] xMin]} { set partner $other }
        }
        if {$side eq "west" && [$obox xMax] <= [$box xMin] && [pin_side $other] eq "east"} {
            if {$partner eq "" || [$obox xMax] > [[$partner getBBox] xMax]} { set partner $other }
        }
    }
    if {$partner eq ""} {
        fault "[$macro getName] ([$macro getOrient]) has its pins on the $side with no facing macro"
        continue
    }
    foreach other $macros {
        if {$other in [list $macro $partner]} continue
        set obox [$other getBBox]
        set pbox [$partner getBBox]
        set low [expr {min([$box xMax], [$pbox xMax])}]
        set high [expr {max([$box xMin], [$pbox xMin])}]
        if {[$obox xMin] < $high && [$obox xMax] > $low} {
            fault "[$other getName] stands between [$macro getName] and [$partner getName]"
        }
    }
}

# pin sides, the inner corner and the clock at the middle of its side
proc port_side {bterm die} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $side
            set nearest $distance
        }
    }
    return [list $best $x $y]
}
set reach [ord::microns_to_dbu $corner_reach]
set corner_x [expr {"east" in $inner_corner ? [$die xMax] : [$die xMin]}]
set corner_y [expr {"north" in $inner_corner ? [$die yMax] : [$die yMin]}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [port_side $bterm $die] side x y
    foreach {pattern wanted} $pin_sides {
        if {[string match $pattern $name]} {
            if {$side ne $wanted} { fault "$name is on the $side edge, not the $wanted" }
            break
        }
    }
    foreach pattern $corner_pins {
        if {[string match $pattern $name]
            && abs($x - $corner_x) + abs($y - $corner_y) > $reach} {
            fault "$name lies over $corner_reach um from the [join $inner_corner -] corner"
            break
        }
    }
}
lassign [port_side [$block findBTerm clk] $die] side x y
if {$side in {east west}} {
    set offset [expr {abs($y - ([$die yMin] + [$die yMax]) / 2) / double([$die dy])}]
} else {
    set offset [expr {abs($x - ([$die xMin] + [$die xMax]) / 2) / double([$die dx])}]
}
if {$side ne $clock_side || $offset > 0.1} {
    fault "clk is not at the middle of the $clock_side edge"
}

# routing layers: the settings and every pin and supply wire keep to the
# specification's top layer
set limits [read [set channel [open signoff/$level.limits.toml]]]
close $channel
regexp {top_layer\s*=\s*"(M[0-9]+)"} $limits -> limit_layer
set limit_level [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]
if {[[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel] > $limit_level} {
    fault "the flow routes up to $top_routing_layer, over $limit_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                fault "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
                fault "[$net getName] has supply wires on [$layer getName]"
                break
            }
        }
    }
}

# scan: every flop is a scan flop, and each chain runs from its scan_in bit
# to its scan_out bit through at most 400 flops
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {![string match SDF* [$master getName]]} {
        fault "[$inst getName] ([$master getName]) is no scan flop"
        continue
    }
    dict set flops [$inst getName] 0
}
# Repair may put buffers between one flop and the next, so a shift step is
# followed through buffers and inverters.
proc shift_targets {net} {
    set inputs {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list $inputs $ports]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set ends 0
    set last "the port"
    while {$net ne "NULL"} {
        lassign [shift_targets $net] inputs ports
        if {"scan_out\[$chain\]" in $ports} { set ends 1 }
        if {[llength $inputs] != 1} {
            if {[llength $inputs] > 1} { fault "chain $chain forks after $length flops" }
            break
        }
        set next [lindex $inputs 0]
        if {[dict exists $flops [$next getName]] && [dict get $flops [$next getName]]} {
            fault "chain $chain loops at [$next getName]"
            break
        }
        dict set flops [$next getName] 1
        set last [$next getName]
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$ends} {
        fault "chain $chain does not reach scan_out\[$chain\], it stops after $last"
    }
    if {$length > 400} {
        fault "chain $chain holds $length flops, over 400"
    }
    puts "chain $chain: $length flops"
}
set loose [lmap {name on} $flops { if {$on} continue; set name }]
if {[llength $loose]} {
    fault "[llength $loose] flops are on no chain, such as [lrange $loose 0 2]"
}

if {[llength $faults]} {
    error "floorplan check: [llength $faults] faults"
}
puts "floorplan check: passed"
