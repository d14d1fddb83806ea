# Abstract of the placed partition at one corner (KTEX_CORNER)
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
read_db $::env(RESULTS_DIR)/3_6_place_repair.odb

# The view is written from the constraints without the port drivers, because
# the model would otherwise count the driver of the clock port into every arc.
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set constraints [split [read $source] \n]
close $source
set path $::env(OBJECTS_DIR)/${level}_views.sdc
set sink [open $path w]
puts $sink [join [lsearch -all -inline -not -glob $constraints {set_driving_cell *}] \n]
close $sink
read_sdc $path

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$suffix -cell_name $level $views/${level}_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
