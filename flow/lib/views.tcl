# Abstract and timing view of a level at one corner

set corners $::env(CORNER)
set source_stage $::env(VIEW_STAGE)
source flow/lib/common.tcl
set view_dir $build_dir/views
file mkdir $view_dir

# A timing model counts the clock port's driving cell into every arc, which
# makes hold at the top look better than it is, so the views are timed
# from the constraints without their set_driving_cell lines.
proc constraints_without_drivers {file} {
    set channel [open $file]
    set lines {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} continue
        if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> inner]} {
            lappend lines {*}[constraints_without_drivers $inner]
            continue
        }
        lappend lines $line
    }
    close $channel
    return $lines
}
set model_sdc $view_dir/${level}_model.sdc
set channel [open $model_sdc w]
puts $channel [join [constraints_without_drivers $constraints_dir/$level.sdc] \n]
close $channel

read_db $build_dir/$source_stage.odb
set_wire_values
if {$source_stage ni {floorplan scan place resize detail}} {
    set ::clock_tree_built 1
}
if {[file exists $build_dir/$source_stage.spef]} {
    read_spef $build_dir/$source_stage.spef
} else {
    estimate_parasitics -placement
}
read_constraints $model_sdc

write_timing_model -library_name ${level}_$corners -cell_name $level $view_dir/${level}_$corners.lib
puts "view: ${level}_$corners.lib from $source_stage, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

# the abstract is the same at every corner
if {$corners ne "SS"} {
    exit 0
}

# The writer blocks every layer that holds wiring. Supply straps above the
# signal layers are made pins and taken out of the session's wiring, so
# that the abstract leaves those layers open for the chip's grid to land on.
set block [ord::get_db_block]
set signal_top [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set strap_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set pinned {}
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pinned [[$box getTechLayer] getName] }
        }
    }
    set straps {}
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] <= $signal_top} continue
            set name [$layer getName]
            if {![$box isVia] && $name ni $pinned} {
                dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            if {![$box isVia] && $name ni $layers} {
                lappend layers $name
            }
            odb::dbSBox_destroy $box
        }
    }
    if {[llength $layers]} {
        dict set strap_layers [$net getName] [lsort $layers]
    }
    if {![dict size $straps]} continue
    if {$bterm eq "NULL"} {
        error "[$net getName] has straps above $top_routing_layer but no pin"
    }
    set bpin [odb::dbBPin_create $bterm]
    dict for {layer boxes} $straps {
        foreach box $boxes {
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
        }
    }
    $bpin setPlacementStatus FIRM
}
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

# read back: a pin for each port, each with a shape, the die's size and
# nothing blocked above the signal layers
read_lef $view_dir/$level.lef
set master [[ord::get_db] findMaster $level]
set die [$block getDieArea]
set pins [llength [$master getMTerms]]
if {$pins != [llength [$block getBTerms]]} {
    error "$level.lef has $pins pins for [llength [$block getBTerms]] ports"
}
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    if {![llength $layers]} {
        error "$level.lef: pin [$mterm getName] has no shape"
    }
    if {[dict exists $strap_layers [$mterm getName]]} {
        foreach layer [dict get $strap_layers [$mterm getName]] {
            if {$layer ni $layers} { error "$level.lef: pin [$mterm getName] has nothing on $layer" }
        }
    }
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    error "$level.lef is [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, the die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $signal_top} {
        error "$level.lef blocks [$layer getName]"
    }
}
puts [format "view: %s.lef, %d pins for %d ports, %s x %s um, supply pins above %s: %s" $level $pins \
    [llength [$block getBTerms]] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
    $top_routing_layer [expr {[dict size $strap_layers] ? $strap_layers : "none"}]]
