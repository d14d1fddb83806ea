# Top after the tree: partition clock delay, then the repair of every level
#
# The tree balances the top's registers to the cmap's insertion delay, which
# is about 100 ps longer than a lane's. The lanes' own registers then clock
# about 45 ps before the top's mean, and the cmap's 10 to 15 ps before it.
# Port budgets count from that mean, so after the first tree the tap inputs
# missed by 17 ps and the quad inputs by 15 ps while their outputs had 50 and
# 90 ps to spare. Two clock buffers in front of each partition's clock pin
# (about 35 ps) share that out.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set stages 2
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {ktex_lane ktex_cmap}} continue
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

source flow/common/post_cts.tcl
