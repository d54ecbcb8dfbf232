# sutri_cover pins: coverage from the banks on the west edge, pixels to the
# east, paint and credits in the north-east toward the config registers

set_io_pin_constraint -pin_names [get_ports {cov* rst_n}] -region left:*
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$die_height / 2}]] \
    -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports pix_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {pnt_* crd_*}] \
    -region top:[expr {$die_width - 40}]-[expr {$die_width - 1}]

# scan pins on the south edge
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:*

place_pins -hor_layers M4 -ver_layers M5
