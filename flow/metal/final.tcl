# Database, netlist and timing of the routed metal change

set corners {SS FF}
set ::clock_tree_built 1
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/report.tcl
source flow/metal/timing.tcl
file mkdir $build_dir/reports

# The DEF is the routed change itself, so it is read and never written
# again.
read_def $build_dir/final.def
set_wire_values
read_constraints $constraints_dir/$level.sdc
check_supplies
write_db $build_dir/final.odb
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

# The pins that the patch step timed on placement estimates, now on the
# extracted wires of the routed change
set channel [open $build_dir/reports/patch_timing.txt]
set pins [lmap line [lrange [split [string trim [read $channel]] "\n"] 2 end] { lindex $line 0 }]
close $channel
set report [open $build_dir/reports/final_change_timing.txt w]
puts $report "worst slack (ps) through the entry pins and the drivers of the touched nets, extracted"
puts $report [format "%-44s %12s %12s" pin "setup SS" "hold FF"]
foreach pin $pins setup [worst_slacks $pins max SS] hold [worst_slacks $pins min FF] {
    set line [format "%-44s %12s %12s" $pin $setup $hold]
    puts $report $line
    puts "metal: extracted slack $line"
}
close $report
