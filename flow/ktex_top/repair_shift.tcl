# Hold repair in scan shift, after the tree
#
# In shift the resets act on their domains directly and are timed as data,
# while the functional constraints that the tree stage repairs against leave
# their hold unchecked. rst_core_n into its synchronizer missed hold by 18 ps
# in shift, so the shift constraints get a hold pass of their own. Its
# buffers are kept from the later setup repairs, which no longer see them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/ktex_top_shift.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/pre_cts.tcl
source flow/common/dont_use.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set known [dict create]
foreach name $before {
  dict set known $name 1
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
puts "Shift hold: $added buffers"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_2_cts_shift.odb
