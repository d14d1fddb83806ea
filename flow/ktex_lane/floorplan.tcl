# Lane floorplan after the outline

source flow/common/scan_swap.tcl
source flow/common/keep_out.tcl

# The sensor's 4 um halo reaches into both lower corners of lanes 1 and 2,
# by up to 6.24 um across the channel's 0.432 um steps, and all four lanes
# share one layout.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
keep_out 0 0 6.5 4
keep_out [expr {$width - 6.5}] 0 $width 4
