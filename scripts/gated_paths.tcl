# Worst setup paths into the register files' read enables and clock gate
# enables of one level, at SS in mode func, with sign-off's parasitics and
# effective constraints, one report a group of endpoints

set corners SS
source flow/lib/common.tcl
set signoff_dir $::env(SIGNOFF_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $build_dir/final.odb
read_spef $signoff_dir/parasitics/SS.spef
# The effective constraints are written in ns and fF, as sign-off reads them.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $signoff_dir/timing/func/SS/effective.sdc

# endpoint groups of each level
set groups [dict create]
if {$level eq "sutri_bank"} {
    dict set groups row_enable_read [get_pins -hierarchical g_macro*u_macro/ren_in]
    dict set groups read_gate_enable [get_pins -hierarchical g_macro*u_read_gate*/ENA]
    dict set groups write_gate_enable [get_pins -hierarchical g_macro*u_write_gate*/ENA]
    dict set groups forward_gate_enable [get_pins -hierarchical g_forward*u_forward_gate*/ENA]
} else {
    dict set groups queue_read_gate_enable [get_pins -hierarchical u_fan_queue*u_read_gate*/ENA]
    dict set groups queue_write_gate_enable [get_pins -hierarchical u_fan_queue*u_write_gate*/ENA]
}

dict for {name pins} $groups {
    if {![llength $pins]} {
        error "gated paths: no endpoint of $name in $level"
    }
    with_output_to_variable text [list report_checks -to $pins -path_delay max -format full_clock_expanded -digits 3]
    set channel [open $out_dir/${level}__$name.rpt w]
    puts $channel $text
    close $channel
    puts "gated paths: $level $name, [llength $pins] endpoints"
}
