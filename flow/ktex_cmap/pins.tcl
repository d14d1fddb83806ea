# Decoder and cache pins by side and group
#
# Quads enter at the south edge and fill traffic at the west edge, towards
# the top's fill registers. Each lane's channel leaves the north edge in a
# window under its lane.

source flow/common/channel.tcl
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set window 16
set lane_width [lane_width]

set_io_pin_constraint -pin_names [get_ports {quad_*}] -region bottom:*
foreach lane {0 1 2 3} {
  set centre [lane_centre $width $lane_width $lane]
  set low [expr {max(1, $centre - $window / 2)}]
  set_io_pin_constraint -pin_names [get_ports lane${lane}_*] \
    -region top:$low-[expr {$low + $window}]
}

# The clock and reset come in at the middle of the north edge, from the
# trunk in the channel above.
set middle [expr {$width / 2}]
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n}] \
  -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [get_ports {fill_* cfg_* evt_* scan_*}] -region left:*
