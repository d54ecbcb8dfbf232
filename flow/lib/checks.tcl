# Checks that stop a step: illegal macros, open supplies, unconstrained paths

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc block_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Every macro is fixed inside the core, overlaps no other macro, and has the
# centres of its signal pins on the routing tracks of their layers.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults {}
    set macros [block_macros]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
                && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            set mpin [lindex [[$iterm getMTerm] getMPins] 0]
            set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
            set grid [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                set tracks [$grid getGridY]
            } else {
                set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set tracks [$grid getGridX]
            }
            if {$centre ni $tracks} {
                lappend faults "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
                break
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros:\n  [join $faults "\n  "]"
    }
    puts "macros: [llength $macros] fixed, inside the core, on track"
}

# Every supply pin is on its net, and each supply net holds together.
proc check_supplies {args} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
    puts "supplies: every supply pin connected, VDD and VSS whole"
}

# check_setup finds no unclocked register, port without delay or untimed endpoint.
proc check_constrained {report} {
    check_setup -verbose > $report
    set text [string trim [read [set channel [open $report]]]]
    close $channel
    if {$text ne ""} {
        error "constraints leave gaps, see $report:\n[join [lrange [split $text \n] 0 9] \n]"
    }
    puts "constraints: every endpoint constrained"
}
