# Flat timing of the assembled top, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set role [expr {[info exists ::env(ROLE)] ? $::env(ROLE) : "flat"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set out_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "$build_root/flat"}]
file mkdir $out_dir
set top sutri_pfu
set partitions {u_bank0 sutri_bank u_bank1 sutri_bank u_bank2 sutri_bank u_bank3 sutri_bank u_cover sutri_cover}

# kit
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeregfile_64x64.lef
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
foreach vt {LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# a path's figures: slack, start, end, and the partition pin it crosses
proc partition_of {pin_name} {
    foreach {inst master} $::partitions {
        if {[string match $inst/* $pin_name]} { return $inst }
    }
    return ""
}

proc path_line {check path {crossed ""}} {
    format "%-5s %9.1f  %-60s %-60s %s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $crossed
}

if {$role eq "partition"} {
    # A partition alone, with its own constraints: the worst slack through each port.
    set level $::env(LEVEL)
    read_verilog $build_root/$level/final.v
    link_design $level
    read_spef $build_root/$level/final.spef
    set ::clock_tree_built 1
    read_sdc constraints/${level}_$mode.sdc
    set_propagated_clock [all_clocks]
    set channel [open $out_dir/${level}_${mode}_$corner.ports w]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name eq "clk"} continue
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -through $port -path_delay $side -group_path_count 1]
            if {![llength $paths]} continue
            puts $channel [format "%s %s %.1f" $check $name [get_property [lindex $paths 0] slack]]
        }
    }
    close $channel
    puts "flat timing: $level $mode $corner port slacks written"
    exit 0
}

# the assembled top; release 1.1 reads the top from the ECO's folder
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "$build_root/$top"}]
foreach level {sutri_bank sutri_cover} {
    read_verilog $build_root/$level/final.v
}
read_verilog $top_dir/final.v
link_design -hier $top
read_spef $top_dir/final.spef
foreach {inst master} $partitions {
    read_spef -path $inst $build_root/$master/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
set_propagated_clock [all_clocks]

# The partitions' register files have only a typical view, and their own
# constraints give them 10% each way, as the top's give the queue macros.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# partition-level slack of each port, from the partition sessions
set partition_slack [dict create]
foreach level {sutri_bank sutri_cover} {
    set file $out_dir/${level}_${mode}_$corner.ports
    if {![file exists $file]} {
        error "no partition result $file: run the partition sessions first"
    }
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line check port slack
        dict set partition_slack $level $check $port $slack
    }
    close $channel
}

# Boundary paths: the worst through each partition pin. Paths run between
# leaf pins, so each pin stands for the leaf pins inside the partition on the
# net that carries the port's name.
set boundary_pins {}
foreach {inst master} $partitions {
    foreach pin [get_pins $inst/*] {
        if {[get_property $pin direction] ni {input output}} continue
        set name [get_full_name $pin]
        if {$name eq "$inst/clk"} continue
        set leaves {}
        foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
            if {[get_property $leaf is_hierarchical] || ![string match $inst/* [get_full_name $leaf]]} continue
            lappend leaves $leaf
        }
        if {[llength $leaves]} { lappend boundary_pins $name $leaves }
    }
}
puts "flat timing: [expr {[llength $boundary_pins] / 2}] partition pins"

# partition pin of each leaf pin on a boundary net
set boundary_of [dict create]
foreach {name leaves} $boundary_pins {
    foreach leaf $leaves {
        dict set boundary_of [get_full_name $leaf] $name
    }
}

proc crossed_pins {pin_names} {
    set crossed {}
    foreach pin_name $pin_names {
        if {[dict exists $::boundary_of $pin_name]} {
            set name [dict get $::boundary_of $pin_name]
            if {$name ni $crossed} { lappend crossed $name }
        }
    }
    if {![llength $crossed]} { return none }
    return [join $crossed ,]
}

set report [open $out_dir/${mode}_$corner.rpt w]
puts $report "flat timing, mode $mode, corner $corner"
set failures 0
set regressions {}
set boundary_count 0
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set failing [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.0001]
    incr failures [llength $failing]
    puts $report [format "\n%s: worst slack %.1f ps, %d failing endpoints" $check $worst [llength $failing]]
    foreach path $failing {
        puts $report "FAIL [path_line $check $path]"
    }

    # the worst path point by point: increment, arrival, pin
    set worst_path ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
            set worst_path $path
        }
    }

    # Path points can't be read one by one on every path, so the path is
    # written by the timer's own report and its pins are read back from it.
    # The clock paths are written out too, to show how much of the slack the
    # two trees take. Their pins cross no partition pin but clk, which is no
    # boundary pin here.
    set path_file $out_dir/${mode}_${corner}_${check}_worst.txt
    report_checks -path_delay $side -to [get_property $worst_path endpoint] -format full_clock_expanded -digits 1 > $path_file
    set channel [open $path_file]
    set path_text [string trimright [read $channel]]
    close $channel
    set pin_names {}
    foreach line [split $path_text \n] {
        if {[regexp {^\s+-?[0-9.]+\s+-?[0-9.]+ [\^v] (\S+) \(} $line -> pin_name]} {
            lappend pin_names $pin_name
        }
    }
    if {![llength $pin_names]} {
        error "no path pins read from $path_file"
    }
    puts $report "\n$check worst path (slack ps, startpoint, endpoint, partition pins crossed)"
    puts $report "WORST [path_line $check $worst_path [crossed_pins $pin_names]]"
    puts $report $path_text

    puts $report "\n$check boundary paths (slack ps, startpoint, endpoint, partition pins crossed)"
    set seen {}
    foreach {name leaves} $boundary_pins {
        set paths [find_timing_paths -through $leaves -path_delay $side -group_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set line [path_line $check $path $name]
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
        incr boundary_count
        puts $report $line
        set slack [get_property $path slack]
        if {$slack >= 0} continue

        # A pin that passes in its partition's own run and fails flat is a
        # budget that the floorplan did not hold.
        set inst [partition_of $name]
        set level [dict get $partitions $inst]
        set port [string range $name [string length $inst/] end]
        if {[dict exists $partition_slack $level $check $port]} {
            set alone [dict get $partition_slack $level $check $port]
            if {$alone >= 0} {
                lappend regressions [format "%s %s: %.1f ps in %s alone, %.1f ps flat" $check $name $alone $level $slack]
            }
        }
    }
}

puts $report "\nboundary paths that pass in the partition run and fail flat: [llength $regressions]"
foreach line $regressions {
    puts $report "REGRESSION $line"
}
close $report

set summary [format "flat timing %s %s: setup %.1f ps, hold %.1f ps, %d failing endpoints, %d boundary paths, %d pass alone and fail flat" \
    $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    $failures $boundary_count [llength $regressions]]
puts $summary
set channel [open $out_dir/${mode}_$corner.summary w]
puts $channel $summary
close $channel
if {$failures} {
    exit 1
}
