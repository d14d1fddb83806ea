# Power grid of a partition
#
# M1 and M2 rails follow the rows, M5 and M6 straps cross the core, and the
# supply pins are the M6 straps, on which the top's M7 straps land. The SRAMs
# bring their supply on M4 stripes, which the M5 straps cross.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The cmap's denser logic between its SRAM columns needs M5 straps twice as
# close to keep its share of the static drop.
set strap_pitch [expr {[info exists ::env(KTEX_M5_PITCH)] ? $::env(KTEX_M5_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs stay upright, so their M4 stripes run across the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
