# The derivative's routed top given the grade's 2:1 die (337.872 x 168.936 um), written over its final database

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/3x2/sutri_pfu/final.odb"}]
read_db $database
set block [ord::get_db_block]
set die [odb::Rect]
$die init 0 0 [ord::microns_to_dbu 337.872] [ord::microns_to_dbu 168.936]
$block setDieArea $die
set area [$block getDieArea]
puts [format "grade die: %s now %.3f x %.3f um" $database \
    [ord::dbu_to_microns [$area dx]] [ord::dbu_to_microns [$area dy]]]
write_db $database
