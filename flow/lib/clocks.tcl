# Clock arrival at the register files, and the clock tree figures

# clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no clock arrival at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2}]
}

# The register files stay on the tree, and the tree builder balances them
# with the flops. Should it clock one far from the flops' mean, as it can
# where macros are scattered, every write input would need hold buffers,
# so the step stops instead.
proc check_macro_clocks {limit {clock clk}} {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set mean [mean_clock_arrival $clock $corner]
        foreach inst [block_macros] {
            foreach iterm [$inst getITerms] {
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {![llength $pin] || ![sta::is_clock $pin]} continue
                set offset [expr {[clock_arrival $pin $corner $clock] - $mean}]
                puts [format "clock: %s %s at %+.1f ps from the registers' mean" \
                    $corner [get_full_name $pin] $offset]
                if {abs($offset) > $limit} {
                    error "clock: [get_full_name $pin] is [format %.1f $offset] ps from the mean at $corner"
                }
            }
        }
    }
}

# skew and insertion delay at each corner
proc report_clock_tree {file} {
    set channel [open $file w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        puts $channel "corner $corner"
        puts $channel [format "mean register arrival %.1f ps" [mean_clock_arrival clk $corner]]
        foreach report [list \
            [list report_clock_latency -scenes $corner -digits 1] \
            [list report_clock_skew -setup -scenes $corner -digits 1] \
            [list report_clock_skew -hold -scenes $corner -digits 1]] {
            with_output_to_variable text $report
            puts $channel $text
        }
    }
    close $channel
}
