# Top power grid: M7 straps onto the partitions' M6 straps, M8 and M9 for
# power only, and the sensor's own supply from one bump above it

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern .* -pin_pattern {^VDD_SNS$} -power
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# top rows and straps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0 -nets {VDD VSS}
# One M9 ground strap crosses the sensor, 3 um in from its west edge, where
# the sensor's M8 ground strap meets it. With the straps at a fixed offset
# none crossed the sensor of the 220 um outline, and the sensor's ground
# dropped 2.73% through the one lengthened M7 strap.
set sensor_x 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "tdsensor"} {
    set sensor_x [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
set m9_offset [expr {fmod($sensor_x + 3.0 - 10.8, 21.6)}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset $m9_offset -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
# The via stacks from the rails to M7 space their V6 cuts 34 nm apart by
# default, and the deck wants 45 nm (V6.S.1-2-3, 8,128 markers in run 006).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 straps are their supply pins
define_pdn_grid -macro -name partitions -cells {ktex_lane ktex_cmap} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# sensor: its own supply from the bump above it, through via arrays of many
# cuts at every level (the bump strap itself is drawn after the grid)
# The top's straps stop short of the sensor grid, so its ground straps end at
# the sensor's outline. The grid generator then lengthens one of them until
# it meets the top's VSS straps.
define_pdn_grid -macro -name sensor -cells {tdsensor} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.856 -pitch 2.8 -offset 0.6 -nets {VDD_SNS VSS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -pitch 10.0 -number_of_straps 1 -offset 2.0 -nets {VDD_SNS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8} -cut_pitch 0.078

# The sensor's ground reached the top's straps only through the one M7 strap
# that the generator lengthens, and dropped 2.4% there. An M8 strap under the
# top's M9 ground straps takes it up to them directly.
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -pitch 10.0 -number_of_straps 1 -offset 7.6 -nets {VSS}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
