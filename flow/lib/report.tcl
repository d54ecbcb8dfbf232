# Figures of a saved step: slack at SS, utilization, cells and Vt mix

proc report_stage {name} {
    global build_dir utilization_target
    set block [ord::get_db_block]
    estimate_parasitics -placement

    # timing
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    report_checks -path_delay max -group_path_count 20 -format end \
        > $build_dir/reports/${name}_setup_ends.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $build_dir/reports/${name}_setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 \
        > $build_dir/reports/${name}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $build_dir/reports/${name}_electrical.txt

    # cells, taps and macros
    set cells 0
    set cell_area 0.0
    set slvt 0
    set flops 0
    set taps 0
    set tap_area 0.0
    set macros 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* [$master getName]]} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_SL [$master getName]]} { incr slvt }
            if {[$master isSequential] && ![string match ICG* [$master getName]]} { incr flops }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

    set figures [list \
        stage $name \
        setup_wns_ps [format %.1f $setup_wns] \
        setup_tns_ps [format %.1f $setup_tns] \
        hold_wns_ps [format %.1f $hold_wns] \
        cells $cells \
        flops $flops \
        slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
        taps $taps \
        macros $macros \
        cell_area_um2 [format %.1f $cell_area] \
        macro_area_um2 [format %.1f $macro_area] \
        core_area_um2 [format %.1f $core_area] \
        utilization_pct [format %.1f $utilization] \
        utilization_target_pct $utilization_target]
    set channel [open $build_dir/reports/$name.txt w]
    foreach {key value} $figures {
        puts $channel "$key $value"
        puts [format "%-24s %s" $key $value]
    }
    close $channel
}
