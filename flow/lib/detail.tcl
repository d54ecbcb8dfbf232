# Detailed placement and the Vt mix

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/vt.tcl
source flow/lib/report.tcl
load_stage resize

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
limit_slvt $slvt_limit 40 -20
check_placement -verbose
check_supplies

save_stage detail
report_stage detail
