# Detailed route

set corners {SS FF}
set ::clock_tree_built 1
source flow/lib/common.tcl
source flow/lib/report.tcl
load_stage groute

set violation_report $build_dir/reports/droute_violations.rpt
detailed_route \
    -output_drc $violation_report \
    -droute_end_iter $route_iterations \
    -verbose 1 \
    {*}[tool_options droute]

# A route that ends with violations has not converged.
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

save_stage droute
