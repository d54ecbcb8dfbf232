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

# The element that a net passes the scan bit to: a flop's scan input, a
# lock-up latch or a scan output, looked for through the buffers that
# repair put on the way.
proc scan_successor {chain net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending branch]
        if {[dict exists $seen $branch]} continue
        dict set seen $branch 1
        foreach bterm [$branch getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$branch getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D" && [string match lockup_* [$inst getName]]} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    if {![llength $found]} {
        error "scan chain $chain: no scan input behind net [$net getName]"
    }
    if {[llength $found] > 1} {
        error "scan chain $chain: net [$net getName] forks to [lmap item $found { [lindex $item 1] getName }]"
    }
    return [lindex $found 0]
}

# A chain as it stands, as segments between its lock-up latches. Each
# segment is its flops and the pin that its last flop feeds.
proc chain_segments {chain} {
    set block [ord::get_db_block]
    set net [[port_net $block "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        error "scan chain $chain: no net on scan_in\[$chain\]"
    }
    set segments {}
    set flops {}
    set seen [dict create]
    while 1 {
        lassign [scan_successor $chain $net] kind element
        if {[dict exists $seen $element]} {
            error "scan chain $chain: loop back to [$element getName]"
        }
        dict set seen $element 1
        switch $kind {
            flop {
                lappend flops $element
                set net [[$element findITerm QN] getNet]
                if {$net eq "NULL"} {
                    error "scan chain $chain: [$element getName] drives no net from QN"
                }
            }
            latch {
                lappend segments [list $flops [$element findITerm D]]
                set flops {}
                set net [[$element findITerm Q] getNet]
                if {$net eq "NULL"} {
                    error "scan chain $chain: [$element getName] drives no net from Q"
                }
            }
            port {
                if {[$element getName] ne "scan_out\[$chain\]"} {
                    error "scan chain $chain: ends at [$element getName]"
                }
                lappend segments [list $flops $element]
                return $segments
            }
        }
    }
}

proc leaf_steps {flops} {
    set steps 0
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
            incr steps
        }
    }
    return $steps
}

# The tree splits a clock net's flops over many leaf buffers, and a shift
# step between two leaves rests on their skew, which hold repair then pays
# for. With scan_order_after_tree clock_leaf, each segment between lock-up
# latches takes the flops of one leaf after another, leaves in the order in
# which their first flop comes. Every chain keeps its flops, its length and
# its latches, and no segment ends on a synchronizer's first stage.
proc order_chains_by_clock_leaf {} {
    if {![info exists ::scan_order_after_tree] || $::scan_order_after_tree ne "clock_leaf"} {
        return
    }
    set block [ord::get_db_block]
    set first [expr {[info exists ::scan_first_chain] ? $::scan_first_chain : 0}]
    # A partition sets a count of chains, the top a count for each clock.
    set count 0
    if {[llength $::scan_chains] == 1} {
        set count $::scan_chains
    } else {
        foreach {clock chains} $::scan_chains {
            incr count $chains
        }
    }
    set total_flops 0
    set total_before 0
    set total_after 0

    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set segments [chain_segments $chain]
        set stale {}
        set flops {}
        set orders {}
        set before 0
        set after 0
        foreach segment $segments {
            lassign $segment members end
            set groups [dict create]
            foreach flop $members {
                dict lappend groups [[$flop findITerm CLK] getNet] $flop
            }
            set order [concat {*}[dict values $groups]]

            # No segment may end on a synchronizer's first stage, since its
            # output would then feed a lock-up latch or a chain's end. The
            # last flop that is not one moves to the end instead, which
            # keeps its leaf whole where it shares the last leaf.
            if {[string match *_sync.stage1* [[lindex $order end] getName]]} {
                set index [expr {[llength $order] - 1}]
                while {$index > 0 && [string match *_sync.stage1* [[lindex $order $index] getName]]} {
                    incr index -1
                }
                if {$index == 0} {
                    error "scan chain $chain: no flop but synchronizer first stages to end on"
                }
                set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
            }
            incr before [leaf_steps $members]
            incr after [leaf_steps $order]
            lappend flops {*}$order
            lappend orders $order

            # relink where the predecessor changes
            set position [dict create]
            set index 0
            foreach flop $members {
                dict set position $flop [incr index]
            }
            foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
                if {[dict get $position $flop] == [dict get $position $previous] + 1} continue
                set scan_input [$flop findITerm SI]
                lappend stale [[$scan_input getNet] getName]
                $scan_input disconnect
                $scan_input connect [[$previous findITerm QN] getNet]
            }
            if {[lindex $order end] ne [lindex $members end]} {
                lappend stale [[$end getNet] getName]
                $end disconnect
                $end connect [[[lindex $order end] findITerm QN] getNet]
            }
        }

        # Buffers that served only a moved link are left without loads.
        foreach name [lsort -unique $stale] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                remove_unloaded $net
            }
        }

        # check the new links
        set walked [lmap segment [chain_segments $chain] { lindex $segment 0 }]
        if {$walked ne $orders} {
            error "scan chain $chain: relinked chain differs from its new order"
        }

        set leaves [llength [lsort -unique [lmap flop $flops { [$flop findITerm CLK] getNet }]]]
        puts "scan chain $chain: [llength $flops] flops, $leaves leaves, steps between leaves $before before, $after after"
        incr total_flops [llength $flops]
        incr total_before $before
        incr total_after $after
    }
    puts "scan chains $first to [expr {$first + $count - 1}]: $total_flops flops,\
        steps between leaves $total_before before, $total_after after"
}
