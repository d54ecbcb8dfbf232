# Figures of a saved step: slack at each corner, utilization, cells and Vt mix

# Wires are estimated from the placement unless the step names its own
# parasitics (global_routing, or none where extracted ones are loaded).
proc report_stage {name {parasitics placement}} {
    global build_dir utilization_target
    set block [ord::get_db_block]
    if {$parasitics ne "none"} {
        estimate_parasitics -$parasitics
    }

    # timing
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set corner_figures {}
    if {[llength [sta::scenes]] > 1} {
        foreach scene [sta::scenes] {
            set corner [$scene name]
            foreach {key side} {setup max hold min} {
                lappend corner_figures \
                    ${key}_wns_ps_$corner [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]] \
                    ${key}_tns_ps_$corner [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
            }
        }
    }
    report_checks -path_delay max -group_path_count 20 -format end \
        > $build_dir/reports/${name}_setup_ends.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $build_dir/reports/${name}_setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 \
        > $build_dir/reports/${name}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $build_dir/reports/${name}_electrical.txt

    # cells, taps and macros, without fill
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
        } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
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
        {*}$corner_figures \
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
