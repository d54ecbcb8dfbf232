# Wire estimates of a routed top against the flow's extraction and sign-off's

set ::clock_tree_built 1
source flow/lib/common.tcl
set database [expr {$stage ne "" ? $stage : "final"}]
set long_count 40
set path_count 20

# inputs
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
    error "wire model: SPEF must name sign-off's SS extraction"
}
set signoff_spef $::env(SPEF)
set flow_spef $build_dir/final.spef
set fragment [expr {[info exists ::env(WIRE_MODEL)] ? $::env(WIRE_MODEL) : ""}]
foreach file [concat $build_dir/$database.odb $flow_spef $signoff_spef $fragment] {
    if {![file exists $file]} {
        error "wire model: $file not found"
    }
}

read_db $build_dir/$database.odb
set block [ord::get_db_block]

# wire values of the estimates
# A fragment sets wire_layer_rc (layer, then resistance and capacitance per
# um), wire_signal_rc and wire_clock_rc, in the units of setRC.tcl.
set_wire_values
if {$fragment ne ""} {
    source $fragment
    foreach {layer values} $wire_layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
    set_wire_rc -signal -resistance [lindex $wire_signal_rc 0] -capacitance [lindex $wire_signal_rc 1]
    set_wire_rc -clock -resistance [lindex $wire_clock_rc 0] -capacitance [lindex $wire_clock_rc 1]
    puts "wire model: estimates with the values of $fragment"
} else {
    puts "wire model: estimates with the flow's values"
}

# Sign-off reads its extraction before the constraints, whose port delays
# count from the mean clock arrival. The same order is kept here, and those
# delays then stay fixed for every model.
read_spef $signoff_spef
read_constraints $constraints_dir/$level.sdc

# longest signal nets
set routed {}
foreach db_net [$block getNets] {
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} continue
    lappend routed [list $db_net [[$db_net getWire] getLength]]
}
set selected {}
foreach entry [lsort -integer -decreasing -index 1 $routed] {
    set net [sta::db_net_to_sta [lindex $entry 0]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] && [sta::is_clock [lindex $drivers 0]]} continue
    dict set selected [get_full_name $net] long
    if {[dict size $selected] == $long_count} break
}

# nets of the worst setup paths
set paths [lrange [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack] 0 $path_count-1]
foreach path $paths {
    foreach point [get_property $path points] {
        set name [get_full_name [get_nets -of_objects [get_property $point pin]]]
        if {![dict exists $selected $name]} {
            dict set selected $name path
        } elseif {[dict get $selected $name] eq "long"} {
            dict set selected $name both
        }
    }
}
puts [format "wire model: %d nets, the %d longest signal nets and those of the %d worst setup paths" \
    [dict size $selected] $long_count [llength $paths]]

# Every net must be in both extractions, because a net that read_spef does
# not find keeps the estimate it had.
proc spef_nets {file} {
    set map {}
    set found {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] ne "*"} continue
        if {[regexp {^\*D_NET (\S+)} $line -> key]} {
            set name [expr {[dict exists $map $key] ? [dict get $map $key] : $key}]
            dict set found [regsub -all {\\(.)} $name {\1}] 1
        } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
            dict set map $key $name
        }
    }
    close $channel
    return $found
}

