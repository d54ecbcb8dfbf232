# sutri_pfu power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# The M9 straps are the unit's supply pins, where the chip's grid lands.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Every partition draws its whole current through the M7 straps that cross
# its M6 straps, so M7 stands at 5.4 um and M8 and M9 at 6.4 um (the
# closest those widths allow): at 10.8 and 21.6 um the
# static drop at the banks read 5.2% against the top's 2%. The M7 offset
# keeps a strap and its M6 via arrays out of the row channel's west mouth
# (x about 35.5 um), where the hub's outputs turn east.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 5.4 -offset 3.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want the V6 cuts and the V8 cuts further apart than the
# grid's default arrays put them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# A partition's supply pins are its own M6 straps, joined to the M7 straps
# that cross it.
define_pdn_grid -name partitions -macro -cells {sutri_bank sutri_cover} -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# The queue macros' supply pins are M4 bars across their width, so M5 straps
# cross them and climb to the core's M6 straps.
define_pdn_grid -name queue -macro -cells $macro_masters -halo $macro_halo
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}

pdngen
