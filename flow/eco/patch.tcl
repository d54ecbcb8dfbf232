# Functional ECO on the routed 1.0 top: the patched cones, the new counter,
# its scan, repair on the touched nets, incremental routing and fill

set corners {SS FF}
set ::clock_tree_built 1
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/report.tcl
set start_dir $build_dir
set build_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
file mkdir $build_dir/reports

read_db $start_dir/final.odb
set_wire_values
read_constraints $constraints_dir/$level.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# start state
remove_fillers
set start_cells [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# routing layers and guides of the start database
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
global_route -allow_congestion
global_route -start_incremental

# edits
set removed_cells {}
set touched_nets [dict create]
set new_cells {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] $net
    }
}

# The database keeps the brackets of a name from the netlist escaped, so new
# names are escaped the same way.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_net {name} {
    set name [db_name $name]
    if {[$::block findNet $name] ne "NULL"} {
        error "ECO net $name exists already"
    }
    touch [odb::dbNet_create $::block $name]
}

proc eco_inst {master_name name x y} {
    set name [db_name $name]
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "ECO cell $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
}

proc eco_connect {inst_name pin kind target} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    switch $kind {
        net {
            set net [$::block findNet $target]
        }
        port {
            set net [[$::block findBTerm $target] getNet]
        }
        default {
            error "$inst_name/$pin: no connection of kind $kind"
        }
    }
    if {$net eq "NULL"} {
        error "$inst_name/$pin: no net $target"
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc eco_remove {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        touch $net
    }
    lappend ::removed_cells $name
    odb::dbInst_destroy $inst
}

source $build_dir/patch/edits.tcl

# nets left with no pin
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched_nets $name
    } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}
puts "eco: [llength $new_cells] cells added, [dict size $touched_nets] nets touched by the edits"

# A new clock gate's output is a clock net like the old gates' outputs, so
# repair leaves it alone.
foreach inst $new_cells {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        [[$inst findITerm GCLK] getNet] setSigType CLOCK
    }
}

# The new flops' scan enable is the one that their neighbours in the chain
# use, and they are stitched into the chain after placement.
set new_flops {}
foreach inst $new_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}

# placement of the new cells only
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement
check_placement -verbose

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

# A new clock gate drives its flops through one clock buffer, of the cell
# that the nearest old gate drives, so that the flops' clock keeps the slew
# of the tree that the tree builder made for the old gates.
proc clock_buffer_master {gate} {
    lassign [$gate getLocation] x y
    set best ""
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::new_cells $inst] >= 0} continue
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set loads {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} continue
        set master [[[lindex $loads 0] getInst] getMaster]
        if {![string match BUF* [$master getName]]} continue
        set gap [distance $inst $x $y]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $master]
        }
    }
    if {$best eq ""} {
        error "no old clock gate drives a single clock buffer"
    }
    return [lindex $best 1]
}

foreach gate $new_cells {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {![llength $sinks]} continue
    set prefix [string range [$gate getName] 0 [string last . [$gate getName]]]
    set buffer [odb::dbInst_create $block [clock_buffer_master $gate] ${prefix}clock_buffer]
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    set leaf [odb::dbNet_create $block ${prefix}clock_leaf]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $leaf
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    touch $leaf
    puts "eco: [$buffer getName] ([[$buffer getMaster] getName]) drives [llength $sinks] flops"
}
global_connect
detailed_placement
check_placement -verbose

# chains of the top on clk
set chain_limit 400
set top_clk_chains {}
for {set chain 28} {$chain <= 45} {incr chain} {
    lappend top_clk_chains $chain
}

# The shift path from a flop to the next may pass hold buffers.
proc scan_successor {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
                if {[regexp {^(BUF|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next_nets [$output getNet]
                        }
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return $bterm
                }
            }
        }
        set nets $next_nets
    }
    return ""
}

# hold buffers of the old shift path, which no longer has a load
proc remove_unloaded_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} return
            set driver [$iterm getInst]
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        lappend ::removed_cells [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        touch $input
        set net $input
    }
}

proc chain_members {chain} {
    set members {}
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set pin [scan_successor $net]
        if {$pin eq "" || [string match *dbBTerm* $pin]} break
        set next [$pin getInst]
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
    return $members
}

if {[llength $new_flops]} {
    set sum_x 0
    set sum_y 0
    foreach flop $new_flops {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $new_flops]}]
    set center_y [expr {$sum_y / [llength $new_flops]}]

    # the chain member nearest the new flops, in a chain with room for them
    set best ""
    foreach chain $top_clk_chains {
        set members [chain_members $chain]
        if {[llength $members] + [llength $new_flops] > $chain_limit} continue
        foreach member $members {
            set gap [distance $member $center_x $center_y]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $chain $member [llength $members]]
            }
        }
    }
    if {$best eq ""} {
        error "no top clk chain has room for [llength $new_flops] more flops"
    }
    lassign $best - chain after length

    # new flops in a serpentine over their rows, from the member's side
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set order {}
    foreach flop $new_flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $row_height}]
        lappend order [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set order [lsort -integer -index 1 $order]
    set order [lsort -integer -index 0 $order]

    # splice: after -> new flops -> the member's old successor
    set output [[$after findITerm QN] getNet]
    set successor [scan_successor $output]
    if {$successor eq ""} {
        error "no shift path after [$after getName]"
    }
    set old_shift [$successor getNet]
    set scan_enable [[$after findITerm SE] getNet]
    set net $output
    foreach item $order {
        set flop [lindex $item 2]
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect $net
        touch $net
        set net [[$flop findITerm QN] getNet]
    }
    touch $scan_enable
    $successor disconnect
    $successor connect $net
    touch $net
    if {$old_shift ne $output} {
        remove_unloaded_buffers $old_shift
    }
    puts "eco: [llength $new_flops] flops stitched into chain $chain after [$after getName], now [expr {$length + [llength $new_flops]}] flops"
}

# repair on the touched nets only
# Every start cell and untouched net is kept as it is, so repair can only
# size the new cells and buffer the nets that the edits changed.
estimate_parasitics -global_routing
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend new_cells $inst
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# start cells back to their own status; a moved one fails the ECO
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setDoNotTouch 0
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [dict get $start_cells $name]
        if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
            lappend moved $name
        }
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
if {[llength $moved]} {
    error "[llength $moved] start cells moved, such as [lrange $moved 0 4]"
}
puts "eco: [llength $new_cells] cells added in all"

# touched nets are routed anew
set rerouted 0
dict for {name net} $touched_nets {
    if {[$block findNet $name] eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"

# The route, fill and final views follow flow/lib/droute.tcl and final.tcl,
# which stay as they built release 1.0.
set violation_report $build_dir/reports/eco_droute_violations.rpt
detailed_route \
    -output_drc $violation_report \
    -droute_end_iter $route_iterations \
    -verbose 1 \
    {*}[tool_options droute]
set violations 0
if {[file exists $violation_report]} {
    set channel [open $violation_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "router violations: $violations"
if {$violations} {
    error "detailed route left $violations violations, see $violation_report"
}

# fill and final views
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage final
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_stage final none
report_clock_tree $build_dir/reports/final_clock.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -format end \
    > $build_dir/reports/final_setup_SS.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format end \
    > $build_dir/reports/final_hold_FF.txt