foreach file [list $flow_spef $signoff_spef] {
    set found [spef_nets $file]
    set missing {}
    foreach name [dict keys $selected] {
        if {![dict exists $found $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "wire model: $file lacks [llength $missing] of the nets: [lrange $missing 0 9]"
    }
}

# routed length by layer, um
proc layer_lengths {name} {
    set db_net [[ord::get_db_block] findNet $name]
    if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} {
        error "wire model: no routed net $name"
    }
    set lengths {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$db_net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    dict map {layer length} $lengths { ord::dbu_to_microns $length }
}

foreach name [dict keys $selected] {
    set lengths [layer_lengths $name]
    set total [tcl::mathop::+ {*}[dict values $lengths]]
    set layers {}
    foreach {layer length} [lsort -stride 2 -index 1 -real -decreasing $lengths] {
        if {$total > 0 && $length >= 0.1 * $total} {
            lappend layers [format "%s:%.0f" $layer [expr {100.0 * $length / $total}]]
        }
    }
    dict set routed_length $name $total
    dict set dominant $name [join $layers " "]
}

# cap (fF), resistance (ohm), worst sink slew and wire delay (ps) of a net,
# and the sink of that slew
proc net_figures {name} {
    set net [sta::db_net_to_sta [[ord::get_db_block] findNet $name]]
    set drivers {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            lappend drivers $pin
        } else {
            lappend loads $pin
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            lappend drivers $port
        } else {
            lappend loads $port
        }
    }
    set slew none
    set delay none
    set sink none
    foreach load $loads {
        set value [get_property $load slew_max]
        if {[string is double -strict $value] && $value > 0 && ($slew eq "none" || $value > $slew)} {
            set slew $value
            set sink [get_full_name $load]
        }
        foreach driver $drivers {
            foreach edge [get_timing_edges -from $driver -to $load] {
                foreach key {delay_max_rise delay_max_fall} {
                    set value [get_property $edge $key]
                    if {[string is double -strict $value] && ($delay eq "none" || $value > $delay)} {
                        set delay $value
                    }
                }
            }
        }
    }
    list [get_property $net capacitance] [rsz::sum_parasitic_network_resist $net] $slew $delay $sink
}

proc record {model} {
    foreach name [dict keys $::selected] {
        dict set ::figures $model $name [net_figures $name]
    }
    dict set ::setup $model [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

record signoff

# placement estimate
estimate_parasitics -placement
record placement

# global-route estimate
# A routed database holds no global routes, so the detailed wires are
# dropped from this session's copy and the nets routed again with the
# flow's layers and reserve. Nothing is written back.
set guided 0
foreach db_net [$block getNets] {
    if {[llength [$db_net getGuides]]} {
        set guided 1
        break
    }
}
if {$guided} {
    foreach name [dict keys $selected] {
        if {![llength [[$block findNet $name] getGuides]]} {
            error "wire model: $database.odb holds no global route of $name"
        }
    }
    puts "wire model: global routes of $database.odb"
} else {
    foreach db_net [$block getNets] {
        if {![$db_net isSpecial] && [$db_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$db_net getWire]
        }
    }
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
    set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
    global_route
    puts "wire model: $database.odb holds no global routes, so they are made in this session"
}
estimate_parasitics -global_routing
record global

# the flow's extraction
read_spef $flow_spef
record extracted

# per net
set models {placement global extracted signoff}
puts "wire model: columns P placement estimate, G global-route estimate, X the flow's extraction, S sign-off"
puts [format "%-44s %-5s %7s %-16s %-31s %-31s %-31s %s" net set um layers \
    "cap fF (P G X S)" "res ohm (P G X S)" "slew ps (P G X S)" "delay ps (P G X S)"]
dict for {name group} $selected {
    set line [format "%-44s %-5s %7.1f %-16s" $name $group [dict get $routed_length $name] [dict get $dominant $name]]
    foreach column {0 1 2 3} digits {2 0 1 1} {
        set values {}
        foreach model $models {
            set value [lindex [dict get $figures $model $name] $column]
            lappend values [expr {$value eq "none" ? "n/a" : [format %.${digits}f $value]}]
        }
        append line " " [format "%-31s" [join $values " "]]
    }
    puts [string trimright $line]
}

# ratios against sign-off
proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
        return [lindex $sorted $middle]
    }
    expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}
}

proc ratios {model names} {
    set text ""
    foreach column {0 2} label {cap slew} {
        set ratios {}
        foreach name $names {
            set value [lindex [dict get $::figures $model $name] $column]
            set reference [lindex [dict get $::figures signoff $name] $column]
            if {$value ne "none" && $reference ne "none" && $reference > 0} {
                lappend ratios [expr {$value / $reference}]
            }
        }
        if {![llength $ratios]} {
            error "wire model: no $label of $model to compare with sign-off"
        }
        set sorted [lsort -real $ratios]
        append text [format " %s median %.3f low %.3f high %.3f (%d nets)" $label \
            [median $ratios] [lindex $sorted 0] [lindex $sorted end] [llength $ratios]]
    }
    return $text
}

set long_nets [dict keys [dict filter $selected script {name group} { expr {$group ne "path"} }]]
foreach model $models {
    puts [format "wire model: %-9s all%s setup %.1f ps" $model [ratios $model [dict keys $selected]] [dict get $setup $model]]
    puts [format "wire model: %-9s long%s" $model [ratios $model $long_nets]]
}

# the net of sign-off's worst sink slew
set worst ""
dict for {name group} $selected {
    set slew [lindex [dict get $figures signoff $name] 2]
    if {$slew ne "none" && ($worst eq "" || $slew > [lindex [dict get $figures signoff $worst] 2])} {
        set worst $name
    }
}
if {$worst eq ""} {
    error "wire model: no sink slew under sign-off's extraction"
}
set line "wire model: worst slew net $worst ([lindex [dict get $figures signoff $worst] 4])"
foreach model $models {
    set slew [lindex [dict get $figures $model $worst] 2]
    append line " $model " [expr {$slew eq "none" ? "n/a" : [format %.1f $slew]}]
}
puts "$line ps"
