# Utilization of a partition at its final routed layout: cells, taps and
# macros over the core, fill left out

set level $::env(LEVEL)
set target $::env(TARGET)
set tolerance 2.0
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_root/$level/final.odb"}]

if {![file exists $database]} {
    error "utilization: $database not found"
}
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]

set cell_area 0.0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        incr fill
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0 || $cell_area <= 0} {
    error "utilization: $database has no core or no cells"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "utilization %s: cells %.1f um2, macros %.1f um2, core %.1f um2, %d fill cells left out" \
    $level $cell_area $macro_area $core_area $fill]
puts [format "utilization %s: %.2f%%, target %.1f%% within %.1f points" $level $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
    error [format "utilization %s: %.2f%% is outside %.1f to %.1f%%" $level $utilization \
        [expr {$target - $tolerance}] [expr {$target + $tolerance}]]
}
puts "utilization $level: passed"
