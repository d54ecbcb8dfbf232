# Timing of the pins that a metal change touches

proc pin_object {name} {
    get_pins [string map {[ \\[ ] \\]} $name]
}

# slack of the worst path through each pin, in ps, over every path group
proc worst_slacks {pins delay scene} {
    set slacks {}
    foreach pin $pins {
        set worst none
        foreach end [find_timing_paths -through [pin_object $pin] -path_delay $delay -scenes $scene \
                         -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend slacks [expr {$worst eq "none" ? $worst : [format %.1f $worst]}]
    }
    return $slacks
}
