# Power grid: M1 and M2 rails, M5 and M6 straps, M5 straps over macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid, with the M6 straps as the partition's supply pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
if {![info exists supply_pin_width]} {
    set supply_pin_width 0.288
}
add_pdn_stripe -grid core -layer M6 -width $supply_pin_width -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 bars across their whole width, so M5 straps
# at twice the core density cross them and climb to the core's M6 straps.
if {[llength $macro_masters]} {
    define_pdn_grid -name macros -macro -cells $macro_masters -halo $macro_halo
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}
}

pdngen
