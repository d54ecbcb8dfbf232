# Global placement, timing-driven, and scan chains by location

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/chains.tcl
source flow/lib/report.tcl
load_stage scan

global_placement -timing_driven -density $place_density

stitch_chains $scan_chains
check_constrained $build_dir/reports/check_setup.txt

save_stage place
report_stage place
