# Release 1.3: the metal-only change on the spared top, by rewiring spare cells

set corners {SS FF}
set ::clock_tree_built 1
source flow/lib/common.tcl
source flow/metal/timing.tcl
set start_dir $build_dir
set build_dir [expr {[info exists ::env(METAL_DIR)] ? $::env(METAL_DIR) : "$build_root/metal"}]
set edits_file $build_dir/patch/edits.tcl
set nets_file $build_dir/nets.txt
file mkdir $build_dir/reports

read_db $start_dir/final.odb
set_wire_values
read_constraints $constraints_dir/$level.sdc
set block [ord::get_db_block]

# start state
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set channel [open $nets_file]
set listed_nets [split [string trim [read $channel]] "\n"]
close $channel

# The database keeps the brackets of a name from the netlist escaped, and a
# bus bit's as they are, so both spellings are tried.
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    return $iterm
}

# Spares and their tie nets are dont_touch, which stops every connection
# change, so the flag is cleared on what an edit names and set back after.
set released {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::released $object
    }
}

set touched [dict create]
set new_nets {}

proc metal_net {name} {
    if {[find_net $name] ne "NULL"} {
        error "new net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::new_nets $net
    dict set ::touched $name new
}

proc metal_disconnect {inst_name pin} {
    set iterm [find_iterm $inst_name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "$inst_name/$pin is not connected"
    }
    release [$iterm getInst]
    release $net
    $iterm disconnect
    dict lappend ::touched [$net getName] loses
}

proc metal_connect {inst_name pin net_name} {
    set iterm [find_iterm $inst_name $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "$inst_name/$pin is on [[$iterm getNet] getName] already"
    }
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        error "$inst_name/$pin: no net $net_name"
    }
    release [$iterm getInst]
    release $net
    $iterm connect $net
    dict lappend ::touched [$net getName] gains
}

# entry pins and new drivers, read from the edits before they are made
set entry_pins {}
set spare_outputs {}
set edited_cells {}
set source_pins {}
set channel [open $edits_file]
set edit_lines [split [read $channel] "\n"]
close $channel
foreach line $edit_lines {
    if {[lindex $line 0] eq "metal_connect"} {
        lassign $line - inst_name pin net_name
        lappend edited_cells $inst_name
        if {[regexp {^spare_\d{3}_} $inst_name]} {
            set master [[$block findInst $inst_name] getMaster]
            if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
                lappend spare_outputs $inst_name/$pin
            }
        } else {
            lappend entry_pins $inst_name/$pin
        }
    }
}

# Drivers of the touched nets that exist already, whose own paths must not
# suffer from a new load.
foreach name $listed_nets {
    set net [find_net $name]
    if {$net eq "NULL" || [regexp {^spare_\d{3}_low$} $name]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend source_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
}
set timed_pins [concat $entry_pins [lsort -unique $source_pins]]

# timing before, on placement estimates
estimate_parasitics -placement
set setup_before [worst_slacks $timed_pins max SS]
set hold_before [worst_slacks $timed_pins min FF]

# edits
source $edits_file
foreach object $released {
    $object setDoNotTouch 1
}

# A metal-only change moves, adds, removes and resizes nothing.
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "cells: [dict size $start_cells] before, [llength [$block getInsts]] after"
}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $state} {
        lappend changed_cells $name
    }
}
if {[llength $changed_cells]} {
    error "[llength $changed_cells] cells added, moved or resized, such as [lrange $changed_cells 0 4]"
}
puts "metal: [dict size $start_cells] cells, none added, removed, moved or resized"

# every edited cell keeps all its inputs on a net
foreach name [lsort -unique $edited_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "$name/[[$iterm getMTerm] getName] is left open"
        }
    }
}

# The nets that the edits touched must be the listed ones, which the
# router takes up.
set listed {}
foreach name $listed_nets {
    set net [find_net $name]
    if {$net eq "NULL"} {
        error "listed net $name is not in the database"
    }
    lappend listed [$net getName]
}
set missing {}
foreach name $listed {
    if {![dict exists $touched $name]} {
        lappend missing $name
    }
}
set extra {}
foreach name [dict keys $touched] {
    if {$name ni $listed} {
        lappend extra $name
    }
}
if {[llength $missing] || [llength $extra]} {
    error "listed nets not touched: $missing; touched nets not listed: $extra"
}
foreach net $new_nets {
    if {[llength [$net getITerms]] < 2} {
        error "new net [$net getName] has [llength [$net getITerms]] pins"
    }
}
puts "metal: [dict size $touched] nets touched ([llength $new_nets] new), as listed"

# timing after, on the same estimates
estimate_parasitics -placement
set setup_after [worst_slacks $timed_pins max SS]
set hold_after [worst_slacks $timed_pins min FF]
set report [open $build_dir/reports/patch_timing.txt w]
puts $report "worst slack (ps) through the entry pins and the drivers of the touched nets"
puts $report [format "%-44s %12s %12s %12s %12s" pin "setup before" "setup after" "hold before" "hold after"]
foreach pin $timed_pins before $setup_before after $setup_after hold $hold_before held $hold_after {
    set line [format "%-44s %12s %12s %12s %12s" $pin $before $after $hold $held]
    puts $report $line
    puts "metal: slack $line"
}
close $report
file delete $build_dir/reports/patch_setup_paths.txt $build_dir/reports/patch_hold_paths.txt
foreach pin $spare_outputs {
    report_checks -through [pin_object $pin] -path_delay max -scenes SS -fields {fanout cap slew} \
        >> $build_dir/reports/patch_setup_paths.txt
    report_checks -through [pin_object $pin] -path_delay min -scenes FF \
        >> $build_dir/reports/patch_hold_paths.txt
}

# The base's wires are kept as they are, and the router takes up the
# touched nets later.
write_db $build_dir/patched.odb
write_def $build_dir/patched.def
write_verilog $build_dir/patched.v
