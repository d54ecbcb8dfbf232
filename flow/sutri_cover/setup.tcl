# sutri_cover settings

# outline and rows
set die_width 83.376
set die_height 86.4
set core_margin 1.08
set utilization_target 58.0
set place_density 0.66

# no macros
set macro_masters {}
set macro_halo 2.16

# routing
set top_routing_layer M6

# scan
set scan_chains 12

# Vt mix: the specification's cap is 35% SLVT; layout keeps 30 to leave room for the clock tree and routing repairs
set slvt_limit 30.0

# floorplan targets held by the CI check
set pin_sides {
    cov* west rst_n west clk west
    pix_* east
    pnt_* north crd_* north
    scan_* south test_mode south
}
set corner_pins {pnt_* crd_*}
set inner_corner {east north}
set corner_reach 48.0
set clock_side west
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
