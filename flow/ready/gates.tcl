# Ready pins gated by their synchronized resets, as edits on free spares of a
# routed top
#
# Each ready pin is driven by a port buffer. A free AO22 spare goes in front
# of that buffer: one input of its first pair takes the buffer's old input
# net, the other the synchronized reset, and its output drives the buffer.
# The second pair stays on the cluster's tie-low net, so the gate is an AND.
# The reset is taken from the net of its buffer tree, in the right
# polarity, that reaches the gate first, counting the tree's own arrival and
# about 0.4 ps for each micron of new wire. Only nets within 50 um of the
# gate are taken, because a longer unbuffered branch breaks the slew limit.

set corners {SS FF}
set ::clock_tree_built 1
source flow/lib/common.tcl
source flow/metal/timing.tcl
set change_dir $::env(METAL_DIR)
file mkdir $change_dir/patch

read_db $build_dir/final.odb
set_wire_values
read_constraints $constraints_dir/$level.sdc
read_spef $build_dir/final.spef
set block [ord::get_db_block]
set wire_ps_per_um 0.4
set branch_limit_um 50

set gated_pins {
    fan_ready     u_reset.u_core_sync.stage2*
    s_axi_awready u_reset.u_config_sync.stage2*
    s_axi_wready  u_reset.u_config_sync.stage2*
    s_axi_arready u_reset.u_config_sync.stage2*
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {from to} {
    ord::dbu_to_microns [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# latest arrival at a pin at SS, in ps, from the worst path through it
proc arrival_ps {pin_name} {
    set pin [pin_object $pin_name]
    foreach end [find_timing_paths -through $pin -path_delay max -scenes SS -group_path_count 1 -endpoint_path_count 1] {
        foreach point [get_property $end points] {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                return [get_property $point arrival]
            }
        }
    }
    error "no timed path through $pin_name"
}

# Nets that carry the synchronized reset itself (active low), found from the
# second stage's QN through buffers and inverters. Each is {net driver_pin}.
proc reset_nets {flop_pattern} {
    set flops [lsearch -all -inline -glob [lmap inst [$::block getInsts] { $inst getName }] $flop_pattern]
    if {[llength $flops] != 1} {
        error "expected one synchronizer flop $flop_pattern, found [llength $flops]"
    }
    set flop [$::block findInst [lindex $flops 0]]
    set net [[$flop findITerm QN] getNet]
    set found {}
    set queue [list [list $net 1]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {!$inverted} {
            lappend found [list $net [iterm_name [output_iterm $net]]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^spare_} [$inst getName]]} continue
            if {[regexp {^(BUF|HB)} $master]} {
                set flip 0
            } elseif {[regexp {^INV} $master]} {
                set flip 1
            } else {
                continue
            }
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
            }
        }
    }
    if {![llength $found]} {
        error "no net carries the reset of $flop_pattern in its own polarity"
    }
    return $found
}

# free AO22 spares: every input tied low and the output open
proc free_gates {} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_\d{3}_ao22$} [$inst getName]]} continue
        if {[[$inst findITerm Y] getNet] ne "NULL"} continue
        set free 1
        foreach pin {A1 A2 B1 B2} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || ![regexp {^spare_\d{3}_low$} [$net getName]]} {
                set free 0
            }
        }
        if {$free} {
            lappend gates $inst
        }
    }
    return $gates
}

set free [free_gates]
set edits {}
set nets {}
set summary {}
foreach {port flop_pattern} $gated_pins {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set buffer [output_iterm $port_net]
    if {$buffer eq "NULL" || ![regexp {^BUF} [[[$buffer getInst] getMaster] getName]]} {
        error "$port is not driven by a buffer"
    }
    set buffer_inst [$buffer getInst]
    set buffer_input [$buffer_inst findITerm A]
    set input_net [$buffer_input getNet]
    set driver_place [center $buffer_inst]

    # the free gate nearest the port buffer
    set best {}
    foreach gate $free {
        set distance [distance_um [center $gate] $driver_place]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $gate $distance]
        }
    }
    if {$best eq {}} {
        error "no free AO22 spare left for $port"
    }
    lassign $best gate gate_distance
    set free [lsearch -all -inline -not -exact $free $gate]
    set gate_name [$gate getName]
    set gate_place [center $gate]

    # the reset net that reaches the gate first, among those near it
    set best {}
    foreach candidate [reset_nets $flop_pattern] {
        lassign $candidate net pin
        set inst [[output_iterm $net] getInst]
        set distance [distance_um [center $inst] $gate_place]
        if {$distance > $branch_limit_um} continue
        set arrival [arrival_ps $pin]
        set cost [expr {$arrival + $wire_ps_per_um * $distance}]
        if {$best eq {} || $cost < [lindex $best 1]} {
            set best [list $net $cost $arrival $distance]
        }
    }
    if {$best eq {}} {
        error "no net of the reset of $flop_pattern within $branch_limit_um um of $gate_name"
    }
    lassign $best reset_net cost arrival reset_distance
    set inner ${gate_name}_out
    set buffer_name [$buffer_inst getName]

    lappend edits "metal_net $inner"
    lappend edits "metal_disconnect $buffer_name A"
    lappend edits "metal_connect $buffer_name A $inner"
    lappend edits "metal_disconnect $gate_name A1"
    lappend edits "metal_connect $gate_name A1 [$input_net getName]"
    lappend edits "metal_disconnect $gate_name A2"
    lappend edits "metal_connect $gate_name A2 [$reset_net getName]"
    lappend edits "metal_connect $gate_name Y $inner"
    lappend nets $inner [$input_net getName] [$reset_net getName] [[[$gate findITerm B1] getNet] getName]
    lappend summary [format "%-14s buffer %-26s gate %s %.1f um away, reset net %s %.1f um from the gate, arriving %.1f ps" \
        $port $buffer_name $gate_name $gate_distance [$reset_net getName] $reset_distance $arrival]
}

set channel [open $change_dir/patch/edits.tcl w]
puts $channel "# ready pins gated by their resets, written by flow/ready/gates.tcl"
puts $channel [join $edits \n]
close $channel
set channel [open $change_dir/nets.txt w]
puts $channel [join [lsort -unique $nets] \n]
close $channel
set channel [open $change_dir/patch/summary.txt w]
puts $channel [join $summary \n]
close $channel
foreach line $summary {
    puts "ready: $line"
}
