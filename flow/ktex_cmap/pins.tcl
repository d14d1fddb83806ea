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

# Rail ends without a strap
# Inside a bank the rows stop at the SRAMs, up to 2.6 um past the last M5
# strap, and only the thin M1 and M2 rails feed a cell there. Two clock
# buffers on such an end beside bank 0's tag SRAM dropped VSS by 0.53%,
# against 0.5%. Cells are kept within 1.2 um of a row's outer straps,
# around the end caps and taps that already stand there.
set reach 1.2
set strap_centres [lsort -real [lmap strap $straps {expr {([lindex $strap 0] + [lindex $strap 1]) / 2}}]]
set fixed_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
  set box [$inst getBBox]
  dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set blocked_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low [ord::dbu_to_microns [$box xMin]]
  set row_high [ord::dbu_to_microns [$box xMax]]
  set inside [lmap centre $strap_centres {expr {$centre > $row_low && $centre < $row_high ? $centre : [continue]}}]
  if {![llength $inside]} continue
  set ends {}
  if {[lindex $inside 0] - $row_low > $reach} {
    lappend ends [list [$box xMin] [ord::microns_to_dbu [expr {[lindex $inside 0] - $reach}]]]
  }
  if {$row_high - [lindex $inside end] > $reach} {
    lappend ends [list [ord::microns_to_dbu [expr {[lindex $inside end] + $reach}]] [$box xMax]]
  }
  set cells [expr {[dict exists $fixed_cells [$box yMin]] ? [dict get $fixed_cells [$box yMin]] : {}}]
  foreach end $ends {
    set pieces [list $end]
    foreach cell $cells {
      lassign $cell cell_low cell_high
      set next {}
      foreach piece $pieces {
        lassign $piece low high
        if {$cell_high <= $low || $cell_low >= $high} {
          lappend next $piece
          continue
        }
        if {$cell_low > $low} { lappend next [list $low $cell_low] }
        if {$cell_high < $high} { lappend next [list $cell_high $high] }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece low high
      odb::dbBlockage_create $block $low [$box yMin] $high [$box yMax]
    }
    incr blocked_rows
  }
}
puts "rail ends: $blocked_rows row ends kept free of cells"
