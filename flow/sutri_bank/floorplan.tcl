# sutri_bank macros and pins, drawn for the master copy in the north-west
# position: north is the outer long edge, south-east the inner corner

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# count macros, by master name and in instance order
set macros {}
foreach inst [block_macros] {
    dict set macros [$inst getName] $inst
}
set macros [lmap name [lsort -dictionary [dict keys $macros]] { dict get $macros $name }]
if {[llength $macros] != 4} {
    error "expected 4 count macros, found [llength $macros]"
}

# Macros 0 and 1 face each other across their read and write logic, and so do
# 2 and 3. The pins are on the west edge, so the west macro of each pair is
# mirrored. They stand against the north edge at a height that puts their M4
# pins on the M4 tracks (a multiple of 2.16 um from the die origin).
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set pair_gap 17.28
set macro_y [expr {floor(($core_top - $macro_height) / 2.16) * 2.16}]
set places [list \
    [list $core_left MY] \
    [list [expr {$core_left + $macro_width + $pair_gap}] R0] \
    [list [expr {$core_right - 2 * $macro_width - $pair_gap}] MY] \
    [list [expr {$core_right - $macro_width}] R0]]

# The pins are 24 nm wide on the macro's edge and the M4 keep-out starts
# 100 nm inside it. The router reaches them with a via on an M3 track, so the
# edge is set 1 nm inside a track: a track just inside the pin puts the via's
# metal within spacing of the keep-out.
set m3_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
lassign [$m3_grid getGridPatternX 0] m3_origin m3_count m3_step
set m3_origin [microns $m3_origin]
set m3_step [microns $m3_step]

foreach inst $macros place $places {
    lassign $place x orientation
    if {$orientation eq "MY"} {
        set edge [expr {$x + $macro_width}]
        set edge [expr {$m3_origin - 0.001 + floor(($edge - $m3_origin + 0.001) / $m3_step + 1e-6) * $m3_step}]
        set x [expr {$edge - $macro_width}]
    } else {
        set x [expr {$m3_origin + 0.001 + floor(($x - $m3_origin - 0.001) / $m3_step + 1e-6) * $m3_step}]
    }
    set x [expr {round($x * 1000) / 1000.0}]
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# broadcast and coverage at the inner corner, clock at the middle of the
# east edge, which faces the channel with the clock trunk
set inner_height 28.0
set cov_width 24.0
set_io_pin_constraint -pin_names [get_ports {bc_* bank_id* rst_n}] \
    -region right:1-$inner_height
set_io_pin_constraint -pin_names [get_ports cov_*] \
    -region bottom:[expr {$die_width - $cov_width}]-[expr {$die_width - 1}]
place_pin -pin_name clk -layer M4 -location [list $die_width [expr {$die_height / 2}]] \
    -force_to_die_boundary

# scan pins on the outer west edge
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region left:*

# A revision that keeps a released layout's boundary takes every signal
# pin from that layout's DEF, named in pins_from_def.
if {[info exists pins_from_def]} {
    source flow/lib/pin_copy.tcl
    copy_pins $pins_from_def
} else {
    place_pins -hor_layers M4 -ver_layers M5
}
