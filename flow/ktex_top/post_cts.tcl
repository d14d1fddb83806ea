# Top after the tree: partition clock delay, then the repair of every level
#
# Port budgets count from the mean clock arrival over every register of the
# flat design, and nearly all registers sit inside the partitions. Each
# partition gets one clock buffer in front of its clock pin (about 17 ps at
# SS). Two buffers left the top's registers 21 ps before the flat mean; with
# one the tree reaches the partitions in step with each other and the top's
# registers stay about 22 ps early, inside the 30 ps that port registers are
# allowed around the mean.
#
# The tree reaches the four lanes' pins up to 16 ps apart, and a lane that is
# clocked early misses on tap_ready, whose path ends at its output clock
# gates. Each lane gets one more buffer for every stage delay that its pin
# is ahead of the latest lane's.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set stage_delay 17.0

# lane clock pins as the tree reaches them, at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lane_arrival {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ktex_lane"} continue
  set pin [get_pins [$inst getName]/clk_core]
  dict set lane_arrival [$inst getName] [get_property $pin arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}[dict values $lane_arrival]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {ktex_lane ktex_cmap}} continue
  set stages 1
  if {[dict exists $lane_arrival [$inst getName]]} {
    set ahead [expr {$latest - [dict get $lane_arrival [$inst getName]]}]
    incr stages [expr {round($ahead / $stage_delay)}]
  }
  puts [format "Partition clock delay: %s %d stages" [$inst getName] $stages]
  set pin [$inst findITerm clk_core]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$pin getNet]
  $pin disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set output [odb::dbNet_create $block [$inst getName]_clock_$stage]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block $master [$inst getName]_clock_delay_$stage]
    $buffer setOrient R0
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setDoNotTouch 1
    set net $output
  }
  $pin connect $net
}
global_connect

# Port buffers again
# Setup repair after placement took out the placer's own buffer on
# tap0_ready, which was not dont_touch, and sign-off wants a buffer at every
# port. Ports left without one get it back here, before the repair and
# legalisation below.
source flow/common/port_buffers.tcl
source flow/ktex_top/tap_ready_buffers.tcl

source flow/common/post_cts.tcl
