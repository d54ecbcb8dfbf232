# Vt mix: SLVT cells with slack to spare go back to their LVT twins

# The swaps go in rounds of at most step cells, most slack first, and the
# slacks are timed again after each round, because several swapped cells on
# one path add up. A round that leaves the worst slack below floor is undone.
proc limit_slvt {share margin floor {step 300}} {
    set block [ord::get_db_block]
    while 1 {
        set cells 0
        set candidates {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
            incr cells
            if {![string match *_SL [$master getName]]} continue
            set slack 1e30
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
            if {$slack > $margin} {
                lappend candidates [list $slack $inst]
            }
        }
        set slvt [expr {[llength [get_cells -quiet -filter "ref_name =~ *_SL"]]}]
        set excess [expr {$slvt - int($share * $cells / 100.0)}]
        puts [format "vt: %d of %d cells SLVT, %d over the cap, %d with slack over %.0f ps" \
            $slvt $cells [expr {max($excess, 0)}] [llength $candidates] $margin]
        if {$excess <= 0 || ![llength $candidates]} break

        set round {}
        foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {min($step, $excess) - 1}]] {
            set inst [lindex $candidate 1]
            set slow [regsub {_SL$} [[$inst getMaster] getName] _L]
            lappend round [list [$inst getName] [[$inst getMaster] getName]]
            replace_cell [get_cells [$inst getName]] [get_lib_cells $slow]
        }
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $floor} {
            foreach swap $round {
                replace_cell [get_cells [lindex $swap 0]] [get_lib_cells [lindex $swap 1]]
            }
            set margin [expr {$margin * 2}]
            if {$margin > 500} break
        }
    }
}
