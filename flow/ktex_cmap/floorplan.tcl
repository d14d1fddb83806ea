# Decoder and cache floorplan after the outline

source flow/common/scan_swap.tcl
source flow/common/keep_out.tcl

# The sensor's 4 um halo reaches 4 um into the middle of the north edge.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set middle [expr {$width / 2}]
keep_out [expr {$middle - 11}] [expr {$height - 4}] [expr {$middle + 11}] $height
