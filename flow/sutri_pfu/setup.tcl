# sutri_pfu settings

# partition views
# Each partition comes in as a block, from its own run's abstract and one
# timing view for each corner of the step. PARTITION_VIEWS points all of them
# at another folder.
set partitions {sutri_bank sutri_cover}
foreach partition $partitions {
    if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
        set view_dir $::env(PARTITION_VIEWS)
    } else {
        set view_dir $build_root/$partition/views
    }
    set views [list $view_dir/$partition.lef]
    foreach corner $corners {
        lappend views $view_dir/${partition}_$corner.lib
    }
    foreach view $views {
        if {![file exists $view]} {
            error "no view $view: run the partition $partition first"
        }
    }
    dict set view_dirs $partition $view_dir
    read_lef $view_dir/$partition.lef
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$scene $view_dir/${partition}_$corner.lib
    }
}

# The port budgets name an RVT buffer as the outside driver, so its library
# is read, and its cells are kept out of the netlist.
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
}
set_dont_use [get_lib_cells *_ASAP7_75t_R]

# The kit gives M8 and M9 no resistance, which stops power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# partition outlines
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size sutri_bank] bank_width bank_height
lassign [master_size sutri_cover] cover_width cover_height

# outline
# The channels are half an M4 pitch under 12 um, because a mirrored bank's
# pins land on the tracks only when its origin sits half a pitch off the
# unmirrored one's.
set core_margin 1.08
set strip_height 18.0
set channel_width 11.976
set east_band_width 8.64
set die_height [expr {2 * $strip_height + 2 * $bank_height + $channel_width}]
set die_width [expr {2 * $die_height}]
set utilization_target 50.0
set place_density 0.45

# macros and halos
# The queue macros' halo matches the partitions', because tapcell cuts every
# row at one halo and a wider keep-out would cover the row end caps.
set macro_masters {fakeregfile_64x64}
set macro_halo 1.08
set partition_halo 1.08

# compositor pins: each half spreads over this much of its edge
set bus_pin_span 40.0

# Overflow that detailed routing may start from. Early routes left a few
# tracks over at the west end of the south strip, where the compositor wires
# from the pins beside bank 2 turn down into the strip. The frozen layout
# routes without overflow, and detailed routing starts from nothing less.
set route_overflow_allowed 0

# Fill of the fences for the layer pipe stages and the hub. The stage
# fences leave room for the hold delay that every bus input needs.
set pipe_fill 0.45
set hub_fill 0.6

# routing
set top_routing_layer M7

# scan: the top's own chains, numbered after the partitions' 28
set scan_first_chain 28
set scan_chains {clk 18 cfg_clk 6}

# Vt mix: the specification's cap is 35% SLVT; layout keeps 30 to leave room for the clock tree and routing repairs
set slvt_limit 30.0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew 25
set macro_clock_offset 30

# cfg_clk gets a chain of these at its root until its registers' mean
# arrival meets clk's, because the two trees are built apart and cfg_clk's
# is much the smaller.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 5.0

# registers on port paths must sit this close to their clock's mean arrival
set port_register_window 30.0

# timing repair behind the tree, as in the partitions
set setup_margin 10
set hold_margin 10

# routing
# The global route holds back 10% of each layer, against the partitions'
# 25%. The power straps are already obstructions to the router, so the
# reserve covers only vias and pin access. At 25% the some 2,400 hold cells
# on the bus and fan inputs left about 100 gcell edges over the reduced
# capacity at the stage and hub fences, every one with free tracks.
set routing_adjustment 0.10
set route_slack_floor -15.0
set route_iterations 64
set route_time_limit 1800
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set port_buffer BUFx4_ASAP7_75t_L
