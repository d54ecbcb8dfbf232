# A buffer at every signal port

# Repair takes out buffers that it finds useless, port buffers among them,
# and sign-off wants a cell between each switching port and the logic. A
# port left bare gets a buffer placed at its pin, and the next legalization
# moves it into the rows.
proc buffer_bare_ports {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} continue
        set loads {}
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                lappend loads [$iterm getInst]
            }
        }
        if {[$bterm getIoType] eq "INPUT"} {
            if {![llength $loads] || [is_clock_port [$bterm getName]]} continue
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
        } else {
            if {[llength $drivers] == 1 && ![llength $loads] && [llength [$net getBTerms]] == 1
                && [string match BUF* [[[lindex $drivers 0] getMaster] getName]]} continue
        }

        # The port keeps its own net, whose name the netlist gives the port,
        # and the cells inside move to a new net behind the buffer.
        set label [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        set inner [odb::dbNet_create $block port_inner_$label]
        set buffer [odb::dbInst_create $block $master port_buffer_$label]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        lassign [$bterm getFirstPinLocation] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        # Where a level sets port_buffers_join_fences, a buffer whose cells
        # inside all stand in one fence joins that fence, so that it is
        # legalized beside its port and not at the fence's far edge.
        if {[info exists ::port_buffers_join_fences] && $::port_buffers_join_fences} {
            set groups {}
            foreach iterm [$inner getITerms] {
                set group [[$iterm getInst] getGroup]
                if {[$iterm getInst] ne $buffer && $group ne "NULL"} {
                    lappend groups [$group getName]
                }
            }
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1} {
                [$block findGroup [lindex $groups 0]] addInst $buffer
            }
        }
        incr added
    }
    global_connect
    puts "ports: $added buffers added"
}

proc is_clock_port {name} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $name} {
                return 1
            }
        }
    }
    return 0
}
