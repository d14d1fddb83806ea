# Abstract of the routed top at one corner (KTEX_CORNER)
#
# Like a partition's, each corner runs in a session of its own. The
# partitions and the sensor are timed by their own views of the same corner,
# which the flow's lists give for the slow corner only.

set corner $::env(KTEX_CORNER)
set views $::env(KTEX_VIEWS)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set kit [dict get [dict create \
  slow $::env(WC_NLDM_LIB_FILES) \
  typical $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)] $corner]
set blocks [lmap lib $::env(ADDITIONAL_LIBS) { regsub {_ss\.lib$} $lib _$suffix.lib }]

foreach lib [concat $kit $blocks] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# functional constraints after the tree, without the port drivers
set ::clock_tree_built 1
rename set_driving_cell ktex_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/ktex_top_func.sdc
rename set_driving_cell {}
rename ktex_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name ktex_top_$suffix -cell_name ktex_top $views/ktex_top_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ktex_top.lef
}
