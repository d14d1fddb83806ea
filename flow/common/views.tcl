# Abstract of the routed partition at one corner (KTEX_CORNER)
#
# Each corner runs in a session of its own, because with several corners
# loaded every view takes the slow corner's clock-to-output.

set level $::env(DESIGN_NAME)
set corner $::env(KTEX_CORNER)
set views $::env(KTEX_VIEWS)
set libs [dict get [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast $::env(FAST_LIB_FILES)] $corner]
set suffix [dict get {slow ss typical tt fast ff} $corner]

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The functional constraints, read as after the tree, but without the port
# drivers, because the model would otherwise count the driver of the clock
# port into every arc.
set ::clock_tree_built 1
rename set_driving_cell ktex_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/${level}_func.sdc
rename set_driving_cell {}
rename ktex_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$suffix -cell_name $level $views/${level}_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
