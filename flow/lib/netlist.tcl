# Netlist of a saved stage, for the equivalence check and gate simulation

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set build_dir $build_root/$level
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeregfile_64x64.lef
read_db $build_dir/$::env(FROM).odb

# Taps and fill have no function and no ports.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/$::env(FROM).v
