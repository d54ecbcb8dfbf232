# sutri_cover ports, derates and limits, after the clock of the mode

set cov_ports [get_ports cov*]
set paint_ports [get_ports pnt_*]
set credit_ports [get_ports crd_*]
set pixel_outputs [get_ports {pix_valid pix_data[*] pix_x[*] pix_y[*] pix_mask[*]}]
set control_ports [get_ports {rst_n scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 12 $credit_ports
set_load 4 $pixel_outputs
set_load 4 [get_ports scan_out[*]]

# limits
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# coverage from the four banks at the crossing
set_input_delay {*}$outside -max 600 $cov_ports
set_input_delay {*}$outside -min 30 $cov_ports

# paint of the next pass, from the walker and the config registers
set_input_delay {*}$outside -max 500 $paint_ports
set_input_delay {*}$outside -min 30 $paint_ports

# credits and pass status back to the walker
set_output_delay {*}$outside -max 500 $credit_ports
set_output_delay {*}$outside -min 0 $credit_ports

# pixel link, straight to the top's east pins
set_input_delay {*}$outside -max 550 [get_ports pix_ready]
set_input_delay {*}$outside -min 30 [get_ports pix_ready]
set_output_delay {*}$outside -max 550 $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

# reset and test controls from the top's buffer trees
set_input_delay {*}$outside -max 400 $control_ports
set_input_delay {*}$outside -min 30 $control_ports

# scan chains
set_input_delay {*}$outside -max 500 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 30 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
