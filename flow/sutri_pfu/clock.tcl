# sutri_pfu clock trees and timing repair at SS and FF

set corners {SS FF}
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/chains.tcl
source flow/lib/vt.tcl
source flow/lib/report.tcl
load_stage detail

# The tree builder reads each partition's insertion delay from the
# max_clock_tree_path and min_clock_tree_path arcs of its timing view, so the
# partitions' clk pins are driven that much ahead of the top's registers.
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size \
    {*}[tool_options cts]
set ::clock_tree_built 1
order_chains_by_clock_leaf
estimate_parasitics -placement
read_constraints $constraints_dir/$level.sdc

# insertion delay of a partition pin, from its view
proc view_insertion {pin corner} {
    global view_dirs
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set channel [open [dict get $view_dirs $master]/${master}_$corner.lib]
    set text [read $channel]
    close $channel
    set slew [get_property $pin slew_max]
    set delays {}
    foreach side {min max} {
        set arc [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $side]
        if {![regexp $arc $text -> template values]} {
            error "no ${side}_clock_tree_path in the $corner view of $master"
        }
        set table [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
        regexp $table $text -> index
        set xs [split $index ,]
        set ys [split $values ,]
        set delay [lindex $ys end]
        for {set i 1} {$i < [llength $xs]} {incr i} {
            set x0 [lindex $xs $i-1]
            set x1 [lindex $xs $i]
            if {$slew <= $x1 || $i == [llength $xs] - 1} {
                set y0 [lindex $ys $i-1]
                set y1 [lindex $ys $i]
                set delay [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend delays $delay
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

# partition clock arrival against the top's registers
proc check_partition_clocks {limit} {
    global corners
    foreach corner $corners {
        set mean [mean_clock_arrival clk $corner]
        foreach inst [block_macros] {
            set master [[$inst getMaster] getName]
            if {[string match fakeregfile* $master]} {
                set pins [get_pins [$inst getName]/*clk]
                set insertion 0.0
            } else {
                set pins [get_pins [$inst getName]/clk]
            }
            foreach pin $pins {
                if {![string match fakeregfile* $master]} {
                    set insertion [view_insertion $pin $corner]
                }
                set arrival [clock_arrival $pin $corner]
                set offset [expr {$arrival + $insertion - $mean}]
                puts [format "clock: %s %-32s pin %6.1f + insertion %5.1f = %+6.1f ps from the registers' mean" \
                    $corner [get_full_name $pin] $arrival $insertion $offset]
                if {abs($offset) > $limit} {
                    error [format "clock: %s at %s is %.1f ps from the mean" [get_full_name $pin] $corner $offset]
                }
            }
        }
    }
}

# cfg_clk against clk
# Both trees are balanced on their own, and cfg_clk's reaches its registers
# far earlier. A chain of buffers right behind the cfg_clk pin delays the
# whole tree, one buffer at a time, until its mean meets clk's at SS.
proc clock_root_net {clock} {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    [[ord::get_db_block] findBTerm [get_full_name $port]] getNet
}

proc balance_clock {clock reference buffer} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
    lassign [$bterm getFirstPinLocation] - x y
    set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 2.0}]]
    set step 0.0
    set count 0
    set gap [expr {[mean_clock_arrival $reference SS] - [mean_clock_arrival $clock SS]}]
    while {$gap > $step / 2 && $count < 40} {
        insert_buffer -buffer_cell $buffer -net [[clock_root_net $clock] getName] -location $location \
            -buffer_name ${clock}_delay -net_name ${clock}_delay
        estimate_parasitics -placement
        incr count
        set next [expr {[mean_clock_arrival $reference SS] - [mean_clock_arrival $clock SS]}]
        set step [expr {$gap - $next}]
        set gap $next
    }
    foreach corner {SS FF} {
        puts [format "clock: %s %s mean %.1f ps, %s mean %.1f ps, %d delay buffers" $corner \
            $clock [mean_clock_arrival $clock $corner] $reference [mean_clock_arrival $reference $corner] $count]
    }
}
balance_clock cfg_clk clk $clock_delay_buffer

# Registers that the port budgets count on, with the clock of each port.
proc port_registers {} {
    set found {}
    foreach clock {clk cfg_clk} {
        set ports {}
        foreach port [all_inputs] {
            set name [get_full_name $port]
            if {$name in {clk cfg_clk rst_n cfg_rst_n scan_en test_mode}} continue
            lappend ports $port
        }
        foreach port [concat $ports [all_outputs]] {
            set name [get_full_name $port]
            if {[get_property $port direction] eq "input"} {
                set ends [get_fanout -from $port -endpoints_only -flat]
            } else {
                set ends [get_fanin -to $port -startpoints_only -flat]
            }
            foreach pin $ends {
                set cell [get_cells -of_objects $pin]
                if {![get_property $cell is_sequential] || [get_property $cell is_macro]
                    || [string match ICG* [get_property $cell ref_name]]} continue
                foreach clock_pin [get_pins -quiet [get_full_name $cell]/CLK] {
                    dict set found [get_full_name $clock_pin] $name
                }
            }
        }
    }
    return $found
}

proc report_port_registers {file} {
    set registers [port_registers]
    set channel [open $file w]
    set worst 0.0
    foreach corner {SS FF} {
        set means [dict create clk [mean_clock_arrival clk $corner] cfg_clk [mean_clock_arrival cfg_clk $corner]]
        foreach {name port} $registers {
            set pin [get_pins $name]
            set clock [expr {[string match s_axi* $port] || [string match *cfg* $name] ? "cfg_clk" : "clk"}]
            foreach candidate {clk cfg_clk} {
                if {![catch {clock_arrival $pin $corner $candidate} arrival]} {
                    set clock $candidate
                    break
                }
            }
            set offset [expr {$arrival - [dict get $means $clock]}]
            set worst [expr {max($worst, abs($offset))}]
            puts $channel [format "%s %-8s %+6.1f %-60s %s" $corner $clock $offset $name $port]
        }
    }
    close $channel
    puts [format "clock: %d registers on port paths, worst %.1f ps from their clock's mean" [dict size $registers] $worst]
    return $worst
}

# queue macros
# The tree clocks the queue macros 20 to 45 ps ahead of the registers. A
# buffer in front of both clock pins of a macro at a time brings each one
# back to within half a buffer of the mean, so their write inputs need no
# hold buffers.
proc delay_clock_pins {pins buffer} {
    set step 0.0
    set count 0
    while {$count < 8} {
        set offset [expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin SS }]] / [llength $pins]
            - [mean_clock_arrival clk SS]}]
        if {$offset > -$step / 2 || $offset > -10.0} break
        insert_buffer -buffer_cell $buffer -load_pins $pins -load_pins_on_diff_nets \
            -buffer_name clock_delay -net_name clock_delay
        estimate_parasitics -placement
        incr count
        set later [expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin SS }]] / [llength $pins]
            - [mean_clock_arrival clk SS]}]
        set step [expr {$later - $offset}]
    }
    puts "clock: $count delay buffers in front of [lmap pin $pins { get_full_name $pin }]"
}
foreach macro [block_macros] {
    if {[string match fakeregfile* [[$macro getMaster] getName]]} {
        delay_clock_pins [get_pins [$macro getName]/*clk] $clock_delay_buffer
    }
}

global_connect
detailed_placement
check_placement -verbose

# port budgets from the mean arrival behind the tree
estimate_parasitics -placement
read_constraints $constraints_dir/$level.sdc
check_partition_clocks $macro_clock_offset
set port_offset [report_port_registers $build_dir/reports/clock_port_registers.txt]
if {$port_offset > $port_register_window} {
    error [format "clock: a register on a port path is %.1f ps from its clock's mean" $port_offset]
}
report_clock_tree $build_dir/reports/clock_tree.txt

# repair at both corners
# Every input port has a minimum delay of 0 against a mean arrival of over
# 300 ps, so some 2,000 input paths need hold delay. The kit's delay cells
# do that in a third of the area of buffers, so they are freed here.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
limit_slvt $slvt_limit 40 -20
global_connect
detailed_placement

# A second hold round on the legal placement finds room that the first did not.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
check_supplies

save_stage cts
report_stage cts
