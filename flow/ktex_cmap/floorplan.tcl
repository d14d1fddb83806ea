# Decoder and cache floorplan after the outline

source flow/common/scan_swap.tcl
source flow/common/keep_out.tcl
source flow/common/channel.tcl

# The sensor's 4 um halo reaches 4 um into the north edge under the sensor,
# 11 um to each side of its centre. The blockage takes 0.5 um more each way
# for the sensor's snap to the track grid and the lanes' to their step.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set centre [sensor_centre $width [lane_width]]
keep_out [expr {$centre - 11.5}] [expr {$height - 4}] [expr {$centre + 11.5}] $height
