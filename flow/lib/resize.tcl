# Electrical repair: slew, capacitance and fanout

source flow/lib/common.tcl
source flow/lib/report.tcl
load_stage place

estimate_parasitics -placement
repair_design

save_stage resize
report_stage resize
