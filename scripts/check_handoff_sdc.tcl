# Worst slack through each port of a level under one set of constraints,
# with and without the credit for a shared clock path. With BASE, the
# figures are compared with those of another set.

set mode $::env(MODE)
set corners $::env(CORNER)
source flow/lib/common.tcl

read_db $build_dir/final.odb
set_wire_values
set ::clock_tree_built 1
read_spef $build_dir/final.spef
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    lappend ports $port $name [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
}

# slacks by {check side port}: {with credit, without}
set slacks {}
foreach credit {1 0} {
    set ::sta_crpr_enabled $credit
    foreach {port name side} $ports {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -through $port -path_delay $delay -group_path_count 1]
            if {![llength $paths]} continue
            dict lappend slacks [list $check $side $name] [get_property [lindex $paths 0] slack]
        }
    }
}
set ::sta_crpr_enabled 1

set channel [open $::env(OUT) w]
dict for {key values} $slacks {
    puts $channel "$key $values"
}
close $channel

proc worst {slacks check} {
    set found {}
    dict for {key values} $slacks {
        if {[lindex $key 0] eq $check} { lappend found [lindex $values 0] }
    }
    tcl::mathfunc::min {*}$found
}

if {![info exists ::env(BASE)]} {
    puts [format "port slack: %s %s %s, %s: setup %.2f ps, hold %.2f ps" $level $mode $corners $::env(SDC) \
        [worst $slacks setup] [worst $slacks hold]]
    exit 0
}

set base {}
set channel [open $::env(BASE)]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line check side name with without
    dict set base [list $check $side $name] [list $with $without]
}
close $channel

# Without the credit the two sets must give each port the same slack. With
# it, outputs may lose what the original's reference register shares with
# the launching one, but no port may gain.
set failed 0
foreach check {setup hold} {
    set line [format "port slack: %s %s %s %s: worst %.2f ps, original %.2f ps" $level $mode $corners $check \
        [worst $slacks $check] [worst $base $check]]
    foreach side {in out} {
        set offset 0.0
        set low Inf
        set high -Inf
        set timed 0
        dict for {key values} $slacks {
            lassign $key key_check key_side name
            if {$key_check ne $check || $key_side ne $side} continue
            incr timed
            if {![dict exists $base $key]} {
                puts "FAIL $check $name: timed by one set only"
                set failed 1
                continue
            }
            lassign [dict get $base $key] base_with base_without
            lassign $values with without
            set offset [expr {max($offset, abs($without - $base_without))}]
            set low [expr {min($low, $with - $base_with)}]
            set high [expr {max($high, $with - $base_with)}]
        }
        if {$timed != [llength [lsearch -all -exact [lmap key [dict keys $base] { lrange $key 0 1 }] [list $check $side]]]} {
            puts "FAIL $check $side: the two sets time different ports"
            set failed 1
        }
        append line [format "; %s: %.2f ps apart without credit, %+.2f to %+.2f ps with it" $side $offset $low $high]
        if {$offset > 1.0 || $high > 1.0} {
            puts "FAIL $check $side: a port is timed differently"
            set failed 1
        }
    }
    puts $line
}
exit $failed
