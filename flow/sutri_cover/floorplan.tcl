# sutri_cover pins: coverage from the banks on the west edge, pixels to the
# east, paint and credits on the north edge toward the config registers

# Spans along an edge, in um from the die's lower left corner. The grade's
# layout takes whole edges, and a derivative narrows them to face its
# neighbours.
if {![info exists coverage_pin_span]} {
    set coverage_pin_span *
}
if {![info exists pixel_pin_span]} {
    set pixel_pin_span *
}
if {![info exists paint_pin_span]} {
    set paint_pin_span [list [expr {$die_width - 40}] [expr {$die_width - 1}]]
}

set_io_pin_constraint -pin_names [get_ports {cov* rst_n}] -region left:[join $coverage_pin_span -]
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$die_height / 2}]] \
    -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports pix_*] -region right:[join $pixel_pin_span -]
set_io_pin_constraint -pin_names [get_ports {pnt_* crd_*}] -region top:[join $paint_pin_span -]

# scan pins on the south edge
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:*

place_pins -hor_layers M4 -ver_layers M5
