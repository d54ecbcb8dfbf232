# Signal pins where a released layout's DEF has them

proc copy_pins {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
        error "pins: no units in $file"
    }
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < $start} {
        error "pins: no PINS section in $file"
    }

    set block [ord::get_db_block]
    set copied 0
    foreach entry [lrange [split [string range $text $start $end] ";"] 1 end] {
        if {![regexp {^\s*-\s+(\S+)\s} $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} continue
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: $name of $file is no port here"
        }
        if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
                || ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $entry -> x y]} {
            error "pins: no single shape with orientation N for $name in $file"
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}]] \
            -pin_size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
        incr copied
    }

    set ports 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { incr ports }
    }
    if {$copied != $ports} {
        error "pins: $copied pins copied from $file for $ports signal ports"
    }
    puts "pins: $copied pins placed as in $file"
}
