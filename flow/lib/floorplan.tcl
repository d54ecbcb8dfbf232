# Floorplan: outline, rows, tracks, macros, pins, taps and power grid

source flow/lib/common.tcl
source flow/lib/checks.tcl

read_verilog $build_dir/synth/$level.v
link_design $level
read_constraints $constraints_dir/$level.sdc
set_wire_values

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# macros and pins of the level
source flow/$level/floorplan.tcl

# Placement blockages over each macro and its halo keep global placement out
# of the halo as well.
set halo [ord::microns_to_dbu $macro_halo]
foreach macro [block_macros] {
    set box [$macro getBBox]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The halo also keeps rows off the macros' edges, so no short row piece
# without a tap is left beside a macro.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

source flow/lib/pdn.tcl

check_macros
check_supplies -floorplanning
save_stage floorplan
