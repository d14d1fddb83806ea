# Decoder and cache pins by side and group
#
# Quads enter at the south edge and fill traffic at the west edge, towards
# the top's fill registers. Each lane's channel leaves the north edge in a
# window under its lane. At the top the lanes stand in a row at a pitch of
# their width plus the 10 um channel, on a 0.432 um step, and the cmap's east
# edge lines up with lane 3's, so the windows follow from the lane's width:
# the lane's abstract gives it once it exists, else the plan's 51 um.

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set window 16

set lane_width 51.0
set lane_lef $::env(KTEX_BUILD)/ktex_lane/views/ktex_lane.lef
if {[file exists $lane_lef]} {
  set stream [open $lane_lef]
  regexp {SIZE\s+([0-9.]+)\s+BY} [read $stream] -> lane_width
  close $stream
}
set pitch [expr {0.432 * floor(($lane_width + 10) / 0.432 + 1e-6)}]

set_io_pin_constraint -pin_names [get_ports {quad_*}] -region bottom:*
foreach lane {0 1 2 3} {
  set centre [expr {$width - $lane_width / 2 - (3 - $lane) * $pitch}]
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
