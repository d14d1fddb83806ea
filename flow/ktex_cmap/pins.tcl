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

# Quads enter along the whole south edge in bit order, evenly spaced on M5
# tracks clear of the M5 straps. Left to the pin placer, 65 of them crowded
# the first 10 um, and the top's port buffers below them overflowed global
# routing there.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} continue
      lappend straps [list [ord::dbu_to_microns [$sbox xMin]] [ord::dbu_to_microns [$sbox xMax]]]
    }
  }
}
set tracks {}
for {set x [expr {1.5 + 0.012}]} {$x < $width - 1.5} {set x [expr {$x + 0.048}]} {
  set blocked 0
  foreach strap $straps {
    lassign $strap low high
    if {$x + 0.012 > $low - 0.05 && $x - 0.012 < $high + 0.05} {
      set blocked 1
      break
    }
  }
  if {!$blocked} { lappend tracks $x }
}
# The handshake goes in the middle, beside the admission logic, with the
# data bits of pixels 0 and 1 to its west and of pixels 2 and 3 to its
# east. At the east end, quad_ready took 590 ps from the clock to the pin.
set data {}
foreach bterm [$block getBTerms] {
  if {[string match {quad_data*} [$bterm getName]]} { lappend data [$bterm getName] }
}
set data [lsort -dictionary $data]
set half [expr {[llength $data] / 2}]
set quad [concat [lrange $data 0 [expr {$half - 1}]] quad_valid quad_ready [lrange $data $half end]]
set step [expr {[llength $tracks] / double([llength $quad])}]
set index 0
foreach name $quad {
  set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.084} -force_to_die_boundary
  incr index
}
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
