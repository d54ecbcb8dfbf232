# Global route, then timing repair on the routed estimates

set corners {SS FF}
set ::clock_tree_built 1
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/vt.tcl
source flow/lib/report.tcl
source flow/lib/ports.tcl
load_stage cts

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

# Without -allow_congestion a route that keeps overflow stops the step.
set congestion_report $build_dir/reports/groute_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report

# repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
limit_slvt $slvt_limit 40 -20
buffer_bare_ports $port_buffer
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report
set congested 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set congested [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "congestion: $congested gcell edges over the adjusted capacity"

save_stage groute
report_stage groute global_routing

# Detailed routing starts only near closure.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_setup < $route_slack_floor || $worst_hold < $route_slack_floor} {
    error [format "global route: setup %.1f ps, hold %.1f ps, below the %.1f ps that detailed routing needs" \
        $worst_setup $worst_hold $route_slack_floor]
}
