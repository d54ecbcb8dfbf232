# sutri_bank settings

# outline and rows
set die_width 92.88
set die_height 60.48
set core_margin 1.08
set utilization_target 54.0
set place_density 0.62

# macros
set macro_masters {fakeregfile_128x64}
set macro_halo 2.16

# routing
set top_routing_layer M6

# scan
set scan_chains 4

# Vt mix: the specification's cap is 35% SLVT; layout keeps 30 to leave room for the clock tree and routing repairs
set slvt_limit 30.0

# floorplan targets held by the CI check: pin sides, the inner corner, the
# edge that the macros stand on
set pin_sides {
    bc_* east bank_id* east rst_n east clk east
    cov_* south
    scan_* west test_mode west
}
set corner_pins {bc_* bank_id* cov_*}
set inner_corner {east south}
set corner_reach 36.0
set clock_side east
set macro_edge north

# timing repair behind the tree: the hold margin covers the few ps that flat
# timing of the assembled top reads worse inside a partition
set setup_margin 10
set hold_margin 10

# routing: detailed routing starts within route_slack_floor ps of closure,
# and stops after route_time_limit seconds
set routing_adjustment 0.25
set route_slack_floor -15.0
set route_iterations 64
set route_time_limit 1800
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set port_buffer BUFx4_ASAP7_75t_L
