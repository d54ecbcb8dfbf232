# Clock tree, then timing repair at SS and FF

set corners {SS FF}
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/vt.tcl
source flow/lib/report.tcl
source flow/$level/clock.tcl
load_stage detail

clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size \
    {*}[tool_options cts]
global_connect
detailed_placement
check_placement -verbose

# port budgets from the mean arrival behind the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $constraints_dir/$level.sdc
check_macro_clocks $macro_clock_offset
report_clock_tree $build_dir/reports/cts_clock.txt

# repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
limit_slvt $slvt_limit 40 -20
global_connect
detailed_placement
check_placement -verbose
check_supplies

save_stage cts
report_stage cts
