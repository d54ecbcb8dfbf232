# sutri_pfu global route, to judge the strips and channels

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/sutri_pfu/query.tcl
load_stage detail

# A quarter of every layer is held back for the straps' vias and the cells'
# own pin access, as in the specification's track count.
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

set congestion_report $build_dir/reports/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# overflow by area of the floorplan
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
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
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
set channel [open $build_dir/reports/route_overflow.txt w]
foreach {name box} $areas {
    set line [format "%-16s %5d tracks over on %4d gcell edges" $name [dict get $overflow $name] [dict get $edges $name]]
    puts $line
    puts $channel $line
}
close $channel

# timing on the global routes
estimate_parasitics -global_routing
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "global route: setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/route_setup_ends.txt

save_stage route
