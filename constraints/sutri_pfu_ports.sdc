# sutri_pfu ports, derates and limits, after the clocks of the mode

set fan_inputs [get_ports {fan_valid fan_data[*]}]
set fan_outputs [get_ports fan_ready]
set pix_inputs [get_ports pix_ready]
set pix_outputs [get_ports {pix_valid pix_data[*] pix_x[*] pix_y[*] pix_mask[*]}]
set cmp_inputs [get_ports {cmp_in_data[*] cmp_in_side[*]}]
set cmp_outputs [get_ports {cmp_out_data[*] cmp_out_side[*]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set test_inputs [get_ports {scan_en test_mode}]

# Chains 46 to 51 hold the cfg_clk flops, all others clk flops.
set core_scan_in {}
set core_scan_out {}
set config_scan_in {}
set config_scan_out {}
for {set chain 0} {$chain < 52} {incr chain} {
    set domain [expr {$chain < 46 ? "core" : "config"}]
    lappend ${domain}_scan_in [get_ports "scan_in\[$chain\]"]
    lappend ${domain}_scan_out [get_ports "scan_out\[$chain\]"]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# limits
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# fan link
set_input_delay {*}$core_outside -max 400 $fan_inputs
set_input_delay {*}$core_outside -min 0 $fan_inputs
set_output_delay {*}$core_outside -max 400 $fan_outputs
set_output_delay {*}$core_outside -min 0 $fan_outputs

# pixel link
set_input_delay {*}$core_outside -max 450 $pix_inputs
set_input_delay {*}$core_outside -min 0 $pix_inputs
set_output_delay {*}$core_outside -max 450 $pix_outputs
set_output_delay {*}$core_outside -min 0 $pix_outputs

# compositor bus
set_input_delay {*}$core_outside -max 350 $cmp_inputs
set_input_delay {*}$core_outside -min 0 $cmp_inputs
set_output_delay {*}$core_outside -max 350 $cmp_outputs
set_output_delay {*}$core_outside -min 0 $cmp_outputs

# AXI4-Lite on cfg_clk
set_input_delay {*}$config_outside -max 1000 $axi_inputs
set_input_delay {*}$config_outside -min 0 $axi_inputs
set_output_delay {*}$config_outside -max 1000 $axi_outputs
set_output_delay {*}$config_outside -min 0 $axi_outputs

# scan and test controls
set_input_delay {*}$core_outside -max 400 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$core_outside -max 200 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 200 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$config_outside -max 200 $config_scan_in
set_input_delay {*}$config_outside -min 0 $config_scan_in
set_output_delay {*}$config_outside -max 200 $config_scan_out
set_output_delay {*}$config_outside -min 0 $config_scan_out

# resets
# Both reset pins are asynchronous and each goes straight into a two-stage
# synchronizer, so their hold check is removed and setup is replaced by a
# bound on the wire from the pin to the first stage, a quarter of the clk
# period, which keeps the synchronizers near the north pins. Their input
# delay names no reference pin, so that the bound starts at the pin and not
# at the clock tree's mean arrival.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency [expr {$clk_period / 4}] -from $reset_inputs
set_false_path -hold -from $reset_inputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fan queue macros have only a typical view, so they get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
