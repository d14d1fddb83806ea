# After global placement: the top's scan chains, then port buffers
source flow/ktex_top/scan_stitch.tcl
source flow/common/port_buffers.tcl

# Quad and tap port buffers at their ports
#
# The strips between the die edge and the cmap or the lanes are 4 um high.
# Routability-driven placement spread half of the quad buffers sideways out
# of the south strip, and their wires along it overflowed the first global
# route. Each buffer goes back straight inside its port, and detailed
# placement takes it to the nearest free site. A port group holds more
# buffers than one row can take under its span, and lane 0's group, at the
# die's west end, could only spill east: 30 um along the north strip, with
# 839 tracks of global route overflow there. So neighbouring buffers are
# dealt over the first three rows inside the edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_rows 3
set buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(quad|tap[0-9])_} [$bterm getName]]} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [[$buffer getMaster] getWidth]) / 2}]
  set south [expr {[$pin yMin] <= [$die yMin]}]
  lappend buffers [list $south $x $buffer]
}
set dealt [dict create 0 0 1 0]
foreach entry [lsort -integer -index 1 $buffers] {
  lassign $entry south x buffer
  set row [expr {[dict get $dealt $south] % $port_rows}]
  dict incr dealt $south
  if {$south} {
    set y [expr {[$die yMin] + $row * $row_height}]
  } else {
    set y [expr {[$die yMax] - (1 + $row) * $row_height}]
  }
  $buffer setLocation $x $y
}
puts "Port buffers: [llength $buffers] quad and tap buffers moved to their ports"

source flow/ktex_top/tap_ready_buffers.tcl
