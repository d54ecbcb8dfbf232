# Synthesis of one level: synth.tcl LEVEL SDC OUT_DIR RTL_FILES...

lassign $argv level sdc out_dir
set rtl_files [lrange $argv 3 end]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $threads

# SS libraries, LVT and SLVT; the sequential file comes first for the ps and fF units
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeregfile_64x64.lef

# cells kept out
# Only DFFHQN flops are allowed, because the scan step swaps each of them for
# the SDFH flop of the same drive and output polarity. Scan flops and clock
# gates come only from that step and from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $level -language 1800-2017 {*}$rtl_files
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also one that is always enabled
set_dont_touch [get_cells -hierarchical *u_icg]

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist $out_dir/$level.v
