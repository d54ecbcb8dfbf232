# Shared set-up of every layout step: kit, libraries, level settings and stage files

set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
# A level's files are in BUILD_ROOT/LEVEL, build/LEVEL at 1.0 GHz, and the
# ECO's top in its own folder.
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$build_root/$level"}]
# A change that patches the flow constraints reads its own copy of them.
set constraints_dir [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# kit views
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeregfile_64x64.lef

# Liberty of each corner that the step names in corners, SS by default.
# The register files have one typical view, which serves every corner
# under the derates of the constraints.
if {![info exists corners]} {
    set corners SS
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    foreach vt {LVT SLVT} {
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty {*}$scene $lib_dir/fakeregfile_128x64.lib
    read_liberty {*}$scene $lib_dir/fakeregfile_64x64.lib
}

# The kit's thin cells crowd the pins, and flops without a scan twin, latches
# and clock gates are never added by the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# level settings, and where the grade differs, the grade's own
source flow/$level/setup.tcl
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "1000"}]
if {$grade ne "1000"} {
    source flow/$level/grade_$grade.tcl
}

# A derivative for another slot adds its own differences, for the levels
# that it lays out again.
set derivative [expr {[info exists ::env(DERIVATIVE)] ? $::env(DERIVATIVE) : ""}]
if {$derivative ne "" && [file exists flow/$level/derivative_$derivative.tcl]} {
    source flow/$level/derivative_$derivative.tcl
}

# Options that only the installed layout tool knows come from the file that
# LAYOUT_OPTIONS names, and are empty elsewhere.
proc tool_options {step} {
    return {}
}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
    source $::env(LAYOUT_OPTIONS)
}

# A query in the constraints that finds nothing for one of its patterns
# stops the step, so that a renamed port or cell can't drop its constraint
# without notice.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc check_query {query args} {
    set patterns {}
    set options {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-of_objects" ni $options && "-quiet" ni $options} {
        foreach pattern $patterns {
            if {![llength [::loose_$query {*}$options -quiet $pattern]]} {
                error "$query $pattern matches nothing"
            }
        }
    }
    return [::loose_$query {*}$args]
}

proc read_constraints {file} {
    foreach query $::query_commands {
        rename ::$query ::loose_$query
        interp alias {} ::$query {} check_query $query
    }
    set failed [catch {read_sdc $file} message]
    foreach query $::query_commands {
        interp alias {} ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} { error "$file: $message" }
}

# Behind the clock tree the constraints count port delays from the mean
# arrival at the registers, so the wires are estimated before they are read.
proc load_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
    set_wire_values
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        estimate_parasitics -placement
    }
    read_constraints $::constraints_dir/$::level.sdc
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    write_def $build_dir/$name.def
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# The kit's clock wire value is about 2.5 times the resistance of M5, where
# the tree is routed, so clock nets take M5's own values.
proc set_wire_values {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    # A level may set values fitted to sign-off's extraction: wire_layer_rc
    # (layer, then resistance and capacitance per um), wire_signal_rc and
    # wire_clock_rc, in the units of setRC.tcl.
    if {[info exists ::wire_layer_rc]} {
        foreach {layer values} $::wire_layer_rc {
            set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
        }
        set_wire_rc -signal -resistance [lindex $::wire_signal_rc 0] -capacitance [lindex $::wire_signal_rc 1]
        set_wire_rc -clock -resistance [lindex $::wire_clock_rc 0] -capacitance [lindex $::wire_clock_rc 1]
    }
}
