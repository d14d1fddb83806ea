# Lane pins by side and group
#
# Data enters at the south edge and leaves at the north edge. The channel
# from the cmap (pix_*, rel_*) takes a 16 um window in the middle of the
# south edge, around the clock pin where the top's trunk arrives. Reset and
# configuration go to its west, events and scan to its east, all clear of
# the sensor blockages in both lower corners.

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set middle [expr {$width / 2}]

set_io_pin_constraint -pin_names [get_ports clk_core] \
  -region bottom:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names [get_ports {pix_* rel_*}] \
  -region bottom:[expr {$middle - 8}]-[expr {$middle + 8}]
set_io_pin_constraint -pin_names [get_ports {rst_core_n cfg_*}] \
  -region bottom:6.5-[expr {$middle - 8.5}]
set_io_pin_constraint -pin_names [get_ports {evt_* scan_*}] \
  -region bottom:[expr {$middle + 8.5}]-[expr {$width - 6.5}]
set_io_pin_constraint -pin_names [get_ports tap_*] -region top:*
