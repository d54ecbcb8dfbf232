# Scan chains stitched by location after global placement

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

# The tie that held a scan output low reaches the port through a buffer
# from synthesis, so the whole unloaded cone of ties and buffers goes.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne "" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
    foreach input $inputs {
        remove_unloaded $input
    }
}

# Flops on one clock net, behind one clock gate or on the root, share a
# branch of the tree, while two branches can differ by tens of ps at a leaf.
# A shift step between branches then needs hold repair, so with
# scan_order clock_net each net's flops follow one another, nets taken in
# the order in which their first flop comes.
proc order_by_clock_net {flops} {
    if {![info exists ::scan_order] || $::scan_order ne "clock_net"} {
        return $flops
    }
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    return [concat {*}[dict values $groups]]
}

# Where a chain steps from one clock net to another, a lock-up latch on the
# launching flop's clock passes the bit on only when that clock falls, so
# the step has half a period of hold whatever the skew between the two
# branches. The chains hold rising-edge flops (SDFH) alone, hence DLLx1,
# which is open while CLK is low. The proc takes the net that would feed
# the next flop's scan input and returns the net to connect it to. Only
# levels that set scan_lockup get latches.
proc lockup_latch {chain net flop} {
    if {![info exists ::scan_lockup] || !$::scan_lockup} {
        return $net
    }
    set launch ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set launch [$iterm getInst]
        }
    }
    if {$launch eq "" || [$launch findITerm CLK] eq "NULL"} {
        return $net
    }
    set clock [[$launch findITerm CLK] getNet]
    if {[$clock getName] eq [[[$flop findITerm CLK] getNet] getName]} {
        return $net
    }

    set block [ord::get_db_block]
    set name lockup_${chain}_[incr ::lockup_count($chain)]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    foreach supply {VDD VSS} {
        [$latch findITerm $supply] connect [$block findNet $supply]
    }

    # The latch starts on top of the launching flop, so that the tree
    # builder clusters the two, and detailed placement moves it aside.
    $latch setOrient [$launch getOrient]
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    puts "lockup: $name on [$clock getName], [$launch getName] to [$flop getName]"
    return $output
}

# The flops are taken in a serpentine over the rows, and the sequence is cut
# into equal chains, so every chain covers a band of the block and each shift
# step goes to a near neighbour.
proc stitch_chains {count} {
    set block [ord::get_db_block]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $row_height}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    if {[info exists ::scan_order]} {
        set flops [lmap flop [order_by_clock_net [lmap entry $flops { lindex $entry 2 }]] { list - - $flop }]
    }
    set total [llength $flops]
    set length [expr {($total + $count - 1) / $count}]

    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

        # chain input
        set bterm [port_net $block "scan_in\[$chain\]"]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $bterm connect $net
        }

        foreach member $members {
            set flop [lindex $member 2]
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
                $output connect $net
            }
        }

        # chain output, in place of the RTL's tie
        set bterm [port_net $block "scan_out\[$chain\]"]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        if {$old ne "NULL"} {
            remove_unloaded $old
        }
        puts "scan chain $chain: [llength $members] flops"
    }
}
