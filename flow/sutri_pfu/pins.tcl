# sutri_pfu pins

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

set north_span [list [expr {$die_height - $core_margin - $bus_pin_span}] [expr {$die_height - $core_margin}]]
set south_span [list $core_margin [expr {$core_margin + $bus_pin_span}]]

# A derivative whose strips are lower over the cover than over the banks
# gives the east pins a span of their own, level with those strips.
if {[info exists bus_out_pin_span]} {
    set north_out_span [list [expr {$die_height - $core_margin - $bus_out_pin_span}] [expr {$die_height - $core_margin}]]
    set south_out_span [list $core_margin [expr {$core_margin + $bus_out_pin_span}]]
} else {
    set north_out_span $north_span
    set south_out_span $south_span
}

# compositor bus
# Bits 0 to 271 run in the north strip and 272 to 543 in the south strip.
set north_in [bits cmp_in_data 0 271]
set south_in [concat [bits cmp_in_data 272 511] [bits cmp_in_side 0 31]]
set north_out [bits cmp_out_data 0 271]
set south_out [concat [bits cmp_out_data 272 511] [bits cmp_out_side 0 31]]
set_io_pin_constraint -pin_names $north_in -region left:[join $north_span -]
set_io_pin_constraint -pin_names $south_in -region left:[join $south_span -]
set_io_pin_constraint -pin_names $north_out -region right:[join $north_out_span -]
set_io_pin_constraint -pin_names $south_out -region right:[join $south_out_span -]

# fan link, above the queue macros
set_io_pin_constraint -pin_names [get_ports fan_*] \
    -region left:[expr {$queue_top + $macro_halo}]-[expr {[lindex $north_span 0] - 1}]

# pixel link, beside the cover and below the north compositor pins, or
# where a derivative sets pixel_pins_face_cover, level with the cover's own
# pixel pins, so that the wires across the east band run straight
lassign [box_um $cover] - - - cover_top
set pixel_low [expr {[lindex $south_out_span 1] + 1}]
set pixel_high [expr {min($cover_top, [lindex $north_out_span 0] - 1)}]
if {[info exists pixel_pins_face_cover]} {
    set ys {}
    foreach iterm [$cover getITerms] {
        if {![string match pix_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
    }
    set pixel_low [tcl::mathfunc::min {*}$ys]
    set pixel_high [tcl::mathfunc::max {*}$ys]
}
set_io_pin_constraint -pin_names [get_ports pix_*] -region right:$pixel_low-$pixel_high

# AXI4-Lite and its clock and reset, over the config registers: above the
# cover, or over the configuration block where a derivative places one,
# with its clock in the middle of them.
if {[info exists config_width]} {
    lassign [config_region] axi_left - axi_right
    place_pin -pin_name cfg_clk -layer M7 -location [list [expr {($axi_left + $axi_right) / 2}] $die_height] \
        -force_to_die_boundary
    set axi_pins {s_axi_* cfg_rst_n}
} else {
    set axi_left $cover_x
    set axi_right [expr {$die_width - $core_margin}]
    set axi_pins {s_axi_* cfg_clk cfg_rst_n}
}
set_io_pin_constraint -pin_names [get_ports $axi_pins] -region top:$axi_left-$axi_right

# The clock enters above the channel between the bank columns, where its
# trunk runs down to the crossing.
set trunk_x [expr {($bank0_right + $east_column_x) / 2}]
place_pin -pin_name clk -layer M7 -location [list $trunk_x $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports rst_n] \
    -region top:[expr {$trunk_x - 6}]-[expr {$trunk_x + 6}]

# scan, over the west band and bank 0
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] \
    -region top:$core_margin-[expr {$west_column_x + $bank_width / 2}]

# A revision that keeps a released layout's boundary takes every signal
# pin from that layout's DEF, named in pins_from_def.
if {[info exists pins_from_def]} {
    source flow/lib/pin_copy.tcl
    copy_pins $pins_from_def
} else {
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $core_margin
}
