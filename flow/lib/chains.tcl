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
