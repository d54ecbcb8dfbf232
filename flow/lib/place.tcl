# Global placement, timing-driven, and scan chains by location

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/chains.tcl
source flow/lib/report.tcl
source flow/lib/spares.tcl
load_stage scan

global_placement -timing_driven -density $place_density

# spare cells, where a grade asks for them
if {[info exists spare_share]} {
    set core [[ord::get_db_block] getCoreArea]
    add_spares [list [lmap dbu [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $dbu }]]
}

stitch_chains $scan_chains
check_constrained $build_dir/reports/check_setup.txt

save_stage place
report_stage place
