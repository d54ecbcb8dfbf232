# sutri_pfu clock trees and timing repair

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
load_stage detail

# The tree balances the partitions' clk pins by the insertion delay in their
# timing views, and the queue macros' clock pins with the registers.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
    -max_skew 30 -sink_clustering_size 24
report_clock_skew > $build_dir/reports/clock_skew.txt
report_clock_latency > $build_dir/reports/clock_latency.txt

# The port budgets count from the registers' mean clock arrival once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement -verbose
check_supplies

save_stage clock
report_stage clock
