# Constraints of one level, mode and corner for hand-off, with the clock's
# arrival at the registers written in as numbers

set mode $::env(MODE)
set corners $::env(CORNER)
source flow/lib/common.tcl
set out_dir $build_dir/handoff
file mkdir $out_dir
set source_sdc constraints/${level}_$mode.sdc
set sdc_name ${level}_${mode}_$corners.sdc

# The clock periods come from the grade being built, so the hand-off file
# gets them as numbers and does not depend on GRADE.
source constraints/clock_periods.sdc
set period_lines [list "# clock periods of grade $grade, in ps" \
    "set clk_period $clk_period" "set cfg_clk_period $cfg_clk_period" "set shift_period $shift_period"]

# the mode's constraints as one list of lines
proc sdc_lines {file} {
    set channel [open $file]
    set lines {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*source\s+constraints/clock_periods\.sdc\s*$} $line]} {
            lappend lines {*}$::period_lines
        } elseif {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> inner]} {
            lappend lines {*}[sdc_lines $inner]
        } else {
            lappend lines $line
        }
    }
    close $channel
    return $lines
}
set lines [sdc_lines $source_sdc]

# The session reads the constraints as they stand, and notes the register
# that each at_mean_arrival picks as its reference.
set references {}
proc noted_arrival {name clock} {
    set words [at_mean_arrival $clock]
    if {[lsearch $words -reference_pin] < 0} {
        error "$name: at_mean_arrival $clock gave no reference register"
    }
    dict set ::references $name [list $clock [lindex $words end]]
    return $words
}
set session_sdc $out_dir/${level}_${mode}_$corners.read.sdc
set channel [open $session_sdc w]
foreach line $lines {
    regsub {^(\s*set\s+(\w+)\s+)\[at_mean_arrival\s+(\w+)\]} $line {\1[noted_arrival \2 \3]} line
    puts $channel $line
}
close $channel

read_db $build_dir/final.odb
set_wire_values
set ::clock_tree_built 1
read_spef $build_dir/final.spef
read_constraints $session_sdc

# early and late arrival of the clock's rising edge at each reference
proc edge_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    list $early $late
}
set arrivals {}
dict for {name reference} $references {
    lassign $reference clock pin
    dict set arrivals $name [list $clock [get_full_name $pin] {*}[edge_arrival $pin $clock]]
    puts [format "handoff sdc: %s %s at %s, early %.1f ps, late %.1f ps" $name $clock [get_full_name $pin] \
        {*}[lrange [dict get $arrivals $name] 2 3]]
}

# Inputs count from the launching clock's late arrival for setup and its
# early one for hold. Outputs are required against the capturing clock,
# which is early for setup and late for hold.
proc resolved_delay {command side delay early late} {
    if {$command eq "set_input_delay"} {
        set latency [expr {$side eq "-max" ? $late : $early}]
        return [expr {$delay + $latency}]
    }
    set latency [expr {$side eq "-max" ? $early : $late}]
    return [expr {$delay - $latency}]
}

set text [split [string trim [subst -nocommands {
# $level hand-off constraints, mode $mode, corner $corners, written by
# flow/lib/handoff_sdc.tcl from $source_sdc and the final layout
#
# The port delays count from the clock's edge at the clock pin and already
# hold the unit's own clock latency at this corner, which is the arrival at
# the register that the original constraints take as their reference (named
# below, the one nearest the registers' mean). Input delays add the late
# arrival for -max and the early one for -min. Output delays take off the
# early arrival for -max and the late one for -min. Each carries
# -network_latency_included, so that a tool which keeps the clocks ideal and
# sets their latency does not count it twice. With the clocks propagated,
# as they are here, the option changes nothing.
#
# On this layout the inputs get the same slack as under the original
# constraints. Outputs can get less, because the original credits the clock
# path that the launching register shares with the reference register, and
# a register outside the unit shares none of it.
}]] \n]
lappend text ""
set propagated 0
foreach line $lines {
    if {[regexp {^\s*source\s+/opt/signoff/sdc.tcl\s*$} $line]} continue
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
        if {!$propagated} {
            lappend text "# the clock tree is built" "set_propagated_clock \[all_clocks\]"
            set propagated 1
        }
        lassign [dict get $arrivals $name] clock pin early late
        lappend text [format "# %s at the registers: %.1f ps early, %.1f ps late (%s)" $clock $early $late $pin]
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.*)$} $line \
            -> indent command name side delay ports]} {
        lassign [dict get $arrivals $name] clock pin early late
        set value [resolved_delay $command $side $delay $early $late]
        lappend text [format "%s%s -clock %s -network_latency_included %s %.1f %s" $indent $command $clock $side $value $ports]
        continue
    }
    if {![regexp {^\s*#} $line] && [regexp {at_mean_arrival|^\s*source\s|\{\*\}\$} $line]} {
        error "$source_sdc: can't resolve '$line'"
    }
    lappend text $line
}

set channel [open $out_dir/$sdc_name w]
puts $channel [join $text \n]
close $channel
puts "handoff sdc: $out_dir/$sdc_name"
