# sutri_pfu global route and timing repair on the routed estimates

set corners {SS FF}
set ::clock_tree_built 1
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/vt.tcl
source flow/lib/report.tcl
source flow/lib/ports.tcl
source flow/sutri_pfu/query.tcl
load_stage cts

# routing layers and the reserve set with the routing settings
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

# overflow by area of the floorplan
proc report_overflow {report file} {
    global die_width die_height channel_width
    set geometry [partition_geometry]
    lassign [dict get $geometry crossing] crossing_left crossing_bottom crossing_right crossing_top
    lassign [dict get $geometry west_band] - west_band_right
    lassign [dict get $geometry cover] cover_left
    set areas [list \
        "north strip" [list 0 [lindex [dict get $geometry north_strip] 0] $die_width $die_height] \
        "south strip" [list 0 0 $die_width [lindex [dict get $geometry south_strip] 1]] \
        "west band" [list 0 0 $west_band_right $die_height] \
        "east band" [list $cover_left 0 $die_width $die_height] \
        "crossing" [list $crossing_left $crossing_bottom $crossing_right $crossing_top] \
        "row channel" [list $west_band_right $crossing_bottom $cover_left $crossing_top] \
        "column channel" [list $crossing_left 0 $crossing_right $die_height] \
        "cover channel" [list [expr {$cover_left - $channel_width}] 0 $cover_left $die_height] \
        "elsewhere" [list 0 0 $die_width $die_height]]
    set overflow [dict create]
    set edges [dict create]
    foreach {name box} $areas {
        dict set overflow $name 0
        dict set edges $name 0
    }
    if {[file exists $report]} {
        set channel [open $report]
        set text [read $channel]
        close $channel
        foreach {- excess x0 y0 x1 y1} [regexp -all -inline \
                {congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            foreach {name box} $areas {
                lassign $box left bottom right top
                if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                    dict incr overflow $name $excess
                    dict incr edges $name
                    break
                }
            }
        }
    }
    set channel [open $file w]
    set total 0
    foreach {name box} $areas {
        set line [format "%-16s %5d tracks over on %4d gcell edges" $name [dict get $overflow $name] [dict get $edges $name]]
        incr total [dict get $overflow $name]
        puts $line
        puts $channel $line
    }
    close $channel
    return $total
}

# an incremental route, which must end within the allowed overflow
proc end_incremental_route {report file allowed when} {
    global_route -end_incremental -congestion_report_file $report
    set overflow [report_overflow $report $file]
    puts "congestion: $overflow tracks over the adjusted capacity $when"
    if {$overflow > $allowed} {
        error "global route: $overflow tracks over capacity $when"
    }
}

set congestion_report $build_dir/reports/groute_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion
# The first route only gives repair its wires, and the route after repair
# is the one that detailed routing starts from, so only that one must end
# without overflow.
set overflow [report_overflow $congestion_report $build_dir/reports/groute_overflow_first.txt]
puts "congestion: $overflow tracks over the adjusted capacity before repair"
file delete $build_dir/reports/groute_congestion_first.rpt
if {[file exists $congestion_report]} {
    file copy $congestion_report $build_dir/reports/groute_congestion_first.rpt
}

# repair on the routes
# The delay cells stay free for hold, as at the clock step.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Where a level sets route_setup_after_hold, a last setup round mends the
# setup that the hold round took, which happens where a hold cell lands on
# a net that a long path shares with a short one.
if {[info exists route_setup_after_hold] && $route_setup_after_hold} {
    repair_timing -setup -setup_margin $setup_margin
}
limit_slvt $slvt_limit 40 -20
buffer_bare_ports $port_buffer
global_connect
detailed_placement
check_placement -verbose
end_incremental_route $congestion_report $build_dir/reports/groute_overflow.txt $route_overflow_allowed "after repair"

# repeater spares
# A metal change that takes a signal from one band to the other needs a
# buffer halfway. The clusters above and below the column channel, in the
# strips, go in only now, so that the placement, the tree and the repair
# above stay as they were.
if {[info exists spare_strip_repeaters] && $spare_strip_repeaters} {
    source flow/lib/spares.tcl
    set geometry [partition_geometry]
    lassign [dict get $geometry crossing] crossing_left - crossing_right
    set points {}
    foreach strip {north_strip south_strip} {
        lassign [dict get $geometry $strip] strip_bottom strip_top
        lappend points [list [expr {($crossing_left + $crossing_right) / 2.0}] [expr {($strip_bottom + $strip_top) / 2.0}]]
    }
    global_route -start_incremental
    add_repeater_spares $points
    check_placement -verbose
    end_incremental_route $congestion_report $build_dir/reports/groute_overflow.txt $route_overflow_allowed \
        "with the repeater spares"
}

save_stage groute
report_stage groute global_routing

# Detailed routing starts only near closure.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_setup < $route_slack_floor || $worst_hold < $route_slack_floor} {
    error [format "global route: setup %.1f ps, hold %.1f ps, below the %.1f ps that detailed routing needs" \
        $worst_setup $worst_hold $route_slack_floor]
}
