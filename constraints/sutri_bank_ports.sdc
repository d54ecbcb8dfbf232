# sutri_bank ports, derates and limits, after the clock of the mode

set bc_ports [get_ports {bc_* bank_id[*]}]
set cov_ports [get_ports cov_*]
set control_ports [get_ports {rst_n scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 12 $cov_ports
set_load 4 [get_ports scan_out[*]]

# limits
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast from the hub register at the crossing
set_input_delay {*}$outside -max 300 $bc_ports
set_input_delay {*}$outside -min 30 $bc_ports

# coverage to the cover partition
set_output_delay {*}$outside -max 600 $cov_ports
set_output_delay {*}$outside -min 0 $cov_ports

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

# The count macros have only a typical view, so they get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
