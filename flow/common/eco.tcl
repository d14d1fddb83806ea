# Timing repair on the routed layout, then the filler cells
#
# The repair after global routing meets its hold margin on estimated wires,
# but detailed routing takes a few ps from ends that met it narrowly. The
# cmap kept 1.9 ps of its 10 ps margin at FF by the router's extraction, and
# sign-off read about 3 ps less. Here hold and setup are repaired on the
# extracted wires of the routed layout, each round routed and extracted
# again, before the filler cells take the free sites.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source flow/common/dont_use.tcl
set_propagated_clock [all_clocks]

# Quad inputs at the shift mode's least delay
# Func gives the cmap's quad inputs 10 ps of least delay and shift mode 0,
# and the flow reads only the func SDC, so their hold is repaired here
# against 0. The other inputs have 0 in both modes. Each delay keeps the
# reference pin that the flow's SDC gives it.
set sdc [open $::env(RESULTS_DIR)/5_1_grt.sdc]
set quad_delays {}
foreach line [split [read $sdc] "\n"] {
  if {[string match {set_input_delay * -min *\[get_ports \{quad_*} $line]} { lappend quad_delays $line }
}
close $sdc
foreach line $quad_delays {
  eval [regsub {^set_input_delay \S+} $line {set_input_delay 0.0000}]
}
puts "quad inputs at a least delay of 0: [llength $quad_delays]"

# Sign-off reads hold about 3 ps lower than the router's extraction.
set rules $::env(RCX_RULES)
set hold_margin 5
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules]

extract_parasitics -ext_model_file $rules
puts "after the repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Rail-end blockages off before the fill
# The cmap keeps cells off rail ends with blockages one row high. Left
# empty, those sites cut the n-wells between a row pair's taps, so they
# take filler cells, which draw no current.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set cleared 0
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] dy] == $row_height} {
    odb::dbBlockage_destroy $blockage
    incr cleared
  }
}
puts "rail-end blockages cleared before the fill: $cleared"

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
