# Paths from scan_en and test_mode on a routed top, under its flow
# constraints with the flow's extraction
#
# Both inputs change only in shift, where both clocks run at 10 ns, so the
# setup check of each capturing clock must fall within ten clk periods of
# the launch, the hold check no later than the launching edge, and neither
# may fail (setup at SS, hold at FF).

set corners {SS FF}
set ::clock_tree_built 1
source flow/lib/common.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $build_dir/final.odb
set_wire_values
read_constraints $constraints_dir/$level.sdc
read_spef $build_dir/final.spef

set test_inputs [get_ports {scan_en test_mode}]
set clk_period [get_property [get_clocks clk] period]
set failures 0

# launch and capture edges and slack of the one path a report holds
proc path_figures {text} {
    set edges [regexp -all -inline -line {^\s*[-\d.]+\s+([-\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
    if {[llength $edges] < 4} {
        error "no launch and capture edge in the report"
    }
    if {![regexp -line {^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)} $text - slack]} {
        error "no slack in the report"
    }
    list [lindex $edges 1] [lindex $edges 3] $slack
}

foreach clock {clk cfg_clk} {
    foreach {delay scene check} {max SS setup min FF hold} {
        with_output_to_variable text [list report_checks -from $test_inputs -to [get_clocks $clock] \
            -path_delay $delay -scenes $scene -format full_clock_expanded -digits 1]
        set report [open $out_dir/${clock}_$check.rpt w]
        puts $report $text
        close $report
        if {[regexp {No paths found} $text] || ![regexp {slack} $text]} {
            puts "test inputs: FAIL no $check path from scan_en or test_mode to $clock"
            incr failures
            continue
        }
        lassign [path_figures $text] launch capture slack
        set verdict ok
        if {$slack < 0} {
            set verdict "FAIL negative slack"
        } elseif {$check eq "setup" && $capture - $launch > 10 * $clk_period + 0.05} {
            set verdict "FAIL checked [format %.1f [expr {$capture - $launch}]] ps after the launch, beyond ten clk periods"
        } elseif {$check eq "hold" && $capture > $launch + 0.05} {
            set verdict "FAIL checked after the launching edge"
        }
        puts [format "test inputs: %-8s %-5s %s launch %8.1f capture %8.1f slack %8.1f ps %s" \
            $clock $check $scene $launch $capture $slack $verdict]
        if {$verdict ne "ok"} {
            incr failures
        }
    }
}

if {$failures} {
    puts "test inputs: FAIL, $failures of 4 checks"
    exit 1
}
puts "test inputs: PASS, 4 of 4 checks"
