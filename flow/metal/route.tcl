# Metal-only change: route the listed nets while every other net stays as it is

set patched_def $::env(METAL_DEF)
set net_list $::env(METAL_NETS)
set output_def $::env(METAL_OUT)
set report_dir $::env(METAL_REPORTS)
set layer_range $::env(METAL_LAYERS)
if {![regexp {^(M\d+)-(M\d+)$} $layer_range - bottom_layer top_layer]} {
    error "METAL_LAYERS must be a range such as M2-M3, not $layer_range"
}
set start [clock seconds]

proc step_time {name} {
    global start
    puts [format "metal: %-14s %5d s" $name [expr {[clock seconds] - $start}]]
}

# An empty list passes the DEF on as it is.
set channel [open $net_list]
set names [regexp -all -inline -line {^\s*[^#\s]\S*} [read $channel]]
close $channel
if {![llength $names]} {
    file copy -force $patched_def $output_def
    puts "metal: no nets listed in $net_list"
    exit
}

source flow/lib/common.tcl
file mkdir $report_dir
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# scratch design
# The router moves neighbours and clock trunks even when their wires are
# FIXED or dont_touch, and a routed database keeps its old guides. In a
# design read from DEF in which every other net is special, with its shapes
# as special wires, the router can only route the listed nets.
set scratch_options [list --top-layer $top_layer]
if {[info exists ::env(METAL_BASE)] && $::env(METAL_BASE) ne ""} {
    lappend scratch_options --base $::env(METAL_BASE)
}
if {[info exists ::env(METAL_STRIP)] && $::env(METAL_STRIP) eq "1"} {
    lappend scratch_options --strip
}
set summary [exec python3 flow/metal/held_wires.py scratch $patched_def $net_list \
    $report_dir/scratch.def --tech-lef $tech_lef {*}$scratch_options 2>@ stderr]
puts $summary
step_time scratch

read_def $report_dir/scratch.def
step_time read

# route
# The listed nets keep their old wiring, which the router trims and extends.
# It routes anew a net with wiring above its top layer, so its top layer
# reaches the highest kept wire, and the scratch blocks the layers above the
# range but for windows around that wiring.
set route_top $top_layer
set tech [ord::get_db_tech]
if {[regexp {kept wiring reaches (M\d+)} $summary - kept_top]
        && [[$tech findLayer $kept_top] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
    set route_top $kept_top
}
puts "metal: global route on $layer_range, detailed route on $bottom_layer-$route_top"

set_routing_layers -signal $layer_range -clock $layer_range
set congestion_report $report_dir/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion
step_time "global route"

set violation_report $report_dir/violations.rpt
file delete $violation_report
detailed_route \
    -output_drc $violation_report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $route_top \
    -droute_end_iter $route_iterations \
    -verbose 1 \
    {*}[tool_options droute]
step_time "detailed route"

# A route that ends with violations on a listed net has not converged. The
# held wires are those of the signed-off base, and they cross the scratch's
# blockages, so violations among held wires and blockages alone are left out.
set listed [dict create]
foreach name $names {
    dict set listed [string map {\\ {}} $name] 1
}
set violations 0
set held_violations 0
if {[file exists $violation_report]} {
    set channel [open $violation_report]
    set report [read $channel]
    close $channel
    foreach entry [lrange [split [regsub -all {violation type:} $report "\x01"] "\x01"] 1 end] {
        set ours 0
        foreach {- net} [regexp -all -inline {net:(\S+)} $entry] {
            if {[dict exists $listed [string map {\\ {}} $net]]} {
                set ours 1
            }
        }
        if {$ours} {
            incr violations
        } else {
            incr held_violations
        }
    }
}
puts "router violations: $violations on the listed nets, $held_violations among held wires and blockages"
if {$violations} {
    error "detailed route left $violations violations, see $violation_report"
}
write_def $report_dir/scratch_routed.def

# new wiring into the patched DEF
exec python3 flow/metal/held_wires.py splice $patched_def $net_list \
    $report_dir/scratch.def $report_dir/scratch_routed.def $output_def.tmp \
    --tech-lef $tech_lef >@ stdout 2>@ stderr
file rename -force $output_def.tmp $output_def
step_time splice
