# Abstract and timing view of a partition at one corner

set corners $::env(CORNER)
set source_stage $::env(VIEW_STAGE)
source flow/lib/common.tcl
set view_dir $build_dir/views
file mkdir $view_dir

# A timing model counts the clock port's driving cell into every arc, which
# makes hold at the top look better than it is, so the views are timed
# from the constraints without their set_driving_cell lines.
proc constraints_without_drivers {file} {
    set channel [open $file]
    set lines {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} continue
        if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> inner]} {
            lappend lines {*}[constraints_without_drivers $inner]
            continue
        }
        lappend lines $line
    }
    close $channel
    return $lines
}
set model_sdc $view_dir/${level}_model.sdc
set channel [open $model_sdc w]
puts $channel [join [constraints_without_drivers constraints/$level.sdc] \n]
close $channel

read_db $build_dir/$source_stage.odb
set_wire_values
if {$source_stage ni {floorplan scan place resize detail}} {
    set ::clock_tree_built 1
}
if {[file exists $build_dir/$source_stage.spef]} {
    read_spef $build_dir/$source_stage.spef
} else {
    estimate_parasitics -placement
}
read_constraints $model_sdc

write_timing_model -library_name ${level}_$corners -cell_name $level $view_dir/${level}_$corners.lib
puts "view: ${level}_$corners.lib from $source_stage, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

# the abstract is the same at every corner
if {$corners eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
