# Fill, final database and netlist, timing on extracted wires

set corners {SS FF}
set ::clock_tree_built 1
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/report.tcl
load_stage droute

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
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
