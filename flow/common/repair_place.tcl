# Setup repair after detailed placement, at the slow corner
#
# Hold is left to the clock tree stage. With ideal clocks the hold buffers for
# the SRAMs' inputs landed ahead of the fan-out on setup paths, and cost the
# lane 55 ps on its worst one.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
source flow/common/dont_use.tcl

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
