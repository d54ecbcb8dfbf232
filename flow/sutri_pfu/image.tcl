# Picture of a saved sutri_pfu step, drawn from its DEF

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail"}]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
    set views [list $::env(PARTITION_VIEWS)/sutri_bank.lef $::env(PARTITION_VIEWS)/sutri_cover.lef]
} else {
    set views [list $build_root/sutri_bank/views/sutri_bank.lef $build_root/sutri_cover/views/sutri_cover.lef]
}

foreach lef [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
        $lef_dir/fakeregfile_64x64.lef {*}$views] {
    read_lef $lef
}
read_def $build_root/sutri_pfu/$stage.def

# Placed: blocks, cells and the M7 and M9 straps. Routed: blocks and cells
# alone, since the wires and straps would cover them.
set hidden {M1 M2 M3 M4 M5 M6 M8 V1 V2 V3 V4 V5 V6 V7 V8}
if {$stage eq "final"} {
    lappend hidden M7 M9 Pad
}
set options {}
foreach layer $hidden {
    lappend options "Layers/$layer" false
}
set arguments {}
foreach {control value} $options {
    lappend arguments -display_option [list $control $value]
}
if {$stage eq "final"} {
    lappend arguments -display_option [list "Instances/Physical/Fill cell" false]
}
save_image -resolution 0.25 {*}$arguments $build_root/sutri_pfu/$stage.png
if {$stage eq "detail"} {
    file copy -force $build_root/sutri_pfu/$stage.png $build_root/sutri_pfu/placed.png
}
